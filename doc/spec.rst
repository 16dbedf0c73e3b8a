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
built, clocked, placed and powered, and how each target is met.

2. Data flow
============

2.1 Top
-------

Operand beats enter the hub at the notch's right edge. The activation
compressor turns the ``ceil(K/16)`` activation beats of a token into one
compressed vector and broadcasts it to every active lane. The gradient
compressor turns each active lane's ``ceil(M/16)`` gradient beats into that
lane's vector. Both drop zeros, mask channels beyond the tile shape and pack
the nonzeros four to a 64-bit word behind a bitmap header. A gradient vector
is sent as one word per cycle. At 50% density a token carries about 45
gradient and activation words against a lane's 76 cycles of work, so one
word per cycle is enough.

The words travel along the spine to each lane's foot through pipeline
registers. Flow control is by the lanes' almost-full ready (interface
specification, section 9.2), which leaves room for every word in flight on
the spine. Drain words return along the spine to per-lane FIFOs in the
drain collector, which forms a 256-bit beat once every active lane has a
word.

2.2 Lane
--------

Each lane holds a 32 x 32 FP32 tile in four 128 x 64 accumulator banks and
two 64 x 64 stream buffers. For every nonzero gradient of a token, the lane's
matcher issues the next ``PRODUCTS`` nonzero activations; ``PRODUCTS``
multipliers form exact FP32 products; a crossbar routes each product slot's
read to its bank; each slot's adder adds the bank's half word; and the sums
are written back, two halves of one word merged into one masked write.

3. Throughput
=============

With ``PRODUCTS`` = 4, the issue rule of section 2.2 and the bank map of the
interface specification (section 9.3), a lane needs 75.9 cycles per token at
50% density in both operands, an exact expectation that includes one bubble
per token. Eight lanes wait for the slowest lane's buffer room, which gives
about 79 cycles per token on a 64-token batch. The requirement allows 85. Token
time scales with ``4/PRODUCTS``.

A full tile drains in 1024 cycles, bound by the 256-bit drain port, and a
lane's banks hold one tile, so the drain cannot overlap accumulation. An
N-token batch therefore sustains the accumulation rate plus ``1024/N`` cycles
per token: 95 cycles per token for N = 64, and within 85 for
N >= 1024 / (85 - 79), that is from about 171 tokens on. The requirement's
rate is the accumulation rate, the only reading that the port and the tile
storage allow.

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
=============  ==============  ===============  ======================================

Uncertainty is 32 ps for setup and 10 ps for hold on every clock. On-chip
variation is 5% early and late on cells and nets, and 10% on the regfiles,
which have a typical view only.

4.2 Sensor timing
-----------------

``cnv_clk`` falls 16 core cycles after it rises. The converter samples at the
falling edge and, with 5% derate on the macro's 12 ns and 14 ns arcs, gives a
valid ``CODE`` by 12.6 ns and ``DONE`` by 14.7 ns. The capture registers take
both at the 15th core edge after the falling edge, 16.0 ns later, which leaves
1.3 ns for the tree's skew between ``cnv_clk`` and the capture registers.
``CODE`` holds until the next rising edge of ``cnv_clk`` at 17.07 ns, so the
capture has 1.07 ns of hold margin. The path is a multicycle path of 15
``clk`` cycles. The top bench shows the capture phase from the ports: a
``DONE`` raised 15.9 ns after the falling edge is captured, and one raised at
16.1 ns is late.

``EN`` and ``SEL`` are launched at the rising edge of ``cnv_clk`` and must be
stable from 1.0 ns before to 0.5 ns after its falling edge, half a period
later.

4.3 Reset
---------

``rst_n`` is synchronised into each clock domain by two flip-flops; all
flip-flops then reset synchronously, since the kit's scan flip-flops have no
asynchronous reset. The minimum low time is 40 ns, four ``rp_clk`` periods, so
that both domains see it. The top sends each lane a registered reset; each
lane then clears its banks in 128 cycles. ``opd_ready`` rises at most 150
cycles after ``rst_n`` rises.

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
stream buffer (12.4 mW a lane) and 0.1 mW for the sensor.

5.3 Bumps
---------

Bumps are 16 um pads on M9. ``VDD`` bumps lie at (25 + 50i, 25 + 50j) um and
``VSS`` bumps at (50 + 50i, 50 + 50j) um from the die origin, wherever the pad
lies inside the outline. Every such site stays a core bump. The sensor's
``VDD_SNS`` and ``VSS_SNS`` pads take the two free points of the combined
25 um lattice (one coordinate an odd multiple of 25 um, the other a multiple
of 50 um) nearest the sensor's centre inside the register channel. The flow
generates the list from this rule.

6. Floorplan
============

6.1 Outline
-----------

The die is an L of width W and height H. The NPU core's local memory fills
the notch at the lower left, W/3 wide and H/2 tall, with the inner corner at
(W/3, H/2). With lane width a, plain channels c and register channel width
r, the top arm gives ``W = 5a + 3c + r``. The bottom arm is a hub column of
width ``(a + 2r)/3`` and three lanes, so that it spans exactly 2W/3. With lane
height h and spine width s, ``H = 2h + s``, and the spine straddles H/2.

6.2 Placement
-------------

The top arm holds L0 to L4 in R0 with their pins facing down into the spine.
The register channel runs from the spine to the top edge between L2 and L3.
The bottom arm holds the hub column at the notch's right edge, then L5, L6
and L7 in MX with their pins facing up, L6 and L7 under L3 and L4.

The sensor sits at the foot of the register channel, at the junction of L2,
L3, L5 and L6, which is the centroid of the lanes and the expected hot spot.
It has a 4 um halo free of cells, and its obstruction keeps signal routing on
M1 to M5 off it.

6.3 Ports
---------

``opd_*`` ports lie on the notch's right edge, into the hub and its
compressors. ``drn_*`` ports lie on the notch's top edge near the inner
corner, by the drain collector. ``rp_*`` and ``thr_req`` lie on the top edge
at the register channel.

6.4 Layers
----------

Lanes route on M1 to M6 and have their power pins on M6. The top routes
signals up to M7, vertical only over the lanes. M8 and M9 carry power.
