// The kit's clock gate with its enable latch taken as a falling-edge flop.
// The equivalence proofs then match the enable like any register and check
// the function that drives it.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_ff @(negedge CLK) begin
    enable <= GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
