# Axbridge-TLB

Axbridge-TLB is the data TLB, shadow-stack check and return check of one
x86-class core: three lookup ports that translate a 48-bit virtual address
each cycle through an 80-entry fully associative L1 DTLB, an 8-entry miss
queue, a 3,072-entry L2 TLB in 24 SRAM macros, a 512-entry walk cache in 8
more, a page walker link, a token sequencer for shadow-stack token updates,
a return-address check, a two-station feedthrough of the 300-bit L2 cache
bus, and an APB slave on its own clock. It is one flat ASAP7 block at
1.2 GHz (833.33 ps), routed to GDS.

**Status: release 1.4 is signed off.** Run R25 is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of `1c3a31c` with an empty
build folder: SIGNOFF PASS with 28 checks passed and the record written,
and every own check passing. Run R26, `signoff run --release` on a clean
checkout of `584a85b` with a copy of R25's build, gives SIGNOFF PASS with 29
checks passed and nothing open; release 1.4 is tagged `v1.4` on `584a85b`.
The RTL is frozen at `3edaee9`; `1c3a31c` adds the flow's port setup margin
after run R24 on `3edaee9` missed sign-off's setup goal by 3.8 ps on one
scan input. The commits after `584a85b` add run records only. What stays
open is listed under "Status" below; the hold cells are over release 1.1's
target. The release tags are in [runs/release_tags.txt](runs/release_tags.txt);
`make tags` sets those that a checkout lacks.

![Routed block, floorplan view](doc/images/layout.png)

The picture is the routed block of release 1.4 (run R25), drawn by `make
readme-picture`: the L2 macro columns 0 to 5 with their ways, the walk-cache
column, the feedthrough with its two stations and its run on M7, and the pin
groups on each edge.

## Release 1.4

Release 1.4 mends three faults of release 1.3's RTL against *Axbridge-TLB
interface* and *Axbridge-TLB specification*, and two that the design review
of the mended RTL found (*Axbridge-TLB design review*, R14-1 to R14-5). Each
has a directed test in `tb/directed_tb.sv` that fails on the RTL before the
mend and passes after it (`make directed`, also run by `make bench`, CI and
`make signoff`; [tb/README.rst](tb/README.rst)).

| fault | mend | directed test |
|---|---|---|
| An APB read whose acknowledge was crossing when a core reset started completed with zero data and no `pslverr`. | The bridge's read data and error flag are written only as the acknowledge rises and are kept through a core reset. | `apb_read_core_reset` |
| Misses to one L2 set whose lookups overlapped all filled the way that the first lookup chose. | The L2 holds each fill, reads its set again and chooses the way from that read. | `l2_fill_way` |
| `ERR_COUNT` and `ERR_LOG` counted lookups, not bad words. | A lookup reports every bad word it finds, less those already queued or scrubbed. | `err_count` |
| A held fill went ahead of lookups, so an L2 hit right after a walk's completion took t+8 (review R14-2). | Lookups go ahead of a held fill, which takes the port first only after 16 cycles. | `l2_hit_after_walk` |
| A bad word of another set found while a scrub waited was neither scrubbed nor counted (review R14-3). | Scrubs wait in a queue of four sets, which never overflows. | `err_two_sets` |

The layout is a new run of release 1.3's flow on the new RTL, with one
change: the threshold swaps keep 20 ps more setup on port paths
(`port_setup_margin` in `flow/config.tcl`), since run R24 showed sign-off
reading a long scan-input wire 22 ps slower than the flow. Constraints,
floorplan, pins and the other scripts are release 1.3's. The run record is
[runs/r24_release_1_4.rst](runs/r24_release_1_4.rst), and the sign-off
excerpt [runs/r25_signoff_excerpt.txt](runs/r25_signoff_excerpt.txt).

