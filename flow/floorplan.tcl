# Floorplan, macros and pins

source [file join [file dirname [info script]] setup.tcl]

# Outline
# The core holds the scan netlist's cells at 12 lanes (12,744 um2) and the
# macros (19,016 um2) at 62% starting utilisation: 589 rows give 61.95%. With a margin of 2.16 um,
# 10 x rows + 80 sites keep the die at exactly 2:1.
set site_width 0.054
set row_height 0.27
set core_rows 589
set core_sites [expr {10 * $core_rows + 80}]
set core_margin 2.16
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# Find the macros by master, in index order
set block [ord::get_db_block]
proc sram_index {inst} {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[llength $numbers] == 0} {
    return -1
  }
  return [lindex $numbers end]
}
proc srams_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [sram_index $inst] [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set ibc_banks [srams_of $block fakeram_256x128]
set window_srams {}
set queue_srams {}
foreach name [srams_of $block fakeram7_64x256] {
  if {[sram_index [$block findInst $name]] < 0} {
    lappend queue_srams $name
  } else {
    lappend window_srams $name
  }
}
if {[llength $ibc_banks] != 8 || [llength $window_srams] != 4 || [llength $queue_srams] != 1} {
  error "expected 8 IBC banks, 4 window SRAMs and 1 source queue SRAM"
}

# Macro band
# The band sits on a strip of rows that holds the port registers. The macros'
# pins lie on their west edge, so MY turns them east, and each pair faces its
# pins into a shared channel while backs meet across two halos. The channels
# are sized by the pins that face them: the window channel takes four SRAMs'
# read and write data (2,048 pins), the queue channel one SRAM's (512) and each
# IBC channel two banks' (512 on a taller edge). Over a macro M6 is the only
# horizontal layer, so the stacked window SRAMs stand a gap of rows apart, which
# lets window data cross the columns on M2 and M4 too. The rows left east of
# the band hold the result logic next to the res_ and rec_ pins.
# Positions and widths step by 0.432 um in x (sites and M5 tracks) and 2.16 um
# in y (rows and M4 tracks), so every macro pin sits on a track.
set halo 1.08
set strip_height 10.8
set x_step 0.432
set y_step 2.16
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set ibc_width [snap_up 16.72 $x_step]
set sram_width [snap_up 33.25 $x_step]
set sram_height 46.8
set band_bottom [expr {$core_bottom + $strip_height}]
set window_gap [expr {5 * $y_step}]
set upper_bottom [snap_up [expr {$band_bottom + $sram_height + $window_gap}] $y_step]
set back_gap [expr {2 * $halo}]
set window_channel [expr {66 * $x_step}]
set queue_channel [expr {37 * $x_step}]
set ibc_channel [expr {20 * $x_step}]

# West to east: window columns, source queue, then IBC pairs b and b+4
set band {}
lappend band [list [lindex $window_srams 0] MY $sram_width $band_bottom]
lappend band [list [lindex $window_srams 1] MY $sram_width $upper_bottom]
lappend band [list channel $window_channel window]
lappend band [list [lindex $window_srams 2] R0 $sram_width $band_bottom]
lappend band [list [lindex $window_srams 3] R0 $sram_width $upper_bottom]
lappend band [list channel $queue_channel queue]
lappend band [list [lindex $queue_srams 0] R0 $sram_width $band_bottom]
foreach b {0 1 2 3} {
  lappend band [list back $back_gap]
  lappend band [list [lindex $ibc_banks $b] MY $ibc_width $band_bottom]
  lappend band [list channel $ibc_channel ibc$b]
  lappend band [list [lindex $ibc_banks [expr {$b + 4}]] R0 $ibc_width $band_bottom]
}

# Place the macros
set x $core_left
set column_x $x
foreach item $band {
  lassign $item name
  switch -- $name {
    channel {
      lassign $item name width label
      set channel_centre($label) [expr {$x + $width / 2}]
      set x [expr {$x + $width}]
    }
    back { set x [expr {$x + [lindex $item 1]}] }
    default {
      lassign $item name orient width y
      if {$y != $band_bottom} {
        set x $column_x
      }
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      puts [format "macro: %-40s %-8s %2s at %8.3f %8.3f" $name [[[$block findInst $name] getMaster] getName] $orient $x $y]
      set column_x $x
      set x [expr {$x + $width}]
    }
  }
}
if {$x > $core_right + 1e-6} {
  error "macro band overruns the core"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around the macros and place taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Order the ports by query, bus bits from bit 0
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend bits [list -1 $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set names [concat $names [port_bits $pattern]]
  }
  return $names
}

# South edge, west to east, in the neighbouring pipe's order
# The order is fixed, the spacing is not: the fill pins sit under the window
# channel and the source pins under the queue channel, so that their data rise
# straight into the channels rather than running along the strip.
set fill_pins [port_list {ref_valid ref_ready ref_last ref_addr[*] ref_data[*]}]
set seed_pins [port_list {seed_valid seed_ready seed_last seed_data[*]}]
set source_pins [port_list {src_valid src_ready src_last src_data[*]}]
set result_pins [port_list {
  res_valid res_ready res_last res_issue res_data[*]
  rec_valid rec_ready rec_addr[*] rec_data[*]
}]
set south_pins [concat $fill_pins $seed_pins $source_pins $result_pins]

# West edge, north to south, above the macro band
set west_pins [port_list {
  axil_awvalid axil_awready axil_awaddr[*]
  axil_wvalid axil_wready axil_wdata[*] axil_wstrb[*]
  axil_bvalid axil_bready axil_bresp[*]
  axil_arvalid axil_arready axil_araddr[*]
  axil_rvalid axil_rready axil_rdata[*] axil_rresp[*]
  reg_clk reg_rst_n clk rst_n
  scan_en scan_in[*] scan_out[*]
}]

# Check that every port has exactly one edge
set placed_pins [concat $south_pins $west_pins]
if {[llength [lsort -unique $placed_pins]] != [llength $placed_pins]} {
  error "a port is listed twice"
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_pins} {
    error "port [get_full_name $port] has no edge"
  }
}

