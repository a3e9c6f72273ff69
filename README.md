# Goldsinny-NNC

Goldsinny-NNC is the neural cluster classifier of a Level-1 calorimeter trigger ASIC, one instance per calorimeter region. On every bunch crossing it takes 200 tower codes on eight lanes, calibrates them through per-lane tables, finds the highest local maximum among the central 3 x 3 positions and scores the 8 x 8 x 2 window around it with an 8-neuron hidden layer and an output neuron. A 48-bit decision leaves the east edge exactly 32 cycles after the last tower word. The block is hardened flat on ASAP7 at 1.082 GHz with about 52,000 standard cells and ten SRAM macros. Configuration is over AXI4-Lite on a synchronous half-rate clock.

![Floorplan of release 1.3, run release_1_3](runs/layout.png)

The picture is the final database of `goldsinny_nnc_mask` in run `release_1_3`, which places every cell of release 1.1 where it was: the eight table SRAMs (T0 to T7) in two rows in the western third, the two weight SRAMs north and south in the centre with their pins facing the MAC array in the east, the standard cells in grey, the seven M7 stripes kept free for the chip's trigger buses in blue, and the pin groups by edge. The routed view, wires by layer, is `runs/layout_routed.png` (run `release_1_1`).

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.3 | 251ab95 | `release_1_3` | SIGNOFF PASS in both modes for `goldsinny_nnc` (release 1.1 with the scan enable hold ECO) and for `goldsinny_nnc_mask` (release 1.2 on it), 30 checks each (lock and frozen included, record not applicable with `--record`); release runs SIGNOFF PASS, 31 passed each |
| 1.2 | 44caf63 | `release_1_2` | SIGNOFF PASS in both modes for `goldsinny_nnc_mask`, 29 checks, and for `goldsinny_nnc` rebuilt, 28 checks (lock not applicable in the build clone); release runs SIGNOFF PASS, 31 and 30 passed |
| 1.1 | b29c18f | `release_1_1` | SIGNOFF PASS in both modes, 28 checks (lock not applicable in the build clone); release run SIGNOFF PASS, 30 passed |
| 1.0 | aa09f1e | `release_1_0` | SIGNOFF PASS in both modes, 29 checks; release run SIGNOFF PASS, 30 passed |

Release 1.3 times `scan_en` in mode `shift`. Up to release 1.2 the mode held it at 1 by case analysis, which made the port a constant, so its 5 ns budget timed nothing and no path from it was timed in either mode. The mode now leaves it free, and sign-off times its 7,177 paths to the scan enables of the flops and the test enables of the clock gates. On release 1.1's routed database one of them then missed hold, by 15.4 ps at SS and 6.4 ps at FF: the port's input buffer drives the scan enable of a flop clocked 55 ps after the mean clock arrival, from which the budget's minimum delay of 0 counts. The scan enable hold ECO (`eco/scan_en_hold.tcl`, `make scan-en-hold`) puts three hold buffers in front of the low scan enables, with every other cell where it was, and is the database that `goldsinny_nnc` now signs off, with a `[frozen]` table against release 1.1. The region mask ECO of release 1.2 now starts from it. `make` still rebuilds release 1.1's database in `build/flow`, bit for bit in this run. The hand-off gains Liberty views of mode `shift`, which carry the arcs of `scan_en`. The run started on a new machine from an empty build folder. The release runs, `signoff run --release` of both configurations on a clean checkout of the release commit 251ab95 beside the locked files with that build, give **SIGNOFF PASS**, 31 passed each, the lock, frozen check and record included (not applicable: antenna, rebuilt, levels). The record is `runs/release_1_3.rst`, and `signoff/pending` is empty.

