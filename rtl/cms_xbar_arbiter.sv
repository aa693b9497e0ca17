// Round-robin arbiter of one bank
module cms_xbar_arbiter #(
  parameter int REQUESTERS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] priority_mask_q;
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] masked_below;
  logic [REQUESTERS-1:0] plain_below;
  logic [REQUESTERS-1:0] masked_grant;
  logic [REQUESTERS-1:0] plain_grant;
  logic [REQUESTERS-1:0] above_grant;

  // Pick the lowest requester above the last grant, else the lowest one
  assign masked_request = request & priority_mask_q;

  assign masked_below[0] = 1'b0;
  assign plain_below[0] = 1'b0;

  for (genvar i = 1; i < REQUESTERS; i++) begin : gen_below
    assign masked_below[i] = |masked_request[i-1:0];
    assign plain_below[i] = |request[i-1:0];
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant = request & ~plain_below;

  assign grant = |masked_request ? masked_grant : plain_grant;

  // Mark the requesters above the granted one
  assign above_grant[0] = 1'b0;

  for (genvar i = 1; i < REQUESTERS; i++) begin : gen_above
    assign above_grant[i] = |grant[i-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
    end else if (|request) begin
      priority_mask_q <= above_grant;
    end
  end

  // One grant for any non-empty request set, and only to a requester; the
  // crossbar's bank-granted signal relies on this
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((|grant) == (|request));
      assert ((grant & ~request) == '0);
    end
  end

endmodule
