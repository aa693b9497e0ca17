Specification
=============

Cobar-CMS is the memory subsystem of one compute cluster of eight cores. It gives each core a 2 KB write-through L1 cache
in front of a shared 32 KB cluster memory, lets the cluster's DMA engine reach that memory over AXI4, and lets software
synchronize the cores with a barrier that invalidates a chosen address region in every L1. It is built in ASAP7 for a
900 MHz core clock. What is seen at the ports and registers is specified in :doc:`interface`. This page gives the structure,
the clocking, the floorplan and the budgets, with the sizes and margins derived from the targets.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - core clock ``clk``
     - 1.111 ns (900 MHz), signed off at SS (0.63 V, 100 C) with 5% OCV; hold at SS and FF
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - modes
     - ``func``; ``shift`` (both clocks at 10 ns)
   * - uncertainty
     - 33 ps setup, 8 ps hold
   * - port budgets
     - core ports 500 ps in and out; AXI 610 ps; APB 4 ns
   * - SLVT share
     - at most 32% of the cells of each level
   * - static IR drop
     - at most 3% per rail at 1.25 times power-virus power, at every tile placement
   * - tile
     - 54% utilization, outline 1.5 tall to 1 wide
   * - channels between tiles
     - at most 12 um
   * - throughput
     - per tile one load hit or one store a cycle; eight bank accesses a cycle without conflicts
   * - barrier release
     - at most 8 cycles from the last acknowledgment reaching a tile to the invalidation applied in all tiles

Levels
------

The design is built in two levels. The tile ``cms_tile`` is hardened once and placed eight times as ``u_tile0`` to
``u_tile7``. The top ``cobar_cms`` holds the crossbar, the eight bank controllers, the barrier unit, the DMA port, the BIST
controller, the APB register file, the 24 SRAM wrappers and the eight tiles. Tiles 0 to 3 form the west column from south
to north and serve cores 0 to 3. Tiles 4 to 7 form the east column and are the same layout mirrored about the vertical
axis.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - unit
     - module
     - function
   * - tile
     - ``cms_tile``
     - L1 controller: core port, tags in flops, load pipeline, write buffer, refill buffer, barrier interface
   * - L1 data
     - ``cms_l1_ram`` (8)
     - one ``fakeram7_64x256`` macro (one 32-byte line a word) with its BIST collar, beside its tile
   * - crossbar
     - ``cms_xbar``
     - 9 masters (8 tiles, DMA) by 8 banks, credit flow control, round-robin arbiters
   * - bank
     - ``cms_bank`` (8)
     - bank controller with read-modify-write over two ``cms_bank_ram`` (``fakeram_256x64``)
   * - barrier
     - ``cms_barrier``
     - arrival tree, release and broadcast of invalidations
   * - DMA port
     - ``cms_dma``
     - AXI4 slave with a register stage at the port, crossbar master 8
   * - BIST
     - ``cms_bist``
     - March C- over all 24 macros
   * - registers
     - ``cms_apb``, ``cms_regs``
     - APB3 access path (``pclk``) and the settings (``clk``)

The sizing parameter is the number of write-buffer entries of each tile, ``WB_ENTRIES`` in the package ``cms_pkg``
(range 8 to 24). Its value and the cell counts behind it are given in `Size`_.

Clocking and reset
------------------

``clk`` clocks everything but the APB access path, which runs on ``pclk``. The two clocks are asynchronous. The only
crossings are the APB request and acknowledge handshake with its held address, data and read data, and the ``clk``
domain's reset state seen from the ``pclk`` side. Each crossing control bit goes through a two-flop synchronizer
(``cms_sync``), and the held data is stable while the synchronized control qualifies it. The read data and error of an
access stay held in the ``clk`` domain from its acknowledge until the ``pclk`` side has taken them and dropped its
request, also when ``rst_n`` alone falls in between.

Each domain has one reset. ``rst_n`` and ``presetn`` are each synchronized by two flops without asynchronous clear
(``cms_reset_sync``), so both the assertion and the release are timed. An asynchronous assertion would reach the
synchronous-reset registers of a domain in different cycles and could hand a half-reset request across the crossing. In
scan mode the synchronizer is bypassed. Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The synchronized ``clk`` reset is distributed as an ordinary timed signal and registered once more at
each tile's boundary. The top registers it once more beside each of its own units (each L1 wrapper, each bank with its
two wrappers, the crossbar, the barrier unit, the BIST controller and the register file), and the DMA port keeps a
registered copy of its own. The whole ``clk`` domain therefore leaves reset in the same cycle, and no register drives
the reset of the entire domain. The core ready signals follow these copies alone, and the AXI ready and valid signals
leave from registers of the DMA port that take the synchronized reset, which keeps the reset tree off every path to an
output port, so the ports close in the fourth cycle after ``rst_n`` falls. The tile's response register also takes the
synchronized reset directly, so that no core response leaves in that cycle. Every clock-gate enable is forced on while
its domain's reset is asserted, so gated registers are reset too. The one exception is the gate of the register file's
held APB response, which opens in reset only while no response is outstanding, so that an access acted on before the
reset keeps its result until the ``pclk`` side has taken it. That register is loaded with an error and zero data in the
first reset cycle with no response outstanding.

