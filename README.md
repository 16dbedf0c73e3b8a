# Briarwood-WGE

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. It accumulates `W[i][j] += g[i] * a[j]` from BF16 operands into
FP32 tiles, skipping zero operands, in eight hardened lanes (`wge_lane`)
around a shared top (`wge`) that holds the compressors, the drain collector,
the register block and the control of the thermal and supply sensor macro
(`wge_sensor`). It is built in ASAP7 for a 937.5 MHz core clock.

<img src="doc/images/wge_routed.png" alt="Routed engine, top-route-12" width="480">

## Sign-off

Release 1.3 is the signed-off build: lane-route-9 and top-route-12. It
changes only the top's flow after detailed routing (`runs/release_1_3.rst`).
Release 1.2, rebuilt from a clean checkout of d01fd6b on two other
machines, failed the top's hold at FF: -4.09 ps from `opd_data[30]` into
`u_act_compressor.low_data[30]`, 4 of 14,393 endpoints, in both modes. On
this machine the same build had read +0.4 ps there. Release 1.3 makes
these changes:

* The ECO's repair gives the registers below a clock buffer that it adds
  for clock slew 20 ps more hold uncertainty, since it times the buffer's
  new nets without wire (`flow/wge/eco_clock_slew.tcl`).
* A swap stage after the ECO reads its layout with the extracted
  parasitics, where the new nets have their wires. It moves the ECO's
  clock slew buffer and the clock gate below it to faster threshold
  voltages, and cells of each FF hold path under 10 ps to slower ones
  while SS setup through them keeps 5 ps. No wire changes
  (`flow/wge/eco_hold_swap.tcl`; design specification, 4.8).

