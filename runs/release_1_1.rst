..
   ===========================================================================
   release_1_1.rst    Release 1.1 record: baseline and repeatability
   ===========================================================================

====================================================
Release 1.1: baseline of release 1.0, repeatability
====================================================

1. Baseline
===========

Release 1.0 is commit e6f0e0f. Its layouts are top-route-9 and
lane-route-8, both from ``make signoff`` in a clean clone, which gave
SIGNOFF PASS at both levels with every project check passing
(``runs/wge_seventh_route.rst``, section 2). Nothing was rerun for this
section. Every figure is read from a committed record, named in the
source column by its path in the repository.

Sign-off figures are used where they exist: the ``figures:`` line of the
verdict lines, ``runs/signoff.csv``, the sign-off run columns of the run
records, and ``make flat-sta``, which reads sign-off's netlists and SPEF.
The committed sign-off records give no TNS, no register insertion and
no FF spread of a single level, so those figures come from the flow's own
final report on the routed layout with extracted parasitics, and the
source column says so.

Lane-route-8's final database has the same checksum as lane-route-7's and
lane-route-6's (``runs/wge_seventh_route.rst``, section 2), and
lane-route-7's flow reports equal lane-route-6's byte for byte
(``runs/release_1_0.rst``, section 1). The lane's flow figures are
therefore taken from ``runs/wge_lane_route6/``, and its sign-off run
figures of lane-route-7 (``runs/release_1_0.rst``, section 2) stand for
lane-route-8 where lane-route-8's own verdict lines give none.

1.1 Top, ``wge``
----------------

The top's figures are listed below. Slack is in functional mode unless a
mode is named.

