// Host register block, an AHB-Lite slave in fabric_clk.
// Transfers complete with zero wait states and registered responses. The one exception is a
// write to CTRL that could be refused (core not ready, start pending, or invalid configuration),
// which takes one wait state because the refusal depends on the write data. The block raises the
// done interrupt by comparing each status snapshot from the core with the previous one, and the
// error interrupt from the error event flag that a snapshot carries.
module are_regs #(
  parameter int STATUS_W = 108
) (
  input  logic                fabric_clk,
  input  logic                fabric_rst_n,

  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic                irq,

  output logic [5:0]          cfg_rank,
  output logic [2:0]          cfg_p_log2,
  output logic [3:0]          cfg_n_log2,
  output logic [15:0]         cfg_tag,
  output logic [511:0]        cfg_peer_map,
  output logic                start_cmd,
  output logic                abort_cmd,

  input  logic                start_pending,
  input  logic                abort_pending,
  input  logic                core_not_ready,
  input  logic                cmd_lost,
  input  logic [STATUS_W-1:0] status_fabric,
  input  logic                error_fabric,
  input  logic                status_valid,
  input  logic                status_update
);

  // Word offsets
  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] CONFIG_INDEX = 10'h003;
  localparam logic [9:0] TAG_INDEX = 10'h004;
  localparam logic [9:0] IRQ_STATUS_INDEX = 10'h005;
  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h006;
  localparam logic [9:0] DONE_COUNT_INDEX = 10'h007;
  localparam logic [9:0] DUPLICATES_INDEX = 10'h008;
  localparam logic [9:0] STALE_INDEX = 10'h009;
  localparam logic [9:0] ERRORS_INDEX = 10'h00A;
  localparam logic [9:0] LATENCY_INDEX = 10'h00B;
  localparam logic [9:0] CYCLES_INDEX = 10'h00C;
  localparam logic [5:0] PEER_MAP_BLOCK = 6'h04;

  localparam logic [31:0] ID_VALUE = 32'h4152_4501;
  localparam logic [2:0] WORD_SIZE = 3'b010;

  // Status word fields
  logic [2:0]  status_phase;
  logic [3:0]  status_rx_code;
  logic [3:0]  status_tx_code;
  logic        status_load_error;
  logic [15:0] status_done_count;
  logic [15:0] status_duplicates;
  logic [15:0] status_stale;
  logic [15:0] status_errors;
  logic [7:0]  status_latency;
  logic [23:0] status_cycles;

  assign status_phase = status_fabric[107:105];
  assign status_rx_code = status_fabric[104:101];
  assign status_tx_code = status_fabric[100:97];
  assign status_load_error = status_fabric[96];
  assign status_done_count = status_fabric[95:80];
  assign status_duplicates = status_fabric[79:64];
  assign status_stale = status_fabric[63:48];
  assign status_errors = status_fabric[47:32];
  assign status_latency = status_fabric[31:24];
  assign status_cycles = status_fabric[23:0];

  // Data phase state
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_pending_q;
  logic [9:0]  write_index_q;
  logic        ctrl_wait_q;
  logic        start_cmd_q;
  logic        abort_cmd_q;

  // Register state
  logic [5:0]   rank_q;
  logic [2:0]   p_log2_q;
  logic [3:0]   n_log2_q;
  logic [15:0]  tag_q;
  logic [511:0] peer_map_q;
  logic [1:0]   irq_status_q;
  logic [1:0]   irq_enable_q;
  logic         irq_q;
  logic         command_lost_q;
  logic [15:0]  done_base_q;

  // Commands
  // In a CTRL wait cycle the decision is made on the write data, which the master holds.
  logic ctrl_refused;
  logic ctrl_write;
  logic start_now;
  logic abort_now;
  logic start_busy;
  logic abort_busy;
  logic config_valid_q;

  assign ctrl_refused = (ahb_hwdata[0] && (core_not_ready || start_pending || start_cmd_q || !config_valid_q))
                     || (ahb_hwdata[1] && core_not_ready);
  assign ctrl_write = (write_pending_q && (write_index_q == CTRL_INDEX)) || (ctrl_wait_q && !ctrl_refused);
  assign start_now = ctrl_write && ahb_hwdata[0];
  assign abort_now = ctrl_write && ahb_hwdata[1];
  assign start_busy = start_pending || start_cmd_q || start_now;
  assign abort_busy = abort_pending || abort_cmd_q || abort_now;

  // Next register values
  // Reads take these, so a read right behind a write returns the written value.
  logic         config_write;
  logic         tag_write;
  logic         irq_status_write;
  logic         irq_enable_write;
  logic [5:0]   rank_next;
  logic [2:0]   p_log2_next;
  logic [3:0]   n_log2_next;
  logic [15:0]  tag_next;
  logic [511:0] peer_map_next;
  logic [1:0]   irq_status_next;
  logic [1:0]   irq_enable_next;
  logic         command_lost_next;

  assign config_write = write_pending_q && (write_index_q == CONFIG_INDEX);
  assign tag_write = write_pending_q && (write_index_q == TAG_INDEX);
  assign irq_status_write = write_pending_q && (write_index_q == IRQ_STATUS_INDEX);
  assign irq_enable_write = write_pending_q && (write_index_q == IRQ_ENABLE_INDEX);

  assign rank_next = config_write ? ahb_hwdata[5:0] : rank_q;
  assign p_log2_next = config_write ? ahb_hwdata[10:8] : p_log2_q;
  assign n_log2_next = config_write ? ahb_hwdata[19:16] : n_log2_q;
  assign tag_next = tag_write ? ahb_hwdata[15:0] : tag_q;
  assign irq_enable_next = irq_enable_write ? ahb_hwdata[1:0] : irq_enable_q;

  always_comb begin
    peer_map_next = peer_map_q;
    for (int w = 0; w < 16; w++) begin
      if (write_pending_q && (write_index_q == {PEER_MAP_BLOCK, 4'(w)})) begin
        peer_map_next[32*w +: 32] = ahb_hwdata;
      end
    end
  end

  // Configuration check
  // Rank must be below P, which is the same as rank >> log2 P being zero. The check is
  // registered to keep it off the address phase, so a CTRL write right behind a CONFIG write
  // takes the wait state.
  logic [5:0] rank_above_p;
  logic       config_valid_next;

  assign rank_above_p = rank_next >> p_log2_next;
  assign config_valid_next = (p_log2_next >= 3'd1) && (p_log2_next <= 3'd6)
                          && (n_log2_next >= {1'b0, p_log2_next}) && (n_log2_next <= 4'd10)
                          && (rank_above_p == 6'd0);

  // Interrupt events
  // The first snapshot after either reset only sets the baseline and raises nothing.
  logic compare_snapshot;
  logic done_event;
  logic error_event;
  logic [1:0] irq_clear;

  assign compare_snapshot = status_update && status_valid;
  assign done_event = compare_snapshot && (status_done_count != done_base_q);
  assign error_event = compare_snapshot && error_fabric;
  assign irq_clear = irq_status_write ? ahb_hwdata[1:0] : 2'b00;
  assign irq_status_next = (irq_status_q & ~irq_clear) | {error_event, done_event};
  assign command_lost_next = cmd_lost || (command_lost_q && !start_now && !abort_now);

  // Address phase
  logic       address_taken;
  logic [9:0] address_index;
  logic       target_ctrl;
  logic       target_setup;
  logic       address_error;
  logic       ctrl_check;

  assign address_taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_index = ahb_haddr[11:2];
  assign target_ctrl = (address_index == CTRL_INDEX);
  assign target_setup = (address_index == CONFIG_INDEX) || (address_index == TAG_INDEX)
                     || (address_index[9:4] == PEER_MAP_BLOCK);
  assign address_error = (ahb_hsize != WORD_SIZE) || (ahb_hwrite && target_setup && start_busy);
  assign ctrl_check = ahb_hwrite && target_ctrl && (core_not_ready || start_busy || !config_valid_q || config_write);

  // STATUS snapshot fields
  // They are masked with core_not_ready, because the crossing clears its copy of the snapshot
  // only an edge after core_not_ready rises, and a read in that cycle must not pair bit 5 with
  // the old fields.
  logic [2:0] read_phase;
  logic       read_load_error;
  logic [3:0] read_rx_code;
  logic [3:0] read_tx_code;

  assign read_phase = core_not_ready ? 3'd0 : status_phase;
  assign read_load_error = status_load_error && !core_not_ready;
  assign read_rx_code = core_not_ready ? 4'd0 : status_rx_code;
  assign read_tx_code = core_not_ready ? 4'd0 : status_tx_code;

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (address_index)
      ID_INDEX: read_value = ID_VALUE;
      STATUS_INDEX: read_value = {16'h0, read_tx_code, read_rx_code, command_lost_next, read_load_error,
                                  core_not_ready, abort_busy, start_busy, read_phase};
      CONFIG_INDEX: read_value = {12'h0, n_log2_next, 5'h0, p_log2_next, 2'h0, rank_next};
      TAG_INDEX: read_value = {16'h0, tag_next};
      IRQ_STATUS_INDEX: read_value = {30'h0, irq_status_next};
      IRQ_ENABLE_INDEX: read_value = {30'h0, irq_enable_next};
      DONE_COUNT_INDEX: read_value = {16'h0, status_done_count};
      DUPLICATES_INDEX: read_value = {16'h0, status_duplicates};
      STALE_INDEX: read_value = {16'h0, status_stale};
      ERRORS_INDEX: read_value = {16'h0, status_errors};
      LATENCY_INDEX: read_value = {24'h0, status_latency};
      CYCLES_INDEX: read_value = {8'h0, status_cycles};
      default: begin
        if (address_index[9:4] == PEER_MAP_BLOCK) begin
          read_value = peer_map_next[32*address_index[3:0] +: 32];
        end else begin
          read_value = 32'h0;
        end
      end
    endcase
  end

  // Response
  // Error cycle one has hreadyout low and hresp high, cycle two both high.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      write_pending_q <= 1'b0;
      write_index_q <= '0;
      ctrl_wait_q <= 1'b0;
    end else if (hresp_q && !hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else if (ctrl_wait_q) begin
      ctrl_wait_q <= 1'b0;
      hreadyout_q <= !ctrl_refused;
      hresp_q <= ctrl_refused;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_pending_q <= 1'b0;
      if (address_taken) begin
        if (address_error) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
        end else if (ctrl_check) begin
          hreadyout_q <= 1'b0;
          ctrl_wait_q <= 1'b1;
        end else if (ahb_hwrite) begin
          write_pending_q <= 1'b1;
          write_index_q <= address_index;
        end
      end
      if (address_taken && !ahb_hwrite) begin
        hrdata_q <= read_value;
      end
    end
  end

  // Configuration
  // A fabric reset clears the configuration only in its third cycle. By then the core has seen
  // the reset and dropped a waiting start, so a start taken in the first cycles of the reset
  // still captures a whole configuration.
  logic [1:0] reset_cycles_q;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      reset_cycles_q <= '0;
    end else begin
      reset_cycles_q <= {reset_cycles_q[0], 1'b1};
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (reset_cycles_q[1]) begin
        rank_q <= '0;
        p_log2_q <= '0;
        n_log2_q <= '0;
        tag_q <= '0;
        peer_map_q <= '0;
        config_valid_q <= 1'b0;
      end
    end else begin
      config_valid_q <= config_valid_next;
      rank_q <= rank_next;
      p_log2_q <= p_log2_next;
      n_log2_q <= n_log2_next;
      tag_q <= tag_next;
      peer_map_q <= peer_map_next;
    end
  end

  // Interrupts and commands
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
      command_lost_q <= 1'b0;
      start_cmd_q <= 1'b0;
      abort_cmd_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_next;
      irq_enable_q <= irq_enable_next;
      irq_q <= |(irq_status_q & irq_enable_q);
      command_lost_q <= command_lost_next;
      start_cmd_q <= start_now;
      abort_cmd_q <= abort_now;
    end
  end

  // Snapshot baseline
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      done_base_q <= '0;
    end else if (status_update) begin
      done_base_q <= status_done_count;
    end
  end

  // Outputs
  // The bus outputs are gated by the synchronized reset itself, so nothing is offered in the
  // cycle a reset asserts.
  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q && fabric_rst_n;
  assign ahb_hresp = hresp_q && fabric_rst_n;
  assign irq = irq_q && fabric_rst_n;

  assign cfg_rank = rank_q;
  assign cfg_p_log2 = p_log2_q;
  assign cfg_n_log2 = n_log2_q;
  assign cfg_tag = tag_q;
  assign cfg_peer_map = peer_map_q;
  assign start_cmd = start_cmd_q;
  assign abort_cmd = abort_cmd_q;

endmodule
