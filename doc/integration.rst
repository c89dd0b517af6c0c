Granite-ATU integration notes
=============================

Granite-ATU, the decode attention unit of the NPU, is delivered as one
hardened block, ``atu_top``, which contains eight instances of the hardened
tile ``atu_tile`` (``u_tile_0`` to ``u_tile_7``). The chip sees only
``atu_top``. Its ports, registers and stream rules are given in Granite-ATU
interface, and its floorplan in Granite-ATU floorplan, clocking and power
grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Logic
   * - ``clk``
     - 1.2 GHz (833.3 ps)
     - 100 MHz
     - Tiles and all top datapath
   * - ``axil_clk``
     - 600 MHz (1,666.6 ps), divided from ``clk``
     - 100 MHz
     - AXI4-Lite slave and registers

``axil_clk`` is divided from ``clk`` outside the block, and each of its rising
edges must coincide with every second rising edge of ``clk`` at the pins. The
block's constraints declare it as generated from ``clk``, so the paths between
the two clocks are timed as synchronous paths with no synchronizer. The chip
must therefore balance its divider so that the two pins see aligned edges. In
shift mode both ports are driven at 100 MHz with aligned edges.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` resets the AXI4-Lite side. Both
are active low and asynchronous at the pins. Inside, each passes two
synchronizer flops in its clock domain on assertion as well as release, so
the clocks must run while a reset is asserted. The synchronized reset first
drops the ready outputs of its domain from flops, and one cycle later resets
the logic behind them, so no transfer completes on the edge where that logic
resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 8 ``clk`` cycles (6.7 ns)
   * - ``axil_rst_n``
     - 8 ``axil_clk`` cycles (13.3 ns)

The resets can be asserted alone or together, in any order. What each does
alone is given in the Granite-ATU specification, section "Clocks, resets and
modes". A beat offered during a reset, or in the first cycle after it ends, is
not taken, and READY rises a few cycles later. After scan shift, both resets
must be asserted for their minimum lengths before the block is used.

Port timing
-----------

The budgets below are the delays outside the block, in functional mode. They
count from the mean clock arrival at the block's port registers, and the block
keeps the rest of the period, which includes the 25 ps setup uncertainty. The
minimum delay outside is 0 ps on all ports, so inputs may change right after
the edge. The chip's clock tree should reach the block's clock pins earlier
than the chip's flops by the block's insertion delay, which the Liberty view
gives, as the top does for its tiles.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Clock
     - Outside, in and out
     - Left to the block
   * - Key and value streams
     - west
     - ``clk``
     - 375 ps
     - 458 ps
   * - Query and context streams
     - east
     - ``clk``
     - 330 ps
     - 503 ps
   * - AXI4-Lite
     - south
     - ``axil_clk``
     - 830 ps
     - 837 ps

Each input is taken as driven by a BUFx2_ASAP7_75t_R, and each output as
loaded with 5 fF. The key and value pins of each tile's slice sit on the west
edge opposite that tile, so the chip's SRAM side should route them straight in.
The query and context pins are on the east edge in the three middle channels,
with the handshakes in the middle one. ``clk`` enters on the west edge in the
middle channel, between tiles 3 and 4, beside the key and value handshakes.
The AXI4-Lite, ``axil_clk``, reset and scan pins are at the south end.

Power
-----

The block has one supply domain, VDD and VSS. M8 and M9 carry power only, and
no signal of the block is above M7. The chip's bump array must cover the whole
outline at a 50 um pitch with VDD and VSS in a checkerboard, each bump landing
on the block's M9 straps over its pad footprint. On the estimated 92 by 1,160 um
outline this is 2 columns by 23 rows. The IR limits of both levels assume this
pattern, so another one must be rechecked.

Scan
----

Scan uses ASAP7's SDFH flops. They have only a QN output, so each flop in a
chain inverts. A bit shifted through a chain of n flops comes out inverted when
n is odd, and the pattern generator must use each chain's length, which the
stitched netlist gives.

.. list-table::
   :header-rows: 1

   * - Pins
     - Use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains. Chain c runs from ``scan_in[c]`` through chain c of
       ``u_tile_0`` to ``u_tile_7`` in that order, then through the top's own
       flops to ``scan_out[c]``.
   * - ``scan_en``
     - Not registered. It reaches all scan enables and the clock gates'
       test enables through a buffer tree in each level. It must be 0 in
       functional mode and is timed only in shift mode.

A lockup latch sits wherever a chain passes from one clock tree to another.
Reset synchronizer flops are not scanned. At about 6,100 flops a tile and
10,000 in the top (estimates), a chain holds about 7,300 flops, which takes
73 us to load at 100 MHz.

Hand-off views
--------------

The Makefile builds the following views of each level from its routed database.
The chip needs those of ``atu_top``. The tile's views serve flat timing of the
block.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout. The top's has the eight tiles merged in.
   * - LEF
     - Outline, signal pins, VDD and VSS pins, and routing obstructions
   * - Liberty
     - Timing view at the slow and fast corners
   * - Netlist
     - Gate-level Verilog after routing, with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - Constraints for the func and shift modes
