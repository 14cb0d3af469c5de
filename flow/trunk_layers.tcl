# clock trunks held to M5 and M6: a shape on another layer may stand only within a micron of the net's cells,
# where the router reaches down to a pin
proc within_reach {box x y} {
  set reach [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach}
}

proc near_pins {net x y} {
  foreach iterm [$net getITerms] {
    if {[within_reach [[$iterm getInst] getBBox] $x $y]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[within_reach [$bterm getBBox] $x $y]} {
      return 1
    }
  }
  return 0
}

proc off_layer_trunks {} {
  set found {}
  foreach name $::clock_trunks {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_POINT} continue
      set layer [[$decoder getLayer] getName]
      if {$layer in {M5 M6}} continue
      if {$layer in {M1 M2 M3 M4} && [near_pins $net {*}[$decoder getPoint]]} continue
      lappend found $name
      break
    }
    odb::delete_dbWireDecoder $decoder
  }
  return $found
}

# trunks that the router tapered away from their pins: a wire without the rule, over a micron from the net's cells
proc tapered_trunks {} {
  set found {}
  foreach name $::clock_trunks {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 1
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set ruled 0
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set ruled 1
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        if {!$ruled && [llength $last] && (![near_pins $net {*}$last] || ![near_pins $net {*}$point])} {
          lappend found $name
          break
        }
        set last $point
      } else {
        set last {}
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  return $found
}

# such trunks are routed again on their own, the rest of the wiring standing
proc reroute_trunks {stage drc_report} {
  for {set round 1} {$round <= 3} {incr round} {
    set off [lsort -unique [concat [tapered_trunks] [off_layer_trunks]]]
    puts "$stage: [llength $off] clock trunks tapered or off M5 and M6[expr {[llength $off] ? ": $off" : ""}]"
    if {[llength $off] == 0} return
    global_route -start_incremental
    foreach name $off {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
  set off [lsort -unique [concat [tapered_trunks] [off_layer_trunks]]]
  puts "$stage: [llength $off] clock trunks tapered or off M5 and M6 after three rounds[expr {[llength $off] ? ": $off" : ""}]"
}
