# ----------------------------------------------------------------
# path_study.tcl : setup endpoints by unit and class, slow corner
# ----------------------------------------------------------------
source [file join [file dirname [info script]] study_load.tcl]

# ----------------------------------------------------------------
# Classes and units
# ----------------------------------------------------------------
proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_cells -of_objects $pin
}

proc is_macro {pin} {
    set cell [instance_of $pin]
    expr {$cell ne "" && [get_property $cell ref_name] eq $::env(SRAM_MACRO)}
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    lindex [split [plain_name $pin] ./] 0
}

# An endpoint's worst path takes the first class that fits, so the clock
# gates, SRAM pins and ports are counted apart from the units around them.
proc path_class {start end} {
    set end_cell [instance_of $end]
    if {$end_cell ne "" && [string match ICG* [get_property $end_cell ref_name]]
        && [get_property $end lib_pin_name] eq "ENA"} {
        return clock_gate_enable
    }
    if {[is_macro $end]} {
        return sram_write
    }
    if {[get_property $end is_port]} {
        return port_output
    }
    if {[is_macro $start]} {
        return sram_read
    }
    if {[get_property $start is_port]} {
        return port_input
    }
    switch -glob [unit_of $end] {
        gen_lane*    { return lane }
        u_merge_unit { return merge }
    }
    return other
}

set classes {sram_read lane merge sram_write clock_gate_enable port_input port_output other}

# ----------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------
# Clock gates between the clock port and a register's clock pin, nearest first
proc clock_gates {clock_pin} {
    set gates {}
    set pin $clock_pin
    for {set step 0} {$step < 64} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend gates [plain_name $cell]
        }
        set next ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return $gates
}

proc clock_pin_of {pin} {
    set cell [instance_of $pin]
    if {$cell eq ""} {
        return ""
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $input]} {
            return $input
        }
    }
    return ""
}

# The register nearest the clock's mean arrival, which the SDC's port
# budgets name as their reference pin
proc reference_pin {clock_name} {
    set keys [array names ::clock_arrival::chosen $clock_name,*]
    if {[llength $keys] != 1} {
        error "path_study: the port budgets of $clock_name name no single reference pin"
    }
    return $::clock_arrival::chosen([lindex $keys 0])
}

proc load_count {driver} {
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Depth, buffers, largest fanout and clock arrivals of one path. A cell
# with two outputs on the path (a full adder's carry and sum) counts once.
proc path_detail {start end_pin slack} {
    set launch_cell [instance_of $start]
    set from [expr {$launch_cell eq "" ? $start : $launch_cell}]
    set end [lindex [find_timing_paths -path_delay max -from $from -to $end_pin] 0]
    if {abs([get_property $end slack] - $slack) > 0.05} {
        error "path_study: the path to [plain_name $end_pin] has [get_property $end slack] ps, not $slack ps"
    }
    set role [$end check_role]
    set launch_clock_name [get_name [get_property $end startpoint_clock]]
    set capture_latency [sta::time_sta_ui [$end target_clk_delay]]
    set pins [lmap point [get_property $end points] { get_property $point pin }]

    set depth   0
    set buffers 0
    set fanout  0
    set fanout_at ""
    set cells {}
    set previous ""
    foreach pin $pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set loads [load_count $pin]
        if {$loads > $fanout} {
            set fanout $loads
            set fanout_at "[plain_name $cell] ($master)"
        }
        set name [get_full_name $cell]
        if {$name eq $previous || ($launch_cell ne "" && $name eq [get_full_name $launch_cell])} {
            continue
        }
        set previous $name
        incr depth
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr buffers
        }
        dict incr cells [regsub {_ASAP7_75t_\w+$} $master {}]
    }

    # Launch at the late arrival, capture at the early one, before pessimism
    # removal. A port's budget counts from the late arrival at the register
    # that the port budgets take as their reference.
    set launch_gates {}
    set launch_clock [clock_pin_of $start]
    if {$launch_clock eq ""} {
        set launch_clock [reference_pin $launch_clock_name]
    } else {
        set launch_gates [clock_gates $launch_clock]
    }
    set launch_latency [get_property $launch_clock arrival_max_rise]
    set capture_gates {}
    set capture_clock [clock_pin_of $end_pin]
    if {$capture_clock ne ""} {
        set capture_gates [clock_gates $capture_clock]
    }
    set common [lsort -stride 2 -index 1 -integer -decreasing $cells]
    list $role $depth $buffers $fanout $fanout_at $launch_latency $capture_latency $launch_gates $capture_gates \
        [lrange $common 0 7]
}

# ----------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]

set by_endpoint {}
set worst       {}
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set pin   [get_property $end endpoint]
    set class [path_class $start $pin]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $pin]
    }
    set name [plain_name $pin]
    if {![dict exists $by_endpoint $name] || $slack < [lindex [dict get $by_endpoint $name] 0]} {
        dict set by_endpoint $name [list $slack $class [unit_of $pin] [$end check_role] $name [plain_name $start]]
    }
}
set rows [lsort -real -index 0 [dict values $by_endpoint]]

set failing {}
set total   0.0
foreach row $rows {
    if {[lindex $row 0] >= 0} {
        break
    }
    lappend failing $row
    set total [expr {$total + [lindex $row 0]}]
}

