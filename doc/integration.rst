Axbridge-TLB integration notes
==============================

``axbridge_tlb`` is one flat ASAP7 block of 242.028 x 201.690 um, placed once
per core. Every functional port except the APB group is timed to ``clk``, the
supply enters on the block's own M9 straps, and the LEF abstract closes every
layer over the block to the chip's router. What the ports do is specified in
*Axbridge-TLB interface*, and the floorplan behind these notes in
*Axbridge-TLB specification*, section "Floorplan".

The measured figures below are those of the signed-off layout of release
1.4, run R25 (``make signoff`` from a clean checkout of commit ``1c3a31c``,
with the RTL frozen at ``3edaee9``), which routes 78,361 cells. The
feedthrough bits stand in ten groups between power straps, with each bit's
stations in its pins' column. Each table names the file or the command it was
read from. Run R25 gives ``SIGNOFF PASS``, with 28 checks passed and the six
others not applicable to this block, and the project's own checks that
``make signoff`` runs after it pass as well.

The APB map holds ``RET_MISMATCH_COUNT`` at 0x28, and an access to 0x28
completes without ``apb_pslverr`` (*Axbridge-TLB interface*, section
"Registers").

Clocks
------

=========  ==========  ===============================  =======================
clock      period      relation                         ports
=========  ==========  ===============================  =======================
``clk``    833.33 ps   3:2 to the 800 MHz controller    every port except the
                       clock                            APB group
``pclk``   10 ns       asynchronous to ``clk``          ``apb_*``, ``presetn``,
                                                        ``scan_in[15]``,
                                                        ``scan_out[15]``
=========  ==========  ===============================  =======================

The core clock runs at 3:2 to the 800 MHz LPDDR5X controller clock, so the two
share a rising edge every 2.5 ns (three ``clk`` cycles, two controller
cycles). The crossings between them are made elsewhere in the core, where
they stay synchronous because of that common edge. No port of this block is
on the controller clock or on a phase of it. The AGU, data-cache and walker
neighbours, and both ends of the feedthrough, are on ``clk``, so no clock
other than ``clk`` and ``pclk`` has to be brought to the block.

``pclk`` is unrelated to ``clk``. Each APB access crosses into the core domain
and back through a four-phase handshake of two-flop synchronizers, with the
address and data held in the sending domain. These crossings lie wholly
inside the block. Its SDC bounds each of them to one ``clk`` period without
clock latency and checks no hold on them.

Scan shift runs both clocks at 10 ns with ``scan_en`` at 1
(``constraints/shift.sdc``). Chains 0 to 14 shift on ``clk`` and chain 15,
which holds the ``pclk`` flops, on ``pclk``. In shift mode every port gets
4 ns of the 10 ns period outside the block. ``scan_en`` is held at 0 in
functional operation.

The project's clock report (``make check-clock``) reads the rising-edge
arrivals at every register and macro clock pin of the routed database, with
extracted wires, one corner at a time:

=========  ======  ===============  =========  =========  ======================
clock      corner  insertion at     mean (ps)  skew (ps)  macro clock pins (ps)
                   registers (ps)
=========  ======  ===============  =========  =========  ======================
``clk``    SS      294.8 to 359.5   324.0      64.7       243.6 to 290.6
``clk``    TT      220.0 to 272.3   242.3      52.3       184.1 to 225.4
``clk``    FF      179.3 to 229.6   197.4      50.3       151.7 to 190.4
``pclk``   SS      104.8 to 116.9   108.9      12.1       none
``pclk``   TT      78.9 to 85.3     80.6       6.4        none
``pclk``   FF      64.3 to 68.7     65.7       4.4        none
=========  ======  ===============  =========  =========  ======================

The worst clock pin slew, which the report reads at TT only, is 48.3 ps at a
clock gate (``u_l2_tlb.way[4].u_data_wdata_gate.u_icg``) against its 60 ps
limit. The SS and FF Liberty views, which ``make views`` writes from the same
routed database, carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs against input slew.

