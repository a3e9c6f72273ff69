# Goldsinny-NNC

Goldsinny-NNC is the neural cluster classifier of a Level-1 calorimeter trigger ASIC, one instance per calorimeter region. On every bunch crossing it takes 200 tower codes on eight lanes, calibrates them through per-lane tables, finds the highest local maximum among the central 3 x 3 positions and scores the 8 x 8 x 2 window around it with an 8-neuron hidden layer and an output neuron. A 48-bit decision leaves the east edge exactly 32 cycles after the last tower word. The block is hardened flat on ASAP7 at 1.082 GHz with about 52,000 standard cells and ten SRAM macros. Configuration is over AXI4-Lite on a synchronous half-rate clock.

![Floorplan of release 1.0, run release_1_0](runs/layout.png)

The picture is the final database of run `release_1_0`: the eight table SRAMs (T0 to T7) in two rows in the western third, the two weight SRAMs north and south in the centre with their pins facing the MAC array in the east, the standard cells in grey, the seven M7 stripes kept free for the chip's trigger buses in blue, and the pin groups by edge. The routed view, wires by layer, is `runs/layout_routed.png`.

## Release 1.0

Release 1.0 is signed off. `make signoff RECORD=1`, from a fresh clone and an empty build folder, gives **SIGNOFF PASS** in both modes (`func` and `shift`) in run `release_1_0`: 29 checks pass, faults and goals (the frozen outline among them) included, and frozen, antenna, rebuilt, levels and record are not applicable. The flow stages ran at commit 13c8aa6 and the sign-off at b15fe7f, which changes no input of a flow stage. The project's own checks pass, and each of them is seen to fail on a planted fault. The release run, `signoff run signoff/goldsinny_nnc.toml --release` on a clean checkout of the release commit aa09f1e (tag `v1.0`) with that build, gives **SIGNOFF PASS**: 30 passed, the run's record included; not applicable: frozen, antenna, rebuilt, levels. Every figure in the table comes from run `release_1_0`; its record is `runs/release_1_0.rst` and its figures are in `runs/signoff.csv`.

`signoff/pending` is empty. RTL freeze is at commit 1ee91e8, with the outline (die 199.692 x 133.920 um, 26,742.75 um2, core 197.532 x 131.760 um). From freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Open, and not checked:

- The DRC deck ran on 56 of the die's 280 windows only. Antenna is not judged, as the ASAP7 technology LEF has no antenna rules.
- Setup at SS has +8.6 ps of margin, and hold at FF +6.0 ps, which the block leaves for flat timing at the top.
- Hold repair puts 4,284 of its 5,276 buffers on scan links between clock branches. The chain order and the trees stay as they are for this release.
- One tie cell and two buffers on unread address bits drive nothing.
- The detailed route does not repeat between machines at the same thread count, so a rerun's figures can differ by a few picoseconds.
- Figures that touch the SRAMs (timing through them, power and IR drop) rest on their typical-only views and are estimates.

| target | value | measured in `release_1_0` |
|---|---|---|
| core clock, setup at SS with OCV | 924 ps | WNS +8.6 ps in `func` at SS, +189.5 ps at FF; `shift` (10 ns shift clock) +4,666 ps at SS; TNS 0 in both modes (sign-off) |
| hold | 0 ps slack at SS and FF | WNS +11.1 ps at SS, +10.7 ps at TT, +6.0 ps at FF, both modes; TNS 0 (sign-off) |
| latency | at most 35 cycles, identical | 32 cycles on every crossing of the workload: RTL, synthesized and final netlist, each netlist from three random starts and from all ones (sign-off bench and gatesim) |
| throughput | 27 cycles per decision | 27 (sign-off bench) |
| cells | about 52,000 | 51,529 synthesized (frozen RTL, H = 8); 58,863 standard cells after the tree and repairs, with 4,060 taps and 10 SRAMs |
| outline | 1.5:1, 52% starting utilization | die 199.692 x 133.920 um (26,743 um2, goal at most 26,743), core 197.532 x 131.760 um; 52.57% after placement repair, 55.93% before fill |
| SLVT share | at most 25% of cells | 0.01% of 58,863 standard cells (own check, final database) |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | 7 stripes on 33.43% of M7 tracks; no signal or power shape on them in the routed database, and the hand-off LEF open there (own check) |
| routing and DRC | no violation; ASAP7: no class beyond a stock block's | router 0 violations; DRC deck: 0 in the judged rules on 56 of 280 windows, 13,920 markers in 17 rules that stock blocks break too; LVS clean (sign-off) |
| antenna | none | not judged: the ASAP7 technology LEF has no antenna rules |
| static IR drop | at most 3% per rail | 1.69% VDD, 1.78% VSS, worst at the table SRAMs (estimate) |
| slew | Liberty's limits | no pin over its limit (sign-off electrical) |
| power | reported on the workload | 68.7 mW on the workload at TT, of which 55.8 mW in the SRAMs and 1.37 mW leakage (estimate) |
| clock trees | axi_clk balanced to clk within 46.2 ps | port skew 39.7 ps (sign-off, limit 46.2); own clock report axi_clk - clk +32.5 ps at SS, +25.2 ps at FF |
| coverage | 90% of lines and branches | passed in sign-off (3 of 3 items) |
| mutants | 85% of 30, 70% of 20 in control | passed in sign-off (2 of 2 items) |
| own checks | fail on a bad input | 9 planted faults, each caught by its check (sign-off faults) |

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
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure: scan shift through every chain, four-state reset, SLVT share, M7 reservation, clock tree balance (`OWN_ODB=` names the database); each has a planted fault in `tests/faults/` that `signoff` runs |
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
| `scripts/` | CI steps, floorplan check, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
