R21 to R23: earlier releases rebuilt from their tags
====================================================

Release 1.3 requires that releases 1.1 and 1.2 stay rebuildable from their
tags. Since the locked bench and reference model became release 1.2's, the
sign-off ``lock`` item fails on those tags (they hold release 1.1's bench),
and their ``make signoff`` stops at that item before its own checks. These
runs therefore run each step of the tag's ``make signoff`` on its own.

R21: tag ``v1.2``
-----------------

Run R21 rebuilt tag ``v1.2`` (``99fe1f9``) in a clean checkout with an empty
build folder, at 8 threads, with nothing else on the machine, from 10:37 to
14:00 on 2026-12-23. Its steps are those that ``scripts/tag_rebuild.sh``
runs (the script was committed after the run, with the same commands and
order; its first step, sign-off's lock compare, came after R22, and R21's
``lock`` items did compare the files): ``make gds views``; ``signoff run
signoff/axbridge_tlb.toml``; the own checks ``make -k check-floorplan
check-clock equivalence check-scan check-reset bus-plan port-budget
check-views census`` and ``scripts/slvt_share.tcl``; ``make eco-layout``;
``signoff run signoff/axbridge_tlb_return_count.toml``; ``make -k
eco-checks``.
Excerpt: `r21_tag_rebuild_excerpt.txt <r21_tag_rebuild_excerpt.txt>`_.

* ``make gds views``: 9 minutes, exit 0. ``make eco-layout``: 5 minutes,
  exit 0.
* Release 1.1 configuration: ``SIGNOFF FAIL``, 28 checks passed, ``lock``
  the only failed check (4 of 7 locked files changed:
  ``model/axbridge_ref.sv``, ``tb/axbridge_tests_pkg.sv``,
  ``tb/axbridge_tlb_tb.sv``, ``tb/reset_x_tb.sv``), 72 minutes. Its
  ``record`` item passed 22 of 22 against the tag's ``runs/signoff.csv``,
  and the 20 recorded figures of the run's report equal R10's record to
  its rounding (setup at SS +12.8 ps, hold at FF +0.9 ps, 192.05 mW, cell
  area 12,276.9 um2, 67,622 synthesized cells, the bench's latencies).
* Release 1.1 own checks: floorplan 12 of 12, clock report at three corners
  (station 1 at -38.0 ps from the port registers' mean at SS), scan shift
  of 16 chains, four-state reset, bus plan, port budgets, views 32 of 32,
  census 3,169 hold cells, SLVT share 4.0%, equivalence of the routed
  netlist: all exit 0.
* ECO configuration: ``SIGNOFF FAIL``, 29 checks passed (``frozen`` 9 of 9,
  ``goals`` 11 of 11, ``record`` 22 of 22), ``lock`` the only failed check,
  65 minutes. The ECO figures equal R13's: 218 cells added, 72 removed, 92
  resized, 0 moved, 624 nets rerouted, setup at SS +20.8 ps, hold at FF
  +0.9 ps, port skew 38.5 ps, drop 2.33%.
* ECO own checks: floorplan, clock report, scan shift with the ECO's
  flops, four-state reset (``0x28 reads 00000000``), bus plan, port
  budgets, views 32 of 32, census 3,169 hold cells, SLVT share 4.1%,
  equivalence against the patched RTL: all exit 0.

The tag ``v1.2`` builds release 1.1's layout from the same RTL, constraints,
flow, synthesis and layout scripts and sign-off configuration as tag
``v1.1`` (``git diff v1.1 v1.2`` touches none of ``rtl/``, ``constraints/``,
``flow/``, ``tools/synth.tcl``, ``tools/pnr*``, ``tools/route.mk`` or
``signoff/axbridge_tlb.toml``), so R21 rebuilds release 1.1 as well.

R22: tag ``v1.1``, lock not compared
------------------------------------

Run R22 was ``scripts/tag_rebuild.sh v1.1 WORK_DIR 8`` as committed in
``bb28fbe`` (tag ``v1.1`` on ``a5d4379``), on a fresh machine with nothing
else on it, from 14:51 to 16:44 on 2026-12-23. That version of the script
put the checkout in ``WORK_DIR/src``, where sign-off found no locked limits
beside the checkout, so its ``lock`` item compared nothing.

* ``make gds views``: 11 minutes, exit 0.
* Sign-off: ``SIGNOFF PASS``, 28 checks passed, ``lock`` not applicable
  (nothing compared), 80 minutes. The script's judgement failed the run as
  written, since ``lock`` was not its only failure; R22 therefore shows
  nothing about the lock item. Its ``record`` item passed, and the 20
  figures of the tag's ``runs/signoff.csv`` equal the run's to their
  rounding (setup at SS +12.8 ps, hold at FF +0.9 ps, 192.05 mW, cell area
  12,276.9 um2, 67,622 synthesized cells, the bench's latencies, 744
  excepted end points).
* Own checks (``make -k check-floorplan ... census``): exit 0, census 3,169
  hold cells.
* The SLVT share did not run: the script file was changed in place while
  the run read it (bash reads a script as it goes), and the run stopped
  with ``log: unbound variable`` after the own checks, exit 1. The fix was
  committed after R22 ended, and no script was edited during R23.

The script now checks its checkout out in ``WORK_DIR`` itself and runs
sign-off's lock compare first (``signoff lock``); it stops with exit 1 when
that prints neither ``LOCK PASS`` nor ``LOCK FAIL``. Seen to stop a checkout
under ``/tmp``, which has no locked limits beside it (``LOCK N/A``, exit 1).
Its first version of the gate read only the last line of the step's output,
which is the step's exit line, and stopped the first start of R23 although
the compare had run (``LOCK FAIL``, 4 of 7 locked files changed); it now
looks for that line anywhere in the output (``252a685``).

R23: tag ``v1.1``
-----------------

Run R23 is ``scripts/tag_rebuild.sh v1.1 WORK_DIR 8`` as committed in
``252a685``, in a clean checkout with an empty build folder, with nothing
else on the machine, from 16:44 to 18:26 on 2026-12-23 (101 minutes):
``tag_rebuild: PASS v1.1 (every step but the lock item)``, exit 0.
Excerpt: `r23_tag_rebuild_excerpt.txt <r23_tag_rebuild_excerpt.txt>`_.

* ``signoff lock``: ``LOCK FAIL``, 4 of 7 locked files changed
  (``model/axbridge_ref.sv``, ``tb/axbridge_tests_pkg.sv``,
  ``tb/axbridge_tlb_tb.sv``, ``tb/reset_x_tb.sv``), so the compare ran.
* ``make gds views``: 9 minutes, exit 0.
* Sign-off: ``SIGNOFF FAIL``, 28 checks passed, ``lock`` the only failed
  check, 69 minutes. Its ``record`` item passed 22 of 22 against the tag's
  ``runs/signoff.csv``, and the 20 recorded figures equal the run's to
  their rounding (setup at SS +12.8 ps, hold at FF +0.9 ps, 192.05 mW, cell
  area 12,276.9 um2, 67,622 synthesized cells, the bench's latencies, 744
  excepted end points): the same figures as R10, R21 and R22.
* Own checks: floorplan 12 of 12, clock report at three corners (0
  failed), equivalence of the routed netlist, scan shift of 16 chains,
  four-state reset, bus plan at both corners, port budgets (16 groups, 0
  failed, setup at SS and hold at FF), views 32 of 32, census 3,169 hold
  cells, all in one make step with exit 0; SLVT share 4.0%.

With R21, tags ``v1.1`` and ``v1.2`` are each rebuilt from a clean
checkout, and every step of their ``make signoff`` passes but the ``lock``
item, which the present locked bench fails on them.

The script's judgement of a sign-off log was run on four logs cut from R21's
(``scripts/tag_rebuild.sh --judge LOG``): R21's release 1.1 run passes
(exit 0); the same log with ``failed: lock, drc``, with no summary line, and
with a ``SIGNOFF PASS`` summary each fail (exit 1). R22's own log, a
``SIGNOFF PASS`` with ``lock`` not applicable, failed it as well. A tag that
does not exist stops the script with exit 2.
