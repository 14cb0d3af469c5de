source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# edit list
set changed {}
set used {}
set marked_nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 4 || [lindex $line 0] ne "pin"} {
    error "edit list: cannot read '$line'"
  }
  lassign $line - name pin_name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "edit list: no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "edit list: no pin $pin_name on $name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }

  # spares and their tie nets are dont_touch; the marks go back after the edits
  if {[string match spare_* $name] && $name ni $used} {
    lappend used $name
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched eq "NULL"} continue
    if {[$touched isDoNotTouch]} {
      lappend marked_nets [$touched getName]
      $touched setDoNotTouch 0
    }
    dict set changed [$touched getName] 1
  }
  $iterm disconnect
  $iterm connect $net
}
close $edits

# marks back on the spares that hold no register and on the nets that had them
foreach name $used {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach name [lsort -unique $marked_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# a cut tie net that lost every load is left without pins, and goes
set nets {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  if {$pins < 2 && [llength [$net getBTerms]] == 0} {
    error "net $name keeps $pins pin after the edits"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $name
}
puts "eco: [llength $used] spares used, [llength $nets] nets with changed pins"

set out [open $::env(ECO_NETS) w]
puts $out [join $nets \n]
close $out
write_db $results/5_edit.odb
write_def $results/5_edit.def
