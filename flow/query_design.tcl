read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
      [$inst getName] [$master getName] $width $height]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
  if {[string match {sg13g2_*df*} [$master getName]]} {
    incr flops
  }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_area_delta [expr {[master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1]}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}

set out [open $::env(DESIGN_JSON) w]
puts $out [format "{\n\"cell_area\": %.3f,\n\"flops\": %d,\n\"scan_area_delta\": %.3f,\n\"macros\": \[\n%s\n\],\n\"ports\": \[\n%s\n\]\n}" \
  $cell_area $flops $scan_area_delta [join $macros ",\n"] [join $ports ",\n"]]
close $out