Both levels were built here in one clone with an empty `build/`: the lane
by `make signoff-lane` at f00dcd9 (every stage's checksum equals release
1.2's), the top by `make top`, from synthesis to the ECO at f00dcd9 and
the swap stage at 9fcd2b9. The top's sign-off ran as
`signoff run signoff/wge.toml -j 8 --record` at 9fcd2b9, and the
project checks of `make checks` target by target on the same build (five
of the six flat-timing sessions side by side, with the target's command
lines):

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed (`runs/wge_route12/checks.txt`): the
floorplan checks of both levels, the SLVT share (engine 12.6%), channel
widths, bump feed points, the four-state reset run, the scan flush of
both levels, the IR shares (8 of 8), flat timing in both modes at three
corners (func setup +9.3 ps at SS, hold +13.5 ps at SS and +4.8 ps at FF)
and the engine timing model's clock-tree paths (18 of 18).

Release 1.3 is rebuilt by `make signoff` in a clean clone of this commit
with an empty `build/` (the flow is 9fcd2b9's). Detailed routing of the
top does not repeat across machines (`runs/release_1_1.rst`, section 2):
top-route-12's routing differs from top-route-11's, which the machine
before this one made from the same placement and tree.

Release 1.2 (lane-route-9 and top-route-11, `make signoff` at 2ef3330)
passed sign-off on the machine that built it (`runs/release_1_2.rst`)
and fails it when rebuilt elsewhere, as above.

Release 1.0 was signed off at commit e6f0e0f, lane-route-8 and
top-route-9. On 2026-12-25, `make signoff` rebuilt both levels from a fresh
clone with an empty `build/`, ran `signoff run` on each and then every
project check, and ended with status 0. Its release runs (`signoff run
--release`, commit f4cc8c7, records only since e6f0e0f) compared the lock
and the recorded figures:

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is rebuilt by `git checkout e6f0e0f` in a clean clone with an
empty `build/`, then `make signoff`. On this machine the rebuild repeats
it exactly; on another machine of the same kind the lane and the top up to
global routing repeated, and the routed top moved by up to 5.7 ps of
setup slack (`runs/release_1_1.rst`, section 2). `runs/wge_seventh_route.rst`
records that run; excerpts are in `runs/wge_route9/` and
`runs/wge_lane_route8/`.

Release 1.1 (commit 1cf8edf, lane-route-9 and top-route-10) is **not
signed off**. `make signoff` from a fresh clone on 2026-12-26 gave SIGNOFF
PASS for the lane and failed the top on one item, the clock slew at the
typical corner on one register's clock pin (65.1 ps against 60 ps; every
other top check passed). The miss stood in `signoff/pending` until release
1.2, whose top passes it. The release
runs (`signoff run --release` with the lock, on the same builds, from the
checkout that holds these records) give the same verdicts; the top's run
marks the two slew items open from the pending list and still fails:

    SIGNOFF PASS wge_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wge (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL wge (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The RTL is frozen as of commit f60a6c0. Each later RTL change names its
reason in its commit message: two lane changes, one from a path report and
one from a failing reset test, and release 1.2's change of the top's
register copy (`wge`, `wge_regs`, `wge_config`), from the failing copy
tests.

## Release 1.3

Release 1.3 changes the top's flow after detailed routing and nothing
else; the RTL, constraints and lane are release 1.2's.

| Figure | Release 1.2 (top-route-11) | Release 1.3 (top-route-12) |
|---|---|---|
| Top logic cells | 23,369 | 23,706 |
| Top hold buffers (cells named `hold*`) | 1,635 | 1,972 |
| Hold buffers added by the ECO; threshold-voltage swaps after it | 68; none | 405; the slew buffer and its clock gate faster (3 steps), 22 data-path buffers slower |
| Top clk registers, SS (flow) | 459.4 / 504.3 / 515.5 ps, spread 56.0 ps | 473.0 / 505.3 / 518.1 ps, spread 45.1 ps |
| Top clk spread at FF (flow) | 37.2 ps | 34.2 ps |
| Top setup WNS at SS | +20.3 ps | +15.7 ps |
| Top hold WNS at SS, TT and FF | +20.4, +10.0 and +0.4 ps | +23.7, +16.9 and +3.8 ps |
| Top clk port skew | 44.8 ps (limit 53.3) | 32.4 ps |
| Top worst clock slew at TT | 25.5 ps | 25.6 ps |
| Top static IR drop, VDD and VSS | 1.103% and 1.177% | 1.103% and 1.177% |
| Engine power, `test=workload` | 420.75 mW | 420.78 mW |
| Top cell area and wire length | 4,286.0 um2, 343,124 um | 4,310.6 um2, 343,370 um |
| Flat timing: setup at SS, hold at FF | +12.1 and +6.2 ps | +9.3 and +4.8 ps |
| Flat clk spread across both levels, SS | 76.9 ps | 82.4 ps |

Figures are sign-off's at SS unless marked ("flow": the flow's final
report on extracted parasitics). The lane's figures are release 1.2's:
setup +10.7 ps, hold +6.6 ps at FF, 22,584 cells, 51.75 mW.

## Release 1.2

Release 1.2 changes the top's RTL in its register copy and nothing else
in the design; the lane is release 1.1's. Its flow changes are these:

* The ECO estimates each clock pin's slew at TT from its extracted SS and
  FF slews and buffers a pin that comes within 8 ps of the 60 ps limit
  (`flow/wge/eco_clock_slew.tcl`). On top-route-11 it buffered one, the
  clock pin of a clock gate 89 um from its leaf buffer (80.4 ps
  estimated); the worst clock slew at sign-off is 25.5 ps at TT.
* The ECO routes every signal net again from its guides, and the stage
  fails if its routing leaves a marker. Routing only the changed nets
  stalled at 1,719 markers on top-route-11.

| Figure | Release 1.1 (top-route-10) | Release 1.2 (top-route-11) |
|---|---|---|
| Top logic cells | 23,305 | 23,369 |
| Top hold buffers (cells named `hold*`) | 1,578 | 1,635 |
| Top clock buffers and inverters | 1,339 | 1,418 |
| Top clk registers, SS (flow) | 470.8 / 499.5 / 510.2 ps, spread 39.4 ps | 459.4 / 504.3 / 515.5 ps, spread 56.0 ps |
| Top clk spread at FF (flow) | 49.2 ps | 37.2 ps |
| Top setup WNS at SS | +14.1 ps | +20.3 ps |
| Top hold WNS at SS, TT and FF | +20.7, n/a and +8.0 ps | +20.4, +10.0 and +0.4 ps |
| Top clk port skew | 28.7 ps | 44.8 ps (limit 53.3) |
| Top worst clock slew at TT | 65.1 ps (limit 60) | 25.5 ps |
| Top static IR drop, VDD and VSS | 1.103% and 1.177% | 1.103% and 1.177% |
| Engine power, `test=workload` | 420.48 mW | 420.75 mW |
| Top cell area and wire length | 4,273.9 um2, 342,171 um | 4,286.0 um2, 343,124 um |
| Flat timing: setup at SS, hold at FF | +6.3 and +7.2 ps | +12.1 and +6.2 ps |
| Flat clk spread across both levels, SS | 60.8 ps | 76.9 ps |

Figures are sign-off's at SS unless marked ("flow": the flow's final
report on extracted parasitics). The lane's figures are release 1.1's:
setup +10.7 ps, hold +6.6 ps at FF, 22,584 cells, 51.75 mW.

On top-route-11 the slew buffer sat ahead of a clock gate that clocks
258 operand-port registers of the activation compressor, and it added
35 ps at FF to that gated branch, which the ECO timed without the new
net's wire. That branch set both the FF hold (+0.4 ps, `opd_data[30]`
into `u_act_compressor.low_data[30]`) and, with the act compressor's
early registers (459.4 ps against a mean of 504.3 ps at SS), the port
skew.

