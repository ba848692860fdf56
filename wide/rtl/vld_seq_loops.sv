// Two-deep loop stack of the sequencer, stepped by instruction address.
module vld_seq_loops (
  input  logic          clk,
  input  logic          rst,

  // ADDRESS STEP
  input  logic          step_valid,
  input  logic [9:0]    step_addr,
  output logic          step_jump,      // step_addr ends an iteration that repeats
  output logic [9:0]    jump_addr,

  // NEW LOOP
  input  logic          push_valid,
  input  logic [9:0]    push_start,
  input  logic [9:0]    push_end,
  input  logic [31:0]   push_count,     // not 0

  // STATE COPY
  input  logic          load_valid,
  input  logic [105:0]  load_state,
  output logic [105:0]  state,
  output logic [105:0]  next_state
);

  // LEVEL LAYOUT
  // Each level is {active, start, end, count}, level 0 in bits 52:0 is the inner loop.
  logic        active  [2];
  logic [9:0]  start   [2];
  logic [9:0]  finish  [2];
  logic [31:0] count   [2];
  logic        hit     [2];
  logic        last    [2];
  logic [52:0] level   [2];
  logic [52:0] stepped [2];
  logic [52:0] pushed  [2];
  logic [52:0] empty;

  assign empty = '0;

  for (genvar i = 0; i < 2; i++) begin : g_level
    assign active[i] = level[i][52];
    assign start[i]  = level[i][51:42];
    assign finish[i] = level[i][41:32];
    assign count[i]  = level[i][31:0];
    assign hit[i]    = active[i] & (finish[i] == step_addr);
    assign last[i]   = (count[i] == 32'd1);
  end

  assign state = {level[1], level[0]};

  // STEP
  // The inner loop repeats or ends. When it ends at the outer loop's last address, the outer one
  // repeats or ends in the same step.
  always_comb begin
    stepped[0] = level[0];
    stepped[1] = level[1];
    step_jump  = 1'b0;
    jump_addr  = start[0];
    if (step_valid && hit[0]) begin
      if (!last[0]) begin
        step_jump          = 1'b1;
        stepped[0][31:0]   = count[0] - 32'd1;
      end else if (hit[1] && !last[1]) begin
        step_jump          = 1'b1;
        jump_addr          = start[1];
        stepped[0]         = level[1];
        stepped[0][31:0]   = count[1] - 32'd1;
        stepped[1]         = empty;
      end else if (hit[1]) begin
        stepped[0]         = empty;
        stepped[1]         = empty;
      end else begin
        stepped[0]         = level[1];
        stepped[1]         = empty;
      end
    end
  end

  // PUSH
  always_comb begin
    pushed[0] = stepped[0];
    pushed[1] = stepped[1];
    if (push_valid) begin
      pushed[0] = {1'b1, push_start, push_end, push_count};
      pushed[1] = stepped[0];
    end
  end

  assign next_state = {pushed[1], pushed[0]};

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      level[0] <= '0;
      level[1] <= '0;
    end else if (load_valid) begin
      level[0] <= load_state[52:0];
      level[1] <= load_state[105:53];
    end else begin
      level[0] <= pushed[0];
      level[1] <= pushed[1];
    end
  end

endmodule