| figure | release 1.3 (R19, R20) | release 1.4 (R25) | target |
|---|---|---|---|
| standard-cell power, workload run (clock, registers, logic) | 33.79 mW (6.49, 8.87, 18.43) | 33.87 mW (5.48, 9.02, 19.37) | at most 36.45 mW |
| hold cells (`make census`) | 2,348 | 3,501: **open** | at most 3,000 |
| routed cells | 76,038 | 78,361 | at most 82,000 |
| synthesized cells | 62,782 | 63,519 | |
| clock gates (in the RTL, from synthesis) | 389 (116, 273) | 412 (116, 296) | |
| setup at SS, func | +15.3 ps | +20.9 ps | at least +10 ps |
| hold at FF, func | +3.3 ps | +2.6 ps | at least +0.5 ps |
| hold at the port registers, FF (`make port-budget`) | +6.9 ps or more | +10.0 ps or more (`agu0_vaddr[19]`) | at least +6 ps |
| port skew | 30.4 ps | 30.1 ps (FF) | at most 41.7 ps |
| static IR drop | 2.30% | 2.29% (VSS) | at most 3% per rail |
| cell leakage at SS (flow) | 660.2 uW | 661.6 uW | at most 874 uW |
| SLVT share of the routed cells | 3.0% | 2.4% | at most 12% |
| feedthrough segment 2 on M7 (`make bus-plan`) | 96.6% | 96.3% | at least 95% |
| latencies, throughput, feedthrough | 2, 5 (t+7), 3.0, 2 cycles | 2, 5 (t+7), 3.0, 2 cycles | unchanged |
| global-route overflow | 355 | 882 | reported with its cause |

## Targets and results

Run names are those of [runs/README.rst](runs/README.rst). Every figure
below is release 1.4's, from run R25's sign-off report unless the row names
another source.

| target | specification | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty, both modes | 833.33 ps (func), 10 ns (shift), slack >= 0 | 36 of 36 items pass, gating checks of the 412 clock gates among them; func +20.9 ps at SS, +149.1 ps at TT; shift +5.52 ns | R25 |
| hold at FF, 10 ps uncertainty | slack >= 0 | +2.6 ps at FF, +7.9 ps at SS; port registers +10.0 ps or more at FF | R25, `make port-budget` |
| clock tree | port registers within 41.7 ps of the mean; clock-pin slew at TT at most 60 ps | 16 of 16 items pass: skew 61.7 ps, port skew 30.1 ps, latency 322 ps, slew 37.4 ps | R25 |
| slew and capacitance | the kit's limits | 13 of 13 items pass | R25 |
| L1 hit latency | 2 cycles pin to pin | 2 | R25 (bench) |
| L1 miss, uncontended L2 hit | at most 7 cycles after the hit response | 5 (t+7); t+7 also 1 to 10 cycles after a walk's completion (`l2_hit_after_walk`) | R25 (bench), `make directed` |
| feedthrough | exactly 2 cycles | 2 | R25 (bench) |
| hit throughput | 3.0 translations per cycle | 3.0 | R25 (bench) |
| SLVT share | at most 28% of cells | 2.4% of the routed cells | R25 (`scripts/slvt_share.tcl`) |
| outline | rectangle 1.2:1, 62% at floorplan; locked die 48,700 to 48,900 um2, aspect 1.19 to 1.21 | die 242.028 x 201.690 um = 48,815 um2 (1.200:1) | R25 |
| cells | about 80,000 (estimate); `L1_ENTRIES` 24 to 80 | 63,519 synthesized, 78,361 placed and routed at `L1_ENTRIES` = 80 | R25 |
| macros | 24 of 256x64, 8 of 128x64 | 32 | R25 |
| port budgets, reset budgets, exceptions | the specification's | sdc, constrained and exceptions pass | R25 |
| static IR drop, 50 um bumps per rail | 3% per rail | 2.29% worst (VSS, 16.1 mV); VDD 1.69% | R25 |
| DRC, LVS, routing, antennas | clean | DRC, LVS and routing pass (the kit has no antenna rules) | R25 |
| equivalence | netlist equals RTL | proved for the synthesized and routed netlists | R25, CI |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 98.7% and 98.2%; 93.3% and 90.0% caught; survivors in [tb/README.rst](tb/README.rst), section "Release 1.4's draw" | R25 |
| gate simulation | every run passes from random and all-ones starts | 24 of 24; the latency run from random starts 1 to 60 on the synthesized and routed netlists, 60 of 60 each (`make gatesim-starts`) | R25 |
| scan shift, 16 chains | every chain shifts | 16 chains pass, 1,119 cycles shifted | R25, `make check-scan` |
| control outputs and clock-gate enables after reset, four-state | none unknown | pass, 406 clk and 32 pclk cycles; 116 gate enables | R25, `make check-reset` |
| power, workload run | (for IR) | 187.0 mW, of which 153.1 mW in the macros (estimate) and 33.9 mW in the standard cells | R25 |
| global route | no overflow before detailed routing | 882 tracks over the adjusted capacity, none over the real one: **open** | R25 (flow) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, record written); release run SIGNOFF PASS (29 passed, nothing open) | R25, R26 |

