// Crossing between the host registers (fabric_clk) and the core (core_clk).
// Start and abort travel to the core as toggles and return as acknowledge toggles, and the core
// sends its status word back in a continuous snapshot loop, holding each snapshot until the
// fabric acknowledges it. Each side tells the other when it is not ready (in reset or settling
// after it), and while either side is not ready a receiver copies incoming toggles instead of acting.
// Each snapshot also carries a flag for the error events since the one before.
module are_cdc #(
  parameter int STATUS_W = 108
) (
  input  logic                fabric_clk,
  input  logic                fabric_rst_n,
  input  logic                start_cmd,
  input  logic                abort_cmd,
  output logic                start_pending,
  output logic                abort_pending,
  output logic                core_not_ready,
  output logic                cmd_lost,
  output logic [STATUS_W-1:0] status_fabric,
  output logic                error_fabric,
  output logic                status_valid,
  output logic                status_update,

  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic                start_req,
  input  logic                start_take,
  output logic                abort_req,
  input  logic [STATUS_W-1:0] status_core,
  input  logic                error_core
);

  localparam int START = 0;
  localparam int ABORT = 1;

  // Toggles get two more stages than the readiness indications, so a toggle that a reset
  // changed always arrives after the indication that explains it, even when the readiness
  // synchronizer resolves late.
  localparam int READY_STAGES = 2;
  localparam int TOGGLE_STAGES = READY_STAGES + 2;

  // The settle windows cover toggles that the other side sent before it saw this side's reset.
  // The core needs the longer one in its own cycles because the fabric takes up to three of
  // its slow cycles to see a core reset.
  localparam int FABRIC_SETTLE = 4;
  localparam int CORE_SETTLE = 8;

  // Fabric readiness
  logic [2:0] fabric_settle_q;
  logic       fabric_not_ready_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_settle_q <= '0;
      fabric_not_ready_q <= 1'b1;
    end else if (fabric_not_ready_q) begin
      fabric_settle_q <= fabric_settle_q + 3'd1;
      fabric_not_ready_q <= (fabric_settle_q != 3'(FABRIC_SETTLE - 1));
    end
  end

  // Core readiness
  logic [3:0] core_settle_q;
  logic       core_not_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle_q <= '0;
      core_not_ready_q <= 1'b1;
    end else if (core_not_ready_q) begin
      core_settle_q <= core_settle_q + 4'd1;
      core_not_ready_q <= (core_settle_q != 4'(CORE_SETTLE - 1));
    end
  end

  // Fabric to core synchronizers
  logic       fabric_not_ready_sync;
  logic [1:0] request_toggle_q;
  logic [1:0] request_sync;
  logic       snapshot_ack_q;
  logic       snapshot_ack_sync;

  are_sync #(
    .WIDTH(1),
    .STAGES(READY_STAGES)
  ) u_fabric_ready_sync (
    .clk(core_clk),
    .d(fabric_not_ready_q),
    .q(fabric_not_ready_sync)
  );

  are_sync #(
    .WIDTH(2),
    .STAGES(TOGGLE_STAGES)
  ) u_request_sync (
    .clk(core_clk),
    .d(request_toggle_q),
    .q(request_sync)
  );

  are_sync #(
    .WIDTH(1),
    .STAGES(TOGGLE_STAGES)
  ) u_snapshot_ack_sync (
    .clk(core_clk),
    .d(snapshot_ack_q),
    .q(snapshot_ack_sync)
  );

  // Core to fabric synchronizers
  logic       core_not_ready_sync;
  logic [1:0] request_ack_q;
  logic [1:0] request_ack_sync;
  logic       snapshot_toggle_q;
  logic       snapshot_sync;

  are_sync #(
    .WIDTH(1),
    .STAGES(READY_STAGES)
  ) u_core_ready_sync (
    .clk(fabric_clk),
    .d(core_not_ready_q),
    .q(core_not_ready_sync)
  );

  are_sync #(
    .WIDTH(2),
    .STAGES(TOGGLE_STAGES)
  ) u_request_ack_sync (
    .clk(fabric_clk),
    .d(request_ack_q),
    .q(request_ack_sync)
  );

  are_sync #(
    .WIDTH(1),
    .STAGES(TOGGLE_STAGES)
  ) u_snapshot_sync (
    .clk(fabric_clk),
    .d(snapshot_toggle_q),
    .q(snapshot_sync)
  );

  // Toggle edges
  // The seen copies follow their synchronizer every cycle, in reset too, so they need no reset
  // value. An edge counts only while both sides are ready.
  logic [1:0] request_ack_seen_q;
  logic       snapshot_seen_q;
  logic [1:0] request_seen_q;
  logic       snapshot_ack_seen_q;

  always_ff @(posedge fabric_clk) begin
    request_ack_seen_q <= request_ack_sync;
    snapshot_seen_q <= snapshot_sync;
  end

  always_ff @(posedge core_clk) begin
    request_seen_q <= request_sync;
    snapshot_ack_seen_q <= snapshot_ack_sync;
  end

  logic       fabric_active;
  logic       core_active;
  logic [1:0] request_ack_event;
  logic       snapshot_event;
  logic [1:0] request_event;
  logic       snapshot_ack_event;

  assign fabric_active = !fabric_not_ready_q && !core_not_ready_sync;
  assign core_active = !core_not_ready_q && !fabric_not_ready_sync;

  assign request_ack_event = {2{fabric_active}} & (request_ack_sync ^ request_ack_seen_q);
  assign snapshot_event = fabric_active && (snapshot_sync != snapshot_seen_q);
  assign request_event = {2{core_active}} & (request_sync ^ request_seen_q);
  assign snapshot_ack_event = core_active && (snapshot_ack_sync != snapshot_ack_seen_q);

  // Fabric requests
  // Commands reach the core in the order written. A start waits until every abort written before
  // it, or with it, is acknowledged, and an abort written behind a waiting start waits in
  // abort_behind_q until the cycle after the start's toggle. The two bits then never move in one
  // fabric cycle, so the skew between their synchronizers cannot reorder them.
  // A command accepted during the fabric's own settle window waits here until the core can
  // see the toggle. A command that comes while the toggle is still unanswered is sent again
  // after the acknowledge. A core reset cancels whatever is still unanswered.
  logic [1:0] request_cmd;
  logic [1:0] request_pending_q;
  logic [1:0] request_sent_q;
  logic [1:0] request_again_q;
  logic [1:0] request_hold;
  logic       start_waiting;
  logic       abort_behind_q;
  logic       cmd_lost_q;

  assign start_waiting = request_pending_q[START] && !request_sent_q[START];
  assign request_cmd[START] = start_cmd;
  assign request_cmd[ABORT] = (abort_cmd || abort_behind_q) && !start_waiting;
  assign request_hold[START] = request_pending_q[ABORT] || request_cmd[ABORT];
  assign request_hold[ABORT] = 1'b0;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_pending_q <= '0;
      request_sent_q <= '0;
      request_again_q <= '0;
      request_toggle_q <= '0;
      abort_behind_q <= 1'b0;
      cmd_lost_q <= 1'b0;
    end else begin
      cmd_lost_q <= core_not_ready_sync && ((|request_pending_q) || (|request_cmd) || abort_cmd || abort_behind_q);
      abort_behind_q <= !core_not_ready_sync && start_waiting && (abort_cmd || abort_behind_q);
      for (int i = 0; i < 2; i++) begin
        if (core_not_ready_sync) begin
          request_pending_q[i] <= 1'b0;
          request_sent_q[i] <= 1'b0;
          request_again_q[i] <= 1'b0;
        end else if (request_sent_q[i]) begin
          if (request_ack_event[i]) begin
            request_pending_q[i] <= request_again_q[i] || request_cmd[i];
            request_sent_q[i] <= 1'b0;
            request_again_q[i] <= 1'b0;
          end else if (request_cmd[i]) begin
            request_again_q[i] <= 1'b1;
          end
        end else if (request_pending_q[i] || request_cmd[i]) begin
          request_pending_q[i] <= 1'b1;
          if (!fabric_not_ready_q && !request_hold[i]) begin
            request_toggle_q[i] <= !request_toggle_q[i];
            request_sent_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign start_pending = request_pending_q[START];
  assign abort_pending = request_pending_q[ABORT] || abort_behind_q;
  assign core_not_ready = core_not_ready_sync;
  assign cmd_lost = cmd_lost_q;

  // Core requests
  // A waiting start is dropped when the fabric resets, because the configuration it would
  // capture is being cleared.
  logic start_req_q;
  logic abort_req_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_req_q <= 1'b0;
      abort_req_q <= 1'b0;
      request_ack_q <= '0;
    end else begin
      abort_req_q <= request_event[ABORT];
      if (request_event[ABORT]) begin
        request_ack_q[ABORT] <= !request_ack_q[ABORT];
      end

      if (start_req_q && start_take) begin
        start_req_q <= 1'b0;
        request_ack_q[START] <= !request_ack_q[START];
      end else if (fabric_not_ready_sync) begin
        start_req_q <= 1'b0;
      end else if (request_event[START]) begin
        start_req_q <= 1'b1;
      end
    end
  end

  assign start_req = start_req_q;
  assign abort_req = abort_req_q;

  // Status snapshot, core side
  // The held word only changes together with the toggle, after the previous one was
  // acknowledged. When the fabric is not ready the wait is dropped and a new snapshot goes out
  // once it is back. The decision is registered before it loads the word, because it fans out
  // to every bit of it.
  logic [STATUS_W-1:0] status_hold_q;
  logic                snapshot_wait_q;
  logic                snapshot_send;
  logic                snapshot_load_q;

  assign snapshot_send = core_active && (!snapshot_wait_q || snapshot_ack_event);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_toggle_q <= 1'b0;
      snapshot_wait_q <= 1'b0;
      snapshot_load_q <= 1'b0;
    end else begin
      snapshot_load_q <= snapshot_send;
      if (snapshot_load_q) begin
        snapshot_toggle_q <= !snapshot_toggle_q;
      end
      if (!core_active) begin
        snapshot_wait_q <= 1'b0;
      end else if (snapshot_send) begin
        snapshot_wait_q <= 1'b1;
      end
    end
  end

  // An error event waits until the next snapshot loads and then travels in it, so every event
  // reaches the fabric once, whatever the status fields show by then.
  logic error_pending_q;
  logic error_hold_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || snapshot_load_q) begin
      error_pending_q <= 1'b0;
    end else if (error_core) begin
      error_pending_q <= 1'b1;
    end
  end

  // The held word has no reset. A core reset that cleared it could change it under a capture
  // that is already on its way to the fabric, and every snapshot loads it as its toggle moves.
  always_ff @(posedge core_clk) begin
    if (snapshot_load_q) begin
      status_hold_q <= status_core;
      error_hold_q <= error_pending_q || error_core;
    end
  end

  // Status snapshot, fabric side
  // status_valid rises the cycle after the first landing, so that landing can be told apart.
  // While the core is not ready its status reads as reset values.
  logic [STATUS_W-1:0] status_fabric_q;
  logic                error_fabric_q;
  logic                status_valid_q;
  logic                status_update_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_fabric_q <= '0;
      error_fabric_q <= 1'b0;
      status_valid_q <= 1'b0;
      status_update_q <= 1'b0;
      snapshot_ack_q <= 1'b0;
    end else begin
      status_update_q <= snapshot_event;
      if (core_not_ready_sync) begin
        status_fabric_q <= '0;
        error_fabric_q <= 1'b0;
        status_valid_q <= 1'b0;
      end else begin
        if (snapshot_event) begin
          status_fabric_q <= status_hold_q;
          error_fabric_q <= error_hold_q;
          snapshot_ack_q <= !snapshot_ack_q;
        end
        if (status_update_q) begin
          status_valid_q <= 1'b1;
        end
      end
    end
  end

  assign status_fabric = status_fabric_q;
  assign error_fabric = error_fabric_q;
  assign status_valid = status_valid_q;
  assign status_update = status_update_q;

endmodule
