# ----------------------------------------------------------------
# post_cts.tcl : release 1.5's clock advances, then repair
# ----------------------------------------------------------------
set recovery_dir [file dirname [info script]]
source $recovery_dir/../sram_clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock nets below a net, through buffers (and gates, if asked), and the
# register clock pins on them
proc nets_below {net {through_gates 0}} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} { lappend nets {*}[nets_below $output $through_gates] }
    }
    return $nets
}

# Nets made here are clock nets, so that estimates and routing treat them
# as the tree's own: as signal nets a 200 um trunk read 50 ps slower at FF.
proc make_clock_net {name} {
    make_net $name
    [[ord::get_db_block] findNet $name] setSigType CLOCK
}

proc registers_on {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]] || [$master isBlock] || ![$master isSequential]} continue
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# ----------------------------------------------------------------
# Advanced gates
# ----------------------------------------------------------------
# The port registers' gates are hung on an earlier net of the tree. Their
# registers form one run at the end of each scan chain that holds them, so
# that only the hop that leaves the run loses the advance.
set advanced_gates {}
foreach inst [$block getInsts] {
    foreach pattern $::env(PORT_CLOCK_GATES) {
        if {[string match $pattern [$inst getName]]} { lappend advanced_gates $inst }
    }
}
if {![llength $advanced_gates]} { error "post_cts: PORT_CLOCK_GATES matches no instance" }

# Each leaf's branch: the clock gate above it, or the leaf itself where
# none is. A branch's arrival at FF orders the chains, and the advanced
# gates' leaves make one branch that comes last.
estimate_parasitics -placement
set advanced_leaves {}
foreach gate $advanced_gates {
    foreach net [nets_below [[$gate findITerm GCLK] getNet]] {
        lappend advanced_leaves [$net getName]
    }
}
proc leaf_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}
set branch_arrivals {}
set leaf_branch {}
proc visit_branch {net branch} {
    upvar 1 branch_arrivals branch_arrivals leaf_branch leaf_branch
    if {[llength [registers_on [list $net]]]} {
        set pin [leaf_driver_pin $net]
        if {$pin ne ""} {
            set key [expr {$branch eq "" ? [$net getName] : $branch}]
            dict set leaf_branch [$net getName] $key
            dict lappend branch_arrivals $key [expr {$::branch_clock eq "clk" ? [clock_arrival $pin fast] : 0.0}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set below [[$inst findITerm Y] getNet]
            set next  $branch
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set below [[$inst findITerm GCLK] getNet]
            set next  [$inst getName]
        } else {
            continue
        }
        if {$below ne "NULL"} { visit_branch $below $next }
    }
}
# The register port's chain is clocked by reg_clk alone, so its leaves
# keep their order by place.
foreach ::branch_clock {clk reg_clk} {
    visit_branch [$block findNet $::branch_clock] ""
}
set ::scan_leaf_branch {}
dict for {leaf branch} $leaf_branch {
    if {$leaf in $advanced_leaves} {
        dict set ::scan_leaf_branch $leaf [list advanced -1e9]
    } else {
        set arrivals [dict get $branch_arrivals $branch]
        dict set ::scan_leaf_branch $leaf [list $branch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
}
puts "post_cts: [dict size $::scan_leaf_branch] leaves in [dict size $branch_arrivals] branches order the scan chains"
source $recovery_dir/../scan_reorder.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------
# Register tree nets
# ----------------------------------------------------------------
# Every net of the clk tree that carries the clock upright and ungated,
# with its driver's pin and place
set ::taps {}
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
                lappend ::taps [[$output getNet] getName] [$inst getName]/[[$output getMTerm] getName] $x $y
            }
        }
    }
}
puts "post_cts: [expr {[llength $::taps] / 4}] upright nets on the clk tree"

# Place of each tree net's driver, and a tap between it and its loads
set ::driver_place {}
foreach {net driver tap_x tap_y} $::taps {
    dict set ::driver_place $net [list $tap_x $tap_y]
}

