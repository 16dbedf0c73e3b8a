..
   ===========================================================================
   release_1_2.rst    The register copy's handshake across one-domain resets
   ===========================================================================

=============================================================
Briarwood-WGE release 1.2: register copy and one-sided resets
=============================================================

1. The miss
===========

The register block sends the ``clk`` domain a full copy of the registers
over a four-phase handshake (interface specification, 6.3). Two cases broke
it, each with one domain reset while the other domain's clock was stopped.

* ``rp_clk`` domain reset alone, ``clk`` stopped in one of the three
  cycles between the ``clk`` side's capture of a copy and its acknowledge.
  The register side's acknowledge synchroniser left reset at one, saw the
  stopped ``clk`` side's acknowledge low, and started the next copy, with
  the reset values, the ``sensor_late`` clear and the first write. When
  ``clk`` ran again, the acknowledge of the abandoned copy completed the
  new one: the write was acknowledged, the old snapshot loaded and the
  clear flag dropped, while the ``clk`` side never took the new copy. A
  batch sent at the acknowledge ran in the old shape.
* ``clk`` domain reset alone, ``rp_clk`` stopped after its synchroniser
  had taken the ``clk`` side's acknowledge of a write's copy and before the
  edge that completes it. At the first ``rp_clk`` edge after the reset the
  stale acknowledge completed the copy that the reset had discarded, and
  ``STATUS`` read right after the write showed ``busy`` from before it.
  A ``clk``-only pulse of four to nine ``clk`` edges between those two
  ``rp_clk`` edges, with both clocks running, did the same.

2. The mend
===========

* The acknowledge has two levels. ``copy_taken`` rises on the edge that
  takes a copy and ``copy_ack`` three cycles later with the snapshot; both
  fall once the request has fallen. The register side completes a copy only
  on both high and starts one only on both low, so a copy taken before its
  reset stays visible and never completes a later one.
* The ``clk`` domain's registered reset clears the register side's
  acknowledge synchroniser asynchronously, and the ``rp_clk`` domain's
  synchronised reset clears the ``clk`` side's request synchroniser, so a
  level synchronised before the other domain's reset is never used after
  it, whether or not the synchroniser's clock ran in between. The register
  side's acknowledge synchroniser is no longer reset by its own domain, so
  it shows the ``clk`` side's state from its first cycle out of reset.
* The six synchroniser registers map to ``DFFASRHQNx1`` and stay out of the
  scan chains (the kit has no scan register with an asynchronous clear).
  The shift mode holds no hold or removal requirement on their clears; in
  the functional mode the clears take the crossings' one-period bound.
  The crossing list names the clears as a reset crossing and the new level
  as a synchroniser.

The lane is unchanged.

3. The tests
============

Two sweeps in the top bench cover the cases (design review, DR-13):

* ``test=reset_cycles``: the ``rp_clk`` domain alone across two ``rp_clk``
  edges, with ``clk`` stopped at each of 60 ``clk`` cycles of a copy and
  started 46, 60, 90 or 127 ns after ``rst_n`` rises; a ``CONTROL`` write
  in the first cycle; batch 8 (32 x 32, all lanes) offered at the write's
  acknowledge and checked to its last beat; ``sensor_late``, set before,
  read cleared.
* ``test=reset``: the ``clk`` domain alone with a batch held in the drain,
  at each of 12 ``rp_clk`` edges of a ``CONTROL`` write, with ``rp_clk``
  stopped and started 1.9 ns after ``rst_n`` rises, and by a pulse of four
  to eight ``clk`` edges between two ``rp_clk`` edges; ``STATUS`` read
  right after the write.

``make bench-top`` ran both on the mended RTL (12 of 12 runs pass) and on
the RTL before it (commit 7dd8816's ``wge``, ``wge_regs`` and
``wge_config``), where both fail: ``reset_cycles`` stops at its first
point with no drain beat for 30,000 cycles (the batch parsed in the old
shape), and ``reset`` reads ``STATUS`` as 0x02 after the write, with the
short pulse after ``rp_clk`` edge 7 and with ``rp_clk`` stopped after edge
8.