Clock gates are ``ICGx2_ASAP7_75t_R`` cells behind the wrapper ``cms_clock_gate``, with the test enable on ``scan_en``.

The top's ``clk`` distribution is built in three parts. The clock port sits on the south edge under the middle of the
spine. A trunk of BUFx12 repeaters, one every 60 um, runs from the port up the middle of the spine to the height of the
last row of tiles. Each tile's clock pin branches off the trunk node that suits it best, through a chain of BUFx6f with a
repeater at least every 50 um, so that the tile's registers (its pin plus the tile's own latency, about 279 ps at SS and
152 ps at FF) meet the top's registers. The top's registers and clock gates hang on a tree from the stock tree builder,
rooted at the port, behind delay buffers that hold it back until the farthest tile, which the trunk reaches last, is on
time. A leaf net of that tree whose pins span more than 40 um has its driver moved to its flops, and copied for each
further group of them within 40 um, so that no clock pin sees a long leaf wire and no leaf gets a stage more than the
others. Trunk and chain stages are kept short and their buffers modest, so that their delay is mostly the repeaters' own, as in
the tree: long stages of wire lose less delay at FF than the tree does, and a tile fitted at SS then arrives late at FF. Each SRAM clock pin hangs on a
chain from a nearby tree net (an L1 macro from its tile's clock net), about 50 ps before the registers that launch its
inputs.

Tile
----

The tile holds 64 tags of 22 bits (address bits 31 to 10, 1,408 bits) and 64 valid bits in flops, so a lookup knows the hit
way before it reads data. The L1 data macro holds one 32-byte line a word at address ``{way, set}``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - stage
     - load hit
     - store
   * - R
     - request captured at the core port
     - same
   * - L
     - tags of both ways compared; macro read at ``{hit way, set}``
     - tags compared; a hit clears the valid bit; the store enters the write buffer, merging into an unsent entry for the
       same word
   * - D
     - macro data enters unregistered; the word is selected into the response register
     - response register loaded
   * - O
     - response leaves the response register
     - same

A load miss blocks the port until the line has been written into the macro and its tag set, so the refill's macro write
never meets a read. Before the refill is issued, every write-buffer entry for the line is sent, and the crossbar keeps each
master's requests in order, so the bank sees those stores first. The refill reads four words into the refill buffer, answers
the load when its word arrives, writes the line into the macro and sets the tag. An invalidation that matches the line of a
refill in flight marks the refill, which then answers its load but leaves the line invalid.

The flush compare takes its region base and mask from a local register loaded one cycle before the compare. The register is
replicated near the tag array, so that the fan-out to the 1,408 tag bits starts from local flops, and the compare and the
clearing of the valid bits happen in one cycle. A broadcast goes ahead of a local FLUSH that arrives in the same cycle, and
the local flush waits one cycle.

Crossbar and banks
------------------

Every tile request passes the tile's output register, a top-side boundary register beside the tile, and the master's input
buffer at the middle of the spine. The buffers, the eight round-robin arbiters and the multiplexers sit together there, so
a grant never crosses the spine twice in one cycle. Bank ``b`` takes words whose address bits 5 to 3 equal ``b``; within a
bank, address bit 14 selects the macro and bits 13 to 6 the row. Every bank answers at one fixed latency, and each master's
requests are granted in order, so responses come back in issue order, at most one a cycle. A partial store is a
read-modify-write that holds its bank for one extra cycle and is acknowledged at the same latency as a full store.

A request and its answer pass the registers below, counted in clock edges from the tile's request register. A read and a
write take the same path and time, and a write's acknowledgment takes the place of the read data.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - register
     - place
   * - 0
     - tile request register
     - tile, spine edge
   * - 1
     - port register
     - top, beside the tile
   * - 2
     - input buffer
     - crossbar core
   * - 3
     - grant and bank request register
     - crossbar core
   * - 4
     - macro-input registers
     - bank controller
   * - 5
     - macro access
     - bank macros
   * - 6
     - bank read register
     - bank controller
   * - 7
     - read-data register
     - crossbar core
   * - 8
     - response register
     - crossbar core
   * - 9
     - port register
     - top, beside the tile
   * - 10
     - tile response register
     - tile, spine edge

The bank latency is therefore fixed at 4 cycles, from the bank request register to the read-data register, and a request
granted in cycle ``g`` is answered at the master's port register in cycle ``g + 7``. Without contention a tile sees a round
trip of 10 cycles, from its request register to its response register. The crossbar follows each grant through the 4 cycles
in tracking registers, which say which master and which bank an answer belongs to, and it reports itself idle only when
they are empty.

Each bank's read data is registered in its controller and again where it enters the crossbar core, ahead of the response
multiplexers. The second register is clock-gated and loads only when the tracking registers show a read of that bank
arriving, so it keeps its data otherwise. The run along the spine between a bank controller and the core is therefore
register to register in both directions. The grant registers drive the controller's macro-input registers directly, and
only the controller's own decode of the macro enable and of a partial store lies in front of them.

Flow control is by credits. A master sends only while it holds a credit, and the crossbar returns one credit each time it
takes an entry out of that master's buffer. Full throughput needs as many entries as the credit loop has cycles, from an
entry leaving the buffer to the next request reaching the freed place.

Each input buffer keeps the valid bit and the bank number of its head entry in registers of their own, loaded from the
next head entry or from the request being written into it. The arbiters therefore start from register outputs rather than
from the buffer's read multiplexer. A bank's request register loads when the bank has any request, since its arbiter grants
exactly one requester of any non-empty set, so the arbiter is not on the path to that register's clock gate, whose clock
arrives ahead of the registers it gates. Bench assertions check both properties in every simulation.

DMA port
--------

The DMA port is crossbar master 8 and splits each AXI4 burst into single-word requests. Bank answers cannot be stalled, so
the port issues a read only when its read buffer has room for the answer. It reserves the place in the cycle in which it
takes the read and frees it when the beat leaves the buffer for the output stage.

The read buffer has 12 entries, one for each cycle that a place stays reserved. A read taken in cycle ``t`` is loaded into
the request register at the end of that cycle, which is edge 0 of the pipeline above. Its answer leaves the port register
at edge 9, in cycle ``t + 10``, enters the buffer at the end of that cycle and leaves it in cycle ``t + 11`` at the
earliest, so the place can be taken again in cycle ``t + 12``. A long INCR read therefore returns one beat a cycle while
``axi_rready`` stays high. With one entry fewer it would return 11 beats in 12 cycles.

Barrier
-------

Each tile drives its arrival (with its phase bit) and its drained state. The participation mask is applied per tile
before a column register combines the four tiles of a column, and the barrier unit then compares with its own phase and
sets the release register. A tile outside the mask counts as ready, so the unit also registers whether each column has a
participant and releases only if some column has one. An empty mask therefore disables the barrier and leaves the
broadcast to region flushes and invalidate-alls. Every tile steps its phase on each release it receives, whether it
participates or not, so a stale value in the registered tree cannot release a barrier twice, and the mask can only be
written while no barrier is pending.

The register file sits in the south strip, far from the barrier unit, so the unit registers the pending flag that the
register file checks a ``BAR_MASK`` write against. The flag is set in the cycle after a masked tile's arrival reaches the
unit, so a write decided in that cycle is accepted. The unit therefore keeps the mask that each column register was
combined with and makes no release in a cycle in which that mask differs from ``BAR_MASK``. A release decision after a mask
write is thus always made with the new mask, one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - release event
   * - 0
     - the last write acknowledgment is captured in the tile's crossbar input register
   * - 1
     - the acknowledgment count reaches zero and the drained register is set
   * - 2
     - the column register at the top combines its four tiles
   * - 3
     - the barrier unit compares with the participation mask and sets the release register
   * - 4
     - each tile captures the broadcast in its invalidation register
   * - 5
     - the compare clears the matching valid bits

The release therefore takes 5 cycles against the limit of 8. The spare cycles allow one repeater register on each of the two
long wires if the layout needs them.

Floorplan
---------

The cluster is two columns of four tiles around a central spine, with the DMA port, APB registers, BIST controller and
reset synchronizers in a strip along the south edge. The spine's logic column between the two bank columns is 46.656 um
wide, and the top's cells are placed at a density of 0.5 with a site of padding on either side of each, so that detailed
routing finds room for pin access on M2 and M3. Each L1 macro stands on its tile's outer side with its pin edge facing
the tile, with its collar in a gap of about 10 um. The spine has two columns of eight bank macros with their pin edges
facing the centre, and bank ``b``'s two macros are on the same row. Each bank controller, with the BIST collars of its two
macros, is placed on its macros' row, up to about 200 um from the crossbar core. The crossbar core (input buffers, arbiters,
multiplexers, tracking and read-data registers) and the barrier unit sit alone at the middle of the spine's height.

