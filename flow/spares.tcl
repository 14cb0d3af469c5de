set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# masters by kind, LVT at the drives that synthesis uses
set masters {
  inverter INVx1_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor XOR2x2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  host_flop SDFHx1_ASAP7_75t_L
  tie_high TIEHIx1_ASAP7_75t_L
  tie_low TIELOx1_ASAP7_75t_L
  delay BUFx2_ASAP7_75t_L
}

# A cluster holds one of each kind and the most used kinds several times, with two flops in place of
# two inverters at the host side (Braeburn-PI floorplan, Spare cells). Every cluster adds a tie of each level.
set cluster_kinds {inverter 8 buffer 1 nand 4 nor 3 aoi21 1 aoi22 1 oai21 1 oai22 1 xor 1 ao22 1 flop 1}
set host_kinds {inverter 6 buffer 1 nand 4 nor 3 aoi21 1 aoi22 1 oai21 1 oai22 1 xor 1 ao22 1 flop 3}
set lane_kinds {inverter 10 buffer 7}

# Sites: the registers of the logic that a fix is likely to change, which place the clusters, those
# left out, the number of clusters and their kinds
set sites [list \
  accumulator [list {u_accumulator.*} {} 24 $cluster_kinds] \
  tracker [list {u_tracker.*} {u_tracker.u_counters.*} 25 $cluster_kinds] \
  tag_map [list {u_tag_map.*} {u_tag_map.u_state.* u_tag_map.beat_data* u_tag_map.request_tag_halves*} 12 $cluster_kinds] \
  ingress [list {u_ingress.u_core.* u_ingress.u_read_pointer_sync.* u_ingress.u_request_sync.*} \
    {u_ingress.u_core.tagged_halves*} 10 $cluster_kinds] \
  ingress_host [list {u_ingress.u_host.* u_ingress.u_write_pointer_sync.*} {u_ingress.u_host.write_data*} 2 $host_kinds] \
  lanes [list {u_lanes.stage_* u_lanes.side_* u_lanes.early_* u_lanes.g_one_lane.second* u_lanes.g_one_lane.ready*} {} 1 \
    $lane_kinds]]
set delays_per_memory 5

# row segments and the fixed cells in them
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]

# a span is free when it lies in one segment and keeps a site clear of every taken span
proc span_free {y x0 x1} {
  set inside ""
  foreach segment [dict get $::segments $y] {
    lassign $segment left right orient
    if {$x0 >= $left && $x1 <= $right} {
      set inside $orient
    }
  }
  if {$inside eq "" || ![dict exists $::taken $y]} {
    return $inside
  }
  foreach span [dict get $::taken $y] {
    lassign $span left right
    if {$x0 - $::site_width < $right && $x1 + $::site_width > $left} {
      return ""
    }
  }
  return $inside
}

# the free place of a cell nearest to x in row y, searched one way from x; "" past the row's end
proc free_place {y x width step} {
  if {![dict exists $::segments $y]} {
    return ""
  }
  set limit 0
  foreach segment [dict get $::segments $y] {
    set limit [expr {max($limit, [lindex $segment 1])}]
  }
  for {set tries 0} {$tries < 400} {incr tries} {
    if {$x < 0 || $x > $limit} {
      return ""
    }
    set orient [span_free $y $x [expr {$x + $width}]]
    if {$orient ne ""} {
      return [list $x $orient]
    }
    incr x [expr {$step * $::site_width}]
  }
  return ""
}

# Cells fill every other row outwards from the site, two sites apart, so that ordinary cells and
# routes get through the cluster. Each cell is FIRM on the site grid, because the final spread
# scatters movable spares, which are held together by nothing but their tie nets.
proc place_cluster {insts x y} {
  set rows {}
  set base [expr {$::row_origin + round(double($y - $::row_origin) / $::row_height) * $::row_height}]
  for {set offset -40} {$offset <= 40} {incr offset 2} {
    set row_y [expr {$base + $offset * $::row_height}]
    if {[dict exists $::segments $row_y]} {
      set start [expr {$x - ($x - [lindex [dict get $::segments $row_y] 0 0]) % $::site_width}]
      dict set rows $row_y [list $start $start]
    }
  }
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {row_y cursors} $rows {
      lassign $cursors left right
      set distance_y [expr {abs($row_y + $::row_height / 2 - $y)}]
      foreach place [list [free_place $row_y $right $width 1] [free_place $row_y [expr {$left - $width}] $width -1]] \
          side {east west} {
        if {$place eq ""} {
          # a side without room stays closed for the rest of the cluster
          lassign [dict get $rows $row_y] left right
          dict set rows $row_y [expr {$side eq "east" ? [list $left 1e12] : [list -1e12 $right]}]
          continue
        }
        set cost [expr {abs([lindex $place 0] + $width / 2 - $x) + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y {*}$place]
        }
      }
    }
    if {$best eq ""} {
      error "no room for [$inst getName] near ([microns $x], [microns $y])"
    }
    lassign $best - row_y place_x orient
    $inst setOrient $orient
    $inst setLocation $place_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row_y [list [expr {$place_x - $::site_width}] [expr {$place_x + $width + $::site_width}]]
    lassign [dict get $rows $row_y] left right
    dict set rows $row_y [list [expr {min($left, $place_x - 2 * $::site_width)}] \
      [expr {max($right, $place_x + $width + 2 * $::site_width)}]]
  }
}

