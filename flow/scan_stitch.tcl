set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the register that a synchronizer's first stage feeds, through buffers and inverters
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# scan flops by clock, each synchronizer's two stages kept together as one unit
set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set second_stages {}
set pairs 0
foreach flop $scan_flops {
  if {[regexp {_sync[./]first_stage} [$flop getName]]} {
    set second [next_stage $flop]
    if {$second eq ""} {
      error "synchronizer stage [$flop getName] feeds no single scan register"
    }
    set partner($flop) $second
    dict set second_stages $second 1
    incr pairs
  }
}
array set units {core_clk {} host_clk {}}
foreach flop $scan_flops {
  if {[dict exists $second_stages $flop]} continue
  set clock [clock_root $flop]
  if {![info exists units($clock)]} {
    error "[$flop getName] is clocked from '$clock'"
  }
  set members [list $flop]
  if {[info exists partner($flop)]} {
    if {[clock_root $partner($flop)] ne $clock} {
      error "[$flop getName] and its second stage are on different clocks"
    }
    lappend members $partner($flop)
  }
  lappend units($clock) [concat [centre $flop] [list $members]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# bands of 10 um, walked west to east and back
proc serpentine {units} {
  set band [expr {10 * $::dbu}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}
}

# the leading units of a list that hold `count` flops, and the rest
proc take {units count} {
  set taken 0
  set index 0
  foreach unit $units {
    if {$taken >= $count} break
    incr taken [llength [lindex $unit 2]]
    incr index
  }
  list [lrange $units 0 [expr {$index - 1}]] [lrange $units $index end]
}

# strips of equal flop count from west to east, each walked north on its west half and back south on its east half
proc order_chains {units chains} {
  set units [lsort -integer -index 0 $units]
  set total [flop_count $units]
  set ordered {}
  set done 0
  for {set chain 1} {$chain <= $chains} {incr chain} {
    set target [expr {round(double($total) * $chain / $chains)}]
    lassign [take $units [expr {$target - $done}]] strip units
    incr done [flop_count $strip]
    lassign [take $strip [expr {[flop_count $strip] / 2}]] west east
    set walk [concat [serpentine $west] [lreverse [serpentine $east]]]
    lappend ordered [concat {*}[lmap unit $walk {lindex $unit 2}]]
  }
  return $ordered
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# chains 0 to 5 on core_clk and 6 and 7 on host_clk, numbered west to east like their pins
set replaced {}
set chain_index 0
foreach clock {core_clk host_clk} chains {6 2} {
  foreach chain [order_chains $units($clock) $chains] {
    set net [port_net "scan_in\[$chain_index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain_index}_[$flop getName]"]
        $output connect $net
      }
    }

    # the last flop drives scan_out in place of the tie cell
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      lappend replaced $old
    }
    $port connect $net
    puts "scan: chain $chain_index on $clock, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr chain_index
  }
}

# the tie cell and buffers that drove scan_out in the RTL go once nothing reads them
proc remove_dead_drivers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} break
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

set removed 0
foreach net $replaced {
  incr removed [remove_dead_drivers $net]
}
puts "scan: $pairs synchronizer pairs kept together, $removed cells that drove scan_out removed"

source flow/scan_enable_tree.tcl
