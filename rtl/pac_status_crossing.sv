module pac_status_crossing
  import pac_pkg::*;
(
  input  logic           hclk,
  input  logic           rst_fabric_n,
  input  logic           clk_smp,
  input  logic           clk_smp4,
  input  logic           rst_smp_n,
  input  logic           rst_smp2_n,
  input  logic           rst_smp4_n,

  input  engine_status_t status,
  input  logic           solution_load,

  output logic           ready,
  output engine_status_t status_view,
  output logic           solution_arrived
);

  engine_status_t status_launch;
  engine_status_t status_sync;
  engine_status_t status_settled;
  logic           ready_launch;
  logic           solution_toggle;
  logic           solution_sync;
  logic           solution_delayed;
  logic           solution_seen;

  // sample side
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      status_launch <= '0;
    end else begin
      status_launch <= status;
    end
  end

  // clk_smp4 leaves reset last, after clk_smp and clk_smp2
  always_ff @(posedge clk_smp4 or negedge rst_smp4_n) begin
    if (!rst_smp4_n) begin
      ready_launch    <= 1'b0;
      solution_toggle <= 1'b0;
    end else begin
      ready_launch    <= rst_smp_n && rst_smp2_n;
      solution_toggle <= solution_toggle ^ solution_load;
    end
  end

  // fabric side
  // these registers follow the sample side, so the sample reset clears them on an hclk edge and
  // the AHB reset does not: after an AHB reset alone the run state is known in the first cycle
  pac_sync u_ready_sync (
    .clk     (hclk),
    .rst_n   (rst_fabric_n),
    .async_in(ready_launch),
    .sync_out(ready)
  );

  pac_sync #(
    .WIDTH($bits(engine_status_t))
  ) u_status_sync (
    .clk     (hclk),
    .rst_n   (rst_fabric_n),
    .async_in(status_launch),
    .sync_out(status_sync)
  );

  pac_sync u_solution_sync (
    .clk     (hclk),
    .rst_n   (rst_fabric_n),
    .async_in(solution_toggle),
    .sync_out(solution_sync)
  );

  // bits that change on one sample edge can resolve a cycle apart, so the view
  // takes a word only after it has stood for two fabric cycles
  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      status_settled   <= '0;
      status_view      <= '0;
      solution_delayed <= 1'b0;
      solution_seen    <= 1'b0;
    end else begin
      status_settled <= status_sync;
      if (status_sync == status_settled) begin
        status_view <= status_sync;
      end
      solution_delayed <= solution_sync;
      solution_seen    <= solution_delayed;
    end
  end

  // The sample reset clears the toggle and the ready flag together, which can look like a
  // solution. The toggle is taken one cycle behind the ready flag, so such a change always
  // meets SMP_READY low and copies nothing.
  assign solution_arrived = (solution_delayed ^ solution_seen) && ready;

endmodule
