module mce_sched
  import mce_sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mem_stop,

  // pose admission
  input  logic                    pose_in_valid,
  output logic                    pose_in_ready,
  output logic                    accept,
  input  logic                    active_set,
  output logic                    idle_busy,

  // frame position and the poses in flight by age
  output logic [RESIDUE_BITS-1:0] residue,
  output logic [3:0]              lane_empty,
  output logic [3:0][AGES-1:0]    lane_sets,

  // stages that serve a pose in this cycle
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

  // head events from the lanes
  input  logic [3:0]              lane_off,
  input  logic [3:0]              lane_third,
  output logic                    off_plate_event,
  output logic                    third_head_event,

  // map access
  input  logic                    map_req,
  output logic                    map_grant
);


  localparam logic [2:0] SLOTS = 3'(AGES);

  // poses in flight by age
  logic [AGES-1:0] valid_by_age;
  logic [AGES-1:0] set_by_age;
  logic [AGES-1:0][2:0] slot_by_age;
  logic [2:0]      next_slot;
  logic [3:0]      in_flight;
  logic            ready;

  // next residue: held at zero while the engine is empty
  logic [RESIDUE_BITS-1:0] next_residue;
  logic                    wrap;
  logic                    leaving;
  logic [3:0]              next_in_flight;

  logic                    hold;
  logic [RESIDUE_BITS-1:0] free_residue;

  assign accept = pose_in_valid && ready;
  assign wrap = (residue == RESIDUE_BITS'(INTERVAL - 1));
  assign next_in_flight = in_flight + 4'(accept) - 4'(leaving);
  assign hold = (next_in_flight == 4'd0);
  assign free_residue = wrap ? '0 : residue + 1'b1;
  assign next_residue = hold ? '0 : free_residue;

  // Kept, so that the lanes' copies below do not take over its loads.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
      in_flight <= '0;
      ready <= 1'b0;
      next_slot <= '0;
      valid_by_age <= '0;
      set_by_age <= '0;
      slot_by_age <= '0;
    end else begin
      residue <= next_residue;
      in_flight <= next_in_flight;
      ready <= (next_residue == '0) && !mem_stop;
      if (accept) begin
        next_slot <= (next_slot == SLOTS - 3'd1) ? 3'd0 : next_slot + 3'd1;
      end
      if (next_in_flight == 4'd0) begin
        valid_by_age <= '0;
      end else if (wrap) begin
        valid_by_age <= {valid_by_age[AGES-2:0], 1'b0};
        set_by_age <= {set_by_age[AGES-2:0], 1'b0};
        slot_by_age <= {slot_by_age[AGES-2:0], 3'd0};
      end
      if (accept) begin
        valid_by_age[0] <= 1'b1;
        set_by_age[0] <= active_set;
        slot_by_age[0] <= next_slot;
      end
    end
  end

  // engine state for each lane
  // The accepting cycle decides both from pose_in_valid, so they cannot be
  // taken a cycle ahead. Each lane gets registers of its own, so that a
  // crossing net drives one lane's control picks only.
  for (genvar h = 0; h < 4; h++) begin : g_lane_state
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_empty[h] <= 1'b1;
        lane_sets[h] <= '0;
      end else begin
        lane_empty[h] <= (next_in_flight == 4'd0);
        if (next_in_flight != 4'd0 && wrap) begin
          lane_sets[h] <= {lane_sets[h][AGES-2:0], 1'b0};
        end
        if (accept) begin
          lane_sets[h][0] <= active_set;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (lane_empty[h] == (in_flight == 4'd0) && lane_sets[h] == set_by_age)
          else $error("engine state of lane %0d differs from the scheduler's", h);
      end
    end
  end

  assign pose_in_ready = ready;

  // the idle set is busy while a pose in flight uses it
  always_comb begin
    idle_busy = 1'b0;
    for (int a = 0; a < AGES; a++) begin
      if (valid_by_age[a] && set_by_age[a] != active_set) begin
        idle_busy = 1'b1;
      end
    end
  end

  // pose of a stage in the next cycle
  function automatic int age_index(input int age, input logic next_wrap);
    int index;
    index = next_wrap ? age - 1 : age;
    return (index < 0) ? 0 : index;
  endfunction

  logic next_wrap;

  assign next_wrap = (next_residue == '0);

  // a pose accepted in this cycle is age zero in the next
  logic [AGES-1:0]      next_valid;
  logic [AGES-1:0]      next_set;
  logic [AGES-1:0][2:0] next_slot_by_age;
  logic [2:0]           next_update_stage;
  logic                 next_update_set;
  logic [2:0]           next_update_slot;

  always_comb begin
    next_valid = valid_by_age;
    next_set = set_by_age;
    next_slot_by_age = slot_by_age;
    if (accept) begin
      next_valid[0] = 1'b1;
      next_set[0] = active_set;
      next_slot_by_age[0] = next_slot;
    end
  end

  function automatic logic stage_valid(input int stage, input logic [RESIDUE_BITS-1:0] at);
    if (!STAGE_FIRE[stage][at]) begin
      return 1'b0;
    end
    return next_valid[age_index(STAGE_AGE[stage][at], at == '0)];
  endfunction

  // pose update in the next cycle
  always_comb begin
    int age;

    next_update_stage = {STAGE_FIRE[ST_SB6B][next_residue], STAGE_FIRE[ST_SB6A][next_residue], STAGE_FIRE[ST_SB3][next_residue]};
    if (STAGE_FIRE[ST_SB3][next_residue]) begin
      age = STAGE_AGE[ST_SB3][next_residue];
    end else if (STAGE_FIRE[ST_SB6A][next_residue]) begin
      age = STAGE_AGE[ST_SB6A][next_residue];
    end else begin
      age = STAGE_AGE[ST_SB6B][next_residue];
    end
    next_update_set = next_set[age_index(age, next_wrap)];
    next_update_slot = next_slot_by_age[age_index(age, next_wrap)];
  end

  // pose update in the next cycle, from registers alone
  // The reduce stage registers its rounding shift a cycle ahead. The held
  // residue above depends on the pose input, so the shift takes the stage
  // and set of the free-running next residue, which differs only when the
  // engine is empty and no update is taken.
  always_comb begin
    int age;
    int index;

    shift_stage = {STAGE_FIRE[ST_SB6B][free_residue], STAGE_FIRE[ST_SB6A][free_residue], STAGE_FIRE[ST_SB3][free_residue]};
    if (STAGE_FIRE[ST_SB3][free_residue]) begin
      age = STAGE_AGE[ST_SB3][free_residue];
    end else if (STAGE_FIRE[ST_SB6A][free_residue]) begin
      age = STAGE_AGE[ST_SB6A][free_residue];
    end else begin
      age = STAGE_AGE[ST_SB6B][free_residue];
    end
    index = age_index(age, free_residue == '0);
    shift_set = set_by_age[index];
    shift_slot = slot_by_age[index];
  end

  logic [2:0] shift_stage_q;
  logic       shift_set_q;
  logic [2:0] shift_slot_q;

  always_ff @(posedge clk) begin
    shift_stage_q <= shift_stage;
    shift_set_q <= shift_set;
    shift_slot_q <= shift_slot;
    if (rst_n && update_valid) begin
      assert (shift_stage_q == update_stage && shift_set_q == update_set && shift_slot_q == update_slot)
        else $error("rounding shift taken for stage %b set %0d slot %0d, update is stage %b set %0d slot %0d",
                    shift_stage_q, shift_set_q, shift_slot_q, update_stage, update_set, update_slot);
    end
  end

  // stage controls of the next cycle
  // They are formed for the free-running residue and for the held one and
  // selected at the end, so that the pose input reaches them through the
  // hold decision alone.
  typedef struct packed {
    logic       slot1;
    logic       slot2;
    logic       lookup_valid;
    logic       bcast_input;
    logic       store_write;
    logic [2:0] store_slot;
    logic       tree_sum;
    logic [2:0] update_stage;
    logic       update_valid;
  } control_t;

  function automatic control_t control_at(input logic [RESIDUE_BITS-1:0] at);
    control_t control;

    control.slot1 = STAGE_FIRE[ST_A1][at];
    control.slot2 = STAGE_FIRE[ST_A2][at];
    control.lookup_valid = stage_valid(ST_A1, at) || stage_valid(ST_A2, at);
    control.bcast_input = STAGE_FIRE[ST_BIN][at];
    control.store_write = stage_valid(ST_BIN, at);
    control.store_slot = next_slot_by_age[age_index(STAGE_AGE[ST_BIN][at], at == '0)];
    control.tree_sum = STAGE_FIRE[ST_TR3][at] || STAGE_FIRE[ST_TR6A][at] || STAGE_FIRE[ST_TR6B][at];
    control.update_stage = {STAGE_FIRE[ST_SB6B][at], STAGE_FIRE[ST_SB6A][at], STAGE_FIRE[ST_SB3][at]};
    control.update_valid = stage_valid(ST_SB3, at) || stage_valid(ST_SB6A, at) || stage_valid(ST_SB6B, at);
    return control;
  endfunction

  control_t held_control;
  control_t free_control;
  control_t next_control;

  assign held_control = control_at('0);
  assign free_control = control_at(free_residue);
  assign next_control = hold ? held_control : free_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1 <= 1'b0;
      slot2 <= 1'b0;
      lookup_valid <= 1'b0;
      bcast_input <= 1'b0;
      store_write <= 1'b0;
      store_slot <= '0;
      update_stage <= '0;
      update_valid <= 1'b0;
      update_set <= 1'b0;
      update_slot <= '0;
      tree_sum <= 1'b0;
    end else begin
      slot1 <= next_control.slot1;
      slot2 <= next_control.slot2;
      lookup_valid <= next_control.lookup_valid;
      bcast_input <= next_control.bcast_input;
      store_write <= next_control.store_write;
      store_slot <= next_control.store_slot;
      tree_sum <= next_control.tree_sum;
      update_stage <= next_control.update_stage;
      update_valid <= next_control.update_valid;
      update_set <= shift_set;
      update_slot <= shift_slot;
    end
  end

  // The update's set and slot are taken from registers alone, like the
  // rounding shift. They differ from those of the held residue only when
  // the engine is empty and no update is taken.
  logic       check_set;
  logic [2:0] check_slot;

  always_ff @(posedge clk) begin
    check_set <= next_update_set;
    check_slot <= next_update_slot;
    if (rst_n && update_valid) begin
      assert (check_set == update_set && check_slot == update_slot)
        else $error("update set %0d slot %0d, held residue gives set %0d slot %0d", update_set, update_slot, check_set, check_slot);
    end
  end

  // a pose leaves with its output
  assign leaving = update_valid && update_stage[2];

  // head events, one cycle after the first address of a pass
  logic event_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= slot1 && lookup_valid;
    end
  end

  assign off_plate_event = event_valid && (|lane_off);
  assign third_head_event = event_valid && (|lane_third);

  // iteration and latency bounds
  // The counters serve only these assertions, so synthesis removes them.
  logic [AGES-1:0][4:0] since_update;
  logic [AGES-1:0][6:0] since_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_update <= '0;
      since_accept <= '0;
    end else begin
      for (int s = 0; s < AGES; s++) begin
        if (accept && next_slot == 3'(s)) begin
          since_update[s] <= 5'd1;
          since_accept[s] <= 7'd1;
        end else begin
          if (update_valid && update_stage[0] && update_slot == 3'(s)) begin
            since_update[s] <= 5'd1;
          end else if (since_update[s] != 5'd0 && since_update[s] != 5'd31) begin
            since_update[s] <= since_update[s] + 5'd1;
          end
          if (since_accept[s] != 7'd0 && since_accept[s] != 7'd127) begin
            since_accept[s] <= since_accept[s] + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && update_valid && update_stage[0]) begin
      assert (since_update[update_slot] != 5'd0 && since_update[update_slot] <= 5'd17)
        else $error("iteration of slot %0d longer than 18 cycles", update_slot);
    end
    if (rst_n && update_valid && update_stage[2]) begin
      assert (since_accept[update_slot] != 7'd0 && since_accept[update_slot] <= 7'd75)
        else $error("pose of slot %0d longer than 76 cycles", update_slot);
    end
  end

  // map access in a cycle whose bank slot no pose can take
  // The request from the register block is registered here first, and
  // cleared by its grant, since the register block drops it a cycle later.
  logic map_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_request <= 1'b0;
    end else begin
      map_request <= map_req && !map_grant;
    end
  end

  assign map_grant = map_request && MAP_SLOT[residue] && !mem_stop;

endmodule
