Axbridge-TLB bus plan
=====================

Five buses run far across ``axbridge_tlb``: the 300-bit L2 cache bus that
crosses the block from north to south, the address, write data and enables of
the 24 L2 macros, their read data, the walker link on the east edge and the
data-cache return on the north edge. Each segment between two register
stations has one clock cycle (833.33 ps less 25 ps of setup uncertainty), of
which a port budget takes its share where the segment starts or ends at a pin.
The floorplan behind the plan is in *Axbridge-TLB specification*, section
"Floorplan", and the pin groups are in *Axbridge-TLB integration notes*,
section "Pins".

The tables in this note are generated from the routed database. For every
bus they give the stations (registers and macros with their placed box, and
the block pins with their edge and range), the setup slack at SS and the hold
slack at FF of each segment, the routed wire per layer beside the planned
layers, and the repeaters with the longest unbuffered run.

.. include:: bus_plan/run.rst

How the tables are made
-----------------------

``make bus-plan`` runs ``scripts/bus_plan.tcl`` in OpenROAD twice on
``build/pnr/6_final.def`` and ``build/pnr/6_final.spef``, once with the SS
libraries and once with the FF libraries, in mode ``func``. Each session holds
one corner only, because OpenSTA mixes the corners when several are loaded.
``scripts/bus_tables.tcl`` then merges the two results into the tables under
``build/bus_plan/``, and ``make bus-plan-doc`` copies them to ``doc/bus_plan/``.

Every object is found by query: block pins by name pattern, registers by
name pattern or as the end points of the timing paths, macros by their master,
and the feedthrough stations by following the nets from each ``ft_in_`` pin.
No position is assumed, so the tables follow a change of the floorplan or of
the pin groups. The script exits non-zero when a pattern matches nothing, a
segment has no path, a slack is negative, the inputs are rewritten while it
reads them, or the feedthrough check below fails.

Feedthrough
-----------

The L2 cache bus returns fills from the L2 cache to the vector register file.
Its 300 bits (256 data, 32 ECC and 12 control) enter at the ``ft_in_`` pins on
the north edge and leave at the ``ft_out_`` pins on the south edge. Bit n of
each ``ft_in_`` field lies straight above bit n of the ``ft_out_`` field of the
same name, so the neighbours to the north and south place their pins at the
same x. The pins take every second M7 track over the middle column pair, in
groups between the M7 power shapes.

Two stations make the bus exactly two cycles from pin to pin. Station 1 in
the north band takes the ``ft_in_`` pins, and station 2 in the south band
takes station 1 and drives the ``ft_out_`` pins. Neither station is
clock-gated, and reset clears only the control bits. Each pin budget is
300 ps, which leaves about 500 ps for a pin segment. The middle segment
crosses the 168 um of macros in one cycle. The bus is planned on M7
because the macros block M1 to M4 and the L2 buses take M5 and M6 across the
field. No repeaters are planned over the macros, where no cell can stand.

Each bit keeps to the M7 track above its pins from station 1 to station 2.
Its station 1 flop, the cell that drives the run and its station 2 flop stand
in the bit's pin column, with the D pins and the driver's output on the x of
the pins. In the north fence each driver takes the lowest row with room for
it and for its flop in a row above, so the track carries the north pin
segment down to station 1 and the run below it. Station 2 fills the south
fence from the top, so the track below each flop is left to the south pin
segment. The 300 run nets are kept from repair and held to M7 in routing,
and only the pin access at both ends leaves the layer. The drivers are data
cells, because the clock inverters are barred from data nets.

The script checks that every bit passes exactly two flops, both on their D
pins, from its ``ft_in_`` pin to the ``ft_out_`` pin of the same name, and that
the 600 flops form exactly two station groups inside the outline (a group is
one stage in one region). It also checks that each ``ft_in_`` pin is on the
north edge, each ``ft_out_`` pin on the south edge, both on M7 and at the same
x, and that the D pins of both station flops and the output pin that drives
the run lie within half the bus pitch (0.064 um) of the bit's pin x. The
table of pin positions for the neighbours follows the feedthrough
tables, and the list of every pin is written to
``build/bus_plan/feedthrough_pins.txt``.

.. include:: bus_plan/feedthrough.rst

.. include:: bus_plan/feedthrough_pins.rst

L2 macro address, write data and enables
----------------------------------------

