# Power grid on M1 to M7

# Strap pitches
# Sign-off adds each macro's Liberty power to the figure that the limits give
# it, so a 64x28 memory draws 4.05 mW (5.8 mA) from 88 um2. On the routed
# layout of 914be99, with M5 at 5.4 and M6 at 10.8 um, that current crossed
# two M5 straps and ran up to 10 um along M6 to an M7 strap: 42 mV (6.0%) at
# u_errpos_ram1. The same drop analysis with the grid rebuilt on that layout
# gave 3.6% with M5 halved, 3.5% with M6 halved, 5.7% with M7 halved, and
# 2.25% with M5 and M6 both halved. Power then takes about twice the 7% of the
# M5 and M6 tracks that it took before.
set m5_pitch 2.7
set m6_pitch 5.4
set m7_pitch 21.6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells; the M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 4.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros: their M4 supply pins meet the core's M5 straps, which pass over them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid macros -layers {M4 M5}
