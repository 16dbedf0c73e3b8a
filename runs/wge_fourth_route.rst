..
   ===========================================================================
   wge_fourth_route.rst    Edge rows, routing restarts and the signal ECO
   ===========================================================================

===========================================
Fourth routed top (``wge``, top-route-5)
===========================================

1. Causes
=========

The sign-off run of top-route-4 (``wge_third_route.rst``) left hold short
by 0.9 ps (SS) and 1.2 ps (FF) at one scan-in endpoint each and three pins
up to 12 ps over the slew limit. The ECO stage that repairs them stopped in
detailed routing with DRT-1231. The top's worst static drop (2.84% VDD,
2.94% VSS) stood in the two rows above the notch, under the drain port.

2. Rows under the drain port
============================

The drain pins stand on M5 at the notch's top edge, 0.5 um long, spread
over x 96 to 171 um on every sixth track. pdngen cuts an M5 strap short
where it meets a pin. In top-route-4 every M5 strap over that stretch
began at y 127.147 um, above the first two rails (y 126.63 and 126.90 um),
while the straps left of x 96 um reached y 126.607 um. Those two rails had
no via up to M5 over 75 um and fed their cells along M2.

``place_pin_row`` (``flow/wge/floorplan.tcl``) now skips the M5 tracks
within 0.2 um of an M5 strap. On the new floorplan every strap over the
notch reaches y 126.607 um (VDD) and 126.877 um (VSS), as elsewhere.

3. Global routing
=================

The first attempt of this run kept 13 overflow on M6 after ten extra
rounds, in the gcells just inside the lanes' south edges on the nets that
join a lane's chains in series, and the incremental route after repair
stopped on it (GRT-0116). A route of the same clock-tree database with 30
rounds cleared them after 15, so ``GLOBAL_ROUTE_ARGS`` now allows 30. The
run then had no overflow on M2 to M7.

4. ECO stage
============

``flow/wge/eco.tcl`` now repairs setup at a 5 ps margin besides slew and
hold, reroutes the nets of the cells beside every new or resized cell, and
restarts the router when it stops with DRT-1231 (section 5). It also puts
delay buffers ahead of the sensor's EN and SEL registers until their SS
hold has the ECO's margin: after global routing this run read -47.6 ps at
SS there, which the tree's repair had left because its FF view of those
registers is wrong with both corners loaded. On the extracted database they
read +12.1 and +43.8 ps, so the ECO added none.

The flow figures of this run (``runs/wge_route5/``) are listed below, with
those of top-route-4 for comparison.

===========================================  ====================  ====================
stage                                        top-route-4           top-route-5
===========================================  ====================  ====================
hold buffers of the tree's repair            7,704                 8,453
clk spread at SS after the tree              73.4 ps               104.9 ps
global route, SS setup / hold                +1.6 / +16.0 ps       -1.1 / -47.6 ps
global-route overflow                        0                     0
detailed route                               0 markers             0 markers
final report, SS setup / SS hold             0.0 / -0.9 ps         -17.8 / +3.3 ps
===========================================  ====================  ====================

The SS hold figure of top-route-5 after global routing is the sensor's EN
register (above). The final report's setup misses are six paths from
``drn_ready`` into the drain queues (``in_ready`` and ``write_pointer``),
whose last net to lane 4's queue carries 31.6 fF at a 230 ps slew.

The ECO's repair then found 32 slew pins (26 buffers, 9 cells resized),
8 setup endpoints (8 cells resized, slack +7.9 ps on the repaired nets'
wire-load estimate) and 5 hold endpoints (5 buffers).

5. Routing restarts
===================

