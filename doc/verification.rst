Verification
============

Cobar-CMS is verified at the top level by one self-checking testbench, ``cms_tb``, which drives the whole cluster
``cobar_cms`` through its ports: eight core drivers, an AXI4 master for the DMA port and an APB3 master on its own clock.
The testbench was written from :doc:`interface` and does not look inside the design. Every response is checked by a
reference model, ``cms_ref_model``, as it leaves the port. The tile ``cms_tile`` has no bench of its own. It is tested
where it stands, in all eight places, by the same runs.

Reference model
---------------

The model follows the rules of :doc:`interface` rather than the pipeline, so it allows every outcome that the
interface leaves free and rejects the rest.

* Memory is kept per byte as a list of the values that a reader may still see. Writes from one core are ordered by
  acceptance. Writes from different masters are ordered only once the earlier one is known to be in its bank (a BARRIER
  answer, an AXI B response, or the end of a BIST run).
* Each core has a view of its L1: when each line was last invalidated (store hit, FLUSH, release, APB region flush,
  ``WINDOW`` write, BIST) and whether a refill may have left it valid. A load that returns in exactly 3 cycles is a hit
  and must be on a line that may be valid. A load that misses must return a value that was current at some point between
  the last invalidation of its line and its answer.
* Responses must come in the order of acceptance, with the latencies of the interface table. Nothing may be accepted
  behind an unanswered FLUSH or BARRIER. While a miss is served, only the request accepted in the cycle of its lookup may
  wait. A load that itself waited has its lookup in the cycle the port reopens, so its latency tells nothing. Requests
  accepted no earlier than 2 cycles before its answer show that it hit.
* BARRIER answers are grouped into releases. A release must not come before every core in ``BAR_MASK`` has arrived,
  and every core that had arrived must be answered by it. While a ``BAR_MASK`` or ``WINDOW`` write is under way, either
  value is accepted.
* AXI responses are checked for ID, ``rlast``, the response code of every beat, read data against the memory model,
  and stable payload while ``axi_rready`` or ``axi_bready`` is low.

Unsettled writes are kept in one queue. Verilator 5.046 was seen to lose all but the last element pushed onto a queue
that sits in an unpacked array of nine, which had left older versions of a byte unsettled and let loads pass with any
value ever stored to it (corrected in commit ``63efacb``). A load that misses is judged from the cycle it is accepted,
since the specification reads the banks after acceptance. At the end of each run the model prints how many load checks
accepted more than one value for some byte and how many read a byte never written since power-up, so that the
remaining freedom is visible. Most of it is in the flush, reset and random runs, which read bytes never written, and
in the workload, where other cores' stores stay unsettled without a barrier in between.

Runs
----

