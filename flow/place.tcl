source flow/common.tcl
load_stage 2_scan
source $rules/padding.tcl

proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr count
    }
  }
  return $count
}
puts "place: [logic_cells] logic cells from synthesis"

# rough places for the chains
# scan_en gets its own tree once the flops have places, so the placer's repairs leave it alone
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -skip_io -density $::env(PLACE_DENSITY)

# spare cells for later metal-only changes, before the stitching so that their flops join the chains
source flow/spares.tcl
puts "place: [logic_cells] logic cells with spares"
source flow/scan_stitch.tcl

# final spread, with the chain and scan enable wires and room for all routes
# the placer's own timing repairs are dropped, because the repairs below redo them on the final spread
set_dont_touch [get_nets {scan_en scan_en_*}]
set_dont_touch [get_cells scan_en_buffer_*]
global_placement -skip_initial_place -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)
puts "place: [logic_cells] logic cells after global placement"

# scan_en tree again on the final places
source flow/scan_enable_tree.tcl
puts "place: [logic_cells] logic cells with the scan enable tree"

# every port meets a buffer of its own
buffer_ports
puts "place: [logic_cells] logic cells with port buffers"

# slew and load repair
# scan_en is freed for this repair, because its case analysis leaves the tree's slews untimed while sign-off
# checks them
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# tree kept from later repairs
set scan_enable_cells [scan_enable_tree_cells [[[ord::get_db_block] findBTerm scan_en] getNet]]
set scan_enable_names [lmap inst $scan_enable_cells {$inst getName}]
set_dont_touch [get_cells $scan_enable_names]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $scan_enable_names]]]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
puts "place: scan_en tree of [llength $scan_enable_cells] buffers"
puts "place: [logic_cells] logic cells after slew and load repair"

# setup repair on the final spread, before the tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
puts "place: [logic_cells] logic cells after setup repair"
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_limits.rpt
proc worst_slack {clock delay} {
  set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
foreach clock {core_clk host_clk} {
  puts "place: $clock setup [worst_slack $clock max] ps, hold [worst_slack $clock min] ps"
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 3_place
