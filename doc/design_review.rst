Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. The table
keeps each failing case that held, its severity, the fix that the plan and the specification now carry, and the test or run
that covers it. Bench runs are named by their plusargs (see :doc:`verification`).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ready registered on both sides of the tile boundary, the tile sees ready two cycles late. Three tiles storing
       to bank 0 overfill tile 2's buffer and a store is lost, so the next barrier never releases. A cautious ready instead
       gives 0.5 to 0.67 stores per cycle.
     - high
     - Credit flow control; the input buffer depth is derived from the credit loop (see :doc:`specification`, Crossbar).
     - ``test=workload`` contention and store phases (no lost store, ``stores_per_cycle``); message model in
       :doc:`protocol_models`
   * - 2
     - A reset of one domain alone leaves two copies of a setting: window base set to 2, ``rst_n`` pulsed, APB still reads 2
       and the first access gets an error.
     - high
     - Settings are held only in the ``clk`` domain and APB is an access path; each reset alone has defined behaviour;
       commands act exactly once or answer PSLVERR.
     - ``test=reset_core``, ``test=reset_apb``
   * - 3
     - BIST start does not stop traffic already inside: a load in stage L reads BIST data, a refill returns March patterns,
       buffered stores disturb the March elements.
     - high
     - Start closes the ports, waits for drained tiles without refills, an empty crossbar and banks and an idle DMA port,
       then switches the collars; the run ends with an invalidate-all before the ports reopen.
     - ``test=bist``
   * - 4
     - Barrier phase out of step when the mask changes: barrier 2 with mask 0x0F, then barrier 3 with mask 0xFF, and tiles 4
       to 7 still count as arrived.
     - high
     - Every tile steps its phase on every release it receives; the mask is applied per tile before the column register;
       the mask can only be written with no barrier pending.
     - ``test=barrier``; message model
   * - 5
     - Gated flops miss the synchronous reset, keep X or scan data, and the tile never reports drained.
     - medium
     - Every clock-gate enable is forced on while its domain's reset is asserted, except that of the held APB response,
       which opens in reset only while no response is outstanding.
     - four-state reset simulation (``make xcheck``), which fails on an APB read-data gate left shut in reset
       (``make xcheck-bad``); ``test=reset_core``
   * - 6
     - The throughput run cannot show load hits or contention, because the virus only stores, one requester a bank.
     - medium
     - The workload has four phases: load hits, stores, contention, virus; power is taken over the virus window.
     - ``test=workload`` and its figures
   * - 7
     - A local FLUSH held back by a broadcast lets the next load hit a line that the FLUSH removes.
     - medium
     - The core port accepts nothing behind a FLUSH until that flush is applied.
     - ``test=flush``; pipeline model
   * - 8
     - The top's IR share cannot close with about 27 bumps a rail 100 um apart along a column and a pad-footprint feed.
     - high
     - 2.0% for the top and 0.4% for the tile at the simulated virus power; a VDD and a VSS M9 strap under each bump
       column; wide M8 and M9; feed over each bump's footprint; IR estimated at the floorplan.
     - floorplan IR estimate; sign-off ``ir`` at both levels; the per-placement IR script
   * - 9
     - The cell budget leaves out the macros' hold buffers: about 16,500 cells at the top for 3,296 macro inputs.
     - medium
     - Macro clock pins are tapped early against their launching flops (see case 13); the placed count is projected before
       ``WB_ENTRIES`` is set.
     - cell count at the first trial placement, in the run records
   * - 10
     - The crossbar grant crosses the spine twice in one cycle when the input buffers sit beside the tiles.
     - medium
     - Input buffers, arbiters and multiplexers sit together at the middle of the spine, with pipeline registers to the
       tiles and banks.
     - placed timing of the top at the slow corner

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - BIST is started during an AXI write burst whose AW and four of sixteen W beats have been accepted. Closing the AXI
       port drops ``axi_wready``, the burst never ends, the DMA port is never idle, BIST never starts and the core ports stay
       closed.
     - high
     - A BIST start closes only AW and AR. The W beats of every accepted AW are still accepted, so the burst ends.
     - ``test=bist`` (start inside an open write burst)
   * - 12
     - ``presetn`` falls just before a ``pclk`` edge. An asynchronously asserted reset reaches the held data before the edge
       and the request flop after it, so the ``clk`` side sees a request with data 0 and writes it into a setting.
     - high
     - Each reset is synchronized on both edges by two flops without asynchronous clear, so every assertion is timed.
     - ``test=reset_apb``; static timing of the reset nets in every mode
   * - 13
     - Clocking the macros 50 ps after their launching flops makes the macros' 50 ps hold a 108 ps minimum data delay at
       FF, and takes 50 ps from the read paths.
     - medium
     - The macro clock pins are tapped about 50 ps before their launching flops. The L1 address path then needs about 890 ps
       plus margins, which fits the 1.111 ns period.
     - ``make report-clock-offsets``: on repair-2 the bank macros are 44.6 to 88.1 ps ahead of their controllers'
       registers at SS (``signoff/pending``, ``clock_targets``); sign-off's hold at FF, +4.476 ps on repair-2
   * - 14
     - The response port has no ID. A core that stores out of the window and then loads gets the store's error as the
       load's answer. BARRIER gives no answer and the port stays open behind it.
     - medium
     - Every accepted operation gets exactly one in-order response; window errors carry ``rsp_err``; the port is closed
       behind BARRIER, which is answered after the release invalidation is applied.
     - ``test=random``, ``test=flush``, ``test=barrier``
   * - 15
     - Software writes 0 to the participation mask to turn barriers off. Every column then reports all its participants
       arrived and drained, the unit releases in every cycle, and a release goes ahead of a waiting flush, so APB region
       flushes and the invalidate-all at the end of BIST are never sent.
     - high
     - A release needs at least one tile in the mask, so a zero mask disables barriers. Only tiles in the mask count as
       pending, so a BARRIER sent under a zero mask does not block later mask writes.
     - ``test=bist`` (region flush and BIST run with the mask at 0, and a BARRIER that waits under it); message model

