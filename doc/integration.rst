Integration
===========

Cobar-CMS reaches the chip as one hard block, ``cobar_cms``, which holds the eight placements of the tile ``cms_tile``,
the 24 SRAM macros and the top's own logic. You place it once per cluster, with cores 0 to 3 abutting its west edge and
cores 4 to 7 its east edge, the DMA engine and the APB master on its south side, and your bump array over it. What is
seen at the ports and in the registers is specified in :doc:`interface`, and this page cites it rather than repeat it.

The design is not signed off (README, Status). Each figure below names the run or file that it was read from:
release-1 is the layout of the RTL before the repairs (tag ``v1.0``), repair-1 that of the present RTL, repair-2
repair-1's route with the tiles' clock chains retuned (no wire changed, the present layout), and the earlier runs
named are layouts of the flow before them. `Open items`_ says where the open items are listed.

Outline and pins
----------------

The floorplan script (``flow/top/floorplan.tcl``, with its settings in ``flow/top/settings.tcl``) derives the outline
from the tile's abstract and the SRAM macros. Across the cluster, each side of the spine holds an L1 macro, a collar gap
of about 10 um, a tile and a channel of at most 12 um. Up the cluster, a south strip of 27 um lies below four tiles. The
outline therefore follows the tile's size, and its figure is the ``SIZE`` line of ``cobar_cms.lef``.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - build
     - outline (um)
     - read from
   * - one route iteration on the tile of 18 entries (run top-route-19)
     - 319.68 x 442.8
     - ``cobar_cms.lef`` of that run
   * - floorplan of commit ``1ca2ddb`` with the tile of 18 entries (63.936 x 95.04 um)
     - 319.680 x 442.800
     - ``build/cobar_cms/reports/floorplan.log`` of that build
   * - repair-1, the layout of the present RTL
     - 319.68 x 442.8
     - ``SIZE`` in ``build/cobar_cms/views/cobar_cms.lef`` of that run

Pins are placed by side and layer as the table shows. Pins on the west and east edges are on M4 and pins on the south
edge on M5. The core port of tile K enters beside that tile, over the span of the tile's own ``core_`` pins, and clear of
the L1 macro's pin edge. Nothing is placed on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 8 52

   * - pins
     - side
     - layer
     - count
     - region
   * - ``core0_*`` to ``core3_*``
     - west
     - M4
     - 174 each
     - beside tiles 0 to 3, south to north
   * - ``core4_*`` to ``core7_*``
     - east
     - M4
     - 174 each
     - beside tiles 4 to 7, south to north
   * - ``axi_*``
     - south
     - M5
     - 258
     - anywhere on the edge
   * - ``apb_*``
     - south
     - M5
     - 81
     - anywhere on the edge
   * - ``scan_*``
     - south
     - M5
     - 84
     - anywhere on the edge
   * - ``pclk``, ``rst_n``, ``presetn``
     - south
     - M5
     - 3
     - anywhere on the edge
   * - ``clk``
     - south
     - M5
     - 1
     - within 2 um of the middle of the edge, under the start of the clock trunk
   * - ``VDD``, ``VSS``
     - inside
     - M9
     - one a bump
     - see `Supply and bumps`_

The counts were read from the first-pass abstract and add up to its 1,819 signal pins, the same number that the
floorplan of commit ``1ca2ddb`` places. The positions depend on the final build. In that floorplan the core ports of
tiles 0 and 4 lie between 29.33 and 122.09 um from the south edge, those of tiles 1 and 5 between 135.31 and 228.07 um,
tiles 2 and 6 between 241.30 and 334.06 um, and tiles 3 and 7 between 347.28 and 440.04 um, and ``clk`` lies between
157.84 and 161.84 um from the west corner (``floorplan.log``, the ``PPL-0067`` lines). ``make handoff`` writes
``pin_map.txt`` beside each abstract, with the outline and each group's side, layer, count and span read back from the
LEF, so that you can compare your own floorplan with it by script.