In t+2 the macro port arbiter of ``l2_tlb`` chooses one operation (sweep,
invalidation, scrub, fill, array access or lookup), and the macro input
registers of each way take the set address, the chip and write enables and
the tag and data write words. In t+3 these registers drive the way's tag and
data macros. The macros have all their pins on M4 at the edge that faces the
channel. The plan runs the bus east across the field on M6, down each channel
on M5 and into the pins on M4, with a repeater about every 50 um on M6. The
first segment holds the arbiter's logic, and the second runs from register to
pin.

.. include:: bus_plan/l2_address.rst

L2 macro read data
------------------

In t+4 the 64-bit read word of each macro goes to the tag compare, the parity
checks and the capture registers of its way (hit, 46 data bits, free, the two
parity errors and the page hit). In t+5 the captured ways are masked, OR-reduced
and taken by the result register in the west band. An array test read takes
the selected macro word into ``arr_rdata``. The plan uses M4 at the pins, M5 in
the channels and M6 across the field, with a repeater about every 50 um on M6.

.. include:: bus_plan/l2_read_data.rst

Walker link
-----------

The walker link has its pins on the east edge: the request (``ptw_req_valid``,
the 48-bit ``ptw_req_addr`` and ``ptw_req_ready``) and the response
(``ptw_resp_valid``, the 64-bit ``ptw_resp_entry``, ``ptw_resp_error`` and
``ptw_resp_ready``). The walk sequencer in the east band registers them. The
walk request and its result cross the block between the miss queue in the west
band and the walk sequencer, one cycle each way. The pins use the horizontal
pin layers (M4 and M6), and the crossing is planned on M6 with a repeater about
every 50 um.

.. include:: bus_plan/walker_link.rst

Data-cache return
-----------------

On the north edge, the ``dc_resp_`` group (valid, the 64-bit read data and the
miss flag) brings the data-cache response of the token update to the token
sequencer, and the ``dc_ret_`` group (valid, tag, the 64-bit shadow-stack pop
and the 64-bit return address) brings each return to the return check, whose
result leaves on ``dc_ret_result_``. The plan puts the registers in the north
band within about 20 um of the pins, on the vertical pin layer M5 and on M4,
without repeaters, inside the 375 ps port budget.

.. include:: bus_plan/data_cache_return.rst

What the routed database shows
------------------------------

The figures below are those of the run named at the top of this note.

* Every segment has positive setup slack at SS and positive hold slack at FF.
  Setup is tightest on the walk result and walk request crossings between
  the walk sequencer and the miss queue (+15.7 and +18.7 ps), the request
  into the macro input registers (+16.8 ps) and the macro read data into the
  capture registers (+24.1 ps): the threshold recovery stage moves cells to
  higher thresholds until paths keep 15 ps, and paths from or to a pin 35
  ps. Hold is tightest at the macro pins (+5.1 ps,
  against the macros' 50 ps hold requirement) and on the pin segments, where
  repair leaves every port path at least +10 ps at FF (*Axbridge-TLB
  integration notes*, section "Port budgets").
* The feedthrough stations are where the plan puts them, station 1 in the
  north band and station 2 in the south band, and every bit stands in its
  own pin column. Each run net joins its driver in the north fence to its
  station 2 flop and nothing else, so the middle segment has no repeater.
  The 288 data and ECC bits are driven by ``INVx13``, and each of the 12
  control bits by a ``BUFx12`` of its own behind the NOR2 that applies the
  reset. The longest run is 184.2 um. M7 carries 96.3% of the segment's
  wire. The rest is the pin access at both ends and the short nets from
  station 1 to the driver, which also carry the scan input of the next flop
  in the chain.
* The north pin segment carries 1,449 buffers, at most six on a bit. They
  are hold buffers: the pins have no minimum input delay, and the reference
  edge of the port budgets comes early by its derate. Station 1 is clocked
  ahead of the other port registers (see *Axbridge-TLB integration notes*,
  section "Clock plan").
* The capture registers of each way stand in the strip along its column's
  pin edge (x 76 to 188 um), so read data is captured before it crosses a
  column.
* The ``ptw_resp_entry`` pins range over the whole height of the east edge.
* The registers behind ``dc_resp_rdata`` belong to the token sequencer and
  reach well below the north band, while the registers of the return check
  stand at their pins.
