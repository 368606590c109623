# ----------------------------------------------------------------
# netlist.tcl : placed netlist for the equivalence check
# ----------------------------------------------------------------
# The scan outputs exist only once the chains are stitched, so this copy
# drops them, as the reference does. Tap cells have no function.
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(STAGE_NETLIST)
