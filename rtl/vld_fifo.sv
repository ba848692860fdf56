// Stream input FIFO of 64 words of 128 bits with per-word end-of-unit information.
module vld_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         run_permit,
  input  logic         sleep_req,

  // STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // READ PORT
  input  logic         read,
  output logic         available,     // a word can be read
  output logic         read_valid,    // read data this cycle
  output logic [127:0] read_data,     // stream byte order, zeros past the last kept byte
  output logic         read_last,
  output logic [4:0]   read_bytes,    // kept bytes, 0 to 16

  output logic         empty
);

  localparam int DEPTH = 64;

  logic         ready;
  logic         accept;
  logic         permit_seen;
  logic         last_was_tlast;

  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_last;
  logic [4:0]   stage_bytes;

  logic [127:0] keep_mask;
  logic [4:0]   keep_count;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   count;
  logic [6:0]   count_next;
  logic [6:0]   occupancy_next;
  logic         last_next;
  logic         permit_next;

  logic [5:0]   side [DEPTH];
  logic         read_pending;
  logic [5:0]   read_side;

  // INPUT STAGE
  // tkeep is contiguous from byte 0 and all ones except on tlast beats.
  always_comb begin
    keep_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      keep_count = keep_count + {4'd0, s_axis_tkeep[i]};
    end
    for (int i = 0; i < 16; i++) begin
      keep_mask[8*i +: 8] = {8{s_axis_tkeep[i] || !s_axis_tlast}};
    end
  end

  assign accept = s_axis_tvalid && ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_data  <= s_axis_tdata & keep_mask;
      stage_last  <= s_axis_tlast;
      stage_bytes <= s_axis_tlast ? keep_count : 5'd16;
    end
  end

  // READY
  // tready is a flop: it counts the staged beat and leaves room for one more.
  // After a sleep request it falls once the last accepted beat had tlast.
  assign count_next     = count + {6'd0, stage_valid} - {6'd0, read};
  assign occupancy_next = count_next + {6'd0, accept};
  assign last_next      = accept ? s_axis_tlast : last_was_tlast;
  assign permit_next    = permit_seen || run_permit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready          <= 1'b0;
      permit_seen    <= 1'b0;
      last_was_tlast <= 1'b1;
    end else begin
      ready          <= permit_next && (occupancy_next < 7'(DEPTH)) && !(sleep_req && last_next);
      permit_seen    <= permit_next;
      last_was_tlast <= last_next;
    end
  end

  assign s_axis_tready = ready;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      count <= count_next;
      if (stage_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  assign available = (count != 7'd0);
  assign empty     = (count == 7'd0) && !stage_valid;

  // END-OF-UNIT INFORMATION
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      side[write_pointer] <= {stage_last, stage_bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_side <= side[read_pointer];
    end
  end

  assign read_valid = read_pending;
  assign read_last  = read_side[5];
  assign read_bytes = read_side[4:0];

  // MACROS
  // u_mem0 holds tdata bits 63:0 and u_mem1 bits 127:64.
  vld_rf_64x64 u_mem0 (
    .clk   (clk),
    .ren   (read),
    .raddr (read_pointer),
    .rdata (read_data[63:0]),
    .wen   (stage_valid),
    .waddr (write_pointer),
    .wdata (stage_data[63:0]),
    .wmask ({64{1'b1}})
  );

  vld_rf_64x64 u_mem1 (
    .clk   (clk),
    .ren   (read),
    .raddr (read_pointer),
    .rdata (read_data[127:64]),
    .wen   (stage_valid),
    .waddr (write_pointer),
    .wdata (stage_data[127:64]),
    .wmask ({64{1'b1}})
  );

  // CHECKS
  // Judged only once a reset has been seen, because the state before the first reset is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(read && count == 7'd0));
      assert (!(stage_valid && count_next > 7'(DEPTH)));
    end
  end
`endif

endmodule