# kinds spread evenly through the list, so that every part of a cluster holds every kind
proc interleave {counts} {
  set keyed {}
  dict for {kind count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend keyed [list [expr {($index + 0.5) / $count}] $kind]
    }
  }
  lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}
}

proc new_spare {prefix kind} {
  set key "$prefix $kind"
  set number [expr {[dict exists $::numbers $key] ? [dict get $::numbers $key] : 0}]
  dict set ::numbers $key [expr {$number + 1}]
  odb::dbInst_create $::block [$::db findMaster [dict get $::masters $kind]] "spare_${prefix}_${kind}_$number"
}

# cluster centres among a site's registers, by a few rounds of k-means from centres spread along x
proc cluster_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if {$members > 0} {
        lset centres $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
      incr index
    }
  }
  return $centres
}

# scan_en is held from the placer's repairs, so it is freed while the spare flops join it
set registers [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set numbers {}
set protected {}
set total 0

foreach {unit site} $sites {
  lassign $site patterns excluded count counts
  set points {}
  foreach inst $registers {
    set name [$inst getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set member 0
      }
    }
    if {$member} {
      lappend points [list {*}[centre $inst] [clock_root $inst]]
    }
  }
  set centres [cluster_centres $points $count]
  set kinds [interleave $counts]

  set site_cells 0
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lassign [lindex $centres $cluster] x y

    # spare flops take the clock of most registers near the cluster
    set clocks {}
    foreach point $points {
      lassign $point point_x point_y clock
      if {hypot($point_x - $x, $point_y - $y) < 20 * $dbu} {
        dict incr clocks $clock
      }
    }
    set clock core_clk
    if {[dict exists $clocks host_clk] && (![dict exists $clocks core_clk] || [dict get $clocks host_clk] > [dict get $clocks core_clk])} {
      set clock host_clk
    }

    # one tie of each level for the cluster
    set prefix ${unit}_$cluster
    set high [new_spare $prefix tie_high]
    set low [new_spare $prefix tie_low]
    set high_net [odb::dbNet_create $block "spare_${prefix}_high"]
    set low_net [odb::dbNet_create $block "spare_${prefix}_low"]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    set cells [list $high $low]
    lappend protected $high $low

    foreach kind $kinds {
      if {$kind eq "flop" && $clock eq "host_clk"} {
        set kind host_flop
      }
      set inst [new_spare $prefix $kind]
      lappend cells $inst
      if {$kind in {flop host_flop}} {
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $scan_enable
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      lappend protected $inst
    }
    place_cluster $cells $x $y
    incr site_cells [llength $cells]
  }
  incr total $site_cells
  puts "spares: $unit $site_cells cells in $count clusters"
}
$scan_enable setDoNotTouch 1

# A memory with data bits that are tied today keeps delay buffers in its pin channel beside them,
# because a new bit needs a hold chain of about five buffers at the fast corner.
set delays 0
set served 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set unit [string range [lindex [split [$inst getName] .] 0] 2 end]
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] ne "MY"}]
  set tied_y {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {!([string match {wd_in*} $pin_name] || [string match {wdata_in*} $pin_name]) || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set pin [$iterm getBBox]
        lappend tied_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      }
    }
  }
  if {[llength $tied_y] == 0} continue
  incr served
  set y [expr {[tcl::mathop::+ {*}$tied_y] / [llength $tied_y]}]
  set x [expr {$west ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  set buffers {}
  for {set index 0} {$index < $delays_per_memory} {incr index} {
    lappend buffers [new_spare ${unit}_memory delay]
  }
  set tie [new_spare ${unit}_memory tie_low]
  regexp {_(\d+)$} [$tie getName] - number
  set net [odb::dbNet_create $block "spare_${unit}_memory_low_$number"]
  [$tie findITerm L] connect $net
  foreach buffer $buffers {
    [$buffer findITerm A] connect $net
  }
  place_cluster [concat [list $tie] $buffers] $x $y
  lappend protected $tie {*}$buffers
  incr delays [llength $buffers]
}
puts "spares: $delays delay buffers at $served memories with tied data bits"

global_connect

# repairs must neither size nor remove a spare; the flops stay free for the tree builder
set_dont_touch [get_cells [lmap inst $protected {$inst getName}]]
set_dont_touch [get_nets spare_*]
puts "spares: $total cells in clusters, [expr {$delays + $served}] at the memories"
