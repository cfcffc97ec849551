Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and seen to
fail, on the layouts of runs R1, R2 and R4 to R5. The bad inputs were
made under ``build/bad/`` and are not kept.

* ``scripts/check_floorplan.tcl`` on the placed DEF with ``agu0_valid``
  moved to the east edge: exit 1, ``FAIL pin_sides 1 faults: {agu0_valid on
  east}``.
* ``scripts/slvt_share.tcl`` on the synthesized netlist with every RVT cell
  renamed to its SLVT twin: exit 1, ``FAIL: SLVT share 85.1% is above 28%``.
* ``scripts/clock_report.tcl`` on the placed database, which has no clock
  tree: exit 1, port registers 6,319.6 ps from the mean and a clock-pin slew
  of 41 ns.
* ``make equivalence`` on the final netlist with one AND2 changed to an OR2:
  exit 1, NOT-EQUIVALENT at ``agu0_resp_tag[2]``. With a 5 s budget the same
  proof is undecided and exits 2, which also fails make.

* The scan shift (then ``scripts/scan_shift.sh`` in Icarus Verilog) on a
  copy of the routed netlist with one SI pin moved to another net: exit 1,
  ``chain 6: 331 flops, then open``; with one SE pin tied low: exit 1,
  ``chain 6 ... FAIL (76 bits wrong, no delay fits)``. Since the shift moved
  to the simulator (``tools/sim/scan_shift.sh``) the same two faults on the
  release netlist give ``chain 6: 833 flops, then open at _000039_`` and
  ``chain 6 ... FAIL (80 bits wrong, no delay fits)``, exit 1 each.
* The four-state reset check (``make check-reset``) with the reset of the
  token sequencer's drain request removed from a copy of its RTL: exit 1,
  ``dc_drain_req`` unknown from cycle 10.

* ``scripts/bus_report.tcl`` (since replaced by ``scripts/bus_plan.tcl``)
  on the routed DEF of R2 with a copy of its SPEF in which the capacitance
  of the 256 ``ft_in_data`` nets was scaled by 200: exit 1, ``feedthrough
  north pins to station 1 -1127.9``.
* ``scripts/bus_plan.tcl`` on the layout of R4a: with
  ``u_feedthrough.station1_data[7]`` moved outside the die in a copy of the
  DEF, exit 1, ``FAIL feedthrough: 3 station groups``; with the array read
  pattern changed to one that matches nothing, exit 1, ``matches nothing``;
  with the ``ft_in_data`` capacitance scaled by 200, exit 1, ``setup slack
  -2832.0 ps``. ``scripts/bus_tables.tcl`` with the fast corner's result
  missing: exit 1.
* ``scripts/port_budget.tcl`` with the AGU request pattern changed to one
  that matches no port: exit 1, ``FAIL no port matches`` and ``FAIL 177
  ports have an external delay and no group``; with the AGU input delay
  raised to 800 ps in a copy of ``func.sdc``: exit 1, ``-283.8 ... FAIL
  negative slack``.
* The bus-track check of the power grid (``flow/pdn.tcl``) with the middle
  columns' M7 straps moved 1 um off the offsets that the pin script keeps
  clear: the floorplan stops, ``power grid: 144 M7 power shapes come within
  0.1 um of a bus track``.
* The station-run check of ``flow/place.tcl`` stopped the first placement
  that tried it: a chain's last station 1 flop also drove the scan-out
  buffer, ``station run: _008860_ has 2 loads: _070299_
  scan_out_buffer_13``. Scan-out buffers were then left out of the loads.
* ``make mutant-proofs`` carries three caught mutants in its list with the
  claim that they differ (``return_check.sv:48`` in the block flow,
  ``l2_tlb.sv:489`` and ``walk_sequencer.sv:328`` in the module flow), so
  each run shows both proof flows reporting a difference: exit 1 with a
  trace, and ``Networks are not equivalent``. A list that claims two of them
  equivalent, a missing patch, a patch that changes nothing and an empty list
  each fail the target.
* ``scripts/check_floorplan.tcl``, settings item, reads the fixed outline:
  on R5's placement 12 of 12 items pass.

Release 1.1 added these checks, each seen to fail once:

