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

  // Test-mode bypass from kit cells
  // In test mode the raw reset goes straight through, so scan controls it. The select is built
  // from instantiated cells because a synthesized mux keeps a redundant term that lets the raw
  // reset reach every flop and port in functional mode, past the case analysis on test_mode.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(async_rst_n),
    .B1(functional),
    .B2(sync_q[1]),
    .Y (rst_n)
  );

endmodule
