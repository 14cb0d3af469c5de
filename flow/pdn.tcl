add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps run on the middle free track between two blocked ones, at the width that the spacing table leaves there
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [open $rules/blocked_tracks.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(M\d) (\w+) ([0-9.]+) ([0-9.]+) (\d+) \d+ ([0-9.]+)$} $line - layer direction first pitch period strap]} {
    set origin [microns [expr {$direction eq "HORIZONTAL" ? [$core yMin] : [$core xMin]}]]
    set strap_gap($layer) [expr {$period * $pitch}]
    set strap_offset($layer) [expr {$first + $strap_gap($layer) / 2 - $origin}]
    set strap_width($layer) $strap
  }
}
close $channel
foreach layer {M6 M7} {
  if {![info exists strap_gap($layer)]} {
    error "no blocked tracks for $layer in $rules/blocked_tracks.txt"
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps keep the layer's own width, because the only via to a narrow M6 strap takes no wider M5
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 1.176 -pitch 2.4 -offset 0.3
# M7 straps run to the die's edge, because one that stops at the last M8 strap leaves the end cut of its
# V7 array 4 nm inside the metal (V7.M7.EN.1)
foreach layer {M6 M7} extend {{} -extend_to_boundary} {
  add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) \
    -spacing [expr {5 * $strap_gap($layer) - $strap_width($layer)}] -pitch [expr {10 * $strap_gap($layer)}] \
    -offset $strap_offset($layer) {*}$extend
}
# the top straps reach the die's edge, so that the chip's grid can join them from either layer
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the via arrays come too close on V6 and on V8 at the default pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, their M4 rails to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# the grid builder makes no V5 between minimum-width M5 and M6 straps, so those vias are added here
set via [[ord::get_db_tech] findVia VIA56]
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {M5 {} M6 {}}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach vertical [dict get $straps M5] {
    lassign $vertical x0 y0 x1 y1
    foreach horizontal [dict get $straps M6] {
      lassign $horizontal a0 b0 a1 b1
      if {$x0 >= $a1 || $a0 >= $x1 || $y0 >= $b1 || $b0 >= $y1} continue
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($b0 + $b1) / 2}] STRIPE
      incr added
    }
  }
}
puts "pdn: $added V5 vias added between M5 and M6 straps"

# the grid builder makes pins on M9 alone, so every M8 strap becomes a pin of its net here
set m8 [[ord::get_db_tech] findLayer M8]
set pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
}
if {$pins == 0} {
  error "no M8 straps to make pins of"
}
puts "pdn: $pins M8 supply pins"
