Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and seen to
fail, on the layout of run R1 (commit ``0eb9932``). The bad inputs were
made under ``build/bad/`` and are not kept.

* ``scripts/check_floorplan.tcl`` on the placed DEF with ``agu0_valid``
  moved to the east edge: exit 1, ``FAIL pin_sides 1 faults: {agu0_valid on
  east}``.
* ``scripts/slvt_share.tcl`` on the synthesized netlist with every RVT cell
  renamed to its SLVT twin: exit 1, ``FAIL: SLVT share 85.1% is above 28%``.
* ``scripts/clock_report.tcl`` on the placed database, which has no clock
  tree: exit 1, port registers 6,319.6 ps from the mean and a clock-pin slew
  of 41 ns.
* ``make eqcheck`` on the final netlist with one AND2 changed to an OR2:
  exit 1, NOT-EQUIVALENT at ``agu0_resp_tag[2]``. With a 5 s budget the same
  proof is undecided and exits 2, which also fails make.

The same checks pass on the good inputs: the floorplan check 12 of 12
items, SLVT 6.0% of the synthesized cells, and the equivalence proofs of the
synthesized, placed and routed netlists (about 20 s each).