* ``scripts/repair_census.tcl`` with a DEF path that does not exist: exit 1,
  ``FAIL input /tmp/none.def does not exist``. The census is a count, not a
  bound; its totals are read against the targets in run R8.
* The pin-column check of ``scripts/bus_plan.tcl`` with
  ``station2_data[5]`` moved 0.54 um in a copy of the DEF: exit 1, with the
  bit named as off its column. On R8, ``300 bits checked in their pin
  columns, 0 pins off``.
* The station-column placement of ``flow/place.tcl`` stops with an error when
  a bit has no run from the north fence, no ``ft_in_`` pin ahead of it or no
  room in its column; the first version of the placement stopped on a tap
  cell in a driver's row, which the search of rows above now steps over.
* The threshold recovery stage (``flow/vt.tcl``, ``flow/vt_hold.tcl``): its
  compare of master shapes, run with the threshold implant layers included,
  flagged all 424 pairs as different; its port-hold compare flagged 8 port
  endpoints that lost 0.05 to 0.3 ps and took the moves back; its slew and
  load count found 8 new violations on the ``scan_en`` tree in a first
  version and took the drivers back; and the setup take-back fired in every
  late batch.
* ``scripts/slvt_share.tcl`` with the release 1.1 bound of 12% on the
  routed DEF before threshold recovery: exit 1, ``FAIL: SLVT share 16.5% is
  above 12%``.

The same checks pass on the good inputs: every bus segment positive, the
scan shift ``SCAN PASS: 16 chains, 1107 cycles shifted``, the reset check
``RESET X PASS: 406 clk and 32 pclk cycles``, the floorplan check 12 of 12
items, SLVT 6.0% of the synthesized and 4.0% of the routed cells of release
1.1 (run R10), and the equivalence proofs of the synthesized and routed
netlists (about 25 s each).

A known gap of the scan shift: a chain shortened by moving an SI pin to the
output of a later flop of the same chain still passes (932 flops), because
the check takes each chain's length from the netlist it shifts.

Hand-off views
--------------

``make check-views`` runs ``scripts/check_views.tcl`` on ``build/views/``
after two flat timing sessions in OpenROAD (``scripts/check_views_timing.tcl``,
one corner each) on the routed DEF and the views' SPEF. Each timing model is
compared arc by arc with flat timing at its corner, with the port drivers and
the clock uncertainty left out as in the model. An input's setup arc must
equal the period less the required time at the port, and its hold arc the
early required time. An output's clock-to-output arc, times the SDC's cell
derate, must equal the flat arrival. The tolerance is the larger of 5 ps and
2% of the flat figure.

The bad inputs were copies of the views with one file changed, made under
``build/views_check/bad/`` and not kept. Each was checked against the flat
tables of the good run:

* LEF with ``agu0_valid`` moved from M4 to M3: exit 1, ``FAIL lef routed``
  (``agu0_valid {{M3 0.000 87.840 0.084 87.864}} against DEF {{M4 ...}}``)
  and ``FAIL lef layers`` (``agu0_valid on M3 (plan M4/M6)``).
* SS Liberty with the rising setup table of ``agu0_valid`` raised by 20 ps:
  exit 1, ``FAIL liberty slow agu`` (``agu0_valid setup rise: model -23.1,
  flat -43.0 ps``).
* Netlist view with the instance ``input20073`` renamed: exit 1,
  ``FAIL netlist cells`` (``input20073 missing, input20073_renamed extra``).
* ``func`` SDC with the AGU input budget changed from 300 to 310 ps: exit 1,
  ``FAIL sdc func differs from constraints/func.sdc at line 35``.
* Pin listing with ``agu0_valid`` on the east edge: exit 1, ``FAIL pins
  listing`` with one fault.
* LEF with an ``ANTENNAGATEAREA`` line, which the reader does not take:
  exit 1, ``FAIL lef run unparsed line 16``.
* Shift SDC missing: exit 1, ``FAIL files present`` and ``FAIL sdc run``.
  The fast flat table missing: exit 1, ``FAIL liberty run``.

A filler instance added to the netlist view passes, since cells named in the
physical cell list of ``flow/config.tcl`` are left out
(``physical-only left out 1 and 0``).

