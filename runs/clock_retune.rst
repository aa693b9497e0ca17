Tile clock chains retuned on the routed top (repair-2)
======================================================

Cause
-----

``make report-clock-offsets`` on repair-1's netlists and parasitics (run top-clock-2, 20:35 UTC on 2026-12-26, 151 s)
found every tile's registers late of the top registers' mean at SS, and the tiles spread about it at FF:

.. code-block:: text

   CLOCK group              corner  sinks    min_ps   mean_ps    max_ps spread_ps  mean-top_ps
   CLOCK tile_registers     SS   32592     720.4     784.3     818.8      98.4        +27.6
   CLOCK top_registers      SS   11799     670.4     756.8     828.0     157.6         +0.0
   CLOCK tile_registers     FF   32592     378.8     421.9     459.6      80.8         +3.2
   CLOCK top_registers      FF   11799     369.6     418.7     455.4      85.8         +0.0

The port budgets count from the register nearest the mean clock arrival. Flat timing counts the tiles' 32,592
registers, so its reference came later than sign-off's, which sees the tiles through their views, and the AXI input
``axi_awaddr[28]`` missed setup by 9.5 ps there (+17.5 ps in sign-off). Its path holds two HB4xp67 delay cells for
hold at FF (+53.3 ps of hold there), which take 224 ps at SS.

The clock tree (``flow/top/cts.tcl``) fits each tile's chain on placement estimates. The routed wires come out slower,
and the tiles' registers come out late.

Change
------

A new stage, ``flow/top/clock_retune.tcl`` (``make top-clock``), runs between the flavour swap and ``final`` and
writes ``7_3_clock.odb``. It changes no wire.

* It writes the routed top's netlist.
* It times the flat top with the tile's netlist and the parasitics of both levels, in one ``sta`` session for each of
  SS and FF, run side by side on 4 threads each.
* In each session it measures the mean clock arrival of the top's registers and of each tile's registers, using
  sign-off's own arrival procedure.
* It then swaps the RVT stages of each tile's chain to LVT one at a time, from the trunk, and reads the arrival at the
  chain's end after each swap.
* Per tile, it keeps the number of stages that brings the worse of the two offsets nearest zero, if that gains at
  least 1 ps.
* With the tiles' views, it keeps a tile's swaps only if setup at SS and hold at SS and FF stay at or above their
  floors: 5 ps or the slack before, and 2 ps or the slack before.

The stage ran on repair-1's routed database, from the flow at commit ``61b6f84``, in 11 min 49 s (apply step 152.8 s):

.. code-block:: text

   tile         SS_ps     FF_ps  stages  SS_after  FF_after      kept
   u_tile1      +41.9      +0.9       5      +8.8     -11.3 yes
   u_tile3      +39.7     +30.0       4      -4.9     +13.2 yes
   u_tile6      +31.5     +14.4       4      -0.5      +2.3 yes
   u_tile2      +27.3     +12.6       3      +2.3      +2.8 yes
   u_tile5      +26.3      -7.7       2     +10.1     -14.4 yes
   u_tile7      +23.5      +5.2       2      +1.0      -3.6 yes
   u_tile4      +17.1     -14.1       0     +17.1     -14.1 none
   u_tile0      +13.3     -15.7       0     +13.3     -15.7 none

That makes 20 stages to LVT. Timing with the views went from setup +7.3 ps at SS and hold +10.0 (SS) and +3.6 ps
(FF) to setup +7.3, hold +21.1 and +4.5 ps (``clock_before.rpt``, ``clock_after.rpt``).

A BUFx6f stage moved its tile by 4.6 to 15.0 ps at SS (median 5.5) and 1.5 to 6.1 ps at FF (median 1.8). Every swap
therefore moves a tile earlier at both corners, and further at SS. ``u_tile0`` and ``u_tile4`` are late at SS and early
at FF, and no number of swaps brings them nearer. Their chains are 16 stages of cells with short wires near the clock
port. A cell's delay falls about twice as much from SS to FF as the top's wire-heavy tree does, so these chains would
need a share of wire, which no flavour swap gives.

What ran
--------

``make signoff-top-flow`` (final, GDS and views; 580 s), then ``signoff run signoff/cobar_cms.toml -j 12 --release``
(3,981 s), then ``make signoff-checks`` (1,133 s), from 21:03 to 23:26 UTC.

