# ----------------------------------------------------------------
# compare_timing_model.tcl : timing model against the routed block
# ----------------------------------------------------------------
# Sourced by flow/handoff.tcl in a session that holds the block at one
# corner with its parasitics and the constraints the model was written
# from. Each compared arc is read at two points of its table, and the
# block is timed with the same clock slew, input slew or output load.
#
# The model's setup and hold carry the block's derates. Its clock-to-output
# and port-to-port arcs are nominal, for the top to derate as its own
# cells, and their load index is the whole net, of which the pin's
# capacitance is the block's own part. The block is therefore timed
# without derates for them, with the index less that capacitance as the
# load on the port.
#
# A port-to-port path is an arc of its own in the model (max and min, with
# the input in the clock column). Such paths are cut while setup and hold
# are read, and clock-to-output is read from register clock pins only.

namespace eval timing_model {
    # Port groups, a few ports of each
    variable groups {
        {fw*_valid} {fw*_data[*]} {fw*_ready} {out_ready} {out_valid} {out_data[*]}
        {csr_req csr_we} {csr_addr[*]} {csr_wdata[*]} {csr_ack} {csr_rdata[*]}
        {rst_n reg_rst_n} {scan_en test_mode} {scan_in[*]} {scan_out[*]}
    }
    variable per_group 3
    variable released {}

    # Table points: the first, and the one nearest a BUFx2-driven slew
    # and the output load of the constraints.
    variable typical_slew 20
    variable typical_load 10

    # At a table point the model should hold the block's own timing, less
    # the clock uncertainty, which the top applies. The bound is a quarter
    # of the hold uncertainty of 8 ps, so that an error within it cannot
    # use up the top's hold margin. The writer's fit of the clock slew into
    # gating and hold checks differed by up to 1.8 ps on the layouts tried.
    variable bound 2.0

    # Arcs in which the model asks more than the block, which is safe for
    # the top, up to the given ps: mode, port, check, edge. In shift mode
    # the model's falling rst_n setup is 8 to 14.5 ps over the block's
    # worst path, which ends through the test-mode reset bypass on the
    # drain's clock-gate enable. No endpoint of the block gives the
    # model's value, and the rising edge agrees.
    variable pessimistic {
        {shift rst_n setup fall 16.0}
    }
}

# ----------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------
proc timing_model::read_templates {text} {
    set templates {}
    foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        set template {}
        foreach {- variable_name index} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)} $body] {
            dict set template variable_$variable_name $index
        }
        foreach {- number values} [regexp -all -inline {index_(\d)\s*\(\s*"([^"]*)"} $body] {
            dict set template index_$number [split $values ,]
        }
        dict set templates $name $template
    }
    return $templates
}

# Timing groups of one pin: related pin, type, early or late, and tables
proc timing_model::pin_arcs {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "compare_timing_model: the model has no pin $pin" }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set arcs {}
    foreach group [lrange [split [string map {"timing() \{" \x01} [string range $text $start $end]] \x01] 1 end] {
        regexp {related_pin\s*:\s*"([^"]+)"} $group -> related
        regexp {timing_type\s*:\s*(\w+)} $group -> type
        set early [string match *sdf_cond* $group]
        foreach {- table template values} [regexp -all -inline \
                {(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);} $group] {
            set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $values] { split $row , }]
            lappend arcs [dict create related $related type $type early $early table $table template $template rows $rows]
        }
    }
    return $arcs
}

proc timing_model::pin_capacitance {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    regexp -start $start {capacitance\s*:\s*([0-9.eE+-]+)} $text -> value
    return $value
}

proc timing_model::nearest {values target} {
    set best 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {abs([lindex $values $index] - $target) < abs([lindex $values $best] - $target)} { set best $index }
    }
    return $best
}

