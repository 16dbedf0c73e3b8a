..
   ===========================================================================
   integration.rst    Notes for placing the engine in the NPU core
   ===========================================================================

=====================================
Briarwood-WGE integration notes
=====================================

1. The block
============

Briarwood-WGE is delivered as one hard block, ``wge``, in ASAP7. It is an L
of 517.914 x 252.720 um whose notch at the lower left, 172.638 x 126.360 um,
is left for the NPU core's local memory. The block holds eight instances of
the hardened lane ``wge_lane``, the shared top logic and the analog team's
``wge_sensor`` macro. The same block ships unchanged in each of the four
cores.

The signed-off engine is release 1.3: lane-route-9 and top-route-12, each
signed off at commit 9fcd2b9 with every project check passing. Every
figure below comes from these two layouts and their sign-off runs unless
another run is named. The hand-off views of section 2 have not yet been
collected from them; the last collection is release 1.2's. The ports, registers and reset
are specified in the Briarwood-WGE interface specification. The floorplan,
clocking and power are in the Briarwood-WGE design specification, which
these notes cite by section.

2. Deliverables
===============

``make handoff`` signs off both levels from the checkout and then collects
the views. ``make handoff-collect`` collects them from the build as it
stands and rebuilds nothing. It writes into ``build/handoff`` unless
``HANDOFF=folder`` is given, and stops if either sign-off report does not
say PASS. It reads the layouts from ``build/wge`` and ``build/wge_lane``,
or from the folders that ``HANDOFF_TOP_BUILD`` and ``HANDOFF_LANE_BUILD``
name where a signed-off build was kept apart. The folder holds the files
below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - File
     - Content
     - Source
   * - ``wge/wge.gds``
     - the block's layout, one top cell ``wge``
     - top-route-12
   * - ``wge/wge.lef``
     - the block's abstract (section 3)
     - written from top-route-12's final database
   * - ``wge/wge_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the block's timing model, one corner a session
     - written from top-route-12's final database and parasitics
   * - ``wge/wge.v``, ``wge/wge_slow.spef``, ``_typical``, ``_fast``
     - netlist and parasitics as timed by sign-off
     - sign-off run of top-route-12
   * - ``wge/sdc/wge_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``) and corner (section 9)
     - generated on top-route-12
   * - ``wge/wge_bumps.txt``, ``wge/wge_pins.txt``
     - bump pads and pin list
     - top-route-12
   * - ``wge/wge_gds_cells.txt``
     - cell tree of the GDS, read once with KLayout
     - ``scripts/handoff/gds_tree.py``
   * - ``wge_lane/``
     - the lane's GDS, LEF, Liberty, netlist, parasitics and SDC
     - lane-route-9
   * - ``wge_sensor/``
     - the sensor's LEF, Liberty, model and ``wge_sensor_basis.txt``
     - the repository's ``views/``
   * - ``timing/flat_sta/``
     - flat timing reports and logs across both levels
     - ``make flat-sta`` on top-route-12 and lane-route-9
   * - ``timing/sdc_check.txt``, ``timing/lane_budgets_*.txt``
     - the SDC check (section 9) and the lane budgets (interface
       specification, section 9.5)
     - ``make handoff-collect``
   * - ``MANIFEST.tsv``
     - size, sha256, run and commit of every file above
     - ``scripts/handoff/manifest.py``

The manifest compares each copied view that a sign-off run lists among its
inputs with the checksum that the run recorded, so a build changed after
sign-off fails the collection. ``make handoff-demo`` shows each check of
the collection failing on a bad input. The GDS holds the lanes' layout and an empty
``wge_sensor`` cell, once, for the analog team's layout. The register files
inside the lanes (``fakeregfile_128x64``, ``fakeregfile_64x64``) have no
layout in the kit and are empty cells too. In the set collected from
release 1.2 (top-route-11) the cell tree has 248 cells below ``wge``, with
8 placements of ``wge_lane``. The set has not been collected from release
1.3 yet; the Makefile's hand-off defaults name its runs.

