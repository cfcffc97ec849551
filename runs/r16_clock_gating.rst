Run R16: clock gating of release 1.3
=====================================

Release 1.3 takes the release 1.2 ECO and the bench fix into the RTL and
brings the standard-cell power of the workload run to at most 36.45 mW and
the routed hold cells to at most 3,000 (the two rows that release 1.1 left
in ``signoff/pending``). The plan is in *Axbridge-TLB specification*,
section "Clock gating (release 1.3)", and its review in *Axbridge-TLB design
review*, section "Release 1.3: clock gating".

Step 0: run R15
---------------

Commit ``d2423ff`` applies the ECO's RTL patch to ``rtl/`` and its test
patch to ``tb/``, ``model/`` and ``tests/cases/``; ``signoff lock`` passes
with them. ``make finish gds views THREADS=8`` with the release 1.1 flow
unchanged (3 min 10 s), then ``signoff run ... --only power`` and
``make census`` on that layout, gave the first row of the table below.
Sign-off's power report by instance placed the power of the registers clocked
every cycle as the plan's table gives it (the L2 ways' write-data registers
2.26 mW, their captured data words 0.80 mW, the feedthrough stations
1.66 mW).

Trials
------

Each trial is ``make finish`` from synthesis at a fixed thread count, in a
scratch checkout where the table says so, judged on the flow's figures after
routing, the census of hold cells (``make census``) and, for the power,
sign-off's ``power`` check alone (``signoff run ... --only power``): clock,
sequential and combinational groups of the workload run at TT, in mW.
Leakage is the flow's cell leakage at SS after threshold recovery
(``figure 8_vt cell_leakage_slow_uw``); setup and hold are the flow's
``figure 6_final`` (SS and FF).

=====  ===========================================  ======  =====  =====  =====  =====  =====  ======  =====  =====
run    layout                                       cells   hold   clock  seq.   logic  total  leak.   setup  hold
                                                            cells                              (uW)    (ps)   (ps)
=====  ===========================================  ======  =====  =====  =====  =====  =====  ======  =====  =====
R15    release 1.3 RTL, release 1.1 flow (8 thr.)   81,462  2,681  6.30   14.33  17.95  38.59  804.0   +13.1  +5.0
T9a    R15 with the 36 L2 gates in the RTL          82,776  (1)    5.81   11.49  18.05  35.35  1034.1  +15.0  +5.0
T9b    T9a with the enables gated in synthesis      75,783  4,048  6.89   8.85   18.81  34.55  1000.2  +11.7  +4.5
       (273 inferred gates; 6 threads)
T11    T9b with the macro taps from their driving   75,472  2,793  6.90   8.85   18.77  34.52  1018.5  +14.9  +5.0
       registers and a 90 ps lead
T12    T11 with the whole tree in LVT               77,519  4,700  --     --     --     --     567.2   -3.3   +3.3
T13    T11 with the gates' own trees in LVT         75,728  2,966  6.82   8.85   18.49  34.16  625.0   +15.0  +4.8
T14a   T13, station 1 at most 24 ps ahead (7 thr.)  75,723  3,287  --     --     --     --     661.4   +11.3  +4.6
T14b   T13, station 1 at most 20 ps ahead (7 thr.)  75,482  2,898  --     --     --     --     650.4   +6.4   +5.0
T15    T13 with release 1.1's pins                  76,866  3,840  --     --     --     --     620.1   +14.5  +5.0
T16    T15, each gate's flops in a row on the       73,743  2,068  5.68   8.89   18.34  32.91  679.0   +6.8   +5.3
       scan chains
T17    T16, a buffer driving each control-bit run   75,756  2,234  6.50   8.86   18.35  33.70  614.7   +2.5   +5.1
T18    T17, port paths repaired to 5 ps more hold   76,038  2,348  6.49   8.87   18.43  33.79  660.2   +9.9   +4.9
=====  ===========================================  ======  =====  =====  =====  =====  =====  ======  =====  =====

(1) Not counted in whole; the census's first rows were 1,152 hold cells on
the write data into the macros and 1,120 on L1 scan links. T13's power is
from sign-off's ``slack,clocks,electrical,power,goals`` run on that layout
(``--only``, 30 min, of which 23 in the clock check), with setup +13.3 ps at
SS, hold +1.4 ps at FF and port skew 23.1 ps.

What each trial showed:

* T9a: the RTL gates alone took 2.84 mW off the registers, but hold repair
  put about 1,150 cells on the ways' write data into the macros. At FF the
  gated write-data registers came within 10 to 20 ps of their macros' clock,
  whose tap was counted from the nearest free leaf; at the tree stage their
  hold slack at the macro pins spread from -100 to +100 ps. Cells (82,776)
  and leakage were over their targets.
* T9b: synthesis gated 2,102 more register bits behind 273 gates, as in T7b
  of *Run R8*. Registers fell to 8.85 mW and the synthesized cells from
  67,759 to 62,782; the clock network rose by 1.1 mW for the gates' trees.
