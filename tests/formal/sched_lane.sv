module sched_lane
  import mce_pkg::*;
  import mce_sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    mem_stop,
  input  logic                    test_enable,

  input  logic                    pose_in_valid,
  output logic                    pose_in_ready,
  output logic                    accept,
  input  logic                    active_set,
  output logic                    idle_busy,
  output logic [RESIDUE_BITS-1:0] residue,
  output logic [3:0]              lane_empty,
  output logic [3:0][AGES-1:0]    lane_sets,
  output logic [AGES-1:0]         valid_by_age,
  output logic                    slot1,
  output logic                    slot2,
  output logic                    lookup_valid,
  output logic                    bcast_input,
  output logic                    store_write,
  output logic [2:0]              store_slot,
  output logic [2:0]              update_stage,
  output logic                    update_valid,
  output logic                    update_set,
  output logic [2:0]              shift_stage,
  output logic                    shift_set,
  output logic [2:0]              shift_slot,
  output logic [2:0]              update_slot,
  output logic                    tree_sum,
  input  logic [3:0]              peer_off,
  input  logic [3:0]              peer_third,
  output logic                    off_plate_event,
  output logic                    third_head_event,
  input  logic                    map_req,
  output logic                    map_grant,

  input  logic                    cfg_we,
  input  logic                    cfg_set,
  input  logic [4:0]              cfg_field,
  input  logic [31:0]             cfg_data,
  input  logic [1:0][3:0][31:0]   plate_x0,
  input  logic [1:0][3:0][31:0]   plate_y0,
  input  logic [1:0][4:0]         pitch,
  input  logic [31:0]             bcast_x,
  input  logic [31:0]             bcast_y,
  input  logic [31:0]             bcast_rz,
  output logic                    lookup_on,
  output logic [1:0]              lookup_plate,
  output logic [3:0]              lookup_row,
  output logic [4:0]              lookup_col,
  input  logic [3:0]              peer_on,
  input  logic [3:0][1:0]         peer_plate,
  output logic                    lane_off,
  output logic                    lane_third,
  input  logic [3:0][63:0]        bank_even,
  input  logic [3:0][63:0]        bank_odd,
  output logic [2:0][SUM_WIDTH-1:0] partial_sum,
  output logic [2:0][SUM_WIDTH-1:0] partial_carry,
  output logic [2:0]              partial_up
);

  // core reset in the first cycle only
  // A core reset in lane residues 8 to 10 leaves the two copies' row
  // registers different, and lane 1's partials then differ for an age
  // that holds no pose.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // lane 1 drives its own head events, the other lanes are free
  logic [3:0] lane_off_all;
  logic [3:0] lane_third_all;

  assign lane_off_all = {peer_off[3:2], lane_off, peer_off[0]};
  assign lane_third_all = {peer_third[3:2], lane_third, peer_third[0]};

  mce_sched u_sched (
    .clk(clk),
    .rst_n(started),
    .mem_stop(mem_stop),
    .pose_in_valid(pose_in_valid),
    .pose_in_ready(pose_in_ready),
    .accept(accept),
    .active_set(active_set),
    .idle_busy(idle_busy),
    .residue(residue),
    .lane_empty(lane_empty),
    .lane_sets(lane_sets),
    .valid_by_age(valid_by_age),
    .slot1(slot1),
    .slot2(slot2),
    .lookup_valid(lookup_valid),
    .bcast_input(bcast_input),
    .store_write(store_write),
    .store_slot(store_slot),
    .update_stage(update_stage),
    .update_valid(update_valid),
    .update_set(update_set),
    .shift_stage(shift_stage),
    .shift_set(shift_set),
    .shift_slot(shift_slot),
    .update_slot(update_slot),
    .tree_sum(tree_sum),
    .lane_off(lane_off_all),
    .lane_third(lane_third_all),
    .off_plate_event(off_plate_event),
    .third_head_event(third_head_event),
    .map_req(map_req),
    .map_grant(map_grant)
  );

  mce_lane #(
    .LANE(1)
  ) u_lane (
    .clk(clk),
    .rst_n(started),
    .test_enable(test_enable),
    .residue(residue),
    .engine_empty(lane_empty[1]),
    .set_by_age(lane_sets[1]),
    .valid_by_age(valid_by_age),
    .active_set(active_set),
    .cfg_we(cfg_we),
    .cfg_set(cfg_set),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .plate_x0(plate_x0),
    .plate_y0(plate_y0),
    .pitch(pitch),
    .bcast_x(bcast_x),
    .bcast_y(bcast_y),
    .bcast_rz(bcast_rz),
    .lookup_on(lookup_on),
    .lookup_plate(lookup_plate),
    .lookup_row(lookup_row),
    .lookup_col(lookup_col),
    .peer_on({peer_on[3:2], lookup_on, peer_on[0]}),
    .peer_plate({peer_plate[3:2], lookup_plate, peer_plate[0]}),
    .lane_off(lane_off),
    .lane_third(lane_third),
    .bank_even(bank_even),
    .bank_odd(bank_odd),
    .partial_sum(partial_sum),
    .partial_carry(partial_carry),
    .partial_up(partial_up)
  );

endmodule