Review of the first full pass
-----------------------------

The first full pass (runs tile-route-3 and top-route-17) was reviewed against the requirements, with its reports. The
floorplan, grid and clock-structure changes that followed were reviewed once more, against the requirements and the
change alone (rows 24 to 28).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The top's clock tree was not designed from the floorplan: the tiles hung on the register tree's own trunk at the
       south edge, ``u_tile7`` came 95.1 ps late at SS and 62.9 ps at FF, so its core ports got hold buffers that then
       missed setup, and clock slew at TT reached 166.6 ps.
     - high
     - A spine trunk of repeaters every 60 um from the clock port, under the middle of the spine, up to the last row of
       tiles; each tile branches from the trunk node that fits it best; root delay in front of the register tree by
       measurement until the latest tile is on time; each tap's last buffer sized to trim it; clock pins held to 90 ps at
       SS in the flow and to 60 ps at TT at global route.
     - ``cts_taps.rpt``, ``cts_latency.rpt`` and ``cts_skew.rpt`` of the top's clock tree (``runs/top_route.rst``,
       Clock structure); global-route electrical check at TT
   * - 17
     - AXI4 inputs reach DMA registers and clock-gate enables through logic, so their setup and hold windows overlap
       after the tree (runs top-hold-5, -7 and -8).
     - high
     - A register stage at the AXI4 port (:doc:`interface`, DMA port).
     - bench at the top; port paths at SS and FF after the next top build
   * - 18
     - The spine is too dense to route: 61.2% standard-cell utilization in a 32.4 um logic column, and 23,249 markers
       after the first route iteration, mostly M2 end-of-line and M2 to M5 spacing and shorts between cells.
     - high
     - A 46.656 um logic column at a placement density of 0.5 with a site of padding on either side of each cell, and M7
       straps at 10.8 um instead of 5.4 um.
     - placed density of the column and the detailed route (``runs/top_route.rst``)
   * - 19
     - The top repairs slew on placement parasitics only: 316 slew misses at SS at global route and 964 after routing.
     - medium
     - Repair on the global routes in the first repair round, and an electrical check of the route's input database at
       SS, TT and FF that stops the flow before detailed routing.
     - ``make top-grt-check``
   * - 20
     - The cluster is about 225,700 cells against 211,000.
     - medium
     - Buffer trees before placement only for nets of over 1,000 loads; ``WB_ENTRIES`` set once more, to 18.
     - ``runs/size.rst``; ``scripts/cell_origin.py``
   * - 21
     - The tile keeps 31.9% of its M6 for the top, against a third.
     - medium
     - The bands are laid from the top edge down and the outline's height steps by 4.32 um.
     - ``make tile-check`` (33.3%)
   * - 22
     - Flat timing loses the tile's hold margin across its boundary (-7.2 ps at FF, ``core5_req_addr[26]`` into
       ``u_tile5``).
     - medium
     - Tiles within 10 ps of their targets at both corners, and the flat run with the parasitics of every level.
     - ``make check-flat-timing`` on the routed top
   * - 23
     - Some of the project's checks cannot show what they claim: IR per placement read one row per tile, the scan shift
       ran both clocks from one source, the four-state check turned an unknown select into the default branch, the
       skew report counted tile clock pins without the tiles' latency, and the macro check had never fired.
     - medium
     - Each check reworked (see :doc:`verification`).
     - ``make check-ir-placements-bad``, ``make check-scan-top-placed-bad``, ``make xcheck-bad``, ``make top-macro-bad``;
       ``cts_skew.rpt``
   * - 24
     - The tiles' trunk and the register tree share only the clock port, so every path between a tile and the top pays
       the 5% derates on about 700 ps of clock path on each side, about 70 ps in all, where the old taps shared the
       tree's own trunk.
     - medium
     - None yet. The root delay that puts the registers after the tiles cannot be shared with them.
     - setup and hold of the tile-to-top paths in the top's sign-off
   * - 25
     - Wire-heavy trunk stages lose less delay at FF than the buffer-heavy register tree, so a tile fitted at SS is off at
       FF: with BUFx16f every 120 um, ``u_tile3`` sat 72.6 ps early at SS and 6.7 ps late at FF.
     - high
     - Trunk stages of BUFx12 every 60 um, whose delay is mostly the repeater's own, as in the tree.
     - ``cts_taps.rpt`` of the top's clock tree
   * - 26
     - At 10.8 um the M7 pairs land half as often on the tiles' M6 straps, and no IR figure had been taken at that pitch.
     - medium
     - The floorplan estimate was run again at 10.8 um.
     - ``make top-ir``: 1.17% on VDD against 2.0%
   * - 27
     - Neither Liberty nor the flow gives the ratio between clock slew at SS and at TT, so holding 90 ps at SS may not
       give 60 ps at TT.
     - low
     - The global-route check holds clock pins to 60 ps at TT itself.
     - ``make top-grt-check``
   * - 28
     - 18 write-buffer entries is neither the plan's 16 nor a point that the workload run has measured.
     - low
     - The workload run was made at 8 and 16 entries (throughput goals met at both), and the bench at 18 runs in CI.
     - ``runs/size.rst``

