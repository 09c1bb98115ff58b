# Layout picture of an ECO: the added cells and the touched nets highlighted

set lef_dir $::env(JME_PLATFORM)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(JME_DEF)
set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# Highlight the nets in one group and the cells in another
set count 0
foreach name [read_names $::env(JME_ECO_NETS)] {
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name in $::env(JME_DEF)"
  }
  gui::highlight_net $name 1
  incr count
}
puts "picture: $count touched nets"
set count 0
set box {}
foreach name [read_names $::env(JME_ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(JME_DEF)"
  }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
  incr count
}
if {$count == 0} {
  error "picture: no added cell listed in $::env(JME_ECO_CELLS)"
}
puts "picture: $count added cells"

# The whole die, at a fixed width
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set options {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Nets/Signal false}
  -display_option {Nets/Clock false}
  -display_option {Instances/Physical/* false}
}
save_image -area $area -width 1600 {*}$options $::env(JME_PICTURE)

# The added cells' bounding box and 5 um around it
set margin [expr {5 * $units}]
set zoom [list [expr {max([$die xMin], [lindex $box 0] - $margin) / double($units)}] \
  [expr {max([$die yMin], [lindex $box 1] - $margin) / double($units)}] \
  [expr {min([$die xMax], [lindex $box 2] + $margin) / double($units)}] \
  [expr {min([$die yMax], [lindex $box 3] + $margin) / double($units)}]]
puts "picture: added cells within [format {(%.1f, %.1f) - (%.1f, %.1f)} {*}$zoom] um"
save_image -area $zoom -width 1600 {*}$options $::env(JME_PICTURE_ZOOM)
