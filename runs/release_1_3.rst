..
   ===========================================================================
   release_1_3.rst    The top's hold at FF below the ECO's clock slew buffer
   ===========================================================================

==============================================================
Briarwood-WGE release 1.3: hold below the ECO's clock buffer
==============================================================

1. The miss
===========

``make signoff`` from a clean checkout of d01fd6b (release 1.2's flow)
failed the top on two other machines, on two items:

    wge:slack:hold/func/FF: -0.00409 ns (at least 0), opd_data[30] to u_act_compressor.low_data[30]$_DFFE_PP_/D; 4 of 14393 endpoints miss, by 0.006811 ns in all
    wge:slack:hold/shift/FF: -0.00409 ns (at least 0), opd_data[30] to u_act_compressor.low_data[30]$_DFFE_PP_/D; 4 of 14402 endpoints miss, by 0.006811 ns in all

On the machine that built release 1.2 the same endpoint read +0.4 ps
(``runs/release_1_2.rst``, section 5). The register is one of 258 below
the clock gate ``_28873_``, whose clock pin the ECO buffers for clock
slew (``flow/wge/eco_clock_slew.tcl``). The ECO's hold repair runs after
that buffer is placed and times the buffer's two new nets without wire
(EST-0027), so it sees those registers clocked earlier than they are once
routed.

2. The mend
===========

* For the ECO's repair only, the clock pins of the registers below each
  new clock buffer take the SDC's hold uncertainty of ``clk`` plus 20 ps
  (commits a29306f and f00dcd9). The SDC that the ECO writes is its
  input's.
* A swap stage after the ECO's final report (commit 9fcd2b9,
  ``flow/wge/eco_hold_swap.tcl``) reads that layout with its extracted
  parasitics, where the new buffer's nets have their wires. Each clock
  buffer that the ECO added and the clock gate below it move to a faster
  threshold voltage, a step at a time while each step lowers the sum of
  the FF hold shortfalls under 10 ps and SS setup WNS stays at 5 ps or
  more. Then, for each FF endpoint still under 10 ps, the cells of its
  worst hold path move one threshold voltage slower, from the endpoint
  back, while the worst SS setup slack through the cell stays at 5 ps or
  more. The cells keep their footprint and pins, so no wire changes; the
  final report extracts the layout again.

The first change alone was not enough on top-route-12 (section 3.3). A
second ECO with hold buffers in place of the swaps (commit 0a41079) did
not route (section 3.4).

3. The build
============

Both levels were built in one clone on this machine with an empty
``build/``, 8 threads a stage.

3.1 Lane
--------

``make signoff-lane`` at f00dcd9, from 17:09 to 17:53 on 2026-12-27.
Every stage's checksum equals release 1.2's (``1_synth``
e9a18ece80862ed2b94e, ``4_1_cts`` db3d196b08d0c3309027, ``5_1_grt``
83f7ffbd9c21a9ec2bb3, ``5_3_fillcell`` c2ff16f6dae71a80b304), and so do
its figures (setup +10.7 ps, hold +6.6 ps at FF, 51.753 mW):

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3.2 Top up to detailed routing
------------------------------

``make top`` at f00dcd9 from 17:48. The tree and global-route summaries
equal top-route-11's (``runs/wge_route11/``). Detailed routing (18:04 to
19:03, 0 markers) did not repeat top-route-11's, which was made from the
same global route on the machine before: before the ECO, setup read
-7.9 ps at SS (top-route-11: -9.5 ps), hold -15.5 ps at SS (-16.4 ps), and
the clk registers spread 59.3 ps at SS (57.5 ps). This machine's run is
top-route-12.

3.3 First ECO
-------------

