module ordesa_mce_tb_node
  import ordesa_mce_tb_pkg::*;
(
  input  logic        ring_clk,
  input  longint      cycle,
  input  logic        listen,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data
);

  // packets as the upstream engine sent them, for the master to check
  packet_t seen [$];
  int collisions = 0;
  int taken = 0;

  logic [63:0] registers [logic [15:0]];
  packet_t current;
  logic receiving = 1'b0;
  logic consuming = 1'b0;
  logic [7:0] reply [$];
  int reply_wait = 0;
  int delay_step = 0;

  initial begin
    out_valid = 1'b0;
    out_data = 8'h00;
  end

  function automatic void take_request(packet_t request);
    logic [7:0] command;
    logic [15:0] address;
    logic [63:0] data;
    logic [63:0] answer;
    logic [7:0] status;

    command = request.bytes[1];
    address = {request.bytes[2], request.bytes[3]};
    data = '0;
    for (int i = 0; i < 8; i++) begin
      data = {data[55:0], request.bytes[4 + i]};
    end
    answer = '0;
    status = 8'h01;
    case (command)
      8'h01: registers[address] = data;
      8'h02: answer = registers.exists(address) ? registers[address] : '0;
      8'h03: ;
      default: status = 8'h10;
    endcase
    taken++;

    reply.delete();
    reply.push_back(8'h80);
    reply.push_back(status);
    for (int i = 7; i >= 0; i--) begin
      reply.push_back(answer[8 * i +: 8]);
    end

    // a reply delay that varies from request to request, within the response bound
    delay_step = (delay_step + 7) % 23;
    reply_wait = 1 + delay_step;
  endfunction

  always @(negedge ring_clk) begin
    logic send_valid;
    logic [7:0] send_data;

    send_valid = 1'b0;
    send_data = 8'h00;

    if (!listen) begin
      receiving = 1'b0;
      consuming = 1'b0;
      reply.delete();
      reply_wait = 0;
    end else if (in_valid) begin
      if (!receiving) begin
        receiving = 1'b1;
        current.first_cycle = cycle;
        current.length = 0;
        consuming = !in_data[7] && in_data[6:0] == 7'd0;
      end
      if (current.length < PACKET_BYTES) begin
        current.bytes[current.length] = in_data;
      end
      current.length++;
      if (!consuming) begin
        send_valid = 1'b1;
        send_data = (current.length == 1 && !in_data[7]) ? in_data - 8'd1 : in_data;
      end
    end else if (receiving) begin
      receiving = 1'b0;
      seen.push_back(current);
      if (consuming && current.length == 12) begin
        take_request(current);
      end
      consuming = 1'b0;
    end

    // own reply
    if (listen && reply.size() > 0) begin
      if (reply_wait > 0) begin
        reply_wait--;
      end else if (send_valid) begin
        collisions++;
        reply.delete();
      end else begin
        send_valid = 1'b1;
        send_data = reply.pop_front();
      end
    end

    out_valid <= send_valid;
    out_data <= send_data;
  end

endmodule
