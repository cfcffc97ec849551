Run R8: the feedthrough's station-to-station run on M7
=======================================================

Cause
-----

The specification, the bus plan and the README picture put the 300-bit run
from station 1 to station 2 on M7, straight above its pins. In R6 it had no
repeater, but only 53% of its routed length was on M7 and 41% on M5: the
station flops and the run's drivers stood anywhere in their fences, and the
router took most bits from there down the middle channel. The drivers were
clock-class inverters (287 ``CKINVDCx20_R``), which repair had chosen for the
200 um nets.

Fix
---

* Pin columns (``flow/place.tcl``, section "Station columns"). After timing
  repair, each bit is traced from its station 2 flop back along its run to
  the station 1 flop and to the ``ft_in_`` pin ahead of it. The run's driver
  goes into the lowest free row of the north fence with its output pin on the
  pin's x, the station 1 flop a row above it (mirrored, so that its output
  sits over the driver's input), and the station 2 flop into the south fence
  from the top, with its D pin on the same x. Neighbouring bits, 0.128 um
  apart, never share a row. The cells are placed FIRM, so that later
  legalizing leaves them on their tracks.
* The 300 run nets are held on M7 by the router's per-net layer setting
  before global routing, in the routing and the ECO stages
  (``tools/pnr_layers.tcl``). Pin access may leave the layer.
* ``CKINVDC*`` joins the barred cells. The clock tree builds only from its own
  buffer list, and synthesis uses none of them, so nothing else needs them.
  Repair then sized the drivers as ``INVx13_ASAP7_75t_R`` (the 12 control bits
  keep the ``NOR2x2`` that applies the reset).
* ``make bus-plan`` now checks that the D pins of both station flops and the
  driver's output of every bit lie within 0.064 um of the bit's pin x. It was
  seen to fail with ``station2_data[5]`` moved 0.54 um in a copy of the DEF.

Results
-------

Routed wire of segment 2 by layer, from the bus plan's table (um):

=====  ====  =====  ====  ======  ====  ======  ======  ========
run    M2    M3     M4    M5      M6    M7      total   M7 share
=====  ====  =====  ====  ======  ====  ======  ======  ========
R6     343   1,888  632   23,046  683   30,219  56,810  53%
T6     307   527    412   217     524   52,471  54,458  96.4%
R8     358   534    344   136     632   52,363  54,368  96.3%
=====  ====  =====  ====  ======  ====  ======  ======  ========

T6 is the column placement on the release 1.0 flow otherwise (three trials,
the third kept). The run nets themselves are 99% on M7; the rest of the
segment is pin access and the short nets from each station 1 flop to its
driver, which also carry the next flop's scan input. Every run net has two
pins, the driver and the station 2 D pin, so no repeater stands on it.

In R8 (the layout of this release, with station 1 clocked ahead,
``r8_hold_clock_plan.rst``)
the bus plan reads, from ``build/bus_plan/feedthrough.rst``::

    feedthrough: 300 bits checked in their pin columns, 0 pins off
    2    station 1 to station 2   300         +459.3            +50.6
    2    none     290        3               288 INVx13_R, 2 INVx1_R ...

The 288 ``INVx13`` are the run's drivers behind station 1, one on each data
and ECC bit, and not repeaters on the run. The two ``INVx1`` stand on one
bit's short net from its station 1 flop to its driver, in the north fence;
every run net still has only its driver and its station 2 flop.

In T6 the north pin segment needed more hold buffers (2,039 against 1,706)
and lost setup on the clock tree stage by about 18 ps, because the barred
inverters changed global placement. Station 1's earlier clock (``r8_hold_clock_plan.rst``) takes
the hold buffers back.
