// ----------------------------------------------------------------------------
// reset_path_bad.sv : reset synchronizer output in an unreset load enable
// ----------------------------------------------------------------------------
module reset_path_bad_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic meta_n_q;
  logic sync_n_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n_q <= 1'b0;
      sync_n_q <= 1'b0;
    end else begin
      meta_n_q <= 1'b1;
      sync_n_q <= meta_n_q;
    end
  end

  assign rst_out = !sync_n_q;

endmodule

module reset_path_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [7:0] data,
  output logic       busy,
  output logic [7:0] held
);

  logic       rst;
  logic       load;
  logic       busy_q;
  logic [7:0] held_q;

  reset_path_bad_sync u_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out  (rst)
  );

  assign load = start && !rst;

  // Cleared by the reset, so the reset may also reach its enable
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else if (load) begin
      busy_q <= 1'b1;
    end
  end

  // Not cleared, and loaded under an enable that the reset drives
  always_ff @(posedge clk) begin
    if (load) begin
      held_q <= data;
    end
  end

  assign busy = busy_q;
  assign held = held_q;

endmodule
