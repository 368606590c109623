# ----------------------------------------------------------------
# grid_stacks.tcl : M5-to-M8 via stacks under each M8 strap
# ----------------------------------------------------------------
# STAGE_DB, or the open design where sourced after pdngen
if {[info exists ::env(STAGE_DB)] && [ord::get_db_block] eq "NULL"} {
    read_db $::env(STAGE_DB)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set m8    [$tech findLayer M8]
set v7    [$tech findLayer V7]

# ----------------------------------------------------------------
# M8 straps and stack cuts by net
# ----------------------------------------------------------------
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set cuts($net_name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $m8} {
                    lappend straps [list $net_name [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                }
                continue
            }
            set v7_cuts 0
            foreach part [$box getViaBoxes] {
                if {[$part getTechLayer] eq $v7} { incr v7_cuts }
            }
            if {$v7_cuts} {
                lassign [$box getViaXY] x y
                lappend cuts($net_name) [list $x $y $v7_cuts]
            }
        }
    }
}

set straps [lsort -integer -index 1 $straps]

# ----------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------
# STACKS_VOLTAGES names the pin voltage files of the sign-off drop check
# (VDD.voltage.csv, VSS.voltage.csv). Each pin counts to the M8 strap
# nearest in y, whatever its net.
set supply [expr {[info exists ::env(STACKS_SUPPLY)] ? $::env(STACKS_SUPPLY) : 0.7}]
set rails  {}
if {[info exists ::env(STACKS_VOLTAGES)]} {
    foreach path $::env(STACKS_VOLTAGES) {
        set rail [lindex [split [file tail $path] .] 0]
        lappend rails $rail
        set worst($rail) {-1 "" 0 0}
        set file [open $path]
        gets $file
        while {[gets $file line] >= 0} {
            lassign [split $line ,] instance terminal layer x y volts
            set drop [expr {$rail eq "VSS" ? $volts : $supply - $volts}]
            if {$drop > [lindex $worst($rail) 0]} {
                set worst($rail) [list $drop "$instance/$terminal" $x $y]
            }
            set y_dbu [expr {$y * $dbu}]
            set nearest 0
            set distance ""
            set index 0
            foreach strap $straps {
                set gap [expr {abs(([lindex $strap 1] + [lindex $strap 2]) / 2.0 - $y_dbu)}]
                if {$distance eq "" || $gap < $distance} {
                    set distance $gap
                    set nearest $index
                }
                incr index
            }
            if {![info exists band($rail,$nearest)] || $drop > $band($rail,$nearest)} {
                set band($rail,$nearest) $drop
            }
        }
        close $file
    }
}

# ----------------------------------------------------------------
# Stacks per strap
# ----------------------------------------------------------------
set bare       0
set core_count 0
set total      0
set fewest     ""
set index      0
foreach strap $straps {
    lassign $strap net_name y0 y1 x0 x1
    set stacks 0
    set cut_count 0
    foreach cut $cuts($net_name) {
        lassign $cut x y count
        if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
            incr stacks
            incr cut_count $count
        }
    }
    set over_core [expr {($y0 + $y1) / 2 >= [$core yMin] && ($y0 + $y1) / 2 <= [$core yMax]}]
    if {$over_core} {
        incr core_count
        incr total $stacks
        if {$stacks == 0} { incr bare }
        if {$fewest eq "" || $stacks < $fewest} { set fewest $stacks }
    }
    set drops ""
    foreach rail $rails {
        if {[info exists band($rail,$index)]} {
            append drops [format "  %s %5.2f mV" $rail [expr {1000 * $band($rail,$index)}]]
        }
    }
    puts [format "grid_stacks: %-3s M8 y %8.3f .. %8.3f  %4d stacks  %5d V7 cuts%s%s" \
        $net_name [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $stacks $cut_count $drops \
        [expr {$over_core ? "" : "  (outside core)"}]]
    incr index
}

foreach rail $rails {
    lassign $worst($rail) drop pin x y
    puts [format "grid_stacks: worst %s drop %.2f mV (%.2f%%) at %s, x %s y %s um" \
        $rail [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $pin $x $y]
}

puts [format "grid_stacks: %d M8 straps over the core, %d stacks, %d to a strap at least, %d straps without a stack" \
    $core_count $total $fewest $bare]
# STACKS_ALLOW_BARE lets a grid with bare straps be measured
if {$bare && ![info exists ::env(STACKS_ALLOW_BARE)]} {
    error "grid_stacks: $bare M8 straps over the core reach no M5 strap"
}
