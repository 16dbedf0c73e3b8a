..
   ===========================================================================
   wge_lane_first_route.rst    First clock tree and routing of the lane
   ===========================================================================

============================================
First clock tree and routing of ``wge_lane``
============================================

1. What ran
===========

The lane ``wge_lane`` was taken from synthesis through placement, the
clock tree (``make lane-cts``), global routing (``make lane-grt``),
detailed routing, fill (``make lane-route``), the final report and GDS
(``make lane-final``), and its views for the top (``make lane-abstract``)
on 8 threads. ``make lane`` runs the whole chain. Three full layouts were
made, and sign-off (``signoff run signoff/wge_lane.toml``) was run on each
of them. The placed database was the same as before this work (+18.1 ps of
setup slack at SS with ideal clocks, 46.9% utilisation), except for four
scan port buffers added from the second layout on (+17.9 ps).

2. Clock tree
=============

The tree is built from BUFx12 (LVT) alone, with clock wires estimated at
M5's resistance in place of the platform's 51 ohm/um. Of the 2,911
registers, 2,707 sit behind the 75 clock gates. The tree builder put the
gates on one tree and the 204 free registers on another and balanced
them: at SS the registers' arrivals spread over 40 to 53 ps.

The six register files need a free clock, and three ways of giving them
one were tried. They are listed below.

* Hung directly on the nearest leaf of the free registers' tree. Those
  registers lie along the south edge, up to 90 um from the banks, and a
  bank's clock came 520 ps late (``519.7 network latency
  u_crossbar.g_bank[1].u_bank.u_ram/rclk``). Hold repair then stopped at
  the resizer's buffer limit (``[ERROR RSZ-0060] Max buffer count
  reached.``).
* A buffer of their own placed ahead of the tree. The tree builder then
  skips the whole clock net, and only the gated branches got a tree
  (``[WARNING CTS-0105] Net "clk" already has clock buffer
  regfile_clock_driver_52127. Skipping...``); registers spread from 281 to
  406 ps.
* Taken off the net before the tree, then given one BUFx12 beside their
  clock pins, whose input joins the free tree net, among the ten nearest,
  that brings them closest to the registers' mean arrival. This is the
  flow now (``cts_prepare.tcl``, ``cts_repair.tcl``). The tool's own
  lines are quoted below.

::

   [INFO FLW-0932] u_grd_buffer.u_ram.u_ram clocked from delaynet_6_clk (30.3 um away): 265.9 ps late, registers 291.4 ps.
   [INFO FLW-0932] u_crossbar.g_bank\[3\].u_bank.u_ram clocked from delaynet_2_clk (47.7 um away): 284.4 ps late, registers 291.4 ps.
   [INFO FLW-0932] u_crossbar.g_bank\[1\].u_bank.u_ram clocked from delaynet_3_clk (46.5 um away): 286.3 ps late, registers 291.4 ps.
   [INFO FLW-0932] u_act_buffer.u_ram.u_ram clocked from clknet_leaf_17_clk (29.0 um away): 274.4 ps late, registers 291.4 ps.

The SDC is then read again with the tree built, so that the port budgets
count from the registers' mean arrival, and setup and hold are repaired
at SS and FF together.

3. Hold margin
==============

Most hold repair is on scan hops between registers of different gated
branches. In a trial of the tree, 1,878 of the endpoints within 15 ps of
failing hold were scan inputs; 1,050 endpoints missed hold, 1,920 missed
it by less than 10 ps and 2,600 by less than 15 ps. A 15 ps margin took
4,140 hold buffers and 10 ps took 3,044. With 10 ps, sign-off read 6.6 ps
at FF, against the 4 to 6 ps that flat timing of the top is known to lose
inside a block. The margin was raised to 14 ps for the third layout, which
took 3,696 hold buffers.

4. Figures
==========

The figures of the three layouts are listed below. Slack is sign-off's
(extracted parasitics, one corner a session, both modes); the tree and
routing figures are the flow's.

==============================  ==========  ==========  ==========
figure                          layout 1    layout 2    layout 3
==============================  ==========  ==========  ==========
hold margin of the flow (ps)    10          10          14
hold buffers after the tree     3,018       3,044       3,696
setup WNS, func, SS (ps)        +8.2        +6.1        +6.5
setup WNS, func, FF (ps)        +114.6      +113.6      +113.7
hold WNS, SS (ps)               +27.1       +26.3       +32.3
hold WNS, FF (ps)               +7.5        +6.6        +6.8
setup and hold TNS              0           0           0
mean register arrival, SS (ps)  245.3       243.6       243.5
mean register arrival, FF (ps)  136.9       136.5       136.4
register skew, SS (ps)          37.0        51.1        49.8
port register skew (ps)         18.5        17.3        17.0
clock pin slew, TT (ps)         30.2        43.2        43.1
global-route overflow           0           0           0
router violations               0           0           0
DRC markers beyond stock        0           0           0
cells (no taps or fill)         23,961      23,989      24,627
utilisation (%)                 50.7        50.7        51.2
wire length (um)                127,431     127,575     128,213
static IR drop (%)              1.54        1.44        1.44
power, workload (mW)            51.6        51.6        51.7
sign-off                        FAIL        PASS        PASS
==============================  ==========  ==========  ==========