Each run is one set of plusargs, named as sign-off names it. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, stops
after 40 errors, and has a watchdog of 60 us of simulated time and of 5,000 cycles for any unanswered request. The
``pclk`` period is 10 ns unless ``+pclk_period_ns`` sets another.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``test=workload``
     - Four phases of at least 1,000 cycles. Load hits on every tile over both ways of every set, stores from core k to
       bank k, contention (cores 0 to 3 with partial stores and cores 4 to 7 with loads on bank 0, with DMA writes and
       reads), and the power virus (every core storing every cycle with full byte enables while APB starts region
       flushes). In the contention phase every DMA write burst must end within 100 cycles, which a DMA port left out of
       the round robin on bank 0 cannot meet. The memory is read back after the contention and virus phases. Prints the
       throughput and virus figures.
   * - ``test=barrier``
     - Barriers with masks 0x0F, 0xFF, 0x81, 0x3C, 0xF0 and 0x01, idle and late tiles, a BARRIER from a core outside the
       mask, a ``BAR_MASK`` write while a barrier is pending (must fail), the release region, a load queued right behind
       each BARRIER (must wait for the release and miss), ``STATUS`` and ``BAR_COUNT``. Prints the release latency.
   * - ``test=reset_core``
     - A scan shift, a barrier that leaves the phase at 1, then ``rst_n`` alone in mid-traffic with DMA bursts and APB reads running. Ports closed from the
       3rd cycle, no response after it, APB reads of ``clk``-domain registers end with ``apb_pslverr``, ``ID`` still
       answers. Requests and bursts are offered from the first cycle after ``rst_n`` rises and must be taken when the
       ports open (all in one cycle, within 6 cycles). Settings read back as their reset values, and the memory is kept.
       A last ``rst_n`` pulse is followed by an APB read of ``WINDOW`` from the first ``pclk`` cycle after the rise, which
       must complete without ``apb_pslverr``.
   * - ``test=reset_crossing``
     - Reads of ``BAR_MASK`` with ``rst_n`` alone falling at 66 offsets from the ``clk``-side act of the read, from 4.75
       ``clk`` cycles before it to 3 ``pclk`` cycles and 1 ``clk`` cycle after it, in steps of half a ``clk`` cycle. The
       bench predicts from the pins the edge at which the register file acts and the edge at which the reset reaches it.
       A read acted on before the reset must return its value without ``apb_pslverr``, every other read must end with
       ``apb_pslverr`` and 0, and no read may end without error more than 3 ``clk`` and 4 ``pclk`` cycles after the fall.
       Prints the latest such end. The register file asserts that the gate of its held response stays shut while the
       acknowledge and the synchronized request are high. That assertion restates the gate's condition, so it fails
       only on a change of that condition, and the sweep at the pins is the test of the behaviour.
   * - ``test=reset_apb``
     - ``presetn`` alone during a read, a write, a ``FLUSH_CMD`` write and while idle, with core and DMA traffic running.
       An APB transfer starts in the first ``pclk`` cycle after each rise and must complete. Core traffic must go on, the
       settings keep their values and the interrupted command acts at most once.
   * - ``test=bist``
     - With ``BAR_MASK`` 0, an APB region flush completes and nothing is released. A BARRIER sent with the mask at 0
       waits (arrived but not pending in ``STATUS``) until the mask is set and another core arrives. BIST is then started,
       with the mask back at 0, during core
       traffic while a DMA write burst is open (AW and 3 of 8 W beats taken). The burst must complete, loads offered
       during the run wait for its end, ``BIST_STATUS`` reports done without fail, every L1 line is invalid, every word
       of the cluster memory reads 0 and ``BAR_COUNT`` has not moved.
   * - ``test=flush``
     - Local FLUSH next to APB region flushes with a load right behind, FLUSH regions and masks, 64 refills timed
       against a release that invalidates their line (8 on each tile, in a window at base 0x15A5A so that high address
       bits take part, at least one refill in flight at the release on every tile), the region compare bit by bit (both
       ways of every set cached, then FLUSHes of addresses one bit away from cached lines, which must leave those lines
       valid), APB and local flushes of every line with a base of all ones, ``WINDOW`` writes with out-of-window errors
       from cores and DMA, and an APB region flush. A miss of core 6 is looked up one cycle before, in and one cycle after
       the cycle in which a barrier release, a ``FLUSH_CMD`` region flush and a ``WINDOW`` invalidate-all of every line
       are applied, that cycle measured by a stream of load hits on core 5, and the next load of the line must miss
       unless the lookup came after the clear.
   * - ``test=dma``
     - INCR and WRAP bursts of every size and length class, unaligned starts, 256-beat bursts with ``axi_rready`` held
       low for long stretches, FIXED, oversized and out-of-window bursts (SLVERR), mixed reads and writes (some with the
       first W beat offered together with AW, as AXI allows), and core loads of the DMA data after a FLUSH.
   * - ``test=dma_burst``
     - The round trips without contention, with nothing else running. A load miss on each word of a line must be answered
       in exactly 14, 15, 16 and 17 cycles, and a DMA read must return its first beat exactly 14 cycles after its AR. A
       single-beat read, two INCR reads of 256 beats (one from bank 0, one unaligned from bank 3) and a WRAP read of 16
       beats run with ``axi_rready`` held high, and each must return one beat a cycle from its first beat to its last (256
       beats in at most 256 cycles). Prints the read rate, the first-beat latency and the miss latency.
   * - ``test=cases``
     - Directed cases: store then load of one word, merging partial stores, store hits, every core storing to one word,
       out-of-window requests (a store outside followed by a load inside in the next cycle), register map errors, three
       tiles storing to bank 0, and the counterexamples of the protocol models. Then a store hit on every line of both
       ways of every set in every tile, each line loaded again 2 cycles apart so that a hit shows. A load miss of tile 0
       one cycle behind a store to another line, with that store in each write-buffer entry in turn, must answer in
       exactly 14 cycles. Every core fills its write buffer with partial stores to new words on bank 0 and then
       stores only to its newest words. The port must close while the buffer fills, and once it has opened again it
       must stay open, because a store that merges takes no entry.
   * - ``test=random +seed=1``
     - Eight rounds of random traffic of every kind, with APB region flushes and register reads, each closed by a barrier
       on a random mask, then a full read-back.

