Runs E1 to E7 and R13: the functional ECO return_count
======================================================

Release 1.2 adds ``RET_MISMATCH_COUNT`` (0x28) to the configuration registers
by an ECO on the routed database of release 1.1. The RTL change and the bench
change are patches in ``eco/return_count/``; ``make eco-layout`` applies them
to a copy, synthesizes the patched RTL with the release's script, compares
the two syntheses and runs the ECO script and its two repair rounds on the
rebuilt release 1.1 database. The trials E1 to E7 ran in the working build
on the layout of R10, which ``make`` rebuilt byte for byte (the same
``6_final.v`` as R10). R13 is the whole run of both configurations from a
clean checkout.

The patch
---------

Synthesis restructures logic far from a change: of the 14,291 registers of
the release, the cones of 6,256 endpoints differed in structure between the
two syntheses, across every unit. ``scripts/eco_cones.py`` therefore
compares the cones by function. Every register, macro output and input port
gets the same random value in both netlists over 131,072 patterns, in blocks
whose chance of a one runs from 1/32 to 31/32 so that the 10-bit address
decode of 0x28 is met, and every cone that reads a new register counts as
changed. With uniform patterns only six of the seventeen changed registers
were found; with the blocks all of them::

    eco cones: 49 endpoints differ on 33 cells, 16 new registers,
               192 cone cells, 145 cone inputs from the release netlist

The 33 cells are the 16 new count registers, ``cfg_resp_err`` and
``cfg_resp_rdata[15:0]``. The equivalence proof of the ECO's netlist against
the patched synthesis is what closes the rare patterns that random values
can miss.

The layout, trial by trial
--------------------------

=====  =====================================================  =========  ========  =======================================
trial  change                                                 setup SS   hold FF   seen
=====  =====================================================  =========  ========  =======================================
E1     first patch, new registers on the nearest leaves       -46.1 ps   +4.7 ps   counter paths of 20 stages
E2     clear and saturation kept out of the adder in the RTL  -65.4 ps   +4.4 ps   45 ps of skew between new registers
E3     leaves by latency, setup repaired after routing        +7.2 ps    +4.7 ps   neighbouring start paths slowed
E4     threshold give-back on the start paths                 +14.4 ps   +4.6 ps   221 nets unwired by the give-back
E5     give-back after routing, repair rounds rerouting       +14.8 ps   +4.7 ps   feedthrough run nets rerouted (1 to 5)
E6     setup repaired before routing, rounds only on misses   +14.3 ps   +4.7 ps   scan enable of the new registers open
E7     scan enable from the nearest scan register             +15.0 ps   +4.7 ps   own checks pass
=====  =====================================================  =========  ========  =======================================

Setup and hold are the flow's figures of the finished layout. The notes
below give each cause.

* E1. The first form of the count computed ``count + mismatch`` after the
  clearing write's mux and saturated on the adder's carry, so the address
  decode of the write, the 17-bit carry chain and the saturation select
  formed one path of 20 stages (``u_apb_bridge.core_busy`` to
  ``mismatch_count[12]``, -46.1 ps). The RTL patch now loads ``{15'd0,
  mismatch}`` on a clearing write and increments only below 0xFFFF, the same
  function, which the bench's model and the equivalence of the patched RTL
  with its synthesis both hold it to.
* E2. Leaves were taken by distance, at most two new sinks each, and the
  new registers landed on leaves 45 ps apart (launch at 340.3 ps,
  ``mismatch_count[1]``, capture at 295.3 ps, ``mismatch_count[15]``). The
  ECO now reads each leaf's latency on the extracted start layout and puts
  the new registers on leaves within 4 ps of the mean latency of the changed
  registers' leaves (351.6 ps, 17 registers from 347.5 to 353.3 ps), at most
  four a leaf.
* E3. A setup round on extracted wires brought the new paths above the
  margin, but start paths beside the change lost up to 8 ps to wires that
  the router moved around the new cells (``u_l2_tlb.way[0].tag_wdata[29]``
  from +15.1 to +7.2 ps, its net ``_115126_`` from 11.9 to 13.2 fF).
  Logic cells on start paths below the release's 15 ps threshold-recovery
  margin now move one threshold faster where both masters have the same
  size, pins and obstructions: no cell moves and no wire changes.
* E4. The give-back ran inside the repair round's incremental routing
  session, which took the wires off the 221 nets of the swapped cells. It
  now runs after detailed routing.
* E5. The incremental global route of a repair round rerouted nets around
  its overflow, and five, then two, of the 300 station-to-station nets of
  the feedthrough came out with other wires (``scripts/station_run_compare.py``),
  also with ``-congestion_iterations 0``. The ECO script now repairs the
  new cells' setup before its one incremental route, with 30 ps more margin
  than after routing: in E3 the new paths, repaired to the 15 ps margin on
  placement estimates, came out at -5.8 ps on the extracted wires of the
  routed result, about 20 ps worse. The rounds after routing
  repair only where a path through the ECO's cells misses its margin, and
  in E6 and E7 neither had to.