* T11: each macro's clock tap is now counted from the earlier of the nearest
  free leaf and the earliest register that drives the macro, with a 90 ps
  lead in place of 60 (``flow/cts.tcl``, ``flow/config.tcl``). Hold cells
  at the macros fell from 1,356 to 82 and the global-route hold TNS from
  -1,687 to -704 ps. Cell leakage at SS stayed at 1,018.5 uW, over the 874
  uW bound: the 389 gates' own trees, each rooted in a ``BUFx16f``, are SLVT
  and took the clock network's leakage at SS from 314 to 524 uW.
* T12: the whole tree in LVT brought leakage to 567 uW, but the longer
  insertion raised the hold cells to 4,700 and left the flow's final setup
  at -3.3 ps. Stopped there.
* T13: only the buffers behind the gates move to LVT once the tree is built
  (1,265 buffers); the free tree that the port budgets rest on keeps SLVT.
  Leakage 625.0 uW, hold cells 2,966, power 34.16 mW.
* T14a and T14b bound station 1 at 24 and 20 ps ahead of the mean, because
  the project's clock report read T13's station 1 at -43.7 ps. Both changed
  the station's leaves but neither the hold cells nor setup converged (3,287
  and 2,898 hold cells, setup down to +6.4 ps), and the report read the same
  -43.7 ps on all three layouts. Sign-off's clock check then read T13's port
  skew as 23.1 ps, and the report's own fault was found (design review CG-2:
  its extracted wires were timed without going through a SPEF). The bound
  stays at 28 ps.

* T15: placed afresh on the gated netlist, 1,085 of the 1,685 pins had
  moved from release 1.1's places in T13 (the LEF abstract and pin listing
  differed), where the release keeps release 1.1's pins. The floorplan now
  places every pin but the feedthrough's at its rectangle in release 1.1's
  LEF abstract (``flow/pin_plan.txt``, generated by ``scripts/pin_plan.py``
  from tag ``v1.2``'s rebuilt LEF, which equals release 1.1's byte for
  byte). LEF and pin listing then equal release 1.1's, but the hold cells
  rose to 3,840, 759 of them on L1 scan links.
* T16: the scan stitch keeps the flops behind each clock gate in a row on
  the serpentine, so that a chain link meets the skew between two gates'
  branches only once per gate: hold cells 2,068, and none of the census's
  eight largest groups on a scan link (all eight at ports), and 73,743
  cells. The LEF abstract and pin listing equal release 1.1's. The flow's
  final setup figure, +6.8 ps on ``agu2_resp_paddr[42]``, is the layout
  tool's reading of the output's reference edge; OpenROAD on the same DEF
  and SPEF reads +52.9 ps there and +15.2 ps worst
  (``u_l2_tlb.way[3].data_q[38]``).
* Run R16 on T16's inputs failed sign-off's ``electrical`` check on one pin
  (stopped there): ``u_feedthrough.station2_ctrl[6]/D`` read 336.9 ps of
  slew at SS, over the kit's 320 ps. The control bits' runs start at the
  reset gate (a ``NOR2x2``), which drives the 175 um run to station 2 alone.
  The other checks that had ended passed (lock, design, bench, coverage,
  mutants, gate simulation 24 of 24, equivalence, RTL, structure, crossings,
  slack, power, IR, routing, DRC, LVS).
* T17: each station run driven by logic gets a ``BUFx12f`` driver in the
  north fence (12 runs); the slew at ``station2_ctrl[6]`` reads 115 ps, and
  sign-off's ``slack,electrical,power`` run passed (setup +16.3 ps, hold
  +3.0 ps, 33.70 mW). ``make port-budget`` read an APB input at +5.1 ps of
  hold at FF, under the +6 ps every port register keeps for the chip.
* T18: port paths are repaired with 5 ps more hold margin, not 3: every port
  group +6.9 ps or more at FF (``apb_pwdata[22]``), 2,348 hold cells, the
  LEF abstract and pin listing equal to release 1.1's. This is the layout of
  the release run R16. Sign-off's ``slack,electrical,power`` run on T18
  passed: setup +15.3 ps at SS, hold +3.3 ps at FF, 33.79 mW. The flow's
  final setup figures of T17 and T18 (+2.5 and +9.9 ps) are again the layout
  tool's output reference edge.

The thread count is fixed at 8 for the release: T13 repeated at 8 threads
gave the same cells, hold, setup and leakage.

Release runs R16 to R19
-----------------------

