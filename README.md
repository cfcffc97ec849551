# Axbridge-TLB

Axbridge-TLB is the data TLB, shadow-stack check and return check of one
x86-class core: three lookup ports that translate a 48-bit virtual address
each cycle through an 80-entry fully associative L1 DTLB, an 8-entry miss
queue, a 3,072-entry L2 TLB in 24 SRAM macros, a 512-entry walk cache in 8
more, a page walker link, a token sequencer for shadow-stack token updates,
a return-address check, a two-station feedthrough of the 300-bit L2 cache
bus, and an APB slave on its own clock. It is one flat ASAP7 block at
1.2 GHz (833.33 ps), routed to GDS.

**Status: signed off, release 1.0.** The whole sign-off run R6,
`make signoff` from a clean checkout of commit `9dda801` with an empty build
folder, gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels and faults not applicable, record written by that run), and the
project's own checks pass on the same layout. The release run R7,
`signoff run --release` on commit `d6a4c12` with that build and the
recorded figures, gave SIGNOFF PASS with `record` compared. What stays open
is listed under "Status" below.

![Routed block, floorplan view](doc/images/layout.png)

The picture is the routed block of run R6, drawn by `make readme-picture`:
the L2 macro columns 0 to 5 with their ways, the walk-cache column, the
feedthrough and its two stations, and the pin groups on each edge.

## Release 1.0

Release 1.0 (tag `v1.0`) holds the RTL at its freeze (`d63b059`), the
testbench with the dr1 and apb cases, the flow that builds the R6 layout,
the sign-off configuration with `runs/signoff.csv`, and the documents:
specification, interface, design review, integration notes and bus plan.
The hand-off views (GDS, LEF abstract, SS and FF Liberty, netlist, SPEF,
SDC of both modes, pin listing) are not committed; `make gds views` rebuilds
them from a clean checkout and `make check-views` checks them. Sign-off
verdict: SIGNOFF PASS in R6 and in the release run R7. The commits after
`9dda801` change no input of the layout; they add the two test cases, the
mutant proofs, the recorded figures, fixes to two own checks and the
documents.

## Targets and results

Run names are those of [runs/README.rst](runs/README.rst). R6 is the whole
sign-off run on commit `9dda801`, and R7 the release run on `d6a4c12` with
the same build; the commits after `9dda801` change no input of the layout.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty, both modes | 833.33 ps (func), 10 ns (shift), slack >= 0 | 36 of 36 items pass; func worst +57.1 ps at SS (`ptw_resp_valid` into the walk sequencer), +150.7 ps at TT; shift +5.51 ns | R6 |
| hold at FF, 10 ps uncertainty | slack >= 0 | +8.1 ps at FF (`apb_paddr[9]`), +28.5 ps at SS | R6 |
| clock tree | port registers within 41.7 ps of the mean; clock-pin slew at TT at most 60 ps | skew 28.7 ps, port skew 12.2 ps at SS, latency 291 ps at SS, slew 36.9 ps at TT; own report: port registers +19.3 ps worst at SS | R6 |
| slew and capacitance | the kit's limits | worst 303.6 ps of 320 ps, 12.1 fF of 23.0 fF | R6 |
| L1 hit latency | 2 cycles pin to pin | 2 | R6 (bench) |
| L1 miss, uncontended L2 hit | at most 7 cycles after the hit response | 5 (t+7) | R6 (bench) |
| feedthrough | exactly 2 cycles | 2 | R6 (bench) |
| hit throughput | 3.0 translations per cycle | 3.0 | R6 (bench) |
| SLVT share | at most 28% of cells | 6.0% synthesized, 16.8% placed, 18.8% routed | R6 |
| outline | rectangle 1.2:1, 62% at floorplan; locked die 48,700 to 48,900 um2, aspect 1.19 to 1.21 | die 242.028 x 201.690 um = 48,815 um2 (1.200:1), 62.0% at floorplan | R6 |
| cells | about 80,000 (estimate); `L1_ENTRIES` 24 to 80 | 67,622 synthesized, 89,501 routed at `L1_ENTRIES` = 80 | R6 |
| macros | 24 of 256x64, 8 of 128x64 | 32 | R6 |
| port budgets, reset budgets, exceptions | the specification's | sdc, constrained and exceptions pass | R6 |
| static IR drop, 50 um bumps per rail | 3% per rail | 1.71% (VDD) and 2.31% (VSS), worst at the walk-cache macros | R6 |
| DRC, LVS, routing, antennas | clean | 0 violations of 258 rules, LVS and routing pass (the kit has no antenna rules) | R6 |
| equivalence | netlist equals RTL | proved for the routed netlist (35 s) | R6, CI |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.5% and 99.0%; 29 of 30 and 18 of 20 caught, the rest proved equivalent or listed | R6 |
| gate simulation | every run passes from random and all-ones starts | 24 of 24 | R6 |
| scan shift, 16 chains | every chain shifts | 16 chains of 946, 947 and 87 flops pass | R6, `make check-scan` |
| control outputs after reset, four-state | none unknown | pass, 406 clk and 32 pclk cycles | R6, `make check-reset` |
| power, workload run | (for IR) | 193.6 mW, of which 153.1 mW in the macros (estimate) | R6 |
| global route | no overflow before detailed routing | 153 tracks over the adjusted capacity, none over the real one: **open** | R5, R6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, record written); release: SIGNOFF PASS (29 passed, record compared) | R6, R7 |

