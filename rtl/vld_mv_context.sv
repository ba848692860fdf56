// Above-row context store: even columns in u_mem0, odd columns in u_mem1.
module vld_mv_context (
  input  logic        clk,
  input  logic        enable0,
  input  logic        write0,
  input  logic [7:0]  addr0,
  input  logic [63:0] wdata0,
  output logic [63:0] rdata0,
  input  logic        enable1,
  input  logic        write1,
  input  logic [7:0]  addr1,
  input  logic [63:0] wdata1,
  output logic [63:0] rdata1
);

  vld_ram_256x64 u_mem0 (
    .clk   (clk),
    .ce    (enable0),
    .we    (write0),
    .addr  (addr0),
    .wdata (wdata0),
    .rdata (rdata0)
  );

  vld_ram_256x64 u_mem1 (
    .clk   (clk),
    .ce    (enable1),
    .we    (write1),
    .addr  (addr1),
    .wdata (wdata1),
    .rdata (rdata1)
  );

endmodule
