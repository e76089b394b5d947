// One slice: bits 128c+127 to 128c of every beat, in four bank macros, with the lanes that add them.
// The scheduler's bank command is registered here beside the macros, and the received data is
// delayed here to meet the operand read. The slice keeps its own copy of the beat valids, which
// enable the clock gates of each stage group. With LANES = 8 two adders take the low half of the
// stage 5 registers in one cycle and the high half, shifted down, in the next.
module are_slice
  import are_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [SLICE_W-1:0] rx_data,
  input  logic [SLICE_W-1:0] replay_data,
  input  logic [SLICE_W-1:0] load_data,
  input  logic               q1_enable,
  input  logic [1:0]         q1_select,
  input  logic               e1_advance,
  input  logic               e1_copy,

  input  bank_cmd_t          command,
  output logic [SLICE_W-1:0] read_data
);

  localparam int ADDERS = LANES / SLICES;
  localparam int HALVES = 4 / ADDERS;
  localparam int PART_W = SLICE_W / HALVES;

  localparam logic [1:0] SELECT_REPLAY = 2'd1;
  localparam logic [1:0] SELECT_LOAD = 2'd2;

  // Bank command registers beside the macros
  logic [BANKS-1:0]            bank_ce_q;
  logic [BANKS-1:0]            bank_we_q;
  logic [BANKS-1:0][ROW_W-1:0] bank_addr_q;
  logic [BANKS-1:0]            write_queued_q;
  logic [WQ_DEPTH-1:0]         queue_load_q;
  logic [BANKS-1:0]            operand_bank_q;
  logic [BANKS-1:0]            return_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
      bank_addr_q <= '0;
      write_queued_q <= '0;
      queue_load_q <= '0;
      operand_bank_q <= '0;
      return_bank_q <= '0;
    end else begin
      bank_ce_q <= command.ce;
      bank_we_q <= command.we;
      bank_addr_q <= command.row;
      write_queued_q <= command.write_queued;
      queue_load_q <= command.queue_load;
      operand_bank_q <= command.operand_bank;
      return_bank_q <= command.return_bank;
    end
  end

  // Read selects for the cycle the read data is out
  logic [BANKS-1:0] operand_select_q;
  logic [BANKS-1:0] return_select_q;
  logic             return_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_select_q <= '0;
      return_select_q <= '0;
      return_valid_q <= 1'b0;
    end else begin
      operand_select_q <= operand_bank_q;
      return_select_q <= return_bank_q;
      return_valid_q <= |return_bank_q;
    end
  end

  // Beat valids, E2 to E9
  logic       valid2_q;
  logic       valid3_q;
  logic       valid4_q;
  logic       valid5_q;
  logic       valid6_q;
  logic       valid7_q;
  logic       valid8_q;
  logic       valid9_q;
  logic       copy2_q;
  logic       copy3_q;
  logic       copy4_q;
  logic       copy5_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
      valid6_q <= 1'b0;
      valid7_q <= 1'b0;
      valid8_q <= 1'b0;
      valid9_q <= 1'b0;
      copy2_q <= 1'b0;
      copy3_q <= 1'b0;
      copy4_q <= 1'b0;
      copy5_q <= 1'b0;
    end else begin
      valid2_q <= e1_advance;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
      valid6_q <= valid5_q;
      valid7_q <= valid6_q;
      valid8_q <= valid7_q;
      valid9_q <= valid8_q;
      copy2_q <= e1_copy;
      copy3_q <= copy2_q;
      copy4_q <= copy3_q;
      if (valid4_q) begin
        copy5_q <= copy4_q;
      end
    end
  end

  // Lane valids: the adder input stage is busy for HALVES cycles per beat
  logic [3:0] lane_valid;
  logic       stage5_load;

  if (HALVES == 1) begin : g_one_pass
    assign lane_valid = {valid8_q, valid7_q, valid6_q, valid5_q};
    assign stage5_load = valid4_q;
  end else begin : g_two_passes
    assign lane_valid = {valid8_q | valid9_q, valid7_q | valid8_q, valid6_q | valid7_q, valid5_q | valid6_q};
    assign stage5_load = valid4_q | valid5_q;
  end

  // Received data, E1 to E5
  logic               q1_clk;
  logic               q2_clk;
  logic               q3_clk;
  logic               q4_clk;
  logic               stage5_clk;
  logic [SLICE_W-1:0] q1_data;
  logic [SLICE_W-1:0] rx_delay_q1;
  logic [SLICE_W-1:0] rx_delay_q2;
  logic [SLICE_W-1:0] rx_delay_q3;
  logic [SLICE_W-1:0] rx_delay_q4;
  logic [SLICE_W-1:0] rx_delay_q5;

  are_clock_gate u_cg_q1 (.clk(clk), .enable(q1_enable), .test_enable(scan_en), .gated_clk(q1_clk));
  are_clock_gate u_cg_q2 (.clk(clk), .enable(e1_advance), .test_enable(scan_en), .gated_clk(q2_clk));
  are_clock_gate u_cg_q3 (.clk(clk), .enable(valid2_q), .test_enable(scan_en), .gated_clk(q3_clk));
  are_clock_gate u_cg_q4 (.clk(clk), .enable(valid3_q), .test_enable(scan_en), .gated_clk(q4_clk));
  are_clock_gate u_cg_stage5 (.clk(clk), .enable(stage5_load), .test_enable(scan_en), .gated_clk(stage5_clk));

  always_comb begin
    case (q1_select)
      SELECT_REPLAY: q1_data = replay_data;
      SELECT_LOAD: q1_data = load_data;
      default: q1_data = rx_data;
    endcase
  end

  always_ff @(posedge q1_clk) begin
    rx_delay_q1 <= q1_data;
  end

  always_ff @(posedge q2_clk) begin
    rx_delay_q2 <= rx_delay_q1;
  end

  always_ff @(posedge q3_clk) begin
    rx_delay_q3 <= rx_delay_q2;
  end

  always_ff @(posedge q4_clk) begin
    rx_delay_q4 <= rx_delay_q3;
  end

  // Bank macros
  // Every write data input comes from a register through one 2:1 mux: the
  // macros need 50 ps of hold, and a queue read mux in front of them left no
  // setup slack for the delay cells.
  logic [BANKS-1:0][SLICE_W-1:0] bank_rdata;
  logic [BANKS-1:0][SLICE_W-1:0] bank_wdata;
  logic [SLICE_W-1:0]            queue_head_q;
  logic [SLICE_W-1:0]            result_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_wdata
    assign bank_wdata[b] = write_queued_q[b] ? queue_head_q : result_q;
  end

  are_sram_256x128 u_bank_0 (
    .clk  (clk),
    .ce   (bank_ce_q[0]),
    .we   (bank_we_q[0]),
    .addr (bank_addr_q[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  are_sram_256x128 u_bank_1 (
    .clk  (clk),
    .ce   (bank_ce_q[1]),
    .we   (bank_we_q[1]),
    .addr (bank_addr_q[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  are_sram_256x128 u_bank_2 (
    .clk  (clk),
    .ce   (bank_ce_q[2]),
    .we   (bank_we_q[2]),
    .addr (bank_addr_q[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  are_sram_256x128 u_bank_3 (
    .clk  (clk),
    .ce   (bank_ce_q[3]),
    .we   (bank_we_q[3]),
    .addr (bank_addr_q[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // Read muxes: one-hot AND-OR, so an unselected or idle macro never reaches a register
  logic [SLICE_W-1:0] operand_read;
  logic [SLICE_W-1:0] return_read;

  always_comb begin
    operand_read = '0;
    return_read = '0;
    for (int b = 0; b < BANKS; b++) begin
      operand_read = operand_read | (bank_rdata[b] & {SLICE_W{operand_select_q[b]}});
      return_read = return_read | (bank_rdata[b] & {SLICE_W{return_select_q[b]}});
    end
  end

  // Operand and received registers, E5
  logic [SLICE_W-1:0] operand_q;

  if (HALVES == 1) begin : g_stage5_full
    always_ff @(posedge stage5_clk) begin
      operand_q <= operand_read;
      rx_delay_q5 <= rx_delay_q4;
    end
  end else begin : g_stage5_halves
    // The second cycle of a beat shifts the high half down onto the adders
    always_ff @(posedge stage5_clk) begin
      if (valid4_q) begin
        operand_q <= operand_read;
        rx_delay_q5 <= rx_delay_q4;
      end else begin
        operand_q[PART_W-1:0] <= operand_q[SLICE_W-1:PART_W];
        rx_delay_q5[PART_W-1:0] <= rx_delay_q5[SLICE_W-1:PART_W];
      end
    end
  end

  // Adder stage clocks
  logic [3:0] stage_clk;

  are_clock_gate u_cg_stage1 (.clk(clk), .enable(lane_valid[0]), .test_enable(scan_en), .gated_clk(stage_clk[0]));
  are_clock_gate u_cg_stage2 (.clk(clk), .enable(lane_valid[1]), .test_enable(scan_en), .gated_clk(stage_clk[1]));
  are_clock_gate u_cg_stage3 (.clk(clk), .enable(lane_valid[2]), .test_enable(scan_en), .gated_clk(stage_clk[2]));
  are_clock_gate u_cg_stage4 (.clk(clk), .enable(lane_valid[3]), .test_enable(scan_en), .gated_clk(stage_clk[3]));

  // Lanes
  logic [PART_W-1:0] lane_sum;

  are_fp32_add u_lane_0 (
    .stage_clk(stage_clk),
    .copy     (copy5_q),
    .a        (rx_delay_q5[31:0]),
    .b        (operand_q[31:0]),
    .sum      (lane_sum[31:0])
  );

  are_fp32_add u_lane_1 (
    .stage_clk(stage_clk),
    .copy     (copy5_q),
    .a        (rx_delay_q5[63:32]),
    .b        (operand_q[63:32]),
    .sum      (lane_sum[63:32])
  );

  if (ADDERS == 4) begin : g_upper_lanes
    are_fp32_add u_lane_2 (
      .stage_clk(stage_clk),
      .copy     (copy5_q),
      .a        (rx_delay_q5[95:64]),
      .b        (operand_q[95:64]),
      .sum      (lane_sum[95:64])
    );

    are_fp32_add u_lane_3 (
      .stage_clk(stage_clk),
      .copy     (copy5_q),
      .a        (rx_delay_q5[127:96]),
      .b        (operand_q[127:96]),
      .sum      (lane_sum[127:96])
    );
  end

  // Result register, E10
  if (HALVES == 1) begin : g_result_full
    logic result_clk;

    are_clock_gate u_cg_result (.clk(clk), .enable(valid9_q), .test_enable(scan_en), .gated_clk(result_clk));

    always_ff @(posedge result_clk) begin
      result_q <= lane_sum;
    end
  end else begin : g_result_halves
    logic valid10_q;
    logic result_low_clk;
    logic result_high_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid10_q <= 1'b0;
      end else begin
        valid10_q <= valid9_q;
      end
    end

    are_clock_gate u_cg_result_low (.clk(clk), .enable(valid9_q), .test_enable(scan_en), .gated_clk(result_low_clk));
    are_clock_gate u_cg_result_high (.clk(clk), .enable(valid10_q), .test_enable(scan_en), .gated_clk(result_high_clk));

    always_ff @(posedge result_low_clk) begin
      result_q[PART_W-1:0] <= lane_sum;
    end

    always_ff @(posedge result_high_clk) begin
      result_q[SLICE_W-1:PART_W] <= lane_sum;
    end
  end

  // Write queue data, one gated group per entry
  logic [WQ_DEPTH-1:0][SLICE_W-1:0] queue_data;

  for (genvar e = 0; e < WQ_DEPTH; e++) begin : g_queue
    logic               entry_clk;
    logic [SLICE_W-1:0] wq_data_q;

    are_clock_gate u_cg_entry (
      .clk        (clk),
      .enable     (queue_load_q[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      wq_data_q <= result_q;
    end

    assign queue_data[e] = wq_data_q;
  end

  // Queue head for the next cycle's write, read from the command before it is
  // registered. An entry that loads at the same edge is read as result_q, the
  // value it takes.
  logic               head_clk;
  logic [SLICE_W-1:0] queue_next;

  are_clock_gate u_cg_head (.clk(clk), .enable(|command.queue_read), .test_enable(scan_en), .gated_clk(head_clk));

  always_comb begin
    queue_next = '0;
    for (int e = 0; e < WQ_DEPTH; e++) begin
      queue_next = queue_next | ((queue_load_q[e] ? result_q : queue_data[e]) & {SLICE_W{command.queue_read[e]}});
    end
  end

  always_ff @(posedge head_clk) begin
    queue_head_q <= queue_next;
  end

  // Return register toward the send FIFO and the store FIFO
  logic               return_clk;
  logic [SLICE_W-1:0] read_data_q;

  are_clock_gate u_cg_return (.clk(clk), .enable(return_valid_q), .test_enable(scan_en), .gated_clk(return_clk));

  always_ff @(posedge return_clk) begin
    read_data_q <= return_read;
  end

  assign read_data = read_data_q;

endmodule
