# Parasitics of bch_decoder at one corner

read_db $::env(VIEWS_DB)

# The kit has one set of extraction rules, which every corner reads
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/bch_decoder_$::env(VIEWS_CORNER).spef
