# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops
# Flops with Q get an inverter on D, since every ASAP7 scan flop has only QN.
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_(.+)$} $master -> edge inverted drive vt]} {
    lappend plain_flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt [expr {$inverted eq ""}]]
  } elseif {[regexp {^(DFFASR|DHL|DLL|SDF)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

# Replace each flop by its twin under the same name
set inverters 0
foreach entry $plain_flops {
  lassign $entry inst twin_name needs_inverter
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan flop $twin_name is not loaded"
  }
  set name [$inst getName]
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_pin [expr {$needs_inverter ? "Q" : "QN"}]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  if {$needs_inverter} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_invert]
    set inverted_data [odb::dbNet_create $block ${name}_scan_data]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    set data $inverted_data
    incr inverters
  }
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
}
puts [format "scan swap: %d flops, %d with an inverter on D" [llength $plain_flops] $inverters]
