Trial layout at 64 L1 entries
=============================

The layout flow was first run on the 57,472-cell netlist of the trial
synthesis (working-copy RTL, ``L1_ENTRIES`` = 64), with the clock at
833.33 ps from the start.

Placement (T2)
--------------

The floorplan came out at 236.8 x 197.4 um (1.200:1) with 61.9%
utilization, macros included. The check script passed all 12 items. Scan
swapped 12,640 flops and kept the three synchronizer first stages; the
chains came to 15 of 836 or 837 flops on ``clk`` and one of 87 on ``pclk``.

=====================  =================
unit                   worst slack (ps)
=====================  =================
lookup_port            +42.7
l1_dtlb                +53.5
miss_queue             +47.6
l2_tlb                 +73.2
walk_sequencer         +59.8
token_sequencer        +68.2
=====================  =================

The lookup cycle (DR-7) had +42.7 ps on port 0, +57.9 on port 1 and +51.3
on port 2. The worst path from the L2 way capture registers (DR-10) had
+148.7 ps.

Two attempts failed and decided settings:

* The timing repair gave up early and left placed WNS between -90 and
  -175 ps on the same netlist. A repair setting that keeps it working on
  reachable endpoints (kept with the other tool settings) brought three
  runs at different densities to between 0 and -6.6 ps.
* A region that held the port registers inside the middle 100 um of the
  west edge made WNS -315 ps, because it pulled the L1 search logic apart
  from its registers. The AGU pins stay in the middle 100 um; the region was
  dropped.

Route (T3)
----------

The same database went through the clock tree, global and detailed routing
and the ECO stage. Global routing reported 716 overflows but detailed
routing finished with 0 violations. Setup slack at SS was +24.9 ps after
routing, and hold at FF +8.8 ps. 75,030 cells, 11,073 um2 of cell area.

Not checked: sign-off timing with extracted parasitics, IR drop, DRC and
LVS of the GDS. These figures rest on the macros' typical-only views with
the 10% derate, so they are estimates.
