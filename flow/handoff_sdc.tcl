# ----------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints written out with reasons
# ----------------------------------------------------------------
# write_handoff_sdc runs the project's file in an interpreter of its own,
# in which each constraint records itself with its line and each object
# query returns its own text. The hand-off file is written from these
# records under the comments that stand above them in the project's file,
# so every exception keeps its reason. write_sdc would drop the comments
# and list the members of every query.

namespace eval handoff_sdc {
    variable constraints {
        create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_sense
        set_clock_transition set_clock_uncertainty set_propagated_clock set_sense set_timing_derate
        set_case_analysis set_logic_zero set_logic_one set_disable_timing set_driving_cell
        set_input_transition set_load set_input_delay set_output_delay set_false_path
        set_multicycle_path set_max_delay set_min_delay group_path set_data_check
        set_max_transition set_max_capacitance set_max_fanout set_ideal_network
    }
    variable queries {
        get_ports get_pins get_clocks get_lib_cells get_cells get_nets
        all_inputs all_outputs all_clocks all_registers
    }
    variable exceptions {
        set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing
    }
    # Objects that the hand-off file may name: ports, clocks, leaf pins and
    # library cells, or queries that name none. Tcl's own list commands
    # name nothing either.
    variable allowed {
        get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers
        list concat expr
    }
    # The sign-off helper only supplies at_mean_arrival, which is resolved here.
    variable helpers {/opt/signoff/sdc.tcl}
}

# ----------------------------------------------------------------
# Records
# ----------------------------------------------------------------
proc handoff_sdc::word {text} {
    variable texts
    if {[dict exists $texts $text]} { return [dict get $texts $text] }
    if {[regexp {^[A-Za-z0-9_.*/:+-]+$} $text]} { return $text }
    if {[regexp {^[^\s{}\\]+(\s+[^\s{}\\]+)+$} $text]} { return "{[join $text]}" }
    return "{$text}"
}

proc handoff_sdc::query {name args} {
    variable texts
    set token "@query[dict size $texts]"
    dict set texts $token "\[[join [list $name {*}[lmap arg $args { word $arg }]]]\]"
    return $token
}

proc handoff_sdc::record {line name args} {
    variable records
    lappend records [list $line [join [list $name {*}[lmap arg $args { word $arg }]]]]
}

proc handoff_sdc::at_mean_arrival {clock} {
    set words {}
    foreach {option value} [::at_mean_arrival $clock] {
        if {$option eq "-reference_pin"} { set value [query get_pins [get_full_name $value]] }
        lappend words $option $value
    }
    return $words
}

# A grade's file may read one project file beside it, whose commands and
# comments the hand-off file then takes. Returns 1 for a file to run.
proc handoff_sdc::sourced {file} {
    variable helpers
    variable top
    variable followed
    set file [file normalize $file]
    if {$file in $helpers} { return 0 }
    if {[file dirname $file] ne [file dirname $top] || $followed ne ""} {
        error "handoff_sdc: the constraints source $file, which the hand-off cannot resolve"
    }
    set followed $file
    return 1
}

# Last line of the command that starts at index first
proc handoff_sdc::command_end {lines first} {
    set text ""
    for {set index $first} {$index < [llength $lines]} {incr index} {
        append text [lindex $lines $index] \n
        if {[info complete $text]} { return $index }
    }
    return $index
}

