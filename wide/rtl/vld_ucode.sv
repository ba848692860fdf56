// Microcode store of 1,024 words in four banks with the fetch port and the firmware write path.
module vld_ucode (
  input  logic        clk,
  input  logic        rst,

  // FETCH FROM THE SEQUENCER
  input  logic [9:0]  fetch_addr,
  input  logic        fetch_en,
  output logic [63:0] fetch_data,

  // FIRMWARE WRITE, REQUEST AND ACKNOWLEDGE WITH THE REGISTER FILE
  input  logic        load_req,
  input  logic [9:0]  load_addr,
  input  logic [63:0] load_data,
  input  logic        load_allowed,
  output logic        load_ack,
  output logic        load_refused
);

  logic        load_start;
  logic        load_held;
  logic        load_write;
  logic        write_permit;
  logic [9:0]  macro_addr;
  logic        macro_we;
  logic [3:0]  macro_ce;
  logic [1:0]  fetch_bank;
  logic [63:0] bank_data [4];

  // WRITE PERMIT
  // The permit is registered so that the sequencer's stop state, which crosses the clamps, ends at a flop
  // here instead of at the bank enables. It has no reset: the permit is high during every reset, so a
  // request held across a reset is served in its first cycle.
  always_ff @(posedge clk) begin
    write_permit <= load_allowed;
  end

  // WRITE PATH
  // The request is a level held by the register file until it sees the acknowledge, and the
  // acknowledge falls only after the request falls. A reset here drops the acknowledge, so a
  // request still held is served again after the reset, which rewrites the same word.
  // A permit one cycle old is still high in the first cycle in which the clamps open on a switched domain
  // that was isolated but not reset, and a fetch held from before the isolation then goes on. The write
  // waits for a cycle without a fetch, so it never displaces one.
  assign load_start = load_req & ~load_ack;
  assign load_held  = write_permit & fetch_en;
  assign load_write = load_start & write_permit & ~fetch_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ack     <= 1'b0;
      load_refused <= 1'b0;
    end else if (load_start && !load_held) begin
      load_ack     <= 1'b1;
      load_refused <= ~write_permit;
    end else if (!load_req) begin
      load_ack     <= 1'b0;
    end
  end

  // PORT MUX
  // A write never displaces a fetch. Address bits 9:8 enable one bank.
  assign macro_addr = load_write ? load_addr : fetch_addr;
  assign macro_we   = load_write;

  for (genvar b = 0; b < 4; b++) begin : g_enable
    assign macro_ce[b] = (load_write | fetch_en) & (macro_addr[9:8] == 2'(b));
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (fetch_en) begin
      fetch_bank <= fetch_addr[9:8];
    end
  end

  assign fetch_data = bank_data[fetch_bank];

  // MACROS
  vld_ram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we),
    .addr  (macro_addr[7:0]),
    .wdata (load_data),
    .rdata (bank_data[0])
  );

  vld_ram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we),
    .addr  (macro_addr[7:0]),
    .wdata (load_data),
    .rdata (bank_data[1])
  );

  vld_ram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we),
    .addr  (macro_addr[7:0]),
    .wdata (load_data),
    .rdata (bank_data[2])
  );

  vld_ram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we),
    .addr  (macro_addr[7:0]),
    .wdata (load_data),
    .rdata (bank_data[3])
  );

endmodule
