// Scoreboard: one bit per beat, set when the beat's write retires into its bank, with the count of
// retired writes that ends a round, and the four per-bank send pointers with their release check.
// A pointer moves up by row through the send region and stops at its first unsent beat. Each bank
// keeps a lookup row (its head, or the row after a released head) and the scoreboard bit of that
// row in a register, fetched a cycle ahead, so the release check starts from flops and the grant
// only picks between values that are already prepared.
module are_scoreboard
  import are_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  // Retired writes and the round count
  input  logic [1:0]                  retire_valid,
  input  logic [1:0][ADDR_W-1:0]      retire_addr,
  input  logic [ADDR_W:0]             write_target,
  input  logic [ADDR_W:0]             next_target,
  output logic                        round_done,

  // Duplicate check of the beat at E1
  input  logic [ADDR_W-1:0]           lookup_addr,
  output logic                        lookup_hit,

  // Send release
  input  logic                        send_active,
  input  region_t                     rx_region,
  input  region_t                     tx_region,
  input  region_t                     tx_next_region,
  input  logic                        release_all,
  input  logic                        release_next,
  input  logic [BANKS-1:0]            send_grant,
  output logic [BANKS-1:0]            send_ready,
  output logic [BANKS-1:0]            send_left,
  output logic                        send_ending,
  output logic [BANKS-1:0][ROW_W-1:0] send_row,
  output logic                        tx_round_done
);

  localparam int ROWS = 1 << ROW_W;

  // Bits by bank and row, and the writes a round still needs. The round ends on the retire that
  // takes the count to zero; the flags for one and two writes left are kept in registers so the
  // clear of all bits starts from two gates.
  logic [BANKS-1:0][ROWS-1:0] board_q;
  logic [ADDR_W:0]            remaining_q;
  logic [ADDR_W:0]            remaining_next;
  logic [ADDR_W:0]            remaining_load;
  logic                       one_left_q;
  logic                       two_left_q;
  logic                       start_q;
  logic                       both;

  assign both = &retire_valid;
  assign round_done = both ? two_left_q : ((|retire_valid) && one_left_q);
  assign remaining_load = start_q ? write_target : next_target;
  assign remaining_next = (start_q || round_done) ? remaining_load
                          : remaining_q - (ADDR_W + 1)'(retire_valid[0]) - (ADDR_W + 1)'(retire_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_q <= 1'b1;
      remaining_q <= '0;
      one_left_q <= 1'b0;
      two_left_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      remaining_q <= remaining_next;
      one_left_q <= (remaining_next <= (ADDR_W + 1)'(1));
      two_left_q <= (remaining_next <= (ADDR_W + 1)'(2));
    end
  end

  // The bits are cleared a cycle after a round end or a flush, from a register, because the clear
  // reaches every flop of the board. Reads below take the board as clear in that cycle. The E1
  // lookup is left as it is: a beat still at E1 then belongs to the finished round and is dropped.
  logic clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= flush || round_done;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      board_q <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (retire_valid[port]) begin
          board_q[bank_of(retire_addr[port])][retire_addr[port][ADDR_W-1:2]] <= 1'b1;
        end
      end
    end
  end

  // A bit as it will read in the next cycle: this cycle's retires are compared rather than decoded
  function automatic logic bit_ahead(input logic stored, input logic [ROW_W-1:0] row, input logic [1:0] bank,
                                     input logic [1:0] valid, input logic [1:0][ADDR_W-1:0] address,
                                     input logic clear);
    logic hit;
    hit = 1'b0;
    for (int port = 0; port < 2; port++) begin
      if (valid[port] && bank_of(address[port]) == bank && address[port][ADDR_W-1:2] == row) begin
        hit = 1'b1;
      end
    end
    return !clear && (stored || hit);
  endfunction

  function automatic logic [15:0] nibble_hot(input logic [3:0] nibble);
    return 16'(1) << nibble;
  endfunction

  assign lookup_hit = board_q[bank_of(lookup_addr)][lookup_addr[ADDR_W-1:2]];

  // Round loads
  // The pointers load a cycle after the last send of a round, when every head of that round is
  // spent and no grant can come. The first load follows the start of the send side by a cycle too.
  // Either load judges the first row of each bank at once, so the first grant of a round comes in
  // the same cycle as if the load had been made beside the grant.
  logic             send_active_q;
  logic             load_coming;
  logic             load_q;
  region_t          load_region_ahead;
  region_t          load_region_q;
  logic [ROW_W-1:0] row_end_ahead_q;
  logic [ROW_W-1:0] load_row_ahead;
  logic [ROW_W-1:0] load_row_q;
  logic [ROW_W-1:0] load_plus_q;
  logic [ROW_W-1:0] load_plus_two_q;
  logic [ROW_W-1:0] row_end_q;
  logic [ADDR_W:0]  sends_left_q;
  logic             last_send_q;
  logic             granted;

  assign load_coming = (send_active && !send_active_q) || tx_round_done;
  assign granted = |send_grant;
  assign tx_round_done = granted && last_send_q;

  // Region of the next load, a cycle ahead: the send side's first region before it starts, then
  // the region of the send round after the current one
  assign load_region_ahead = send_active_q ? tx_next_region : tx_region;
  assign load_row_ahead = load_region_ahead.base[ADDR_W-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      send_active_q <= 1'b0;
      load_q <= 1'b0;
      sends_left_q <= '0;
      last_send_q <= 1'b0;
    end else begin
      send_active_q <= send_active;
      load_q <= load_coming;
      if (load_q) begin
        sends_left_q <= load_region_q.half;
        last_send_q <= (load_region_q.half == (ADDR_W + 1)'(1));
      end else if (granted) begin
        sends_left_q <= sends_left_q - (ADDR_W + 1)'(1);
        last_send_q <= (sends_left_q == (ADDR_W + 1)'(2));
      end
    end
  end

  always_ff @(posedge clk) begin
    load_region_q <= load_region_ahead;
    load_row_q <= load_row_ahead;
    load_plus_q <= load_row_ahead + ROW_W'(1);
    load_plus_two_q <= load_row_ahead + ROW_W'(2);
    row_end_ahead_q <= (load_region_ahead.base[ADDR_W-1:2] | load_region_ahead.index_mask[ADDR_W-1:2]);
    if (load_q) begin
      row_end_q <= row_end_ahead_q;
    end
  end

  // Send pointers
  logic [BANKS-1:0][ROW_W-1:0] pointer_q;
  logic [BANKS-1:0]            head_valid_q;
  logic [BANKS-1:0]            head_ready_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_pointer
    logic [ADDR_W-1:0] look_addr_q;
    logic [ROW_W-1:0]  look_plus_q;
    logic [15:0]       plus_low_q;
    logic [15:0]       plus_high_q;
    logic              plus_stored;
    logic              look_bit_q;
    logic              load_bit_q;
    logic              load_plus_bit_q;
    logic              load_plus_bit_kept;
    logic              at_end;
    logic [ADDR_W-1:0] load_addr;
    logic [ADDR_W-1:0] load_plus_addr;
    logic              load_valid_q;
    logic              in_receive;
    logic              load_in_receive;
    logic              released;
    logic              load_released;
    logic              advance;
    logic              fetch_bit;
    logic [ROW_W-1:0]  pair_row;
    logic              pair_low;
    logic              pair_high;
    logic              look_bit_kept;
    logic              load_bit_kept;

    assign at_end = (pointer_q[b] == row_end_q);
    assign load_addr = address_of(load_row_q, 2'(b));
    assign load_plus_addr = address_of(load_plus_q, 2'(b));

    // Release check of the lookup row, and of the first row in a load cycle
    assign in_receive = (((look_addr_q ^ rx_region.base) & ~rx_region.index_mask) == '0);
    assign load_in_receive = (((load_addr ^ rx_region.base) & ~rx_region.index_mask) == '0);
    assign released = release_all || (release_next && (!in_receive || look_bit_q));
    assign load_released = release_all || (release_next && (!load_in_receive || load_bit_q));

    // The lookup row moves on when its row is released and it is the head, or the head is sent
    assign advance = released && (send_grant[b] || !head_ready_q[b]);

    // Scoreboard bits a cycle ahead: the row after the lookup row, read through its one-hot nibbles,
    // the first two rows of the next load, and the lookup row itself. A region of more than one
    // row starts on an even row, so its first two rows are read as one pair. With one row the
    // second bit is never used.
    assign pair_row = {load_row_ahead[ROW_W-1:1], 1'b0};
    assign pair_low = board_q[b][pair_row];
    assign pair_high = board_q[b][pair_row | ROW_W'(1)];
    always_comb begin
      plus_stored = 1'b0;
      for (int high = 0; high < 16; high++) begin
        for (int low = 0; low < 16; low++) begin
          if (plus_high_q[high] && plus_low_q[low] && board_q[b][high*16 + low]) begin
            plus_stored = 1'b1;
          end
        end
      end
    end

    assign fetch_bit = bit_ahead(plus_stored && !clear_q, look_plus_q, 2'(b), retire_valid, retire_addr,
                                 round_done);
    assign look_bit_kept = bit_ahead(look_bit_q, look_addr_q[ADDR_W-1:2], 2'(b), retire_valid, retire_addr,
                                     round_done);
    assign load_bit_kept = bit_ahead(load_bit_q, load_row_q, 2'(b), retire_valid, retire_addr, round_done);
    assign load_plus_bit_kept = bit_ahead(load_plus_bit_q, load_plus_q, 2'(b), retire_valid, retire_addr,
                                          round_done);

    always_ff @(posedge clk) begin
      load_valid_q <= (((address_of(load_row_ahead, 2'(b)) ^ load_region_ahead.base)
                        & ~load_region_ahead.index_mask) == '0);
      load_bit_q <= bit_ahead((load_row_ahead[0] ? pair_high : pair_low) && !clear_q, load_row_ahead, 2'(b),
                              retire_valid, retire_addr, round_done);
      load_plus_bit_q <= bit_ahead(pair_high && !clear_q, pair_row | ROW_W'(1), 2'(b), retire_valid,
                                   retire_addr, round_done);
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        pointer_q[b] <= '0;
        head_valid_q[b] <= 1'b0;
        head_ready_q[b] <= 1'b0;
        look_addr_q <= '0;
        look_plus_q <= ROW_W'(1);
        plus_low_q <= nibble_hot(4'd1);
        plus_high_q <= nibble_hot(4'd0);
        look_bit_q <= 1'b0;
      end else if (load_q) begin
        pointer_q[b] <= load_row_q;
        head_valid_q[b] <= load_valid_q;
        head_ready_q[b] <= load_released;
        if (load_released) begin
          look_addr_q <= load_plus_addr;
          look_plus_q <= load_plus_two_q;
          plus_low_q <= nibble_hot(load_plus_two_q[3:0]);
          plus_high_q <= nibble_hot(load_plus_two_q[7:4]);
          look_bit_q <= load_plus_bit_kept;
        end else begin
          look_addr_q <= load_addr;
          look_plus_q <= load_plus_q;
          plus_low_q <= nibble_hot(load_plus_q[3:0]);
          plus_high_q <= nibble_hot(load_plus_q[7:4]);
          look_bit_q <= load_bit_kept;
        end
      end else begin
        if (send_grant[b]) begin
          pointer_q[b] <= look_addr_q[ADDR_W-1:2];
          head_valid_q[b] <= !at_end;
        end
        head_ready_q[b] <= released || (head_ready_q[b] && !send_grant[b]);
        if (advance) begin
          look_addr_q <= address_of(look_plus_q, 2'(b));
          look_plus_q <= look_plus_q + ROW_W'(1);
          plus_low_q <= {plus_low_q[14:0], plus_low_q[15]};
          if (plus_low_q[15]) begin
            plus_high_q <= {plus_high_q[14:0], plus_high_q[15]};
          end
          look_bit_q <= fetch_bit;
        end else begin
          look_bit_q <= look_bit_kept;
        end
      end
    end
  end

  assign send_ready = head_valid_q & head_ready_q & {BANKS{send_active}};
  assign send_row = pointer_q;
  // Banks that still hold a send of the round, released or not, for the tail of a send round
  assign send_left = head_valid_q & {BANKS{send_active}};

  // Last sends of the round
  logic send_ending_q;

  always_ff @(posedge clk) begin
    send_ending_q <= (sends_left_q <= (ADDR_W + 1)'(SEND_FIRST_LEFT));
  end

  assign send_ending = send_ending_q;

endmodule
