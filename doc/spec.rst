..
   ===========================================================================
   spec.rst    Design specification, floorplan and clocking plan
   ===========================================================================

=====================================
Briarwood-WGE design specification
=====================================

1. Design
=========

Briarwood-WGE is the structured-sparse weight-gradient engine of an on-device
training NPU. Each of the NPU's four cores holds one engine. The engine
accumulates ``W[i][j] += g[i] * a[j]`` over a batch of tokens, from BF16
operands into FP32 sums, and skips every pair in which an operand is zero.

The engine is one hardened lane ``wge_lane``, placed eight times, around a
shared top ``wge`` that holds the compressors, the distribution to the lanes,
the drain collector, the register block and the control of the ``wge_sensor``
macro. It is built in ASAP7 with ``clk`` at 937.5 MHz.

The ports, formats, registers, numerics and reset behaviour are given in the
Briarwood-WGE interface specification. This document gives how the engine is
built, clocked, placed and powered, and how each target is met. Sizes and
measured figures are collected in section 11.

The RTL is frozen as of commit f60a6c0. Every later change to it names its
reason in its commit message: a timing or hold report, a review finding or
a failing test.

2. Data flow
============

2.1 Top
-------

Operand beats enter the hub at the notch's right edge. The activation
compressor turns the ``ceil(K/16)`` activation beats of a token into one
compressed vector and broadcasts it to every active lane. The gradient
compressor turns each active lane's ``ceil(M/16)`` gradient beats into that
lane's vector. Both drop zeros, mask channels beyond the tile shape and pack
the nonzeros four to a 64-bit word behind a bitmap header. Each compressor
sends one word per cycle. At 50% density a token carries about 40 gradient
words (a header and four data words for each of eight lanes) and 5
activation words, against about 80 cycles of lane work (section 3), so one
word per cycle is enough.

The words travel along the spine to each lane's foot, where a row of port
registers drives the lane's pins. Flow control is by the lanes' almost-full
ready (interface specification, section 9.2), which leaves room for every
word in flight on the spine. Drain words return along the spine to per-lane
queues in the drain collector, which forms a 256-bit beat once every active
lane has a word.

2.2 Lane
--------

Each lane holds a 32 x 32 FP32 tile in four 128 x 64 accumulator banks and
two 64 x 64 stream buffers. For every nonzero gradient of a token, the lane's
matcher issues the next ``PRODUCTS`` nonzero activations, and ``PRODUCTS``
multipliers form exact FP32 products. A crossbar routes each product slot's
read to its bank, each slot's adder adds the bank's half word, and the sums
are written back, two halves of one word merged into one masked write.
Section 7 describes each unit.

3. Throughput
=============

With ``PRODUCTS`` = 4, the issue rule of section 7.3 and the bank map of the
interface specification (section 9.3), the exact expectation is 75.9 cycles
per token per lane at 50% density in both operands, including one bubble per
token. The lane bench run ``test=workload`` measures 74.69 on its 64 tokens.
An activation word leaves the hub only when every active lane has room for
it, so eight lanes run at the pace of the slowest. The top bench run
``test=workload`` measures 80.86 cycles per token for eight lanes on a
64-token batch, against the requirement's 85. Token time scales with
``4/PRODUCTS``.

A full tile drains in 1024 cycles, bound by the 256-bit drain port, and a
lane's banks hold one tile, so the drain cannot overlap accumulation. An
N-token batch therefore sustains the accumulation rate plus ``1024/N`` cycles
per token. With the measured rate this is ``80.86 + 1024/N``: 96.86 cycles
per token for N = 64, the figure that ``test=workload`` prints as
``sustained_cycles_per_token``, and within 85 for
N >= 1024 / (85 - 80.86) = 247.3, that is from 248 tokens on. The
requirement's rate is the accumulation rate, the only reading that the port
and the tile storage allow.

4. Clocking
===========

4.1 Clocks
----------

The following clocks are defined in every mode.

=============  ==============  ===============  ======================================
Clock          Period, func    Period, shift    Source
=============  ==============  ===============  ======================================
``clk``        1.0666 ns       10 ns            port ``clk``
``rp_clk``     10 ns           10 ns            port ``rp_clk``, asynchronous to clk
``cnv_clk``    34.13 ns        320 ns           clock gate after the divider register
``cnv_div``    34.13 ns        320 ns           the divider register, at the gate's
                                                input
=============  ==============  ===============  ======================================

``cnv_div`` is the same divided clock ahead of the gate, named apart so that
the gate's enable is timed against the edge that closes its latch.
Uncertainty is 32 ps for setup and 10 ps for hold on every clock. On-chip
variation is 5% early and late on cells and nets, and 10% on the register
files and the sensor macro, whose views are typical-only or the same in
every corner.

4.2 Sensor timing
-----------------

``cnv_clk`` falls 16 core cycles after it rises. The converter samples at the
falling edge. With the 10% derate of section 4.1 on the macro's arcs
(interface specification, section 7.1), ``CODE`` is valid by 13.2 ns and
``DONE`` by 15.4 ns. The capture registers take both at the 15th core edge
after the falling edge, 16.0 ns later, which leaves 0.6 ns for the skew
between ``cnv_clk`` at the macro and ``clk`` at the capture registers.
``CODE`` holds until the next rising edge of ``cnv_clk`` at 17.07 ns, so the
capture has 1.07 ns of hold margin. The path is a multicycle path of 15
``clk`` cycles (section 4.7). The top bench run ``test=sensor`` shows the
capture phase from the ports: a ``DONE`` raised 15.9 ns after the falling
edge is captured, and one raised at 16.1 ns is late.

``EN`` and ``SEL`` are launched at the rising edge of ``cnv_clk`` and must be
stable around its falling edge, half a period later. The macro's Liberty
views carry these setup and hold arcs, so sign-off timing checks them.

4.3 Reset
---------

``rst_n`` is synchronised into each clock domain by two flip-flops, and all
flip-flops then reset synchronously, since the kit's scan flip-flops have no
asynchronous reset. The six registers of the register copy's two
synchronisers are the exception (section 8.5). In the ``clk`` domain the
synchroniser's output closes ``opd_ready`` and ``drn_valid`` directly, and a
register one cycle later resets the logic behind them. The top sends each lane its reset through a
register in the lane's foot, and the lane registers it again. Each lane then
clears its banks in 128 cycles. ``opd_ready`` waits seven cycles after the
reset, for the lanes' ``lane_busy`` to return through their foot registers,
and then for every lane to be idle. From ``rst_n`` rising this is about 140
cycles: two synchroniser stages, three reset registers, the clear, the last
clear write, and four registers on the way back. The bound and the measured
figure are in the interface specification, section 2.3, which also gives
the minimum reset length.

4.4 Clock distribution
----------------------

