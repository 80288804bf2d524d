module mce_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carries
  // Written out so that synthesis keeps a logarithmic carry path; a plain
  // sum of several operands reaches the mapper as a ripple chain.
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] carries;

  always_comb begin
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      logic [WIDTH-1:0] next_generate;
      logic [WIDTH-1:0] next_propagate;

      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int k = span; k < WIDTH; k++) begin
        next_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k-span]);
        next_propagate[k] = group_propagate[k] & group_propagate[k-span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carries = {group_generate[WIDTH-2:0], carry_in};
  end

  assign sum = propagate_bits ^ carries;

endmodule
