// Scoreboard: one bit per beat, set when the beat's write retires into its bank, with the count of
// retired writes that ends a round, and the four per-bank send pointers with their release check.
// A pointer moves up by row through the send region and stops at its first unsent beat. Its head
// is checked against the release rule each cycle until it is released; a released head looks up
// the next row instead, so a pointer can be granted in back-to-back cycles.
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

  always_ff @(posedge clk) begin
    if (!rst_n || flush || round_done) begin
      board_q <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (retire_valid[port]) begin
          board_q[bank_of(retire_addr[port])][retire_addr[port][ADDR_W-1:2]] <= 1'b1;
        end
      end
    end
  end

  assign lookup_hit = board_q[bank_of(lookup_addr)][lookup_addr[ADDR_W-1:2]];

  // Send pointers, loaded at the start of reduce-scatter and at each send round advance
  logic                        send_active_q;
  logic                        pointer_load;
  region_t                     load_region;
  logic [ROW_W-1:0]            row_end_q;
  logic [ROW_W-1:0]            load_row_start;
  logic [BANKS-1:0][ROW_W-1:0] pointer_q;
  logic [BANKS-1:0]            head_valid_q;
  logic [BANKS-1:0]            head_ready_q;
  logic [ADDR_W:0]             issued_q;

  assign tx_round_done = (|send_grant) && (issued_q == tx_region.half - (ADDR_W + 1)'(1));
  assign pointer_load = (send_active && !send_active_q) || tx_round_done;
  assign load_region = tx_round_done ? tx_next_region : tx_region;
  assign load_row_start = tx_round_done ? tx_next_region.base[ADDR_W-1:2] : tx_region.base[ADDR_W-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      send_active_q <= 1'b0;
      issued_q <= '0;
    end else begin
      send_active_q <= send_active;
      if (pointer_load) begin
        issued_q <= '0;
      end else if (|send_grant) begin
        issued_q <= issued_q + (ADDR_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_load) begin
      row_end_q <= (load_region.base[ADDR_W-1:2] | load_region.index_mask[ADDR_W-1:2]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pointer
    logic [ROW_W-1:0]  lookup_row;
    logic [ADDR_W-1:0] lookup_address;
    logic [ADDR_W-1:0] first_address;
    logic [ADDR_W-1:0] next_address;
    logic              first_valid;
    logic              next_valid;
    logic              in_receive_region;
    logic              released;

    // A released head looks one row ahead
    assign lookup_row = head_ready_q[b] ? pointer_q[b] + ROW_W'(1) : pointer_q[b];
    assign lookup_address = address_of(lookup_row, 2'(b));
    assign in_receive_region = (((lookup_address ^ rx_region.base) & ~rx_region.index_mask) == '0);
    assign released = release_all || (release_next && (!in_receive_region || board_q[b][lookup_row]));
    // Head of this bank for the first send round and for the next, both ready before the grant
    assign first_address = address_of(tx_region.base[ADDR_W-1:2], 2'(b));
    assign next_address = address_of(tx_next_region.base[ADDR_W-1:2], 2'(b));
    assign first_valid = (((first_address ^ tx_region.base) & ~tx_region.index_mask) == '0);
    assign next_valid = (((next_address ^ tx_next_region.base) & ~tx_next_region.index_mask) == '0);

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        pointer_q[b] <= '0;
        head_valid_q[b] <= 1'b0;
        head_ready_q[b] <= 1'b0;
      end else if (pointer_load) begin
        pointer_q[b] <= load_row_start;
        head_valid_q[b] <= tx_round_done ? next_valid : first_valid;
        head_ready_q[b] <= 1'b0;
      end else if (send_grant[b]) begin
        pointer_q[b] <= pointer_q[b] + ROW_W'(1);
        head_valid_q[b] <= (pointer_q[b] != row_end_q);
        head_ready_q[b] <= released;
      end else if (!head_ready_q[b]) begin
        head_ready_q[b] <= released;
      end
    end
  end

  assign send_ready = head_valid_q & head_ready_q & {BANKS{send_active}};
  assign send_row = pointer_q;

endmodule
