# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

<img src="doc/images/wge_routed.png" alt="Routed engine, top-route-9" width="480">

## Sign-off

The engine is signed off at commit e6f0e0f. On 2026-12-25, `make signoff`
rebuilt both levels from a fresh clone with an empty `build/` (lane-route-8
and top-route-9), ran `signoff run` on each and then every project check,
and ended with status 0. No committed file was edited during the run; the
run itself rewrote the routed picture and, with `--record`, `runs/signoff.csv`.

    SIGNOFF PASS wge_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels meet their die-area goals, and every project script passes,
`scripts/ir_shares.py` included (8 of 8). `lock` is not applicable in a
clone outside the project folder. The release runs (`signoff run
--release`, commit f4cc8c7, records only since e6f0e0f) compare it and the
recorded figures:

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`runs/wge_seventh_route.rst` gives the run's timeline, figures and
checks. Excerpts are in `runs/wge_route9/` and `runs/wge_lane_route8/`.
`make handoff-collect` wrote the hand-off views from these builds; the
integration notes list them (`doc/integration.rst`).

Release 1.0 is commit e6f0e0f, the commit at which `make signoff` passes
at both levels with every project check. It is rebuilt by `git checkout
e6f0e0f` in a clean clone with an empty `build/`, then `make signoff`. A
rebuild of 76d4400, which has the RTL, constraints and flow of e6f0e0f,
repeated the lane exactly, but the top's summaries from detailed routing
on and its figures differed (setup +16.4 ps at SS against +22.1 ps;
`runs/release_1_1.rst`, section 2). The build before it, commit 6fdceb7
(lane-route-7 and top-route-8, `runs/release_1_0.rst`), passed sign-off at
both levels but missed the top's VSS drop share (1.245% against 1.2%).
Commit e6f0e0f changes only the top's M9 straps and their bump feed
points. Lane-route-8 has the same database as lane-route-7.

The RTL is frozen as of commit f60a6c0. Each later RTL change names its
reason in its commit message: two lane changes, one from a path report and
one from a failing reset test.

### Closed and open

| Item | State | Figure (run) |
|---|---|---|
| Lane `wge_lane` | **SIGNOFF PASS** (`make signoff`; release run PASS, 29 checks with lock and record) | setup +9.3 ps at SS, hold +5.7 ps at FF, both modes; 23,132 cells, 1,722 hold buffers (7.4%) (lane-route-8) |
| Top `wge` | **SIGNOFF PASS**, 28 checks (`make signoff`); release run PASS, 30 checks with lock and record | setup +22.1 ps at SS; hold +13.3 ps at SS and +4.8 ps at FF (func), +7.5 ps at SS (shift); clk port skew 28.2 ps (limit 53.3); worst clock slew 33.0 ps (limit 60); 24,708 cells (top-route-9) |
| ECO stages | closed at both levels: setup, hold and slew repair on the routed database, routed to 0 markers | lane-route-8, top-route-9 |
| Function | closed at both levels: bench, coverage, mutants; lane reset at its minimum length from random states; top resets at each cycle of a register transfer; sensor capture phase checked in every top run | top 16 bench items, lane 11 (sign-off) |
| Lane mutant survivors | closed: each of the three is proved equivalent to the design (`make formal-lane`, 4 proofs pass in 34 min) | `runs/formal_lane.txt` |
| Flat timing across levels | checks pass: func setup +9.3 ps at SS; hold +20.5 ps (SS) and +4.8 ps (FF) in func, +18.2 and +4.8 ps in shift, TNS 0; worst hold through a lane pin +13.5 ps at FF; **aim of +5 ps at FF missed by 0.2 ps** on the top's own path `u_grad_compressor.out_word[8]` into `u_foot5.grd_data[8]`; clk spread across both levels 111.3 ps at SS | `make flat-sta` on top-route-9 and lane-route-8 |
| Static IR drop | closed: sign-off's ir check passes at both levels; lane 1.688% and 1.629% (share 1.8%); top 1.103% and 1.178% (share 1.2%); stacked 2.791% and 2.807% (at most 3%); sensor rail 0.04% and 0.49% | lane-route-8, top-route-9, `scripts/ir_shares.py` |
| Hold repair volume | lane 7.4% of cells (aim 10% met); **top 11.8%** (2,909 hold buffers; aim missed). Cause traced: 55% sit on scan hops that share a clock gate, buffered only for the 15 ps margin. A scratch experiment that repairs the scan inputs at 5 ps cut the tree stage's hold buffers from 2,416 to 1,008; it is not in the signed-off flow | top-route-9; `runs/wge_seventh_route.rst`, section 6 |
| Top clock spread | **aim missed**: clk registers spread 97.5 ps at SS against an aim of 50 ps. Cause traced: one register on a trunk net that the balance step cannot delay (37 ps), and the placement estimate's error, which differs by subtree. The same experiment gave 57.0 ps on its routed layout (the spread includes the compressors' intended 30 ps offset) | top-route-9; `runs/wge_seventh_route.rst`, section 6 |
| Scan | chains reordered behind the tree by clock-gate group at both levels; flush passes at both levels on the final layouts | `scripts/scan_flush.sh` on lane-route-8 and top-route-9 |
| Hand-off | collected, 65 files with a manifest: engine GDS (one top cell, 8 lanes), LEF, Liberty at three corners, hand-off SDC per level, mode and corner (all 12 within 0.001 ps of sign-off), lane and sensor views, flat timing reports, lane budgets (interface specification, 9.5). **The engine Liberty's clk tree arcs are the wrong way round** (min 402.8 ps, max 297.4 ps at SS): the model writer takes the latest sink with a lane's internal tree latency but writes only its pin part. The integration notes give the arrivals to use | `make handoff-collect` on lane-route-8 and top-route-9 |