The controllers are placed on their rows to spread the spine's logic over its height. With the controllers fenced on their
rows and no read-data register at the core (run top-place-4), the read return from ``u_xbar.track_bank_q`` through the bank
multiplexer to ``u_xbar.gen_master[0].read_data_q`` crossed about 200 um of spine in one cycle and missed setup by 260 ps.
With the controllers left near the middle instead, the crossbar, the eight controllers and the 16 bank collars crowded the
middle band, where 8,445 of the 19,387 markers of the first route iteration lie between 153 and 277 um of height (run
top-route-19), while the north third of the logic column stayed under 6% full (run top-place-13). The read-data register
at the core is what lets the controllers leave the middle.

The tile routes on M1 to M6 and keeps a third of its M6 tracks free, as routing blockages that its abstract shows, for the
top's buses over the tiles. The top routes signals up to M7, and M8 and M9 carry only power.

Power and IR
------------

The supply enters from bumps at a 50 um pitch over the whole cluster, VDD and VSS alternating in a checkerboard. Each bump
column has a VDD and a VSS strap on M9 under it. M7 straps, a VDD and VSS pair every 10.8 um, drop to the tiles' M6 straps
and to the spine grid, and every macro has an M5 grid over its M4 supply pins. At that pitch M7 keeps about five sixths of
its tracks for signals, and the floorplan's estimate of the top's drop is 1.17% against its 2.0%.

