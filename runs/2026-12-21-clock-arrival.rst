Core port registers against the neighbours' 350 ps (RC-3)
=========================================================

The neighbours balance their clk_core trees to 350 ps, and the data at the east edge is
launched and captured by our core port registers. On the signed layout of f74dfd2 their mean
clock arrival was 274.4 ps at SS (flow/checks/clock_tree.py on the routed database with the flow's SPEF),
75.6 ps early. Outputs then change up to 76 ps before the host's capture edge, and inputs
arrive 76 ps later than their 500 ps budget assumes.

Three causes
------------

The balance step aimed the port registers with M5's wire figures, which read the routed
tree of f74dfd2 34 ps late on average (flow/checks/clock_wire_fit.py against the flow's
SPEF). The registers therefore looked later during the balance than they were after
routing.

The step and the check found the port registers separately, one in Tcl and one in Python.

The step balanced on the late arrival, with the 5% derate, while the check and the SDC's
port reference take the arrival midway between early and late. On the tree of the run at
09e7135 the late arrival ran 7% above the midway. The balance put the port registers at
335.5 ps late, and the check read 308.9 ps. With a 350 ps cap on the late arrival of every
sink, a midway mean of 330 ps would have needed a late arrival near 355 ps at every port
register, so the aim could not be met on mixed bases.

Fix
---

- Clock wires are estimated with 0.0118 kohm and 0.1291 fF per micron during the balance,
  fitted to the routed tree of f74dfd2 and its SPEF (mean error 0.2 ps, every sink within
  8.3 ps).
- The balance step writes port_registers.txt (183 registers: those that drive an output or
  take an input through logic alone, with the first and last flop of each scan chain) and
  the check reads it.
- Both judge the arrival midway between early and late at SS, with the slow scene's paths
  only, since the flow's session also holds the fast corner.
- The whole core tree is raised first by a stage at the clk_core port, in the slowest size
  that keeps every other sink under 336 ps (BUFx3, +16 ps). Then the port registers'
  leaves get BUFx12 stages while their group's mean is under 340 ps, and a stage that takes
  a register over 344 ps is taken out again. Last, those stage buffers are made weaker one
  size at a time within the same ceiling.

Raising the port branches alone would have been the smaller change, but the tree builder
left the earliest sinks near 235 ps, so port registers at 340 ps would have opened the skew
past 80 ps. The root stage moves everything together and keeps the skew, and the early
leaves get a stage of their own below 258 ps (88 leaves in this run) to narrow it further.

Figures
-------

Run at 09e7135 (the balance on late arrivals) and at a12fe0b (the balance as now), on the
same placement of the clean-checkout run, against the layout of f74dfd2. Arrivals at SS
midway between early and late, in ps, unless named.

=======================  ============  =============  =============  ============
figure                   f74dfd2,      09e7135,       a12fe0b,       a12fe0b,
                         routed        tree (CTS)     tree (CTS)     routed
=======================  ============  =============  =============  ============
port registers' mean     274.4         308.9          334.7          333.2
latest core sink         313.0 (late)  314.2          338.9          340.0
skew at SS               52.4 (late)   78.9           68.3           71.9
skew at TT               44.0 (late)   59.9           54.3           55.0
skew at FF               40.2 (late)   50.4           46.7           47.7
latest late arrival      313.0         337.4          364.9          366.9
port mean at TT          200.8         223.1          242.0          244.5
port mean at FF          159.2         174.7          189.3          194.4
=======================  ============  =============  =============  ============

The f74dfd2 column comes from the earlier record of that layout, whose insertion and skew
were taken on the late arrival. On the routed tree of a12fe0b the check passes::

    clock_tree: pass
    ss  clk_core    all   6936  268.1  290.5  340.0  71.9     366.9
    ss        183  333.2   366.9   -16.8

The balance step's own estimate of the port mean was 338.5 ps, and the check read 334.7 ps
on the same tree after timing repair and legalization and 333.2 ps after routing. The
3.2 ps left above 330 ps is less than the estimate's spread per sink (up to 8.3 ps in the
fit), so the margin rests on the mean error of the fit (0.2 ps). The root stage was a
BUFx3 (+16 ps, latest other sink 314.3 to 330.2 ps), 88 early leaves got a stage, and
the port groups took two rounds of stages and then 31 weaker stage buffers. Timing repair
after the tree added 6,878 hold buffers (6,873 at 09e7135) and ended at +22.4 ps of setup
and +17.1 ps of hold on the flow's estimate, and global routing had no overflow (22.2% of
the resources used).

The CTS rows are clock_tree.py on 4_cts.odb with the fitted wire figures set in a scratch
copy of the check (the committed check estimates with the platform's figures before
routing). The routed row is the committed check on the final database with the flow's SPEF,
from the run in the README.

Port reference
--------------

The port budgets in the SDC count from the register whose clock arrival is nearest the mean
over every clk_core register, not from the port registers. On this layout that reference
is 290.5 ps at SS, 59.5 ps before the neighbours' 350 ps, while the port registers' mean is
333.2 ps. Sign-off therefore guarantees the outputs only from 290.5 ps on. The east-edge
slacks on the layout cover the gap (out_ready setup +126.3 ps, output hold +76.4 ps at SS,
+69.3 ps at FF), and the integration notes give these figures. Sign-off's clocks check holds
the 183 port-path registers within 55.6 ps of that mean, and the latest is 49.5 ps from it.

What was not checked
--------------------

- The fitted wire figures come from the tree of f74dfd2. They were not fitted again on the
  new tree.
- TT and FF are not balanced on their own. Their port means follow SS at about 72% and
  56% and are not held to the 350 ps contract, which the specification states at SS.
- The bank clock pins load the tree with the fakerams' typical-only capacitance, so the
  bank arrivals are estimates.
