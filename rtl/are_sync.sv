// Plain multi-flop synchronizer, no reset.
module are_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each stage feeds only the next one, so nothing may tap the chain.
  logic [WIDTH-1:0] sync_q [STAGES];

  always_ff @(posedge clk) begin
    sync_q[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      sync_q[i] <= sync_q[i - 1];
    end
  end

  assign q = sync_q[STAGES - 1];

endmodule
