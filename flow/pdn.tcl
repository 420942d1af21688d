# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]

# The chip's TopMetal2 grid feeds each rail at one sixth, one half and five
# sixths of the width, on the north and the south edge.
set taps [list [expr {$die_width / 6}] [expr {$die_width / 2}] [expr {5 * $die_width / 6}]]
set spine_width 20.0
set spine_spacing 4.0
set strap_width 4.0
set strap_pitch [expr {$die_width / 12}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Metal1 rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 spines under the taps, VDD west of VSS; an offset places a
# strap's centre line. The spines run out to the edge, where the grid makes
# them the block's supply pins.
foreach tap $taps {
  set offset [expr {$tap - $core_x - ($spine_width + $spine_spacing) / 2}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $spine_width -spacing $spine_spacing \
    -pitch $die_width -offset $offset -number_of_straps 1 -extend_to_boundary
}

# TopMetal1 straps midway between the spines
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $spine_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2 - $core_x - ($strap_width + $spine_spacing) / 2}]

# A via stack as wide as a spine would block every vertical track of Metal2 to
# Metal5 under it at each rail, so the stacks keep to four columns of cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps over each SRAM cross its Metal4 supply pins, VDD! and VSS! in
# the periphery band and VDDARRAY! over the array; a 12 um pitch puts both nets
# in the 19 um array band of the 64x64 macro, in either orientation, and the
# offset keeps every strap clear of the ends of the bands.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 7.4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
