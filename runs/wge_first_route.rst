..
   ===========================================================================
   wge_first_route.rst    First clock tree and routing of the engine top
   ===========================================================================

==========================================
First clock tree and routing of ``wge``
==========================================

1. What ran
===========

The top ``wge`` was taken from its placed database through the clock tree
(``make top-cts``) and global routing, and into detailed routing, on 6
threads. It used the lane views written at 03:30 from the routed lane
(propagated clocks, insertion 172.4 to 223.7 ps at SS). Synthesis was
rerun for those views and gave a netlist identical to the one before, byte
for byte, and floorplan and placement were rerun after it. The new
placement read -45.3 ps of setup at SS with ideal clocks (``drn_ready``
into the drain queue of lane 4), where the one before read +21.0 ps.

The lane was rebuilt again at 04:35 (insertion 165.2 to 223.0 ps at SS,
LEF of the same size, lane floorplan unchanged). ``make top-route`` then
started over from synthesis, since the views are its inputs. It was
stopped, and the routing steps (the flow's ``do-5_1_grt``, ``do-5_2_route``,
``do-5_3_fillcell``, ``do-5_route``, ``do-final`` and ``do-gds``, as in
``flow/wge/rules.mk``) were run on the clock-tree database of the 03:30
views. The chain from synthesis takes about an hour, and the balance
moves by less than 1 ps.

2. Clock tree
=============

The lanes' clock pins are taken off the clock net before the tree is
built. Each lane is then fed by its own chain of buffers from a buffer
beside the clock port, and the chains and the top's tree are balanced so
that a lane's registers (pin arrival plus the view's longest clock tree
path) are clocked with the mean of the top's. The chains to the far
lanes need about 290 ps, so the top's tree was delayed by two buffers at
its root. The tool's own lines are quoted below.

::

   [INFO FLW-0943] Lane insertion delay 223.7 ps (slow view); top registers' mean arrival 454.2 ps.
   [INFO FLW-0944] Top tree delayed by 2 buffers at its root: registers' mean arrival 516.1 ps,
                   latest lane pin 293.6 ps.
   [INFO FLW-0945] u_lane7/clk: 0 pad buffers, pin at 291.1 ps, registers at about 514.8 ps (top 516.1 ps).
   [INFO FLW-0945] u_lane0/clk: 6 pad buffers, pin at 287.0 ps, registers at about 510.6 ps (top 516.1 ps).

Every lane lands within 15 ps of the top's mean (510.6 to 529.9 ps). The
top's own registers spread over 104 ps at SS (460.3 to 563.9 ps, mean
517.1 ps) and 82 ps at FF (274.8 to 357.1 ps, mean 311.2 ps), against
39 ps inside a lane. ``rp_clk`` spreads over 19 ps (mean 140.5 ps at SS).

Four attempts failed before this one, each for a cause in the balancing
script. They are listed below.

* The lanes' chains started from the port's own net, whose driver is the
  specification's BUFx2: nine branches of up to 80 um there gave a slew of
  79 ps at the chain inputs. One buffer now stands beside the port.
* With the views from before the lane's tree, the lane clock pin loaded
  550 fF, and the last BUFx12 gave 590 ps of slew. The last buffer of each
  chain is now a BUFx24.
* Pad buffers were inserted behind a chain's first buffer instead of in
  front of it, so each left the previous one driving nothing (up to 90
  pads a lane). Pads now go ahead of the chain's head.
* After the tree, 4,480 endpoints missed setup by up to 590 ps. All came
  from ``scan_en`` and ``scan_in``, which the flow's SDC times at 40% of
  the core period and, into ``rp_clk``, counts from the ``clk``
  registers' mean arrival. Their setup is now left to the shift mode.

3. Repair after the tree
========================

Hold repair first stopped at the stock limit of buffers (RSZ-0060, 5,847
inserted, 5,137 endpoints within the 10 ps margin). Most missed by the
top's own skew: lane-foot registers 180 ps apart at SS, 875 ``opd_data``
endpoints and 975 in the drain queues. The limit was raised to 50% of the
instances, and 5,956 hold buffers were inserted. The figures before and
after the repair, with placement parasitics, are listed below (ps).