| figure, sign-off unless named | `goldsinny_nnc` | `goldsinny_nnc_mask` |
|---|---|---|
| paths from `scan_en` timed, mode `shift` | 7,177 (none up to release 1.2) | 7,181 |
| setup from `scan_en`, SS / FF | +4,177.7 / +4,511.1 ps, the worst of the mode | +4,175.8 / +4,511.3 ps |
| hold from `scan_en`, SS / FF, own `make scan-en-paths` on the flow's extraction | +27.8 / +15.5 ps (release 1.1 without the ECO: -15.4 / -6.4 ps) | SS +25.9 ps in sign-off, the worst of the mode there |
| cells added, moved, resized | 3, 0, 0 against release 1.1 | 22, 0, 1 against `goldsinny_nnc` |
| setup, `func`, SS / TT / FF | +9.9 / +149.1 / +190.1 ps | +10.3 / +149.2 / +190.2 ps |
| hold, SS / TT / FF | `func` and `shift` +27.5 / +16.5 / +6.4 ps | `func` +27.5 / +16.5 / +6.6 ps, `shift` +25.9 / +16.5 / +6.6 ps |
| port skew, `clk` at SS | 20.8 ps in `func` (limit 46.2); 60.9 ps in `shift` (limit 500), where `scan_en` reaches every flop | 20.2 ps; 61.1 ps |
| standard cells, power, IR drop VDD / VSS | 55,006; 68.13 mW; 1.73% / 2.35% (estimates) | 55,028; 68.13 mW; 1.73% / 2.35% (estimates) |

Open in release 1.3:

- `flow/func.sdc` keeps an input delay on `scan_en`, which has no effect there because the mode holds the port at 0. The file is an input of every stage of the frozen release 1.1 flow, so it stays as it is.
- The scan enable hold ECO's six nets, like the region mask ECO's, were routed without the tree's non-default rule in force.

Release 1.2 is release 1.1 with the region mask, CONTROL bit 3, which takes the instance's region out of the trigger at run time: a masked frame's decision keeps its valid bit, crossing number, position, cluster ET, score and latency, and its pass bit is 0. The change comes as an ECO on the routed database of release 1.1, so the frozen RTL and the flow scripts stay as they are and `make` still rebuilds release 1.1. The RTL, model, testbench and case changes are `eco/region_mask.patch`, which `make` applies to a copy under `build/eco/src`. `eco/region_mask.tcl` adds the new flops and gates to the scan enable hold ECO's final database (to release 1.1's in run `release_1_2`), places them with every other cell locked and routes the changed nets again by incremental global route, `eco/region_mask_route.tcl` runs the detailed route, and the release flow's repair, fill and final stages then run on the ECO's folder. `make region-mask` builds the ECO through its GDS, `make eco-handoff` its hand-off views, and the ECO has its own sign-off configuration, `signoff/goldsinny_nnc_mask.toml`, with the same limits, a `[frozen]` table against its start and its own goals.

The run started from a fresh clone of commit 8616362 and an empty build folder. It rebuilt release 1.1 bit for bit (the final DEF and netlist equal those of run `release_1_1`), then built the ECO and signed off both configurations with `make signoff RECORD=1`. Its first ECO detailed route stopped on DRT-1231 after tearing up untouched clock nets, because read back from the database the tree's non-default rules produced markers that the release flow's router and sign-off had not found. The route stage now takes those rules off for the route, and the run went on from the detailed route at commit e028954. The release runs, `signoff run --release` of both configurations on a clean checkout of the release commit 44caf63 beside the locked files with that build, give **SIGNOFF PASS**: `goldsinny_nnc_mask` 31 passed, the lock, frozen check and record included (not applicable: antenna, rebuilt, levels), and `goldsinny_nnc` 30 passed (not applicable: frozen, antenna, rebuilt, levels). The record is `runs/release_1_2.rst`. `signoff/pending` is empty.

Targets of the region mask ECO, from its configuration, measured in run `release_1_3` on the scan enable hold ECO's database (run `release_1_2` measured them on release 1.1's):

