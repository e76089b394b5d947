// Bank scheduler: decides every cycle which access each bank makes on the access edge two cycles
// later, and keeps the control side of the beats from E2 to their write. The grant order per bank
// is the operand read of the beat leaving E1, the result write of the beat at the write stage, the
// oldest queued write whose bank is still free, and a send or store read on a remaining bank. At
// the tail of a send round, when two banks or fewer still hold a send of the round and 16 sends or
// fewer are left, the send on the bank furthest behind goes ahead of the queued writes, and ahead
// of the result write too while the write queue holds 4 or fewer, or 7 or fewer once that send has
// been refused its bank in four cycles in a row. A result that loses its bank to an operand read or
// to such a send goes into the 8-entry write queue, and while the queue holds 6 or more the receive
// side makes no operand read.
// The decision is registered here at the hub and again in each slice beside the macros.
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
  input  logic                        e1_operand,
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
  input  logic [BANKS-1:0]            send_left,
  input  logic                        send_ending,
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
  beat_t stage [STAGES];
  beat_t write_pending_q [2];

  // Write queue control. Each bank keeps its oldest queued write (the head) in registers, with the
  // age order of the four heads, so a grant needs no search of the entries. head_order_q is a copy
  // of head_entry_q for the search of the next heads, to split the fan-out.
  logic [WQ_DEPTH-1:0]            queue_valid_q;
  logic [WQ_DEPTH-1:0]            load_free_q;
  logic [WQ_DEPTH-1:0]            order_free_q;
  logic [ADDR_W-1:0]              queue_addr_q [WQ_DEPTH];
  logic [BANKS-1:0]               queue_bank_q [WQ_DEPTH];
  logic [WQ_DEPTH-1:0]            queue_older_q [WQ_DEPTH];
  logic [3:0]                     queue_count_q;
  logic                           hold_q;
  logic [1:0]                     queue_retire_valid_q;
  logic [1:0][ADDR_W-1:0]         queue_retire_addr_q;
  logic [BANKS-1:0]               head_valid_q;
  logic [BANKS-1:0][3:0]          bank_count_q;
  logic [BANKS-1:0][WQ_DEPTH-1:0] head_entry_q;
  logic [BANKS-1:0][WQ_DEPTH-1:0] head_order_q;
  logic [BANKS-1:0][BANKS-1:0]    head_older_q;
  logic [BANKS-1:0][ADDR_W-1:0]   head_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_addr[b] = '0;
      for (int e = 0; e < WQ_DEPTH; e++) begin
        if (head_entry_q[b][e]) begin
          head_addr[b] = head_addr[b] | queue_addr_q[e];
        end
      end
    end
  end

  assign hold = hold_q;

  // The duplicate check of a beat is registered as it enters E2, and its kill is formed there
  logic e2_check_q;
  logic e2_lookup_q;
  logic e2_inflight_q;
  logic e2_kill;

  assign e2_kill = stage_q[0].valid && e2_check_q && (e2_lookup_q || e2_inflight_q);
  assign dup_kill = e2_kill;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      stage[s] = stage_q[s];
    end
    stage[0].kill = e2_kill;
  end

  // Duplicate check against every address between E2 and its write
  logic inflight_hit;

  always_comb begin
    inflight_hit = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage[s].valid && !stage[s].kill && stage[s].addr == e1_addr) begin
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

  // Result write. Whether the write stage holds a live beat, and its bank, are registered a stage
  // ahead, so the grants start from flops.
  beat_t            write_beat;
  logic             write_valid_q;
  logic [BANKS-1:0] write_bank_q;
  logic             write_valid;
  logic [BANKS-1:0] write_bank;

  assign write_beat = stage[STAGES-1];
  assign write_valid = write_valid_q;
  assign write_bank = write_bank_q;

  // Second oldest write of each bank, the next head, and its age against the other heads. A head
  // is younger than the second of bank b when some entry of b behind its head is older than it.
  logic [BANKS-1:0][WQ_DEPTH-1:0] second_entry;
  logic [BANKS-1:0]               second_valid;
  logic [BANKS-1:0][BANKS-1:0]    second_older;
  logic [BANKS-1:0][WQ_DEPTH-1:0] head_before;

  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      for (int e = 0; e < WQ_DEPTH; e++) begin
        head_before[c][e] = 1'b0;
        for (int j = 0; j < WQ_DEPTH; j++) begin
          if (head_order_q[c][j] && queue_older_q[j][e]) begin
            head_before[c][e] = 1'b1;
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < WQ_DEPTH; e++) begin
        second_entry[b][e] = queue_valid_q[e] && queue_bank_q[e][b] && !head_order_q[b][e];
        for (int j = 0; j < WQ_DEPTH; j++) begin
          if (queue_valid_q[j] && queue_bank_q[j][b] && !head_order_q[b][j] && queue_older_q[j][e]) begin
            second_entry[b][e] = 1'b0;
          end
        end
      end
      second_valid[b] = (bank_count_q[b] >= 4'd2);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        second_older[b][c] = 1'b0;
        for (int e = 0; e < WQ_DEPTH; e++) begin
          if (queue_valid_q[e] && queue_bank_q[e][b] && !head_order_q[b][e] && !head_before[c][e]) begin
            second_older[b][c] = 1'b1;
          end
        end
      end
    end
  end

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
  // Flags for one and for two or more send credits are registered beside the count.
  logic [3:0] tx_credits_q;
  logic [3:0] tx_credits_next;
  logic       tx_credits_one_q;
  logic       tx_credits_two_q;
  logic [3:0] store_credits_q;
  logic       tx_issue_q;
  logic       store_issue_q;
  logic       tx_credit_ok;
  logic       store_credit_ok;

  assign tx_credits_next = tx_credits_q - {3'd0, tx_issue_q} + {3'd0, tx_credit_return};
  assign tx_credit_ok = tx_credits_two_q || (tx_credits_one_q && !tx_issue_q);
  assign store_credit_ok = (store_credits_q > {3'd0, store_issue_q});

  // Store reads in address order, until the read of the last address has been issued. The segment
  // size changes only at a start, so a copy of it is kept here. The bank of the next address and
  // whether it is the last are registered beside the address.
  logic [3:0]        n_log2_q;
  logic [ADDR_W:0]   store_addr_q;
  logic              store_done_q;
  logic [BANKS-1:0]  store_bank_q;
  logic              store_final_q;
  logic [ADDR_W:0]   store_size;
  logic              store_final;
  logic              store_pending;

  always_ff @(posedge clk) begin
    n_log2_q <= n_log2;
  end

  assign store_size = (ADDR_W + 1)'(1) << n_log2_q;
  assign store_final = store_final_q;
  assign store_pending = store_active && !store_done_q && store_credit_ok;

  // Read candidates and their order. A send takes the bank whose pointer is furthest behind, so
  // the four pointers drain evenly and the end of a round is not left to a single bank.
  logic [BANKS-1:0]            send_wanted;
  logic [BANKS-1:0]            store_wanted;
  logic [BANKS-1:0][BANKS-1:0] ahead;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        ahead[b][c] = (send_row[c] < send_row[b]) || (send_row[c] == send_row[b] && c < b);
      end
    end
  end

  assign send_wanted = send_active ? send_ready & {BANKS{tx_credit_ok}} : '0;
  assign store_wanted = (!send_active && store_pending) ? store_bank_q : '0;

  // Send that goes ahead of the writes. With four banks and at most three other accesses a cycle,
  // a send finds a free bank while three or four banks hold a send of the round. At the end of a
  // round the last rows lie in one or two banks, which the receive stream's operand reads and
  // writes would otherwise keep busy. The tail is told by the banks that still hold a send of the
  // round, released or not, so a bank that only waits for its release does not start it. The bank
  // furthest behind is registered from the pointers a cycle old, so the grant reads a flop.
  //
  // The tail also waits for the last 16 sends of the round, so the send-first rule takes 16
  // accesses at most from the receive side in a round. A receive stream that keeps one bank busy
  // in every cycle, as a bank-sorted order does, would otherwise lose an access to each send left
  // on that bank, and those sends can go once the stream has moved on to another bank.
  //
  // The send goes ahead of the queued writes at any queue level, which adds no entry. It goes
  // ahead of the result write, which then enters the queue, while the queue holds 4 or fewer, so
  // that write leaves the queue below the hold level; and, once it has been refused its bank in
  // four cycles in a row, while the queue holds 7 or fewer, so the queue never exceeds its 8
  // entries. Only an operand read can then refuse it. An operand read on its bank brings a write
  // on it 7 cycles later, which the send displaces, and while the send waits no queued write of
  // its bank retires, so a run of such reads fills the queue to the hold level and stops them: the
  // wait is bounded at any queue level.
  logic [BANKS-1:0] send_lagging;
  logic [BANKS-1:0] send_first_q;
  logic [BANKS-1:0] send_first;
  logic [BANKS-1:0] send_first_write;
  logic [2:0]       send_banks;
  logic             send_tail;
  logic [2:0]       first_wait_q;
  logic             first_refused;

  always_comb begin
    send_lagging = send_wanted;
    send_banks = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (|(send_wanted & ahead[b])) begin
        send_lagging[b] = 1'b0;
      end
      send_banks = send_banks + 3'(send_left[b]);
    end
  end

  assign send_tail = (send_wanted != '0) && (send_banks <= 3'd2) && send_ending;
  assign send_first = send_first_q & send_wanted;
  assign send_first_write = send_first & {BANKS{(queue_count_q <= 4'd4) ||
                                                (queue_count_q <= 4'd7 && first_wait_q == 3'd4)}};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      send_first_q <= '0;
    end else begin
      send_first_q <= send_tail ? send_lagging : '0;
    end
  end

  // Cycles in a row in which the send that goes first was refused its bank, up to 4
  assign first_refused = (send_first != '0) && ((send_first & read_pick) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      first_wait_q <= '0;
    end else if (!first_refused) begin
      first_wait_q <= '0;
    end else if (first_wait_q != 3'd4) begin
      first_wait_q <= first_wait_q + 3'd1;
    end
  end

  // Grants. The operand read of the beat at E1 is known late, so the whole grant is worked out
  // twice, without it (plan 0) and with it (plan 1), and e1_operand picks one at the end. It leaves
  // out the flush, which clears the command and the queue anyway.
  logic [1:0][BANKS-1:0] plan_operand;
  logic [1:0][BANKS-1:0] plan_queue_bank;
  logic [1:0][BANKS-1:0] plan_read_pick;
  logic [1:0]            plan_write_queued;
  logic [1:0]            plan_retire;
  logic [1:0][3:0]       plan_count;
  logic [1:0]            plan_hold;
  logic [1:0]            plan_store_issue;
  logic [1:0]            plan_send_issue;
  bank_cmd_t             plan_command [2];

  for (genvar g = 0; g < 2; g++) begin : g_plan
    logic [BANKS-1:0] busy;
    logic [BANKS-1:0] bank_ready;
    logic [BANKS-1:0] first;
    logic [BANKS-1:0] send_candidate;
    logic [BANKS-1:0] send_pick;
    logic             direct;

    assign plan_operand[g] = (g == 1) ? e1_bank : '0;
    assign first = send_first & ~plan_operand[g] & ~(write_bank & ~send_first_write);
    assign plan_write_queued[g] = |(write_bank & (plan_operand[g] | send_first_write));
    assign direct = write_valid && !plan_write_queued[g];
    assign busy = plan_operand[g] | write_bank | first;
    assign bank_ready = head_valid_q & ~busy;
    assign plan_retire[g] = |bank_ready;
    assign plan_count[g] = queue_count_q + {3'd0, plan_write_queued[g]} - {3'd0, plan_retire[g]};
    assign plan_hold[g] = (plan_count[g] >= 4'(WQ_STALL));

    // Oldest head whose bank is free, then the read on a bank still free
    always_comb begin
      plan_queue_bank[g] = bank_ready;
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < BANKS; c++) begin
          if (bank_ready[c] && head_older_q[c][b]) begin
            plan_queue_bank[g][b] = 1'b0;
          end
        end
      end
      send_candidate = first | (send_wanted & ~busy & ~plan_queue_bank[g]);
      send_pick = send_candidate;
      for (int b = 0; b < BANKS; b++) begin
        if ((first != '0) ? !first[b] : |(send_candidate & ahead[b])) begin
          send_pick[b] = 1'b0;
        end
      end
      plan_read_pick[g] = send_pick | (store_wanted & ~busy & ~plan_queue_bank[g]);
      plan_send_issue[g] = |send_candidate;
      plan_store_issue[g] = |(store_wanted & ~busy & ~plan_queue_bank[g]);
    end

    // Bank command for the access edge after the slices register it. A bank that makes no access
    // gets any row, so each bank's row comes from its own candidates.
    always_comb begin
      plan_command[g].ce = plan_operand[g] | (direct ? write_bank : '0) | plan_queue_bank[g] | plan_read_pick[g];
      plan_command[g].we = (direct ? write_bank : '0) | plan_queue_bank[g];
      for (int b = 0; b < BANKS; b++) begin
        if (plan_operand[g][b]) begin
          plan_command[g].row[b] = e1_addr[ADDR_W-1:2];
        end else if (write_bank[b] && !send_first_write[b]) begin
          plan_command[g].row[b] = write_beat.addr[ADDR_W-1:2];
        end else if (plan_queue_bank[g][b]) begin
          plan_command[g].row[b] = head_addr[b][ADDR_W-1:2];
        end else if (send_active) begin
          plan_command[g].row[b] = send_row[b];
        end else begin
          plan_command[g].row[b] = store_addr_q[ADDR_W-1:2];
        end
      end
      plan_command[g].write_queued = plan_queue_bank[g];
      plan_command[g].queue_read = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (plan_queue_bank[g][b]) begin
          plan_command[g].queue_read = plan_command[g].queue_read | head_entry_q[b];
        end
      end
      plan_command[g].queue_load = plan_write_queued[g] ? queue_free : '0;
      plan_command[g].operand_bank = plan_operand[g];
      plan_command[g].return_bank = plan_read_pick[g];
    end
  end

  logic             plan;
  logic [BANKS-1:0] queue_bank;
  logic [BANKS-1:0] read_pick;
  logic             write_queued;
  logic             write_direct;
  logic             queue_retire;
  bank_cmd_t        command_d;
  logic             store_issue;
  logic             send_issue;

  assign plan = e1_operand;
  assign queue_bank = plan_queue_bank[plan];
  assign read_pick = plan_read_pick[plan];
  assign write_queued = plan_write_queued[plan];
  assign write_direct = write_valid && !write_queued;
  assign queue_retire = plan_retire[plan];
  assign command_d = plan_command[plan];
  // The send grant reaches the scoreboard and the sequencer's send round, which a flush does not
  // clear in every case, so in a flush cycle it is the grant without an operand read, as the beat
  // at E1 does not advance then.
  assign send_grant = !send_active ? '0 : (flush ? plan_read_pick[0] : read_pick);
  assign store_issue = plan_store_issue[plan];
  assign send_issue = plan_send_issue[plan];

  // Queued write that retires
  logic [WQ_DEPTH-1:0] queue_pick;
  logic [ADDR_W-1:0]   queue_addr;

  always_comb begin
    queue_pick = '0;
    queue_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_bank[b]) begin
        queue_pick = queue_pick | head_entry_q[b];
        queue_addr = queue_addr | head_addr[b];
      end
    end
  end

  // Sideband of the send read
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
      write_valid_q <= 1'b0;
      write_bank_q <= '0;
    end else begin
      stage_q[0].valid <= e1_advance;
      stage_q[0].sample <= !e1_load && !e1_replayed && (e1_age == AGE_W'(1));
      stage_q[0].bank <= e1_bank;
      stage_q[0].addr <= e1_addr;
      stage_q[0].age <= e1_age;
      for (int s = 1; s < STAGES; s++) begin
        stage_q[s] <= stage[s - 1];
      end
      write_pending_q[0] <= write_beat;
      write_pending_q[0].valid <= write_direct;
      write_pending_q[1] <= write_pending_q[0];
      write_valid_q <= stage[STAGES-2].valid && !stage[STAGES-2].kill;
      write_bank_q <= (stage[STAGES-2].valid && !stage[STAGES-2].kill) ? stage[STAGES-2].bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e2_check_q <= 1'b0;
      e2_lookup_q <= 1'b0;
      e2_inflight_q <= 1'b0;
    end else begin
      e2_check_q <= !e1_load;
      e2_lookup_q <= lookup_hit;
      e2_inflight_q <= inflight_hit;
    end
  end

  // Write queue. The hold flag is set from the next count, so the receive side sees a register.
  logic [3:0]       queue_count_next;
  logic [BANKS-1:0] insert;

  assign queue_count_next = plan_count[plan];
  assign insert = write_queued ? write_bank : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_valid_q <= '0;
      load_free_q <= '1;
      order_free_q <= '1;
      queue_count_q <= '0;
      hold_q <= 1'b0;
      queue_retire_valid_q <= '0;
    end else begin
      for (int e = 0; e < WQ_DEPTH; e++) begin
        if (write_queued && queue_free[e]) begin
          queue_valid_q[e] <= 1'b1;
          load_free_q[e] <= 1'b0;
          order_free_q[e] <= 1'b0;
        end else if (queue_pick[e]) begin
          queue_valid_q[e] <= 1'b0;
          load_free_q[e] <= 1'b1;
          order_free_q[e] <= 1'b1;
        end
      end
      queue_count_q <= queue_count_next;
      hold_q <= plan_hold[plan];
      queue_retire_valid_q <= {queue_retire_valid_q[0], queue_retire};
    end
  end

  // Heads. A bank whose head retires takes its second oldest write. A bank that held nothing takes
  // the write that enters, which is younger than every other head. A write never enters the bank
  // whose head retires, because that bank was free of the operand read. Each bank counts its
  // writes, which tells whether a second one is there.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid_q <= '0;
      head_entry_q <= '0;
      head_order_q <= '0;
      bank_count_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_count_q[b] <= bank_count_q[b] + {3'd0, insert[b]} - {3'd0, queue_bank[b]};
        if (queue_bank[b]) begin
          head_valid_q[b] <= second_valid[b];
          head_entry_q[b] <= second_entry[b];
          head_order_q[b] <= second_entry[b];
        end else if (insert[b] && !head_valid_q[b]) begin
          head_valid_q[b] <= 1'b1;
          head_entry_q[b] <= queue_free;
          head_order_q[b] <= queue_free;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        if (b == c) begin
          head_older_q[b][c] <= 1'b0;
        end else if (insert[b] && !head_valid_q[b]) begin
          head_older_q[b][c] <= 1'b0;
        end else if (insert[c] && !head_valid_q[c]) begin
          head_older_q[b][c] <= 1'b1;
        end else if (queue_bank[b]) begin
          head_older_q[b][c] <= second_older[b][c];
        end else if (queue_bank[c]) begin
          head_older_q[b][c] <= !second_older[c][b];
        end
      end
    end
  end

  // Every free entry takes the write at the write stage and its age against the entries that stay,
  // so the one that is loaded is ready without an enable from the late grant. An entry's age bits
  // are read only while it and the other entry are valid. The free flags are two copies of the
  // inverted valids, each with a share of the enables.
  always_ff @(posedge clk) begin
    for (int e = 0; e < WQ_DEPTH; e++) begin
      if (load_free_q[e]) begin
        queue_addr_q[e] <= write_beat.addr;
        queue_bank_q[e] <= write_beat.bank;
      end
      if (order_free_q[e]) begin
        queue_older_q[e] <= '0;
        for (int j = 0; j < WQ_DEPTH; j++) begin
          queue_older_q[j][e] <= queue_valid_q[j] && !queue_pick[j];
        end
      end
    end
    queue_retire_addr_q <= {queue_retire_addr_q[0], queue_addr};
  end

  // Retired writes, on the edge of their access. The scoreboard decodes the addresses into every
  // row, so it gets copies of its own and the duplicate check keeps the originals.
  logic [1:0][ADDR_W-1:0] retire_addr_q;

  always_ff @(posedge clk) begin
    retire_addr_q <= {queue_retire_addr_q[0], write_pending_q[0].addr};
  end

  assign retire_valid = {queue_retire_valid_q[1], write_pending_q[1].valid};
  assign retire_addr = retire_addr_q;

  // Latency of a beat that met no hold, queue or replay
  logic [AGE_W:0] latency_sum;

  assign latency_sum = {1'b0, write_pending_q[1].age} + (AGE_W + 1)'(LATENCY_OFFSET);
  assign latency_valid = write_pending_q[1].valid && write_pending_q[1].sample;
  assign latency_value = latency_sum[AGE_W] ? '1 : latency_sum[AGE_W-1:0];

  // Credits and the store address
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tx_credits_q <= 4'(FIFO_DEPTH);
      tx_credits_one_q <= 1'b0;
      tx_credits_two_q <= 1'b1;
      store_credits_q <= 4'(FIFO_DEPTH);
      tx_issue_q <= 1'b0;
      store_issue_q <= 1'b0;
      store_addr_q <= '0;
      store_done_q <= 1'b0;
      store_bank_q <= bank_onehot('0);
      store_final_q <= 1'b0;
    end else begin
      tx_issue_q <= send_issue;
      store_issue_q <= store_issue;
      tx_credits_q <= tx_credits_next;
      tx_credits_one_q <= (tx_credits_next == 4'd1);
      tx_credits_two_q <= (tx_credits_next >= 4'd2);
      store_credits_q <= store_credits_q - {3'd0, store_issue_q} + {3'd0, store_credit_return};
      if (store_issue) begin
        store_addr_q <= store_addr_q + (ADDR_W + 1)'(1);
        store_done_q <= store_final;
        store_bank_q <= bank_onehot(store_addr_q[ADDR_W-1:0] + ADDR_W'(1));
        store_final_q <= (store_addr_q == store_size - (ADDR_W + 1)'(2));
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
      tx_push_q <= {tx_push_q[PUSH_STAGES-2:0], send_issue};
      store_push_q <= {store_push_q[PUSH_STAGES-2:0], store_issue};
      store_last_q <= {store_last_q[PUSH_STAGES-2:0], store_issue && store_final};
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
