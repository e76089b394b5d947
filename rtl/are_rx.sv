// Receive port: receive and skid registers (E0), classification and remap into E1, drop counters
// and the receive limit. One decoder classifies a beat on its way into E1, from the receive side
// or from the early buffer's replay register. Beats of the receive code go to E1, later rounds to
// the early buffer, and the rest are dropped and counted a few cycles later. A beat still at E1
// when its round ends was classified under the finished round, so it can only be a duplicate and
// is dropped.
module are_rx
  import are_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              flush,
  input  logic              clear_counters,

  // Receive stream
  input  logic              rx_tvalid,
  output logic              rx_tready,
  input  logic [BEAT_W-1:0] rx_tdata,
  input  logic [USER_W-1:0] rx_tuser,
  output logic [TAG_W-1:0]  rx_limit_tag,
  output logic [CODE_W-1:0] rx_limit_round,

  // Sequencer state
  input  logic              rx_enable,
  input  logic              limit_current,
  input  logic [TAG_W-1:0]  tag,
  input  logic [2:0]        p_log2,
  input  logic [CODE_W-1:0] rx_code,
  input  logic [CODE_W-1:0] last_code,
  input  logic              rx_finished,
  input  region_t           rx_region,
  input  logic              advanced,

  // Load beats from the DMA port register
  input  logic              load_valid,
  input  logic [ADDR_W-1:0] load_addr,

  // Early buffer
  input  logic              replay_valid,
  input  logic [CODE_W-1:0] replay_code,
  input  logic [INDEX_W-1:0] replay_index,
  output logic              replay_take,
  input  logic              early_full,
  input  logic              early_low,
  input  logic              range_error,
  output logic              park_valid,
  output logic [CODE_W-1:0] park_code,
  output logic [INDEX_W-1:0] park_index,

  // E1 beat
  input  logic              hold,
  output logic              e1_advance,
  output logic              e1_operand,
  output logic              e1_copy,
  output logic              e1_load,
  output logic              e1_replayed,
  output logic [ADDR_W-1:0] e1_addr,
  output logic [ADDR_W-1:0] lookup_addr,
  output logic [BANKS-1:0]  e1_bank,
  output logic [AGE_W-1:0]  e1_age,
  input  logic              dup_kill,

  // Received data to the slices and the early buffer
  output logic [BEAT_W-1:0] rx_data,
  output logic              q1_enable,
  output logic [1:0]        q1_select,

  // Counters
  output logic [COUNT_W-1:0] duplicates,
  output logic [COUNT_W-1:0] stale,
  output logic [COUNT_W-1:0] errors
);

  // At 8 lanes a beat holds the adders for two cycles, so the port takes one every other cycle
  localparam bit PACED = (LANES == 8);

  localparam logic [1:0] SELECT_PORT = 2'd0;
  localparam logic [1:0] SELECT_REPLAY = 2'd1;
  localparam logic [1:0] SELECT_LOAD = 2'd2;

  function automatic logic [AGE_W-1:0] age_step(input logic [AGE_W-1:0] age);
    return (&age) ? age : age + AGE_W'(1);
  endfunction

  function automatic logic [2:0] split_of(input logic [CODE_W-1:0] code, input logic [2:0] rounds_log2);
    return code[CODE_W-1] ? rounds_log2 - 3'd1 - code[2:0] : code[2:0];
  endfunction

  // Receive register (E0): it takes the port in every cycle, so the inputs go straight into flops.
  // A beat that the decoder does not take at once goes into a two-entry skid queue, whose data
  // never moves; only its pointers follow the decoder.
  logic              port_valid_q;
  logic [BEAT_W-1:0] port_data_q;
  logic [USER_W-1:0] port_user_q;
  logic              ready_q;
  logic              accept;

  assign rx_tready = ready_q && port_rst_n;
  assign accept = rx_tvalid && rx_tready;

  always_ff @(posedge clk) begin
    port_data_q <= rx_tdata;
    port_user_q <= rx_tuser;
  end

  logic [1:0]        skid_write_q;
  logic [1:0]        skid_read_q;
  logic [1:0]        skid_count_q;
  logic [BEAT_W-1:0] skid_data_q [2];
  logic [USER_W-1:0] skid_user_q [2];
  logic [AGE_W-1:0]  skid_age_q [2];
  logic              bypass;
  logic              head_valid;
  logic              head_take;
  logic              port_kept;
  logic              skid_pop;
  logic [1:0]        count_kept;
  logic [1:0]        count_taken;
  logic [1:0]        skid_count_next;
  logic              ready_kept;
  logic              ready_taken;

  // The head of the receive side is the receive register while the queue is empty
  assign bypass = (skid_count_q == 2'd0);
  assign head_valid = !bypass || port_valid_q;
  assign rx_data = bypass ? port_data_q : (skid_read_q[1] ? skid_data_q[1] : skid_data_q[0]);

  // The count and the ready are worked out for both outcomes of the decoder, which comes last
  assign count_kept = skid_count_q + {1'b0, port_valid_q};
  assign count_taken = bypass ? 2'd0 : count_kept - 2'd1;
  assign skid_count_next = head_take ? count_taken : count_kept;
  assign ready_kept = rx_enable && (accept ? (count_kept == 2'd0) && !PACED : (count_kept <= 2'd1));
  assign ready_taken = rx_enable && (accept ? (count_taken == 2'd0) && !PACED : (count_taken <= 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      port_valid_q <= 1'b0;
      ready_q <= 1'b0;
      skid_write_q <= 2'b01;
      skid_read_q <= 2'b01;
      skid_count_q <= '0;
    end else begin
      port_valid_q <= accept;
      ready_q <= head_take ? ready_taken : ready_kept;
      skid_count_q <= skid_count_next;
      if (port_kept) begin
        skid_write_q <= {skid_write_q[0], skid_write_q[1]};
      end
      if (skid_pop) begin
        skid_read_q <= {skid_read_q[0], skid_read_q[1]};
      end
    end
  end

  // Every beat in the receive register is copied into the entry under the write pointer; one taken
  // at once leaves the pointer where it is, so the copy is never used. The age kept with an entry
  // is already one ahead, the age the beat has when the decoder takes it.
  for (genvar e = 0; e < 2; e++) begin : g_skid
    always_ff @(posedge clk) begin
      if (port_valid_q && skid_write_q[e]) begin
        skid_data_q[e] <= port_data_q;
        skid_user_q[e] <= port_user_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_age_q[e] <= '0;
      end else if (port_valid_q && skid_write_q[e]) begin
        skid_age_q[e] <= AGE_W'(2);
      end else begin
        skid_age_q[e] <= age_step(skid_age_q[e]);
      end
    end
  end

  // E1 registers
  logic                e1_valid_q;
  logic                e1_copy_q;
  logic                e1_load_q;
  logic                e1_replayed_q;
  logic [ADDR_W-1:0]   e1_addr_q;
  logic [BANKS-1:0]    e1_bank_q;
  logic [AGE_W-1:0]    e1_age_q;
  logic                pace_q;
  logic                e1_free;

  // Only a reduce beat waits on the write queue: a copy beat makes no operand read. E1 is free
  // when its beat leaves or is dropped at a round end. A flush clears every register that the
  // decoder and the scheduler's grant decide, so only e1_advance, which the slices also take,
  // carries it.
  logic e1_go;

  assign e1_go = e1_valid_q && !(hold && !e1_copy_q) && !advanced && !pace_q;
  assign e1_advance = e1_go && !flush;
  assign e1_operand = e1_go && !e1_copy_q;
  assign e1_free = !e1_valid_q || advanced || (!(hold && !e1_copy_q) && !pace_q);

  // The decoder works from copies of the sequencer's state beside it. The tag and the round count
  // change only at a start, which is followed by the whole load. The receive code changes on the
  // edge that raises advanced (but for the end of the load, which leaves it at 0), so in that cycle
  // the copy is stale and the next code, worked out a cycle before, is taken instead.
  logic [TAG_W-1:0]  tag_copy_q;
  logic [2:0]        p_log2_copy_q;
  logic [CODE_W-1:0] code_copy_q;
  logic [CODE_W-1:0] code_next_q;
  logic              finished_copy_q;
  logic              last_copy_q;
  logic              enable_copy_q;
  logic              code_moved;

  always_ff @(posedge clk) begin
    tag_copy_q <= tag;
    p_log2_copy_q <= p_log2;
    code_copy_q <= rx_code;
    if (!rx_code[CODE_W-1] && rx_code[2:0] == p_log2_copy_q - 3'd1) begin
      code_next_q <= {1'b1, 3'd0};
    end else begin
      code_next_q <= rx_code + CODE_W'(1);
    end
    finished_copy_q <= rx_finished;
    last_copy_q <= (rx_code == last_code);
    enable_copy_q <= rx_enable;
  end

  assign code_moved = advanced && enable_copy_q;

  // Decoder sources: the replay register, the receive register and the two skid entries. Each is
  // classified in parallel from its own registers. The head of the receive side is picked by
  // registers alone, and the replay against the head comes last.
  localparam int SOURCES = 4;
  localparam int REPLAY = 0;
  localparam int PORT = 1;
  localparam int SKID = 2;

  logic [TAG_W-1:0]   source_tag [SOURCES];
  logic [CODE_W-1:0]  source_code [SOURCES];
  logic [INDEX_W-1:0] source_index [SOURCES];
  logic [AGE_W-1:0]   source_age [SOURCES];

  always_comb begin
    source_tag[REPLAY] = tag_copy_q;
    source_code[REPLAY] = replay_code;
    source_index[REPLAY] = replay_index;
    source_age[REPLAY] = '0;
    source_tag[PORT] = port_user_q[USER_W-1:CODE_W+INDEX_W];
    source_code[PORT] = port_user_q[CODE_W+INDEX_W-1:INDEX_W];
    source_index[PORT] = port_user_q[INDEX_W-1:0];
    source_age[PORT] = AGE_W'(1);
    for (int e = 0; e < 2; e++) begin
      source_tag[SKID+e] = skid_user_q[e][USER_W-1:CODE_W+INDEX_W];
      source_code[SKID+e] = skid_user_q[e][CODE_W+INDEX_W-1:INDEX_W];
      source_index[SKID+e] = skid_user_q[e][INDEX_W-1:0];
      source_age[SKID+e] = skid_age_q[e];
    end
  end

  // Classification
  logic [SOURCES-1:0] tag_equal;
  logic [SOURCES-1:0] round_valid;
  logic [SOURCES-1:0] code_equal;
  logic [SOURCES-1:0] code_later;
  logic [SOURCES-1:0] in_range;
  logic [SOURCES-1:0] source_pipe;
  logic [SOURCES-1:0] source_park;
  logic [SOURCES-1:0] source_bad;
  logic [ADDR_W-1:0]  source_addr [SOURCES];
  logic [BANKS-1:0]   source_bank [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      tag_equal[s] = (source_tag[s] == tag_copy_q);
      round_valid[s] = (source_code[s][2:0] < p_log2_copy_q);
      if (code_moved) begin
        code_equal[s] = (source_code[s] == code_next_q) && !last_copy_q;
        code_later[s] = (source_code[s] > code_next_q) && !last_copy_q;
      end else begin
        code_equal[s] = (source_code[s] == code_copy_q) && !finished_copy_q;
        code_later[s] = (source_code[s] > code_copy_q) && !finished_copy_q;
      end
      in_range[s] = ((source_index[s] & ~rx_region.index_mask) == '0);
      source_pipe[s] = tag_equal[s] && round_valid[s] && code_equal[s] && in_range[s];
      source_park[s] = tag_equal[s] && round_valid[s] && code_later[s];
      source_bad[s] = !round_valid[s];
      source_addr[s] = rx_region.base | (source_index[s] & rx_region.index_mask);
      source_bank[s] = BANKS'(1) << bank_of(source_addr[s]);
    end
  end

  // Head of the receive side
  logic [SOURCES-1:SKID] skid_select;
  logic                  head_pipe;
  logic                  head_park;
  logic                  head_tag_equal;
  logic                  head_bad;
  logic [TAG_W-1:0]      head_tag;
  logic [CODE_W-1:0]     head_code;
  logic [INDEX_W-1:0]    head_index;
  logic [ADDR_W-1:0]     head_addr;
  logic [BANKS-1:0]      head_bank;
  logic [AGE_W-1:0]      head_age;

  assign skid_select = bypass ? '0 : skid_read_q;

  always_comb begin
    head_pipe = bypass && source_pipe[PORT];
    head_park = bypass && source_park[PORT];
    head_tag_equal = bypass && tag_equal[PORT];
    head_bad = bypass && source_bad[PORT];
    head_tag = bypass ? source_tag[PORT] : '0;
    head_code = bypass ? source_code[PORT] : '0;
    head_index = bypass ? source_index[PORT] : '0;
    head_addr = bypass ? source_addr[PORT] : '0;
    head_bank = bypass ? source_bank[PORT] : '0;
    head_age = bypass ? source_age[PORT] : '0;
    for (int s = SKID; s < SOURCES; s++) begin
      if (skid_select[s]) begin
        head_pipe = head_pipe | source_pipe[s];
        head_park = head_park | source_park[s];
        head_tag_equal = head_tag_equal | tag_equal[s];
        head_bad = head_bad | source_bad[s];
        head_tag = head_tag | source_tag[s];
        head_code = head_code | source_code[s];
        head_index = head_index | source_index[s];
        head_addr = head_addr | source_addr[s];
        head_bank = head_bank | source_bank[s];
        head_age = head_age | source_age[s];
      end
    end
  end

  // A replay goes first when E1 can take it. The head moves on when its beat is dropped, parked
  // or taken into E1.
  logic select_replay;

  assign select_replay = replay_valid && e1_free;
  assign replay_take = select_replay && !flush;
  assign head_take = head_valid && !select_replay && !(head_park && early_full) && !(head_pipe && !e1_free);
  assign port_kept = port_valid_q && !(bypass && head_take);
  assign skid_pop = !bypass && head_take;

  logic pipe;
  logic drop;

  assign pipe = select_replay ? source_pipe[REPLAY] : (head_valid && head_pipe);
  assign drop = select_replay ? !source_pipe[REPLAY] && !source_park[REPLAY]
                              : (head_valid && !head_pipe && !head_park);

  assign park_valid = head_valid && !select_replay && head_park && !early_full && !flush;
  assign park_code = head_code;
  assign park_index = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e1_valid_q <= 1'b0;
      pace_q <= 1'b0;
    end else begin
      pace_q <= PACED && e1_advance;
      if (load_valid) begin
        e1_valid_q <= 1'b1;
      end else if (e1_free) begin
        e1_valid_q <= pipe;
      end
    end
  end

  // The E1 fields load whenever E1 is free, and e1_valid_q tells whether they hold a beat. The
  // replay register is chosen by its valid alone, which is the same as select_replay here.
  // lookup_addr is a copy of the address for the scoreboard's lookup, which fans out into every row.
  always_ff @(posedge clk) begin
    if (load_valid) begin
      e1_copy_q <= 1'b1;
      e1_load_q <= 1'b1;
      e1_replayed_q <= 1'b0;
      e1_addr_q <= load_addr;
      lookup_addr <= load_addr;
      e1_bank_q <= BANKS'(1) << bank_of(load_addr);
      e1_age_q <= '0;
    end else if (e1_free) begin
      e1_load_q <= 1'b0;
      e1_replayed_q <= replay_valid;
      if (replay_valid) begin
        e1_copy_q <= source_code[REPLAY][CODE_W-1];
        e1_addr_q <= source_addr[REPLAY];
        lookup_addr <= source_addr[REPLAY];
        e1_bank_q <= source_bank[REPLAY];
        e1_age_q <= source_age[REPLAY];
      end else begin
        e1_copy_q <= head_code[CODE_W-1];
        e1_addr_q <= head_addr;
        lookup_addr <= head_addr;
        e1_bank_q <= head_bank;
        e1_age_q <= head_age;
      end
    end else begin
      e1_age_q <= age_step(e1_age_q);
    end
  end

  assign e1_copy = e1_copy_q;
  assign e1_load = e1_load_q;
  assign e1_replayed = e1_replayed_q;
  assign e1_addr = e1_addr_q;
  assign e1_bank = e1_bank_q;
  assign e1_age = e1_age_q;

  // Received data into the slices' E1 register
  assign q1_enable = e1_free && (head_valid || replay_valid || load_valid);

  always_comb begin
    if (load_valid) begin
      q1_select = SELECT_LOAD;
    end else if (replay_valid) begin
      q1_select = SELECT_REPLAY;
    end else begin
      q1_select = SELECT_PORT;
    end
  end

  // Drops are sorted onto their counters three cycles later. The tag distance is worked out in
  // nibbles: each nibble's difference with and without a borrow in is registered first, and the
  // borrows pick between them a cycle later.
  localparam int NIBBLES = TAG_W / 4;

  logic                             drop_valid_q;
  logic                             drop_tag_equal_q;
  logic                             drop_bad_q;
  logic [TAG_W-1:0]                 drop_tag_q;
  logic [CODE_W-1:0]                drop_code_q;
  logic [INDEX_W-1:0]               drop_index_q;
  logic                             drop_outside;
  logic                             sort_valid_q;
  logic                             sort_tag_equal_q;
  logic                             sort_bad_q;
  logic [NIBBLES-1:0][1:0][4:0]     sort_nibble_q;
  logic [TAG_W-1:0]                 sort_age;
  logic                             sort_older;
  logic                             count_duplicate;
  logic                             count_stale;
  logic                             count_error;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= drop;
    end
  end

  // Half of reduce-scatter round 0 less one (N/2 - 1), from the receive region and code. The
  // region input means nothing once the receive side has finished, so the mask is held from then
  // until the next start.
  logic [ADDR_W:0]   first_half;
  logic [ADDR_W-1:0] first_mask_q;

  assign first_half = rx_region.half << split_of(rx_code, p_log2);

  always_ff @(posedge clk) begin
    if (!rx_finished) begin
      first_mask_q <= first_half[ADDR_W-1:0] - ADDR_W'(1);
    end
  end

  // A dropped beat's index is checked against the half of its own round here, a cycle after the
  // decoder, to keep the shift off the decoder's path. A dropped replay has the current tag, so
  // its tag is not kept.
  assign drop_outside = (drop_index_q & ~(first_mask_q >> split_of(drop_code_q, p_log2_copy_q))) != '0;

  always_ff @(posedge clk) begin
    drop_tag_equal_q <= select_replay || head_tag_equal;
    drop_bad_q <= select_replay ? source_bad[REPLAY] : head_bad;
    drop_tag_q <= head_tag;
    drop_code_q <= select_replay ? source_code[REPLAY] : head_code;
    drop_index_q <= select_replay ? source_index[REPLAY] : head_index;
    sort_tag_equal_q <= drop_tag_equal_q;
    sort_bad_q <= drop_bad_q || drop_outside;
    for (int n = 0; n < NIBBLES; n++) begin
      sort_nibble_q[n][0] <= {1'b0, tag_copy_q[4*n +: 4]} - {1'b0, drop_tag_q[4*n +: 4]};
      sort_nibble_q[n][1] <= {1'b0, tag_copy_q[4*n +: 4]} - {1'b0, drop_tag_q[4*n +: 4]} - 5'd1;
    end
  end

  always_comb begin
    logic borrow;
    borrow = 1'b0;
    for (int n = 0; n < NIBBLES; n++) begin
      sort_age[4*n +: 4] = sort_nibble_q[n][borrow][3:0];
      borrow = sort_nibble_q[n][borrow][4];
    end
  end

  assign sort_older = (sort_age != '0) && !sort_age[TAG_W-1];
  assign count_duplicate = sort_valid_q && sort_tag_equal_q && !sort_bad_q;
  assign count_stale = sort_valid_q && !sort_tag_equal_q && sort_older;
  assign count_error = sort_valid_q && (sort_tag_equal_q ? sort_bad_q : !sort_older);

  // Each event is registered once more before the counters
  logic count_duplicate_q;
  logic count_stale_q;
  logic count_error_q;
  logic dup_kill_q;
  logic range_error_q;
  logic stale_e1_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      sort_valid_q <= 1'b0;
      count_duplicate_q <= 1'b0;
      count_stale_q <= 1'b0;
      count_error_q <= 1'b0;
      dup_kill_q <= 1'b0;
      range_error_q <= 1'b0;
      stale_e1_q <= 1'b0;
    end else begin
      sort_valid_q <= drop_valid_q;
      count_duplicate_q <= count_duplicate;
      count_stale_q <= count_stale;
      count_error_q <= count_error;
      dup_kill_q <= dup_kill;
      range_error_q <= range_error;
      stale_e1_q <= advanced && e1_valid_q;
    end
  end

  // Drop counters, which stop at their maximum. Up to three events a cycle are added into the low
  // four bits, and a carry loads the upper bits from a registered copy of themselves plus one.
  // That copy is a cycle old, which is safe because a carry leaves at most 2 in the low bits, so
  // the next carry is four cycles away.
  localparam int COUNTERS = 3;
  localparam int LOW_W = 4;
  localparam int UPPER_W = COUNT_W - LOW_W;

  logic [COUNTERS-1:0][2:0]         count_events;
  logic [COUNTERS-1:0][COUNT_W-1:0] count_q;
  logic [COUNTERS-1:0][UPPER_W-1:0] upper_step_q;
  logic [COUNTERS-1:0]              upper_full_q;

  assign count_events[0] = {count_duplicate_q, dup_kill_q, stale_e1_q};
  assign count_events[1] = {count_stale_q, 2'b00};
  assign count_events[2] = {count_error_q, range_error_q, 1'b0};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [LOW_W:0] low_sum;

    assign low_sum = {1'b0, count_q[k][LOW_W-1:0]} + (LOW_W + 1)'(count_events[k][0])
                     + (LOW_W + 1)'(count_events[k][1]) + (LOW_W + 1)'(count_events[k][2]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear_counters) begin
        count_q[k] <= '0;
        upper_step_q[k] <= UPPER_W'(1);
        upper_full_q[k] <= 1'b0;
      end else begin
        if (&count_q[k] || (low_sum[LOW_W] && upper_full_q[k])) begin
          count_q[k] <= '1;
        end else if (low_sum[LOW_W]) begin
          count_q[k] <= {upper_step_q[k], low_sum[LOW_W-1:0]};
        end else begin
          count_q[k][LOW_W-1:0] <= low_sum[LOW_W-1:0];
        end
        upper_step_q[k] <= count_q[k][COUNT_W-1:LOW_W] + UPPER_W'(1);
        upper_full_q[k] <= &count_q[k][COUNT_W-1:LOW_W];
      end
    end
  end

  assign duplicates = count_q[0];
  assign stale = count_q[1];
  assign errors = count_q[2];

  // Receive limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_limit_tag <= '0;
      rx_limit_round <= '0;
    end else begin
      rx_limit_tag <= tag;
      rx_limit_round <= (limit_current || early_low) ? rx_code : last_code;
    end
  end

endmodule
