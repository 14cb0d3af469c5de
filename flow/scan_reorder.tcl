set block [ord::get_db_block]

proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# the scan flop or port behind a scan input, back through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[[$driver getMTerm] getName] eq "QN" ? $inst : ""}]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# chains from scan_in[i], each flop followed by the one whose scan input it drives
set successor {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    error "scan input of [$inst getName] traces to no flop or port"
  }
  if {[dict exists $successor $source]} {
    error "two scan inputs trace to $source"
  }
  dict set successor $source $inst
}
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set chain {}
  set current "scan_in\[$index\]"
  while {[dict exists $successor $current]} {
    set current [dict get $successor $current]
    lappend chain $current
  }
  lappend chains $chain
}
set traced [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$traced != $scan_flops} {
  error "chains hold $traced of $scan_flops scan flops"
}

proc leaf_changes {chain} {
  set changes 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    if {[leaf_of $from] ne [leaf_of $to]} {
      incr changes
    }
  }
  return $changes
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops by leaf in chain order, each synchronizer pair kept as one unit, groups visited nearest first;
# a group may be walked backwards when its far end is nearer
proc reorder {chain} {
  set units {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    if {[regexp {_sync[./]first_stage} [$flop getName]]} {
      incr index
      lappend units [list $flop [lindex $chain $index]]
    } else {
      lappend units [list $flop]
    }
  }
  set head [lindex $units 0]
  set tail [lindex $units end]
  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [leaf_of [lindex $unit 0]] $unit
  }

  set order $head
  set at [centre [lindex $head end]]
  set start_leaf [leaf_of [lindex $head end]]
  if {[dict exists $groups $start_leaf]} {
    set members [dict get $groups $start_leaf]
    set order [concat $order {*}$members]
    set at [centre [lindex $order end]]
    dict unset groups $start_leaf
  }
  set end_leaf [leaf_of [lindex $tail 0]]
  set end_group {}
  if {[dict exists $groups $end_leaf]} {
    set end_group [dict get $groups $end_leaf]
    dict unset groups $end_leaf
  }
  while {[dict size $groups] > 0} {
    set best ""
    dict for {leaf members} $groups {
      set near [distance $at [centre [lindex $members 0 0]]]
      set far [distance $at [centre [lindex $members end end]]]
      if {$best eq "" || min($near, $far) < $best_distance} {
        set best $leaf
        set best_distance [expr {min($near, $far)}]
        set backwards [expr {$far < $near}]
      }
    }
    set members [dict get $groups $best]
    if {$backwards} {
      set members [lreverse $members]
    }
    set order [concat $order {*}$members]
    set at [centre [lindex $order end]]
    dict unset groups $best
  }
  concat $order {*}$end_group {*}$tail
}

# dead repeaters left on a hop net once its scan input has moved
proc remove_dead_repeaters {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# rewire the hops that changed
set rewired 0
set removed 0
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set before [leaf_changes $chain]
  set order [reorder $chain]
  if {[llength $order] != [llength $chain] || [lindex $order 0] ne [lindex $chain 0] || [lindex $order end] ne [lindex $chain end]} {
    error "chain $index lost a flop or an end in reordering"
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set input [$to findITerm SI]
    if {[scan_source $input] eq $from} continue
    set old [$input getNet]
    $input disconnect
    $input connect [[$from findITerm QN] getNet]
    incr removed [remove_dead_repeaters $old]
    incr rewired
  }
  puts "scan: chain $index, [llength $order] flops, leaf changes $before before and [leaf_changes $order] after"
}
puts "scan: $rewired scan inputs rewired, $removed repeaters removed"
