// Block store of the coefficient unit: four two-port register files, one a lane group.
module vld_coef_store (
  input  logic        clk,
  input  logic [3:0]  read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data0,
  output logic [63:0] read_data1,
  output logic [63:0] read_data2,
  output logic [63:0] read_data3,
  input  logic [3:0]  write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  vld_rf_128x64 u_mem0 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_addr),
    .rdata (read_data0),
    .wen   (write_enable[0]),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask (write_mask)
  );

  vld_rf_128x64 u_mem1 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_addr),
    .rdata (read_data1),
    .wen   (write_enable[1]),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask (write_mask)
  );

  vld_rf_128x64 u_mem2 (
    .clk   (clk),
    .ren   (read_enable[2]),
    .raddr (read_addr),
    .rdata (read_data2),
    .wen   (write_enable[2]),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask (write_mask)
  );

  vld_rf_128x64 u_mem3 (
    .clk   (clk),
    .ren   (read_enable[3]),
    .raddr (read_addr),
    .rdata (read_data3),
    .wen   (write_enable[3]),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask (write_mask)
  );

endmodule
