# The router on a routed database moves neighbours and clock trunks whatever their marks, so the
# changed nets are routed alone, in a session read from the DEF, with every other net held as
# special wiring. The splice puts their wiring into the edited DEF.
source flow/common.tcl
read_kit_lefs
read_def $results/5_edit.def
set block [ord::get_db_block]

set changed {}
set names [open $::env(ECO_NETS)]
while {[gets $names name] >= 0} {
  dict set changed $name 1
}
close $names

# every other routed net becomes special, shape for shape
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring"

# the changed nets alone, on M2 to M4
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $results/5_route_eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] routing violations"
write_def $results/5_route_eco.def
