set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set rules $::env(RULES_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

set site asap7sc7p5t
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}
set tap_master TAPCELL_ASAP7_75t_L

# slow corner, memories at their typical view
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

proc read_kit_lefs {} {
  set lef_dir $::platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# the platform gives M8 and M9 no resistance, which stops grid analysis
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# signals stay on M2 to M7, so M8 and M9 carry only the grid
proc set_layer_ranges {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# same list as synthesis, so that repair keeps to its cells
proc set_cell_choices {} {
  set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(SDC_FILE)
  set_cell_choices
  set_wire_values
  set_layer_ranges
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macros of one master whose names match a pattern, sorted by the first index in the pattern
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] - index]} continue
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc expect_count {what list count} {
  if {[llength $list] != $count} {
    error "expected $count $what, found [llength $list]"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a register, back through clock gates and buffers
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
