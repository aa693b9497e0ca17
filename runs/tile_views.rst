Tile views against the routed top
=================================

The tile's abstract and timing views were written again from the signed-off tile (database sha256 ``6f76b26d``,
``make tile-views`` with ``BUILD_DIR`` on a copy) and held against the top of run top-route-19: its routed database
(``7_route.odb``), its final netlist and the parasitics of its partial sign-off. The top was not built again on the new
views.

Abstract
--------

``write_abstract_lef`` in this OpenROAD has two options. ``-bloat_factor`` grows each shape and left the counts below M6
as they were, and ``-bloat_occupied_layers`` covers every occupied layer whole, pins included, which leaves the top no
way into the pins. ``flow/tile/views.tcl`` therefore rewrites the obstructions itself. Each of M1 to M5 is one rectangle
over the outline, less a 0.5 um strip along every edge that has pins on that layer, and the writer's own shapes that
reach into such a strip stay as they are, because the tile's wires beside its pins lie there. M6 keeps its bands, and
the timing views were unchanged by this step (the SS Liberty compared equal).

.. list-table::
   :header-rows: 1

   * - layer
     - rectangles before
     - after
     - clear strip
   * - M1
     - 1
     - 1
     - none
   * - M2
     - 179
     - 1
     - none
   * - M3
     - 508
     - 8
     - south edge (scan, reset)
   * - M4
     - 732
     - 52
     - west and east edges (core, L1, spine)
   * - M5
     - 637
     - 1
     - none
   * - M6
     - 22
     - 22
     - west and east edges, as before

The tile has no pins on M5. The implant layers (LVTN, LVTP, RVTN, RVTP) are written as before.

``make check-tile-routing`` (``scripts/check_tile_routing.py``) reads a routed top and reports every signal wire or via
below M6 that lies over a tile's outline, except where it stays within one track of that tile's pin of the same net. On
``7_route.odb``, routed against the old abstract, it fails on all eight tiles with 3,876 shapes of 406 nets (M5 the
most, 1,347 shapes). Most are via stacks that reach the M4 pins from M5 or M2 within 0.5 um of the edge, and some run
far inside: one M5 wire of ``bar_inv_mask[1]`` runs 95 um along the spine edges of ``u_tile2`` and ``u_tile3``, 0.48 um in,
and ``u_tile0`` has M5 and V5 shapes 10.8 um inside. ``make check-tile-routing-bad`` strips the top of its signal routing and draws one
M3 wire across ``u_tile5``, one M7 wire over it and one M4 wire into a ``u_tile5`` pin of its net, and the check fails
on the M3 wire alone, as it must.

Flat timing
-----------

The flat run (``scripts/signoff/flat_timing.py``) reported 3,234 drivers without parasitics. None of them drives a pin:
2,232 are the outputs of the tiles' clock load cells and 991 those of the top's, one is the last buffer of the spine
trunk, eight are a tie cell in each tile, and two are the unread ports ``apb_penable`` and ``axi_wlast``. Extraction
writes no net for them. Every net that crosses into a tile was annotated from both sides. The script now gives each
load-less driver an empty network (a zero pi model on a pin, a net of zero capacitance on a port) and fails on any other
driver without parasitics. ``make check-flat-timing-unannotated-bad`` leaves the net from the input buffer of
``core3_req_wdata[11]`` out of the top's SPEF. The tile's side of that net is still annotated, and the script fails at
each corner on one partly annotated driver, ``input7096/Y``, whose load ``u_tile3/hold3189/A`` has no parasitics.

.. list-table::
   :header-rows: 1

   * - flat run, top-route-19
     - before
     - after
   * - drivers without parasitics (SS, FF)
     - 3,234
     - 0
   * - setup at SS
     - -211.8 ps
     - -211.8 ps
   * - hold at SS
     - +4.7 ps
     - +4.7 ps
   * - setup at FF
     - +17.1 ps
     - +17.1 ps
   * - hold at FF
     - -28.0 ps
     - -28.0 ps

Hold at the tile's inputs
-------------------------

At FF the flat run gives -28.0 ps from ``core3_req_wdata[11]`` into ``u_tile3/req_wdata_q[11]_reg``. The top timed with
the tile's FF view gives -12.0 ps on the same input (``report_checks -path_delay min -format full_clock_expanded`` in
both, the top's parasitics in both; sign-off's own run of the top read -10.9 ps there). Both sessions put the input's
edge at the same reference (about 395 ps) and clock ``u_tile3/clk`` at 317.0 ps, so the difference lies in the tile.

