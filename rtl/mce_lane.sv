module mce_lane
  import mce_pkg::*;
  import mce_sched_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // schedule
  input  logic [RESIDUE_BITS-1:0]         residue,
  input  logic                            engine_empty,
  input  logic [AGES-1:0]                 set_by_age,
  input  logic                            active_set,

  // configuration write port
  input  logic                            cfg_we,
  input  logic                            cfg_set,
  input  logic [4:0]                      cfg_field,
  input  logic [31:0]                     cfg_data,

  // plate geometry of both sets
  input  logic [1:0][3:0][31:0]           plate_x0,
  input  logic [1:0][3:0][31:0]           plate_y0,
  input  logic [1:0][4:0]                 pitch,

  // pose broadcast
  input  logic [31:0]                     bcast_x,
  input  logic [31:0]                     bcast_y,
  input  logic [31:0]                     bcast_rz,

  // plate select, to the crossbar and the other lanes
  output logic                            lookup_on,
  output logic [1:0]                      lookup_plate,
  output logic [3:0]                      lookup_row,
  output logic [4:0]                      lookup_col,
  input  logic [3:0]                      peer_on,
  input  logic [3:0][1:0]                 peer_plate,
  output logic                            lane_off,
  output logic                            lane_third,

  // bank output registers
  input  logic [3:0][63:0]                bank_even,
  input  logic [3:0][63:0]                bank_odd,

  // solve partials to the reduction tree, in carry-save form
  output logic [2:0][SUM_WIDTH-1:0]       partial_sum,
  output logic [2:0][SUM_WIDTH-1:0]       partial_carry,
  output logic [2:0]                      partial_up
);

  localparam int T_SHIFT = ARM_SCALE - RZ_DROP;
  localparam int ROW_SHIFT = FRAC_BITS - ROW_FRAC;
  localparam int M = LANE_MULTIPLIERS;
  localparam int ROT_WIDTH = MAC_WIDTH - T_SHIFT;
  localparam int ROW_RESOLVE = DIFF_WIDTH + ROW_SHIFT;
  localparam int CORR_RESOLVE = CORR_WIDTH + FRAC_BITS + 1;

  if (PART_DROP + SUM_WIDTH > MAC_WIDTH || ROW_SHIFT < 2 || FRAC_BITS < 2 || OFFSET_WIDTH != MAC_WIDTH) begin : g_width_check
    $error("lane widths do not fit the carry-save readers");
  end

  // Frame position, kept by each lane in a counter of its own. The four
  // lanes decode the same stage enables and operand selects from the
  // residue; decoded from the scheduler's one counter, flat synthesis
  // merges them into single registers that serve lanes across the whole
  // strip. Each lane's counter is a loop of its own, so its registers and
  // their decode stay distinct and local. It equals the scheduler's residue
  // in every cycle: the scheduler holds the residue at zero in the cycle
  // after the engine becomes empty, which is when engine_empty is set.
  logic [RESIDUE_BITS-1:0] lane_count;
  logic                    free_wrap;
  logic [RESIDUE_BITS-1:0] free_residue;

  assign free_wrap = (lane_count == RESIDUE_BITS'(INTERVAL - 1));
  assign free_residue = free_wrap ? '0 : lane_count + 1'b1;

  // The scheduler's residue serves only this assertion.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((engine_empty ? '0 : lane_count) == residue)
        else $error("lane %0d frame position %0d differs from the scheduler's %0d", LANE, lane_count, residue);
    end
  end

  function automatic logic set_of(input int age, input logic wrap, input logic [AGES-1:0] sets);
    int index;
    index = wrap ? age - 1 : age;
    if (index < 0) begin
      index = 0;
    end
    return sets[index];
  endfunction

  function automatic logic signed [32:0] round_wide(input logic signed [32:0] value, input int shift);
    logic signed [32:0] half;
    logic signed [32:0] negative;
    if (shift == 0) begin
      return value;
    end
    half = 33'(1) <<< (shift - 1);
    negative = value[32] ? half - 33'(1) : half;
    return (value + negative) >>> shift;
  endfunction

  function automatic logic [M-1:0] one_hot(input int index);
    logic [M-1:0] bits;
    bits = '0;
    bits[index] = 1'b1;
    return bits;
  endfunction

  function automatic logic [M-1:0] load_source(input int code);
    return (code == 0) ? '0 : one_hot(code - 1);
  endfunction

  // controls of the next cycle
  // engine_empty and set_by_age come from the scheduler in the cycle that
  // accepts a pose. Both control words, for the free-running residue and
  // for the residue after a held cycle (always 1), are formed from this
  // lane's own registers, and the two scheduler signals only pick one at
  // the register inputs.
  localparam logic [RESIDUE_BITS-1:0] HELD_RESIDUE = RESIDUE_BITS'(1);

  typedef struct packed {
    logic [RESIDUE_BITS-1:0]     residue;
    logic [STAGES-1:0]           fire;
    logic [M-1:0][A_SOURCES-1:0] a_select;
    logic [M-1:0][B_SOURCES-1:0] b_select;
    logic [M-1:0][C_SOURCES-1:0] c_select;
    logic [M-1:0]                lk_source_x;
    logic [M-1:0]                lk_source_y;
    logic [M-1:0]                df2_top_source;
    logic [M-1:0]                df2_bottom_source;
    logic [M-1:0]                df2f_top_source;
    logic [M-1:0]                df2f_bottom_source;
    logic [M-1:0]                df2fw_top_source;
    logic [M-1:0]                df2fw_bottom_source;
    logic [M-1:0]                nc_source;
    logic [M-1:0]                nfc_source;
    logic [M-1:0]                nfw_source;
    logic [2:0][M-1:0]           part_source;
    logic [5:0][M-1:0]           part_final_source;
    logic                        resolve_group;
    logic                        tree_final;
  } control_t;

  typedef struct packed {
    logic         offsets;
    logic         update;
    logic         lookup;
    logic         plate;
    logic [M-1:0] mac;
  } sets_t;

  function automatic control_t control_at(input logic [RESIDUE_BITS-1:0] at);
    control_t control;

    control.residue = at;
    for (int s = 0; s < STAGES; s++) begin
      control.fire[s] = STAGE_FIRE[s][at];
    end
    for (int m = 0; m < M; m++) begin
      control.a_select[m] = MAC_A[m][at];
      control.b_select[m] = MAC_B[m][at];
      control.c_select[m] = MAC_C[m][at];
    end
    control.lk_source_x = one_hot(SRC_LK_0[at]);
    control.lk_source_y = one_hot(SRC_LK_1[at]);
    control.df2_top_source = one_hot(SRC_DF2C_0[at]);
    control.df2_bottom_source = one_hot(SRC_DF2C_1[at]);
    control.df2f_top_source = one_hot(SRC_DF2FC_0[at]);
    control.df2f_bottom_source = one_hot(SRC_DF2FC_1[at]);
    control.df2fw_top_source = one_hot(SRC_DF2FW_0[at]);
    control.df2fw_bottom_source = one_hot(SRC_DF2FW_1[at]);
    control.nc_source = one_hot(SRC_NC_0[at]);
    control.nfc_source = one_hot(SRC_NFC_0[at]);
    control.nfw_source = one_hot(SRC_NFW_0[at]);
    control.part_source[0] = load_source(LOAD_PART0[at]);
    control.part_source[1] = load_source(LOAD_PART1[at]);
    control.part_source[2] = load_source(LOAD_PART2[at]);
    control.part_final_source[0] = load_source(LOAD_PARTF0[at]);
    control.part_final_source[1] = load_source(LOAD_PARTF1[at]);
    control.part_final_source[2] = load_source(LOAD_PARTF2[at]);
    control.part_final_source[3] = load_source(LOAD_PARTF3[at]);
    control.part_final_source[4] = load_source(LOAD_PARTF4[at]);
    control.part_final_source[5] = load_source(LOAD_PARTF5[at]);
    control.resolve_group = STAGE_FIRE[ST_RF6B][at];
    control.tree_final = STAGE_FIRE[ST_TR6A][at] || STAGE_FIRE[ST_TR6B][at];
    return control;
  endfunction

  // A pose accepted in this cycle is broadcast from the input register in
  // the next, and its set is the active one.
  function automatic sets_t sets_at(input logic [RESIDUE_BITS-1:0] at, input logic wrap, input logic [AGES-1:0] sets,
                                    input logic active);
    sets_t by_stage;

    by_stage.update = set_of(STAGE_AGE[ST_BUPD][at], wrap, sets);
    by_stage.offsets = STAGE_FIRE[ST_BIN][at] ? active : by_stage.update;
    by_stage.lookup = set_of(STAGE_AGE[ST_LK][at], wrap, sets);
    by_stage.plate = set_of(STAGE_AGE[ST_PS][at], wrap, sets);
    for (int m = 0; m < M; m++) begin
      by_stage.mac[m] = set_of(MAC_AGE[m][at], wrap, sets);
    end
    return by_stage;
  endfunction

  control_t free_control;
  control_t held_control;
  control_t next_control;
  sets_t    free_sets;
  sets_t    held_sets;
  sets_t    next_sets;

  assign free_control = control_at(free_residue);
  assign held_control = control_at(HELD_RESIDUE);
  assign free_sets = sets_at(free_residue, free_wrap, set_by_age, active_set);
  assign held_sets = sets_at(HELD_RESIDUE, 1'b0, set_by_age, active_set);

  assign next_control = engine_empty ? held_control : free_control;

  assign next_sets = engine_empty ? held_sets : free_sets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else begin
      lane_count <= next_control.residue;
    end
  end

  // stage fire and set registers
  logic [STAGES-1:0] fire;
  logic              bcast_set;
  logic              lookup_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= '0;
      bcast_set <= 1'b0;
      lookup_set <= 1'b0;
    end else begin
      fire <= next_control.fire;
      bcast_set <= next_sets.update;
      lookup_set <= next_sets.lookup;
    end
  end

  // configuration write, registered at the lane's edge
  // The register block sends each lane its own strobe. The field enables
  // are decoded from these registers in the next cycle, so no write from
  // the west end reaches a clock gate's enable in one cycle.
  logic        write_strobe;
  logic        write_set;
  logic [4:0]  write_field;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= cfg_set;
    write_field <= cfg_field;
    write_data <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n && write_strobe) begin
      assert (write_set != active_set)
        else $error("lane %0d configuration written in the active set", LANE);
    end
  end

  // configuration registers, two sets
  logic [1:0][31:0]      cfg_ox;
  logic [1:0][31:0]      cfg_oy;
  logic [1:0][15:0]      cfg_ax;
  logic [1:0][15:0]      cfg_ay;
  logic [1:0][2:0][15:0] cfg_solve3;
  logic [1:0][5:0][15:0] cfg_solve6_c;
  logic [1:0][5:0][15:0] cfg_solve6_w;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic set_hit;

    assign set_hit = write_strobe && (write_set == 1'(s));

    mce_cfg_field #(.WIDTH(32)) u_ox (
      .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
      .write(set_hit && write_field == 5'd0), .data(write_data[31:0]), .value(cfg_ox[s])
    );

    mce_cfg_field #(.WIDTH(32)) u_oy (
      .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
      .write(set_hit && write_field == 5'd1), .data(write_data[31:0]), .value(cfg_oy[s])
    );

    mce_cfg_field #(.WIDTH(16)) u_ax (
      .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
      .write(set_hit && write_field == 5'd2), .data(write_data[15:0]), .value(cfg_ax[s])
    );

    mce_cfg_field #(.WIDTH(16)) u_ay (
      .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
      .write(set_hit && write_field == 5'd3), .data(write_data[15:0]), .value(cfg_ay[s])
    );

    for (genvar i = 0; i < 3; i++) begin : g_solve3
      mce_cfg_field #(.WIDTH(16)) u_coefficient (
        .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
        .write(set_hit && write_field == 5'(4 + i)), .data(write_data[15:0]), .value(cfg_solve3[s][i])
      );
    end

    for (genvar i = 0; i < 6; i++) begin : g_solve6
      mce_cfg_field #(.WIDTH(16)) u_coefficient_c (
        .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
        .write(set_hit && write_field == 5'(8 + i)), .data(write_data[15:0]), .value(cfg_solve6_c[s][i])
      );

      mce_cfg_field #(.WIDTH(16)) u_coefficient_w (
        .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
        .write(set_hit && write_field == 5'(16 + i)), .data(write_data[15:0]), .value(cfg_solve6_w[s][i])
      );
    end
  end

  // head offsets of the next broadcast, selected a cycle ahead
  logic [31:0] bcast_ox;
  logic [31:0] bcast_oy;
  logic [31:0] next_ox;
  logic [31:0] next_oy;

  assign {next_ox, next_oy} = next_sets.offsets ? {cfg_ox[1], cfg_oy[1]} : {cfg_ox[0], cfg_oy[0]};

  always_ff @(posedge clk) begin
    bcast_ox <= next_ox;
    bcast_oy <= next_oy;
  end

  always_ff @(posedge clk) begin
    if (rst_n && fire[ST_BUPD]) begin
      assert (bcast_ox == cfg_ox[bcast_set] && bcast_oy == cfg_oy[bcast_set])
        else $error("lane %0d head offsets changed before their broadcast", LANE);
    end
  end

  // broadcast: lane pose register, less 2^20 for the rotation term's bias
  localparam logic [OFFSET_WIDTH-1:0] POSE_BIAS = ~((OFFSET_WIDTH'(1) << (ROT_WIDTH - 1)) - OFFSET_WIDTH'(1));

  logic [1:0][OFFSET_WIDTH-1:0] pose_q;
  logic [1:0][OFFSET_WIDTH-1:0] next_q;
  logic signed [RZ_WIDTH-1:0]   pose_rz;
  logic signed [RZ_WIDTH-1:0]   next_rz;

  for (genvar axis = 0; axis < 2; axis++) begin : g_pose
    logic [OFFSET_WIDTH-1:0] position;
    logic [OFFSET_WIDTH-1:0] head;
    logic [OFFSET_WIDTH-1:0] save_sum;
    logic [OFFSET_WIDTH-1:0] save_carry;

    assign position = (axis == 0) ? OFFSET_WIDTH'(signed'(bcast_x)) : OFFSET_WIDTH'(signed'(bcast_y));
    assign head = (axis == 0) ? OFFSET_WIDTH'(signed'(bcast_ox)) : OFFSET_WIDTH'(signed'(bcast_oy));
    assign save_sum = position ^ head ^ POSE_BIAS;
    assign save_carry = ((position & head) | (position & POSE_BIAS) | (head & POSE_BIAS)) << 1;

    mce_adder #(
      .WIDTH(OFFSET_WIDTH)
    ) u_pose (
      .a(save_sum),
      .b(save_carry),
      .carry_in(1'b0),
      .sum(next_q[axis])
    );
  end

  always_comb begin
    logic signed [32:0] rz_rounded;

    rz_rounded = round_wide(33'(signed'(bcast_rz)), RZ_DROP);
    if (rz_rounded > 33'sd131071) begin
      next_rz = 18'sd131071;
    end else if (rz_rounded < -33'sd131072) begin
      next_rz = -18'sd131072;
    end else begin
      next_rz = rz_rounded[RZ_WIDTH-1:0];
    end
  end

  logic pose_clk;

  mce_clock_gate u_pose_gate (
    .clk(clk),
    .enable(fire[ST_BIN] || fire[ST_BUPD]),
    .test_enable(test_enable),
    .gated_clk(pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    pose_q <= next_q;
    pose_rz <= next_rz;
  end

  // multiplier operand select registers
  logic [M-1:0][A_SOURCES-1:0]    a_select;
  logic [M-1:0][B_SOURCES-1:0]    b_select;
  logic [M-1:0][C_SOURCES-1:0]    c_select;
  logic [M-1:0][15:0]             coefficient;
  logic [M-1:0][MAC_WIDTH-1:0]    product_sum;
  logic [M-1:0][MAC_WIDTH-1:0]    product_carry;
  logic [M-1:0][MAC_WIDTH-1:0]    mac_sum;
  logic [M-1:0][MAC_WIDTH-1:0]    mac_carry;

  // Operand selects only steer data, so they have no reset. A select bit
  // that is constant after reset would otherwise keep its flop, and flat
  // synthesis would share that flop among the lanes. Every select block is
  // kept, so that synthesis does not merge equal select flops of different
  // consumers into one flop with a long net.
  (* keep *)
  always_ff @(posedge clk) begin
    a_select <= next_control.a_select;
    b_select <= next_control.b_select;
    c_select <= next_control.c_select;
  end

  // coefficients of the next multiplies
  // Each set's value is formed for both residues and picked as the
  // controls are, then the set picks one.
  logic [1:0][COEFFICIENTS-1:0][15:0] coefficient_table;
  logic [1:0][M-1:0][15:0]            free_coefficient;
  logic [1:0][M-1:0][15:0]            held_coefficient;
  logic [1:0][M-1:0][15:0]            set_coefficient;
  logic [M-1:0][15:0]                 next_coefficient;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      coefficient_table[set][K_AX] = cfg_ax[set];
      coefficient_table[set][K_AY] = cfg_ay[set];
      for (int i = 0; i < 3; i++) begin
        coefficient_table[set][K_S3_0 + i] = cfg_solve3[set][i];
      end
      for (int i = 0; i < 6; i++) begin
        coefficient_table[set][K_SC_0 + i] = cfg_solve6_c[set][i];
        coefficient_table[set][K_SW_0 + i] = cfg_solve6_w[set][i];
      end
    end
  end

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int m = 0; m < M; m++) begin
        free_coefficient[set][m] = '0;
        held_coefficient[set][m] = '0;
        for (int k = 0; k < COEFFICIENTS; k++) begin
          if (MAC_K[m][free_residue][k]) free_coefficient[set][m] = free_coefficient[set][m] | coefficient_table[set][k];
          if (MAC_K[m][HELD_RESIDUE][k]) held_coefficient[set][m] = held_coefficient[set][m] | coefficient_table[set][k];
        end
      end
    end
  end

  assign set_coefficient = engine_empty ? held_coefficient : free_coefficient;

  for (genvar m = 0; m < M; m++) begin : g_coefficient
    assign next_coefficient[m] = next_sets.mac[m] ? set_coefficient[1][m] : set_coefficient[0][m];
  end

  always_ff @(posedge clk) begin
    coefficient <= next_coefficient;
  end

  // lookup point, as offsets from the four plates' node (0, 0)
  logic signed [3:0][OFFSET_WIDTH-1:0] offset_x;
  logic signed [3:0][OFFSET_WIDTH-1:0] offset_y;
  logic [M-1:0]                  lk_source_x;
  logic [M-1:0]                  lk_source_y;

  function automatic logic [MAC_WIDTH-1:0] pick_product(input logic [M-1:0] select, input logic [M-1:0][MAC_WIDTH-1:0] values);
    logic [MAC_WIDTH-1:0] result;
    result = '0;
    for (int m = 0; m < M; m++) begin
      if (select[m]) result = result | values[m];
    end
    return result;
  endfunction

  (* keep *)
  always_ff @(posedge clk) begin
    lk_source_x <= next_control.lk_source_x;
    lk_source_y <= next_control.lk_source_y;
  end

  // rotation term from the transform's pair
  // The addend carries the rounding bias and 2^34, so bits 34 to 14 of the
  // pair's value are the rounded term plus 2^20, never negative. The sum
  // and carry rows of this addend never carry out of bit 34 together
  // (tests/formal/rotation_wrap.sby), so their high fields and the low
  // carry add to that term exactly, zero-extended.
  logic [1:0][MAC_WIDTH-1:0] rotation_sum;
  logic [1:0][MAC_WIDTH-1:0] rotation_carry;
  logic [1:0]                rotation_low;

  assign rotation_sum[0] = pick_product(lk_source_x, product_sum);
  assign rotation_carry[0] = pick_product(lk_source_x, product_carry);
  assign rotation_sum[1] = pick_product(lk_source_y, product_sum);
  assign rotation_carry[1] = pick_product(lk_source_y, product_carry);

  for (genvar axis = 0; axis < 2; axis++) begin : g_rotation
    logic [T_SHIFT:0] low_total;

    mce_adder #(
      .WIDTH(T_SHIFT + 1)
    ) u_low (
      .a({1'b0, rotation_sum[axis][T_SHIFT-1:0]}),
      .b({1'b0, rotation_carry[axis][T_SHIFT-1:0]}),
      .carry_in(1'b0),
      .sum(low_total)
    );

    assign rotation_low[axis] = low_total[T_SHIFT];
  end

  // pose plus rotation less each plate's origin, four rows in carry-save form
  // The pose register holds the bias of 2^20, the negated origin takes its
  // +1 in the first free carry bit, and the pair's low carry the second.
  logic [3:0][OFFSET_WIDTH-1:0] next_offset_x;
  logic [3:0][OFFSET_WIDTH-1:0] next_offset_y;

  for (genvar p = 0; p < 4; p++) begin : g_offset
    logic [1:0][OFFSET_WIDTH-1:0] offset;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [OFFSET_WIDTH-1:0] origin;
      logic [OFFSET_WIDTH-1:0] high_sum;
      logic [OFFSET_WIDTH-1:0] high_carry;
      logic [OFFSET_WIDTH-1:0] first_sum;
      logic [OFFSET_WIDTH-1:0] first_carry;
      logic [OFFSET_WIDTH-1:0] save_sum;
      logic [OFFSET_WIDTH-1:0] save_carry;

      assign origin = (axis == 0) ? ~OFFSET_WIDTH'(signed'(plate_x0[lookup_set][p])) : ~OFFSET_WIDTH'(signed'(plate_y0[lookup_set][p]));
      assign high_sum = OFFSET_WIDTH'(rotation_sum[axis][MAC_WIDTH-1:T_SHIFT]);
      assign high_carry = OFFSET_WIDTH'(rotation_carry[axis][MAC_WIDTH-1:T_SHIFT]);
      assign first_sum = pose_q[axis] ^ origin ^ high_sum;
      assign first_carry = (((pose_q[axis] & origin) | (pose_q[axis] & high_sum) | (origin & high_sum)) << 1) | OFFSET_WIDTH'(1);
      assign save_sum = first_sum ^ first_carry ^ high_carry;
      assign save_carry = (((first_sum & first_carry) | (first_sum & high_carry) | (first_carry & high_carry)) << 1)
                          | OFFSET_WIDTH'(rotation_low[axis]);

      mce_adder #(
        .WIDTH(OFFSET_WIDTH)
      ) u_sum (
        .a(save_sum),
        .b(save_carry),
        .carry_in(1'b0),
        .sum(offset[axis])
      );
    end

    assign next_offset_x[p] = offset[0];
    assign next_offset_y[p] = offset[1];
  end

  logic lookup_clk;

  mce_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(fire[ST_LK]),
    .test_enable(test_enable),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    offset_x <= next_offset_x;
    offset_y <= next_offset_y;
  end

  // plate select
  logic                 select_on;
  logic [1:0]           select_plate;
  logic [3:0]           select_row;
  logic [4:0]           select_col;
  logic [FRAC_BITS-1:0] select_u;
  logic [FRAC_BITS-1:0] select_v;

  // plate select without a carry chain
  // rnd(d, s) is (d >>> s) plus a carry that bit s - 1 and the bits below it
  // decide, so the offset is only shifted, tested by masks and incremented
  // in its 11-bit field. The masks follow PITCH alone, so they are
  // configuration and have two cycles.
  localparam int X_FIELD = FRAC_BITS + 5;
  localparam int Y_FIELD = FRAC_BITS + 4;

  logic [1:0][4:0]              set_shift;
  logic [1:0][OFFSET_WIDTH-1:0] set_half;
  logic [1:0][OFFSET_WIDTH-1:0] set_below_half;
  logic [1:0][OFFSET_WIDTH-1:0] set_from_shift;
  logic [1:0][OFFSET_WIDTH-1:0] set_above_x;
  logic [1:0][OFFSET_WIDTH-1:0] set_above_y;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_shift[set] = (pitch[set] > 5'(FRAC_BITS)) ? pitch[set] - 5'(FRAC_BITS) : 5'd0;
      for (int b = 0; b < OFFSET_WIDTH; b++) begin
        set_half[set][b] = (b + 1 == int'(set_shift[set]));
        set_below_half[set][b] = (b + 1 < int'(set_shift[set]));
        set_from_shift[set][b] = (b >= int'(set_shift[set]));
        set_above_x[set][b] = (b >= int'(set_shift[set]) + X_FIELD);
        set_above_y[set][b] = (b >= int'(set_shift[set]) + Y_FIELD);
      end
    end
  end

  logic [4:0]              cell_shift;
  logic [OFFSET_WIDTH-1:0] half_bit;
  logic [OFFSET_WIDTH-1:0] below_half;
  logic [OFFSET_WIDTH-1:0] from_shift;
  logic [OFFSET_WIDTH-1:0] above_x;
  logic [OFFSET_WIDTH-1:0] above_y;

  // masks of the next plate select, taken a cycle ahead
  logic [4:0]              next_shift;
  logic [OFFSET_WIDTH-1:0] next_half;
  logic [OFFSET_WIDTH-1:0] next_below_half;
  logic [OFFSET_WIDTH-1:0] next_from_shift;
  logic [OFFSET_WIDTH-1:0] next_above_x;
  logic [OFFSET_WIDTH-1:0] next_above_y;

  assign {next_shift, next_half, next_below_half, next_from_shift, next_above_x, next_above_y} = next_sets.plate
    ? {set_shift[1], set_half[1], set_below_half[1], set_from_shift[1], set_above_x[1], set_above_y[1]}
    : {set_shift[0], set_half[0], set_below_half[0], set_from_shift[0], set_above_x[0], set_above_y[0]};

  always_ff @(posedge clk) begin
    cell_shift <= next_shift;
    half_bit <= next_half;
    below_half <= next_below_half;
    from_shift <= next_from_shift;
    above_x <= next_above_x;
    above_y <= next_above_y;
  end

  // rounded offset's field and whether the offset is within it
  function automatic logic [X_FIELD:0] round_split(input logic [OFFSET_WIDTH-1:0] offset, input int width,
                                              input logic [OFFSET_WIDTH-1:0] above);
    logic               round_up;
    logic [X_FIELD-1:0] high_part;
    logic [X_FIELD:0]   field_sum;
    logic               on_grid;
    logic               minus_one;

    round_up = |(offset & half_bit) && (!offset[OFFSET_WIDTH-1] || |(offset & below_half));
    high_part = X_FIELD'(offset >> cell_shift);
    if (width < X_FIELD) begin
      high_part[X_FIELD-1] = 1'b0;
    end
    field_sum = {1'b0, high_part} + (X_FIELD + 1)'(round_up);
    minus_one = &(offset | ~from_shift);
    on_grid = (((offset & above) == '0) && !field_sum[width]) || (minus_one && round_up);
    return {on_grid, field_sum[X_FIELD-1:0]};
  endfunction

  logic select_clk;

  mce_clock_gate u_select_gate (
    .clk(clk),
    .enable(fire[ST_PS]),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    logic               found;
    logic [1:0]         plate;
    logic [X_FIELD:0]   x_split;
    logic [X_FIELD:0]   y_split;
    logic [X_FIELD-1:0] x_field;
    logic [X_FIELD-1:0] y_field;

    found = 1'b0;
    plate = '0;
    x_field = '0;
    y_field = '0;
    for (int p = 3; p >= 0; p--) begin
      x_split = round_split(offset_x[p], X_FIELD, above_x);
      y_split = round_split(offset_y[p], Y_FIELD, above_y);
      if (x_split[X_FIELD] && y_split[X_FIELD] && y_split[Y_FIELD-1:FRAC_BITS] != 4'd15) begin
        found = 1'b1;
        plate = 2'(p);
        x_field = x_split[X_FIELD-1:0];
        y_field = y_split[X_FIELD-1:0];
      end
    end
    select_on <= found;
    select_plate <= plate;
    select_col <= x_field[FRAC_BITS+4:FRAC_BITS];
    select_row <= y_field[FRAC_BITS+3:FRAC_BITS];
    select_u <= x_field[FRAC_BITS-1:0];
    select_v <= y_field[FRAC_BITS-1:0];
  end

  assign lookup_on = select_on;
  assign lookup_plate = select_plate;
  assign lookup_row = select_row;
  assign lookup_col = select_col;

  // slot: the lowest two lanes on a plate are served, a third gets zero
  logic [1:0]           slot_a;
  logic [1:0]           plate_a;
  logic                 parity_a;
  logic [FRAC_BITS-1:0] u_a;
  logic [FRAC_BITS-1:0] v_a;
  logic [1:0]           slot_b;
  logic [1:0]           plate_b;
  logic                 parity_b;
  logic [FRAC_BITS-1:0] u_b;
  logic [FRAC_BITS-1:0] v_b;

  logic slot_a_clk;

  mce_clock_gate u_slot_a_gate (
    .clk(clk),
    .enable(fire[ST_A1]),
    .test_enable(test_enable),
    .gated_clk(slot_a_clk)
  );

  always_ff @(posedge slot_a_clk) begin
    int lower;

    lower = 0;
    for (int j = 0; j < LANE; j++) begin
      if (peer_on[j] && peer_plate[j] == select_plate) begin
        lower = lower + 1;
      end
    end
    if (!select_on) begin
      slot_a <= 2'd0;
    end else if (lower == 0) begin
      slot_a <= 2'd1;
    end else if (lower == 1) begin
      slot_a <= 2'd2;
    end else begin
      slot_a <= 2'd3;
    end
    plate_a <= select_plate;
    parity_a <= select_row[0];
    u_a <= select_u;
    v_a <= select_v;
  end

  assign lane_off = (slot_a == 2'd0);
  assign lane_third = (slot_a == 2'd3);

  logic slot_b_clk;

  mce_clock_gate u_slot_b_gate (
    .clk(clk),
    .enable(fire[ST_SCB]),
    .test_enable(test_enable),
    .gated_clk(slot_b_clk)
  );

  always_ff @(posedge slot_b_clk) begin
    slot_b <= slot_a;
    plate_b <= plate_a;
    parity_b <= parity_a;
    u_b <= u_a;
    v_b <= v_a;
  end

  // cell words from the plate's two banks
  logic [63:0]          cell_even;
  logic [63:0]          cell_odd;
  logic                 cell_zero;
  logic                 cell_parity;
  logic [FRAC_BITS-1:0] cell_u;
  logic [FRAC_BITS-1:0] cell_v;

  logic cell_clk;

  mce_clock_gate u_cell_gate (
    .clk(clk),
    .enable((fire[ST_X1] && slot_b == 2'd1) || (fire[ST_X2] && slot_b == 2'd2)),
    .test_enable(test_enable),
    .gated_clk(cell_clk)
  );

  logic side_clk;

  mce_clock_gate u_side_gate (
    .clk(clk),
    .enable(fire[ST_X2]),
    .test_enable(test_enable),
    .gated_clk(side_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_even <= bank_even[plate_b];
    cell_odd <= bank_odd[plate_b];
  end

  always_ff @(posedge side_clk) begin
    cell_zero <= (slot_b == 2'd0) || (slot_b == 2'd3);
    cell_parity <= parity_b;
    cell_u <= u_b;
    cell_v <= v_b;
  end

  // nodes of the cell, zero for a lane without a plate
  logic [63:0]        top_word;
  logic [63:0]        bottom_word;
  logic signed [15:0] c00;
  logic signed [15:0] c01;
  logic signed [15:0] c10;
  logic signed [15:0] c11;
  logic signed [15:0] w00;
  logic signed [15:0] w01;
  logic signed [15:0] w10;
  logic signed [15:0] w11;

  always_comb begin
    top_word = cell_parity ? cell_odd : cell_even;
    bottom_word = cell_parity ? cell_even : cell_odd;
    if (cell_zero) begin
      top_word = '0;
      bottom_word = '0;
    end
    c00 = top_word[15:0];
    w00 = top_word[31:16];
    c01 = top_word[47:32];
    w01 = top_word[63:48];
    c10 = bottom_word[15:0];
    w10 = bottom_word[31:16];
    c11 = bottom_word[47:32];
    w11 = bottom_word[63:48];
  end

  // node differences
  logic signed [16:0]   dif_top;
  logic signed [16:0]   dif_bottom;
  logic signed [15:0]   dif_c00;
  logic signed [15:0]   dif_c10;
  logic [FRAC_BITS-1:0] dif_u;
  logic [FRAC_BITS-1:0] dif_v;

  logic dif_clk;

  mce_clock_gate u_dif_gate (
    .clk(clk),
    .enable(fire[ST_D]),
    .test_enable(test_enable),
    .gated_clk(dif_clk)
  );

  always_ff @(posedge dif_clk) begin
    dif_top <= 17'(c01) - 17'(c00);
    dif_bottom <= 17'(c11) - 17'(c10);
    dif_c00 <= c00;
    dif_c10 <= c10;
    dif_u <= cell_u;
    dif_v <= cell_v;
  end

  // final pass differences, in-plane and vertical
  logic signed [16:0]   final_top;
  logic signed [16:0]   final_bottom;
  logic signed [15:0]   final_c00;
  logic signed [15:0]   final_c10;
  logic signed [16:0]   final_w_top;
  logic signed [16:0]   final_w_bottom;
  logic signed [15:0]   final_w00;
  logic signed [15:0]   final_w10;
  logic [FRAC_BITS-1:0] final_u;
  logic [FRAC_BITS-1:0] final_v;

  logic final_dif_clk;

  mce_clock_gate u_final_dif_gate (
    .clk(clk),
    .enable(fire[ST_DF]),
    .test_enable(test_enable),
    .gated_clk(final_dif_clk)
  );

  always_ff @(posedge final_dif_clk) begin
    final_top <= 17'(c01) - 17'(c00);
    final_bottom <= 17'(c11) - 17'(c10);
    final_c00 <= c00;
    final_c10 <= c10;
    final_w_top <= 17'(w01) - 17'(w00);
    final_w_bottom <= 17'(w11) - 17'(w10);
    final_w00 <= w00;
    final_w10 <= w10;
    final_u <= cell_u;
    final_v <= cell_v;
  end

  // row values and their difference
  logic signed [ROW_WIDTH-1:0]  row_base;
  logic signed [DIFF_WIDTH-1:0] row_step;
  logic [FRAC_BITS-1:0]         row_v;
  logic signed [ROW_WIDTH-1:0]  final_row_base;
  logic signed [DIFF_WIDTH-1:0] final_row_step;
  logic signed [ROW_WIDTH-1:0]  final_w_row_base;
  logic signed [DIFF_WIDTH-1:0] final_w_row_step;
  logic [M-1:0]                 df2_top_source;
  logic [M-1:0]                 df2_bottom_source;
  logic [M-1:0]                 df2f_top_source;
  logic [M-1:0]                 df2f_bottom_source;
  logic [M-1:0]                 df2fw_top_source;
  logic [M-1:0]                 df2fw_bottom_source;
  logic [M-1:0]                 nc_source;
  logic [M-1:0]                 nfc_source;
  logic [M-1:0]                 nfw_source;

  (* keep *)
  always_ff @(posedge clk) begin
    df2_top_source <= next_control.df2_top_source;
    df2_bottom_source <= next_control.df2_bottom_source;
    df2f_top_source <= next_control.df2f_top_source;
    df2f_bottom_source <= next_control.df2f_bottom_source;
    df2fw_top_source <= next_control.df2fw_top_source;
    df2fw_bottom_source <= next_control.df2fw_bottom_source;
    nc_source <= next_control.nc_source;
    nfc_source <= next_control.nfc_source;
    nfw_source <= next_control.nfw_source;
  end

  // row values resolved to their width and rounded by their sign
  logic [5:0][M-1:0]            row_source;
  logic [5:0][DIFF_WIDTH-1:0]   row_high;
  logic [5:0]                   row_up;

  assign row_source = {df2fw_bottom_source, df2fw_top_source, df2f_bottom_source, df2f_top_source,
                       df2_bottom_source, df2_top_source};

  for (genvar k = 0; k < 6; k++) begin : g_row_value
    logic [MAC_WIDTH-1:0]   pair_sum;
    logic [MAC_WIDTH-1:0]   pair_carry;
    logic [ROW_RESOLVE-1:0] value;

    assign pair_sum = pick_product(row_source[k], product_sum);
    assign pair_carry = pick_product(row_source[k], product_carry);

    mce_adder #(
      .WIDTH(ROW_RESOLVE)
    ) u_resolve (
      .a(pair_sum[ROW_RESOLVE-1:0]),
      .b(pair_carry[ROW_RESOLVE-1:0]),
      .carry_in(1'b0),
      .sum(value)
    );

    assign row_high[k] = value[ROW_RESOLVE-1:ROW_SHIFT];
    assign row_up[k] = value[ROW_SHIFT-1] && (!value[ROW_RESOLVE-1] || (|value[ROW_SHIFT-2:0]));
  end

  // row base and step of each chain
  // The step is (bottom + its carry) - (top + its carry), taken as bottom
  // plus the inverted top with the bottom carry in bit 0 and the top
  // carry's complement as carry in.
  logic [2:0][ROW_WIDTH-1:0]  chain_base;
  logic [2:0][DIFF_WIDTH-1:0] chain_step;

  for (genvar chain = 0; chain < 3; chain++) begin : g_chain
    logic [DIFF_WIDTH-1:0] top;
    logic [DIFF_WIDTH-1:0] bottom;
    logic [DIFF_WIDTH-1:0] save_sum;
    logic [DIFF_WIDTH-1:0] save_carry;

    assign top = row_high[2 * chain];
    assign bottom = row_high[2 * chain + 1];
    assign save_sum = bottom ^ ~top;
    assign save_carry = ((bottom & ~top) << 1) | DIFF_WIDTH'(row_up[2 * chain + 1]);

    mce_adder #(
      .WIDTH(ROW_WIDTH),
      .ADD_B(1'b0)
    ) u_base (
      .a(top[ROW_WIDTH-1:0]),
      .b('0),
      .carry_in(row_up[2 * chain]),
      .sum(chain_base[chain])
    );

    mce_adder #(
      .WIDTH(DIFF_WIDTH)
    ) u_step (
      .a(save_sum),
      .b(save_carry),
      .carry_in(!row_up[2 * chain]),
      .sum(chain_step[chain])
    );
  end

  logic row_clk;

  mce_clock_gate u_row_gate (
    .clk(clk),
    .enable(fire[ST_DF2C]),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  logic final_row_clk;

  mce_clock_gate u_final_row_gate (
    .clk(clk),
    .enable(fire[ST_DF2FC]),
    .test_enable(test_enable),
    .gated_clk(final_row_clk)
  );

  logic final_w_row_clk;

  mce_clock_gate u_final_w_row_gate (
    .clk(clk),
    .enable(fire[ST_DF2FW]),
    .test_enable(test_enable),
    .gated_clk(final_w_row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_base <= chain_base[0];
    row_step <= chain_step[0];
    row_v <= dif_v;
  end

  always_ff @(posedge final_row_clk) begin
    final_row_base <= chain_base[1];
    final_row_step <= chain_step[1];
  end

  always_ff @(posedge final_w_row_clk) begin
    final_w_row_base <= chain_base[2];
    final_w_row_step <= chain_step[2];
  end

  // narrowed corrections
  logic signed [CORR_WIDTH-1:0] correction;
  logic signed [CORR_WIDTH-1:0] final_correction;
  logic signed [CORR_WIDTH-1:0] final_w_correction;

  logic correction_clk;

  mce_clock_gate u_correction_gate (
    .clk(clk),
    .enable(fire[ST_NC]),
    .test_enable(test_enable),
    .gated_clk(correction_clk)
  );

  logic final_correction_clk;

  mce_clock_gate u_final_correction_gate (
    .clk(clk),
    .enable(fire[ST_NFC]),
    .test_enable(test_enable),
    .gated_clk(final_correction_clk)
  );

  logic final_w_correction_clk;

  mce_clock_gate u_final_w_correction_gate (
    .clk(clk),
    .enable(fire[ST_NFW]),
    .test_enable(test_enable),
    .gated_clk(final_w_correction_clk)
  );

  // corrections resolved, rounded by their sign and narrowed
  logic [2:0][M-1:0]            corr_source;
  logic [2:0][CORR_WIDTH-1:0]   corr_value;

  assign corr_source = {nfw_source, nfc_source, nc_source};

  for (genvar k = 0; k < 3; k++) begin : g_corr_value
    logic [MAC_WIDTH-1:0]    pair_sum;
    logic [MAC_WIDTH-1:0]    pair_carry;
    logic [CORR_RESOLVE-1:0] value;
    logic                    up;

    assign pair_sum = pick_product(corr_source[k], product_sum);
    assign pair_carry = pick_product(corr_source[k], product_carry);

    mce_adder #(
      .WIDTH(CORR_RESOLVE)
    ) u_resolve (
      .a(pair_sum[CORR_RESOLVE-1:0]),
      .b(pair_carry[CORR_RESOLVE-1:0]),
      .carry_in(1'b0),
      .sum(value)
    );

    assign up = value[FRAC_BITS-1] && (!value[CORR_RESOLVE-1] || (|value[FRAC_BITS-2:0]));

    mce_adder #(
      .WIDTH(CORR_WIDTH),
      .ADD_B(1'b0)
    ) u_round (
      .a(value[FRAC_BITS +: CORR_WIDTH]),
      .b('0),
      .carry_in(up),
      .sum(corr_value[k])
    );
  end

  always_ff @(posedge correction_clk) begin
    correction <= corr_value[0];
  end

  always_ff @(posedge final_correction_clk) begin
    final_correction <= corr_value[1];
  end

  always_ff @(posedge final_w_correction_clk) begin
    final_w_correction <= corr_value[2];
  end

  // multiply-add units
  logic [2:0][MAC_WIDTH-1:0] part_sum;
  logic [2:0][MAC_WIDTH-1:0] part_carry;
  logic [5:0][MAC_WIDTH-1:0] part_final_sum;
  logic [5:0][MAC_WIDTH-1:0] part_final_carry;

  for (genvar m = 0; m < M; m++) begin : g_mac
    logic signed [A_WIDTH-1:0]   a;
    logic signed [B_WIDTH-1:0]   b;
    logic signed [MAC_WIDTH-1:0] c;
    logic [MAC_WIDTH-1:0]        d;
    logic                        negative;

    always_comb begin
      a = '0;
      if (a_select[m][A_U]) a = a | A_WIDTH'(dif_u);
      if (a_select[m][A_V]) a = a | A_WIDTH'(row_v);
      if (a_select[m][A_UF]) a = a | A_WIDTH'(final_u);
      if (a_select[m][A_VF]) a = a | A_WIDTH'(final_v);
      if (a_select[m][A_CFG]) a = a | A_WIDTH'(signed'(coefficient[m]));
    end

    always_comb begin
      b = '0;
      if (b_select[m][B_RZ]) b = b | B_WIDTH'(pose_rz);
      if (b_select[m][B_DT]) b = b | B_WIDTH'(dif_top);
      if (b_select[m][B_DB]) b = b | B_WIDTH'(dif_bottom);
      if (b_select[m][B_DF]) b = b | B_WIDTH'(row_step);
      if (b_select[m][B_CORR]) b = b | B_WIDTH'(correction);
      if (b_select[m][B_FDT]) b = b | B_WIDTH'(final_top);
      if (b_select[m][B_FDB]) b = b | B_WIDTH'(final_bottom);
      if (b_select[m][B_FWDT]) b = b | B_WIDTH'(final_w_top);
      if (b_select[m][B_FWDB]) b = b | B_WIDTH'(final_w_bottom);
      if (b_select[m][B_FDF]) b = b | B_WIDTH'(final_row_step);
      if (b_select[m][B_FWDF]) b = b | B_WIDTH'(final_w_row_step);
      if (b_select[m][B_FCORR]) b = b | B_WIDTH'(final_correction);
      if (b_select[m][B_FWCORR]) b = b | B_WIDTH'(final_w_correction);
    end

    // rounding bias of a product rounded alone, by the operands' signs
    assign negative = a[A_WIDTH-1] ^ b[B_WIDTH-1];

    always_comb begin
      c = '0;
      if (c_select[m][C_C00]) c = c | (MAC_WIDTH'(dif_c00) <<< FRAC_BITS);
      if (c_select[m][C_C10]) c = c | (MAC_WIDTH'(dif_c10) <<< FRAC_BITS);
      if (c_select[m][C_ROW0]) c = c | (MAC_WIDTH'(row_base) <<< FRAC_BITS);
      if (c_select[m][C_BIAST]) c = c | (MAC_WIDTH'(1) <<< (MAC_WIDTH - 1)) | ((MAC_WIDTH'(1) <<< (T_SHIFT - 1)) - MAC_WIDTH'(negative));
      if (c_select[m][C_BIASS]) c = c | ((MAC_WIDTH'(1) <<< (PART_DROP - 1)) - MAC_WIDTH'(negative));
      if (c_select[m][C_FC00]) c = c | (MAC_WIDTH'(final_c00) <<< FRAC_BITS);
      if (c_select[m][C_FC10]) c = c | (MAC_WIDTH'(final_c10) <<< FRAC_BITS);
      if (c_select[m][C_FW00]) c = c | (MAC_WIDTH'(final_w00) <<< FRAC_BITS);
      if (c_select[m][C_FW10]) c = c | (MAC_WIDTH'(final_w10) <<< FRAC_BITS);
      if (c_select[m][C_FROW0]) c = c | (MAC_WIDTH'(final_row_base) <<< FRAC_BITS);
      if (c_select[m][C_FWROW0]) c = c | (MAC_WIDTH'(final_w_row_base) <<< FRAC_BITS);
      for (int i = 0; i < 6; i++) begin
        if (c_select[m][C_PARTF0 + i]) c = c | signed'(part_final_sum[i]);
      end
    end

    always_comb begin
      d = '0;
      for (int i = 0; i < 6; i++) begin
        if (c_select[m][C_PARTF0 + i]) d = d | part_final_carry[i];
      end
    end

    mce_mac #(
      .A_BITS(A_WIDTH),
      .B_BITS(B_WIDTH),
      .WIDTH(MAC_WIDTH)
    ) u_mac (
      .a(a),
      .b(b),
      .c(c),
      .d(d),
      .sum_row(mac_sum[m]),
      .carry_row(mac_carry[m])
    );

    always_ff @(posedge clk) begin
      product_sum[m] <= mac_sum[m];
      product_carry[m] <= mac_carry[m];
    end
  end

  // solve partial registers
  logic [2:0][M-1:0] part_source;
  logic [5:0][M-1:0] part_final_source;
  logic [2:0]        part_load;
  logic [5:0]        part_final_load;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_source <= '0;
      part_final_source <= '0;
    end else begin
      part_source <= next_control.part_source;
      part_final_source <= next_control.part_final_source;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      part_load[i] = |part_source[i];
    end
    for (int i = 0; i < 6; i++) begin
      part_final_load[i] = |part_final_source[i];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_part
    logic part_clk;

    mce_clock_gate u_part_gate (
      .clk(clk),
      .enable(part_load[i]),
      .test_enable(test_enable),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_sum[i] <= pick_product(part_source[i], mac_sum);
      part_carry[i] <= pick_product(part_source[i], mac_carry);
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_part_final
    logic part_clk;

    mce_clock_gate u_part_gate (
      .clk(clk),
      .enable(part_final_load[i]),
      .test_enable(test_enable),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_final_sum[i] <= pick_product(part_final_source[i], mac_sum);
      part_final_carry[i] <= pick_product(part_final_source[i], mac_carry);
    end
  end

  // final partials resolved and rounded by their sign, three rows at a time
  logic                      resolve_group;
  logic [2:0][SUM_WIDTH-1:0] final_part;
  logic [2:0]                final_up;

  (* keep *)
  always_ff @(posedge clk) begin
    resolve_group <= next_control.resolve_group;
  end

  logic resolve_clk;

  mce_clock_gate u_resolve_gate (
    .clk(clk),
    .enable(fire[ST_RF6A] || fire[ST_RF6B]),
    .test_enable(test_enable),
    .gated_clk(resolve_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_resolve
    logic [MAC_WIDTH-1:0] value;

    mce_adder #(
      .WIDTH(MAC_WIDTH)
    ) u_resolve (
      .a(resolve_group ? part_final_sum[3 + i] : part_final_sum[i]),
      .b(resolve_group ? part_final_carry[3 + i] : part_final_carry[i]),
      .carry_in(1'b0),
      .sum(value)
    );

    always_ff @(posedge resolve_clk) begin
      final_part[i] <= value[PART_DROP +: SUM_WIDTH];
      final_up[i] <= value[PART_DROP-1] && (!value[MAC_WIDTH-1] || (|value[PART_DROP-2:0]));
    end
  end

  // partials to the tree
  // A pass's partial is one product, rounded by the bias in its addend, so
  // the lane sends the pair's high fields and the carry out of their low
  // bits. The tree sums them modulo 2^SUM_WIDTH, which holds every sum.
  logic tree_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_final <= 1'b0;
    end else begin
      tree_final <= next_control.tree_final;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_partial
    logic [PART_DROP:0] low_total;

    mce_adder #(
      .WIDTH(PART_DROP + 1)
    ) u_low (
      .a({1'b0, part_sum[i][PART_DROP-1:0]}),
      .b({1'b0, part_carry[i][PART_DROP-1:0]}),
      .carry_in(1'b0),
      .sum(low_total)
    );

    assign partial_sum[i] = tree_final ? final_part[i] : part_sum[i][PART_DROP +: SUM_WIDTH];
    assign partial_carry[i] = tree_final ? '0 : part_carry[i][PART_DROP +: SUM_WIDTH];
    assign partial_up[i] = tree_final ? final_up[i] : low_total[PART_DROP];
  end

endmodule
