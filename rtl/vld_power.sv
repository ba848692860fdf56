// Power handshake, isolation enable, reset registers and the switched-domain root clock gate.
module vld_power (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_sw_rst_n,
  input  logic pwr_sleep_req,
  input  logic pwr_iso_en,
  input  logic scan_en,
  input  logic fw_valid,
  input  logic core_idle,         // clamped, reads 1 while isolated
  output logic pwr_sleep_ack,
  output logic pwr_iso_ack,

  // ALWAYS-ON CLK DOMAIN
  output logic aon_rst,
  output logic clk_domain_reset,  // rst_n as registered at the port, active high

  // SWITCHED DOMAIN
  output logic core_clk,
  output logic core_rst,
  output logic run_permit,
  output logic sleep_req,
  output logic clamp_enable,
  output logic isolated,
  output logic switched_reset     // from either port reset until the switched reset ends
);

  logic rst_q;
  logic sw_rst_q;
  logic iso_enable_q;
  logic core_reset_in;
  logic clock_enable;

  // PORT RESET REGISTERS
  always_ff @(posedge clk) begin
    rst_q    <= rst_n;
    sw_rst_q <= pwr_sw_rst_n;
  end

  assign clk_domain_reset = ~rst_q;

  vld_reset_reg #(
    .STAGES (1)
  ) u_aon_reset (
    .clk       (clk),
    .reset_in  (~rst_q),
    .reset_out (aon_rst)
  );

  // SWITCHED RESET
  assign core_reset_in = ~rst_q | ~sw_rst_q;

  vld_reset_reg #(
    .STAGES (3)
  ) u_core_reset (
    .clk       (clk),
    .reset_in  (core_reset_in),
    .reset_out (core_rst)
  );

  // ISOLATION
  always_ff @(posedge clk) begin
    if (aon_rst) begin
      iso_enable_q <= 1'b1;
    end else begin
      iso_enable_q <= pwr_iso_en;
    end
  end

  assign pwr_iso_ack = iso_enable_q;
  assign isolated    = iso_enable_q;

  // The clamps also close from the first cycle of a reset at either port until the switched reset
  // ends, so that no port takes a transfer while the logic behind it is in reset.
  assign switched_reset = ~rst_q | ~sw_rst_q | core_rst;
  assign clamp_enable   = (iso_enable_q | switched_reset) & ~scan_en;

  // SLEEP HANDSHAKE
  // No reset here, so that pwr_sleep_ack holds through an rst_n pulse while asleep. The clamp makes
  // core_idle 1 during any reset, and both flops take defined values in the first cycles of rst_n.
  always_ff @(posedge clk) begin
    sleep_req     <= pwr_sleep_req;
    pwr_sleep_ack <= sleep_req & core_idle;
  end

  // RUN PERMIT
  always_ff @(posedge clk) begin
    if (aon_rst) begin
      run_permit <= 1'b0;
    end else begin
      run_permit <= ~iso_enable_q & fw_valid;
    end
  end

  // ROOT CLOCK GATE
  // The switched clock stops while isolated, except while its reset is applied.
  assign clock_enable = ~iso_enable_q | core_rst;

  vld_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

endmodule
