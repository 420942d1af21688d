# worst paths into the changed registers and overall, one corner a session,
# with sign-off's parasitics of the layout
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(DESIGN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

set delay $::env(REPORT_PATH_DELAY)
set registers [get_cells -quiet $::env(REPORT_REGISTERS)]
puts "changed registers: [llength $registers]"
report_checks -path_delay $delay -to [get_pins -of_objects $registers -filter "direction == input"] \
  -format end -endpoint_path_count 1 -group_path_count 5 -digits 3
report_checks -path_delay $delay -to [get_pins -of_objects $registers -filter "direction == input"] \
  -fields {fanout capacitance slew} -digits 3
report_worst_slack -$delay -digits 3
