// Above-row context store: even columns in one bank, odd columns in the other, each bank two macros wide.
module vld_mv_context (
  input  logic         clk,
  input  logic         enable0,
  input  logic         write0,
  input  logic [7:0]   addr0,
  input  logic [255:0] wdata0,
  output logic [255:0] rdata0,
  input  logic         enable1,
  input  logic         write1,
  input  logic [7:0]   addr1,
  input  logic [255:0] wdata1,
  output logic [255:0] rdata1
);

  // EVEN COLUMNS
  vld_ram_256x128 u_even_low (
    .clk   (clk),
    .ce    (enable0),
    .we    (write0),
    .addr  (addr0),
    .wdata (wdata0[127:0]),
    .rdata (rdata0[127:0])
  );

  vld_ram_256x128 u_even_high (
    .clk   (clk),
    .ce    (enable0),
    .we    (write0),
    .addr  (addr0),
    .wdata (wdata0[255:128]),
    .rdata (rdata0[255:128])
  );

  // ODD COLUMNS
  vld_ram_256x128 u_odd_low (
    .clk   (clk),
    .ce    (enable1),
    .we    (write1),
    .addr  (addr1),
    .wdata (wdata1[127:0]),
    .rdata (rdata1[127:0])
  );

  vld_ram_256x128 u_odd_high (
    .clk   (clk),
    .ce    (enable1),
    .we    (write1),
    .addr  (addr1),
    .wdata (wdata1[255:128]),
    .rdata (rdata1[255:128])
  );

endmodule
