# ----------------------------------------------------------------
# retard_gates.tcl : later clock for the merge unit's gated branches
# ----------------------------------------------------------------
# The tree builder balances gated branches coarsely, and the merge unit's
# gated registers are clocked some 46 ps ahead of the registers that feed
# them. A full balance would take that much hold slack from every ungated
# path into them, so each gate at the capture end of the unit's paths
# under RETARD_SLACK ps gets one buffer ahead of its clock pin, at most
# RETARD_MAX ps at SS. Setup is then repaired again, and hold is repaired
# with the rest at global route and timed in both modes there.
source [file join [file dirname [info script]] .. sram_clock.tcl]

source [file join [file dirname [info script]] scope.tcl]

set block    [ord::get_db_block]
set scopes   $::env(RETARD_SCOPE)
set most     $::env(RETARD_MAX)
set lead     $::env(RETARD_LEAD)
set cells    $::env(RETARD_CELLS)

estimate_parasitics -placement

# Clock gate ahead of a register clock pin, through buffers and inverters
proc gate_of {clock_pin} {
    set net [get_nets -of_objects $clock_pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} { return $cell }
        set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} { return "" }
        set net [get_nets -of_objects $input]
    }
}

# Gates behind the capture of the unit's failing paths
set gates {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count $::env(RETARD_PATHS) \
                      -endpoint_path_count 1 -slack_max $::env(RETARD_SLACK) -sort_by_slack] {
    set end [$path_end pin]
    if {![in_scope [get_full_name $end] $scopes]} continue
    set register [get_cells -of_objects $end]
    set capture_pin [get_pins -of_objects $register -filter "is_register_clock"]
    if {[llength $capture_pin] != 1} continue
    set launch_pin  [$path_end startpoint]
    set early [expr {[clock_arrival $launch_pin slow] - [clock_arrival $capture_pin slow]}]
    if {$early < $lead} continue
    set gate [gate_of $capture_pin]
    if {$gate eq ""} continue
    dict lappend gates [get_full_name $gate] $early
}

foreach gate [lsort [dict keys $gates]] {
    set clock_pin [get_pins $gate/CLK]
    set before    [clock_arrival $clock_pin slow]
    set leads     [dict get $gates $gate]
    set buffer    [insert_buffer -load_pins $clock_pin -buffer_cell [lindex [get_lib_cells */[lindex $cells 0]] 0] \
                       -buffer_name retard_gate -net_name retard_gate_net]

    # Largest retard within the bound
    set best {}
    set least {}
    foreach size $cells {
        replace_cell [get_cells [get_full_name $buffer]] [lindex [get_lib_cells */$size] 0]
        estimate_parasitics -placement
        set retard [expr {[clock_arrival $clock_pin slow] - $before}]
        if {$retard <= $most && (![llength $best] || $retard > [lindex $best 0])} {
            set best [list $retard $size]
        }
        if {![llength $least] || $retard < [lindex $least 0]} {
            set least [list $retard $size]
        }
    }

    # A gate that no cell retards within the bound keeps its clock, since
    # more would cost hold at FF on its ungated neighbours.
    if {![llength $best]} {
        set inserted [$block findInst [get_full_name $buffer]]
        set input  [[$inserted findITerm A] getNet]
        set output [[$inserted findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inserted} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inserted
        odb::dbNet_destroy $output
        dict unset gates $gate
        puts [format "retard_gates: %-36s %3d failing ends, lead up to %5.1f ps, left as it is: %s retards it %5.1f ps" \
            $gate [llength $leads] [tcl::mathfunc::max {*}$leads] [lindex $least 1] [lindex $least 0]]
        continue
    }
    replace_cell [get_cells [get_full_name $buffer]] [lindex [get_lib_cells */[lindex $best 1]] 0]
    set_dont_touch [get_cells [get_full_name $buffer]]
    puts [format "retard_gates: %-36s %3d failing ends, lead up to %5.1f ps, retarded %5.1f ps by %s" \
        $gate [llength $leads] [tcl::mathfunc::max {*}$leads] [lindex $best 0] [lindex $best 1]]
}
puts "retard_gates: [dict size $gates] gates retarded"

detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -max
report_worst_slack -max