Supply and bumps
----------------

The cluster takes its supply from a bump array at a 50 um pitch over the whole outline, VDD and VSS alternating in a
checkerboard. ``flow/top/power_grid.tcl`` centres as many columns and rows as fit in the outline (the integer part of
width and height over 50 um), with VDD at the south-west bump. Under each bump column lie two M9 straps of each rail,
2 um wide, the VDD pair within 10 um west of the column's centre line (its straps 3 um apart) and the VSS pair within
10 um east of it, the two pairs 3.5 um apart. The script asks for four straps a rail at a 2.5 um step, and ``pdngen``
keeps every other one, since 2 um straps 0.5 um apart break M9's 1 um spacing for wide metal. Each bump is a pin of its
own rail: two 2 um by 20 um shapes, one over each strap of its pair, read back from the grid, so a bump connects to one
rail and never to the other and no pin shape is wider than M9 allows. Below M9 the grid runs on M8 (2 um straps at a 6.25 um pitch), M7 (at a 10.8 um pitch,
down onto the tiles' M6 straps and the spine's M6 grid), M5 and M6 over the top's rows, an M5 grid over every SRAM's M4
supply pins, and the M1 and M2 rails.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - build
     - bumps
     - read from
   * - first-pass route
     - 6 x 9, 27 a rail
     - ``cobar_cms.lef`` of run top-route-17
   * - floorplan of commit ``1ca2ddb``
     - 6 x 8, 24 a rail
     - ``build/cobar_cms/reports/power_grid.log`` of that build

Your bumps must land on these pins, with the same rail at each. The bump pins are in ``cobar_cms.lef``, and sign-off
feeds the grid at 10 points across each bump's footprint (two straps at five points 4 um apart), which the flow writes
to ``build/cobar_cms/power_sources.toml``. The cluster's IR limit counts from the bump to the cells, so any drop in your
package and bumps comes on top of it. It is 3% per rail at 1.25 times power-virus power, of which the top takes 2.0% and
the tile 0.4% at the simulated virus power (:doc:`specification`, Power and IR). Sign-off counts every macro as accessed in every cycle, 112 mW in all, and the
cluster's power at sign-off, which includes them, is in the README.

Clocks and insertion delay
--------------------------

``clk`` (900 MHz) and ``pclk`` (100 MHz, asynchronous) each enter on one pin. The cluster's port budgets count from the
mean clock arrival at its own registers, so your clock must reach the cores' and the DMA engine's registers at the same
moment. Drive the cluster's ``clk`` pin early by the cluster's insertion delay, which its timing views give.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 12 36

   * - level
     - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - read from
   * - ``cms_tile``
     - ``clk``
     - 285.6
     - 202.2
     - 154.1
     - ``build/cms_tile/reports/views_latency_*.rpt`` of repair-1
   * - ``cobar_cms``
     - ``clk``
     - 726.3
     - 525.6
     - 408.3
     - ``build/cobar_cms/reports/views_latency_*.rpt`` of repair-2 (extracted)
   * - ``cobar_cms``
     - ``pclk``
     - not measured
     - not measured
     - not measured
     - the views record ``clk`` only

The tile's figure is what the top's clock tree balances to, and you need it only if you time the cluster flat.
The tile's timing views assume that the top delivers ``clk`` to every tile with an edge of at most 90 ps at SS, 70 ps at
TT and 65 ps at FF, and they carry 5% of the tile's latest register latency as clock variation, because
``write_timing_model`` leaves out derates. A slower edge needs more hold time at the tile's inputs than the views give.
Run top-route-19, an earlier layout, delivered at most 85.4, 67.8 and 60.5 ps, at ``u_tile7``; the edge at the
tiles' pins was not read on repair-1.

Port budgets
------------

