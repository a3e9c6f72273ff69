# Goldsinny-NNC

Goldsinny-NNC is the neural cluster classifier of a Level-1 calorimeter trigger ASIC, one instance per calorimeter region. On every bunch crossing it takes 200 tower codes on eight lanes, calibrates them through per-lane tables, finds the highest local maximum among the central 3 x 3 positions and scores the 8 x 8 x 2 window around it with an 8-neuron hidden layer and an output neuron. A 48-bit decision leaves the east edge exactly 32 cycles after the last tower word. The block is hardened flat on ASAP7 at 1.082 GHz with about 52,000 standard cells and ten SRAM macros. Configuration is over AXI4-Lite on a synchronous half-rate clock.

![Placed layout, run place_h8_2](runs/layout.png)

The picture shows the placed design of run `place_h8_2`: table SRAMs in two rows in the western third, the weight SRAMs north and south in the centre with their pins facing the MAC array in the east, and the reserved M7 stripes as dotted vertical lines.

## Status

The block is **not signed off**. RTL, testbench, constraints and the flow through detailed placement are in place and run in CI. The clock trees are built and balanced and global routing has no overflow (runs `cts_3` and `route_2`, on the RTL of commit 57893d8). Detailed routing had not converged when this state was recorded (21,471 violations after its first pass), so fill, GDS, the hand-off views and the full `signoff` run are the next work, and the targets that need them are not measured yet. Figures before extraction are estimates.

| target | value | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 924 ps | WNS +72.0 ps placed with ideal clocks; +2.3 ps after the tree at global route (estimate, not signed off) | `place_h8_2`, 38c7a38; `route_2`, 61b772f |
| hold at FF | 0 ps slack | WNS +1.2 ps at global route (estimate, not signed off) | `route_2`, 61b772f |
| latency | at most 35 cycles, identical | 32 cycles on every crossing, RTL and synthesized netlist | bench `workload`, 665c5e0; `gatesim_synth`, 57893d8 |
| throughput | 27 cycles per decision | 27 (RTL) | bench `workload`, 665c5e0 |
| cells | about 52,000 | 51,513 synthesized, H = 8 | `place_h8`, a8ae9e9 |
| outline | 1.5:1, 52% starting utilization | core 197.5 x 131.8 um, 51.99% after scan swap | `place_h8_2`, 38c7a38 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `place_h8_2`, 38c7a38 |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | 7 stripes on 33.4% of M7 tracks, grid drawn, not routed | `place_h8_2`, 38c7a38 |
| static IR drop | at most 3% per rail | not run | |
| clock trees | axi_clk balanced to clk within 46 ps | mean insertion 357 and 379 ps at SS, 206 and 221 ps at FF (placement parasitics) | `cts_3`, 61b772f |
| coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, 665c5e0 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | `signoff --only mutants`, 665c5e0 |

Open items with their figures are listed in `signoff/pending`.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA.
- Verilator 5 and Icarus Verilog.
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
