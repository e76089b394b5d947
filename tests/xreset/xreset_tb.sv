// Control outputs of a netlist after both resets, in four states
`timescale 1ns/1ps

module xreset_tb;

  import are_pkg::*;

  // Periods of the design, with fabric_clk started off core_clk's edges
  localparam real CORE_HALF_NS = 0.333;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real FABRIC_START_NS = 0.25;

  // Reset pulse longer than the 8 ns minimum, released off the clock edges
  localparam real ASSERT_NS = 3.0;
  localparam real CORE_RELEASE_NS = 33.1;
  localparam real FABRIC_RELEASE_NS = 35.7;
  localparam real SETTLE_NS = 16.0;
  localparam int CHECK_CORE_CYCLES = 900;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Idle inputs
  logic              rx_tvalid = 1'b0;
  logic [BEAT_W-1:0] rx_tdata = '0;
  logic [USER_W-1:0] rx_tuser = '0;
  logic              tx_tready = 1'b1;
  logic              dma_ld_tvalid = 1'b0;
  logic [BEAT_W-1:0] dma_ld_tdata = '0;
  logic              dma_ld_tlast = 1'b0;
  logic              dma_st_tready = 1'b1;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'b010;
  logic [2:0]        ahb_hburst = 3'b000;
  logic [3:0]        ahb_hprot = 4'b0011;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hready = 1'b1;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [15:0]       scan_in = '0;

  wire              rx_tready;
  wire [TAG_W-1:0]  rx_limit_tag;
  wire [CODE_W-1:0] rx_limit_round;
  wire              tx_tvalid;
  wire [BEAT_W-1:0] tx_tdata;
  wire [USER_W-1:0] tx_tuser;
  wire [DEST_W-1:0] tx_tdest;
  wire              dma_ld_tready;
  wire              dma_st_tvalid;
  wire [BEAT_W-1:0] dma_st_tdata;
  wire              dma_st_tlast;
  wire [31:0]       ahb_hrdata;
  wire              ahb_hreadyout;
  wire              ahb_hresp;
  wire              irq;
  wire [15:0]       scan_out;

  cassino_are dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(FABRIC_START_NS);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // Control outputs, by name and clock (0 core_clk, 1 fabric_clk)
  localparam int CONTROLS = 10;
  localparam string NAMES [CONTROLS] = '{
    "rx_tready", "rx_limit_tag", "rx_limit_round", "tx_tvalid", "dma_ld_tready",
    "dma_st_tvalid", "dma_st_tlast", "ahb_hreadyout", "ahb_hresp", "irq"
  };

  function automatic logic [CONTROLS-1:0] unknown();
    return {$isunknown(irq), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
            $isunknown(dma_st_tlast), $isunknown(dma_st_tvalid), $isunknown(dma_ld_tready),
            $isunknown(tx_tvalid), $isunknown(rx_limit_round), $isunknown(rx_limit_tag),
            $isunknown(rx_tready)};
  endfunction

  bit checking = 1'b0;
  realtime check_start;
  int samples = 0;
  int bad [CONTROLS];
  realtime first_bad [CONTROLS];
  realtime defined_at [CONTROLS];

  // Sample on the falling edge of each clock, away from the flops' edges
  task automatic sample();
    logic [CONTROLS-1:0] now;
    now = unknown();
    for (int k = 0; k < CONTROLS; k++) begin
      if (!now[k] && defined_at[k] < 0) begin
        defined_at[k] = $realtime;
      end
      if (now[k]) begin
        defined_at[k] = -1;
      end
      if (checking && now[k]) begin
        if (bad[k] == 0) begin
          first_bad[k] = $realtime;
        end
        bad[k]++;
      end
    end
    if (checking) begin
      samples++;
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge fabric_clk) sample();

  initial begin
    int failed;
    for (int k = 0; k < CONTROLS; k++) begin
      defined_at[k] = -1;
    end

    #(ASSERT_NS);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(CORE_RELEASE_NS - ASSERT_NS);
    core_rst_n = 1'b1;
    #(FABRIC_RELEASE_NS - CORE_RELEASE_NS);
    fabric_rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    check_start = $realtime;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $timeformat(-9, 3, " ns", 0);
    $display("xreset: %0d samples from %t to %t", samples, check_start, $realtime);
    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (bad[k] == 0) begin
        $display("%s defined from %t", NAMES[k], defined_at[k]);
      end else begin
        failed++;
        $error("%s unknown at %0d of %0d samples, the first at %t", NAMES[k], bad[k], samples,
               first_bad[k]);
      end
    end
    $display("xreset: %0d passed, %0d failed", CONTROLS - failed, failed);
    $finish;
  end

  initial begin
    #(FABRIC_RELEASE_NS + SETTLE_NS + 4 * CORE_HALF_NS * CHECK_CORE_CYCLES);
    $fatal(1, "xreset did not finish");
  end

endmodule