Review of the routed top
------------------------

The routed top of run top-route-19 was reviewed against the requirements with its reports (rows 29 to 36). The spine
change and the new tile abstract that followed were each reviewed once more, against the requirements and the change
alone (rows 37 to 46).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - The spine does not follow its data flow: the crossbar, all eight bank controllers and the 16 bank collars share the
       middle band of the logic column, which holds 14,246 of the first route iteration's 19,387 markers, while its north
       third stays under 6% full (top-place-13, top-route-19).
     - high
     - Each bank's read data is registered again where it enters the crossbar core (one more cycle of bank latency), and
       each bank controller with its two collars is fenced on its macros' row.
     - ``test=workload``, ``test=dma_burst``; ``place_units.rpt`` and the first route iteration's marker map
       (``runs/top_spine.rst``)
   * - 30
     - The tile's abstract carries the tile's own M1 to M5 shapes one by one (179 to 732 rectangles a layer), so the top
       routes through their gaps: 3,876 top shapes of 406 nets lie below M6 over the tiles in top-route-19.
     - high
     - M1 to M5 obstructed over the whole outline but for 0.5 um strips at the pin edges, where the tile's own shapes stay
       obstructed one by one.
     - ``make check-tile-routing`` on the routed top, and its bad case (``runs/tile_views.rst``)
   * - 31
     - The router cannot reach the pins of the six- and seven-input AND-OR cells cleanly: AO221, AO33, OA222 and AO222
       carry 1.4 to 2.6 markers a cell in the logic column, against 0.05 to 0.5 for the simpler cells.
     - high
     - The four masters are kept out of the top's synthesis, and the top is placed at a density of 0.42.
     - M2 and M3 markers of the first route iteration (``runs/top_spine.rst``)
   * - 32
     - The functional mode checks setup from ``scan_in`` across the die into ``u_tile7`` (-52.3 ps at SS), while it waives
       setup to ``scan_out`` for the same reason.
     - medium
     - No setup check from ``scan_in`` in the functional mode; hold kept, since the shift mode times the same hops.
     - the flat run's proof that every path from ``scan_in`` ends on an SI pin that the scan enable selects, and its bad
       case ``make check-flat-timing-scan-bad``
   * - 33
     - The clock targets are open: the L1 collars at the die's outer edges see 120 ps of clock slew at TT and 85.9 ps of
       port skew, the bank macros spread over 130.7 ps, and the tree builder adds 991 dummy loads.
     - medium
     - The collars are taken off the register tree and tapped as their macros are; the bank macros are tapped 50 ps ahead
       of their controllers' registers on their rows; no dummy loads.
     - ``cts_taps.rpt`` and ``cts_skew.rpt`` (``runs/top_spine.rst``); sign-off's clocks check
   * - 34
     - Flat timing reads 16 ps more hold loss at the tile's core port than the top with the tile's view (-28.0 against
       -12.0 ps at FF), and 3,234 drivers of the flat view have no parasitics.
     - medium
     - The view carries the tile's clock variation and a clock edge of 90, 70 and 65 ps at SS, TT and FF; drivers
       without a load get empty parasitics, and any other unannotated driver fails the run.
     - ``make check-flat-timing`` and ``make check-flat-timing-unannotated-bad`` (``runs/tile_views.rst``)
   * - 35
     - The top has no stage that mends the last misses on the routed database, and the tile's ECO rerouted the whole tile.
     - medium
     - A post-route ECO stage on the routed database. It first rerouted only the nets that its repairs changed; since
       top-eco-4, whose incremental route stopped on DRT-1231 at a net it had not changed, it routes the whole block
       again on its new guides.
     - ``runs/top_eco.rst``, ``runs/top_signoff.rst``
   * - 36
     - IR per placement reads the drop at the tile's supply-pin node, not the worst over its footprint.
     - medium
     - The top's figure is the worst node under each outline from the flow's own analysis of the routed grid.
     - ``make check-ir-placements`` and its bad cases (``runs/ir_placements.rst``)
   * - 37
     - Without the tracking pipeline lengthened with the data register, every read returns the previous read of its bank.
     - high if missed
     - ``BANK_LATENCY`` 4 in the tracking, the idle detection and the pipeline comment.
     - ``make bench-bad`` (tracking one stage short fails on load data); the bench's scoreboard on every read
   * - 38
     - The DMA port's read buffer, sized for the old round trip, gives a long INCR read 11 beats in 12 cycles.
     - low
     - One more entry (12).
     - ``test=dma_burst`` (1.0 beat a cycle) and ``make bench-bad`` (0.9176 with 11 entries)
   * - 39
     - Nothing keeps the crossbar's ends of the spine runs (its bank request registers and the new read-data registers) at
       the core, so they can drift toward the banks and put the run back into the multiplexer's cycle.
     - medium
     - None in the floorplan. The placed timing is read instead.
     - setup at placement (``place_summary.rpt``)
   * - 40
     - The fences of banks 3 and 4 lie in the crossbar's crowded band and, being exclusive, keep every other cell out, the
       later repair and hold buffers too.
     - low
     - None yet; each band is 10.8 um of a 42 um row.
     - ``place_units.rpt``; markers by band in the first route iteration
   * - 41
     - A bank's reset copy and collar cells on nets of the BIST bus stay outside its fence.
     - low
     - None; they are placed beside it.
     - ``place_units.rpt``
   * - 42
     - The tile's M6 edge strips were left open over the tile's own M6 wires, so a top wire there could short to them
       after the layout is merged, and the check does not look at M6.
     - high
     - The tile's own M6 shapes in the strips stay obstructed one by one (72 M6 obstructions).
     - the abstract's obstruction count (``runs/tile_views.rst``); the check's M6 gap stays open (``signoff/pending``)
   * - 43
     - With M3 and M5 obstructed over the strips, the tile's M4 pins can be reached only on M4 from the channel, and some
       pins keep only 0.037 um clear of the tile's own shapes.
     - medium
     - None yet.
     - pin access of the top's detailed route (no DRT-0073)
   * - 44
     - The check allows one track beside a pin, which reaches the free track between M4 pins under the tile's metal, and
       it does not look at supply nets.
     - medium
     - None yet.
     - ``signoff/pending``; sign-off's DRC and LVS on the merged layout
   * - 45
     - The view's clock variation enters the clock-to-output arcs too, where the top's own cell derate counts again.
     - low
     - None; the error is on the safe side (about 15 ps at SS).
     - flat timing against the top with the view
   * - 46
     - The collars of bank 7 now stand about 200 um further from the BIST controller in the south strip.
     - low
     - None needed: each collar registers its BIST inputs beside the macro, so the run is register to register.
     - setup at placement
   * - 47
     - The abstract writer merges a pin's own wiring near the tile's edge with its neighbours' shapes into one
       obstruction, so every top wire that reaches such a pin breaks the spacing to its own net's metal.
     - high
     - Each shape that reaches into a strip is taken from the routed tile: a pin's net's shapes join its port, the rest
       are obstructions (``flow/tile/abstract_strips.py``).
     - top-route-21 (25 markers on M6 and M5 at the L1 pins, stood 12 iterations); none on M6 in top-route-22
   * - 48
     - The top's M6 supply straps ran to 0.096 um of the tiles' edges on the tracks of some tile pins, with an M5 strap
       across their ends, so those pins could not be reached on either layer.
     - high
     - The tiles' grid has a 1 um halo on its east and west edges; the straps end at the last M5 strap before it.
     - top-route-21 (3 markers with VDD); none in top-route-22
   * - 49
     - Shapes clipped at the strip's inner edge give two pins' wiring on neighbouring tracks line ends that the tile
       does not have, and the router keeps an end-of-line marker between them.
     - high
     - Strip shapes are kept whole.
     - top-route-22 (4 markers at ``l1_rdata[52]`` and ``l1_rdata[59]`` of each east tile); the route of ``87b4c6f``
   * - 50
     - The abstract's edge strips left out the tile router's own patches (RECT shapes in the DEF), since
       ``abstract_strips.py`` read wire paths only, so a top M4 patch ended 27 nm from a tile patch at
       ``u_tile3`` ``l1_wdata[119]``.
     - high
     - The strips take the patches from the tile's DEF as well (35,451 patches read, 90 more strip shapes).
     - sign-off's DRC on the merged layout: 2 M4.S.2 markers in top-signoff-3, none in top-signoff-4 and -5
   * - 51
     - The tile's timing view has no transition limit on its pins, so nothing bounded the slew of the top's nets into
       the tiles: the barrier's broadcast of ``bar_inv_base[19]`` (one INVx11, 153 fF across the die) reached
       ``u_tile7`` with 1,479 ps of slew at SS, and 533 tile pins were over 320 ps on the third build's database.
     - high
     - The top's constraints set the kit's limit of 320 ps on every pin (``set_max_transition`` on the design), so
       placement, repair and sign-off's slew check all see the tile pins.
     - flat timing at SS (``make check-flat-timing``: -129.2 ps into ``u_tile7`` on top-signoff-3, which sign-off with
       the view passed; the worst path across a tile boundary +4.5 ps on top-signoff-4); sign-off's slew check
       (passes in top-signoff-5)
   * - 52
     - A Liberty arc holds one delay, and ``write_timing_model`` writes the late one, so the tile's FF view gave each
       output the late clock-to-output (through the late clock tree, with the clock variation and a 65 ps clock edge)
       and hid hold misses at the top: ``u_tile4`` ``xbar_req_wdata[40]`` into the crossbar read +26.3 ps at FF with the
       view and -7.1 ps flat.
     - high
     - The FF view's output tables are moved down to the tile's early arrival of each output, measured without
       derates, with the clock wire at its early delay and a 10 ps clock edge (``flow/tile/view_early_outputs.py``;
       850 tables, by 29.0 to 240.5 ps). The same path then reads -3.7 ps with the view on the third build's database.
       Setup from a tile output at FF reads early by as much; setup binds at SS, which keeps the late arcs.
     - flat timing at FF: the worst hold across a tile boundary +8.8 ps on top-signoff-4; sign-off's hold at FF with
       the new view, +1.0 ps (top-signoff-5)
