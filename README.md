# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

![Routed engine](doc/images/wge_routed.png)

## Status

The design is **not signed off**. Both levels are built at full size and
routed to GDS. The lane is signed off; the top's first whole sign-off run
fails on the items listed in `signoff/pending`. Figures come from the lane's
runs of commit 00b32aa and the top's run top-route-3 (flow of commit b6ff498,
final report from a38d3dc); `runs/README.rst` names the run of each figure.

The status of each level and area of work is given in the table below.

| Item | State | Figure (run) |
|---|---|---|
| Lane `wge_lane` | **closed**: SIGNOFF PASS, 28 checks passed | setup +6.5 ps at SS, hold +6.8 ps at FF, both modes (lane-route-3) |
| Top `wge` | **open**: routed with no DRC marker, GDS merged with the lanes; SIGNOFF FAIL | setup +18.0 ps at SS; hold -12.8 ps at FF (57 endpoints on scan-in pins) (top-route-3) |
| Engine sign-off | **open**: hold, scan-in slew (72 pins), a lockup latch behind a reset synchroniser, stitched lane scan inputs in equivalence, sensor-rail opens in the GDS, static drop; see `signoff/pending` | top-route-3 |
| Function | closed at both levels: bench, coverage, mutants | top 99.8% lines, 99.2% branches; lane 99.7% lines, 98.7% branches |
| Flat timing across levels | open: func hold -15.1 ps at FF (89 endpoints), setup +8.9 ps at SS; 2,591 drivers without parasitics not traced | `make flat-sta`, `runs/wge/flat_sta.txt` |
| Stacked IR drop and sensor-rail drop | open: top 7.33% (VDD) and 8.32% (VSS) at the lanes' supply points against a 1.2% share; sensor rail 0.04% | top-route-3; lane 1.44% |
| Top clock skew | clocks check passes; registers at 482 to 561 ps at SS, 91.4 ps across both levels | top-route-3, flat timing |
| Scan | chains stitched at both levels; lane flush passes; top flush passes on the placed netlist (25 min, outside CI) | `scripts/scan_flush.sh` |

## Targets against results

Each target of the requirements is listed with its measured value.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | lane met (+6.5 ps setup, +6.8 ps hold); top setup +18.0 ps, hold -12.8 ps at FF | lane-route-3; top-route-3 |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` |
| Lane size | about 24,000 cells, 6 regfiles | 20,619 synthesised, 24,627 placed after repair, tree and hold buffers | lane-route-3 |
| Top size | about 14,000 cells, no SRAM | 18,733 synthesised (ceiling 28,000), 26,190 after tree, hold and routing repair | top-route-3 |
| Lane utilisation | 52% | 51.2% | lane-route-3 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on top-place-1 |
| SLVT share | at most 35% | 14.0% of the engine's placed cells | `scripts/slvt_share.tcl` |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-3; top-route-3 |
| Static IR drop | lane 1.8% and top 1.2% of the 3% core share, 2% sensor rail | lane 1.44%; top 7.33% VDD, 8.32% VSS (not met); sensor rail 0.04% | lane-route-3; top-route-3 |
| Sensor rail | reaches only the sensor and its two pads | grid check passes; open in the GDS, where the sensor has no M6 pins | top-route-3 |
| Power | not specified | 419.8 mW for the engine in `test=workload` (lanes counted from their own runs) | top-route-3 |
| Clock uncertainty, derates, port budgets | 32/10 ps, 5% (10% typical-only), 430/480/530 ps, 4.5 ns | met by the early checks at both levels | `make ci` |

## Build and test

The flow needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through placement, `signoff run --early` at both levels, and the floorplan, scan, SLVT, channel and four-state checks |
| `make bench` | both testbenches on the RTL with Verilator |
| `make lane` | the lane from RTL to GDS and its views (`build/wge_lane/`) |
| `make top` | the top from RTL to GDS (`build/wge/`), about 80 minutes on 12 threads |
| `make signoff` | rebuilds both levels and runs the full `signoff run` on each, then the project's own checks |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels after `make signoff` |
| `make check-demos` | shows each of the project's own checks failing on its bad input |

`make ci` takes about 30 minutes on 8 cores. `build/` may be a link to a scratch folder; every result is rebuilt from the
committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `views/` | models of the register files, and the sensor's LEF, Liberty and model |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tb/`, `tests/` | testbenches, generated vectors and the checks' test inputs |
| `sdc/` | constraints by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts (no ECO stage yet) |
| `scripts/` | the project's own measurements (floorplan targets, SLVT share, channels, IR shares, scan flush, four-state reset, flat timing) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | table and records of the runs |
