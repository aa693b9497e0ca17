Release build 2: ``make signoff`` from a clean checkout (release-2)
===================================================================

What ran
--------

``make signoff`` at commit ``dfa622f``, in a fresh ``git clone`` of the repository with ``build/`` linked to an empty
folder, on this machine (15 cores, 47 GB), from 02:38 UTC on 2026-12-27. Every stage ran on its pinned thread count:
the tile's flow on 5, the top's back end on 8, its route and ECO on 12, the tile's sign-off on 4 and the top's RTL
checks on 2 beside the top's flow. Both levels are signed off with ``--release`` (``flow/signoff.mk``). The two
clock-tree trials of ``runs/clock_retune.rst`` ran beside the top's first stages, on 4 and 2 threads, from 03:00 to
04:45 UTC.

The clone stood in a folder with no ``../shared/lock`` beside it, so the tile's sign-off found no lock to compare and
marked ``lock`` not applicable. ``signoff run signoff/cms_tile.toml --only lock`` in the same checkout, with the lock
then in reach, passed its 2 items, and the top's sign-off had it in reach from the start.

Step times so far, from ``build/signoff_times.txt``:

.. code-block:: text

   tile_flow 4444 s exit 0
   top_rtl_checks 5321 s exit 0
   tile_signoff 9095 s exit 0
   top_flow 17885 s exit 0
   top_signoff 4527 s exit 0

Every step took longer than in repair-1's ``make signoff`` (tile flow 3,061 s when run alone, the tile's sign-off
6,778 s, the top's RTL checks 4,236 s), with the same thread counts and results.

The tile
--------

``signoff run signoff/cms_tile.toml -j 4 --release`` (9,095 s, beside the top's flow):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its figures are repair-1's: setup +16.16 ps at SS, hold +10.919 ps at FF, 3.7039 mW, 6,076.5 um2 of die, 17,340 timed
endpoints. The tile's ``final.def`` is equal byte for byte to repair-1's, and its route gave the same violation
counts after each iteration (6,620, 877, 623, 17, ...).

The top's route
---------------

The top's flow reproduced repair-1 stage by stage: ``1_synth.v`` equal byte for byte, the global route's congestion
report and the hold ECO's summary equal. The detailed route gave repair-1's violation counts after each of its 10
iterations and ended clean:

.. code-block:: text

   18389, 2382, 1305, 21, 2, 2, 1, 1, 1, 0
   detailed_route   5810.9 s   (repair-1: 4380.1 s)
   peak 30,681.21 MB on 12 threads   (repair-1: 30,606.49 MB)

The route ran from 05:10 to 06:47 UTC, with the tile's sign-off beside it on 4 threads until 06:24.

The post-route ECO's full reroute (``eco_route.rpt`` and ``eco_repairs.rpt`` equal to repair-1's) took 5,747.3 s of
detailed routing (repair-1: 4,860.0 s), from 06:47 to 08:24 UTC, and the flavour swap 182.0 s.

The flavour swap, the chain retune, ``final``, the GDS and the views followed. The top's flow step took 17,885 s
(repair-1: 13,431 s, before the retune existed) and ended at 08:50 UTC. Its outputs are repair-2's: the retune's
report (``clock_retune.rpt``), ``final_summary.rpt`` and ``final_cells.rpt`` equal, ``final.def`` equal apart from
its date line, ``final.v`` and the five files of the top's views equal byte for byte.

The own scripts, ahead of the top's sign-off
---------------------------------------------

The top's sign-off (``signoff run signoff/cobar_cms.toml -j 12 --release``) started at 08:50 UTC. Once it had
written the layout and the parasitics that the own scripts read, ``make signoff-checks`` ran by hand in the same
checkout beside it, from 08:52 to 09:07 UTC, into ``build/checks_early``:

.. code-block:: text

   scan_shift: PASS, 4 chains shift 4074 flops
   scan_shift: PASS, 41 chains shift 44465 flops
   SS     setup            +3.3  ok
   SS     hold            +21.1  ok
   FF     setup          +221.1  ok
   FF     hold             +4.5  ok
   PENDING ir_top cannot run: build/signoff/cobar_cms/report.json not found
   ir_placements: FAIL, 1 misses
   layout_targets: PASS
   tile_routing: FAIL, 8 of 8 tiles with top wiring below M6
   signoff-checks: failed: check-ir-placements check-tile-routing

These are repair-2's figures: the worst flat setup +3.3 ps at SS from ``core1_req_addr[9]`` into ``u_tile1``, and
6,536 top shapes below M6 over the tiles (823, 1,062, 693, 749, 930, 727, 675 and 877 a tile). The IR script failed
because it reads the top's sign-off report, which did not yet exist; ``make signoff`` runs it again after the
sign-off.

The top
-------

``signoff run signoff/cobar_cms.toml -j 12 --release`` (4,516 s, from 08:50 to 10:06 UTC):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  drc          3 of 3 items passed, 4516 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cobar_cms: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are repair-2's: setup +7.266 ps at SS, hold +4.476 ps at FF, 226.8 mW, 63,781 timed endpoints, 1,786
excepted endpoints and 978,050 um of wire. ``make signoff`` then began its own-scripts step; when this record was
committed, that step had passed the scans and flat timing and was running the IR script (10:25 UTC).