On the good views the check passed 30 of 32 items. The two failures were SS
hold arcs in the ``dc`` group (6 arcs, up to +6.0 ps) and the ``ptw`` group
(2 arcs, +5.4 ps), where the model asks for more hold than flat timing. The
layout tool's timer takes the inputs of one gate that carry the same signal
as switching together, which speeds up early paths, and the sign-off timer
does not. With that turned off for the model sessions by a hook in
``tools/``, all 32 items passed. Largest difference, model less flat, over
the setup, hold and clock-to-output arcs of each group (ps):

=======  ==============  ===========  ==============  ===========
group    SS, as written  SS, hook     FF, as written  FF, hook
=======  ==============  ===========  ==============  ===========
agu      +4.5            +1.3         +2.7            +0.6
dc       +6.0 (hold)     +1.0         +3.2            +0.5
ptw      +5.4 (hold)     +0.6         +2.7            +0.5
ft       +0.6            +0.6         +0.7            +0.7
apb      +0.7            +0.7         +0.4            +0.4
control  +1.0            +1.0         +0.5            +0.5
=======  ==============  ===========  ==============  ===========

The whole check took 3 min 29 s on four threads, most of it in the two flat
sessions.

Scan chain order
----------------

``make check-scan`` now compares every chain of the checked netlist with a
scan description before the shift. ``scripts/scan_description.tcl`` writes
the description from the placement's netlist, which is written right after
the chains are stitched. It holds one line a chain, ``chain INDEX`` and then
the flops' instance names from ``scan_in`` to ``scan_out``, as traced by
``scripts/scan_chains.tcl`` (``-flops``). Where a net feeds more than one SI
pin, the trace follows the branch that reaches a scan output, so a flop on
a dead branch is in no chain. A ``SCAN FAIL`` line names the chain, the
position (1 is the flop next to ``scan_in``) and the flops for every flop
that dropped out or was added, for the first position at which the common
flops are out of order, and for a difference in the number or length of
chains. A netlist changed after placement is checked against its own
description (``make check-scan SCAN_NETLIST=... SCAN_DESCRIPTION=...``).

On the release 1.1 build the description has 16 chains and 14,288 flops.
The routed netlist matches it flop for flop (``scan order: 16 chains, 14288
flops as described``) and still gives ``SCAN PASS: 16 chains, 1107 cycles
shifted``, in 32 s for the whole target.

The bad inputs were copies of the routed netlist, made under ``build/bad/``
and not kept:

* Flop 412 of chain 6 dropped out, with the SI pin of flop 413 moved to the
  dropped flop's SI net. Against a description of its own this netlist
  still shifts (chain 6 of 946 flops, ``SCAN PASS``), which is the gap
  noted above. Against the placement's description it fails, exit 1::

    SCAN FAIL: chain 6 has 946 flops in the netlist and 947 in the description
    SCAN FAIL: chain 6 position 412: \u_l1_dtlb.entry[56].vpn[5]$_DFF_P_ dropped out
      (between \u_miss_queue.completion_fault[2]$_DFF_P_ and
      \u_miss_queue.completion_fault[1]$_DFF_P_ in the description), in no chain of the netlist

* Flops 500 and 501 of chain 6 swapped, by exchanging the SI nets of those
  two flops and of flop 502: exit 1::

    SCAN FAIL: chain 6 position 500: \u_l1_dtlb.entry[68].ppn[31]$_DFF_P_ where the
      description has \u_l1_dtlb.hit_entry[13]$_DFF_P_ (its position 500), 2 flops out of order

