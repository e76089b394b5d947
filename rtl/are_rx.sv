// Receive port: receive and skid registers (E0), classification and remap into E1, drop counters
// and the receive limit. One decoder classifies a beat on its way into E1, from the receive side
// or from the early buffer's replay register. Beats of the receive code go to E1, later rounds to
// the early buffer, and the rest are dropped and counted a cycle later. A beat still at E1 when its
// round ends was classified under the finished round, so it can only be a duplicate and is dropped.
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
  output logic              e1_copy,
  output logic              e1_load,
  output logic              e1_replayed,
  output logic [ADDR_W-1:0] e1_addr,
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

  // Drop counters stop at their maximum
  function automatic logic [COUNT_W-1:0] count_add(input logic [COUNT_W-1:0] count, input logic first,
                                                   input logic second, input logic third);
    logic [COUNT_W:0] total;
    total = {1'b0, count} + (COUNT_W + 1)'(first) + (COUNT_W + 1)'(second) + (COUNT_W + 1)'(third);
    return total[COUNT_W] ? '1 : total[COUNT_W-1:0];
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
  logic [BEAT_W-1:0] head_data;
  logic [USER_W-1:0] head_user;
  logic [AGE_W-1:0]  head_age;
  logic              head_take;
  logic [1:0]        skid_count_next;
  logic              port_kept;

  // The head of the receive side is the receive register while the queue is empty
  assign bypass = (skid_count_q == 2'd0);
  assign head_valid = bypass ? port_valid_q : 1'b1;
  assign head_data = bypass ? port_data_q : (skid_read_q[1] ? skid_data_q[1] : skid_data_q[0]);
  assign head_user = bypass ? port_user_q : (skid_read_q[1] ? skid_user_q[1] : skid_user_q[0]);
  assign head_age = bypass ? '0 : (skid_read_q[1] ? skid_age_q[1] : skid_age_q[0]);
  assign port_kept = port_valid_q && !(bypass && head_take);
  assign skid_count_next = skid_count_q + {1'b0, port_kept} - {1'b0, head_take && !bypass};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      port_valid_q <= 1'b0;
      ready_q <= 1'b0;
      skid_write_q <= 2'b01;
      skid_read_q <= 2'b01;
      skid_count_q <= '0;
    end else begin
      port_valid_q <= accept;
      ready_q <= rx_enable && ({1'b0, skid_count_next} + {2'b0, accept} <= 3'd1) && !(PACED && accept);
      skid_count_q <= skid_count_next;
      if (port_kept) begin
        skid_write_q <= {skid_write_q[0], skid_write_q[1]};
      end
      if (head_take && !bypass) begin
        skid_read_q <= {skid_read_q[0], skid_read_q[1]};
      end
    end
  end

  // Every beat in the receive register is copied into the entry under the write pointer; one taken
  // at once leaves the pointer where it is, so the copy is never used.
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
        skid_age_q[e] <= AGE_W'(1);
      end else begin
        skid_age_q[e] <= age_step(skid_age_q[e]);
      end
    end
  end

  assign rx_data = head_data;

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
  logic                e1_hold;

  // Only a reduce beat waits on the write queue: a copy beat makes no operand read
  assign e1_advance = e1_valid_q && !(hold && !e1_copy_q) && !advanced && !pace_q && !flush;
  assign e1_free = !e1_valid_q || e1_advance || advanced;
  assign e1_hold = e1_valid_q && !e1_advance && !advanced;

  // Decoder source: a replay when E1 can take it, else the receive side
  logic                select_replay;
  logic                select_port;
  logic                decode_valid;
  logic [TAG_W-1:0]    decode_tag;
  logic [CODE_W-1:0]   decode_code;
  logic [INDEX_W-1:0]  decode_index;
  logic [AGE_W-1:0]    decode_age;
  logic                stale_e1;

  assign select_replay = replay_valid && e1_free;
  assign select_port = !select_replay;
  assign replay_take = select_replay && !flush;
  assign stale_e1 = advanced && e1_valid_q;

  always_comb begin
    if (select_replay) begin
      decode_valid = 1'b1;
      decode_tag = tag;
      decode_code = replay_code;
      decode_index = replay_index;
      decode_age = '0;
    end else begin
      decode_valid = head_valid;
      decode_tag = head_user[USER_W-1:CODE_W+INDEX_W];
      decode_code = head_user[CODE_W+INDEX_W-1:INDEX_W];
      decode_index = head_user[INDEX_W-1:0];
      decode_age = age_step(head_age);
    end
  end

  // Classification
  logic              tag_equal;
  logic              round_valid;
  logic              code_equal;
  logic              code_later;
  logic              in_range;
  logic              pipe;
  logic              park;
  logic              drop;
  logic [ADDR_W-1:0] decode_addr;

  assign tag_equal = (decode_tag == tag);
  assign round_valid = (decode_code[2:0] < p_log2);
  assign code_equal = (decode_code == rx_code) && !rx_finished;
  assign code_later = (decode_code > rx_code) && !rx_finished;
  assign in_range = ((decode_index & ~rx_region.index_mask) == '0);
  assign pipe = decode_valid && tag_equal && round_valid && code_equal && in_range;
  assign park = decode_valid && tag_equal && round_valid && code_later;
  assign drop = decode_valid && !pipe && !park;
  assign decode_addr = rx_region.base | (decode_index & rx_region.index_mask);

  // The receive register moves on when its beat is dropped, parked or taken into E1
  assign head_take = head_valid && select_port && (drop || (park && !early_full) || (pipe && e1_free));

  assign park_valid = head_valid && select_port && park && !early_full && !flush;
  assign park_code = decode_code;
  assign park_index = decode_index;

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

  always_ff @(posedge clk) begin
    if (load_valid) begin
      e1_copy_q <= 1'b1;
      e1_load_q <= 1'b1;
      e1_replayed_q <= 1'b0;
      e1_addr_q <= load_addr;
      e1_bank_q <= BANKS'(1) << bank_of(load_addr);
      e1_age_q <= '0;
    end else if (e1_free && pipe) begin
      e1_copy_q <= decode_code[CODE_W-1];
      e1_load_q <= 1'b0;
      e1_replayed_q <= select_replay;
      e1_addr_q <= decode_addr;
      e1_bank_q <= BANKS'(1) << bank_of(decode_addr);
      e1_age_q <= decode_age;
    end else if (e1_hold) begin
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
  assign q1_enable = !e1_hold && (head_valid || replay_valid || load_valid);

  always_comb begin
    if (load_valid) begin
      q1_select = SELECT_LOAD;
    end else if (replay_valid) begin
      q1_select = SELECT_REPLAY;
    end else begin
      q1_select = SELECT_PORT;
    end
  end

  // Drops are sorted onto their counters in the next cycle
  logic             drop_valid_q;
  logic             drop_tag_equal_q;
  logic             drop_bad_q;
  logic [TAG_W-1:0] drop_tag_q;
  logic [TAG_W-1:0] drop_age;
  logic             drop_older;
  logic             count_duplicate;
  logic             count_stale;
  logic             count_error;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      drop_tag_equal_q <= tag_equal;
      drop_bad_q <= !round_valid || (code_equal && !in_range);
      drop_tag_q <= decode_tag;
    end
  end

  assign drop_age = tag - drop_tag_q;
  assign drop_older = (drop_age != '0) && !drop_age[TAG_W-1];
  assign count_duplicate = drop_valid_q && drop_tag_equal_q && !drop_bad_q;
  assign count_stale = drop_valid_q && !drop_tag_equal_q && drop_older;
  assign count_error = drop_valid_q && (drop_tag_equal_q ? drop_bad_q : !drop_older);

  // Each event is registered once more before the adders, so the duplicate check's cone ends here
  logic count_duplicate_q;
  logic count_stale_q;
  logic count_error_q;
  logic dup_kill_q;
  logic range_error_q;
  logic stale_e1_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      count_duplicate_q <= 1'b0;
      count_stale_q <= 1'b0;
      count_error_q <= 1'b0;
      dup_kill_q <= 1'b0;
      range_error_q <= 1'b0;
      stale_e1_q <= 1'b0;
    end else begin
      count_duplicate_q <= count_duplicate;
      count_stale_q <= count_stale;
      count_error_q <= count_error;
      dup_kill_q <= dup_kill;
      range_error_q <= range_error;
      stale_e1_q <= stale_e1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      duplicates <= '0;
      stale <= '0;
      errors <= '0;
    end else begin
      duplicates <= count_add(duplicates, count_duplicate_q, dup_kill_q, stale_e1_q);
      stale <= count_add(stale, count_stale_q, 1'b0, 1'b0);
      errors <= count_add(errors, count_error_q, range_error_q, 1'b0);
    end
  end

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
