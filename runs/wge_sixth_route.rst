..
   ===========================================================================
   wge_sixth_route.rst    Hold repair volume, clock balance, lane ECO, top grid
   ===========================================================================

=========================================================
Sixth routed top and fourth and fifth lanes (closure work)
=========================================================

1. Hold repair volume
=====================

Top-route-6 carried 7,810 hold buffers from the tree's repair in 30,413
cells, and lane-route-3 3,713 in 24,627. A timing session on the top's
balanced tree before repair (``4_1_balanced.odb`` of top-route-6, flow SDC,
placement parasitics) listed the endpoints within the 15 ps margin at FF:

=====================================  ================  ================
endpoint class                         slack < 15 ps     slack < 0
=====================================  ================  ================
scan-in pins, register to register     4,851             1,285
lane pins to drain queues (D)          1,559             460
operand port to compressors (D)        711               299
other register to register (D)         85                43
=====================================  ================  ================

Two thirds were scan hops. Both stitchers ordered the chains by strip and
snake before the tree existed, so a hop could run from a register behind
one clock gate to one behind another, up to 100 ps apart before balancing.
The worst were hops out of the operand registers, clocked 30 ps early on
purpose, and into the drain queues, clocked 20 ps late. The drain queues'
misses came from the lanes as well: the lanes' chains were balanced to
the longest tree path of the lane's view (221.6 ps at SS), while the
lane's registers have a mean of 199.4 ps, so every lane's registers were
clocked about 20 ps before the top's (flat timing of top-route-6: 511.2
against 531.0 ps mean at SS).

Changes (commit 2922f55):

* ``flow/common/scan_reorder.tcl`` reorders each chain segment after the
  tree at both levels, by clock-gate group and then in the old snake
  order. Hops across groups on top-route-6's tree: 4,628 before, 245
  after; on the lane: 1,650 and 133.
* The lane's views carry the mean clock arrival at its registers
  (``wge_lane_CORNER.clock``), and the top balances the lanes' chains to
  it.
* The drain queues' late offset is gone. The operand registers keep theirs
  (-30 ps): with it their inputs still miss hold by up to 11 ps at FF
  before repair.

Trials on top-route-6's placement, tree stage only (``build/wge_x1``,
``build/wge_x2``), lane views of lane-route-3 with its mean arrival:

=====================================  ============  ============  ============
tree stage of top-route-6's placement  top-route-6   trial x1      trial x2
=====================================  ============  ============  ============
lanes balanced to                      longest path  mean          mean
drain-queue offset                     +20 ps        none          none
chains reordered behind the tree       no            no            yes
hold margin of the repair              15 ps         6 ps          6 ps
hold buffers of the tree's repair      7,810         3,930         627
clk registers at SS, placement         --            459.9-514.5   459.9-514.5
=====================================  ============  ============  ============

A 6 ps margin was not kept. After global routing the lane's hold read
4.8 ps at FF with it; the step from the flow's estimate to extraction is
about 7 ps (lane-route-3: a 14 ps margin gave 6.8 ps at sign-off), so the
lane would miss at sign-off. The margin applies to every path, since that
step does; it stays at 14 ps (lane) and 15 ps (top). A margin for only
the path groups that flat timing needs would not cover it. What the
margin costs now falls mostly on hops inside one gate group (section 2).

2. Lane-route-4: the lane's ECO
===============================

