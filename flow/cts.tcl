source flow/common.tcl
source flow/corners.tcl
load_stage 3_place
source $rules/padding.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

# the scan_en tree comes from placement, built and repaired on the final spread
set_dont_touch [get_cells scan_en_buffer_*]
estimate_parasitics -placement

# clock trees
set block [ord::get_db_block]
set clocks {core_clk host_clk}
set units {u_accumulator u_tracker u_ingress u_tag_map u_lanes}

proc microns_of {point} {
  lmap value $point {format %.1f [microns $value]}
}

# entry points
foreach clock $clocks {
  set box [[$block findBTerm $clock] getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts "cts: $clock enters at ([join [microns_of $center] {, }])"
}

# memory clock pins
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
    }
  }
}
foreach clock $clocks count {28 9} {
  set found [lmap entry $memory_pins {expr {[lindex $entry 1] eq $clock ? [lindex $entry 0] : [continue]}}]
  expect_count "$clock memory clock pins" $found $count
  puts "cts: $clock reaches $count memory clock pins"
}

# clock gates, and the region of each unit's registers and memories
set clock_gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "cts: [llength $clock_gates] clock gates"
foreach clock $clocks {
  set regions {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} {
      set unit other
    }
    set box [$inst getBBox]
    if {![dict exists $regions $unit]} {
      dict set regions $unit [list 0 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $regions $unit] registers memories left bottom right top
    if {[[$inst getMaster] isBlock]} {
      incr memories
    } else {
      incr registers
    }
    dict set regions $unit [list $registers $memories [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
  dict for {unit region} $regions {
    lassign $region registers memories left bottom right top
    puts "cts: $clock $unit, $registers registers and $memories memories in\
      ([join [microns_of [list $left $bottom]] {, }]) to ([join [microns_of [list $right $top]] {, }])"
  }
}

# tree builder
# the tree takes SLVT buffers only, so that every branch scales alike between corners; an LVT tree added 45 ps of
# insertion and 700 hold buffers
# leaf clusters of up to 64 sinks across 60 um took fewer hold buffers than clusters of 48 across 40 um in both
# pairs of runs
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 64 -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none

report_cts -out_file $results/4_cts_tree.rpt
detailed_placement

# trunk rule on every clock net above the leaf buffers, which are those that reach a register, a clock gate or a macro
proc clock_net_is_trunk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "rule clock_trunk is missing from the floorplan database"
}
set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[clock_net_is_trunk $net]} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  } else {
    incr leaves
  }
}
puts "cts: clock_trunk on $trunks nets, $leaves leaf nets"

# scan hops between flops of one leaf, so that shift hold needs no padding
source flow/scan_reorder.tcl

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
proc report_slack {stage} {
  foreach scene {slow fast} {
    puts [format "cts: %s, %s setup %.1f ps (tns %.0f), hold %.1f ps (tns %.0f)" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
report_slack "before repair"

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# setup at the slow corner, then hold at the fast one
repair_timing -setup
report_slack "after setup repair"
set before [instance_names]
repair_timing -hold -hold_margin 5
set new_cells [dict filter [instance_names] script {name -} {expr {![dict exists $before $name]}}]
detailed_placement
report_slack "after hold repair"

# hold buffers in front of the memories: a chain of new buffers that ends on a macro pin
proc feeds_macro {inst depth} {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || $depth > 16} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      return 1
    }
    if {[dict exists $::new_cells [$load getName]] && [feeds_macro $load [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set at_memories 0
foreach name [dict keys $new_cells] {
  if {[feeds_macro [$block findInst $name] 0]} {
    incr at_memories
  }
}
puts "cts: [dict size $new_cells] hold buffers, $at_memories of them in front of memory inputs"

write_stage 4_cts
