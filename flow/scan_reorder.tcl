# ----------------------------------------------------------------
# scan_reorder.tcl : chain order by clock tree leaf
# ----------------------------------------------------------------
# Chain neighbours on different leaves of the tree see the skew between
# the leaves and lose the common-path credit below their branch point, so
# most of them missed hold before repair. Each chain keeps its flip-flops
# but visits them leaf by leaf: leaves in nearest-first order from the
# chain's input port, and the flip-flops of a leaf likewise.
source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_first {items start} {
    set order {}
    set here  $start
    while {[llength $items]} {
        set best 0
        set best_distance [distance $here [lindex $items 0 1]]
        for {set index 1} {$index < [llength $items]} {incr index} {
            set this [distance $here [lindex $items $index 1]]
            if {$this < $best_distance} {
                set best $index
                set best_distance $this
            }
        }
        set item  [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set here [lindex $item 1]
    }
    return $order
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------
# A chain runs from scan_in[N] through SI and QN to scan_out[N]. The
# placement's repair may have buffered a link, so each SI is traced back
# through buffers and inverters to the flip-flop or port that drives it.
# The new links run without them, and the chain check reads each chain's
# polarity from the final netlist.
proc link_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan reorder: no driver on [$net getName]" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop [$inst getName]] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { error "scan reorder: $master on scan net [$net getName]" }
        set net [[$inst findITerm A] getNet]
    }
}

set next {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_excluded [$inst getName]]} continue
    lassign [link_source [[$inst findITerm SI] getNet]] kind name
    dict set next $kind:$name [$inst getName]
}

set chains $::env(SCAN_CHAINS)
set moved_links 0
set cross_before 0
set cross_after  0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops {}
    set key "port:scan_in\[$chain\]"
    while {[dict exists $next $key]} {
        set name [dict get $next $key]
        lappend flops [$block findInst $name]
        set key flop:$name
    }
    if {![llength $flops]} { error "scan reorder: chain $chain is empty" }

    # ----------------------------------------------------------------
    # New order
    # ----------------------------------------------------------------
    set leaves {}
    set previous_leaf ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr cross_before }
        set previous_leaf $leaf
        dict lappend leaves $leaf $flop
    }
    set port  [$block findBTerm "scan_in\[$chain\]"]
    set start [list [[$port getBBox] xMin] [[$port getBBox] yMin]]
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach flop $members {
            lassign [centre $flop] fx fy
            incr x $fx
            incr y $fy
        }
        lappend groups [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
    }
    # With ::scan_leaf_branch (leaf to its branch and the branch's clock
    # arrival), the leaves of a branch are visited together and branches
    # from the latest to the earliest, so that a hop between branches
    # launches late and captures early.
    if {[info exists ::scan_leaf_branch]} {
        set branches {}
        foreach group $groups {
            lassign [dict get $::scan_leaf_branch [lindex $group 0]] branch arrival
            dict lappend branches [list $arrival $branch] $group
        }
        set leaf_order {}
        set here_leaf $start
        foreach key [lsort -real -decreasing -index 0 [dict keys $branches]] {
            set part [nearest_first [dict get $branches $key] $here_leaf]
            foreach group [dict get $branches $key] {
                if {[lindex $group 0] eq [lindex $part end]} { set here_leaf [lindex $group 1] }
            }
            lappend leaf_order {*}$part
        }
    } else {
        set leaf_order [nearest_first $groups $start]
    }
    set order {}
    set here  $start
    foreach leaf $leaf_order {
        set members [lmap flop [dict get $leaves $leaf] { list $flop [centre $flop] }]
        set part [nearest_first $members $here]
        set here [centre [lindex $part end]]
        lappend order {*}$part
    }
    incr cross_after [expr {[dict size $leaves] - 1}]

    # ----------------------------------------------------------------
    # Stitching
    # ----------------------------------------------------------------
    # Each SI joins the QN net of its new predecessor directly, and the
    # port buffers stay at the ends. Buffers left without loads are
    # removed afterwards.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr moved_links
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_driver [driver_of [$out_port getNet]]
    if {$out_driver ne "" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
        set out_pin [[$out_driver getInst] findITerm A]
        if {[$out_pin getNet] ne $previous} {
            $out_pin disconnect
            $out_pin connect $previous
            incr moved_links
        }
    } elseif {[$out_port getNet] ne $previous} {
        $out_port disconnect
        $out_port connect $previous
        incr moved_links
    }
}

# Buffers and inverters that now drive nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [scan_excluded [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
            odb::dbNet_destroy $input_net
        }
        incr removed
        set again 1
    }
}
puts "scan_reorder: $chains chains, $moved_links links moved, $removed buffers removed,\
    leaf changes along the chains $cross_before before and $cross_after after"
