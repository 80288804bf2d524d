// The kit's SRAM for the proofs, which needs only that the macro's read
// data is a function of the pins it takes: the address and enables with
// A_MEN high, and the data in a write. A 64-bit word folds in every write
// in place of the array, so that the proof keeps a few registers per bank.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        taken_write;
  logic        taken_read;
  logic [7:0]  taken_address;
  logic [63:0] taken_data;
  logic [63:0] content;

  assign taken_write = A_MEN && A_WEN;
  assign taken_read = A_MEN && A_REN;
  assign taken_address = A_MEN ? A_ADDR : 8'd0;
  assign taken_data = taken_write ? A_DIN : 64'd0;

  always_ff @(posedge A_CLK) begin
    if (taken_write) begin
      content <= {content[62:0], content[63]} ^ taken_data ^ {8{taken_address}};
    end
    if (taken_read) begin
      A_DOUT <= content ^ {8{taken_address}} ^ (taken_write ? taken_data : 64'd0);
    end
  end

endmodule
