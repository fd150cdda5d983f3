`timescale 1ns/1ps

module masthead_pac_tb;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_SEED = 12'h00C;
  localparam logic [11:0] A_TONE = 12'h010;
  localparam logic [11:0] A_CAPTURE = 12'h020;
  localparam logic [11:0] A_SOLVE = 12'h024;
  localparam logic [11:0] A_EXCL_LO = 12'h028;
  localparam logic [11:0] A_EXCL_HI = 12'h02C;
  localparam logic [11:0] A_ELEMENT = 12'h040;
  localparam logic [11:0] A_RXPAIR = 12'h060;
  localparam logic [11:0] A_TXPAIR = 12'h080;
  localparam logic [11:0] A_CAPSEL = 12'h100;
  localparam logic [11:0] A_CAPLO = 12'h104;
  localparam logic [11:0] A_CAPHI = 12'h108;
  localparam logic [11:0] A_RESULT = 12'h800;

  localparam int ST_ARMED = 0;
  localparam int ST_RUNNING = 1;
  localparam int ST_MEAS_DONE = 2;
  localparam int ST_SOLVING = 3;
  localparam int ST_PENDING = 4;
  localparam int ST_APPLIED = 5;
  localparam int ST_APPLY_PENDING = 6;
  localparam int ST_SMP_READY = 7;
  localparam int ST_EDGE = 8;
  localparam int ST_ALIGN = 9;
  localparam int ST_CLIP = 10;

  localparam int ROUND_LIMIT = 4800;

  // round length at capture offsets 63 and 0, the same for every lane count
  localparam int ROUND_CYCLES_63 = 4752;
  localparam int ROUND_CYCLES_0 = 4688;

  // lane expectation kinds
  localparam int K_INVALID = 0;
  localparam int K_SAMPLE = 1;
  localparam int K_RESET = 2;
  localparam int K_DONTCARE = 3;

  // stimulus sources
  localparam int SRC_IDLE = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_WAVE = 2;
  localparam int SRC_CHANNEL = 3;

  // clocks and resets
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  real period_ns = 5.42535;
  bit scan_clock_on = 1'b0;
  bit bus_on_scan_clk = 1'b0;
  bit scan_en_random = 1'b1;
  bit smp_stimulus = 1'b1;

  // ports
  logic [79:0] rx_in_i = '0;
  logic [79:0] rx_in_q = '0;
  logic [7:0] rx_in_valid = '0;
  logic [79:0] tx_out_i;
  logic [79:0] tx_out_q;
  logic [7:0] tx_out_valid;
  logic [23:0] lo_phase;
  logic lo_clk;
  logic [79:0] tx_in_i = '0;
  logic [79:0] tx_in_q = '0;
  logic [7:0] tx_in_valid = '0;
  logic [79:0] rx_out_i;
  logic [79:0] rx_out_q;
  logic [7:0] rx_out_valid;
  logic [191:0] pt_in = '0;
  logic [191:0] pt_out;
  logic frame_marker = 1'b0;
  logic frame_tx = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 1'b0;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bit hready_low = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~hready_low;

  masthead_pac dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .rx_in_i(rx_in_i),
    .rx_in_q(rx_in_q),
    .rx_in_valid(rx_in_valid),
    .tx_out_i(tx_out_i),
    .tx_out_q(tx_out_q),
    .tx_out_valid(tx_out_valid),
    .lo_phase(lo_phase),
    .lo_clk(lo_clk),
    .tx_in_i(tx_in_i),
    .tx_in_q(tx_in_q),
    .tx_in_valid(tx_in_valid),
    .rx_out_i(rx_out_i),
    .rx_out_q(rx_out_q),
    .rx_out_valid(rx_out_valid),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .frame_marker(frame_marker),
    .frame_tx(frame_tx),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.37 * period_ns);
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  // hclk runs at 10 ns with a phase that no multiple of the sample period meets
  initial begin
    #3.71;
    forever #5.0 hclk = ~hclk;
  end

  initial begin
    wait (scan_clock_on);
    #1.3;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // cycle count, advanced by every clk_smp edge
  int cyc = 0;
  always @(posedge clk_smp) cyc <= cyc + 1;

  // failure reporting, counted by kind so that one flood does not hide the others
  localparam int F_GENERAL = 0;
  localparam int F_RX = 1;
  localparam int F_TX = 2;
  localparam int F_LO = 3;
  localparam int F_PT = 4;
  localparam int F_PROBE = 5;
  int errors = 0;
  int kind_errors [6];
  string kind_name [6] = '{"general", "rx_out", "tx_out", "lo_phase", "other outputs", "probe"};
  string test_name = "";

  function automatic bit will_print(int kind);
    return kind_errors[kind] < (kind == F_GENERAL ? 60 : 12);
  endfunction

  function automatic void fail(string message, int kind = F_GENERAL);
    if (will_print(kind)) $display("BENCH FAIL cycle %0d: %s", cyc, message);
    errors++;
    kind_errors[kind]++;
  endfunction

  function automatic void fail_quiet(int kind);
    errors++;
    kind_errors[kind]++;
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  // arithmetic
  function automatic int s10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic int s8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int s16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sat10(int value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return value;
  endfunction

  function automatic logic [19:0] lane_rotate(logic [19:0] sample, logic [7:0] c, logic [7:0] s);
    int i;
    int q;
    int i_out;
    int q_out;
    i = s10(sample[9:0]);
    q = s10(sample[19:10]);
    i_out = sat10((i * s8(c) - q * s8(s) + 64) >>> 7);
    q_out = sat10((i * s8(s) + q * s8(c) + 64) >>> 7);
    return {q_out[9:0], i_out[9:0]};
  endfunction

  // tone table, round(127 cos) and round(127 sin) of k/16 turn
  int tone_cos [16] = '{127, 117, 90, 49, 0, -49, -90, -117, -127, -117, -90, -49, 0, 49, 90, 117};
  int tone_sin [16] = '{0, 49, 90, 117, 127, 117, 90, 49, 0, -49, -90, -117, -127, -117, -90, -49};

  // vectors
  logic [63:0] vec [0:16383];
  logic [63:0] lane_vec [0:1023];
  int lag_lanes = 8;
  int lag_index = 2;

  function automatic logic [63:0] run_word(int run, int offset);
    return vec[32'h400 + run * 32'h2000 + offset];
  endfunction

  // channel, loaded from the scenario
  int ch_loop = 0;
  int ch_dtx [8];
  int ch_drx [8];
  int ch_off [8];
  int ch_c [4][8][8][8];
  int ch_s [4][8][8][8];
  logic [7:0] ch_zero = '0;
  logic [7:0] ch_invalid = '0;
  logic [7:0] ch_tx_aligned = '0;
  logic [7:0] ch_rx_aligned = '0;
  int ch_noise [256];
  bit ch_noisy = 1'b0;

  task automatic load_scenario(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int a = 0; a < 16384; a++) vec[a] = '0;
    $readmemh(path, vec);
    if (vec[0] != 64'h50AC0001) begin
      fail({"cannot read ", path});
      $display("BENCH FAIL vectors missing");
      $finish;
    end
    ch_loop = int'(vec[11]);
    for (int e = 0; e < 8; e++) begin
      ch_dtx[e] = int'(vec[12 + e]);
      ch_drx[e] = int'(vec[20 + e]);
      ch_off[e] = int'(vec[28 + e]);
    end
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 8; r++)
          for (int m = 0; m < 8; m++) begin
            ch_c[k][t][r][m] = s16(vec[64 + 64 * t + 8 * r + m][31:16]);
            ch_s[k][t][r][m] = s16(vec[64 + 64 * t + 8 * r + m][15:0]);
          end

    // silent receivers, faded links and noise
    {ch_rx_aligned, ch_tx_aligned, ch_invalid, ch_zero} = vec[32'h240][31:0];
    for (int n = 0; n < int'(vec[32'h241]); n++) begin
      logic [63:0] word;
      word = vec[32'h242 + n];
      ch_c[word[42:41]][word[40:38]][word[37:35]][word[34:32]] = s16(word[31:16]);
      ch_s[word[42:41]][word[40:38]][word[37:35]][word[34:32]] = s16(word[15:0]);
    end
    ch_noisy = 1'b0;
    for (int k = 0; k < 256; k++) begin
      ch_noise[k] = s16(vec[32'h300 + k][15:0]);
      if (ch_noise[k] != 0) ch_noisy = 1'b1;
    end
  endtask

  // noise of captured sample n of a receiver in a round, as tests/cases/generate.py draws it
  function automatic logic [31:0] noise_hash(int round, int r, int n);
    logic [31:0] h;
    h = 32'((round << 12) | (r << 9) | n) * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA6B;
    return h ^ (h >> 13);
  endfunction

  // lane configurations; id 0 is the reset configuration
  localparam int NCFG = 256;
  logic [3:0] cfg_drx [NCFG][8];
  logic [3:0] cfg_dtx [NCFG][8];
  logic [2:0] cfg_code [NCFG][8];
  logic [7:0] cfg_rxc [NCFG][8];
  logic [7:0] cfg_rxs [NCFG][8];
  logic [7:0] cfg_txc [NCFG][8];
  logic [7:0] cfg_txs [NCFG][8];
  int cfg_count = 1;

  initial begin
    for (int e = 0; e < 8; e++) begin
      cfg_drx[0][e] = 0;
      cfg_dtx[0][e] = 0;
      cfg_code[0][e] = 0;
      cfg_rxc[0][e] = 8'd127;
      cfg_rxs[0][e] = 8'd0;
      cfg_txc[0][e] = 8'd127;
      cfg_txs[0][e] = 8'd0;
    end
  end

  function automatic int cfg_new(int from);
    int id;
    id = 1 + (cfg_count - 1) % (NCFG - 1);
    cfg_count++;
    for (int e = 0; e < 8; e++) begin
      cfg_drx[id][e] = cfg_drx[from][e];
      cfg_dtx[id][e] = cfg_dtx[from][e];
      cfg_code[id][e] = cfg_code[from][e];
      cfg_rxc[id][e] = cfg_rxc[from][e];
      cfg_rxs[id][e] = cfg_rxs[from][e];
      cfg_txc[id][e] = cfg_txc[from][e];
      cfg_txs[id][e] = cfg_txs[from][e];
    end
    return id;
  endfunction

  function automatic logic [23:0] cfg_codes(int id);
    logic [23:0] codes;
    for (int e = 0; e < 8; e++) codes[3 * e +: 3] = cfg_code[id][e];
    return codes;
  endfunction

  // frames, as released by the markers since the last sample reset
  localparam int NFR = 64;
  int fr_count = 0;
  int fr_first = 0;
  int fr_m [NFR];
  bit fr_dir [NFR];
  int fr_cfg [NFR];
  int fr_alt [NFR];
  bit [1:0] fr_cand [NFR];

  // configuration that the next release applies, and a second candidate where software races it
  int next_cfg = 0;
  int release_alt = -1;

  function automatic int frame_cfg(int f);
    int fi;
    fi = f % NFR;
    if (fr_alt[fi] >= 0 && fr_cand[fi] == 2'b10) return fr_alt[fi];
    return fr_cfg[fi];
  endfunction

  // sample history of the inputs, per cycle that closes at a clk_smp edge
  logic [20:0] hist_rx [8][64];
  logic [20:0] hist_tx [8][64];
  logic [20:0] hist_txo [8][64];
  logic [191:0] hist_pt [4];
  int rst_edges = 0;
  int last_reset_edge = -1000;
  int reset_carry [8][2];
  bit reset_both_told [8];

  // LO code tracking
  logic [23:0] lo_cur = '0;
  logic [23:0] lo_next_a = '0;
  logic [23:0] lo_next_b = '0;
  bit lo_pending = 1'b0;
  bit lo_two = 1'b0;
  int lo_from = 0;
  int lo_frame = 0;
  int lo_release = 0;
  logic lo_clk_prev = 1'b0;
  logic [23:0] lo_phase_prev = '0;
  int lo_rise_last = -1;
  int lo_update_delay [4];

  // calibration run tracking
  bit run_arm = 1'b0;
  bit run_active = 1'b0;
  int run_m = 0;
  int run_from = 0;
  logic [23:0] run_codes = '0;
  int run_seed = 1;
  int run_tone [4];
  int run_offset = 16;
  int probe_starts = 0;
  int probe_ps [32];
  bit probe_on = 1'b0;
  int probe_j = 0;
  int probe_t = 0;
  int probe_tone = 0;
  logic [14:0] probe_prbs = 15'd1;
  logic [15:0] probe_phase = '0;
  int probe_max_interval = 0;

  // stimulus
  int rx_source = SRC_IDLE;
  int tx_source = SRC_IDLE;
  int valid_percent = 100;
  bit pt_random = 1'b1;
  logic [19:0] wave [256];
  bit checks_on = 1'b0;
  bit lane_checks = 1'b1;
  bit wave_rx_check = 1'b0;
  bit wave_tx_check = 1'b0;
  int wave_rx_total = 0;
  int wave_tx_total = 0;
  int wave_cfg = 0;
  int wave_rx_hits = 0;
  int wave_tx_hits = 0;

  // marker requests from the test program
  bit marker_req = 1'b0;
  bit marker_req_tx = 1'b0;
  int marker_cycle = 0;

  // input monitor: the inputs of the cycle that this edge closes
  always @(posedge clk_smp) begin : input_monitor
    int c;
    int fi;
    c = cyc;
    for (int e = 0; e < 8; e++) begin
      hist_rx[e][c & 63] = {rx_in_valid[e], rx_in_q[10 * e +: 10], rx_in_i[10 * e +: 10]};
      hist_tx[e][c & 63] = {tx_in_valid[e], tx_in_q[10 * e +: 10], tx_in_i[10 * e +: 10]};
    end
    hist_pt[c & 3] = pt_in;
    if (!rst_smp_n) begin
      rst_edges++;
      last_reset_edge = c;
      for (int e = 0; e < 8; e++) begin
        reset_carry[e] = '{0, 0};
        reset_both_told[e] = 1'b0;
      end
      fr_first = fr_count;
      lo_cur = '0;
      lo_pending = 1'b0;
      next_cfg = 0;
      run_active = 1'b0;
      run_arm = 1'b0;
      probe_on = 1'b0;
    end else begin
      rst_edges = 0;
      if (frame_marker) begin
        fi = fr_count % NFR;
        fr_m[fi] = c;
        fr_dir[fi] = frame_tx;
        fr_cfg[fi] = next_cfg;
        fr_alt[fi] = release_alt;
        fr_cand[fi] = release_alt >= 0 ? 2'b11 : 2'b01;
        // a second marker while the first release's codes are still on their way applies nothing
        // new, so the window of 1 to 4 cycles stays counted from the first release
        if (!(lo_pending && !lo_two && release_alt < 0 && cfg_codes(next_cfg) == lo_next_a)) begin
          lo_next_a = cfg_codes(next_cfg);
          lo_next_b = release_alt >= 0 ? cfg_codes(release_alt) : cfg_codes(next_cfg);
          lo_two = release_alt >= 0;
          lo_pending = 1'b1;
          lo_from = c + 4;
          lo_release = c + 3;
          lo_frame = fr_count;
        end
        fr_count++;
        if (run_arm) begin
          run_arm = 1'b0;
          run_active = 1'b1;
          run_m = c;
          run_from = c + 4;
          run_codes = cfg_codes(next_cfg);
          probe_starts = 0;
          probe_on = 1'b0;
        end
      end
    end
  end

  // lane checking
  function automatic logic [20:0] port_word(int e, int p);
    if (p != 0) return {tx_out_valid[e], tx_out_q[10 * e +: 10], tx_out_i[10 * e +: 10]};
    return {rx_out_valid[e], rx_out_q[10 * e +: 10], rx_out_i[10 * e +: 10]};
  endfunction

  function automatic void lane_expect(int e, int p, int o, int f_in, int pick, output int kind, output int c,
                                      output int cfg);
    int f;
    int fi;
    int g;
    int gi;
    int d;
    int dg;
    int gcfg;
    f = f_in;
    kind = K_DONTCARE;
    c = o - 6;
    cfg = 0;
    for (int depth = 0; depth < 6; depth++) begin
      // no release since rst_smp_n: the lanes take their inputs from the cycle that closes at
      // the fifth edge after it rises, in one direction that is left open
      if (f < fr_first) begin
        c = o - 6;
        cfg = 0;
        kind = c < last_reset_edge + 5 ? K_INVALID : K_RESET;
        return;
      end
      fi = f % NFR;
      cfg = (f == f_in && pick == 1) ? fr_alt[fi] : (f == f_in && pick == 0) ? fr_cfg[fi] : frame_cfg(f);
      if (p != int'(fr_dir[fi])) begin
        kind = K_INVALID;
        return;
      end
      d = p != 0 ? int'(cfg_dtx[cfg][e]) : int'(cfg_drx[cfg][e]);
      c = o - 6 - d;
      if (c >= fr_m[fi] + 2) begin
        kind = K_SAMPLE;
        return;
      end
      g = f - 1;
      if (g < fr_first) begin
        kind = K_DONTCARE;
        return;
      end
      gi = g % NFR;
      if (fr_dir[gi] != fr_dir[fi]) begin
        kind = K_INVALID;
        return;
      end
      if (o <= fr_m[fi] + 7) begin
        f = g;
        continue;
      end
      gcfg = frame_cfg(g);
      dg = p != 0 ? int'(cfg_dtx[gcfg][e]) : int'(cfg_drx[gcfg][e]);
      if (dg == d && c >= fr_m[gi] + 2) kind = K_SAMPLE;
      else kind = K_DONTCARE;
      return;
    end
  endfunction

  // 0 when the word fits, else the reason: 1 data on an invalid word, 2 a word where none may leave,
  // 3 a word for an invalid input, 4 a missing word, 5 a wrong value
  function automatic int lane_match(int e, int p, int o, int f, int pick, logic [20:0] out);
    int kind;
    int c;
    int cfg;
    logic [20:0] sample;
    logic [19:0] expected;
    lane_expect(e, p, o, f, pick, kind, c, cfg);
    if (!out[20] && out[19:0] != 0) return 1;
    if (kind == K_DONTCARE) return 0;
    if (kind == K_INVALID) return out[20] ? 2 : 0;
    sample = p != 0 ? hist_tx[e][c & 63] : hist_rx[e][c & 63];
    if (!sample[20]) return out[20] ? 3 : 0;
    if (kind == K_RESET) begin
      if (reset_carry[e][p] == 0) reset_carry[e][p] = out[20] ? 1 : 2;
      if (reset_carry[e][p] == 2) return out[20] ? 2 : 0;
    end
    if (!out[20]) return (kind == K_SAMPLE || kind == K_RESET) ? 4 : 0;
    expected = p != 0 ? lane_rotate(sample[19:0], cfg_txc[cfg][e], cfg_txs[cfg][e])
                      : lane_rotate(sample[19:0], cfg_rxc[cfg][e], cfg_rxs[cfg][e]);
    return out[19:0] != expected ? 5 : 0;
  endfunction

  function automatic string lane_explain(int e, int p, int o, int f, int pick, logic [20:0] out, int reason);
    int kind;
    int c;
    int cfg;
    logic [19:0] expected;
    lane_expect(e, p, o, f, pick, kind, c, cfg);
    expected = p != 0 ? lane_rotate(hist_tx[e][c & 63][19:0], cfg_txc[cfg][e], cfg_txs[cfg][e])
                      : lane_rotate(hist_rx[e][c & 63][19:0], cfg_rxc[cfg][e], cfg_rxs[cfg][e]);
    case (reason)
      1: return "invalid word with nonzero I or Q";
      2: return "valid word where none may leave";
      3: return $sformatf("valid word for the invalid input of cycle %0d", c);
      4: return $sformatf("input of cycle %0d missing", c);
      default: return $sformatf("got I %0d Q %0d, expected I %0d Q %0d from the input of cycle %0d",
                                s10(out[9:0]), s10(out[19:10]), s10(expected[9:0]), s10(expected[19:10]), c);
    endcase
  endfunction

  function automatic void lane_check(int e, int p, int o);
    logic [20:0] out;
    int f;
    int fi;
    int pick;
    int reason0;
    int reason1;
    out = port_word(e, p);
    f = fr_count - 1;
    while (f >= fr_first && fr_m[f % NFR] + 4 > o) f--;
    fi = f % NFR;
    if (f >= fr_first && fr_alt[fi] >= 0 && fr_cand[fi] == 2'b11) begin
      reason0 = lane_match(e, p, o, f, 0, out);
      reason1 = lane_match(e, p, o, f, 1, out);
      fr_cand[fi] = fr_cand[fi] & {reason1 == 0, reason0 == 0};
      if (fr_cand[fi] == 2'b00)
        fail($sformatf("%s_out[%0d] fits neither configuration of the release after marker %0d: %s",
                       p != 0 ? "tx" : "rx", e, fr_m[fi], lane_explain(e, p, o, f, 0, out, reason0)), F_GENERAL);
    end else begin
      pick = (f >= fr_first && fr_cand[fi] == 2'b10) ? 1 : 0;
      reason0 = lane_match(e, p, o, f, pick, out);
      if (reason0 != 0) begin
        if (will_print(p != 0 ? F_TX : F_RX))
          fail($sformatf("%s_out[%0d]: %s", p != 0 ? "tx" : "rx", e, lane_explain(e, p, o, f, pick, out, reason0)),
               p != 0 ? F_TX : F_RX);
        else fail_quiet(p != 0 ? F_TX : F_RX);
      end
    end
    if (reset_carry[e][0] == 1 && reset_carry[e][1] == 1 && !reset_both_told[e]) begin
      reset_both_told[e] = 1'b1;
      fail($sformatf("lane %0d carries both directions after rst_smp_n, before its first marker", e));
    end
  endfunction

  // probe generator, as the bench reads the specification
  function automatic void probe_step(output logic [19:0] sample);
    int a;
    int b;
    int k;
    logic bit_a;
    logic bit_b;
    bit_a = probe_prbs[14] ^ probe_prbs[13];
    probe_prbs = {probe_prbs[13:0], bit_a};
    bit_b = probe_prbs[14] ^ probe_prbs[13];
    probe_prbs = {probe_prbs[13:0], bit_b};
    a = bit_a ? -1 : 1;
    b = bit_b ? -1 : 1;
    k = int'(probe_phase[15:12]);
    sample[9:0] = 10'(2 * (a * tone_cos[k] - b * tone_sin[k]));
    sample[19:10] = 10'(2 * (a * tone_sin[k] + b * tone_cos[k]));
    probe_phase = probe_phase + 16'(probe_tone);
  endfunction

  function automatic void probe_check(int q);
    logic [7:0] valid;
    logic [19:0] expected;
    int interval;
    int round;
    valid = tx_out_valid;
    if (probe_on) begin
      if (valid == (8'd1 << probe_t)) begin
        probe_step(expected);
        if ({tx_out_q[10 * probe_t +: 10], tx_out_i[10 * probe_t +: 10]} != expected && !will_print(F_PROBE)) begin
          fail_quiet(F_PROBE);
        end else if ({tx_out_q[10 * probe_t +: 10], tx_out_i[10 * probe_t +: 10]} != expected) begin
          fail($sformatf("probe of round %0d sample %0d: got I %0d Q %0d, expected I %0d Q %0d", probe_starts - 1,
                         probe_j, s10(tx_out_i[10 * probe_t +: 10]), s10(tx_out_q[10 * probe_t +: 10]),
                         s10(expected[9:0]), s10(expected[19:10])), F_PROBE);
        end
        probe_j++;
      end else if (valid == 0) begin
        if (probe_j < run_offset + 512) fail($sformatf("probe of round %0d ended after %0d samples, before its capture",
                                                        probe_starts - 1, probe_j), F_PROBE);
        if (probe_j > run_offset + 512 + 16)
          fail($sformatf("probe of round %0d ran %0d samples", probe_starts - 1, probe_j), F_PROBE);
        probe_on = 1'b0;
      end else begin
        fail($sformatf("tx_out_valid %b during the probe of transmitter %0d", valid, probe_t), F_PROBE);
        probe_on = 1'b0;
      end
    end else if (valid != 0) begin
      round = probe_starts;
      if (round >= 32) begin
        fail($sformatf("tx_out_valid %b after the 32 rounds of the run", valid), F_PROBE);
      end else if (valid != (8'd1 << (round % 8))) begin
        fail($sformatf("round %0d starts with tx_out_valid %b", round, valid), F_PROBE);
      end else begin
        probe_ps[round] = q;
        probe_starts++;
        if (round == 0) begin
          // accepted both as a count of edges and as a count of cycles after the release edge
          if (q < run_m + 11 || q > run_m + 16)
            fail($sformatf("round 0 starts in cycle %0d, %0d cycles after the marker", q, q - run_m), F_PROBE);
        end else begin
          interval = q - probe_ps[round - 1];
          if (interval > probe_max_interval) probe_max_interval = interval;
          if (interval > ROUND_LIMIT) fail($sformatf("round %0d took %0d cycles", round - 1, interval), F_PROBE);
        end
        if (lo_phase != run_codes)
          fail($sformatf("round %0d starts with lo_phase %h, not the run's codes %h", round, lo_phase, run_codes), F_PROBE);
        probe_on = 1'b1;
        probe_t = round % 8;
        probe_tone = run_tone[round / 8];
        probe_j = 0;
        probe_prbs = run_seed == 0 ? 15'd1 : 15'(run_seed);
        probe_phase = '0;
        probe_step(expected);
        if ({tx_out_q[10 * probe_t +: 10], tx_out_i[10 * probe_t +: 10]} != expected)
          fail($sformatf("probe of round %0d sample 0: got I %0d Q %0d, expected I %0d Q %0d", round,
                         s10(tx_out_i[10 * probe_t +: 10]), s10(tx_out_q[10 * probe_t +: 10]),
                         s10(expected[9:0]), s10(expected[19:10])), F_PROBE);
        probe_j = 1;
      end
    end
  endfunction

  // LO code checking
  function automatic void lo_check(int q);
    bit rise;
    bit match_a;
    bit match_b;
    int fi;
    int phase;
    rise = lo_clk_prev == 1'b0 && lo_clk == 1'b1;
    if (rise) begin
      if (lo_rise_last >= 0 && q - lo_rise_last != 4 && lo_rise_last - last_reset_edge > 12)
        fail($sformatf("lo_clk rises %0d cycles after its previous rise", q - lo_rise_last), F_LO);
      lo_rise_last = q;
    end
    if (lo_phase != lo_phase_prev && !rise) fail("lo_phase changes without a rising edge of lo_clk", F_LO);
    if (lo_pending && rise && q - 1 >= lo_from) begin
      lo_pending = 1'b0;
      phase = (q - 1) - lo_release;
      if (phase >= 1 && phase <= 4) lo_update_delay[phase - 1]++;
      if (lo_two) begin
        match_a = lo_phase == lo_next_a;
        match_b = lo_phase == lo_next_b;
        fi = lo_frame % NFR;
        if (lo_frame >= fr_first) fr_cand[fi] = fr_cand[fi] & {match_b, match_a};
        lo_cur = match_b && !match_a ? lo_next_b : lo_next_a;
      end else begin
        lo_cur = lo_next_a;
      end
    end
    if (lo_phase != lo_cur && !will_print(F_LO))
      fail_quiet(F_LO);
    else if (lo_phase != lo_cur)
      fail($sformatf("lo_phase %h, expected %h", lo_phase, lo_cur), F_LO);
    lo_clk_prev = lo_clk;
    lo_phase_prev = lo_phase;
  endfunction

  // alignment of the calibrated array against one wavefront
  function automatic void wave_check(int q);
    logic [20:0] out;
    logic [19:0] expected;
    int c;
    for (int e = 0; e < 8; e++) begin
      if (wave_rx_check) begin
        out = port_word(e, 0);
        c = q - 6 - wave_rx_total;
        expected = lane_rotate(wave[c & 255], cfg_rxc[wave_cfg][e], cfg_rxs[wave_cfg][e]);
        if (!out[20] || out[19:0] != expected) begin
          if (will_print(F_RX)) fail($sformatf("rx_out[%0d] does not carry the wavefront of cycle %0d with the others", e, c), F_RX);
          else fail_quiet(F_RX);
        end else wave_rx_hits++;
      end
      if (wave_tx_check) begin
        // the element's own transmit path adds its delay after the port
        out = port_word(e, 1);
        c = q + ch_dtx[e] - 6 - wave_tx_total;
        expected = lane_rotate(wave[c & 255], cfg_txc[wave_cfg][e], cfg_txs[wave_cfg][e]);
        if (!out[20] || out[19:0] != expected) begin
          if (will_print(F_TX)) fail($sformatf("tx_out[%0d] leaves out of step with the others (wavefront of cycle %0d)", e, c), F_TX);
          else fail_quiet(F_TX);
        end else wave_tx_hits++;
      end
    end
  endfunction

  // output checks, once a cycle
  function automatic void check_outputs(int q);
    bit strict;
    logic [191:0] pt_expected;
    strict = !rst_smp_n && rst_edges >= 1;
    if (scan_out != 8'd0) fail($sformatf("scan_out %h while test_mode is low", scan_out), F_PT);
    if ($isunknown({tx_out_i, tx_out_q, tx_out_valid, rx_out_i, rx_out_q, rx_out_valid, lo_phase, lo_clk, pt_out,
                    scan_out}))
      fail("an output is unknown", F_PT);
    if (strict) begin
      if (tx_out_valid != 0 || tx_out_i != 0 || tx_out_q != 0) fail("tx_out not cleared by rst_smp_n", F_PT);
      if (rx_out_valid != 0 || rx_out_i != 0 || rx_out_q != 0) fail("rx_out not cleared by rst_smp_n", F_PT);
      if (pt_out != 0) fail("pt_out not cleared by rst_smp_n", F_PT);
      if (lo_phase != 0) fail("lo_phase not cleared by rst_smp_n", F_PT);
      lo_clk_prev = lo_clk;
      lo_phase_prev = lo_phase;
      lo_rise_last = -1;
      return;
    end
    if (!rst_smp_n) return;
    // pt_out carries pt_in from the cycle that closes at the fifth edge after rst_smp_n rises
    pt_expected = hist_pt[(q - 2) & 3];
    if (q - 2 >= last_reset_edge + 5) begin
      if (pt_out != pt_expected) fail("pt_out is not pt_in of two cycles before", F_PT);
    end else if (pt_out != 0) begin
      fail($sformatf("pt_out not 0 in cycle %0d after rst_smp_n, before the first input it takes",
                     q - last_reset_edge), F_PT);
    end
    lo_check(q);
    if (lane_checks) begin
      for (int e = 0; e < 8; e++) begin
        lane_check(e, 0, q);
        if (!(run_active && q >= run_from)) lane_check(e, 1, q);
      end
    end
    if (run_active && q >= run_from) probe_check(q);
    if (wave_rx_check || wave_tx_check) wave_check(q);
  endfunction

  // stimulus
  function automatic logic [9:0] random_value();
    int pick;
    pick = $urandom_range(15);
    if (pick == 0) return 10'h1FF;
    if (pick == 1) return 10'h200;
    if (pick == 2) return 10'h201;
    if (pick == 3) return 10'h3FF;
    return 10'($urandom);
  endfunction

  function automatic void drive_channel(int q);
    int acc_i;
    int acc_q;
    bit any;
    int m;
    int d;
    int i;
    int qq;
    int k;
    int round;
    int n;
    logic [31:0] h;
    logic [20:0] word;

    // the round's tone picks the channel table, and a captured sample gets its noise
    round = (run_active && probe_starts > 0) ? probe_starts - 1 : -1;
    k = round >= 0 ? round / 8 : 0;
    n = round >= 0 ? q - probe_ps[round] - run_offset : -1;
    for (int r = 0; r < 8; r++) begin
      acc_i = 0;
      acc_q = 0;
      any = 1'b0;
      for (int t = 0; t < 8; t++) begin
        d = ch_dtx[t] + ch_drx[r] + ch_loop;
        word = hist_txo[t][(q - d) & 63];
        if (word[20]) begin
          m = ((int'(lo_phase[3 * t +: 3]) + ch_off[t]) - (int'(lo_phase[3 * r +: 3]) + ch_off[r])) & 7;
          i = s10(word[9:0]);
          qq = s10(word[19:10]);
          acc_i += (i * ch_c[k][t][r][m] - qq * ch_s[k][t][r][m] + 128) >>> 8;
          acc_q += (i * ch_s[k][t][r][m] + qq * ch_c[k][t][r][m] + 128) >>> 8;
          any = 1'b1;
        end
      end
      if (any && ch_noisy && n >= 0 && n < 512) begin
        h = noise_hash(round, r, n);
        acc_i += ch_noise[h[7:0]];
        acc_q += ch_noise[h[15:8]];
      end
      acc_i = sat10(acc_i);
      acc_q = sat10(acc_q);
      if (ch_zero[r] || ch_invalid[r]) begin
        any = ch_zero[r];
        acc_i = 0;
        acc_q = 0;
      end
      rx_in_valid[r] = any;
      rx_in_i[10 * r +: 10] = any ? acc_i[9:0] : 10'd0;
      rx_in_q[10 * r +: 10] = any ? acc_q[9:0] : 10'd0;
    end
  endfunction

  function automatic void drive_inputs(int q);
    logic [19:0] sample;
    for (int e = 0; e < 8; e++)
      hist_txo[e][q & 63] = tx_out_valid[e] ? {1'b1, tx_out_q[10 * e +: 10], tx_out_i[10 * e +: 10]} : 21'd0;
    case (rx_source)
      SRC_CHANNEL: drive_channel(q);
      SRC_RANDOM: begin
        for (int e = 0; e < 8; e++) begin
          rx_in_valid[e] = $urandom_range(99) < valid_percent;
          rx_in_i[10 * e +: 10] = random_value();
          rx_in_q[10 * e +: 10] = random_value();
        end
      end
      SRC_WAVE: begin
        // every element sees the wavefront after its own receive delay
        for (int e = 0; e < 8; e++) begin
          sample = wave[(q - ch_drx[e]) & 255];
          rx_in_valid[e] = 1'b1;
          rx_in_i[10 * e +: 10] = sample[9:0];
          rx_in_q[10 * e +: 10] = sample[19:10];
        end
      end
      default: begin
        rx_in_valid = '0;
        rx_in_i = '0;
        rx_in_q = '0;
      end
    endcase
    case (tx_source)
      SRC_RANDOM: begin
        for (int e = 0; e < 8; e++) begin
          tx_in_valid[e] = $urandom_range(99) < valid_percent;
          tx_in_i[10 * e +: 10] = random_value();
          tx_in_q[10 * e +: 10] = random_value();
        end
      end
      SRC_WAVE: begin
        for (int e = 0; e < 8; e++) begin
          tx_in_valid[e] = 1'b1;
          tx_in_i[10 * e +: 10] = wave[q & 255][9:0];
          tx_in_q[10 * e +: 10] = wave[q & 255][19:10];
        end
      end
      default: begin
        tx_in_valid = '0;
        tx_in_i = {8{10'($urandom)}};
        tx_in_q = {8{10'($urandom)}};
      end
    endcase
    if (pt_random) pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (marker_req) begin
      frame_marker = 1'b1;
      frame_tx = marker_req_tx;
      marker_cycle = q;
      marker_req = 1'b0;
    end else begin
      frame_marker = 1'b0;
      frame_tx = 1'($urandom);
    end
    if (scan_en_random) scan_en = 1'($urandom);
    scan_in = 8'($urandom);
  endfunction

  always @(negedge clk_smp) begin : per_cycle
    int q;
    q = cyc;
    if (checks_on) check_outputs(q);
    if (smp_stimulus) drive_inputs(q);
  end

  // AHB master: a queue of transfers, pipelined as AHB-Lite allows
  localparam int XQ = 64;
  int xq_n = 0;
  logic [11:0] xq_addr [XQ];
  bit xq_write [XQ];
  logic [31:0] xq_wdata [XQ];
  logic [2:0] xq_size [XQ];
  logic [1:0] xq_trans [XQ];
  logic [31:0] xq_rdata [XQ];
  bit xq_err [XQ];
  bit xq_abort [XQ];
  int xq_waits [XQ];
  int xq_cycle [XQ];
  realtime xq_ns [XQ];
  bit xq_now = 1'b0;

  function automatic void xq_clear();
    xq_n = 0;
  endfunction

  function automatic void xq_add(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2,
                                 logic [1:0] trans = 2'b10);
    xq_addr[xq_n] = addr;
    xq_write[xq_n] = write;
    xq_wdata[xq_n] = data;
    xq_size[xq_n] = size;
    xq_trans[xq_n] = trans;
    xq_err[xq_n] = 1'b0;
    xq_abort[xq_n] = 1'b0;
    xq_waits[xq_n] = 0;
    xq_rdata[xq_n] = '0;
    xq_n++;
  endfunction

  function automatic void bus_address(int index);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    ahb_hmastlock = 1'($urandom);
    if (index < xq_n) begin
      ahb_hsel = 1'b1;
      ahb_htrans = xq_trans[index];
      ahb_haddr = xq_addr[index];
      ahb_hwrite = xq_write[index];
      ahb_hsize = xq_size[index];
    end else begin
      // idle cycles carry junk that the slave must ignore
      ahb_hsel = 1'($urandom);
      ahb_htrans = 2'b00;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end
  endfunction

  task automatic bus_edge();
    if (bus_on_scan_clk) @(negedge scan_clk);
    else @(negedge hclk);
  endtask

  task automatic ahb_go();
    int next;
    int data;
    int waits;
    bit first_error;
    next = 0;
    data = -1;
    waits = 0;
    first_error = 1'b0;
    if (!xq_now) bus_edge();
    xq_now = 1'b0;
    bus_address(next);
    forever begin
      if (!ahb_hresetn) begin
        for (int k = (data >= 0 ? data : next); k < xq_n; k++) xq_abort[k] = 1'b1;
        xq_n = 0;
        bus_address(0);
        return;
      end
      if (data >= 0) begin
        if (ahb_hreadyout) begin
          xq_rdata[data] = ahb_hrdata;
          xq_err[data] = ahb_hresp;
          xq_waits[data] = waits;
          if (ahb_hresp && !first_error) fail($sformatf("one-cycle ERROR response to %h", xq_addr[data]));
          first_error = 1'b0;
          waits = 0;
          data = -1;
        end else begin
          waits++;
          if (ahb_hresp) first_error = 1'b1;
          else if (first_error) fail("ERROR response withdrawn");
          if (waits > 600) begin
            fail($sformatf("transfer to %h never completes", xq_addr[data]));
            for (int k = data; k < xq_n; k++) xq_abort[k] = 1'b1;
            return;
          end
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("HREADYOUT low or HRESP high with no transfer in its data phase");
      end
      // the address goes out on the falling edge and is taken on the rising edge after it
      if (ahb_hreadyout && next < xq_n) begin
        xq_cycle[next] = cyc;
        xq_ns[next] = $realtime + (bus_on_scan_clk ? 20.0 : 5.0);
        data = next;
        next++;
      end
      if (data < 0 && next >= xq_n) break;
      bus_edge();
      bus_address(next);
      ahb_hwdata = (data >= 0 && xq_write[data]) ? xq_wdata[data] : 32'($urandom);
    end
  endtask

  // time of the edge that closes each cycle, and of the last address phase taken
  realtime edge_ns [64];
  realtime address_ns = 0.0;
  always @(posedge clk_smp) edge_ns[cyc & 63] = $realtime;
  always @(posedge hclk) if (ahb_hsel && ahb_htrans[1] && ahb_hready) address_ns = $realtime;

  function automatic bit memory_read(logic [11:0] addr);
    return addr == A_CAPLO || addr >= A_RESULT;
  endfunction

  // expect: 0 OKAY, 1 ERROR, 2 either
  task automatic wr(logic [11:0] addr, logic [31:0] data, int expect_error = 0);
    xq_clear();
    xq_add(1'b1, addr, data);
    ahb_go();
    if (xq_abort[0]) return;
    if (expect_error != 2 && xq_err[0] != expect_error[0])
      fail($sformatf("write of %h to %h: %s, expected %s", data, addr, xq_err[0] ? "ERROR" : "OKAY",
                     expect_error != 0 ? "ERROR" : "OKAY"));
    // a CTRL write may wait one cycle for its data when a command could be refused
    if (!xq_err[0] && xq_waits[0] > (addr == A_CTRL ? 1 : 0))
      fail($sformatf("write to %h took %0d wait states", addr, xq_waits[0]));
  endtask

  task automatic rd(logic [11:0] addr, output logic [31:0] data, input int expect_error = 0);
    xq_clear();
    xq_add(1'b0, addr, '0);
    ahb_go();
    data = xq_rdata[0];
    if (xq_abort[0]) return;
    if (expect_error != 2 && xq_err[0] != expect_error[0])
      fail($sformatf("read of %h: %s, expected %s", addr, xq_err[0] ? "ERROR" : "OKAY",
                     expect_error != 0 ? "ERROR" : "OKAY"));
    // a register read takes exactly one wait state
    if (!xq_err[0] && xq_waits[0] != 1 && !memory_read(addr))
      fail($sformatf("read of %h took %0d wait states", addr, xq_waits[0]));
  endtask

  task automatic rd_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    rd(addr, data, 0);
    if (!xq_err[0] && (data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", addr, data & mask, expected & mask));
  endtask

  task automatic status(output logic [31:0] value);
    rd(A_STATUS, value, 0);
  endtask

  task automatic wait_status(int bit_index, bit level, int limit_cycles, string what);
    logic [31:0] value;
    int start;
    start = cyc;
    forever begin
      status(value);
      if (value[bit_index] == level) return;
      if (cyc - start > limit_cycles) begin
        fail($sformatf("%s not seen within %0d cycles (STATUS %h)", what, limit_cycles, value));
        return;
      end
      repeat (20) @(posedge hclk);
    end
  endtask

  task automatic tick(int n);
    repeat (n) @(posedge clk_smp);
  endtask

  task automatic send_marker(bit tx, output int m);
    @(posedge clk_smp);
    marker_req_tx = tx;
    marker_req = 1'b1;
    @(posedge clk_smp);
    m = marker_cycle;
  endtask

  task automatic marker(bit tx);
    int m;
    send_marker(tx, m);
  endtask

  // configuration through the registers
  task automatic write_config(int id);
    for (int e = 0; e < 8; e++) begin
      wr(A_ELEMENT + 12'(4 * e), {21'd0, cfg_code[id][e], cfg_dtx[id][e], cfg_drx[id][e]});
      wr(A_RXPAIR + 12'(4 * e), {16'd0, cfg_rxs[id][e], cfg_rxc[id][e]});
      wr(A_TXPAIR + 12'(4 * e), {16'd0, cfg_txs[id][e], cfg_txc[id][e]});
    end
  endtask

  task automatic apply_config(int id);
    write_config(id);
    wr(A_CTRL, 32'h2);
    wait_status(ST_APPLY_PENDING, 1'b1, 2000, "APPLY_PENDING");
    next_cfg = id;
  endtask

  task automatic release_config(int id, bit tx);
    apply_config(id);
    marker(tx);
    tick(24);
  endtask

  function automatic int random_config(int from, bit codes, bit delays, bit pairs);
    int id;
    int v;
    id = cfg_new(from);
    for (int e = 0; e < 8; e++) begin
      if (codes) cfg_code[id][e] = 3'($urandom);
      if (delays) begin
        cfg_drx[id][e] = 4'($urandom);
        cfg_dtx[id][e] = 4'($urandom);
      end
      if (pairs) begin
        v = $urandom_range(1023);
        cfg_rxc[id][e] = lane_vec[v][27:20];
        cfg_rxs[id][e] = lane_vec[v][35:28];
        v = $urandom_range(1023);
        cfg_txc[id][e] = lane_vec[v][27:20];
        cfg_txs[id][e] = lane_vec[v][35:28];
      end
    end
    return id;
  endfunction

  // resets
  task automatic smp_reset_minimum();
    rst_smp_n = 1'b0;
    #(4.0 * period_ns);
    rst_smp_n = 1'b1;
  endtask

  // low over exactly two rising edges of hclk, released after the second as the master does
  task automatic ahb_reset_minimum();
    ahb_hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask

  task automatic reset_both(real smp_cycles = 4.0, int hclk_cycles = 2);
    fork
      begin
        rst_smp_n = 1'b0;
        #(smp_cycles * period_ns);
        rst_smp_n = 1'b1;
      end
      begin
        ahb_hresetn = 1'b0;
        #(10.0 * hclk_cycles);
        @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
    join
  endtask

  task automatic read_lag_lanes();
    logic [31:0] value;
    status(value);
    lag_lanes = int'(value[31:24]);
    if (lag_lanes < 6 || lag_lanes > 10) begin
      fail($sformatf("STATUS.LAG_LANES reads %0d, outside 6 to 10", lag_lanes));
      lag_lanes = 8;
    end
    lag_index = lag_lanes - 6;
  endtask

  task automatic start_bench();
    for (int k = 0; k < 256; k++) wave[k] = {10'($urandom), 10'($urandom)};
    $readmemh("tests/cases/lanes.hex", lane_vec);
    // Both resets rise first, so that their assertion is an edge: a simulator starts registers
    // with an asynchronous reset only on that edge where their clock is gated off.
    rst_smp_n = 1'b1;
    ahb_hresetn = 1'b1;
    tick(3);
    reset_both(6.0, 3);
    checks_on = 1'b1;
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY after reset");
    read_lag_lanes();
    tick(16);
  endtask

  // calibration support
  task automatic write_run_registers();
    wr(A_SEED, 32'(vec[1]));
    for (int k = 0; k < 4; k++) wr(A_TONE + 12'(4 * k), 32'(vec[2 + k]));
    wr(A_CAPTURE, 32'(vec[6]) | (32'(vec[7]) << 8));
    wr(A_SOLVE, 32'(vec[8]) | (32'(vec[9]) << 16) | (32'(vec[10]) << 20));
  endtask

  function automatic void set_run_expectation();
    run_seed = int'(vec[1]);
    for (int k = 0; k < 4; k++) run_tone[k] = int'(vec[2 + k]);
    run_offset = int'(vec[6]);
    probe_max_interval = 0;
  endfunction

  function automatic int initial_config();
    int id;
    id = cfg_new(0);
    for (int e = 0; e < 8; e++) begin
      cfg_drx[id][e] = vec[37 + e][3:0];
      cfg_dtx[id][e] = vec[37 + e][7:4];
      cfg_code[id][e] = vec[37 + e][10:8];
      cfg_rxc[id][e] = vec[45 + e][7:0];
      cfg_rxs[id][e] = vec[45 + e][15:8];
      cfg_txc[id][e] = vec[53 + e][7:0];
      cfg_txs[id][e] = vec[53 + e][15:8];
    end
    return id;
  endfunction

  task automatic start_run();
    wr(A_CTRL, 32'h1);
    wait_status(ST_ARMED, 1'b1, 2000, "ARMED after START");
    run_arm = 1'b1;
  endtask

  task automatic wait_rounds(int count, int limit_cycles);
    int start;
    start = cyc;
    while (probe_starts < count) begin
      if (cyc - start > limit_cycles) begin
        fail($sformatf("only %0d rounds started within %0d cycles", probe_starts, limit_cycles));
        return;
      end
      tick(64);
    end
  endtask

  // the last round ends at MEAS_DONE; the figure is an upper bound by the crossing into hclk
  task automatic measure_last_round(output int length);
    bit seen;
    length = 0;
    seen = 1'b0;
    while (cyc < probe_ps[31] + 4500) tick(16);
    for (int poll = 0; poll < 200 && !seen; poll++) begin
      xq_clear();
      for (int k = 0; k < 16; k++) xq_add(1'b0, A_STATUS, '0);
      ahb_go();
      for (int k = 0; k < 16 && !seen; k++) begin
        if (xq_rdata[k][ST_MEAS_DONE]) begin
          seen = 1'b1;
          length = xq_cycle[k] + 2 - probe_ps[31];
        end
      end
    end
    if (!seen) fail("MEAS_DONE not seen after the last round");
  endtask

  task automatic wait_solution(int limit_cycles, output bit saw_solving);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] data;
    bit refused;
    int start;
    start = cyc;
    saw_solving = 1'b0;
    forever begin
      status(status_before);
      if (status_before[ST_SOLVING] && !saw_solving) begin
        saw_solving = 1'b1;
        // configuration writes and APPLY stay refused into SOLUTION_PENDING, so they are safe to try here
        wr(A_ELEMENT + 12'd4, 32'h0000_0123, 1);
        wr(A_CTRL, 32'h2, 1);
        rd(A_RESULT + 12'd8, data, 2);
        refused = xq_err[0];
        rd(A_CAPLO, data, 2);
        refused = refused & xq_err[0];
        status(status_after);
        if (status_after[ST_SOLVING] && !refused) fail("memory window read answered OKAY while SOLVING");
      end
      if (status_before[ST_PENDING]) begin
        if (status_before[ST_SOLVING] || status_before[ST_RUNNING] || !status_before[ST_MEAS_DONE])
          fail($sformatf("STATUS %h with the solution pending", status_before));
        return;
      end
      if (cyc - start > limit_cycles) begin
        fail($sformatf("no solution within %0d cycles (STATUS %h)", limit_cycles, status_before));
        return;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  // Words from full_words on are read by their low half alone (quality, lag and the low bits of
  // the imaginary sum), because a RESULT read takes about 47 cycles and the runs share a CPU budget.
  task automatic check_results(int run, int full_words = 256);
    logic [63:0] expected;
    logic [63:0] got;
    logic [63:0] mask;
    int low [16];
    int bad;
    bad = 0;
    for (int a0 = 0; a0 < 256; a0 += 16) begin
      xq_clear();
      for (int k = 0; k < 16; k++) begin
        low[k] = xq_n;
        xq_add(1'b0, A_RESULT + 12'(8 * (a0 + k)), '0);
        if (a0 + k < full_words) xq_add(1'b0, A_RESULT + 12'(8 * (a0 + k) + 4), '0);
      end
      ahb_go();
      for (int k = 0; k < 16; k++) begin
        expected = run_word(run, 32'h100 + 256 * lag_index + a0 + k);
        mask = a0 + k < full_words ? '1 : 64'hFFFF_FFFF;
        got = a0 + k < full_words ? {xq_rdata[low[k] + 1], xq_rdata[low[k]]} : {32'd0, xq_rdata[low[k]]};
        if (xq_err[low[k]] || (a0 + k < full_words && xq_err[low[k] + 1])) begin
          fail($sformatf("RESULT read of word %0d refused", a0 + k));
          bad++;
        end else if (got != (expected & mask)) begin
          bad++;
          if (bad <= 8)
            fail($sformatf("result word %0d (tone %0d, tx %0d, rx %0d): %h, model %h", a0 + k, (a0 + k) / 64,
                           ((a0 + k) / 8) % 8, (a0 + k) % 8, got, expected & mask));
        end
      end
    end
    if (bad != 0) fail($sformatf("%0d of 256 result words differ from the model", bad));
    else if (full_words < 256)
      note($sformatf("run %0d: all 256 result words match the model, from word %0d on in their low half", run,
                     full_words));
    else note($sformatf("run %0d: all 256 result words match the model", run));
  endtask

  task automatic check_run_status(int run);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] diagonal;
    int links;
    int link_tones;
    expected = run_word(run, lag_index);
    mask = run_word(run, 8 + lag_index);
    status(value);
    if (value[ST_EDGE] != expected[0]) fail($sformatf("STATUS.EDGE_PEAK %0d, model %0d", value[ST_EDGE], expected[0]));
    if (value[ST_CLIP] != expected[1]) fail($sformatf("STATUS.CLIP %0d, model %0d", value[ST_CLIP], expected[1]));
    if (value[ST_ALIGN]) fail("STATUS.ALIGN_ERROR set");
    links = int'(expected[15:8]);
    link_tones = int'(expected[23:16]);
    // the count is read either over links or over links and tones
    if (int'(value[23:16]) != links && int'(value[23:16]) != link_tones)
      fail($sformatf("STATUS.EXCLUDED %0d, model %0d links (%0d link-tones)", value[23:16], links, link_tones));
    rd(A_EXCL_LO, low, 0);
    rd(A_EXCL_HI, high, 0);
    diagonal = 64'h8040_2010_0804_0201;
    if (({high, low} & ~diagonal) != mask)
      fail($sformatf("EXCLUDED_HI/LO %h, model %h", {high, low} & ~diagonal, mask));
  endtask

  // compares the solver's registers with the model and returns them as a lane configuration
  task automatic check_solution(int run, output int id, input int kept_from = 0);
    logic [63:0] model;
    logic [31:0] element;
    logic [31:0] rx_pair;
    logic [31:0] tx_pair;
    int bad;
    bad = 0;
    id = cfg_new(kept_from);
    for (int e = 0; e < 8; e++) begin
      model = run_word(run, 32'h20 + 8 * lag_index + e);
      if (model[48]) begin
        note($sformatf("element %0d has no used link and keeps its configuration", e));
        continue;
      end
      rd(A_ELEMENT + 12'(4 * e), element, 0);
      rd(A_RXPAIR + 12'(4 * e), rx_pair, 0);
      rd(A_TXPAIR + 12'(4 * e), tx_pair, 0);
      if (element[10:8] != model[10:8]) begin
        bad++;
        fail($sformatf("element %0d code %0d, model %0d", e, element[10:8], model[10:8]));
      end
      if (element[3:0] != model[3:0] || element[7:4] != model[7:4]) begin
        bad++;
        fail($sformatf("element %0d delays rx %0d tx %0d, model rx %0d tx %0d", e, element[3:0], element[7:4],
                       model[3:0], model[7:4]));
      end
      if (!pair_close(rx_pair[15:0], model[31:16]) || !pair_close(tx_pair[15:0], model[47:32])) begin
        bad++;
        fail($sformatf("element %0d pairs rx (%0d, %0d) tx (%0d, %0d), model rx (%0d, %0d) tx (%0d, %0d)", e,
                       s8(rx_pair[7:0]), s8(rx_pair[15:8]), s8(tx_pair[7:0]), s8(tx_pair[15:8]), s8(model[23:16]),
                       s8(model[31:24]), s8(model[39:32]), s8(model[47:40])));
      end
      cfg_drx[id][e] = element[3:0];
      cfg_dtx[id][e] = element[7:4];
      cfg_code[id][e] = element[10:8];
      cfg_rxc[id][e] = rx_pair[7:0];
      cfg_rxs[id][e] = rx_pair[15:8];
      cfg_txc[id][e] = tx_pair[7:0];
      cfg_txs[id][e] = tx_pair[15:8];
    end
    if (bad == 0) note($sformatf("run %0d: codes and delays exact, pairs within 3 LSB of the model", run));
  endtask

  function automatic bit pair_close(logic [15:0] got, logic [15:0] model);
    int dc;
    int ds;
    dc = s8(got[7:0]) - s8(model[7:0]);
    ds = s8(got[15:8]) - s8(model[15:8]);
    return dc >= -3 && dc <= 3 && ds >= -3 && ds <= 3;
  endfunction

  task automatic read_capture(int buffer, int word, output logic [47:0] data, output bit error);
    logic [31:0] low;
    logic [31:0] high;
    wr(A_CAPSEL, 32'(word) | (32'(buffer) << 8));
    rd(A_CAPLO, low, 2);
    error = xq_err[0];
    rd(A_CAPHI, high, 0);
    data = {high[15:0], low};
  endtask

  task automatic check_capture(int run, int section, int buffer, int word);
    logic [47:0] data;
    logic [63:0] expected;
    bit error;
    expected = run_word(run, section + 256 * buffer + word);
    read_capture(buffer, word, data, error);
    if (error) fail($sformatf("capture read of buffer %0d word %0d refused", buffer, word));
    else if (data != expected[47:0])
      fail($sformatf("capture buffer %0d word %0d: %h, model %h", buffer, word, data, expected[47:0]));
  endtask

  task automatic check_round_figure(int last);
    int figure;
    figure = probe_max_interval > last ? probe_max_interval : last;
    if (test_name == "workload") $display("FIGURE round_cycles %0d", figure);
    note($sformatf("longest probe-to-probe round %0d cycles, last round to MEAS_DONE at most %0d cycles",
                   probe_max_interval, last));
    if (last > ROUND_LIMIT) fail($sformatf("last round took %0d cycles", last));
  endtask

  // lock: every configuration write, START and APPLY are refused
  task automatic check_lock(string when, bit start_refused = 1'b1);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [11:0] targets [7];
    targets = '{A_SEED, A_TONE + 12'd4, A_CAPTURE, A_SOLVE, A_ELEMENT + 12'd8, A_RXPAIR + 12'd12, A_TXPAIR + 12'd28};
    foreach (targets[k]) begin
      rd(targets[k], status_before, 0);
      wr(targets[k], ~status_before, 1);
      rd(targets[k], status_after, 0);
      if (status_after != status_before) fail($sformatf("locked register %h changed %s", targets[k], when));
    end
    wr(A_CTRL, 32'h2, 1);
    if (start_refused) wr(A_CTRL, 32'h1, 1);
  endtask

  // tests

  task automatic test_lanes();
    int id_a;
    int id_b;
    int id_c;
    int id_x;
    int id_y;
    int m;
    int start;
    logic [31:0] value;
    logic [19:0] got;
    bit pending;
    int phases;
    int bad;
    start_bench();

    // the bench's rotator against the model
    bad = 0;
    for (int v = 0; v < 1024; v++) begin
      got = lane_rotate(lane_vec[v][19:0], lane_vec[v][27:20], lane_vec[v][35:28]);
      if (got != lane_vec[v][55:36]) bad++;
    end
    if (bad != 0) fail($sformatf("bench rotator differs from the model in %0d of 1024 vectors", bad));

    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 80;
    marker(1'b0);
    tick(40);

    // delays 0, 1 and 15 in both directions across releases
    id_a = random_config(0, 1, 1, 1);
    id_b = random_config(0, 1, 1, 1);
    for (int e = 0; e < 8; e++) begin
      cfg_drx[id_a][e] = (e % 3 == 0) ? 0 : (e % 3 == 1) ? 1 : 15;
      cfg_dtx[id_a][e] = (e % 3 == 0) ? 15 : (e % 3 == 1) ? 0 : 1;
      cfg_drx[id_b][e] = cfg_dtx[id_a][e];
      cfg_dtx[id_b][e] = cfg_drx[id_a][e];
    end
    apply_config(id_a);
    marker(1'b0);
    tick(60);
    marker(1'b1);
    tick(60);
    apply_config(id_b);
    marker(1'b1);
    tick(60);
    marker(1'b0);
    tick(60);
    apply_config(id_a);
    marker(1'b0);
    tick(60);

    // direction changes with every sample valid on both inputs
    valid_percent = 100;
    marker(1'b1);
    tick(50);
    marker(1'b0);
    tick(50);
    id_c = random_config(id_a, 1, 1, 1);
    apply_config(id_c);
    marker(1'b1);
    tick(50);
    marker(1'b0);
    tick(50);

    // a second marker while the first release is pending
    valid_percent = 90;
    @(posedge clk_smp);
    marker_req_tx = 1'b1;
    marker_req = 1'b1;
    tick(2);
    marker_req_tx = 1'b0;
    marker_req = 1'b1;
    tick(60);

    // LO codes at releases in every phase of the divider
    for (int k = 0; k < 12; k++) begin
      id_x = random_config(next_cfg, 1, 0, 0);
      apply_config(id_x);
      @(negedge clk_smp);
      start = cyc;
      // the marker goes out in cycle start + 1 + wait, and lo_clk rises at edges lo_rise_last - 1 modulo 4
      tick(((k % 4) - (start + 4 - (lo_rise_last - 1))) & 3);
      marker(1'(k % 2));
      tick(30);
    end
    phases = 0;
    for (int k = 0; k < 4; k++) if (lo_update_delay[k] > 0) phases++;
    if (phases != 4)
      fail($sformatf("releases met only %0d of the 4 divider phases (%0d %0d %0d %0d)", phases, lo_update_delay[0],
                     lo_update_delay[1], lo_update_delay[2], lo_update_delay[3]));
    else note($sformatf("lo_phase updated 1, 2, 3 and 4 cycles after a release: %0d %0d %0d %0d times",
                        lo_update_delay[0], lo_update_delay[1], lo_update_delay[2], lo_update_delay[3]));

    // APPLY against a release, swept over the crossing in three phases of hclk against clk_smp,
    // since the cycle that the command reaches moves with that phase
    for (int k = 0; k < 42; k++) begin
      id_x = next_cfg;
      id_y = random_config(id_x, 1, 1, 1);
      write_config(id_y);
      release_alt = id_y;
      #(3.3 * real'(k / 14));
      fork
        wr(A_CTRL, 32'h2);
        begin
          tick(k % 14);
          send_marker(1'(k % 2), m);
        end
      join
      tick(40);
      release_alt = -1;
      status(value);
      pending = value[ST_APPLY_PENDING];
      if (fr_cand[(fr_count - 1) % NFR] == 2'b11) fail("release after the APPLY sweep left both outcomes open");
      if (pending && fr_cand[(fr_count - 1) % NFR] != 2'b01)
        fail($sformatf("APPLY still pending, yet the release %0d cycles after it took the new configuration", k % 14));
      if (!pending && fr_cand[(fr_count - 1) % NFR] != 2'b10)
        fail($sformatf("APPLY taken, yet the release %0d cycles after it kept the old configuration", k % 14));
      next_cfg = id_y;
      if (pending) begin
        marker(1'(k % 2));
        tick(30);
        status(value);
        if (value[ST_APPLY_PENDING]) fail("APPLY_PENDING survives the following release");
      end
      tick(20);
    end

    // long frames with invalid samples
    valid_percent = 50;
    id_x = random_config(next_cfg, 1, 1, 1);
    release_config(id_x, 1'b1);
    tick(100);
    marker(1'b0);
    tick(100);
    tx_source = SRC_IDLE;
    rx_source = SRC_IDLE;
    tick(40);
  endtask

  // lanes against rst_smp_n in test mode
  function automatic logic [20:0] reset_pair_word(logic [20:0] sample);
    return sample[20] ? {1'b1, lane_rotate(sample[19:0], 8'd127, 8'd0)} : 21'd0;
  endfunction

  function automatic void scan_lane_check(int e, int p, int q, logic [20:0] expected);
    logic [20:0] out;
    out = port_word(e, p);
    if (out != expected)
      fail($sformatf("%s_out[%0d] in test mode, cycle %0d after rst_smp_n rose: got valid %b I %0d Q %0d, %s",
                     p != 0 ? "tx" : "rx", e, q, out[20], s10(out[9:0]), s10(out[19:10]),
                     $sformatf("expected valid %b I %0d Q %0d", expected[20], s10(expected[9:0]), s10(expected[19:10]))),
           p != 0 ? F_TX : F_RX);
  endfunction

  // The bypass leaves every lane out of reset from the first scan_clk edge after rst_smp_n rises, so the
  // input of cycle 1 is the first that a lane takes. Which direction a lane carries before its first
  // marker is left open, so a port carries either every word from cycle 1 on or none, in all lanes alike.
  task automatic test_mode_reset_release();
    localparam int MARKER = 10;
    logic [20:0] sample [2][8][MARKER + 16];
    bit carries [2][8];
    logic [7:0] carrying;
    logic [20:0] out;
    int q;

    smp_stimulus = 1'b0;
    frame_marker = 1'b0;
    @(negedge scan_clk);
    rst_smp_n = 1'b0;
    repeat (4) begin
      @(negedge scan_clk);
      if (rx_out_valid != 0 || rx_out_i != 0 || rx_out_q != 0 || tx_out_valid != 0 || tx_out_i != 0 ||
          tx_out_q != 0 || lo_phase != 0)
        fail("lanes or lo_phase not cleared by rst_smp_n in test mode", F_PT);
    end

    // released halfway between two scan_clk edges, with a transmit marker in cycle MARKER
    rst_smp_n = 1'b1;
    for (int c = 1; c <= MARKER + 14; c++) begin
      for (int e = 0; e < 8; e++) begin
        for (int p = 0; p < 2; p++) sample[p][e][c] = {c == 1 || $urandom_range(99) < 80, random_value(), random_value()};
        {rx_in_valid[e], rx_in_q[10 * e +: 10], rx_in_i[10 * e +: 10]} = sample[0][e][c];
        {tx_in_valid[e], tx_in_q[10 * e +: 10], tx_in_i[10 * e +: 10]} = sample[1][e][c];
      end
      frame_marker = c == MARKER;
      frame_tx = c == MARKER ? 1'b1 : 1'($urandom);
      @(negedge scan_clk);

      // outputs of cycle q, which carry the inputs of cycle q - 6
      q = c + 1;
      if (lo_phase != 0) fail($sformatf("lo_phase %h in test mode after rst_smp_n", lo_phase), F_LO);
      for (int p = 0; p < 2; p++) begin
        if (q == 7) begin
          for (int e = 0; e < 8; e++) carrying[e] = port_word(e, p) != 0;
          if (carrying != 8'h00 && carrying != 8'hFF)
            fail($sformatf("%s_out carries the input of the first cycle after rst_smp_n in test mode in lanes %b only",
                           p != 0 ? "tx" : "rx", carrying), p != 0 ? F_TX : F_RX);
          for (int e = 0; e < 8; e++) carries[p][e] = carrying[e];
        end
        for (int e = 0; e < 8; e++) begin
          if (q < 7 || (p == 0 && q >= MARKER + 4)) begin
            scan_lane_check(e, p, q, 21'd0);
          end else if (carries[p][e] || (p != 0 && q >= MARKER + 8)) begin
            scan_lane_check(e, p, q, reset_pair_word(sample[p][e][q - 6]));
          end else if (q < MARKER + 4) begin
            scan_lane_check(e, p, q, 21'd0);
          end else begin
            out = port_word(e, p);
            if (!out[20] && out[19:0] != 0) fail($sformatf("tx_out[%0d]: invalid word with nonzero I or Q in test mode", e), F_TX);
          end
        end
      end
      if (q == 7)
        for (int e = 0; e < 8; e++)
          if (carries[0][e] && carries[1][e]) fail($sformatf("lane %0d carries both directions after rst_smp_n in test mode", e));
    end
    smp_stimulus = 1'b1;
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [191:0] stage_first;
    logic [191:0] stage_second;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [8];
    start_bench();

    // reset values
    rd_check(A_ID, 32'h50AC_0100);
    rd_check(A_CTRL, 32'h0);
    rd_check(A_STATUS, {8'(lag_lanes), 8'd0, 8'd0, 8'h80});
    rd_check(A_SEED, 32'h1);
    rd_check(A_TONE, 32'h0);
    rd_check(A_TONE + 12'd4, 32'h1000);
    rd_check(A_TONE + 12'd8, 32'h2000);
    rd_check(A_TONE + 12'd12, 32'h3000);
    rd_check(A_CAPTURE, 32'h10);
    rd_check(A_SOLVE, 32'h0004_0040);
    rd_check(A_EXCL_LO, 32'h0);
    rd_check(A_EXCL_HI, 32'h0);
    for (int e = 0; e < 8; e++) begin
      rd_check(A_ELEMENT + 12'(4 * e), 32'h0);
      rd_check(A_RXPAIR + 12'(4 * e), 32'h7F);
      rd_check(A_TXPAIR + 12'(4 * e), 32'h7F);
    end
    rd_check(A_CAPSEL, 32'h0);
    rd_check(A_CAPHI, 32'h0);

    // writable fields
    wr(A_SEED, 32'hFFFF_FFFF);
    rd_check(A_SEED, 32'h7FFF);
    wr(A_TONE + 12'd8, 32'hFFFF_FFFF);
    rd_check(A_TONE + 12'd8, 32'hFFFF);
    wr(A_CAPTURE, 32'hFFFF_FFFF);
    rd_check(A_CAPTURE, 32'hFF3F);
    wr(A_SOLVE, 32'hFFFF_FFFF);
    rd_check(A_SOLVE, 32'hFFF7_0FFF);
    wr(A_ELEMENT + 12'd20, 32'hFFFF_FFFF);
    rd_check(A_ELEMENT + 12'd20, 32'h7FF);
    wr(A_RXPAIR + 12'd4, 32'hFFFF_FFFF);
    rd_check(A_RXPAIR + 12'd4, 32'hFFFF);
    wr(A_TXPAIR + 12'd28, 32'hFFFF_FFFF);
    rd_check(A_TXPAIR + 12'd28, 32'hFFFF);
    wr(A_CAPSEL, 32'hFFFF_FFFF);
    rd_check(A_CAPSEL, 32'h7FF);
    for (int k = 0; k < 4; k++) begin
      value = $urandom;
      wr(A_TONE + 12'(4 * k), value);
      rd_check(A_TONE + 12'(4 * k), value & 32'hFFFF);
    end
    wr(A_SEED, 32'h0000_4321);

    // sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      xq_clear();
      xq_add(1'b1, A_SEED, 32'h0000_0055, 3'(size));
      xq_add(1'b0, A_SEED, '0, 3'(size));
      ahb_go();
      if (!xq_err[0] || !xq_err[1]) fail($sformatf("HSIZE %0d not refused", size));
    end
    for (int k = 1; k < 4; k++) begin
      wr(A_SEED + 12'(k), 32'h0000_0066, 1);
      rd(A_SEED + 12'(k), value, 1);
    end
    rd_check(A_SEED, 32'h4321);

    // addresses outside the map and writes to read-only registers
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h0A0, 12'h0FC, 12'h10C, 12'h200, 12'h5F0, 12'h7FC};
    foreach (unmapped[k]) begin
      wr(unmapped[k], 32'hFFFF_FFFF, 1);
      rd(unmapped[k], value, 1);
    end
    read_only = '{A_ID, A_STATUS, A_EXCL_LO, A_EXCL_HI, A_CAPLO, A_CAPHI, A_RESULT, 12'hFFC};
    foreach (read_only[k]) wr(read_only[k], 32'hFFFF_FFFF, 1);
    rd_check(A_ID, 32'h50AC_0100);
    rd_check(A_STATUS, {8'(lag_lanes), 8'd0, 8'd0, 8'h80});
    rd_check(A_CAPHI, 32'h0);
    wr(A_CTRL, 32'hFFFF_FFFC);
    rd_check(A_STATUS, {8'(lag_lanes), 8'd0, 8'd0, 8'h80});
    rd_check(A_CTRL, 32'h0);

    // pipelined transfers, errors among them, and bursts
    xq_clear();
    xq_add(1'b1, A_TONE, 32'h0000_1111);
    xq_add(1'b1, A_TONE + 12'd4, 32'h0000_2222, 3'd2, 2'b11);
    xq_add(1'b1, A_ID, 32'h0, 3'd2, 2'b11);
    xq_add(1'b1, A_TONE + 12'd8, 32'h0000_3333, 3'd2, 2'b11);
    xq_add(1'b0, A_TONE, '0);
    xq_add(1'b0, 12'h050 + 12'h1, '0, 3'd2, 2'b11);
    xq_add(1'b0, A_TONE + 12'd4, '0, 3'd2, 2'b11);
    xq_add(1'b1, A_TONE + 12'd12, 32'h0000_4444, 3'd1);
    xq_add(1'b0, A_TONE + 12'd8, '0, 3'd2, 2'b11);
    xq_add(1'b0, A_TONE + 12'd12, '0, 3'd2, 2'b11);
    xq_add(1'b0, A_SEED, '0, 3'd2, 2'b11);
    ahb_go();
    if (xq_err[0] || xq_err[1] || !xq_err[2] || xq_err[3] || xq_err[4] || !xq_err[5] || xq_err[6] || !xq_err[7] ||
        xq_err[8] || xq_err[9] || xq_err[10])
      fail("pipelined sequence: wrong responses");
    if (xq_rdata[4] != 32'h1111 || xq_rdata[6] != 32'h2222 || xq_rdata[8] != 32'h3333 || xq_rdata[10] != 32'h4321)
      fail("pipelined sequence: wrong read data");
    for (int k = 0; k < 11; k++) begin
      if (!xq_err[k] && xq_waits[k] != (xq_write[k] ? 0 : 1))
        fail($sformatf("pipelined transfer %0d took %0d wait states", k, xq_waits[k]));
      if (xq_err[k] && xq_waits[k] != 1) fail($sformatf("ERROR response of transfer %0d took %0d cycles", k, xq_waits[k] + 1));
    end
    if (xq_rdata[9] == 32'h4444) fail("halfword write took effect");

    // IDLE and BUSY, a deselected slave, and HREADY low are no transfers
    xq_clear();
    xq_add(1'b1, A_SEED, 32'h0000_0777, 3'd2, 2'b00);
    xq_add(1'b1, A_SEED, 32'h0000_0777, 3'd2, 2'b01);
    ahb_go();
    if (xq_err[0] || xq_err[1]) fail("IDLE or BUSY answered with ERROR");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = A_SEED;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0999;
    ahb_hsel = 1'b1;
    hready_low = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0AAA;
    hready_low = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    rd_check(A_SEED, 32'h4321);

    // APPLY puts the registers in force at the next release
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 70;
    marker(1'b0);
    tick(30);
    release_config(random_config(0, 1, 1, 1), 1'b0);
    status(value);
    if (value[ST_APPLY_PENDING]) fail("APPLY_PENDING after the release");

    // the lock while ARMED
    wr(A_CTRL, 32'h1);
    wait_status(ST_ARMED, 1'b1, 2000, "ARMED");
    check_lock("while ARMED");
    wr(A_CAPSEL, 32'h0000_0203);
    rd_check(A_CAPSEL, 32'h0000_0203);
    rd(A_CAPLO, value, 0);
    rd(A_RESULT + 12'd8, value, 0);
    status(value);
    if (value[6:0] != 7'b0000001) fail($sformatf("STATUS %h while armed", value));

    // a sample reset abandons the armed engine and keeps the registers
    rx_source = SRC_IDLE;
    tx_source = SRC_IDLE;
    fork
      begin
        rst_smp_n = 1'b0;
        #(40.0 * period_ns);
        rst_smp_n = 1'b1;
      end
      begin
        @(negedge hclk);
        wr(A_CTRL, 32'h1, 1);
        wr(A_CTRL, 32'h2, 1);
        rd(A_CAPLO, value, 1);
        rd(A_RESULT, value, 1);
        status(value);
        if (value[ST_SMP_READY]) fail("SMP_READY while rst_smp_n is low");
        wr(A_SEED, 32'h0000_1357);
      end
    join
    wr(A_CTRL, 32'h1, 1);
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY after rst_smp_n");
    rd_check(A_SEED, 32'h1357);
    rd_check(A_CAPSEL, 32'h0000_0203);
    status(value);
    if (value[6:0] != 0) fail($sformatf("engine status %h after rst_smp_n", value[6:0]));
    wr(A_SEED, 32'h0000_0001);
    rd_check(A_SEED, 32'h1);
    tick(20);

    // test mode with scan_en low
    // scan_clk drives every root and a register still loads only on its own write. The AHB
    // slave is reset first, since switching the roots can glitch hclk.
    checks_on = 1'b0;
    scan_en_random = 1'b0;
    scan_en = 1'b0;
    scan_clock_on = 1'b1;
    @(negedge scan_clk);
    test_mode = 1'b1;
    bus_on_scan_clk = 1'b1;
    ahb_hresetn = 1'b0;
    repeat (2) @(negedge scan_clk);
    ahb_hresetn = 1'b1;
    xq_now = 1'b1;
    rd_check(A_ID, 32'h50AC_0100);
    wr(A_SEED, 32'h0000_5A5A);
    wr(A_TONE + 12'd4, 32'h0000_1234);
    wr(A_ELEMENT + 12'd12, 32'h0000_0563);
    wr(A_CAPSEL, 32'h0000_0321);
    repeat (3) @(negedge scan_clk);
    rd_check(A_SEED, 32'h5A5A);
    rd_check(A_TONE, 32'h0);
    rd_check(A_TONE + 12'd4, 32'h1234);
    rd_check(A_CAPTURE, 32'h10);
    rd_check(A_ELEMENT + 12'd8, 32'h0);
    rd_check(A_ELEMENT + 12'd12, 32'h563);
    rd_check(A_RXPAIR + 12'd12, 32'h7F);
    rd_check(A_CAPSEL, 32'h0000_0321);

    // The reset synchronizers pass rst_smp_n straight through in test mode, so the bus stages
    // clear while it is low and load again from the first scan_clk edge after it rises.
    pt_random = 1'b0;
    for (int k = 0; k < 22; k++) begin
      @(negedge scan_clk);
      if (!rst_smp_n) begin
        stage_first = '0;
        stage_second = '0;
      end else begin
        stage_second = stage_first;
        stage_first = pt_in;
      end
      if (k > 0 && pt_out != stage_second)
        fail($sformatf("pt_out in test mode, %0d scan_clk cycles into the sequence, is not the stages' word", k), F_PT);
      rst_smp_n = !(k < 4 || (k >= 10 && k < 14));
      pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    pt_random = 1'b1;
    test_mode_reset_release();

    // back to functional mode through both resets
    @(negedge scan_clk);
    test_mode = 1'b0;
    bus_on_scan_clk = 1'b0;
    scan_en_random = 1'b1;
    fork
      reset_both();
      begin
        tick(2);
        checks_on = 1'b1;
      end
    join
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY after test mode");
    rd_check(A_SEED, 32'h1);
    rd_check(A_ELEMENT + 12'd12, 32'h0);
    tick(20);
  endtask

  task automatic test_workload();
    int id;
    int solution;
    int last;
    int m;
    logic [31:0] value;
    bit saw_solving;
    start_bench();
    load_scenario("workload");
    set_run_expectation();
    write_run_registers();
    rx_source = SRC_CHANNEL;
    tx_source = SRC_IDLE;
    marker(1'b0);
    tick(30);
    id = initial_config();
    release_config(id, 1'b0);

    // one calibration run at capture offset 63
    start_run();
    check_lock("while ARMED");
    marker(1'b0);
    wait_rounds(2, 20000);
    status(value);
    if (!value[ST_RUNNING] || value[ST_ARMED]) fail($sformatf("STATUS %h during the rounds", value));
    rd(A_RESULT, value, 1);
    rd(A_CAPLO, value, 1);
    wait_rounds(32, 200000);
    measure_last_round(last);
    check_round_figure(last);
    wait_solution(2000000, saw_solving);
    check_run_status(0);
    check_results(0);
    check_solution(0, solution);
    for (int r = 0; r < 8; r++) begin
      check_capture(0, 32'hE00, r, 0);
      check_capture(0, 32'hE00, r, 255);
    end
    for (int w = 1; w < 255; w += 7) check_capture(0, 32'hE00, w % 8, w);

    // the solution goes into force at the next release
    next_cfg = solution;
    marker(1'b0);
    tick(30);
    run_active = 1'b0;
    status(value);
    if (!value[ST_APPLIED] || value[ST_PENDING]) fail($sformatf("STATUS %h after the applying release", value));

    // both directions line up on one wavefront
    wave_cfg = solution;
    wave_rx_total = 0;
    wave_tx_total = 0;
    for (int e = 0; e < 8; e++) begin
      if (ch_drx[e] + cfg_drx[solution][e] > wave_rx_total) wave_rx_total = ch_drx[e] + cfg_drx[solution][e];
      if (ch_dtx[e] + cfg_dtx[solution][e] > wave_tx_total) wave_tx_total = ch_dtx[e] + cfg_dtx[solution][e];
    end
    rx_source = SRC_WAVE;
    tick(40);
    wave_rx_check = 1'b1;
    tick(200);
    wave_rx_check = 1'b0;
    tx_source = SRC_WAVE;
    send_marker(1'b1, m);
    tick(40);
    wave_tx_check = 1'b1;
    tick(200);
    wave_tx_check = 1'b0;
    if (wave_rx_hits < 8 * 200 || wave_tx_hits < 8 * 200) fail("alignment check did not run");
    else note($sformatf("receive paths align at %0d cycles and transmit paths at %0d cycles plus the lane latency",
                        wave_rx_total, wave_tx_total));

    // sustained traffic in both directions
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 95;
    for (int k = 0; k < 8; k++) begin
      marker(1'(k % 2));
      tick(500);
    end
    rx_source = SRC_IDLE;
    tx_source = SRC_IDLE;
    tick(40);
  endtask

  task automatic test_rerun();
    int id;
    int solution_a;
    int solution_b;
    int last;
    int m;
    int reads;
    int late_okay;
    int errors_seen;
    logic [31:0] value;
    bit saw_solving;
    bit done;
    start_bench();
    load_scenario("rerun");
    set_run_expectation();
    write_run_registers();
    rx_source = SRC_CHANNEL;
    tx_source = SRC_IDLE;
    marker(1'b0);
    tick(30);
    id = initial_config();
    release_config(id, 1'b0);

    // capture reads while armed race the first capture writes at offset 0
    start_run();
    wr(A_CAPSEL, 32'h0000_0000);
    done = 1'b0;
    m = 0;
    reads = 0;
    late_okay = 0;
    errors_seen = 0;
    fork
      begin
        while (!done) begin
          xq_clear();
          for (int k = 0; k < 8; k++) xq_add(1'b0, A_CAPLO, '0);
          ahb_go();
          for (int k = 0; k < 8; k++) begin
            reads++;
            if (xq_err[k]) errors_seen++;
            else if (m > 0 && xq_cycle[k] >= m + 12) late_okay++;
          end
          if (probe_starts > 0 && cyc > probe_ps[0] + 600) done = 1'b1;
        end
      end
      begin
        tick(60);
        send_marker(1'b0, m);
      end
    join
    if (late_okay != 0) fail($sformatf("%0d capture reads accepted after the run began were answered OKAY", late_okay));
    note($sformatf("%0d capture reads across the start of the run, %0d refused", reads, errors_seen));

    // the lock and the memory windows while RUNNING
    wait_rounds(3, 20000);
    check_lock("while RUNNING");
    rd(A_RESULT + 12'd16, value, 1);
    rd(A_CAPLO, value, 1);
    wr(A_CAPSEL, 32'h0000_0105);

    // transmit frame in mid-run: only the probe leaves on tx_out
    wait_rounds(9, 60000);
    tx_source = SRC_RANDOM;
    valid_percent = 100;
    marker(1'b1);
    tick(700);
    marker(1'b0);
    tx_source = SRC_IDLE;
    wait_rounds(32, 200000);
    measure_last_round(last);
    check_round_figure(last);
    wait_solution(2000000, saw_solving);
    if (!saw_solving) note("SOLVING was not caught by the STATUS polls; its lock was not tested");
    check_lock("while SOLUTION_PENDING", 1'b0);
    check_run_status(0);
    check_results(0);
    check_solution(0, solution_a, id);

    // START before the release that applies run 0; the same release applies it and begins run 1
    wr(A_CTRL, 32'h1);
    wait_status(ST_ARMED, 1'b1, 2000, "ARMED with a solution pending");
    status(value);
    if (!value[ST_PENDING] || value[ST_MEAS_DONE] || value[ST_APPLIED])
      fail($sformatf("STATUS %h after START with a solution pending", value));
    next_cfg = solution_a;
    run_arm = 1'b1;
    marker(1'b0);

    // a marker in mid-run keeps the configuration in force
    wait_rounds(12, 100000);
    marker(1'b0);

    // an AHB reset during the rounds: the run goes on and its results are checked below
    wait_rounds(16, 100000);
    @(negedge hclk);
    #4.1;
    ahb_reset_minimum();
    xq_now = 1'b1;
    status(value);
    if (!value[ST_RUNNING] || !value[ST_SMP_READY])
      fail($sformatf("STATUS %h after an AHB reset during the rounds", value));
    rd_check(A_SEED, 32'h1);
    wait_rounds(20, 100000);
    marker(1'b0);
    wait_rounds(32, 100000);
    measure_last_round(last);
    check_round_figure(last);

    // an AHB reset while the solver works: the run goes on and its solution is still applied
    for (int poll = 0; poll < 200; poll++) begin
      status(value);
      if (value[ST_SOLVING] || value[ST_PENDING]) break;
    end
    if (!value[ST_SOLVING]) begin
      note("SOLVING not seen after MEAS_DONE, so the AHB reset during a run was not tested");
    end else begin
      @(negedge hclk);
      #2.9;
      ahb_hresetn = 1'b0;
      #20.0;
      @(negedge hclk);
      ahb_hresetn = 1'b1;
      xq_now = 1'b1;
      rd_check(A_ID, 32'h50AC_0100);
      rd_check(A_SEED, 32'h1);
      rd_check(A_CAPTURE, 32'h10);
      wr(A_CAPSEL, 32'h0000_0311);
      rd_check(A_CAPSEL, 32'h0000_0311);
      status(value);
      if (!(value[ST_SOLVING] || value[ST_PENDING]) || !value[ST_MEAS_DONE])
        fail($sformatf("STATUS %h after an AHB reset during the solve", value));
      wr(A_ELEMENT + 12'd8, 32'h0000_0001, 1);
    end
    wait_solution(2000000, saw_solving);
    check_run_status(1);
    check_results(1);
    check_solution(1, solution_b, solution_a);
    for (int e = 0; e < 8; e++)
      if (cfg_code[solution_b][e] != cfg_code[solution_a][e])
        fail($sformatf("second run moved element %0d from code %0d to %0d", e, cfg_code[solution_a][e],
                       cfg_code[solution_b][e]));
    if (cfg_code[solution_b][3] != 3'd2) fail($sformatf("element 3 ends with code %0d, not 2", cfg_code[solution_b][3]));
    for (int r = 0; r < 8; r++) check_capture(1, 32'hE00, r, 0);
    apply_after_solution(solution_b);
  endtask

  // The release that applies a solution ends the lock, and the first configuration write that
  // sees it open begins an APPLY for the next release. Every element's code differs from the
  // solution, so that each lane and each lo_phase field shows which of the two is in force.
  task automatic apply_after_solution(int solution);
    int id;
    int m;
    int attempts;
    realtime release_ns;
    realtime closed_ns;
    realtime open_ns;
    logic [31:0] value;
    logic [31:0] word;
    bit accepted;
    id = random_config(solution, 1, 1, 1);
    for (int e = 0; e < 8; e++) cfg_code[id][e] = cfg_code[solution][e] + 3'(1 + $urandom_range(6));
    word = {21'd0, cfg_code[id][0], cfg_dtx[id][0], cfg_drx[id][0]};
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 90;
    next_cfg = solution;
    release_ns = 0.0;
    accepted = 1'b0;
    attempts = 0;

    // writes against the applying release, decided by the state seen at their address phase
    fork
      begin
        send_marker(1'b0, m);
        tick(4);
        release_ns = edge_ns[(m + 3) & 63];
      end
      begin
        tick(2);
        while (!accepted && attempts < 100) begin
          wr(A_ELEMENT, word, 2);
          attempts++;
          accepted = !xq_err[0];
          // the old state is seen up to T + 4H after the release, the new one from T + 5H on
          if (release_ns > 0.0) begin
            closed_ns = release_ns + period_ns + 40.0;
            open_ns = release_ns + period_ns + 50.0;
            if (accepted && address_ns <= closed_ns)
              fail($sformatf("ELEMENT0 write accepted %0.2f ns after the release that ends SOLUTION_PENDING",
                             address_ns - release_ns));
            if (!accepted && address_ns >= open_ns)
              fail($sformatf("ELEMENT0 write refused %0.2f ns after the release that ends SOLUTION_PENDING",
                             address_ns - release_ns));
          end else if (accepted) begin
            fail("ELEMENT0 write accepted before the release that applies the solution");
          end
        end
      end
    join
    if (!accepted) fail($sformatf("configuration still locked after %0d writes past the applying release", attempts));
    else note($sformatf("ELEMENT0 write accepted %0.2f ns after the applying release, at attempt %0d",
                        address_ns - release_ns, attempts));
    run_active = 1'b0;
    status(value);
    if (!value[ST_APPLIED] || value[ST_PENDING]) fail($sformatf("STATUS %h after the applying release", value));

    // the APPLY lands on the next release, in both directions
    apply_config(id);
    marker(1'b0);
    tick(30);
    wait_status(ST_APPLY_PENDING, 1'b0, 200, "APPLY_PENDING cleared by the release");
    status(value);
    if (!value[ST_APPLIED] || value[ST_PENDING]) fail($sformatf("STATUS %h after the APPLY's release", value));
    tick(100);
    marker(1'b1);
    tick(100);
    marker(1'b0);
    tick(100);
  endtask

  int sweep_okay = 0;
  int sweep_refused = 0;
  int sweep_aborted = 0;

  // A memory window read, after a CAPSEL write where select is set, with the reset delay_ns
  // after the first address phase. A capture read waits on the CAPSEL write, so both are swept.
  task automatic read_met_by_reset(logic [11:0] addr, bit ahb_side, real delay_ns, bit select = 1'b0,
                                   logic [31:0] select_value = '0);
    fork
      begin
        xq_clear();
        if (select) xq_add(1'b1, A_CAPSEL, select_value);
        xq_add(1'b0, addr, '0);
        ahb_go();
      end
      begin
        @(negedge hclk);
        #(delay_ns);
        if (ahb_side) ahb_reset_minimum();
        else smp_reset_minimum();
      end
    join
  endtask

  task automatic sweep_smp_reset(int buffer, int word, real delay_ns);
    logic [63:0] expected;
    logic [47:0] data;
    bit error;
    expected = run_word(0, 32'h600 + 256 * buffer + word);
    read_met_by_reset(A_CAPLO, 1'b0, delay_ns, 1'b1, 32'(word) | (32'(buffer) << 8));
    if (xq_abort[0] || xq_abort[1]) begin
      fail("capture read aborted without an AHB reset");
    end else if (xq_err[0]) begin
      fail($sformatf("CAPSEL write met by rst_smp_n %0.2f ns in answered ERROR", delay_ns));
    end else if (xq_err[1]) begin
      sweep_refused++;
    end else begin
      sweep_okay++;
      if (xq_rdata[1] != expected[31:0])
        fail($sformatf("capture read met by rst_smp_n %0.2f ns in returns %h, not %h", delay_ns, xq_rdata[1],
                       expected[31:0]));
    end
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
    read_capture(buffer, word, data, error);
    if (error || data != expected[47:0])
      fail($sformatf("capture word after rst_smp_n: %h, error %0d, expected %h", data, error, expected[47:0]));
  endtask

  task automatic sweep_ahb_reset(int buffer, int word, real delay_ns);
    logic [63:0] expected;
    logic [63:0] other;
    logic [31:0] value;
    expected = run_word(0, 32'h600 + 256 * buffer + word);
    other = run_word(0, 32'h600 + 256 * ((buffer + 3) % 8) + (word ^ 8'h5A));
    read_met_by_reset(A_CAPLO, 1'b1, delay_ns, 1'b1, 32'(word) | (32'(buffer) << 8));
    if (xq_abort[1]) sweep_aborted++;
    if (!xq_abort[1] && !xq_err[1] && xq_rdata[1] != expected[31:0])
      fail($sformatf("capture read met by ahb_hresetn %0.2f ns in returns %h", delay_ns, xq_rdata[1]));
    // the first transfer after the reset, and no stale data from the abandoned read
    xq_now = 1'b1;
    wr(A_CAPSEL, 32'(word ^ 8'h5A) | (32'((buffer + 3) % 8) << 8));
    rd(A_CAPLO, value, 0);
    if (!xq_err[0] && value != other[31:0])
      fail($sformatf("first capture read after ahb_hresetn (%0.2f ns): %h, expected %h", delay_ns, value, other[31:0]));
    rd_check(A_CAPHI, 32'(other[47:32]));
    rd_check(A_SEED, 32'h1);
  endtask

  int result_okay [2] = '{0, 0};
  int result_refused [2] = '{0, 0};
  int result_aborted = 0;

  // a RESULT read met by either reset, then a read of another word of round 0
  task automatic sweep_result_reset(int word, bit ahb_side, real delay_ns);
    logic [63:0] expected;
    logic [63:0] other;
    logic [31:0] value;
    int other_word;
    other_word = (word + 5) % 8;
    expected = run_word(0, 32'h100 + 256 * lag_index + word);
    other = run_word(0, 32'h100 + 256 * lag_index + other_word);
    read_met_by_reset(A_RESULT + 12'(8 * word), ahb_side, delay_ns);
    if (xq_abort[0]) begin
      result_aborted++;
      if (!ahb_side) fail("RESULT read aborted without an AHB reset");
    end else if (xq_err[0]) begin
      result_refused[ahb_side]++;
    end else begin
      result_okay[ahb_side]++;
      if (xq_rdata[0] != expected[31:0])
        fail($sformatf("RESULT read met by %s %0.2f ns in returns %h, not %h", ahb_side ? "ahb_hresetn" : "rst_smp_n",
                       delay_ns, xq_rdata[0], expected[31:0]));
    end
    if (ahb_side) xq_now = 1'b1;
    else wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
    rd(A_RESULT + 12'(8 * other_word + 4), value, 0);
    if (!xq_err[0] && value != other[63:32])
      fail($sformatf("RESULT read after %s (%0.2f ns): %h, expected %h", ahb_side ? "ahb_hresetn" : "rst_smp_n",
                     delay_ns, value, other[63:32]));
  endtask

  // starts a run, resets the sample side as round 1 begins and reads round 0's results
  task automatic abandon_in_round_one(output logic [63:0] words [8]);
    int start;
    probe_starts = 0;
    start_run();
    marker(1'b0);
    start = cyc;
    while (probe_starts < 2 && cyc - start < 12000) tick(1);
    if (probe_starts < 2) fail("round 1 never started");
    rst_smp_n = 1'b0;
    #(4.0 * period_ns);
    rst_smp_n = 1'b1;
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY after the abandoned run");
    xq_clear();
    for (int a = 0; a < 16; a++) xq_add(1'b0, A_RESULT + 12'(4 * a), '0);
    ahb_go();
    for (int a = 0; a < 8; a++) begin
      if (xq_err[2 * a] || xq_err[2 * a + 1]) fail($sformatf("RESULT word %0d refused after rst_smp_n", a));
      words[a] = {xq_rdata[2 * a + 1], xq_rdata[2 * a]};
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] words [8];
    logic [47:0] captured;
    bit error;
    int id;
    int points;
    int waits;
    real delay;
    real span;
    scan_clock_on = 1'b1;
    for (int k = 0; k < 256; k++) wave[k] = {10'($urandom), 10'($urandom)};
    $readmemh("tests/cases/lanes.hex", lane_vec);

    // a random start: everything toggles before the first reset
    rst_smp_n = 1'b1;
    ahb_hresetn = 1'b1;
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 50;
    for (int k = 0; k < 60; k++) begin
      @(negedge hclk);
      ahb_hsel = 1'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_haddr = 12'($urandom) & 12'h1FC;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'd2;
      ahb_hwdata = $urandom;
      if (k % 7 == 3) begin
        marker_req_tx = 1'($urandom);
        marker_req = 1'b1;
      end
    end
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    rx_source = SRC_IDLE;
    tx_source = SRC_IDLE;

    // both resets together at their minimum lengths, then an access in the first cycle
    @(posedge clk_smp);
    #(0.3 * period_ns);
    fork
      begin
        rst_smp_n = 1'b0;
        #(4.0 * period_ns);
        rst_smp_n = 1'b1;
      end
      begin
        @(negedge hclk);
        ahb_hresetn = 1'b0;
        #20.0;
        @(negedge hclk);
        ahb_hresetn = 1'b1;
        xq_now = 1'b1;
        wr(A_SEED, 32'h0000_2468);
        rd_check(A_SEED, 32'h2468);
      end
    join
    checks_on = 1'b1;
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY after both resets");
    read_lag_lanes();
    rd_check(A_STATUS, {8'(lag_lanes), 8'd0, 8'd0, 8'h80});
    for (int e = 0; e < 8; e++) rd_check(A_ELEMENT + 12'(4 * e), 32'h0);
    tick(20);

    // both resets at relative phases over an hclk cycle
    for (int k = 0; k < 6; k++) begin
      @(negedge hclk);
      #(1.7 * k);
      fork
        begin
          rst_smp_n = 1'b0;
          #(4.0 * period_ns);
          rst_smp_n = 1'b1;
        end
        begin
          #(2.3 * k);
          ahb_hresetn = 1'b0;
          #20.0;
          @(negedge hclk);
          ahb_hresetn = 1'b1;
          xq_now = 1'b1;
          rd_check(A_ID, 32'h50AC_0100);
          rd(A_RESULT, value, 2);
        end
      join
      wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
      rd_check(A_STATUS, {8'(lag_lanes), 8'd0, 8'd0, 8'h80});
      rd_check(A_SEED, 32'h1);
    end
    tick(20);

    // a run abandoned by rst_smp_n in mid-traffic, after its first capture
    load_scenario("resets");
    set_run_expectation();
    write_run_registers();
    rx_source = SRC_CHANNEL;
    marker(1'b0);
    tick(30);
    start_run();
    marker(1'b0);
    wait_rounds(1, 20000);
    while (cyc < probe_ps[0] + run_offset + 600) tick(8);
    @(negedge clk_smp);
    #(0.21 * period_ns);
    fork
      begin
        rst_smp_n = 1'b0;
        #(4.0 * period_ns);
        rst_smp_n = 1'b1;
      end
      begin
        @(posedge rst_smp_n);
        @(negedge hclk);
        xq_now = 1'b1;
        wr(A_CTRL, 32'h1, 1);
        rd(A_RESULT, value, 2);
      end
    join
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY after rst_smp_n");
    status(value);
    if (value[6:0] != 0) fail($sformatf("engine status %h after rst_smp_n in mid-run", value[6:0]));
    rd_check(A_SEED, 32'(vec[1]));
    rd_check(A_CAPTURE, 32'(vec[6]) | (32'(vec[7]) << 8));
    tick(5200);
    for (int r = 0; r < 8; r++) begin
      check_capture(0, 32'h600, r, 0);
      check_capture(0, 32'h600, r, 255);
      check_capture(0, 32'h600, r, 17 * r + 3);
    end

    // rst_smp_n swept over the cycles of a CAPSEL write and the capture read behind it, from the
    // write's address phase to past the read's end, as a reference pair without reset took them
    read_capture(4, 17, captured, error);
    xq_clear();
    xq_add(1'b1, A_CAPSEL, 32'h0000_0411);
    xq_add(1'b0, A_CAPLO, '0);
    ahb_go();
    waits = xq_waits[1];
    span = 10.0 * (waits + 6);
    for (int k = 0; k < 48; k++) begin
      delay = span * k / 47.0;
      sweep_smp_reset(k % 8, (k * 37) % 256, delay);
    end
    note($sformatf("rst_smp_n over 48 capture reads of %0d wait states: %0d completed, %0d refused", waits,
                   sweep_okay, sweep_refused));
    if (sweep_okay == 0 || sweep_refused == 0) fail("the rst_smp_n sweep did not reach both outcomes");

    // ahb_hresetn swept likewise, with a transfer in its first cycle
    for (int k = 0; k < 32; k++) begin
      delay = span * k / 31.0;
      sweep_ahb_reset(k % 8, (k * 53) % 256, delay);
    end
    note($sformatf("ahb_hresetn over 32 capture reads: %0d abandoned by the reset", sweep_aborted));
    if (sweep_aborted == 0 || sweep_aborted == 32) fail("the ahb_hresetn sweep did not reach both outcomes");

    // a run abandoned as round 1 begins keeps round 0's results and captures
    write_run_registers();
    set_run_expectation();
    rx_source = SRC_CHANNEL;
    abandon_in_round_one(words);
    for (int a = 0; a < 8; a++)
      if (words[a] != run_word(0, 32'h100 + 256 * lag_index + a))
        fail($sformatf("result word %0d after rst_smp_n: %h, model %h", a, words[a],
                       run_word(0, 32'h100 + 256 * lag_index + a)));
    for (int r = 0; r < 8; r++) begin
      check_capture(0, 32'h600, r, 0);
      check_capture(0, 32'h600, r, 255 - 29 * r);
    end

    // each reset swept over the cycles of a RESULT read, whose handshake runs in clk_smp4, with
    // the span from a reference read that follows another RESULT read as in the sweep
    rd(A_RESULT + 12'd20, value, 0);
    rd(A_RESULT + 12'd24, value, 0);
    waits = xq_waits[0];
    span = 10.0 * (waits + 5);
    points = int'(span / 9.0) + 1;
    for (int k = 0; k < points; k++) sweep_result_reset(k % 8, 1'b0, span * k / (points - 1));
    note($sformatf("rst_smp_n over %0d RESULT reads of %0d wait states: %0d completed, %0d refused", points, waits,
                   result_okay[0], result_refused[0]));
    if (result_okay[0] == 0 || result_refused[0] == 0)
      fail("the rst_smp_n sweep over RESULT reads did not reach both outcomes");
    for (int k = 0; k < points; k++) sweep_result_reset((k + 3) % 8, 1'b1, span * k / (points - 1));
    note($sformatf("ahb_hresetn over %0d RESULT reads: %0d completed, %0d refused, %0d abandoned by the reset", points,
                   result_okay[1], result_refused[1], result_aborted));
    if (result_aborted == 0 || result_aborted == points)
      fail("the ahb_hresetn sweep over RESULT reads did not reach both outcomes");
    write_run_registers();

    // on idle receivers every lag sums to zero, so each result has lag 0 and quality 0
    rx_source = SRC_IDLE;
    abandon_in_round_one(words);
    for (int a = 0; a < 8; a++)
      if (words[a] != 64'h0)
        fail($sformatf("result word %0d of an idle receiver: %h, expected lag 0 and quality 0", a, words[a]));
    for (int r = 0; r < 8; r++) begin
      read_capture(r, 0, captured, error);
      if (error || captured != 48'h000000_800000)
        fail($sformatf("idle capture buffer %0d word 0: %h, error %0d", r, captured, error));
      read_capture(r, 255 - 31 * r, captured, error);
      if (error || captured != 48'h0)
        fail($sformatf("idle capture buffer %0d word %0d: %h, error %0d", r, 255 - 31 * r, captured, error));
    end

    // lanes reset in mid-traffic, then released again
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 80;
    id = random_config(0, 1, 1, 1);
    release_config(id, 1'b1);
    tick(50);
    marker(1'b0);
    tick(37);
    #(0.45 * period_ns);
    rst_smp_n = 1'b0;
    #(4.0 * period_ns);
    rst_smp_n = 1'b1;
    tick(20);
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
    tick(10);
    marker(1'b1);
    tick(60);
    release_config(id, 1'b0);
    tick(40);

    // an AHB reset leaves the lanes and the configuration in force alone
    @(negedge hclk);
    #3.3;
    ahb_hresetn = 1'b0;
    #20.0;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    xq_now = 1'b1;
    rd_check(A_ELEMENT, 32'h0);
    tick(60);
    marker(1'b1);
    tick(60);
    rx_source = SRC_IDLE;
    tx_source = SRC_IDLE;
    tick(30);
  endtask

  // a CTRL command, a reset delay_ns after the edge that ends its data phase, and the first
  // access after the reset; START and APPLY are refused while the sample side leaves reset
  task automatic command_met_by_reset(logic [31:0] command, bit ahb_side, real delay_ns);
    wr(A_CTRL, command);
    @(posedge hclk);
    #(delay_ns);
    if (ahb_side) begin
      ahb_reset_minimum();
      xq_now = 1'b1;
      rd_check(A_ID, 32'h50AC_0100);
    end else begin
      smp_reset_minimum();
      @(negedge hclk);
      xq_now = 1'b1;
      wr(A_CTRL, command, 1);
      wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
    end
  endtask

  // a new configuration in the registers, then APPLY met by a reset, and STATUS after it
  task automatic apply_met_by_reset(bit ahb_side, real delay_ns, output int id, output logic [31:0] value);
    id = random_config(next_cfg, 1, 1, 1);
    write_config(id);
    command_met_by_reset(32'h2, ahb_side, delay_ns);
    status(value);
  endtask

  task automatic test_handshakes();
    logic [31:0] value;
    bit [1:0] taken;
    int id;
    real delay;
    start_bench();
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 80;
    marker(1'b0);
    tick(30);

    // Each sweep lands a reset in each of the 16 hclk cycles after a command's data phase, past
    // the four synchronizer passes of a four-phase handshake, at a phase that moves 1.3 ns a cycle.

    // An APPLY accepted before ahb_hresetn is delivered and applied at the next release. The
    // registers are back at their reset values by then, so the lanes are checked against both
    // copies and the release shows which one the APPLY carried.
    for (int k = 0; k < 16; k++) begin
      delay = 10.0 * k + 0.5 + 1.3 * (k % 8);
      apply_met_by_reset(1'b1, delay, id, value);
      if (!value[ST_APPLY_PENDING])
        fail($sformatf("APPLY_PENDING low after ahb_hresetn %0.1f ns after the APPLY", delay));
      next_cfg = id;
      release_alt = 0;
      marker(1'(k % 2));
      tick(30);
      release_alt = -1;
      taken = fr_cand[(fr_count - 1) % NFR];
      if (taken == 2'b11) fail("release after an APPLY met by ahb_hresetn left both copies open");
      if (taken == 2'b10) begin
        fail($sformatf("APPLY met by ahb_hresetn %0.1f ns after its data phase applied the registers' reset values",
                       delay));
        next_cfg = 0;
      end
      status(value);
      if (value[ST_APPLY_PENDING]) fail("APPLY_PENDING survives the release after ahb_hresetn");
    end

    // An APPLY met by rst_smp_n is abandoned with the configuration it carried; the registers
    // keep their values, and the next APPLY goes through the crossing and is applied.
    for (int k = 0; k < 16; k++) begin
      delay = 10.0 * k + 0.5 + 1.3 * (k % 8);
      apply_met_by_reset(1'b0, delay, id, value);
      if (value[6:0] != 0)
        fail($sformatf("engine status %h after rst_smp_n %0.1f ns after an APPLY", value[6:0], delay));
      marker(1'(k % 2));
      tick(20);
      wr(A_CTRL, 32'h2);
      wait_status(ST_APPLY_PENDING, 1'b1, 2000, "APPLY_PENDING after rst_smp_n");
      next_cfg = id;
      marker(1'(k % 2));
      tick(30);
    end

    // START likewise; an armed engine is abandoned by rst_smp_n before any release
    for (int k = 0; k < 16; k++) begin
      delay = 10.0 * k + 0.5 + 1.3 * (k % 8);
      command_met_by_reset(32'h1, 1'b1, delay);
      wait_status(ST_ARMED, 1'b1, 2000, $sformatf("ARMED after ahb_hresetn %0.1f ns after the START", delay));
      smp_reset_minimum();
      wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
      status(value);
      if (value[6:0] != 0) fail($sformatf("engine status %h after rst_smp_n while armed", value[6:0]));
    end
    for (int k = 0; k < 16; k++) begin
      delay = 10.0 * k + 0.5 + 1.3 * (k % 8);
      command_met_by_reset(32'h1, 1'b0, delay);
      status(value);
      if (value[6:0] != 0)
        fail($sformatf("engine status %h after rst_smp_n %0.1f ns after a START", value[6:0], delay));
      wr(A_CTRL, 32'h1);
      wait_status(ST_ARMED, 1'b1, 2000, "ARMED after rst_smp_n");
      smp_reset_minimum();
      wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
    end

    rx_source = SRC_IDLE;
    tx_source = SRC_IDLE;
    marker(1'b0);
    tick(40);
  endtask

  function automatic logic [10:0] element_word(int id, int e);
    return {cfg_code[id][e], cfg_dtx[id][e], cfg_drx[id][e]};
  endfunction

  // APPLY, ELEMENT write, APPLY, ELEMENT write and a third APPLY, back to back from configuration
  // base, with ahb_hresetn falling delay_ns after the edge that ends the third APPLY's address
  // phase, so that its accepting edge sees the reset low. The second APPLY waits behind the first
  // one's handshake, and the release after both deliveries must put its snapshot in force. The
  // registers that the dropped APPLY would have carried are the release's other candidate.
  task automatic apply_dropped_by_reset(int base, int first_element, logic [10:0] first_word, int second_element,
                                        logic [10:0] second_word, real delay_ns);
    int id_kept;
    int id_dropped;
    bit [1:0] taken;
    logic [23:0] expected;
    logic [31:0] value;

    // a write that leaves an element as it was would hide a lost APPLY
    if (element_word(base, first_element) == first_word) cfg_code[base][first_element] += 3'd4;
    if (second_element != first_element && element_word(base, second_element) == second_word)
      cfg_code[base][second_element] += 3'd4;
    write_config(base);
    id_kept = cfg_new(base);
    {cfg_code[id_kept][first_element], cfg_dtx[id_kept][first_element], cfg_drx[id_kept][first_element]} = first_word;
    id_dropped = cfg_new(id_kept);
    {cfg_code[id_dropped][second_element], cfg_dtx[id_dropped][second_element],
     cfg_drx[id_dropped][second_element]} = second_word;

    // the first address phase ends at the first rising edge after this one, E0 - H
    @(negedge hclk);
    xq_clear();
    xq_add(1'b1, A_CTRL, 32'h2);
    xq_add(1'b1, A_ELEMENT + 12'(4 * first_element), 32'(first_word));
    xq_add(1'b1, A_CTRL, 32'h2);
    xq_add(1'b1, A_ELEMENT + 12'(4 * second_element), 32'(second_word));
    xq_add(1'b1, A_CTRL, 32'h2);
    xq_now = 1'b1;
    fork
      ahb_go();
      begin
        repeat (5) @(posedge hclk);
        #(delay_ns);
        ahb_reset_minimum();
      end
    join
    for (int k = 0; k < 4; k++)
      if (xq_abort[k] || xq_err[k] || xq_waits[k] != 0)
        fail($sformatf("transfer %0d to %h of the APPLY sequence: %s, %0d wait states", k, xq_addr[k],
                       xq_abort[k] ? "abandoned" : xq_err[k] ? "ERROR" : "OKAY", xq_waits[k]));

    // STATUS follows the sample side through the reset, the registers do not
    status(value);
    if (!value[ST_APPLY_PENDING]) fail($sformatf("APPLY_PENDING low after ahb_hresetn met the third APPLY (STATUS %h)",
                                                 value));
    rd_check(A_ELEMENT + 12'(4 * first_element), 32'h0);
    if (second_element != first_element) rd_check(A_ELEMENT + 12'(4 * second_element), 32'h0);

    // the second request has left and crossed long before this
    repeat (30) @(posedge hclk);

    next_cfg = id_kept;
    release_alt = id_dropped;
    marker(1'b0);
    tick(30);
    release_alt = -1;
    taken = fr_cand[(fr_count - 1) % NFR];
    expected = cfg_codes(id_kept);
    if (taken == 2'b10) begin
      fail($sformatf("release took the registers of the APPLY dropped %0.1f ns into its data phase: lo_phase %h, expected %h",
                     delay_ns, lo_phase, expected));
      next_cfg = id_dropped;
    end else if (taken == 2'b11) begin
      fail("release after the dropped APPLY left both configurations open");
    end else if (taken == 2'b00) begin
      fail($sformatf("release fits neither the second APPLY's snapshot nor the dropped one's: lo_phase %h, expected %h",
                     lo_phase, expected));
    end else if (lo_phase != expected) begin
      fail($sformatf("lo_phase %h after the release, expected %h from the second APPLY", lo_phase, expected));
    end else begin
      note($sformatf("APPLY dropped by ahb_hresetn %0.1f ns into its data phase: lo_phase %h, ELEMENT%0d %h in force",
                     delay_ns, lo_phase, first_element, first_word));
    end

    // the same configuration in the other direction
    marker(1'b1);
    tick(40);
    status(value);
    if (value[ST_APPLY_PENDING]) fail("APPLY_PENDING survives the release after the dropped APPLY");
  endtask

  task automatic test_apply_dropped();
    int id;
    start_bench();
    rx_source = SRC_RANDOM;
    tx_source = SRC_RANDOM;
    valid_percent = 90;
    marker(1'b0);
    tick(30);

    // element 7 from code 0 to 5 among the codes 14afed, with the dropped APPLY's code 2 after it
    for (int k = 0; k < 2; k++) begin
      id = random_config(next_cfg, 0, 1, 1);
      for (int e = 0; e < 8; e++) cfg_code[id][e] = 3'(24'h14AFED >> (3 * e));
      apply_dropped_by_reset(id, 7, 11'h5CA, 7, 11'h23C, k == 0 ? 0.3 : 4.6);
    end

    // writes on two elements, and the reset late in the dropped APPLY's data phase
    id = random_config(next_cfg, 1, 1, 1);
    apply_dropped_by_reset(id, 2, 11'h65F, 5, 11'h30E, 8.7);

    rx_source = SRC_IDLE;
    tx_source = SRC_IDLE;
    marker(1'b0);
    tick(40);
  endtask

  // Every working path of the solution must line up with element 0's on the channel that the
  // bench drives: each pair within 3 LSB of the pair that aligns the path exactly, and one delay.
  function automatic real pair_angle(logic [7:0] c, logic [7:0] s);
    return $atan2(real'(s8(s)), real'(s8(c)));
  endfunction

  task automatic check_array_alignment(int id);
    localparam real DEGREES = 180.0 / 3.14159265358979;
    real link [8][8];
    real re;
    real im;
    real residual;
    real target;
    int m;
    int ideal_c;
    int ideal_s;
    int rx_arrival;
    int tx_arrival;
    int bad;
    logic [63:0] word;
    bad = 0;
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 8; r++) begin
        m = ((int'(cfg_code[id][t]) + ch_off[t]) - (int'(cfg_code[id][r]) + ch_off[r])) & 7;
        word = vec[64 + 64 * t + 8 * r + m];
        link[t][r] = $atan2(real'(s16(word[15:0])), real'(s16(word[31:16]))) +
                     pair_angle(cfg_txc[id][t], cfg_txs[id][t]) + pair_angle(cfg_rxc[id][r], cfg_rxs[id][r]);
      end

    for (int e = 1; e < 8; e++) begin
      if (ch_tx_aligned[e]) begin
        re = 0.0;
        im = 0.0;
        for (int r = 0; r < 8; r++) begin
          re += $cos(link[e][r] - link[0][r]);
          im += $sin(link[e][r] - link[0][r]);
        end
        residual = $atan2(im, re);
        target = pair_angle(cfg_txc[id][e], cfg_txs[id][e]) - residual;
        ideal_c = int'(127.0 * $cos(target));
        ideal_s = int'(127.0 * $sin(target));
        if (s8(cfg_txc[id][e]) - ideal_c > 3 || ideal_c - s8(cfg_txc[id][e]) > 3 ||
            s8(cfg_txs[id][e]) - ideal_s > 3 || ideal_s - s8(cfg_txs[id][e]) > 3) begin
          bad++;
          fail($sformatf("transmit path of element %0d lies %0.2f degrees from element 0's: pair (%0d, %0d), aligned (%0d, %0d)",
                         e, residual * DEGREES, s8(cfg_txc[id][e]), s8(cfg_txs[id][e]), ideal_c, ideal_s));
        end
      end
      if (ch_rx_aligned[e]) begin
        re = 0.0;
        im = 0.0;
        for (int t = 0; t < 8; t++) begin
          re += $cos(link[t][e] - link[t][0]);
          im += $sin(link[t][e] - link[t][0]);
        end
        residual = $atan2(im, re);
        target = pair_angle(cfg_rxc[id][e], cfg_rxs[id][e]) - residual;
        ideal_c = int'(127.0 * $cos(target));
        ideal_s = int'(127.0 * $sin(target));
        if (s8(cfg_rxc[id][e]) - ideal_c > 3 || ideal_c - s8(cfg_rxc[id][e]) > 3 ||
            s8(cfg_rxs[id][e]) - ideal_s > 3 || ideal_s - s8(cfg_rxs[id][e]) > 3) begin
          bad++;
          fail($sformatf("receive path of element %0d lies %0.2f degrees from element 0's: pair (%0d, %0d), aligned (%0d, %0d)",
                         e, residual * DEGREES, s8(cfg_rxc[id][e]), s8(cfg_rxs[id][e]), ideal_c, ideal_s));
        end
      end
    end

    // delays
    tx_arrival = ch_dtx[0] + int'(cfg_dtx[id][0]);
    rx_arrival = ch_drx[0] + int'(cfg_drx[id][0]);
    for (int e = 1; e < 8; e++) begin
      if (ch_tx_aligned[e] && ch_dtx[e] + int'(cfg_dtx[id][e]) != tx_arrival) begin
        bad++;
        fail($sformatf("transmit path of element %0d arrives %0d cycles after element 0's", e,
                       ch_dtx[e] + int'(cfg_dtx[id][e]) - tx_arrival));
      end
      if (ch_rx_aligned[e] && ch_drx[e] + int'(cfg_drx[id][e]) != rx_arrival) begin
        bad++;
        fail($sformatf("receive path of element %0d arrives %0d cycles after element 0's", e,
                       ch_drx[e] + int'(cfg_drx[id][e]) - rx_arrival));
      end
    end
    if (bad == 0)
      note($sformatf("transmit paths %b and receive paths %b line up with element 0 within 3 LSB and in delay",
                     ch_tx_aligned, ch_rx_aligned));
  endtask

  // one calibration run on an impaired channel, then the release that applies it
  task automatic test_impaired_run(string name);
    int id;
    int solution;
    int last;
    logic [31:0] value;
    bit saw_solving;
    start_bench();
    load_scenario(name);
    set_run_expectation();
    write_run_registers();
    rx_source = SRC_CHANNEL;
    tx_source = SRC_IDLE;
    marker(1'b0);
    tick(30);
    id = initial_config();
    release_config(id, 1'b0);

    start_run();
    marker(1'b0);
    wait_rounds(32, 200000);
    measure_last_round(last);
    check_round_figure(last);
    wait_solution(2000000, saw_solving);
    check_run_status(0);
    check_results(0, 64);
    check_solution(0, solution, id);
    for (int r = 0; r < 8; r++) begin
      check_capture(0, 32'hE00, r, 0);
      check_capture(0, 32'hE00, r, 255 - 19 * r);
    end

    next_cfg = solution;
    marker(1'b0);
    tick(30);
    run_active = 1'b0;
    status(value);
    if (!value[ST_APPLIED] || value[ST_PENDING]) fail($sformatf("STATUS %h after the applying release", value));
    check_array_alignment(next_cfg);
    tick(40);
  endtask

  // START accepted at hclk edge A with the handshake idle, and a marker whose release edge R is the
  // first from A + H + 5T on, late cycles later still. STATUS is read back to back from R + T,
  // skew hclk cycles later. Reads decided up to R + T + 4H must show ARMED, those from R + T + 5H
  // RUNNING, and none both.
  task automatic start_against_marker(int late, int skew);
    logic [31:0] idle;
    logic [31:0] value;
    realtime accept_ns;
    realtime target_ns;
    realtime release_ns;
    realtime decision_ns;
    bit running_seen;
    status(idle);
    if (idle[6:0] != 0) fail($sformatf("STATUS %h before START", idle));
    wr(A_CTRL, 32'h1);
    accept_ns = address_ns + 10.0 * (1 + xq_waits[0]);
    run_arm = 1'b1;
    target_ns = accept_ns + 10.0 + (5 + late) * period_ns;

    // a marker in the cycle after this edge is released four edges on
    @(posedge clk_smp);
    if ($realtime + 4.0 * period_ns >= target_ns) fail("marker for the START race placed too late");
    while ($realtime + 4.0 * period_ns < target_ns) @(posedge clk_smp);
    release_ns = $realtime + 4.0 * period_ns;
    marker_req_tx = 1'b0;
    marker_req = 1'b1;
    #(release_ns + period_ns - $realtime);
    repeat (skew) @(negedge hclk);

    xq_clear();
    for (int k = 0; k < 10; k++) xq_add(1'b0, A_STATUS, '0);
    ahb_go();
    running_seen = 1'b0;
    for (int k = 0; k < 10; k++) begin
      value = xq_rdata[k];
      // a register read is decided at the edge that ends its wait state
      decision_ns = xq_ns[k] + 10.0 - release_ns - period_ns;
      if (xq_err[k]) begin
        fail($sformatf("STATUS read at R + T + %0.2f ns refused", decision_ns));
      end else if (value != (idle | 32'h1) && value != (idle | 32'h2)) begin
        fail($sformatf("STATUS %h at R + T + %0.2f ns, R %0d cycles after the first edge that takes START", value,
                       decision_ns, late));
      end else if (value[ST_ARMED] && running_seen) begin
        fail($sformatf("STATUS %h at R + T + %0.2f ns shows ARMED again", value, decision_ns));
      end else if (value[ST_RUNNING] && decision_ns <= 40.0) begin
        fail($sformatf("STATUS %h at R + T + %0.2f ns shows RUNNING before the crossing", value, decision_ns));
      end else if (value[ST_ARMED] && decision_ns >= 50.0) begin
        fail($sformatf("STATUS %h at R + T + %0.2f ns still shows ARMED", value, decision_ns));
      end
      if (value[ST_RUNNING]) running_seen = 1'b1;
    end
    if (!running_seen) fail("the release after START did not begin the run");
    if (!run_active || run_m != fr_m[(fr_count - 1) % NFR]) fail("the run did not begin at the marker's release");

    // abandon the run
    smp_reset_minimum();
    wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
    tick(16);
  endtask

  task automatic test_start_marker();
    start_bench();
    marker(1'b0);
    tick(30);
    // the hclk edges fall at other points of the clk_smp period from one start to the next
    for (int phase = 0; phase < 4; phase++)
      for (int late = 0; late < 3; late++)
        for (int skew = 0; skew < 2; skew++) begin
          tick(1 + phase);
          start_against_marker(late, skew);
        end
  endtask

  // round length from one probe start on tx_out to the next, the same for every lane count
  task automatic test_round_length();
    int offsets [2] = '{63, 0};
    int figures [2] = '{ROUND_CYCLES_63, ROUND_CYCLES_0};
    int length;
    int built_lanes = 6;
    void'($value$plusargs("lag_lanes=%d", built_lanes));
    start_bench();
    if (lag_lanes != built_lanes) fail($sformatf("STATUS.LAG_LANES reads %0d in a bench built with %0d", lag_lanes, built_lanes));
    marker(1'b0);
    tick(30);
    for (int k = 0; k < 2; k++) begin
      wr(A_CAPTURE, 32'(offsets[k]));
      run_seed = 1;
      run_tone = '{0, 32'h1000, 32'h2000, 32'h3000};
      run_offset = offsets[k];
      probe_max_interval = 0;
      probe_starts = 0;
      start_run();
      marker(1'b0);
      wait_rounds(2, 20000);
      for (int round = 1; round < 2; round++) begin
        length = probe_ps[round] - probe_ps[round - 1];
        if (length != figures[k])
          fail($sformatf("round %0d at offset %0d took %0d cycles with %0d lag lanes, not %0d", round - 1, offsets[k],
                         length, built_lanes, figures[k]));
        else note($sformatf("round %0d at offset %0d: %0d cycles with %0d lag lanes", round - 1, offsets[k], length,
                            built_lanes));
      end
      smp_reset_minimum();
      wait_status(ST_SMP_READY, 1'b1, 400, "SMP_READY");
      tick(16);
    end
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    #1;
    if (test_name == "workload") limit_us = 6000.0;
    if (test_name == "rerun") limit_us = 10000.0;
    if (test_name == "silent" || test_name == "fade") limit_us = 3000.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %s still running after %0.0f us", test_name, limit_us);
    $finish;
  end

  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) chosen = "workload";
    return chosen == name;
  endfunction

  task automatic finish_test();
    for (int k = 0; k < 6; k++)
      if (kind_errors[k] > 0) $display("BENCH FAIL %0d errors in %s", kind_errors[k], kind_name[k]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Each test runs in a process of its own, so that it compiles as a function of its own rather
  // than as one function for the whole bench, which the C++ compiler takes minutes over.
  initial if (selected("workload")) begin test_workload(); finish_test(); end
  initial if (selected("lanes")) begin test_lanes(); finish_test(); end
  initial if (selected("ahb")) begin test_ahb(); finish_test(); end
  initial if (selected("resets")) begin test_resets(); finish_test(); end
  initial if (selected("rerun")) begin test_rerun(); finish_test(); end
  initial if (selected("handshakes")) begin test_handshakes(); finish_test(); end
  initial if (selected("silent")) begin test_impaired_run("silent"); finish_test(); end
  initial if (selected("fade")) begin test_impaired_run("fade"); finish_test(); end
  initial if (selected("start_marker")) begin test_start_marker(); finish_test(); end
  initial if (selected("round_length")) begin test_round_length(); finish_test(); end
  initial if (selected("apply_dropped")) begin test_apply_dropped(); finish_test(); end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!(test_name inside {"workload", "lanes", "ahb", "resets", "rerun", "handshakes", "silent", "fade",
                            "start_marker", "round_length", "apply_dropped"})) begin
      fail({"unknown test ", test_name});
      finish_test();
    end
  end

endmodule
