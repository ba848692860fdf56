// Always-on part: register file, microcode, power handshake and isolation clamps.
module vld_aon #(
  parameter int COEF_LANES = 8
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,

  // POWER CONTROL
  input  logic         pwr_sw_rst_n,
  input  logic         pwr_sleep_req,
  output logic         pwr_sleep_ack,
  input  logic         pwr_iso_en,
  output logic         pwr_iso_ack,
  output logic         irq,
  input  logic         scan_en,
  output logic [15:0]  scan_out,

  // REGISTER PORT
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,     // ignored, every write writes the whole register
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // SWITCHED DOMAIN CONTROL
  output logic         core_clk,
  output logic         core_rst,
  output logic         run_permit,
  output logic         sleep_req,

  // MICROCODE FETCH
  input  logic [9:0]   uc_addr,
  input  logic         uc_en,
  output logic [63:0]  uc_rdata,

  // CORE OUTPUTS BEFORE THE CLAMPS
  input  logic         core_s_axis_tready,
  input  logic [127:0] core_coef_tdata,
  input  logic         core_coef_tlast,
  input  logic         core_coef_tvalid,
  input  logic [95:0]  core_rec_tdata,
  input  logic         core_rec_tlast,
  input  logic         core_rec_tvalid,
  input  logic         core_idle,
  input  logic         seq_running,
  input  logic         seq_stopped,
  input  logic         ev_unsupported,
  input  logic         ev_syntax_error,
  input  logic         ev_overrun,
  input  logic [15:0]  mb_count,
  input  logic [15:0]  unit_count,

  // CLAMPED OUTPUTS
  output logic         s_axis_tready,
  output logic [127:0] m_axis_coef_tdata,
  output logic         m_axis_coef_tlast,
  output logic         m_axis_coef_tvalid,
  output logic [95:0]  m_axis_rec_tdata,
  output logic         m_axis_rec_tlast,
  output logic         m_axis_rec_tvalid
);

  // Every output of the core is clamped, in this order of bits.
  localparam int CLAMP_WIDTH = 1 + 128 + 1 + 1 + 96 + 1 + 1 + 10 + 1 + 1 + 1 + 3 + 16 + 16;

  logic                   aon_rst;
  logic                   clk_domain_reset;
  logic                   clamp_enable;
  logic                   isolated;
  logic                   switched_reset;
  logic                   fw_valid;
  logic                   core_idle_clamped;
  logic [CLAMP_WIDTH-1:0] core_outputs;
  logic [CLAMP_WIDTH-1:0] clamped_outputs;
  logic [9:0]             fetch_addr;
  logic                   fetch_en;
  logic                   running_clamped;
  logic                   stopped_clamped;
  logic [2:0]             events_clamped;
  logic [2:0]             events_delayed;
  logic [2:0]             events_stretched;
  logic [15:0]            mb_count_clamped;
  logic [15:0]            unit_count_clamped;
  logic                   load_req;
  logic [9:0]             load_addr;
  logic [63:0]            load_data;
  logic                   load_allowed;
  logic                   load_ack;
  logic                   load_refused;

  // POWER HANDSHAKE AND RESETS
  vld_power u_power (
    .clk              (clk),
    .rst_n            (rst_n),
    .pwr_sw_rst_n     (pwr_sw_rst_n),
    .pwr_sleep_req    (pwr_sleep_req),
    .pwr_iso_en       (pwr_iso_en),
    .scan_en          (scan_en),
    .fw_valid         (fw_valid),
    .core_idle        (core_idle_clamped),
    .pwr_sleep_ack    (pwr_sleep_ack),
    .pwr_iso_ack      (pwr_iso_ack),
    .aon_rst          (aon_rst),
    .clk_domain_reset (clk_domain_reset),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .run_permit       (run_permit),
    .sleep_req        (sleep_req),
    .clamp_enable     (clamp_enable),
    .isolated         (isolated),
    .switched_reset   (switched_reset)
  );

  // AND CLAMPS
  assign core_outputs = {
    core_s_axis_tready,
    core_coef_tdata,
    core_coef_tlast,
    core_coef_tvalid,
    core_rec_tdata,
    core_rec_tlast,
    core_rec_tvalid,
    uc_addr,
    uc_en,
    seq_running,
    seq_stopped,
    ev_overrun,
    ev_syntax_error,
    ev_unsupported,
    mb_count,
    unit_count
  };

  for (genvar i = 0; i < CLAMP_WIDTH; i++) begin : g_clamp
    vld_clamp_and u_clamp (
      .data     (core_outputs[i]),
      .enable_n (~clamp_enable),
      .clamped  (clamped_outputs[i])
    );
  end

  assign {
    s_axis_tready,
    m_axis_coef_tdata,
    m_axis_coef_tlast,
    m_axis_coef_tvalid,
    m_axis_rec_tdata,
    m_axis_rec_tlast,
    m_axis_rec_tvalid,
    fetch_addr,
    fetch_en,
    running_clamped,
    stopped_clamped,
    events_clamped,
    mb_count_clamped,
    unit_count_clamped
  } = clamped_outputs;

  // SCAN OUTPUT CLAMPS
  // Chains 2 to 15 run through the switched domain. The layout stitches each one's last flop to the tied
  // data pin of its clamp, so a powered-down chain never drives its port.
  assign scan_out[1:0] = '0;

  for (genvar i = 2; i < 16; i++) begin : g_scan_clamp
    vld_clamp_and u_clamp (
      .data     (1'b0),
      .enable_n (~clamp_enable),
      .clamped  (scan_out[i])
    );
  end

  // OR CLAMP
  // core_idle reads 1 while isolated, so that pwr_sleep_ack holds through the power-down.
  vld_clamp_or u_clamp_idle (
    .data    (core_idle),
    .enable  (clamp_enable),
    .clamped (core_idle_clamped)
  );

  // EVENT STRETCH
  // Events are one clk cycle long. Two cycles are always seen by an axil_clk edge.
  always_ff @(posedge clk) begin
    if (aon_rst) begin
      events_delayed <= '0;
    end else begin
      events_delayed <= events_clamped;
    end
  end

  assign events_stretched = events_clamped | events_delayed;

  // MICROCODE
  // Writes are allowed while the sequencer cannot fetch: stopped, in reset or isolated.
  assign load_allowed = stopped_clamped | switched_reset | isolated;

  vld_ucode u_ucode (
    .clk          (clk),
    .rst          (aon_rst),
    .fetch_addr   (fetch_addr),
    .fetch_en     (fetch_en),
    .fetch_data   (uc_rdata),
    .load_req     (load_req),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .load_allowed (load_allowed),
    .load_ack     (load_ack),
    .load_refused (load_refused)
  );

  // REGISTER FILE
  vld_regfile #(
    .COEF_LANES (COEF_LANES)
  ) u_regfile (
    .axil_clk         (axil_clk),
    .s_axil_aresetn   (s_axil_aresetn),
    .clk_domain_reset (clk_domain_reset),
    .rst_n            (rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .seq_running      (running_clamped),
    .seq_stopped      (stopped_clamped),
    .sleep_ack        (pwr_sleep_ack),
    .isolated         (isolated),
    .core_reset       (switched_reset),
    .events_in        (events_stretched),
    .mb_count         (mb_count_clamped),
    .unit_count       (unit_count_clamped),
    .fw_valid         (fw_valid),
    .load_req         (load_req),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .load_ack         (load_ack),
    .load_refused     (load_refused)
  );

endmodule
