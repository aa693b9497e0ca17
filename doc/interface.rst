Interface
=========

Cobar-CMS is seen from outside through eight core ports, one AXI4 slave port for the cluster DMA engine, one APB3 register
port, two clocks with their resets, and the scan ports. This page tells you what each port does, what the registers hold,
and what happens when requests meet on one address or resource. It is written so that a testbench can be built from it
alone. The internal ports between the tiles and the top are given at the end for the engineers who work on either side.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     -
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     -
     - reset of the ``pclk`` domain, active low
   * - ``coreK_req_valid``
     - in
     - clk
     - core K (0 to 7) offers a request
   * - ``coreK_req_ready``
     - out
     - clk
     - the tile accepts the request in this cycle
   * - ``coreK_req_op[1:0]``
     - in
     - clk
     - operation: 0 LOAD, 1 STORE, 2 FLUSH, 3 BARRIER
   * - ``coreK_req_addr[31:0]``
     - in
     - clk
     - byte address; bits 2 to 0 are ignored
   * - ``coreK_req_wdata[63:0]``
     - in
     - clk
     - store data, or the region of a FLUSH
   * - ``coreK_req_be[7:0]``
     - in
     - clk
     - byte enables of a store, bit i for bits 8i+7 to 8i
   * - ``coreK_rsp_valid``
     - out
     - clk
     - one response, high for one cycle
   * - ``coreK_rsp_data[63:0]``
     - out
     - clk
     - load data, 0 for other operations
   * - ``coreK_rsp_err``
     - out
     - clk
     - the address was outside the cluster memory window
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - clk
     - AXI4 slave, 4-bit IDs, 64-bit data (see `DMA port`_)
   * - ``apb_*``
     -
     - pclk
     - APB3 slave, 12-bit address, 32-bit data (see `Registers`_)
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - test mode: bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, out
     -
     - 41 scan chains (see `Scan`_)

Ports 0 to 3 are on the west edge and ports 4 to 7 on the east edge. The AXI, APB, scan, clock and reset pins are on the
south edge.

Clocks and resets
-----------------

Every register of the ``clk`` domain is reset by ``rst_n``, except that the result of an APB access acted on before the
reset is kept until the ``pclk`` side has taken it, and every register of the ``pclk`` domain is reset by ``presetn``.
Each reset is taken through two flip-flops of its own clock before it reaches any register, for both edges, so the clock
must run while the reset is asserted. Both clocks must run at all times, outside reset too. Hold ``rst_n`` low for at
least 4 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles. At power-up, keep ``rst_n`` low until ``presetn``
has been low for 4 ``pclk`` cycles, because the ``pclk`` side holds random values until its reset reaches it and could
otherwise hand a request to the ``clk`` domain. In what follows, the cycle in which a reset pin falls counts as the
first. Within 3 cycles of its clock after a reset pin falls, every port of that domain stops accepting transfers and
gives no further responses, and it accepts none until the domain has left reset. From the fourth cycle on, no ready
signal of the domain (``coreK_req_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``apb_pready``) and no
response (``coreK_rsp_valid``, ``axi_bvalid``, ``axi_rvalid``) is high. A transfer accepted in the first 3 cycles is
abandoned with the others in progress.

After ``rst_n`` rises, the core ports raise ``coreK_req_ready`` within 6 ``clk`` cycles, all eight in the same cycle, and the
AXI port raises ``axi_awready`` and ``axi_arready`` in the same cycle. A request offered with ``coreK_req_valid`` from the
first cycle after ``rst_n`` rises is accepted in the first cycle in which ``coreK_req_ready`` is high.

A reset of ``rst_n`` alone does the following.

* Every setting returns to its reset value (the window base to 0, the participation mask to all ones), and APB reads show
  those values. The settings exist only in the ``clk`` domain, so there is no second copy to fall out of step.
* Every L1 line becomes invalid, every write buffer is emptied, and stores that had not yet been written to a bank are
  lost. The cluster memory keeps its contents, except that a write in flight in the crossbar may or may not be done.
* Every core request and AXI transaction in progress is abandoned without a response. The cores and the DMA engine must be
  reset with the cluster.
