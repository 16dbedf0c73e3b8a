..
   ===========================================================================
   interface.rst    Ports, formats, registers and reset of the engine
   ===========================================================================

==========================================
Briarwood-WGE interface specification
==========================================

1. Overview
===========

Briarwood-WGE accumulates weight gradients for one core of the NPU. For every
token of a batch it receives a dense activation vector ``a`` and a dense output
gradient vector ``g`` and adds ``g[i] * a[j]`` into the FP32 tile entry
``W[i][j]``. Operands are BF16. The engine has eight lanes. Lane ``k`` owns
output-gradient channels ``32k`` to ``32k+31`` and holds its own 32 x 32 FP32
tile. At the end of a batch the tiles drain through the drain port and are
cleared.

Everything visible at the ports is given here. A bench that drives the ports
and checks them against this text and the reference model verifies the design.

2. Clocks, modes and reset
==========================

2.1 Clocks
----------

The engine has the following clocks.

=============  ===========  ==========================================================
Clock          Frequency    Source
=============  ===========  ==========================================================
``clk``        937.5 MHz    port ``clk``; all operand, drain and sensor logic
``rp_clk``     100 MHz      port ``rp_clk``; register port, asynchronous to ``clk``
``cnv_clk``    29.3 MHz     ``clk`` divided by 32 inside the engine; sensor clock
=============  ===========  ==========================================================

2.2 Modes
---------

===========  =============  =============  ===================================================
Mode         ``scan_en``    ``test_mode``  Use
===========  =============  =============  ===================================================
``func``     0              0              normal operation
``shift``    1              1              scan shift at 100 MHz on ``clk`` and ``rp_clk``
===========  =============  =============  ===================================================

In ``func`` mode the scan ports are ignored and ``scan_out`` has no meaning.

2.3 Reset
---------

``rst_n`` is active low and asynchronous at the pin. It is synchronised into
the ``clk`` and ``rp_clk`` domains by two flip-flops each. All state is then
reset synchronously.

* The minimum low time of ``rst_n`` is 40 ns (four ``rp_clk`` periods), with
  both clocks running. A pulse of this length resets both domains together.
* While its domain is in reset, no port accepts a transfer: ``opd_ready``,
  ``drn_valid`` and ``rp_ack`` are low.
* After ``rst_n`` rises, the register port answers a request from the fifth
  ``rp_clk`` edge on.
* After ``rst_n`` rises, every lane writes zero to all 128 words of its four
  accumulator banks. ``opd_ready`` rises at most 150 ``clk`` cycles after
  ``rst_n`` rises, once every lane has finished.
* A reset discards every accepted operand and every undrained result.

A reset that reaches one domain alone (a pulse shorter than the minimum, or a
clock stopped during reset) leaves the engine consistent, because the
configuration crosses between the domains as repeated full copies (section
6.3):

* ``clk`` domain alone: the engine returns to idle with cleared tiles. Within
  2 us it again holds the configuration that the register domain holds, and
  applies it as if it had just been written.
* ``rp_clk`` domain alone: the registers return to their reset values. The
  engine takes the reset configuration as a new write (section 6.4). Sticky
  status bits of the ``clk`` domain are cleared.

3. Ports
========

3.1 Port list
-------------

All ports are synchronous to the clock named, except ``rst_n``.

=====================  =====  =========  ==================================================
Port                   Dir    Clock      Description
=====================  =====  =========  ==================================================
``clk``                in     .          core clock
``rst_n``              in     async      reset, active low
``opd_valid``          in     clk        operand beat valid
``opd_ready``          out    clk        operand beat accepted when high with valid
``opd_data[255:0]``    in     clk        16 BF16 channels, channel c in bits 16c+15:16c
``opd_last``           in     clk        last beat of a batch
``drn_valid``          out    clk        drain beat valid
``drn_ready``          in     clk        drain beat taken when high with valid
``drn_data[255:0]``    out    clk        lane k's FP32 in bits 32k+31:32k
``drn_last``           out    clk        last beat of a drained batch
``rp_clk``             in     .          register port clock
``rp_req``             in     rp_clk     request, four-phase
``rp_we``              in     rp_clk     1 write, 0 read
``rp_addr[7:0]``       in     rp_clk     byte address, bits 1:0 ignored
``rp_wdata[31:0]``     in     rp_clk     write data
``rp_ack``             out    rp_clk     acknowledge, four-phase
``rp_rdata[31:0]``     out    rp_clk     read data, valid while ``rp_ack`` is high
``thr_req``            out    clk        throttle request to the power manager
``scan_en``            in     .          scan shift enable
``test_mode``          in     .          test mode, holds clock gates open
``scan_in[7:0]``       in     clk        scan chain inputs
``scan_out[7:0]``      out    clk        scan chain outputs
=====================  =====  =========  ==================================================

