# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, mesh on M8 and M9
# Nothing is drawn on M3 to M7 but the landing shapes of the via stacks, which
# are as wide as the M9 strap, so the straps stay narrow to leave the vertical
# tracks free. The M9 pitch stays under the rail length in a macro channel
# (9.9 um), so a strap of each net crosses every channel and every macro. The M8 straps run midway between two rails and stay thin, because a
# stack cannot pass through an M8 strap or within about 60 nm of one, and a
# rail under or beside a strap would lose every stack along its length.
set rail_width 0.018
set m9_width 0.4
set m9_pitch 8.64
set m8_width 0.08
set m8_pitch 10.8
# The offset gives the strap's centre line, not its edge: a strap 40 nm off the
# midpoint puts its V8 cuts and edge inside the spacing of the next rail's stack.
set m8_first [expr {10 * 2 * $row_height + 1.5 * $row_height}]
set m8_net_step [expr {20 * $row_height}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_net_step - $m8_width}] \
  -offset $m8_first -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 2.0

# Join the layers
# Stacks stay two cuts wide to leave the vertical tracks of M3, M5 and M7 free.
# The cut pitch keeps V6 and V8 apart as the deck asks.
set cut_pitch 0.114
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Join every SRAM's M4 supply stripes to the M9 straps over it
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -halo $halo
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $cut_pitch -max_columns 2

pdngen
