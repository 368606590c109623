# ----------------------------------------------------------------
# post_place.tcl : the grade's steps ahead of placement repair
# ----------------------------------------------------------------
set grade_dir [file dirname [info script]]
source $grade_dir/place_gates.tcl
source $grade_dir/split_fanout.tcl
source $grade_dir/../post_place.tcl
