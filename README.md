# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

![Routed engine, top-route-5 before its ECO](doc/images/wge_routed.png)

## Status

The design is **not signed off**. Both levels are built at full size and
routed to GDS. The lane is signed off. The top's last full sign-off run is
that of top-route-4 (SIGNOFF FAIL: hold short by 0.9 ps at SS and 1.2 ps at
FF at one scan-in endpoint each, three pins 12 ps over the slew limit, and
the record row). Top-route-5 is routed with the rows under the drain port
fed from M5, which cut the static drop to 1.36% (VDD) and 1.61% (VSS). Its
ECO stage, which repairs setup, hold and slew on the routed database, had
not finished routing when these files were written: the router stopped
twice with DRT-1231 at pins the ECO had not touched, and its third
attempt, which routes every signal net again, passed the point of both
stops but stalled at about 2,250 router markers and had not finished when
these files were written. `signoff/pending` lists the open items with
the figures of top-route-5 before its ECO. Lane figures come from the
lane's runs of commit 00b32aa; top-route-4 figures from the flow of commit
f47104d and the ECO stage of commit 4cca584; top-route-5 figures from the
flow of commit 67a7755. `runs/README.rst` names the run of each figure.

The status of each level and area of work is given in the table below.

| Item | State | Figure (run) |
|---|---|---|
| Lane `wge_lane` | **closed**: SIGNOFF PASS, 28 checks passed | setup +6.5 ps at SS, hold +6.8 ps at FF, both modes (lane-route-3) |
| Top `wge`, full run | **open**: SIGNOFF FAIL; 22 checks pass, among them drc, lvs, ir, routing, crossings, equiv, clocks and power | setup +0.1 ps at SS; hold -0.9 ps at SS and -1.2 ps at FF, one endpoint each; slew 0.332 ns on 3 pins at SS (top-route-4) |
| Top `wge`, latest layout | **open**: ir and clocks pass; slack and electrical fail before the ECO | setup -12.9 ps at SS (2 `drn_ready` paths); hold -3.3 ps (func FF) and -7.0 ps (shift FF) at scan-in pins; slew 0.341 ns on 2 pins (top-route-5 before its ECO, `--only ir,slack,electrical,clocks`) |
| Top ECO | **open**: repairs found (26 slew buffers, 8 setup and 5 hold fixes), routing not finished: DRT-1231 twice, then a full reroute from the guides | top-route-5, `runs/wge_fourth_route.rst` |
| Function | closed at both levels: bench, coverage, mutants | top 99.8% lines, 99.2% branches; lane 99.7% lines, 98.7% branches |
| Flat timing across levels | open: func hold -0.9 ps at SS and -1.2 ps at FF (one endpoint each, as in the hierarchical run), func setup +8.8 ps at SS; shift passes (hold +33.4 ps SS, +12.9 ps FF); not run on top-route-5 | `make flat-sta` on top-route-4, `runs/wge/flat_sta.txt` |
| Static IR drop | signoff's ir check passes at both levels; the project's share check fails: top 1.36% (VDD) and 1.61% (VSS) against a 1.2% share, the VSS figure at the two clock buffers beside the `clk` pin, whose M4 pin displaces the rail's via stack; worst points stacked with the lane's: 2.80% and 3.03% | top-route-5 before its ECO; lane 1.44% and 1.42% |
| Sensor rail | closed: 0.04% (VDD_SNS) and 0.49% (VSS_SNS); LVS passes | top-route-4 (drop also top-route-5) |
| Top clock skew | clocks check passes; clk registers at 454 to 563 ps at SS (top-route-5 final report); 94.8 ps across both levels (top-route-4) | top-route-5, flat timing of top-route-4 |
| Scan | chains stitched at both levels, no chain through a synchroniser's first stage (crossings passes); lane flush passes; top flush passes on the routed netlist of top-route-4 (25 min, outside CI) | `scripts/scan_flush.sh`, top-route-4 |

## Targets against results

Each target of the requirements is listed with its measured value.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | lane met (+6.5 ps setup, +6.8 ps hold); top-route-4 setup +0.1 ps, hold -0.9 ps at SS and -1.2 ps at FF (one endpoint each); top-route-5 before its ECO setup -12.9 ps | lane-route-3; top-route-4; top-route-5 |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` |
| Lane size | about 24,000 cells, 6 regfiles | 20,619 synthesised, 24,627 placed after repair, tree and hold buffers | lane-route-3 |
| Top size | about 14,000 cells, no SRAM | 18,733 synthesised (ceiling 28,000), 30,410 after tree, hold and routing repair (7,704 hold buffers at a 15 ps margin) | top-route-4 |
| Lane utilisation | 52% | 51.2% | lane-route-3 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on top-place-1 |
| SLVT share | at most 35% | 14.0% of the engine's placed cells | `scripts/slvt_share.tcl` |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-3; top-route-4 |
| Static IR drop | lane 1.8% and top 1.2% of the 3% core share, 2% sensor rail | lane 1.44%; top 1.36% VDD, 1.61% VSS (share not met; stacked worst points 2.80% and 3.03%); sensor rail 0.49% | lane-route-3; top-route-5 before its ECO; `scripts/ir_shares.py` |
| Sensor rail | reaches only the sensor and its two pads | grid and LVS checks pass | top-route-4 |
| Power | not specified | 419.6 mW for the engine in `test=workload` (lanes counted from their own runs) | top-route-4 |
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
| `make top` | the top from RTL to GDS (`build/wge/`), about two hours on 8 threads to the final report, then the ECO stage (`make top-eco`), which in top-route-5 ran over an hour |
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
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own measurements (floorplan targets, SLVT share, channels, IR shares, scan flush, four-state reset, flat timing) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | table and records of the runs |