.. list-table::
   :header-rows: 1
   :widths: 22 26 9 43

   * - figure
     - release 1.0 (top-route-9 / lane-route-8, commit e6f0e0f)
     - release 1.1
     - source
   * - logic cells
     - 24,708
     - pending
     - ``runs/wge_route9/final_cells.txt``, line 2 (``6_final.odb``);
       ``runs/wge_route9/checks.txt``, line 47 (``slvt_share``)
   * - all cells with taps, fill and macros
     - not recorded as one figure (the report lists 7,815 taps, 103,748
       filler cells and 9 macros beside the logic cells)
     - pending
     - ``runs/wge_route9/final_cells.txt``, lines 10 to 12
   * - hold buffers
     - 2,909 (11.8% of logic cells): 2,416 from the tree stage, 490 from
       global route, 3 from the ECO
     - pending
     - ``runs/wge_seventh_route.rst``, section 3 (table row "logic cells
       placed / hold buffers" and the paragraph after it)
   * - clock buffers and inverters
     - not recorded (the cell report counts 9,106 buffers and inverters
       of every use)
     - pending
     - ``runs/wge_route9/final_cells.txt``, line 6
   * - clock gates
     - 137
     - pending
     - ``runs/wge_route9/final_cells.txt``, line 5
   * - clk insertion at the registers, SS (min / mean / max)
     - 416.7 / 481.7 / 514.2 ps (6,426 registers)
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 6 (``make flat-sta``,
       sign-off SPEF); the flow's final report gives the same
       (``runs/wge_route9/final_summary.txt``, line 5)
   * - clk register spread, SS
     - 97.5 ps
     - pending
     - ``runs/wge_seventh_route.rst``, section 3 (sign-off run column);
       ``runs/wge_route9/final_summary.txt``, line 5
   * - clk register spread, FF
     - 54.2 ps
     - pending
     - ``runs/wge_route9/final_summary.txt``, line 6 (flow's final report)
   * - setup WNS, SS
     - +22.1 ps
     - pending
     - ``runs/wge_route9/signoff.txt``, line 66 (``setup_slack_ns=0.022096``,
       sign-off); ``runs/signoff.csv``, line 17; ``runs/wge_seventh_route.rst``,
       section 3
   * - setup TNS, SS
     - 0 ps
     - pending
     - ``runs/README.rst``, section 1, row top-route-9 (line 226); the
       flow's final report reads 0.0 ps (``runs/wge_route9/final_summary.txt``,
       line 3); sign-off's verdict lines give no TNS
   * - hold WNS, SS
     - +13.3 ps (func), +7.5 ps (shift)
     - pending
     - ``runs/wge_seventh_route.rst``, section 3, lines 105 and 106
       (sign-off run column)
   * - hold TNS, SS
     - 0.0 ps
     - pending
     - ``runs/wge_route9/final_summary.txt``, line 3 (flow's final report);
       not recorded by sign-off
   * - hold WNS, FF
     - +4.8 ps (func and shift)
     - pending
     - ``runs/wge_route9/signoff.txt``, line 66 (``hold_slack_ns=0.004827``,
       sign-off); ``runs/signoff.csv``, line 12; ``runs/wge_seventh_route.rst``,
       section 3, line 107
   * - hold TNS, FF
     - not recorded
     - pending
     - sign-off gives no TNS; the flow's final report reads -739.3 ps on 3
       endpoints in its session with both corners
       (``runs/wge_route9/final_summary.txt``, line 4), where sign-off reads
       +4.8 ps worst, so it is not used
   * - power, ``test=workload``
     - 420.41 mW for the engine, each lane counted at the 51.79 mW of its
       own run
     - pending
     - ``runs/wge_route9/signoff.txt``, line 66 (``power_mw=420.41``) and
       line 43; ``runs/signoff.csv``, line 16 (420.413)
   * - wire length
     - 343,923 um
     - pending
     - ``runs/signoff.csv``, line 21; ``runs/wge_route9/signoff.txt``,
       line 66 (``wire_length_um=3.4392e+05``)

1.2 Lane, ``wge_lane``
----------------------

The lane's figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 9 43

   * - figure
     - release 1.0 (top-route-9 / lane-route-8, commit e6f0e0f)
     - release 1.1
     - source
   * - logic cells
     - 23,132
     - pending
     - ``runs/wge_route9/checks.txt``, line 49 (``slvt_share`` on
       lane-route-8); ``runs/wge_lane_route6/final_cells.txt``, line 2
   * - all cells with taps, fill and macros
     - not recorded as one figure (the report lists 1,196 taps, 31,510
       filler cells and 6 macros beside the logic cells)
     - pending
     - ``runs/wge_lane_route6/final_cells.txt``, lines 10 to 12
   * - hold buffers
     - 1,722 (7.4% of logic cells)
     - pending
     - ``runs/release_1_0.rst``, section 2, line 82 (lane-route-7);
       ``runs/wge_sixth_route.rst``, section 3 (lane-route-6)
   * - clock buffers and inverters
     - not recorded (the cell report counts 6,368 buffers and inverters
       of every use)
     - pending
     - ``runs/wge_lane_route6/final_cells.txt``, line 6
   * - clock gates
     - 73
     - pending
     - ``runs/wge_lane_route6/final_cells.txt``, line 5
   * - clk insertion at the registers, SS (min / mean / max)
     - 226.5 / 246.3 / 268.7 ps (2,911 registers, from the lane's clk
       pin)
     - pending
     - ``runs/wge_lane_route6/final_summary.txt``, line 5 (flow's final
       report)
   * - clk register spread, SS
     - 42.2 ps
     - pending
     - ``runs/release_1_0.rst``, section 2, line 77 (sign-off run of
       lane-route-7); ``runs/wge_lane_route6/final_summary.txt``, line 5
   * - clk register spread, FF
     - 23.2 ps
     - pending
     - ``runs/wge_lane_route6/final_summary.txt``, line 6 (flow's final
       report)
   * - setup WNS, SS
     - +9.3 ps
     - pending
     - ``runs/wge_lane_route8/signoff.txt``, line 59
       (``setup_slack_ns=0.009278``, sign-off); ``runs/signoff.csv``,
       line 35
   * - setup TNS, SS
     - 0 ps
     - pending
     - ``runs/README.rst``, section 1, row lane-route-8 (line 216); the
       flow's final report reads 0.0 ps
       (``runs/wge_lane_route6/final_summary.txt``, line 3); sign-off's
       verdict lines give no TNS
   * - hold WNS, SS
     - +35.0 ps (func and shift)
     - pending
     - ``runs/release_1_0.rst``, section 2, line 73 (sign-off run of
       lane-route-7); ``runs/wge_lane_route6/final_summary.txt``, line 3
   * - hold TNS, SS
     - 0.0 ps
     - pending
     - ``runs/wge_lane_route6/final_summary.txt``, line 3 (flow's final
       report); not recorded by sign-off
   * - hold WNS, FF
     - +5.7 ps (func and shift)
     - pending
     - ``runs/wge_lane_route8/signoff.txt``, line 59
       (``hold_slack_ns=0.005748``, sign-off); ``runs/signoff.csv``,
       line 31; ``runs/release_1_0.rst``, section 2, line 74
   * - hold TNS, FF
     - 0.0 ps
     - pending
     - ``runs/wge_lane_route6/final_summary.txt``, line 4 (flow's final
       report); not recorded by sign-off
   * - power, ``test=workload``
     - 51.79 mW
     - pending
     - ``runs/wge_lane_route8/signoff.txt``, line 59 (``power_mw=51.787``);
       ``runs/signoff.csv``, line 34 (51.7866)
   * - wire length
     - 128,245 um
     - pending
     - ``runs/signoff.csv``, line 38; ``runs/wge_lane_route8/signoff.txt``,
       line 59 (``wire_length_um=1.2825e+05``)

1.3 Flat timing across both levels
----------------------------------

``make flat-sta`` times the top with its eight lanes flat, on sign-off's
netlists and SPEF of top-route-9 and lane-route-8. Each insertion figure
is the clk arrival at a register's clock pin in that one session, midway
between its early and late arrival. The spread across both levels is the
latest of these arrivals less the earliest, over the top's registers, the
lanes' registers and the register files (``scripts/flat_sta.tcl``). Its
clk figures and slack are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 9 43

   * - figure
     - release 1.0 (top-route-9 / lane-route-8, commit e6f0e0f)
     - release 1.1
     - source
   * - top registers, SS (min / mean / max)
     - 416.7 / 481.7 / 514.2 ps (6,426 pins)
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 6
   * - lane registers, SS (min / mean / max)
     - 457.3 / 492.9 / 528.0 ps (23,288 pins)
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 7
   * - register files, SS (min / mean / max)
     - 453.3 / 485.5 / 512.1 ps (48 pins)
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 8
   * - clk spread across both levels, SS
     - 111.3 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 9
   * - top registers, FF (min / mean / max)
     - 259.5 / 292.0 / 313.7 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 15
   * - lane registers, FF (min / mean / max)
     - 284.6 / 303.1 / 322.8 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 16
   * - clk spread across both levels, FF
     - 63.3 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 18
   * - setup WNS / TNS, SS, func
     - +9.3 / 0.0 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 4
   * - hold WNS / TNS, SS, func
     - +20.5 / 0.0 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 5
   * - hold WNS / TNS, FF, func
     - +4.8 / 0.0 ps (aim +5 ps missed by 0.2 ps)
     - pending
     - ``runs/wge_route9/flat_sta.txt``, line 14;
       ``runs/wge_seventh_route.rst``, section 4
   * - hold WNS, SS and FF, shift
     - +18.2 and +4.8 ps
     - pending
     - ``runs/wge_route9/flat_sta.txt``, lines 23 and 32

1.4 Figures not recorded
------------------------

The figures below are in no committed record of release 1.0 and were not
computed for this table.

* The count of all cells with taps, fill and macros, at either level, as
  one figure. The reports give each class on its own line.
* The clock buffers and inverters at either level. The cell reports count
  buffers and inverters of every use together.
* The top's hold TNS at FF. The flow's figure comes from its session with
  both corners and disagrees with sign-off's worst slack.

The following figures are recorded by the flow's final report or the
runs table, but not by sign-off's verdict lines: TNS at both levels, the
lane's register insertion at SS, and the register spread at FF at both
levels.

2. Repeatability
================

Commit 76d4400 was rebuilt from a clean clone on another machine of the
same kind with ``make -k signoff SIGNOFF_JOBS=8``. Against e6f0e0f it
changes records, formal proofs, the pending list and the Makefile's
hand-off defaults and ``formal-lane`` target. Its RTL, constraints, flow
scripts and sign-off configurations are those of e6f0e0f. The run ended
with status 0 after 4 h 49 min (the run that made top-route-9 and
lane-route-8 took 3 h 58 min). Both levels gave SIGNOFF PASS with
``lock`` and ``record`` compared, 29 checks for the lane and 30 for the
top, and every project check passed.

The lane repeated exactly: setup +9.3 ps, hold +5.7 ps and 51.79 mW. The
top's tree and global-route summaries equal those in ``runs/wge_route9/``,
but its summaries from detailed routing on differ. The top's figures that
changed are listed below.

=========================================  ======================  ======================
figure                                     top-route-9             rebuild of 76d4400
=========================================  ======================  ======================
top setup WNS, SS                          +22.1 ps                +16.4 ps
top hold WNS, FF                           +4.8 ps                 +3.9 ps
flat setup WNS, SS, func                   +9.3 ps                 +6.0 ps
flat hold WNS, FF                          +4.8 ps                 +3.9 ps
top logic cells                            24,708                  24,709
=========================================  ======================  ======================

**Cause: placeholder.** The cause of the difference has not been traced
yet, and this paragraph will be replaced by its diagnosis. What is known is
stated above: the first of the top's summaries that differs is that of
detailed routing.
