Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through it by hand and reported only faults
they could show. The first review found DR-1 to DR-11. A second reading of the
revised plan found six more cases, R2-1 to R2-6. Every fix below is part of
*Axbridge-TLB specification* and, where a port sees it, of *Axbridge-TLB
interface*.

A test is named by its testbench run (``+test=NAME``). A run under runs/ is a
placed or signed-off timing or IR result. The status stays "planned" until the
test or run has passed on the design. Bench runs passed at commit
``6ea8005`` in sign-off's bench check; I1 is the placed run of
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 12 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Three ports miss one page in one cycle and merge, but one L2 lookup
       gives one completion, so two of the three ``MISS`` answers are never
       completed.
     - serious
     - One waiter per miss-queue entry, entries of one page share the first
       lookup, a one-a-cycle completion arbiter (oldest first) over entries,
       walks and tokens, ``RETRY`` when full, permission check per waiter.
     - ``+test=dr1``
     - passed
   * - DR-2
     - A search of page P in the cycle P is filled into the L1 misses, and
       either joins an entry already completing or makes a second L1 entry.
     - serious
     - Fill-to-search bypass in the fill cycle, a fill that finds its VPN
       updates that entry, and an assertion that at most one entry matches.
     - ``+test=dr2``
     - passed
   * - DR-3
     - An L2 lookup or walk in flight when P is invalidated fills the old
       translation afterwards.
     - serious
     - Every invalidation and root change marks lookups and walks in flight
       no-fill, and an invalidation wins over a fill in the same cycle.
     - ``+test=dr3``
     - passed
   * - DR-4
     - Invalidating one address of a split 2 MB page leaves its other pieces,
       and a changed directory entry survives in the walk cache.
     - serious
     - Page size in the L1 entry and L2 tag, L1 compare under it, an L2 sweep
       while the split flag is set, walk-cache valid bits cleared by every
       invalidation.
     - ``+test=dr4``
     - passed
   * - DR-5
     - A token compare that fails skips the write, so the locked line is never
       released.
     - serious
     - Every locked read that returns data is followed by exactly one
       releasing write, with the read value when the compare fails.
     - ``+test=token``
     - passed
   * - DR-6
     - After a core reset alone the macros still hold old words, and a lookup
       in the first cycle after reset hits one (an all-one word also passes
       even parity).
     - serious
     - Sweep of all L2 sets from the first cycle after reset with lookups
       held, odd parity, L1 valid bits reset even where gated.
     - ``+test=resets``, gate simulation from all ones
     - passed, with gate simulation from all ones in run R2
   * - DR-7
     - Lookup, select and permission check in one cycle come to 913 ps in LVT
       against 808 ps, worse with the ports spread along the edge.
     - serious
     - Permission check and status encode moved after the response register,
       AGU pins and L1 array in the middle 100 um of the west edge, SLVT where
       needed.
     - placed timing of the lookup cycle per port, runs/
     - passed, run I1
   * - DR-8
     - A push to a page with W = 0 and D = 0 gets the dirty assist, and the
       core's assist turns a read-only page into a shadow-stack page.
     - moderate
     - Priority of presence, reserved type, shadow-stack and write rules,
       then the assist, so no write to a page with W = 0 gets the assist.
     - ``+test=permissions``
     - passed
   * - DR-9
     - A feedthrough station gated on ``ctrl`` holds old data while ``ctrl``
       is idle, so the output differs from the input two cycles earlier.
     - moderate
     - The stations are never clock-gated.
     - ``+test=latency``
     - passed
   * - DR-10
     - A parity tree ahead of the masking and the run west makes the
       convergence cycle 820 ps against 808 ps.
     - moderate
     - Both words checked beside the macros in the read cycle, one qualified
       hit a way registered.
     - placed timing of the convergence cycle, runs/
     - passed, run I1
   * - DR-11
     - Over the macro field at 1.6 W/mm2 an M5-only lower grid adds about 1%
       to a 2.9% drop, above the 3% limit.
     - moderate
     - M6 and M7 straps over the macro field and walk-cache column, the
       feedthrough tracks kept clear, and a stated 50 um bump grid. Run R2
       read 78.5% because the band under the bus had no via stack; the bus
       bits now sit in groups between the stacks and the middle columns' M7
       straps, and M8 and M9 run at a 5.4 um pitch.
     - sign-off IR check
     - passed: 1.70% (VDD) and 2.33% (VSS), run R10
   * - R2-1
     - A load issued after an invalidation joins an older walk marked no-fill
       and returns the old frame, and later loads can keep joining it.
     - serious
     - No request presented after an invalidation shares a lookup, walk or
       result marked no-fill. It starts a new lookup of its own.
     - ``+test=review2``
     - passed
   * - R2-2
     - A lookup between an invalidation and its L2 tag write reads the old tag
       and refills the cleared L1.
     - serious
     - L2 lookups held from the invalidation until its tag write is done, and
       a second invalidation meanwhile, or the split flag, widens it to a
       full sweep.
     - ``+test=review2``
     - passed
   * - R2-3
     - A store to a page cached with D = 0 gets ``ASSIST``, and its replay
       finds the same entry and gets ``ASSIST`` again for ever.
     - serious
     - The page is removed from the L1 and L2, so that no request presented
       in the cycle of the ``ASSIST`` response or completion, or later, finds
       it, and the replay walks.
     - ``+test=review2``
     - passed
   * - R2-4
     - One W bit cannot tell a shadow-stack page from a page write-protected
       at an upper level, so either pushes or stores get through.
     - serious
     - W is the AND over all levels and SS is leaf W = 0, leaf D = 1 with
       W = 1 above, both kept in the L1 and L2, and the cumulative W in the
       walk cache.
     - ``+test=review2``
     - passed
   * - R2-5
     - A walker response or a data-cache lock held over a core reset answers
       the first new walk, or locks the line for ever.
     - serious
     - While ``rst_n`` is asserted the walker discards its requests and
       responses, and the data cache discards its own and releases any lock,
       before ``rst_n`` is released.
     - ``+test=review2``
     - passed
   * - R2-6
     - ``rst_n`` and ``presetn`` have no input delay, so their release is not
       timed and can reach some flops a cycle later than others.
     - moderate
     - Minimum and maximum input delays in func (300 ps for ``rst_n``, 4 ns
       for ``presetn``), each reset registered at the pin and distributed
       through timed stages of equal depth.
     - the constraints, ``signoff --early``
     - passed, run I1

