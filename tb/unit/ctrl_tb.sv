// ----------------------------------------------------------------------------
// ctrl_tb.sv : unit testbench of the loading engine, OAM link and registers
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module ctrl_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_dsp = 1'b0;
  logic clk_oam = 1'b0;
  logic clk_reg = 1'b0;
  real  dsp_period = 0.0;

  // clk_dsp at +clk_dsp_ps, or at the base 888.889 ps
  initial begin
    if (!$value$plusargs("clk_dsp_ps=%f", dsp_period)) dsp_period = 888.889;
    if (dsp_period <= 0.0) begin
      $display("BENCH FAIL (clk_dsp period of %0.3f ps)", dsp_period);
      $finish;
    end else begin
      forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
    end
  end

  always #3200     clk_oam = ~clk_oam;
  always #5000     clk_reg = ~clk_reg;

  logic rst_dsp_n = 1'b0;
  logic rst_oam_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_dsp;
  logic rst_reg_link;
  logic rst_reg_far;
  logic rst_oam_link;
  logic rst_oam_far;
  logic rst_oam_dsp;

  reset_sync u_reset_dsp      (.clk(clk_dsp), .rst_in_n(rst_dsp_n),             .rst_out(rst_dsp));
  reset_sync u_reset_reg_link (.clk(clk_dsp), .rst_in_n(rst_dsp_n & rst_reg_n), .rst_out(rst_reg_link));
  reset_sync u_reset_reg_far  (.clk(clk_reg), .rst_in_n(rst_dsp_n & rst_reg_n), .rst_out(rst_reg_far));
  reset_sync u_reset_oam_link (.clk(clk_dsp), .rst_in_n(rst_dsp_n & rst_oam_n), .rst_out(rst_oam_link));
  reset_sync u_reset_oam_far  (.clk(clk_oam), .rst_in_n(rst_dsp_n & rst_oam_n), .rst_out(rst_oam_far));
  reset_sync u_reset_oam_dsp  (.clk(clk_oam), .rst_in_n(rst_dsp_n),             .rst_out(rst_oam_dsp));

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_idle;
  logic        irq_level;

  logic [9:0]  sample_offset;
  logic        offset_write;
  logic [15:0] symbol_count_value;
  logic        symbol_count_write;
  logic [4:0]  mu_shift;
  logic        lms_enable;
  logic [3:0]  window_log2;
  logic        snr_enable;
  logic [15:0] training_symbols;
  logic [15:0] carrier_phase;
  logic [13:0] carrier_level;
  logic [15:0] swap_lead;
  logic [15:0] swap_margin;
  logic [10:0] bit_target;
  logic [31:0] energy_budget;
  logic [15:0] gap_log2;
  logic [3:0]  retry_limit;
  logic        engine_start;

  logic [15:0] symbol_count = '0;
  logic        init_done = 1'b0;
  logic        active_table = 1'b0;
  logic        snapshot_running = 1'b0;
  logic        swap_done = 1'b0;
  logic        snapshot_done_pulse = 1'b0;
  logic        snapshot_done;
  logic        snapshot_skipped = 1'b0;
  logic        engine_busy;
  logic        swap_pending;
  logic [15:0] swap_symbol;
  logic        start_refused;
  logic        message_late;
  logic        message_abandoned;
  logic        link_aborted;

  logic        mem_req;
  logic        mem_write;
  logic [3:0]  mem_window;
  logic [7:0]  mem_tone;
  logic [63:0] mem_wdata;
  logic        mem_ack = 1'b0;
  logic [63:0] mem_rdata = '0;
  logic        incr_req;
  logic [7:0]  incr_tone;
  logic        incr_ack;
  logic [15:0] incr_rdata;

  logic        snr_read;
  logic [7:0]  snr_read_tone;
  logic [15:0] snr_read_data = '0;
  logic        shadow_access;
  logic        shadow_write;
  logic [7:0]  shadow_tone;
  logic [15:0] shadow_wdata;
  logic [15:0] shadow_rdata = '0;
  logic        engine_reading;
  logic        swap_arm;

  logic        link_valid;
  logic [15:0] link_data;
  logic        link_last;
  logic        link_ready;
  logic        link_empty;
  logic        link_up;
  logic        link_last_taken;

  logic [15:0] oam_data;
  logic        oam_valid;
  logic        oam_last;
  logic        oam_ready;

  // Forced IRQ event in the cycle of a clearing write
  logic        clear_race = 1'b0;
  assign snapshot_done = snapshot_done_pulse
                       | (clear_race && access_req && access_write && access_addr == 16'h0008);

  reg_port u_port (
    .clk_reg      (clk_reg),
    .rst_reg_far  (rst_reg_far),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .clk_dsp      (clk_dsp),
    .rst_reg_link (rst_reg_link),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .access_idle  (access_idle),
    .irq_level    (irq_level)
  );

  reg_bank u_bank (
    .clk                (clk_dsp),
    .rst                (rst_dsp),
    .scan_en            (1'b0),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .access_idle        (access_idle),
    .irq_level          (irq_level),
    .sample_offset      (sample_offset),
    .offset_write       (offset_write),
    .symbol_count_value (symbol_count_value),
    .symbol_count_write (symbol_count_write),
    .mu_shift           (mu_shift),
    .lms_enable         (lms_enable),
    .window_log2        (window_log2),
    .snr_enable         (snr_enable),
    .training_symbols   (training_symbols),
    .carrier_phase      (carrier_phase),
    .carrier_level      (carrier_level),
    .swap_lead          (swap_lead),
    .swap_margin        (swap_margin),
    .bit_target         (bit_target),
    .energy_budget      (energy_budget),
    .gap_log2           (gap_log2),
    .retry_limit        (retry_limit),
    .engine_start       (engine_start),
    .symbol_count       (symbol_count),
    .aligned            (1'b1),
    .init_done          (init_done),
    .active_table       (active_table),
    .training           (1'b0),
    .snapshot_running   (snapshot_running),
    .swap_done          (swap_done),
    .snapshot_done      (snapshot_done),
    .snapshot_skipped   (snapshot_skipped),
    .engine_busy        (engine_busy),
    .swap_pending       (swap_pending),
    .swap_symbol        (swap_symbol),
    .start_refused      (start_refused),
    .message_late       (message_late),
    .message_abandoned  (message_abandoned),
    .link_aborted       (link_aborted),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_window         (mem_window),
    .mem_tone           (mem_tone),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .incr_req           (incr_req),
    .incr_tone          (incr_tone),
    .incr_ack           (incr_ack),
    .incr_rdata         (incr_rdata)
  );

  loading_engine u_engine (
    .clk               (clk_dsp),
    .rst               (rst_dsp),
    .scan_en           (1'b0),
    .start             (engine_start),
    .gap_log2          (gap_log2),
    .bit_target        (bit_target),
    .energy_budget     (energy_budget),
    .swap_lead         (swap_lead),
    .swap_margin       (swap_margin),
    .retry_limit       (retry_limit),
    .symbol_count      (symbol_count),
    .busy              (engine_busy),
    .swap_pending      (swap_pending),
    .swap_symbol       (swap_symbol),
    .start_refused     (start_refused),
    .message_late      (message_late),
    .message_abandoned (message_abandoned),
    .link_aborted      (link_aborted),
    .mem_req           (incr_req),
    .mem_tone          (incr_tone),
    .mem_ack           (incr_ack),
    .mem_rdata         (incr_rdata),
    .snr_read          (snr_read),
    .snr_read_tone     (snr_read_tone),
    .snr_read_data     (snr_read_data),
    .shadow_access     (shadow_access),
    .shadow_write      (shadow_write),
    .shadow_tone       (shadow_tone),
    .shadow_wdata      (shadow_wdata),
    .shadow_rdata      (shadow_rdata),
    .engine_reading    (engine_reading),
    .swap_arm          (swap_arm),
    .swap_done         (swap_done),
    .snapshot_running  (snapshot_running),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .link_last         (link_last),
    .link_ready        (link_ready),
    .link_empty        (link_empty),
    .link_up           (link_up),
    .link_last_taken   (link_last_taken)
  );

  oam_link u_link (
    .clk_dsp      (clk_dsp),
    .rst_dsp      (rst_dsp),
    .rst_oam_link (rst_oam_link),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_last    (link_last),
    .link_ready   (link_ready),
    .link_empty   (link_empty),
    .link_up      (link_up),
    .last_taken   (link_last_taken),
    .clk_oam      (clk_oam),
    .rst_oam_far  (rst_oam_far),
    .rst_oam_dsp  (rst_oam_dsp),
    .oam_data     (oam_data),
    .oam_valid    (oam_valid),
    .oam_last     (oam_last),
    .oam_ready    (oam_ready)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  // No control output is unknown once its reset has acted. A reduction
  // compared with x stands in for $isunknown, which Icarus misreads on a
  // concatenation.
  logic dsp_reset_seen = 1'b0;
  logic reg_reset_seen = 1'b0;
  logic oam_reset_seen = 1'b0;

  always @(posedge clk_dsp) begin
    dsp_reset_seen <= dsp_reset_seen | rst_dsp;
    if (dsp_reset_seen && !rst_dsp && (^{access_req, access_idle, access_ack, irq_level,
        offset_write, symbol_count_write, engine_start, mem_req, incr_req, engine_busy, swap_pending,
        start_refused, message_late, message_abandoned, link_aborted, incr_ack, snr_read,
        shadow_access, engine_reading, swap_arm, link_valid, link_ready, link_empty, link_up}) === 1'bx) begin
      fail("unknown control output in clk_dsp");
    end
  end

  always @(posedge clk_reg) begin
    reg_reset_seen <= reg_reset_seen | rst_reg_far;
    if (reg_reset_seen && !rst_reg_far && (^{reg_ack, reg_irq}) === 1'bx) begin
      fail("unknown control output in clk_reg");
    end
  end

  always @(posedge clk_oam) begin
    oam_reset_seen <= oam_reset_seen | rst_oam_far;
    if (oam_reset_seen && !rst_oam_far && (^{oam_valid, oam_last}) === 1'bx) begin
      fail("unknown control output in clk_oam");
    end
  end

  // ==========================================================================
  // Tone processor stand-in
  // ==========================================================================
  logic [15:0] snr_table [256];
  logic [15:0] load_table [2][256];
  logic [31:0] limits_table [256];
  logic [63:0] tap_table [256];
  logic [63:0] error_power [256];
  logic [63:0] decision_power [256];
  int          memory_writes [16][256];
  int          init_count = 0;
  logic        snr_pipe1 = 1'b0;
  logic [7:0]  snr_tone1 = '0;
  logic        shadow_pipe1 = 1'b0;
  logic [7:0]  shadow_tone1 = '0;
  logic        swap_armed = 1'b0;
  logic [15:0] swap_target = '0;
  int          swap_wait = 0;
  int          shadow_writes = 0;
  int          snr_reads_outside = 0;
  int          dsp_cycle = 0;

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // Initialization sweep and bring-up loading
  always @(posedge clk_dsp) begin
    if (rst_dsp) begin
      init_count   <= 0;
      init_done    <= 1'b0;
      active_table <= 1'b0;
      swap_armed   <= 1'b0;
      swap_done    <= 1'b0;
      for (int k = 0; k < 256; k++) begin
        load_table[0][k] <= 16'h1007;
        load_table[1][k] <= 16'h1007;
        for (int w = 0; w < 16; w++) begin
          memory_writes[w][k] <= 0;
        end
      end
    end else begin
      if (init_count < 256) begin
        init_count <= init_count + 1;
      end
      init_done <= init_count == 256;

      // SNR reads, data two cycles after the request
      snr_pipe1 <= snr_read;
      snr_tone1 <= snr_read_tone;
      if (snr_pipe1) begin
        snr_read_data <= snr_table[snr_tone1];
      end else begin
        snr_read_data <= 16'hDEAD;
      end
      if (snr_read && (!engine_reading || snapshot_running)) begin
        snr_reads_outside <= snr_reads_outside + 1;
      end

      // Shadow table
      shadow_pipe1 <= shadow_access && !shadow_write;
      shadow_tone1 <= shadow_tone;
      if (shadow_pipe1) begin
        shadow_rdata <= load_table[!active_table][shadow_tone1];
      end else begin
        shadow_rdata <= 16'hBEEF;
      end
      if (shadow_access && shadow_write) begin
        load_table[!active_table][shadow_tone] <= shadow_wdata;
        shadow_writes <= shadow_writes + 1;
      end

      // Swap at the first frame F with (F - S) mod 2^16 below 2^15
      swap_done <= 1'b0;
      if (swap_arm) begin
        swap_armed  <= 1'b1;
        swap_target <= swap_symbol;
        swap_wait   <= 0;
      end else if (swap_armed && (16'(symbol_count - swap_target) < 16'h8000)) begin
        swap_wait <= swap_wait + 1;
        if (swap_wait == 20) begin
          swap_armed   <= 1'b0;
          swap_done    <= 1'b1;
          active_table <= !active_table;
        end
      end
    end
  end

  // Memory windows, answered after a few cycles
  int mem_delay = 0;
  logic mem_busy = 1'b0;
  logic mem_write_held;
  logic [3:0] mem_window_held;
  logic [7:0] mem_tone_held;
  logic [63:0] mem_wdata_held;

  always @(posedge clk_dsp) begin
    mem_ack <= 1'b0;
    if (rst_dsp) begin
      mem_busy <= 1'b0;
    end else if (mem_req) begin
      if (mem_busy) begin
        fail("memory request while one is pending");
      end
      mem_busy        <= 1'b1;
      mem_delay       <= 1 + int'($urandom_range(0, 5));
      mem_write_held  <= mem_write;
      mem_window_held <= mem_window;
      mem_tone_held   <= mem_tone;
      mem_wdata_held  <= mem_wdata;
    end else if (mem_busy) begin
      if (mem_delay > 0) begin
        mem_delay <= mem_delay - 1;
      end else begin
        mem_busy <= 1'b0;
        mem_ack  <= 1'b1;
        memory_writes[mem_window_held][mem_tone_held] <=
          memory_writes[mem_window_held][mem_tone_held] + (mem_write_held ? 1 : 0);
        case (mem_window_held)
          4'd4: begin
            mem_rdata <= {48'd0, load_table[active_table][mem_tone_held]};
            if (mem_write_held) load_table[active_table][mem_tone_held] <= mem_wdata_held[15:0];
          end
          4'd5: begin
            mem_rdata <= {48'd0, load_table[!active_table][mem_tone_held]};
            if (mem_write_held) load_table[!active_table][mem_tone_held] <= mem_wdata_held[15:0];
          end
          4'd6: begin
            mem_rdata <= {32'd0, limits_table[mem_tone_held]};
            if (mem_write_held) limits_table[mem_tone_held] <= mem_wdata_held[31:0];
          end
          4'd7: begin
            mem_rdata <= {48'd0, snr_table[mem_tone_held]};
            if (mem_write_held) fail("write reached the SNR table");
          end
          4'd9: begin
            mem_rdata <= tap_table[mem_tone_held];
            if (mem_write_held) tap_table[mem_tone_held] <= mem_wdata_held;
          end
          4'd10: begin
            mem_rdata <= error_power[mem_tone_held];
            if (mem_write_held) fail("write reached the error power table");
          end
          4'd11: begin
            mem_rdata <= decision_power[mem_tone_held];
            if (mem_write_held) fail("write reached the decision power table");
          end
          default: fail($sformatf("memory request to window %0d", mem_window_held));
        endcase
      end
    end
  end

  // ==========================================================================
  // Gearbox stand-in
  // ==========================================================================
  int   symbol_period = 544;
  int   symbol_phase = 0;
  logic count_bump = 1'b0;

  always @(posedge clk_dsp) begin
    if (rst_dsp) begin
      symbol_count <= '0;
      symbol_phase <= 0;
    end else if (symbol_count_write) begin
      symbol_count <= symbol_count_value;
      symbol_phase <= 0;
    end else if (count_bump) begin
      symbol_count <= symbol_count + 16'd1;
    end else if (symbol_period > 0) begin
      if (symbol_phase == symbol_period - 1) begin
        symbol_phase <= 0;
        symbol_count <= symbol_count + 16'd1;
      end else begin
        symbol_phase <= symbol_phase + 1;
      end
    end
  end

  // Count history, for the deadline test
  logic [15:0] count_history [8];

  always @(posedge clk_dsp) begin
    for (int i = 7; i > 0; i--) begin
      count_history[i] <= count_history[i-1];
    end
    count_history[0] <= symbol_count;
  end

  // Swaps with their counts, and the cycle at which the link last went down
  int          arms = 0;
  int          swaps = 0;
  logic [15:0] swap_count = '0;
  logic        link_up_before = 1'b0;
  int          link_down_cycle = 0;
  logic        pending_before = 1'b0;
  int          pending_cycle = 0;
  int          abort_cycle = 0;

  always @(posedge clk_dsp) begin
    if (swap_arm) begin
      arms <= arms + 1;
    end
    if (swap_done) begin
      swaps      <= swaps + 1;
      swap_count <= symbol_count;
    end
    link_up_before <= link_up;
    if (link_up_before && !link_up) begin
      link_down_cycle <= dsp_cycle;
    end
    pending_before <= swap_pending;
    if (swap_pending && !pending_before) begin
      pending_cycle <= dsp_cycle;
    end
    if (link_aborted) begin
      abort_cycle <= dsp_cycle;
    end
  end

  // Symbol counts around the cycle that offers a check word to the link
  logic        offer_seen = 1'b0;
  logic [15:0] offer_count_before = '0;
  logic [15:0] offer_count_tested = '0;
  logic [15:0] offer_count_after = '0;

  always @(posedge clk_dsp) begin
    if (link_valid && link_last && !offer_seen) begin
      offer_seen         <= 1'b1;
      offer_count_before <= count_history[2];
      offer_count_tested <= count_history[1];
      offer_count_after  <= count_history[0];
    end
  end

  // ==========================================================================
  // Framer stand-in
  // ==========================================================================
  int          ready_percent = 100;
  int          stall = 0;
  int          take_cycle = 0;
  int          offer_age = 0;
  logic        ready_raw = 1'b0;
  logic        ready_hold = 1'b0;
  logic        hold_swap_word = 1'b0;
  logic        hold_check_word = 1'b0;
  logic        expect_header = 1'b0;
  logic [15:0] received [259];
  int          received_count = 0;
  int          messages_complete = 0;
  int          messages_committed = 0;
  int          messages_late = 0;
  int          messages_cut = 0;
  int          words_total = 0;
  logic [15:0] last_check = '0;
  logic [15:0] last_swap = '0;

  // Ready within 16 cycles, unless the test holds a word or takes each word
  // in the clk_oam cycle take_cycle after its offer
  always @(posedge clk_oam) begin
    if (oam_valid && !oam_ready) begin
      offer_age <= offer_age + 1;
    end else begin
      offer_age <= 0;
    end
    if (ready_hold) begin
      ready_raw <= 1'b0;
    end else if (take_cycle > 0) begin
      ready_raw <= (oam_valid && !oam_ready) ? offer_age + 2 == take_cycle : take_cycle == 1;
    end else if (stall >= 15 || int'($urandom_range(1, 100)) <= ready_percent) begin
      ready_raw <= 1'b1;
      stall     <= 0;
    end else begin
      ready_raw <= 1'b0;
      stall     <= stall + 1;
    end
  end

  assign oam_ready = ready_raw && !(hold_swap_word && received_count == 257)
                   && !(hold_check_word && oam_last);

  // The framer leaves its own power-up reset with the block
  logic framer_on = 1'b0;

  always @(posedge clk_oam) begin
    if (rst_dsp_n && rst_oam_n) begin
      framer_on <= 1'b1;
    end
  end

  // A word passes at every edge with oam_valid and oam_ready, the first edge
  // of a reset included. The reset then discards a message without oam_last.
  always @(posedge clk_oam) begin
    if (framer_on && oam_valid && oam_ready) begin
      expect_header <= 1'b0;
      if (expect_header && oam_data != 16'h4C54) begin
        fail($sformatf("first word after a reset is %h", oam_data));
      end
      words_total <= words_total + 1;
      if (received_count == 0 && oam_data != 16'h4C54) begin
        fail($sformatf("message starts with %h", oam_data));
      end
      if (received_count > 258) begin
        fail("message longer than 259 words");
      end else begin
        received[received_count] <= oam_data;
        received_count <= received_count + 1;
      end
      if (oam_last) begin
        logic [15:0] sum;
        sum = '0;
        for (int i = 0; i < 258; i++) begin
          sum = sum + received[i];
        end
        if (received_count != 258) begin
          fail($sformatf("message of %0d words", received_count + 1));
        end
        messages_complete <= messages_complete + 1;
        last_check        <= oam_data;
        last_swap         <= received[257];
        if (oam_data == sum) begin
          messages_committed <= messages_committed + 1;
        end else if (oam_data == ~sum) begin
          messages_late <= messages_late + 1;
        end else begin
          fail("check word is neither the sum nor its inverse");
        end
        received_count <= 0;
      end
    end
    if (rst_oam_far) begin
      expect_header <= 1'b1;
      if ((framer_on && oam_valid && oam_ready) ? !oam_last : received_count != 0) begin
        messages_cut   <= messages_cut + 1;
        received_count <= 0;
      end
    end
  end

  // Words with oam_last taken at the port, and the cycle of each transfer
  int          last_words = 0;
  realtime     last_word_time = 0.0;
  logic [15:0] last_word = '0;
  realtime     header_time = 0.0;

  always @(posedge clk_oam) begin
    if (framer_on && oam_valid && oam_ready) begin
      if (received_count == 0) begin
        header_time <= $realtime;
      end
      if (take_cycle > 0 && offer_age + 1 != take_cycle) begin
        fail($sformatf("word taken in clk_oam cycle %0d after its offer", offer_age + 1));
      end
      if (oam_last) begin
        last_words     <= last_words + 1;
        last_word_time <= $realtime;
        last_word      <= oam_data;
      end
    end
  end

  // No word is offered from the assertion of rst_dsp_n to the next start
  logic words_barred = 1'b0;

  always @(negedge rst_dsp_n) begin
    words_barred = 1'b1;
    #1;
    if (oam_valid === 1'b1) begin
      fail("oam_valid still 1 after rst_dsp_n asserted");
    end
  end

  always @(posedge clk_dsp) begin
    if (engine_start) begin
      words_barred <= 1'b0;
    end
  end

  always @(posedge clk_oam) begin
    if (words_barred && oam_valid === 1'b1) begin
      fail($sformatf("oam_valid at a clk_oam edge after rst_dsp_n asserted (word %h, ready %0d)",
                     oam_data, oam_ready));
    end
  end

  // The word and oam_last stay unchanged while oam_valid waits
  logic [16:0] held_word = '0;
  logic        held_valid = 1'b0;
  logic        oam_reset_at_last_edge = 1'b0;

  // oam_valid is 0 from the first clk_oam edge that sees the crossing reset
  always @(posedge clk_oam) begin
    oam_reset_at_last_edge <= rst_oam_far;
    if (oam_reset_at_last_edge && oam_valid) begin
      fail("oam_valid during a reset");
    end
    if (rst_oam_far) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !oam_valid) begin
        fail("oam_valid dropped before the transfer");
      end
      if (held_valid && {oam_last, oam_data} != held_word) begin
        fail("oam word changed before the transfer");
      end
      held_valid <= oam_valid && !oam_ready;
      held_word  <= {oam_last, oam_data};
    end
  end

  // reg_ack is 0 from the first clk_reg edge that sees the crossing reset
  logic reset_at_last_edge = 1'b0;

  always @(posedge clk_reg) begin
    reset_at_last_edge <= rst_reg_far;
    if (reset_at_last_edge && reg_ack) begin
      fail("reg_ack during a reset");
    end
  end

  // ==========================================================================
  // Register hub
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    do @(posedge clk_reg); while (!reg_ack);
    result  = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_rd(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, addr, data, expected));
    end
  endtask

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic power_up();
    rst_dsp_n = 1'b0;
    rst_oam_n = 1'b0;
    rst_reg_n = 1'b0;
    #100000;
    rst_dsp_n = 1'b1;
    rst_oam_n = 1'b1;
    rst_reg_n = 1'b1;
    wait (init_done);
    dsp_cycles(4);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((engine_busy || swap_pending) && waited < limit) begin
      @(posedge clk_dsp);
      waited++;
    end
    if (waited >= limit) begin
      fail("engine still busy");
    end
  endtask

  // ==========================================================================
  // Engine run: start, cycle count, table, message and swap
  // ==========================================================================
  logic [31:0] case_words [259];
  int          start_cycle = 0;
  int          done_cycle = 0;
  int          shadow_count = 0;
  int          engine_cycles = 0;

  always @(posedge clk_dsp) begin
    if (engine_start && !engine_busy) begin
      start_cycle  <= dsp_cycle;
      shadow_count <= 0;
    end else if (shadow_access && shadow_write) begin
      shadow_count <= shadow_count + 1;
      if (shadow_count == 255) begin
        done_cycle <= dsp_cycle;
      end
    end
  end

  // The computation must end within 16,384 cycles of its start
  always @(posedge clk_dsp) begin
    if (engine_busy && shadow_count < 256 && dsp_cycle - start_cycle > 16384 && start_cycle != 0) begin
      fail("engine computation longer than 16384 cycles");
      start_cycle <= 0;
    end
  end

  task automatic run_engine(input logic check_swap);
    int before_complete;
    int before_committed;
    logic [31:0] data;
    before_complete  = messages_complete;
    before_committed = messages_committed;
    reg_wr(16'h0040, 32'd1);
    wait (shadow_count == 256);
    engine_cycles = done_cycle - start_cycle;
    $display("ENGINE_CYCLES %0d", engine_cycles);
    if (engine_cycles > 16384) begin
      fail($sformatf("engine took %0d cycles", engine_cycles));
    end
    if (!check_swap) begin
      return;
    end
    wait (messages_complete > before_complete);
    if (messages_committed != before_committed + 1) begin
      fail("message not committed");
    end
    for (int k = 0; k < 256; k++) begin
      if (received[k + 1] !== load_table[!active_table][k]) begin
        fail($sformatf("message entry %0d is %h, table holds %h", k, received[k + 1], load_table[!active_table][k]));
      end
    end
    reg_rd(16'h0048, data);
    if (data[15:0] !== last_swap) begin
      fail("SWAP_SYMBOL differs from the message");
    end
    wait_idle(2000000);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  string test_name;
  string case_file;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "engine";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("ready=%d", ready_percent));
    for (int k = 0; k < 256; k++) begin
      snr_table[k]      = 16'h0A00;
      limits_table[k]   = 32'h7FFF0400;
      tap_table[k]      = 64'h0000_0000_4000_0000;
      error_power[k]    = {32'hE000_0000 | k, 32'h1234_0000 | k};
      decision_power[k] = {32'hD000_0000 | k, 32'h5678_0000 | k};
    end

    if (test_name == "engine") begin
      test_engine();
    end else if (test_name == "oam") begin
      test_oam();
    end else if (test_name == "deadline") begin
      test_deadline();
    end else if (test_name == "check_offer") begin
      test_check_offer();
    end else if (test_name == "check_taken") begin
      test_check_taken();
    end else if (test_name == "check_sweep") begin
      test_check_sweep();
    end else if (test_name == "far_swap") begin
      test_far_swap();
    end else if (test_name == "deadline_far") begin
      test_deadline_far();
    end else if (test_name == "margin") begin
      test_margin();
    end else if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "resets") begin
      test_resets();
    end else begin
      fail({"unknown test ", test_name});
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 4000;
    #(limit_us * 1000000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // ==========================================================================
  // Test: engine against the model
  // ==========================================================================
  task automatic test_engine();
    logic [31:0] data;
    int          snapshot_cycles;
    if (!$value$plusargs("snapshot=%d", snapshot_cycles)) snapshot_cycles = 0;
    if (!$value$plusargs("case=%s", case_file)) begin
      fail("no case file");
      return;
    end
    $readmemh(case_file, case_words);
    for (int k = 0; k < 256; k++) begin
      snr_table[k] = case_words[k + 3][15:0];
    end
    power_up();
    reg_wr(16'h0030, case_words[0]);
    reg_wr(16'h0028, case_words[1]);
    reg_wr(16'h002C, case_words[2]);
    reg_wr(16'h0018, 32'd4);
    reg_wr(16'h001C, 32'd6);

    // A snapshot pass that runs when the start arrives
    if (snapshot_cycles > 0) begin
      fork
        begin
          wait (engine_start);
          snapshot_running = 1'b1;
          dsp_cycles(snapshot_cycles);
          snapshot_running = 1'b0;
        end
      join_none
    end
    run_engine(1'b1);
    for (int k = 0; k < 256; k++) begin
      $display("SHADOW %0d %04h", k, load_table[active_table][k]);
    end
    for (int i = 0; i < 258; i++) begin
      $display("MESSAGE %0d %04h", i, received[i]);
    end
    $display("MESSAGE 258 %04h", last_check);
    for (int k = 0; k < 256; k += 37) begin
      reg_rd(16'h2000 + 16'(4 * k), data);
      $display("INCREMENT %0d %04h", k, data[15:0]);
    end
    reg_expect(16'h0008, 32'h0000_0001, "IRQ_STATUS after the swap");
    reg_rd(16'h0004, data);
    if (data[4] !== 1'b1 || data[3:2] !== 2'b00) begin
      fail($sformatf("STATUS after the swap is %h", data));
    end
    if (snr_reads_outside != 0) begin
      fail("SNR read outside engine_reading");
    end
  endtask

  // ==========================================================================
  // Test: OAM link under random ready, with a reset of each side mid-message
  // ==========================================================================
  function automatic logic [15:0] expected_word(input int index);
    logic [15:0] sum;
    if (index == 0) begin
      return 16'h4C54;
    end
    if (index <= 256) begin
      return load_table[!active_table][index - 1];
    end
    return swap_symbol;
  endfunction

  task automatic cut_message(input logic dsp_side, input int word, input int offset);
    int start_words;
    int cut_words;
    int last_before;
    int complete_before;
    int cut_before;
    logic table_before;
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    reg_rd(16'h0044, counts_before);
    table_before = active_table;
    start_words = words_total;
    last_before = last_words;
    reg_wr(16'h0040, 32'd1);
    wait (words_total >= start_words + word);
    dsp_cycles(offset);
    cut_words = received_count;

    // The check word has not reached the port, so the reset cuts the message
    if (last_words != last_before || cut_words == 0) begin
      fail($sformatf("reset after word %0d is not inside the message", cut_words));
    end
    complete_before = messages_complete;
    cut_before = messages_cut;
    for (int i = 0; i < cut_words; i++) begin
      if (received[i] !== expected_word(i)) begin
        fail($sformatf("word %0d start_words the cut is %h, expected %h", i, received[i], expected_word(i)));
      end
    end
    if (dsp_side) begin
      rst_dsp_n = 1'b0;
      #30000;
      rst_dsp_n = 1'b1;
      wait (init_done);
      dsp_cycles(4);
      reg_expect(16'h0008, 32'd0, "IRQ_STATUS after a clk_dsp reset");
      reg_expect(16'h0044, 32'd0, "EVENT_COUNTS after a clk_dsp reset");
    end else begin
      rst_oam_n = 1'b0;
      #30000;
      rst_oam_n = 1'b1;
      dsp_cycles(40);
      if (engine_busy || swap_pending) begin
        fail("engine busy after the OAM link was cut");
      end
      if (active_table != table_before) begin
        fail("tables swapped after a cut message");
      end
      reg_rd(16'h0044, counts_after);
      if (counts_after[31:24] != counts_before[31:24] + 1) begin
        fail("ABORT_COUNT did not count the cut");
      end
      reg_rd(16'h0008, counts_after);
      if (!counts_after[5]) begin
        fail("LINK_ABORTED not set");
      end
      reg_wr(16'h0008, 32'h20);
    end
    if (messages_cut != cut_before + 1 || messages_complete != complete_before) begin
      fail($sformatf("framer kept a message cut after word %0d", cut_words));
    end
  endtask

  task automatic test_oam();
    int runs;
    for (int k = 0; k < 256; k++) begin
      snr_table[k] = 16'h0800 + 16'((k * 37) % 700);
    end
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 60;
    power_up();
    reg_wr(16'h0018, 32'd2);
    reg_wr(16'h001C, 32'd20);
    reg_wr(16'h000C, 32'h3F);

    // Whole message
    run_engine(1'b1);

    // A reset of the OAM side in each of 16 clk_dsp cycles after a transfer.
    // Each one falls before the check word's offer, so each cuts the message.
    for (int offset = 0; offset < 16; offset++) begin
      cut_message(1'b0, 20 + 13 * offset, offset);
    end
    run_engine(1'b1);

    // A reset of the clk_dsp side
    cut_message(1'b1, 100, 3);
    reg_wr(16'h0018, 32'd2);
    reg_wr(16'h001C, 32'd20);
    run_engine(1'b1);

    runs = messages_complete;
    $display("MESSAGES %0d committed %0d late %0d cut %0d words %0d", runs, messages_committed,
             messages_late, messages_cut, words_total);
    if (messages_committed != 3 || messages_late != 0 || messages_cut != 17) begin
      fail("unexpected message counts");
    end
  endtask

  // ==========================================================================
  // Test: swap deadline, committed and late, across the count wrap
  // ==========================================================================
  task automatic bump_count(input int times);
    repeat (times) begin
      @(posedge clk_dsp);
      count_bump <= 1'b1;
      @(posedge clk_dsp);
      count_bump <= 1'b0;
    end
  endtask

  task automatic finish_swap();
    int guard;
    guard = 0;
    while ((engine_busy || swap_pending) && guard < 200) begin
      if (swap_pending && 16'(symbol_count - swap_symbol) >= 16'h8000) begin
        bump_count(1);
      end
      dsp_cycles(30);
      guard++;
    end
    if (engine_busy) begin
      fail("engine did not finish");
    end
  endtask

  task automatic test_deadline();
    int  late_before;
    int  committed_before;
    logic [31:0] data;
    bit  seen_commit_edge;
    bit  seen_late_edge;
    int  late_total;
    logic late_outcome;
    logic expected_late;
    logic [15:0] swap;

    for (int k = 0; k < 256; k++) begin
      snr_table[k] = 16'h0900 + 16'((k * 53) % 400);
    end
    symbol_period = 0;
    ready_percent = 100;
    power_up();
    reg_wr(16'h0018, 32'd10);
    reg_wr(16'h001C, 32'd3);
    seen_commit_edge = 0;
    seen_late_edge = 0;
    late_total = 0;

    // The count moves from S - L - 2 to S - L - 1 near the deadline test
    for (int delay = 0; delay < 12; delay++) begin
      reg_wr(16'h0014, 32'hFFF8);
      hold_swap_word = 1'b1;
      offer_seen = 1'b0;
      late_before = messages_late;
      committed_before = messages_committed;
      reg_wr(16'h0040, 32'd1);
      wait (received_count == 257 && oam_valid);
      swap = swap_symbol;
      if (swap != 16'h0005) begin
        fail($sformatf("S is %h, expected 0005", swap));
      end
      bump_count(1);
      dsp_cycles(60);
      @(posedge clk_oam);
      hold_swap_word = 1'b0;
      wait (received_count != 257);
      @(posedge clk_dsp);
      dsp_cycles(delay);
      count_bump <= 1'b1;
      @(posedge clk_dsp);
      count_bump <= 1'b0;
      wait (messages_complete > late_before + committed_before - messages_late + messages_late
            || messages_late > late_before || messages_committed > committed_before);
      wait (offer_seen);
      late_outcome  = messages_late > late_before;
      expected_late = !(16'(swap - 16'd10 - offer_count_tested) < 16'h8000
                        && 16'(swap - 16'd10 - offer_count_tested) >= 16'd2);
      $display("DEADLINE delay %0d counts %h %h %h late %0d", delay, offer_count_before,
               offer_count_tested, offer_count_after, late_outcome);
      if (late_outcome != expected_late) begin
        fail($sformatf("deadline outcome %0d, expected %0d", late_outcome, expected_late));
      end
      if (offer_count_tested == 16'hFFF9 && offer_count_after == 16'hFFFA && !late_outcome) begin
        seen_commit_edge = 1;
      end
      if (offer_count_before == 16'hFFF9 && offer_count_tested == 16'hFFFA && late_outcome) begin
        seen_late_edge = 1;
      end
      late_total += late_outcome;
      finish_swap();
    end
    if (!seen_commit_edge || !seen_late_edge) begin
      fail("the sweep missed a deadline edge");
    end
    reg_rd(16'h0044, data);
    if (data[7:0] != 8'(late_total)) begin
      fail($sformatf("LATE_COUNT %0d, expected %0d", data[7:0], late_total));
    end
    reg_rd(16'h0008, data);
    if (!data[1] || !data[0]) begin
      fail("MESSAGE_LATE or SWAP_DONE not set");
    end
    reg_wr(16'h0008, 32'h3F);

    // Starts refused while computing and while the swap is pending
    reg_wr(16'h0014, 32'h1000);
    reg_wr(16'h0040, 32'd1);
    reg_wr(16'h0040, 32'd1);
    wait (swap_pending);
    reg_wr(16'h0040, 32'd1);
    reg_rd(16'h0044, data);
    if (data[15:8] != 8'd2) begin
      fail($sformatf("REFUSED_COUNT %0d, expected 2", data[15:8]));
    end
    reg_rd(16'h0008, data);
    if (!data[2]) begin
      fail("START_REFUSED not set");
    end
    finish_swap();

    // Every message late: abandoned after RETRY_LIMIT resends
    reg_wr(16'h001C, 32'd0);
    reg_wr(16'h004C, 32'd1);
    reg_wr(16'h0008, 32'h3F);
    late_before = messages_late;
    committed_before = messages_committed;
    reg_wr(16'h0040, 32'd1);
    wait_idle(200000);
    dsp_cycles(2000);
    if (messages_late != late_before + 2 || messages_committed != committed_before) begin
      fail("abandoned run sent an unexpected message");
    end
    reg_rd(16'h0008, data);
    if (!data[3] || data[0]) begin
      fail($sformatf("IRQ_STATUS %h after an abandoned run", data));
    end
  endtask

  // ==========================================================================
  // Test: resets around the committed check word
  // ==========================================================================
  logic    reset_taken;
  logic    reset_pending;
  realtime taken_after_offer;

  // One committed message whose check word waits hold_edges clk_oam cycles
  // at the port, and a reset of 30 ns that asserts reset_ps after the offer.
  // The block must swap at S exactly when the framer took the check word.
  task automatic check_word_reset(input logic dsp_side, input int hold_edges, input int reset_ps,
                                  input string label);
    logic [31:0] counts_before;
    logic [31:0] counts;
    logic [31:0] irq;
    logic [31:0] status;
    logic [31:0] data;
    logic [15:0] sum;
    logic [15:0] check;
    logic        table_before;
    logic        pending_seen;
    logic        swapped;
    int          last_before;
    int          complete_before;
    int          cut_before;
    int          swaps_before;
    int          decision;
    realtime     offer_time;
    decision = 0;

    reg_wr(16'h0008, 32'h3F);
    reg_rd(16'h0044, counts_before);
    reg_rd(16'h0004, status);
    table_before    = status[4];
    last_before     = last_words;
    complete_before = messages_complete;
    cut_before      = messages_cut;
    swaps_before    = swaps;
    pending_seen    = 1'b0;

    hold_check_word = 1'b1;
    reg_wr(16'h0040, 32'd1);
    wait (oam_valid && oam_last);
    offer_time = $realtime;
    sum = '0;
    for (int i = 0; i < 258; i++) begin
      sum = sum + received[i];
    end
    check = oam_data;
    if (received_count != 258 || check != sum) begin
      fail($sformatf("check word at the port is %h after %0d words, committed word %h",
                     check, received_count, sum));
    end

    // Framer ready again after hold_edges cycles, reset at reset_ps
    fork
      begin
        repeat (hold_edges) @(posedge clk_oam);
        #100;
        hold_check_word = 1'b0;
      end
      begin
        #(reset_ps);
        reset_pending = swap_pending;
        if (dsp_side) begin
          rst_dsp_n = 1'b0;
          #30000;
          rst_dsp_n = 1'b1;
        end else begin
          rst_oam_n = 1'b0;
          #30000;
          rst_oam_n = 1'b1;
        end
      end
    join
    hold_check_word = 1'b0;

    reset_taken = last_words != last_before;
    taken_after_offer = last_word_time - offer_time;
    if (reset_taken && last_word != check) begin
      fail($sformatf("framer took %h with oam_last, check word %h", last_word, check));
    end

    // SWAP_PENDING while the swap waits for S
    if (dsp_side) begin
      wait (init_done);
      dsp_cycles(4);
    end else begin
      wait (swap_pending || !engine_busy);
      if (swap_pending) begin
        reg_rd(16'h0004, status);
        pending_seen = status[3] && swaps == swaps_before;
      end
      dsp_cycles(2);

      // 24 cycles of waiting for the report and the register of the flag
      decision = (reset_taken ? pending_cycle : abort_cycle) - link_down_cycle;
      if (decision > 25) begin
        fail($sformatf("engine decided %0d clk_dsp cycles after the link went down", decision));
      end
    end
    wait_idle(200000);
    dsp_cycles(40);
    swapped = swaps != swaps_before;
    reg_rd(16'h0008, irq);
    reg_rd(16'h0044, counts);
    reg_rd(16'h0004, status);
    reg_rd(16'h0048, data);
    $display("CHECK_RESET %s %s at %0d ps taken %0d swap %0d pending %0d decided %0d", label,
             dsp_side ? "dsp" : "oam", reset_ps, reset_taken, swapped, reset_pending, decision);

    if (dsp_side) begin
      if (reset_taken || messages_complete != complete_before || messages_cut != cut_before + 1) begin
        fail($sformatf("a word passed the port after rst_dsp_n asserted at %0d ps", reset_ps));
      end
      if (swapped || status[4] !== 1'b0 || irq !== 32'd0 || counts !== 32'd0) begin
        fail($sformatf("after rst_dsp_n: swaps %0d, STATUS %h, IRQ_STATUS %h, EVENT_COUNTS %h",
                       swaps - swaps_before, status, irq, counts));
      end
    end else if (reset_taken) begin
      if (!pending_seen) begin
        fail($sformatf("no SWAP_PENDING after the framer took the check word (reset at %0d ps)", reset_ps));
      end
      if (swaps != swaps_before + 1 || swap_count !== last_swap || data[15:0] !== last_swap) begin
        fail($sformatf("swap at count %h, S %h at the framer, SWAP_SYMBOL %h, swaps %0d (reset at %0d ps)",
                       swap_count, last_swap, data[15:0], swaps - swaps_before, reset_ps));
      end
      if (status[4] == table_before || irq[5] || !irq[0] || counts[31:24] !== counts_before[31:24]) begin
        fail($sformatf("taken check word (reset at %0d ps): STATUS %h, IRQ_STATUS %h, ABORT_COUNT %0d to %0d",
                       reset_ps, status, irq, counts_before[31:24], counts[31:24]));
      end
    end else begin
      if (swapped || status[4] != table_before || !irq[5] || irq[0]
          || counts[31:24] !== counts_before[31:24] + 8'd1) begin
        fail($sformatf("cut check word (reset at %0d ps): swaps %0d, STATUS %h, IRQ_STATUS %h, ABORT_COUNT %0d to %0d",
                       reset_ps, swaps - swaps_before, status, irq, counts_before[31:24], counts[31:24]));
      end
      if (messages_cut != cut_before + 1 || messages_complete != complete_before) begin
        fail("framer kept a message without its check word");
      end
    end
  endtask

  task automatic check_settings();
    reg_wr(16'h0018, 32'd2);
    reg_wr(16'h001C, 32'd12);
  endtask

  // A late check word waits at the port and rst_oam_n asserts 1.9 ns before
  // the edge that takes it. The resend has started and is cut, while an
  // abandoned run has nothing left to cut.
  task automatic late_word_reset(input logic abandoning);
    logic [31:0] counts_before;
    logic [31:0] counts;
    logic [31:0] irq;
    int          late_before;
    int          swaps_before;
    reg_wr(16'h001C, 32'd0);
    reg_wr(16'h004C, 32'd1);
    reg_wr(16'h0008, 32'h3F);
    reg_rd(16'h0044, counts_before);
    late_before = messages_late;
    swaps_before = swaps;
    hold_check_word = 1'b1;
    reg_wr(16'h0040, 32'd1);
    wait (oam_valid && oam_last);
    if (abandoning) begin
      hold_check_word = 1'b0;
      wait (messages_late == late_before + 1);
      hold_check_word = 1'b1;
      wait (oam_valid && oam_last);
    end
    repeat (5) @(posedge clk_oam);
    #100;
    hold_check_word = 1'b0;
    #(6400 - 100 - 1900);
    rst_oam_n = 1'b0;
    #30000;
    rst_oam_n = 1'b1;
    wait_idle(200000);
    dsp_cycles(40);
    reg_rd(16'h0044, counts);
    reg_rd(16'h0008, irq);
    $display("LATE_RESET abandoning %0d late %0d IRQ_STATUS %h EVENT_COUNTS %h", abandoning,
             messages_late - late_before, irq, counts);
    if (messages_late != late_before + 1 + abandoning || swaps != swaps_before || received_count != 0) begin
      fail($sformatf("late word at a reset: %0d late at the framer, %0d swaps, %0d words held",
                     messages_late - late_before, swaps - swaps_before, received_count));
    end
    if (abandoning && (irq[5:0] !== 6'h0A || counts[31:24] !== counts_before[31:24])) begin
      fail($sformatf("abandoned run counted at a reset: IRQ_STATUS %h, ABORT_COUNT %0d to %0d", irq,
                     counts_before[31:24], counts[31:24]));
    end
    if (!abandoning && (irq[5:0] !== 6'h22 || counts[31:24] !== counts_before[31:24] + 8'd1)) begin
      fail($sformatf("resend not cut at a reset: IRQ_STATUS %h, ABORT_COUNT %0d to %0d", irq,
                     counts_before[31:24], counts[31:24]));
    end
  endtask

  // rst_oam_n and rst_dsp_n 1.9 ns before the edge at which the framer is ready
  task automatic test_check_offer();
    symbol_period = 544;
    ready_percent = 100;
    power_up();
    check_settings();
    check_word_reset(1'b0, 5, 6 * 6400 - 1900, "offer");
    if (!reset_taken || taken_after_offer != 6 * 6400.0) begin
      fail($sformatf("check word not taken at the edge after rst_oam_n (taken %0d, %0.0f ps after the offer)",
                     reset_taken, taken_after_offer));
    end
    check_word_reset(1'b1, 5, 6 * 6400 - 1900, "offer");
    check_settings();
    run_engine(1'b1);

    // Late check words
    late_word_reset(1'b0);
    late_word_reset(1'b1);
  endtask

  // rst_oam_n d after the edge that takes the check word
  task automatic test_check_taken();
    symbol_period = 544;
    ready_percent = 100;
    power_up();
    check_settings();
    for (int d = 100; d <= 3100; d += 200) begin
      check_word_reset(1'b0, 3, 4 * 6400 + d, "taken");
      if (!reset_taken || taken_after_offer != 4 * 6400.0) begin
        fail($sformatf("check word not taken before the reset at d = %0d ps", d));
      end
    end
  endtask

  // rst_oam_n at every 0.4 ns from the offer of the check word to SWAP_PENDING
  task automatic test_check_sweep();
    int seen_taken;
    int seen_cut;
    symbol_period = 544;
    ready_percent = 100;
    power_up();
    check_settings();
    seen_taken = 0;
    seen_cut = 0;
    for (int at = 100; at < 100000; at += 400) begin
      check_word_reset(1'b0, 2, at, "sweep");
      seen_taken += reset_taken;
      seen_cut += !reset_taken;
      if (reset_pending) break;
    end
    if (seen_taken == 0 || seen_cut == 0 || !reset_pending) begin
      fail($sformatf("sweep saw %0d taken and %0d cut check words", seen_taken, seen_cut));
    end
  endtask

  // ==========================================================================
  // Test: swap symbols far ahead of the count
  // ==========================================================================
  task automatic far_swap(input logic [15:0] lead, input logic [15:0] margin);
    logic [31:0] counts_before;
    logic [31:0] counts;
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] irq;
    int          late_before;
    int          committed_before;
    int          arms_before;
    int          swaps_before;
    reg_wr(16'h0018, {16'd0, lead});
    reg_wr(16'h001C, {16'd0, margin});
    reg_wr(16'h0008, 32'h3F);
    reg_rd(16'h0044, counts_before);
    reg_rd(16'h0004, status_before);
    late_before      = messages_late;
    committed_before = messages_committed;
    arms_before      = arms;
    swaps_before     = swaps;
    reg_wr(16'h0040, 32'd1);
    wait_idle(2000000);
    dsp_cycles(2 * 544);
    reg_rd(16'h0044, counts);
    reg_rd(16'h0004, status);
    reg_rd(16'h0008, irq);
    $display("FAR_SWAP lead %0d margin %0d S %h late %0d committed %0d swaps %0d", lead, margin,
             last_swap, messages_late - late_before, messages_committed - committed_before,
             swaps - swaps_before);
    if (messages_committed != committed_before || messages_late != late_before + 4
        || counts[7:0] !== counts_before[7:0] + 8'd4) begin
      fail($sformatf("lead %0d margin %0d: %0d committed, %0d late, LATE_COUNT %0d to %0d", lead, margin,
                     messages_committed - committed_before, messages_late - late_before,
                     counts_before[7:0], counts[7:0]));
    end
    if (arms != arms_before || swaps != swaps_before || status[4] !== status_before[4]) begin
      fail($sformatf("lead %0d margin %0d: swap with S %h, STATUS %h", lead, margin, last_swap, status));
    end
    if (irq[5:0] !== 6'h0A) begin
      fail($sformatf("lead %0d margin %0d: IRQ_STATUS %h, expected MESSAGE_LATE and MESSAGE_ABANDONED",
                     lead, margin, irq));
    end
  endtask

  task automatic test_far_swap();
    symbol_period = 544;
    ready_percent = 100;
    power_up();
    far_swap(16'd64, 16'd32751);
    far_swap(16'h8000, 16'd9);
  endtask

  // ==========================================================================
  // Test: the deadline test's far limit at its edge
  // ==========================================================================
  // SWAP_LEAD 10 and SWAP_MARGIN 32,751 from a count of 0xFFF8 give
  // S = 0x7FF1. The count moves from 0xFFF9 to 0xFFFA near the deadline
  // test, so the tested count leaves S 32,760 symbols ahead (late) or
  // 32,759 ahead (committed), while S - L - C stays far above 2.
  task automatic test_deadline_far();
    int          late_before;
    int          committed_before;
    int          late_start;
    logic [31:0] data;
    bit          seen_commit_edge;
    bit          seen_late_edge;
    logic        late_outcome;
    logic        expected_late;
    logic [15:0] swap;
    logic [15:0] ahead;
    logic [15:0] distance;

    for (int k = 0; k < 256; k++) begin
      snr_table[k] = 16'h0900 + 16'((k * 53) % 400);
    end
    symbol_period = 0;
    ready_percent = 100;
    power_up();
    reg_wr(16'h0018, 32'd10);
    reg_wr(16'h001C, 32'd32751);
    seen_commit_edge = 0;
    seen_late_edge = 0;
    late_start = messages_late;

    for (int delay = 0; delay < 12; delay++) begin
      reg_wr(16'h0014, 32'hFFF8);
      hold_swap_word = 1'b1;
      offer_seen = 1'b0;
      late_before = messages_late;
      committed_before = messages_committed;
      reg_wr(16'h0040, 32'd1);
      wait (received_count == 257 && oam_valid);
      swap = swap_symbol;
      if (swap != 16'h7FF1) begin
        fail($sformatf("S is %h, expected 7FF1", swap));
      end
      bump_count(1);
      dsp_cycles(60);
      @(posedge clk_oam);
      hold_swap_word = 1'b0;
      wait (received_count != 257);
      @(posedge clk_dsp);
      dsp_cycles(delay);
      count_bump <= 1'b1;
      @(posedge clk_dsp);
      count_bump <= 1'b0;
      wait (messages_late > late_before || messages_committed > committed_before);
      wait (offer_seen);
      late_outcome  = messages_late > late_before;
      ahead         = swap - offer_count_tested;
      distance      = swap - 16'd10 - offer_count_tested;
      expected_late = distance >= 16'h8000 || distance < 16'd2 || ahead > 16'd32759;
      $display("DEADLINE_FAR delay %0d counts %h %h %h ahead %0d late %0d", delay, offer_count_before,
               offer_count_tested, offer_count_after, ahead, late_outcome);
      if (late_outcome != expected_late) begin
        fail($sformatf("far deadline outcome %0d with S %0d ahead, expected %0d", late_outcome, ahead,
                       expected_late));
      end
      if (offer_count_before == 16'hFFF9 && offer_count_tested == 16'hFFFA && !late_outcome) begin
        seen_commit_edge = 1;
      end
      if (offer_count_tested == 16'hFFF9 && offer_count_after == 16'hFFFA && late_outcome) begin
        seen_late_edge = 1;
      end
      if (late_outcome) begin
        // The resends see S the same 32,761 symbols ahead, so all are late
        // and the run is abandoned without a swap.
        wait_idle(2000000);
        for (int waited = 0; waited < 2000 && messages_late < late_before + 4; waited++) begin
          @(posedge clk_dsp);
        end
        if (messages_committed != committed_before || messages_late != late_before + 4) begin
          fail($sformatf("after a late message: %0d committed, %0d late", messages_committed - committed_before,
                         messages_late - late_before));
        end
        reg_rd(16'h0008, data);
        if (data[3] !== 1'b1) begin
          fail($sformatf("IRQ_STATUS %h without MESSAGE_ABANDONED", data));
        end
      end else begin
        // Committed: the count moves to just before S and the swap is made
        reg_wr(16'h0014, 32'h7FF0);
        finish_swap();
        if (swap_count != 16'h7FF1) begin
          fail($sformatf("swap at %h, expected 7FF1", swap_count));
        end
      end
      reg_wr(16'h0008, 32'h3F);
    end
    if (!seen_commit_edge || !seen_late_edge) begin
      fail("the sweep missed an edge of the far limit");
    end
    reg_rd(16'h0044, data);
    if (data[7:0] != 8'(messages_late - late_start)) begin
      fail($sformatf("LATE_COUNT %0d, expected %0d", data[7:0], messages_late - late_start));
    end
  endtask

  // ==========================================================================
  // Test: reset values against a framer at its bound
  // ==========================================================================
  task automatic test_margin();
    logic [31:0] data;
    realtime     message_time;
    symbol_period = 544;
    if (!$value$plusargs("take=%d", take_cycle)) take_cycle = 15;
    power_up();
    reg_expect(16'h0018, 32'h0000_0040, "SWAP_LEAD");
    reg_expect(16'h001C, 32'h0000_0040, "SWAP_MARGIN");
    reg_expect(16'h004C, 32'h0000_0003, "RETRY_LIMIT");
    reg_wr(16'h0040, 32'd1);
    wait (messages_complete > 0);
    message_time = last_word_time - header_time;
    $display("MARGIN take %0d message %0.1f ns %0.1f symbols committed %0d late %0d", take_cycle,
             message_time / 1000.0, message_time / (544.0 * dsp_period), messages_committed, messages_late);
    if (messages_committed != 1 || messages_late != 0) begin
      fail("message at the framer's bound not committed");
    end
    wait_idle(2000000);
    dsp_cycles(40);
    if (swaps != 1 || swap_count !== last_swap) begin
      fail($sformatf("%0d swaps, at count %h, S %h", swaps, swap_count, last_swap));
    end
    reg_expect(16'h0008, 32'h0000_0001, "IRQ_STATUS after the swap");
    reg_expect(16'h0044, 32'h0000_0000, "EVENT_COUNTS after the swap");
    reg_rd(16'h0004, data);
    if (data[4] !== 1'b1) begin
      fail($sformatf("STATUS after the swap is %h", data));
    end
    if (messages_complete != 1) begin
      fail($sformatf("%0d messages for one start", messages_complete));
    end
  endtask

  // ==========================================================================
  // Test: registers, windows, events and interrupt
  // ==========================================================================
  task automatic test_regs();
    logic [31:0] data;
    realtime     event_time;
    int          pulses;
    logic [15:0] rw_address [13];
    logic [31:0] rw_reset [13];
    logic [31:0] rw_mask [13];
    rw_address[ 0] = 16'h000C;  rw_reset[ 0] = 32'h0000_0000;  rw_mask[ 0] = 32'h0000_003F;
    rw_address[ 1] = 16'h0010;  rw_reset[ 1] = 32'h0000_0000;  rw_mask[ 1] = 32'h0000_03FF;
    rw_address[ 2] = 16'h0018;  rw_reset[ 2] = 32'h0000_0040;  rw_mask[ 2] = 32'h0000_FFFF;
    rw_address[ 3] = 16'h001C;  rw_reset[ 3] = 32'h0000_0040;  rw_mask[ 3] = 32'h0000_FFFF;
    rw_address[ 4] = 16'h0020;  rw_reset[ 4] = 32'h0000_010C;  rw_mask[ 4] = 32'h0000_011F;
    rw_address[ 5] = 16'h0024;  rw_reset[ 5] = 32'h0000_0104;  rw_mask[ 5] = 32'h0000_010F;
    rw_address[ 6] = 16'h0028;  rw_reset[ 6] = 32'h0000_0700;  rw_mask[ 6] = 32'h0000_07FF;
    rw_address[ 7] = 16'h002C;  rw_reset[ 7] = 32'hFFFF_FFFF;  rw_mask[ 7] = 32'hFFFF_FFFF;
    rw_address[ 8] = 16'h0030;  rw_reset[ 8] = 32'h0000_0300;  rw_mask[ 8] = 32'h0000_FFFF;
    rw_address[ 9] = 16'h0034;  rw_reset[ 9] = 32'h0000_0000;  rw_mask[ 9] = 32'h0000_FFFF;
    rw_address[10] = 16'h0038;  rw_reset[10] = 32'h0000_0000;  rw_mask[10] = 32'h0000_3FFF;
    rw_address[11] = 16'h003C;  rw_reset[11] = 32'h0000_0000;  rw_mask[11] = 32'h0000_FFFF;
    rw_address[12] = 16'h004C;  rw_reset[12] = 32'h0000_0003;  rw_mask[12] = 32'h0000_000F;

    power_up();

    // Register access time, in clk_reg edges from reg_req to reg_ack
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= 16'h0000;
    pulses = 0;
    do begin
      @(posedge clk_reg);
      pulses++;
    end while (!reg_ack);
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack);
    $display("ACCESS_EDGES %0d", pulses);

    // Reset values
    reg_expect(16'h0000, 32'h444D_5452, "ID");
    reg_expect(16'h0004, 32'h0000_0003, "STATUS");
    reg_expect(16'h0008, 32'h0, "IRQ_STATUS");
    reg_expect(16'h0044, 32'h0, "EVENT_COUNTS");
    reg_expect(16'h0048, 32'h0, "SWAP_SYMBOL");
    reg_expect(16'h0050, 32'h0, "DATA_HIGH");
    for (int i = 0; i < 13; i++) begin
      reg_expect(rw_address[i], rw_reset[i], "reset value");
    end

    // Read back as written, with the clamps
    for (int i = 0; i < 13; i++) begin
      reg_wr(rw_address[i], 32'h5555_5555);
      reg_expect(rw_address[i], 32'h5555_5555 & rw_mask[i], "pattern 5");
      reg_wr(rw_address[i], 32'h2AAA_AAAA);
      reg_expect(rw_address[i], (rw_address[i] == 16'h0010) ? 32'd543 : 32'h2AAA_AAAA & rw_mask[i], "pattern A");
    end
    reg_wr(16'h0010, 32'd600);
    reg_expect(16'h0010, 32'd543, "SAMPLE_OFFSET clamp");
    reg_wr(16'h0010, 32'd543);
    reg_expect(16'h0010, 32'd543, "SAMPLE_OFFSET 543");
    reg_wr(16'h0028, 32'hFFFF);
    reg_expect(16'h0028, 32'd1792, "BIT_TARGET clamp");
    reg_wr(16'h0028, 32'd1793);
    reg_expect(16'h0028, 32'd1792, "BIT_TARGET 1793");
    reg_wr(16'h0028, 32'd1791);
    reg_expect(16'h0028, 32'd1791, "BIT_TARGET 1791");

    // Pulses to the gearbox
    fork
      begin
        reg_wr(16'h0014, 32'h0001_1234);
      end
      begin
        wait (symbol_count_write);
        if (symbol_count_value != 16'h1234) fail("symbol_count_value");
      end
    join
    dsp_cycles(2);
    reg_rd(16'h0014, data);
    if (data[31:16] != 16'd0 || data[15:0] - 16'h1234 > 16'd2) begin
      fail($sformatf("SYMBOL_COUNT read %h", data));
    end
    fork
      begin
        reg_wr(16'h0010, 32'd77);
      end
      begin
        wait (offset_write);
        if (sample_offset != 10'd77) fail("sample_offset");
      end
    join

    // Unlisted addresses
    reg_expect(16'h0054, 32'h0, "unlisted 0x0054");
    reg_expect(16'h0FFC, 32'h0, "unlisted 0x0FFC");
    reg_expect(16'h3000, 32'h0, "unlisted 0x3000");
    reg_expect(16'h8000, 32'h0, "unlisted 0x8000");
    reg_wr(16'h3000, 32'hFFFF_FFFF);
    reg_wr(16'h8018, 32'h0000_1234);
    reg_expect(16'h0018, 32'h2AAA_AAAA & 32'hFFFF, "SWAP_LEAD after writes elsewhere");
    reg_expect(16'h0041, 32'h0, "ENGINE_CONTROL reads 0");

    // Memory windows
    reg_wr(16'h1000 + 16'd20, 32'h0000_2345);
    if (load_table[active_table][5] != 16'h2345) fail("LOAD_ACTIVE write");
    reg_expect(16'h1000 + 16'd20, 32'h0000_2345, "LOAD_ACTIVE read");
    reg_wr(16'h1400 + 16'd24, 32'h0000_3456);
    reg_expect(16'h1400 + 16'd24, 32'h0000_3456, "LOAD_SHADOW read");
    reg_wr(16'h1800 + 16'd28, 32'h1234_5678);
    reg_expect(16'h1800 + 16'd28, 32'h1234_5678, "LIMITS read");
    reg_wr(16'h0050, 32'hCAFE_F00D);
    reg_wr(16'h2400 + 16'd32, 32'h1111_2222);
    if (tap_table[8] != 64'hCAFE_F00D_1111_2222) fail("TAP write of 64 bits");
    reg_wr(16'h0050, 32'h0);
    reg_expect(16'h2400 + 16'd32, 32'h1111_2222, "TAP low half");
    reg_expect(16'h0050, 32'hCAFE_F00D, "DATA_HIGH after a TAP read");
    reg_expect(16'h2800 + 16'd40, 32'h1234_000A, "ERROR_POWER low half");
    reg_expect(16'h0050, 32'hE000_000A, "DATA_HIGH after ERROR_POWER");
    reg_expect(16'h2C00 + 16'd44, 32'h5678_000B, "DECISION_POWER low half");
    reg_expect(16'h0050, 32'hD000_000B, "DATA_HIGH after DECISION_POWER");
    reg_expect(16'h1C00 + 16'd48, 32'h0000_0A00, "SNR read");
    reg_expect(16'h1000 + 16'd20, 32'h0000_2345, "LOAD_ACTIVE keeps DATA_HIGH");
    reg_expect(16'h0050, 32'hD000_000B, "DATA_HIGH after a 32-bit window");
    reg_wr(16'h1C00 + 16'd48, 32'h0);
    reg_wr(16'h2000 + 16'd48, 32'h0);
    reg_wr(16'h2800 + 16'd48, 32'h0);
    reg_wr(16'h2C00 + 16'd48, 32'h0);
    for (int w = 7; w < 12; w++) begin
      if (w != 9 && memory_writes[w][12] != 0) fail("write to a read-only window");
    end

    // Engine run, increments, and a shadow write while busy
    reg_wr(16'h0018, 32'd2);
    reg_wr(16'h001C, 32'd4);
    reg_wr(16'h0030, 32'h0300);
    reg_wr(16'h0028, 32'd1792);
    reg_wr(16'h002C, 32'hFFFF_FFFF);
    reg_wr(16'h0040, 32'd1);
    reg_wr(16'h1400 + 16'd8, 32'h0000_1111);
    reg_wr(16'h0040, 32'd1);
    if (memory_writes[5][2] != 0) fail("LOAD_SHADOW write while busy");
    reg_expect(16'h2000 + 16'd12, 32'h0000_F900, "INCREMENT during the run");
    wait_idle(2000000);
    reg_expect(16'h2000 + 16'd12, 32'h0000_F900, "INCREMENT after the run");
    reg_rd(16'h0044, data);
    if (data[15:8] != 8'd1) fail("REFUSED_COUNT");
    reg_wr(16'h0008, 32'h3F);

    // Clear and event in one cycle: the bit stays set
    clear_race = 1'b1;
    reg_wr(16'h0008, 32'h10);
    clear_race = 1'b0;
    reg_expect(16'h0008, 32'h10, "IRQ_STATUS after a clear that met an event");
    reg_wr(16'h0008, 32'h10);
    reg_expect(16'h0008, 32'h0, "IRQ_STATUS cleared");

    // Interrupt within 4 clk_reg cycles of IRQ_STATUS
    reg_wr(16'h000C, 32'h10);
    if (reg_irq) fail("reg_irq with nothing pending");
    @(posedge clk_dsp);
    snapshot_done_pulse <= 1'b1;
    @(posedge clk_dsp);
    snapshot_done_pulse <= 1'b0;
    event_time = $realtime;
    wait (reg_irq);
    if ($realtime - event_time > 41000.0) fail("reg_irq late");
    reg_wr(16'h000C, 32'h0);
    event_time = $realtime;
    wait (!reg_irq);
    if ($realtime - event_time > 41000.0) fail("reg_irq did not follow IRQ_ENABLE");
    reg_wr(16'h000C, 32'h10);
    repeat (5) @(posedge clk_reg);
    reg_wr(16'h0008, 32'h10);
    repeat (5) @(posedge clk_reg);
    if (reg_irq) fail("reg_irq after the clear");

    // Counts saturate at 255
    for (pulses = 0; pulses < 300; pulses++) begin
      @(posedge clk_dsp);
      snapshot_skipped <= 1'b1;
      @(posedge clk_dsp);
      snapshot_skipped <= 1'b0;
    end
    reg_rd(16'h0044, data);
    if (data[23:16] != 8'd255) fail("SKIPPED_SNAPSHOTS does not saturate");

    // STATUS follows its inputs
    snapshot_running = 1'b1;
    reg_expect(16'h0004, 32'h0000_0043, "STATUS with a snapshot pass");
    snapshot_running = 1'b0;
  endtask

  // ==========================================================================
  // Test: resets during accesses, and accesses right after resets
  // ==========================================================================
  task automatic access_under_reset(input logic dsp_side, input int delay_ps);
    logic [31:0] data;
    int          start_words;
    logic        passed;
    logic        finished;
    logic        acknowledged;
    logic        reset_released;
    start_words = memory_writes[4][3];
    reset_released = 1'b0;
    passed = 1'b0;
    finished = 1'b0;
    acknowledged = 1'b0;
    fork
      begin
        @(posedge clk_reg);
        reg_req   <= 1'b1;
        reg_write <= 1'b1;
        reg_addr  <= 16'h100C;
        reg_wdata <= 32'h0000_6006;
        do @(posedge clk_reg); while (!reg_ack && !(dsp_side == 1'b0 && !rst_reg_n));
        if (reg_ack && !reset_released) begin
          acknowledged = 1'b1;
        end
        reg_req <= 1'b0;
        do @(posedge clk_reg); while (reg_ack);
        finished = 1'b1;
      end
      begin
        #(delay_ps);
        passed = access_req || !access_idle || memory_writes[4][3] != start_words;
        if (dsp_side) begin
          rst_dsp_n = 1'b0;
          #30000;
          rst_dsp_n = 1'b1;
        end else begin
          rst_reg_n = 1'b0;
          #30000;
          rst_reg_n = 1'b1;
        end
        reset_released = 1'b1;
      end
    join
    wait (init_done && access_idle);
    dsp_cycles(20);
    // An access that the hub saw acknowledged is undone by the reset
    if (dsp_side && acknowledged) begin
      if (memory_writes[4][3] != 0 || load_table[active_table][3] != 16'h1007) begin
        fail($sformatf("write done before a clk_dsp reset at %0d ps survived it", delay_ps));
      end
    end else if (dsp_side) begin
      if (memory_writes[4][3] != 1 || load_table[active_table][3] != 16'h6006) begin
        fail($sformatf("write at %0d ps into a clk_dsp reset performed %0d times", delay_ps, memory_writes[4][3]));
      end
    end else if (memory_writes[4][3] - start_words > 1 || (passed && memory_writes[4][3] - start_words != 1)) begin
      fail($sformatf("write at %0d ps into a clk_reg reset performed %0d times", delay_ps, memory_writes[4][3] - start_words));
    end
  endtask

  task automatic access_after_reset(input logic dsp_side, input logic reg_side);
    logic [31:0] data;
    if (dsp_side) rst_dsp_n = 1'b0;
    if (reg_side) rst_reg_n = 1'b0;
    #30000;
    @(posedge clk_reg);
    rst_dsp_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_access(1'b0, 16'h0000, 32'd0, data);
    if (data != 32'h444D_5452) begin
      fail($sformatf("first access after a reset read %h", data));
    end
    reg_access(1'b1, 16'h0034, 32'h0000_1357, data);
    reg_expect(16'h0034, 32'h0000_1357, "write after a reset");
  endtask

  task automatic test_resets();
    power_up();

    // Each reset alone and together, then an access in the first cycle
    access_after_reset(1'b1, 1'b0);
    access_after_reset(1'b0, 1'b1);
    access_after_reset(1'b1, 1'b1);
    reg_expect(16'h0034, 32'h0000_1357, "CARRIER_PHASE kept over a clk_reg reset");

    // A reset in each clk_dsp cycle of a write to LOAD_ACTIVE
    for (int delay = 0; delay < 90; delay++) begin
      access_under_reset(1'b1, 2000 + delay * int'(dsp_period));
    end
    for (int delay = 0; delay < 90; delay++) begin
      access_under_reset(1'b0, 2000 + delay * int'(dsp_period));
    end

    // Registers are kept over a clk_reg reset
    reg_wr(16'h0038, 32'h0000_2222);
    rst_reg_n = 1'b0;
    #30000;
    rst_reg_n = 1'b1;
    reg_expect(16'h0038, 32'h0000_2222, "CARRIER_LEVEL kept over a clk_reg reset");
  endtask

endmodule
