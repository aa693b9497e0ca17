Spine along its data flow
=========================

In top-route-19 the crossbar, the eight bank controllers and the 16 bank collars shared the middle band of the logic
column, and that band held most of the first route iteration's markers:

.. image:: top_route19_markers.png
   :width: 300

The picture is the placement of top-place-13 coloured by unit (crossbar red, bank controllers blue, DMA port green,
APB registers teal, BIST purple, barrier yellow, L1 collars pink), with each marker of the first iteration of
top-route-19 as a black square. ``scripts/route_markers.py`` counts them:

.. code-block:: text

   by region                       logic column by band of 21.6 um
     logic column       14246        259.2 to 280.8    1439
     channels and edges  5127        237.6 to 259.2    1387
     over tiles            14        194.4 to 216.0    1700
                                     172.8 to 194.4    1659
   by layer  M2 12958  M3 4467  M4 1125  ...

Cause and fix
-------------

Three things crowded the band. The bank controllers sat near the middle, because the read return crossed up to 200 um
of spine and the read-data multiplexer in one cycle when they stood on their rows (top-place-4, -260 ps). The placer
packed the crossbar to its target density of 0.5 there and left the north third of the column under 6% full. And the
markers sat on a few masters: under the M1 to M3 markers of the logic column the cells were AO221 (2.4 markers a cell),
AO33 (2.6), OA222 (1.5) and AO222 (1.4), against 0.05 to 0.5 for the simpler cells and 0.46 for the scan flops.

The next build changes all three:

* the crossbar registers each bank's read data where it enters the core, one more cycle of bank latency
  (:doc:`../doc/specification`, Crossbar), so that the runs between the core and the banks are register to register;
* each bank controller, with the collars of its two macros, is fenced in a 10.8 um band across the logic column at the
  middle of its macros' row (``flow/top/place.tcl``); cells that synthesis left unnamed join a bank when every named
  neighbour belongs to it (``flow/top/units.tcl``);
* the top is placed at a density of 0.42, and AO221, AO222, OA222 and AO33 are kept out of its synthesis.

Placement
---------

Run top-place-15 (commit ``6862e6e``) fenced 6,596 cells and met setup at +12.5 ps with ideal clocks, against +10.1 ps
for top-place-13. The logic column's cell area by band of height (``place_units.rpt``):

.. list-table::
   :header-rows: 1

   * - band, um
     - top-place-13 density
     - top-place-15 density
     - top-place-15 crossbar, um2
     - top-place-15 banks, um2
   * - 410.4 to 432.0
     - 2.7%
     - 12.9%
     - 0.2
     - 131.5
   * - 367.2 to 388.8
     - 4.1%
     - 13.9%
     - 12.2
     - 130.0
   * - 302.4 to 324.0
     - 15.5%
     - 27.8%
     - 218.4
     - 68.6
   * - 237.6 to 259.2
     - 42.0%
     - 37.9%
     - 391.2
     - 0.0
   * - 216.0 to 237.6
     - 41.1%
     - 37.7%
     - 387.7
     - 1.0
   * - 151.2 to 172.8
     - 40.0%
     - 30.3%
     - 305.7
     - 5.8
   * - 108.0 to 129.6
     - 42.4%
     - 36.4%
     - 352.9
     - 10.0

The densest band fell from 42.6% to 37.9%. The crossbar now spreads from 87 to 345 um and into the channels beside
the spine, and each bank's controller stands in its band. The north end of the column is still light: the crossbar
does not reach past bank 5's row.

.. image:: top_place15_units.png
   :width: 300

The top has 50,880 standard cells after placement without taps (synthesis 43,373, with the AXI register stage, the 625
flops of the read-data stage and the split AND-OR cells), against 42,402 in top-place-13.

Clock tree
----------

The L1 collars' 13 flops and each L1 wrapper's reset copy now leave the register tree and hang on a tap of their own, as
the macros do, balanced to the top registers' mean; the tree builder adds no dummy loads. The first collar taps
(top-cts-17) left a BUFx2 half way to the collar, which drove 68 um of wire and 13 flops and gave their clock pins
460 ps of slew at global route (top-grt-16, which the electrical check stopped). Each collar's tap buffer now stands at
the centre of its flops, with a chain buffer at least every 25 um and sizes from BUFx4 up (top-cts-18).

