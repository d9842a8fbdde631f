Scan enable and scan inputs by mode
===================================

In func the constraints gave scan_en an input delay against clk_core and nothing more, so
sign-off timed it as a synchronous input into every scan flop's SE pin and every clock
gate's test enable, in both clock domains. The worst setup path of the layout signed at
f74dfd2 ran from scan_en to a clock gate's test enable (+29.5 ps at SS), and the worst
hold path from scan_in[2] into a scan flop's SI pin (+10.6 ps at FF). Both pins are
static in operation, so that margin was spent on paths that never toggle there.

Constraints
-----------

- func.sdc holds scan_en at 0 by case analysis, as scan_mode already was. Every scan flop
  then takes D and every clock gate follows its enable. The input delays of scan_en,
  scan_mode and the scan inputs stay, since the specification's port budgets name them.
- shift.sdc is unchanged: scan_en and scan_mode at 1, both clocks at 10 ns.
- The flow reads impl.sdc, which sources func.sdc and takes the case analysis off scan_en
  again (unset_case_analysis). Repair then still sees the shift paths, at the functional
  period, which is stricter than the 10 ns of shift. Sign-off never reads impl.sdc.

Worst paths
-----------

flow/scripts/worst_paths.py writes the worst setup and hold path of each mode over SS, TT
and FF from the sign-off command's timing reports. runs/2026-12-21-paths-before.txt holds
them for f74dfd2 and runs/2026-12-21-paths-after.txt for the run at a12fe0b.

==============  ===============================  ==================================
path            f74dfd2 (scan_en free in func)   b7b0c61 (scan_en at 0 in func)
==============  ===============================  ==================================
func setup      +29.5 ps, SS: scan_en to the     +23.4 ps, SS: u_chien.g_slot[7]
                test enable of                   active[11] to u_chien.zero_sum[105]
                u_bm.u_clock_gate.u_icg_clone_3
func hold       +10.6 ps, FF: scan_in[2] to the  +6.7 ps, FF: scan_in[1] to the SI pin
                SI pin of u_syndrome.row_data    of u_nested.synd[170]
shift setup     +197.0 ps, SS: rst_ch_n to       +175.4 ps, SS: rst_ch_n to
                u_ingest.u_fifo.mem              u_ingest.u_fifo.mem[10][9]
shift hold      +10.6 ps, FF: as func hold       +6.7 ps, FF: as func hold
==============  ===============================  ==================================

Timed endpoints fell from 38,016 to 30,766 with the case analysis, since the SE pins and
clock-gate test enables are no longer timed in func.

The scan inputs still reach the SI pins in func. With SE at 0 the scan flop selects D, but
the Liberty's setup and hold checks at SI carry no condition, so sign-off still times them,
and the worst hold path of both modes is such a path (+6.7 ps at FF, against +10.6 ps at
f74dfd2, on a different layout). It is static in operation and harmless there, but it is
the tightest margin of the block and it is open: a constraint for the scan inputs in func
(an exception from scan_in with its reason, which the exceptions check must accept, or
leaving their hold to shift alone) was not tried in this run. The shift-mode hold on the
same pins is real, since in shift the scan inputs do toggle, and it is the same path.
