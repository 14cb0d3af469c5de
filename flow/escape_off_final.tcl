source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_kit_lefs
read_def $results/5_patch.def
read_sdc $::env(SDC_FILE)
set_cell_choices
set_wire_values
set_layer_ranges
set_propagated_clock [all_clocks]

# a DEF carries no marks, so the spares get theirs again as the spare stage set them
set block [ord::get_db_block]
set marked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    lappend marked [$inst getName]
  }
}
set_dont_touch [get_cells $marked]
set_dont_touch [get_nets spare_*]
check_placement

write_stage 6_final
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
foreach scene {slow fast} {
  puts [format "final: %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $results/6_final_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_limits.rpt
set_case_analysis 0 [get_ports scan_en]

# the changed paths: each escape register and the new register, at both corners
foreach pin {u_accumulator.u_unpack.escapes[0]$_DFF_P_/D u_accumulator.u_unpack.escapes[1]$_DFF_P_/D
             spare_tracker_7_flop_0/D} {
  foreach {scene delay} {slow max fast min} {
    puts [format "final: %s %s slack %.1f ps" $pin $scene [get_property [get_pins $pin] slack_$delay]]
  }
}
report_checks -path_delay max -scenes slow -through [get_pins spare_tracker_7_flop_0/QN] -digits 1 \
  >> $results/6_final_setup.rpt
report_design_area
