Power virus
===========

The power virus is a window of the bench's workload run (``test=workload``): all eight cores store every cycle with
full byte enables, core K to bank K, while APB starts region flushes as fast as APB allows (:doc:`../doc/specification`,
Power and IR). The run prints the window as two figures, and sign-off's power check takes the activity over that window
(``[power]`` in ``signoff/cms_tile.toml`` and ``signoff/cobar_cms.toml``: ``from_ns = "virus_start_ns"``,
``to_ns = "virus_end_ns"``), at TT, with the macros counted at the specification's estimates (6 mW an L1 macro, 4 mW a
bank macro) through ``macro_mw``.

Tile
----

From the full sign-off run of ``cms_tile`` started on 2026-12-24 at 17:10 UTC on commit ``01fcc6e`` (its RTL, bench,
constraints and tile database are unchanged at the commit that adds this page; the run's inputs and their hashes are in
its ``report.json``). All 27 checks that apply passed; the record check failed because the three figures that the bench
gained since the last recorded run (load-miss latency, DMA read rate and first beat) were not yet in
``runs/signoff.csv``.

Workload run (``activity/run.log``)::

   workload: power virus from cycle 5970
   virus: 1299 cycles, 26 region flushes started, 0 refused while waiting
   FIGURE virus_start_ns 6826.012
   FIGURE virus_end_ns 8270.500

Activity file: ``activity/activity.tcl``, 73,325 lines, one toggle count and one static probability for each net of
the tile's final netlist over the window (for example ``clk`` at 1.79856e+09 toggles a second and 0.5).

Power check (``report.json``, check ``power``)::

   annotated    pass  100 % (at least 95), of 72103 pins
   total        pass  3.719 mW on the run test=workload, mode func, corner TT
   period/clk   pass  the workload test=workload runs clk at 1.112 ns, and the mode func signs it off at 1.111 ns

Summed from ``power/instances.tsv`` (47,535 instances): internal 2.380 mW, switching 1.335 mW, leakage 0.004 mW,
total 3.719 mW. The tile holds no macro; its L1 data macro stands at the top and is counted there.

IR check of the same run: VDD 0.313% and VSS 0.323% of the supply against 0.4%.

Top
---

From the full sign-off of ``cobar_cms`` on the fourth build after its flavour swap (top-signoff-5,
``runs/top_signoff.rst``), started on 2026-12-25 at 19:43 UTC on the database of flow ``95e2a7c`` with the tile of
tile-route-4. That run ended ``SIGNOFF PASS``.

Workload run (``activity/run.log``)::

   contention phase took 1110 cycles, 47 DMA writes, longest write 40 cycles
   workload: power virus from cycle 5970
   virus: 1299 cycles, 26 region flushes started, 0 refused while waiting
   FIGURE virus_start_ns 6826.012
   FIGURE virus_end_ns 8270.500

Activity file: ``activity/activity.tcl``, 233,120 lines over the window, for the top's final netlist with the eight
tiles inside it.

Power check (``report.json``, check ``power``)::

   annotated    pass  100 % (at least 95), of 231295 pins
   total        pass  227 mW on the run test=workload, mode func, corner TT
   period/clk   pass  the workload test=workload runs clk at 1.112 ns, and the mode func signs it off at 1.111 ns
   period/pclk  pass  the workload test=workload runs pclk at 10 ns, and the mode func signs it off at 10 ns
   note: activity is counted from 6826.01 to 8270.5 ns of the run's 8690.84
   note: each cms_tile counts with the 3.719 mW of its own run

Figures of the same check: 226.952 mW in all (recorded in ``runs/signoff.csv``), of which the 24 SRAM macros 203.236 mW
at the specification's estimates, internal 71.311 mW, switching 10.782 mW, leakage 3.107 mW, clock network 6.387 mW.

IR check of the same run, at that power (static, fed over the 48 bump pin shapes of each rail on M9)::

   drop/VDD  pass  1.4573 % (at most 2), 10.2 mV at u_l1_ram3.u_macro (17.705, 394.992)
   drop/VSS  pass  1.5414 % (at most 2), 10.8 mV at u_l1_ram7.u_macro (301.975, 394.608)

The third build's sign-off (top-signoff-2, on top-eco-5) had 227.174 mW over the same window.
