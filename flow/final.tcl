source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE)
set_propagated_clock [all_clocks]

# every row filled, taps kept
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's patches
write_stage 6_final
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# timing on extracted wires, each corner; the timer takes them from the SPEF file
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
# limits with scan_en free, as sign-off checks the slews of the held tree too
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_design_area
