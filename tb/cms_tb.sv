// Cobar-CMS top-level testbench
`timescale 1ns/1ps

module cms_tb;
  import cms_ref_model::*;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WINDOW = 12'h004;
  localparam logic [11:0] REG_BAR_MASK = 12'h008;
  localparam logic [11:0] REG_BAR_BASE = 12'h00c;
  localparam logic [11:0] REG_BAR_RMASK = 12'h010;
  localparam logic [11:0] REG_FLUSH_BASE = 12'h014;
  localparam logic [11:0] REG_FLUSH_MASK = 12'h018;
  localparam logic [11:0] REG_FLUSH_CMD = 12'h01c;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_BIST_CMD = 12'h024;
  localparam logic [11:0] REG_BIST_STATUS = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL = 12'h02c;
  localparam logic [11:0] REG_BAR_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h434d_5301;

  localparam int APB_EITHER = 2;

  // Last cycle after the rst_n fall in which a port may still answer
  localparam int RESET_ANSWER_CYCLES = 3;
  localparam int MAX_ERRORS = 40;

  // Round trips without contention: a load miss on the first word of its line,
  // one cycle more for each later word, and a DMA read from AR to its first beat
  localparam int LOAD_MISS_CYCLES = 14;
  localparam int DMA_FIRST_BEAT_CYCLES = 14;

  // Lowest DMA read rate, from the first R beat to the last with axi_rready high
  localparam real DMA_READ_BEATS_PER_CYCLE = 1.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.111;
  real clk_half_ns = 0.5555;
  real pclk_period_ns = 10.0;

  always begin
    #(clk_half_ns);
    clk = ~clk;
  end

  // Start pclk at an odd phase to the core clock
  initial begin
    #3.217;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // Core ports
  logic        core_req_valid [8];
  logic        core_req_ready [8];
  logic [1:0]  core_req_op [8];
  logic [31:0] core_req_addr [8];
  logic [63:0] core_req_wdata [8];
  logic [7:0]  core_req_be [8];
  logic        core_rsp_valid [8];
  logic [63:0] core_rsp_data [8];
  logic        core_rsp_err [8];

  // AXI port
  logic [3:0]  axi_awid = '0;
  logic [31:0] axi_awaddr = '0;
  logic [7:0]  axi_awlen = '0;
  logic [2:0]  axi_awsize = '0;
  logic [1:0]  axi_awburst = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [63:0] axi_wdata = '0;
  logic [7:0]  axi_wstrb = '0;
  logic        axi_wlast = 1'b0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [3:0]  axi_arid = '0;
  logic [31:0] axi_araddr = '0;
  logic [7:0]  axi_arlen = '0;
  logic [2:0]  axi_arsize = '0;
  logic [1:0]  axi_arburst = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  // APB port
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Scan
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

`define CMS_CORE_PORTS(K) \
    .core``K``_req_valid (core_req_valid[K]), \
    .core``K``_req_ready (core_req_ready[K]), \
    .core``K``_req_op    (core_req_op[K]), \
    .core``K``_req_addr  (core_req_addr[K]), \
    .core``K``_req_wdata (core_req_wdata[K]), \
    .core``K``_req_be    (core_req_be[K]), \
    .core``K``_rsp_valid (core_rsp_valid[K]), \
    .core``K``_rsp_data  (core_rsp_data[K]), \
    .core``K``_rsp_err   (core_rsp_err[K]),

  cobar_cms dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    `CMS_CORE_PORTS(0)
    `CMS_CORE_PORTS(1)
    `CMS_CORE_PORTS(2)
    `CMS_CORE_PORTS(3)
    `CMS_CORE_PORTS(4)
    `CMS_CORE_PORTS(5)
    `CMS_CORE_PORTS(6)
    `CMS_CORE_PORTS(7)
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`undef CMS_CORE_PORTS

  // Run state
  cluster_model model = new();
  longint cycle = 0;
  longint pcycle = 0;
  int errors = 0;
  string test_name = "workload";
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;
  bit finishing = 1'b0;
  longint judge_from = NEVER;
  realtime clk_rise_ns = 0;

  // Report an error and stop after many
  function automatic void fail(string text);
    if (finishing) return;
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d at %0.3f ns: %s", cycle, $realtime, text);
    end
  endfunction

  // Draw from the bench's own generator, so runs repeat on every simulator
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [31:0] window_address(logic [14:0] offset);
    return {model.window_base, offset};
  endfunction

  // ------------------------------------------------------------------------
  // Core drivers

  typedef struct {
    logic [1:0]  op;
    logic [31:0] address;
    logic [63:0] wdata;
    logic [7:0]  be;
    int          gap;
    int          expect_hit;
  } core_op_t;

  core_op_t core_queue [8][$];
  core_op_t core_current [8];
  bit core_offering [8];

  // Measurement counters
  longint measure_start = -1;
  longint measure_end = -1;
  int measured_loads [8];
  int measured_stores [8];
  int measured_hits [8];
  longint accepted_total [8];
  longint last_load_accept [8];
  longint last_load_response [8];

  // First miss of a stream of load hits on a held line. The load accepted in
  // the cycle in which a broadcast invalidation is applied looks up in the
  // cycle after, so it is the first to miss.
  int apply_probe_core = -1;
  longint apply_probe_miss = -1;

  // Power virus window
  bit virus_watch = 1'b0;
  longint virus_first = -1;
  longint virus_last = -1;
  realtime virus_first_ns = 0;
  realtime virus_last_ns = 0;

  function automatic void push_op(int k, logic [1:0] op, logic [31:0] address, logic [63:0] wdata = '0,
                        logic [7:0] be = 8'hff, int gap = 0, int expect_hit = EXPECT_ANY);
    core_op_t o;
    o.op = op;
    o.address = address;
    o.wdata = wdata;
    o.be = be;
    o.gap = gap;
    o.expect_hit = expect_hit;
    core_queue[k].push_back(o);
  endfunction

  function automatic logic [63:0] region_word(logic [31:0] base, logic [31:0] mask);
    return {mask, base};
  endfunction

  function automatic bit core_idle(int k);
    return core_queue[k].size() == 0 && !core_offering[k] && model.outstanding_count(k) == 0;
  endfunction

  function automatic bit cores_idle();
    for (int k = 0; k < 8; k++) begin
      if (!core_idle(k)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic serve_cores();
    string error;
    bit all_stored;
    all_stored = 1'b1;
    for (int k = 0; k < 8; k++) begin

      // Check responses
      if (cycle < judge_from) begin
      end else if (core_rsp_valid[k] === 1'b1) begin
        error = model.respond(k, core_rsp_data[k], core_rsp_err[k], cycle);
        if (error != "") fail($sformatf("core %0d: %s", k, error));
        if (model.last_op == LOAD) last_load_response[k] = cycle;
        if (k == apply_probe_core && apply_probe_miss < 0 && model.last_op == LOAD && model.last_latency > 3) begin
          apply_probe_miss = model.last_accepted;
        end
        if (model.last_op == LOAD && model.last_latency == 3 && model.last_accepted >= measure_start &&
            model.last_accepted < measure_end) begin
          measured_hits[k]++;
        end
      end else if (core_rsp_valid[k] !== 1'b0 && rst_n) begin
        fail($sformatf("core %0d: rsp_valid is unknown", k));
      end

      // Take accepted requests
      if (core_req_valid[k] && core_req_ready[k] === 1'b1) begin
        error = model.accept(k, core_current[k].op, core_current[k].address, core_current[k].wdata,
                             core_current[k].be, core_current[k].expect_hit, cycle);
        if (error != "") fail($sformatf("core %0d: %s", k, error));
        core_offering[k] = 1'b0;
        accepted_total[k]++;
        if (core_current[k].op == LOAD) last_load_accept[k] = cycle;
        if (cycle >= measure_start && cycle < measure_end) begin
          if (core_current[k].op == LOAD) measured_loads[k]++;
          if (core_current[k].op == STORE) measured_stores[k]++;
        end
        if (core_current[k].op != STORE) all_stored = 1'b0;
      end else begin
        all_stored = 1'b0;
      end

      // Offer the next request
      if (!core_offering[k] && core_queue[k].size() > 0) begin
        if (core_queue[k][0].gap > 0) begin
          core_queue[k][0].gap--;
        end else begin
          core_current[k] = core_queue[k].pop_front();
          core_offering[k] = 1'b1;
        end
      end
      core_req_valid[k] <= core_offering[k];
      if (core_offering[k]) begin
        core_req_op[k] <= core_current[k].op;
        core_req_addr[k] <= core_current[k].address;
        core_req_wdata[k] <= core_current[k].wdata;
        core_req_be[k] <= core_current[k].be;
      end else begin
        core_req_op[k] <= 2'(random32());
        core_req_addr[k] <= random32();
        core_req_wdata[k] <= random64();
        core_req_be[k] <= 8'(random32());
      end
    end

    // Track the power virus window
    if (virus_watch && all_stored) begin
      if (virus_first < 0) begin
        virus_first = cycle;
        virus_first_ns = $realtime;
      end
      virus_last = cycle;
      virus_last_ns = $realtime;
    end
  endtask

  // Drop every core request, as a core reset with the cluster does
  function automatic void abandon_cores();
    for (int k = 0; k < 8; k++) begin
      core_queue[k].delete();
      core_offering[k] = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // AXI master

  axi_burst write_queue [$];
  axi_burst read_queue [$];
  axi_burst write_now = null;
  axi_burst read_now = null;
  bit aw_done = 1'b0;
  int w_beat = 0;
  bit w_offering = 1'b0;
  bit w_failed = 1'b0;
  bit write_pause_released = 1'b0;
  bit ar_done = 1'b0;
  int r_beat = 0;
  longint ar_time = 0;
  int rready_hold = 0;
  bit rready_state = 1'b1;
  int bready_mode = 0;
  longint axi_quiet_until = -1;
  int writes_done = 0;
  int reads_done = 0;
  int slverr_beats = 0;
  bit r_stalled = 1'b0;
  logic [70:0] r_held = '0;
  bit b_stalled = 1'b0;
  logic [5:0] b_held = '0;
  int write_cycles_limit = 0;
  int write_cycles_worst = 0;

  function automatic axi_burst new_burst(bit write, logic [31:0] address, int length, int size, int kind,
                               int ready_mode = 0);
    axi_burst b = new();
    b.write = write;
    b.id = 4'(random32());
    b.address = address;
    b.length = length;
    b.size = size;
    b.kind = kind;
    b.pause_after = -1;
    b.ready_mode = ready_mode;
    b.early_w = 1'b0;
    return b;
  endfunction

  // Fill a write burst with random data and strobes inside each beat's lanes
  function automatic void fill_burst(axi_burst b, bit full_strobes = 1'b0, logic [7:0] lane_mask = 8'hff);
    logic [7:0] lanes;
    for (int i = 0; i < b.length; i++) begin
      lanes = b.beat_lanes(i) & lane_mask;
      b.data.push_back(random64());
      if (full_strobes) b.strobe.push_back(lanes);
      else b.strobe.push_back(lanes & 8'(random32() | random32()));
    end
  endfunction

  function automatic void dma_write(logic [31:0] address, int length, int size = 3, int kind = 1, bit full = 1'b1,
                          int ready_mode = 0, logic [7:0] lane_mask = 8'hff);
    axi_burst b = new_burst(1'b1, address, length, size, kind, ready_mode);
    fill_burst(b, full, lane_mask);
    write_queue.push_back(b);
  endfunction

  function automatic void dma_read(logic [31:0] address, int length, int size = 3, int kind = 1, int ready_mode = 0);
    read_queue.push_back(new_burst(1'b0, address, length, size, kind, ready_mode));
  endfunction

  function automatic bit dma_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && write_now == null && read_now == null;
  endfunction

  function automatic bit next_ready(int mode);
    case (mode)
      0: return 1'b1;
      1: return random32() % 2 == 0;
      default: begin
        if (rready_hold == 0) begin
          rready_state = !rready_state;
          rready_hold = rready_state ? random_range(1, 6) : random_range(20, 90);
        end
        rready_hold--;
        return rready_state;
      end
    endcase
  endfunction

  task automatic serve_axi_write();
    logic [31:0] beat_addr;
    logic [1:0] expected;
    bit aw_offer;

    // Check the write response
    if (cycle < judge_from) begin
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end
    if (b_stalled && (axi_bvalid !== 1'b1 || {axi_bid, axi_bresp} !== b_held)) begin
      fail("axi_bvalid or its payload changed before axi_bready");
    end
    if (axi_bvalid === 1'b1 && axi_bready && cycle >= judge_from) begin
      if (write_now == null || !aw_done || w_beat < write_now.length) begin
        if (cycle > axi_quiet_until) fail("B response with no completed write burst");
      end else begin
        expected = w_failed ? 2'b10 : 2'b00;
        if (axi_bid !== write_now.id) fail($sformatf("bid %h, expected %h", axi_bid, write_now.id));
        if (axi_bresp !== expected) begin
          fail($sformatf("bresp %b, expected %b for burst at %h (len %0d size %0d type %0d)", axi_bresp, expected,
                         write_now.address, write_now.length, write_now.size, write_now.kind));
        end
        model.dma_write_done(cycle);
        if (write_cycles_limit > 0) begin
          if (cycle - write_now.issued > write_cycles_worst) write_cycles_worst = int'(cycle - write_now.issued);
          if (cycle - write_now.issued > write_cycles_limit) begin
            fail($sformatf("DMA write burst of %0d beats took %0d cycles against busy tiles, limit %0d", write_now.length,
                           cycle - write_now.issued, write_cycles_limit));
          end
        end
        write_now = null;
        writes_done++;
      end
    end
    b_stalled = cycle >= judge_from && axi_bvalid === 1'b1 && !axi_bready;
    b_held = {axi_bid, axi_bresp};

    // Take write beats
    if (axi_wvalid && axi_wready === 1'b1) begin
      beat_addr = write_now.beat_address(w_beat);
      if (write_now.beat_fails(w_beat, model.window_base)) begin
        w_failed = 1'b1;
        slverr_beats++;
      end else begin
        model.dma_write(int'(beat_addr[14:3]), write_now.data[w_beat], write_now.strobe[w_beat], cycle);
      end
      w_beat++;
      w_offering = 1'b0;
    end
    if (axi_awvalid && axi_awready === 1'b1) begin
      aw_done = 1'b1;
    end

    // Start the next burst
    if (write_now == null && write_queue.size() > 0) begin
      write_now = write_queue.pop_front();
      write_now.issued = cycle;
      aw_done = 1'b0;
      w_beat = 0;
      w_failed = 1'b0;
      w_offering = 1'b0;
      write_pause_released = 1'b0;
    end

    // Drive the address and data channels
    // Hold AW back for a few cycles behind the first W beat of an early burst
    aw_offer = write_now != null && !aw_done;
    if (aw_offer) aw_offer = !(write_now.early_w && cycle < write_now.issued + 3);
    axi_awvalid <= aw_offer;
    if (write_now != null) begin
      axi_awid <= write_now.id;
      axi_awaddr <= write_now.address;
      axi_awlen <= 8'(write_now.length - 1);
      axi_awsize <= 3'(write_now.size);
      axi_awburst <= 2'(write_now.kind);
    end
    if (!w_offering && write_now != null) begin
      if ((aw_done || write_now.early_w) && w_beat < write_now.length &&
          !(write_now.pause_after >= 0 && w_beat >= write_now.pause_after && !write_pause_released)) begin
        w_offering = write_now.ready_mode == 0 || random32() % 3 != 0;
      end
    end
    axi_wvalid <= w_offering;
    if (w_offering) begin
      axi_wdata <= write_now.data[w_beat];
      axi_wstrb <= write_now.strobe[w_beat];
      axi_wlast <= w_beat == write_now.length - 1;
    end else begin
      axi_wdata <= random64();
      axi_wstrb <= 8'(random32());
      axi_wlast <= 1'(random32());
    end
    axi_bready <= bready_mode == 0 || random32() % 4 == 0;
  endtask

  task automatic serve_axi_read();
    logic [31:0] beat_addr;
    string error;
    bit failing;

    // Check read beats
    if (r_stalled && (axi_rvalid !== 1'b1 || {axi_rid, axi_rdata, axi_rresp, axi_rlast} !== r_held)) begin
      fail("axi_rvalid or its payload changed before axi_rready");
    end
    if (axi_rvalid === 1'b1 && axi_rready && cycle >= judge_from) begin
      if (read_now == null || !ar_done) begin
        if (cycle > axi_quiet_until) fail("R beat with no read burst open");
      end else begin
        beat_addr = read_now.beat_address(r_beat);
        failing = read_now.beat_fails(r_beat, model.window_base);
        if (axi_rid !== read_now.id) fail($sformatf("rid %h, expected %h", axi_rid, read_now.id));
        if (axi_rlast !== (r_beat == read_now.length - 1)) begin
          fail($sformatf("rlast %b on beat %0d of %0d", axi_rlast, r_beat, read_now.length));
        end
        if (axi_rresp !== (failing ? 2'b10 : 2'b00)) begin
          fail($sformatf("rresp %b on beat %0d at %h (burst %h len %0d size %0d type %0d)", axi_rresp, r_beat,
                         beat_addr, read_now.address, read_now.length, read_now.size, read_now.kind));
        end
        if (failing) begin
          slverr_beats++;
          if (axi_rdata !== '0) fail($sformatf("SLVERR read beat at %h returned %h", beat_addr, axi_rdata));
        end else begin
          error = model.dma_read_check(int'(beat_addr[14:3]), axi_rdata, ar_time, cycle);
          if (error != "") begin
            fail($sformatf("DMA read at %h (AR at cycle %0d) returned %h:%s", beat_addr, ar_time, axi_rdata, error));
          end
        end
        if (r_beat == 0) read_now.first_beat = cycle;
        read_now.last_beat = cycle;
        r_beat++;
        if (r_beat == read_now.length) begin
          read_now = null;
          model.read_from = NEVER;
          reads_done++;
        end
      end
    end
    r_stalled = cycle >= judge_from && axi_rvalid === 1'b1 && !axi_rready;
    r_held = {axi_rid, axi_rdata, axi_rresp, axi_rlast};
    if (axi_arvalid && axi_arready === 1'b1) begin
      ar_done = 1'b1;
      ar_time = cycle;
      if (read_now != null) read_now.accepted = cycle;
      model.read_from = cycle;
    end

    // Start the next burst
    if (read_now == null && read_queue.size() > 0) begin
      read_now = read_queue.pop_front();
      read_now.issued = cycle;
      ar_done = 1'b0;
      r_beat = 0;
    end
    axi_arvalid <= read_now != null && !ar_done;
    if (read_now != null) begin
      axi_arid <= read_now.id;
      axi_araddr <= read_now.address;
      axi_arlen <= 8'(read_now.length - 1);
      axi_arsize <= 3'(read_now.size);
      axi_arburst <= 2'(read_now.kind);
    end
    axi_rready <= next_ready(read_now == null ? 0 : read_now.ready_mode);
  endtask

  function automatic void abandon_dma();
    write_queue.delete();
    read_queue.delete();
    write_now = null;
    read_now = null;
    w_offering = 1'b0;
    aw_done = 1'b0;
    ar_done = 1'b0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Reset and BIST watch

  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  bit core_ready_seen = 1'b0;
  realtime core_reset_fall_ns = 0;
  realtime core_reset_rise_ns = -1;
  longint apb_reset_fall = -1;
  longint apb_reset_rise = -1;
  bit reset_watch = 1'b0;
  bit bist_waiting_reopen = 1'b0;
  longint bist_closed_from = -1;
  longint bist_reopened = -1;

  function automatic bit any_port_ready();
    bit ready = axi_awready === 1'b1 || axi_arready === 1'b1;
    for (int k = 0; k < 8; k++) begin
      ready |= core_req_ready[k] === 1'b1;
    end
    return ready;
  endfunction

  function automatic bit all_ports_ready();
    bit ready = axi_awready === 1'b1 && axi_arready === 1'b1;
    for (int k = 0; k < 8; k++) begin
      ready &= core_req_ready[k] === 1'b1;
    end
    return ready;
  endfunction

  function automatic void watch_core_reset();
    if (!reset_watch) return;

    // Check the ports are closed from the third cycle after the fall. A response
    // may still leave in the cycle after, before the tile's reset register acts.
    if (core_reset_rise < 0 || cycle <= core_reset_rise) begin
      if (cycle >= core_reset_fall + 4) begin
        if (any_port_ready() || axi_wready === 1'b1) fail("a port is ready while rst_n is asserted");
      end
      if (cycle >= core_reset_fall + RESET_ANSWER_CYCLES + 1) begin
        for (int k = 0; k < 8; k++) begin
          if (core_rsp_valid[k] === 1'b1) fail($sformatf("core %0d response while rst_n is asserted", k));
        end
        if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) fail("AXI response while rst_n is asserted");
      end
      return;
    end

    // Check that every port opens in one cycle, within 6 cycles
    if (!core_ready_seen) begin
      if (any_port_ready()) begin
        core_ready_seen = 1'b1;
        if (!all_ports_ready()) fail("the ports did not become ready in the same cycle after reset");
        $display("ports ready %0d cycles after rst_n rose", cycle - core_reset_rise);
      end else if (cycle > core_reset_rise + 7) begin
        fail("no port ready within 6 cycles after rst_n rose");
        core_ready_seen = 1'b1;
      end
    end
  endfunction

  function automatic void watch_bist();
    if (!bist_waiting_reopen || cycle < bist_closed_from) return;
    if (any_port_ready()) begin
      if (cycle - bist_closed_from < 1000) begin
        fail($sformatf("ports open %0d cycles after the BIST start, before a March run could end",
                       cycle - bist_closed_from));
      end
      model.memory_cleared(cycle);
      bist_waiting_reopen = 1'b0;
      bist_reopened = cycle;
      $display("ports reopened %0d cycles after the BIST start", cycle - bist_closed_from);
    end
  endfunction

  // Main clocked process
  always @(posedge clk) begin
    cycle++;
    clk_rise_ns = $realtime;
    watch_core_reset();
    watch_bist();
    serve_cores();
    serve_axi_write();
    serve_axi_read();

    // Abandon what the reset caught, once the last response may have left
    if (reset_watch && core_reset_rise < 0 && cycle == core_reset_fall + RESET_ANSWER_CYCLES) begin
      model.core_reset(cycle);
      apb_flush_pending = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      if (model.oldest_request(k) < cycle - 5000) begin
        fail($sformatf("core %0d request accepted at cycle %0d is unanswered", k, model.oldest_request(k)));
        finish_run();
      end
    end
    if (write_now != null && cycle - write_now.issued > 5000 && write_now.pause_after < 0) begin
      fail("AXI write burst not finished after 5000 cycles");
      finish_run();
    end
    if (read_now != null && cycle - read_now.issued > 8000) begin
      fail("AXI read burst not finished after 8000 cycles");
      finish_run();
    end
    if (errors > MAX_ERRORS) finish_run();
  end

  always @(posedge pclk) begin
    pcycle++;
    if (apb_reset_fall >= 0 && apb_reset_rise < 0 && pcycle >= apb_reset_fall + 4 && apb_pready === 1'b1) begin
      fail("apb_pready high while presetn is asserted");
    end
  end

  // ------------------------------------------------------------------------
  // APB master

  realtime apb_start_ns = 0;
  realtime apb_end_ns = 0;
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  bit apb_flush_pending = 1'b0;
  longint apb_flush_start = 0;
  logic [26:0] apb_flush_base = '0;
  logic [26:0] apb_flush_mask = '0;
  int apb_flushes = 0;
  int apb_flush_refused = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waits = 0;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_start_ns = $realtime;
    apb_start_cycle = cycle;
    @(posedge pclk);
    if (!presetn) begin
      apb_psel <= 1'b0;
      aborted = 1'b1;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) break;
      waits++;

      // Give up on a hung access and go on, so the rest of the run still reports
      if (waits > 400) begin
        fail($sformatf("APB access to %h started at %0.3f ns not completed after 400 pclk cycles", address,
                       apb_start_ns));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({apb_prdata, apb_pslverr})) fail($sformatf("APB access to %h completed with unknown bits", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_ns = $realtime;
    apb_end_cycle = cycle;
  endtask

  // A waiting region flush has been broadcast; its invalidation is applied
  function automatic void resolve_apb_flush();
    if (!apb_flush_pending) return;
    model.invalidate_all_cores(apb_flush_base, apb_flush_mask, apb_flush_start, apb_flush_start);
    apb_flush_pending = 1'b0;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int expect_error = 0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint start;
    start = cycle;
    if (address == REG_WINDOW) begin
      model.window_other = data[16:0];
      model.window_changing = 1'b1;
    end
    if (address == REG_BAR_MASK) begin
      model.mask_other = data[7:0];
      model.mask_changing = 1'b1;
    end
    apb_access(1'b1, address, data, rdata, error, aborted);
    model.window_changing = 1'b0;
    model.mask_changing = 1'b0;
    if (aborted) return;
    if (expect_error != APB_EITHER && error != expect_error[0]) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %0d", data, address, error, expect_error));
    end
    if (error) begin
      if (address == REG_FLUSH_CMD) apb_flush_refused++;
      return;
    end
    case (address)
      REG_WINDOW: begin
        model.window_base = data[16:0];
        model.invalidate_all_cores('0, '0, start, start);
      end
      REG_BAR_MASK: model.barrier_mask = data[7:0];
      REG_BAR_BASE: model.barrier_base = data[31:5];
      REG_BAR_RMASK: model.barrier_region_mask = data[31:5];
      REG_FLUSH_BASE: model.flush_base = data[31:5];
      REG_FLUSH_MASK: model.flush_mask = data[31:5];
      REG_FLUSH_CMD: begin
        if (data[0]) begin
          resolve_apb_flush();
          apb_flush_pending = 1'b1;
          apb_flush_start = start;
          apb_flush_base = model.flush_base;
          apb_flush_mask = model.flush_mask;
          apb_flushes++;
        end
      end
      default: ;
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input int expect_error = 0);
    bit error;
    bit aborted;
    longint start;
    start = apb_end_cycle;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (aborted) return;
    if (expect_error != APB_EITHER && error != expect_error[0]) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %0d", address, error, expect_error));
    end
    if (error && data !== '0) fail($sformatf("APB read of %h failed with data %h, expected 0", address, data));
    if (address == REG_STATUS && !error && !data[1] && apb_flush_pending && apb_start_cycle > apb_flush_start) begin
      resolve_apb_flush();
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] care = 32'hffff_ffff);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("APB read of %h returned %h, expected %h (bits %h)", address, data, expected, care));
    end
  endtask

  // Read every setting back against the model
  task automatic apb_check_settings();
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_WINDOW, {15'd0, model.window_base});
    apb_check(REG_BAR_MASK, {24'd0, model.barrier_mask});
    apb_check(REG_BAR_BASE, {model.barrier_base, 5'd0});
    apb_check(REG_BAR_RMASK, {model.barrier_region_mask, 5'd0});
    apb_check(REG_FLUSH_BASE, {model.flush_base, 5'd0});
    apb_check(REG_FLUSH_MASK, {model.flush_mask, 5'd0});
  endtask

  task automatic apb_wait_flush_done();
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_STATUS, data);
      if (!data[1]) return;
    end
    fail("STATUS shows a region flush waiting after 50 reads");
  endtask

  // ------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cores(int limit = 20000);
    int waited = 0;
    while (!cores_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < 8; k++) begin
          if (!core_idle(k)) begin
            fail($sformatf("core %0d not idle after %0d cycles (%0d queued, %0d outstanding)", k, limit,
                           core_queue[k].size(), model.outstanding_count(k)));
          end
        end
        finish_run();
      end
    end
  endtask

  task automatic wait_dma(int limit = 20000);
    int waited = 0;
    while (!dma_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("DMA port not idle after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    wait_cores();
    wait_dma();
    @(posedge clk);
  endtask

  // All listed cores arrive at a barrier and are released
  task automatic barrier_all(logic [7:0] cores = 8'hff);
    for (int k = 0; k < 8; k++) begin
      if (cores[k]) push_op(k, BARRIER, '0);
    end
    wait_cores();
  endtask

  // ------------------------------------------------------------------------
  // Traffic generators

  bit core_traffic [8];
  bit dma_traffic = 1'b0;
  logic [14:0] pool [$];
  int flush_percent = 0;
  int outside_percent = 0;

  function automatic logic [14:0] pool_word();
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  function automatic logic [7:0] random_be();
    int pick = random_range(0, 9);
    if (pick < 4) return 8'hff;
    if (pick == 4) return 8'h00;
    return 8'(random32());
  endfunction

  function automatic void push_random_op(int k);
    int pick = random_range(0, 99);
    logic [31:0] mask;
    if (pick < flush_percent) begin
      case (random_range(0, 3))
        0: mask = 32'hffff_ffe0;
        1: mask = 32'hffff_ff00;
        2: mask = 32'hffff_f000;
        default: mask = 32'h0000_0000;
      endcase
      push_op(k, FLUSH, '0, region_word(window_address(pool_word()) | 32'(random_range(0, 31)), mask));
    end else if (pick < flush_percent + outside_percent) begin
      push_op(k, random_range(0, 1) == 0 ? LOAD : STORE, {model.window_base + 17'(random_range(1, 9000)),
              pool_word()}, random64(), random_be());
    end else if (pick < 55) begin
      push_op(k, LOAD, window_address(pool_word()), '0, 8'h00, random_range(0, 9) < 7 ? 0 : random_range(1, 3));
    end else begin
      push_op(k, STORE, window_address(pool_word()), random64(), random_be(),
              random_range(0, 9) < 7 ? 0 : random_range(1, 3));
    end
  endfunction

  task automatic run_core_traffic(int k);
    while (core_traffic[k]) begin
      if (core_queue[k].size() < 2) push_random_op(k);
      @(posedge clk);
    end
  endtask

  function automatic void push_random_burst(bit write);
    logic [31:0] address;
    int size;
    int kind;
    int length;
    int ready_mode;
    size = random_range(0, 9) < 6 ? 3 : random_range(0, 3);
    kind = random_range(0, 3) == 0 ? 2 : 1;
    if (kind == 2) length = 2 << random_range(0, 2);
    else length = random_range(1, 8);
    address = window_address(pool_word()) + 32'(random_range(0, 7));
    address = (address >> size) << size;
    if (random_range(0, 29) == 0) kind = 0;
    if (random_range(0, 29) == 0) address[31:15] = address[31:15] + 17'd1;
    ready_mode = random_range(0, 2);
    if (write) begin
      dma_write(address, length, size, kind, 1'b0, ready_mode);

      // Offer the first W beat ahead of AW now and then, as AXI allows
      write_queue[$].early_w = random_range(0, 3) == 0;
    end else begin
      dma_read(address, length, size, kind, ready_mode);
    end
  endfunction

  task automatic run_dma_traffic();
    while (dma_traffic) begin
      if (write_queue.size() == 0 && write_now == null && random_range(0, 3) == 0) push_random_burst(1'b1);
      if (read_queue.size() == 0 && read_now == null && random_range(0, 3) == 0) push_random_burst(1'b0);
      @(posedge clk);
    end
  endtask

  task automatic start_traffic(logic [7:0] cores, bit dma);
    for (int k = 0; k < 8; k++) begin
      automatic int core = k;
      if (cores[k]) begin
        core_traffic[k] = 1'b1;
        fork
          run_core_traffic(core);
        join_none
      end
    end
    if (dma) begin
      dma_traffic = 1'b1;
      fork
        run_dma_traffic();
      join_none
    end
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < 8; k++) begin
      core_traffic[k] = 1'b0;
    end
    dma_traffic = 1'b0;
    @(posedge clk);
    @(posedge clk);
  endtask

  function automatic void make_pool(int lines, logic [14:0] base, int stride_lines);
    pool.delete();
    for (int l = 0; l < lines; l++) begin
      for (int w = 0; w < 4; w++) begin
        pool.push_back(base + 15'(l * stride_lines * 32 + w * 8));
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Start-up and finish

  task automatic scan_shift(int cycles);
    $display("scan shift of %0d cycles at 100 MHz", cycles);
    scan_en = 1'b1;
    scan_mode = 1'b1;
    clk_half_ns = 5.0;
    repeat (cycles) begin
      @(negedge clk);
      scan_in = {9'(random32()), random32()};
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clk_half_ns = period_ns / 2.0;
  endtask

  task automatic power_up();
    reset_watch = 1'b1;
    core_reset_fall = cycle;
    core_reset_rise = -1;
    judge_from = cycle + 4;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);

    // Turn the design's assertions on once both resets have reached every
    // register, since a random start can hold any state until then
    $asserton;
    #3.1;
    presetn = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    core_reset_rise = cycle;
    core_reset_rise_ns = $realtime;
    core_ready_seen = 1'b0;
    wait_cycles(10);
    if (!core_ready_seen) fail("ports not ready after power-up reset");
    apb_check(REG_ID, ID_VALUE);
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("cycles %0d, accepted per core %0d %0d %0d %0d %0d %0d %0d %0d, DMA writes %0d reads %0d, releases %0d",
             cycle, accepted_total[0], accepted_total[1], accepted_total[2], accepted_total[3], accepted_total[4],
             accepted_total[5], accepted_total[6], accepted_total[7], writes_done, reads_done, model.releases);
    $display("%s", model.check_summary());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Tests

  // Measure accepted operations over the next count cycles
  function automatic void start_measure(int count);
    for (int k = 0; k < 8; k++) begin
      measured_loads[k] = 0;
      measured_stores[k] = 0;
      measured_hits[k] = 0;
    end
    measure_start = cycle + 4;
    measure_end = measure_start + count;
  endfunction

  function automatic int lowest_of(int values [8]);
    int lowest = values[0];
    for (int k = 1; k < 8; k++) begin
      if (values[k] < lowest) lowest = values[k];
    end
    return lowest;
  endfunction

  bit apb_loop_run = 1'b0;
  bit apb_loop_done = 1'b1;

  task automatic run_apb_flushes();
    apb_loop_done = 1'b0;
    while (apb_loop_run) begin
      apb_write(REG_FLUSH_CMD, 32'h1, APB_EITHER);
    end
    apb_loop_done = 1'b1;
  endtask

  task automatic start_apb_flushes();
    apb_loop_run = 1'b1;
    fork
      run_apb_flushes();
    join_none
    #1;
  endtask

  task automatic stop_apb_loop();
    apb_loop_run = 1'b0;
    wait (apb_loop_done);
  endtask

  // Workload: load hits, stores, contention, power virus
  task automatic test_workload();
    int lowest;
    int total;
    longint phase_start;
    power_up();

    // Fill two 1 KB regions of each core and publish them with a barrier
    $display("workload: filling the regions of the cores");
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 128; w++) begin
        push_op(k, STORE, 32'(k * 1024 + w * 8), random64());
        push_op(k, STORE, 32'(k * 1024 + 32'h2000 + w * 8), random64());
      end
      push_op(k, BARRIER, '0);
    end
    wait_cores();

    // Warm both ways of every set
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 32; l++) begin
        push_op(k, LOAD, 32'(k * 1024 + l * 32), '0, 8'h00, 0, EXPECT_MISS);
        push_op(k, LOAD, 32'(k * 1024 + 32'h2000 + l * 32), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    wait_cores();

    // Phase 1: load hits on every tile
    $display("workload: load-hit phase from cycle %0d", cycle);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 1100; i++) begin
        push_op(k, LOAD, 32'(k * 1024 + random_range(0, 1) * 32'h2000 + random_range(0, 127) * 8), '0, 8'h00, 0,
                EXPECT_HIT);
      end
    end
    start_measure(1000);
    wait_cores();
    lowest = lowest_of(measured_hits);
    $display("load hits per tile %0d %0d %0d %0d %0d %0d %0d %0d in 1000 cycles", measured_hits[0], measured_hits[1],
             measured_hits[2], measured_hits[3], measured_hits[4], measured_hits[5], measured_hits[6], measured_hits[7]);
    $display("FIGURE load_hits_per_cycle %0.4f", real'(lowest) / 1000.0);

    // Phase 2: stores, core k to bank k
    $display("workload: store phase from cycle %0d", cycle);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 1100; i++) begin
        push_op(k, STORE, 32'((i % 512) * 64 + k * 8), random64());
      end
    end
    start_measure(1000);
    wait_cores();
    lowest = lowest_of(measured_stores);
    total = 0;
    for (int k = 0; k < 8; k++) begin
      total += measured_stores[k];
    end
    $display("stores per tile %0d %0d %0d %0d %0d %0d %0d %0d in 1000 cycles", measured_stores[0], measured_stores[1],
             measured_stores[2], measured_stores[3], measured_stores[4], measured_stores[5], measured_stores[6],
             measured_stores[7]);
    $display("FIGURE stores_per_cycle %0.4f", real'(lowest) / 1000.0);
    $display("FIGURE bank_accesses_per_cycle %0.4f", real'(total) / 1000.0);

    // Phase 3: four tiles and the DMA port on bank 0, each owning its own bytes
    $display("workload: contention phase from cycle %0d", cycle);
    phase_start = cycle;

    // Each DMA write must get its turn at bank 0 among the round-robin grants
    write_cycles_limit = 100;
    write_cycles_worst = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 250; i++) begin
        push_op(k, STORE, 32'(random_range(0, 15) * 64), random64(), 8'(1 << k));
      end
    end
    for (int k = 4; k < 8; k++) begin
      for (int i = 0; i < 200; i++) begin
        push_op(k, LOAD, 32'(random_range(0, 15) * 64), '0, 8'h00, random_range(0, 2));
      end
    end
    while (!cores_idle() || cycle - phase_start < 1100) begin
      if (write_queue.size() == 0 && write_now == null) begin
        dma_write(32'(random_range(0, 15) * 64), random_range(0, 3) == 0 ? 8 : 1, 3, 1, 1'b1, 0, 8'hf0);
      end
      if (read_queue.size() == 0 && read_now == null) begin
        dma_read(32'(random_range(0, 15) * 64), 4, 3, 1, 1);
      end
      @(posedge clk);
    end
    wait_idle();
    write_cycles_limit = 0;
    $display("contention phase took %0d cycles, %0d DMA writes, longest write %0d cycles", cycle - phase_start,
             writes_done, write_cycles_worst);

    // Check the final memory through loads after a flush and through DMA reads
    barrier_all();
    for (int k = 0; k < 8; k++) begin
      push_op(k, FLUSH, '0, region_word('0, '0));
      for (int j = 0; j < 16; j++) begin
        push_op(k, LOAD, 32'(j * 64), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    dma_read(32'h0, 128);
    wait_idle();

    // Phase 4: power virus with region flushes from APB
    $display("workload: power virus from cycle %0d", cycle);
    apb_write(REG_FLUSH_BASE, 32'h0000_7000);
    apb_write(REG_FLUSH_MASK, 32'hffff_f000);
    start_apb_flushes();
    wait_cycles(60);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 1300; i++) begin
        push_op(k, STORE, 32'(((i + 37 * k) % 512) * 64 + k * 8), random64());
      end
    end
    virus_watch = 1'b1;
    wait_cores();
    virus_watch = 1'b0;
    stop_apb_loop();
    apb_wait_flush_done();
    $display("virus: %0d cycles, %0d region flushes started, %0d refused while waiting", virus_last - virus_first,
             apb_flushes, apb_flush_refused);
    if (virus_first < 0 || virus_last - virus_first < 1000) fail("power virus window shorter than 1000 cycles");
    $display("FIGURE virus_start_ns %0.3f", virus_first_ns);
    $display("FIGURE virus_end_ns %0.3f", virus_last_ns);

    // Check the stores of the virus
    barrier_all();
    dma_read(32'h0, 256);
    wait_idle();
  endtask

  // Barriers with a changing mask, release region, release latency
  task automatic test_barrier();
    logic [31:0] data;
    logic [31:0] in_region [8];
    logic [31:0] out_region [8];
    logic [7:0] masks [8] = '{8'hff, 8'h81, 8'h3c, 8'hff, 8'h0f, 8'hf0, 8'h01, 8'hff};
    int waited;
    int spare;
    power_up();
    for (int k = 0; k < 8; k++) begin
      in_region[k] = 32'h1000 + 32'(k * 64);
      out_region[k] = 32'h2000 + 32'(k * 64 + 32);
      dma_write(in_region[k], 1);
      dma_write(out_region[k], 1);
    end
    wait_idle();
    apb_write(REG_BAR_BASE, 32'h0000_1000);
    apb_write(REG_BAR_RMASK, 32'hffff_fc00);
    apb_write(REG_BAR_MASK, 32'h0000_000f);
    apb_check_settings();
    apb_check(REG_STATUS, 32'h00ff_0000, 32'h00ff_ff0f);

    // Round A: cores 0 to 3 take part, tiles 4 to 7 stay idle
    $display("barrier: mask 0f, cores 4 to 7 idle");
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        push_op(k, LOAD, in_region[j]);
        push_op(k, LOAD, out_region[j]);
      end
    end
    wait_cores();
    for (int j = 0; j < 4; j++) begin
      dma_write(out_region[j], 1);
    end
    wait_dma();
    push_op(0, STORE, in_region[0], random64());
    push_op(0, BARRIER, '0);
    push_op(0, LOAD, in_region[1], '0, 8'h00, 0, EXPECT_MISS);
    waited = 0;
    while (!model.barrier_waiting(0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_STATUS, data);
      if (data[0]) break;
    end
    if (!data[0] || data[15:8] != 8'h01) fail($sformatf("STATUS %h after core 0 arrived, expected pending and arrival 01", data));

    // Check that the mask cannot change while the barrier is pending
    apb_write(REG_BAR_MASK, 32'h0000_00ff, 1);
    apb_check(REG_BAR_MASK, 32'h0000_000f);

    // Let a core outside the mask arrive too
    push_op(5, BARRIER, '0);
    waited = 0;
    while (!model.barrier_waiting(5) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    // Check that each port stays closed behind its BARRIER: the load right
    // behind it must see the release invalidation and the other cores' stores
    for (int k = 1; k < 4; k++) begin
      push_op(k, STORE, in_region[k], random64());
      push_op(k, BARRIER, '0);
      push_op(k, LOAD, in_region[(k + 1) % 4], '0, 8'h00, 0, EXPECT_MISS);
    end
    wait_cores();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        push_op(k, LOAD, in_region[j], '0, 8'h00, 0, j == (k + 1) % 4 ? EXPECT_HIT : EXPECT_MISS);
        push_op(k, LOAD, out_region[j], '0, 8'h00, 0, EXPECT_HIT);
      end
    end
    wait_cores();
    apb_check(REG_STATUS, 32'h00ff_0008, 32'h00ff_ff0f);
    apb_check(REG_BAR_COUNT, 32'(model.releases));

    // Round B: every core takes part, cores 4 to 7 arrive late
    $display("barrier: mask ff, cores 4 to 7 late");
    apb_write(REG_BAR_MASK, 32'h0000_00ff);
    for (int k = 0; k < 8; k++) begin
      for (int j = 4; j < 8; j++) begin
        push_op(k, LOAD, in_region[j]);
      end
    end
    wait_cores();
    for (int k = 0; k < 4; k++) begin
      push_op(k, BARRIER, '0);
    end
    for (int k = 4; k < 8; k++) begin
      push_op(k, STORE, in_region[k], random64(), 8'hff, 80);
      push_op(k, BARRIER, '0);
    end
    wait_cores();
    for (int k = 0; k < 8; k++) begin
      for (int j = 4; j < 8; j++) begin
        push_op(k, LOAD, in_region[j], '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    wait_cores();

    // Rounds with drained tiles give the release latency
    $display("barrier: release latency rounds");
    for (int r = 0; r < 8; r++) begin
      apb_write(REG_BAR_MASK, {24'd0, masks[r]});
      if (r == 3) apb_write(REG_BAR_RMASK, 32'h0);
      wait_cycles(50);
      spare = -1;
      for (int k = 0; k < 8; k++) begin
        if (!masks[r][k] && spare < 0 && random_range(0, 1) == 0) spare = k;
      end
      if (spare >= 0) push_op(spare, BARRIER, '0);
      for (int k = 0; k < 8; k++) begin
        if (masks[r][k]) push_op(k, BARRIER, '0, '0, 8'hff, random_range(2, 12));
      end
      wait_cores();
    end
    apb_check(REG_BAR_COUNT, 32'(model.releases));
    apb_check(REG_STATUS, {28'h00ff_000, model.phase, 3'b000}, 32'h00ff_ff0f);
    $display("%0d releases, %0d measured with drained tiles", model.releases, model.measured_releases);
    if (model.measured_releases < 6) fail("fewer than six releases measured");
    $display("FIGURE barrier_release_cycles %0d", model.worst_release_latency);
  endtask

  // APB reads around a core reset
  realtime probe_fall_ns = -1;
  realtime probe_rise_ns = -1;
  bit probe_run = 1'b0;
  bit probe_done = 1'b1;
  int probe_errors_seen = 0;

  task automatic run_reset_probe(logic [31:0] before_reset, logic [31:0] after_reset);
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [11:0] address;
    int count = 0;
    probe_done = 1'b0;
    while (probe_run) begin
      address = (count % 3 == 2) ? REG_ID : REG_WINDOW;
      count++;
      apb_access(1'b0, address, '0, data, error, aborted);
      if (address == REG_ID) begin
        if (error || data !== ID_VALUE) fail($sformatf("ID read during core reset traffic: %h err %b", data, error));
      end else if (probe_fall_ns < 0 || apb_end_ns < probe_fall_ns) begin
        if (error || data !== before_reset) fail($sformatf("WINDOW read before reset: %h err %b", data, error));
      end else if (apb_end_ns <= probe_fall_ns + 30.0) begin
        if (error ? data !== '0 : data !== before_reset) fail($sformatf("WINDOW read at the reset: %h err %b", data, error));
      end else if (probe_rise_ns < 0 || apb_start_ns <= probe_rise_ns) begin
        probe_errors_seen++;
        if (!error || data !== '0) begin
          fail($sformatf("WINDOW read from %0.3f to %0.3f ns, during rst_n: %h err %b, expected pslverr", apb_start_ns,
                         apb_end_ns, data, error));
        end
      end else if (apb_start_ns <= probe_rise_ns + 30.0) begin
        if (data !== '0) fail($sformatf("WINDOW read just after reset: %h err %b", data, error));
      end else begin
        if (error || data !== after_reset) fail($sformatf("WINDOW read after reset: %h err %b", data, error));
      end
    end
    probe_done = 1'b1;
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    scan_shift(1100);
    power_up();
    apb_write(REG_WINDOW, 32'h2);
    apb_write(REG_BAR_MASK, 32'h3c);
    apb_write(REG_BAR_BASE, 32'h0001_0400);
    apb_write(REG_BAR_RMASK, 32'hffff_fe00);
    apb_write(REG_FLUSH_BASE, 32'h0001_0000);
    apb_write(REG_FLUSH_MASK, 32'hffff_8000);
    apb_check_settings();

    // Step the barrier phase to 1, so that the reset must clear it
    barrier_all(8'h3c);
    make_pool(32, 15'h0, 3);
    flush_percent = 2;
    outside_percent = 2;
    start_traffic(8'hff, 1'b1);
    probe_run = 1'b1;
    fork
      run_reset_probe(32'h2, 32'h0);
    join_none
    wait_cycles(300);

    // Assert rst_n alone, with the cores and the DMA engine reset with it
    $display("reset_core: rst_n asserted at cycle %0d", cycle + 1);
    for (int k = 0; k < 8; k++) begin
      core_traffic[k] = 1'b0;
    end
    dma_traffic = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_fall = cycle;
    core_reset_rise = -1;
    core_reset_fall_ns = $realtime;
    probe_fall_ns = $realtime;
    abandon_cores();
    abandon_dma();
    axi_quiet_until = cycle + RESET_ANSWER_CYCLES;
    wait_cycles(70);

    // Offer requests and bursts from the first cycle after reset
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'(k * 96 + 8), '0, 8'h00, 0, EXPECT_MISS);
      push_op(k, STORE, 32'h0001_0000 + 32'(k * 8), random64());
      push_op(k, LOAD, 32'(k * 96 + 8), '0, 8'h00, 0, EXPECT_HIT);
    end
    dma_write(32'h100, 4);
    write_queue[$].early_w = 1'b1;
    dma_read(32'h200, 4);
    @(posedge clk);
    rst_n <= 1'b1;
    core_reset_rise = cycle;
    core_reset_rise_ns = $realtime;
    probe_rise_ns = $realtime;
    core_ready_seen = 1'b0;
    $display("reset_core: rst_n released at cycle %0d", cycle);
    wait_idle();
    wait_cycles(200);
    probe_run = 1'b0;
    wait (probe_done);
    if (probe_errors_seen == 0) fail("no APB access fell inside the core reset");

    // Check the settings over APB
    apb_check_settings();
    apb_check(REG_BAR_COUNT, 32'h0);
    apb_check(REG_STATUS, 32'h0, 32'h0000_ff0f);
    apb_check(REG_BIST_STATUS, 32'h0);
    apb_check(REG_BIST_FAIL, 32'h0);

    // Resume traffic in the reset window
    start_traffic(8'hff, 1'b1);
    wait_cycles(400);
    stop_traffic();
    wait_idle();
    barrier_all();
    dma_read(32'h0, 256);
    wait_idle();

    // Pulse rst_n while idle, then read over APB from the first pclk cycle after it rises
    $display("reset_core: APB read right after rst_n rises");
    apb_write(REG_WINDOW, 32'h7);
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_fall = cycle;
    core_reset_rise = -1;
    wait_cycles(12);
    @(posedge clk);
    rst_n <= 1'b1;
    core_reset_rise = cycle;
    core_ready_seen = 1'b0;
    apb_check(REG_WINDOW, 32'h0);
    apb_check_settings();
  endtask

  // Pulse presetn alone at the chosen moment
  task automatic apb_reset_pulse(int cycles);
    longint accepted [8];
    for (int k = 0; k < 8; k++) begin
      accepted[k] = accepted_total[k];
    end
    presetn = 1'b0;
    apb_reset_fall = pcycle;
    apb_reset_rise = -1;
    repeat (cycles) @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    apb_reset_rise = pcycle;
    for (int k = 0; k < 8; k++) begin
      if (core_traffic[k] && accepted_total[k] == accepted[k]) begin
        fail($sformatf("core %0d accepted nothing while presetn was asserted", k));
      end
    end
  endtask

  task automatic interrupt_apb_access();
    int waited = 0;
    while (apb_penable !== 1'b1 && waited < 100) begin
      @(posedge pclk);
      waited++;
    end
    #3.7;
    if (!(apb_psel && apb_penable && apb_pready !== 1'b1)) fail("APB access ended before presetn could interrupt it");
  endtask

  // APB reset alone in mid-traffic and in mid-access
  task automatic test_reset_apb();
    logic [31:0] data;
    power_up();
    apb_write(REG_WINDOW, 32'h3);
    apb_write(REG_BAR_MASK, 32'h5a);
    apb_write(REG_BAR_BASE, 32'h0001_8000);
    apb_write(REG_BAR_RMASK, 32'hffff_f000);
    apb_write(REG_FLUSH_BASE, 32'h0001_8800);
    apb_write(REG_FLUSH_MASK, 32'hffff_ff00);
    make_pool(32, 15'h0, 3);
    flush_percent = 2;
    outside_percent = 2;
    start_traffic(8'hff, 1'b1);
    wait_cycles(100);

    // Reset in the middle of a read, then a read from the first pclk cycle after presetn rises
    $display("reset_apb: presetn during a read");
    fork
      apb_read(REG_BAR_MASK, data, APB_EITHER);
    join_none
    interrupt_apb_access();
    apb_reset_pulse(5);
    apb_check(REG_WINDOW, 32'h3);

    // Reset in the middle of a write; either value may stand
    $display("reset_apb: presetn during a write");
    fork
      apb_write(REG_BAR_BASE, 32'h0001_8400, APB_EITHER);
    join_none
    interrupt_apb_access();
    apb_reset_pulse(4);
    apb_read(REG_BAR_BASE, data);
    if (data != 32'h0001_8000 && data != 32'h0001_8400) fail($sformatf("BAR_BASE %h after an interrupted write", data));
    model.barrier_base = data[31:5];

    // Reset in the middle of a region flush command; the port must not hang
    $display("reset_apb: presetn during a FLUSH_CMD write");
    fork
      apb_write(REG_FLUSH_CMD, 32'h1, APB_EITHER);
    join_none
    interrupt_apb_access();
    apb_reset_pulse(4);
    apb_wait_flush_done();
    apb_write(REG_FLUSH_CMD, 32'h1);
    apb_wait_flush_done();

    // Reset while idle, then an access in the first cycle
    wait_cycles(20);
    @(posedge pclk);
    #1.3;
    apb_reset_pulse(4);
    apb_check(REG_BAR_MASK, 32'h5a);
    apb_check_settings();

    // Check that the barrier still works with the kept mask
    stop_traffic();
    wait_idle();
    barrier_all(8'h5a);
    apb_check(REG_BAR_COUNT, 32'h1);
    dma_read(32'h0001_8000, 128);
    wait_idle();
  endtask

  // Drop rst_n alone now, with the cores and the DMA engine reset with it
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_reset_fall = cycle;
    core_reset_rise = -1;
    core_reset_fall_ns = $realtime;
    abandon_cores();
    abandon_dma();
    axi_quiet_until = cycle + RESET_ANSWER_CYCLES;
  endfunction

  // Release rst_n at the next clk edge
  task automatic release_core_reset();
    @(posedge clk);
    rst_n <= 1'b1;
    core_reset_rise = cycle;
    core_reset_rise_ns = $realtime;
    core_ready_seen = 1'b0;
  endtask

  // Take the time through a variable: Verilator 5.046 gives $realtime in whole
  // ns inside an expression of a function
  function automatic longint time_ps();
    realtime now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // First clk edge strictly after a time, from a known edge and the period
  function automatic longint edge_after(longint at_ps, longint known_ps, longint period_ps);
    return known_ps + ((at_ps - known_ps) / period_ps + 1) * period_ps;
  endfunction

  // Reads of a clk-domain register across a fall of rst_n alone
  // The bench predicts both clk-side edges from the pins. The slave registers
  // the request at the pclk edge that ends the setup phase, and the register
  // file acts on it at the third clk edge after that edge (two synchronizer
  // stages, then the acknowledge). A fall of rst_n reaches the register file at
  // the fourth clk edge after the fall (two synchronizer stages and the
  // register file's own reset register). A read acted on before that edge must
  // return its value from before the reset, and any other read must fail.
  task automatic test_reset_crossing();
    longint period_ps;
    longint pclk_ps;
    longint known_ps;
    longint setup_ps;
    longint act_ps;
    longint offset_ps;
    longint fall_ps;
    longint reset_ps;
    longint taken_ps;
    longint end_ps;
    longint latest_ps = -1;
    longint latest_offset_ps = 0;
    longint bound_ps;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit acted;
    int points = 0;
    int kept = 0;
    int refused = 0;
    int wrong = 0;
    int late = 0;
    power_up();

    // Measure the clk period from two edges
    @(posedge clk);
    known_ps = time_ps();
    @(posedge clk);
    period_ps = time_ps() - known_ps;
    known_ps = time_ps();
    pclk_ps = longint'(pclk_period_ns * 1000.0);
    bound_ps = 3 * period_ps + 4 * pclk_ps;
    $display("reset_crossing: clk period %0d ps, pclk period %0d ps", period_ps, pclk_ps);

    // Step the fall by half a clk cycle, from 4.75 clk cycles before the act to
    // 3 pclk cycles and 1 clk cycle after it
    offset_ps = -5 * period_ps + period_ps / 4;
    while (offset_ps <= 3 * pclk_ps + period_ps) begin
      value = {24'd0, 8'(points * 37 + 1)};
      if (value[7:0] == 8'hff) value = 32'h5a;
      apb_write(REG_BAR_MASK, value);
      fork
        apb_access(1'b0, REG_BAR_MASK, '0, data, error, aborted);
        begin
          @(posedge pclk);
          setup_ps = time_ps();
          act_ps = edge_after(setup_ps + pclk_ps, known_ps, period_ps) + 2 * period_ps;
          fall_ps = act_ps + offset_ps;
          #((fall_ps - setup_ps) / 1000.0);
          assert_core_reset();
          fall_ps = time_ps();
        end
      join
      reset_ps = edge_after(fall_ps, known_ps, period_ps) + 3 * period_ps;
      end_ps = longint'(apb_end_ns * 1000.0);
      taken_ps = end_ps - pclk_ps;
      acted = act_ps < reset_ps;
      if (aborted) fail("reset_crossing: the read was dropped");

      // Judge the outcome against the edge order
      if (acted && (error || data !== value)) begin
        fail($sformatf("reset_crossing: BAR_MASK read acted at %0.3f ns, before rst_n reached the clk side at %0.3f ns, returned %h err %b, expected %h", act_ps / 1000.0,
                       reset_ps / 1000.0, data, error, value));
        wrong++;
      end else if (!acted && (!error || data !== '0)) begin
        fail($sformatf("reset_crossing: BAR_MASK read with rst_n at the clk side from %0.3f ns, before the act at %0.3f ns, returned %h err %b, expected pslverr", reset_ps / 1000.0,
                       act_ps / 1000.0, data, error));
        wrong++;
      end
      if (!error && end_ps - fall_ps > latest_ps) begin
        latest_ps = end_ps - fall_ps;
        latest_offset_ps = offset_ps;
      end
      if (!error && end_ps - fall_ps > bound_ps) late++;
      if (error) refused++;
      else kept++;
      $display("reset_crossing: fall %7.3f ns from the act (%6.2f clk): reset edge %8.3f ns, taken %8.3f ns (%8.3f), %s, %h, ended %7.3f ns after the fall",
               offset_ps / 1000.0, real'(offset_ps) / real'(period_ps), reset_ps / 1000.0, taken_ps / 1000.0,
               (reset_ps - taken_ps) / 1000.0, error ? "pslverr" : "value  ", data, (end_ps - fall_ps) / 1000.0);
      points++;

      // Hold the reset for at least 8 cycles, then let both sides leave it
      while (cycle < core_reset_fall + 8) @(posedge clk);
      release_core_reset();
      repeat (2) @(posedge pclk);
      offset_ps += period_ps / 2;
    end
    if (late > 0) begin
      fail($sformatf("reset_crossing: %0d reads ended without error more than 3 clk and 4 pclk cycles (%0.3f ns) after rst_n fell",
                     late, bound_ps / 1000.0));
    end
    if (kept == 0 || refused == 0) fail("reset_crossing: the sweep did not reach both outcomes");
    $display("reset_crossing: %0d reads, %0d returned their value, %0d failed with pslverr, %0d judged wrong", points, kept,
             refused, wrong);
    $display("reset_crossing: latest read without error ended %0.3f ns after rst_n fell (%0.2f pclk, %0.2f clk cycles), with the fall %0.3f ns from the act",
             latest_ps / 1000.0, real'(latest_ps) / real'(pclk_ps), real'(latest_ps) / real'(period_ps),
             latest_offset_ps / 1000.0);

    // Check the settings and a barrier after the last pulse
    apb_check_settings();
    barrier_all();
    apb_check(REG_BAR_COUNT, 32'h1);
  endtask

  // BIST during traffic and during an open write burst
  task automatic test_bist();
    logic [31:0] data;
    axi_burst held;
    int waited;
    power_up();
    dma_write(32'h0, 256);
    wait_dma();

    // Empty participation mask: a region flush completes and nothing is released
    $display("bist: region flush with an empty participation mask");
    apb_write(REG_BAR_MASK, 32'h0);
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        push_op(k, LOAD, 32'h4000 + 32'(k * 1024 + l * 32));
        push_op(k, LOAD, 32'h0100 + 32'(k * 1024 + l * 32));
      end
    end
    wait_cores();
    apb_write(REG_FLUSH_BASE, 32'h0000_4000);
    apb_write(REG_FLUSH_MASK, 32'hffff_c000);
    apb_write(REG_FLUSH_CMD, 32'h1);
    apb_wait_flush_done();
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        push_op(k, LOAD, 32'h4000 + 32'(k * 1024 + l * 32 + 8), '0, 8'h00, 0, EXPECT_MISS);
        push_op(k, LOAD, 32'h0100 + 32'(k * 1024 + l * 32 + 8), '0, 8'h00, 0, EXPECT_HIT);
      end
    end
    wait_cores();
    apb_check(REG_BAR_COUNT, 32'h0);
    apb_check(REG_STATUS, 32'h0, 32'h0000_ff03);

    // A BARRIER sent with the mask at 0 waits for the first release after the mask is set
    push_op(6, BARRIER, '0);
    wait_cycles(100);
    if (!model.barrier_waiting(6)) fail("BARRIER of core 6 not accepted or answered with an empty mask");
    apb_check(REG_STATUS, 32'h0000_4000, 32'h0000_ff03);
    apb_check(REG_BAR_COUNT, 32'h0);
    apb_write(REG_BAR_MASK, 32'h01);
    push_op(0, BARRIER, '0);
    wait_cores();
    apb_check(REG_BAR_COUNT, 32'h1);
    apb_write(REG_BAR_MASK, 32'h0);

    // Warm lines for the BIST's invalidate-all
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        push_op(k, LOAD, 32'h4000 + 32'(k * 1024 + l * 32));
      end
    end
    wait_cores();
    make_pool(64, 15'h0, 1);
    start_traffic(8'hff, 1'b1);
    wait_cycles(150);

    // Open a write burst and hold it after three beats
    dma_traffic = 1'b0;
    wait_dma();
    held = new_burst(1'b1, 32'h400, 8, 3, 1);
    fill_burst(held, 1'b1);
    held.pause_after = 3;
    write_queue.push_back(held);
    waited = 0;
    while (!(write_now == held && w_beat == 3) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 500) fail("write burst did not reach its third beat");

    // Start the BIST
    $display("bist: start at cycle %0d", cycle);
    apb_write(REG_BIST_CMD, 32'h1);
    bist_closed_from = apb_end_cycle + 3;
    bist_waiting_reopen = 1'b1;
    for (int k = 0; k < 8; k++) begin
      core_traffic[k] = 1'b0;
    end
    apb_check(REG_STATUS, 32'h4, 32'h4);
    apb_check(REG_BIST_STATUS, 32'h1, 32'h1);
    apb_write(REG_BIST_CMD, 32'h1, 1);

    // Queue a load on every core; each must wait for the end of the run
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'h4200 + 32'(k * 1024), '0, 8'h00, 0, EXPECT_MISS);
    end
    wait_cycles(100);
    if (write_now != held) fail("the held write burst was lost");
    write_pause_released = 1'b1;
    wait_dma();
    $display("bist: held burst finished at cycle %0d", cycle);

    // Wait for the end
    for (int i = 0; i < 300; i++) begin
      apb_read(REG_BIST_STATUS, data);
      if (!data[0]) break;
    end
    $display("bist: BIST_STATUS %h at cycle %0d", data, cycle);
    if (data[2:0] != 3'b010) fail($sformatf("BIST_STATUS %h after the run, expected done without fail", data));
    apb_check(REG_BIST_FAIL, 32'h0);
    apb_check(REG_STATUS, 32'h0, 32'h0000_ff07);
    apb_check(REG_BAR_COUNT, 32'h1);
    waited = 0;
    while (bist_waiting_reopen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (bist_waiting_reopen) fail("ports not reopened after the BIST");
    wait_idle();

    // Check that the L1 lines are invalid and the memory reads 0
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) begin
        push_op(k, LOAD, 32'h4000 + 32'(k * 1024 + l * 32 + 16), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    wait_cores();
    for (int i = 0; i < 16; i++) begin
      dma_read(32'(i * 2048), 256);
    end
    wait_dma(30000);
  endtask

  // BIST with idle ports, its fail map against +bist_expect
  // Faults are forced into the macro models by tb/cms_bist_fault.sv, which
  // only the fault runs of scripts/bist_faults.py compile.
  task automatic test_bist_fault();
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] fail_map;
    int waited;
    expected = '0;
    void'($value$plusargs("bist_expect=%h", expected));
    power_up();

    // Start the BIST
    $display("bist_fault: start at cycle %0d, BIST_FAIL expected %h", cycle, expected);
    apb_write(REG_BIST_CMD, 32'h1);
    bist_closed_from = apb_end_cycle + 3;
    bist_waiting_reopen = 1'b1;

    // Wait for the end
    for (int i = 0; i < 300; i++) begin
      apb_read(REG_BIST_STATUS, status);
      if (!status[0]) break;
    end
    apb_read(REG_BIST_FAIL, fail_map);
    $display("bist_fault: BIST_STATUS %h BIST_FAIL %h expected %h at cycle %0d", status, fail_map, expected, cycle);

    // Check the status against the expected map
    if (status[2:0] != {expected != 0, 2'b10}) begin
      fail($sformatf("BIST_STATUS %h, expected done with fail %0d", status, expected != 0));
    end
    if (fail_map != expected) fail($sformatf("BIST_FAIL %h, expected %h", fail_map, expected));
    waited = 0;
    while (bist_waiting_reopen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (bist_waiting_reopen) fail("ports not reopened after the BIST");
  endtask

  // Flushes: local against broadcast, regions, refill races, window
  // One line of the address-bit checks: way picks address bit 14
  function automatic logic [31:0] bit_line(int set, int way);
    return window_address(15'(way * 32'h4000 + set * 32));
  endfunction

  // A miss on core 6 looked up one cycle before, in or one cycle after the
  // cycle in which a broadcast invalidation of every line is applied. Core 5
  // streams hits on a held line as the probe of that cycle. A calibrating
  // round loads nothing on core 6 and measures the cycle of application from
  // the reference: the BARRIER's acceptance, or two cycles after the pclk edge
  // at which the APB slave takes the write.
  bit invalidation_write_done = 1'b0;

  task automatic miss_at_invalidation(int source, int offset, bit calibrate, int line, inout int delay);
    string names [3] = '{"barrier release", "FLUSH_CMD region flush", "WINDOW invalidate-all"};
    logic [31:0] held;
    logic [31:0] missed;
    longint reference;
    longint lookup;
    longint applied;
    int latency;
    held = window_address(15'h3800);
    missed = window_address(15'(32'h2000 + line * 32));

    // Hold the probe line in core 5, then stream loads of it
    push_op(5, LOAD, held);
    wait_cores();
    apply_probe_core = 5;
    apply_probe_miss = -1;
    for (int i = 0; i < 48; i++) begin
      push_op(5, LOAD, held);
    end

    // Start the invalidation and place the miss
    if (source == 0) begin
      push_op(0, BARRIER, '0);
      reference = cycle + 2;
      if (!calibrate) push_op(6, LOAD, missed, '0, 8'h00, delay - 1 + offset);
    end else begin
      invalidation_write_done = 1'b0;
      fork
        begin
          if (source == 1) apb_write(REG_FLUSH_CMD, 32'h1);
          else apb_write(REG_WINDOW, {15'd0, model.window_base});
          invalidation_write_done = 1'b1;
        end
      join_none
      @(posedge pclk);
      @(posedge pclk);
      reference = cycle + 2;
      if (!calibrate) push_op(6, LOAD, missed, '0, 8'h00, delay - 1 + offset);
      wait (invalidation_write_done);
      if (source == 1) apb_wait_flush_done();
    end
    wait_cores();
    applied = apply_probe_miss;
    apply_probe_core = -1;
    if (applied < 0) begin
      fail($sformatf("flush: the probe on core 5 saw no miss from the %s", names[source]));
      return;
    end
    if (source == 0 && applied != model.release_first_answer - 1) begin
      fail($sformatf("flush: the release was applied in cycle %0d by the probe, and answered in cycle %0d", applied,
                     model.release_first_answer));
    end
    if (calibrate) begin
      delay = int'(applied - reference);
      $display("flush: %s applied %0d cycles after its reference", names[source], delay);
      if (delay < 2) fail($sformatf("flush: %s applied too early to place a miss before it", names[source]));
      return;
    end

    // Check that the lookup fell where it was placed
    lookup = last_load_accept[6] + 1;
    latency = int'(last_load_response[6] - last_load_accept[6]);
    if (lookup - applied != offset) begin
      fail($sformatf("flush: core 6 looked up line %h in cycle %0d, %0d from the %s applied in cycle %0d, expected %0d",
                     missed, lookup, lookup - applied, names[source], applied, offset));
    end
    if (latency == 3) fail($sformatf("flush: core 6 LOAD %h hit on a line that it had not loaded", missed));

    // Load another word of the line; it must miss unless the lookup came after the clear
    push_op(6, LOAD, missed + 32'h8, '0, 8'h00, 0, offset > 0 ? EXPECT_HIT : EXPECT_MISS);
    wait_cores();
    latency = int'(last_load_response[6] - last_load_accept[6]);
    $display("flush: core 6 miss looked up in cycle %0d, %0d from the %s, next load of the line latency %0d", lookup,
             offset, names[source], latency);
    if (offset <= 0 && latency == 3) begin
      fail($sformatf("flush: core 6 LOAD %h hit after a miss looked up %0d cycles from the %s", missed + 32'h8, offset,
                     names[source]));
    end
  endtask

  task automatic test_flush();
    logic [31:0] lines [16];
    logic [31:0] flipped [8];
    int spread_sets [8] = '{0, 5, 10, 15, 20, 25, 30, 19};
    int tile_races [8];
    int racer;
    longint accepted;
    longint answered;
    longint released;
    int expect_hit;
    int apply_delay = 0;
    logic [31:0] bases [5] = '{32'h0800, 32'h08bf, 32'h0, 32'h20, 32'h1800};
    logic [31:0] masks [5] = '{32'hffff_ff00, 32'hffff_ffe0, 32'h0, 32'h20, 32'hffff_f800};
    power_up();
    for (int i = 0; i < 16; i++) begin
      lines[i] = 32'h0800 + 32'(i * 32);
    end
    dma_write(32'h0, 256);
    dma_write(32'h800, 256);
    dma_write(32'h3000, 8);
    wait_dma();

    // Local FLUSH beside broadcast region flushes, then a load of the line
    $display("flush: local FLUSH beside APB region flushes");
    apb_write(REG_FLUSH_BASE, 32'h0000_4000);
    apb_write(REG_FLUSH_MASK, 32'hffff_c000);
    start_apb_flushes();
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'(k * 256 + 32'h100));
    end
    for (int it = 0; it < 40; it++) begin
      for (int k = 0; k < 8; k++) begin
        push_op(k, FLUSH, '0, region_word(32'(k * 256 + 32'h100), 32'hffff_ffe0), 8'hff, random_range(0, 9));
        push_op(k, LOAD, 32'(k * 256 + 32'h100), '0, 8'h00, 0, EXPECT_MISS);
      end
      if (it % 8 == 7) begin
        for (int k = 0; k < 8; k++) begin
          dma_write(32'(k * 256 + 32'h100), 1);
        end
      end
      wait_cores();
    end
    stop_apb_loop();
    apb_wait_flush_done();
    $display("flush: %0d region flushes started, %0d refused", apb_flushes, apb_flush_refused);
    wait_idle();

    // Local FLUSH regions and masks
    $display("flush: FLUSH regions");
    for (int v = 0; v < 5; v++) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 16; i++) begin
          push_op(k, LOAD, lines[i]);
        end
      end
      wait_cores();
      dma_write(32'h800, 64);
      wait_dma();
      for (int k = 0; k < 4; k++) begin
        push_op(k, FLUSH, '0, region_word(bases[v], masks[v]));
        for (int i = 0; i < 16; i++) begin
          expect_hit = ((lines[i] & masks[v] & 32'hffff_ffe0) == (bases[v] & masks[v] & 32'hffff_ffe0)) ? EXPECT_MISS
                                                                                                        : EXPECT_HIT;
          push_op(k, LOAD, lines[i], '0, 8'h00, 0, expect_hit);
        end
      end
      wait_cores();
    end

    // Misses looked up in the cycle in which a broadcast invalidation is applied
    $display("flush: misses looked up as a broadcast invalidation is applied");
    apb_write(REG_BAR_MASK, 32'h01);
    apb_write(REG_BAR_BASE, 32'h0);
    apb_write(REG_BAR_RMASK, 32'h0);
    apb_write(REG_FLUSH_BASE, 32'h0);
    apb_write(REG_FLUSH_MASK, 32'h0);
    for (int source = 0; source < 3; source++) begin
      miss_at_invalidation(source, 0, 1'b1, 0, apply_delay);
      for (int offset = -1; offset <= 1; offset++) begin
        miss_at_invalidation(source, offset, 1'b0, source * 3 + offset + 1, apply_delay);
      end
    end
    apb_write(REG_BAR_MASK, 32'hff);

    // Refill in flight against a release that invalidates its line, on every
    // tile in turn, in a window whose base sets high address bits
    $display("flush: refills racing a release");
    apb_write(REG_WINDOW, 32'h0001_5a5a);
    apb_write(REG_BAR_BASE, window_address(15'h3000));
    apb_write(REG_BAR_RMASK, 32'hffff_ffe0);
    for (int k = 0; k < 8; k++) begin
      tile_races[k] = 0;
    end
    for (int d = 0; d < 64; d++) begin
      racer = d % 8;
      apb_write(REG_BAR_MASK, {24'd0, ~(8'd1 << racer)});
      push_op(racer, FLUSH, '0, region_word(window_address(15'h3000), 32'hffff_ffe0));
      push_op((racer + 1) % 8, STORE, window_address(15'h3000), random64());
      wait_cores();
      wait_cycles(45);
      for (int k = 0; k < 8; k++) begin
        if (k != racer) push_op(k, BARRIER, '0);
      end
      push_op(racer, LOAD, window_address(15'h3000), '0, 8'h00, 2 + (d / 8) * 2);
      wait_cores();
      accepted = last_load_accept[racer];
      answered = last_load_response[racer];
      released = model.release_first_answer - 1;
      if (accepted < released && answered >= released) tile_races[racer]++;
      push_op(racer, LOAD, window_address(15'h3000));
      wait_cores();
    end
    $display("flush: refills in flight at the release, per tile %0d %0d %0d %0d %0d %0d %0d %0d", tile_races[0],
             tile_races[1], tile_races[2], tile_races[3], tile_races[4], tile_races[5], tile_races[6], tile_races[7]);
    for (int k = 0; k < 8; k++) begin
      if (tile_races[k] == 0) fail($sformatf("no refill raced a release in tile %0d", k));
    end
    apb_write(REG_BAR_MASK, 32'hff);

    // Check each address bit of the region compare: fill both ways of every
    // set, then flush lines of spread sets with one address bit flipped. The
    // replacement pointer ignores valid bits, so a set is refilled twice over
    // to hold both lines again.
    $display("flush: region compare, one address bit at a time");
    for (int k = 0; k < 8; k++) begin
      for (int set = 0; set < 32; set++) begin
        for (int i = 0; i < 4; i++) begin
          push_op(k, LOAD, bit_line(set, i % 2));
        end
      end
    end
    wait_cores();
    for (int b = 5; b < 32; b++) begin
      for (int g = 0; g < 8; g++) begin
        flipped[g] = bit_line(spread_sets[g], b % 2) ^ (32'd1 << b);
      end
      for (int k = 0; k < 8; k++) begin
        for (int g = 0; g < 8; g++) begin
          push_op(k, FLUSH, '0, region_word(flipped[g], 32'hffff_ffe0));
        end

        // Load the lines that must still hit, then the flushed ones
        for (int pass = 0; pass < 2; pass++) begin
          for (int set = 0; set < 32; set++) begin
            for (int way = 0; way < 2; way++) begin
              expect_hit = EXPECT_HIT;
              for (int g = 0; g < 8; g++) begin
                if (bit_line(set, way) >> 5 == flipped[g] >> 5) expect_hit = EXPECT_MISS;
              end
              if ((expect_hit == EXPECT_HIT) == (pass == 0)) push_op(k, LOAD, bit_line(set, way), '0, 8'h00, 0, expect_hit);
            end
          end
        end

        // Refill both ways of the sets that lost a line
        for (int g = 0; g < 8; g++) begin
          for (int i = 0; i < 4; i++) begin
            push_op(k, LOAD, bit_line(int'(flipped[g][9:5]), i % 2));
          end
        end
      end
      wait_cores();
    end

    // Flush every line with a region base of all ones, from APB and locally
    apb_write(REG_FLUSH_BASE, 32'hffff_ffe0);
    apb_write(REG_FLUSH_MASK, 32'h0);
    apb_write(REG_FLUSH_CMD, 32'h1);
    apb_wait_flush_done();
    wait_cycles(3);
    for (int k = 0; k < 8; k++) begin
      for (int set = 0; set < 32; set++) begin
        push_op(k, LOAD, bit_line(set, set % 2), '0, 8'h00, 0, EXPECT_MISS);
      end
      push_op(k, FLUSH, '0, region_word(32'hffff_ffe0, 32'h0));
      for (int set = 0; set < 32; set++) begin
        push_op(k, LOAD, bit_line(set, set % 2), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    wait_cores();
    apb_write(REG_WINDOW, 32'h0);

    // Window base writes and out-of-window errors
    $display("flush: window base");
    for (int k = 0; k < 4; k++) begin
      push_op(k, LOAD, 32'(k * 64));
    end
    wait_cores();
    apb_write(REG_WINDOW, 32'h5);
    push_op(0, LOAD, 32'h0);
    push_op(0, STORE, 32'h8, random64());
    push_op(0, LOAD, 32'h0002_8000, '0, 8'h00, 0, EXPECT_MISS);
    dma_write(32'h0, 1);
    dma_read(32'h0, 2);
    dma_write(32'h0002_8000, 4);
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      push_op(k, LOAD, 32'h0002_8000 + 32'(k * 64));
    end
    wait_cores();
    dma_write(32'h0002_8000, 32);
    wait_dma();
    apb_write(REG_WINDOW, 32'h5);
    for (int k = 0; k < 4; k++) begin
      push_op(k, LOAD, 32'h0002_8000 + 32'(k * 64), '0, 8'h00, 0, EXPECT_MISS);
    end
    wait_cores();
    apb_write(REG_WINDOW, 32'h0);
    push_op(1, LOAD, 32'h0002_8000);
    push_op(1, STORE, 32'h0002_8000, random64());
    wait_cores();
    apb_check(REG_WINDOW, 32'h0);

    // Region flush from APB
    $display("flush: APB region flush");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        push_op(k, LOAD, lines[i]);
      end
    end
    wait_cores();
    dma_write(32'h800, 64);
    wait_dma();
    apb_write(REG_FLUSH_BASE, 32'h0900);
    apb_write(REG_FLUSH_MASK, 32'hffff_ff00);
    apb_write(REG_FLUSH_CMD, 32'h1);
    apb_wait_flush_done();
    wait_cycles(3);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        push_op(k, LOAD, lines[i], '0, 8'h00, 0, i >= 8 ? EXPECT_MISS : EXPECT_HIT);
      end
    end
    wait_cores();
    apb_check(REG_FLUSH_CMD, 32'h0);
    apb_check(REG_BIST_CMD, 32'h0);
  endtask

  // Fit an INCR burst inside one 4 KB page
  function automatic logic [31:0] page_safe(logic [31:0] address, int length, int size);
    int bytes = length << size;
    if (int'(address[11:0]) + bytes > 4096) address[11:0] = 12'(4096 - bytes);
    return (address >> size) << size;
  endfunction

  // DMA bursts of every kind
  task automatic test_dma();
    int lengths [7] = '{1, 2, 3, 4, 5, 8, 16};
    logic [31:0] address;
    power_up();
    bready_mode = 1;

    // INCR of every size, aligned and not
    $display("dma: INCR bursts");
    for (int size = 0; size < 4; size++) begin
      for (int i = 0; i < 7; i++) begin
        address = page_safe(32'(random_range(0, 32767)), lengths[i], size);
        if (i % 2 == 1) address = address + 32'(random_range(0, (1 << size) - 1));
        dma_write(address, lengths[i], size, 1, 1'b0, random_range(0, 1));
        if (i % 2 == 0) wait_dma();
        dma_read(address, lengths[i], size, 1, random_range(0, 2));
      end
    end
    wait_dma();

    // WRAP of every size and length
    $display("dma: WRAP bursts");
    for (int size = 0; size < 4; size++) begin
      for (int l = 1; l < 5; l++) begin
        address = (32'(random_range(0, 32767)) >> size) << size;
        dma_write(address, 1 << l, size, 2, 1'b0, 1);
        wait_dma();
        dma_read(address, 1 << l, size, 2, random_range(0, 1));
        dma_read(address & ~32'h7f, 16, 3, 1);
      end
    end
    wait_dma();

    // Long bursts, with rready held low for long stretches
    $display("dma: long bursts");
    dma_write(32'h2000, 256, 3, 1, 1'b1, 1);
    wait_dma();
    dma_read(32'h2000, 256, 3, 1, 1);
    dma_read(32'h2400, 40, 3, 1, 2);
    dma_write(32'h2400, 40, 3, 1, 1'b0, 0);
    wait_dma();
    dma_read(32'h2400, 40, 3, 1, 2);
    wait_dma();

    // Error bursts
    $display("dma: FIXED, oversized and out-of-window bursts");
    dma_write(32'h100, 4, 3, 0);
    dma_read(32'h100, 4, 3, 0);
    wait_dma();
    dma_read(32'h100, 4);
    dma_write(32'h200, 2, 4, 1);
    dma_read(32'h200, 2, 4, 1);
    wait_dma();
    dma_read(32'h200, 4);
    dma_write(32'h8000, 4);
    dma_read(32'h8000, 4);
    dma_write(32'hffff_f000, 2);
    dma_read(32'hffff_f008, 2, 3, 2);
    wait_dma();
    if (slverr_beats < 24) fail($sformatf("only %0d SLVERR beats seen", slverr_beats));

    // Writes and reads together, then the cores see the DMA data
    $display("dma: mixed traffic");
    make_pool(16, 15'h3000, 2);
    for (int i = 0; i < 60; i++) begin
      push_random_burst(1'b1);
      push_random_burst(1'b0);
      wait_dma();
    end
    bready_mode = 0;
    for (int k = 0; k < 8; k++) begin
      push_op(k, FLUSH, '0, region_word('0, '0));
      for (int i = 0; i < 8; i++) begin
        push_op(k, LOAD, window_address(pool_word()));
      end
    end
    wait_idle();
  endtask

  // Time one read burst with axi_rready held high
  real dma_read_rate = -1.0;
  int dma_first_beat = -1;

  task automatic timed_read(logic [31:0] address, int length, int kind);
    axi_burst burst;
    int cycles;
    int first_beat;
    real rate;
    string name;
    burst = new_burst(1'b0, address, length, 3, kind);
    read_queue.push_back(burst);
    wait_dma();
    cycles = int'(burst.last_beat - burst.first_beat) + 1;
    first_beat = int'(burst.first_beat - burst.accepted);
    rate = real'(length) / real'(cycles);
    name = kind == 2 ? "WRAP" : "INCR";
    $display("dma_burst: %s read of %0d beats at %h, first beat %0d cycles after AR, %0d cycles from first beat to last",
             name, length, address, first_beat, cycles);
    if (first_beat != DMA_FIRST_BEAT_CYCLES) begin
      fail($sformatf("first beat of %s read at %h %0d cycles after AR, expected %0d", name, address, first_beat,
                     DMA_FIRST_BEAT_CYCLES));
    end
    if (rate < DMA_READ_BEATS_PER_CYCLE) begin
      fail($sformatf("dma_read_beats_per_cycle %0.4f on %0d beats of %s at %h (%0d cycles from first beat to last), below %0.2f",
                     rate, length, name, address, cycles, DMA_READ_BEATS_PER_CYCLE));
    end
    if (dma_read_rate < 0.0 || rate < dma_read_rate) dma_read_rate = rate;
    if (first_beat > dma_first_beat) dma_first_beat = first_beat;
  endtask

  // DMA read bursts at full rate, and the round trips without contention
  task automatic test_dma_burst();
    int latency;
    power_up();

    // Fill the words that the bursts read
    dma_write(32'h1000, 256);
    dma_write(32'h2000, 256);
    dma_write(32'h2800, 4);
    dma_write(32'h3000, 16);
    wait_dma();

    // Time a load miss alone on each word of a line
    for (int w = 0; w < 4; w++) begin
      push_op(0, LOAD, 32'h1000 + 32'(w * 40), '0, 8'h00, 0, EXPECT_MISS);
      wait_cores();
      latency = int'(last_load_response[0] - last_load_accept[0]);
      $display("dma_burst: load miss on word %0d of its line answered %0d cycles after acceptance", w, latency);
      if (latency != LOAD_MISS_CYCLES + w) begin
        fail($sformatf("load miss on word %0d of its line answered after %0d cycles, expected %0d", w, latency,
                       LOAD_MISS_CYCLES + w));
      end
      if (w == 0) $display("FIGURE load_miss_cycles %0d", latency);
    end

    // Time a single-beat read, INCR bursts of 256 beats from bank 0 and,
    // unaligned, from bank 3, then a WRAP burst
    timed_read(32'h1000, 1, 1);
    timed_read(32'h1000, 256, 1);
    timed_read(32'h201c, 256, 1);
    timed_read(32'h3048, 16, 2);
    $display("FIGURE dma_read_beats_per_cycle %0.4f", dma_read_rate);
    $display("FIGURE dma_read_first_beat_cycles %0d", dma_first_beat);
  endtask

  // APB traffic of the random run
  task automatic run_apb_random();
    logic [31:0] data;
    logic [11:0] registers [8] = '{REG_ID, REG_WINDOW, REG_BAR_MASK, REG_BAR_BASE, REG_BAR_RMASK, REG_FLUSH_BASE,
                                   REG_FLUSH_MASK, REG_BAR_COUNT};
    int pick;
    apb_loop_done = 1'b0;
    while (apb_loop_run) begin
      pick = random_range(0, 9);
      if (pick < 4) begin
        apb_write(REG_FLUSH_CMD, 32'h1, APB_EITHER);
      end else if (pick < 6) begin
        apb_read(REG_STATUS, data);
      end else if (pick < 9) begin
        pick = random_range(0, 6);
        apb_check(registers[pick], pick == 0 ? ID_VALUE : pick == 1 ? {15'd0, model.window_base} :
                  pick == 2 ? {24'd0, model.barrier_mask} : pick == 3 ? {model.barrier_base, 5'd0} :
                  pick == 4 ? {model.barrier_region_mask, 5'd0} : pick == 5 ? {model.flush_base, 5'd0} :
                  {model.flush_mask, 5'd0});
      end else begin
        apb_wait_flush_done();
        apb_write(REG_FLUSH_BASE, window_address(pool_word()));
        apb_write(REG_FLUSH_MASK, random_range(0, 1) == 0 ? 32'hffff_ff00 : 32'hffff_ffe0);
      end
    end
    apb_loop_done = 1'b1;
  endtask

  // Random traffic of every kind
  task automatic test_random();
    logic [7:0] mask;
    int spare;
    power_up();
    apb_write(REG_WINDOW, 32'(random_range(1, 200)));
    make_pool(24, 15'(random_range(0, 255) * 32), random_range(1, 5));
    apb_write(REG_BAR_BASE, window_address(pool[random_range(0, pool.size() - 1)]));
    apb_write(REG_BAR_RMASK, random_range(0, 1) == 0 ? 32'hffff_fc00 : 32'h0);
    apb_write(REG_FLUSH_BASE, window_address(pool_word()));
    apb_write(REG_FLUSH_MASK, 32'hffff_ff00);
    flush_percent = 4;
    outside_percent = 3;
    for (int round = 0; round < 8; round++) begin
      $display("random: round %0d at cycle %0d", round, cycle);
      apb_loop_run = 1'b1;
      fork
        run_apb_random();
      join_none
      #1;
      start_traffic(8'hff, 1'b1);
      wait_cycles(300);
      stop_traffic();
      wait_cores();
      stop_apb_loop();

      // Close the round with a barrier on a random mask
      mask = (random_range(0, 2) == 0) ? 8'hff : 8'(random_range(1, 255));
      apb_write(REG_BAR_MASK, {24'd0, mask});
      spare = -1;
      for (int k = 0; k < 8; k++) begin
        if (!mask[k] && spare < 0 && random_range(0, 1) == 0) spare = k;
      end
      if (spare >= 0) push_op(spare, BARRIER, '0);
      for (int k = 0; k < 8; k++) begin
        if (mask[k]) push_op(k, BARRIER, '0, '0, 8'hff, random_range(1, 20));
      end
      wait_idle();
    end
    apb_write(REG_BAR_MASK, 32'hff);
    apb_wait_flush_done();
    barrier_all();
    for (int k = 0; k < 8; k++) begin
      push_op(k, FLUSH, '0, region_word('0, '0));
      for (int i = 0; i < pool.size(); i += 4) begin
        push_op(k, LOAD, window_address(pool[i]), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    for (int i = 0; i < pool.size(); i += 4) begin
      dma_read(window_address(pool[i]), 4);
    end
    wait_idle();
    apb_check(REG_BAR_COUNT, 32'(model.releases));
  endtask

  // Directed cases: ordering within a core, register errors, review findings
  task automatic test_cases();
    logic [31:0] data;
    power_up();
    dma_write(32'h0, 64);
    wait_dma();

    // Own store then load of the same word, back to back
    $display("cases: store then load of one word");
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'(k * 64));
      push_op(k, STORE, 32'(k * 64), random64());
      push_op(k, LOAD, 32'(k * 64), '0, 8'h00, 0, EXPECT_MISS);
      push_op(k, LOAD, 32'(k * 64), '0, 8'h00, 0, EXPECT_HIT);
    end
    wait_cores();

    // Partial stores that merge in the write buffer, and an empty store
    $display("cases: merging partial stores");
    for (int k = 0; k < 8; k++) begin
      push_op(k, STORE, 32'(k * 64 + 8), random64(), 8'h0f);
      push_op(k, STORE, 32'(k * 64 + 8), random64(), 8'hf0);
      push_op(k, STORE, 32'(k * 64 + 8), random64(), 8'h3c);
      push_op(k, STORE, 32'(k * 64 + 8), random64(), 8'h00);
      push_op(k, LOAD, 32'(k * 64 + 8));
      push_op(k, STORE, 32'(k * 64 + 16), random64(), 8'h81);
      push_op(k, STORE, 32'(k * 64 + 24), random64(), 8'h18);
      push_op(k, LOAD, 32'(k * 64 + 16));
      push_op(k, LOAD, 32'(k * 64 + 24));
    end
    wait_cores();

    // Store to another word of a cached line invalidates the line
    $display("cases: store hit invalidates its line");
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'(k * 64 + 32'h400));
      push_op(k, LOAD, 32'(k * 64 + 32'h400), '0, 8'h00, 0, EXPECT_HIT);
      push_op(k, STORE, 32'(k * 64 + 32'h408), random64(), 8'h01);
      push_op(k, LOAD, 32'(k * 64 + 32'h400), '0, 8'h00, 0, EXPECT_MISS);
    end
    wait_cores();

    // Several cores store to one word; bytes end with one of the last writes
    $display("cases: stores from every core to one word");
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 6; i++) begin
        push_op(k, STORE, 32'h600, random64(), random_range(0, 1) == 0 ? 8'hff : 8'(1 << k));
      end
    end
    wait_cores();
    barrier_all();
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'h600, '0, 8'h00, 0, EXPECT_MISS);
    end
    dma_read(32'h600, 1);
    wait_idle();

    // Out-of-window requests answer in 3 cycles with rsp_err
    $display("cases: outside the window");
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'h0000_8000 + 32'(k * 8));
      push_op(k, STORE, 32'hfff0_0000 + 32'(k * 8), random64());
      push_op(k, LOAD, 32'(k * 8));
    end
    wait_cores();

    // Store outside, then a load inside in the next cycle: the error comes first
    $display("cases: store outside the window, then a load inside");
    for (int k = 0; k < 8; k++) begin
      push_op(k, STORE, 32'h0001_0000 + 32'(k * 8), random64());
      push_op(k, LOAD, 32'(k * 8), '0, 8'h00, 0, EXPECT_HIT);
      push_op(k, STORE, 32'h8000_0040 + 32'(k * 8), random64(), 8'h0f);
      push_op(k, LOAD, 32'h0000_0c00 + 32'(k * 64), '0, 8'h00, 0, EXPECT_MISS);
      push_op(k, STORE, 32'h0000_8000 + 32'(k * 8), random64());
      push_op(k, STORE, 32'(k * 8 + 32'h0c08), random64());
      push_op(k, LOAD, 32'h0000_0c00 + 32'(k * 64), '0, 8'h00, 0, EXPECT_ANY);
    end
    wait_cores();

    // Register errors
    $display("cases: register map errors");
    apb_write(REG_ID, 32'h0, 1);
    apb_write(REG_STATUS, 32'h0, 1);
    apb_write(REG_BIST_STATUS, 32'h0, 1);
    apb_write(REG_BIST_FAIL, 32'h0, 1);
    apb_write(REG_BAR_COUNT, 32'h0, 1);
    apb_read(12'h034, data, 1);
    apb_read(12'hffc, data, 1);
    apb_write(12'h040, 32'hffff_ffff, 1);
    apb_check(REG_ID, ID_VALUE);
    apb_write(REG_WINDOW, 32'hffff_ffff);
    apb_check(REG_WINDOW, 32'h0001_ffff);
    apb_write(REG_WINDOW, 32'h0);
    apb_write(REG_BAR_BASE, 32'hffff_ffff);
    apb_check(REG_BAR_BASE, 32'hffff_ffe0);
    apb_write(REG_BAR_BASE, 32'h0);
    apb_check_settings();

    // Three tiles store back-to-back to bank 0, then a barrier must release
    $display("cases: three tiles storing to one bank");
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 40; i++) begin
        push_op(k, STORE, 32'(i * 64), random64());
      end
      push_op(k, BARRIER, '0);
    end
    for (int k = 3; k < 8; k++) begin
      push_op(k, BARRIER, '0);
    end
    wait_cores();
    for (int k = 3; k < 8; k++) begin
      for (int i = 0; i < 40; i += 3) begin
        push_op(k, LOAD, 32'(i * 64));
      end
    end
    wait_cores();
    model_cases();
    store_cases();
  endtask

  // Keep bank 0 busy from the listed cores, each on its own words
  function automatic void busy_bank0(logic [7:0] cores, int count);
    for (int k = 0; k < 8; k++) begin
      if (cores[k]) begin
        for (int i = 0; i < count; i++) begin
          push_op(k, STORE, 32'h4000 + 32'(k * 1024 + (i % 16) * 64), random64());
        end
      end
    end
  endfunction

  function automatic void check_load_latency(int k, int limit);
    int latency = int'(last_load_response[k] - last_load_accept[k]);
    if (latency > limit) fail($sformatf("core %0d load answered after %0d cycles, limit %0d", k, latency, limit));
  endfunction

  // Watch one core's port while its stores merge into a full write buffer.
  // The last store to a new word is accepted number last_new. From its
  // allocation on, every store merges into a waiting entry, so the buffer can
  // only shrink and the port, once open, must stay open.
  bit merge_port_closed [8];

  task automatic watch_merge_port(int k, longint last_new);
    bit opened = 1'b0;
    while (accepted_total[k] < last_new) begin
      @(posedge clk);
      if (core_offering[k] && core_req_ready[k] !== 1'b1) merge_port_closed[k] = 1'b1;
    end

    // Skip the cycle in which the last new word takes its entry
    @(posedge clk);
    while (core_queue[k].size() > 0 || core_offering[k]) begin
      @(posedge clk);
      if (core_req_ready[k] === 1'b1) begin
        opened = 1'b1;
      end else if (opened) begin
        fail($sformatf("core %0d: port closed again while its stores merged into waiting entries", k));
        break;
      end
    end
  endtask

  // Store hits in every line, refills past other lines' stores, merges
  task automatic store_cases();
    logic [31:0] line_address [2];
    logic [31:0] merge_base;
    longint last_new [8];
    int latency;
    int merge_words = 2 * cms_pkg::WB_ENTRIES + 8;
    int merge_targets = cms_pkg::WB_ENTRIES - 6;

    // Fill both ways of every set, then a store hit must clear each line
    $display("cases: store hits clear every line of both ways");
    for (int k = 0; k < 8; k++) begin
      push_op(k, FLUSH, '0, region_word('0, '0));
      for (int set = 0; set < 32; set++) begin
        for (int way = 0; way < 2; way++) begin
          push_op(k, LOAD, 32'((2 * k + way) * 1024 + set * 32), '0, 8'h00, 0, EXPECT_MISS);
        end
      end
      for (int set = 0; set < 32; set++) begin
        for (int way = 0; way < 2; way++) begin
          push_op(k, STORE, 32'((2 * k + way) * 1024 + set * 32 + 8), random64());
        end
      end

      // Leave 2 cycles before each load, so that none waits behind the miss before it
      for (int set = 0; set < 32; set++) begin
        for (int way = 0; way < 2; way++) begin
          push_op(k, LOAD, 32'((2 * k + way) * 1024 + set * 32), '0, 8'h00, 2, EXPECT_MISS);
        end
      end
    end
    wait_cores();

    // A store to another line just ahead of a miss must not hold back its
    // refill read. One store a round takes the next entry, so the rounds put
    // it in every write-buffer entry. The store goes to banks 4 to 7 and the
    // line to banks 0 to 3, so the miss has no contention.
    $display("cases: misses right behind a store to another line, on every write-buffer entry");
    push_op(0, FLUSH, '0, region_word('0, '0));
    wait_cores();
    for (int i = 0; i < cms_pkg::WB_ENTRIES + 1; i++) begin
      line_address[0] = 32'h1000 + 32'(i * 64);
      line_address[1] = 32'h1820 + 32'(i * 64);
      push_op(0, STORE, line_address[1], random64());
      push_op(0, LOAD, line_address[0], '0, 8'h00, 0, EXPECT_MISS);
      wait_cores();
      latency = int'(last_load_response[0] - last_load_accept[0]);
      if (latency != LOAD_MISS_CYCLES) begin
        fail($sformatf("load miss at %h right behind a store to %h answered after %0d cycles, expected %0d",
                       line_address[0], line_address[1], latency, LOAD_MISS_CYCLES));
      end
    end

    // Every core fills its write buffer with partial stores to new words on
    // bank 0, then stores again to the newest words, which must merge. The
    // oldest 6 words stay out of it, so no target is the entry being sent.
    // Each round takes merge_words entries, 8 more than a multiple of
    // WB_ENTRIES, so the two rounds put the target words in every entry.
    $display("cases: merges into a full write buffer keep the port open");
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 8; k++) begin
        merge_base = 32'(k * merge_words * 64);
        for (int j = 0; j < merge_words; j++) begin
          push_op(k, STORE, merge_base + 32'(j * 64), random64(), 8'h0f);
        end
        for (int pass = 0; pass < 2; pass++) begin
          for (int t = 1; t <= merge_targets; t++) begin
            push_op(k, STORE, merge_base + 32'((merge_words - t) * 64), random64(), 8'h0f);
          end
        end
        merge_port_closed[k] = 1'b0;
        last_new[k] = accepted_total[k] + merge_words;
      end
      for (int k = 0; k < 8; k++) begin
        automatic int core = k;
        automatic longint last = last_new[k];
        fork
          watch_merge_port(core, last);
        join_none
      end
      wait_cores();
      barrier_all();
      for (int k = 0; k < 8; k++) begin
        if (!merge_port_closed[k]) fail($sformatf("core %0d: write buffer never filled in merge round %0d", k, round));
      end
    end
  endtask

  // Counterexamples of the protocol models
  task automatic model_cases();
    logic [31:0] data;
    int count;
    int waited;
    bit mask_failed;
    int outcomes [2] = '{0, 0};
    logic [63:0] merge_data;
    logic [7:0] merge_be;
    logic [7:0] merge_lanes [4] = '{8'h0f, 8'h33, 8'h55, 8'h69};
    int merge_words = 8 + 2 * cms_pkg::WB_ENTRIES;

    // Store hit, then loads of the line
    $display("cases: store hit invalidates, loads right behind");
    push_op(0, LOAD, 32'h0a00);
    push_op(0, STORE, 32'h0a00, 64'hbeef);
    push_op(0, LOAD, 32'h0a00, '0, 8'h00, 0, EXPECT_MISS);
    push_op(0, LOAD, 32'h0a00, '0, 8'h00, 20, EXPECT_HIT);
    wait_cores();

    // Miss behind a store to its line, alone and behind a full write buffer
    $display("cases: miss behind a store to its line");
    push_op(0, STORE, 32'h0b00, 64'h3333);
    push_op(0, LOAD, 32'h0b00);
    wait_cores();
    check_load_latency(0, 200);
    for (int i = 0; i < 31; i++) begin
      push_op(0, STORE, 32'h2000 + 32'(i * 64), random64());
    end
    push_op(0, STORE, 32'h0b00, 64'h3334);
    push_op(0, LOAD, 32'h0b00);
    wait_cores();
    check_load_latency(0, 200);

    // Refill behind deep stores to its line, and merging into the entry being sent, with bank 0 busy
    $display("cases: refill and merges under bank 0 contention");
    busy_bank0(8'hfc, 250);
    for (int i = 0; i < 14; i++) begin
      push_op(0, STORE, 32'h2000 + 32'(i * 64), random64());
    end
    push_op(0, STORE, 32'h0900, 64'h1111);
    push_op(0, STORE, 32'h0908, 64'h2222);
    push_op(0, LOAD, 32'h0900);
    push_op(0, LOAD, 32'h0908);
    for (int i = 0; i < 64; i++) begin
      push_op(0, STORE, 32'h0800, 64'(i + 1) * 64'h0101_0101_0101_0101, i % 3 == 0 ? 8'h0f : i % 3 == 1 ? 8'hf0 : 8'hff);
    end
    push_op(0, LOAD, 32'h0800);
    wait_cores();
    apb_write(REG_BAR_MASK, 32'h01);
    push_op(0, BARRIER, '0);
    wait_cores();
    dma_read(32'h0800, 1);
    wait_dma();

    // Partial store merging into the store just ahead, on every entry of every
    // tile's write buffer, with all tiles on bank 0
    $display("cases: merges into every write-buffer entry");
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 40; i++) begin
        push_op(k, STORE, 32'h2000 + 32'((k * 40 + i) * 64), random64());
        push_op(k, STORE, 32'h2000 + 32'((k * 40 + i) * 64), random64(), i % 2 == 0 ? 8'h0f : 8'h3c);
      end
    end
    wait_cores();
    apb_write(REG_BAR_MASK, 32'hff);

    // Let every tile drain first: the release latency is measured only on
    // barriers that find the tiles drained, and the model judges that by time
    wait_cycles(600);
    barrier_all();
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 40; i++) begin
        push_op(k, LOAD, 32'h2000 + 32'((((k + 1) % 8) * 40 + i) * 64), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    wait_idle();

    // Two partial stores with complementary byte enables merging on every
    // write-buffer entry of every tile, all on bank 0. Eight full stores go
    // first to use up the credits, so that each second store finds its first
    // one still waiting. The first store of the first WB_ENTRIES pairs takes
    // the lanes of merge_lanes and that of the next WB_ENTRIES pairs the other
    // lanes, so every entry sees each lane left out of a merge once. The
    // second store carries the inverse data.
    $display("cases: complementary partial stores merge into every write-buffer entry");
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        push_op(k, STORE, 32'((k * merge_words + i) * 64), random64());
      end
      for (int i = 8; i < merge_words; i++) begin
        merge_data = random64();
        merge_be = (i < 8 + cms_pkg::WB_ENTRIES) ? merge_lanes[k % 4] : ~merge_lanes[k % 4];
        push_op(k, STORE, 32'((k * merge_words + i) * 64), merge_data, merge_be);
        push_op(k, STORE, 32'((k * merge_words + i) * 64), ~merge_data, ~merge_be);
      end
    end
    wait_cores();
    wait_cycles(600);
    barrier_all();
    for (int k = 0; k < 8; k++) begin
      for (int i = 8; i < merge_words; i++) begin
        push_op(k, LOAD, 32'((((k + 1) % 8) * merge_words + i) * 64), '0, 8'h00, 0, EXPECT_MISS);
      end
    end
    wait_idle();

    // Release waits for the last acknowledgment of a slow tile
    $display("cases: release waits for the last acknowledgment");
    apb_write(REG_BAR_MASK, 32'h03);
    push_op(1, LOAD, 32'h0300);
    wait_cores();
    busy_bank0(8'hfc, 200);
    for (int i = 0; i < 6; i++) begin
      dma_write(32'h4000 + 32'(i * 64), 1);
    end
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      push_op(0, STORE, 32'h0300, 64'(i + 1));
    end
    push_op(0, BARRIER, '0);
    push_op(1, BARRIER, '0);
    push_op(1, LOAD, 32'h0300, '0, 8'h00, 0, EXPECT_MISS);
    wait_idle();

    // BAR_MASK writes racing an arrival; either outcome, but one release a round
    $display("cases: BAR_MASK writes racing an arrival");
    for (int d = 0; d < 40; d += 3) begin
      count = model.releases;
      fork
        apb_write(REG_BAR_MASK, 32'h02, APB_EITHER);
      join_none
      #1;
      wait_cycles(d);
      push_op(1, BARRIER, '0);
      wait (model.mask_changing == 1'b0);
      mask_failed = model.barrier_mask != 8'h02;
      outcomes[mask_failed]++;
      if (mask_failed) $display("BAR_MASK write started %0d cycles before the BARRIER: failed", d);
      else $display("BAR_MASK write started %0d cycles before the BARRIER: taken", d);
      apb_check(REG_BAR_MASK, {24'd0, model.barrier_mask});
      for (int i = 0; i < 4; i++) begin
        push_op(0, STORE, 32'h0400, 64'(i + 1));
      end

      // Tile 0 takes part only if the write failed; outside the mask it would
      // wait for a release after its own BARRIER
      if (mask_failed) push_op(0, BARRIER, '0);
      else push_op(1, BARRIER, '0);
      push_op(1, LOAD, 32'h0400);
      wait_cores();
      if (model.releases != count + (mask_failed ? 1 : 2)) begin
        fail($sformatf("round %0d: %0d releases, mask write %s", d, model.releases - count,
                       mask_failed ? "failed" : "taken"));
      end
      apb_write(REG_BAR_MASK, 32'h03);
    end
    apb_check(REG_BAR_COUNT, 32'(model.releases));
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the BAR_MASK sweep did not see both outcomes");

    // Back-to-back barriers, one core late for the second
    $display("cases: back-to-back barriers");
    apb_write(REG_BAR_MASK, 32'hff);
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'h0100);
    end
    wait_cores();
    count = model.releases;
    for (int k = 0; k < 8; k++) begin
      push_op(k, BARRIER, '0);
      push_op(k, BARRIER, '0, '0, 8'hff, k == 7 ? 400 : 0);
    end
    waited = 0;
    while (model.releases == count && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    apb_check(REG_BAR_COUNT, 32'(count + 1));
    apb_check(REG_STATUS, {28'h0, model.phase, 3'b001}, 32'h0000_000b);
    wait_cores();
    apb_check(REG_BAR_COUNT, 32'(count + 2));
    for (int k = 0; k < 8; k++) begin
      push_op(k, LOAD, 32'h0100, '0, 8'h00, 0, EXPECT_MISS);
    end
    wait_cores();
  endtask

  initial begin
    int seed;
    for (int k = 0; k < 8; k++) begin
      core_req_valid[k] = 1'b0;
      core_req_op[k] = '0;
      core_req_addr[k] = '0;
      core_req_wdata[k] = '0;
      core_req_be[k] = '0;
      core_offering[k] = 1'b0;
      core_traffic[k] = 1'b0;
      measured_loads[k] = 0;
      measured_stores[k] = 0;
      measured_hits[k] = 0;
      accepted_total[k] = 0;
      last_load_accept[k] = -1;
      last_load_response[k] = -1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random32());
    $display("test %s, seed %0d, clk period %0.3f ns, pclk period %0.3f ns", test_name, seed, period_ns, pclk_period_ns);

    // Hold the design's assertions off until the power-up reset has acted
    $assertoff;
    case (test_name)
      "workload": test_workload();
      "barrier": test_barrier();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_crossing": test_reset_crossing();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "flush": test_flush();
      "dma": test_dma();
      "dma_burst": test_dma_burst();
      "random": test_random();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #60us;
    fail("watchdog: run exceeded 60 us of simulated time");
    finish_run();
  end

endmodule
