# Constraints of bch_decoder in one mode, as read on the final layout

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/bch_decoder_SS.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/bch_decoder_$::env(VIEWS_MODE).sdc