Release 1.3: clock gating
-------------------------

The clock-gating plan of *Axbridge-TLB specification* (section "Clock
gating (release 1.3)") and the RTL change it describes were reviewed against
the requirements by a reviewer who had no part in them. The cases below were
worked cycle by cycle against the RTL, and where the table says so,
simulated on the RTL or timed on the layout of trial T14a (*Run R16: clock
gating of release 1.3*). Status "passed" names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 12 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - CG-1
     - ``capture_lookup_read`` was assigned before its declaration; the
       mutant proofs' front end rejects that, so ``make mutant-proofs``
       failed, and its miter refused any clock gate in ``l2_tlb``.
     - moderate
     - Declaration moved above the use. The miter models the gate as a
       transparent-low latch and turns each gated register into an enable
       register on ``ENA | SE``.
     - ``make lint``, ``make mutant-proofs``
     - passed (five of five claims)
   * - CG-2
     - The project's clock report put station 1 at -43.7 ps from the mean
       at SS on the gated layout, over the 41.7 ps port skew, with the
       stored parasitics reading -30.0 ps.
     - moderate
     - The report times the extracted wires through a SPEF, as every flow
       stage does; it then reads +24.5 ps worst (a token-sequencer register)
       against sign-off's port skew of 23.1 ps.
     - ``make check-clock``, sign-off ``clocks``
     - passed, trial T13
   * - CG-3
     - The locked bench passes every run with ``scrub_pending`` taken out
       of ``wdata_load``: a scrub then writes a stale valid tag word with
       good parity (``8000000010360001``), which a later lookup could hit.
       Removing ``page_write`` fails only ``dr3``, the array write term only
       ``apb``.
     - moderate (test gap)
     - A checker bound to ``l2_tlb`` compares each gated word register
       with an ungated copy at every macro write, and ``data_q`` with its
       ungated copy; it runs beside the twelve bench runs.
     - ``make gating-check`` (44 errors with the term removed),
       ``make gating-equivalence`` (the copy without the term differs from
       the ungated ``l2_tlb`` in frame 5)
     - passed, 12 of 12 clean
   * - CG-4
     - ``data_q`` is zero whenever ``hit_q`` is low, but no port shows a
       break of that: with ``hit_q`` taken out of the gate's enable the
       bench passes, since every user qualifies the result with its valid
       bit. ``hit_q | rst`` are kept as margin.
     - low
     - The invariant is checked by the gating checker.
     - ``make gating-check`` (8 to 9,568 errors without ``hit_q``),
       ``make gating-equivalence`` (the copy without ``hit_q`` differs
       from the ungated ``l2_tlb`` at its ports in frame 5)
     - passed
   * - CG-5
     - An enable unknown or late after reset: every term of ``wdata_load``
       is reset, ``sweep_active`` is 1 from the first reset edge, and with a
       one-cycle reset ``data_q`` and ``hit_q`` load from the same
       ``lookup_hit``. No fault (reasoned; the power-up cases of two-state
       hardware are not simulated).
     - none
     - A checker bound to every clock gate in the four-state reset check
       judges each enable from the third cycle after reset.
     - ``make check-reset`` (116 gates, none unknown), ``+test=resets``
       with the gating checker
     - passed
   * - CG-6
     - A gated register read in the cycle its enable rises: each arbiter
       write implies its ``wdata_load`` term, and the register loads the
       issued word in the issue cycle (fill in the first cycle of
       ``fill_valid``, fill held by ``inv_valid``, ``arr_taken``, back-to-back
       sweep writes, reset during a fill). No fault.
     - none
     - --
     - ``make gating-check``
     - passed
   * - CG-7
     - Shift with the gates closed: every gate's test enable is
       ``scan_en``. The shift check fails with the 36 L2 gates held closed
       (10 of 16 chains) or the inferred gates' test enable tied low (15 of
       16), and passes as built.
     - none
     - --
     - ``make check-scan``
     - passed on T14a
   * - CG-8
     - Enable timing: setup at the gate enables at SS +66.5 ps worst
       (from ``sweep_active``), hold at FF +115.4 ps worst (from
       ``hit_q``). The plan's lead of 40 to 100 ps and "two or three gate
       levels" were low: the lead is 113 to 140 ps at SS, and the array
       term runs through five levels.
     - low
     - Plan text corrected.
     - sign-off ``slack`` (gating checks in both modes)
     - passed, trial T13
   * - CG-9
     - The plan said the flow leaves ``scan_en`` free in ``func``; the
       constraints hold it at 0. Scan hold into gated registers is still
       timed, since the scan input's hold check does not depend on the
       enable; in shift mode OpenROAD leaves them unconstrained.
     - low
     - Plan text corrected; sign-off times shift mode.
     - sign-off ``slack``
     - passed, trial T13