# ----------------------------------------------------------------
# Writer
# ----------------------------------------------------------------
proc write_handoff_sdc {sdc target mode} {
    variable ::handoff_sdc::constraints
    variable ::handoff_sdc::queries
    set file [file normalize $sdc]
    set ::handoff_sdc::texts    {}
    set ::handoff_sdc::records  {}
    set ::handoff_sdc::top      $file
    set ::handoff_sdc::followed ""

    # Project file run in an interpreter of its own
    set child [interp create]
    $child eval [list set ::SIGNOFF_MODE $mode]
    $child eval [list set ::clock_tree_built 1]
    $child eval [list set ::handoff_file $file]
    $child alias handoff_record  handoff_sdc::record
    $child alias handoff_query   handoff_sdc::query
    $child alias handoff_sourced handoff_sdc::sourced
    $child alias at_mean_arrival handoff_sdc::at_mean_arrival
    $child eval {
        proc handoff_line {} {
            for {set level [info frame]} {$level > 0} {incr level -1} {
                set frame [info frame $level]
                if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::handoff_file} {
                    return [dict get $frame line]
                }
            }
            return 0
        }
        set ::handoff_executed {}
        proc handoff_step {args} { lappend ::handoff_executed [handoff_line] }
        rename source handoff_source
        proc source {file} {
            if {[handoff_sourced $file]} {
                set ::handoff_file [file normalize $file]
                uplevel 1 [list handoff_source $file]
            }
        }
        proc unknown {name args} { error "handoff_sdc: no rule for $name" }
        proc handoff_run {} { uplevel #0 [list handoff_source $::handoff_file] }
        trace add execution handoff_run enterstep handoff_step
    }
    foreach name $constraints {
        $child eval [list proc $name args "handoff_record \[handoff_line\] $name {*}\$args"]
    }
    foreach name $queries {
        $child eval [list proc $name args "handoff_query $name {*}\$args"]
    }
    $child eval handoff_run
    set executed [lsort -integer -unique [$child eval {set ::handoff_executed}]]
    interp delete $child
    set records $::handoff_sdc::records
    set recorded [lmap record $records { lindex $record 0 }]
    if {$::handoff_sdc::followed ne ""} {
        set file $::handoff_sdc::followed
    }
    if {0 in $recorded} {
        error "handoff_sdc: [file tail $sdc] sets constraints outside [file tail $file], whose comments the hand-off keeps"
    }

    # Comment blocks of the project file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set blocks {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![regexp {^\s*#} [lindex $lines $index]]} continue
        set first $index
        while {[regexp {^\s*#} [lindex $lines $index+1]]} { incr index }
        set rule {^\s*#\s*-{8,}\s*$}
        # A section title may have notes right under it
        if {$index - $first >= 2 && [regexp $rule [lindex $lines $first]] && [regexp $rule [lindex $lines $first+2]]} {
            lappend blocks [list [expr {$first + 1}] [expr {$first + 3}] 1]
            if {$index > $first + 2} { lappend blocks [list [expr {$first + 4}] [expr {$index + 1}] 0] }
        } else {
            lappend blocks [list [expr {$first + 1}] [expr {$index + 1}] 0]
        }
    }

    # A block is kept when the command below it ran, and, for an if, when
    # a constraint came from inside it. The file's own banner and notes
    # ahead of its first section are left out.
    set sections [lmap block $blocks { expr {[lindex $block 2] && [lindex $block 0] > 1 ? [lindex $block 0] : [continue]} }]
    set kept {}
    foreach block $blocks {
        lassign $block first last title
        if {$title || $first < [lindex $sections 0]} continue
        set next $last
        while {$next < [llength $lines] && [regexp {^\s*(#.*)?$} [lindex $lines $next]]} { incr next }
        incr next
        if {$next ni $executed} continue
        if {[regexp {^\s*if\M} [lindex $lines $next-1]]} {
            set end [expr {[handoff_sdc::command_end $lines [expr {$next - 1}]] + 1}]
            if {![llength [lmap line $recorded { expr {$line >= $next && $line <= $end ? 1 : [continue]} }]]} continue
        }
        lappend kept $block
    }

    # Hand-off file
    set name [file tail $target]
    set through [expr {$file eq [file normalize $sdc] ? "" : " (through [file tail $file])"}]
    set text [list \
        "# ----------------------------------------------------------------" \
        "# $name : $mode-mode constraints of the routed block" \
        "# ----------------------------------------------------------------" \
        "# Written by flow/handoff.tcl from $sdc$through in mode $mode. Do not edit." \
        "# Times in ps, capacitances in fF. Port budgets count from the register" \
        "# named by -reference_pin, the one nearest the mean clock arrival at" \
        "# the slow corner."]
    set titles {}
    foreach first $sections next [lrange $sections 1 end] {
        if {$next eq ""} { set next [llength $lines] }
        if {[llength [lmap line $recorded { expr {$line > $first && $line < $next ? 1 : [continue]} }]]} {
            lappend titles [list $first [expr {$first + 2}] 1]
        }
    }
    set notes [lsort -integer -index 0 [concat $titles $kept]]
    foreach record $records next [lrange $records 1 end] {
        lassign $record line command
        while {[llength $notes] && [lindex $notes 0 0] < $line} {
            lassign [lindex $notes 0] first last title
            set notes [lrange $notes 1 end]
            if {$title || ![string match {# -*} [lindex $text end]]} { lappend text "" }
            lappend text {*}[lmap part [lrange $lines $first-1 $last-1] { string trim $part }]
        }
        lappend text $command
        if {[regexp {^create_(generated_)?clock\M} $command] && ![regexp {^create_(generated_)?clock\M} [lindex $next 1]]} {
            lappend text "# The block is routed, so its clocks are propagated." "set_propagated_clock \[all_clocks\]"
        }
    }
    set handle [open $target w]
    puts $handle [join $text \n]
    close $handle
    puts "handoff: sdc [llength $records] constraints written from [file tail $sdc] in mode $mode"
}

# ----------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------
# Names only ports, clocks, leaf pins and library cells, sources nothing,
# gives each exception a reason, and every name is found in the block.
proc check_handoff_sdc {sdc} {
    variable ::handoff_sdc::exceptions
    variable ::handoff_sdc::allowed
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle

    set problems {}
    set reasons 0
    set pins {}
    set previous ""
    for {set number 1} {$number <= [llength $lines]} {incr number} {
        set line [lindex $lines $number-1]
        if {[regexp {^\s*(#.*)?$} $line]} {
            set previous $line
            continue
        }
        if {[regexp {(^|[[;\{])\s*source\M} $line]} {
            lappend problems "line $number sources a file"
        }
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in $exceptions} {
            if {[regexp {^\s*#\s*\S} $previous]} {
                incr reasons
            } else {
                lappend problems "line $number: $command without a reason above it"
            }
        }
        foreach {- name} [regexp -all -inline {(?:^|\s)\[\s*([A-Za-z_]\w*)} $line] {
            if {$name ni $allowed} { lappend problems "line $number names objects by $name" }
        }
        foreach {- braced bare} [regexp -all -inline {\[get_pins\s+(?:\{([^\}]*)\}|([^\s\]\{]+))\]} $line] {
            foreach name [concat $braced $bare] {
                if {[regexp -all {/} [string map {\\/ {}} $name]] != 1} {
                    lappend problems "line $number: $name is no leaf pin name"
                }
                lappend pins $name
            }
        }
        set previous $line
    }

    # Every name found, and every pin a leaf pin
    if {[catch {with_output_to_variable messages { source $sdc }} message]} {
        lappend problems "reading it: $message"
        set messages ""
    }
    foreach message [split $messages \n] {
        if {[regexp {not found|Warning|Error} $message]} { lappend problems "reading it: $message" }
    }
    foreach name [lsort -unique $pins] {
        set found [get_pins $name]
        if {![llength $found]} { lappend problems "pin $name not found" }
        foreach pin $found {
            if {[get_property $pin is_hierarchical]} { lappend problems "pin [get_full_name $pin] is hierarchical" }
        }
    }

    foreach problem [lrange $problems 0 19] { puts "FAIL  $problem" }
    if {[llength $problems] > 20} { puts "FAIL  and [expr {[llength $problems] - 20}] more" }
    if {[llength $problems]} {
        error "handoff: [file tail $sdc] breaks [llength $problems] hand-off rules"
    }
    puts "handoff: sdc names ports, clocks and [llength [lsort -unique $pins]] leaf pins, sources nothing,\
        $reasons exceptions each with a reason"
}