A budget is the part of the period that lies outside the cluster, counted from the mean clock arrival at the cluster's
registers. For an input, your register launches at that moment and the data must reach the cluster's pin within the
maximum. For an output, the cluster has the period less the budget, and your path from the pin to your register, with its
setup, must fit in the budget. The minimum of 0 means that the cluster meets its own hold with an input that changes just
after the edge, and that an output may change just after the edge, so your capturing path must cover your register's
hold. The budgets hold at SS with 5% OCV, 33 ps of setup and 8 ps of hold uncertainty, and with the drivers and loads
given. They are the locked limits in ``signoff/cobar_cms.limits.toml`` and are applied in
``constraints/cobar_cms.func.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 16 22 14

   * - ports
     - clock
     - input max, min
     - output max, min
     - driver
     - load
   * - ``coreK_*``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``axi_*``
     - ``clk``
     - 610 ps, 0
     - 610 ps, 0
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``scan_in``, ``scan_out`` 0 to 39
     - ``clk``
     - 500 ps, 0 (shift 2 ns)
     - hold only (shift 2 ns)
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``pclk``
     - 500 ps, 0 (shift 2 ns)
     - hold only (shift 2 ns)
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``rst_n``, ``presetn``
     -
     - 1,111 ps and 10 ns to the first synchronizer stage, no hold
     -
     - BUFx4_ASAP7_75t_R
     -

The cores abut the cluster, so their 500 ps covers a core's clock-to-output and its short wire. The DMA engine sits
across the cluster and gets 610 ps for the longer wire. Because the AXI inputs feed DMA registers and clock-gate
enables directly, with no register stage at the port, they are the cluster's tightest inputs: in repair-2, ``axi_awaddr[28]`` keeps 17.5 ps of setup at SS in sign-off. If
your drivers are weaker or your loads heavier than in the table, time the cluster again from its netlist and SPEF with
your own values.

Both SDC files source ``/opt/signoff/sdc.tcl``, the procedure file installed with the sign-off command, for ``at_mean_arrival``,
which ties each budget to the mean register clock arrival after the clock tree. In a session without that file, give the
budgets against ``clk`` at the pin, with each input delay raised and each output delay lowered by the cluster's insertion
delay at that corner.

Latencies that the cores and the DMA engine see
-----------------------------------------------

