// Early buffer: 64 beats of later rounds in two 64x256 macros, with a tag table of their codes and
// indices. A park writes the beat from the receive register into the park slot, a free entry kept
// in a register and refilled from the other free entries when it is used. The table entry is
// written a cycle later from registers, after the index has been checked against its own round's
// half size, so an out-of-range beat is never replayed and counts as an error. An entry whose
// code has reached the receive code is read and held in the replay register until the receive
// decoder takes it. A park has the macros first.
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
  localparam int GROUPS = 8;
  localparam int GROUP_W = 3;
  localparam int GROUP_SIZE = EARLY_DEPTH / GROUPS;

  function automatic logic [INDEX_W-1:0] high_bits(input logic [CODE_W-1:0] code, input logic [2:0] rounds_log2,
                                                    input logic [3:0] size_log2);
    logic [2:0] split;
    logic [3:0] k;
    split = code[CODE_W-1] ? (rounds_log2 - 3'd1 - code[2:0]) : code[2:0];
    k = size_log2 - 4'd1 - {1'b0, split};
    return ~((INDEX_W'(1) << k) - INDEX_W'(1));
  endfunction

  // Tag table
  logic [EARLY_DEPTH-1:0]  valid_q;
  logic [CODE_W-1:0]       code_q [EARLY_DEPTH];
  logic [INDEX_W-1:0]      index_q [EARLY_DEPTH];
  logic [ENTRY_W:0]        free_q;
  logic                    free_low_q;
  logic                    free_seven_q;

  // Range check of the beat parked in the last cycle, by its own round. The check registers load
  // in every cycle and count only behind a park.
  logic                    check_valid_q;
  logic [EARLY_DEPTH-1:0]  check_slot_q;
  logic [ENTRY_W-1:0]      check_entry_q;
  logic [CODE_W-1:0]       check_code_q;
  logic [INDEX_W-1:0]      check_index_q;
  logic                    check_fail;
  logic [EARLY_DEPTH-1:0]  check_pending;

  // A read clears its entry's valid bit a cycle after the pick, from registers, and the entry
  // counts as free from that cycle on. Held entries are the valid ones less those being cleared.
  logic                    read_q;
  logic [EARLY_DEPTH-1:0]  read_pick_q;
  logic [EARLY_DEPTH-1:0]  held;

  // Index bits at or above the half size of each round code, from the configuration
  logic [INDEX_W-1:0] high_mask_q [1 << CODE_W];

  always_ff @(posedge clk) begin
    for (int code = 0; code < (1 << CODE_W); code++) begin
      high_mask_q[code] <= high_bits(CODE_W'(code), p_log2, n_log2);
    end
  end

  // A failed entry is written valid like any other and masked and cleared a cycle later from
  // registers, so the check result drives only the free count, the slot and the error count
  logic [INDEX_W-1:0]      check_mask;
  logic                    fail_q;
  logic [EARLY_DEPTH-1:0]  fail_slot_q;

  always_comb begin
    check_mask = '0;
    for (int code = 0; code < (1 << CODE_W); code++) begin
      if (check_code_q == CODE_W'(code)) begin
        check_mask = check_mask | high_mask_q[code];
      end
    end
  end

  assign check_fail = check_valid_q && ((check_index_q & check_mask) != '0);
  assign held = valid_q & ~(read_q ? read_pick_q : '0) & ~(fail_q ? fail_slot_q : '0);
  assign check_pending = check_valid_q ? check_slot_q : '0;

  // Park slot, with the entry it moves to when a park takes it: the lowest entry that is neither
  // valid, pending nor the slot, else the entry that fails its check now, else the one being read
  logic                    slot_valid_q;
  logic [EARLY_DEPTH-1:0]  slot_q;
  logic [ENTRY_W-1:0]      slot_entry_q;
  logic [EARLY_DEPTH-1:0]  spare;
  logic [EARLY_DEPTH-1:0]  spare_pick;
  logic [ENTRY_W-1:0]      spare_entry;
  logic                    spare_any;
  logic [EARLY_DEPTH-1:0]  refill;
  logic [ENTRY_W-1:0]      refill_entry;
  logic                    refill_valid;

  // The spare search reaches every entry, so it has its own copy of the check flag for each group
  logic [GROUPS-1:0]       check_group_q;
  logic [EARLY_DEPTH-1:0]  pending_spread;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check_group_q <= '0;
    end else begin
      check_group_q <= {GROUPS{park_valid}};
    end
  end

  always_comb begin
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      pending_spread[e] = check_group_q[e / GROUP_SIZE] && check_slot_q[e];
    end
  end

  // Lowest spare entry, searched by group and within each group side by side
  logic [GROUPS-1:0]     spare_group;
  logic [GROUPS-1:0]     spare_group_first;
  logic [GROUP_W-1:0]    spare_group_entry;

  always_comb begin
    spare = ~held & ~pending_spread & ~(slot_valid_q ? slot_q : '0);
    for (int g = 0; g < GROUPS; g++) begin
      spare_group[g] = |spare[g*GROUP_SIZE +: GROUP_SIZE];
    end
    spare_group_first = spare_group & ~(spare_group << 1) & ~(spare_group << 2) & ~(spare_group << 3)
                        & ~(spare_group << 4) & ~(spare_group << 5) & ~(spare_group << 6) & ~(spare_group << 7);
    spare_group_entry = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (spare_group_first[g]) begin
        spare_group_entry = spare_group_entry | GROUP_W'(g);
      end
    end
    spare_pick = '0;
    spare_entry = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_SIZE-1:0] lowest;
      logic [GROUP_W-1:0]    lowest_entry;
      lowest = '0;
      lowest_entry = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (spare[g*GROUP_SIZE + i]) begin
          lowest = GROUP_SIZE'(1) << i;
          lowest_entry = GROUP_W'(i);
        end
      end
      if (spare_group_first[g]) begin
        spare_pick[g*GROUP_SIZE +: GROUP_SIZE] = lowest;
        spare_entry = spare_entry | {spare_group_entry, lowest_entry};
      end
    end
    spare_any = |spare_group;
    refill = spare_any ? spare_pick : check_slot_q;
    refill_entry = spare_any ? spare_entry : check_entry_q;
    refill_valid = spare_any || check_fail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check_valid_q <= 1'b0;
      range_error <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      check_valid_q <= park_valid;
      range_error <= check_fail;
      fail_q <= check_fail;
    end
  end

  always_ff @(posedge clk) begin
    fail_slot_q <= check_slot_q;
    check_slot_q <= slot_q;
    check_entry_q <= slot_entry_q;
    check_code_q <= park_code;
    check_index_q <= park_index;
  end

  // Replay pick in two levels. The first keeps, for each group of eight entries, the lowest valid
  // entry of the receive code or earlier, in registers loaded from the compare of the last cycle.
  // The second picks the lowest such group, unless the entry whose table write was pending comes
  // first, which is known a cycle ahead, so its range check never reaches the first level. An
  // entry left behind by a finished round goes back through the decoder and is dropped there.
  logic [CODE_W-1:0]                  match_limit;
  logic [EARLY_DEPTH-1:0]             match;
  logic [EARLY_DEPTH-1:0]             pending_below;
  logic [GROUPS-1:0]                  group_any_q;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]  group_pick_q;
  logic [GROUPS-1:0][GROUP_W-1:0]     group_entry_q;
  logic [CODE_W-1:0]                  group_code_q [GROUPS];
  logic [INDEX_W-1:0]                 group_index_q [GROUPS];
  logic                               joined_valid_q;
  logic                               joined_first_q;
  logic [EARLY_DEPTH-1:0]             joined_slot_q;
  logic [ENTRY_W-1:0]                 joined_entry_q;
  logic [CODE_W-1:0]                  joined_code_q;
  logic [INDEX_W-1:0]                 joined_index_q;

  assign match_limit = rx_finished ? '1 : rx_code;

  always_comb begin
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      match[e] = held[e] && (code_q[e] <= match_limit);
    end
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      pending_below[e] = |(check_slot_q >> (e + 1));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] pick;
    logic [GROUP_W-1:0]    pick_entry;
    logic [CODE_W-1:0]     pick_code;
    logic [INDEX_W-1:0]    pick_index;

    always_comb begin
      pick = '0;
      pick_entry = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (match[g*GROUP_SIZE + i]) begin
          pick = GROUP_SIZE'(1) << i;
          pick_entry = GROUP_W'(i);
        end
      end
      pick_code = '0;
      pick_index = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (pick[i]) begin
          pick_code = pick_code | code_q[g*GROUP_SIZE + i];
          pick_index = pick_index | index_q[g*GROUP_SIZE + i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        group_any_q[g] <= 1'b0;
      end else begin
        group_any_q[g] <= |match[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    always_ff @(posedge clk) begin
      group_pick_q[g] <= pick;
      group_entry_q[g] <= pick_entry;
      group_code_q[g] <= pick_code;
      group_index_q[g] <= pick_index;
    end
  end

  // The entry whose check passes this cycle, and whether no valid entry below it matches, which
  // makes it the next pick
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      joined_valid_q <= 1'b0;
    end else begin
      joined_valid_q <= check_valid_q && !check_fail && (check_code_q <= match_limit);
    end
  end

  always_ff @(posedge clk) begin
    joined_first_q <= !(|(match & pending_below));
    joined_slot_q <= check_slot_q;
    joined_entry_q <= check_entry_q;
    joined_code_q <= check_code_q;
    joined_index_q <= check_index_q;
  end

  logic [GROUPS-1:0]       group_select;
  logic                    joined_pick;
  logic                    match_any;
  logic [EARLY_DEPTH-1:0]  match_pick;
  logic [ENTRY_W-1:0]      match_entry;
  logic [CODE_W-1:0]       pick_code;
  logic [INDEX_W-1:0]      pick_index;

  always_comb begin
    group_select = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        group_select = GROUPS'(1) << g;
      end
    end
    match_any = (|group_any_q) || joined_valid_q;
    joined_pick = joined_valid_q && joined_first_q;
    match_pick = '0;
    match_entry = '0;
    pick_code = '0;
    pick_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_select[g]) begin
        match_pick[g*GROUP_SIZE +: GROUP_SIZE] = group_pick_q[g];
        match_entry = match_entry | {GROUP_W'(g), group_entry_q[g]};
        pick_code = pick_code | group_code_q[g];
        pick_index = pick_index | group_index_q[g];
      end
    end
    if (joined_pick) begin
      match_pick = joined_slot_q;
      match_entry = joined_entry_q;
      pick_code = joined_code_q;
      pick_index = joined_index_q;
    end
  end

  // One replay at a time: read, read data, replay register. Reads are at least three cycles
  // apart, which covers the cycle the group registers lag behind the table.
  logic                    read_issue;
  logic                    data_q;
  logic [CODE_W-1:0]       read_code_q;
  logic [INDEX_W-1:0]      read_index_q;
  logic [CODE_W-1:0]       data_code_q;
  logic [INDEX_W-1:0]      data_index_q;

  // Free count, with the candidates for a park and for a read prepared ahead of both. A park and
  // a read never come in the same cycle.
  logic             read_ready;
  logic             replay_free;
  logic [ENTRY_W:0] free_less;
  logic [ENTRY_W:0] free_more;
  logic [ENTRY_W:0] free_two_more;
  logic [ENTRY_W:0] free_kept;
  logic [ENTRY_W:0] free_parked;
  logic [ENTRY_W:0] free_read;

  assign read_ready = match_any && !read_q && !data_q && !flush;
  assign replay_free = !replay_valid || replay_take;
  assign free_less = free_q - (ENTRY_W + 1)'(1);
  assign free_more = free_q + (ENTRY_W + 1)'(1);
  assign free_two_more = free_q + (ENTRY_W + 1)'(2);
  assign free_kept = check_fail ? free_more : free_q;
  assign free_parked = check_fail ? free_q : free_less;
  assign free_read = read_ready ? (check_fail ? free_two_more : free_more) : free_kept;

  assign read_issue = read_ready && replay_free && !park_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
      free_q <= (ENTRY_W + 1)'(EARLY_DEPTH);
      free_low_q <= 1'b0;
      free_seven_q <= 1'b0;
      slot_valid_q <= 1'b1;
      slot_q <= EARLY_DEPTH'(1);
      slot_entry_q <= '0;
      read_q <= 1'b0;
      data_q <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (park_valid) begin
        free_q <= free_parked;
        free_low_q <= (free_q <= (ENTRY_W + 1)'(EARLY_LOW + 1));
        free_seven_q <= (free_q == (ENTRY_W + 1)'(EARLY_LOW + 2));
      end else begin
        free_q <= replay_free ? free_read : free_kept;
        free_low_q <= (free_q <= (ENTRY_W + 1)'(EARLY_LOW));
        free_seven_q <= (free_q == (ENTRY_W + 1)'(EARLY_LOW + 1));
      end

      for (int e = 0; e < EARLY_DEPTH; e++) begin
        if (check_pending[e]) begin
          valid_q[e] <= 1'b1;
        end else if ((read_q && read_pick_q[e]) || (fail_q && fail_slot_q[e])) begin
          valid_q[e] <= 1'b0;
        end
      end

      if (park_valid) begin
        slot_valid_q <= refill_valid;
        slot_q <= refill;
        slot_entry_q <= refill_entry;
      end else if (!slot_valid_q) begin
        if (refill_valid) begin
          slot_valid_q <= 1'b1;
          slot_q <= refill;
          slot_entry_q <= refill_entry;
        end else begin
          slot_valid_q <= read_issue;
          slot_q <= match_pick;
          slot_entry_q <= match_entry;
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
    for (int e = 0; e < EARLY_DEPTH; e++) begin
      if (check_pending[e]) begin
        code_q[e] <= check_code_q;
        index_q[e] <= check_index_q;
      end
    end
  end

  // Pick registers load in every cycle and count only behind a read
  always_ff @(posedge clk) begin
    read_pick_q <= match_pick;
    read_code_q <= pick_code;
    read_index_q <= pick_index;
    if (read_q) begin
      data_code_q <= read_code_q;
      data_index_q <= read_index_q;
    end
    if (data_q) begin
      replay_code <= data_code_q;
      replay_index <= data_index_q;
    end
  end

  // The slot is valid exactly while some entry is free. The limit falls in the cycle of the park
  // that leaves 6 or fewer entries free.
  assign early_full = !slot_valid_q;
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
      mem_addr_q <= park_valid ? slot_entry_q : match_entry;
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
