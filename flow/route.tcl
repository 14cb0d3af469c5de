source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
source $rules/padding.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
set_dont_touch [get_cells scan_en_buffer_*]

proc report_slack {stage} {
  foreach scene {slow fast} {
    puts [format "route: %s, %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# clock nets above the leaf buffers carry the trunk rule from the tree stage
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ::clock_trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? [$net getName] : [continue]}}]
puts "route: [llength $::clock_trunks] clock nets with rule clock_trunk"

# the detailed router leaves the layers of the guides where it finds no other way, so a hook of the tools
# may hold the trunks to M5 and M6 by means of their own
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# global route, which stops on overflow
global_route -congestion_report_file $results/5_route_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# repair on the global routes
proc instance_count {} {
  llength [[ord::get_db_block] getInsts]
}
global_route -start_incremental
set count [instance_count]
# a margin of 20 ps, because the extracted wires later read about 8 ps from the global routes and sign-off
# kept 31 ps on the layout before
repair_timing -setup -skip_pin_swap -setup_margin 20
set setup_cells [expr {[instance_count] - $count}]
repair_timing -hold -hold_margin 2
set hold_cells [expr {[instance_count] - $count - $setup_cells}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "repair on global routes"
puts "route: $setup_cells cells from setup repair, $hold_cells hold buffers"

# detailed route
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1

# trunks that the router tapered or took off their layers are routed again
source flow/trunk_layers.tcl
reroute_trunks route $results/5_route_drc.rpt
puts "route: [detailed_route_num_drvs] routing violations"
write_stage 5_route