.. list-table::
   :header-rows: 1

   * - FF, ps
     - top with the view
     - flat
   * - data at the tile pin
     - 413.6
     - 415.5 (at ``hold3189/A``)
   * - tile clock pin, late
     - 317.0, slew 52.1
     - 320.1 at ``clkbuf_0_clk/A``, slew 60.2
   * - inside the tile
     - hold arc 100.6 (fall)
     - clock 164.1 to the register, hold 6.2, data 51.8 from the pin
   * - uncertainty
     - 8.0
     - 8.0
   * - slack
     - -12.0
     - -28.0

The view's arc is exactly the tile's own check without its 5% derates: 143.9 ps of nominal clock latency, less 49.5 ps of
nominal data delay, plus 6.2 ps of hold. OpenSTA's ``write_timing_model`` sets the derates aside while it builds the
model, and it times the clock from an ideal edge at the pin with scalar check arcs. The 16 ps are therefore made of the
tile's late clock derate (7.2 ps), its early data derate (2.5 ps) and the slew of the top's clock edge at the pin, which
slows the tile's first clock buffer from 18.1 to 30.5 ps (12.4 ps), less the slower data edge at the input pin, which
helps hold by 4.8 ps.

The fix is in the view writing. Before ``write_timing_model``, ``flow/tile/views.tcl`` now makes the wire from ``clk``
later on late paths, and earlier on early ones, by 5% of the latest register's clock latency (15.5, 11.0 and 8.4 ps at
SS, TT and FF), and gives ``clk`` a late input slew of 90, 70 and 65 ps at SS, TT and FF. The late slew is a budget for
the top, which top-route-19 meets at every tile (at most 85.4, 67.8 and 60.5 ps, at ``u_tile7``). The views are still
written without ``set_driving_cell``, and the recorded tile latency (278.9, 198.4, 151.9 ps) is unchanged. The hold arc
of ``core_req_wdata[11]`` at FF went from 100.6 to 123.8 ps and its setup arc from -76.2 to -67.8 ps. Timed with the new
views, the top's worst figures move as follows (the same sessions as above, not a sign-off run):

.. list-table::
   :header-rows: 1

   * - top with the tile views
     - old views
     - new views
     - flat
   * - hold at FF (``core3_req_wdata[11]`` the worst in the new)
     - -12.6 ps
     - -35.2 ps
     - -28.0 ps
   * - hold at SS
     - -2.0 ps
     - -6.1 ps
     - +4.7 ps
   * - setup at SS
     - -51.9 ps
     - -67.4 ps
     - -211.8 ps

The view now errs by about 7 ps on the safe side on that input, since it neither counts the slower data edge nor the
register's own latency rather than the latest one. The data paths inside the tile still go without their 5% derate,
which the clock term covers for hold but not for long setup paths.

Strips from the routed tile
---------------------------

The writer's shapes in the strips merge a pin's own wiring with its neighbours' (a via landing of ``l1_rdata[207]``
inside an obstruction that runs 0.085 to 1.139 um into the tile), and the top's router kept markers against them
(top-route-21, ``runs/top_spine.rst``). ``flow/tile/abstract_strips.py`` now lists, from the routed tile, every shape on
M1 to M6 that reaches within 0.5 um of the outline: a shape of a net with a boundary pin is written into that pin's
port, any other one is an obstruction, and ``views.tcl`` keeps those that reach into a strip of their layer, whole
(clipped, they gave neighbouring pins line ends that the tile does not have, top-route-22). From the signed-off tile
database: 933 pins gain their own wiring, and the obstructions are M1 1, M2 1, M3 133, M4 125, M5 85 and M6 49
(``views_SS.log``). The three Liberty views compared equal before and after.

Not done
--------

* The top was not rebuilt with the new abstract or views, so ``check-tile-routing`` has not seen a top routed against
  the new abstract, and the flat hold miss at FF stands until the top's hold repair runs on the new views.
