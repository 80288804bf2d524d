module mce_pick #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] one,
  input  logic [WIDTH-1:0] zero,
  output logic [WIDTH-1:0] value
);

  assign value = select ? one : zero;

endmodule
