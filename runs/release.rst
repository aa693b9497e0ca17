Release build: ``make signoff`` from a clean checkout (release-1)
=================================================================

What ran
--------

``make signoff`` at commit ``24c6b32``, in a fresh ``git clone`` of the repository with ``build/`` linked to an empty
folder, on this machine (15 cores, 47 GB), from 21:53 UTC on 2026-12-25 to 02:38 UTC on 2026-12-26. Every stage ran
on its pinned thread count (the tile's flow on 5, the top's back end on 8, its route and ECO on 12, the tile's sign-off
on 4 and the top's RTL checks on 2 beside the top's flow, the top's sign-off on 12). Both levels were signed off with
``--release`` (``flow/signoff.mk``), so this run is also each level's release run at that commit. The step times are
those that ``scripts/timed.sh`` wrote to ``build/signoff_times.txt``:

.. code-block:: text

   tile_flow 2475 s exit 0
   top_rtl_checks 3402 s exit 0
   tile_signoff 5406 s exit 0
   top_flow 11133 s exit 0
   top_signoff 2719 s exit 0
   own_scripts 754 s exit 2

The tile's flow ran first, then the top's flow (synthesis to views, 3 h 5 min) with the tile's sign-off and the top's
RTL checks beside it, then the top's sign-off and the own scripts. Total: 17,081 s, 4 h 44 min 41 s, from 21:53:33 to
02:38:14 UTC. ``make`` ended with status 2, because two of the own scripts fail (below).

Verdicts
--------

Tile, ``signoff run signoff/cms_tile.toml -j 4 --release`` (5,406 s):

.. code-block:: text

   SIGNOFF PASS cms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/cobar_cms.toml -j 12 --release`` (2,719 s):

.. code-block:: text

   SIGNOFF PASS cobar_cms: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's checks of its RTL alone (``signoff run signoff/cobar_cms.toml --only lock,design,bench,coverage,mutants``,
3,402 s) passed their 5 checks beside the top's flow.

The recorded figures (``report.json`` of each run) are those of ``runs/signoff.csv``: at the top, setup +5.048 ps at
SS, hold +1.005 ps at FF, 226.952 mW at TT over the virus window, IR 1.457% on VDD and 1.541% on VSS, 63,782 timed
endpoints and 977,990 um of wire; at the tile, setup +18.973 ps, hold +10.875 ps, 3.719 mW and 0.323% of IR drop, on
an outline of 6,076.5 um2. The record check of the top's release run passed its 24 items.

The own scripts (``make signoff-checks``, 754 s):

.. code-block:: text

   scan_shift: PASS, 4 chains shift 4074 flops
   scan_shift: PASS, 41 chains shift 44465 flops
   SS     setup            -9.7  FAIL
   SS     hold            +12.2  ok
   FF     setup          +254.3  ok
   FF     hold             +1.0  ok
   PENDING flat_timing_SS_setup worst slack -9.7 ps, worst crossing a tile boundary +4.5 ps from core0_req_addr[8] to u_tile0/req_set_q[23]_reg/D
   flat_timing: FAIL, 1 misses
   ir_placements: PASS, every placement within 3% at 1.25 times virus power
   layout_targets: PASS
   tile_routing: FAIL, 8 of 8 tiles with top wiring below M6
   signoff-checks: failed: check-flat-timing check-tile-routing

Both failures are the listed misses of ``signoff/pending`` with the same figures as on top-signoff-4: the flat run's
setup miss on ``axi_wdata[19]`` to ``u_dma.w_data_q[19]``, whose cause is the tiles' clock offsets
(``clock_targets``, top-clock-1 in ``runs/top_signoff.rst``), and 7,426 top shapes below M6 over the tiles (977,
1,068, 1,001, 701, 958, 848, 915 and 958 a tile). IR per placement gave the same table as on top-signoff-4 (``runs/ir_placements.rst``): the worst
placement is ``u_tile7`` on VSS, 1.365% at 1.25 times virus power against 3%.

The same layout as the signed-off build
---------------------------------------

The clean build made the same layout as the one signed off in top-signoff-5 and tile-signoff-7, which were built
stage by stage over several sessions. Compared with those builds' files:

* the tile: ``synth.v``, ``place.def``, ``final.def`` and ``final.v`` equal apart from their date lines, and all seven
  files of its views (abstract, Liberty at SS, TT and FF, the early-arrival table, the strips and the views' SDC) equal
  byte for byte;
* the top: the placement, clock-tree and global-route reports equal, the detailed route's violation count after each
  iteration equal (0 after the last), the flavour swap's log equal apart from its run time, ``final.def`` and
  ``final.v`` equal apart from their date lines, and the five files of its views equal byte for byte;
* both GDS files have the same records; only the time stamps of the library and of each structure differ (201 records
  in the top's, 103 in the tile's).

The figures recorded for top-signoff-5 and tile-signoff-7 and the virus-power record were made on these netlists and
layouts, and this run's own sign-off gave the same figures.

The route
---------

The top's detailed route (``route.log``) ended with no violation after the same iterations as top-route-26, in
61 min 48 s of detailed routing (the stage 3,786.7 s) with a peak of 30,104.9 MB, on 12 threads; the tile's
sign-off ran beside it on 4 threads until 00:05 UTC. Top-route-26 took 68 min 10 s (the stage 4,175.3 s) with a peak
of 30,446.1 MB. The post-route ECO's full reroute took 3,872.8 s (top-eco-6: 3,756.3 s).

After the run
-------------

``make handoff`` ran in the same checkout after ``make signoff`` (5 s): PASS, 11 views a level with their manifests.
Against the hand-off of the earlier build, the Liberty, abstracts, netlists, SDCs and pin maps are equal byte for
byte, the SPEF files equal apart from their date lines and the GDS files apart from their time stamps, so only the
manifests' hashes of those differ.
``make bist-faults-netlist`` then ran on this build's final netlists (1,121 s, 642 s of it the
Verilator build, two jobs):

.. code-block:: text

   run            macro     fault                    reads BIST_STATUS BIST_FAIL expected seconds  result
   clean          -         none                         0    00000002  00000000 00000000   122.0  pass
   l1_sa0         l1:5      sa0 word 37 bit 201          5    00000006  00000020 00000020   120.6  pass
   l1_sa1         l1:5      sa1 word 50 bit 3            5    00000006  00000020 00000020   118.9  pass
   l1_addr_sa1    l1:5      addr_sa1 address bit 4     160    00000006  00000020 00000020   119.8  pass
   bank_sa0       bank:6:1  sa0 word 200 bit 63          5    00000006  00200000 00200000   119.6  pass
   bank_sa1       bank:6:1  sa1 word 173 bit 45          5    00000006  00200000 00200000   120.1  pass
   bank_addr_sa0  bank:6:1  addr_sa0 address bit 6     640    00000006  00200000 00200000   119.8  pass
   bist_faults: PASS, 7 runs each reported exactly the faulty macro

The top's sign-off ran its gate simulation of the whole bench, the BIST run included, within its 30 checks. The
virus-power run was not repeated outside sign-off; the power check of the top's release run recorded the same
226.952 mW over the same window as top-signoff-5.
