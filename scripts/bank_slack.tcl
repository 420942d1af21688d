# worst setup slack at the data input of every functional flop, one corner
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(DESIGN_SPEF)] 1]
read_spef $::env(DESIGN_SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}

set out [open $::env(SLACK_FILE) w]
puts $out "flop\tdata_slack_ns"
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match sg13g2_*dfrbpq* $master]} {
    continue
  }
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    continue
  }
  set data [get_property [get_pins $name/D] slack_max]
  puts $out "$name\t$data"
}
close $out
