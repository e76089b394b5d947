// Copy of the synchronized reset that gates one stream port beside its pins
module are_port_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic rst_n,
  output logic port_rst_n
);

  // The copy is cleared with the raw reset, so the port still closes in the cycle the reset
  // asserts, and it is released one cycle after the synchronized reset, before the port
  // register can rise.
  logic copy_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      copy_q <= 1'b0;
    end else begin
      copy_q <= rst_n;
    end
  end

  // Test-mode bypass from kit cells, as in the reset synchronizer
  logic functional;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(async_rst_n),
    .B1(functional),
    .B2(copy_q),
    .Y (port_rst_n)
  );

endmodule