The lane's tree is built with one buffer size (``BUFx12_ASAP7_75t_L``, in
the registers' LVT) and routed on M4 to M6. The register files' clock pins
are taken off the clock net before the tree is built and hung on the register
tree after it, so that the banks are clocked with the registers they talk to.

The top's ``clk`` pin lies at the inner corner of the L beside the spine,
whose two ends are then about equally far from the root. The top's tree must
reach its spine registers (the feet and the drain queues) at the lanes' mean
insertion delay, because the budgets of both levels count from the mean
clock arrival at their registers (section 4.6). ``cnv_clk`` is generated on
the output of the clock gate ``u_cnv_gate`` and drives only the sensor's
``CLK`` and the ``EN`` and ``SEL`` registers.

The top's tree is built in five steps. The lanes' clock pins are taken off
the clock net, and the tree builder clocks the top's registers and clock
gates. It treats each clock gate as one sink, so registers behind a gate's
own subtree are clocked a buffer level or two after those on the main tree,
about 100 ps apart at SS. Each branch is then delayed by buffers, as near the
root as its registers allow, until every register is clocked within about
30 ps of the latest. The operand port's registers are intentionally clocked
30 ps early, because the operand inputs bring no hold allowance (minimum
input delay 0): clocked so, their inputs still missed hold by up to 11 ps at
FF before repair, against about 41 ps at the common arrival, on 1,024
endpoints. This stays inside the window of 5% of the period that the port
registers are held to. Each lane then gets its own chain of buffers from the
clock port, padded so that the lane's registers, at the mean insertion delay
that its slow view carries, are clocked with the top's mean, and the top's
tree is delayed at its root where even the shortest chain arrives later.
Last, the scan chains of both levels are reordered behind the built tree by
clock-gate group and then by placement, so that a chain crosses from one
branch to another only once per group. A register that the tree builder
leaves on a net that also feeds branches is delayed on its own, since no
branch delay reaches it.

The tree is balanced on the placement estimate, whose error differs from
branch to branch once the tree is routed: long trunk wires come out faster
than estimated, branches whose delay lies in buffers do not (up to 24 ps
between subtrees in top-route-8). The top's ECO therefore balances the
routed tree again on its extracted parasitics. Each branch, from the root
down, is moved towards the middle of the sinks' range by changing its
buffer or clock gate to the next faster or slower threshold voltage (a
``BUFx12`` stage moved by about -3.7 ps in SLVT and +6.8 ps in RVT at SS).
The cells keep their footprint and pins, so no wire changes. The lanes
take part as sinks, each at its pin's arrival plus the lane's own mean
insertion delay, which the lane's views carry from its extracted
parasitics.

The tree builder gives clock nets double width and spacing. At the top this
rule is kept on M4 and above and reduced to the default on M1 to M3, where a
clock wire drops to a gate or buffer beside the rails, so that an ECO that
reads the routed wires back finds them legal.

4.5 Port budgets of the top
---------------------------

The external delays of the top's ports are given in the interface
specification, section 3.2. The time left inside the engine for each port
is the clock period less that delay and the 32 ps setup uncertainty, counted
from the mean clock arrival at the engine's registers. It is listed below.

=================================  =================================  ===========
Ports                              Path inside the engine             Budget
=================================  =================================  ===========
``opd_valid``, ``opd_data``,       pin to first register              604.6 ps
``opd_last``, ``drn_ready``
``opd_ready``, ``drn_valid``,      register clock to pin              554.6 ps
``drn_data``, ``drn_last``
``thr_req``                        register clock to pin              504.6 ps
``rp_*`` inputs and outputs        pin to register, clock to pin      5468 ps
every port in ``shift``            pin to register, clock to pin      5968 ps
=================================  =================================  ===========

``opd_ready`` and ``drn_valid`` come straight from registers. The longest
input path is ``drn_ready``, which reaches the eight drain queues' ready
registers through the collector's take logic.

4.6 Lane port budgets
---------------------

Every lane input and output is registered at the lane edge and faces a spine
register of the top, so each path across the boundary runs from a register
to a register and is shared between the levels. The split follows the wire:
inside the lane the path runs from a south-edge pin to a register a few
micrometres away, while the top's part holds its register, the spine
wiring (drain words run to the collector in the middle of the spine) and its
repeaters. The lane therefore keeps 25% of the period
and the top 75%.

============================  ===========================================  ==========
Item                          Derivation                                   Value
============================  ===========================================  ==========
lane share                    0.25 x 1066.6 ps                             266.6 ps
lane path                     266.6 ps less the 32 ps uncertainty          234.6 ps
top share                     0.75 x 1066.6 ps, the lane's input and       800.0 ps
                              output delay (minimum 0)
check                         800.0 + 234.6 + 32                           1066.6 ps
============================  ===========================================  ==========

Both shares count from the mean clock arrival at each level's registers. The
lane's ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
In ``shift`` mode every lane port gets 4.0 ns each way on the 10 ns shift
clock, as at the top.

4.7 Timing exceptions
---------------------

Every exception in the constraints is listed below with its reason.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Exception
     - Reason
   * - ``set_case_analysis`` of ``scan_en`` and ``test_mode``, 0 in ``func``
       and 1 in ``shift``
     - The two modes of the interface specification, section 2.2.
   * - ``rst_n``: maximum delay of one core period to the synchronisers,
       no hold check
     - The pin is asynchronous and reaches only the first stages of the two
       reset synchronisers.
   * - ``rp_clk`` to ``clk`` and back: maximum delay of one core period,
       no hold check
     - Only the request and acknowledge synchronisers and the data they
       qualify cross, and the data is held for the whole handshake.
   * - Sensor ``CLK`` falling edge to ``clk``: multicycle, setup 15 and
       hold 14 cycles at the end clock
     - ``CODE`` and ``DONE`` are captured at the 15th ``clk`` edge after the
       falling edge. The top bench shows the phase from the ports (section
       4.2).
   * - Sensor ``CLK`` rising edge to ``clk``: hold multicycle of 1
     - ``CODE`` turns unknown at the next rising edge, one ``clk`` cycle
       after the capture. The divider fixes both edges (section 8.6).
   * - Scan ports in ``func``: maximum delay of one core period, no hold
       check
     - The chains carry nothing in functional mode, so the ports have no
       clock.
   * - ``shift``: no hold check from one clock to the other's D pins
     - The tester drives ``clk`` and ``rp_clk`` from one source, and no
       register takes its D pin while ``scan_en`` is high.

4.8 Repair margins
------------------

