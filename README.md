# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

![Routed engine, top-route-6](doc/images/wge_routed.png)

## Status

Both levels are built at full size, routed to GDS and **signed off**:
`signoff run` gives SIGNOFF PASS for the lane (lane-route-3, commit
00b32aa) and for the top (top-route-6, the flow and ECO stage of commit
e0fb1bf). `signoff/pending` holds no row. One budget of the project's own
is not met: the top's share of the static drop. The requirement's 3% per
core rail, with the lane's and the top's worst points added, is met (2.80%
VDD, 2.92% VSS), but the top's own 1.36% (VDD) and 1.49% (VSS) exceed the
1.2% share that the specification gives it. Mutant survivors are listed
under the table. `runs/README.rst` names the run of each figure.

The status of each level and area of work is given in the table below.

| Item | State | Figure (run) |
|---|---|---|
| Lane `wge_lane` | **closed**: SIGNOFF PASS, 28 checks passed | setup +6.5 ps at SS, hold +6.8 ps at FF, both modes (lane-route-3) |
| Top `wge` | **closed**: SIGNOFF PASS, 29 checks passed | setup +13.4 ps at SS, hold +3.7 ps at FF, both modes; 30,413 cells (top-route-6) |
| Top ECO stage | closed: setup, hold and slew repair on the routed top, routed in one attempt with no marker | top-route-5 and top-route-6, `runs/wge_fifth_route.rst` |
| Function | closed at both levels: bench, coverage, mutants | top 99.8% lines, 99.2% branches; lane 99.7% lines, 98.7% branches |
| Flat timing across levels | closed: func setup +13.9 ps at SS; func hold +6.5 ps (SS) and +0.2 ps (FF, `opd_data[9]` into the gradient compressor); shift hold +37.8 ps (SS) and +12.4 ps (FF); TNS 0 throughout | `make flat-sta` on top-route-6, `runs/wge_route6/flat_sta.txt` |
| Static IR drop | signoff's ir check passes at both levels; stacked worst points 2.80% (VDD) and 2.92% (VSS) pass; **open**: the top's own 1.36% and 1.49% exceed its 1.2% share (worst points at lane 1's and lane 7's supply pins) | top-route-6, `scripts/ir_shares.py`; lane 1.44% and 1.42% |
| Sensor rail | closed: 0.04% (VDD_SNS) and 0.49% (VSS_SNS); LVS passes | top-route-6 |
| Top clock skew | clocks check passes; clk registers at 485.6 to 566.3 ps at SS (final report), port skew 44.9 ps (limit 53.3 ps), 96.1 ps across both levels (flat timing) | top-route-6 |
| Scan | chains stitched at both levels, no chain through a synchroniser's first stage (crossings passes); lane flush passes; top flush passes on the routed netlist of top-route-6 (25 min, outside CI) | `scripts/scan_flush.sh`, top-route-6 |

Mutant survivors: with the directed vectors of commit e705fb3 (hazards
and numerics cases of both benches), `signoff run --only
bench,coverage,mutants` catches 30 of 30 and 20 of 20 at the top and 29 of
30 and 18 of 20 at the lane. Three lane mutants survive, and a reading
of the RTL found no output that they change: bank 2's drain read at the columns
of another pair of the group (`wge_lane_crossbar.sv`, `drain_bank ==
2'(b)`, which reads the same unwritten word), the stream buffer's read
enable held high (`wge_lane_act_loader.sv`, `window_rd_en || load_read`,
reads whose data nothing takes) and the hazard compare against the stage
two cycles back at window entry 4 (`wge_lane_matcher.sv`, line 138, a case
that a token's first group, always at offset 0, never reaches). This is
from reading, not from a proof. The full sign-off runs above used the
benches before these vectors.

## Targets against results

Each target of the requirements is listed with its measured value.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | met at both levels: lane +6.5 ps setup, +6.8 ps hold; top +13.4 ps setup at SS, hold +17.3 ps at SS and +3.7 ps at FF | lane-route-3; top-route-6 |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` |
| Lane size | about 24,000 cells, 6 regfiles | 20,619 synthesised, 24,627 placed after repair, tree and hold buffers | lane-route-3 |
| Top size | about 14,000 cells, no SRAM | 18,733 synthesised (ceiling 28,000), 30,413 after tree, hold, routing and ECO repair (7,810 hold buffers from the tree's repair) | top-route-6 |
| Lane utilisation | 52% | 51.2% | lane-route-3 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on top-place-1 |
| SLVT share | at most 35% | 14.0% of the engine's placed cells | `scripts/slvt_share.tcl` |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-3; top-route-6 |
| Static IR drop | 3% per core rail, lane and top added (the specification's shares: lane 1.8%, top 1.2%); 2% sensor rail | stacked 2.80% VDD, 2.92% VSS (met); lane 1.44%, 1.42% (share met); top 1.36%, 1.49% (share not met); sensor rail 0.49% | lane-route-3; top-route-6; `scripts/ir_shares.py` |
| Sensor rail | reaches only the sensor and its two pads | grid and LVS checks pass | top-route-6 |
| Power | not specified | 419.7 mW for the engine in `test=workload` (lanes counted from their own runs) | top-route-6 |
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
| `make top` | the top from RTL to GDS (`build/wge/`), about two hours on 8 threads to the final report, then the ECO stage (`make top-eco`, about 30 minutes in top-route-6) |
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
