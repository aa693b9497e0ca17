// Line refill
module cms_tile_refill (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  // Load miss from stage L
  input  logic         start,
  input  logic [26:0]  start_line,
  input  logic [1:0]   start_offset,
  input  logic [31:0]  start_set,
  output logic         busy,

  // Invalidation region
  input  logic         inv_load,
  input  logic [26:0]  inv_base,
  input  logic [26:0]  inv_mask,

  // Write-buffer entries of the line
  output logic [9:0]   check_line,
  input  logic         line_pending,

  // Reads through the crossbar port
  output logic         read_request,
  output logic [11:0]  read_addr,
  input  logic         send_read,
  input  logic         rvalid,
  input  logic [63:0]  rdata,

  // Answer of the load, from the beat in rdata
  output logic         answer,

  // Line write into the macro and the tag array
  output logic         write,
  output logic         write_way,
  output logic [4:0]   write_set,
  output logic [21:0]  write_tag,
  output logic         write_valid,
  output logic [255:0] write_data
);

  logic               busy_q;
  logic               write_q;
  logic [26:0]        line_q;
  logic [1:0]         offset_q;
  logic               way_q;
  logic [2:0]         issued_q;
  logic [2:0]         received_q;
  logic               line_clear_q;
  logic               marked_q;
  logic [31:0]        victim_q;
  logic [3:0][63:0]   beat_q;
  logic               line_clk;
  logic [26:0]        region_base_q;
  logic [26:0]        region_mask_q;
  logic               region_active_q;
  logic               region_clk;
  logic               match;
  logic               start_match;

  // Capture the missing line
  cms_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!reset_n) begin
      line_q <= '0;
      offset_q <= '0;
      way_q <= 1'b0;
    end else begin
      line_q <= start_line;
      offset_q <= start_offset;
      way_q <= |(victim_q & start_set);
    end
  end

  // Local copy of the invalidation region
  cms_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (inv_load | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (region_clk)
  );

  (* keep *)
  always_ff @(posedge region_clk) begin
    if (!reset_n) begin
      region_base_q <= '0;
      region_mask_q <= '0;
    end else begin
      region_base_q <= inv_base;
      region_mask_q <= inv_mask;
    end
  end

  assign match = region_active_q & ~|((line_q ^ region_base_q) & region_mask_q);

  // A miss looked up in the cycle in which an invalidation clears valid bits
  // is ordered ahead of it, but its refill is outstanding from the miss on:
  // compare the missing line with that region in the miss cycle itself,
  // since line_q holds it only from the next cycle.
  assign start_match = region_active_q & ~|((start_line ^ region_base_q) & region_mask_q);

  // Check the write buffer against the line in stage L first, then against
  // the captured line. No store enters the buffer while the refill is busy,
  // so the result never goes from clear back to pending.
  assign check_line = busy_q ? line_q[9:0] : start_line[9:0];

  // Sequence the refill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      write_q <= 1'b0;
      issued_q <= '0;
      received_q <= '0;
      line_clear_q <= 1'b0;
      marked_q <= 1'b0;
      region_active_q <= 1'b0;
      victim_q <= '0;
    end else begin
      region_active_q <= inv_load;
      line_clear_q <= ~line_pending;
      write_q <= busy_q & rvalid & (received_q == 3'd3);
      if (start) begin
        busy_q <= 1'b1;
        issued_q <= '0;
        received_q <= '0;
        marked_q <= start_match;
      end else begin
        if (write_q) begin
          busy_q <= 1'b0;
        end
        if (send_read) begin
          issued_q <= issued_q + 3'd1;
        end
        if (rvalid) begin
          received_q <= received_q + 3'd1;
        end
        if (busy_q & match) begin
          marked_q <= 1'b1;
        end
      end
      if (write_q) begin
        victim_q <= victim_q ^ (32'd1 << line_q[4:0]);
      end
    end
  end

  assign busy = busy_q;

  // Issue the four reads once the line has left the write buffer
  assign read_request = busy_q & ~write_q & line_clear_q & ~issued_q[2];
  assign read_addr = {line_q[9:0], issued_q[1:0]};

  // Collect the beats
  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic        beat_clk;
    logic [63:0] data_q;

    cms_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((rvalid & (received_q[1:0] == 2'(i))) | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (!reset_n) begin
        data_q <= '0;
      end else begin
        data_q <= rdata;
      end
    end

    assign beat_q[i] = data_q;
  end

  assign answer = busy_q & rvalid & (received_q[1:0] == offset_q);

  // Write the line; a matching invalidation in this cycle wins
  assign write = write_q;
  assign write_way = way_q;
  assign write_set = line_q[4:0];
  assign write_tag = line_q[26:5];
  assign write_valid = ~marked_q & ~match;
  assign write_data = beat_q;

endmodule
