// Microcode store of 512 words with the fetch port and the firmware write path.
module vld_ucode (
  input  logic        clk,
  input  logic        rst,

  // FETCH FROM THE SEQUENCER
  input  logic [8:0]  fetch_addr,
  input  logic        fetch_en,
  output logic [63:0] fetch_data,

  // FIRMWARE WRITE, REQUEST AND ACKNOWLEDGE WITH THE REGISTER FILE
  input  logic        load_req,
  input  logic [8:0]  load_addr,
  input  logic [63:0] load_data,
  input  logic        load_allowed,
  output logic        load_ack,
  output logic        load_refused
);

  logic        load_start;
  logic        load_write;
  logic [8:0]  macro_addr;
  logic        macro_we;
  logic [1:0]  macro_ce;
  logic        fetch_upper;
  logic [63:0] rdata0;
  logic [63:0] rdata1;

  // WRITE PATH
  // The request is a level held by the register file until it sees the acknowledge, and the
  // acknowledge falls only after the request falls. A reset here drops the acknowledge, so a
  // request still held is served again after the reset, which rewrites the same word.
  assign load_start = load_req & ~load_ack;
  assign load_write = load_start & load_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ack     <= 1'b0;
      load_refused <= 1'b0;
    end else if (load_start) begin
      load_ack     <= 1'b1;
      load_refused <= ~load_allowed;
    end else if (!load_req) begin
      load_ack     <= 1'b0;
    end
  end

  // PORT MUX
  // load_allowed is high only while the sequencer cannot fetch, so the write never displaces a fetch.
  assign macro_addr  = load_write ? load_addr : fetch_addr;
  assign macro_we    = load_write;
  assign macro_ce[0] = (load_write | fetch_en) & ~macro_addr[8];
  assign macro_ce[1] = (load_write | fetch_en) & macro_addr[8];

  // READ SELECT
  always_ff @(posedge clk) begin
    if (fetch_en) begin
      fetch_upper <= fetch_addr[8];
    end
  end

  assign fetch_data = fetch_upper ? rdata1 : rdata0;

  // MACROS
  vld_ram_256x64 u_mem0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we),
    .addr  (macro_addr[7:0]),
    .wdata (load_data),
    .rdata (rdata0)
  );

  vld_ram_256x64 u_mem1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we),
    .addr  (macro_addr[7:0]),
    .wdata (load_data),
    .rdata (rdata1)
  );

endmodule
