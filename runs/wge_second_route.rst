..
   ===========================================================================
   wge_second_route.rst    Balanced clock tree and first routed top
   ===========================================================================

==========================================
Balanced clock tree and routing of ``wge``
==========================================

1. Cause
========

The first top run (``wge_first_route.rst``) clocked the top's registers over
104 ps at SS, needed 5,965 hold buffers after the tree and left 16,778
router markers after the first detailed-routing pass. The register arrivals
of that tree, read per unit, showed the cause: the tree builder takes each
clock gate as one sink, so the registers behind a gate's own subtree (the
drain queues' words, the compressors' beat slots) came a buffer level or two
after those on the main tree. The arrivals in 10 ps bins ran from 390 to
500 ps with no single peak.

2. Fixes
========

* ``flow/wge/cts_balance.tcl`` delays each branch of the built tree, as near
  the root as its registers allow, in three rounds of measured steps. On the
  same placement it took the spread at SS from 103.6 to 27.6 ps with 304
  buffers (FF: 82.3 to 32.3 ps).
* Offsets in the same script clock the operand port's registers 30 ps early,
  since ``opd_data`` brings a minimum input delay of 0, and the drain queues'
  words 20 ps late. With them and a hold margin of 5 ps (was 10 ps) the hold
  buffers after the tree fell from 5,965 to 3,857 on the same placement.
* Placement density 0.50 (was 0.60), and the global router keeps 35% of M2
  and 20% of M3 free (10% on M4 to M7), so that pin access in the drain
  queues is left to the detailed router.
* A detailed route with the balanced tree (no offsets yet) fell from 12,107
  markers after the first pass to 64 after five. All 64 stood at the
  sensor's south-edge pins, which were 0.048 um wide rectangles on M4, the
  horizontal layer: 36 rect-only, 27 spacing to the sensor's obstruction and
  one short. That run was stopped, the sensor's pins were moved to M5
  (0.024 x 0.24 um, like the lanes'), and the sensor's origin was snapped to
  0.432 um so that they lie on the M5 tracks.

3. Clock tree and repair of the routed run
==========================================

The figures below come from the run on commit ``b6ff498`` (placement
parasitics after the tree, global-route parasitics after global routing).

::

   [INFO FLW-0952] clk registers at 508.6 to 533.1 ps (slow, less offsets) after 257 balance buffers.
   [INFO FLW-0944] Top tree delayed by 0 buffers at its root: registers' mean arrival 545.7 ps, latest lane pin 292.8 ps.
   [INFO RSZ-0032] Inserted 3948 hold buffers.

==================  ==========  ==========  =========  =========
stage, corner       setup WNS   setup TNS   hold WNS   hold TNS
==================  ==========  ==========  =========  =========
placed, SS ideal    4.6         0.0         23.4       n/a
tree, SS            -3.7        -3.7        -29.0      -39.4
tree, FF            -134.7      -134.7      -429.0     -1093.1
global route, SS    2.0         0.0         -16.3      -16.3
global route, FF    -127.0      -127.0      -429.9     -1100.0
==================  ==========  ==========  =========  =========

The FF figures of the flow hold the sensor's EN and SEL registers, whose
clock the flow times with both corners in one session, which gives the fast
corner the slow divider latency. Global routing had no overflow (12.2% of
the resources used).

4. Routing
==========

Detailed routing ran on 12 threads: 1,392 markers after the third pass and
none after the seventh iteration; the whole run from synthesis to the routed
database took 65 minutes. The final report then stopped (ODB-1111) because the stock script
deletes every routing obstruction, and OpenROAD's own obstructions in the
notch of the L cannot be deleted; ``flow/wge/final_prepare.tcl`` skips them.
The final figures below are the flow's, with extracted parasitics.

::

   Routed layout (extracted parasitics)
     corner    setup WNS  setup TNS   failing   hold WNS   hold TNS   failing
     slow           10.2        0.0         0       -0.3       -0.3         1
     fast          -25.8      -25.8         1     -353.7    -1219.7        58
     slow     clock clk at 6426 registers: min  482.1 mean  530.2 max  560.7 spread  78.6 ps

The routed top holds 26,190 logic cells (10,582 buffers and inverters,
about 4,460 of them hold buffers), 7,815 taps and 104,404 fillers. Signal
wires stay on M2 to M7.

5. Sign-off and flat timing
===========================

``signoff run signoff/wge.toml`` ran in full on this layout (26 minutes of
it in the DRC deck, which ran on 271 of the die's 1,352 windows and found
nothing; setup +18.0 ps, power 419.8 mW). Its timing,
which loads one corner at a time, has no setup miss and no miss on the
sensor's EN and SEL registers, which confirms that the flow's FF figures
above come from its two-corner session. The checks that fail are listed
in ``signoff/pending`` with their figures: hold (up to 12.8 ps at FF, 57
endpoints, on scan-in pins), slew on 72 scan-in pins, the reset
synchroniser that a lockup latch follows, the lanes' stitched scan inputs
against the synthesised netlist, the sensor rail's opens in the GDS, and
the static drop (7.33% on VDD, 8.32% on VSS, at the lanes' supply points).
``runs/wge/signoff_summary.txt`` holds the summary lines.

Flat timing (``make flat-sta``, both netlists and the sign-off SPEF of
each level) gives +8.9 ps of setup at SS and a hold miss of 15.1 ps at FF
(89 endpoints, the worst through a lane pin) in func mode; shift mode
passes. clk reaches the registers of both levels over 91.4 ps at SS (top
482 to 561 ps, lanes 495 to 574 ps). The script fails its parasitics item:
2,591 drivers had no parasitics, which was not traced. Its lines are in
``runs/wge/flat_sta.txt``.

6. What failed or went unchecked
================================

* No ECO has been run on the routed top; the hold and slew misses above
  are its first work.
* The scan flush of the routed top's netlist was not run.
* The 2,591 drivers without parasitics in flat timing were not traced to
  a level.
* The static drop at the lanes' supply points was read from the sign-off
  report only; the top's grid has not been changed for it.
