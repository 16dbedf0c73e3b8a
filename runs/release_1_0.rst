..
   ===========================================================================
   release_1_0.rst    make signoff from a clean checkout, hand-off, release 1.0
   ===========================================================================

=====================================================
Release 1.0: make signoff, hand-off and release runs
=====================================================

1. The run
==========

``make signoff`` ran on 2026-12-25 in a fresh ``git clone`` of the
repository with an empty ``build/``, at commit 6fdceb7. It rebuilt both
levels from RTL to GDS, ECO stages included, on 8 threads a stage
(``LANE_CORES`` and ``WGE_CORES``), and ran ``signoff run`` on each with
8 cores and ``--record``. Its layouts are lane-route-7 and top-route-8.

======================================  ==========  ==========  ==========
step                                    start       end         duration
======================================  ==========  ==========  ==========
lane, synthesis to views                12:41       13:26       45 min
lane sign-off                           13:26       13:31       5 min
top, synthesis to GDS with its ECO      13:31       15:42       2 h 11 min
top sign-off                            15:42       (stopped)   --
======================================  ==========  ==========  ==========

The top's stages: synthesis 1 min, floorplan 1 min, placement 5 min, tree
6 min, global route 7 min, detailed route 62 min, final report 5 min, ECO
44 min.

The top's sign-off run at 6fdceb7 failed its clocks check on one item
only: "nothing fails under the pending row wge:clocks:slew/*: remove the
row". The tree stage's new buffer for far clock sinks (commit 7034c09) had
removed the slew miss that the row listed, and a pending row that covers
nothing is itself a failure. The run was stopped there, at 15:52, and the
row was removed (commit d585c5d, which changes only ``signoff/pending``;
the one commit between, b430423, changes the formal proofs and the
Makefile's ``formal-lane`` target, which neither the flow nor sign-off
reads).
``make -n signoff`` in the same checkout at d585c5d then listed only the
two sign-off runs and the project checks: no flow stage was out of date.
``make -k signoff SIGNOFF_ARGS=--record`` ran from 15:51.

======================================  ==========  ==========  ==========
step (commit d585c5d, same build)       start       end         duration
======================================  ==========  ==========  ==========
lane sign-off                           15:51       15:57       6 min
top sign-off                            15:57       16:26       29 min
project checks                          16:26       17:08       42 min
======================================  ==========  ==========  ==========

The verdict lines (``runs/wge_lane_route7/signoff.txt``,
``runs/wge_route8/signoff.txt``)::

  SIGNOFF PASS wge_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, which sits outside the project's
working folder; the release runs below compare it.

Lane-route-7 equals lane-route-6: the lane's final database has the same
checksum, and its flow reports are the same byte for byte
(``runs/wge_lane_route6/``). Only the GDS's time stamp differs.

2. Figures
==========

