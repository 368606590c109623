# ----------------------------------------------------------------
# unit_slack.tcl : worst setup slack of every unit, slow corner
# ----------------------------------------------------------------
source [file join [file dirname [info script]] study_load.tcl]

set margin 60
if {[info exists ::env(STUDY_MARGIN)]} {
    set margin $::env(STUDY_MARGIN)
}
if {![string is double -strict $margin]} {
    error "unit_slack: STUDY_MARGIN is not a number: $margin"
}

# Control unit, slot table, arbiter, drain and register bank
set fix_sites {u_dedup_control u_slot_table u_arbiter u_output_drain u_csr_file}
if {[info exists ::env(STUDY_FIX_SITES)]} {
    set fix_sites $::env(STUDY_FIX_SITES)
}
if {![llength $fix_sites]} {
    error "unit_slack: the list of fix-site units is empty"
}

# ----------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------
proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_cells -of_objects $pin
}

# A unit is the first level of the flattened name. Cells outside every
# unit (tree, repair and port buffers) are counted as top.
proc unit_of_cell {cell} {
    set name [plain_name $cell]
    set dot [string first . $name]
    if {$dot < 0} {
        return top
    }
    string range $name 0 [expr {$dot - 1}]
}

# Registers of the core logic: no SRAM and no clock gate
set core_registers {}
set core_names     {}
set unit_registers {}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {$master eq $::env(SRAM_MACRO) || [string match ICG* $master]} {
        continue
    }
    lappend core_registers $cell
    dict set core_names [get_full_name $cell] 1
    dict lappend unit_registers [unit_of_cell $cell] $cell
}
foreach unit $fix_sites {
    if {![dict exists $unit_registers $unit]} {
        error "unit_slack: fix-site unit $unit holds no registers"
    }
}

proc is_core_register {pin} {
    set cell [instance_of $pin]
    expr {$cell ne "" && [dict exists $::core_names [get_full_name $cell]]}
}

proc is_macro {pin} {
    set cell [instance_of $pin]
    expr {$cell ne "" && [get_property $cell ref_name] eq $::env(SRAM_MACRO)}
}

# An endpoint's worst path takes the first class that fits. An output
# port counts in the unit that launches its worst path.
proc path_class {start end} {
    set end_cell [instance_of $end]
    if {$end_cell ne "" && [string match ICG* [get_property $end_cell ref_name]]} {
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
    if {[is_core_register $start] && [is_core_register $end]} {
        return register
    }
    return other
}

proc path_unit {start end} {
    foreach pin [list $end $start] {
        set cell [instance_of $pin]
        if {$cell ne ""} {
            return [unit_of_cell $cell]
        }
    }
    return port
}

set classes {register port_input port_output sram_read sram_write clock_gate_enable other}

# ----------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "unit_slack: no setup endpoints in mode $mode"
}

set by_endpoint {}
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set pin   [get_property $end endpoint]
    set name  [plain_name $pin]
    if {![dict exists $by_endpoint $name] || $slack < [lindex [dict get $by_endpoint $name] 0]} {
        dict set by_endpoint $name [list $slack [path_class $start $pin] [path_unit $start $pin] $name \
            [plain_name $start]]
    }
}
set rows [lsort -real -index 0 [dict values $by_endpoint]]

set by_group {}
set by_class {}
foreach row $rows {
    lassign $row slack class unit
    dict lappend by_group [list $unit $class] $slack
    dict lappend by_class $class $slack
}
set unit_names [lsort -dictionary -unique [lmap group [dict keys $by_group] { lindex $group 0 }]]

# A register in a fix site can have a worse path from a port or an SRAM,
# which hides its own register paths, so those are searched apart.
set fix_site_registers {}
foreach unit $fix_sites {
    lappend fix_site_registers {*}[dict get $unit_registers $unit]
}
set register_paths {}
foreach end [find_timing_paths -path_delay max -from $core_registers -to $fix_site_registers \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set pin   [get_property $end endpoint]
    set name  [plain_name $pin]
    if {![dict exists $register_paths $name] || $slack < [lindex [dict get $register_paths $name] 0]} {
        dict set register_paths $name [list $slack [unit_of_cell [instance_of $pin]] $name \
            [plain_name [get_property $end startpoint]]]
    }
}
set register_rows [lsort -real -index 0 [dict values $register_paths]]