R16 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean
checkout of ``5d5c719`` (T18's inputs) with an empty build folder. Sign-off
gave SIGNOFF PASS with 28 checks passed and wrote the record, which is
committed in ``62c5b9e``. The own checks then stopped at the views check:
its parser of the RTL port list did not read the one-line lint waiver on
``scan_in`` ("unparsed line 104"). With the parser fixed in ``2780aa0`` the
views check passed 32 of 32 items on R16's build, followed by the census,
the SLVT share, the counter mutants and the gating check.

R17 is ``make signoff THREADS=8`` from a clean checkout of ``b8d06d1`` with
an empty build folder, then ``signoff run signoff/axbridge_tlb.toml
--release -j 8`` on the same build. The flow rebuilt R16's layout exactly
(the same cells, overflow, leakage and sign-off figures). Sign-off gave
SIGNOFF PASS with 29 checks passed, the record check among them (23 of 23
figures within the recorded ones), and every own check passed, the views
check 32 of 32. The release run gave SIGNOFF PASS with 29 checks passed and
nothing open (36 min). The whole ``make signoff`` took 52 min, of which 37
min in sign-off.

=================================  ==========  ==========  ==========
figure                             R16         R17         R19
=================================  ==========  ==========  ==========
setup slack at SS, func            +15.3 ps    +15.3 ps    +15.3 ps
hold slack at FF, func             +3.3 ps     +3.3 ps     +3.3 ps
standard-cell power (workload)     33.79 mW    33.79 mW    33.79 mW
routed cells (sign-off)            76,038      76,038      76,038
hold cells (census)                2,348       2,348       2,348
port registers, hold at FF         +6.9 ps     +6.9 ps     +6.9 ps
global-route overflow              355         355         355
cell leakage at SS (flow)          660.2 uW    660.2 uW    660.2 uW
=================================  ==========  ==========  ==========

R17's own clock report read a worst clock-pin slew of 46.8 ps at TT
(``u_l2_tlb.way[5].hit_q``), port registers within -29.7 ps of the mean at
SS, and clock skew of 39.6, 57.9 and 31.9 ps at TT, SS and FF.

R18 is ``make signoff THREADS=8`` from a clean checkout of ``5836e00`` (the
random-start gate simulation of the routed netlist and the gate-enable
checker added to the own checks; no input of the layout or of sign-off
changed) with an empty build folder, then ``signoff run
signoff/axbridge_tlb.toml --release -j 8`` on the same build. A CI run
shared the machine, and the kernel's out-of-memory killer stopped sign-off's
process during the whole run, so ``make signoff`` ended with exit 2 before
its own checks. The release run on the same, complete build gave SIGNOFF
PASS with 29 checks passed and nothing open, with figures equal to R17's
([excerpt](r18_release_excerpt.txt)). R18 therefore stands for the release
run only; R19 repeats the whole run with nothing beside it.

R19 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``5836e00`` with an empty build folder and no other run on the
machine, then ``signoff run signoff/axbridge_tlb.toml --release -j 8`` on
the same build ([excerpt](r19_signoff_excerpt.txt)). Sign-off gave SIGNOFF
PASS with 28 checks passed (the record check is not applicable where the
record is written) in 33 min, and the record it wrote equals the committed
one (``git status`` clean). Every own check passed: floorplan, clock (worst
clock-pin slew 46.8 ps at TT, port registers within -29.7 ps of the mean at
SS), the netlists' equivalence with the RTL, scan (16 chains, 1,108 cycles shifted), reset (406 clk and 32 pclk
cycles, 116 gate enables, none unknown), bus plan, port budgets, views (32
of 32), census (2,348 hold cells), SLVT share (3.0%), counter mutants (15
of 15), gating check (12 of 12), and the random-start gate simulation, 60
of 60 on the synthesized and on the routed netlist. ``make signoff`` took
54 min. The release run gave SIGNOFF PASS with 29 checks passed, the
record check 23 of 23, and nothing open (38 min), with the same figures.
Its mutant draw set aside fewer mutants than the whole run's, so its
survivors differ; both lists are in the bench README, section "Release
1.3's draws".


Global-route overflow
---------------------

T13 ends global routing with 282 tracks over the capacity left by the 25%
layer adjustment (``figure 5_grt overflow``), and GRT reports 0 edges short
of real tracks. Of the 278 congested gcells in ``5_route_congestion.rpt``,
265 are horizontal and 259 of them lie in the macro field between the
columns, where the way results cross the columns on M6: the cause found in
*Run R5: overflow* and *Run R8: cells, standard-cell power and global-route
overflow*. Detailed routing ends with 0 violations. The overflow stays open
with that cause; across the trials it took values from 229 to 435. The
release's layout (T18, built again in R16) ends with 355 tracks over the
adjusted capacity and again none over the real one; 301 of its 350
congested gcells are horizontal edges in the middle of the macro field.

Threshold give-back of the ECO library
--------------------------------------

``eco_give_back`` (``eco/eco_procs.tcl``) now takes only paths through the
ECO's cells or through nets that they drive or load. Run in the layout tool on T13's
routed database with the three first cells of the worst path standing in
for an ECO's cells and a 40 ps margin, it moved 24 cells on two paths
through those cells' nets; with no ECO cells it moved none.

Not run
-------

No equivalence proof of the gated RTL against release 1.2's RTL was run:
the write-data registers hold their value in cycles where release 1.2's load
a new word, so the two differ at the macros' write-data pins by design, and
a register-matching proof cannot close. The gating check (design review
CG-3) compares the two behaviours in simulation instead.
