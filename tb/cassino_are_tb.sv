// Self-checking testbench of cassino_are: transport, peers, DMA host and AHB-Lite host
`timescale 1ns/1ps

module cassino_are_tb;

  // Case file layout, as tests/cases/make_cases.py writes it
  localparam int CONFIG_BASE = 0;
  localparam int LOCAL_BASE = 1024;
  localparam int RESULT_BASE = 2048;
  localparam int RECEIVED_BASE = 3072;
  localparam int SENT_BASE = RECEIVED_BASE + 12 * 1024;
  localparam int DEPTH = SENT_BASE + 12 * 1024;
  localparam logic [31:0] CASE_MAGIC = 32'h43415345;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_TAG = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_DONE_COUNT = 12'h01C;
  localparam logic [11:0] REG_DUPLICATES = 12'h020;
  localparam logic [11:0] REG_STALE = 12'h024;
  localparam logic [11:0] REG_ERRORS = 12'h028;
  localparam logic [11:0] REG_LATENCY = 12'h02C;
  localparam logic [11:0] REG_CYCLES = 12'h030;
  localparam logic [11:0] REG_PEER_MAP = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h41524501;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_STORE = 4;

  localparam int MAX_COLLECTIVES = 512;
  localparam int ROGUE = 6;
  localparam int STALE_PEER = 7;

  // Order of beats within a round, and choice between peers
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_BANK = 1;
  localparam int ORDER_ASCENDING = 2;
  localparam int ORDER_BANK_RUNS = 3;
  localparam int BANK_RUN = 12;
  localparam int PICK_LOWEST = 0;
  localparam int PICK_RANDOM = 1;

  // Ports
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  logic rx_tvalid;
  logic rx_tready;
  logic [511:0] rx_tdata;
  logic [29:0] rx_tuser;
  logic [15:0] rx_limit_tag;
  logic [3:0] rx_limit_round;

  logic tx_tvalid;
  logic tx_tready;
  logic [511:0] tx_tdata;
  logic [29:0] tx_tuser;
  logic [7:0] tx_tdest;

  logic dma_ld_tvalid;
  logic dma_ld_tready;
  logic [511:0] dma_ld_tdata;
  logic dma_ld_tlast;

  logic dma_st_tvalid;
  logic dma_st_tready;
  logic [511:0] dma_st_tdata;
  logic dma_st_tlast;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cassino_are dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tuser(rx_tuser),
    .rx_limit_tag(rx_limit_tag),
    .rx_limit_round(rx_limit_round),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tuser(tx_tuser),
    .tx_tdest(tx_tdest),
    .dma_ld_tvalid(dma_ld_tvalid),
    .dma_ld_tready(dma_ld_tready),
    .dma_ld_tdata(dma_ld_tdata),
    .dma_ld_tlast(dma_ld_tlast),
    .dma_st_tvalid(dma_st_tvalid),
    .dma_st_tready(dma_st_tready),
    .dma_st_tdata(dma_st_tdata),
    .dma_st_tlast(dma_st_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Inputs change a little after the clock edge that decided them, so no clock
  // gate in the design can see them early.
  localparam real DRIVE_DELAY_NS = 0.05;
  logic rx_tvalid_next;
  logic [511:0] rx_tdata_next;
  logic [29:0] rx_tuser_next;
  logic tx_tready_next;
  logic dma_ld_tvalid_next;
  logic [511:0] dma_ld_tdata_next;
  logic dma_ld_tlast_next;
  logic dma_st_tready_next;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    rx_tvalid = rx_tvalid_next;
    rx_tdata = rx_tdata_next;
    rx_tuser = rx_tuser_next;
    tx_tready = tx_tready_next;
    dma_ld_tvalid = dma_ld_tvalid_next;
    dma_ld_tdata = dma_ld_tdata_next;
    dma_ld_tlast = dma_ld_tlast_next;
    dma_st_tready = dma_st_tready_next;
  end

  // Run state
  string test_name;
  int error_count = 0;
  real watchdog_ns = 20000.0;
  real watchdog_scale = 1.0;
  longint core_cycle = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish(0);
    end
  endtask

  // Clocks
  real core_period_ns = 0.667;
  real fabric_period_ns = 2.0 * (1.0 + 50.0e-6);
  real fabric_phase_ns = 0.29;

  initial begin
    real high_ns;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.667;
    end
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The fabric clock runs 50 ppm slow from a phase offset; edges are placed from
  // an exact running sum so the 1 ps rounding never accumulates.
  initial begin
    real edge_ns;
    fabric_clk = 1'b0;
    edge_ns = fabric_phase_ns;
    forever begin
      #(edge_ns - $realtime);
      fabric_clk = ~fabric_clk;
      edge_ns = edge_ns + fabric_period_ns / 2.0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns * watchdog_scale) begin
        $display("ERROR %0.3f ns: watchdog at %0.0f ns", $realtime, watchdog_ns);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish(0);
      end
    end
  end

  // Cases
  logic [511:0] case_a [0:DEPTH-1];
  logic [511:0] case_b [0:DEPTH-1];
  int slot_p_log2 [2];
  int slot_n_log2 [2];
  int slot_rank [2];

  function automatic logic [511:0] case_beat(input int slot, input int address);
    return slot == 0 ? case_a[address] : case_b[address];
  endfunction

  task automatic load_case(input int slot, input string name);
    logic [511:0] config_beat;
    string path;
    path = {"tests/cases/", name, ".hex"};
    if (slot == 0) begin
      $readmemh(path, case_a);
    end else begin
      $readmemh(path, case_b);
    end
    config_beat = case_beat(slot, CONFIG_BASE);
    if (config_beat[31:0] !== CASE_MAGIC) begin
      fail($sformatf("case %s did not load", path));
    end
    slot_p_log2[slot] = int'(config_beat[63:32]);
    slot_n_log2[slot] = int'(config_beat[95:64]);
    slot_rank[slot] = int'(config_beat[127:96]);
  endtask

  // Round codes and remap
  function automatic int code_of_sequence(input int round_sequence, input int p_log2);
    return round_sequence < p_log2 ? round_sequence : 8 + round_sequence - p_log2;
  endfunction

  function automatic int sequence_of_code(input int code, input int p_log2);
    return code >= 8 ? p_log2 + (code & 7) : code;
  endfunction

  function automatic int split_round(input int code, input int p_log2);
    return code >= 8 ? p_log2 - 1 - (code & 7) : code;
  endfunction

  function automatic int half_size(input int code, input int p_log2, input int n_log2);
    return 1 << (n_log2 - 1 - split_round(code, p_log2));
  endfunction

  function automatic int receive_address(input int rank, input int code, input int index, input int p_log2,
                                         input int n_log2);
    int split;
    int k;
    int address;
    int keep;
    split = split_round(code, p_log2);
    k = n_log2 - 1 - split;
    address = index;
    for (int j = 0; j < split; j++) begin
      address = address | (((rank >> j) & 1) << (n_log2 - 1 - j));
    end
    keep = (rank >> split) & 1;
    if (code >= 8) begin
      keep = keep ^ 1;
    end
    return address | (keep << k);
  endfunction

  function automatic int bank_of(input int address);
    return (address ^ (address >> 2) ^ (address >> 4) ^ (address >> 6) ^ (address >> 8)) & 3;
  endfunction

  // Peer map, a new one for every programming, with no zero entry
  int map_seed = 0;
  bit map_check = 1;

  function automatic logic [7:0] peer_id(input int rank, input int seed);
    return 8'((rank * 53 + seed * 29 + 17) % 255 + 1);
  endfunction

  // Collectives handed to the agents, in start order
  int coll_count = 0;
  int coll_slot [MAX_COLLECTIVES];
  logic [15:0] coll_tag [MAX_COLLECTIVES];
  longint coll_start_cycle [MAX_COLLECTIVES];
  longint coll_first_load [MAX_COLLECTIVES];
  longint coll_last_receive [MAX_COLLECTIVES];
  longint coll_first_store [MAX_COLLECTIVES];
  longint coll_store_offered [MAX_COLLECTIVES];
  longint coll_done_cycle [MAX_COLLECTIVES];
  int coll_map [MAX_COLLECTIVES];
  bit coll_done [MAX_COLLECTIVES];

  // Receive side: one queue a peer, indexed by the split round it serves
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0] code;
    logic [9:0] index;
    logic slot;
    logic junk;
  } item_t;

  item_t peer_queue [8][$];
  longint peer_hold_until [8];
  int peer_hold_code [8];
  int peer_gap [8];
  int peer_gap_code [8];
  int peer_order [8];
  longint peer_next [8];
  int pick_policy = PICK_LOWEST;
  bit rx_busy = 0;
  int rx_peer = 0;
  item_t rx_item;
  longint rx_accepted = 0;
  longint rx_first_round0 = -1;
  longint rx_last_round0 = -1;
  longint rx_count_at_first = 0;
  longint rx_count_at_last = 0;
  int rx_round0_beats = 0;
  int rx_measure_coll = -1;
  int rx_stalled_cycles = 0;

  // A peer's all-gather beat for address a holds this rank's contribution, which
  // left in the reduce-scatter send of a, so it is never offered before that send.
  longint sent_at [2][1024];

  function automatic bit caused(input item_t item);
    int slot;
    slot = int'(item.slot);
    if (item.junk || item.code < 8) begin
      return 1;
    end
    return sent_at[slot][receive_address(slot_rank[slot], int'(item.code), int'(item.index), slot_p_log2[slot],
                                         slot_n_log2[slot])] < core_cycle;
  endfunction

  function automatic bit eligible(input item_t item, input logic [15:0] limit_tag, input logic [3:0] limit_round);
    logic [15:0] age;
    if (!caused(item)) begin
      return 0;
    end
    age = limit_tag - item.tag;
    if (item.tag == limit_tag) begin
      return item.code <= limit_round;
    end

    // A faulty transport may still present a newer tag, which the engine counts as an error
    if (item.junk && age >= 16'd32768) begin
      return 1;
    end
    return age >= 16'd1 && age <= 16'd32767;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int w = 0; w < 16; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    return beat;
  endfunction

  function automatic logic [511:0] item_data(input item_t item);
    int p_log2;
    if (item.junk) begin
      return random_beat();
    end
    p_log2 = slot_p_log2[item.slot];
    return case_beat(item.slot, RECEIVED_BASE + 1024 * sequence_of_code(item.code, p_log2) + item.index);
  endfunction

  function automatic int find_collective(input logic [15:0] tag);
    for (int k = coll_count - 1; k >= 0; k--) begin
      if (coll_tag[k] == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  // The limit is used one edge late, the most that the contract's loop allows
  logic [15:0] limit_tag_seen = '0;
  logic [3:0] limit_round_seen = '0;

  // Write queue model of a paced round 0. A beat accepted at edge t makes its operand read at
  // t + 4 and its result write at t + 11. A write that meets an operand read of its bank is
  // queued, and each edge the oldest queued write whose bank is free retires. The round-0 peer
  // sends its beats by bank in an order from tests/cases/paced_orders.hex, which keeps the model
  // below the stall threshold, so rx_tready must stay high for the whole round up to the tail of
  // the send round. The model has no send reads. From the tail on, the send that goes first takes
  // its bank from queued writes and result writes, so the queue may reach the threshold there.
  localparam int OPERAND_EDGE = 4;
  localparam int WRITE_EDGE = 11;
  localparam int QUEUE_STALL = 6;
  localparam int PLAN_SPAN = 16;
  localparam int ORDERS = 8;
  localparam int ORDER_SPAN = 1024;
  localparam logic [3:0] ORDER_IDLE = 4'h4;
  localparam logic [3:0] ORDER_END = 4'hF;

  // A deviation is the queue after an edge that retired another free bank's write in place of
  // the oldest. The orders take many deviations to the threshold, where an engine that had
  // retired that other write would drop rx_tready.
  localparam int DEVIATIONS = 8;

  typedef int bank_queue_t[$];

  logic [3:0] pace_order [ORDERS * ORDER_SPAN];
  int pace_coll = -1;
  int pace_position = 0;
  int plan_operand [PLAN_SPAN];
  int plan_write [PLAN_SPAN];
  bank_queue_t model_queue;
  bank_queue_t deviation [DEVIATIONS];
  bit deviation_live [DEVIATIONS];
  int deviation_next = 0;
  int pace_total = 0;
  int pace_beats = 0;
  longint pace_first = -1;
  longint pace_last = -1;
  int pace_full = 0;
  int pace_contested = 0;
  int pace_exposed = 0;

  // The tail of the send round, seen at the send port when two banks or fewer still hold a
  // round-0 send. The scheduler saw it up to PACE_TAIL_LAG cycles earlier (the push stages, the
  // send FIFO and the port register), so a low rx_tready is judged that many cycles later, and
  // fails unless the tail was seen by then.
  localparam int PACE_TAIL_LAG = 16;
  int pace_bank_left [4];
  longint pace_tail = -1;
  longint pace_low [$];
  int pace_low_model [$];
  int pace_tail_low = 0;

  // One access edge of a queue. retire_bank names the bank whose write retires, -1 the oldest free.
  function automatic bank_queue_t queue_edge(input bank_queue_t queue, input int operand, input int write,
                                             input int retire_bank);
    int pick;
    if (write >= 0 && write == operand) begin
      queue.push_back(write);
    end
    pick = -1;
    for (int i = 0; i < queue.size() && pick < 0; i++) begin
      if (queue[i] != operand && queue[i] != write && (retire_bank < 0 || queue[i] == retire_bank)) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      queue.delete(pick);
    end
    return queue;
  endfunction

  function automatic bit same_queue(input bank_queue_t first, input bank_queue_t second);
    if (first.size() != second.size()) begin
      return 0;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void pace_reset(input int order, input int total);
    model_queue.delete();
    foreach (plan_operand[i]) plan_operand[i] = -1;
    foreach (plan_write[i]) plan_write[i] = -1;
    foreach (deviation_live[i]) deviation_live[i] = 0;
    pace_position = order * ORDER_SPAN;
    pace_total = total;
    pace_tail = -1;
    pace_low.delete();
    pace_low_model.delete();
    pace_tail_low = 0;
    foreach (pace_bank_left[b]) pace_bank_left[b] = 0;
    for (int index = 0; index < total; index++) begin
      pace_bank_left[bank_of(receive_address(slot_rank[1], 0, index, slot_p_log2[1], slot_n_log2[1])
                             ^ (1 << (slot_n_log2[1] - 1)))]++;
    end
    pace_beats = 0;
    pace_first = -1;
    pace_last = -1;
    pace_full = 0;
    pace_contested = 0;
    pace_exposed = 0;
  endfunction

  // Model edge, with a deviation for every other bank whose write could have retired
  task automatic model_edge(input longint now);
    int operand;
    int write;
    bank_queue_t arrived;
    bank_queue_t earlier;
    int oldest;
    bit [3:0] others;
    operand = plan_operand[now % PLAN_SPAN];
    write = plan_write[now % PLAN_SPAN];
    plan_operand[now % PLAN_SPAN] = -1;
    plan_write[now % PLAN_SPAN] = -1;
    for (int d = 0; d < DEVIATIONS; d++) begin
      if (deviation_live[d]) begin
        deviation[d] = queue_edge(deviation[d], operand, write, -1);
      end
    end

    earlier = model_queue;
    arrived = model_queue;
    if (write >= 0 && write == operand) begin
      arrived.push_back(write);
    end
    oldest = -1;
    others = '0;
    foreach (arrived[i]) begin
      if (arrived[i] != operand && arrived[i] != write) begin
        if (oldest < 0) begin
          oldest = arrived[i];
        end else if (arrived[i] != oldest) begin
          others[arrived[i]] = 1'b1;
        end
      end
    end
    model_queue = queue_edge(model_queue, operand, write, -1);
    if (model_queue.size() >= QUEUE_STALL) begin
      fail($sformatf("bench: the paced order takes the write queue model to %0d", model_queue.size()));
    end
    if (model_queue.size() == QUEUE_STALL - 1) begin
      pace_full++;
    end
    if (others != '0) begin
      pace_contested++;
    end
    for (int b = 0; b < 4; b++) begin
      if (others[b]) begin
        deviation[deviation_next] = queue_edge(earlier, operand, write, b);
        deviation_live[deviation_next] = 1;
        deviation_next = (deviation_next + 1) % DEVIATIONS;
      end
    end

    // A deviation ends at the threshold or when it rejoins the model
    for (int d = 0; d < DEVIATIONS; d++) begin
      if (deviation_live[d] && deviation[d].size() >= QUEUE_STALL) begin
        pace_exposed++;
        deviation_live[d] = 0;
      end else if (deviation_live[d] && same_queue(deviation[d], model_queue)) begin
        deviation_live[d] = 0;
      end
    end
  endtask

  function automatic int paced_bank(input item_t item);
    int slot;
    slot = int'(item.slot);
    return bank_of(receive_address(slot_rank[slot], int'(item.code), int'(item.index), slot_p_log2[slot],
                                   slot_n_log2[slot]));
  endfunction

  function automatic bit paced(input item_t item);
    return pace_coll >= 0 && find_collective(item.tag) == pace_coll && item.code == 0 && !item.junk;
  endfunction

  // Position in the peer's queue of its next round-0 beat, the first of the bank that the order
  // names; -1 leaves the cycle empty
  task automatic pace_pick(input int peer, output int pick);
    logic [3:0] symbol;
    symbol = pace_order[pace_position];
    pick = 0;
    if (symbol == ORDER_IDLE) begin
      pace_position++;
      pick = -1;
    end else if (symbol == ORDER_END) begin
      fail("bench: the paced order ends before round 0");
    end else begin
      pace_position++;
      pick = -1;
      for (int i = 0; i < peer_queue[peer].size() && paced(peer_queue[peer][i]) && pick < 0; i++) begin
        if (paced_bank(peer_queue[peer][i]) == int'(symbol)) begin
          pick = i;
        end
      end
      if (pick < 0) begin
        fail($sformatf("bench: the paced order names bank %0d, which has no beat left", symbol));
        pick = 0;
      end
    end
  endtask

  always @(posedge core_clk) begin
    logic [15:0] limit_tag;
    logic [3:0] limit_round;
    int chosen;
    int best;
    int candidates;
    int k;
    limit_tag = limit_tag_seen;
    limit_round = limit_round_seen;
    limit_tag_seen <= rx_limit_tag;
    limit_round_seen <= rx_limit_round;

    if (pace_coll >= 0) begin
      model_edge(core_cycle);
      if (pace_first >= 0 && pace_beats < pace_total && rx_tready !== 1'b1) begin
        pace_low.push_back(core_cycle);
        pace_low_model.push_back(model_queue.size());
      end
      while (pace_low.size() > 0) begin
        if (pace_tail >= 0 && pace_tail <= pace_low[0] + PACE_TAIL_LAG) begin
          pace_tail_low++;
        end else if (core_cycle >= pace_low[0] + PACE_TAIL_LAG) begin
          fail($sformatf("rx_tready low in a paced round 0 at cycle %0d, %0d cycles or more before the send tail, with the write queue model at %0d",
                         pace_low[0], PACE_TAIL_LAG, pace_low_model[0]));
        end else begin
          break;
        end
        void'(pace_low.pop_front());
        void'(pace_low_model.pop_front());
      end
    end

    if (rx_tvalid && rx_tready) begin
      if (core_reset_seen) begin
        fail("rx: beat accepted in core reset");
      end
      rx_accepted = rx_accepted + 1;
      peer_next[rx_peer] = core_cycle + ((peer_gap_code[rx_peer] < 0 || peer_gap_code[rx_peer] == rx_item.code)
                                             ? peer_gap[rx_peer] : 0);
      k = find_collective(rx_item.tag);
      if (k >= 0 && !rx_item.junk) begin
        coll_last_receive[k] = core_cycle;
      end
      if (k == release_coll && k >= 0 && rx_item.code == 0 && !rx_item.junk) begin
        reduced_at[receive_address(slot_rank[coll_slot[k]], 0, int'(rx_item.index), slot_p_log2[coll_slot[k]],
                                   slot_n_log2[coll_slot[k]])] = core_cycle;
      end
      if (k == rx_measure_coll && rx_item.code == 0 && !rx_item.junk) begin
        if (rx_first_round0 < 0) begin
          rx_first_round0 = core_cycle;
          rx_count_at_first = rx_accepted - 1;
        end
        rx_last_round0 = core_cycle;
        rx_count_at_last = rx_accepted;
        rx_round0_beats++;
      end
      if (paced(rx_item)) begin
        plan_operand[(core_cycle + OPERAND_EDGE) % PLAN_SPAN] = paced_bank(rx_item);
        plan_write[(core_cycle + WRITE_EDGE) % PLAN_SPAN] = paced_bank(rx_item);
        if (pace_first < 0) begin
          pace_first = core_cycle;
        end
        pace_last = core_cycle;
        pace_beats++;
      end
      rx_busy = 0;
    end else if (rx_tvalid) begin
      rx_stalled_cycles++;
    end

    if (!rx_busy) begin
      chosen = -1;
      best = 0;
      candidates = 0;
      for (int peer = 0; peer < 8; peer++) begin
        if (peer_queue[peer].size() > 0 && core_cycle >= peer_next[peer]
            && (core_cycle >= peer_hold_until[peer]
                || (peer_hold_code[peer] >= 0 && int'(peer_queue[peer][0].code) != peer_hold_code[peer]))
            && eligible(peer_queue[peer][0], limit_tag, limit_round)) begin
          if (pick_policy == PICK_RANDOM || peer >= ROGUE) begin
            candidates++;
            if ($urandom_range(candidates - 1, 0) == 0) begin
              chosen = peer;
            end
          end else if (chosen < 0 || chosen >= ROGUE
                       || int'(peer_queue[peer][0].code) < best) begin
            chosen = peer;
            best = int'(peer_queue[peer][0].code);
          end
        end
      end
      if (chosen >= 0 && paced(peer_queue[chosen][0])) begin
        int pick;
        pace_pick(chosen, pick);
        if (pick < 0) begin
          chosen = -1;
        end else begin
          rx_item = peer_queue[chosen][pick];
          peer_queue[chosen].delete(pick);
          peer_queue[chosen].push_front(rx_item);
        end
      end
      if (chosen >= 0) begin
        rx_item = peer_queue[chosen].pop_front();
        rx_peer = chosen;
        rx_busy = 1;
        rx_tvalid_next <= 1'b1;
        rx_tdata_next <= item_data(rx_item);
        rx_tuser_next <= {rx_item.tag, rx_item.code, rx_item.index};
      end else begin
        rx_tvalid_next <= 1'b0;
      end
    end
  end

  function automatic int pending_rx_items();
    int total;
    total = rx_busy ? 1 : 0;
    for (int peer = 0; peer < 8; peer++) begin
      total += peer_queue[peer].size();
    end
    return total;
  endfunction

  function automatic void shuffle_items(ref item_t items[$]);
    item_t swap;
    int j;
    for (int i = items.size() - 1; i > 0; i--) begin
      j = $urandom_range(i, 0);
      swap = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
  endfunction

  // Queue every beat that the peers send to this rank in one collective
  function automatic void queue_collective(input int slot, input logic [15:0] tag, input int order);
    int p_log2;
    int n_log2;
    int rank;
    int code;
    int size;
    int split_order;
    item_t items[$];
    item_t item;
    p_log2 = slot_p_log2[slot];
    n_log2 = slot_n_log2[slot];
    rank = slot_rank[slot];
    for (int split = 0; split < p_log2; split++) begin
      for (int phase = 0; phase < 2; phase++) begin
        code = phase == 0 ? split : 8 + (p_log2 - 1 - split);
        size = half_size(code, p_log2, n_log2);
        items.delete();
        for (int index = 0; index < size; index++) begin
          item.tag = tag;
          item.code = 4'(code);
          item.index = 10'(index);
          item.slot = 1'(slot);
          item.junk = 1'b0;
          items.push_back(item);
        end
        split_order = peer_order[split] >= 0 ? peer_order[split] : order;
        if (split_order != ORDER_ASCENDING) begin
          shuffle_items(items);
        end
        if (split_order == ORDER_BANK) begin
          for (int b = 0; b < 4; b++) begin
            foreach (items[i]) begin
              if (bank_of(receive_address(rank, code, int'(items[i].index), p_log2, n_log2)) == b) begin
                peer_queue[split].push_back(items[i]);
              end
            end
          end
        end else if (split_order == ORDER_BANK_RUNS) begin
          // Short runs on one bank after another, so the write queue holds several banks at once
          item_t by_bank[4][$];
          int b;
          foreach (items[i]) begin
            by_bank[bank_of(receive_address(rank, code, int'(items[i].index), p_log2, n_log2))].push_back(items[i]);
          end
          b = 0;
          while (by_bank[0].size() + by_bank[1].size() + by_bank[2].size() + by_bank[3].size() > 0) begin
            for (int n = 0; n < BANK_RUN && by_bank[b].size() > 0; n++) begin
              peer_queue[split].push_back(by_bank[b].pop_front());
            end
            b = (b + 1) % 4;
          end
        end else begin
          foreach (items[i]) begin
            peer_queue[split].push_back(items[i]);
          end
        end
      end
    end
  endfunction

  function automatic void clear_peers();
    for (int peer = 0; peer < 8; peer++) begin
      peer_queue[peer].delete();
      peer_hold_until[peer] = 0;
      peer_hold_code[peer] = -1;
      peer_gap[peer] = 0;
      peer_gap_code[peer] = -1;
      peer_order[peer] = -1;
      peer_next[peer] = 0;
    end
  endfunction

  // Round-1 sends of one collective, timed from the reduction of their address in round 0
  int release_coll = -1;
  longint reduced_at [1024];
  longint send_round1_start = -1;
  longint release_wait_max = 0;

  // Send side
  int tx_coll = 0;
  int tx_sequence = 0;
  int tx_round_count = 0;
  bit tx_seen [1024];
  longint tx_accepted = 0;
  longint tx_first_round0 = -1;
  longint tx_last_round0 = -1;
  longint tx_count_at_first = 0;
  longint tx_count_at_last = 0;
  int tx_round0_beats = 0;
  int tx_ready_pct = 100;
  int tx_slow_peer = -1;
  int tx_slow_pct = 100;
  bit tx_held = 0;
  logic [511:0] tx_held_data;
  logic [29:0] tx_held_user;
  logic [7:0] tx_held_dest;
  bit tx_quiet = 0;
  longint tx_stop_at = -1;

  always @(posedge core_clk) begin
    int slot;
    int p_log2;
    int n_log2;
    int rank;
    int code;
    int index;
    int expected_code;
    int size;
    int peer;
    logic [15:0] tag;
    logic [511:0] expected;

    if (!core_rst_n) begin
      tx_held = 0;
    end else if (tx_held) begin
      if (!tx_tvalid || tx_tdata !== tx_held_data || tx_tuser !== tx_held_user || tx_tdest !== tx_held_dest) begin
        fail("tx: a presented beat changed or was withdrawn before it was taken");
      end
    end

    if (tx_tvalid && tx_tready && core_rst_n) begin
      tx_accepted = tx_accepted + 1;
      tag = tx_tuser[29:14];
      code = int'(tx_tuser[13:10]);
      index = int'(tx_tuser[9:0]);
      if (tx_quiet) begin
        fail($sformatf("tx: beat tag %0d code %0h index %0d sent after the abort had settled", tag, code, index));
      end else if (tx_coll >= coll_count) begin
        fail($sformatf("tx: beat tag %0d code %0h index %0d with no collective running", tag, code, index));
      end else begin
        slot = coll_slot[tx_coll];
        p_log2 = slot_p_log2[slot];
        n_log2 = slot_n_log2[slot];
        rank = slot_rank[slot];
        expected_code = code_of_sequence(tx_sequence, p_log2);
        size = half_size(expected_code, p_log2, n_log2);
        if (tag !== coll_tag[tx_coll]) begin
          fail($sformatf("tx: tag expected %0d seen %0d (code %0h index %0d)", coll_tag[tx_coll], tag, code, index));
        end else if (code != expected_code) begin
          fail($sformatf("tx: code expected %0h seen %0h (index %0d, %0d of %0d sent)", expected_code, code, index,
                         tx_round_count, size));
        end else if (index >= size) begin
          fail($sformatf("tx: code %0h index %0d out of range", code, index));
        end else if (tx_seen[index]) begin
          fail($sformatf("tx: code %0h index %0d sent twice", code, index));
        end else begin
          tx_seen[index] = 1;
          peer = rank ^ (1 << split_round(code, p_log2));
          if (tx_tdest !== peer_id(peer, coll_map[tx_coll])) begin
            fail($sformatf("tx: code %0h index %0d tdest expected %02h seen %02h", code, index,
                           peer_id(peer, coll_map[tx_coll]), tx_tdest));
          end
          if (code < 8) begin
            sent_at[slot][receive_address(rank, code, index, p_log2, n_log2) ^ (1 << (n_log2 - 1 - code))]
              = core_cycle;
          end
          // A bank's send pointer moves up by row, so a beat is ready once every row up to
          // its own in that bank and round region has been reduced
          if (tx_coll == release_coll && code == 1) begin
            longint ready_cycle;
            int address;
            address = receive_address(rank, code, index, p_log2, n_log2) ^ (1 << (n_log2 - 2));
            ready_cycle = send_round1_start;
            for (int other = 0; other < (1 << n_log2); other++) begin
              if ((other >> (n_log2 - 2)) == (address >> (n_log2 - 2)) && bank_of(other) == bank_of(address)
                  && (other >> 2) <= (address >> 2) && reduced_at[other] > ready_cycle) begin
                ready_cycle = reduced_at[other];
              end
            end
            if (core_cycle - ready_cycle > release_wait_max) begin
              release_wait_max = core_cycle - ready_cycle;
            end
          end
          expected = case_beat(slot, SENT_BASE + 1024 * tx_sequence + index);
          if (tx_tdata !== expected) begin
            fail($sformatf("tx: code %0h index %0d data expected %0128h seen %0128h", code, index, expected,
                           tx_tdata));
          end
          if (tx_coll == pace_coll && code == 0) begin
            int left_banks;
            pace_bank_left[bank_of(receive_address(rank, code, index, p_log2, n_log2) ^ (1 << (n_log2 - 1)))]--;
            left_banks = 0;
            foreach (pace_bank_left[b]) left_banks += (pace_bank_left[b] > 0) ? 1 : 0;
            if (pace_tail < 0 && left_banks <= 2) begin
              pace_tail = core_cycle;
            end
          end
          if (tx_coll == rx_measure_coll && code == 0) begin
            if (tx_first_round0 < 0) begin
              tx_first_round0 = core_cycle;
              tx_count_at_first = tx_accepted - 1;
            end
            tx_last_round0 = core_cycle;
            tx_count_at_last = tx_accepted;
            tx_round0_beats++;
          end
          tx_round_count++;
          if (tx_round_count == size) begin
            tx_round_count = 0;
            foreach (tx_seen[i]) tx_seen[i] = 0;
            tx_sequence++;
            if (tx_coll == release_coll && tx_sequence == 1) begin
              send_round1_start = core_cycle;
            end
            if (tx_sequence == 2 * p_log2) begin
              tx_sequence = 0;
              tx_coll++;
            end
          end
        end
      end
    end

    tx_held = tx_tvalid && !tx_tready && core_rst_n;
    tx_held_data = tx_tdata;
    tx_held_user = tx_tuser;
    tx_held_dest = tx_tdest;

    if (tx_stop_at >= 0 && tx_accepted >= tx_stop_at) begin
      tx_tready_next <= 1'b0;
    end else if (tx_slow_peer >= 0 && tx_tvalid && tx_tdest == peer_id(tx_slow_peer, map_seed)) begin
      tx_tready_next <= $urandom_range(99, 0) < tx_slow_pct;
    end else begin
      tx_tready_next <= $urandom_range(99, 0) < tx_ready_pct;
    end
  end

  // DMA load
  int limit_later = 0;
  int limit_last_code = 0;
  int load_coll = 0;
  int load_index = 0;
  int load_gap_pct = 0;
  int load_wrong_last = -1;
  int load_extra_last = -1;
  bit load_busy = 0;
  bit load_cancel = 0;

  always @(posedge core_clk) begin
    int slot;
    int size;
    if (dma_ld_tvalid && dma_ld_tready) begin
      if (core_reset_seen) begin
        fail("dma_ld: beat accepted in core reset");
      end
      if (load_index == 0) begin
        coll_first_load[load_coll] = core_cycle;
        limit_later = 0;
        limit_last_code = 8 + slot_p_log2[coll_slot[load_coll]] - 1;
      end
      load_busy = 0;
      load_index++;
      if (load_index == (1 << slot_n_log2[coll_slot[load_coll]])) begin
        load_index = 0;
        load_coll++;
      end
    end
    if (load_cancel) begin
      load_busy = 0;
      dma_ld_tvalid_next <= 1'b0;
      dma_ld_tlast_next <= 1'b0;
    end else if (!load_busy) begin
      if (load_coll < coll_count && $urandom_range(99, 0) >= load_gap_pct) begin
        slot = coll_slot[load_coll];
        size = 1 << slot_n_log2[slot];
        dma_ld_tvalid_next <= 1'b1;
        dma_ld_tdata_next <= case_beat(slot, LOCAL_BASE + load_index);
        dma_ld_tlast_next <= load_wrong_last >= 0 ? load_index == load_wrong_last
                                                  : load_index == size - 1 || load_index == load_extra_last;
        load_busy = 1;
      end else begin
        dma_ld_tvalid_next <= 1'b0;
        dma_ld_tlast_next <= 1'b0;
      end
    end
  end

  // Receive limit. A load beat taken at an edge shows LOAD, where the limit is the
  // receive code {0, 0}. A cycle with rx_tready high shows the exchange, where the limit
  // is the last code while more than 6 early-buffer entries are free. Every beat taken
  // with a nonzero code may have been parked, so up to 57 of them leave 7 free.
  int limit_expected = -1;
  longint limit_checked = 0;

  always @(posedge core_clk) begin
    int expected;
    expected = -1;
    if (dma_ld_tvalid && dma_ld_tready && core_rst_n) begin
      expected = 0;
    end else if (rx_tready === 1'b1 && core_rst_n) begin
      if (rx_tvalid && rx_tuser[13:10] != 4'h0) begin
        limit_later++;
      end
      if (limit_later <= 57) begin
        expected = limit_last_code;
      end
    end
    limit_expected = expected;
  end

  always @(negedge core_clk) begin
    if (limit_expected >= 0 && core_rst_n) begin
      limit_checked++;
      if (rx_limit_round !== 4'(limit_expected)) begin
        fail($sformatf("rx_limit_round %0h, expected %0h (%0d beats of later codes taken)", rx_limit_round,
                       limit_expected, limit_later));
      end
    end
  end

  // DMA store
  int store_coll = 0;
  int store_index = 0;
  int store_ready_pct = 100;
  int store_stop_at = -1;
  bit store_carried = 0;
  logic [511:0] store_carried_data;
  bit store_held = 0;
  logic [511:0] store_held_data;
  logic store_held_last;
  int done_seen = 0;

  always @(posedge core_clk) begin
    int slot;
    int size;
    logic [511:0] expected;
    if (!core_rst_n) begin
      store_held = 0;
    end else if (store_held) begin
      if (!dma_st_tvalid || dma_st_tdata !== store_held_data || dma_st_tlast !== store_held_last) begin
        fail("dma_st: a presented beat changed or was withdrawn before it was taken");
      end
    end

    if (dma_st_tvalid && core_rst_n && store_coll < coll_count && coll_store_offered[store_coll] < 0) begin
      coll_store_offered[store_coll] = core_cycle;
    end
    if (dma_st_tvalid && dma_st_tready && core_rst_n) begin
      if (store_carried) begin
        if (dma_st_tdata !== store_carried_data || dma_st_tlast !== 1'b1) begin
          fail("dma_st: the beat taken first after the abort is not the one held across it");
        end
        store_carried = 0;
      end else if (store_coll >= coll_count) begin
        fail("dma_st: beat with no collective running");
      end else begin
        slot = coll_slot[store_coll];
        size = 1 << slot_n_log2[slot];
        if (store_index == 0) begin
          coll_first_store[store_coll] = core_cycle;
        end
        expected = case_beat(slot, RESULT_BASE + store_index);
        if (dma_st_tdata !== expected) begin
          fail($sformatf("dma_st: tag %0d beat %0d data expected %0128h seen %0128h", coll_tag[store_coll],
                         store_index, expected, dma_st_tdata));
        end
        if (dma_st_tlast !== (store_index == size - 1)) begin
          fail($sformatf("dma_st: tag %0d beat %0d tlast %0b", coll_tag[store_coll], store_index, dma_st_tlast));
        end
        store_index++;
        if (store_index == size) begin
          coll_done[store_coll] = 1;
          coll_done_cycle[store_coll] = core_cycle;
          store_index = 0;
          store_coll++;
          done_seen++;
        end
      end
    end

    store_held = dma_st_tvalid && !dma_st_tready && core_rst_n;
    store_held_data = dma_st_tdata;
    store_held_last = dma_st_tlast;
    if (store_stop_at >= 0 && store_index >= store_stop_at) begin
      dma_st_tready_next <= 1'b0;
    end else begin
      dma_st_tready_next <= $urandom_range(99, 0) < store_ready_pct;
    end
  end

  // Ports in reset, release cycles included. They are judged at the falling
  // edge, so a reset that lands on a rising edge has had time to act. In test
  // mode the pins release every flop at once, so only the reset itself is judged.
  int core_release_edges = 0;
  int fabric_release_edges = 0;
  bit core_reset_seen = 0;
  real core_reset_ns = 0.0;
  real fabric_reset_ns = 0.0;

  always @(negedge core_rst_n) core_reset_ns = $realtime;
  always @(negedge fabric_rst_n) fabric_reset_ns = $realtime;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 3) begin
      core_release_edges++;
    end
  end

  always @(negedge core_clk) begin
    core_reset_seen = !core_rst_n;
    if ((!core_rst_n || (core_release_edges < 2 && !test_mode)) && core_cycle > 2 && $realtime > core_reset_ns) begin
      if (rx_tready !== 1'b0 || dma_ld_tready !== 1'b0 || tx_tvalid !== 1'b0 || dma_st_tvalid !== 1'b0) begin
        fail($sformatf("rx_tready %0b dma_ld_tready %0b tx_tvalid %0b dma_st_tvalid %0b in core reset at %0.3f ns",
                       rx_tready, dma_ld_tready, tx_tvalid, dma_st_tvalid, $realtime));
      end
      if (!core_rst_n && core_release_edges == 0 && (rx_limit_tag !== 16'h0 || rx_limit_round !== 4'h0)) begin
        fail($sformatf("rx_limit_tag %0h rx_limit_round %0h in core reset at %0.3f ns", rx_limit_tag, rx_limit_round,
                       $realtime));
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_release_edges = 0;
    end else if (fabric_release_edges < 3) begin
      fabric_release_edges++;
    end
  end

  always @(negedge fabric_clk) begin
    if ((!fabric_rst_n || (fabric_release_edges < 2 && !test_mode)) && $realtime > 4.0
        && $realtime > fabric_reset_ns) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("ahb: hreadyout %0b hresp %0b irq %0b in fabric reset at %0.3f ns", ahb_hreadyout, ahb_hresp,
                       irq, $realtime));
      end
    end
  end

  // Drop every collective on a core reset, as the engine does. The transport
  // keeps its presented beat, which the next collective takes as stale.
  int stale_carried = 0;

  always @(negedge core_rst_n) begin
    if ($realtime > 1.0) begin
      if (rx_busy) begin
        stale_carried++;
      end
      drop_collectives();
    end
  end

  task automatic drop_collectives();
    load_coll = coll_count;
    load_index = 0;
    load_busy = 0;
    store_coll = coll_count;
    store_index = 0;
    tx_coll = coll_count;
    tx_sequence = 0;
    tx_round_count = 0;
    foreach (tx_seen[i]) tx_seen[i] = 0;
    for (int peer = 0; peer < 8; peer++) begin
      peer_queue[peer].delete();
    end

    // The DMA engine is reset with the core
    dma_ld_tvalid_next = 1'b0;
    dma_ld_tvalid = 1'b0;
  endtask

  // AHB-Lite host
  // A transfer that waits longer than any reset in the runs fails rather than hanging
  localparam int AHB_WAIT_LIMIT = 1000;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    bit ready;
    int waited;

    // Address phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout === 1'b1;
      @(posedge fabric_clk);
      waited++;
    end while (!ready && waited < AHB_WAIT_LIMIT);

    // Data phase
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout === 1'b1;
      read_data = ahb_hrdata;
      error = ahb_hresp === 1'b1;
      @(posedge fabric_clk);
      waited++;
    end while (!ready && waited < AHB_WAIT_LIMIT);
    if (!ready) begin
      fail($sformatf("ahb: %s %03h not ready after %0d cycles", write ? "write" : "read", address, waited));
      read_data = 32'h0;
      error = 1'b0;
    end
  endtask

  // Writes in consecutive transfers, each address phase in the data phase of the one before, with
  // gap[i] idle cycles ahead of transfer i
  task automatic write_train(input int count, input logic [11:0] address [3], input logic [31:0] value [3],
                             input int gap [3], output bit error [3]);
    int next;
    int data;
    int idle;
    int waited;
    bit ready;
    next = 0;
    data = -1;
    idle = gap[0];
    waited = 0;
    @(posedge fabric_clk);
    while ((next < count || data >= 0) && waited < AHB_WAIT_LIMIT) begin
      #(DRIVE_DELAY_NS);
      if (next < count && idle == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address[next];
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = data >= 0 ? value[data] : 32'h0;
      @(negedge fabric_clk);
      ready = ahb_hreadyout === 1'b1;
      if (ready && data >= 0) begin
        error[data] = ahb_hresp === 1'b1;
      end
      if (ready) begin
        if (next < count && idle == 0) begin
          data = next;
          next++;
          idle = next < count ? gap[next] : 0;
        end else begin
          data = -1;
          idle = idle > 0 ? idle - 1 : 0;
        end
      end
      @(posedge fabric_clk);
      waited++;
    end
    if (next < count || data >= 0) begin
      fail($sformatf("ahb: write train stuck at transfer %0d after %0d cycles", next, waited));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, 3'd2, unused, error);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input bit want_error);
    bit error;
    write_register(address, value, error);
    if (error != want_error) begin
      fail($sformatf("ahb: write %03h = %08h response %s, expected %s", address, value, error ? "ERROR" : "OKAY",
                     want_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, value, error);
    if (error) begin
      fail($sformatf("ahb: read %03h answered ERROR", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                             input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("ahb: %s at %03h expected %08h seen %08h (mask %08h)", what, address, want & mask,
                     value & mask, mask));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Wait until the fabric sees the core out of reset with no start pending
  task automatic wait_core_ready(input int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while ((status[5] || status[3]) && tries < limit);
    if (status[5] || status[3]) begin
      fail($sformatf("status %08h: core still in reset or start pending", status));
    end
  endtask

  task automatic program_collective(input int slot, input logic [15:0] tag);
    int p_log2;
    int words;
    logic [31:0] word;
    p_log2 = slot_p_log2[slot];
    write_expect(REG_CONFIG, (32'(slot_n_log2[slot]) << 16) | (32'(p_log2) << 8) | 32'(slot_rank[slot]), 0);
    write_expect(REG_TAG, 32'(tag), 0);
    map_seed++;
    words = map_check ? 16 : ((1 << p_log2) + 3) / 4;
    for (int w = 0; w < words; w++) begin
      word = {peer_id(4 * w + 3, map_seed), peer_id(4 * w + 2, map_seed), peer_id(4 * w + 1, map_seed),
              peer_id(4 * w, map_seed)};
      write_expect(REG_PEER_MAP + 12'(4 * w), word, 0);

      // Read twice, so a read's own data phase cannot have disturbed the word
      if (map_check) begin
        read_expect(REG_PEER_MAP + 12'(4 * w), 32'hFFFFFFFF, word, "PEER_MAP");
        read_expect(REG_PEER_MAP + 12'(4 * w), 32'hFFFFFFFF, word, "PEER_MAP");
      end
    end
    write_expect(REG_IRQ_ENABLE, 32'h3, 0);
  endtask

  // Hand a collective to the agents; the START write follows
  function automatic int arm_collective(input int slot, input logic [15:0] tag, input int order);
    int k;
    k = coll_count;
    coll_slot[k] = slot;
    coll_tag[k] = tag;
    coll_start_cycle[k] = core_cycle;
    coll_first_load[k] = -1;
    coll_last_receive[k] = -1;
    coll_first_store[k] = -1;
    coll_store_offered[k] = -1;
    coll_done[k] = 0;
    coll_map[k] = map_seed;
    for (int a = 0; a < 1024; a++) begin
      sent_at[slot][a] = 64'h7FFFFFFFFFFFFFFF;
    end
    queue_collective(slot, tag, order);
    coll_count++;
    return k;
  endfunction

  task automatic start_collective(input int slot, input logic [15:0] tag, input int order, output int k);
    bit error;
    k = arm_collective(slot, tag, order);
    write_register(REG_CTRL, 32'h1, error);
    coll_start_cycle[k] = core_cycle;
    if (error) begin
      fail($sformatf("ahb: START of tag %0d answered ERROR", tag));
    end
  endtask

  task automatic wait_done(input int k, input int limit_cycles);
    int waited;
    waited = 0;
    while (!coll_done[k] && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!coll_done[k]) begin
      fail($sformatf("tag %0d not stored after %0d cycles: load %0d, rx pending %0d, tx round %0d count %0d, store %0d",
                     coll_tag[k], limit_cycles,
                     load_index, pending_rx_items(), tx_sequence, tx_round_count, store_index));
    end
  endtask

  // Counters and figures of a finished collective
  task automatic check_counters(input int k, input int duplicates, input int stale, input int errors,
                                input int done_count);
    logic [31:0] value;
    wait_fabric(40);
    read_expect(REG_DONE_COUNT, 32'hFFFF, 32'(done_count), "DONE_COUNT");
    read_expect(REG_DUPLICATES, 32'hFFFF, 32'(duplicates), "DUPLICATES");
    read_expect(REG_STALE, 32'hFFFF, 32'(stale), "STALE");
    read_expect(REG_ERRORS, 32'hFFFF, 32'(errors), "ERRORS");
    read_expect(REG_STATUS, 32'h7, PHASE_IDLE, "STATUS phase");
    if (pending_rx_items() != 0) begin
      fail($sformatf("tag %0d: %0d beats were never taken at rx", coll_tag[k], pending_rx_items()));
    end
    if (tx_coll <= k) begin
      fail($sformatf("tag %0d: sends incomplete, round %0d count %0d", coll_tag[k], tx_sequence,
                     tx_round_count));
    end
  endtask

  task automatic check_irq_done();
    logic [31:0] value;
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < 200) begin
      @(posedge fabric_clk);
      waited++;
    end
    read_register(REG_IRQ_STATUS, value);
    if (irq !== 1'b1 || !value[0]) begin
      fail($sformatf("irq %0b IRQ_STATUS %08h after a collective", irq, value));
    end
    write_expect(REG_IRQ_STATUS, value, 0);
    wait_fabric(4);
    read_register(REG_IRQ_STATUS, value);
    if (value[1:0] != 0) begin
      fail($sformatf("IRQ_STATUS %08h after clearing", value));
    end
  endtask

  task automatic run_one(input string name, input int slot, input logic [15:0] tag, input int order,
                         input int done_count);
    int k;
    load_case(slot, name);
    program_collective(slot, tag);
    start_collective(slot, tag, order, k);
    wait_done(k, 40000);
    check_counters(k, 0, 0, 0, done_count);
    check_irq_done();
    $display("collective %s tag %0d: %0d cycles from start to store", name, tag,
             coll_done_cycle[k] - coll_start_cycle[k]);
  endtask

  // Power-on: both resets together, released apart
  task automatic power_on(input real length_ns);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(length_ns);
    #(0.13) core_rst_n = 1'b1;
    #(1.7) fabric_rst_n = 1'b1;
    wait_fabric(6);
    read_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    wait_core_ready(100);
  endtask

  // Tests
  // The workload's figures come from its first collective, except stream_rate_pct, the lowest over
  // that and the orders after it
  int workload_orders = 48;
  real power_from_ns = 0.0;
  real power_to_ns = 0.0;

  function automatic void measure_round0(input int k);
    rx_measure_coll = k;
    rx_first_round0 = -1;
    tx_first_round0 = -1;
    rx_round0_beats = 0;
    tx_round0_beats = 0;
  endfunction

  function automatic real round0_rate();
    real rx_rate;
    real tx_rate;
    rx_rate = 100.0 * real'(rx_count_at_last - rx_count_at_first) / real'(rx_last_round0 - rx_first_round0 + 1);
    tx_rate = 100.0 * real'(tx_count_at_last - tx_count_at_first) / real'(tx_last_round0 - tx_first_round0 + 1);
    $display("round 0 of tag %0d: rx %0d beats in %0d cycles, tx %0d beats in %0d cycles", coll_tag[rx_measure_coll],
             rx_count_at_last - rx_count_at_first, rx_last_round0 - rx_first_round0 + 1,
             tx_count_at_last - tx_count_at_first, tx_last_round0 - tx_first_round0 + 1);
    return rx_rate < tx_rate ? rx_rate : tx_rate;
  endfunction

  // Round 0 of one more order. Only round 0 is measured, so the collective is aborted once all of
  // its round-0 beats have been received and sent, and the transport drops what it still holds.
  task automatic round0_then_abort(input logic [15:0] tag, input int stale, output real rate, output bit leftover);
    int k;
    int size;
    int waited;
    logic [31:0] status;
    size = half_size(0, slot_p_log2[0], slot_n_log2[0]);
    write_expect(REG_TAG, 32'(tag), 0);
    measure_round0(coll_count);
    start_collective(0, tag, ORDER_RANDOM, k);
    waited = 0;
    while ((rx_round0_beats < size || tx_round0_beats < size) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (rx_round0_beats < size || tx_round0_beats < size) begin
      fail($sformatf("tag %0d: round 0 not done after %0d cycles, %0d received, %0d sent", tag, waited,
                     rx_round0_beats, tx_round0_beats));
    end
    rate = round0_rate();

    write_expect(REG_CTRL, 32'h2, 0);
    waited = 0;
    do begin
      read_register(REG_STATUS, status);
      waited++;
    end while ((status[2:0] != PHASE_IDLE || status[4]) && waited < 100);
    if (status[2:0] != PHASE_IDLE || status[4]) begin
      fail($sformatf("tag %0d: STATUS %08h after the abort", tag, status));
    end

    // A beat still presented stays presented, and the next collective takes it as stale
    wait_core(30);
    for (int peer = 0; peer < 8; peer++) begin
      peer_queue[peer].delete();
    end
    leftover = rx_busy;
    tx_quiet = 1;
    wait_core(50);
    tx_quiet = 0;
    if (dma_st_tvalid) begin
      fail($sformatf("tag %0d: dma_st_tvalid after an abort in reduce-scatter", tag));
    end
    tx_coll = coll_count;
    tx_sequence = 0;
    tx_round_count = 0;
    foreach (tx_seen[i]) tx_seen[i] = 0;
    store_coll = coll_count;
    store_index = 0;
    if (load_coll != coll_count) begin
      fail($sformatf("tag %0d: load incomplete at the abort, %0d beats", tag, load_index));
    end

    read_expect(REG_DONE_COUNT, 32'hFFFF, 32'd1, "DONE_COUNT");
    read_expect(REG_DUPLICATES, 32'hFFFF, 32'd0, "DUPLICATES");
    read_expect(REG_STALE, 32'hFFFF, 32'(stale), "STALE");
    read_expect(REG_ERRORS, 32'hFFFF, 32'd0, "ERRORS");
  endtask

  task automatic test_workload();
    int k;
    logic [31:0] latency;
    logic [31:0] cycles;
    real rate;
    real lowest;
    int lowest_tag;
    int below;
    bit leftover;
    longint lower;
    longint upper;
    if (!$value$plusargs("orders=%d", workload_orders)) begin
      workload_orders = 48;
    end
    watchdog_ns = 20000.0 + 2000.0 * workload_orders;
    load_case(0, "p8_n1024_r2");
    program_collective(0, 16'd1);
    measure_round0(coll_count);
    start_collective(0, 16'd1, ORDER_RANDOM, k);
    power_from_ns = $realtime;
    wait_done(k, 20000);
    power_to_ns = $realtime;
    check_counters(k, 0, 0, 0, 1);
    check_irq_done();
    lowest = round0_rate();
    lowest_tag = 1;

    read_register(REG_LATENCY, latency);
    $display("FIGURE rx_write_latency_cycles %0d", latency[7:0]);
    // The receive register is E0 and the write E10, so no beat takes fewer than 10 cycles
    if (latency[7:0] < 10 || latency[7:0] > 12) begin
      fail($sformatf("LATENCY %0d is outside 10 to 12", latency[7:0]));
    end

    // At the ports a collective runs from the START write to the first store
    // beat. CYCLES, from the start capture to the last all-gather write, lies
    // inside that and covers every beat from the first load to the last receive.
    $display("FIGURE allreduce_cycles %0d", coll_store_offered[k] - coll_start_cycle[k]);
    read_register(REG_CYCLES, cycles);
    lower = coll_last_receive[k] - coll_first_load[k];
    upper = coll_store_offered[k] - coll_start_cycle[k];
    $display("CYCLES %0d, port bounds %0d to %0d", cycles[23:0], lower, upper);
    if (longint'(cycles[23:0]) < lower || longint'(cycles[23:0]) > upper) begin
      fail($sformatf("CYCLES %0d outside the port bounds %0d to %0d", cycles[23:0], lower, upper));
    end

    // Power is read over the first collective alone
    $display("FIGURE power_from_ns %0.1f", power_from_ns);
    $display("FIGURE power_to_ns %0.1f", power_to_ns);

    // Further orders, alternately with the peers interleaved and with round 0 first
    below = lowest < 98.0 ? 1 : 0;
    leftover = 0;
    for (int order = 1; order < workload_orders; order++) begin
      pick_policy = (order % 2 == 1) ? PICK_RANDOM : PICK_LOWEST;
      round0_then_abort(16'(order + 1), leftover ? 1 : 0, rate, leftover);
      if (rate < 98.0) begin
        below++;
      end
      if (rate < lowest) begin
        lowest = rate;
        lowest_tag = order + 1;
      end
    end
    $display("round 0 over %0d orders: lowest %0.1f%% (tag %0d), %0d below 98%%", workload_orders, lowest,
             lowest_tag, below);
    $display("FIGURE stream_rate_pct %0.1f", lowest);
  endtask

  task automatic test_sizes();
    watchdog_ns = 60000.0;
    pick_policy = PICK_RANDOM;
    run_one("p2_n2_r0", 0, 16'd10, ORDER_RANDOM, 1);
    run_one("p2_n1024_r1", 1, 16'd11, ORDER_RANDOM, 2);
    run_one("p64_n64_r37", 0, 16'd12, ORDER_RANDOM, 3);
    run_one("p64_n1024_r45", 1, 16'd13, ORDER_RANDOM, 4);
  endtask

  task automatic test_fp_corners();
    watchdog_ns = 10000.0;
    pick_policy = PICK_RANDOM;
    run_one("p2_n256_r1_corners", 0, 16'd700, ORDER_RANDOM, 1);
    run_one("p2_n2_r0", 1, 16'd701, ORDER_ASCENDING, 2);
  endtask

  // Bank-sorted collective and its receive rate over round 0, which the specification puts at half
  // a beat per cycle
  task automatic run_bank_sorted(input string name, input int slot, input logic [15:0] tag, input int done_count);
    real rate;
    int size;
    measure_round0(coll_count);
    run_one(name, slot, tag, ORDER_BANK, done_count);
    size = half_size(0, slot_p_log2[slot], slot_n_log2[slot]);
    rate = real'(rx_count_at_last - rx_count_at_first) / real'(rx_last_round0 - rx_first_round0 + 1);
    $display("bank-sorted %s: round 0 received in %0d cycles, %0.3f beats a cycle, and sent in %0d cycles", name,
             rx_last_round0 - rx_first_round0 + 1, rate, tx_last_round0 - tx_first_round0 + 1);
    if (rx_round0_beats != size || rate < 0.5) begin
      fail($sformatf("bank-sorted %s: %0d round-0 beats received at %0.3f beats a cycle, expected %0d at 0.5 or more",
                     name, rx_round0_beats, rate, size));
    end
  endtask

  // Every beat of a run on one bank, then runs of twelve beats a bank, then a two-rank round 0
  // whose peer sends in the paced orders, each with its bank names turned, so that the write
  // queue holds the writes of one bank behind those of another near the stall threshold, and last
  // bank-sorted collectives of two and four ranks
  task automatic test_bank_sorted();
    int k;
    logic [15:0] tag;
    watchdog_ns = 50000.0;
    pick_policy = PICK_LOWEST;
    run_bank_sorted("p8_n1024_r2", 0, 16'd2, 1);
    run_one("p8_n1024_r2", 0, 16'd3, ORDER_BANK_RUNS, 2);

    foreach (pace_order[i]) pace_order[i] = ORDER_END;
    $readmemh("tests/cases/paced_orders.hex", pace_order);
    if (pace_order[0] == ORDER_END) begin
      fail("tests/cases/paced_orders.hex did not load");
    end
    load_case(1, "p2_n1024_r1");
    for (int order = 0; order < ORDERS; order++) begin
      tag = 16'(4 + order);
      program_collective(1, tag);
      k = arm_collective(1, tag, ORDER_RANDOM);
      pace_reset(order, half_size(0, slot_p_log2[1], slot_n_log2[1]));
      pace_coll = k;
      write_expect(REG_CTRL, 32'h1, 0);
      coll_start_cycle[k] = core_cycle;
      wait_done(k, 20000);
      pace_coll = -1;
      check_counters(k, 0, 0, 0, 3 + order);
      check_irq_done();
      $display("paced order %0d: %0d beats in %0d cycles, queue model at %0d in %0d, %0d of %0d contested edges %s, rx_tready low in %0d cycles of the send tail",
               order, pace_beats, pace_last - pace_first + 1, QUEUE_STALL - 1, pace_full, pace_exposed, pace_contested,
               "taken to the threshold", pace_tail_low);
      if (pace_beats != pace_total || pace_full == 0 || pace_exposed == 0) begin
        fail($sformatf("paced order %0d: %0d of %0d beats, queue model at %0d in %0d cycles, %0d deviations exposed",
                       order, pace_beats, pace_total, QUEUE_STALL - 1, pace_full, pace_exposed));
      end
    end
    run_bank_sorted("p2_n1024_r1", 1, 16'(4 + ORDERS), 3 + ORDERS);
    run_bank_sorted("p4_n1024_r0", 0, 16'(5 + ORDERS), 4 + ORDERS);
  endtask

  // A peer of a later round fills the early buffer while round 0 waits
  task automatic test_early_fill();
    int k;
    logic [31:0] status;
    watchdog_ns = 25000.0;
    pick_policy = PICK_RANDOM;
    load_case(0, "p8_n1024_r2");
    program_collective(0, 16'd3);
    peer_hold_until[0] = core_cycle + 4000;
    start_collective(0, 16'd3, ORDER_RANDOM, k);
    wait_core(3000);
    read_register(REG_STATUS, status);
    if (status[11:8] != 0) begin
      fail($sformatf("receive code %0h while round 0 is held back", status[11:8]));
    end
    if (rx_limit_round !== 4'h0) begin
      fail($sformatf("rx_limit_round %0h with the early buffer full, expected 0", rx_limit_round));
    end
    wait_done(k, 20000);
    check_counters(k, 0, 0, 0, 1);
    check_irq_done();

    // Rank 0 of 4 waits for rank 1's round 0 while rank 2 streams 256 round-1 beats
    clear_peers();
    load_case(1, "p4_n1024_r0");
    program_collective(1, 16'd4);
    peer_hold_until[0] = core_cycle + 3500;
    peer_hold_code[0] = 0;
    start_collective(1, 16'd4, ORDER_RANDOM, k);
    wait_done(k, 20000);
    check_counters(k, 0, 0, 0, 2);
    check_irq_done();
  endtask

  // Back-to-back collectives, one stalled peer, a start while busy, tag wrap and abort
  task automatic test_back_to_back();
    int k0;
    int k1;
    int k2;
    int k3;
    int k4;
    int done_count;
    bit error;
    bit leftover;
    logic [15:0] tag;
    logic [31:0] status;
    watchdog_ns = 60000.0;
    pick_policy = PICK_RANDOM;
    load_case(0, "p4_n64_r1");
    load_case(1, "p4_n64_r1_b");

    // The all-gather round 1 peer stalls while the next collective queues behind it
    program_collective(0, 16'd65534);
    peer_hold_until[0] = core_cycle + 1500;
    peer_hold_code[0] = 9;
    start_collective(0, 16'd65534, ORDER_RANDOM, k0);
    wait_fabric(20);
    write_expect(REG_TAG, 32'd65535, 0);
    k1 = arm_collective(1, 16'd65535, ORDER_RANDOM);
    write_register(REG_CTRL, 32'h1, error);
    if (error) begin
      fail("ahb: START while busy answered ERROR");
    end
    read_expect(REG_STATUS, 32'h8, 32'h8, "STATUS start pending");
    write_expect(REG_TAG, 32'd0, 1);
    write_expect(REG_CONFIG, 32'h0, 1);
    write_expect(REG_CTRL, 32'h1, 1);
    wait_done(k0, 8000);
    wait_done(k1, 8000);
    check_counters(k1, 0, 0, 0, 2);
    check_irq_done();

    // Tag wrap to 0
    load_case(0, "p4_n64_r1");
    program_collective(0, 16'd0);
    start_collective(0, 16'd0, ORDER_RANDOM, k2);
    wait_done(k2, 8000);
    check_counters(k2, 0, 0, 0, 3);
    check_irq_done();

    // Abort in reduce-scatter, then a fresh start
    clear_peers();
    program_collective(1, 16'd1);
    peer_hold_until[1] = core_cycle + 400;
    start_collective(1, 16'd1, ORDER_RANDOM, k3);
    while (coll_first_load[k3] < 0 || load_coll <= k3) @(posedge core_clk);
    wait_core(20);

    // The second ABORT comes while the first is still unanswered and is sent again after it
    write_expect(REG_CTRL, 32'h2, 0);
    write_expect(REG_CTRL, 32'h2, 0);
    do begin
      read_register(REG_STATUS, status);
    end while (status[2:0] != PHASE_IDLE || status[4]);
    wait_core(30);
    for (int peer = 0; peer < 8; peer++) begin
      peer_queue[peer].delete();
    end
    leftover = rx_busy;
    tx_quiet = 1;
    wait_core(200);
    tx_quiet = 0;
    if (dma_st_tvalid) begin
      fail("dma_st: tvalid after an abort in reduce-scatter");
    end
    tx_coll = coll_count;
    tx_sequence = 0;
    tx_round_count = 0;
    foreach (tx_seen[i]) tx_seen[i] = 0;
    store_coll = coll_count;
    store_index = 0;
    load_coll = coll_count;
    load_index = 0;

    load_case(0, "p4_n64_r1");
    program_collective(0, 16'd2);
    start_collective(0, 16'd2, ORDER_RANDOM, k4);
    wait_done(k4, 8000);
    check_counters(k4, 0, leftover ? 1 : 0, 0, 4);
    check_irq_done();

    // Two ABORTs in consecutive transfers, then a START 0 to 2 cycles behind them, at a random
    // point of the running collective's load or exchange. Both ABORTs act before the START is
    // taken, so the next collective runs to the end.
    for (int gap = 0; gap < 3; gap++) begin
      abort_then_start(gap, gap == 2 ? $urandom_range(1, 0) : gap, 16'(3 + 2 * gap), 5 + gap);
    end

    // START and ABORT in one write in IDLE: the ABORT acts first, then the START is taken
    load_case(0, "p4_n64_r1");
    program_collective(0, 16'd9);
    k0 = arm_collective(0, 16'd9, ORDER_RANDOM);
    write_expect(REG_CTRL, 32'h3, 0);
    coll_start_cycle[k0] = core_cycle;
    wait_done(k0, 8000);
    check_counters(k0, 0, 0, 0, 8);
    check_irq_done();

    // Sends held in the engine past the end of the store, with each command that can follow
    watchdog_ns = 140000.0;
    tag = 16'd11;
    done_count = 8;
    for (int variant = 0; variant < 4; variant++) begin
      sends_held_at_end(variant, tag, done_count);
    end
    run_one("p2_n2_r0", 0, tag, ORDER_RANDOM, done_count + 1);
  endtask

  // One running collective aborted twice and the next one started right behind the aborts
  task automatic abort_then_start(input int gap, input int in_exchange, input logic [15:0] tag, input int done_count);
    string names [3] = '{"p4_n1024_r0", "p2_n256_r1_corners", "p8_n1024_r2"};
    int k_run;
    int k_next;
    int size;
    int abort_index;
    bit leftover;
    logic [11:0] address [3];
    logic [31:0] value [3];
    int gaps [3];
    bit errors [3];
    string phase_name = in_exchange != 0 ? "exchange" : "load";

    clear_peers();
    load_case(1, names[gap]);
    load_case(0, "p4_n64_r1");
    program_collective(1, tag);
    start_collective(1, tag, ORDER_RANDOM, k_run);
    size = 1 << slot_n_log2[1];
    abort_index = $urandom_range(size - 8, size / 4);
    while (coll_first_load[k_run] < 0) @(posedge core_clk);
    wait_core_ready(50);

    // The next collective is programmed while this one runs
    map_check = 0;
    program_collective(0, tag + 16'd1);
    map_check = 1;
    k_next = arm_collective(0, tag + 16'd1, ORDER_RANDOM);
    if (in_exchange != 0) begin
      while (load_coll <= k_run) @(posedge core_clk);
      wait_core($urandom_range(size / 2, 20));
    end else begin
      while (load_coll == k_run && load_index < abort_index) @(posedge core_clk);
    end
    if (coll_done[k_run] || coll_first_store[k_run] >= 0 || (in_exchange == 0 && load_coll != k_run)) begin
      fail($sformatf("tag %0d: not in its %s when the aborts come", tag, phase_name));
    end

    // A load that the abort cuts short is cancelled at the DMA engine, and the next load
    // is presented once dma_ld_tready has fallen
    address = '{REG_CTRL, REG_CTRL, REG_CTRL};
    value = '{32'h2, 32'h2, 32'h1};
    gaps = '{0, 0, gap};
    load_cancel = in_exchange == 0;
    write_train(3, address, value, gaps, errors);
    coll_start_cycle[k_next] = core_cycle;
    if (errors[0] || errors[1] || errors[2]) begin
      fail($sformatf("ahb: ABORT, ABORT, START answered %0b %0b %0b", errors[0], errors[1], errors[2]));
    end
    for (int peer = 0; peer < 8; peer++) begin
      for (int i = peer_queue[peer].size() - 1; i >= 0; i--) begin
        if (peer_queue[peer][i].tag == tag) begin
          peer_queue[peer].delete(i);
        end
      end
    end
    if (load_cancel) begin
      @(negedge core_clk);
      while (dma_ld_tready !== 1'b0) @(negedge core_clk);
      load_coll = k_next;
      load_index = 0;
      load_cancel = 0;
    end

    // The aborted collective's presented beats were taken or stay presented, so the agents
    // move to the next collective with its first load beat
    while (coll_first_load[k_next] < 0 && core_cycle < coll_start_cycle[k_next] + 4000) begin
      @(posedge core_clk);
    end
    leftover = rx_busy && rx_item.tag == tag;
    tx_coll = k_next;
    tx_sequence = 0;
    tx_round_count = 0;
    foreach (tx_seen[i]) tx_seen[i] = 0;
    store_coll = k_next;
    store_index = 0;
    wait_done(k_next, 8000);
    check_counters(k_next, 0, leftover ? 1 : 0, 0, done_count);
    check_irq_done();
    if (coll_done[k_next]) begin
      $display("tag %0d aborted in its %s, ABORT, ABORT, START %0d cycles apart: tag %0d completed", tag,
               phase_name, gap, tag + 16'd1);
    end
  endtask

  // The last six all-gather sends of a collective are held by tx_tready while its store ends.
  // Variant 0 writes the next START once the store ends, 1 writes it during the exchange, 2 writes
  // an ABORT once STATUS shows IDLE, and 3 writes the next START and aborts it in LOAD. Each time
  // every send must be taken before the collective is reported done or another one begins.
  localparam int SENDS_HELD = 6;

  task automatic sends_held_at_end(input int variant, inout logic [15:0] tag, inout int done_count);
    int k;
    int next;
    int sends;
    int reads;
    int waited;
    longint first;
    bit idle_seen;
    logic [31:0] status;
    logic [31:0] count;
    clear_peers();
    load_case(0, variant == 1 ? "p2_n1024_r1" : "p2_n256_r1_corners");
    load_case(1, "p2_n2_r0");
    sends = 2 * ((1 << slot_n_log2[0]) - (1 << (slot_n_log2[0] - slot_p_log2[0])));
    program_collective(0, tag);
    first = tx_accepted;
    tx_stop_at = first + sends - SENDS_HELD;
    start_collective(0, tag, ORDER_RANDOM, k);
    wait_core_ready(100);
    program_collective(1, tag + 16'd1);
    if (variant == 1) begin
      next = arm_collective(1, tag + 16'd1, ORDER_RANDOM);
      write_expect(REG_CTRL, 32'h1, 0);
      coll_start_cycle[next] = core_cycle;
    end
    wait_done(k, 20000);

    // The command, written as soon as the host may
    idle_seen = 0;
    if (variant == 0 || variant == 3) begin
      next = arm_collective(1, tag + 16'd1, ORDER_RANDOM);
      if (variant == 3) begin
        load_gap_pct = 100;
        for (int peer = 0; peer < 8; peer++) begin
          peer_queue[peer].delete();
        end
      end
      write_expect(REG_CTRL, 32'h1, 0);
      coll_start_cycle[next] = core_cycle;
    end else if (variant == 2) begin
      reads = 0;
      do begin
        read_register(REG_STATUS, status);
        reads++;
      end while (status[2:0] != PHASE_IDLE && reads < 30);
      idle_seen = status[2:0] == PHASE_IDLE;
      if (idle_seen) begin
        write_expect(REG_CTRL, 32'h2, 0);
      end
    end

    // Not done while sends are held
    wait_fabric(40);
    read_register(REG_DONE_COUNT, count);
    read_register(REG_STATUS, status);
    if (tx_coll <= k && (count[15:0] != 16'(done_count) || status[2:0] != PHASE_STORE || irq !== 1'b0)) begin
      fail($sformatf("tag %0d: DONE_COUNT %0d, STATUS %08h and irq %0b with %0d of its %0d sends not yet taken",
                     tag, count[15:0], status, irq, sends - (tx_accepted - first), sends));
    end
    tx_stop_at = -1;
    waited = 0;
    while (tx_coll <= k && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (tx_coll <= k) begin
      fail($sformatf("tag %0d: %0d of its %0d sends taken (variant %0d)", tag, tx_accepted - first, sends, variant));
    end

    case (variant)
      0, 1: begin
        wait_done(next, 20000);
        check_counters(next, 0, 0, 0, done_count + 2);
        check_irq_done();
        done_count += 2;
        tag += 16'd2;
      end
      2: begin
        if (!idle_seen) begin
          reads = 0;
          do begin
            read_register(REG_STATUS, status);
            reads++;
          end while (status[2:0] != PHASE_IDLE && reads < 30);
          write_expect(REG_CTRL, 32'h2, 0);
        end
        tx_quiet = 1;
        wait_core(200);
        tx_quiet = 0;
        check_counters(k, 0, 0, 0, done_count + 1);
        check_irq_done();
        done_count += 1;
        tag += 16'd1;
      end
      default: begin
        waited = 0;
        while (dma_ld_tready !== 1'b1 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        if (dma_ld_tready !== 1'b1) begin
          fail($sformatf("tag %0d: no LOAD after the finished collective", tag + 16'd1));
        end
        write_expect(REG_CTRL, 32'h2, 0);
        reads = 0;
        do begin
          read_register(REG_STATUS, status);
          reads++;
        end while ((status[2:0] != PHASE_IDLE || status[4]) && reads < 30);
        tx_quiet = 1;
        wait_core(200);
        tx_quiet = 0;
        load_gap_pct = 0;
        tx_coll = coll_count;
        tx_sequence = 0;
        tx_round_count = 0;
        foreach (tx_seen[i]) tx_seen[i] = 0;
        store_coll = coll_count;
        store_index = 0;
        load_coll = coll_count;
        load_index = 0;
        check_counters(k, 0, 0, 0, done_count + 1);
        check_irq_done();
        done_count += 1;
        tag += 16'd2;
      end
    endcase
  endtask

  // Random backpressure on both outgoing streams
  task automatic test_backpressure();
    int k;
    int reads;
    int waited;
    logic [31:0] status;
    watchdog_ns = 60000.0;
    pick_policy = PICK_RANDOM;
    tx_ready_pct = 55;
    store_ready_pct = 60;
    load_gap_pct = 20;
    run_one("p2_n1024_r1", 0, 16'd20, ORDER_RANDOM, 1);
    tx_ready_pct = 70;
    store_ready_pct = 35;
    run_one("p8_n1024_r2", 1, 16'd21, ORDER_RANDOM, 2);

    // The last store beat is held across an ABORT. It stays presented, is taken ahead of the next
    // collective's store, and that store still presents all of its own beats.
    clear_peers();
    tx_ready_pct = 100;
    store_ready_pct = 100;
    load_gap_pct = 0;
    load_case(0, "p2_n2_r0");
    load_case(1, "p2_n256_r1_corners");
    program_collective(0, 16'd22);
    store_stop_at = (1 << slot_n_log2[0]) - 1;
    start_collective(0, 16'd22, ORDER_RANDOM, k);
    waited = 0;
    while (!(store_index == store_stop_at && dma_st_tvalid === 1'b1) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    store_ready_pct = 0;
    store_stop_at = -1;
    if (dma_st_tvalid !== 1'b1 || dma_st_tlast !== 1'b1) begin
      fail("bench: the last store beat of tag 22 was never held");
    end
    wait_core(20);
    write_expect(REG_CTRL, 32'h2, 0);
    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      reads++;
    end while ((status[2:0] != PHASE_IDLE || status[4]) && reads < 30);
    read_expect(REG_DONE_COUNT, 32'hFFFF, 32'd2, "DONE_COUNT after an abort in STORE");
    store_carried = 1;
    store_carried_data = case_beat(0, RESULT_BASE + (1 << slot_n_log2[0]) - 1);
    store_coll = coll_count;
    store_index = 0;
    tx_coll = coll_count;
    tx_sequence = 0;
    tx_round_count = 0;
    foreach (tx_seen[i]) tx_seen[i] = 0;

    program_collective(1, 16'd23);
    start_collective(1, 16'd23, ORDER_RANDOM, k);
    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      reads++;
    end while (status[2:0] != PHASE_STORE && reads < 2000);
    if (status[2:0] != PHASE_STORE) begin
      fail($sformatf("tag 23: STATUS %08h, never in STORE", status));
    end
    wait_core(200);
    store_ready_pct = 100;
    wait_done(k, 20000);
    if (store_carried) begin
      fail("dma_st: the beat held across the abort was never taken");
    end
    check_counters(k, 0, 0, 0, 3);
    check_irq_done();
  endtask

  // A slow link on the last reduce-scatter peer, which is also the first all-gather peer
  task automatic test_slow_peers();
    watchdog_ns = 25000.0;
    pick_policy = PICK_RANDOM;
    load_case(0, "p8_n1024_r2");
    peer_gap[2] = 5;
    tx_slow_peer = slot_rank[0] ^ 4;
    tx_slow_pct = 20;
    run_one("p8_n1024_r2", 0, 16'd30, ORDER_RANDOM, 1);
  endtask

  // Rank 3 sends round 0 at half rate in ascending order, with a duplicate on
  // the way, so the send side could run two rounds ahead of the receive side.
  // Every sent beat is checked against the reference, so a round-2 beat that
  // left with only ranks 2 and 3 summed would fail.
  localparam int RELEASE_WAIT_LIMIT = 40;

  task automatic test_send_ahead();
    int k;
    item_t copy;
    item_t lower[$];
    watchdog_ns = 40000.0;
    pick_policy = PICK_LOWEST;
    load_case(0, "p8_n1024_r2");
    program_collective(0, 16'd32);
    peer_gap[0] = 1;
    peer_gap_code[0] = 0;
    peer_order[0] = ORDER_ASCENDING;
    k = arm_collective(0, 16'd32, ORDER_RANDOM);
    copy = peer_queue[0][0];
    peer_queue[0].insert(2, copy);
    copy = peer_queue[0][5];
    peer_queue[0].insert(300, copy);
    write_expect(REG_CTRL, 32'h1, 0);
    coll_start_cycle[k] = core_cycle;
    wait_done(k, 20000);
    check_counters(k, 2, 0, 0, 1);
    check_irq_done();

    // The round-0 peer sends its upper half first, so send round 1 starts while the
    // beats it needs are still arriving, and then the lower half with each pair of
    // rows swapped, so a send pointer often finds its next row already reduced.
    // Each beat must leave soon after it is ready, by the release of the next round.
    clear_peers();
    program_collective(0, 16'd33);
    peer_gap[0] = 1;
    peer_gap_code[0] = 0;
    peer_order[0] = ORDER_ASCENDING;
    k = arm_collective(0, 16'd33, ORDER_RANDOM);
    for (int i = 0; i < 256; i++) begin
      lower.push_back(peer_queue[0].pop_front());
    end
    for (int i = 0; i < 256; i++) begin
      peer_queue[0].insert(256 + i, lower[i ^ 4]);
    end
    foreach (reduced_at[a]) reduced_at[a] = 64'h7FFFFFFFFFFFFFFF;
    release_coll = k;
    write_expect(REG_CTRL, 32'h1, 0);
    coll_start_cycle[k] = core_cycle;
    wait_done(k, 20000);
    check_counters(k, 0, 0, 0, 2);
    check_irq_done();
    $display("round-1 sends leave at most %0d cycles after they are ready", release_wait_max);
    if (release_wait_max > RELEASE_WAIT_LIMIT) begin
      fail($sformatf("a round-1 send left %0d cycles after it was ready, more than %0d", release_wait_max,
                     RELEASE_WAIT_LIMIT));
    end
    release_coll = -1;

    // Row 0 of the lower half comes first and the rest of it last in random order, so
    // send round 1 starts with its first rows reduced and its pointers then meet rows
    // reduced ahead of them. Only the data is judged here.
    clear_peers();
    program_collective(0, 16'd34);
    peer_gap[0] = 1;
    peer_gap_code[0] = 0;
    peer_order[0] = ORDER_ASCENDING;
    k = arm_collective(0, 16'd34, ORDER_RANDOM);
    lower.delete();
    for (int i = 0; i < 256; i++) begin
      lower.push_back(peer_queue[0].pop_front());
    end
    for (int i = 0; i < 4; i++) begin
      peer_queue[0].insert(i, lower.pop_front());
    end
    shuffle_items(lower);
    foreach (lower[i]) begin
      peer_queue[0].insert(260 + i, lower[i]);
    end
    write_expect(REG_CTRL, 32'h1, 0);
    coll_start_cycle[k] = core_cycle;
    wait_done(k, 20000);
    check_counters(k, 0, 0, 0, 3);
    check_irq_done();

    // Two ranks: all-gather round 0 sends what reduce-scatter round 0 reduces. The peer
    // sends at a quarter rate, ascending by groups of sixteen rows and in random order
    // within each, so the send pointers wait in a group whose later rows are reduced.
    clear_peers();
    load_case(1, "p2_n1024_r1");
    program_collective(1, 16'd35);
    peer_gap[0] = 3;
    peer_gap_code[0] = 0;
    peer_order[0] = ORDER_ASCENDING;
    k = arm_collective(1, 16'd35, ORDER_RANDOM);
    for (int group = 0; group < 8; group++) begin
      item_t block[$];
      for (int i = 0; i < 64; i++) begin
        block.push_back(peer_queue[0][64 * group + i]);
      end
      shuffle_items(block);
      foreach (block[i]) begin
        peer_queue[0][64 * group + i] = block[i];
      end
    end
    write_expect(REG_CTRL, 32'h1, 0);
    coll_start_cycle[k] = core_cycle;
    wait_done(k, 20000);
    check_counters(k, 0, 0, 0, 4);
    check_irq_done();
  endtask

  function automatic void queue_tag_fault(input logic [15:0] tag);
    item_t item;
    item.slot = 0;
    item.junk = 1;
    item.code = 4'($urandom_range(10, 0));
    item.index = 10'($urandom_range(1023, 0));
    item.tag = tag;
    peer_queue[STALE_PEER].push_back(item);
  endfunction

  // Duplicates, stale tags, rounds past the last and indices out of range
  task automatic test_errors();
    int k;
    int duplicates;
    int stale;
    int errors;
    item_t item;
    item_t copy;
    logic [31:0] value;
    bit error;
    logic [31:0] unused;
    watchdog_ns = 30000.0;
    pick_policy = PICK_RANDOM;
    load_case(0, "p8_n1024_r2");
    program_collective(0, 16'd500);

    // AHB errors and unmapped offsets
    ahb_access(1'b1, REG_TAG, 32'd9, 3'd1, unused, error);
    if (!error) fail("ahb: halfword write answered OKAY");
    ahb_access(1'b0, REG_ID, 32'd0, 3'd0, unused, error);
    if (!error) fail("ahb: byte read answered OKAY");
    read_expect(REG_TAG, 32'hFFFF, 32'd500, "TAG after a refused halfword write");
    read_expect(12'h0F0, 32'hFFFFFFFF, 32'h0, "unmapped offset");
    write_expect(REG_CONFIG, (32'd10 << 16) | (32'd0 << 8) | 32'd0, 0);
    write_expect(REG_CTRL, 32'h1, 1);
    write_expect(REG_CONFIG, (32'd2 << 16) | (32'd3 << 8) | 32'd0, 0);
    write_expect(REG_CTRL, 32'h1, 1);
    write_expect(REG_CONFIG, (32'd10 << 16) | (32'd3 << 8) | 32'd8, 0);
    write_expect(REG_CTRL, 32'h1, 1);
    program_collective(0, 16'd500);

    k = arm_collective(0, 16'd500, ORDER_RANDOM);
    duplicates = 0;
    stale = 0;
    errors = 0;

    // Duplicates of the same data, next to the original and far behind it
    for (int peer = 0; peer < 3; peer++) begin
      int section;
      section = half_size(peer, 3, 10);
      for (int i = 0; i < 6; i++) begin
        int position;
        int target;
        position = $urandom_range(section - 2, 0);
        copy = peer_queue[peer][position];
        target = position + 1 + (i % 2) * $urandom_range(section, 1);
        peer_queue[peer].insert(target < section ? target : section, copy);
        section++;
        duplicates++;
      end
    end

    // Indices out of range in round 0, inside the round-0 peer's own stream so that
    // they come while round 0 is the receive code
    for (int i = 0; i < 3; i++) begin
      item.tag = 16'd500;
      item.code = 4'h0;
      item.index = 10'(512 + $urandom_range(511, 0));
      item.slot = 1'b0;
      item.junk = 1'b1;
      peer_queue[0].insert(40 + 150 * i, item);
      errors++;
    end

    // Stale tags and bad beats from a separate peer
    for (int i = 0; i < 12; i++) begin
      item.slot = 0;
      item.junk = 1;
      item.code = 4'($urandom_range(10, 0));
      item.index = 10'($urandom_range(1023, 0));
      case (i % 4)
        0: begin
          item.tag = 16'd500 - 16'($urandom_range(32767, 1));
          peer_queue[STALE_PEER].push_back(item);
          stale++;
        end
        1: begin
          item.tag = 16'd499;
          peer_queue[STALE_PEER].push_back(item);
          stale++;
        end
        2: begin
          item.tag = 16'd500;
          item.code = 4'($urandom_range(7, 3));
          peer_queue[ROGUE].push_back(item);
          errors++;
        end
        default: begin
          item.tag = 16'd500;
          item.code = 4'(code_of_sequence(5, 3));
          item.index = 10'(half_size(int'(item.code), 3, 10) + $urandom_range(1023 - half_size(int'(item.code), 3, 10), 0));
          peer_queue[ROGUE].push_back(item);
          errors++;
        end
      endcase
    end
    // Older tags at distances of each single bit and each run of low bits. The newer
    // ones come in the next collective, so a fault that moves beats from one counter to
    // the other cannot cancel out.
    for (int b = 0; b < 15; b++) begin
      queue_tag_fault(16'd500 - (16'(1) << b));
      queue_tag_fault(16'd500 - (16'(1) << (b + 1)) + 16'd1);
      stale += 2;
    end
    peer_gap[ROGUE] = 40;
    peer_gap[STALE_PEER] = 20;

    write_register(REG_CTRL, 32'h1, error);
    coll_start_cycle[k] = core_cycle;
    if (error) fail("ahb: START answered ERROR");
    wait_done(k, 20000);
    check_counters(k, duplicates, stale, errors, 1);
    read_register(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b11 || irq !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h irq %0b after error beats, expected done and error", value, irq));
    end
    write_expect(REG_IRQ_STATUS, 32'h3, 0);

    // A load whose tlast comes on beat 5 and not on the last: the flag and the
    // error interrupt rise, and the collective still completes
    load_case(1, "p4_n64_r1");
    program_collective(1, 16'd501);
    load_wrong_last = 5;
    peer_gap[STALE_PEER] = 0;
    errors = 0;
    for (int b = 0; b < 16; b++) begin
      queue_tag_fault(16'd501 - (16'h8000 | (16'(1) << b)));
      queue_tag_fault(16'd501 - (16'h8000 | ((16'(1) << b) - 16'd1)));
      errors += 2;
    end
    start_collective(1, 16'd501, ORDER_RANDOM, k);
    wait_done(k, 8000);
    load_wrong_last = -1;
    check_counters(k, 0, 0, errors, 2);
    read_expect(REG_STATUS, 32'h40, 32'h40, "STATUS load error");
    read_register(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b11 || irq !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h irq %0b after a load error, expected done and error", value, irq));
    end
    write_expect(REG_IRQ_STATUS, 32'h3, 0);

    errors_earlier_rounds();
    errors_receive_finished();

    // Load errors back to back, tlast on beat 0 as well as on the last. Each START follows the
    // clearing of the error bit, so it clears the load error flag only a few cycles before the
    // next load sets it again.
    load_case(0, "p2_n2_r0");
    program_collective(0, 16'd522);
    write_expect(REG_IRQ_ENABLE, 32'h2, 0);
    load_extra_last = 0;
    for (int i = 0; i < 4; i++) begin
      write_expect(REG_TAG, 32'd522 + 32'(i), 0);
      start_collective(0, 16'd522 + 16'(i), ORDER_RANDOM, k);
      wait_done(k, 3000);
      check_counters(k, 0, 0, 0, 5 + i);
      read_expect(REG_STATUS, 32'h40, 32'h40, "STATUS load error in a series");
      read_register(REG_IRQ_STATUS, value);
      if (!value[1] || irq !== 1'b1) begin
        fail($sformatf("IRQ_STATUS %08h irq %0b after load error %0d of a series", value, irq, i + 1));
      end
      write_expect(REG_IRQ_STATUS, 32'h2, 0);
      wait_fabric(2);
      if (irq !== 1'b0) fail("irq high after clearing the error bit");
    end
    load_extra_last = -1;

    // ERRORS of 1, then 0 and 1 across the next start: one newer tag in each of two collectives
    // raises the error bit for each, and the clean collective after them raises nothing
    for (int i = 0; i < 3; i++) begin
      write_expect(REG_TAG, 32'd526 + 32'(i), 0);
      if (i < 2) begin
        queue_tag_fault(16'd526 + 16'(i) - 16'h8000);
      end
      start_collective(0, 16'd526 + 16'(i), ORDER_RANDOM, k);
      wait_done(k, 3000);
      check_counters(k, 0, 0, i < 2 ? 1 : 0, 9 + i);
      read_register(REG_IRQ_STATUS, value);
      if (value[1] != (i < 2) || irq !== (i < 2)) begin
        fail($sformatf("IRQ_STATUS %08h irq %0b after collective %0d of ERRORS 1, 1, 0", value, irq, i + 1));
      end
      write_expect(REG_IRQ_STATUS, 32'h2, 0);
    end
  endtask

  // One beat of the current tag from the rogue peer, taken before the task returns
  task automatic present_junk(input logic [15:0] tag, input int code, input int index);
    item_t item;
    item.tag = tag;
    item.code = 4'(code);
    item.index = 10'(index);
    item.slot = 1'b0;
    item.junk = 1'b1;
    peer_queue[ROGUE].push_back(item);
    while (peer_queue[ROGUE].size() > 0 || rx_busy) @(posedge core_clk);
  endtask

  // Only the error interrupt is enabled, so irq rises with IRQ_STATUS.error alone
  task automatic expect_error_irq(input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < 200) begin
      @(posedge fabric_clk);
      waited++;
    end
    read_register(REG_IRQ_STATUS, value);
    if (irq !== 1'b1 || value[1:0] != 2'b10) begin
      fail($sformatf("IRQ_STATUS %08h irq %0b after %s, expected the error alone", value, irq, what));
    end
  endtask

  task automatic expect_done_and_error();
    logic [31:0] value;
    read_register(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b11 || irq !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h irq %0b at the end, expected done and error", value, irq));
    end
    write_expect(REG_IRQ_STATUS, 32'h3, 0);
  endtask

  // Four ranks of 64 beats. The all-gather peers wait, so the receive code stays at {1, 0}
  // (H = 16) while beats of rounds {0, 0} (H = 32) and {0, 1} (H = 16) come from the rogue
  // peer. Each index is judged by the half of its own round.
  task automatic errors_earlier_rounds();
    int k;
    int reads;
    logic [31:0] status;
    clear_peers();
    load_case(1, "p4_n64_r1");
    program_collective(1, 16'd502);
    write_expect(REG_IRQ_ENABLE, 32'h2, 0);
    k = arm_collective(1, 16'd502, ORDER_RANDOM);
    for (int split = 0; split < 2; split++) begin
      peer_hold_until[split] = 64'h7FFFFFFFFFFFFFFF;
      peer_hold_code[split] = 9 - split;
    end
    write_expect(REG_CTRL, 32'h1, 0);
    coll_start_cycle[k] = core_cycle;

    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      reads++;
    end while (status[11:8] != 4'h8 && reads < 500);
    if (status[11:8] != 4'h8) begin
      fail($sformatf("receive code %0h with the all-gather peers held, expected 8", status[11:8]));
    end

    present_junk(16'd502, 0, 540);
    expect_error_irq("index 540 in round {0, 0}");
    read_expect(REG_ERRORS, 32'hFFFF, 32'd1, "ERRORS after index 540 in round {0, 0}");
    read_expect(REG_DUPLICATES, 32'hFFFF, 32'd0, "DUPLICATES after index 540 in round {0, 0}");

    present_junk(16'd502, 0, 31);
    present_junk(16'd502, 0, 32);
    present_junk(16'd502, 1, 16);
    present_junk(16'd502, 1, 15);
    wait_fabric(40);
    read_expect(REG_ERRORS, 32'hFFFF, 32'd3, "ERRORS after indices 31 and 32 in {0, 0}, 16 and 15 in {0, 1}");
    read_expect(REG_DUPLICATES, 32'hFFFF, 32'd2, "DUPLICATES after indices 31 and 32 in {0, 0}, 16 and 15 in {0, 1}");

    peer_hold_until[0] = 0;
    peer_hold_until[1] = 0;
    wait_done(k, 8000);
    check_counters(k, 2, 0, 3, 3);
    expect_done_and_error();
  endtask

  // Two ranks of 64 beats with the send port held low after reduce-scatter, so the engine
  // stays in ALL_GATHER with the receive side finished. H is 32 in both rounds.
  task automatic errors_receive_finished();
    int k;
    clear_peers();
    load_case(0, "p2_n64_r0");
    program_collective(0, 16'd503);
    write_expect(REG_IRQ_ENABLE, 32'h2, 0);
    start_collective(0, 16'd503, ORDER_RANDOM, k);
    while (tx_coll == k && tx_sequence < 1) @(posedge core_clk);
    tx_ready_pct = 0;
    while (pending_rx_items() > 0) @(posedge core_clk);
    wait_core(40);
    read_expect(REG_STATUS, 32'hF07, 32'h803, "STATUS with every round received and the sends held");

    present_junk(16'd503, 8, 361);
    expect_error_irq("index 361 in round {1, 0} after the last round");
    read_expect(REG_ERRORS, 32'hFFFF, 32'd1, "ERRORS after index 361 in round {1, 0}");
    read_expect(REG_DUPLICATES, 32'hFFFF, 32'd0, "DUPLICATES after index 361 in round {1, 0}");

    present_junk(16'd503, 0, 32);
    present_junk(16'd503, 8, 31);
    wait_fabric(40);
    read_expect(REG_ERRORS, 32'hFFFF, 32'd2, "ERRORS after index 32 in {0, 0} and 31 in {1, 0}");
    read_expect(REG_DUPLICATES, 32'hFFFF, 32'd1, "DUPLICATES after index 32 in {0, 0} and 31 in {1, 0}");
    read_expect(REG_STATUS, 32'h7, 32'h3, "STATUS phase with the sends held");

    tx_ready_pct = 100;
    wait_done(k, 8000);
    check_counters(k, 1, 0, 2, 4);
    expect_done_and_error();
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    int k;
    int reads;
    int carried;
    logic [31:0] value;
    bit error;
    watchdog_ns = 40000.0;
    pick_policy = PICK_RANDOM;
    load_case(0, "p8_n1024_r2");
    load_case(1, "p4_n64_r1");

    // Fabric reset in reduce-scatter: the collective goes on. A write waits
    // out the synchronizer and then completes.
    program_collective(0, 16'd40);
    start_collective(0, 16'd40, ORDER_RANDOM, k);
    while (coll_last_receive[k] < 0) @(posedge core_clk);
    wait_core(300);
    #(0.41) fabric_rst_n = 1'b0;
    #(13.0) fabric_rst_n = 1'b1;
    write_expect(REG_CONFIG, (32'd6 << 16) | (32'd2 << 8) | 32'd1, 0);
    read_expect(REG_CONFIG, 32'h000F071F, (32'd6 << 16) | (32'd2 << 8) | 32'd1, "CONFIG after a fabric reset");
    read_expect(REG_TAG, 32'hFFFF, 32'h0, "TAG after a fabric reset");
    read_expect(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a fabric reset");
    wait_done(k, 20000);
    wait_fabric(40);
    read_expect(REG_DONE_COUNT, 32'hFFFF, 32'd1, "DONE_COUNT after a fabric reset");
    read_register(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b01 || irq !== 1'b0) begin
      fail($sformatf("IRQ_STATUS %08h irq %0b for a collective that ended after a fabric reset", value, irq));
    end
    write_expect(REG_IRQ_STATUS, 32'h3, 0);

    // Core reset in reduce-scatter: the collective is lost. The next one is
    // armed inside the reset, so its first load beat is offered in the first
    // cycle after it, next to the transport's beat that stayed presented.
    program_collective(0, 16'd41);
    start_collective(0, 16'd41, ORDER_RANDOM, k);
    while (coll_last_receive[k] < 0) @(posedge core_clk);
    program_collective(1, 16'd42);
    wait_core(100);
    carried = stale_carried;
    #(0.21) core_rst_n = 1'b0;
    #(1.0);
    k = arm_collective(1, 16'd42, ORDER_RANDOM);
    if (stale_carried == carried) begin
      item_t item;
      item.tag = 16'hFFFF;
      item.code = 4'h0;
      item.index = 10'd0;
      item.slot = 1'b1;
      item.junk = 1'b1;
      peer_queue[STALE_PEER].push_front(item);
    end
    carried = 1;
    #(11.0) core_rst_n = 1'b1;
    @(negedge core_clk);
    if (rx_tvalid !== 1'b1 || dma_ld_tvalid !== 1'b1) begin
      fail("bench: rx and dma_ld not both offered in the first cycle after the core reset");
    end
    if (rx_tready !== 1'b0 || dma_ld_tready !== 1'b0) begin
      fail("rx_tready or dma_ld_tready high in the first cycle after a core reset");
    end

    // START in the first fabric cycle after the reset: accepted and passed on,
    // or refused while STATUS still shows the core in reset
    write_register(REG_CTRL, 32'h1, error);
    $display("START in the first fabric cycle after the core reset: %s", error ? "ERROR" : "OKAY");
    reads = 0;
    do begin
      read_register(REG_STATUS, value);
      reads++;
    end while (value[5] && reads < 20);
    if (reads > 5) begin
      fail($sformatf("STATUS showed the core in reset for %0d reads after the reset ended", reads));
    end
    if (error) begin
      write_expect(REG_CTRL, 32'h1, 0);
    end
    coll_start_cycle[k] = core_cycle;
    wait_done(k, 10000);
    check_counters(k, 0, carried, 0, 1);
    check_irq_done();

    // A long core reset: START and ABORT are refused, the fabric registers still take writes
    core_rst_n = 1'b0;
    reads = 0;
    do begin
      read_register(REG_STATUS, value);
      reads++;
    end while (!value[5] && reads < 20);
    if (!value[5]) begin
      fail($sformatf("STATUS %08h does not show the core in reset", value));
    end
    write_expect(REG_CTRL, 32'h2, 1);
    write_expect(REG_CTRL, 32'h1, 1);
    write_expect(REG_CTRL, 32'h3, 1);
    write_expect(REG_TAG, 32'd43, 0);
    write_expect(REG_PEER_MAP + 12'h3C, 32'h5A5AA5A5, 0);
    read_expect(REG_TAG, 32'hFFFF, 32'd43, "TAG written in core reset");
    read_expect(REG_PEER_MAP + 12'h3C, 32'hFFFFFFFF, 32'h5A5AA5A5, "PEER_MAP written in core reset");
    read_expect(REG_STATUS, 32'hBF, 32'h20, "STATUS in core reset after refused commands");
    core_rst_n = 1'b1;
    wait_core_ready(100);
    read_expect(REG_STATUS, 32'hFF, 32'h00, "STATUS after the long core reset");

    // A core reset with each stream port open: load, exchange with the send port
    // held, and store with the store port held
    program_collective(1, 16'd43);
    start_collective(1, 16'd43, ORDER_RANDOM, k);
    reset_open_port("load");
    wait_core_ready(100);

    program_collective(0, 16'd44);
    tx_ready_pct = 0;
    start_collective(0, 16'd44, ORDER_RANDOM, k);
    reset_open_port("exchange");
    tx_ready_pct = 100;
    wait_core_ready(100);

    program_collective(1, 16'd45);
    store_ready_pct = 0;
    start_collective(1, 16'd45, ORDER_RANDOM, k);
    carried = stale_carried;
    reset_open_port("store");
    carried = stale_carried - carried;
    store_ready_pct = 100;
    wait_core_ready(100);

    // Test mode: the reset pins act on every flop directly, and a collective still
    // runs between resets
    test_mode = 1'b1;
    wait_fabric(2);
    fabric_rst_n = 1'b0;
    wait_fabric(4);
    fabric_rst_n = 1'b1;

    // An ABORT in the fabric's settle window waits there until the core can see it
    write_expect(REG_CTRL, 32'h2, 0);
    reads = 0;
    do begin
      read_register(REG_STATUS, value);
      reads++;
    end while (value[4] && reads < 20);
    if (value[4]) begin
      fail($sformatf("STATUS %08h: an ABORT from the settle window is still pending", value));
    end
    read_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID in test mode after a fabric reset");
    core_rst_n = 1'b0;
    wait_core(18);
    core_rst_n = 1'b1;
    wait_core_ready(100);
    program_collective(1, 16'd46);
    start_collective(1, 16'd46, ORDER_RANDOM, k);
    wait_done(k, 8000);
    check_counters(k, 0, carried, 0, 1);
    check_irq_done();
    test_mode = 1'b0;

    // Core resets at random moments of the load, the exchange and the store, with STATUS read
    // in every fabric cycle
    for (int i = 0; i < 3; i++) begin
      program_collective(0, 16'd47 + 16'(i));
      start_collective(0, 16'd47 + 16'(i), ORDER_RANDOM, k);
      wait_core(100);
      if (i == 1) begin
        while (coll_last_receive[k] < 0) @(posedge core_clk);
      end else if (i == 2) begin
        while (coll_first_store[k] < 0) @(posedge core_clk);
      end
      wait_core($urandom_range(600, 0));
      fork
        watch_status(40);
        begin
          wait_fabric($urandom_range(16, 4));
          #(0.01 * real'($urandom_range(199, 0))) core_rst_n = 1'b0;
        end
      join
      core_rst_n = 1'b1;
      wait_core_ready(100);
    end
  endtask

  // STATUS read in every fabric cycle, back to back. The core must be seen running and then in
  // reset, and no read with bit 5 set may carry a phase, a load error or a round code.
  task automatic watch_status(input int cycles);
    logic [31:0] value;
    logic [31:0] running;
    int in_reset;
    running = 32'h0;
    in_reset = 0;
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    for (int i = 0; i < cycles; i++) begin
      @(posedge fabric_clk);
      if (i == cycles - 1) begin
        #(DRIVE_DELAY_NS);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(negedge fabric_clk);
      value = ahb_hrdata;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb: STATUS read %0d of a stream not answered OKAY at once", i));
      end else if (value[5]) begin
        if (in_reset == 0 && running[2:0] == 3'(PHASE_IDLE)) begin
          fail($sformatf("bench: STATUS %08h before the core reset shows no collective running", running));
        end
        if ((value & 32'hFF47) != 32'h0) begin
          fail($sformatf("STATUS %08h in core reset, read %0d of the reset", value, in_reset + 1));
        end
        in_reset++;
      end else if (in_reset == 0) begin
        running = value;
      end
    end
    @(posedge fabric_clk);
    if (in_reset == 0) begin
      fail($sformatf("STATUS never showed the core in reset in %0d reads", cycles));
    end
  endtask

  // Core reset while a stream port is open. It is asserted early in the cycle, so
  // the falling-edge check sees the port before the next rising edge could close it.
  task automatic reset_open_port(input string port);
    bit open;
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      #(2.0 * DRIVE_DELAY_NS);
      case (port)
        "load": open = dma_ld_tvalid === 1'b1 && dma_ld_tready === 1'b1;
        "exchange": open = rx_tvalid === 1'b1 && rx_tready === 1'b1 && tx_tvalid === 1'b1;
        default: open = dma_st_tvalid === 1'b1;
      endcase
      waited++;
    end while (!open && waited < 20000);
    if (!open) begin
      fail($sformatf("bench: the %s port never opened for the core reset", port));
    end
    core_rst_n = 1'b0;
    wait_core(18);
    core_rst_n = 1'b1;
  endtask

  // Both resets at the minimum length, alone and together, across a start handshake
  task automatic test_reset_sweep();
    int k;
    int done_expected;
    int spurious;
    logic [15:0] tag;
    logic [31:0] value;
    bit error;
    bit offered;
    real reset_ns;
    watchdog_ns = 200000.0;
    pick_policy = PICK_RANDOM;
    load_case(0, "p2_n2_r0");
    load_case(1, "p2_n2_r0");
    map_check = 0;
    done_expected = 0;
    tag = 16'd1;
    program_collective(0, tag);
    for (int offset = 0; offset < 36; offset++) begin
      for (int which = 0; which < 3; which++) begin
        // which: 0 core reset, 1 fabric reset, 2 both
        k = arm_collective(0, tag, ORDER_RANDOM);
        write_register(REG_CTRL, 32'h1, error);
        if (error) fail($sformatf("sweep %0d/%0d: START answered ERROR", offset, which));
        offered = 0;
        for (int cycle = 0; cycle < offset; cycle++) begin
          @(negedge core_clk);
          offered |= dma_ld_tready === 1'b1;
        end
        #(0.05 + 0.01 * real'($urandom_range(50, 0)));
        offered |= dma_ld_tready === 1'b1;
        reset_ns = $realtime;
        if (which != 1) core_rst_n = 1'b0;
        if (which != 0) fabric_rst_n = 1'b0;
        #(8.0);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;

        // No start survives a core reset. After a fabric reset alone a start
        // either ran whole or never began.
        spurious = 0;
        for (int cycle = 0; cycle < 150; cycle++) begin
          @(negedge core_clk);
          if (which != 1 && dma_ld_tready === 1'b1) spurious++;
        end
        if (spurious > 0) begin
          fail($sformatf("sweep %0d/%0d: LOAD after a core reset with no new start", offset, which));
        end
        if (which == 1 && coll_first_load[k] >= 0) begin
          wait_done(k, 2000);
          done_expected++;
        end else begin
          if (which == 1 && dma_ld_tready === 1'b1) begin
            fail($sformatf("sweep %0d/%0d: LOAD began late after a fabric reset", offset, which));
          end
          drop_collectives();
        end
        if (which != 1) done_expected = 0;
        tag = tag + 1;
        wait_core_ready(200);
        if (which == 0) begin
          // A START that the core had not taken is cancelled and flagged
          read_register(REG_STATUS, value);
          if (!offered && !value[7]) begin
            fail($sformatf("sweep %0d/%0d: START neither taken nor flagged lost, STATUS %08h", offset, which,
                           value));
          end
        end else begin
          read_expect(REG_CONFIG, 32'hFFFFFFFF, 32'h0, "CONFIG after a fabric reset");
        end
        program_collective(0, tag);
        read_expect(REG_STATUS, 32'h7, PHASE_IDLE, "STATUS phase after a reset");

        // A whole collective after every reset
        start_collective(1, tag, ORDER_RANDOM, k);
        wait_done(k, 3000);
        done_expected++;
        tag = tag + 1;
        program_collective(0, tag);
        read_expect(REG_STATUS, 32'h80, 32'h0, "STATUS command lost after a START");
        read_expect(REG_DONE_COUNT, 32'hFFFF, 32'(done_expected), "DONE_COUNT after a reset");
        if (error_count > 0) begin
          $display("sweep stopped at offset %0d, %s reset asserted at %0.3f ns", offset,
                   which == 0 ? "core" : which == 1 ? "fabric" : "both", reset_ns);
          return;
        end
      end
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tuser = '0;
    tx_tready = 1'b0;
    dma_ld_tvalid = 1'b0;
    dma_ld_tdata = '0;
    dma_ld_tlast = 1'b0;
    dma_st_tready = 1'b0;
    rx_tvalid_next = 1'b0;
    rx_tdata_next = '0;
    rx_tuser_next = '0;
    tx_tready_next = 1'b0;
    dma_ld_tvalid_next = 1'b0;
    dma_ld_tdata_next = '0;
    dma_ld_tlast_next = 1'b0;
    dma_st_tready_next = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_item = '0;
    clear_peers();
    foreach (tx_seen[i]) tx_seen[i] = 0;
    if (!$value$plusargs("watchdog_scale=%f", watchdog_scale)) begin
      watchdog_scale = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    power_on(test_name == "reset_sweep" ? 8.0 : 20.0);
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "fp_corners": test_fp_corners();
      "bank_sorted": test_bank_sorted();
      "early_fill": test_early_fill();
      "back_to_back": test_back_to_back();
      "backpressure": test_backpressure();
      "slow_peers": test_slow_peers();
      "send_ahead": test_send_ahead();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(20);
    if (error_count == 0) begin
      $display("%s: %0d core cycles, %0d beats received, %0d sent, receive limit checked in %0d cycles", test_name,
               core_cycle, rx_accepted, tx_accepted, limit_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish(0);
  end

endmodule
