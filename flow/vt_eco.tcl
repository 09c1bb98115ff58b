# Setup ECO by threshold-voltage swaps alone, on the routed design
#
# Release 1.3's second timing ECO. It starts from the first ECO's layout with
# the reg_clk chain set to the flavours that the clock match chose, and times
# it on parasitics extracted as the sign-off extracts them, since the flow's
# own extraction reads the long input wires of the south edge up to 15 ps
# faster. Setup repair then runs with sizing and threshold-voltage swaps only,
# and every change is brought back to the cell's own footprint: a resized
# cell keeps its size and takes the faster of its old and new flavours. The
# flavours of a cell share their pin shapes and outline, so no cell moves, no
# wire changes and the parasitics stay valid. A swap that brings a hold path
# under its margin is taken back.

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}
set block [ord::get_db_block]
set stage_start [clock seconds]

set timing_report $build/4_vt_timing.rpt
file delete -force $timing_report
proc note {line} {
  puts "vt eco: $line"
  set file [open $::timing_report a]
  puts $file $line
  close $file
}

# Set the reg_clk chain as the clock match chose
set file [open $::env(JME_CLOCK_SWAPS) r]
set chain 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name suffix
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt eco: no chain buffer $name in the routed design"
  }
  swap_flavour $inst $suffix
  incr chain
}
close $file
note "$chain reg_clk chain buffers set as the clock match chose"

# Read the sign-off's kind of extraction at both corners
foreach corner {ss ff} {
  read_spef -corner $corner $::env(JME_SPEF)
}
proc read_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  note [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
lassign [read_slack "first ECO's layout, sign-off extraction"] setup_slack hold_slack

set setup_margin [setting vt_eco_setup_margin 25.0]
set hold_margin [setting eco_hold_margin 4.0]
note [format "margins: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]

# Note every cell's place, outline and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Setup repair by sizing and swapping alone
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp

# Bring every change back to the cell's own footprint
proc flavour {master} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
    error "vt eco: $master has no flavour suffix"
  }
  return $suffix
}
set swapped [dict create]
set kept_size 0
set put_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "vt eco: repair added $name, which a swap-only ECO may not do"
  }
  lassign [dict get $before $name] x y old_master orient
  set new_master [[$inst getMaster] getName]
  set moved [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]}]
  if {$moved} {
    # A resized cell is shifted or flipped to keep its pins in place: put it back
    $inst setOrient $orient
    $inst setLocation $x $y
    incr put_back
  }
  if {$new_master eq $old_master} {
    continue
  }
  # Keep the faster of the two flavours: SLVT before LVT before RVT
  set suffix [flavour $old_master]
  if {[dict get {R 0 L 1 SL 2} [flavour $new_master]] > [dict get {R 0 L 1 SL 2} $suffix]} {
    set suffix [flavour $new_master]
  }
  set target [regsub {_ASAP7_75t_[A-Z]+$} $old_master "_ASAP7_75t_$suffix"]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $new_master ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $old_master ""]} {
    incr kept_size
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    error "vt eco: no cell $target"
  }
  $inst swapMaster $master
  if {$target ne $old_master} {
    dict set swapped $name [list $old_master $target]
  }
}
note "[dict size $swapped] cells swapped to another flavour, $kept_size resizes taken back to their size, $put_back cells put back in place"

# Take back the swaps on hold paths under the margin, worst first
lassign [read_slack "after the swaps"] setup_slack hold_slack
set rounds 0
while {$hold_slack < $hold_margin && $rounds < 20} {
  incr rounds
  set undone 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] old_master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $old_master]
        dict unset swapped $name
        incr undone
      }
    }
  }
  note "hold round $rounds: $undone swaps taken back"
  if {$undone == 0} {
    break
  }
  lassign [read_slack "after hold round $rounds"] setup_slack hold_slack
}

# List the swaps, and check that the placement is unchanged
set file [open $build/4_vt_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  puts $file "$name [dict get $swapped $name]"
}
close $file
set moved 0
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] x y master orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
if {$moved} {
  error "vt eco: $moved cells moved"
}
note "[dict size $swapped] swaps kept, listed in $build/4_vt_swaps.txt; no cell moved"

report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $timing_report
write_db $build/4_vt.odb
write_def $build/4_vt.def
note [format "finished in %d s, setup %.1f ps, hold %.1f ps" [expr {[clock seconds] - $stage_start}] $setup_slack $hold_slack]