============================================  ======================  ======================
figure (sign-off run)                         lane-route-7            top-route-8
============================================  ======================  ======================
setup WNS, SS, func                           +9.3 ps                 +14.6 ps (``drn_ready`` into lane 7's drain-queue write pointer)
hold WNS, SS, func / shift                    +35.0 / +35.0 ps        +13.3 / +11.4 ps
hold WNS, FF, func and shift                  +5.7 ps                 +3.8 ps (``u_grad_compressor.out_word[8]`` into ``u_foot5.grd_data[8]``)
setup WNS, SS, shift                          +5742.2 ps              +887.7 ps
clk port skew, SS                             17.7 ps                 29.7 ps (limit 53.3 ps)
clk spread at registers, SS                   42.2 ps                 99.2 ps
worst clock slew                              18.6 ps                 31.5 ps (limit 60 ps)
static drop, VDD / VSS                        1.688% / 1.629%         1.190% / 1.245%
sensor rail drop, VDD_SNS / VSS_SNS           --                      0.04% / 0.49%
power, ``test=workload``                      51.79 mW                420.4 mW (lanes at 51.79 mW each)
logic cells placed / hold buffers             23,132 / 1,722 (7.4%)   24,708 / 2,909 (11.8%)
utilisation                                   49.8%                   63.4%
DRC                                           0 beyond the stock      0 beyond the stock
                                              classes, 36 of 110      classes, 271 of 1,352
                                              windows                 windows
die area (goal)                               9,699.8 um2 (9,700)     130,887 um2 (130,900)
============================================  ======================  ======================

The top's hold buffers: 2,416 from the tree stage's repair, 490 from
global route and 3 from the ECO (top-route-7: 2,457, 159 and 1).

3. Project checks
=================

``make -k signoff`` ran the checks on the final layouts
(``runs/wge_route8/checks.txt``, ``flat_sta.txt``, ``ir_shares.txt``,
``scan_flush.txt``). It ended with status 2, on ``ir-shares`` alone.

=====================================  ====================================================
check                                  result
=====================================  ====================================================
floorplan targets                      pass: lane 12 of 12, top 19 of 19
SLVT share                             pass: top 11.4%, lane 12.3%, engine 12.2% of 209,764 logic cells
channel widths                         pass: plain channels 9.360 to 9.408 um (at most 12)
bump feed points                       pass: the committed copy equals a fresh one
four-state reset run                   pass
scan flush                             pass at both levels, every chain
IR shares                              **fail**: top VSS 1.245% (share 1.2%); top VDD 1.190%, lane 1.688% and
                                       1.629%, stacked 2.878% and 2.874% (at most 3%), sensor rail 0.04% and
                                       0.49% pass
flat timing, func                      pass: setup +5.5 ps at SS (``drn_ready`` into lane 7's drain-queue write
                                       pointer); hold +19.1 ps at SS, +3.8 ps at FF
                                       (``u_grad_compressor.out_word[8]`` into ``u_foot5.grd_data[8]``)
flat timing, shift                     pass: hold +18.9 ps at SS, +3.8 ps at FF
flat hold through a lane pin, FF       +12.0 ps (``u_lane0/ldr_data[12]`` into a lane 0 drain-queue word);
                                       top-route-7: +1.5 ps
clk spread across both levels          112.6 ps at SS, 64.3 ps at FF
=====================================  ====================================================

4. Release runs
===============

With ``build/`` of the project's working folder linked to the clone's
build, at commit f90200d (records only since d585c5d),
``signoff run signoff/NAME.toml --release`` ran at both levels, each with
its own ``--out``::

  SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compare the locked limits (``lock``) and the recorded figures
(``record``: 19 and 22 figures within 2%). Both passed with the
project's own ``ir_shares`` row in ``signoff/pending``; that miss stands
all the same (section 6). Verdict lines:
``runs/wge_lane_route7/signoff_release.txt``,
``runs/wge_route8/signoff_release.txt``.

5. Hand-off
===========

``make handoff-collect HANDOFF_CORES=4`` ran on these builds twice: first
at f90200d, then with the hand-off SDC fix below (its results are in
``runs/wge_route8/handoff/``). It wrote the engine's LEF, its
Liberty at SS, TT and FF, the hand-off SDC of both levels in each mode and
corner, and the GDS cell list. It copied the GDS, netlists, SPEF, lane and
sensor views, and the flat timing reports.

* The GDS has one top cell, ``wge``, with 248 cells below it, 8 placements
  of ``wge_lane`` and one empty ``wge_sensor``.
* The first collection's SDC check failed on one of twelve: ``wge_lane``
  shift TT, setup WNS 5812.542 ps against sign-off's 5810.611 ps (1.9 ps;
  the limit is 1 ps). The cause: at every lane corner, the hand-off session
  picked a different reference register for the mean arrival than sign-off
  did (TT: ``g_slot[2].u_multiplier.product[26]`` against ``ldr_ready_q``
  in sign-off's effective SDC). ``scripts/handoff/handoff_sdc.tcl`` now
  reads sign-off's reference pin from its effective SDC. The second
  collection (``runs/wge_route8/handoff/``) passed all twelve, within
  0.001 ps, and ran end to end. Given an SDC that names no reference pin
  (``sdc/wge_lane_shift.sdc`` itself), the script stops with "FAIL inputs
  ... names no reference pin of clk" and writes nothing.
* The manifest holds 65 files. Each view that a sign-off run lists among
  its inputs (12 files) matches the checksum that the run recorded.
* The engine's Liberty gives ``clk`` a ``min_clock_tree_path`` above its
  ``max_clock_tree_path`` at every corner (SS: 401.5 and 297.4 ps for a
  rising edge). Top-route-6's views gave 287.6 and 567.6 ps. The cause in
  the model writer was not traced.

6. Against top-route-7
======================

=========================================  ================  ================
figure                                     top-route-7       top-route-8
=========================================  ================  ================
lane views the top was placed against      lane-route-4      lane-route-7
clock slew, worst pin at TT                122.7 ps (fail)   31.5 ps
setup WNS SS / hold WNS FF                 +24.9 / +4.4 ps   +14.6 / +3.8 ps
clk spread at registers, SS                82.1 ps           99.2 ps
clk port skew, SS                          40.8 ps           29.7 ps
hold buffers, share of logic cells         10.7%             11.8%
static drop VDD / VSS                      1.190 / 1.245%    1.190 / 1.245%
power                                      420.5 mW          420.4 mW
=========================================  ================  ================

The slew fix worked as intended: the far sink got its own buffer at the
tree stage, and no clock pin comes near the limit. The clk spread grew:
after global routing the registers at the lanes' feet are the latest
(``u_foot0.act_valid`` at 567.4 ps against a mean of 512.9 ps at SS),
and the spread there was 120.0 ps against 65.9 ps in top-route-7. The
cause was not traced in this run.

7. Open
=======

=====================================  ===============  =========================================
aim or target                          result           state
=====================================  ===============  =========================================
SIGNOFF PASS at both levels, one       PASS, PASS       met (with the pending row removed at
``make signoff`` at one commit                          d585c5d; no flow stage rebuilt)
every project script passes            ir_shares fails  **open**: top VSS 1.245% against its 1.2%
                                                        share, after three grid attempts
                                                        (``wge_sixth_route.rst``, section 4)
hold buffers under 10% of cells        lane 7.4%        met
                                       top 11.8%        **missed** (top-route-7: 10.7%)
top clk registers within 50 ps, SS     99.2 ps          **missed** (top-route-7: 82.1 ps); the lane
                                                        feet are the latest branch after global
                                                        routing, cause not traced
flat FF hold at least +5 ps            +3.8 ps          **missed** on a top path that sign-off
                                                        also reports; through lane pins +12.0 ps
=====================================  ===============  =========================================

Also open:

* Lane mutant proofs. ``window_read`` passes only on the header lemma
  ``act_headers``, which was undecided at 20 min. ``hazard_entry`` was
  undecided at 1 h. The cover ``hazard_entry_cover`` leaves the entry-4
  compare unreached within 16 steps, a bounded result.
* ``cnv_clk`` is not balanced with the registers that feed the sensor's EN
  and SEL. The ECO checks their hold at SS and needed no buffer. Its
  two-corner repair leaves the divided clocks out.
* The engine Liberty's clock-tree arcs are the wrong way round (section
  5).
* ``make formal-lane`` was not run end to end in this session (over an
  hour); its tasks were run one by one.