The port budgets below count from the clock's arrival at the register
nearest the mean, which ``make port-budget`` reads as 351.4 ps for ``clk``
and 119.8 ps for ``pclk`` at SS, and 181.6 ps and 61.1 ps at FF. These
include the ``BUFx4_ASAP7_75t_R`` that drives the clock pin in the SDC, which
the views leave out.

Clock plan
----------

One tree serves each clock. The tree builder aims at 25 ps of skew between
register leaves, and two rules set arrivals on purpose (``flow/cts.tcl``):

* The 32 SRAM macros are fed from the tree 90 ps (at SS) ahead of their
  nearest free register leaf or of the earliest register that drives them,
  each through its own ``BUFx6f_ASAP7_75t_SL``. The macros need 50 ps of hold
  at their inputs, and the paths from the macro input registers to the macro
  pins keep +389.8 ps of setup at SS (*Axbridge-TLB bus plan*).
* Station 1 of the feedthrough is fed from higher up the tree, as far as it
  can go without coming more than 28 ps before the registers' mean arrival at
  SS, so that the north pins, which have no minimum input delay, need fewer
  hold buffers. The run to station 2 keeps +391.7 ps of setup at SS.

The netlist holds 412 clock gates (``ICGx1_ASAP7_75t_R``). The RTL places
116 of them through ``clock_gate``, in front of the 80 L1 entries and the L2
ways' write-data and captured-data registers, and synthesis adds 296 in place
of the hold multiplexers of registers that share an enable. Every gate has
``scan_en`` on its test enable, so shift clocks every flop whatever the
enables hold, and capture clocks the gated flops by their enables. Each gate
drives a tree of its own, whose buffers are LVT, while the free tree that the
port registers hang on is SLVT.

The clock report puts the port registers within these offsets of their
clock's mean arrival:

=========  ======  ==========  ============  ==============================================
clock      corner  worst (ps)  allowed (ps)  register
=========  ======  ==========  ============  ==============================================
``clk``    SS      +27.9       41.7          ``u_invalidation_control.pin_inv_vpn[1]``
``clk``    TT      +29.6       41.7          ``u_invalidation_control.pin_inv_vpn[1]``
``clk``    FF      +31.9       41.7          ``u_invalidation_control.pin_inv_vpn[1]``
``pclk``   SS      +8.0        500.0         ``u_apb_bridge.request_wdata[15]``
``pclk``   TT      +4.7        500.0         ``u_apb_bridge.request_wdata[15]``
``pclk``   FF      +2.9        500.0         ``u_apb_bridge.request_wdata[15]``
=========  ======  ==========  ============  ==============================================

The allowance is 5% of the period, which for ``clk`` is the 41.7 ps that the
specification allows. A chip that delays the north pins' data by more than
the port budget's minimum of 0 gains hold at station 1. One that moves the
block's clock pin relative to its neighbours must keep the 41.7 ps.

Hold at the ports is repaired to 10 ps on extracted wires, 5 ps more than
inside the block (``flow/config.tcl``), so every port register has at least
+10.0 ps of hold at FF in the block's own timing (table below). The extra
5 ps is left for flat timing at the chip, which may read hold at the block's
pins worse than the block alone. The chip should keep its own hold margin at
the block's pins beyond that.

Resets
------

Both resets are synchronous and active low. The neighbours deliver each one
already synchronized to its own clock, ``rst_n`` within the 300 ps input
budget of ``clk`` and ``presetn`` within 4 ns of ``pclk``. The block registers
each reset at its pin and passes it through one more register stage, so a
domain enters reset two of its cycles after its reset is first sampled low and
leaves it two cycles after it is first sampled high. Either reset can be
applied alone. The rules below are taken from *Axbridge-TLB interface*,
section "Resets", which is the contract for the ports, and from
*Axbridge-TLB specification*, section "Resets".

Core reset alone (``rst_n``), with ``rst_n`` first sampled high in cycle k:

