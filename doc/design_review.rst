Granite-ATU design review
=========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the tile
boundary and the corners, the clock and power plans, and the design's
hazards. Rows 1 to 11 are the faults that this review showed. Rows 12 to 14
were found afterwards by working further cases through the plan.
Rows 15 to 17 check the changes that the Granite-ATU specification makes to the
plan, each with the case that was worked through it. Rows 18 to 26 come from
the review of the clock gates that release 1.1 adds to the top's idle units,
made on the plan of that change before its RTL was written. Their runs are
those of commit b8a69c7: the release run (``make signoff``), in which both
sign-offs, the bench's eleven runs with the gate assertions, the reset
check, flat timing and the targets passed, and the CI run from a clean
checkout of that commit, which ran ``make lockstep`` (8 of 8 seed lines) and
the power-virus probe. The top's hold at FF came out at 8.7 ps, the tiles'
insertion within 19.5 ps of the top's registers at SS and 10.9 ps at FF,
and the unit at 167.0 mW. Rows 27 to 32 come from the review of the top's
clock trunk (release 1.4), made on the Clocks section of the floorplan and
clocking document before the trunk was built into the flow, and rows 33 to
36 from a second review of the changes that trials then brought (gate taps,
gates moved to their registers, the routed trim). The runs that cover them
are those of the release-1.4 release run. Rows 37 to 47 come from the
review of the tile's clock gates and clock tree (release 1.5), made on the
specification's sections Tile boundary and Tile clock gates, the floorplan
and clocking document's section Tile clock tree and routing, the RTL and the
flow scripts, after the first trials of the trunk. Their runs are those of
the release-1.5 run at commit c96bb5e: its tile sign-off passed every check
but the IR drop (row 43), and the tile's clock sessions of ``make targets``
were run by hand on that run's parasitics; the top's sign-off and the rest
of the release checks (flat timing, scan shift, the hot-spot search) had no
result when the session stopped, so the rows that name them are open. Rows 48 to 53 come from the review of the
value path's exponent (the specification's Value scale and Accumulators),
made on that text before the RTL changed, with a model of the changed
arithmetic of its own against double precision.

