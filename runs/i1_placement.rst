Run I1: full design placed at 80 L1 entries
===========================================

The committed RTL with ``L1_ENTRIES`` = 80 went through synthesis,
floorplan, scan swap and stitch, and timing-driven placement on a clean
checkout of commit ``6ea8005`` (the CI command, 8 threads).

===========================  ================================
figure                       value
===========================  ================================
synthesized cells            67,622 (SLVT 6.0%)
placed cells                 78,008 (SLVT 13.6%)
die                          242.0 x 201.7 um, 1.200:1
utilization                  62.0% at the floorplan, 65.8% placed
scan                         14,288 flops in 15 chains of 946 or 947 on
                             ``clk`` and one of 87 on ``pclk``
placed WNS / TNS (SS)        0 / 0 ps, worst slack +58.1 ps
lookup cycle (DR-7)          +76.8, +74.0, +65.1 ps on ports 0, 1, 2
L2 convergence (DR-10)       +179.3 ps from 2,292 way capture registers
===========================  ================================

Against the trial at 64 entries (T2) the die grew from 236.8 x 197.4 um
to 242.0 x 201.7 um for the larger L1, and the lookup cycle kept its
margin. The floorplan check passed all 12 items.

Timing here uses ideal clocks and placement parasitics; the clock tree and
extraction come later. Hold was not checked.
