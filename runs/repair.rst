Layout of the repaired RTL (repair-1)
=====================================

What changed
------------

Two faults of the RTL of release 1.0 were repaired, each at its cause:

* ``rtl/cms_tile_refill.sv`` (commit ``3d07e74``): a load that missed in its lookup in the cycle in which a broadcast
  invalidation cleared valid bits left its line valid, because the refill compared the region with ``line_q``, which
  takes the missing line only at the end of that cycle. The start cycle now marks the refill from the region compared
  with ``start_line``.
* ``rtl/cms_regs.sv`` (commits ``c31a61a`` and ``55eb8de``): a reset of ``rst_n`` alone reloaded the held APB response
  with an error and zero data while the acknowledge was high and the ``pclk`` side could be loading it, so a ``pclk``
  edge near that ``clk`` edge could take a mixed word over the qualified crossing. The response gate now opens in
  reset only while no response is outstanding, and an assertion checks that condition.

The bench gained ``test=reset_crossing`` and a case of ``test=flush`` for them, each failing on the RTL as it was
(``make bench-bad``), and the crossing entry of the held response in ``signoff/cobar_cms.toml`` gives the reason that
is true of the repaired RTL. No constraint or flow file changed, so both levels were laid out again by the same flow
as release-1.

What ran
--------

This machine's build folder was empty at the start of the session, so every stage ran. The tile's flow (``make
signoff-tile-flow``) ran first on its own, from 12:12:40 to 13:03:41 UTC (3,061 s, with the refill repair in the working
tree; the tile reads none of the register file). ``make signoff`` then ran at commit ``c40f3b7`` in the
working checkout from 13:03:43 UTC. Its tile step synthesized the tile again in 16 s, because the tile's design file
had gained the new bench run, and found every later stage's inputs unchanged. Every stage ran on its pinned thread
count, as in release-1. The step times from ``build/signoff_times.txt``:

.. code-block:: text

   tile_flow 16 s exit 0
   top_rtl_checks 4236 s exit 0
   tile_signoff 6778 s exit 0
   top_flow 13431 s exit 0
   top_signoff 4049 s exit 2
   own_scripts 1299 s exit 2

Verdicts
--------

