Run R24: release 1.4
====================

Release 1.4 mends three faults of release 1.3's RTL (an APB read across a
core reset, the L2 fill way, the error count) and two that the design
review of the mended RTL found (*Axbridge-TLB design review*, section
"Release 1.4"), and lays the block out afresh with release 1.3's flow,
constraints and floorplan unchanged.

Trials
------

Each trial is ``make gds views THREADS=8`` in the main checkout from
synthesis, judged on the flow's figures (``figure`` lines of the log) and
the census of hold cells. The release 1.3 row is tag ``v1.3`` rebuilt in a
scratch checkout to the final database for the census, since the release's
own build was not on the machine; it reproduces R16's layout (76,038 cells).

=====  ===========================================  ======  =====  ========  ======  =====  =====
run    layout                                       cells   hold   overflow  leak.   setup  hold
                                                            cells            (uW)    (ps)   (ps)
=====  ===========================================  ======  =====  ========  ======  =====  =====
v1.3   tag ``v1.3`` rebuilt (release 1.3)           76,038  2,348  355       660.2   +15.0  +4.9
T19    RTL of ``8cf8caf``                           76,801  --     463       660.5   +14.9  +5.1
T20    RTL of ``3edaee9`` (the layout of R24)       78,361  3,501  882       661.8   +15.0  +5.1
T21    T20 with a macro clock lead of 130 ps        79,492  4,765  735       798.0   +15.0  +5.0
=====  ===========================================  ======  =====  ========  ======  =====  =====

Setup is the threshold recovery's figure at SS (``figure 8_vt
setup_slow_ps``) and hold the flow's at FF; leakage is the cell leakage at SS
after threshold recovery.

* T19 laid out the RTL that mends the three faults. A first whole run on its
  commit was stopped in routing when the design review found R14-2 and
  R14-3; no figure of it is used.
* T20 is the RTL of the freeze, ``3edaee9``. Its synthesized netlist has
  63,519 cells and 412 clock gates (116 in the RTL, 296 from synthesis,
  against 389 in release 1.3): the held fill's 82 bits, the scrub queue and
  the fill's age counter add registers with enables that synthesis gates.
* Hold cells rose from 2,348 to 3,501, over the 3,000 that release 1.1 set
  and release 1.3 met. The census of T20 against the rebuilt tag puts the
  difference in two groups. At the L2 macros' write-data pins it is 763
  against 262: at FF the macro clock arrives no earlier than the gated
  write-data registers (184.6 ps at the register, 192.0 ps at the macro on
  the worst path, ``way[5].tag_wdata[53]``), so the macros' 50 ps hold is
  met by buffers. At the north feedthrough pins it is 1,124 against 711:
  station 1's leaf buffers are moved up the tree as far as the 28 ps bound
  on the mean allows, and 9 of the 17 gained at most 6 ps (through a delay
  buffer), where all but one of release 1.3's 18 gained 10 to 25 ps.
* T21 tried a larger macro clock lead, since the macro taps were counted 95
  to 128 ps ahead at SS at the clock-tree stage. Hold cells rose to 4,765
  and leakage to 798.0 uW: an earlier tap lengthens the part of the clock
  path that the macro does not share with its registers, and the 5% derate
  on it costs more hold than the lead gives. The lead stays at 90 ps.
  Neither cause is mended in release 1.4; the row stays in
  ``signoff/pending``.
* Global routing counts 882 tracks over the capacity left by its 25% layer
  adjustment (355 in release 1.3), none over the real capacity, and
  detailed routing ends with 0 violations. 808 of the 864 congested gcells
  in the final report lie in the macro field, most of them horizontal
  between x 80 and 160 um and y 40 and 160 um, where the way results and
  now the ways' free and error flags cross the columns on M6 to the central
  registers (the cause of runs R5 and R8).

R24 and R25
-----------