The last column names the run that covers each row and the commit it ran on.
A bench run is one of the runs listed in the Granite-ATU verification plan,
section Runs. The bench rows were last run with ``signoff run
signoff/atu_top.toml --only design,bench -j 4`` and the same for
``signoff/atu_tile.toml``, on the RTL of commit c179ac1 (2026-12-24), where all
eleven runs passed at both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At 4 lanes a block of 16 tokens fills 32 value cycles. A separate
       correction slot makes it 33, so with the maximum rising every block the
       score FIFO fills and cycles_per_token times lanes comes to about 8.34,
       over the 8.16 limit.
     - high
     - No slot. The shift is folded into the accumulate step
       (``acc = (acc >>> d) + w*v``, ``sum = (sum >> d) + p``) and an idle
       cycle adds a zero product.
     - The sustained run (+test=sustained) and the power-virus run
       (+test=power_virus): pass at commit c179ac1, cycles_per_token 4.0239 at
       two lanes (8.05 against 8.16)
   * - 2
     - A correction kept in order behind the previous block's values lands
       13 cycles after the block's maximum when value TVALID drops for 10
       cycles. Letting it overtake weights a late token in the old reference
       (R = 3, R' = 5, s = 2.5 gives p = 0.707 instead of 0.177).
     - high
     - The correction lands at most 6 cycles after the block's last compare,
       whether or not values flow. Row 12 fixes the order around it.
     - The value path's assertion that each correction reaches the sum and
       both accumulator halves within 6 cycles of its compare, which fails any
       bench run in which it fires: held in all eleven runs at commit c179ac1
   * - 3
     - ``rst_n`` falls just after an edge while query TVALID and TREADY are
       high. TREADY is still 1 at the next edge, so the beat completes on the
       edge where the capture flops reset and is lost. AWREADY and WREADY do
       the same, and the write gets no response.
     - high
     - Ready outputs drop from flops one cycle before the logic behind them
       resets. The plan's asynchronously gated ready is replaced by row 14.
     - The reset runs (+test=reset_core, reset_axil, reset_both and
       reset_both from a random start), with the bench's check that no
       handshake completes while the logic behind the port is in reset: pass
       at commit c179ac1
   * - 4
     - At an estimated 1.6 W/mm2 under the virus, with two bump columns on a
       die about 90 um wide, one source point a bump on thin M9 gives 2.7 to 3%
       at the top alone, above its share and above the whole 2.4%.
     - high
     - Each bump is fed over its pad footprint on wide M8 and M9 straps. The
       split is 0.4% for a tile and 2.0% for the top, and the top grid is
       checked with lumped tile currents before the outline is frozen.
     - Sign-off's IR check at both levels: pass (tile 0.36%, top 0.98% at
       virus power, commit 140d033); the report per tile instance: worst sum
       1.54% at 1.25 times virus power; the top grid with lumped tiles before
       the freeze: 1.78% at most (run record Top power grid with lumped
       tiles)
   * - 5
     - 36,000 cells fill 72% of a 7,200 um2 core only as synthesized. Swapping
       about 6,100 flops for scan flops adds 445 um2 (78%), and layout growth of 8 to 24%
       takes it to 84 to 97%, which will not route on M1 to M6.
     - high
     - The outline is sized for 72% placed, with scan flops, the clock tree and
       repair buffers in (about 9,000 um2, 67 by 134 um, estimate).
     - The tile's floorplan check in CI (utilization, aspect ratio, pin edge)
       and the trial layout: pass at commit 54dcdc8 (69.7% of rows before
       the clock tree)
   * - 6
     - Keys carry 16 tokens and values 17. Value token 16 waits for a block
       that does not close, so busy stays set. Stopping at the key count
       instead pairs all later jobs' scores with values one token late.
     - medium
     - The key TLAST fixes N. An early value TLAST ends the job there, a late
       one has its surplus beats dropped up to their TLAST, and both set an
       error flag. The context is sent and the next job starts clean.
     - The stream-error run (+test=stream_errors), mismatches in both
       directions, each followed by a clean job, and the late key end run
       (+test=key_end_late): pass at commit c179ac1
   * - 7
     - A registered ``scan_en`` is itself an SDFH whose SE is ``scan_en``. In
       shift it loads its chain predecessor, and the tile's 6,000 or so flops
       shift or capture at random.
     - medium
     - ``scan_en`` passes no flop. It runs from its port through a buffer tree
       in each level.
     - The scan shift simulation through every chain on the final netlists:
       pass at commit 140d033 in CI (8 tile chains and 8 top chains)
   * - 8
     - A one-cycle done or error pulse that ends on a ``clk`` edge that is not
       an ``axil_clk`` edge is not seen, and software polling for done waits
       forever. A one-cycle clear from the AXI4-Lite side acts twice.
     - medium
     - Status events are sticky levels on the core side, cleared by a register
       write. Commands are levels or toggles that the core acts on once.
     - The AXI4-Lite run (+test=axil), with jobs ending and clears written in
       both phases of ``axil_clk``: pass at commit c179ac1
   * - 9
     - With a register stage every two tiles counted from the middle, tiles 0
       and 1 are one stage deeper than tiles 2 and 3. Read without gaps, tile
       1's last words are ORed with tile 2's first.
     - medium
     - The readout of each tile passes the same number of stages to the
       normalizer.
     - The sustained run and the random-heads run (+test=random), each output
       element against the model: pass at commit c179ac1
   * - 10
     - Registering the spine side of every tile pin adds about 2,048 readout
       flops and 1,552 table-bus flops, which the plan's 2,500-cell lines did
       not hold. Placed, the top comes to about 35,000 cells.
     - medium
     - The readout is registered after the OR at each pair of tiles. The
       estimates are now 4,000 cells for the readout chain and 2,700 for the
       table bus, and placed counts are recorded apart from synthesized ones.
     - Cell counts at first synthesis and at placement, recorded in the runs
       table: runs/tile_sizing.rst and runs/top_timing.rst (the top placed at
       80,745 cells, about 32,000 of them buffers)
   * - 11
     - With 64 rescale shifters the tile came to about 38,100 cells at 4 lanes
       and 35,600 at 3, so the rule "nearest 36,000" picks 3 lanes and a
       quarter less throughput.
     - medium
     - None. The rate target scales with LANES, so the throughput goal is
       written per lane. With row 1's fix the value path needs 32 shifters and
       the estimate stays near 36,000 at 4 lanes.
     - The sizing record (runs/tile_sizing.rst). With the value path at
       about 24,300 cells the rule picked two lanes (37,082 cells, against
       41,601 at four)
   * - 12
     - A correction that lands a fixed time after a compare, while values are
       added whenever the port delivers them, lets a few stall cycles move a
       token across it. With acc = 3, w*v = 1 and d = 1, (3 + 1) >> 1 = 2 but
       (3 >> 1) + (1 >> 1) = 1, so results depend on SRAM stalls and no model
       can be bit-exact.
     - high
     - The order is fixed: block b-1's values in R_(b-1), then d_b, then block
       b's values. The compare of a block's last score waits for the previous
       block's values, and the sequencer admits block b's values only after
       ``score_ready``. At full rate this costs no throughput.
     - Runs with random stalls on both streams, bit-exact against the model,
       which has no notion of timing (+test=stalls +seed=3 and the reset
       runs): pass at commit c179ac1. The tile's assertion on the order of
       corrections among value tokens held in every run
   * - 13
     - 1,000 keys with the value TLAST on token 99. The remaining key beats
       (about 870 tokens) stay at the port, so the next job scores them, or
       the unit hangs waiting for score FIFO space.
     - medium
     - After an early value TLAST the sequencer takes and drops the remaining
       key beats up to the key TLAST, without scoring and without FIFO space.
       The next job's keys are taken only after that.
     - The stream-error run (+test=stream_errors) with a context of 1,000
       keys and the value TLAST on token 99: pass at commit c179ac1
   * - 14
     - ``rst_n`` falls just before a clock edge. Applied directly to ready
       gates and synchronous-reset inputs, it changes a ready inside the
       source's setup window, and flops reset on different edges or go
       metastable.
     - high
     - Both resets pass two synchronizer flops in their domain on
       assertion as well as release. Ready outputs drop from flops one cycle
       before the logic resets. The minimum lengths (8 cycles of the domain's
       clock) include these cycles.
     - The reset runs, alone, together and from a random start: pass at
       commit c179ac1. The clock-domain crossing check at sign-off: pass at
       both levels (tile at commit 45bb496, top at commit 140d033)
   * - 15
     - Change: the query scale is a power of two. A head whose largest element
       has mantissa 128 maps it to 64 instead of 127, and mantissa 255 maps to
       127 (128 clamped).
     - low, accepted
     - At most one bit of INT8 range is lost. In return there is no divider,
       and the scale is an exponent that the score unit adds into its shift.
     - The random-heads run (+test=random) against the model, and the model's
       comparison with double precision: pass at commit c179ac1
   * - 16
     - Change: the value exponent B comes from the job's first value token.
       With B = 10 and a later token at exponent 15, W can reach 134,152,192,
       and W >> 10 = 131,008 does not fit in 17 bits. A token whose exponent
       is more than 4 above B can overflow like this, and its weight is then
       saturated at 65,535.
     - low, accepted
     - Saturation is defined, and with all exponents at most B no
       accumulator can overflow within 65,536 tokens. Contexts whose value
       scales rise within a job lose accuracy instead of wrapping. Replaced
       by row 48: ``B`` now follows the values and no weight clamps.
     - The random-heads run (+test=random), bit-exact against the model: pass
       at commit c179ac1. Its job of 9,000 tokens clamps ``w`` at 65,535 on
       7,311 tokens of head 0 and 7,265 of head 1, and its two full-range jobs
       clamp it in 15 of their 16 heads, as counted in a copy of the model at the same
       commit
   * - 17
     - Change: block b's values are admitted before its last compare and held
       in the tile until the correction lands. Since that compare waits for
       block b-1's values (row 12), admitting block b's values only after it,
       as planned, leaves a gap of at least four cycles (port, capture
       and tile flops, estimate) per 32-cycle block, or 8 x 36 / 32 = 9.0
       against the 8.16 limit.
     - high
     - The sequencer admits block b's values once ``score_ready`` is seen, so
       at full rate they follow block b-1's without a gap.
     - The sustained run (+test=sustained): pass at commit c179ac1,
       cycles_per_token 4.0239
   * - 18
     - The table builder's sums stage was to be clocked in a window from
       ``quant_valid``. The quantizer's outputs move without it: after a
       read-back the head buffer's slot 0 is selected again, and with the
       first query beat of a head in cycle p, ``quant_q`` changes at edge p+4
       while the head's first ``quant_valid`` comes at p+11.
     - high
     - The window opens on ``query_taken`` or ``quant_valid`` and stays open
       8 cycles after the last.
     - The gate assertions of the table builder (a closed gate must hold what
       the ungated stage would load), which fail any bench run in which they
       fire, in all eleven bench runs; the lockstep runs with query pauses
       and jobs back to back
   * - 19
     - In shift mode ``scan_en`` is held at 1 by case analysis, which holds
       the gates' SE pins at 1, and OpenSTA then passes no rising edge through
       an ICG. The flow's own timing leaves every gated flop without shift
       paths, and the scan shift simulation has no delays.
     - high
     - Sign-off times the registers behind such gates in shift mode (its
       register table lists them with their clock arrivals), so shift hold
       at the gated flops is judged there, at SS, TT and FF. The constraints
       are unchanged. At release 1.2 we found that the fault is OpenSTA's
       alone: the flow's layout tool passes both edges through such a gate.
       Each level now has a stage after routing that times shift mode with
       its own constraints and repairs hold, and the final report stops if
       a register sees no rising clock edge.
     - Sign-off of the top, shift mode at SS and FF, hold met at every scan
       input; the flow's shift report, seen to fail on constraints that
       disable the gates (run record Clock gates, hold cells and the top's
       clock tree)
   * - 20
     - One window at the middle of the spine would drive gates beside tiles
       0 and 7, about 550 um away, in less than a cycle: the ICG's clock
       arrives a subtree earlier than its flops, and the ICG wants 55 ps of
       setup at SS.
     - medium
     - Each enable comes from flops beside its gate. The readout pin
       registers and the far pair stages start from their own tiles' select
       flops in the spine. The table bus stages and the spine payload load on
       the write flags of the stage before them, which sit beside them and
       mark exactly the edges on which the payload changes. Only the near
       pair stages, the middle and the word start from ``read_issue``, at
       most two tiles from the middle.
     - Gated-clock checks at every gate in sign-off of the top, SS and FF
   * - 21
     - The mean clock arrival that port budgets and the tiles' clock
       alignment count from includes the gated flops. If gated leaves arrive
       later than free ones, each tile's clock follows them and the stream
       paths into the tiles lose hold.
     - medium
     - No limit was set before the layout of release 1.1. At release 1.2
       the bound is a mean within 10 ps of the free registers' and a latest
       within 25 ps, at SS and FF. The hold cells that release 1.1 added
       came from the scan order and from hold padding before routing, not
       from late gated leaves (their means lay within the free range), and
       both were fixed. Release 1.2's routed top missed the bound at SS
       (+15.8 ps), since the tree builder's balance through the gates does
       not survive routing. From release 1.3 the routed repair stage
       balances the gates on the open tools' extraction, and the release run
       at commit 9786a8c meets the bound at both corners (worst mean -9.3 ps
       at SS and -9.8 ps at FF, latest +18.5 ps). Closed.
     - The release targets (gated leaves, tile insertion and alignment),
       port skew in sign-off, flat timing of both levels, and the run record
       Clock gates, hold cells and the top's clock tree
   * - 22
     - The saving was estimated at 12.8 mW against 12.1 mW needed, while two
       sign-off runs of similar layouts gave 184.1 and 190.1 mW.
     - medium
     - The first layout is judged by sign-off's own power check before more
       is gated. Power by unit and class is recorded before and after.
     - Run record Power by unit and class
   * - 23
     - The rule that a closed gate holds what the ungated register would
       load does not give equal register states from the first reset on:
       before the first reset a closed readout gate keeps power-up values
       that the frozen design flushes, and ``prep_*`` (no reset) can load
       them and keep them through the reset.
     - medium
     - Equality is claimed at the ports only. Every enable includes the reset
       and holds for the stage depth after it, and the lockstep simulation
       compares the frozen and new RTL at every port from a random start.
     - The lockstep runs (``make lockstep``)
   * - 24
     - The gate assertions compare with ``==``, so in the four-state
       simulator a stage that holds X after reset fails them until its first
       load.
     - medium
     - The assertions compare with ``===`` and wait 16 edges after time 0,
       as the design's other checks do.
     - The power-virus probe (``make virus-duty``) and ``make reset-x``, both
       in the four-state simulator
   * - 25
     - A flop with a synchronous reset behind a gate that opens on its load
       condition alone never sees the reset edge (``m_axis_ctx_tlast``).
     - low
     - No flop with a reset is gated. The output data register and TLAST
       stay on the free clock.
     - ``make reset-x``
   * - 26
     - The lane argument said that ``head_recip``, ``head_bias`` and
       ``head_zero`` are constant outside the lane window. They load 28
       cycles after the sum request, after the window has closed.
     - low
     - The lanes hold anyway: with a zero word every row of the product is
       zero and the packed beat is zero, whatever r is. The comment says so.
     - The normalizer's gate assertions in every bench run
   * - 27
     - The plan gave delay buffers to the outer taps only, on the ground that
       the middle taps carry the central units and the gates. Gated
       registers also sit beside the outer tiles, and a tap beside tile 2 or
       5 that came out 100 ps early at SS would have had nothing to trim it.
     - high
     - Every tap but the latest gets delay buffers, chosen for both corners,
       on placement estimates and again on the routed layout. Gates have
       taps of their own, evened out with the rest.
     - Release run: the tree stage's and the routed repair's tap lines, and
       the free registers' spread in ``make targets`` at SS and FF
   * - 28
     - A tile's clock can only be made later, and its insertion scales
       1.71 times between the corners while delay buffers scale about 1.8
       times, so one setting may leave a tile early at FF.
     - medium
     - Feeding the tile drivers one level higher was tried and made every
       register about 50 ps later (four more loads and 440 um more wire on
       each branch net), so the drivers stay on the pair nets. The tiles
       come out early at both corners, and their delay buffers are set for
       both corners on the routed layout. The alignment check in ``make
       signoff`` bounds what is left.
     - Release run: ``make targets`` (tiles' insertion against the top's
       registers at SS and FF), flat timing
   * - 29
     - The trunk's north and south halves part at 584.3 um, inside the band
       of central units, so two flops at 580 and 590 um share only the port
       and the root, which costs about 38 ps of setup at SS and 23 ps of
       hold at FF on paths between them.
     - medium
     - None in the structure: the release-1.3 tree also parted at the middle
       channel at its first level. Sign-off and flat timing time these paths
       with their real common path, and hold repair covers them.
     - Release run: both sign-offs, flat timing, and ``make
       repair-buffers`` (hold cells by class)
   * - 30
     - The plan counted shift hops between gates' subtrees but not those
       between taps, which share only the top of the trunk and lose up to
       23 ps of common-path credit at FF each.
     - low
     - Hops between taps were counted on the placed chains (304 at the
       release-1.3 placement). Chains cut in bands along the spine took
       them to 194, but the chain from the southern tile to a northern band
       then failed setup through its lockup latch, so the columns stay
       (run record The top's clock trunk).
     - Release run: scan shift through every chain, ``make repair-buffers``
   * - 31
     - ``axil_clk`` was aligned at SS only, and would arrive about 25 ps
       early at FF.
     - low
     - The routed repair stage sets the chain at the ``axil_clk`` root to
       the length that brings it nearest at SS and FF alike, and ``make
       signoff`` checks the alignment at both corners.
     - Release run: ``make targets`` (``axil_clk`` against its partners)
   * - 32
     - The plan's reason for a wide trunk rule (the wire carries most of a
       stage's delay) was wrong: at 147 um the wire is about a third of a
       52 ps stage.
     - low
     - The rule is gone: the router draws such wires at the least width in
       this kit, so it had no effect. The routed trunk's stage delays are
       in the run record The top's clock trunk.
     - Release run: the top's final DEF (trunk nets without a rule)
   * - 33
     - With the taps 21 ps apart after the routed trim (a trial), a local
       tree has 4 ps left of the free registers' 25 ps bound, and delay
       buffers scale about 1.8 times between the corners where the routed
       growth, mostly wire, scales about 1.1 times, so whole buffers cannot
       close the gap at both corners.
     - high
     - The routed trim may add one buffer of another cell from the taps'
       chains to the whole buffers, chosen for both corners; the next trial
       put the taps within 16 ps at SS and 14 ps at FF, and the free
       registers within 22.4 and 18.7 ps. ``make signoff`` checks the
       spread at both corners.
     - Release run: ``make targets`` (free registers at SS and FF)
   * - 34
     - A tile that comes out late cannot be matched, since only delay can
       be added; the document gives the tile's insertion at SS as 191.8 ps
       (timing view), 223 ps (its sign-off table) and 125 to 182 ps (an
       earlier extraction).
     - medium
     - The alignment uses the timing view's insertion (191.8 ps at SS,
       112.3 ps at FF), as the top's timing does. The other two figures come
       from other measures and layouts and were not reconciled here. In the
       trials the tiles came out within 8 ps of their neighbours at both
       corners, so the taps are not made to wait for them.
     - Release run: ``make targets`` (tiles' insertion), flat timing
   * - 35
     - A shift hop from a gated register into a free one in the same
       stretch has no lockup latch, and at FF its clock paths part at the
       pair net, so the hop needs hold cells.
     - low
     - None in the structure: lockup latches stay where a chain changes
       clock tree (tiles, ``axil_clk``), and hold repair covers the about
       100 hops between gates' subtrees and the free registers. The scan
       paragraph now says where the paths part.
     - Release run: scan shift through every chain, shift-mode sign-off,
       ``make repair-buffers`` (scan class)
   * - 36
     - The document said that every enable comes from flops beside its
       gate, but the gates now stand among their registers, and an enable
       has the cycle less the gate's lead (about 525 ps at SS), not a whole
       cycle, over up to about 500 um.
     - low
     - The wording is corrected. Sign-off times the enables at SS with
       their real wires.
     - Release run: the top's sign-off (setup at SS)
   * - 37
     - A gate tap drives its quarter's gates directly and no tool buffers
       that net: with the 32 softmax gates at their registers, the slew at
       their clock pins comes to 86 ps at SS and 63 ps at TT by hand (no
       wire resistance), over sign-off's 60 ps at TT.
     - high
     - Confirmed on the flow's estimates (101 ps at SS). Each gate now moves
       to within 12 um of its gate tap (GATE_TAP_REACH), which shortens the
       tap's net; the worst gate clock pin came to 53 ps at SS on
       estimates.
     - Release run: the tile's sign-off (clocks, electrical)
   * - 38
     - Gates are evened only through their tap's mean: a gate of 22 flops
       (one level of buffers below it) and one of 128 (three) on one tap lie
       about 30 ps apart, and nothing balances gates again on the routed
       tile.
     - high
     - Each gate is evened at the tree stage (a late gate takes a larger
       cell and then loses the tree builder's root buffer, an early one
       delay buffers), and again on the routed layout in rounds on the open
       tools' extraction (``flow/atu_tile/route_eco.tcl``). ``make signoff``
       checks the tile's gates at SS and FF.
     - Release run: ``make targets`` (tile gates at SS and FF)
   * - 39
     - The free registers hang from four trees evened by their means alone,
       against the 25 ps bound; release 1.4's single tree had 28 ps of skew.
     - medium
     - No change to the structure; ``make signoff`` now checks the tile's
       free registers at both corners. Release 1.4's free registers alone
       spread 13.8 ps at SS.
     - Release run: ``make targets`` (tile free registers)
   * - 40
     - The readout register and the table inputs are port registers, now
       gated, and the table gate's enable comes from pins; the documents
       said port registers are not gated and enables come from flops.
     - medium
     - The documents now say which port registers are gated; the rule that
       port registers are not gated stays the top's. Sign-off's check that
       the port registers lie within 30 ps of the mean passed on a trial
       layout with these gates (clocks 10 of 10), and the table gate's
       enable path is timed at SS.
     - Release run: the tile's sign-off (clocks, slack); flat timing
   * - 41
     - The tile's chains are stitched by rows across gates: about half the
       shift hops cross between trees that now share only the root, which
       needs shift hold cells in a tile at 73% of its rows.
     - low
     - None in the structure; shift hold is repaired like any other.
     - Release run: scan shift, the tile's shift-mode sign-off, the tile's
       hold cell count
   * - 42
     - The free taps wait for the gated registers, so the tile's insertion
       may rise by about 40 ps at SS, and the top's tile alignment then
       changes.
     - medium
     - The gate taps are evened to their own mean and take no delay; the
       tile's insertion came out lower than release 1.4's. The top's tile
       alignment runs as before.
     - Release run: ``make targets`` (tile insertion, alignment), flat
       timing
   * - 43
     - IR drop: sixteen accumulator gates each start a tree with a BUFx12f
       where hot spot T1 sat, leaves of 40 flops switch about three times
       the current of the old leaves, and the BUFx16f trunk drivers and tap
       delay buffers are not spread; the document said the large buffers
       move a strap pitch apart, where the script moves them 2.7 um.
     - medium
     - The trunk drivers and delay buffers take the clock buffers' padding;
       the text now says 2.7 um. The risk was real: the release-1.5 run read
       the tile's VSS drop at 0.436% against its 0.4% share, at the gate tap
       ``clk_trunk_nw0_gates`` (pending row ``tile_ir``).
     - Release run: IR of each tile instance; the hot-spot search
       (``scripts/ir_map.py``) on the tile's sign-off IR run
   * - 44
     - The tap evening neither fails nor reports a tap that it leaves
       outside its tolerance, and it runs before the moved gates and trunk
       drivers are legalized.
     - low
     - It prints each tap's mean before and after against the target, and
       the release checks judge the outcome on sign-off's parasitics; it is
       not made to fail, since the routed stage trims the gates again.
     - Release run: ``make targets``
   * - 45
     - The specification said every gate has an assertion, and that no gate
       changes a pin's behaviour; after scan shift without a reset the
       readout register holds a shifted word that the ungated register would
       have cleared.
     - low
     - The wording is corrected: the readout and table-input gates have
       assertions, and both resets are applied after scan shift, as the
       integration notes require.
     - Release run: bench runs with the gate assertions
   * - 46
     - A mutant that drops reset from the readout enable shows only from an
       unknown or nonzero start state.
     - low
     - A known fault ``readout_reset`` joins the lockstep faults.
     - ``make lockstep-fault``: 5 of 5 faults seen, readout_reset from a
       random start state
   * - 47
     - The RTL changes after the freeze with no entry in the freeze record;
       the tile's flop count named no run; the root's input slew is 62 ps at
       SS behind the constraints' BUFx2 driving cell.
     - low
     - The run record RTL freeze lists the change; the count comes from the
       release run's layout. The driving cell models the spine's buffer; the
       top drives the pin from a BUFx6f.
     - Release run: the tile's sign-off (clocks)
   * - 48
     - ``B`` followed ``eev`` alone, so a token with a value scale 32 times the
       others' and almost no weight raised ``B`` by 5 and cost every later
       token 5 bits. Over 1,600 heads of 64 tokens the worst error was 3.3%
       of the weighted full scale (0.40% with ``B`` fixed at the first
       token), and 26.8% at 1,024 times.
     - high
     - ``B`` follows ``p * vs``: a token with ``xi`` < 17 raises it to
       ``eev - xi``, from 1 at the job's start. The review's model then gives
       0.35% and 0.52% on those cases.
     - Bench run +test=value_scale, bit-exact and within 1% of the weighted
       full scale; its job with token 0 at 1,024 times the others' value
       scale bit-exact against the model: pass at commit da2b80f
   * - 49
     - Tokens whose ``p * vs`` lie about 2^10 below the job's largest keep
       2 bits or fewer each, so a job whose token 0 has a value scale 1,024
       times the others' was off by 21.6% of the weighted full scale (40.7%
       before the change).
     - medium
     - None in the arithmetic: more bits need a wider ``w`` and 36-bit
       accumulators. The specification's Value scale and Accuracy against
       double precision state the limit; with row 48's rule the reference
       model reads 0.13% to 6.6% on such jobs.
     - The reference model's accuracy measurement (Verification plan,
       Measured tightness)
   * - 50
     - The width of ``d + r`` was not stated. It reaches 93, and carried in
       the 6 bits of ``d`` a shift of 64 wraps to 0.
     - low
     - The accumulators shift by ``min(d + r, 31)``, which is exact for a
       32-bit arithmetic shift.
     - Bench runs, bit-exact against the model: pass at commit da2b80f
   * - 51
     - A value TLAST on beat 0 of a token above ``B``: the text did not say
       whether the dropped token raises ``B``.
     - low
     - It does not; only a token that the job adds raises ``B``.
     - Bench run +test=stream_errors (value TLAST on beat 0), bit-exact:
       pass at commit da2b80f; whether its dropped tokens lie above ``B``
       was not counted
   * - 52
     - The value path's checks counted every half shift as a correction, so a
       raise on token 3 would fire "beat 0 added before its block's
       correction", and a raise on token 16b-1 could hide a lost correction.
     - low
     - The checks count correction shifts alone, beside the raise.
     - Bench runs with the value path's assertions: pass at commit da2b80f
   * - 53
     - The verification plan's bound still described a floored ``w``, the
       clamp at 65,535 and one ``B``.
     - low
     - Its derivation takes ``w`` rounded half up, the final ``B``, and the
       raises with the corrections; the clamp condition goes.
     - Bench run +test=random against double precision: pass at commit
       da2b80f
