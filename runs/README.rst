..
   ===========================================================================
   README.rst    Table of the flow and sign-off runs
   ===========================================================================

=====================
Briarwood-WGE runs
=====================

1. Table
========

Each row is one run of a level's flow, in order. Slack is in ps at the slow
corner (SS) for setup and at the fast corner (FF) for hold, in functional
mode; "ideal" marks figures before the clock tree and "flow" marks the
flow's own parasitics, which are not sign-off figures. Area is the core
(lane) or die (top) area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Area um2
     - Decided
   * - lane-place-1
     - wge_lane
     - placement
     - -61.4 (ideal)
     - n/a
     - n/a
     - not run
     - not run
     - 9,487.5
     - bank read to adder path too deep (240 ps clock-to-output and 24 cells); the RTL was re-pipelined
   * - lane-place-2
     - wge_lane
     - placement
     - +18.1 (ideal)
     - 0
     - +9.1 (ideal)
     - 0
     - not run
     - 9,487.5
     - outline and macro columns kept (46.9% placed, 51.9% forecast)
   * - top-place-1
     - wge
     - placement
     - +21.0 (ideal)
     - 0
     - +22.6 (ideal)
     - 0
     - not run
     - 109,073
     - L outline, 9.4 um plain channels, 36 um register channel kept
   * - lane-route-1
     - wge_lane
     - GDS, sign-off
     - +7.2
     - 0
     - +7.5
     - 0
     - 0 beyond the stock classes, on the windows sampled
     - 9,487.5
     - sign-off failed only on scan_out without port buffers
   * - lane-route-2
     - wge_lane
     - GDS, sign-off
     - +6.1
     - 0
     - +6.6
     - 0
     - 0 beyond the stock classes, on the windows sampled
     - 9,487.5
     - SIGNOFF PASS; FF hold 6.6 ps leaves little for flat timing
   * - lane-route-3
     - wge_lane
     - GDS, sign-off
     - +6.5
     - 0
     - +6.8
     - 0
     - 0 beyond the stock classes, on the windows sampled (36 of 110; 7,504 stock markers in 14 rules not judged)
     - 9,487.5
     - SIGNOFF PASS with a 14 ps hold margin (runs/wge_lane/signoff_summary.txt); one endpoint still at 6.8 ps, the next at 11.4 ps in the flow's report
   * - top-route-1
     - wge
     - global route; detailed route stopped
     - +2.2 (flow)
     - 0
     - -297.0 (flow, 3 endpoints)
     - 0
     - 16,778 router markers after pass 1
     - 109,073
     - top not routed; see wge_first_route.rst
   * - top-route-2
     - wge
     - detailed route, stopped
     - +3.3 (flow)
     - 0
     - -8.0 (flow, SS)
     - 0
     - 64 router markers after pass 5, all at the sensor's M4 pins
     - 109,073
     - balanced tree kept; sensor pins moved to M5; see wge_second_route.rst
   * - top-route-3
     - wge
     - GDS, sign-off
     - +18.0
     - 0
     - -12.8 (57 endpoints)
     - 0
     - 0 beyond the stock classes, on the windows sampled (271 of 1,352)
     - 109,073
     - SIGNOFF FAIL, items in signoff/pending (hold, scan slew, IR, sensor rail opens, scan crossing); see wge_second_route.rst
   * - top-route-4
     - wge
     - GDS, ECO (supply only), sign-off
     - +0.1
     - 0
     - -1.2 (1 endpoint; SS -0.9)
     - 0
     - 0 beyond the stock classes, on the windows sampled
     - 109,073
     - SIGNOFF FAIL with slack, electrical (3 slew pins) and record open; drop 2.84/2.94%; see wge_third_route.rst
   * - top-route-5
     - wge
     - GDS, ECO, sign-off
     - +12.6
     - 0
     - +1.2 (FF)
     - 0
     - 0 beyond the stock classes, on the windows sampled (271 of 1,352)
     - 109,073
     - M5 pins clear of the straps; before the ECO setup -12.9 ps and three routing attempts that stopped; with the ECO of d9fd5a1 SIGNOFF PASS, drop 1.36/1.61%; see wge_fourth_route.rst and wge_fifth_route.rst
   * - top-route-6
     - wge
     - GDS, ECO, sign-off
     - +13.4
     - 0
     - +3.7
     - 0
     - 0 beyond the stock classes, on the windows sampled (271 of 1,352; 606,452 stock markers in 18 rules not judged)
     - 109,073
     - M4 pins clear of the rails' via stacks; SIGNOFF PASS (recorded), drop 1.36/1.49%, stacked 2.80/2.92%; see wge_fifth_route.rst
   * - lane-route-4
     - wge_lane
     - GDS, ECO; no sign-off
     - -22.0 (final report), +6.7 after the ECO (flow)
     - 0 after the ECO
     - +9.7 (flow)
     - 0
     - not run
     - 9,487.5
     - stream data registers without enable; chains reordered behind the tree; lane ECO stage added; 2,701 hold buffers (11.5%); see wge_sixth_route.rst
   * - lane-route-5
     - wge_lane
     - GDS, sign-off
     - +8.4
     - 0
     - +6.3
     - 0
     - 0 beyond the stock classes, on the windows sampled (36 of 110)
     - 9,487.5
     - outputs reset from the rst_n port; SIGNOFF FAIL on electrical only (scan_out[0] and [3] without port buffer, lost in the reorder)
   * - lane-route-6
     - wge_lane
     - GDS, sign-off
     - +9.3
     - 0
     - +5.7
     - 0
     - 0 beyond the stock classes, on the windows sampled (36 of 110; 7,327 stock markers in 14 rules not judged)
     - 9,487.5
     - reorder keeps the port buffers; SIGNOFF PASS (recorded), drop 1.69/1.63%, 1,722 hold buffers (7.4%); see wge_sixth_route.rst
   * - top-route-7
     - wge
     - GDS, ECO, sign-off
     - +24.9
     - 0
     - +4.4
     - 0
     - 0 beyond the stock classes, on the windows sampled (271 of 1,352; 625,632 stock markers in 18 rules not judged)
     - 109,073
     - chains reordered behind the tree, lanes balanced to their mean, new grid; SIGNOFF FAIL on one clock pin's slew (122.7 ps at TT); 2,617 hold buffers (10.7%); drop 1.19/1.245%; see wge_sixth_route.rst
   * - lane-route-7
     - wge_lane
     - GDS, sign-off (``make signoff`` from a clean clone at 6fdceb7)
     - +9.3
     - 0
     - +5.7
     - 0
     - 0 beyond the stock classes, on the windows sampled (36 of 110; 7,327 stock markers in 14 rules not judged)
     - 9,487.5
     - same final database as lane-route-6; SIGNOFF PASS (recorded), release run PASS; see release_1_0.rst
   * - top-route-8
     - wge
     - GDS, ECO, sign-off (``make signoff`` from a clean clone at 6fdceb7)
     - +14.6
     - 0
     - +3.8
     - 0
     - 0 beyond the stock classes, on the windows sampled (271 of 1,352; 619,925 stock markers in 18 rules not judged)
     - 109,073
     - far clock sinks buffered at the tree stage, placed against lane-route-7's views; SIGNOFF PASS (recorded); 2,909 hold buffers (11.8%); drop 1.19/1.245%; see release_1_0.rst
   * - lane-route-8
     - wge_lane
     - GDS, sign-off (``make signoff`` from a clean clone at e6f0e0f)
     - +9.3
     - 0
     - +5.7
     - 0
     - 0 beyond the stock classes, on the windows sampled (36 of 110; 7,327 stock markers in 14 rules not judged)
     - 9,487.5
     - same final database as lane-route-7; SIGNOFF PASS (recorded), release run PASS; see wge_seventh_route.rst
   * - top-route-9
     - wge
     - GDS, ECO, sign-off (``make signoff`` from a clean clone at e6f0e0f)
     - +22.1
     - 0
     - +4.8
     - 0
     - 0 beyond the stock classes, on the windows sampled (271 of 1,352; 623,927 stock markers in 18 rules not judged)
     - 109,073
     - M9 as one pattern of eight straps a column; SIGNOFF PASS (recorded), release run PASS; every project check passes; drop 1.103/1.178%; 2,909 hold buffers (11.8%); see wge_seventh_route.rst
   * - lane-route-9
     - wge_lane
     - GDS, ECO, sign-off (``make signoff`` from a clean clone at 1cf8edf)
     - +10.7
     - 0
     - +6.6
     - 0
     - 0 beyond the stock classes
     - 9,487.5
     - scan inputs repaired at their own 10 ps margin; SIGNOFF PASS (recorded), release run PASS; 2,092 hold buffers (from 2,640); see release_1_1.rst
   * - top-route-10
     - wge
     - GDS, ECO, sign-off (``make signoff`` from a clean clone at 1cf8edf)
     - +14.1
     - 0
     - +8.0
     - 0
     - 0 beyond the stock classes
     - 109,073
     - scan margin, trunk register, ECO balance by threshold voltage; clk spread 39.4 ps; 1,578 hold buffers; SIGNOFF FAIL on one pin's clock slew at TT (65.1 ps), every project check passes; see release_1_1.rst
   * - lane-route-9 (rebuilt)
     - wge_lane
     - GDS, ECO, sign-off (built in a fresh clone at 7dd8816 on another machine; ``make signoff`` at 2ef3330)
     - +10.7
     - 0
     - +6.6
     - 0
     - 0 beyond the stock classes
     - 9,487.5
     - every stage's checksum equals release 1.1's; SIGNOFF PASS (recorded), release run PASS; see release_1_2.rst
   * - top-route-11
     - wge
     - GDS, ECO twice, sign-off (``make signoff`` at 2ef3330)
     - +20.3
     - 0
     - +0.4
     - 0
     - 0 beyond the stock classes
     - 109,073
     - register copy mended; ECO slew buffer on one clock pin; first ECO left 1,719 routing markers, second routed every signal net again to 0; clock slew 25.5 ps at TT; 1,635 hold buffers; SIGNOFF PASS (recorded); see release_1_2.rst
   * - top-route-12
     - wge
     - GDS, ECO, threshold-voltage swaps, sign-off (``signoff run`` at 9fcd2b9)
     - +15.7
     - 0
     - +3.8
     - 0
     - 0 beyond the stock classes
     - 109,073
     - clean rebuild here; detailed routing differs from top-route-11's; ECO with 20 ps more hold uncertainty below its slew buffer, 405 hold buffers, flow FF hold -3.5 ps; a second ECO with hold buffers left 289 routing markers and was replaced by threshold-voltage swaps (flow FF hold +8.4 ps); 1,972 hold buffers; SIGNOFF PASS (recorded), every project check passes; see release_1_3.rst

The figures of lane-route-3 are those of the sign-off run itself, recorded
in signoff.csv. The top's die area is the L outline, 517.914 x 252.720 um
less the 172.638 x 126.360 um notch.

2. Records
==========

* ``wge_first_route.rst``: the top's clock tree, hold repair and global
  route, and why detailed routing did not finish.
* ``wge_second_route.rst``: the balanced top tree, the sensor's pins, the
  routed top, its sign-off run and flat timing.
* ``wge_third_route.rst``: the bump-fed power mesh, the scan stitch past
  synchronisers, the repair margins, the ECO stage and the sign-off run of
  top-route-4.
* ``wge_fourth_route.rst``: the rows under the drain port, the global
  route's extra rounds, the ECO's setup repair and routing restarts, and
  the partial sign-off of top-route-5 before its ECO.
* ``wge_fifth_route.rst``: the ECO's routing (clock nets' non-default
  rules) and dont-use cells, the sign-off of top-route-5 after its ECO, and
  top-route-6 with the clock pin off the rail's via stack.
* ``wge_sixth_route.rst``: the hold repair volume and its causes, the
  scan chains reordered behind the tree, the lanes balanced to their mean
  insertion, the lane's ECO stage and the clock nets' routing rule, the
  lane's reset at its ports, the top's grid attempts, and top-route-7.
* ``wge_lane_first_route.rst``: the lane's clock tree, register-file
  clocks, hold margin, routing and sign-off over its three layouts.
* ``wge_lane/``: the lane's timing by stage, global-route congestion, worst
  paths at SS and FF, and the sign-off summary and items.
* ``wge/``: the top's clock-tree, global-route, final and ECO summaries,
  its sign-off summary and recheck, and the flat-timing lines (top-route-4).
* ``wge_route5/``: the same for top-route-5: flow summaries, the partial
  sign-off before its ECO, the ECO's summary and log lines, and the
  sign-off summary and IR shares after it.
* ``wge_route6/``: the same for top-route-6, with the sign-off items of
  the slack, electrical, ir and clocks checks, flat timing and the scan
  flush.
* ``wge_route7/`` and ``wge_lane_route6/``: flow summaries of top-route-7
  and lane-route-6 by stage (tree, global route, final report before and
  after the ECO, cells), and their sign-off verdict lines; ``wge_route7/``
  also holds flat timing, IR shares and the scan flush.
* ``release_1_0.rst``: ``make signoff`` from a clean clone (lane-route-7
  and top-route-8), its timeline and verdict lines, the project checks, the
  release runs and the hand-off.
* ``wge_route8/`` and ``wge_lane_route7/``: flow summaries of top-route-8
  by stage, both levels' sign-off verdict lines, the project checks, flat
  timing and IR shares (lane-route-7's flow summaries equal those in
  ``wge_lane_route6/``).
* ``wge_seventh_route.rst``: the fourth grid attempt, ``make signoff``
  from a clean clone at e6f0e0f (lane-route-8 and top-route-9) with every
  project check passing, the release runs, the traced causes of the top's
  clock spread and hold repair volume with a tree-stage experiment, and
  the lane mutant proofs.
* ``wge_route9/`` and ``wge_lane_route8/``: flow summaries of top-route-9
  by stage, both levels' sign-off and release verdict lines, the project
  checks, flat timing, IR shares and the scan flush.
* ``formal_lane.txt``: the output of ``make formal-lane``.
* ``release_1_1.rst``: release 1.0's baseline, the repeatability of the
  routed top, the causes of release 1.0's clock spread and hold volume with
  their fixes and gains, and ``make signoff`` of release 1.1 (lane-route-9
  and top-route-10).
* ``wge_route10/`` and ``wge_lane_route9/``: flow summaries of release
  1.1's levels by stage, worst paths and clock-tree excerpts, the
  sign-off and release verdict lines, the project checks and flat timing.
* ``formal_bad.txt``: the output of ``make formal-bad``.
* ``shift_power.txt``: the output of ``make shift-power`` on release 1.2's
  layouts.
* ``handoff_1_2.txt``: the check lines, tables and manifest columns of
  ``make handoff-collect`` on release 1.2's build.
* ``engine_model_check_1_0.txt``: the engine timing model check on release
  1.0's Liberty, which it fails.
* ``release_1_2.rst``: the register copy's miss across one-domain resets,
  its mend and tests, the lane rebuilt with release 1.1's checksums,
  top-route-11 and ``make signoff`` of release 1.2.
* ``wge_route11/`` and ``wge_lane_route9_rebuild/``: flow summaries of
  top-route-11 by stage, its ECO's clock-slew list, worst paths and
  clock-tree excerpts, both levels' sign-off and release verdict lines,
  and the project checks.
* ``release_1_3.rst``: the top's FF hold miss of release 1.2 when rebuilt
  elsewhere, the ECO's hold margin below its clock slew buffer, the second
  ECO that did not route, the threshold-voltage swap stage, and the
  sign-off of top-route-12 (release 1.3).
* ``wge_route12/``: flow summaries of top-route-12 by stage, its ECO's
  clock-slew list, the swap stage's list and summary, worst paths and
  clock-tree excerpts, the sign-off verdict lines and the project checks.
