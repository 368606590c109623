# ----------------------------------------------------------------
# route.tcl : changed nets routed around frozen wiring
# ----------------------------------------------------------------
# The router moves neighbours and clock trunks of any net it meets,
# whatever their wire type. In this scratch session every net that the
# fix left alone is therefore made special, with its wires and vias as
# special shapes, so that only the changed nets are routed. Their wiring
# is then spliced into release 1.3's layout.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/1_patch.def

set block [ord::get_db_block]

set changed {}
set listing [open $::env(RESULTS_DIR)/changed_nets.txt]
foreach name [split [string trim [read $listing]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "truncation route: changed net $name is not in the layout"
    }
    dict set changed $name 1
}
close $listing

# ----------------------------------------------------------------
# Frozen wiring
# ----------------------------------------------------------------
set held   0
set shapes 0
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "truncation route: [$net getName] holds a generated via"
                }
                set outline [$via getBBox]
                odb::dbSBox_create $swire $via \
                    [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "truncation route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
# The M7 track obstructions of release 1.3's database come with the DEF.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(FIX_MAX_CLK_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/truncation_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/truncation_route_drc.rpt -verbose 1

write_def $::env(RESULTS_DIR)/2_route.def
puts "truncation route: routed"
