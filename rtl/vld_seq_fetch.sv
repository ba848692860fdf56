// Sequencer fetch: microcode address, read and a four-entry instruction queue.
module vld_seq_fetch (
  input  logic        clk,
  input  logic        rst,

  // CONTROL
  input  logic        enable,          // fetch runs
  input  logic        redirect,        // flush and fetch from redirect_addr
  input  logic [8:0]  redirect_addr,
  input  logic [101:0] loop_state_in,   // loop stack after the redirecting instruction

  // MICROCODE
  output logic [8:0]  uc_addr,
  output logic        uc_en,
  input  logic [63:0] uc_rdata,

  // QUEUE HEAD
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_instr,
  output logic [8:0]  head_pc
);

  localparam int DEPTH = 4;

  logic [8:0]  fetch_addr;
  logic        fetch_valid;
  logic        read_valid;
  logic [8:0]  read_pc;
  logic [63:0] entry_instr [DEPTH];
  logic [8:0]  entry_pc    [DEPTH];
  logic [2:0]  count;
  logic [2:0]  kept;
  logic        push;
  logic        room;
  logic        loop_jump;
  logic [8:0]  loop_addr;
  logic [8:0]  next_addr;
  logic [101:0] loop_state;
  logic [101:0] loop_next;

  // FETCH STAGE
  // The address is a register that drives the clamp and the macro directly.
  assign uc_addr = fetch_addr;
  assign uc_en   = fetch_valid;

  // The count ignores this cycle's pop, so four entries keep one fetch a cycle.
  assign room = ({1'b0, count} + {3'd0, read_valid} + {3'd0, fetch_valid}) <= 4'd3;

  vld_seq_loops u_loops (
    .clk        (clk),
    .rst        (rst),
    .step_valid (fetch_valid & ~redirect),
    .step_addr  (fetch_addr),
    .step_jump  (loop_jump),
    .jump_addr  (loop_addr),
    .push_valid (1'b0),
    .push_start (9'd0),
    .push_end   (9'd0),
    .push_count (32'd0),
    .load_valid (redirect),
    .load_state (loop_state_in),
    .state      (loop_state),
    .next_state (loop_next)
  );

  always_comb begin
    if (redirect) begin
      next_addr = redirect_addr;
    end else if (fetch_valid && loop_jump) begin
      next_addr = loop_addr;
    end else if (fetch_valid) begin
      next_addr = fetch_addr + 9'd1;
    end else begin
      next_addr = fetch_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_addr  <= '0;
      fetch_valid <= 1'b0;
      read_valid  <= 1'b0;
      read_pc     <= '0;
    end else begin
      fetch_addr  <= next_addr;
      fetch_valid <= enable & (redirect | room);
      read_valid  <= enable & fetch_valid & ~redirect;
      read_pc     <= fetch_addr;
    end
  end

  // INSTRUCTION QUEUE
  // The macro output goes straight into a queue register. Entry 0 is the issue stage.
  assign push = read_valid & ~redirect & enable;
  assign kept = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst || redirect || !enable) begin
      count <= '0;
    end else begin
      count <= kept + {2'd0, push};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [63:0] shifted_instr;
    logic [8:0]  shifted_pc;

    if (i < DEPTH - 1) begin : g_shift
      assign shifted_instr = entry_instr[i+1];
      assign shifted_pc    = entry_pc[i+1];
    end else begin : g_last
      assign shifted_instr = uc_rdata;
      assign shifted_pc    = read_pc;
    end

    always_ff @(posedge clk) begin
      if (kept > 3'(i)) begin
        if (pop) begin
          entry_instr[i] <= shifted_instr;
          entry_pc[i]    <= shifted_pc;
        end
      end else if (kept == 3'(i) && push) begin
        entry_instr[i] <= uc_rdata;
        entry_pc[i]    <= read_pc;
      end
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_instr = entry_instr[0];
  assign head_pc    = entry_pc[0];

endmodule
