module mce_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic [1:0]  req_cmd,
  output logic [15:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic [2:0]  rsp_status,
  input  logic [63:0] rsp_rdata,
  input  logic        core_rst_n
);

  localparam logic [1:0] COMMAND_UNKNOWN = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_COMMIT = 2'd3;

  localparam int RESPONSE_DONE = 0;
  localparam int RESPONSE_REFUSED = 1;
  localparam int RESPONSE_ERROR = 2;

  localparam logic [3:0] REQUEST_BYTES = 4'd12;
  localparam logic [3:0] REPLY_BYTES = 4'd10;
  localparam logic [15:0] STATUS_ADDRESS = 16'h2000;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_FORWARD,
    RX_TAKE,
    RX_SKIP
  } rx_state_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_WAIT,
    NODE_REPLY
  } node_state_t;

  rx_state_t rx_state;
  node_state_t node_state;
  logic [3:0] byte_count;
  logic [3:0] reply_count;
  logic [71:0] reply_shift;
  logic in_valid_last;
  logic core_reset_seen;
  logic ring_error;

  // crossings from the core
  logic ack_sync;
  logic core_running;

  mce_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  mce_sync u_core_state_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_running)
  );

  // previous valid, sampled in reset too
  // This flop has no reset, so that the first cycle out of reset already knows
  // whether ring_in_valid was low in the cycle before.
  always_ff @(posedge ring_clk) begin
    in_valid_last <= ring_in_valid;
  end

  // packet framing
  logic packet_start;
  logic for_this_node;
  logic node_busy;
  logic forward_byte;
  logic take_byte;
  logic take_begin;
  logic busy_drop;
  logic length_error;
  logic request_end;

  assign packet_start = rx_state == RX_IDLE && ring_in_valid && !in_valid_last;
  assign for_this_node = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
  assign node_busy = node_state != NODE_IDLE || ack_sync;
  assign forward_byte = (packet_start && !for_this_node) || (rx_state == RX_FORWARD && ring_in_valid);
  assign take_begin = packet_start && for_this_node && !node_busy;
  assign busy_drop = packet_start && for_this_node && node_busy;
  assign take_byte = rx_state == RX_TAKE && ring_in_valid && byte_count != REQUEST_BYTES;
  assign length_error = rx_state == RX_TAKE && (ring_in_valid == (byte_count == REQUEST_BYTES));
  assign request_end = rx_state == RX_TAKE && !ring_in_valid && byte_count == REQUEST_BYTES;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_state <= RX_IDLE;
      byte_count <= 4'd0;
    end else begin
      case (rx_state)
        RX_IDLE: begin
          if (take_begin) begin
            rx_state <= RX_TAKE;
          end else if (busy_drop) begin
            rx_state <= RX_SKIP;
          end else if (packet_start) begin
            rx_state <= RX_FORWARD;
          end
        end
        RX_TAKE: begin
          if (!ring_in_valid) begin
            rx_state <= RX_IDLE;
          end else if (length_error) begin
            rx_state <= RX_SKIP;
          end
        end
        default: begin
          if (!ring_in_valid) begin
            rx_state <= RX_IDLE;
          end
        end
      endcase
      if (take_begin) begin
        byte_count <= 4'd1;
      end else if (take_byte) begin
        byte_count <= byte_count + 4'd1;
      end
    end
  end

  // held request, no reset
  // Bytes are taken only while the node is idle and both req and the
  // synchronised ack are low, so the core always reads a stable request.
  always_ff @(posedge ring_clk) begin
    if (take_byte) begin
      if (byte_count == 4'd1) begin
        case (ring_in_data)
          8'h01: req_cmd <= COMMAND_WRITE;
          8'h02: req_cmd <= COMMAND_READ;
          8'h03: req_cmd <= COMMAND_COMMIT;
          default: req_cmd <= COMMAND_UNKNOWN;
        endcase
      end else begin
        {req_addr, req_wdata} <= {req_addr[7:0], req_wdata, ring_in_data};
      end
    end
  end

  // request dispatch
  logic local_dropped;
  logic local_refused;
  logic core_dropped;
  logic core_answer;
  logic reply_begin;
  logic reply_abort;
  logic reply_last;
  logic status_read_done;
  logic reset_seen_next;

  assign local_dropped = request_end && !core_running;
  assign local_refused = request_end && core_running && req_cmd == COMMAND_COMMIT && core_reset_seen;
  assign core_dropped = node_state == NODE_WAIT && !core_running;
  assign core_answer = node_state == NODE_WAIT && core_running && ack_sync;
  assign reply_begin = local_dropped || local_refused || core_dropped || core_answer;
  assign reply_abort = node_state == NODE_REPLY && forward_byte;
  assign reply_last = node_state == NODE_REPLY && reply_count == REPLY_BYTES - 4'd1;
  assign status_read_done = core_answer && rsp_status[RESPONSE_DONE] && req_cmd == COMMAND_READ && req_addr == STATUS_ADDRESS;
  assign reset_seen_next = !core_running || (core_reset_seen && !status_read_done);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_state <= NODE_IDLE;
      req <= 1'b0;
      reply_count <= 4'd0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (local_dropped || local_refused) begin
            node_state <= NODE_REPLY;
          end else if (request_end) begin
            node_state <= NODE_WAIT;
            req <= 1'b1;
          end
        end
        NODE_WAIT: begin
          if (reply_begin) begin
            node_state <= NODE_REPLY;
            req <= 1'b0;
          end
        end
        default: begin
          if (reply_abort || reply_last) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
      if (reply_begin) begin
        reply_count <= 4'd0;
      end else if (node_state == NODE_REPLY) begin
        reply_count <= reply_count + 4'd1;
      end
    end
  end

  // reply, no reset
  logic [7:0] reply_status;
  logic [63:0] reply_data;

  always_comb begin
    reply_status = 8'h00;
    reply_data = 64'd0;
    reply_status[3] = reset_seen_next;
    if (core_answer) begin
      reply_status[0] = rsp_status[RESPONSE_DONE];
      reply_status[1] = rsp_status[RESPONSE_REFUSED];
      reply_status[4] = rsp_status[RESPONSE_ERROR];
      reply_data = rsp_rdata;
      if (status_read_done) begin
        reply_data[2] = core_reset_seen;
        reply_data[5] = ring_error;
      end
    end else if (local_refused) begin
      reply_status[1] = 1'b1;
    end else begin
      reply_status[2] = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_begin) begin
      reply_shift <= {reply_status, reply_data};
    end else if (node_state == NODE_REPLY && reply_count != 4'd0) begin
      reply_shift <= {reply_shift[63:0], 8'h00};
    end
  end

  // sticky status
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b1;
      ring_error <= 1'b0;
    end else begin
      core_reset_seen <= reset_seen_next;
      ring_error <= busy_drop || length_error || reply_abort || (ring_error && !status_read_done);
    end
  end

  // ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= forward_byte || node_state == NODE_REPLY;
      if (forward_byte && packet_start && !ring_in_data[7]) begin
        ring_out_data <= ring_in_data - 8'd1;
      end else if (forward_byte) begin
        ring_out_data <= ring_in_data;
      end else if (node_state == NODE_REPLY && reply_count == 4'd0) begin
        ring_out_data <= 8'h80;
      end else if (node_state == NODE_REPLY) begin
        ring_out_data <= reply_shift[71:64];
      end
    end
  end

endmodule
