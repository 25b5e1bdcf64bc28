// Scan shift of every chain at once, on a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CLUSTER
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam int LEAD = 16;
  localparam int PATTERN = CHAINS + 2;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes SI,
  // so nothing unknown may reach a chain from them.
`ifdef CLUSTER
  ppr_cluster dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  ppr_tile dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // 100 MHz shift clock
  always #5 clk = ~clk;

  localparam int MAX_CYCLES = 32768;

  int                cycles;
  logic [CHAINS-1:0] driven[MAX_CYCLES];
  logic [CHAINS-1:0] seen[MAX_CYCLES];
  int                latency;
  logic              invert;

  // Smallest latency at which chain c gives back everything it was given,
  // inverted or not; 0 when none fits.
  task automatic measure(input int c);
    logic first;
    logic [CHAINS-1:0] word;
    bit   match;
    latency = 0;
    invert = 1'bx;
    for (int shift = 1; shift < cycles - LEAD - PATTERN && latency == 0; shift++) begin
      word = seen[shift];
      first = word[c] ^ driven[0][c];
      if (first === 1'b0 || first === 1'b1) begin
        match = 1'b1;
        for (int t = 0; t + shift < cycles && match; t++) begin
          word = seen[t + shift];
          if (word[c] !== (driven[t][c] ^ first))
            match = 1'b0;
        end
        if (match) begin
          latency = shift;
          invert = first;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end

    // Each chain gets one pulse, c + 2 cycles wide, so that a chain crossed
    // into another shows the wrong width. Every flop then takes a rise and a
    // fall and holds each value for at least two edges.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        driven[t][c] = t >= LEAD && t < LEAD + c + 2;
    end

    // shift
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = driven[t];
    end

    for (int c = 0; c < CHAINS; c++) begin
      measure(c);
      if (latency > 0)
        $display("SCAN chain %0d latency %0d invert %0d", c, latency, invert);
      else
        $display("SCAN chain %0d no pattern", c);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
