// ----------------------------------------------------------------------------
// front_tb.sv : unit bench of AFE capture, gearbox and KK front end
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module front_tb #(
  parameter int TAPS = 49
);

  localparam int MAX_CYCLES = 65536;

  // --------------------------------------------------------------------------
  // Stimulus and expected outputs
  // --------------------------------------------------------------------------
  // Stimulus word: adc_data 63:0, sample_offset 73:64, symbol_count_value
  // 89:74, adc_valid 90, offset_write 91, symbol_count_write 92, rst_afe_n
  // 93, rst_dsp_n 94, carrier_level 109:96, carrier_phase 125:110.
  // Expected word: kk_re 13:0, kk_im 27:14, kk_symbol 43:28, kk_guard 44,
  // kk_valid 45, kk_restart 46, gb_sample 54:47, gb_guard 55, gb_valid 56,
  // restart 57, aligned 58, symbol_count 74:59.
  logic [127:0] stimulus [MAX_CYCLES];
  logic [127:0] expected [MAX_CYCLES];
  int           cycles;
  string        stimulus_file;
  string        expected_file;

  // --------------------------------------------------------------------------
  // Clocks, clk_afe rising with every eighth clk_dsp edge
  // --------------------------------------------------------------------------
  // Edge t of clk_dsp is placed at t periods from time 0, so that the drive
  // and check times below never drift against it.
  real  period = 0.0;
  logic clk_dsp;
  logic clk_afe;
  int   edge_count;

  initial begin
    clk_dsp    = 1'b0;
    clk_afe    = 1'b0;
    edge_count = 0;
    wait (period > 200.0);
    forever begin
      #(period * (real'(edge_count) + 0.5) - $realtime);
      clk_dsp = 1'b0;
      #(period * real'(edge_count + 1) - $realtime);
      edge_count = edge_count + 1;
      clk_dsp = 1'b1;
      if (edge_count % 8 == 0) begin
        clk_afe = 1'b1;
      end
      if (edge_count % 8 == 4) begin
        clk_afe = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        rst_dsp_n;
  logic        rst_afe_n;
  logic        rst_both_n;
  logic        rst_dsp;
  logic        rst_gearbox;
  logic        rst_afe_link;
  logic [63:0] adc_data;
  logic        adc_valid;
  logic [9:0]  sample_offset;
  logic        offset_write;
  logic [15:0] symbol_count_value;
  logic        symbol_count_write;
  logic [13:0] carrier_level;
  logic [15:0] carrier_phase;

  logic [63:0] afe_word;
  logic        afe_toggle;
  logic        restart;
  logic        gb_valid;
  logic [7:0]  gb_sample;
  logic        gb_guard;
  logic [15:0] gb_symbol;
  logic [15:0] symbol_count;
  logic        aligned;
  logic        kk_restart;
  logic        kk_valid;
  logic [13:0] kk_re;
  logic [13:0] kk_im;
  logic        kk_guard;
  logic [15:0] kk_symbol;

  assign rst_both_n = rst_dsp_n & rst_afe_n;

  reset_sync u_sync_dsp (
    .clk      (clk_dsp),
    .rst_in_n (rst_dsp_n),
    .rst_out  (rst_dsp)
  );

  reset_sync u_sync_gearbox (
    .clk      (clk_dsp),
    .rst_in_n (rst_both_n),
    .rst_out  (rst_gearbox)
  );

  reset_sync u_sync_afe (
    .clk      (clk_afe),
    .rst_in_n (rst_both_n),
    .rst_out  (rst_afe_link)
  );

  afe_capture u_afe (
    .clk        (clk_afe),
    .rst        (rst_afe_link),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .afe_word   (afe_word),
    .afe_toggle (afe_toggle)
  );

  gearbox u_gearbox (
    .clk                (clk_dsp),
    .rst_dsp            (rst_dsp),
    .rst_gearbox        (rst_gearbox),
    .afe_word           (afe_word),
    .afe_toggle         (afe_toggle),
    .sample_offset      (sample_offset),
    .offset_write       (offset_write),
    .symbol_count_value (symbol_count_value),
    .symbol_count_write (symbol_count_write),
    .restart            (restart),
    .gb_valid           (gb_valid),
    .gb_sample          (gb_sample),
    .gb_guard           (gb_guard),
    .gb_symbol          (gb_symbol),
    .symbol_count       (symbol_count),
    .aligned            (aligned)
  );

  kk_frontend #(
    .TAPS (TAPS)
  ) u_kk (
    .clk           (clk_dsp),
    .rst           (rst_dsp),
    .restart       (restart),
    .gb_valid      (gb_valid),
    .gb_sample     (gb_sample),
    .gb_guard      (gb_guard),
    .gb_symbol     (gb_symbol),
    .carrier_phase (carrier_phase),
    .carrier_level (carrier_level),
    .kk_restart    (kk_restart),
    .kk_valid      (kk_valid),
    .kk_re         (kk_re),
    .kk_im         (kk_im),
    .kk_guard      (kk_guard),
    .kk_symbol     (kk_symbol)
  );

  // --------------------------------------------------------------------------
  // Drive, compare just before each edge, drive again after it
  // --------------------------------------------------------------------------
  task automatic apply(int cycle);
    logic [127:0] word;
    word               = stimulus[cycle];
    adc_data           = word[63:0];
    sample_offset      = word[73:64];
    symbol_count_value = word[89:74];
    adc_valid          = word[90];
    offset_write       = word[91];
    symbol_count_write = word[92];
    rst_afe_n          = word[93];
    rst_dsp_n          = word[94];
    carrier_level      = word[109:96];
    carrier_phase      = word[125:110];
  endtask

  int errors;
  int kk_samples;
  int gb_samples;

  task automatic check(int cycle);
    logic [127:0] want;
    logic         mismatch;
    want     = expected[cycle];
    mismatch = 1'b0;
    if (kk_restart !== want[46] || kk_valid !== want[45] || kk_guard !== want[44]) begin
      mismatch = 1'b1;
    end
    if (want[45] && kk_symbol !== want[43:28]) begin
      mismatch = 1'b1;
    end
    if (want[45] && (kk_re !== want[13:0] || kk_im !== want[27:14])) begin
      mismatch = 1'b1;
    end
    if (restart !== want[57] || gb_valid !== want[56] || aligned !== want[58]
        || symbol_count !== want[74:59]) begin
      mismatch = 1'b1;
    end
    if (want[56] && (gb_sample !== want[54:47] || gb_guard !== want[55]
                     || gb_symbol !== want[74:59])) begin
      mismatch = 1'b1;
    end
    if (want[45]) begin
      kk_samples = kk_samples + 1;
    end
    if (want[56]) begin
      gb_samples = gb_samples + 1;
    end
    if (mismatch) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("MISMATCH cycle %0d: kk %b%b %0d %0d %0d %b want %b%b %0d %0d %0d %b | gb %b%b%b %0d %b %0d want %b%b%b %0d %b %0d",
                 cycle, kk_restart, kk_valid, $signed(kk_re), $signed(kk_im), kk_symbol, kk_guard,
                 want[46], want[45], $signed(want[13:0]), $signed(want[27:14]), want[43:28], want[44],
                 restart, gb_valid, aligned, gb_sample, gb_guard, symbol_count,
                 want[57], want[56], want[58], want[54:47], want[55], want[74:59]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("clk_dsp_ps=%f", period)) begin
      period = 888.889;
    end
    if (period <= 200.0) begin
      $fatal(1, "front_tb: +clk_dsp_ps=%0.3f leaves no room to drive and check in a cycle", period);
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "front_tb: +stimulus=FILE is required");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "front_tb: +expected=FILE is required");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "front_tb: +cycles=N from 1 to %0d is required", MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    errors     = 0;
    kk_samples = 0;
    gb_samples = 0;

    // Cycle t is checked 50 ps before edge t + 1 and driven 100 ps after
    // edge t. Cycle 0 comes before the first edge, when no reset has acted.
    apply(0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period * real'(cycle + 1) - 50.0 - $realtime);
      if (cycle > 0) begin
        check(cycle);
      end
      #(period * real'(cycle + 1) + 100.0 - $realtime);
      if (cycle + 1 < cycles) begin
        apply(cycle + 1);
      end
    end

    $display("front_tb: %0d cycles, %0d gearbox samples, %0d KK samples, %0d mismatches",
             cycles, gb_samples, kk_samples, errors);
    if (errors == 0 && kk_samples > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
