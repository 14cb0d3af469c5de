set limit_ps 380.0
set clocks {core_clk host_clk}
set units {u_accumulator u_tracker u_ingress u_tag_map u_lanes u_core_reset_sync u_host_reset_sync}

set failures 0
set checks 0

proc report {item ok message} {
  incr ::checks
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    incr ::failures
    puts "FAIL $item: $message"
  }
}

proc finish {} {
  puts "[expr {$::checks - $::failures}] passed, $::failures failed"
  exit [expr {$::failures > 0 || $::checks == 0}]
}

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  report input 0 "CHECK_DEF names no readable file"
  finish
}

# slow corner, as the flow reads it
source flow/common.tcl
read_kit_lefs
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal M2-M7 -clock M5-M6
set_propagated_clock [all_clocks]
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $results clock_report.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "info parasitics: $parasitics, derates as the constraints set them"

# late rising arrival at a clock pin, from the timer's own report
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text - early late]} {
    return $late
  }
  return ""
}

# sinks: register clock pins, and the clock pins of the memories
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
}
if {[info exists ::env(CLOCK_SINKS)]} {
  set table [open $::env(CLOCK_SINKS) w]
  puts $table "clock\tsink\tkind\tlatency_ps"
}

set reached {}
set latency {}
foreach clock $clocks {
  set registers [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    expr {[get_full_name $pin] in $macro_pins ? [continue] : [get_full_name $pin]}
  }]
  set times {}
  set missing {}
  foreach pin $registers {
    set late [arrival [get_pins $pin] $clock]
    if {$late eq ""} {
      lappend missing $pin
      continue
    }
    lappend times $late
    dict set reached $pin 1
    dict set latency $clock $pin $late
    if {[info exists table]} {
      puts $table "$clock\t$pin\tregister\t$late"
    }
  }
  set register_count [llength $times]

  set macro_lines {}
  foreach pin $macro_pins {
    set late [arrival [get_pins $pin] $clock]
    if {$late eq ""} continue
    lappend times $late
    dict set reached $pin 1
    dict set latency $clock $pin $late
    lappend macro_lines [format "info %s macro %s: %.1f ps" $clock $pin $late]
    if {[info exists table]} {
      puts $table "$clock\t$pin\tmacro\t$late"
    }
  }
  foreach line $macro_lines {
    puts $line
  }

  if {[llength $times] == 0} {
    report $clock 0 "no sink with a propagated arrival"
    continue
  }
  set sorted [lsort -real $times]
  set latest [lindex $sorted end]
  set earliest [lindex $sorted 0]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  report $clock [expr {$latest <= $limit_ps && [llength $missing] == 0}] [format \
    "%d registers and %d macro pins, insertion mean %.1f ps, max %.1f ps (limit %.0f), min %.1f ps, skew %.1f ps%s" \
    $register_count [llength $macro_lines] $mean $latest $limit_ps $earliest [expr {$latest - $earliest}] \
    [expr {[llength $missing] ? ", [llength $missing] registers without an arrival, first [lindex $missing 0]" : ""}]]
}
if {[info exists table]} {
  close $table
}

# every register and memory clock pin must be reached by one of the clocks
set sinks [lsort -unique [concat [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}] $macro_pins]]
set unclocked [lmap pin $sinks {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
report sinks [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] \
  "[llength $unclocked] of [llength $sinks] register and macro clock pins without a clock arrival[expr {[llength $unclocked] ? ", first [lrange $unclocked 0 4]" : ""}]"

# port registers, the first and last registers on the paths of the ports that carry data
set clock_ports [get_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]]
set data_inputs [lmap port [all_inputs] {expr {$port in $clock_ports ? [continue] : $port}}]
set port_cells {}
foreach {direction ports} [list -from $data_inputs -to [all_outputs]] {
  set paths [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# sink groups by clock
proc sink_instance {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

set groups {}
foreach clock $clocks {
  if {![dict exists $latency $clock]} continue
  dict for {pin late} [dict get $latency $clock] {
    set inst [sink_instance $pin]
    if {$pin in $macro_pins} {
      dict lappend groups memories $clock $late
      continue
    }
    dict lappend groups registers $clock $late
    if {[dict exists $port_cells $inst]} {
      dict lappend groups "port registers" $clock $late
    }
    set unit [lindex [split [string map {\\ {}} $inst] .] 0]
    if {$unit in $units} {
      dict lappend groups $unit $clock $late
    } else {
      dict lappend groups "other registers" $clock $late
    }
  }
}

proc group_line {name} {
  set lines {}
  foreach clock $::clocks {
    set times {}
    foreach {sink_clock late} [dict get $::groups $name] {
      if {$sink_clock eq $clock} {
        lappend times $late
      }
    }
    if {[llength $times] == 0} continue
    set sorted [lsort -real $times]
    lappend lines [format "%s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $times] \
      [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  return [join $lines "; "]
}

foreach name [concat registers memories {{port registers}} $units] {
  report "group $name" [dict exists $groups $name] \
    [expr {[dict exists $groups $name] ? [group_line $name] : "no sink found"}]
}
if {[dict exists $groups "other registers"]} {
  puts "info group other registers: [group_line {other registers}]"
}
finish
