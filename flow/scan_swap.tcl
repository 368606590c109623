# ----------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by SDFH scan flip-flops
# ----------------------------------------------------------------
source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The SDFH masters differ in pins, so each register is rebuilt under its
# own name with its nets. Until the chains are stitched its scan input
# takes its own output, so that no pin floats or goes untimed.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[is_synchronizer [$inst getName]]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_out"]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
}

puts "scan swap: $swapped flip-flops now scan flops, $kept synchronizer flip-flops kept plain"
if {$swapped == 0} {
    error "scan swap found no flip-flop to replace"
}

# Exceptions that named the old registers went with them, so the
# constraints are read again for the new ones.
read_sdc $::env(BLOCK_SDC_FILE)