set fix_site_worst {}
foreach row $register_rows {
    lassign $row slack unit name
    if {![dict exists $fix_site_worst $unit]} {
        dict set fix_site_worst $unit [list $slack $name]
    }
}
foreach unit $fix_sites {
    if {![dict exists $fix_site_worst $unit]} {
        error "unit_slack: fix-site unit $unit has no register-to-register endpoint in mode $mode"
    }
}

# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------
file mkdir $study_dir

set handle [open $study_dir/unit_slack_$mode.tsv w]
puts $handle "# written by flow/unit_slack.tcl"
puts $handle [join {endpoint unit class slack_ps startpoint} \t]
foreach row $rows {
    lassign $row slack class unit name start
    puts $handle [join [list $name $unit $class [format %.1f $slack] $start] \t]
}
close $handle

# Endpoints, worst slack and count under the margin of one group
proc slack_line {label slacks margin} {
    set under 0
    foreach slack $slacks {
        if {$slack < $margin} {
            incr under
        }
    }
    format "%-34s %9d %10.1f %9d" $label [llength $slacks] [tcl::mathfunc::min {*}$slacks] $under
}

proc heading {label margin} {
    format "%-34s %9s %10s %9s" $label endpoints "worst ps" "< $margin ps"
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

set lines {}
lappend lines "unit_slack: [file tail $::env(STUDY_SDC)], mode $mode, corner SS, sign-off parasitics"
lappend lines [format "clk period %.0f ps, WNS %.1f ps, %d setup endpoints, margin %s ps" \
    [get_property [get_clocks clk] period] $wns [llength $rows] $margin]

lappend lines ""
lappend lines "Register-to-register endpoints by unit, each endpoint in the class of its worst path"
lappend lines [heading unit $margin]
foreach unit $unit_names {
    if {[dict exists $by_group [list $unit register]]} {
        lappend lines [slack_line $unit [dict get $by_group [list $unit register]] $margin]
    }
}

lappend lines ""
lappend lines "Other classes by unit"
lappend lines [heading "class, unit" $margin]
foreach class [lrange $classes 1 end] {
    foreach unit $unit_names {
        if {[dict exists $by_group [list $unit $class]]} {
            lappend lines [slack_line "$class  $unit" [dict get $by_group [list $unit $class]] $margin]
        }
    }
}

lappend lines ""
lappend lines "All units by class"
lappend lines [heading class $margin]
foreach class $classes {
    if {[dict exists $by_class $class]} {
        lappend lines [slack_line $class [dict get $by_class $class] $margin]
    }
}

# Fix sites against the margin, from every register path into the unit
lappend lines ""
lappend lines "Fix sites: worst register-to-register setup slack against $margin ps"
foreach unit $fix_sites {
    lassign [dict get $fix_site_worst $unit] slack name
    set verdict [expr {$slack < $margin ? "FAIL" : "PASS"}]
    lappend lines [format "%-18s %8.1f ps  %s  at %s" $unit $slack $verdict $name]
}

set fix_site_under {}
foreach row $register_rows {
    if {[lindex $row 0] < $margin} {
        lappend fix_site_under $row
    }
}
lappend lines ""
lappend lines "Fix-site register-to-register endpoints under $margin ps: [llength $fix_site_under]"
foreach row $fix_site_under {
    lassign $row slack unit name start
    lassign [dict get $by_endpoint $name] worst_slack worst_class
    set note ""
    if {$worst_class ne "register"} {
        set note [format "  (worst path %s, %.1f ps)" $worst_class $worst_slack]
    }
    lappend lines [format "%8.1f  %s  (from %s)%s" $slack $name $start $note]
}

# Everything else under the margin needs more than a metal change:
# register paths outside the fix sites, and every port, SRAM and clock
# gate path.
set other_under {}
foreach row $rows {
    lassign $row slack class unit
    if {$slack < $margin && !($class eq "register" && $unit in $fix_sites)} {
        dict lappend other_under "$unit  $class" $slack
    }
}
lappend lines ""
lappend lines "Other endpoints under $margin ps, by unit and class"
lappend lines [heading "unit, class" $margin]
foreach key [lsort -dictionary [dict keys $other_under]] {
    lappend lines [slack_line $key [dict get $other_under $key] $margin]
}
if {![dict size $other_under]} {
    lappend lines none
}

set handle [open $study_dir/unit_slack_$mode.txt w]
puts $handle "# written by flow/unit_slack.tcl"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
