// Early buffer: 64 beats of later rounds in two 64x256 macros, with a tag table of their codes and
// indices. A park takes the first free entry and writes the beat from the receive register. The
// table entry is written a cycle later from registers, after the index has been checked against
// its own round's half size, so an out-of-range beat never becomes valid and counts as an error. When an entry's code reaches the receive code it is read and held
// in the replay register until the receive decoder takes it. A park has the macros first.
module are_early
  import are_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic [2:0]         p_log2,
  input  logic [3:0]         n_log2,
  input  logic [CODE_W-1:0]  rx_code,
  input  logic               rx_finished,

  input  logic               park_valid,
  input  logic [CODE_W-1:0]  park_code,
  input  logic [INDEX_W-1:0] park_index,
  input  logic [BEAT_W-1:0]  park_data,

  output logic               replay_valid,
  output logic [CODE_W-1:0]  replay_code,
  output logic [INDEX_W-1:0] replay_index,
  output logic [BEAT_W-1:0]  replay_data,
  input  logic               replay_take,

  output logic               early_full,
  output logic               early_low,
  output logic               range_error
);

  localparam int ENTRY_W = 6;

  // Tag table
  logic [EARLY_DEPTH-1:0]  valid_q;
  logic [CODE_W-1:0]       code_q [EARLY_DEPTH];
  logic [INDEX_W-1:0]      index_q [EARLY_DEPTH];
  logic [ENTRY_W:0]        free_q;
  logic                    free_low_q;
  logic                    free_seven_q;

  // Range check of the beat parked in the last cycle, by its own round
  logic                    check_valid_q;
  logic [ENTRY_W-1:0]      check_entry_q;
  logic [CODE_W-1:0]       check_code_q;
  logic [INDEX_W-1:0]      check_index_q;
  logic [2:0]              check_split;
  logic [3:0]              check_k;
  logic [INDEX_W-1:0]      check_high;
  logic                    check_fail;

  assign check_split = check_code_q[CODE_W-1] ? (p_log2 - 3'd1 - check_code_q[2:0]) : check_code_q[2:0];
  assign check_k = n_log2 - 4'd1 - {1'b0, check_split};
  assign check_high = check_index_q >> check_k;
  assign check_fail = check_valid_q && (check_high != '0);

  // First free entry, leaving out the one whose table write is still pending
  logic [ENTRY_W-1:0]      park_entry;
  logic [EARLY_DEPTH-1:0]  taken;

  always_comb begin
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      taken[e] = valid_q[e] || (check_valid_q && check_entry_q == ENTRY_W'(e));
    end
    park_entry = '0;
    for (int e = EARLY_DEPTH - 1; e >= 0; e--) begin
      if (!taken[e]) begin
        park_entry = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check_valid_q <= 1'b0;
      range_error <= 1'b0;
    end else begin
      check_valid_q <= park_valid;
      range_error <= check_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      check_entry_q <= park_entry;
      check_code_q <= park_code;
      check_index_q <= park_index;
    end
  end

  // Replay pick: the first entry of the receive code or earlier. An entry left behind by a
  // finished round goes back through the decoder and is dropped there. The comparison is
  // registered, so a new entry or a new receive code counts a cycle later.
  logic [EARLY_DEPTH-1:0]  match_q;
  logic [EARLY_DEPTH-1:0]  match;
  logic [EARLY_DEPTH-1:0]  match_pick;
  logic                    match_any;
  logic                    read_issue;
  logic                    read_q;
  logic                    data_q;
  logic [CODE_W-1:0]       read_code_q;
  logic [INDEX_W-1:0]      read_index_q;
  logic [CODE_W-1:0]       data_code_q;
  logic [INDEX_W-1:0]      data_index_q;
  logic [ENTRY_W-1:0]      match_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      if (check_valid_q && check_entry_q == ENTRY_W'(e)) begin
        match_q[e] <= rx_finished || check_code_q <= rx_code;
      end else begin
        match_q[e] <= rx_finished || code_q[e] <= rx_code;
      end
    end
  end

  always_comb begin
    match = match_q & valid_q;
    match_pick = '0;
    match_entry = '0;
    for (int e = EARLY_DEPTH - 1; e >= 0; e--) begin
      if (match[e]) begin
        match_pick = EARLY_DEPTH'(1) << e;
        match_entry = ENTRY_W'(e);
      end
    end
  end

  // One replay at a time: read, read data, replay register
  assign match_any = |match;
  assign read_issue = match_any && !park_valid && !read_q && !data_q && (!replay_valid || replay_take) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
      free_q <= (ENTRY_W + 1)'(EARLY_DEPTH);
      free_low_q <= 1'b0;
      free_seven_q <= 1'b0;
      read_q <= 1'b0;
      data_q <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      free_q <= free_q - (ENTRY_W + 1)'(park_valid) + (ENTRY_W + 1)'(read_issue) + (ENTRY_W + 1)'(check_fail);
      free_low_q <= (free_q - (ENTRY_W + 1)'(park_valid) <= (ENTRY_W + 1)'(EARLY_LOW));
      free_seven_q <= (free_q - (ENTRY_W + 1)'(park_valid) == (ENTRY_W + 1)'(EARLY_LOW + 1));
      for (int e = 0; e < EARLY_DEPTH; e++) begin
        if (check_valid_q && !check_fail && check_entry_q == ENTRY_W'(e)) begin
          valid_q[e] <= 1'b1;
        end else if (read_issue && match_pick[e]) begin
          valid_q[e] <= 1'b0;
        end
      end
      read_q <= read_issue;
      data_q <= read_q;
      if (data_q) begin
        replay_valid <= 1'b1;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      code_q[check_entry_q] <= check_code_q;
      index_q[check_entry_q] <= check_index_q;
    end
  end

  logic [CODE_W-1:0]  pick_code;
  logic [INDEX_W-1:0] pick_index;

  always_comb begin
    pick_code = '0;
    pick_index = '0;
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      if (match_pick[e]) begin
        pick_code = pick_code | code_q[e];
        pick_index = pick_index | index_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_code_q <= pick_code;
      read_index_q <= pick_index;
    end
    if (read_q) begin
      data_code_q <= read_code_q;
      data_index_q <= read_index_q;
    end
    if (data_q) begin
      replay_code <= data_code_q;
      replay_index <= data_index_q;
    end
  end

  // The limit falls in the cycle of the park that leaves 6 or fewer entries free
  assign early_full = (free_q == '0);
  assign early_low = free_low_q || (park_valid && free_seven_q);

  // Macro inputs, registered beside the macros
  logic                    mem_ce_q;
  logic                    mem_we_q;
  logic [ENTRY_W-1:0]      mem_addr_q;
  logic [BEAT_W-1:0]       write_data_q;
  logic [BEAT_W-1:0]       read_data;
  logic                    write_clk;
  logic                    replay_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      mem_addr_q <= '0;
    end else begin
      mem_ce_q <= park_valid || read_issue;
      mem_we_q <= park_valid;
      mem_addr_q <= park_valid ? park_entry : match_entry;
    end
  end

  are_clock_gate u_cg_write (.clk(clk), .enable(park_valid), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    write_data_q <= park_data;
  end

  are_sram_64x256 u_mem_lo (
    .clk  (clk),
    .ce   (mem_ce_q),
    .we   (mem_we_q),
    .addr (mem_addr_q),
    .wdata(write_data_q[BEAT_W/2-1:0]),
    .rdata(read_data[BEAT_W/2-1:0])
  );

  are_sram_64x256 u_mem_hi (
    .clk  (clk),
    .ce   (mem_ce_q),
    .we   (mem_we_q),
    .addr (mem_addr_q),
    .wdata(write_data_q[BEAT_W-1:BEAT_W/2]),
    .rdata(read_data[BEAT_W-1:BEAT_W/2])
  );

  // Replay register, loaded in the cycle the read data is out
  are_clock_gate u_cg_replay (.clk(clk), .enable(data_q), .test_enable(scan_en), .gated_clk(replay_clk));

  always_ff @(posedge replay_clk) begin
    replay_data <= read_data;
  end

endmodule
