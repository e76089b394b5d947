// Receive port: skid and receive registers (E0), classification and remap into E1, drop counters
// and the receive limit. One decoder classifies a beat on its way into E1: from the receive
// register, from the early buffer's replay register, or E1's own beat again in the cycle after a
// round advance, because its address was built for the old round. Beats of the receive code go to
// E1, later rounds to the early buffer, and the rest are dropped and counted a cycle later.
module are_rx
  import are_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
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
                                                   input logic second);
    logic [COUNT_W:0] total;
    total = {1'b0, count} + (COUNT_W + 1)'(first) + (COUNT_W + 1)'(second);
    return total[COUNT_W] ? '1 : total[COUNT_W-1:0];
  endfunction

  // Receive and skid registers (E0)
  logic              main_valid_q;
  logic [BEAT_W-1:0] main_data_q;
  logic [USER_W-1:0] main_user_q;
  logic [AGE_W-1:0]  main_age_q;
  logic              skid_valid_q;
  logic [BEAT_W-1:0] skid_data_q;
  logic [USER_W-1:0] skid_user_q;
  logic [AGE_W-1:0]  skid_age_q;
  logic              ready_q;
  logic              accept;
  logic              main_take;
  logic              main_free;
  logic              skid_valid_next;

  assign rx_tready = ready_q && rst_n;
  assign accept = rx_tvalid && rx_tready;
  assign main_free = !main_valid_q || main_take;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid_q <= main_free ? (skid_valid_q || accept) : 1'b1;
      skid_valid_q <= skid_valid_next;
      ready_q <= rx_enable && !skid_valid_next && !(PACED && accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_age_q <= '0;
      skid_age_q <= '0;
    end else begin
      if (main_free) begin
        main_age_q <= skid_valid_q ? age_step(skid_age_q) : '0;
      end else begin
        main_age_q <= age_step(main_age_q);
      end
      if (main_free || !skid_valid_q) begin
        skid_age_q <= '0;
      end else begin
        skid_age_q <= age_step(skid_age_q);
      end
    end
  end

  // Port registers are never gated, so these are plain enables
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid_q) begin
        main_data_q <= skid_data_q;
        main_user_q <= skid_user_q;
      end else if (accept) begin
        main_data_q <= rx_tdata;
        main_user_q <= rx_tuser;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && accept) begin
      skid_data_q <= rx_tdata;
      skid_user_q <= rx_tuser;
    end
  end

  assign rx_data = main_data_q;

  // E1 registers
  logic                e1_valid_q;
  logic                e1_copy_q;
  logic                e1_load_q;
  logic                e1_replayed_q;
  logic [CODE_W-1:0]   e1_code_q;
  logic [INDEX_W-1:0]  e1_index_q;
  logic [ADDR_W-1:0]   e1_addr_q;
  logic [AGE_W-1:0]    e1_age_q;
  logic                pace_q;
  logic                e1_free;
  logic                e1_hold;

  // Only a reduce beat waits on the write queue: a copy beat makes no operand read
  assign e1_advance = e1_valid_q && !(hold && !e1_copy_q) && !advanced && !pace_q && !flush;
  assign e1_free = !e1_valid_q || e1_advance;
  assign e1_hold = e1_valid_q && !e1_advance;

  // Decoder source: E1 again after a round advance, else a replay, else the receive register
  logic                select_recirculate;
  logic                select_replay;
  logic                select_port;
  logic                decode_valid;
  logic [TAG_W-1:0]    decode_tag;
  logic [CODE_W-1:0]   decode_code;
  logic [INDEX_W-1:0]  decode_index;
  logic [AGE_W-1:0]    decode_age;
  logic                decode_replayed;

  assign select_recirculate = advanced && e1_valid_q;
  assign select_replay = !select_recirculate && replay_valid && e1_free;
  assign select_port = !select_recirculate && !select_replay;
  assign replay_take = select_replay && !flush;

  always_comb begin
    if (select_recirculate) begin
      decode_valid = 1'b1;
      decode_tag = tag;
      decode_code = e1_code_q;
      decode_index = e1_index_q;
      decode_age = age_step(e1_age_q);
      decode_replayed = e1_replayed_q;
    end else if (select_replay) begin
      decode_valid = 1'b1;
      decode_tag = tag;
      decode_code = replay_code;
      decode_index = replay_index;
      decode_age = '0;
      decode_replayed = 1'b1;
    end else begin
      decode_valid = main_valid_q;
      decode_tag = main_user_q[USER_W-1:CODE_W+INDEX_W];
      decode_code = main_user_q[CODE_W+INDEX_W-1:INDEX_W];
      decode_index = main_user_q[INDEX_W-1:0];
      decode_age = age_step(main_age_q);
      decode_replayed = 1'b0;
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
  assign main_take = main_valid_q && select_port && (drop || (park && !early_full) || (pipe && e1_free));

  assign park_valid = main_valid_q && select_port && park && !early_full && !flush;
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
      end else if (select_recirculate || e1_free) begin
        e1_valid_q <= pipe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      e1_copy_q <= 1'b1;
      e1_load_q <= 1'b1;
      e1_replayed_q <= 1'b0;
      e1_code_q <= '0;
      e1_index_q <= '0;
      e1_addr_q <= load_addr;
      e1_age_q <= '0;
    end else if (select_recirculate || (e1_free && pipe)) begin
      e1_copy_q <= decode_code[CODE_W-1];
      e1_load_q <= 1'b0;
      e1_replayed_q <= decode_replayed;
      e1_code_q <= decode_code;
      e1_index_q <= decode_index;
      e1_addr_q <= decode_addr;
      e1_age_q <= decode_age;
    end else if (e1_hold) begin
      e1_age_q <= age_step(e1_age_q);
    end
  end

  assign e1_copy = e1_copy_q;
  assign e1_load = e1_load_q;
  assign e1_replayed = e1_replayed_q;
  assign e1_addr = e1_addr_q;
  assign e1_age = e1_age_q;

  // Received data into the slices' E1 register
  assign q1_enable = !e1_hold && (main_valid_q || replay_valid || load_valid);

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

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      duplicates <= '0;
      stale <= '0;
      errors <= '0;
    end else begin
      duplicates <= count_add(duplicates, count_duplicate, dup_kill);
      stale <= count_add(stale, count_stale, 1'b0);
      errors <= count_add(errors, count_error, range_error);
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
