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

# Bring each input port's buffer to its pin
# Placement puts an input's buffer anywhere between the pin and the logic, and
# release 1.3's placement put 79 of them (seed_data, ref_data on the south
# edge) 25 to 73 um from their pins, so that the chip's driver sees up to 13
# fF of wire and the timing model of such a port misses the flat timing by
# up to 5.8 ps. An input whose nearest load lies farther than the limit gets a
# buffer beside its pin, and the far buffer stays as a repeater.
set far_limit 10.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_in {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk reg_clk} || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND} || $name in $inserted} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $far_limit} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer
    lappend moved_in $name
  }
}
puts "port buffers: [llength $moved_in] inputs given a buffer beside the pin, whose nearest load lay over $far_limit um away: $moved_in"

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
