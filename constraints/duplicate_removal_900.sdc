# ----------------------------------------------------------------
# duplicate_removal_900.sdc : the 900 MHz speed grade
# ----------------------------------------------------------------
# Release 1.2 runs the core clock at 1,111 ps in func mode and in the
# flow's view. Every other constraint is the block's: uncertainty,
# derates, absolute port budgets, loads, drivers, modes and exceptions.
set grade_clk_period 1111
source [file join [file dirname [info script]] duplicate_removal.sdc]