The SRAM macros have typical-only timing views and no layout, so every
figure that touches them (macro paths, macro power and IR drop) is an
estimate, and DRC and LVS take them as black boxes.

## Status

The RTL is frozen at commit `d63b059`; later RTL changes need a reason
from a report, a review or a failing test. None was made.

Closed:

- Specification, interface, design-review table, protocol models and
  integration notes in [doc/](doc/) and `protocol/` (`make model`); the bus
  plan in [doc/bus_plan.rst](doc/bus_plan.rst), generated from the routed
  database.
- The whole RTL at full size, the reference model and the self-checking
  testbench (twelve runs, also run on the synthesized and routed netlists).
- Constraints for `func` and `shift`; synthesis, floorplan, macro and pin
  placement, power grid, scan swap and stitch, placement, clock tree,
  routing, the ECO stage, fill, GDS and the hand-off views (LEF, SS and FF
  Liberty, netlist, SPEF, SDC of both modes, pin listing), each view checked
  by `make check-views`.
- Static IR drop (DR-11): the feedthrough bits sit in groups between the
  grid's via stacks and M7 straps, and the M8 and M9 mesh runs at 5.4 um
  (run R4).
- The sign-off record: `runs/signoff.csv` from R6, compared in R7.
- The bus plan ([doc/bus_plan.rst](doc/bus_plan.rst)): stations, pins,
  routed layers, repeaters and each segment's slack at SS and FF, generated
  by `make bus-plan` from the R6 database; the integration notes give
  clocks, resets, port budgets, pins, supply and keep-outs.
- Mutants: two second-draw survivors killed by new test cases, two
  default-draw survivors proved equivalent at the ports (`make mutant-proofs`).
- CI (`make ci`, 30 to 35 minutes on a clean checkout) runs the function checks
  beside the flow at full size through detailed routing, then sign-off's
  early run, its placement, macro, grid, routing and slack checks, and
  equivalence of the routed netlist side by side.

Open:

- Global routing still counts 153 tracks over the capacity left by its 25%
  layer adjustment, from 3,512 before the way strips and the repeater-free
  feedthrough run (run R5). Every such edge has free tracks, and detailed
  routing ends with 0 violations. What removing them would take is in
  [runs/r5_overflow.rst](runs/r5_overflow.rst).
- Hold slack at FF is +8.1 ps at the APB inputs and thin against the 4 to
  6 ps that flat timing at the chip may take.
- The feedthrough's middle segment has no repeater but is not all on M7:
  the router takes most bits down the middle channel (see the bus plan).
- Mutants: three survivors stay listed as weaknesses that the interface
  allows (`walk_sequencer.sv:328`, two over-wide L1 invalidation compares of
  the second draw); two default-draw survivors are proved equivalent by
  `make mutant-proofs` (see [tb/README.rst](tb/README.rst)).
- The SRAMs have typical-only timing views and no layout, so their paths,
  power and IR drop are estimates. Sign-off adds the limits' macro power to
  each macro's Liberty clock power, so the drop is judged at about twice the
  macro power that the specification states.

## Building

The test command, which CI runs, is

    make ci

| target | result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan place` | floorplan and placed database in `build/pnr/` |
| `make cts route eco finish` | clock tree, routing, ECO and the final database |
| `make gds views` | GDS and hand-off views in `build/views/` |
| `make bench` | the twelve bench runs on the RTL in the simulator |
| `make check-floorplan check-clock check-scan check-reset` | the project's own floorplan, clock, scan and reset checks |
| `make bus-plan bus-plan-doc port-budget check-views` | bus plan tables, port budgets and the hand-off views' check |
| `make ir-map` | OpenROAD's drop map of the placed database |
| `make mutant-proofs` | equivalence of the listed surviving mutants with the frozen RTL |
| `make equivalence` | equivalence of the last netlist with the RTL |
| `make power-sources` | sign-off feed points at the bump grid, after a layout change |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`) |
| `make model` | the protocol models (not in CI) |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence run on the tools described in [tools/README.rst](tools/README.rst);
every file that names them is in `tools/`. Open tools used directly:
Verilator, Yosys, OpenROAD (pictures and checks), KLayout,
ImageMagick and rumur.