3. Outline, notch and keep-outs
===============================

The outline's corners are (172.638, 0), (517.914, 0), (517.914, 252.720),
(0, 252.720), (0, 126.360) and (172.638, 126.360) um. The GDS's bounding box
is the full 517.914 x 252.720 um rectangle, and nothing of the block lies
in the notch.

The LEF gives ``SIZE 517.914 BY 252.720`` and obstructs M1 to M9 and the
cut layers V1 to V8 over the L, as two rectangles. The notch is free on
every layer. V9 and the pad layer are free over the whole block, so that
the core's bumps land on the block's supply pins. The kit's technology LEF
has no overlap layer, so the L is given by these obstructions alone. No
signal of the core may cross the block on M1 to M9.

Inside the block, the sensor (24 x 30 um, at (296.784, 149.800) um) has a
4 um halo free of cells and an obstruction on M1 to M5. These concern the
block only. The block asks for no keep-out outside its outline. Spacing
between its edge shapes and the core's cells was not checked.

4. Pins
=======

The 615 signal pins lie on four stretches of the outline. Each bus is in
ascending bit order along its edge, bit 0 at the lower coordinate. The
stretches on top-route-12 are listed below, in um along the edge.

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 20 22

   * - Pins
     - Edge
     - Layer
     - Position
     - Order
   * - ``opd_data[255:0]``, ``opd_valid``, ``opd_last``, ``opd_ready``,
       ``clk``, ``rst_n``
     - notch's right edge, x = 172.638
     - M4
     - y = 2.220 to 121.116
     - data upwards, then valid, last, ready, ``clk`` at 112.428,
       ``rst_n`` at 121.116
   * - ``drn_data[255:0]``, ``drn_valid``, ``drn_last``, ``drn_ready``
     - notch's top edge, y = 126.360
     - M5
     - x = 96.156 to 170.508
     - data rightwards at a 0.24 um pitch, then valid, last, ready
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - left edge, x = 0
     - M4
     - y = 127.884 to 144.300
     - in this order, upwards
   * - ``rp_clk``, ``rp_req``, ``rp_we``, ``rp_addr[7:0]``,
       ``rp_wdata[31:0]``, ``rp_ack``, ``rp_rdata[31:0]``, ``thr_req``
     - top edge, y = 252.720
     - M5
     - x = 292.524 to 325.836
     - in this order, rightwards

``wge/wge_pins.txt`` lists every pin with its edge, layer and position. The
block routes signals on M2 to M7. Its power mesh and bump pads take M8 and
M9 over the whole L.

5. Power and bumps
==================

5.1 Rails and bumps
-------------------

The block has two supplies, both 0.7 V, listed below.

==================  =============================================  ==============================
Rail                Reaches                                        Bumps
==================  =============================================  ==============================
``VDD``, ``VSS``    every standard cell, lane and register file    38 and 34 pads of 16 um on M9
``VDD_SNS``,        the sensor's ``VDDA`` and ``VSSA`` only        one pad each, at (300, 175)
``VSS_SNS``                                                        and (300, 225) um
==================  =============================================  ==============================

``VDD`` pads lie at (25 + 50i, 25 + 50j) um and ``VSS`` pads at
(50 + 50i, 50 + 50j) um from the block's origin, wherever the pad lies
inside the outline (design specification, section 5.3). The sensor's two
pads take free points of the combined 25 um lattice inside the register
channel. ``wge/wge_bumps.txt`` lists every pad centre. In the LEF each
supply pin is the M9 strap metal under its pads: 228 shapes for ``VDD``,
204 for ``VSS`` and 4 each for ``VDD_SNS`` and ``VSS_SNS``.

