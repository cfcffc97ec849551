Runs R2 and R3: grid fixes and the static IR drop
=================================================

R2
--

R2 took the DRC fix of R1 (the via stack from M5 to M8 limited to six rows
of cuts). With it, global routing first read -119.8 ps of setup at SS, all
on nets from the L2 tag macros' outputs to the way capture registers. One
such net carried 43 fF, and the inverter behind it took 257 ps:

::

    u_l2_tlb.way[0].u_tag.u_macro/rd_out[18] (fakeram_256x64)   239.8  542.0 v
    rebuffer10825/Y (INVx1_ASAP7_75t_R)                         257.4  799.4 ^
    ...
    u_l2_tlb.way[0].data_q[36]$_DFF_P_/D                              1156.8
    slack (VIOLATED)                                                   -60.7

Placement estimates read these nets far better than global routes do, so
the repair after the tree now keeps 30 ps of setup margin and runs a second
setup round on the global routes after hold repair.

=====================  =========  =========
global route setup     before     after
=====================  =========  =========
one repair round       -119.8 ps  --
second round           -60.7 ps   --
30 ps margin, 2 rounds --         +28.2 ps
=====================  =========  =========

The whole sign-off run on R2 passed every check it ran (lock, size, design,
structure, bench, placement, coverage, crossings, equivalence, grid, LVS,
macros, RTL, electrical, parasitics, slack, corners, power, gate simulation,
routing, DRC with 0 judged markers, mutants) but ``ir``:

::

    fail drop/VDD: 78.547 % (at most 3), 550 mV at clkbuf_2_1__f_clk (138.402, 108.27)
    fail drop/VSS: 74.676 % (at most 3), 523 mV at clkbuf_2_1__f_clk (138.402, 108.54)

The worst point lies under the feedthrough. There the grid kept the bus's
M7 tracks clear by blocking M7 for the core grid, so the M5 straps of that
band had no via stack to M8 and reached the mesh only through the M1 and M2
rails, tens of microns away.

R3
--

R3 added M6 straps (0.288 um, 10.8 um pitch) to the core grid, tied to the
M5 straps, so the band's current runs sideways on M6 to the stacks beside
it. The bus's M7 tracks stay clear. After routing the flow reads setup
+57.1 ps and hold +9.5 ps, with 0 router violations.

Sign-off's power and IR checks on R3 (192.4 mW) read 66.0% on VDD and
79.8% on VSS, at the same buffer. The map of the drop shows why: outside
x = 100 to 160 um the cells sit within 1% of the supply, and inside that
band they fall to 0.24 V along its whole height, the north and south
stations included. The core M6 straps stop at the middle macros, whose own
grid owns their area, so the channel's current still had no way out.
R3 was taken back; the flow stays as in R2, and the drop is an open item.
The fix is a grid that reaches M8 inside the band: M7 gaps between groups
of bus bits, each holding a via stack from the M5 straps.
