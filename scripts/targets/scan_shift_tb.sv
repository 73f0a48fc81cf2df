// Scan shift bench, with the chain table and device instance that scan_trace.tcl writes
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam real CLOCK_SPACING_NS = 17.3;

  // A pattern is the chain's length plus this margin, followed by the chain's
  // length again to flush it out.
  parameter int MARGIN = 64;
  parameter int SEED = 1;

  logic [CLOCKS-1:0] clocks;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [NOISE_BITS-1:0] noise;
  wire [CHAINS-1:0] checked;
  wire [CHAINS-1:0] failed;

  `include "device.svh"

  // clocks
  // The clocks are asynchronous in the design, so each gets its own phase.
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial begin
      clocks[clock] = 1'b0;
      #(clock * CLOCK_SPACING_NS);
      forever begin
        #(PERIOD_NS / 2.0);
        clocks[clock] = !clocks[clock];
      end
    end
  end

  // functional inputs
  // Shift mode ignores them, so they change at random every cycle.
  always @(negedge clocks[0]) begin
    for (int bit_index = 0; bit_index < NOISE_BITS; bit_index++) begin
      noise[bit_index] <= 1'($urandom_range(1));
    end
  end

  // chains
  // Each chain takes a pseudo-random pattern at scan_in and must give it back
  // at scan_out, delayed by its traced length and inverted where it traced so.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int SHIFTS = 2 * LENGTH[chain] + MARGIN;

    bit pattern [SHIFTS];
    bit observed [SHIFTS];
    logic in_bit;
    int shift;
    logic [31:0] state;
    bit done;
    bit mismatched;

    assign scan_in[chain] = in_bit;
    assign checked[chain] = done;
    assign failed[chain] = mismatched;

    initial begin
      in_bit = 1'b0;
      shift = 0;
      done = 1'b0;
      mismatched = 1'b0;
      state = 32'(SEED) ^ (32'(chain + 1) * 32'h9e3779b9);
      if (state == 0) begin
        state = 32'h1;
      end
    end

    // The bit shifted in at a falling edge is taken at the next rising edge,
    // so the bit seen at the falling edge of shift t went in at shift t - LENGTH.
    always @(negedge clocks[CLOCK_OF[chain]]) begin
      if (shift < SHIFTS) begin
        observed[shift] = scan_out[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[shift] = state[0];
        in_bit <= state[0];
        shift = shift + 1;
      end else if (!done) begin
        check();
      end
    end

    function automatic int mismatches(int delay, bit inverted);
      int count;
      count = 0;
      for (int t = delay; t < SHIFTS; t++) begin
        if (observed[t] != (pattern[t - delay] ^ inverted)) begin
          count++;
        end
      end
      return count;
    endfunction

    task automatic check();
      int wrong;
      int first;
      int compared;
      compared = SHIFTS - LENGTH[chain];
      wrong = 0;
      first = -1;
      for (int t = LENGTH[chain]; t < SHIFTS; t++) begin
        if (observed[t] != (pattern[t - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong++;
          if (first < 0) begin
            first = t;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d %s: %0d flops, %0d bits compared, all match", chain, CLOCK_NAME[chain],
                 LENGTH[chain], compared);
      end else begin
        mismatched = 1'b1;
        $display("chain %0d %s: %0d flops, %0d of %0d bits wrong, first at shift %0d", chain,
                 CLOCK_NAME[chain], LENGTH[chain], wrong, compared, first);
        explain();
      end
      done = 1'b1;
    endtask

    // The delay and polarity that the output does follow, if any
    task automatic explain();
      string found;
      string traced;
      traced = "";
      if (INVERTED[chain]) begin
        traced = " inverted";
      end
      for (int delay = 0; delay < SHIFTS - MARGIN; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (mismatches(delay, inverted[0]) == 0) begin
            found = "";
            if (inverted != 0) begin
              found = " inverted";
            end
            $display("chain %0d: scan_out follows scan_in%s after %0d shifts, traced %0d%s", chain, found,
                     delay, LENGTH[chain], traced);
            return;
          end
        end
      end
      $display("chain %0d: scan_out follows scan_in at no delay", chain);
    endtask
  end

  // verdict
  initial begin
    wait (&checked);
    if (|failed) begin
      string names;
      names = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (failed[chain]) begin
          names = {names, $sformatf(" %0d", chain)};
        end
      end
      $display("SHIFT FAIL: chains%s", names);
    end else begin
      $display("SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