.. list-table::
   :header-rows: 1

   * - at SS, ps
     - top-cts-16
     - top-cts-18
   * - top registers, mean and spread
     - 790.1, 144.0
     - 796.8, 149.8
   * - tile registers against the top's mean
     - 19.6 early to 9.2 late
     - 15.7 early to 14.5 late
   * - bank macros, spread
     - 130.7
     - 77.8
   * - L1 collars, spread
     - on the register tree
     - 27.7
   * - dummy loads
     - 991
     - 0

The bank macros are still clocked up to 28 ps after their controllers' registers instead of 50 ps before
(``cts_taps.rpt``), and the tiles are up to 15.7 ps off their targets against 10 ps.

Global route and the first detailed route
-----------------------------------------

Global route of top-cts-18 had no overflow (M3 at 29.5% of its resources, the most used). The hold ECO left setup at
-41.4 ps at SS on 31 endpoints (the worst at ``u_tile7/core_req_addr[8]``, whose tile is 15.7 ps early) and hold at
-7.7 ps at FF on 2 (top-hold-11). The electrical check stopped the flow on one pin, the input of a collar's chain buffer
at 339 ps of slew at SS, which a BUFx2 drove around its tile; collar chains are now BUFx4 (not yet run).

To judge the spine change at the router, top-route-20 routed that database outside make at 12 threads. It stopped in
pin access after 10 s::

   [ERROR DRT-0073] No access point for u_tile0/clk (cms_tile).

The tile's clock pin is a 0.24 x 0.024 um M4 shape at its spine edge, and the new abstract obstructed M3 and M5 over the
whole edge strip, so the router could reach the pin only on M4 from the channel, where the top's own shapes beside
``u_tile0`` left it no point. The abstract now leaves a strip on the layers above and below each pin's layer as well,
with the tile's own shapes there obstructed one by one (M3 162, M4 52, M5 43 rectangles). A pin-access run on the
floorplan of the same commit with the new abstract found an access point for every one of 3,453 pins in 42 unique
instance patterns, but standard cells were not yet placed there.

First route of the spine
------------------------

The flow at ``01fcc6e`` ran again from the floorplan with that abstract: placement as in top-place-15 (+12.5 ps,
the same densities by band), the clock tree with collar chains of BUFx4, global route without overflow (M3 the most
used at 29.2%), and the hold ECO (top-hold-12): setup -30.9 ps at SS on 23 endpoints, hold +15.9 ps at SS and -6.2 ps at
FF on one, and the electrical check clean at SS, TT and FF (worst slew 291 ps against 320 at SS). Every setup miss is a
core request's address bit 8 or 9 into its tile: the tile's own input budget for the core ports is 520 ps, the top's
500 ps plus 51 ps for the port's buffer and wire, and the tile's clock pin is up to 14 ps early of its target.

