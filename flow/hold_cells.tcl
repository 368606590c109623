# ----------------------------------------------------------------
# hold_cells.tcl : hold repair cells by endpoint class
# ----------------------------------------------------------------
# Counts the cells that hold repair inserted in STAGE_DB (named hold*)
# by the class of the pin at the end of their chain, and by master.
# HOLD_TABLE names a table of every cell, HOLD_BOUND a most in all.
if {![file readable $::env(STAGE_DB)]} {
    puts "hold_cells: FAIL, cannot read $::env(STAGE_DB)"
    exit 1
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    puts "hold_cells: FAIL, no placed block in $::env(STAGE_DB)"
    exit 1
}

proc is_hold_cell {inst} {
    string match hold* [$inst getName]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Source of a chain: follows the input of hold and buffer cells back to a
# port, a port buffer or a register output
proc chain_source {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port }
        }
        set driver [driver_inst $net]
        if {$driver eq ""} { return none }
        if {[string match input* [$driver getName]]} { return port }
        if {![is_hold_cell $driver]} { return register }
        set inst $driver
    }
}

# The register nearest the head of a chain, searched back through the
# logic that feeds it, level by level: the launch of its shortest path
proc chain_driver {inst} {
    set nets [list [[$inst findITerm A] getNet]]
    set seen {}
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_inst $net]
            if {$driver eq ""} continue
            if {[[$driver getMaster] isSequential]} { return $driver }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    return ""
}

# Clock branch of a register: the clock gate above its clock pin, or the
# clock port where no gate is
proc clock_branch {inst} {
    if {$inst eq ""} { return - }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return - }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_inst $net]
        if {$driver eq ""} { return - }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [string map {\\ {}} [$driver getName]]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return - }
        set net [$input getNet]
    }
    return -
}

set counts  {}
set masters {}
set banks   {}
set rows    {}
set total   0
set other_branches {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr total
    dict incr masters [[$inst getMaster] getName]

    # Last cell of the chain and the pins that it drives
    set last $inst
    while {1} {
        set loads {}
        foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
        }
        if {[llength $loads] == 1 && [is_hold_cell [[lindex $loads 0] getInst]]} {
            set last [[lindex $loads 0] getInst]
        } else {
            break
        }
    }
    set class register_other
    set bank  ""
    foreach load $loads {
        set pin    [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {$master eq $::env(SRAM_MACRO)} {
            set class sram_[lindex [split $pin _] 0]
            set bank  [lindex [split [[$load getInst] getName] .] 0]
        } elseif {$pin eq "SI"} {
            set class scan
        } elseif {$pin eq "SE"} {
            set class reset_test
        } elseif {[chain_source $inst] eq "port"} {
            set class port_input
        }
    }
    dict incr counts $class
    if {$bank ne ""} {
        dict incr banks $bank
    }
    set launch   [chain_driver $inst]
    set capture  [expr {[llength $loads] ? [[lindex $loads 0] getInst] : ""}]
    set branches [list [clock_branch $launch] [clock_branch $capture]]
    if {$class in {reset_test register_other}} {
        dict incr other_branches $branches
    }
    set names {}
    foreach cell [list $launch $capture] {
        lappend names [expr {$cell eq "" ? "-" : [string map {\\ {}} [$cell getName]]}]
    }
    lappend rows [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $class $bank \
        [lindex $names 0] [lindex $branches 0] [lindex $names 1] [lindex $branches 1]]
}

puts "hold_cells: $total hold repair cells in [file tail $::env(STAGE_DB)]"
foreach class {scan port_input sram_addr sram_we sram_ce sram_wd reset_test register_other} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "%-16s %6d" $class $count]
}
foreach master [lsort [dict keys $masters]] {
    puts [format "master %-24s %6d" $master [dict get $masters $master]]
}

# ----------------------------------------------------------------
# Four classes of the recovery targets
# ----------------------------------------------------------------
# Chip-select, address and write-data cells all count as SRAM input, and
# the scan-enable and reset cells as other.
set groups {
    port_input  {port_input}
    scan_link   {scan}
    sram_input  {sram_addr sram_we sram_ce sram_wd}
    other       {reset_test register_other}
}
set grouped 0
dict for {group members} $groups {
    set count 0
    foreach class $members {
        if {[dict exists $counts $class]} {
            incr count [dict get $counts $class]
        }
    }
    incr grouped $count
    puts [format "class %-18s %6d" $group $count]
}
foreach bank [lsort [dict keys $banks]] {
    puts [format "sram_input %-13s %6d" $bank [dict get $banks $bank]]
}

# The other class by the clock branches that launch and capture
set ranked {}
dict for {branches count} $other_branches {
    lappend ranked [list $count {*}$branches]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 11] {
    lassign $entry count launch capture
    puts [format "other_branch %-40s -> %-40s %6d" $launch $capture $count]
}
if {$grouped != $total} {
    puts "hold_cells: FAIL, the classes hold $grouped cells of $total"
    exit 1
}

if {[info exists ::env(HOLD_TABLE)] && $::env(HOLD_TABLE) ne ""} {
    set handle [open $::env(HOLD_TABLE) w]
    puts $handle "# written by flow/hold_cells.tcl from $::env(STAGE_DB)"
    puts $handle [join {instance master class bank launch launch_branch capture capture_branch} \t]
    foreach row [lsort -index 0 $rows] {
        set class [lindex $row 2]
        dict for {group members} $groups {
            if {$class in $members} {
                lset row 2 $group
            }
        }
        puts $handle [join $row \t]
    }
    close $handle
}

if {[info exists ::env(HOLD_BOUND)] && $::env(HOLD_BOUND) ne ""} {
    if {$total > $::env(HOLD_BOUND)} {
        puts "hold_cells: FAIL, $total hold repair cells, above the bound of $::env(HOLD_BOUND)"
        exit 1
    }
    puts "hold_cells: ok, $total hold repair cells, at most $::env(HOLD_BOUND)"
}