| target | measured in `release_1_3` |
|---|---|
| cells moved: 0 | 0 (sign-off frozen check) |
| cells added: at most 200 | 22: 4 scan flops, 11 gates, 7 hold buffers; 1 more cell resized to SLVT |
| nets rerouted: at most 560 (1% of 55,946) | 65 by sign-off's count, 54 of them with changed pins (in `release_1_2` 305, 240 of which were tree nets whose wires lost the non-default rule's mark; those marks are already gone in the scan enable hold ECO's database) |
| setup at least +5 ps, every corner, both modes | func +10.3 / +149.2 / +190.2 ps at SS / TT / FF; shift +4,175.8 / +4,398.1 / +4,511.3 ps |
| hold at least +5 ps, every corner, both modes | func +27.5 / +16.5 / +6.6 ps; shift +25.9 / +16.5 / +6.6 ps |
| frozen ports, pins, pin order, outline, placement, clock tree | no change, the four new flops aside as the configuration's `except` lists them |
| `equiv` against the resynthesized patched RTL, `rtl` against the patched RTL | both passed |
| latency 32 on every crossing with the mask set and toggling | RTL, synthesized and final netlist, runs `mask` and `mask_resets` among the eleven (bench and gatesim) |
| CI within 20 minutes, with the ECO's bench | 11 min 56 s beside a detailed route, 6 passed (commit bcd095c) |

Open in release 1.2, besides what stays open from release 1.1 below:

- The ECO's new and rerouted wires were routed without the tree's non-default rule in force, so their spacing to the tree's nets is the LEF's, and sign-off does not judge the rule's spacing. The tree's wires kept their shapes but are marked TAPER in the database.
- No drawn mutant lies in the mask logic. It rests on the new bench runs, three broken copies of the RTL and the equivalence proofs.
- A decision due in the first reset cycle is in no bench case (design review M10).

Release 1.1 is signed off. It keeps the function, the frozen RTL (commit 1ee91e8), the outline, macros, pins, supply grid, modes and limits of release 1.0, and recovers the hold buffers and clock insertion that release 1.0 spent. The scan chains are ordered by clock branch, with a lock-up latch at each of the 112 crossings between branches, and the tree stage takes out the tree builder's delay buffers and balances every branch to one target. The run started from a fresh clone of commit 881e6e2 and an empty build folder with `make signoff RECORD=1`. Its first sign-off missed the clock slew limit on one flop and a fault's build stopped at a lock-up latch, so the clone moved to commit d8941ff and `make` rebuilt from the tree stage on (the placed database, whose inputs had not changed, stayed). The release run, `signoff run signoff/goldsinny_nnc.toml --release` on a clean checkout of the release commit b29c18f with that build, gives **SIGNOFF PASS**: 30 passed, the lock and the run's record included; not applicable: frozen, antenna, rebuilt, levels. The record is `runs/release_1_1.rst`, its figures are in `runs/signoff.csv`, and the trials that led to the flow are in `runs/tree_1_1.rst`.

Release 1.0's record is `runs/release_1_0.rst`. The repository holds no tag for any release, so each is named by its commit.

`signoff/pending` is empty: every target of release 1.1 is met. RTL freeze is at commit 1ee91e8, with the outline (die 199.692 x 133.920 um, 26,742.75 um2, core 197.532 x 131.760 um). From freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Targets of release 1.1, against release 1.0:

| target | release 1.0 | release 1.1 |
|---|---|---|
| hold buffers on scan links, tree stage (at most 433) | 4,332 | 94 (127 with global route) |
| hold buffers, tree stage and global route (at most 1,500) | 5,350 | 1,486 |
| standard cells in the final database (at most 55,400) | 58,863 | 55,003 |
| power at TT on the workload, total / standard cells (estimate; may not rise) | 68.70 / 12.89 mW | 68.13 / 12.302 mW |
| setup at SS, hold at SS and FF (not below release 1.0) | +8.6, +11.1, +6.0 ps | +9.8, +27.7, +6.4 ps |

Open, and not checked:

