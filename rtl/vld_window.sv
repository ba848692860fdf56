// Bitstream window of two words and a prefetched third, with the bit pointer and the barrel shifter.
module vld_window (
  input  logic         clk,
  input  logic         rst,

  // FIFO READ PORT
  input  logic         fifo_available,
  output logic         fifo_read,
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic         fifo_last,
  input  logic [4:0]   fifo_bytes,

  // POINTER
  input  logic         advance,
  input  logic [5:0]   advance_length,  // 0 to 32 bits
  input  logic         advance_extra,   // one more bit
  input  logic         long_step,       // a long level code's step: long_length replaces the sum
  input  logic [4:0]   long_length,
  input  logic         discard,         // drop word 0 at a unit change
  output logic [31:0]  bits,            // next 32 bits, first in bit 31
  output logic         ready,           // bits hold data or lie past the end of the unit
  output logic [2:0]   bit_offset,      // pointer within its byte
  output logic         settled,         // no word move pending, end_of_unit and more_data are valid

  // UNIT STATE
  output logic         word_valid,
  output logic         word_last,
  output logic         end_of_unit,     // pointer at the end of the last kept byte
  output logic         more_data,       // more_rbsp_data()
  output logic [31:0]  unit_head,
  output logic         empty,
  output logic         overrun
);

  // Words are held in stream order, with the first bit of a word in bit 127.
  logic [127:0] word     [3];
  logic         valid    [3];
  logic         last     [3];
  logic         first    [3];
  logic [4:0]   bytes    [3];
  logic [6:0]   stop     [3];

  logic [7:0]   pointer;
  logic [7:0]   sum;
  logic         consumed;
  logic         shift;
  logic         pop;
  logic [7:0]   pointer_next;
  logic [7:0]   sum_long;
  logic [7:0]   step;

  logic [255:0] span;
  logic [255:0] span_shifted;

  logic [127:0] load_word;
  logic [6:0]   load_stop;
  logic [7:0]   load_byte;
  logic         previous_last;

  logic         kept_valid [3];
  logic [1:0]   load_slot;
  logic [1:0]   occupancy;

  logic [8:0]   end_position;

  localparam int NEXT [3] = '{1, 2, 2};

  // LOAD FORMAT
  // Byte reversal puts byte 0 of tdata first. The stop bit is the last one in the last kept byte.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      load_word[127-8*i -: 8] = fifo_data[8*i +: 8];
    end
    load_byte = 8'd0;
    for (int i = 0; i < 16; i++) begin
      if (5'(i + 1) == fifo_bytes) begin
        load_byte = fifo_data[8*i +: 8];
      end
    end
    load_stop = (fifo_bytes == 5'd0) ? 7'd0 : {fifo_bytes[3:0] - 4'd1, 3'd0};
    for (int b = 7; b >= 0; b--) begin
      if (load_byte[b]) begin
        load_stop[2:0] = 3'(7 - b);
      end
    end
  end

  // SHIFTER
  // Past a unit's last word the shifter sees zeros, so a field never reads into the next unit.
  assign span         = {word[0], last[0] ? 128'd0 : word[1]};
  assign span_shifted = span << pointer;
  assign bits         = span_shifted[255:224];
  assign ready        = valid[0] && (last[0] || valid[1]);
  assign bit_offset   = pointer[2:0];
  assign settled      = !consumed;

  // POINTER LOOP
  // A pointer past word 0 moves the words in the next cycle, so the word shift comes from a flop and
  // stays out of the loop. Fields then read at most to bit 223 of the span.
  // The pointer stays at 128 at most inside a unit's last word.
  assign consumed = pointer[7] && !last[0];
  assign pop      = discard && valid[0];
  assign shift    = pop || consumed;
  assign sum      = pointer + {2'd0, advance_length} + {7'd0, advance_extra};

  // The decoders give a length of 0 when they do not advance, so the sum needs no select. A long level
  // code's step has a sum of its own, selected after the adder, since it is decided as late as the lengths.
  assign sum_long = pointer + {3'd0, long_length};
  assign step     = long_step ? sum_long : sum;

  always_comb begin
    pointer_next = (last[0] && step[7]) ? 8'd128 : step;
    if (consumed) begin
      pointer_next[7] = 1'b0;
    end
    if (pop) begin
      pointer_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 8'd0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // WORD QUEUE
  always_comb begin
    kept_valid[0] = shift ? valid[1] : valid[0];
    kept_valid[1] = shift ? valid[2] : valid[1];
    kept_valid[2] = shift ? 1'b0     : valid[2];
    if (!kept_valid[0]) begin
      load_slot = 2'd0;
    end else if (!kept_valid[1]) begin
      load_slot = 2'd1;
    end else begin
      load_slot = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        valid[i] <= kept_valid[i] || (fifo_valid && load_slot == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fifo_valid && load_slot == 2'(i)) begin
        word[i]  <= load_word;
        last[i]  <= fifo_last;
        first[i] <= previous_last;
        bytes[i] <= fifo_bytes;
        stop[i]  <= load_stop;
      end else if (shift && i < 2) begin
        word[i]  <= word[NEXT[i]];
        last[i]  <= last[NEXT[i]];
        first[i] <= first[NEXT[i]];
        bytes[i] <= bytes[NEXT[i]];
        stop[i]  <= stop[NEXT[i]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_last <= 1'b1;
    end else if (fifo_valid) begin
      previous_last <= fifo_last;
    end
  end

  // PREFETCH
  // A read is issued while the three words and the read in flight leave a slot free.
  assign occupancy = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]);
  assign fifo_read = fifo_available && ({1'b0, occupancy} + {2'd0, fifo_valid} < 3'd3);

  // UNIT STATE
  assign word_valid  = valid[0];
  assign word_last   = valid[0] && last[0];
  assign end_of_unit = last[0] && (pointer >= {bytes[0], 3'd0});
  assign more_data   = !last[0] || (pointer < {1'b0, stop[0]});
  assign empty       = !valid[0] && !valid[1] && !valid[2] && !fifo_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_head <= 32'd0;
    end else if (valid[0] && first[0]) begin
      unit_head <= word[0][127:96];
    end
  end

  // OVERRUN
  always_comb begin
    if (last[0]) begin
      end_position = {1'b0, bytes[0], 3'd0};
    end else if (valid[1] && last[1]) begin
      end_position = 9'd128 + {1'b0, bytes[1], 3'd0};
    end else begin
      end_position = 9'd511;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      if (long_step) begin
        overrun <= ({1'b0, sum_long} > end_position);
      end else begin
        overrun <= advance && ready && ({1'b0, sum} > end_position);
      end
    end
  end

endmodule
