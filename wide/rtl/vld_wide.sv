// Bitstream parser and variable-length decoder of one video stream, with 1,024 words of microcode.
module vld_wide #(
  parameter int COEF_LANES = 8
) (
  // CLOCKS AND RESETS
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

  // STREAM INPUT
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // COEFFICIENT OUTPUT
  output logic [127:0] m_axis_coef_tdata,
  output logic         m_axis_coef_tlast,
  output logic         m_axis_coef_tvalid,
  input  logic         m_axis_coef_tready,

  // RECORD OUTPUT
  output logic [95:0]  m_axis_rec_tdata,
  output logic         m_axis_rec_tlast,
  output logic         m_axis_rec_tvalid,
  input  logic         m_axis_rec_tready,

  // REGISTER PORT
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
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

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SWITCHED DOMAIN CONTROL
  logic         core_clk;
  logic         core_rst;
  logic         run_permit;
  logic         sleep_req;

  // MICROCODE FETCH
  logic [9:0]   uc_addr;
  logic         uc_en;
  logic [63:0]  uc_rdata;

  // UNCLAMPED CORE OUTPUTS
  logic         core_s_axis_tready;
  logic [127:0] core_coef_tdata;
  logic         core_coef_tlast;
  logic         core_coef_tvalid;
  logic [95:0]  core_rec_tdata;
  logic         core_rec_tlast;
  logic         core_rec_tvalid;
  logic         core_idle;
  logic         seq_running;
  logic         seq_stopped;
  logic         ev_unsupported;
  logic         ev_syntax_error;
  logic         ev_overrun;
  logic [15:0]  mb_count;
  logic [15:0]  unit_count;

  // ALWAYS-ON PART
  vld_aon #(
    .COEF_LANES (COEF_LANES)
  ) u_aon (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .s_axil_aresetn     (s_axil_aresetn),
    .pwr_sw_rst_n       (pwr_sw_rst_n),
    .pwr_sleep_req      (pwr_sleep_req),
    .pwr_sleep_ack      (pwr_sleep_ack),
    .pwr_iso_en         (pwr_iso_en),
    .pwr_iso_ack        (pwr_iso_ack),
    .irq                (irq),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .run_permit         (run_permit),
    .sleep_req          (sleep_req),
    .uc_addr            (uc_addr),
    .uc_en              (uc_en),
    .uc_rdata           (uc_rdata),
    .core_s_axis_tready (core_s_axis_tready),
    .core_coef_tdata    (core_coef_tdata),
    .core_coef_tlast    (core_coef_tlast),
    .core_coef_tvalid   (core_coef_tvalid),
    .core_rec_tdata     (core_rec_tdata),
    .core_rec_tlast     (core_rec_tlast),
    .core_rec_tvalid    (core_rec_tvalid),
    .core_idle          (core_idle),
    .seq_running        (seq_running),
    .seq_stopped        (seq_stopped),
    .ev_unsupported     (ev_unsupported),
    .ev_syntax_error    (ev_syntax_error),
    .ev_overrun         (ev_overrun),
    .mb_count           (mb_count),
    .unit_count         (unit_count),
    .s_axis_tready      (s_axis_tready),
    .m_axis_coef_tdata  (m_axis_coef_tdata),
    .m_axis_coef_tlast  (m_axis_coef_tlast),
    .m_axis_coef_tvalid (m_axis_coef_tvalid),
    .m_axis_rec_tdata   (m_axis_rec_tdata),
    .m_axis_rec_tlast   (m_axis_rec_tlast),
    .m_axis_rec_tvalid  (m_axis_rec_tvalid),
    .scan_out           (scan_out)
  );

  // SWITCHED DOMAIN
  vld_core #(
    .COEF_LANES (COEF_LANES)
  ) u_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .run_permit      (run_permit),
    .uc_addr         (uc_addr),
    .uc_en           (uc_en),
    .uc_rdata        (uc_rdata),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (core_s_axis_tready),
    .coef_tdata      (core_coef_tdata),
    .coef_tlast      (core_coef_tlast),
    .coef_tvalid     (core_coef_tvalid),
    .coef_tready     (m_axis_coef_tready),
    .rec_tdata       (core_rec_tdata),
    .rec_tlast       (core_rec_tlast),
    .rec_tvalid      (core_rec_tvalid),
    .rec_tready      (m_axis_rec_tready),
    .sleep_req       (sleep_req),
    .core_idle       (core_idle),
    .seq_running     (seq_running),
    .seq_stopped     (seq_stopped),
    .ev_unsupported  (ev_unsupported),
    .ev_syntax_error (ev_syntax_error),
    .ev_overrun      (ev_overrun),
    .mb_count        (mb_count),
    .unit_count      (unit_count)
  );

endmodule
