// ----------------------------------------------------------------------------
// reset_race_tb.sv : unknown reset sample at a load enable edge
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_race_tb;

  localparam real DSP_PERIOD = 0.8889;
  localparam real OAM_PERIOD = 6.4;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_TIME = 30.0;
  localparam real SYMBOL_NS  = 544 * DSP_PERIOD;

  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] SAMPLE_OFFSET = 16'h0010;
  localparam logic [15:0] SYMBOL_COUNT  = 16'h0014;

  logic        clk_dsp = 1'b0;
  logic        clk_afe = 1'b0;
  logic        clk_oam = 1'b0;
  logic        clk_reg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        rst_afe_n = 1'b1;
  logic        rst_oam_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [63:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic [31:0] fec_data;
  logic        fec_valid;
  logic        fec_last;
  logic [15:0] oam_data;
  logic        oam_valid;
  logic        oam_last;
  logic        oam_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dmtrx dut (.*);

  // ==========================================================================
  // Clocks and ADC traffic
  // ==========================================================================
  int afe_phase = 0;

  always #(DSP_PERIOD / 2) clk_dsp = !clk_dsp;

  always @(posedge clk_dsp) begin
    afe_phase <= (afe_phase + 1) % 8;
    if (afe_phase == 7) begin
      clk_afe <= 1'b1;
    end else if (afe_phase == 3) begin
      clk_afe <= 1'b0;
    end
  end

  always #(OAM_PERIOD / 2) clk_oam = !clk_oam;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  always @(posedge clk_afe) begin
    adc_valid <= 1'b1;
    adc_data  <= {8{8'h40}};
  end

  // ==========================================================================
  // Checking
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Load enables of the registers that rst_reg_link and rst_gearbox keep,
  // as sampled at each clk_dsp edge of the race window
  logic watching = 1'b0;

  always @(posedge dut.dsp_clk) begin
    if (watching) begin
      if (!known(dut.u_regport.access_start)) begin
        fail("reg_port access_start (enable of access_write_q, access_addr_q, access_wdata_q) unknown");
      end
      if (!known(dut.u_regport.bank_wait_q && dut.u_regport.access_ack)) begin
        fail("reg_port enable of result_q unknown");
      end
      if (!known(dut.u_gearbox.symbol_start)) begin
        fail("gearbox symbol_start (enable of symbol_q, next_symbol_q) unknown");
      end
      if (!known(dut.u_gearbox.symbol_count_write)) begin
        fail("gearbox symbol_count_write (enable of next_symbol_q) unknown");
      end
      if (!known(dut.u_gearbox.load)) begin
        fail("gearbox load (enable of word_q) unknown");
      end
    end
  end

  // No register write may come out of the race
  logic writes_banned = 1'b0;

  always @(posedge dut.dsp_clk) begin
    if (writes_banned && dut.offset_write !== 1'b0) begin
      fail("SAMPLE_OFFSET written after the race");
    end
    if (writes_banned && dut.symbol_count_write !== 1'b0) begin
      fail("SYMBOL_COUNT written after the race");
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  // The hub shares rst_reg_n, so it drops reg_req when hub_reset is set
  logic        hub_reset = 1'b0;
  logic [31:0] read_data;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    wait (reg_ack === 1'b1 || hub_reset);
    read_data = reg_rdata;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    access(1'b0, address, 32'h0);
    if (read_data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, read_data, expected));
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  // Resets fall after time 0, so that the synchronizers see an edge. The
  // first access waits for the initialization sweep.
  task automatic bring_up();
    #1;
    rst_dsp_n = 1'b0;
    rst_afe_n = 1'b0;
    rst_oam_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_TIME);
    rst_dsp_n = 1'b1;
    rst_afe_n = 1'b1;
    rst_oam_n = 1'b1;
    rst_reg_n = 1'b1;
    read_data = '0;
    while (read_data[0] !== 1'b1) begin
      access(1'b0, STATUS, 32'h0);
    end
  endtask

  // ==========================================================================
  // Races
  // ==========================================================================
  // The reset's sample at the chosen clk_dsp edge is unknown from the
  // negative edge before it to the one after it, and the reset is then
  // asserted for a few cycles. The forces stay in initial blocks, because
  // Icarus refuses a force from a task on a net that a port drives.
  logic        register_race = 1'b0;
  logic        gearbox_race  = 1'b0;
  logic        race_done     = 1'b0;
  logic [15:0] old_number;
  logic [15:0] next_number;
  realtime     reset_time;

  initial begin
    wait (register_race);
    do @(negedge dut.dsp_clk);
    while (!(dut.u_regport.access_start === 1'b1 && dut.u_regport.hold_addr_q === STATUS
             && dut.u_regport.hold_write_q === 1'b0));
    $display("race at the clk_dsp edge of %0.3f ns, read of STATUS starting", $realtime + DSP_PERIOD / 2);
    rst_reg_n = 1'b0;
    hub_reset = 1'b1;
    force dut.rst_reg_link = 1'bx;
    watching      = 1'b1;
    writes_banned = 1'b1;
    @(negedge dut.dsp_clk);
    force dut.rst_reg_link = 1'b1;
    repeat (4) @(negedge dut.dsp_clk);
    release dut.rst_reg_link;
    repeat (4) @(negedge dut.dsp_clk);
    watching  = 1'b0;
    race_done = 1'b1;
  end

  initial begin
    wait (gearbox_race);
    do @(negedge dut.dsp_clk);
    while (!(dut.u_gearbox.symbol_start === 1'b1 && dut.u_gearbox.next_symbol_q === 16'h8000));
    $display("race at the clk_dsp edge of %0.3f ns, symbol %h starting", $realtime + DSP_PERIOD / 2,
             dut.u_gearbox.next_symbol_q);
    old_number  = dut.u_gearbox.symbol_q;
    next_number = dut.u_gearbox.next_symbol_q;
    rst_afe_n   = 1'b0;
    reset_time  = $realtime;
    force dut.rst_gearbox = 1'bx;
    watching      = 1'b1;
    writes_banned = 1'b1;
    @(negedge dut.dsp_clk);
    force dut.rst_gearbox = 1'b1;
    repeat (4) @(negedge dut.dsp_clk);
    release dut.rst_gearbox;
    repeat (4) @(negedge dut.dsp_clk);
    watching  = 1'b0;
    race_done = 1'b1;
  end

  // ==========================================================================
  // Test: rst_reg_n at the start of a read after a write
  // ==========================================================================
  task automatic test_registers();
    logic [15:0] count_before;
    logic [15:0] count_after;
    realtime     before_time;
    int          symbols_allowed;

    access(1'b0, SYMBOL_COUNT, 32'h0);
    count_before = read_data[15:0];
    before_time  = $realtime;
    access(1'b1, SAMPLE_OFFSET, 32'd300);

    register_race = 1'b1;
    access(1'b0, STATUS, 32'h0);
    wait (race_done);
    #(RESET_TIME);
    rst_reg_n = 1'b1;
    hub_reset = 1'b0;

    // A SYMBOL_COUNT write would show from the next symbol on
    read_expect(SAMPLE_OFFSET, 32'd300, "SAMPLE_OFFSET");
    #(SYMBOL_NS);
    access(1'b0, SYMBOL_COUNT, 32'h0);
    count_after     = read_data[15:0];
    symbols_allowed = int'(($realtime - before_time) / SYMBOL_NS) + 1;
    if ($isunknown(read_data) || read_data[31:16] != 16'd0 || 16'(count_after - count_before) > symbols_allowed) begin
      fail($sformatf("SYMBOL_COUNT reads %h after the race, %h before it", read_data, count_before));
    end
    $display("SYMBOL_COUNT %0d before the race, %0d after it", count_before, count_after);
  endtask

  // ==========================================================================
  // Test: rst_afe_n at a symbol start
  // ==========================================================================
  // Every bit of the symbol number changes at the chosen edge (0x7FFF to
  // 0x8000). The count is read while rst_afe_n is still low, because the
  // restart after it starts a symbol at once.
  task automatic test_gearbox();
    logic [15:0] count_after;

    access(1'b1, SYMBOL_COUNT, 32'h7FFF);
    gearbox_race = 1'b1;
    wait (race_done);

    access(1'b0, SYMBOL_COUNT, 32'h0);
    count_after = read_data[15:0];
    if ($isunknown(read_data) || read_data[31:16] != 16'd0
        || (count_after !== old_number && count_after !== next_number)) begin
      fail($sformatf("SYMBOL_COUNT reads %h, expected %h or %h", read_data, old_number, next_number));
    end
    if ($isunknown(dut.u_gearbox.next_symbol_q) || 16'(dut.u_gearbox.next_symbol_q - count_after) != 16'd1) begin
      fail($sformatf("next symbol number %h after symbol %h", dut.u_gearbox.next_symbol_q, count_after));
    end
    $display("SYMBOL_COUNT %h after the race (old %h, next %h)", count_after, old_number, next_number);

    if ($realtime - reset_time < RESET_TIME) begin
      #(RESET_TIME - ($realtime - reset_time));
    end
    rst_afe_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    bring_up();

    if (test_name == "registers") begin
      test_registers();
    end else if (test_name == "gearbox") begin
      test_gearbox();
    end else begin
      fail({"unknown test ", test_name});
    end
    #100;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
