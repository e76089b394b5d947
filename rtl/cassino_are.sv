// Cassino-ARE: one halving-doubling allreduce engine with its host registers and crossings.
module cassino_are
  import are_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               core_clk,
  input  logic               fabric_clk,
  input  logic               core_rst_n,
  input  logic               fabric_rst_n,

  input  logic               rx_tvalid,
  output logic               rx_tready,
  input  logic [BEAT_W-1:0]  rx_tdata,
  input  logic [USER_W-1:0]  rx_tuser,
  output logic [TAG_W-1:0]   rx_limit_tag,
  output logic [CODE_W-1:0]  rx_limit_round,

  output logic               tx_tvalid,
  input  logic               tx_tready,
  output logic [BEAT_W-1:0]  tx_tdata,
  output logic [USER_W-1:0]  tx_tuser,
  output logic [DEST_W-1:0]  tx_tdest,

  input  logic               dma_ld_tvalid,
  output logic               dma_ld_tready,
  input  logic [BEAT_W-1:0]  dma_ld_tdata,
  input  logic               dma_ld_tlast,

  output logic               dma_st_tvalid,
  input  logic               dma_st_tready,
  output logic [BEAT_W-1:0]  dma_st_tdata,
  output logic               dma_st_tlast,

  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [2:0]         ahb_hburst,
  input  logic [3:0]         ahb_hprot,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic               irq,

  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  are_reset_sync u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n)
  );

  are_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .async_rst_n(fabric_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fabric_rst_sync_n)
  );

  // Port resets
  // Each stream port is closed by its own copy of the core reset, placed beside its pins.
  localparam int PORTS = 4;

  logic [PORTS-1:0] port_rst_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset
    are_port_reset u_port_reset (
      .clk        (core_clk),
      .async_rst_n(core_rst_n),
      .test_mode  (test_mode),
      .rst_n      (core_rst_sync_n),
      .port_rst_n (port_rst_n[p])
    );
  end

  // Host registers and crossings
  logic [RANK_W-1:0]       cfg_rank;
  logic [2:0]              cfg_p_log2;
  logic [3:0]              cfg_n_log2;
  logic [TAG_W-1:0]        cfg_tag;
  logic [PEERS*DEST_W-1:0] cfg_peer_map;
  logic                    start_cmd;
  logic                    abort_cmd;
  logic                    start_pending;
  logic                    abort_pending;
  logic                    core_not_ready;
  logic                    cmd_lost;
  logic [STATUS_W-1:0]     status_fabric;
  logic                    error_fabric;
  logic                    status_valid;
  logic                    status_update;
  logic                    start_req;
  logic                    start_take;
  logic                    abort_req;
  status_t                 status_core;
  logic                    error_core;

  are_regs #(
    .STATUS_W(STATUS_W)
  ) u_regs (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .cfg_rank      (cfg_rank),
    .cfg_p_log2    (cfg_p_log2),
    .cfg_n_log2    (cfg_n_log2),
    .cfg_tag       (cfg_tag),
    .cfg_peer_map  (cfg_peer_map),
    .start_cmd     (start_cmd),
    .abort_cmd     (abort_cmd),
    .start_pending (start_pending),
    .abort_pending (abort_pending),
    .core_not_ready(core_not_ready),
    .cmd_lost      (cmd_lost),
    .status_fabric (status_fabric),
    .error_fabric  (error_fabric),
    .status_valid  (status_valid),
    .status_update (status_update)
  );

  are_cdc #(
    .STATUS_W(STATUS_W)
  ) u_cdc (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_sync_n),
    .start_cmd     (start_cmd),
    .abort_cmd     (abort_cmd),
    .start_pending (start_pending),
    .abort_pending (abort_pending),
    .core_not_ready(core_not_ready),
    .cmd_lost      (cmd_lost),
    .status_fabric (status_fabric),
    .error_fabric  (error_fabric),
    .status_valid  (status_valid),
    .status_update (status_update),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .start_req     (start_req),
    .start_take    (start_take),
    .abort_req     (abort_req),
    .status_core   (status_core),
    .error_core    (error_core)
  );

  // Round sequencer
  logic                flush;
  logic                clear_counters;
  logic                rx_enable;
  logic                limit_current;
  logic                load_active;
  logic                store_active;
  logic                send_active;
  logic [TAG_W-1:0]    tag;
  logic [2:0]          p_log2;
  logic [3:0]          n_log2;
  logic [CODE_W-1:0]   rx_code;
  logic [CODE_W-1:0]   last_code;
  logic                rx_finished;
  region_t             rx_region;
  logic                advanced;
  logic [ADDR_W:0]     write_target;
  logic [ADDR_W:0]     next_target;
  logic [CODE_W-1:0]   tx_code;
  region_t             tx_region;
  region_t             tx_next_region;
  logic [DEST_W-1:0]   tx_dest;
  logic                release_all;
  logic                release_next;
  logic                round_done;
  logic                tx_round_done;
  logic                load_error;
  logic                store_done;
  logic                send_empty;
  logic [COUNT_W-1:0]  duplicates;
  logic [COUNT_W-1:0]  stale;
  logic [COUNT_W-1:0]  errors;
  logic                latency_valid;
  logic [AGE_W-1:0]    latency_value;

  are_seq u_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .start_req     (start_req),
    .start_take    (start_take),
    .abort_req     (abort_req),
    .cfg_rank      (cfg_rank),
    .cfg_p_log2    (cfg_p_log2),
    .cfg_n_log2    (cfg_n_log2),
    .cfg_tag       (cfg_tag),
    .cfg_peer_map  (cfg_peer_map),
    .flush         (flush),
    .clear_counters(clear_counters),
    .rx_enable     (rx_enable),
    .limit_current (limit_current),
    .load_active   (load_active),
    .store_active  (store_active),
    .send_active   (send_active),
    .tag           (tag),
    .p_log2        (p_log2),
    .n_log2        (n_log2),
    .rx_code       (rx_code),
    .last_code     (last_code),
    .rx_finished   (rx_finished),
    .rx_region     (rx_region),
    .advanced      (advanced),
    .write_target  (write_target),
    .next_target   (next_target),
    .tx_code       (tx_code),
    .tx_region     (tx_region),
    .tx_next_region(tx_next_region),
    .tx_dest       (tx_dest),
    .release_all   (release_all),
    .release_next  (release_next),
    .round_done    (round_done),
    .tx_round_done (tx_round_done),
    .load_error    (load_error),
    .store_done    (store_done),
    .send_empty    (send_empty),
    .duplicates    (duplicates),
    .stale         (stale),
    .errors        (errors),
    .latency_valid (latency_valid),
    .latency_value (latency_value),
    .status        (status_core),
    .error_event   (error_core)
  );

  // Receive port
  logic                load_valid;
  logic [ADDR_W-1:0]   load_addr;
  logic [BEAT_W-1:0]   load_data;
  logic                replay_valid;
  logic [CODE_W-1:0]   replay_code;
  logic [INDEX_W-1:0]  replay_index;
  logic [BEAT_W-1:0]   replay_data;
  logic                replay_take;
  logic                early_full;
  logic                early_low;
  logic                range_error;
  logic                park_valid;
  logic [CODE_W-1:0]   park_code;
  logic [INDEX_W-1:0]  park_index;
  logic                hold;
  logic                e1_advance;
  logic                e1_operand;
  logic                e1_copy;
  logic                e1_load;
  logic                e1_replayed;
  logic [ADDR_W-1:0]   e1_addr;
  logic [ADDR_W-1:0]   lookup_addr;
  logic [BANKS-1:0]    e1_bank;
  logic [AGE_W-1:0]    e1_age;
  logic                dup_kill;
  logic [BEAT_W-1:0]   rx_data;
  logic                q1_enable;
  logic [1:0]          q1_select;

  are_rx #(
    .LANES(LANES)
  ) u_rx (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .port_rst_n    (port_rst_n[0]),
    .flush         (flush),
    .clear_counters(clear_counters),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .rx_tdata      (rx_tdata),
    .rx_tuser      (rx_tuser),
    .rx_limit_tag  (rx_limit_tag),
    .rx_limit_round(rx_limit_round),
    .rx_enable     (rx_enable),
    .limit_current (limit_current),
    .tag           (tag),
    .p_log2        (p_log2),
    .rx_code       (rx_code),
    .last_code     (last_code),
    .rx_finished   (rx_finished),
    .rx_region     (rx_region),
    .advanced      (advanced),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .replay_valid  (replay_valid),
    .replay_code   (replay_code),
    .replay_index  (replay_index),
    .replay_take   (replay_take),
    .early_full    (early_full),
    .early_low     (early_low),
    .range_error   (range_error),
    .park_valid    (park_valid),
    .park_code     (park_code),
    .park_index    (park_index),
    .hold          (hold),
    .e1_advance    (e1_advance),
    .e1_operand    (e1_operand),
    .e1_copy       (e1_copy),
    .e1_load       (e1_load),
    .e1_replayed   (e1_replayed),
    .e1_addr       (e1_addr),
    .lookup_addr   (lookup_addr),
    .e1_bank       (e1_bank),
    .e1_age        (e1_age),
    .dup_kill      (dup_kill),
    .rx_data       (rx_data),
    .q1_enable     (q1_enable),
    .q1_select     (q1_select),
    .duplicates    (duplicates),
    .stale         (stale),
    .errors        (errors)
  );

  // Early buffer
  are_early u_early (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .p_log2      (p_log2),
    .n_log2      (n_log2),
    .rx_code     (rx_code),
    .rx_finished (rx_finished),
    .park_valid  (park_valid),
    .park_code   (park_code),
    .park_index  (park_index),
    .park_data   (rx_data),
    .replay_valid(replay_valid),
    .replay_code (replay_code),
    .replay_index(replay_index),
    .replay_data (replay_data),
    .replay_take (replay_take),
    .early_full  (early_full),
    .early_low   (early_low),
    .range_error (range_error)
  );

  // Scoreboard
  logic [1:0]                  retire_valid;
  logic [1:0][ADDR_W-1:0]      retire_addr;
  logic                        lookup_hit;
  logic [BANKS-1:0]            send_ready;
  logic [BANKS-1:0]            send_left;
  logic                        send_ending;
  logic [BANKS-1:0][ROW_W-1:0] send_row;
  logic [BANKS-1:0]            send_grant;

  are_scoreboard u_scoreboard (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush         (flush),
    .retire_valid  (retire_valid),
    .retire_addr   (retire_addr),
    .write_target  (write_target),
    .next_target   (next_target),
    .round_done    (round_done),
    .lookup_addr   (lookup_addr),
    .lookup_hit    (lookup_hit),
    .send_active   (send_active),
    .rx_region     (rx_region),
    .tx_region     (tx_region),
    .tx_next_region(tx_next_region),
    .release_all   (release_all),
    .release_next  (release_next),
    .send_grant    (send_grant),
    .send_ready    (send_ready),
    .send_left     (send_left),
    .send_ending   (send_ending),
    .send_row      (send_row),
    .tx_round_done (tx_round_done)
  );

  // Bank scheduler
  bank_cmd_t         command;
  logic              tx_push_valid;
  logic [USER_W-1:0] tx_push_user;
  logic [DEST_W-1:0] tx_push_dest;
  logic              tx_credit_return;
  logic              store_push_valid;
  logic              store_push_last;
  logic              store_credit_return;

  are_bank_sched #(
    .LANES(LANES)
  ) u_bank_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .flush              (flush),
    .send_active        (send_active),
    .store_active       (store_active),
    .n_log2             (n_log2),
    .tag                (tag),
    .tx_code            (tx_code),
    .tx_region          (tx_region),
    .tx_dest            (tx_dest),
    .e1_advance         (e1_advance),
    .e1_operand         (e1_operand),
    .e1_load            (e1_load),
    .e1_replayed        (e1_replayed),
    .e1_addr            (e1_addr),
    .e1_bank            (e1_bank),
    .e1_age             (e1_age),
    .lookup_hit         (lookup_hit),
    .hold               (hold),
    .dup_kill           (dup_kill),
    .retire_valid       (retire_valid),
    .retire_addr        (retire_addr),
    .send_ready         (send_ready),
    .send_left          (send_left),
    .send_ending        (send_ending),
    .send_row           (send_row),
    .send_grant         (send_grant),
    .command            (command),
    .tx_push_valid      (tx_push_valid),
    .tx_push_user       (tx_push_user),
    .tx_push_dest       (tx_push_dest),
    .tx_credit_return   (tx_credit_return),
    .store_push_valid   (store_push_valid),
    .store_push_last    (store_push_last),
    .store_credit_return(store_credit_return),
    .latency_valid      (latency_valid),
    .latency_value      (latency_value)
  );

  // Slices
  logic [SLICES-1:0][SLICE_W-1:0] slice_read_data;
  logic [BEAT_W-1:0]              read_data;

  assign read_data = slice_read_data;

  are_slice #(
    .LANES(LANES)
  ) u_slice_0 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .rx_data    (rx_data[0*SLICE_W +: SLICE_W]),
    .replay_data(replay_data[0*SLICE_W +: SLICE_W]),
    .load_data  (load_data[0*SLICE_W +: SLICE_W]),
    .q1_enable  (q1_enable),
    .q1_select  (q1_select),
    .e1_advance (e1_advance),
    .e1_copy    (e1_copy),
    .command    (command),
    .read_data  (slice_read_data[0])
  );

  are_slice #(
    .LANES(LANES)
  ) u_slice_1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .rx_data    (rx_data[1*SLICE_W +: SLICE_W]),
    .replay_data(replay_data[1*SLICE_W +: SLICE_W]),
    .load_data  (load_data[1*SLICE_W +: SLICE_W]),
    .q1_enable  (q1_enable),
    .q1_select  (q1_select),
    .e1_advance (e1_advance),
    .e1_copy    (e1_copy),
    .command    (command),
    .read_data  (slice_read_data[1])
  );

  are_slice #(
    .LANES(LANES)
  ) u_slice_2 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .rx_data    (rx_data[2*SLICE_W +: SLICE_W]),
    .replay_data(replay_data[2*SLICE_W +: SLICE_W]),
    .load_data  (load_data[2*SLICE_W +: SLICE_W]),
    .q1_enable  (q1_enable),
    .q1_select  (q1_select),
    .e1_advance (e1_advance),
    .e1_copy    (e1_copy),
    .command    (command),
    .read_data  (slice_read_data[2])
  );

  are_slice #(
    .LANES(LANES)
  ) u_slice_3 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .rx_data    (rx_data[3*SLICE_W +: SLICE_W]),
    .replay_data(replay_data[3*SLICE_W +: SLICE_W]),
    .load_data  (load_data[3*SLICE_W +: SLICE_W]),
    .q1_enable  (q1_enable),
    .q1_select  (q1_select),
    .e1_advance (e1_advance),
    .e1_copy    (e1_copy),
    .command    (command),
    .read_data  (slice_read_data[3])
  );

  // Send port
  are_tx u_tx (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_rst_n   (port_rst_n[1]),
    .scan_en      (scan_en),
    .flush        (flush),
    .push_valid   (tx_push_valid),
    .push_user    (tx_push_user),
    .push_dest    (tx_push_dest),
    .read_data    (read_data),
    .credit_return(tx_credit_return),
    .empty        (send_empty),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_tdata     (tx_tdata),
    .tx_tuser     (tx_tuser),
    .tx_tdest     (tx_tdest)
  );

  // DMA
  are_dma #(
    .LANES(LANES)
  ) u_dma (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .load_rst_n   (port_rst_n[2]),
    .store_rst_n  (port_rst_n[3]),
    .scan_en      (scan_en),
    .flush        (flush),
    .load_active  (load_active),
    .n_log2       (n_log2),
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .load_error   (load_error),
    .dma_ld_tvalid(dma_ld_tvalid),
    .dma_ld_tready(dma_ld_tready),
    .dma_ld_tdata (dma_ld_tdata),
    .dma_ld_tlast (dma_ld_tlast),
    .push_valid   (store_push_valid),
    .push_last    (store_push_last),
    .read_data    (read_data),
    .credit_return(store_credit_return),
    .store_done   (store_done),
    .dma_st_tvalid(dma_st_tvalid),
    .dma_st_tready(dma_st_tready),
    .dma_st_tdata (dma_st_tdata),
    .dma_st_tlast (dma_st_tlast)
  );

endmodule
