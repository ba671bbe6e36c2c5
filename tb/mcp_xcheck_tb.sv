module mcp_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [181:0] hdr_data = '0;
  logic [63:0]  link_live = '1;
  logic [63:0]  link_deq = '0;
  logic [3:0]   cp_valid;
  logic         cp_ready = 1'b1;
  logic [599:0] cp_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mcp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .link_live   (link_live),
    .link_deq    (link_deq),
    .cp_valid    (cp_valid),
    .cp_ready    (cp_ready),
    .cp_data     (cp_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS

  always #0.345 clk = ~clk;

  initial begin
    #1.237;
    forever #2.5 apb_clk = ~apb_clk;
  end

  // CHECKS

  // Both resets are asserted at time 0; after 20 ns each has acted in its own domain.
  bit armed = 0;
  int errors = 0;
  int samples = 0;

  initial #25.0 armed = 1;

  always @(posedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(hdr_ready)) begin
        errors++;
        $error("hdr_ready unknown at %0t", $realtime);
      end
      if ($isunknown(cp_valid)) begin
        errors++;
        $error("cp_valid unknown at %0t", $realtime);
      end
    end
  end

  always @(posedge apb_clk) begin
    if (armed) begin
      if ($isunknown(apb_pready)) begin
        errors++;
        $error("apb_pready unknown at %0t", $realtime);
      end
      if ($isunknown(apb_pslverr)) begin
        errors++;
        $error("apb_pslverr unknown at %0t", $realtime);
      end
    end
  end

  // STIMULUS

  task automatic apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata);
    int waits;
    @(posedge apb_clk);
    #1.25;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1.25;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (waits >= 200) begin
      errors++;
      $error("APB access to %03h never completed", addr);
    end
    #1.25;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_header(input logic [5:0] segment, input int group);
    int waits;
    @(posedge clk);
    #0.17;
    hdr_data = '0;
    hdr_data[181:176] = segment;
    hdr_data[48 + 8 * group +: 8] = 8'h5A;
    hdr_data[15:0] = 16'h1234 + 16'(group);
    hdr_valid = 1'b1;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (hdr_ready !== 1'b1 && waits < 400);
    #0.17;
    hdr_valid = 1'b0;
  endtask

  initial begin
    #30.0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // an access during init, then wait for the core
    apb_access(12'h00C, 1'b0, '0);
    repeat (200) @(posedge clk);

    apb_access(12'h000, 1'b0, '0);
    apb_access(12'h004, 1'b0, '0);
    apb_access(12'h010, 1'b1, 32'h0000_0102);
    apb_access(12'h014, 1'b1, 32'h8000_0000);
    apb_access(12'h018, 1'b1, 32'd16);
    apb_access(12'h018, 1'b1, 32'd24);
    apb_access(12'h0F0, 1'b0, '0);
    send_header(6'd1, 0);
    send_header(6'd1, 8);
    send_header(6'd2, 3);
    repeat (40) @(posedge clk);
    apb_access(12'h028, 1'b0, '0);
    apb_access(12'h030, 1'b0, '0);

    // a core reset alone, then traffic again
    rst_n = 1'b0;
    #25.0;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    send_header(6'd1, 0);
    repeat (40) @(posedge clk);

    if (errors == 0 && samples > 100)
      $display("XCHECK PASS: control outputs known in %0d core cycles after reset", samples);
    else
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #20000.0;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
