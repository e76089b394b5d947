// Directed smoke test of the core: one small allreduce per run against a simple peer model.
// Local values are small integers, so every partial sum is exact in FP32 whatever the order.
`timescale 1ns/1ps

module core_smoke_tb;

  parameter int LANES = 16;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_TAG = 12'h010;
  localparam logic [11:0] REG_DONE_COUNT = 12'h01C;
  localparam logic [11:0] REG_DUPLICATES = 12'h020;
  localparam logic [11:0] REG_STALE = 12'h024;
  localparam logic [11:0] REG_ERRORS = 12'h028;
  localparam logic [11:0] REG_LATENCY = 12'h02C;
  localparam logic [11:0] REG_CYCLES = 12'h030;
  localparam logic [11:0] REG_PEER_MAP = 12'h100;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.333 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [511:0] rx_tdata = '0;
  logic [29:0]  rx_tuser = '0;
  logic [15:0]  rx_limit_tag;
  logic [3:0]   rx_limit_round;
  logic         tx_tvalid;
  logic         tx_tready = 1'b1;
  logic [511:0] tx_tdata;
  logic [29:0]  tx_tuser;
  logic [7:0]   tx_tdest;
  logic         dma_ld_tvalid = 1'b0;
  logic         dma_ld_tready;
  logic [511:0] dma_ld_tdata = '0;
  logic         dma_ld_tlast = 1'b0;
  logic         dma_st_tvalid;
  logic         dma_st_tready = 1'b1;
  logic [511:0] dma_st_tdata;
  logic         dma_st_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;

  cassino_are #(
    .LANES(LANES)
  ) dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .rx_tdata     (rx_tdata),
    .rx_tuser     (rx_tuser),
    .rx_limit_tag (rx_limit_tag),
    .rx_limit_round(rx_limit_round),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_tdata     (tx_tdata),
    .tx_tuser     (tx_tuser),
    .tx_tdest     (tx_tdest),
    .dma_ld_tvalid(dma_ld_tvalid),
    .dma_ld_tready(dma_ld_tready),
    .dma_ld_tdata (dma_ld_tdata),
    .dma_ld_tlast (dma_ld_tlast),
    .dma_st_tvalid(dma_st_tvalid),
    .dma_st_tready(dma_st_tready),
    .dma_st_tdata (dma_st_tdata),
    .dma_st_tlast (dma_st_tlast),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  int failures = 0;
  int p_log2;
  int n_log2;
  int rank;
  int seed;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // Host bus, driven on falling edges so nothing changes near a rising edge
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    read_value = ahb_hrdata;
    check(ahb_hresp === 1'b0, $sformatf("access to %03h answered ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_access(1'b0, address, 32'h0, value);
  endtask

  // Allreduce model
  function automatic int local_value(input int r, input int address, input int word);
    return (r * 7 + address * 3 + word * 5) % 61 - 30;
  endfunction

  // FP32 of a small integer, exact
  function automatic logic [31:0] float_of(input int value);
    int magnitude;
    int top;
    logic [31:0] bits;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = value < 0 ? -value : value;
    top = 0;
    for (int i = 0; i < 24; i++) begin
      if ((magnitude >> i) != 0) begin
        top = i;
      end
    end
    bits[31] = value < 0;
    bits[30:23] = 8'(127 + top);
    bits[22:0] = 23'((magnitude << (23 - top)) & 32'h7FFFFF);
    return bits;
  endfunction

  function automatic logic [511:0] sum_beat(input int address, input int rank_mask, input int rank_match);
    logic [511:0] beat;
    int total;
    for (int word = 0; word < 16; word++) begin
      total = 0;
      for (int r = 0; r < (1 << p_log2); r++) begin
        if ((r & rank_mask) == (rank_match & rank_mask)) begin
          total += local_value(r, address, word);
        end
      end
      beat[32*word +: 32] = float_of(total);
    end
    return beat;
  endfunction

  function automatic int split_of(input int code);
    return code >= 8 ? p_log2 - 1 - (code & 7) : code;
  endfunction

  function automatic int address_of(input int code, input int index, input bit send);
    int split;
    int k;
    int address;
    int keep;
    split = split_of(code);
    k = n_log2 - 1 - split;
    address = index;
    for (int j = 0; j < split; j++) begin
      address |= ((rank >> j) & 1) << (n_log2 - 1 - j);
    end
    keep = ((rank >> split) & 1) ^ (code >= 8 ? 1 : 0) ^ (send ? 1 : 0);
    return address | (keep << k);
  endfunction

  // Value a rank holds at an address just before the round of this code, which it sends
  function automatic logic [511:0] partial(input int holder, input int code, input int address);
    int split;
    int mask;
    if (code >= 8) begin
      return sum_beat(address, 0, 0);
    end
    split = code;
    mask = ((1 << p_log2) - 1) & ~((1 << split) - 1);
    return sum_beat(address, mask, holder);
  endfunction

  function automatic int code_of(input int round_seq);
    return round_seq < p_log2 ? round_seq : 8 + round_seq - p_log2;
  endfunction

  function automatic logic [7:0] dest_of(input int r);
    return 8'((r * 29 + 5) & 255);
  endfunction

  // Peers: every round's beats in a shuffled order, all rounds back to back
  int rx_order [$];
  int rx_codes [$];

  task automatic drive_peers(input logic [15:0] tag);
    int code;
    int half;
    int indices [$];
    int j;
    int swap;
    int peer;
    for (int round_seq = 0; round_seq < 2 * p_log2; round_seq++) begin
      code = code_of(round_seq);
      half = 1 << (n_log2 - 1 - split_of(code));
      indices.delete();
      for (int i = 0; i < half; i++) begin
        indices.push_back(i);
      end
      for (int i = half - 1; i > 0; i--) begin
        j = $urandom_range(i, 0);
        swap = indices[i];
        indices[i] = indices[j];
        indices[j] = swap;
      end
      peer = rank ^ (1 << split_of(code));
      foreach (indices[i]) begin
        while (!(rx_limit_tag == tag && code <= int'(rx_limit_round))) begin
          @(negedge core_clk);
        end
        rx_tvalid = 1'b1;
        rx_tuser = {tag, 4'(code), 10'(indices[i])};
        rx_tdata = partial(peer, code, address_of(code, indices[i], 1'b0));
        while (!rx_tready) @(negedge core_clk);
        @(negedge core_clk);
        rx_tvalid = 1'b0;
        if ($urandom_range(3, 0) == 0) begin
          @(negedge core_clk);
        end
      end
    end
  endtask

  task automatic drive_load();
    @(negedge core_clk);
    for (int a = 0; a < (1 << n_log2); a++) begin
      dma_ld_tvalid = 1'b1;
      dma_ld_tlast = (a == (1 << n_log2) - 1);
      for (int word = 0; word < 16; word++) begin
        dma_ld_tdata[32*word +: 32] = float_of(local_value(rank, a, word));
      end
      while (!dma_ld_tready) @(negedge core_clk);
      @(negedge core_clk);
    end
    dma_ld_tvalid = 1'b0;
    dma_ld_tlast = 1'b0;
  endtask

  // Checkers sample on the falling edge, where the handshake of the next rising edge is settled

  // Send checker: strict round order, every index once per round
  int tx_seq = 0;
  int tx_count = 0;
  bit tx_seen [1024];
  logic [15:0] run_tag;

  always @(negedge core_clk) begin
    int code;
    int index;
    int half;
    if (tx_tvalid && tx_tready) begin
      code = int'(tx_tuser[13:10]);
      index = int'(tx_tuser[9:0]);
      half = 1 << (n_log2 - 1 - split_of(code_of(tx_seq)));
      check(tx_tuser[29:14] == run_tag, $sformatf("tx tag %0d", tx_tuser[29:14]));
      check(code == code_of(tx_seq), $sformatf("tx code %0h, expected %0h", code, code_of(tx_seq)));
      check(index < half && !tx_seen[index], $sformatf("tx index %0d of code %0h", index, code));
      check(tx_tdest == dest_of(rank ^ (1 << split_of(code))), $sformatf("tx dest %02h", tx_tdest));
      check(tx_tdata === partial(rank, code, address_of(code, index, 1'b1)),
            $sformatf("tx data of code %0h index %0d", code, index));
      tx_seen[index] = 1'b1;
      tx_count++;
      if (tx_count == half) begin
        tx_count = 0;
        tx_seq++;
        foreach (tx_seen[i]) tx_seen[i] = 1'b0;
      end
    end
  end

  // Store checker
  int store_count = 0;

  always @(negedge core_clk) begin
    if (dma_st_tvalid && dma_st_tready) begin
      check(dma_st_tdata === sum_beat(store_count, 0, 0), $sformatf("stored beat %0d", store_count));
      check(dma_st_tlast == (store_count == (1 << n_log2) - 1), $sformatf("tlast at beat %0d", store_count));
      store_count++;
    end
  end

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("p_log2=%d", p_log2)) p_log2 = 1;
    if (!$value$plusargs("n_log2=%d", n_log2)) n_log2 = 3;
    if (!$value$plusargs("rank=%d", rank)) rank = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    run_tag = 16'd5;

    #20;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (30) @(posedge fabric_clk);

    ahb_write(REG_CONFIG, (32'(n_log2) << 16) | (32'(p_log2) << 8) | 32'(rank));
    ahb_write(REG_TAG, 32'(run_tag));
    for (int w = 0; w < 16; w++) begin
      ahb_write(REG_PEER_MAP + 12'(4 * w), {dest_of(4 * w + 3), dest_of(4 * w + 2), dest_of(4 * w + 1), dest_of(4 * w)});
    end
    ahb_write(REG_CTRL, 32'h1);

    fork
      drive_load();
      drive_peers(run_tag);
      begin
        repeat (20000) begin
          @(posedge core_clk);
          if (store_count == (1 << n_log2)) break;
        end
      end
    join_any
    wait (store_count == (1 << n_log2) || $realtime > 20000.0);
    check(store_count == (1 << n_log2), $sformatf("%0d of %0d beats stored", store_count, 1 << n_log2));
    check(tx_seq == 2 * p_log2, $sformatf("%0d of %0d send rounds", tx_seq, 2 * p_log2));

    repeat (40) @(posedge fabric_clk);
    ahb_read(REG_STATUS, value);
    check(value[2:0] == 3'd0, $sformatf("phase %0d after the store", value[2:0]));
    ahb_read(REG_DONE_COUNT, value);
    check(value[15:0] == 16'd1, $sformatf("DONE_COUNT %0d", value[15:0]));
    ahb_read(REG_DUPLICATES, value);
    check(value[15:0] == 16'd0, $sformatf("DUPLICATES %0d", value[15:0]));
    ahb_read(REG_STALE, value);
    check(value[15:0] == 16'd0, $sformatf("STALE %0d", value[15:0]));
    ahb_read(REG_ERRORS, value);
    check(value[15:0] == 16'd0, $sformatf("ERRORS %0d", value[15:0]));
    ahb_read(REG_LATENCY, value);
    $display("LATENCY %0d", value[7:0]);
    check(value[7:0] >= 8'd1 && value[7:0] <= 8'd12, "LATENCY outside 1 to 12");
    ahb_read(REG_CYCLES, value);
    $display("CYCLES %0d", value[23:0]);

    $display("P %0d N %0d rank %0d lanes %0d: %0d passed, %0d failed", 1 << p_log2, 1 << n_log2, rank, LANES,
             failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0) begin
      $error("core smoke test failed");
    end
    $finish;
  end

endmodule
