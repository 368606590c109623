# ----------------------------------------------------------------
# post_cts.tcl : SRAM clock advance, constraints again, repair
# ----------------------------------------------------------------
source [file join [file dirname [info script]] sram_clock.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------
# Register tree nets
# ----------------------------------------------------------------
# Every net of the clk tree that carries the clock upright and ungated,
# with its driver's pin and place.
set taps  {}
set queue [list [$block findNet clk] 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set upright [expr {$inverted ^ [string match INV* $master]}]
            lappend queue [$output getNet] $upright
            if {!$upright} {
                lassign [$inst getLocation] x y
                lappend taps [[$output getNet] getName] [$inst getName]/[[$output getMTerm] getName] $x $y
            }
        }
    }
}
puts "post_cts: [expr {[llength $taps] / 4}] upright nets on the clk tree"

# ----------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------
# The two macros of a bank share one buffer in their pin channel, fed
# from a net of the register tree, so that their pins lead the registers
# that write and read the bank by the advance at SS. Those registers are
# sinks of the tree and the SRAMs are not, so the advance is built here.
set advance $::env(SRAM_CLOCK_ADVANCE)
set reach   [expr {round($::env(SRAM_CLOCK_TAP_REACH) * $dbu)}]
set sizes   $::env(SRAM_CLOCK_BUFFERS)
set banks   [sram_banks]

set sram_taps {}
dict for {bank macros} $banks {
    set pin_x   0
    set pin_y   0
    set outward 1
    foreach name $macros {
        set macro     [$block findInst $name]
        set pin_box   [[$macro findITerm clk] getBBox]
        set macro_box [$macro getBBox]
        set pin_x     [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $macros]}]
        set pin_y     [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $macros]}]
        set outward   [expr {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]
    }

    # Buffer in the channel between the two pins, one row inwards. Net
    # and buffer take different names, as a netlist can't hold both.
    set tap_net  ${bank}_sram_clock
    set tap_name ${bank}_sram_clock_buffer
    make_net      $tap_net
    make_instance $tap_name [get_lib_cells */[lindex $sizes 0]]
    connect_pin   $tap_net $tap_name/Y
    foreach name $macros {
        connect_pin $tap_net $name/clk
    }
    set tap_inst [$block findInst $tap_name]
    $tap_inst setLocation [expr {round($pin_x)}] [expr {round($pin_y + $outward * $dbu)}]
    $tap_inst setPlacementStatus PLACED

    set candidates {}
    foreach {net driver x y} $taps {
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
            lappend candidates $net $driver
        }
    }
    if {![llength $candidates]} {
        error "post_cts: no clk tree net within reach of $bank"
    }
    lappend sram_taps $bank $tap_name [lindex $macros 0]/clk [sram_registers $macros] $candidates {}
}

# Each tap loads the tree that the others hang on, so every bank is
# tuned three times. A round ranks the nets by their arrival, corrected
# by the delay from net to pin that the last try showed, then tries the
# buffer sizes on the best net. With SRAM_CLOCK_TAP_OWN_NET set, no two
# banks share a net, as taps on one leaf slow it and each other down.
set own_net   [expr {[info exists ::env(SRAM_CLOCK_TAP_OWN_NET)] && $::env(SRAM_CLOCK_TAP_OWN_NET)}]
set tap_nets  {}
for {set round 0} {$round < 3} {incr round} {
    set tuned {}
    foreach {bank tap_name pin_name clock_pins candidates current} $sram_taps {
        set target [expr {[mean_arrival $clock_pins slow] - $advance}]
        set pin    [get_pins $pin_name]
        set arrivals {}
        foreach {net driver} $candidates {
            dict set arrivals $net [clock_arrival [get_pins $driver] slow]
        }

        set offset 0.0
        set best   {}
        set tried  {}
        set taken  [expr {$own_net ? [dict values [dict remove $tap_nets $bank]] : {}}]
        if {$current ne ""} {
            set measured [clock_arrival $pin slow]
            set offset   [expr {$measured - [dict get $arrivals $current]}]
            set best     [list [expr {$measured - $target}] $current]
            lappend tried $current
            disconnect_pin $current $tap_name/A
        }
        for {set try 0} {$try < $::env(SRAM_CLOCK_TAP_TRIES)} {incr try} {
            if {[llength $best] && abs([lindex $best 0]) < 3} break
            set ranked {}
            dict for {net arrival} $arrivals {
                if {$net ni $tried && $net ni $taken} {
                    lappend ranked [list [expr {abs($arrival + $offset - $target)}] $net]
                }
            }
            if {![llength $ranked]} break
            set net [lindex [lsort -real -index 0 $ranked] 0 1]
            lappend tried $net

            connect_pin $net $tap_name/A
            estimate_parasitics -placement
            set measured [clock_arrival $pin slow]
            disconnect_pin $net $tap_name/A
            set offset [expr {$measured - [dict get $arrivals $net]}]
            set error  [expr {$measured - $target}]
            if {![llength $best] || abs($error) < abs([lindex $best 0])} {
                set best [list $error $net]
            }
        }
        set net [lindex $best 1]
        connect_pin $net $tap_name/A

        set best_size [get_property [get_cells $tap_name] ref_name]
        foreach size $sizes {
            replace_cell [get_cells $tap_name] [get_lib_cells */$size]
            estimate_parasitics -placement
            set error [expr {[clock_arrival $pin slow] - $target}]
            if {abs($error) < abs([lindex $best 0])} {
                set best [list $error $net]
                set best_size $size
            }
        }
        replace_cell [get_cells $tap_name] [get_lib_cells */$best_size]
        dict set tap_nets $bank $net
        puts [format "post_cts: round %d %-6s from %-20s by %-20s %5.1f ps off" \
            $round $bank $net $best_size [lindex $best 0]]
        lappend tuned $bank $tap_name $pin_name $clock_pins $candidates $net
    }
    set sram_taps $tuned
}
foreach {bank tap_name pin_name clock_pins candidates current} $sram_taps {
    set_dont_touch [get_cells $tap_name]
}
estimate_parasitics -placement
report_sram_advance $banks

# ----------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------
# The port budgets count from the mean clock arrival, which only exists
# once the tree is built. The flow has cleared SDC_FILE by this stage,
# hence the block's own name.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------
# Setup repair at both corners
# ----------------------------------------------------------------
# Hold waits for the routing stage's repair on global route parasitics.
# Repaired here as well, on placement estimates, some 900 endpoints came
# out a fraction of a ps short there and took another buffer each.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
report_sram_advance $banks
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns -max
report_tns -min
dict for {bank macros} $banks {
    set inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
    report_checks -path_delay min -scenes fast -to $inputs -format end -group_path_count 1
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast
