..
   ===========================================================================
   wge_seventh_route.rst    Top-route-9: fourth grid attempt, make signoff
   ===========================================================================

==========================================================
Top-route-9: the top's M9 columns and make signoff
==========================================================

1. The top's grid
=================

Top-route-8 left the top's own VSS drop at 1.245% against its 1.2% share
after three grid attempts (``runs/wge_sixth_route.rst``, section 4). The
drop map of that layout puts the worst VSS node on lane 4's centre line,
near its top row, and splits its 8.69 mV as below (a drop analysis of
top-route-8's layout with the sign-off run's resistances, feed points and
instance power, which read 8.69 mV where sign-off read 8.71 mV).

======================================  ==========  ==========
worst VSS node of lane 4, top arm       six straps  eight straps
======================================  ==========  ==========
at the lane's M6 pin                    8.69 mV     8.22 mV
on M7 above it                          7.74 mV     7.25 mV
on M8 above it                          6.91 mV     6.40 mV
on the VSS column's M9, same row        4.84 mV     4.15 mV
======================================  ==========  ==========

More than half of the drop is the way down the M9 column from the lane's
top rows to the VSS pads' row, 42 um below them, since the outline leaves
no pad row above. The lanes of the right half of each arm have their
centre lines 22 um from the nearest VSS column, the others 5 um, which is
why lanes 3 to 7 carry the worst VSS drop and lanes 0 to 2 the worst VDD
drop.

The fourth attempt widens the M9 columns. Each rail's column held six
1.96 um straps 4.08 um apart, drawn by six strap commands, because pdngen
drops a strap that stands 2 um or less from a strap of another command.
One strap command with a net list of eight VDD and eight VSS straps now
draws the whole layer as one pattern of 1.96 um straps at a 3.125 um
pitch: eight straps a column instead of six, six of them under each pad
instead of four, and the same 1.165 um gap between all straps (the deck
asks 1.0 um beside straps this wide). Redrawn on top-route-8's layout, the
drop analysis gave:

==============================================  ==========  ==========
grid on top-route-8's layout                    VDD         VSS
==============================================  ==========  ==========
six straps a column (top-route-8)               8.30 mV     8.69 mV
eight straps from eight commands                8.26 mV     8.78 mV
eight straps, one pattern (kept)                7.70 mV     8.22 mV
the same, M8 straps 1.68 um wide                9.18 mV     10.20 mV
==============================================  ==========  ==========

With eight commands pdngen dropped every second strap, as before. The
wider M8 straps raised the drop and were not kept; the reason was not
traced. Commit e6f0e0f made the change, with the regenerated bump feed
points (912 for VDD and 816 for VSS, against 608 and 544).

2. The run
==========

``make -k signoff SIGNOFF_ARGS=--record`` ran on 2026-12-25 in a fresh
``git clone`` with an empty ``build/``, at commit e6f0e0f, on 8 threads a
stage and 8 sign-off cores. No committed file was edited during the run;
the run rewrote the routed picture and, with ``--record``,
``runs/signoff.csv``. Its layouts are lane-route-8 and top-route-9.

======================================  ==========  ==========  ==========
step                                    start       end         duration
======================================  ==========  ==========  ==========
lane, synthesis to views                18:06       18:49       43 min
lane sign-off                           18:49       18:54       5 min
top, synthesis to GDS with its ECO      18:54       21:03       2 h 9 min
top sign-off                            21:03       21:30       27 min
project checks                          21:30       22:03       33 min
======================================  ==========  ==========  ==========

The verdict lines (``runs/wge_lane_route8/signoff.txt``,
``runs/wge_route9/signoff.txt``)::

  SIGNOFF PASS wge_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, which sits outside the project's
working folder; the release runs compare it. Lane-route-8's final database
has the same checksum as lane-route-7's and lane-route-6's. Top-route-9
takes the same stages as top-route-8 up to global routing, with the same
reports; the M8 and M9 vias change the router's M7 obstructions, so the
detailed routes differ.

``make`` ended with status 0, 3 h 58 min after it started: every flow
stage, both sign-off runs and every project check passed.

3. Figures
==========

Top-route-9's figures from its sign-off run, against top-route-8's
(release 1.0). Lane-route-8's are lane-route-7's (``runs/release_1_0.rst``).

