// Unit testbench of the FP32 adder: one vector a cycle, every result compared.
`timescale 1ns / 1ps

module are_fp32_add_tb;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 32768;
  localparam int MIN_VECTORS = 1000;

  logic        clk;
  logic        copy;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  logic [31:0] words [0:4 * MAX_VECTORS + 1];
  logic [31:0] expected_pipe [0:LATENCY];
  logic        valid_pipe [0:LATENCY];
  int          index_pipe [0:LATENCY];

  int    vector_count;
  int    next_vector;
  int    passed;
  int    failed;
  string vector_file;

  are_fp32_add dut (
    .stage_clk({4{clk}}),
    .copy     (copy),
    .a        (a),
    .b        (b),
    .sum      (sum)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fp32_add_vectors.hex";
    end
    for (int i = 0; i <= 4 * MAX_VECTORS + 1; i++) begin
      words[i] = 32'd0;
    end
    $readmemh(vector_file, words);
    vector_count = int'(words[0]);
    if ($isunknown(words[0]) || vector_count < MIN_VECTORS || vector_count > MAX_VECTORS) begin
      $display("FAIL: %s holds no usable vector count", vector_file);
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors");
    end
    // The file ends on the inverted count, so a cut or padded file is caught
    if (words[4 * vector_count + 1] !== ~words[0]) begin
      $display("FAIL: %s does not hold exactly %0d vectors", vector_file, vector_count);
      $display("0 passed, 1 failed");
      $fatal(1, "vector count mismatch");
    end
  end

  // Operand register
  initial begin
    copy = 1'b0;
    a = 32'd0;
    b = 32'd0;
    next_vector = 0;
    passed = 0;
    failed = 0;
    for (int i = 0; i <= LATENCY; i++) begin
      valid_pipe[i] = 1'b0;
      expected_pipe[i] = 32'd0;
      index_pipe[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (next_vector < vector_count) begin
      copy <= words[4 * next_vector + 1][0];
      a <= words[4 * next_vector + 2];
      b <= words[4 * next_vector + 3];
      expected_pipe[0] <= words[4 * next_vector + 4];
      valid_pipe[0] <= 1'b1;
      index_pipe[0] <= next_vector;
      next_vector <= next_vector + 1;
    end else begin
      copy <= 1'b0;
      a <= 32'd0;
      b <= 32'd0;
      valid_pipe[0] <= 1'b0;
    end
    for (int i = 1; i <= LATENCY; i++) begin
      expected_pipe[i] <= expected_pipe[i - 1];
      valid_pipe[i] <= valid_pipe[i - 1];
      index_pipe[i] <= index_pipe[i - 1];
    end
  end

  // Compare
  always @(posedge clk) begin
    if (valid_pipe[LATENCY]) begin
      if (sum === expected_pipe[LATENCY]) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < 20) begin
          $display("vector %0d: copy %0d a %08h b %08h: expected %08h, got %08h", index_pipe[LATENCY],
                   words[4 * index_pipe[LATENCY] + 1][0], words[4 * index_pipe[LATENCY] + 2],
                   words[4 * index_pipe[LATENCY] + 3], expected_pipe[LATENCY], sum);
        end
      end
    end
  end

  // Finish
  initial begin
    wait (vector_count > 0);
    wait (passed + failed == vector_count);
    @(posedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "adder results differ from the reference");
    end
    $finish;
  end

  initial begin
    #(4.0 * MAX_VECTORS + 1000.0);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
