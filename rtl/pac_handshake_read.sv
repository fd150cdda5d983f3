module pac_handshake_read #(
  parameter int REQUEST_WIDTH = 8
) (
  // fabric side
  input  logic                     hclk,
  input  logic                     rst_request_n,
  input  logic                     rst_fabric_n,
  input  logic                     launch,
  input  logic [REQUEST_WIDTH-1:0] launch_data,
  output logic                     idle,
  output logic                     answered,
  output logic                     answer_error,

  // memory side
  input  logic                     clk_memory,
  input  logic                     rst_memory_n,
  output logic                     request,
  output logic [REQUEST_WIDTH-1:0] request_data,
  input  logic                     done,
  input  logic                     error
);

  logic request_level;
  logic request_pending;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic active;

  // fabric side
  // The sample reset clears the request and its data at once, and the fabric's own copy and the
  // acknowledge on an hclk edge. The AHB reset clears none of them: a request in flight during
  // an AHB reset alone runs to its end, so no late acknowledge can meet a new request.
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

  always_ff @(posedge hclk or negedge rst_request_n) begin
    if (!rst_request_n) begin
      request_data <= '0;
    end else if (launch) begin
      request_data <= launch_data;
    end
  end

  assign idle     = !request_pending && !acknowledge_seen;
  assign answered = request_pending && acknowledge_seen;

  // memory side
  pac_sync u_request_sync (
    .clk     (clk_memory),
    .rst_n   (rst_memory_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  always_ff @(posedge clk_memory or negedge rst_memory_n) begin
    if (!rst_memory_n) begin
      request     <= 1'b0;
      active      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= request_seen && !active;
      if (request_seen && !active) begin
        active <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        active <= 1'b0;
      end
      if (done && !acknowledge) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Left without reset: the fabric can still see an acknowledge for two cycles after the sample
  // reset has cleared it, and takes the error with it.
  always_ff @(posedge clk_memory) begin
    if (done && !acknowledge) begin
      answer_error <= error;
    end
  end

  // the request data must not move while the memory side may read it
  assert property (@(posedge hclk) disable iff (!rst_fabric_n) launch |-> idle);
  assert property (@(posedge hclk) disable iff (!rst_request_n || !rst_fabric_n) request_pending == request_level);

endmodule
