// H.264 Intra 4x4 prediction mode derivation, one block a cycle in decoding order.
module vld_intra_modes (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,             // macroblock start: back to block 0

  // CODES FROM THE FRONT END
  input  logic        imode_valid,
  input  logic        imode_prev_flag,
  input  logic [2:0]  imode_rem,

  // NEIGHBOUR MACROBLOCKS
  input  logic        left_dc,           // left unavailable, or inter under constrained intra prediction
  input  logic        left_intra4x4,
  input  logic [15:0] left_modes,        // right column of the left macroblock, row r in [4r+3:4r]
  input  logic        above_dc,
  input  logic        above_intra4x4,
  input  logic [15:0] above_modes,       // bottom row of the above macroblock, column c in [4c+3:4c]

  output logic [63:0] modes              // block b in [4b+3:4b]
);

  localparam logic [3:0] MODE_DC = 4'd2;

  logic [3:0]  block;
  logic [3:0]  next_block;
  logic [1:0]  column;
  logic [1:0]  row;
  logic        left_inside;
  logic        above_inside;
  logic [15:0] left_select;             // one-hot, off the mode loop
  logic [15:0] above_select;
  logic [15:0] block_select;
  logic [3:0]  inner_left;
  logic [3:0]  inner_above;
  logic [3:0]  mode_left;
  logic [3:0]  mode_above;
  logic        use_dc;
  logic [3:0]  predicted;
  logic [3:0]  remaining;
  logic [3:0]  mode;

  // NEIGHBOURING BLOCKS INSIDE THE MACROBLOCK, IN luma4x4BlkIdx ORDER
  function automatic logic [3:0] left_of(input logic [3:0] index);
    case (index)
      4'd1:    left_of = 4'd0;
      4'd3:    left_of = 4'd2;
      4'd4:    left_of = 4'd1;
      4'd5:    left_of = 4'd4;
      4'd6:    left_of = 4'd3;
      4'd7:    left_of = 4'd6;
      4'd9:    left_of = 4'd8;
      4'd11:   left_of = 4'd10;
      4'd12:   left_of = 4'd9;
      4'd13:   left_of = 4'd12;
      4'd14:   left_of = 4'd11;
      4'd15:   left_of = 4'd14;
      default: left_of = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] above_of(input logic [3:0] index);
    case (index)
      4'd2:    above_of = 4'd0;
      4'd3:    above_of = 4'd1;
      4'd6:    above_of = 4'd4;
      4'd7:    above_of = 4'd5;
      4'd8:    above_of = 4'd2;
      4'd9:    above_of = 4'd3;
      4'd10:   above_of = 4'd8;
      4'd11:   above_of = 4'd9;
      4'd12:   above_of = 4'd6;
      4'd13:   above_of = 4'd7;
      4'd14:   above_of = 4'd12;
      4'd15:   above_of = 4'd13;
      default: above_of = 4'd0;
    endcase
  endfunction

  // BLOCK POSITION
  // The neighbours of the next block are looked up a cycle ahead, off the mode loop.
  assign next_block = start ? 4'd0 : block + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      block        <= '0;
      column       <= '0;
      row          <= '0;
      left_inside  <= 1'b0;
      above_inside <= 1'b0;
      left_select  <= '0;
      above_select <= '0;
      block_select <= '0;
    end else if (start || imode_valid) begin
      block        <= next_block;
      column       <= {next_block[2], next_block[0]};
      row          <= {next_block[3], next_block[1]};
      left_inside  <= ({next_block[2], next_block[0]} != 2'd0);
      above_inside <= ({next_block[3], next_block[1]} != 2'd0);
      left_select  <= 16'd1 << left_of(next_block);
      above_select <= 16'd1 << above_of(next_block);
      block_select <= 16'd1 << next_block;
    end
  end

  // NEIGHBOUR MODES
  always_comb begin
    inner_left  = '0;
    inner_above = '0;
    for (int b = 0; b < 16; b++) begin
      inner_left  = inner_left | (modes[4*b +: 4] & {4{left_select[b]}});
      inner_above = inner_above | (modes[4*b +: 4] & {4{above_select[b]}});
    end
  end

  always_comb begin
    if (left_inside) begin
      mode_left = inner_left;
    end else if (left_intra4x4) begin
      mode_left = left_modes[4*row +: 4];
    end else begin
      mode_left = MODE_DC;
    end

    if (above_inside) begin
      mode_above = inner_above;
    end else if (above_intra4x4) begin
      mode_above = above_modes[4*column +: 4];
    end else begin
      mode_above = MODE_DC;
    end
  end

  assign use_dc = (~left_inside & left_dc) | (~above_inside & above_dc);

  // PREDICTED AND FINAL MODE
  always_comb begin
    if (use_dc) begin
      predicted = MODE_DC;
    end else if (mode_left < mode_above) begin
      predicted = mode_left;
    end else begin
      predicted = mode_above;
    end

    remaining = {1'b0, imode_rem};
    if (imode_prev_flag) begin
      mode = predicted;
    end else if (remaining < predicted) begin
      mode = remaining;
    end else begin
      mode = remaining + 4'd1;
    end
  end

  // MODE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      modes <= {16{MODE_DC}};
    end else if (imode_valid) begin
      for (int b = 0; b < 16; b++) begin
        if (block_select[b]) begin
          modes[4*b +: 4] <= mode;
        end
      end
    end
  end

endmodule
