// MPEG-2 forward motion vector reconstruction with the f_code range rule.
module vld_mv_mpeg2 (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        component,         // 0 horizontal, 1 vertical
  input  logic [31:0] motion_code,
  input  logic [31:0] motion_residual,
  input  logic [7:0]  f_code,            // horizontal in [3:0], vertical in [7:4]
  input  logic        clear,             // predictors back to zero

  output logic        done,
  output logic [15:0] predictor_x,
  output logic [15:0] predictor_y
);

  logic               stage1_valid;
  logic               stage1_component;
  logic signed [5:0]  stage1_code;
  logic [7:0]         stage1_residual;
  logic [3:0]         stage1_size;
  logic [5:0]         magnitude;
  logic [15:0]        scaled;
  logic [15:0]        delta;

  logic               stage2_valid;
  logic               stage2_component;
  logic [3:0]         stage2_size;
  logic               stage2_negative;
  logic [15:0]        stage2_delta;
  logic [15:0]        base;
  logic               signed_valid;
  logic               signed_component;
  logic [3:0]         signed_size;
  logic signed [16:0] signed_delta;
  logic signed [16:0] sum;

  logic               stage3_valid;
  logic               stage3_component;
  logic [3:0]         stage3_size;
  logic signed [16:0] stage3_sum;
  logic signed [16:0] high;
  logic signed [16:0] low;
  logic signed [16:0] range;
  logic [15:0]        wrapped;
  logic [3:0]         code_field;

  // COMMAND REGISTER
  // r_size is f_code - 1, held to 0..8 for codes outside 1..9.
  assign code_field = component ? f_code[7:4] : f_code[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_component <= component;
      stage1_code      <= motion_code[5:0];
      stage1_residual  <= motion_residual[7:0];
      if (code_field == 4'd0) begin
        stage1_size <= 4'd0;
      end else if (code_field > 4'd9) begin
        stage1_size <= 4'd8;
      end else begin
        stage1_size <= code_field - 4'd1;
      end
    end
  end

  // DELTA MAGNITUDE
  assign magnitude = stage1_code[5] ? 6'(-stage1_code) : stage1_code;
  assign scaled    = (16'(magnitude) - 16'd1) << stage1_size;

  always_comb begin
    if (stage1_size == 4'd0 || stage1_code == 6'sd0) begin
      delta = 16'(magnitude);
    end else begin
      delta = scaled + 16'(stage1_residual) + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_component <= stage1_component;
      stage2_size      <= stage1_size;
      stage2_negative  <= stage1_code[5];
      stage2_delta     <= delta;
    end
  end

  // SIGNED DELTA
  always_ff @(posedge clk) begin
    if (rst) begin
      signed_valid <= 1'b0;
    end else begin
      signed_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      signed_component <= stage2_component;
      signed_size      <= stage2_size;
      signed_delta     <= stage2_negative ? 17'd0 - 17'(stage2_delta) : 17'(stage2_delta);
    end
  end

  // SUM WITH THE PREDICTOR
  assign base = signed_component ? predictor_y : predictor_x;
  assign sum  = 17'(signed'(base)) + signed_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= signed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (signed_valid) begin
      stage3_component <= signed_component;
      stage3_size      <= signed_size;
      stage3_sum       <= sum;
    end
  end

  // RANGE WRAP
  assign high  = (17'sd16 <<< stage3_size) - 17'sd1;
  assign low   = -(17'sd16 <<< stage3_size);
  assign range = 17'sd32 <<< stage3_size;

  always_comb begin
    if (stage3_sum < low) begin
      wrapped = 16'(stage3_sum + range);
    end else if (stage3_sum > high) begin
      wrapped = 16'(stage3_sum - range);
    end else begin
      wrapped = 16'(stage3_sum);
    end
  end

  // PREDICTORS
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      predictor_x <= '0;
      predictor_y <= '0;
    end else if (stage3_valid) begin
      if (stage3_component) begin
        predictor_y <= wrapped;
      end else begin
        predictor_x <= wrapped;
      end
    end
  end

endmodule
