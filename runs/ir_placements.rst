IR per placement
================

The limit is 3% per rail at 1.25 times the virus power, in each of the eight tile placements. ``make
check-ir-placements`` adds the tile's own drop from its sign-off to the top's drop under each placement and scales the
sum by 1.25. The top's figure is the worst node under the tile's outline in the flow's own analysis of the routed top's
grid (``scripts/signoff/ir_grid.tcl``), because sign-off's voltage file gives only one point under a tile, at the
tile's supply-pin node. Sign-off's figure at that node is printed beside it.

Analysis of the top's grid
--------------------------

The analysis is OpenROAD's ``analyze_power_grid`` on the top's final database, one rail after the other, set up as
sign-off sets up its own:

* Each rail is fed over its 24 bump pin shapes on M9, as sign-off feeds it (the ``ir`` check's note reads "VDD over
  its 24 pin shapes on M9"). The sign-off configuration names no ``power.sources``. The script checks that the 480 feed
  points of each rail in ``power_sources.toml`` all lie on these pins, 20 on each.
* Every instance draws its virus power from sign-off's ``power/instances.tsv``, with ``macro_mw`` of the sign-off
  configuration added to each SRAM (6 mW for ``fakeram7_64x256``, 4 mW for ``fakeram_256x64``). Each tile draws the
  power of its own sign-off (3.722 mW) at its supply pins. The sum must equal the top's reported power to 0.01 mW.
* The platform's ``setRC.tcl`` gives M1 to M7 and the vias their resistance. M8 and M9 have none in the platform, which
  stops the solver (PSM-0021), so ``set_layer_rc`` gives them 0.01 kohm/um, the value sign-off takes. That is 0.400 ohm
  per square against sign-off's 0.401.

The solver gives a node's drop only through OpenROAD's IR drop heat map, so OpenROAD runs with ``-gui`` and Qt drawing
off screen. The map is dumped for every layer of each rail in 0.2 um bins, each holding its worst node. The judged
figure is the worst bin that reaches inside the outline. The worst of the bins wholly inside is printed beside it as
``inner %``.

Note that the only library read is one that no instance uses, and it is read for its units alone. With the cells'
libraries loaded, the solver adds the timer's power of every linked instance to the power that the script sets, and
the first trial read 69.8% on VDD and 44.8% on VSS.

Run on top-route-19
-------------------

``make check-ir-placements`` at commit ``dbd3564`` ran on copies of the top's partial sign-off of top-route-19
(``--only lock,power,ir``: ``report.json``, ``ir/*.voltage.csv``, ``power/instances.tsv``), the tile's sign-off of
tile-route-4 (``report.json``, ``ir/*.voltage.csv``) and ``power_sources.toml`` of top-route-19. The database was read
in place from top-route-19 and has the same checksum as the one that sign-off analysed. It passes:

.. code-block:: text

   ir_placements: VDD worst node of the die in the flow analysis 1.472% (10.303 mV on M4), sign-off's worst pin 1.474%
   ir_placements: VSS worst node of the die in the flow analysis 1.577% (11.041 mV on M4), sign-off's worst pin 1.579%
   rail  placement    top %  inner %   pin %  tile %   sum %  x1.25 %  limit  result
   VSS   u_tile7      0.747    0.747   0.533   0.323   1.071    1.338     3%  ok
   ir_placements: PASS, every placement within 3% at 1.25 times virus power

The analysis reproduces sign-off's own worst drop over the die to 0.002 points and sign-off's supply-pin node of every
tile to 0.001 points. Figures are shares of the 0.70 V supply at the simulated virus power, and the last column is 1.25
times the sum.

.. list-table::
   :header-rows: 1

   * - rail
     - placement
     - top, worst node under outline (flow)
     - top, bins wholly inside (flow)
     - top, supply-pin node (sign-off)
     - tile's own
     - sum at 1.25 times
   * - VDD
     - ``u_tile0``
     - 0.345
     - 0.345
     - 0.268
     - 0.313
     - 0.823
   * - VDD
     - ``u_tile1``
     - 0.383
     - 0.383
     - 0.286
     - 0.313
     - 0.870
   * - VDD
     - ``u_tile2``
     - 0.418
     - 0.418
     - 0.298
     - 0.313
     - 0.914
   * - VDD
     - ``u_tile3``
     - 0.682
     - 0.682
     - 0.445
     - 0.313
     - 1.244
   * - VDD
     - ``u_tile4``
     - 0.466
     - 0.462
     - 0.348
     - 0.313
     - 0.975
   * - VDD
     - ``u_tile5``
     - 0.372
     - 0.370
     - 0.313
     - 0.313
     - 0.857
   * - VDD
     - ``u_tile6``
     - 0.327
     - 0.327
     - 0.310
     - 0.313
     - 0.800
   * - VDD
     - ``u_tile7``
     - 0.575
     - 0.575
     - 0.412
     - 0.313
     - 1.110
   * - VSS
     - ``u_tile0``
     - 0.358
     - 0.358
     - 0.279
     - 0.323
     - 0.852
   * - VSS
     - ``u_tile1``
     - 0.296
     - 0.296
     - 0.239
     - 0.323
     - 0.774
   * - VSS
     - ``u_tile2``
     - 0.299
     - 0.299
     - 0.239
     - 0.323
     - 0.778
   * - VSS
     - ``u_tile3``
     - 0.492
     - 0.492
     - 0.299
     - 0.323
     - 1.019
   * - VSS
     - ``u_tile4``
     - 0.386
     - 0.386
     - 0.332
     - 0.323
     - 0.887
   * - VSS
     - ``u_tile5``
     - 0.417
     - 0.417
     - 0.345
     - 0.323
     - 0.926
   * - VSS
     - ``u_tile6``
     - 0.460
     - 0.460
     - 0.368
     - 0.323
     - 0.979
   * - VSS
     - ``u_tile7``
     - 0.747
     - 0.747
     - 0.533
     - 0.323
     - 1.338

The worst placement is ``u_tile7`` on VSS at 1.338% against 3%, where the supply-pin figure gave 1.070%. On VDD it is
``u_tile3`` at 1.244% (0.948% before). The footprint figure is 0.017 to 0.237 points above the supply-pin figure. The
worst nodes lie on the top's M8 straps over the tiles or on M6, 14 of the 16 within 3 um of the outline's edge on the
side that faces the tile's L1 macro or the die's north edge, and the other two within 10 um. There the top's straps also
carry the current of the macros and cells beside the tile. The top's own cells reach 1.474% on VDD and 1.579% on VSS
(1.842% and 1.974% at 1.25 times).

The grid analysis took 4.9 minutes of the check's 5.1 (VDD solved in 98 s and mapped in 27 s, VSS in 120 s and 39 s)
with a peak of 4.0 GB. The solver kept one core busy although OpenROAD ran with 3 threads.

Drop map
--------

.. image:: ir_placements.png
   :width: 500

The picture shows the worst drop over all layers in each 2 um cell of the die, VDD on the left and VSS on the right,
on one scale from 0 to 11.0 mV. Each tile's outline carries its index and its worst node's share, and the diamond
marks that node. It was drawn by ``make ir-placements-map`` (``scripts/signoff/ir_map.py`` at commit ``4fc5f31``) from
the check's output of the run above. Inside the tiles only the top's straps and the tiles' pins hold nodes, so the
cells between them stay white.

What the figure leaves out
--------------------------

* OpenROAD joins all supply pins of an instance at one node through 1 mohm each, so each tile's current enters the
  grid at one node and its pins stay at nearly one voltage. The spread over the tile's own straps is in the tile's own
  drop, which its sign-off takes with every pin shape fed at once.
* A node of the top's grid up to one bin (0.2 um) outside the outline can set the judged figure. It differs from the
  inner one only at the east edge of ``u_tile4`` and ``u_tile5`` on VDD, by 0.004 and 0.002 points. In a trial with
  0.5 um bins, the ends of the top's M5 and M6 straps 0.1 to 0.2 um west of tiles 0 to 3 fell into the edge bins and
  read up to 0.14 points more.
* M8 and M9 take sign-off's 0.01 kohm/um. The extraction rules' 8.4e-3 and 8.9e-3 that the final stage's report uses
  would read less drop.
* The top's sign-off of top-route-19 is partial, and the check ran on its power and IR results only. CI runs the bad
  cases, not the analysis.

Run on top-signoff-3
--------------------

``make check-ir-placements`` at commit ``67ad5cd`` and ``make ir-placements-map`` at ``f977ee0``, on top-signoff-3's outputs
(the third build after its flavour swap, 227.18 mW at TT over the virus window) and the tile's sign-off of
tile-route-4, 3 threads, 281 s. Each rail is fed over its 48 bump pin shapes on M9 (``ir`` check's note). Drop at 1.25
times virus power against 3%:

.. code-block:: text

   rail  placement    top %  inner %   pin %  tile %   sum %  x1.25 %  limit  result
   VDD   u_tile0      0.364    0.364   0.284   0.313   0.677    0.846     3%  ok
   VDD   u_tile1      0.433    0.433   0.307   0.313   0.746    0.932     3%  ok
   VDD   u_tile2      0.437    0.437   0.312   0.313   0.749    0.937     3%  ok
   VDD   u_tile3      0.727    0.727   0.470   0.313   1.040    1.299     3%  ok
   VDD   u_tile4      0.416    0.416   0.344   0.313   0.728    0.910     3%  ok
   VDD   u_tile5      0.346    0.346   0.314   0.313   0.659    0.824     3%  ok
   VDD   u_tile6      0.339    0.339   0.317   0.313   0.652    0.815     3%  ok
   VDD   u_tile7      0.605    0.605   0.427   0.313   0.918    1.147     3%  ok
   VDD   top cells        -        -   1.457       -   1.457    1.822     3%  ok
   VSS   u_tile0      0.374    0.374   0.295   0.323   0.697    0.871     3%  ok
   VSS   u_tile1      0.316    0.316   0.252   0.323   0.638    0.798     3%  ok
   VSS   u_tile2      0.336    0.336   0.258   0.323   0.658    0.823     3%  ok
   VSS   u_tile3      0.512    0.512   0.317   0.323   0.835    1.043     3%  ok
   VSS   u_tile4      0.404    0.404   0.354   0.323   0.726    0.908     3%  ok
   VSS   u_tile5      0.471    0.471   0.375   0.323   0.794    0.992     3%  ok
   VSS   u_tile6      0.478    0.478   0.388   0.323   0.801    1.001     3%  ok
   VSS   u_tile7      0.769    0.769   0.551   0.323   1.092    1.365     3%  ok
   VSS   top cells        -        -   1.542       -   1.542    1.927     3%  ok

   ir_placements: PASS, every placement within 3% at 1.25 times virus power

The worst placement is ``u_tile7`` on VSS, 1.365% at 1.25 times virus power. The map (2 um cells, worst 10.78 mV)
shows the top's drop on each rail with each tile's outline, its worst node marked and its figure:

.. image:: ir_placements_signoff3.png
   :width: 600

The top is not signed off (top-signoff-3 left two DRC markers open), so this is the table of the best routed top.


Run on top-signoff-4
--------------------

``make check-ir-placements`` (276 s) on the outputs of top-signoff-4, the fourth build after its flavour swap
(top-vt-2), with the tile's of tile-signoff-7. It passes:

.. code-block:: text

   ir_placements: VDD worst node of the die in the flow analysis 1.456% (10.190 mV on M4), sign-off's worst pin 1.457%
   ir_placements: VSS worst node of the die in the flow analysis 1.540% (10.777 mV on M4), sign-off's worst pin 1.541%
   rail  placement    top %  inner %   pin %  tile %   sum %  x1.25 %  limit  result
   VDD   u_tile0      0.364    0.364   0.284   0.313   0.677    0.846     3%  ok
   VDD   u_tile1      0.433    0.433   0.307   0.313   0.746    0.932     3%  ok
   VDD   u_tile2      0.436    0.436   0.312   0.313   0.749    0.936     3%  ok
   VDD   u_tile3      0.727    0.727   0.470   0.313   1.039    1.299     3%  ok
   VDD   u_tile4      0.415    0.415   0.344   0.313   0.728    0.910     3%  ok
   VDD   u_tile5      0.346    0.346   0.314   0.313   0.659    0.824     3%  ok
   VDD   u_tile6      0.339    0.339   0.318   0.313   0.652    0.815     3%  ok
   VDD   u_tile7      0.605    0.605   0.427   0.313   0.918    1.147     3%  ok
   VDD   top cells        -        -   1.457       -   1.457    1.822     3%  ok
   VSS   u_tile0      0.374    0.374   0.295   0.323   0.697    0.871     3%  ok
   VSS   u_tile1      0.315    0.315   0.252   0.323   0.638    0.797     3%  ok
   VSS   u_tile2      0.336    0.336   0.258   0.323   0.658    0.823     3%  ok
   VSS   u_tile3      0.512    0.512   0.317   0.323   0.835    1.043     3%  ok
   VSS   u_tile4      0.404    0.404   0.354   0.323   0.726    0.908     3%  ok
   VSS   u_tile5      0.471    0.471   0.374   0.323   0.793    0.992     3%  ok
   VSS   u_tile6      0.478    0.478   0.388   0.323   0.801    1.001     3%  ok
   VSS   u_tile7      0.769    0.769   0.551   0.323   1.092    1.365     3%  ok
   VSS   top cells        -        -   1.541       -   1.541    1.927     3%  ok

   ir_placements: PASS, every placement within 3% at 1.25 times virus power

The worst placement is again ``u_tile7`` on VSS, 1.365% at 1.25 times virus power, and every figure is within 0.001
points of the third build's. The map, from ``make ir-placements-map``:

.. image:: ir_placements_signoff4.png
   :width: 600

The database of the sign-off that follows (top-signoff-5) differs from this one by one delay cell's flavour (an RVT
HB4xp67 swapped for its LVT twin, no wire changed); the analysis was not run again on it.
