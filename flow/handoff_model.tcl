foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(DESIGN_SPEF)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(TIMING_MODEL)
