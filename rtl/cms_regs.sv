// Register file, clk side
module cms_regs
  import cms_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Handshake with the pclk domain
  input  logic                   access_req,
  input  logic                   access_write,
  input  logic [3:0]             access_index,
  input  logic [31:0]            access_wdata,
  output logic                   access_ack,
  output logic                   access_err,
  output logic [31:0]            access_rdata,
  output logic                   clk_in_reset,

  // Settings
  output logic [WINDOW_BITS-1:0] window_base,
  output logic [NUM_TILES-1:0]   bar_mask,
  output logic [REGION_BITS-1:0] bar_base,
  output logic [REGION_BITS-1:0] bar_rmask,

  // Commands
  output logic                   window_inv_start,
  output logic [REGION_BITS-1:0] flush_base,
  output logic [REGION_BITS-1:0] flush_mask,
  output logic                   flush_start,
  output logic                   bist_start,

  // Barrier status
  input  logic                   bar_pending,
  input  logic                   bar_flush_waiting,
  input  logic                   bar_phase,
  input  logic [NUM_TILES-1:0]   bar_arrived,
  input  logic [NUM_TILES-1:0]   bar_drained,
  input  logic [15:0]            bar_release_count,

  // BIST status
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [23:0]            bist_fail_map
);

  // Word index of each register (offset / 4)
  localparam logic [3:0] INDEX_WINDOW      = 4'd1;
  localparam logic [3:0] INDEX_BAR_MASK    = 4'd2;
  localparam logic [3:0] INDEX_BAR_BASE    = 4'd3;
  localparam logic [3:0] INDEX_BAR_RMASK   = 4'd4;
  localparam logic [3:0] INDEX_FLUSH_BASE  = 4'd5;
  localparam logic [3:0] INDEX_FLUSH_MASK  = 4'd6;
  localparam logic [3:0] INDEX_FLUSH_CMD   = 4'd7;
  localparam logic [3:0] INDEX_STATUS      = 4'd8;
  localparam logic [3:0] INDEX_BIST_CMD    = 4'd9;
  localparam logic [3:0] INDEX_BIST_STATUS = 4'd10;
  localparam logic [3:0] INDEX_BIST_FAIL   = 4'd11;
  localparam logic [3:0] INDEX_BAR_COUNT   = 4'd12;

  logic                   request;
  logic                   ack_q;
  logic                   in_reset_q;
  logic                   act;
  logic                   write;
  logic                   fail;
  logic [31:0]            read_value;
  logic                   flush_busy;
  logic                   bist_running;
  logic                   command_bit;
  logic                   write_window;
  logic                   write_bar_mask;
  logic                   write_bar_base;
  logic                   write_bar_rmask;
  logic                   write_flush_base;
  logic                   write_flush_mask;
  logic                   start_flush;
  logic                   start_bist;
  logic                   outstanding;
  logic                   response_gate_enable;
  logic                   response_clk;
  logic                   window_clk;
  logic                   bar_base_clk;
  logic                   bar_rmask_clk;
  logic                   flush_base_clk;
  logic                   flush_mask_clk;
  logic                   err_q;
  logic [31:0]            rdata_q;
  logic [WINDOW_BITS-1:0] window_base_q;
  logic [NUM_TILES-1:0]   bar_mask_q;
  logic [REGION_BITS-1:0] bar_base_q;
  logic [REGION_BITS-1:0] bar_rmask_q;
  logic [REGION_BITS-1:0] flush_base_q;
  logic [REGION_BITS-1:0] flush_mask_q;
  logic                   window_inv_q;
  logic                   flush_start_q;
  logic                   bist_start_q;

  // Synchronize the request
  cms_sync u_request_sync (
    .clk      (clk),
    .data_in  (access_req),
    .data_out (request)
  );

  // Acknowledge follows the request
  // Both reset to 1, so a request that was high across a reset of this
  // domain is answered with an error and never acted on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b1;
      in_reset_q <= 1'b1;
    end else begin
      ack_q <= request;
      in_reset_q <= 1'b0;
    end
  end

  // Act on the rising request only; the held address and data from the
  // pclk domain have been stable for two cycles by then.
  assign act = request & ~ack_q;
  assign write = act & access_write;

  // Check commands against work in flight
  assign flush_busy = bar_flush_waiting | flush_start_q;
  assign bist_running = bist_busy | bist_start_q;
  assign command_bit = access_wdata[0];

  // Decide the outcome of the access
  always_comb begin
    fail = 1'b0;
    read_value = '0;
    case (access_index)
      INDEX_WINDOW: begin
        read_value = {{(32 - WINDOW_BITS){1'b0}}, window_base_q};
      end
      INDEX_BAR_MASK: begin
        read_value = {{(32 - NUM_TILES){1'b0}}, bar_mask_q};
        fail = access_write & bar_pending;
      end
      INDEX_BAR_BASE: begin
        read_value = {bar_base_q, 5'b0};
      end
      INDEX_BAR_RMASK: begin
        read_value = {bar_rmask_q, 5'b0};
      end
      INDEX_FLUSH_BASE: begin
        read_value = {flush_base_q, 5'b0};
      end
      INDEX_FLUSH_MASK: begin
        read_value = {flush_mask_q, 5'b0};
      end
      INDEX_FLUSH_CMD: begin
        fail = access_write & command_bit & flush_busy;
      end
      INDEX_STATUS: begin
        read_value = {8'b0, bar_drained, bar_arrived, 4'b0, bar_phase, bist_busy, bar_flush_waiting,
                      bar_pending};
        fail = access_write;
      end
      INDEX_BIST_CMD: begin
        fail = access_write & command_bit & bist_running;
      end
      INDEX_BIST_STATUS: begin
        read_value = {29'b0, bist_fail, bist_done, bist_busy};
        fail = access_write;
      end
      INDEX_BIST_FAIL: begin
        read_value = {8'b0, bist_fail_map};
        fail = access_write;
      end
      INDEX_BAR_COUNT: begin
        read_value = {16'b0, bar_release_count};
        fail = access_write;
      end
      default: begin
        fail = 1'b1;
      end
    endcase
  end

  // Decode the writes that take effect
  assign write_window = write & ~fail & (access_index == INDEX_WINDOW);
  assign write_bar_mask = write & ~fail & (access_index == INDEX_BAR_MASK);
  assign write_bar_base = write & ~fail & (access_index == INDEX_BAR_BASE);
  assign write_bar_rmask = write & ~fail & (access_index == INDEX_BAR_RMASK);
  assign write_flush_base = write & ~fail & (access_index == INDEX_FLUSH_BASE);
  assign write_flush_mask = write & ~fail & (access_index == INDEX_FLUSH_MASK);
  assign start_flush = write & ~fail & (access_index == INDEX_FLUSH_CMD) & command_bit;
  assign start_bist = write & ~fail & (access_index == INDEX_BIST_CMD) & command_bit;

  // Hold the response for the pclk side
  // The pclk side may sample the response while the acknowledge and the
  // request are both high, so it is held then, also in reset: an access
  // acted on before this domain entered reset returns its own result. In
  // reset the response is loaded with an error and zero data only while
  // none is outstanding, which includes the edge at which reset raises the
  // acknowledge for a request not yet acted on, and every reset cycle once
  // the request has fallen.
  assign outstanding = ack_q & request;
  assign response_gate_enable = act | (~rst_n & ~outstanding);

  cms_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      err_q <= 1'b1;
      rdata_q <= '0;
    end else begin
      err_q <= fail;
      rdata_q <= (access_write | fail) ? 32'b0 : read_value;
    end
  end

  // Store the settings, each behind its own clock gate
  cms_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write_window | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_base_q <= '0;
    end else begin
      window_base_q <= access_wdata[WINDOW_BITS-1:0];
    end
  end

  cms_clock_gate u_bar_base_gate (
    .clk         (clk),
    .enable      (write_bar_base | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bar_base_clk)
  );

  always_ff @(posedge bar_base_clk) begin
    if (!rst_n) begin
      bar_base_q <= '0;
    end else begin
      bar_base_q <= access_wdata[31:5];
    end
  end

  cms_clock_gate u_bar_rmask_gate (
    .clk         (clk),
    .enable      (write_bar_rmask | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bar_rmask_clk)
  );

  always_ff @(posedge bar_rmask_clk) begin
    if (!rst_n) begin
      bar_rmask_q <= '0;
    end else begin
      bar_rmask_q <= access_wdata[31:5];
    end
  end

  cms_clock_gate u_flush_base_gate (
    .clk         (clk),
    .enable      (write_flush_base | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flush_base_clk)
  );

  always_ff @(posedge flush_base_clk) begin
    if (!rst_n) begin
      flush_base_q <= '0;
    end else begin
      flush_base_q <= access_wdata[31:5];
    end
  end

  cms_clock_gate u_flush_mask_gate (
    .clk         (clk),
    .enable      (write_flush_mask | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flush_mask_clk)
  );

  always_ff @(posedge flush_mask_clk) begin
    if (!rst_n) begin
      flush_mask_q <= '0;
    end else begin
      flush_mask_q <= access_wdata[31:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_mask_q <= '1;
    end else if (write_bar_mask) begin
      bar_mask_q <= access_wdata[NUM_TILES-1:0];
    end
  end

  // Issue command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_inv_q <= 1'b0;
      flush_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      window_inv_q <= write_window;
      flush_start_q <= start_flush;
      bist_start_q <= start_bist;
    end
  end

  assign access_ack = ack_q;
  assign access_err = err_q;
  assign access_rdata = rdata_q;
  assign clk_in_reset = in_reset_q;
  assign window_base = window_base_q;
  assign bar_mask = bar_mask_q;
  assign bar_base = bar_base_q;
  assign bar_rmask = bar_rmask_q;
  assign flush_base = flush_base_q;
  assign flush_mask = flush_mask_q;
  assign window_inv_start = window_inv_q;
  assign flush_start = flush_start_q;
  assign bist_start = bist_start_q;

  // The response stays held while the pclk side may be taking it, in reset too
  always_ff @(posedge clk) begin
    if (!scan_en && outstanding) begin
      assert (!response_gate_enable);
    end
  end

endmodule
