# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set register_chain 15
set band_height 10.8

# Find the driver of a net, a port name or an output pin
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Trace a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  while {1} {
    lassign [net_driver $net] kind driver
    switch -- $kind {
      port { return $driver }
      none { return "" }
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Follow a net through buffers and inverters to the flop whose D it drives
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set found [next_stage [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Sort key of a point on a path that sweeps bands of the die back and forth
proc sweep_key {x y band_height width} {
  set band [expr {int($y / $band_height)}]
  if {$band % 2} {
    set x [expr {$width - $x}]
  }
  return [expr {$band * $width + $x}]
}

# Group the scan flops by clock port and leaf clock net
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set port [clock_port $clock]
  if {$port ni {clk reg_clk}} {
    error "[$inst getName] is not clocked from clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  dict lappend clusters($port) [$clock getName] [list $inst $x $y]
  if {[regexp {\.(meta|stage)(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Keep each synchronizer's first stage just ahead of its second stage
# No chain may end on a first stage, and its output then drives nothing but
# its own second stage.
set follower [dict create]
set followed [dict create]
foreach inst $first_stages {
  set second [next_stage [[$inst findITerm QN] getNet]]
  if {$second eq ""} {
    error "no second stage behind synchronizer flop [$inst getName]"
  }
  dict set follower [$inst getName] $second
  dict set followed [$second getName] 1
}

# Order each domain cluster by cluster, flops along the sweep
proc domain_order {cluster_dict band_height width} {
  set clusters {}
  dict for {net flops} $cluster_dict {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign $flop inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $flops]
    set key [sweep_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_height $width]
    lappend clusters [list $key $net $flops]
  }
  set order {}
  foreach cluster [lsort -real -index 0 $clusters] {
    set keyed {}
    foreach flop [lindex $cluster 2] {
      lassign $flop inst x y
      lappend keyed [list [sweep_key $x $y $band_height $width] [$inst getName] $inst]
    }
    foreach flop [lsort -real -index 0 [lsort -index 1 $keyed]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

# Cut an order into chains of nearly equal length, never between the stages
# of a synchronizer
proc cut_chains {order count follower followed} {
  set units {}
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $followed $name]} {
      continue
    }
    if {[dict exists $follower $name]} {
      lappend units [list $inst [dict get $follower $name]]
    } else {
      lappend units [list $inst]
    }
  }
  set total [llength $order]
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    set target [expr {double($total) * ([llength $chains] + 1) / $count}]
    if {[llength $chain] > 0 && $done + [llength $unit] / 2.0 > $target && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
    set chain [concat $chain $unit]
    incr done [llength $unit]
  }
  lappend chains $chain
  return $chains
}

set chains [cut_chains [domain_order $clusters(clk) $band_height $die_width] \
  $core_chains $follower $followed]
lappend chains {*}[cut_chains [domain_order $clusters(reg_clk) $band_height $die_width] \
  1 $follower $followed]
if {[llength $chains] != $core_chains + 1} {
  error "expected [expr {$core_chains + 1}] chains, made [llength $chains]"
}

# Keep the best-candidate registers off the chain ends
# The last flop of a chain drives scan_out, whose paths the functional
# constraints cut, and no exception may touch those registers. The nearest
# other flop that is not a synchronizer stage takes the end instead.
foreach k [lsearch -all [lrepeat [llength $chains] 0] 0] {
  set chain [lindex $chains $k]
  if {![string match {u_best.best_key*} [[lindex $chain end] getName]]} {
    continue
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set name [[lindex $chain $i] getName]
    if {![string match {u_best.best_key*} $name] && ![dict exists $follower $name]
        && ![dict exists $followed $name]} {
      set inst [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      lappend chain $inst
      break
    }
  }
  lset chains $k $chain
  puts "scan: chain $k ends on [[lindex $chain end] getName] in place of a best-candidate register"
}

# Remove cells that drive nothing, such as the tie behind a scan output
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Connect the chains
# Every scan flop has only QN, so each stage inverts the shifted bit.
set report [open $build/scan_chains.txt w]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set shift_in [[$block findBTerm scan_in\[$k\]] getNet]
  set previous $shift_in
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
    }
    set previous [$output getNet]
  }

  # Drive the scan output through its port buffer
  set port_net [[$block findBTerm scan_out\[$k\]] getNet]
  lassign [net_driver $port_net] kind driver
  set buffer ""
  if {$kind eq "pin"} {
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set buffer $driver_inst
    } else {
      $driver disconnect
      remove_dead $driver_inst
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$buffer findITerm Y] connect $port_net
  }
  set buffer_input [$buffer findITerm A]
  set old_net [$buffer_input getNet]
  if {$old_net ne "NULL"} {
    $buffer_input disconnect
    lassign [net_driver $old_net] kind old_driver
    if {$kind eq "pin" && [$old_net getITermCount] == 1} {
      remove_dead [$old_driver getInst]
    }
  }
  $buffer_input connect $previous

  set domain [expr {$k == $register_chain ? "reg_clk" : "clk"}]
  puts $report "chain $k $domain [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "scan chain %2d: %s, %d flops" $k $domain [llength $chain]]
}
close $report
