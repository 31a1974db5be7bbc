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
# it. No strap lines up with a vssd1 side, and the macro's met4 obstruction
# has a thin line along both R0 side edges, so no met4 stub can reach vssd1
# from outside. VGND gets a met5 plate over each macro's south edge instead,
# from just below the south vssd1 side up into the first VGND strap, with a
# row of vias onto that side.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# VGND PLATES
proc south_vssd1_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "vssd1"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy] && [$rect yMin] < [$box yMin] + [dbu 10.0]} {
                return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    flow_fail "[$inst getName] shows no south vssd1 side on met4"
}

set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
set plate_via [$tech findVia M4M5_PR]
if {$plate_via eq "NULL"} {
    flow_fail "the technology has no via M4M5_PR"
}
set vgnd [[block] findNet VGND]
set swire [odb::dbSWire_create $vgnd ROUTED]
set core_y0 [[[block] getCoreArea] yMin]
set strap_offset [dbu $met5_strap_offset_um]
set strap_pitch [dbu $met5_strap_pitch_um]
set strap_half [dbu [expr {$met5_strap_width_um / 2.0}]]
set margin [dbu 0.2]
set via_pitch [dbu 4.0]
set plate_vias 0
set plates 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    set box [$inst getBBox]
    lassign [south_vssd1_side $inst] side_x0 side_y0 side_x1 side_y1
    set strap [expr {int(ceil(double($side_y1 - $core_y0 - $strap_offset) / $strap_pitch))}]
    set strap_centre [expr {$core_y0 + $strap_offset + $strap * $strap_pitch}]
    if {$strap % 2 != 0} {
        flow_fail "the met5 strap above the south vssd1 side of [$inst getName] is not a VGND strap"
    }
    odb::dbSBox_create $swire $met5 [$box xMin] [expr {$side_y0 - $margin}] [$box xMax] \
        [expr {$strap_centre + $strap_half}] STRIPE
    incr plates
    set y [expr {($side_y0 + $side_y1) / 2}]
    for {set x [expr {$side_x0 + $via_pitch / 2}]} {$x < $side_x1 - $via_pitch / 4} {incr x $via_pitch} {
        odb::dbSBox_create $swire $plate_via $x $y STRIPE
        incr plate_vias
    }
}
record_figure vgnd_plates $plates
record_figure vgnd_plate_vias $plate_vias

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
