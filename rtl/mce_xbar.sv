module mce_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 mem_stop,

  // lookups of the four lanes
  input  logic                 slot1,
  input  logic                 slot2,
  input  logic                 lookup_valid,
  input  logic [3:0]           lookup_on,
  input  logic [3:0][1:0]      lookup_plate,
  input  logic [3:0][3:0]      lookup_row,
  input  logic [3:0][4:0]      lookup_col,

  // map access from the register block
  input  logic                 map_grant,
  input  logic                 map_we,
  input  logic [10:0]          map_addr,
  input  logic [63:0]          map_wdata,
  output logic                 map_rvalid,
  output logic [63:0]          map_rdata,

  // bank output registers, to every lane
  output logic [3:0][63:0]     bank_even,
  output logic [3:0][63:0]     bank_odd
);

  // map access, registered at the crossbar's edge
  // The register block holds these for the whole request, and the
  // scheduler grants a cycle after its own request register, so the
  // registered copies are settled at the grant. The write data is
  // registered by each plate, beside its two SRAMs.
  logic        map_write;
  logic [10:0] map_address;

  always_ff @(posedge clk) begin
    map_write <= map_we;
    map_address <= map_addr;
  end

  // map word placement: plate, row parity selects the bank
  logic [1:0] map_plate;
  logic       map_odd;
  logic [7:0] map_word;

  assign map_plate = map_address[10:9];
  assign map_odd = map_address[5];
  assign map_word = {map_address[8:6], map_address[4:0]};

  for (genvar p = 0; p < 4; p++) begin : g_plate
    logic [63:0] map_data;

    always_ff @(posedge clk) begin
      map_data <= map_wdata;
    end

    // lanes served in this slot: the lowest lane on the plate, then the next
    logic       found;
    logic [1:0] lane;

    always_comb begin
      int seen;

      seen = 0;
      found = 1'b0;
      lane = 2'd0;
      for (int h = 0; h < 4; h++) begin
        if (lookup_on[h] && lookup_plate[h] == 2'(p)) begin
          if ((slot1 && seen == 0) || (slot2 && seen == 1)) begin
            found = 1'b1;
            lane = 2'(h);
          end
          seen = seen + 1;
        end
      end
    end

    // cell row r is in one bank and row r + 1 in the other
    logic [3:0] row;
    logic [4:0] col;
    logic [7:0] even_word;
    logic [7:0] odd_word;

    assign row = lookup_row[lane];
    assign col = lookup_col[lane];
    assign even_word = {3'((row + 4'd1) >> 1), col};
    assign odd_word = {row[3:1], col};

    logic map_even_hit;
    logic map_odd_hit;
    logic lookup_access;

    assign map_even_hit = map_grant && map_plate == 2'(p) && !map_odd;
    assign map_odd_hit = map_grant && map_plate == 2'(p) && map_odd;
    assign lookup_access = (slot1 || slot2) && lookup_valid && found;

    mce_bank u_bank_even (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .mem_stop(mem_stop),
      .load(slot1 || slot2 || map_grant),
      .access(map_grant ? map_even_hit : lookup_access),
      .write(map_grant && map_write),
      .address(map_grant ? map_word : even_word),
      .write_data(map_data),
      .rdata_q(bank_even[p])
    );

    mce_bank u_bank_odd (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .mem_stop(mem_stop),
      .load(slot1 || slot2 || map_grant),
      .access(map_grant ? map_odd_hit : lookup_access),
      .write(map_grant && map_write),
      .address(map_grant ? map_word : odd_word),
      .write_data(map_data),
      .rdata_q(bank_odd[p])
    );
  end

  // map read data, three cycles after the grant
  logic [2:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], map_grant && !map_write};
    end
  end

  assign map_rvalid = read_delay[2];
  assign map_rdata = map_odd ? bank_odd[map_plate] : bank_even[map_plate];

endmodule
