`verilator_config
// bits 63:56 of a state-memory row are 0 by the memory layout and are not read
lint_off -rule UNUSEDSIGNAL -file "*/chien_loader.sv" -match "*state_rdata*"
