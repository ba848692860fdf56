// H.264 motion vector prediction of one partition or sub-partition, and the vectors of the current macroblock.
module vld_mv_h264 (
  input  logic         clk,
  input  logic         rst,

  // COMMAND
  input  logic         start,
  input  logic         skip,              // P_Skip: 16x16, reference 0, no difference
  input  logic [7:0]   layout,            // shape, mbPartIdx, sub-macroblock shape, subMbPartIdx
  input  logic [3:0]   reference_index,
  input  logic [15:0]  difference_x,
  input  logic [15:0]  difference_y,
  input  logic         clear,             // macroblock start: no block decoded

  // NEIGHBOUR MACROBLOCKS: vectors {y, x}, reference indices of 8x8 quadrants
  input  logic         left_avail,
  input  logic         left_inter,
  input  logic [127:0] left_vectors,      // right column, row r in [32r+31:32r]
  input  logic [7:0]   left_references,   // quadrants 1 and 3
  input  logic         above_avail,
  input  logic         above_inter,
  input  logic [127:0] above_vectors,     // bottom row, column c in [32c+31:32c]
  input  logic [7:0]   above_references,  // quadrants 2 and 3
  input  logic         right_avail,
  input  logic         right_inter,
  input  logic [31:0]  right_vector,      // bottom-left block of the above-right macroblock
  input  logic [3:0]   right_reference,
  input  logic         corner_avail,
  input  logic         corner_inter,
  input  logic [31:0]  corner_vector,     // bottom-right block of the above-left macroblock
  input  logic [3:0]   corner_reference,

  // RESULT
  output logic         predicted,         // the median stage holds the partition
  output logic         busy,
  output logic [511:0] vectors,           // block at row r, column c in [32(4r+c)+31:32(4r+c)]
  output logic [15:0]  references         // quadrant q in [4q+3:4q]
);

  // The neighbour grid has the above row and the left column of the macroblock around its 4x4 blocks: grid row
  // g is block row g - 1, grid column k is block column k - 1, and column 5 is right of the macroblock.
  localparam int GRID = 30;

  // Reference indices carry one more bit so that -1 marks an intra or unavailable neighbour.
  localparam logic [4:0] NO_REFERENCE = 5'h1F;

  logic              stage1_valid;
  logic              stage2_valid;
  logic              stage3_valid;
  logic              stage4_valid;
  logic              stage5_valid;

  // COMMAND HELD FOR THE WHOLE PREDICTION
  logic              command_skip;
  logic [1:0]        command_shape;
  logic [1:0]        command_part;
  logic [1:0]        command_sub_shape;
  logic [1:0]        command_sub_part;
  logic [3:0]        command_reference;
  logic [31:0]       command_difference;

  // GEOMETRY
  logic [1:0]        column;
  logic [1:0]        row;
  logic [2:0]        width;
  logic [2:0]        height;
  logic [15:0]       covered;
  logic [3:0]        quadrants;

  // CURRENT MACROBLOCK
  logic [15:0]       decoded;

  // NEIGHBOUR GRID
  logic [GRID-1:0]   grid_avail;
  logic [GRID-1:0]   grid_inter;
  logic [31:0]       grid_vector [GRID];
  logic [3:0]        grid_reference [GRID];

  // LOCATE
  logic [GRID-1:0]   at_a;
  logic [GRID-1:0]   at_b;
  logic [GRID-1:0]   at_c;
  logic [GRID-1:0]   at_d;
  logic              c_found;
  logic [GRID-1:0]   at_c_or_d;
  logic              select_a_avail;
  logic              select_b_avail;
  logic              select_c_avail;
  logic [GRID-1:0]   select_a;
  logic [GRID-1:0]   select_b;
  logic [GRID-1:0]   select_c;
  logic              select_a_inter;
  logic              select_b_inter;
  logic              select_c_inter;

  // FETCH
  logic [31:0]       fetch_a_vector;
  logic [31:0]       fetch_b_vector;
  logic [31:0]       fetch_c_vector;
  logic [3:0]        fetch_a_reference;
  logic [3:0]        fetch_b_reference;
  logic [3:0]        fetch_c_reference;
  logic              a_avail;
  logic              b_avail;
  logic              c_avail;
  logic [4:0]        a_reference;
  logic [4:0]        b_reference;
  logic [4:0]        c_reference;
  logic [31:0]       a_vector;
  logic [31:0]       b_vector;
  logic [31:0]       c_vector;

  // CHOOSE
  logic [4:0]        wanted;
  logic              a_match;
  logic              b_match;
  logic              c_match;
  logic              skip_zero;
  logic              take_a;
  logic              take_b;
  logic              take_c;
  logic              take_median;
  logic [31:0]       single;
  logic [31:0]       median_a;
  logic [31:0]       median_b;
  logic [31:0]       median_c;

  // MEDIAN AND SUM
  logic [31:0]       median;
  logic [31:0]       predictor;

  // STAGE VALIDS
  // Only one partition is in flight. The command registers stay until the next start, which comes no earlier
  // than the sum stage of this one.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  assign predicted = stage4_valid;
  assign busy      = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (start) begin
      command_skip       <= skip;
      command_shape      <= skip ? 2'd0 : layout[1:0];
      command_part       <= layout[3:2];
      command_sub_shape  <= layout[5:4];
      command_sub_part   <= layout[7:6];
      command_reference  <= skip ? 4'd0 : reference_index;
      command_difference <= skip ? 32'd0 : {difference_y, difference_x};
    end
  end

  // GEOMETRY IN 4x4 BLOCKS
  always_comb begin
    column = 2'd0;
    row    = 2'd0;
    width  = 3'd4;
    height = 3'd4;
    case (command_shape)
      2'd1: begin
        row    = {command_part[0], 1'b0};
        height = 3'd2;
      end
      2'd2: begin
        column = {command_part[0], 1'b0};
        width  = 3'd2;
      end
      2'd3: begin
        column = {command_part[0], 1'b0};
        row    = {command_part[1], 1'b0};
        width  = 3'd2;
        height = 3'd2;
        case (command_sub_shape)
          2'd1: begin
            row[0] = command_sub_part[0];
            height = 3'd1;
          end
          2'd2: begin
            column[0] = command_sub_part[0];
            width     = 3'd1;
          end
          2'd3: begin
            column[0] = command_sub_part[0];
            row[0]    = command_sub_part[1];
            width     = 3'd1;
            height    = 3'd1;
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        covered[4*r+c] = (3'(r) >= {1'b0, row}) & (3'(r) < {1'b0, row} + height) &
                       (3'(c) >= {1'b0, column}) & (3'(c) < {1'b0, column} + width);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrants[q] = |(covered & (16'h0033 << (8 * (q / 2) + 2 * (q % 2))));
    end
  end

  // NEIGHBOUR GRID
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      for (int k = 0; k < 6; k++) begin
        grid_avail[6*g+k]     = 1'b0;
        grid_inter[6*g+k]     = 1'b0;
        grid_vector[6*g+k]    = 32'd0;
        grid_reference[6*g+k] = 4'd0;
      end
    end

    grid_avail[0]     = corner_avail;
    grid_inter[0]     = corner_inter;
    grid_vector[0]    = corner_vector;
    grid_reference[0] = corner_reference;
    for (int c = 0; c < 4; c++) begin
      grid_avail[1+c]     = above_avail;
      grid_inter[1+c]     = above_inter;
      grid_vector[1+c]    = above_vectors[32*c +: 32];
      grid_reference[1+c] = above_references[4*(c/2) +: 4];
    end
    grid_avail[5]     = right_avail;
    grid_inter[5]     = right_inter;
    grid_vector[5]    = right_vector;
    grid_reference[5] = right_reference;

    for (int r = 0; r < 4; r++) begin
      grid_avail[6*(r+1)]     = left_avail;
      grid_inter[6*(r+1)]     = left_inter;
      grid_vector[6*(r+1)]    = left_vectors[32*r +: 32];
      grid_reference[6*(r+1)] = left_references[4*(r/2) +: 4];
      for (int c = 0; c < 4; c++) begin
        grid_avail[6*(r+1)+c+1]     = decoded[4*r+c];
        grid_inter[6*(r+1)+c+1]     = 1'b1;
        grid_vector[6*(r+1)+c+1]    = vectors[32*(4*r+c) +: 32];
        grid_reference[6*(r+1)+c+1] = references[4*(2*(r/2)+c/2) +: 4];
      end
    end
  end

  // LOCATE
  // A is left of the partition's upper-left block, B above it, D above and left of it, and C above and right
  // of its upper-right block at the prediction width. C is replaced by D when C is not available.
  function automatic logic [GRID-1:0] grid_at(input logic [2:0] g, input logic [2:0] k);
    grid_at = '0;
    for (int i = 0; i < GRID; i++) begin
      if (6 * int'(g) + int'(k) == i) begin
        grid_at[i] = 1'b1;
      end
    end
  endfunction

  assign at_a = grid_at({1'b0, row} + 3'd1, {1'b0, column});
  assign at_b = grid_at({1'b0, row}, {1'b0, column} + 3'd1);
  assign at_c = grid_at({1'b0, row}, {1'b0, column} + width + 3'd1);
  assign at_d = grid_at({1'b0, row}, {1'b0, column});

  assign c_found   = |(at_c & grid_avail);
  assign at_c_or_d = c_found ? at_c : at_d;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      select_a_avail <= |(at_a & grid_avail);
      select_b_avail <= |(at_b & grid_avail);
      select_c_avail <= |(at_c_or_d & grid_avail);
      select_a_inter <= |(at_a & grid_avail & grid_inter);
      select_b_inter <= |(at_b & grid_avail & grid_inter);
      select_c_inter <= |(at_c_or_d & grid_avail & grid_inter);
      select_a       <= at_a & grid_avail & grid_inter;
      select_b       <= at_b & grid_avail & grid_inter;
      select_c       <= at_c_or_d & grid_avail & grid_inter;
    end
  end

  // FETCH
  always_comb begin
    fetch_a_vector    = '0;
    fetch_b_vector    = '0;
    fetch_c_vector    = '0;
    fetch_a_reference = '0;
    fetch_b_reference = '0;
    fetch_c_reference = '0;
    for (int i = 0; i < GRID; i++) begin
      fetch_a_vector    = fetch_a_vector | (grid_vector[i] & {32{select_a[i]}});
      fetch_b_vector    = fetch_b_vector | (grid_vector[i] & {32{select_b[i]}});
      fetch_c_vector    = fetch_c_vector | (grid_vector[i] & {32{select_c[i]}});
      fetch_a_reference = fetch_a_reference | (grid_reference[i] & {4{select_a[i]}});
      fetch_b_reference = fetch_b_reference | (grid_reference[i] & {4{select_b[i]}});
      fetch_c_reference = fetch_c_reference | (grid_reference[i] & {4{select_c[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      a_avail     <= select_a_avail;
      b_avail     <= select_b_avail;
      c_avail     <= select_c_avail;
      a_reference <= select_a_inter ? {1'b0, fetch_a_reference} : NO_REFERENCE;
      b_reference <= select_b_inter ? {1'b0, fetch_b_reference} : NO_REFERENCE;
      c_reference <= select_c_inter ? {1'b0, fetch_c_reference} : NO_REFERENCE;
      a_vector    <= fetch_a_vector;
      b_vector    <= fetch_b_vector;
      c_vector    <= fetch_c_vector;
    end
  end

  // CHOOSE
  // A single choice is sent down all three median inputs, so the median stage passes it unchanged. With B
  // and C both unavailable and A available, all three take A, which is the median whatever matches.
  assign wanted  = {1'b0, command_reference};
  assign a_match = (a_reference == wanted);
  assign b_match = (b_reference == wanted);
  assign c_match = (c_reference == wanted);

  assign skip_zero = command_skip &
                     (~a_avail | ~b_avail |
                      ((a_reference == 5'd0) & (a_vector == 32'd0)) |
                      ((b_reference == 5'd0) & (b_vector == 32'd0)));

  always_comb begin
    take_a = 1'b0;
    take_b = 1'b0;
    take_c = 1'b0;
    if ((command_shape == 2'd1) && !command_part[0] && b_match) begin
      take_b = 1'b1;
    end else if ((command_shape == 2'd1) && command_part[0] && a_match) begin
      take_a = 1'b1;
    end else if ((command_shape == 2'd2) && !command_part[0] && a_match) begin
      take_a = 1'b1;
    end else if ((command_shape == 2'd2) && command_part[0] && c_match) begin
      take_c = 1'b1;
    end else if (!b_avail && !c_avail && a_avail) begin
      take_a = 1'b1;
    end else if (a_match && !b_match && !c_match) begin
      take_a = 1'b1;
    end else if (!a_match && b_match && !c_match) begin
      take_b = 1'b1;
    end else if (!a_match && !b_match && c_match) begin
      take_c = 1'b1;
    end
  end

  assign take_median = ~skip_zero & ~take_a & ~take_b & ~take_c;

  always_comb begin
    if (skip_zero) begin
      single = 32'd0;
    end else if (take_a) begin
      single = a_vector;
    end else if (take_b) begin
      single = b_vector;
    end else begin
      single = c_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      median_a <= take_median ? a_vector : single;
      median_b <= take_median ? b_vector : single;
      median_c <= take_median ? c_vector : single;
    end
  end

  // MEDIAN
  for (genvar k = 0; k < 2; k++) begin : g_component
    logic signed [15:0] value_a;
    logic signed [15:0] value_b;
    logic signed [15:0] value_c;
    logic               a_below_b;
    logic               a_below_c;
    logic               b_below_c;

    assign value_a   = median_a[16*k +: 16];
    assign value_b   = median_b[16*k +: 16];
    assign value_c   = median_c[16*k +: 16];
    assign a_below_b = (value_a < value_b);
    assign a_below_c = (value_a < value_c);
    assign b_below_c = (value_b < value_c);

    always_comb begin
      if (a_below_b) begin
        if (b_below_c) begin
          median[16*k +: 16] = value_b;
        end else if (a_below_c) begin
          median[16*k +: 16] = value_c;
        end else begin
          median[16*k +: 16] = value_a;
        end
      end else begin
        if (a_below_c) begin
          median[16*k +: 16] = value_a;
        end else if (b_below_c) begin
          median[16*k +: 16] = value_c;
        end else begin
          median[16*k +: 16] = value_b;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      predictor <= median;
    end
  end

  // SUM INTO THE COVERED BLOCKS
  // Components wrap at 16 bits.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (stage5_valid && covered[b]) begin
        vectors[32*b +: 16]    <= predictor[15:0] + command_difference[15:0];
        vectors[32*b+16 +: 16] <= predictor[31:16] + command_difference[31:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (stage5_valid && quadrants[q]) begin
        references[4*q +: 4] <= command_reference;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      decoded <= '0;
    end else if (stage5_valid) begin
      decoded <= decoded | covered;
    end
  end

endmodule
