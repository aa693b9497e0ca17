Cell count and write-buffer depth
=================================

The write buffer sets the size of the design. Its depth, ``WB_ENTRIES``, was chosen from the first synthesis of both
levels so that eight tiles and the top come nearest 211,000 placed cells.

First synthesis
---------------

Both levels were synthesized by ``make tile-synth`` and ``make top-synth`` on the RTL of commit ``f2ab4ed`` and its
working tree (Yosys 0.69, slow corner, RVT, four threads). The top was synthesized with the tile and both SRAM macros
as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - write-buffer entries
     - cells
     - flops
     - clock gates
   * - tile
     - 16
     - 15,370
     - 3,900
     - 95
   * - tile
     - 24
     - 17,987
     - 4,596
     - 103
   * - top, own logic
     - (none)
     - 35,573
     - 10,498
     - 129

The synthesis of the tile by block (``build/cms_tile/reports/synth_blocks.rpt``, 24 entries) gives the write buffer
8,358 cells and 2,095 flops, the four tag groups 6,710 cells and 1,692 flops, and the refill buffer 1,098 cells. One
entry costs about 342 synthesized cells and 87 flops.

Projection and choice
---------------------

Cells are counted as placed standard cells with scan flops, clock tree, repair and hold buffers, and without taps,
end caps and fill, which are set by the rows and not by the function.

The placed tile at 24 entries has 18,316 such cells (19,434 with its 1,118 taps, run tile-place-2 in
:doc:`tile_place`). The clock tree and hold repair of its 4,596 scan flops are estimated at about 1,200 cells more,
which gives about 19,500 a tile. The top's first placement (working area, 18:54 UTC, before any repair of its timing)
has 44,316 such cells (62,158 with 17,842 taps and end caps). Its timing repair and the hold buffers of its 3,296 SRAM
inputs are estimated at 5,000 more, about 49,000.

.. list-table::
   :header-rows: 1

   * - ``WB_ENTRIES``
     - tile, placed (projected)
     - cluster, placed (projected)
   * - 16
     - 16,400
     - 180,200
   * - 24
     - 19,500
     - 205,000

The range allowed is 8 to 24, so ``WB_ENTRIES`` is set to 24, its largest value, in ``rtl/cms_pkg.sv``. The cluster
is still projected about 3% short of 211,000 cells. The top came out at nearly twice its planned 19,000 cells (row
``top_size`` of ``signoff/pending``), and the tile at about 80% of its planned 24,000, so the shortfall is in the tile.
These projections are replaced by the placed counts of both levels once their clock trees are built.

Second choice, from the routed tile
-----------------------------------

The routed tile of run tile-route-1 (:doc:`tile_route`) has 21,052 cells without taps, about 1,500 more than the first
projection: the clock tree, hold repair and the buffers on the scan controls added more than estimated. The top's
placement top-place-6 (:doc:`top_place`) has 45,923 cells without taps and end caps. Its clock tree and hold repair are
still estimated, at about 3,500 cells (the tile's tree and hold buffers scaled by the flop count), because the SRAM clock
pins are tapped early and their inputs need little hold repair.

.. list-table::
   :header-rows: 1

   * - ``WB_ENTRIES``
     - tile, routed (projected)
     - cluster, placed (projected)
   * - 24
     - 21,050
     - 217,800
   * - 22
     - 20,270
     - 211,600
   * - 20
     - 19,490
     - 205,300

One entry costs about 390 routed cells in the tile (342 synthesized, with the scan, clock and hold cells in proportion),
or 3,120 in the cluster. ``WB_ENTRIES`` is set to 22 in ``rtl/cms_pkg.sv``, which comes nearest 211,000. The tile is
rebuilt from synthesis with it, and the counts of the next routed tile and of the top after its clock tree replace
these projections.
