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
Where two requests can meet on one register, bit or port, section 10 gives
the outcome.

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

The engine has two modes, set by two ports.

===========  =============  =============  ===================================================
Mode         ``scan_en``    ``test_mode``  Use
===========  =============  =============  ===================================================
``func``     0              0              normal operation
``shift``    1              1              scan shift at 100 MHz on ``clk`` and ``rp_clk``
===========  =============  =============  ===================================================

In ``func`` mode the scan ports are ignored and ``scan_out`` has no meaning.
In ``shift`` mode ``clk`` and ``rp_clk`` come from one source.

2.3 Reset
---------

``rst_n`` is active low and asynchronous at the pin. It is synchronised into
the ``clk`` and ``rp_clk`` domains by two flip-flops each. All state is then
reset synchronously, except the two synchronisers of the register copy,
which the other domain's reset clears at once (section 6.3).

* The minimum low time of ``rst_n`` is 40 ns (four ``rp_clk`` periods), with
  both clocks running. A pulse of this length resets both domains together.
  In any cycle of a register write it loses the write, unless the master
  still holds the request when the register domain leaves reset
  (section 10). The copies between the domains (section 6.3) start again
  from the reset of both sides.
* ``rp_ack`` is low from the fourth ``rp_clk`` edge after ``rst_n`` falls,
  and ``opd_ready`` and ``drn_valid`` from the fourth ``clk`` edge. The rest
  of the ``clk`` domain, ``thr_req`` included, is reset one edge later. From
  then until its domain leaves reset, no port accepts a transfer. A drain
  beat that was offered and not taken is withdrawn.
* After ``rst_n`` rises, the register domain leaves reset at the second
  ``rp_clk`` edge. A read made while it is in reset and held, or made in the
  first ``rp_clk`` cycle after it, is answered at the third edge at the
  earliest and the fifth at the latest, and a write once its copy has been
  taken (section 6.1).
* After ``rst_n`` rises, every lane writes zero to all 128 words of its four
  accumulator banks. ``opd_ready`` rises at most 150 ``clk`` cycles after
  ``rst_n`` rises, once every lane has finished (138 ``clk`` rising edges
  after ``rst_n`` rises, the edge that raises ``opd_ready`` included, in
  every top bench run). A beat offered earlier waits for ``opd_ready``.
* A reset discards every accepted operand and every undrained result.
* No control output (``opd_ready``, ``drn_valid``, ``drn_last``, ``rp_ack``,
  ``thr_req``) is unknown once its domain has been reset.

Each domain needs ``rst_n`` low across a number of rising edges of its own
clock, listed below. The count is one edge more than the reset cycles that
the domain's registers need, because the synchroniser may miss the first
edge. The 40 ns minimum gives at least 37 ``clk`` edges and four ``rp_clk``
edges, so it covers both domains. A reset of one domain alone needs only
that domain's count.

==============  =====  ========================================================
Domain          Edges  Reset cycles needed
==============  =====  ========================================================
``clk``         4      three, for the registered reset inside each lane
                       (section 9.4); the other registers need one
``rp_clk``      2      one, for every register of the domain
==============  =====  ========================================================

A reset that reaches one domain alone (a pulse shorter than the minimum, or a
clock stopped during reset) leaves the engine consistent, because the
configuration crosses between the domains as repeated full copies (section
6.3):

* ``clk`` domain alone: the engine returns to idle with cleared tiles, and
  its copy of the registers takes the reset values. Within 2 us it again
  holds the configuration that the register domain holds, and applies it as
  if it had just been written (section 6.4). A batch whose first beat is
  accepted before that copy arrives runs with the reset shape. Sticky status bits of the
  ``clk`` domain (``sensor_late``) are cleared.
* ``rp_clk`` domain alone: the registers return to their reset values and
  ``cfg_error`` is cleared. The engine takes the reset configuration as a new
  write (section 6.4), so a batch in progress keeps its shape and the next
  batch takes the reset shape. Sticky status bits of the ``clk`` domain are
  cleared. Until the first status copy arrives, the level bits of ``STATUS``
  and all of ``CODES`` read as zero.

3. Ports
========

3.1 Port list
-------------

All ports are synchronous to the clock named, except ``rst_n``.

