Early clock-to-output of the timing models
==========================================

The block's Liberty models are written by write_timing_model, one corner a session, from
the functional constraints without the port driving cell. views_check times the out_valid
clock-to-output through each model and through the flat final database. In the signed run
at b7b0c61 the late figure agreed within 0.4 ps, but the early figure of the model was
later than flat at every corner, so a top that times output hold from the models reads
too much margin::

    SS output_early: flat 472.00 model 499.05 difference +27.05
    TT output_early: flat 339.27 model 356.96 difference +17.69
    FF output_early: flat 263.25 model 275.52 difference +12.27

Cause
-----

write_timing_model gives each output one timing group (rising_edge, one table each for
rise and fall), and builds it from the late path. A reader of the model therefore takes
the late table for its min paths too, and the model's early figure is just the smaller of
the rise and fall tables (499.05 against 499.81 ps at SS).

The flat early path is faster even without derates. The ASAP7 cell libraries give input
pins a capacitance range (BUFx3 A: 0.4527 to 0.6079 fF), and OpenSTA times min paths with
the low end. On the out_valid path at SS this lowers the clock port's load from 0.80 to
0.64 fF and the register output's from 7.15 to 6.10 fF. The clock reaches
u_output.out_valid at 313.64 ps early against 330.71 late, and the register, inverter and
output buffer take 10.3 ps less.

We checked this by removing every capacitance range from copies of the SS cell libraries
and timing the flat database again. The flat early arrival then rose from 472.00 to
499.39 ps, equal to the late fall arrival, and the late arrival stayed at 500.19 ps.

Ruled out:

- Derates. The model's late arc equals the flat late arrival without derates, although the
  model was written with the SDC's 0.95 and 1.05 loaded, so write_timing_model leaves
  derates to the reader (this comes from the figures; the tool's source was not read).
- CRPR, which is zero on these paths: with a zero output delay there is no capture clock
  path.
- The flat reference, which is OpenSTA's own min analysis, as a flat top or sign-off
  performs it.

Fix
---

flow/scripts/views_model.tcl now removes the derates after writing the model, measures the
early and late arrival of each output for each clock and edge at the SDC's 5 fF, and adds a
second rising_edge group to every output: the late table moved by the early-late
difference. The second group carries sdf_cond "early". Without it OpenSTA drops the group as
a duplicate, and with a when condition it overrides the late arc:

===================================  ============  =============
second group on out_valid (SS)       late (ps)     early (ps)
===================================  ============  =============
none (the model before)              499.81        499.05
the same table again                 499.81        499.05
the early group placed first         471.66        471.66
with a when condition                471.66        471.66
with timing_sense or min_delay_arc   499.81        499.05
with sdf_cond (kept)                 499.81        471.66
===================================  ============  =============

The models in views/ were written again from the final database of b7b0c61 with this
script. Their earlier content is unchanged, and each gains 109 early groups. views_check
now holds the early output to 5 ps, as it holds the other three figures:

======  =====================  =================  =================  ==================
corner  output early before    output early now   output late        setup and hold
======  =====================  =================  =================  ==================
SS      +27.05                 -0.34              -0.38              +0.00
TT      +17.69                 -0.33              -0.37              +0.00
FF      +12.27                 -0.34              -0.38              +0.00
======  =====================  =================  =================  ==================

Differences are model minus flat, in ps, from views_check at accf1be on the final database
of b7b0c61. The check passed at every corner, and its bad case, which now also removes
the early groups of out_valid, failed with exit 1 and reported them (+27.05 ps at SS)
with the four faults it planted before.

Not checked
-----------

- Only OpenSTA was tried as a reader. sdf_cond "early" is not a real SDF condition, and
  another timer may treat the two groups differently. A separate min library, read with
  read_liberty -min, is the common alternative and was not tried.
- The difference is fitted at 5 fF, so at other loads the early table keeps the late
  table's slope, and the early transitions are the late ones (flat min and max slew at
  out_valid differ by 0.1 ps).
- views_check compares out_valid alone. In a separate session on the same database (zero
  output delay, 5 fF on every output), the early arcs of all 109 clocked outputs lay 0.2
  to 2.3 ps earlier than flat at each corner, the side that is safe for hold. That
  session is not a committed check.