* An APB access to a ``clk``-domain register that is in progress when ``rst_n`` falls ends with ``apb_pslverr`` and has
  no effect, unless its ``clk``-domain part was done before the reset reached that domain. It then completes as usual: a
  read returns the value from before the reset, and a write acted before the reset, which then returns the register to
  its reset value. Such an access ends at most 3 ``clk`` cycles and 4 ``pclk`` cycles after ``rst_n`` falls. A
  ``FLUSH_CMD`` or ``BIST_CMD`` write that completes in this way has acted, and the reset abandons the flush or the BIST
  run that it started.
* An APB access to a ``clk``-domain register that starts while ``rst_n`` is low ends with ``apb_pslverr`` and has no
  effect, unless ``rst_n`` rises within 3 ``pclk`` cycles of its setup phase. It may then instead wait until the domain
  has left reset and complete as usual.
* A register of the ``pclk`` domain (``ID``) still answers normally.

A reset of ``presetn`` alone does the following.

* The APB port returns to idle and drops an access in progress without completing it. The APB master must be reset with it.
* The ``pclk`` side leaves reset 2 ``pclk`` cycles after ``presetn`` rises. A transfer whose setup phase falls in those
  cycles is taken from its access phase once the side has left reset. ``apb_pready`` stays low until then, and the
  transfer then completes as any other. A transfer may therefore start in any cycle after ``presetn`` rises.
* Every setting keeps its value. A command that had been handed to the ``clk`` domain before the reset acts exactly once.
* Core and AXI traffic goes on undisturbed.

Core port
---------

Handshake
~~~~~~~~~

A request is accepted at a rising edge of ``clk`` at which both ``coreK_req_valid`` and ``coreK_req_ready`` are high.
``coreK_req_ready`` does not depend on ``coreK_req_valid`` in the same cycle. The core holds its request stable until it is
accepted. Responses have no flow control: the core must take ``coreK_rsp_valid`` in every cycle in which it is high.

Every accepted operation is answered with exactly one response, and responses come in the order of acceptance. A LOAD
returns the 64-bit word that holds ``addr`` (bits 31 to 3). A STORE is answered as soon as it has entered the write buffer.
A FLUSH is answered once its invalidation has been applied. A BARRIER is answered once the release that ends it has been
applied in this core's tile.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - operation
     - answer
     - latency from the cycle of acceptance
   * - LOAD, hit
     - data, ``rsp_err`` 0
     - exactly 3 cycles
   * - LOAD, miss
     - data, ``rsp_err`` 0
     - the refill's latency: without contention, 14 cycles for word 0 of the line and one more for each later word, so
       14 + ``addr[4:3]`` cycles
   * - STORE
     - data 0, ``rsp_err`` 0
     - exactly 3 cycles
   * - LOAD or STORE outside the window
     - data 0, ``rsp_err`` 1
     - exactly 3 cycles; nothing reaches a bank
   * - FLUSH
     - data 0, ``rsp_err`` 0
     - 3 cycles, one more for each broadcast invalidation that reaches the tile while the FLUSH waits in its lookup
   * - BARRIER
     - data 0, ``rsp_err`` 0
     - once the barrier is released and its invalidation is applied

The tile takes one load hit or one store in every cycle. ``coreK_req_ready`` is low in these cases:

* the ``clk`` domain is in reset, including the cycle of the tile's own reset register;
* a load miss is being served (until the line has been written into the L1 and its tag set). The miss is found in the
  lookup, one cycle after the load is accepted, so the request accepted in that cycle waits in the request register and
  is answered after the load. No later request is accepted until the refill is done;
* a FLUSH or BARRIER has been accepted and not yet answered;
* the write buffer has too few free entries to take a store that could be in the pipeline;
* a BIST run has closed the ports (from the start command until the BIST has ended and its invalidate-all is applied).

The port opens again in the cycle after the refill has written the line and set its tag. The request that waited behind
the miss is looked up in that same cycle and, unless it misses too, is answered 2 cycles later, so its latency from
acceptance is more than 3. From that cycle on, requests are accepted and pipelined as usual, so when the waiting
request is answered, up to two later requests may already have been accepted.

Cluster memory window
~~~~~~~~~~~~~~~~~~~~~

The 32 KB cluster memory answers at the addresses whose bits 31 to 15 equal the window base in the ``WINDOW`` register.
Within the window, the 64-bit word at address bits 14 to 3 lives in bank ``addr[5:3]``, macro ``addr[14]``, row
``addr[13:6]``. A LOAD or STORE outside the window is answered with ``rsp_err`` and is not cached.