Run top-route-21 routed it through make on 12 threads (``route.log``, the router's own figures):

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 1st
     - 17,831
     - 19 min 5 s
   * - 2nd
     - 2,080
     - 28 min 1 s
   * - 3rd
     - 1,050
     - 9 min 33 s
   * - 4th
     - 57
     - 4 min 25 s
   * - 5th to 19th
     - 40, then 28 from the 7th, 35 at the 18th
     - 3 to 4.5 min the iterations that rip up, seconds the others

Against top-route-19, whose one iteration left 19,387 markers after 37 to 52 minutes, the first iteration took 19
minutes and the route fell under 60 markers in about an hour. The router's peak was 29.7 GB (its own figure), against
27 GB in top-route-19; the two ran on different placements and the old abstract was not routed on this one, so the
share of the memory that the abstract saves is not measured. The markers after the second iteration, with
``scripts/route_markers.py`` (the first iteration's report is not written by the router):

.. code-block:: text

   by region                       by layer
     logic column       1382         M2   971   M3   641   M4   183   V3   102
     channels and edges  650         M1    62   M6    61   V4    27   M5    18
     over tiles           48

.. image:: top_route21_markers.png
   :width: 300

The logic column holds 1,382 of them against 14,246 after the first iteration of top-route-19; no band of height holds
more than 175. The route was stopped by hand at the 19th iteration, since 28 markers had stood for 12 iterations:
25 between a top net to an L1 macro and a tile (on M6 but two on M5), at the same pins of
every tile (``l1_rdata[16]``, ``l1_rdata[207]``, ``l1_wdata[143]`` and others). The cause is in the abstract:
``write_abstract_lef`` merges a pin's own wiring near the edge with its neighbours' into one obstruction, and the pin
``l1_rdata[207]`` (M6, 0 to 0.24 um from the edge) had its own via landing (0.085 to 0.131 um) inside an obstruction
from 0.085 to 0.120 um and another from 0.120 to 1.139 um. Any top wire that reached the pin broke the spacing to its
own net's metal. The abstract now takes every shape within the 0.5 um strips from the routed tile
(``flow/tile/abstract_strips.py``): a shape of a pin's net joins that pin's port, any other is an obstruction, each
clipped to the strip (933 pins gain their own wiring; M3 133, M4 125, M5 85 and M6 71 obstructions). The floorplan's
pin-track check now reads each pin's shape on the tile's outline rather than the pin's bounding box, which the added
wiring widened. The other three markers were spacing on M6 between an L1 net and the top's VDD, just west of ``u_tile0`` and
``u_tile2``. There a VDD strap of the top's M6 ended 0.096 um short of the tile, on the very track of the tile's pin
(``l1_wdata[206]`` at y = 93.76 um within the strap's 93.633 to 93.921 um), with the top's M5 VDD strap across its end
at 44.712 to 44.832 um, so the router could reach the pin on neither layer. The tiles' grid in
``flow/top/power_grid.tcl`` now has a halo of 1 um on their east and west edges: the M6 straps there end at the last
M5 strap before it (39.432 um beside ``u_tile0``), and the cells in the 5 um between are fed by their rails.


Second route of the spine
-------------------------

With both changes the top ran again from the floorplan (flow ``d261f22``). Placement (top-place-16) met setup at
+12.9 ps with ideal clocks on 50,954 cells without taps (8,730 um2). The clock tree (top-cts-20, ``cts_skew.rpt``)
spread wider than in top-cts-18:

.. list-table::
   :header-rows: 1

   * - at SS, ps
     - top-cts-18
     - top-cts-20
   * - top registers, mean and spread
     - 796.9, 149.8
     - 792.8, 173.8
   * - tile registers against the top's mean
     - 21.3 early to 8.2 late
     - 30.9 early to 1.7 early
   * - bank macros, spread
     - 77.8
     - 105.8
   * - L1 collars, spread
     - 27.8
     - 55.8

The tiles' taps are built of BUFx12 stages of about 30 ps, and sizing the last two buffers left ``u_tile0`` 24.9 ps
and ``u_tile3`` 18.4 ps early of their targets at SS (``cts.log``). After global route (no overflow, M3 at 28.5%) and
the hold ECO (top-hold-13), setup was -14.3 ps at SS on 10 endpoints, again core address bits 8 and 9 into the early
tiles, hold +7.7 ps at SS and -9.3 ps at FF on one (``scan_in[35]`` into the DMA port), and the electrical check was
clean at all three corners.

Run top-route-22 routed it through make on 12 threads; the router ran its 64 iterations in 66 minutes with a peak of
30.7 GB (31.4 GB resident by ``/usr/bin/time``):

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 1st
     - 17,794
     - 20 min 35 s
   * - 2nd
     - 2,004
     - 24 min 35 s
   * - 3rd
     - 1,044
     - 9 min 4 s
   * - 4th
     - 24
     - 3 min 54 s
   * - 5th to 64th
     - 5, then 4 to the end
     - seconds each

No marker after the second iteration lies on M6 (981 on M2, 657 on M3, 167 on M4; 1,374 in the logic column, 26 over
the tiles). The four that stood to the end are one end-of-line keep-out on M4 at each east tile, between the top's nets
to ``l1_rdata[52]`` and ``l1_rdata[59]``, at the inner edge of the abstract's strip (0.5 um into the tile). There the
abstract had clipped both pins' own wiring: ``l1_rdata[52]``'s wire, which runs on to 0.813 um, ended at 0.5 um, with a
0.007 um sliver of ``l1_rdata[59]``'s via landing on the next track. The line end was the clipping's, not the tile's.
The abstract now keeps each shape that reaches into a strip whole, and the flow is running again from the floorplan.

Third route of the spine
------------------------

The flow at ``87b4c6f`` ran again from the floorplan. Placement (top-place-17): +12.9 ps with ideal clocks, 50,924
cells without taps (8,727 um2). Clock tree (top-cts-21, ``cts_skew.rpt``, at SS): top registers at 804.3 ps mean with
162.7 ps of spread, tile registers 23.3 ps early to 3.6 ps late of that mean, bank macros spread over 71.7 ps, L1
macros over 12.4 ps and L1 collars over 49.1 ps; ``u_tile7`` is 18.9 ps early of its target at SS (``cts.log``).
After global route (no overflow, M3 at 28.7%) and the hold ECO (top-hold-14): setup -18.8 ps at SS on 7 endpoints
(``u_tile3``'s ``core3_req_ready`` output, the reset synchronizer into ``u_tile7``, ``axi_bready`` into the DMA
port), hold +10.6 ps at SS and +2.3 ps at FF, and the electrical check clean at SS, TT and FF.

Run top-route-23 routed it through make on 12 threads and ended clean (``route.log``):

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 1st
     - 16,692
     - 19 min 4 s
   * - 2nd
     - 2,034
     - 26 min 59 s
   * - 3rd
     - 1,095
     - 10 min 12 s
   * - 4th
     - 40
     - 4 min 24 s
   * - 5th and 6th
     - 2
     - 1 min 50 s
   * - 7th
     - 0
     - 33 s

The route stage took 3,859.7 s (64 min) with a router peak of 30.3 GB (31.0 GB resident by ``/usr/bin/time``), against
one iteration of 37 to 52 minutes and 19,387 markers in top-route-19. On the extracted routes, before the post-route
ECO, setup is -57.7 ps at SS on 103 endpoints (TNS -1.626 ns) and hold -11.3 ps at SS and -9.3 ps at FF on 14
(``eco_before.rpt``); the ECO's repair (553 cells added, 157 resized, 17 removed) brought its estimate to +1.2 ps of
setup, +11.3 ps of hold at SS and -9.3 ps at FF on one endpoint (``eco_repaired.rpt``). Of 68,156 wires it kept 67,188
and destroyed 968, and 1,504 nets were left to route. Its detailed route, though, treats the whole block again: the
first iteration took 30 minutes and ended with 8,740 markers, as a route from guides would. It then fell to 873, 753,
16 and 0: the stage ended clean after 4,795 s of detailed route and 4,806 s in all (1 h 21 min by ``/usr/bin/time``,
33.4 GB resident), and ``final`` and the GDS followed (top-eco-2). The final database's own report with SPEF read per
corner (``final_summary.rpt``) has setup -19.4 ps at SS on 7 endpoints, six of them AXI inputs into the DMA port's
first registers (``axi_awlen[6]`` the worst) and one crossbar path at -0.7 ps, and hold +13.6 ps at SS and -7.5 ps at FF
on one endpoint (``core3_req_addr[8]`` into ``u_tile3``). Sign-off has not run on it. So on the top the stage costs about as much as the route itself, as on the tile
(``runs/top_eco.rst``); the extraction took 27 s, the repair 4 minutes and the global route 4.6 minutes.

``make check-tile-routing`` on this database fails as before, now with 5,655 top shapes below M6 over
the tiles (575 to 824 shapes of 136 to 173 nets a tile): every one lies within 0.45 um of a tile's edge, inside the abstract's 0.5 um strips (M4
1,089, M5 605, V4 450, M3 186), where the top reaches the pins and their own wiring. The check allows only one track
beside a pin, so it stays open; whether those wires keep their spacing to the tile's own metal is for sign-off's DRC
on the merged layout, which has not run.

Checks of ``signoff`` run on that database with ``--only`` (``build/cobar_cms/so_logic``): lock, size, equiv,
structure, placement and grid pass; crossings fails on 32 paths from ``scan_in`` into the tiles' scan inputs, which
the functional SDC now waives for setup and the check therefore takes as asynchronous, with no ``[[crossing]]`` entry
for them. No other check has run on it.

.. image:: top_eco2.png
   :width: 300

The routed top of top-eco-2 from its GDS (``make top-final-picture``): M3 blue, M4 green, M5 orange, M6 red.
