set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set sdc $::env(SDC_IN)
set_thread_count $::env(NUM_CORES)

# a clean session: kit libraries, the hand-off netlist and parasitics, nothing else
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]] 0]
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_SS.spef

puts "sdc: reading [file tail $sdc]"
read_sdc $sdc
set_propagated_clock [all_clocks]
check_setup -verbose
puts [format "sdc: %s at SS setup %.1f ps, hold %.1f ps" [file tail $sdc] [worst_slack -max] [worst_slack -min]]

# full paths of named ports, for comparing the views with a flat session
if {[info exists ::env(REPORT_PORTS)]} {
  foreach port $::env(REPORT_PORTS) {
    set object [get_ports $port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      report_checks $side $object -path_delay $delay -format full_clock_expanded -digits 1
    }
  }
}
