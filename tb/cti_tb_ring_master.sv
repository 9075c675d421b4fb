// Ring master: the only other node on the register ring, with a mirror of the arena table
module cti_tb_ring_master
  import cti_tb_pkg::*;
#(
  parameter int ENGINES = 8,
  parameter int ARENAS = 16
) (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_in_ready,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data,
  output logic        ring_out_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESPONSE_TIMEOUT = 400;
  localparam real DRIVE_DELAY = 1.0;
  localparam int MARGIN = 32;

  ring_op_t operations [$];
  bit busy;
  int awaiting;
  logic [15:0] received [$];
  int accesses;
  int requests_sent;
  int words_taken;
  realtime word_edge [2];
  longint last_response_cycle;
  bit random_backpressure;
  bit verbose;

  // Arena table as written through the ring
  logic [15:0] shadow [6];
  logic [33:0] arena_base [ARENAS];
  int unsigned arena_size [ARENAS];
  bit arena_enable [ARENAS];
  int unsigned latched_low;
  int latch_arena;
  int unsigned observed_next [ARENAS][$];

  // Window of the last clear of each counter, in core cycles
  longint clear_issued [2 * ENGINES];
  longint clear_answered [2 * ENGINES];

  initial begin
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    busy = 1'b0;
    awaiting = 0;
    accesses = 0;
    requests_sent = 0;
    words_taken = 0;
    word_edge[0] = 0.0;
    word_edge[1] = 0.0;
    last_response_cycle = 0;
    random_backpressure = 1'b0;
    verbose = $test$plusargs("verbose");
    latched_low = 0;
    latch_arena = 0;
    core_reset();
  end

  function automatic void core_reset();
    for (int word = 0; word < 6; word++) begin
      shadow[word] = '0;
    end
    for (int arena = 0; arena < ARENAS; arena++) begin
      arena_base[arena] = '0;
      arena_size[arena] = 0;
      arena_enable[arena] = 1'b0;
      observed_next[arena].delete();
    end
    for (int counter = 0; counter < 2 * ENGINES; counter++) begin
      clear_issued[counter] = cti_top_tb.u_checker.cycle;
      clear_answered[counter] = cti_top_tb.u_checker.cycle;
    end
  endfunction

  task automatic push(input ring_op_t operation);
    operations.push_back(operation);
  endtask

  function automatic bit idle();
    return operations.size() == 0 && !busy;
  endfunction

  // Receive side
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      received.delete();
    end else if (ring_out_valid && ring_out_ready) begin
      if (awaiting == 0) begin
        cti_top_tb.fail($sformatf("ring word 0x%04h with no request outstanding", ring_out_data));
      end
      if (received.size() == 0) begin
        last_response_cycle = cti_top_tb.u_checker.cycle;
      end
      if (verbose) begin
        $display("%0.1f ns: ring out 0x%04h", $realtime, ring_out_data);
      end
      received.push_back(ring_out_data);
    end
    ring_out_ready <= random_backpressure ? 1'($urandom_range(1)) : 1'b1;
  end

  // The master drives and samples 1 ns after each ring_clk edge, away from the node's own updates
  task automatic align();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_word(input logic [15:0] word, input bit keep_valid);
    int waited;
    bit taken;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    waited = 0;
    do begin
      taken = ring_in_ready && ring_rst_n;
      align();
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        cti_top_tb.fail($sformatf("ring_in_ready stayed low for %0d ring cycles", RESPONSE_TIMEOUT));
        break;
      end
    end while (!taken);
    if (verbose) begin
      $display("%0.1f ns: ring in 0x%04h", $realtime, word);
    end
    if (!keep_valid) begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic receive_packet(output logic [15:0] word0, output logic [15:0] word1, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (received.size() < 2) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        timed_out = 1'b1;
        word0 = '0;
        word1 = '0;
        return;
      end
    end
    word0 = received.pop_front();
    word1 = received.pop_front();
  endtask

  function automatic int counter_index(input logic [7:0] address);
    return int'(address) - 8'h80;
  endfunction

  // Mirror of a write that the node accepted
  function automatic void apply_write(input logic [7:0] address, input logic [15:0] data, input longint issued, input longint answered);
    int arena;
    int word;
    int unsigned next;
    arena = int'(address[6:3]);
    word = int'(address[2:0]);
    if (address < 8'h80) begin
      if (word < 6) begin
        shadow[word] = data;
      end else if (word == 6) begin
        arena_base[arena] = {shadow[2][1:0], shadow[1], shadow[0]};
        arena_size[arena] = {shadow[4][7:0], shadow[3]};
        next = {data[7:0], shadow[5]};
        cti_top_tb.u_checker.commit(arena, next);
      end else begin
        arena_enable[arena] = data[0];
      end
    end else if (address < 8'h80 + 2 * ENGINES) begin
      clear_issued[counter_index(address)] = issued;
      clear_answered[counter_index(address)] = answered;
    end
  endfunction

  // Counter value against the completions seen at the egress ports since its clear
  function automatic void check_counter(input logic [7:0] address, input logic [15:0] data, input longint issued, input longint answered);
    int counter;
    int engine;
    bit faulted;
    int lowest;
    int highest;
    counter = counter_index(address);
    engine = counter / 2;
    faulted = counter[0];
    lowest = cti_top_tb.u_checker.completions(engine, faulted, clear_answered[counter] + MARGIN, issued - MARGIN);
    highest = cti_top_tb.u_checker.completions(engine, faulted, clear_issued[counter] - MARGIN, answered + MARGIN);
    if (int'(data) < lowest || int'(data) > highest) begin
      if (lowest == highest) begin
        cti_top_tb.fail($sformatf("ring read of counter 0x%02h: %0d, expected %0d", address, data, lowest));
      end else begin
        cti_top_tb.fail($sformatf("ring read of counter 0x%02h: %0d, expected %0d to %0d", address, data, lowest, highest));
      end
    end
  endfunction

  // One request and its response
  task automatic access(input ring_op_t operation, output logic [15:0] response0, output logic [15:0] response1);
    bit timed_out;
    bit is_read;
    bit error;
    longint issued;
    longint answered;
    logic [7:0] address;
    logic [15:0] expected0;

    address = operation.word0[7:0];
    is_read = operation.word0[15:14] == 2'd0;
    awaiting = awaiting + 1;
    issued = cti_top_tb.u_checker.cycle;
    if (!ring_in_valid) begin
      align();
    end
    send_word(operation.word0, !random_backpressure);
    word_edge[0] = $realtime - DRIVE_DELAY;
    words_taken = words_taken + 1;

    // Under back-pressure the master also pauses between the words of a packet
    if (random_backpressure) begin
      repeat ($urandom_range(2)) begin
        align();
      end
    end
    send_word(operation.word1, 1'b0);
    word_edge[1] = $realtime - DRIVE_DELAY;
    words_taken = words_taken + 1;
    requests_sent = requests_sent + 1;
    receive_packet(response0, response1, timed_out);
    awaiting = awaiting - 1;
    answered = cti_top_tb.u_checker.cycle;
    accesses = accesses + 1;
    if (timed_out) begin
      cti_top_tb.fail($sformatf("no ring response to request 0x%04h 0x%04h within %0d ring cycles", operation.word0, operation.word1, RESPONSE_TIMEOUT));
      return;
    end

    // Packets that are not for this node come back with one hop less, responses unchanged
    if (operation.check == CHECK_PASS) begin
      expected0 = operation.word0;
      if (operation.word0[15] == 1'b0) begin
        expected0[13:8] = operation.word0[13:8] - 6'd1;
      end
      if (response0 != expected0 || response1 != operation.word1) begin
        cti_top_tb.fail($sformatf("ring packet 0x%04h 0x%04h came back as 0x%04h 0x%04h, expected 0x%04h 0x%04h", operation.word0, operation.word1, response0, response1, expected0, operation.word1));
      end
      return;
    end

    error = response0[13];
    if (response0[15:14] != (is_read ? 2'd2 : 2'd3) || response0[12:8] != 5'd0 || response0[7:0] != address) begin
      cti_top_tb.fail($sformatf("ring response 0x%04h to request 0x%04h", response0, operation.word0));
      return;
    end
    if (!operation.flags[FLAG_ERROR_EITHER] && error != operation.flags[FLAG_ERROR]) begin
      cti_top_tb.fail($sformatf("ring request 0x%04h 0x%04h: error bit %0d, expected %0d", operation.word0, operation.word1, error, operation.flags[FLAG_ERROR]));
    end
    if ((!is_read || error) && response1 != '0) begin
      cti_top_tb.fail($sformatf("ring request 0x%04h: response data 0x%04h, expected zero", operation.word0, response1));
    end
    if (error) begin
      return;
    end

    if (!is_read) begin
      apply_write(address, operation.word1, issued, answered);
      return;
    end

    if (address < 8'h80 && address[2:0] == 3'd0) begin
      latch_arena = int'(address[6:3]);
    end
    case (operation.check)
      CHECK_EXACT: begin
        if (response1 != operation.expected) begin
          cti_top_tb.fail($sformatf("ring read of 0x%02h: 0x%04h, expected 0x%04h", address, response1, operation.expected));
        end
      end
      CHECK_COUNTER: begin
        check_counter(address, response1, issued, answered);
      end
      CHECK_LATCH_LOW: begin
        latched_low = response1;
      end
      CHECK_LATCH_HIGH: begin
        observed_next[latch_arena].push_back({response1[7:0], latched_low[15:0]});
      end
      default: begin
      end
    endcase
  endtask

  task automatic read_word(input logic [7:0] address, output logic [15:0] data);
    ring_op_t operation;
    logic [15:0] response0;
    operation = '0;
    operation.action = ACTION_ACCESS;
    operation.check = CHECK_NONE;
    operation.word0 = {2'd0, 6'd0, address};
    access(operation, response0, data);
  endtask

  // Whole arena entry against the mirror, and the next offset against the allocations seen at the egress ports
  task automatic verify_arena(input int arena, input logic [31:0] model_next);
    logic [15:0] words [8];
    logic [33:0] base;
    int unsigned size;
    int unsigned next;
    int unsigned expected_next;
    int unsigned latest;

    for (int word = 0; word < 8; word++) begin
      read_word(8'(8 * arena + word), words[word]);
    end
    base = {words[2][1:0], words[1], words[0]};
    size = {words[4][7:0], words[3]};
    next = {words[6][7:0], words[5]};
    if (base != arena_base[arena] || size != arena_size[arena] || words[7][0] != arena_enable[arena]) begin
      cti_top_tb.fail($sformatf("arena %0d reads base 0x%0h size %0d enable %0d, expected base 0x%0h size %0d enable %0d", arena, base, size, words[7][0], arena_base[arena], arena_size[arena], arena_enable[arena]));
    end
    if (words[2][15:2] != '0 || words[4][15:8] != '0 || words[6][15:8] != '0 || words[7][15:1] != '0) begin
      cti_top_tb.fail($sformatf("arena %0d: unused register bits read as ones", arena));
    end
    void'(cti_top_tb.u_checker.contiguous(arena));
    latest = cti_top_tb.u_checker.epoch_start[arena][$];
    expected_next = cti_top_tb.u_checker.chain_end(arena, latest);
    if (next != expected_next) begin
      cti_top_tb.fail($sformatf("arena %0d next offset 0x%0h, expected 0x%0h from the clusters written", arena, next, expected_next));
    end
    if (model_next[31] && next != model_next[23:0]) begin
      cti_top_tb.fail($sformatf("arena %0d next offset 0x%0h, the model's is 0x%0h", arena, next, model_next[23:0]));
    end
    foreach (observed_next[arena][index]) begin
      if (!cti_top_tb.u_checker.possible_next(arena, observed_next[arena][index])) begin
        cti_top_tb.fail($sformatf("arena %0d: latched next offset 0x%0h was never the arena's", arena, observed_next[arena][index]));
      end
    end
    observed_next[arena].delete();
  endtask

  // Ring reset under the testbench's control, and a first word offered ahead of an access
  function automatic void hold_reset();
    ring_rst_n = 1'b0;
    awaiting = 0;
  endfunction

  function automatic void offer(input logic [15:0] word0);
    ring_in_valid = 1'b1;
    ring_in_data = word0;
  endfunction

  function automatic void end_reset();
    ring_rst_n = 1'b1;
  endfunction

  task automatic ring_reset(input int length);
    #(3.1);
    ring_rst_n = 1'b0;
    awaiting = 0;
    repeat (length) @(posedge ring_clk);
    #(4.3);
    ring_rst_n = 1'b1;
  endtask

  // Operations in order
  initial begin
    ring_op_t operation;
    logic [15:0] response0;
    logic [15:0] response1;

    ring_reset(6);
    forever begin
      while (operations.size() == 0) begin
        @(posedge ring_clk);
      end
      busy = 1'b1;
      operation = operations.pop_front();
      case (operation.action)
        ACTION_ACCESS: begin
          access(operation, response0, response1);
        end
        ACTION_RESET: begin
          // A request held ready during the reset goes in the first ring cycle after ring_in_ready rises
          if (operation.word0 != '0) begin
            @(posedge ring_clk);
            #(3.1);
            ring_rst_n = 1'b0;
            ring_in_valid = 1'b1;
            ring_in_data = operation.word0;
            repeat (operation.value) @(posedge ring_clk);
            #(4.3);
            ring_rst_n = 1'b1;
            operation.action = ACTION_ACCESS;
            access(operation, response0, response1);
          end else begin
            ring_reset(int'(operation.value));
          end
        end
        ACTION_RESET_DURING: begin
          // The node loses the request that it holds and must not answer it
          awaiting = awaiting + 1;
          align();
          send_word(operation.word0, 1'b0);
          if (operation.flags[FLAG_BOTH_WORDS]) begin
            send_word(operation.word1, 1'b0);
          end
          repeat (operation.expected) @(posedge ring_clk);
          ring_reset(int'(operation.value));
        end
        ACTION_VERIFY: begin
          verify_arena(int'(operation.word0[3:0]), operation.value);
        end
        ACTION_BACKPRESSURE: begin
          random_backpressure = operation.value[0];
        end
        default: begin
          cti_top_tb.fail($sformatf("unknown ring operation %0d", operation.action));
        end
      endcase
      busy = 1'b0;
    end
  end

endmodule
