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

The ports, registers and reset are specified in the Briarwood-WGE interface
specification. The floorplan, clocking and power are in the Briarwood-WGE
design specification, which these notes cite by section.

2. Deliverables
===============

Every view is written by ``make`` into ``build/`` from a clean checkout. The
views, the targets that write them and their state are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 20 34 20

   * - View
     - Target
     - File
     - State
   * - lane GDS
     - ``make lane-final``
     - ``build/wge_lane/final.gds``
     - built, signed off
   * - lane netlist and parasitics
     - ``make lane-final``
     - ``build/wge_lane/final.v``, ``build/wge_lane/final.spef``
     - built
   * - lane LEF and Liberty
     - ``make lane-abstract``
     - ``build/wge_lane/abstract/wge_lane.lef``,
       ``wge_lane_slow.lib``, ``wge_lane_typical.lib``,
       ``wge_lane_fast.lib``
     - written from the final lane database, one corner a session
   * - engine GDS, netlist and SPEF
     - ``make top``, ``make handoff``
     - ``build/wge/final.gds``, ``build/wge/final.odb``; ``build/handoff/wge/``
     - built, signed off
   * - engine LEF and Liberty
     - none yet
     - none
     - not written
   * - placed engine and picture
     - ``make top``
     - ``build/wge/placed.odb``, ``doc/images/wge_placed.png``
     - built
   * - bump list
     - ``make top-bumps``
     - ``build/wge/bumps.txt``, feed points in ``build/wge/bumps.toml``
     - built
   * - constraints, engine
     - in the repository
     - ``sdc/wge_func.sdc``, ``sdc/wge_shift.sdc``, both with
       ``sdc/wge_common.tcl``
     - written
   * - constraints, lane
     - in the repository
     - ``sdc/wge_lane_func.sdc``, ``sdc/wge_lane_shift.sdc``, both with
       ``sdc/wge_lane_common.tcl``
     - written
   * - sensor views
     - in the repository
     - ``views/wge_sensor.lef``, ``views/wge_sensor_slow.lib``,
       ``_typical.lib``, ``_fast.lib``, ``views/wge_sensor.sv``
     - written from the converter's figures
   * - per-corner netlist and parasitics for flat timing
     - ``signoff run``
     - ``build/signoff/LEVEL/layout/final.v``,
       ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``
     - written by each full sign-off run

The sensor macro comes without layout. Its GDS is the analog team's. The
register files are the kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64``,
which have LEF and a typical Liberty view but no layout, so the lane's GDS
holds them as empty cells.

3. Outline, pins and layers
===========================

The block's outline and the lanes' positions are given in the design
specification, sections 6.3 and 6.4. Its pins lie on four stretches of its
edge:

* ``opd_*`` on the notch's right edge, on M4, facing the local memory;
* ``clk`` and ``rst_n`` on the same edge at the inner corner, on M4;
* ``drn_*`` on the notch's top edge towards the inner corner, on M5;
* ``rp_*`` and ``thr_req`` on the top edge (the long edge opposite the
  notch) at the register channel, on M5;
* ``scan_*`` and ``test_mode`` on the left edge where the spine meets it, on
  M4.

The exact stretches are in the design specification, section 6.6. The block
routes signals on M2 to M7, and its power mesh and bump pads take M8 and M9
over the whole outline. Inside the block the sensor is kept free of signal
routing on M1 to M5 and of cells within 4 um.

4. Power
========

The block has two supplies, listed below. Both are 0.7 V.

==================  =============================================  ==============================
Rail                Reaches                                        Bumps
==================  =============================================  ==============================
``VDD``, ``VSS``    every standard cell, lane and register file    16 um pads on M9 on the
                                                                   lattice of the design
                                                                   specification, section 5.3
``VDD_SNS``,        the sensor's ``VDDA`` and ``VSSA`` only        two dedicated pads in the
``VSS_SNS``                                                        register channel
==================  =============================================  ==============================

