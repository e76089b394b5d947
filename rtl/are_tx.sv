// Send port: an 8-entry FIFO between the slices' return registers and the tx port register.
// The scheduler reads a beat only when the FIFO has room for it and every read in flight, so a
// push is never refused; each beat moved to the port register returns one credit. An abort
// empties the FIFO but leaves a presented beat on the port until it is taken.
module are_tx
  import are_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              flush,

  input  logic              push_valid,
  input  logic [USER_W-1:0] push_user,
  input  logic [DEST_W-1:0] push_dest,
  input  logic [BEAT_W-1:0] read_data,
  output logic              credit_return,
  output logic              empty,

  output logic              tx_tvalid,
  input  logic              tx_tready,
  output logic [BEAT_W-1:0] tx_tdata,
  output logic [USER_W-1:0] tx_tuser,
  output logic [DEST_W-1:0] tx_tdest
);

  localparam int ENTRY_W = BEAT_W + USER_W + DEST_W;

  // Pointers and occupancy
  logic [FIFO_DEPTH-1:0] write_pointer_q;
  logic [FIFO_DEPTH-1:0] read_pointer_q;
  logic [3:0]            count_q;
  logic                  push;
  logic                  pop;
  logic                  port_valid_q;
  logic                  port_load;

  logic [3:0]            count_pushed;

  // The port's ready only selects between two counts prepared from registers
  assign push = push_valid && !flush;
  assign count_pushed = count_q + {3'd0, push};
  assign port_load = !port_valid_q || tx_tready;
  assign pop = port_load && (count_q != 4'd0) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer_q <= FIFO_DEPTH'(1);
      read_pointer_q <= FIFO_DEPTH'(1);
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= {write_pointer_q[FIFO_DEPTH-2:0], write_pointer_q[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[FIFO_DEPTH-2:0], read_pointer_q[FIFO_DEPTH-1]};
      end
      count_q <= pop ? count_pushed - 4'd1 : count_pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      empty <= 1'b1;
    end else begin
      credit_return <= pop;
      empty <= !push_valid && (count_q == 4'd0) && !port_valid_q;
    end
  end

  // Entries, each on its own gated clock
  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] entry_masked;
  logic [ENTRY_W-1:0]                  head;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    are_clock_gate u_cg_entry (
      .clk        (clk),
      .enable     (push && write_pointer_q[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {read_data, push_user, push_dest};
    end

    assign entry_masked[e] = entry_q & {ENTRY_W{read_pointer_q[e]}};
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      head = head | entry_masked[e];
    end
  end

  // Port register, never gated
  logic [BEAT_W-1:0] port_data_q;
  logic [USER_W-1:0] port_user_q;
  logic [DEST_W-1:0] port_dest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= pop;
    end
  end

  // An empty FIFO loads a stale head with the valid low, which keeps the enable to one gate
  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_q <= head[ENTRY_W-1:USER_W+DEST_W];
      port_user_q <= head[USER_W+DEST_W-1:DEST_W];
      port_dest_q <= head[DEST_W-1:0];
    end
  end

  // The synchronized reset gates the valid, so nothing is offered in the cycle a reset asserts
  assign tx_tvalid = port_valid_q && port_rst_n;
  assign tx_tdata = port_data_q;
  assign tx_tuser = port_user_q;
  assign tx_tdest = port_dest_q;

endmodule