The sensor rail runs from its two pads on M6 and M7 inside the register
channel to the sensor alone, and must be fed from its own package supply
and joined to nothing else on the chip. Sign-off's grid and LVS checks pass
on top-route-12 with this rail apart.

5.2 Power by mode
-----------------

Power comes from the workload run of the top bench (``test=workload``, 50%
density, functional mode) at the typical corner, on top-route-12. It is
listed below.

=====================================  ============  =====================================
Part                                   Power         Source
=====================================  ============  =====================================
eight lanes                            414.0 mW      51.75 mW each, lane-route-9's own run
sensor                                 0.1 mW        the requirements' figure
top logic and clock tree               6.7 mW        top-route-12 (clock 4.1 mW)
engine, ``func``                       420.8 mW      top-route-12
engine, ``shift``                      153.0 mW      top-route-12, section 5.3
=====================================  ============  =====================================

The activity comes from a simulation without cell delays, so glitch power
is left out. The register files' power is only what their Liberty views
state, so the lane's power is an estimate.

5.3 Scan shift power
--------------------

Shift power is computed by OpenSTA on the routed databases of lane-route-9
and top-route-12 with their extracted parasitics, at the
typical corner that sign-off uses for power, with ``clk`` and ``rp_clk`` at
100 MHz and ``scan_en`` and ``test_mode`` at 1 (``make shift-power``). No
simulation is run. The activity is set as follows:

- Every scan register output and the lockup latch changes on half the
  shift cycles (0.5 per cycle, duty 0.5), as with random scan data.
- ``test_mode`` holds every clock gate open, so the trees of ``clk`` and
  ``rp_clk`` toggle at 100 MHz up to every register and register file
  clock pin.
- The register files' read data changes at 0.5 per cycle, as the scan
  data does.
- A lane's inputs change at 0.5 per cycle, the rate that the top's run
  finds at the lane pins. At the top the tester holds every input but
  ``scan_in``, with ``rst_n`` high.
- All other logic takes the activity that OpenSTA propagates from these.
  Glitches are not counted.

Each register file also gets the fixed figure of the requirements (2.5 mW
per accumulator bank, 1.2 mW per stream buffer) and the sensor 0.1 mW, as
sign-off adds them to the functional figure. The lanes' Liberty views hold
no power, so the top adds eight times the lane's own shift figure. The
results are listed below in mW, with the functional workload figures
(``test=workload``) for comparison.

==================================  ========  =========  =======  =======
Part                                Internal  Switching  Leakage  Total
==================================  ========  =========  =======  =======
lane registers                      0.396     0.130      0.009    0.535
lane combinational logic            0.742     0.715      0.030    1.486
lane clock tree                     0.156     0.117      0.004    0.276
lane register files, Liberty        3.238     0.050      0.773    4.061
lane register files, fixed figures                                12.400
lane, ``shift``                                                   18.759
lane, ``func``                                                    51.75
top registers                       0.728     0.272      0.019    1.019
top combinational logic             0.383     0.725      0.033    1.142
top clock tree                      0.436     0.195      0.021    0.652
sensor, view and fixed figure                 0.001               0.101
eight lanes                                                       150.072
engine, ``shift``                                                 152.99
engine, ``func``                                                  420.8
==================================  ========  =========  =======  =======

Shift takes 36% of the functional power at both levels. The fixed figures
are functional-mode assumptions and make up 12.4 mW of each lane's shift
figure. Without them the lane takes 6.36 mW and the engine 53.69 mW. The
clock tree takes 1.5% of the lane's shift power and 1.9% of the engine's
(2.86 mW). Sign-off does not measure shift power, and the register files
have typical-only views, so these figures are estimates.

5.4 Static IR drop
------------------

The 3% core limit counts from the bump pads to the cells and is shared
between the levels (design specification, section 5.2). The measured drops
are listed below.

