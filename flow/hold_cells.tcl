# ----------------------------------------------------------------
# hold_cells.tcl : hold repair cells by endpoint class
# ----------------------------------------------------------------
# Counts the cells that hold repair inserted in STAGE_DB (named hold*)
# by the class of the pin at the end of their chain, and by master.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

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

set counts  {}
set masters {}
set total   0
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
    foreach load $loads {
        set pin    [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            set class sram_[lindex [split $pin _] 0]
        } elseif {$pin eq "SI"} {
            set class scan
        } elseif {$pin eq "SE"} {
            set class reset_test
        } elseif {[chain_source $inst] eq "port"} {
            set class port_input
        }
    }
    dict incr counts $class
}

puts "hold_cells: $total hold repair cells in [file tail $::env(STAGE_DB)]"
foreach class {scan port_input sram_addr sram_we sram_ce sram_wd reset_test register_other} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "%-16s %6d" $class $count]
}
foreach master [lsort [dict keys $masters]] {
    puts [format "master %-24s %6d" $master [dict get $masters $master]]
}
