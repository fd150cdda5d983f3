module pac_handshake_command #(
  parameter int APPLY_COPIES = 1
) (
  // fabric side
  input  logic hclk,
  input  logic rst_request_n,
  input  logic rst_fabric_n,
  input  logic launch,
  input  logic launch_start,
  input  logic launch_apply,
  output logic idle,
  output logic carrying_start,
  output logic carrying_apply,

  // sample side
  input  logic clk_smp,
  input  logic rst_smp_n,
  output logic cmd_start,
  output logic cmd_apply,
  output logic [APPLY_COPIES-1:0] cmd_apply_copy
);

  logic request_level;
  logic request_pending;
  logic start_held;
  logic apply_held;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic request_taken;

  // fabric side
  // The sample reset clears the request at once, so that no request outlasts the reset of the
  // sample side, and the fabric's own copy and the rest on an hclk edge. The AHB reset clears
  // neither, so a command accepted just before one is still delivered.
  pac_sync u_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (rst_fabric_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  always_ff @(posedge hclk or negedge rst_request_n) begin
    if (!rst_request_n) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      request_pending <= 1'b0;
    end else if (launch) begin
      request_pending <= 1'b1;
    end else if (acknowledge_seen) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      start_held <= 1'b0;
      apply_held <= 1'b0;
    end else if (launch) begin
      start_held <= launch_start;
      apply_held <= launch_apply;
    end
  end

  assign idle           = !request_pending && !acknowledge_seen;
  assign carrying_start = start_held && !idle;
  assign carrying_apply = apply_held && !idle;

  // sample side
  pac_sync u_request_sync (
    .clk     (clk_smp),
    .rst_n   (rst_smp_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  // The acknowledge rises on the edge where the receivers take the pulse and the held data. The
  // block carries keep, as its copies below do, or synthesis merges cmd_apply with one of them.
  (* keep *)
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      request_taken <= 1'b0;
      acknowledge   <= 1'b0;
      cmd_start     <= 1'b0;
      cmd_apply     <= 1'b0;
    end else begin
      request_taken <= request_seen;
      acknowledge   <= request_taken;
      cmd_start     <= request_seen && !request_taken && start_held;
      cmd_apply     <= request_seen && !request_taken && apply_held;
    end
  end

  // cmd_apply again for receivers spread apart
  pac_register_copies #(
    .COPIES(APPLY_COPIES)
  ) u_apply_copies (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (request_seen && !request_taken && apply_held),
    .q    (cmd_apply_copy)
  );

  assert property (@(posedge hclk) disable iff (!rst_fabric_n) launch |-> idle);
  assert property (@(posedge hclk) disable iff (!rst_request_n || !rst_fabric_n) request_pending == request_level);
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) cmd_apply_copy == {APPLY_COPIES{cmd_apply}});

endmodule
