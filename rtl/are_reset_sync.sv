// Reset synchronizer: asserted asynchronously, released on the second clock edge.
module are_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // In test mode the raw reset goes straight through, so scan controls it.
  assign rst_n = test_mode ? async_rst_n : sync_q[1];

endmodule