Figures
~~~~~~~

The figures come from ``signoff run signoff/cobar_cms.toml --only lock,design,bench`` on commit ``4202622``, runs
``test=workload``, ``test=barrier`` and ``test=dma_burst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - target
   * - ``load_hits_per_cycle`` (lowest tile)
     - 1.0
     - 1 per tile
   * - ``stores_per_cycle`` (lowest tile)
     - 1.0
     - 1 per tile
   * - ``bank_accesses_per_cycle`` (cluster, store phase)
     - 8.0
     - 8
   * - ``virus_start_ns``, ``virus_end_ns``
     - 6826.0, 8270.5
     - at least 1,000 cycles
   * - ``barrier_release_cycles`` (largest)
     - 5
     - at most 8
   * - ``dma_read_beats_per_cycle`` (lowest burst)
     - 1.0
     - 1, with ``axi_rready`` held high
   * - ``dma_read_first_beat_cycles`` (largest)
     - 14
     - exactly 14
   * - ``load_miss_cycles`` (word 0 of the line)
     - 14
     - exactly 14

The release latency is measured only on releases in which every participating tile was drained when its BARRIER was
accepted, counted from the last of those acceptances to the cycle before the last answer.

The read-data register at the crossbar core added one cycle to both round trips. On the RTL before it, the same bench
(commit ``cec6631``, without the exact latency checks) measured 13 cycles for the first beat and for the miss, 1.0 beat a
cycle, and the same throughput and release figures, with the virus window at 6756.0 to 8200.4 ns.

Bad-input runs
~~~~~~~~~~~~~~

``make bench-bad`` runs the bench on five patched copies of the RTL and passes only when each run fails with the error
that its patch must cause. ``scripts/bench_patched.sh`` applies the patch to a copy of ``rtl/``, builds the bench in
Verilator at -O0 and judges the run as sign-off does. Each case takes about 2 minutes, almost all of it the build, and CI
runs the target.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - patch in ``tests/cases``
     - what it plants
     - error the run must print
   * - ``bench_dma_read_buffer_short.patch``
     - the DMA port's read buffer at 11 entries, one short of the round trip
     - ``dma_read_beats_per_cycle 0.9176`` (256 beats in 279 cycles)
   * - ``bench_xbar_tracking_short.patch``
     - the crossbar's read-data register tracked as a bank latency of 3, so a read returns the previous read of its bank
     - wrong data on a load miss
   * - ``bench_regs_response_reset.patch``
     - the register file as it was before its response was held across a reset of ``rst_n`` alone
     - ``test=reset_crossing``: a read acted on before the reset ends with ``apb_pslverr`` (41 of the first 45 points)
   * - ``bench_regs_response_gate.patch``
     - only the response gate of that register file, opened by every reset cycle
     - ``test=reset_crossing``: the register file's assertion fails at the first pulse
   * - ``bench_refill_mark_at_miss.patch``
     - the refill as it was before a miss in the cycle of a broadcast invalidation was marked
     - ``test=flush``: the next load of the line hits after a miss looked up in that cycle, for each of the three
       sources

Protocol-model counterexamples
------------------------------

