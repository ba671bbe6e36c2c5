// Multicast pruning unit for 64 output links.
module mcp_top #(
  parameter  int LANES       = 8,
  parameter  int QUEUE_DEPTH = 6,
  localparam int PARTS       = 16 / LANES,
  localparam int PART_BITS   = $clog2(PARTS),
  localparam int ROW_BITS    = 6 + PART_BITS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [181:0] hdr_data,

  input  logic [63:0]  link_live,
  input  logic [63:0]  link_deq,

  output logic [3:0]   cp_valid,
  input  logic         cp_ready,
  output logic [599:0] cp_data,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // chains are stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS

  logic [3:0] group_clk;
  logic [3:0] group_scan_en;
  logic       apb_side_clk;
  logic       apb_scan_en;
  logic       core_rst;
  logic       apb_rst;
  logic       core_rst_apb;
  logic       apb_rst_core;

  mcp_clocking u_clocking (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .apb_clk       (apb_clk),
    .rst_n         (rst_n),
    .apb_rst_n     (apb_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .group_clk     (group_clk),
    .apb_side_clk  (apb_side_clk),
    .group_scan_en (group_scan_en),
    .apb_scan_en   (apb_scan_en),
    .core_rst      (core_rst),
    .apb_rst       (apb_rst),
    .core_rst_apb  (core_rst_apb),
    .apb_rst_core  (apb_rst_core)
  );

  assign scan_out = '0;

  // REGISTER FILE

  logic        regs_pready;
  logic        req_toggle;
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        core_up;
  logic        init_busy;
  logic        clear_busy;

  mcp_regs u_regs (
    .clk          (apb_side_clk),
    .rst          (apb_rst),
    .test_en      (apb_scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (regs_pready),
    .apb_pslverr  (apb_pslverr),
    .req_toggle   (req_toggle),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .core_up      (core_up),
    .init_busy    (init_busy),
    .clear_busy   (clear_busy),
    .core_rst_apb (core_rst_apb)
  );

  // The raw reset pins close the ports at once, ahead of their synchronizers.
  mcp_reset_gate u_pready_gate (
    .data    (regs_pready),
    .reset_n (apb_rst_n),
    .gated   (apb_pready)
  );

  logic [7:0]   thresh1;
  logic [7:0]   thresh2;
  logic [7:0]   thresh3;
  logic         reach_wr_valid;
  logic [9:0]   reach_wr_group;
  logic [63:0]  reach_wr_data;
  logic         usage_clear_start;
  logic         cell_accept;
  logic [4:0]   drop_inc;
  logic [2:0]   copy_inc;
  logic [127:0] fill_class;
  logic [63:0]  link_disable;

  mcp_cfg u_cfg (
    .clk               (group_clk[0]),
    .rst               (core_rst),
    .test_en           (group_scan_en[0]),
    .apb_rst_core      (apb_rst_core),
    .req_toggle        (req_toggle),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .core_up           (core_up),
    .init_busy         (init_busy),
    .clear_busy        (clear_busy),
    .thresh1           (thresh1),
    .thresh2           (thresh2),
    .thresh3           (thresh3),
    .reach_wr_valid    (reach_wr_valid),
    .reach_wr_group    (reach_wr_group),
    .reach_wr_data     (reach_wr_data),
    .usage_clear_start (usage_clear_start),
    .link_disable      (link_disable),
    .cell_accept       (cell_accept),
    .drop_inc          (drop_inc),
    .copy_inc          (copy_inc),
    .fill_class        (fill_class)
  );

  // INIT

  logic                  pipeline_empty;
  logic                  issue_hold;
  logic                  bypass_flush;
  logic [LANES-1:0]      lane_clear_valid;
  logic [LANES-1:0][6:0] lane_clear_row;
  logic [LANES-1:0]      lane_clear_reach;

  mcp_init #(
    .LANES (LANES)
  ) u_init (
    .clk               (group_clk[0]),
    .rst               (core_rst),
    .usage_clear_start (usage_clear_start),
    .pipeline_empty    (pipeline_empty),
    .init_busy         (init_busy),
    .clear_busy        (clear_busy),
    .issue_hold        (issue_hold),
    .bypass_flush      (bypass_flush),
    .lane_clear_valid  (lane_clear_valid),
    .lane_clear_row    (lane_clear_row),
    .lane_clear_reach  (lane_clear_reach)
  );

  // LINK STATE

  logic [63:0] live;
  logic [63:0] live_next;
  logic [63:0] deq;

  mcp_link_in u_link_in (
    .clk          (group_clk[0]),
    .link_live    (link_live),
    .link_deq     (link_deq),
    .link_disable (link_disable),
    .live         (live),
    .live_next    (live_next),
    .deq          (deq)
  );

  // INGRESS

  logic                  ingress_ready;
  logic                  credit_return;
  logic                  issue_valid;
  logic [ROW_BITS-1:0]   issue_row;
  logic [LANES-1:0]      issue_present;
  logic [LANES-1:0][5:0] issue_offset;
  logic                  ctx_valid;
  logic [127:0]          ctx_bitmap;
  logic [15:0]           ctx_handle;
  logic                  part_valid;
  logic [PART_BITS-1:0]  part_index;

  mcp_ingress #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk             (group_clk[0]),
    .rst             (core_rst),
    .test_en         (group_scan_en[0]),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (ingress_ready),
    .hdr_data        (hdr_data),
    .issue_hold      (issue_hold),
    .credit_return   (credit_return),
    .pipeline_empty  (pipeline_empty),
    .cell_accept     (cell_accept),
    .issue_valid     (issue_valid),
    .issue_row       (issue_row),
    .issue_present   (issue_present),
    .issue_offset    (issue_offset),
    .ctx_valid       (ctx_valid),
    .ctx_bitmap      (ctx_bitmap),
    .ctx_handle      (ctx_handle),
    .pick_part_valid (part_valid),
    .pick_part_index (part_index)
  );

  mcp_reset_gate u_hdr_ready_gate (
    .data    (ingress_ready),
    .reset_n (rst_n),
    .gated   (hdr_ready)
  );

  // LANES

  logic [63:0]           cool;
  logic [LANES-1:0]      pick_valid;
  logic [LANES-1:0][5:0] pick_link;
  logic [LANES-1:0]      drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < LANES / 2) ? 1 : 2;

    mcp_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (group_clk[GROUP]),
      .rst            (core_rst),
      .test_en        (group_scan_en[GROUP]),
      .test_mode      (scan_mode),
      .issue_valid    (issue_valid),
      .issue_row      (issue_row),
      .issue_present  (issue_present[lane]),
      .issue_offset   (issue_offset[lane]),
      .live           (live),
      .cool           (cool),
      .pick_valid     (pick_valid[lane]),
      .pick_link      (pick_link[lane]),
      .drop           (drop[lane]),
      .reach_wr_valid (reach_wr_valid),
      .reach_wr_group (reach_wr_group),
      .reach_wr_data  (reach_wr_data),
      .clear_valid    (lane_clear_valid[lane]),
      .clear_row      (lane_clear_row[lane]),
      .clear_reach    (lane_clear_reach[lane]),
      .bypass_flush   (bypass_flush)
    );
  end

  always_comb begin
    drop_inc = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_inc = drop_inc + 5'(drop[lane]);
    end
  end

  // FILL COUNTERS

  mcp_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk        (group_clk[0]),
    .rst        (core_rst),
    .test_en    (group_scan_en[0]),
    .part_valid (part_valid),
    .part_index (part_index),
    .pick_valid (pick_valid),
    .pick_link  (pick_link),
    .deq        (deq),
    .live_next  (live_next),
    .thresh1    (thresh1),
    .thresh2    (thresh2),
    .thresh3    (thresh3),
    .fill_class (fill_class),
    .cool       (cool)
  );

  // SPLIT

  logic [3:0] split_valid;

  mcp_split #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_split (
    .clk           (group_clk[3]),
    .rst           (core_rst),
    .test_en       (group_scan_en[3]),
    .ctx_valid     (ctx_valid),
    .ctx_bitmap    (ctx_bitmap),
    .ctx_handle    (ctx_handle),
    .part_valid    (part_valid),
    .part_index    (part_index),
    .pick_valid    (pick_valid),
    .pick_link     (pick_link),
    .cp_ready      (cp_ready),
    .cp_valid      (split_valid),
    .cp_data       (cp_data),
    .credit_return (credit_return),
    .copy_inc      (copy_inc)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_cp_valid
    mcp_reset_gate u_cp_valid_gate (
      .data    (split_valid[slot]),
      .reset_n (rst_n),
      .gated   (cp_valid[slot])
    );
  end

endmodule
