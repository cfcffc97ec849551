Run R8: hold cells and the clock plan
======================================

Cause
-----

The routed netlist of R6 held 8,509 hold cells (``hold*``) against 67,622
synthesized cells. ``make census`` follows each hold and rebuffer cell down
its chain of repeaters to the register, macro or port that it serves, and up
to the one that drives it. On the R6 layout it gave:

============================================  ========
hold cells of R6, by what they serve          cells
============================================  ========
scan paths, register Q to the next SI pin     4,855
north feedthrough pins to station 1           1,361
registers to the L2 and walk-cache macros     886
AGU inputs                                    505
other register paths                          467
walker inputs                                 338
data-cache inputs                             95
other inputs                                  2
============================================  ========

The scan paths are no real hold problem. Read on the R6 database at FF, an
L1 chain link with two hold buffers met hold by 40.6 ps, and without them it
would have met it by 8.4 ps::

    u_l1_dtlb.entry[44].vpn[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   220.9
    hold24590/Y (BUFx2_ASAP7_75t_R)                              241.3
    hold24591/Y (BUFx2_ASAP7_75t_R)                              253.2
    u_l1_dtlb.entry[64].vpn[27]$_DFF_P_/SI                        253.2
    data required time                                           212.6
    slack (MET)                                                   40.6

Two things made these cells. Hold was repaired right after the clock tree,
on placement estimates, where 2,937 ends missed it and 5,425 buffers went in.
Every repair also padded ends that met hold narrowly, up to four buffers an
end, which the router's repair does unless told to pad only the ends that
miss (see ``tools/README.rst``). The L2 macro inputs had the same story: a
path with one hold buffer met hold by 44.4 ps, and by 10.8 ps without it.

The north feedthrough pins are a real case. Their minimum input delay is 0
against the mean clock arrival, the reference edge comes early (5% derate)
and station 1 was clocked late, 13 ps after the mean at FF. Without buffers
each bit missed hold by about 28 ps at FF::

    clock network delay (propagated)     171.4     reference, early
    ft_in_data[243] (in)                 174.3
    input20506/Y (BUFx2_ASAP7_75t_R)     190.2
    station1_data[243]/CLK               201.3     late
    library hold time                      7.4     plus 10.0 uncertainty
    slack without the five hold buffers  -28.5

Fix
---

* Hold is no longer repaired after the clock tree. Global routing repairs the
  ends that miss hold by more than 8 ps (``hold_margin`` -8), and the ECO
  stage repairs the rest on extracted wires, with 3 ps in hand. Both pass the
  router's option to pad only the ends that miss their margin.
* Port paths are repaired with their minimum input and output delays 5 ps
  lower than the constraints give (``port_hold_margin``,
  ``tighten_port_holds`` in ``flow/setup.tcl``), so that they keep the 4 to
  6 ps that flat timing at the chip may take. The constraints are read again
  after each repair.
* Station 1 ahead of the port registers (``flow/cts.tcl``, section "Station 1
  ahead of the port registers"). The leaf buffers that clock station 1, found
  by the station's instance names, are fed from higher up the tree: each as
  far up as it can go without coming more than 28 ps
  (``station_clock_offset``) before the mean clock arrival of the registers at
  SS, and at most 50 ps (``station_clock_lead``). Where the next tree net up
  is already too far ahead, the leaf is fed from it through delay buffers
  (``BUFx2_ASAP7_75t_SL``) until it is back within the bound. Its cost is
  setup on the north pin segment, which had +217.3 ps, and the run to
  station 2 gains the same. A first version took a fixed lead of about 50 ps;
  in the tree without clock gates (``r8_area_power.rst``) that put station 1
  51.6 ps ahead of the port registers' mean at SS in the own clock report,
  over the 41.7 ps port skew, and the whole run on that layout was stopped
  (``r9_r11_signoff.rst``).
* The macro rule stays as it was: each macro is fed 60 ps ahead of its
  nearest register leaf. A lead of 90 ps was tried (T4c below) and saved 7
  hold cells, so it was not worth the setup of the address segment.
* The other port registers (AGU, walker and data-cache inputs) keep their
  place in the tree. They are within 10 ps of the mean, and moving their
  leaves ahead would move the mean with them, since they are half of the
  port registers.

Trials
------

The trials ran in scratch checkouts on the frozen RTL, each from synthesis to
the final database. T4a to T4d kept the placer's buffering passes, T4e and
T4f did not (``r8_area_power.rst``). Cells are routed cells without fill and taps.

=====  ======================================================  ==========  =========  ==========  ========
trial  change                                                  hold cells  cells      hold (FF)   overflow
=====  ======================================================  ==========  =========  ==========  ========
R6     release 1.0                                             8,509       89,501     +9.0        153
T4a    no hold repair after the tree, margin 4 ps at GR        (5,853)     (87,300)   (+3.8)      136
T4b    T4a, and padding of the missed ends only                3,129       84,604     +3.1        85
T4c    T4b, station 1 lead 50 ps, macro lead 90 ps             2,631       83,751     +3.2        427
T4d    T4c, margin -8 ps at GR, ports 5 ps lower               1,983       83,109     +3.2        677
T4e    T4d without the placer's buffers                        2,851       81,276     +2.3        825
T4f    T4e with the macro lead back at 60 ps                   2,678       80,063     +2.6        665
=====  ======================================================  ==========  =========  ==========  ========

T4a was stopped after detailed routing: its figures in brackets are the hold
buffers that global routing inserted, and the cells and hold of the routed
database. The others count ``hold*`` cells in the final netlist. Hold is the flow's worst at FF on
extracted wires. Overflow moved by several hundred tracks between trials with
no pattern in the changes (``r8_area_power.rst``).

Result
------

R8 is the layout of release 1.1, built by ``make finish`` on commit
``20be346`` and again by the whole run R10 from a clean checkout
(``r9_r11_signoff.rst``). It holds the station columns of
``r8_feedthrough_m7.rst``, the ECO margins that R9 called for (5 ps of hold
inside the block and 3 ps more at the ports) and the bounded station rule
below.

============================================  =======  =======
hold cells, by what they serve                R6       R8
============================================  =======  =======
scan paths, register Q to the next SI pin     4,855    1,129
north feedthrough pins to station 1           1,361    663
registers to the L2 and walk-cache macros     886      233
AGU inputs                                    505      459
other register paths                          467      389
walker inputs                                 338      280
data-cache inputs                             95       12
other inputs                                  2        4
total                                         8,509    3,169
============================================  =======  =======

The target was at most 3,000, and R8 misses it by 169 cells; the miss stays
in ``signoff/pending``. Two changes that the sign-off runs called for cost
the cells: the ECO's hold margin of 5 ps (R9), which pads more scan links
than the 3 ps of the trials (1,129 against 514 to 1,034), and the bound on
station 1's lead (R10's stop, below), which leaves the north pins 663 hold
cells against 306 to 448 with the unbounded lead. ``make census`` also counts
5,074 rebuffer cells, against 11,914 in R6 (``r8_area_power.rst``).

Hold at FF on the port paths, from ``make port-budget`` (OpenROAD, FF
libraries alone, ``6_final.def`` and ``6_final.spef``), against R6:

===================  ==========  ==========
group                R6 (ps)     R8 (ps)
===================  ==========  ==========
AGU requests         +19.8       +7.0
data cache in        +21.8       +9.0
walker in            +20.8       +11.4
feedthrough in       +32.3       +7.9
``rst_n``            +34.3       +17.4
core scan in         +25.2       +12.9
APB in               +9.2        +8.5
``presetn``          +11.1       +11.4
``scan_in[15]``      +9.8        +19.4
outputs, worst       +51.2       +34.8
===================  ==========  ==========

Every port register keeps at least +7.0 ps at FF (``agu1_vaddr[18]``), which
covers the 4 to 6 ps that flat timing at the chip may take. The inputs lost
the surplus that the old repair left them. The own clock report
(``make check-clock``) puts station 1 at -38.0 ps from the mean of the port
registers at SS, -27.0 ps at TT and -20.8 ps at FF, inside the 41.7 ps port
skew but close to it at SS.

Setup cost of the station rule, from the bus plan's segment tables
(``doc/bus_plan/feedthrough.rst``): the north pin segment has +291.1 ps at SS
(R6 +217.3 ps; the station columns shortened its wires), and the run to
station 2 has +459.3 ps of setup (R6 +410.6 ps) and +50.6 ps of hold
(R6 +62.8 ps). The L2 macro address segment from the input registers to the
macro pins keeps the 60 ps macro lead and has +432.1 ps of setup and +4.7 ps
of hold at the macro pins (R6 +396.4 ps and +16.6 ps, with 854 hold cells).