=================  ===========  ===========  ===========  ==========================
Rail               Lane         Top          Stacked      Run
=================  ===========  ===========  ===========  ==========================
``VDD``            1.69%        1.10%        2.79%        lane-route-9, top-route-12
``VSS``            1.63%        1.18%        2.80%        lane-route-9, top-route-12
``VDD_SNS``                     0.04%                     top-route-12
``VSS_SNS``                     0.49%                     top-route-12
=================  ===========  ===========  ===========  ==========================

The stacked drops meet 3%, each level meets its share (lane 1.8%, top
1.2%) and the sensor rail meets 2%. The chip's drop ahead of the pads is
outside these figures.

6. Clocks and port timing
=========================

``clk`` runs at 937.5 MHz, the LPDDR5X-7500 CK rate shared with the memory
controller. ``rp_clk`` runs at 100 MHz and is asynchronous to it. The block
makes its sensor clock itself (``clk``/32). In scan shift both clocks run
at 100 MHz from one tester source.

The port budgets count from the mean clock arrival at the block's
registers. A core register that launches into or captures from the block's
``clk`` ports is therefore expected to be clocked at the block's ``clk`` pin
time plus the arrival below, and likewise for ``rp_clk``. The arrivals are
sign-off's on top-route-12 (clocks check, registers on port paths).

============  ==============  ==============  ==============
Clock         SS              TT              FF
============  ==============  ==============  ==============
``clk``       505.3 ps        379.4 ps        308.2 ps
``rp_clk``    131.7 ps        95.2 ps         75.0 ps
============  ==============  ==============  ==============

The ``clk`` registers on port paths lie within 32.4 ps of the mean at SS
(limit 53.3 ps). The external delays are those of the interface
specification, section 3.2: 430 ps on operand inputs and ``drn_ready``,
480 ps on ``opd_ready`` and drain outputs, 530 ps on ``thr_req`` and 4.5 ns
each way on the register port, with zero minimum delay. Each input is
assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and each output to drive
4 fF. The time left inside the block for each port is in the design
specification, section 4.5. Setup is closed at SS (0.63 V, 100 C) and hold
at SS and FF, with 32 ps setup and 10 ps hold uncertainty and 5% on-chip
variation. ``rst_n`` and, in functional mode, the scan ports have no clock
and are bounded to one core period.

The Liberty models were written without input drivers, one corner a
session, with the clocks propagated and the lanes and sensor at the same
corner, and with the scan enables free so that the scan arcs are kept.

The model's ``clk`` pin carries the earliest and the latest clock arrival
at the registers of both levels, the block's own and the lanes', as
``min_clock_tree_path`` and ``max_clock_tree_path``, for a rising and for a
falling edge at the pin. ``make handoff`` sets these values from flat
timing across both levels (``make flat-sta``, functional mode, at each
corner), measured as the rest of the model is written: without on-chip
variation derates, without source latency and with no driver on the pin.
``write_timing_model`` cannot give them itself, because it counts each
lane as one sink at the lane's ``clk`` pin and writes only the delay to
that pin, without the lane's own tree. A comment at the head of each Liberty file names the flat run, the
register behind each value and the value that ``write_timing_model``
wrote. ``rp_clk`` reaches only the block's own registers, and its paths are
those of ``write_timing_model``. A project check, run by ``make checks``
and ``make handoff``, holds the ``clk`` paths at each corner to the flat
arrivals within 1 ps and the minimum to no more than the maximum.

The flat arrivals on top-route-12 and lane-route-9 are listed below
(``make flat-sta``), with a top-level register of ``u_act_compressor``
(SS) or ``u_grad_compressor`` (TT, FF) earliest and a register of
``u_crossbar`` in a lane latest at every corner.

=============================  ==========  ==========  ==========
``clk`` arrival                SS          TT          FF
=============================  ==========  ==========  ==========
earliest, rising edge          456.0 ps    346.5 ps    282.0 ps
latest, rising edge            538.4 ps    410.2 ps    336.7 ps
earliest, falling edge         499.5 ps    369.0 ps    292.6 ps
latest, falling edge           601.0 ps    436.1 ps    352.4 ps
=============================  ==========  ==========  ==========

