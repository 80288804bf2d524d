module ordesa_mce_tb;
  import ordesa_mce_tb_pkg::*;

  localparam int ITERATING_PASSES = 3;
  localparam int BUILT_MULTIPLIERS = 4;
  localparam int BUILT_LATENCY = 75;
  localparam int RING_RESPONSE = 24;
  localparam int RING_TIMEOUT = 64;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam real NOMINAL_CLK_NS = 7.518;
  localparam real TRANSFER_CLK_NS = 100.0;
  localparam real TRAFFIC_CLK_NS = 40.0;
  localparam int ENTER_CYCLES = 5;
  localparam int LEAVE_CYCLES = 6;
  localparam int MAP_WORDS = 2048;
  localparam int MAX_POSES = 4096;
  localparam int CONFIG_TOKENS = 512;
  localparam int CONFIG_REGISTERS = 94;
  localparam int MOST_ERRORS = 40;
  localparam longint NEVER = -1000000;
  localparam int UNKNOWN = 2;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] DROPPED = 8'h04;
  localparam logic [7:0] ERROR = 8'h10;
  localparam logic [7:0] OUTCOMES = 8'h17;

  localparam logic [15:0] STATUS = 16'h2000;
  localparam logic [15:0] OFF_PLATE_COUNT = 16'h2001;
  localparam logic [15:0] THIRD_HEAD_COUNT = 16'h2002;
  localparam logic [15:0] IDENT = 16'h2003;
  localparam logic [15:0] PITCH = 16'h1180;

  // pose expectations
  localparam int EXPECT_IDENTITY = 0;
  localparam int EXPECT_TABLE0 = 1;
  localparam int EXPECT_TABLE1 = 2;
  localparam int EXPECT_ANY = 3;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_EITHER = 1;
  localparam int CHECK_ANY = 2;

  // configuration set contents
  localparam int CONTENT_RESET = 0;
  localparam int CONTENT_FIRST = 1;
  localparam int CONTENT_SECOND = 2;
  localparam int CONTENT_OFFPLATE = 3;
  localparam int CONTENT_MIXED = 4;

  localparam int MAP_FIRST = 0;
  localparam int MAP_SECOND = 1;
  localparam int MAP_OTHER = 2;

  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_STREAM = 1;
  localparam int DRIVE_RANDOM = 2;
  localparam int DRIVE_SINGLE = 3;

  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_RANDOM = 1;

  localparam int PHASE_OFF = 0;
  localparam int PHASE_ENTERING = 1;
  localparam int PHASE_HELD = 2;
  localparam int PHASE_LEAVING = 3;
  localparam int PHASE_RUN = 4;

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  typedef struct {
    longint accept;
    longint due;
    logic [7:0] tag;
    logic [191:0] first;
    logic [191:0] second;
    int check;
    bit optional;
    int index;
    bit alone;
    bit identity;
    logic [95:0] axes;
    int updates;
    longint last_update;
    longint worst_iteration;
  } flight_t;

  typedef struct {
    bit got;
    int length;
    logic [7:0] bytes [PACKET_BYTES];
    logic [7:0] status;
    logic [63:0] data;
    longint first_cycle;
    longint last_cycle;
    longint core_first;
    longint core_reply;
    int response;
    bit engine_sent;
    int engine_length;
  } transfer_t;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real clk_period = NOMINAL_CLK_NS;
  real ring_phase = 0.0;
  real clk_delay = 0.0;
  longint cycle = 0;
  longint ring_cycle = 0;

  logic pose_in_valid = 1'b0;
  logic pose_in_ready;
  logic [191:0] pose_in_data = '0;
  logic [7:0] pose_in_tag = '0;
  logic pose_out_valid;
  logic [191:0] pose_out_data;
  logic [7:0] pose_out_tag;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic master_in_valid;
  logic [7:0] master_in_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic ring_listen = 1'b0;

  ordesa_mce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pose_in_valid  (pose_in_valid),
    .pose_in_ready  (pose_in_ready),
    .pose_in_data   (pose_in_data),
    .pose_in_tag    (pose_in_tag),
    .pose_out_valid (pose_out_valid),
    .pose_out_data  (pose_out_data),
    .pose_out_tag   (pose_out_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // downstream ring node
  ordesa_mce_tb_node node (
    .ring_clk  (ring_clk),
    .cycle     (ring_cycle),
    .listen    (ring_listen),
    .in_valid  (ring_out_valid),
    .in_data   (ring_out_data),
    .out_valid (master_in_valid),
    .out_data  (master_in_data)
  );

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  logic [63:0] random_state = 64'h0;
  int lane_multipliers = 3;
  bit trace = 1'b0;
  int ii = 16;

  // bounds of the requirements; the latency itself is learned from the first output
  int latency_bound = 76;
  int iteration_bound = 18;
  longint latency = 0;
  int bound_misses = 0;
  longint max_latency = 0;
  longint worst_iteration = 0;
  longint alone_measured = 0;
  longint identity_updates = 0;
  bit update_probe = 1'b0;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [191:0] random_pose_bits();
    return {random64(), random64(), random64()};
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (node.collisions != 0) begin
      errors++;
      $display("ERROR the bench's ring node saw a packet while sending its reply (%0d times)", node.collisions);
    end
    if (latency > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (alone_measured > 0) begin
      $display("FIGURE iteration_cycles %0d", worst_iteration);
      note($sformatf("%0d poses alone in the engine had their updates timed, worst %0d cycles, bound %0d; %0d updates equal to their input",
                     alone_measured, worst_iteration, iteration_bound, identity_updates));
    end else if (!update_probe) begin
      note("no update probe in this build, so the iteration time is not measured");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      if (bound_misses > 0) begin
        $error("%0d poses over the latency bound of %0d cycles or the iteration bound of %0d cycles",
               bound_misses, latency_bound, iteration_bound);
      end
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MOST_ERRORS) begin
      $display("ERROR %0t ps, cycle %0d, ring cycle %0d: %s", $time, cycle, ring_cycle, message);
    end
    if (errors == MOST_ERRORS) begin
      $display("ERROR too many errors, the run stops here");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d, ring cycle %0d: %s", cycle, ring_cycle, message);
  endfunction

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // until the first output, a pose is due at the latency bound
  function automatic longint pose_latency();
    return latency > 0 ? latency : longint'(latency_bound);
  endfunction

  // test vectors
  logic [199:0] case_poses [MAX_POSES];
  logic [199:0] table_first [MAX_POSES];
  logic [199:0] table_second [MAX_POSES];
  logic [63:0] map_first [MAP_WORDS];
  logic [63:0] map_second [MAP_WORDS];
  logic [63:0] config_tokens [CONFIG_TOKENS];
  logic [63:0] config_first [CONFIG_REGISTERS];
  logic [63:0] config_second [CONFIG_REGISTERS];
  logic [63:0] config_offplate [CONFIG_REGISTERS];
  logic [15:0] case_counts [2];
  int case_count = 0;
  bit case_has_counts = 1'b0;

  function automatic int config_index(logic [15:0] address);
    int offset;
    if (address >= 16'h1000 && address < 16'h1080) begin
      offset = int'(address[4:0]);
      if (offset <= 6) begin
        return 19 * int'(address[6:5]) + offset;
      end
      if (offset >= 8 && offset <= 13) begin
        return 19 * int'(address[6:5]) + offset - 1;
      end
      if (offset >= 16 && offset <= 21) begin
        return 19 * int'(address[6:5]) + offset - 3;
      end
      return -1;
    end
    if (address >= 16'h1100 && address < 16'h1110 && !address[1]) begin
      return 76 + 2 * int'(address[3:2]) + int'(address[0]);
    end
    if (address == PITCH) begin
      return 84;
    end
    if (address >= 16'h1190 && address <= 16'h1192) begin
      return 85 + int'(address[1:0]);
    end
    if (address >= 16'h11A0 && address <= 16'h11A5) begin
      return 88 + int'(address[2:0]);
    end
    return -1;
  endfunction

  function automatic logic [15:0] config_address(int index);
    int head;
    int offset;
    if (index < 76) begin
      head = index / 19;
      offset = index % 19;
      if (offset >= 13) begin
        offset += 3;
      end else if (offset >= 7) begin
        offset += 1;
      end
      return 16'h1000 + 16'(32 * head + offset);
    end
    if (index < 84) begin
      return 16'h1100 + 16'(4 * ((index - 76) / 2) + (index - 76) % 2);
    end
    if (index == 84) begin
      return PITCH;
    end
    if (index < 88) begin
      return 16'h1190 + 16'(index - 85);
    end
    return 16'h11A0 + 16'(index - 88);
  endfunction

  function automatic int config_width(logic [15:0] address);
    int index;
    index = config_index(address);
    if (index >= 84) begin
      return 5;
    end
    if (index >= 76) begin
      return 32;
    end
    return (index % 19) < 2 ? 32 : 16;
  endfunction

  task automatic read_config_file(input string path, input int which);
    int index;
    logic [63:0] value;
    for (int i = 0; i < CONFIG_TOKENS; i++) begin
      config_tokens[i] = '1;
    end
    $readmemh(path, config_tokens);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      value = (i == 84) ? 64'd20 : 64'd0;
      if (which == 0) begin
        config_first[i] = value;
      end else begin
        config_second[i] = value;
      end
    end
    for (int i = 0; i + 1 < CONFIG_TOKENS; i += 2) begin
      if (config_tokens[i] === '1) begin
        break;
      end
      index = config_index(config_tokens[i][15:0]);
      if (config_tokens[i][63:16] != 0 || index < 0) begin
        fail($sformatf("%s names 0x%0h, which is no configuration register", path, config_tokens[i]));
      end else if (which == 0) begin
        config_first[index] = config_tokens[i + 1];
      end else begin
        config_second[index] = config_tokens[i + 1];
      end
    end
  endtask

  task automatic read_poses(input string path);
    for (int i = 0; i < MAX_POSES; i++) begin
      case_poses[i] = '1;
    end
    $readmemh(path, case_poses);
    case_count = 0;
    while (case_count < MAX_POSES && case_poses[case_count] !== '1) begin
      case_count++;
    end
    if (case_count == 0) begin
      fail($sformatf("%s holds no pose", path));
    end
  endtask

  task automatic read_table(input string path, input int which);
    for (int i = 0; i < MAX_POSES; i++) begin
      if (which == 0) begin
        table_first[i] = '1;
      end else begin
        table_second[i] = '1;
      end
    end
    if (which == 0) begin
      $readmemh(path, table_first);
    end else begin
      $readmemh(path, table_second);
    end
    for (int i = 0; i < case_count; i++) begin
      logic [199:0] line;
      line = which == 0 ? table_first[i] : table_second[i];
      if (line[199:192] !== case_poses[i][199:192]) begin
        fail($sformatf("%s line %0d has tag 0x%0h, the pose has 0x%0h", path, i + 1, line[199:192], case_poses[i][199:192]));
        break;
      end
    end
  endtask

  task automatic read_map(input string path, input int which);
    for (int i = 0; i < MAP_WORDS; i++) begin
      if (which == 0) begin
        map_first[i] = '0;
      end else begin
        map_second[i] = '0;
      end
    end
    if (which == 0) begin
      $readmemh(path, map_first);
    end else begin
      $readmemh(path, map_second);
    end
  endtask

  task automatic read_counts(input string path);
    logic [63:0] words [2];
    words[0] = '1;
    words[1] = '1;
    $readmemh(path, words);
    if (words[0] === '1 || words[1] === '1) begin
      fail($sformatf("%s does not hold two counts", path));
    end
    case_counts[0] = words[0][15:0];
    case_counts[1] = words[1][15:0];
    case_has_counts = 1'b1;
  endtask

  // plain cases
  task automatic read_plain_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    read_poses({folder, "poses.hex"});
    read_table({folder, "expected.hex"}, 0);
    read_map({folder, "map.hex"}, 0);
    read_config_file({folder, "config.hex"}, 0);
    read_counts({folder, "counts.hex"});
  endtask

  // map words within reach of a case's lookup points, on every plate that may hold them
  bit touched [MAP_WORDS];

  function automatic void clear_touched();
    for (int i = 0; i < MAP_WORDS; i++) begin
      touched[i] = 1'b0;
    end
  endfunction

  function automatic void mark_touched(int which);
    logic [63:0] values [CONFIG_REGISTERS];
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic signed [31:0] rz;
    real px;
    real py;
    real pitch;
    real margin;
    real row_fraction;
    real column_fraction;
    int row;
    int column;

    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      values[i] = which == 0 ? config_first[i] : config_second[i];
    end
    pitch = real'(64'd1 << values[84][4:0]);

    // a pass moves a point by far less than this, and plate select rounds to 1/64 of a pitch
    margin = 524288.0 / pitch;
    if (margin < 1.0 / 64.0) begin
      margin = 1.0 / 64.0;
    end
    for (int i = 0; i < case_count; i++) begin
      x = case_poses[i][31:0];
      y = case_poses[i][63:32];
      rz = case_poses[i][191:160];

      // the lookup halves Rz and saturates it to 18 bits before the arm multiply
      if (rz > 32'sd262142) begin
        rz = 32'sd262142;
      end else if (rz < -32'sd262144) begin
        rz = -32'sd262144;
      end

      for (int head = 0; head < 4; head++) begin
        px = real'(x) + real'(signed'(values[19 * head][31:0])) + real'(rz) * real'(signed'(values[19 * head + 2][15:0])) / 32768.0;
        py = real'(y) + real'(signed'(values[19 * head + 1][31:0])) + real'(rz) * real'(signed'(values[19 * head + 3][15:0])) / 32768.0;
        for (int plate = 0; plate < 4; plate++) begin
          row = int'($floor((py - real'(signed'(values[77 + 2 * plate][31:0]))) / pitch));
          column = int'($floor((px - real'(signed'(values[76 + 2 * plate][31:0]))) / pitch));
          row_fraction = (py - real'(signed'(values[77 + 2 * plate][31:0]))) / pitch - real'(row);
          column_fraction = (px - real'(signed'(values[76 + 2 * plate][31:0]))) / pitch - real'(column);
          for (int r = row - (row_fraction < margin ? 1 : 0); r <= row + (row_fraction > 1.0 - margin ? 2 : 1); r++) begin
            for (int k = column - (column_fraction < margin ? 1 : 0); k <= column + (column_fraction > 1.0 - margin ? 1 : 0); k++) begin
              if (r >= 0 && r < 16 && k >= 0 && k < 32) begin
                touched[512 * plate + 32 * r + k] = 1'b1;
              end
            end
          end
        end
      end
    end
  endfunction

  // a map word that no pose of the case reads, for ring tests during traffic
  function automatic logic [15:0] untouched_word();
    int address;
    address = random_range(0, MAP_WORDS - 1);
    while (touched[address]) begin
      address = (address + 1) % MAP_WORDS;
    end
    return 16'(address);
  endfunction

  // models of the engine's state
  logic [63:0] map_model [MAP_WORDS];
  logic [63:0] map_other [MAP_WORDS];
  bit map_known [MAP_WORDS];
  bit map_either [MAP_WORDS];
  int map_state = MAP_OTHER;
  int set_content [2];
  int active_set = 0;
  bit active_known = 1'b1;
  int crs_state = 1;
  int ring_error_state = 0;
  int off_sticky = 0;
  int third_sticky = 0;
  longint off_expect = 0;
  longint third_expect = 0;
  bit counts_known = 1'b1;
  longint last_due_set [2];
  longint last_accept_set [2];
  longint last_due_unknown = NEVER;
  bit commit_window = 1'b0;
  bit accept_in_window = 1'b0;
  bit map_second_table = 1'b0;

  // request probe in the register block, compiled only with tb/ordesa_mce_tb_request_probe.sv
  bit request_probe = 1'b0;
  longint arrival_cycle = NEVER;
  longint execute_cycle = NEVER;
  logic [1:0] execute_command = '0;
  logic [15:0] execute_address = '0;
  int execute_delay = -1;
  bit ack_pending = 1'b0;
  longint ack_checks = 0;

  // cycles from a commit's execution to the first pose of the new set, and from execution to ack
  int commit_delay = 1;
  int ack_delay = 3;

  initial begin
    for (int i = 0; i < MAP_WORDS; i++) begin
      map_model[i] = '0;
      map_other[i] = '0;
      map_known[i] = 1'b0;
      map_either[i] = 1'b0;
    end
    set_content[0] = CONTENT_RESET;
    set_content[1] = CONTENT_RESET;
    last_due_set[0] = NEVER;
    last_due_set[1] = NEVER;
    last_accept_set[0] = NEVER;
    last_accept_set[1] = NEVER;
  end

  function automatic int expectation_of(int content);
    if (content == CONTENT_RESET || content == CONTENT_OFFPLATE) begin
      return EXPECT_IDENTITY;
    end
    if (content == CONTENT_FIRST && map_state == MAP_FIRST) begin
      return EXPECT_TABLE0;
    end
    if (content == CONTENT_SECOND && map_state == MAP_FIRST) begin
      return EXPECT_TABLE1;
    end
    if (content == CONTENT_FIRST && map_state == MAP_SECOND && map_second_table) begin
      return EXPECT_TABLE1;
    end
    return EXPECT_ANY;
  endfunction

  function automatic logic [191:0] expected_output(int kind, int index, logic [191:0] input_pose);
    case (kind)
      EXPECT_IDENTITY: return input_pose;
      EXPECT_TABLE0: return table_first[index][191:0];
      EXPECT_TABLE1: return table_second[index][191:0];
      default: return '0;
    endcase
  endfunction

  // pose port: driver, ready model and scoreboard
  int drive_mode = DRIVE_IDLE;
  int drive_percent = 100;
  bit junk_when_waiting = 1'b1;
  bit single_pending = 1'b0;
  int pose_source = SOURCE_RANDOM;
  longint poses_left = 0;
  int case_index = 0;
  logic [191:0] next_data = '0;
  logic [7:0] next_tag = '0;
  int next_index = -1;
  bit next_on_plate = 1'b0;
  bit next_ready = 1'b0;
  logic [7:0] random_tag = '0;

  // an expectation that the next accepted pose takes in place of its set's
  bit forced_pending = 1'b0;
  logic [191:0] forced_first = '0;
  logic [191:0] forced_second = '0;
  int forced_check = CHECK_EXACT;
  int forced_off = 0;
  int forced_third = 0;

  flight_t flight [$];
  int core_phase = PHASE_OFF;
  bit pose_judging = 1'b0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  longint last_due = NEVER;
  longint last_accept = NEVER;
  longint frame_origin = 0;
  bit hold_known = 1'b0;
  logic [191:0] held_data = '0;
  logic [7:0] held_tag = '0;
  bit either_new_seen = 1'b0;
  bit pass_clean = 1'b0;

  longint accepted = 0;
  longint dropped = 0;
  longint outputs_checked = 0;

  // the last output judged: its cycle, acceptance and which expectation it matched (0 neither, 1 first, 2 second)
  longint output_cycle = NEVER;
  longint output_accept = NEVER;
  int output_match = 0;
  longint first_accept_cycle = 0;
  longint last_accept_cycle = 0;
  longint stream_accepts = 0;

  function automatic logic [31:0] random_axis();
    case (random32() % 16)
      0: return 32'h7FFF_FFFF;
      1: return 32'h8000_0000;
      2: return 32'h0000_0000;
      3: return 32'hFFFF_FFFF;
      default: return random32();
    endcase
  endfunction

  // positions in the first cell of plate 0 under the reset configuration, or left of every plate, so that a
  // head offset left over from an earlier set moves a head off the plate
  function automatic void random_pose(output logic [191:0] pose, output bit on_plate);
    logic [31:0] x;
    logic [31:0] y;
    on_plate = (random32() % 8) != 0;
    if (on_plate) begin
      x = 32'h0001_0000 + random32() % 32'h0003_0000;
      y = 32'h0001_0000 + random32() % 32'h0003_0000;
    end else begin
      x = -(32'h0040_0000 + random32() % 32'h1F00_0000);
      y = random32();
    end
    pose = {random_axis(), random_axis(), random_axis(), random_axis(), y, x};
  endfunction

  function automatic void prepare_pose();
    if (pose_source == SOURCE_CASE) begin
      next_index = case_index;
      next_data = case_poses[case_index][191:0];
      next_tag = case_poses[case_index][199:192];
      next_on_plate = 1'b0;
      case_index = (case_index + 1) % case_count;
    end else begin
      next_index = -1;
      random_pose(next_data, next_on_plate);
      next_tag = random_tag;
      random_tag++;
    end
    next_ready = 1'b1;
  endfunction

  // predicted off-plate and third-head passes
  function automatic void pose_events(int content, output int off, output int third, output bit known);
    off = 0;
    third = 0;
    known = 1'b1;
    if (content == CONTENT_RESET && pose_source == SOURCE_RANDOM) begin
      if (next_on_plate) begin
        third = 4;
      end else begin
        off = 4;
      end
    end else if (content == CONTENT_OFFPLATE) begin
      off = 4;
    end else if ((content == CONTENT_FIRST || content == CONTENT_SECOND) && pose_source == SOURCE_CASE) begin
      known = case_has_counts && case_counts[0] == 0 && case_counts[1] == 0;
    end else begin
      known = 1'b0;
    end
  endfunction

  function automatic void add_events(int off, int third);
    if (off > 0) begin
      off_expect += off;
      off_sticky = 1;
    end
    if (third > 0) begin
      third_expect += third;
      third_sticky = 1;
    end
  endfunction

  function automatic void record_accept();
    flight_t entry;
    int content;
    int off;
    int third;
    bit known;
    int other_off;
    int other_third;
    bit other_known;

    accepted++;
    last_accept = cycle;
    accept_in_window = commit_window;
    if (core_phase != PHASE_RUN) begin
      dropped++;
      return;
    end
    if (cycle >= last_due) begin
      frame_origin = cycle;
    end

    // poses alone in the engine from acceptance to output have their updates timed
    foreach (flight[i]) begin
      flight[i].alone = 1'b0;
    end

    content = set_content[active_set];
    entry.accept = cycle;
    entry.due = cycle + pose_latency();
    entry.tag = next_tag;
    entry.index = next_index;
    entry.optional = 1'b0;
    entry.alone = flight.size() == 0 && cycle > last_due;
    entry.identity = !commit_window && expectation_of(content) == EXPECT_IDENTITY;
    entry.axes = {next_data[191:160], next_data[63:0]};
    entry.updates = 0;
    entry.last_update = cycle;
    entry.worst_iteration = 0;
    entry.first = expected_output(expectation_of(content), next_index, next_data);
    entry.second = entry.first;
    entry.check = expectation_of(content) == EXPECT_ANY ? CHECK_ANY : CHECK_EXACT;
    pose_events(content, off, third, known);
    if (commit_window) begin
      entry.second = expected_output(expectation_of(set_content[1 - active_set]), next_index, next_data);
      if (expectation_of(set_content[1 - active_set]) == EXPECT_ANY || entry.check == CHECK_ANY) begin
        entry.check = CHECK_ANY;
      end else begin
        entry.check = CHECK_EITHER;
      end
      pose_events(set_content[1 - active_set], other_off, other_third, other_known);
      if (!other_known || other_off != off || other_third != third) begin
        known = 1'b0;
      end
      last_due_unknown = entry.due;
    end else begin
      last_due_set[active_set] = entry.due;
      last_accept_set[active_set] = cycle;
    end
    if (forced_pending) begin
      entry.first = forced_first;
      entry.second = forced_second;
      entry.check = forced_check;
      entry.identity = 1'b0;
      off = forced_off;
      third = forced_third;
      known = 1'b1;
      forced_pending = 1'b0;
    end
    flight.push_back(entry);
    last_due = entry.due;

    if (known) begin
      add_events(off, third);
    end else if (pose_source == SOURCE_CASE && case_has_counts && !commit_window
                 && (content == CONTENT_FIRST || content == CONTENT_SECOND)) begin
      // case counts are known per complete pass only
      if (next_index == 0) begin
        pass_clean = 1'b1;
      end
      if (off_sticky == 0) off_sticky = UNKNOWN;
      if (third_sticky == 0) third_sticky = UNKNOWN;
      if (next_index == case_count - 1) begin
        if (pass_clean) begin
          off_expect += case_counts[0];
          third_expect += case_counts[1];
          if (case_counts[0] != 0) off_sticky = 1;
          if (case_counts[1] != 0) third_sticky = 1;
        end else begin
          counts_known = 1'b0;
        end
        pass_clean = 1'b0;
      end else if (!pass_clean) begin
        counts_known = 1'b0;
      end
    end else begin
      counts_known = 1'b0;
      off_sticky = UNKNOWN;
      third_sticky = UNKNOWN;
    end

    if (stream_accepts == 0) begin
      first_accept_cycle = cycle;
    end
    last_accept_cycle = cycle;
    stream_accepts++;
  endfunction

  function automatic void pose_observe();
    flight_t entry;
    bit matches_first;
    bit matches_second;

    // in test mode rst_n acts on the core's registers directly, with no synchroniser
    if (core_phase == PHASE_ENTERING && cycle > core_fall_cycle + (test_mode ? 0 : ENTER_CYCLES)) begin
      core_phase = PHASE_HELD;
      pose_judging = 1'b1;
    end
    if (core_phase == PHASE_HELD && rst_n && (test_mode || cycle > core_rise_cycle + 1)) begin
      core_phase = PHASE_LEAVING;
    end
    if (core_phase == PHASE_LEAVING) begin
      if (pose_in_ready) begin
        core_phase = PHASE_RUN;
        last_due = NEVER;
      end else if (cycle > core_rise_cycle + (test_mode ? 2 : LEAVE_CYCLES)) begin
        fail($sformatf("pose_in_ready still low %0d cycles after rst_n rose", cycle - core_rise_cycle));
        core_phase = PHASE_RUN;
        last_due = NEVER;
      end
    end
    if (!pose_judging) begin
      return;
    end

    // the first output sets the latency, and every later pose must keep it
    if (pose_out_valid && latency == 0 && flight.size() > 0 && cycle - flight[0].accept <= latency_bound) begin
      learn_latency(cycle - flight[0].accept);
    end

    // outputs
    while (flight.size() > 0 && (latency > 0 ? flight[0].due < cycle : cycle - flight[0].accept > latency_bound)) begin
      if (!flight[0].optional) begin
        if (latency == 0) begin
          bound_misses++;
          fail($sformatf("no output within the latency bound of %0d cycles for tag 0x%0h accepted in cycle %0d",
                         latency_bound, flight[0].tag, flight[0].accept));
        end else begin
          fail($sformatf("no output for tag 0x%0h accepted in cycle %0d", flight[0].tag, flight[0].accept));
        end
      end
      void'(flight.pop_front());
    end
    if (flight.size() > 0 && latency > 0 && flight[0].due == cycle) begin
      entry = flight.pop_front();
      if (pose_out_valid) begin
        outputs_checked++;
        judge_updates(entry);
        if (trace) begin
          $display("TRACE output tag 0x%02h line %0d accepted %0d check %0d", entry.tag, entry.index + 1, entry.accept, entry.check);
        end
        max_latency = max_of(max_latency, cycle - entry.accept);
        if (pose_out_tag !== entry.tag) begin
          fail($sformatf("pose_out_tag 0x%0h, expected 0x%0h (pose accepted in cycle %0d)", pose_out_tag, entry.tag, entry.accept));
        end
        matches_first = pose_out_data === entry.first;
        matches_second = pose_out_data === entry.second;
        output_cycle = cycle;
        output_accept = entry.accept;
        output_match = matches_first ? 1 : (matches_second ? 2 : 0);
        case (entry.check)
          CHECK_EXACT: begin
            if (!matches_first) begin
              fail($sformatf("pose_out_data of tag 0x%0h (case line %0d, accepted in cycle %0d) is %h, expected %h",
                             entry.tag, entry.index + 1, entry.accept, pose_out_data, entry.first));
            end
          end
          CHECK_EITHER: begin
            if (!matches_first && !matches_second) begin
              fail($sformatf("pose_out_data of tag 0x%0h (case line %0d) is %h, which is neither the old set's %h nor the new set's %h",
                             entry.tag, entry.index + 1, pose_out_data, entry.first, entry.second));
            end else if (matches_second && !matches_first) begin
              either_new_seen = 1'b1;
            end else if (matches_first && !matches_second && either_new_seen) begin
              fail($sformatf("tag 0x%0h used the old configuration set after a pose that used the new one", entry.tag));
            end
          end
          default: ;
        endcase
      end else if (!entry.optional) begin
        fail($sformatf("pose_out_valid low in cycle %0d, when tag 0x%0h accepted in cycle %0d was due", cycle, entry.tag, entry.accept));
      end
    end else if (pose_out_valid) begin
      fail("pose_out_valid high with no pose due");
    end

    // outputs hold between poses
    if (pose_out_valid) begin
      held_data = pose_out_data;
      held_tag = pose_out_tag;
      hold_known = 1'b1;
    end else if (hold_known && (pose_out_data !== held_data || pose_out_tag !== held_tag)) begin
      fail($sformatf("pose_out_data or pose_out_tag changed with pose_out_valid low (tag 0x%0h to 0x%0h)", held_tag, pose_out_tag));
      held_data = pose_out_data;
      held_tag = pose_out_tag;
    end

    // ready
    if (core_phase == PHASE_HELD && pose_in_ready) begin
      fail("pose_in_ready high while the core is in reset");
    end
    if (core_phase == PHASE_RUN) begin
      if (cycle > last_due && !pose_in_ready) begin
        fail($sformatf("pose_in_ready low with the engine empty (last pose due in cycle %0d)", last_due));
      end else if (cycle < last_due && pose_in_ready !== ((cycle - frame_origin) % ii == 0)) begin
        fail($sformatf("pose_in_ready %0d in cycle %0d of the frame that began in cycle %0d, with poses in flight",
                       pose_in_ready, (cycle - frame_origin) % ii, frame_origin));
      end
    end
  endfunction

  function automatic void learn_latency(longint measured);
    longint shift;
    latency = measured;
    note($sformatf("outputs come %0d cycles after acceptance (bound %0d)", latency, latency_bound));
    if (lane_multipliers == BUILT_MULTIPLIERS && latency != BUILT_LATENCY) begin
      fail($sformatf("outputs come %0d cycles after acceptance, the built configuration's latency is %0d", latency, BUILT_LATENCY));
    end
    shift = longint'(latency_bound) - latency;
    foreach (flight[i]) begin
      flight[i].due -= shift;
    end
    if (last_due != NEVER) last_due -= shift;
    if (last_due_set[0] != NEVER) last_due_set[0] -= shift;
    if (last_due_set[1] != NEVER) last_due_set[1] -= shift;
    if (last_due_unknown != NEVER) last_due_unknown -= shift;
  endfunction

  // update register loads, from the probe in the reduction unit
  function automatic void update_probe_present();
    update_probe = 1'b1;
  endfunction

  // called in the first cycle in which the update register holds an update, the cycle that the
  // iteration bound counts to
  function automatic void update_load(logic [31:0] x, logic [31:0] y, logic [31:0] rz);
    longint update_cycle;
    longint iteration;
    update_cycle = cycle;
    if (core_phase != PHASE_RUN || !pose_judging || flight.size() == 0 || !flight[0].alone || flight[0].accept >= cycle - 1) begin
      return;
    end
    iteration = update_cycle - flight[0].last_update;
    flight[0].updates++;
    flight[0].last_update = update_cycle;
    flight[0].worst_iteration = max_of(flight[0].worst_iteration, iteration);
    if (trace) begin
      $display("TRACE update %0d of tag 0x%02h in cycle %0d, %0d cycles after the last", flight[0].updates, flight[0].tag,
               update_cycle - flight[0].accept, iteration);
    end

    // under a set that corrects nothing, each update is the input pose itself
    if (flight[0].identity) begin
      identity_updates++;
      if ({rz, y, x} !== flight[0].axes) begin
        fail($sformatf("update %0d of tag 0x%02h holds x %h y %h rz %h, the pose's own axes are %h", flight[0].updates,
                       flight[0].tag, x, y, rz, flight[0].axes));
      end
    end
  endfunction

  function automatic void judge_updates(flight_t entry);
    if (!entry.alone || !update_probe || entry.optional) begin
      return;
    end
    if (entry.updates != ITERATING_PASSES) begin
      fail($sformatf("tag 0x%02h, alone in the engine, had %0d updates, expected %0d", entry.tag, entry.updates, ITERATING_PASSES));
      return;
    end
    alone_measured++;
    worst_iteration = max_of(worst_iteration, entry.worst_iteration);
    if (entry.worst_iteration > iteration_bound) begin
      bound_misses++;
      fail($sformatf("tag 0x%02h accepted in cycle %0d took %0d cycles for one iteration, bound %0d", entry.tag, entry.accept,
                     entry.worst_iteration, iteration_bound));
    end
  endfunction

  task automatic pose_drive();
    bit offer;
    case (drive_mode)
      DRIVE_STREAM: offer = 1'b1;
      DRIVE_RANDOM: offer = (random32() % 100) < drive_percent;
      DRIVE_SINGLE: offer = single_pending;
      default: offer = 1'b0;
    endcase
    if (poses_left <= 0) begin
      offer = 1'b0;
    end
    if (offer && !next_ready) begin
      prepare_pose();
    end
    pose_in_valid <= offer;
    if (offer && (pose_in_ready || !junk_when_waiting)) begin
      pose_in_data <= next_data;
      pose_in_tag <= next_tag;
    end else begin
      pose_in_data <= random_pose_bits();
      pose_in_tag <= 8'(random32());
    end
    if (offer && pose_in_ready) begin
      record_accept();
      next_ready = 1'b0;
      single_pending = 1'b0;
      poses_left--;
    end
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      pose_observe();
      pose_drive();
    end
  end

  // test steps act just after a falling edge, so the driver sees them at the next one
  task automatic step_clk(input int count);
    repeat (count) @(negedge clk);
    #(0.01);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic stop_poses();
    step_clk(1);
    drive_mode = DRIVE_IDLE;
    step_clk(1);
    while (flight.size() > 0 || cycle <= last_due + 1) begin
      step_clk(1);
    end
  endtask

  task automatic start_stream(input int source, input longint count, input int mode, input int percent);
    step_clk(1);
    pose_source = source;
    poses_left = count;
    drive_percent = percent;
    next_ready = 1'b0;
    drive_mode = mode;
  endtask

  task automatic wait_poses_sent();
    while (poses_left > 0) begin
      step_clk(1);
    end
  endtask

  // ring master
  packet_t received [$];
  packet_t arriving;
  bit arriving_now = 1'b0;
  longint request_first_cycle = 0;
  longint request_last_cycle = 0;
  longint request_core_first = 0;
  longint request_core_last = 0;
  event request_sent;
  bit request_active = 1'b0;
  bit ring_lenient = 1'b0;
  int ring_reset_edges = 0;
  int max_response = 0;
  longint ring_requests = 0;

  always @(negedge ring_clk) begin
    if (ring_listen && master_in_valid) begin
      if (!arriving_now) begin
        arriving_now = 1'b1;
        arriving.first_cycle = ring_cycle;
        arriving.length = 0;
      end
      if (arriving.length < PACKET_BYTES) begin
        arriving.bytes[arriving.length] = master_in_data;
      end
      arriving.length++;
    end else if (arriving_now) begin
      arriving_now = 1'b0;
      received.push_back(arriving);
    end
  end

  always @(posedge ring_clk) begin
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_listen && ring_reset_edges >= 3 && ring_out_valid) begin
      fail("ring_out_valid high while the ring node is in reset");
    end
  end

  function automatic bit nominal_clocks();
    return clk_period <= NOMINAL_CLK_NS * 1.01;
  endfunction

  task automatic ring_send(input logic [7:0] bytes [PACKET_BYTES], input int count, input longint start_cycle);
    @(negedge ring_clk);
    while (ring_cycle < start_cycle) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        @(negedge ring_clk);
      end
      if (i == 0) begin
        request_first_cycle = ring_cycle;
        request_core_first = cycle;
        request_active = 1'b1;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
      request_last_cycle = ring_cycle;
    end
    request_core_last = cycle;
    ->request_sent;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'(random32());
    request_active = 1'b0;
  endtask

  function automatic string packet_text(packet_t packet);
    string text;
    text = "";
    for (int i = 0; i < packet.length && i < PACKET_BYTES; i++) begin
      text = {text, $sformatf(" %02h", packet.bytes[i])};
    end
    return text;
  endfunction

  function automatic void make_request(int hop, logic [7:0] command, logic [15:0] address, logic [63:0] data,
                                      output logic [7:0] request [PACKET_BYTES]);
    for (int i = 0; i < PACKET_BYTES; i++) begin
      request[i] = 8'(random32());
    end
    request[0] = {1'b0, 7'(hop)};
    request[1] = command;
    request[2] = address[15:8];
    request[3] = address[7:0];
    for (int i = 0; i < 8; i++) begin
      request[4 + i] = data[63 - 8 * i -: 8];
    end
  endfunction

  // one ring request
  task automatic ring_transact(input int hop, input logic [7:0] command, input logic [15:0] address,
                               input logic [63:0] data, input longint start_cycle, input int length,
                               output transfer_t transfer);
    logic [7:0] request [PACKET_BYTES];
    packet_t engine;
    packet_t back;
    longint deadline;

    if (!ring_lenient && received.size() != 0) begin
      fail($sformatf("the master received a packet that answers no request:%s", packet_text(received[0])));
    end
    if (!ring_lenient && node.seen.size() != 0) begin
      fail($sformatf("the engine sent a packet that answers no request:%s", packet_text(node.seen[0])));
    end
    received.delete();
    node.seen.delete();

    make_request(hop, command, address, data, request);
    ring_requests++;

    transfer.got = 1'b0;
    transfer.length = 0;
    transfer.status = '0;
    transfer.data = '0;
    transfer.response = -1;
    transfer.engine_sent = 1'b0;
    transfer.engine_length = 0;
    for (int i = 0; i < PACKET_BYTES; i++) begin
      transfer.bytes[i] = '0;
    end
    ring_send(request, length, start_cycle);
    transfer.first_cycle = request_first_cycle;
    transfer.last_cycle = request_last_cycle;
    transfer.core_first = request_core_first;

    deadline = request_last_cycle + RING_TIMEOUT + 2;
    while (received.size() == 0 && (ring_cycle <= deadline || arriving_now)) begin
      @(negedge ring_clk);
    end
    transfer.core_reply = cycle;

    if (received.size() > 0) begin
      back = received.pop_front();
      transfer.got = 1'b1;
      transfer.length = back.length;
      for (int i = 0; i < PACKET_BYTES; i++) begin
        transfer.bytes[i] = back.bytes[i];
      end
      transfer.status = back.bytes[1];
      for (int i = 0; i < 8; i++) begin
        transfer.data = {transfer.data[55:0], back.bytes[2 + i]};
      end
    end

    if (hop == 0) begin
      if (node.seen.size() > 0) begin
        engine = node.seen.pop_front();
        transfer.engine_sent = 1'b1;
        transfer.engine_length = engine.length;
        transfer.response = int'(engine.first_cycle - (transfer.last_cycle + 1));
        if (transfer.got && (back.length != engine.length || back.first_cycle != engine.first_cycle + 1
                             || packet_text(back) != packet_text(engine))) begin
          fail("a reply changed on its way through the bench's node");
        end
        if (engine.length == 10 && nominal_clocks()) begin
          max_response = int'(max_of(max_response, transfer.response));
          if (transfer.response > RING_RESPONSE || transfer.response < 1) begin
            fail($sformatf("the reply began %0d ring cycles after the last request byte arrived (at most %0d)",
                           transfer.response, RING_RESPONSE));
          end
        end
      end else if (transfer.got && !ring_lenient) begin
        fail("the master received a packet that the engine did not send");
      end
    end else if (length == 12) begin
      // the engine forwards the request one cycle later with the hop count one lower
      if (node.seen.size() == 0) begin
        fail($sformatf("the engine did not forward a request with hop count %0d", hop));
      end else begin
        engine = node.seen.pop_front();
        request[0] = request[0] - 8'd1;
        if (engine.length != 12 || engine.first_cycle != transfer.first_cycle + 1) begin
          fail($sformatf("a forwarded request left the engine %0d cycles after it arrived, %0d bytes long",
                         engine.first_cycle - transfer.first_cycle, engine.length));
        end
        for (int i = 0; i < 12; i++) begin
          if (engine.bytes[i] !== request[i]) begin
            fail($sformatf("forwarded request byte %0d is 0x%02h, expected 0x%02h", i, engine.bytes[i], request[i]));
            break;
          end
        end
        if (hop >= 2 && transfer.got) begin
          request[0] = request[0] - 8'd1;
          if (back.length != 12 || back.bytes[0] !== request[0]) begin
            fail($sformatf("a request for a node beyond the ring came back as%s", packet_text(back)));
          end
        end
      end
    end
  endtask

  function automatic string packet_text_of(transfer_t transfer);
    string text;
    text = "";
    for (int i = 0; i < transfer.length && i < PACKET_BYTES; i++) begin
      text = {text, $sformatf(" %02h", transfer.bytes[i])};
    end
    return text;
  endfunction

  function automatic bit reply_well_formed(transfer_t transfer, logic [7:0] command);
    logic [7:0] outcome;
    if (!transfer.got) begin
      return 1'b0;
    end
    if (transfer.length != 10) begin
      fail($sformatf("a reply of %0d bytes, header 0x%02h", transfer.length, transfer.bytes[0]));
      return 1'b0;
    end
    if (transfer.bytes[0] !== 8'h80) begin
      fail($sformatf("reply header 0x%02h", transfer.bytes[0]));
      return 1'b0;
    end
    outcome = transfer.status & OUTCOMES;
    if (transfer.status[7:5] != 0 || !(outcome == DONE || outcome == REFUSED || outcome == DROPPED || outcome == ERROR)) begin
      fail($sformatf("reply status 0x%02h does not hold exactly one outcome", transfer.status));
      return 1'b0;
    end
    if (transfer.data != 0 && !(command == READ && outcome == DONE)) begin
      fail($sformatf("reply with status 0x%02h carries data 0x%016h", transfer.status, transfer.data));
    end
    return 1'b1;
  endfunction

  function automatic string outcome_name(logic [7:0] status);
    case (status & OUTCOMES)
      DONE: return "done";
      REFUSED: return "refused";
      DROPPED: return "dropped";
      ERROR: return "error";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  // idle_free as the bench can tell it over a request's window: 0, 1 or UNKNOWN
  function automatic int idle_free_expect(longint core_first, longint core_reply);
    int idle;
    if (!active_known) begin
      return UNKNOWN;
    end
    idle = 1 - active_set;
    if (max_of(last_due_set[idle], last_due_unknown) < core_first) begin
      return 1;
    end
    if (last_due_set[idle] > core_reply && last_accept_set[idle] < core_first) begin
      return 0;
    end
    return UNKNOWN;
  endfunction

  function automatic bit quiet_over(transfer_t transfer);
    return last_due < transfer.core_first && last_accept < transfer.core_first && core_phase == PHASE_RUN;
  endfunction

  function automatic void check_seen_bit(transfer_t transfer, int expected);
    if (expected != UNKNOWN && transfer.status[3] !== expected[0]) begin
      fail($sformatf("reply status 0x%02h: core_reset_seen %0d, expected %0d", transfer.status, transfer.status[3], expected));
    end
  endfunction

  function automatic void expect_outcome(transfer_t transfer, logic [7:0] allowed, string what);
    if (((transfer.status & OUTCOMES) & allowed) == 0) begin
      fail($sformatf("%s: reply %s (status 0x%02h)", what, outcome_name(transfer.status), transfer.status));
    end
  endfunction

  function automatic void check_map_word(int address, logic [63:0] data);
    if (map_either[address]) begin
      if (data !== map_model[address] && data !== map_other[address]) begin
        fail($sformatf("map word 0x%03h reads 0x%016h, neither its old 0x%016h nor its new 0x%016h value",
                       address, data, map_model[address], map_other[address]));
      end
      map_model[address] = data;
      map_either[address] = 1'b0;
      map_known[address] = 1'b1;
    end else if (map_known[address] && data !== map_model[address]) begin
      fail($sformatf("map word 0x%03h reads 0x%016h, expected 0x%016h", address, data, map_model[address]));
    end
  endfunction

  function automatic void write_check(transfer_t transfer, logic [15:0] address, logic [63:0] data);
    logic [7:0] allowed;
    if (address < MAP_WORDS) begin
      allowed = DONE;
    end else if (config_index(address) >= 0) begin
      case (idle_free_expect(transfer.core_first, transfer.core_reply))
        0: allowed = REFUSED;
        1: allowed = DONE;
        default: allowed = DONE | REFUSED;
      endcase
    end else begin
      allowed = ERROR;
    end
    expect_outcome(transfer, allowed, $sformatf("write 0x%016h to 0x%04h", data, address));
    check_seen_bit(transfer, crs_state);
    if (address < MAP_WORDS && (transfer.status & OUTCOMES) == DONE) begin
      map_model[address] = data;
      map_known[address] = 1'b1;
      map_either[address] = 1'b0;
    end
  endfunction

  // register and map reads
  function automatic void read_check(transfer_t transfer, logic [15:0] address);
    logic [7:0] allowed;
    logic [63:0] data;
    longint off_count;
    longint third_count;

    data = transfer.data;
    if (address < MAP_WORDS || (address >= OFF_PLATE_COUNT && address <= IDENT)) begin
      allowed = DONE;
    end else begin
      allowed = ERROR;
    end
    expect_outcome(transfer, allowed, $sformatf("read of 0x%04h", address));
    check_seen_bit(transfer, crs_state);
    if ((transfer.status & OUTCOMES) != DONE) begin
      return;
    end
    off_count = off_expect > 65535 ? 65535 : off_expect;
    third_count = third_expect > 65535 ? 65535 : third_expect;
    if (address < MAP_WORDS) begin
      check_map_word(address, data);
    end else if (address == IDENT) begin
      if (data[63:4] != 60'h4D3 || data[3:0] < 2 || data[3:0] > 4) begin
        fail($sformatf("IDENT reads 0x%016h", data));
      end
    end else begin
      if (data[63:16] != 0) begin
        fail($sformatf("counter 0x%04h reads 0x%016h, wider than 16 bits", address, data));
      end
      if (quiet_over(transfer) && counts_known) begin
        if (address == OFF_PLATE_COUNT && data[15:0] != 16'(off_count)) begin
          fail($sformatf("OFF_PLATE_COUNT reads %0d, expected %0d", data[15:0], off_count));
        end
        if (address == THIRD_HEAD_COUNT && data[15:0] != 16'(third_count)) begin
          fail($sformatf("THIRD_HEAD_COUNT reads %0d, expected %0d", data[15:0], third_count));
        end
      end
    end
  endfunction

  function automatic void status_check(transfer_t transfer);
    logic [7:0] value;
    int idle_free;
    bit quiet;

    value = transfer.data[7:0];
    expect_outcome(transfer, DONE, "STATUS read");
    if ((transfer.status & OUTCOMES) != DONE) begin
      return;
    end
    check_seen_bit(transfer, 0);
    if (transfer.data[63:6] != 0) begin
      fail($sformatf("STATUS reads 0x%016h, with reserved bits set", transfer.data));
    end
    if (active_known && value[0] !== active_set[0]) begin
      fail($sformatf("STATUS active_set %0d, expected %0d", value[0], active_set));
    end
    idle_free = idle_free_expect(transfer.core_first, transfer.core_reply);
    if (idle_free != UNKNOWN && value[1] !== idle_free[0]) begin
      fail($sformatf("STATUS idle_free %0d, expected %0d", value[1], idle_free));
    end
    if (crs_state != UNKNOWN && value[2] !== crs_state[0]) begin
      fail($sformatf("STATUS core_reset_seen %0d, expected %0d", value[2], crs_state));
    end
    quiet = quiet_over(transfer);
    if (quiet && off_sticky != UNKNOWN && value[3] !== off_sticky[0]) begin
      fail($sformatf("STATUS off_plate %0d, expected %0d", value[3], off_sticky));
    end
    if (quiet && third_sticky != UNKNOWN && value[4] !== third_sticky[0]) begin
      fail($sformatf("STATUS third_head %0d, expected %0d", value[4], third_sticky));
    end
    if (ring_error_state != UNKNOWN && value[5] !== ring_error_state[0]) begin
      fail($sformatf("STATUS ring_error %0d, expected %0d", value[5], ring_error_state));
    end
    crs_state = 0;
    ring_error_state = 0;
    off_sticky = quiet ? 0 : UNKNOWN;
    third_sticky = quiet ? 0 : UNKNOWN;
  endfunction

  function automatic void commit_check(transfer_t transfer, bit ok);
    logic [7:0] allowed;
    case (crs_state)
      0: allowed = DONE;
      1: allowed = REFUSED;
      default: allowed = DONE | REFUSED;
    endcase
    if (ok) begin
      expect_outcome(transfer, allowed, "commit");
      check_seen_bit(transfer, crs_state);
    end
    if (ok && (transfer.status & OUTCOMES) == DONE) begin
      active_set = 1 - active_set;
    end else begin
      // the set did not change, so the poses of the window used the old one
      foreach (flight[i]) begin
        if (flight[i].check == CHECK_EITHER) begin
          flight[i].check = CHECK_EXACT;
        end
      end
      if (last_due_unknown > last_due_set[active_set]) begin
        last_due_set[active_set] = last_due_unknown;
        last_accept_set[active_set] = last_due_unknown - pose_latency();
      end
    end
    commit_window = 1'b0;
  endfunction

  // every ring request goes through one process, so its code is built once
  localparam int OP_TRANSACT = 0;
  localparam int OP_ACCESS = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_COMMIT = 5;

  bit op_pending = 1'b0;
  int op_kind = OP_TRANSACT;
  int op_hop = 0;
  logic [7:0] op_command = '0;
  logic [15:0] op_address = '0;
  logic [63:0] op_data = '0;
  longint op_start = 0;
  int op_length = 12;
  transfer_t op_transfer;
  bit op_ok = 1'b0;

  always begin : master
    wait (op_pending);
    if (op_kind == OP_COMMIT) begin
      either_new_seen = 1'b0;
      commit_window = 1'b1;
    end
    ring_transact(op_hop, op_command, op_address, op_data, op_start, op_length, op_transfer);
    op_ok = 1'b0;
    if (op_kind != OP_TRANSACT) begin
      if (!op_transfer.got) begin
        fail($sformatf("no reply to command 0x%02h at 0x%04h", op_command, op_address));
      end else begin
        op_ok = reply_well_formed(op_transfer, op_command);
      end
    end
    case (op_kind)
      OP_WRITE: if (op_ok) write_check(op_transfer, op_address, op_data);
      OP_READ: if (op_ok) read_check(op_transfer, op_address);
      OP_STATUS: if (op_ok) status_check(op_transfer);
      OP_COMMIT: commit_check(op_transfer, op_ok);
      default: ;
    endcase
    if (trace) begin
      $display("TRACE ring request %0d hop %0d command 0x%02h address 0x%04h data 0x%016h, core cycles %0d to %0d, reply%s",
               op_kind, op_hop, op_command, op_address, op_data, op_transfer.core_first, op_transfer.core_reply, packet_text_of(op_transfer));
    end
    op_pending = 1'b0;
  end

  task automatic master_request(input int kind, input int hop, input logic [7:0] command, input logic [15:0] address,
                                input logic [63:0] data, input longint start_cycle, input int length);
    wait (!op_pending);
    op_kind = kind;
    op_hop = hop;
    op_command = command;
    op_address = address;
    op_data = data;
    op_start = start_cycle;
    op_length = length;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic transact(input int hop, input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
                          input longint start_cycle, input int length, output transfer_t transfer);
    master_request(OP_TRANSACT, hop, command, address, data, start_cycle, length);
    transfer = op_transfer;
  endtask

  // requests to the engine
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
                        input longint start_cycle, output transfer_t transfer, output bit ok);
    master_request(OP_ACCESS, 0, command, address, data, start_cycle, 12);
    transfer = op_transfer;
    ok = op_ok;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [63:0] data, output logic [7:0] outcome);
    master_request(OP_WRITE, 0, WRITE, address, data, 0, 12);
    outcome = op_transfer.status & OUTCOMES;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [63:0] data, output logic [7:0] outcome);
    master_request(OP_READ, 0, READ, address, 64'h0, 0, 12);
    data = op_transfer.data;
    outcome = op_transfer.status & OUTCOMES;
  endtask

  task automatic read_status(output logic [7:0] value, output logic [7:0] outcome);
    master_request(OP_STATUS, 0, READ, STATUS, 64'h0, 0, 12);
    value = op_transfer.data[7:0];
    outcome = op_transfer.status & OUTCOMES;
  endtask

  task automatic read_status_at(input longint start_cycle, output logic [7:0] value, output logic [7:0] outcome);
    master_request(OP_STATUS, 0, READ, STATUS, 64'h0, start_cycle, 12);
    value = op_transfer.data[7:0];
    outcome = op_transfer.status & OUTCOMES;
  endtask

  task automatic commit_set(output logic [7:0] outcome);
    master_request(OP_COMMIT, 0, COMMIT, 16'(random32()), random64(), 0, 12);
    outcome = op_ok ? op_transfer.status & OUTCOMES : 8'h00;
  endtask

  task automatic read_ident();
    logic [63:0] data;
    logic [7:0] outcome;
    reg_read(IDENT, data, outcome);
    if (outcome == DONE && data[3:0] >= 2 && data[3:0] <= 4) begin
      lane_multipliers = int'(data[3:0]);
      ii = 48 / lane_multipliers;
    end
  endtask

  task automatic check_counters();
    logic [63:0] data;
    logic [7:0] outcome;
    reg_read(OFF_PLATE_COUNT, data, outcome);
    reg_read(THIRD_HEAD_COUNT, data, outcome);
  endtask

  // idle set load
  task automatic load_config(input int which, input bit garbage);
    int order [CONFIG_REGISTERS];
    int swap;
    int other;
    logic [63:0] value;
    logic [15:0] address;
    logic [7:0] outcome;
    int width;

    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      order[i] = i;
    end
    for (int i = CONFIG_REGISTERS - 1; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    set_content[1 - active_set] = CONTENT_MIXED;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      address = config_address(order[i]);
      case (which)
        CONTENT_FIRST: value = config_first[order[i]];
        CONTENT_SECOND: value = config_second[order[i]];
        CONTENT_OFFPLATE: value = config_offplate[order[i]];
        default: value = (order[i] == 84) ? 64'd20 : 64'd0;
      endcase
      width = config_width(address);
      if (garbage) begin
        value = (value & ((64'd1 << width) - 1)) | (random64() & ~((64'd1 << width) - 1));
      end
      reg_write(address, value, outcome);
      if (outcome != DONE) begin
        fail($sformatf("configuration write to 0x%04h not done", address));
      end
    end
    set_content[1 - active_set] = which;
  endtask

  function automatic void make_offplate_config();
    logic signed [15:0] coefficient;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      if (i >= 76 && i < 84) begin
        config_offplate[i] = 64'h2000_0000 + 64'(random32() % 32'h0100_0000);
      end else if (i == 84) begin
        config_offplate[i] = 64'd20;
      end else if (i >= 85) begin
        config_offplate[i] = 64'(16 + random32() % 16);
      end else if (i % 19 < 2) begin
        config_offplate[i] = 64'(signed'(random32()) >>> 6);
      end else begin
        coefficient = 16'(random32());
        config_offplate[i] = 64'(coefficient);
      end
    end
  endfunction

  // map load, whole or within the poses' reach
  task automatic load_map(input int which, input bit only_touched);
    logic [63:0] word;
    logic [7:0] outcome;
    for (int address = 0; address < MAP_WORDS; address++) begin
      word = which == MAP_FIRST ? map_first[address] : map_second[address];
      if (only_touched && (!touched[address] || (map_known[address] && !map_either[address] && map_model[address] === word))) begin
        continue;
      end
      reg_write(16'(address), word, outcome);
    end
  endtask

  // Every word of every bank is read after all are written, and the case's words are all
  // different, so a word written or read at another address shows.
  task automatic map_read_all();
    logic [63:0] data;
    logic [7:0] outcome;
    int compared;
    compared = 0;
    for (int address = 0; address < MAP_WORDS; address++) begin
      if (!map_known[address] || map_either[address]) begin
        fail($sformatf("map word 0x%03h was not written before the read-back", address));
      end
      for (int other = 0; other < address; other++) begin
        if (map_model[other] === map_model[address]) begin
          fail($sformatf("map words 0x%03h and 0x%03h hold the same value", other, address));
          break;
        end
      end
    end
    for (int address = 0; address < MAP_WORDS; address++) begin
      reg_read(16'(address), data, outcome);
      if (outcome == DONE && data === map_model[address]) begin
        compared++;
      end
    end
    if (compared != MAP_WORDS) begin
      fail($sformatf("%0d of %0d map words read back as written", compared, MAP_WORDS));
    end
    note($sformatf("%0d map words written and read back", compared));
  endtask

  task automatic read_map_back(input bit only_touched);
    logic [63:0] data;
    logic [7:0] outcome;
    for (int address = 0; address < MAP_WORDS; address++) begin
      if (only_touched && !touched[address]) begin
        continue;
      end
      reg_read(16'(address), data, outcome);
    end
  endtask

  // resets
  longint last_fall_ring = NEVER;
  longint last_rise_ring = NEVER;

  function automatic bit reset_near(transfer_t transfer);
    return last_fall_ring <= ring_cycle && last_rise_ring + 6 >= transfer.first_cycle;
  endfunction

  function automatic void core_reset_fall();
    rst_n = 1'b0;
    last_fall_ring = ring_cycle;
    last_rise_ring = ring_cycle + 1000000;
    core_fall_cycle = cycle;
    if (core_phase != PHASE_OFF) begin
      core_phase = PHASE_ENTERING;
    end
    for (int i = flight.size() - 1; i >= 0; i--) begin
      if (latency > 0 && flight[i].due > cycle + ENTER_CYCLES) begin
        flight.delete(i);
      end else begin
        flight[i].optional = 1'b1;
      end
    end
    hold_known = 1'b0;
    active_set = 0;
    active_known = 1'b1;
    set_content[0] = CONTENT_RESET;
    set_content[1] = CONTENT_RESET;
    last_due_set[0] = NEVER;
    last_due_set[1] = NEVER;
    last_accept_set[0] = NEVER;
    last_accept_set[1] = NEVER;
    last_due_unknown = NEVER;
    off_expect = 0;
    third_expect = 0;
    counts_known = 1'b1;
    off_sticky = 0;
    third_sticky = 0;
    crs_state = 1;
    pass_clean = 1'b0;
    ack_pending = 1'b0;
  endfunction

  function automatic void core_reset_rise();
    rst_n = 1'b1;
    if (ring_rst_n) begin
      last_rise_ring = ring_cycle;
    end
    core_rise_cycle = cycle;
    if (core_phase == PHASE_OFF) begin
      core_phase = PHASE_HELD;
      pose_judging = 1'b1;
    end
  endfunction

  function automatic void ring_reset_fall();
    ring_rst_n = 1'b0;
    last_fall_ring = ring_cycle;
    last_rise_ring = ring_cycle + 1000000;
    crs_state = 1;
    ring_error_state = 0;
  endfunction

  function automatic void ring_reset_rise();
    ring_rst_n = 1'b1;
    if (rst_n) begin
      last_rise_ring = ring_cycle;
    end
  endfunction

  longint ring_release_cycle = 0;
  longint core_release_ring_cycle = 0;

  task automatic reset_pulse(input int kind, input real length_ns);
    if (kind != RESET_RING) begin
      core_reset_fall();
    end
    if (kind != RESET_CORE) begin
      ring_reset_fall();
    end
    #(length_ns);
    if (kind != RESET_RING) begin
      core_reset_rise();
      core_release_ring_cycle = ring_cycle;
    end
    if (kind != RESET_CORE) begin
      ring_reset_rise();
      ring_release_cycle = ring_cycle;
    end
  endtask

  // the pulse spans whole ring cycles, so its release lands between a rising and a falling edge of ring_clk
  task automatic reset_pulse_placed(input int kind, input real length_ns);
    @(posedge ring_clk);
    #(real'(random_range(1000, 19000)) / 1000.0);
    reset_pulse(kind, length_ns);
  endtask

  // power-up reset, once in a run of several tests
  bit started = 1'b0;

  task automatic start_run();
    logic [7:0] value;
    logic [7:0] outcome;

    if (started) begin
      return;
    end
    started = 1'b1;
    #(real'(random_range(1000, 30000)) / 1000.0);
    core_reset_fall();
    ring_reset_fall();
    #(RESET_NS);
    core_reset_rise();
    ring_reset_rise();
    ring_release_cycle = ring_cycle;
    @(posedge ring_clk);
    ring_listen = 1'b1;
    wait_ring(4);
    while (core_phase != PHASE_RUN) begin
      step_clk(1);
    end
    transfer_clock();
    read_ident();
    read_status(value, outcome);
    if (outcome == DONE && value !== 8'h06) begin
      fail($sformatf("STATUS reads 0x%02h after reset, expected 0x06", value));
    end
    read_status(value, outcome);
    check_counters();
    nominal_clock();
  endtask

  // map words that a dropped or cut-off write may or may not have changed
  function automatic void mark_either(int address, logic [63:0] value);
    if (!map_known[address]) begin
      return;
    end
    if (map_either[address] && map_other[address] !== value) begin
      map_known[address] = 1'b0;
      map_either[address] = 1'b0;
      return;
    end
    if (map_model[address] !== value) begin
      map_other[address] = value;
      map_either[address] = 1'b1;
    end
  endfunction

  task automatic map_write_retry(input logic [15:0] address, input logic [63:0] value);
    transfer_t transfer;
    logic [7:0] outcome;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_lenient = 1'b1;
      transact(0, WRITE, address, value, 0, 12, transfer);
      ring_lenient = 1'b0;
      received.delete();
      node.seen.delete();
      outcome = 8'h00;
      if (transfer.got && transfer.length == 10 && reply_well_formed(transfer, WRITE)) begin
        outcome = transfer.status & OUTCOMES;
        if (outcome == DONE) begin
          map_model[address] = value;
          map_known[address] = 1'b1;
          map_either[address] = 1'b0;
          return;
        end
        if (outcome != DROPPED) begin
          fail($sformatf("map write to 0x%04h answered %s", address, outcome_name(outcome)));
          return;
        end
      end
      if (!reset_near(transfer)) begin
        fail($sformatf("map write to 0x%04h %s with no reset near it", address,
                       transfer.got ? outcome_name(transfer.status) : "got no complete reply"));
      end
      mark_either(address, value);
      wait_ring(random_range(2, 10));
    end
    fail($sformatf("map write to 0x%04h never done", address));
  endtask

  task automatic write_config_range(input int which, input int from, input int to);
    logic [63:0] value;
    logic [7:0] outcome;
    set_content[1 - active_set] = CONTENT_MIXED;
    for (int i = from; i <= to; i++) begin
      value = which == CONTENT_OFFPLATE ? config_offplate[i] : (i == 84 ? 64'd20 : 64'd0);
      reg_write(config_address(i), value, outcome);
      if (outcome != DONE) begin
        fail($sformatf("configuration write to 0x%04h not done", config_address(i)));
      end
    end
  endtask

  task automatic commit_expecting(input logic [7:0] expected);
    logic [7:0] outcome;
    commit_set(outcome);
    if (outcome != expected) begin
      fail($sformatf("commit %s, expected %s", outcome_name(outcome), outcome_name(expected)));
    end
  endtask

  task automatic load_case_and_commit(input bit garbage);
    clear_touched();
    mark_touched(0);
    transfer_clock();
    load_map(MAP_FIRST, 1'b1);
    map_state = MAP_FIRST;
    load_config(CONTENT_FIRST, garbage);
    commit_expecting(DONE);
    nominal_clock();
  endtask

  // ring transfers with the engine empty run the core clock slowed, which changes nothing at the ports but
  // the run time
  real run_period = NOMINAL_CLK_NS;

  task automatic set_clock(input real period);
    step_clk(1);
    clk_period = period;
    step_clk(2);
  endtask

  task automatic transfer_clock();
    if (clk_period != TRANSFER_CLK_NS && drive_mode == DRIVE_IDLE && flight.size() == 0 && cycle > last_due
        && core_phase == PHASE_RUN && rst_n && ring_rst_n) begin
      set_clock(TRANSFER_CLK_NS);
    end
  endtask

  task automatic nominal_clock();
    if (clk_period != run_period) begin
      set_clock(run_period);
    end
  endtask

  task automatic test_workload();
    logic [7:0] value;
    logic [7:0] outcome;
    longint count;
    real per_pose;

    read_plain_case("workload");
    start_run();
    load_case_and_commit(1'b0);
    // The power check takes the run's most common clock period, so the stream at the signed-off
    // period runs the case three times, over the slowed cycles of the map load.
    count = 3 * case_count;
    case_index = 0;
    stream_accepts = 0;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_stream(SOURCE_CASE, count, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (stream_accepts != count || outputs_checked < count) begin
      fail($sformatf("%0d poses accepted and %0d checked, %0d sent", stream_accepts, outputs_checked, count));
    end
    per_pose = real'(last_accept_cycle - first_accept_cycle) / real'(stream_accepts - 1);
    if (last_accept_cycle - first_accept_cycle != (stream_accepts - 1) * ii) begin
      fail($sformatf("with pose_in_valid held high, %0d poses took %0d cycles", stream_accepts, last_accept_cycle - first_accept_cycle));
    end
    read_status(value, outcome);
    check_counters();
    $display("FIGURE cycles_per_pose %0g", per_pose);
    $display("FIGURE lane_multipliers %0d", lane_multipliers);
  endtask

  task automatic test_isolated();
    logic [7:0] value;
    logic [7:0] outcome;
    longint offer_cycle;
    bit empty;

    read_plain_case("workload");
    start_run();
    load_case_and_commit(1'b0);
    case_index = 0;
    pose_source = SOURCE_CASE;
    next_ready = 1'b0;
    for (int i = 0; i < case_count / 2; i++) begin
      case (random_range(0, 3))
        0: begin
          while (cycle <= last_due) begin
            step_clk(1);
          end
          step_clk(random_range(0, 4));
        end
        1: step_clk(random_range(1, int'(pose_latency()) + 8));
        2: step_clk(random_range(1, 2 * ii));
        default: step_clk(1);
      endcase
      offer_cycle = cycle + 1;
      empty = offer_cycle > last_due;
      poses_left = 1;
      single_pending = 1'b1;
      drive_mode = DRIVE_SINGLE;
      while (single_pending) begin
        step_clk(1);
      end
      if (empty && last_accept != offer_cycle) begin
        fail($sformatf("a pose offered to an empty engine in cycle %0d was accepted in cycle %0d", offer_cycle, last_accept));
      end
    end
    stop_poses();

    // random valid, over the rest of the case
    start_stream(SOURCE_CASE, case_count - case_count / 2, DRIVE_RANDOM, 30);
    wait_poses_sent();
    stop_poses();
    read_status(value, outcome);
    check_counters();

    // rounding ties and zero operands of the solve
    stream_two_sets("ties", 1'b0);

    // a positive correction tie of head 2 and a carry that head 1's bottom row stops in bits 4 to 7
    stream_two_sets("resolve", 1'b0);
  endtask

  task automatic test_pairs();
    logic [7:0] value;
    logic [7:0] outcome;

    read_plain_case("pairs");
    start_run();
    load_case_and_commit(1'b1);
    case_index = 0;
    start_stream(SOURCE_CASE, case_count, DRIVE_STREAM, 100);
    wait_poses_sent();
    start_stream(SOURCE_CASE, case_count, DRIVE_RANDOM, 60);
    wait_poses_sent();

    // map writes during shared lookups
    start_stream(SOURCE_CASE, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
    map_writes_in_traffic(48);
    stop_poses();
    read_status(value, outcome);
    check_counters();

    // rough maps and full-scale coefficients, which bring the low bits of every partial to the pose
    stream_two_sets("rough", 1'b0);
  endtask

  // a case with two configuration sets, streamed under set a and then under set b committed behind it
  task automatic stream_two_sets(input string name, input bit whole_map);
    string folder;
    logic [7:0] value;
    logic [7:0] outcome;

    folder = {"tests/cases/", name, "/"};
    read_poses({folder, "poses.hex"});
    read_table({folder, "expected_a.hex"}, 0);
    read_table({folder, "expected_b.hex"}, 1);
    read_map({folder, "map.hex"}, 0);
    read_config_file({folder, "config_a.hex"}, 0);
    read_config_file({folder, "config_b.hex"}, 1);
    read_counts({folder, "counts.hex"});

    // the counts cover both sets together, so only zero counts can be followed per pass
    if (case_counts[0] != 0 || case_counts[1] != 0) begin
      case_has_counts = 1'b0;
    end

    // the active set still holds the earlier case, which config_first no longer describes
    set_content[active_set] = CONTENT_MIXED;
    clear_touched();
    mark_touched(0);
    mark_touched(1);
    transfer_clock();
    if (whole_map) begin
      load_map(MAP_FIRST, 1'b0);
      map_read_all();
    end else begin
      load_map(MAP_FIRST, 1'b1);
    end
    map_state = MAP_FIRST;
    load_config(CONTENT_FIRST, 1'b0);
    commit_expecting(DONE);
    load_config(CONTENT_SECOND, 1'b1);
    nominal_clock();

    // set a at full rate, then set b committed behind it and streamed with gaps
    case_index = 0;
    start_stream(SOURCE_CASE, case_count, DRIVE_STREAM, 100);
    wait_poses_sent();
    commit_expecting(DONE);
    start_stream(SOURCE_CASE, case_count, DRIVE_RANDOM, 50);
    wait_poses_sent();
    stop_poses();
    read_status(value, outcome);
    check_counters();
  endtask

  task automatic test_edges();
    logic [7:0] value;
    logic [7:0] outcome;

    read_plain_case("edges");
    start_run();
    load_case_and_commit(1'b0);
    case_index = 0;
    start_stream(SOURCE_CASE, case_count, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    if (counts_known) begin
      note($sformatf("the case expects %0d off-plate and %0d third-head passes", case_counts[0], case_counts[1]));
    end
    check_counters();
    read_status(value, outcome);
    read_status(value, outcome);
    check_counters();

    // second pass
    start_stream(SOURCE_CASE, case_count, DRIVE_RANDOM, 50);
    wait_poses_sent();
    stop_poses();
    check_counters();
    read_status(value, outcome);

    // a core reset clears the counters and the core's sticky bits
    reset_pulse_placed(RESET_CORE, RESET_NS);
    wait_ring(4);
    check_counters();
    read_status(value, outcome);
    start_stream(SOURCE_RANDOM, 200, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    check_counters();
    read_status(value, outcome);
    read_status(value, outcome);

    // points 2^32 beyond a plate, rounding ties at the largest pitch, and a plate over row 15 of another
    stream_two_sets("reach", 1'b0);

    // again with each set in the other set's registers
    commit_expecting(DONE);
    stream_two_sets("reach", 1'b0);
  endtask

  task automatic ring_protocol_checks();
    transfer_t transfer;
    bit ok;
    logic [63:0] data;
    logic [63:0] value;
    logic [7:0] outcome;
    logic [7:0] status_value;
    logic [15:0] address;
    logic [15:0] word_x;
    logic [15:0] word_y;
    logic [7:0] first [PACKET_BYTES];
    logic [7:0] second [PACKET_BYTES];
    logic [15:0] unmapped_writes [20];
    logic [15:0] unmapped_reads [8];
    logic [7:0] commands [5];

    // second node
    address = 16'(random32());
    value = random64();
    transact(1, WRITE, address, value, 0, 12, transfer);
    if (!reply_well_formed(transfer, WRITE) || (transfer.status & OUTCOMES) != DONE) begin
      fail("a write to the second node got no done reply");
    end
    transact(1, READ, address, 64'h0, 0, 12, transfer);
    if (!reply_well_formed(transfer, READ) || transfer.data !== value) begin
      fail($sformatf("a read from the second node returned 0x%016h, expected 0x%016h", transfer.data, value));
    end

    // requests past the last node
    word_x = untouched_word();
    reg_write(word_x, random64(), outcome);
    transact(2, WRITE, word_x, ~map_model[word_x], 0, 12, transfer);
    if (!transfer.got) begin
      fail("a request with hop count 2 did not come back");
    end
    transact(9, READ, word_x, 64'h0, 0, 12, transfer);
    transact(127, COMMIT, 16'h0, 64'h0, 0, 12, transfer);
    reg_read(word_x, data, outcome);

    // error replies
    unmapped_writes = '{STATUS, OFF_PLATE_COUNT, THIRD_HEAD_COUNT, IDENT, 16'h1007, 16'h100E, 16'h1016, 16'h101F,
                        16'h1080, 16'h10FF, 16'h1102, 16'h1110, 16'h1181, 16'h1193, 16'h11A6, 16'h11FF,
                        16'h0800, 16'h0FFF, 16'h3000, 16'hFFFF};
    foreach (unmapped_writes[i]) begin
      reg_write(unmapped_writes[i], random64(), outcome);
    end
    unmapped_reads = '{16'h1000, 16'h1045, 16'h1180, 16'h11A5, 16'h0800, 16'h2004, 16'h1FFF, 16'hFFFF};
    foreach (unmapped_reads[i]) begin
      reg_read(unmapped_reads[i], data, outcome);
    end
    commands = '{8'h00, 8'h04, 8'h7F, 8'h80, 8'hFF};
    foreach (commands[i]) begin
      access(commands[i], 16'(random_range(0, MAP_WORDS - 1)), random64(), 0, transfer, ok);
      if (ok) begin
        expect_outcome(transfer, ERROR, $sformatf("command 0x%02h", commands[i]));
        check_seen_bit(transfer, crs_state);
      end
    end
    read_ident();
    read_status(status_value, outcome);

    // wrong lengths
    data = ~map_model[word_x];
    transact(0, WRITE, word_x, data, 0, 11, transfer);
    if (transfer.got || transfer.engine_sent) begin
      fail("an 11-byte request was answered");
    end
    ring_error_state = 1;
    transact(0, WRITE, word_x, data, 0, 13, transfer);
    if (transfer.got || transfer.engine_sent) begin
      fail("a 13-byte request was answered");
    end
    reg_read(word_x, data, outcome);
    read_status(status_value, outcome);
    read_status(status_value, outcome);

    // request while busy
    word_y = untouched_word();
    while (word_y == word_x) begin
      word_y = untouched_word();
    end
    reg_write(word_y, random64(), outcome);
    received.delete();
    node.seen.delete();
    make_request(0, WRITE, word_x, random64(), first);
    make_request(0, WRITE, word_y, random64(), second);
    ring_send(first, 12, 0);
    ring_send(second, 12, 0);
    wait_ring(RING_TIMEOUT + 4);
    if (received.size() == 0) begin
      fail("no reply to the first of two requests sent back to back");
    end else begin
      if (received[0].length != 10 || received[0].bytes[1] !== DONE) begin
        fail($sformatf("the first of two requests sent back to back got%s", packet_text(received[0])));
      end else begin
        map_model[word_x] = {first[4], first[5], first[6], first[7], first[8], first[9], first[10], first[11]};
      end
      if (received.size() > 1) begin
        note("the engine took the second of two requests sent back to back");
        if (received[1].length != 10 || received[1].bytes[1] !== DONE) begin
          fail($sformatf("the second of two requests sent back to back got%s", packet_text(received[1])));
        end else begin
          map_model[word_y] = {second[4], second[5], second[6], second[7], second[8], second[9], second[10], second[11]};
        end
      end else begin
        ring_error_state = 1;
      end
    end
    received.delete();
    node.seen.delete();
    reg_read(word_x, data, outcome);
    reg_read(word_y, data, outcome);
    read_status(status_value, outcome);
  endtask

  task automatic map_writes_in_traffic(input int count);
    logic [15:0] address;
    logic [7:0] outcome;
    for (int i = 0; i < count; i++) begin
      address = 16'(random_range(0, MAP_WORDS - 1));
      if (random32() % 4 != 0) begin
        while (!touched[address] || !map_known[address]) begin
          address = (address + 1) % MAP_WORDS;
        end
        reg_write(address, map_model[address], outcome);
      end else begin
        address = untouched_word();
        reg_write(address, random64(), outcome);
      end
    end
  endtask

  task automatic test_ring();
    string folder;
    logic [7:0] value;
    logic [7:0] outcome;
    int index;
    int polls;

    folder = "tests/cases/commit/";
    read_poses({folder, "poses.hex"});
    read_table({folder, "expected_a.hex"}, 0);
    read_table({folder, "expected_b.hex"}, 1);
    read_map({folder, "map.hex"}, 0);
    read_config_file({folder, "config_a.hex"}, 0);
    read_config_file({folder, "config_b.hex"}, 1);
    read_counts({folder, "counts.hex"});

    // half the case, to keep its map load short
    case_count = case_count / 2;
    start_run();
    clear_touched();
    mark_touched(0);
    mark_touched(1);
    transfer_clock();
    load_map(MAP_FIRST, 1'b1);
    map_state = MAP_FIRST;
    load_config(CONTENT_FIRST, 1'b1);
    commit_expecting(DONE);
    nominal_clock();

    // every field of the idle set written during a stream changes no output before the commit
    case_index = 0;
    start_stream(SOURCE_CASE, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
    step_clk(random_range(100, 300));
    load_config(CONTENT_SECOND, 1'b1);
    commit_expecting(DONE);

    // map writes between the lookups: words that the poses read get their own values again, others new ones
    map_writes_in_traffic(64);

    // a write to the set just left, at once
    index = random_range(0, CONFIG_REGISTERS - 1);
    reg_write(config_address(index), config_first[index], outcome);
    note($sformatf("a write right after the commit at %0.3f ns per core cycle: %s", clk_period, outcome_name(outcome)));
    read_status(value, outcome);
    step_clk(2 * pose_latency());

    // with the core clock slowed, the old set's poses are still in flight when the write arrives
    set_clock(64.0);
    commit_expecting(DONE);
    index = random_range(0, CONFIG_REGISTERS - 1);
    reg_write(config_address(index), config_second[index], outcome);
    if (outcome != REFUSED) begin
      fail($sformatf("a write to the set still in use after a commit was %s", outcome_name(outcome)));
    end
    read_status(value, outcome);
    if (value[1] !== 1'b0) begin
      fail("STATUS idle_free high while poses of the idle set are in flight");
    end
    polls = 0;
    while (!value[1] && polls < 60) begin
      read_status(value, outcome);
      polls++;
    end
    reg_write(config_address(index), config_second[index], outcome);
    if (outcome != DONE) begin
      fail($sformatf("a write after idle_free rose was %s", outcome_name(outcome)));
    end
    set_clock(run_period);

    ring_protocol_checks();

    // second set kept whole
    commit_expecting(DONE);
    step_clk(3 * pose_latency());
    stop_poses();

    // map load during traffic, on the words within reach of the first quarter of the case
    folder = "tests/cases/mapload/";
    read_poses({folder, "poses.hex"});
    read_table({folder, "expected.hex"}, 0);
    read_table({folder, "expected_b.hex"}, 1);
    read_map({folder, "map.hex"}, 0);
    read_map({folder, "map_b.hex"}, 1);
    read_config_file({folder, "config.hex"}, 0);
    read_counts({folder, "counts.hex"});
    case_count = case_count / 4;
    set_content[0] = CONTENT_MIXED;
    set_content[1] = CONTENT_MIXED;
    map_second_table = 1'b1;
    clear_touched();
    mark_touched(0);
    transfer_clock();
    load_map(MAP_FIRST, 1'b1);
    map_state = MAP_FIRST;
    load_config(CONTENT_FIRST, 1'b0);
    commit_expecting(DONE);
    nominal_clock();
    case_index = 0;
    start_stream(SOURCE_CASE, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
    step_clk(random_range(100, 300));
    set_clock(TRAFFIC_CLK_NS);
    map_state = MAP_OTHER;
    foreach (flight[i]) begin
      flight[i].check = CHECK_ANY;
    end
    load_map(MAP_SECOND, 1'b1);
    map_state = MAP_SECOND;
    step_clk(case_count * ii + pose_latency());
    stop_poses();
    transfer_clock();
    read_map_back(1'b1);
    nominal_clock();
    read_status(value, outcome);
    check_counters();
  endtask

  task automatic placed_pulse_in_cycle(input int kind, input longint target);
    while (ring_cycle < target - 1) begin
      @(negedge ring_clk);
    end
    if (ring_cycle == target - 1) begin
      #(real'(random_range(20500, 59500)) / 1000.0);
    end else begin
      #(real'(random_range(500, 19500)) / 1000.0);
    end
    reset_pulse(kind, RESET_NS);
  endtask

  // reset in one cycle of a transfer
  task automatic reset_trial(input int kind, input int offset, input bit is_write, input logic [15:0] word);
    transfer_t transfer;
    logic [63:0] value;
    logic [63:0] previous;
    logic [63:0] data;
    logic [7:0] outcome;
    logic [7:0] status_value;
    bit full;

    value = random64();
    previous = map_model[word];
    ring_lenient = 1'b1;
    fork
      transact(0, is_write ? WRITE : READ, word, is_write ? value : 64'h0, 0, 12, transfer);
      begin
        wait (request_active);
        placed_pulse_in_cycle(kind, request_first_cycle + offset);
      end
    join
    wait_ring(4);
    ring_lenient = 1'b0;
    if (received.size() != 0) begin
      fail($sformatf("a second packet after a request caught by a reset:%s", packet_text(received[0])));
    end
    received.delete();
    node.seen.delete();

    full = transfer.got && transfer.length == 10;
    if (full) begin
      full = reply_well_formed(transfer, is_write ? WRITE : READ);
    end
    if (kind == RESET_CORE && !full) begin
      fail($sformatf("no complete reply to a request caught by a core reset in its ring cycle %0d", offset));
    end
    if (transfer.got && transfer.length != 10 && (kind == RESET_CORE || transfer.bytes[0] !== 8'h80)) begin
      fail($sformatf("a reply cut to %0d bytes, header 0x%02h", transfer.length, transfer.bytes[0]));
    end
    outcome = full ? (transfer.status & OUTCOMES) : 8'h00;
    if (full) begin
      expect_outcome(transfer, kind == RESET_RING ? DONE : (DONE | DROPPED),
                     $sformatf("%s caught by reset %0d in its ring cycle %0d", is_write ? "write" : "read", kind, offset));
    end
    if (is_write) begin
      if (outcome == DONE) begin
        map_model[word] = value;
        map_either[word] = 1'b0;
      end else begin
        mark_either(word, value);
      end
    end else if (outcome == DONE && transfer.data !== previous) begin
      fail($sformatf("a read caught by reset %0d in its ring cycle %0d returned 0x%016h, the word holds 0x%016h",
                     kind, offset, transfer.data, previous));
    end

    // the reads that follow run with the core clock slowed, and the next trial at full speed
    set_clock(TRANSFER_CLK_NS);
    read_status(status_value, outcome);
    reg_read(word, data, outcome);
    set_clock(run_period);
  endtask

  // words that no trial writes
  task automatic read_bystanders(input logic [15:0] other);
    logic [63:0] data;
    logic [7:0] outcome;
    reg_read(16'h0000, data, outcome);
    reg_read(other, data, outcome);
  endtask

  task automatic test_reset_transfer(input bit is_write);
    transfer_t transfer;
    bit ok;
    logic [15:0] word;
    logic [15:0] other;
    logic [7:0] outcome;
    logic [7:0] value;
    int span;

    start_run();
    word = 16'(random_range(1, MAP_WORDS - 1));
    other = word ^ 16'(random_range(1, MAP_WORDS - 1));
    reg_write(16'h0000, random64() | 64'h1, outcome);
    reg_write(word, random64(), outcome);
    reg_write(other, random64(), outcome);
    access(is_write ? WRITE : READ, word, 64'h0, 0, transfer, ok);
    if (is_write && ok && (transfer.status & OUTCOMES) == DONE) begin
      map_model[word] = 64'h0;
    end
    span = 12 + (transfer.response > 0 ? transfer.response : RING_RESPONSE) + 10 + 2;
    note($sformatf("a %s takes %0d ring cycles from its first byte to the end of its reply", is_write ? "write" : "read", span));
    start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_RANDOM, 25);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int offset = 0; offset <= span; offset++) begin
        reset_trial(kind, offset, is_write, word);
      end
      read_bystanders(other);
    end
    stop_poses();
    check_counters();
    read_status(value, outcome);
  endtask

  task automatic test_reset_map();
    logic [7:0] value;
    logic [7:0] outcome;
    bit loading;
    int kind;

    start_run();
    for (int i = 0; i < MAP_WORDS; i++) begin
      map_second[i] = random64();
    end

    // words 0 and 31 of every row of every plate, and the word that differs from word 0 in bit
    // row % 5, so that each address bit tells two loaded words apart
    clear_touched();
    for (int row = 0; row < MAP_WORDS / 32; row++) begin
      touched[32 * row] = 1'b1;
      touched[32 * row + 31] = 1'b1;
      touched[32 * row + (1 << (row % 5))] = 1'b1;
    end

    set_clock(20.0);
    start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_RANDOM, 30);
    loading = 1'b1;
    fork
      begin
        for (int address = 0; address < MAP_WORDS; address++) begin
          if (touched[address]) begin
            map_write_retry(16'(address), map_second[address]);
          end
        end
        loading = 1'b0;
      end
      begin
        for (int i = 0; i < 10; i++) begin
          wait_ring(random_range(60, 700));
          if (!loading) begin
            break;
          end
          kind = i == 6 ? RESET_RING : (i == 8 ? RESET_BOTH : RESET_CORE);
          reset_pulse_placed(kind, RESET_NS);
          note($sformatf("reset %0d during the map load", kind));
        end
      end
    join
    wait_ring(4);
    read_status(value, outcome);
    stop_poses();
    transfer_clock();
    read_map_back(1'b1);
    check_counters();
    read_status(value, outcome);
    nominal_clock();

    // the whole map written and read back, then long carries in the plate-select offsets
    stream_two_sets("carry", 1'b1);
  endtask

  task automatic test_reset_commit();
    logic [7:0] value;
    logic [7:0] outcome;

    make_offplate_config();
    start_run();

    // a core reset between two coefficient writes
    transfer_clock();
    write_config_range(CONTENT_OFFPLATE, 0, 46);
    nominal_clock();
    wait_ring(random_range(2, 20));
    reset_pulse_placed(RESET_CORE, RESET_NS);
    wait_ring(4);
    transfer_clock();
    write_config_range(CONTENT_OFFPLATE, 47, CONFIG_REGISTERS - 1);
    commit_expecting(REFUSED);
    read_status(value, outcome);
    if (value[2] !== 1'b1) begin
      fail("STATUS core_reset_seen low after a core reset");
    end
    nominal_clock();

    // the refused commit left the reset set active
    start_stream(SOURCE_RANDOM, 150, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    check_counters();
    transfer_clock();
    load_config(CONTENT_OFFPLATE, 1'b0);
    commit_expecting(DONE);
    nominal_clock();
    start_stream(SOURCE_RANDOM, 150, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    check_counters();
    read_status(value, outcome);

    // a core reset and then a ring reset during a set load
    transfer_clock();
    write_config_range(CONTENT_OFFPLATE, 0, 30);
    nominal_clock();
    reset_pulse_placed(RESET_CORE, RESET_NS);
    wait_ring(4);
    transfer_clock();
    write_config_range(CONTENT_OFFPLATE, 31, 60);
    nominal_clock();
    reset_pulse_placed(RESET_RING, RESET_NS);
    wait_ring(4);
    transfer_clock();
    write_config_range(CONTENT_OFFPLATE, 61, CONFIG_REGISTERS - 1);
    commit_expecting(REFUSED);
    read_status(value, outcome);
    if (value[2] !== 1'b1) begin
      fail("STATUS core_reset_seen low after a core and a ring reset");
    end
    nominal_clock();
    start_stream(SOURCE_RANDOM, 150, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    check_counters();

    // the same with a ring reset alone
    transfer_clock();
    load_config(CONTENT_OFFPLATE, 1'b0);
    nominal_clock();
    reset_pulse_placed(RESET_RING, RESET_NS);
    wait_ring(4);
    transfer_clock();
    commit_expecting(REFUSED);
    read_status(value, outcome);
    commit_expecting(DONE);
    nominal_clock();
    start_stream(SOURCE_RANDOM, 150, DRIVE_STREAM, 100);
    wait_poses_sent();
    stop_poses();
    check_counters();
    read_status(value, outcome);
  endtask

  task automatic overlapping_resets(input bit core_first);
    real first_fall;
    real second_fall;
    real first_extra;
    real second_extra;
    first_fall = real'(random_range(1000, 39000)) / 1000.0;
    second_fall = real'(random_range(5000, 120000)) / 1000.0;
    first_extra = real'(random_range(0, 80000)) / 1000.0;
    second_extra = real'(random_range(0, 80000)) / 1000.0;
    fork
      begin
        #(first_fall);
        if (core_first) core_reset_fall(); else ring_reset_fall();
        #(RESET_NS + first_extra);
        if (core_first) core_reset_rise(); else ring_reset_rise();
      end
      begin
        #(first_fall + second_fall);
        if (core_first) ring_reset_fall(); else core_reset_fall();
        #(RESET_NS + second_extra);
        if (core_first) ring_reset_rise(); else core_reset_rise();
      end
    join
  endtask

  task automatic test_reset();
    logic [7:0] value;
    logic [7:0] outcome;
    logic [15:0] word;
    logic [63:0] data;
    transfer_t transfer;
    bit ok;

    make_offplate_config();
    start_run();

    // the first cell of plate 0 gets corrections, which a coefficient left over from an earlier set would show
    transfer_clock();
    reg_write(16'h0000, random64(), outcome);
    reg_write(16'h0020, random64(), outcome);
    word = 16'(random_range(64, MAP_WORDS - 1));
    junk_when_waiting = 1'b0;
    for (int round = 0; round < 2; round++) begin
      transfer_clock();
      load_config(CONTENT_OFFPLATE, round == 1);
      commit_expecting(DONE);
      load_config(CONTENT_OFFPLATE, round == 0);
      reg_write(word, random64(), outcome);
      nominal_clock();
      start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
      step_clk(random_range(100, 400));

      // ring reset alone in mid-traffic, then a packet begun at the first rising edge after it
      reset_pulse_placed(RESET_RING, RESET_NS);
      ring_lenient = 1'b1;
      transact(0, WRITE, word, ~map_model[word], ring_release_cycle, 12, transfer);
      ring_lenient = 1'b0;
      if (transfer.got || transfer.engine_sent) begin
        fail("the engine answered a packet begun at the first rising edge after ring_rst_n rose");
      end
      ring_error_state = UNKNOWN;
      reg_read(word, data, outcome);
      read_status(value, outcome);

      // and one begun at the third rising edge, the first usable one
      reset_pulse_placed(RESET_RING, RESET_NS);
      data = random64();
      access(WRITE, word, data, ring_release_cycle + 2, transfer, ok);
      if (ok) begin
        expect_outcome(transfer, DONE, "a write begun at the third rising edge after ring_rst_n rose");
        check_seen_bit(transfer, 1);
        if ((transfer.status & OUTCOMES) == DONE) begin
          map_model[word] = data;
        end
      end
      reg_read(word, data, outcome);
      read_status(value, outcome);

      // the poses flowed through both ring resets, with the configuration kept
      stop_poses();
      check_counters();
      read_status(value, outcome);

      // core reset alone in mid-traffic, a pose offered and a packet begun in the first cycle after it
      start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
      step_clk(random_range(100, 400));
      reset_pulse_placed(RESET_CORE, RESET_NS);
      read_status_at(core_release_ring_cycle, value, outcome);
      step_clk(random_range(50, 200));

      // a write whose last byte arrives as the core leaves reset
      reset_trial(RESET_CORE, 7, 1'b1, word);
      read_bystanders(word ^ 16'h0001);
      stop_poses();
      check_counters();
      read_status(value, outcome);

      // both resets together in mid-traffic
      start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
      step_clk(random_range(100, 400));
      reset_pulse_placed(RESET_BOTH, RESET_NS);
      ring_lenient = 1'b1;
      transact(0, WRITE, word, ~map_model[word], ring_release_cycle, 12, transfer);
      ring_lenient = 1'b0;
      if (transfer.got || transfer.engine_sent) begin
        fail("the engine answered a packet begun at the first rising edge after both resets");
      end
      ring_error_state = UNKNOWN;
      step_clk(random_range(50, 200));
      reset_pulse_placed(RESET_BOTH, RESET_NS);
      read_status_at(ring_release_cycle + 2, value, outcome);
      reg_read(word, data, outcome);
      stop_poses();
      check_counters();
      read_status(value, outcome);

      // overlapping resets, in either order
      start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
      step_clk(random_range(100, 400));
      overlapping_resets(round == 0);
      wait_ring(4);
      read_status(value, outcome);
      step_clk(random_range(50, 200));
      stop_poses();
      check_counters();
      read_status(value, outcome);
    end

    // in test mode the resets bypass their synchronisers
    transfer_clock();
    load_config(CONTENT_OFFPLATE, 1'b0);
    commit_expecting(DONE);
    load_config(CONTENT_OFFPLATE, 1'b1);
    nominal_clock();
    test_mode = 1'b1;
    start_stream(SOURCE_RANDOM, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
    step_clk(random_range(100, 400));
    reset_pulse_placed(RESET_CORE, RESET_NS);
    step_clk(random_range(100, 400));
    reset_pulse_placed(RESET_BOTH, RESET_NS);
    wait_ring(4);
    read_status(value, outcome);
    step_clk(random_range(50, 200));
    stop_poses();
    check_counters();
    read_status(value, outcome);
    test_mode = 1'b0;
  endtask

  // pose placement at a chosen cycle, called just after a falling edge of clk
  task automatic place_pose(input longint target, input string what);
    if (cycle >= target) begin
      fail($sformatf("%s: cycle %0d has passed", what, target));
      return;
    end
    while (cycle < target - 1) begin
      step_clk(1);
    end
    poses_left = 1;
    single_pending = 1'b1;
    drive_mode = DRIVE_SINGLE;
    step_clk(1);
    if (single_pending) begin
      fail($sformatf("%s: pose_in_ready low in cycle %0d", what, target));
      while (single_pending) begin
        step_clk(1);
      end
    end
    drive_mode = DRIVE_IDLE;
  endtask

  // returns just after the falling edge of the cycle in which the pose is due
  task automatic await_output(input longint accept_cycle);
    while (cycle < accept_cycle + pose_latency()) begin
      step_clk(1);
    end
    if (output_accept != accept_cycle) begin
      output_match = 0;
    end
  endtask

  // core clock at a period that divides the ring clock's, its rising edges a fixed time after the ring clock's
  task automatic lock_clock(input real period, input real offset);
    real ring_edge;
    real shift;
    set_clock(period);
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge clk);
    shift = offset - ($realtime - ring_edge);
    while (shift < 0.0) begin
      shift += period;
    end
    while (shift >= period) begin
      shift -= period;
    end
    clk_delay = shift;
    step_clk(2);
  endtask

  function automatic void request_probe_present();
    request_probe = 1'b1;
  endfunction

  // the first cycle in which the core's first synchroniser stage holds req
  function automatic void request_arrived();
    arrival_cycle = cycle;
  endfunction

  function automatic void request_executed(logic [1:0] command, logic [15:0] address);
    execute_cycle = cycle;
    execute_command = command;
    execute_address = address;
    if (arrival_cycle != NEVER && cycle - arrival_cycle < 8) begin
      execute_delay = int'(cycle - arrival_cycle);
    end
    ack_pending = !(address < MAP_WORDS && (command == 2'd1 || command == 2'd2));
  endfunction

  function automatic void request_acknowledged();
    if (!ack_pending || core_phase != PHASE_RUN) begin
      return;
    end
    ack_pending = 1'b0;
    ack_checks++;
    if (cycle - execute_cycle != ack_delay) begin
      fail($sformatf("ack rose %0d cycles after the register block executed command %0d at 0x%04h in cycle %0d, expected %0d",
                     cycle - execute_cycle, execute_command, execute_address, execute_cycle, ack_delay));
    end
  endfunction

  // commit switch
  localparam int SWITCH_POSES = 8;
  localparam int AFTER_REPLY = 0;
  localparam int USED_NONE = 0;
  localparam int USED_OLD = 1;
  localparam int USED_NEW = 2;

  longint switch_reference = 0;
  longint switch_execute = NEVER;
  longint switch_accept = NEVER;
  int switch_trials = 0;
  int switch_exact = 0;
  int switch_refusals = 0;

  function automatic logic [63:0] config_value(int content, int index);
    return content == CONTENT_FIRST ? config_first[index] : config_second[index];
  endfunction

  // a value of the register's width that differs from the given one
  function automatic logic [63:0] other_value(int index, logic [63:0] value);
    logic [63:0] mask;
    mask = (64'd1 << config_width(config_address(index))) - 64'd1;
    return value ^ ((random64() & mask) | 64'd1);
  endfunction

  // A lane field of the idle set holds another value until the write just before the commit, and one pose is
  // accepted offset cycles after the commit's last byte (or after its reply), so that it must match one set
  // bit for bit. A write to the set just left follows, at once or after a STATUS read, and is refused while
  // the pose still uses that set.
  task automatic switch_trial(input int offset, output int used);
    int idle;
    int old_content;
    int new_content;
    int field;
    int other;
    int expected;
    bit status_first;
    bit in_window;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [7:0] outcome;
    logic [7:0] refusal;
    logic [7:0] status_value;
    longint accept_cycle;
    longint executed;
    longint write_first;
    longint write_reply;

    switch_trials++;
    idle = 1 - active_set;
    old_content = set_content[active_set];
    new_content = set_content[idle];
    field = random_range(0, 75);
    value = config_value(new_content, field);
    set_content[idle] = CONTENT_MIXED;
    reg_write(config_address(field), other_value(field, value), outcome);
    reg_write(config_address(field), value, outcome);
    if (outcome == DONE) begin
      set_content[idle] = new_content;
    end

    case_index = random_range(0, case_count - 1);
    pose_source = SOURCE_CASE;
    next_ready = 1'b0;
    execute_cycle = NEVER;
    fork
      commit_expecting(DONE);
      begin
        @(request_sent);
        step_clk(1);
        switch_reference = cycle;
        if (offset != AFTER_REPLY) begin
          place_pose(switch_reference + offset, "a pose at the commit");
        end
      end
    join
    executed = execute_command == 2'd3 ? execute_cycle : NEVER;
    switch_execute = executed;
    if (offset == AFTER_REPLY) begin
      step_clk(1);
      place_pose(cycle + 1, "a pose after the commit's reply");
    end
    accept_cycle = last_accept;
    switch_accept = accept_cycle;
    in_window = accept_in_window;

    // the next request at once: a STATUS read or a write to the set just left
    status_first = switch_trials % 2 == 0;
    if (status_first) begin
      read_status(status_value, outcome);
    end
    other = random_range(0, 75);
    old_value = config_value(old_content, other);
    reg_write(config_address(other), other_value(other, old_value), refusal);
    write_first = op_transfer.core_first;
    write_reply = op_transfer.core_reply;
    if (!status_first) begin
      read_status(status_value, outcome);
    end

    await_output(accept_cycle);
    used = output_match;
    if (!in_window && used == 1) begin
      used = USED_NEW;
    end else if (!in_window) begin
      used = USED_NONE;
    end
    if (used == USED_NONE) begin
      fail($sformatf("the pose accepted %0d cycles after the commit's last byte (cycle %0d) matches neither set: the write to 0x%04h before the commit did not take, or the units switched apart",
                     accept_cycle - switch_reference, accept_cycle, config_address(field)));
    end

    // the cycle of the switch, against the probed execution of the commit
    if (request_probe && executed == NEVER) begin
      fail("the request probe saw no commit");
    end else if (request_probe && used != USED_NONE) begin
      switch_exact++;
      expected = accept_cycle >= executed + commit_delay ? USED_NEW : USED_OLD;
      if (used != expected) begin
        fail($sformatf("the pose accepted in cycle E%s%0d of the commit used the %s set, the new set takes poses from cycle E+%0d",
                       accept_cycle < executed ? "-" : "+", accept_cycle < executed ? executed - accept_cycle : accept_cycle - executed,
                       used == USED_NEW ? "new" : "old", commit_delay));
      end
    end
    if (trace) begin
      $display("TRACE switch trial %0d: offset %0d, accepted in cycle %0d, commit executed in cycle %0d, set %0d, write %s",
               switch_trials, accept_cycle - switch_reference, accept_cycle, executed, used, outcome_name(refusal));
    end

    // the write is refused exactly while a pose uses its set
    if (used == USED_OLD && accept_cycle + pose_latency() > write_reply && refusal != REFUSED) begin
      fail($sformatf("a write to the set that the pose accepted in cycle %0d still used was %s", accept_cycle, outcome_name(refusal)));
    end
    if ((used == USED_NEW || (used == USED_OLD && accept_cycle + pose_latency() < write_first)) && refusal != DONE) begin
      fail($sformatf("a write to the idle set with none of its poses in flight was %s", outcome_name(refusal)));
    end
    if (refusal == DONE) begin
      set_content[1 - active_set] = CONTENT_MIXED;
      reg_write(config_address(other), old_value, outcome);
      if (outcome == DONE) begin
        set_content[1 - active_set] = old_content;
      end
    end else if (refusal == REFUSED) begin
      // the sets swapped back, so that a pose shows the refused field unchanged
      switch_refusals++;
      commit_expecting(DONE);
      step_clk(1);
      place_pose(cycle + 1, "a pose after the sets swapped back");
      accept_cycle = last_accept;
      await_output(accept_cycle);
    end
  endtask

  // pose at an empty engine, and in the cycle after the engine becomes empty again
  task automatic empty_engine_poses();
    longint first;
    longint expected;

    expected = lane_multipliers == BUILT_MULTIPLIERS ? BUILT_LATENCY : pose_latency();
    pose_source = SOURCE_CASE;
    next_ready = 1'b0;
    case_index = random_range(0, case_count - 1);
    step_clk(random_range(1, 8));
    place_pose(cycle + 1, "a pose offered to an empty engine");
    for (int i = 0; i < 2; i++) begin
      first = last_accept;
      while (cycle < first + expected) begin
        step_clk(1);
      end
      if (output_accept != first || output_cycle != first + expected) begin
        fail($sformatf("the pose accepted by an empty engine in cycle %0d has no output in cycle %0d", first, first + expected));
      end
      if (i == 0) begin
        place_pose(cycle + 1, "a pose offered in the cycle after the last output");
      end
    end
  endtask

  // each map write read back by the next request
  task automatic read_after_write(input int count);
    logic [15:0] address;
    logic [63:0] data;
    logic [7:0] outcome;
    for (int i = 0; i < count; i++) begin
      address = untouched_word();
      reg_write(address, random64(), outcome);
      reg_read(address, data, outcome);
    end
  endtask

  task automatic test_switch();
    string folder;
    logic [7:0] value;
    logic [7:0] outcome;
    real periods [3];
    int offsets [$];
    int offset;
    int lower;
    int upper;
    int middle;
    int used;
    int probed;

    folder = "tests/cases/commit/";
    read_poses({folder, "poses.hex"});
    read_table({folder, "expected_a.hex"}, 0);
    read_table({folder, "expected_b.hex"}, 1);
    read_map({folder, "map.hex"}, 0);
    read_config_file({folder, "config_a.hex"}, 0);
    read_config_file({folder, "config_b.hex"}, 1);
    read_counts({folder, "counts.hex"});
    case_count = SWITCH_POSES;
    start_run();
    set_content[active_set] = CONTENT_MIXED;
    clear_touched();
    mark_touched(0);
    mark_touched(1);
    transfer_clock();
    load_map(MAP_FIRST, 1'b1);
    map_state = MAP_FIRST;
    map_second_table = 1'b0;
    load_config(CONTENT_FIRST, 1'b1);
    commit_expecting(DONE);
    load_config(CONTENT_SECOND, 1'b1);
    nominal_clock();
    empty_engine_poses();

    // reads right after writes, with the core slowed, at the ring's rate, and at speed in a stream
    periods = '{TRANSFER_CLK_NS, TRAFFIC_CLK_NS, run_period};
    foreach (periods[p]) begin
      set_clock(periods[p]);
      if (p == 2) begin
        start_stream(SOURCE_CASE, 64'h7FFF_FFFF, DRIVE_STREAM, 100);
      end
      read_after_write(3);
    end
    stop_poses();

    // With the core clock a divisor of the ring clock's, the switch falls at the same offset in every
    // trial. The first trial is in the cycle after the commit's last byte and the second after its reply,
    // then with the probe in the last cycle of the old set and the first of the new, then a search for the
    // first offset of the new set.
    periods[0] = 40.0;
    periods[1] = 8.0;
    for (int p = 0; p < 2; p++) begin
      lock_clock(periods[p], 0.375 * periods[p]);
      lower = 1;
      upper = -1;
      middle = -1;
      probed = -1;
      offsets.delete();
      offsets.push_back(1);
      offsets.push_back(AFTER_REPLY);
      while (offsets.size() > 0) begin
        offset = offsets.pop_front();
        switch_trial(offset, used);
        if (offset == 1 && used == USED_NEW) begin
          fail("a pose accepted in the cycle after the commit's last byte used the new set");
        end
        if (offset == 1 && request_probe && switch_execute != NEVER) begin
          probed = int'(switch_execute - switch_reference);
        end
        if (offset == AFTER_REPLY) begin
          upper = int'(switch_accept - switch_reference);
          if (probed >= 0) begin
            offsets.push_back(probed + commit_delay - 1);
            offsets.push_back(probed + commit_delay);
          end
        end
        if (offset == middle && used == USED_OLD) begin
          lower = middle;
        end else if (offset == middle && used == USED_NEW) begin
          upper = middle;
        end else if (offset == middle) begin
          break;
        end
        if (offsets.size() == 0 && upper - lower > 1) begin
          middle = (lower + upper) / 2;
          offsets.push_back(middle);
        end
      end
      note($sformatf("at %0.3f ns the first pose of the new set is accepted %0d cycles after the commit's last byte", periods[p], upper));
    end
    set_clock(run_period);
    stop_poses();
    read_status(value, outcome);
    check_counters();
    note($sformatf("%0d switch trials, %0d checked against the probed commit cycle, %0d writes refused",
                   switch_trials, switch_exact, switch_refusals));
    if (request_probe) begin
      $display("FIGURE switch_exact_trials %0d", switch_exact);
    end
  endtask

  // lane writes caught by a reset
  // Poses stand on a node of plate 0, where the correction is the node's value, and every register but
  // HEAD_OX and SOLVE6 keeps its reset value, so that the bench can compute the output from the solve
  // coefficients that it wrote since the last core reset.
  localparam logic [63:0] FAR_OFFSET = 64'hC000_0000;
  localparam int NODES = 4;

  logic signed [15:0] lane_solve [2][4][6][2];
  bit lanes_apart [2];
  int node_address [NODES];
  int reset_trials = 0;
  bit reset_covered [2][64];

  function automatic void clear_lane_model();
    for (int set = 0; set < 2; set++) begin
      lanes_apart[set] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int row = 0; row < 6; row++) begin
          lane_solve[set][lane][row][0] = '0;
          lane_solve[set][lane][row][1] = '0;
        end
      end
    end
  endfunction

  // the solve's rounding to a partial, ties away from zero, in its 17 bits
  function automatic longint lane_partial(longint product);
    longint part;
    part = product >= 0 ? (product + 32768) >>> 16 : -((32768 - product) >>> 16);
    if (part > 65535) begin
      part = 65535;
    end else if (part < -65536) begin
      part = -65536;
    end
    return part;
  endfunction

  // the first two lanes on plate 0 are served, lanes 0 and 1 unless they are moved off the plates
  function automatic logic [191:0] node_output(logic [191:0] pose, int set, logic [63:0] word);
    logic [191:0] result;
    longint sum;
    longint axis;
    result = pose;
    for (int row = 0; row < 6; row++) begin
      sum = 0;
      for (int lane = lanes_apart[set] ? 2 : 0; lane < (lanes_apart[set] ? 4 : 2); lane++) begin
        sum += lane_partial(longint'(lane_solve[set][lane][row][0]) * longint'(signed'(word[15:0]))
                            + longint'(lane_solve[set][lane][row][1]) * longint'(signed'(word[31:16])));
      end
      axis = longint'(signed'(pose[32 * row +: 32])) - sum;
      if (axis > 64'sd2147483647) begin
        axis = 64'sd2147483647;
      end else if (axis < -64'sd2147483648) begin
        axis = -64'sd2147483648;
      end
      result[32 * row +: 32] = 32'(axis);
    end
    return result;
  endfunction

  function automatic logic [15:0] strong_value();
    logic [15:0] value;
    value = 16'h1000 + 16'(random32() % 32'h7000);
    return random32() % 2 == 0 ? value : -value;
  endfunction

  function automatic logic [191:0] node_pose(int node);
    logic [31:0] axes [4];
    for (int i = 0; i < 4; i++) begin
      axes[i] = 32'(signed'(random32()) >>> 4);
    end
    return {axes[3], axes[2], axes[1], axes[0], 32'(node_address[node] / 32) << 20, 32'(node_address[node] % 32) << 20};
  endfunction

  // one pose on a node, with either of two expected outputs; returns the one matched
  task automatic node_trial(input logic [191:0] pose, input logic [191:0] first, input logic [191:0] second, input int set,
                            output int match);
    longint accept_cycle;
    next_data = pose;
    next_tag = random_tag;
    random_tag++;
    next_index = -1;
    next_on_plate = 1'b1;
    next_ready = 1'b1;
    forced_first = first;
    forced_second = second;
    forced_check = first === second ? CHECK_EXACT : CHECK_EITHER;
    forced_off = lanes_apart[set] ? 4 : 0;
    forced_third = lanes_apart[set] ? 0 : 4;
    forced_pending = 1'b1;
    step_clk(1);
    place_pose(cycle + 1, "a pose on a map node");
    accept_cycle = last_accept;
    await_output(accept_cycle);
    match = output_match;
  endtask

  // lanes 0 and 1 on plate 0 with the others, or moved off every plate so that lanes 2 and 3 are served
  task automatic arrange_lanes(input int set, input bit apart);
    logic [7:0] outcome;
    if (lanes_apart[set] == apart) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      reg_write(16'h1000 + 16'(32 * lane), apart ? FAR_OFFSET : 64'h0, outcome);
      if (outcome != DONE) begin
        fail($sformatf("HEAD_OX of lane %0d not written", lane));
      end
    end
    lanes_apart[set] = apart;
  endtask

  // A write to one SOLVE6 field of the idle set, caught by a reset that starts offset cycles after its last
  // byte, or with the probe, offset cycles after the request reaches the core.
  task automatic lane_reset_trial(input int kind, input bit anchored, input int offset);
    transfer_t transfer;
    int set;
    int lane;
    int row;
    int part;
    int spot;
    int match;
    logic [15:0] address;
    logic signed [15:0] previous;
    logic signed [15:0] value;
    logic [63:0] word;
    logic [191:0] pose;
    logic [191:0] kept;
    logic [191:0] written;
    logic [7:0] outcome;
    logic [7:0] status_value;
    longint fall_cycle;
    bit full;
    string what;

    reset_trials++;
    set = 1 - active_set;
    lane = random_range(0, 3);
    row = random_range(0, 5);
    part = random_range(0, 1);
    spot = random_range(0, NODES - 1);
    word = map_model[node_address[spot]];
    address = 16'h1000 + 16'(32 * lane) + (part == 1 ? 16'h0010 : 16'h0008) + 16'(row);
    what = $sformatf("a write to 0x%04h caught by a %s reset %0d cycles after its %s", address,
                     kind == RESET_CORE ? "core" : "ring", offset, anchored ? "arrival in the core" : "last byte");
    previous = kind == RESET_CORE ? 16'sd0 : lane_solve[set][lane][row][part];
    value = 16'(random32());
    while (value - previous < 64 && previous - value < 64) begin
      value = 16'(random32());
    end
    nominal_clock();
    arrival_cycle = NEVER;
    fall_cycle = NEVER;
    ring_lenient = 1'b1;
    fork
      transact(0, WRITE, address, 64'(value), 0, 12, transfer);
      begin
        if (anchored) begin
          wait (arrival_cycle != NEVER);
        end else begin
          @(request_sent);
          step_clk(1);
        end
        step_clk(offset);
        fall_cycle = cycle;
        reset_pulse(kind, RESET_NS);
        step_clk(LEAVE_CYCLES);
        set_clock(TRANSFER_CLK_NS);
      end
    join
    wait_ring(4);
    ring_lenient = 1'b0;
    if (received.size() != 0) begin
      fail($sformatf("%s: a second packet%s", what, packet_text(received[0])));
    end
    received.delete();
    node.seen.delete();

    // the reply
    full = transfer.got && transfer.length == 10;
    if (full) begin
      full = reply_well_formed(transfer, WRITE);
    end
    if (kind == RESET_CORE && !full) begin
      fail($sformatf("%s: no complete reply", what));
    end
    if (transfer.got && transfer.length != 10 && (kind == RESET_CORE || transfer.bytes[0] !== 8'h80)) begin
      fail($sformatf("%s: a reply cut to %0d bytes, header 0x%02h", what, transfer.length, transfer.bytes[0]));
    end
    outcome = full ? (transfer.status & OUTCOMES) : 8'h00;
    if (full) begin
      expect_outcome(transfer, kind == RESET_RING ? DONE : (DONE | DROPPED), what);
    end

    // the reset's start against the request's way into the core
    if (request_probe && arrival_cycle != NEVER && fall_cycle - arrival_cycle >= -16 && fall_cycle - arrival_cycle < 48) begin
      reset_covered[kind][fall_cycle - arrival_cycle + 16] = 1'b1;
    end
    if (trace) begin
      $display("TRACE %s: reset in cycle %0d, request in the core from cycle %0d, reply %s", what, fall_cycle, arrival_cycle,
               full ? outcome_name(outcome) : "none");
    end

    while (core_phase != PHASE_RUN) begin
      step_clk(1);
    end
    read_status(status_value, outcome);
    if (kind == RESET_CORE) begin
      clear_lane_model();
      set = 1 - active_set;
    end

    // After a core reset both sets hold their reset values, the active one now and the written one after
    // the commit. After a ring reset the field holds its old value or the new one, whole.
    for (int step = kind == RESET_CORE ? 0 : 1; step < 2; step++) begin
      if (step == 1) begin
        arrange_lanes(set, lane >= 2);
        commit_expecting(DONE);
      end
      pose = node_pose(spot);
      kept = node_output(pose, active_set, word);
      lane_solve[set][lane][row][part] = value;
      written = node_output(pose, active_set, word);
      lane_solve[set][lane][row][part] = previous;
      if (kind == RESET_CORE) begin
        written = kept;
      end
      node_trial(pose, kept, written, active_set, match);
    end
    if (match == 2) begin
      lane_solve[set][lane][row][part] = value;
    end
    if (match == 0) begin
      fail($sformatf("%s: the field holds neither %0d nor %0d", what, previous, value));
    end else if (kind == RESET_RING && full && outcome == DONE && match != 2) begin
      fail($sformatf("%s: answered done, but the field kept %0d", what, previous));
    end
  endtask

  // Each reset alone starts in every core cycle from before the request reaches the core until after its field
  // is written. With the request probe, the bench checks that the starts cover every cycle of that path.
  localparam int FIELD_DELAY = 3;
  localparam int RESET_FIRST_OFFSET = 4;
  localparam int RESET_LAST_OFFSET = 16;

  task automatic test_reset_lane();
    logic [7:0] value;
    logic [7:0] outcome;
    int path;
    int missing;

    start_run();
    stop_poses();
    reset_pulse_placed(RESET_CORE, RESET_NS);
    wait_ring(4);
    while (core_phase != PHASE_RUN) begin
      step_clk(1);
    end
    clear_lane_model();
    transfer_clock();
    read_status(value, outcome);

    // nodes of plate 0 with corrections of at least 2^12 in both maps
    for (int i = 0; i < NODES; i++) begin
      node_address[i] = 32 * random_range(0, 14) + random_range(0, 31);
      reg_write(16'(node_address[i]), {strong_value(), strong_value(), strong_value(), strong_value()}, outcome);
    end
    // each reset after the last byte, then with the probe after the request's arrival in the core
    for (int kind = RESET_CORE; kind <= RESET_RING; kind++) begin
      for (int offset = RESET_FIRST_OFFSET; offset <= RESET_LAST_OFFSET + (request_probe ? execute_delay + FIELD_DELAY + 1 : 0); offset++) begin
        lane_reset_trial(kind, offset > RESET_LAST_OFFSET, offset > RESET_LAST_OFFSET ? offset - RESET_LAST_OFFSET - 1 : offset);
      end
    end
    nominal_clock();
    stop_poses();

    if (request_probe) begin
      path = execute_delay + FIELD_DELAY;
      for (int kind = RESET_CORE; kind <= RESET_RING; kind++) begin
        missing = 0;
        for (int relative = 0; relative <= path; relative++) begin
          if (!reset_covered[kind][relative + 16]) begin
            missing++;
            fail($sformatf("no %s reset started in cycle %0d of the request's way from its arrival in the core to its field",
                           kind == RESET_CORE ? "core" : "ring", relative));
          end
        end
      end
      $display("FIGURE reset_lane_path_cycles %0d", path + 1);
    end
    note($sformatf("%0d lane writes caught by resets", reset_trials));
  endtask

  // The newer tests run in a process of their own, which Verilator builds as a separate function, since
  // the compile time of the main process grows much faster than its length.
  string test_names [$];
  string later_tests [$];
  string test_pending = "";

  always begin : later_process
    wait (test_pending != "");
    case (test_pending)
      "switch": test_switch();
      "reset_lane": test_reset_lane();
      default: fail($sformatf("no test named %s", test_pending));
    endcase
    test_pending = "";
  end

  // test selection and watchdog
  real watchdog_ns = 60_000_000.0;

  initial begin : main
    real period;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    run_period = clk_period;
    trace = $test$plusargs("trace");
    if ($value$plusargs("latency_bound=%d", latency_bound)) begin
      note($sformatf("latency bound %0d cycles", latency_bound));
    end
    if ($value$plusargs("iteration_bound=%d", iteration_bound)) begin
      note($sformatf("iteration bound %0d cycles", iteration_bound));
    end
    if ($value$plusargs("commit_delay=%d", commit_delay)) begin
      note($sformatf("new set from cycle E+%0d of a commit", commit_delay));
    end
    if ($value$plusargs("ack_delay=%d", ack_delay)) begin
      note($sformatf("ack in cycle E+%0d of a request", ack_delay));
    end
    if ($value$plusargs("watchdog_us=%f", period)) begin
      watchdog_ns = period * 1000.0;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) begin
      void'(random32());
    end
    ring_phase = real'(random_range(0, 39999)) / 1000.0;
    $display("NOTE test %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", test_name, seed, clk_period, ring_phase);

    fork
      forever begin
        #(clk_period / 2.0);
        if (clk_delay > 0.0) begin
          #(clk_delay);
          clk_delay = 0.0;
        end
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end in time (core phase %0d, drive %0d, %0d poses to send, %0d in flight, ring request pending %0d)",
                       core_phase, drive_mode, poses_left, flight.size(), op_pending));
        finish_run();
      end
    join_none

    // A run may name further tests after the first, separated by commas, which follow it after one power-up
    // reset. The case stays outside any loop, since a loop around the main process's code multiplies its
    // compile time.
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i < test_name.len() && test_name[i] != ",") begin
          name = {name, string'(test_name[i])};
        end else begin
          test_names.push_back(name);
          name = "";
        end
      end
    end
    case (test_names[0])
      "workload": test_workload();
      "isolated": test_isolated();
      "pairs": test_pairs();
      "edges": test_edges();
      "ring": test_ring();
      "reset": test_reset();
      "reset_write": test_reset_transfer(1'b1);
      "reset_read": test_reset_transfer(1'b0);
      "reset_map": test_reset_map();
      "reset_commit": test_reset_commit();
      default: begin
        later_tests.push_back(test_names[0]);
      end
    endcase
    for (int i = 1; i < test_names.size(); i++) begin
      later_tests.push_back(test_names[i]);
    end
    foreach (later_tests[i]) begin
      if (started) begin
        stop_poses();
      end
      test_pending = later_tests[i];
      wait (test_pending == "");
    end

    stop_poses();
    wait_ring(RING_TIMEOUT);
    if (received.size() != 0 || node.seen.size() != 0) begin
      fail("packets arrived that answer no request");
    end
    note($sformatf("%0d poses accepted, %0d outputs checked, %0d dropped by resets, %0d ring requests, longest reply delay %0d ring cycles",
                   accepted, outputs_checked, dropped, ring_requests, max_response));
    finish_run();
  end

endmodule
