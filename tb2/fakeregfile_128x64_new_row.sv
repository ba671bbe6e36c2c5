// Simulation model of the 128x64 two-port register file macro that returns the new row on a collision.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // LAST ACCESS OF EACH PORT
  realtime     read_ns = -1.0;
  logic [6:0]  read_row;
  realtime     write_ns = -1.0;
  logic [6:0]  write_row;
  logic [63:0] written;
  int          collisions = 0;

  // The two clock pins rise in the same time step but in either order. The
  // port that comes second sees the other's access of the same step and
  // returns the row as the write leaves it, so either order gives the new row.

  // READ
  always @(posedge rclk) begin
    if (ren_in) begin
      read_ns = $realtime;
      read_row = raddr_in;
      if (write_ns == read_ns && write_row == raddr_in) begin
        rdata_out <= written;
        collisions++;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_ns = $realtime;
      write_row = waddr_in;
      memory[waddr_in] <= written;
      if (read_ns == write_ns && read_row == waddr_in) begin
        rdata_out <= written;
        collisions++;
      end
    end
  end

  final begin
    if (collisions > 0)
      $display("new row model: %0d collisions in %m", collisions);
  end

endmodule
