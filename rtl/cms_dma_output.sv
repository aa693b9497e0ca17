// DMA port read output stage
module cms_dma_output #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  // Port side
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic             valid_q;
  logic [1:0]       count_q;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;

  // Keep both outcomes as nets, so that synthesis leaves the port's ready
  // at the end of the path
  (* keep *) logic [1:0] count_taken;
  (* keep *) logic [1:0] count_kept;
  (* keep *) logic       read_pointer_taken;

  // Write each pushed beat into the free entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      entry0_q <= '0;
      entry1_q <= '0;
    end else if (push) begin
      write_pointer_q <= ~write_pointer_q;
      if (write_pointer_q) begin
        entry1_q <= push_data;
      end else begin
        entry0_q <= push_data;
      end
    end
  end

  // Prepare both outcomes from registers alone
  // The port's ready then only selects between them at four register
  // inputs, so the input path is short and lightly loaded.
  assign count_taken = count_q - {1'b0, valid_q} + {1'b0, push};
  assign count_kept = count_q + {1'b0, push};
  assign read_pointer_taken = read_pointer_q ^ valid_q;

  // Select on the port's ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      count_q <= '0;
      read_pointer_q <= 1'b0;
    end else if (ready) begin
      valid_q <= (count_taken != 2'd0);
      count_q <= count_taken;
      read_pointer_q <= read_pointer_taken;
    end else begin
      valid_q <= (count_kept != 2'd0);
      count_q <= count_kept;
    end
  end

  // Take a push only with an entry free beyond the one at the port
  assign room = (count_q != 2'd2);
  assign valid = valid_q;
  assign data = read_pointer_q ? entry1_q : entry0_q;

  // Callers push only with room
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !room));
    end
  end

endmodule
