Top sign-off
============

First full sign-off of the top (top-signoff-1)
----------------------------------------------

``signoff run signoff/cobar_cms.toml -j 10`` ran every check on the routed top of top-eco-2 (flow ``87b4c6f``, the
database, GDS and netlists that ``final`` and ``gds`` wrote), from 2026-12-24 23:46 to 2026-12-25 00:57 (the slowest
checks: DRC 4,178 s, mutants 3,863 s, bench 3,177 s, gate simulation 3,009 s, clocks 2,450 s). Its verdict and the
lines of each check that did not pass:

.. code-block:: text

   SIGNOFF FAIL cobar_cms (not signed off): 20 passed; failed: gatesim, crossings, electrical, levels, record;
     open: routing, drc, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, faults
   FAIL  gatesim      fail pending/*: nothing fails under the pending row cobar_cms:gatesim: remove the row
   FAIL  crossings    fail pending/*: nothing fails under the pending row cobar_cms:crossings: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row cobar_cms:electrical: remove the row
   FAIL  levels       fail cms_tile: build/signoff/cms_tile/report.json says FAIL
   FAIL  record       fail listed: 13 figures are not in runs/signoff.csv (--record writes them)
   OPEN  routing      fail shorts: 1 shorts: VDD to VSS on M9 at 34.340 46.400 um
   OPEN  lvs          fail shorts: 1 shorts: VDD to VSS
   OPEN  drc          fail rule/M9.W.5: 35 of 'Max. width of M9 : 2000nm' at (179.09, 296.40) ... and 32 more
                      fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (45.20, 72.64)
                      fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (45.04, 398.00), (45.04, 292.02),
                        (45.28, 73.65)
                      note: the deck ran on 288 of the die's 1440 windows; --seed draws others
   OPEN  slack        fail setup/func/SS: -0.018369 ns, axi_awlen[6] to u_dma.aw_len_q[6]$_SDFF_PN0_/D; 7 of 31202
                        endpoints miss
                      fail hold/func/FF: -0.00821 ns, core3_req_addr[8] to u_tile3/core_req_addr[8]; 1 of 31234
                      fail hold/shift/FF: -0.00821 ns, the same path
   OPEN  clocks       fail slew/func/TT: 105.87 ps (at most 60), u_xbar.gen_master[0].u_port.req_write$_SDFF_PN0_/CLK;
                        130 of 11883 pins over (and the same in shift mode)

Passed: lock, design, bench (14 tests), coverage, mutants, size, structure, equiv, rtl, placement, grid, parasitics,
corners, power (227 mW at TT over the virus window, 203 mW of it the SRAM macros at the specification's estimates),
ir (1.44% on VDD and 1.54% on VSS at the simulated virus power, against the top's 2.0%), macros, exceptions,
constrained, sdc and goals. Port skew at the port registers passes at SS, TT and FF (22.4 ps at most at SS against
55.6 ps). The scan inputs into the tiles' chains now have a ``[[crossing]]`` entry for functional mode, with the
interface specification's reason; gatesim, crossings and electrical failed only because their pending rows had
nothing left to fail, and those rows went. ``levels`` read the tile's report of a later ``--only ... --record`` run,
which is partial; the tile's full sign-off runs again (below). ``record`` asks for the figures that ``--record`` writes,
which the release run does.

Causes and fixes
~~~~~~~~~~~~~~~~

*The short of VDD to VSS on M9* (routing and LVS). The bump pins are drawn by ``flow/top/power_grid.tcl`` over their
rail's group of four 2 um M9 straps. ``pdngen`` reads a strap's offset as its centre, and the script gave it as the
strap's west edge, so each VSS group lay 1 um west of its pin and its first strap touched the VDD pin to its west (the
point that routing names, 34.340 um, is that edge). A search of the top database for supply shapes that touch one of
the other net, bump pins included, found 96 such contacts before the fix and none after it; the same search found no
contact of a top shape with a tile's own shapes or with a cell pin of another net. The offsets now name the centre.

*M9 width* (35 markers). Each bump pin was one 9.5 um wide shape over its group of straps. ``pdngen`` builds only two
of the four straps of a group, since 2 um straps 0.5 um apart break M9's 1 um spacing for wide metal (240 feed points
a rail, not the 480 that the script had listed); a pin is now one shape over each strap that was built, read back
from the grid, and the feed points lie on those straps. The grid's connectivity check passes, and the search above
finds no supply shape that touches one of the other net.

*V4 and V5 spacing at the tiles' west edges* (4 markers in a fifth of the windows). The abstract gives the top the
tile's own metal in its 0.5 um edge strips, but not its vias, so the top's router kept spacing to the tile's metal and
not to its cuts. ``flow/tile/abstract_strips.py`` now lists the cut layers V1 to V6 as well, a pin's net into its port
and the rest as obstructions (V2 70, V3 18, V4 53, V5 3 obstructions in the new abstract).

*Clock-pin slew at TT* (130 pins, up to 105.9 ps against 60). All but three are flops of gated crossbar branches
(FIFO entries and port registers of core ports 0, 1 and 4). Their leaf buffers switch in about 20 to 27 ps, but the
leaf nets span up to 111 um: the tree builder stops a gated branch at about 15 sinks whatever their spread, and the
flops of one FIFO entry stand along the data path. Neither a lower characterization slew
(``configure_cts_characterization -max_slew``) nor a smaller sink-buffer load (``-sink_buffer_max_cap_derate``) changed
the tree (1,250 leaf nets, 151 over 40 um, in all three runs). ``repair_clock_nets -max_wire_length 30`` after the builder
put in 521 buffers on 297 nets and brought the worst estimated clock-pin slew at SS from 114.4 to 49.4 ps (0 pins over
60 ps; 26 leaf nets still over 40 um of half-perimeter), so ``flow/top/cts_tree.tcl`` now ends with it.

*AXI input setup* (-18.4 ps at SS on six AXI inputs into the DMA port's first registers). The post-route ECO's setup
repair took out a delay cell on each path, and its hold repair then put an HB4 back ahead of the input buffer. On the
ECO's estimate the path kept +2.3 ps (``u_dma.aw_len_q[6]``), but the estimate reads the two HB4 cells' loads on Steiner
trees (0.9 and 0.7 fF, against 1.5 and 1.1 fF routed), and they came out 21.9 ps slower. Replaying the procedure of
``flow/top/hold_recover.tcl`` on the final database swapped six HB4 cells for HB3 and left every one of the six at
+10.6 ps or more of setup with hold above its margin. The ECO now repairs hold with the setup margin kept, and then
swaps delay cells for shorter ones against 20 ps of extra setup uncertainty, each only where its hold stays at the
margin; replayed on top-route-23 it made 53 swaps and left +3.8 ps of setup on its estimate.

*Hold into ``u_tile3/core_req_addr[8]``* (-8.2 ps at FF). The tile's view asks 119 ps of hold at that pin, and the
path is the port's input buffer driving 10.6 fF of wire to the tile, with 36.2 ps of setup at SS. Neither of the
ECO's hold passes touches it, and a delay cell in place of the input buffer slows the whole wire (an HB1 there: hold
+14.5 ps, setup -14.3 ps). The ECO now puts a cell of its own at each tile input pin that still misses hold, at the
pin, sized among HB1, BUFx2, BUFx3 and BUFx4f so that the worse of the pin's hold and setup slack is the largest, and a
second one where hold is still short of 3 ps and setup above it. Replayed on top-route-23 one BUFx2 gave -4.5 ps of
hold and +24.0 ps of setup, and a second BUFx2 +6.7 and -4.0; the sizing kept BUFx2 and BUFx3, with +3.6 ps of hold and
+3.4 ps of setup on the estimate.

*Crossbar setup* (``u_xbar.bank_hold_q[0]``, -0.7 ps at SS). Not treated on its own; the ECO's setup repair keeps its
10 ps margin on the estimate.

BIST on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/bist_faults.py --runs tests/cases/bist_faults_netlist.txt --netlist`` with the top's final netlist of
top-eco-2 and the tile's of tile-route-4, ``--jobs 2 --run-timeout 3600`` (the target ``make bist-faults-netlist`` now
runs it with 1,200 s a run). A first attempt with the default of 120 s a run reported every one of 31 runs
``broken`` at the time-out; gate-level runs take longer.

.. code-block:: text

   bist_faults: built in 879 s
   bist_faults: clean BIST_STATUS 00000002 BIST_FAIL 00000000 expected 00000000, 139.1 s, pass
   bist_faults: l1_sa0 BIST_STATUS 00000006 BIST_FAIL 00000020 expected 00000020, 137.8 s, pass
   bist_faults: l1_sa1 BIST_STATUS 00000006 BIST_FAIL 00000020 expected 00000020, 146.7 s, pass
   bist_faults: l1_addr_sa1 BIST_STATUS 00000006 BIST_FAIL 00000020 expected 00000020, 142.6 s, pass
   bist_faults: bank_sa0 BIST_STATUS 00000006 BIST_FAIL 00200000 expected 00200000, 166.0 s, pass
   bist_faults: bank_sa1 BIST_STATUS 00000006 BIST_FAIL 00200000 expected 00200000, 168.8 s, pass
   bist_faults: bank_addr_sa0 BIST_STATUS 00000006 BIST_FAIL 00200000 expected 00200000, 175.5 s, pass
   bist_faults: PASS, 7 runs each reported exactly the faulty macro

25 minutes in all, 6.7 GB resident. Sign-off's gate simulation of the whole bench, its BIST run included, passed on
the same top netlist (top-signoff-1).

Second closing build (flow ``9af422b``)
---------------------------------------

The top ran again from its power grid with the fixes above (top-place-18 to the ECO of top-eco-3), through
``make top-place`` and ``make top-final`` on the pinned thread counts.

* Placement (top-place-18) came out as top-place-17: +12.9 ps with ideal clocks, the same cell counts; the grid change
  touches only M9 and its pins.
* Clock tree (top-cts-22): ``repair_clock_nets -max_wire_length 30`` put in 523 buffers on 295 leaf nets. It also
  spread the top's registers: at SS from 680.3 to 1,028.6 ps (spread 348.4 ps, mean 818.0) against 162.7 ps before, the
  latest being flops of one crossbar FIFO entry (``u_xbar.gen_master[4].u_fifo.gen_entry[4]``) behind the repair's buffers. The taps put the tiles' registers 5.9 ps early of the top's
  mean at SS (spread 14.3 ps) but 19.1 ps late at FF (spread 23.1 ps) (``cts_skew.rpt``).
* Repair and global route (top-grt-17): setup -26.2 ps at SS, hold -62.4 ps at SS and -50.9 ps at FF before the hold
  ECO; no overflow.
* Hold ECO (top-hold-16): 533 delay cells; setup -30.0 ps at SS on 18 endpoints, hold +10.2 ps at SS and -17.9 ps at FF,
  with 8 endpoints that no branch had room for, every one a core address bit into a tile (``u_tile3/core_req_addr[8]``
  needed 27.9 ps). A first attempt (top-hold-15) left one pin over the slew limit at SS (324 ps against 320, the input
  of a delay cell) and the global-route check stopped the flow; ``repair_design`` stopped on EST-0104 in that stage,
  so the drivers of such pins are now sized up in place (one driver). The electrical check was then clean at SS, TT and
  FF.
* Detailed route (top-route-24, 12 threads): 17,617 markers after the first iteration (24 min 45 s, beside the tile's
  sign-off and a BIST build), 2,135 (28 min 49 s), 1,083 (13 min 36 s), 18, 6, 1 and 0 after the seventh; detailed
  route 4,519 s, router peak 30.1 GB (``route.log``).
* Extracted before the ECO: setup -34.4 ps at SS on 57 endpoints, hold -24.6 ps at SS and -40.0 ps at FF on 507
  (``eco_before.rpt``). The ECO's step at the tiles' inputs found 28 pins, core address bits 5 to 9 and
  ``core_req_valid`` of six tiles, and left 13 of them short of hold on its estimate, the worst
  ``u_tile3/core_req_addr[8]`` at -19.1 ps, and two with setup at -15.3 ps where a second cell went in (``eco.log``).
  So the tiles, late at FF by up to 19 ps after this clock tree, ask more hold at their inputs than cells at the pins
  can give without breaking setup: the cause is the tiles' taps at FF, which the next build has to meet.
* Post-route ECO, first attempt (flow ``9af422b``): its global route stopped on 15 congested gcells beside and inside
  the east tiles' pin edges (GRT-0116), after the step above had put 46 cells at 28 tile pins. The step was taken out
  (``eco.tcl``), and the second attempt's repair came to setup -27.6 ps at SS on 9 endpoints (``core6_req_ready``, an
  output whose register the leaf repair made later, the worst; ``repair_timing`` found no move) and hold -2.1 ps at SS and
  -40.0 ps at FF on the tiles' address inputs (88 hold buffers put in, 1,078 endpoints before), 37 delay cells swapped
  back for setup. Its global route stopped again, on two gcells 1.1 to 1.7 um inside the east tiles' edges
  (``eco_congestion.rpt``), although the stage's detailed route would decide the markers; the ECO now lets up to ten
  congested gcells through, counted in ``eco_route.rpt``, and ran a third time.

What the leaf-wire repair costs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree of the second build was built again from top-place-18 in a scratch folder, each time with the
builder's settings of ``flow/top/cts_tree.tcl`` and only the step after it changed, and measured before the taps
(``estimate_parasitics -placement``, worst clock-pin slew at SS of the top's flops, and the spread of their clock
arrival at SS):

.. list-table::
   :header-rows: 1

   * - after the builder
     - buffers put in
     - worst slew (ps)
     - pins over 60 ps
     - arrival min / median / max (ps)
   * - nothing (as top-cts-21)
     - 0
     - 114.4
     - 258
     - 556.4 / 624.6 / 684.2
   * - ``repair_clock_nets -max_wire_length 50``
     - 97 on 67 nets
     - 55.3
     - 0
     - 594.8 / 673.1 / 779.2
   * - ``repair_clock_nets -max_wire_length 40``
     - 204 on 132 nets
     - 52.0
     - 0
     - 600.2 / 698.5 / 876.2
   * - ``repair_clock_nets -max_wire_length 30`` (the second build)
     - 523 on 295 nets
     - 50.2
     - 0
     - 677.0 / 809.7 / 1,022.4

``-distance_between_buffers 30`` on the builder itself changed no leaf net (1,250 leaf nets, 146 over 40 um), nor did a
lower characterization slew or sink-buffer load (above). At 30 um the repair cuts the trunk's wires as well as the
leaves' and puts the median register 185 ps later and the spread from 128 to 345 ps; that latency is what left
``core6_req_ready`` and the tiles' inputs short in the second build. At 50 um it removes every pin over 60 ps on the
estimate with a tenth of the buffers, 49 ps of median latency and a spread of 185 ps. The next build takes 50 um; the
slews that sign-off measured on top-eco-2 were below the estimate of its tree (105.9 ps at TT against 114.4 ps at SS),
so the estimate at SS is taken as the bound for TT.

Hold at the tiles' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is constrained with a minimum input delay of 0 from the mean clock arrival at its own registers
(``constraints/cms_tile.func.sdc``) and signed off with +10.9 ps of hold at FF, so its view asks, at a core address
pin, about its own clock latency in hold time (119 ps at ``core_req_addr[8]`` at FF). The top gives the same pin a
minimum input delay of 0 from the top's mean arrival, taken early, against the tile's clock pin taken late, with no
common-path credit for a port path: at FF some 40 ps of the 5% derates on a 420 ps tree fall on that path before any
offset of the tile's tap. In top-eco-2, with the tiles within 16 ps of the top's mean at FF, this left one pin at -7.5
ps; in the second build, with the tiles 6 to 29 ps late at FF, 28 pins missed by up to 40 ps. Cells at the top's side
of the pin cannot give that much without breaking setup (the pins have 30 to 100 ps of setup at SS and a delay cell
costs about twice at SS what it gives at FF). So the tiles' taps have to meet their target at FF, and the tile's own
inputs have to take part of the hold, with a minimum input delay below 0 in its constraints for the top's derates, or
the top's constraints have to say how much of the tree the two sides share.

The third attempt of the ECO (flow ``23b5af9``) let the two congested gcells through and routed: 8,496 markers after the
first iteration (19 min 48 s on 12 threads, peak 33.4 GB), 1,085 after the second (22 min 8 s), and then stopped in
the third on ``[ERROR DRT-1231] Pin u_bank2.ram_wdata_q\[23\]$_SDFF_PN0_/D does not have access point``. The stage's
handler routes such a pin's net again, but it reads the pin from the error's text, which holds only the code, so it
did not act. No final database of the second build exists, and sign-off has not run on it.

A trial of the next clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the leaf wires split every 50 um, the stages from the clock tree to the hold ECO ran outside make in a scratch
folder on top-place-18, on 3 threads (the flow pins 8, so the figures are a trial's): the tiles' registers 20.8 ps early
to 0.1 ps late of the top's mean at SS and 6.4 to 24.0 ps late at FF, top registers spread 181.4 ps at SS; after repair
setup -11.6 ps at SS and hold -10.3 ps at FF (against -26.8 and -20.5 ps with 30 um); at global route before the hold
ECO setup -9.0 ps at SS; after the hold ECO (906 delay cells) setup -67.3 ps at SS on 8 endpoints and hold -26.8 ps at
FF on 3, ``u_tile3/core_req_addr[8]`` among them. So the latency is back near the first build's, the tiles are still
late at FF, and the hold ECO's setup guard let its cells cost 58 ps of setup on that tree. Neither is mended yet.

A fourth attempt of the ECO ran outside make on the same route (top-route-24 with its extraction, the ECO script of
the flow then, 12 threads), since make would have rebuilt the clock tree with the 50 um split. Its repair matched the
third's (975 cells added, 731 of them HB4 delay cells from hold repair on 1,078 endpoints; 152 resized), its global
route let 2 congested gcells through, and its detailed route went 8,496 and 1,085 markers after two iterations and
stopped on the same ``DRT-1231`` on ``u_bank2.ram_wdata_q[23]$_SDFF_PN0_/D`` (3,186 s in all). The handler had been
changed to read the pin from the session's log, but the log did not yet hold the error's line when the handler read it,
so the change was taken back. A net's wires are not what a pin's access depends on in any case, so the next build has
to look at that flop's neighbours among the 731 delay cells, and at why hold repair needs so many.

Third closing build
-------------------

Leaf nets of the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_clock_nets`` cuts every clock wire longer than its limit, the tree's upper levels as much as its leaves; it
stops (RSZ-3006) when those nets are marked ``dont_touch``, so it cannot be kept to the leaves. Three ways of mending
only the long leaf nets were run on the builder's tree of top-place-18 (the tree of the first row above, ``ctsC``), in
one session each (``estimate_parasitics -placement``, worst clock-pin slew of the top's flops at SS, their clock
arrival at SS):

.. list-table::
   :header-rows: 1

   * - on the leaf nets over the limit
     - cells put in
     - worst slew (ps)
     - pins over 60 ps
     - arrival min / median / max (ps)
   * - nothing (as top-cts-21)
     - 0
     - 114.4
     - 258
     - 556.4 / 624.6 / 684.2
   * - a BUFx4 in front of each part, 40 um
     - 299 on 146 nets
     - 80.5
     - 100
     - 556.7 / 628.2 / 721.0
   * - a BUFx4 in front of each part, 30 um
     - 659 on 309 nets
     - 75.7
     - 211
     - 558.1 / 632.7 / 721.0
   * - a copy of the driver at each part but the first, 40 um, nets of two parts or more
     - 153 on 98 nets
     - 114.4
     - 196
     - 554.9 / 627.8 / 699.9
   * - the driver moved to the first part and a copy at each other, 40 um, every net over 40 um
     - 153 on 145 nets
     - 114.4
     - 1
     - 557.4 / 628.2 / 700.6
   * - the same, 30 um
     - 350 on 308 nets
     - 114.4
     - 1
     - 561.4 / 630.2 / 700.8

A part is a set of the leaf's flops within the limit (half-perimeter), cut in halves along the longer side. A buffer in
front of each part put that leaf's registers 32.7 to 41 ps behind the others, and left pins over 60 ps where the flops
stand close together but far from their driver. Moving the driver to its flops and copying it for the other parts
adds no stage: one pin was left over 60 ps, on the one net skipped there, a BUFx12 that feeds nine clock gates and one
flop 94.5 um away. ``flow/top/cts_tree.tcl`` now does this at 40 um, and copies the driver for every part where it
also feeds clock gates, which covers that net.

Tile clock chains
~~~~~~~~~~~~~~~~~

``flow/top/cts.tcl`` ran on one tree (the 50 um trial's, ``ctsE``) with three cells for the tiles' clock chains, each in
a session of its own on 3 threads; the offsets are the tiles' registers against the top's mean (``cts.log``, "registers
early by", positive early):

.. list-table::
   :header-rows: 1

   * - chain cell
     - root delay buffers
     - top register mean SS / FF (ps)
     - tiles at SS (ps early)
     - tiles at FF (ps early)
   * - BUFx12 (the second build's)
     - 2
     - 761.3 / 402.6
     - -0.6 to 21.0
     - -23.3 to -6.3
   * - BUFx6f
     - 1
     - 729.7 / 386.2
     - 6.9 to 20.4
     - -11.4 to 5.4
   * - BUFx4
     - 5
     - 855.6 / 451.5
     - -9.8 to 14.7
     - -8.9 to 5.8

A chain's wires take the same time at both corners and its buffers about half at FF, so a chain fitted at SS comes
late at FF by the share of its delay that is wire. A weaker buffer puts more of each stage in the cell: BUFx6f halves
the latest tile's lateness at FF and needs one root delay buffer fewer; BUFx4 is better again at FF but so slow that
the top's registers had to come 126 ps later, which the derates would charge on every path. The flow now uses BUFx6f.

ECO route
~~~~~~~~~

``eco_route`` (``flow/common/eco.tcl``) copies each detailed-route attempt's messages to a file of its own
(``tee -file``), reads a DRT-1231 pin from there, destroys the wires of every net on that pin's cell and routes again,
up to three attempts; it was tried on a stand-in for the router that stops once with DRT-1231 on a tile flop, and
destroyed that flop's five nets' wires and went on. ``eco_legalize`` keeps a site free on either side of each new or
resized cell, so that a delay cell no longer abuts a flop's pin.

Third build, clock tree to hold ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-final`` from top-place-18 with the flow of ``556b78b`` to ``6c28619`` (clock tree, taps and hold ECO above),
8 threads. A first attempt of the taps stage (flow ``556b78b``) was stopped: the BUFx6f chains, corrected by the fixed
guess of a BUFx12 stage, ended 27 to 33 ps off their targets after two rounds.

* Clock tree (top-cts-23): 145 leaf nets over 40 um, 154 drivers copied; on the estimate at SS the worst clock pin of
  the top's flops 48.3 ps, none over 60 ps, 8 leaf nets over 40 um (at most 43.2 um); register arrival 504.1 / 589.0 /
  674.3 ps before the taps (``scratch`` measurement on the stage's database, the same settings).
* Taps: the tiles hang on BUFx6f chains of 5 to 17 stages; five root delay buffers put the top's registers at a mean
  of 773.0 ps at SS and 411.9 ps at FF (818.0 and 424.0 in the second build). The tiles' registers are 11.4 ps late to
  10.8 ps early at SS and 0.8 ps late to 9.6 ps early at FF (``cts.log``); in ``cts_skew.rpt`` the top's registers
  spread 170.2 ps at SS (348.4 in the second build) and the tiles' 26.1 ps at SS and 9.1 ps at FF.
* Repair after the tree: setup -50.5 ps at SS on 8 endpoints, hold -0.0 ps at FF, 379 s.
* Global route and its repair (top-grt-18): setup -28.9 ps at SS on 8 endpoints, every one a tile's
  ``core_req_ready`` into its output port; hold -25.5 ps at SS and -43.3 ps at FF on 420 endpoints before the hold ECO.
* Hold ECO (top-hold-17): 1,619 delay cells; setup unchanged at -28.9 ps at SS, hold +3.9 ps at SS and -9.4 ps at FF
  on one endpoint; four endpoints without a branch that has room, all scan inputs of DMA flops; no tile input among
  them. On the second build's tree 28 tile inputs missed hold at this point.

The tiles' ``core_req_ready`` outputs (``u_tile4``: 839.7 ps from the tile's clock pin to its pin at SS, the output
budget 500 ps) are driven by the tile's own output driver across the 45 um from the tile's pin past its L1 macro to the
buffer that ``buffer_ports`` put at the port. The tile's view gives that driver 774.3 ps into 1.44 fF and 808.3 ps into
11.52 fF. The post-route ECO therefore moves the buffer of each tile-driven output with under 30 ps of setup at SS to
just outside its tile's pin (``flow/top/eco.tcl``); on the placement estimate of this build's hold database the eight
``core*_req_ready`` outputs gained about 28 ps each (-50.5 to -22.0 ps at the worst). Tried on top-route-24 up to the
restore of the wires: eight buffers moved and legalized, 16 nets to route again.

Third build, route and ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Detailed route (top-route-25, 12 threads): 17,331 markers after the first iteration, 2,131, 1,157, 24, 4, 4, then one
  marker for 18 iterations, and 0 after the 25th; detailed route 3,523 s, router peak 30.2 GB (``route.log``).
* Post-route ECO, first attempt (top-eco-4, flow ``57e3dad``): before repair setup -35.1 ps at SS on 44 endpoints and
  hold -20.3 ps at SS and -23.2 ps at FF on 8 (``eco_before.rpt``); the eight ``core*_req_ready`` buffers moved to their
  tiles' pins (``eco_moves.rpt``, slacks of -11.6 to +29.1 ps on the extraction before the move); repair added 547
  cells (327 HB4 delay cells, against 731 in top-eco-3), resized 165 and removed 8, and its estimate came to setup
  -11.6 ps at SS on 3 endpoints, with the moved buffers' nets still on their old parasitics, and hold +13.2 ps at SS
  and +3.6 ps at FF (``eco_repaired.rpt``); 720 cells legalized with a site either side, 1,483 nets to route, one
  congested gcell let through. Its incremental detailed route left 8,672 markers after the first iteration and stopped
  in the third on DRT-1231 at two SI pins of crossbar FIFO flops (``u_xbar.gen_master[1].u_fifo.gen_entry[5].data_q[36]``
  and ``u_xbar.gen_master[2].u_fifo.gen_entry[1].data_q[11]``), printed by two threads, nets that the ECO had not
  changed. The handler took the first pin, destroyed the wires of its cell's five nets and routed again (9,586
  markers after the first iteration); that attempt was stopped in its second iteration, since the other pin's nets
  still had their wires. The ECO now routes the whole block again on its new guides (``flow/top/eco.tcl``), and the
  handler reads every DRT-1231 pin of an attempt.
* Post-route ECO, second attempt (top-eco-5, flow ``e51a0fc``): the same repair (547 cells added, 165 resized, 8
  removed, estimate setup -11.6 ps at SS and hold +3.6 ps at FF), then the wires of all 67,395 routed signal nets
  destroyed and the block routed again on the ECO's guides: 17,823 markers after the first iteration, 2,074, 1,104,
  24, 8, 2, 2 and 0 after the eighth; detailed route 4,624 s on 12 threads, peak 33.7 GB, the whole stage 5,131 s
  (``eco.log``, ``eco_route.rpt``).
* Final (``final_summary.rpt``, extracted, the flow's own timing): setup -5.9 ps at SS on 3 endpoints, all from
  ``u_xbar.gen_master[4].u_fifo.head_tag_q[2]`` across the crossbar to ``u_xbar.gen_bank[7]`` through four BUFx6f
  wire repeaters; hold +15.6 ps at SS and +0.4 ps at FF. 61,315 top cells besides 17,027 taps (17,922 buffers,
  11,883 flops), 1.1% LVT, no SLVT.

Flavour swap of the last misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/vt_swap.tcl`` (new stage between the ECO and ``final``) times the routed top on its own extraction and
swaps the RVT data cells of each path under 5 ps of setup at SS for their LVT twins, which share footprint and pins, so
no wire changes. A first version took the clock tree's cells on those paths too and would have moved hold to -74.3 ps;
the pass was taken back by the stage's hold guard, and clock cells are now left alone. Run on top-eco-5 in a scratch
folder: 73 cells swapped in one pass, setup at SS from -5.9 to +3.7 ps, hold unchanged at +15.6 ps at SS and +0.4 ps
at FF (``vt_swaps.rpt``).

Second full sign-off of the top (top-signoff-2)
-----------------------------------------------

``signoff run signoff/cobar_cms.toml -j 12 --record`` on top-eco-5 (the third build, flow ``e51a0fc``, before the
flavour swap), from 12:05 to 13:04 UTC, 3,573 s; ``make bist-faults-netlist`` ran beside it. Its verdict and the lines
of each check that did not pass:

.. code-block:: text

   SIGNOFF FAIL cobar_cms (not signed off): 24 passed; failed: routing, lvs, clocks; open: drc, slack;
     not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  routing      fail pending/*: nothing fails under the pending row cobar_cms:routing: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row cobar_cms:lvs: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row cobar_cms:clocks: remove the row
   OPEN  slack        fail setup/func/SS: -0.005911 ns (at least 0), u_xbar.gen_master[4].u_fifo.head_tag_q[2]$_SDFF_PN0_/QN
                        to u_xbar.gen_bank[7].be_q[0]$_SDFF_PN0_/D; 3 of 31202 endpoints miss, by 0.009821 ns in all
   OPEN  drc          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (45.24, 404.89) in cobar_cms,
                        (45.27, 404.89) in cobar_cms; stock blocks have none
                      note: the deck ran on 288 of the die's 1440 windows; --seed draws others
                      note: 281063 markers lie in 16 rules that stock blocks break too, and are not judged

Passed: lock, size, structure, placement, design, crossings (9), grid, parasitics, electrical (13), corners, equiv,
bench (14 tests), coverage, rtl, power, gatesim (20, with the BIST run), macros, ir, exceptions, constrained, sdc,
mutants, levels and goals. Routing, LVS and clocks failed only on their pending rows, which had nothing left to fail:
the short of VDD to VSS is gone, and every clock pin is within the slew limit at TT. The recorded figures
(``runs/signoff.csv``): setup -5.911 ps, hold +0.762 ps, 227.174 mW at TT over the virus window, 63,782 timed
endpoints, 977,342 um of wire. Hold passes at every corner with nothing to spare at FF, and no tile input misses.

So the third build leaves two misses: setup -5.9 ps at SS on three endpoints, which the flow's own final timing gave
to the tenth of a ps (the flavour swap above takes it to +3.7 ps), and two M4 spacing markers at ``u_tile3``'s west
edge. The pending rows of routing, LVS and clocks went; slack's went too, ahead of the sign-off of the swapped
database.

Third full sign-off of the top (top-signoff-3)
----------------------------------------------

``signoff run signoff/cobar_cms.toml -j 12 --record`` on the third build after its flavour swap (top-vt-1, flow
``ba1cf78`` for the swap stage, final database written at 13:10 UTC), from 13:13 to 14:13 UTC:

.. code-block:: text

   SIGNOFF OPEN cobar_cms (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (45.24, 404.89) in cobar_cms,
                        (45.27, 404.89) in cobar_cms; stock blocks have none
                      note: the deck ran on 288 of the die's 1440 windows; --seed draws others
                      note: 281063 markers lie in 16 rules that stock blocks break too, and are not judged

Every other check passed: lock, size, structure, design, crossings, equiv, placement, grid, LVS, parasitics,
electrical, slack (36 of 36 items: setup +3.71 ps at SS, the flow's own timing had +3.7), corners, bench (14 tests),
macros, power (227.176 mW at TT), rtl, coverage, gatesim (20, with the BIST run), ir, clocks, exceptions, constrained,
sdc, routing, mutants, levels and goals; the figures are recorded in ``runs/signoff.csv``. The only miss is the pair of
M4 spacing markers at ``u_tile3``'s west edge that top-signoff-2 found; the flavour swap changed no wire, and the deck
drew the same windows.

Cause of the two M4 markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The markers lie at the end of the top's net ``u_l1_ram3.wdata[119]``, where it lands on ``u_tile3``'s pin
``l1_wdata[119]`` at the tile's west edge: the top's router put an M4 patch there from 45.209 to 45.242 um
(``final.def``, ``RECT ( 20 -12 53 12 )`` at 45.189, 404.892 um). The tile's GDS (read with KLayout's Python module)
holds on the same track an M4 patch of the tile's own router at local 0.341 to 0.396 um, 45.269 um at the top, which
leaves 27 nm against the deck's 40 nm end to end. The tile's abstract had no such shape: ``flow/tile/abstract_strips.py``
read each wire by its paths (``dbWirePathItr``), which leave out the router's ``RECT`` patches, so the top's router did
not see it. The script now reads the patches from the tile's DEF (35,451 of them; 90 more shapes in the strips on
tile-route-4, among them this one as part of ``l1_wdata[104]``'s wiring). The tile's views were written again with it;
the top has to be placed and routed again on the new abstract before sign-off can judge the fix.

Fourth build
------------

Three causes found on the third build went into this one:

* The abstract's patches (design review row 50): the top was placed and routed on the tile abstract that carries the
  tile router's ``RECT`` patches in its edge strips.
* Slew at the tiles' pins (row 51): flat timing of top-signoff-3 (``make check-flat-timing``) failed setup by
  129.2 ps at SS from ``u_barrier.inv_base_q[19]`` into ``u_tile7``, where sign-off with the tile's view passed. The
  path's net, one INVx11 driving ``bar_inv_base[19]`` of all eight tiles (153 fF), reached ``u_tile7`` with 1,479 ps
  of slew: the view has no transition limit on its pins, so neither repair nor sign-off's slew check looked at them.
  Timed again with the view and the new constraint (``set_max_transition 320`` on the design, commit ``c532a0d``), the
  third build's database had 533 tile pins over 320 ps; placement now repairs them (1,740 nets, 4,044 buffers in
  ``repair_design`` at placement, no data-pin slew miss left after it).
* The fast view's output arcs (row 52): flat timing's hold miss of -7.1 ps at FF from ``u_tile4``'s
  ``xbar_req_wdata[40]`` into the crossbar read +26.3 ps with the view. A Liberty arc holds one delay and
  ``write_timing_model`` writes the late one; measured in the tile alone at FF without derates and with a 10 ps clock
  edge, that output arrives 196.8 ps after the clock pin on its early path and 206.5 ps on its late one, and the view
  gave 231.6 ps. The FF view's output tables are now moved down to each output's early arrival
  (``flow/tile/views.tcl``, ``flow/tile/view_early_outputs.py``, commit ``955047f``; 850 tables, by 29.0 to 240.5
  ps, the most on ``l1_addr[5]``, ``l1_ce`` and ``core_req_ready``, whose early paths are much shorter than their
  late ones). The same path then read -3.7 ps with the view on the third build's database. The SS and TT views and
  the abstract were written again byte for byte as before.

The build ran through make from the floorplan (the new constraint changes the floorplan's stamp):

* Placement (top-place-19, 1,066 s): +10.1 ps at SS with ideal clocks.
* Clock tree (top-cts-24): the tiles' registers 11.2 ps late to 7.1 ps early of the top's mean at SS, 2.5 ps late to
  8.3 ps early at FF.
* Global route (top-grt-19): no overflow. After the hold ECO (1,719 delay cells, top-hold-18): setup -21.6 ps at SS on
  13 endpoints, all ``core*_req_addr[8]`` and ``[9]`` into the tiles, hold -6.6 ps at FF on one scan input.
* Detailed route (top-route-26, 12 threads): 18,068 markers after the first iteration, 2,059, 915, 20, 4, 4 and 0
  after the seventh; 4,169 s, peak 30.4 GB. Extracted: setup -69.2 ps at SS, hold -39.5 ps at SS and -31.9 ps at FF.
* Post-route ECO (top-eco-6): eight ``core*_req_ready`` buffers moved to their tiles' pins, repair added 784 cells
  and resized 81 (estimate: setup -3.9 ps at SS, hold +10.1 ps at SS and +2.0 ps at FF), 870 cells legalized with a
  site either side, 1,817 nets changed; the whole block routed again on the ECO's guides: 18,195 markers after the
  first iteration, 2,168, 1,042, 22, 1, 1 and 0 after the seventh; detailed route 3,749 s, peak 33.7 GB, the stage
  3,756 s.
* Flavour swap (top-vt-2, ``flow/top/vt_swap.tcl`` at commit ``e3c3ded``): the flow's timing after the ECO was setup
  -2.3 ps at SS, from ``u_tile5``'s ``l1_addr[5]`` through one LVT AO21x2 into ``u_l1_ram5``, and hold -4.1 ps at FF
  on ``core1_req_addr[8]`` (and -3.4, -2.2, -1.6 ps on cores 5, 2 and 3) and -1.7 ps at SS on a scan hop without
  cells from ``u_xbar.gen_master[0].u_port.req_be[5]`` into ``u_l1_ram0``'s collar. The 19 RVT-to-LVT swaps of the
  first pass left the setup miss, whose cells were LVT already; the stage now also takes the LVT cells of a path
  that still misses to SLVT (1 cell, setup +5.0 ps). The ``req_addr[8]`` misses had 50 to 69 ps of setup at SS but
  no cell to slow without a new wire: each path is one LVT input buffer (BUFx12f or BUFx6f) driving straight into the
  tile. The stage's hold pass swaps such a buffer to RVT (+1.7 to +1.9 ps at FF), then the capturing block's own
  clock chain one stage faster at a time (a BUFx6f stage, RVT to LVT, moves that tile's clock about 2 ps earlier at
  FF), and keeps a swap only if the miss improves, setup at SS stays at or above its floor and no other endpoint
  fails hold: 5 input buffers, 7 chain stages (tiles 1, 2, 3 and 5, and the last stage of ``u_l1_ram0``'s collar
  chain), ``vt_swaps.rpt``. The flow's final timing: setup +5.0 ps at SS, hold +6.1 ps at SS and +1.0 ps at FF, no
  miss. 59,867 top cells besides 17,027 taps (16,474 buffers, 11,883 flops, 1.2% LVT, one SLVT cell). The register
  mean is 724.1 / 523.9 / 407.5 ps at SS / TT / FF (``views_latency_*.rpt``).

.. image:: top_vt2.png
   :width: 300

Fourth full sign-off of the top (top-signoff-4)
-----------------------------------------------

``signoff run signoff/cobar_cms.toml -j 12 --record`` on top-vt-2 (final database written at 18:44 UTC), from 18:45
to 19:31 UTC, 2,738 s, with ``make bist-faults-netlist`` beside it:

.. code-block:: text

   SIGNOFF FAIL cobar_cms (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt,
     faults, record
   FAIL  electrical   11 of 13 items passed, 280 s
           fail slew/func/SS: 2 pins over; worst u_l1_ram2.expected_q$_SDFF_PN0_/SI 0.3703 ns (at most 0.32),
             hold21446/Y 0.3688 ns (at most 0.32)
           fail slew/shift/SS: the same 2 pins
   PASS  drc          3 of 3 items passed, 2729 s
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
           note: 281348 markers lie in 18 rules that stock blocks break too, and are not judged

Every other check passed, DRC among them for the first time: the two M4 spacing markers of top-signoff-2 and -3 are
gone with the abstract that carries the tile router's patches. Slack passed with setup +5.048 ps at SS and hold
+1.005 ps at FF; power 226.95 mW at TT over the virus window; the figures are in ``runs/signoff.csv``. The only miss is
the slew of one net: ``hold21446``, an RVT HB4xp67 that the post-route ECO put on a scan hop into ``u_l1_ram2``'s
collar, drives a wire that came out longer after the full reroute than the ECO's estimate. The flow's own timing gave
the same 368.8 ps. Its hold path had 89.4 ps to spare at FF and 199.2 ps at SS. As LVT (same footprint and pins) the
cell gives 298.9 ps and keeps 73.4 ps of hold at FF (trial on top-vt-2). The flavour-swap stage now has a slew pass
that does this for the driver of each pin over its limit (commit ``95e2a7c``).

The project's own scripts on top-signoff-4's outputs (``runs/ir_placements.rst`` for IR):

* ``make check-flat-timing`` (187 s): FAIL on one path. Setup -9.7 ps at SS from ``axi_wdata[19]`` to
  ``u_dma.w_data_q[19]``, a path of the top alone, which OpenSTA with the tile's view times at +8.4 ps on the same
  netlist and parasitics. The port budgets count from the register nearest the mean clock arrival (the specification's
  budget reference), and with the tiles' registers counted the mean moves from 754.1 to 764.7 ps and the reference
  arrival from 802.1 to 820.1 ps. No path that crosses a tile boundary misses: the worst is +4.5 ps of setup at SS
  (``core0_req_addr[8]`` into ``u_tile0``) and +8.8 ps of hold at FF (``core7_req_be[1]`` into ``u_tile7``), against
  -129.2 and -7.1 ps on top-signoff-3. Flat worst: setup -9.7 ps at SS and +254.3 ps at FF; hold +12.2 ps at SS and
  +1.0 ps at FF.
* ``make check-scan-tile`` (43 s, on tile-signoff-7's netlist): PASS, 4 chains shift 4,074 flops.
* ``make check-scan-top`` (213 s): PASS, 41 chains shift 44,465 flops, the eight tiles' included.
* ``make check-ir-placements`` (276 s): PASS, worst ``u_tile7`` on VSS, 1.365% at 1.25 times virus power.
* ``make check-layout-targets`` (5 s): PASS. SLVT 0.00% of 19,395 tile cells and of 59,835 top cells (one SLVT cell),
  tile utilization 53.69%, channels 10.35 to 10.94 um.
* ``make check-tile-routing`` (18 s): FAIL, still pending. 7,426 top shapes below M6 over the tiles, 701 to 1,068 a
  tile, the deepest 0.492 um inside a tile's edge, all within the abstract's 0.5 um strips.
* ``make bist-faults-netlist`` (1,138 s) on top-vt-2's and tile-route-4's netlists: PASS. In all 7 runs ``BIST_FAIL``
  named exactly the faulty macro.

Fifth full sign-off of the top (top-signoff-5)
----------------------------------------------

The flavour-swap stage ran again on top-eco-6 with its slew pass (top-vt-3, commit ``95e2a7c``). It made the same
swaps as top-vt-2 and one more: ``hold21446`` from RVT to LVT, 370.3 to 300.8 ps at its load, leaving no pin over its
slew limit (``vt_swap.log``). ``final``, GDS and views followed through make (top-final 359 s, top-gds 14 s, top-views
208 s). ``signoff run signoff/cobar_cms.toml -j 12 --record`` then ran from 19:43 to 20:33 UTC, 2,992 s:

.. code-block:: text

   SIGNOFF PASS cobar_cms: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

All 29 checks passed: lock, size, placement, crossings (9), structure, design, grid, parasitics, electrical (13),
slack (36), corners (11), LVS, equiv, power, bench (14 tests), coverage, macros, IR, gate simulation (20, with the BIST
run), routing, RTL, clocks, constrained, exceptions, sdc, mutants, DRC (288 of the die's 1,440 windows, as each run of
the deck draws), levels and goals. The recorded figures (``runs/signoff.csv``) are setup +5.048 ps at SS, hold
+1.005 ps at FF, 226.952 mW at TT over the virus window, 63,782 timed endpoints and 977,990 um of wire. IR drop is
1.457% on VDD and 1.541% on VSS against 2%. Mutant survivors are 18, 21 and 24, as before.

The project's own scripts ran on top-signoff-4's outputs (above). This database differs from that one by the one
cell's flavour, and the scripts were not run again on it.

Release sign-off of the top (top-signoff-6)
-------------------------------------------

``signoff run signoff/cobar_cms.toml -j 12 --release --out build/signoff/cobar_cms_release`` on the same database as
top-signoff-5, with the working tree at commit ``95f60ac``, 2,849 s:

.. code-block:: text

   SIGNOFF PASS cobar_cms: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clock offsets of the signed-off top (top-clock-1)
-------------------------------------------------

``make report-clock-offsets`` (commit ``901f4af``) loads top-signoff-5's netlists with the extracted parasitics of
both levels, each tile's under its instance, constrains them with the functional SDC on propagated clocks, and prints
the clock arrival of each sink group, each register's taken midway between its early and late arrival at its active
edge, as sign-off's port budgets take it. It is a report and makes no verdict. About four minutes a corner on four
threads. Excerpt (``build/checks/clock_offsets``; the last column is the group's mean less the mean of the top's own
registers, bank controllers and collars among them):

.. code-block:: text

   CLOCK group              corner  sinks    min_ps   mean_ps    max_ps spread_ps  mean-top_ps
   CLOCK top_registers      SS   11799     684.4     754.3     837.3     152.9         +0.0
   CLOCK u_tile0            SS    4074     737.2     769.8     794.9      57.7        +15.5
   CLOCK u_tile1            SS    4074     730.6     763.2     788.3      57.7         +8.9
   CLOCK u_tile2            SS    4074     725.1     757.7     782.8      57.7         +3.4
   CLOCK u_tile3            SS    4074     723.0     755.6     780.7      57.7         +1.3
   CLOCK u_tile4            SS    4074     731.5     764.2     789.2      57.7         +9.9
   CLOCK u_tile5            SS    4074     734.2     766.8     791.9      57.7        +12.5
   CLOCK u_tile6            SS    4074     740.4     773.0     798.1      57.7        +18.7
   CLOCK u_tile7            SS    4074     764.6     797.2     822.3      57.7        +42.9
   CLOCK tile_registers     SS   32592     723.0     768.5     822.3      99.3        +14.1
   CLOCK bank_macros        SS      16     663.7     729.7     801.0     137.3        -24.6
   CLOCK l1_macros          SS       8     669.3     705.7     769.6     100.3        -48.7
   CLOCK top_registers      FF   11799     378.9     417.9     492.5     113.6         +0.0
   CLOCK u_tile0            FF    4074     384.0     402.4     414.7      30.7        -15.5
   CLOCK u_tile4            FF    4074     381.1     399.5     411.8      30.7        -18.4
   CLOCK u_tile7            FF    4074     413.3     431.7     444.0      30.7        +13.8
   CLOCK tile_registers     FF   32592     381.1     418.9     444.0      62.9         +1.0

Against the 10 ps target, the tiles are 1.3 to 42.9 ps late at SS and 18.4 ps early to 13.8 ps late at FF. The clock
tree stage had predicted 11.2 ps late to 7.1 ps early at SS and 2.5 ps late to 8.3 ps early at FF (top-cts-24, on
placement parasitics). Every tile has the same spread, so the offsets lie in the top's chains to the tiles' clock pins.
The setup path into ``u_tile7/bar_arrive_reg`` (a separate OpenSTA session at SS on the same inputs, not committed)
shows why ``u_tile7`` is the latest: its chain has eight stages over long wires, 5 to 9 ps of wire each, and a last
BUFx4 that drives seven pins with 74.7 ps of slew and 18.1 ps of wire to the tile, 375.8 ps from the trunk to the pin;
``u_tile0``'s sixteen short stages take 363.5 ps. The mean of all registers, tiles' included, is 764.7 ps, against
754.3 ps for the top's own; that shift is the cause of the flat-timing miss on ``axi_wdata[19]`` (``signoff/pending``,
``flat_timing``). Each bank's macros are 10.1 to 65.5 ps ahead of their controller's registers at SS, where the plan
taps them about 50 ps ahead. Sign-off times every path with these arrivals and passes (top-signoff-5).

A fix belongs in the routed top: tune each tile's chain on extracted parasitics in the post-route stage, and judge it
by this report and by flat timing. A probe on the same inputs (an OpenSTA session, not committed) swapped all eight
stages of ``u_tile7``'s chain from RVT to LVT with ``replace_cell``, which keeps every wire. It moved that tile's
registers from 797.2 to 703.5 ps at SS and from 431.7 to 398.6 ps at FF. That is 11.7 ps a stage at SS and 4.1 ps at
FF, so three stages would bring ``u_tile7`` to about +8 ps at SS and +1 ps at FF. With all eight swapped, the worst
hold at SS fell to -7.5 ps. The probe did not read the SDC again, so its port budgets kept the old mean. A flavour swap moves both corners the same way, so it
cannot mend ``u_tile0`` (15.5 ps late at SS, 15.5 ps early at FF), whose chain would need a different share of wire
and cell delay. Such a swap moves the mean of all registers by only about 4 ps at SS (tile 7 by about 33 ps, tiles 5
and 6 by a few), against the 10.4 ps that the flat-timing miss needs, so that path also needs margin of its own. This
fix was not built.
