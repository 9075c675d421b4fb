// Core register block: the core half of the ring handshake, the arena table's
// shadow entry and read latch, the completion counters and the identity
//
// A ring access is captured when the synchronized request rises and decoded
// in the next cycle. A read of the table then takes the allocator's read port
// for a cycle, the access is executed in the cycle after, and the acknowledge
// is raised with the read data and error held until the request falls. Every core
// reset starts a four-phase abort handshake with the ring node, which holds this
// half of the handshake in reset until the node acknowledges the abort, so a ring
// access that straddles a core reset is never executed against the fresh state.
module cti_register_block
  import cti_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                                clk,
  input  logic                                reset_n,

  // Ring half of the handshake, held while ring_request is high
  input  logic                                ring_request,
  input  logic                                ring_abort_acknowledge,
  input  logic                                ring_write,
  input  logic [7:0]                          ring_address,
  input  logic [15:0]                         ring_write_data,

  // Core half of the handshake, held while core_acknowledge is high
  output logic                                core_acknowledge,
  output logic                                core_abort,
  output logic                                core_resetting,
  output logic [15:0]                         core_read_data,
  output logic                                core_error,

  // Arena table
  output logic                                table_commit,
  output logic                                table_enable_write,
  output logic [3:0]                          table_arena,
  output logic [ADDRESS_BITS-1:0]             commit_base,
  output logic [ARENA_OFFSET_BITS-1:0]        commit_size,
  output logic [ARENA_OFFSET_BITS-1:0]        commit_next,
  output logic                                enable_value,
  output logic                                entry_select,
  input  logic [ADDRESS_BITS-1:0]             entry_base,
  input  logic [ARENA_OFFSET_BITS-1:0]        entry_size,
  input  logic [ARENA_OFFSET_BITS-1:0]        entry_next,
  input  logic                                entry_enable,

  // Completed instances at the egress ports
  input  logic                                completion_valid,
  input  logic                                completion_fault,
  input  logic [2:0]                          completion_engine
);

  localparam logic [15:0] IDENTITY = 16'hC710;

  logic                               request_seen;
  logic                               abort_acknowledge_seen;
  logic                               draining;
  logic                               abort;
  logic                               holding;
  logic                               busy;
  logic                               decode_step;
  logic                               select_step;
  logic                               execute_step;

  // Captured access
  logic                               access_write;
  logic [7:0]                         access_address;
  logic [15:0]                        access_data;

  // Decoded access
  logic [2:0]                         arena_word;
  logic                               in_table;
  logic                               in_counters;
  logic                               is_identity;
  logic                               is_shadow_write;
  logic                               is_commit;
  logic                               is_enable_write;
  logic                               is_latch;
  logic                               is_entry_read;
  logic                               is_clear;
  logic                               is_read;
  logic                               is_error;

  // Shadow entry and read latch
  logic [ADDRESS_BITS-1:0]            shadow_base;
  logic [ARENA_OFFSET_BITS-1:0]       shadow_size;
  logic [15:0]                        shadow_next;
  logic [ADDRESS_BITS-17:0]           latch_base_high;
  logic [ARENA_OFFSET_BITS-1:0]       latch_size;
  logic [ARENA_OFFSET_BITS-1:0]       latch_next;

  // Completion counters
  logic [ENGINES-1:0][15:0]           completed_good;
  logic [ENGINES-1:0][15:0]           completed_fault;
  logic [2:0]                         counter_engine;
  logic [15:0]                        counter_value;
  logic [15:0]                        read_value;

  // Crossings from the ring domain
  cti_sync u_request_sync (
    .clk      (clk),
    .data_in  (ring_request),
    .data_out (request_seen)
  );

  cti_sync u_abort_acknowledge_sync (
    .clk      (clk),
    .data_in  (ring_abort_acknowledge),
    .data_out (abort_acknowledge_seen)
  );

  // Abort handshake. While the core is in reset, the abort is raised once
  // the node's acknowledge is seen low, and stays raised. An acknowledge that
  // is still high from an earlier abort is first let fall (draining, with the
  // abort low), so every abort is ended by its own acknowledge. The abort
  // ends once the reset is over, the node has acknowledged and its request
  // is seen low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= ~abort & abort_acknowledge_seen;
      abort <= abort | ~abort_acknowledge_seen;
    end else if (draining) begin
      if (!abort_acknowledge_seen) begin
        draining <= 1'b0;
        abort <= 1'b1;
      end
    end else if (abort && abort_acknowledge_seen && !request_seen) begin
      abort <= 1'b0;
    end
  end

  assign core_abort = abort;
  assign holding = draining | abort;

  // Tells the ring node whether the reset is still on, or only the abort's
  // acknowledge is outstanding. The flag is held for RESETTING_HOLD cycles
  // after the reset, so that the shortest core reset still spans a whole
  // ring cycle: a reset that falls while an earlier abort is still up shows
  // at the node only through this flag.
  localparam int RESETTING_HOLD = 8;

  logic [3:0] resetting_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resetting_count <= 4'(RESETTING_HOLD);
    end else if (resetting_count != 4'd0) begin
      resetting_count <= resetting_count - 4'd1;
    end
    core_resetting <= ~reset_n | (resetting_count != 4'd0);
  end

  // Handshake sequence, held in reset until the abort has ended
  always_ff @(posedge clk) begin
    if (holding) begin
      busy <= 1'b0;
      decode_step <= 1'b0;
      select_step <= 1'b0;
      execute_step <= 1'b0;
      core_acknowledge <= 1'b0;
      core_read_data <= 16'd0;
      core_error <= 1'b0;
    end else begin
      decode_step <= request_seen & ~busy;
      select_step <= decode_step;
      execute_step <= select_step;
      if (request_seen && !busy) begin
        busy <= 1'b1;
      end else if (core_acknowledge && !request_seen) begin
        busy <= 1'b0;
      end
      if (execute_step) begin
        core_acknowledge <= 1'b1;
        core_read_data <= read_value;
        core_error <= is_error;
      end else if (!request_seen) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // Capture the ring's held command
  always_ff @(posedge clk) begin
    if (request_seen && !busy) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_data <= ring_write_data;
    end
  end

  // Decode
  assign arena_word = access_address[2:0];
  assign in_table = ~access_address[7];
  assign counter_engine = access_address[3:1];
  assign in_counters = (access_address[7:4] == 4'h8) & (32'(counter_engine) < ENGINES);
  assign is_identity = access_address == 8'h90;

  // Decoded access, valid from the select step on
  always_ff @(posedge clk) begin
    is_shadow_write <= access_write & in_table & (arena_word < 3'd6);
    is_commit <= access_write & in_table & (arena_word == 3'd6);
    is_enable_write <= access_write & in_table & (arena_word == 3'd7);
    is_latch <= ~access_write & in_table & (arena_word == 3'd0);
    is_entry_read <= ~access_write & in_table & ((arena_word == 3'd0) | (arena_word == 3'd7));
    is_clear <= access_write & in_counters;
    is_read <= ~access_write;
    is_error <= ~(in_table | in_counters | is_identity);
  end

  // Table port; a read of word 0 or 7 loads the entry in the select step
  assign entry_select = select_step & is_entry_read;
  assign table_commit = execute_step & is_commit;
  assign table_enable_write = execute_step & is_enable_write;
  assign table_arena = access_address[6:3];
  assign commit_base = shadow_base;
  assign commit_size = shadow_size;
  assign commit_next = {access_data[7:0], shadow_next};
  assign enable_value = access_data[0];

  // Shadow entry, shared by every arena
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_base <= '0;
      shadow_size <= '0;
      shadow_next <= '0;
    end else if (execute_step && is_shadow_write) begin
      case (arena_word)
        3'd0: shadow_base[15:0] <= access_data;
        3'd1: shadow_base[31:16] <= access_data;
        3'd2: shadow_base[33:32] <= access_data[1:0];
        3'd3: shadow_size[15:0] <= access_data;
        3'd4: shadow_size[23:16] <= access_data[7:0];
        default: shadow_next <= access_data;
      endcase
    end
  end

  // Read latch, a copy of one whole entry; word 0 reads the live base
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latch_base_high <= '0;
      latch_size <= '0;
      latch_next <= '0;
    end else if (execute_step && is_latch) begin
      latch_base_high <= entry_base[ADDRESS_BITS-1:16];
      latch_size <= entry_size;
      latch_next <= entry_next;
    end
  end

  // Completion counters; a clear wins over an increment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completed_good <= '0;
      completed_fault <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (execute_step && is_clear && counter_engine == 3'(e) && !access_address[0]) begin
          completed_good[e] <= 16'd0;
        end else if (completion_valid && !completion_fault && completion_engine == 3'(e)) begin
          completed_good[e] <= completed_good[e] + 16'd1;
        end
        if (execute_step && is_clear && counter_engine == 3'(e) && access_address[0]) begin
          completed_fault[e] <= 16'd0;
        end else if (completion_valid && completion_fault && completion_engine == 3'(e)) begin
          completed_fault[e] <= completed_fault[e] + 16'd1;
        end
      end
    end
  end

  // Read data
  assign counter_value = access_address[0] ? completed_fault[counter_engine] : completed_good[counter_engine];

  always_comb begin
    read_value = 16'd0;
    if (is_read && !is_error) begin
      if (in_table) begin
        case (arena_word)
          3'd0: read_value = entry_base[15:0];
          3'd1: read_value = latch_base_high[15:0];
          3'd2: read_value = {14'd0, latch_base_high[17:16]};
          3'd3: read_value = latch_size[15:0];
          3'd4: read_value = {8'd0, latch_size[23:16]};
          3'd5: read_value = latch_next[15:0];
          3'd6: read_value = {8'd0, latch_next[23:16]};
          default: read_value = {15'd0, entry_enable};
        endcase
      end else if (in_counters) begin
        read_value = counter_value;
      end else begin
        read_value = IDENTITY;
      end
    end
  end

endmodule
