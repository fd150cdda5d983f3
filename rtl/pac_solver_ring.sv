module pac_solver_ring #(
  parameter int               WIDTH       = 1,
  parameter int               DEPTH       = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               RESETTABLE  = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        shift,
  input  logic [WIDTH-1:0]            tail,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  logic ring_clock;

  pac_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (shift),
    .test_enable(scan_en),
    .clk_out    (ring_clock)
  );

  // entry 0 is the head, the tail enters at the top
  if (RESETTABLE) begin : g_reset
    always_ff @(posedge ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        entries <= {DEPTH{RESET_VALUE}};
      end else begin
        entries <= {tail, entries[DEPTH-1:1]};
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge ring_clock) begin
      entries <= {tail, entries[DEPTH-1:1]};
    end
  end

endmodule
