Power by unit and class, releases 1.0 and 1.1
=============================================

Release 1.0 signed off at 184.1 mW at power-virus activity and the typical
corner, against the goal of 172 mW for the unit with its eight tiles. Before
any change for that goal we split the power of the release layouts by unit
and by class of cell, at both levels: once at the power-virus activity that
sign-off used, and once at the bench's sustained workload. These tables were
the starting point of release 1.1, and the columns headed 1.1 give the same
split of the release-1.1 build.

Release 1.1 gates the clocks of the top's units that hold still while keys
and values stream (Granite-ATU floorplan, clocking and power grid, section
Clocks). Sign-off's power check of its release run (``make signoff`` from a
clean checkout of commit b8a69c7) gives the unit 167.0 mW at power-virus
activity, against 184.1 mW at release 1.0 and the goal of 172.0 mW. The top's
own cells went from 41.9 to 24.8 mW: the flops from 25.7 to 13.5 mW, the clock
tree from 9.6 to 5.5 mW, with 53 clock gates at 0.02 mW. The tile did not
change. At the sustained workload the unit went from 157.5 to 140.9 mW.

The idle flops of the gated units now cost almost nothing (the readout chain
5.20 to 0.06 mW, the normalizer 3.88 to 0.40 mW, the spines 2.36 to 0.22 mW,
the table builder 1.66 to 0.03 mW). The top holds 83,884 placed cells
against 80,803, since hold repair put in 14,048 cells against 10,958: 5,773
on the key and value ports (7,362 before), 4,818 on scan paths (1,338) and
2,329 between spine registers (441). These are hops from free flops into
gated flops, on the chains and on the table and readout paths, which
suggests that the leaves behind the gates come later than the free ones
(run record Top repair buffers). The hold
cells still take less power than before (1.94 against 2.24 mW at virus
activity), because fewer of them sit on the key and value ports, whose bits
invert on every beat. The 1.1 figures come from ``make power-split`` in the
release run and ``make power-sustained`` in the same clone afterwards.

Runs
----

The virus figures are sign-off's own, from the release run at commit
b119337 (run record Release runs, second run). Its power check writes a
table of every instance (``build/signoff/LEVEL/power/instances.tsv``) at TT,
on the activity of its power-virus run from 100.913 ns to 13,806.035 ns.

The sustained figures come from our own analysis of the same layouts, run
at commit 60c5b96 with ``scripts/power_split.py``, ``scripts/power.mk`` and
``tools/power.mk`` not yet committed. The tables below come from
``make power-split`` and ``make power-sustained`` in ``build/power``. A
repeat from an empty folder::

    make -j2 power-split power-sustained POWER_DIR=build/power/rerun SIM_THREADS=3

took 18 minutes and gave the same SAIF file, byte for byte, and the same
tables. Nearly all of that time is the simulator's counting run on three
threads (17 minutes). ``power-split`` alone takes 6 s with the census of
repair buffers, the whole gate-level run that finds the window 8 s, and the
eleven analysis sessions 28 s on four jobs.

Method
------

Units
   The netlists are flat, so a cell belongs to the first level of its name
   (``u_normalize.product[3][7]$_DFF_P_`` to ``u_normalize``). Generate
   blocks are folded over their index, so the top's eight
   ``g_tile[N].u_spine`` and ``g_tile[N].u_kv_ingress`` and a tile's four
   ``g_lane[N].u_lane`` count as one unit each. Cells whose names carry no
   hierarchy make up "(no hierarchy)": clock tree and repair buffers, and the
   gates that synthesis and restructuring left at the top of the netlist.
   Fillers, taps and decaps are counted by class only.

