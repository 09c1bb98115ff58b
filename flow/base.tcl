# Base layers of release 1.3: rail stacks, spare cells and placement limits
# Runs between the floorplan and placement, on the floorplan's database, so
# that the floorplan stage and every stage of release 1.2 stay as they are.

set start_db $::env(JME_DB)
source [file join [file dirname [info script]] setup.tcl]
source $::env(JME_SPARE_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc in_boxes {x y boxes} {
  foreach {x0 y0 x1 y1} $boxes {
    if {$x >= [um $x0] && $x <= [um $x1] && $y >= [um $y0] && $y <= [um $y1]} {
      return 1
    }
  }
  return 0
}

# Rail stacks
# A rail stack is the column of single cuts from a rail on M2 up to its M8
# strap (VIA23 to VIA78) with the landing shapes between them. Release 1.2's
# grid puts one midway between the mesh's stacks on every rail. At the mouth
# of the window channel they take the M6 crossings that the channel's data
# need, so they go. On the rail segments of the IBC channels and the queue
# channel, which have one mesh stack each and carry the worst drop, stacks are
# added until no point of a segment lies further than the set gap from one.
set rail_vias {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78}
set reach [um 0.06]
set landing_width [um 0.03]
set track_step [um 0.576] ;# common multiple of the M3, M5 and M7 pitches, so a moved stack stays on the tracks

# Collect a net's rail stacks, each as its via boxes and landing shapes,
# keyed by the x and y of its VIA23
proc bucket {x y} {
  return [list [expr {$x / 1000}] [expr {$y / 1000}]]
}
proc rail_stacks {net} {
  set stacks [dict create]
  set buckets [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL" && [$via getName] eq "VIA23"} {
          lassign [$box getViaXY] x y
          dict set stacks [list $x $y] {}
          dict lappend buckets [bucket $x $y] [list $x $y]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || [$via getName] ni $::rail_vias} {
          continue
        }
        lassign [$box getViaXY] x y
      } elseif {[$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] in {M3 M4 M5 M6 M7}} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      lassign [bucket $x $y] bx by
      set found ""
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach stack [dict get $buckets $key] {
            lassign $stack sx sy
            if {abs($x - $sx) <= $::reach && abs($y - $sy) <= $::reach} {
              set found $stack
              break
            }
          }
          if {$found ne ""} {
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found ne ""} {
        dict lappend stacks $found $box
      }
    }
  }
  return $stacks
}

# x of every via on a net whose lower layer is M2, rail and mesh stacks, by rail
proc rail_feeds {net} {
  set feeds [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      lassign [$box getViaXY] x y
      dict lappend feeds [expr {round($y / 270.0)}] $x
    }
  }
  return $feeds
}

