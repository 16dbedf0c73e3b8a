..
   ===========================================================================
   wge_fifth_route.rst    ECO routing, the ECO's cells and the clock pin's via stack
   ===========================================================================

==============================================================
Fifth routed top (``wge``, ECO of top-route-5 and top-route-6)
==============================================================

1. Causes
=========

The ECO stage of top-route-5 (``wge_fourth_route.rst``) did not finish:
its detailed routing stopped twice with DRT-1231 at pins it had not
touched, and a reroute of every signal net stalled at about 2,250 router
markers. The top's worst VSS drop (1.61%) stood at the two clock buffers
beside the ``clk`` pin, where the VSS rail had no via stack up to M5.

2. The ECO's routing
====================

A scratch copy of the ECO stage, stopped after the router's first pass
with ``-output_drc``, wrote the markers of that pass on top-route-5: 1,134
markers, 1,104 of them metal spacing on M1 and M2, on 449 nets besides
VDD and VSS, nearly all clock nets (``clknet_*`` and the gated clocks
behind the ICGs), each against a rail. The clock nets carry the tree's
non-default rules (``CTS_NDR_*``, wider spacing). The route stage had
ended with no marker, but read back from the database the clock wires'
access vias at buffer and gating-cell pins broke that spacing against the
rails. The router does not route a net it was not given, so no pass
cleared them; its rip-ups around such kept nets were where DRT-1231 came
from, and in the same session a second attempt counted them twice (413
and 682 on M1 and M2 in the first attempt, 826 and 1,364 in the second).

``flow/wge/eco.tcl`` now takes the non-default rule off every net before
routing (297 nets on top-route-5, 293 on top-route-6). The clock wires
stay as routed. The ECO's routing of top-route-5 then ended with 0 markers
at its first attempt, in 25 minutes (1,416, 40, 18, 1, 1 and 0 markers
after the passes); that of top-route-6 in four passes (2,166, 103, 68, 0).
Antenna check: 0 nets, 0 pins.

That first complete ECO also showed that its session had never barred
the flow's dont-use cells: its slew repair had buffered 26 pins with
HB1xp67 and its hold repair used HB4xp67. Sign-off then failed on slew,
0.408 ns at ``place4334/A``, behind an HB1xp67 that drove a 100 um net
(that run was stopped before its drc and ir checks ended). The stage now calls
``set_dont_use`` with the flow's list; its result holds no HB cell.

3. Top-route-5 after its ECO
============================

ECO of commit d9fd5a1 on the routed database of top-route-5 (flow of
commit 67a7755); excerpts in ``runs/wge_route5/`` (``eco_summary.txt``,
``eco_log.txt``, ``final_summary.txt``, ``signoff.txt``,
``ir_shares.txt``).

