# Axbridge-TLB

Axbridge-TLB is the data TLB, shadow-stack check and return check of one
x86-class core: three lookup ports that translate a 48-bit virtual address
each cycle through an 80-entry fully associative L1 DTLB, an 8-entry miss
queue, a 3,072-entry L2 TLB in 24 SRAM macros, a 512-entry walk cache in 8
more, a page walker link, a token sequencer for shadow-stack token updates,
a return-address check, a two-station feedthrough of the 300-bit L2 cache
bus, and an APB slave on its own clock. It is one flat ASAP7 block at
1.2 GHz (833.33 ps), routed to GDS.

**Status: release 1.3 is signed off (runs R16 to R19) and tagged `v1.3` on
`5836e00`, the commit of run R19. Run R20 repeats the whole and the release
run on `7ee0e90`, which adds own checks: SIGNOFF PASS in both, every own
check passing, figures equal to R19's. Runs R21 and R23 rebuild tags
`v1.2` (releases 1.1 and 1.2) and `v1.1` from clean checkouts: every step
passes but the sign-off `lock` item, which the present locked bench fails
on the tags.**
Release 1.3 is a new RTL
revision: it takes in the release 1.2 ECO (`RET_MISMATCH_COUNT` at 0x28)
and the bench fix of run R12, and clock-gates the L2 ways' word registers in
the RTL and the register enables of eight bits or more in synthesis, so that
the standard-cell power of the workload run and the routed hold cells meet
the two targets that release 1.1 left open. What stays open is listed under
"Status" below. Tags are not carried by every checkout: `make tags` sets
them again from [runs/release_tags.txt](runs/release_tags.txt) (`v1.3` on
`5836e00`, `v1.2` on `99fe1f9`, `v1.1` on `a5d4379`, `v1.0` on `fa3b4d1`).

![Routed block, floorplan view](doc/images/layout.png)

The picture is the routed block of release 1.3 (the layout of trial T13 and
of run R16), drawn by `make readme-picture`: the L2 macro columns 0 to 5
with their ways, the walk-cache column, the feedthrough with its two
stations and its run on M7, and the pin groups on each edge.

## Release 1.3: clock gating

The clock-gating plan is in *Axbridge-TLB specification*, section "Clock
gating (release 1.3)", with its derivation from the power report; its
review, CG-1 to CG-9, is in *Axbridge-TLB design review*; the trials are in
[runs/r16_clock_gating.rst](runs/r16_clock_gating.rst).

- RTL (frozen for release 1.3 at commit `b49107d`): 36 gates through the
  `clock_gate` wrapper on the L2 ways' write-data registers (enable
  `wdata_load`, a registered superset of every cycle that can write) and
  captured data words (enable: a lookup read, the cycle after a hit, or
  reset), 2,088 flops. Every gate's test enable is `scan_en`.
- Synthesis gates the register enables of eight bits or more (273 gates over
  2,102 bits); the scan swap joins their test enables to `scan_en`.
- Layout: each macro's clock tap counts 90 ps ahead of the nearest free leaf
  or of the earliest register that drives the macro, whichever comes first;
  the buffers of each gate's own tree move to LVT once the tree is built.
  The feedthrough stations stay clocked every cycle, as the interface's
  feedthrough rule requires.

