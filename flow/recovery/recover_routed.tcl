# ----------------------------------------------------------------
# recover_routed.tcl : threshold recovery on the routed layout
# ----------------------------------------------------------------
# Timing repair sizes up and moves cells to SLVT on paths that have slack
# once the layout is routed. A combinational SLVT cell goes back to its LVT
# twin, which has the same footprint and pins, when every path through it
# keeps the margin on the extracted parasitics: 60 ps on paths into the
# fix-site units, where a later metal-only fix spends setup, and less
# elsewhere.
# Spares, clock cells and cells under dont_touch stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block       [ord::get_db_block]
set fix_margin  $::env(RECOVER_FIX_SITE_MARGIN)
set margin      $::env(RECOVER_ROUTED_MARGIN)
set fix_units   $::env(RECOVER_FIX_SITE_UNITS)

proc worst_slack_of {inst_name} {
    set worst 1e30
    set cell [get_cells $inst_name]
    foreach pin [get_pins -of_objects $cell] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# Cells that drive a register of a fix-site unit keep that unit's margin,
# wherever they stand: lane cells on the paths into the control unit took
# its setup from 85 to 32.5 ps when the margin went by the cell's own unit.
set fix_data_pins {}
foreach pin [all_registers -data_pins] {
    foreach unit $fix_units {
        if {[string match $unit.* [get_full_name $pin]]} { lappend fix_data_pins $pin }
    }
}
set ::fix_cone {}
foreach cell [get_fanin -to $fix_data_pins -only_cells -flat] {
    dict set ::fix_cone [get_full_name $cell] 1
}
puts "recover_routed: [dict size $::fix_cone] cells drive the fix-site units' registers"

proc margin_of {name} {
    if {[dict exists $::fix_cone $name]} { return $::fix_margin }
    return $::margin
}

# ----------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master] || [string match spare_* [$inst getName]]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]]} continue
    set slack [worst_slack_of $name]
    if {$slack >= [margin_of $name] + 5} {
        lappend candidates [list $slack $name $base]
    }
}

# ----------------------------------------------------------------
# Swaps, in order of falling slack
# ----------------------------------------------------------------
set swapped 0
set kept    0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate before name base
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    if {[worst_slack_of $name] < [margin_of $name]} {
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        incr kept
    } else {
        incr swapped
    }
}
puts "recover_routed: $swapped of [llength $candidates] SLVT cells back to LVT, $kept kept"

foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns -max
report_tns -min

# As the flow's last step: the database keeps the track obstructions, and
# the DEF and netlist leave them and the physical cells out
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "recover_routed: wrote 6_final.odb, 6_final.def and 6_final.v"
