Run R8: cells, standard-cell power and global-route overflow
=============================================================

Cause
-----

R6 routed 89,501 cells from 67,622 synthesized. Besides the 8,509 hold
cells of run R8, 11,917 were rebuffer cells, and 12,024 had already stood
after placement: timing-driven global placement keeps the buffers of its
own repair passes (842 um2, 8.8% of the cell area, in R6's placement log),
and most of them were on paths that had slack once the tree was built.

The workload's standard-cell power at TT in R6 was 40.5 mW (193.6 mW less
153.1 mW for the macros): clock network 6.5 mW, registers 14.3 mW and other
logic 19.8 mW, by sign-off's groups. Read by instance from sign-off's power
report, 14.3 mW came from the registers' clock pins: about 7,200 registers
are clocked on every edge, at 1.5 uW each for ``SDFHx1_ASAP7_75t_R``. The L1
entries were already behind the 80 clock gates of the RTL, but 2,912
registers with enables (walk cache, miss queue, token sequencer,
configuration) held their value through a multiplexer and took the clock
every cycle.

Fix
---

* The placer's buffering passes are not kept
  (``-keep_resize_below_overflow 0`` in ``flow/place.tcl``); repair after
  placement adds what timing needs.
* The hold cells and the threshold recovery of run R8
  (``r8_hold_clock_plan.rst``, ``r8_threshold_recovery.rst``).

Clock gating of the register enables was tried and taken back (T7b to T7d
below). Synthesis turned enables of eight register bits or more into clock
gates (``ICGx1_ASAP7_75t_R``) in place of their hold multiplexers: 273 gates
over 2,102 bits (966 in the miss queue, 719 in the walk sequencer, 162 in the
token sequencer, the rest in the L2 TLB, the APB bridge, the configuration
registers and the return check), and 62,925 synthesized cells against
67,622. Equivalence of the synthesized and the routed netlist was proved, the
sign-off RTL, structure and crossing checks passed, the gates' test enables
were joined to ``scan_en`` in the scan swap, and the scan shift of all 16
chains passed. The first whole run (R9, ``r9_r11_signoff.rst``) then failed
the gate simulation of the synthesized netlist in all twelve runs from one of
its four starts (random seed 2)::

    fail synth/test=latency: fails from seed2: BENCH FAIL (1 errors), after:
      ERROR 1000 cycle 0: completion port 3 tag 16 with no MISS outstanding

The routed netlist, with the same gates, passed from every start, and a copy
of the synthesized netlist with the gates' test enables on ``scan_en`` failed
the same way. The cause was not found in the time left, so the release keeps
the RTL's 80 gates only.

Trials
------

Standard-cell power is sign-off's ``power`` check alone
(``signoff run ... --only power``) on each layout: the workload run at TT,
clock, sequential and combinational groups.

=====  ==============================================  =======  =====  ==========  =============  =====  =========
run    layout                                          cells    clock  sequential  combinational  total  vs R6
=====  ==============================================  =======  =====  ==========  =============  =====  =========
R6     release 1.0                                     89,501   6.46   14.28       19.76          40.50  --
T7a    hold repair, recovery, columns, ECO 3 ps        81,155   6.22   14.41       18.08          38.71  -4.4%
T7b    T7a with the clock gates                        76,597   6.75   11.97       19.47          38.18  -5.7%
T7c    T7b, clock-pin slew aim 80 ps at SS, not 60     75,808   6.34   11.74       18.84          36.90  -8.9%
T7d    T7b, gates from three bits (396 gates)          76,870   6.66   11.37       19.08          37.11  -8.4%
R8     release 1.1 (sign-off run R10)                  81,553   6.10   14.38       18.45          38.93  -3.9%
=====  ==============================================  =======  =====  ==========  =============  =====  =========

Results
-------

R8 is the layout of release 1.1 (``make finish`` on commit ``20be346``, and
again in the whole run R10). It is T7a with the ECO margins that R9 called
for (5 ps of hold inside the block, 3 ps more at the ports) and the bounded
station rule of ``r8_hold_clock_plan.rst``.
Power is sign-off's own figure of R10.

=====================================  ========  ========
figure                                 R6        R8
=====================================  ========  ========
synthesized cells                      67,622    67,622
routed cells (target at most 82,000)   89,501    81,553
hold cells                             8,509     3,169
rebuffer cells                         11,914    5,074
standard-cell area (um2)               12,919    12,277
standard-cell power (mW)               40.50     38.93
=====================================  ========  ========

The cell target is met with 447 to spare. Standard-cell power fell by
3.9%, short of the 10% target, and stays open in ``signoff/pending``. The
three attempts that came nearer are the trials above:

* T7b, clock gating, took 2.4 mW off the registers against T7a, but added
  0.5 mW to the clock network for the 273 gates and the trees behind them,
  and it failed the gate simulation of the synthesized netlist (above).
* T7c lowered the clock power by relaxing the tree's slew aim from 60 to
  80 ps at SS (clock-pin slew stayed at 32.2 ps at TT, limit 60 ps). In that
  tree the station 1 rule of ``r8_hold_clock_plan.rst`` moved the station's
  leaves 59 to 62 ps ahead, and station 1 came to -45.0 ps from the port
  registers' mean at SS, over the 41.7 ps port skew. The rule would have to
  bound the station's offset from the mean, not only its lead.
* T7d gated sets from three bits: 123 more gates for 101 more bits, and
  setup fell to +5.4 ps.

What is left is mostly clocked every cycle by the RTL itself: the L2 ways'
write-data and read-data registers (about 2,100 registers, 3.1 mW) and the
feedthrough stations (1.8 mW). Gating them needs an enable that the frozen RTL
does not have, or gates that open on changed data, which the synthesis tool
builds only from a recorded workload.

Overflow
--------

Global routing's overflow over the adjusted capacity was 153 tracks in R6.
Across the trials T4, T6 and T7 it took values between
85 and 973 with no pattern in the changes: the way strips and the
station-to-station run stayed as they were, and the tracks over capacity lay
again over columns 1 to 3 and the middle channel, horizontal, where the way
results cross the columns on M6 (run R5). A rerun of the first global route
of one database with and without the M7 hold on the run gave 574 and 461,
and of another 1,904 and 1,919, so the run on M7 is not the cause. Every such
edge still had free tracks, and detailed routing ended with 0 violations in
every trial. What removing them would take is unchanged from run R5: a
horizontal channel through the macro field, which the locked outline has no
room for, or a registered merge that changes the L2 latency.

In R8 the overflow is 744 tracks (``figure 5_grt overflow`` in
``build/pnr/5_route.log``), again all over the adjusted capacity with free
tracks, and detailed routing ended with 0 violations. It stays open.
