Top timing closure
==================

The run record Top global routing left the top at global routing with 35
tracks of overflow and setup missing by 80 ps. This record takes it from
there to a routed top whose own timing signs off. The first step was a
study on that run's placement; the others are the flow's own stages at the
commits named.

Where the time went
-------------------

The layout tool's list of failing paths (``report_failing_paths``) on the
old global route split each miss into logic, buffers, wire and skew. The
broadcasts from the central units to the tiles' spine registers were the
clearest case. ``u_sequencer.key_beat`` to ``g_tile[1].u_spine.key_beat``
runs 406 um through nine BUFx3 and took 540 ps of buffers, about 1,500 ps a
millimetre, where the tool's best wire for that distance takes 127 ps::

    register                    slack  skew   buffer  wire  distance  per_mm  best_per_mm
    g_tile[1].u_spine.key_beat  -47.1  -82.0  540.0   81.4  405.93    1526.7  312.8
    g_tile[7].u_spine.tile_rst_n -47.4 -59.8  555.3   76.1  271.82    2185.3  313.0
    u_query_quant.head_emax     -80.4  -53.0  100.0   46.9  99.18     (590.7 ps of logic)

The repeaters came from slew repair at placement, where these paths met
timing with ideal clocks, and setup repair at the later stages, at default
effort and with threshold swaps barred, did not rebuild them. The skew
column is mostly the 5% derates on the clock paths, which count on the part
of the tree that launch and capture do not share. The quantizer path was
plain logic: an 8-way exponent maximum and its merge with the running
maximum in one cycle.

Fixes
-----

* Repair at the top runs at high effort with threshold swaps allowed
  (``REPAIR_EFFORT``, ``VT_SWAP``), and setup repair at placement aims for
  80 ps (``PLACE_SETUP_MARGIN``), which stands for the tree's skew and
  derates that placement cannot see. The tile keeps its settings.
* The quantizer takes each beat's largest exponent between the port register
  and the stage (commit fd34bdd), with no change of latency.
* ``clk`` enters at the middle channel on the west edge, so the tree's trunk
  is half as long. Port budgets count from the mean arrival, and the derates
  of a port path apply to the whole latency, so a shorter tree costs ports
  less.
* The query and context handshake pins moved to the middle east channel,
  nearest the sequencer and the normalizer.
* Lockup latches behind a tile take the net of that tile's clock pin after
  the tree is built. The tree had balanced them to the spine's flops, about
  290 ps after the tile's pin, so the half-cycle path into the next tile's
  ``scan_in`` had 4.8 ps too little.
* Top scan chains take the ``axil_clk`` flops before the ``clk`` flops, so no
  chain ends on an ``axil_clk`` flop. In functional mode the scan outputs had
  15 hold buffers each behind such flops and missed setup by 78 ps.
* A stage of repair on extracted parasitics (``flow/route_eco.tcl``, on when
  a level sets ``ROUTE_ECO``) follows detailed routing. The layout tool
  repairs, routes again and extracts again, and keeps a round only if it
  gains.

Results
-------

Setup is at the slow corner and hold at the fast corner, both with 5%
derates and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Congestion
   * - Old flow (``build/top_route2``)
     - global route
     - -79.9 / -5,647
     - +6.3
     - 35 tracks over
   * - Study: high effort, swaps, 80 ps at placement, on the same placement
     - global route
     - -13.8 / -18.5
     - +9.2
     - not read
   * - All fixes but the lockup latches
     - global route
     - -4.8 / -4.8
     - +7.5
     - 16 gcell edges
   * - Commit 3f478ed
     - global route
     - 0.0 / 0
     - +9.3
     - 10 gcell edges, 1% of the die over 100%
   * - Commit 3f478ed
     - detailed route
     - not read
     - not read
     - 0 violations in 18 s
   * - Commit 3f478ed, repair on extraction
     - routed, extracted by the layout tool
     - 0.0 / 0
     - +6.2, then +9.1
     - 1,434 pins at slew or load limits, then 0

The sign-off command's timing checks on that layout (``signoff run
signoff/atu_top.toml --only slack,clocks,electrical``, tiles by their final
Liberty views) passed slack (36 of 36 items) and electrical (13 of 13). The
worst functional setup slack is 0 ps at a lockup latch's D pin, where the
latch borrows time as designed, and the worst hold slack is +8.9 ps at the
fast corner, on a scan input of the normalizer.

The top has 91,461 logic cells after routing (7.0% SLVT, 10.3% LVT) and 75% of
its spine rows in use. About 42,000 of them are buffers: 17,754 from hold
repair, 13,573 from setup repair, 8,866 from slew repair, 2,452 at the input
ports and 1,438 for wire length.

Not done or not understood
--------------------------

* The flow's own report after fillers (``reports/6_final``) still reads hold
  at -45.1 ps on ``u_status`` to ``u_axil_regs.s_axil_rdata``, where the
  repair stage read +9.1 ps and sign-off +8.9 ps on the same wires. That
  report extracts once and times both corners on the one set of
  parasitics, and its hold paths print delays that look like the fast
  corner under the slow corner's name. We did not find the cause; the
  sign-off figure stands.
* 17,754 hold buffers is many. Most sit on port and tile-boundary paths,
  where the input budget's minimum of 0 ps counts from the mean arrival with
  the derates on the whole clock latency. Delay cells or a hold budget were
  not tried.
* The ``axil_clk`` delay chain is balanced at the slow corner. At the fast
  corner the chain of BUFx4 and the wire-heavy ``clk`` tree scale
  differently, and hold repair pays for it on the crossing paths.