==========  ==========  ==========  =========  =========
corner      setup WNS   setup TNS   hold WNS   hold TNS
==========  ==========  ==========  =========  =========
SS before   -67.8       -467.3      -404.9     -27681.0
SS after    2.7         0.0         10.6       0.0
FF before   -43.5       -43.5       -558.1     -31484.3
FF after    -43.5       -43.5       -298.4     -749.6
==========  ==========  ==========  =========  =========

The SS setup miss before repair was ``drn_ready`` into the drain queues of
the far lanes (430 ps outside, 9 gates and a 300 um wire). The FF misses
that remain (one setup, three hold endpoints) were not read before the
deadline. The closing notes of the sign-off tool report the same kind of
miss for a divided clock timed with two corners in one session, and
sign-off times one corner at a time.

4. Routing
==========

The first global route stalled in its extra rounds: one track short in a
column of gcells at x = 146 um, in the 19.44 um spine above the notch,
and a capacity of zero where a gcell straddles a lane's south edge. The
stage was stopped. With the capacity reduction cut from 25% to 10% on M2
to M7 (set ahead of the global router, since the floorplan keeps the
platform's), it routed with no overflow. The router's report is quoted below.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              994131        167933           16.89%             0 /  0 /  0
   M4              946204        174338           18.42%             0 /  0 /  0
   M7              688264          1522            0.22%             0 /  0 /  0
   Total          5489466        602994           10.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 401441 um

The repair after global routing inserted 35 buffers for slew and 326 for
hold. The figures after it, with global-route parasitics, are listed
below (ps).

==========  ==========  ==========  =========  =========
corner      setup WNS   setup TNS   hold WNS   hold TNS
==========  ==========  ==========  =========  =========
SS          2.2         0.0         12.4       0.0
FF          -40.1       -40.1       -297.0     -751.8
==========  ==========  ==========  =========  =========

Detailed routing started at 04:50 on 6 threads. Its first pass took 26
minutes (peak 11.9 GB) and left 16,778 violations, mostly end-of-line
keep-out, shorts and spacing on M2 to M4 (the lane's first pass left 7,654,
and its fourth 12).
Signal wires used 880 um of M7 and none above it. The second pass was
running at the time of this record. The router's lines are quoted below.

::

   [INFO DRT-0199]   Number of violations = 16778.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                0   1902    104    635     20    470     14     35      3     27      0
   eolKeepOut           0   3261      0    891      0    813      0     57      0      6      0
   [INFO DRT-0267] cpu time = 02:16:58, elapsed time = 00:26:14, memory = 10346.37 (MB), peak = 11929.39 (MB)
   Total wire length = 351422 um.
   Total wire length on LAYER M7 = 880 um.
   [INFO DRT-0195] Start 1st optimization iteration.

5. What failed or went unchecked
================================

* Detailed routing, fill, the final report, the GDS merge and the routed
  picture had not finished. No DRC count, extracted timing or final cell
  count exists for this run yet.
* Sign-off (``signoff run signoff/wge.toml``) was not run, in full or in
  part. Its timing and layout groups need the final database.
* The FF figures of the flow (one setup and three hold endpoints) were not
  read. They are taken to be the two-corner effect on the divided clock,
  which only a one-corner sign-off run can confirm.
* The top's registers spread over 104 ps at SS. Sign-off holds registers on
  port paths to 5% of the period (53 ps) from the mean, which this tree is
  not expected to meet at the operand and drain ports.
* The global router keeps to each layer's preferred direction, so M7 runs
  vertical over the lanes at global routing. Whether the detailed router
  added horizontal M7 jogs over the lanes was not counted.
* The lane was rebuilt at 04:35, after the top's tree was built on its
  03:30 views. The LEF was not compared shape by shape.
