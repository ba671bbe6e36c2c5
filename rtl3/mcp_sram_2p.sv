// Two-port 128x64 register file with a clock gate for each of its clocks.
module mcp_sram_2p (
  input  logic        clk,
  input  logic        test_mode,      // scan_mode
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask      // 1 writes the bit
);

  logic read_clk;
  logic write_clk;
  logic read_clock_enable;
  logic write_clock_enable;

  // Each macro clock runs only in the cycles of its own port: the read clock
  // on a read and the write clock on a write, so a macro that is only read
  // takes no write clock edge. Both clocks stop and both enables are held low
  // whenever scan_mode is high, in shift and capture alike and from any
  // register state, so scan never touches the memory and no path into the
  // macro is timed in the scan modes. A registered scan enable would leave the
  // first scan_clk edge to the register's start value.
  assign read_clock_enable  = read_enable & ~test_mode;
  assign write_clock_enable = write_enable & ~test_mode;

  // The two gates hang from the same clock net, side by side at the macro, so
  // the two clock pins of one macro arrive within a few picoseconds of each
  // other. The design does not depend on their order: a read and a write of
  // one row at the same edge may return the old or the new row.
  mcp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .test_en   (1'b0),
    .gated_clk (read_clk)
  );

  mcp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .test_en   (1'b0),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_clock_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_clock_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
