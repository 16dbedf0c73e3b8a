# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

<img src="doc/images/wge_routed.png" alt="Routed engine, top-route-7" width="480">

## Status

Both levels are built at full size and routed to GDS, and each has passed
its own full `signoff run`: the lane on lane-route-6 (the lane flow of
commit 291b694) and the top on top-route-7 (the top flow of commit
b73dd73, placed and clocked against the views of lane-route-4 and signed
off with those of lane-route-6). The lane's run gives SIGNOFF PASS; the top's gives SIGNOFF FAIL on one check, the slew at one register's clock pin (122.7 ps at TT against 60 ps), with every other check passing. One `make signoff` from a
clean checkout, at one commit, has not yet run at both levels, so the
engine is not yet signed off as a whole. `signoff/pending` lists what is
open: that clock pin (`wge:clocks:slew/*`), and the top's share of the static drop on VSS (1.245% against 1.2%), which `scripts/ir_shares.py` fails; the requirement's 3% per core rail, lane and top added, is met (2.878% VDD, 2.874% VSS). The RTL is frozen as of commit f60a6c0; each later RTL
change names its reason in its commit message (two lane changes, from a
path report and from a failing reset test). `runs/README.rst` names the
run of each figure, and `runs/wge_sixth_route.rst` records this round.

The status of each level and area of work is given in the table below.

