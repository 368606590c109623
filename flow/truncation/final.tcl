# ----------------------------------------------------------------
# final.tcl : database and netlist of the spliced layout
# ----------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "truncation final: [llength [[ord::get_db_block] getInsts]] cells, [llength [[ord::get_db_block] getNets]] nets"