=====================  =====  =========  ==================================================
Port                   Dir    Clock      Description
=====================  =====  =========  ==================================================
``clk``                in     none       core clock
``rst_n``              in     async      reset, active low
``opd_valid``          in     clk        operand beat valid
``opd_ready``          out    clk        operand beat accepted when high with valid
``opd_data[255:0]``    in     clk        16 BF16 channels, channel c in bits 16c+15:16c
``opd_last``           in     clk        last beat of a batch
``drn_valid``          out    clk        drain beat valid
``drn_ready``          in     clk        drain beat taken when high with valid
``drn_data[255:0]``    out    clk        lane k's FP32 in bits 32k+31:32k
``drn_last``           out    clk        last beat of a drained batch
``rp_clk``             in     none       register port clock
``rp_req``             in     rp_clk     request, four-phase
``rp_we``              in     rp_clk     1 write, 0 read
``rp_addr[7:0]``       in     rp_clk     byte address, bits 1:0 ignored
``rp_wdata[31:0]``     in     rp_clk     write data
``rp_ack``             out    rp_clk     acknowledge, four-phase
``rp_rdata[31:0]``     out    rp_clk     read data, valid while ``rp_ack`` is high
``thr_req``            out    clk        throttle request to the power manager
``scan_en``            in     none       scan shift enable
``test_mode``          in     none       test mode, holds clock gates open
``scan_in[7:0]``       in     clk        scan chain inputs
``scan_out[7:0]``      out    clk        scan chain outputs
=====================  =====  =========  ==================================================

3.2 Port timing
---------------

Budgets are counted from the mean clock arrival at the engine's registers.
Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF.
The minimum delay outside the engine is zero on every port. The maximum
input and output delays are listed below.

==============================  ============  ============  =====================
Ports                           Input delay   Output delay  Clock
==============================  ============  ============  =====================
``opd_valid``, ``_data``,       430 ps                      ``clk``
``_last``, ``drn_ready``
``opd_ready``, ``drn_*`` out                  480 ps        ``clk``
``thr_req``                                   530 ps        ``clk``
``rp_*``                        4.5 ns        4.5 ns        ``rp_clk``
all ports in ``shift``          4.0 ns        4.0 ns        shift clock, 10 ns
==============================  ============  ============  =====================

``rst_n`` has no clock. Its paths to the two reset synchronisers are bounded
to 1066.6 ps. In ``func`` mode the scan ports have no clock either, and their
paths are bounded to 1066.6 ps each way.

4. Operand port
===============

