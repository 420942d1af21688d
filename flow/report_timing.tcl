# one corner a session, as sign-off times them
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set delay $::env(REPORT_PATH_DELAY)
report_checks -path_delay $delay -format end -group_path_count 3
report_worst_slack -$delay -digits 3
report_tns -$delay -digits 3
report_checks -path_delay $delay -fields {fanout capacitance slew} -digits 3
report_design_area