# Nearest point of the template's track grid to x within lo and hi that
# keeps the clearance from every stack in placed, or "" if none does
proc grid_point {x template_x lo hi placed} {
  set k [expr {int(round(double($x - $template_x) / $::track_step))}]
  foreach step {0 -1 1 -2 2 -3 3} {
    set candidate [expr {$template_x + ($k + $step) * $::track_step}]
    if {$candidate < $lo || $candidate > $hi} {
      continue
    }
    set clear 1
    foreach other $placed {
      if {abs($candidate - $other) < $::clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  return ""
}


set fill_boxes [setting rail_stack_fill {}]
set fill_gap [um [setting rail_stack_gap 2.2]]
set clearance [um [setting rail_stack_clearance 0.6]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stacks [rail_stacks $net]
  set keepout [setting rail_stack_keepout_$net_name {}]

  # Templates: one whole rail stack on each rail, found before any is removed
  set templates [dict create]
  dict for {key boxes} $stacks {
    lassign $key x y
    if {[llength $boxes] >= 10 && ![dict exists $templates $y]} {
      set shapes {}
      foreach box $boxes {
        if {[$box isVia]} {
          lappend shapes [list via [$box getTechVia] {*}[$box getViaXY]]
        } else {
          lappend shapes [list shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set templates $y [list $x $shapes]
    }
  }

  set counts [dict create]
  dict for {key boxes} $stacks {
    dict incr counts [llength $boxes]
  }
  puts "base: $net_name [dict size $stacks] rail stacks by box count: $counts, templates on [dict size $templates] rails"

  # Remove the rail stacks where the window data cross
  set removed 0
  dict for {key boxes} $stacks {
    lassign $key x y
    if {[in_boxes $x $y $keepout]} {
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      incr removed
    }
  }

  # Add rail stacks on the channel rails
  # A rail segment is its M2 followpin shape; the stacks must also stand on
  # the rail's own M8 strap, which ends a little inside the segment.
  set feeds [rail_feeds $net]
  set straps [dict create]
  set segments {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "M8" && [$box getWireShapeType] ne "DRCFILL" && [$box yMax] - [$box yMin] < [um 0.2]} {
        dict lappend straps $y [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend segments [list [$box xMin] [$box xMax] $y]
      }
    }
  }
  set added 0
  set skipped 0
  set worst_gap 0
  set target_swire [lindex [$net getSWires] 0]
  foreach segment $segments {
    lassign $segment x0 x1 y
    if {![in_boxes [expr {($x0 + $x1) / 2}] $y $fill_boxes]} {
      continue
    }
    set lo ""
    if {[dict exists $straps $y]} {
      foreach strap [dict get $straps $y] {
        lassign $strap sx0 sx1
        if {$sx1 > $x0 && $sx0 < $x1} {
          set lo [expr {max($sx0, $x0) + [um 0.1]}]
          set hi [expr {min($sx1, $x1) - [um 0.1]}]
        }
      }
    }
    # A rail 8.64 um (32 rows) away has the same track offsets on M4 and M6,
    # so its template serves when the rail has none of its own
    set template_dy ""
    foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      if {[dict exists $templates [expr {$y + $k * 8640}]]} {
        set template_dy [expr {$k * 8640}]
        break
      }
    }
    if {$lo eq "" || $template_dy eq ""} {
      incr skipped
      if {$skipped <= 5} {
        puts "base: skipped rail at [expr {$y / double($dbu)}] from [expr {$x0 / double($dbu)}]: strap [expr {$lo ne {}}] template [expr {$template_dy ne {}}]"
      }
      continue
    }
    lassign [dict get $templates [expr {$y + $template_dy}]] template_x template_boxes
    set placed {}
    set rail_key [expr {round($y / 270.0)}]
    if {[dict exists $feeds $rail_key]} {
      foreach fx [dict get $feeds $rail_key] {
        if {$fx >= $x0 - $clearance && $fx <= $x1 + $clearance} {
          lappend placed $fx
        }
      }
    }

    # Add a stack where a point of the segment lies furthest from one, until
    # none lies further than half the gap or the grid leaves no room
    set closed {}
    for {set round 0} {$round < 20} {incr round} {
      set sorted [lsort -integer $placed]
      set worst 0
      set target ""
      set bounds [concat [list [expr {2 * $x0 - [lindex $sorted 0]}]] $sorted \
        [list [expr {2 * $x1 - [lindex $sorted end]}]]]
      if {[llength $sorted] == 0} {
        set bounds [list [expr {$x0 - ($x1 - $x0)}] [expr {$x1 + ($x1 - $x0)}]]
      }
      for {set i 1} {$i < [llength $bounds]} {incr i} {
        set a [lindex $bounds [expr {$i - 1}]]
        set b [lindex $bounds $i]
        set middle [expr {($a + $b) / 2}]
        if {$middle in $closed} {
          continue
        }
        set half [expr {($b - $a) / 2}]
        if {$half > $worst} {
          set worst $half
          set target $middle
        }
      }
      if {$worst <= $fill_gap / 2} {
        break
      }
      set x [grid_point $target $template_x $lo $hi $placed]
      if {$x eq ""} {
        lappend closed $target
        continue
      }
      set dx [expr {$x - $template_x}]
      foreach shape $template_boxes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via vx vy
          odb::dbSBox_create $target_swire $via [expr {$vx + $dx}] [expr {$vy - $template_dy}] STRIPE
        } else {
          lassign $shape kind layer sx0 sy0 sx1 sy1
          odb::dbSBox_create $target_swire $layer [expr {$sx0 + $dx}] [expr {$sy0 - $template_dy}] \
            [expr {$sx1 + $dx}] [expr {$sy1 - $template_dy}] DRCFILL
        }
      }
      lappend placed $x
      incr added
    }
    set worst_gap [expr {max($worst_gap, $worst)}]
  }
  puts [format "base: %s rail stacks, %d removed where the window data cross, %d added on channel rails,\
    %d channel rails skipped, farthest point %.2f um from a stack" \
    $net_name $removed $added $skipped [expr {double($worst_gap) / $dbu}]]
}

# Spare cells
# Each cluster packs its cells into free sites of the rows at and above its
# site, clear of the taps, and is fixed there before global placement. The
# tie cell holds every gate input and each flop's data input low. The gates
# and ties are dont_touch, so no repair sizes, removes or buffers them. The
# flops are not, so the tree builder clocks them and scan stitching chains
# them in their domain, with only their data input tied.
set prefix $spare_plan(prefix)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Occupied spans of each row, from the cells placed so far (taps)
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# First free x at or after x in the row at y for a cell of width w, or -1
proc free_x {y x w} {
  if {![dict exists $::rows $y]} {
    return -1
  }
  foreach span [lsort -integer -index 0 [dict get $::rows $y]] {
    lassign $span rx0 rx1 row
    set cx [expr {max($x, $rx0)}]
    set cx [expr {$rx0 + int(ceil(double($cx - $rx0) / $::site_width)) * $::site_width}]
    while {$cx + $w <= $rx1} {
      set clash ""
      if {[dict exists $::taken $y]} {
        foreach used [dict get $::taken $y] {
          lassign $used ux0 ux1
          if {$cx < $ux1 && $cx + $w > $ux0} {
            set clash $ux1
            break
          }
        }
      }
      if {$clash eq ""} {
        return [list $cx $row]
      }
      set cx [expr {$rx0 + int(ceil(double($clash - $rx0) / $::site_width)) * $::site_width}]
    }
  }
  return -1
}

set clock_nets [dict create clk [$block findNet clk] reg_clk [$block findNet reg_clk]]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_plan(tie)]
set kinds {}
foreach {master_name count} $spare_plan(cluster) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not loaded"
  }
  lappend kinds $master $count
}
set cluster_index 0
set spare_count 0
set spare_area 0.0
foreach {site_x site_y domain} $spare_plan(sites) {
  set tag [format "%sc%02d" $prefix $cluster_index]
  set cells [list [list $tie_master ${tag}_tie]]
  foreach {master count} $kinds {
    set short [string tolower [lindex [split [$master getName] _] 0]]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $master ${tag}_${short}_$i]
    }
  }
  set total_width 0
  foreach cell $cells {
    incr total_width [[lindex $cell 0] getWidth]
  }
  set row_width [expr {$total_width / $spare_plan(rows) + $site_width}]

  # Rows at and above the site's row
  set x_start [um $site_x]
  set core_y [[$block getCoreArea] yMin]
  set y [expr {$core_y + int(round(double([um $site_y] - $core_y) / $row_height)) * $row_height}]
  set cursor $x_start
  set used_in_row 0
  set tie_net [odb::dbNet_create $block ${tag}_low]
  set both_flops 0
  foreach cell $cells {
    lassign $cell master name
    set width [$master getWidth]
    if {$used_in_row > 0 && $used_in_row + $width > $row_width} {
      set y [expr {$y + $row_height}]
      set cursor $x_start
      set used_in_row 0
    }
    set spot [free_x $y $cursor $width]
    if {$spot eq "-1"} {
      error "no room for spare $name near $site_x $site_y"
    }
    lassign $spot x row
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set used_in_row [expr {$used_in_row + ($x - $cursor) + $width}]
    set cursor [expr {$x + $width}]
    incr spare_count
    set spare_area [expr {$spare_area + double($width) * [$master getHeight] / $dbu / $dbu}]

    # Connect: tie output, gate inputs, flop data, clock and scan enable
    if {$master eq $tie_master} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      continue
    }
    if {[string match SDF* [$master getName]]} {
      set clock $domain
      if {$domain eq "both"} {
        set clock [expr {[incr both_flops] % 2 ? "reg_clk" : "clk"}]
      }
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm SE] connect $scan_enable
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr cluster_index
}
puts [format "base: %d spare clusters, %d cells, %.1f um2" $cluster_index $spare_count $spare_area]