* The working tree was at commit ``61b6f84``, with an edit of ``flow/tile/views.tcl`` that these steps do not read;
  the tile's views were not rebuilt.
* The tile was not laid out again: tile-signoff of repair-1 stands (``SIGNOFF PASS``, 28 checks).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 458 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cobar_cms: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures:

* setup +7.266 ps at SS; hold +21.134 ps at SS and +4.476 ps at FF;
* 226.800 mW;
* IR 1.541%;
* 60,048 placed cells and 978,052 um of wire, as in repair-1.

The own scripts:

.. code-block:: text

   scan_shift: PASS, 4 chains shift 4074 flops
   scan_shift: PASS, 41 chains shift 44465 flops
   SS     setup            +3.3  ok
   SS     hold            +21.1  ok
   FF     setup          +221.1  ok
   FF     hold             +4.5  ok
   flat_timing: PASS
   ir_placements: PASS, every placement within 3% at 1.25 times virus power
   layout_targets: PASS
   tile_routing: FAIL, 8 of 8 tiles with top wiring below M6

* Flat timing now passes. The worst setup, +3.3 ps at SS, runs from ``core1_req_addr[9]`` to
  ``u_tile1/req_set_q[35]_reg/D``: ``u_tile1`` moved 32.8 ps earlier. The AXI input that missed no longer appears among
  the worst.
* IR per placement is unchanged, the worst 1.334% (``u_tile7``, VSS).
* The tile-routing check fails with the 6,536 shapes of repair-1, since the stage changed no wire.

``make report-clock-offsets`` on these netlists (top-clock-3, 151 s):

.. code-block:: text

   CLOCK tile_registers     SS   32592     702.7     763.0     794.3      91.6         +6.4
   CLOCK u_tile0            SS    4074     720.7     770.4     790.5      69.8        +13.8
   CLOCK u_tile1            SS    4074     716.0     765.7     785.8      69.8         +9.1
   CLOCK u_tile2            SS    4074     710.0     759.6     779.8      69.8         +3.1
   CLOCK u_tile3            SS    4074     702.7     752.4     772.6      69.9         -4.2
   CLOCK u_tile4            SS    4074     724.5     774.1     794.3      69.8        +17.6
   CLOCK u_tile5            SS    4074     717.4     767.0     787.2      69.8        +10.4
   CLOCK u_tile6            SS    4074     707.1     756.8     776.9      69.8         +0.2
   CLOCK u_tile7            SS    4074     708.3     757.9     778.1      69.8         +1.3
   CLOCK tile_registers     FF   32592     379.1     414.0     443.3      64.3         -4.7
   CLOCK u_tile0            FF    4074     379.1     403.3     414.2      35.1        -15.3
   CLOCK u_tile1            FF    4074     383.3     407.6     418.4      35.1        -11.1
   CLOCK u_tile2            FF    4074     397.7     422.1     432.9      35.2         +3.4
   CLOCK u_tile3            FF    4074     408.3     432.5     443.3      35.1        +13.8
   CLOCK u_tile4            FF    4074     380.7     404.9     415.8      35.1        -13.7
   CLOCK u_tile5            FF    4074     380.3     404.5     415.4      35.1        -14.2
   CLOCK u_tile6            FF    4074     397.2     421.6     432.4      35.2         +2.9
   CLOCK u_tile7            FF    4074     391.1     415.3     426.2      35.1         -3.3

The measured offsets are within 0.8 ps of the stage's prediction.

* Three tiles are within 10 ps at both corners: ``u_tile2``, ``u_tile6`` and ``u_tile7``.
* ``u_tile3`` is 13.8 ps late at FF.
* ``u_tile1``, ``u_tile5``, ``u_tile0`` and ``u_tile4`` are 11.1 to 15.3 ps early at FF. Of these, ``u_tile5``,
  ``u_tile0`` and ``u_tile4`` are also 10.4 to 17.6 ps late at SS.

So the clock targets stay open.

Taps that hang on a tile's chain
--------------------------------

``cts.tcl`` taps the L1 macros, and some bank macros and collars, from the nets of the tiles' chains. Those taps moved
with their tiles. The L1 macros' mean went from 39.2 to 60.3 ps ahead of the top registers at SS. Five banks' macros
moved 22 to 33 ps earlier (banks 1, 2, 3, 6 and 7). Each bank's macros were 31.6 to 63.6 ps ahead of their
controller's registers at SS, and are now 44.6 to 88.1 ps ahead, where the plan puts them about 50 ps ahead. Sign-off
times every path with these arrivals and passes. The stage's check with the views covers these macros' paths as well.

