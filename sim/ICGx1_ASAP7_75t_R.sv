// Simulation model of the kit's clock gate: the enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Blocking latch and a continuous AND keep GCLK in the same active region as CLK, so flops on
  // either clock sample before any nonblocking update lands.
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