# Placement limits
# Global placement may fill each box only to the density given, because fixed
# decap cells take the rest of its rows, in runs of 8.64 um with the free part
# left as one gap, wide enough for any flop. A placement blockage would do the
# same, but one that the legalizer accepts over the taps is soft and partial
# at once, which the DEF reader rejects.
set decap [$db findMaster DECAPx10_ASAP7_75t_R]
set decap_width [$decap getWidth]
set period [um 8.64]
set decaps 0
set limit_index 0
foreach {x0 y0 x1 y1 density} [setting place_limits {}] {
  set blocked [expr {int((1.0 - $density) * $period / $decap_width)}]
  set row_count 0
  for {set y [expr {$core_y + int(ceil(double([um $y0] - $core_y) / $row_height)) * $row_height}]} \
      {$y + $row_height <= [um $y1]} {incr y $row_height} {
    set stagger [expr {($row_count % 2) * $period / 2}]
    for {set start [expr {[um $x0] + $stagger}]} {$start < [um $x1]} {incr start $period} {
      set cursor $start
      for {set i 0} {$i < $blocked} {incr i} {
        set spot [free_x $y $cursor $decap_width]
        if {$spot eq "-1"} {
          break
        }
        lassign $spot x row
        if {$x + $decap_width > [um $x1] || $x >= $start + $period} {
          break
        }
        set inst [odb::dbInst_create $block $decap [format "limit_decap_%d" $decaps]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $decap_width}]]
        set cursor [expr {$x + $decap_width}]
        incr decaps
      }
    }
    incr row_count
  }
  puts "base: placement limit $density in $x0 $y0 $x1 $y1"
}
puts "base: $decaps decap cells hold the placement limits"

# Report the starting utilisation, spares included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilisation: cells %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/1_base.odb
write_def $build/1_base.def
