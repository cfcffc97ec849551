Axbridge-TLB integration notes
==============================

``axbridge_tlb`` is one flat ASAP7 block with a core of about 236 x 196 um,
placed once per core. Every functional port except the APB group is timed to
``clk``. The block is fed on its own M9 straps straight from the bumps. The
figures here are planned unless a row says it was measured, and they follow
the floorplan of *Axbridge-TLB specification*, section "Floorplan". Port
behaviour is in *Axbridge-TLB interface*.

Pins
----

Positions are in core coordinates (origin at the south-west corner of the
core). The west and east edges use the horizontal layers and the north and
south edges the vertical ones.

=====  ==========================================  ====  ======  ===========================
edge   groups                                      pins  layers  position (planned)
=====  ==========================================  ====  ======  ===========================
west   ``agu0_``, ``agu1_``, ``agu2_``,            441   M4, M6  y = 48 to 148 um, the
       ``agu_cpl_``                                              middle 100 um of the edge
north  ``dc_``                                     335   M5      x = 20 to 100 um
north  ``ft_in_``                                  300   M7      x = 109 to 147 um, every
                                                                 second M7 track
south  ``ft_out_``                                 300   M7      same x as ``ft_in_``, bit
                                                                 for bit
south  ``clk``, ``rst_n``, ``scan_en``,            35    M5      just west of the
       ``scan_in``, ``scan_out``                                 feedthrough
south  ``apb_``, ``pclk``, ``presetn``             83    M5      east of the feedthrough
east   ``ptw_``                                    191   M4, M6  centred on the east band
=====  ==========================================  ====  ======  ===========================

That is 1,685 pins. The feedthrough pins lie over the middle column pair of
the macro field, where the neighbours' pins are, and ``ft_in_`` bit n lies
straight above ``ft_out_`` bit n. The west pins are clustered because the
lookup cycle has no room for a long wire from the edge to the L1 array.

Buses
-----

The buses below are the plan. Each segment's setup slack was read on the
routed database of run R2 at the slow corner with extracted parasitics
(``make bus-report``, ``scripts/bus_report.tcl``):

=====================================  ==========
segment                                setup (ps)
=====================================  ==========
feedthrough north pins to station 1    +250.0
feedthrough station 1 to station 2     +232.1
feedthrough station 2 to south pins    +234.8
L2 macro address and enables           +326.5
L2 macro read data to capture          +101.7
L2 capture to result                   +150.7
walker requests out                    +139.7
walker responses in                    +28.9
data-cache return in                   +76.5
data-cache responses in                +35.9
=====================================  ==========

The layers and repeaters in the table below are the plan. The router and
the timing repair chose the real ones, which have not been listed bus by
bus.

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 14 10 16

   * - bus
     - bits
     - path and stations
     - layers
     - repeaters
     - cycle
   * - L2 cache bus (feedthrough)
     - 300
     - ``ft_in_`` pins, station 1 in the north band, 170 um over columns 3
       and 4, station 2 in the south band, ``ft_out_`` pins
     - M7
     - none on the run over the macros
     - one cycle station to station, 300 ps at each pin
   * - L2 address, write data and enables
     - about 120
     - L2 request register in the west band, east over the field, down each
       channel to its eight macros
     - M6 across, M5 in the channels, M4 at the pins
     - every 50 um on M6
     - t+3, about 430 ps of 808
   * - L2 read partials
     - 3 x 51
     - capture registers in each channel, masked OR of four ways, west over
       the field to the result register
     - M5, then M6
     - every 50 um on M6
     - t+5, about 536 ps of 808
   * - walker link
     - 36 out, 52 back
     - ``ptw_`` pins registered in the east band, walk request and result
       between the miss queue (west band) and the walk sequencer (east band)
     - M6
     - every 50 um
     - one cycle each way, registered at both ends
   * - data-cache return
     - 66 and 136
     - ``dc_resp_`` and ``dc_ret_`` pins to registers in the north band
       within about 20 um
     - M5, M4
     - none
     - 375 ps input budget

The 51 bits of a partial are the hit, the way number (4), the PPN (40), W,
SS, D, A and the page size (2).

Clocks and resets
-----------------

=============  =============================================================
signal         integration rule
=============  =============================================================
``clk``        833.33 ps, 3:2 to the 800 MHz controller clock, with the
               block's insertion delay taken from its timing views (not yet
               measured)
``pclk``       10 ns, asynchronous to ``clk``
``rst_n``      active low, synchronized to ``clk`` by the neighbour, within
               300 ps of the mean clock arrival
``presetn``    active low, synchronized to ``pclk``, within 4 ns
``scan_en``    0 in functional use, 1 in shift with both clocks at 10 ns
=============  =============================================================

Either reset can be applied alone. While ``rst_n`` is asserted, the walker
must discard its outstanding requests and responses, and the data cache must
discard its own and release any lock held for the block, before ``rst_n`` is
released. The block's ready and valid outputs are low while it is in reset.

Power
-----

==========================  =====  ==========  ==========
macro                       count  mW each     mW
==========================  =====  ==========  ==========
``sram_256x64``             24     1.6         38.4
``sram_128x64``             8      0.9         7.2
macros                                         45.6
logic                                          not yet measured
==========================  =====  ==========  ==========

The macro figures are the stated values used for the IR check. The logic power
comes from the workload run's activity once the block is placed.

The static drop limit is 3% per rail, 21 mV at the 0.7 V typical corner,
counted from the bump. The block is fed directly at the bumps, so the drop in
the package and bumps is not part of it and is the chip's.

Bump grid
---------

Each rail has its own bumps on a 50 um grid, and the two grids are offset by
25 um in x. In core coordinates (planned):

======  =======================  ==================  =====
rail    x (um)                   y (um)              bumps
======  =======================  ==================  =====
VDD     18, 68, 118, 168, 218    23, 73, 123, 173    20
VSS     43, 93, 143, 193         23, 73, 123, 173    16
======  =======================  ==================  =====

The M9 straps run north to south under the bump columns, 25 um apart and
alternating VDD and VSS. Each bump is modelled as a source over its pad on the
M9 strap, not as a point. We assume a 16 um pad until the chip's bump map
gives it. The pitch stays at 50 um if the measured core size moves the
coordinates.
