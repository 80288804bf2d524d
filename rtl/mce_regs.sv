module mce_regs #(
  parameter int LANE_MULTIPLIERS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic                  req,
  input  logic [1:0]            req_cmd,
  input  logic [15:0]           req_addr,
  input  logic [63:0]           req_wdata,
  output logic                  ack,
  output logic [2:0]            rsp_status,
  output logic [63:0]           rsp_rdata,
  input  logic                  idle_busy,
  output logic                  active_set,
  output logic [1:0][3:0][31:0] plate_x0,
  output logic [1:0][3:0][31:0] plate_y0,
  output logic [1:0][4:0]       pitch,
  output logic [1:0][2:0][4:0]  scale3,
  output logic [1:0][5:0][4:0]  scale6,
  output logic [3:0]            cfg_we,
  output logic                  cfg_set,
  output logic [4:0]            cfg_field,
  output logic [31:0]           cfg_data,
  input  logic                  off_plate_event,
  input  logic                  third_head_event,
  output logic                  map_req,
  output logic                  map_we,
  output logic [10:0]           map_addr,
  output logic [63:0]           map_wdata,
  input  logic                  map_grant,
  input  logic                  map_rvalid,
  input  logic [63:0]           map_rdata
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_COMMIT = 2'd3;

  localparam logic [2:0] RESPONSE_DONE = 3'b001;
  localparam logic [2:0] RESPONSE_REFUSED = 3'b010;
  localparam logic [2:0] RESPONSE_ERROR = 3'b100;

  localparam logic [4:0] PITCH_RESET = 5'd20;
  localparam logic [15:0] IDENT = 16'h4D30 + 16'(LANE_MULTIPLIERS);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    SETTLE,
    ANSWER,
    MAP_WAIT,
    MAP_READ,
    RELEASE
  } state_t;

  state_t state;
  logic [1:0] request_cmd;
  logic [15:0] request_addr;
  logic [63:0] request_data;
  logic off_plate;
  logic third_head;
  logic [15:0] off_plate_count;
  logic [15:0] third_head_count;

  // crossings from the ring
  // The request synchroniser resets high, so that after a core reset the core
  // first waits for req to fall and never executes a request that the ring
  // node has already answered as dropped.
  logic req_sync;
  logic ring_running;

  mce_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  mce_sync u_ring_state_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_rst_n),
    .q(ring_running)
  );

  // request capture, no reset
  logic request_take;

  assign request_take = state == IDLE && req_sync && ring_running;

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_cmd <= req_cmd;
      request_addr <= req_addr;
      request_data <= req_wdata;
    end
  end

  // address decode
  logic [4:0] lane_offset;
  logic map_space;
  logic lane_space;
  logic plate_space;
  logic pitch_space;
  logic scale3_space;
  logic scale6_space;
  logic config_space;
  logic status_space;

  assign lane_offset = request_addr[4:0];
  assign map_space = request_addr[15:11] == 5'd0;
  assign lane_space = request_addr[15:7] == 9'h020 && (lane_offset <= 5'h06 || (lane_offset >= 5'h08 && lane_offset <= 5'h0D) || (lane_offset >= 5'h10 && lane_offset <= 5'h15));
  assign plate_space = request_addr[15:4] == 12'h110 && !request_addr[1];
  assign pitch_space = request_addr == 16'h1180;
  assign scale3_space = request_addr[15:2] == 14'h0464 && request_addr[1:0] != 2'd3;
  assign scale6_space = request_addr[15:3] == 13'h0234 && request_addr[2:0] < 3'd6;
  assign config_space = lane_space || plate_space || pitch_space || scale3_space || scale6_space;
  assign status_space = request_addr[15:2] == 14'h0800;

  // execution
  logic executing;
  logic write_request;
  logic read_request;
  logic map_start;
  logic config_write;
  logic status_clear;
  logic [2:0] answer_status;
  logic [63:0] answer_data;

  assign executing = state == EXECUTE;
  assign write_request = request_cmd == COMMAND_WRITE;
  assign read_request = request_cmd == COMMAND_READ;
  assign map_start = executing && map_space && (write_request || read_request);
  assign config_write = executing && write_request && config_space && !idle_busy;
  assign status_clear = executing && read_request && status_space && request_addr[1:0] == 2'd0;

  always_comb begin
    answer_status = RESPONSE_ERROR;
    answer_data = 64'd0;
    if (write_request && config_space) begin
      answer_status = idle_busy ? RESPONSE_REFUSED : RESPONSE_DONE;
    end else if (read_request && status_space) begin
      answer_status = RESPONSE_DONE;
      case (request_addr[1:0])
        2'd0: answer_data[4:0] = {third_head, off_plate, 1'b0, !idle_busy, active_set};
        2'd1: answer_data[15:0] = off_plate_count;
        2'd2: answer_data[15:0] = third_head_count;
        default: answer_data[15:0] = IDENT;
      endcase
    end else if (request_cmd == COMMAND_COMMIT) begin
      answer_status = RESPONSE_DONE;
    end
    if (state == MAP_WAIT) begin
      answer_status = RESPONSE_DONE;
      answer_data = 64'd0;
    end
    if (state == MAP_READ) begin
      answer_status = RESPONSE_DONE;
      answer_data = map_rdata;
    end
  end

  // handshake and sequencing
  // A request outside the map is answered in EXECUTE but acknowledged two
  // cycles later, when a lane field written by it has taken its value.
  logic answer;
  logic respond;

  assign answer = (executing && !map_start) || (state == MAP_WAIT && map_grant && map_we) || (state == MAP_READ && map_rvalid);
  assign respond = (state == ANSWER) || (state == MAP_WAIT && map_grant && map_we) || (state == MAP_READ && map_rvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      ack <= 1'b0;
      map_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (map_start) begin
            state <= MAP_WAIT;
            map_req <= 1'b1;
          end else begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= ANSWER;
        end
        ANSWER: begin
          state <= RELEASE;
        end
        MAP_WAIT: begin
          if (map_grant) begin
            map_req <= 1'b0;
            state <= map_we ? RELEASE : MAP_READ;
          end
        end
        MAP_READ: begin
          if (map_rvalid) begin
            state <= RELEASE;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
      if (respond) begin
        ack <= req_sync && ring_running;
      end else if (!req_sync || !ring_running) begin
        ack <= 1'b0;
      end
    end
  end

  // response, no reset
  always_ff @(posedge clk) begin
    if (answer) begin
      rsp_status <= answer_status;
      rsp_rdata <= answer_data;
    end
  end

  // map port
  assign map_we = write_request;
  assign map_addr = request_addr[10:0];
  assign map_wdata = request_data;

  // lane configuration port
  // Each lane gets its own strobe, decoded here, with the field number.
  assign cfg_set = !active_set;
  assign cfg_field = lane_offset;
  assign cfg_data = request_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        cfg_we[lane] <= config_write && lane_space && request_addr[6:5] == 2'(lane);
      end
    end
  end

  // configuration changes only in a set that no pose uses
  // The timing constraints give paths from configuration registers two
  // cycles on the strength of these assertions: a pose takes a set only after
  // a later commit, which needs a ring request of its own.
  for (genvar set = 0; set < 2; set++) begin : g_set_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !$stable({plate_x0[set], plate_y0[set], pitch[set], scale3[set], scale6[set]}) |-> $past(active_set) != 1'(set) && !$past(idle_busy))
      else $error("configuration of set %0d changed while in use", set);
  end
  assert property (@(posedge clk) disable iff (!rst_n) config_write |=> $stable(active_set))
    else $error("commit in the cycle after a configuration write");

  // active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
    end else if (executing && request_cmd == COMMAND_COMMIT) begin
      active_set <= !active_set;
    end
  end

  // plate origins, pitch and row scales
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plate_x0 <= '0;
      plate_y0 <= '0;
      pitch <= {PITCH_RESET, PITCH_RESET};
      scale3 <= '0;
      scale6 <= '0;
    end else if (config_write) begin
      for (int set = 0; set < 2; set++) begin
        if (set == int'(!active_set)) begin
          for (int plate = 0; plate < 4; plate++) begin
            if (plate_space && int'(request_addr[3:2]) == plate && !request_addr[0]) begin
              plate_x0[set][plate] <= request_data[31:0];
            end
            if (plate_space && int'(request_addr[3:2]) == plate && request_addr[0]) begin
              plate_y0[set][plate] <= request_data[31:0];
            end
          end
          if (pitch_space) begin
            pitch[set] <= request_data[4:0];
          end
          for (int row = 0; row < 3; row++) begin
            if (scale3_space && int'(request_addr[1:0]) == row) begin
              scale3[set][row] <= request_data[4:0];
            end
          end
          for (int row = 0; row < 6; row++) begin
            if (scale6_space && int'(request_addr[2:0]) == row) begin
              scale6[set][row] <= request_data[4:0];
            end
          end
        end
      end
    end
  end

  // sticky status and event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_plate <= 1'b0;
      third_head <= 1'b0;
      off_plate_count <= 16'd0;
      third_head_count <= 16'd0;
    end else begin
      off_plate <= off_plate_event || (off_plate && !status_clear);
      third_head <= third_head_event || (third_head && !status_clear);
      if (off_plate_event && off_plate_count != 16'hFFFF) begin
        off_plate_count <= off_plate_count + 16'd1;
      end
      if (third_head_event && third_head_count != 16'hFFFF) begin
        third_head_count <= third_head_count + 16'd1;
      end
    end
  end

endmodule