* E6. Equivalence of the ECO's netlist failed at once (``candidate-undriven-net
  ... mismatch_count[1]$_DFFE_PP_, open pin SE``), and the scan shift failed
  on chain 8: the new scan registers had no scan enable. Each now takes the
  ``SE`` net of the nearest scan register of the start.

The result of E7
----------------

================================  ===================  ===================
figure                            release 1.1 (R10)    ECO (E7)
================================  ===================  ===================
cells, routed                     81,553               81,699
cells added / removed             --                   218 / 72
start cells moved                 --                   0
start cells one threshold faster  --                   92
nets routed by the ECO            --                   383
setup at SS, the flow             +14.7 ps             +15.0 ps
hold at FF, the flow              +4.7 ps              +4.7 ps
port registers at SS, own report  -38.0 ps             -38.0 ps
station-to-station nets           300                  300, unchanged
scan chain 8                      947 flops            963 flops
================================  ===================  ===================

The own checks on the E7 layout pass: floorplan (12 items, on the ECO's
database before fill), clock report at the three corners, equivalence of
the routed netlist with the patched RTL (exit 0 after 40 s), scan shift
through the 16 chains against the ECO's own description (chain 8 of 963
flops), the four-state reset check with a read of 0x28 after reset, and the
bus plan (the station run unchanged, 300 bits in their pin columns).

Bus plan before and after
-------------------------

Each bus segment's worst slack in ps, setup at SS and hold at FF, each corner
in a session of its own: release 1.1 from ``make bus-plan`` on the rebuilt
R10 layout, the ECO from ``make eco-bus-plan`` on E7. The feedthrough's
station-to-station run keeps its wires (``scripts/station_run_compare.py``:
300 nets with the same connections and wiring), and its slack is unchanged.
The gains on the L2 address, walker and data-cache inputs are the threshold
give-back; the data-cache outputs lost 7.6 ps to wires rerouted around the
ECO's cells and keep 79.9 ps.

==================  ============================================  ==========  ==========  ==========  ==========
bus                 segment                                       setup 1.1   setup ECO   hold 1.1    hold ECO
==================  ============================================  ==========  ==========  ==========  ==========
feedthrough         north pins to station 1                       291.1       290.6       7.9         7.9
feedthrough         station 1 to station 2                        459.3       459.3       50.6        50.6
feedthrough         station 2 to south pins                       229.8       230.3       57.6        57.5
l2 address          request to macro input registers              15.8        20.3        52.1        40.8
l2 address          macro input registers to macro pins           432.1       432.1       4.7         4.6
l2 read data        macro read data to capture registers          16.8        16.8        139.5       138.9
l2 read data        capture registers to result register          26.6        27.3        48.8        48.8
l2 read data        macro read data to array read register        49.4        50.5        194.6       193.6
walker link         response and ready inputs to registers        14.7        27.4        13.5        13.5
walker link         registers to request and ready outputs        73.1        72.6        60.2        60.2
walker link         walk request, miss queue to walk sequencer    18.2        18.2        69.3        69.3
walker link         walk result, walk sequencer to miss queue     60.7        60.3        29.0        29.0
data cache return   response inputs to registers                  15.4        18.9        9.0         9.0
data cache return   return-check inputs to registers              96.9        96.4        10.6        10.7
data cache return   registers to ready and result outputs         87.5        79.9        58.3        58.3
==================  ============================================  ==========  ==========  ==========  ==========

Run R13
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean checkout of
``034b350`` with an empty build folder rebuilt release 1.1 and the ECO on it
(``runs/r13_signoff_excerpt.txt``)::

    SIGNOFF PASS axbridge_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed, 636 s
            note: placement: frozen.except allows 72 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS axbridge_tlb_return_count: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release's record came out unchanged from R10, figure for figure, and
the ECO's rows were added to ``runs/signoff.csv``. The ECO's netlist and DEF
equal those of E7 byte for byte. Sign-off's frozen figures: 218 cells added,
72 removed, 92 resized (the give-back's threshold moves), 0 moved and 624
nets rerouted. Setup at SS is +20.8 ps (an L2 tag macro's read data into
its capture register, on the macro's typical view), hold at FF +0.9 ps on
the release's L1 scan path, port skew 38.5 ps at station 1, total power
192.1 mW against 192.0 mW and the drop 2.33% against 2.33%. Gate
simulation passed 24 of 24 runs, among them the apb run of 86,417 cycles
with the saturation case. The own checks that ``make signoff`` runs after
each configuration passed on both layouts; on the ECO's: floorplan (12
items), clock report at three corners, equivalence with the patched RTL
(exit 0), scan shift (16 chains), reset with the read of 0x28, bus plan at
both corners, port budgets, views (32 of 32, LEF and pin listing equal to
release 1.1's), census (3,169 hold cells, as in release 1.1) and SLVT share
4.1%. The whole run took 3 h 22 min (exit 0), partly beside the CI trial of
``034b350``.