The crossbar registers each bank's read data where it enters its core, so the banks answer a fixed 4 cycles after the
request leaves the crossbar, one more than before that register stage. Without contention at the banks the cluster
then answers as follows (:doc:`interface`, Core port and DMA port, where the exact rules are).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - answer
   * - a core's load that hits or a store
     - exactly 3 cycles after acceptance, one a cycle
   * - a core's load that misses
     - 14 cycles after acceptance for word 0 of the line, one more for each later word (14 + ``addr[4:3]``); the
       tile's round trip to a bank is 10 cycles
   * - a DMA read with ``axi_rready`` high
     - first beat 14 cycles after the AR is accepted, then one beat a cycle (1.0 beat a cycle over 256 beats in the
       bench's ``test=dma_burst``)

A core must take every response in the cycle it comes (there is no ready on the response), and the DMA engine may hold
``axi_rready`` low for any time: the port issues reads only when its 12-entry read buffer has room for their data.

Resets
------

Each clock domain has one reset, asserted asynchronously at the pin and released through a two-flop synchronizer. Keep
both clocks running while a reset is asserted, and hold ``rst_n`` for at least 4 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. At power-up, keep ``rst_n`` low until ``presetn`` has been low for 4 ``pclk`` cycles, since
until then the ``pclk`` side holds random values that could reach the ``clk`` domain as a request. What each reset does
alone is specified in :doc:`interface`, Clocks and resets. For the chip,
that means the following.

* Reset the cores and the DMA engine with ``rst_n``. Their requests in flight are abandoned without a response.
* Reset the APB master with ``presetn``. An access in flight is dropped.
* The two resets may be asserted and released in either order. Every setting (``WINDOW``, ``BAR_MASK`` and the rest) lives
  in the ``clk`` domain and returns to its reset value with ``rst_n``, so program the settings after ``rst_n`` has been
  released. An APB access to a ``clk``-domain register before then ends with ``apb_pslverr`` and has no effect, unless
  ``rst_n`` rises within 3 ``pclk`` cycles of its setup phase (it may then wait and complete as usual), so retry until it
  completes without it. ``ID`` answers as soon as the ``pclk`` side is out of reset.
* The core ports raise ``coreK_req_ready`` within 6 ``clk`` cycles after ``rst_n`` rises. With ``WINDOW`` at its reset
  value of 0, the cluster memory answers at addresses 0 to 0x7FFF until software moves it.

Rules for the DMA engine
------------------------

The AXI4 port is specified in :doc:`interface`, DMA port. Your DMA engine must keep these rules.

* Use INCR or WRAP bursts with beats of at most 8 bytes. A FIXED burst, a wider beat, or a beat outside the window is
  answered with SLVERR and has no effect.
* Never let an INCR burst cross a 4 KB boundary. The port keeps address bits 31 to 12 of the first beat, so such a burst
  wraps within its page and writes or reads the wrong words without an error.
* Expect one open write burst and one open read burst at a time. ``axi_awready`` and ``axi_arready`` stay low until the
  open burst ends.
* Wait for the B response of a write before you read the same word. The read and write channels have no order between
  them.
* Do not rely on exclusive access, cache, protection, QoS or region signals. The port has none and takes their
  defaults.
* Finish every write burst whose address was accepted. A BIST start closes the port to new bursts but still takes the
  W beats of an open one.
* Make cached copies consistent yourself. The L1 caches are not coherent with DMA, so after a DMA write software must
  invalidate the lines in the cores' L1 caches (a FLUSH, a barrier release or an APB region flush) before the cores read
  them.

Memory BIST from software
-------------------------

Software runs the March C- test of all 24 macros over APB. The registers are specified in :doc:`interface`, Registers and
Memory BIST.

#. Write 1 to ``BIST_CMD`` (offset 0x024). The write ends with ``apb_pslverr`` if a run is already busy.
#. Poll ``BIST_STATUS`` (offset 0x028) until bit 0 (busy) is 0 and bit 1 (done) is 1. On an idle cluster a run keeps
   the core ports closed for 2,581 ``clk`` cycles, about 2.9 us.
#. Read bit 2 (fail). If it is set, ``BIST_FAIL`` (offset 0x02C) names the failing macros: bit K is the L1 data macro of
   tile K, and bit 8 + 2B + M is macro M of bank B.

During the run the core ports and the AXI port accept no new requests. Afterwards every word of the cluster memory reads
0 and every L1 line is invalid, so reload the memory before you use it. The fault runs force a fault into each macro's
model in turn and show that ``BIST_FAIL`` names exactly that macro (:doc:`verification`, BIST fault runs). On repair-2's final
netlists of both levels, ``make bist-faults-netlist`` ran the fault-free case and three faults in each kind of macro,
and each of the 7 runs reported exactly its faulty macro.

Scan
----

The cluster has 41 scan chains, each within one clock domain, with ports ``scan_in[40:0]`` and ``scan_out[40:0]``, and
two controls, ``scan_en`` and ``scan_mode``. In shift mode both controls are 1, both clocks run at 100 MHz, ``scan_mode``
bypasses the reset synchronizers, and you hold ``rst_n`` and ``presetn`` steady. The constraints time two modes, func
and shift, and no separate capture mode. In functional mode both controls are 0 and ``scan_out`` must not be sampled.
Chain numbering and the inversion of chains with an odd number of cells are specified in :doc:`interface`, Scan.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - chains
     - clock
     - flops each
     - read from
   * - 0 to 31 (chain 4K + J is chain J of tile K)
     - ``clk``
     - 1,018 or 1,019
     - ``build/cms_tile/reports/scan_chains.rpt``, tile build of 18 entries
   * - 32 to 39
     - ``clk``
     - 1,347 or 1,348
     - ``build/cobar_cms/reports/place.log`` of the top build of commit ``1ca2ddb``
   * - 40
     - ``pclk``
     - 78
     - same

The chains are stitched by location after placement, so their order comes from the final netlist. The scan shift
simulation (``make check-scan-tile``, ``make check-scan-top``) shifts through every chain. On repair-2's final netlists
it passed with 41 chains and 44,465 flops, the tile's 4 chains with 4,074.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/cms_tile`` and ``build/handoff/cobar_cms``
(``HANDOFF_DIR`` sets another folder, and ``HANDOFF_LEVELS=cms_tile`` collects the tile alone). Its only prerequisites
are the flows' view targets, whose stamps decide whether a stage runs again. It checks every other view and fails,
naming the file, on one that is missing, empty, of the wrong design, older than the level's final database, or, for the
GDS, streamed from inputs that have changed since. ``make handoff-bad`` shows it failing on a missing SPEF, a stale GDS
and a changed DEF. Each level's folder gets ``manifest.txt``, with the commit, the sha256 of the final database, and each
view's file, sha256 and source, and ``pin_map.txt``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - view
     - files
     - made by
     - leaves out
   * - GDS
     - ``LEVEL.gds``
     - stream-out of ``final.def`` with the kit's cell layouts (``make tile-gds``, ``make top-gds``); the top's GDS
       holds the tile's GDS of its day
     - the SRAM macros, which are empty cells because the kit ships no layout for ``fakeram7_64x256`` and
       ``fakeram_256x64``; metal fill
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` at SS from the routed database (``make tile-views``, ``make top-views``)
     - antenna data; the tile's M1 to M5 are obstructed over the whole outline except a 0.5 um strip along each edge
       with pins on that layer (M3 south, M4 west and east), in which only the tile's own shapes are obstructed, its M6
       except in the bands kept for the top, and the top's routed shapes are obstructed on M1 to M9
   * - Liberty
     - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model``, one session a corner, with propagated clocks, extracted parasitics and the functional
       constraints
     - power (no leakage or internal power, no supply pins); shift mode; the port drivers, because the views are written
       without ``set_driving_cell`` so that your drivers are not counted twice; SRAM timing at SS and FF, since the
       macros have a typical view only (derated by 10%), so every arc of the top through a macro is an estimate; the
       5% derate of the tile's data paths and the slew at its data pins (the check arcs are scalars); a transition
       limit on any pin, so hold every pin of the tile to 320 ps, the kit's own limit, as the top's constraints do.
       The tile's clock variation and the slowest clock edge it accepts are in its arcs (see `Clocks and insertion
       delay`_). A Liberty arc holds one delay: the SS and TT views give each output the tile's late clock-to-output,
       and the FF view gives it the early one (no derate, the clock wire at its early delay, a 10 ps clock edge),
       since hold binds at FF; judge setup from a tile output on the SS view
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` from the final database
     - fill and tap cells; supply connections; the tiles and SRAMs are instances of their own views
   * - SPEF
     - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - ``extract_parasitics`` with the kit's rules
     - corner spread: the kit has one rule set, so the three files hold the same values; the top's SPEF stops at the
       tile and SRAM pins
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints of each mode
     - a stand-alone budget reference: they source the sign-off procedure file (see `Port budgets`_)

``make handoff`` collected the 11 views of each level, with their manifests, on repair-2's layout (PASS for both;
the manifests name commit ``ab5bfd4``). The GDS stamp hashes the stream-out script, not all of ``flow/tile/tile.mk``.

Open items
----------

The open items are listed once, in the README's Status section, and each miss of a check has a row in
``signoff/pending`` with its figure and the run that gave it.

The per-placement IR figures take the worst node under each tile's outline from the flow's own
analysis of the top's grid, since sign-off's voltage file gives only the tile's supply-pin node.
