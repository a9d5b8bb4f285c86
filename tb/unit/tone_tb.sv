// ----------------------------------------------------------------------------
// tone_tb.sv : unit bench of the tone processor and packer
// ----------------------------------------------------------------------------
// Each line of the stimulus file drives the inputs for one clk_dsp cycle.
// The bench prints every output event with its cycle, for comparison with
// the model by the unit test.
`timescale 1ns/1fs

module tone_tb;

  localparam int MAX_CYCLES = 40000;

  logic [255:0] stimulus [MAX_CYCLES];
  string        stimulus_file;
  int           cycles;

  logic clk;
  logic rst;

  // Clock, +clk_dsp_ps or the base 888.889 ps
  real period = 0.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("clk_dsp_ps=%f", period)) begin
      period = 888.889;
    end
    if (period <= 0.0) begin
      $display("BENCH FAIL clk_dsp period of %0.3f ps", period);
      $finish;
    end else begin
      forever #(period / 2000.0) clk = !clk;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [255:0] drive;

  logic        fft_valid;
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic [8:0]  fft_position;
  logic [15:0] fft_symbol;
  logic        restart;
  logic [4:0]  mu_shift;
  logic        lms_enable;
  logic [3:0]  window_log2;
  logic        snr_enable;
  logic [15:0] training_symbols;
  logic        engine_busy;
  logic        tone_valid;
  logic [3:0]  tone_bit_count;
  logic [7:0]  tone_bits;
  logic        tone_last;
  logic        snr_read;
  logic [7:0]  snr_read_tone;
  logic [15:0] snr_read_data;
  logic        shadow_access;
  logic        shadow_write;
  logic [7:0]  shadow_tone;
  logic [15:0] shadow_wdata;
  logic [15:0] shadow_rdata;
  logic        engine_reading;
  logic        swap_arm;
  logic [15:0] swap_symbol;
  logic        swap_done;
  logic        snapshot_running;
  logic        mem_req;
  logic        mem_write;
  logic [3:0]  mem_window;
  logic [7:0]  mem_tone;
  logic [63:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        init_done;
  logic        active_table;
  logic        training;
  logic        snapshot_done;
  logic        snapshot_skipped;
  logic [31:0] fec_data;
  logic        fec_valid;
  logic        fec_last;

  assign rst              = drive[0];
  assign fft_valid        = drive[1];
  assign restart          = drive[2];
  assign mem_req          = drive[3];
  assign mem_write        = drive[4];
  assign snr_read         = drive[5];
  assign shadow_access    = drive[6];
  assign shadow_write     = drive[7];
  assign swap_arm         = drive[8];
  assign engine_reading   = drive[9];
  assign engine_busy      = drive[10];
  assign lms_enable       = drive[11];
  assign snr_enable       = drive[12];
  assign fft_re           = drive[31:16];
  assign fft_im           = drive[47:32];
  assign fft_position     = drive[56:48];
  assign fft_symbol       = drive[79:64];
  assign mem_window       = drive[83:80];
  assign mem_tone         = drive[91:84];
  assign mem_wdata        = drive[155:92];
  assign snr_read_tone    = drive[163:156];
  assign shadow_tone      = drive[171:164];
  assign shadow_wdata     = drive[187:172];
  assign swap_symbol      = drive[203:188];
  assign mu_shift         = drive[208:204];
  assign window_log2      = drive[212:209];
  assign training_symbols = drive[228:213];

  tone_processor dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .fft_valid        (fft_valid),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .fft_position     (fft_position),
    .fft_symbol       (fft_symbol),
    .restart          (restart),
    .mu_shift         (mu_shift),
    .lms_enable       (lms_enable),
    .window_log2      (window_log2),
    .snr_enable       (snr_enable),
    .training_symbols (training_symbols),
    .engine_busy      (engine_busy),
    .tone_valid       (tone_valid),
    .tone_bit_count   (tone_bit_count),
    .tone_bits        (tone_bits),
    .tone_last        (tone_last),
    .snr_read         (snr_read),
    .snr_read_tone    (snr_read_tone),
    .snr_read_data    (snr_read_data),
    .shadow_access    (shadow_access),
    .shadow_write     (shadow_write),
    .shadow_tone      (shadow_tone),
    .shadow_wdata     (shadow_wdata),
    .shadow_rdata     (shadow_rdata),
    .engine_reading   (engine_reading),
    .swap_arm         (swap_arm),
    .swap_symbol      (swap_symbol),
    .swap_done        (swap_done),
    .snapshot_running (snapshot_running),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_window       (mem_window),
    .mem_tone         (mem_tone),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .init_done        (init_done),
    .active_table     (active_table),
    .training         (training),
    .snapshot_done    (snapshot_done),
    .snapshot_skipped (snapshot_skipped)
  );

  packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .restart        (restart),
    .tone_valid     (tone_valid),
    .tone_bit_count (tone_bit_count),
    .tone_bits      (tone_bits),
    .tone_last      (tone_last),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_last       (fec_last)
  );

  // --------------------------------------------------------------------------
  // Stimulus and monitors
  // --------------------------------------------------------------------------
  int          cycle;
  logic [2:0]  snr_read_delay;
  logic [2:0]  shadow_read_delay;
  logic        init_done_q;
  logic        running_q;
  int          last_tone_cycle;
  int          errors;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("BENCH FAIL no +stimulus file");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("BENCH FAIL no +cycles count");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    drive             = stimulus[0];
    cycle             = 0;
    snr_read_delay    = '0;
    shadow_read_delay = '0;
    init_done_q       = 1'b0;
    running_q         = 1'b0;
    last_tone_cycle   = -10;
    errors            = 0;
  end

  always @(posedge clk) begin
    // Outputs of this cycle
    if (fec_valid) begin
      $display("W %0d %08x %0d", cycle, fec_data, fec_last);
    end
    if (tone_valid) begin
      $display("T %0d %0d %02x %0d", cycle, tone_bit_count, tone_bits, tone_last);
    end
    if (mem_ack) begin
      $display("A %0d %016x", cycle, mem_rdata);
    end
    if (snr_read_delay[1]) begin
      $display("S %0d %04x", cycle, snr_read_data);
    end
    if (shadow_read_delay[1]) begin
      $display("H %0d %04x", cycle, shadow_rdata);
    end
    if (swap_done) begin
      $display("E %0d swap %0d", cycle, active_table);
    end
    if (snapshot_done) begin
      $display("E %0d done", cycle);
    end
    if (snapshot_skipped) begin
      $display("E %0d skip", cycle);
    end
    if (snapshot_running != running_q) begin
      $display("R %0d %0d", cycle, snapshot_running);
    end
    if (init_done && !init_done_q) begin
      $display("I %0d %0d", cycle, active_table);
    end

    // Input rules the design relies on
    if (fft_valid && !fft_position[0] && !rst) begin
      if (cycle - last_tone_cycle < 2) begin
        $display("BENCH FAIL tones closer than two cycles at %0d", cycle);
        errors++;
      end
      last_tone_cycle = cycle;
    end

    snr_read_delay    <= {snr_read_delay[1:0], snr_read};
    shadow_read_delay <= {shadow_read_delay[1:0], shadow_access && !shadow_write};
    init_done_q       <= init_done;
    running_q         <= snapshot_running;

    // Next cycle
    cycle = cycle + 1;
    if (cycle >= cycles) begin
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end
    drive <= stimulus[cycle];
  end

  // --------------------------------------------------------------------------
  // Swept taps
  // --------------------------------------------------------------------------
  // A TAP read after rst, before any frame or tap write, must return the
  // window tap exp(+j pi k / 16) in Q2.30. It is computed here in real
  // arithmetic, independently of the RTL table and the model.
  localparam real PI = 3.14159265358979323846;

  function automatic logic [63:0] window_tap(input int tone);
    longint tap_i;
    longint tap_q;

    tap_i = longint'(1073741824.0 * $cos(PI * (tone % 32) / 16.0));
    tap_q = longint'(1073741824.0 * $sin(PI * (tone % 32) / 16.0));
    window_tap = {tap_q[31:0], tap_i[31:0]};
  endfunction

  logic       taps_swept;
  logic       tap_read_pending;
  logic [7:0] tap_read_tone;

  always @(posedge clk) begin
    if (rst) begin
      taps_swept       <= 1'b1;
      tap_read_pending <= 1'b0;
    end else begin
      if (fft_valid || (mem_req && mem_write && mem_window == 4'd9)) begin
        taps_swept <= 1'b0;
      end
      if (mem_req) begin
        tap_read_pending <= !mem_write && mem_window == 4'd9;
        tap_read_tone    <= mem_tone;
      end
      if (mem_ack && tap_read_pending && taps_swept) begin
        $display("P %0d %0d", cycle, tap_read_tone);
        if (mem_rdata !== window_tap(tap_read_tone)) begin
          $display("BENCH FAIL swept tap %0d reads %016x, not %016x", tap_read_tone, mem_rdata,
                   window_tap(tap_read_tone));
          errors++;
        end
      end
    end
  end

  // Watchdog
  initial begin
    wait (period > 0.0);
    #(period / 1000.0 * MAX_CYCLES + 100.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
