# Goldsinny-NNC

Goldsinny-NNC is the neural cluster classifier of a Level-1 calorimeter trigger ASIC, one instance per calorimeter region. On every bunch crossing it takes 200 tower codes on eight lanes, calibrates them through per-lane tables, finds the highest local maximum among the central 3 x 3 positions and scores the 8 x 8 x 2 window around it with an 8-neuron hidden layer and an output neuron. A 48-bit decision leaves the east edge exactly 32 cycles after the last tower word. The block is hardened flat on ASAP7 at 1.082 GHz with about 52,000 standard cells and ten SRAM macros. Configuration is over AXI4-Lite on a synchronous half-rate clock.

![Routed layout of run route_6](runs/layout.png)

The picture shows the final database of run `route_6`, routed clean by the detailed router: table SRAMs in two rows in the western third, the weight SRAMs north and south in the centre with their pins facing the MAC array in the east, and the wires by layer.

## Status

`make signoff RECORD=1`, run from synthesis to a verdict in both modes (`func` and `shift`) with an empty build folder, gives **SIGNOFF PASS** in run `route_6` (commit 3f4f34f): 28 checks pass, and frozen, antenna, rebuilt, levels, faults and record are not applicable. The project's own checks pass too: scan shift through all eight chains, the four-state reset run, the SLVT share, the M7 reservation in the routed design and the hand-off LEF, and the clock tree balance. The earlier run `route_5` (commit 9fa1c7a) reached SIGNOFF PASS the same way from a fresh clone, with hold at FF +3.2 ps; `route_6` leaves at least 6 ps of hold at every corner for flat timing at the top.

One item stays in `signoff/pending`: the locked limits plan 104,000 cells, twice the specified about 52,000, so the size check would not catch a design twice too large. The design synthesizes to 51,529 cells.

Not checked: the DRC deck ran on 56 of the die's 280 windows only; antenna is not judged, as the ASAP7 technology LEF has no antenna rules. The setup margin at SS is +8.0 ps. The detailed route is not repeatable from machine to machine at the same thread count, so a rerun's figures can differ by a few picoseconds (`route_5` and `route_6` ran the same scripts up to the ECO).

RTL freeze: the RTL is frozen at commit 1ee91e8 and the outline with it (die 199.692 x 133.920 um, 26,742.75 um2, core 197.532 x 131.760 um). From freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Figures from `route_6` come from the routed, extracted design, and rest on the SRAMs' typical-only views, so those that touch the SRAMs (timing through them, power and IR drop) are estimates.

| target | value | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 924 ps | WNS +8.0 ps in `func` at SS, +192.6 ps at FF; `shift` (10 ns shift clock) +4,668 ps at SS; TNS 0 in both modes (sign-off) | `route_6`, 3f4f34f |
| hold | 0 ps slack at SS and FF | WNS +9.6 ps at SS, +8.6 ps at TT, +6.1 ps at FF, both modes; TNS 0 (sign-off) | `route_6`, 3f4f34f |
| latency | at most 35 cycles, identical | 32 cycles on every crossing: RTL, synthesized and final netlist, from three random starts and from all ones | `signoff` bench and gatesim, `route_6`, 3f4f34f |
| throughput | 27 cycles per decision | 27 | `signoff` bench, `route_6`, 3f4f34f |
| cells | about 52,000 | 51,529 synthesized (frozen RTL, H = 8); 58,860 standard cells after the tree and repairs, with 4,060 taps and 10 SRAMs | `route_6`, 3f4f34f |
| outline | 1.5:1, 52% starting utilization | die 199.692 x 133.920 um (26,742.75 um2), core 197.532 x 131.760 um; 52.57% after placement repair, 55.93% before fill | `route_6`, 3f4f34f |
| SLVT share | at most 25% of cells | 0.01% of 58,860 standard cells (own check, final database) | `route_6`, 3f4f34f |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | 7 stripes on 33.43% of M7 tracks; no signal or power shape on them in the routed database, and the hand-off LEF open there (own check) | `route_6`, 3f4f34f |
| routing and DRC | no violation; ASAP7: no class beyond a stock block's | router 0 violations; DRC deck: 0 in the judged rules on 56 of 280 windows, 14,006 markers in 16 rules that stock blocks break too; LVS clean (sign-off) | `route_6`, 3f4f34f |
| antenna | none | not judged: the ASAP7 technology LEF has no antenna rules | `route_6`, 3f4f34f |
| static IR drop | at most 3% per rail | 1.69% VDD, 1.78% VSS, worst at the table SRAMs (estimate) | `route_6`, 3f4f34f |
| slew | Liberty's limits | no pin over its limit (sign-off electrical) | `route_6`, 3f4f34f |
| power | reported on the workload | 68.7 mW on the workload, of which 55.8 mW in the SRAMs and 1.37 mW leakage (estimate) | `route_6`, 3f4f34f |
| clock trees | axi_clk balanced to clk within 46.2 ps | port skew 39.5 ps (sign-off, limit 46.2); own clock report axi_clk - clk +33.3 ps at SS, +25.9 ps at FF | `route_6`, 3f4f34f |
| coverage | 90% of lines and branches | passed in sign-off (3 of 3 items) | `signoff` coverage, `route_6`, 3f4f34f |
| mutants | 85% of 30, 70% of 20 in control | passed in sign-off (2 of 2 items) | `signoff` mutants, `route_6`, 3f4f34f |

Open items with their figures are listed in `signoff/pending`. The run record `runs/route_6.rst` gives the tool's lines, and `runs/signoff.csv` the figures of the recorded run.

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