Setup and hold are repaired on the placement estimate after the tree and
on the global-route estimate after global routing, then on extracted
parasitics in the ECO and a swap stage after it. The margins below make up for the estimate's error
so that the ECO is left with only a few endpoints.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Endpoints
     - Hold margin
     - Reason
   * - Functional endpoints, tree and global-route repair
     - 15 ps
     - The estimate was about 7 ps optimistic against extraction on the
       lane. On the top's 300 functional endpoints near the margin it erred
       by up to +15.0 ps at FF (95th percentile +2.4 ps, top-route-9).
   * - Scan inputs, tree repair
     - 10 ps
     - See below.
   * - Scan inputs, global-route repair
     - none
     - Repaired in the ECO instead.
   * - Every endpoint, first ECO
     - 10 ps
     - Flat timing across both levels then keeps 5 ps at FF. At 5 ps it read
       3.7 ps (top-route-6), at 8 ps 4.8 ps (top-route-9), and a rebuild of
       top-route-9 on another machine read 0.9 ps less.
   * - Registers below a clock buffer that the ECO adds for clock slew
     - 30 ps
     - The ECO buffers a clock pin whose slew at TT it estimates within
       8 ps of the 60 ps limit, and its repair times the buffer's two new
       nets without wire. It repairs the registers below the buffer with
       20 ps more hold uncertainty than the clock's 10 ps. On top-route-12
       that was not enough: the worst path below the buffer read -3.5 ps
       at FF in the flow's report after the first ECO.
   * - FF endpoints, threshold-voltage swaps after the first ECO
     - 10 ps
     - On the first ECO's extracted layout, where its new nets have their
       wires, each clock buffer that the ECO added for slew and the clock
       gate below it move to faster threshold voltages while that lowers
       the FF hold shortfall, and then cells of each FF hold path under the
       margin move to slower ones while SS setup through them keeps 5 ps.
       No wire changes. Adding hold buffers there instead, with the changed
       nets routed again, left 289 routing markers on top-route-12.

A scan hop runs from one register's ``QN`` to the next one's ``SI``. After
the reorder of section 4.4, 5,716 of the top's 6,532 register hops share
their clock gate and 341 more share a leaf buffer. On such hops the
estimate's hold error (estimate minus extraction, at FF, on top-route-9's
routed netlist) has a median of -0.3 ps, is at most +2.0 ps on 99 hops of
100 near the margin, and is at most +5.5 ps. A hop repaired to 10 ps on the
estimate therefore reads at least 8 ps after extraction in 99 cases of 100,
and the worst one still meets hold. The ECO then takes the hops that read
below its own margin. The 475
hops between clock gates err by up to +9.6 ps (99th percentile) and are left
to the ECO. Held to 15 ps like the functional endpoints, 1,217 same-gate
hops of top-route-9 fell under the margin before repair; at 10 ps, 72 do.

5. Power
========

5.1 Rails
---------

The core rail ``VDD``/``VSS`` is 0.7 V. The sensor has its own 0.7 V rail
``VDD_SNS``/``VSS_SNS``, fed from two dedicated bumps and joined to nothing
but the sensor's ``VDDA`` and ``VSSA``.

5.2 IR-drop budget
------------------

The lane's drop and the top's drop add at the lane's cells, so the core
limit of 3% (21 mV) is shared as follows.

=================  ===========  ==========
Level              Share        Limit
=================  ===========  ==========
``wge_lane``       1.8%         12.6 mV
``wge``            1.2%         8.4 mV
stacked            3.0%         21.0 mV
sensor rail        2.0%         14.0 mV
=================  ===========  ==========

Macro powers are taken as 2.5 mW for each accumulator bank, 1.2 mW for each
stream buffer (12.4 mW a lane) and 0.1 mW for the sensor. With about 8 mW
of logic at a 20% toggle rate (typical corner, an estimate at placement), a
lane draws about 21 mW, 30 mA a rail.

5.3 Bumps
---------

Bumps are 16 um pads on M9. ``VDD`` bumps lie at (25 + 50i, 25 + 50j) um and
``VSS`` bumps at (50 + 50i, 50 + 50j) um from the die origin, wherever the pad
lies inside the outline. Every such site stays a core bump. The sensor's
``VDD_SNS`` and ``VSS_SNS`` pads take the two free points of the combined
25 um lattice (one coordinate an odd multiple of 25 um, the other a multiple
of 50 um) nearest the sensor's centre inside the register channel. The flow
generates the list from this rule. On the floorplan of section 6 it gives
the pads below.

=============  =====  ==========================================
Net            Pads   Position
=============  =====  ==========================================
``VDD``        38     lattice above
``VSS``        34     lattice above
``VDD_SNS``    1      (300, 175) um
``VSS_SNS``    1      (300, 225) um
=============  =====  ==========================================

Each pad's footprint on the M9 straps, taken as points 4 um apart along each
strap under the pad, is a power source of the drop analysis.

5.4 Lane grid
-------------

The lane's grid is listed below. Its M6 straps are the lane's power pins.

==============  ================================================================
Layer           Straps
==============  ================================================================
M1, M2          0.018 um rails under every row
M5              0.12 um, VDD to VSS 0.072 um, a pair every 10.8 um, first at
                5.4 um
M6              0.288 um, VDD to VSS 0.096 um, a pair every 10.8 um, first at
                2.7 um, the block pins
M5 over banks   a pair every 2.0 um over each register file, down to its M4
                supply stripes
==============  ================================================================

By hand the logic loses about 2 mV: 0.4 mV along the M1/M2 rails to the
nearest M5 strap, 1.0 mV along the M5 straps to the nearest M6 strap, and
0.5 mV in the via stacks. Each bank's 3.6 mA is spread over four M5 pairs so
that no single via column carries it. The south-edge signal pins lie between
the M5 straps.

5.5 Top grid and sensor rail
----------------------------

The top's grid is listed below.

==============  ================================================================
Layer           Straps
==============  ================================================================
M1, M2          0.018 um rails under the top's rows
M5, M6          0.12 um and 0.288 um straps, a pair every 5.4 um, in the top
                region
M7              0.544 um, a VDD and a VSS strap every 5.4 um over the top's
                rows; over each lane a solid set of 0.544 um straps, VDD and
                VSS alternating 0.616 um apart, landing on every M6 pin of
                the lane with 28 V6 cuts at the least cut pitch
