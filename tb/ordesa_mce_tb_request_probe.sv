// Compiled only with tests/unit/bench_cycles.sh, like the update probe. Bound into the register
// block, it reports the cycle in which a ring request reaches the core's first synchroniser stage,
// the cycle in which the block executes it, and the cycle in which ack rises. The block's signal
// names appear only in the bind below.
module ordesa_mce_tb_request_probe (
  input logic        clk,
  input logic        req,
  input logic        execute,
  input logic [1:0]  command,
  input logic [15:0] address,
  input logic        ack
);

  logic req_sampled = 1'b0;
  logic arrived = 1'b0;
  logic ack_before = 1'b0;

  initial begin
    $root.ordesa_mce_tb.request_probe_present();
  end

  always @(posedge clk) begin
    arrived <= req && !req_sampled;
    req_sampled <= req;
  end

  always @(negedge clk) begin
    if (arrived) begin
      $root.ordesa_mce_tb.request_arrived();
    end
    if (execute) begin
      $root.ordesa_mce_tb.request_executed(command, address);
    end
    if (ack && !ack_before) begin
      $root.ordesa_mce_tb.request_acknowledged();
    end
    ack_before = ack;
  end

endmodule

bind mce_regs ordesa_mce_tb_request_probe u_request_probe (
  .clk     (clk),
  .req     (req),
  .execute (executing),
  .command (request_cmd),
  .address (request_addr),
  .ack     (ack)
);
