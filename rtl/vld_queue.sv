// Small first-in first-out queue of flops for beats and records.
module vld_queue #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [ADDR_BITS:0]   count;
  logic                 push;
  logic                 pop;

  assign in_ready  = (count != DEPTH[ADDR_BITS:0]);
  assign out_valid = (count != '0);
  assign out_data  = entries[read_pointer];
  assign push      = in_valid & in_ready;
  assign pop       = out_valid & out_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= in_data;
    end
  end

endmodule