The SRAM macros have typical-only timing views and no layout, so every
figure that touches them (macro paths, macro power and IR drop) is an
estimate, and DRC and LVS take them as black boxes.

## Releases

| release | tag, commit | content | runs |
|---|---|---|---|
| 1.0 | `v1.0`, `fa3b4d1` | the block at full size, signed off | R6, R7 |
| 1.1 | `v1.1`, `a5d4379` | hold cells, area, leakage and the feedthrough's M7 run through the clock plan and threshold recovery | R8 to R11 |
| 1.2 | `v1.2`, `99fe1f9` | a functional ECO on the release 1.1 database: `RET_MISMATCH_COUNT` at 0x28 | R13, R14 |
| 1.3 | `v1.3`, `5836e00` | a new RTL revision with the ECO and clock gating, for standard-cell power and hold cells | R15 to R20 |
| 1.4 | `v1.4`, `584a85b` (RTL `3edaee9`, layout `1c3a31c`) | three RTL faults and two review findings mended, laid out afresh | R24 to R26 |

Each tag holds the README, documents and run records of its release.
`scripts/tag_rebuild.sh TAG WORK_DIR [THREADS]` rebuilds a tag in a clean
checkout and runs each step of its `make signoff` on its own, since the
sign-off `lock` item fails on tags `v1.0` to `v1.2` (they hold release
1.1's bench; the locked bench is release 1.2's). Runs R21 and R23 rebuilt
`v1.2` and `v1.1` so: every step passed but `lock`, and the figures equal
the releases' own ([runs/r21_tag_rebuild.rst](runs/r21_tag_rebuild.rst)).

The release 1.2 ECO `return_count` is in the tree but outside make, CI and
the sign-off run: `eco/eco.mk`, `eco/return_count/`, the ECO library
`eco/eco_*.tcl`, `tools/eco.mk` and `signoff/axbridge_tlb_return_count.toml`.
Its patches are part of the RTL since release 1.3, so it runs at commit
`99fe1f9` (tag `v1.2`), where the Makefile includes it. Release 1.4 needs
no ECO script: its layout is a new run.

## Status

**RTL freeze: commit `3edaee9`** (*Axbridge-TLB specification*, section
"Units"). Later RTL changes need a reason from a report, a review or a
failing test.

Closed in release 1.4:

- The three faults and the two review findings above, each with its
  directed test, and the plan's text for them (specification sections
  "Clocks and modes", "Core domain reset alone" and "Memories", interface
  sections "Resets" and "Registers"). The crossing waiver of the bridge's
  read data in `signoff/axbridge_tlb.toml` states why the word is steady.
- Twelve rules that the RTL keeps and the documents misstated or left open,
  stated in the interface, the specification and the integration notes.
