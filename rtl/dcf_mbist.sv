// Memory BIST and clear controller
module dcf_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_scan_en,

  // Control and status
  input  logic       bist_start,
  input  logic       clear_start,
  output logic       busy,
  output logic       bist_done,
  output logic       clear_done,

  // Broadcast to every lane
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       bist_wdata,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  // Elements 0 to 5 are the March C- steps up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0 and up r0. The clear runs element 0 alone.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    EXIT
  } stage_t;

  stage_t     stage;
  logic       running_bist;
  logic [2:0] element;
  logic       write_phase;

  function automatic logic has_read(input logic [2:0] index);
    return index != 3'd0;
  endfunction

  function automatic logic has_write(input logic [2:0] index);
    return index != 3'd5;
  endfunction

  function automatic logic descending(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic read_value(input logic [2:0] index);
    return index == 3'd2 || index == 3'd4;
  endfunction

  function automatic logic write_value(input logic [2:0] index);
    return index == 3'd1 || index == 3'd3;
  endfunction

  // Step to the next operation
  logic       last_address, last_element;
  logic [2:0] next_element;
  logic [8:0] next_addr;
  logic       next_write_phase;

  assign last_address = descending(element) ? bist_addr == 9'd0 : bist_addr == 9'd511;
  assign last_element = !running_bist || element == LAST_ELEMENT;

  always_comb begin
    next_element     = element;
    next_addr        = bist_addr;
    next_write_phase = 1'b1;
    if (!write_phase && has_write(element)) begin
      next_write_phase = 1'b1;
    end else if (last_address) begin
      next_element     = element + 3'd1;
      next_addr        = descending(element + 3'd1) ? 9'd511 : 9'd0;
      next_write_phase = !has_read(element + 3'd1);
    end else begin
      next_addr        = descending(element) ? bist_addr - 9'd1 : bist_addr + 9'd1;
      next_write_phase = !has_read(element);
    end
  end

  // Sequence the operations. The memory enables stay low for one cycle on each
  // side of every change of bist_en, as the macros require.
  logic finished, addr_clk;

  assign finished = write_phase == has_write(element) && last_address && last_element;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage        <= IDLE;
      running_bist <= 1'b0;
      element      <= 3'd0;
      write_phase  <= 1'b1;
      bist_done    <= 1'b0;
      clear_done   <= 1'b0;
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_wdata   <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (stage)
        IDLE: begin
          if (bist_start || clear_start) begin
            stage        <= ENTER;
            running_bist <= bist_start;
            bist_done    <= 1'b0;
            clear_done   <= 1'b0;
            bist_en      <= 1'b1;
            bist_clear   <= bist_start;
          end
        end
        ENTER: begin
          stage       <= RUN;
          element     <= 3'd0;
          write_phase <= 1'b1;
          bist_men    <= 1'b1;
          bist_wen    <= 1'b1;
          bist_ren    <= 1'b0;
          bist_wdata  <= 1'b0;
          bist_check  <= 1'b0;
        end
        RUN: begin
          if (finished) begin
            stage      <= LEAVE;
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            bist_check <= 1'b0;
          end else begin
            element     <= next_element;
            write_phase <= next_write_phase;
            bist_wen    <= next_write_phase;
            bist_ren    <= !next_write_phase;
            bist_check  <= !next_write_phase;
            bist_expect <= read_value(next_element);
            bist_wdata  <= write_value(next_element);
          end
        end
        LEAVE: begin
          stage   <= EXIT;
          bist_en <= 1'b0;
        end
        default: begin
          stage      <= IDLE;
          bist_done  <= running_bist;
          clear_done <= !running_bist;
        end
      endcase
    end
  end

  // Count the address
  dcf_clock_gate u_gate_addr (
    .clk         (clk),
    .enable      (rst || stage == ENTER || stage == RUN),
    .test_enable (test_scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (rst || stage == ENTER) bist_addr <= 9'd0;
    else if (!finished)        bist_addr <= next_addr;
  end

  assign busy = stage != IDLE;

endmodule