Release 1.4: APB read across a core reset, L2 fill way and error count
----------------------------------------------------------------------

The release 1.4 rules of *Axbridge-TLB specification* (sections "Clocks and
modes" and "Memories") and of *Axbridge-TLB interface* (sections "Resets" and
"Registers") were reviewed against the requirements by a reviewer who had no
part in them and read only the plan. The cases were worked by hand; R14-2 and
R14-3 were then reproduced on the RTL of commit ``8cf8caf`` by directed tests
of ``tb/directed_tb.sv`` (``make directed``), which fail there and pass on the
RTL that fixes them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 12 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R14-1
     - A core reset of one cycle clears the acknowledge of an APB write
       before ``pclk`` samples it, and the request is still high after the
       reset. The plan did not say whether the core half performs it again
       or the APB access hangs.
     - serious (plan gap)
     - The plan states what the bridge does: the core half leaves reset not
       ready until it sees the request low, so nothing is performed twice,
       and the APB half completes with ``pslverr`` after four samples of not
       ready, or normally with the word the acknowledge was raised with.
     - ``+test=apb_read_core_reset`` (12 starts of a 3-cycle reset, CTRL
       and 0x11C), ``+test=resets``
     - passed; a reset shorter than a ``pclk`` cycle is not simulated
   * - R14-2
     - An L2 hit presented two cycles after a walk's completion met the
       write of the walk's fill, held in the L2 and ahead of lookups, and
       completed at t+8, past the interface's t+7.
     - moderate
     - Lookups go ahead of a held fill, whose chosen way waits while only
       reads pass; a fill held for 16 cycles goes ahead of lookups.
     - ``+test=l2_hit_after_walk`` (k = 1 to 10; t+8 at k = 2 on
       ``8cf8caf``)
     - passed
   * - R14-3
     - A bad way of set T, found while the scrub of set S waited behind a
       one-page invalidation, was neither scrubbed nor counted, and a fill
       into T could overwrite it uncounted.
     - moderate
     - The scrubs wait in a queue of four sets, which never overflows
       because lookups are held while one waits.
     - ``+test=err_two_sets`` (two and three sets, invalidation 0 to 8
       cycles later; 7 failures on ``8cf8caf``)
     - passed
   * - R14-4
     - A second fill is handed over while the L2 still holds one.
     - minor (plan gap)
     - The plan states that the hand-over waits, which holds the next walk,
       and that any macro write from the fill's read to its write makes the
       read stale.
     - ``+test=l2_fill_way`` (12 pages of one set over consecutive cycles)
     - passed
   * - R14-5
     - An L2 way with both words bad: "each bad word is one error" suggests
       two.
     - minor (plan gap)
     - The plan states that such a way counts one error, source 1, since
       the data word is checked only behind a good tag word.
     - ``+test=err_count`` (bad tag words, bad data words, mixed ways)
     - passed for tag-only and data-only ways; a way with both words bad
       is not simulated