Edited descriptions fail as well. With the line of chain 15 removed the
check reports ``the netlist has 16 chains, the description 15``, and with
one flop moved from chain 3 to chain 5 it reports the flop as added to
chain 3 and dropped from chain 5, each line giving the other chain and
position. A description that is missing stops make, and a path that can't
be read fails the script (``SCAN FAIL: build/bad can't be read``). A
placement netlist with an open chain gives no description (``FAIL chain 6:
411 flops, then open at _008350_``).

Checks of the ECO return_count
------------------------------

The ECO's layout runs the same own checks as the release's (``make
eco-checks``), with the ECO's netlist, DEF, SPEF and views, and two more
checks.

The feedthrough's station-to-station run (``scripts/station_run_compare.py``)
compares the connections and routed wiring of every net that reaches a D
pin of a station 2 register in the start DEF with the same net in the ECO's
DEF. It failed on the layouts of trials E5 and E6, whose repair rounds
rerouted nets around their overflow, and named the nets::

    FAIL station run: _022116_ changed its connections or wiring

    FAIL station run: _016889_ changed its connections or wiring
    FAIL station run: _026427_ changed its connections or wiring

On E7 it gives ``PASS station run: 300 nets with the same connections and
wiring``.

The four-state reset check of the ECO runs the patched RTL with the patched
copy of its bench, which also reads 0x28 once both resets have acted and
fails if the access does not complete within 12 ``pclk`` cycles or returns
anything but ``prdata`` 0 and ``pslverr`` 0. It passes on the patched RTL
(``RESET X PASS: 406 clk and 32 pclk cycles, no control output unknown after
reset acted, 0x28 reads 00000000``) and failed on a copy of
``config_regs.sv`` whose count had no reset::

    ERROR pclk cycle 14: RET_MISMATCH_COUNT read gave prdata 0000xxxx pslverr 0
    RESET X FAIL

It also failed on a bridge that never raised ``pready`` and on the frozen
RTL of release 1.1, which answers 0x28 with ``pslverr`` 1. The ECO's scan
shift runs against the scan description that the ECO script writes, with
its 16 registers in chain 8. Before the ECO connected their scan enable, it
failed on that chain (``chain 8: length 963, unknown, FAIL (1 bits wrong, no
delay fits)``), and equivalence of the ECO's netlist failed at once on the
open ``SE`` pin.

Counter mutants of the ECO
--------------------------

`make eco-counter-mutants` applies each line of
`eco/return_count/counter_mutants.txt` (an exact text of the patched
`rtl/config_regs.sv`, found once, and its replacement) to its own patched
copy and runs the listed bench runs (`apb`, and `resets` with seed 3 for the
two reset mutants); the unmutated copy must pass first. Run on 99fe1f9's
patch, 4 jobs: 15 of 15 caught in 20 s.

=======================  =======================================  ======================================
mutant                   change                                   first failure (apb run)
=======================  =======================================  ======================================
saturation_removed       count wraps at 0xFFFF                    cycle 68962, reads 00000000
saturation_early         stops at 0xFFFE                          cycle 68842, reads 0000fffe
clear_drops_result       clear leaves 0 in a mismatch cycle       cycle 70006, reads 00000000
count_over_clear         count wins over the clear                cycle 70006, reads 0000ffff
count_every_cycle        counts without a mismatch                cycle 1099, reads 00000413
count_inverse            counts cycles without a mismatch         cycle 1099, reads 00000359
step_of_two              adds 2 a mismatch                        cycle 1099, reads 00000174
read_high_half           count in bits 31:16                      cycle 1099, reads 00ba0000
read_sign_extended       bits 31:16 copy bit 15                   cycle 55565, reads ffffccd6
address_dropped          0x28 not a listed address                0x28 completes with pslverr
address_widened          0x2C listed as well                      0x2C completes without pslverr
no_core_reset            rst keeps the count                      cycle 1099, reads 0000xxxx
reset_at_power_up_only   rst clears only an unknown count         cycle 74880, reads 00000317
clear_on_any_write       any listed write clears                  cycle 55565, reads 000000e4
clear_on_read            a read of 0x28 clears                    cycle 55637, reads 00000048
=======================  =======================================  ======================================

Seen to fail: a scratch list with a comment-only change and a text that is
not in the file gave "survived" and "error" for them, "14 of 16 caught" and
exit 1. The path where the unmutated copy fails was not exercised. The
`resets` run passed with both reset mutants, so it adds nothing here.

Release 1.3
-----------

Checks added or changed in release 1.3, each seen to fail once:

* ``make gating-check`` (``scripts/gating_check.sh`` with
  ``tests/checkers/l2_gating_checker.sv`` bound to ``l2_tlb``): on a copy of
  the RTL with ``scrub_pending`` dropped from ``wdata_load``, 11 of 12 runs
  clean and 44 checker errors in ``test=apb`` (first ``way 1 tag write
  8000000010360001, ungated 8000000000000000``), exit 1, while the bench
  passes every run; with ``hit_q`` dropped from the data words' gate, 0 of 12
  clean; with the checker's ``bind`` removed or its file missing, 0 of 12
  (no checker summary, or no verdict). On the RTL: 12 of 12 clean, 6 s.
* ``make gatesim-starts`` (``scripts/gatesim_starts.sh``): release 1.1's
  bench on release 1.1's synthesized netlist fails starts 12 and 39 of 60
  (``completion ... with no MISS outstanding`` at cycle 0, the R12 erratum),
  exit 1; a missing netlist fails every start. The present bench passes 60
  of 60 on the same netlist and on release 1.3's synthesized netlist (about
  4 min, most of it the Verilator build). Flops come from the kit's
  Verilator stand-in (``dff.v``): with the kit's table models, Verilator
  5.046 passed a new value through two flops on one edge.
