// Self-checking testbench of cti_top; +test=NAME runs tests/cases/bench/NAME.hex
//
// The scenario file is a program of 576-bit entries: op, unit, two arguments
// and a 512-bit payload. Beats go to the front end's queues at once, expected
// instances to the checker, and ring requests to the ring master's queue, so
// that all three run side by side until the next synchronizing entry.
module cti_top_tb
  import cti_tb_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int ARENAS = 16;
  localparam int PROGRAM_DEPTH = 1 << 15;
  localparam int MAX_ERRORS = 10;

  // Program entries
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_LINE = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_RELEASE = 8'h06;
  localparam logic [7:0] OP_RING = 8'h07;
  localparam logic [7:0] OP_RING_RESET = 8'h08;
  localparam logic [7:0] OP_RING_RESET_DURING = 8'h09;
  localparam logic [7:0] OP_VERIFY = 8'h0A;
  localparam logic [7:0] OP_RING_WAIT = 8'h0B;
  localparam logic [7:0] OP_L2 = 8'h0C;
  localparam logic [7:0] OP_FRONT = 8'h0D;
  localparam logic [7:0] OP_WAIT = 8'h0E;
  localparam logic [7:0] OP_MEASURE = 8'h0F;
  localparam logic [7:0] OP_SWEEP = 8'h10;
  localparam logic [7:0] OP_LIMIT = 8'h11;
  localparam logic [7:0] OP_RING_BACKPRESSURE = 8'h12;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h13;
  localparam logic [7:0] OP_WRITE_ACROSS_RESET = 8'h14;
  localparam logic [7:0] OP_WRITE_AFTER_POWER_UP = 8'h15;

  // Reset triggers; 0 is at once
  localparam int TRIGGER_ENGINE_BEATS = 1;
  localparam int TRIGGER_EGRESS_BEATS = 2;
  localparam int TRIGGER_CYCLES = 3;

  // Ring write trials
  localparam real RING_PERIOD = 10.0;
  localparam real EDGE_MARGIN = 0.1;
  localparam real CLOCK_GUARD = 0.02;
  localparam int NO_BOUND = 255;
  localparam int ISOLATED = 0;
  localparam int INSIDE_ABORT = 1;
  localparam int POWER_UP = 2;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic armed;
  real period_ns;
  real high_ns;
  real low_ns;
  realtime clk_rise;

  // Ports
  logic         ingress_valid;
  logic [2:0]   ingress_engine;
  logic [1:0]   ingress_kind;
  logic [511:0] ingress_data;
  logic [7:0]   ingress_credit;
  logic         ingress_ready;
  logic         egress_valid;
  logic         egress_write;
  logic         egress_last;
  logic [33:0]  egress_address;
  logic [511:0] egress_data;
  logic [2:0]   egress_engine;
  logic [15:0]  egress_instance;
  logic [2:0]   egress_status;
  logic         egress_credit;
  logic         egress_ready;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_ready;
  logic         scan_enable;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // Run state
  logic [575:0] program_memory [PROGRAM_DEPTH];
  string test;
  int errors;
  longint cycle_limit;
  int measure_from;
  longint reset_cycle;
  int reset_length;
  int core_resets;
  string trial_kind [3] = '{"after an isolated core reset", "after a core reset inside an earlier abort", "after power-up"};
  int write_trials [3];
  int error_answers [3];
  real latest_error [3];

  cti_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ingress_valid   (ingress_valid),
    .ingress_engine  (ingress_engine),
    .ingress_kind    (ingress_kind),
    .ingress_data    (ingress_data),
    .ingress_credit  (ingress_credit),
    .ingress_ready   (ingress_ready),
    .egress_valid    (egress_valid),
    .egress_write    (egress_write),
    .egress_last     (egress_last),
    .egress_address  (egress_address),
    .egress_data     (egress_data),
    .egress_engine   (egress_engine),
    .egress_instance (egress_instance),
    .egress_status   (egress_status),
    .egress_credit   (egress_credit),
    .egress_ready    (egress_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  cti_tb_front_end #(.ENGINES(ENGINES)) u_front_end (
    .clk            (clk),
    .rst_n          (rst_n),
    .armed          (armed),
    .ingress_ready  (ingress_ready),
    .ingress_credit (ingress_credit),
    .ingress_valid  (ingress_valid),
    .ingress_engine (ingress_engine),
    .ingress_kind   (ingress_kind),
    .ingress_data   (ingress_data)
  );

  cti_tb_l2_port u_l2_port (
    .clk           (clk),
    .armed         (armed),
    .egress_ready  (egress_ready),
    .egress_valid  (egress_valid),
    .egress_credit (egress_credit)
  );

  cti_tb_ring_master #(.ENGINES(ENGINES), .ARENAS(ARENAS)) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready)
  );

  cti_tb_checker #(.ENGINES(ENGINES), .ARENAS(ARENAS)) u_checker (
    .clk             (clk),
    .armed           (armed),
    .egress_ready    (egress_ready),
    .egress_valid    (egress_valid),
    .egress_write    (egress_write),
    .egress_last     (egress_last),
    .egress_address  (egress_address),
    .egress_data     (egress_data),
    .egress_engine   (egress_engine),
    .egress_instance (egress_instance),
    .egress_status   (egress_status)
  );

  cti_tb_port_monitor #(.ENGINES(ENGINES)) u_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .armed           (armed),
    .ingress_ready   (ingress_ready),
    .ingress_credit  (ingress_credit),
    .egress_ready    (egress_ready),
    .egress_valid    (egress_valid),
    .egress_write    (egress_write),
    .egress_last     (egress_last),
    .egress_address  (egress_address),
    .egress_data     (egress_data),
    .egress_engine   (egress_engine),
    .egress_instance (egress_instance),
    .egress_status   (egress_status),
    .scan_enable     (scan_enable),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid)
  );

  // Failure report; the run stops after a few so that the first one stays readable
  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, reason);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    string summary;
    if (u_checker.outstanding() != 0) begin
      fail($sformatf("%0d expected instances never completed", u_checker.outstanding()));
    end
    if (u_l2_port.worst_latency > 0) begin
      $display("egress credit to beat: at most %0d cycles with one credit outstanding", u_l2_port.worst_latency);
    end
    for (int kind = ISOLATED; kind <= POWER_UP; kind++) begin
      if (write_trials[kind] != 0) begin
        summary = $sformatf("ring writes %s: %0d trials, %0d answered with the error bit", trial_kind[kind], write_trials[kind], error_answers[kind]);
        if (error_answers[kind] != 0) begin
          summary = {summary, $sformatf(", the latest with its second word %0.2f ring cycles after rst_n rose", latest_error[kind])};
        end
        $display("%s", summary);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS %s: %0d ingress beats, %0d instances, %0d egress beats of which %0d lines, %0d ring accesses, %0d core resets, %0d cycles", test, u_front_end.total_sent, u_checker.all_completions.size(), u_checker.beats, u_checker.lines_written, u_ring.accesses, core_resets, u_checker.cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
    forever begin
      @(posedge clk);
    end
  endtask

  // Core clock from +period_ns, ring clock at 10 ns with an odd phase
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk_rise = 0.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      clk_rise = $realtime;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(3.7);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (u_checker.cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles without finishing; %0d beats queued, %0d instances outstanding, ring %s", cycle_limit, u_front_end.pending(), u_checker.outstanding(), u_ring.idle() ? "idle" : "busy");
      $finish;
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // rst_n moves between clock edges, as an asynchronous reset does
  task automatic assert_core_reset(input bit junk, input bit eager);
    #(period_ns * 0.37);
    enter_core_reset(junk, eager);
  endtask

  task automatic enter_core_reset(input bit junk, input bit eager);
    rst_n = 1'b0;
    if (u_ring.verbose) begin
      $display("%0.1f ns: rst_n falls", $realtime);
    end
    reset_cycle = u_checker.cycle;
    core_resets++;
    u_front_end.junk_in_reset = junk;
    u_l2_port.eager = eager;
    u_front_end.abandon();
    u_checker.core_reset();
    u_ring.core_reset();
  endtask

  task automatic release_core_reset();
    while (u_checker.cycle < reset_cycle + longint'(reset_length)) begin
      @(posedge clk);
    end
    #(period_ns * 0.61);
    rst_n = 1'b1;
    u_front_end.junk_in_reset = 1'b0;
    wait_ready();
    if (u_ring.verbose) begin
      $display("%0.1f ns: ingress_ready and egress_ready high", $realtime);
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ingress_ready && egress_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        fail("ingress_ready and egress_ready did not rise after the core reset");
        finish_run();
      end
    end
  endtask

  // Counts are taken from the moment the entry is reached
  task automatic wait_trigger(input int kind, input int engine, input int count);
    int sent_start;
    int egress_start;
    sent_start = u_front_end.sent[engine];
    egress_start = u_checker.beats;
    case (kind)
      TRIGGER_ENGINE_BEATS: begin
        while (u_front_end.sent[engine] - sent_start < count) begin
          @(posedge clk);
        end
      end
      TRIGGER_EGRESS_BEATS: begin
        while (u_checker.beats - egress_start < count) begin
          @(posedge clk);
        end
      end
      TRIGGER_CYCLES: begin
        wait_cycles(count);
      end
      default: begin
      end
    endcase
  endtask

  task automatic synchronize(input int timeout);
    longint start;
    start = u_checker.cycle;
    while (u_front_end.pending() != 0 || u_checker.outstanding() != 0 || !u_ring.idle()) begin
      @(posedge clk);
      if (u_checker.cycle - start > longint'(timeout)) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (u_front_end.queue[engine].size() != 0 || u_checker.expected[engine].size() != 0) begin
            $display("  engine %0d: %0d beats not sent, %0d instances not completed, %0d lines of the current one seen", engine, u_front_end.queue[engine].size(), u_checker.expected[engine].size(), u_checker.line_index[engine]);
          end
        end
        fail($sformatf("no progress to the synchronizing point within %0d cycles", timeout));
        finish_run();
      end
    end
    u_checker.clear_alternatives();
  endtask

  // Core resets across the phases of ring writes to a core register
  task automatic ring_reset_sweep(input int arena, input int length, input int first, input int steps, input int step);
    ring_op_t operation;
    logic [15:0] response0;
    logic [15:0] response1;
    int sent;
    longint fall_cycle;
    logic [7:0] enable_address;

    enable_address = 8'(8 * arena + 7);
    for (int iteration = 0; iteration < steps; iteration++) begin
      operation = '0;
      operation.action = ACTION_ACCESS;
      operation.check = CHECK_NONE;
      operation.word0 = {2'd1, 6'd0, enable_address};
      operation.word1 = 16'd1;
      operation.flags[FLAG_ERROR_EITHER] = 1'b1;
      reset_length = length;
      fall_cycle = 0;
      sent = u_ring.requests_sent;
      fork
        u_ring.access(operation, response0, response1);
        begin
          while (u_ring.requests_sent == sent) begin
            @(posedge clk);
          end
          wait_cycles(first + iteration * step);
          assert_core_reset(1'b0, 1'b0);
          fall_cycle = u_checker.cycle;
          release_core_reset();
        end
      join

      // A response that left before the reset fell reports success
      if (response0[13] && u_ring.last_response_cycle < fall_cycle) begin
        fail($sformatf("ring write answered with an error %0d cycles before the core reset", fall_cycle - u_ring.last_response_cycle));
      end

      // The write is lost or cleared, never applied after the reset
      operation.word0 = {2'd0, 6'd0, enable_address};
      operation.word1 = 16'd0;
      operation.check = CHECK_EXACT;
      operation.expected = 16'd0;
      operation.flags = 8'b0;
      u_ring.access(operation, response0, response1);

      // A later access works
      if (iteration % 4 == 3) begin
        operation.word0 = {2'd1, 6'd0, enable_address};
        operation.word1 = 16'd1;
        u_ring.access(operation, response0, response1);
        operation.word0 = {2'd0, 6'd0, enable_address};
        operation.word1 = 16'd0;
        operation.expected = 16'd1;
        u_ring.access(operation, response0, response1);
        operation.word0 = {2'd1, 6'd0, enable_address};
        operation.word1 = 16'd0;
        u_ring.access(operation, response0, response1);
      end
    end
  endtask

  // rst_n is kept off the rising edge of clk, where the port monitor would sample it in a race with the readies
  task automatic clear_of_clock_edge();
    if ($realtime - clk_rise < CLOCK_GUARD || $realtime - clk_rise > period_ns - CLOCK_GUARD) begin
      #(2.0 * CLOCK_GUARD);
    end
  endtask

  // Core reset of a whole number of core cycles, at any phase of clk
  task automatic pulse_core_reset(input int length, input bit await_ready, output realtime fall, output realtime rise);
    clear_of_clock_edge();
    reset_length = length;
    enter_core_reset(1'b0, 1'b0);
    fall = $realtime;
    #(length * period_ns);
    rst_n = 1'b1;
    rise = $realtime;
    if (await_ready) begin
      wait_ready();
    end
  endtask

  function automatic ring_op_t enable_access(input int arena, input bit write);
    ring_op_t operation;
    operation = '0;
    operation.action = ACTION_ACCESS;
    operation.check = CHECK_NONE;
    operation.word0 = {write ? 2'd1 : 2'd0, 6'd0, 8'(8 * arena + 7)};
    operation.word1 = 16'(write);
    operation.flags[FLAG_ERROR_EITHER] = 1'b1;
    return operation;
  endfunction

  // Outcome of a write of 1 to an arena's enable around a core reset: a refused write is lost and an accepted one holds
  task automatic judge_write(input int arena, input int kind, input string trial, input logic [15:0] response0, input realtime fall, input realtime rise, input realtime second_word, input int bound);
    ring_op_t operation;
    logic [15:0] read0;
    logic [15:0] read1;
    bit error;
    real arrival;
    string label;

    error = response0[13];
    arrival = (second_word - rise) / RING_PERIOD;
    label = $sformatf("write of 0x%02h, %s, second word %0.2f ring cycles after rst_n rose", 8 * arena + 7, trial, arrival);
    write_trials[kind]++;
    if (error) begin
      if (error_answers[kind] == 0 || arrival > latest_error[kind]) begin
        latest_error[kind] = arrival;
      end
      error_answers[kind]++;
    end

    // An access made while rst_n is low is refused, however short the reset
    if (!error && fall < second_word - EDGE_MARGIN && rise > second_word + EDGE_MARGIN) begin
      fail($sformatf("%s: made during the core reset but answered without the error bit", label));
    end
    if (bound != NO_BOUND && error && arrival > real'(bound)) begin
      fail($sformatf("%s: answered with the error bit, later than %0d ring cycles after the reset", label, bound));
    end

    operation = enable_access(arena, 1'b0);
    u_ring.access(operation, read0, read1);
    if (read0[13]) begin
      fail($sformatf("%s: its read-back answered with the error bit", label));
    end else if (error && read1 != 16'd0) begin
      fail($sformatf("%s: answered with the error bit but reads back %0d", label, read1));
    end else if (!error && read1 != 16'd1) begin
      fail($sformatf("%s: answered normally but reads back %0d", label, read1));
    end
  endtask

  // Write with its second word a chosen number of ring edges after a pivot edge, and a short core reset at a
  // phase after the pivot. The pivot is counted from the readies after an earlier reset, or from its rise, so
  // that the second reset falls while the earlier one's abort is still acknowledged
  task automatic write_across_reset(input int arena, input logic [87:0] plan);
    ring_op_t operation;
    logic [15:0] response0;
    logic [15:0] response1;
    int first_length;
    real first_phase;
    int gap;
    int length;
    real offset;
    int second_edge;
    int read_wait;
    int bound;
    bit from_rise;
    string reference;
    realtime first_fall;
    realtime first_rise;
    realtime pivot;
    realtime fall;
    realtime rise;
    realtime word_edge [2];

    first_length = int'(plan[7:0]);
    first_phase = real'(int'(plan[23:8])) / 1000.0;
    gap = int'(plan[31:24]);
    length = int'(plan[39:32]);
    offset = real'(int'(plan[55:40])) / 1000.0;
    second_edge = int'(plan[63:56]);
    read_wait = int'(plan[71:64]);
    bound = int'(plan[79:72]);
    from_rise = plan[80];
    reference = "readies";
    if (from_rise) begin
      reference = "first rise";
    end
    if (gap + second_edge < 3) begin
      fail($sformatf("write trial cannot put its second word %0d ring edges after a pivot %0d edges away", second_edge, gap));
      return;
    end
    operation = enable_access(arena, 1'b1);

    if (first_length != 0) begin
      @(posedge ring_clk);
      #(first_phase);
      pulse_core_reset(first_length, !from_rise, first_fall, first_rise);
    end

    // The ring master drives a word one edge after it starts and the node takes it at the next
    fork
      begin
        repeat (gap + second_edge - 3) @(posedge ring_clk);
        u_ring.access(operation, response0, response1);
        word_edge = u_ring.word_edge;
      end
      begin
        repeat (gap) @(posedge ring_clk);
        pivot = $realtime;
        #(offset);
        pulse_core_reset(length, 1'b1, fall, rise);
        repeat (read_wait) @(posedge ring_clk);
      end
    join

    if (word_edge[1] - pivot > second_edge * RING_PERIOD + EDGE_MARGIN || word_edge[1] - pivot < second_edge * RING_PERIOD - EDGE_MARGIN) begin
      fail($sformatf("write trial: second word taken %0.1f ns after the pivot edge, planned %0d ring cycles", word_edge[1] - pivot, second_edge));
    end
    judge_write(arena, first_length != 0 ? INSIDE_ABORT : ISOLATED, $sformatf("resets of %0d and %0d cycles, the second %0.2f ns after ring edge %0d past the %s, second word %0d edges later", first_length, length, offset, gap, reference, second_edge), response0, fall, rise, word_edge[1], bound);
  endtask

  // First write after power-up, while the power-up abort is still acknowledged, with a short core reset near
  // the edge that takes its second word. With no lead the first word waits at the node through the ring reset,
  // otherwise it is offered that many ring edges after ring_in_ready is seen high
  task automatic write_after_power_up(input int arena, input logic [63:0] plan);
    ring_op_t operation;
    logic [15:0] response0;
    logic [15:0] response1;
    int ring_delay;
    real rise_phase;
    int length;
    real offset;
    int read_wait;
    int lead;
    int taken;
    realtime fall;
    realtime rise;
    realtime word_edge [2];

    ring_delay = int'(plan[7:0]);
    rise_phase = real'(int'(plan[23:8])) / 1000.0;
    length = int'(plan[31:24]);
    offset = real'(int'(signed'(plan[47:32]))) / 1000.0;
    read_wait = int'(plan[55:48]);
    lead = int'(plan[63:56]);
    operation = enable_access(arena, 1'b1);

    // Both resets low, the ring's for at least 4 ring cycles
    @(posedge ring_clk);
    #(3.1);
    u_ring.hold_reset();
    if (lead == 0) begin
      u_ring.offer(operation.word0);
    end
    #(0.4);
    clear_of_clock_edge();
    enter_core_reset(1'b0, 1'b0);
    repeat (3) @(posedge ring_clk);
    #(rise_phase);
    rst_n = 1'b1;
    repeat (ring_delay) @(posedge ring_clk);
    #(4.3);
    taken = u_ring.words_taken;
    u_ring.end_reset();

    fork
      begin
        if (lead != 0) begin
          do begin
            u_ring.align();
          end while (!ring_in_ready);
          repeat (lead) begin
            u_ring.align();
          end
          u_ring.offer(operation.word0);
        end
        u_ring.access(operation, response0, response1);
        word_edge = u_ring.word_edge;
      end
      begin
        wait (u_ring.words_taken != taken);
        #(u_ring.word_edge[0] + RING_PERIOD + offset - $realtime);
        pulse_core_reset(length, 1'b1, fall, rise);
        repeat (read_wait) @(posedge ring_clk);
      end
    join

    if (fall - word_edge[1] > offset + 2.0 * CLOCK_GUARD + 0.001 || fall - word_edge[1] < offset - 0.001) begin
      fail($sformatf("power-up trial: rst_n fell %0.3f ns from the edge that took the second word, planned %0.3f ns", fall - word_edge[1], offset));
    end
    judge_write(arena, POWER_UP, $sformatf("ring reset %0d edges after the core reset, first word %0d edges after ring_in_ready, then a reset of %0d cycles %0.2f ns from the second word", ring_delay, lead, length, offset), response0, fall, rise, word_edge[1], NO_BOUND);
  endtask

  // An access made while the core is held in reset is refused
  task automatic ring_access_in_reset(input int arena);
    ring_op_t operation;
    logic [15:0] response0;
    logic [15:0] response1;
    operation = '0;
    operation.action = ACTION_ACCESS;
    operation.check = CHECK_NONE;
    operation.word0 = {2'd1, 6'd0, 8'(8 * arena + 7)};
    operation.word1 = 16'd1;
    operation.flags[FLAG_ERROR] = 1'b1;
    reset_length = 2000;
    assert_core_reset(1'b0, 1'b0);
    wait_cycles(20);
    u_ring.access(operation, response0, response1);
    if (rst_n !== 1'b0) begin
      fail("ring access in reset took longer than the reset");
    end
    release_core_reset();
    operation.word0 = {2'd0, 6'd0, 8'(8 * arena + 7)};
    operation.word1 = 16'd0;
    operation.check = CHECK_EXACT;
    operation.expected = 16'd0;
    operation.flags = 8'b0;
    u_ring.access(operation, response0, response1);
  endtask

  // Program
  initial begin
    logic [575:0] entry;
    logic [7:0] op;
    logic [7:0] unit;
    logic [15:0] argument;
    logic [31:0] value;
    logic [511:0] payload;
    ring_op_t operation;
    int line_count;
    int counted;
    longint first;
    longint last;
    int program_counter;
    string path;

    // The design's assertions judge nothing until the first reset has
    // reached every register: gate-level runs start each register at ones
    // or at random, and the column reset pipeline leaves a register's
    // reset_n high for a few cycles after rst_n has fallen
    $assertoff;
    errors = 0;
    core_resets = 0;
    for (int kind = ISOLATED; kind <= POWER_UP; kind++) begin
      write_trials[kind] = 0;
      error_answers[kind] = 0;
      latest_error[kind] = 0.0;
    end
    cycle_limit = 64'd2_000_000;
    measure_from = 0;
    reset_cycle = 0;
    reset_length = 16;
    armed = 1'b0;
    rst_n = 1'b1;
    scan_enable = 1'b0;
    scan_in = '0;
    for (int index = 0; index < PROGRAM_DEPTH; index++) begin
      program_memory[index] = '0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    path = $sformatf("tests/cases/bench/%s.hex", test);
    $readmemh(path, program_memory);
    if (program_memory[0][575:568] != OP_LIMIT) begin
      $display("BENCH FAIL cannot read the scenario %s", path);
      $finish;
    end

    // First reset of both domains; nothing at the ports is judged until the reset has reached every register
    #(0.1);
    reset_length = 16;
    assert_core_reset(1'b0, 1'b0);
    wait_cycles(12);
    armed = 1'b1;
    $asserton;
    release_core_reset();
    while (!ring_rst_n || !ring_in_ready) begin
      @(posedge clk);
      if (u_checker.cycle > 2000) begin
        fail("ring_in_ready did not rise after the first ring reset");
        finish_run();
      end
    end

    program_counter = 0;
    forever begin
      entry = program_memory[program_counter];
      program_counter++;
      op = entry[575:568];
      unit = entry[567:560];
      argument = entry[559:544];
      value = entry[543:512];
      payload = entry[511:0];
      case (op)
        OP_END: begin
          synchronize(200_000);
          finish_run();
        end
        OP_LIMIT: begin
          cycle_limit = longint'(value);
        end
        OP_BEAT: begin
          u_front_end.push(int'(unit), argument[1:0], payload);
        end
        OP_EXPECT: begin
          line_count = value[3:0] == 4'd0 ? int'(value[12:8]) : 0;
          u_checker.expect_instance(int'(unit), int'(argument), int'(value[3:0]), value[7:4] == 4'hF ? -1 : int'(value[7:4]), int'(value[12:8]), int'(value[19:16]));
          for (int line = 0; line < line_count; line++) begin
            entry = program_memory[program_counter];
            program_counter++;
            if (entry[575:568] != OP_LINE) begin
              $display("BENCH FAIL scenario entry %0d is not a cluster line", program_counter - 1);
              $finish;
            end
            u_checker.expect_line(entry[511:0]);
          end
        end
        OP_SYNC: begin
          synchronize(int'(argument) * 1000);
        end
        OP_RESET: begin
          wait_trigger(int'(value[31:28]), int'(value[27:24]), int'(value[23:0]));
          reset_length = int'(argument);
          assert_core_reset(payload[0], payload[1]);
          if (!payload[2]) begin
            release_core_reset();
          end
        end
        OP_RELEASE: begin
          release_core_reset();
        end
        OP_RING: begin
          operation = '0;
          operation.action = ACTION_ACCESS;
          operation.check = unit;
          operation.word0 = argument;
          operation.word1 = value[15:0];
          operation.expected = value[31:16];
          operation.flags = payload[7:0];
          u_ring.push(operation);
        end
        OP_RING_RESET: begin
          operation = '0;
          operation.action = ACTION_RESET;
          operation.value = 32'(argument);
          operation.word0 = value[15:0];
          operation.word1 = value[31:16];
          operation.expected = payload[15:0];
          operation.check = payload[23:16];
          operation.flags = payload[31:24];
          u_ring.push(operation);
        end
        OP_RING_RESET_DURING: begin
          operation = '0;
          operation.action = ACTION_RESET_DURING;
          operation.word0 = argument;
          operation.word1 = value[15:0];
          operation.expected = 16'(value[23:16]);
          operation.value = 32'(value[31:24]);
          operation.flags = {payload[0], 7'b0};
          u_ring.push(operation);
        end
        OP_VERIFY: begin
          operation = '0;
          operation.action = ACTION_VERIFY;
          operation.word0 = 16'(unit);
          operation.value = value;
          u_ring.push(operation);
        end
        OP_RING_BACKPRESSURE: begin
          operation = '0;
          operation.action = ACTION_BACKPRESSURE;
          operation.value = value;
          u_ring.push(operation);
        end
        OP_RING_WAIT: begin
          first = u_checker.cycle;
          while (!u_ring.idle()) begin
            @(posedge clk);
            if (u_checker.cycle - first > 200_000) begin
              fail("ring requests did not finish");
              finish_run();
            end
          end
        end
        OP_L2: begin
          u_l2_port.drain_period = int'(argument);
          u_l2_port.window = int'(value[7:0]);
          u_l2_port.stalled = value[8];
          u_l2_port.latency_check = value[9];
          u_l2_port.eager = value[10];
        end
        OP_FRONT: begin
          u_front_end.idle_percent = int'(argument);
          u_front_end.hold = value[0];
        end
        OP_WAIT: begin
          wait_cycles(int'(value));
        end
        OP_WAIT_EGRESS: begin
          wait_trigger(TRIGGER_EGRESS_BEATS, 0, int'(value));
        end
        // Throughput: cycles from the first to the last completion, over the completions less one
        OP_MEASURE: begin
          if (argument == 16'd0) begin
            measure_from = u_checker.all_completions.size();
          end else begin
            counted = u_checker.all_completions.size() - measure_from;
            if (counted < 2) begin
              fail("too few completions to measure");
            end else begin
              first = u_checker.all_completions[measure_from];
              last = u_checker.all_completions[$];
              $display("FIGURE cycles_per_cluster %0.2f", real'(last - first) / real'(counted - 1));
            end
          end
        end
        // The trials drive the ring themselves, so the queued requests must have finished
        OP_WRITE_ACROSS_RESET, OP_WRITE_AFTER_POWER_UP: begin
          if (!u_ring.idle()) begin
            fail("ring write trial with ring requests still queued");
            finish_run();
          end
          if (op == OP_WRITE_ACROSS_RESET) begin
            write_across_reset(int'(unit), payload[87:0]);
          end else begin
            write_after_power_up(int'(unit), payload[63:0]);
          end
        end
        OP_SWEEP: begin
          ring_access_in_reset(int'(unit));
          ring_reset_sweep(int'(unit), int'(argument), int'(value[15:0]), int'(value[23:16]), int'(value[31:24]));
        end
        default: begin
          $display("BENCH FAIL scenario entry %0d has unknown op 0x%02h", program_counter - 1, op);
          $finish;
        end
      endcase
    end
  end

endmodule
