# ----------------------------------------------------------------
# patch.tcl : truncated-event flag wired from spare cells
# ----------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------
# Queries
# ----------------------------------------------------------------
proc the_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "truncation patch: $pattern matches [llength $found] cells, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "truncation patch: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "truncation patch: net [$net getName] has no driving cell"
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The net of an inverter that the given net drives
proc inverted {net} {
    foreach iterm [loads $net] {
        if {[string match INV* [master_of $iterm]]} {
            return [output_net [$iterm getInst]]
        }
    }
    error "truncation patch: no inverter on [$net getName]"
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# ----------------------------------------------------------------
# Functional nets, by the registers that drive them
# ----------------------------------------------------------------
set overflow_reg  [the_inst {u_dedup_control.count_overflow$*}]
set decision_reg  [the_inst {u_dedup_control.decision_half$*}]
set oldest_reg    [the_inst {u_dedup_control.oldest_half$*}]
set clear_reg     [the_inst {u_output_drain.clear_half$*}]
set skid_reg      [the_inst {u_output_drain.skid_data\[254\]$*}]
set head_reg      [the_inst {u_output_drain.out_data\[254\]$*}]
set reset_stage   [the_inst {u_core_reset.third_stage$*}]

set overflow_n    [pin_net $overflow_reg QN]
set overflow      [inverted $overflow_n]
set decision      [inverted [pin_net $decision_reg QN]]
set oldest_n      [pin_net $oldest_reg QN]
set oldest        [inverted $oldest_n]
set clear_n       [pin_net $clear_reg QN]

# Push data of bit 254: an AND of the read data and the inverted marker
# push, into the skid register and the head register's select
set push_old      [pin_net $skid_reg D]
set push_gate     [driver $push_old]
if {![string match AND2* [master_of $push_gate]]} {
    error "truncation patch: bit 254's push data comes from [master_of $push_gate], not an AND2"
}
set head_select   [driver [pin_net $head_reg D]]
set head_pins     {}
foreach iterm [loads $push_old] {
    if {[$iterm getInst] ne $skid_reg} {
        lappend head_pins $iterm
    }
}
if {[llength $head_pins] != 1 || [$head_pins getInst] ne [$head_select getInst]} {
    error "truncation patch: bit 254's push data does not feed exactly the skid register and the head select"
}
set marker_n NULL
foreach pin {A B} {
    set net [pin_net [$push_gate getInst] $pin]
    if {[llength [loads $net]] > 8} {
        set marker_n $net
    }
}
if {$marker_n eq "NULL"} {
    error "truncation patch: no wide marker-push net on [[$push_gate getInst] getName]"
}

# Core reset: the select after the synchronizer's third stage, whose
# inverted output repair may have taken, and every net of its buffer and
# inverter tree that carries the reset high
set reset_select NULL
foreach iterm [loads [pin_net $reset_stage QN]] {
    if {[string match AO*22* [master_of $iterm]]} {
        set reset_select [$iterm getInst]
    }
}
if {$reset_select eq "NULL"} {
    error "truncation patch: no reset select after [$reset_stage getName]"
}
set tree [list [list [output_net $reset_select] [string match AOI* [[$reset_select getMaster] getName]]]]
set reset_nets {}
for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net inverted_level
    if {!$inverted_level} {
        lappend reset_nets $net
    }
    foreach iterm [loads $net] {
        set master [master_of $iterm]
        if {[string match BUF* $master]} {
            lappend tree [list [output_net [$iterm getInst]] $inverted_level]
        } elseif {[string match INV* $master]} {
            lappend tree [list [output_net [$iterm getInst]] [expr {!$inverted_level}]]
        }
    }
}
if {![llength $reset_nets]} {
    error "truncation patch: no net of the core reset carries it high"
}
puts "truncation patch: core reset from [$reset_select getName], [llength $reset_nets] nets high"

