// ----------------------------------------------------------------------------
// oam_fifo_read.sv : clk_oam side of the OAM link FIFO
// ----------------------------------------------------------------------------
module oam_fifo_read (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_dsp,

  input  logic [135:0]  entries,
  input  logic [3:0]    write_gray,
  input  logic          far_up,
  output logic [3:0]    read_gray,
  output logic          near_up,
  output logic          last_toggle,

  output logic [15:0]   oam_data,
  output logic          oam_valid,
  output logic          oam_last,
  input  logic          oam_ready
);

  logic [3:0]  read_pointer_q;
  logic [3:0]  read_gray_q;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  load_pointer;
  logic        near_up_q;
  logic        taken;
  logic        load;
  logic [16:0] load_entry;
  logic [15:0] data_q;
  logic        valid_q;
  logic        last_q;
  logic        last_toggle_q;

  // Gray to binary
  assign write_pointer[3] = write_gray[3];
  assign write_pointer[2] = write_pointer[3] ^ write_gray[2];
  assign write_pointer[1] = write_pointer[2] ^ write_gray[1];
  assign write_pointer[0] = write_pointer[1] ^ write_gray[0];

  // The read pointer counts words accepted at the port. The output register
  // holds the entry at the read pointer, so the next one loads on a transfer.
  assign taken             = valid_q & oam_ready;
  assign read_pointer_next = read_pointer_q + {3'd0, taken};
  assign load_pointer      = read_pointer_next;
  assign load              = far_up & (~valid_q | taken) & (load_pointer != write_pointer);
  assign load_entry        = entries[17*load_pointer[2:0] +: 17];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
      near_up_q      <= 1'b0;
      valid_q        <= 1'b0;
      data_q         <= '0;
      last_q         <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
      near_up_q      <= 1'b1;
      if (load) begin
        valid_q <= 1'b1;
        data_q  <= load_entry[15:0];
        last_q  <= load_entry[16];
      end else if (taken) begin
        valid_q <= 1'b0;
      end
    end
  end

  // Last words accepted at the port. rst selects the reset of the port and
  // the FIFO, and a word taken at the edge that takes it is still counted
  // here, where only the DSP reset clears the toggle.
  always_ff @(posedge clk) begin
    if (rst_dsp) begin
      last_toggle_q <= 1'b0;
    end else if (taken && last_q) begin
      last_toggle_q <= ~last_toggle_q;
    end
  end

  // The DSP reset holds oam_valid at 0 from its assertion on, without waiting
  // for a clk_oam edge, so that no word passes the port once it has asserted.
  assign read_gray   = read_gray_q;
  assign near_up     = near_up_q;
  assign last_toggle = last_toggle_q;
  assign oam_data    = data_q;
  assign oam_valid   = valid_q & ~rst_dsp;
  assign oam_last    = last_q;

endmodule