Classes
   Flops with the lockup latches, clock gates (ICG) and fillers, taps and
   decaps are known by their cell. The clock tree is every other cell that
   drives a clock in sign-off's clock listing of the same layout
   (``power/clocks.log``). Repair buffers are known by the names that repair
   gives them, as in the census of repair buffers (run record Top repair
   buffers): ``hold``, then ``input`` and ``output`` at the ports, then
   ``rebuffer``, ``load_slew``, ``max_length``, ``split`` and ``wire`` for
   setup, slew and capacitance. The top's hold buffers are also sorted by the
   class of their chain, with the census's own rules. Everything else is
   other logic.

Idle flops
   A flop is idle when its output had an activity of exactly 0 over the
   window, in sign-off's activity file for the virus and in our own analysis
   for the sustained run. These are the candidates for clock gating. A
   register idle in the window can still work outside it: the readout and
   the normalizer run after the last value beat.

Sustained activity
   The bench runs ``+test=sustained`` (2 lanes, 4.0239 cycles a token,
   ``BENCH PASS``) on the gate netlists of both levels, as ``make ir-tiles``
   does for the virus. The window runs from the job's first key beat to its
   last value beat, the interval of the bench's cycles-per-token figure.
   The bench prints no times for this test, so the whole run adds a second
   root module that prints the bench's own ``key_first_ns`` and
   ``value_last_ns`` at the end. The window was 101.747 ns to 6,974.741 ns.
   A second run counts the toggles under ``atu_tb.dut`` over exactly that
   window into a SAIF file.

Sustained power
   One session for the top and one for each tile instance reads the routed
   database, the TT libraries, sign-off's ``parasitics/TT.spef`` and the
   functional constraints with propagated clocks, and the SAIF file under
   ``atu_tb/dut`` or ``atu_tb/dut/u_tile_N``. Every tile instance thus gets
   its own activity from the one top-level run. Each session writes a table
   in the columns of sign-off's and the activity of every cell output.

Checks
   ``scripts/power_split.py`` fails on a missing file, an unparsed line, a
   flop without output activity, or a total more than 0.1 mW from the run's
   own figure. For the virus, the sums must meet sign-off's ``report.json``
   at both levels: the tile's ``power_mw``, the top's ``macro_power_mw`` as
   eight times the tile, the top's ``power_mw`` and its internal, switching
   and leakage parts, and ``clock_power_mw`` and ``sequential_power_mw`` at
   each level against clock tree with clock gates, and flops. All ten agree
   to 0.0001 mW. For the sustained run, each session's sum must meet the
   total of its own power report, and at least 98% of its signal pins must
   take their activity from the SAIF file (all had 100%).

The check was seen to fail on two bad copies of the tile's table::

    power_split: FAIL: build/power/bad/cut_line.tsv:5000: unparsed line: 'FILLER_168_1081\tFILL'
    power_split: FAIL: tile (build/signoff/atu_tile/report.json): 17.4487 mW here against 17.7722 mW reported, more than 0.1 mW apart; ...

The second copy had lost its 20 cells of the most power (0.323 mW).

Unit
----

.. list-table:: Power of the unit (mW)
   :header-rows: 1

   * - Part
     - Virus 1.0
     - Virus 1.1
     - Sustained 1.0
     - Sustained 1.1
   * - Top's own cells
     - 41.909
     - 24.837
     - 35.774
     - 19.225
   * - Eight tiles
     - 142.177
     - 142.177
     - 121.684
     - 121.684
   * - Unit
     - 184.086
     - 167.014
     - 157.459
     - 140.909

At virus activity the eight tiles are eight times sign-off's tile (17.772
mW). At sustained activity they are the sum of the eight instances, which
range from 14.012 mW (``u_tile_2``) to 15.911 mW (``u_tile_7``).

Top
---