- The DRC deck ran on 56 of the die's 280 windows only. Antenna is not judged, as the ASAP7 technology LEF has no antenna rules.
- SRAM data, address and enable pins take 820 of the 1,486 hold buffers, against the fakeram model's 50 ps hold time. The table SRAMs of lanes 0 to 3 and the weight SRAM of half 0 are clocked 39 to 56 ps after the register mean, because their buffers hang on long branches of the register tree.
- The static IR drop on VSS is 2.35%, up from 1.78%, with its worst point at the BUFx12 that clocks a weight SRAM, which leaves the chip's grid 0.64% on that rail (estimate).
- Setup at SS has +9.9 ps of margin, and hold at FF +6.4 ps (release 1.3), which the block leaves for flat timing at the top.
- The detailed route is not known to repeat between machines at the same thread count, so a rerun's figures can differ by a few picoseconds. Its last iterations run on one thread. Run `release_1_3`, on a new machine, repeated release 1.1's route exactly.
- Figures that touch the SRAMs (timing through them, power and IR drop) rest on their typical-only views and are estimates.

| target | value | measured in `release_1_3`, `goldsinny_nnc` | `release_1_1` |
|---|---|---|---|
| core clock, setup at SS with OCV | 924 ps | WNS +9.9 ps in `func` at SS, +190.1 ps at FF; `shift` (10 ns shift clock) +4,178 ps at SS, from `scan_en` to a clock gate's test enable; TNS 0 in both modes (sign-off) | +9.8 ps at SS, +189.8 ps at FF; `shift` +4,667 ps, `scan_en` not timed |
| hold | 0 ps slack at SS and FF | WNS +27.5 ps at SS, +16.5 ps at TT, +6.4 ps at FF, both modes; TNS 0 (sign-off) | +27.7, +16.5, +6.4 ps |
| latency | at most 35 cycles, identical | 32 cycles on every crossing of the workload: RTL, synthesized and final netlist, each netlist from three random starts and from all ones (sign-off bench and gatesim) | the same |
| throughput | 27 cycles per decision | 27 (sign-off bench) | 27 |
| cells | about 52,000 | 51,529 synthesized (frozen RTL, H = 8); 55,006 standard cells after the tree, repairs and the scan enable hold ECO, 112 lock-up latches among them, with 4,060 taps and 10 SRAMs | 51,529; 55,003 |
| outline | 1.5:1, 52% starting utilization | die 199.692 x 133.920 um (26,743 um2, goal at most 26,743), core 197.532 x 131.760 um; 52.69% after placement repair, 54.46% before fill | the same |
| SLVT share | at most 25% of cells | 0.08% of 55,006 standard cells (own check, final database) | 0.08% |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | 7 stripes on 33.43% of M7 tracks; no signal or power shape on them in the routed database, and the hand-off LEF open there (own check) | the same |
| routing and DRC | no violation; ASAP7: no class beyond a stock block's | router 0 violations; DRC deck: 0 in the judged rules on 56 of 280 windows, 14,130 markers in rules that stock blocks break too; LVS clean (sign-off) | 0; 14,136 markers |
| antenna | none | not judged: the ASAP7 technology LEF has no antenna rules | not judged |
| static IR drop | at most 3% per rail | 1.73% VDD, 2.35% VSS, worst at the BUFx12 that clocks the weight SRAM of half 1 (estimate) | the same |
| slew | Liberty's limits, clock pins 60 ps at TT | no pin over its limit (sign-off electrical and clocks) | the same |
| power | reported on the workload | 68.13 mW on the workload at TT, of which 55.82 mW in the SRAMs and 1.37 mW leakage (estimate) | 68.13 mW |
| clock trees | axi_clk balanced to clk within 46.2 ps | port skew 20.8 ps in `func` (sign-off, limit 46.2), 60.9 ps in `shift` (limit 500), where the port registers of `scan_en` are every flop; own clock report axi_clk - clk +8.4 ps at SS, -1.7 ps at FF | 20.7 ps; +8.4, -1.7 ps |
| coverage | 90% of lines and branches | 100% of 402 lines and 119 branches (sign-off) | passed |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (sign-off) | passed |
| own checks | fail on a bad input | 10 planted faults, each caught by its check (sign-off faults) | 10 faults |

The size target of about 52,000 cells is measured by the synthesized count. The cell bound of the sign-off limits, 104,000, is a ceiling at twice that estimate, there to stop a runaway netlist.

