Trial synthesis and the choice of L1_ENTRIES
============================================

The first complete RTL was synthesized at the slow corner before it was
committed (working copy, L1 DTLB at 64 entries), and again at 32 and 80
entries to size the design against the planned 80,000 cells.

==========  ======  =====================  ======  =====  =================
L1_ENTRIES  cells   cells without buffers  flops   SLVT   estimated slack
==========  ======  =====================  ======  =====  =================
32          42,819  42,762                 9,954   3.8%   +2 ps
64          57,472  57,343                 12,643  5.7%   0 ps
80          66,617  66,357                 13,988  7.4%   +1 ps
==========  ======  =====================  ======  =====  =================

Each entry adds about 570 cells (three 36-bit comparators, the entry's
flops and its share of the select trees), so the plan's 80,000 would need
about 103 entries, outside the range of 24 to 80. We set ``L1_ENTRIES`` to
80, the allowed value nearest the estimate, and did not pad the design.
Scan, the clock tree and repair add about 15% in layout (run T3), which
brings the block to about 77,000 cells.

The synthesizer's estimate met the clock with under 2 ps on its tightest
paths (token state to the miss-queue entry state, the lookup cycle of port
0, and the L2 result to the completion fault). Its own per-unit table times
high-fanout nets without buffers and reads far too pessimistic, so we used
it only to rank units: the lookup ports and ``l1_dtlb`` first, then the
walk sequencer and the miss queue.

Not checked here: placed timing (run T2), hold and the fast corner.
