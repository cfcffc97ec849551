Run R8: threshold recovery on the routed database
==================================================

Cause
-----

Synthesis left 6.0% of the cells on SLVT, and the R6 netlist had 18.8%
(16.8% after placement, 19.9% after the clock tree). The router's repair
sizes all cells together before detailed routing, for slack and area,
whichever ends fail (its message ``RSZ-9969``): the placement repair started
from 237 failing ends and changed the threshold of 66,820 cells, and the
repair after the tree changed 47,868 with 11 failing ends. Most of those
cells are on paths that have slack once the block is routed. Leakage at SS
is several times that at TT, and on SLVT far more than on LVT or RVT.

Fix
---

A stage between the ECO and the finish (``make vt``; ``flow/vt.tcl``,
``flow/vt_hold.tcl``, ``flow/swap.tcl``, ``flow/slow_report.tcl``) moves
cells one threshold up, SLVT to LVT and LVT to RVT, by slack:

* Only pairs of masters with the same size, pins and routing obstructions in
  the three LEF files are swapped, so no wire changes. All 400 pairs of the
  kit match, and the stage checks this on every run.
* Clock buffers, clock gates, the macro clock buffers and every register keep
  their threshold, so insertion delays and port skew stay as routed.
* In a session with the slow corner alone, cells are swapped in batches of
  2,000, most slack first. Any end that falls below ``vt_setup_margin``
  (15 ps, or the slack before the stage where that is less) takes the batch's
  cells on its path, and the other loads of its nets, back. New slew or load
  violations take their drivers back.
* A session with the fast corner alone makes the same moves and takes back
  any that lower hold at a port path or below the ECO's margin.
* Setup and leakage at SS are reported before and after, in slow-only
  sessions (``figure 7_eco`` and ``figure 8_vt`` lines in
  ``build/pnr/8_vt_slow_before.log`` and ``8_vt_slow.log``).

Each session reads the extracted parasitics back from SPEF: straight after
extraction in the same session the router's timer read 83.8 ps of setup and
-16.6 ps of hold on the R6 database, against 55.2 ps and 9.1 ps from the
SPEF. The stage times each corner alone because with both corners loaded the
port budgets take another reference register, and output paths read up to
8 ps better than sign-off reads them.

A repair setting that keeps SLVT out before routing was tried at placement
only: the router's option to give spare slack for area and power gave 12.3%
SLVT after placement against 16.8%, but placed setup fell from +40.2 to
+13.3 ps. It was not carried on; the stage after routing does the work on
paths whose slack is known.

Results
-------

T5 is the stage on a copy of the R6 database, with a 10 ps margin; R8 is the
layout of release 1.1, where the stage runs in the flow with a 15 ps margin.

==========================================  ========  ========  ==========  ==========
figure                                      R6        T5        R8 before   R8 after
==========================================  ========  ========  ==========  ==========
SLVT share of the routed cells              18.8%     3.6%      19.2%       4.0%
cell leakage at SS (uW)                     1,736.7   852.7     1,651.9     832.3
macro leakage at SS (uW)                    4,124.8   4,124.8   4,124.8     4,124.8
setup at SS, slow corner alone (ps)         +55.2     +10.0     +48.0       +14.7
hold at FF, fast corner alone (ps)          +9.1      +9.1      +4.7        +4.7
port path hold at FF, fast corner (ps)      +9.1      +9.1      +8.5        +8.5
router DRC, slew and load violations        0         0         0           0
==========================================  ========  ========  ==========  ==========

In R8 the stage moved 12,364 cells up from SLVT and left 17,240 cells on RVT
that were lower before; 31,332 logic cells were candidates, and 1,356 clock
network cells and the 12 drivers of station-to-station runs that are not
already RVT were kept. Excerpt of ``build/pnr/8_vt.log`` and
``8_vt_hold.log``::

    vt: 400 master pairs alike in size, pins and routing obstructions, 0 differ
    vt: before, setup 48.0 ps, 0 slew and load violations
    vt: 31332 logic cells can move up, 1356 clock network cells and 12 drivers of kept nets stay
    vt: 12364 cells moved up from SLVT, 17240 now RVT that were lower
    vt: hold 4.7 ps, port path hold 8.5 ps, 0 of 1581 endpoints lower than before, 44 moves taken back
    figure 8_vt cell_leakage_slow_uw 832.3

The port path hold of this table is the router's timer with the fast corner
alone; OpenROAD reads +7.0 ps on the same database (``make port-budget``),
since the two timers take different reference registers for the port
budgets (``tools/README.rst``).

The drivers of the runs were not kept out in the first version of the stage.
There it moved the ``NOR2x2`` that drives the run of ``ctrl[11]`` from SLVT
to LVT, and sign-off read 329 ps of slew at the end of the run against the
320 ps limit, where the router's timer read it within (run R9,
``r9_r11_signoff.rst``).

Cell leakage at SS falls by 52.1% from R6 (1,736.7 to 832.3 uW; the target
is 30%). With the macros, whose typical-only views leak a fixed 4.1 mW at
every corner, the block's leakage at SS falls by 15.4% (5,861.5 to
4,957.0 uW). At TT, where the workload's power is read, the cells leak about
a tenth of a milliwatt, so the stage moves the sign-off power figure very
little (``r8_area_power.rst``).

Not checked: a rule on the spacing of threshold implants, for which the kit
has no deck beyond the router's.