Each counterexample of the protocol models (see :doc:`protocol_models`) is written down as a case in ``tests/cases``
and is run as listed.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - case
     - run
     - how
   * - Crossbar: credits keep every store under contention
     - ``test=cases``, ``test=workload``
     - three tiles storing to bank 0 then a barrier; the contention phase
   * - Barrier: one release per barrier, back-to-back barriers
     - ``test=cases``
     - second BARRIER right after the answer, core 7 late by 400 cycles, ``BAR_COUNT`` and ``STATUS`` read in between
   * - Tile: nothing is accepted behind a FLUSH, with a broadcast in the same cycle
     - ``test=flush``
     - 40 rounds of FLUSH and load on every core against back-to-back APB region flushes
   * - Barrier: ``BAR_MASK`` write while a barrier is pending
     - ``test=barrier``, ``test=cases``
     - a write while pending must fail; a write swept from 0 to 39 cycles before an arrival must see both outcomes, with
       one release a round
   * - Tile: a store never merges into the entry being sent
     - ``test=cases``
     - 64 stores to one word with byte enables 0x0F, 0xF0 and 0xFF under bank 0 contention, then a load and a DMA read;
       40 pairs of a full and a partial store to one word on every core, all on bank 0, so that merges land in every
       write-buffer entry
   * - Barrier: BARRIER from a core outside the mask
     - ``test=barrier``
     - core 5 arrives outside mask 0x0F
   * - Barrier: tiles outside the mask step their phase
     - ``test=barrier``
     - mask 0x0F with core 5 waiting, then mask 0xFF with cores 4 to 7 late
   * - Tile: a refill is sent after the stores to its line
     - ``test=cases``
     - 14 stores ahead of two stores to the line and the loads, under bank 0 contention
   * - Tile: a clear wins over a refill's valid set in the same cycle
     - ``test=flush``
     - refills timed against a release on every tile (see below)
   * - Tile: a broadcast during a refill marks it
     - ``test=flush``
     - refills timed against a release on every tile (see below)
   * - Tile: a miss behind a store to its line completes
     - ``test=cases``
     - alone and behind 31 stores, answered within 200 cycles
   * - Barrier: release waits for the last acknowledgment
     - ``test=cases``
     - 8 stores from core 0 to one word under bank 0 contention, then BARRIERs of cores 0 and 1 and a load on core 1
   * - Tile: a store hit invalidates the line
     - ``test=cases``
     - store hit, a load in the next cycle (miss) and one 20 cycles later (hit)

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - finding
     - subject
     - covered by
   * - 1
     - crossbar buffer depth and credits
     - ``test=workload`` store and contention phases; ``test=cases`` (three tiles on bank 0, release after slow stores)
   * - 2
     - each reset alone
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_crossing``
   * - 3
     - BIST start during traffic
     - ``test=bist``
   * - 4
     - barrier phase with a changing mask
     - ``test=barrier``
   * - 5
     - gated flops and reset
     - ``test=reset_core`` (reset after a scan shift); the four-state reset simulation
   * - 6
     - workload phases
     - ``test=workload``
   * - 7
     - local FLUSH held back by a broadcast
     - ``test=flush``
   * - 8, 9, 10, 13
     - IR drop, cell count, crossbar placement, macro clock tapping
     - not a bench matter (layout and timing)
   * - 11
     - BIST start during an open write burst
     - ``test=bist``
   * - 12
     - ``presetn`` assertion near a ``pclk`` edge
     - ``test=reset_apb`` (reset during a write; the value written or the old value, never another)
   * - 14
     - in-order answers, window errors, port closed behind BARRIER
     - ``test=cases``, ``test=barrier``, ``test=random +seed=1``

BIST fault runs
---------------

The memory models never fail, so the runs above only see the BIST pass. The fault runs show that it also finds a
failing macro. Each run forces one fault into the behavioural model of one macro, runs the BIST with the ports idle
(``test=bist_fault``) and compares ``BIST_STATUS`` and ``BIST_FAIL`` with the expected macro. The faults come from
``tb/cms_bist_fault.sv``, which binds into both macro models and writes their storage between clock edges. It is
compiled only for these runs and is not part of the sign-off bench, which never looks inside the design. ``rtl/`` is
not changed.

Every fault kind is placed in the L1 data macro of tile 5 (``BIST_FAIL`` bit 5) and in macro 1 of bank 6 (bit 21), so
that neither is the first of its kind. Each of the other 22 macros then gets one stuck-at-1 bit in a run of its own
(``sweep_l1_K``, ``sweep_bank_B_M``), so that every bit of ``BIST_FAIL`` is seen to belong to its own macro.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - fault
     - what the model does
     - runs
   * - ``sa0``, ``sa1``
     - one bit of one word stuck at 0 or 1
     - L1 word 37 bit 201 and word 50 bit 3, bank word 200 bit 63 and word 173 bit 45
   * - ``alias``
     - one address reaches another address's word, so the two share one word
     - L1 address 41 to word 22, bank address 12 to word 131
   * - ``addr_sa0``, ``addr_sa1``
     - one address bit stuck, so half the addresses reach the other half's words
     - L1 address bit 4 stuck at 1, bank address bit 6 stuck at 0

