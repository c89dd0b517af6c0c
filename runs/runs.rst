Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold
are at the slow corner (hold at the fast corner once the clock tree is in),
with 5% derates and the specification's uncertainty. Before the clock tree,
clocks are ideal. Overflow comes from global routing and the DRC count from
detailed routing.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2 cells / rows)
     - Record
   * - 2725909
     - atu_tile
     - placement
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 6,228 / 9,855 (63.2%)
     - tile_outline
   * - 54dcdc8
     - atu_tile
     - placement
     - +52.8
     - 0
     - -9.4
     - n/a
     - n/a
     - 6,253 / 8,967 (69.7%)
     - tile_outline
   * - f386abc (top RTL), 54dcdc8 (tile)
     - atu_top
     - placement
     - -73.4
     - -5,468
     - -5.4
     - n/a
     - n/a
     - not read
     - top_timing
   * - 7ff968c
     - atu_top
     - placement
     - +14.9
     - 0
     - -5.4
     - n/a
     - n/a
     - 87,762 incl. tiles (87%)
     - top_timing
   * - 9073ccc
     - atu_tile
     - sign-off (GDS)
     - +28.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,531 / 8,967 (73.3%)
     - tile_signoff
   * - study on the placement of build/top_route2
     - atu_top
     - global route
     - -79.9
     - -5,647
     - +6.3
     - 35 tracks
     - n/a
     - not read
     - top_routing
   * - 3f478ed
     - atu_top
     - global route
     - 0.0
     - 0
     - +9.3
     - 10 gcell edges
     - n/a
     - 88,098 incl. tiles (75%)
     - top_closure
   * - 3f478ed
     - atu_top
     - routed, repaired on extraction (sign-off timing)
     - 0.0
     - 0
     - +8.9 (FF)
     - n/a
     - 0
     - 91,461 cells, 75% of the spine rows
     - top_closure
   * - 140d033
     - atu_top
     - sign-off (GDS), SIGNOFF PASS
     - 0.0 (latch)
     - 0
     - +9.2 (FF)
     - n/a
     - 0
     - 88,933 cells, 12,254 um2 in the spine rows
     - top_signoff
   * - 7371a4b
     - atu_tile
     - release run, SIGNOFF PASS
     - +33.5
     - 0
     - +9.2 (FF)
     - n/a
     - 0
     - 42,691 cells, 73.28% of the rows
     - release
   * - 7371a4b
     - atu_top
     - release run, SIGNOFF PASS; one release target missed
     - +6.9
     - 0
     - +11.6 (FF)
     - n/a
     - 0
     - 80,816 cells, 11,652 um2 in the spine rows
     - release
   * - b119337
     - atu_tile
     - release run, SIGNOFF PASS
     - +33.5
     - 0
     - +9.2 (FF)
     - n/a
     - 0
     - 42,691 cells
     - release
   * - b119337
     - atu_top
     - release run, SIGNOFF PASS, every project check passed
     - +6.4
     - 0
     - +11.6 (FF)
     - n/a
     - 0
     - 80,803 cells
     - release
   * - 444326a
     - atu_top
     - first layout with the clock gates; SIGNOFF FAIL on the RTL check
       (arrays written on several gated clocks), the levels and record
       checks (no tile run beside it) and the pending power row
     - +5.3
     - 0
     - +6.6 (FF)
     - n/a
     - 0
     - 88,065 cells, top's own power 24.9 mW
     - Power by unit and class
   * - b8a69c7
     - atu_tile
     - release run 1.1, SIGNOFF PASS (layout of release 1.0)
     - +33.5
     - 0
     - +9.2 (FF)
     - n/a
     - 0
     - 42,691 cells
     - release
   * - b8a69c7
     - atu_top
     - release run 1.1, SIGNOFF PASS, every project check passed
     - 0.0 (+18.5 between edge-triggered registers)
     - 0
     - +8.7 (FF)
     - n/a
     - 0
     - 83,884 cells, unit 167.0 mW
     - release
   * - e1e47dc
     - atu_top
     - release run: SIGNOFF PASS; the scan check could not read the new
       chain report (fixed in a54b524) and the gated registers missed their
       bound at SS
     - 0.0 (+24.8 between edge-triggered registers)
     - 0
     - +11.8 (FF)
     - n/a
     - 0
     - 84,341 cells, 10,175 hold cells, unit 167.5 mW
     - Clock gates, hold cells and the top's clock tree
   * - 7327c7c
     - atu_top
     - release run stopped in sign-off: clock gates sized on the routed
       layout; the gated registers at -10.1 ps (SS), 11,680 hold cells;
       reverted
     - not read
     - not read
     - +16.4 (FF, the flow's own)
     - n/a
     - 0
     - 36,318 repair buffers
     - Clock gates, hold cells and the top's clock tree
   * - 618fecb
     - atu_tile
     - release run 1.2, SIGNOFF PASS (layout of release 1.0)
     - +33.5
     - 0
     - +9.2 (FF)
     - n/a
     - 0
     - 42,691 cells
     - release
   * - 618fecb
     - atu_top
     - release run 1.2, SIGNOFF PASS; 28 of 30 lines, the gated registers'
       bound missed at SS
     - 0.0 (+24.8 between edge-triggered registers)
     - 0
     - +11.8 (FF)
     - n/a
     - 0
     - 84,341 cells, unit 167.5 mW
     - release
   * - b39d0e2 with the chains stitched after the last global placement
       (trial)
     - atu_top
     - placement
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 14,319 buffers added by setup repair (13,539 at b39d0e2)
     - Top repair buffers
   * - b39d0e2 with a placement margin of 50 ps (trial)
     - atu_top
     - routed, the flow's own report
     - 0.0
     - 0
     - +17.0 (FF, the flow's own)
     - n/a
     - 0
     - 33,758 repair buffers, 9,192 for hold
     - Top repair buffers
   * - 8dbc79e (trial)
     - atu_top
     - routed, sign-off parasitics and slack
     - 0.0
     - 0
     - +5.5 (FF)
     - n/a
     - 0
     - 27,687 repair buffers, 10,025 for hold; gated registers +41.5 /
       +34.8 ps (SS / FF)
     - Top repair buffers; Clock gates, hold cells and the top's clock tree
   * - 8dbc79e with the tree built on estimates from the extraction rules
       (trial)
     - atu_top
     - routed, sign-off parasitics and slack
     - +1.8
     - 0
     - +16.3 (FF)
     - n/a
     - 0
     - 29,857 repair buffers, 12,331 for hold; gated registers -21.8 to
       +22.9 ps at SS
     - Clock gates, hold cells and the top's clock tree
   * - 8dbc79e with the gates balanced after routing, three variants
       (trials)
     - atu_top
     - routed, sign-off parasitics and slack
     - 0.0
     - 0
     - +6.5 to +7.3 (FF)
     - n/a
     - 0
     - 28,622 to 29,384 repair buffers, 10,952 to 11,715 for hold; see the
       record's table
     - Clock gates, hold cells and the top's clock tree
   * - 9786a8c (trial, the release's layout)
     - atu_top
     - routed, sign-off parasitics and slack
     - 0.0
     - 0
     - +6.0 (FF)
     - n/a
     - 0
     - 28,605 repair buffers, 10,945 for hold; gated registers -9.3 / -9.8
       ps (SS / FF)
     - Clock gates, hold cells and the top's clock tree
   * - 9786a8c with the clk trunk, trials 2 to 5 (working trees)
     - atu_top
     - routed, the open tools' extraction and the flow's final report
     - +11.5 to -56.4
     - 0 to n/a
     - +15.5 to +16.7 (FF)
     - n/a
     - 0
     - free registers 506 to 577 ps at SS, 31.6 to 59.0 ps apart; see the
       record's table
     - The top's clock trunk
   * - 9786a8c with the clk trunk as committed at 4acee93 (trial 7,
       working tree)
     - atu_top
     - routed, the open tools' extraction and the flow's final report
     - 0.0
     - 0
     - +18.6 (FF)
     - n/a
     - 0
     - free registers 545.1 ps at SS (19.6 apart), 355.8 ps at FF (18.8);
       gated registers -8.1 / -9.8 ps; SLVT 4.9% of the top's cells
     - The top's clock trunk
   * - b6dcf29 with the tile's clock trunk, trials (working trees, before
       d1000b9)
     - atu_tile
     - routed, the flow's final report and the release check's clock
       sessions on the flow's extraction
     - +14.9 to +34.2
     - 0
     - +6.6 to +8.6 (FF)
     - n/a
     - 0
     - insertion 172.4 to 230.6 ps at SS (view); see the record's table
     - Tile clock tree and gates
   * - b6dcf29 to 931c79c, the top on the new tile (working trees)
     - atu_top
     - routed, the flow's final report
     - +21.2 to -72.2
     - 0 to n/a
     - +4.1 to +17.4 (FF)
     - n/a
     - 0
     - 5,180 to 8,689 hold cells; see the record's second table
     - Tile clock tree and gates
   * - c96bb5e (release 1.5 run, stopped)
     - atu_tile
     - signed, every check but IR passed
     - +29.0
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 6,520 um2 cells; VSS drop 0.436% of 0.4%; 17.211 mW
     - Release runs
   * - 7112764 with the new shift constraints, no guard stage (working
       tree, from the baseline's routed repair)
     - atu_top
     - routed, the flow's final report and sign-off's slack check
     - 0.0
     - 0
     - +4.2 (FF, sign-off; 12.9 in the flow)
     - n/a
     - 0
     - 86,936 um2 cells; the shift stage adds no cells (4,626 before)
     - Shift-mode hold on the stream inputs
   * - da2b80f (release 1.6's RTL, working tree)
     - atu_tile
     - clock tree stage, stopped (DPL-0033: the trunk driver
       ``clk_trunk_se1_gates`` stood on a tap cell)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trunk drivers now skip rows with a fixed cell (commit 785ce4a)
     - Release runs
   * - da2b80f with 785ce4a (working tree)
     - atu_tile
     - routed, the flow's final report
     - +23.3
     - 0
     - +9.2 (FF)
     - n/a
     - 0
     - 6,549 um2 cells; sign-off's IR check 0.373% (VSS)
     - Release runs
   * - da2b80f with 785ce4a (working tree)
     - atu_top
     - routed, the flow's final report and sign-off's slack check
     - 0.0
     - 0
     - +7.5 (FF; 5.4 in sign-off)
     - n/a
     - 0
     - 86,793 um2 cells; the shift stage added no cells with the old shift
       constraints
     - Release runs
   * - 0fc7fa7 (release 1.6 run, first)
     - atu_top
     - signed, every check but the gate-level bench (reset_both's scan shift)
     - 0.0
     - 0
     - +5.4 (FF)
     - n/a
     - 0
     - 11,227 um2 cells; 6,425 hold cells; 162.087 mW for the unit
     - Release runs
   * - 9c3e579 (release 1.6 run)
     - atu_tile
     - signed
     - +30.1
     - 0
     - +8.8 (FF)
     - n/a
     - 0
     - 6,506 um2 cells; IR 0.373%; 17.088 mW
     - Release runs
   * - 9c3e579 (release 1.6 run)
     - atu_top
     - signed; six release lines over (IR per tile instance, four clock
       bounds, their summary line)
     - 0.0
     - 0
     - +5.4 (FF)
     - n/a
     - 0
     - 11,227 um2 cells; 6,425 hold cells; 162.087 mW for the unit
     - Release runs