L1 cache
~~~~~~~~

Each core has a 2 KB two-way set-associative write-through L1 cache with 32-byte lines (32 sets, set index ``addr[9:5]``,
tag ``addr[31:10]``). Replacement within a set is by a one-bit pointer that alternates between the ways on each refill of
that set. A load that misses reads the whole line from the banks (four 64-bit reads) and then places it in the L1. A store
never allocates, is written through to the bank, and invalidates the line if it hits (unless its ``be`` is 0), because the L1 data memory has no write
mask. A later load from the same core therefore never returns data older than that core's own last store to the word.

The L1 caches are not coherent with each other or with the DMA port. Data written by another core or by DMA becomes visible
to a core after the lines that hold it have been invalidated in that core's L1, by a FLUSH, by a barrier release, by an APB
region flush, or by a write of the window base.

A store from one core to one word reaches the bank after every earlier store from that core to the same word. Stores to
different words may reach the banks in another order, because the write buffer merges a store into a waiting entry for the
same word. A store with ``be`` of 0 is answered and changes nothing: it reaches no bank, and a line that it hits stays
valid.

FLUSH
~~~~~

A FLUSH invalidates every line of the core's own L1 whose line address matches a region. The region base is
``wdata[31:0]`` and the mask is ``wdata[63:32]``, both for address bits 31 to 5 (bits 4 to 0 are ignored). A line matches when
``(line_address & mask) == (base & mask)``, so a mask of 0 invalidates every line. The FLUSH is answered once the
invalidation is applied, and the port accepts nothing in between, so a load accepted after the FLUSH never returns a line
that the FLUSH removed. A FLUSH does not wait for the write buffer to drain.

BARRIER
~~~~~~~

A BARRIER tells the barrier unit that the core has arrived. The tile drives its arrival to the unit, with its phase, and
closes its port. The unit releases the barrier when every tile in the participation mask (register ``BAR_MASK``) has arrived
and is drained, meaning that its write buffer is empty and every store it has sent has been acknowledged by a bank. The
release is broadcast to all eight tiles together with the region of ``BAR_BASE`` and ``BAR_RMASK``, and every tile
invalidates the matching lines. A BARRIER arrives in its lookup, after any miss ahead of it has been refilled, and is
answered at the first release after its arrival, whether its tile is in the mask or not. A core whose tile is outside
the mask may also send BARRIER.

A ``BAR_MASK`` of 0 disables the barrier. No release is made, so the broadcast path stays free for APB region flushes and
for the invalidate-all after a ``WINDOW`` write or a BIST run, and ``BAR_COUNT`` does not change. A BARRIER sent while the
mask is 0 waits, with its port closed, until the mask has been written with some tile in it and that barrier is released.
Only tiles in the mask count as a pending barrier, so the mask can always be written while it is 0.

Every store made by a participating core before its BARRIER is therefore in the banks when any participant's BARRIER is
answered, and lines in the release region that were cached before the barrier are gone.

The release latency, from the moment the last condition is met in a tile (its BARRIER accepted while drained, or its last
acknowledgment received) to the invalidation applied in all eight tiles, is 5 cycles and never more than 8. A tile answers its BARRIER in the cycle after the release invalidation is applied in
it. At the ports, the release latency is therefore counted from the cycle in which the last participating BARRIER is
accepted, with every tile already drained, to the cycle before the last answer.

DMA port
--------

The DMA port is an AXI4 slave on ``clk`` with 4-bit IDs and 64-bit data. It carries the signals of the AW, W, B, AR and R
channels as listed in the RTL; the lock, cache, protection, QoS and region signals are not present and are taken as their
AXI defaults.

* Bursts of type INCR and WRAP are served, of any length that AXI allows for them, with beats of 1, 2, 4 or 8 bytes.
  Each beat is one access to the 64-bit word at address bits 14 to 3. An INCR burst must not cross a 4 KB boundary, as
  AXI requires. The port keeps address bits 31 to 12 of the burst's first beat, so a burst that crosses anyway wraps
  within its 4 KB page. A write beat writes the bytes that ``axi_wstrb``
  enables. A read beat returns the whole word.
