// Rate controller: no report meets a budget load of its own half, given the encoder's up-link timing

module rate_loads_check
  import vtx_pkg::*;
(
  input logic clk,
  input frame_cfg_t [3:0][1:0] cfg_bank,
  input logic [3:0] up_valid,
  input uplink_t up_0,
  input uplink_t up_1,
  input uplink_t up_2,
  input uplink_t up_3,
  input win_req_t budget_req
);

  // Reset in the first cycle only
  logic rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
  end

  uplink_t up [4];
  logic [3:0] dn_valid;
  downlink_t dn [4];
  win_rsp_t budget_rsp;

  assign up[0] = up_0;
  assign up[1] = up_1;
  assign up[2] = up_2;
  assign up[3] = up_3;

  vtx_rate_ctrl #(
    .NUM_ENCODERS(4)
  ) u_rate (
    .clk(clk),
    .rst(rst),
    .cfg_bank(cfg_bank),
    .up_valid(up_valid),
    .up(up),
    .dn_valid(dn_valid),
    .dn(dn),
    .budget_req(budget_req),
    .budget_rsp(budget_rsp)
  );

  // Time the up-link messages of encoder 0 by half, as they leave the encoder
  logic start;
  logic size;
  logic group_zero;

  assign start = up_valid[0] && (up_0.kind == UP_SLICE);
  assign size = up_valid[0] && (up_0.kind == UP_SIZE);
  assign group_zero = up_0.value[7];

  logic [3:0] since_start;
  logic [1:0] slice_waiting;
  logic [3:0] since_half [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= 4'd15;
      slice_waiting <= 2'b00;
      since_half[0] <= 4'd15;
      since_half[1] <= 4'd15;
    end else begin
      since_start <= start ? 4'd1 : (since_start == 4'd15 ? 4'd15 : since_start + 4'd1);
      for (int h = 0; h < 2; h++) begin
        if (start && up_0.half == 1'(h)) begin
          since_half[h] <= 4'd1;
          slice_waiting[h] <= 1'b1;
        end else begin
          since_half[h] <= (since_half[h] == 4'd15) ? 4'd15 : since_half[h] + 4'd1;
          if (size && up_0.half == 1'(h) && group_zero) begin
            slice_waiting[h] <= 1'b0;
          end
        end
      end
    end
  end

  // Slice starts at least four cycles apart. After a start of a half, the reports of its old
  // slice end within two cycles, and group 0 of the new slice comes no earlier than four.
  always_comb begin
    if (!rst) begin
      assume (!start || since_start >= 4'd4);
      if (size && slice_waiting[up_0.half]) begin
        assume (since_half[up_0.half] <= 4'd2 ? !group_zero : (group_zero && since_half[up_0.half] >= 4'd4));
      end
    end
  end

  // A report never meets a budget load of its own half
  logic report;
  logic half;
  logic [1:0] load;

  assign report = u_rate.g_encoder[0].report;
  assign half = u_rate.g_encoder[0].half;
  assign load = u_rate.load[1:0];

  always_comb begin
    if (!rst) begin
      assert (!(report && load[half]));
    end
  end

  always_comb begin
    if (!rst) begin
      cover (load[0]);
      cover (load[1]);
    end
  end

endmodule