proc place_tap {inst net load_x load_y} {
    lassign [dict get $::driver_place $net] x y
    $inst setLocation [expr {round(($x + $load_x) / 2.0)}] [expr {round(($y + $load_y) / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Nets within reach of a point, with their arrival in a scene. The root
# buffer's net is left out, since a tap's wire on it slows the whole tree.
foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
        set ::root_net  [[[$root_buffer findITerm Y] getNet] getName]
    }
}

proc candidates_near {x y reach scene {with_root 0}} {
    set found {}
    foreach {net driver tap_x tap_y} $::taps {
        if {$net eq $::root_net && !$with_root} continue
        if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach} {
            dict set found $net [clock_arrival [get_pins [string map {\\ {}} $driver]] $scene]
        }
    }
    return $found
}

# ----------------------------------------------------------------
# Delay cells as input port buffers
# ----------------------------------------------------------------
# Fit-worker data inputs miss hold at FF by about 28 ps before repair, and
# keep about 147 ps of setup at SS. Their port buffers, the smallest delay
# cells so far, become the largest, so the delay that hold repair would add
# sits in a cell that the port needs anyway. The valid inputs keep theirs
# for the gate enables.
set delayed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port [$bterm getName]
    set matched 0
    foreach pattern $::env(PORT_INPUT_DELAYED) {
        if {[string match $pattern $port]} { set matched 1 }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
    set name [string map {\\ {}} [$buffer getName]]
    replace_cell [get_cells $name] [get_lib_cells */$::env(PORT_INPUT_BUFFER_CELL)]
    set_dont_touch [get_cells $name]
    incr delayed
}
estimate_parasitics -placement
puts "post_cts: $delayed input port buffers made $::env(PORT_INPUT_BUFFER_CELL)"

# ----------------------------------------------------------------
# Store write gates
# ----------------------------------------------------------------
# Beside stacked macros a bank's write registers spread along both
# macros' write-data pins, about 60 um, and its gate sat in the pin
# channel. Its GCLK took 41 ps at FF to drive the subtree, and the
# registers caught the merge unit's results 78 ps after their launch,
# which took 539 hold cells in one bank (run x64-2). The gates are sized
# up where the settings name them.
if {[info exists ::env(SIZED_CLOCK_GATES)]} {
    set sized 0
    foreach inst [$block getInsts] {
        foreach pattern $::env(SIZED_CLOCK_GATES) {
            if {![string match $pattern [$inst getName]]} continue
            replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [get_lib_cells */$::env(SIZED_CLOCK_GATE_CELL)]
            incr sized
        }
    }
    estimate_parasitics -placement
    puts "post_cts: $sized clock gates sized to $::env(SIZED_CLOCK_GATE_CELL)"
}

# ----------------------------------------------------------------
# Port register advance
# ----------------------------------------------------------------
# The advanced gates hang on a branch of their own: a trunk of buffers
# from the clock pin, or a net of the tree, to the middle of the port
# strip, whose last buffer drives the gates. One buffer driving the whole
# way reached the far gate 124 ps after its input at FF, since the wire is
# 180 um long. The branch is fed from the net that puts the gates'
# registers closest to the advance ahead of the mean of all registers at
# FF.
#
# Each advanced gate drives its leaf buffers itself, one level less than
# the tree built below it, and is sized up to do so.
set collapsed 0
foreach gate $advanced_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set below [[$buffer findITerm Y] getNet]
        set loads {}
        foreach load [$below getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {![llength $loads] || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        foreach load $loads {
            $load disconnect
            $load connect $gated_net
        }
        $iterm disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
        incr collapsed
    }
    replace_cell [get_cells [string map {\\ {}} [$gate getName]]] [get_lib_cells */$::env(PORT_CLOCK_GATE_CELL)]
}
estimate_parasitics -placement
puts "post_cts: $collapsed buffers below the advanced gates taken out, gates sized to $::env(PORT_CLOCK_GATE_CELL)"

set all_pins   [registers_on [nets_below [$block findNet clk] 1]]
set port_pins  {}
set gate_names {}
set sum_x 0
set sum_y 0
foreach gate $advanced_gates {
    lappend gate_names [string map {\\ {}} [$gate getName]]
    lappend port_pins {*}[registers_on [nets_below [[$gate findITerm GCLK] getNet]]]
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set port_x [expr {$sum_x / [llength $advanced_gates] + round($::env(PORT_CLOCK_INSET) * $dbu)}]
set port_y [expr {$sum_y / [llength $advanced_gates]}]

# Trunk to the middle of the strip, whose last buffer drives the gates
set trunk_cell  $::env(PORT_CLOCK_TRUNK_CELL)
set trunk_count $::env(PORT_CLOCK_TRUNK)
set original [[[lindex $advanced_gates 0] findITerm CLK] getNet]
set previous [$original getName]
set trunk {}
for {set index 0} {$index < $trunk_count} {incr index} {
    set name port_clock_trunk$index
    make_instance $name [get_lib_cells */$trunk_cell]
    make_clock_net ${name}_net
    connect_pin   $previous $name/A
    connect_pin   ${name}_net $name/Y
    lappend trunk [$block findInst $name]
    set previous ${name}_net
}
foreach gate $advanced_gates {
    [$gate findITerm CLK] disconnect
    connect_pin $previous [string map {\\ {}} [$gate getName]]/CLK
}

# Trunk buffers evenly from the feeding net's driver to the strip, the
# first beside that driver
proc place_trunk {net} {
    lassign [dict get $::driver_place $net] from_x from_y
    set count [llength $::trunk]
    set index 0
    foreach buffer $::trunk {
        incr index
        set share [expr {double($index - 1) / max(1, $count - 1)}]
        $buffer setLocation [expr {round($from_x + ($::port_x - $from_x) * $share)}] \
            [expr {round($from_y + ($::port_y - $from_y) * $share)}]
        $buffer setPlacementStatus PLACED
    }
}
set ::trunk  $trunk
set ::port_x $port_x
set ::port_y $port_y
set first    [lindex $trunk 0]
set first_name [$first getName]
place_trunk [$original getName]

set port_advance $::env(PORT_CLOCK_ADVANCE)
set arrivals [candidates_near $port_x $port_y [expr {round($::env(PORT_CLOCK_TAP_REACH) * $dbu)}] fast]
set current  [$original getName]
# The port net itself may feed the branch, beside the root buffer
set pin_box [[lindex [[$block findNet clk] getBTerms] 0] getBBox]
dict set ::driver_place clk [list [$pin_box xMin] [$pin_box yMax]]
dict set arrivals clk [clock_arrival [get_pins [string map {\\ {}} [$root_buffer getName]]/A] fast]
if {![dict exists $arrivals $current]} {
    foreach {net driver tap_x tap_y} $::taps {
        if {$net eq $current} { dict set arrivals $net [clock_arrival [get_pins [string map {\\ {}} $driver]] fast] }
    }
}
if {![dict exists $arrivals $current]} { error "post_cts: the port gates' net $current is no upright tree net" }
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set target   [expr {[mean_arrival $all_pins fast] - $port_advance}]
    set measured [mean_arrival $port_pins fast]
    puts [format "post_cts: round %d starts from %-20s %5.1f ps off at fast, mean %.1f ps" $round $current \
        [expr {$measured - $target}] [expr {$target + $port_advance}]]
    set offset   [expr {$measured - [dict get $arrivals $current]}]
    set best     [list [expr {$measured - $target}] $current]
    set tried    [list $current]
    disconnect_pin $current $first_name/A
    for {set try 0} {$try < $::env(PORT_CLOCK_TAP_TRIES)} {incr try} {
        if {abs([lindex $best 0]) < 1.5} break
        set ranked {}
        dict for {net arrival} $arrivals {
            if {$net ni $tried} { lappend ranked [list [expr {abs($arrival + $offset - $target)}] $net] }
        }
        if {![llength $ranked]} break
        set net [lindex [lsort -real -index 0 $ranked] 0 1]
        lappend tried $net
        connect_pin $net $first_name/A
        place_trunk $net
        estimate_parasitics -placement
        set measured [mean_arrival $port_pins fast]
        disconnect_pin $net $first_name/A
        set offset [expr {$measured - [dict get $arrivals $net]}]
        set error  [expr {$measured - $target}]
        puts [format "post_cts: try %-20s %5.1f ps off at fast" $net $error]
        if {abs($error) < abs([lindex $best 0])} {
            set best [list $error $net]
        }
    }
    set current [lindex $best 1]
    connect_pin $current $first_name/A
    place_trunk $current
    estimate_parasitics -placement
    puts [format "post_cts: round %d port branch from %-20s %5.1f ps off at fast" $round $current [lindex $best 0]]
}
foreach buffer $trunk {
    set_dont_touch [get_cells [$buffer getName]]
}
set mean_fast [mean_arrival $all_pins fast]
set mean_slow [mean_arrival $all_pins slow]
puts [format "post_cts: %d port registers behind %d gates, advance slow %5.1f ps  fast %5.1f ps" [llength $port_pins] \
    [llength $gate_names] [expr {$mean_slow - [mean_arrival $port_pins slow]}] [expr {$mean_fast - [mean_arrival $port_pins fast]}]]

# ----------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------
# As for release 1.3, but the advance is aimed at in the scene where hold
# is decided. Taps scale 2.4 to 3.2 times from FF to SS, so an advance set
# at SS left banks 1 and 3 at 16 ps at FF.
set scene   $::env(SRAM_CLOCK_SCENE)
set advance $::env(SRAM_CLOCK_ADVANCE)
set reach   [expr {round($::env(SRAM_CLOCK_TAP_REACH) * $dbu)}]
set sizes   $::env(SRAM_CLOCK_BUFFERS)
set banks   [sram_banks]

# A tap stands 1 um inside the channel from its clock pins unless the
# settings give another distance (um)
set inset $dbu
if {[info exists ::env(SRAM_CLOCK_TAP_INSET)]} {
    set inset [expr {round($::env(SRAM_CLOCK_TAP_INSET) * $dbu)}]
}

set sram_taps {}
set sram_level_buffers {}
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

    set tap_net  ${bank}_sram_clock
    set tap_name ${bank}_sram_clock_buffer
    make_clock_net $tap_net
    make_instance $tap_name [get_lib_cells */[lindex $sizes 0]]
    connect_pin   $tap_net $tap_name/Y
    set tap_inst [$block findInst $tap_name]

    # A bank of stacked macros gets a buffer for each level of its stacks
    # beside that level's clock pins, and its tap beside the inner level's
    # buffer. One net along a whole stack was 57 ps slower at its far end
    # (run x64-1), and a tap for each level put eight long branches on the
    # tree, whose ungated part then drew 0.25 mW more (run x64-8).
    set levels {}
    foreach name $macros {
        regexp {u_macro(_lo|_hi)?$} $name -> level
        dict lappend levels $level $name
    }
    if {[dict size $levels] == 1} {
        foreach name $macros {
            connect_pin $tap_net $name/clk
        }
        $tap_inst setLocation [expr {round($pin_x)}] [expr {round($pin_y + $outward * $inset)}]
    } else {
        dict for {level names} $levels {
            set level_name ${bank}${level}_sram_clock_buffer
            make_clock_net ${bank}${level}_sram_clock
            make_instance $level_name [get_lib_cells */$::env(SRAM_CLOCK_LEVEL_BUFFER)]
            connect_pin   $tap_net $level_name/A
            connect_pin   ${bank}${level}_sram_clock $level_name/Y
            set level_x 0
            set level_y 0
            foreach name $names {
                connect_pin ${bank}${level}_sram_clock $name/clk
                set box [[[$block findInst $name] findITerm clk] getBBox]
                set level_x [expr {$level_x + ([$box xMin] + [$box xMax]) / 2 / [llength $names]}]
                set level_y [expr {$level_y + ([$box yMin] + [$box yMax]) / 2 / [llength $names]}]
            }
            set macro_box [[$block findInst [lindex $names 0]] getBBox]
            set level_out [expr {$level_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]
            set level_inst [$block findInst $level_name]
            $level_inst setLocation [expr {round($level_x)}] [expr {round($level_y + $level_out * $inset)}]
            $level_inst setPlacementStatus PLACED
            set_dont_touch [get_cells $level_name]
            lappend sram_level_buffers $level_inst
            if {$level eq "_lo"} {
                $tap_inst setLocation [expr {round($level_x)}] [expr {round($level_y + 2 * $level_out * $inset)}]
            }
        }
    }
    $tap_inst setPlacementStatus PLACED

    set nets [candidates_near $pin_x $pin_y $reach $scene [info exists ::env(SRAM_CLOCK_TAP_ROOT)]]
    if {![dict size $nets]} { error "post_cts: no clk tree net within reach of $bank" }
    lappend sram_taps $bank $tap_name [lindex $macros 0]/clk [sram_registers $macros] $nets {}
}

# Where the settings ask, the taps are legalized and held before they are
# tuned. Beside stacked macros the inner taps stand at the crowded joint
# of each stack, and later legalization moved them after tuning, which
# left the inner macros 20 ps short of their advance (run x64-4).
if {[info exists ::env(SRAM_CLOCK_TAP_FIRM)]} {
    detailed_placement
    foreach {bank tap_name pin_name clock_pins arrivals current} $sram_taps {
        [$block findInst $tap_name] setPlacementStatus FIRM
    }
    foreach level_inst $sram_level_buffers {
        $level_inst setPlacementStatus FIRM
    }
    estimate_parasitics -placement
}

# Three rounds, since each tap loads the tree that the others hang on
set tap_nets {}
for {set round 0} {$round < 3} {incr round} {
    set tuned {}
    foreach {bank tap_name pin_name clock_pins arrivals current} $sram_taps {
        set target [expr {[mean_arrival $clock_pins $scene] - $advance}]
        set pin    [get_pins $pin_name]
        set offset 0.0
        set best   {}
        set tried  {}
        if {$current ne ""} {
            set measured [clock_arrival $pin $scene]
            set offset   [expr {$measured - [dict get $arrivals $current]}]
            set best     [list [expr {$measured - $target}] $current]
            lappend tried $current
            disconnect_pin $current $tap_name/A
        }
        for {set try 0} {$try < $::env(SRAM_CLOCK_TAP_TRIES)} {incr try} {
            if {[llength $best] && abs([lindex $best 0]) < 1.5} break
            set ranked {}
            dict for {net arrival} $arrivals {
                if {$net ni $tried} {
                    lappend ranked [list [expr {abs($arrival + $offset - $target)}] $net]
                }
            }
            if {![llength $ranked]} break
            set net [lindex [lsort -real -index 0 $ranked] 0 1]
            lappend tried $net
            connect_pin $net $tap_name/A
            estimate_parasitics -placement
            set measured [clock_arrival $pin $scene]
            disconnect_pin $net $tap_name/A
            set offset [expr {$measured - [dict get $arrivals $net]}]
            set error  [expr {$measured - $target}]
            # Too little advance is worse than too much
            if {![llength $best] || abs($error) + ($error > 0 ? 2 : 0) < abs([lindex $best 0]) + ([lindex $best 0] > 0 ? 2 : 0)} {
                set best [list $error $net]
            }
        }
        set net [lindex $best 1]
        connect_pin $net $tap_name/A

        set best_size [get_property [get_cells $tap_name] ref_name]
        foreach size $sizes {
            replace_cell [get_cells $tap_name] [get_lib_cells */$size]
            estimate_parasitics -placement
            set error [expr {[clock_arrival $pin $scene] - $target}]
            if {abs($error) < abs([lindex $best 0])} {
                set best [list $error $net]
                set best_size $size
            }
        }
        replace_cell [get_cells $tap_name] [get_lib_cells */$best_size]
        dict set tap_nets $bank $net
        puts [format "post_cts: round %d %-6s from %-20s by %-20s %5.1f ps off at %s" \
            $round $bank $net $best_size [lindex $best 0] $scene]
        lappend tuned $bank $tap_name $pin_name $clock_pins $arrivals $net
    }
    set sram_taps $tuned
}
foreach {bank tap_name pin_name clock_pins arrivals current} $sram_taps {
    set_dont_touch [get_cells $tap_name]
}

# A held tap that its tuning sized up may overlap a neighbour, so the taps
# are free again for the next legalization, which moves them least.
if {[info exists ::env(SRAM_CLOCK_TAP_FIRM)]} {
    foreach {bank tap_name pin_name clock_pins arrivals current} $sram_taps {
        [$block findInst $tap_name] setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
report_sram_advance $banks

# ----------------------------------------------------------------
# Slow clock gates
# ----------------------------------------------------------------
# A gate at the far end of a loaded net sees its slowest edge: the output
# drain's head gate, placed by its port on a net that also feeds two SRAM
# taps, read 105 ps at TT, and a metal-only fix could not add a flip-flop
# to that net. Each gate whose clock pin is slower than the limit gets a
# buffer of its own beside it; the lanes' gates are balanced after this.
set slow_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[get_property [get_pins $name/CLK] slew_max] <= $::env(CLOCK_GATE_SLEW)} continue
    set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell [get_lib_cells */$::env(CLOCK_GATE_BUFFER)] \
                    -buffer_name slow_gate_clock -net_name slow_gate_clock_net]
    set inserted [$block findInst [get_full_name $buffer]]
    $inserted setLocation {*}[$inst getLocation]
    $inserted setPlacementStatus PLACED
    [[$inserted findITerm Y] getNet] setSigType CLOCK
    set_dont_touch [get_cells [get_full_name $buffer]]
    puts "post_cts: $name gets a clock buffer of its own"
    incr slow_gates
}
estimate_parasitics -placement
puts "post_cts: $slow_gates clock gates over $::env(CLOCK_GATE_SLEW) ps at SS got a buffer"