The slack figures of the third layout, stage by stage, with the flow's
constraints (both modes in one, scan ports free) and the flow's own
parasitics, are listed below (ps).

=============================  =========  =========  =========  =========  ===============
stage                          SS setup   SS hold    FF setup   FF hold    SS arrival
=============================  =========  =========  =========  =========  ===============
tree, before repair            -33.1      -54.3      +98.1      -35.0      271.0 (53.2)
tree, after repair             +0.1       +31.2      +110.4     +13.9      271.0 (53.2)
global route, after repair     -5.3       +32.8      +107.4     +13.7      279.0 (57.0)
routed, extracted              +9.6       +32.3      +115.2     +6.8       243.5 (49.8)
=============================  =========  =========  =========  =========  ===============

The last column is the registers' mean clock arrival with its spread in
brackets. Before repair the setup TNS at SS was -147.7 ps over 6
endpoints and the hold TNS -8,443.7 ps over 871 endpoints at FF. The
repair after the tree took 3,696 hold buffers for 2,403 endpoints, and the
one after global routing 14 buffers for slew and 17 for hold.

Global routing had no overflow, with 20% of the resources used after the
platform's 25% reduction (``runs/wge_lane/grt_congestion.txt``). Its one
setup miss was the clock gate enable below. Detailed routing ended with no
violation (``[INFO DRT-0199]   Number of violations = 0.``) and
``check_antennas`` found nothing, as ASAP7 has no antenna rules.

5. Sign-off
===========

The first layout failed one check, quoted below. The scan outputs were
stitched to their chains' last registers after the floorplan had buffered
every port, so they met logic with no buffer. ``placement.tcl`` now puts a
BUFx2 before each of them.

::

   FAIL  electrical   12 of 13 items passed, 63 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

After the port buffers, every check passed. The last run's verdict and
its worst slacks are quoted below (``runs/wge_lane/signoff_summary.txt``
and ``signoff_items.txt`` hold the rest).

::

   slack setup/func/SS 0.006531 ns (at least 0), grd_valid to _36869_/ENA
   slack hold/func/FF 0.006782 ns (at least 0), u_crossbar.bank_rd_addr[27]$_DFFE_PP_/QN to u_crossbar.g_bank[3].u_bank.u_ram/raddr_in[6]
   clocks port_skew/func/SS/clk 0.017002 ns (at most 0.05333), ldr_data[20]$_DFFE_PP_/CLK at 0.2263, mean 0.2435; 0 of 180 port registers over
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures were recorded in ``runs/signoff.csv`` from the third layout,
and a later run compared them (``record`` passed). The views for the top
were written from the third layout with propagated clocks, one corner a
session (slow, typical, fast). Their clock tree paths run from 164.9 to
221.6 ps at the slow corner, 123.6 to 166.4 ps at the typical and 100.6 to
135.7 ps at the fast (rising edge).

The worst setup path is a clock gate enable taken straight from the
``grd_valid`` port. The gate sits at the root of its branch and is clocked
133 ps after the edge at SS, while the port's 800 ps budget counts from a
register clocked 264 ps after it, so the path keeps 6.5 ps. The enable
from ``act_valid`` keeps 11 ps the same way.

6. What failed or went unchecked
================================

* The FF hold slack of 6.8 ps is at one endpoint, a bank's read address
  behind a single inverter (the bank's hold time is 50 ps). The flow's
  estimate at global routing read every endpoint at 13.7 ps or more, and
  the extracted layout read this one at 6.8 ps. The next endpoint has 11.4 ps in the
  flow's report. Flat timing of the top, which reads hold inside a block
  4 to 6 ps worse, was not run here.
* The views were written from the project's views SDC, which drives every
  data input with BUFx2. A trial without those drivers moved the fast
  view's input hold constraints by about 7 ps (``act_valid``: 58.7 against
  65.3 ps), so the views read hold at the lane's inputs about 7 ps easier
  than the top's own driver gives. The views SDC should set no driving
  cell on any input. It was not changed here. The trial ran on the first
  layout.
* Paths into and out of the register files rest on their typical-only
  views, derated by 10%. Power and IR drop count the banks at the
  specification's figures; both are estimates.
* DRC ran on 36 of the lane's 110 windows, and 7,504 markers in rules that
  stock blocks break too were not judged. LVS traced metal and vias only.
* The views' arcs were not compared with the routed lane's own timing.
  The top was not rerun on the views of the third layout.
* Each layout from the tree on took about 39 minutes on 8 threads of a
  shared machine: the tree 4.2 minutes, global routing 4.3, detailed
  routing 26.5, fill and the final report 2.5, the GDS 6 seconds.
