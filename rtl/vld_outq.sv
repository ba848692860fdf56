// Output queues for coefficient beats and records toward the result ports.
module vld_outq (
  input  logic         clk,
  input  logic         rst,

  // BEATS FROM THE COEFFICIENT UNIT
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_valid,
  output logic         beat_ready,

  // RECORDS FROM THE MOTION-VECTOR UNIT
  input  logic [95:0]  rec_data,
  input  logic         rec_last,
  input  logic         rec_valid,
  output logic         rec_ready,

  // RESULT PORTS
  output logic [127:0] coef_tdata,
  output logic         coef_tlast,
  output logic         coef_tvalid,
  input  logic         coef_tready,
  output logic [95:0]  rec_tdata,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,

  output logic         empty
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // BEAT QUEUE
  vld_queue #(
    .WIDTH     (129),
    .ADDR_BITS (1)
  ) u_beats (
    .clk       (clk),
    .rst       (reset_q),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, beat_data}),
    .out_valid (coef_tvalid),
    .out_ready (coef_tready),
    .out_data  ({coef_tlast, coef_tdata})
  );

  // RECORD QUEUE
  vld_queue #(
    .WIDTH     (97),
    .ADDR_BITS (2)
  ) u_records (
    .clk       (clk),
    .rst       (reset_q),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   ({rec_last, rec_data}),
    .out_valid (rec_tvalid),
    .out_ready (rec_tready),
    .out_data  ({rec_tlast, rec_tdata})
  );

  assign empty = ~coef_tvalid & ~rec_tvalid;

endmodule
