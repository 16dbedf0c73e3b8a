# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

<img src="doc/images/wge_routed.png" alt="Routed engine, top-route-8" width="480">

## Release 1.0

Release 1.0 is the design at commit 6fdceb7. On 2026-12-25, `make signoff`
rebuilt both levels from a fresh clone with an empty `build/` (lane-route-7
and top-route-8). Both levels gave **SIGNOFF PASS**, with the die-area goals met.

* The top's first sign-off at 6fdceb7 failed on one item: a pending row that
  no longer covered any miss, since the clock-slew fix had worked.
* Commit d585c5d removed that row. Between 6fdceb7 and d585c5d the only
  other commit is b430423, to the formal proofs and the Makefile's
  `formal-lane` target, which no flow stage or sign-off check reads.
* `make signoff` then ran again in the same checkout. It rebuilt no flow
  stage (`make -n` listed only the sign-off runs and the checks).

Every project script passes except `scripts/ir_shares.py`, on the top's
own VSS drop, which stands in `signoff/pending`. The requirements let that
miss stand after three grid attempts, but it leaves the engine **not
signed off** as the requirements define it.

The release runs (`signoff run --release`, commit f90200d, records only since
d585c5d) gave:

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`runs/release_1_0.rst` gives the run's timeline, verdict lines and
figures. Excerpts are in `runs/wge_route8/` and `runs/wge_lane_route7/`.
`make handoff-collect` wrote the hand-off views from these builds; the
integration notes list them (`doc/integration.rst`).

The RTL is frozen as of commit f60a6c0. Each later RTL change names its
reason in its commit message: two lane changes, one from a path report and
one from a failing reset test.

### Closed and open

