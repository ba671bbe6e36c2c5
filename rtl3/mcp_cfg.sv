// Core side of the register file: configuration, reachability writes and status counters.
module mcp_cfg (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         apb_rst_core,
  input  logic         req_toggle,
  input  logic [11:2]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic         core_up,
  input  logic         init_busy,
  input  logic         clear_busy,
  output logic [7:0]   thresh1,
  output logic [7:0]   thresh2,
  output logic [7:0]   thresh3,
  output logic         reach_wr_valid,
  output logic [9:0]   reach_wr_group,
  output logic [63:0]  reach_wr_data,
  output logic         usage_clear_start,
  output logic [63:0]  link_disable,
  input  logic         cell_accept,
  input  logic [4:0]   drop_inc,
  input  logic [2:0]   copy_inc,
  input  logic [127:0] fill_class
);

  // REGISTER MAP (word offsets)
  localparam logic [9:0] REG_CTRL = 10'h002;
  localparam logic [9:0] REG_FILL_THRESH = 10'h003;
  localparam logic [9:0] REG_REACH_LO = 10'h004;
  localparam logic [9:0] REG_REACH_HI = 10'h005;
  localparam logic [9:0] REG_REACH_WRITE = 10'h006;
  localparam logic [9:0] REG_CELL_COUNT = 10'h008;
  localparam logic [9:0] REG_DROP_COUNT = 10'h009;
  localparam logic [9:0] REG_COPY_COUNT = 10'h00A;
  localparam logic [9:0] REG_FILL_CLASS0 = 10'h00C;
  localparam logic [9:0] REG_FILL_CLASS1 = 10'h00D;
  localparam logic [9:0] REG_FILL_CLASS2 = 10'h00E;
  localparam logic [9:0] REG_FILL_CLASS3 = 10'h00F;
  localparam logic [9:0] REG_LINK_DISABLE_LO = 10'h010;
  localparam logic [9:0] REG_LINK_DISABLE_HI = 10'h011;

  logic        request_level;
  logic        request_prev;
  logic        take;
  logic        access_valid;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        write_thresh;
  logic        write_reach_lo;
  logic        write_reach_hi;
  logic        write_reach_row;
  logic        write_disable_lo;
  logic        write_disable_hi;
  logic [31:0] reach_lo;
  logic [31:0] reach_hi;
  logic [31:0] link_disable_lo;
  logic [31:0] link_disable_hi;
  logic [31:0] cell_count;
  logic [31:0] drop_count;
  logic [31:0] copy_count;
  logic        cell_accept_q;
  logic [4:0]  drop_inc_q;
  logic [2:0]  copy_inc_q;
  logic [31:0] read_data;
  logic        access_clk;
  logic        thresh_clk;
  logic        reach_lo_clk;
  logic        reach_hi_clk;
  logic        row_clk;
  logic        ack_clk;

  // REQUEST DETECT
  mcp_sync u_request_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (request_level)
  );

  // The detector follows the synchronized level every cycle. Requests are taken
  // only while the core is up and the APB side is out of reset, so the toggle
  // moves of a reset on either side pass unseen and never create a request.
  always_ff @(posedge clk) begin
    request_prev <= request_level;
  end

  assign take = request_level != request_prev && core_up && !apb_rst_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_up <= 1'b0;
    end else begin
      core_up <= !init_busy;
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  mcp_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= req_addr;
    access_write <= req_write;
    access_wdata <= req_wdata;
  end

  // WRITES
  assign write_thresh = access_valid && access_write && access_addr == REG_FILL_THRESH;
  assign write_reach_lo = access_valid && access_write && access_addr == REG_REACH_LO;
  assign write_reach_hi = access_valid && access_write && access_addr == REG_REACH_HI;
  assign write_reach_row = access_valid && access_write && access_addr == REG_REACH_WRITE;
  assign write_disable_lo = access_valid && access_write && access_addr == REG_LINK_DISABLE_LO;
  assign write_disable_hi = access_valid && access_write && access_addr == REG_LINK_DISABLE_HI;

  mcp_clock_gate u_thresh_gate (
    .clk       (clk),
    .enable    (rst || write_thresh),
    .test_en   (test_en),
    .gated_clk (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (rst) begin
      thresh1 <= 8'h08;
      thresh2 <= 8'h10;
      thresh3 <= 8'h20;
    end else begin
      thresh1 <= access_wdata[7:0];
      thresh2 <= access_wdata[15:8];
      thresh3 <= access_wdata[23:16];
    end
  end

  mcp_clock_gate u_reach_lo_gate (
    .clk       (clk),
    .enable    (rst || write_reach_lo),
    .test_en   (test_en),
    .gated_clk (reach_lo_clk)
  );

  always_ff @(posedge reach_lo_clk) begin
    if (rst) begin
      reach_lo <= '0;
    end else begin
      reach_lo <= access_wdata;
    end
  end

  mcp_clock_gate u_reach_hi_gate (
    .clk       (clk),
    .enable    (rst || write_reach_hi),
    .test_en   (test_en),
    .gated_clk (reach_hi_clk)
  );

  always_ff @(posedge reach_hi_clk) begin
    if (rst) begin
      reach_hi <= '0;
    end else begin
      reach_hi <= access_wdata;
    end
  end

  // REACHABILITY ROW WRITE
  mcp_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (write_reach_row),
    .test_en   (test_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    reach_wr_group <= access_wdata[9:0];
  end

  assign reach_wr_data = {reach_hi, reach_lo};

  // LINK DISABLE
  // Each set bit takes its link out of the candidates. The two words load
  // through an enable on D and read back as written.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_disable_lo <= '0;
    end else if (write_disable_lo) begin
      link_disable_lo <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_disable_hi <= '0;
    end else if (write_disable_hi) begin
      link_disable_hi <= access_wdata;
    end
  end

  assign link_disable = {link_disable_hi, link_disable_lo};

  // Both pulses last one cycle. A clear command while a clear runs is dropped
  // here as well as in the init unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      reach_wr_valid <= 1'b0;
      usage_clear_start <= 1'b0;
    end else begin
      reach_wr_valid <= write_reach_row;
      usage_clear_start <= access_valid && access_write && access_addr == REG_CTRL && access_wdata[0] && !clear_busy;
    end
  end

  // STATUS COUNTERS
  // The increments are registered first because they come from the far ends
  // of the block, copy_inc straight from the cp_ready input.
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_accept_q <= 1'b0;
      drop_inc_q <= '0;
      copy_inc_q <= '0;
    end else begin
      cell_accept_q <= cell_accept;
      drop_inc_q <= drop_inc;
      copy_inc_q <= copy_inc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_count <= '0;
      drop_count <= '0;
      copy_count <= '0;
    end else begin
      cell_count <= cell_count + 32'(cell_accept_q);
      drop_count <= drop_count + 32'(drop_inc_q);
      copy_count <= copy_count + 32'(copy_inc_q);
    end
  end

  // READ AND ACKNOWLEDGE
  always_comb begin
    case (access_addr)
      REG_FILL_THRESH: read_data = {8'd0, thresh3, thresh2, thresh1};
      REG_REACH_LO: read_data = reach_lo;
      REG_REACH_HI: read_data = reach_hi;
      REG_CELL_COUNT: read_data = cell_count;
      REG_DROP_COUNT: read_data = drop_count;
      REG_COPY_COUNT: read_data = copy_count;
      REG_FILL_CLASS0: read_data = fill_class[31:0];
      REG_FILL_CLASS1: read_data = fill_class[63:32];
      REG_FILL_CLASS2: read_data = fill_class[95:64];
      REG_FILL_CLASS3: read_data = fill_class[127:96];
      REG_LINK_DISABLE_LO: read_data = link_disable_lo;
      REG_LINK_DISABLE_HI: read_data = link_disable_hi;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || apb_rst_core) begin
      ack_toggle <= 1'b0;
    end else if (access_valid) begin
      ack_toggle <= !ack_toggle;
    end
  end

  mcp_clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (access_valid),
    .test_en   (test_en),
    .gated_clk (ack_clk)
  );

  // Written with the toggle and held until the next acknowledge, so the APB side
  // samples it stable.
  always_ff @(posedge ack_clk) begin
    ack_rdata <= read_data;
  end

endmodule