Lane-route-4 is the lane flow of commit 2922f55's lane files with the RTL
of commit 7a9df7d (stream data registers loading every cycle, so that
no lane input ends in a clock gate's enable). After detailed routing its
final report read -22.0 ps at SS on three paths from
``u_act_loader.remaining[0]`` to ``u_matcher.flat_positions[*]``, with
173.8 ps on one gate behind a 70-fanout BUFx10 net, against -3.5 ps after
global routing. The flow had no stage to repair a routed lane.

``flow/common/eco.tcl`` (the top's ECO, with the sensor parts moved into
hooks) now runs on the lane as well. Its first routing of the lane's 99
changed nets stalled at 431 markers, M1 and M2 spacing, the same fault as
the top's ECO in top-route-5: the clock nets' non-default rule with double
spacing on every layer, read back on access vias that were routed at the
default spacing. Both the top's tree and the ECO now keep the rule's
double spacing only above M3 (``flow/common/clock_rules.tcl``), instead of
the ECO stripping every clock net's rule. The lane's ECO then routed to 0
markers (219, 9, 0 after the passes). An ECO of top-route-6's routed
database with this rule (``build/wge_ecot``) also routed to 0 markers
(2,063, 101, 73, 0).

=====================================  ============  ============
lane                                   lane-route-3  lane-route-4
=====================================  ============  ============
hold buffers, tree / global route      3,696 / 17    2,597 / 104
logic cells, final                     24,627        23,567
hold buffers, share of cells           15.1%         11.5%
global route, SS setup / FF hold       --            -3.5 / +11.8 ps
final report, SS setup / FF hold       +9.6 / +6.8   -22.0 / +9.7 ps
after the ECO, SS setup / FF hold      --            +6.7 / +9.7 ps
utilisation                            51.2%         50.4%
=====================================  ============  ============

The hold buffers stay above 10% of the lane's cells: of the 2,686 in the
global-route database, 816 end at a scan-in pin (hops inside one gate
group, where a 14 ps margin plus the 10 ps hold uncertainty exceeds a
flop's clock-to-output), 398 lead to a register file's pins, and the rest
to logic.

3. Lane-route-5: the lane's reset at its ports
==============================================

The lane bench's new run ``reset_random`` showed the lane's outputs
following ``rst_n`` two edges late: ``act_ready``, ``grd_ready`` and
``ldr_valid`` high, and ``lane_busy`` low, at edges where the lane's logic
was already in reset (a drain word was taken at edge 4551 of seed 3).
Commit 7d7ce55 resets the output registers from the port as well; the
interface specification (9.4) gives the edges. Lane-route-5 is the lane
flow of that commit.

Its sign-off run failed on one item only, electrical ``port_buffers``:
``scan_out[0]`` and ``scan_out[3]`` met their chains' last registers with
no buffer between. The reorder had connected each scan output port to the
new last register and removed the port's buffer together with the serial
buffers that had lost their loads. From commit 291b694 it keeps the buffer
that drives a port and reconnects its input. Lane-route-6 is the lane flow
of that commit from the tree on.

The sign-off run of lane-route-6 (``signoff run signoff/wge_lane.toml
--record``, ``runs/wge_lane_route6/signoff.txt``) gave the figures below.

================================  =====================================
item                              figure
================================  =====================================
verdict                           **SIGNOFF PASS**, 28 checks passed
setup, SS func                    +9.3 ps
hold, FF func and shift           +5.7 ps
hold, SS func and shift           +35.0 ps
static drop                       VDD 1.688%, VSS 1.629% (share 1.8%)
power                             51.8 mW
cells                             23,132; 1,722 hold buffers (7.4%)
utilisation                       49.8%
================================  =====================================

The lane's drop rose from 1.44% (lane-route-3) to 1.69%, at a register
file's clock buffer; its data registers now load every cycle. Lane-route-5
and lane-route-6 differ from the tree on only by the port buffers; their
final reports agree within 1 ps (setup +8.3 and +9.3 ps, hold +5.8 and
+5.7 ps).

4. The top's grid
=================

The top's own static drop was 1.358% (VDD, lane 1's pins) and 1.494%
(VSS, lane 7's) against its 1.2% share. Each attempt below was drawn on
top-route-6's layout and measured with signoff's ir check:

====================================================  ===========  ===========
grid                                                  VDD          VSS
====================================================  ===========  ===========
top-route-6                                           1.358%       1.494%
narrow M8 over every pin row, V6 4 x 7 cuts           1.304%       1.440%
M8 phased to the lanes' pin rows, V6 4 x 7 cuts       1.202%       1.284%
the same, M9 columns of six 1.96 um straps (kept)     1.187%       1.242%
====================================================  ===========  ===========

About a third of the worst drop is at the lanes' pins (M6, V6 and M7 to
M8), a third across M8 to the rail's M9 column, and up to 4.5 mV up M9 to
the pad: in the top arm, the VSS pads' rows lie 40 um from the lanes' top
rows. The analysis puts each lane's current on one node per M6 pin row on
the lane's centre line, and models a 1.6 um M8 strap as two lines of
resistors and a narrow one as a single line. VSS still misses its share
by about 0.04% after the three attempts.

5. Top-route-7
==============

Top-route-7 is the top flow of commit b73dd73 (tree stage with the
changes of section 1, the grid of section 4), placed and clocked against
the views of lane-route-4; the top's GDS merges lane-route-6, and its
sign-off run uses lane-route-6's views, layout and power. The lanes' pins
and outlines are the same in both; lane-route-6's registers sit 4.3 ps
later in the slow view (199.3 against 195.0 ps mean).

==============================================  ================  ================
stage                                           top-route-6       top-route-7
==============================================  ================  ================
hold buffers, tree / global route / ECO         7,810 / -- / 1    2,457 / 159 / 1
global route, SS setup / SS hold                -0.2 / +9.2 ps    +0.1 / +37.7 ps
global-route overflow                           0                 0
final report before the ECO, SS setup / hold    -4.9 / +7.2 ps    +17.0 / +27.2 ps
ECO repairs                                     34 + 12 slew,     16 slew buffers,
                                                3 setup, 1 hold   1 resize, 1 hold
ECO routing                                     0 markers         0 markers (892, 56, 35, 2, 0)
logic cells, final                              30,413            24,348
hold buffers, share of cells                    25.7%             10.7%
==============================================  ================  ================

The sign-off run (``signoff run signoff/wge.toml --record``,
``runs/wge_route7/signoff.txt``) gave the figures below.

================================  ==========================================
item                              figure
================================  ==========================================
verdict                           **SIGNOFF FAIL**, 28 passed, failed: clocks
setup, SS func                    +24.9 ps (``opd_data[41]`` into ``u_grad_compressor.low_mask[2]``)
hold, FF func and shift           +4.4 ps (``u_act_compressor.out_word[3]`` into ``u_foot5.act_data[3]``)
hold, SS func and shift           +14.4 ps
clk port skew, SS                 40.8 ps (limit 53.3 ps)
clock slew, TT                    122.7 ps at ``u_foot7.lane_busy_seen``'s CLK (limit 60 ps), 1 of 6,544 pins
static drop                       VDD 1.190% (lane 0's pins), VSS 1.245% (lane 4's pins); sensor rail 0.04% and 0.49%
power                             420.5 mW
DRC                               0 beyond the stock classes on the windows sampled (271 of 1,352)
================================  ==========================================

The one clock pin over its slew limit belongs to a register that the tree
builder hung on a trunk net (``net5091``, driven by its repair buffer
``wire5096`` about 137 um away) instead of on a leaf. The database of the
tree stage shows it so already; nothing after the tree repairs clock
nets, and the flow's reports do not give clock-pin slew at TT.

Project checks on the final layouts (``runs/wge_route7/``): floorplan
targets pass at both levels (lane utilisation 49.8%), SLVT 12.2% of the
engine's 209,404 logic cells, plain channels 9.36 to 9.41 um, bump feed
points as committed, four-state reset run, and the scan flush of both
levels pass. ``scripts/ir_shares.py`` fails on the top's VSS share
(1.245% against 1.2%); the stacked drops are 2.878% (VDD) and 2.874%
(VSS). Flat timing (``make flat-sta``): func setup +3.8 ps at SS, hold
+14.4 ps (SS) and +1.5 ps (FF, ``u_lane1/ldr_data[31]`` into a lane 1
drain-queue word), shift hold +14.4 and +1.5 ps, TNS 0 throughout; clk
spreads 108.7 ps across both levels at SS. The flat figures of shift mode
now cover every register: the kit's clock-gate views are read without the
condition that dropped the gated clocks under a constant SE.

6. Open
=======

The aims of this round against their results:

=====================================  ===============  =========================
aim                                    result           state
=====================================  ===============  =========================
hold buffers under 10% of cells        lane 7.4%        met
                                       top 10.7%        missed by 0.7 points
top clk registers within 50 ps, SS     82.1 ps          missed
flat FF hold at least +5 ps            +1.5 ps          missed
SIGNOFF PASS kept                      lane passes      top fails on one clock pin
top VSS drop within 1.2%               1.245%           missed after three attempts
=====================================  ===============  =========================

* The top's one clock pin over its slew limit (pending row
  ``wge:clocks:slew/*``). The fix is a buffer beside that register's
  clock pin by ECO on the routed database, and a tree-stage step that
  hangs any register whose clock driver is far away on a buffer of its
  own.
* The top's clk registers spread 82.1 ps at SS in the final report. The
  balance of the tree stage ended at 59.8 ps (placement estimate, before
  the operand offset), where top-route-6's ended at 25 ps; its rounds
  stopped short this time, and the cause was not found. The drain queues
  are the latest branch (about 536 ps at SS) and set both the spread and
  the flat FF hold of +1.5 ps on the lanes' drain words.
* The top's VSS share (pending row ``ir_shares``).
* Two of the three lane mutant survivors have undecided proofs.
* ``cnv_clk`` is not balanced with the registers that feed EN and SEL:
  clocking the divider early would move the same hold repair to the
  divider's fan-out. The ECO checks EN and SEL's hold at SS (no buffer
  was needed) and leaves the divided clocks out of its two-corner repair.
* No single ``make signoff`` from a clean checkout has run at one commit.
  The lane of this round is the flow of commit 291b694; the top is that
  of commit b73dd73, built against an earlier lane's views.
