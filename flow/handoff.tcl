set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(NUM_CORES)

# one corner a session, since a second corner's libraries would lend their delays to this one's view
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]] 0]
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $handoff/$design.model.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
puts "handoff: timing view $corner written"

# the obstructions of M6 and M7 are opened afterwards for the feedthrough tracks
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.full.lef
  puts "handoff: abstract written"
}
