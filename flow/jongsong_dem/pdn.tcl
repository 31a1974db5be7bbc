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
# Each SRAM has vccd1 and vssd1 rings with vertical sides on met4. The met5
# straps that cross the macro drop vias onto those sides.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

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