R24 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``3edaee9`` with an empty build folder and nothing else on the
machine (T20's layout). Sign-off gave SIGNOFF FAIL on one item of
``goals``, with 27 checks passed and the record written (lines from its
log)::

    FAIL  goals        8 of 9 items passed, 0 s
    setup/func/SS  0.00617 ns (at least 0), scan_in[6] to u_l1_dtlb.entry[74].vpn[10]$_DFF_P_/SI
    SIGNOFF FAIL axbridge_tlb (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal of setup at SS is 10 ps. The path runs from the ``scan_in[6]`` pin
on the south edge to the first flop of chain 6, an L1 entry in the west band,
through an input buffer and four inverters. OpenROAD on the flow's SPEF reads
it at +27.9 ps; sign-off's own extraction reads the two long wires 22 ps
slower (the second inverter 81.2 ps against 70.3 ps). The threshold swaps had
moved the path's cells to RVT, since this stage saw 12.9 ps over its 15 ps
margin. No other path of sign-off's report is under +19.0 ps. Since
``make signoff`` stops at a failed sign-off run, R24's own checks did not
run; those of the same layout in the main checkout (bus plan, port budgets,
clock report, census) passed.

The fix is in the flow (``1c3a31c``): the threshold swaps keep a further 20
ps of setup on port paths (``port_setup_margin``), by raising the ports'
maximum delays for the swaps alone, as the hold repair lowers the minimum
ones. The path's cells then stay LVT, the flow reads +121.9 ps on it and +15.0
ps worst, and the cell leakage at SS is 661.6 uW against 661.8 uW.

R25 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``1c3a31c`` with an empty build folder and nothing else on the
machine ([excerpt](r25_signoff_excerpt.txt)). The flow rebuilt T20's layout
up to the threshold stage, which kept the scan input's cells LVT. Sign-off
gave SIGNOFF PASS with 28 checks passed and wrote the record
(``runs/signoff.csv``, committed with this record); setup at SS is +20.9 ps
(``u_l1_dtlb.entry[27].vpn[8]`` to ``port[0].u_lookup_port.response_ppn[32]``)
and every goal passes. Every own check passed: floorplan (12 items), clock report at TT, SS and FF,
the routed netlist's equivalence with the RTL, scan (16 chains, 1,119
cycles shifted), reset (406 clk and 32 pclk cycles, 116 gate enables, none
unknown), bus plan, port budgets (16 groups at SS and FF), views (32 of 32),
census (3,501 hold cells), SLVT share (2.4% of the routed cells), the
directed tests (5 of 5), counter mutants (22 of 22), gating check (12 of 12
clean), gating controls (7 of 7), gating equivalence (equal to the ungated
L2 by induction to depth 2, three controls differ) and the random-start gate
simulation (60 of 60 on the synthesized and on the routed netlist).
``make signoff`` exited 0.

R26 is ``signoff run signoff/axbridge_tlb.toml --release -j 8`` on a clean
checkout of ``584a85b`` (the documents and run records of release 1.4 and
R25's record added to ``1c3a31c``, no input of the layout changed) with a
copy of R25's build folder. It gave SIGNOFF PASS with 29 checks passed,
the record check 23 of 23 within R25's recorded figures, and nothing open
(35 min). The project's own row in ``signoff/pending`` (hold cells) does
not enter sign-off's verdict. Release 1.4 is tagged ``v1.4`` on
``584a85b``. The excerpt of R25 and R26 is ``r25_signoff_excerpt.txt``,
written by ``scripts/signoff_excerpt.py`` from both logs.

=================================  ==============  ==============
figure                             release 1.3     R25
                                   (R19, R20)
=================================  ==============  ==============
setup slack at SS, func            +15.3 ps        +20.9 ps
hold slack at FF, func             +3.3 ps         +2.6 ps
standard-cell power (workload)     33.79 mW        33.87 mW
workload power (macros estimated)  186.9 mW        187.0 mW
routed cells (sign-off)            76,038          78,361
synthesized cells                  62,782          63,519
hold cells (census)                2,348           3,501
port registers, hold at FF         +6.9 ps         +10.0 ps
port skew                          30.4 ps         30.1 ps
static IR drop (VSS)               2.30%           2.29%
global-route overflow              355             882
cell leakage at SS (flow)          660.2 uW        661.6 uW
coverage, lines and branches       99.5%, 99.0%    98.7%, 98.2%
mutants caught, all and control    29/30, 18/20    28/30, 18/20
=================================  ==============  ==============

Not run or not checked
----------------------

* A core reset shorter than a ``pclk`` cycle during an APB access (design
  review R14-1) is not simulated; the directed test uses resets of three
  ``clk`` cycles.
* An L2 way with both words bad (design review R14-5) is not simulated.
* The equivalence checker does not prove the gated RTL against an ungated
  copy; the sequential proof of ``make gating-equivalence`` from the all-zero
  state stands in, as in release 1.3.
