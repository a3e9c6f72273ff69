# Goldsinny-NNC

Goldsinny-NNC is the neural cluster classifier of a Level-1 calorimeter trigger ASIC, one instance per calorimeter region. On every bunch crossing it takes 200 tower codes on eight lanes, calibrates them through per-lane tables, finds the highest local maximum among the central 3 x 3 positions and scores the 8 x 8 x 2 window around it with an 8-neuron hidden layer and an output neuron. A 48-bit decision leaves the east edge exactly 32 cycles after the last tower word. The block is hardened flat on ASAP7 at 1.082 GHz with about 52,000 standard cells and ten SRAM macros. Configuration is over AXI4-Lite on a synchronous half-rate clock.

![Routed layout after the router's first pass, run route_3](runs/layout.png)

The picture shows the database of run `route_3` after the detailed router's first pass: table SRAMs in two rows in the western third, the weight SRAMs north and south in the centre with their pins facing the MAC array in the east, and the wires by layer. It is not a clean route (16,756 markers).

## Status

The block is **not signed off**, and `make signoff` has not yet reached a verdict: the first full pass stopped in its ECO stage, ahead of fill, GDS, the hand-off views and the `signoff run`.

RTL freeze: the RTL is frozen at commit 1ee91e8 and the outline with it (die 199.692 x 133.920 um, 26,742.75 um2, core 197.532 x 131.760 um). From freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The first full pass (run record `route_3`) ran `make signoff RECORD=1 DRT_ITERATIONS=0` on the frozen RTL from synthesis on. Its detailed route was bounded to the router's first pass, because an unbounded route left 16,756 markers after 47 minutes and needed 11 minutes for a tenth of its second pass. Nearly half of the markers lie under the 14 M9 supply straps, where the grid's 1.2 um via stacks from the M2 rails take every M3 track; the rest lie in the dense band west of the weight SRAMs. The ECO stage then timed the routed database, repaired two hold misses and stopped in its reroute with DRT-1231. Converging the detailed route and the ECO's reroute is the next work (`route_3`, Not reached in this pass). All routed figures below come from this unfinished route and rest on the SRAMs' typical-only views, so they are estimates; figures before extraction are estimates too.

| target | value | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 924 ps | WNS +13.2 ps on the first-pass route with extracted parasitics (estimate, not signed off); +36.9 ps placed with ideal clocks | `route_3`, b4824e2 |
| hold | 0 ps slack at SS and FF | WNS -3.0 ps at FF (2 endpoints), -1.2 ps at SS (1 endpoint) on the first-pass route (estimate, not signed off) | `route_3`, b4824e2 |
| latency | at most 35 cycles, identical | 32 cycles on every crossing, RTL and synthesized netlist of the frozen RTL from four starts; routed netlist not run | bench `workload`, 1ee91e8; `signoff --only gatesim`, fe396eb |
| throughput | 27 cycles per decision | 27 (RTL) | bench `workload`, 665c5e0 |
| cells | about 52,000 | 51,529 synthesized (frozen RTL, H = 8); 62,408 after the tree and repair, with 5,138 hold buffers and 4,060 taps | `route_3`, b4824e2 |
| outline | 1.5:1, 52% starting utilization | frozen: die 199.692 x 133.920 um (26,742.75 um2), core 197.532 x 131.760 um; 52.00% after scan swap, 55.65% after global route | `route_3`, fe396eb |
| SLVT share | at most 25% of cells | 0.00% of 58,348 standard cells (own check, global-route database) | `route_3`, b4824e2 |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | 7 stripes on 33.43% of M7 tracks, no signal shape on them at global route (own check); routed database and LEF not checked | `route_3`, b4824e2 |
| routing and DRC | no violation | 16,756 markers after the router's first pass; DRC deck not run (no GDS) | `route_3`, b4824e2 |
| static IR drop | at most 3% per rail | not run | |
| power | reported on the workload | not run | |
| clock trees | axi_clk balanced to clk within 46 ps | axi_clk - clk +27.4 ps at SS, +17.8 ps at FF; mean insertion 432.9 and 460.3 ps at SS (own check, global-route database, placement parasitics) | `route_3`, b4824e2 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, 1ee91e8 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | `signoff --only mutants`, 1ee91e8 |

Open items with their figures are listed in `signoff/pending`.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA.
- Verilator 5 and Icarus Verilog.
- KLayout, which streams the GDS.
- Python 3 (standard library only).
- ImageMagick `convert`, for the layout picture only.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the committed bench cases equal the model's output, runs `signoff run signoff/goldsinny_nnc.toml --only lock,design,bench,coverage,mutants`, runs the flow through detailed placement, runs `signoff run --early` on the placed database and holds the placed design to the floorplan and scan targets. It prints `N passed, M failed` at the end.

Other targets:

| target | does |
|---|---|
| `make` | the flow through placement and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan-swap`, `place-global`, `scan-stitch`, `place-detail` | one stage and those before it; a stage reruns when the content of its inputs changes |
| `make cts`, `global-route`, `detail-route`, `eco`, `fill`, `final`, `gds` | the back-end stages, the same way; `DRT_ITERATIONS=N` ends the detailed route after its iteration N (0 is the first pass) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF with the M7 stripes open, netlist, SPEF, Liberty at SS and at FF (one corner a session), SDC of each mode |
| `make signoff` | everything above, then `signoff run signoff/goldsinny_nnc.toml` in both modes and `make own-checks`; `RECORD=1` renews `runs/signoff.csv` |
| `make bench` | the testbench through `signoff` |
| `make mutants` | coverage and mutants through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure: scan shift through every chain, four-state reset, SLVT share, M7 reservation, clock tree balance (`OWN_ODB=` names the database) |
| `make picture` | the layout picture in `runs/` |

`build/` holds every result. It is not committed and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated bench cases |
| `flow/` | constraints by mode, synthesis configuration and the OpenROAD stages |
| `scripts/` | CI steps, floorplan check, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