============================================  ======================  ======================
figure (sign-off run)                         top-route-8             top-route-9
============================================  ======================  ======================
setup WNS, SS, func                           +14.6 ps                +22.1 ps (``drn_ready`` into lane 7's drain-queue ready register)
hold WNS, SS, func                            +13.3 ps                +13.3 ps (``opd_data[12]`` into ``u_grad_compressor.low_data[12]``)
hold WNS, SS, shift                           +11.4 ps                +7.5 ps (``scan_in[1]`` into a lane 1 drain-queue word)
hold WNS, FF, func and shift                  +3.8 ps                 +4.8 ps (``u_grad_compressor.out_word[8]`` into ``u_foot5.grd_data[8]``)
clk port skew, SS                             29.7 ps                 28.2 ps (limit 53.3 ps)
clk spread at registers, SS                   99.2 ps                 97.5 ps
worst clock slew                              31.5 ps                 33.0 ps (limit 60 ps)
static drop, VDD / VSS                        1.190% / 1.245%         1.103% / 1.178% (share 1.2%)
sensor rail drop, VDD_SNS / VSS_SNS           0.04% / 0.49%           0.04% / 0.49%
bump feed points, VDD / VSS                   608 / 544               912 / 816
power, ``test=workload``                      420.4 mW                420.4 mW
logic cells placed / hold buffers             24,708 / 2,909          24,708 / 2,909 (11.8%)
DRC                                           0 beyond the stock      0 beyond the stock
                                              classes, 271 of 1,352   classes, 271 of 1,352
                                              windows                 windows
die area (goal 130,900 um2)                   130,887 um2             130,887 um2
============================================  ======================  ======================

The hold buffers again come 2,416 from the tree stage, 490 from global
route and 3 from the ECO.

4. Project checks
=================

``make signoff`` ran the checks on the final layouts
(``runs/wge_route9/checks.txt``, ``flat_sta.txt``, ``ir_shares.txt``,
``scan_flush.txt``). Every check passed.

=====================================  ====================================================
check                                  result
=====================================  ====================================================
floorplan targets                      pass at both levels
SLVT share                             pass: top 11.4%, lane 12.3%, engine 12.2% of 209,764 logic cells
channel widths                         pass: plain channels 9.360 to 9.408 um (at most 12)
bump feed points                       pass: the committed copy equals a fresh one
four-state reset run                   pass
scan flush                             pass at both levels, every chain
IR shares                              pass, 8 of 8: lane 1.688% and 1.629% (share 1.8%), top 1.103% and
                                       1.178% (share 1.2%), stacked 2.791% and 2.807% (at most 3%),
                                       sensor rail 0.04% and 0.49% (at most 2%)
flat timing, func                      pass: setup +9.3 ps at SS; hold +20.5 ps at SS, +4.8 ps at FF
                                       (``u_grad_compressor.out_word[8]`` into ``u_foot5.grd_data[8]``)
flat timing, shift                     pass: hold +18.2 ps at SS, +4.8 ps at FF
flat hold through a lane pin, FF       +13.5 ps (top-route-8: +12.0 ps)
clk spread across both levels          111.3 ps at SS, 63.3 ps at FF
=====================================  ====================================================

The flat FF hold aim of +5 ps is missed by 0.2 ps, on the top's own path.

5. Release runs and hand-off
============================

With ``build/`` of the project's working folder linked to the clone's
build, at commit f4cc8c7 (records only since e6f0e0f), ``signoff run
signoff/NAME.toml --release`` ran at both levels, each with its own
``--out``::

  SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compare the locked limits and the recorded figures (``record``: 19
and 22 figures). Verdict lines: ``runs/wge_lane_route8/signoff_release.txt``,
``runs/wge_route9/signoff_release.txt``.

``make handoff-collect HANDOFF_CORES=4`` then ran on the same build (commit
0300ab2, with the run names and commit given on the command line; commit
that adds this record makes them the Makefile's defaults). It collected 65 files and passed
every step (``runs/wge_route9/handoff/``). The hand-off SDC check agrees
with sign-off within 0.001 ps at all 12 level, mode and corner
combinations. The engine's LEF now carries 228 ``VDD`` and 204 ``VSS``
shapes under the pads (152 and 136 before). The engine Liberty still
gives the clk tree arcs the wrong way round (section 8).

6. Clock spread and hold repair
===============================

Both aims stay missed in top-route-9: the clk registers spread over
97.5 ps at SS (aim 50 ps) and 2,909 of the top's 24,708 cells are hold
buffers (11.8%, aim 10%). The causes were traced on top-route-8, whose
tree and repair top-route-9 repeats.

* One register, ``u_act_compressor.out_word[50]``, hangs on a trunk net
  that also feeds eight balance buffers. The balance step delays only
  buffers and gates, so this register stays about 37 ps earlier than any
  other (415.4 ps against 452.7 ps at SS, final layout). Without it the
  spread is 62.0 ps.
* The placement estimate, on which the tree is balanced, errs by a
  different amount on each subtree: after extraction the west subtree
  (drain queues 0 and 1, lane feet 0 and 1) kept its arrival, and the
  others came 8 to 24 ps earlier. The spread, less the intended offsets,
  grows from 28.2 ps after the tree to 62.0 ps on the final layout.
* 1,613 of the 2,909 hold buffers (55%) sit on scan hops (QN into SI).
  Launch and capture share a clock gate in 1,362 of 1,583 hops, with a
  median skew of 0.1 ps. Before repair 1,265 of those endpoints had 10 to
  15 ps of hold slack, and only 35 failed. They are buffered because the
  tree stage repairs every path to the 15 ps hold margin.
* 543 buffers (19%) sit behind the operand ports, whose minimum input
  delay of 0 leaves real misses down to -20.4 ps at FF.

An experiment on top-route-8's placement, in a scratch copy of the flow,
tried two changes, each against one cause:

* the balance step also delays a register that sits on a net with tree
  children, by the same rounds as a branch;
* the tree stage and the global-route stage exclude the scan inputs from
  the 15 ps hold repair, and the tree stage then repairs them at 5 ps
  (the ECO repairs them again on extracted parasitics).

Figures at the slow corner, against top-route-8's own stages (top-route-9
repeats them up to global routing). The experiment ran on 3 threads, so
its stages are not a repeat of the 8-thread flow.

======================================================  ============  ============
figure                                                  top-route-8   experiment
======================================================  ============  ============
tree stage: clk registers, less offsets (balance log)   384.8-464.4   437.9-464.4
tree stage: clk spread, placement parasitics            81.1 ps       47.0 ps
tree stage: hold buffers                                2,416         1,008
global route: clk spread                                120.0 ps      81.9 ps
global route: hold buffers added                        490           254
routed, before the ECO: clk spread, extracted           97.9 ps       57.0 ps
routed, before the ECO: setup WNS / hold WNS at SS      -27.4 / +21.6  -10.3 / +6.1
======================================================  ============  ============

The spread includes the compressors' operand registers, which the balance
step clocks 30 ps early by intent. The experiment's ECO was still routing
when this record was written.

The experiment is not part of top-route-9 and has not been through
sign-off; the flow scripts at e6f0e0f are unchanged.

7. Lane mutants
===============

All three lane mutants that survive sign-off's draws are now proved
equivalent to the design (``make formal-lane``, ``runs/formal_lane.txt``;
4 proofs pass in 34 min).

==================  ====================================  ==========  ==============================
task                engine                                time        result
==================  ====================================  ==========  ==============================
drain_read          abc pdr, traces replayed on z3        4 s         pass
act_headers         k-induction, z3 unrolled, one solver  1,879 s     pass (the header lemma)
                    per check
window_read         k-induction, z3                       2 s         pass, on the lemma
hazard_entry        k-induction, z3 unrolled              38 s        pass, on the lemma
hazard_entry_cover  bounded cover, z3, 16 steps           134 s       compare at entry 4 unreached
==================  ====================================  ==========  ==============================

The header lemma was undecided after 20 min in z3's incremental mode.
Three changes decided it: the slot chain invariant now counts each
header's distance back from the write pointer, which a retirement leaves
unchanged; z3 gets an unrolled model and a fresh solver for each check;
and the stream buffer's model keeps only the header fields, the other
read bits free. The hazard compare at window entry 4 can never be true: a
group from the same row took an earlier, and so lower, position of the
rising list, and a group from an earlier row is in the stage only in a
row's first two cycles, where the offset is 0 or the row index is lower.
The proof's invariants cover the position lists, the matcher window, the
groups in flight and row order; each was seen failing on a broken copy of
the RTL except the three listed below.

8. Not checked, or still open
=============================

* Three invariants were not seen failing on a bad input: two of
  ``hazard_entry`` (a group from another row in the matcher's first or
  second stage has age 0, or at most 1) and one of ``act_headers`` (a held
  slot has all its words), whose bad-input run timed out.
* The restated slot chain invariant of ``act_headers`` was seen failing
  on a broken copy of the RTL with an earlier revision of the proof file,
  whose assertion text is the same; on the final file that run timed out.
* The experiment of section 6 has not been through sign-off; the signed-off
  flow keeps the 15 ps hold margin on every path and the old balance step.
* The engine Liberty's clk arcs are the wrong way round (min 401.5 ps, max
  297.4 ps at SS on top-route-8). Reproduced in a session of its own:
  write_timing_model takes the latest sink by its latency including a lane
  pin's internal clock-tree latency (lane 1: 297.4 + 227.9 ps), but writes
  only the pin's network latency. The integration notes give the arrivals
  to use.
* ``cnv_clk`` is still not balanced against the registers that feed EN
  and SEL (about 200 ps); the ECO checks their hold at SS.
