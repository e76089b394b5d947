// DMA load and store ports.
// A load beat goes from the port register straight into E1 as a copy beat with the next address,
// so the write takes the normal pipeline; LOAD has no operand reads, so E1 always takes it. Store
// reads return through an 8-entry FIFO with the same credit scheme as the send FIFO.
module are_dma
  import are_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load_rst_n,
  input  logic              store_rst_n,
  input  logic              scan_en,
  input  logic              flush,

  // Load
  input  logic              load_active,
  input  logic [3:0]        n_log2,
  output logic              load_valid,
  output logic [ADDR_W-1:0] load_addr,
  output logic [BEAT_W-1:0] load_data,
  output logic              load_error,

  input  logic              dma_ld_tvalid,
  output logic              dma_ld_tready,
  input  logic [BEAT_W-1:0] dma_ld_tdata,
  input  logic              dma_ld_tlast,

  // Store
  input  logic              push_valid,
  input  logic              push_last,
  input  logic [BEAT_W-1:0] read_data,
  output logic              credit_return,
  output logic              store_done,

  output logic              dma_st_tvalid,
  input  logic              dma_st_tready,
  output logic [BEAT_W-1:0] dma_st_tdata,
  output logic              dma_st_tlast
);

  // At 8 lanes a beat holds the adders for two cycles, so loads come every other cycle
  localparam bit PACED = (LANES == 8);

  // Load port register, never gated. The count compares come from registers, so the port's
  // valid only selects between them.
  logic              load_ready_q;
  logic              load_accept;
  logic [ADDR_W:0]   load_count_q;
  logic [ADDR_W:0]   load_size;
  logic              load_final_q;
  logic              load_done_q;
  logic              load_last;

  assign dma_ld_tready = load_ready_q && load_rst_n;
  assign load_accept = dma_ld_tvalid && dma_ld_tready;
  assign load_size = (ADDR_W + 1)'(1) << n_log2;
  assign load_last = load_final_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      load_ready_q <= 1'b0;
      load_count_q <= '0;
      load_final_q <= 1'b0;
      load_done_q <= 1'b0;
      load_valid <= 1'b0;
      load_error <= 1'b0;
    end else begin
      load_ready_q <= load_active && !load_done_q && !(load_accept && (load_final_q || PACED));
      if (load_accept) begin
        load_count_q <= load_count_q + (ADDR_W + 1)'(1);
        load_final_q <= (load_count_q + (ADDR_W + 1)'(2) == load_size);
        load_done_q <= load_final_q;
      end else begin
        load_final_q <= (load_count_q + (ADDR_W + 1)'(1) == load_size);
        load_done_q <= (load_count_q >= load_size);
      end
      load_valid <= load_accept;
      load_error <= load_accept && (dma_ld_tlast != load_last);
    end
  end

  // E1 takes a load beat in the next cycle, so the data register can take the port every cycle
  always_ff @(posedge clk) begin
    load_data <= dma_ld_tdata;
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_addr <= load_count_q[ADDR_W-1:0];
    end
  end

  // Store FIFO
  localparam int ENTRY_W = BEAT_W + 1;

  logic [FIFO_DEPTH-1:0] write_pointer_q;
  logic [FIFO_DEPTH-1:0] read_pointer_q;
  logic [3:0]            count_q;
  logic                  push;
  logic                  pop;
  logic                  port_valid_q;
  logic                  port_last_q;
  logic                  port_end_q;
  logic                  port_load;

  logic [3:0]            count_pushed;

  // The port's ready only selects between two counts prepared from registers
  assign push = push_valid && !flush;
  assign count_pushed = count_q + {3'd0, push};
  assign port_load = !port_valid_q || dma_st_tready;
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
      store_done <= 1'b0;
    end else begin
      credit_return <= pop;
      store_done <= port_valid_q && dma_st_tready && port_end_q;
    end
  end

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
      entry_q <= {read_data, push_last};
    end

    assign entry_masked[e] = entry_q & {ENTRY_W{read_pointer_q[e]}};
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      head = head | entry_masked[e];
    end
  end

  // Store port register, never gated. A flush keeps a presented beat with its tlast, but that beat
  // belongs to the aborted collective, so port_end_q drops and taking it does not end the next store.
  logic [BEAT_W-1:0] port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_last_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= pop;
      port_last_q <= pop && head[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      port_end_q <= 1'b0;
    end else if (port_load) begin
      port_end_q <= pop && head[0];
    end
  end

  // An empty FIFO loads a stale head with the valid low, which keeps the enable to one gate
  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_q <= head[ENTRY_W-1:1];
    end
  end

  assign dma_st_tvalid = port_valid_q && store_rst_n;
  assign dma_st_tdata = port_data_q;
  assign dma_st_tlast = port_last_q;

endmodule