The detailed router, on the routed top with 391 nets unrouted, stopped at
the start of its second pass, 30 minutes in, with DRT-1231 at
``u_foot4.act_data[59]/D``. The second attempt, with that cell's and its
neighbours' 24 nets also unrouted, stopped in its second pass 50 minutes
in (another run shared the cores), at ``u_foot5.grd_data[19]/SI``. Neither pin's cell had been touched by the
ECO. The third attempt unroutes every signal net (29,106) and routes them
again from the guides, the clock nets kept. It got through its second pass
without a stop, with 12,792, 4,191 and 3,756 markers after passes 0, 1 and
2 (the flow's own routing of this run had 8,555 after pass 0 and 35 after
pass 3). It did not converge: passes 3 to 13 left 2,293 to 2,253 markers,
where the flow's own routing had reached 35 after pass 3. It was still
running, 90 minutes in, when these files were written, and the session
ends before it can finish, so the ECO's database does not exist. The
stalled count suggests that the guides, made by the incremental global
route around the routed top, do not serve a reroute of every net; a
global route of all nets ahead of the full reroute is the next thing to
try. On the routed database of
top-route-4 the first version of the stage had stopped the same way twice,
at ``u_drain.g_lane[1].u_fifo.words[418]/D`` both times.

The restart was tested in a scratch session (not kept) with a stub
router that stops with DRT-1231, on the routed database of top-route-4: it
unrouted 32 nets after the first stop, every
signal net after the second, and gave up after the third.

5. Sign-off of top-route-5
==========================

The ECO had not finished when these files were written, so no full
sign-off run of top-route-5 exists. ``signoff run`` with a copy of
``signoff/wge.toml`` whose database is the pre-ECO one, ``--only
ir,slack,electrical,clocks`` (``runs/wge_route5/signoff_pre_eco.txt``),
gave:

=============================  =============================================
item                           figure
=============================  =============================================
setup, SS (func)               -12.9 ps, 2 endpoints (``drn_ready`` to the drain queues)
hold, func FF                  -3.3 ps, 1 scan-in endpoint
hold, shift SS / FF            -1.5 / -7.0 ps, 1 and 2 scan-in endpoints
slew, SS                       2 pins over, worst 0.341 ns (limit 0.32 ns)
clocks                         passes
static drop                    VDD 1.36%, VSS 1.61% (limit 3%); sensor rail 0.04% and 0.49%
=============================  =============================================

The drop fell from 2.84% and 2.94% in top-route-4. The rows under the drain
port no longer appear among the worst points. The worst VDD point is now at
lane 1's supply pins (1.36%, as in top-route-4), and the worst VSS point is
the root buffer of the lanes' clock at the notch's inner corner
(``u_lane0_clock_buffer_1``, 1.61%). At lane 7's supply pins VSS drops
1.49%. Added to the lane's own worst drops (1.44% VDD, 1.42% VSS), the
worst points stack to 2.80% and 3.03%. ``scripts/ir_shares.py`` adds them
that way and holds the top to its 1.2% share, so it still fails
(``runs/wge_route5/ir_shares.txt``, run on the partial sign-off's report).

6. Open
=======

* The ECO of top-route-5: its full reroute, the final report and GDS, and
  a full sign-off run. The restart costs 30 minutes or more a stop, and
  the router stopped at a different untouched pin each time. The full
  reroute takes about as long as the flow's own detailed routing.
* Static drop: the worst VSS point (1.61%) is the pair of BUFx12 clock
  buffers at the ``clk`` pin (``clk_entry_buffer`` and
  ``u_lane0_clock_buffer_1``, x 172.9 um, y 112.05 to 112.59 um). The pin
  lies on M4 at y 112.272 to 112.296 um, just under the VSS rail at
  y 112.32 um. The database has that rail's via stack up to M5 at
  x 178.5 um but none at the strap at x 173.1 um, so the two buffers draw
  VSS along M2 from 5.4 um away. No fix has been tried yet. Pins on M4
  need a keep-out from the rails' via stacks like that of the M5 pins from
  the straps, so that the worst points stack under 3% and the top meets
  its 1.2% share.
* Flat timing and the top scan flush were not run on top-route-5.