After the run
-------------

A ``make signoff`` from a clean checkout was not run on this layout.

Two more checks ran on it afterwards:

* ``make handoff`` (32 min, 01:02 to 01:34 UTC on 2026-12-27) collected the 11 views of each level with their
  manifests, PASS for both.

  * Before collecting, it ran the stages whose stamps it found stale.
  * An earlier ``make handoff``, run with a trial edit of ``flow/tile/views.tcl`` in the working tree, had written the
    trial abstract into the build.
  * ``make tile-views`` with the committed flow then wrote the tile's views as before.
  * The top's stages that the collection ran again (tree, retune, views) gave databases of the same content, so
    ``final`` and the GDS did not run again: ``final.odb`` kept its time of 21:03 UTC.
* ``make bist-faults-netlist`` (42 min 41 s, its Verilator build 1,662 s, beside the collection) passed its 7 runs.
  Each run reported exactly its faulty macro:

.. code-block:: text

   bist_faults: PASS, 7 runs each reported exactly the faulty macro

The layout picture is that of repair-1 (``top_route_repair1.png``), since no wire changed.

Trials on the tree after repair-2 (clock-mix-1, clock-mix-2)
--------------------------------------------------------------

Both trials ran outside make, on 2026-12-27 between 03:00 and 04:45 UTC, from repair-1's tree database
(``5_1_cts_tree.odb``, whose inputs the present flow has not changed), each stage on 4 threads (the tree) or 2
(repair, global route, hold ECO), into scratch folders beside a ``make signoff`` from a clean checkout. Neither was
routed in detail: a top route needs about 30 GB and 12 threads, and the clean build held the machine. Both settings
are in the flow and off by default, so the default build gives the layout that the README's figures come from.

**Cause examined.** ``u_tile0``, ``u_tile4`` and ``u_tile5`` hang on long chains of short wires, whose delay is almost
all their buffers'. By the kit's tables an RVT ``BUFx6f`` stage at about 1 fF takes 24.9 ps at SS and 11.8 ps at FF
(2.1 : 1), while the top's tree reaches the tiles' targets at about 1.78 : 1. Such a tile then comes late at SS and
early at FF at any chain length; ``u_tile0``'s chain also stood at the limit of 16 stages. An LVT stage takes 18.7
and 9.9 ps, so a chain of RVT and LVT stages has a second degree of freedom.

**clock-mix-1: mixed chains** (``make ... TOP_CHAIN_MIX=1``, ``flow/top/cts.tcl``). After the chains are fitted and
their last buffers sized, the tree stage measures, on each tile's own chain, the delay of an RVT stage and the shift
of a stage swapped to LVT, at SS and FF. It then builds the length and LVT count that bring the worse corner nearest
its target, the LVT stages from the trunk end, at most 24 stages, and measures again, three rounds. The first trial
measured each chain alone, and a swapped cell drops the estimated parasitics of its nets, the trunk net that the
other tiles hang on among them: ``u_tile1`` read 20 ps early at SS. The stage swaps every chain at once and estimates
again before each reading. The tree stage took 1,266 s on 4 threads.

On placement estimates, at the end of the tree stage (``cts.log``, registers early by SS/FF, in ps):

.. code-block:: text

   tile     repair-1 tree   clock-mix-1 tree   chain (stages, of them LVT)
   u_tile0  -10.5 / +7.1    +0.4 / +2.4        15 -> 18, 11
   u_tile1  -17.9 / +3.7    +2.0 / +2.4        13 -> 16, 11
   u_tile2   +8.1 / +5.1    +3.1 / +0.3         7 ->  8,  2
   u_tile3  +11.6 / +1.3    +4.7 / -2.2         4 ->  5,  1
   u_tile4   -8.9 / +7.9    +2.0 / +3.3        15 -> 18, 11
   u_tile5  -17.0 / +4.2    +3.0 / +3.1        13 -> 16, 11
   u_tile6   +7.7 / +4.8    +3.1 / +0.3         7 ->  8,  2
   u_tile7   +6.3 / +8.1    +1.1 / +5.6         7 ->  8,  1

The tiles' chains have 105 buffers (89 on repair-1), and the SRAM taps 124 (152).