.. list-table:: atu_top by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Virus 1.0
     - Virus 1.1
     - Sustained 1.0
     - Sustained 1.1
   * - Flops and lockup latches
     - 15,569
     - 25.673
     - 13.461
     - 22.700
     - 10.576
   * - Clock gates
     - 8
     - 0.003
     - 0.022
     - 0.003
     - 0.022
   * - Clock tree buffers and inverters
     - 1,260
     - 9.560
     - 5.542
     - 9.568
     - 5.547
   * - Hold buffers and delay cells
     - 10,958
     - 2.237
     - 1.936
     - 1.083
     - 0.938
   * - Port buffers
     - 2,567
     - 1.259
     - 1.285
     - 0.608
     - 0.621
   * - Setup, slew and cap buffers
     - 18,395
     - 1.502
     - 0.927
     - 0.927
     - 0.651
   * - Other logic
     - 32,046
     - 1.676
     - 1.663
     - 0.885
     - 0.870
   * - Fillers, taps and decaps
     - 142,719
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 223,522
     - 41.909
     - 24.837
     - 35.774
     - 19.225

Of the hold buffers, the 7,362 on the key and value inputs take 2.084 mW
at virus activity and 1.006 mW sustained. The other classes of the census
take 0.15 mW and 0.08 mW.

.. list-table:: atu_top by unit (mW, idle flops)
   :header-rows: 1

   * - Unit
     - Cells
     - Virus 1.0
     - Idle
     - Virus 1.1
     - Sustained 1.0
     - Idle
     - Sustained 1.1
   * - (no hierarchy)
     - 43,357
     - 15.487
     - 82 (0.095)
     - 10.580
     - 12.700
     - 42 (0.047)
     - 8.254
   * - ``g_tile[N].u_kv_ingress``
     - 6,912
     - 11.985
     - 0
     - 12.235
     - 8.883
     - 144 (0.209)
     - 9.008
   * - ``u_readout_chain``
     - 5,405
     - 5.198
     - 3,584 (5.198)
     - 0.057
     - 5.202
     - 3,584 (5.202)
     - 0.057
   * - ``u_normalize``
     - 16,903
     - 3.883
     - 2,608 (3.821)
     - 0.396
     - 3.656
     - 2,608 (3.593)
     - 0.363
   * - ``g_tile[N].u_spine``
     - 1,653
     - 2.364
     - 1,552 (2.252)
     - 0.222
     - 2.366
     - 1,552 (2.253)
     - 0.222
   * - ``u_table_build``
     - 2,174
     - 1.661
     - 1,142 (1.659)
     - 0.030
     - 1.662
     - 1,142 (1.660)
     - 0.030
   * - ``u_query_quant``
     - 2,932
     - 0.685
     - 1,490 (0.678)
     - 0.683
     - 0.685
     - 1,490 (0.679)
     - 0.684
   * - ``u_sequencer``
     - 1,009
     - 0.484
     - 226 (0.328)
     - 0.473
     - 0.458
     - 230 (0.308)
     - 0.447
   * - ``u_status``
     - 210
     - 0.110
     - 75 (0.109)
     - 0.109
     - 0.110
     - 75 (0.109)
     - 0.110
   * - ``u_axil_regs``
     - 244
     - 0.047
     - 63 (0.047)
     - 0.047
     - 0.047
     - 63 (0.047)
     - 0.047
   * - ``u_core_reset``, ``u_axil_reset``
     - 4
     - 0.004
     - 4 (0.004)
     - 0.004
     - 0.004
     - 4 (0.004)
     - 0.004
   * - Total
     - 80,803
     - 41.909
     - 10,826 (14.191)
     - 24.837
     - 35.774
     - 10,934 (14.111)
     - 19.225

The top's flops take 25.7 mW at virus activity, and 14.2 mW of that goes to
flops whose outputs never move in the window, which is their own internal
power since their outputs do not switch. The largest idle registers are ``u_readout_chain.pin_data``
(2,048 flops, 2.97 mW), ``g_tile[N].u_spine.tbl_entries`` (1,280, 1.86 mW),
the normalizer's ``fifo_entry``, ``save_sum``, ``product`` and
``save_carry`` (2.4 mW together) and the table builder's ``near_entries``
and ``far_entries`` (0.93 mW).

