// APB slave with the local registers and the request side of the core handshake.
module mcp_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,   // transfers are taken on psel
  input  logic [11:0] apb_paddr,     // [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req_toggle,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        core_up,
  input  logic        init_busy,
  input  logic        clear_busy,
  input  logic        core_rst_apb
);

  localparam logic [31:0] BLOCK_ID = 32'h4D43_5001;

  // REGISTER MAP (word offsets)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_CTRL = 10'h002;
  localparam logic [9:0] REG_FILL_THRESH = 10'h003;
  localparam logic [9:0] REG_REACH_LO = 10'h004;
  localparam logic [9:0] REG_REACH_HI = 10'h005;
  localparam logic [9:0] REG_REACH_WRITE = 10'h006;
  localparam logic [9:0] REG_CELL_COUNT = 10'h008;
  localparam logic [9:0] REG_DROP_COUNT = 10'h009;
  localparam logic [9:0] REG_COPY_COUNT = 10'h00A;
  localparam logic [9:0] REG_FILL_CLASS0 = 10'h00C;
  localparam logic [9:0] REG_FILL_CLASS3 = 10'h00F;
  localparam logic [9:0] REG_LINK_DISABLE_LO = 10'h010;
  localparam logic [9:0] REG_LINK_DISABLE_HI = 10'h011;

  logic [9:0]  word;
  logic        started;        // transfer taken, response not yet given
  logic        start;
  logic        local_hit;
  logic        core_hit;
  logic [31:0] local_rdata;
  logic        ack_level;
  logic        ack_prev;
  logic        ack_event;
  logic        core_up_level;
  logic        init_busy_level;
  logic        clear_busy_level;
  logic        core_down;
  logic        waiting;        // request sent, acknowledge not yet seen
  logic        launch;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        request_clk;
  logic        response_clk;

  // CORE STATUS AND ACKNOWLEDGE
  mcp_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk (clk),
    .d   ({ack_toggle, core_up, init_busy, clear_busy}),
    .q   ({ack_level, core_up_level, init_busy_level, clear_busy_level})
  );

  // The detector follows the synchronized level every cycle and only a waiting
  // transfer acts on a change, so a reset of either side never creates an
  // acknowledge.
  always_ff @(posedge clk) begin
    ack_prev <= ack_level;
  end

  assign ack_event = ack_level != ack_prev;
  assign core_down = core_rst_apb || !core_up_level;

  // DECODE
  assign word = apb_paddr[11:2];
  // A transfer is taken in its setup phase or, if that fell in the reset
  // synchronizer delay, in its first access cycle out of reset.
  assign start = apb_psel && !started;
  assign local_hit = word == REG_ID || word == REG_STATUS;

  always_comb begin
    case (word)
      REG_CTRL,
      REG_FILL_THRESH,
      REG_REACH_LO,
      REG_REACH_HI,
      REG_REACH_WRITE,
      REG_CELL_COUNT,
      REG_DROP_COUNT,
      REG_COPY_COUNT,
      REG_LINK_DISABLE_LO,
      REG_LINK_DISABLE_HI: core_hit = 1'b1;
      default: core_hit = word >= REG_FILL_CLASS0 && word <= REG_FILL_CLASS3;
    endcase
  end

  always_comb begin
    if (apb_pwrite) begin
      local_rdata = '0;
    end else if (word == REG_ID) begin
      local_rdata = BLOCK_ID;
    end else begin
      local_rdata = {29'd0, clear_busy_level, init_busy_level, core_up_level && !clear_busy_level && !core_rst_apb};
    end
  end

  // RESPONSE
  assign launch = start && core_hit && !core_down;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (start && local_hit) begin
      respond = 1'b1;
      respond_data = local_rdata;
    end else if (start && !launch) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (waiting && core_down) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (waiting && ack_event) begin
      respond = 1'b1;
      respond_data = req_write ? '0 : ack_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      started <= 1'b0;
      waiting <= 1'b0;
    end else begin
      started <= apb_psel && !apb_pready;
      apb_pready <= respond;
      apb_pslverr <= respond_error;
      waiting <= launch || (waiting && !respond);
    end
  end

  mcp_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (rst || respond),
    .test_en   (test_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= respond_data;
    end
  end

  // REQUEST
  // Address and data are written together with the toggle and then held until
  // the next request, so the core samples them stable.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  mcp_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (launch),
    .test_en   (test_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= word;
    req_write <= apb_pwrite;
    req_wdata <= apb_pwdata;
  end

endmodule
