# Power grid on M1 to M7

# Strap pitches
# The densest load is a 256x64 bank, 3 mW at 0.7 V on 16.72 x 42 um, so
# J = 6.1 uA/um2; the Chien region is sized at the same density. With the
# platform's RC at these widths (M1 and M2 rails together 27.9 ohm/um, M5
# 3.9, M6 1.3; 8 to 17 ohm a cut), the worst drop on one rail is
#   M6 between M7 straps    J p6 r6 p7^2 / 8     5.1 mV
#   M5 between M6 straps    J p5 r5 p6^2 / 8     1.9 mV
#   rails between M5 straps J 0.54 r p5^2 / 8    0.3 mV
#   V6, V5 and V2 to V4     at each crossing     4.4 mV
# about 12 mV, or 1.7% of the supply against the 3% limit. Halving p5 or p6
# gains less than a millivolt each, while these pitches leave signals about
# 90% of M5, 92% of M6 and 93% of M7 tracks over the Chien region.
set m5_pitch 5.4
set m6_pitch 10.8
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