From 19:04 to 20:23. The balance moved 272 ``BUFx12`` to SLVT, 187 to RVT,
one ``BUFx24`` to SLVT and 16 clock gates from RVT to LVT. The slew step
buffered the clock pin of ``_28873_`` again (TT estimate 80.0 ps, 89 um
from ``clkbuf_leaf_33_clk``), with 258 registers below it at 30 ps of hold
uncertainty. The hold repair found 340 endpoints and added 405 buffers
(top-route-11's first ECO: 68). Every signal net was routed again; the
router held 2 metal spacing markers on M2 from its 4th pass to its 58th
and reached 0 at its 59th of 64.

The flow's final report on the routed layout read setup +8.8 ps at SS,
hold +23.6 ps at SS and -3.5 ps at FF, from ``opd_data[29]`` into
``u_act_compressor.low_data[29]``, with no hold buffer on the path and the
register clocked at 342.6 ps against the ports' reference of 292.4 ps
(``runs/wge_route12/final_eco1_summary.txt``).

3.4 Second ECO, replaced
------------------------

From 20:30, on the first ECO's layout and parasitics (commit 0a41079). It
found 6 slew violations (3 buffers) and 141 endpoints under the 10 ps
hold margin at FF, added 152 hold buffers, and took the wires of 1,079
nets (155 new cells and the signal nets of 1,419 neighbours). After a
pin without access point (DRT-1231) and the retry with 16 more nets, the
router stopped after 64 passes at 289 markers (154 shorts, 103 end-of-line
keep-outs, 16 spacing, 12 end-of-line spacing, 4 cut spacing) between
x = 167 and 192 um, beside the operand port, and the stage failed.

3.5 Threshold-voltage swaps
---------------------------

From 21:26 on the same layout and parasitics (commit 9fcd2b9), 3 min, then
the final report, GDS and pictures (11 min in all). The clock moves:
``clk_slew_buffer_1`` from LVT to SLVT and the clock gate ``_28873_`` from
RVT to SLVT, which took the sum of the FF hold shortfalls under 10 ps
from 642.3 to 47.1 ps with SS setup WNS at 8.8 ps. Then 24 endpoints were
under 10 ps; 22 data-path cells moved one threshold voltage slower
(``BUFx2`` input and placement buffers, LVT to RVT), and 7 endpoints
stayed under 10 ps (``runs/wge_route12/eco_hold_swap.txt``). The flow's
final report read setup +8.8 ps and hold +23.7 ps at SS, and hold +8.4 ps
at FF from ``opd_data[148]`` into ``u_act_compressor.low_data[148]``
(before the swaps: -3.5 ps). The clk registers spread 45.1 ps at SS and
34.2 ps at FF; the top holds 23,706 logic cells, 1,972 of them hold
buffers, and 12.8% SLVT.

4. Sign-off
===========

``signoff run signoff/wge.toml -j 8 --record --out build/signoff/wge`` at
9fcd2b9, from 21:37 to 22:12, beside the project checks (the lane's run
again at 9fcd2b9, on the same lane build, from 21:27 to 21:34):

    SIGNOFF PASS wge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run compared the lock and wrote its figures to
``runs/signoff.csv`` (hence ``record`` not applicable). Its figures
(``runs/wge_route12/signoff.txt``):

==================================  ==============  ==============
figure                              top-route-11    top-route-12
==================================  ==============  ==============
setup WNS, func, SS                 +20.3 ps        +15.7 ps
hold WNS, func, SS / TT / FF        +20.4 / +10.0   +23.7 / +16.9
                                    / +0.4 ps       / +3.8 ps
worst FF hold path                  opd_data[30]    opd_data[148]
clk port skew (limit 53.3 ps)       44.8 ps         32.4 ps
clk mean arrival, SS / TT / FF      504.3 / 378.6   505.3 / 379.4
                                    / 307.6 ps      / 308.2 ps
worst clock slew, TT (limit 60)     25.5 ps         25.6 ps
static drop, VDD / VSS              1.103 / 1.177%  1.103 / 1.177%
engine power, ``test=workload``     420.75 mW       420.78 mW
top cell area                       4,286.0 um2     4,310.6 um2
wire length                         343,124 um      343,370 um
DRC markers in stock-broken rules   617,444 (18)    617,689 (19)
==================================  ==============  ==============

The FF hold path runs from ``opd_data[148]`` into
``u_act_compressor.low_data[148]``, one of the 258 registers below the
slew buffer; the flow's report read it at +8.4 ps, 4.6 ps more than
sign-off.

Every project check passed (``runs/wge_route12/checks.txt``): the
floorplan checks of both levels, the SLVT share (engine 12.6%), channel
widths, bump feed points, the four-state reset run, the scan flush of
both levels, the IR shares (8 of 8), flat timing in both modes at three
corners (func setup +9.3 ps at SS, hold +13.5 ps at SS and +4.8 ps at FF)
and the engine timing model's clock-tree paths (18 of 18).

The flat hold at FF, +4.8 ps from lane 3's ``ldr_data[29]`` into
``u_drain.g_lane[3].u_fifo.words[381]``, misses the aim of 5 ps by 0.2 ps
(release 1.2: +6.2 ps), and the clk registers of both levels spread
82.4 ps at SS (aim 60 ps; release 1.2: 76.9 ps).


5. Open
=======

* The top's FF hold at sign-off is +3.8 ps. The swap stage left 7
  endpoints under its 10 ps flow margin (worst +8.4 ps in the flow, +3.8 ps
  at sign-off). Detailed routing differs between machines; the swap stage
  runs on each machine's own layout, but it may run out of cells to swap
  there. No rebuild of release 1.3 on another machine was measured.
* The ECO's full reroute reached 0 markers at its 59th pass of 64 here.
* The ECO's 20 ps of extra hold uncertainty below its slew buffer did not
  cover the error by itself (section 3.3) and added 405 hold buffers; the
  top holds 1,972 (aim 1,455).
* Flat hold at FF +4.8 ps (aim 5 ps) and the flat clk spread of 82.4 ps
  at SS (aim 60 ps) are missed. The hand-off set has not been collected
  from release 1.3.
* ``make signoff`` did not run as one command at 9fcd2b9: the lane and the
  top up to the ECO were built at f00dcd9, the swap stage at 9fcd2b9, and
  sign-off and the project checks ran separately on that build, as listed
  above. The flow's inputs for every stage but the swap stage are the same
  at both commits.

