source [file join [file dirname [info script]] setup.tcl]
open_stage 1_floorplan

# SUPPLY NETS
# The SRAMs' own supplies join the cell supplies, so the block has one pair.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CELL GRID
# met4 straps are cut at each macro, whose met1 to met4 are obstructed. met5
# runs across the whole core, over the macros, and its ends at the west and
# east edges are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width_um \
    -pitch $met4_strap_pitch_um -offset [expr {$met4_strap_pitch_um / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width_um \
    -pitch $met5_strap_pitch_um -offset $met5_strap_offset_um -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The turned macros' met4 ring sides run east-west. The floorplan put one
# vccd1 side of each macro under a VPWR met5 strap, which drops vias along
# it. No strap lines up with a vssd1 side, and a met4 stub can't reach
# vccd1 without crossing vssd1, so VGND reaches the outer ring below.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# VGND STUBS
# Each VGND met4 strap that ends in the halo under a macro is extended to
# the macro's south vssd1 side. The strap below already has its vias to the
# met5 VGND straps.
set vgnd [[block] findNet VGND]
set met4 [[[ord::get_db] getTech] findLayer met4]
set halo [dbu $macro_halo_um]
set stubs [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set side_top ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "vssd1"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy] \
                && [$rect yMin] < [$box yMin] + [dbu 10.0]} {
                set side_top [$rect yMax]
            }
        }
    }
    if {$side_top eq ""} {
        flow_fail "[$inst getName] shows no south vssd1 side on met4"
    }
    dict set stubs [$inst getName] 0
    foreach swire [$vgnd getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $met4 || [$sbox getDX] > [$sbox getDY]} {
                continue
            }
            if {[$sbox xMin] < [$box xMin] + [dbu 5.0] || [$sbox xMax] > [$box xMax] - [dbu 5.0]} {
                continue
            }
            if {[$sbox yMax] < [$box yMin] - $halo - [dbu 5.0] || [$sbox yMax] > [$box yMin]} {
                continue
            }
            odb::dbSBox_create $swire $met4 [$sbox xMin] [$sbox yMax] [$sbox xMax] $side_top STRIPE
            dict incr stubs [$inst getName]
        }
    }
}
set tied 0
dict for {name count} $stubs {
    if {$count == 0} {
        flow_fail "no VGND met4 strap ends under $name, so its vssd1 ring stays open"
    }
    incr tied
}
record_figure vgnd_stubs [join [lsort -unique [dict values $stubs]] " "]
record_figure macros_with_vgnd_stubs $tied

# CHECKS
foreach net {VPWR VGND} {
    check_power_grid -net $net -floorplanning -error_file [report_file $net.grid.rpt]
}
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts stderr "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    flow_fail "$unconnected supply pins are unconnected"
}

save_stage 2_pdn
