Axbridge-TLB integration notes
==============================

``axbridge_tlb`` is one flat ASAP7 block of 242.028 x 201.690 um, placed once
per core. Every functional port except the APB group is timed to ``clk``, the
supply enters on the block's own M9 straps, and the LEF abstract closes every
layer over the block to the chip's router. What the ports do is specified in
*Axbridge-TLB interface*, and the floorplan behind these notes in
*Axbridge-TLB specification*, section "Floorplan".

The measured figures below come from the layout of release 1.1, run R10
(built by ``make signoff`` from a clean checkout of commit ``20be346``; run R8
built the same layout), with the feedthrough bits in ten groups between power
straps and each bit's stations in its pins' column. Each table names the file
or the command it was read from.

Release 1.3
-----------

Release 1.3 is a new RTL revision laid out afresh (run R16): the release 1.2
register ``RET_MISMATCH_COUNT`` is in the RTL, and the clock-gating plan of
*Axbridge-TLB specification*, section "Clock gating (release 1.3)", gates
the L2 ways' word registers in the RTL and the register enables of eight bits
or more in synthesis. For the chip it changes the following:

* The netlist, the SS and FF Liberty views, the SPEF and the GDS are new
  (``make gds views``). The block holds 389 clock gates (``ICGx1``), each
  with its test enable on ``scan_en``, so that shift clocks every flop
  whatever the enables hold; capture clocks the gated flops by their
  enables.
* The clock tree runs through the gates; the buffers of each gate's own tree
  are LVT, the free tree SLVT. Insertion delay, skew and the port registers'
  spread are given in the README's release 1.3 table from run R16.

It does not change the following:

* the pins, their order and the LEF abstract, which are byte for byte those
  of release 1.1 (the floorplan places each pin from release 1.1's abstract);
* the outline, the grid, the register map beyond release 1.2, the latencies
  at the ports, the throughput, the feedthrough's two cycles and the port
  budgets (``make port-budget``: every port group keeps at least +6 ps of
  hold at FF).

The figures in the sections below are those of release 1.1 where not
stated otherwise.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional ECO, ``return_count``, made on
its routed database. For the chip it changes the following:

* The APB map gains ``RET_MISMATCH_COUNT`` at 0x28, and an access to 0x28 no
  longer completes with ``pslverr`` (*Axbridge-TLB interface*, section
  "Registers"). Software that relied on an error at 0x28 now sees a completed
  access.
* The netlist, the SS and FF Liberty views and the SPEF are new, from the
  ECO's layout (``make eco-layout`` writes them to
  ``build/eco/return_count/views/``). The ECO added 218 cells and removed 72
  inside the configuration registers, and moved 92 logic cells of the start
  one threshold faster; no cell of release 1.1 moved.

It does not change the following, which the ECO's own checks hold it to:

* the pins, their order and the LEF abstract, which are byte for byte those
  of release 1.1 (``make eco-checks``, ``eco-check-views``);