* A FIXED burst, a beat size over 8 bytes, or a beat outside the window is answered with SLVERR (``2'b10``). Such a write
  beat is consumed and writes nothing, such a read beat returns data 0, and ``axi_bresp`` is SLVERR if any beat of the
  burst failed. Every other response is OKAY, so the low bit of ``axi_bresp`` and ``axi_rresp`` is always 0.
* The port counts write beats from ``axi_awlen`` and does not read ``axi_wlast``. A master must still drive it as AXI
  requires.
* The port serves one write burst and one read burst at a time. A write burst is open from the cycle after its AW is
  accepted to the cycle after its B response is taken, and a read burst from the cycle after its AR is accepted to the
  cycle after its last R beat is taken. While no write burst is open, ``axi_awready`` is high in every second cycle, and
  ``axi_arready`` likewise while no read burst is open. ``axi_bvalid`` rises once every beat of the burst has been
  written to its bank. Read data is returned in order, with ``axi_rlast`` on the last beat and the burst's ID.
* W beats of the open burst are accepted from the second cycle after its AW, one per cycle while the banks keep up.
  ``axi_wready`` can be low for a cycle between beats, and before the last beat, even with room in the port.
* There is no order between the read and write channels. A read that is issued after the B response of a write to the same
  word returns the written data.
* ``axi_rready`` may be held low for any time. The port issues a read to the banks only when its read buffer has room for
  the answer.
* With ``axi_rready`` held high, no write burst open and no contention at the banks, a single-beat read returns its beat
  14 cycles after its AR is accepted, and a longer burst returns one beat a cycle after that.

Every AXI input is captured in a register at the port. ``axi_bready`` and ``axi_rready`` also select the next state of a
few registers, because a response must not be given twice. Every ready, valid, ID and B response leaves from a register,
and the read data, ``axi_rresp`` and ``axi_rlast`` leave from registers through one 2-to-1 select. The stage adds these
cycles to each channel:

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - channel
     - what the register stage does
     - cycles added
   * - AW
     - the accepted address opens the burst one cycle later, so the first W beat can be accepted 2 cycles after AW
     - 1
   * - W
     - the accepted beat enters the write buffer one cycle later
     - 1
   * - B
     - ``axi_bvalid`` rises as before; the next AW can be accepted from the second cycle after B is taken
     - 0 (1 to the next AW)
   * - AR
     - the accepted address opens the burst one cycle later
     - 1
   * - R
     - each beat passes a two-entry output stage
     - 1 (1 to the next AR)

The stage therefore adds 2 cycles to a single-beat write, from AW to B with the W beat offered together with AW, and 2
cycles to a single-beat read, from AR to its R beat.

Registers
---------

The APB port is APB3 with 32-bit accesses. A transfer starts in the setup phase, when ``apb_psel`` is high, and
``apb_penable``, which marks the access phase that always follows, is not read. Every access to a register of the ``clk``
domain crosses to that domain and back, so it takes several ``pclk`` cycles (``apb_pready`` low until it is done). An access to an offset not listed, or any of the
error cases in the table, completes with ``apb_pslverr`` high and has no effect (a read then returns 0).

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 12 59

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x434D5301
     - identification, held in the ``pclk`` domain
   * - 0x004
     - ``WINDOW``
     - RW
     - 0
     - bits 16 to 0: window base (address bits 31 to 15). A write also applies an invalidate-all in every L1, applied by
       the time the write completes.
   * - 0x008
     - ``BAR_MASK``
     - RW
     - 0xFF
     - bits 7 to 0: barrier participation, bit K for tile K (0: barriers disabled). A write while a barrier is pending
       fails.
   * - 0x00C
     - ``BAR_BASE``
     - RW
     - 0
     - bits 31 to 5: base of the region that a release invalidates
   * - 0x010
     - ``BAR_RMASK``
     - RW
     - 0
     - bits 31 to 5: mask of that region (0: every line)
   * - 0x014
     - ``FLUSH_BASE``
     - RW
     - 0
     - bits 31 to 5: base of an APB region flush
   * - 0x018
     - ``FLUSH_MASK``
     - RW
     - 0
     - bits 31 to 5: mask of an APB region flush
   * - 0x01C
     - ``FLUSH_CMD``
     - WO
     - 
     - writing bit 0 as 1 starts a region flush of every L1 with ``FLUSH_BASE`` and ``FLUSH_MASK``. It fails if a flush is
       still waiting. Writing bit 0 as 0 does nothing and completes without ``apb_pslverr``. Reads return 0.
   * - 0x020
     - ``STATUS``
     - RO
     - 0x00FF0000
     - bit 0: barrier pending (some tile in ``BAR_MASK`` has arrived in the current phase, shown one cycle after the
       arrival reaches the barrier unit); bit 1: region flush waiting;
       bit 2: BIST busy; bit 3: barrier phase; bits 15 to 8: tiles arrived in the current phase, in the mask or not;
       bits 23 to 16: tiles drained
   * - 0x024
     - ``BIST_CMD``
     - WO
     - 
     - writing bit 0 as 1 starts a BIST run. It fails while a run is busy. Writing bit 0 as 0 does nothing and completes
       without ``apb_pslverr``. Reads return 0.
   * - 0x028
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0: busy; bit 1: done (a run has ended since the last start); bit 2: fail (some macro failed in the last run)
   * - 0x02C
     - ``BIST_FAIL``
     - RO
     - 0
     - bits 23 to 0: failing macros of the last run. Bit K (0 to 7) is the L1 data macro of tile K; bit 8 + 2B + M is
       macro M (0 or 1) of bank B.
   * - 0x030
     - ``BAR_COUNT``
     - RO
     - 0
     - bits 15 to 0: barrier releases since the ``clk`` domain left reset

A write to a read-only register fails. Bits that the table does not name read 0 and ignore writes. A write of 1 to bit
0 of a command register (``FLUSH_CMD``, ``BIST_CMD``) either acts exactly once or is answered with ``apb_pslverr``.

A region flush from ``FLUSH_CMD`` and the invalidate-all after a ``WINDOW`` write or a BIST run are broadcast to all
tiles on the same path as a barrier release. A release goes ahead of a waiting flush. A flush waits at most one cycle
behind a release and uses the ``FLUSH_BASE`` and ``FLUSH_MASK`` of its command. ``STATUS`` bit 1 falls once the
flush has been broadcast; it has then been applied in every tile within 2 further cycles.

Memory BIST
-----------

Writing ``BIST_CMD`` starts a March C- test of all 24 SRAM macros in parallel. The run proceeds as follows.

#. The core ports close (``coreK_req_ready`` low) and the AXI port stops accepting new bursts (``axi_awready`` and
   ``axi_arready`` low). Requests already accepted are completed and answered, and the W beats of every write burst whose AW
   was accepted are still accepted, so an open write burst always ends.
