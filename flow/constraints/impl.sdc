# bch_decoder implementation constraints for the flow (ps, fF)

# ORFS reads the synthesis clock period from this file's text.
set clk_period 1111

# The functional constraints, with scan_en left free: the flow then also
# repairs the shift paths (scan_en into the flops and clock gates, and the
# hold of every scan input), which sign-off times in shift.sdc. This file is
# for the flow only; sign-off reads func.sdc and shift.sdc.
source [file join $::env(FLOW_DIR) constraints func.sdc]
unset_case_analysis [get_ports scan_en]
