// ----------------------------------------------------------------------------
// gearbox.sv : word to sample gearbox, symbol count and guard flag
// ----------------------------------------------------------------------------
module gearbox (
  input  logic        clk,
  input  logic        rst_dsp,
  input  logic        rst_gearbox,
  input  logic [63:0] afe_word,
  input  logic        afe_toggle,
  input  logic [9:0]  sample_offset,
  input  logic        offset_write,
  input  logic [15:0] symbol_count_value,
  input  logic        symbol_count_write,
  output logic        restart,
  output logic        gb_valid,
  output logic [7:0]  gb_sample,
  output logic        gb_guard,
  output logic [15:0] gb_symbol,
  output logic [15:0] symbol_count,
  output logic        aligned
);

  localparam logic [9:0] LAST_COUNT   = 10'd543;
  localparam logic [9:0] SYMBOL_SIZE  = 10'd544;
  localparam logic [9:0] WINDOW_FIRST = 10'd16;
  localparam logic [9:0] WINDOW_LAST  = 10'd527;

  // --------------------------------------------------------------------------
  // Crossing from clk_afe
  // --------------------------------------------------------------------------
  // The toggle and the word are timed single-cycle paths from clk_afe. The
  // word is loaded one cycle after the toggle change is registered, while
  // the AFE register still holds it for six more cycles.
  logic        toggle_sync_q;
  logic        toggle_seen_q;
  logic        load;

  always_ff @(posedge clk) begin
    if (rst_gearbox) begin
      toggle_sync_q <= 1'b0;
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_sync_q <= afe_toggle;
      toggle_seen_q <= toggle_sync_q;
    end
  end

  assign load = toggle_sync_q ^ toggle_seen_q;

  // --------------------------------------------------------------------------
  // Unpacking, sample 0 first
  // --------------------------------------------------------------------------
  logic [55:0] word_q;
  logic [2:0]  remaining_q;
  logic        emit;
  logic [7:0]  sample;

  always_ff @(posedge clk) begin
    if (load) begin
      word_q <= afe_word[63:8];
    end else begin
      word_q <= {8'd0, word_q[55:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_gearbox) begin
      remaining_q <= 3'd0;
    end else if (load) begin
      remaining_q <= 3'd7;
    end else if (remaining_q != 3'd0) begin
      remaining_q <= remaining_q - 3'd1;
    end
  end

  assign emit   = load || remaining_q != 3'd0;
  assign sample = load ? afe_word[7:0] : word_q[7:0];

  // --------------------------------------------------------------------------
  // Restart and sample count
  // --------------------------------------------------------------------------
  logic       reset_seen_q;
  logic       restart_event;
  logic [9:0] start_count;
  logic [9:0] count_q;
  logic       passing_q;
  logic       pass;
  logic       symbol_start;

  always_ff @(posedge clk) begin
    if (rst_gearbox) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= 1'b0;
    end
  end

  assign restart_event = offset_write || reset_seen_q;
  assign start_count   = (sample_offset == 10'd0) ? 10'd0 : SYMBOL_SIZE - sample_offset;
  // Only registers make pass and symbol_start, never rst_gearbox itself: it
  // asserts asynchronously and would advance some bits of the symbol numbers,
  // which it does not clear, and not others. valid_q takes the reset.
  assign pass          = emit && !restart_event && (passing_q || count_q == 10'd0);
  assign symbol_start  = pass && count_q == 10'd0;

  always_ff @(posedge clk) begin
    if (rst_gearbox) begin
      count_q   <= 10'd0;
      passing_q <= 1'b0;
    end else if (restart_event) begin
      count_q   <= start_count;
      passing_q <= 1'b0;
    end else if (emit) begin
      count_q   <= (count_q == LAST_COUNT) ? 10'd0 : count_q + 10'd1;
      passing_q <= passing_q || count_q == 10'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol numbers
  // --------------------------------------------------------------------------
  // Only the domain reset clears the numbers. A reset of the crossing alone
  // keeps them, as the far transmitter keeps counting.
  logic [15:0] symbol_q;
  logic [15:0] next_symbol_q;

  always_ff @(posedge clk) begin
    if (rst_dsp) begin
      symbol_q <= 16'd0;
    end else if (symbol_start) begin
      symbol_q <= next_symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_dsp) begin
      next_symbol_q <= 16'd0;
    end else if (symbol_count_write) begin
      next_symbol_q <= symbol_count_value;
    end else if (symbol_start) begin
      next_symbol_q <= next_symbol_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic       restart_q;
  logic       valid_q;
  logic [7:0] sample_q;
  logic       guard_q;

  always_ff @(posedge clk) begin
    if (rst_gearbox) begin
      restart_q <= 1'b0;
      valid_q   <= 1'b0;
      guard_q   <= 1'b0;
    end else begin
      restart_q <= restart_event;
      valid_q   <= pass;
      guard_q   <= count_q < WINDOW_FIRST || count_q > WINDOW_LAST;
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  assign restart      = restart_q;
  assign gb_valid     = valid_q;
  assign gb_sample    = sample_q;
  assign gb_guard     = guard_q;
  assign gb_symbol    = symbol_q;
  assign symbol_count = symbol_q;
  assign aligned      = passing_q;

endmodule