* ``make gatesim-starts NETLIST=build/pnr/6_final.v``: the routed netlist's
  flops are scan flops (``SDFHx1`` to ``SDFHx4``), which ``dff.v`` lacks, so
  they stayed on the table models. Verilator runs such a flop as a test of
  the clock level with a blocking write, and each L2 macro sampled its write
  enable, read through an inverter from a scan flop, one cycle ahead of its
  chip enable: every fill was lost (110 writes in 219 edges of way 0's tag
  macro from start 1), and every start failed with ``an L2 hit read the
  page tables`` near cycle 4,650. The scan flops and the other flops that
  ``dff.v`` lacks now have edge models of their own
  (``scripts/gatesim_flops.v``), and a netlist that uses any other table
  flop is refused. On R17's routed netlist: 60 of 60 starts pass (build
  262 s, runs 42 s), and the synthesized netlist still passes 60 of 60. A
  copy of the routed netlist with way 0's tag write enable inverted
  (``_071900_`` from ``INVx1`` to ``BUFx2``) fails starts 1 to 3 (``an L2
  hit read the page tables`` at cycle 1,856), exit 1; a copy with the
  ``tag_we`` flop changed to ``DFFASRHQNx1`` is refused before the build
  (``table flops without an edge model``), exit 1.
* ``scripts/gatesim_starts.sh`` also refuses a netlist with a latch of the
  kit other than the clock gate (``DHL``, ``DLL``), which would run on the
  kit's table model: a copy of R19's synthesized netlist with one
  ``DHLx1_ASAP7_75t_SL`` added is refused before the build (``latches other
  than the clock gate: DHLx1_ASAP7_75t_SL``, 0 of 60), exit 1. The release
  netlists hold no such latch.
