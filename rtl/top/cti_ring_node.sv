// Register ring node, in the ring clock domain
//
// The node stores a whole two-word packet, then either forwards it (a
// response, or a request with its hop count one lower) or serves it through a
// four-phase request and acknowledge handshake with the core register block,
// and sends the response in its place. An abort from the core, seen through a
// synchronizer, turns an outstanding access into an error response, withdraws
// the request and is acknowledged once the request is down. A new access is
// answered with an error while the core is in reset, and waits while an abort,
// its acknowledge or the core's acknowledge of an earlier request is up.
module cti_ring_node
  import cti_pkg::*;
(
  input  logic        ring_clk,
  input  logic        reset_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  // Ring half of the handshake, held while request is high
  output logic        request,
  output logic        abort_acknowledge,
  output logic        write,
  output logic [7:0]  address,
  output logic [15:0] write_data,

  // Core half of the handshake
  input  logic        core_acknowledge,
  input  logic        core_abort,
  input  logic        core_resetting,
  input  logic [15:0] core_read_data,
  input  logic        core_error
);

  typedef enum logic [2:0] {
    RECEIVE_COMMAND,
    RECEIVE_DATA,
    SERVE,
    REQUEST,
    RELEASE,
    SEND_COMMAND,
    SEND_DATA
  } state_t;

  state_t      state;
  logic        in_ready;
  logic [15:0] command_word;
  logic [15:0] data_word;
  logic        response_error;
  logic        acknowledge_seen;
  logic        abort_seen;
  logic        resetting_seen;
  logic        is_request;
  logic        local_request;
  logic [1:0]  response_op;
  logic [15:0] forwarded_command;
  logic [15:0] response_command;
  logic [15:0] error_command;

  // Crossings from the core domain
  cti_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  cti_sync u_abort_sync (
    .clk      (ring_clk),
    .data_in  (core_abort),
    .data_out (abort_seen)
  );

  cti_sync u_resetting_sync (
    .clk      (ring_clk),
    .data_in  (core_resetting),
    .data_out (resetting_seen)
  );

  // Packet fields
  assign is_request = (command_word[15:14] == RING_READ) | (command_word[15:14] == RING_WRITE);
  assign local_request = is_request & (command_word[13:8] == 6'd0);
  assign response_op = (command_word[15:14] == RING_WRITE) ? RING_WRITE_RESPONSE : RING_READ_RESPONSE;
  assign forwarded_command = is_request ? {command_word[15:14], command_word[13:8] - 6'd1, command_word[7:0]} : command_word;
  assign response_command = {response_op, response_error, 5'd0, command_word[7:0]};
  assign error_command = {response_op, 1'b1, 5'd0, command_word[7:0]};

  // A served packet is a request, whose op bit 14 is the write flag; the
  // crossing takes it straight from the register
  assign write = command_word[14];
  assign address = command_word[7:0];
  assign write_data = data_word;
  assign ring_in_ready = in_ready & reset_n;

  // Control
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      state <= RECEIVE_COMMAND;
      in_ready <= 1'b1;
      request <= 1'b0;
      abort_acknowledge <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      // The abort is acknowledged only once the request is down
      abort_acknowledge <= abort_seen & ~request;

      case (state)
        RECEIVE_COMMAND: begin
          if (ring_in_valid) begin
            state <= RECEIVE_DATA;
          end
        end

        RECEIVE_DATA: begin
          if (ring_in_valid) begin
            in_ready <= 1'b0;
            if (local_request) begin
              state <= SERVE;
            end else begin
              state <= SEND_COMMAND;
              ring_out_valid <= 1'b1;
              ring_out_data <= forwarded_command;
            end
          end
        end

        // A request is raised only with both acknowledges low, so that one
        // left over from an aborted or reset handshake is never taken for the
        // answer to this one.
        SERVE: begin
          if (resetting_seen) begin
            state <= SEND_COMMAND;
            ring_out_valid <= 1'b1;
            ring_out_data <= error_command;
          end else if (!abort_seen && !abort_acknowledge && !acknowledge_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          if (abort_seen) begin
            state <= SEND_COMMAND;
            request <= 1'b0;
            ring_out_valid <= 1'b1;
            ring_out_data <= error_command;
          end else if (acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end

        RELEASE: begin
          if (abort_seen) begin
            state <= SEND_COMMAND;
            ring_out_valid <= 1'b1;
            ring_out_data <= error_command;
          end else if (!acknowledge_seen) begin
            state <= SEND_COMMAND;
            ring_out_valid <= 1'b1;
            ring_out_data <= response_command;
          end
        end

        SEND_COMMAND: begin
          if (ring_out_ready) begin
            state <= SEND_DATA;
            ring_out_data <= data_word;
          end
        end

        default: begin
          if (ring_out_ready) begin
            state <= RECEIVE_COMMAND;
            in_ready <= 1'b1;
            ring_out_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Packet store; read data replaces the write data once the request is down
  always_ff @(posedge ring_clk) begin
    case (state)
      RECEIVE_COMMAND: begin
        if (ring_in_valid) begin
          command_word <= ring_in_data;
        end
      end

      RECEIVE_DATA: begin
        if (ring_in_valid) begin
          data_word <= ring_in_data;
        end
      end

      SERVE: begin
        if (resetting_seen) begin
          data_word <= 16'd0;
        end
      end

      REQUEST: begin
        if (abort_seen) begin
          data_word <= 16'd0;
        end else if (acknowledge_seen) begin
          data_word <= core_read_data;
          response_error <= core_error;
        end
      end

      RELEASE: begin
        if (abort_seen) begin
          data_word <= 16'd0;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