=================  =======================================  ===============================================
ports              while the core domain is in reset        after it
=================  =======================================  ===============================================
``agu*``           No request is accepted or answered.      The first request accepted is one presented in
                   Responses and completions of earlier     k+2. During the 256-cycle sweep of the L2 TLB
                   requests are lost, and every             and walk cache that follows, requests answer
                   ``resp_valid`` and ``agu_cpl_valid``     ``MISS`` and complete after it, or ``RETRY``
                   is low.                                  once the miss queue is full.
``dc_*``           Every ready and valid output is low.     ``dc_ret_ready``, ``dc_resp_ready`` and the
                                                            other ready outputs are first high in k+2. The
                                                            block sees ``dc_drain_done`` low before it
                                                            raises its first ``dc_drain_req``.
``ptw_*``          Every ready and valid output is low.     ``ptw_resp_ready`` is first high in k+2. The
                   Invalidations and root changes are       first cycle after reset is no change of root,
                   ignored, and the root register follows   because the root register followed the pin.
                   ``ptw_root``.
``ft_*``           Data keeps passing, and both stations    ``ft_out_ctrl`` is zero until two cycles after
                   hold ``ctrl`` at zero.                   the core domain leaves reset, and then follows
                                                            ``ft_in_ctrl`` two cycles later as usual.
``apb_*``          An access completes with                 An access that reaches the core domain after
                   ``apb_pslverr`` high and changes         its reset has ended is performed normally. The
                   nothing. One already crossing when the   registers hold their reset values until they
                   reset starts completes normally or with  are written.
                   ``apb_pslverr``, and in the second case
                   was not performed, except that an
                   ``ARRAY_CMD`` write may already have
                   written its macro word.
=================  =======================================  ===============================================

While ``rst_n`` is asserted the walker must discard its outstanding requests
and responses, and the data cache must discard its own and release any lock
held for the block. Both must have done so before ``rst_n`` is released,
because a walker response held over the reset would answer the first new walk
and a lock taken before it would never see its releasing write. The macros
keep their words through reset, and odd parity keeps a word of all zeros or
all ones from ever hitting.

APB reset alone (``presetn``), with the same two ``pclk`` cycles each way:

=================  =======================================  ===============================================
ports              while the APB domain is in reset         after it
=================  =======================================  ===============================================
``apb_*``          ``apb_pready`` is low, ``apb_prdata``    The bridge waits for the core domain's
                   is zero and ``apb_pslverr`` is low.      acknowledge to fall before it starts the next
                                                            access.
every other port   No register and no translation           Unchanged.
                   changes. The core half of an access
                   that was crossing completes its
                   handshake and performs the access in
                   full or not at all.
=================  =======================================  ===============================================

Port budgets
------------

The budgets are those of ``constraints/func.sdc``, which match the targets
of the specification (AGU 300 ps in and 330 ps out, data cache 375 ps, walker
450 ps, feedthrough 300 ps, APB 4 ns). ``rst_n`` takes the AGU input budget,
because it comes from the core's reset synchronizer on the same clock, and the
scan ports take 300 ps on ``clk`` (4 ns on ``pclk`` for chain 15) in the
functional mode. Minimum delays are 0 everywhere. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Setup has 25 ps of clock
uncertainty and hold 10 ps, with 5% derates on cells and nets.

Each group's worst slack on the routed database is read with
``make port-budget`` (``scripts/port_budget.tcl``). It loads
``build/pnr/6_final.def`` and ``6_final.spef`` with ``constraints/func.sdc``
and propagated clocks, once with the SS libraries for setup and once with the
FF libraries for hold, and fails on a group that matches no port, has no
timed path or has negative slack. The share is what the clock period leaves
the block after the outside delay. The block uses the share less the slack,
which covers its own logic and wire, the register's setup time, the clock
uncertainty and the port register's clock offset from the mean arrival.

===================  =====  =====  =======  =======  ===========  ==========  ==========
group                ports  clock  outside  share    setup slack  used by     hold slack
                                   (ps)     (ps)     SS (ps)      block (ps)  FF (ps)
