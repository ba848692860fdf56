// Table engine: staging register, table row writes and lookups on two 256x128 macros.
module vld_table (
  input  logic         clk,
  input  logic         rst,

  // TABLE BUILD
  input  logic         tstage_valid,
  input  logic [1:0]   tstage_slot,
  input  logic [47:0]  tstage_data,
  input  logic         twrite_valid,
  input  logic [8:0]   twrite_row,

  // FRONT-END LOOKUPS
  input  logic         tbl_rd_en,
  input  logic [8:0]   tbl_rd_row,
  output logic [127:0] tbl_rd_data,
  output logic         tbl_rd_stall
);

  logic [127:0] staging;
  logic         write_pending;
  logic [8:0]   write_row;
  logic [127:0] write_data;
  logic         read_bank;

  logic         bank0_enable;
  logic         bank0_write;
  logic [7:0]   bank0_address;
  logic [127:0] bank0_read_data;
  logic         bank1_enable;
  logic         bank1_write;
  logic [7:0]   bank1_address;
  logic [127:0] bank1_read_data;

  logic         lookup;

  // STAGING REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
    end else if (twrite_valid) begin
      staging <= '0;
    end else if (tstage_valid) begin
      case (tstage_slot)
        2'd0:    staging[47:0]   <= tstage_data;
        2'd1:    staging[95:48]  <= tstage_data;
        default: staging[127:96] <= tstage_data[31:0];
      endcase
    end
  end

  // PENDING ROW WRITE
  // A TWRITE goes through this register so that the macro pins come from flops.
  // Lookups stall while it is pending, so a lookup always sees every earlier write.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= twrite_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (twrite_valid) begin
      write_row  <= twrite_row;
      write_data <= staging;
    end
  end

  // ARBITRATION
  assign tbl_rd_stall = write_pending;
  assign lookup       = tbl_rd_en && !tbl_rd_stall;

  always_comb begin
    bank0_enable  = 1'b0;
    bank0_write   = 1'b0;
    bank0_address = tbl_rd_row[7:0];
    if (write_pending && !write_row[8]) begin
      bank0_enable  = 1'b1;
      bank0_write   = 1'b1;
      bank0_address = write_row[7:0];
    end else if (lookup && !tbl_rd_row[8]) begin
      bank0_enable = 1'b1;
    end
  end

  always_comb begin
    bank1_enable  = 1'b0;
    bank1_write   = 1'b0;
    bank1_address = tbl_rd_row[7:0];
    if (write_pending && write_row[8]) begin
      bank1_enable  = 1'b1;
      bank1_write   = 1'b1;
      bank1_address = write_row[7:0];
    end else if (lookup && tbl_rd_row[8]) begin
      bank1_enable = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      read_bank <= tbl_rd_row[8];
    end
  end

  // MACROS
  vld_ram_256x128 u_mem0 (
    .clk   (clk),
    .ce    (bank0_enable),
    .we    (bank0_write),
    .addr  (bank0_address),
    .wdata (write_data),
    .rdata (bank0_read_data)
  );

  vld_ram_256x128 u_mem1 (
    .clk   (clk),
    .ce    (bank1_enable),
    .we    (bank1_write),
    .addr  (bank1_address),
    .wdata (write_data),
    .rdata (bank1_read_data)
  );

  assign tbl_rd_data = read_bank ? bank1_read_data : bank0_read_data;

endmodule