Sign-off's mutant run on the mended RTL (commit 0a81b9e) left two
survivors. Survivor 22 (``rtl/wge.sv``: ``rp_rst``'s inversion stuck, which
after Yosys's folding keeps ``copy_clear_late`` set, so that every copy
clears ``sensor_late``) showed a gap in the sensor run, which now holds
``sensor_late`` set across 2 us of copies before its clear; with
``copy_clear_late`` held at one by hand that run fails, and the next
mutant run (commit cf2debd) kills it. Survivor 11 (``rtl/wge_regs.sv``:
the request sequence's ``WRITE`` state falling back to ``IDLE`` while a
copy is in flight) stays. The request, still held, takes ``WRITE`` again at
the next edge, so the write is applied at most one edge later. A copy can
start in that edge only when the ``clk`` domain's reset has just cleared
the acknowledge synchroniser; the write then rides the copy after it, and
only its acknowledge comes later, which the specification does not bound.
This is reasoning, not a proof: sign-off's proof did not finish within its
limit, and no test was written for that one edge.

4. Layout
=========

4.1 Lane, rebuilt
-----------------

The lane's inputs are those of release 1.1. ``make signoff-lane
SIGNOFF_ARGS=--record`` on this machine, in a fresh clone of 7dd8816 with
an empty ``build/``, rebuilt lane-route-9 from 16:52 to 17:45 on
2026-12-26 (flow 47 min, sign-off 6 min). Every stage's database has the
checksum that release 1.1 recorded on the other machine
(``runs/release_1_1.rst``, section 3): ``1_synth`` e9a18ece80862ed2b94e,
``4_1_cts`` db3d196b08d0c3309027, ``5_1_grt`` 83f7ffbd9c21a9ec2bb3,
``5_2_route`` cdd9a4dde2affdbc9f76, ``5_3_fillcell``
c2ff16f6dae71a80b304. Its sign-off gave the same figures (setup +10.7 ps,
hold +6.6 ps, 51.753 mW):

    SIGNOFF PASS wge_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release run (``signoff run --release``, with the lock, from the
checkout at cf2debd on the same build) passed:

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4.2 Top, top-route-11
---------------------

``make top`` in the same clone at cf2debd, from 17:40, 8 threads. The
stages up to detailed routing took 7 min to placement, 7 min for the tree,
5 min for global routing and 70 min for detailed routing (0 markers).

===============================  ==============  ==============
figure                           top-route-10    top-route-11
===============================  ==============  ==============
global routing overflow          0               0
wire length after global route   394,936 um      393,994 um
setup WNS at SS, global route    +2.9 ps         +4.2 ps
hold buffers of the tree stage   1,243           1,275
routed, before the ECO: setup    -17.5 ps        -9.5 ps
routed, before the ECO: hold SS  -12.0 ps        -16.4 ps
clk spread at SS, before ECO     59.9 ps         57.5 ps
===============================  ==============  ==============

The first ECO (from 19:00) balanced the tree (300 buffers to SLVT, 145 to
RVT, 14 clock gates moved), buffered one clock pin whose TT slew it
estimated at 80.4 ps (``_28873_/CLK``, SS 87.7 ps, 89 um from its leaf
buffer), added 68 hold buffers and routed 917 nets again. Detailed routing
stopped at a pin without access point (DRT-1231, the SE pin of
``u_drain.g_lane[2].u_fifo.words[40]``); the retry with 35 more nets
unrouted started at 5,453 markers and stalled at 1,719 from its fourth pass
to its 64th (839 shorts, 586 end-of-line keep-outs, 167 spacing, 127 other;
spread over x 89 to 471 um and y 60 to 232 um). The stage did not check the
markers and wrote its database. The run was stopped there; the ECO now
routes every signal net again from its guides and fails on any marker
(commit aee24f0), and it was started again at 19:56 on the same routed
database.