| Item | State | Figure (run) |
|---|---|---|
| Lane `wge_lane` | **SIGNOFF PASS** (`make signoff`; release run PASS, 29 checks with lock and record) | setup +9.3 ps at SS, hold +5.7 ps at FF, both modes; 23,132 cells, 1,722 hold buffers (7.4%) (lane-route-7, identical to lane-route-6) |
| Top `wge` | **SIGNOFF PASS**, 28 checks (`make signoff`); release run PASS, 30 checks with lock and record | setup +14.6 ps at SS; hold +13.3 ps at SS and +3.8 ps at FF (func), +11.4 ps at SS (shift); clk port skew 29.7 ps (limit 53.3); worst clock slew 31.5 ps (limit 60); 24,708 cells (top-route-8) |
| ECO stages | closed at both levels: setup, hold and slew repair on the routed database, routed to 0 markers | lane-route-7, top-route-8 |
| Function | closed at both levels: bench, coverage, mutants; lane reset at its minimum length from random states; top resets at each cycle of a register transfer; sensor capture phase checked in every top run | top 16 bench items, lane 11 (sign-off) |
| Flat timing across levels | checks pass: func setup +5.5 ps at SS (`drn_ready` into lane 7's drain-queue write pointer); hold +19.1 ps (SS) and +3.8 ps (FF) in func, +18.9 and +3.8 ps in shift, TNS 0; worst hold through a lane pin +12.0 ps at FF (top-route-7: +1.5 ps); **aim of +5 ps at FF missed** on the top's own path `u_grad_compressor.out_word[8]` into `u_foot5.grd_data[8]` (+3.8 ps, as in the top's sign-off); clk spread across both levels 112.6 ps at SS | `make flat-sta` on top-route-8 and lane-route-7 |
| Static IR drop | sign-off's ir check passes at both levels; stacked 2.878% (VDD) and 2.874% (VSS) pass 3%; lane 1.688% and 1.629% (share 1.8% met); top VDD 1.190% (share met); **top VSS 1.245% (share 1.2% missed after three grid attempts; listed in `signoff/pending`)**; sensor rail 0.04% and 0.49% | lane-route-7, top-route-8, `scripts/ir_shares.py` |
| Hold repair volume | lane 7.4% of cells (aim 10% met); **top 11.8%** (2,909 hold buffers; aim missed) | lane-route-7, top-route-8 |
| Top clock spread | **aim missed**: clk registers spread 99.2 ps at SS against an aim of 50 ps. The lane feet are the latest branch after global routing; the cause was not traced | top-route-8 |
| Scan | chains reordered behind the tree by clock-gate group at both levels; flush passes at both levels on the final layouts | `scripts/scan_flush.sh` on lane-route-7 and top-route-8 |
| Hand-off | collected, 65 files with a manifest: engine GDS (one top cell, 8 lanes), LEF, Liberty at three corners, hand-off SDC per level, mode and corner (all 12 within 0.001 ps of sign-off), lane and sensor views, flat timing reports, lane budgets (interface specification, 9.5). **The engine Liberty's clock-tree arcs are the wrong way round** (min 401.5 ps, max 297.4 ps at SS). The cause was not traced; the integration notes give the arrivals to use | `make handoff-collect` on lane-route-7 and top-route-8 |

Open items beyond the pending list:

* Three lane mutants survive the sign-off draws. `make formal-lane`
  proves one equivalent to the design (task `drain_read`, abc pdr with
  z3). The other two are still open:
  * **Act loader's read enable held high.** The proof (`window_read`)
    now passes in 4 s, but only by assuming a header lemma
    (`act_headers`), which was undecided after 20 min.
  * **Matcher's hazard compare at window entry 4.** Its proof
    (`hazard_entry`) stays undecided after an hour. A bounded cover
    shows that the compare is not reached within 16 steps from reset,
    in a model whose bank clear ends early. That is a bounded result and
    does not show that the compare can never be reached.
* The sensor capture check infers each capture from the ports (the
  throttle request three edges after the 15th clk edge, and the status
  bits). It cannot look at the capture registers, because sign-off's
  design check keeps the bench from reaching them.
* `cnv_clk` reaches the sensor's EN and SEL registers about 200 ps after
  `clk` reaches the registers that feed them.
  * The ECO checks their hold at SS and adds delay buffers if needed;
    top-route-8 needed none.
  * Its repair leaves paths into and out of the divided clocks out,
    because a session with both corners gives a divided clock the slow
    latency at FF.
* The flow times new ECO nets without wire parasitics (EST-0027); the
  sign-off run confirms them.
* A `signoff run --only ir` of the top with its output outside
  `build/signoff` gave the lanes no power and no note. The full runs here
  read the lane's power from its own run.

## Targets against results

Each target of the requirements is listed with its measured value, from `make signoff` at 6fdceb7/d585c5d (lane-route-7, top-route-8).

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | lane +9.3 ps setup, +5.7 ps hold at FF; top +14.6 ps setup at SS, hold +13.3 ps at SS and +3.8 ps at FF; flat +5.5 ps setup at SS, +3.8 ps hold at FF | lane-route-7; top-route-8; `make flat-sta` |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` (sign-off run of top-route-8) |
| Lane size | about 24,000 cells, 6 regfiles | 20,158 synthesised, 23,132 after repair, tree, hold buffers and ECO | lane-route-7 |
| Top size | about 14,000 cells, no SRAM | 18,733 synthesised, 24,708 after tree, hold, routing and ECO repair (2,909 hold buffers) | top-route-8 |
| Engine size | about 206,000 cells, 48 SRAMs | 209,764 logic cells, 48 register files | `scripts/slvt_share.tcl` on the final layouts |
| Lane utilisation | 52% | 49.8% | lane-route-7 |
| Outline | L of 517.914 x 252.720 um (at most 130,900 um2), lane 90.72 x 106.92 um (at most 9,700 um2) | 130,887 um2 and 9,699.8 um2 (goals met) | lane-route-7; top-route-8 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on the final layout of top-route-8 |
| SLVT share | at most 35% | 12.2% of the engine's final cells (top 11.4%, lane 12.3%) | `scripts/slvt_share.tcl` on the final layouts |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` on the final layouts |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-7; top-route-8 |
| Static IR drop | 3% per core rail, lane and top added (the specification's shares: lane 1.8%, top 1.2%); 2% sensor rail | stacked 2.878% VDD, 2.874% VSS (met); lane 1.688%, 1.629% (share met); top 1.190% VDD (met), 1.245% VSS (share missed); sensor rail 0.49% | lane-route-7; top-route-8; `scripts/ir_shares.py` |
| Sensor rail | reaches only the sensor and its two pads | grid and LVS checks pass | top-route-8 |
| Power | not specified | 420.4 mW for the engine in `test=workload` (each lane counted with the 51.79 mW of its own run) | top-route-8 |
| Clock uncertainty, derates, port budgets | 32/10 ps, 5% (10% typical-only), 430/480/530 ps, 4.5 ns | met at both levels; clk port skew 29.7 ps (limit 53.3 ps) | lane-route-7; top-route-8 |

## Build and test

The flow needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through placement, `signoff run --early` at both levels, and the floorplan, scan, SLVT, channel, bump and four-state checks, as four parallel jobs |
| `make bench` | both testbenches on the RTL with Verilator |
| `make lane` | the lane from RTL to GDS, with its ECO stage, and its views (`build/wge_lane/`) |
| `make top` | the top from RTL to GDS (`build/wge/`), with its ECO stage: 2 h 11 min on 8 threads for top-route-8 |
| `make signoff` | rebuilds both levels and runs the full `signoff run` on each (`SIGNOFF_JOBS` cores, default 8; `SIGNOFF_ARGS` for `--record` or `--release`), then the project's own checks: about 4 h 15 min of runs for release 1.0 (lane 45 min, its sign-off 6 min, top 2 h 11 min, its sign-off 29 min, checks 43 min) |
| `make handoff` | after `make signoff`, writes the engine's LEF and Liberty and the hand-off SDC, and collects GDS, netlists, SPEF, flat timing reports and the lane's and sensor's views with a manifest (`make handoff-collect` on the build as it stands) |
| `make formal-lane` | equivalence proofs of the lane's surviving mutants (SBY), outside CI |
| `make check-demos` | shows each of the project's own checks failing on its bad input |

`make ci` runs its steps as four parallel jobs; the CI run that landed commit 9a87bd8 took 836 s. `build/` may be a link to a scratch folder; every result is rebuilt from the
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