# Place the south pins on M5 tracks
set south_layer M5
set south_track 0.048
set south_offset 0.012
set dense_step [expr {4 * $south_track}]
set south_first [expr {$core_left + 1.0}]
set south_last [expr {$core_right - 1.0}]
proc on_track {x} {
  return [expr {round(($x - $::south_offset) / $::south_track) * $::south_track + $::south_offset}]
}
proc place_south {names first step} {
  set x [on_track $first]
  foreach name $names {
    place_pin -pin_name $name -layer $::south_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return [expr {$x - $step}]
}
set fill_first [expr {$channel_centre(window) - ([llength $fill_pins] - 1) * $dense_step / 2}]
set seed_end [place_south [concat $fill_pins $seed_pins] $fill_first $dense_step]
set source_first [expr {$channel_centre(queue) - ([llength $source_pins] - 1) * $dense_step / 2}]
if {$fill_first < $south_first || $source_first < $seed_end + $dense_step} {
  error "the fill and source pins do not fit under their channels"
}
set source_end [place_south $source_pins $source_first $dense_step]
set result_first [expr {$source_end + $dense_step}]
set result_step [expr {floor(($south_last - $result_first) / ([llength $result_pins] - 1) / $south_track) * $south_track}]
place_south $result_pins $result_first $result_step
set south_step $result_step

# West pins run on M4 tracks from the top of the core down to the band
set west_layer M4
set west_track 0.048
set west_offset 0.012
set west_first [expr {$core_top - 1.0}]
set west_last [expr {$upper_bottom + $sram_height + 2 * $halo}]
set west_step [expr {floor(($west_first - $west_last) / ([llength $west_pins] - 1) / $west_track) * $west_track}]
set y [expr {floor(($west_first - $west_offset) / $west_track) * $west_track + $west_offset}]
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_step}]
}
puts [format "pins: %d south, fill and source at %.3f um and results at %.3f um, %d west at %.3f um" \
  [llength $south_pins] $dense_step $south_step [llength $west_pins] $west_step]

# Swap in scan flops and build the power grid
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# Report the starting utilisation
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "utilisation: cells %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
