source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
source $rules/padding.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
set_dont_touch [get_cells scan_en_buffer_*]

# the trunks keep their layers in the router, as in the route stage
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ::clock_trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? [$net getName] : [continue]}}]
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

proc report_slack {stage} {
  foreach scene {slow fast} {
    puts [format "eco: %s, %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# the session of edits opens first, since opening it drops the parasitics; the timer takes the extracted
# ones from the SPEF file
set before [instance_names]
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco_routed.spef
read_spef $results/5_eco_routed.spef
report_slack "routed"

# slew and load on the extracted wires, then hold with buffers that are few and local, and setup on the
# paths within 30 ps of failing, because the global routes misjudge the detailed ones by that much
# hold keeps a 6 ps margin here, since sign-off read hold 4 ps below this stage on the layout before
repair_design -slew_margin 5
repair_timing -hold -hold_margin 6
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning
detailed_placement
global_route -end_incremental
set added [dict size [dict filter [instance_names] script {name -} {expr {![dict exists $before $name]}}]]
puts "eco: $added cells added"

detailed_route -output_drc $results/5_eco_drc.rpt -verbose 1
source flow/trunk_layers.tcl
reroute_trunks eco $results/5_eco_drc.rpt
puts "eco: [detailed_route_num_drvs] routing violations left"
write_stage 5_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_slack "after the ECO"