M8              1.6 um, VDD and VSS alternating 2.7 um apart over the whole
                die, phased so that every lane pin row lies within 1.24 um
                of a strap of its own rail (the phase is found from the lane
                master's M6 pins in both orientations)
M9              columns of eight 1.96 um straps 3.125 um apart, six under
                each pad, centred under each bump column, VDD and VSS
                columns alternating every 25 um (one even pattern)
==============  ================================================================

A lane's current leaves its M6 pins into the M7 straps above them and
reaches a strap of its rail on M8 within 1.24 um. Signal pins on M5 keep
0.2 um clear of the M5 straps, because the grid generator cuts a strap short where it meets a pin,
and the rows under the pin would then have no via up to M5. Signal pins on
M4 whose 0.5 um length comes within 0.2 um of an M5 strap keep 0.06 um
clear of the rails' y: the grid generator leaves out a rail's M2-M5 via
stack whose M4 pad would come within spacing of a pin.

The sensor rail has its own geometry. Each sensor pad carries four 1.6 um M9
and M8 straps under its square, like a core pad, and two 0.544 um M7 straps
run from the pad's M8 straps down to the sensor's M6 supply pins, ``VDD_SNS``
over the left quarter of the sensor and ``VSS_SNS`` over the right quarter.
The core mesh keeps 2 um from all of it, and the core's M5 and M6 straps keep
1 um from the sensor's M6 pins.

6. Floorplan
============

6.1 Lane outline
----------------

The lane core holds the standard cells, the taps and the six register files
at 52% utilisation at the final layout. The core area is derived from the
synthesised netlist below.

================  ==============================================  ============
Term              Derivation                                      Area
================  ==============================================  ============
A_syn             synthesised cell area                           2623.2 um2
A_scan            scan flops in place of the registers, 0.0729    210.8 um2
                  um2 each
growth            buffers, repair and clock tree, 15% of the
                  scan netlist
A_tap             392 rows of two end taps and three taps,        57.2 um2
                  0.108 x 0.27 um each
A_macro           4 x 8.36 x 33.6 + 2 x 8.36 x 28.0 um            1591.7 um2
A_core            ((A_syn + A_scan) x 1.15 + A_tap + A_macro)     9439 um2
                  / 0.52
================  ==============================================  ============

The width is what the top pays five times (section 6.3) and the length of
its activation spine, so the lane is made taller than its register-file
columns (95.8 um) rather than wider. The core is 89.64 x 105.84 um
(9487.5 um2, a forecast of 51.7%). A 0.54 um inset on each side keeps rails
and straps off the block edge, so the outline is 90.72 x 106.92 um. The
width is a multiple of 0.432 um (8 sites, 9 M5 tracks) and the height is
396 rows, an even number, so a mirrored copy in the top keeps rails and
tracks on their grids.

6.2 Lane macros and pins
------------------------

The register files stand in two columns flush with the core's left and right
edges, so no short row lies beside a macro. Each column holds one stream
buffer at the bottom, beside the south pins and the matcher, and two banks
above it, beside the adders. The register files' pins lie on their left
edge on M4, so the left column is mirrored (MY) and all pins face the logic
in the middle. The columns are listed below.

========  ======  ==================================================
Column    Orient  Bottom to top
========  ======  ==================================================
left      MY      activation buffer, bank 0, bank 1
right     R0      gradient buffer, bank 2, bank 3
========  ======  ==================================================

Each register file has a 2 um halo, and a 3 um soft blockage beside each
column leaves room for the pin escapes. All 191 signal pins lie on the south
edge on M5, between the two columns, in the order of the top's spine:
activation stream, gradient stream, drain, configuration, ``lane_busy``,
scan, then ``clk`` and ``rst_n``. Groups are one slot apart, and no pin lies
under an M5 strap. The other three edges carry no signal pins.

6.3 Top outline
---------------

The die is an L of width W and height H. The NPU core's local memory fills
the notch at the lower left, W/3 wide and H/2 tall, with the inner corner at
(W/3, H/2). The layout is drawn below.

::

   y=H  +--------+--------+--------+---+--------+--------+   rp_* and thr_req
        |   L0   |   L1   |   L2   |REG|   L3   |   L4   |   on the top edge
        |        |        |        |SNS|        |        |
        +--------+--------+--------+---+--------+--------+
        |================= spine (top logic, buses) ===========|
   H/2  +--notch top edge (drn)--+hub+--------+--------+--------+
        |  local memory          |   |   L5   |   L6   |   L7   |
        |  (notch)          (opd)|   |        |        |        |
   y=0  +------------------------+---+--------+--------+--------+
        x=0                    x=W/3

Every dimension follows from the lane's outline a x h = 90.72 x 106.92 um
(section 6.1), and is derived below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Dimension
     - Derivation
     - Value
   * - register channel r
     - the sensor's 24 um, and a 4 um halo and a 2 um column of rows for the
       register block on each side (24 + 2 x 4 + 2 x 2 = 36 um), plus the
       rounding of W
     - 36.042 um
   * - plain channel c
     - at most 12 um less one M5 track (0.048 um), since the placer moves
       each lane by up to half a track onto its tracks, then lowered by
       whole tracks until the register channel, which starts at x = 3a + 2c,
       holds the bump column at x = 300 um with 9 um (half a pad and 1 um)
       to spare: 3a + 2c + 9 <= 300
     - 9.408 um
   * - width W
     - 5a + 3c + r + one M5 track, rounded up to three sites (0.162 um) so
       that W/3 falls on the site grid: 453.600 + 28.224 + 36.042 + 0.048
     - 517.914 um
   * - spine s
     - 740 horizontal wires at its widest cross-section (the shared 80
       lane pins once, the private 110 pins of the six lanes right of the
       hub), at 19.1 tracks/um (M4 and M6, less the 25% global-route
       derating and at 70% fill): 38.66 um, rounded up to whole row pairs
       (0.54 um)
     - 38.880 um
   * - height H
     - 2h + s: 2 x 106.920 + 38.880
     - 252.720 um
   * - notch
     - W/3 x H/2
     - 172.638 x 126.360 um
   * - hub column
     - (a + 2r)/3, so that the hub and three lanes with two plain channels
       span 2W/3: (90.720 + 72.084)/3
     - 54.268 um
   * - spine position
     - y = h to h + s, straddling H/2, with only its upper half (19.44 um)
       above the notch
     - 106.920 to 145.800 um

The placed database (``make top-place``) has exactly this outline: corners
(172.638, 0), (517.914, 0), (517.914, 252.720), (0, 252.720),
(0, 126.360) and (172.638, 126.360) um.

6.4 Lane placement
------------------

The top arm holds L0 to L4 in R0 with their pins facing down into the spine.
The register channel runs from the spine to the top edge between L2 and L3.
The bottom arm holds the hub column at the notch's right edge, then L5, L6
and L7 in MX with their pins facing up, L6 and L7 under L3 and L4. The lane
origins in the placed database are listed below.

=========  ==========  ============  ============  ==========================
Lane       Orient      x (um)        y (um)        Derivation of x
=========  ==========  ============  ============  ==========================
L0         R0          0.000         145.800       0
L1         R0          100.128       145.800       a + c
L2         R0          200.256       145.800       2(a + c)
L3         R0          327.024       145.800       3a + 2c + r
L4         R0          427.152       145.800       4a + 3c + r
L5         MX          226.944       0.000         W/3 + hub
L6         MX          327.024       0.000         3a + 2c + r
L7         MX          427.152       0.000         4a + 3c + r
=========  ==========  ============  ============  ==========================

The placer puts each lane's pins on the routing tracks, which moves L5 by
0.038 um and L3, L4, L6 and L7 by 0.006 um from the derived points. The plain
channels as placed are 9.408 um, except L5 to L6 at 9.360 um. Soft blockages
keep global placement out of the plain channels, which carry only supply
and taps.

6.5 Sensor
----------

The sensor sits at the foot of the register channel, centred in its width,
with its 4 um keep-out touching the spine: x = 3a + 2c + (r - 24)/2 and
y = h + s + 4 = 149.800 um, which the placer moves onto its grid. In the
placed database it lies at (296.997, 149.832) to (320.997, 179.832) um,
centre (308.997, 164.832). The lanes' centroid is at
(299.8, 144.6) um, so the sensor stands 9 um right of it and 20 um above, at
the expected hot spot, right of the die's centre. Its signal pins on the
south edge face the sensor control in the spine.

No cell lies within 4 um of the sensor. An instance halo cuts the rows there,
so no tap lands in it either, and a placement blockage covers
(292.997, 145.832) to (324.997, 183.832) um. The macro's own obstructions
keep signal routing on M1 to M5 off it. The keep-out has no routing blockage,
since the south pins are reached through it.

6.6 Ports
---------

The top's pins lie on the edges below. Pins are 0.5 um long and of minimum
width, centred on a track of their layer. Pins on M5 skip the tracks within
0.2 um of an M5 supply strap; pins on M4 that reach within 0.2 um of an M5
strap skip the tracks within 0.06 um of a rail (section 5.5).

=======================  ===============================  =======  ==================================
Pins                     Edge                             Layer    Stretch in the placed database
=======================  ===============================  =======  ==================================
``opd_*``                notch's right edge, x = 172.638  M4       y 2.2 to 106.8 um
``clk``, ``rst_n``       notch's right edge, at the       M4       y 112.4 and 121.1 um
                         inner corner
``drn_*``                notch's top edge, y = 126.360    M5       x 96.2 to 170.5 um
``rp_*``, ``thr_req``    top edge, y = 252.720, at the    M5       x 292.5 to 325.8 um
                         register channel
``scan_*``,              left edge, x = 0, where the      M4       y 127.9 to 144.3 um
``test_mode``            spine meets it
=======================  ===============================  =======  ==================================

``opd_*`` enter the hub and its compressors. ``drn_*`` lie under the drain
collector in the spine's upper half. The scan pins use the only edge, apart
from the memory's inner edges and the register channel, that opens into the
spine. The chains start at L0 and L1 beside it.

6.7 Layers
----------

Lanes route signals on M2 to M6, have their signal pins on M5 and their
power pins on M6. The top routes signals on M2 to M7. Over the lanes it has
only M7, the kit's vertical layer. M8 and M9 carry power only.

7. Lane
=======

7.1 Products per cycle
----------------------

``PRODUCTS`` (P) is 4. In trial runs of the lane's workload, P = 3 gave 94.7
cycles per token and P = 2 gave 134.7, both above the requirement's 85, so
P = 4 is the only value of the accepted range 2 to 4 that meets the rate.
Trial synthesis (Yosys, flat, without macros) gave 17,913 cells at P = 2,
21,438 at P = 3 and 25,166 at P = 4.

7.2 Pipeline
------------

A group of up to four products issued in cycle t passes through the stages
below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - F
     - t
     - The matcher picks up to four positions from its window, checks bank
       conflicts and read-after-write hazards, and registers the issue mask,
       the row and the columns.
   * - M1
     - t+1
     - Each slot selects its activation from the data window. The
       multipliers classify the operands and form partial products. The
       crossbar routes the read addresses to the banks and registers them.
   * - M2
     - t+2
     - The banks are read. The multipliers add the partial products,
       normalise, apply the range limits and pack the FP32 product. Each
       slot registers a one-hot half select.
   * - A1
     - t+3
     - Each slot takes its half of the bank word, and the adder classifies
       both terms, orders them by exponent and forms the exponent difference.
   * - A2
     - t+4
     - The smaller term is aligned, with guard, round and sticky bits, and
       added or subtracted.
   * - A3
     - t+5
     - The sum is normalised, rounded to nearest even, flushed and packed.
       The crossbar merges the two halves of one word into one bank write
       register.
   * - W
     - t+6
     - The bank is written with the half mask.

From the product register at the end of M2 to the bank write takes four
cycles, within the requirement's six.

Ahead of F, each stream enters through the lane's input register into its
stream buffer, a circular FIFO in a 64 x 64 register file. An activation
header gets its nonzero count and word count written into bits that the
format leaves zero (bits 45:40 and 51:48), so that the loader finds the next
header without decoding the bitmap. The loader keeps three token slots: the
token the matcher runs, the one it takes next and one being loaded. For each
token it reads the header and the first two data words and turns the bitmap
into an ordered list of positions, four a cycle, by a prefix count. The
gradient parser reads gradient words into a two-word queue and turns them
into rows (index, value, last flag), one a cycle, into a two-entry row queue.
A header with an empty bitmap gives an empty-token marker and an end word
gives an end marker.

7.3 Matcher and issue rule
--------------------------

The matcher holds a window of the positions of two data words (eight
entries) in registers, with a one-hot offset to the next unissued entry.
Candidate m is entry offset + m. Each cycle it issues the longest prefix of
the four candidates in which every candidate exists, meets no earlier
candidate of the group on a bank conflict, and meets no hazard (section
7.4). A group after a conflict therefore starts at the product that waited,
and the last group of a row may be partial.

Entry (i, j) is in bank ``(j>>1) & 3`` and word ``4i + (j>>3)`` (interface
specification, section 9.3). Two products of one row share a bank's word
only if they share ``j>>3``, so two candidates conflict when they have the
same bank and different ``j>>3``. Two products of one group on one bank are
then the two halves of one word, and at most two products of a group write
one bank.

When a group reaches into the window's second word, the window advances by
one word and is refilled by one buffer read, which takes the read port ahead
of the loader. The data words follow the positions one cycle later, so the
issue decision never steers 16-bit values. Each nonzero gradient row of a
token runs over the token's positions, and the first group of every row
starts at data word 0, whose positions and data the loader keeps for the
token. A row change costs no cycle and a token change costs one, so a token
adds one bubble. A token without nonzero gradients takes one cycle. When
both streams show an end marker, the matcher waits until the pipeline from
issue to bank write is empty, starts the drain, and takes both end markers
once the drain has read every entry.

7.4 Read-after-write hazard
---------------------------

A group issued in cycle t reads its bank words in t+2 and writes them in
t+6. A read sees a write made at least one cycle earlier, because the
register files return the old word on a read of the word written in the
same cycle. A new group issued in t' therefore must not meet, on the same
entry, a group with t + 6 >= t' + 2, that is one issued one to four cycles
earlier and now in M1, M2, A1 or A2.

The group in M1 can never match. It was issued in the previous cycle, which
held the same row's other columns, another row of the same token, or no
issue at all, since a token change always takes one cycle. The check
therefore compares each candidate's (row, column) with the P entries of each
of M2, A1 and A2, and a match stops the prefix at that candidate. The check
binds on sparse tokens that follow each other closely on the same entries.

7.5 Crossbar and merge
----------------------

Each product slot keeps its own FP32 adder. The crossbar carries read
addresses to the banks and 64-bit words back to the slots. In M1 the
addresses of all slots on one bank are combined by OR, which is exact
because such slots share the word. In A1 each slot takes its half through a
one-hot select registered in M2, two gate levels from the bank's output. In
A3 the sums of the two slots that write the halves of one word are merged
into one write with a per-bit mask, so the untouched half is never
rewritten.

7.6 Drain and clear
-------------------

After both end markers and an empty pipeline, the lane drains row-major over
``i < cfg_rows`` and ``j < cfg_cols``. Each word's bank read starts only in a
cycle after an edge at which the registered ``ldr_ready`` was high, and the
bank's write port writes zero to that half in the same cycle, behind the
read. The word reaches ``ldr_valid`` three cycles later. A drain shares the bank
ports with nothing, since the pipeline is empty. After reset, the lane writes
zero with a full mask to word 0 to 127 of all four banks at once, one word a
cycle, with ``lane_busy`` high.

7.7 Stream buffer thresholds
----------------------------

A stream buffer counts the words in use as those written and not yet freed
plus the word in the lane's input register. The activation buffer frees a
token's words when the token retires, since every nonzero gradient row of the
token reads them. The gradient buffer frees each word as it is read. The
ready threshold of the interface specification, section 9.2, is the depth
less the 8 words a sender may have in flight less 2 words at the edge (the
word in the input register and the word on the port when ready is sampled):
64 - 8 - 2.

8. Top
======

8.1 Operand port
----------------

The operand port sequences the beats of a token from the applied shape: the
activation beats, then the gradient beats of each active lane in ascending
order, with the half (channels 0..15 or 16..31) of each beat. It marks a
channel as nonzero when it lies below the shape's K (or M) and its exponent
field is not zero, and hands the beat and the mask to the compressor in the
same cycle. It counts batches: a flag for a batch partly accepted, and the
number of batches accepted and not yet drained, up to 63.

``opd_ready`` is registered. It is high when the lanes have finished their
clear after reset, the compressor slot that the next beat goes to is free,
no pending shape change meets a batch boundary, and fewer than 63 batches
are outstanding. The ``clk`` reset synchroniser's output closes it one cycle
ahead of the registered reset.

8.2 Compressors
---------------

Two compressors share one design. The activation compressor broadcasts each
vector to every active lane, and the gradient compressor sends each lane's
vector to that lane alone, one lane after the other. Each holds two beat slots
(channels 0..15 and 16..31), so the next vector's first beat can load while
the current one finishes from the second slot. Each cycle it sends one word:
the header (the mask of both slots), or a data word of the next four nonzeros
in ascending order, picked by a log-depth prefix count over the 32-bit mask,
or an end word.

An activation word leaves only when every active lane's ready, as seen at the
hub, is high. A gradient word leaves when its own lane's ready is high. After
the beat that ends a batch, the gradient compressor appends an end word for
every active lane, each to whichever lanes are ready first, lowest lane
first. The activation compressor appends its end word after the open
activation vector.

8.3 Feet
--------

Each lane has a foot: a row of registers at the lane's south edge, in the
spine. A foot registers the stream words towards the lane (valid and data
for both streams), registers the lane's ``act_ready``, ``grd_ready`` and
``lane_busy`` on their way back to the hub, and pipelines the lane's reset.
Every word crosses the spine from the hub's compressor register to the
foot register in one cycle, and the boundary path from foot to lane is the
one budgeted in section 4.6. The ready seen at the hub is one register behind
the lane's, so fewer than the eight words that the lane allows are in flight
when it falls.

8.4 Drain collector
-------------------

The drain collector holds one queue of 32-bit words per lane, each with the
depth of the interface specification, section 9.2. That depth is 8 words in
flight, 1 word that lands on the edge where ready falls, and 5 for the lane's
five-edge turnaround from ready rising to its next word, so that a lane that
paused leaves no gap. The lane's drain needs fewer, since it sends at most
4 words after ready falls. Each queue drives ``ldr_ready`` from a register
and carries a simulation assertion against overflow.

All active lanes pop together, so the eight queues share one read pointer.
An inactive lane's queue stays empty, gives zero, and follows the pointer,
so that it lines up when the lane mask changes. A beat is taken when every
active lane's queue has a word and the output register is free or being
taken. The collector counts rows and columns from the applied shape, sets
``drn_last`` on the tile's last entry and reports each ``drn_last`` beat
taken to the operand port. The reset synchroniser's output closes
``drn_valid`` ahead of the registered reset.

8.5 Register block and crossings
--------------------------------

The register block runs on ``rp_clk``. It serves the four-phase port, holds
the register map and ``cfg_error``, and sends the copy of the interface
specification, section 6.3. The copy's 55 held bits are the shape (6 + 6),
the lane mask (8), the control (2), the two threshold pairs (16 + 16) and the
clear flag (1). Its request reaches the ``clk`` domain through a two-flop
synchroniser. The ``clk`` side takes the copy when the synchronised request
is high and its acknowledge is low, and raises the first acknowledge level
(``copy_taken``) on that edge. It waits three cycles, so that a shape change
that the engine can take at once is applied first, takes a 24-bit status
snapshot (two codes, two valid bits, two trip bits, ``thr_req``,
``sensor_late``, ``busy`` and ``shape_pending``) and raises the second level
(``copy_ack``). Both levels fall once the synchronised request has fallen.
They return through a two-flop synchroniser for each. The register block
completes a copy, and loads the snapshot, only when it sees both levels
high, and starts the next copy only when it sees both low. A copy that the
``clk`` side has taken but not yet acknowledged therefore stays visible, and
its acknowledge never completes a later copy.

The two synchronisers of the handshake are the only registers behind
``rst_n`` with an asynchronous clear. The ``clk`` domain's registered reset
clears the acknowledge synchroniser, and the ``rp_clk`` domain's synchronised
reset clears the request synchroniser. A level that was synchronised before
the other domain's reset is thus never used after it, even when the
synchroniser's own clock stopped in between. A reset of the ``rp_clk``
domain does not reset the acknowledge synchroniser, so the domain leaves
reset seeing the ``clk`` side's state. Each clear asserts one or two cycles
after its own domain has sampled ``rst_n`` low. For a pulse long enough to
reset that domain (interface specification, section 2.3), ``rst_n`` is
still low then, so an edge of the other clock that meets the clear also
samples ``rst_n`` low, and that domain is reset too. Each clear releases
while the input of the synchroniser that it clears is low. The six
registers have no scan twin in the kit and stay out of the chains.

A write is applied between copies only, and acknowledged when the copy that
carries it has been taken, which is why a read right after a write shows
the write's effect. The applied shape changes only while the engine is empty and
``opd_ready`` is already low, so no beat is taken under the old shape on the
edge that applies the new one.

8.6 Sensor control
------------------

A five-bit divider counts ``clk`` cycles from reset. Its top bit is high
while ``cnv_clk`` is low. It feeds the clock gate ``u_cnv_gate``, whose
output is inverted to give ``cnv_clk``, so the gate stops ``cnv_clk`` high.
The gate's enable is set at divider phase 7, in the middle of the high half,
while the gate's latch is open and far from the edge at phase 16 that closes
it. It is set while the sensor is enabled, or while ``EN`` is still high.
At the same phase the next ``EN`` and ``SEL`` are prepared in reset
registers. Registers on the rising edge of ``cnv_clk`` drive them to the
macro, and ``clk`` shadow registers mirror them after each rising edge,
because the ``cnv_clk`` registers see no edge while the clock is stopped.

Arming uses the shadows: at the edge that makes ``cnv_clk`` fall (leaving
phase 15) a capture is armed if the clock runs and the shadow of ``EN`` is
high. The capture registers take ``CODE``, ``DONE`` and the shadow of
``SEL`` at the edge leaving phase 30, 15 edges later. The stored codes, the
sticky late flag, the two hysteresis comparisons and ``thr_req`` follow one
edge after another (interface specification, section 7).

9. Scan
=======

Every register is replaced by its scan twin (``SDFHx*``) after the
floorplan, and the chains are stitched by location after global placement.
The clock gates' test enable is ``test_mode``, so all gates are open in
``shift``. The ``EN`` and ``SEL`` registers of the sensor control run on the
rising edge of ``cnv_clk``, which is a falling edge of the gate's output, and
the kit has no scan twin of a falling-edge register, so these two stay out of
the chains. The scan registers have only an inverted output, so every stage
inverts.

The lane has four chains. Its registers are cut into four vertical strips of
equal count. Each chain climbs the left half of its strip and comes back
down the right half, so it starts and ends near the south edge where the
scan pins are. No chain ends on the first stage of a synchroniser.

The top has eight chains, each running through one lane's four chains:
``scan_in[k]``, then the top registers of the strip nearest lane k, then
lane k's chains 0 to 3 in order, then ``scan_out[k]``. The top's registers
are cut into eight strips of equal count along x. The chain whose strip
holds the register channel starts with the ``rp_clk`` registers, followed by
a lockup latch (``DLLx1``) on ``rp_clk`` that hands over to the ``clk``
registers. A synchroniser's second stage follows its first in the chain, so
that the first stage drives nothing else. In the placed databases the chains
hold the registers below.

=====================  ========================================================
Chain                  Registers
=====================  ========================================================
lane chains 0 to 3     728, 728, 727 and 728
top chain 4            115 ``rp_clk`` registers, a lockup latch, 803 ``clk``
                       registers and lane 4's 2911: 3829
other top chains       803 or 804 ``clk`` registers and the lane's 2911: 3714
                       or 3715
=====================  ========================================================

In ``shift`` mode the tester drives ``clk`` and ``rp_clk`` from one 100 MHz
source, so one load takes 3829 shift cycles, 38.3 us.

10. Verification plan
=====================

10.1 Reference model and vectors
--------------------------------

A Python reference model follows the interface specification: operand beats,
drain beats, numerics and the lane's stream words. Its own unit tests (``make
model-test``) check its FP32 arithmetic. ``make vectors`` writes every
bench's operand stream, expected drain stream and register commands from it
with fixed seeds.

