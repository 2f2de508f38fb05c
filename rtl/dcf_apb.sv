// APB slave, bus side of the register crossing
module dcf_apb (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        test_scan_en,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [23:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the core registers
  input  logic        core_rst,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [23:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [2:0] {
    QUIET,
    WAIT_ACK_LOW,
    IDLE,
    BUSY,
    REFUSE
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic        ack_seen, core_in_reset;
  logic        start, finish_ok, finish_error;
  logic        hold_clk, data_clk;
  logic [31:0] read_data;

  dcf_sync u_sync_ack (
    .clk      (apb_clk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  dcf_sync u_sync_core_rst (
    .clk      (apb_clk),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  // Take an access in its access phase. An error for a core in reset waits
  // as long as the shortest crossing, so every access takes 4 to 8 cycles.
  assign start        = state == IDLE && psel && penable && !pready;
  assign finish_ok    = state == BUSY && ack_seen && !core_in_reset;
  assign finish_error = (state == BUSY || state == REFUSE) && core_in_reset && count >= 3'd2;

  // After a reset, wait until ack has stayed low for eight cycles. An access
  // that the reset cut short may still be completing in the core, and its
  // acknowledge must not be taken for a new access.
  always_ff @(posedge apb_clk or posedge apb_rst) begin
    if (apb_rst) begin
      state   <= QUIET;
      count   <= 3'd0;
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= finish_ok || finish_error;
      pslverr <= finish_error || (finish_ok && ack_error);
      count   <= (count == 3'd7) ? count : count + 3'd1;
      case (state)
        QUIET: begin
          if (ack_seen) count <= 3'd0;
          else if (count == 3'd7) state <= IDLE;
        end
        WAIT_ACK_LOW: if (!ack_seen) state <= IDLE;
        IDLE: begin
          count <= 3'd0;
          if (start) begin
            state <= core_in_reset ? REFUSE : BUSY;
            req   <= !core_in_reset;
          end
        end
        BUSY: begin
          if (finish_ok || finish_error) begin
            state <= WAIT_ACK_LOW;
            req   <= 1'b0;
          end
        end
        default: if (finish_error || !core_in_reset) state <= IDLE;
      endcase
    end
  end

  // Hold the request while req is high
  dcf_clock_gate u_gate_hold (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (test_scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_addr  <= paddr;
    req_write <= pwrite;
    req_wdata <= pwdata;
  end

  // Drive read data only with pready
  dcf_clock_gate u_gate_data (
    .clk         (apb_clk),
    .enable      (finish_ok),
    .test_enable (test_scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= ack_rdata;
  end

  assign prdata = (pready && !pslverr) ? read_data : 32'd0;

endmodule