#. The BIST waits until every tile is drained with no refill outstanding, the crossbar and the banks are empty and the DMA
   port has no open burst.
#. Each macro is switched to its BIST collar and tested by the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
   down(r1,w0), up(r0) with all-zero and all-one words.
#. The collars are switched back, an invalidate-all is applied in every L1, and the ports reopen.

After a run every word of the cluster memory reads 0 and every L1 line is invalid. ``BIST_STATUS`` and ``BIST_FAIL`` hold the
result until the next start. On an idle cluster a run keeps the core ports closed for 2,581 ``clk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two or more masters (tiles, DMA) on one bank in one cycle
     - round-robin grant per bank over the nine masters; the order between masters is free, and none waits more than eight
       grants of that bank
   * - two stores, or a store and a DMA write, to one word
     - each is applied whole (a partial store is one read-modify-write that holds the bank); the order between masters is
       free, and each byte ends with the value of the last write that enabled it
   * - a load and a store from one core to one word
     - in the order of acceptance: the load sees an earlier store and not a later one
   * - a load from one core and a store from another to one word
     - the order is free; the load sees either value, and may keep seeing a cached older value until its line is invalidated
   * - a local FLUSH and a broadcast invalidation in one cycle
     - the broadcast is applied first and the FLUSH one cycle later; the FLUSH is answered after its own invalidation
   * - a refill in flight and a matching invalidation
     - the refill answers its load with the data read, but the line is not left valid; if the refill would set the line
       valid in the cycle in which the invalidation is applied, the invalidation wins. A refill is in flight from its
       miss on, so a load that misses in its lookup in the cycle in which the invalidation is applied is refilled and
       answered, and its line is left invalid
   * - a barrier release and a waiting APB flush
     - the release is broadcast first and the flush in a later cycle
   * - a ``BAR_MASK`` write and a pending barrier
     - the write fails with ``apb_pslverr`` and changes nothing. An arrival counts as pending from the cycle after it
       reaches the barrier unit. A write racing an arrival either fails or is in force for the release decision, which
       waits one cycle after every change of the mask (the release latency then grows by one cycle, within its limit);
       the order between them is free
   * - a BARRIER, a region flush or an invalidate-all while ``BAR_MASK`` is 0
     - no release is made; the flush and the invalidate-all are broadcast as usual; the BARRIER waits for the first
       release after the mask is set (see `BARRIER`_)
   * - a ``FLUSH_CMD`` write while a flush is waiting
     - the write fails with ``apb_pslverr``; the waiting flush is done once
   * - a ``BIST_CMD`` write during core and DMA traffic
     - see `Memory BIST`_: accepted requests complete, no response carries test patterns, and no accepted store is lost
   * - a ``WINDOW`` write during traffic
     - each request is checked against the window in force when it reaches its tile's lookup or the DMA port's address
       decode; the order between the write and requests in flight is free; the invalidate-all follows
   * - an APB access to a ``clk``-domain register while ``rst_n`` is low
     - ``apb_pslverr``, no effect, unless its ``clk``-domain part was done before the reset reached that domain or
       ``rst_n`` rises within 3 ``pclk`` cycles of its setup phase (see `Clocks and resets`_)

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. ``scan_mode`` bypasses the reset
synchronizers and holds the synchronizers' flip-flops off the chains. Every other flip-flop is on one of 41 chains, each
within one clock domain. Chain ``4K + J`` (0 to 31) is chain J of tile K, chains 32 to 39 are the top's ``clk`` chains and
chain 40 is the top's ``pclk`` chain. The scan flip-flops have only an inverted output, so a chain with an odd number of
cells inverts its data.

