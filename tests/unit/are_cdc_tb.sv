// Unit testbench of the host registers and the clock-domain crossing
module are_cdc_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int STATUS_W = 108;
  localparam int FABRIC_HALF = 1000;
  localparam int CORE_HIGH = 333;
  localparam int CORE_LOW = 334;
  localparam int CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam int RESET_MIN = 8000;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] CONFIG_ADDR = 12'h00C;
  localparam logic [11:0] TAG_ADDR = 12'h010;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h018;
  localparam logic [11:0] DONE_COUNT_ADDR = 12'h01C;
  localparam logic [11:0] ERRORS_ADDR = 12'h028;
  localparam logic [11:0] CYCLES_ADDR = 12'h030;
  localparam logic [11:0] PEER_MAP_ADDR = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4152_4501;
  localparam logic [31:0] START_BIT = 32'h1;
  localparam logic [31:0] ABORT_BIT = 32'h2;
  localparam logic [2:0] WORD = 3'b010;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] REDUCE_SCATTER = 3'd2;
  localparam logic [2:0] ALL_GATHER = 3'd3;
  localparam logic [2:0] STORE = 3'd4;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Clocks
  // The core clock starts at a random phase, and its period is not a divisor of the fabric's,
  // so the phase between the clocks drifts through the run.
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    forever begin
      #FABRIC_HALF;
      fabric_clk = !fabric_clk;
    end
  end

  initial begin
    int phase = $urandom_range(0, CORE_PERIOD - 1);
    $display("core clock starts at %0d ps", phase);
    #(phase);
    forever begin
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  // Resets
  logic fabric_rst_raw_n = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic fabric_rst_n;
  logic core_rst_n;

  are_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .async_rst_n(fabric_rst_raw_n),
    .test_mode(1'b0),
    .rst_n(fabric_rst_n)
  );

  are_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_raw_n),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  // Bus
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  // Between the blocks
  logic [5:0]          cfg_rank;
  logic [2:0]          cfg_p_log2;
  logic [3:0]          cfg_n_log2;
  logic [15:0]         cfg_tag;
  logic [511:0]        cfg_peer_map;
  logic                start_cmd;
  logic                abort_cmd;
  logic                start_pending;
  logic                abort_pending;
  logic                core_not_ready;
  logic                cmd_lost;
  logic [STATUS_W-1:0] status_fabric;
  logic                error_fabric;
  logic                status_valid;
  logic                status_update;
  logic                start_req;
  logic                start_take;
  logic                abort_req;
  logic [STATUS_W-1:0] status_core;
  logic                error_core;

  are_regs u_regs (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .cfg_rank(cfg_rank),
    .cfg_p_log2(cfg_p_log2),
    .cfg_n_log2(cfg_n_log2),
    .cfg_tag(cfg_tag),
    .cfg_peer_map(cfg_peer_map),
    .start_cmd(start_cmd),
    .abort_cmd(abort_cmd),
    .start_pending(start_pending),
    .abort_pending(abort_pending),
    .core_not_ready(core_not_ready),
    .cmd_lost(cmd_lost),
    .status_fabric(status_fabric),
    .error_fabric(error_fabric),
    .status_valid(status_valid),
    .status_update(status_update)
  );

  are_cdc u_cdc (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .start_cmd(start_cmd),
    .abort_cmd(abort_cmd),
    .start_pending(start_pending),
    .abort_pending(abort_pending),
    .core_not_ready(core_not_ready),
    .cmd_lost(cmd_lost),
    .status_fabric(status_fabric),
    .error_fabric(error_fabric),
    .status_valid(status_valid),
    .status_update(status_update),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .start_req(start_req),
    .start_take(start_take),
    .abort_req(abort_req),
    .status_core(status_core),
    .error_core(error_core)
  );

  // Sequencer model
  // It takes a waiting start whenever it is idle, runs for model_run_cycles (or until aborted
  // while model_hold is set), and counts what it did in counters that no reset clears.
  logic [2:0]  model_phase;
  int          model_timer;
  logic [15:0] model_done;
  logic [15:0] model_errors;
  logic        model_load_error;
  logic [23:0] model_cycles;
  bit          model_hold = 1'b0;
  bit          model_make_error = 1'b0;
  int          model_error_cycle = 8;
  int          model_run_cycles = 60;

  int take_count = 0;
  int abort_count = 0;
  int load_count = 0;
  int start_req_rises = 0;
  logic start_req_last = 1'b0;

  assign start_take = start_req && (model_phase == IDLE) && !abort_req;

  assign status_core = {model_phase, model_timer[3:0], model_timer[7:4], model_load_error, model_done,
                        16'h0D0D, 16'h5A5A, model_errors, 8'd10, model_cycles};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      model_phase <= IDLE;
      model_timer <= 0;
      model_done <= '0;
      model_errors <= '0;
      model_load_error <= 1'b0;
      error_core <= 1'b0;
      model_cycles <= '0;
    end else begin
      model_cycles <= model_cycles + 24'd1;
      error_core <= 1'b0;
      if (abort_req) begin
        model_phase <= IDLE;
      end else if (start_take) begin
        model_phase <= LOAD;
        model_timer <= 0;
        model_errors <= '0;
        model_load_error <= 1'b0;
      end else if (model_phase != IDLE) begin
        model_timer <= model_timer + 1;
        if (model_make_error && (model_timer == model_error_cycle)) begin
          model_errors <= model_errors + 16'd3;
          model_load_error <= 1'b1;
          error_core <= 1'b1;
        end
        if (model_hold) begin
          model_phase <= REDUCE_SCATTER;
        end else if (model_timer >= model_run_cycles) begin
          model_phase <= IDLE;
          model_done <= model_done + 16'd1;
        end else if (model_timer >= 3 * model_run_cycles / 4) begin
          model_phase <= STORE;
        end else if (model_timer >= model_run_cycles / 2) begin
          model_phase <= ALL_GATHER;
        end else if (model_timer >= model_run_cycles / 4) begin
          model_phase <= REDUCE_SCATTER;
        end
      end
    end
  end

  bit counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting && start_take) begin
      take_count++;
    end
    if (counting && abort_req) begin
      abort_count++;
    end
    if (counting && model_phase == LOAD) begin
      load_count++;
    end
    if (start_req && !start_req_last) begin
      start_req_rises++;
    end
    start_req_last <= start_req;
  end

  // Configuration capture check
  // The configuration that the core takes must be the one that stood when the START was
  // accepted, because the sequencer samples it without a synchronizer.
  time cfg_change_time = 0;
  time start_cmd_time = 0;
  int  cfg_unstable = 0;

  always @(cfg_rank or cfg_p_log2 or cfg_n_log2 or cfg_tag or cfg_peer_map) begin
    cfg_change_time = $time;
  end

  always @(posedge fabric_clk) begin
    if (start_cmd) begin
      start_cmd_time = $time;
    end
  end

  always @(posedge core_clk) begin
    if (counting && start_take && (cfg_change_time >= start_cmd_time)) begin
      cfg_unstable++;
    end
  end

  // Snapshot check
  // The fabric may take the held status word only after it has been stable for a fabric cycle.
  time hold_change_time = 0;
  int  snapshot_unstable = 0;

  always @(u_cdc.status_hold_q) begin
    hold_change_time = $time;
  end

  always @(posedge fabric_clk) begin
    if (counting && fabric_rst_n && u_cdc.snapshot_event && ($time - hold_change_time < 2 * FABRIC_HALF)) begin
      snapshot_unstable++;
      $display("status word taken at %0t ps, %0d ps after it changed", $time, $time - hold_change_time);
    end
  end

  // Port checks in reset and after it
  int reset_port_faults = 0;
  int unknown_outputs = 0;

  always @(negedge fabric_clk) begin
    if (counting && !fabric_rst_n) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
        reset_port_faults++;
      end
    end else if (counting && $isunknown({ahb_hreadyout, ahb_hresp, irq, ahb_hrdata, start_pending, abort_pending,
                             core_not_ready, cmd_lost, status_valid, status_update})) begin
      unknown_outputs++;
    end
  end

  always @(negedge core_clk) begin
    if (counting && core_rst_n && $isunknown({start_req, abort_req})) begin
      unknown_outputs++;
    end
  end

  // Unequal arrival
  // To model a readiness change that arrives late, the bench can drive either readiness
  // synchronizer with the other side's indication as sampled one or two receiving cycles
  // earlier. The force is renewed with a constant on every falling edge, because a force that
  // follows an expression is updated a cycle late in one of the simulators.
  logic [1:0] fabric_ready_sample_q = 2'b11;
  logic [1:0] core_ready_sample_q = 2'b11;
  int         fabric_ready_delay = 0;
  int         core_ready_delay = 0;

  always @(posedge core_clk) begin
    fabric_ready_sample_q <= {fabric_ready_sample_q[0], u_cdc.fabric_not_ready_q};
  end

  always @(posedge fabric_clk) begin
    core_ready_sample_q <= {core_ready_sample_q[0], u_cdc.core_not_ready_q};
  end

  always @(negedge core_clk) begin
    if (fabric_ready_delay != 0) begin
      if (fabric_ready_sample_q[fabric_ready_delay - 1]) begin
        force u_cdc.u_fabric_ready_sync.d = 1'b1;
      end else begin
        force u_cdc.u_fabric_ready_sync.d = 1'b0;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (core_ready_delay != 0) begin
      if (core_ready_sample_q[core_ready_delay - 1]) begin
        force u_cdc.u_core_ready_sync.d = 1'b1;
      end else begin
        force u_cdc.u_core_ready_sync.d = 1'b0;
      end
    end
  end

  // A toggle can be made late by one receiving cycle too, as from a synchronizer that resolves
  // late, which is the worst case for the settle windows.
  logic [1:0] request_sample_q = 2'b00;
  logic       snapshot_sample_q = 1'b0;
  bit         toggles_late = 1'b0;

  always @(posedge core_clk) begin
    request_sample_q <= u_cdc.request_toggle_q;
  end

  always @(posedge fabric_clk) begin
    snapshot_sample_q <= u_cdc.snapshot_toggle_q;
  end

  always @(negedge fabric_clk) begin
    if (toggles_late) begin
      if (snapshot_sample_q) begin
        force u_cdc.u_snapshot_sync.d = 1'b1;
      end else begin
        force u_cdc.u_snapshot_sync.d = 1'b0;
      end
    end
  end

  // Skew between the two request bits: one bit reaches its synchronizer one core cycle after the
  // other (1 the start bit, 2 the abort bit). Both are forced from samples, so neither is early
  // against the other by the half cycle between the sample and the force.
  logic [1:0] request_sample_late_q = 2'b00;
  int         request_skew = 0;

  always @(posedge core_clk) begin
    request_sample_late_q <= request_sample_q;
  end

  // One block forces the request synchronizer for both late toggles and skew. With a force in
  // each of two blocks, Verilator drove the second block's value while only the first was on.
  always @(negedge core_clk) begin
    logic [1:0] forced;
    forced = request_sample_q;
    if (request_skew != 0) begin
      forced[request_skew - 1] = request_sample_late_q[request_skew - 1];
    end
    if (toggles_late || request_skew != 0) begin
      case (forced)
        2'b00: force u_cdc.u_request_sync.d = 2'b00;
        2'b01: force u_cdc.u_request_sync.d = 2'b01;
        2'b10: force u_cdc.u_request_sync.d = 2'b10;
        default: force u_cdc.u_request_sync.d = 2'b11;
      endcase
    end
  end

  task automatic skew_requests(input int skew);
    @(posedge fabric_clk);
    request_skew = skew;
    if (skew == 0) begin
      release u_cdc.u_request_sync.d;
    end
  endtask

  task automatic delay_toggles(input bit late);
    @(posedge fabric_clk);
    toggles_late = late;
    if (!late) begin
      release u_cdc.u_request_sync.d;
      release u_cdc.u_snapshot_sync.d;
    end
  endtask

  // Delays in core cycles for the fabric's indication, fabric cycles for the core's
  task automatic delay_readiness(input int fabric_cycles_late, input int core_cycles_late);
    @(posedge core_clk);
    fabric_ready_delay = fabric_cycles_late;
    if (fabric_cycles_late == 0) begin
      release u_cdc.u_fabric_ready_sync.d;
    end
    @(posedge fabric_clk);
    core_ready_delay = core_cycles_late;
    if (core_cycles_late == 0) begin
      release u_cdc.u_core_ready_sync.d;
    end
  endtask

  // The skew that reached the core is measured at the synchronizer outputs, in core cycles from
  // the readiness change to the abort toggle change. It is 2 without a delay.
  int  core_edges = 0;
  int  ready_edge = -1;
  int  abort_edge = -1;
  bit  ready_seen_last;
  bit  abort_seen_last;

  always @(posedge core_clk) begin
    core_edges++;
    if (ready_edge < 0 && u_cdc.fabric_not_ready_sync && !ready_seen_last) begin
      ready_edge = core_edges;
    end
    if (abort_edge < 0 && u_cdc.request_sync[1] != abort_seen_last) begin
      abort_edge = core_edges;
    end
    ready_seen_last = u_cdc.fabric_not_ready_sync;
    abort_seen_last = u_cdc.request_sync[1];
  end

  // Bus master
  // Signals change 100 ps after a rising edge and are sampled at the falling edge. A transfer
  // records its wait states and whether an error had the two-cycle form.
  logic [31:0] last_rdata;
  bit          last_error;
  int          last_waits;
  bit          last_form_ok;
  int          starts_okay = 0;
  int          aborts_okay = 0;

  task automatic bus_address(input bit write, input logic [11:0] addr, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_wait_ready();
    @(negedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    @(posedge fabric_clk);
    #100;
  endtask

  task automatic bus_data_phase();
    int error_cycles = 0;
    last_waits = 0;
    last_form_ok = 1'b1;
    @(negedge fabric_clk);
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error_cycles++;
      end else if (error_cycles != 0) begin
        last_form_ok = 1'b0;
      end else begin
        last_waits++;
      end
      @(negedge fabric_clk);
    end
    last_error = ahb_hresp;
    last_rdata = ahb_hrdata;
    if (last_error != (error_cycles == 1)) begin
      last_form_ok = 1'b0;
    end
    @(posedge fabric_clk);
    #100;
  endtask

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [2:0] size);
    bus_address(write, addr, size);
    bus_wait_ready();
    bus_idle();
    ahb_hwdata = data;
    bus_data_phase();
    if (write && addr == CTRL_ADDR && !last_error) begin
      if (data[0]) begin
        starts_okay++;
      end
      if (data[1]) begin
        aborts_okay++;
      end
    end
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    bus_access(1'b1, addr, data, WORD);
  endtask

  task automatic bus_read(input logic [11:0] addr);
    bus_access(1'b0, addr, 32'h0, WORD);
  endtask

  // Two transfers back to back, the second address phase in the first data phase
  bit          pair_error [2];
  logic [31:0] pair_rdata [2];

  task automatic bus_pair(input bit write0, input logic [11:0] addr0, input logic [31:0] data0,
                          input bit write1, input logic [11:0] addr1, input logic [31:0] data1);
    bus_address(write0, addr0, WORD);
    bus_wait_ready();
    bus_address(write1, addr1, WORD);
    ahb_hwdata = data0;
    @(negedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    pair_error[0] = ahb_hresp;
    pair_rdata[0] = ahb_hrdata;
    @(posedge fabric_clk);
    #100;
    bus_idle();
    ahb_hwdata = data1;
    bus_data_phase();
    pair_error[1] = last_error;
    pair_rdata[1] = last_rdata;
  endtask

  // Helpers
  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
    #100;
  endtask

  task automatic reset_fabric(input int length);
    fabric_rst_raw_n = 1'b0;
    #length;
    fabric_rst_raw_n = 1'b1;
  endtask

  task automatic reset_core(input int length);
    core_rst_raw_n = 1'b0;
    #length;
    core_rst_raw_n = 1'b1;
  endtask

  task automatic reset_both(input int length);
    fabric_rst_raw_n = 1'b0;
    core_rst_raw_n = 1'b0;
    #length;
    fabric_rst_raw_n = 1'b1;
    core_rst_raw_n = 1'b1;
  endtask

  // Poll STATUS until the core is ready and no command is pending
  task automatic wait_quiet(input string what);
    int polls = 0;
    bus_read(STATUS_ADDR);
    while ((last_rdata[5] || last_rdata[4] || last_rdata[3]) && polls < 400) begin
      bus_read(STATUS_ADDR);
      polls++;
    end
    check(!last_rdata[5] && !last_rdata[4] && !last_rdata[3], {what, ": engine quiet"});
  endtask

  task automatic wait_taken(input int takes);
    int cycles = 0;
    while (take_count < takes && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  task automatic wait_model_idle();
    int cycles = 0;
    while (model_phase != IDLE && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  task automatic program_engine(input logic [5:0] rank, input logic [2:0] p_log2, input logic [3:0] n_log2,
                                input logic [15:0] tag);
    bus_write(CONFIG_ADDR, {12'h0, n_log2, 5'h0, p_log2, 2'h0, rank});
    bus_write(TAG_ADDR, {16'h0, tag});
    for (int w = 0; w < 16; w++) begin
      bus_write(PEER_MAP_ADDR + 12'(4 * w), 32'h0302_0100 + 32'h0404_0404 * w);
    end
  endtask

  // A start that must be taken and acknowledged
  task automatic start_round_trip(input string what);
    int takes = take_count;
    int polls = 0;
    bus_write(CTRL_ADDR, START_BIT);
    check(!last_error, {what, ": start accepted"});
    bus_read(STATUS_ADDR);
    while (last_rdata[3] && polls < 200) begin
      bus_read(STATUS_ADDR);
      polls++;
    end
    check(!last_rdata[3] && take_count == takes + 1, {what, ": start taken once"});
  endtask

  // Registers
  task automatic test_registers();
    bus_read(ID_ADDR);
    check(last_rdata == ID_VALUE && !last_error && last_waits == 0, "ID reads with zero wait states");

    bus_write(CONFIG_ADDR, 32'hFFFF_FFFF);
    check(!last_error && last_waits == 0, "CONFIG write with zero wait states");
    bus_read(CONFIG_ADDR);
    check(last_rdata == 32'h000F_073F, "CONFIG keeps only its fields");
    bus_write(TAG_ADDR, 32'hABCD_1234);
    bus_read(TAG_ADDR);
    check(last_rdata == 32'h0000_1234, "TAG keeps 16 bits");

    for (int w = 0; w < 16; w++) begin
      bus_write(PEER_MAP_ADDR + 12'(4 * w), 32'h1000_0001 * (w + 1));
    end
    for (int w = 0; w < 16; w++) begin
      bus_read(PEER_MAP_ADDR + 12'(4 * w));
      check(last_rdata == 32'h1000_0001 * (w + 1), $sformatf("PEER_MAP word %0d reads back", w));
      check(cfg_peer_map[32 * w +: 32] == 32'h1000_0001 * (w + 1), $sformatf("PEER_MAP word %0d drives the core", w));
    end

    bus_read(CTRL_ADDR);
    check(last_rdata == 32'h0 && !last_error, "CTRL reads 0");
    bus_write(12'h034, 32'hFFFF_FFFF);
    check(!last_error, "write to an unmapped offset is accepted");
    bus_read(12'h034);
    check(last_rdata == 32'h0 && !last_error, "unmapped offset 0x034 reads 0");
    bus_read(12'h140);
    check(last_rdata == 32'h0 && !last_error, "unmapped offset 0x140 reads 0");
    bus_read(12'hFFC);
    check(last_rdata == 32'h0 && !last_error, "unmapped offset 0xFFC reads 0");
    bus_write(ID_ADDR, 32'h0);
    bus_read(ID_ADDR);
    check(last_rdata == ID_VALUE, "ID ignores writes");

    // Sizes other than word
    bus_access(1'b0, ID_ADDR, 32'h0, 3'b000);
    check(last_error && last_form_ok && last_waits == 0, "byte read gets a two-cycle error");
    bus_access(1'b1, TAG_ADDR, 32'h0000_5555, 3'b001);
    check(last_error && last_form_ok, "halfword write gets a two-cycle error");
    bus_read(TAG_ADDR);
    check(last_rdata == 32'h0000_1234, "refused write leaves TAG");

    // Back to back
    bus_pair(1'b1, TAG_ADDR, 32'h0000_7777, 1'b0, TAG_ADDR, 32'h0);
    check(!pair_error[0] && !pair_error[1] && pair_rdata[1] == 32'h0000_7777, "read right behind a write sees it");
    bus_pair(1'b1, PEER_MAP_ADDR + 12'h14, 32'h0102_0304, 1'b0, PEER_MAP_ADDR + 12'h14, 32'h0);
    check(pair_rdata[1] == 32'h0102_0304, "PEER_MAP read right behind a write sees it");
    bus_pair(1'b0, ID_ADDR, 32'h0, 1'b0, TAG_ADDR, 32'h0);
    check(pair_rdata[0] == ID_VALUE && pair_rdata[1] == 32'h0000_7777, "back-to-back reads");

    bus_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    bus_read(IRQ_ENABLE_ADDR);
    check(last_rdata == 32'h3, "IRQ_ENABLE keeps two bits");
    bus_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  // Start, done interrupt and abort
  task automatic test_start_done();
    int takes;
    int aborts;
    int polls;

    program_engine(6'd5, 3'd3, 4'd4, 16'h0042);
    bus_write(IRQ_ENABLE_ADDR, 32'h1);
    wait_model_idle();

    takes = take_count;
    model_run_cycles = 300;
    bus_write(CTRL_ADDR, START_BIT);
    check(!last_error && last_waits == 0, "START with a valid configuration has zero wait states");
    bus_read(STATUS_ADDR);
    check(last_rdata[3], "STATUS shows the start pending right after it");
    polls = 0;
    while (last_rdata[2:0] == IDLE && polls < 100) begin
      bus_read(STATUS_ADDR);
      polls++;
    end
    check(last_rdata[2:0] != IDLE && !last_rdata[3], "STATUS shows the running phase");
    check(take_count == takes + 1, "the core took the start once");
    check(cfg_rank == 6'd5 && cfg_p_log2 == 3'd3 && cfg_n_log2 == 4'd4 && cfg_tag == 16'h0042,
          "configuration reaches the core");
    check(irq == 1'b0, "no interrupt while running");

    wait_model_idle();
    fabric_cycles(40);
    check(irq == 1'b1, "done raises the interrupt");
    bus_read(IRQ_STATUS_ADDR);
    check(last_rdata == 32'h1, "IRQ_STATUS shows done");
    bus_read(DONE_COUNT_ADDR);
    check(last_rdata == {16'h0, model_done}, "DONE_COUNT follows the core");
    bus_write(IRQ_STATUS_ADDR, 32'h1);
    fabric_cycles(3);
    bus_read(IRQ_STATUS_ADDR);
    check(last_rdata == 32'h0 && irq == 1'b0, "writing 1 clears done");
    fabric_cycles(60);
    check(irq == 1'b0, "no second done from later snapshots");

    // Error interrupt
    bus_write(IRQ_ENABLE_ADDR, 32'h2);
    model_make_error = 1'b1;
    model_run_cycles = 60;
    start_round_trip("error run");
    wait_model_idle();
    model_make_error = 1'b0;
    fabric_cycles(40);
    bus_read(IRQ_STATUS_ADDR);
    check(last_rdata == 32'h3 && irq == 1'b1, "ERRORS rising raises the error interrupt");
    bus_read(ERRORS_ADDR);
    check(last_rdata == 32'h3, "ERRORS follows the core");
    bus_read(STATUS_ADDR);
    check(last_rdata[6], "STATUS shows the load error");
    bus_write(IRQ_STATUS_ADDR, 32'h3);
    bus_write(IRQ_ENABLE_ADDR, 32'h0);

    // Abort
    aborts = abort_count;
    model_hold = 1'b1;
    start_round_trip("run to abort");
    bus_write(CTRL_ADDR, ABORT_BIT);
    check(!last_error, "ABORT accepted");
    fabric_cycles(20);
    check(abort_count == aborts + 1 && model_phase == IDLE, "ABORT reaches the core once");
    bus_read(STATUS_ADDR);
    check(!last_rdata[4], "abort no longer pending");

    // Two aborts close together both arrive
    aborts = abort_count;
    bus_write(CTRL_ADDR, ABORT_BIT);
    bus_write(CTRL_ADDR, ABORT_BIT);
    fabric_cycles(30);
    check(abort_count == aborts + 2, "a second ABORT while the first is unanswered is sent again");
    model_hold = 1'b0;
    model_run_cycles = 60;
  endtask

  // Errors right after each start of a series, the error bit cleared before every START, so
  // ERRORS and the load error read 0 for a single core cycle between two runs
  task automatic test_error_series();
    wait_model_idle();
    program_engine(6'd1, 3'd1, 4'd1, 16'h0900);
    bus_write(IRQ_STATUS_ADDR, 32'h3);
    bus_write(IRQ_ENABLE_ADDR, 32'h2);
    model_make_error = 1'b1;
    model_error_cycle = 0;
    model_run_cycles = 40;
    for (int i = 0; i < 6; i++) begin
      start_round_trip($sformatf("error series run %0d", i + 1));
      wait_model_idle();
      fabric_cycles(40);
      bus_read(IRQ_STATUS_ADDR);
      check(last_rdata[1] && irq == 1'b1, $sformatf("error series run %0d raises the error interrupt", i + 1));
      bus_write(IRQ_STATUS_ADDR, 32'h2);
      fabric_cycles(2);
      check(irq == 1'b0, $sformatf("error series run %0d: writing 2 clears the interrupt", i + 1));
    end

    // The start of a clean run clears ERRORS and the load error, which is no error
    model_make_error = 1'b0;
    start_round_trip("clean run after the series");
    wait_model_idle();
    fabric_cycles(40);
    bus_read(IRQ_STATUS_ADDR);
    check(!last_rdata[1] && irq == 1'b0, "clearing ERRORS and the load error raises no error interrupt");
    model_error_cycle = 8;
    model_run_cycles = 60;
    bus_write(IRQ_STATUS_ADDR, 32'h3);
    bus_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  // Refused writes
  task automatic test_refusals();
    int takes;

    wait_model_idle();
    bus_write(CONFIG_ADDR, {12'h0, 4'd4, 5'h0, 3'd0, 2'h0, 6'd0});
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok, "START with log2 P = 0 is refused");
    bus_write(CONFIG_ADDR, {12'h0, 4'd8, 5'h0, 3'd7, 2'h0, 6'd0});
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok, "START with log2 P = 7 is refused");
    bus_write(CONFIG_ADDR, {12'h0, 4'd2, 5'h0, 3'd3, 2'h0, 6'd0});
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok, "START with log2 N below log2 P is refused");
    bus_write(CONFIG_ADDR, {12'h0, 4'd11, 5'h0, 3'd3, 2'h0, 6'd0});
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok, "START with log2 N = 11 is refused");
    bus_write(CONFIG_ADDR, {12'h0, 4'd4, 5'h0, 3'd3, 2'h0, 6'd8});
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok, "START with rank >= P is refused");
    bus_write(CTRL_ADDR, 32'h0);
    check(!last_error, "CTRL write of 0 with a bad configuration is accepted");
    check(take_count == starts_okay, $sformatf("no refused start reached the core (%0d taken, %0d accepted)", take_count, starts_okay));

    // Start pending behind a running collective
    bus_write(CONFIG_ADDR, {12'h0, 4'd10, 5'h0, 3'd6, 2'h0, 6'd63});
    model_hold = 1'b1;
    start_round_trip("first of two");
    takes = take_count;
    bus_write(CTRL_ADDR, START_BIT);
    check(!last_error, "second START waits behind the running collective");
    bus_read(STATUS_ADDR);
    check(last_rdata[3], "second START pending");
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok && last_waits == 1, "START while a start is pending is refused");
    bus_write(CONFIG_ADDR, 32'h0);
    check(last_error && last_form_ok && last_waits == 0, "CONFIG write while a start is pending is refused");
    bus_write(TAG_ADDR, 32'h0);
    check(last_error && last_form_ok, "TAG write while a start is pending is refused");
    bus_write(PEER_MAP_ADDR + 12'h3C, 32'h0);
    check(last_error && last_form_ok, "PEER_MAP write while a start is pending is refused");
    bus_read(CONFIG_ADDR);
    check(last_rdata == {12'h0, 4'd10, 5'h0, 3'd6, 2'h0, 6'd63}, "configuration held while pending");
    bus_write(IRQ_ENABLE_ADDR, 32'h0);
    check(!last_error, "IRQ_ENABLE is writable while a start is pending");

    // The abort ends the first run, and the waiting start follows
    bus_write(CTRL_ADDR, ABORT_BIT);
    check(!last_error, "ABORT while a start is pending is accepted");
    fabric_cycles(30);
    check(take_count == takes + 1, "the waiting start is taken after the abort");
    bus_write(CTRL_ADDR, ABORT_BIT);
    fabric_cycles(30);
    model_hold = 1'b0;

    // A setup write right behind a START
    wait_quiet("before back-to-back start");
    bus_write(CONFIG_ADDR, {12'h0, 4'd4, 5'h0, 3'd2, 2'h0, 6'd1});
    bus_pair(1'b1, CTRL_ADDR, START_BIT, 1'b1, TAG_ADDR, 32'h0000_0099);
    check(!pair_error[0] && pair_error[1], "TAG write right behind a START is refused");
    starts_okay++;
    wait_quiet("after back-to-back start");
    wait_model_idle();
    bus_pair(1'b1, CONFIG_ADDR, {12'h0, 4'd5, 5'h0, 3'd2, 2'h0, 6'd3}, 1'b1, CTRL_ADDR, START_BIT);
    wait_quiet("after back-to-back config");
    bus_read(CONFIG_ADDR);
    check(last_rdata == {12'h0, 4'd5, 5'h0, 3'd2, 2'h0, 6'd3}, "START right behind a CONFIG write");
    if (!pair_error[1]) begin
      starts_okay++;
    end
    wait_model_idle();
    wait_quiet("before an invalid configuration right ahead of a START");
    bus_pair(1'b1, CONFIG_ADDR, {12'h0, 4'd1, 5'h0, 3'd2, 2'h0, 6'd0}, 1'b1, CTRL_ADDR, START_BIT);
    check(!pair_error[0] && pair_error[1], "START right behind an invalid CONFIG write is refused");
    bus_write(CONFIG_ADDR, {12'h0, 4'd5, 5'h0, 3'd2, 2'h0, 6'd3});
  endtask

  // Command order with the request bits skewed
  // START and ABORT in one write in IDLE, then ABORT, ABORT and START behind a running
  // collective. In both, every ABORT acts before the START is taken and the START's run completes.
  task automatic test_command_order(input int skew);
    string tag = $sformatf("request skew %0d", skew);
    int takes;
    int aborts;
    int done;
    int loads;

    wait_model_idle();
    program_engine(6'd1, 3'd2, 4'd6, 16'h0900);
    wait_quiet({tag, ", setup"});
    skew_requests(skew);
    model_hold = 1'b0;
    model_run_cycles = 80;

    takes = take_count;
    aborts = abort_count;
    done = model_done;
    loads = load_count;
    bus_write(CTRL_ADDR, START_BIT | ABORT_BIT);
    check(!last_error, {tag, ": CTRL = 3 in IDLE accepted"});
    wait_taken(takes + 1);
    wait_model_idle();
    check(load_count - loads == model_run_cycles / 4 + 1,
          $sformatf("%s: CTRL = 3 gives LOAD for %0d cycles, expected %0d", tag, load_count - loads,
                    model_run_cycles / 4 + 1));
    check(abort_count == aborts + 1 && take_count == takes + 1 && model_done == done + 1,
          $sformatf("%s: CTRL = 3 aborts %0d, takes %0d, done %0d, expected 1, 1, 1", tag, abort_count - aborts,
                    take_count - takes, model_done - done));
    wait_quiet({tag, ", after CTRL = 3"});

    model_run_cycles = 300;
    for (int gap = 0; gap < 3; gap++) begin
      start_round_trip($sformatf("%s, gap %0d, run to abort", tag, gap));
      repeat ($urandom_range(5, 150)) @(posedge core_clk);
      check(model_phase != IDLE, $sformatf("%s, gap %0d: running before the aborts", tag, gap));
      takes = take_count;
      aborts = abort_count;
      done = model_done;
      bus_pair(1'b1, CTRL_ADDR, ABORT_BIT, 1'b1, CTRL_ADDR, ABORT_BIT);
      aborts_okay += int'(!pair_error[0]) + int'(!pair_error[1]);
      fabric_cycles(gap);
      bus_write(CTRL_ADDR, START_BIT);
      check(!pair_error[0] && !pair_error[1] && !last_error, $sformatf("%s, gap %0d: all three writes OKAY", tag, gap));
      wait_taken(takes + 1);
      fabric_cycles(20);
      wait_model_idle();
      check(abort_count == aborts + 2 && take_count == takes + 1 && model_done == done + 1,
            $sformatf("%s, gap %0d: aborts %0d, takes %0d, done %0d, expected 2, 1, 1", tag, gap,
                      abort_count - aborts, take_count - takes, model_done - done));
      wait_quiet($sformatf("%s, gap %0d, after", tag, gap));
    end

    skew_requests(0);
    model_run_cycles = 60;
  endtask

  // Case 1: own reset with the other side's toggle at 1 or 0
  task automatic test_own_reset_toggles(input int starts);
    int takes;
    int rises;
    int aborts;
    string tag = $sformatf("%0d earlier starts", starts);

    reset_fabric(RESET_MIN);
    fabric_cycles(2);
    program_engine(6'd2, 3'd2, 4'd3, 16'h0100);
    wait_quiet({tag, ", after fabric reset"});
    for (int i = 0; i < starts; i++) begin
      start_round_trip(tag);
      wait_model_idle();
    end
    check(u_cdc.request_toggle_q[0] == starts[0], {tag, ": fabric start toggle has the parity of the starts"});

    // Core reset alone
    takes = take_count;
    rises = start_req_rises;
    aborts = abort_count;
    #($urandom_range(0, 2000));
    reset_core(RESET_MIN);
    fabric_cycles(100);
    check(take_count == takes && start_req_rises == rises && abort_count == aborts,
          {tag, ": core reset alone gives no false start or abort"});
    check(model_phase == IDLE, {tag, ": core idle after its reset"});
    wait_quiet({tag, ", after core reset"});
    bus_read(STATUS_ADDR);
    check(!last_rdata[7], {tag, ": no command lost when none was pending"});
    start_round_trip({tag, ", start after core reset"});
    wait_model_idle();

    // Fabric reset alone, the core's acknowledge toggle at the same parity
    takes = take_count;
    rises = start_req_rises;
    #($urandom_range(0, 2000));
    reset_fabric(RESET_MIN);
    fabric_cycles(100);
    check(take_count == takes && start_req_rises == rises && abort_count == aborts,
          {tag, ": fabric reset alone gives no false start or abort"});
    bus_read(STATUS_ADDR);
    check(last_rdata[7:3] == 5'b0, {tag, ": nothing pending or lost after fabric reset"});
  endtask

  // Case 1, reverse: fabric reset alone while the snapshot toggle is at 1 or 0
  task automatic test_fabric_reset_snapshot(input bit parity);
    string tag = $sformatf("snapshot toggle at %0d", parity);
    int takes = take_count;
    int aborts = abort_count;
    int polls = 0;

    wait_model_idle();
    program_engine(6'd0, 3'd1, 4'd1, 16'h0200);
    wait_quiet({tag, ", setup"});
    start_round_trip({tag, ", one run for a nonzero DONE_COUNT"});
    wait_model_idle();
    fabric_cycles(30);
    bus_write(IRQ_STATUS_ADDR, 32'h3);
    while (u_cdc.snapshot_toggle_q != parity) begin
      @(posedge core_clk);
    end
    reset_fabric(RESET_MIN);
    bus_read(ID_ADDR);
    bus_write(IRQ_ENABLE_ADDR, 32'h3);
    fabric_cycles(200);
    bus_read(IRQ_STATUS_ADDR);
    check(last_rdata == 32'h0 && irq == 1'b0, {tag, ": no done interrupt from the first snapshot"});
    bus_read(DONE_COUNT_ADDR);
    check(last_rdata == {16'h0, model_done} && model_done != 0, {tag, ": DONE_COUNT kept by the core"});
    check(take_count == takes + 1 && abort_count == aborts, {tag, ": core undisturbed"});

    // Core reset alone drops DONE_COUNT to 0, which is not a done either
    reset_core(RESET_MIN);
    wait_quiet({tag, ", after core reset"});
    fabric_cycles(60);
    bus_read(DONE_COUNT_ADDR);
    check(last_rdata == 32'h0, {tag, ": DONE_COUNT restarts with the core"});
    bus_read(IRQ_STATUS_ADDR);
    check(last_rdata == 32'h0 && irq == 1'b0, {tag, ": no interrupt from the core reset"});
    bus_write(IRQ_ENABLE_ADDR, 32'h0);
    program_engine(6'd0, 3'd1, 4'd1, 16'h0200);
  endtask

  // Case 2: fabric reset during a run, abort toggle at 1, readiness arriving late
  task automatic test_abort_toggle_reset(input int delay);
    string tag = $sformatf("readiness %0d cycles late", delay);
    int aborts;
    int takes;

    wait_model_idle();
    reset_fabric(RESET_MIN);
    program_engine(6'd1, 3'd1, 4'd2, 16'h0300);
    wait_quiet({tag, ", setup"});
    model_hold = 1'b1;
    start_round_trip({tag, ", first run"});
    bus_write(CTRL_ADDR, ABORT_BIT);
    fabric_cycles(20);
    start_round_trip({tag, ", run that the reset must leave alone"});
    fabric_cycles(5);
    check(u_cdc.request_toggle_q[1] == 1'b1, {tag, ": abort toggle at 1"});
    check(model_phase != IDLE, {tag, ": collective running"});

    aborts = abort_count;
    takes = take_count;
    delay_readiness(delay, 0);
    #($urandom_range(0, 2000));
    ready_edge = -1;
    abort_edge = -1;
    reset_fabric(RESET_MIN);
    fabric_cycles(100);
    delay_readiness(0, 0);
    check(abort_edge - ready_edge == 2 - delay, $sformatf("%s: toggle arrives %0d cycles after readiness",
                                                          tag, abort_edge - ready_edge));
    check(abort_count == aborts, {tag, ": no abort seen"});
    check(take_count == takes && model_phase != IDLE, {tag, ": collective still running"});
    bus_read(STATUS_ADDR);
    check(last_rdata[2:0] == REDUCE_SCATTER && !last_rdata[5], {tag, ": STATUS shows the run after the fabric reset"});

    bus_write(CTRL_ADDR, ABORT_BIT);
    fabric_cycles(20);
    check(abort_count == aborts + 1 && model_phase == IDLE, {tag, ": ABORT after the fabric reset works"});
    model_hold = 1'b0;
  endtask

  // Case 3: commands and core reset
  task automatic test_core_reset_commands();
    int takes;
    int polls = 0;

    wait_model_idle();
    program_engine(6'd3, 3'd2, 4'd2, 16'h0400);
    core_rst_raw_n = 1'b0;
    bus_read(STATUS_ADDR);
    while (!last_rdata[5] && polls < 20) begin
      bus_read(STATUS_ADDR);
      polls++;
    end
    check(last_rdata[5], "STATUS shows the core in reset");
    bus_write(CTRL_ADDR, START_BIT);
    check(last_error && last_form_ok, "START while the core is in reset is refused");
    bus_write(CTRL_ADDR, ABORT_BIT);
    check(last_error && last_form_ok, "ABORT while the core is in reset is refused");
    bus_write(TAG_ADDR, 32'h0000_0401);
    check(!last_error, "setup writes go on during a core reset");
    core_rst_raw_n = 1'b1;
    bus_read(STATUS_ADDR);
    check(!last_error && last_waits == 0, "STATUS read in the first cycle after a core reset");
    wait_quiet("after long core reset");

    // A pending start cancelled by a core reset
    model_hold = 1'b1;
    start_round_trip("run ahead of a pending start");
    takes = take_count;
    bus_write(CTRL_ADDR, START_BIT);
    bus_read(STATUS_ADDR);
    check(last_rdata[3], "start pending behind the run");
    reset_core(RESET_MIN);
    model_hold = 1'b0;
    wait_quiet("after core reset with a pending start");
    bus_read(STATUS_ADDR);
    check(last_rdata[7] && !last_rdata[3], "STATUS shows the command lost");
    fabric_cycles(100);
    check(take_count == takes, "the lost start never reaches the core");
    start_round_trip("start after a lost one");
    bus_read(STATUS_ADDR);
    check(!last_rdata[7], "an accepted START clears command lost");
    wait_model_idle();
  endtask

  // STATUS read in every fabric cycle across a core reset: a read that shows the core in reset
  // carries no phase, load error or round code
  task automatic test_status_stream_reset();
    logic [31:0] running;
    bit          ready;
    int          in_reset;
    int          reads = 40;

    wait_model_idle();
    program_engine(6'd1, 3'd2, 4'd3, 16'h0A00);
    wait_quiet("before the STATUS stream");
    model_hold = 1'b1;
    model_make_error = 1'b1;
    start_round_trip("run under the STATUS stream");
    fabric_cycles(30);
    running = '0;
    in_reset = 0;
    bus_address(1'b0, STATUS_ADDR, WORD);
    bus_wait_ready();
    fork
      for (int i = 0; i < reads; i++) begin
        if (i == reads - 1) begin
          bus_idle();
        end
        @(negedge fabric_clk);
        ready = ahb_hreadyout;
        last_rdata = ahb_hrdata;
        @(posedge fabric_clk);
        #100;
        check(ready && !ahb_hresp, $sformatf("STATUS read %0d of the stream has no wait state", i));
        if (last_rdata[5]) begin
          if (in_reset == 0) begin
            check(running[2:0] == REDUCE_SCATTER && running[6] && running[15:8] != 8'h0,
                  $sformatf("STATUS %08h before the core reset shows the run", running));
          end
          check((last_rdata & 32'hFF47) == 32'h0,
                $sformatf("STATUS %08h, read %0d in core reset, has no snapshot field", last_rdata, in_reset + 1));
          in_reset++;
        end else if (in_reset == 0) begin
          running = last_rdata;
        end
      end
      begin
        fabric_cycles($urandom_range(4, 14));
        #($urandom_range(0, 1999));
        core_rst_raw_n = 1'b0;
      end
    join
    check(in_reset > 0, "the STATUS stream sees the core reset");
    core_rst_raw_n = 1'b1;
    model_hold = 1'b0;
    model_make_error = 1'b0;
    wait_quiet("after the STATUS stream");
  endtask

  // Case 4: an access waiting through a fabric reset
  task automatic test_access_after_reset();
    wait_model_idle();
    fork
      reset_fabric(RESET_MIN);
      begin
        #300;
        bus_read(ID_ADDR);
      end
    join
    check(last_rdata == ID_VALUE && !last_error && last_waits == 0, "read held through a fabric reset completes");
    fork
      reset_both(RESET_MIN);
      begin
        #700;
        bus_write(TAG_ADDR, 32'h0000_0555);
        bus_read(TAG_ADDR);
      end
    join
    check(last_rdata == 32'h0000_0555, "write held through both resets completes");
    program_engine(6'd0, 3'd1, 4'd3, 16'h0500);
    wait_quiet("after both resets");
    start_round_trip("after both resets");
    wait_model_idle();
  endtask

  // Case 4: each reset in each cycle of a start's transfer
  // Kind 0 is the core reset, 1 the fabric reset, 2 both. The reset is asserted a growing
  // number of 229 ps steps after the START address phase begins, from before the toggle
  // leaves the fabric to after the acknowledge is back. A readiness indication can be made to
  // arrive late, as from a synchronizer that resolves a cycle late.
  task automatic test_reset_in_transfer(input int kind, input int offset, input int fabric_late,
                                        input int core_late);
    string tag = $sformatf("reset kind %0d at %0d ps, readiness late %0d/%0d", kind, offset, fabric_late, core_late);
    int takes;
    int aborts;
    int rises;
    bit taken;
    bit refused;

    wait_model_idle();
    bus_write(CONFIG_ADDR, {12'h0, 4'd2, 5'h0, 3'd2, 2'h0, 6'd1});
    wait_quiet({tag, ", before"});
    delay_readiness(fabric_late, core_late);
    delay_toggles(fabric_late != 0 || core_late != 0);
    model_hold = 1'b1;
    takes = take_count;
    aborts = abort_count;
    fork
      bus_write(CTRL_ADDR, START_BIT);
      begin
        #(offset);
        if (kind == 0) begin
          reset_core(RESET_MIN);
        end else if (kind == 1) begin
          reset_fabric(RESET_MIN);
        end else begin
          reset_both(RESET_MIN);
        end
      end
    join
    refused = last_error;
    taken = (take_count != takes);
    rises = start_req_rises;
    fabric_cycles(60);
    delay_readiness(0, 0);
    delay_toggles(1'b0);
    check(start_req_rises == rises && take_count == takes + int'(taken), {tag, ": no start after the reset"});
    check(abort_count == aborts, {tag, ": no abort"});
    check(!(refused && taken), {tag, ": a refused start is not taken"});
    bus_read(STATUS_ADDR);
    if (kind == 0) begin
      check(!last_rdata[3] && (taken || refused || last_rdata[7]), {tag, ": start either taken or reported lost"});
    end else begin
      check(last_rdata[7:3] == 5'b0, {tag, ": nothing pending or lost"});
    end
    if (kind == 1) begin
      check(!taken || model_phase != IDLE, {tag, ": a taken start keeps running"});
    end
    model_hold = 1'b0;
    if (model_phase != IDLE) begin
      bus_write(CTRL_ADDR, ABORT_BIT);
      fabric_cycles(20);
      check(model_phase == IDLE, {tag, ": abort ends the run"});
    end
  endtask

  // A start waiting in the core is dropped by a fabric reset
  task automatic test_fabric_reset_waiting_start();
    int takes;

    wait_model_idle();
    program_engine(6'd2, 3'd2, 4'd2, 16'h0800);
    wait_quiet("before a waiting start");
    model_hold = 1'b1;
    start_round_trip("run ahead of a waiting start");
    takes = take_count;
    bus_write(CTRL_ADDR, START_BIT);
    fabric_cycles(20);
    check(start_req == 1'b1, "the second start waits in the core");
    reset_fabric(RESET_MIN);
    fabric_cycles(20);
    check(start_req == 1'b0, "a fabric reset drops the waiting start");
    model_hold = 1'b0;
    bus_write(CTRL_ADDR, ABORT_BIT);
    check(!last_error, "ABORT with the configuration cleared is accepted");
    fabric_cycles(60);
    check(take_count == takes && model_phase == IDLE, "the dropped start is never taken");
  endtask

  // Case 4: minimum resets from a random state in the middle of traffic
  bit traffic_stop = 1'b0;

  task automatic random_traffic();
    int pick;
    while (!traffic_stop) begin
      pick = $urandom_range(0, 11);
      case (pick)
        0: bus_write(CTRL_ADDR, START_BIT);
        1: bus_write(CTRL_ADDR, ABORT_BIT);
        2: bus_write(CONFIG_ADDR, {12'h0, 4'($urandom_range(1, 10)), 5'h0, 3'($urandom_range(1, 3)), 2'h0, 6'($urandom_range(0, 1))});
        3: bus_write(TAG_ADDR, $urandom);
        4: bus_write(PEER_MAP_ADDR + 12'(4 * $urandom_range(0, 15)), $urandom);
        5: bus_read(STATUS_ADDR);
        6: bus_read(12'(4 * $urandom_range(0, 12)));
        7: bus_write(IRQ_ENABLE_ADDR, $urandom);
        8: bus_write(IRQ_STATUS_ADDR, 32'h3);
        9: model_hold = $urandom_range(0, 1) == 1;
        10: model_run_cycles = $urandom_range(10, 80);
        default: fabric_cycles($urandom_range(1, 10));
      endcase
    end
  endtask

  task automatic test_random_resets(input int rounds);
    int kind;
    int rises;
    int takes;
    int aborts;
    for (int round = 0; round < rounds; round++) begin
      kind = $urandom_range(0, 2);
      traffic_stop = 1'b0;
      fork
        random_traffic();
        begin
          #($urandom_range(20000, 400000));
          if (kind == 0) begin
            reset_core(RESET_MIN);
          end else if (kind == 1) begin
            reset_fabric(RESET_MIN);
          end else begin
            reset_both(RESET_MIN);
          end
          #($urandom_range(0, 20000));
          traffic_stop = 1'b1;
        end
      join
      model_hold = 1'b0;
      model_run_cycles = 60;
      bus_write(IRQ_ENABLE_ADDR, 32'h0);
      wait_quiet($sformatf("random round %0d kind %0d", round, kind));
      if (model_phase != IDLE) begin
        bus_write(CTRL_ADDR, ABORT_BIT);
      end
      wait_model_idle();
      fabric_cycles(20);
      rises = start_req_rises;
      takes = take_count;
      aborts = abort_count;
      fabric_cycles(100);
      check(start_req_rises == rises && take_count == takes && abort_count == aborts,
            $sformatf("random round %0d: quiet when nothing is asked", round));
      check(take_count <= starts_okay && abort_count <= aborts_okay,
            $sformatf("random round %0d: no more takes or aborts than accepted commands", round));
      program_engine(6'd0, 3'd1, 4'd1, 16'h0700);
      start_round_trip($sformatf("random round %0d: start after the resets", round));
      wait_model_idle();
    end
  endtask

  // Sequence
  initial begin
    #(RESET_MIN);
    fabric_rst_raw_n = 1'b1;
    core_rst_raw_n = 1'b1;
    fabric_cycles(2);
    counting = 1'b1;
    wait_quiet("power-up");

    test_registers();
    test_start_done();
    test_error_series();
    test_refusals();
    test_command_order(0);
    test_command_order(1);
    test_command_order(2);
    test_own_reset_toggles(1);
    test_own_reset_toggles(2);
    test_fabric_reset_snapshot(1'b1);
    test_fabric_reset_snapshot(1'b0);
    test_abort_toggle_reset(0);
    test_abort_toggle_reset(1);
    test_abort_toggle_reset(2);
    test_core_reset_commands();
    test_status_stream_reset();
    test_access_after_reset();
    test_fabric_reset_waiting_start();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 26000; offset += 229) begin
        test_reset_in_transfer(kind, offset, 0, 0);
        test_reset_in_transfer(kind, offset, (kind == 0) ? 0 : 2, (kind == 1) ? 0 : 1);
      end
    end
    test_random_resets(24);

    check(cfg_unstable == 0, "configuration stable at every take");
    check(snapshot_unstable == 0, "status word stable at every capture");
    check(reset_port_faults == 0, "hreadyout, hresp and irq low in every reset cycle");
    check(unknown_outputs == 0, "no unknown output outside reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit testbench failed");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "unit testbench timed out");
  end

endmodule
