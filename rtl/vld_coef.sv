// Coefficient unit: double-buffered block store with written flags and the beat drain.
module vld_coef
  import vld_pkg::*;
#(
  parameter int COEF_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,

  // UNIT COMMANDS
  input  logic         ucmd_valid,
  input  logic [4:0]   ucmd_op,
  input  logic [30:0]  ucmd_arg,
  output logic         ucmd_ready_coef,
  input  logic         unit_error,

  // COEFFICIENTS FROM THE FRONT END
  input  logic         coef_wr_valid,
  input  logic [9:0]   coef_wr_index,
  input  logic [15:0]  coef_wr_value,

  // BEATS TO THE OUTPUT QUEUE
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_valid,
  input  logic         beat_ready,

  output logic         drained,
  input  logic [31:0]  sr_mode
);

  localparam int READS      = COEF_LANES / 4;              // macros read a cycle
  localparam int QUEUE_BITS = (COEF_LANES == 8) ? 2 : 1;   // local beat queue covers the read latency
  localparam int QUEUE_SIZE = 1 << QUEUE_BITS;

  localparam logic [2:0] HALF_FREE      = 3'd0;
  localparam logic [2:0] HALF_FILL      = 3'd1;
  localparam logic [2:0] HALF_HANDED    = 3'd2;
  localparam logic [2:0] HALF_DRAINING  = 3'd3;
  localparam logic [2:0] HALF_RELEASING = 3'd4;

  logic                reset_q;

  logic [2:0]          half_state [2];
  logic [7:0]          half_last_quad [2];
  logic                fill_open;
  logic                fill_half;
  logic                older_half;
  logic                command_ready;
  logic                command_fire;
  logic                taken;
  logic                start_fire;
  logic                end_fire;
  logic                any_free;
  logic                take_half;
  logic [7:0]          last_quad;

  logic [255:0]        flags [2];
  logic [511:0]        flags_both;
  logic [255:0]        flags_set [2];
  logic [1:0]          flags_clear;

  logic                write1_valid;
  logic                write1_half;
  logic [9:0]          write1_index;
  logic [15:0]         write1_value;
  logic                write0_flag;
  logic                write1_flag;
  logic [1:0]          write1_lane;
  logic [63:0]         write1_data;
  logic [63:0]         write1_mask;
  logic [3:0]          write2_enable;
  logic                write2_half;
  logic [6:0]          write2_addr;
  logic [63:0]         write2_data;
  logic [63:0]         write2_mask;
  logic [1:0]          writes_pending;

  logic                drain_active;
  logic                drain_half;
  logic [7:0]          drain_quad;
  logic                drain_issue;
  logic                drain_beat_start;
  logic                drain_final;
  logic                drain_candidate_ok;
  logic                drain_candidate;
  logic [QUEUE_BITS:0] credits_used;

  logic [3:0]          read_enable;
  logic [6:0]          read_addr;
  logic [63:0]         read_data [4];
  logic [READS-1:0]    issue_flag;
  logic                read_valid;
  logic                read_half;
  logic [7:0]          read_quad;
  logic                read_last;
  logic [READS-1:0]    read_flag;
  logic                beat_pop;
  logic [READS-1:0]    return_flag;
  logic [1:0]          return_macro [READS];
  logic                return_valid;
  logic                return_high;
  logic                return_last;
  logic [63:0]         return_word [READS];
  logic [63:0]         held_low;
  logic                push_valid;
  logic                push_ready;
  logic [127:0]        push_data;
  logic                push_last;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // COMMANDS
  // The sequencer holds a command until all three units are ready and drops its valid for at
  // least one cycle after it completes. A command is acted on once, then ready stays high.
  always_ff @(posedge clk) begin
    if (reset_q || !ucmd_valid) begin
      taken <= 1'b0;
    end else if (command_fire) begin
      taken <= 1'b1;
    end
  end

  assign any_free        = (half_state[0] == HALF_FREE) | (half_state[1] == HALF_FREE);
  assign take_half       = (half_state[0] == HALF_FREE) ? 1'b0 : 1'b1;
  assign command_ready   = (ucmd_op == OP_MBSTART) ? any_free : 1'b1;
  assign ucmd_ready_coef = command_ready | taken;
  assign command_fire    = ucmd_valid & command_ready & ~taken;
  assign start_fire      = command_fire & (ucmd_op == OP_MBSTART);
  assign end_fire        = command_fire & (ucmd_op == OP_MBEND) & fill_open;

  // Drain length from the chroma format: 48, 64 or 96 beats, two quads of coefficients a beat.
  always_comb begin
    case (sr_mode[2:1])
      2'd2:    last_quad = 8'd127;
      2'd3:    last_quad = 8'd191;
      default: last_quad = 8'd95;
    endcase
  end

  // PIPELINE OCCUPANCY
  // A write of a half still in the pipeline holds that half's drain or release until it lands.
  assign writes_pending[0] = (write1_valid & ~write1_half) | ((write2_enable != '0) & ~write2_half);
  assign writes_pending[1] = (write1_valid & write1_half) | ((write2_enable != '0) & write2_half);

  // DRAIN CHOICE
  always_comb begin
    if (half_state[older_half] == HALF_HANDED) begin
      drain_candidate = older_half;
    end else begin
      drain_candidate = ~older_half;
    end
  end

  assign drain_candidate_ok = ~drain_active & (half_state[drain_candidate] == HALF_HANDED) &
                              ~writes_pending[drain_candidate];

  // HALF STATES
  always_ff @(posedge clk) begin
    if (reset_q) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      fill_open     <= 1'b0;
      fill_half     <= 1'b0;
      older_half    <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_RELEASING && !writes_pending[h]) begin
          half_state[h] <= HALF_FREE;
        end
        if (half_state[h] == HALF_DRAINING && drain_final && drain_half == h[0]) begin
          half_state[h] <= HALF_FREE;
        end
      end

      if (drain_candidate_ok) begin
        half_state[drain_candidate] <= HALF_DRAINING;
      end

      // A macroblock with an unsupported or syntax error status drains nothing, and so does one whose
      // unit has its error flag set.
      if (end_fire) begin
        if (ucmd_arg[3] && ucmd_arg[5:4] == 2'd0 && !unit_error) begin
          half_state[fill_half] <= HALF_HANDED;
          if (half_state[~fill_half] != HALF_HANDED) begin
            older_half <= fill_half;
          end
        end else begin
          half_state[fill_half] <= HALF_RELEASING;
        end
        fill_open <= 1'b0;
      end

      // A second MBSTART without MBEND releases the open half.
      if (start_fire) begin
        if (fill_open) begin
          half_state[fill_half] <= HALF_RELEASING;
        end
        half_state[take_half] <= HALF_FILL;
        fill_half             <= take_half;
        fill_open             <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_fire) begin
      half_last_quad[fill_half] <= last_quad;
    end
  end

  // WRITE STAGE 1
  // Writes that arrive with no macroblock open are dropped so that they cannot reach a draining half.
  // The written flag is looked up as the write arrives; a write to the same word one cycle ahead has
  // not set its flag yet, so it is compared directly.
  assign write0_flag = flags_both[{fill_half, coef_wr_index[3:2], coef_wr_index[9:4]}] |
                       (write1_valid & (write1_half == fill_half) & (write1_index[9:2] == coef_wr_index[9:2]));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write1_valid <= 1'b0;
    end else begin
      write1_valid <= coef_wr_valid & fill_open;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_wr_valid) begin
      write1_half  <= fill_half;
      write1_index <= coef_wr_index;
      write1_value <= coef_wr_value;
      write1_flag  <= write0_flag;
    end
  end

  assign write1_lane = write1_index[1:0];

  // The first write to a word clears the other lanes, later writes touch their own lane.
  always_comb begin
    write1_data = '0;
    write1_mask = '0;
    for (int l = 0; l < 4; l++) begin
      if (write1_lane == l[1:0]) begin
        write1_data[16*l +: 16] = write1_value;
        write1_mask[16*l +: 16] = 16'hffff;
      end
    end
    if (!write1_flag) begin
      write1_mask = '1;
    end
  end

  // WRITE STAGE 2, MACRO PINS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write2_enable <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        write2_enable[m] <= write1_valid & (write1_index[3:2] == m[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write1_valid) begin
      write2_half <= write1_half;
      write2_addr <= {write1_half, write1_index[9:4]};
      write2_data <= write1_data;
      write2_mask <= write1_mask;
    end
  end

  // WRITTEN FLAGS
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      flags_set[h] = '0;
      if (write1_valid && write1_half == h[0]) begin
        flags_set[h][{write1_index[3:2], write1_index[9:4]}] = 1'b1;
      end
      flags_clear[h] = (half_state[h] == HALF_RELEASING && !writes_pending[h]) ||
                       (drain_final && drain_half == h[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flags[0] <= '0;
      flags[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (flags_clear[h]) begin
          flags[h] <= '0;
        end else begin
          flags[h] <= flags[h] | flags_set[h];
        end
      end
    end
  end

  // DRAIN CONTROL
  // A beat takes a credit when its first quad is issued and returns it when it leaves the local
  // queue, in the same cycle.
  assign beat_pop         = beat_valid & beat_ready;
  assign drain_beat_start = (COEF_LANES == 8) ? 1'b1 : ~drain_quad[0];
  assign drain_issue      = drain_active &
                            (~drain_beat_start | (credits_used != QUEUE_SIZE[QUEUE_BITS:0]) | beat_pop);
  assign drain_final      = drain_issue & (drain_quad + 8'(READS - 1) == half_last_quad[drain_half]);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain_active <= 1'b0;
      drain_half   <= 1'b0;
      drain_quad   <= '0;
    end else begin
      if (drain_candidate_ok) begin
        drain_active <= 1'b1;
        drain_half   <= drain_candidate;
        drain_quad   <= '0;
      end else if (drain_final) begin
        drain_active <= 1'b0;
      end else if (drain_issue) begin
        drain_quad <= drain_quad + 8'(READS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits_used <= '0;
    end else begin
      case ({drain_issue & drain_beat_start, beat_pop})
        2'b10:   credits_used <= credits_used + 1'b1;
        2'b01:   credits_used <= credits_used - 1'b1;
        default: credits_used <= credits_used;
      endcase
    end
  end

  // The flags of a draining half cannot change until its drain ends, so they are sampled at issue.
  // The half selects at the last level of the lookup, so its register drives one mux.
  assign flags_both = {flags[1], flags[0]};

  always_comb begin
    for (int r = 0; r < READS; r++) begin
      issue_flag[r] = flags_both[{drain_half, drain_quad[1:0] + 2'(r), drain_quad[7:2]}];
    end
  end

  // READ STAGE, MACRO PINS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      read_half <= drain_half;
      read_quad <= drain_quad;
      read_last <= drain_final;
      read_flag <= issue_flag;
    end
  end

  always_comb begin
    read_enable = '0;
    read_addr   = {read_half, read_quad[7:2]};
    for (int r = 0; r < READS; r++) begin
      read_enable[read_quad[1:0] + 2'(r)] = read_valid;
    end
  end

  // STORE MACROS
  vld_coef_store u_store (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data0   (read_data[0]),
    .read_data1   (read_data[1]),
    .read_data2   (read_data[2]),
    .read_data3   (read_data[3]),
    .write_enable (write2_enable),
    .write_addr   (write2_addr),
    .write_data   (write2_data),
    .write_mask   (write2_mask)
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (reset_q) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      return_high <= read_quad[0];
      return_last <= read_last;
      return_flag <= read_flag;
      for (int r = 0; r < READS; r++) begin
        return_macro[r] <= read_quad[1:0] + 2'(r);
      end
    end
  end

  // Unflagged words drain as zeros whatever the macro holds.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      return_word[r] = read_data[return_macro[r]] & {64{return_flag[r]}};
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && !return_high) begin
      held_low <= return_word[0];
    end
  end

  if (COEF_LANES == 8) begin : g_wide
    assign push_valid = return_valid;
    assign push_data  = {return_word[READS-1], return_word[0]};
  end else begin : g_narrow
    assign push_valid = return_valid & return_high;
    assign push_data  = {return_word[0], held_low};
  end

  assign push_last = return_last;

  // LOCAL BEAT QUEUE
  vld_queue #(
    .WIDTH     (129),
    .ADDR_BITS (QUEUE_BITS)
  ) u_beats (
    .clk       (clk),
    .rst       (reset_q),
    .in_valid  (push_valid),
    .in_ready  (push_ready),
    .in_data   ({push_last, push_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  assign drained = (half_state[0] == HALF_FREE) & (half_state[1] == HALF_FREE) &
                   ~read_valid & ~return_valid & ~beat_valid & (writes_pending == '0);

  // CHECKS
  // Judged only once a reset has been seen, because the state before the first reset is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_q) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push_valid && !push_ready)) else $error("coefficient beat queue overflow");
    end
  end
`endif

endmodule
