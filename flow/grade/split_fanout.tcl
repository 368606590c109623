# ----------------------------------------------------------------
# split_fanout.tcl : copies of wide drivers on the merge unit's paths
# ----------------------------------------------------------------
# The merge unit's operand select drives some 34 partial-product inputs
# spread over the unit, and that one net costs its paths more than the
# grade's cycle gave up. Each wide driver on the unit's worst paths gets
# copies on the same inputs, one for each group of nearby loads.
source [file join [file dirname [info script]] scope.tcl]

set block   [ord::get_db_block]
set scopes  $::env(SPLIT_FANOUT_SCOPE)
set widest  $::env(SPLIT_FANOUT_LIMIT)
set group   $::env(SPLIT_FANOUT_GROUP)

estimate_parasitics -placement

# Wide drivers on the worst paths into the unit
set drivers {}
set ends    0
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count $::env(SPLIT_FANOUT_PATHS) \
                      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    if {![in_scope [get_full_name [$path_end pin]] $scopes]} continue
    incr ends
    set pins  [lreverse [[$path_end path] pins]]
    set start [lsearch -exact $pins [$path_end startpoint]]
    foreach pin [lrange $pins $start+1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $widest} {
            dict set drivers [get_full_name $pin] 1
        }
    }
}
puts "split_fanout: [dict size $drivers] drivers over $widest loads on the worst paths into $ends endpoints of $scopes"

# Loads in groups along the wider spread, halved until each is small
proc load_groups {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [load_groups [lrange $sorted 0 $half-1] $size] [load_groups [lrange $sorted $half end] $size]
}

set copies 0
foreach driver_pin [dict keys $drivers] {
    set pin     [get_pins $driver_pin]
    set cell    [get_cells -of_objects $pin]
    set name    [get_full_name $cell]
    set master  [get_property $cell ref_name]
    set net     [get_nets -of_objects $pin]
    set output  [get_property $pin lib_pin_name]
    set inputs  {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        lappend inputs [get_property $input lib_pin_name] [get_full_name [get_nets -of_objects $input]]
    }

    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $load] getInst]
        lassign [$inst getLocation] x y
        lappend loads [list [get_full_name $load] $x $y]
    }
    set groups [load_groups $loads $group]

    # The driver keeps the first group, and each copy takes another
    foreach loads_of_copy [lrange $groups 1 end] {
        incr copies
        set copy     split_fanout_$copies
        set copy_net split_fanout_net_$copies
        make_instance $copy [get_lib_cells */$master]
        foreach {input input_net} $inputs {
            connect_pin $input_net $copy/$input
        }
        make_net $copy_net
        connect_pin $copy_net $copy/$output
        set x 0
        set y 0
        foreach load $loads_of_copy {
            lassign $load load_pin load_x load_y
            disconnect_pin [get_full_name $net] $load_pin
            connect_pin $copy_net $load_pin
            incr x $load_x
            incr y $load_y
        }
        set inst [$block findInst $copy]
        $inst setLocation [expr {$x / [llength $loads_of_copy]}] [expr {$y / [llength $loads_of_copy]}]
        $inst setPlacementStatus PLACED
    }
    puts [format "split_fanout: %-48s %-20s %3d loads in %d groups" $name $master [llength $loads] [llength $groups]]
}
detailed_placement
estimate_parasitics -placement
puts "split_fanout: $copies copies placed"
