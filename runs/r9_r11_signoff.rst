Runs R9 to R11: whole sign-off and release of release 1.1
===========================================================

First whole run, R9
-------------------

R9 was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean checkout
of commit ``f77711b`` with an empty build folder. Its routed netlist equalled
the one that ``make finish`` wrote for that commit byte for byte. Sign-off
failed three checks. Two of them came from items that the flow's own
figures had not shown::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_feedthrough.station2_ctrl[11]$_DFF_P_/D 0.3291 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dc_resp_miss
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -3.3e-05 ns (at least 0), u_l1_dtlb.entry[48].vpn[3]$_DFF_P_/QN to u_l1_dtlb.entry[63].size[0]$_DFF_P_/SI; 2 of 31268 endpoints miss, by 4.6e-05 ns in all

The causes and fixes, all in the flow (commit ``5c8f54f``):

* The slew: the threshold recovery stage had moved the ``NOR2x2`` that drives
  the run of ``ctrl[11]`` to station 2 from SLVT to LVT. The run is kept from
  repair, so nothing buffers it, and the router's timer read the new slew
  within the 320 ps limit where sign-off reads 329 ps. The drivers of nets
  kept from repair now keep their threshold.
* The port buffer: the setup repair after the clock tree rebuilt two cones of
  logic onto the net of ``dc_resp_miss`` beside its buffer. The ECO stage now
  finds every port that meets a cell other than a buffer, inverter or tie, and
  gives it a buffer of its own (``BUFx3_ASAP7_75t_SL``, kept from repair).
* The hold: a scan path between two gated L1 entries met hold by 3.0 ps in the
  ECO stage and missed it by 0.03 ps in sign-off. The ECO's hold margin went
  from 3 to 5 ps; the port paths keep 8 ps in the ECO, as before, with their
  own margin lowered from 5 to 3 ps.

The third was the gate simulation of the synthesized netlist, which failed
from one of its random starts with the clock gates of synthesis
(``r8_area_power.rst``); they were taken back (commit ``2153dba``). The other
checks that R9 reached passed, among them mutants, IR drop, DRC, LVS, power
and routing. R9 was stopped before its clock, exception and record checks to
free the machine.

T8 was the next whole run, on commit ``2153dba``. It was stopped after its
flow, when the own clock report on the same layout in a scratch checkout put
station 1 at -51.6 ps from the port registers' mean at SS, over the 41.7 ps
port skew: without the clock gates the tree had changed, and the fixed 50 ps
lead of the station rule overshot. The rule now bounds the lead against the
registers' mean (commit ``20be346``, ``r8_hold_clock_plan.rst``).

Whole run R10
-------------

R10 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean checkout of
commit ``20be346``, with an empty build folder.

::

    SIGNOFF PASS axbridge_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.012787 ns (at least 0), ptw_resp_valid to u_walk_sequencer.entry_frame[21]$_DFFE_PP_/D
    pass hold/func/FF: 0.000855 ns (at least 0), u_l1_dtlb.entry[17].vpn[24]$_DFF_P_/QN to u_l1_dtlb.entry[53].vpn[12]$_DFF_P_/SI
    pass port_skew/func/SS/clk: 0.038464 ns (at most 0.041667), u_feedthrough.station1_ctrl[0]$_DFF_P_/CLK at 0.2744, mean 0.3129
    pass slew/func/SS: 0 pins over; worst u_l1_dtlb.entry[45].u_clock_gate.u_icg/SE 0.2973 ns (at most 0.32)
    pass drop/VDD: 1.7024 % (at most 3), 11.9 mV at u_walk_sequencer.u_walk_cache.way[3].u_tag.u_macro
    pass drop/VSS: 2.3271 % (at most 3), 16.3 mV at u_walk_sequencer.u_walk_cache.way[1].u_data.u_macro
    pass total: 192.0 mW on the run test=workload,seed=1, mode func, corner TT

``record`` wrote ``runs/signoff.csv`` (20 figures) and was not compared in
that run. The whole make took 102 minutes at ``-j 8``, of which the sign-off
run took 71 minutes, most of it in the clock check, beside a CI run on a
second checkout (30 minutes, passed).

Three figures are thin. Hold at FF is +0.9 ps on an L1 scan path, where the
ECO stage read +4.7 ps, so the router's timer still reads such paths about
4 ps better than sign-off's. Port skew at SS is 38.5 ps against 41.7 ps, set
by station 1 and its rule (``r8_hold_clock_plan.rst``). Setup at SS is
+12.8 ps, from the threshold recovery's 15 ps margin.

=====================  ==================================================
own check              result on R10
=====================  ==================================================
floorplan              12 of 12 items
clock report           clk port registers -38.0 ps worst at SS (41.7)
equivalence            EQUIVALENT, 27 s on the routed netlist
scan shift             16 chains, 1107 cycles shifted
four-state reset       406 clk and 32 pclk cycles, no control output unknown
SLVT share             4.0% of the routed cells (28%; 12% for release 1.1)
bus plan               0 failures at SS and FF, 300 bits in their pin columns
port budgets           16 groups, 0 failed at SS and FF
hand-off views         32 of 32 items
repair census          3,169 hold cells, 5,074 rebuffer cells
=====================  ==================================================

Release run R11
---------------

R11 is ``signoff run signoff/axbridge_tlb.toml --release -j 8`` on commit
``db64cf2`` with the R10 build and the recorded ``runs/signoff.csv``. The
commits after ``20be346`` change no input of the layout: they add the records
and documents, the recorded figures and the two open rows of release 1.1 in
``signoff/pending``, whose keys are the project's own. The commits after
``db64cf2`` add the bus plan tables of R10 and the figures of these two runs
to the documents.

::

    PASS  clocks       16 of 16 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS axbridge_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 69 minutes at ``-j 8``. The check lines of R10 and R11
are in ``r10_r11_signoff_excerpt.txt``.

Not run or not checked: a rule on the spacing of threshold implants, for which
the kit has no deck beyond the router's; SRAM layouts, which the kit does not
have, so DRC and LVS take the macros as black boxes.
