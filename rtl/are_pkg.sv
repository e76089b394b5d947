// Shared sizes, types and address functions of the Cassino-ARE core.
package are_pkg;

  // Beat and buffer geometry
  localparam int BEAT_W = 512;
  localparam int SLICES = 4;
  localparam int SLICE_W = 128;
  localparam int BANKS = 4;
  localparam int ROW_W = 8;
  localparam int ADDR_W = 10;
  localparam int BEATS = 1024;

  // Sideband
  localparam int TAG_W = 16;
  localparam int CODE_W = 4;
  localparam int INDEX_W = 10;
  localparam int USER_W = TAG_W + CODE_W + INDEX_W;
  localparam int DEST_W = 8;
  localparam int RANK_W = 6;
  localparam int PEERS = 64;

  // Queues and buffers
  localparam int WQ_DEPTH = 8;
  localparam int WQ_STALL = 6;
  localparam int SEND_FIRST_LEFT = 16;
  localparam int EARLY_DEPTH = 64;
  localparam int EARLY_LOW = 6;
  localparam int FIFO_DEPTH = 8;

  // Saturating widths of the measurements
  localparam int AGE_W = 8;
  localparam int COUNT_W = 16;
  localparam int CYCLES_W = 24;

  localparam int STATUS_W = 108;

  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_LOAD = 3'd1,
    PHASE_REDUCE_SCATTER = 3'd2,
    PHASE_ALL_GATHER = 3'd3,
    PHASE_STORE = 3'd4
  } phase_t;

  // Status word to the host side, most significant field first
  typedef struct packed {
    logic [2:0]          phase;
    logic [CODE_W-1:0]   rx_code;
    logic [CODE_W-1:0]   tx_code;
    logic                load_error;
    logic [COUNT_W-1:0]  done_count;
    logic [COUNT_W-1:0]  duplicates;
    logic [COUNT_W-1:0]  stale;
    logic [COUNT_W-1:0]  errors;
    logic [AGE_W-1:0]    latency;
    logic [CYCLES_W-1:0] cycles;
  } status_t;

  // A round's region: its fixed address bits, the mask of the index bits below the split
  // bit k, and the number of beats H = 2^k. The send region of a round is the receive region
  // with bit k inverted.
  typedef struct packed {
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] index_mask;
    logic [ADDR_W:0]   half;
  } region_t;

  // One access edge of the sixteen banks, from the scheduler to every slice
  typedef struct packed {
    logic [BANKS-1:0]            ce;
    logic [BANKS-1:0]            we;
    logic [BANKS-1:0][ROW_W-1:0] row;
    logic [BANKS-1:0]            write_queued;
    logic [WQ_DEPTH-1:0]         queue_read;
    logic [WQ_DEPTH-1:0]         queue_load;
    logic [BANKS-1:0]            operand_bank;
    logic [BANKS-1:0]            return_bank;
  } bank_cmd_t;

  // Bank of an address: a two-bit XOR fold
  function automatic logic [1:0] bank_of(input logic [ADDR_W-1:0] address);
    return address[1:0] ^ address[3:2] ^ address[5:4] ^ address[7:6] ^ address[9:8];
  endfunction

  // Fold of a row alone; the address in bank b of row x has low bits b xor row_fold(x)
  function automatic logic [1:0] row_fold(input logic [ROW_W-1:0] row);
    return row[1:0] ^ row[3:2] ^ row[5:4] ^ row[7:6];
  endfunction

  function automatic logic [ADDR_W-1:0] address_of(input logic [ROW_W-1:0] row, input logic [1:0] bank);
    return {row, bank ^ row_fold(row)};
  endfunction

  // Code of a round sequence number: seq r < n is {0, r}, seq n + g is {1, g}
  function automatic logic [CODE_W-1:0] code_of(input logic [3:0] round_seq, input logic [2:0] p_log2);
    logic [2:0] gather;
    gather = round_seq[2:0] - p_log2;
    if (round_seq < {1'b0, p_log2}) begin
      return {1'b0, round_seq[2:0]};
    end
    return {1'b1, gather};
  endfunction

  // Receive or send region of a round sequence number for rank R, P = 2^n, N = 2^m
  function automatic region_t region_of(input logic [3:0] round_seq, input logic [RANK_W-1:0] rank,
                                        input logic [2:0] p_log2, input logic [3:0] n_log2,
                                        input logic send);
    region_t region;
    logic [3:0] split;
    logic [3:0] k;
    logic gather;
    logic keep;
    gather = (round_seq >= {1'b0, p_log2});
    split = gather ? ({1'b0, p_log2} + {1'b0, p_log2} - 4'd1 - round_seq) : round_seq;
    k = n_log2 - 4'd1 - split;
    keep = rank[split[2:0]] ^ gather ^ send;
    region.base = '0;
    region.index_mask = '0;
    for (int bit_index = 0; bit_index < ADDR_W; bit_index++) begin
      if (bit_index < int'(k)) begin
        region.index_mask[bit_index] = 1'b1;
      end else if (bit_index == int'(k)) begin
        region.base[bit_index] = keep;
      end else if (bit_index < int'(n_log2)) begin
        region.base[bit_index] = rank[int'(n_log2) - 1 - bit_index];
      end
    end
    region.half = (ADDR_W + 1)'(1) << k;
    return region;
  endfunction

endpackage
