# ----------------------------------------------------------------
# recover_vt.tcl : SLVT cells with slack to spare back to LVT
# ----------------------------------------------------------------
# A combinational SLVT cell goes back to its LVT twin when every path
# through it, and through the drivers of its inputs, keeps the margin
# afterwards. Cells are taken in order of falling slack, so that each
# swap is judged on the timing that the swaps before it left.
set block  [ord::get_db_block]
set margin $::env(RECOVER_SETUP_MARGIN)
estimate_parasitics -placement

proc worst_slack_of {inst_name} {
    set worst 1e30
    set cell [get_cells $inst_name]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set worst [expr {min($worst, [get_property $driver slack_max])}]
        }
    }
    return $worst
}

set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {![llength $twin]} continue
    set name [$inst getName]
    set slack [worst_slack_of $name]
    if {$slack >= $margin} {
        lappend candidates [list $slack $name $base]
    }
}

set swapped 0
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate before name base
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    if {[worst_slack_of $name] < $margin} {
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        incr kept
    } else {
        incr swapped
    }
}
puts "recover_vt: $swapped of [llength $candidates] SLVT cells over $margin ps back to LVT, $kept kept"
report_worst_slack -max