================================  ===================================
item                              figure
================================  ===================================
repairs                           26 slew buffers and 9 resizes, 8 setup resizes, 6 hold buffers
nets routed again                 394 (cells beside each change included)
final report, SS setup / hold     +7.5 / +10.1 ps (both corners in one session)
sign-off                          **SIGNOFF PASS**, 29 checks passed
sign-off setup, SS func           +12.6 ps (``drn_ready`` to a drain queue's write pointer)
sign-off hold, FF func            +1.2 ps (``u_grad_compressor.out_word[1]`` to ``u_foot5.grd_data[1]``)
sign-off hold, SS func / shift    +14.7 ps
static drop                       VDD 1.36%, VSS 1.61%
power                             419.8 mW
================================  ===================================

Flat timing of this layout (``make flat-sta`` on its sign-off netlists
and SPEF): func setup +13.9 ps at SS, func hold +8.0 ps (SS)
and +1.2 ps (FF), shift hold +37.4 ps (SS) and +11.4 ps (FF), all with
TNS 0; clk spreads 104.7 ps across both levels at SS. The flat and the
hierarchical worst hold at FF are the same endpoint and figure.

4. Top-route-6: the clock pin and the rail's via stack
======================================================

The ``clk`` pin lay on M4 at y 112.272 to 112.296 um, 0.5 um long from the
notch's edge (x 172.638 um) to x 173.138 um, over the VSS strap at
x 173.04 to 173.16 um. The VSS rail at y 112.32 um joins each M5 strap by
an M2-M5 via stack whose M4 pad spans y 112.308 to 112.332 um: 0.012 um
from the pin, under M4's spacing, so pdngen left that stack out, and the
two BUFx12 clock buffers beside the pin drew VSS along M2 from the next
strap, 5.4 um away.

``place_pin_row`` (``flow/wge/floorplan.tcl``) now lets an M4 pin that
comes within 0.2 um of an M5 strap skip the tracks within 0.06 um of a
rail. On the new floorplan the stack at x 173.1 um is in place, ``clk``
sits at y 112.428 um and ``rst_n`` at 121.116 um; the operand pins span
y 2.2 to 106.8 um. Top-route-6 is the flow of commit e0fb1bf from the
floorplan on, with the ECO of the same commit.

================================================  ====================  ====================
stage                                             top-route-5           top-route-6
================================================  ====================  ====================
placement, SS setup (ideal clocks)                +10.9 ps              +12.5 ps
hold buffers of the tree's repair                 8,453                 7,810
global route, SS setup / hold                     -1.1 / -47.6 ps       -0.2 / +9.2 ps
global-route overflow                             0                     0
detailed route                                    0 markers             0 markers
final report before the ECO, SS setup / hold      -17.8 / +3.3 ps       -4.9 / +7.2 ps
ECO repairs                                       26 + 9 slew, 8 setup, 6 hold    34 + 12 slew, 3 setup, 1 hold
final report after the ECO, SS setup / hold       +7.5 / +10.1 ps       +6.2 / +17.3 ps
================================================  ====================  ====================

The full sign-off run of top-route-6 (``signoff run signoff/wge.toml
--record``; ``runs/wge_route6/signoff.txt`` and ``signoff_items.txt``)
gave the figures below.

================================  ===================================
item                              figure
================================  ===================================
verdict                           **SIGNOFF PASS**, 29 checks passed
setup, SS func                    +13.4 ps (``drn_ready`` to lane 7's drain queue ``in_ready``)
hold, FF func and shift           +3.7 ps (a drain-queue word into ``u_foot6.act_data[40]/SI``)
hold, SS func and shift           +17.3 ps
clk port skew, SS func            44.9 ps (limit 53.3 ps)
static drop                       VDD 1.36% (lane 1's pins), VSS 1.49% (lane 7's pins); sensor rail 0.04% and 0.49%
power                             419.7 mW
cells                             30,413 (7,810 hold buffers from the tree's repair), 63.7% of the die
================================  ===================================

The worst VSS point moved from the clock buffers at the ``clk`` pin
(1.61%) to lane 7's supply pins (1.49%). Stacked with the lane's own
worst drops (1.44% VDD, 1.42% VSS) the worst points reach 2.80% and 2.92%,
under the 3% of each core rail (``runs/wge_route6/ir_shares.txt``). The
top's own drop is still above the 1.2% share that the specification's
IR-drop budget gives it, so ``scripts/ir_shares.py`` still fails on that
share.

Flat timing (``make flat-sta`` on the sign-off netlists and SPEF of both
levels, ``runs/wge_route6/flat_sta.txt``): func setup +13.9 ps at SS, func hold +6.5 ps (SS) and +0.2 ps (FF,
``opd_data[9]`` into ``u_grad_compressor.low_data[9]``), shift hold
+37.8 ps (SS) and +12.4 ps (FF), TNS 0 throughout; clk spreads 96.1 ps
across both levels at SS. Hold at FF is 3.5 ps thinner flat than in the
hierarchical run, which times the lanes by their views.

The top scan flush (``SCAN_ODB=build/wge/final.odb scripts/scan_flush.sh
wge``) passed on the routed netlist of top-route-6: every one of the eight
chains shifted its pattern.

5. Open
=======

* The top's own static drop (1.36% VDD, 1.49% VSS) against its 1.2%
  share. Its worst points are now the lanes' supply pins, fed from the
  M8/M9 mesh under the bump rule; the stacked sum meets the 3% limit.
* Mutant survivors of the sign-off draws (listed in the README).
* The ECO's slew and hold repair judges new nets without wire parasitics
  (EST-0027): the sign-off run is what confirms their slew.
