Top on the 22-entry tile: placement and clock tree
==================================================

With 22 write-buffer entries the tile's outline follows its cell count down to 67.392 x 99.36 um (run tile-route-2),
so the top was synthesized, floorplanned and placed again on the new views (run top-place-7, ``make top-place``,
6 threads), and then given its clock tree (run top-cts-2). Timing repair after the tree did not converge, and the top
has no route, GDS or sign-off run yet. The scripts from global route on (``flow/top/grt.tcl``, ``route.tcl``,
``final.tcl``) are written and have not run.

.. image:: top_place7.png
   :width: 300

The picture shows the placed die of 312.8 x 460.1 um: the eight tiles (blue), the L1 macros on their outer sides, the
16 bank macros in the spine (tan), and the top's own cells (flops red, other cells green).

Placement
---------

The top's synthesis is unchanged by the tile's depth (36,725 cells, 10,830 flops). The channels stay at 10.368 um
between a tile and the spine and 10.800 um between tiles. With ideal clocks at SS, the 5% derates and the 33 ps
uncertainty, the worst setup slack is -23.9 ps on one endpoint, the APB index register into the barrier mask under
the 1,111 ps bound of the ``pclk`` to ``clk`` crossing, against the -56 ps allowed at placement. The placed top has
45,916 cells without its 17,570 taps and end caps (9,172 buffers, 129 clock gates), 0.9% of them LVT and none SLVT.
``make top-check`` passes.

Clock tree
----------

``flow/top/cts_tree.tcl`` builds the tree on RVT buffers (BUFx4 to BUFx12) with clock wires estimated on M5, after
taking the 24 SRAM clock pins off ``clk``. ``flow/top/cts.tcl`` then delays each tile's clock pin until the tile's
registers (pin arrival plus the tile's latency) meet the top's registers, and hangs each SRAM on a buffer chain at
about 50 ps before the registers that launch its inputs, as the specification's timing budgets require.

.. list-table::
   :header-rows: 1

   * - sinks (``cts_latency.rpt``, placement parasitics)
     - count
     - SS
     - FF
   * - top registers
     - 10,830
     - 811.8 ps
     - 449.6 ps
   * - tile clock pins
     - 8
     - 515.6 ps
     - 297.7 ps
   * - tile registers (pin plus the tile's latency)
     - 8 tiles
     - 817.0 ps
     - 459.0 ps
   * - L1 macro clock pins
     - 8
     - 766.9 ps
     - 416.6 ps
   * - bank macro clock pins
     - 16
     - 767.6 ps
     - 421.1 ps
   * - bank controller registers
     - 1,504
     - 809.8 ps
     - 449.0 ps

The tiles sit within -18 to +8 ps of the top's registers at both corners, and every L1 macro within 4 ps of its target
at SS. Bank 7's second macro is the one miss: only late branches of the tree reach it, and it is clocked 63 ps after its
controller instead of 50 ps before. The tree has 1,847 clock buffers, 14 of them delaying the tiles and 83 tapping the
SRAMs.

The insertion delay is the problem. The tree builder treats the tiles as macro sinks and balances every register to
the tiles' Liberty clock path (320 ps at SS) on top of a 515 ps path to the tile pins, so the top's registers see
812 ps, and the clock gates, which the builder places above their registers, are clocked 150 to 210 ps earlier than
the registers that feed their enables.

Repair
------

``repair_design`` added 946 buffers to the scan-enable nets. Before repair, with the port budgets counted from the
tree, hold was -103.4 ps at SS and -67.6 ps at FF. Setup repair found 629 failing endpoints, the worst at -196.1 ps:

.. code-block:: text

   u_xbar.gen_master[4].u_fifo.read_pointer_q[4]   clock at 869 ps
   -> round-robin arbitration, about 1,020 ps
   -> u_xbar.gen_bank[0].u_gate_request.u_icg/ENA  clock at 658 ps

It printed no further progress in 25 minutes and was stopped. Three earlier repair runs had stopped on paths that
exist only in the flow's own constraints, where the scan controls are left free: they now have false paths from
``scan_en``, ``scan_mode`` and ``scan_in`` into ``pclk`` and to the outputs, each with its reason. The sign-off
constraints hold those inputs constant and are unchanged. Hold repair was tried once outside the flow and found 6,055
endpoints within its 10 ps margin, so the number of hold buffers, which the design review put at 16,500 for late
macro taps, is still unknown.

Tree without the tiles
----------------------

In runs top-cts-3 to top-cts-6 the tiles were taken off ``clk`` before the tree as well, so that the builder balances
only the top's registers and clock gates, and each tile was hung on the trunk through a chain of BUFx12 whose length
sets its clock pin one tile latency (278.0 ps at SS, 151.8 ps at FF, from the views) ahead of the top's registers.
The farthest tile could not be made early enough, so three delay buffers went in front of both tree roots.

.. list-table::
   :header-rows: 1

   * - sinks (mean arrival, placement parasitics)
     - top-cts-6 SS
     - top-cts-6 FF
     - top-cts-2 SS
     - top-cts-2 FF
   * - top registers
     - 740.5 ps
     - 418.0 ps
     - 811.8 ps
     - 449.6 ps
   * - clock gates on ``clk``
     - 627.2 ps
     - 358.0 ps
     - (not read)
     - (not read)
   * - tile registers (pin plus the tile's latency)
     - 750.0 ps
     - 424.7 ps
     - 817.0 ps
     - 459.0 ps
   * - L1 macro clock pins
     - 711.8 ps
     - 386.6 ps
     - 766.9 ps
     - 416.6 ps
   * - bank macro clock pins
     - 695.5 ps
     - 376.0 ps
     - 767.6 ps
     - 421.1 ps

Seven tiles landed within 12 ps of their targets at both corners. ``u_tile7`` is fed over about 340 um and came
85.6 ps late at SS, and bank 7's macros, which hang on its net, are late with it (the first 43 ps after its controller).
Before repair, hold was -83.1 ps at SS and -62.0 ps at FF on 1,717 endpoints, against -103.4 and -67.6 ps on 3,454.

Repair (run top-repair-6) again found the crossbar's gate enables failing, 672 endpoints with the worst at -187.5 ps,
and made no progress in ten minutes, so it was stopped. The gates lead their registers by 113 ps at SS on average. That
lead is the delay of the gated subtree below each gate (about 85 registers behind two buffer levels), which any
balanced tree keeps, and the enable paths carry about 1,020 ps of arbitration logic. The tree cannot close them.

The flow's own slack summary had read the first path group's worst path rather than the worst of all groups. This is
corrected in ``flow/top/backend.tcl``. The top's earlier summary figures may be one group's slack, while the tile's
figures are confirmed by its sign-off.

Next
----

The crossbar's clock-gate enables have to come a cycle earlier in the RTL, or each gate has to drive few enough
registers to need no buffers below it. ``u_tile7`` needs a shorter route from the clock root, and bank 7's macros a
tap of their own. Timing repair, global route, detailed route and the top's sign-off follow.
