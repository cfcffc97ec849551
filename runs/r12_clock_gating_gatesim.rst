Run R12: gate simulation of the clock-gated netlist
====================================================

Trial T7b put the register enables of eight bits or more behind clock gates
in synthesis (``r8_area_power.rst``), and its synthesized netlist then failed
sign-off's gate simulation from one random start in every run (R9). That run
was repeated and the failing output traced back to its registers.

Reproduction
------------

Two syntheses of the release 1.1 RTL with the settings of T7b gave the same
netlist byte for byte: 62,925 cells and 353 clock gates, 273 of them inferred
over 2,102 bits. In a scratch checkout, with that netlist as the synthesized
one and the release 1.1 routed netlist as the final one, sign-off's gate
simulation alone (``signoff run signoff/axbridge_tlb.toml --only gatesim -j 4``)
failed as in R9::

    FAIL  gatesim      12 of 24 items passed, 489 s
            fail synth/test=latency: fails from seed2: BENCH FAIL (1 errors), after: ERROR 1000 cycle 0: completion port 3 tag 16 with no MISS outstanding

Every run of the synthesized netlist failed from start 2 and passed from
starts 1 and 3 and from all ones. The routed netlist passed all 48.

What was seen
-------------

The error comes at the testbench's first sample (cycle 0, 1.0 ns, the
first clock edge being at 0.42 ns), with ``rst_n`` low since time zero. The
failing run was rebuilt with probes on the reset and completion registers:

=================================  ========  ===========  =======
register or output                 power-up  cycle 0      cycle 1
=================================  ========  ===========  =======
``u_reset_stage.pin_reset``        0         1            1
``u_reset_stage.rst[3]``           0         0            1
``u_token_sequencer.state``        0 (idle)  0            0
``u_miss_queue.completion_valid``  0         1            0
``agu_cpl_valid``, port, tag       0         1, 3, 16     0
=================================  ========  ===========  =======

The core reset passes through the pin register and then the distribution
copy (``rst[3]`` for the miss queue), so the logic sees it from the second
edge, as *Axbridge-TLB interface* (Resets) states. At the first edge the copy
takes the pin register's power-up value, 0 here. The completion register is
then not cleared and loads a miss-queue entry that powered up valid and
ready, and the output mask ``completion_valid & ~rst`` does not hide it. From
the second edge every completion output is zero. The completion register
and the entries' valid and state bits are clocked by the ungated clock. The
entries' port and tag sit behind inferred gates, but they hold a power-up
value in any netlist.

The RTL fails the same way. Built as the gate simulation builds it and run
from start 16, entry 6 of the miss queue powers up valid and ready with port 2
and tag 40, ``pin_reset`` and ``rst[3]`` power up 0, and the bench reports
``ERROR 1000 cycle 0: completion port 2 tag 40 with no MISS outstanding``.
Starts 1 to 60 of ``test=latency`` on each design:

=====================================  ===============  ==========================
design                                 failing starts   starts
=====================================  ===============  ==========================
RTL                                    6 of 60          16, 30, 43, 50, 51, 59
synthesized with clock gates (T7b)     3 of 60          2, 54, 60
synthesized, release 1.1               5 of 60          17, 21, 50, 53, 55
routed, release 1.1 (R10)              3 of 60          23, 26, 39
=====================================  ===============  ==========================

Every failure is this message at cycle 0. A netlist maps the random start
onto its registers in its own order, so which start fails is chance. Release
1.1 passed because none of sign-off's three starts hit it.

Cause
-----

The fault is in the testbench, not in the RTL, synthesis or the simulator.
The bench judges no output before cycle 4 (``JUDGE_FROM``, after the
power-on reset has acted), but ``check_completion`` applies that only to the
idle outputs. A completion with valid high is looked up among the
outstanding misses from cycle 0, when the block still holds its power-up
state, which the interface leaves open.

