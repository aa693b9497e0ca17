Tile route at 22 write-buffer entries
=====================================

The tile was rebuilt from synthesis with ``WB_ENTRIES`` = 22 (commit ``98bd75a``) and the flow changes of commit
``b0b6f8d``, and carried to GDS, views and a full sign-off (run tile-route-2). The first route (:doc:`tile_route`) had
failed the slew limit on 65 pins, because electrical repair had only ever seen estimated wires, and its detailed
route had taken 1 h 32 min with M2 and M3 carrying 70% of the wire.

.. image:: tile_route2.png
   :width: 240

The picture shows M3 (blue), M4 (green), M5 (orange) and M6 (red, the supply straps) of ``final.gds``, drawn by
``flow/common/gds_picture.py``. M5 now carries much of the horizontal wire that sat on M3 in the first route.

Changes
-------

* A fanout limit of 24 at placement and in the flow's own constraints. Neither Liberty nor the specification's
  constraints limit fanout, and placement repair had left one buffer with 97 loads.
* ``repair_design`` with 20% slew and capacitance margins on global-route parasitics, and a check of slew, capacitance
  and fanout at SS, TT and FF on the routed guides, one corner a session, that stops the flow ahead of detailed
  routing (``flow/tile/grt_check.tcl``). Its bad case (``make tile-grt-check-bad``, a net given 63 loads by
  ``tests/cases/tile_grt_overloaded.tcl``) fails as it must.
* Global-route adjustments of 0.55 on M2, 0.45 on M3, 0.2 on M4 and M5 and 0.25 on M6, set only ahead of global
  routing, in place of a flat 0.25.
* Repair at global route in rounds that legalize only new and resized cells. Legalizing every cell after repair lost
  12 ps of setup and 8 ps of hold once the moved cells were rerouted (trial run A, not routed).
* A hold margin of 15 ps instead of 10, since the tile's hold reads 4 to 6 ps worse when the cluster is timed flat.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placed, ideal clock
     - +1.8
     - +15.1
     -
     -
   * - after the clock tree and repair
     - +13.5
     - +24.3
     - +201.5
     - +14.7
   * - global route, before repair
     - -26.4
     - +29.5
     - +192.0
     - +6.1
   * - global route, after repair
     - +10.1
     - +29.5
     - +196.9
     - +15.0
   * - routed and extracted, sign-off
     - +27.0
     - +5.5
     - +213.6
     - +5.4

Slack is in ps, TNS 0 from repair on. Global route had no overflow and no slew, capacitance or fanout violators at
any corner (worst slew 255.5 ps at SS against 320). Detailed route ended with no violations after 7 iterations
(6,818, 931, 595, 36, 1, 1 and 0 markers) in 74 minutes on 5 threads, against 92 minutes on 6 before. M2 and M3 now
carry 56% of the 156,740 um of wire. Most of the remaining time goes to pin-area markers on M2 in the first three
iterations, which the adjustments do not reach.

The 15 ps hold margin held at global route but not after extraction. Sign-off reads +11.3 ps at FF between
registers and +5.4 ps on input ports (``cfg_window_base``, ``rst_n``). The flop behind ``rst_n`` sits on a late
branch of the tree (343.5 ps at SS against 277.7 ps at the register that the input budgets count from). No hold ECO
was run.

The routed tile has 21,319 cells without taps and fill (22,413 with its 1,094 taps): 4,422 scan flops, 101 clock
gates and 5,129 buffers, of which 2,241 are for hold and 634 in the clock tree. Standard-cell area is 3,478 um2,
utilization 53.2%, 0.5% of the cells are LVT and none SLVT. The outline follows the cell count at 54% and 1.5:1, so
the tile is now 67.392 x 99.36 um (was 69.12 x 101.52).

The views were written from ``final.odb`` and its SPEF, one corner a session, with no driving cell on ``clk``. Their
mean clock arrival at the registers, which the top's tree balances to, is 278.0 ps at SS, 198.0 ps at TT and 151.8 ps
at FF.

Sign-off
--------

``signoff run signoff/cms_tile.toml --out build/cms_tile/so_full3`` passed 25 checks and failed two:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 70 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed        (4.08 mW)
   PASS  ir           2 of 2 items passed        (0.21%)
   FAIL  gatesim      0 of 18 items passed
           fail final/test=workload: fails from seed3, ones: %Error: cms_bank.sv:146: Assertion failed
   ERROR record       runs/signoff.csv has no row for cms_tile

The gate simulation failed in the top's RTL, not in the tile's netlist: a bank's assertion fired at the first clock
edge of the runs that start from the third random state and from all ones, before the power-up reset had passed
through the reset synchronizers. The same runs failed on the synthesized netlist, and the first two random starts
passed. The bench now holds the design's assertions off until the power-up reset has reached every register (commit
``fa66025``), and all nine runs pass from those starts at RTL.

``signoff run signoff/cms_tile.toml --record`` then ran every check on the same layout, into the default folder
``build/signoff/cms_tile`` that the top's check of the levels reads:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 4020 s
   PASS  power        3 of 3 items passed, 4427 s
   PASS  ir           2 of 2 items passed, 4515 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cms_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +27.0 ps, hold slack +5.35 ps, 4.08 mW at the virus activity,
156,741 um of wire, 17,478 synthesized cells. The drc check ran the deck on 36 of the die's 70 windows, as it draws
them, and LVS rests on a trace of metal to the cells' pins, since the kit has no LVS deck.

Not done on this tile: the 15 ps hold margin on input ports after extraction, and the M6 kept for the top, which is
31.9% of the tile's height against a third. The outline of 99.36 um ends half a period into the 8.64 um band pattern
and the last half period has no band (row ``tile_m6_reserve`` of ``signoff/pending``). Both need a new route of the
tile.
