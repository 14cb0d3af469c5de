source flow/common.tcl
load_stage 2_scan
source $rules/padding.tcl

# scan_en gets its own tree once the flops have places, so the placer's repairs leave it alone
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# every port meets a buffer of its own
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair before the tree, so that the tree starts from paths that close;
# the scan_en tree keeps its buffers, which repair would otherwise take out
set_dont_touch [get_nets {scan_en scan_en_*}]
set_dont_touch [get_cells scan_en_buffer_*]
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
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