===================  =====  =====  =======  =======  ===========  ==========  ==========
AGU requests         177    clk    300      533.3    +254.7       278.6       +10.0
AGU responses        264    clk    330      503.3    +69.8        433.5       +54.7
data cache in        204    clk    375      458.3    +35.2        423.1       +10.8
data cache out       131    clk    375      458.3    +69.9        388.5       +60.8
walker in            141    clk    450      383.3    +37.2        346.2       +11.7
walker out           50     clk    450      383.3    +142.4       240.9       +46.5
feedthrough in       300    clk    300      533.3    +217.5       315.8       +12.8
feedthrough out      300    clk    300      533.3    +97.3        436.0       +58.0
``rst_n``            1      clk    300      533.3    +277.5       255.8       +15.9
core scan in         15     clk    300      533.3    +58.8        474.5       +13.3
core scan out        15     clk    300      533.3    +79.3        454.1       +83.8
APB in               47     pclk   4,000    6,000    +5,644.6     355.4       +13.2
APB out              34     pclk   4,000    6,000    +5,582.7     417.3       +58.5
``presetn``          1      pclk   4,000    6,000    +5,811.3     188.7       +20.6
``scan_in[15]``      1      pclk   4,000    6,000    +5,823.5     176.5       +19.1
``scan_out[15]``     1      pclk   4,000    6,000    +5,748.1     251.9       +84.3
===================  =====  =====  =======  =======  ===========  ==========  ==========

The tightest setup is on the data-cache inputs (``dc_resp_rdata[15]``,
+35.2 ps) and the walker inputs (``ptw_root[7]``, +37.2 ps). Threshold
recovery keeps 35 ps of setup on port paths, 20 ps more than inside the block
(``flow/config.tcl``), because sign-off extracts the long wires at the pins
slower than the flow reads them. Sign-off's own timing puts the block's
worst setup at SS inside the block, at +20.9 ps against its goal of +10 ps
(``u_l1_dtlb.entry[27].vpn[8]`` to ``port[0].u_lookup_port.response_ppn[32]``).
The thinnest hold is +10.0 ps on the AGU requests (``agu0_vaddr[19]``) and
+10.8 ps on the data-cache inputs (``dc_ret_valid``), so the chip's earliest
data at those pins may come at most that much before the clock's arrival at
the reference register. The shift mode is not part of this table. Its 4 ns
budgets pass in the sign-off slack check, with +5,517.1 ps of setup at SS on
the worst path (``scan_in[12]`` to the scan input of an L1 register).

Pins
----

Positions are pin centres in um from the south-west corner of the die, as in
the LEF abstract. The per-pin listing is ``build/views/axbridge_tlb.pins``,
written by ``make views``. The west and east pins use M4 and M6, the north and
south pins M5, and the feedthrough M7. Every pin except the 600 of the
feedthrough is placed where the LEF abstract of release 1.1 put it
(``flow/pin_plan.txt``, read by ``flow/pins.tcl``), so the neighbours can keep
those positions from release 1.1. The feedthrough pins are placed from the
power grid on each build (below).

======  =====================================  ====  ======  ============================
edge    group                                  pins  layers  position along the edge
======  =====================================  ====  ======  ============================
west    ``agu0_``, ``agu1_``, ``agu2_``        375   M4, M6  y = 50.9 to 150.8
west    ``agu_cpl_``                           66    M4, M6  y = 54.8 to 96.3
north   ``dc_req_``, ``dc_drain_``             122   M5      x = 3.6 to 106.1
north   ``dc_resp_``                           67    M5      x = 32.9 to 106.9, and
                                                             ``dc_resp_ready`` at 162.1
north   ``dc_ret_``                            146   M5      x = 159.1 to 177.6
north   ``ft_in_``                             300   M7      x = 108.880 to 155.024
south   ``ft_out_``                            300   M7      same x as ``ft_in_``, bit for
                                                             bit
