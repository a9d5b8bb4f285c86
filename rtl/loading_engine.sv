// ----------------------------------------------------------------------------
// loading_engine.sv : bit loading by threshold search, message and swap
// ----------------------------------------------------------------------------
module loading_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] gap_log2,
  input  logic [10:0] bit_target,
  input  logic [31:0] energy_budget,
  input  logic [15:0] swap_lead,
  input  logic [15:0] swap_margin,
  input  logic [3:0]  retry_limit,
  input  logic [15:0] symbol_count,
  output logic        busy,
  output logic        swap_pending,
  output logic [15:0] swap_symbol,
  output logic        start_refused,
  output logic        message_late,
  output logic        message_abandoned,
  output logic        link_aborted,

  input  logic        mem_req,
  input  logic [7:0]  mem_tone,
  output logic        mem_ack,
  output logic [15:0] mem_rdata,

  output logic        snr_read,
  output logic [7:0]  snr_read_tone,
  input  logic [15:0] snr_read_data,
  output logic        shadow_access,
  output logic        shadow_write,
  output logic [7:0]  shadow_tone,
  output logic [15:0] shadow_wdata,
  input  logic [15:0] shadow_rdata,
  output logic        engine_reading,
  output logic        swap_arm,
  input  logic        swap_done,
  input  logic        snapshot_running,

  output logic        link_valid,
  output logic [15:0] link_data,
  output logic        link_last,
  input  logic        link_ready,
  input  logic        link_empty,
  input  logic        link_up,
  input  logic        link_last_taken
);

  localparam logic [15:0] HEADER = 16'h4C54;

  // clk_dsp cycles that the engine waits, after the link goes down with the
  // committed check word in it, for the report that the framer took the word.
  // A reset of the link reaches the clk_oam side within 6.4 ns (its bounded
  // path), which then transfers at most once more, at its next edge (6.4 ns);
  // the report crosses in at most three cycles (2.7 ns). 17.4 cycles in all,
  // from the reset's assertion, which the link's going down follows.
  localparam logic [4:0]  ARM_WAIT = 5'd24;

  // One-hot states
  localparam int S_IDLE       = 0;
  localparam int S_GUARD      = 1;
  localparam int S_SNAPSHOT   = 2;
  localparam int S_FIRST      = 3;
  localparam int S_MIDPOINT   = 4;
  localparam int S_SEARCH     = 5;
  localparam int S_DECIDE     = 6;
  localparam int S_TIE        = 7;
  localparam int S_DIVIDE     = 8;
  localparam int S_LIMIT      = 9;
  localparam int S_FINAL      = 10;
  localparam int S_HEADER     = 11;
  localparam int S_ENTRY      = 12;
  localparam int S_SWAP_WORD  = 13;
  localparam int S_CHECK      = 14;
  localparam int S_CHECK_WORD = 15;
  localparam int S_ARM        = 16;
  localparam int S_PENDING    = 17;
  localparam int STATES       = 18;

  function automatic logic [STATES-1:0] only(input int index);
    only        = '0;
    only[index] = 1'b1;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic engine_clk;
  logic gate_enable;
  logic busy_q;
  logic pulse_any;

  assign gate_enable = start | mem_req | busy_q | pulse_any;

  clock_gate u_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic [STATES-1:0] state_q;
  logic [STATES-1:0] state_next;
  logic        moving;
  logic [2:0]  step_q;

  logic [15:0] gap_q;
  logic [10:0] target_q;
  logic [31:0] budget_q;

  // First pass
  logic        snr_read_q;
  logic [7:0]  snr_read_tone_q;
  logic        snr_delay1_q;
  logic        snr_delay2_q;
  logic        snr_valid_q;
  logic [15:0] snr_q;
  logic        cost_valid_q;
  logic [15:0] cost_q;
  logic        first_valid1_q;
  logic        first_valid2_q;
  logic [15:0] carry1_q;
  logic [15:0] carry2_q;
  logic        engine_reading_q;

  // Search and final passes
  logic        pass_issue_q;
  logic [7:0]  issue_tone_q;
  logic [7:0]  result_tone_q;
  logic        pass_read_q;
  logic        read_tag_q;
  logic        valid1_q;
  logic        valid2_q;
  logic        valid3_q;
  logic        valid4_q;
  logic        valid5_q;
  logic        valid6_q;

  // u_incr
  logic        incr_enable_q;
  logic        incr_write_q;
  logic [7:0]  incr_address_q;
  logic [28:0] incr_wdata_q;
  logic [31:0] incr_rdata;
  logic [28:0] incr_data_q;
  logic        port_pending_q;
  logic [7:0]  port_tone_q;
  logic        port_read_q;
  logic        port_delay_q;
  logic        mem_ack_q;

  // Bisection
  logic signed [16:0] low_q;
  logic signed [16:0] high_q;
  logic signed [16:0] threshold_q;
  logic        more_q;
  logic [10:0] low_count_q;
  logic [31:0] low_headroom_q;
  logic [11:0] count_q;
  logic [15:0] energy_low_q;
  logic [15:0] energy_high_q;
  logic        energy_carry_q;
  logic [16:0] energy_upper_q;
  logic        upper_valid_q;
  logic        energy_over_q;
  logic [15:0] headroom_low_q;
  logic [15:0] headroom_high_q;
  logic        headroom_borrow_q;
  logic        pass_ok_q;

  // Stage 2
  logic [3:0]  bits2_q;
  logic        tie2_q;
  logic        over2_q;
  logic [4:0]  shift2_q;
  logic [3:0]  skip2_q;
  logic [12:0] mantissa2_q;
  logic [15:0] cost2_q;

  // Stage 3
  logic [3:0]  bits3_q;
  logic        over3_q;
  logic [4:0]  shift3_q;
  logic [20:0] partial3_q;
  logic [12:0] mantissa3_q;
  logic [15:0] cost3_q;

  // Stage 4
  logic [3:0]  bits4_q;
  logic        over4_q;
  logic [32:0] tone_energy4_q;
  logic signed [15:0] log_gain4_q;

  // Threshold ties
  logic [31:0] dividend_q;
  logic [20:0] divisor_q;
  logic [8:0]  quotient_q;
  logic [4:0]  shift_count_q;
  logic [3:0]  divide_count_q;
  logic [10:0] remaining_q;

  // Shadow table and message
  logic        shadow_access_q;
  logic        shadow_write_q;
  logic [7:0]  shadow_tone_q;
  logic [15:0] shadow_wdata_q;
  logic [15:0] swap_symbol_q;
  logic [15:0] check_q;
  logic        late_q;
  logic [3:0]  retries_q;
  logic        in_flight_q;
  logic        link_valid_q;
  logic [15:0] link_data_q;
  logic        link_last_q;
  logic        swap_arm_q;
  logic        start_refused_q;
  logic        message_late_q;
  logic        message_abandoned_q;
  logic        link_aborted_q;

  // ==========================================================================
  // Incremental-energy table
  // ==========================================================================
  mem_sp256x32 u_incr (
    .clk          (clk),
    .enable       (incr_enable_q),
    .write_enable (incr_write_q),
    .address      (incr_address_q),
    .write_data   ({3'd0, incr_wdata_q}),
    .read_data    (incr_rdata)
  );

  // ==========================================================================
  // Shared exp2
  // ==========================================================================
  logic [7:0]  exp2_fraction;
  logic [12:0] exp2_mantissa;

  always_comb begin
    if (state_q[S_FIRST]) begin
      exp2_fraction = cost_q[7:0];
    end else if (state_q[S_TIE]) begin
      exp2_fraction = low_q[7:0];
    end else begin
      exp2_fraction = log_gain4_q[7:0];
    end
  end

  loading_exp2 u_exp2 (
    .clk      (engine_clk),
    .fraction (exp2_fraction),
    .mantissa (exp2_mantissa)
  );

  // ==========================================================================
  // Stage arithmetic
  // ==========================================================================
  logic signed [16:0] cost_wide;
  logic [15:0] cost_saturated;
  logic [15:0] table_cost;
  logic [12:0] table_mantissa;
  logic signed [17:0] below;
  logic [3:0]  below_bits;
  logic        below_tie;
  logic signed [8:0] exponent_offset;
  logic        tone_over;
  logic [3:0]  terms;
  logic [20:0] shifted_mantissa;
  logic [20:0] tone_partial;
  logic [32:0] tone_energy;
  logic [16:0] energy_low_sum;
  logic [17:0] energy_high_sum;
  logic [16:0] headroom_low;
  logic [16:0] headroom_high;
  logic        pass_ok;
  logic [21:0] divide_difference;
  logic        divide_ge;
  logic [10:0] tie_limit;
  logic [10:0] target_left;
  logic        take;
  logic [3:0]  bits_taken;
  logic signed [8:0] gain_offset;
  logic signed [16:0] gain_difference;
  logic signed [15:0] log_gain;
  logic signed [7:0] gain_exponent;
  logic [12:0] gain_shifted;
  logic [11:0] gain;
  logic signed [8:0] low_exponent;
  logic signed [17:0] span;
  logic signed [17:0] span_sum;
  logic [15:0] deadline_distance;
  logic [15:0] swap_ahead;
  logic        deadline_late;
  logic        deadline_late_q;
  logic        link_taken;
  logic        abort;
  logic        arm_lost;
  logic [4:0]  arm_wait_q;
  logic        abandon;
  logic        pipeline_busy;

  // First pass: c = GAP_LOG2 - snr, saturated
  assign cost_wide      = $signed({gap_q[15], gap_q}) - $signed({snr_q[15], snr_q});
  assign cost_saturated = (cost_wide[16] != cost_wide[15]) ? {cost_wide[16], {15{~cost_wide[16]}}}
                                                           : cost_wide[15:0];

  // Stage 2: increments of the tone below the threshold, from t - c - 1
  assign table_cost     = incr_data_q[15:0];
  assign table_mantissa = incr_data_q[28:16];
  assign below          = $signed({threshold_q[16], threshold_q}) + $signed({{2{~table_cost[15]}}, ~table_cost});

  always_comb begin
    if (below[17]) begin
      below_bits = 4'd0;
    end else if (below[16:8] >= 9'd7) begin
      below_bits = 4'd8;
    end else begin
      below_bits = {1'b0, below[10:8]} + 4'd1;
    end
  end

  assign below_tie       = (below[7:0] == 8'hFF) && (below[17] ? (below[16:8] == 9'h1FF) : (below[16:8] <= 9'd6));
  assign exponent_offset = $signed({table_cost[15], table_cost[15:8]}) + 9'sd4;
  assign tone_over       = (below_bits != 4'd0) && (exponent_offset + $signed({5'd0, below_bits}) >= 9'sd21);

  // Stage 3: M * (2^n - 1), n increments above the smallest exponent
  assign terms            = (bits2_q > skip2_q) ? bits2_q - skip2_q : 4'd0;
  assign shifted_mantissa = {8'd0, mantissa2_q} << terms;

  // Stage 4
  assign tone_partial = partial3_q - {8'd0, mantissa3_q};
  assign tone_energy  = {12'd0, tone_partial} << shift3_q;

  // The pass sum adds its halves a cycle apart, so no add spans 33 bits
  assign energy_low_sum  = {1'b0, energy_low_q} + {1'b0, tone_energy4_q[15:0]};
  assign energy_high_sum = {2'd0, energy_high_q} + {1'b0, energy_upper_q} + {17'd0, energy_carry_q};

  // Budget left after the pass, low half first
  assign headroom_low  = {1'b0, budget_q[15:0]} - {1'b0, energy_low_q};
  assign headroom_high = {1'b0, budget_q[31:16]} - {1'b0, energy_high_q} - {16'd0, headroom_borrow_q};
  assign pass_ok       = !energy_over_q && (count_q <= {1'b0, target_q}) && !headroom_high[16];

  // Ties that the budget allows, one restoring division step a cycle
  assign divide_difference = {1'b0, dividend_q[20:0]} - {1'b0, divisor_q};
  assign divide_ge         = (divide_count_q == 4'd8 && dividend_q[31:21] != 11'd0) || !divide_difference[21];
  assign tie_limit   = quotient_q[8] ? 11'd256 : {3'd0, quotient_q[7:0]};
  assign target_left = target_q - low_count_q;

  // Final pass: tones at the threshold, lowest first
  assign take       = tie2_q && (remaining_q != 11'd0);
  assign bits_taken = bits2_q + {3'd0, take};

  // Gain: log2 G = 8 + (log2(Es(b) / (2^b - 1)) - c) / 2
  always_comb begin
    case (bits3_q)
      4'd2, 4'd4, 4'd6, 4'd8: gain_offset = -9'sd150;
      4'd3:                   gain_offset = -9'sd57;
      4'd5:                   gain_offset = -9'sd65;
      4'd7:                   gain_offset = -9'sd67;
      default:                gain_offset = 9'sd0;
    endcase
  end

  assign gain_difference = $signed({{8{gain_offset[8]}}, gain_offset}) - $signed({cost3_q[15], cost3_q});
  assign log_gain        = $signed(gain_difference[16:1]) + 16'sd2048;
  assign gain_exponent   = $signed(carry2_q[7:0]);
  assign gain_shifted    = exp2_mantissa >> (4'd12 - gain_exponent[3:0]);

  always_comb begin
    if (carry2_q[11:8] == 4'd0) begin
      gain = 12'd256;
    end else if (gain_exponent < 0) begin
      gain = 12'd1;
    end else if (gain_exponent >= 8'sd12) begin
      gain = 12'd4095;
    end else begin
      gain = gain_shifted[11:0];
    end
  end

  assign low_exponent = low_q[16:8];

  // Bisection bounds
  assign span     = $signed({high_q[16], high_q}) - $signed({low_q[16], low_q});
  assign span_sum = $signed({high_q[16], high_q}) + $signed({low_q[16], low_q});

  // Deadline: (S - L - C) mod 2^16, signed, at least 2, and S no more than
  // 32,759 symbols ahead of C: the swap takes every frame F with (F - S) mod
  // 2^16 below 2^15 as due, and the frames that come out of the FFT before S
  // trail C by fewer than 8 symbols. The result is registered for timing,
  // so the count that decides is the one two cycles before the check word is
  // offered.
  assign deadline_distance = swap_symbol_q - swap_lead - symbol_count;
  assign swap_ahead        = swap_symbol_q - symbol_count;
  assign deadline_late     = deadline_distance[15] || (deadline_distance < 16'd2)
                          || swap_ahead[15] || (&swap_ahead[14:3]);

  always_ff @(posedge engine_clk) begin
    deadline_late_q <= deadline_late;
  end

  // A reset of the link cuts a message in flight. Once the committed check
  // word is in the link, the engine waits ARM_WAIT cycles for the report
  // that the framer took it, and the message is cut only if none comes.
  assign link_taken = link_valid_q && link_ready;
  assign arm_lost   = !link_up || arm_wait_q != 5'd0;
  assign abort      = in_flight_q && (state_q[S_ARM] ? arm_wait_q == ARM_WAIT && !link_last_taken
                                                     : !link_up);
  assign abandon    = state_q[S_CHECK_WORD] && link_taken && late_q && !(retries_q < retry_limit);

  assign pipeline_busy = snr_read_q | snr_delay1_q | snr_delay2_q | snr_valid_q | cost_valid_q
                       | first_valid1_q | first_valid2_q | pass_issue_q | pass_read_q | read_tag_q
                       | valid1_q | valid2_q | valid3_q | valid4_q | upper_valid_q | valid5_q | valid6_q
                       | shadow_access_q;

  // ==========================================================================
  // State machine
  // ==========================================================================
  // Each state adds its successor, so the one-hot terms stay parallel
  logic [STATES-1:0] leave;
  logic [STATES-1:0] target [STATES];

  always_comb begin
    leave = '0;
    for (int index = 0; index < STATES; index++) begin
      target[index] = '0;
    end

    leave[S_IDLE]         = start;
    target[S_IDLE]        = only(S_GUARD);
    leave[S_GUARD]        = step_q == 3'd3;
    target[S_GUARD]       = only(S_SNAPSHOT);
    leave[S_SNAPSHOT]     = !snapshot_running;
    target[S_SNAPSHOT]    = only(S_FIRST);
    leave[S_FIRST]        = step_q != 3'd0 && !pipeline_busy;
    target[S_FIRST]       = only(S_MIDPOINT);
    leave[S_MIDPOINT]     = step_q == 3'd1;
    target[S_MIDPOINT]    = more_q ? only(S_SEARCH) : only(S_TIE);
    leave[S_SEARCH]       = step_q != 3'd0 && !pipeline_busy;
    target[S_SEARCH]      = only(S_DECIDE);
    leave[S_DECIDE]       = step_q == 3'd2;
    target[S_DECIDE]      = only(S_MIDPOINT);
    leave[S_TIE]          = step_q == 3'd2;
    target[S_TIE]         = only(S_DIVIDE);
    leave[S_DIVIDE]       = shift_count_q == 5'd0 && divide_count_q == 4'd15;
    target[S_DIVIDE]      = only(S_LIMIT);
    leave[S_LIMIT]        = 1'b1;
    target[S_LIMIT]       = only(S_FINAL);
    leave[S_FINAL]        = step_q != 3'd0 && !pipeline_busy;
    target[S_FINAL]       = only(S_HEADER);
    leave[S_HEADER]       = link_up && !link_valid_q;
    target[S_HEADER]      = only(S_ENTRY);
    leave[S_ENTRY]        = step_q == 3'd3 && issue_tone_q == 8'd255;
    target[S_ENTRY]       = only(S_SWAP_WORD);
    leave[S_SWAP_WORD]    = !link_valid_q;
    target[S_SWAP_WORD]   = only(S_CHECK);
    leave[S_CHECK]        = !link_valid_q && link_empty;
    target[S_CHECK]       = only(S_CHECK_WORD);
    leave[S_CHECK_WORD]   = link_taken;
    target[S_CHECK_WORD]  = !late_q ? only(S_ARM) : abandon ? only(S_IDLE) : only(S_HEADER);
    leave[S_ARM]          = link_last_taken;
    target[S_ARM]         = only(S_PENDING);
    leave[S_PENDING]      = swap_done;
    target[S_PENDING]     = only(S_IDLE);

    // A reset of the OAM crossing cuts the message
    state_next = '0;
    moving     = abort;
    for (int index = 0; index < STATES; index++) begin
      if (state_q[index] && leave[index]) begin
        state_next = state_next | target[index];
        moving     = 1'b1;
      end else if (state_q[index]) begin
        state_next[index] = 1'b1;
      end
    end
    if (abort) begin
      state_next = only(S_IDLE);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state_q             <= only(S_IDLE);
      busy_q              <= 1'b0;
      step_q              <= '0;
      start_refused_q     <= 1'b0;
      message_late_q      <= 1'b0;
      message_abandoned_q <= 1'b0;
      link_aborted_q      <= 1'b0;
      swap_arm_q          <= 1'b0;
    end else begin
      state_q <= state_next;
      busy_q  <= !state_next[S_IDLE];

      // Entry words loop on steps 0 to 3, step 0 waiting for the link
      if (moving) begin
        step_q <= '0;
      end else if (state_q[S_ENTRY]) begin
        if (step_q == 3'd3) begin
          step_q <= '0;
        end else if (step_q != 3'd0 || !link_valid_q) begin
          step_q <= step_q + 3'd1;
        end
      end else if (step_q != 3'd7) begin
        step_q <= step_q + 3'd1;
      end

      start_refused_q     <= start && busy_q;
      message_late_q      <= state_q[S_CHECK] && !link_valid_q && link_empty && deadline_late_q;
      message_abandoned_q <= abandon;
      link_aborted_q      <= abort;
      swap_arm_q          <= state_q[S_ARM] && link_last_taken;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst || !state_q[S_ARM]) begin
      arm_wait_q <= '0;
    end else if (arm_lost && arm_wait_q != ARM_WAIT) begin
      arm_wait_q <= arm_wait_q + 5'd1;
    end
  end

  assign pulse_any = start_refused_q | message_late_q | message_abandoned_q | link_aborted_q
                   | swap_arm_q | port_pending_q | port_read_q | port_delay_q | mem_ack_q;

  // Settings of the run, taken at the start
  always_ff @(posedge engine_clk) begin
    if (state_q[S_IDLE] && start) begin
      gap_q    <= gap_log2;
      target_q <= bit_target;
      budget_q <= energy_budget;
    end
  end

  // ==========================================================================
  // First pass: snapshot to u_incr
  // ==========================================================================
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      snr_read_q       <= 1'b0;
      snr_read_tone_q  <= '0;
      snr_delay1_q     <= 1'b0;
      snr_delay2_q     <= 1'b0;
      snr_valid_q      <= 1'b0;
      cost_valid_q     <= 1'b0;
      first_valid1_q   <= 1'b0;
      first_valid2_q   <= 1'b0;
      engine_reading_q <= 1'b0;
    end else begin
      if (state_q[S_SNAPSHOT] && !snapshot_running) begin
        snr_read_q      <= 1'b1;
        snr_read_tone_q <= 8'd0;
      end else if (snr_read_q) begin
        snr_read_q      <= snr_read_tone_q != 8'd255;
        snr_read_tone_q <= snr_read_tone_q + 8'd1;
      end
      snr_delay1_q   <= snr_read_q;
      snr_delay2_q   <= snr_delay1_q;
      snr_valid_q    <= snr_delay2_q;
      cost_valid_q   <= snr_valid_q;
      first_valid1_q <= cost_valid_q;
      first_valid2_q <= first_valid1_q;

      if (state_q[S_IDLE] && start) begin
        engine_reading_q <= 1'b1;
      end else if (state_q[S_MIDPOINT]) begin
        engine_reading_q <= 1'b0;
      end
    end
  end

  // snr_read_data is valid two cycles after snr_read. The valid chain
  // qualifies every pipeline register, so none has a load enable.
  always_ff @(posedge engine_clk) begin
    snr_q    <= snr_read_data;
    cost_q   <= cost_saturated;
    carry1_q <= state_q[S_FIRST] ? cost_q : {4'd0, bits4_q, log_gain4_q[15:8]};
    carry2_q <= carry1_q;
  end

  // ==========================================================================
  // Search and final passes over u_incr
  // ==========================================================================
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      pass_issue_q   <= 1'b0;
      issue_tone_q   <= '0;
      result_tone_q  <= '0;
      pass_read_q    <= 1'b0;
      read_tag_q     <= 1'b0;
      valid1_q       <= 1'b0;
      valid2_q       <= 1'b0;
      valid3_q       <= 1'b0;
      valid4_q       <= 1'b0;
      valid5_q       <= 1'b0;
      valid6_q       <= 1'b0;
      incr_enable_q  <= 1'b0;
      incr_write_q   <= 1'b0;
      incr_address_q <= '0;
      port_pending_q <= 1'b0;
      port_tone_q    <= '0;
      port_read_q    <= 1'b0;
      port_delay_q   <= 1'b0;
      mem_ack_q      <= 1'b0;
    end else begin
      // Tone counters
      if ((state_q[S_MIDPOINT] && step_q == 3'd1 && more_q) || state_q[S_LIMIT]) begin
        pass_issue_q <= 1'b1;
        issue_tone_q <= 8'd0;
      end else if (state_q[S_HEADER]) begin
        issue_tone_q <= 8'd0;
      end else if (pass_issue_q) begin
        pass_issue_q <= issue_tone_q != 8'd255;
        issue_tone_q <= issue_tone_q + 8'd1;
      end else if (state_q[S_ENTRY] && step_q == 3'd3) begin
        issue_tone_q <= issue_tone_q + 8'd1;
      end

      if (state_q[S_SNAPSHOT] || state_q[S_LIMIT]) begin
        result_tone_q <= 8'd0;
      end else if (first_valid2_q || valid6_q) begin
        result_tone_q <= result_tone_q + 8'd1;
      end

      // One access of u_incr a cycle: first-pass write, pass read, port read
      if (mem_req) begin
        port_pending_q <= 1'b1;
        port_tone_q    <= mem_tone;
      end
      incr_enable_q <= 1'b1;
      incr_write_q  <= 1'b0;
      pass_read_q   <= 1'b0;
      port_read_q   <= 1'b0;
      if (first_valid2_q) begin
        incr_write_q   <= 1'b1;
        incr_address_q <= result_tone_q;
      end else if (pass_issue_q) begin
        pass_read_q    <= 1'b1;
        incr_address_q <= issue_tone_q;
      end else if (port_pending_q) begin
        port_read_q    <= 1'b1;
        port_pending_q <= 1'b0;
        incr_address_q <= port_tone_q;
      end else begin
        incr_enable_q <= 1'b0;
      end

      read_tag_q   <= pass_read_q;
      valid1_q     <= read_tag_q;
      valid2_q     <= valid1_q;
      valid3_q     <= valid2_q;
      valid4_q     <= valid3_q;
      valid5_q     <= valid4_q && state_q[S_FINAL];
      valid6_q     <= valid5_q;
      port_delay_q <= port_read_q;
      mem_ack_q    <= port_delay_q;
    end
  end

  // Macro data, registered beside the macro
  always_ff @(posedge engine_clk) begin
    incr_wdata_q <= {exp2_mantissa, carry2_q};
    incr_data_q  <= incr_rdata[28:0];
  end

  // Per-tone stages
  always_ff @(posedge engine_clk) begin
    bits2_q        <= below_bits;
    tie2_q         <= below_tie;
    over2_q        <= tone_over;
    shift2_q       <= exponent_offset[8] ? 5'd0 : exponent_offset[4:0];
    skip2_q        <= !exponent_offset[8] ? 4'd0 : (exponent_offset < -9'sd8) ? 4'd8 : 4'(-exponent_offset);
    mantissa2_q    <= table_mantissa;
    cost2_q        <= table_cost;

    bits3_q        <= state_q[S_FINAL] ? bits_taken : bits2_q;
    over3_q        <= over2_q;
    shift3_q       <= shift2_q;
    partial3_q     <= shifted_mantissa;
    mantissa3_q    <= mantissa2_q;
    cost3_q        <= cost2_q;

    bits4_q        <= bits3_q;
    over4_q        <= over3_q;
    tone_energy4_q <= tone_energy;
    log_gain4_q    <= log_gain;
  end

  // Pass sums
  always_ff @(posedge engine_clk) begin
    energy_upper_q <= tone_energy4_q[32:16];
  end

  always_ff @(posedge engine_clk) begin
    if (state_q[S_MIDPOINT]) begin
      count_q        <= '0;
      energy_low_q   <= '0;
      energy_high_q  <= '0;
      energy_carry_q <= 1'b0;
      upper_valid_q  <= 1'b0;
      energy_over_q  <= 1'b0;
    end else begin
      upper_valid_q <= valid4_q && state_q[S_SEARCH];
      if (valid4_q && state_q[S_SEARCH]) begin
        count_q        <= count_q + {8'd0, bits4_q};
        energy_low_q   <= energy_low_sum[15:0];
        energy_carry_q <= energy_low_sum[16];
      end
      if (upper_valid_q) begin
        energy_high_q <= energy_high_sum[15:0];
      end
      if ((valid4_q && state_q[S_SEARCH] && over4_q) || (upper_valid_q && energy_high_sum[17:16] != 2'd0)) begin
        energy_over_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bisection
  // ==========================================================================
  always_ff @(posedge engine_clk) begin
    // Below -32768 no increment counts, and 34560 is above every increment
    if (state_q[S_FIRST]) begin
      low_q          <= -17'sd32768;
      high_q         <= 17'sd34560;
      low_count_q    <= '0;
      low_headroom_q <= budget_q;
    end else if (state_q[S_DECIDE] && step_q == 3'd0) begin
      headroom_low_q    <= headroom_low[15:0];
      headroom_borrow_q <= headroom_low[16];
    end else if (state_q[S_DECIDE] && step_q == 3'd1) begin
      headroom_high_q <= headroom_high[15:0];
      pass_ok_q       <= pass_ok;
    end else if (state_q[S_DECIDE]) begin
      if (pass_ok_q) begin
        low_q          <= threshold_q;
        low_count_q    <= count_q[10:0];
        low_headroom_q <= {headroom_high_q, headroom_low_q};
      end else begin
        high_q <= threshold_q;
      end
    end

    if (state_q[S_MIDPOINT]) begin
      threshold_q <= span_sum[17:1];
      more_q      <= span > 18'sd1;
    end else if (state_q[S_TIE]) begin
      threshold_q <= low_q;
    end
  end

  // Ties the budget allows: headroom / (M << (e + 4)), as (headroom >> (e + 4)) / M
  always_ff @(posedge engine_clk) begin
    if (state_q[S_TIE] && step_q == 3'd2) begin
      dividend_q     <= low_headroom_q;
      divisor_q      <= {exp2_mantissa, 8'd0};
      quotient_q     <= '0;
      shift_count_q  <= 5'd0;
      divide_count_q <= 4'd8;
      if (low_exponent < -9'sd4) begin
        quotient_q     <= 9'h100;
        divide_count_q <= 4'd15;
      end else if (low_exponent > 9'sd15) begin
        divide_count_q <= 4'd15;
      end else begin
        shift_count_q <= low_exponent[4:0] + 5'd4;
      end
    end else if (state_q[S_DIVIDE]) begin
      if (shift_count_q != 5'd0) begin
        dividend_q    <= {1'b0, dividend_q[31:1]};
        shift_count_q <= shift_count_q - 5'd1;
      end else if (divide_count_q != 4'd15) begin
        if (divide_ge) begin
          dividend_q[20:0] <= divide_difference[20:0];
        end
        quotient_q     <= {quotient_q[7:0], divide_ge};
        divisor_q      <= {1'b0, divisor_q[20:1]};
        divide_count_q <= divide_count_q - 4'd1;
      end
    end

    if (state_q[S_LIMIT]) begin
      remaining_q <= (target_left < tie_limit) ? target_left : tie_limit;
    end else if (valid2_q && state_q[S_FINAL] && take) begin
      remaining_q <= remaining_q - 11'd1;
    end
  end

  // ==========================================================================
  // Shadow table
  // ==========================================================================
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      shadow_access_q <= 1'b0;
      shadow_write_q  <= 1'b0;
      shadow_tone_q   <= '0;
      shadow_wdata_q  <= '0;
    end else begin
      shadow_access_q <= 1'b0;
      shadow_write_q  <= 1'b0;
      if (valid6_q) begin
        shadow_access_q <= 1'b1;
        shadow_write_q  <= 1'b1;
        shadow_tone_q   <= result_tone_q;
        shadow_wdata_q  <= {gain, carry2_q[11:8]};
      end else if (state_q[S_ENTRY] && step_q == 3'd0 && !link_valid_q) begin
        shadow_access_q <= 1'b1;
        shadow_tone_q   <= issue_tone_q;
      end
    end
  end

  // ==========================================================================
  // Message
  // ==========================================================================
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      swap_symbol_q <= '0;
      check_q       <= '0;
      late_q        <= 1'b0;
      retries_q     <= '0;
      in_flight_q   <= 1'b0;
      link_valid_q  <= 1'b0;
      link_data_q   <= '0;
      link_last_q   <= 1'b0;
    end else begin
      if (link_taken) begin
        link_valid_q <= 1'b0;
      end

      if (state_q[S_HEADER] && link_up && !link_valid_q) begin
        swap_symbol_q <= symbol_count + swap_lead + swap_margin;
        check_q       <= HEADER;
        in_flight_q   <= 1'b1;
        link_valid_q  <= 1'b1;
        link_data_q   <= HEADER;
        link_last_q   <= 1'b0;
      end

      // shadow_rdata is valid two cycles after the read
      if (state_q[S_ENTRY] && step_q == 3'd3) begin
        check_q      <= check_q + shadow_rdata;
        link_valid_q <= 1'b1;
        link_data_q  <= shadow_rdata;
      end

      if (state_q[S_SWAP_WORD] && !link_valid_q) begin
        check_q      <= check_q + swap_symbol_q;
        link_valid_q <= 1'b1;
        link_data_q  <= swap_symbol_q;
      end

      // Deadline test, then the check word or its inverse
      if (state_q[S_CHECK] && !link_valid_q && link_empty) begin
        late_q       <= deadline_late_q;
        link_valid_q <= 1'b1;
        link_data_q  <= deadline_late_q ? ~check_q : check_q;
        link_last_q  <= 1'b1;
      end

      if (state_q[S_IDLE]) begin
        retries_q <= '0;
      end else if (state_q[S_CHECK_WORD] && link_taken && late_q && !abandon) begin
        retries_q <= retries_q + 4'd1;
      end

      if (abort || abandon || (state_q[S_ARM] && link_last_taken)) begin
        in_flight_q  <= 1'b0;
        link_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign busy              = busy_q;
  assign swap_pending      = state_q[S_PENDING];
  assign swap_symbol       = swap_symbol_q;
  assign start_refused     = start_refused_q;
  assign message_late      = message_late_q;
  assign message_abandoned = message_abandoned_q;
  assign link_aborted      = link_aborted_q;

  assign mem_ack   = mem_ack_q;
  assign mem_rdata = incr_data_q[15:0];

  assign snr_read       = snr_read_q;
  assign snr_read_tone  = snr_read_tone_q;
  assign shadow_access  = shadow_access_q;
  assign shadow_write   = shadow_write_q;
  assign shadow_tone    = shadow_tone_q;
  assign shadow_wdata   = shadow_wdata_q;
  assign engine_reading = engine_reading_q;
  assign swap_arm       = swap_arm_q;

  assign link_valid = link_valid_q;
  assign link_data  = link_data_q;
  assign link_last  = link_last_q;

endmodule
