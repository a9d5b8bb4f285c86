// ----------------------------------------------------------------------------
// reg_bank.sv : control registers and memory window access
// ----------------------------------------------------------------------------
module reg_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_idle,
  output logic        irq_level,

  output logic [9:0]  sample_offset,
  output logic        offset_write,
  output logic [15:0] symbol_count_value,
  output logic        symbol_count_write,
  output logic [4:0]  mu_shift,
  output logic        lms_enable,
  output logic [3:0]  window_log2,
  output logic        snr_enable,
  output logic [15:0] training_symbols,
  output logic [15:0] carrier_phase,
  output logic [13:0] carrier_level,
  output logic [15:0] swap_lead,
  output logic [15:0] swap_margin,
  output logic [10:0] bit_target,
  output logic [31:0] energy_budget,
  output logic [15:0] gap_log2,
  output logic [3:0]  retry_limit,
  output logic        engine_start,

  input  logic [15:0] symbol_count,
  input  logic        aligned,
  input  logic        init_done,
  input  logic        active_table,
  input  logic        training,
  input  logic        snapshot_running,
  input  logic        swap_done,
  input  logic        snapshot_done,
  input  logic        snapshot_skipped,
  input  logic        engine_busy,
  input  logic        swap_pending,
  input  logic [15:0] swap_symbol,
  input  logic        start_refused,
  input  logic        message_late,
  input  logic        message_abandoned,
  input  logic        link_aborted,

  output logic        mem_req,
  output logic        mem_write,
  output logic [3:0]  mem_window,
  output logic [7:0]  mem_tone,
  output logic [63:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [63:0] mem_rdata,

  output logic        incr_req,
  output logic [7:0]  incr_tone,
  input  logic        incr_ack,
  input  logic [15:0] incr_rdata
);

  // ==========================================================================
  // Decode
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h444D_5452;

  localparam logic [3:0] WINDOW_LOAD_SHADOW    = 4'd5;
  localparam logic [3:0] WINDOW_SNR            = 4'd7;
  localparam logic [3:0] WINDOW_INCREMENT      = 4'd8;
  localparam logic [3:0] WINDOW_TAP            = 4'd9;
  localparam logic [3:0] WINDOW_ERROR_POWER    = 4'd10;
  localparam logic [3:0] WINDOW_DECISION_POWER = 4'd11;

  logic [13:0] word;
  logic [3:0]  window;
  logic        is_window;
  logic        is_read_only;
  logic        is_dropped;
  logic        window_access;
  logic        write_strobe;

  assign word         = access_addr[15:2];
  assign window       = access_addr[13:10];
  assign is_window    = (access_addr[15:14] == 2'b00) && (window >= 4'd4) && (window <= 4'd11);
  assign is_read_only = (window == WINDOW_SNR) || (window == WINDOW_INCREMENT)
                      || (window == WINDOW_ERROR_POWER) || (window == WINDOW_DECISION_POWER);

  // Writes that a memory would not take are completed here
  assign is_dropped    = access_write && (is_read_only || (window == WINDOW_LOAD_SHADOW && engine_busy));
  assign window_access = access_req && is_window && !is_dropped;
  assign write_strobe  = access_req && access_write && !is_window;

  // ==========================================================================
  // Configuration registers, clocked only by a write
  // ==========================================================================
  logic        config_clk;
  logic [5:0]  irq_enable_q;
  logic [9:0]  sample_offset_q;
  logic [15:0] symbol_count_value_q;
  logic [15:0] swap_lead_q;
  logic [15:0] swap_margin_q;
  logic [4:0]  mu_shift_q;
  logic        lms_enable_q;
  logic [3:0]  window_log2_q;
  logic        snr_enable_q;
  logic [10:0] bit_target_q;
  logic [31:0] energy_budget_q;
  logic [15:0] gap_log2_q;
  logic [15:0] carrier_phase_q;
  logic [13:0] carrier_level_q;
  logic [15:0] training_symbols_q;
  logic [3:0]  retry_limit_q;

  clock_gate u_config_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (write_strobe),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      irq_enable_q         <= '0;
      sample_offset_q      <= '0;
      symbol_count_value_q <= '0;
      swap_lead_q          <= 16'd64;
      swap_margin_q        <= 16'd64;
      mu_shift_q           <= 5'd12;
      lms_enable_q         <= 1'b1;
      window_log2_q        <= 4'd4;
      snr_enable_q         <= 1'b1;
      bit_target_q         <= 11'd1792;
      energy_budget_q      <= 32'hFFFF_FFFF;
      gap_log2_q           <= 16'h0300;
      carrier_phase_q      <= '0;
      carrier_level_q      <= '0;
      training_symbols_q   <= '0;
      retry_limit_q        <= 4'd3;
    end else if (write_strobe) begin
      case (word)
        14'h03: irq_enable_q <= access_wdata[5:0];
        14'h04: sample_offset_q <= (access_wdata[9:0] > 10'd543) ? 10'd543 : access_wdata[9:0];
        14'h05: symbol_count_value_q <= access_wdata[15:0];
        14'h06: swap_lead_q <= access_wdata[15:0];
        14'h07: swap_margin_q <= access_wdata[15:0];
        14'h08: begin
          mu_shift_q   <= access_wdata[4:0];
          lms_enable_q <= access_wdata[8];
        end
        14'h09: begin
          window_log2_q <= access_wdata[3:0];
          snr_enable_q  <= access_wdata[8];
        end
        14'h0A: bit_target_q <= (access_wdata[10:0] > 11'd1792) ? 11'd1792 : access_wdata[10:0];
        14'h0B: energy_budget_q <= access_wdata;
        14'h0C: gap_log2_q <= access_wdata[15:0];
        14'h0D: carrier_phase_q <= access_wdata[15:0];
        14'h0E: carrier_level_q <= access_wdata[13:0];
        14'h0F: training_symbols_q <= access_wdata[15:0];
        14'h13: retry_limit_q <= access_wdata[3:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Events, counts and access sequencing
  // ==========================================================================
  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_MEMORY,
    BANK_INCREMENT
  } bank_state_t;

  bank_state_t bank_state_q;
  logic [5:0]  irq_status_q;
  logic [5:0]  irq_events;
  logic [5:0]  irq_clear;
  logic [7:0]  late_count_q;
  logic [7:0]  refused_count_q;
  logic [7:0]  skipped_count_q;
  logic [7:0]  abort_count_q;
  logic [31:0] data_high_q;
  logic        irq_level_q;
  logic        access_ack_q;
  logic [31:0] access_rdata_q;
  logic        access_idle_q;
  logic        offset_write_q;
  logic        symbol_count_write_q;
  logic        engine_start_q;
  logic        mem_req_q;
  logic        mem_write_q;
  logic [3:0]  mem_window_q;
  logic [7:0]  mem_tone_q;
  logic [31:0] mem_wdata_q;
  logic        wide_q;
  logic        incr_req_q;
  logic [31:0] register_data;
  logic        register_access;
  logic        bank_idle_next;

  assign irq_events = {link_aborted, snapshot_done, message_abandoned, start_refused, message_late, swap_done};
  assign irq_clear  = (write_strobe && word == 14'h02) ? access_wdata[5:0] : 6'd0;

  assign register_access = access_req && !window_access;

  // Register reads
  always_comb begin
    case (word)
      14'h00: register_data = ID_VALUE;
      14'h01: register_data = {25'd0, snapshot_running, training, active_table, swap_pending,
                               engine_busy, aligned, init_done};
      14'h02: register_data = {26'd0, irq_status_q};
      14'h03: register_data = {26'd0, irq_enable_q};
      14'h04: register_data = {22'd0, sample_offset_q};
      14'h05: register_data = {16'd0, symbol_count};
      14'h06: register_data = {16'd0, swap_lead_q};
      14'h07: register_data = {16'd0, swap_margin_q};
      14'h08: register_data = {23'd0, lms_enable_q, 3'd0, mu_shift_q};
      14'h09: register_data = {23'd0, snr_enable_q, 4'd0, window_log2_q};
      14'h0A: register_data = {21'd0, bit_target_q};
      14'h0B: register_data = energy_budget_q;
      14'h0C: register_data = {16'd0, gap_log2_q};
      14'h0D: register_data = {16'd0, carrier_phase_q};
      14'h0E: register_data = {18'd0, carrier_level_q};
      14'h0F: register_data = {16'd0, training_symbols_q};
      14'h11: register_data = {abort_count_q, skipped_count_q, refused_count_q, late_count_q};
      14'h12: register_data = {16'd0, swap_symbol};
      14'h13: register_data = {28'd0, retry_limit_q};
      14'h14: register_data = data_high_q;
      default: register_data = '0;
    endcase
  end

  always_comb begin
    bank_idle_next = 1'b0;
    case (bank_state_q)
      BANK_IDLE:      bank_idle_next = !window_access;
      BANK_MEMORY:    bank_idle_next = mem_ack;
      default:        bank_idle_next = incr_ack;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state_q         <= BANK_IDLE;
      irq_status_q         <= '0;
      late_count_q         <= '0;
      refused_count_q      <= '0;
      skipped_count_q      <= '0;
      abort_count_q        <= '0;
      data_high_q          <= '0;
      irq_level_q          <= 1'b0;
      access_ack_q         <= 1'b0;
      access_idle_q        <= 1'b0;
      offset_write_q       <= 1'b0;
      symbol_count_write_q <= 1'b0;
      engine_start_q       <= 1'b0;
      mem_req_q            <= 1'b0;
      incr_req_q           <= 1'b0;
    end else begin
      // An event in the cycle of a clearing write leaves its bit set
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_level_q  <= |(irq_status_q & irq_enable_q);

      if (message_late && late_count_q != 8'hFF) begin
        late_count_q <= late_count_q + 8'd1;
      end
      if (start_refused && refused_count_q != 8'hFF) begin
        refused_count_q <= refused_count_q + 8'd1;
      end
      if (snapshot_skipped && skipped_count_q != 8'hFF) begin
        skipped_count_q <= skipped_count_q + 8'd1;
      end
      if (link_aborted && abort_count_q != 8'hFF) begin
        abort_count_q <= abort_count_q + 8'd1;
      end

      offset_write_q       <= write_strobe && word == 14'h04;
      symbol_count_write_q <= write_strobe && word == 14'h05;
      engine_start_q       <= write_strobe && word == 14'h10 && access_wdata[0];
      if (write_strobe && word == 14'h14) begin
        data_high_q <= access_wdata;
      end

      access_ack_q  <= 1'b0;
      mem_req_q     <= 1'b0;
      incr_req_q    <= 1'b0;
      access_idle_q <= init_done && bank_idle_next;
      case (bank_state_q)
        BANK_IDLE: begin
          if (register_access) begin
            access_ack_q <= 1'b1;
          end else if (window_access && window == WINDOW_INCREMENT) begin
            incr_req_q   <= 1'b1;
            bank_state_q <= BANK_INCREMENT;
          end else if (window_access) begin
            mem_req_q    <= 1'b1;
            bank_state_q <= BANK_MEMORY;
          end
        end
        BANK_MEMORY: begin
          if (mem_ack) begin
            access_ack_q <= 1'b1;
            if (wide_q) begin
              data_high_q <= mem_rdata[63:32];
            end
            bank_state_q <= BANK_IDLE;
          end
        end
        default: begin
          if (incr_ack) begin
            access_ack_q <= 1'b1;
            bank_state_q <= BANK_IDLE;
          end
        end
      endcase
    end
  end

  // Access data, qualified by the request and acknowledge pulses
  always_ff @(posedge clk) begin
    if (bank_state_q == BANK_IDLE && access_req) begin
      mem_write_q  <= access_write;
      mem_window_q <= window;
      mem_tone_q   <= access_addr[9:2];
      mem_wdata_q  <= access_wdata;
      wide_q       <= !access_write && window >= WINDOW_TAP;
    end

    if (bank_state_q == BANK_IDLE) begin
      access_rdata_q <= access_write ? 32'd0 : register_data;
    end else if (bank_state_q == BANK_MEMORY) begin
      access_rdata_q <= mem_write_q ? 32'd0 : mem_rdata[31:0];
    end else begin
      access_rdata_q <= {16'd0, incr_rdata};
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign access_ack   = access_ack_q;
  assign access_rdata = access_rdata_q;
  assign access_idle  = access_idle_q;
  assign irq_level    = irq_level_q;

  assign sample_offset      = sample_offset_q;
  assign offset_write       = offset_write_q;
  assign symbol_count_value = symbol_count_value_q;
  assign symbol_count_write = symbol_count_write_q;
  assign mu_shift           = mu_shift_q;
  assign lms_enable         = lms_enable_q;
  assign window_log2        = window_log2_q;
  assign snr_enable         = snr_enable_q;
  assign training_symbols   = training_symbols_q;
  assign carrier_phase      = carrier_phase_q;
  assign carrier_level      = carrier_level_q;
  assign swap_lead          = swap_lead_q;
  assign swap_margin        = swap_margin_q;
  assign bit_target         = bit_target_q;
  assign energy_budget      = energy_budget_q;
  assign gap_log2           = gap_log2_q;
  assign retry_limit        = retry_limit_q;
  assign engine_start       = engine_start_q;

  assign mem_req    = mem_req_q;
  assign mem_write  = mem_write_q;
  assign mem_window = mem_window_q;
  assign mem_tone   = mem_tone_q;
  assign mem_wdata  = {data_high_q, mem_wdata_q};
  assign incr_req   = incr_req_q;
  assign incr_tone  = mem_tone_q;

endmodule
