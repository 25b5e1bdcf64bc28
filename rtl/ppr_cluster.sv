// Top of the header pre-parser cluster. Each port's beats pass one register
// in the south strip on their way to the port's tile, and each descriptor one
// register in the north strip on its way out. The configuration unit in the
// west strip reaches every tile through two request stages, and the replies
// come back through four: the tile's own, then an OR merge registered per
// column, per half and at the unit, so every tile is the same number of
// registers away. The first request stage is shared by all tiles.
module ppr_cluster (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing0_valid,
  input  logic         ing0_sop,
  input  logic         ing0_eop,
  input  logic [5:0]   ing0_empty,
  input  logic [511:0] ing0_data,

  input  logic         ing1_valid,
  input  logic         ing1_sop,
  input  logic         ing1_eop,
  input  logic [5:0]   ing1_empty,
  input  logic [511:0] ing1_data,

  input  logic         ing2_valid,
  input  logic         ing2_sop,
  input  logic         ing2_eop,
  input  logic [5:0]   ing2_empty,
  input  logic [511:0] ing2_data,

  input  logic         ing3_valid,
  input  logic         ing3_sop,
  input  logic         ing3_eop,
  input  logic [5:0]   ing3_empty,
  input  logic [511:0] ing3_data,

  input  logic         ing4_valid,
  input  logic         ing4_sop,
  input  logic         ing4_eop,
  input  logic [5:0]   ing4_empty,
  input  logic [511:0] ing4_data,

  input  logic         ing5_valid,
  input  logic         ing5_sop,
  input  logic         ing5_eop,
  input  logic [5:0]   ing5_empty,
  input  logic [511:0] ing5_data,

  input  logic         ing6_valid,
  input  logic         ing6_sop,
  input  logic         ing6_eop,
  input  logic [5:0]   ing6_empty,
  input  logic [511:0] ing6_data,

  input  logic         ing7_valid,
  input  logic         ing7_sop,
  input  logic         ing7_eop,
  input  logic [5:0]   ing7_empty,
  input  logic [511:0] ing7_data,

  output logic         desc0_valid,
  output logic [95:0]  desc0_data,

  output logic         desc1_valid,
  output logic [95:0]  desc1_data,

  output logic         desc2_valid,
  output logic [95:0]  desc2_data,

  output logic         desc3_valid,
  output logic [95:0]  desc3_data,

  output logic         desc4_valid,
  output logic [95:0]  desc4_data,

  output logic         desc5_valid,
  output logic [95:0]  desc5_data,

  output logic         desc6_valid,
  output logic [95:0]  desc6_data,

  output logic         desc7_valid,
  output logic [95:0]  desc7_data,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_last,

  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_last,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                sync_rst_n;
  logic [7:0]          tile_rst_n;
  logic                ingress_rst_n;
  logic                descriptor_rst_n;
  logic                config_rst_n;
  logic                descriptor_rst_late_n;
  logic                descriptor_strip_rst_n;

  logic [7:0]          tile_ing_valid;
  logic [7:0]          tile_ing_sop;
  logic [7:0]          tile_ing_eop;
  logic [7:0][5:0]     tile_ing_empty;
  logic [7:0][511:0]   tile_ing_data;
  logic [7:0]          tile_desc_valid;
  logic [7:0][95:0]    tile_desc_data;

  logic [7:0]          issue_valid;
  logic                issue_write;
  logic [7:0]          issue_address;
  logic [31:0]         issue_data;
  logic [7:0]          request_mid_valid;
  logic                request_mid_write;
  logic [7:0]          request_mid_address;
  logic [31:0]         request_mid_data;
  logic [7:0]          request_tile_valid;
  logic [7:0]          request_tile_write;
  logic [7:0][7:0]     request_tile_address;
  logic [7:0][31:0]    request_tile_data;
  logic [7:0]          reply_tile_valid;
  logic [7:0][31:0]    reply_tile_data;
  logic [7:0]          reply_mid_valid;
  logic [7:0][31:0]    reply_mid_data;
  logic [3:0][31:0]    reply_column_data;
  logic [1:0][31:0]    reply_half_data;
  logic [31:0]         reply_unit_data;

  logic [7:0][7:0]     tile_scan_in;
  logic [7:0][7:0]     tile_scan_out;
  logic                unused_tile_outputs;

  // Reset tree
  ppr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // The branch registers all sample the same net, so each is kept from
  // merging with the others. Each drives its own tile or strip.
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[0] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[1] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[2] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[3] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[4] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[5] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[6] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) tile_rst_n[7] <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) ingress_rst_n <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) descriptor_rst_n <= sync_rst_n;
  (* keep *)
  always_ff @(posedge clk) config_rst_n <= sync_rst_n;

  // The tiles register their reset once more, so it acts there one edge
  // after the strips'. The descriptor strip stays in reset through that
  // edge, or a reset sampled low at one edge only would let it pass a
  // descriptor that a tile loaded just before its reset acted.
  (* keep *)
  always_ff @(posedge clk) descriptor_rst_late_n <= descriptor_rst_n;

  assign descriptor_strip_rst_n = descriptor_rst_n & descriptor_rst_late_n;

  // Ingress strip
  ppr_ingress_stage u_ingress0 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing0_valid),
    .in_sop    (ing0_sop),
    .in_eop    (ing0_eop),
    .in_empty  (ing0_empty),
    .in_data   (ing0_data),
    .out_valid (tile_ing_valid[0]),
    .out_sop   (tile_ing_sop[0]),
    .out_eop   (tile_ing_eop[0]),
    .out_empty (tile_ing_empty[0]),
    .out_data  (tile_ing_data[0])
  );

  ppr_ingress_stage u_ingress1 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing1_valid),
    .in_sop    (ing1_sop),
    .in_eop    (ing1_eop),
    .in_empty  (ing1_empty),
    .in_data   (ing1_data),
    .out_valid (tile_ing_valid[1]),
    .out_sop   (tile_ing_sop[1]),
    .out_eop   (tile_ing_eop[1]),
    .out_empty (tile_ing_empty[1]),
    .out_data  (tile_ing_data[1])
  );

  ppr_ingress_stage u_ingress2 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing2_valid),
    .in_sop    (ing2_sop),
    .in_eop    (ing2_eop),
    .in_empty  (ing2_empty),
    .in_data   (ing2_data),
    .out_valid (tile_ing_valid[2]),
    .out_sop   (tile_ing_sop[2]),
    .out_eop   (tile_ing_eop[2]),
    .out_empty (tile_ing_empty[2]),
    .out_data  (tile_ing_data[2])
  );

  ppr_ingress_stage u_ingress3 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing3_valid),
    .in_sop    (ing3_sop),
    .in_eop    (ing3_eop),
    .in_empty  (ing3_empty),
    .in_data   (ing3_data),
    .out_valid (tile_ing_valid[3]),
    .out_sop   (tile_ing_sop[3]),
    .out_eop   (tile_ing_eop[3]),
    .out_empty (tile_ing_empty[3]),
    .out_data  (tile_ing_data[3])
  );

  ppr_ingress_stage u_ingress4 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing4_valid),
    .in_sop    (ing4_sop),
    .in_eop    (ing4_eop),
    .in_empty  (ing4_empty),
    .in_data   (ing4_data),
    .out_valid (tile_ing_valid[4]),
    .out_sop   (tile_ing_sop[4]),
    .out_eop   (tile_ing_eop[4]),
    .out_empty (tile_ing_empty[4]),
    .out_data  (tile_ing_data[4])
  );

  ppr_ingress_stage u_ingress5 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing5_valid),
    .in_sop    (ing5_sop),
    .in_eop    (ing5_eop),
    .in_empty  (ing5_empty),
    .in_data   (ing5_data),
    .out_valid (tile_ing_valid[5]),
    .out_sop   (tile_ing_sop[5]),
    .out_eop   (tile_ing_eop[5]),
    .out_empty (tile_ing_empty[5]),
    .out_data  (tile_ing_data[5])
  );

  ppr_ingress_stage u_ingress6 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing6_valid),
    .in_sop    (ing6_sop),
    .in_eop    (ing6_eop),
    .in_empty  (ing6_empty),
    .in_data   (ing6_data),
    .out_valid (tile_ing_valid[6]),
    .out_sop   (tile_ing_sop[6]),
    .out_eop   (tile_ing_eop[6]),
    .out_empty (tile_ing_empty[6]),
    .out_data  (tile_ing_data[6])
  );

  ppr_ingress_stage u_ingress7 (
    .clk       (clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (ing7_valid),
    .in_sop    (ing7_sop),
    .in_eop    (ing7_eop),
    .in_empty  (ing7_empty),
    .in_data   (ing7_data),
    .out_valid (tile_ing_valid[7]),
    .out_sop   (tile_ing_sop[7]),
    .out_eop   (tile_ing_eop[7]),
    .out_empty (tile_ing_empty[7]),
    .out_data  (tile_ing_data[7])
  );

  // Descriptor strip
  ppr_desc_stage u_desc0 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[0]),
    .in_data   (tile_desc_data[0][47:0]),
    .out_valid (desc0_valid),
    .out_data  (desc0_data[47:0])
  );

  ppr_desc_stage u_desc1 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[1]),
    .in_data   (tile_desc_data[1][47:0]),
    .out_valid (desc1_valid),
    .out_data  (desc1_data[47:0])
  );

  ppr_desc_stage u_desc2 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[2]),
    .in_data   (tile_desc_data[2][47:0]),
    .out_valid (desc2_valid),
    .out_data  (desc2_data[47:0])
  );

  ppr_desc_stage u_desc3 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[3]),
    .in_data   (tile_desc_data[3][47:0]),
    .out_valid (desc3_valid),
    .out_data  (desc3_data[47:0])
  );

  ppr_desc_stage u_desc4 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[4]),
    .in_data   (tile_desc_data[4][47:0]),
    .out_valid (desc4_valid),
    .out_data  (desc4_data[47:0])
  );

  ppr_desc_stage u_desc5 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[5]),
    .in_data   (tile_desc_data[5][47:0]),
    .out_valid (desc5_valid),
    .out_data  (desc5_data[47:0])
  );

  ppr_desc_stage u_desc6 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[6]),
    .in_data   (tile_desc_data[6][47:0]),
    .out_valid (desc6_valid),
    .out_data  (desc6_data[47:0])
  );

  ppr_desc_stage u_desc7 (
    .clk       (clk),
    .rst_n     (descriptor_strip_rst_n),
    .in_valid  (tile_desc_valid[7]),
    .in_data   (tile_desc_data[7][47:0]),
    .out_valid (desc7_valid),
    .out_data  (desc7_data[47:0])
  );

  // Configuration unit
  ppr_cfg u_cfg (
    .clk           (clk),
    .rst_n         (config_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .issue_valid   (issue_valid),
    .issue_write   (issue_write),
    .issue_address (issue_address),
    .issue_data    (issue_data),
    .reply_data    (reply_unit_data)
  );

  // Request stages. The unit side holds one copy of the request fields for
  // all tiles, so that only one request bus runs along the channel between
  // the rows. With a copy for each tile, the request and reply wires (600)
  // overflowed that channel at global route (run 010).
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      request_mid_valid <= '0;
    else
      request_mid_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    request_mid_write <= issue_write;
    request_mid_address <= issue_address;
    request_mid_data <= issue_data;
  end

  // Reply merge. Each tile's reply counts as zero unless its valid bit is
  // set, and at most one arrives in a cycle, so an OR selects it. The OR is
  // registered at each column, at each half and at the unit, because a
  // single level across the die missed setup by 489.5 ps at SS (run 011).
  // These registers have no reset. They load every cycle, so a value from
  // before a reset is gone three cycles after the tile stages' valid bits
  // clear, long before the first read after the reset is stored.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      reply_column_data[c] <= (reply_mid_valid[2*c] ? reply_mid_data[2*c] : '0)
                            | (reply_mid_valid[2*c+1] ? reply_mid_data[2*c+1] : '0);
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      reply_half_data[h] <= reply_column_data[2*h] | reply_column_data[2*h+1];
  end

  always_ff @(posedge clk) begin
    reply_unit_data <= reply_half_data[0] | reply_half_data[1];
  end

  ppr_cfg_stage u_cfg_stage_tile0 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[0]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[0]),
    .request_write_out   (request_tile_write[0]),
    .request_address_out (request_tile_address[0]),
    .request_data_out    (request_tile_data[0]),
    .reply_valid_in      (reply_tile_valid[0]),
    .reply_data_in       (reply_tile_data[0]),
    .reply_valid_out     (reply_mid_valid[0]),
    .reply_data_out      (reply_mid_data[0])
  );

  ppr_cfg_stage u_cfg_stage_tile1 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[1]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[1]),
    .request_write_out   (request_tile_write[1]),
    .request_address_out (request_tile_address[1]),
    .request_data_out    (request_tile_data[1]),
    .reply_valid_in      (reply_tile_valid[1]),
    .reply_data_in       (reply_tile_data[1]),
    .reply_valid_out     (reply_mid_valid[1]),
    .reply_data_out      (reply_mid_data[1])
  );

  ppr_cfg_stage u_cfg_stage_tile2 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[2]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[2]),
    .request_write_out   (request_tile_write[2]),
    .request_address_out (request_tile_address[2]),
    .request_data_out    (request_tile_data[2]),
    .reply_valid_in      (reply_tile_valid[2]),
    .reply_data_in       (reply_tile_data[2]),
    .reply_valid_out     (reply_mid_valid[2]),
    .reply_data_out      (reply_mid_data[2])
  );

  ppr_cfg_stage u_cfg_stage_tile3 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[3]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[3]),
    .request_write_out   (request_tile_write[3]),
    .request_address_out (request_tile_address[3]),
    .request_data_out    (request_tile_data[3]),
    .reply_valid_in      (reply_tile_valid[3]),
    .reply_data_in       (reply_tile_data[3]),
    .reply_valid_out     (reply_mid_valid[3]),
    .reply_data_out      (reply_mid_data[3])
  );

  ppr_cfg_stage u_cfg_stage_tile4 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[4]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[4]),
    .request_write_out   (request_tile_write[4]),
    .request_address_out (request_tile_address[4]),
    .request_data_out    (request_tile_data[4]),
    .reply_valid_in      (reply_tile_valid[4]),
    .reply_data_in       (reply_tile_data[4]),
    .reply_valid_out     (reply_mid_valid[4]),
    .reply_data_out      (reply_mid_data[4])
  );

  ppr_cfg_stage u_cfg_stage_tile5 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[5]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[5]),
    .request_write_out   (request_tile_write[5]),
    .request_address_out (request_tile_address[5]),
    .request_data_out    (request_tile_data[5]),
    .reply_valid_in      (reply_tile_valid[5]),
    .reply_data_in       (reply_tile_data[5]),
    .reply_valid_out     (reply_mid_valid[5]),
    .reply_data_out      (reply_mid_data[5])
  );

  ppr_cfg_stage u_cfg_stage_tile6 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[6]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[6]),
    .request_write_out   (request_tile_write[6]),
    .request_address_out (request_tile_address[6]),
    .request_data_out    (request_tile_data[6]),
    .reply_valid_in      (reply_tile_valid[6]),
    .reply_data_in       (reply_tile_data[6]),
    .reply_valid_out     (reply_mid_valid[6]),
    .reply_data_out      (reply_mid_data[6])
  );

  ppr_cfg_stage u_cfg_stage_tile7 (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .request_valid_in    (request_mid_valid[7]),
    .request_write_in    (request_mid_write),
    .request_address_in  (request_mid_address),
    .request_data_in     (request_mid_data),
    .request_valid_out   (request_tile_valid[7]),
    .request_write_out   (request_tile_write[7]),
    .request_address_out (request_tile_address[7]),
    .request_data_out    (request_tile_data[7]),
    .reply_valid_in      (reply_tile_valid[7]),
    .reply_data_in       (reply_tile_data[7]),
    .reply_valid_out     (reply_mid_valid[7]),
    .reply_data_out      (reply_mid_data[7])
  );

  // Tiles
  ppr_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .ing_valid     (tile_ing_valid[0]),
    .ing_sop       (tile_ing_sop[0]),
    .ing_eop       (tile_ing_eop[0]),
    .ing_empty     (tile_ing_empty[0]),
    .ing_data      (tile_ing_data[0]),
    .desc_valid    (tile_desc_valid[0]),
    .desc_data     (tile_desc_data[0]),
    .cfg_req_valid (request_tile_valid[0]),
    .cfg_req_write (request_tile_write[0]),
    .cfg_req_addr  (request_tile_address[0]),
    .cfg_req_wdata (request_tile_data[0]),
    .cfg_rsp_valid (reply_tile_valid[0]),
    .cfg_rsp_rdata (reply_tile_data[0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0]),
    .scan_out      (tile_scan_out[0])
  );

  ppr_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .ing_valid     (tile_ing_valid[1]),
    .ing_sop       (tile_ing_sop[1]),
    .ing_eop       (tile_ing_eop[1]),
    .ing_empty     (tile_ing_empty[1]),
    .ing_data      (tile_ing_data[1]),
    .desc_valid    (tile_desc_valid[1]),
    .desc_data     (tile_desc_data[1]),
    .cfg_req_valid (request_tile_valid[1]),
    .cfg_req_write (request_tile_write[1]),
    .cfg_req_addr  (request_tile_address[1]),
    .cfg_req_wdata (request_tile_data[1]),
    .cfg_rsp_valid (reply_tile_valid[1]),
    .cfg_rsp_rdata (reply_tile_data[1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1]),
    .scan_out      (tile_scan_out[1])
  );

  ppr_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .ing_valid     (tile_ing_valid[2]),
    .ing_sop       (tile_ing_sop[2]),
    .ing_eop       (tile_ing_eop[2]),
    .ing_empty     (tile_ing_empty[2]),
    .ing_data      (tile_ing_data[2]),
    .desc_valid    (tile_desc_valid[2]),
    .desc_data     (tile_desc_data[2]),
    .cfg_req_valid (request_tile_valid[2]),
    .cfg_req_write (request_tile_write[2]),
    .cfg_req_addr  (request_tile_address[2]),
    .cfg_req_wdata (request_tile_data[2]),
    .cfg_rsp_valid (reply_tile_valid[2]),
    .cfg_rsp_rdata (reply_tile_data[2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2]),
    .scan_out      (tile_scan_out[2])
  );

  ppr_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .ing_valid     (tile_ing_valid[3]),
    .ing_sop       (tile_ing_sop[3]),
    .ing_eop       (tile_ing_eop[3]),
    .ing_empty     (tile_ing_empty[3]),
    .ing_data      (tile_ing_data[3]),
    .desc_valid    (tile_desc_valid[3]),
    .desc_data     (tile_desc_data[3]),
    .cfg_req_valid (request_tile_valid[3]),
    .cfg_req_write (request_tile_write[3]),
    .cfg_req_addr  (request_tile_address[3]),
    .cfg_req_wdata (request_tile_data[3]),
    .cfg_rsp_valid (reply_tile_valid[3]),
    .cfg_rsp_rdata (reply_tile_data[3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3]),
    .scan_out      (tile_scan_out[3])
  );

  ppr_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .ing_valid     (tile_ing_valid[4]),
    .ing_sop       (tile_ing_sop[4]),
    .ing_eop       (tile_ing_eop[4]),
    .ing_empty     (tile_ing_empty[4]),
    .ing_data      (tile_ing_data[4]),
    .desc_valid    (tile_desc_valid[4]),
    .desc_data     (tile_desc_data[4]),
    .cfg_req_valid (request_tile_valid[4]),
    .cfg_req_write (request_tile_write[4]),
    .cfg_req_addr  (request_tile_address[4]),
    .cfg_req_wdata (request_tile_data[4]),
    .cfg_rsp_valid (reply_tile_valid[4]),
    .cfg_rsp_rdata (reply_tile_data[4]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[4]),
    .scan_out      (tile_scan_out[4])
  );

  ppr_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .ing_valid     (tile_ing_valid[5]),
    .ing_sop       (tile_ing_sop[5]),
    .ing_eop       (tile_ing_eop[5]),
    .ing_empty     (tile_ing_empty[5]),
    .ing_data      (tile_ing_data[5]),
    .desc_valid    (tile_desc_valid[5]),
    .desc_data     (tile_desc_data[5]),
    .cfg_req_valid (request_tile_valid[5]),
    .cfg_req_write (request_tile_write[5]),
    .cfg_req_addr  (request_tile_address[5]),
    .cfg_req_wdata (request_tile_data[5]),
    .cfg_rsp_valid (reply_tile_valid[5]),
    .cfg_rsp_rdata (reply_tile_data[5]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[5]),
    .scan_out      (tile_scan_out[5])
  );

  ppr_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .ing_valid     (tile_ing_valid[6]),
    .ing_sop       (tile_ing_sop[6]),
    .ing_eop       (tile_ing_eop[6]),
    .ing_empty     (tile_ing_empty[6]),
    .ing_data      (tile_ing_data[6]),
    .desc_valid    (tile_desc_valid[6]),
    .desc_data     (tile_desc_data[6]),
    .cfg_req_valid (request_tile_valid[6]),
    .cfg_req_write (request_tile_write[6]),
    .cfg_req_addr  (request_tile_address[6]),
    .cfg_req_wdata (request_tile_data[6]),
    .cfg_rsp_valid (reply_tile_valid[6]),
    .cfg_rsp_rdata (reply_tile_data[6]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[6]),
    .scan_out      (tile_scan_out[6])
  );

  ppr_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .ing_valid     (tile_ing_valid[7]),
    .ing_sop       (tile_ing_sop[7]),
    .ing_eop       (tile_ing_eop[7]),
    .ing_empty     (tile_ing_empty[7]),
    .ing_data      (tile_ing_data[7]),
    .desc_valid    (tile_desc_valid[7]),
    .desc_data     (tile_desc_data[7]),
    .cfg_req_valid (request_tile_valid[7]),
    .cfg_req_write (request_tile_write[7]),
    .cfg_req_addr  (request_tile_address[7]),
    .cfg_req_wdata (request_tile_data[7]),
    .cfg_rsp_valid (reply_tile_valid[7]),
    .cfg_rsp_rdata (reply_tile_data[7]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[7]),
    .scan_out      (tile_scan_out[7])
  );

  // Reserved descriptor bits
  assign desc0_data[95:48] = '0;
  assign desc1_data[95:48] = '0;
  assign desc2_data[95:48] = '0;
  assign desc3_data[95:48] = '0;
  assign desc4_data[95:48] = '0;
  assign desc5_data[95:48] = '0;
  assign desc6_data[95:48] = '0;
  assign desc7_data[95:48] = '0;

  // Scan chains through the tiles. Chain 2t+h enters tile t at its chain
  // 4h and runs through its chains 4h to 4h+3 in order. The top's own
  // flops are stitched in after the tile's last chain during placement,
  // so scan_out and the tile's chains 3 and 7 are left open here.
  for (genvar t = 0; t < 8; t++) begin : g_tile_scan
    assign tile_scan_in[t][0] = scan_in[2*t];
    assign tile_scan_in[t][3:1] = tile_scan_out[t][2:0];
    assign tile_scan_in[t][4] = scan_in[2*t+1];
    assign tile_scan_in[t][7:5] = tile_scan_out[t][6:4];
  end

  assign scan_out = '0;

  // Tile outputs left open here
  assign unused_tile_outputs = ^{tile_scan_out, tile_desc_data};

endmodule