The second ECO made the same edits (the same balance swaps, the same
slew buffer, 74 cells added and 3 resized), took every signal net's wires
(21,807 nets, guides kept) and routed them again to 0 markers in about an
hour; the stage ended at 21:13 with the final report, GDS and pictures.
Its final report on extracted parasitics:

===============================  ==============  ==============
figure (flow)                    top-route-10    top-route-11
===============================  ==============  ==============
setup WNS at SS                  n/a             +11.8 ps
hold WNS at SS                   n/a             +20.4 ps
clk registers at SS              470.8 to 510.2  459.4 to 515.5
clk spread at SS / FF            39.4 / 49.2 ps  56.0 / 37.2 ps
logic cells                      23,305          23,369
hold buffers                     1,578           1,635
clock-net buffers                1,339           1,418
===============================  ==============  ==============

The fast corner of the flow's report shows -13.5 ps of setup and -310 ps
of hold on the divided clocks, whose latency a session with both corners
takes from the slow corner (section 4.6 of ``runs/release_1_1.rst``);
sign-off, one corner at a time, reads them as met.

5. Sign-off
===========

``make -k signoff SIGNOFF_ARGS=--record`` ran in the same clone at commit
2ef3330 from 21:24. No input of a finished stage had changed, so it rebuilt
nothing but the top's two pictures. A first run at e9628d2, stopped at
21:24, had failed the top's ``clocks`` check on the pending list alone
("nothing fails under the pending row wge:clocks:slew*: remove the row");
2ef3330 takes the row out. Verdicts:

    SIGNOFF PASS wge_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's figures (``runs/wge_route11/signoff.txt``): setup +20.3 ps at
SS; hold +20.4 ps at SS, +10.0 ps at TT and +0.4 ps at FF; clk port skew
44.8 ps (limit 53.3 ps); worst clock slew 25.5 ps at TT (limit 60 ps);
static drop 1.103% (VDD) and 1.177% (VSS); 420.75 mW in ``test=workload``
(release 1.1: 420.48 mW); 343,124 um of wire.

The FF hold path runs from ``opd_data[30]`` into
``u_act_compressor.low_data[30]``, whose clock passes the ECO's slew buffer
(34.8 ps at FF) ahead of the clock gate ``_28873_``. The ECO timed the
buffer's new net without wire (EST-0027) when it repaired hold at 10 ps.
The port skew's worst register, ``u_act_compressor.high_data[206]``, sits
45 ps ahead of the mean at SS. Neither was repaired.

Every project check passed (``runs/wge_route11/checks.txt``): the
floorplan checks of both levels, the SLVT share (engine 12.6%), channel
widths (9.360 to 9.408 um), bump feed points, the four-state reset run, the
scan flush of both levels, the IR shares (8 of 8; stacked VDD 2.789%, VSS
2.804%), flat timing in both modes at three corners (func setup +12.1 ps at
SS, hold +18.7 ps at SS and +6.2 ps at FF; clk spread across both levels
76.9 ps at SS, 47.9 ps at FF) and the engine timing model (18 of 18). The
run ended with status 0 at 22:39.

The release runs (``signoff run --release``, with the lock and
``runs/signoff.csv`` from the run, from the checkout at 2ef3330 on the same
builds) passed:

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6. Aims left open
=================

The aims of release 1.1 against release 1.2's top:

* clk spread at SS 56.0 ps (flow; aim 50 ps, 39.4 ps in 1.1) and across
  both levels 76.9 ps (aim 60 ps, 60.8 ps in 1.1). The act compressor's
  registers sit 45 ps ahead of the mean after the second ECO; the cause
  was not traced.
* Hold buffers 1,635 (aim 1,455; 1,578 in 1.1).
* Engine power 420.75 mW, 0.34 mW above release 1.0's 420.41 mW; the ECO
  balance moved 300 clock buffers to SLVT (219 in 1.1).
* Flat hold at FF +6.2 ps (aim +5 ps): met; the top's own FF hold at
  sign-off is +0.4 ps (section 5).