Open items:

* Two of the new proof invariants of `hazard_entry` (a group in the
  matcher's first two stages from another row has age 0 or at most 1)
  and one of `act_headers` (a held slot has all its words) were not seen
  failing on a bad input (the last one's bad-input run timed out). `act_headers`
  takes 1,879 s against its 3,600 s time-out.
* The sensor capture check infers each capture from the ports (the
  throttle request three edges after the 15th clk edge, and the status
  bits). It cannot look at the capture registers, because sign-off's
  design check keeps the bench from reaching them.
* `cnv_clk` reaches the sensor's EN and SEL registers about 200 ps after
  `clk` reaches the registers that feed them.
  * The ECO checks their hold at SS and adds delay buffers if needed;
    top-route-9 needed none.
  * Its repair leaves paths into and out of the divided clocks out,
    because a session with both corners gives a divided clock the slow
    latency at FF.
* The flow times new ECO nets without wire parasitics (EST-0027); the
  sign-off run confirms them.
* A `signoff run --only ir` of the top with its output outside
  `build/signoff` gave the lanes no power and no note. The full runs here
  read the lane's power from its own run.

## Targets against results

Each target of the requirements is listed with its measured value, from `make signoff` at e6f0e0f (lane-route-8, top-route-9).

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | lane +9.3 ps setup, +5.7 ps hold at FF; top +22.1 ps setup at SS, hold +13.3 ps at SS and +4.8 ps at FF; flat +9.3 ps setup at SS, +4.8 ps hold at FF | lane-route-8; top-route-9; `make flat-sta` |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` (sign-off run of top-route-9) |
| Lane size | about 24,000 cells, 6 regfiles | 20,158 synthesised, 23,132 after repair, tree, hold buffers and ECO | lane-route-8 |
| Top size | about 14,000 cells, no SRAM | 18,733 synthesised, 24,708 after tree, hold, routing and ECO repair (2,909 hold buffers) | top-route-9 |
| Engine size | about 206,000 cells, 48 SRAMs | 209,764 logic cells, 48 register files | `scripts/slvt_share.tcl` on the final layouts |
| Lane utilisation | 52% | 49.8% (the outline was set at 52%; see the note below the table) | lane-route-8 |
| Outline | L of 517.914 x 252.720 um (at most 130,900 um2), lane 90.72 x 106.92 um (at most 9,700 um2) | 130,887 um2 and 9,699.8 um2 (goals met) | lane-route-8; top-route-9 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on the final layout of top-route-9 |
| SLVT share | at most 35% | 12.2% of the engine's final cells (top 11.4%, lane 12.3%) | `scripts/slvt_share.tcl` on the final layouts |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` on the final layouts |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-8; top-route-9 |
| Static IR drop | 3% per core rail, lane and top added (the specification's shares: lane 1.8%, top 1.2%); 2% sensor rail | stacked 2.791% VDD, 2.807% VSS; lane 1.688%, 1.629%; top 1.103%, 1.178% (all shares met); sensor rail 0.49% | lane-route-8; top-route-9; `scripts/ir_shares.py` |
| Sensor rail | reaches only the sensor and its two pads | grid and LVS checks pass | top-route-9 |
| Power | not specified | 420.4 mW for the engine in `test=workload` (each lane counted with the 51.79 mW of its own run) | top-route-9 |
| Clock uncertainty, derates, port budgets | 32/10 ps, 5% (10% typical-only), 430/480/530 ps, 4.5 ns | met at both levels; clk port skew 28.2 ps (limit 53.3 ps) | lane-route-8; top-route-9 |

The lane's outline was sized for 52% utilisation (specification, 6.1) from
3,259 um2 of logic cells (the synthesised area with scan registers, plus 15%
for repair and the tree) and 57.2 um2 of taps. Rounding the core to its
grids (9,487.5 um2 against 9,439 um2) already gives 51.7% at that
allowance, and the final layout of lane-route-8 holds 3,102.2 um2 of logic
cells and 34.9 um2 of taps, hence 49.8%. No run record states the cause;
it is worked out here from the committed cell reports (`runs/signoff.csv`,
and `runs/wge_lane_route6/final_cells.txt` of the same database).

## Build and test

The flow needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through placement, `signoff run --early` at both levels, and the floorplan, scan, SLVT, channel, bump and four-state checks, as four parallel jobs |
| `make bench` | both testbenches on the RTL with Verilator |
| `make lane` | the lane from RTL to GDS, with its ECO stage, and its views (`build/wge_lane/`) |
| `make top` | the top from RTL to GDS (`build/wge/`), with its ECO stage: 2 h 9 min on 8 threads for top-route-9 |
| `make signoff` | rebuilds both levels and runs the full `signoff run` on each (`SIGNOFF_JOBS` cores, default 8; `SIGNOFF_ARGS` for `--record` or `--release`), then the project's own checks: 3 h 58 min at e6f0e0f (lane 43 min, its sign-off 5 min, top 2 h 9 min, its sign-off 27 min, checks 33 min) |
| `make handoff` | after `make signoff`, writes the engine's LEF and Liberty and the hand-off SDC, and collects GDS, netlists, SPEF, flat timing reports and the lane's and sensor's views with a manifest (`make handoff-collect` on the build as it stands) |
| `make formal-lane` | equivalence proofs of the lane's three surviving mutants (SBY, z3 and abc pdr), outside CI: 34 min |
| `make check-demos` | shows each of the project's own checks failing on its bad input |

`make ci` runs its steps as four parallel jobs; `.ci/run` in a fresh clone with an empty environment passed on commit 0300ab2 in 695 s. `build/` may be a link to a scratch folder; every result is rebuilt from the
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
