# MACROS OF REVISIONS A AND B
set banks [dict create]
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] ne $sram_master} {
        lappend problems "unexpected macro [$inst getName]"
        continue
    }
    if {![regexp {u_bank_([01])_([0-3])[./]} [$inst getName] -> buffer bank]} {
        lappend problems "macro [$inst getName] is outside a bank wrapper"
        continue
    }
    dict set banks $buffer,$bank $inst
}
result macro_count [expr {[dict size $banks] == 8 && [llength $problems] == 0}] \
    "[dict size $banks] banks [join $problems {, }]"
if {[dict size $banks] != 8} {
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}

set orient_faults {}
set status_faults {}
set grid_faults {}
foreach key [dict keys $banks] {
    set inst [dict get $banks $key]
    set expected [expr {[string index $key 0] == 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend orient_faults "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend status_faults "[$inst getName] [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set site_step 0.46
    if {([$box xMin] % 5) || ([$box yMin] % 5)
        || abs(fmod([um [$box xMin]] - $core_x0, $site_step)) > 1e-6
           && abs(fmod([um [$box xMin]] - $core_x0, $site_step) - $site_step) > 1e-6} {
        lappend grid_faults [$inst getName]
    }
    set top_offset [expr {fmod([um [$box yMax]], $gcell_um)}]
    if {abs($top_offset - $macro_top_over_gcell_um) > 0.01} {
        lappend grid_faults "[$inst getName] top edge [format %.3f $top_offset] over the gcell grid"
    }
}
result macro_orientation [expr {[llength $orient_faults] == 0}] "south row R0, north row MX [join $orient_faults {, }]"
result macro_fixed [expr {[llength $status_faults] == 0}] [join $status_faults {, }]
result macro_grid [expr {[llength $grid_faults] == 0}] "site grid and top edges [join $grid_faults {, }]"

# Rows and columns follow the banks: buffer 0 south, bank k in column k.
set layout_faults {}
for {set bank 0} {$bank < 4} {incr bank} {
    set south [[dict get $banks 0,$bank] getBBox]
    set north [[dict get $banks 1,$bank] getBBox]
    if {[$south xMin] != [$north xMin]} {
        lappend layout_faults "column $bank is not aligned"
    }
    if {[$north yMin] <= [$south yMax]} {
        lappend layout_faults "column $bank has buffer 1 below buffer 0"
    }
    if {$bank > 0} {
        set west [[dict get $banks 0,[expr {$bank - 1}]] getBBox]
        set channel [um [expr {[$south xMin] - [$west xMax]}]]
        if {abs($channel - $column_channel_um) > 0.5} {
            lappend layout_faults [format "channel west of column %d is %.2f um" $bank $channel]
        }
    }
}
set south_box [[dict get $banks 0,0] getBBox]
set north_box [[dict get $banks 1,0] getBBox]
foreach key [dict keys $banks] {
    set box [[dict get $banks $key] getBBox]
    set row_box [expr {[string index $key 0] == 0 ? $south_box : $north_box}]
    if {[$box yMin] != [$row_box yMin]} {
        lappend layout_faults "[[dict get $banks $key] getName] is off its row"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend layout_faults "[[dict get $banks $key] getName] leaves the core"
    }
}
set central [um [expr {[$north_box yMin] - [$south_box yMax]}]]
if {abs($central - $central_channel_um) > $gcell_um} {
    lappend layout_faults [format "central channel is %.2f um" $central]
}
set west_band [expr {[um [$south_box xMin]] - $core_x0}]
if {$west_band < $west_band_um - 0.5} {
    lappend layout_faults [format "west band is %.2f um" $west_band]
}
result macro_field [expr {[llength $layout_faults] == 0}] \
    [format "central channel %.2f um, west band %.2f um %s" $central $west_band [join $layout_faults {, }]]

