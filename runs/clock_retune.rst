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
