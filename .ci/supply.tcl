# Supply check of the legalized global placement, with the flow's own hook

read_db $::env(LEGAL_DB)
source flow/scripts/power_check.tcl
