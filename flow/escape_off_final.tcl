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

# each new net from its driver to its loads, in microns, for the picture and the record
set rulers [open $results/eco_rulers.txt w]
foreach net [$block getNets] {
  if {![regexp {^escape} [$net getName]]} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre [$iterm getInst]]
    } else {
      lappend loads [centre [$iterm getInst]]
    }
  }
  foreach load $loads {
    puts $rulers [lmap value [concat $driver $load] {format %.2f [microns $value]}]
  }
}
close $rulers

# routed length and layers of each net that the ECO changed
set report [open $results/eco_nets.txt w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set names [open $::env(ECO_NETS)]
while {[gets $names name] >= 0} {
  set wire [[$block findNet $name] getWire]
  set layers {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  puts $report [format "%-40s %7.1f um  %s" $name [microns [$wire getLength]] [lsort [dict keys $layers]]]
}
close $names
close $report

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