# An SRAM read is seldom a lane endpoint's worst path, so the worst read
# into the lanes is found by a search of its own.
set macros [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *]
foreach end [find_timing_paths -path_delay max -from $macros -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {[string match gen_lane* [unit_of $pin]]
        && (![dict exists $worst sram_read_lane] || $slack < [lindex [dict get $worst sram_read_lane] 0])} {
        dict set worst sram_read_lane [list $slack [get_property $end startpoint] $pin]
    }
}

# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------
file mkdir $study_dir
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

set handle [open $study_dir/endpoints.tsv w]
puts $handle "# written by flow/path_study.tcl"
puts $handle [join {slack_ps class unit check endpoint startpoint} \t]
foreach row $rows {
    puts $handle [join [lreplace $row 0 0 [format %.1f [lindex $row 0]]] \t]
}
close $handle

set by_unit  {}
set by_class {}
foreach row $failing {
    lassign $row slack class unit
    dict lappend by_unit $unit $slack
    dict lappend by_class $class $slack
}

proc count_line {name slacks} {
    format "%-22s %8d %10.1f %12.1f" $name [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
        [tcl::mathop::+ 0.0 {*}$slacks]
}

set lines {}
lappend lines "path_study: [file tail $::env(STUDY_SDC)], mode $mode, corner SS, sign-off parasitics"
lappend lines [format "clk period %.0f ps, WNS %.1f ps, TNS %.1f ps, %d failing of %d setup endpoints" \
    [get_property [get_clocks clk] period] $wns $total [llength $failing] [llength $rows]]
lappend lines ""
lappend lines "Failing endpoints by unit"
lappend lines [format "%-22s %8s %10s %12s" unit endpoints "worst ps" "total ps"]
foreach unit [lsort -dictionary [dict keys $by_unit]] {
    lappend lines [count_line $unit [dict get $by_unit $unit]]
}
lappend lines ""
lappend lines "Failing endpoints by class"
lappend lines [format "%-22s %8s %10s %12s" class endpoints "worst ps" "total ps"]
foreach class $classes {
    if {[dict exists $by_class $class]} {
        lappend lines [count_line $class [dict get $by_class $class]]
    } else {
        lappend lines [format "%-22s %8d %10s %12s" $class 0 - -]
    }
}

# Worst path of each class
set details [open $study_dir/class_paths.tsv w]
puts $details "# written by flow/path_study.tcl"
puts $details [join {class slack_ps startpoint endpoint depth buffers fanout fanout_at launch_latency_ps
                     capture_latency_ps launch_gates capture_gates cells} \t]
set report $study_dir/class_paths.rpt
close [open $report w]
set reported {}
lappend lines ""
lappend lines "Worst path of each class"
foreach class [linsert $classes 1 sram_read_lane] {
    if {![dict exists $worst $class]} {
        lappend lines "$class: no path"
        continue
    }
    lassign [dict get $worst $class] slack start pin
    lassign [path_detail $start $pin $slack] \
        role depth buffers fanout fanout_at launch capture launch_gates capture_gates cells
    puts $details [join [list $class [format %.1f $slack] [plain_name $start] [plain_name $pin] $depth $buffers \
        $fanout $fanout_at [format %.1f $launch] [format %.1f $capture] [join $launch_gates ,] \
        [join $capture_gates ,] $cells] \t]

    lappend lines [format "%s: slack %.1f ps" $class $slack]
    lappend lines "    from  [plain_name $start]"
    lappend lines "    to    [plain_name $pin] ($role)"
    lappend lines [format "    depth %d cells (%d buffers or inverters), largest fanout %d at %s" \
        $depth $buffers $fanout $fanout_at]
    set launch_note  [expr {[get_property $start is_port] ? " (reference register)" : ""}]
    set capture_note [expr {[get_property $pin is_port] ? " (reference register)" : ""}]
    lappend lines [format "    clock arrival %.1f ps at launch%s, %.1f ps at capture%s (skew %+.1f ps)" \
        $launch $launch_note $capture $capture_note [expr {$capture - $launch}]]
    lappend lines "    clock gates: launch [expr {[llength $launch_gates] ? [join $launch_gates ,] : "none"}],\
        capture [expr {[llength $capture_gates] ? [join $capture_gates ,] : "none"}]"
    lappend lines "    cells: $cells"

    lappend reported $class $start $pin
}
close $details

foreach {class start pin} $reported {
    set handle [open $report a]
    puts $handle "==== $class"
    close $handle
    set launch_cell [instance_of $start]
    report_checks -path_delay max -from [expr {$launch_cell eq "" ? $start : $launch_cell}] -to $pin \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
}

lappend lines ""
lappend lines "Top 10 failing endpoints"
foreach row [lrange $failing 0 9] {
    lassign $row slack class unit role end start
    lappend lines [format "%8.1f  %-18s %s  (from %s)" $slack $class $end $start]
}

# Sign-off's own figures at the block's period. Hold does not depend on it.
set handle [open $signoff_dir/report.json]
set report_text [read $handle]
close $handle
set figures {}
foreach figure {period_clk_ns setup_slack_func_SS_ns hold_slack_func_FF_ns hold_slack_shift_FF_ns} {
    if {![regexp "\"$figure\": (\[-0-9.e\]+)" $report_text -> value]} {
        error "path_study: $signoff_dir/report.json gives no $figure"
    }
    dict set figures $figure [expr {$value * 1000}]
}
lappend lines ""
lappend lines [format "Sign-off run at %.0f ps: setup func SS %+.1f ps, hold func FF %+.1f ps, hold shift FF %+.1f ps" \
    {*}[dict values $figures]]

set handle [open $study_dir/summary.txt w]
puts $handle "# written by flow/path_study.tcl"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
