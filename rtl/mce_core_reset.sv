module mce_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic mem_stop,
  output logic core_rst_n
);

  logic first_stage;
  logic second_stage;
  logic core_stage;

  // synchronised in both directions
  // These flops have no reset, so that the core reset only ever changes right after
  // a clk edge and can't fall inside an SRAM setup or hold window.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    core_stage <= second_stage;
  end

  // memory stop one cycle ahead of the core reset
  assign mem_stop = test_mode ? !rst_n : !second_stage;
  assign core_rst_n = test_mode ? rst_n : core_stage;

endmodule