## Release 1.1

Release 1.1 takes back the area and power that release 1.0's clock trees
and their hold repair cost, and hands over an engine timing model whose
clock-tree paths are right. Its flow changes are these:

* Scan inputs are repaired for hold at their own 10 ps margin at both
  levels, derived from the estimate's measured error on scan hops
  (specification, 4.8). The ECO's hold margin is 10 ps, set against the
  spread between machines.
* A register that the tree builder leaves on a trunk net is delayed on its
  own.
* The routed top tree is balanced again in the ECO on its extracted
  parasitics, with the lanes as sinks at their own insertion delay, by
  moving buffers and clock gates to a faster or slower threshold voltage.
* The engine's Liberty takes its clock-tree paths from the flat register
  arrivals of `make flat-sta` at each corner, and a project check holds it
  to them (`scripts/handoff/check_clock_tree.py`; it fails on release
  1.0's view, `runs/engine_model_check_1_0.txt`).

The figures of both releases are listed below, from `make signoff` of each
(sign-off figures at SS unless marked; "flow" marks the flow's final report
on extracted parasitics).

| Figure | Release 1.0 (top-route-9, lane-route-8) | Release 1.1 (top-route-10, lane-route-9) |
|---|---|---|
| Top logic cells | 24,708 | 23,305 |
| Top hold buffers (cells named `hold*`) | 2,909 (11.8%) | 1,578 (6.8%) |
| Top clock buffers and inverters | 1,384 | 1,339 |
| Top clk registers, SS (flow) | 416.7 / 481.7 / 514.2 ps, spread 97.5 ps | 470.8 / 499.5 / 510.2 ps, spread 39.4 ps |
| Top clk spread at FF (flow) | 54.2 ps | 49.2 ps |
| Top setup WNS at SS | +22.1 ps | +14.1 ps |
| Top hold WNS at SS and FF | +13.3 and +4.8 ps | +20.7 and +8.0 ps |
| Top clk port skew | 28.2 ps | 28.7 ps |
| Top worst clock slew | 33.0 ps | **65.1 ps at TT (limit 60)** |
| Top static IR drop, VDD and VSS | 1.103% and 1.178% | 1.103% and 1.177% |
| Lane logic cells | 23,132 | 22,584 |
| Lane hold buffers (cells named `hold*`) | 2,640 (11.4%) | 2,092 (9.3%) |
| Lane setup WNS at SS, hold WNS at FF | +9.3 and +5.7 ps | +10.7 and +6.6 ps |
| Lane clk spread at SS (flow) | 42.2 ps | 41.5 ps |
| Flat timing: setup at SS, hold at FF | +9.3 and +4.8 ps | +6.3 and +7.2 ps |
| Flat clk spread across both levels, SS | 111.3 ps | 60.8 ps (top 470.8 to 510.2 ps, lanes 487.0 to 531.6 ps) |
| Power, `test=workload` | lane 51.79 mW, engine 420.41 mW | lane 51.75 mW, engine 420.48 mW |
| Cell area, lane and top | 3,102.2 and 4,381.6 um2 | 3,062.3 and 4,273.9 um2 |
| Wire length, lane and top | 128,245 and 343,923 um | 127,758 and 342,171 um |

Release 1.0's records counted the lane's hold buffers from the resizer's
log (1,722); the database holds 2,640, and the table compares database
counts (`runs/release_1_1.rst`, section 1.4).

The aims of this release against its results are listed below.

| Aim | Result | State |
|---|---|---|
| Top clk register spread at most 50 ps at SS | 39.4 ps (flow), from 97.5 | met |
| Flat spread across both levels at most 60 ps | 60.8 ps, from 111.3 | **missed by 0.8 ps**, one attempt |
| Top hold buffers at most 1,455 | 1,578 (the resizer's log lines sum to 1,303) | **missed by 123**, one attempt |
| Lane hold buffers no more than before | 2,092 against 2,640 (log sums 1,176 against 1,724) | met |
| Flat hold at FF at least +5 ps | +7.2 ps (through a lane pin +7.2 ps) | met |
| Setup at least +5 ps at each level and flat | lane +10.7, top +14.1, flat +6.3 ps | met; flat keeps 1.3 ps over the aim, less than the 3.3 ps that flat setup moved on another machine |
| Power no higher than release 1.0 | lane 51.75 mW (51.79); engine 420.48 mW (420.41) | **engine missed by 0.07 mW** |

The power miss is the top's own clock tree: its 219 buffers moved to SLVT
by the ECO balance take 5.3 uW each against 2.2 uW in LVT, and the top's
own power rose from 6.02 to 6.36 mW while the lanes' fell by 0.27 mW. The
hold-buffer miss comes from the tree stage (1,243 in the log, 1,034 and
209 in its two passes) with the operand ports' real misses (interface
budget, `runs/release_1_1.rst`, section 4.5) still in it.
`runs/release_1_1.rst` gives each cause, its fix and its measured gain.

## Closed and open

| Item | State | Figure (run) |
|---|---|---|
| Release 1.3 | **SIGNOFF PASS** at both levels: lane 29 checks, top 29 checks (with lock; the top's figures recorded); every project check passes | lane-route-9, top-route-12 |
| Release 1.2 | SIGNOFF PASS at both levels on the machine that built it (`make signoff` at 2ef3330); rebuilt from a clean checkout on two other machines, **the top fails hold at FF (-4.09 ps)** | lane-route-9, top-route-11 |
| Top `wge`, release 1.3 | **SIGNOFF PASS**, 29 checks | setup +15.7 ps at SS; hold +23.7 ps at SS, +16.9 ps at TT, +3.8 ps at FF; 23,706 cells, 1,972 hold buffers (top-route-12) |
| Lane `wge_lane`, release 1.3 | **SIGNOFF PASS**, 29 checks with lock and record; the build repeats release 1.1's lane stage for stage | setup +10.7 ps at SS, hold +6.6 ps at FF; 22,584 cells, 2,092 hold buffers (lane-route-9) |
| Register copy across one-domain resets | closed in 1.2: two-level acknowledge and clears across the domains; two bench sweeps that fail on the RTL before the mend | top bench `test=reset`, `test=reset_cycles` |
| Top clock slew | closed in 1.2: 25.5 ps at TT (limit 60); release 1.1's top failed at 65.1 ps | top-route-11 |
| Releases 1.0 and 1.1 | 1.0 signed off at e6f0e0f; 1.1's top not signed off (clock slew). Both hold the register copy defect | lane-route-8, top-route-9; top-route-10 |
| Top clock spread | 45.1 ps at SS (flow), aim of 50 ps met (56.0 ps in 1.2) | top-route-12 |
| Hold repair volume | top 1,972 hold buffers, **aim of 1,455 missed** (1,635 in 1.2; the ECO added 405 with its extra margin below the slew buffer); lane 2,092 (from 2,640 in 1.0) | top-route-12, lane-route-9 |
| Power | engine 420.78 mW, **0.37 mW over release 1.0's 420.41 mW**: the top's own clock tree and hold buffers (272 clock buffers moved to SLVT by the ECO balance; 1,972 hold buffers) | top-route-12 |
| Flat timing across levels | checks pass: func setup +9.3 ps at SS, hold +13.5 ps (SS) and +4.8 ps (FF), TNS 0, **aim of 5 ps at FF missed by 0.2 ps** (6.2 ps in 1.2); clk spread across both levels 82.4 ps at SS, **aim of 60 ps missed** (76.9 ps in 1.2) | `make flat-sta` on top-route-12 and lane-route-9 |
| Hand-off set | **not yet collected for release 1.3** (the Makefile's defaults name its runs); collected for release 1.2 by `make handoff-collect`: the engine Liberty's clk tree paths match the flat arrivals (18 of 18 at three corners), the hand-off SDC reproduce sign-off's slack within 1 ps (12 of 12), and the manifest holds every copied view to sign-off's checksums | `runs/handoff_1_2.txt`; `runs/engine_model_check_1_0.txt` (the check fails on 1.0's view) |
| Repeatability | the lane of release 1.1 rebuilt here on another machine with the same checksum at every stage; on the machine before, detailed routing of top-route-9 repeated byte for byte, while on a third the routed top moved (setup up to 5.7 ps); on this machine the top repeated top-route-11 through global routing and differed from detailed routing on (top-route-12), and release 1.2's top, rebuilt on two other machines, failed hold at FF | `runs/release_1_3.rst`, section 3; `runs/release_1_2.rst`, section 4.1; `runs/release_1_1.rst`, section 2 |
| Proof invariants | closed: the three invariants never seen failing fail on bad inputs in `make formal-bad` (72 to 431 s) | `runs/formal_bad.txt` |
| Shift-mode power | measured on release 1.3: lane 18.8 mW, engine 153.0 mW at the typical corner (estimate from set activities) | `make shift-power`, `runs/shift_power.txt` |
| ECO stages | closed at both levels: setup, hold and slew repair on the routed database, routed to 0 markers; at the top, threshold-voltage swaps after the ECO on its extracted layout | lane-route-9, top-route-12 |
| Function | closed at both levels: bench, coverage, mutants (top survivor 11 left, reasoned in `runs/release_1_2.rst`, section 3); lane reset at its minimum length from random states; top resets at each cycle of a register transfer and one-domain resets at each cycle of a copy; sensor capture phase checked in every top run | top 16 bench items, lane 11 (sign-off) |
| Static IR drop | closed: top 1.103% and 1.177% (share 1.2%); lane and stacked figures by `scripts/ir_shares.py`, 8 of 8 pass (stacked VDD 2.789%, VSS 2.804%) | top-route-12, lane-route-9 |

Open items:

* The top's FF hold at sign-off is +3.8 ps on this machine, on the
  operand port into the activation compressor below the clock gate whose
  clock pin the ECO buffers for slew. The swap stage leaves 7 endpoints
  under its 10 ps margin in the flow's report (worst +8.4 ps), and sign-off
  reads such paths about 5 ps lower. Detailed routing differs between
  machines, and the swap stage works on each machine's own layout, so
  another machine may end under zero. No rebuild elsewhere was measured.
* The ECO's full reroute of top-route-12 reached 0 markers at its 59th
  pass of 64. A machine where it does not fails the stage.
* Two procedures repeat the shape of others: the register walk of
  `flow/wge/eco_clock_slew.tcl` that of `tree_children` in
  `flow/wge/clock_tree.tcl`, and the divided clocks' false paths of
  `flow/wge/eco_hold_swap.tcl` those of `flow/wge/eco_sensor.tcl`. They
  are left as they are, since merging them changes the signed-off flow's
  inputs.
* The ECO's 20 ps of extra hold uncertainty below its slew buffer did not
  cover the error there (flow FF hold -3.5 ps after the ECO) and added 405
  hold buffers; the swap stage closed the rest.
* The top's clock insertion is set by the two far lanes' chains (about
  477 ps at SS); a faster chain to them was not tried
  (`runs/release_1_1.rst`, section 4.7).
* The sensor capture check infers each capture from the ports (the
  throttle request three edges after the 15th clk edge, and the status
  bits). It cannot look at the capture registers, because sign-off's
  design check keeps the bench from reaching them.
* `cnv_clk` reaches the sensor's EN and SEL registers 235 to 447 ps after
  `clk` reaches the registers that feed them; hold there is met with
  buffers and 64 ps or more of slack, so the gap stays
  (`runs/release_1_1.rst`, section 4.6).
* The flow times new ECO nets without wire parasitics (EST-0027); the
  sign-off run confirms them.
* A `signoff run --only ir` of the top with its output outside
  `build/signoff` gave the lanes no power and no note. The full runs here
  read the lane's power from its own run.

## Targets against results

Each target of the requirements is listed with its measured value on the signed-off build, release 1.3 (lane-route-9 and top-route-12, signed off at 9fcd2b9).

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 937.5 MHz at SS, hold at SS and FF | lane +10.7 ps setup, +6.6 ps hold at FF; top +15.7 ps setup at SS, hold +23.7 ps at SS and +3.8 ps at FF; flat +9.3 ps setup at SS, +4.8 ps hold at FF | lane-route-9; top-route-12; `make flat-sta` |
| Throughput | at most 85 cycles per token at 50% density | 80.86 (4 products per cycle); 96.86 with the drain of a 64-token batch | top bench `test=workload` (sign-off run of top-route-12) |
| Lane size | about 24,000 cells, 6 regfiles | 20,158 synthesised, 22,584 after repair, tree, hold buffers and ECO | lane-route-9 |
| Top size | about 14,000 cells, no SRAM | 18,633 synthesised, 23,706 after tree, hold, routing, ECO repair and swaps (1,972 hold buffers) | top-route-12 |
| Engine size | about 206,000 cells, 48 SRAMs | 204,378 logic cells, 48 register files | `scripts/slvt_share.tcl` on the final layouts |
| Lane utilisation | 52% | 49.4% (the outline was set at 52%; see the note below the table) | lane-route-9 |
| Outline | L of 517.914 x 252.720 um (at most 130,900 um2), lane 90.72 x 106.92 um (at most 9,700 um2) | 130,887 um2 and 9,699.8 um2 (goals met) | lane-route-9; top-route-12 |
| Plain channels | at most 12 um | 9.36 to 9.41 um | `scripts/channel_widths.tcl` on the final layout of top-route-12 |
| SLVT share | at most 35% | 12.6% of the engine's final cells (top 12.8%, lane 12.6%) | `scripts/slvt_share.tcl` on the final layouts |
| Outline and edges | L around the notch; operand and drain ports on the notch's inner edges, register port and throttle on the far long edge | met | `scripts/check_floorplan.tcl` on the final layouts |
| Layers | lanes M1 to M6, top to M7, M8 and M9 power | met at both levels (sign-off routing check) | lane-route-9; top-route-12 |
| Static IR drop | 3% per core rail, lane and top added (the specification's shares: lane 1.8%, top 1.2%); 2% sensor rail | stacked 2.789% VDD, 2.804% VSS; lane 1.686%, 1.627%; top 1.103%, 1.177% (all shares met); sensor rail 0.49% | lane-route-9; top-route-12; `scripts/ir_shares.py` |
| Sensor rail | reaches only the sensor and its two pads | grid and LVS checks pass | top-route-12 |
| Power | not specified | 420.78 mW for the engine in `test=workload` (each lane counted with the 51.75 mW of its own run) | top-route-12 |
| Clock uncertainty, derates, port budgets | 32/10 ps, 5% (10% typical-only), 430/480/530 ps, 4.5 ns | met at both levels; clk port skew 32.4 ps (limit 53.3 ps) | lane-route-9; top-route-12 |

The lane's outline was sized for 52% utilisation (specification, 6.1) from
3,259 um2 of logic cells (the synthesised area with scan registers, plus 15%
for repair and the tree) and 57.2 um2 of taps. Rounding the core to its
grids (9,487.5 um2 against 9,439 um2) already gives 51.7% at that
allowance, and the final layout of lane-route-8 holds 3,102.2 um2 of logic
cells and 34.9 um2 of taps, hence 49.8% (lane-route-9: 3,062.3 um2, 49.4%). No run record states the cause;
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
| `make top` | the top from RTL to GDS (`build/wge/`), with its ECO stage and the threshold-voltage swaps after it: about 2 h 50 min on 8 threads for top-route-12, of which the ECO, which routes every signal net again, took 1 h 19 min and the swaps with their final report 11 min |
| `make signoff` | rebuilds both levels and runs the full `signoff run` on each (`SIGNOFF_JOBS` cores, default 8; `SIGNOFF_ARGS` for `--record` or `--release`), then the project's own checks: 3 h 58 min at e6f0e0f (lane 43 min, its sign-off 5 min, top 2 h 9 min, its sign-off 27 min, checks 33 min) |
| `make handoff` | after `make signoff`, writes the engine's LEF and Liberty and the hand-off SDC, and collects GDS, netlists, SPEF, flat timing reports and the lane's and sensor's views with a manifest (`make handoff-collect` on the build as it stands) |
| `make formal-lane` | equivalence proofs of the lane's three surviving mutants (SBY, z3 and abc pdr), outside CI: 34 min |
| `make formal-bad` | the three proof invariants that no mutant breaks, each shown failing on its bad input (`tests/cases/formal_bad/`), outside CI: 7 min with `-j2` |
| `make shift-power` | scan shift power of both levels at the typical corner, a figure and not a check |
| `make check-demos` | shows each of the project's own checks failing on its bad input |

`make ci` runs its steps as four parallel jobs; `.ci/run` in a fresh clone with an empty environment passed on commit 9fcd2b9 in 16 min 24 s, beside a sign-off run. `build/` may be a link to a scratch folder; every result is rebuilt from the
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
