module mce_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [2:0]       update_stage,
  input  logic             update_valid,
  input  logic [2:0][31:0] result,
  input  logic [7:0]       result_tag,
  output logic             pose_out_valid,
  output logic [191:0]     pose_out_data,
  output logic [7:0]       pose_out_tag
);

  // first half of the final subtraction
  logic [95:0] low_q;

  logic low_clk;

  mce_clock_gate u_low_gate (
    .clk(clk),
    .enable(update_stage[1]),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= {result[2], result[1], result[0]};
  end

  // output register, loaded by the second half
  logic         valid_q;
  logic [191:0] pose_q;
  logic [7:0]   tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= update_stage[2] && update_valid;
    end
  end

  logic pose_clk;

  mce_clock_gate u_pose_gate (
    .clk(clk),
    .enable(update_stage[2] && update_valid),
    .test_enable(test_enable),
    .gated_clk(pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    pose_q <= {result[2], result[1], result[0], low_q};
    tag_q <= result_tag;
  end

  assign pose_out_valid = valid_q;
  assign pose_out_data = pose_q;
  assign pose_out_tag = tag_q;

endmodule
