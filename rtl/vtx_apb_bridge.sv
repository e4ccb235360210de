// APB bridge

module vtx_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_error,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_READY
  } apb_state_t;

  apb_state_t apb_state;
  logic preset;
  logic prst_sync_n;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] answer_rdata;
  logic answer_error;

  // Synchronize the APB reset
  vtx_reset_sync u_prst_sync (
    .clk(pclk),
    .rst_n_in(prst_n),
    .test_mode(test_mode),
    .rst_n_out(prst_sync_n)
  );

  assign preset = !prst_sync_n;

  // Start on psel alone, so that an access caught in its access phase by the end of reset is still served
  logic apb_start;

  assign apb_start = !preset && apb_state == APB_IDLE && apb_psel && !acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_start) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= answer_error ? 32'd0 : answer_rdata;
            apb_pslverr <= answer_error;
            apb_state <= APB_READY;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Hold the access while the request is high
  always_ff @(posedge pclk) begin
    if (apb_start) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // Cross the handshake
  vtx_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  vtx_sync u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // Register the interrupt in pclk
  logic irq_sync;

  vtx_sync u_irq_sync (
    .clk(pclk),
    .data_in(core_irq),
    .data_out(irq_sync)
  );

  always_ff @(posedge pclk) begin
    if (preset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Follow prst_n in clk as well. At power-up the core can leave reset while the request is still
  // unknown, because prst_n takes longer to clear it, so the core takes no request until the APB
  // side has been through its own reset.
  logic apb_side_live;

  vtx_reset_sync u_core_prst_sync (
    .clk(clk),
    .rst_n_in(prst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_side_live)
  );

  // The core side handshake flops are not reset by rst. A low request clears them, and a request
  // that meets rst is answered with an error, so no access is cut off between the two synchronizers.
  logic busy;
  logic withdrawn;
  logic accept;
  logic issue;
  logic reject;
  logic finish;
  logic answer;
  logic still_busy;

  assign accept = request_sync && !acknowledge && !busy && apb_side_live;
  assign issue = accept && !rst;
  assign reject = accept && rst;
  assign finish = busy && (cmd_done || rst);
  assign answer = reject || (finish && !withdrawn && request_sync);
  assign still_busy = busy && !cmd_done && !rst;

  always_ff @(posedge clk) begin
    cmd_valid <= issue;
    busy <= still_busy || issue;
    withdrawn <= still_busy && (withdrawn || !request_sync);
    acknowledge <= request_sync && (acknowledge || answer);
  end

  // Capture the access once it is seen, the APB side may reset while the core still works on it
  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_write <= hold_write;
      cmd_addr <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  // Hold the answer while the acknowledge is high. The read data of an
  // error answer is cleared on the APB side, which keeps the select off
  // this crossing register.
  logic core_answered;

  assign core_answered = busy && cmd_done;

  always_ff @(posedge clk) begin
    if (answer) begin
      answer_rdata <= cmd_rdata;
      answer_error <= core_answered ? cmd_error : 1'b1;
    end
  end

endmodule
