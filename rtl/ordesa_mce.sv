module ordesa_mce
  import mce_pkg::*;
  import mce_sched_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         pose_in_valid,
  output logic         pose_in_ready,
  input  logic [191:0] pose_in_data,
  input  logic [7:0]   pose_in_tag,

  output logic         pose_out_valid,
  output logic [191:0] pose_out_data,
  output logic [7:0]   pose_out_tag,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic mem_stop;
  logic core_rst_n;
  logic ring_sync_rst_n;

  mce_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mem_stop(mem_stop),
    .core_rst_n(core_rst_n)
  );

  mce_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(ring_sync_rst_n)
  );

  // register ring and register block
  logic        req;
  logic [1:0]  req_cmd;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        ack;
  logic [2:0]  rsp_status;
  logic [63:0] rsp_rdata;

  mce_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .req(req),
    .req_cmd(req_cmd),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata),
    .core_rst_n(core_rst_n)
  );

  logic                  idle_busy;
  logic                  active_set;
  logic [1:0][3:0][31:0] plate_x0;
  logic [1:0][3:0][31:0] plate_y0;
  logic [1:0][4:0]       pitch;
  logic [1:0][2:0][4:0]  scale3;
  logic [1:0][5:0][4:0]  scale6;
  logic [3:0]            cfg_we;
  logic                  cfg_set;
  logic [4:0]            cfg_field;
  logic [31:0]           cfg_data;
  logic                  off_plate_event;
  logic                  third_head_event;
  logic                  map_req;
  logic                  map_we;
  logic [10:0]           map_addr;
  logic [63:0]           map_wdata;
  logic                  map_grant;
  logic                  map_rvalid;
  logic [63:0]           map_rdata;

  mce_regs #(
    .LANE_MULTIPLIERS(LANE_MULTIPLIERS)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_sync_rst_n),
    .req(req),
    .req_cmd(req_cmd),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata),
    .idle_busy(idle_busy),
    .active_set(active_set),
    .plate_x0(plate_x0),
    .plate_y0(plate_y0),
    .pitch(pitch),
    .scale3(scale3),
    .scale6(scale6),
    .cfg_we(cfg_we),
    .cfg_set(cfg_set),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .off_plate_event(off_plate_event),
    .third_head_event(third_head_event),
    .map_req(map_req),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_grant(map_grant),
    .map_rvalid(map_rvalid),
    .map_rdata(map_rdata)
  );

  // lane configuration changes only in a set that no pose uses
  assert property (@(posedge clk) disable iff (!core_rst_n) |cfg_we |-> cfg_set != active_set && !idle_busy)
    else $error("lane configuration written in a set in use");
  assert property (@(posedge clk) disable iff (!core_rst_n) |cfg_we |=> $stable(active_set))
    else $error("commit in the cycle after a lane configuration write");
  assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(cfg_we))
    else $error("configuration written in two lanes at once");

  // sample scheduler
  logic                    accept;
  logic [RESIDUE_BITS-1:0] residue;
  logic [3:0]              lane_empty;
  logic [3:0][AGES-1:0]    lane_sets;
  logic                    slot1;
  logic                    slot2;
  logic                    lookup_valid;
  logic                    bcast_input;
  logic                    store_write;
  logic [2:0]              store_slot;
  logic [2:0]              update_stage;
  logic                    update_valid;
  logic                    update_set;
  logic [2:0]              shift_stage;
  logic                    shift_set;
  logic [2:0]              shift_slot;
  logic [2:0]              update_slot;
  logic                    tree_sum;
  logic [3:0]              lane_off;
  logic [3:0]              lane_third;

  mce_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .mem_stop(mem_stop),
    .pose_in_valid(pose_in_valid),
    .pose_in_ready(pose_in_ready),
    .accept(accept),
    .active_set(active_set),
    .idle_busy(idle_busy),
    .residue(residue),
    .lane_empty(lane_empty),
    .lane_sets(lane_sets),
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
    .lane_off(lane_off),
    .lane_third(lane_third),
    .off_plate_event(off_plate_event),
    .third_head_event(third_head_event),
    .map_req(map_req),
    .map_grant(map_grant)
  );

  // reduction tree with pose broadcast
  logic [31:0]                     bcast_x;
  logic [31:0]                     bcast_y;
  logic [31:0]                     bcast_rz;
  logic [3:0][2:0][SUM_WIDTH-1:0]  partial_sum;
  logic [3:0][2:0][SUM_WIDTH-1:0]  partial_carry;
  logic [3:0][2:0]                 partial_up;
  logic [2:0][31:0]                result;
  logic [7:0]                      result_tag;

  mce_reduce u_reduce (
    .clk(clk),
    .test_enable(scan_en),
    .accept(accept),
    .pose_in_data(pose_in_data),
    .pose_in_tag(pose_in_tag),
    .store_write(store_write),
    .store_slot(store_slot),
    .bcast_input(bcast_input),
    .bcast_x(bcast_x),
    .bcast_y(bcast_y),
    .bcast_rz(bcast_rz),
    .tree_sum(tree_sum),
    .partial_sum(partial_sum),
    .partial_carry(partial_carry),
    .partial_up(partial_up),
    .update_stage(update_stage),
    .shift_stage(shift_stage),
    .shift_set(shift_set),
    .shift_slot(shift_slot),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .scale3(scale3),
    .scale6(scale6),
    .result(result),
    .result_tag(result_tag)
  );

  // head lanes
  logic [3:0]           lookup_on;
  logic [3:0][1:0]      lookup_plate;
  logic [3:0][3:0]      lookup_row;
  logic [3:0][4:0]      lookup_col;
  logic [3:0][63:0]     bank_even;
  logic [3:0][63:0]     bank_odd;

  for (genvar h = 0; h < 4; h++) begin : g_lane
    mce_lane #(
      .LANE(h)
    ) u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .residue(residue),
      .engine_empty(lane_empty[h]),
      .set_by_age(lane_sets[h]),
      .active_set(active_set),
      .cfg_we(cfg_we[h]),
      .cfg_set(cfg_set),
      .cfg_field(cfg_field),
      .cfg_data(cfg_data),
      .plate_x0(plate_x0),
      .plate_y0(plate_y0),
      .pitch(pitch),
      .bcast_x(bcast_x),
      .bcast_y(bcast_y),
      .bcast_rz(bcast_rz),
      .lookup_on(lookup_on[h]),
      .lookup_plate(lookup_plate[h]),
      .lookup_row(lookup_row[h]),
      .lookup_col(lookup_col[h]),
      .peer_on(lookup_on),
      .peer_plate(lookup_plate),
      .lane_off(lane_off[h]),
      .lane_third(lane_third[h]),
      .bank_even(bank_even),
      .bank_odd(bank_odd),
      .partial_sum(partial_sum[h]),
      .partial_carry(partial_carry[h]),
      .partial_up(partial_up[h])
    );
  end

  // map crossbar and banks
  mce_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .mem_stop(mem_stop),
    .slot1(slot1),
    .slot2(slot2),
    .lookup_valid(lookup_valid),
    .lookup_on(lookup_on),
    .lookup_plate(lookup_plate),
    .lookup_row(lookup_row),
    .lookup_col(lookup_col),
    .map_grant(map_grant),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_rvalid(map_rvalid),
    .map_rdata(map_rdata),
    .bank_even(bank_even),
    .bank_odd(bank_odd)
  );

  // output stage
  mce_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .update_stage(update_stage),
    .update_valid(update_valid),
    .result(result),
    .result_tag(result_tag),
    .pose_out_valid(pose_out_valid),
    .pose_out_data(pose_out_data),
    .pose_out_tag(pose_out_tag)
  );

endmodule
