// ----------------------------------------------------------------------------
// dmtrx_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
module dmtrx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int SYMBOL_SAMPLES = 544;
  localparam int MESSAGE_WORDS  = 259;
  localparam int TONES          = 256;

  localparam int ADC_WORDS_MAX = 32768;
  localparam int FEC_WORDS_MAX = 32768;
  localparam int SYMBOLS_MAX   = 512;
  localparam int PARAMS_MAX    = 64;
  localparam int TABLE_MAX     = 8192;
  localparam int MESSAGES_MAX  = 64;

  // Register map
  localparam logic [15:0] ID               = 16'h0000;
  localparam logic [15:0] STATUS           = 16'h0004;
  localparam logic [15:0] IRQ_STATUS       = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE       = 16'h000C;
  localparam logic [15:0] SAMPLE_OFFSET    = 16'h0010;
  localparam logic [15:0] SYMBOL_COUNT     = 16'h0014;
  localparam logic [15:0] SWAP_LEAD        = 16'h0018;
  localparam logic [15:0] SWAP_MARGIN      = 16'h001C;
  localparam logic [15:0] LMS_CONTROL      = 16'h0020;
  localparam logic [15:0] SNR_CONTROL      = 16'h0024;
  localparam logic [15:0] BIT_TARGET       = 16'h0028;
  localparam logic [15:0] ENERGY_BUDGET    = 16'h002C;
  localparam logic [15:0] GAP_LOG2         = 16'h0030;
  localparam logic [15:0] CARRIER_PHASE    = 16'h0034;
  localparam logic [15:0] CARRIER_LEVEL    = 16'h0038;
  localparam logic [15:0] TRAINING_SYMBOLS = 16'h003C;
  localparam logic [15:0] ENGINE_CONTROL   = 16'h0040;
  localparam logic [15:0] EVENT_COUNTS     = 16'h0044;
  localparam logic [15:0] SWAP_SYMBOL      = 16'h0048;
  localparam logic [15:0] RETRY_LIMIT      = 16'h004C;
  localparam logic [15:0] DATA_HIGH        = 16'h0050;

  localparam logic [15:0] LOAD_ACTIVE    = 16'h1000;
  localparam logic [15:0] LOAD_SHADOW    = 16'h1400;
  localparam logic [15:0] LIMITS         = 16'h1800;
  localparam logic [15:0] SNR            = 16'h1C00;
  localparam logic [15:0] INCREMENT      = 16'h2000;
  localparam logic [15:0] TAP            = 16'h2400;
  localparam logic [15:0] ERROR_POWER    = 16'h2800;
  localparam logic [15:0] DECISION_POWER = 16'h2C00;

  // STATUS bits
  localparam int INIT_DONE        = 0;
  localparam int ENGINE_BUSY      = 2;
  localparam int ACTIVE_TABLE     = 4;

  localparam logic [15:0] HEADER = 16'h4C54;
  localparam logic [31:0] BRING_UP_ENTRY = 32'h0000_1007;

  // Parameter words of a vector set, as model/gen_vectors.py writes them
  localparam int P_SYMBOLS       = 0;
  localparam int P_LEAD          = 1;
  localparam int P_CARRIER_LEVEL = 2;
  localparam int P_CARRIER_PHASE = 3;
  localparam int P_LMS_CONTROL   = 4;
  localparam int P_SNR_CONTROL   = 5;
  localparam int P_TRAINING      = 6;
  localparam int P_GAP_LOG2      = 7;
  localparam int P_SAMPLE_OFFSET = 8;
  localparam int P_FRAME_BITS    = 9;
  localparam int P_CYCLIC        = 10;
  localparam int P_COMPARE       = 11;
  localparam int P_TAPS          = 12;
  localparam int P_WINDOW_SHIFT  = 13;
  localparam int P_RUN           = 16;

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================
  string test_name;
  int    errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR: %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors == 20) begin
      $display("BENCH FAIL: %s (20 errors, run stopped)", first_error);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns;
  logic   clk_dsp = 1'b0;
  logic   clk_afe = 1'b0;
  logic   clk_oam = 1'b0;
  logic   clk_reg = 1'b0;
  logic   scan_clk;
  longint cycle = 0;
  int     afe_phase = 7;

  // Capture clocking: scan_mode at 1, every domain on scan_clk
  bit     capture = 1'b0;

  // clk_oam falls at 4.9 ns and every 6.4 ns after, in every speed grade
  localparam real OAM_PERIOD_NS = 6.4;
  localparam real OAM_FALL_NS   = 4.9;

  // Supported clk_dsp periods. A gap word moves the samples behind it by 8
  // clk_dsp periods less 6.4 ns against clk_oam, 0.16 to 0.72 ns in this
  // range, so that the swap-deadline search cannot step over a clk_dsp cycle
  // and sweeps a whole clk_oam period in at most 42 words.
  localparam real PERIOD_MIN_NS = 0.82;
  localparam real PERIOD_MAX_NS = 0.89;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    // scan_clk runs at the 100 MHz of the interface specification, and the
    // bench's own clocks follow it
    capture = $test$plusargs("test=capture_clocking");
    if (capture) period_ns = 10.0;
  end

  // clk_afe is generated in the same process as clk_dsp, so that both rise
  // in one evaluation and the gearbox crossing samples without a race. In
  // capture every domain runs on scan_clk, so the bench's clk_oam and
  // clk_reg then follow clk_dsp, which drives scan_clk.
  initial begin : dsp_and_afe_clocks
    longint edges;
    edges = 0;
    #0.001;
    forever begin
      #(real'(edges) * period_ns + 0.5 - $realtime);
      afe_phase = (afe_phase + 1) % 8;
      clk_dsp = 1'b1;
      if (capture) begin
        clk_oam = 1'b1;
        clk_reg = 1'b1;
      end
      if (afe_phase == 0) begin
        clk_afe = 1'b1;
      end
      if (afe_phase == 4) begin
        clk_afe = 1'b0;
      end
      cycle++;
      edges++;
      #(period_ns / 2.0);
      clk_dsp = 1'b0;
      if (capture) begin
        clk_oam = 1'b0;
        clk_reg = 1'b0;
      end
    end
  end

  initial begin : oam_clock
    longint edges;
    edges = 0;
    #0.001;
    if (!capture) forever begin
      #(real'(edges) * 6.4 + 1.7 - $realtime);
      clk_oam = 1'b1;
      edges++;
      #3.2;
      clk_oam = 1'b0;
    end
  end

  initial begin : reg_clock
    longint edges;
    edges = 0;
    #0.001;
    if (!capture) forever begin
      #(real'(edges) * 10.0 + 3.3 - $realtime);
      clk_reg = 1'b1;
      edges++;
      #5.0;
      clk_reg = 1'b0;
    end
  end

  // Functional clock pins are held high in capture. A mux that lets its
  // functional clock through, alone or ORed with scan_clk, then leaves its
  // domain with no edge at all.
  logic clk_dsp_pin;
  logic clk_afe_pin;
  logic clk_oam_pin;
  logic clk_reg_pin;

  assign clk_dsp_pin = capture ? 1'b1 : clk_dsp;
  assign clk_afe_pin = capture ? 1'b1 : clk_afe;
  assign clk_oam_pin = capture ? 1'b1 : clk_oam;
  assign clk_reg_pin = capture ? 1'b1 : clk_reg;
  assign scan_clk    = capture ? clk_dsp : 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_dsp_n = 1'b0;
  logic        rst_afe_n = 1'b0;
  logic        rst_oam_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_valid_pin;
  logic [31:0] fec_data;
  logic        fec_valid;
  logic        fec_last;
  logic [15:0] oam_data;
  logic        oam_valid;
  logic        oam_last;
  logic        oam_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_mode;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign scan_mode = capture;

  dmtrx dut (
    .clk_dsp   (clk_dsp_pin),
    .clk_afe   (clk_afe_pin),
    .clk_oam   (clk_oam_pin),
    .clk_reg   (clk_reg_pin),
    .scan_clk  (scan_clk),
    .rst_dsp_n (rst_dsp_n),
    .rst_afe_n (rst_afe_n),
    .rst_oam_n (rst_oam_n),
    .rst_reg_n (rst_reg_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid_pin),
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .fec_last  (fec_last),
    .oam_data  (oam_data),
    .oam_valid (oam_valid),
    .oam_last  (oam_last),
    .oam_ready (oam_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  longint watchdog_cycles = 400_000;

  always @(negedge clk_dsp) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic wait_cycles(input longint count);
    longint deadline;
    deadline = cycle + count;
    while (cycle < deadline) begin
      @(negedge clk_dsp);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam int RESET_DSP = 1;
  localparam int RESET_AFE = 2;
  localparam int RESET_OAM = 4;
  localparam int RESET_REG = 8;
  localparam real RESET_NS = 30.0;

  // Negedges seen with each reset asserted, for the output rules
  int dsp_reset_edges = 0;
  int oam_reset_edges = 0;
  int reg_reset_edges = 0;

  always @(negedge clk_dsp) begin
    dsp_reset_edges <= !rst_dsp_n ? dsp_reset_edges + 1 : 0;
  end

  always @(negedge clk_oam) begin
    oam_reset_edges <= (!rst_oam_n || !rst_dsp_n) ? oam_reset_edges + 1 : 0;
  end

  always @(negedge clk_reg) begin
    reg_reset_edges <= (!rst_reg_n || !rst_dsp_n) ? reg_reset_edges + 1 : 0;
  end

  task automatic assert_resets(input int which);
    // The samples stop with a DSP reset, because LMS is on at its reset value
    // and would adapt the taps on frames the bench cannot predict.
    if (which & RESET_DSP) begin
      adc_run = 1'b0;
      monitor_ignore();
      swap_numbers.delete();
      swap_words.delete();
      next_number = 0;
    end
    if (which & RESET_DSP) rst_dsp_n = 1'b0;
    if (which & RESET_AFE) rst_afe_n = 1'b0;
    if (which & RESET_OAM) rst_oam_n = 1'b0;
    if (which & RESET_REG) rst_reg_n = 1'b0;
  endtask

  task automatic release_resets(input int which);
    if (which & RESET_DSP) rst_dsp_n = 1'b1;
    if (which & RESET_AFE) rst_afe_n = 1'b1;
    if (which & RESET_OAM) rst_oam_n = 1'b1;
    if (which & RESET_REG) rst_reg_n = 1'b1;
  endtask

  // Pulse at the minimum length, starting now
  task automatic pulse_resets(input int which);
    assert_resets(which);
    #(RESET_NS);
    release_resets(which);
  endtask

  // Pulse, then an access whose request is up for the first clk_reg edge
  // after the release
  task automatic pulse_then_access(input int which, input bit write, input logic [15:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data);
    bit done;
    pulse_resets(which);
    reg_immediate = 1'b1;
    reg_access(write, address, data, read_data, done);
    if (!done) fail($sformatf("access to %h after a reset was not completed", address));
  endtask

  // Symbol start sent, oldest first in the queue of the FEC monitor
  typedef struct {
    int     symbol;
    bit     first;
    int     number;
    longint start_cycle;
    longint gaps;
  } symbol_start_t;

  // ==========================================================================
  // Vector sets
  // ==========================================================================
  logic [63:0] adc_words   [ADC_WORDS_MAX];
  logic [31:0] fec_words   [FEC_WORDS_MAX];
  logic [31:0] frame_table [SYMBOLS_MAX];
  logic [31:0] params      [PARAMS_MAX];
  logic [15:0] tables      [TABLE_MAX];

  int     set_symbols = 0;
  longint lead = 8;
  longint stream_period = SYMBOL_SAMPLES;

  function automatic bit file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_set(input string set_name);
    string base;
    base = {"tests/cases/bench/", set_name};
    foreach (params[i]) params[i] = '0;
    if (!file_present({base, "_param.hex"})) begin
      fail({"vector set missing: ", base, "_param.hex"});
      finish_run();
    end
    $readmemh({base, "_param.hex"}, params);
    $readmemh({base, "_adc.hex"}, adc_words);
    $readmemh({base, "_fec.hex"}, fec_words);
    $readmemh({base, "_frame.hex"}, frame_table);
    if (file_present({base, "_table.hex"})) begin
      $readmemh({base, "_table.hex"}, tables);
    end
    set_symbols = int'(params[P_SYMBOLS]);
    lead = longint'(params[P_LEAD]);
    window_shift = longint'(params[P_WINDOW_SHIFT]);
    stream_period = longint'(set_symbols) * SYMBOL_SAMPLES;
    if (set_symbols < 2 || set_symbols > SYMBOLS_MAX) begin
      fail($sformatf("vector set %s holds %0d symbols", set_name, set_symbols));
      finish_run();
    end
  endtask

  // Frame of a symbol start: cyclic sets hold a second version of every
  // frame for the first frame after a restart
  function automatic int frame_index(input symbol_start_t entry);
    return (entry.first && params[P_CYCLIC] != 0) ? entry.symbol + set_symbols : entry.symbol;
  endfunction

  function automatic int frame_start(input symbol_start_t entry);
    return int'(frame_table[frame_index(entry)][19:0]);
  endfunction

  // Tap that the initialization sweep writes for a tone
  function automatic logic [63:0] initial_tap(input int tone);
    int base;
    base = int'(params[P_TAPS]) + 4 * tone;
    return {tables[base + 3], tables[base + 2], tables[base + 1], tables[base]};
  endfunction

  function automatic int frame_words(input symbol_start_t entry);
    return int'(frame_table[frame_index(entry)][31:20]);
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  localparam int REG_TIMEOUT = 400;

  int reg_accesses = 0;
  longint reg_issue_cycle = 0;
  real    reg_ack_time = 0.0;
  int reg_acks_this_access = 0;
  logic reg_ack_q = 1'b0;
  logic [31:0] reg_rdata_q = '0;

  // Request as the design sampled it on the last rising edge
  logic reg_req_seen = 1'b0;
  logic reg_write_seen = 1'b0;

  always @(posedge clk_reg) begin
    reg_req_seen <= reg_req;
    reg_write_seen <= reg_write;
  end

  // Handshake rules seen from the hub
  always @(negedge clk_reg) begin
    if (reg_reset_edges >= 2 && reg_ack) begin
      fail("reg_ack is 1 while rst_reg_n or rst_dsp_n is asserted");
    end
    if (reg_ack === 1'b1 && reg_ack_q !== 1'b1 && rst_reg_n && rst_dsp_n && reg_reset_edges == 0) begin
      if (!reg_req_seen) begin
        fail("reg_ack rose without a request");
      end
      reg_acks_this_access++;
      if (reg_acks_this_access > 1) begin
        fail("second reg_ack for one access");
      end
    end
    // A reset of either side of the port clears reg_rdata
    if (rst_reg_n && rst_dsp_n && reg_reset_edges == 0 && reg_rdata !== reg_rdata_q
        && !(reg_req_seen && !reg_write_seen)) begin
      fail($sformatf("reg_rdata changed from %h to %h without a read", reg_rdata_q, reg_rdata));
    end
    reg_ack_q = reg_ack;
    reg_rdata_q = reg_rdata;
  end

  // One access. done is 0 when rst_reg_n cut it, as the hub then drops it.
  bit reg_immediate = 1'b0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    if (!reg_immediate) @(negedge clk_reg);
    reg_immediate = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stuck at 1 before an access");
        return;
      end
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    reg_issue_cycle = cycle;
    reg_acks_this_access = 0;
    reg_accesses++;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_ack_time = $realtime;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack did not fall after reg_req");
        break;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write32(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read32(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, data, done);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read32(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  task automatic reg_read64(input logic [15:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read32(address, low);
    reg_read32(DATA_HIGH, high);
    data = {high, low};
  endtask

  task automatic reg_write64(input logic [15:0] address, input logic [63:0] data);
    reg_write32(DATA_HIGH, data[63:32]);
    reg_write32(address, data[31:0]);
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read32(STATUS, data);
  endtask

  // Poll STATUS until a bit reaches a level
  task automatic wait_status(input int bit_number, input bit level, input longint limit_cycles,
                             input string what);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + limit_cycles;
    forever begin
      reg_read32(STATUS, data);
      if (data[bit_number] === level) return;
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h)",
                       what, bit_number, level, limit_cycles, data));
        return;
      end
    end
  endtask

  // ==========================================================================
  // ADC driver
  // ==========================================================================
  // The stream is read from the vector set by source sample number. Sample
  // s >= lead is sample (s - lead) mod stream_period of the symbol stream, so
  // a run can go on past the end of its set.
  bit     adc_run = 1'b0;
  longint window_shift = 0;
  bit     jump_clears_starts = 1'b0;
  longint adc_source = 0;
  longint adc_jump_at = -1;
  longint adc_jump_to = 0;
  longint adc_sent = 0;
  longint gap_cycles = 0;
  longint gap_at_source = -1;   // insert gap words before this source sample
  longint adc_stop_at = -1;     // stop sending at this source sample
  int     gap_words = 0;
  longint last_sampled_cycle = 0;

  // Symbol starts sent since the last alignment, oldest first
  int     start_log_number [$];
  longint start_log_cycle [$];
  bit     track_symbols = 1'b0;
  bit     first_pending = 1'b0;
  int     training_left = 0;
  int     next_number = 0;
  symbol_start_t starts[$];

  // Source sample of every word sent, for inferring an unknown alignment
  localparam int HISTORY = 4096;
  longint history_cycle  [HISTORY];
  longint history_source [HISTORY];

  function automatic longint stream_index(input longint source);
    if (source < lead) return source;
    return lead + ((source - lead) % stream_period);
  endfunction

  function automatic logic [7:0] stream_sample(input longint source);
    longint index;
    index = stream_index(source);
    return adc_words[int'(index >> 3)][int'(index & 7) * 8 +: 8];
  endfunction

  always @(negedge clk_dsp) begin
    if (afe_phase == 3) begin
      drive_adc_word();
    end
  end

  // The AFE register takes a word on every scan_clk edge in capture, so
  // adc_valid is shown there only for the edge at which clk_afe would rise.
  logic adc_valid_capture = 1'b0;

  always @(negedge clk_dsp) begin
    adc_valid_capture <= adc_valid && afe_phase == 7;
  end

  assign adc_valid_pin = capture ? adc_valid_capture : adc_valid;

  // The word driven now is sampled on the clk_afe edge five cycles later
  task automatic drive_adc_word();
    longint sampled;
    longint source;
    logic [63:0] word;
    sampled = cycle + 5;
    if (adc_run && adc_stop_at >= 0 && adc_source >= adc_stop_at) begin
      adc_run = 1'b0;
    end
    if (!adc_run || (gap_words > 0 && adc_source == gap_at_source)) begin
      if (adc_run) gap_words--;
      adc_valid <= 1'b0;
      adc_data <= '0;
      gap_cycles += 8;
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      source = adc_source + lane;
      if (adc_jump_at >= 0 && source >= adc_jump_at) begin
        source = adc_jump_to + (source - adc_jump_at);
      end
      word[lane * 8 +: 8] = stream_sample(source);
      if (adc_jump_at >= 0 && adc_source + lane == adc_jump_at && jump_clears_starts) begin
        starts.delete();
        jump_clears_starts = 1'b0;
      end
      if (track_symbols && source + window_shift >= lead
          && ((source + window_shift - lead) % SYMBOL_SAMPLES) == 0) begin
        note_symbol_start(symbol_of_source(source + window_shift), sampled + lane);
      end
    end
    history_cycle[int'(adc_sent % HISTORY)] = sampled;
    history_source[int'(adc_sent % HISTORY)] = adc_source;
    adc_source += 8;
    if (adc_jump_at >= 0 && adc_source >= adc_jump_at) begin
      if (adc_source == adc_jump_at && jump_clears_starts) begin
        starts.delete();
        jump_clears_starts = 1'b0;
      end
      adc_source = adc_jump_to + (adc_source - adc_jump_at);
      adc_jump_at = -1;
    end
    adc_sent++;
    last_sampled_cycle = sampled;
    adc_valid <= 1'b1;
    adc_data <= word;
  endtask

  // Set symbol of a source sample. A set that is not played round and round
  // numbers on past its end, where nothing is compared.
  function automatic int symbol_of_source(input longint source);
    longint symbol;
    symbol = (source - lead) / SYMBOL_SAMPLES;
    return int'(params[P_CYCLIC] != 0 ? symbol % longint'(set_symbols) : symbol);
  endfunction

  task automatic note_symbol_start(input int symbol, input longint start_cycle);
    symbol_start_t entry;
    entry.symbol = symbol;
    entry.first = first_pending;
    first_pending = 1'b0;
    entry.number = next_number;
    entry.start_cycle = start_cycle;
    start_log_number.push_back(next_number);
    start_log_cycle.push_back(start_cycle);
    entry.gaps = gap_cycles;
    next_number = (next_number + 1) & 16'hFFFF;
    if (training_left > 0) begin
      training_left--;
      return;
    end
    starts.push_back(entry);
  endtask

  // Source sample that the word sampled at a cycle carried in a lane
  function automatic longint source_at_cycle(input longint at_cycle);
    longint index;
    for (longint back = 0; back < HISTORY && back < adc_sent; back++) begin
      index = (adc_sent - 1 - back) % HISTORY;
      if (history_cycle[int'(index)] <= at_cycle && at_cycle < history_cycle[int'(index)] + 8) begin
        return history_source[int'(index)] + (at_cycle - history_cycle[int'(index)]);
      end
    end
    return -1;
  endfunction

  // Stop sending. The next word sent is the one at source sample 'source'.
  task automatic adc_stop();
    @(negedge clk_dsp);
    while (afe_phase != 2) @(negedge clk_dsp);
    adc_run = 1'b0;
  endtask

  // Start sending at a source sample, numbering the first symbol start 'number'
  task automatic adc_start(input longint source, input int number, input int training);
    @(negedge clk_dsp);
    while (afe_phase != 2) @(negedge clk_dsp);
    adc_source = source;
    adc_jump_at = -1;
    starts.delete();
    next_number = number;
    training_left = training;
    first_pending = 1'b1;
    track_symbols = 1'b1;
    adc_run = 1'b1;
  endtask

  // ==========================================================================
  // FEC monitor
  // ==========================================================================
  // Each frame is buffered until its fec_last and then matched with the
  // oldest symbol start sent since the last alignment. The first compared
  // frame sets the latency that every later frame must repeat, unless ADC
  // gaps came in between.
  localparam int FRAME_WORDS_MAX = 80;

  bit     fec_compare = 1'b0;       // compare words with the vector set
  int     compare_limit = 0;        // frames of the set that can be compared
  bit     fec_seek = 1'b0;          // alignment unknown since a restart
  longint seek_from = 0;            // frames ending before this are old ones
  int     frame_words_nominal = 56; // words per frame where not compared
  int     empty_frames = 0;         // compared frames that sent no word

  // Word counts of frames from each swap on, by symbol number
  int     swap_numbers [$];
  int     swap_words [$];

  logic [31:0] frame_buffer [FRAME_WORDS_MAX];
  int     frame_fill = 0;
  longint latency = -1;
  bit     latency_check = 1'b1;
  longint frames_done = 0;
  longint frames_compared = 0;
  longint words_seen = 0;

  longint frame_end_cycle  [$];
  int     frame_end_words  [$];
  longint frame_latency    [$];
  int     frame_number_log [$];
  int     frame_symbol_log [$];

  bit     inferred = 1'b0;
  longint inferred_source = 0;
  longint inferred_start = 0;

  always @(negedge clk_dsp) begin
    if (dsp_reset_edges >= 2 && (fec_valid !== 1'b0 || fec_last !== 1'b0)) begin
      fail("fec_valid or fec_last is 1 while rst_dsp_n is asserted");
    end
    if (fec_last === 1'b1 && fec_valid !== 1'b1 && rst_dsp_n) begin
      fail("fec_last without fec_valid");
    end
    if (fec_valid === 1'b1 && rst_dsp_n && dsp_reset_edges == 0) begin
      if (frame_fill < FRAME_WORDS_MAX) begin
        frame_buffer[frame_fill] = fec_data;
      end
      frame_fill++;
      words_seen++;
      if (fec_last === 1'b1) begin
        frame_end();
      end
    end
  end

  function automatic int words_for_number(input int number);
    int words;
    words = frame_words_nominal;
    foreach (swap_numbers[i]) begin
      if (((number - swap_numbers[i]) & 16'hFFFF) < 16'h8000) words = swap_words[i];
    end
    return words;
  endfunction

  task automatic frame_end();
    symbol_start_t head;
    bit identified;
    longint this_latency;
    int expected_words;
    int start;
    int mismatches;

    identified = 1'b0;
    this_latency = -1;
    if (fec_seek) begin
      if (starts.size() > 0 && latency >= 0 && cycle - starts[0].start_cycle == latency) begin
        fec_seek = 1'b0;
      end else begin
        if (!inferred && latency >= 0 && cycle >= seek_from) begin
          inferred_start = cycle - latency;
          inferred_source = source_at_cycle(inferred_start);
          inferred = 1'b1;
        end
        if (frame_fill != frame_words_nominal) begin
          fail($sformatf("frame of %0d words after a restart, expected %0d", frame_fill, frame_words_nominal));
        end
      end
    end
    if (!fec_seek) begin
      // A symbol with no loaded bits sends no word, so its frame has no fec_last
      while (fec_compare && starts.size() > 1 && starts[0].symbol < compare_limit
             && frame_words(starts[0]) == 0) begin
        void'(starts.pop_front());
        empty_frames++;
      end
      if (starts.size() == 0) begin
        fail($sformatf("frame of %0d words ends with no symbol sent for it", frame_fill));
      end else begin
        head = starts.pop_front();
        identified = 1'b1;
        this_latency = cycle - head.start_cycle;
        if (latency < 0) begin
          latency = this_latency;
        end else if (head.gaps == gap_cycles && this_latency != latency && latency_check
                     && words_for_number(head.number) == frame_words_nominal) begin
          fail($sformatf("frame of symbol %0d ends %0d cycles after its first sample, earlier frames %0d",
                         head.number, this_latency, latency));
        end
      end
    end

    if (identified && fec_compare && head.symbol < compare_limit
        && words_for_number(head.number) == frame_words_nominal) begin
      expected_words = frame_words(head);
      start = frame_start(head);
      if (frame_fill != expected_words) begin
        fail($sformatf("frame of symbol %0d (set frame %0d) has %0d words, expected %0d",
                       head.number, head.symbol, frame_fill, expected_words));
      end
      mismatches = 0;
      for (int i = 0; i < frame_fill && i < expected_words && i < FRAME_WORDS_MAX; i++) begin
        if (frame_buffer[i] !== fec_words[start + i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("frame of symbol %0d (set frame %0d) word %0d is %h, expected %h",
                           head.number, head.symbol, i, frame_buffer[i], fec_words[start + i]));
          end
        end
      end
      frames_compared++;
    end else if (identified) begin
      expected_words = words_for_number(head.number);
      if (frame_fill != expected_words) begin
        fail($sformatf("frame of symbol %0d has %0d words, expected %0d",
                       head.number, frame_fill, expected_words));
      end
    end

    frame_end_cycle.push_back(cycle);
    frame_end_words.push_back(frame_fill);
    frame_latency.push_back(this_latency);
    frame_number_log.push_back(identified ? head.number : -1);
    frame_symbol_log.push_back(identified ? head.symbol : -1);
    frames_done++;
    frame_fill = 0;
  endtask

  // A restart cuts the frame in progress: it ends without fec_last, and the
  // words that did come out must be the start of the expected frame.
  task automatic frame_cut();
    int start;
    if (frame_fill > 0 && fec_compare && !fec_seek && starts.size() > 0
        && starts[0].symbol < compare_limit) begin
      start = frame_start(starts[0]);
      if (frame_fill >= frame_words(starts[0])) begin
        fail($sformatf("cut frame of symbol %0d has %0d words without fec_last",
                       starts[0].number, frame_fill));
      end
      for (int i = 0; i < frame_fill && i < FRAME_WORDS_MAX; i++) begin
        if (frame_buffer[i] !== fec_words[start + i]) begin
          fail($sformatf("cut frame of symbol %0d word %0d is %h, expected %h",
                         starts[0].number, i, frame_buffer[i], fec_words[start + i]));
          break;
        end
      end
    end
    if (frame_fill > 0 && (fec_seek || !fec_compare) && frame_fill >= frame_words_nominal) begin
      fail($sformatf("cut frame has %0d words without fec_last", frame_fill));
    end
    frame_fill = 0;
    starts.delete();
  endtask

  // Output of an unconfigured or misaligned data path is only counted
  task automatic monitor_ignore();
    fec_seek = 1'b1;
    seek_from = 64'h7FFF_FFFF_FFFF_FFFF;
    track_symbols = 1'b0;
    starts.delete();
  endtask

  task automatic wait_frames(input longint count, input longint limit_cycles, input string what);
    longint target_frames;
    longint deadline;
    target_frames = frames_done + count;
    deadline = cycle + limit_cycles;
    while (frames_done < target_frames) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d frames expected within %0d cycles, %0d came",
                       what, count, limit_cycles, count - (target_frames - frames_done)));
        return;
      end
    end
  endtask

  // ==========================================================================
  // OAM sink
  // ==========================================================================
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_HOLD    = 2;
  localparam int READY_AT_WORD = 3;

  int     ready_mode = READY_ALWAYS;
  int     ready_hold_word = 0;        // READY_AT_WORD: hold before this word ...
  real    ready_release_ns = 1.0e18;  // ... until this time
  bit     ready_held = 1'b0;
  longint ready_release_cycle = 0;
  int     ready_low_run = 0;
  logic [31:0] lfsr = 32'hACE1_2468;
  logic   oam_stalled = 1'b0;
  logic [15:0] oam_data_q = '0;
  logic   oam_last_q = 1'b0;

  logic [15:0] message [MESSAGE_WORDS];
  int     message_fill = 0;
  longint header_cycle = 0;
  int     messages = 0;
  int     cuts = 0;
  logic [15:0] received [MESSAGES_MAX][MESSAGE_WORDS];
  bit     received_committed [MESSAGES_MAX];
  longint received_check_cycle [MESSAGES_MAX];
  longint oam_words = 0;

  function automatic bit next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  always @(negedge clk_oam) begin
    logic ready;
    if (oam_reset_edges >= 2 && oam_valid !== 1'b0) begin
      fail("oam_valid is 1 while rst_oam_n or rst_dsp_n is asserted");
    end
    if (oam_stalled && oam_reset_edges == 0 && rst_oam_n && rst_dsp_n) begin
      if (oam_valid !== 1'b1 || oam_data !== oam_data_q || oam_last !== oam_last_q) begin
        fail($sformatf("OAM word %h changed to %h (valid %b) before it was taken", oam_data_q, oam_data, oam_valid));
      end
    end

    // Ready for the coming edge
    case (ready_mode)
      READY_ALWAYS:  ready = 1'b1;
      READY_HOLD:    ready = 1'b0;
      READY_AT_WORD: begin
        ready = (message_fill != ready_hold_word) || ($realtime >= ready_release_ns);
        if (!ready) ready_held = 1'b1;
        if (ready && ready_held && message_fill == ready_hold_word) begin
          ready_held = 1'b0;
          ready_release_cycle = cycle;
        end
      end
      default: begin
        ready = next_random() | next_random();
        if (!ready && oam_valid === 1'b1) ready_low_run++;
        if (ready_low_run >= 15) ready = 1'b1;
        if (ready) ready_low_run = 0;
      end
    endcase
    oam_ready <= ready;

    oam_stalled = (oam_valid === 1'b1) && !ready;
    oam_data_q = oam_data;
    oam_last_q = oam_last;
    if (oam_valid === 1'b1 && ready && rst_oam_n && rst_dsp_n) begin
      take_oam_word(oam_data, oam_last === 1'b1);
    end
  end

  task automatic take_oam_word(input logic [15:0] word, input bit last);
    logic [15:0] sum;
    oam_words++;
    if (message_fill == 0) begin
      header_cycle = cycle;
      if (word !== HEADER) begin
        fail($sformatf("OAM message starts with %h, not the header", word));
      end
    end
    if (message_fill < MESSAGE_WORDS) begin
      message[message_fill] = word;
    end
    message_fill++;
    if (!last && message_fill == MESSAGE_WORDS) begin
      fail("OAM word 258 without oam_last");
    end
    if (!last) return;
    if (message_fill != MESSAGE_WORDS) begin
      fail($sformatf("oam_last on word %0d of a message", message_fill - 1));
      message_fill = 0;
      return;
    end
    sum = '0;
    for (int i = 0; i < MESSAGE_WORDS - 1; i++) sum += message[i];
    if (messages < MESSAGES_MAX) begin
      for (int i = 0; i < MESSAGE_WORDS; i++) received[messages][i] = message[i];
      received_check_cycle[messages] = cycle;
      if (message[MESSAGE_WORDS - 1] === sum) begin
        received_committed[messages] = 1'b1;
      end else if (message[MESSAGE_WORDS - 1] === ~sum) begin
        received_committed[messages] = 1'b0;
      end else begin
        fail($sformatf("OAM check word %h is neither the sum %h nor its inverse", message[MESSAGE_WORDS - 1], sum));
        received_committed[messages] = 1'b0;
      end
    end
    messages++;
    message_fill = 0;
  endtask

  // A reset of the link cuts the message in progress. The words that were
  // taken must be the start of a message with the entries of a set table.
  task automatic oam_cut(input int table_base, input string what);
    if (message_fill > 0) cuts++;
    if (message_fill >= MESSAGE_WORDS) begin
      fail($sformatf("%s: cut message has %0d words", what, message_fill));
    end
    for (int i = 1; i < message_fill && i <= TONES; i++) begin
      if (table_base >= 0 && message[i] !== tables[table_base + i - 1]) begin
        fail($sformatf("%s: word %0d of the cut message is %h, expected %h",
                       what, i, message[i], tables[table_base + i - 1]));
        break;
      end
    end
    message_fill = 0;
  endtask

  task automatic wait_messages(input int count, input longint limit_cycles, input string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (messages < count) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail($sformatf("%s: message %0d not received within %0d cycles (%0d words of it so far)",
                       what, count - 1, limit_cycles, message_fill));
        return;
      end
    end
  endtask

  // Payload bits per frame of the table in a received message
  function automatic int message_bits(input int number);
    int bits;
    bits = 0;
    for (int tone = 0; tone < TONES; tone++) begin
      bits += (received[number][1 + tone][3:0] > 8) ? 8 : int'(received[number][1 + tone][3:0]);
    end
    return bits;
  endfunction

  // Compare a received message's entries with a table of the vector set
  task automatic check_entries(input int number, input int table_base, input string what);
    int wrong;
    wrong = 0;
    for (int tone = 0; tone < TONES; tone++) begin
      if (received[number][1 + tone] !== tables[table_base + tone]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: message %0d entry of tone %0d is %h, expected %h",
                         what, number, tone, received[number][1 + tone], tables[table_base + tone]));
        end
      end
    end
  endtask

  // Start the engine and check its message against a table of the set: the
  // header must reach the port within the model's cycle count plus the
  // crossings, and within 16,384 cycles of the start.
  localparam int ENGINE_ALLOWANCE = 160;
  int shadow_tones [8] = '{3, 11, 64, 72, 150, 158, 247, 255};
  bit check_shadow = 1'b1;
  bit expect_pass_running = 1'b0;

  task automatic engine_run(input int table_base, input int model_cycles, input int snapshot_base,
                            input string what, output int message);
    int first;
    longint issued;
    longint elapsed;
    longint deadline;
    first = messages;
    message = -1;
    reg_write32(ENGINE_CONTROL, 32'h1);
    issued = reg_issue_cycle;
    // The snapshot the engine reads stays until the next window ends
    if (snapshot_base >= 0) check_snapshot(snapshot_base, what);
    if (expect_pass_running) begin
      reg_expect(STATUS, 32'h0000_0044, 32'h0000_0044, {what, ": SNAPSHOT_RUNNING and ENGINE_BUSY after the start"});
      expect_pass_running = 1'b0;
    end
    deadline = cycle + 16384 + 4000;
    while (messages == first && message_fill == 0) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail({what, ": no message header after the start"});
        return;
      end
    end
    elapsed = header_cycle - issued;
    $display("%s: header at the port %0d cycles after the start request, model %0d",
             what, elapsed, model_cycles);
    if (elapsed > 16384) begin
      fail($sformatf("%s: header %0d cycles after the start, over 16,384", what, elapsed));
    end
    if (model_cycles > 0 && (elapsed < model_cycles || elapsed > model_cycles + ENGINE_ALLOWANCE)) begin
      fail($sformatf("%s: header %0d cycles after the start, the engine takes %0d", what, elapsed, model_cycles));
    end
    wait_messages(first + 1, 6 * 259 * 8 + 2000, what);
    if (messages > first) begin
      message = first;
      check_entries(first, table_base, what);
      // The shadow table holds what the message carries, in either table
      if (check_shadow) foreach (shadow_tones[i]) begin
        reg_expect(LOAD_SHADOW + 16'(shadow_tones[i] * 4), 32'(received[first][1 + shadow_tones[i]]), 32'h0000_FFFF,
                   {what, ": LOAD_SHADOW against the message"});
      end
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  // Power-up: every reset at its minimum length, then wait for the sweep
  task automatic start_up();
    assert_resets(RESET_DSP | RESET_AFE | RESET_OAM | RESET_REG);
    #(RESET_NS + 7.0);
    release_resets(RESET_DSP | RESET_AFE | RESET_OAM | RESET_REG);
    next_number = 0;
    wait_status(INIT_DONE, 1'b1, 2000, "initialization sweep");
  endtask

  task automatic configure();
    reg_write32(CARRIER_LEVEL, params[P_CARRIER_LEVEL]);
    reg_write32(CARRIER_PHASE, params[P_CARRIER_PHASE]);
    reg_write32(LMS_CONTROL, params[P_LMS_CONTROL]);
    reg_write32(SNR_CONTROL, params[P_SNR_CONTROL]);
    reg_write32(TRAINING_SYMBOLS, params[P_TRAINING]);
    reg_write32(GAP_LOG2, params[P_GAP_LOG2]);
  endtask

  // Restart with the ADC paused, so that the first sample after the restart
  // is known: the data path then finds set symbol 'symbol' at count 0. A
  // negative number keeps the design's symbol numbering.
  task automatic align(input int symbol, input int number, input int training);
    longint offset;
    if (adc_run) adc_stop();
    wait_cycles(32);
    if (number >= 0) begin
      reg_write32(SYMBOL_COUNT, 32'(number));
      next_number = number;
    end
    offset = longint'(params[P_SAMPLE_OFFSET]);
    reg_write32(SAMPLE_OFFSET, params[P_SAMPLE_OFFSET]);
    wait_cycles(40);
    frame_cut();
    fec_seek = 1'b0;
    adc_start(lead + longint'(symbol) * SYMBOL_SAMPLES - offset - window_shift, next_number, training);
  endtask

  // After a restart at a time the bench does not know to the cycle, the
  // first whole frame and the measured latency give the sample at which the
  // design placed count 0. The stream then jumps at a later count 0 to the
  // start of set symbol 'symbol', and frames from there on are compared.
  task automatic seek_alignment(input longint restart_cycle, input int symbol, input string what);
    longint deadline;
    longint target;
    if (latency < 0) begin
      fail({what, ": no latency measured before the restart"});
      return;
    end
    fec_seek = 1'b1;
    inferred = 1'b0;
    seek_from = restart_cycle + 300;
    while (cycle < restart_cycle + 100) @(negedge clk_dsp);
    frame_cut();
    deadline = cycle + 4 * SYMBOL_SAMPLES;
    while (!inferred) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail({what, ": no whole frame after the restart"});
        return;
      end
    end
    if (inferred_source < 0) begin
      fail({what, ": the first frame after the restart has no sample sent for its start"});
      return;
    end
    if (symbol < 1) begin
      fail({what, ": the stream can only jump to set symbol 1 or later"});
      return;
    end
    target = inferred_source;
    while (target < adc_source + 16 + 32) target += SYMBOL_SAMPLES;
    $display("%s: count 0 at cycle %0d (%0d after the restart), stream jumps at sample %0d",
             what, inferred_start, inferred_start - restart_cycle, target);
    // The jump is 32 samples ahead of the count 0, so that the filter sees the
    // set's previous symbol behind the frame.
    jump_clears_starts = 1'b1;
    first_pending = 1'b0;
    adc_jump_to = lead + longint'(symbol) * SYMBOL_SAMPLES - window_shift - 32;
    adc_jump_at = target - 32;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int measured_first;
    int measured_last;
    real throughput;
    longint worst;

    load_set("workload");
    compare_limit = int'(params[P_COMPARE]);
    start_up();
    configure();
    fec_compare = 1'b1;
    align(0, -1, 0);

    // The snapshot pass of the default 16-frame window, read while the
    // traffic goes on
    wait_frames(longint'(params[P_RUN + 1]) + 2, longint'(params[P_RUN + 1] + 6) * SYMBOL_SAMPLES, "workload");
    reg_expect(IRQ_STATUS, 32'h0000_0010, '1, "workload: SNAPSHOT_DONE alone");
    reg_expect(EVENT_COUNTS, 32'h0, '1, "workload: no event counted");
    foreach (sample_tones[i]) begin
      reg_expect(SNR + 16'(sample_tones[i] * 4), 32'(tables[int'(params[P_RUN]) + sample_tones[i]]), 32'h0000_FFFF,
                 "workload: SNR snapshot");
    end
    wait_frames(compare_limit - frames_done, 6 * SYMBOL_SAMPLES, "workload");
    adc_stop();
    fec_compare = 1'b0;

    if (frames_compared != compare_limit) begin
      fail($sformatf("workload compared %0d frames, expected %0d", frames_compared, compare_limit));
    end

    // Steady state from the third frame on
    measured_first = 2;
    measured_last = compare_limit - 1;
    if (frame_end_cycle.size() > measured_last) begin
      worst = 0;
      for (int i = measured_first; i <= measured_last; i++) begin
        if (frame_latency[i] > worst) worst = frame_latency[i];
      end
      throughput = real'(measured_last - measured_first) * real'(params[P_FRAME_BITS]) * 1000.0
                   / (real'(frame_end_cycle[measured_last] - frame_end_cycle[measured_first]) * period_ns);
      $display("workload: %0d frames compared, %0d symbols measured over %0d cycles",
               frames_compared, measured_last - measured_first,
               frame_end_cycle[measured_last] - frame_end_cycle[measured_first]);
      $display("FIGURE throughput_mbps %0.1f", throughput);
      $display("FIGURE latency_cycles %0d", worst);
      if (worst > 1250) fail($sformatf("latency %0d cycles over the 1,250 limit", worst));
    end
    finish_run();
  endtask

  task automatic wait_seek_done(input string what);
    longint deadline;
    deadline = cycle + 4 * SYMBOL_SAMPLES;
    while (fec_seek) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail({what, ": frames did not match the set after the stream jumped to a count 0"});
        return;
      end
    end
  endtask

  task automatic check_compared(input int least, input string what);
    if (frames_compared < least) begin
      fail($sformatf("%s: %0d frames compared, at least %0d expected", what, frames_compared, least));
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] wide;
    bit done;
    int message;
    int zero_table;
    longint released;
    longint issued;
    longint acknowledged;
    longint offset;

    load_set("ideal");
    compare_limit = set_symbols;
    zero_table = int'(params[P_RUN + 1]);
    start_up();
    configure();
    fec_compare = 1'b1;
    align(0, -1, 0);
    wait_frames(3, 6 * SYMBOL_SAMPLES, "aligned start");
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_0002, "ALIGNED after the start");

    // AFE reset alone: registers kept, the data path restarts by itself
    wait_cycles(150);
    pulse_then_access(RESET_AFE, 1'b0, SAMPLE_OFFSET, 32'h0, data);
    released = cycle;
    if (data !== params[P_SAMPLE_OFFSET]) fail($sformatf("SAMPLE_OFFSET after an AFE reset is %h", data));
    seek_alignment(released, 2, "AFE reset");
    wait_seek_done("AFE reset");
    wait_frames(2, 4 * SYMBOL_SAMPLES, "after the AFE reset");
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_0002, "ALIGNED after the AFE reset");

    // Offset write in mid-traffic: count 0 comes 'offset' samples after the
    // restart, and the FFT must start its frame there.
    offset = longint'(params[P_RUN]);
    wait_cycles(200);
    issued = cycle;
    reg_write32(SAMPLE_OFFSET, 32'(offset));
    acknowledged = cycle;
    reg_expect(STATUS, 32'h0, 32'h0000_0002, "ALIGNED right after the offset write");
    seek_alignment(acknowledged, 3, "offset write");
    if (inferred && (inferred_start < issued + offset - 8 || inferred_start > acknowledged + offset + 8)) begin
      fail($sformatf("first frame after the offset write starts at cycle %0d, the write was issued at %0d and acknowledged at %0d, offset %0d",
                     inferred_start, issued, acknowledged, offset));
    end
    wait_seek_done("offset write");
    wait_frames(3, 6 * SYMBOL_SAMPLES, "after the offset write");
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_0002, "ALIGNED after the offset write");

    // AFE reset at the new offset: the first word taken is the one at the
    // third clk_afe edge after the release, and count 0 follows 'offset'
    // samples on.
    wait_cycles(300);
    pulse_resets(RESET_AFE);
    released = cycle;
    seek_alignment(released, 5, "AFE reset at the new offset");
    if (inferred && (inferred_start < released + offset || inferred_start > released + 4 * 8 + offset + 8)) begin
      fail($sformatf("first frame after the AFE reset starts at cycle %0d, released at %0d, offset %0d",
                     inferred_start, released, offset));
    end
    wait_seek_done("AFE reset at the new offset");
    wait_frames(3, 6 * SYMBOL_SAMPLES, "after the AFE reset at the new offset");
    reg_expect(SAMPLE_OFFSET, 32'(offset), '1, "SAMPLE_OFFSET kept over an AFE reset");

    // OAM reset alone in mid-message: the message is cut, the engine ends
    // without a swap, and the data path does not notice.
    ready_mode = READY_ALWAYS;
    reg_write32(ENGINE_CONTROL, 32'h1);
    wait_oam_words(100, 12000, "message before the OAM reset");
    pulse_then_access(RESET_OAM, 1'b0, IRQ_STATUS, 32'h0, data);
    oam_cut(zero_table, "OAM reset");
    if (data !== 32'h0000_0020) fail($sformatf("IRQ_STATUS after an OAM reset mid-message is %h, expected LINK_ABORTED", data));
    reg_expect(EVENT_COUNTS, 32'h0100_0000, '1, "ABORT_COUNT after the OAM reset");
    reg_expect(STATUS, 32'h0, 32'h0000_001C, "engine idle, no swap after the OAM reset");
    reg_write32(IRQ_STATUS, 32'h0000_003F);
    wait_frames(2, 4 * SYMBOL_SAMPLES, "after the OAM reset");

    // Register-port reset alone in mid-read: the read is dropped, registers kept
    reg_write32(SWAP_LEAD, 32'h0000_0002);
    fork
      begin
        reg_access(1'b0, SWAP_LEAD, 32'h0, data, done);
        if (done) fail("read completed across a register-port reset");
      end
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        #3.0;
        pulse_resets(RESET_REG);
      end
    join
    reg_immediate = 1'b1;
    reg_access(1'b0, SWAP_LEAD, 32'h0, data, done);
    if (!done || data !== 32'h0000_0002) fail($sformatf("SWAP_LEAD after a register-port reset is %h", data));
    wait_frames(2, 4 * SYMBOL_SAMPLES, "after the register-port reset");

    // Swap to a table with fewer bits (the budget stops it at 1,287), so that
    // frames from S on are shorter.
    // The symbol numbers are set again first, since the AFE reset left the
    // bench unsure of them.
    align(0, 1000, 0);
    wait_frames(1, 4 * SYMBOL_SAMPLES, "before the swap");
    reg_write32(SWAP_MARGIN, 32'd8);
    reg_write32(BIT_TARGET, 32'd1600);
    swap_and_follow(int'(params[P_RUN + 2]), "swap before the DSP reset");

    // DSP reset alone after the swap: bring-up loading in both tables
    wait_frames(1, 3 * SYMBOL_SAMPLES, "after the swap");
    wait_cycles(100);
    pulse_then_access(RESET_DSP, 1'b0, STATUS, 32'h0, data);
    oam_cut(-1, "DSP reset");
    if ((data & 32'h0000_007D) !== 32'h0000_0001) begin
      fail($sformatf("STATUS after a DSP reset is %h, expected INIT_DONE and table A", data));
    end
    check_reset_state("after a DSP reset");
    configure();
    align(4, -1, 0);
    wait_frames(3, 6 * SYMBOL_SAMPLES, "after the DSP reset");

    // Every reset together
    wait_cycles(333);
    pulse_then_access(RESET_DSP | RESET_AFE | RESET_OAM | RESET_REG, 1'b0, ID, 32'h0, data);
    if (data !== 32'h444D_5452) fail($sformatf("ID after every reset is %h", data));
    check_reset_state("after every reset");
    configure();
    align(6, -1, 0);
    wait_frames(3, 6 * SYMBOL_SAMPLES, "after every reset");
    check_compared(24, "resets");
    finish_run();
  endtask

  task automatic wait_oam_words(input longint count, input longint limit_cycles, input string what);
    longint target;
    longint deadline;
    target = oam_words + count;
    deadline = cycle + limit_cycles;
    while (oam_words < target) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail({what, ": OAM words did not come"});
        return;
      end
    end
  endtask

  // Registers and tables that a DSP reset returns to their reset values
  task automatic check_reset_state(input string what);
    logic [63:0] wide;
    reg_expect(IRQ_STATUS, 32'h0, '1, what);
    reg_expect(EVENT_COUNTS, 32'h0, '1, what);
    reg_expect(SWAP_LEAD, 32'h0000_0040, '1, what);
    reg_expect(SWAP_MARGIN, 32'h0000_0040, '1, what);
    reg_expect(BIT_TARGET, 32'h0000_0700, '1, what);
    reg_expect(LMS_CONTROL, 32'h0000_010C, '1, what);
    reg_expect(CARRIER_LEVEL, 32'h0, '1, what);
    reg_expect(SAMPLE_OFFSET, 32'h0, '1, what);
    reg_expect(SWAP_SYMBOL, 32'h0, '1, what);
    foreach (sample_tones[i]) begin
      reg_expect(LOAD_ACTIVE + 16'(sample_tones[i] * 4), BRING_UP_ENTRY, 32'h0000_FFFF, {"LOAD_ACTIVE ", what});
      reg_expect(LOAD_SHADOW + 16'(sample_tones[i] * 4), BRING_UP_ENTRY, 32'h0000_FFFF, {"LOAD_SHADOW ", what});
    end
    reg_expect(LIMITS + 16'(77 * 4), 32'h7FFF_0400, '1, {"LIMITS ", what});
    reg_expect(SNR + 16'(77 * 4), 32'h0, 32'h0000_FFFF, {"SNR ", what});
    reg_read64(TAP + 16'(77 * 4), wide);
    if (wide !== initial_tap(77)) fail($sformatf("TAP of tone 77 %s is %h", what, wide));
    reg_read64(ERROR_POWER + 16'(77 * 4), wide);
    if (wide !== 64'h0) fail($sformatf("ERROR_POWER of tone 77 %s is %h", what, wide));
  endtask

  // Start the engine with the link free, let the message commit and follow
  // the swap: frames before S are compared, frames from S on must have the
  // word count of the new table.
  task automatic swap_and_follow(input int table_base, input string what);
    int first;
    int swap;
    int bits;
    first = messages;
    ready_mode = READY_RANDOM;
    reg_write32(ENGINE_CONTROL, 32'h1);
    wait_messages(first + 1, 16384 + 6 * 259 * 8, what);
    if (messages <= first) return;
    check_entries(first, table_base, what);
    swap = int'(received[first][MESSAGE_WORDS - 2]);
    if (!received_committed[first]) begin
      fail($sformatf("%s: message for S %0d was late", what, swap));
      return;
    end
    bits = message_bits(first);
    swap_numbers.push_back(swap);
    swap_words.push_back((bits + 31) / 32);
    reg_expect(SWAP_SYMBOL, 32'(swap), '1, {what, ": SWAP_SYMBOL"});
    wait_status(ACTIVE_TABLE, 1'b1, 16 * SYMBOL_SAMPLES, what);
    reg_expect(IRQ_STATUS, 32'h1, 32'h1, {what, ": SWAP_DONE"});
    reg_expect(STATUS, 32'h0, 32'h0000_000C, {what, ": engine idle after the swap"});
    reg_write32(IRQ_STATUS, 32'h0000_003F);
  endtask

  // ==========================================================================
  // Run: swap_deadline
  // ==========================================================================
  localparam int DEADLINE_LEAD   = 2;
  localparam int DEADLINE_MARGIN = 6;

  // clk_dsp edge of a cycle number, and the cycle number at a time
  function automatic real cycle_time(input longint at_cycle);
    return real'(at_cycle - 1) * period_ns + 0.5;
  endfunction

  // Sample cycle of the word at a source sample, if sent with no gap
  function automatic longint word_cycle(input longint source);
    return last_sampled_cycle + 8 * ((source - adc_source) / 8 + 1);
  endfunction

  // Source sample of the start of a symbol number still to come
  function automatic longint source_of_number(input int number);
    longint next_start;
    next_start = lead + ((adc_source - lead + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES) * SYMBOL_SAMPLES;
    return next_start + longint'((number - next_number) & 16'hFFFF) * SYMBOL_SAMPLES;
  endfunction

  function automatic longint logged_start(input int number);
    for (int i = start_log_number.size() - 1; i >= 0; i--) begin
      if (start_log_number[i] == number) return start_log_cycle[i];
    end
    return -1;
  endfunction

  // One message held before its S word until 'offset' clk_dsp cycles after
  // the sample that moves the count to S - L - 1. Gap words ahead of that
  // symbol move its count 0 against the clk_oam edges, so that some edge
  // falls in the wanted cycle.
  task automatic deadline_trial(input int offset, output bit committed, output bit done);
    logic [31:0] data;
    int first;
    int swap;
    int deadline_number;
    longint source;
    longint start;
    longint actual;
    string outcome;
    real window_low;
    real window_high;
    real edge_time;
    real step;
    int words;
    bit found;
    longint deadline;

    done = 1'b0;
    committed = 1'b0;
    first = messages;
    deadline = cycle + 16384 + 4000;
    while (!(message_fill == MESSAGE_WORDS - 2 && ready_held)) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail("swap deadline: no message waiting before its S word");
        return;
      end
    end
    reg_read32(SWAP_SYMBOL, data);
    swap = int'(data[15:0]);
    deadline_number = (swap - DEADLINE_LEAD - 1) & 16'hFFFF;

    @(negedge clk_dsp);
    while (afe_phase == 3) @(negedge clk_dsp);
    source = source_of_number(deadline_number);
    if (source - adc_source < 64) begin
      fail($sformatf("swap deadline: message for S %0d held too late to place the release", swap));
      ready_release_ns = 0.0;
      return;
    end
    // Enough gap words to move the symbol start over one clk_oam period
    step = 8.0 * period_ns - OAM_PERIOD_NS;
    words = int'($ceil(OAM_PERIOD_NS / step)) + 1;
    found = 1'b0;
    for (int gaps = 0; gaps < words && !found; gaps++) begin
      start = word_cycle(source) + 8 * gaps;
      window_low = cycle_time(start + offset) + 0.05;
      window_high = cycle_time(start + offset + 1) - 0.05;
      edge_time = OAM_FALL_NS + OAM_PERIOD_NS * $ceil((window_low - OAM_FALL_NS) / OAM_PERIOD_NS);
      if (edge_time < window_high) begin
        found = 1'b1;
        gap_at_source = source;
        gap_words = gaps;
        ready_release_ns = edge_time - 0.1;
      end
    end
    if (!found) begin
      fail($sformatf("swap deadline: no clk_oam edge found for the release in %0d gap words", words));
      return;
    end

    wait_messages(first + 1, 8 * SYMBOL_SAMPLES, "swap deadline message");
    ready_release_ns = 1.0e18;
    if (messages <= first) return;
    actual = logged_start(deadline_number);
    committed = received_committed[first];
    done = 1'b1;
    outcome = committed ? "committed" : "late";
    $display("swap deadline: S %0d, count to %0d at cycle %0d, ready released %0d cycles later, %s",
             swap, deadline_number, actual, ready_release_cycle - actual, outcome);
    if (received[first][MESSAGE_WORDS - 2] !== 16'(swap)) begin
      fail($sformatf("swap deadline: message carries S %0d, SWAP_SYMBOL read %0d",
                     received[first][MESSAGE_WORDS - 2], swap));
    end
    if (actual < 0 || ready_release_cycle - actual != offset) begin
      fail($sformatf("swap deadline: release placed %0d cycles after the count change, wanted %0d",
                     ready_release_cycle - actual, offset));
      done = 1'b0;
    end
    // The far end holds the check word before its count reaches S - L
    if (committed && received_check_cycle[first] >= actual + SYMBOL_SAMPLES) begin
      fail($sformatf("swap deadline: committed check word taken at cycle %0d, count reached S - L at %0d",
                     received_check_cycle[first], actual + SYMBOL_SAMPLES));
    end
    if (committed) begin
      swap_numbers.push_back(swap);
      swap_words.push_back((message_bits(first) + 31) / 32);
    end
  endtask

  // Every committed release must come before every late one
  task automatic note_deadline_outcome(input int offset, input bit committed, inout int late_messages,
                                       inout int committed_at, inout int late_at);
    if (committed) begin
      if (offset >= late_at) begin
        fail($sformatf("swap deadline: committed at %0d cycles, late already at %0d", offset, late_at));
      end
      if (offset > committed_at) committed_at = offset;
    end else begin
      late_messages++;
      if (offset <= committed_at) begin
        fail($sformatf("swap deadline: late at %0d cycles, committed already at %0d", offset, committed_at));
      end
      if (offset < late_at) late_at = offset;
    end
  endtask

  task automatic run_swap_deadline();
    bit committed;
    bit done;
    int late_messages;
    int offset;
    int committed_at;
    int late_at;
    longint words_before;
    longint refused_cycle;
    int message;
    logic [31:0] data;

    load_set("ideal");
    compare_limit = set_symbols;
    start_up();
    configure();
    reg_write32(SWAP_LEAD, DEADLINE_LEAD);
    reg_write32(SWAP_MARGIN, DEADLINE_MARGIN);
    reg_write32(RETRY_LIMIT, 32'd15);
    fec_compare = 1'b1;

    // Numbers from 0xFFF0, so that S and the deadline cross the wrap
    align(1, 16'hFFF0, 0);
    wait_frames(2, 5 * SYMBOL_SAMPLES, "aligned start");

    // Coarse: later releases first, until one commits
    ready_mode = READY_AT_WORD;
    ready_hold_word = MESSAGE_WORDS - 2;
    ready_release_ns = 1.0e18;
    late_messages = 0;
    committed_at = -999;
    late_at = 999;
    reg_write32(ENGINE_CONTROL, 32'h1);
    for (offset = 8; offset >= -40; offset -= 4) begin
      deadline_trial(offset, committed, done);
      if (!done) break;
      note_deadline_outcome(offset, committed, late_messages, committed_at, late_at);
      if (committed) break;
    end
    check_entries(messages - 1, int'(params[P_RUN + 1]), "swap deadline, first table");
    if (committed_at == -999 || late_at == 999) begin
      fail("swap deadline: the coarse pass did not see both outcomes");
      finish_run();
    end
    wait_status(ACTIVE_TABLE, 1'b1, 16 * SYMBOL_SAMPLES, "first swap");
    reg_expect(IRQ_STATUS, 32'h0000_0003, 32'h0000_0003, "SWAP_DONE and MESSAGE_LATE after the first swap");
    reg_write32(IRQ_STATUS, 32'h0000_003F);

    // Fine: one cycle at a time below the earliest late release
    reg_write32(BIT_TARGET, 32'd1100);
    reg_write32(ENGINE_CONTROL, 32'h1);
    committed = 1'b0;
    for (offset = late_at - 1; offset >= committed_at && !committed; offset--) begin
      deadline_trial(offset, committed, done);
      if (!done) break;
      note_deadline_outcome(offset, committed, late_messages, committed_at, late_at);
    end
    if (!committed) fail("swap deadline: the fine pass ended with no commit");
    check_entries(messages - 1, int'(params[P_RUN + 3]), "swap deadline, second table");
    if (late_at != committed_at + 1) begin
      fail($sformatf("swap deadline: latest committed release %0d cycles, earliest late %0d", committed_at, late_at));
    end
    $display("swap deadline: committed with the release %0d cycles after the count change, late at %0d",
             committed_at, late_at);

    // A start while the swap is pending is refused and leaves the table
    reg_expect(STATUS, 32'h0000_000C, 32'h0000_000C, "swap pending");
    words_before = oam_words;
    refused_cycle = cycle;
    reg_write32(ENGINE_CONTROL, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0000_0004, 32'h0000_0004, "START_REFUSED while the swap is pending");
    wait_status(ACTIVE_TABLE, 1'b0, 16 * SYMBOL_SAMPLES, "second swap");
    wait_frames(3, 6 * SYMBOL_SAMPLES, "after the second swap");
    for (int tone = 0; tone < TONES; tone += 51) begin
      reg_expect(LOAD_ACTIVE + 16'(tone * 4), 32'(received[messages - 1][1 + tone]), 32'h0000_FFFF,
                 "active table after the refused start");
    end
    reg_read32(EVENT_COUNTS, data);
    if (data[7:0] != 8'(late_messages) || data[15:8] != 8'd1) begin
      fail($sformatf("EVENT_COUNTS %h, expected %0d late messages and one refused start", data, late_messages));
    end

    // The refused start began no run of its own: no message and no busy
    // engine, for longer than a run takes to its header
    while (cycle < refused_cycle + 8000) @(negedge clk_dsp);
    if (oam_words != words_before) fail("swap deadline: OAM words after a refused start");
    reg_expect(STATUS, 32'h0, 32'h0000_000C, "engine idle after the second swap");

    // The next start runs as any other: same table, late with a margin of 0
    // and abandoned with no retries
    reg_write32(SWAP_MARGIN, 32'd0);
    reg_write32(RETRY_LIMIT, 32'd0);
    reg_write32(IRQ_STATUS, 32'h0000_003F);
    ready_mode = READY_ALWAYS;
    engine_run(int'(params[P_RUN + 3]), int'(params[P_RUN + 4]), -1, "engine after a refused start", message);
    wait_status(ENGINE_BUSY, 1'b0, 4 * SYMBOL_SAMPLES, "engine after a refused start");
    reg_expect(IRQ_STATUS, 32'h0000_000A, 32'h0000_000F, "MESSAGE_LATE and MESSAGE_ABANDONED after a refused start");
    finish_run();
  endtask

  // ==========================================================================
  // Run: crossing_resets
  // ==========================================================================
  task automatic run_crossing_resets();
    logic [31:0] data;
    bit done;
    int zero_table;
    real reset_time;
    bit acknowledged_before;
    longint released;

    load_set("ideal");
    compare_limit = set_symbols;
    zero_table = int'(params[P_RUN + 1]);
    start_up();
    configure();
    fec_compare = 1'b1;
    align(1, -1, 0);
    wait_frames(2, 5 * SYMBOL_SAMPLES, "aligned start");

    // Gearbox crossing: an AFE reset starting in each clk_dsp cycle of a word
    for (int phase = 0; phase < 8; phase++) begin
      @(negedge clk_dsp);
      while (afe_phase != phase) @(negedge clk_dsp);
      #(period_ns * 0.3);
      pulse_resets(RESET_AFE);
      released = cycle;
      seek_alignment(released, 1 + phase % 7, $sformatf("AFE reset in cycle %0d of a word", phase));
      wait_seek_done($sformatf("AFE reset in cycle %0d of a word", phase));
      wait_frames(1, 3 * SYMBOL_SAMPLES, "after an AFE reset");
    end
    check_compared(10, "crossing_resets");
    adc_stop();
    wait_cycles(3 * SYMBOL_SAMPLES);
    monitor_ignore();

    // Register handshake: a DSP reset in each clk_dsp cycle of a START. The
    // access is performed once: before the reset if the hub saw reg_ack by
    // then, else again after the sweep.
    ready_mode = READY_ALWAYS;
    for (int offset = 2; offset < 64; offset++) begin
      fork
        begin
          reg_access(1'b1, ENGINE_CONTROL, 32'h1, data, done);
        end
        begin
          @(posedge reg_req);
          #(real'(offset) * period_ns + 0.3);
          reset_time = $realtime;
          pulse_resets(RESET_DSP);
        end
      join
      // reg_ack rose at the clk_reg edge half a period before the task saw it
      acknowledged_before = reg_ack_time - 5.0 < reset_time;
      oam_cut(-1, "DSP reset");
      reg_read32(EVENT_COUNTS, data);
      if (data[15:8] != 8'd0) fail($sformatf("START repeated by a DSP reset %0d cycles into the access", offset));
      reg_read32(STATUS, data);
      if (data[ENGINE_BUSY] !== !acknowledged_before) begin
        fail($sformatf("DSP reset %0d cycles into a START: ENGINE_BUSY %0b, reg_ack %s before the reset",
                       offset, data[ENGINE_BUSY], acknowledged_before ? "rose" : "had not risen"));
      end
    end

    // Register handshake: a port reset in every second clk_dsp cycle of a
    // START. It is performed once or not at all.
    for (int offset = 0; offset < 64; offset += 2) begin
      pulse_resets(RESET_DSP);
      wait_status(INIT_DONE, 1'b1, 2000, "sweep");
      fork
        begin
          reg_access(1'b1, ENGINE_CONTROL, 32'h1, data, done);
        end
        begin
          @(posedge reg_req);
          #(real'(offset) * period_ns + 0.3);
          pulse_resets(RESET_REG);
        end
      join
      reg_immediate = 1'b1;
      reg_read32(EVENT_COUNTS, data);
      if (data[15:8] != 8'd0) fail($sformatf("START repeated by a port reset %0d cycles into the access", offset));
    end
    oam_cut(-1, "DSP reset");

    // OAM crossing: a link reset, then a DSP reset, in a range of cycles
    // around the transfer of word 20
    for (int offset = 0; offset < 30; offset += 2) begin
      oam_reset_in_message(offset < 20 ? RESET_OAM : RESET_DSP, offset, zero_table);
    end
    finish_run();
  endtask

  task automatic oam_reset_in_message(input int which, input int offset, input int zero_table);
    logic [31:0] data;
    int first;
    first = messages;
    pulse_resets(RESET_DSP);
    wait_status(INIT_DONE, 1'b1, 2000, "sweep");
    reg_write32(ENGINE_CONTROL, 32'h1);
    wait_oam_words(20, 12000, "message before a link reset");
    @(negedge clk_oam);
    #(real'(offset) * period_ns + 0.3);
    pulse_resets(which);
    wait_cycles(40);
    if (messages != first) fail("a message completed across a link reset");
    oam_cut(zero_table, $sformatf("%s reset %0d cycles after word 20", which == RESET_OAM ? "OAM" : "DSP", offset));
    reg_read32(IRQ_STATUS, data);
    if (which == RESET_OAM) begin
      if (data !== 32'h0000_0020) fail($sformatf("IRQ_STATUS %h after an OAM reset in a message", data));
      reg_expect(EVENT_COUNTS, 32'h0100_0000, '1, "ABORT_COUNT after an OAM reset");
      reg_expect(STATUS, 32'h0, 32'h0000_000C, "engine ended by an OAM reset");
    end else if (data !== 32'h0) begin
      fail($sformatf("IRQ_STATUS %h after a DSP reset in a message", data));
    end
    wait_cycles(2000);
    if (message_fill != 0 || messages != first) fail("OAM words after a link reset without a new start");
  endtask

  // ==========================================================================
  // Run: engine
  // ==========================================================================
  longint frames_at_align = 0;

  // Wait for the fec_last of frame 'frame' counted from the last alignment
  task automatic wait_frame_done(input int frame, input string what);
    longint deadline;
    deadline = cycle + longint'(frame + 4) * SYMBOL_SAMPLES + 4000;
    while (frames_done < frames_at_align + frame + 1) begin
      @(negedge clk_dsp);
      if (cycle > deadline) begin
        fail({what, ": frame did not come"});
        return;
      end
    end
  endtask

  // Snapshot and first increments of a few tones against the model
  task automatic check_snapshot(input int snapshot_base, input string what);
    logic [31:0] data;
    int tones [4] = '{3, 64, 150, 255};
    foreach (tones[i]) begin
      reg_read32(SNR + 16'(tones[i] * 4), data);
      if (data[15:0] !== tables[snapshot_base + tones[i]]) begin
        fail($sformatf("%s: SNR of tone %0d is %h, model %h", what, tones[i], data[15:0], tables[snapshot_base + tones[i]]));
      end
    end
  endtask

  task automatic check_increments(input int snapshot_base, input string what);
    logic [31:0] data;
    logic [15:0] expected;
    int tones [3] = '{7, 100, 201};
    foreach (tones[i]) begin
      expected = 16'(32'sh300 - 32'(signed'(tables[snapshot_base + tones[i]])));
      reg_read32(INCREMENT + 16'(tones[i] * 4), data);
      if (data[15:0] !== expected) begin
        fail($sformatf("%s: INCREMENT of tone %0d is %h, expected %h", what, tones[i], data[15:0], expected));
      end
    end
  endtask

  // Issue START so that the engine, which writes its header 'cycles' after
  // the start reaches it, does so in the middle of symbol 'symbol'. The
  // start must land early in frame 'frame', away from a window end.
  task automatic place_loop_start(input int frame, input int symbol, input longint cycles);
    longint header;
    longint landing;
    longint frame_start;
    real issue_time;
    if (start_log_number.size() == 0) begin
      fail("engine closing the loop: no symbol sent");
      return;
    end
    header = start_log_cycle[start_log_cycle.size() - 1]
             + longint'((symbol - start_log_number[start_log_number.size() - 1]) & 16'hFFFF) * SYMBOL_SAMPLES
             + SYMBOL_SAMPLES / 2;
    landing = header - cycles;
    issue_time = cycle_time(landing - WRITE_LAG) - 5.0;
    issue_time = 8.3 + 10.0 * $floor((issue_time - 8.3) / 10.0);
    wait_frame_done(frame - 1, "engine closing the loop");
    frame_start = frame_end_cycle[frame_end_cycle.size() - 1] + TONE_LEAD;
    if (landing < frame_start + 30 || landing > frame_start + 240 || $realtime > issue_time - 60.0) begin
      fail($sformatf("engine closing the loop: start would land %0d cycles into frame %0d",
                     landing - frame_start, frame));
      return;
    end
    #(issue_time - $realtime - 5.0);
  endtask

  task automatic run_engine();
    int base;
    int message;
    logic [31:0] data;
    string what;

    load_set("engine");
    compare_limit = int'(params[P_COMPARE]);
    start_up();
    configure();
    reg_write32(SWAP_MARGIN, 32'd0);
    reg_write32(RETRY_LIMIT, 32'd0);
    reg_write32(IRQ_ENABLE, 32'h0000_003F);
    fec_compare = 1'b1;
    ready_mode = READY_RANDOM;
    frames_at_align = frames_done;
    align(0, 0, 0);

    // The first three runs leave no time for shadow reads before the loop
    check_shadow = 1'b0;
    for (int run = 0; run < 3; run++) begin
      base = P_RUN + 8 * run;
      what = $sformatf("engine run %0d", run + 1);
      reg_write32(BIT_TARGET, params[base + 1]);
      reg_write32(ENERGY_BUDGET, params[base + 2]);
      wait_frame_done(int'(params[base]), what);
      engine_run(int'(params[base + 3]), int'(params[base + 4]), int'(params[base + 5]), what, message);
      // Late with a margin of 0 and abandoned with no retries
      wait_status(ENGINE_BUSY, 1'b0, 4 * SYMBOL_SAMPLES, what);
      if (message >= 0 && received_committed[message]) fail({what, ": message committed with a margin of 0"});
      reg_expect(IRQ_STATUS, 32'h0000_000A, 32'h0000_000F, {what, ": MESSAGE_LATE and MESSAGE_ABANDONED, no swap"});
      if (reg_irq !== 1'b1) fail({what, ": reg_irq is 0 with events enabled"});
      reg_write32(IRQ_STATUS, 32'h0000_003F);
      check_increments(int'(params[base + 5]), what);
    end
    reg_expect(EVENT_COUNTS, 32'h0000_0003, 32'h0000_FFFF, "three late messages, no refused start");
    reg_expect(STATUS, 32'h0, 32'h0000_0010, "table A still active");

    // Closed loop: the start is placed so that the header falls in the
    // middle of symbol C, which the vectors assume
    check_shadow = 1'b1;
    base = P_RUN + 24;
    reg_write32(SWAP_LEAD, 32'd2);
    reg_write32(SWAP_MARGIN, 32'd8);
    reg_write32(RETRY_LIMIT, 32'd3);
    reg_write32(BIT_TARGET, params[base + 1]);
    reg_write32(ENERGY_BUDGET, params[base + 2]);
    place_loop_start(int'(params[base]), int'(params[base + 6]), longint'(params[base + 4]));
    engine_run(int'(params[base + 3]), int'(params[base + 4]), int'(params[base + 5]), "engine closing the loop", message);
    if (message >= 0) begin
      if (!received_committed[message]) fail("engine closing the loop: message late");
      if (received[message][MESSAGE_WORDS - 2] !== 16'(params[base + 7])) begin
        fail($sformatf("engine closing the loop: S %0d, the vectors switch the far end at %0d",
                       received[message][MESSAGE_WORDS - 2], params[base + 7]));
      end
    end
    // The packer's last word moves with the loading, so the latency may too
    latency_check = 1'b0;
    wait_status(ACTIVE_TABLE, 1'b1, 16 * SYMBOL_SAMPLES, "swap of the loop");
    reg_expect(IRQ_STATUS, 32'h0000_0001, 32'h0000_000F, "SWAP_DONE of the loop");
    reg_write32(IRQ_STATUS, 32'h0000_003F);
    for (int tone = 0; tone < TONES; tone += 37) begin
      reg_expect(LOAD_ACTIVE + 16'(tone * 4), 32'(tables[int'(params[base + 3]) + tone]), 32'h0000_FFFF,
                 "active table after the swap");
    end

    // The first snapshot after the swap, with each tone's own gain
    base = P_RUN + 32;
    reg_write32(SWAP_MARGIN, 32'd0);
    reg_write32(RETRY_LIMIT, 32'd0);
    wait_frame_done(int'(params[base]), "engine after the swap");
    wait_cycles(60);
    engine_run(int'(params[base + 3]), int'(params[base + 4]), int'(params[base + 5]), "engine after the swap", message);
    wait_frame_done(compare_limit - 1, "engine run");
    check_compared(compare_limit, "engine");
    finish_run();
  endtask

  // ==========================================================================
  // Run: snapshot_start
  // ==========================================================================
  task automatic run_snapshot_start();
    int message;
    longint frame_start_cycle;

    load_set("snapshot");
    compare_limit = int'(params[P_COMPARE]);
    start_up();
    configure();
    reg_write32(SWAP_MARGIN, 32'd0);
    reg_write32(RETRY_LIMIT, 32'd0);
    fec_compare = 1'b1;
    ready_mode = READY_RANDOM;
    frames_at_align = frames_done;
    align(0, 0, 0);

    // A start inside the pass of the next frame waits for the pass to end,
    // so the engine reads the new snapshot whole. The wait is added to the
    // engine's count, which is then checked against the 16,384 bound only.
    wait_frame_done(int'(params[P_RUN]), "first start");
    wait_cycles(60);
    expect_pass_running = 1'b1;
    engine_run(int'(params[P_RUN + 3]), 0, -1, "start inside a snapshot pass", message);
    wait_status(ENGINE_BUSY, 1'b0, 4 * SYMBOL_SAMPLES, "start inside a snapshot pass");

    // A start shortly before a window ends: the engine is reading the
    // table then, so that window's pass is skipped and the snapshot kept.
    wait_frame_done(int'(params[P_RUN + 8]), "second start");
    frame_start_cycle = frame_end_cycle[frame_end_cycle.size() - 1] + SYMBOL_SAMPLES + 22;
    while (cycle < frame_start_cycle - 150) @(negedge clk_dsp);
    engine_run(int'(params[P_RUN + 11]), int'(params[P_RUN + 12]), int'(params[P_RUN + 13]),
               "start before a window end", message);
    reg_expect(EVENT_COUNTS, 32'h0001_0002, 32'h00FF_00FF, "one skipped snapshot, two late messages");
    wait_frame_done(compare_limit - 1, "snapshot run");
    check_compared(compare_limit, "snapshot_start");
    finish_run();
  endtask

  // ==========================================================================
  // Run: notch
  // ==========================================================================
  // Tap, sums and snapshot of the notched tone must stay as they were
  task automatic check_notch_kept(input int tone, input string what);
    logic [63:0] wide;
    logic [15:0] offset;
    offset = 16'(tone * 4);
    reg_read64(TAP + offset, wide);
    if (wide !== {params[P_RUN + 9], params[P_RUN + 8]}) begin
      fail($sformatf("%s: TAP of the notched tone is %h, kept %h", what, wide, {params[P_RUN + 9], params[P_RUN + 8]}));
    end
    reg_read64(ERROR_POWER + offset, wide);
    if (wide !== {params[P_RUN + 11], params[P_RUN + 10]}) begin
      fail($sformatf("%s: ERROR_POWER of the notched tone is %h, kept %h", what, wide, {params[P_RUN + 11], params[P_RUN + 10]}));
    end
    reg_read64(DECISION_POWER + offset, wide);
    if (wide !== {params[P_RUN + 13], params[P_RUN + 12]}) begin
      fail($sformatf("%s: DECISION_POWER of the notched tone is %h, kept %h", what, wide, {params[P_RUN + 13], params[P_RUN + 12]}));
    end
    reg_expect(SNR + offset, params[P_RUN + 14], 32'h0000_FFFF, {what, ": SNR of the notched tone"});
  endtask

  task automatic run_notch();
    int tone;
    int message;
    logic [15:0] offset;

    load_set("notch");
    compare_limit = int'(params[P_COMPARE]);
    tone = int'(params[P_RUN]);
    offset = 16'(tone * 4);
    start_up();
    configure();
    reg_write32(SWAP_MARGIN, 32'd0);
    reg_write32(RETRY_LIMIT, 32'd0);
    fec_compare = 1'b1;
    ready_mode = READY_RANDOM;
    frames_at_align = frames_done;
    align(0, 0, 0);

    // Notch: the write lands inside the next frame, after the tone's read
    wait_frame_done(int'(params[P_RUN + 1]), "notch");
    wait_cycles(100);
    reg_write32(LOAD_ACTIVE + offset, 32'h0000_1000);
    wait_frame_done(int'(params[P_RUN + 1]) + 3, "notched");
    check_notch_kept(tone, "two frames into the notch");

    // The engine reads the kept snapshot and loads the tone again
    wait_frame_done(int'(params[P_RUN + 2]), "engine start");
    wait_cycles(60);
    engine_run(int'(params[P_RUN + 4]), int'(params[P_RUN + 5]), int'(params[P_RUN + 6]),
               "engine on the kept snapshot", message);
    if (message >= 0 && received[message][1 + tone][3:0] == 4'd0) begin
      fail("engine on the kept snapshot left the notched tone at 0 bits");
    end

    // Reload after several windows at 0 bits
    wait_frame_done(int'(params[P_RUN + 3]) - 3, "reload");
    check_notch_kept(tone, "at the end of the notch");
    if (frames_done >= frames_at_align + params[P_RUN + 3]) fail("reload write issued too late");
    wait_frame_done(int'(params[P_RUN + 3]), "reload");
    wait_cycles(100);
    reg_write32(LOAD_ACTIVE + offset, 32'h0000_1007);
    reg_expect(LOAD_ACTIVE + offset, 32'h0000_1007, 32'h0000_FFFF, "LOAD_ACTIVE of the reloaded tone");
    wait_frame_done(compare_limit - 1, "after the reload");
    reg_read32(SNR + offset, data_word);
    if (data_word[15:0] === params[P_RUN + 14][15:0]) fail("notched tone not measured again after the reload");
    check_compared(compare_limit, "notch");
    finish_run();
  endtask

  // ==========================================================================
  // Run: tap_write
  // ==========================================================================
  // The bench places each write from its own view of the schedule: the frame
  // after fec_last presents its first tone TONE_LEAD cycles later, tone m at
  // 2m after that, and its tap is read 2 cycles after it is presented. A
  // write lands about WRITE_LAG cycles after the clk_reg edge that samples
  // reg_req. Both are estimates, so the sweep runs well past the 15 cycles
  // between the tone's tap read and write on both sides.
  localparam int TONE_LEAD = 21;
  localparam int WRITE_LAG = 7;

  function automatic int bit_reverse8(input int value);
    int result;
    result = 0;
    for (int i = 0; i < 8; i++) if (value & (1 << i)) result |= 1 << (7 - i);
    return result;
  endfunction

  task automatic run_tap_write();
    int first_position;
    int positions;
    int offset;
    int position;
    int written;
    int in_window;
    int used [256];
    longint frame_start_cycle;
    longint landing;
    longint start;
    int candidate;
    real issue_time;
    logic [63:0] value;
    logic [63:0] wide;
    logic [63:0] port_value [256];
    bit done;
    logic [31:0] data;

    load_set("tap");
    compare_limit = int'(params[P_COMPARE]);
    first_position = int'(params[P_RUN]);
    positions = int'(params[P_RUN + 1]);
    start_up();
    configure();
    for (int m = first_position; m < first_position + positions; m++) begin
      reg_write32(LIMITS + 16'(bit_reverse8(m) * 4), params[P_RUN + 2]);
      used[m] = 0;
    end
    fec_compare = 1'b1;
    frames_at_align = frames_done;
    align(0, 0, 0);
    wait_frame_done(1, "tap writes");

    written = 0;
    in_window = 0;
    for (offset = -24; offset <= 32; offset++) begin
      // The first clk_reg edge from 150 ns on at which some unused target
      // tone is read 'offset' cycles before the write lands (or one less)
      frame_start_cycle = frame_end_cycle[frame_end_cycle.size() - 1] + TONE_LEAD;
      position = -1;
      issue_time = 8.3 + 10.0 * $ceil(($realtime + 150.0 - 8.3) / 10.0);
      for (int edge_index = 0; edge_index < 200 && position < 0; edge_index++) begin
        landing = longint'($floor((issue_time + 5.0 - 0.5) / period_ns)) + 1 + WRITE_LAG;
        start = frame_start_cycle + SYMBOL_SAMPLES * longint'($floor(real'(landing - frame_start_cycle) / SYMBOL_SAMPLES));
        candidate = int'((landing - offset - 2 - start) / 2);
        if (candidate >= first_position && candidate < first_position + positions && used[candidate] == 0) begin
          position = candidate;
        end else begin
          issue_time += 10.0;
        end
      end
      if (position < 0) continue;
      used[position] = 1;
      value = initial_tap(bit_reverse8(position));
      value[13:0] = 14'(value[13:0] + 14'h1555 + 14'(offset));
      port_value[position] = value;
      reg_write32(DATA_HIGH, value[63:32]);
      if ($realtime > issue_time - 1.0) continue;
      #(issue_time - $realtime);
      reg_immediate = 1'b1;
      reg_access(1'b1, TAP + 16'(bit_reverse8(position) * 4), value[31:0], data, done);
      written++;
      if (landing - (start + 2 * position + 2) inside {[1:15]}) in_window++;
    end
    $display("tap write: %0d port writes, %0d planned between the tone's tap read and write", written, in_window);
    if (written < 40 || in_window < 12) fail("tap write: too few writes placed around the update");

    // The port value wins wherever the write landed
    for (int m = first_position; m < first_position + positions; m++) begin
      if (used[m] == 0) continue;
      reg_read64(TAP + 16'(bit_reverse8(m) * 4), wide);
      if (wide !== port_value[m]) begin
        fail($sformatf("TAP of tone %0d is %h after a port write of %h", bit_reverse8(m), wide, port_value[m]));
      end
    end
    wait_frame_done(compare_limit - 1, "tap write run");
    check_compared(compare_limit, "tap_write");
    finish_run();
  endtask

  // ==========================================================================
  // Run: training
  // ==========================================================================
  task automatic run_training();
    load_set("training");
    compare_limit = int'(params[P_COMPARE]);
    start_up();
    configure();
    for (int tone = 0; tone < TONES; tone++) begin
      reg_write32(LOAD_ACTIVE + 16'(tone * 4), params[P_RUN]);
      reg_write32(LIMITS + 16'(tone * 4), params[P_RUN + 1]);
    end
    frame_words_nominal = int'(params[P_FRAME_BITS]) / 32;
    fec_compare = 1'b1;
    frames_at_align = frames_done;
    align(1, 0, int'(params[P_TRAINING]));

    // No word leaves during training: the first word must come after the
    // samples of the first symbol after training were sent.
    wait_cycles(2 * SYMBOL_SAMPLES);
    reg_expect(STATUS, 32'h0000_0020, 32'h0000_0020, "TRAINING during the training symbols");
    while (words_seen == 0) @(negedge clk_dsp);
    if (logged_start(int'(params[P_TRAINING])) < 0
        || cycle < logged_start(int'(params[P_TRAINING])) + SYMBOL_SAMPLES) begin
      fail($sformatf("first FEC word at cycle %0d, before the first symbol after training was sent", cycle));
    end
    wait_frame_done(compare_limit - 1 - int'(params[P_TRAINING]), "after training");
    reg_expect(STATUS, 32'h0, 32'h0000_0020, "TRAINING after the training symbols");
    check_compared(compare_limit - 1 - int'(params[P_TRAINING]), "training");
    finish_run();
  endtask

  // ==========================================================================
  // Run: loading
  // ==========================================================================
  localparam int LATE_TONES = 6;

  // 64-bit value of a checked tone as the vector set holds it
  function automatic logic [63:0] table_word(input int index);
    return {tables[index + 3], tables[index + 2], tables[index + 1], tables[index]};
  endfunction

  task automatic run_loading();
    int base;
    int late;
    int cases;
    int first_frames;
    int checked;
    int values;
    int wrong;
    int tone;
    longint frame_start_cycle;
    longint start;
    longint words_before;
    symbol_start_t entry;
    int empty_count;
    int message;
    int limited;
    logic [31:0] data;
    logic [63:0] wide;
    string names [3];

    load_set("loading");
    compare_limit = int'(params[P_COMPARE]);
    base = int'(params[P_RUN]);
    late = int'(params[P_RUN + 1]);
    cases = int'(params[P_RUN + 2]);
    first_frames = int'(params[P_RUN + 3]);
    start_up();
    configure();
    for (tone = 0; tone < TONES; tone++) begin
      reg_write32(LOAD_ACTIVE + 16'(tone * 4), 32'(tables[base + tone]));
    end
    limited = int'(params[P_RUN + 18]);
    for (int i = 0; i < int'(params[P_RUN + 17]); i++) begin
      reg_write32(LIMITS + 16'(tables[limited + 3 * i] * 4), {tables[limited + 3 * i + 2], tables[limited + 3 * i + 1]});
    end
    // The packer's last word moves with the loading, and so does the latency
    latency_check = 1'b0;
    fec_compare = 1'b1;
    frames_at_align = frames_done;
    adc_stop_at = lead + longint'(first_frames + 1) * SYMBOL_SAMPLES;
    align(0, 0, 0);

    // The entries of the last six tones in tone order land inside the next
    // frame, after its first tones were read and before the last ones are
    for (int frame = 1; frame <= cases; frame++) begin
      wait_frame_done(frame - 1, "loading cases");
      frame_start_cycle = frame_end_cycle[frame_end_cycle.size() - 1] + TONE_LEAD;
      wait_cycles(40);
      for (int i = 0; i < LATE_TONES; i++) begin
        reg_write32(LOAD_ACTIVE + 16'(tables[late + i] * 4), 32'(tables[late + LATE_TONES * frame + i]));
      end
      if (cycle > frame_start_cycle + 2 * 249) begin
        fail($sformatf("loading: late entries of frame %0d acknowledged %0d cycles into it",
                       frame, cycle - frame_start_cycle));
      end
    end
    for (int i = 0; i < LATE_TONES; i++) begin
      reg_expect(LOAD_ACTIVE + 16'(tables[late + i] * 4), 32'(tables[late + LATE_TONES * cases + i]), '1,
                 "loading: late entry read back");
    end

    // A tone never loaded since reset gets bits from a snapshot frame on, so
    // its snapshot is taken from sums of 0. The write lands after its read in
    // the frame before.
    wait_frame_done(int'(params[P_RUN + 11]) - 2, "loading, unmeasured tone");
    wait_cycles(40);
    reg_write32(LOAD_ACTIVE + 16'(params[P_RUN + 12] * 4), params[P_RUN + 13]);

    // The stream stops after the symbol that pushes the last frame out, so
    // the memories hold the state after that frame
    wait_frame_done(first_frames - 1, "loading");
    wait_cycles(100);
    wrong = 0;
    for (tone = 0; tone < TONES; tone++) begin
      reg_read32(SNR + 16'(tone * 4), data);
      if (data[15:0] !== tables[int'(params[P_RUN + 4]) + tone]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("loading: SNR of tone %0d is %h, model %h", tone, data[15:0],
                         tables[int'(params[P_RUN + 4]) + tone]));
        end
      end
    end
    names = '{"TAP", "ERROR_POWER", "DECISION_POWER"};
    checked = int'(params[P_RUN + 6]);
    values = int'(params[P_RUN + 7]);
    for (int i = 0; i < int'(params[P_RUN + 5]); i++) begin
      tone = int'(tables[checked + i]);
      foreach (names[j]) begin
        reg_read64((j == 0 ? TAP : j == 1 ? ERROR_POWER : DECISION_POWER) + 16'(tone * 4), wide);
        if (wide !== table_word(values + 12 * i + 4 * j)) begin
          fail($sformatf("loading: %s of tone %0d is %h, model %h", names[j], tone, wide,
                         table_word(values + 12 * i + 4 * j)));
        end
      end
    end

    // The engine on this snapshot, with a bit target that splits a tie
    // group while another tone sits a multiple of 256 outside the range
    reg_write32(BIT_TARGET, params[P_RUN + 14]);
    reg_write32(SWAP_MARGIN, 32'd0);
    reg_write32(RETRY_LIMIT, 32'd0);
    ready_mode = READY_RANDOM;
    engine_run(int'(params[P_RUN + 15]), int'(params[P_RUN + 16]), -1, "loading: engine at a tie edge", message);
    wait_status(ENGINE_BUSY, 1'b0, 4 * SYMBOL_SAMPLES, "loading: engine at a tie edge");

    // Every tone at 0 bits: no word at all, until one bit on the last tone
    // lands in the middle of a frame
    for (tone = 0; tone < TONES; tone++) begin
      reg_write32(LOAD_ACTIVE + 16'(tone * 4), 32'h0000_1000);
    end
    adc_stop_at = lead + longint'(set_symbols) * SYMBOL_SAMPLES;
    align(int'(params[P_RUN + 8]), -1, 0);
    words_before = words_seen;
    empty_count = int'(params[P_RUN + 9]);
    while (starts.size() <= empty_count) @(negedge clk_dsp);
    entry = starts[empty_count];
    start = entry.start_cycle;
    // Tone 255 is presented about 13 cycles before the frame's fec_last and
    // tone 0 510 cycles before that. The write lands about 40 cycles after
    // it is issued, near tone 120, far from both ends of the frame.
    while (cycle < start + latency - 13 - 260 - 40) @(negedge clk_dsp);
    if (words_seen != words_before) fail("loading: FEC words with every tone at 0 bits");
    reg_write32(LOAD_ACTIVE + 16'(255 * 4), params[P_RUN + 10]);
    wait_frames(3, 6 * SYMBOL_SAMPLES, "loading, one bit on the last tone");
    if (empty_frames != empty_count) begin
      fail($sformatf("loading: %0d frames with no word, expected %0d", empty_frames, empty_count));
    end
    check_compared(first_frames + 3, "loading");
    finish_run();
  endtask

  // ==========================================================================
  // Runs: update_limits and capture_clocking
  // ==========================================================================
  // capture_clocking plays the same set with every domain on scan_clk.
  task automatic run_update_limits();
    int count;
    int limited;
    int limits;
    int taps;
    int tone;
    int message;
    logic [31:0] word;
    logic [63:0] wide;

    load_set("limits");
    compare_limit = int'(params[P_COMPARE]);
    count = int'(params[P_RUN]);
    limited = int'(params[P_RUN + 1]);
    limits = int'(params[P_RUN + 2]);
    taps = int'(params[P_RUN + 3]);
    start_up();
    reg_expect(ID, 32'h444D_5452, '1, {test_name, ": ID"});
    configure();
    reg_expect(LMS_CONTROL, params[P_LMS_CONTROL], '1, {test_name, ": LMS_CONTROL"});

    // One-bit update limits from 2^-18 to 2^-3
    for (int i = 0; i < count; i++) begin
      tone = int'(tables[limited + i]);
      word = {tables[limits + 2 * i + 1], tables[limits + 2 * i]};
      reg_write32(LIMITS + 16'(tone * 4), word);
      reg_expect(LIMITS + 16'(tone * 4), word, '1, {test_name, ": LIMITS read back"});
    end

    fec_compare = 1'b1;
    frames_at_align = frames_done;
    adc_stop_at = lead + longint'(compare_limit + 1) * SYMBOL_SAMPLES;
    align(0, 0, 0);
    wait_frame_done(compare_limit - 1, test_name);
    wait_cycles(100);

    for (int i = 0; i < count; i++) begin
      tone = int'(tables[limited + i]);
      reg_read64(TAP + 16'(tone * 4), wide);
      if (wide !== table_word(taps + 4 * i)) begin
        fail($sformatf("%s: TAP of tone %0d (update limit 2^%0d) is %h, model %h",
                       test_name, tone, i - 18, wide, table_word(taps + 4 * i)));
      end
    end

    // No window has ended, so the snapshot is still the cleared one
    ready_mode = READY_RANDOM;
    engine_run(int'(params[P_RUN + 4]), int'(params[P_RUN + 5]), -1, {test_name, ": engine on the cleared snapshot"},
               message);
    check_compared(compare_limit, test_name);
    finish_run();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  // Value that a RW register keeps of a write, after its mask
  function automatic logic [31:0] stored(input logic [15:0] address, input logic [31:0] value);
    if (address == SAMPLE_OFFSET && value > 543) return 543;
    if (address == BIT_TARGET && value > 1792) return 1792;
    return value;
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [63:0] wide;
    register_t rw[$];

    rw.push_back('{IRQ_ENABLE,       32'h0000_0000, 32'h0000_003F});
    rw.push_back('{SAMPLE_OFFSET,    32'h0000_0000, 32'h0000_03FF});
    rw.push_back('{SWAP_LEAD,        32'h0000_0040, 32'h0000_FFFF});
    rw.push_back('{SWAP_MARGIN,      32'h0000_0040, 32'h0000_FFFF});
    rw.push_back('{LMS_CONTROL,      32'h0000_010C, 32'h0000_011F});
    rw.push_back('{SNR_CONTROL,      32'h0000_0104, 32'h0000_010F});
    rw.push_back('{BIT_TARGET,       32'h0000_0700, 32'h0000_07FF});
    rw.push_back('{ENERGY_BUDGET,    32'hFFFF_FFFF, 32'hFFFF_FFFF});
    rw.push_back('{GAP_LOG2,         32'h0000_0300, 32'h0000_FFFF});
    rw.push_back('{CARRIER_PHASE,    32'h0000_0000, 32'h0000_FFFF});
    rw.push_back('{CARRIER_LEVEL,    32'h0000_0000, 32'h0000_3FFF});
    rw.push_back('{TRAINING_SYMBOLS, 32'h0000_0000, 32'h0000_FFFF});
    rw.push_back('{RETRY_LIMIT,      32'h0000_0003, 32'h0000_000F});
    rw.push_back('{DATA_HIGH,        32'h0000_0000, 32'hFFFF_FFFF});

    load_set("registers");
    start_up();

    // Reset values
    reg_expect(ID, 32'h444D_5452, '1, "ID");
    reg_expect(STATUS, 32'h0000_0001, 32'h0000_007F, "STATUS after reset");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");
    reg_expect(EVENT_COUNTS, 32'h0, '1, "EVENT_COUNTS after reset");
    reg_expect(SWAP_SYMBOL, 32'h0, '1, "SWAP_SYMBOL after reset");
    reg_expect(SYMBOL_COUNT, 32'h0, '1, "SYMBOL_COUNT after reset");
    foreach (rw[i]) begin
      reg_expect(rw[i].address, rw[i].reset, '1, "reset value");
    end
    if (reg_irq !== 1'b0) fail("reg_irq is not 0 after reset");

    // Read and write, unused bits read 0
    foreach (rw[i]) begin
      reg_write32(rw[i].address, 32'hFFFF_FFFF);
      reg_expect(rw[i].address, stored(rw[i].address, 32'hFFFF_FFFF & rw[i].mask), '1, "all ones written");
      reg_write32(rw[i].address, 32'hA5A5_5A5A);
      reg_expect(rw[i].address, stored(rw[i].address, 32'hA5A5_5A5A & rw[i].mask), '1, "pattern written");
    end
    reg_write32(SAMPLE_OFFSET, 32'd543);
    reg_expect(SAMPLE_OFFSET, 32'd543, '1, "SAMPLE_OFFSET 543");
    reg_write32(SAMPLE_OFFSET, 32'd544);
    reg_expect(SAMPLE_OFFSET, 32'd543, '1, "SAMPLE_OFFSET above 543");
    reg_write32(SAMPLE_OFFSET, 32'hFFFF_F0F5);
    reg_expect(SAMPLE_OFFSET, 32'h0000_00F5, '1, "SAMPLE_OFFSET bits 9:0");
    reg_write32(BIT_TARGET, 32'd1793);
    reg_expect(BIT_TARGET, 32'd1792, '1, "BIT_TARGET above 1792");
    reg_write32(BIT_TARGET, 32'd1792);
    reg_expect(BIT_TARGET, 32'd1792, '1, "BIT_TARGET 1792");
    reg_write32(BIT_TARGET, 32'hFFFF_F801);
    reg_expect(BIT_TARGET, 32'd1, '1, "BIT_TARGET bits 10:0");
    foreach (rw[i]) begin
      reg_write32(rw[i].address, rw[i].reset);
    end

    // SYMBOL_COUNT reads the symbol number, which moves only at a symbol start
    reg_write32(SYMBOL_COUNT, 32'h0000_1234);
    reg_expect(SYMBOL_COUNT, 32'h0, '1, "SYMBOL_COUNT with no symbol started");

    // Low address bits are ignored
    reg_expect(ID | 16'h0003, 32'h444D_5452, '1, "ID at byte 3");
    reg_write32(SWAP_LEAD | 16'h0002, 32'h0000_1234);
    reg_expect(SWAP_LEAD, 32'h0000_1234, '1, "write at byte 2");
    reg_write32(SWAP_LEAD, 32'h0000_0040);

    // Read-only registers and unlisted addresses
    reg_write32(ID, 32'h0);
    reg_expect(ID, 32'h444D_5452, '1, "ID after a write");
    reg_write32(EVENT_COUNTS, 32'hFFFF_FFFF);
    reg_expect(EVENT_COUNTS, 32'h0, '1, "EVENT_COUNTS after a write");
    reg_write32(SWAP_SYMBOL, 32'hFFFF_FFFF);
    reg_expect(SWAP_SYMBOL, 32'h0, '1, "SWAP_SYMBOL after a write");
    check_unlisted();

    // Memory windows at their reset values
    check_windows_after_reset();

    // Memory windows read and write
    check_window_access();

    // IRQ, W1C and the refused-start count
    check_interrupts();

    finish_run();
  endtask

  task automatic check_unlisted();
    logic [15:0] unlisted [8];
    unlisted = '{16'h0054, 16'h0058, 16'h0FFC, 16'h3000, 16'h3FFC, 16'h4000, 16'h9000, 16'hFFFC};
    foreach (unlisted[i]) begin
      reg_write32(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, '1, "unlisted address");
    end
    reg_expect(SWAP_LEAD, 32'h0000_0040, '1, "SWAP_LEAD after unlisted writes");
    reg_expect(DATA_HIGH, 32'h0, '1, "DATA_HIGH after unlisted writes");
  endtask

  localparam int SAMPLE_TONES = 6;
  int sample_tones [SAMPLE_TONES] = '{0, 1, 85, 128, 170, 255};

  task automatic check_windows_after_reset();
    logic [63:0] wide;
    foreach (sample_tones[i]) begin
      reg_expect(LOAD_ACTIVE + 16'(sample_tones[i] * 4), BRING_UP_ENTRY, 32'h0000_FFFF, "LOAD_ACTIVE after reset");
      reg_expect(LOAD_SHADOW + 16'(sample_tones[i] * 4), BRING_UP_ENTRY, 32'h0000_FFFF, "LOAD_SHADOW after reset");
      reg_expect(LIMITS + 16'(sample_tones[i] * 4), 32'h7FFF_0400, '1, "LIMITS after reset");
      reg_expect(SNR + 16'(sample_tones[i] * 4), 32'h0, 32'h0000_FFFF, "SNR after reset");
      reg_read64(TAP + 16'(sample_tones[i] * 4), wide);
      if (wide !== initial_tap(sample_tones[i])) begin
        fail($sformatf("TAP of tone %0d after reset is %h, expected %h", sample_tones[i], wide, initial_tap(sample_tones[i])));
      end
      reg_read64(ERROR_POWER + 16'(sample_tones[i] * 4), wide);
      if (wide !== 64'h0) fail($sformatf("ERROR_POWER of tone %0d after reset is %h", sample_tones[i], wide));
      reg_read64(DECISION_POWER + 16'(sample_tones[i] * 4), wide);
      if (wide !== 64'h0) fail($sformatf("DECISION_POWER of tone %0d after reset is %h", sample_tones[i], wide));
    end
  endtask

  task automatic check_window_access();
    logic [63:0] wide;
    logic [31:0] data;
    foreach (sample_tones[i]) begin
      logic [15:0] offset;
      logic [15:0] entry;
      offset = 16'(sample_tones[i] * 4);
      entry = 16'(((sample_tones[i] * 37 + 5) << 4) | (sample_tones[i] % 9));
      reg_write32(LOAD_SHADOW + offset, {16'h0, entry});
      reg_write32(LOAD_ACTIVE + offset, {16'h0, ~entry & 16'hFFF7});
      reg_write32(LIMITS + offset, 32'h1234_0000 | 32'(sample_tones[i]));
      reg_expect(LOAD_SHADOW + offset, {16'h0, entry}, 32'h0000_FFFF, "LOAD_SHADOW written");
      reg_expect(LOAD_ACTIVE + offset, {16'h0, ~entry & 16'hFFF7}, 32'h0000_FFFF, "LOAD_ACTIVE written");
      reg_expect(LIMITS + offset, 32'h1234_0000 | 32'(sample_tones[i]), '1, "LIMITS written");
      wide = {32'h0102_0304 + 32'(sample_tones[i]), 32'hF0E0_D0C0 - 32'(sample_tones[i])};
      reg_write64(TAP + offset, wide);
      reg_write32(DATA_HIGH, 32'h0);
      reg_read64(TAP + offset, wide);
      if (wide !== {32'h0102_0304 + 32'(sample_tones[i]), 32'hF0E0_D0C0 - 32'(sample_tones[i])}) begin
        fail($sformatf("TAP of tone %0d read %h after a write", sample_tones[i], wide));
      end
      // Read-only windows ignore writes
      reg_write32(SNR + offset, 32'h0000_7777);
      reg_expect(SNR + offset, 32'h0, 32'h0000_FFFF, "SNR after a write");
      reg_write32(DATA_HIGH, 32'h5555_5555);
      reg_write32(ERROR_POWER + offset, 32'h6666_6666);
      reg_read64(ERROR_POWER + offset, wide);
      if (wide !== 64'h0) fail($sformatf("ERROR_POWER of tone %0d is %h after a write", sample_tones[i], wide));
    end
    // Neighbours untouched
    reg_expect(LOAD_ACTIVE + 16'(2 * 4), BRING_UP_ENTRY, 32'h0000_FFFF, "LOAD_ACTIVE of tone 2");
    reg_expect(LIMITS + 16'(254 * 4), 32'h7FFF_0400, '1, "LIMITS of tone 254");
    reg_read64(TAP + 16'(2 * 4), wide);
    if (wide !== initial_tap(2)) fail($sformatf("TAP of tone 2 is %h after writes to tone 1", wide));
  endtask

  task automatic check_interrupts();
    logic [31:0] data;
    int refused;
    int message;

    // The engine runs on the cleared snapshot, where every increment ties
    // with every other tone's, then waits for frame S, which never comes
    // without samples.
    ready_mode = READY_RANDOM;
    reg_write32(IRQ_ENABLE, 32'h0000_0004);
    engine_run(int'(params[P_RUN]), int'(params[P_RUN + 1]), -1, "engine on the cleared snapshot", message);
    if (message >= 0) begin
      if (received[message][MESSAGE_WORDS - 2] !== 16'd128 || !received_committed[message]) begin
        fail($sformatf("message S %0d committed %0b, expected S 128 committed",
                       received[message][MESSAGE_WORDS - 2], received_committed[message]));
      end
    end
    reg_expect(SWAP_SYMBOL, 32'd128, '1, "SWAP_SYMBOL of the message");
    reg_expect(STATUS, 32'h0000_000C, 32'h0000_001C, "ENGINE_BUSY and SWAP_PENDING, table A");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after an accepted START");
    if (reg_irq !== 1'b0) fail("reg_irq is 1 with IRQ_STATUS clear");

    // Shadow writes are dropped while the engine is busy
    reg_write32(LOAD_SHADOW + 16'(3 * 4), 32'h0000_4321);
    reg_expect(LOAD_SHADOW + 16'(3 * 4), 32'(tables[int'(params[P_RUN]) + 3]), 32'h0000_FFFF,
               "LOAD_SHADOW written while the engine is busy");

    reg_write32(ENGINE_CONTROL, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0000_0004, '1, "START_REFUSED after a second START");
    repeat (4) @(negedge clk_reg);
    if (reg_irq !== 1'b1) fail("reg_irq not 1 four cycles after START_REFUSED was read");
    reg_expect(EVENT_COUNTS, 32'h0000_0100, '1, "REFUSED_COUNT after one refused start");

    // Writing 0 clears nothing, writing 1 clears the bit
    reg_write32(IRQ_STATUS, 32'h0000_003B);
    reg_expect(IRQ_STATUS, 32'h0000_0004, '1, "IRQ_STATUS after writing 1 to other bits");
    reg_write32(IRQ_STATUS, 32'h0000_0004);
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after W1C");
    repeat (4) @(negedge clk_reg);
    if (reg_irq !== 1'b0) fail("reg_irq still 1 four cycles after IRQ_STATUS was cleared");

    // Masked
    reg_write32(IRQ_ENABLE, 32'h0000_003B);
    reg_write32(ENGINE_CONTROL, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0000_0004, '1, "START_REFUSED again");
    repeat (4) @(negedge clk_reg);
    if (reg_irq !== 1'b0) fail("reg_irq is 1 with START_REFUSED disabled");
    reg_write32(IRQ_ENABLE, 32'h0000_0004);
    repeat (4) @(negedge clk_reg);
    if (reg_irq !== 1'b1) fail("reg_irq not 1 within 4 cycles of enabling START_REFUSED");
    reg_write32(IRQ_ENABLE, 32'h0);
    repeat (4) @(negedge clk_reg);
    if (reg_irq !== 1'b0) fail("reg_irq still 1 four cycles after IRQ_ENABLE was cleared");

    // REFUSED_COUNT stops at 255
    for (refused = 2; refused < 258; refused++) begin
      reg_write32(ENGINE_CONTROL, 32'h1);
    end
    reg_expect(EVENT_COUNTS, 32'h0000_FF00, '1, "REFUSED_COUNT saturated");

    // Refused starts leave the pending run alone and send nothing
    if (messages != message + 1 || message_fill != 0) begin
      fail($sformatf("%0d OAM messages and %0d words after refused starts, expected one message",
                     messages, message_fill));
    end
    reg_expect(STATUS, 32'h0000_000C, 32'h0000_001C, "engine still pending after refused starts");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  logic [31:0] data_word;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #1;
    $display("run %s, %s period %0.4f ns", test_name, capture ? "scan_clk" : "clk_dsp", period_ns);
    if (!capture && (period_ns < PERIOD_MIN_NS || period_ns > PERIOD_MAX_NS)) begin
      fail($sformatf("clk_dsp period %0.4f ns is outside the bench's range of %0.2f to %0.2f ns",
                     period_ns, PERIOD_MIN_NS, PERIOD_MAX_NS));
      finish_run();
    end

    // Each run's own length with some room, so that a hung run ends soon
    case (test_name)
      "workload":         watchdog_cycles = 25_000;
      "update_limits":    watchdog_cycles = 25_000;
      "capture_clocking": watchdog_cycles = 25_000;
      "notch":            watchdog_cycles = 35_000;
      "snapshot_start":   watchdog_cycles = 45_000;
      "tap_write":        watchdog_cycles = 70_000;
      "swap_deadline":    watchdog_cycles = 80_000;
      "registers":        watchdog_cycles = 80_000;
      "training":         watchdog_cycles = 85_000;
      "resets":           watchdog_cycles = 90_000;
      "engine":           watchdog_cycles = 95_000;
      "loading":          watchdog_cycles = 130_000;
      "crossing_resets":  watchdog_cycles = 320_000;
      default:            watchdog_cycles = 400_000;
    endcase

    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "resets":    run_resets();
      "swap_deadline": run_swap_deadline();
      "crossing_resets": run_crossing_resets();
      "engine":    run_engine();
      "snapshot_start": run_snapshot_start();
      "notch":     run_notch();
      "tap_write": run_tap_write();
      "training":  run_training();
      "loading":   run_loading();
      "update_limits": run_update_limits();
      "capture_clocking": run_update_limits();
      default: begin
        fail({"unknown run ", test_name});
        finish_run();
      end
    endcase
  end

endmodule