| Item | State | Figure (run) |
|---|---|---|
| Lane `wge_lane` | **passed** its own run: SIGNOFF PASS, 28 checks | setup +9.3 ps at SS, hold +5.7 ps at FF, both modes; 23,132 cells, 1,722 hold buffers (7.4%) (lane-route-6) |
| Top `wge` | **open**: SIGNOFF FAIL on clocks only (one pin's slew), 28 checks passed | setup +24.9 ps at SS, hold +14.4 ps at SS and +4.4 ps at FF, both modes; clk port skew 40.8 ps (limit 53.3); 24,348 cells (top-route-7) |
| ECO stages | closed at both levels: setup, hold and slew repair on the routed database; the clock nets keep their rule's double spacing above M3, and both ECOs routed to 0 markers | lane-route-6, top-route-7 |
| Function | closed at both levels: bench, coverage, mutants; lane reset at its minimum length from random states, top resets at each cycle of a register transfer; sensor capture phase checked in every top run | top 12 bench runs, lane 11 |
| Flat timing across levels | checks pass: func setup +3.8 ps at SS; hold +14.4 ps (SS) and +1.5 ps (FF, a lane 1 drain word into its drain queue), both modes, every register now timed in shift mode; TNS 0; **aim of +5 ps at FF missed** | `make flat-sta` on top-route-7 and lane-route-6 |
| Static IR drop | signoff's ir check passes at both levels; stacked 2.878% (VDD) and 2.874% (VSS) pass; lane 1.688% and 1.629% (share 1.8% met); top VDD 1.190% (share met), **VSS 1.245% (share 1.2% missed after three grid attempts)**; sensor rail 0.04% and 0.49% | lane-route-6, top-route-7, `scripts/ir_shares.py` |
| Hold repair volume | lane met (7.4% of cells, was 15.1%); top 10.7% of cells (2,617 hold buffers; was 25.7%), aim of 10% missed | lane-route-6, top-route-7 |
| Top clock spread | **open**: clk registers at 418.6 to 500.7 ps (82.1 ps) at SS in the final report, against an aim of 50 ps; the operand registers are clocked 30 ps early on purpose | top-route-7 |
| Scan | chains reordered behind the tree by clock-gate group at both levels; flush passes at both levels on the final layouts | `scripts/scan_flush.sh` on lane-route-6 and top-route-7 |

Open items beside the pending list:

* Three lane mutants survive the sign-off draws (29 of 30, 18 of 20). One
  is proved equivalent to the design (`make formal-lane`, task
  `drain_read`, abc pdr with z3); the proofs of the other two, the act
  loader's read enable held high and the matcher's hazard compare at
  window entry 4, ended undecided after an hour each and count as open.
  Whether that compare can be reached at all is therefore also open.
* The sensor capture check infers each capture from the ports (the
  throttle request three edges after the 15th clk edge, and the status
  bits); it cannot look at the capture registers, which sign-off's design
  check keeps the bench from reaching.
* `cnv_clk` reaches the sensor's EN and SEL registers about 200 ps after
  `clk` reaches the registers that feed them. The ECO checks their hold at
  SS and adds delay buffers if needed (none in top-route-7), and its
  repair leaves paths into and out of the divided clocks out, because a
  session with both corners gives a divided clock the slow latency at FF.
  Balancing `cnv_clk` by clocking the divider early would move the same
  hold repair to the divider's fan-out.
* The top's tree stage now buffers any clock sink more than 100 um from
  its driver (commit 7034c09), which on top-route-7's tree-stage
  database buffers exactly the failing register; no flow run has used it
  yet, so the pending row stands.
* The flow times new ECO nets without wire parasitics (EST-0027); the
  sign-off run confirms them.
* The specification's section 11 and the integration notes still give
  several figures of earlier runs (top-route-6, lane-route-3), each named
  with its run; the port-budget table of the interface specification
  (9.5) is from lane-route-3 and top-route-6.
* A `signoff run --only ir` of the top with its output outside
  `build/signoff` gave the lanes no power and no note; the full runs here
  read the lane's power from its own run.

## Targets against results

Each target of the requirements is listed with its measured value.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | lane +9.3 ps setup, +5.7 ps hold at FF; top +24.9 ps setup at SS, hold +14.4 ps at SS and +4.4 ps at FF; flat +3.8 ps setup, +1.5 ps hold at FF | lane-route-6; top-route-7; `make flat-sta` |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` |
| Lane size | about 24,000 cells, 6 regfiles | 20,158 synthesised, 23,132 after repair, tree, hold buffers and ECO | lane-route-6 |
| Top size | about 14,000 cells, no SRAM | 18,733 synthesised, 24,348 after tree, hold, routing and ECO repair (2,617 hold buffers) | top-route-7 |
| Engine size | about 206,000 cells, 48 SRAMs | 209,404 logic cells, 48 register files | `scripts/slvt_share.tcl` on the final layouts |
| Lane utilisation | 52% | 49.8% | lane-route-6 |
| Outline | L of 517.914 x 252.720 um (at most 130,900 um2), lane 90.72 x 106.92 um (at most 9,700 um2) | 130,887 um2 and 9,699.8 um2 (goals met) | lane-route-6; top-route-7 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on the final layout of top-route-7 |
| SLVT share | at most 35% | 12.2% of the engine's final cells (top 11.6%, lane 12.3%) | `scripts/slvt_share.tcl` on the final layouts |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` on the final layouts |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-6; top-route-7 |
| Static IR drop | 3% per core rail, lane and top added (the specification's shares: lane 1.8%, top 1.2%); 2% sensor rail | stacked 2.878% VDD, 2.874% VSS (met); lane 1.688%, 1.629% (share met); top 1.190% VDD (met), 1.245% VSS (share missed); sensor rail 0.49% | lane-route-6; top-route-7; `scripts/ir_shares.py` |
| Sensor rail | reaches only the sensor and its two pads | grid and LVS checks pass | top-route-7 |
| Power | not specified | 420.5 mW for the engine in `test=workload` (each lane counted with the 51.8 mW of its own run) | top-route-7 |
| Clock uncertainty, derates, port budgets | 32/10 ps, 5% (10% typical-only), 430/480/530 ps, 4.5 ns | met at both levels; clk port skew 40.8 ps (limit 53.3 ps) | lane-route-6; top-route-7 |

## Build and test

The flow needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through placement, `signoff run --early` at both levels, and the floorplan, scan, SLVT, channel, bump and four-state checks, as four parallel jobs |
| `make bench` | both testbenches on the RTL with Verilator |
| `make lane` | the lane from RTL to GDS, with its ECO stage, and its views (`build/wge_lane/`) |
| `make top` | the top from RTL to GDS (`build/wge/`), with its ECO stage: 2 h 35 min on 8 threads for top-route-7 |
| `make signoff` | rebuilds both levels and runs the full `signoff run` on each, then the project's own checks |
| `make handoff` | after `make signoff`, writes the engine's LEF and Liberty and the hand-off SDC, and collects GDS, netlists, SPEF, flat timing reports and the lane's and sensor's views with a manifest (`make handoff-collect` on the build as it stands) |
| `make formal-lane` | equivalence proofs of the lane's surviving mutants (SBY), outside CI |
| `make check-demos` | shows each of the project's own checks failing on its bad input |

`make ci` runs its steps as four parallel jobs; on commit 52a1b60 it took 23.6 minutes beside a full sign-off run of the top on the same machine (23 minutes in series on f60a6c0). `build/` may be a link to a scratch folder; every result is rebuilt from the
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