* the outline, the placement of every start cell, the clock tree's cells and
  places, and the M8 and M9 grid (sign-off's ``frozen`` check);
* the latencies at the ports, the throughput and the port budgets; the
  feedthrough's 300 station-to-station nets keep their wires
  (``scripts/station_run_compare.py``).

The figures in the sections below are those of release 1.1. Where the ECO
moved one of them, the README's release 1.2 table gives both.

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

The clock insertion delay of the timing views, read from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``build/views/axbridge_tlb_slow.lib`` and ``axbridge_tlb_fast.lib``, which
``make views`` wrote from the same routed database, at 20 ps input slew and on
the rising edge:

=========  ========================  ========================
clock      SS, 0.63 V, 100 C (ps)    FF, 0.77 V, 0 C (ps)
=========  ========================  ========================
``clk``    254.9 to 332.2            165.7 to 215.7
``pclk``   42.7 to 46.4              29.9 to 32.1
=========  ========================  ========================

The first figure is the earliest clock pin in the block and the second the
latest. The views hold the full table against input slew (at 318 ps the
latest ``clk`` pin at SS is 352.3 ps). The port budgets below count from the
clock's arrival at the register nearest the mean, which ``make port-budget``
reads as 338.8 ps for ``clk`` and 62.1 ps for ``pclk`` at SS, and 184.3 ps and
32.4 ps at FF. These include the ``BUFx4_ASAP7_75t_R`` that drives the clock
pin in the SDC, which the views leave out.

Clock plan
----------

One tree serves each clock. Its register leaves are balanced to 25 ps of
skew, and three rules set arrivals on purpose (``flow/cts.tcl``):

* The 32 SRAM macros are fed from the tree 60 ps (at SS) ahead of their
  nearest register leaf, each through its own ``BUFx6f_ASAP7_75t_SL``. The
  macros need 50 ps of hold at their inputs, and the macro input registers
  have over 400 ps of setup to give.
* Station 1 of the feedthrough is fed from higher up the tree, as far as it
  can go without coming more than 28 ps before the registers' mean arrival at
  SS, so that the north pins, which have no minimum input delay, need fewer
  hold buffers. The run to station 2 has over 400 ps of setup to give.
* Clock gates stand in front of the 80 L1 entries (``clock_gate`` in the
  RTL), with ``scan_en`` on their test enable, so every register shifts in
  scan mode.

The project's clock report (``make check-clock``) puts the port registers
within these offsets of their mean arrival, against the 41.7 ps that the
specification allows:

=======  ==========================  ====================================
corner   worst port register (ps)    register
=======  ==========================  ====================================
SS       -38.0                       ``u_feedthrough.station1_ctrl[0]``
TT       -27.0                       ``u_feedthrough.station1_ctrl[0]``
FF       -20.8                       ``u_feedthrough.station1_ctrl[0]``
=======  ==========================  ====================================

Station 1 is the nearest to the limit. A chip that delays the north pins'
data by more than the port budget's minimum of 0 gains hold there; one that
moves the block's clock pin relative to its neighbours must keep the 41.7 ps.

Hold at the ports is repaired to 8 ps on extracted wires, 3 ps more than
inside the block, so every port register has at least +7.0 ps of hold at FF in
the block's own timing (table below). Flat timing at the chip may read hold 4 to 6 ps worse
than the block alone, and the block leaves that much to it; the chip should
keep its own hold margin at the block's pins beyond that.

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
AGU requests         177    clk    300      533.3    +289.1       244.2       +7.0
AGU responses        264    clk    330      503.3    +52.5        450.8       +49.4
data cache in        204    clk    375      458.3    +15.4        442.9       +9.0
data cache out       131    clk    375      458.3    +53.2        405.1       +34.8
walker in            141    clk    450      383.3    +14.7        368.6       +11.4
walker out           50     clk    450      383.3    +73.1        310.2       +60.2
feedthrough in       300    clk    300      533.3    +291.1       242.2       +7.9
feedthrough out      300    clk    300      533.3    +99.7        433.6       +57.6
``rst_n``            1      clk    300      533.3    +286.8       246.5       +17.4
core scan in         15     clk    300      533.3    +60.8        472.5       +12.9
core scan out        15     clk    300      533.3    +61.9        471.4       +92.8
APB in               47     pclk   4,000    6,000    +5,395.4     604.6       +8.5
APB out              34     pclk   4,000    6,000    +5,665.8     334.2       +61.6
``presetn``          1      pclk   4,000    6,000    +5,852.9     147.1       +11.4
``scan_in[15]``      1      pclk   4,000    6,000    +5,839.3     160.7       +19.4
``scan_out[15]``     1      pclk   4,000    6,000    +5,756.6     243.4       +79.7
===================  =====  =====  =======  =======  ===========  ==========  ==========

The tightest setup is on the walker response valid (``ptw_resp_valid``,
+14.7 ps) and the data-cache response (``dc_resp_rdata``, +15.4 ps), which
the threshold recovery stage leaves at its 15 ps margin. The thinnest hold is
+7.0 ps on the AGU requests (``agu1_vaddr[18]``) and +7.9 ps on the
feedthrough inputs, so the chip's earliest data at those pins may come at
most that much before the clock's arrival at the reference register. The
shift mode is not part of this table; its 4 ns budgets pass in the sign-off
slack check of run R10.

Pins
----

Positions are pin centres in um from the south-west corner of the die, as in
the LEF abstract. The per-pin listing is ``build/views/axbridge_tlb.pins``,
written by ``make views``. The west and east pins use M4 and M6, the north and
south pins M5, and the feedthrough M7.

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
*Axbridge-TLB bus plan* (``doc/bus_plan.rst``).

Supply and IR drop
------------------

``VDD`` and ``VSS`` are M9 pins, 22 straps per rail running north to south
from y = 1.071 to 200.619 um (``build/views/axbridge_tlb.lef``). Each strap is
1.6 um wide and each rail has one every 10.8 um. The first ``VSS`` strap
starts at x = 2.496 um and the first ``VDD`` strap 2.6 um east of it.

The block is fed at the chip's bumps. Sign-off models each rail's bumps on its
own 50 um grid, with the ``VSS`` grid offset by 25 um in x, and a 16 um pad.
Each bump feeds every M9 strap of its rail that lies under the pad, at three
points 6 um apart along the strap (``scripts/bump_sources.py`` on
``build/pnr/6_final.def``, which writes ``signoff/power_sources.toml``):

======  ==================================  ===========================  =====  ===========
rail    bump x (um)                         bump y (um)                  bumps  feed points
======  ==================================  ===========================  =====  ===========
VDD     19.296, 69.296, 119.296, 169.296,   24.08, 74.08, 124.08,        20     96
        219.296                             174.08
VSS     44.296, 94.296, 144.296, 194.296    24.08, 74.08, 124.08,        16     84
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
VDD     3%, 21 mV    1.70%, 11.9 mV, at the walk-cache macros (run R10)
VSS     3%, 21 mV    2.33%, 16.3 mV, at the walk-cache macros (run R10)
======  ===========  ===============================================================

The drop is analysed at the workload run's activity (192.0 mW in run R10).
Sign-off adds 1.6 mW for each ``sram_256x64`` and 0.9 mW for each
``sram_128x64`` (45.6 mW for the 32 macros) to each macro's own Liberty clock
power, so the macros draw 153.1 mW, about twice what the specification
states. Of the chip's drop budget the block uses these figures, counted from
the bump. The earlier layout of run R2, with the bus in one run over the field,
read 78.5% and 74.7% under the feedthrough, because that band had no via stack
from its M5 straps to the mesh. The groups above exist to give it those
stacks.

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
  workload power of run R10 (192.0 mW, 153.1 mW of it in the macros) and the
  static drop that rests on it.

The macros also have no layout, so DRC and LVS take them as black boxes.