7. Reset
========

``rst_n`` is asynchronous and active low, and is synchronised into the
``clk`` and ``rp_clk`` domains by two flip-flops each (interface
specification, section 2.3). Its minimum low time is 40 ns, four ``rp_clk``
periods, with both clocks running. No order between the clocks is needed,
and both must run during reset.

After ``rst_n`` falls, ``rp_ack`` is low from the fourth ``rp_clk`` edge and
``opd_ready`` and ``drn_valid`` from the fourth ``clk`` edge, and the rest of
the ``clk`` domain one edge later. After ``rst_n`` rises, a read held
through reset, or made in the first ``rp_clk`` cycle after it, is answered
at the third to fifth ``rp_clk`` edge, and a write once its copy has been
taken (interface specification, sections 2.3 and 6.1). Every lane clears
its banks before ``opd_ready`` rises. The specification allows 150 ``clk``
cycles for this. Every top bench run, sign-off's on top-route-12 included,
measured 138. A reset that reaches one domain alone leaves the block
consistent.

8. Scan
=======

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, each
running through the top registers nearest lane k and then lane k's four
chains (design specification, section 9). The modes are set by two ports.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ==============================================
``func``   0            0              normal operation; ``scan_out`` has no meaning
``shift``  1            1              scan shift at 100 MHz on ``clk`` and
                                       ``rp_clk``, clock gates held open
=========  ===========  =============  ==============================================

Chain 4 is the longest with 3827 registers: 113 ``rp_clk`` registers, a
lockup latch (``DLLx1``), 803 ``clk`` registers and lane 4's 2911. The other
chains hold 3713 to 3715. One load takes 3827 shift cycles, 38.3 us. Every stage
inverts, so a chain of odd length returns its pattern inverted. The two
registers that drive the sensor's ``EN`` and ``SEL`` are not on any chain.
The scan flush of every chain passes on the routed netlists of top-route-12
and lane-route-9
(``scripts/scan_flush.sh``). Only shift is constrained. Capture is not.

9. Hand-off constraints
=======================

The repository's constraints take the mean clock arrival from a procedure of
the sign-off installation, which picks a reference register at each corner.
The hand-off SDC (``wge/sdc``, ``wge_lane/sdc``) is one file for each level,
mode and corner, with the shared constraints copied in and each arrival
written as a number, early and late, measured on the signed-off netlist and
parasitics. An input delay is the budget plus the arrival, and an output
delay the budget less it. The timer uses the late arrival for ``-max`` and
the early one for ``-min``. Each file ends with propagated clocks and
on-chip-variation analysis, and reads in OpenSTA with the kit's Liberty of
its corner and the hand-off views alone.

The check reads each file alone on the hand-off netlist, parasitics and
views, with recovery, removal and gated-clock checks on, and compares its
worst slack with sign-off's report. Sign-off's total negative slack is zero
wherever its worst slack is met. The results of ``make handoff-collect``
on release 1.2's layouts, top-route-11 and lane-route-9, are listed below,
in ps; the collection from release 1.3 has not been run.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Level, mode, corner          Setup WNS   Sign-off    Setup TNS   Hold WNS    Sign-off    Hold TNS
===========================  ==========  ==========  ==========  ==========  ==========  ==========
``wge`` func SS              20.293      20.293      0           20.404      20.404      0
``wge`` func TT              191.703     191.703     0           9.981       9.981       0
``wge`` func FF              287.267     287.267     0           0.397       0.397       0
``wge`` shift SS             860.125     860.125     0           20.404      20.404      0
``wge`` shift TT             919.625     919.625     0           9.981       9.981       0
``wge`` shift FF             952.328     952.328     0           0.397       0.397       0
``wge_lane`` func SS         10.701      10.701      0           29.098      29.098      0
``wge_lane`` func TT         88.962      88.961      0           16.222      16.222      0
``wge_lane`` func FF         125.311     125.311     0           6.618       6.618       0
``wge_lane`` shift SS        5744.101    5744.101    0           29.098      29.098      0
``wge_lane`` shift TT        5820.927    5820.927    0           16.222      16.222      0
``wge_lane`` shift FF        5858.710    5858.710    0           6.618       6.618       0
===========================  ==========  ==========  ==========  ==========  ==========  ==========

