# ----------------------------------------------------------------
# patch.tcl : held-request flag added to the register bridge
# ----------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set ::db    [ord::get_db]
set ::block [ord::get_db_block]

# ----------------------------------------------------------------
# Connections before the edit
# ----------------------------------------------------------------
# The route stage compares every net and cell with this record, so that
# only nets whose pins changed or moved lose their wires.
set record [open $::env(RESULTS_DIR)/0_start_connections.txt w]
foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    puts $record [list net [$net getName] [lsort $pins]]
}
foreach inst [$::block getInsts] {
    puts $record [list cell [$inst getName] [$inst getLocation]]
}
close $record

# ----------------------------------------------------------------
# Queries
# ----------------------------------------------------------------
proc the_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "held patch: no cell $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "held patch: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc the_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "held patch: no master $name"
    }
    return $master
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net, through buffers, back to the net that a gate, register or port
# drives
proc source_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB[1-4])} [$master getName]]} {
            return $net
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "held patch: no port $name"
    }
    return [$bterm getNet]
}

# Ports keep their buffers as the only cells on their nets, so new logic
# taps the net behind an input's buffer and ahead of an output's
proc input_logic_net {name} {
    set net [port_net $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB[1-4])} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "held patch: input $name has no single port buffer"
    }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc output_logic_net {name} {
    set driver [driver_of [port_net $name]]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB[1-4])} [[[$driver getInst] getMaster] getName]]} {
        error "held patch: output $name has no port buffer"
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "held patch: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

set ::added {}
proc new_cell {master name connections} {
    if {[$::block findInst $name] ne "NULL"} {
        error "held patch: cell $name exists already"
    }
    set inst [odb::dbInst_create $::block [the_master $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $name
    return $inst
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------
# Nets of the bridge
# ----------------------------------------------------------------
set level       [the_inst {u_csr_bridge.request_level$_SDFFE_PP0P_}]
set level_d     [pin_net $level D]
set level_n     [pin_net $level QN]
set reg_clock   [pin_net $level CLK]
set scan_enable [pin_net $level SE]
set core_reset  [pin_net [the_inst u_core_reset_reg.u_reset_select] Y]
set ::request   [port_net csr_req]
set request     [input_logic_net csr_req]
set acknowledge [output_logic_net csr_ack]

# The scan link that leaves request_level, which may pass hold buffers
# before the next scan input: the first pin on it moves to the new
# flip-flop
proc reaches_scan_input {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB[1-4])} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_input [$output getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set next_link NULL
foreach iterm [$level_n getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set next_link $iterm
        break
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB[1-4])} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_input [$output getNet]]} {
                set next_link $iterm
            }
        }
    }
}
if {$next_link eq "NULL"} {
    error "held patch: no scan link leaves request_level"
}
puts "held patch: scan link from request_level to [[$next_link getInst] getName]/[[$next_link getMTerm] getName]"

# The take condition enables the held access registers: of the two nets
# that select write_hold's input, it is the one whose complement is the
# other. Where its gate takes csr_req itself, that input is gated;
# otherwise the condition is gated where it leaves its gate.
proc request_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [source_net [$iterm getNet]] eq [source_net $::request]} {
            return $iterm
        }
    }
    return NULL
}

set hold_d   [pin_net [the_inst {u_csr_bridge.write_hold$_DFFE_PP_}] D]
set hold_mux [[driver_of $hold_d] getInst]
set selects  {}
foreach iterm [$hold_mux getITerms] {
    if {[$iterm isInputSignal]} {
        lappend selects [source_net [$iterm getNet]]
    }
}
set take NULL
foreach net $selects {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [source_net [$iterm getNet]] in $selects} {
            set take [source_net [$iterm getNet]]
        }
    }
}
if {$take eq "NULL"} {
    error "held patch: no pair of complementary selects at [$hold_mux getName]"
}
set take_gate [[driver_of $take] getInst]
set take_pin  [request_input $take_gate]
puts "held patch: take condition [$take getName] from [$take_gate getName] ([[$take_gate getMaster] getName])"

# ----------------------------------------------------------------
# Flag
# ----------------------------------------------------------------
# request_acked is set while the host holds a request that it has seen
# acknowledged. Its flip-flop follows request_level on the reg_clk scan
# chain.
set acked_n   [new_net held_request_acked_n]
set acked     [new_net held_request_acked]
set acked_d   [new_net held_request_acked_d]
set flag [new_cell [[$level getMaster] getName] {u_csr_bridge.request_acked$_DFFE_PP_} \
              [list CLK $reg_clock D $acked_d SE $scan_enable SI $level_n QN $acked_n]]
$next_link disconnect
$next_link connect $acked_n

new_cell INVx1_ASAP7_75t_R u_csr_bridge.held_acked_inv [list A $acked_n Y $acked]
new_cell OA21x2_ASAP7_75t_R u_csr_bridge.held_acked_next \
    [list A1 $acked A2 $acknowledge B $request Y $acked_d]

# ----------------------------------------------------------------
# Take condition and request level
# ----------------------------------------------------------------
# A marked request is not taken again, and a core reset drops its level.
set take_held [new_net held_take_request]
if {$take_pin ne "NULL"} {
    puts "held patch: csr_req gated at [[$take_pin getMTerm] getName]"
    new_cell AND2x2_ASAP7_75t_R u_csr_bridge.held_take_gate [list A [$take_pin getNet] B $acked_n Y $take_held]
    reconnect $take_gate [[$take_pin getMTerm] getName] $take_held
} else {
    set take_loads {}
    foreach iterm [$take getITerms] {
        if {[$iterm isInputSignal]} {
            lappend take_loads $iterm
        }
    }
    puts "held patch: take condition gated before its [llength $take_loads] loads"
    new_cell AND2x4_ASAP7_75t_R u_csr_bridge.held_take_gate [list A $take B $acked_n Y $take_held]
    foreach iterm $take_loads {
        $iterm disconnect
        $iterm connect $take_held
    }
}

set level_kept [new_net held_level_kept]
set level_next [new_net held_level_next]
new_cell NOR2x1_ASAP7_75t_R u_csr_bridge.held_level_keep [list A $level_n B $core_reset Y $level_kept]
new_cell OA21x2_ASAP7_75t_R u_csr_bridge.held_level_next \
    [list A1 $acked_n A2 $level_kept B $level_d Y $level_next]
reconnect $level D $level_next

puts "held patch: [llength $::added] cells added"
set listing [open $::env(RESULTS_DIR)/1_patch_cells.txt w]
foreach name $::added {
    puts $listing "added $name"
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/1_patch.odb