The limit is 3% per rail at 1.25 times the power-virus power. Static drop scales with current, so at the simulated virus
power the limit is 3% / 1.25 = 2.4%. It is shared as 2.0% for the top (bump to tile pin and to top cells) and 0.4% for the
tile (tile pin to cell), because the two drops add at every tile placement.

The power virus is a window of the bench's workload run in which all eight cores store every cycle with full byte enables,
core ``k`` to bank ``k``, while APB starts region flushes as fast as APB allows. Every macro is counted as accessed in every
cycle, at 6 mW for an L1 macro and 4 mW for a bank macro, which gives 112 mW of macro power.

Timing budgets
--------------

The L1 read path runs from the request register through the 32-to-1 tag select, the 22-bit compare and the way select, out
of the tile, through the collar multiplexer and into the macro's 50 ps setup. The read data then enters the tile about
300 ps after the clock (218 ps clock to output with the 10% derate of a typical-only view, plus wire) and has the rest of the
cycle to reach the response register.

The macros need 50 ps of hold on every input at every corner. Their clock pins are tapped about 50 ps before the flops that
launch their inputs, which turns the hold requirement into about 8 ps of minimum data delay and gives the read paths
50 ps more. The L1 address path then needs about 890 ps of the 1,111 ps period.

Size
----

The planned size was about 211,000 cells as placed: eight tiles of about 24,000 and a top of about 19,000 of its own.
The measured sizes differ from both, for these reasons.

The tile has 19,395 routed cells at 18 write-buffer entries (without its 1,046 taps): 4,074 scan flops, 9,785 logic
cells, 97 clock gates and 5,438 buffers and inverters of the clock tree, hold and timing repair. The 64 lines of tags and
valid bits held in flops, each compared with the flush descriptor in one cycle, and the write buffer, at about 480 routed
cells an entry, make up most of it.

The top has 51,280 cells before detailed routing, 37,370 of them from synthesis. The crossbar alone synthesizes to about
21,400 cells: nine masters of 64-bit data with credit buffers of six entries, and eight banks of arbiters, multiplexers and
pipeline registers, which the plan's 19,000 did not allow for. Timing repair, port buffers, the clock tree and hold
repair add about 13,900 more (``runs/size.rst``).

The read-data registers at the crossbar core add 512 flops (eight banks of 64 bits) with their eight clock gates. The fifth
tracking stage (45 flops) and the DMA port's twelfth read-buffer entry (68 flops) bring the increase to 625 flops, as
counted on the elaborated RTL. No synthesis or layout has been run with them yet, so the counts above do not include them.

``WB_ENTRIES`` was set to 18 from the first full pass, to bring the cluster nearest 211,000. The top has since lost about
4,300 buffers that the flow had put on every net before placement, and an entry costs more cells than estimated, so the
cluster has about 206,400 cells, 2.2% under the plan.