All twelve agree within 0.001 ps. Each arrival is measured at the reference
register that sign-off's effective SDC names for that level, mode and
corner. The installation's procedure, run again in the hand-off session,
picks the register nearest a mean that differs by a fraction of a ps, and
so another register at most corners.

``make handoff-demo`` adds 20 ps to the ``drn_ready`` input delay of
``wge_func_slow.sdc`` and shows the check failing on it.

OpenSTA stops every gated clock in ``shift`` mode when it reads the kit's
sequential Liberty as it is: with ``SE`` held at 1, the condition
``when : "(ENA) + (!ENA * SE)"`` on the clock gates' falling ``CLK`` to
``GCLK`` arc disables the gate's clock arcs. Sign-off removes that condition
from its copies of the kit's views, and so do the hand-off scripts
(``scripts/handoff/kit_liberty.tcl``), and so does ``make flat-sta``.
Timing ``shift`` mode with the kit's views unchanged leaves most registers
unclocked.

10. Lane views and budgets
==========================

The lane's LEF, Liberty, GDS, netlist, parasitics and constraints are
delivered for timing the block flat. Its port budgets and their measured
slack, alone and flat, are in the interface specification, section 9.5.
A flat run reads each level's netlist, links ``wge``, and reads the lane's
parasitics once for each instance under its path.

11. Figures that rest on estimates
==================================

The figures below rest on models or samples rather than on a full check.

* The register files have a typical Liberty view only, derated by 10% in
  every corner. The lane's timing, the flat timing and the lane budgets are
  estimates for that reason.
* The sensor's arcs are bounds of the converter (``DONE`` 14 ns and
  ``CODE`` 12 ns after the falling ``CLK`` edge) that stand in all three
  views and are derated by 10%. ``wge_sensor/wge_sensor_basis.txt`` lists
  each figure of its views with its source, the requirements' converter
  figures or the project's own assumption (the rising-edge arcs of 100, 60
  and 35 ps and the 1.0 ns and 0.5 ns window on ``EN`` and ``SEL``).
* DRC ran on sampled windows: 271 of the block's 1,352 on top-route-12 and
  36 of the lane's 110 on lane-route-9. Markers in rules that stock blocks
  break too (617,689 in 19 rules on the block, 7,316 in 13 on the lane)
  were not judged.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and traced the lanes and the sensor
  to their pins only at the block's level.
* Power comes from zero-delay activity, with the register files' and the
  sensor's power as their views and the requirements state it.

12. Open items
==============

The items below are open.

* The block's own sign-off reads hold +3.8 ps at FF, on ``opd_data[148]``
  into ``u_act_compressor.low_data[148]``, whose clock gate has a buffer
  on its clock pin to hold the clock slew. The input's minimum delay is
  zero, so the path has no margin beyond the 10 ps hold uncertainty.
  Flat timing (every register, both modes) reads +4.8 ps, on lane
  3's ``ldr_data[29]`` into ``u_drain.g_lane[3].u_fifo.words[381]`` at FF.
* The block's ``clk`` registers spread 45.1 ps at SS (aim 50 ps), and
  82.4 ps across both levels. The port registers stay within
  32.4 ps of the mean (limit 53.3 ps).
* The sensor's layout is the analog team's and is not in the GDS. Its
  views rest on the figures listed in section 11.
