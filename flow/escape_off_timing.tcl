# Slack at SS of the places where escape off could gate the escape, on release 2.0's routed database:
# the escapes registers' inputs, their outputs (the write records), and the nets inside each
# escape's own cone that feed nothing else, with the nearest accumulator spare cluster to each.
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_db $results/6_final.odb
read_sdc $::env(SDC_FILE)
set_wire_values
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set block [ord::get_db_block]

# accumulator cluster centres, from their spares
set sums {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(accumulator_\d+)_} [$inst getName] - cluster]} continue
  lassign [centre $inst] x y
  lassign [expr {[dict exists $sums $cluster] ? [dict get $sums $cluster] : {0 0 0}}] sum_x sum_y count
  dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}

proc nearest_cluster {inst} {
  lassign [centre $inst] x y
  set best {}
  set best_distance inf
  dict for {cluster sum} $::sums {
    lassign $sum sum_x sum_y count
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  return [format "%s %.1f um" $best [microns $best_distance]]
}

proc point {where pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  puts [format "timing: %-7s %-52s slack %6.1f ps  loads %2d  nearest %s" $where $pin_name \
    [get_property $pin slack_max] $loads [nearest_cluster $inst]]
}

foreach index {0 1} {
  set register "u_accumulator.u_unpack.escapes\[$index\]\$_DFF_P_"
  point before $register/D
  point after $register/QN

  # the gate that drives the register, and one level before it where a net has one load
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $register/D]] \
    -filter "direction==output"]]
  foreach pin [get_pins -of_objects $driver -filter "direction==input"] {
    point cone [get_full_name $pin]
    set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] != 1} continue
    foreach inner [get_pins -of_objects [get_cells -of_objects $source] -filter "direction==input"] {
      point cone [get_full_name $inner]
    }
  }
}
