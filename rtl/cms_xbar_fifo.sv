// Crossbar input buffer of one master
module cms_xbar_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 85,
  parameter int TAG_LSB = 0,
  parameter int TAG_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [TAG_BITS-1:0] head_tag,
  output logic             empty
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0]            write_pointer_q;
  logic [DEPTH-1:0]            read_pointer_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            read_pointer_next;
  logic [TAG_BITS-1:0]         tag_next;
  logic                        head_valid_q;
  logic [TAG_BITS-1:0]         head_tag_q;

  // Rotate one-hot pointers
  assign read_pointer_next = pop ? {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]} : read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
    end else begin
      if (push) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
      read_pointer_q <= read_pointer_next;
    end
  end

  // Track occupied entries
  assign valid_next = (valid_q & ~({DEPTH{pop}} & read_pointer_q)) | ({DEPTH{push}} & write_pointer_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // Keep the head's valid bit and tag field in registers of their own, taken
  // from the next head entry or from the request written into it, so that the
  // arbiters start from register outputs instead of the head multiplexer
  always_comb begin
    tag_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer_next[i]) begin
        tag_next = (push && write_pointer_q[i]) ? push_data[TAG_LSB +: TAG_BITS] : entry_q[i][TAG_LSB +: TAG_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_tag_q <= '0;
    end else begin
      head_valid_q <= |(valid_next & read_pointer_next);
      head_tag_q <= tag_next;
    end
  end

  // Store entries behind one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] data_q;

    cms_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_pointer_q[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= push_data;
      end
    end

    assign entry_q[i] = data_q;
  end

  // Select the head entry
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer_q[i]}} & entry_q[i]);
    end
  end

  assign head_valid = head_valid_q;
  assign head_tag = head_tag_q;
  assign empty = ~|valid_q;

  // Credits keep the buffer from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && |(valid_q & write_pointer_q)));
      assert (!(pop && !head_valid));
      assert (head_valid_q == |(valid_q & read_pointer_q));
      assert (!head_valid_q || head_tag_q == head_data[TAG_LSB +: TAG_BITS]);
    end
  end

endmodule