4.1 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` where ``opd_valid`` and
``opd_ready`` are both high. The source must hold a beat until it is taken.
``opd_ready`` is registered and may rise or fall in any cycle, also while
``opd_valid`` is high. A beat offered while it is low waits.

4.2 Token and batch format
--------------------------

A batch is a sequence of tokens. With ``M`` rows and ``K`` columns in the tile
shape and the lanes of the active mask in ascending order, a token is:

1. ceil(K/16) activation beats, channels 0..15 then 16..31;
2. for each active lane k, ceil(M/16) gradient beats of lane k's channels
   0..15 then 16..31.

The engine reads ``opd_last`` only on the last beat of a token. There it
ends the batch after that token. On any other beat it is ignored. A batch of
one token is allowed.

Channels at or above ``K`` (activations) or ``M`` (gradients) are ignored.
An operand whose exponent field is zero (+0, -0 or subnormal) is a zero and
adds nothing. Inf and NaN operands are accumulated as section 8 says.

5. Drain port
=============

5.1 Handshake and order
-----------------------

A beat is transferred at a rising edge of ``clk`` where ``drn_valid`` and
``drn_ready`` are both high. Once ``drn_valid`` is high it stays high, with
the beat unchanged, until the beat is taken or the ``clk`` domain is reset.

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
the next batch only after its drain has read every entry.

Operands of later batches are accepted meanwhile, until the lanes' stream
buffers are full. Batches drain in the order in which they were accepted. At
most 63 batches can be accepted and not yet fully drained, and ``opd_ready``
stays low while 63 are.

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

A read is acknowledged at the first ``rp_clk`` edge that samples ``rp_req``
high, and returns the value of the ``rp_clk`` copy of the register. A write
is acknowledged only once the copy that carries it has been taken by the
``clk`` domain, together with a status snapshot taken after its arrival
(section 6.3). Requests are served one at a time in the order the master
makes them.

6.2 Register map
----------------

The registers are listed below. Addresses not listed read as zero and ignore
writes.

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
dropped as a whole and sets ``STATUS.cfg_error``. Unused bits read as zero
and ignore writes. Writes to ``ID`` and ``CODES`` are ignored.

Writing 1 to a sticky bit of ``STATUS`` clears it, and writing 0 leaves it.
The ``STATUS`` bits are listed below.

===  ==================  ======  ===================================================
Bit  Name                Kind    Set when
===  ==================  ======  ===================================================
0    ``shape_pending``   level   the shape or lane mask last written is not yet
                                 applied
1    ``busy``            level   a batch is partly accepted, or an accepted batch
                                 has not had its ``drn_last`` beat taken
2    ``sensor_late``     sticky  a capture found ``DONE`` low
3    ``cfg_error``       sticky  a ``SHAPE`` write was dropped
4    ``thr_req``         level   the throttle request is high
5    ``thermal_trip``    level   the thermal comparison is tripped
6    ``supply_trip``     level   the supply comparison is tripped
===  ==================  ======  ===================================================

``busy`` does not include the bank clear after reset. ``cfg_error`` is kept
in the ``rp_clk`` domain, and the other bits come from the ``clk`` domain. Level
bits and ``CODES`` are copies taken in the ``clk`` domain and are at most
1 us old when read.

6.3 Crossing between the domains
--------------------------------

The ``rp_clk`` domain holds the registers. It sends a full copy of ``SHAPE``,
``CONTROL``, ``THERMAL``, ``SUPPLY`` and a clear flag for ``sensor_late`` to
the ``clk`` domain over a four-phase request/acknowledge handshake with
two-flop synchronisers and held data, and starts a new copy as soon as the
last one completes. Registers change only between copies. The acknowledge
has two levels: the ``clk`` domain raises the first when it takes a copy,
and the second three ``clk`` cycles later with a status snapshot. A copy
completes when the ``rp_clk`` domain sees both levels high, and the next
one starts when it sees both low. Each domain's reset clears the other
domain's synchroniser at once, also while that domain's clock is stopped.
Because every transfer is a full copy, a transfer repeated or cut short by a
reset of one side changes nothing:

* A reset of the ``clk`` domain during a copy discards it. The copy is taken
  again once the domain leaves reset, and a write waiting for its
  acknowledge is acknowledged then, with a snapshot taken after that.
* A reset of the ``rp_clk`` domain during a copy abandons it. The next copy
  starts only after the ``clk`` side has lowered both levels of its
  acknowledge, so a copy taken before the reset never completes a later
  one. It carries the reset values and the clear flag.

6.4 When a write takes effect
-----------------------------

* ``CONTROL``, ``THERMAL`` and ``SUPPLY`` take effect in the ``clk`` domain
  when they arrive.
* A sticky-bit clear takes effect when it arrives.
* A change of ``SHAPE`` (rows, columns or lane mask) is pending until the
  engine is empty: every accepted batch fully drained, no batch partly
  accepted and every lane idle. While a change is pending, ``opd_ready``
  falls at the next batch boundary (at once if no batch is partly accepted,
  else after the beat that ends the batch) and stays low until the change is
  applied. Batches accepted before the change keep the old shape to the end
  of their drain.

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

``cnv_clk`` is ``clk`` divided by 32, high for 16 cycles and low for 16. The
divider runs from reset, which it leaves with ``cnv_clk`` high. A clock gate
behind the divider lets ``cnv_clk`` run or holds it high.

* ``CONTROL.sensor_enable`` is sampled once a period, in the middle of the
  high half. When it is found set, ``cnv_clk`` falls at the end of that high
  half and runs on. When it is found clear, ``cnv_clk`` runs until a rising
  edge has driven ``EN`` low, and then stops high.
* ``EN`` and ``SEL`` come from registers clocked by the rising edge of
  ``cnv_clk``, so they change only at that edge. They have no reset, so they
  are undefined from reset until the first rising edge of ``cnv_clk``.
  ``SEL`` alternates, thermal first whenever ``EN`` was low in the period
  before.
* A falling edge of ``cnv_clk`` arms a capture only if the preceding rising
  edge drove ``EN`` high. The first falling edge after the clock starts
  therefore arms nothing, and an unarmed capture loads nothing.
* An armed capture takes ``CODE`` and ``DONE`` at the 15th ``clk`` edge after
  the falling edge, 16.0 ns later.
* If ``DONE`` is high, the code is stored as the thermal or supply code,
  according to the ``SEL`` value of that conversion, and its valid bit in
  ``CODES`` is set. If ``DONE`` is low, the old code is kept and
  ``STATUS.sensor_late`` is set.
* Clearing ``CONTROL.sensor_enable`` completes the conversion in progress,
  and at most one more that was set up before the enable was sampled clear.
  Both are captured and stored as above. Stored codes and their valid bits
  are kept while the sensor is off, and are cleared only by a reset of the
  ``clk`` domain.

7.3 Throttle
------------

Each stored code with its valid bit set is compared, as a signed number, with
its thresholds:

* thermal: tripped when code >= trip; released when code < release;
* supply: tripped when code <= trip; released when code > release.

The ``THERMAL`` release code must not be above its trip code, nor the
``SUPPLY`` release code below its trip code.

The comparison is made in every ``clk`` cycle on the stored code, so a new
threshold takes effect without a new conversion, and the tripped or released
state is kept across a threshold change until the new threshold decides
otherwise. A code whose valid bit is clear is never tripped.

``thr_req`` is registered on ``clk`` and is high while either comparison is
tripped and ``CONTROL.throttle_enable`` is set. It follows a stored code at
the third ``clk`` edge after the capture edge. It is low in reset and never
unknown after reset.

8. Numerics
===========

* A product of two BF16 operands is exact in FP32 except at the ends of the
  exponent range. A product of magnitude 2^128 or more is infinite. A product
  below 2^-126 in magnitude is zero with the product's sign.
* Each tile entry adds its products one token at a time, in token order. The
  sum is rounded to nearest, ties to even. A rounded sum of magnitude 2^128
  or more is infinite with the sum's sign. A rounded sum below 2^-126 in
  magnitude is zero with the sum's sign. An exact zero sum of two nonzero
  terms is +0.
* A sum of two zeros is -0 only if both are -0, as in IEEE 754. An entry at
  -0 plus a product that underflowed to +0 therefore becomes +0. A zero
  product leaves a nonzero entry unchanged.
* Infinities follow IEEE 754. The sum of two infinities of opposite sign is
  NaN. Any NaN result is the quiet NaN 0x7FC0_0000.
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
``act_ready``          out    buffer below its threshold (section 9.2)
``act_data[63:0]``     in     activation stream word
``grd_valid``          in     gradient stream word valid
``grd_ready``          out    buffer below its threshold (section 9.2)
``grd_data[63:0]``     in     gradient stream word
``ldr_valid``          out    drain word valid
``ldr_ready``          in     receiver has room for at least 8 more drain words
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
The word formats are listed below.

=========  ==============================================================
Word       Bits
=========  ==============================================================
header     [31:0] bitmap, bit c set for a nonzero channel c; [63:32] zero
data       four BF16 nonzeros in ascending channel order, the first in
           [15:0]; unused slots of a vector's last word are zero
end        [33] set, all other bits zero
=========  ==============================================================

After the beat that ends a batch, an end word follows the batch's last vector
in the activation stream and in each active lane's gradient stream.

The lane pairs the n-th vector of its activation stream with the n-th vector
of its gradient stream, and an end word with an end word. The sender must
therefore send the same number of vectors on both streams before each end
word. The lane does not mask bitmap bits at or above ``cfg_cols`` or
``cfg_rows``. The sender must leave them clear.

9.2 Flow control
----------------

A lane takes a stream word in every cycle in which ``act_valid`` (or
``grd_valid``) is high, whatever its ready output. ``act_ready`` and
``grd_ready`` are registered. A lane drives one of them high only while at
most 54 of the 64 words of that stream's buffer are in use, counting the word
in the lane's input register. The buffer then still has room for the word on
the port at that edge and for 8 more, so a sender may keep up to 8 words in
flight after it sees ready low. The sender starts a word only while it sees
ready high. Ready may be high during the bank clear after reset, and words
taken then wait in the buffer.

``ldr_ready`` works the other way. The lane starts a drain word's bank read
only in a cycle after an edge at which its input register took ``ldr_ready``
high, and a word reaches ``ldr_valid`` three cycles after its read starts.
After the receiver lowers ``ldr_ready``, at most 4 more drain words arrive.
The receiver must keep ``ldr_ready`` high only while it has room for 8 more
words. In the top, each lane's drain queue is 14 words deep and keeps
``ldr_ready`` high while it holds at most 5 words, which leaves room for 9.

9.3 Bank map and drain
----------------------

Entry (i, j) of the tile is in bank ``(j>>1) & 3``, word ``4i + (j>>3)``, half
``j & 1`` (bits 31:0 for 0). A lane drains its entries in row-major order
over ``i < cfg_rows`` and ``j < cfg_cols``, one word a cycle while
``ldr_ready`` allows, and writes zero behind each read. It starts the drain
once it has taken the end words of both streams and its last bank write is
done. It starts on the next batch only after the drain has read every
entry, although it keeps taking that batch's words into its buffers.

``cfg_rows`` and ``cfg_cols`` are registered in the lane and used by the
drain. They may change only while ``lane_busy`` is low, at least two cycles
before the next batch's first stream word.

9.4 Lane reset
--------------

``rst_n`` is synchronous and registered inside the lane. Its minimum low time
is 3 ``clk`` cycles. Because of the register, the lane's logic is in reset
from the second rising edge at which ``rst_n`` is low to the first edge at
which it is high again, both included. At those edges ``act_ready``,
``grd_ready`` and ``ldr_valid`` are low and ``lane_busy`` is high, so no
transfer completes at the ports, and stream words sent are dropped. At the
first edge with ``rst_n`` low the lane still works as before the reset. From
the second edge with ``rst_n`` high the lane takes stream words again, and
then zeroes all banks in 128 cycles with ``lane_busy`` high, sending no drain
word meanwhile.

9.5 Port budgets
----------------

Every lane port is registered inside the lane and faces a spine register of
the top, so each path across the boundary is shared between the levels.
The lane keeps 25% of the period (266.6 ps, of which the 32 ps setup
uncertainty leaves 234.6 ps) for its pin-to-register or register-to-pin
path, and the top keeps the other 800 ps as the lane's input and output
delay. Both count from the mean clock arrival at each level's registers.
The minimum delay outside the lane is zero. In ``shift`` mode every lane
port gets 4.0 ns each way on the 10 ns shift clock.

The table below gives the worst slack of each port group in functional
mode. The lane's own figures come from its signed-off netlist and
parasitics of lane-route-9, timed on its hand-off constraints, whose worst
slack equals that of the sign-off run within 1 ps in both modes. The
flat figures cover every path through the group's pins on any of the eight
lanes, with both levels' signed-off netlists and parasitics of top-route-11
and lane-route-9. Their worst values equal the flat timing reports' worst
slack through a lane pin (273.1 ps setup at SS, 18.7 ps hold at SS and
6.2 ps hold at FF). Both sets were measured by ``make handoff-collect``
(``scripts/handoff/lane_budgets.tcl``) on the build that ``make signoff``
signed off at commit 2ef3330 (release 1.2). Release 1.3 changes only the
top's cells after routing (top-route-12), and its budgets have not been
measured. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 10 10 10

   * - Port group
     - Ports
     - Lane setup, SS
     - Lane hold, FF
     - Flat setup, SS
     - Flat hold, SS
     - Flat hold, FF
   * - reset
     - ``rst_n``
     - 16.7
     - 16.9
     - 337.8
     - 227.1
     - 87.7
   * - activation stream
     - ``act_valid``, ``act_data``
     - 10.7
     - 17.1
     - 612.7
     - 110.3
     - 25.5
   * - gradient stream
     - ``grd_valid``, ``grd_data``
     - 12.5
     - 16.1
     - 596.3
     - 100.5
     - 24.9
   * - drain ready
     - ``ldr_ready``
     - 48.9
     - 17.8
     - 613.6
     - 143.6
     - 46.3
   * - tile shape
     - ``cfg_rows``, ``cfg_cols``
     - 16.4
     - 15.4
     - 276.8
     - 155.7
     - 60.5
   * - activation ready
     - ``act_ready``
     - 22.5
     - 83.3
     - 589.6
     - 107.2
     - 36.6
   * - gradient ready
     - ``grd_ready``
     - 83.6
     - 61.9
     - 611.6
     - 63.1
     - 15.2
   * - drain
     - ``ldr_valid``, ``ldr_data``
     - 66.1
     - 30.0
     - 273.1
     - 18.7
     - 6.2
   * - busy
     - ``lane_busy``
     - 109.1
     - 48.1
     - 693.6
     - 52.7
     - 16.6

A lane figure is the slack left inside the lane's share with the top's
800 ps taken as used. A flat figure is the slack of the whole path, top
and lane together. The lane's register files have a typical view only, so
both sets are estimates (design specification, section 4.1). In
``shift`` mode, with every register timed, the flat reports of top-route-11
and lane-route-9 give a worst hold slack through a lane pin of 18.7 ps at
SS and 6.2 ps at FF, and 5465.5 ps setup at SS.

10. Requests that meet
======================

The outcome of every case in which two requests can meet on one register,
bit, port or buffer is listed below. Where the order is free, the table says
so.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C write of ``STATUS.sensor_late`` arrives in the ``clk`` cycle of a
       capture with ``DONE`` low
     - The bit stays set. A late capture after the clear sets it again.
   * - W1C write and setting of ``STATUS.cfg_error``
     - They cannot meet: both come from register writes, which are served
       one at a time, in the master's order.
   * - W1C write of a sticky bit that is clear, or a 0 written to it
     - No effect.
   * - Read right after a write
     - A register returns the value written. ``STATUS`` shows the write's
       effect in the ``clk`` domain (a pending shape, an applied one if the
       engine was empty, or a cleared sticky bit), because the write is
       acknowledged with a snapshot taken after its arrival.
   * - ``SHAPE`` written while a change is pending
     - The new value replaces the pending one. Only the value held when the
       engine becomes empty is applied. A write of the shape already applied
       cancels the pending change, and ``opd_ready`` returns.
   * - ``SHAPE`` change arrives in the cycle in which the first beat of a
       batch is accepted
     - That batch keeps the old shape. The change waits for its drain.
   * - ``SHAPE`` changed on an empty engine
     - Applied at the second ``clk`` edge after it arrives, with
       ``opd_ready`` low for two cycles. A read after the write shows it
       applied. A write of the shape already applied changes nothing, and
       ``opd_ready`` stays high.
   * - Request made while the ``rp_clk`` domain is in reset
     - Not acknowledged. A request still held when the domain leaves reset
       is served then, as a new request.
   * - Write in progress when the ``rp_clk`` domain is reset
     - Lost, unless the master still holds the request when the domain
       leaves reset. It is then served as a new request. A lost write
       leaves the register at its reset value.
   * - Write in progress when the ``clk`` domain alone is reset
     - Acknowledged after the ``clk`` domain leaves reset (section 6.3).
   * - Operand beat offered in the first cycle after a reset
     - Waits for ``opd_ready`` (section 2.3).
   * - ``opd_ready`` falls while a beat is offered
     - The beat waits, and nothing is taken.
   * - ``opd_last`` on a beat that is not a token's last
     - Ignored.
   * - Two or more batches accepted before the first has drained
     - Accumulation of each waits for the drain before it. Drains come out
       in order of acceptance (section 5.2).
   * - Drain words of different lanes for one beat
     - The order in which lanes send them is free. The beat leaves once
       every active lane's word is there (section 5.2).
   * - Drain beat offered when the ``clk`` domain enters reset
     - Withdrawn, and lost with the rest of the batch.
   * - End word at the head of one lane stream, a vector at the head of the
       other
     - The lane waits and makes no progress. The sender must not cause it
       (section 9.1).
   * - Stream word sent to a lane in reset
     - Dropped.
   * - Stream word sent to a lane during its bank clear
     - Taken and kept, and used after the clear.
   * - ``CONTROL.sensor_enable`` cleared during a conversion
     - The conversion completes and is stored, and one more may follow
       (section 7.2). ``sensor_late`` is not set by the disable.
   * - ``CONTROL.sensor_enable`` set again before ``cnv_clk`` has stopped
     - The clock runs on. ``SEL`` starts with thermal if ``EN`` was low in
       the period before.
   * - ``THERMAL`` or ``SUPPLY`` written while tripped
     - The tripped state is kept and compared with the new values from the
       next ``clk`` cycle (section 7.3).
   * - ``CONTROL.throttle_enable`` cleared while a comparison is tripped
     - ``thr_req`` falls. The trip bits of ``STATUS`` stay as they are.
