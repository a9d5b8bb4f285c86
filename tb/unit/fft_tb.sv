// ----------------------------------------------------------------------------
// fft_tb.sv : unit testbench of the FFT against model vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

module fft_tb;

  localparam int MAX_CYCLES  = 1 << 16;
  localparam int MAX_OUTPUTS = 1 << 16;

  logic clk;
  logic rst;
  logic restart;
  logic kk_valid;
  logic signed [13:0] kk_re;
  logic signed [13:0] kk_im;
  logic kk_guard;
  logic [15:0] kk_symbol;
  logic fft_valid;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;
  logic [8:0] fft_position;
  logic [15:0] fft_symbol;

  fft512 dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .restart      (restart),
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

  // Vectors: counts.hex holds the number of stimulus cycles and of
  // expected outputs. A stimulus word is {rst, restart, valid, prefix,
  // symbol[15:0], 16'b0, im[13:0], re[13:0]}, an expected word is
  // {cycle[31:0], 7'b0, position[8:0], symbol[15:0], im[15:0], re[15:0]}.
  logic [31:0] counts [2];
  logic [63:0] stimulus [MAX_CYCLES];
  logic [95:0] expected [MAX_OUTPUTS];
  string       directory;
  int          cycle_total;
  int          output_total;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/fft/vectors";
    end
    $readmemh({directory, "/counts.hex"}, counts);
    cycle_total = int'(counts[0]);
    output_total = int'(counts[1]);
    if (cycle_total < 1 || cycle_total > MAX_CYCLES || output_total < 1 || output_total > MAX_OUTPUTS) begin
      $display("BENCH FAIL no usable vectors in %s", directory);
      $fatal(1, "vectors");
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycle_total - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, output_total - 1);
  end

  // Clock, +clk_dsp_ps or the base 888.889 ps
  real period = 0.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("clk_dsp_ps=%f", period)) begin
      period = 888.889;
    end
    if (period <= 0.0) begin
      $display("BENCH FAIL clk_dsp period of %0.3f ps", period);
      $fatal(1, "period");
    end else begin
      forever #(period / 2000.0) clk = ~clk;
    end
  end

  // Stimulus of cycle n is on the inputs between edges n and n+1, and
  // outputs seen at an edge are those of the cycle that it ends.
  int cycle;
  int seen;
  int errors;

  task automatic apply(input int index);
    logic [63:0] word;
    word = (index < cycle_total) ? stimulus[index] : 64'd0;
    rst <= word[63];
    restart <= word[62];
    kk_valid <= word[61];
    kk_guard <= word[60];
    kk_symbol <= word[59:44];
    kk_im <= word[27:14];
    kk_re <= word[13:0];
  endtask

  initial begin
    cycle = 0;
    seen = 0;
    errors = 0;
    #0.1;
    apply(0);
  end

  always @(posedge clk) begin
    if (fft_valid) begin
      if (seen >= output_total) begin
        errors++;
        $display("BENCH FAIL cycle %0d: output beyond the expected %0d", cycle, output_total);
      end else begin
        logic [95:0] want;
        want = expected[seen];
        if (int'(want[95:64]) != cycle || fft_position != want[56:48] || fft_symbol != want[47:32] || fft_im != want[31:16] || fft_re != want[15:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("BENCH FAIL output %0d at cycle %0d: position %0d symbol %0d value %0d %0d, expected cycle %0d position %0d symbol %0d value %0d %0d",
                     seen, cycle, fft_position, fft_symbol, fft_re, fft_im,
                     want[95:64], want[56:48], want[47:32], $signed(want[15:0]), $signed(want[31:16]));
          end
        end
        seen++;
      end
    end

    if (cycle + 1 >= cycle_total) begin
      if (seen != output_total) begin
        errors++;
        $display("BENCH FAIL %0d outputs seen, %0d expected", seen, output_total);
      end
      $display("FIGURE cycles %0d", cycle_total);
      $display("checked %0d outputs, %0d errors", seen, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end

    cycle <= cycle + 1;
    apply(cycle + 1);
  end

  // A read and a write never meet on one macro word
  always @(posedge clk) begin
    if (dut.u_fft_dl256.read_enable && dut.u_fft_dl256.write_enable && dut.u_fft_dl256.read_address == dut.u_fft_dl256.write_address) begin
      errors++;
      $display("BENCH FAIL cycle %0d: u_fft_dl256 read and write on word %0d", cycle, dut.u_fft_dl256.read_address);
    end
    if (dut.u_fft_dl128.read_enable && dut.u_fft_dl128.write_enable && dut.u_fft_dl128.read_address == dut.u_fft_dl128.write_address) begin
      errors++;
      $display("BENCH FAIL cycle %0d: u_fft_dl128 read and write on word %0d", cycle, dut.u_fft_dl128.read_address);
    end
    if (dut.u_fft_dl64.read_enable && dut.u_fft_dl64.write_enable && dut.u_fft_dl64.read_address == dut.u_fft_dl64.write_address) begin
      errors++;
      $display("BENCH FAIL cycle %0d: u_fft_dl64 read and write on word %0d", cycle, dut.u_fft_dl64.read_address);
    end
  end

  // Watchdog
  initial begin
    wait (period > 0.0);
    #(period / 1000.0 * MAX_CYCLES + 1000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