Tile
----

Both columns are for all eight tiles, so that the two levels add up to the
unit.

.. list-table:: atu_tile, eight tiles, by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Virus 1.0
     - Virus 1.1
     - Sustained 1.0
     - Sustained 1.1
   * - Flops
     - 58,648
     - 58.563
     - 58.563
     - 52.412
     - 52.412
   * - Clock gates
     - 488
     - 0.298
     - 0.298
     - 0.298
     - 0.298
   * - Clock tree buffers and inverters
     - 6,240
     - 21.432
     - 21.432
     - 21.430
     - 21.430
   * - Hold buffers and delay cells
     - 13,376
     - 3.106
     - 3.106
     - 1.662
     - 1.662
   * - Port buffers
     - 6,096
     - 1.867
     - 1.867
     - 0.929
     - 0.929
   * - Setup, slew and cap buffers
     - 15,312
     - 5.605
     - 5.605
     - 6.245
     - 6.245
   * - Other logic
     - 241,368
     - 51.305
     - 51.305
     - 38.708
     - 38.708
   * - Fillers, taps and decaps
     - 263,848
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 605,376
     - 142.177
     - 142.177
     - 121.684
     - 121.684

.. list-table:: atu_tile, eight tiles, by unit (mW, idle flops)
   :header-rows: 1

   * - Unit
     - Cells
     - Virus 1.0
     - Idle
     - Virus 1.1
     - Sustained 1.0
     - Idle
     - Sustained 1.1
   * - ``u_value``
     - 185,184
     - 64.883
     - 4,296 (2.985)
     - 64.883
     - 48.041
     - 1,199 (1.724)
     - 48.041
   * - (no hierarchy)
     - 60,872
     - 37.240
     - 0
     - 37.240
     - 34.031
     - 0
     - 34.031
   * - ``g_lane[N].u_lane``
     - 31,680
     - 17.811
     - 2,240 (1.138)
     - 17.811
     - 17.385
     - 180 (0.180)
     - 17.385
   * - ``u_io``
     - 14,752
     - 10.948
     - 3,600 (5.228)
     - 10.948
     - 9.599
     - 3,671 (5.335)
     - 9.599
   * - ``u_scale``
     - 13,208
     - 6.190
     - 552 (0.807)
     - 6.190
     - 6.748
     - 208 (0.305)
     - 6.748
   * - ``u_softmax``
     - 23,736
     - 5.047
     - 968 (0.669)
     - 5.047
     - 5.822
     - 494 (0.684)
     - 5.822
   * - ``u_table``
     - 12,096
     - 0.059
     - 10,416 (0.004)
     - 0.059
     - 0.059
     - 10,416 (0.003)
     - 0.059
   * - Total
     - 341,528
     - 142.177
     - 22,072 (10.831)
     - 142.177
     - 121.684
     - 16,168 (8.231)
     - 121.684

The table flops of ``u_table`` are idle and already behind their clock
gates, so they cost nearly nothing. The idle flops that do cost power are in
``u_io``: ``rd_data`` (256 a tile, 0.37 mW) and ``tbl_entries_q`` (160 a
tile, 0.23 mW) at both activities. At virus activity ``u_value``'s
``group_acc`` adds 483 a tile (0.29 mW).

Release 1.1 leaves the tile as it is. Its flops that load the value they
hold are the readout register ``u_io.rd_data``, which loads zeros whenever
the tile is not selected, and the table input registers ``tbl_*_q``, which
load the idle table bus. Gating them as the top's readout chain and spine
payload are gated would save about 0.6 mW a tile, 4.8 mW for the unit, at the
cost of a tile change and a new sign-off of both levels. The top's gates met
the goal without it, so it was not done. The tile's clock tree takes 2.72 mW
of its 17.77 mW (15%) with 780 buffers for 7,331 flops: its leaf clusters of
at most 16 flops within 20 um, which spread the leaf buffers across the
dense lane arrays to keep their current apart (run record IR hot spots),
give one clock buffer for about nine flops. Larger clusters would need fewer
buffers and less clock power, but they would bring back the clusters of
clock buffers that the hot-spot fix took apart. This was not tried.