The clock gates were checked for the suspected fault, a gate that stays
closed while a synchronous reset is asserted:

* 12 of the 67 gated register groups have a synchronous reset in the RTL
  (``u_l2_tlb.sweep_set``, the walk sequencer's ``ptw_req_addr`` and
  response fields, the APB bridge's ``core_rdata`` and ``core_err``,
  ``u_config_regs.array_rdata``). Each of their 27 gates has the register's
  reset copy in its enable. For ``sweep_set`` the enable is
  ``rst[4] | sweep_active | sweep_start``, built from an OA21 on the QN of
  ``u_reset_stage.rst[4]``.
* The four-state reset check, run on the clock-gated synthesized netlist from
  unknown values, passed (``RESET X PASS: 406 clk and 32 pclk cycles, no
  control output unknown after reset acted``).
* The gate's latch is open while the clock is low and the registers take the
  rising edge, so the case of a latch that opens on a flip-flop's edge does
  not arise.

Fix
---

A one-line bench change, for the ECO patch because ``tb/`` is frozen, returns
from ``check_completion`` before ``JUDGE_FROM``:

.. code-block:: diff

        function void check_completion();
          int key;
          int id;
   +      if (cycle < JUDGE_FROM) return;
          if (agu_cpl_valid !== 1'b1) begin
   -        if (cycle >= JUDGE_FROM && (agu_cpl_valid !== 1'b0 || agu_cpl_port !== 2'd0 || agu_cpl_tag !== 7'd0
   +        if ((agu_cpl_valid !== 1'b0 || agu_cpl_port !== 2'd0 || agu_cpl_tag !== 7'd0

==============================================  ==========  ===========
run on the clock-gated synthesized netlist      old bench   new bench
==============================================  ==========  ===========
gate-simulation runs (12 runs, 4 starts)        36 of 48    48 of 48
``test=latency``, starts 1 to 60                57 of 60    60 of 60
``test=latency`` on the RTL, starts 1 to 60     54 of 60    60 of 60
==============================================  ==========  ===========

The case that fails on the old bench is the RTL's ``test=latency`` from
random start 16. Until the change lands, any new netlist, the ECO's among
them, fails sign-off's gate simulation with this message when one of the
three starts powers the reset copies up low beside a ready entry (17 of the
240 starts above).

Clock gating of the register enables is therefore open to a later power
release once the bench change is in. The T7b figures of ``r8_area_power.rst``
stand (2.4 mW less in the registers, 0.5 mW more in the clock network). The
netlist must then pass a whole sign-off, with the gate simulation on both
netlists.

Not run: the bench change under sign-off's bench, coverage and mutant
checks; a whole sign-off of the clock-gated layout; equivalence, which R9
had already proved. The routed clock-gated netlist of R9 no longer existed,
so only the synthesized one was simulated again. The four-state check was
not seen to fail on a netlist with a blocked reset.

Fix in release 1.2
------------------

The change is carried by the bench of the functional ECO (release 1.2), which
patches a copy of ``tb/``. Release 1.1's frozen bench keeps the erratum, so
its runs can still fail at cycle 0 from such a start. The ECO's bench was
built on the ECO's RTL in Verilator as sign-off does (``--binary --timing``
with ``--x-assign unique --x-initial unique``) and run with ``+test=latency
+verilator+rand+reset+2 +verilator+seed+16``:

=================================  ==============================================
bench                              result
=================================  ==============================================
ECO bench with the old check       ``BENCH FAIL``, ``ERROR 1000 cycle 0:
                                   completion port 2 tag 40 with no MISS
                                   outstanding``
ECO bench with the fix             ``BENCH PASS``
=================================  ==============================================

All twelve runs of the ECO's bench then passed from Verilator starts 1 to 20
with random reset values (240 of 240). Sign-off's design, bench and coverage
checks passed on the ECO with the fix in. Its mutants and the gate
simulation of an ECO netlist were not run here.
