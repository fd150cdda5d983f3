module pac_result_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy,

  // peak search write
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  // solver read, data two cycles after mem_read
  input  logic        mem_read,
  input  logic [7:0]  mem_address,
  output logic [63:0] mem_data,

  // AHB read
  input  logic        res_req,
  input  logic [7:0]  res_address,
  output logic        res_done,
  output logic        res_error,
  output logic [63:0] res_data
);

  logic       host_read;
  logic [7:0] host_address;
  logic       host_pending;
  logic       inverted_clock;
  logic       write_data_clock;
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic       read_issued;
  logic       read_data_clock;
  logic [63:0] read_data;

  // host requests are tested against the engine in the cycle that would start the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read    <= 1'b0;
      host_address <= '0;
      host_pending <= 1'b0;
      res_done     <= 1'b0;
      res_error    <= 1'b0;
    end else begin
      host_read <= res_req && !busy;
      if (res_req) begin
        host_address <= res_address;
      end
      host_pending <= host_read;
      res_done     <= (res_req && busy) || host_pending;
      res_error    <= res_req && busy;
    end
  end

  // SRAM inputs on the falling edge for hold at the macro
  pac_clock_inv u_inverter (
    .clk_in (clk),
    .clk_out(inverted_clock)
  );

  always_ff @(posedge inverted_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_enable <= write_request || mem_read || host_read;
      sram_write  <= write_request;
      if (write_request) begin
        sram_address <= write_address;
      end else if (mem_read) begin
        sram_address <= mem_address;
      end else begin
        sram_address <= host_address;
      end
    end
  end

  pac_clock_gate u_write_data_gate (
    .clk_in     (inverted_clock),
    .enable     (write_request),
    .test_enable(scan_en),
    .clk_out    (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    sram_write_data <= write_data;
  end

  pac_sram_256x64 u_results (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

  // read data beside the macro, shared by the solver and the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_enable && !sram_write;
    end
  end

  pac_clock_gate u_read_gate (
    .clk_in     (clk),
    .enable     (read_issued),
    .test_enable(scan_en),
    .clk_out    (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= sram_read_data;
  end

  assign mem_data = read_data;
  assign res_data = read_data;

  // the engine's own accesses never meet, and the host is refused while it runs
  assert property (@(posedge clk) !(write_request && mem_read));
  assert property (@(posedge clk) !(host_read && (write_request || mem_read)));

endmodule
