module row_watch
  import mce_pkg::*;
  import mce_sched_pkg::*;
(
  input logic                         engine_empty,
  input logic [RESIDUE_BITS-1:0]      residue,
  input logic [RESIDUE_BITS-1:0]      lane_count,
  input logic signed [ROW_WIDTH-1:0]  row_base,
  input logic signed [DIFF_WIDTH-1:0] row_step,
  input logic [FRAC_BITS-1:0]         row_v
);

  // the lane keeps the scheduler's frame position
  (* keep *)
  logic frame_kept;

  assign frame_kept = engine_empty || lane_count == residue;

  // row values, except between the loads of residues 7 and 10
  logic                                      between_loads;
  (* keep *)
  logic [ROW_WIDTH+DIFF_WIDTH+FRAC_BITS-1:0] row_values;

  assign between_loads = !engine_empty && lane_count >= 4'd8 && lane_count <= 4'd10;
  assign row_values = between_loads ? '0 : {row_base, row_step, row_v};

endmodule

bind mce_lane row_watch u_row_watch (
  .engine_empty(engine_empty),
  .residue(residue),
  .lane_count(lane_count),
  .row_base(row_base),
  .row_step(row_step),
  .row_v(row_v)
);
