// The kit's clock gate as a latch and an AND gate, the pattern that yosys
// (formalff -declockgate) turns into an enable of the gated registers, so
// that a proof sees in which cycles a register loads.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