# ----------------------------------------------------------------
# Clock leaves and chain hops
# ----------------------------------------------------------------
# The flags and the half register load on every cycle, so they take
# ungated leaves of clk, as the overflow strobe does. Each new flip-flop
# goes on a leaf of its own near the strobe, since three on one leaf
# moved its other sinks by 5.8 ps at SS (run truncation-2), and joins a
# chain at a hop whose two flip-flops share that leaf.
proc ungated {leaf} {
    set node [driver $leaf]
    while {1} {
        if {![string match BUF* [master_of $node]]} {
            return 0
        }
        set up [pin_net [$node getInst] A]
        if {[llength [$up getBTerms]]} {
            return [expr {[[lindex [$up getBTerms] 0] getName] eq "clk"}]
        }
        set node [driver $up]
    }
}

set strobe_place [place_of $overflow_reg]
set leaf_reach   30.0
set leaves       {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set sinks {}
    set near 0
    foreach iterm [loads $net] {
        if {[string match SDFH* [master_of $iterm]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [$iterm getInst]
            if {[distance [place_of [$iterm getInst]] $strobe_place] <= $leaf_reach} {
                set near 1
            }
        }
    }
    if {!$near || ![ungated $net]} {
        continue
    }
    set hops {}
    foreach sink $sinks {
        set chain_net [[$sink findITerm QN] getNet]
        if {$chain_net eq "NULL"} {
            continue
        }
        foreach iterm [loads $chain_net] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [master_of $iterm]]
                && [pin_net [$iterm getInst] CLK] eq $net} {
                lappend hops [list $sink [$iterm getInst]]
            }
        }
    }
    if {[llength $hops]} {
        dict set leaves $net [list $sinks $hops]
    }
}
if {[dict size $leaves] < 3} {
    error "truncation patch: [dict size $leaves] ungated leaves with a hop near the overflow strobe"
}
puts "truncation patch: [dict size $leaves] ungated leaves of clk with a chain hop within $leaf_reach um of the strobe"

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------
# Free spares by role; a used one has a connected output.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z]+[0-9]*)$} [$inst getName] -> group role]} {
        dict lappend spares [regsub {^(dff|inv|nand|nor|xor|buf|icg)[0-9]$} $role {\1}] [list $inst $group $role]
    }
}
if {![dict size $spares]} {
    error "truncation patch: the layout has no spare cells"
}

set used {}
set used_names {}

proc take_spare {function kind target} {
    set best {}
    set best_distance 1e9
    foreach entry [dict get $::spares $kind] {
        lassign $entry inst group role
        if {[lsearch -exact $::used_names [$inst getName]] >= 0} {
            continue
        }
        set d [distance [place_of $inst] $target]
        if {$d < $best_distance} {
            set best $entry
            set best_distance $d
        }
    }
    if {$best eq {}} {
        error "truncation patch: no free spare $kind for $function"
    }
    lassign $best inst group role
    lappend ::used_names [$inst getName]
    lappend ::used [list $function $inst $group $role $best_distance]
    return $inst
}

proc tie_net {inst level} {
    regexp {^spare_(.*)_[a-z]+[0-9]*$} [$inst getName] -> group
    set net [$::block findNet spare_${group}_$level]
    if {$net eq "NULL"} {
        error "truncation patch: no tie net spare_${group}_$level"
    }
    return $net
}

# ----------------------------------------------------------------
# Connections
# ----------------------------------------------------------------
set changed {}

proc mark {net} {
    if {[lsearch -exact $::changed $net] < 0} {
        lappend ::changed $net
    }
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "truncation patch: [$inst getName] has no pin $pin"
    }
    # Spares and their tie nets are dont_touch, which stops any edit
    set touched [list $inst [$iterm getNet]]
    if {$net eq "high"} {
        set net [tie_net $inst hi]
    }
    lappend touched $net
    foreach object $touched {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::untouched $object
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        $iterm disconnect
    }
    $iterm connect $net
    mark $net
}
set untouched {}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "truncation patch: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    mark $net
    return $net
}

