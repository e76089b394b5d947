// Shift test of the stitched scan chains on a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 200;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float: with scan_en high every flop and clock gate ignores them
  cassino_are dut (
    .core_clk    (core_clk),
    .fabric_clk  (fabric_clk),
    .core_rst_n  (core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks from the tester, in phase
  always begin
    #(PERIOD_NS / 2);
    core_clk = ~core_clk;
    fabric_clk = ~fabric_clk;
  end

  int length [CHAINS];
  int longest;
  logic pattern [CHAINS][MAX_LENGTH + WINDOW];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_bad [CHAINS];

  // Flops per chain from the chain list; lockup latches add no shift stage
  task automatic read_chains(input string path);
    int file;
    int chain;
    int order;
    string instance_name;
    string clock_name;
    string cell_name;
    string header;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %d %s %s %s", chain, order, instance_name, clock_name, cell_name) == 5) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d in %s is out of range", chain, path);
      end
      if (cell_name.substr(0, 2) == "SDF") begin
        length[chain]++;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string chain_list;
    int failed;
    if (!$value$plusargs("chains=%s", chain_list)) begin
      $fatal(1, "no +chains=FILE");
    end
    read_chains(chain_list);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0 || length[k] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has %0d flops in the list", k, length[k]);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      first_bad[k] = -1;
      for (int t = 0; t < MAX_LENGTH + WINDOW; t++) begin
        pattern[k][t] = 1'($urandom);
      end
    end

    // Bit t enters before rising edge t. After edge t, a chain of L flops shows
    // bit t - L + 1, inverted once per flop because the scan flops give QN.
    scan_in = '0;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
    for (int t = 0; t < longest + WINDOW; t++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        logic expected;
        source = t - length[k] + 1;
        if (source >= 0) begin
          expected = pattern[k][source] ^ 1'(length[k] % 2);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0) begin
              first_bad[k] = source;
            end
          end
        end
        scan_in[k] = pattern[k][t + 1];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("chain %2d: %0d flops, %0d bits out as shifted in", k, length[k], compared[k]);
      end else begin
        failed++;
        $error("chain %2d: %0d flops, %0d of %0d bits wrong, the first is bit %0d", k, length[k],
               mismatches[k], compared[k], first_bad[k]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (MAX_LENGTH + WINDOW + 10));
    $fatal(1, "scan shift did not finish");
  end

endmodule
