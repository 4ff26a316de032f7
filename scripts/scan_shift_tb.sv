`timescale 1ns/1ps
module scan_shift_tb;

`include "chains.svh"

  localparam int PATTERN = 128;                 // bits compared on a chain once it is full
  localparam int CYCLES = LONGEST + PATTERN;
  localparam realtime HALF_PERIOD = 5.0;        // 100 MHz shift clock on both domains

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit history [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int moved [CHAINS];
  int first_wrong [CHAINS];

  // SHIFT ONE DOMAIN
  // Only the named domain's clock runs. Chains of the other domain must hold
  // their output, so a flop of the wrong clock in a chain shows either as a
  // wrong bit here or as a moved output in the other phase.
  task automatic shift(input int domain);
    int cycles = 0;
    logic [CHAINS-1:0] held;

    for (int i = 0; i < CHAINS; i++) begin
      if (DOMAIN[i] == domain && LENGTH[i] + PATTERN > cycles) begin
        cycles = LENGTH[i] + PATTERN;
      end
    end
    held = scan_out;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        history[i][cycle] = state[i][0];
        scan_in[i] = state[i][0];
      end

      #(HALF_PERIOD - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (DOMAIN[i] == 0 || DOMAIN[i] == domain) begin
          if (cycle >= LENGTH[i]) begin
            compared[i]++;
            if (scan_out[i] !== (history[i][cycle - LENGTH[i]] ^ INVERTED[i])) begin
              if (wrong[i] == 0) begin
                first_wrong[i] = cycle;
              end
              wrong[i]++;
            end
          end
        end else if (scan_out[i] !== held[i]) begin
          moved[i]++;
        end
      end

      #1.0;
      if (domain == 1) begin
        clk = 1'b1;
      end else begin
        ring_clk = 1'b1;
      end
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // RUN
  initial begin
    automatic int failures = 0;

    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9e3779b9 ^ (i * 32'h01000193 + 1);
    end
    #(2 * HALF_PERIOD);
    shift(1);
    shift(2);

    for (int i = 0; i < CHAINS; i++) begin
      automatic string domain = DOMAIN[i] == 0 ? "partition" : DOMAIN[i] == 1 ? "clk" : "ring_clk";
      automatic bit good = wrong[i] == 0 && moved[i] == 0 && compared[i] >= PATTERN;

      $display("chain %2d %s %0d flops %s: %0d bits compared, %0d wrong%s, %0d moves off its clock %s",
               i, domain, LENGTH[i], INVERTED[i] ? "inverted" : "straight", compared[i], wrong[i],
               wrong[i] ? $sformatf(" (first at cycle %0d)", first_wrong[i]) : "", moved[i],
               good ? "ok" : "FAIL");
      if (!good) begin
        failures++;
      end
    end
    if (failures) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