The sensor rail must be fed from its own package supply and joined to
nothing else on the chip. The pad positions come from the rule in the
design specification, section 5.3, and the flow writes them to
``build/wge/bumps.txt``. The block's static drop limits (3% on the core rail,
shared between lane and top, and 2% on the sensor rail) count from the bump
pads to the cells. The chip's drop ahead of the pads is outside them. Macro
powers are taken as in the design specification, section 5.2.

5. Clocks and resets
====================

``clk`` runs at 937.5 MHz, the LPDDR5X-7500 CK rate shared with the memory
controller. ``rp_clk`` runs at 100 MHz and is asynchronous to it. The block
makes its sensor clock itself. In scan shift both clocks run at 100 MHz
from one tester source. The port budgets count from the mean clock arrival
at the block's registers, so the chip's tree must deliver ``clk`` and
``rp_clk`` to the block's pins with the block's own insertion delay taken
into account. The block's Liberty view, once written, carries it.

``rst_n`` is asynchronous and active low. Its minimum low time, with both
clocks running, and the time from its release to ``opd_ready`` are given in
the interface specification, section 2.3. A reset of one domain alone is
allowed and leaves the block consistent.

6. Register port
================

The register port is a four-phase request/acknowledge handshake on
``rp_clk``, with an 8-bit byte address and 32-bit data. The master holds
address and data until ``rp_ack`` rises, then lowers ``rp_req``, and starts
the next request once ``rp_ack`` is low. A write is acknowledged only when it
has reached the core clock domain, so a read that follows shows its effect.
The register map and the outcome of every request that meets another are in
the interface specification, sections 6 and 10.

7. Scan
=======

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
each running through one lane's four chains. The modes are set by two
ports.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ==============================================
``func``   0            0              normal operation; ``scan_out`` has no meaning
``shift``  1            1              scan shift at 100 MHz on ``clk`` and
                                       ``rp_clk``, clock gates held open
=========  ===========  =============  ==============================================

The longest chain holds 3829 registers. The chain lengths and the lockup
latch between the ``rp_clk`` and ``clk`` registers are in the design
specification, section 9. Every stage inverts, so a chain of odd length
returns the pattern inverted. Only these two modes are constrained. The two
registers that drive the sensor's ``EN`` and ``SEL`` are not on any chain.

8. Timing at the ports
======================

The input and output delays that the block assumes outside it are in the
interface specification, section 3.2, and the time left inside the block for
each port is in the design specification, section 4.5. Each input is
assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and each output to drive
4 fF. Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and
FF, with 32 ps setup and 10 ps hold uncertainty and 5% on-chip variation.
The constraints name every timing exception with its reason (design
specification, section 4.7). ``rst_n`` and, in functional mode, the scan
ports have no clock and are bounded to one core period.

9. Open items
=============

Both levels pass their full sign-off runs (the lane on lane-route-3, the
engine on top-route-6). The items below are open.

* No ``make`` target writes the engine's LEF and Liberty views.
* The engine's own static drop (1.36% on ``VDD``, 1.49% on ``VSS``) is
  above its 1.2% share of the core budget. With the lane's drop added, the
  worst points stay under the 3% limit (2.80% and 2.92%).
* The mutation runs leave some faults alive, among them faults of the
  lane's hazard compare (listed in the README).
* The constraints take the mean clock arrival from a procedure of the
  sign-off installation. A hand-off SDC that holds these arrivals as numbers
  is not written yet.
* The register files have no layout in the kit, and their timing rests on a
  typical-only view derated by 10%, so lane timing figures are estimates.
* The lane bench checks that at most 8 drain words follow a fall of
  ``ldr_ready``. The lane's own bound of 4 is not checked by a bench.
* The reset run does not apply a pulse shorter than the minimum, and does not
  reset one domain alone at each point of a crossing. The sensor run enables
  the sensor at 34 points of the divider period without showing that each
  phase is hit.
