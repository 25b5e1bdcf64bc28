// Four-state reset from an unknown state: no control output may stay unknown
`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real PERIOD = 0.8333;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   hold;
  int   run;

  always #(PERIOD / 2) clk = ~clk;

  // Idle inputs: every valid low, and data unknown, since the interface
  // reads data only with its valid.
`ifdef CLUSTER
  localparam int CONTROLS = 11;

  function automatic string control_name(input int k);
    if (k < 8)
      return $sformatf("desc%0d_valid", k);
    case (k)
      8: return "cfg_in_ready";
      9: return "cfg_out_valid";
      default: return "cfg_out_last";
    endcase
  endfunction

  logic [7:0]   desc_valid;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic         cfg_out_last;
  wire  [CONTROLS-1:0] controls = {cfg_out_last, cfg_out_valid, cfg_in_ready, desc_valid};

  ppr_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing0_valid    (1'b0),
    .ing0_sop      (1'bx),
    .ing0_eop      (1'bx),
    .ing0_empty    ('x),
    .ing0_data     ('x),
    .ing1_valid    (1'b0),
    .ing1_sop      (1'bx),
    .ing1_eop      (1'bx),
    .ing1_empty    ('x),
    .ing1_data     ('x),
    .ing2_valid    (1'b0),
    .ing2_sop      (1'bx),
    .ing2_eop      (1'bx),
    .ing2_empty    ('x),
    .ing2_data     ('x),
    .ing3_valid    (1'b0),
    .ing3_sop      (1'bx),
    .ing3_eop      (1'bx),
    .ing3_empty    ('x),
    .ing3_data     ('x),
    .ing4_valid    (1'b0),
    .ing4_sop      (1'bx),
    .ing4_eop      (1'bx),
    .ing4_empty    ('x),
    .ing4_data     ('x),
    .ing5_valid    (1'b0),
    .ing5_sop      (1'bx),
    .ing5_eop      (1'bx),
    .ing5_empty    ('x),
    .ing5_data     ('x),
    .ing6_valid    (1'b0),
    .ing6_sop      (1'bx),
    .ing6_eop      (1'bx),
    .ing6_empty    ('x),
    .ing6_data     ('x),
    .ing7_valid    (1'b0),
    .ing7_sop      (1'bx),
    .ing7_eop      (1'bx),
    .ing7_empty    ('x),
    .ing7_data     ('x),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (),
    .desc4_valid   (desc_valid[4]),
    .desc4_data    (),
    .desc5_valid   (desc_valid[5]),
    .desc5_data    (),
    .desc6_valid   (desc_valid[6]),
    .desc6_data    (),
    .desc7_valid   (desc_valid[7]),
    .desc7_data    (),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   ('x),
    .cfg_in_last   (1'bx),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .cfg_out_data  (),
    .cfg_out_last  (cfg_out_last),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );
`else
  localparam int CONTROLS = 2;

  function automatic string control_name(input int k);
    return k == 0 ? "desc_valid" : "cfg_rsp_valid";
  endfunction

  logic desc_valid;
  logic cfg_rsp_valid;
  wire  [CONTROLS-1:0] controls = {cfg_rsp_valid, desc_valid};

  ppr_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (1'b0),
    .ing_sop       (1'bx),
    .ing_eop       (1'bx),
    .ing_empty     ('x),
    .ing_data      ('x),
    .desc_valid    (desc_valid),
    .desc_data     (),
    .cfg_req_valid (1'b0),
    .cfg_req_write (1'bx),
    .cfg_req_addr  ('x),
    .cfg_req_wdata ('x),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );
`endif

  int first_unknown[CONTROLS];
  int known_from[CONTROLS];

  initial begin
    // The reset reaches the tile registers at the fourth edge, and valid
    // bits that only flush clear within the nine stages behind them.
    if (!$value$plusargs("hold=%d", hold))
      hold = 24;
    if (!$value$plusargs("run=%d", run))
      run = 48;
    for (int k = 0; k < CONTROLS; k++) begin
      first_unknown[k] = -1;
      known_from[k] = 0;
    end

    // reset held from an unknown state
    for (int cycle = 0; cycle < hold; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CONTROLS; k++) begin
        if (controls[k] !== 1'b0 && controls[k] !== 1'b1)
          known_from[k] = cycle + 1;
      end
    end
    rst_n = 1'b1;

    // idle after release; cycle 0 is the one in which rst_n rises
    for (int cycle = 0; cycle < run; cycle++) begin
      for (int k = 0; k < CONTROLS; k++) begin
        if ((controls[k] !== 1'b0 && controls[k] !== 1'b1) && first_unknown[k] < 0)
          first_unknown[k] = cycle;
      end
      @(negedge clk);
    end

    for (int k = 0; k < CONTROLS; k++) begin
      if (first_unknown[k] >= 0)
        $display("RESET %s unknown from cycle %0d after release", control_name(k), first_unknown[k]);
      else
        $display("RESET %s known from reset cycle %0d, %b at the end", control_name(k), known_from[k], controls[k]);
    end
    $display("RESET DONE hold %0d run %0d", hold, run);
    $finish;
  end

endmodule