10.2 Top bench
--------------

The top bench drives the engine's ports and checks every drain beat against
the model. In every run it also checks the four-phase rules of the register
port, that a drain beat is held until taken, that ``opd_ready``,
``drn_valid`` and ``rp_ack`` are low in reset, that ``opd_ready`` rises within
the bound of the interface specification, section 2.3, and that no control
output is unknown after reset. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``test=workload``
     - 64 tokens at 50% density in both operands, 32 x 32, all lanes. Prints
       ``cycles_per_token``, ``products_per_cycle``, ``drain_cycles`` and
       ``sustained_cycles_per_token``, and fails above 85 cycles at four
       products. Its activity is the workload of the power analysis.
   * - ``test=extremes``
     - All-zero tokens, fully dense tokens, one-token batches back to back,
       sparse tokens ending with an all-zero token, and 8 x 8 batches on
       lanes 0x5A including one-token batches and an all-zero last token.
   * - ``test=backpressure +seed=7``
     - Random gaps before a quarter of the beats and random ``drn_ready``,
       over 32 x 32 batches and a 16 x 20 batch on lanes 0x3C.
   * - ``test=shapes``
     - Nine small shapes with their masks, among them 1 x 1, 32 x 1 and
       1 x 32; a shape written after a
       complete batch that waits behind another batch's drain; shape and
       mask changes written in the middle of a batch, eight lanes to four
       and back, with ``shape_pending`` read; six dropped ``SHAPE`` writes,
       each setting and clearing ``cfg_error``.
   * - ``test=hazards``
     - One-product tokens on one entry with 0 to 8 idle cycles between
       tokens; both halves of one word in turn; queued one-product tokens
       behind a dense token; tokens that meet an earlier entry two to four
       issue cycles later; issue patterns across bank words at every window
       offset; directed groups whose time from ``opd_last`` to the first
       drain beat must equal that of a reference group (j = 1, 2, 4, 8, 9,
       10, 12 against a group that issues in two cycles, and j = 4, 5
       against j = 4, 6); a batch whose last product is the first entry
       drained.
   * - ``test=numerics``
     - 30 directed product sequences, each into its own entry: ties, carries,
       product and sum overflow, infinities, NaN, underflow, signed zeros,
       exact cancellation and subnormal operands; then 24 tokens of special
       values.
   * - ``test=regport``
     - A request in the first ``rp_clk`` cycle after reset, reset values,
       unused addresses, ignored address bits, read-back with unused bits
       reading zero, read-only registers, ``cfg_error`` set, kept and cleared, and
       ``busy`` and ``shape_pending`` while a batch waits in its drain with
       ``opd_ready`` held low.
   * - ``test=sensor``
     - Codes in time; thermal and supply trip and release with hysteresis
       and signed compares; throttle enable; the capture phase (``DONE`` at
       15.9 ns taken, at 16.1 ns late); the sticky late bit and its clear;
       34 enables at staggered points of the divider period with no late
       capture; a reset of the register domain alone clearing the late
       bit; a full reset with the sensor running.
   * - ``test=reset +seed=3``
     - Minimum reset with a beat offered in the first cycle; reset in a batch
       and in a drain, each followed by a clean batch; reset at a random
       point; reset at 22 points, half an ``rp_clk`` period apart, of a
       ``SHAPE`` write's crossing; the ``clk`` domain alone (``rp_clk``
       stopped) in a batch and with a beat offered at once; the register
       domain alone (``clk`` stopped) in a batch.
   * - ``test=random +seed=1``, ``+seed=2``
     - Four batches of random shape, mask and density each, with random
       beat gaps and random ``drn_ready``, about half the shape writes made
       early, during the batch before.

