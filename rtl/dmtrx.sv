// ----------------------------------------------------------------------------
// dmtrx.sv : self-coherent DMT receive DSP, top level
// ----------------------------------------------------------------------------
module dmtrx #(
  parameter int TAPS = 33
) (
  input  logic        clk_dsp,
  input  logic        clk_afe,
  input  logic        clk_oam,
  input  logic        clk_reg,
  input  logic        scan_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_afe_n,
  input  logic        rst_oam_n,
  input  logic        rst_reg_n,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  output logic [31:0] fec_data,
  output logic        fec_valid,
  output logic        fec_last,
  output logic [15:0] oam_data,
  output logic        oam_valid,
  output logic        oam_last,
  input  logic        oam_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic dsp_clk;
  logic afe_clk;
  logic oam_clk;
  logic reg_clk;

  clock_mux u_clk_dsp_mux (
    .clk_func  (clk_dsp),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (dsp_clk)
  );

  clock_mux u_clk_afe_mux (
    .clk_func  (clk_afe),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (afe_clk)
  );

  clock_mux u_clk_oam_mux (
    .clk_func  (clk_oam),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (oam_clk)
  );

  clock_mux u_clk_reg_mux (
    .clk_func  (clk_reg),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each crossing is reset as a whole by the reset of either domain, and
  // each side releases through a synchronizer in its own clock.
  logic gearbox_rst_n;
  logic oam_link_rst_n;
  logic reg_link_rst_n;
  logic rst_dsp;
  logic rst_gearbox;
  logic rst_afe_link;
  logic rst_oam_link;
  logic rst_oam_far;
  logic rst_oam_dsp;
  logic rst_reg_link;
  logic rst_reg_far;

  assign gearbox_rst_n  = rst_dsp_n & rst_afe_n;
  assign oam_link_rst_n = rst_dsp_n & rst_oam_n;
  assign reg_link_rst_n = rst_dsp_n & rst_reg_n;

  reset_sync u_rst_dsp_sync (
    .clk      (dsp_clk),
    .rst_in_n (rst_dsp_n),
    .rst_out  (rst_dsp)
  );

  reset_sync u_rst_gearbox_sync (
    .clk      (dsp_clk),
    .rst_in_n (gearbox_rst_n),
    .rst_out  (rst_gearbox)
  );

  reset_sync u_rst_afe_sync (
    .clk      (afe_clk),
    .rst_in_n (gearbox_rst_n),
    .rst_out  (rst_afe_link)
  );

  reset_sync u_rst_oam_link_sync (
    .clk      (dsp_clk),
    .rst_in_n (oam_link_rst_n),
    .rst_out  (rst_oam_link)
  );

  reset_sync u_rst_oam_sync (
    .clk      (oam_clk),
    .rst_in_n (oam_link_rst_n),
    .rst_out  (rst_oam_far)
  );

  // The DSP reset in clk_oam alone: it holds oam_valid at 0 and clears the
  // report of accepted check words, which a reset of the link keeps
  reset_sync u_rst_oam_dsp_sync (
    .clk      (oam_clk),
    .rst_in_n (rst_dsp_n),
    .rst_out  (rst_oam_dsp)
  );

  reset_sync u_rst_reg_link_sync (
    .clk      (dsp_clk),
    .rst_in_n (reg_link_rst_n),
    .rst_out  (rst_reg_link)
  );

  reset_sync u_rst_reg_sync (
    .clk      (reg_clk),
    .rst_in_n (reg_link_rst_n),
    .rst_out  (rst_reg_far)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the layout flow, which rewires these outputs.
  assign scan_out = '0;

  // ==========================================================================
  // AFE capture and gearbox
  // ==========================================================================
  logic [63:0] afe_word;
  logic        afe_toggle;
  logic [9:0]  sample_offset;
  logic        offset_write;
  logic [15:0] symbol_count_value;
  logic        symbol_count_write;
  logic        restart;
  logic        gb_valid;
  logic [7:0]  gb_sample;
  logic        gb_guard;
  logic [15:0] gb_symbol;
  logic [15:0] symbol_count;
  logic        aligned;

  afe_capture u_afe (
    .clk        (afe_clk),
    .rst        (rst_afe_link),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .afe_word   (afe_word),
    .afe_toggle (afe_toggle)
  );

  gearbox u_gearbox (
    .clk                (dsp_clk),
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

  // ==========================================================================
  // KK front end
  // ==========================================================================
  logic [15:0]        carrier_phase;
  logic [13:0]        carrier_level;
  logic               kk_restart;
  logic               kk_valid;
  logic signed [13:0] kk_re;
  logic signed [13:0] kk_im;
  logic               kk_guard;
  logic [15:0]        kk_symbol;

  kk_frontend #(
    .TAPS (TAPS)
  ) u_kk (
    .clk           (dsp_clk),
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

  // ==========================================================================
  // FFT
  // ==========================================================================
  logic               fft_valid;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;
  logic [8:0]         fft_position;
  logic [15:0]        fft_symbol;

  fft512 u_fft (
    .clk          (dsp_clk),
    .rst          (rst_dsp),
    .scan_en      (scan_en),
    .restart      (kk_restart),
    .kk_valid     (kk_valid),
    .kk_re        (kk_re),
    .kk_im        (kk_im),
    .kk_guard     (kk_guard),
    .kk_symbol    (kk_symbol),
    .fft_valid    (fft_valid),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_position (fft_position),
    .fft_symbol   (fft_symbol)
  );

  // ==========================================================================
  // Tone processor and packer
  // ==========================================================================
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

  tone_processor u_tone (
    .clk              (dsp_clk),
    .rst              (rst_dsp),
    .scan_en          (scan_en),
    .fft_valid        (fft_valid),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .fft_position     (fft_position),
    .fft_symbol       (fft_symbol),
    .restart          (kk_restart),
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
    .clk            (dsp_clk),
    .rst            (rst_dsp),
    .restart        (kk_restart),
    .tone_valid     (tone_valid),
    .tone_bit_count (tone_bit_count),
    .tone_bits      (tone_bits),
    .tone_last      (tone_last),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_last       (fec_last)
  );

  // ==========================================================================
  // Loading engine and OAM link
  // ==========================================================================
  logic [15:0] gap_log2;
  logic [10:0] bit_target;
  logic [31:0] energy_budget;
  logic [15:0] swap_lead;
  logic [15:0] swap_margin;
  logic [3:0]  retry_limit;
  logic        engine_start;
  logic        swap_pending;
  logic        start_refused;
  logic        message_late;
  logic        message_abandoned;
  logic        link_aborted;
  logic        incr_req;
  logic [7:0]  incr_tone;
  logic        incr_ack;
  logic [15:0] incr_rdata;
  logic        link_valid;
  logic [15:0] link_data;
  logic        link_last;
  logic        link_ready;
  logic        link_empty;
  logic        link_up;
  logic        link_last_taken;

  loading_engine u_loader (
    .clk               (dsp_clk),
    .rst               (rst_dsp),
    .scan_en           (scan_en),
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

  oam_link u_oam (
    .clk_dsp      (dsp_clk),
    .rst_dsp      (rst_dsp),
    .rst_oam_link (rst_oam_link),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_last    (link_last),
    .link_ready   (link_ready),
    .link_empty   (link_empty),
    .link_up      (link_up),
    .last_taken   (link_last_taken),
    .clk_oam      (oam_clk),
    .rst_oam_far  (rst_oam_far),
    .rst_oam_dsp  (rst_oam_dsp),
    .oam_data     (oam_data),
    .oam_valid    (oam_valid),
    .oam_last     (oam_last),
    .oam_ready    (oam_ready)
  );

  // ==========================================================================
  // Register port and register bank
  // ==========================================================================
  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_idle;
  logic        irq_level;

  reg_port u_regport (
    .clk_reg      (reg_clk),
    .rst_reg_far  (rst_reg_far),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .clk_dsp      (dsp_clk),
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

  reg_bank u_regbank (
    .clk                (dsp_clk),
    .rst                (rst_dsp),
    .scan_en            (scan_en),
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
    .aligned            (aligned),
    .init_done          (init_done),
    .active_table       (active_table),
    .training           (training),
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

endmodule
