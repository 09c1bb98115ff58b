# Port buffers of release 1.3

set start_db $::env(JME_DB)
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Find the ports that meet logic without a buffer
# Setup repair after placement may remove a port's buffer when its path is
# faster without, which leaves the port loading logic that the chip does not
# see. Such a port gets a buffer again, and every port net is made dont_touch
# so that no later repair removes one. The buffers themselves may still be
# sized.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
set buffer_cell BUFx3_ASAP7_75t_SL
set inserted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {clk reg_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer
    lappend inserted $name
  }
}
puts "port buffers: [llength $inserted] ports buffered again: $inserted"

# Keep every port net
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] ni {clk reg_clk} && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept port nets dont_touch"

detailed_placement
check_placement
write_db $build/2_ports.odb
write_def $build/2_ports.def
