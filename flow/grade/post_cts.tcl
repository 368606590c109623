# ----------------------------------------------------------------
# post_cts.tcl : the grade's steps after the block's
# ----------------------------------------------------------------
set grade_dir [file dirname [info script]]
source $grade_dir/../post_cts.tcl
source $grade_dir/retard_gates.tcl
