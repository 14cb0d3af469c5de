set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set mode_sdc $::env(MODE_SDC)
set output $::env(SDC_OUT)
set_thread_count $::env(NUM_CORES)

# all three corners, so that the reference register is the one nearest the mean arrival at each of them
set lib_dir $platform/lib/NLDM
foreach corner {SS TT FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libraries($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  lappend libraries($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]] 0]
  foreach file $libraries($corner) {
    read_liberty $file
  }
}
set memories {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}
foreach macro $memories {
  read_liberty $lib_dir/$macro.lib
}

read_db $results/6_final.odb

foreach corner {SS TT FF} {
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_${corner}_* $name] || [string match fake* $name]} {
      lappend names $name
    }
  }
  define_scene $corner -liberty $names
}
read_spef $results/6_final.spef
set ::clock_tree_built 1

# recorder
set sdc_files {}
set recorded {}
set expressions [dict create]
set comments_written [dict create]

proc sdc_word {value} {
  if {[dict exists $::expressions $value]} {
    return [dict get $::expressions $value]
  }
  set groups [dict create]
  set objects 1
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item - type]} {
      set objects 0
      break
    }
    dict lappend groups $type [expr {$type eq "Port" ? [get_name $item] : [get_full_name $item]}]
  }
  if {!$objects || [llength $value] == 0} {
    return [list $value]
  }
  set getters {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
  set words {}
  dict for {type names} $groups {
    if {![dict exists $getters $type]} {
      error "no getter for $type objects"
    }
    set names [lsort -dictionary -unique $names]
    if {[llength $names] == 1} {
      set names [lindex $names 0]
    }
    lappend words "\[[dict get $getters $type] [list $names]\]"
  }
  if {[llength $words] == 1} {
    return [lindex $words 0]
  }
  return "\[concat [join $words]\]"
}

proc sdc_line {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[string is double -strict $argument]} {
      lappend words [format %.10g $argument]
    } elseif {[string match -* $argument]} {
      lappend words $argument
    } else {
      lappend words [sdc_word $argument]
    }
  }
  join $words
}

# the comment block right above a call in its own file, once
proc comment_above {file line} {
  set lines [split [dict get $::sdc_files $file] \n]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $lines $index]
    if {![string match #* [string trim $text]]} break
    set block [linsert $block 0 [string trim $text]]
  }
  set key $file:[expr {$index + 1}]
  if {![llength $block] || [dict exists $::comments_written $key]} {
    return {}
  }
  dict set ::comments_written $key 1
  return $block
}

proc caller_file {} {
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return {}
  }
  set file [file normalize [dict get $frame file]]
  if {![dict exists $::sdc_files $file]} {
    return {}
  }
  list $file [dict get $frame line]
}

set getters {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs all_clocks}
foreach command $getters {
  rename $command real_$command
  proc $command {args} [format {
    set value [real_%1$s {*}$args]
    if {[llength [caller_file]] && [llength $value]} {
      dict set ::expressions $value "\[[sdc_line %1$s $args]\]"
    }
    return $value
  } $command]
}

# the port budget procedure sets propagated clocks itself, and any other constraint must come straight from an SDC file
set constraints {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_sense
  set_clock_sense set_logic_zero set_logic_one set_ideal_network}
foreach command $constraints {
  if {[info commands $command] eq ""} continue
  rename $command real_$command
  proc $command {args} [format {
    set site [caller_file]
    if {[llength $site]} {
      lappend ::recorded [concat [comment_above {*}$site] [list [sdc_line %1$s $args]]]
    } elseif {"%1$s" ne "set_propagated_clock"} {
      error "%1$s called from outside the SDC files, which the standalone SDC would leave out"
    }
    real_%1$s {*}$args
  } $command]
}

# read the mode
foreach file [glob [file dirname $mode_sdc]/*.sdc] {
  set channel [open $file]
  dict set sdc_files [file normalize $file] [read $channel]
  close $channel
}
source $mode_sdc

set channel [open $output w]
puts $channel "# written by scripts/write_sdc.tcl from [file tail $mode_sdc] on [file tail $results]/6_final.odb"
set previous {}
foreach entry $recorded {
  set line [lindex $entry end]
  set block [lrange $entry 0 end-1]
  if {[llength $block] && $previous ne ""} {
    puts $channel ""
  }
  foreach text $block {
    puts $channel $text
  }
  puts $channel $line
  set previous $line
}
close $channel
puts "handoff: [llength $recorded] constraints of [file tail $mode_sdc] written to [file tail $output]"
