// ----------------------------------------------------------------------------
// reg_port.sv : four-phase register port and its clk_reg crossing
// ----------------------------------------------------------------------------
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_far,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        clk_dsp,
  input  logic        rst_reg_link,
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_idle,
  input  logic        irq_level
);

  // ==========================================================================
  // clk_reg side
  // ==========================================================================
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state_q;
  logic        request_toggle_q;
  logic        hold_write_q;
  logic [15:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        reg_up_q;
  logic        dsp_up_sync;
  logic        acknowledge_sync;
  logic        irq_sync;

  logic        dsp_up_q;
  logic        acknowledge_toggle_q;
  logic [31:0] result_q;
  logic        request_sync;
  logic        reg_up_sync;

  sync_2ff u_dsp_up_sync (
    .clk      (clk_reg),
    .rst      (rst_reg_far),
    .async_in (dsp_up_q),
    .sync_out (dsp_up_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (clk_reg),
    .rst      (rst_reg_far),
    .async_in (acknowledge_toggle_q),
    .sync_out (acknowledge_sync)
  );

  sync_2ff u_irq_sync (
    .clk      (clk_reg),
    .rst      (rst_reg_far),
    .async_in (irq_level),
    .sync_out (irq_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (rst_reg_far) begin
      port_state_q     <= PORT_IDLE;
      request_toggle_q <= 1'b0;
      reg_ack_q        <= 1'b0;
      reg_rdata_q      <= '0;
      reg_up_q         <= 1'b0;
    end else begin
      reg_up_q <= 1'b1;
      case (port_state_q)
        PORT_IDLE: begin
          if (reg_req && dsp_up_sync) begin
            request_toggle_q <= ~request_toggle_q;
            port_state_q     <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync == request_toggle_q) begin
            if (!hold_write_q) begin
              reg_rdata_q <= result_q;
            end
            reg_ack_q    <= 1'b1;
            port_state_q <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack_q    <= 1'b0;
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held request, stable while the toggle crosses
  always_ff @(posedge clk_reg) begin
    if (port_state_q == PORT_IDLE) begin
      hold_write_q <= reg_write;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_irq   = irq_sync;

  // ==========================================================================
  // clk_dsp side
  // ==========================================================================
  logic        bank_wait_q;
  logic        access_start;
  logic        access_req_q;
  logic        access_write_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;

  sync_2ff u_reg_up_sync (
    .clk      (clk_dsp),
    .rst      (rst_reg_link),
    .async_in (reg_up_q),
    .sync_out (reg_up_sync)
  );

  sync_2ff u_request_sync (
    .clk      (clk_dsp),
    .rst      (rst_reg_link),
    .async_in (request_toggle_q),
    .sync_out (request_sync)
  );

  // Only registers make access_start, never rst_reg_link itself: it asserts
  // asynchronously and would load some of the held request's flops and not
  // others. A request that starts at the edge that takes the reset loads
  // whole, and the reset then clears access_req_q.
  assign access_start = !bank_wait_q && reg_up_sync
                      && request_sync != acknowledge_toggle_q && access_idle;

  always_ff @(posedge clk_dsp) begin
    if (rst_reg_link) begin
      bank_wait_q          <= 1'b0;
      dsp_up_q             <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
      access_req_q         <= 1'b0;
    end else begin
      dsp_up_q     <= 1'b1;
      access_req_q <= 1'b0;
      if (!bank_wait_q) begin
        if (access_start) begin
          access_req_q <= 1'b1;
          bank_wait_q  <= 1'b1;
        end
      end else if (access_ack) begin
        acknowledge_toggle_q <= ~acknowledge_toggle_q;
        bank_wait_q          <= 1'b0;
      end
    end
  end

  // The held request is taken only while the synchronized toggle differs
  // from the local one, so it has been stable for two clk_dsp edges
  always_ff @(posedge clk_dsp) begin
    if (access_start) begin
      access_write_q <= hold_write_q;
      access_addr_q  <= hold_addr_q;
      access_wdata_q <= hold_wdata_q;
    end
    if (bank_wait_q && access_ack) begin
      result_q <= access_rdata;
    end
  end

  assign access_req   = access_req_q;
  assign access_write = access_write_q;
  assign access_addr  = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
