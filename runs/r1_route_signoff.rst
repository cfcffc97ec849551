Run R1: first route and whole sign-off at 80 L1 entries
=======================================================

The committed design (RTL frozen at ``d63b059``, flow at ``0eb9932``) went
from synthesis to GDS and views in about 6 minutes on 8 threads, and then
through one whole sign-off run.

=========================  ==========================================
stage                      figures
=========================  ==========================================
clock tree                 setup +3.4 ps at SS, hold +9.3 ps at FF
global route               setup +8.2 ps, 2,809 tracks over the adjusted
                           capacity (every such edge still had free tracks)
detailed route             setup +10.4 ps, hold +9.2 ps, 0 violations
final                      90,172 cells, 12,800 um2, 463,950 fill cells
=========================  ==========================================

Sign-off passed lock, size, design, bench, placement, coverage, grid,
crossings, equivalence, LVS, macros, the RTL comparison, parasitics,
electrical, slack (36 items over both modes and three corners), corners,
routing and mutants. It failed:

* ``structure``: six constant outputs (bit 3 of the ports' fault codes,
  which only the token sequencer's codes use on the completion port, and
  the three low bits of the 8-byte aligned ``dc_req_paddr``) and 22 unread
  inputs (the byte offset of ``apb_paddr``, ``apb_penable`` and the ignored
  page-table entry bits). Each is by design, so each now has an ``[[allow]]``
  entry with its reason.
* ``gatesim`` on the final netlist, ``power`` and ``ir``: the bench checked
  ``scan_out`` for zero in every cycle, and on the stitched netlist the
  chains' last flops drive it. Scan outputs are inserted ports, so the
  bench no longer checks them.
* ``drc``: 297 markers of ``M6.W.2`` (M6 at most 0.64 um tall) in the
  sampled windows. The core grid's via stack from the M5 straps to the
  1.6 um M8 straps left M6 pads 0.046 x 1.574 um. The stack is now limited
  to six rows of cuts, which leaves pads 0.454 um tall.

The DRC fix moved the routing enough that the next run's global route read
-119.8 ps of setup (R2 below), on the nets from the L2 macros' outputs to
the capture registers.