* ``make gating-check`` with ``tests/checkers/l2_page_inv_checker.sv``
  bound to ``l2_tlb`` beside the gating checker: a run is clean only with
  both checkers' summaries and no error. On the RTL: 12 of 12 clean, 13 s;
  dr3 holds 189 one-page invalidations and 1,929 valid ways that do not
  match, 160 of them in way 0. Sign-off's mutant 33 of R19's whole run
  (``l2_tlb.sv:472``, way 0's ``page_hit_q`` stuck at 1), written into a
  copy of the RTL: 6 of 12 clean (209 checker errors, such as ``page write
  of set e0 for vpn 0400407e0: way 0 written 1, matches 0``), exit 1, while
  the bench passes all twelve runs. With the new checker's ``bind``
  removed: 0 of 12 (no checker summary), exit 1.
* ``make gating-equivalence`` (``tests/cases/equivalence/proofs.txt``,
  ``scripts/mutant_miter.tcl`` with ``MITER_MACRO_PINS=acting``): the gated
  ``l2_tlb`` against release 1.2's (the patch gives ``rtl/l2_tlb.sv`` of
  ``d2423ff``) is equivalent by induction to depth 1 (8 s). The three
  controls are reported as different, as the list claims: release 1.2's
  copy compared at every macro pin (frame 1, the write-data registers that
  hold where release 1.2's load), and the copies without ``scrub_pending``
  in the write-data gate (CG-3) or without ``hit_q`` in the data words'
  gate (CG-4), both in frame 5. 21 s in all. ``make mutant-proofs`` with
  its list of three columns runs as before.
* ``make mutant-proofs`` with the clock-gate model in
  ``scripts/mutant_miter.tcl``: a mutant that drops ``scrub_pending`` from
  ``wdata_load`` and one that drops ``hit_q`` from the data words' gate are
  both reported as different (frame 5); before the model the miter stopped
  at the first clock gate. The five listed claims hold (1 min 26 s).
* ``make counter-mutants`` on the RTL: 15 of 15 caught in 9 s (before the
  seven mutants of the RET_EN rule and the APB-only reset below).
* ``make check-reset`` with the clock-gate enable checker
  (``tests/checkers/gate_enable_checker.sv``, bound to ``clock_gate``): on
  the RTL, 116 gates judged for 413 cycles each, none unknown. A copy of
  ``l2_tlb.sv`` whose ``scrub_pending`` is cleared only by ``sweep_start``
  leaves ``wdata_load`` unknown from cycle 266 (24 gates), and one whose
  ``hit_q`` holds its value while no read is in progress leaves the 12
  ``data_q`` gates unknown from cycle 10; both exit 1, while the locked
  reset bench passes both ("RESET X PASS").
* ``make lint``: with the waiver on ``scan_in`` removed, exit 2 on
  ``UNUSEDSIGNAL``; with it, exit 0.
* ``make check-clock`` timed through a SPEF: on the T13 layout, timed
  straight after extraction, it read station 1 at -43.7 ps (FAIL) on three
  layouts alike, against sign-off's port skew of 23.1 ps; through the SPEF
  it reads +24.5 ps worst.
* The ECO library's give-back (``eco_give_back``), on T13's routed
  database: with three cells of the worst path as the ECO's cells it moved
  24 cells on two paths through their nets; with no ECO cells, none.

After tag v1.3
--------------

* ``make counter-mutants`` (``scripts/counter_mutants.sh``, list
  ``tests/counter_mutants.txt``) takes a sixth field, the RTL file that
  holds the text, so that mutants outside ``config_regs.sv`` can be listed.
  Seven mutants were added for the two gaps that release 1.2 listed: five of
  the ``CTRL.RET_EN`` rule (the enable dropped from the return check's
  mismatch, inverted, taken from ``CTRL.WC_EN``, reset to 0, written from
  bit 1) and two of the APB-only reset (the count cleared, or held, while
  the APB domain's reset is high, through an upward reference to the top's
  ``prst``). Run on the RTL of 5836e00's tree with 4 jobs: 22 of 22 caught
  in 38 s; every new mutant fails in the ``apb`` run.

  =======================  ==========================================  ===================================================
  mutant                   change                                      first failure (apb run)
  =======================  ==========================================  ===================================================
  ret_en_ignored           RET_EN dropped from the mismatch            cycle 1693, mismatch 1 with RET_EN 0
  ret_en_inverted          mismatch only while RET_EN is 0             cycle 19, mismatch 0 with RET_EN 1
  ret_en_from_wc_en        the check follows CTRL.WC_EN                cycle 55225, mismatch 0 with RET_EN 1
  ret_en_reset_low         RET_EN resets to 0                          cycle 19, mismatch 0 with RET_EN 1
  ret_en_write_bit         a CTRL write sets RET_EN from bit 1         cycle 55225, mismatch 0 with RET_EN 1
  apb_reset_clears_count   an APB reset alone clears the count         cycle 1099, reads 000000ae where the model gives 00ba
  apb_reset_holds_count    the count stops during an APB reset         cycle 1099, reads 000000af where the model gives 00ba
  =======================  ==========================================  ===================================================

  Seen to fail: a list line whose sixth field names a file that is not in
  ``rtl/`` stops the check with exit 1 (``no file rtl/no_such.sv``), and a
  text that is not in the named file is reported as an error (``text found
  0 times in rtl/return_check.sv``, "0 of 1 caught").
  The ``resets`` run still reads no 0x28 after a core reset; the locked
  bench is unchanged. The checker below sees the count in that run.
* ``make gating-check`` with ``tests/checkers/ret_count_checker.sv`` bound
  to ``config_regs``: it keeps its own count from the request port, the
  reset and the mismatch output (interface, "Registers") and compares it
  with ``mismatch_count`` in every cycle after the first core reset. On the
  RTL: 12 of 12 runs clean, 22 s; the ``resets`` run compares 8,172 cycles
  and sees 14 core resets of a nonzero count, the ``apb`` run 85,579 cycles,
  19 clearing writes and 1,118 cycles at saturation. Seen to fail, each on a
  copy of the tree with one counter mutant of the list applied:
  ``reset_at_power_up_only`` (a core reset clears only an unknown count):
  the bench passes ``resets`` (seed 3) and the checker fails it with 5,913
  errors (first ``RET_MISMATCH_COUNT is 01b5, expected 0000``), 8 of 12
  runs clean; ``no_core_reset``: 0 of 12 clean (``is xxxx, expected
  0000``); ``apb_reset_clears_count``: 0 of 12 clean (``is 0000, expected
  0001``), the bench passing ``resets`` and nine other runs.
* ``make gating-check`` with ``tests/checkers/wc_inv_fill_checker.sv``
  bound to ``walk_cache``: in the cycle after each invalidation pulse the
  walk-cache macro pins may show only the APB array write taken in the
  pulse's cycle (*Axbridge-TLB specification*, section "Invalidation": a
  fill in the cycle that the marks are set is dropped). On the RTL: 12 of
  12 runs clean, 35 s with a CI run beside it; 390 pulses in all, 10 of them
  with a fill request (dr3 9, workload 1), none with an array write
  request, so the allowance for an array write is not exercised. Seen to
  fail: with ``tests/cases/mutants/walk_sequencer_328.patch`` (mutant 108
  of the default draw, 109 of the control draw) applied to a copy of the
  tree, 10 of 12 clean, dr3 with 18 and workload with 2 checker errors
  (first ``tag macro of way 0 written at set 03 with 8000002050040600
  after an invalidation pulse``), the bench passing all twelve.
