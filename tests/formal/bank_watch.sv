module bank_watch (
  input logic        clk,
  input logic        pin_enable,
  input logic        pin_write,
  input logic        read_pending,
  input logic [63:0] rdata_q
);

  // a read at the pins, then the output register loaded by it
  logic read_taken;
  logic read_loaded;

  always_ff @(posedge clk) begin
    read_taken <= pin_enable && !pin_write;
    read_loaded <= read_pending && read_taken;
  end

  // output word in the cycle after a read loaded it
  (* keep *)
  logic [63:0] read_word;

  assign read_word = read_loaded ? rdata_q : '0;

endmodule

bind mce_bank bank_watch u_bank_watch (
  .clk(clk),
  .pin_enable(pin_enable),
  .pin_write(pin_write),
  .read_pending(read_pending),
  .rdata_q(rdata_q)
);