- The gated L2 TLB is proved equal to the same RTL without its clock gates
  (`make gating-equivalence`, which compared it with release 1.2's file
  before release 1.4 changed the L2's function).
- Mutant 24 of sign-off's draw on the new RTL, in the new error logic, is
  caught by the directed `err_count` test.
- Run R24's missed setup goal (+6.2 ps at SS on `scan_in[6]`, goal +10 ps):
  the flow's port setup margin gives +20.9 ps in R25.
- The release 1.2 ECO's scripts and patches are back in the tree, outside
  make and CI (section "Releases").
- The bus plan is generated from the released database
  ([doc/bus_plan.rst](doc/bus_plan.rst)).

Open:

- Hold cells: 3,501 in the routed netlist (`make census`), over the 3,000
  that release 1.1 set and release 1.3 met with 2,348 on the same flow
  (`signoff/pending`). Tag `v1.3` rebuilt for the census puts the
  difference in two groups: 763 cells at the L2 macros' write-data pins
  (262), where at FF the macro clock arrives no earlier than the gated
  write-data registers, and 1,124 at the north feedthrough pins (711),
  since 9 of station 1's 17 leaf buffers gained at most 6 ps when moved up
  the tree. A larger macro clock lead made it worse (trial T21: 4,765).
  Neither cause is mended ([runs/r24_release_1_4.rst](runs/r24_release_1_4.rst)).
- Global routing counts 882 tracks over the capacity left by its 25% layer
  adjustment (355 in release 1.3), none over the real capacity, and detailed
  routing ends with 0 violations. 808 of the 864 congested gcells lie in the
  macro field, horizontal on M6 where the way results and the ways' free
  and error flags cross the columns. Removing them needs a horizontal
  channel in the macro field, which the outline kept from release 1.1
  leaves no room for, or a register stage on the way results, which would
  change the L2 hit latency ([runs/r5_overflow.rst](runs/r5_overflow.rst));
  neither is made.
- The locked bench does not see the faults that the own checks catch: the
  five faults of release 1.4 (the directed tests), mutant 24 of R25's draw
  (`make directed`), a dropped `scrub_pending` or `hit_q` term of the L2's
  gate enables (design review CG-3, CG-4), a one-page invalidation that
  clears way 0 (release 1.3's mutant 33), a walk-cache fill kept in the cycle
  of an invalidation (mutant 110), an L1 invalidation that clears entries
  that do not match, and a `RET_MISMATCH_COUNT` that a core reset does not
  clear (`make gating-check`). The bench stays locked.
- The equivalence checker does not prove the gated L2 TLB against its
  ungated form, since the write-data registers differ at the macros' pins by
  design; the sequential proof of `make gating-equivalence` stands in, from
  the all-zero state only.
- Not simulated: a core reset shorter than a `pclk` cycle during an APB
  access (design review R14-1, whose case the plan now answers) and an L2
  way with both words bad (R14-5).
- The SRAMs have typical-only timing views and no layout, so their paths,
  power and IR drop are estimates. Sign-off adds the limits' macro power to
  each macro's Liberty clock power, so the drop is judged at more than three
  times the macro power that the specification states.

## Building

The test command, which CI runs, is

    make ci

| target | result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan place` | floorplan and placed database in `build/pnr/` |
| `make cts route eco vt finish` | clock tree, routing, ECO stage, threshold recovery and the final database |
| `make gds views` | GDS and hand-off views in `build/views/` |
| `make bench` | the twelve bench runs and the five directed tests on the RTL in the simulator |
| `make directed` | the directed tests of `tb/directed_tb.sv` alone (CI, `make signoff`) |
| `make check-floorplan check-clock check-scan check-reset` | the project's own floorplan, clock, scan and reset checks (the reset check also judges every clock gate's enable) |
| `make bus-plan bus-plan-doc port-budget check-views` | bus plan tables (`bus-plan-doc` copies them to `doc/bus_plan/`), port budgets and the hand-off views' check |
| `make census` | hold and rebuffer cells of the routed block by what they serve |
| `make ir-map` | OpenROAD's drop map of the placed database |
| `make mutant-proofs` | equivalence of release 1.1's listed surviving mutants with the RTL (not in CI) |
| `make equivalence` | equivalence of the last netlist with the RTL |
| `make power-sources` | sign-off feed points at the bump grid, after a layout change |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`) |
| `make model` | the protocol models (not in CI) |
| `make tags` | the release tags of `runs/release_tags.txt` that the checkout lacks |
| `make gating-check` | the twelve bench runs with the checkers of the L2 gated registers, of the one-page invalidation, of `RET_MISMATCH_COUNT`, of the walk-cache fill and of the L1 one-page invalidation bound in (CI, `make signoff`) |
| `make gating-equivalence` | the gated `l2_tlb` proved equal to its ungated form at its ports and the macro pins that the macros act on, with three controls that must differ (CI, `make signoff`) |
| `make gating-controls` | the gating check on copies of the tree with one fault each, every copy to fail with the named checker's errors (CI, `make signoff`) |
| `make counter-mutants` | 22 hand-made mutants of `RET_MISMATCH_COUNT`, its decode, the `RET_EN` rule and the APB-only reset, each run on the bench (CI, `make signoff`) |
| `make gatesim-starts` | the bench's latency run on a netlist (`NETLIST=`, the synthesized one by default) from random starts 1 to 60 (routed netlist in CI, both in `make signoff`) |
| `scripts/tag_rebuild.sh TAG WORK_DIR [THREADS]` | an earlier release rebuilt from its tag in a clean checkout (not in CI) |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence run on the tools described in [tools/README.rst](tools/README.rst);
every file that names them is in `tools/`. Open tools used directly:
Verilator, Yosys, OpenROAD (pictures and checks), KLayout,
ImageMagick and rumur.