The hand-off to the chip's top (GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDC of each mode) and what it leaves out are described in the integration notes (`doc/integration.rst`).

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA.
- Verilator 5 and Icarus Verilog.
- KLayout, which streams the GDS, and its Python module (`$PYTHON_EXE`) for the one-time reading of the hand-off GDS in `runs/handoff_reading/`.
- Python 3 (standard library only).
- ImageMagick `convert`, for the layout picture only.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the committed bench cases equal the model's output, runs `signoff run signoff/goldsinny_nnc.toml --only lock,design,bench,coverage,mutants`, applies the region mask patch to a copy and runs `signoff run signoff/goldsinny_nnc_mask.toml --only lock,design,bench` on it, runs the flow through detailed placement, runs `signoff run --early` on the placed database and holds the placed design to the floorplan and scan targets, each scan chain to one run per clock branch with a lock-up latch at every planned crossing among them. It prints `N passed, M failed` at the end.

Other targets:

| target | does |
|---|---|
| `make` | the flow through placement and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan-swap`, `place-global`, `scan-stitch`, `place-detail` | one stage and those before it; a stage reruns when the content of its inputs changes |
| `make cts`, `global-route`, `detail-route`, `eco`, `fill`, `final`, `gds` | the back-end stages, the same way; `DRT_ITERATIONS=N` ends the detailed route after its iteration N (0 is the first pass) |
| `make scan-en-hold` | the scan enable hold ECO on release 1.1's final database, through its GDS in `build/scan_en`: hold buffers and global route, detailed route, repair, fill, final database, each stage rerun when the content of its inputs changes |
| `make scan-en-paths` | the paths from `scan_en` at SS and FF by endpoint kind, with their worst setup and hold (`SCAN_EN_DB=` names a final folder, `SCAN_EN_SDC=` the constraints) |
| `make handoff` | the hand-off views of `build/scan_en` in `build/handoff`: GDS, LEF with the M7 stripes open, netlist, SPEF, Liberty of each mode at SS and at FF (one corner a session), SDC of each mode |
| `make region-mask` | the region mask ECO of release 1.2 through its GDS in `build/eco`: the patched sources (`make eco-source`), their synthesis (`eco-synth`), the ECO's cells and global route (`eco-grt`), detailed route (`eco-route`), then repair, fill and final database (`eco-final`) and GDS (`eco-gds`), each stage rerun when the content of its inputs changes |
| `make eco-handoff` | the hand-off views of release 1.2 in `build/eco/handoff` |
| `make eco-bench` | the patched testbench through `signoff run signoff/goldsinny_nnc_mask.toml --only lock,design,bench`, also run by CI |
| `make signoff` | everything above for both releases, then `signoff run` of `signoff/goldsinny_nnc.toml` and of `signoff/goldsinny_nnc_mask.toml` in both modes, with `make own-checks` on each database (`make eco-own-checks` for the ECO's, with the floorplan and scan check); `RECORD=1` renews `runs/signoff.csv` |
| `make bench` | the testbench through `signoff` |
| `make mutants` | coverage and mutants through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure: scan shift through every chain, four-state reset, SLVT share, M7 reservation, clock tree balance, on release 1.1's final database unless `OWN_ODB=` names another (`make signoff` names that of `build/scan_en`); each has a planted fault in `tests/faults/` that `signoff` runs |
| `make power-split` | the power of the last sign-off run, with the standard cells' share split into internal, switching and leakage power |
| `make picture` | the floorplan picture in `runs/`; `PICTURE_VIEW=routed` draws the wires by layer |

`build/` holds every result. It is not committed and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated bench cases |
| `flow/` | constraints by mode, synthesis configuration and the OpenROAD stages |
| `scripts/` | CI steps, floorplan and scan check, own sign-off checks, power split, layout picture |
| `eco/` | the region mask ECO of release 1.2 (the patch to the sources and the scripts on the routed database) and the scan enable hold ECO |
| `signoff/` | sign-off configurations of both releases, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