3.2 Port timing
---------------

Budgets are counted from the mean clock arrival at the engine's registers.

==============================  ===========  ===========  =====================
Ports                           Input delay  Output delay Clock
==============================  ===========  ===========  =====================
``opd_valid``, ``_data``,       430 ps                    ``clk``
``_last``, ``drn_ready``
``opd_ready``, ``drn_*`` out                 480 ps       ``clk``
``thr_req``                                  530 ps       ``clk``
``rp_*``                        4.5 ns       4.5 ns       ``rp_clk``
all ports in ``shift``          4.0 ns       4.0 ns       shift clock, 10 ns
==============================  ===========  ===========  =====================

4. Operand port
===============

4.1 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` where ``opd_valid`` and
``opd_ready`` are both high. The source must hold a beat until it is taken.
``opd_ready`` may change while ``opd_valid`` is low.

4.2 Token and batch format
--------------------------

A batch is a sequence of tokens. With ``M`` rows and ``K`` columns in the tile
shape and the lanes of the active mask in ascending order, a token is:

1. ceil(K/16) activation beats, channels 0..15 then 16..31;
2. for each active lane k, ceil(M/16) gradient beats of lane k's channels
   0..15 then 16..31.

``opd_last`` is high on the last beat of the batch's last token. Set on any
other beat, it is ignored. A batch of one token is allowed.

Channels at or above ``K`` (activations) or ``M`` (gradients) are ignored.
An operand that is +0, -0 or subnormal is a zero and adds nothing. Inf and NaN
operands are accumulated as section 8 says.

5. Drain port
=============

5.1 Handshake and order
-----------------------

A beat is transferred at a rising edge of ``clk`` where ``drn_valid`` and
``drn_ready`` are both high. Once ``drn_valid`` is high it stays high, with
the beat unchanged, until the beat is taken.

Each accepted batch drains as exactly ``M*K`` beats, in row-major order. Beat
``n = i*K + j`` carries ``W[i][j]`` of lane k in ``drn_data[32k+31:32k]`` for
every active lane k. The slots of inactive lanes are zero. ``drn_last`` is
high on beat ``M*K - 1``. Every tile entry is zero once drained, so the next
batch starts from zero.

5.2 Drain timing
----------------

A lane starts to drain once it has taken the end of its last token and every
product of the batch has been written to its banks. A beat leaves when every
active lane has its word ready. With ``drn_ready`` held high, a full 32 x 32
tile takes 1024 cycles. A lane's banks hold one tile, so a lane accumulates
the next batch only after its drain has read every entry. Operands of later
batches are accepted meanwhile, until the lanes' stream buffers are full.

6. Register port
================

6.1 Handshake
-------------

The register port is a four-phase handshake on ``rp_clk``:

1. The master drives ``rp_we``, ``rp_addr`` and ``rp_wdata`` and raises
   ``rp_req``. It holds them until ``rp_ack`` is high.
2. The engine performs the access and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid while ``rp_ack`` is high.
3. The master lowers ``rp_req``.
4. The engine lowers ``rp_ack``. The next request may start once ``rp_ack``
   is low.

A write is acknowledged only once its value has reached the ``clk`` domain.
A read returns the value of the ``rp_clk`` copy of the register. Requests are
served one at a time in the order the master makes them.

6.2 Register map
----------------

Addresses not listed read as zero and ignore writes.

=======  =============  ======  ================================================  ==============
Address  Name           Access  Fields                                            Reset
=======  =============  ======  ================================================  ==============
0x00     ``ID``         RO      [31:0] 0x5747_4501                                 0x5747_4501
0x04     ``SHAPE``      RW      [5:0] rows M, [13:8] columns K,                    0x00FF_2020
                                [23:16] active lane mask
0x08     ``CONTROL``    RW      [0] sensor enable, [1] throttle enable             0x0000_0000
0x0C     ``STATUS``     RO/W1C  see below                                         0x0000_0000
0x10     ``THERMAL``    RW      [7:0] trip code, [15:8] release code (signed)      0x0000_7F7F
0x14     ``SUPPLY``     RW      [7:0] trip code, [15:8] release code (signed)      0x0000_8080
0x18     ``CODES``      RO      [7:0] last thermal code, [15:8] last supply        0x0000_0000
                                code, [16] thermal valid, [17] supply valid
=======  =============  ======  ================================================  ==============

A write to ``SHAPE`` with M or K outside 1..32, or with a zero lane mask, is
dropped and sets ``STATUS.cfg_error``. Unused bits read as zero.

The ``STATUS`` bits are listed below. Writing 1 to a sticky bit clears it.

===  ==================  ======  ===================================================
Bit  Name                Kind    Set when
===  ==================  ======  ===================================================
0    ``shape_pending``   level   a written shape or mask is not yet applied
1    ``busy``            level   an accepted batch has not fully drained
2    ``sensor_late``     sticky  a capture found ``DONE`` low
3    ``cfg_error``       sticky  a ``SHAPE`` write was dropped
4    ``thr_req``         level   the throttle request is high
5    ``thermal_trip``    level   the thermal comparison is tripped
6    ``supply_trip``     level   the supply comparison is tripped
===  ==================  ======  ===================================================

Level bits and ``CODES`` are copies taken in the ``clk`` domain and are at
most 1 us old when read.

6.3 Crossing between the domains
--------------------------------

The ``rp_clk`` domain holds the registers. It sends a full copy of ``SHAPE``,
``CONTROL``, ``THERMAL``, ``SUPPLY`` and a clear count to the ``clk`` domain
over a four-phase request/acknowledge handshake with two-flop synchronisers
and held data, and starts a new copy as soon as the last one completes. The
``clk`` domain sends status and codes back the same way. Because every
transfer is a full copy, a transfer repeated or cut short by a reset of one
side changes nothing.

6.4 When a write takes effect
-----------------------------

* ``CONTROL``, ``THERMAL`` and ``SUPPLY`` take effect in the ``clk`` domain
  when they arrive.
* A sticky-bit clear takes effect when it arrives.
* A change of ``SHAPE`` (rows, columns or lane mask) is pending until the
  engine is empty: every accepted batch fully drained and no batch partly
  accepted. While a change is pending, ``opd_ready`` falls at the next batch
  boundary (at once if no batch is partly accepted, else after the beat with
  ``opd_last``) and stays low until the change is applied. Batches accepted
  before the change keep the old shape to the end of their drain.

7. Sensor and throttle
======================

7.1 Converter
-------------

The ``wge_sensor`` macro holds a SAR converter with pins ``CLK``, ``EN``,
``SEL`` (inputs), ``CODE[7:0]`` and ``DONE`` (outputs). ``SEL`` = 0 selects the
thermal input and 1 the supply input. The converter samples on the falling
edge of ``CLK``, then resolves asynchronously. At most 14 ns after the
falling edge it raises ``DONE``, with an 8-bit two's-complement ``CODE`` that
is stable from 2 ns before ``DONE`` until the next rising edge of ``CLK``.
``EN`` and ``SEL`` must be stable from 1.0 ns before to 0.5 ns after the
falling edge of ``CLK``.

7.2 Conversion clock and capture
--------------------------------

``cnv_clk`` is ``clk`` divided by 32, high for 16 cycles and low for 16.
The divider resets with ``cnv_clk`` high. ``cnv_clk`` runs while
``CONTROL.sensor_enable`` is set and stops high otherwise.

* ``EN`` and ``SEL`` change only at a rising edge of ``cnv_clk``. ``SEL``
  alternates, thermal first after reset or enable.
* A falling edge of ``cnv_clk`` with ``EN`` high arms a capture. The capture
  takes ``CODE`` and ``DONE`` at the 15th ``clk`` edge after that falling
  edge, 16.0 ns later. An unarmed capture loads nothing.
* If ``DONE`` is high, the code is stored as the thermal or supply code,
  according to the ``SEL`` value that was sampled. If ``DONE`` is low, the
  old code is kept and ``STATUS.sensor_late`` is set.

7.3 Throttle
------------

Each stored code is compared, as a signed number, with its thresholds:

* thermal: tripped when code >= trip; released when code < release;
* supply: tripped when code <= trip; released when code > release.

``thr_req`` is registered on ``clk`` and is high while either comparison is
tripped and ``CONTROL.throttle_enable`` is set. It is low in reset and never
unknown after reset.

8. Numerics
===========

* A product of two BF16 operands is exact in FP32 except at the ends of the
  exponent range. A product of magnitude 2^128 or more is infinite. A product
  below 2^-126 in magnitude is zero with the product's sign.
* Each tile entry adds its products one token at a time, in token order. The
  sum is rounded to nearest, ties to even. A rounded sum below 2^-126 in
  magnitude is zero with the sum's sign. An exact zero sum of two nonzero
  terms is +0.
* Infinities follow IEEE 754. Any NaN result is the quiet NaN 0x7FC0_0000.
* Entries start at +0.

The reference model gives the exact drained beats for any operand stream,
tile shape and lane mask.

9. Lane boundary
================

The engine's top joins eight instances of ``wge_lane``. Their ports are
listed here for the lane's own bench. Every lane input and output is
registered inside the lane.

=====================  =====  ===================================================
Port                   Dir    Description
=====================  =====  ===================================================
``clk``                in     core clock
``rst_n``              in     synchronous reset, active low
``act_valid``          in     activation stream word valid
``act_ready``          out    room for at least 8 more activation words
``act_data[63:0]``     in     activation stream word
``grd_valid``          in     gradient stream word valid
``grd_ready``          out    room for at least 8 more gradient words
``grd_data[63:0]``     in     gradient stream word
``ldr_valid``          out    drain word valid
``ldr_ready``          in     room for at least 8 more drain words
``ldr_data[31:0]``     out    drain word, FP32
``cfg_rows[5:0]``      in     tile rows M, 1..32
``cfg_cols[5:0]``      in     tile columns K, 1..32
``lane_busy``          out    clearing, holding words, computing or draining
``scan_en``            in     scan shift enable
``test_mode``          in     test mode
``scan_in[3:0]``       in     scan chain inputs
``scan_out[3:0]``      out    scan chain outputs
=====================  =====  ===================================================

9.1 Stream words
----------------

Both streams carry 64-bit words. A vector is a header word followed by
ceil(n/4) data words, where n is the number of ones in the header's bitmap.

=========  ==============================================================
Word       Bits
=========  ==============================================================
header     [31:0] bitmap, bit c set for a nonzero channel c; [63:32] zero
data       four BF16 nonzeros in ascending channel order, the first in
           [15:0]; unused slots of a vector's last word are zero
end        [33] set, all other bits zero
=========  ==============================================================

After the beat with ``opd_last``, an end word follows the batch's last vector
in the activation stream and in each active lane's gradient stream.

9.2 Flow control
----------------

A lane takes a stream word in every cycle in which ``act_valid`` (or
``grd_valid``) is high. ``act_ready`` and ``grd_ready`` are registered. A
lane drives them high only while at least 8 words of its buffer are free,
counting words already sent, so a sender may keep up to 8 words in flight
after the signal falls. The sender starts a word only while it sees ready
high. ``ldr_ready`` works the same way in the other direction: the lane sends
a drain word in a cycle only while it last saw ``ldr_ready`` high, with at
most 8 words in flight.

9.3 Bank map and drain
----------------------

Entry (i, j) of the tile is in bank ``(j>>1) & 3``, word ``4i + (j>>3)``, half
``j & 1`` (bits 31:0 for 0). A lane drains its entries in row-major order
over ``i < cfg_rows`` and ``j < cfg_cols``, one word a cycle, and writes zero
behind each read.

After ``rst_n`` rises the lane zeroes all banks in 128 cycles with
``lane_busy`` high.
