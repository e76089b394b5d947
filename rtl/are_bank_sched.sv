// Bank scheduler: decides every cycle which access each bank makes on the access edge two cycles
// later, and keeps the control side of the beats from E2 to their write. The grant order per bank
// is the operand read of the beat leaving E1, the result write of the beat at the write stage, the
// oldest queued write whose bank is still free, and a send or store read on a remaining bank. A
// result that loses its bank to an operand read goes into the 8-entry write queue, and while the
// queue holds 6 or more the receive side makes no operand read. The decision is registered here at
// the hub and again in each slice beside the macros.
module are_bank_sched
  import are_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  input  logic                        send_active,
  input  logic                        store_active,
  input  logic [3:0]                  n_log2,
  input  logic [TAG_W-1:0]            tag,
  input  logic [CODE_W-1:0]           tx_code,
  input  region_t                     tx_region,
  input  logic [DEST_W-1:0]           tx_dest,

  // Beat leaving E1
  input  logic                        e1_advance,
  input  logic                        e1_copy,
  input  logic                        e1_load,
  input  logic                        e1_replayed,
  input  logic [ADDR_W-1:0]           e1_addr,
  input  logic [BANKS-1:0]            e1_bank,
  input  logic [AGE_W-1:0]            e1_age,
  input  logic                        lookup_hit,
  output logic                        hold,
  output logic                        dup_kill,

  // Scoreboard
  output logic [1:0]                  retire_valid,
  output logic [1:0][ADDR_W-1:0]      retire_addr,
  input  logic [BANKS-1:0]            send_ready,
  input  logic [BANKS-1:0][ROW_W-1:0] send_row,
  output logic [BANKS-1:0]            send_grant,

  // Slices
  output bank_cmd_t                   command,

  // Send and store FIFOs
  output logic                        tx_push_valid,
  output logic [USER_W-1:0]           tx_push_user,
  output logic [DEST_W-1:0]           tx_push_dest,
  input  logic                        tx_credit_return,
  output logic                        store_push_valid,
  output logic                        store_push_last,
  input  logic                        store_credit_return,

  output logic                        latency_valid,
  output logic [AGE_W-1:0]            latency_value
);

  // At 8 lanes the second half of a row leaves the adders a cycle later
  localparam int WRITE_STAGE = (LANES == 8) ? 9 : 8;
  localparam int STAGES = WRITE_STAGE - 1;
  localparam int PUSH_STAGES = 4;

  // The access of a decision lands three edges later, so the write stage and two pending stages
  // make up the latency from the grant at E1
  localparam int LATENCY_OFFSET = WRITE_STAGE + 2;

  typedef struct packed {
    logic              valid;
    logic              kill;
    logic              sample;
    logic [BANKS-1:0]  bank;
    logic [ADDR_W-1:0] addr;
    logic [AGE_W-1:0]  age;
  } beat_t;

  function automatic logic [BANKS-1:0] bank_onehot(input logic [ADDR_W-1:0] address);
    return BANKS'(1) << bank_of(address);
  endfunction

  // Beats from E2 to the write stage; stage 0 is E2
  beat_t stage_q [STAGES];
  beat_t write_pending_q [2];

  // Write queue control
  logic [WQ_DEPTH-1:0]             queue_valid_q;
  logic [ADDR_W-1:0]               queue_addr_q [WQ_DEPTH];
  logic [BANKS-1:0]                queue_bank_q [WQ_DEPTH];
  logic [WQ_DEPTH-1:0]             queue_older_q [WQ_DEPTH];
  logic [3:0]                      queue_count_q;
  logic [1:0]                      queue_retire_valid_q;
  logic [1:0][ADDR_W-1:0]          queue_retire_addr_q;

  assign hold = (queue_count_q >= 4'(WQ_STALL));

  // Duplicate check against every address between E2 and its write
  logic inflight_hit;

  always_comb begin
    inflight_hit = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_q[s].valid && !stage_q[s].kill && stage_q[s].addr == e1_addr) begin
        inflight_hit = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (write_pending_q[s].valid && write_pending_q[s].addr == e1_addr) begin
        inflight_hit = 1'b1;
      end
      if (queue_retire_valid_q[s] && queue_retire_addr_q[s] == e1_addr) begin
        inflight_hit = 1'b1;
      end
    end
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (queue_valid_q[e] && queue_addr_q[e] == e1_addr) begin
        inflight_hit = 1'b1;
      end
    end
  end

  assign dup_kill = e1_advance && !e1_load && (lookup_hit || inflight_hit);

  // Operand read and result write
  beat_t            write_beat;
  logic [BANKS-1:0] operand;
  logic [BANKS-1:0] write_bank;
  logic             write_valid;
  logic             write_queued;
  logic             write_direct;
  logic [BANKS-1:0] busy;

  assign operand = (e1_advance && !e1_copy) ? e1_bank : '0;
  assign write_beat = stage_q[STAGES-1];
  assign write_valid = write_beat.valid && !write_beat.kill;
  assign write_bank = write_valid ? write_beat.bank : '0;
  assign write_queued = |(write_bank & operand);
  assign write_direct = write_valid && !write_queued;
  assign busy = operand | write_bank;

  // Oldest queued write whose bank is free. The oldest entry of each bank and their age order come
  // from registers, so after the operand and result grants only a choice among four banks is left.
  logic [BANKS-1:0][WQ_DEPTH-1:0] bank_oldest;
  logic [BANKS-1:0]               bank_waiting;
  logic [BANKS-1:0][BANKS-1:0]    bank_older;
  logic [BANKS-1:0]               bank_ready;
  logic [WQ_DEPTH-1:0]            queue_pick;
  logic [BANKS-1:0]               queue_bank;
  logic [ROW_W-1:0]               queue_row;
  logic [ADDR_W-1:0]              queue_addr;
  logic                           queue_retire;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < WQ_DEPTH; e++) begin
        bank_oldest[b][e] = queue_valid_q[e] && queue_bank_q[e][b];
        for (int j = 0; j < WQ_DEPTH; j++) begin
          if (queue_valid_q[j] && queue_bank_q[j][b] && queue_older_q[j][e]) begin
            bank_oldest[b][e] = 1'b0;
          end
        end
      end
      bank_waiting[b] = |bank_oldest[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        bank_older[b][c] = 1'b0;
        for (int i = 0; i < WQ_DEPTH; i++) begin
          for (int j = 0; j < WQ_DEPTH; j++) begin
            if (bank_oldest[b][i] && bank_oldest[c][j] && queue_older_q[i][j]) begin
              bank_older[b][c] = 1'b1;
            end
          end
        end
      end
    end
    bank_ready = bank_waiting & ~busy;
    queue_bank = bank_ready;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        if (bank_ready[c] && bank_older[c][b]) begin
          queue_bank[b] = 1'b0;
        end
      end
    end
    queue_pick = '0;
    queue_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_bank[b]) begin
        queue_pick = queue_pick | bank_oldest[b];
      end
    end
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (queue_pick[e]) begin
        queue_addr = queue_addr | queue_addr_q[e];
      end
    end
    queue_row = queue_addr[ADDR_W-1:2];
  end

  assign queue_retire = |queue_pick;

  // Free entry for a result that must wait
  logic [WQ_DEPTH-1:0] queue_free;

  always_comb begin
    queue_free = '0;
    for (int e = WQ_DEPTH - 1; e >= 0; e--) begin
      if (!queue_valid_q[e]) begin
        queue_free = WQ_DEPTH'(1) << e;
      end
    end
  end

  // Credits of the send and store FIFOs. A read issued in the last cycle is not yet in the count.
  logic [3:0] tx_credits_q;
  logic [3:0] store_credits_q;
  logic       tx_issue_q;
  logic       store_issue_q;
  logic       tx_credit_ok;
  logic       store_credit_ok;

  assign tx_credit_ok = (tx_credits_q > {3'd0, tx_issue_q});
  assign store_credit_ok = (store_credits_q > {3'd0, store_issue_q});

  // Store reads in address order
  logic [ADDR_W:0]   store_addr_q;
  logic [ADDR_W:0]   store_size;
  logic              store_pending;

  assign store_size = (ADDR_W + 1)'(1) << n_log2;
  assign store_pending = store_active && (store_addr_q < store_size) && store_credit_ok;

  // Send or store read on a free bank. A send takes the bank whose pointer is furthest behind, so
  // the four pointers drain evenly and the end of a round is not left to a single bank. The row
  // order comes from registers and runs beside the bank grant.
  logic [BANKS-1:0]            free;
  logic [BANKS-1:0]            read_candidate;
  logic [BANKS-1:0]            read_pick;
  logic [BANKS-1:0][BANKS-1:0] ahead;
  logic                        store_issue;

  assign free = ~busy & ~queue_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        ahead[b][c] = (send_row[c] < send_row[b]) || (send_row[c] == send_row[b] && c < b);
      end
    end
    if (send_active) begin
      read_candidate = send_ready & {BANKS{tx_credit_ok}} & free;
    end else if (store_pending) begin
      read_candidate = bank_onehot(store_addr_q[ADDR_W-1:0]) & free;
    end else begin
      read_candidate = '0;
    end
    read_pick = read_candidate;
    for (int b = 0; b < BANKS; b++) begin
      if (|(read_candidate & ahead[b])) begin
        read_pick[b] = 1'b0;
      end
    end
  end

  assign send_grant = send_active ? read_pick : '0;
  assign store_issue = !send_active && (|read_pick);

  // Sideband of the send read
  logic [ROW_W-1:0]   read_row;
  logic [ADDR_W-1:0]  send_addr;
  logic [INDEX_W-1:0] send_index;

  always_comb begin
    send_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_pick[b]) begin
        send_addr = send_addr | address_of(send_row[b], 2'(b));
      end
    end
  end

  assign send_index = send_addr & tx_region.index_mask;
  assign read_row = send_active ? send_addr[ADDR_W-1:2] : store_addr_q[ADDR_W-1:2];

  // Bank command for the access edge after the slices register it
  bank_cmd_t command_d;

  always_comb begin
    command_d.ce = operand | (write_direct ? write_bank : '0) | queue_bank | read_pick;
    command_d.we = (write_direct ? write_bank : '0) | queue_bank;
    for (int b = 0; b < BANKS; b++) begin
      if (operand[b]) begin
        command_d.row[b] = e1_addr[ADDR_W-1:2];
      end else if (write_bank[b]) begin
        command_d.row[b] = write_beat.addr[ADDR_W-1:2];
      end else if (queue_bank[b]) begin
        command_d.row[b] = queue_row;
      end else begin
        command_d.row[b] = read_row;
      end
    end
    command_d.write_queued = queue_bank;
    command_d.queue_read = queue_pick;
    command_d.queue_load = write_queued ? queue_free : '0;
    command_d.operand_bank = operand;
    command_d.return_bank = read_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      command <= '0;
    end else begin
      command <= command_d;
    end
  end

  // Beat stages
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_q[s] <= '0;
      end
      write_pending_q[0] <= '0;
      write_pending_q[1] <= '0;
    end else begin
      stage_q[0].valid <= e1_advance;
      stage_q[0].kill <= dup_kill;
      stage_q[0].sample <= !e1_load && !e1_replayed && (e1_age == AGE_W'(1));
      stage_q[0].bank <= e1_bank;
      stage_q[0].addr <= e1_addr;
      stage_q[0].age <= e1_age;
      for (int s = 1; s < STAGES; s++) begin
        stage_q[s] <= stage_q[s - 1];
      end
      write_pending_q[0] <= write_beat;
      write_pending_q[0].valid <= write_direct;
      write_pending_q[1] <= write_pending_q[0];
    end
  end

  // Write queue
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_valid_q <= '0;
      queue_count_q <= '0;
      queue_retire_valid_q <= '0;
    end else begin
      for (int e = 0; e < WQ_DEPTH; e++) begin
        if (write_queued && queue_free[e]) begin
          queue_valid_q[e] <= 1'b1;
        end else if (queue_pick[e]) begin
          queue_valid_q[e] <= 1'b0;
        end
      end
      queue_count_q <= queue_count_q + {3'd0, write_queued} - {3'd0, queue_retire};
      queue_retire_valid_q <= {queue_retire_valid_q[0], queue_retire};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (write_queued && queue_free[e]) begin
        queue_addr_q[e] <= write_beat.addr;
        queue_bank_q[e] <= write_bank;
        queue_older_q[e] <= '0;
        for (int j = 0; j < WQ_DEPTH; j++) begin
          queue_older_q[j][e] <= queue_valid_q[j] && !queue_pick[j];
        end
      end
    end
    queue_retire_addr_q <= {queue_retire_addr_q[0], queue_addr};
  end

  // Retired writes, on the edge of their access
  assign retire_valid = {queue_retire_valid_q[1], write_pending_q[1].valid};
  assign retire_addr = {queue_retire_addr_q[1], write_pending_q[1].addr};

  // Latency of a beat that met no hold, queue or replay
  logic [AGE_W:0] latency_sum;

  assign latency_sum = {1'b0, write_pending_q[1].age} + (AGE_W + 1)'(LATENCY_OFFSET);
  assign latency_valid = write_pending_q[1].valid && write_pending_q[1].sample;
  assign latency_value = latency_sum[AGE_W] ? '1 : latency_sum[AGE_W-1:0];

  // Credits and the store address
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tx_credits_q <= 4'(FIFO_DEPTH);
      store_credits_q <= 4'(FIFO_DEPTH);
      tx_issue_q <= 1'b0;
      store_issue_q <= 1'b0;
      store_addr_q <= '0;
    end else begin
      tx_issue_q <= |send_grant;
      store_issue_q <= store_issue;
      tx_credits_q <= tx_credits_q - {3'd0, tx_issue_q} + {3'd0, tx_credit_return};
      store_credits_q <= store_credits_q - {3'd0, store_issue_q} + {3'd0, store_credit_return};
      if (store_issue) begin
        store_addr_q <= store_addr_q + (ADDR_W + 1)'(1);
      end
    end
  end

  // Pushes meet the read data in the slices' return registers
  logic [PUSH_STAGES-1:0]     tx_push_q;
  logic [USER_W-1:0]          tx_user_q [PUSH_STAGES];
  logic [DEST_W-1:0]          tx_dest_q [PUSH_STAGES];
  logic [PUSH_STAGES-1:0]     store_push_q;
  logic [PUSH_STAGES-1:0]     store_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tx_push_q <= '0;
      store_push_q <= '0;
      store_last_q <= '0;
    end else begin
      tx_push_q <= {tx_push_q[PUSH_STAGES-2:0], |send_grant};
      store_push_q <= {store_push_q[PUSH_STAGES-2:0], store_issue};
      store_last_q <= {store_last_q[PUSH_STAGES-2:0], store_issue && (store_addr_q == store_size - (ADDR_W + 1)'(1))};
    end
  end

  always_ff @(posedge clk) begin
    tx_user_q[0] <= {tag, tx_code, send_index};
    tx_dest_q[0] <= tx_dest;
    for (int s = 1; s < PUSH_STAGES; s++) begin
      tx_user_q[s] <= tx_user_q[s - 1];
      tx_dest_q[s] <= tx_dest_q[s - 1];
    end
  end

  assign tx_push_valid = tx_push_q[PUSH_STAGES-1];
  assign tx_push_user = tx_user_q[PUSH_STAGES-1];
  assign tx_push_dest = tx_dest_q[PUSH_STAGES-1];
  assign store_push_valid = store_push_q[PUSH_STAGES-1];
  assign store_push_last = store_last_q[PUSH_STAGES-1];

endmodule