# ----------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------
# Setup and hold of an input against a clock with no latency at the
# port, and arrival at an output; empty where the block times no path.
proc timing_model::block_value {port kind edge clock} {
    variable clock_pins
    if {![info exists clock_pins]} { set clock_pins [all_registers -clock_pins] }
    set ports [get_ports $port]
    set group [list -path_group $clock -group_path_count 1 -endpoint_path_count 1]
    set count [list -group_path_count 1 -endpoint_path_count 1]

    # The model's clock-to-output arcs take the latest and earliest arrival
    # over every launch register. The path of worst slack can be another
    # one, since the output delay counts from a reference register and
    # each launch register shares a different part of its clock path.
    set launches [list -path_group $clock -group_path_count 64 -endpoint_path_count 64 -unique_paths_to_endpoint]
    switch $kind {
        setup { set ends [find_timing_paths -${edge}_from $ports -path_delay max {*}$group] }
        hold  { set ends [find_timing_paths -${edge}_from $ports -path_delay min {*}$group] }
        late  { set ends [find_timing_paths -from $clock_pins -${edge}_to $ports -path_delay max {*}$launches] }
        early { set ends [find_timing_paths -from $clock_pins -${edge}_to $ports -path_delay min {*}$launches] }
        max   { set ends [find_timing_paths -from [get_ports $clock] -${edge}_to $ports -path_delay max {*}$count] }
        min   { set ends [find_timing_paths -from [get_ports $clock] -${edge}_to $ports -path_delay min {*}$count] }
    }
    set note ""
    # A false path to the port is taken back to read its arrival.
    variable released
    if {![llength $ends] && $kind in {late early}} {
        unset_path_exceptions -to $ports
        lappend released $port
        set delay [expr {$kind eq "late" ? "max" : "min"}]
        set ends [find_timing_paths -from $clock_pins -${edge}_to $ports -path_delay $delay {*}$launches]
    }
    if {$port in $released} { set note "false path in the block" }
    if {![llength $ends]} { return [list "" "no path in the block"] }
    set end [lindex $ends 0]
    switch $kind {
        setup   { set value [expr {[get_property [get_clocks $clock] period] - [get_property $end slack]}] }
        hold    { set value [expr {-[get_property $end slack]}] }
        late    -
        early   {
            set arrivals [lmap path $ends { get_property $path arrival }]
            set value [expr {$kind eq "late" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
        }
        default {
            set start [lindex [get_property $end points] 0]
            set value [expr {[get_property $end arrival] - [get_property $start arrival]}]
        }
    }
    return [list $value $note]
}

# Ports of the model that the block times under an exception the writer
# leaves out (set_max_delay, or a false path -to): the block times them
# in the path delay group or not at all.
proc timing_model::exception_note {port kind edge clock} {
    set ports [get_ports $port]
    if {$kind in {setup hold}} {
        set ends [find_timing_paths -${edge}_from $ports -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
            -path_group [list {path delay}] -group_path_count 1]
        if {[llength $ends]} { return "set_max_delay in the block" }
    }
    return ""
}

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------
proc compare_timing_model {model corner report} {
    variable ::timing_model::groups
    variable ::timing_model::per_group
    variable ::timing_model::typical_slew
    variable ::timing_model::typical_load
    variable ::timing_model::bound

    set handle [open $model]
    set text [read $handle]
    close $handle
    set templates [timing_model::read_templates $text]
    set pins [lmap {- name} [regexp -all -inline {pin\("([^"]+)"\)} $text] { set name }]

    # The model leaves the clock uncertainty to the top.
    set_clock_uncertainty 0 [all_clocks]
    set_false_path -from [all_inputs] -to [all_outputs]

    # Rows: port, arc, table point
    set rows {}
    set unmatched {}
    foreach patterns $groups {
        set globs [lmap pattern $patterns { string map {[ \\[ ] \\]} $pattern }]
        set members [lsort -dictionary [lmap pin $pins {
            expr {[llength [lmap glob $globs { expr {[string match $glob $pin] ? 1 : [continue]} }]] ? $pin : [continue]}
        }]]
        if {![llength $members]} { error "compare_timing_model: no port of the model matches $patterns" }
        set timed [lmap pin $members { expr {[llength [timing_model::pin_arcs $text $pin]] ? $pin : [continue]} }]
        set pool [expr {[llength $timed] ? $timed : $members}]
        set chosen [lsort -unique -dictionary [list [lindex $pool 0] [lindex $pool [expr {[llength $pool] / 2}]] [lindex $pool end]]]
        set chosen [lrange $chosen 0 [expr {$per_group - 1}]]
        foreach port $chosen {
            set arcs [timing_model::pin_arcs $text $port]
            if {![llength $arcs]} {
                lappend rows [dict create port $port direction [get_property [get_ports $port] direction]]
                continue
            }
            foreach arc $arcs {
                set type [dict get $arc type]
                switch -regexp -matchvar match $type {
                    {^(setup|recovery)_rising$}  { set kind setup }
                    {^(hold|removal)_rising$}    { set kind hold }
                    {^rising_edge$}              { set kind [expr {[dict get $arc early] ? "early" : "late"}] }
                    {^combinational$}            { set kind [expr {[dict get $arc early] ? "min" : "max"}] }
                    default {
                        lappend unmatched "$port $type"
                        continue
                    }
                }
                set template [dict get $templates [dict get $arc template]]
                set edge [expr {[dict get $arc table] in {rise_constraint cell_rise} ? "rise" : "fall"}]
                foreach choice {first typical} {
                    set point {clock_slew 0 port_value 0}
                    set position {}
                    foreach number {1 2} {
                        if {![dict exists $template variable_$number]} continue
                        set variable [dict get $template variable_$number]
                        set values [dict get $template index_$number]
                        switch $variable {
                            related_pin_transition     -
                            input_net_transition       { set role clock_slew; set target $typical_slew }
                            constrained_pin_transition { set role port_value; set target $typical_slew }
                            total_output_net_capacitance { set role port_value; set target $typical_load }
                            default {
                                lappend unmatched "$port [dict get $arc template]: $variable"
                                continue
                            }
                        }
                        set index [expr {$choice eq "first" ? 0 : [timing_model::nearest $values $target]}]
                        lappend position $index
                        dict set point $role [lindex $values $index]
                    }
                    if {[llength $position] == 2} {
                        set value [lindex [dict get $arc rows] {*}$position]
                    } else {
                        set value [lindex [dict get $arc rows] 0 [lindex $position 0]]
                    }
                    set row [dict merge $point [dict create port $port kind $kind edge $edge \
                        clock [dict get $arc related] model $value own [timing_model::pin_capacitance $text $port]]]
                    if {$row ni $rows} { lappend rows $row }
                }
            }
        }
    }

    # Block timing, one clock slew at a time
    set lines [list [format "%-16s %-6s %-5s %-8s %-15s %9s %9s %7s  %s" \
        port arc edge clock "point (ps/fF)" model block diff status]]
    set failures 0
    set compared 0
    set largest 0.0
    set largest_row ""
    set listed_rows 0
    set keyed [lmap row $rows {
        if {![dict exists $row kind]} {
            set key 0
        } else {
            set order [dict get {setup 1 hold 1 late 2 early 2 max 3 min 3} [dict get $row kind]]
            set key "$order [dict get $row clock] [dict get $row clock_slew]"
        }
        list $key $row
    }]
    set nominal 0
    set through 0
    foreach row [lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }] {
        set port [dict get $row port]
        if {![dict exists $row kind]} {
            # No arc in the model: the block must time no path either.
            set ports [get_ports $port]
            if {[dict get $row direction] eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay min_max -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $ports -path_delay min_max -group_path_count 1]
            }
            set status [expr {[llength $ends] ? "FAIL, timed in the block" : "ok, no arc and no check"}]
            if {[llength $ends]} { incr failures }
            lappend lines [format "%-16s %-6s %-5s %-8s %-15s %9s %9s %7s  %s" $port - - - - - - - $status]
            continue
        }
        dict with row {}
        if {$kind in {max min}} {
            if {!$through} {
                unset_path_exceptions -from [all_inputs] -to [all_outputs]
                set through 1
            }
            set_input_transition $clock_slew [get_ports $clock]
        } else {
            set sources [lmap pin [get_property [get_clocks $clock] sources] { get_full_name $pin }]
            set_input_transition $clock_slew [get_ports $sources]
        }
        if {$kind in {setup hold}} {
            set_input_transition $port_value [get_ports $port]
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            if {!$nominal} {
                unset_timing_derate
                set nominal 1
            }
            set_load [expr {max(0.0, $port_value - $own)}] [get_ports $port]
        }
        lassign [timing_model::block_value $port $kind $edge $clock] block note
        set point [format "%g/%g" $clock_slew $port_value]
        if {$block eq ""} {
            set note [timing_model::exception_note $port $kind $edge $clock]
            if {$note ne ""} {
                set status "model only, $note"
            } else {
                set status "FAIL, no path in the block"
                incr failures
            }
            lappend lines [format "%-16s %-6s %-5s %-8s %-15s %9.2f %9s %7s  %s" $port $kind $edge $clock $point $model - - $status]
            continue
        }
        set difference [expr {$model - $block}]
        incr compared
        set listed [lindex [lmap entry $::timing_model::pessimistic {
            expr {[lrange $entry 0 3] eq [list $::SIGNOFF_MODE $port $kind $edge] ? $entry : [continue]}
        }] 0]
        if {abs($difference) > $bound && [llength $listed] && $difference > 0 && $difference <= [lindex $listed 4]} {
            lappend lines [format "%-16s %-6s %-5s %-8s %-15s %9.2f %9.2f %7.2f  %s" \
                $port $kind $edge $clock $point $model $block $difference "ok, listed: model safe by up to [lindex $listed 4] ps"]
            incr listed_rows
            continue
        }
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set largest_row "$port $kind $edge"
        }
        if {abs($difference) > $bound} {
            set status "FAIL, over $bound ps"
            incr failures
        } else {
            set status [expr {$note eq "" ? "ok" : "ok, $note"}]
        }
        lappend lines [format "%-16s %-6s %-5s %-8s %-15s %9.2f %9.2f %7.2f  %s" \
            $port $kind $edge $clock $point $model $block $difference $status]
    }
    foreach arc $unmatched {
        lappend lines "FAIL  $arc: no rule for this timing type"
        incr failures
    }

    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts [format "handoff: model %s %d arcs held against the block, largest difference %+.2f ps (%s), bound %.1f ps, %d listed arcs on the safe side" \
        $corner $compared $largest $largest_row $bound $listed_rows]
    if {$failures} {
        error "handoff: model $corner differs from the block in $failures rows ([file tail $report])"
    }
}
