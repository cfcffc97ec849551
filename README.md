# Axbridge-TLB

Axbridge-TLB is the data TLB, shadow-stack check and return check of one
x86-class core: three lookup ports that translate a 48-bit virtual address
each cycle through an 80-entry fully associative L1 DTLB, an 8-entry miss
queue, a 3,072-entry L2 TLB in 24 SRAM macros, a 512-entry walk cache in 8
more, a page walker link, a token sequencer for shadow-stack token updates,
a return-address check, a two-station feedthrough of the 300-bit L2 cache
bus, and an APB slave on its own clock. It is one flat ASAP7 block at
1.2 GHz (833.33 ps).

![Placed layout](doc/images/layout.png)

The picture is drawn from the placed database by `make picture` and reduced
by `make readme-picture`.

## Targets and results

Figures come from commit `6ea8005` (CI run I1 on a clean checkout) unless the row says otherwise. Run names
are those of [runs/README.rst](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 25 ps uncertainty | 833.33 ps, WNS >= 0 | placed WNS 0 ps, worst +58.1 ps (ideal clock, placement parasitics) | I1 placement |
| lookup cycle (DR-7), per port | one cycle | +76.8, +74.0, +65.1 ps placed | I1 placement |
| L2 convergence (DR-10) | one cycle | +179.3 ps placed | I1 placement |
| hold at FF, 10 ps uncertainty | >= 0 | not measured on this netlist (trial at 64 entries: +8.8 ps routed) | T3 |
| L1 hit latency | 2 cycles pin to pin | 2 | bench, `+test=latency` |
| L1 miss, uncontended L2 hit | at most 7 cycles after the hit response | 5 (t+7) | bench, `+test=latency` |
| feedthrough | exactly 2 cycles | 2 | bench, `+test=latency` |
| hit throughput | 3.0 translations per cycle | 3.0 | bench, `+test=workload` |
| SLVT share | at most 28% of cells | 6.0% synthesized, 13.6% placed | I1 |
| outline | rectangle 1.2:1, 62% at floorplan | die 242.0 x 201.7 um (1.200:1), 62.0% | I1 floorplan |
| cells | about 80,000 (estimate); `L1_ENTRIES` 24 to 80 | 67,622 synthesized, 78,008 placed at `L1_ENTRIES` = 80 | I1 |
| macros | 24 of 256x64, 8 of 128x64 | 32 | I1 |
| port budgets, reset budgets | specification's | sign-off `--early` on the placed DEF | I1 |
| static IR drop | 3% per rail | not yet measured | |
| sign-off | SIGNOFF PASS | not yet run whole; not signed off | |

## Status

Closed:

- Specification, interface, design-review table and integration notes in
  [doc/](doc/); protocol models of the token exchange and the miss pipeline
  (`make model`).
- The whole RTL at full size, the reference model and the self-checking
  testbench (twelve runs). Sign-off's `design`, `bench`, `coverage` and
  `mutants` checks pass.
- Constraints for `func` and `shift`, synthesis, floorplan, macro and pin
  placement, power grid, scan swap and stitch, and timing-driven placement
  at 833.33 ps with WNS 0.

Open:

- Clock tree, routing, ECO, GDS and hand-off views at `L1_ENTRIES` = 80.
- A whole sign-off run, static IR drop, gate simulation, equivalence.
- The scan shift simulation and the four-state reset check of our own.
- Mutant survivors listed by the last mutants run get better tests.

## Building

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants, coverage),
the flow at full size through placement, the floorplan check, sign-off's
`--early` run on the placed DEF and its placement, macro and grid checks.

| target | result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan place` | floorplan and placed database in `build/pnr/` |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, layers and scan chains of the placed design |
| `make picture readme-picture` | layout pictures |
| `make model` | the protocol models (not in CI) |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence run on the tools described in [tools/README.rst](tools/README.rst);
every file that names them is in `tools/`. Open tools used directly:
Verilator, Yosys, OpenROAD (pictures and checks), KLayout, ImageMagick and
rumur.
