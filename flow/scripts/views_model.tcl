# Timing model of bch_decoder at one corner

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
set spef $::env(VIEWS_DIR)/bch_decoder_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The SDC times the design while it finds its reference registers, and
# write_timing_model kept part of that state: at SS every clock-to-output
# arc came out 14 ps later than the flat path (out_valid 427.3 ps against
# 413.5). Reading the SPEF again clears it.
read_spef $spef

set body $::env(VIEWS_WORK)/bch_decoder_$corner.lib
write_timing_model -library_name bch_decoder_$corner -cell_name bch_decoder $body

# Generator line
set input [open $body]
set text [read $input]
close $input
set output [open $::env(VIEWS_DIR)/bch_decoder_$corner.lib w]
puts $output "/* bch_decoder timing model at $corner, written by flow/scripts/views_model.tcl (make views) from the final database */"
puts -nonewline $output $text
close $output
