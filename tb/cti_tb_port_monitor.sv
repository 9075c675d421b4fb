// Checks on what the ports show: readiness around resets, credits, idle egress outputs, scan mode and unknown control outputs
module cti_tb_port_monitor #(
  parameter int ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         ingress_ready,
  input  logic [7:0]   ingress_credit,
  input  logic         egress_ready,
  input  logic         egress_valid,
  input  logic         egress_write,
  input  logic         egress_last,
  input  logic [33:0]  egress_address,
  input  logic [511:0] egress_data,
  input  logic [2:0]   egress_engine,
  input  logic [15:0]  egress_instance,
  input  logic [2:0]   egress_status,
  input  logic         scan_enable,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_ready,
  input  logic         ring_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READY_CYCLES = 8;
  localparam int RING_READY_CYCLES = 4;

  int released_cycles;
  bit ingress_was_ready;
  bit egress_was_ready;
  bit ever_ready;
  int credit_window;
  int window_credits [ENGINES];
  int ring_released_cycles;
  bit ring_ready_seen;
  int resets;

  initial begin
    released_cycles = 0;
    ingress_was_ready = 1'b0;
    egress_was_ready = 1'b0;
    ever_ready = 1'b0;
    credit_window = 0;
    ring_released_cycles = 0;
    ring_ready_seen = 1'b0;
    resets = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      window_credits[engine] = 0;
    end
  end

  // Functional runs only; the constraints give scan_enable two cycles on that basis
  always @(posedge clk) begin
    assert (scan_enable === 1'b0)
    else cti_top_tb.fail($sformatf("scan_enable is %b in a functional run", scan_enable));
  end

  always @(posedge clk) begin
    if (armed) begin

      // Readiness follows the core reset
      if (!rst_n) begin
        assert (!ingress_ready && !egress_ready)
        else cti_top_tb.fail($sformatf("ready high while rst_n is low (ingress %0d, egress %0d)", ingress_ready, egress_ready));
        released_cycles = 0;
      end else begin
        if (!ingress_ready || !egress_ready) begin
          released_cycles++;
          assert (released_cycles <= READY_CYCLES)
          else cti_top_tb.fail($sformatf("ready still low %0d cycles after rst_n rose", released_cycles));
        end
        assert (!(ingress_was_ready && !ingress_ready) && !(egress_was_ready && !egress_ready))
        else cti_top_tb.fail("ready fell with rst_n high");
      end

      assert (ingress_ready || ingress_credit == '0)
      else cti_top_tb.fail($sformatf("ingress credit pulse 0x%02h while ingress_ready is low", ingress_credit));

      // Four credits for every engine within the first cycles after ingress_ready rises; a core reset
      // inside that window cuts it short, and its credits are then not judged
      if (!ingress_ready) begin
        credit_window = 0;
      end
      if (ingress_ready && !ingress_was_ready) begin
        credit_window = READY_CYCLES;
        for (int engine = 0; engine < ENGINES; engine++) begin
          window_credits[engine] = 0;
        end
      end
      if (credit_window > 0) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          window_credits[engine] += int'(ingress_credit[engine]);
        end
        credit_window--;
        if (credit_window == 0) begin
          for (int engine = 0; engine < ENGINES; engine++) begin
            assert (window_credits[engine] >= 4)
            else cti_top_tb.fail($sformatf("engine %0d returned %0d ingress credits in the %0d cycles after ingress_ready rose", engine, window_credits[engine], READY_CYCLES));
          end
        end
      end

      // Between beats every other egress output is zero
      if (egress_ready && egress_valid === 1'b0) begin
        assert ({egress_write, egress_last, egress_address, egress_data, egress_engine, egress_instance, egress_status} === '0)
        else cti_top_tb.fail($sformatf("egress outputs not zero between beats: write %b, last %b, address 0x%0h, engine %0d, instance 0x%0h, status %0d, data %0s", egress_write, egress_last, egress_address, egress_engine, egress_instance, egress_status, egress_data === '0 ? "zero" : "not zero"));
      end

      // Control outputs are never unknown once the block has come out of reset
      if (ingress_ready) begin
        ever_ready = 1'b1;
      end
      if (ever_ready) begin
        assert (!$isunknown({ingress_ready, ingress_credit, egress_ready, egress_valid}))
        else cti_top_tb.fail("unknown value on a core control output");
        if (egress_valid === 1'b1) begin
          assert (!$isunknown({egress_write, egress_last, egress_engine, egress_status}))
          else cti_top_tb.fail("unknown value on an egress control output during a beat");
        end
      end

      ingress_was_ready = ingress_ready;
      egress_was_ready = egress_ready;
    end
  end

  always @(posedge ring_clk) begin
    if (armed) begin
      if (!ring_rst_n) begin
        assert (!ring_in_ready)
        else cti_top_tb.fail("ring_in_ready high while ring_rst_n is low");
        ring_released_cycles = 0;
        ring_ready_seen = 1'b0;
      end else if (!ring_ready_seen) begin
        if (ring_in_ready) begin
          ring_ready_seen = 1'b1;
        end else begin
          ring_released_cycles++;
          assert (ring_released_cycles <= RING_READY_CYCLES)
          else cti_top_tb.fail($sformatf("ring_in_ready still low %0d ring cycles after ring_rst_n rose", ring_released_cycles));
        end
      end
      if (ring_ready_seen) begin
        assert (!$isunknown({ring_in_ready, ring_out_valid}))
        else cti_top_tb.fail("unknown value on a ring control output");
      end
    end
  end

endmodule
