# ----------------------------------------------------------------
# sram_clock.tcl : SRAM clock advance over their registers
# ----------------------------------------------------------------

# Mean of early and late clk arrival at a pin, in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_clock: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# Clock pins of the registers that write or read the given macros
proc sram_registers {macros} {
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
    }
    set neighbours {}
    foreach name $macros {
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        foreach path [find_timing_paths -to $inputs -group_path_count 1000 -endpoint_path_count 1 -scene slow] {
            dict set neighbours [get_full_name [[$path startpoint] instance]] 1
        }
        foreach cell [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -only_cells] {
            dict set neighbours [get_full_name $cell] 1
        }
    }
    set clock_pins {}
    foreach cell [dict keys $neighbours] {
        if {[dict exists $register_clock_pins $cell/CLK]} {
            lappend clock_pins [get_pins $cell/CLK]
        }
    }
    return $clock_pins
}

# Macros of each bank, by the instance name above the macro wrappers
proc sram_banks {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend banks [lindex [split [$inst getName] .] 0] [$inst getName]
        }
    }
    return $banks
}

proc report_sram_advance {banks} {
    dict for {bank macros} $banks {
        set clock_pins [sram_registers $macros]
        foreach name $macros {
            set line [format "sram_clock: %-28s %4d registers" $name [llength $clock_pins]]
            foreach scene {slow fast} {
                set advance [expr {[mean_arrival $clock_pins $scene] - [clock_arrival [get_pins $name/clk] $scene]}]
                append line [format "  advance %-4s %5.1f ps" $scene $advance]
            }
            puts $line
        }
    }
}