Not checked
-----------

* The sustained window leaves out the table build before the first key
  beat and the readout after the last value beat.
* In that window 3,699 of the top's 89,093 nets stay unknown throughout:
  2,207 of the normalizer's, 182 of the sequencer's, the 128 bits of the
  context output and the buffers and gates in front of them. Their
  registers have no reset and see their first data after the last value
  beat. They count as idle, as in sign-off's two-state run, where they
  hold 0. A tile's nets were unknown for 0.29% of the window. The script
  does not check this. We counted it once from the SAIF file.
* The tile's virus figures come from sign-off's tile run, its sustained
  figures from each instance in the top-level run, so the two columns rest
  on different runs of the bench.
* In our top session the tile instances carry 0.018 mW, the switching of
  the top's nets that tile outputs drive. The split leaves it out of the
  top's own cells, as sign-off's table gives those instances 0.
* Clock tree and repair buffers are not charged to the unit that they
  serve.
* Only the typical corner and one sustained job were analysed. Flops of
  low but nonzero activity are not listed as idle.
* Our sessions first ran in OpenROAD, whose ``read_saif`` took the activity
  of only 9.6% of a tile's signal pins and 37% of the top's from the same
  SAIF file. The annotation check failed them, and the sessions now run in
  the layout tool, which annotated all of them.

Release 1.2
-----------

Release 1.2 changed the top's scan order, hold repair and grid, not its
logic. Its release run (commit 618fecb; the sustained figures from ``make
power-sustained`` on the same layouts, built at commit e1e47dc) against
release 1.1, for the top's own cells in mW:

.. list-table:: atu_top by class (mW)
   :header-rows: 1

   * - Class
     - Cells 1.1 / 1.2
     - Virus 1.1
     - Virus 1.2
     - Sustained 1.1
     - Sustained 1.2
   * - Flops and lockup latches
     - 15,611 / 15,611
     - 13.461
     - 13.316
     - 10.576
     - 10.508
   * - Clock tree buffers and inverters
     - 1,710 / 1,440
     - 5.542
     - 5.579
     - 5.547
     - 5.583
   * - Hold buffers and delay cells
     - 14,048 / 10,175
     - 1.936
     - 2.456
     - 0.938
     - 1.187
   * - Port buffers
     - 2,577 / 2,627
     - 1.285
     - 1.134
     - 0.621
     - 0.547
   * - Setup, slew and cap buffers
     - 16,991 / 22,007
     - 0.927
     - 1.148
     - 0.651
     - 0.811
   * - Other logic and clock gates
     - 32,947 / 32,481
     - 1.685
     - 1.671
     - 0.892
     - 0.875
   * - Total
     -
     - 24.837
     - 25.304
     - 19.225
     - 19.512

The unit draws 167.5 mW at virus activity (167.0 mW at 1.1) and 141.2 mW at
the sustained workload (140.9 mW). The 3,873 fewer hold cells did not lower
the power, it rose by 0.5 and 0.3 mW: the cells removed sat on scan paths and
on paths into gated registers, which hardly switch, while the key and value
inputs, whose hold cells switch on every beat, took 386 more (6,159), and
the setup repair at placement put in about 4,800 more rebuffers.

Release 1.3
-----------

Release 1.3 changed the order of the top's setup repair at placement and
balanced its clock gates after routing, not its logic. Its release run
(commit 9786a8c; the sustained figures from ``make power-sustained`` in the
same clone) against release 1.2, for the top's own cells in mW:

.. list-table:: atu_top by class (mW)
   :header-rows: 1

   * - Class
     - Cells 1.2 / 1.3
     - Virus 1.2
     - Virus 1.3
     - Sustained 1.2
     - Sustained 1.3
   * - Flops and lockup latches
     - 15,611 / 15,611
     - 13.316
     - 13.574
     - 10.508
     - 10.646
   * - Clock tree buffers and inverters
     - 1,440 / 1,641
     - 5.579
     - 6.084
     - 5.583
     - 6.089
   * - Hold buffers and delay cells
     - 10,175 / 10,945
     - 2.456
     - 2.556
     - 1.187
     - 1.237
   * - Port buffers
     - 2,627 / 2,649
     - 1.134
     - 1.072
     - 0.547
     - 0.517
   * - Setup, slew and cap buffers
     - 22,007 / 15,011
     - 1.148
     - 0.651
     - 0.811
     - 0.553
   * - Other logic and clock gates
     - 32,481 / 33,166
     - 1.671
     - 1.757
     - 0.875
     - 0.973
   * - Total
     -
     - 25.304
     - 25.693
     - 19.512
     - 20.015

The unit draws 167.9 mW at virus activity (167.5 mW at 1.2) and 141.7 mW at
the sustained workload (141.2 mW). The 6,996 fewer setup, slew and cap
buffers saved 0.5 mW at virus activity, but the clock tree, built on the new
placement with 201 more cells (1,620 buffers from the tree builder against
1,432, and 16 delay buffers of the gates' balancing), took 0.5 mW more, the
flops 0.26 mW more with it, and the 641 more hold cells on the key and value
inputs 0.1 mW. Leakage, which sign-off reports apart, rose from 0.13 to
0.21 mW with the top's SLVT share (6.70% to 15.39%). Against release 1.1,
whose figures the release-1.2 work was asked to lower, the unit draws
0.9 mW more at virus activity (167.0 mW) and 0.8 mW more sustained
(140.9 mW).

Release 1.4
-----------

Release 1.4 replaced the top's clock tree by a trunk with taps and took out
the hold cells that the routed clock steps left with more hold than they
need; the top's logic is unchanged. Its release run (commit ffaca75, ``make
power-split``) against release 1.3, for the top's own cells at power-virus
activity in mW:

.. list-table:: atu_top by class (mW)
   :header-rows: 1

   * - Class
     - Cells 1.3 / 1.4
     - Virus 1.3
     - Virus 1.4
   * - Flops and lockup latches
     - 15,611 / 15,611
     - 13.574
     - 13.544
   * - Clock gates
     - 53 / 53
     - 0.023
     - 0.022
   * - Clock tree buffers and inverters
     - 1,641 / 1,320
     - 6.084
     - 6.147
   * - Hold buffers and delay cells
     - 10,945 / 8,408
     - 2.556
     - 2.737
   * - Port buffers
     - 2,649 / 2,641
     - 1.072
     - 1.088
   * - Setup, slew and cap buffers
     - 15,011 / 14,314
     - 0.651
     - 0.688
   * - Other logic
     - 33,113 / 33,034
     - 1.734
     - 1.626
   * - Top, all
     -
     - 25.693
     - 25.852

The unit draws 168.03 mW (167.87 mW at 1.3), 0.13 mW over the aim of at
most release 1.3's figure. The clock tree has 321 fewer buffers but draws
0.06 mW more: the trunk's 24 BUFx16f drivers and the taps' delay chains
switch every cycle. The hold cells are fewer but draw 0.18 mW more, since
those left are mostly on the key and value inputs, which switch on every
beat of the power virus (HB3xp67 and HB4xp67 there). The top's leakage fell
from 0.209 to 0.139 mW with its SLVT share (15.39% to 5.02%). At the
sustained workload (``make power-sustained`` in the same clone) the unit
draws 141.70 mW, the top's own cells 20.01 mW, of them 6.15 mW in the clock
tree and 1.32 mW in the hold cells.
