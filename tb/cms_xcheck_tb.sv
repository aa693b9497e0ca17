// Four-state reset check
`timescale 1ns/1ps
module cms_xcheck_tb;

  localparam int TIMEOUT_CYCLES = 500;
  localparam int APB_TIMEOUT_CYCLES = 100;
  localparam int IDLE_CYCLES = 200;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_BARRIER = 2'd3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Core ports
  logic [7:0] req_valid = '0;
  logic [7:0] req_ready;
  logic [1:0] req_op [8];
  logic [31:0] req_addr [8];
  logic [63:0] req_wdata [8];
  logic [7:0] req_be [8];
  logic [7:0] rsp_valid;
  logic [63:0] rsp_data [8];
  logic [7:0] rsp_err;

  // AXI4 port
  logic [3:0] axi_awid = 4'd0;
  logic [31:0] axi_awaddr = 32'd0;
  logic [7:0] axi_awlen = 8'd0;
  logic [2:0] axi_awsize = 3'd3;
  logic [1:0] axi_awburst = 2'd1;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [63:0] axi_wdata = 64'd0;
  logic [7:0] axi_wstrb = 8'd0;
  logic axi_wlast = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [3:0] axi_arid = 4'd0;
  logic [31:0] axi_araddr = 32'd0;
  logic [7:0] axi_arlen = 8'd0;
  logic [2:0] axi_arsize = 3'd3;
  logic [1:0] axi_arburst = 2'd1;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [3:0] axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready = 1'b1;

  // APB port
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  cobar_cms dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_op    (req_op[0]),
    .core0_req_addr  (req_addr[0]),
    .core0_req_wdata (req_wdata[0]),
    .core0_req_be    (req_be[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_data  (rsp_data[0]),
    .core0_rsp_err   (rsp_err[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_op    (req_op[1]),
    .core1_req_addr  (req_addr[1]),
    .core1_req_wdata (req_wdata[1]),
    .core1_req_be    (req_be[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_data  (rsp_data[1]),
    .core1_rsp_err   (rsp_err[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_op    (req_op[2]),
    .core2_req_addr  (req_addr[2]),
    .core2_req_wdata (req_wdata[2]),
    .core2_req_be    (req_be[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_data  (rsp_data[2]),
    .core2_rsp_err   (rsp_err[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_op    (req_op[3]),
    .core3_req_addr  (req_addr[3]),
    .core3_req_wdata (req_wdata[3]),
    .core3_req_be    (req_be[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_data  (rsp_data[3]),
    .core3_rsp_err   (rsp_err[3]),
    .core4_req_valid (req_valid[4]),
    .core4_req_ready (req_ready[4]),
    .core4_req_op    (req_op[4]),
    .core4_req_addr  (req_addr[4]),
    .core4_req_wdata (req_wdata[4]),
    .core4_req_be    (req_be[4]),
    .core4_rsp_valid (rsp_valid[4]),
    .core4_rsp_data  (rsp_data[4]),
    .core4_rsp_err   (rsp_err[4]),
    .core5_req_valid (req_valid[5]),
    .core5_req_ready (req_ready[5]),
    .core5_req_op    (req_op[5]),
    .core5_req_addr  (req_addr[5]),
    .core5_req_wdata (req_wdata[5]),
    .core5_req_be    (req_be[5]),
    .core5_rsp_valid (rsp_valid[5]),
    .core5_rsp_data  (rsp_data[5]),
    .core5_rsp_err   (rsp_err[5]),
    .core6_req_valid (req_valid[6]),
    .core6_req_ready (req_ready[6]),
    .core6_req_op    (req_op[6]),
    .core6_req_addr  (req_addr[6]),
    .core6_req_wdata (req_wdata[6]),
    .core6_req_be    (req_be[6]),
    .core6_rsp_valid (rsp_valid[6]),
    .core6_rsp_data  (rsp_data[6]),
    .core6_rsp_err   (rsp_err[6]),
    .core7_req_valid (req_valid[7]),
    .core7_req_ready (req_ready[7]),
    .core7_req_op    (req_op[7]),
    .core7_req_addr  (req_addr[7]),
    .core7_req_wdata (req_wdata[7]),
    .core7_req_be    (req_be[7]),
    .core7_rsp_valid (rsp_valid[7]),
    .core7_rsp_data  (rsp_data[7]),
    .core7_rsp_err   (rsp_err[7]),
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

  // Run both clocks
  always #0.5555 clk = ~clk;
  always #5.003 pclk = ~pclk;

  // Watch the control outputs
  // Each output is named once, at the first cycle in which it is unknown.
  localparam int CONTROLS = 34;
  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] reported = '0;
  string control_name [CONTROLS];
  logic clk_watch = 1'b0;
  logic pclk_watch = 1'b0;
  integer unknown_count = 0;
  integer failures = 0;
  integer cycle = 0;

  assign control[7:0] = req_ready;
  assign control[15:8] = rsp_valid;
  assign control[23:16] = rsp_err;
  assign control[24] = axi_awready;
  assign control[25] = axi_wready;
  assign control[26] = axi_bvalid;
  assign control[28:27] = axi_bresp;
  assign control[29] = axi_arready;
  assign control[30] = axi_rvalid;
  assign control[31] = axi_rlast;
  assign control[33:32] = axi_rresp;

  initial begin
    for (int k = 0; k < 8; k++) begin
      control_name[k] = $sformatf("core%0d_req_ready", k);
      control_name[8 + k] = $sformatf("core%0d_rsp_valid", k);
      control_name[16 + k] = $sformatf("core%0d_rsp_err", k);
    end
    control_name[24] = "axi_awready";
    control_name[25] = "axi_wready";
    control_name[26] = "axi_bvalid";
    control_name[27] = "axi_bresp[0]";
    control_name[28] = "axi_bresp[1]";
    control_name[29] = "axi_arready";
    control_name[30] = "axi_rvalid";
    control_name[31] = "axi_rlast";
    control_name[32] = "axi_rresp[0]";
    control_name[33] = "axi_rresp[1]";
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (clk_watch) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i]) && !reported[i]) begin
          $display("XCHECK unknown %s at clk cycle %0d", control_name[i], cycle);
          reported[i] = 1'b1;
          unknown_count = unknown_count + 1;
        end
      end
    end
  end

  // Watch the APB outputs on pclk
  // The read data is registered with a reset, so it is watched in every
  // cycle, not only when a read completes.
  logic [2:0] apb_reported = '0;

  always @(negedge pclk) begin
    if (pclk_watch) begin
      if ($isunknown(apb_pready) && !apb_reported[0]) begin
        $display("XCHECK unknown apb_pready at clk cycle %0d", cycle);
        apb_reported[0] = 1'b1;
        unknown_count = unknown_count + 1;
      end
      if ($isunknown(apb_pslverr) && !apb_reported[1]) begin
        $display("XCHECK unknown apb_pslverr at clk cycle %0d", cycle);
        apb_reported[1] = 1'b1;
        unknown_count = unknown_count + 1;
      end
      if ($isunknown(apb_prdata) && !apb_reported[2]) begin
        $display("XCHECK unknown apb_prdata at clk cycle %0d", cycle);
        apb_reported[2] = 1'b1;
        unknown_count = unknown_count + 1;
      end
    end
  end

  // Core request: wait for acceptance, then for the response
  task automatic core_access(input int k, input logic [1:0] op, input logic [31:0] address,
                             input logic [63:0] data, input string label);
    int waited;
    @(posedge clk);
    #0.1;
    req_op[k] = op;
    req_addr[k] = address;
    req_wdata[k] = data;
    req_be[k] = 8'hFF;
    req_valid[k] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[k] !== 1'b1 && waited < TIMEOUT_CYCLES);
    #0.1;
    req_valid[k] = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("XCHECK incomplete: core%0d %s not accepted within %0d cycles", k, label, TIMEOUT_CYCLES);
      failures++;
      return;
    end
    waited = 0;
    while (rsp_valid[k] !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      $display("XCHECK incomplete: core%0d %s not answered within %0d cycles", k, label, TIMEOUT_CYCLES);
      failures++;
    end
  endtask

  // Core traffic: store, miss, hit, flush, barrier, miss
  task automatic core_traffic(input int k);
    logic [31:0] address;
    address = {17'd0, 3'd0, 6'(k), 3'(k), 3'd0};
    core_access(k, OP_STORE, address, {32'hC0DE0000, 24'd0, 8'(k)}, "STORE");
    core_access(k, OP_LOAD, address, 64'd0, "LOAD miss");
    core_access(k, OP_LOAD, address, 64'd0, "LOAD hit");
    core_access(k, OP_FLUSH, 32'd0, 64'd0, "FLUSH");
    core_access(k, OP_BARRIER, 32'd0, 64'd0, "BARRIER");
    core_access(k, OP_LOAD, address, 64'd0, "LOAD after barrier");
  endtask

  // AXI: one write burst and one read burst of two beats, to banks 0 and 1
  task automatic axi_traffic();
    int waited;
    @(posedge clk);
    #0.1;
    axi_awaddr = 32'h0000_0100;
    axi_awlen = 8'd1;
    axi_awvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < TIMEOUT_CYCLES);
    #0.1;
    axi_awvalid = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      axi_wdata = {32'hD0A00000, 32'(beat)};
      axi_wstrb = 8'hFF;
      axi_wlast = beat == 1;
      axi_wvalid = 1'b1;
      do begin
        @(posedge clk);
        waited++;
      end while (axi_wready !== 1'b1 && waited < TIMEOUT_CYCLES);
      #0.1;
    end
    axi_wvalid = 1'b0;
    axi_wlast = 1'b0;
    while (axi_bvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      $display("XCHECK incomplete: AXI write burst not done within %0d cycles", TIMEOUT_CYCLES);
      failures++;
      return;
    end

    axi_araddr = 32'h0000_0100;
    axi_arlen = 8'd1;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
    #0.1;
    axi_arvalid = 1'b0;
    while (!(axi_rvalid === 1'b1 && axi_rlast === 1'b1) && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      $display("XCHECK incomplete: AXI read burst not done within %0d cycles", TIMEOUT_CYCLES);
      failures++;
    end
  endtask

  // APB transfer
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_CYCLES);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waited >= APB_TIMEOUT_CYCLES) begin
      $display("XCHECK incomplete: APB access to 0x%03h not done within %0d pclk cycles", address, APB_TIMEOUT_CYCLES);
      failures++;
    end
  endtask

  initial begin
    for (int k = 0; k < 8; k++) begin
      req_op[k] = OP_LOAD;
      req_addr[k] = '0;
      req_wdata[k] = '0;
      req_be[k] = '0;
    end
    $display("xcheck: watching 35 outputs (%0d bits): core0-7 req_ready, rsp_valid, rsp_err; axi_awready, wready, bvalid, bresp, arready, rvalid, rlast, rresp; apb_pready, apb_pslverr, apb_prdata", CONTROLS + 34);

    // Hold both resets for 20 pclk cycles (about 180 clk cycles) with both clocks running
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      presetn = 1'b1;
      $display("xcheck: no reset applied (bad-input case)");
    end
    repeat (12) @(posedge pclk);

    // Watch the outputs from the last 8 pclk cycles of the reset on
    #0.2;
    clk_watch = 1'b1;
    pclk_watch = 1'b1;
    $display("xcheck: watching from clk cycle %0d, reset still asserted", cycle);
    repeat (8) @(posedge pclk);
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: both resets released at clk cycle %0d", cycle);

    // Stay idle, then run one pass of traffic on every port
    repeat (IDLE_CYCLES) @(posedge clk);
    if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown before traffic, traffic not run", unknown_count);
      $finish;
    end
    $display("xcheck: idle for %0d clk cycles, starting traffic at clk cycle %0d", IDLE_CYCLES, cycle);
    fork
      core_traffic(0);
      core_traffic(1);
      core_traffic(2);
      core_traffic(3);
      core_traffic(4);
      core_traffic(5);
      core_traffic(6);
      core_traffic(7);
      axi_traffic();
      begin
        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b1, 12'h00C, 32'h0000_0000);
        apb_access(1'b0, 12'h020, 32'd0);
      end
    join
    repeat (20) @(posedge clk);
    $display("xcheck: traffic done at clk cycle %0d", cycle);

    if (unknown_count != 0 || failures != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown, %0d transfers incomplete", unknown_count, failures);
    end else begin
      $display("XCHECK PASS: no output unknown from the end of reset through clk cycle %0d", cycle);
    end
    $finish;
  end

endmodule
