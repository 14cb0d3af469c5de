set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# highlights need the viewer itself, so the drawing runs inside it
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Rulers" visible true

  # one colour a unit, and the spares over them in a colour of their own
  foreach unit {u_ingress u_tag_map u_lanes u_accumulator u_tracker} group {0 1 2 3 4} {
    select -type Inst -name "$unit*" -highlight $group
  }
  select -type Inst -name "spare_*" -highlight 7

  # spares that an ECO put to use and the nets that it changed, in a colour of their own over the rest
  foreach {variable type} {PICTURE_USED Inst PICTURE_NETS Net} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
    set names [open $::env($variable)]
    while {[gets $names name] >= 0} {
      select -type $type -name $name -highlight 5
    }
    close $names
  }

  # lines from driver to load of the nets that an ECO made
  if {[info exists ::env(PICTURE_RULERS)] && $::env(PICTURE_RULERS) ne ""} {
    set rulers [open $::env(PICTURE_RULERS)]
    while {[gets $rulers line] >= 0} {
      gui::add_ruler {*}$line
    }
    close $rulers
  }

  set die [[ord::get_db_block] getDieArea]
  save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}] $::env(PICTURE_FILE)
}
gui::show draw false
