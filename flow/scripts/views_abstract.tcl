# Abstract view of bch_decoder

read_db $::env(VIEWS_DB)

# Every layer that the block draws on is blocked over the whole block, so the
# top routes around it and reaches the pins from the block's edge. The pins
# keep the shapes that the flow placed, the supply pins are the M7 straps.
set body $::env(VIEWS_WORK)/bch_decoder.lef
write_abstract_lef -bloat_occupied_layers $body

# Generator line
set input [open $body]
set text [read $input]
close $input
set output [open $::env(VIEWS_DIR)/bch_decoder.lef w]
puts $output "# bch_decoder abstract, written by flow/scripts/views_abstract.tcl (make views) from the final database"
puts -nonewline $output $text
close $output