south   ``scan_en``, ``rst_n``, ``clk``        3     M5      x = 72.6, 87.0 and 106.9
south   ``scan_out``                           16    M5      x = 159.4 to 161.5
south   ``apb_``, ``pclk``, ``presetn``        83    M5      x = 180.1 to 187.7
south   ``scan_in``                            16    M5      x = 238.6 to 241.2
east    ``ptw_req_``, ``ptw_root``             86    M4, M6  y = 63.2 to 107.6
east    ``ptw_resp_``                          67    M4, M6  y = 66.0 to 100.9
east    ``ptw_inv_``                           38    M4, M6  y = 94.9 to 171.0
======  =====================================  ====  ======  ============================

That is 1,685 signal pins. The inputs that the block never reads
(``apb_paddr[1:0]``, ``apb_penable`` and the ignored entry bits of
``ptw_resp_entry``) were placed at the ends of their edges, at x = 0.8 and
238.4 um on the south edge and y = 0.8 to 1.0 and 199.4 to 200.8 um on the
east edge. No other pin lies within 2 um of the feedthrough on the north and
south edges.

Each ``ft_in_`` bit lies straight above its ``ft_out_`` bit (same x, checked
for all 300 bits in the routed DEF), so the L2 cache bus neighbours north and
south must put their pins at these positions. The bits take every second M7
track (0.128 um), ``ctrl[0]`` to ``ctrl[11]``, ``data[0]`` to ``data[255]``
and ``ecc[0]`` to ``ecc[31]`` from west to east, in ten groups between the M7
power shapes. The groups, from the ``PINS`` section of
``build/pnr/6_final.def``:

=====  ====  ======================  ================================
group  bits  x (um)                  bits, from west
=====  ====  ======================  ================================
1      1     108.880                 ``ctrl[0]``
2      35    110.416 to 114.768      ``ctrl[1]`` to ``data[23]``
3      35    115.408 to 119.760      ``data[24]`` to ``data[58]``
4      35    121.232 to 125.584      ``data[59]`` to ``data[93]``
5      39    126.160 to 131.024      ``data[94]`` to ``data[132]``
6      38    131.600 to 136.336      ``data[133]`` to ``data[170]``
7      35    136.976 to 141.328      ``data[171]`` to ``data[205]``
8      35    142.800 to 147.152      ``data[206]`` to ``data[240]``
9      35    147.792 to 152.144      ``data[241]`` to ``ecc[19]``
10     12    153.616 to 155.024      ``ecc[20]`` to ``ecc[31]``
=====  ====  ======================  ================================

The four wider gaps (after groups 1, 3, 7 and 9) hold the M7 strap pairs of
the macro grid, and the five narrow ones the via stacks from the core's M5
straps to the M8 mesh. The groups follow from the grid's pitch and are found
by ``flow/pins.tcl`` on each build, so the neighbours must take the positions
from the listing or the DEF of the layout they integrate.

Buses
-----

The bus plan, with the stations, layers and repeaters of the feedthrough, the
L2 macro address and read-data buses, the walker link and the data-cache
return and the slack of each segment on the routed database, is in
*Axbridge-TLB bus plan*.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are M9 pins, 44 straps per rail running north to south
from y = 1.071 to 200.619 um (``build/views/axbridge_tlb.lef``). Each strap is
1.6 um wide and each rail has one every 5.4 um. The first ``VSS`` strap
starts at x = 2.496 um and the first ``VDD`` strap 2.6 um east of it.

The block is fed at the chip's bumps. Sign-off models each rail's bumps on its
own 50 um grid, with the ``VSS`` grid offset by 25 um in x, and a 16 um pad.
Each bump feeds every M9 strap of its rail that lies under the pad, at three
points 6 um apart along the strap (``scripts/bump_sources.py`` on
``build/pnr/6_final.def``, which writes ``signoff/power_sources.toml``):

======  ==================================  ===========================  =====  ===========
rail    bump x (um)                         bump y (um)                  bumps  feed points
======  ==================================  ===========================  =====  ===========
VDD     19.296, 69.296, 119.296, 169.296,   24.08, 74.08, 124.08,        20     204
        219.296                             174.08