# ----------------------------------------------------------------
# Lane gates in step
# ----------------------------------------------------------------
# The two lanes' gates of one stage feed the same control registers, one
# lane's late edge setting their setup and the other's early edge their
# hold. Lane 0's stage 3 gate came 47 ps ahead of lane 1's at FF, and the
# delay cell that hold then put at the control unit's data pins cost its
# setup 54 ps. The earlier gate of each pair gets a buffer ahead of its
# clock pin that brings it within reach of the later one.
set balanced 0
foreach stage $::env(LANE_GATE_STAGES) {
    set pins {}
    foreach lane {0 1} {
        lappend pins [get_pins "gen_lane\[$lane\].u_lane.u_gate_$stage.u_icg/GCLK"]
    }
    set arrivals [lmap pin $pins {clock_arrival $pin slow}]
    set gap [expr {abs([lindex $arrivals 0] - [lindex $arrivals 1])}]
    if {$gap < $::env(LANE_GATE_GAP)} continue
    set early [expr {[lindex $arrivals 0] < [lindex $arrivals 1] ? 0 : 1}]
    set gate  "gen_lane\[$early\].u_lane.u_gate_$stage.u_icg"
    set clock_pin [get_pins $gate/CLK]
    set before [clock_arrival $clock_pin slow]
    set buffer [insert_buffer -load_pins $clock_pin -buffer_cell [lindex [get_lib_cells */[lindex $::env(RETARD_CELLS) 0]] 0] \
                    -buffer_name lane_gate_step -net_name lane_gate_step_net]
    set best {}
    foreach size $::env(RETARD_CELLS) {
        replace_cell [get_cells [get_full_name $buffer]] [lindex [get_lib_cells */$size] 0]
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $clock_pin slow] - $before - $gap)}]
        if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $size] }
    }
    replace_cell [get_cells [get_full_name $buffer]] [lindex [get_lib_cells */[lindex $best 1]] 0]
    set_dont_touch [get_cells [get_full_name $buffer]]
    estimate_parasitics -placement
    puts [format "post_cts: lane gates of %s %5.1f ps apart at SS, lane %d's retarded by %s, %5.1f ps off" \
        $stage $gap $early [lindex $best 1] [lindex $best 0]]
    incr balanced
}
puts "post_cts: $balanced lane gate pairs brought into step"

# ----------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------
# Setup repair at both corners
# ----------------------------------------------------------------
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
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_cells $gate_names] -filter "direction == input"] \
    -format end -group_path_count 8
report_clock_skew -scenes slow
report_clock_skew -scenes fast

# ----------------------------------------------------------------
# Release 1.3's steps after the tree
# ----------------------------------------------------------------
source $recovery_dir/../spares/port_buffers.tcl
source $recovery_dir/../grade/retard_gates.tcl
source $recovery_dir/../spares/recover_vt.tcl

