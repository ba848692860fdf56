// H.264 motion vector prediction of one partition: neighbours, median or directional choice, sum.
module vld_mv_h264 (
  input  logic        clk,
  input  logic        rst,

  // COMMAND
  input  logic        start,
  input  logic [1:0]  partition,         // 0 16x16, 1 upper 16x8, 2 lower 16x8, 3 P_Skip
  input  logic [1:0]  reference_index,
  input  logic [15:0] difference_x,
  input  logic [15:0] difference_y,

  // NEIGHBOURS: availability, inter, reference index, vector {y, x}
  input  logic        left_avail,
  input  logic        left_inter,
  input  logic [1:0]  left_upper_reference,
  input  logic [31:0] left_upper_vector,
  input  logic [1:0]  left_lower_reference,
  input  logic [31:0] left_lower_vector,
  input  logic        above_avail,
  input  logic        above_inter,
  input  logic [1:0]  above_reference,
  input  logic [31:0] above_vector,
  input  logic        right_avail,
  input  logic        right_inter,
  input  logic [1:0]  right_reference,
  input  logic [31:0] right_vector,
  input  logic        corner_avail,
  input  logic        corner_inter,
  input  logic [1:0]  corner_reference,
  input  logic [31:0] corner_vector,
  input  logic [1:0]  upper_reference,   // this macroblock's upper 16x8 partition
  input  logic [31:0] upper_vector,

  // RESULT
  output logic        done,
  output logic [31:0] vector
);

  // Reference indices carry one more bit so that -1 marks an unusable neighbour.
  localparam logic [2:0] NO_REFERENCE = 3'b111;

  logic        stage1_valid;
  logic [1:0]  stage1_partition;
  logic [2:0]  stage1_reference;
  logic [31:0] stage1_difference;

  logic        a_avail;
  logic        b_avail;
  logic        c_avail;
  logic [2:0]  a_reference;
  logic [2:0]  b_reference;
  logic [2:0]  c_reference;
  logic [31:0] a_vector;
  logic [31:0] b_vector;
  logic [31:0] c_vector;
  logic [2:0]  b_median_reference;
  logic [2:0]  c_median_reference;
  logic [31:0] b_median_vector;
  logic [31:0] c_median_vector;
  logic        a_match;
  logic        b_match;
  logic        c_match;
  logic        skip_zero;
  logic [1:0]  choice;

  logic        stage2_valid;
  logic [1:0]  stage2_choice;
  logic        stage2_zero;
  logic [31:0] stage2_a;
  logic [31:0] stage2_b;
  logic [31:0] stage2_c;
  logic [31:0] stage2_difference;
  logic [31:0] median;
  logic [31:0] predictor;

  logic        stage3_valid;
  logic [31:0] stage3_predictor;
  logic [31:0] stage3_difference;

  localparam logic [1:0] CHOOSE_MEDIAN = 2'd0;
  localparam logic [1:0] CHOOSE_A      = 2'd1;
  localparam logic [1:0] CHOOSE_B      = 2'd2;
  localparam logic [1:0] CHOOSE_C      = 2'd3;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_partition  <= partition;
      stage1_reference  <= (partition == 2'd3) ? 3'd0 : {1'b0, reference_index};
      stage1_difference <= (partition == 2'd3) ? 32'd0 : {difference_y, difference_x};
    end
  end

  // NEIGHBOUR SELECTION
  // The lower 16x8 partition takes A from the left at row 8, B from the upper partition, and D
  // (the left macroblock at row 7) for C, which lies in the next macroblock.
  always_comb begin
    if (stage1_partition == 2'd2) begin
      a_avail     = left_avail;
      a_reference = (left_avail & left_inter) ? {1'b0, left_lower_reference} : NO_REFERENCE;
      a_vector    = (left_avail & left_inter) ? left_lower_vector : 32'd0;
      b_avail     = 1'b1;
      b_reference = {1'b0, upper_reference};
      b_vector    = upper_vector;
      c_avail     = left_avail;
      c_reference = (left_avail & left_inter) ? {1'b0, left_upper_reference} : NO_REFERENCE;
      c_vector    = (left_avail & left_inter) ? left_upper_vector : 32'd0;
    end else begin
      a_avail     = left_avail;
      a_reference = (left_avail & left_inter) ? {1'b0, left_upper_reference} : NO_REFERENCE;
      a_vector    = (left_avail & left_inter) ? left_upper_vector : 32'd0;
      b_avail     = above_avail;
      b_reference = (above_avail & above_inter) ? {1'b0, above_reference} : NO_REFERENCE;
      b_vector    = (above_avail & above_inter) ? above_vector : 32'd0;
      if (right_avail) begin
        c_avail     = 1'b1;
        c_reference = right_inter ? {1'b0, right_reference} : NO_REFERENCE;
        c_vector    = right_inter ? right_vector : 32'd0;
      end else begin
        c_avail     = corner_avail;
        c_reference = (corner_avail & corner_inter) ? {1'b0, corner_reference} : NO_REFERENCE;
        c_vector    = (corner_avail & corner_inter) ? corner_vector : 32'd0;
      end
    end
  end

  // MEDIAN INPUTS
  always_comb begin
    if (!b_avail && !c_avail && a_avail) begin
      b_median_reference = a_reference;
      b_median_vector    = a_vector;
      c_median_reference = a_reference;
      c_median_vector    = a_vector;
    end else begin
      b_median_reference = b_reference;
      b_median_vector    = b_vector;
      c_median_reference = c_reference;
      c_median_vector    = c_vector;
    end
  end

  assign a_match = (a_reference == stage1_reference);
  assign b_match = (b_median_reference == stage1_reference);
  assign c_match = (c_median_reference == stage1_reference);

  // P_Skip gives zero at an edge of the slice or next to a still reference-0 neighbour.
  assign skip_zero = (stage1_partition == 2'd3) &
                     (~left_avail | ~above_avail |
                      ((a_reference == 3'd0) & (a_vector == 32'd0)) |
                      ((b_reference == 3'd0) & (b_vector == 32'd0)));

  // CHOICE
  always_comb begin
    if (stage1_partition == 2'd1 && b_reference == stage1_reference) begin
      choice = CHOOSE_B;
    end else if (stage1_partition == 2'd2 && a_reference == stage1_reference) begin
      choice = CHOOSE_A;
    end else if (a_match && !b_match && !c_match) begin
      choice = CHOOSE_A;
    end else if (!a_match && b_match && !c_match) begin
      choice = CHOOSE_B;
    end else if (!a_match && !b_match && c_match) begin
      choice = CHOOSE_C;
    end else begin
      choice = CHOOSE_MEDIAN;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // The directional choices take B and A before the median substitution, as the standard orders them.
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_choice     <= choice;
      stage2_zero       <= skip_zero;
      stage2_a          <= a_vector;
      stage2_b          <= (choice == CHOOSE_B && stage1_partition == 2'd1) ? b_vector : b_median_vector;
      stage2_c          <= c_median_vector;
      stage2_difference <= stage1_difference;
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

    assign value_a   = stage2_a[16*k +: 16];
    assign value_b   = stage2_b[16*k +: 16];
    assign value_c   = stage2_c[16*k +: 16];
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

  always_comb begin
    if (stage2_zero) begin
      predictor = 32'd0;
    end else begin
      case (stage2_choice)
        CHOOSE_A: predictor = stage2_a;
        CHOOSE_B: predictor = stage2_b;
        CHOOSE_C: predictor = stage2_c;
        default:  predictor = median;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_predictor  <= predictor;
      stage3_difference <= stage2_difference;
    end
  end

  // SUM
  // Components wrap at 16 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      vector[15:0]  <= stage3_predictor[15:0] + stage3_difference[15:0];
      vector[31:16] <= stage3_predictor[31:16] + stage3_difference[31:16];
    end
  end

endmodule