* Setup at SS still differs by 160 ps on ``scan_in[28]`` into ``u_tile7``: the top drives that input over an
  unbuffered 400 um wire, and the tile's pin sees a 1,008 ps edge (333 ps of wire). The view's setup arc ignores the
  slew, and the flat run counts 500.6 ps up to the tile's first buffer. This is the top's slew miss, not the view's.
* Sign-off was not run on any of this.

Strips closed at the pins (trials top-route-27 and top-route-28)
---------------------------------------------------------------

The top's 6,536 shapes below M6 over the tiles (repair-1) all lie in the abstract's open 0.5 um strips. Most of them
are M5 wires and V4 vias that reach the tiles' M4 pins from above, and M4 jogs beside the pins. ``flow/tile/views.tcl``
can now close each strip but for a window around each pin's shapes on that layer (``make tile-views
TILE_ABSTRACT_WINDOWS=1``). The closures carry the layer's width as their design-rule width, so that as wide metal
they do not ask 72 nm of spacing on M4. The setting is 0 by default, which writes the abstract as before, byte for
byte (compared on the tile of repair-1). Every signed-off layout was routed against the open strips.

Both trials ran outside make. Each wrote the SS abstract from the tile of repair-1 into a scratch folder, added its
closures to the tile master of repair-1's ``6_1_hold.odb`` (the placement, tree and global routes of repair-1), and ran
``flow/top/route.tcl`` on that database. Markers were counted after each iteration by region, from the router's
``route_drc.rpt-N.rpt``, written after the router's optimization iteration N (counted from 0, so the count after
iteration 0 is the first that the router prints). "Strips" means within 0.6 um inside a tile's edge.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - markers
     - repair-1 (open strips)
     - top-route-27 (window: pin grown by the pitch)
     - top-route-28 (window: pin grown by the spacing)
   * - pin access
     - every pin
     - every pin (no macro pin without an access point)
     - every pin
   * - after iteration 1, all
     - 2,382
     - 3,810
     - 3,644
   * - of them in the strips
     - 8
     - 1,493
     - 1,327
   * - after iteration 2, all / in the strips
     - 1,305 / 5
     - (stopped)
     - 2,453 / 1,224

top-route-27 ran on 8 threads beside the top's sign-off and was stopped in iteration 2; top-route-28 was stopped in
iteration 3, at 1,938 markers with 30% of it done, to free the machine. Its strip markers were
mostly shorts of top wires on a neighbouring track that the window left half open: a window edge 48 nm from the pin
cuts through the next track's wire. top-route-28 therefore grows each pin only by the layer's spacing. That ended the
M3 and M4 shorts. Its strip markers after iteration 2 are M4 end-of-line keep-outs (501) and M5 keep-outs, spacing and
shorts (490), almost all on the L1 interface nets (``u_l1_ramK.wdata`` and ``macro_rdata``), whose pins stand densely
on the tiles' outer edges.

Cause
~~~~~

With M5 closed over the strip, a densely pinned edge can be reached only on M4 from the collar gap, and the vias up
to M5 then crowd just outside the tile. Their strip markers barely fell from iteration 1 to 2 (1,327 to 1,224), while
the markers elsewhere followed repair-1's (1,201 against 1,248).

The M4 keep-outs have a likelier and smaller cause in the windows themselves. M4's end-of-line keep-out
(``LEF58_EOLKEEPOUT`` in the kit's technology LEF) reaches 24.25 nm beside a line end, 24 nm in the database's 1 nm
units, and 48 nm along it. Grown by the spacing, 24 nm, a window ends exactly at the keep-out's side, so the closure
touches the keep-out of the pin's own line end on every pin, a line end that in the tile itself has nothing beside
it. ``make tile-views TILE_ABSTRACT_WINDOWS=2`` grows each window one unit past the layer's keep-out: on M4 and M5 by
49 nm along the layer's direction and 25 nm across it, which still closes the next track. Written from repair-1's
tile at SS into a scratch folder, that abstract closes the M4 strips with 1,359 obstructions around 2,498 pin windows
and the M5 strips with 360 around 298. No top has been routed against it.

Two further courses are left:

* a window on the layer above each pin, within the pin's own footprint, so that a via can land on the pin, with
  ``check-tile-routing``'s allowance for that via and its landing stated;
* the tile's L1 pins spread to every other track.

Neither has been tried. ``check-tile-routing`` was not run on either trial, since neither route was finished.
