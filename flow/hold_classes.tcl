# ----------------------------------------------------------------
# hold_classes.tcl : hold endpoints by class, fast corner
# ----------------------------------------------------------------
# Reads STAGE_DB with the libraries of one corner alone (HOLD_CORNER, FF
# unless given), as sign-off does, in the mode HOLD_MODE (flow, func or
# shift), and sorts every endpoint whose hold slack is below HOLD_MARGIN
# (ps) into the classes below.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set mode         $::env(HOLD_MODE)
set margin       $::env(HOLD_MARGIN)
set corner       [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]

foreach vt {LVT RVT SLVT} {
    foreach family {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
    }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(HOLD_PARASITICS) eq "global_route"} {
    source $platform_dir/fastroute.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} elseif {$::env(HOLD_PARASITICS) eq "spef"} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# Early or late rising clock arrival at a register's clock pin
proc clock_arrival {pin which} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {$which eq "early" ? $early : $late}
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet $inst/$name]
        if {[llength $clock_pin]} {
            return $clock_pin
        }
    }
    return ""
}

# ----------------------------------------------------------------
# Classes
# ----------------------------------------------------------------
proc hold_class {start_pin end_pin logic_cells} {
    set start [get_full_name $start_pin]
    set end   [get_full_name $end_pin]
    set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
    if {$end_cell eq $::env(SRAM_MACRO)} {
        switch -glob [get_property $end_pin lib_pin_name] {
            addr_in* { return sram_address }
            we_in    { return sram_write_enable }
            ce_in    { return sram_chip_enable }
            wd_in*   { return sram_write_data }
        }
        return sram_other
    }
    if {[get_property $start_pin is_port]} {
        if {[regexp {^(rst_n|reg_rst_n|test_mode|scan_en)$} $start]} {
            return reset_test
        }
        if {[string match scan_in* $start]} {
            return scan_port
        }
        return port_input
    }
    set end_pin_name [get_property $end_pin lib_pin_name]
    if {$end_pin_name eq "SI"} {
        return scan_neighbour
    }
    if {$end_pin_name eq "SE" || [regexp {reset_sync|u_rst} $start]} {
        return reset_test
    }
    if {$logic_cells == 0} {
        return register_direct
    }
    return register_logic
}

set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]

set classes {}
set detail  {}
foreach path $paths {
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin   [get_property $path endpoint]

    # Cells between launch and capture, other than buffers and inverters
    set logic_cells 0
    set seen {}
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] && [get_property $pin direction] eq "output"} {
            incr logic_cells
        }
    }

    set class [hold_class $start_pin $end_pin $logic_cells]
    set slack [get_property $path slack]

    # Requirement from the capture clock, and launch to capture skew
    set requirement ""
    set skew        ""
    set capture_clock [clock_pin_of $end_pin]
    if {$capture_clock ne ""} {
        set capture [clock_arrival $capture_clock late]
        if {$capture ne ""} {
            set requirement [expr {[get_property $path required] - $capture}]
            set launch_clock [clock_pin_of $start_pin]
            if {$launch_clock ne ""} {
                set launch [clock_arrival $launch_clock early]
                if {$launch ne ""} {
                    set skew [expr {$capture - $launch}]
                }
            }
        }
    }
    dict lappend classes $class [list $slack $requirement $skew [get_full_name $end_pin]]

    # Whether launch and capture hang on one leaf of the tree
    if {[info exists ::env(HOLD_DETAIL)]} {
        set leaves {}
        foreach pin [list $start_pin $end_pin] {
            set clock_pin [clock_pin_of $pin]
            lappend leaves [expr {$clock_pin eq "" ? "-" : [get_full_name [get_nets -of_objects $clock_pin]]}]
        }
        lappend detail [list $class $slack $requirement $skew [expr {[lindex $leaves 0] eq [lindex $leaves 1]}] \
            [get_full_name $start_pin] [get_full_name $end_pin] {*}$leaves]
    }
}
if {[info exists ::env(HOLD_DETAIL)]} {
    set handle [open $::env(HOLD_DETAIL) w]
    foreach row $detail {
        puts $handle $row
    }
    close $handle
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
proc median {values} {
    set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
    if {![llength $values]} {
        return "-"
    }
    format %.1f [lindex $values [expr {[llength $values] / 2}]]
}

puts [format "hold_classes: mode %s, %s parasitics, corner %s, slack below %s ps" \
    $mode $::env(HOLD_PARASITICS) $corner $margin]
puts [format "%-18s %7s %10s %10s %12s %10s  %s" class endpoints "min slack" "median" "requirement" "skew" "worst endpoint"]
set total 0
foreach class {scan_neighbour scan_port sram_address sram_write_enable sram_chip_enable sram_write_data sram_other
               register_direct register_logic port_input reset_test} {
    if {![dict exists $classes $class]} {
        puts [format "%-18s %7d" $class 0]
        continue
    }
    set rows [lsort -real -index 0 [dict get $classes $class]]
    incr total [llength $rows]
    puts [format "%-18s %7d %10.1f %10s %12s %10s  %s" $class [llength $rows] [lindex $rows 0 0] \
        [median [lmap row $rows { lindex $row 0 }]] [median [lmap row $rows { lindex $row 1 }]] \
        [median [lmap row $rows { lindex $row 2 }]] [lindex $rows 0 3]]
}
puts [format "%-18s %7d" total $total]
