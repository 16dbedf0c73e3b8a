..
   ===========================================================================
   design_review.rst    Review findings against the plan and their cover
   ===========================================================================

===========================
Briarwood-WGE design review
===========================

1. Method
=========

The plan was read against the requirements before any RTL was written, in
three passes: ordinary operation, limits and mode changes, and the budgets.
A second pass later worked five more cases through the plan. Each finding
below was shown by a concrete case, and each fix is part of the
specification. The last column names the bench run (``+test=NAME`` of the
top bench or the lane bench) or the check that covers it, and says where a
cover has not been run yet or leaves part of the case out.

2. Findings
===========

The table lists every finding with its failing case, its severity, the fix
and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - One-token batch, K = M = 32, eight lanes: a "last token" flag in the
       header leaves before ``opd_last`` arrives, so only lane 7 sees it and
       no drain starts.
     - critical
     - An end word follows the batch in the activation stream and in each
       active lane's gradient stream; a lane drains once it has taken both.
     - top ``test=extremes`` (one-token batches back to back at 32 x 32 on
       all lanes and at 8 x 8 on lanes 0x5A; batches whose last token is all
       zero)
   * - DR-2
     - Word-aligned issue gives 84.2 cycles per token per lane, about 88
       for eight lanes, against 85.
     - high
     - Two-word activation window in flops; each cycle issues the longest
       conflict-free prefix of the next four nonzeros.
     - top and lane ``test=hazards`` (j = 1, 2, 4, 8, 9, 10, 12 takes as
       long from its end to the first drain beat as a reference group that
       issues in two cycles); top ``test=workload`` (``cycles_per_token``)
   * - DR-3
     - Routing products to banks ahead of the adders serialises the pair
       j = 2m, 2m+1 (108 cycles per token).
     - high
     - Adders stay with the product slots; the crossbar carries read
       addresses and words; two slots' sums merge into one masked write.
     - top and lane ``test=hazards`` (group j = 4, 5 takes as long as the
       group j = 4, 6 on two banks, and both sums are checked)
   * - DR-4
     - M = K = 1, the same entry in back-to-back tokens two cycles apart:
       the read-after-write check misses products in M1, M2 and A1, and the
       first product is lost.
     - high
     - Stall against every issued product whose write lands at or after
       the new read.
     - top and lane ``test=hazards`` (one-product tokens on one entry, M =
       K = 1, with 0 to 8 idle cycles between tokens, so issue spacings from
       two cycles, the shortest that a token change allows, upwards; also
       queued one-product tokens behind a dense token). The lane's mutation
       run leaves some faults of the hazard compare alive, so not every stage
       and slot of the check is shown to matter.
   * - DR-5
     - Gate simulation fills the banks with ones (NaN); the first batch
       drains NaN.
     - critical
     - Each lane zeroes its banks for 128 cycles after reset, with
       ``opd_ready`` low until every lane is idle.
     - top ``test=reset`` and lane ``test=reset`` (reset in a batch and in
       a drain, then a clean batch from the partly filled tile). The gate
       simulation from all ones is the sign-off ``gatesim`` check, not run
       yet.
   * - DR-6
     - 32 x 32 with eight lanes changed to 16 x 16 with four during a batch
       loses 768 entries or misreads the next batch; four to eight lanes
       hangs the collector.
     - high
     - A pending shape or mask change holds ``opd_ready`` low from a batch
       boundary until the engine is empty, then applies.
     - top ``test=shapes`` (32 x 32 on eight lanes changed to 16 x 16 on
       four in the middle of a batch, and back, both batches checked)
   * - DR-7
     - A capture by divider count alone, with no falling edge with ``EN``
       high before it, sets the late bit after every reset, or leaves
       ``thr_req`` unknown.
     - medium
     - The divider resets with ``cnv_clk`` high; a falling edge with
       ``EN`` high arms the capture; an unarmed capture loads nothing.
     - top ``test=sensor`` (enables at staggered points until each of the
       32 divider phases has been hit, 84 enables in the run, and a failure
       if a phase is still missed after 256; no late capture, ``thr_req``
       never unknown). The bench follows the divider from the sensor model's
       conversions and marks each enable by ``thr_req``, which rises with
       the throttle enable carried in the same ``CONTROL`` write.
       ``make four-state`` shows ``thr_req`` known after reset.
   * - DR-8
     - Sensor pads on the nearest core bump sites leave a lane 50 um from
       its nearest ``VSS`` pad; core drop 3.2 to 3.8%.
     - medium
     - Every core bump site stays; the sensor pads take free points of the
       combined 25 um lattice in the register channel.
     - sign-off ``ir`` check of the top with the pad footprints as sources
       (``make top-bumps`` writes them). Not run yet, and the top's sign-off
       configuration does not read the pad file yet.
   * - DR-9
     - The drain (1024 cycles for a full tile) is left out of the rate;
       on 64 tokens it adds 16 cycles per token.
     - medium
     - The rate is the accumulation rate; the bench also prints
       ``drain_cycles`` and ``sustained_cycles_per_token``, and the
       specification gives the batch length that keeps the sustained rate
       within 85.
     - top ``test=workload`` (``drain_cycles``,
       ``sustained_cycles_per_token``)
   * - DR-10
     - Shape 32 x 32, batch A draining, batch B fully accepted, then
       M = K = 16 written: the change applies at A's ``drn_last``, so B
       drains as 16 x 16 and 768 entries per lane keep B's sums.
     - high
     - A shape change applies only when every accepted batch has drained
       and none is partly accepted.
     - top ``test=shapes`` (shape written after batch B is complete, while
       batch A drains; B drains as 32 x 32)
   * - DR-11
     - The last token's one product issues at cycle 0 and is written at
       cycle 7; the drain starts at cycle 2, reads entry (0, 0) too early,
       and the late write puts the old sum back into the cleared entry.
     - high
     - A lane drains only once it has taken both end words and its
       pipeline from issue to bank write is empty.
     - top and lane ``test=hazards`` (batch whose last product is entry
       (0, 0), the first drained)
   * - DR-12
     - ``SEL`` toggled on the core edge that makes ``cnv_clk`` fall can
       reach the macro before the clock edge; the code is taken from an
       unsettled input, and nothing in timing or simulation sees it.
     - medium
     - ``EN`` and ``SEL`` change only at the rising edge of ``cnv_clk``;
       the Liberty view has setup and hold arcs for both against the
       falling edge; the model reports a change inside that window.
     - top ``test=sensor``, in which the sensor model fails the run on a
       change of ``EN`` or ``SEL`` inside the window. The sign-off timing of
       the sensor pins has not been run yet.
   * - DR-13
     - An 8 ns reset pulse resets the ``clk`` domain but falls between two
       ``rp_clk`` edges; the registers keep M = K = 16 while the core
       returns to 32 x 32, and a toggle handshake replays an old transfer.
     - medium
     - Minimum reset of 40 ns with both clocks running; configuration and
       status cross as repeated full copies over a four-phase handshake,
       which a one-sided reset cannot replay or lose. The acknowledge has
       two levels, taken and acknowledged, so a copy taken before a reset
       of the ``rp_clk`` domain never completes a later one, and each
       domain's reset clears the other domain's synchroniser of the
       handshake at once, also with that clock stopped.
     - top ``test=reset`` (40 ns resets; reset of both domains at 22 points
       of a ``SHAPE`` write's crossing; each domain alone, by stopping the
       other clock, in a batch and at each point of a ``SHAPE`` write: the
       ``clk`` domain in each of 112 ``clk`` cycles from the request on, the
       ``rp_clk`` domain in each half of 12 ``rp_clk`` cycles; the ``clk``
       domain alone with a busy engine, at each of 12 ``rp_clk`` edges of a
       write, with ``rp_clk`` stopped and started 1.9 ns after ``rst_n``
       rises, and by a pulse of four to eight ``clk`` edges between two
       ``rp_clk`` edges, then ``STATUS`` read right after the write). After
       each one-sided reset the register reads back as the interface
       specification states (section 2.3), the engine holds the same shape
       once a copy has arrived, and after a ``clk``-domain reset a batch of
       that shape drains correctly and the shape is applied at most once.
       Top ``test=reset_cycles``: the ``rp_clk`` domain alone for two
       ``rp_clk`` edges, with ``clk`` stopped at each of 60 ``clk`` cycles of
       a copy and started 46 to 127 ns after ``rst_n`` rises, then a write in
       the first cycle and a batch offered at its acknowledge, checked to its
       last beat in the reset shape, with ``sensor_late`` cleared. Pulses
       shorter than a domain's minimum of edges are not run.
   * - DR-14
     - The lane and top drops add, but each level's limit allows 3%: a lane
       at 2.4% and a top at 1.0% pass alone and stack to 3.4%.
     - medium
     - Shares of 1.8% for the lane and 1.2% for the top; a project script
       fails a level that exceeds its share and checks the stacked sum.
     - ``make ir-shares`` on the sign-off reports of both levels. Not run
       yet; its failing input fails as it should (``make check-demos``).