10.3 Lane bench
---------------

The lane bench drives one lane's stream and drain ports and checks every
drain word against the model. In every run it checks that no output is
unknown after reset, that ``lane_busy`` is high for the whole clear and no
drain word leaves during it, and that an empty lane is idle. Its runs are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``test=workload``
     - 64 tokens at 50% density, 32 x 32. It prints the same figures as the
       top's workload run.
   * - ``test=hazards``
     - The hazard cases of the top run on one lane, with the same latency
       pairs.
   * - ``test=numerics``
     - The 30 directed sequences and 16 tokens of special values.
   * - ``test=backpressure +seed=5``
     - An activation sender that uses all eight words in flight, a gradient
       sender that sees ready four cycles late and sends in bursts, and
       random ``ldr_ready``. It fails if more than 8 drain words follow a
       fall of ``ldr_ready``.
   * - ``test=reset``
     - A 3-cycle reset in a token, a clean batch, a 38-cycle reset in a
       drain, and a clean batch that must start from a cleared tile.
   * - ``test=shapes``
     - Eight shapes from 1 x 1 to 32 x 32, each applied only to an idle lane.

10.4 Project checks
-------------------

The project's own scripts cover what sign-off does not. Each one was seen to
fail on a bad input (``make check-demos``). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Check
   * - ``check-floorplan``
     - On each placed level: the lane's south pins and layers, register-file
       orientation, utilisation; the top's L outline, empty notch, lane
       orientations, plain channels, sensor halo and obstructions, port
       edges; the routing layers and every scan chain of both levels.
   * - ``slvt-share``
     - SLVT cells at most 35% of the logic cells in each level and in the
       engine with eight lanes.
   * - ``channel-widths``
     - Plain channels at most 12 um. The register channel, hub and spine are
       reported.
   * - ``four-state``
     - An Icarus run of the top RTL in which no control output is unknown
       after a 40 ns reset.
   * - ``scan-flush``
     - A shift simulation of each level's netlist through every chain.
   * - ``ir-shares``
     - The lane's and the top's static drop against their shares of section
       5.2, their sum, and the sensor rail, from the sign-off reports.
   * - ``flat-sta``
     - Flat timing of the top with its eight lanes from the final netlists and
       extracted parasitics, in both modes, setup at the slow corner and hold
       at both.