Tile, ``signoff run signoff/cms_tile.toml -j 4 --release`` (6,778 s, beside the top's flow):

.. code-block:: text

   SIGNOFF PASS cms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/cobar_cms.toml -j 12 --release``:

.. code-block:: text

   FAIL  record       23 of 24 items passed, 0 s
   SIGNOFF FAIL cobar_cms (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The failed item is ``excepted_endpoints``: ``1786, recorded as 1788 (within 0.02)``. The register file's repair
changed the logic around its response register, and with it the count of endpoints that the constraints' 22
exceptions reach. Every other figure lies within 2% of ``runs/signoff.csv``. ``make signoff`` stopped at this step
(17,026 s from 13:03:43 to 17:55:26 UTC), so the own scripts were run after it by ``make signoff-checks``, appending
their time to the same file. The record of that figure is renewed by ``signoff run signoff/cobar_cms.toml --only
exceptions --record``, and the top is then signed off again on the same layout (see the end of this record).

The top's checks of its RTL alone (``signoff run signoff/cobar_cms.toml --only lock,design,bench,coverage,mutants``,
4,236 s) passed their 5 checks beside the top's flow: coverage 99.45% of lines and 99.01% of branches, mutants 27 of
30 and 20 of 20 in control logic, the survivors 18, 21 and 24 as before. The tile's draw caught 26 of 30 and 19 of 20,
with the five survivors that ``doc/verification.rst`` describes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-1
     - repair-1
   * - setup, SS (ps)
     - tile +19.0, top +5.0
     - tile +16.2, top +7.3
   * - hold, FF (ps)
     - tile +10.9, top +1.0
     - tile +10.9, top +3.6
   * - power at TT over the virus window (mW)
     - tile 3.72, top 226.95
     - tile 3.70, top 226.79
   * - IR drop, VDD and VSS
     - tile 0.32%, top 1.46% and 1.54%
     - tile 0.30%, top 1.46% and 1.54%
   * - placed cells
     - tile 19,395, top 59,835
     - tile 19,638, top 60,048
   * - synthesized cells
     - tile 15,988, top 43,373
     - tile 16,181, top 43,302
   * - top wire (um) and timed endpoints
     - 977,990 and 63,782
     - 978,052 and 63,781
   * - top route: iterations, time, peak
     - 7, 61 min 48 s, 30.1 GB
     - 10, 73 min, 30.6 GB
   * - top ECO reroute
     - 3,872.8 s
     - 4,870.0 s, peak 34.1 GB
   * - flat timing, setup at SS (ps)
     - -9.7
     - -9.5
   * - IR per placement, worst at 1.25 times
     - 1.365% (u_tile7, VSS)
     - 1.334% (u_tile7, VSS)
   * - top shapes below M6 over the tiles
     - 7,426
     - 6,536

The own scripts (``make signoff-checks``):

.. code-block:: text

   scan_shift: PASS, 4 chains shift 4074 flops
   scan_shift: PASS, 41 chains shift 44465 flops
   SS     setup            -9.5  FAIL
   SS     hold            +10.4  ok
   FF     setup          +227.6  ok
   FF     hold             +4.5  ok
   PENDING flat_timing_SS_setup worst slack -9.5 ps, worst crossing a tile boundary +12.2 ps from core1_req_addr[9] to u_tile1/req_set_q[35]_reg/D
   flat_timing: FAIL, 1 misses
   ir_placements: PASS, every placement within 3% at 1.25 times virus power
   layout_targets: PASS
   tile_routing: FAIL, 8 of 8 tiles with top wiring below M6
   signoff-checks: failed: check-flat-timing check-tile-routing

Both failures are the listed misses of ``signoff/pending``, with the same causes as in release-1. The flat run's
setup miss is now on ``axi_awaddr[28]`` to ``u_dma.aw_addr_q[28]`` (release-1: ``axi_wdata[19]``, -9.7 ps), an AXI
input whose budget counts from the mean clock arrival, which the tiles' later registers move. The top's wiring below M6
over the tiles is 6,536 shapes (823, 1,062, 693, 749, 930, 727, 675 and 877 a tile, the deepest 0.498 um inside an
edge). IR per placement at 1.25 times virus power, from the worst node under each tile's outline in the flow's own
analysis of the routed top's grid (7.4 minutes):

.. code-block:: text

   rail  placement    top %  inner %   pin %  tile %   sum %  x1.25 %  limit  result
   VDD   u_tile3      0.726    0.726   0.469   0.267   0.993    1.242     3%  ok
   VDD   u_tile7      0.604    0.604   0.426   0.267   0.871    1.089     3%  ok
   VSS   u_tile3      0.512    0.512   0.316   0.299   0.811    1.013     3%  ok
   VSS   u_tile7      0.769    0.769   0.550   0.299   1.068    1.334     3%  ok
   VDD   top cells        -        -   1.457       -   1.457    1.821     3%  ok
   VSS   top cells        -        -   1.541       -   1.541    1.926     3%  ok

The other placements lie between these (the whole table is in ``build/checks`` of the run, not committed). The SLVT
share is 0.00% at both levels, the tile's utilization 53.93%, and every channel 10.35 to 10.94 um. ``make
report-clock-offsets``, ``make handoff`` and ``make bist-faults-netlist`` were not run on this build.

The routes
----------

The tile's detailed route ended clean after 7 iterations (6,620, 877, 623, 17, 2, 2 and 0 markers) in 38 min 34 s with
a peak of 7,720.9 MB on 5 threads. The top's detailed route ended clean after 10 iterations (18,389, 2,382, 1,305, 21,
2, 2, 1, 1, 1 and 0) in 4,380.1 s (the stage 4,387.2 s, against 3,786.7 s in release-1), with a peak of 30,606.5 MB
on 12 threads; the tile's sign-off ran beside it on 4 threads until 14:57 UTC. The post-route ECO detached 67,177 wires for its repair (before it at SS: setup -29.4 ps, hold -38.1 ps), routed
the whole block again clean in 4,860.0 s (the stage 4,870.0 s) with a peak of 34,082.4 MB, and the flavour swap then
moved 26 cells to LVT for setup and 2 for hold (after it at SS: setup +7.3 ps, hold +10.0 ps; at FF hold +3.6 ps), in
170.6 s, without changing a wire.

.. image:: tile_route5.png
   :width: 160

.. image:: top_route_repair1.png
   :width: 240

The pictures are the routed tile and the routed cluster of this run, from their GDS: M3 blue, M4 green, M5 orange, M6
red.

The top signed off again
------------------------

``signoff run signoff/cobar_cms.toml --only exceptions --record -j 3`` on the same layout (18:02 to 18:45 UTC)
wrote ``exceptions=22 excepted_endpoints=1786 max_delays_ns=11.111`` to ``runs/signoff.csv`` (commit ``ea5b6af``).
``signoff run signoff/cobar_cms.toml -j 12 --release --out build/signoff/cobar_cms_rerun`` then ran every check
again on the same layout, from 18:14 to 19:25 UTC (4,280 s), and read the renewed record at its end:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cobar_cms: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those above (setup +7.266 ps at SS, hold +3.588 ps at FF, 226.794 mW, IR 1.541% on VSS). The own
scripts had run on the first run's outputs of the same layout. A ``make signoff`` from a clean checkout at the
present commit was not run.