A fault run passes when ``BIST_STATUS`` reads done with fail (0x6) and ``BIST_FAIL`` holds exactly the faulty macro's
bit. The fault-free run ``clean`` must read done without fail (0x2) and a ``BIST_FAIL`` of 0. The script also fails a run in which the fault
was placed in no macro or in more than one, or in which the BIST never read a faulty word. The run list is
``tests/cases/bist_faults.txt``, and the script refuses a line that expects a macro other than its faulty one.

You run them on the RTL with::

    make bist-faults

It builds the bench once in Verilator at -O0 (about 90 s) and runs the 31 runs three at a time (about 2.5 s each),
about 2 minutes in all. The logs go to ``build/bist_faults`` unless you set ``BIST_FAULTS_DIR``. The results of the
runs on the two chosen macros, from the run made on commit ``c0e0a75``, are given below. All 22 sweep runs passed in the same run, each with ``BIST_STATUS`` 0x6 and only its own macro's bit
in ``BIST_FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 12 12 12

   * - run
     - macro
     - fault
     - ``BIST_STATUS``
     - ``BIST_FAIL``
     - expected
   * - ``clean``
     - none
     - none
     - 0x2
     - 0x000000
     - 0x000000
   * - ``l1_sa0``
     - L1 of tile 5
     - bit 201 of word 37 at 0
     - 0x6
     - 0x000020
     - 0x000020
   * - ``l1_sa1``
     - L1 of tile 5
     - bit 3 of word 50 at 1
     - 0x6
     - 0x000020
     - 0x000020
   * - ``l1_alias``
     - L1 of tile 5
     - address 41 to word 22
     - 0x6
     - 0x000020
     - 0x000020
   * - ``l1_addr_sa1``
     - L1 of tile 5
     - address bit 4 at 1
     - 0x6
     - 0x000020
     - 0x000020
   * - ``bank_sa0``
     - bank 6, macro 1
     - bit 63 of word 200 at 0
     - 0x6
     - 0x200000
     - 0x200000
   * - ``bank_sa1``
     - bank 6, macro 1
     - bit 45 of word 173 at 1
     - 0x6
     - 0x200000
     - 0x200000
   * - ``bank_alias``
     - bank 6, macro 1
     - address 12 to word 131
     - 0x6
     - 0x200000
     - 0x200000
   * - ``bank_addr_sa0``
     - bank 6, macro 1
     - address bit 6 at 0
     - 0x6
     - 0x200000
     - 0x200000

``make bist-faults-selftest`` runs ``tests/cases/bist_faults_bad.txt``, the same faults with wrong expectations (the
neighbouring L1 macro, the other macro of bank 6, no macro for a present fault, and a macro for the fault-free run). It
passes only when the check fails every one of them. CI runs both targets.

To run a list on gate-level netlists, give the top's and the tile's netlist. The script then reads the kit's
cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and models the LVT and SLVT cells by copies of the RVT
ones. ``make bist-faults-netlist`` runs ``tests/cases/bist_faults_netlist.txt`` on the final netlists of both levels:
the fault-free run, and a stuck-at-0 bit, a stuck-at-1 bit and an address fault in the L1 macro of tile 5 and in the
second macro of bank 6, each of which ``BIST_FAIL`` must report as exactly its macro. A gate-level run takes 2.5 to 3
minutes, beyond the script's 120 s default, which it reports as ``broken``; the target allows 20 minutes a run. On the
netlists of top-eco-2 and tile-route-4 the seven runs passed (clean ``BIST_FAIL`` 00000000, the L1 faults 00000020,
the bank faults 00200000) in 25 minutes on two jobs, 879 s of it the Verilator build, 6.7 GB resident
(``runs/top_signoff.rst``). On the netlists of top-eco-5 (the third build, before its flavour swap, which changes no
function) and tile-route-4 they passed again with the same words, in 1,734 s beside the top's sign-off, 1,064 s of it
the build, each run 147 to 184 s. On the netlists of the fourth build after its flavour swap (top-vt-2 at commit
``e3c3ded``) and tile-route-4 they passed again with the same words, in 1,138 s beside the top's sign-off
(top-signoff-4), each run 117 to 127 s. On the netlists of the release build (``make signoff`` from a clean checkout of commit
``24c6b32``, release-1, the same netlists as top-signoff-5 and tile-signoff-7) they passed again with the same words,
in 1,121 s on an otherwise idle machine, 642 s of it the build, each run 118.9 to 122.0 s.

