lassign $argv out_dir lanes threads
set platform /opt/orfs/flow/platforms/asap7
set_thread_count $threads

# slow corner libraries, macros last because the first sets the units
set lib_dir $platform/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_256x32.lib \
  $lib_dir/fakeram7_256x34.lib \
  $lib_dir/fakeregfile_64x64.lib]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which scan insertion swaps for SDFH
# the rest follows the platform's own list, except the clock gates, which only the RTL instantiates
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# wires
set lef_dir $platform/lef
read_lef [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeram7_256x32.lef \
  $lef_dir/fakeram7_256x34.lef \
  $lef_dir/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# registers keep their names and polarity, so the netlist checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
  lappend files $line
}
close $list
read_rtl -top braeburn_pi -parameter LANES=$lanes $files

# The lane XOR datapath is built apart, each matrix once with the times at its ports that the
# committed border file holds, so that a change elsewhere leaves its gates as they are and an ECO's
# netlist can be proved against a new synthesis. The rest stays flat.
set datapath {pi_crc_granule_matrix pi_crc_step_matrix}
set_keep_hierarchy -ports $datapath

read_sdc -read_dir /opt/signoff constraints/braeburn_pi.func.sdc

# SYNTH_BORDERS names another border file, or none when empty
set borders tools/lane_borders.txt
if {[info exists ::env(SYNTH_BORDERS)]} {
  set borders $::env(SYNTH_BORDERS)
}
set options [list -stages $out_dir/stages -content_names]
if {$borders ne ""} {
  lappend options -borders $borders
}
synthesize {*}$options

# reports
report_results > $out_dir/results.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_borders > $out_dir/borders.txt

# counts by kind and threshold
set total 0
set buffers 0
set ties 0
set slvt 0
set registers 0
set macros 0
set area 0.0
set buffer_area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr total
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $cell_area}]
  }
  if {[string match TIE* $master]} { incr ties }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[string match DFF* $master]} { incr registers }
  if {[get_property $cell is_macro]} { incr macros }
}
set summary [open $out_dir/counts.txt w]
puts $summary "lanes $lanes"
puts $summary "cells $total"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "cells_without_buffers [expr {$total - $buffers - $ties}]"
puts $summary "registers $registers"
puts $summary "macros $macros"
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "area_without_buffers_um2 %.1f" [expr {$area - $buffer_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary

write_netlist -flat -paths $out_dir/braeburn_pi.v