* ``make gating-check`` with ``tests/checkers/l1_page_inv_checker.sv``
  bound to ``l1_dtlb``: at each one-page invalidation at the L1's port,
  every valid entry is compared with the page above its own page size by
  the checker's own compare, and at the next edge the valid bits must be
  those of the entries that did not match, less the entry a fill wrote and
  the entries an ``ASSIST`` removed. On the RTL: 12 of 12 runs clean
  (252 invalidations in all, 185 matching entries, 7 of them large pages,
  all in dr4). Seen to fail with the two patches of the effect of release
  1.1's second-draw mutants 0 and 24: entry 41 compared as a 1 GB page, 8
  of 12 clean (workload, dr3, dr4, review2 fail; first ``invalidation of
  vpn 030002010: entry 41 valid 0, expected 1 (matched 0)``); entry 76
  compared on ``VPN[8:0]`` alone, 11 of 12 clean (dr3); the bench passes
  all twelve with either.
* ``make gating-controls`` (``scripts/gating_controls.sh``, list
  ``tests/cases/checkers/controls.txt``): 7 of 7 caught in 53 s on 4 jobs,
  each with errors of the named checker (CG-3 44 and CG-4 12,132 of
  ``l2_gating_checker``, mutant 33 209 of ``l2_page_inv_checker``, the
  counter mutant 11,182 of ``ret_count_checker``, mutant 108 20 of
  ``wc_inv_fill_checker``, the L1 patches 7 and 2 of
  ``l1_page_inv_checker``). Seen to fail on a scratch list: a comment-only
  patch "missed", a patch that does not apply and CG-3 named with the L1
  checker "error", "0 of 3 caught", exit 1.
* ``scripts/tag_rebuild.sh`` (after tag ``v1.3``, run R21): its judgement of
  a sign-off log (``--judge LOG``) on four logs cut from R21's release 1.1
  sign-off run: the log itself passes (exit 0, ``lock is the only failed
  check``); with ``failed: lock, drc``, with no summary line and with a
  ``SIGNOFF PASS`` summary it fails (exit 1 each). A tag that the checkout
  lacks stops it (exit 2).
  R22's own sign-off log, ``SIGNOFF PASS`` with ``lock`` not applicable,
  fails the judgement too (exit 1). Its lock gate (after run R22): a
  checkout of tag ``v1.1`` under ``/tmp``, where sign-off finds no locked
  limits (``LOCK N/A``), stops it with exit 1 before any build; its first
  version also stopped a checkout whose compare had run (``LOCK FAIL``) and
  was corrected in ``252a685``, after which that checkout went on (run R23).