Repair, global route and the hold ECO followed. After the hold ECO: setup -8.8 ps at SS on 18 endpoints, hold
+17.5 ps at SS and -0.7 ps at FF, against +10.4, +14.9 and +7.9 ps on repair-1. ``scripts/grt_clock_offsets.tcl``
reads each tile's offset on global-route parasitics (tile later than the top registers' mean, in ps, SS/FF):

.. code-block:: text

   database                 top mean SS/FF   u_tile0     u_tile1     u_tile2     u_tile3     u_tile4     u_tile5     u_tile6     u_tile7
   repair-1 6_1_hold.odb    808.1 / 448.0   -21.3/-36.2  -4.0/-24.7 -36.8/-28.5 -30.5/-16.1 -19.6/-35.3 -11.7/-29.6 -37.5/-29.2 -29.0/-26.2
   clock-mix-1 6_1_hold.odb 816.8 / 454.3   -39.8/-37.8 -40.2/-33.9 -45.4/-35.6 -38.4/-24.9 -42.3/-39.6 -41.4/-35.9 -43.9/-34.5 -27.0/-26.1
   repair-1 routed           756.8 / 418.7  +13.3/-15.7 +41.9/+0.9  +27.3/+12.6 +39.7/+30.0 +17.1/-14.1 +26.3/-7.7  +31.5/+14.4 +23.5/+5.2

The last row is the retune's measurement of repair-1's routed top before its swaps (``clock_retune.rpt``). On
repair-1, routing moved the tiles 35 to 70 ps later at SS and 21 to 46 ps later at FF against the global-route
estimate, a different amount for each tile. Moved by the same amounts, clock-mix-1's near tiles would come 3 to 6 ps
early at SS and 14 to 18 ps early at FF, where the retune, which only makes a tile earlier, cannot mend them. That is
no better than repair-2, so the mixed chains alone stay off.

**Why routing moves the tiles.** ``scripts/clock_wire_rc.py`` on repair-2's routed top and its SS parasitics:

.. code-block:: text

   spine_trunk      6 nets     429.4 um  C 0.1821 fF/um  R  21.8 ohm/um  M2 1% M3 15% M4 3% M5 50% M6 5% M7 26%
   sram_tap        86 nets    2684.1 um  C 0.1394 fF/um  R  25.3 ohm/um  M2 10% M3 25% M4 11% M5 12% M6 42%
   tile_chain      58 nets    1288.2 um  C 0.1601 fF/um  R  31.8 ohm/um  M2 13% M3 47% M4 9% M5 26% M6 4%
   tree          1664 nets   51076.3 um  C 0.1537 fF/um  R  45.3 ohm/um  M2 22% M3 54% M4 15% M5 6% M6 3% M7 0%

The estimates before routing time every clock wire as M5, 19.3 ohm/um and 0.172 fF/um (``set_wire_parasitics``).
The router, free down to M2, put three quarters of the register tree's wire on M2 and M3.

**clock-mix-2: clock nets on M4 to M7** (``make ... TOP_CLOCK_MIN_LAYER=M4``, ``flow/top/settings.tcl``). Global
route and the hold ECO ran again on clock-mix-1's repaired database with the clock nets' lowest layer at M4. Global
route had no overflow (M2 19.35% used, M3 28.26%, M7 6.17%; repair-1 20.04%, 28.77% and 5.53%) and took 724.7 s on
2 threads (clock-mix-1: 1,297.4 s). After the hold ECO: setup +10.1 ps at SS, hold +14.9 ps at SS and +8.1 ps at FF.
The tiles on global-route parasitics:

.. code-block:: text

   database                 top mean SS/FF   u_tile0     u_tile1     u_tile2     u_tile3     u_tile4     u_tile5     u_tile6     u_tile7
   clock-mix-2 6_1_hold.odb 786.9 / 420.1    -3.8/-0.4   -4.8/+0.8 -17.5/-6.7  -20.4/-4.2   -5.7/-1.5   -4.8/+0.0 -17.1/-6.8   +3.8/+3.7

The top registers' mean lies within 11.5 ps at SS and 6.6 ps at FF of the tree stage's estimate (775.4 and
413.5 ps), against 41.4 and 40.8 ps in clock-mix-1 with the clock nets free down to M2 (33.3 and 35.0 ps on
repair-1), so the global-route estimate now follows the
tree's. How the detailed route and extraction move the tiles with this setting is not known: no such top has been
routed. The next build to try is both settings together, judged by ``make report-clock-offsets`` after the route
and the retune.