Running the bench
-----------------

You run the bench through sign-off, at the top and at the tile level::

    signoff run signoff/cobar_cms.toml --only lock,design,bench
    signoff run signoff/cms_tile.toml --only lock,design,bench

The run list is in ``designs/cobar_cms.json`` and ``designs/cms_tile.json`` and is the same in both. To repeat one run,
use the ``.cmd`` file beside its log under the sign-off output folder.

Mutants
-------

Sign-off draws mutants from the RTL and counts one as caught when some run fails or hangs (``signoff run
signoff/cobar_cms.toml --only bench,mutants``). With 22 write-buffer entries and the bench of commit ``0592bba``, the
top's draw caught 27 of 30 mutants over all modules, against a bar of 26, and 18 of 20 in control logic, against 14.
The tile's draw, in its full sign-off of run tile-route-2, caught 27 of 30 and 15 of 20. The two control survivors at
the top (merges into write-buffer entries of tiles 2 and 0) corrupted load data that the reference model accepted,
because of the queue fault described under `Reference model`_. With the model corrected (commit ``63efacb``), a local
sweep of the same draw, at -O0 and with a longer time-out than sign-off's, caught all 20, and so did sign-off's own
run in CI at commit ``c567671`` (27 of 30 over all modules). Each survivor was answered by a test, not by a change of the design.