VSS     44.296, 94.296, 144.296, 194.296    24.08, 74.08, 124.08,        16     156
                                            174.08
======  ==================================  ===========================  =====  ===========

If the chip's bump map differs in pitch, offset or pad, the feed points must
be written again (``make power-sources``) and the drop analysed again.

The specification allows a static drop of 3% on each rail (VDD drop and VSS
rise), 21 mV at the 0.7 V typical corner where it is analysed. The block is
one level fed straight from the bumps, so the whole 3% is the block's, counted
from the bump, and the drop in the package and the bumps is the chip's.

======  ===========  ===============================================================
rail    limit        static drop of the block (sign-off ``ir`` check)
======  ===========  ===============================================================
VDD     3%, 21 mV    1.69%, 11.8 mV, at the walk-cache macros
VSS     3%, 21 mV    2.29%, 16.1 mV, at the walk-cache macros
======  ===========  ===============================================================

The drop is analysed at the workload run's activity (187.0 mW at TT). Sign-off
adds 1.6 mW for each ``fakeram_256x64`` and 0.9 mW for each
``fakeram7_128x64`` (45.6 mW for the 32 macros) to each macro's own Liberty
clock power, so the macros draw 153.1 mW, more than three times what the
specification states. Of the chip's drop budget the block uses these figures,
counted from the bump. The band under the feedthrough reaches the mesh only
through the via stacks in the gaps between the feedthrough groups (section
"Pins"), so a bus laid in one run over the field would leave that band without
a path from its M5 straps to the mesh.

Keep-outs and blockages
-----------------------

======================================  =================================================
item                                    extent
======================================  =================================================
macro halo                              1.08 um on every side of each of the 32 macros,
                                        no rows and no standard cells
back-to-back macro columns              columns 2 and 3, and 4 and 5 (from 1 in the
                                        west), 0.148 um apart with no rows between
feedthrough tracks                      x = 108.880 to 155.024 um on M7, full height,
                                        no M7 power shape within 0.1 um of a bus track
feedthrough pin keep-out                x = 106.88 to 157.02 um on the north and south
                                        edges, no other pins
station fences                          ``station_north`` at x = 106.866 to 157.032 and
                                        y = 184.680 to 200.610 um, ``station_south`` at
                                        the same x and y = 1.080 to 14.040 um, each
                                        holding the 300 flops of its station
way-logic fences                        ``way_strip0`` to ``way_strip5``, 3.24 um wide
                                        along the pin edge of each L2 macro column
                                        and y = 15.120 to 183.408 um, each holding the
                                        logic of its column's ways
LEF abstract obstructions               the whole block, 242.028 x 201.690 um, on M1 to
                                        M9 and on the threshold-voltage layers
======================================  =================================================

The macros' own obstructions cover M1 to M4. The LEF abstract
(``build/views/axbridge_tlb.lef``) obstructs every layer over the whole
outline, so the chip can route nothing across the block and reaches it only
at its pins. The L2 cache bus crosses by the feedthrough alone. The regions and
the feedthrough positions are those of ``build/pnr/6_final.def``.

Estimates from the SRAM views
-----------------------------

The two macros (``fakeram_256x64`` and ``fakeram7_128x64``) have one Liberty
view each, at 0.7 V and 25 C, and the flow and sign-off use it at SS, FF and
typical alike. It gives a flat 218 ps clock to output and 50 ps of setup and
hold. The SDC derates the macros' own delays by 10% instead of 5% for this,
but the following figures remain estimates:

* the timing of every path into or out of a macro, including the L2 lookup
  and the walk cache, and so the slack of the buses that end at the macros;
* the hold margin at the macro pins at FF;
* the macro power (the view's own plus the stated 1.6 mW and 0.9 mW), the
  workload power that includes it and the static drop that rests on it.

The macros also have no layout, so DRC and LVS take them as black boxes.
