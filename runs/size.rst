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

Third choice, from the first full pass
--------------------------------------

The first full pass counted about 225,700 cells: eight tiles of 21,319 routed cells at 22 entries (tile-route-3) and
55,134 top cells at global route (top-grt-13), all without taps and end caps. ``WB_ENTRIES`` was set to 18 in commit
``6cc5c32`` from those counts, an entry's cost of about 390 routed cells and a top about 2,000 cells smaller.

The workload run gives its throughput figures at far fewer entries than that, so it does not bound the choice from below.
It was run at 8 and at 16 entries (``signoff run signoff/cobar_cms.toml --only lock,design,bench`` on the commit before
the change with only the parameter set, 730 s and 738 s):

.. list-table::
   :header-rows: 1

   * - ``WB_ENTRIES``
     - load hits per cycle
     - stores per cycle
     - bank accesses per cycle
   * - 8
     - 1.00
     - 1.00
     - 8.00
   * - 16
     - 1.00
     - 1.00
     - 8.00
   * - 18 (tile sign-off, tile-route-4)
     - 1.00
     - 1.00
     - 8.00

The tile rebuilt at 18 entries (tile-route-4) has 19,395 routed cells without its 1,046 taps, so an entry costs about 481
routed cells, more than the 390 first estimated. The top was rebuilt on that tile (top-place-13 to top-hold-9), and
``scripts/cell_origin.py`` counts its cells by the stage that put each one in, comparing the stage databases by
instance name:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - what they are
   * - synthesis
     - 37,370
     - the logic, 10,866 flops among them (u_xbar 21,381, u_dma 2,443, each bank 830, each L1 wrapper 510)
   * - placement
     - 5,032
     - port buffers (1,811), slew and wire-length repair (2,852), the buffer trees of the reset and scan enable (346)
   * - clock tree and taps
     - 2,588
     - tree buffers, 991 dummy loads that the tree builder adds to balance its leaves, the spine trunk and the tile and
       SRAM taps
   * - repair after the tree
     - 4,359
     - 3,379 hold buffers and 976 slew and wire-length buffers
   * - global route
     - 639
     - slew repair on the routes and setup repair
   * - hold ECO
     - 1,292
     - delay cells
   * - total
     - 51,280
     -

Before placement, the flow had buffered every net by gain. On the nets other than the resets and the scan enable that put
in 6,506 buffers where repair after placement needs about 2,300, so the pass now keeps only the trees of nets with more
than 1,000 loads (346 buffers). The top placed with 42,402 cells against 46,710 (trial top-place-11) with the same setup
slack. The tree builder's 991 dummy loads are a second avoidable cause, not removed in this build.

With eight tiles of 19,395 cells and the top's 51,280, the cluster has about 206,400 cells, 2.2% under 211,000. At 19
entries it would have had about 210,300. The parameter stays at 18, as set, and the specification gives the difference.
