# ----------------------------------------------------------------
# post_cts.tcl : release 1.3's steps after the tree
# ----------------------------------------------------------------
set spares_dir [file dirname [info script]]
source $spares_dir/../post_cts.tcl
source $spares_dir/port_buffers.tcl
source $spares_dir/../grade/retard_gates.tcl

source $spares_dir/recover_vt.tcl
