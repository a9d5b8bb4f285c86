// ----------------------------------------------------------------------------
// oam_link.sv : 8-word asynchronous FIFO from clk_dsp to clk_oam
// ----------------------------------------------------------------------------
module oam_link (
  input  logic        clk_dsp,
  input  logic        rst_dsp,
  input  logic        rst_oam_link,
  input  logic        link_valid,
  input  logic [15:0] link_data,
  input  logic        link_last,
  output logic        link_ready,
  output logic        link_empty,
  output logic        link_up,
  output logic        last_taken,

  input  logic        clk_oam,
  input  logic        rst_oam_far,
  input  logic        rst_oam_dsp,
  output logic [15:0] oam_data,
  output logic        oam_valid,
  output logic        oam_last,
  input  logic        oam_ready
);

  logic [135:0] entries;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_sync;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_sync;
  logic         write_up;
  logic         write_up_sync;
  logic         read_up;
  logic         read_up_sync;
  logic         last_toggle;
  logic         last_sync;
  logic         last_seen_q;

  oam_fifo_write u_write (
    .clk        (clk_dsp),
    .rst        (rst_oam_link),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_last  (link_last),
    .link_ready (link_ready),
    .link_empty (link_empty),
    .link_up    (link_up),
    .read_gray  (read_gray_sync),
    .far_up     (read_up_sync),
    .write_gray (write_gray),
    .near_up    (write_up),
    .entries    (entries)
  );

  // Into clk_oam
  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk      (clk_oam),
    .rst      (rst_oam_far),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  sync_2ff u_write_up_sync (
    .clk      (clk_oam),
    .rst      (rst_oam_far),
    .async_in (write_up),
    .sync_out (write_up_sync)
  );

  // Into clk_dsp
  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk      (clk_dsp),
    .rst      (rst_oam_link),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  sync_2ff u_read_up_sync (
    .clk      (clk_dsp),
    .rst      (rst_oam_link),
    .async_in (read_up),
    .sync_out (read_up_sync)
  );

  // Last words accepted at the port, into clk_dsp. Only the DSP reset clears
  // this crossing, so a check word that the framer took before or at the
  // edge that takes a reset of the link is still reported.
  sync_2ff u_last_sync (
    .clk      (clk_dsp),
    .rst      (rst_dsp),
    .async_in (last_toggle),
    .sync_out (last_sync)
  );

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      last_seen_q <= 1'b0;
    end else begin
      last_seen_q <= last_sync;
    end
  end

  assign last_taken = last_sync ^ last_seen_q;

  oam_fifo_read u_read (
    .clk        (clk_oam),
    .rst        (rst_oam_far),
    .rst_dsp    (rst_oam_dsp),
    .entries    (entries),
    .write_gray (write_gray_sync),
    .far_up     (write_up_sync),
    .read_gray  (read_gray),
    .near_up    (read_up),
    .last_toggle (last_toggle),
    .oam_data   (oam_data),
    .oam_valid  (oam_valid),
    .oam_last   (oam_last),
    .oam_ready  (oam_ready)
  );

endmodule
