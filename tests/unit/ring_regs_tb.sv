`timescale 1ns / 1ps

module ring_regs_tb;

  localparam realtime CLK_PERIOD = 7.518ns;
  localparam realtime RING_PERIOD = 40.0ns;
  localparam realtime RESET_LENGTH = 4 * RING_PERIOD;
  localparam int READ_LATENCY = 3;
  localparam int RING_RESPONSE = 24;

  localparam byte unsigned WRITE = 8'h01;
  localparam byte unsigned READ = 8'h02;
  localparam byte unsigned COMMIT = 8'h03;

  localparam int DONE = 0;
  localparam int REFUSED = 1;
  localparam int DROPPED = 2;
  localparam int RESET_SEEN = 3;
  localparam int ERROR = 4;

  localparam logic [15:0] STATUS = 16'h2000;
  localparam logic [15:0] OFF_PLATE_COUNT = 16'h2001;
  localparam logic [15:0] THIRD_HEAD_COUNT = 16'h2002;
  localparam logic [15:0] IDENT = 16'h2003;
  localparam logic [15:0] PITCH = 16'h1180;

  // clocks and pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // core side
  logic mem_stop;
  logic core_rst_n;
  logic ring_reset_n;
  logic req;
  logic [1:0] req_cmd;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic ack;
  logic [2:0] rsp_status;
  logic [63:0] rsp_rdata;
  logic idle_busy = 1'b0;
  logic active_set;
  logic [1:0][3:0][31:0] plate_x0;
  logic [1:0][3:0][31:0] plate_y0;
  logic [1:0][4:0] pitch;
  logic [1:0][2:0][4:0] scale3;
  logic [1:0][5:0][4:0] scale6;
  logic [3:0] cfg_we;
  logic cfg_set;
  logic [4:0] cfg_field;
  logic [31:0] cfg_data;
  logic off_plate_event = 1'b0;
  logic third_head_event = 1'b0;
  logic map_req;
  logic map_we;
  logic [10:0] map_addr;
  logic [63:0] map_wdata;
  logic map_grant = 1'b0;
  logic map_rvalid = 1'b0;
  logic [63:0] map_rdata = 64'd0;

  initial begin
    #(3.1ns);
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // design
  mce_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(ring_reset_n)
  );

  mce_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mem_stop(mem_stop),
    .core_rst_n(core_rst_n)
  );

  mce_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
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

  mce_regs #(
    .LANE_MULTIPLIERS(4)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_reset_n),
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

  // failure count
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  // map responder
  logic [63:0] map_memory [2048];
  int grant_delay_max = 16;
  bit grant_fixed = 1'b0;
  int grant_wait = 0;
  int grant_target = 1;
  logic [READ_LATENCY-1:0] read_pipe = '0;
  logic [63:0] read_word [READ_LATENCY];
  int map_writes = 0;

  always @(posedge clk) begin
    map_grant <= #(1ns) 1'b0;
    read_pipe <= {read_pipe[READ_LATENCY-2:0], 1'b0};
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      read_word[stage] <= read_word[stage-1];
    end
    map_rvalid <= #(1ns) read_pipe[READ_LATENCY-1];
    map_rdata <= #(1ns) read_pipe[READ_LATENCY-1] ? read_word[READ_LATENCY-1] : 64'($urandom());
    if (!core_rst_n) begin
      grant_wait = 0;
    end else if (map_req && !map_grant) begin
      if (grant_wait == 0) begin
        grant_target = grant_fixed ? grant_delay_max : $urandom_range(grant_delay_max, 1);
      end
      grant_wait++;
      if (grant_wait >= grant_target) begin
        map_grant <= #(1ns) 1'b1;
        grant_wait = 0;
        if (map_we) begin
          map_memory[map_addr] = map_wdata;
          map_writes++;
        end else begin
          read_pipe[0] <= 1'b1;
          read_word[0] <= map_memory[map_addr];
        end
      end
    end
  end

  // lane write log
  // The strobe names the lane, so the address is rebuilt from it and the
  // field number.
  int lane_writes = 0;
  logic last_cfg_set;
  logic [15:0] last_cfg_addr;
  logic [31:0] last_cfg_data;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (cfg_we[lane]) begin
        lane_writes++;
        last_cfg_set = cfg_set;
        last_cfg_addr = 16'h1000 + 16'(32 * lane) + 16'(cfg_field);
        last_cfg_data = cfg_data;
      end
    end
  end

  // ring sampling
  // Sample numbers count ring_clk edges. A byte that the node samples at edge n and
  // forwards is seen by the next node at edge n + 1.
  typedef struct {
    byte unsigned data[24];
    int length;
    int first_sample;
  } packet_t;

  int sample = 0;
  int last_in_sample = 0;
  logic [8:0] in_log [int];
  logic [8:0] out_log [int];
  bit out_open = 1'b0;
  packet_t out_packet;
  packet_t to_master [$];
  packet_t seen_by_next [$];
  bit measuring = 1'b0;
  int response_worst = 0;
  int response_count = 0;

  task automatic downstream_node(input packet_t packet);
    packet_t reply;
    seen_by_next.push_back(packet);
    if (!packet.data[0][7] && packet.data[0][6:0] == 7'd0) begin
      reply.length = 10;
      reply.first_sample = packet.first_sample;
      reply.data[0] = 8'h80;
      reply.data[1] = 8'h01;
      for (int index = 2; index < 10; index++) begin
        reply.data[index] = 8'hB0 + 8'(index);
      end
      to_master.push_back(reply);
    end else if (!packet.data[0][7]) begin
      packet.data[0] = packet.data[0] - 8'd1;
      to_master.push_back(packet);
    end else begin
      to_master.push_back(packet);
    end
  endtask

  always @(posedge ring_clk) begin
    sample++;
    in_log[sample] = {ring_in_valid, ring_in_data};
    out_log[sample] = {ring_out_valid, ring_out_data};
    if (ring_in_valid) begin
      last_in_sample = sample;
    end
    if (!ring_reset_n && ring_out_valid) begin
      fail("ring_out_valid high while the node is in reset");
    end
    if (ring_out_valid) begin
      if (!out_open) begin
        out_packet.length = 0;
        out_packet.first_sample = sample;
        if (measuring && ring_out_data == 8'h80) begin
          response_count++;
          if (sample - last_in_sample > response_worst) begin
            response_worst = sample - last_in_sample;
          end
        end
      end
      out_open = 1'b1;
      if (out_packet.length < 24) begin
        out_packet.data[out_packet.length] = ring_out_data;
      end
      out_packet.length++;
    end else if (out_open) begin
      out_open = 1'b0;
      downstream_node(out_packet);
    end
  end

  // ring master
  // Inputs change a quarter period after the edge, as from an upstream node's output
  // register and wire.
  task automatic send_bytes(input byte unsigned bytes[$]);
    foreach (bytes[index]) begin
      @(posedge ring_clk);
      ring_in_valid <= #(RING_PERIOD / 4) 1'b1;
      ring_in_data <= #(RING_PERIOD / 4) bytes[index];
    end
    @(posedge ring_clk);
    ring_in_valid <= #(RING_PERIOD / 4) 1'b0;
    ring_in_data <= #(RING_PERIOD / 4) 8'($urandom());
  endtask

  function automatic void request_bytes(ref byte unsigned bytes[$], input byte unsigned hop, input byte unsigned command,
                                        input logic [15:0] address, input logic [63:0] data);
    bytes = {hop, command, address[15:8], address[7:0]};
    for (int index = 7; index >= 0; index--) begin
      bytes.push_back(data[8*index+:8]);
    end
  endfunction

  task automatic send_request(input byte unsigned hop, input byte unsigned command, input logic [15:0] address,
                              input logic [63:0] data);
    byte unsigned bytes[$];
    request_bytes(bytes, hop, command, address, data);
    send_bytes(bytes);
  endtask

  task automatic wait_packet(input int timeout, output bit got, output packet_t packet);
    got = 1'b0;
    for (int cycle = 0; cycle < timeout && !got; cycle++) begin
      @(posedge ring_clk);
      if (to_master.size() != 0) begin
        packet = to_master.pop_front();
        got = 1'b1;
      end
    end
  endtask

  // one request and its reply from this node
  task automatic transact(input byte unsigned command, input logic [15:0] address, input logic [63:0] data,
                          output logic [7:0] status, output logic [63:0] read_data);
    bit got;
    packet_t packet;
    send_request(8'd0, command, address, data);
    wait_packet(64, got, packet);
    status = 8'hFF;
    read_data = 64'd0;
    if (!got) begin
      fail($sformatf("no reply to command %0d at 0x%04h", command, address));
      return;
    end
    if (packet.length != 10 || packet.data[0] != 8'h80) begin
      fail($sformatf("malformed reply, length %0d header 0x%02h", packet.length, packet.data[0]));
    end
    status = packet.data[1];
    for (int index = 0; index < 8; index++) begin
      read_data[8*(7-index)+:8] = packet.data[2+index];
    end
    if ($countones({status[ERROR], status[DROPPED], status[REFUSED], status[DONE]}) != 1 || status[7:5] != 3'd0) begin
      fail($sformatf("reply status 0x%02h has not exactly one outcome", status));
    end
    if (!status[DONE] && read_data != 64'd0) begin
      fail($sformatf("reply status 0x%02h carries data 0x%016h", status, read_data));
    end
  endtask

  task automatic expect_outcome(input byte unsigned command, input logic [15:0] address, input logic [63:0] data,
                                input int outcome, input string what);
    logic [7:0] status;
    logic [63:0] read_data;
    transact(command, address, data, status, read_data);
    if (!status[outcome]) begin
      fail($sformatf("%s: status 0x%02h, expected bit %0d", what, status, outcome));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [63:0] expected, input string what);
    logic [7:0] status;
    logic [63:0] read_data;
    transact(READ, address, 64'd0, status, read_data);
    if (!status[DONE] || read_data != expected) begin
      fail($sformatf("%s: status 0x%02h data 0x%016h, expected 0x%016h", what, status, read_data, expected));
    end
  endtask

  task automatic read_status(output logic [7:0] status, output logic [63:0] read_data);
    transact(READ, STATUS, 64'd0, status, read_data);
  endtask

  task automatic expect_silence(input int cycles, input string what);
    bit got;
    packet_t packet;
    wait_packet(cycles, got, packet);
    if (got) begin
      fail($sformatf("%s: unexpected packet with header 0x%02h", what, packet.data[0]));
    end
  endtask

  // resets
  task automatic both_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic clear_reset_seen();
    logic [7:0] status;
    logic [63:0] read_data;
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_status(status, read_data);
      if (status[DONE]) begin
        return;
      end
    end
    fail("STATUS read never done");
  endtask

  // core reset cycle counts
  int core_enter_worst = 0;
  int core_leave_worst = 0;

  task automatic check_core_reset_timing();
    int cycles;
    bit stop_before;
    for (int trial = 0; trial < 20; trial++) begin
      #($urandom_range(7518, 0) * 1ps);
      rst_n = 1'b0;
      cycles = 0;
      stop_before = 1'b0;
      while (core_rst_n) begin
        @(posedge clk);
        #(0.1ns);
        cycles++;
        if (!core_rst_n && !stop_before) begin
          fail("core reset asserted less than a cycle after mem_stop");
        end
        stop_before = mem_stop;
      end
      if (cycles > core_enter_worst) begin
        core_enter_worst = cycles;
      end
      #(RESET_LENGTH);
      #($urandom_range(7518, 0) * 1ps);
      rst_n = 1'b1;
      cycles = 0;
      stop_before = 1'b1;
      while (!core_rst_n) begin
        @(posedge clk);
        #(0.1ns);
        cycles++;
        if (core_rst_n && stop_before) begin
          fail("core reset released less than a cycle after mem_stop");
        end
        stop_before = mem_stop;
      end
      if (cycles > core_leave_worst) begin
        core_leave_worst = cycles;
      end
    end
    if (core_enter_worst > 4 || core_leave_worst > 4) begin
      fail($sformatf("core reset took %0d cycles to enter, %0d to leave", core_enter_worst, core_leave_worst));
    end
    $display("core reset: enters within %0d clk cycles, leaves within %0d", core_enter_worst, core_leave_worst);
  endtask

  // test: identity, status after reset and commit refusal
  task automatic test_status();
    logic [7:0] status;
    logic [63:0] read_data;
    expect_outcome(COMMIT, 16'h0000, 64'd0, REFUSED, "commit before the first STATUS read");
    read_status(status, read_data);
    if (!status[DONE] || status[RESET_SEEN] || read_data != 64'h06) begin
      fail($sformatf("first STATUS read: status 0x%02h data 0x%016h", status, read_data));
    end
    expect_read(STATUS, 64'h02, "second STATUS read");
    expect_read(IDENT, 64'h4D34, "IDENT");
    expect_read(OFF_PLATE_COUNT, 64'd0, "OFF_PLATE_COUNT after reset");
    expect_read(THIRD_HEAD_COUNT, 64'd0, "THIRD_HEAD_COUNT after reset");
    if (pitch[0] != 5'd20 || pitch[1] != 5'd20 || active_set != 1'b0) begin
      fail("configuration reset values");
    end
    expect_outcome(COMMIT, 16'h1234, 64'hFFFF, DONE, "commit");
    expect_read(STATUS, 64'h03, "STATUS after commit");
    expect_outcome(COMMIT, 16'h0000, 64'd0, DONE, "second commit");
    expect_read(STATUS, 64'h02, "STATUS after second commit");
  endtask

  // test: configuration registers of this block
  task automatic test_configuration();
    logic [31:0] value;
    for (int round = 0; round < 2; round++) begin
      int idle;
      idle = !active_set;
      for (int plate = 0; plate < 4; plate++) begin
        value = $urandom();
        expect_outcome(WRITE, 16'h1100 + 16'(4 * plate), {32'hDEAD_BEEF, value}, DONE, "PLATE_X0 write");
        if (plate_x0[idle][plate] != value) begin
          fail($sformatf("PLATE_X0[%0d][%0d] = 0x%08h", idle, plate, plate_x0[idle][plate]));
        end
        value = $urandom();
        expect_outcome(WRITE, 16'h1101 + 16'(4 * plate), {32'h0, value}, DONE, "PLATE_Y0 write");
        if (plate_y0[idle][plate] != value) begin
          fail($sformatf("PLATE_Y0[%0d][%0d] = 0x%08h", idle, plate, plate_y0[idle][plate]));
        end
      end
      expect_outcome(WRITE, PITCH, 64'hFFFF_FFF0 | 64'(12 + round), DONE, "PITCH write");
      if (pitch[idle] != 5'(16 + 12 + round) || pitch[!idle] != (round == 0 ? 5'd20 : 5'd28)) begin
        fail($sformatf("PITCH sets %0d %0d", pitch[0], pitch[1]));
      end
      for (int row = 0; row < 3; row++) begin
        expect_outcome(WRITE, 16'h1190 + 16'(row), 64'(row + 3 + round), DONE, "SCALE3 write");
        if (scale3[idle][row] != 5'(row + 3 + round)) begin
          fail($sformatf("SCALE3[%0d][%0d] = %0d", idle, row, scale3[idle][row]));
        end
      end
      for (int row = 0; row < 6; row++) begin
        expect_outcome(WRITE, 16'h11A0 + 16'(row), 64'(row + 9 + round), DONE, "SCALE6 write");
        if (scale6[idle][row] != 5'(row + 9 + round)) begin
          fail($sformatf("SCALE6[%0d][%0d] = %0d", idle, row, scale6[idle][row]));
        end
      end
      expect_outcome(COMMIT, 16'h0, 64'd0, DONE, "commit between rounds");
    end
    // unmapped, write-only and read-only
    expect_outcome(WRITE, 16'h1193, 64'd1, ERROR, "SCALE3 row 3");
    expect_outcome(WRITE, 16'h11A6, 64'd1, ERROR, "SCALE6 row 6");
    expect_outcome(WRITE, 16'h1102, 64'd1, ERROR, "gap in plate origins");
    expect_outcome(WRITE, 16'h1181, 64'd1, ERROR, "beside PITCH");
    expect_outcome(WRITE, 16'h1200, 64'd1, ERROR, "above configuration");
    expect_outcome(READ, 16'h1100, 64'd0, ERROR, "read of PLATE_X0");
    expect_outcome(READ, PITCH, 64'd0, ERROR, "read of PITCH");
    expect_outcome(READ, 16'h1000, 64'd0, ERROR, "read of HEAD_OX");
    expect_outcome(WRITE, STATUS, 64'd0, ERROR, "write of STATUS");
    expect_outcome(WRITE, IDENT, 64'd0, ERROR, "write of IDENT");
    expect_outcome(READ, 16'h2004, 64'd0, ERROR, "read beside IDENT");
    expect_outcome(READ, 16'h0800, 64'd0, ERROR, "read above the map");
    expect_outcome(READ, 16'hFFFF, 64'd0, ERROR, "read of 0xFFFF");
    expect_outcome(8'h00, 16'h0000, 64'd0, ERROR, "command 0x00");
    expect_outcome(8'h05, 16'h2000, 64'd0, ERROR, "command 0x05");
    expect_outcome(8'h81, 16'h1180, 64'd5, ERROR, "command 0x81");
  endtask

  // test: lane configuration bus
  task automatic test_lane_writes();
    int offsets [$] = '{0, 1, 2, 3, 4, 6, 8, 13, 16, 21};
    int gaps [$] = '{7, 14, 15, 22, 31};
    int count_before;
    for (int head = 0; head < 4; head++) begin
      foreach (offsets[index]) begin
        logic [15:0] address;
        logic [31:0] value;
        address = 16'h1000 + 16'(32 * head + offsets[index]);
        value = $urandom();
        count_before = lane_writes;
        expect_outcome(WRITE, address, {32'hCAFE_F00D, value}, DONE, "lane register write");
        if (lane_writes != count_before + 1 || last_cfg_addr != address || last_cfg_data != value || last_cfg_set != !active_set) begin
          fail($sformatf("lane write 0x%04h: %0d pulses, addr 0x%04h data 0x%08h set %0d", address, lane_writes - count_before,
                         last_cfg_addr, last_cfg_data, last_cfg_set));
        end
      end
      foreach (gaps[index]) begin
        count_before = lane_writes;
        expect_outcome(WRITE, 16'h1000 + 16'(32 * head + gaps[index]), 64'd1, ERROR, "lane gap");
        if (lane_writes != count_before) begin
          fail("write to a lane gap pulsed cfg_we");
        end
      end
    end
  endtask

  // test: idle set busy
  task automatic test_idle_busy();
    logic [1:0][3:0][31:0] plates;
    int count_before;
    plates = plate_x0;
    idle_busy = 1'b1;
    count_before = lane_writes;
    expect_outcome(WRITE, 16'h1104, 64'h1234, REFUSED, "PLATE_X0 write while busy");
    expect_outcome(WRITE, 16'h1008, 64'h1234, REFUSED, "SOLVE6_C write while busy");
    expect_outcome(WRITE, 16'h1300, 64'h1234, ERROR, "unmapped write while busy");
    expect_read(STATUS, {62'd0, 1'b0, active_set}, "STATUS while busy");
    if (plate_x0 != plates || lane_writes != count_before) begin
      fail("a refused write changed a register");
    end
    idle_busy = 1'b0;
    expect_read(STATUS, {62'd0, 1'b1, active_set}, "STATUS when free");
    expect_outcome(WRITE, 16'h1104, 64'h1234, DONE, "PLATE_X0 write when free");
  endtask

  // test: map port
  task automatic test_map();
    logic [63:0] value;
    int writes;
    for (int trial = 0; trial < 24; trial++) begin
      logic [10:0] address;
      address = 11'($urandom());
      value = {$urandom(), $urandom()};
      writes = map_writes;
      expect_outcome(WRITE, 16'(address), value, DONE, "map write");
      if (map_writes != writes + 1 || map_memory[address] != value) begin
        fail($sformatf("map word 0x%03h not written", address));
      end
      expect_read(16'(address), value, "map read back");
    end
    expect_read(16'h07FF, map_memory[11'h7FF], "last map word");
    expect_read(16'h0000, map_memory[11'h000], "first map word");
  endtask

  // test: sticky bits and counters
  task automatic pulse_events(input int off_plate_pulses, input int third_head_pulses);
    for (int pulse = 0; pulse < off_plate_pulses || pulse < third_head_pulses; pulse++) begin
      @(posedge clk);
      off_plate_event <= #(1ns) pulse < off_plate_pulses;
      third_head_event <= #(1ns) pulse < third_head_pulses;
    end
    @(posedge clk);
    off_plate_event <= #(1ns) 1'b0;
    third_head_event <= #(1ns) 1'b0;
  endtask

  task automatic test_events();
    logic [7:0] status;
    logic [63:0] read_data;
    pulse_events(5, 0);
    read_status(status, read_data);
    if (read_data[4:3] != 2'b01) begin
      fail($sformatf("STATUS after off-plate events: 0x%016h", read_data));
    end
    expect_read(OFF_PLATE_COUNT, 64'd5, "OFF_PLATE_COUNT");
    expect_read(THIRD_HEAD_COUNT, 64'd0, "THIRD_HEAD_COUNT");
    pulse_events(0, 3);
    read_status(status, read_data);
    if (read_data[4:3] != 2'b10) begin
      fail($sformatf("STATUS after third-head events: 0x%016h", read_data));
    end
    read_status(status, read_data);
    if (read_data[4:3] != 2'b00) begin
      fail("STATUS read did not clear the core's sticky bits");
    end
    expect_read(OFF_PLATE_COUNT, 64'd5, "OFF_PLATE_COUNT kept by a STATUS read");
    expect_read(THIRD_HEAD_COUNT, 64'd3, "THIRD_HEAD_COUNT");
    pulse_events(65535, 65535);
    expect_read(OFF_PLATE_COUNT, 64'hFFFF, "OFF_PLATE_COUNT saturated");
    expect_read(THIRD_HEAD_COUNT, 64'hFFFF, "THIRD_HEAD_COUNT saturated");
    pulse_events(2, 2);
    expect_read(OFF_PLATE_COUNT, 64'hFFFF, "OFF_PLATE_COUNT stays saturated");
    expect_read(THIRD_HEAD_COUNT, 64'hFFFF, "THIRD_HEAD_COUNT stays saturated");
    read_status(status, read_data);
  endtask

  // test: forwarding and reply forwarding
  task automatic check_forwarding(input int first, input int last);
    for (int at = first; at <= last; at++) begin
      logic [8:0] expected;
      expected = in_log[at];
      if (expected[8] && (at == first || !in_log[at-1][8]) && !expected[7]) begin
        expected[7:0] = expected[7:0] - 8'd1;
      end
      if (out_log[at+1][8] != expected[8] || (expected[8] && out_log[at+1][7:0] != expected[7:0])) begin
        fail($sformatf("sample %0d in 0x%03h, next sample out 0x%03h", at, in_log[at], out_log[at+1]));
      end
    end
  endtask

  task automatic test_forwarding();
    byte unsigned bytes[$];
    bit got;
    packet_t packet;
    int first;
    int hops [$] = '{1, 2, 5, 127};
    foreach (hops[index]) begin
      first = sample + 1;
      request_bytes(bytes, 8'(hops[index]), READ, STATUS, 64'd0);
      send_bytes(bytes);
      wait_packet(20, got, packet);
      if (hops[index] == 1) begin
        if (!got || packet.data[1] != 8'h01 || packet.data[9] != 8'hB9) begin
          fail("the next node did not answer a request with hop count 1");
        end
      end else if (!got || packet.length != 12 || packet.data[0] != 8'(hops[index] - 2)) begin
        fail($sformatf("request with hop count %0d came back wrong", hops[index]));
      end
      if (seen_by_next.size() == 0 || seen_by_next[$].data[0] != 8'(hops[index] - 1) || seen_by_next[$].length != 12) begin
        fail($sformatf("the next node saw a wrong header for hop count %0d", hops[index]));
      end
      for (int at = 1; at < 12; at++) begin
        if (seen_by_next[$].data[at] != bytes[at]) begin
          fail("forwarded byte changed");
        end
      end
      repeat (2) @(posedge ring_clk);
      check_forwarding(first, sample - 2);
    end
    // replies of any length, and requests for other nodes of any length
    for (int length = 1; length <= 20; length += 3) begin
      first = sample + 1;
      bytes = {8'h80};
      for (int at = 1; at < length; at++) begin
        bytes.push_back(8'($urandom()));
      end
      send_bytes(bytes);
      bytes[0] = 8'h03;
      send_bytes(bytes);
      repeat (3) @(posedge ring_clk);
      check_forwarding(first, sample - 2);
      wait_packet(4, got, packet);
      if (!got || packet.length != length || packet.data[0] != 8'h80) begin
        fail($sformatf("reply of %0d bytes not forwarded whole", length));
      end
      wait_packet(4, got, packet);
      if (!got || packet.length != length || packet.data[0] != 8'h01) begin
        fail($sformatf("request of %0d bytes for another node not forwarded whole", length));
      end
    end
    seen_by_next.delete();
  endtask

  // test: framing errors and a node that is busy
  task automatic expect_ring_error(input bit expected, input string what);
    logic [7:0] status;
    logic [63:0] read_data;
    read_status(status, read_data);
    if (read_data[5] != expected) begin
      fail($sformatf("%s: ring_error %0d", what, read_data[5]));
    end
  endtask

  task automatic test_framing();
    byte unsigned bytes[$];
    bit got;
    packet_t packet;
    expect_ring_error(1'b0, "count_before framing errors");
    for (int length = 1; length <= 16; length++) begin
      if (length == 12) begin
        continue;
      end
      request_bytes(bytes, 8'd0, WRITE, PITCH, 64'd13);
      while (bytes.size() > length) begin
        void'(bytes.pop_back());
      end
      while (bytes.size() < length) begin
        bytes.push_back(8'h55);
      end
      send_bytes(bytes);
      expect_silence(30, $sformatf("request of %0d bytes", length));
      expect_ring_error(1'b1, $sformatf("request of %0d bytes", length));
      expect_ring_error(1'b0, "after the STATUS read");
    end
    // a request while the node is busy
    grant_fixed = 1'b1;
    request_bytes(bytes, 8'd0, READ, 16'h0123, 64'd0);
    send_bytes(bytes);
    request_bytes(bytes, 8'd0, WRITE, 16'h0124, 64'h1);
    send_bytes(bytes);
    wait_packet(64, got, packet);
    if (!got || packet.data[1] != 8'h01 || packet.data[2] != map_memory[11'h123][63:56]) begin
      fail("first of two requests not answered");
    end
    expect_silence(40, "second of two requests");
    grant_fixed = 1'b0;
    expect_ring_error(1'b1, "request while busy");
    if (map_memory[11'h124] == 64'h1) begin
      fail("request dropped while busy was written");
    end
  endtask

  // test: the first packet after a ring reset
  task automatic test_after_ring_reset();
    byte unsigned bytes[$];
    logic [7:0] status;
    logic [63:0] read_data;
    bit got;
    packet_t packet;
    for (int start = 0; start <= 4; start++) begin
      @(posedge ring_clk);
      #(5ns);
      ring_rst_n = 1'b0;
      #(RESET_LENGTH);
      ring_rst_n = 1'b1;
      // the first byte is sampled at edge start + 2 after the release
      repeat (start) @(posedge ring_clk);
      request_bytes(bytes, 8'd0, READ, IDENT, 64'd0);
      send_bytes(bytes);
      wait_packet(40, got, packet);
      if (start >= 1 && (!got || packet.data[1] != 8'h09 || packet.data[9] != 8'h34)) begin
        fail($sformatf("packet starting at edge %0d after a ring reset not taken", start + 2));
      end
      if (start < 1 && got) begin
        fail($sformatf("packet starting at edge %0d after a ring reset was not ignored", start + 2));
      end
      clear_reset_seen();
    end
    // a ring reset released in the middle of a packet
    request_bytes(bytes, 8'd0, READ, IDENT, 64'd0);
    fork
      send_bytes(bytes);
      begin
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
      end
    join
    expect_silence(40, "packet cut by a ring reset");
    read_status(status, read_data);
    if (!status[DONE] || !read_data[2] || read_data[5]) begin
      fail($sformatf("STATUS after a ring reset: 0x%016h", read_data));
    end
  endtask

  // test: core in reset
  task automatic test_core_reset();
    logic [7:0] status;
    logic [63:0] read_data;
    int writes;
    expect_outcome(WRITE, 16'h1108, 64'h77, DONE, "PLATE_X0 write count_before core reset");
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    writes = map_writes;
    transact(WRITE, 16'h0042, 64'h1, status, read_data);
    if (!status[DROPPED] || !status[RESET_SEEN]) begin
      fail($sformatf("write while the core is in reset: status 0x%02h", status));
    end
    transact(READ, IDENT, 64'd0, status, read_data);
    if (!status[DROPPED]) begin
      fail($sformatf("read while the core is in reset: status 0x%02h", status));
    end
    transact(COMMIT, 16'd0, 64'd0, status, read_data);
    if (!status[DROPPED]) begin
      fail($sformatf("commit while the core is in reset: status 0x%02h", status));
    end
    transact(8'h09, 16'd0, 64'd0, status, read_data);
    if (!status[DROPPED]) begin
      fail($sformatf("unknown command while the core is in reset: status 0x%02h", status));
    end
    if (map_writes != writes || pose_sets_changed()) begin
      fail("a request changed the core while it was in reset");
    end
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_outcome(WRITE, 16'h1100, 64'h55, DONE, "write after core reset");
    expect_outcome(COMMIT, 16'h0, 64'd0, REFUSED, "commit after core reset");
    read_status(status, read_data);
    if (!status[DONE] || !read_data[2] || status[RESET_SEEN]) begin
      fail($sformatf("STATUS after core reset: status 0x%02h data 0x%016h", status, read_data));
    end
    expect_outcome(COMMIT, 16'h0, 64'd0, DONE, "commit after the STATUS read");
    if (plate_x0[1][0] != 32'h55 || active_set != 1'b1) begin
      fail("set loaded after a core reset not made active");
    end
    expect_outcome(COMMIT, 16'h0, 64'd0, DONE, "commit back to set 0");
  endtask

  function automatic bit pose_sets_changed();
    return plate_x0[0][2] != 32'd0 || pitch != {5'd20, 5'd20} || active_set != 1'b0;
  endfunction

  // test: each reset in every cycle of a transfer
  typedef enum {RESET_RING, RESET_CORE, RESET_BOTH} reset_kind_t;

  logic [63:0] map_shadow [2048];
  int sweep_outcomes [string];

  task automatic sweep_resets(input reset_kind_t kind, input byte unsigned command, input logic [15:0] address, input int offset,
                              input int quarter);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [31:0] old_origin;
    logic [7:0] status;
    logic [63:0] read_data;
    bit got;
    bit reset_after_reply;
    packet_t packet;
    int reply_sample;
    int reset_sample;
    new_value = {$urandom(), $urandom()};
    old_value = map_memory[address[10:0]];
    old_origin = plate_x0[!active_set][1];
    for (int word = 0; word < 2048; word++) begin
      map_shadow[word] = map_memory[word];
    end
    reset_sample = 0;
    reply_sample = 0;
    fork
      send_request(8'd0, command, address, new_value);
      begin
        repeat (offset) @(posedge ring_clk);
        #(quarter * RING_PERIOD / 4 + $urandom_range(9999, 0) * 1ps);
        reset_sample = sample;
        if (kind != RESET_CORE) begin
          ring_rst_n = 1'b0;
        end
        if (kind != RESET_RING) begin
          rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
      end
      begin
        wait_packet(64, got, packet);
        reply_sample = sample;
      end
    join
    repeat (4) @(posedge ring_clk);
    if (to_master.size() != 0) begin
      fail("more than one reply to one request");
      to_master.delete();
    end
    reset_after_reply = got && reply_sample < reset_sample;
    if (kind == RESET_CORE && (!got || packet.length != 10)) begin
      fail($sformatf("offset %0d: no whole reply to a request caught by a core reset", offset));
    end
    if (!got) begin
      sweep_outcomes[{kind.name(), " no reply"}]++;
    end else if (packet.length != 10) begin
      sweep_outcomes[{kind.name(), " reply cut"}]++;
    end else if (packet.data[1][DROPPED]) begin
      sweep_outcomes[{kind.name(), " dropped"}]++;
    end else if (packet.data[1][DONE]) begin
      sweep_outcomes[{kind.name(), " done"}]++;
    end else begin
      sweep_outcomes[{kind.name(), " other"}]++;
    end
    // a reply cut by a ring reset is incomplete and not judged
    if (got && packet.length == 10) begin
      status = packet.data[1];
      for (int index = 0; index < 8; index++) begin
        read_data[8*(7-index)+:8] = packet.data[2+index];
      end
      if (kind != RESET_RING && !reset_after_reply && !status[DROPPED] && !status[DONE]) begin
        fail($sformatf("offset %0d: reply status 0x%02h", offset, status));
      end
      if (status[DONE] && command == READ && address < 16'h0800 && read_data != old_value) begin
        fail($sformatf("offset %0d: read returned 0x%016h, expected 0x%016h", offset, read_data, old_value));
      end
      if (status[DONE] && command == WRITE && address < 16'h0800 && map_memory[address[10:0]] != new_value) begin
        fail($sformatf("offset %0d: write answered done was not written", offset));
      end
      if (status[DONE] && command == WRITE && address == 16'h1104 && kind == RESET_RING && plate_x0[!active_set][1] != new_value[31:0]) begin
        fail($sformatf("offset %0d: origin write answered done was not written", offset));
      end
      if (status[DROPPED] && command == WRITE && address == 16'h1104 && plate_x0[!active_set][1] != 32'd0) begin
        fail($sformatf("offset %0d: origin write answered dropped survived the core reset", offset));
      end
    end
    // whole or not at all, and nothing else touched
    for (int word = 0; word < 2048; word++) begin
      if (command == WRITE && word == int'(address) && address < 16'h0800) begin
        if (map_memory[word] != old_value && map_memory[word] != new_value) begin
          fail($sformatf("offset %0d: map word 0x%03h holds 0x%016h", offset, word, map_memory[word]));
        end
      end else if (map_memory[word] != map_shadow[word]) begin
        fail($sformatf("offset %0d: map word 0x%03h changed to 0x%016h", offset, word, map_memory[word]));
      end
    end
    if (command == WRITE && address == 16'h1104) begin
      if (kind == RESET_RING && plate_x0[!active_set][1] != old_origin && plate_x0[!active_set][1] != new_value[31:0]) begin
        fail($sformatf("offset %0d: origin holds 0x%08h", offset, plate_x0[!active_set][1]));
      end
      if (kind != RESET_RING && plate_x0[!active_set][1] != 32'd0 && plate_x0[!active_set][1] != new_value[31:0]) begin
        fail($sformatf("offset %0d: origin holds 0x%08h after a core reset", offset, plate_x0[!active_set][1]));
      end
    end
    // first access after the reset, then the word itself
    clear_reset_seen();
    expect_read(16'(address[10:0]), map_memory[address[10:0]], "map read after a reset");
    expect_outcome(WRITE, 16'h0555, {$urandom(), $urandom()}, DONE, "map write after a reset");
  endtask

  task automatic test_reset_sweeps();
    reset_kind_t kinds [3] = '{RESET_RING, RESET_CORE, RESET_BOTH};
    foreach (kinds[kind]) begin
      for (int offset = 0; offset < 44; offset++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          sweep_resets(kinds[kind], WRITE, 16'(11'($urandom())), offset, quarter);
          sweep_resets(kinds[kind], READ, 16'(11'($urandom())), offset, quarter);
          sweep_resets(kinds[kind], WRITE, 16'h1104, offset, quarter);
        end
      end
    end
    foreach (sweep_outcomes[outcome]) begin
      $display("reset sweep: %0d transfers %s", sweep_outcomes[outcome], outcome);
    end
  endtask

  // test: worst response time
  task automatic test_response_time();
    logic [7:0] status;
    logic [63:0] read_data;
    grant_fixed = 1'b1;
    measuring = 1'b1;
    for (int trial = 0; trial < 64; trial++) begin
      #($urandom_range(39999, 0) * 1ps);
      transact(READ, 16'(11'($urandom())), 64'd0, status, read_data);
    end
    measuring = 1'b0;
    grant_fixed = 1'b0;
    $display("FIGURE ring_response_cycles %0d", response_worst);
    if (response_worst > RING_RESPONSE || response_count != 64) begin
      fail($sformatf("worst response %0d ring cycles over %0d replies", response_worst, response_count));
    end
  endtask

  // test: scan mode bypass
  task automatic test_bypass();
    test_mode = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(1ns);
    if (core_rst_n || !mem_stop || ring_reset_n) begin
      fail("test mode does not bypass the reset synchronisers");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(1ns);
    if (!core_rst_n || mem_stop || !ring_reset_n) begin
      fail("test mode does not release the resets from the pins");
    end
    test_mode = 1'b0;
    both_resets();
  endtask

  // watchdog
  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int word = 0; word < 2048; word++) begin
      map_memory[word] = {$urandom(), $urandom()};
    end
    both_resets();
    check_core_reset_timing();
    both_resets();
    test_status();
    test_configuration();
    test_lane_writes();
    test_idle_busy();
    test_map();
    test_events();
    test_forwarding();
    test_framing();
    test_after_ring_reset();
    test_core_reset();
    test_response_time();
    test_reset_sweeps();
    test_bypass();
    test_status();
    $display("ring cycles %0d, map writes %0d, lane writes %0d", sample, map_writes, lane_writes);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