proc nearest_net {nets target} {
    set best NULL
    set best_distance 1e9
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set d [distance [place_of [$iterm getInst]] $target]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# Each flip-flop: the free spare, leaf and hop that add the least clock
# wire, with a quarter weight on the chain's detour
set used_leaves {}
set new_flops   {}

proc take_flop {function} {
    set best {}
    set best_cost 1e9
    foreach entry [dict get $::spares dff] {
        lassign $entry inst group role
        if {[lsearch -exact $::used_names [$inst getName]] >= 0} {
            continue
        }
        set place [place_of $inst]
        if {[distance $place $::strobe_place] > $::leaf_reach} {
            continue
        }
        dict for {leaf data} $::leaves {
            if {[lsearch -exact $::used_leaves $leaf] >= 0} {
                continue
            }
            lassign $data sinks hops
            set to_leaf 1e9
            foreach sink $sinks {
                set to_leaf [expr {min($to_leaf, [distance $place [place_of $sink]])}]
            }
            foreach hop $hops {
                lassign $hop previous following
                set cost [expr {$to_leaf + 0.25 * ([distance $place [place_of $previous]] + [distance $place [place_of $following]])}]
                if {$cost < $best_cost} {
                    set best [list $entry $leaf $hop $to_leaf]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq {}} {
        error "truncation patch: no free spare flip-flop, leaf and hop for $function"
    }
    lassign $best entry leaf hop to_leaf
    lassign $entry inst group role
    lappend ::used_names [$inst getName]
    lappend ::used [list $function $inst $group $role $to_leaf]
    lappend ::used_leaves $leaf
    lappend ::new_flops [list $inst $leaf $hop]
    return $inst
}

set half_reg    [take_flop overflow_half]
set flag_reg(1) [take_flop truncated_1]
set flag_reg(0) [take_flop truncated_0]

set half_q_n    [new_net truncation_overflow_half_n]
set half_q      [new_net truncation_overflow_half]
foreach half {0 1} {
    set flag_q_n($half) [new_net truncation_flag${half}_n]
    set flag_q($half)   [new_net truncation_flag$half]
    set keep($half)     [new_net truncation_keep$half]
    set hold_n($half)   [new_net truncation_next${half}_n]
    set next($half)     [new_net truncation_next$half]
}
set drained_local [new_net truncation_drained_local]
set drained     [new_net truncation_drained]
set marker      [new_net truncation_marker_push]
set push_new    [new_net truncation_push254]

# Half register: the decision's half, one cycle later
wire $half_reg D   $decision
wire $half_reg QN  $half_q_n
set half_inverter [take_spare overflow_half_inverter inv [place_of $half_reg]]
wire $half_inverter A $half_q_n
wire $half_inverter Y $half_q

# Flags: next = !rst & (overflow & half | flag & !(clear & oldest == half))
set half_term(1) $half_q
set half_term(0) $half_q_n
set oldest_term(1) $oldest_n
set oldest_term(0) $oldest
foreach half {1 0} {
    set place [place_of $flag_reg($half)]
    set reset_net [nearest_net $reset_nets $place]
    wire $flag_reg($half) QN $flag_q_n($half)

    set inverter [take_spare truncated_${half}_inverter inv $place]
    wire $inverter A $flag_q_n($half)
    wire $inverter Y $flag_q($half)

    set keep_gate [take_spare truncated_${half}_keep oa21 $place]
    wire $keep_gate A1 $clear_n
    wire $keep_gate A2 $oldest_term($half)
    wire $keep_gate B  $flag_q($half)
    wire $keep_gate Y  $keep($half)

    set set_gate [take_spare truncated_${half}_set aoi22 $place]
    wire $set_gate A1 $overflow
    wire $set_gate A2 $half_term($half)
    wire $set_gate B1 $keep($half)
    wire $set_gate B2 high
    wire $set_gate Y  $hold_n($half)

    set reset_gate [take_spare truncated_${half}_reset nor $place]
    wire $reset_gate A $reset_net
    wire $reset_gate B $hold_n($half)
    wire $reset_gate Y $next($half)
    wire $flag_reg($half) D $next($half)
}

# Flag of the half being drained, beside the flags
lassign [place_of $flag_reg(0)] x0 y0
lassign [place_of $flag_reg(1)] x1 y1
set select_gate [take_spare drained_flag aoi22 [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
wire $select_gate A1 $oldest
wire $select_gate A2 $flag_q_n(1)
wire $select_gate B1 $oldest_n
wire $select_gate B2 $flag_q_n(0)
wire $select_gate Y  $drained_local

# The select stands by the flags, about 140 um from the push logic. Its
# AOI22 took 0.41 ns of slew at SS over that wire (run truncation-1), so
# a spare buffer of its group drives it.
set select_buffer [take_spare drained_flag_buffer buf [place_of $select_gate]]
wire $select_buffer A $drained_local
wire $select_buffer Y $drained

# Bit 254 of the push data: the flag when a marker is pushed
set push_place [place_of [$push_gate getInst]]
set marker_inverter [take_spare marker_push_inverter inv $push_place]
wire $marker_inverter A $marker_n
wire $marker_inverter Y $marker
set push_or [take_spare push254 ao21 $push_place]
wire $push_or A1 $marker
wire $push_or A2 $drained
wire $push_or B  $push_old
wire $push_or Y  $push_new
wire $skid_reg D $push_new
wire [$head_pins getInst] [[$head_pins getMTerm] getName] $push_new

# ----------------------------------------------------------------
# Clocks and scan
# ----------------------------------------------------------------
set listing [open $::env(RESULTS_DIR)/new_flops.txt w]
puts $listing "# flip-flop\tleaf\tchain_previous\tchain_next"
foreach entry $new_flops {
    lassign $entry reg leaf hop
    lassign $hop previous following
    wire $reg CLK $leaf
    wire $reg SE  [pin_net $previous SE]
    wire $reg SI  [pin_net $previous QN]
    wire $following SI [pin_net $reg QN]
    puts $listing "[$reg getName]\t[$leaf getName]\t[$previous getName]\t[$following getName]"
    puts "truncation patch: [$reg getName] on [$leaf getName], chain [$previous getName] -> [$following getName]"
}
close $listing

# ----------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------
foreach entry $used {
    lassign $entry function inst group role d
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_lo [[$iterm getNet] getName]]} {
            error "truncation patch: [$inst getName]/[[$iterm getMTerm] getName] is still tied low"
        }
    }
}

set listing [open $::env(RESULTS_DIR)/used_spares.txt w]
puts $listing "# spare\trole\tgroup\tfunction\tdistance_um"
foreach entry $used {
    lassign $entry function inst group role d
    puts $listing [format "%s\t%s\t%s\t%s\t%.2f" [$inst getName] $role $group $function $d]
    puts [format "truncation patch: %-28s %-26s %s  %.2f um" $function [$inst getName] [[$inst getMaster] getName] $d]
}
close $listing

set listing [open $::env(RESULTS_DIR)/changed_nets.txt w]
foreach net $changed {
    puts $listing [$net getName]
}
close $listing

foreach object [lsort -unique $untouched] {
    $object setDoNotTouch 1
}

# Only the changed nets lose their wires
set unwired 0
foreach net $changed {
    set wire_of [$net getWire]
    if {$wire_of ne "NULL"} {
        odb::dbWire_destroy $wire_of
        incr unwired
    }
}

puts "truncation patch: [llength $used] spares used, [llength $changed] nets changed, $unwired of them unwired"
write_def $::env(RESULTS_DIR)/1_patch.def
write_db $::env(RESULTS_DIR)/1_patch.odb