``scan_out`` is defined only while ``scan_en`` is 1, and is strobed only in shift mode. In functional mode it carries
the chain ends' values with no timing promise, and must not be sampled.

Tile ports
----------

These ports connect a tile to the top. Every signal that crosses toward the crossbar or the barrier unit is registered on
both sides of the tile boundary. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``rst_n``
     - in
     - synchronous reset from the top's synchronizer; the tile registers it once more
   * - ``core_*``
     - 
     - the core port, as ``coreK_*`` above
   * - ``l1_ce``, ``l1_we``, ``l1_addr[5:0]``, ``l1_wdata[255:0]``
     - out
     - L1 data macro access, driven from stage L (not registered in the tile); word address is ``{way, set}``
   * - ``l1_rdata[255:0]``
     - in
     - macro read data, one cycle after the access, not registered before it enters the tile
   * - ``xbar_req_valid``, ``xbar_req_write``, ``xbar_req_addr[11:0]``, ``xbar_req_wdata[63:0]``, ``xbar_req_be[7:0]``
     - out
     - one request a cycle, sent only with a credit; ``addr`` is the word address (address bits 14 to 3)
   * - ``xbar_req_credit``
     - in
     - one credit returned in each cycle in which it is high; the tile starts with ``XBAR_DEPTH`` credits after reset
   * - ``xbar_rsp_rvalid``, ``xbar_rsp_rdata[63:0]``
     - in
     - read data, in the order of the tile's reads; without contention 9 cycles after the read's cycle on
       ``xbar_req_valid``, so the tile's response register sees a round trip of 10 cycles
   * - ``xbar_rsp_wack``
     - in
     - one write acknowledged, at the same latency as a read; never in the same cycle as ``xbar_rsp_rvalid``
   * - ``bar_arrive``, ``bar_phase``
     - out
     - the tile has accepted a BARRIER and waits, in the phase given
   * - ``bar_drained``
     - out
     - write buffer empty and no acknowledgment outstanding
   * - ``bar_inv_valid``, ``bar_inv_release``, ``bar_inv_base[26:0]``, ``bar_inv_mask[26:0]``
     - in
     - one broadcast invalidation (address bits 31 to 5); ``release`` marks a barrier release, on which every tile steps its
       phase, clears its arrival and answers a waiting BARRIER
   * - ``cfg_window_base[16:0]``
     - in
     - the window base
   * - ``cfg_close``
     - in
     - the BIST closes the core port while high
   * - ``cfg_idle``
     - out
     - no request in the pipeline, no refill outstanding, write buffer empty and no acknowledgment outstanding
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - the tile's four scan chains