Run R16 is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit `5d5c719` with an empty build folder: SIGNOFF PASS, 28 checks passed,
the record written ([excerpt](runs/r16_r17_signoff_excerpt.txt)). Its own
checks then stopped at the views check, whose RTL port parser did not read
the new lint waiver on `scan_in`; with the parser fixed (`2780aa0`) every
own check passed on R16's build (views 32 of 32). The record is committed in
`62c5b9e`. Run R17 is `make signoff` from a clean checkout of `b8d06d1`
with an empty build folder, then `signoff run --release` on the same
build: the flow rebuilt R16's layout exactly, the whole run gave SIGNOFF
PASS with 29 checks passed (the record check among them) and every own
check passed, and the release run gave SIGNOFF PASS with 29 checks passed
and nothing open. Run R18 on `5836e00` gave SIGNOFF PASS in its release
run (29 passed, nothing open) on a complete build, but its whole run's
sign-off step was stopped by the out-of-memory killer while a CI run shared
the machine, so its own checks did not run. Run R19 is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of `5836e00` with an empty
build folder and nothing else on the machine, then `signoff run --release`
on the same build: SIGNOFF PASS with 28 checks passed and the record
written equal to the committed one, every own check passing (the reset
check with its 116 gate enables, the random-start gate simulation 60 of 60
on both netlists), and the release run SIGNOFF PASS with 29 checks passed
and nothing open ([excerpt](runs/r19_signoff_excerpt.txt)). Its figures
equal R16's and R17's. The commits after `5d5c719` change no input of the
layout or of sign-off; those after `b8d06d1` change the documents and the
own checks, and `v1.3` stands on `5836e00`, the commit of R19. The
commits after `5836e00` add own checks that R19 did not run (the
random-start gate simulation's refusal of kit latches, the checkers of the
L2 and L1 one-page invalidations, of `RET_MISMATCH_COUNT` and of the
walk-cache fill in `make gating-check`, `make gating-controls`,
`make gating-equivalence`, seven more counter mutants and `make tags`) and
change no input of the layout or of sign-off. Run R20 is `make signoff`
from a clean checkout of `7ee0e90` with an empty build folder and nothing
else on the machine, then `signoff run --release` on the same build:
SIGNOFF PASS with 29 checks passed in the whole run (the record check
among them) and in the release run, nothing open, and every own check
passing, the new ones among them (counter mutants 22 of 22, gating check
12 of 12 runs clean, gating controls 7 of 7, the gated `l2_tlb` equal to
release 1.2's, census 2,348 hold cells, views 32 of 32)
([excerpt](runs/r20_signoff_excerpt.txt), written by
`scripts/signoff_excerpt.py`). Its figures equal R19's. CI runs the same
own checks.

| figure | release 1.2 (R13, R14) | step 0: release 1.3 RTL, release 1.1 flow (R15) | release 1.3 (R16, R17, R19, R20) | target |
|---|---|---|---|---|
| standard-cell power, workload run (clock, registers, logic) | 38.98 mW (6.11, 14.40, 18.47) | 38.59 mW (6.30, 14.33, 17.95) | 33.79 mW (6.49, 8.87, 18.43), -16.6% against release 1.0 | at most 36.45 mW |
| hold cells (`make census`) | 3,169 | 2,681 | 2,348 | at most 3,000 |
| routed cells | 81,699 | 81,462 | 76,038 | at most 82,000 |
| clock gates | 80 | 80 | 389 (116 in the RTL, 273 from synthesis) | |
| setup at SS, func | +20.8 ps | +13.1 ps (flow) | +15.3 ps | at least +10 ps |
| hold at FF, func | +0.9 ps | +5.0 ps (flow) | +3.3 ps | at least +0.5 ps |
| hold at the port registers, FF | +7.1 ps or more | -- | +6.9 ps or more (`apb_pwdata[22]`) | at least +6 ps |
| port skew at SS | 38.5 ps | -- | 30.4 ps | at most 41.7 ps |
| static IR drop | 2.33% | -- | 2.30% | at most 3% per rail |
| cell leakage at SS (flow) | 832.3 uW (release 1.1) | 804.0 uW | 660.2 uW | at most 874 uW |
| SLVT share of the routed cells | 4.0% (release 1.1) | -- | 3.0% | at most 12% |
| feedthrough segment 2 on M7 | 96.3% (release 1.1) | -- | 96.6% | at least 95% |
| pins, LEF abstract, pin listing | release 1.1's | placed afresh | release 1.1's, byte for byte | as release 1.1 |
| latencies, throughput, feedthrough | 2, 5 (t+7), 3.0, 2 cycles | -- | 2, 5 (t+7), 3.0, 2 cycles | unchanged |
| global-route overflow | 744 (release 1.1) | 229 | 355 | reported with its cause |

Release 1.2's figures are sign-off's of R13 and R14 but the hold cells
(census of the ECO layout rebuilt from tag `v1.2`) and the leakage, SLVT
share and M7 share of release 1.1. R15's are the flow's own and sign-off's
power check alone. Release 1.3's power, setup, hold, port skew, IR drop,
latencies and throughput are sign-off's (R16's report; R17's, R19's and R20's equal);
its hold cells the census, its port hold `make port-budget`, its SLVT share
`scripts/slvt_share.tcl`, its M7 share `make bus-plan`, its leakage and
overflow the flow's (`figure 8_vt cell_leakage_slow_uw`, `figure 5_grt
overflow`), all on R16's build. The overflow lies, as in runs R5 and R8,
over the adjusted capacity only, horizontal in the macro field where the
way results cross the columns on M6; detailed routing ends with 0
violations.

## Earlier releases from their tags

Each tag rebuilds its release (`make tags` first, where the checkout lacks
them). The locked bench is now release 1.2's, so the sign-off `lock` item of
those tags fails: tag `v1.1` and `v1.0` hold release 1.1's bench and `v1.2`
the release 1.1 bench beside the ECO's test patch. A tag's `make signoff`
stops at that item, so `scripts/tag_rebuild.sh TAG WORK_DIR [THREADS]`
rebuilds a tag in a clean checkout in `WORK_DIR` and runs each step of the
tag's `make signoff` on its own: GDS and views, the sign-off run, the own
checks and, in `v1.2`, the ECO's layout, sign-off run and own checks. It
passes when every step passes and each sign-off run fails on `lock` alone.
Its first step is `signoff lock`, and it stops when that compares nothing:
`WORK_DIR` must stand where sign-off finds the locked limits, as the
project's own checkout does (a folder beside it serves).

Run R21 rebuilt tag `v1.2` so, from a clean checkout with an empty build
folder (3 h 22 min at 8 threads; [runs/r21_tag_rebuild.rst](runs/r21_tag_rebuild.rst),
[excerpt](runs/r21_tag_rebuild_excerpt.txt)): both configurations fail
`lock` alone (28 and 29 checks passed), sign-off's `record` item passes 22
of 22 in both against the tag's record, the ECO's `frozen` and `goals`
pass, every own check passes, and the figures equal R10's and R13's
(setup +12.8 and +20.8 ps at SS, hold +0.9 ps at FF, census 3,169 hold
cells, ECO 218 cells added). Tag `v1.2` builds release 1.1's layout from
the same RTL, constraints, flow and sign-off configuration as tag `v1.1`.

Run R23 rebuilt tag `v1.1` with the script (commit `252a685`; 101 min at 8
threads; [runs/r21_tag_rebuild.rst](runs/r21_tag_rebuild.rst),
[excerpt](runs/r23_tag_rebuild_excerpt.txt)): `signoff lock` compared the
files (`LOCK FAIL`, the four bench and model files), sign-off failed on
`lock` alone with 28 checks passed and its `record` item 22 of 22, every
own check passed (census 3,169 hold cells, SLVT share 4.0%, views 32 of
32), and the figures equal R10's (setup +12.8 ps at SS, hold +0.9 ps at
FF, 192.05 mW). Run R22 before it, with the script of `bb28fbe`, checked
the tag out where sign-off found no locked limits: its sign-off run gave
SIGNOFF PASS with `lock` not applicable, which the script's judgement
failed, and its SLVT step did not run because the script was edited while
it ran. The script now checks out in `WORK_DIR` itself and stops when the
lock compare compares nothing.

The ECO picture of tag `v1.2`, redrawn from an earlier rebuild of the tag,
is the one below.

## Release 1.2: the ECO return_count

The ECO counts the return-check results with `dc_ret_result_mismatch` = 1
in a new register at 0x28 (*Axbridge-TLB interface*, section "Registers"),
and an access to 0x28 no longer completes with `pslverr`. In tag `v1.2`
the frozen RTL, bench, constraints and flow of `v1.1` stay as tagged, and
the ECO's files (removed from main in release 1.3, whose RTL and bench hold
the change) work so:

- `eco/return_count/rtl.patch` and `test.patch` are applied by `make` to a
  copy in `build/eco/return_count/src/`; the test patch holds the reference
  model of the register, the APB checks of every access, the directed cases
  (in the `apb` run) and the completion check held until reset has acted,
  a bench erratum of release 1.1 found in run R12.
- The patched RTL goes through the release's synthesis script, and
  `scripts/eco_cones.py` compares the two syntheses by random simulation
  of every register's cone: 17 registers changed and 16 are new, with 192
  cone cells.
- `eco/return_count/eco.tcl` brings those cones into the release 1.1
  database, removes the 72 cells left dead, places the new cells in free
  rows with every start cell locked, puts the new registers on `clk` leaves
  of the changed registers' latency and stitches them into scan chain 8,
  repairs their setup and routes incrementally. `eco/eco_setup.tcl` and
  `eco/eco_hold.tcl` repair on extracted wires, one corner a session, only
  where a path through the ECO's cells misses its margin, and then move
  cells one threshold faster on the block's worst paths below the setup
  margin. That give-back walked the whole block, not only paths that the
  ECO's wires slowed: it moved the cells of the release's worst path
  (`ptw_resp_valid` into the walk sequencer), which no ECO wire touched.
  From release 1.3 the library's give-back takes only paths through the
  ECO's cells or the nets they drive or load
  ([runs/r16_clock_gating.rst](runs/r16_clock_gating.rst)).
- `signoff/axbridge_tlb_return_count.toml` includes the same locked limits,
  points at the patched RTL and bench and at the ECO's netlist, database,
  DEF and GDS, and holds the ECO to its start with a `[frozen]` table and
  its own goals.

![The ECO's cells on the routed block](doc/images/eco_return_count.png)

The ECO's cells (yellow) and the start cells it removed (magenta outlines)
in the channel beside column 5, drawn by `make eco-picture` in tag `v1.2`
from the ECO's DEF against release 1.1's; the picture committed with
release 1.2 came from an earlier ECO layout and its legend said 228 cells
added, where the released ECO's DEF and sign-off's frozen figure give 218;
it was redrawn from the rebuilt tag for release 1.3. `doc/images/eco_return_count_closeup.png` shows
them with their wires.

| figure | release 1.1 (R13, R14) | ECO (R13, R14) | target |
|---|---|---|---|
| cells added / removed | -- | 218 / 72 | at most 1,000 added |
| start cells moved | -- | 0 | none |
| start cells resized | -- | 92, one threshold faster, same footprint | (reported) |
| nets rerouted | -- | 624 | at most 2,000 |
| station-to-station nets of the feedthrough | 300 | 300, wires unchanged | unchanged |
| routed cells | 81,553 | 81,699 | |
| setup at SS, func | +12.8 ps (`ptw_resp_valid` into the walk sequencer) | +20.8 ps (an L2 tag macro's read data, an estimate) | at least +10 ps |
| hold at FF, func | +0.9 ps (an L1 scan path) | +0.9 ps (the same path) | at least +0.5 ps |
| hold at the port registers, FF | +7.0 ps or more | +7.1 ps or more (`agu1_vaddr[18]`) | at least +6 ps |
| port skew at SS | 38.5 ps (station 1) | 38.5 ps (station 1) | at most 41.7 ps |
| total power, workload run | 192.0 mW | 192.1 mW | (for IR) |
| standard-cell power (clock, registers, logic) | 6.10, 14.38, 18.45 mW | 6.11, 14.40, 18.47 mW | |
| static IR drop, VSS | 2.33% | 2.33% | at most 3% |
| scan chains | 16 | 16, chain 8 of 963 flops | every chain shifts |
| coverage, mutants | 99.5% / 99.0%; 29 of 30, 18 of 20 | 99.5% / 99.0%; 30 of 30, 18 of 20 | 90%; 85% and 70% |

The figures are sign-off's (report.json of each configuration in R13,
and the same in R14),
but for the station-to-station nets (`scripts/station_run_compare.py`), the
port registers' hold (`make port-budget`, `make eco-port-budget`) and the
scan chains (`make check-scan` and the ECO's own scan check). Setup rose
because the threshold give-back also moved the cells of the release's
worst path (`ptw_resp_valid` into the walk sequencer) one threshold faster;
the ECO's worst setup path is now a macro path, whose SRAM view is typical
only.

## Release 1.1

Release 1.1 (tag `v1.1`) keeps the RTL at its freeze (`d63b059`), the
outline, the pins and the port budgets of release 1.0, and recovers area and
power through the clock plan. Hold is repaired where it is missed, on
routed estimates and extracted wires, instead of after the clock tree;
station 1 of the feedthrough is clocked ahead of the other port registers; a
stage on the routed database moves cells to a higher threshold by slack; the
placer's own buffers are no longer kept; and the feedthrough's
station-to-station run stands in its pins' columns on M7.

| figure | release 1.0 (R6) | release 1.1 (R10) | target |
|---|---|---|---|
| routed cells | 89,501 | 81,553 | at most 82,000 |
| hold cells (`hold*`) | 8,509 | 3,169 | at most 3,000: **open** |
| worst hold at a port register, FF | +8.1 ps | +7.0 ps (`agu1_vaddr[18]`) | at least +6 ps |
| SLVT share of the routed cells | 18.8% | 4.0% | at most 12% |
| cell leakage at SS | 1,736.7 uW | 832.3 uW (-52.1%) | at least 30% less |
| feedthrough segment 2 on M7 | 53% | 96.3% | at least 95% |
| standard-cell power, workload run | 40.50 mW | 38.93 mW (-3.9%) | 10% less: **open** |
| global-route overflow | 153 | 744 | zero, or its record updated: **open** |
| setup at SS, func | +57.1 ps | +12.8 ps | slack >= 0 |
| hold at FF, func | +8.1 ps | +0.9 ps (an L1 scan path) | slack >= 0 |
| port skew at SS | 12.2 ps | 38.5 ps (station 1) | at most 41.7 ps |
| static IR drop, VDD / VSS | 1.71% / 2.31% | 1.70% / 2.33% | at most 3% |
| total power, workload run | 193.6 mW | 192.0 mW | (for IR) |

The hold cells, SLVT share, leakage and M7 share are the flow's and the
bus plan's figures on the R10 layout, which is the same as R8's (the flow is
deterministic). The records of R8 are [hold cells and the clock
plan](runs/r8_hold_clock_plan.rst), [threshold
recovery](runs/r8_threshold_recovery.rst), [the feedthrough on
M7](runs/r8_feedthrough_m7.rst) and [cells, power and
overflow](runs/r8_area_power.rst); [R9 to R11](runs/r9_r11_signoff.rst) are
the first whole run, which failed three checks, the whole run and the
release run. Two targets of release 1.1 are missed and stand in
`signoff/pending` with their figures and causes: standard-cell power after
three attempts, and the hold-cell count, which the fixes that runs R9 and
T8 called for took from 2,678 in trial T4f to 3,169.

## Release 1.0

Release 1.0 (tag `v1.0`) held the RTL at its freeze, the testbench with the
dr1 and apb cases, the flow that builds the R6 layout, the sign-off
configuration with `runs/signoff.csv` and the documents. Its sign-off
verdict was SIGNOFF PASS in R6 and in the release run R7. The tag is
unchanged, so its flow and documents check out as they were. The hand-off
views (GDS, LEF abstract, SS and FF Liberty, netlist, SPEF, SDC of both
modes, pin listing) are not committed in either release; `make gds views` rebuilds them from a clean checkout and
`make check-views` checks them.

## Targets and results

Run names are those of [runs/README.rst](runs/README.rst). This table is
release 1.3's: R16 is the whole sign-off run with record on commit
`5d5c719`, R17 the release run on `62c5b9e` with the same build, and R19
the whole run with record and the release run on `5836e00`, the tag `v1.3`,
with figures equal to R16's. The
figures of releases 1.0 to 1.2 are in their sections above and in the
README of their tags.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty, both modes | 833.33 ps (func), 10 ns (shift), slack >= 0 | 36 of 36 items pass, gating checks of the 389 clock gates among them; func +15.3 ps at SS, +143.4 ps at TT; shift +5.53 ns | R16 |
| hold at FF, 10 ps uncertainty | slack >= 0 | +3.3 ps at FF, +10.6 ps at SS; port registers +6.9 ps or more at FF (`make port-budget`) | R16 |
| clock tree | port registers within 41.7 ps of the mean; clock-pin slew at TT at most 60 ps | 16 of 16 items pass: skew 56.6 ps, port skew 30.4 ps, latency 320 ps, slew 46.0 ps; own report: port registers -29.7 ps worst at SS | R16 |
| slew and capacitance | the kit's limits | 13 of 13 items pass | R16 |
| L1 hit latency | 2 cycles pin to pin | 2 | R16 (bench) |
| L1 miss, uncontended L2 hit | at most 7 cycles after the hit response | 5 (t+7) | R16 (bench) |
| feedthrough | exactly 2 cycles | 2 | R16 (bench) |
| hit throughput | 3.0 translations per cycle | 3.0 | R16 (bench) |
| SLVT share | at most 28% of cells | 3.0% of the routed cells | R16 |
| outline | rectangle 1.2:1, 62% at floorplan; locked die 48,700 to 48,900 um2, aspect 1.19 to 1.21 | die 242.028 x 201.690 um = 48,815 um2 (1.200:1) | R16 |
| cells | about 80,000 (estimate); `L1_ENTRIES` 24 to 80 | 62,782 synthesized, 76,038 placed and routed at `L1_ENTRIES` = 80 | R16 |
| macros | 24 of 256x64, 8 of 128x64 | 32 | R16 |
| port budgets, reset budgets, exceptions | the specification's | sdc, constrained and exceptions pass; every port register +6.9 ps or more of hold at FF | R16 |
| static IR drop, 50 um bumps per rail | 3% per rail | 2.30% worst (16.1 mV) | R16 |
| DRC, LVS, routing, antennas | clean | DRC, LVS and routing pass (the kit has no antenna rules) | R16 |
| equivalence | netlist equals RTL | proved for the synthesized and routed netlists | R16, CI |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.5% and 99.0%; 96.7% and 90.0% caught; release 1.3's survivors in [tb/README.rst](tb/README.rst), section "Release 1.3's draws" | R16, R19 |
| gate simulation | every run passes from random and all-ones starts | 24 of 24; the latency run from random starts 1 to 60 on the synthesized and routed netlists, 60 of 60 each (`make gatesim-starts`) | R16, R17, R19 |
| scan shift, 16 chains | every chain shifts | 16 chains pass, 1,108 cycles shifted | R16, `make check-scan` |
| control outputs and clock-gate enables after reset, four-state | none unknown | pass, 406 clk and 32 pclk cycles; 116 gate enables | R16 (outputs), R19 (both), `make check-reset` |
| power, workload run | (for IR) | 186.9 mW, of which 153.1 mW in the macros (estimate) and 33.8 mW in the standard cells | R16 |
| global route | no overflow before detailed routing | 355 tracks over the adjusted capacity, none over the real one: **open** | R16 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, record written); release run SIGNOFF PASS (29 passed, nothing open) | R16, R17, R19 |

The SRAM macros have typical-only timing views and no layout, so every
figure that touches them (macro paths, macro power and IR drop) is an
estimate, and DRC and LVS take them as black boxes.

## Status

**RTL freeze of release 1.3: commit `b49107d`.** Later RTL changes need a
reason from a report, a review or a failing test. Releases 1.0 to 1.2 kept
the RTL frozen at `d63b059`; release 1.3 changed it for the release 1.2
ECO (commit `d2423ff`, the reason being the ECO and the R12 bench erratum),
the clock gates of its plan (`0570dd7`), a lint waiver on `scan_in`, and the
declaration order that design review CG-1 found (`b49107d`).

Release 1.3, closed:

- Sign-off: the whole run R16 with record and the release run R17, repeated
  by run R19 (whole run with record, own checks and release run) from a
  clean checkout of `5836e00` with an empty build folder. Release 1.3 is
  tagged `v1.3` on `5836e00`, the commit of R19. Run R20 (whole run, own
  checks and release run) repeats it on `7ee0e90` with the own checks added
  after the tag.
- The RTL revision (step 0): the release 1.2 ECO's RTL and test patches in
  `rtl/`, `tb/`, `model/` and `tests/cases/` (commit `d2423ff`);
  `signoff lock` passes. `eco/return_count/` and the ECO's sign-off
  configuration left main's make, CI and `signoff/`; the ECO library stays.
  The release 1.1 flow on this RTL is run R15, the first row of the table.
- The clock-gating plan in the specification, its review (CG-1 to CG-9 in
  *Axbridge-TLB design review*, each with its case, fix and covering check)
  and its RTL, synthesis and layout (trials T9a to T16,
  [runs/r16_clock_gating.rst](runs/r16_clock_gating.rst)).
- Standard-cell power and hold cells: both targets of release 1.1 met; the
  two rows left `signoff/pending`, which is empty.
- Pins: every pin but the feedthrough's stands at its place in release 1.1's
  LEF abstract; the LEF abstract and pin listing of release 1.3 equal release
  1.1's byte for byte (T16, R16).
- Own checks new in release 1.3: `make gating-check` (a checker of the L2
  gated registers bound to the RTL beside the twelve bench runs; 44 errors
  with `scrub_pending` dropped from `wdata_load`, which the locked bench
  passes), `make gatesim-starts` (the latency run on a netlist from random
  starts 1 to 60: 60 of 60 on the synthesized and the routed netlists of
  release 1.3; release 1.1's bench fails 2 of 60 on release 1.1's
  synthesized netlist),
  `make counter-mutants` on the RTL (15 of 15), the mutant proofs' miter
  with a model of the clock gate (five of five claims), and the clock
  report timed through a SPEF (design review CG-2).
- The ECO library's threshold give-back takes only paths through the ECO's
  cells or their nets, and the ECO picture's legend gives the released
  ECO's 218 cells (both in the README's release 1.2 section).
- `make lint` passes: `scan_in` carries a lint waiver, and the cell model's
  warnings no longer stop it (it had stopped on them before).
- `make gatesim-starts` on the routed netlist: it failed every start
  (`an L2 hit read the page tables`) because the routed netlist's scan
  flops ran on the kit's table models, which Verilator evaluates as a level
  test with a blocking write, so each L2 macro saw its write enable a cycle
  ahead of its chip enable and lost every fill. The check now gives every
  flop an edge model (`scripts/gatesim_flops.v`) and refuses a netlist with
  any other table flop; R17's routed netlist passes 60 of 60 starts. The
  routed netlist was not at fault. It runs in CI and in `make signoff` on
  both netlists ([runs/own_checks.rst](runs/own_checks.rst)).
- `make gatesim-starts` also refuses a netlist with a latch of the kit
  other than the clock gate (`DHL`, `DLL`), which would run on the kit's
  table model; it was listed as open before. The release netlists hold no
  such latch ([runs/own_checks.rst](runs/own_checks.rst)).
- Mutant 33 of release 1.3's default draw (`l2_tlb.sv:472`, way 0's
  `page_hit_q` stuck at 1, so that every one-page invalidation also clears
  way 0 of its set) survived the locked bench in R19's whole run, and the
  documents had not listed it. `make gating-check` now binds a checker of
  the one-page invalidation beside the gating checker: it keeps its own
  copy of the tag macros from their pins and fails when the ways written
  differ from the ways whose tag matches the page. Clean on the RTL; six of
  the twelve runs fail with the mutant, which the bench passes. Release
  1.3's survivors are listed in [tb/README.rst](tb/README.rst)
  ([runs/own_checks.rst](runs/own_checks.rst)).
- The gated RTL is proved equal to release 1.2's (`make gating-equivalence`).
  The RTL differs from release 1.2's only in `l2_tlb.sv` and in two lint
  comments of `axbridge_tlb.sv` (`git diff d2423ff`). A miter of the two
  `l2_tlb` copies, with each clock gate modelled as an enable, compares the
  module's ports and, at each of the 24 macros, the chip enable, the address
  while it is high and the write enable and data while both are high, which
  is all that the macro models act on; the read data is a free input shared
  by both copies. ABC proves it by induction to depth 1 from the all-zero
  state with every input free, the reset included (8 s). Compared at every
  macro pin the two differ in frame 1, and the copies that drop
  `scrub_pending` or `hit_q` from a gate enable (design review CG-3, CG-4)
  differ in frame 5; the target fails unless each control differs
  ([runs/own_checks.rst](runs/own_checks.rst)).
- `make counter-mutants` has mutants of the `RET_EN` rule (five) and of the
  APB-only reset (two), which release 1.2 listed as missing; all 22 of the
  list are caught on the RTL, every new one in the `apb` run (after tag
  `v1.3`, [runs/own_checks.rst](runs/own_checks.rst)).
- `make gating-check` binds a checker of `RET_MISMATCH_COUNT`
  (`tests/checkers/ret_count_checker.sv`) that keeps its own count from the
  register file's request port, its reset and the mismatch output, and
  compares it with the register in every cycle of every run. Clean in the
  twelve runs on the RTL (the `resets` run clears a nonzero count by a core
  reset 14 times); with the count cleared only while unknown at reset, the
  bench passes the `resets` run and the checker fails it with 5,913 errors
  (after tag `v1.3`, [runs/own_checks.rst](runs/own_checks.rst)).
- `make gating-check` binds a checker of the walk-cache fill against an
  invalidation in the same cycle (`tests/checkers/wc_inv_fill_checker.sv`,
  *Axbridge-TLB specification*, section "Invalidation"): after each
  invalidation pulse only the APB array write of the pulse's cycle may
  reach the walk-cache macros. Clean in the twelve runs on the RTL; with
  mutant 108 of the default draw (109 of the control draw), listed as a
  weakness since release 1.1, dr3 and workload fail while the bench passes
  all twelve (after tag `v1.3`, [tb/README.rst](tb/README.rst)).
- `make gating-check` binds a checker of the L1's one-page invalidation
  (`tests/checkers/l1_page_inv_checker.sv`, *Axbridge-TLB specification*,
  section "Invalidation"): the entries cleared are exactly those whose VPN
  matches above their own page size. Clean in the twelve runs on the RTL;
  patches with the effect of release 1.1's second-draw survivors 0 and 24,
  listed as weaknesses since then, fail it while the bench passes all
  twelve. `make gating-controls` (CI, `make signoff`) runs the gating check
  on a copy of the tree for each of seven faults, one or more a checker,
  and requires each to fail with the named checker's errors: 7 of 7
  ([tb/README.rst](tb/README.rst), after tag `v1.3`).
- The four-state reset check judges every clock gate's enable and test
  enable from the third cycle after reset as well as the control outputs:
  116 gates, none unknown. Two RTL copies that leave `wdata_load` or the
  data words' gate enable unknown after reset fail it, while the locked
  reset bench alone passes both ([runs/own_checks.rst](runs/own_checks.rst)).
- Clock-pin slew at TT: 46.0 ps worst in sign-off's clock check (R16) and
  46.8 ps in the project's clock report, which reads every register and
  clock-gate clock pin through the SPEF (R17), against the 60 ps limit. The
  57.1 ps that trial T16's report read on an L2 gate's clock input, listed
  as open before R16, is not seen on the release layout; its cause on
  T16's layout was not traced.

- Releases 1.1 and 1.2 rebuild from their tags: run R21 rebuilt tag `v1.2`
  (release 1.1's layout and the ECO) from a clean checkout, and every step
  of its whole run passed but sign-off's `lock` item, which the locked bench
  of release 1.2 fails on the tag as expected; sign-off's record item
  passed in both configurations. `scripts/tag_rebuild.sh` runs those steps
  for any tag (after tag `v1.3`,
  [runs/r21_tag_rebuild.rst](runs/r21_tag_rebuild.rst)); run R23 rebuilt
  tag `v1.1` with it, with the same result (lock compared, 28 passed,
  record 22 of 22, every own check passing).

Release 1.3, open:

- Global routing ends with 355 tracks over the capacity left by its 25%
  layer adjustment (R16's build, `figure 5_grt overflow`), none over the
  real capacity; 301 of the 350 congested gcells are horizontal edges in the
  middle of the macro field, where the way results cross the columns on M6
  (the cause of runs R5 and R8). Detailed routing ends with 0 violations.
  Removing them needs a horizontal channel in the macro field, which the
  outline, kept as in release 1.1's LEF, leaves no room for, or a register stage
  on the way results, which would change the L2 hit latency
  ([runs/r5_overflow.rst](runs/r5_overflow.rst)); neither is made.
- The equivalence checker does not prove the gated RTL against release
  1.2's: the write-data registers keep their value where release 1.2's load
  a new word, so the two differ at the macros' write-data pins by design and
  a register-matching proof cannot close. The sequential proof of
  `make gating-equivalence` (closed items) stands in; it starts from the
  all-zero state, as the mutant proofs' module scope does, not from any
  state.
- The locked bench does not see a dropped `scrub_pending` term of the write
  enable, nor a dropped `hit_q` term of the data words' gate (design review
  CG-3, CG-4), nor mutant 33 of the default draw (way 0 cleared by every
  one-page invalidation), nor mutant 109 of the control draw (a walk-cache
  fill kept in the cycle of an invalidation), nor an L1 invalidation that
  clears entries that do not match (release 1.1's second-draw survivors 0
  and 24), nor, in the `resets` run, a count that a core reset does not
  clear (that run reads no 0x28 after a core reset); only the own checkers
  of `make gating-check` do, and the bench stays locked.
- The flow's final report reads setup on output ports against the layout
  tool's own reference edge (+2.5 to +9.9 ps in T16 to T18, where OpenROAD
  and sign-off read +14.5 ps or more); sign-off's figure is the one judged.

Release 1.2, closed:

- Sign-off of both configurations: the whole run R13 with record and the
  release run R14, each from a clean checkout with an empty build folder.
  Release 1.2 is tagged `v1.2` on `99fe1f9`, the commit of R14.
- The scan shift check compares every chain's flops and their order with a
  scan description: the one written from the netlist stitched at placement
  for release 1.1, and the ECO's own for its layout. A dropped flop and a
  swapped pair fail ([runs/own_checks.rst](runs/own_checks.rst)).
- The gate-simulation failure of clock gating in synthesis (release 1.1,
  `completion port 3 tag 16 with no MISS outstanding` at cycle 0) has its
  cause: the bench judged a valid completion before reset had acted, and
  the RTL and the release 1.1 netlists fail the same way from other random
  starts ([runs/r12_clock_gating_gatesim.rst](runs/r12_clock_gating_gatesim.rst)).
  The ECO's test patch carries the fix. Clock gating in synthesis is open to
  a later power release once the fixed bench is in it.
- The ECO `return_count`: RTL and test patches, the cone patch, the ECO
  script and its repair rounds, its own sign-off configuration, the
  pictures, the integration notes' release 1.2 section and the interface's
  register (run record [runs/r13_eco_return_count.rst](runs/r13_eco_return_count.rst)).
- The ECO's function checks on the patched RTL: twelve bench runs, coverage
  99.5% of lines and 99.0% of branches, mutants 30 of 30 and 18 of 20 in
  the default draw (the survivors are release 1.1's).
- The pending rows of the project's own figures take keys without a colon.

Release 1.2, open (as tagged in `v1.2`; release 1.3 carries the bench fix
in `tb/` and runs the counter mutants in CI as `make counter-mutants`):

- The bench erratum stays in release 1.1's frozen bench: a random start
  can still fail its gate simulation (the latency run failed from 5 and 3
  of 60 starts on the synthesized and routed netlists of release 1.1 in R12).
- The cone patch finds changed registers by random simulation, which can
  miss a difference that only rare patterns reach; the equivalence proof of
  the ECO's netlist against the patched synthesis is what closes it.
- No mutant of sign-off's draws falls in the new counter. `make
  eco-counter-mutants` stands in for it: 15 hand-made mutants of the
  counter and its decode (`eco/return_count/counter_mutants.txt`), each run
  on the patched bench, all 15 caught in 20 s; a comment-only change is
  reported as a survivor and fails the check
  ([runs/own_checks.rst](runs/own_checks.rst)). It has no mutant of the
  `RET_EN` rule or of the APB-only reset, which lie outside the register
  file, and the `resets` run reads no 0x28 after a core reset, so only the
  `apb` run's reset case checks that. In release 1.3 the same 15 mutants
  run on the RTL as `make counter-mutants`, in CI and `make signoff`; after
  tag `v1.3` that list gained seven mutants of the `RET_EN` rule and the
  APB-only reset, all caught. The `resets` run's gap stays, since the locked
  bench is unchanged.
- The ECO's threshold give-back moved 92 logic cells of the start one
  threshold faster, which sign-off counts as resized.
- `tb/README.rst`, locked with the bench, still gives the scan shift
  script's usage without the scan description that it now requires.

Release 1.1, closed:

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
- The sign-off record: `runs/signoff.csv` from R10, compared in R11.
- The bus plan ([doc/bus_plan.rst](doc/bus_plan.rst)): stations, pins,
  routed layers, repeaters and each segment's slack at SS and FF, generated
  by `make bus-plan` from the R8 database, with the check that every
  feedthrough bit keeps to its pin column; the integration notes give
  clocks, the clock plan, resets, port budgets, pins, supply and keep-outs.
- Hold repair where hold is missed, and station 1 clocked ahead (run R8):
  3,169 hold cells from 8,509, and every port register keeps at least +6 ps
  of hold at FF for flat timing at the chip (`make census`,
  `make port-budget`).
- Threshold recovery on the routed database (run R8): SLVT 4.0% of the
  routed cells, cell leakage at SS 52.1% below release 1.0.
- The feedthrough's station-to-station run on M7 in its pins' columns, with
  `INVx13` drivers and no repeater (run R8): 96.3% of segment 2 on M7.
- Routed cells 81,553, within the 82,000 of release 1.1 (run R8).
- Mutants: two second-draw survivors killed by new test cases, two
  default-draw survivors proved equivalent at the ports (`make mutant-proofs`).
- CI (`make ci`, 30 minutes on a clean checkout of `173ab51` with an empty
  HOME, beside the whole run R10) runs the function checks
  beside the flow at full size through detailed routing, then sign-off's
  early run, its placement, macro, grid, routing and slack checks, and
  equivalence of the routed netlist side by side.

Release 1.1, open (as released; release 1.3 meets the standard-cell power
and hold-cell targets, and the station's port skew is 30.4 ps in R16):

- Standard-cell power of the workload run is 3.9% below release 1.0,
  short of the 10% target (`signoff/pending`, run R8). Clock gating of the
  register enables in synthesis saved 2.4 mW on the registers but failed
  sign-off's gate simulation of the synthesized netlist from one random
  start and was taken back; run R12 later found the cause in the bench.
  Most of the rest is
  clocked every cycle by the frozen RTL: the L2 ways' write-data and
  read-data registers and the feedthrough stations.
- Global routing counts 744 tracks over the capacity left by its 25% layer
  adjustment (153 in release 1.0; it took values from 85 to 973 across the
  trials of release 1.1). Every such edge has free tracks, and detailed
  routing ends with 0 violations. What removing them would take is in
  [runs/r5_overflow.rst](runs/r5_overflow.rst) and
  [runs/r8_area_power.rst](runs/r8_area_power.rst).
- Setup at SS is held at +15 ps by the threshold recovery's margin (run R8),
  against +57.1 ps in release 1.0.
- Station 1 sits -38.0 ps from the port registers' mean at SS in the own
  clock report, within the 41.7 ps port skew but the nearest to it. Its rule
  bounds the lead against the mean of all registers, which the port
  registers' mean can differ from.
- Hold cells are 3,169, over the 3,000 of release 1.1 (`signoff/pending`,
  run R8): the ECO's hold margin and the bound on station 1's lead, which
  the first whole run R9 and the stopped run T8 called for, took back part
  of the trials' gain.
- Mutants: three survivors stay listed as weaknesses that the interface
  allows (`walk_sequencer.sv:328`, two over-wide L1 invalidation compares of
  the second draw); two default-draw survivors are proved equivalent by
  `make mutant-proofs` (see [tb/README.rst](tb/README.rst)). After tag
  `v1.3`, `make gating-check` catches all three (the last two through
  patches of the same effect), since the specification forbids what they
  do.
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
| `make cts route eco vt finish` | clock tree, routing, ECO, threshold recovery and the final database |
| `make gds views` | GDS and hand-off views in `build/views/` |
| `make bench` | the twelve bench runs on the RTL in the simulator |
| `make check-floorplan check-clock check-scan check-reset` | the project's own floorplan, clock, scan and reset checks (the reset check also judges every clock gate's enable) |
| `make bus-plan bus-plan-doc port-budget check-views` | bus plan tables, port budgets and the hand-off views' check |
| `make census` | hold and rebuffer cells of the routed block by what they serve |
| `make ir-map` | OpenROAD's drop map of the placed database |
| `make mutant-proofs` | equivalence of the listed surviving mutants with the frozen RTL |
| `make equivalence` | equivalence of the last netlist with the RTL |
| `make power-sources` | sign-off feed points at the bump grid, after a layout change |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`) |
| `make model` | the protocol models (not in CI) |
| `make tags` | the release tags of `runs/release_tags.txt` that the checkout lacks |
| `scripts/tag_rebuild.sh TAG WORK_DIR [THREADS]` | an earlier release rebuilt from its tag in a clean checkout, each step of its `make signoff` on its own (about 1.7 hours for `v1.1` and 3.4 for `v1.2` at 8 threads; not in CI) |
| `make gating-check` | the twelve bench runs with the checkers of the L2 gated registers, of the one-page invalidation, of `RET_MISMATCH_COUNT`, of the walk-cache fill and of the L1 one-page invalidation bound in (CI, `make signoff`) |
| `make gating-equivalence` | the gated `l2_tlb` proved against release 1.2's at its ports and the macro pins that the macros act on, with three controls that must differ (CI, `make signoff`) |
| `make gating-controls` | the gating check on copies of the tree with one fault each, every copy to fail with the named checker's errors (CI, `make signoff`) |
| `make counter-mutants` | 22 hand-made mutants of `RET_MISMATCH_COUNT`, its decode, the `RET_EN` rule and the APB-only reset, each run on the bench (CI, `make signoff`) |
| `make gatesim-starts` | the bench's latency run on a netlist (`NETLIST=`, the synthesized one by default) from random starts 1 to 60 (routed netlist in CI, both in `make signoff`) |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence run on the tools described in [tools/README.rst](tools/README.rst);
every file that names them is in `tools/`. Open tools used directly:
Verilator, Yosys, OpenROAD (pictures and checks), KLayout,
ImageMagick and rumur.