With the crossbar's read-data register and the bench of commit ``60962f3`` (ten runs), ``signoff run
signoff/cobar_cms.toml --only mutants`` caught 27 of 30 over all modules and 20 of 20 in control logic (two more proved
equivalent and one set aside by sign-off's rule). Its three survivors are the two described below and the registered
reset of bank 5 stuck high (``gen_bank_reset[5].rst_n_q``). A bank with no request returns to idle within two cycles,
its reset values are all zeros, and the crossbar sends it nothing while ``rst_n`` is low, so from a start of zeros no
run at the ports can tell the bank's reset from its idle state.

The tile's three remaining survivors cannot be seen at its ports. The refill way register's reset value is always
overwritten by the refill start that first makes it matter. The beat clock-gate enable of the last refill beat only
changes ``l1_wdata`` while ``l1_we`` is low. The reset value of bit 0 of ``xbar_req_be`` lasts only until the first
request, and the interface gives the byte enables no meaning without ``xbar_req_valid``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - survivor of the first draw
     - answer
   * - round-robin pointer of the bank 0 arbiter (DMA port's turn)
     - DMA write bursts in the contention phase must end within 100 cycles (``test=workload``)
   * - valid select of one way in the tag array
     - the load-hit phase hits both ways of every set (``test=workload``)
   * - region register and its enable in the refill of one tile
     - refill races on every tile, in a window with high address bits (``test=flush``)
   * - APB access that waits for the ``clk`` domain to leave reset
     - APB read from the first ``pclk`` cycle after ``rst_n`` rises (``test=reset_core``)
   * - byte enables of a merge in one write-buffer entry (control)
     - pairs of partial stores with complementary byte enables merging into every write-buffer entry of every tile
       behind a backed-up bank, so that every lane of every entry is left out of a merge once (``test=cases``)
   * - reset value of the DMA port's open write burst (control)
     - W beats offered before AW (``test=dma``, ``test=random +seed=1``, ``test=reset_core``)

Two survivors remain: the L1 macro enable of the BIST controller stuck at 0, and the collar of one L1 macro held in its
functional position. Both leave the L1 macros untested by the BIST, which then reports a pass. The L1 data is
invalidated at the end of every run and is never visible at the ports, and the memory models do not fail, so only a
macro model with an injected fault can show them. The `BIST fault runs`_ do. With the first survivor applied by hand
to a copy of the RTL, the four fault runs on the L1 macro of tile 5 found that the BIST never read the faulty words
and reported ``BIST_FAIL`` 0, so ``make bist-faults`` failed, while the clean run and the bank runs passed. The sweep
puts a fault in every L1 macro, so a collar held in its functional position fails its run too. With the collar of every
L1 wrapper held in its functional position by hand (``bist_en_q`` loaded with 0), the runs ``l1_sa1`` and
``sweep_l1_7`` failed because the BIST never read the faulty words, while ``clean`` and ``bank_sa1`` passed.
Sign-off's mutant check runs only the bench of ``designs/cobar_cms.json``, not the fault runs, so both stay survivors
in its count.

The tile's design list gained ``rtl/cms_dma_output.sv`` and its run list ``test=dma_burst``, and sign-off drew a new
sample. CI's ``signoff run signoff/cms_tile.toml --only lock,design,bench`` with mutants then caught 25 of 30 over all
modules, one short of the bar, and 15 of 20 in control logic. Three cases added to ``test=cases`` (see `Runs`_) answer
five of the ten survivors. With them, ``signoff run signoff/cms_tile.toml --only lock,design,bench,mutants`` on commit
``039961c`` drew the same sample and caught 26 of 30 over all modules (86.7%, against a bar of 85%) and 19 of 20 in
control logic (95%, against 70%).

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - survivor of the tile's second draw
     - answer
   * - valid bit of way 1, set 31 kept on a store hit (``~clear[i]`` stuck at 1 in tag group 3)
     - a store hit on every line of both ways of every set in every tile, then a load of each line that must miss
   * - line compare of write-buffer entries 6 and 12 inverted, and of entry 5 stuck at 1 (control)
     - a load miss one cycle behind a store to another line, with the store in each write-buffer entry in turn, must
       answer in exactly 14 cycles, since the refill read goes ahead of other lines' stores
   * - merge term of entry 5 stuck at 0 (control)
     - every core fills its write buffer on bank 0 and then stores only to its newest words, which must merge, so
       the port must not close again once it has opened

The reset value of the refill way register, the beat clock-gate enable of the last refill beat and the reset value of
bit 0 of ``xbar_req_be`` survived again, for the reasons given above. Two new survivors cannot be seen at the cluster's
ports either:

* The byte select of write-buffer entry 6 with the merge term stuck at 0 leaves the old data in the lanes that a new
  store does not enable. Those lanes leave the tile with byte enable 0, and the bank's read-modify-write keeps its own
  bytes there, so the memory and every response stay the same.
* ``l1_ce`` with ``is_load`` stuck at 1 also reads the L1 macro for every store, FLUSH and BARRIER in the window. The
  response register takes the macro output only in the cycle after a load hit, so the extra reads are never used.

The count over all modules meets the bar with no mutant to spare. None of the five survivors changes a port of the
cluster, and the bench does not look inside the design, so one more survivor in a later draw would fail the check.

What is not covered
-------------------

* The refill races of the two tile counterexamples are run against a barrier release, not against an APB region flush.
  Both reach the tile through the same broadcast register, but the APB path adds a crossing whose timing the bench
  cannot place to the cycle, so the model could not tell a late flush from a wrong one.
* The testbench does not see the crossbar credits. A lost request shows only as a missing acknowledgment (a barrier
  that never releases) or as wrong data.
* Scan chains and the four-state reset state are checked by their own scripts, not by this bench.
* The random run uses one seed.
* The ``rst_n`` fall is not swept across the cycles of an AXI B response or R beat. The rule that no response leaves
  from the 4th cycle after the fall is checked only at the resets that the runs make.
* The model takes a tile as drained 40 cycles after its last store, to decide which releases to measure. A test that
  sends BARRIER sooner after heavy stores on one bank waits first, or the release is measured too long.
* The BIST's detection of a failing macro is exercised only by the fault runs (see `BIST fault runs`_). Every fault kind
  is run in two of the 24 macros and a stuck-at-1 bit in the others. The models emulate each fault in their storage
  between clock edges, not in a decoder. Coupling faults and faults in the collars themselves are not injected.