10.5 Sign-off
-------------

Sign-off is ``signoff run`` on ``signoff/wge_lane.toml`` and
``signoff/wge.toml``. It runs the level's bench on the RTL and on the
netlists, coverage and mutants, equivalence, clock-domain crossings, timing
in both modes at both corners with extracted parasitics and 5% OCV, port
budgets, electrical rules, the power grid and static drop with the
workload's activity, DRC and LVS. The top's run takes the lane as its
abstract and GDS.

So far the groups ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` have been run and pass at both levels. The other groups need the
routed databases and have not been run. Of the project checks,
``check-floorplan``, ``four-state`` and ``scan-flush`` have been run on the
placed databases and pass. ``ir-shares`` and ``flat-sta`` need the sign-off
results and have not been run on them.

11. Measured results
====================

The figures below were made by the runs named, on the first placed layouts
(lane-place-2 and top-place-1). Timing of the lane rests on the register
files' typical-only views, and timing of the top on the lane's abstract, so
all timing figures here are estimates until sign-off. The routed and
signed-off figures of release 1.3 (lane-route-9 and top-route-12, signed
off at commit 9fcd2b9) are in the table and records of the
runs.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Value
     - Run
   * - cycles per token, eight lanes, 64 tokens
     - 80.86 (limit 85)
     - top bench ``test=workload``
   * - products per cycle
     - 4
     - top bench ``test=workload``
   * - drain cycles, full tile
     - 1024
     - top bench ``test=workload``
   * - sustained cycles per token, 64 tokens
     - 96.86
     - top bench ``test=workload``
   * - cycles per token, one lane, 64 tokens
     - 74.69
     - lane bench ``test=workload``
   * - sustained cycles per token, one lane
     - 90.69
     - lane bench ``test=workload``
   * - lane cells after synthesis
     - 20,619
     - ``make lane-synth``
   * - lane logic cells placed (planned 24,000)
     - 20,182, and 1,196 taps
     - ``make lane-place``
   * - lane registers
     - 2,911
     - ``make lane-place``
   * - lane utilisation at placement (52% at the final layout)
     - 46.9%
     - ``make lane-place``
   * - top logic cells placed (planned 14,000)
     - 19,734
     - ``make top-place``
   * - top registers
     - 6,543
     - ``make top-place``
   * - SLVT share, lane and top
     - 14.1% and 12.8%
     - ``make lane-place``, ``make top-place``
   * - lane worst setup slack, slow corner
     - +18.1 ps
     - ``make lane-place`` (ideal clocks)
   * - lane port paths, worst slack, inputs and outputs
     - +113 ps and +58 ps (``grd_ready``)
     - ``make lane-place``
   * - lane setup and hold after global routing, slow corner
     - -3.3 ps (one endpoint), +24.4 ps
     - ``make lane-grt``
   * - lane clock insertion delay, mean, slow and fast
     - 282.2 ps and 154.8 ps
     - ``make lane-grt``
   * - top worst setup slack, slow corner
     - +21.0 ps, ``drn_ready`` to a drain queue's ready
     - ``make top-place`` (ideal clocks)
   * - flat timing trial on the placed netlists, hold at the fast corner,
       ``func`` and ``shift`` (setup and slow-corner hold pass)
     - -16.4 ps and -16.1 ps
     - ``make flat-sta-placed`` (ideal clocks and no parasitics, not a
       sign-off figure)
   * - lane static drop, VDD and VSS, about 21 mW
     - 5.6 mV and 6.3 mV
     - OpenROAD static analysis of the placed lane, M6 pins as sources
       (not a sign-off figure)

The lane, at about 20,200 placed logic cells, is smaller than its planned
24,000. The top, at about 19,750, is larger than its planned 14,000, mainly
because of its registers. In the placed database the drain collector holds
3,928 (eight queues of 32-bit words), the two compressors 1,263 and the
eight feet 1,064. The top stays below the sign-off ceiling of twice its
plan.
