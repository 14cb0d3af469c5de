# scan_en fans out as a tree of buffers over clusters of nearby loads; a tree already built is taken
# out first, so that the leaves follow the loads wherever the placer has moved them
set block [ord::get_db_block]
set db [ord::get_db]
set root [[$block findBTerm scan_en] getNet]
$root setDoNotTouch 0

proc scan_enable_tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    lappend found $inst
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[scan_enable_tree_cells [$output getNet]]
    }
  }
  return $found
}

# old tree out, its loads back on the port's net
set old_cells [scan_enable_tree_cells $root]
set old_nets {}
foreach inst $old_cells {
  $inst setDoNotTouch 0
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch 0
  lappend old_nets $net
}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $old_cells [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $root
    }
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# halves by the longer side until each cluster holds at most `limit` items
proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

set items {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [concat [centre [$iterm getInst]] [list $iterm]]
  }
}
set loads [llength $items]

# the root buffer sits just inside the core beside the port, so the port's own driver sees a short net
proc port_side_place {master} {
  set block [ord::get_db_block]
  set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set margin [expr {2 * [$master getWidth]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  list $x $y
}

# leaves of 32 scan enables, then levels of eight buffers, stronger towards the root
set level 0
set limit 32
set masters {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
while {[llength $items] > 1} {
  set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
  set half_width [expr {[$master getWidth] / 2}]
  set next {}
  set index 0
  foreach group [clusters $items $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    if {[llength $items] <= $limit} {
      lassign [port_side_place $master] x y
    }
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    $buffer setLocation [expr {$x - $half_width}] $y
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set load [lindex $item 2]
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan: scan_en level $level, $index [$master getName]"
  set items $next
  set limit 8
  incr level
}
puts "scan: scan_en drives $loads loads through $level levels"
