// Round sequencer: phase machine, configuration capture, receive and send round codes with their
// regions, and the status word. A start is taken in the first IDLE cycle that sees it, and the
// whole configuration with the peer map is copied in that cycle, because the crossing only
// guarantees it while the request is fresh. The receive code advances when the scoreboard's
// retired-write count reaches the half size, the send code when all beats of its round are issued.
// Everything that follows an advance is prepared a cycle ahead and only selected by it, and the
// release flags are registers computed from the next round numbers.
module are_seq
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Crossing and configuration
  input  logic                    start_req,
  output logic                    start_take,
  input  logic                    abort_req,
  input  logic [RANK_W-1:0]       cfg_rank,
  input  logic [2:0]              cfg_p_log2,
  input  logic [3:0]              cfg_n_log2,
  input  logic [TAG_W-1:0]        cfg_tag,
  input  logic [PEERS*DEST_W-1:0] cfg_peer_map,

  // State for the other units
  output logic                    flush,
  output logic                    clear_counters,
  output logic                    rx_enable,
  output logic                    limit_current,
  output logic                    load_active,
  output logic                    store_active,
  output logic                    send_active,
  output logic [TAG_W-1:0]        tag,
  output logic [2:0]              p_log2,
  output logic [3:0]              n_log2,
  output logic [CODE_W-1:0]       rx_code,
  output logic [CODE_W-1:0]       last_code,
  output logic                    rx_finished,
  output region_t                 rx_region,
  output logic                    advanced,
  output logic [ADDR_W:0]         write_target,
  output logic [ADDR_W:0]         next_target,
  output logic [CODE_W-1:0]       tx_code,
  output region_t                 tx_region,
  output region_t                 tx_next_region,
  output logic [DEST_W-1:0]       tx_dest,
  output logic                    release_all,
  output logic                    release_next,

  // Events
  input  logic                    round_done,
  input  logic                    tx_round_done,
  input  logic                    load_error,
  input  logic                    store_done,
  input  logic                    send_empty,
  input  logic [COUNT_W-1:0]      duplicates,
  input  logic [COUNT_W-1:0]      stale,
  input  logic [COUNT_W-1:0]      errors,
  input  logic                    latency_valid,
  input  logic [AGE_W-1:0]        latency_value,
  output status_t                 status,
  output logic                    error_event
);

  // Configuration capture
  logic [RANK_W-1:0]       rank_q;
  logic [2:0]              p_log2_q;
  logic [3:0]              n_log2_q;
  logic [TAG_W-1:0]        tag_q;
  logic [PEERS*DEST_W-1:0] peer_map_q;
  logic                    peer_map_clk;
  phase_t                  phase_q;

  assign start_take = start_req && (phase_q == PHASE_IDLE) && !abort_req;
  assign flush = start_take || abort_req;
  assign clear_counters = start_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_q <= '0;
      p_log2_q <= 3'd1;
      n_log2_q <= 4'd1;
      tag_q <= '0;
    end else if (start_take) begin
      rank_q <= cfg_rank;
      p_log2_q <= cfg_p_log2;
      n_log2_q <= cfg_n_log2;
      tag_q <= cfg_tag;
    end
  end

  are_clock_gate u_cg_peer_map (.clk(clk), .enable(start_take), .test_enable(scan_en), .gated_clk(peer_map_clk));

  always_ff @(posedge peer_map_clk) begin
    peer_map_q <= cfg_peer_map;
  end

  // Round codes and regions
  logic [3:0]  rounds;
  logic [3:0]  rx_seq_q;
  logic [3:0]  tx_seq_q;
  logic [3:0]  rx_seq_next;
  logic [3:0]  tx_seq_next;
  logic [RANK_W-1:0] tx_peer_q;
  logic        rx_finished_q;
  logic        tx_finished_q;
  logic        advanced_q;
  logic        rx_advance;
  logic        tx_advance;
  region_t     rx_region_q;
  region_t     rx_next_region_q;
  region_t     tx_region_q;
  region_t     tx_next_region_q;
  logic [CODE_W-1:0] rx_code_q;
  logic [CODE_W-1:0] tx_code_q;
  logic              region_load_q;
  logic              target_load_q;

  // What the next advance of each side loads, prepared from the current round numbers. A send
  // round lasts at least two cycles and a receive round far longer, so these are always ready.
  logic [CODE_W-1:0] rx_code_ahead_q;
  logic              rx_last_ahead_q;
  logic [CODE_W-1:0] tx_code_ahead_q;
  logic [RANK_W-1:0] tx_peer_ahead_q;
  logic              tx_last_ahead_q;

  assign rounds = {p_log2_q, 1'b0};
  assign rx_seq_next = rx_seq_q + 4'd1;
  assign tx_seq_next = tx_seq_q + 4'd1;
  assign rx_advance = round_done && !rx_finished_q && rx_enable_q;
  // A send round ends only on a send grant, which needs send_active, so never after the last round
  assign tx_advance = tx_round_done;

  // Receive regions of every round, prepared in two register steps after a start, long before
  // LOAD ends. The send region of a round is its receive region with bit k inverted.
  localparam int SEQS = 12;

  logic [ADDR_W-1:0] rank_bits_q;
  logic [3:0]        split_k_q [SEQS];
  logic              split_keep_q [SEQS];
  region_t           region_q [SEQS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ADDR_W; i++) begin
      rank_bits_q[i] <= 1'b0;
      for (int j = 0; j < RANK_W; j++) begin
        if (i + j + 1 == int'(n_log2_q)) begin
          rank_bits_q[i] <= rank_q[j];
        end
      end
    end
    for (int seq = 0; seq < SEQS; seq++) begin
      logic       gather;
      logic [2:0] split;
      gather = (seq >= int'(p_log2_q));
      split = gather ? 3'(2 * int'(p_log2_q) - 1 - seq) : 3'(seq);
      split_k_q[seq] <= n_log2_q - 4'd1 - {1'b0, split};
      split_keep_q[seq] <= rank_q[split] ^ gather;
    end
  end

  always_ff @(posedge clk) begin
    for (int seq = 0; seq < SEQS; seq++) begin
      logic [ADDR_W:0] half;
      half = (ADDR_W + 1)'(1) << split_k_q[seq];
      region_q[seq].half <= half;
      region_q[seq].index_mask <= half[ADDR_W-1:0] - ADDR_W'(1);
      region_q[seq].base <= (rank_bits_q & ~((half[ADDR_W-1:0] << 1) - ADDR_W'(1)))
                            | (split_keep_q[seq] ? half[ADDR_W-1:0] : '0);
    end
  end

  // Round numbers one-hot beside the counts, so the region tables are read through a plain
  // AND-OR from flops
  logic [SEQS:0] rx_hot_q;
  logic [SEQS:0] tx_hot_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      rx_hot_q <= (SEQS + 1)'(1);
      tx_hot_q <= (SEQS + 1)'(1);
    end else begin
      if (rx_advance) begin
        rx_hot_q <= rx_hot_q << 1;
      end
      if (tx_advance) begin
        tx_hot_q <= tx_hot_q << 1;
      end
    end
  end

  function automatic region_t region_at(input logic [SEQS-1:0] round_hot, input logic send);
    region_t region;
    region = '0;
    for (int seq = 0; seq < SEQS; seq++) begin
      if (round_hot[seq]) begin
        region = region | region_q[seq];
      end
    end
    if (send) begin
      region.base = region.base ^ region.half[ADDR_W-1:0];
    end
    return region;
  endfunction

  // Next regions, and the send region, which follows the send round a cycle late when no grant of
  // the new round can come yet
  always_ff @(posedge clk) begin
    rx_next_region_q <= region_at(rx_hot_q[SEQS-1:0] << 1, 1'b0);
    tx_next_region_q <= region_at(tx_hot_q[SEQS-1:0] << 1, 1'b1);
    tx_region_q <= region_at(tx_hot_q[SEQS-1:0], 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      rx_seq_q <= '0;
      rx_code_q <= '0;
      rx_finished_q <= 1'b0;
      advanced_q <= 1'b0;
    end else begin
      advanced_q <= rx_advance || (region_load_q && round_done);
      if (rx_advance) begin
        rx_seq_q <= rx_seq_next;
        if (rx_last_ahead_q) begin
          rx_finished_q <= 1'b1;
        end else begin
          rx_code_q <= rx_code_ahead_q;
        end
      end
    end
  end

  // In LOAD the first receive region is taken from the table
  always_ff @(posedge clk) begin
    if (region_load_q) begin
      rx_region_q <= region_q[0];
    end else if (rx_advance) begin
      rx_region_q <= rx_next_region_q;
    end
  end

  // Send code, peer and finish flag, selected by the advance from values prepared beside it
  always_ff @(posedge clk) begin
    logic [2:0] split;
    split = (tx_seq_next < {1'b0, p_log2_q}) ? tx_seq_next[2:0] : 3'(rounds - 4'd1 - tx_seq_next);
    rx_code_ahead_q <= code_of(rx_seq_next, p_log2_q);
    rx_last_ahead_q <= (rx_seq_next == rounds);
    tx_code_ahead_q <= code_of(tx_seq_next, p_log2_q);
    tx_peer_ahead_q <= rank_q ^ RANK_W'(1 << split);
    tx_last_ahead_q <= (tx_seq_next == rounds);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      tx_seq_q <= '0;
      tx_code_q <= '0;
      tx_finished_q <= 1'b0;
    end else begin
      if (tx_advance) begin
        tx_seq_q <= tx_seq_next;
        if (tx_last_ahead_q) begin
          tx_finished_q <= 1'b1;
        end else begin
          tx_code_q <= tx_code_ahead_q;
        end
      end
    end
  end

  // The rank comes from the fabric domain, so it is sampled only on start_take, never in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_peer_q <= '0;
    end else if (start_take) begin
      tx_peer_q <= cfg_rank ^ RANK_W'(1);
    end else if (tx_advance && !tx_last_ahead_q) begin
      tx_peer_q <= tx_peer_ahead_q;
    end
  end

  // Phase machine. The phase decodes are registers, loaded from the next phase, because they fan
  // out to many places. LOAD has two more copies for the region and target selects.
  phase_t phase_next;
  logic   tx_finished_next;
  logic   store_finished_q;
  logic   collective_done;
  logic   rx_enable_q;
  logic   limit_current_q;
  logic   load_active_q;
  logic   store_active_q;
  logic   send_active_q;

  always_comb begin
    phase_next = phase_q;
    if (abort_req) begin
      phase_next = PHASE_IDLE;
    end else if (start_take) begin
      phase_next = PHASE_LOAD;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
        end
        PHASE_LOAD: begin
          if (round_done) begin
            phase_next = PHASE_REDUCE_SCATTER;
          end
        end
        PHASE_REDUCE_SCATTER: begin
          if (rx_advance && rx_seq_next >= {1'b0, p_log2_q}) begin
            phase_next = PHASE_ALL_GATHER;
          end
        end
        PHASE_ALL_GATHER: begin
          if (rx_finished_q && tx_finished_q) begin
            phase_next = PHASE_STORE;
          end
        end
        PHASE_STORE: begin
          if (collective_done) begin
            phase_next = PHASE_IDLE;
          end
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  assign tx_finished_next = !start_take && (tx_finished_q || (tx_advance && tx_last_ahead_q));

  // STORE ends when its last beat and the last send have both been taken. The store reads follow
  // the last send read through the same return pipeline, so once the store is done no send is in
  // flight and an empty send port means every send has left.
  always_ff @(posedge clk) begin
    if (!rst_n || start_take || abort_req) begin
      store_finished_q <= 1'b0;
    end else if (phase_q == PHASE_STORE && store_done) begin
      store_finished_q <= 1'b1;
    end
  end

  assign collective_done = (store_done || store_finished_q) && send_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      rx_enable_q <= 1'b0;
      limit_current_q <= 1'b1;
      load_active_q <= 1'b0;
      region_load_q <= 1'b0;
      target_load_q <= 1'b0;
      store_active_q <= 1'b0;
      send_active_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      rx_enable_q <= (phase_next == PHASE_REDUCE_SCATTER) || (phase_next == PHASE_ALL_GATHER);
      limit_current_q <= (phase_next == PHASE_IDLE) || (phase_next == PHASE_LOAD);
      load_active_q <= (phase_next == PHASE_LOAD);
      region_load_q <= (phase_next == PHASE_LOAD);
      target_load_q <= (phase_next == PHASE_LOAD);
      store_active_q <= (phase_next == PHASE_STORE);
      send_active_q <= ((phase_next == PHASE_REDUCE_SCATTER) || (phase_next == PHASE_ALL_GATHER))
                       && !tx_finished_next;
    end
  end

  assign rx_enable = rx_enable_q;
  assign limit_current = limit_current_q;
  assign load_active = load_active_q;
  assign store_active = store_active_q;
  assign send_active = send_active_q;
  assign tag = tag_q;
  assign p_log2 = p_log2_q;
  assign n_log2 = n_log2_q;
  assign rx_code = rx_code_q;
  assign last_code = {1'b1, p_log2_q - 3'd1};
  assign rx_finished = rx_finished_q;
  assign rx_region = rx_region_q;
  assign advanced = advanced_q;
  assign write_target = target_load_q ? ((ADDR_W + 1)'(1) << n_log2_q) : rx_region_q.half;
  assign next_target = target_load_q ? rx_region_q.half : rx_next_region_q.half;
  assign tx_code = tx_code_q;
  assign tx_region = tx_region_q;
  assign tx_next_region = tx_next_region_q;

  // Destination, registered a cycle after the peer, when no grant of the new round can come yet
  logic [DEST_W-1:0] tx_dest_q;

  always_ff @(posedge clk) begin
    tx_dest_q <= peer_map_q[DEST_W*tx_peer_q +: DEST_W];
  end

  assign tx_dest = tx_dest_q;

  // Release by round difference, registered from the round numbers of the next cycle
  logic [3:0] rx_seq_after;
  logic       rx_finished_after;
  logic       release_all_q;
  logic       release_next_q;
  logic       all_hold;
  logic       all_step;
  logic       next_hold;
  logic       next_step;

  assign rx_seq_after = rx_advance ? rx_seq_next : rx_seq_q;
  assign rx_finished_after = rx_finished_q || (rx_advance && rx_last_ahead_q);
  assign all_hold = rx_finished_after || (tx_seq_q <= rx_seq_after);
  assign all_step = rx_finished_after || (tx_seq_next <= rx_seq_after);
  assign next_hold = (tx_seq_q == rx_seq_after + 4'd1);
  assign next_step = (tx_seq_next == rx_seq_after + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      release_all_q <= 1'b1;
      release_next_q <= 1'b0;
    end else begin
      release_all_q <= tx_advance ? all_step : all_hold;
      release_next_q <= tx_advance ? next_step : next_hold;
    end
  end

  assign release_all = release_all_q;
  assign release_next = release_next_q;

  // Counters and measurements
  logic [COUNT_W-1:0]  done_count_q;
  logic [CYCLES_W-1:0] cycles_q;
  logic                running_q;
  logic                load_error_q;
  logic [AGE_W-1:0]    latency_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count_q <= '0;
    end else if (phase_q == PHASE_STORE && collective_done && !abort_req) begin
      done_count_q <= done_count_q + COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      cycles_q <= '0;
      running_q <= start_take;
      load_error_q <= 1'b0;
      latency_q <= '0;
    end else begin
      if (running_q && !(&cycles_q)) begin
        cycles_q <= cycles_q + CYCLES_W'(1);
      end
      if (abort_req || (rx_advance && rx_last_ahead_q)) begin
        running_q <= 1'b0;
      end
      if (load_error && load_active) begin
        load_error_q <= 1'b1;
      end
      if (latency_valid && latency_value > latency_q) begin
        latency_q <= latency_value;
      end
    end
  end

  assign status.phase = phase_q;
  assign status.rx_code = rx_code_q;
  assign status.tx_code = tx_code_q;
  assign status.load_error = load_error_q;
  assign status.done_count = done_count_q;
  assign status.duplicates = duplicates;
  assign status.stale = stale;
  assign status.errors = errors;
  assign status.latency = latency_q;
  assign status.cycles = cycles_q;

  // Error event, in the first cycle that the status word shows ERRORS changed to a non-zero value
  // or the load error set. It crosses beside the status word, because a start clears both fields
  // and an error right after it can set them again before the next snapshot.
  logic [COUNT_W-1:0] errors_last_q;
  logic               load_error_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_last_q <= '0;
      load_error_last_q <= 1'b0;
    end else begin
      errors_last_q <= errors;
      load_error_last_q <= load_error_q;
    end
  end

  assign error_event = ((errors != errors_last_q) && (errors != '0)) || (load_error_q && !load_error_last_q);

endmodule
