Runs
====

One row for each run of the flow that decided something, failed ones included. Slack is in ps at the slow corner (SS,
5% OCV, uncertainty in), hold at the fast corner unless the row says otherwise. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 9 9 9 9 9 11 12

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record

   * - tile-place-1
     - cms_tile
     - detailed placement
     - -433
     - -433
     - (SS)
     - (none)
     - (none)
     - (not kept)
     - :doc:`tile_place`
   * - tile-place-2
     - cms_tile
     - detailed placement
     - -33
     - -33
     - +16 (SS)
     - (none)
     - (none)
     - 3,230
     - :doc:`tile_place`
   * - top-place-1
     - cobar_cms
     - detailed placement
     - -2,190
     - -326,498
     - (not read)
     - (none)
     - (none)
     - 8,275
     - :doc:`top_place`
   * - top-place-2
     - cobar_cms
     - detailed placement
     - -387
     - -54,638
     - (not read)
     - (none)
     - (none)
     - 8,430
     - :doc:`top_place`
   * - tile-route-1
     - cms_tile
     - routed, GDS, sign-off
     - +16.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 3,606
     - :doc:`tile_route`
   * - top-place-3
     - cobar_cms
     - detailed placement
     - -4.9
     - -42
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_place`
   * - top-place-4
     - cobar_cms
     - detailed placement
     - -260
     - -30,500
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_place`
   * - top-place-5
     - cobar_cms
     - detailed placement
     - -87
     - -381
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_place`
   * - top-place-6
     - cobar_cms
     - detailed placement
     - +8.7
     - 0
     - (not read)
     - (none)
     - (none)
     - 8,452
     - :doc:`top_place`
   * - tile-eco-1
     - cms_tile
     - ECO, detailed route stopped
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 445 (stopped)
     - (not read)
     - :doc:`tile_eco`
   * - tile-route-2
     - cms_tile
     - routed, GDS, sign-off (22 entries)
     - +27.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 3,478
     - :doc:`tile_route2`
   * - top-place-7
     - cobar_cms
     - detailed placement (22-entry tile)
     - -23.9
     - -23.9
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_cts`
   * - top-cts-2
     - cobar_cms
     - clock tree, repair stopped
     - -196
     - (not read)
     - -103 (SS)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_cts`
   * - top-cts-6
     - cobar_cms
     - clock tree without the tiles, repair stopped
     - -188
     - (not read)
     - -83 (SS)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_cts`
   * - top-place-8
     - cobar_cms
     - detailed placement (crossbar change)
     - -23.6
     - -23.6
     - (not read)
     - (none)
     - (none)
     - 8,541
     - :doc:`top_route`
   * - top-cts-8
     - cobar_cms
     - clock tree, repair
     - -109.2
     - -998
     - +9.4 (FF)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-cts-9
     - cobar_cms
     - clock tree, repair (delay cells for hold)
     - -2.6
     - -8.5
     - -38.5 (FF)
     - (none)
     - (none)
     - 9,647
     - :doc:`top_route`
   * - top-grt-9
     - cobar_cms
     - global route, repair stopped
     - (not read)
     - (not read)
     - (not read)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-grt-10
     - cobar_cms
     - global route, repair stopped
     - -15.3
     - -122
     - -64.6 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-grt-11
     - cobar_cms
     - global route, setup repair
     - -5.6
     - -5.6
     - -64.4 (FF)
     - 0
     - (none)
     - 9,759
     - :doc:`top_route`
   * - top-hold-1
     - cobar_cms
     - hold ECO trial on the global routes
     - -63.5
     - (not read)
     - -86.6 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-route-12
     - cobar_cms
     - detailed route, stopped in its second iteration
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 28,102 after the first iteration
     - (not read)
     - :doc:`top_route`
   * - top-hold-2
     - cobar_cms
     - hold ECO trial, incremental global route
     - -23.6
     - -558.8
     - -16.0 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-hold-3
     - cobar_cms
     - setup recovery trial on top-hold-2
     - -18.7
     - -149.0
     - -16.0 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-hold-4
     - cobar_cms
     - hold ECO with setup recovery (make top-hold)
     - -18.7
     - -172.6
     - -16.0 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-cts-10
     - cobar_cms
     - trial: tree with root buffers one at a time, repair
     - -16.1
     - (not read)
     - -41.4 (FF)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-grt-12
     - cobar_cms
     - trial: global route after top-cts-10
     - -7.4
     - -15.7
     - -76.7 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-hold-5
     - cobar_cms
     - trial: hold ECO after top-grt-12
     - -35.0
     - (not read)
     - -31.2 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-route-13
     - cobar_cms
     - detailed route from top-grt-11, stopped in its first iteration for top-hold-4
     - (not read)
     - (not read)
     - (not read)
     - 0
     - (not read)
     - (not read)
     - :doc:`top_route`
   * - top-route-14
     - cobar_cms
     - detailed route from top-hold-4, stopped in its second iteration
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 28,245 after the first iteration
     - (not read)
     - :doc:`top_route`
   * - top-route-15
     - cobar_cms
     - first-pass route of one iteration, ended by a machine replacement
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 16,958 at 80% of the first iteration
     - (not read)
     - :doc:`top_route`
   * - tile-route-3
     - cms_tile
     - rebuilt from synthesis on a new machine: routed, GDS, sign-off
     - +27.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 3,446 (sign-off)
     - :doc:`top_route`
   * - top-place-9
     - cobar_cms
     - detailed placement (rebuild)
     - +11.2
     - 0
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-cts-11
     - cobar_cms
     - clock tree, repair (rebuild)
     - -2.6
     - -8.5
     - -38.5 (FF)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-grt-13
     - cobar_cms
     - global route, setup repair (rebuild)
     - +5.8
     - 0
     - -72.8 (FF)
     - 0
     - (none)
     - 9,758
     - :doc:`top_route`
   * - top-hold-6
     - cobar_cms
     - hold ECO with setup recovery, margin read in the wrong unit
     - -18.8
     - -231.4
     - -20.2 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-route-16
     - cobar_cms
     - detailed route from top-hold-6, stopped in its first iteration
     - (not read)
     - (not read)
     - (not read)
     - 0
     - (not read)
     - (not read)
     - :doc:`top_route`
   * - top-hold-7
     - cobar_cms
     - hold ECO with setup recovery at a 10 ps hold margin
     - -41.3
     - -362.0
     - -20.5 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-route-17
     - cobar_cms
     - first-pass route of two iterations, final, GDS, views, partial sign-off
     - -322 (sign-off)
     - (not read)
     - -2.3 (FF, sign-off)
     - 0
     - 9,374 kept
     - (not read)
     - :doc:`top_route`
   * - top-place-10
     - cobar_cms
     - trial: detailed placement with every tile pin on the top's tracks
     - +10.2
     - 0
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-cts-12
     - cobar_cms
     - trial: clock tree, repair
     - -6.0
     - -8.3
     - -32.6 (FF)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-grt-14
     - cobar_cms
     - trial: global route, setup repair
     - -10.3
     - -10.3
     - -108.1 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-hold-8
     - cobar_cms
     - trial: hold ECO with setup recovery
     - -23.4
     - -479.0
     - -34.4 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-route-18
     - cobar_cms
     - trial: first route iteration only
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 23,249 after the first iteration
     - (not read)
     - :doc:`top_route`
   * - tile-route-4
     - cms_tile
     - rebuilt at 18 write-buffer entries with the M6 bands from the top edge: routed, GDS, sign-off
     - +19.0
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3,152 (sign-off)
     - :doc:`top_route`
   * - top-place-11
     - cobar_cms
     - trial on the 22-entry tile: wider logic column, density 0.5, every buffer tree kept
     - +10.0
     - 0
     - (not read)
     - (none)
     - (none)
     - 85,805 (with macros)
     - :doc:`top_route`
   * - top-place-12
     - cobar_cms
     - trial: buffer trees kept only for nets of over 1,000 loads
     - +10.2
     - 0
     - (not read)
     - (none)
     - (none)
     - 85,425 (with macros)
     - :doc:`top_route`
   * - top-cts-13
     - cobar_cms
     - trial on top-place-11: spine trunk of BUFx12 every 60 um (stopped after the tile taps)
     - (not read)
     - (not read)
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-place-13
     - cobar_cms
     - detailed placement on the 18-entry tile
     - +10.1
     - 0
     - (not read)
     - (none)
     - (none)
     - 80,427 (with macros)
     - :doc:`top_route`
   * - top-cts-14
     - cobar_cms
     - spine trunk of BUFx16f every 120 um (stopped after the tile taps)
     - (not read)
     - (not read)
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-cts-15
     - cobar_cms
     - spine trunk of BUFx12 every 60 um; stopped at its skew report
     - (not read)
     - (not read)
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-cts-16
     - cobar_cms
     - clock tree, taps and repair
     - -19.6
     - -307.1
     - -32.4 (FF)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-grt-15
     - cobar_cms
     - global route with repair on the routes, no overflow
     - -11.4
     - -11.4
     - -66.4 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-hold-9
     - cobar_cms
     - hold ECO (1,292 delay cells); electrical check clean at SS, TT and FF
     - -36.2
     - -401.4
     - +0.2 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_route`
   * - top-route-19
     - cobar_cms
     - one detailed-route iteration, markers kept; final, GDS, views, partial sign-off
     - -52.3
     - -1,013
     - -12.6 (FF)
     - 0
     - 19,387 after the first iteration
     - (not read)
     - :doc:`top_route`
   * - tile-eco-control
     - cms_tile
     - detailed route of the untouched routed tile (tile-route-4), two iterations, stopped
     - (not read)
     - (not read)
     - (not read)
     - (none)
     - 517 after each of two iterations
     - 3,182
     - :doc:`top_eco`
   * - tile-eco-2
     - cms_tile
     - post-route ECO trial, hold margin 25 ps: 2,535 hold buffers, 5,065 nets routed, then final
     - +25.6
     - 0
     - +22.7 (FF)
     - 0
     - 0
     - 3,367
     - :doc:`top_eco`
   * - top-eco-1
     - cobar_cms
     - post-route ECO on top-route-19: repair done, route stopped at 10% of the first iteration
     - +3.7 (estimate)
     - 0 (estimate)
     - -0.1 (FF, estimate)
     - 0
     - (not routed)
     - (not read)
     - :doc:`top_eco`
   * - top-place-14
     - cobar_cms
     - detailed placement, trial of the bank fences on the RTL without the read-data stage (density 0.5)
     - +10.7
     - 0
     - (not read)
     - (none)
     - (none)
     - (not read)
     - :doc:`top_spine`
   * - top-place-15
     - cobar_cms
     - detailed placement: read-data stage, bank fences, density 0.42, four AND-OR masters kept out (``6862e6e``)
     - +12.5
     - 0
     - (not read)
     - (none)
     - (none)
     - 8,722
     - :doc:`top_spine`
   * - top-grt-16
     - cobar_cms
     - global route and hold ECO on top-cts-17; electrical check failed on 13 L1 collar clock pins (468 ps at SS)
     - -8.6
     - -16
     - +0.6 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_spine`
   * - top-hold-11
     - cobar_cms
     - global route and hold ECO on top-cts-18; electrical check failed on one collar chain buffer input (339 ps at SS)
     - -41.4
     - -510
     - -7.7 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_spine`
   * - top-route-20
     - cobar_cms
     - detailed route of top-hold-11 outside make (its electrical check had failed); stopped in pin access, DRT-0073 on
       ``u_tile0/clk``, with the new tile abstract
     - (not read)
     - (not read)
     - (not read)
     - 0
     - (not routed)
     - (not read)
     - :doc:`top_spine`
   * - top-hold-12
     - cobar_cms
     - floorplan to hold ECO again with the abstract's via strips (flow ``01fcc6e``, placement as top-place-15);
       electrical check clean at SS, TT and FF
     - -30.9
     - -291
     - -6.2 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_spine`
   * - top-route-21
     - cobar_cms
     - detailed route of top-hold-12 through make, 12 threads; stopped by hand after 19 iterations at 28 to 35 markers,
       all but three on the L1 pins' own wiring, which the abstract gave as obstructions
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 17,831 after the first iteration, 57 after the fourth, 35 at the stop
     - (not read)
     - :doc:`top_spine`
   * - top-place-16
     - cobar_cms
     - detailed placement on the grid with the tiles' 1 um halo and the abstract with the pins' own wiring (``d261f22``)
     - +12.9
     - 0
     - (not read)
     - (none)
     - (none)
     - 8,730
     - :doc:`top_spine`
   * - top-hold-13
     - cobar_cms
     - clock tree (top-cts-20), repair, global route and hold ECO on top-place-16; electrical check clean at SS, TT and FF
     - -14.3
     - -81
     - -9.3 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_spine`
   * - top-route-22
     - cobar_cms
     - detailed route of top-hold-13 through make, 12 threads, 64 iterations in 66 min, router peak 30.7 GB; stopped by
       the flow on 4 markers, one at the same two L1 pins of each east tile
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 17,794 after the first iteration, 24 after the fourth, 4 at the end
     - (not read)
     - :doc:`top_spine`
   * - tile-signoff-5
     - cms_tile
     - full sign-off of tile-route-4 on the RTL and bench of ``01fcc6e``: 27 checks pass, record fails on the bench's
       three new figures
     - +19.0
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3,152 (sign-off)
     - :doc:`virus_power`
   * - top-place-17
     - cobar_cms
     - detailed placement with the abstract's strip shapes kept whole (``87b4c6f``)
     - +12.9
     - 0
     - (not read)
     - (none)
     - (none)
     - 8,727
     - :doc:`top_spine`
   * - top-hold-14
     - cobar_cms
     - clock tree (top-cts-21), repair, global route and hold ECO on top-place-17; electrical check clean at SS, TT and FF
     - -18.8
     - -53
     - +2.3 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_spine`
   * - top-route-23
     - cobar_cms
     - detailed route of top-hold-14 through make, 12 threads: clean after 7 iterations, route stage 64 min, router peak
       30.3 GB; extracted before the ECO
     - -57.7
     - -1,626
     - -9.3 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_spine`
   * - top-eco-2
     - cobar_cms
     - post-route ECO on top-route-23 through make (553 cells added, 157 resized, 1,504 nets routed, clean, 1 h 21 min),
       then final and GDS; figures from the final database's own report
     - -19.4
     - -65
     - -7.5 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_spine`
   * - top-signoff-1
     - cobar_cms
     - first full sign-off of the top, on top-eco-2 (``signoff run -j 10``, 71 min): 20 checks pass; open routing and
       LVS (one short of VDD to VSS at a bump pin), DRC (39 markers in a fifth of the windows), slack, clocks (slew at
       TT on 130 pins)
     - -18.4
     - -59
     - -8.2 (FF)
     - 0
     - 39
     - 10,066 (sign-off)
     - :doc:`top_signoff`
   * - tile-signoff-6
     - cms_tile
     - full sign-off of tile-route-4 (``signoff run -j 4``, 1 h 47 min beside the top's flow): SIGNOFF PASS, 28 checks,
       record included
     - +19.0
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3,152 (sign-off)
     - :doc:`virus_power`
   * - top-place-18
     - cobar_cms
     - detailed placement on the grid of flow ``c419be3`` (bump pins per strap): as top-place-17
     - +12.9
     - 0
     - (not read)
     - (none)
     - (none)
     - 8,727
     - :doc:`top_signoff`
   * - top-hold-16
     - cobar_cms
     - clock tree with leaf wires split every 30 um (top-cts-22: 523 buffers, top registers spread 348.4 ps at SS,
       tiles up to 29.0 ps late at FF), repair, global route and hold ECO with the slew sizing step; electrical check
       clean at SS, TT and FF (top-hold-15 had stopped on one pin at 324 ps)
     - -30.0
     - -210
     - -17.9 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_signoff`
   * - top-route-24
     - cobar_cms
     - detailed route of top-hold-16 through make, 12 threads: clean after 7 iterations, 4,519 s, router peak 30.1 GB;
       extracted before the ECO
     - -34.4
     - -512
     - -40.0 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-eco-3
     - cobar_cms
     - post-route ECO on top-route-24, three attempts through make and one outside: global route congested twice (GRT-0116), then the detailed
       route stopped in its third iteration on DRT-1231, twice; figures of its repair estimate
     - -27.6
     - -84
     - -40.0 (FF)
     - 2 gcells
     - 1,085 after the second iteration
     - (not read)
     - :doc:`top_signoff`
   * - top-hold-trial-1
     - cobar_cms
     - clock tree with leaf wires split every 50 um to the hold ECO on top-place-18, outside make on 3 threads
     - -67.3
     - -117
     - -26.8 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_signoff`
   * - top-hold-17
     - cobar_cms
     - third build from top-place-18: long leaf nets get copies of their driver (top-cts-23: 154 copies, worst clock
       pin 48.3 ps at SS on the estimate), tiles on BUFx6f chains (0.8 ps late to 9.6 ps early at FF), repair, global
       route (top-grt-18) and hold ECO sized by load (1,619 delay cells)
     - -28.9
     - -103
     - -9.4 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_signoff`
   * - top-route-25
     - cobar_cms
     - detailed route of top-hold-17 through make, 12 threads: clean after 25 iterations, 3,523 s, router peak 30.2 GB;
       extracted before the ECO
     - -35.1
     - -407
     - -23.2 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-eco-4
     - cobar_cms
     - post-route ECO on top-route-25 routing the changed nets: eight output buffers moved to the tiles' pins, 547
       cells added; stopped on DRT-1231 at two untouched SI pins in the third iteration, the second attempt stopped by
       hand; figures of its repair estimate
     - -11.6
     - -16
     - +3.6 (FF)
     - 1 gcell
     - 8,672 after the first iteration
     - (not read)
     - :doc:`top_signoff`
   * - top-eco-5
     - cobar_cms
     - the same repair, then the whole block routed again on the ECO's guides: clean after 8 iterations, 4,624 s,
       peak 33.7 GB; the flow's final timing
     - -5.9
     - -10
     - +0.4 (FF)
     - 1 gcell
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-signoff-2
     - cobar_cms
     - full sign-off of top-eco-5 (``signoff run -j 12 --record``, 60 min): 24 checks pass, routing, LVS, clocks and
       hold among them; open slack (3 endpoints) and DRC (2 M4 markers at ``u_tile3``'s west edge)
     - -5.9
     - -10
     - +0.8 (FF)
     - 0
     - 2
     - 10,110 (sign-off)
     - :doc:`top_signoff`
   * - top-vt-1
     - cobar_cms
     - flavour swap on top-eco-5 (``flow/top/vt_swap.tcl``): 73 RVT data cells on the paths under 5 ps swapped for LVT,
       no wire changed; the flow's final timing
     - +3.7
     - 0
     - +0.4 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-signoff-3
     - cobar_cms
     - full sign-off of top-vt-1 (``signoff run -j 12 --record``, 60 min): SIGNOFF OPEN, 28 checks pass; open DRC (the
       same 2 M4 markers at ``u_tile3``'s west edge)
     - +3.7
     - 0
     - +0.8 (FF)
     - 0
     - 2
     - 10,110 (sign-off)
     - :doc:`top_signoff`
   * - tile-signoff-7
     - cms_tile
     - release sign-off of tile-route-4, its GDS streamed again by ``flow/tile/stream.sh`` (the same layout, new time
       stamps), at commit ``bea37b0`` (``signoff run signoff/cms_tile.toml -j 3 --release``, 6,163 s beside the top's
       flow): SIGNOFF PASS, 28 checks, figures as recorded
     - +19.0
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3,152 (sign-off)
     - :doc:`virus_power`
   * - top-hold-18
     - cobar_cms
     - fourth build, from the floorplan, at commit ``955047f``: the tile abstract with its router's patches, a 320 ps
       slew limit at every pin (placement repaired 1,740 nets), the tile's FF view with early clock-to-output arcs;
       top-place-19 +10.1 ps in 1,066 s; top-cts-24 tiles' registers 11.2 ps late to 7.1 ps early at SS and 2.5 ps
       late to 8.3 ps early at FF; top-grt-19 no overflow; hold ECO 1,719 delay cells. Setup misses are the
       ``core*_req_addr[8]`` and ``[9]`` inputs into the tiles, hold one scan input
     - -21.6
     - -99
     - -6.6 (FF)
     - 0
     - (none)
     - (not read)
     - :doc:`top_signoff`
   * - top-route-26
     - cobar_cms
     - detailed route of top-hold-18 through make, 12 threads: clean after 7 iterations (18,068 markers after the
       first), 4,169 s, router peak 30.4 GB; extracted before the ECO
     - -69.2
     - (not read)
     - -31.9 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-eco-6
     - cobar_cms
     - post-route ECO on top-route-26: eight output buffers moved to the tiles' pins, 784 cells added, 81 resized,
       the whole block routed again on the ECO's guides, clean after 7 iterations, 3,749 s, peak 33.7 GB; the flow's
       timing after the stage
     - -2.3
     - -2
     - -4.1 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-vt-2
     - cobar_cms
     - flavour swap on top-eco-6 (``flow/top/vt_swap.tcl``, commit ``e3c3ded``): 19 cells RVT to LVT, 1 LVT to SLVT,
       5 input buffers LVT to RVT and 7 stages of tile and collar clock chains RVT to LVT for hold, no wire changed;
       the flow's final timing, hold +6.1 ps at SS
     - +5.0
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-signoff-4
     - cobar_cms
     - full sign-off of top-vt-2 (``signoff run -j 12 --record``, 2,738 s): SIGNOFF FAIL, 28 checks pass, DRC, LVS,
       routing, slack, clocks and IR among them; electrical fails on the slew of one delay cell's net at SS (368.8 ps
       at ``hold21446``, 370.3 ps at its load, against 320 ps)
     - +5.0
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 10,082 (sign-off)
     - :doc:`top_signoff`
   * - top-vt-3
     - cobar_cms
     - the flavour-swap stage again on top-eco-6 with its slew pass (commit ``95e2a7c``): as top-vt-2, and
       ``hold21446`` RVT to LVT (368.8 to 298.9 ps at SS), no pin over its slew limit left
     - +5.0
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - (not read)
     - :doc:`top_signoff`
   * - top-signoff-5
     - cobar_cms
     - full sign-off of top-vt-3 (``signoff run -j 12 --record``, 2,992 s): SIGNOFF PASS, 29 checks, DRC, LVS,
       routing, electrical, slack, clocks, IR, gate simulation with its BIST run and mutants among them
     - +5.0
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 10,082 (sign-off)
     - :doc:`top_signoff`
   * - top-signoff-6
     - cobar_cms
     - release sign-off of top-vt-3 at commit ``95f60ac`` (``signoff run -j 12 --release``, 2,849 s): SIGNOFF PASS,
       30 checks, the record compared
     - +5.0
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 10,082 (sign-off)
     - :doc:`top_signoff`
   * - top-clock-1
     - cobar_cms
     - ``make report-clock-offsets`` on top-signoff-5's netlists and parasitics (commit ``901f4af``): tiles' registers
       1.3 to 42.9 ps late of the top's at SS, 18.4 ps early to 13.8 ps late at FF; mean of all registers 764.7 ps
       against 754.3 ps for the top's own, the cause of the flat-timing miss
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - :doc:`top_signoff`
   * - release-1
     - both
     - ``make signoff`` from a clean checkout of commit ``24c6b32`` (tag ``v1.0``), 17,081 s: tile ``--release``
       SIGNOFF PASS, 28 checks; top ``--release`` SIGNOFF PASS, 30 checks; the same layout as top-signoff-5 and
       tile-signoff-7; own scripts: flat timing and tile routing fail as listed
     - +5.0
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 10,082 (sign-off)
     - :doc:`release`
   * - repair-1
     - both
     - ``make signoff`` at commit ``c40f3b7`` on the repaired RTL (refill mark in the miss cycle, held APB response
       across a reset of ``rst_n``): tile ``--release`` SIGNOFF PASS, 28 checks; top ``--release`` SIGNOFF FAIL on
       the record item alone (excepted endpoints 1,786 against 1,788), then, with that figure recorded again,
       SIGNOFF PASS, 30 checks, on the same layout; own scripts: flat timing (-9.5 ps) and tile
       routing (6,536 shapes) fail as listed
     - +7.3
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,096 (sign-off)
     - :doc:`repair`
   * - top-clock-2
     - cobar_cms
     - ``make report-clock-offsets`` on repair-1's netlists and parasitics: tiles' registers 13.3 to 41.9 ps late of
       the top's at SS (mean +27.6), 15.7 ps early to 30.0 ps late at FF (mean +3.2)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - :doc:`clock_retune`
   * - repair-2
     - cobar_cms
     - the new chain retune (``make top-clock``, flow at ``61b6f84``) on repair-1's route, 20 chain stages of six
       tiles to LVT, no wire changed; final, GDS, views; ``--release`` SIGNOFF PASS, 30 checks (3,981 s); own
       scripts: flat timing passes (setup +3.3 ps at SS, hold +4.5 ps at FF), tile routing fails as in repair-1
     - +7.3
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,096 (sign-off)
     - :doc:`clock_retune`
   * - top-route-27
     - cobar_cms
     - trial outside make: repair-1's placement (``6_1_hold.odb``) with the tile's edge strips closed but for a
       window of one pitch at each pin, routed on 8 threads: every pin accessed; 3,810 markers after iteration 1,
       1,493 of them in the strips (repair-1: 2,382 and 8), mostly shorts on the half-open neighbouring track;
       stopped in iteration 2
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 3,810
     - (not read)
     - :doc:`tile_views`
   * - top-route-28
     - cobar_cms
     - the same with windows of the layer's spacing, 12 threads: every pin accessed; 3,644 markers after iteration 1
       (1,327 in the strips), 2,453 after iteration 2 (1,224 in the strips, M4 end-of-line keep-outs and M5
       spacing on the L1 interface nets); stopped in iteration 3
     - (not read)
     - (not read)
     - (not read)
     - 0
     - 2,453
     - (not read)
     - :doc:`tile_views`
   * - top-clock-3
     - cobar_cms
     - ``make report-clock-offsets`` on repair-2: tiles' registers 4.2 ps early to 17.6 ps late at SS (mean +6.4),
       15.3 ps early to 13.8 ps late at FF (mean -4.7); three tiles within 10 ps at both corners
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - :doc:`clock_retune`
   * - clock-mix-1
     - cobar_cms
     - tree, repair, global route and hold ECO (``TOP_CHAIN_MIX=1``) on repair-1's tree database: tiles within
       5.6 ps of their targets at both corners on placement estimates; on global-route parasitics 27.0 to 45.4 ps
       early at SS, which repair-1's routing shifts would leave the near tiles 14 to 18 ps early at FF
     - -8.8
     - -88.7
     - -0.7
     - 0
     - (not routed)
     - 82,642
     - :doc:`clock_retune`
   * - clock-mix-2
     - cobar_cms
     - clock-mix-1's repaired database, global route and hold ECO with the clock nets on M4 to M7
       (``TOP_CLOCK_MIN_LAYER=M4``): top registers' mean within 11.5 ps (SS) and 6.6 ps (FF) of the tree's estimate;
       tiles 20.4 ps early to 3.8 ps late at SS and 6.8 ps early to 3.7 ps late at FF on global-route parasitics
     - +10.1
     - 0
     - +8.1
     - 0
     - (not routed)
     - 82,640
     - :doc:`clock_retune`
   * - release-2
     - both
     - ``make signoff`` from a clean checkout of commit ``dfa622f``: tile ``--release`` SIGNOFF PASS, 27 checks
       (lock not applicable, passed on its own); top ``--release`` SIGNOFF PASS, 30 checks; repair-1's route, clean
       after 96.8 min of detailed routing, peak 30.7 GB; repair-2's final database; own scripts: tile routing fails
       as listed
     - +7.3
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,096 (sign-off)
     - :doc:`release2`

RTL freeze
----------

The RTL is frozen from commit ``1a47cec`` (2026-12-23), the crossbar change that the clock-gate enable misses of run
top-cts-6 called for. At that commit the bench passes at both levels, with coverage of 100% of lines and branches in
the tile and 99.4% of lines and 99.0% of branches at the top, and coverage runs in CI. From here on, a change to
``rtl/`` needs a reason from a report, a review finding or a failing test, written in its commit message.
