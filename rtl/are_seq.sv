// Round sequencer: phase machine, configuration capture, receive and send round codes with their
// regions, and the status word. A start is taken in the first IDLE cycle that sees it, and the
// whole configuration with the peer map is copied in that cycle, because the crossing only
// guarantees it while the request is fresh. The receive code advances when the scoreboard's retired-write count reaches the half
// size, the send code when all beats of its round are issued; each loads a region that was
// computed a cycle or more ahead, so no address is built from a half-updated code.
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
  input  logic [COUNT_W-1:0]      duplicates,
  input  logic [COUNT_W-1:0]      stale,
  input  logic [COUNT_W-1:0]      errors,
  input  logic                    latency_valid,
  input  logic [AGE_W-1:0]        latency_value,
  output status_t                 status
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
  logic [2:0]  tx_split_q;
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

  assign rounds = {p_log2_q, 1'b0};
  assign rx_seq_next = rx_seq_q + 4'd1;
  assign tx_seq_next = tx_seq_q + 4'd1;
  assign rx_advance = round_done && !rx_finished_q
                      && (phase_q == PHASE_REDUCE_SCATTER || phase_q == PHASE_ALL_GATHER);
  assign tx_advance = tx_round_done && !tx_finished_q;

  always_ff @(posedge clk) begin
    rx_next_region_q <= region_of(rx_seq_next, rank_q, p_log2_q, n_log2_q, 1'b0);
    tx_next_region_q <= region_of(tx_seq_next, rank_q, p_log2_q, n_log2_q, 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      rx_seq_q <= '0;
      rx_code_q <= '0;
      rx_finished_q <= 1'b0;
      advanced_q <= 1'b0;
    end else begin
      advanced_q <= rx_advance || (phase_q == PHASE_LOAD && round_done);
      if (rx_advance) begin
        rx_seq_q <= rx_seq_next;
        if (rx_seq_next == rounds) begin
          rx_finished_q <= 1'b1;
        end else begin
          rx_code_q <= code_of(rx_seq_next, p_log2_q);
        end
      end
    end
  end

  // In LOAD the first regions are built from the captured configuration
  always_ff @(posedge clk) begin
    if (phase_q == PHASE_LOAD) begin
      rx_region_q <= region_of(4'd0, rank_q, p_log2_q, n_log2_q, 1'b0);
      tx_region_q <= region_of(4'd0, rank_q, p_log2_q, n_log2_q, 1'b1);
    end else begin
      if (rx_advance) begin
        rx_region_q <= rx_next_region_q;
      end
      if (tx_advance) begin
        tx_region_q <= tx_next_region_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      tx_seq_q <= '0;
      tx_code_q <= '0;
      tx_split_q <= '0;
      tx_finished_q <= 1'b0;
    end else if (tx_advance) begin
      tx_seq_q <= tx_seq_next;
      if (tx_seq_next == rounds) begin
        tx_finished_q <= 1'b1;
      end else begin
        tx_code_q <= code_of(tx_seq_next, p_log2_q);
        tx_split_q <= (tx_seq_next < {1'b0, p_log2_q}) ? tx_seq_next[2:0]
                                                         : 3'(rounds - 4'd1 - tx_seq_next);
      end
    end
  end

  // Phase machine
  always_ff @(posedge clk) begin
    if (!rst_n || abort_req) begin
      phase_q <= PHASE_IDLE;
    end else if (start_take) begin
      phase_q <= PHASE_LOAD;
    end else begin
      case (phase_q)
        PHASE_LOAD: begin
          if (round_done) begin
            phase_q <= PHASE_REDUCE_SCATTER;
          end
        end
        PHASE_REDUCE_SCATTER: begin
          if (rx_advance && rx_seq_next >= {1'b0, p_log2_q}) begin
            phase_q <= PHASE_ALL_GATHER;
          end
        end
        PHASE_ALL_GATHER: begin
          if (rx_finished_q && tx_finished_q) begin
            phase_q <= PHASE_STORE;
          end
        end
        PHASE_STORE: begin
          if (store_done) begin
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign rx_enable = (phase_q == PHASE_REDUCE_SCATTER) || (phase_q == PHASE_ALL_GATHER);
  assign limit_current = (phase_q == PHASE_IDLE) || (phase_q == PHASE_LOAD);
  assign load_active = (phase_q == PHASE_LOAD);
  assign store_active = (phase_q == PHASE_STORE);
  assign send_active = rx_enable && !tx_finished_q;
  assign tag = tag_q;
  assign p_log2 = p_log2_q;
  assign n_log2 = n_log2_q;
  assign rx_code = rx_code_q;
  assign last_code = {1'b1, p_log2_q - 3'd1};
  assign rx_finished = rx_finished_q;
  assign rx_region = rx_region_q;
  assign advanced = advanced_q;
  assign write_target = load_active ? ((ADDR_W + 1)'(1) << n_log2_q) : rx_region_q.half;
  assign next_target = load_active ? rx_region_q.half : rx_next_region_q.half;
  assign tx_code = tx_code_q;
  assign tx_region = tx_region_q;
  assign tx_next_region = tx_next_region_q;
  logic [RANK_W-1:0] tx_peer;

  assign tx_peer = rank_q ^ RANK_W'(1 << tx_split_q);
  assign tx_dest = peer_map_q[DEST_W*tx_peer +: DEST_W];

  // Release by round difference
  assign release_all = rx_finished_q || (tx_seq_q <= rx_seq_q);
  assign release_next = (tx_seq_q == rx_seq_next);

  // Counters and measurements
  logic [COUNT_W-1:0]  done_count_q;
  logic [CYCLES_W-1:0] cycles_q;
  logic                running_q;
  logic                load_error_q;
  logic [AGE_W-1:0]    latency_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count_q <= '0;
    end else if (phase_q == PHASE_STORE && store_done && !abort_req) begin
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
      if (abort_req || (rx_advance && rx_seq_next == rounds)) begin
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

endmodule
