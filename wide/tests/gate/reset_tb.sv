`timescale 1ns/1ps

module reset_tb;

  // DUT PORTS
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic s_axil_aresetn;
  logic pwr_sw_rst_n;
  logic pwr_sleep_req;
  logic pwr_sleep_ack;
  logic pwr_iso_en;
  logic pwr_iso_ack;
  logic irq;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_coef_tdata;
  logic m_axis_coef_tlast;
  logic m_axis_coef_tvalid;
  logic m_axis_coef_tready;
  logic [95:0] m_axis_rec_tdata;
  logic m_axis_rec_tlast;
  logic m_axis_rec_tvalid;
  logic m_axis_rec_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vld_wide dut (.*);

  // CONTROL OUTPUTS
  // Data outputs count only under their valid: both streams' tdata and tlast under tvalid, s_axil_rdata under
  // rvalid, and scan_out under scan_en, which holds it off the chains in functional mode. bresp and rresp are
  // held to the stricter rule although their valids qualify them.
  localparam int CONTROL_COUNT = 13;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "pwr_sleep_ack", "pwr_iso_ack", "irq", "s_axis_tready", "m_axis_coef_tvalid", "m_axis_rec_tvalid",
    "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rresp",
    "s_axil_rvalid"
  };

  function automatic logic [1:0] control_value(input int index);
    case (index)
      0: return {1'b0, pwr_sleep_ack};
      1: return {1'b0, pwr_iso_ack};
      2: return {1'b0, irq};
      3: return {1'b0, s_axis_tready};
      4: return {1'b0, m_axis_coef_tvalid};
      5: return {1'b0, m_axis_rec_tvalid};
      6: return {1'b0, s_axil_awready};
      7: return {1'b0, s_axil_wready};
      8: return s_axil_bresp;
      9: return {1'b0, s_axil_bvalid};
      10: return {1'b0, s_axil_arready};
      11: return s_axil_rresp;
      default: return {1'b0, s_axil_rvalid};
    endcase
  endfunction

  // CLOCKS
  // axil_clk rises with every other clk rising edge.
  initial begin
    clk = 0;
    axil_clk = 0;
    forever begin
      #0.5;
      clk = 1;
      axil_clk = ~axil_clk;
      #0.5;
      clk = 0;
    end
  end

  // RESET SEQUENCE
  // Outputs are read at falling edges, from the eighth cycle of a reset, when the pipelined reset copies have
  // acted, to 64 cycles after its release. All resets start together from an unknown state.
  int unknown_count;
  int checked;

  task automatic report_unknown(input string name, input string phase, input int cycle);
    unknown_count++;
    if (unknown_count <= 20) $display("reset4: %s unknown in %s, cycle %0d", name, phase, cycle);
  endtask

  task automatic check_outputs(input string phase, input int cycle);
    logic [1:0] value;
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      value = control_value(i);
      checked++;
      if ($isunknown(value)) report_unknown($sformatf("%s (%b)", CONTROL_NAMES[i], value), phase, cycle);
    end
    if (m_axis_coef_tvalid === 1'b1 && $isunknown({m_axis_coef_tlast, m_axis_coef_tdata})) begin
      report_unknown("m_axis_coef_tdata under tvalid", phase, cycle);
    end
    if (m_axis_rec_tvalid === 1'b1 && $isunknown({m_axis_rec_tlast, m_axis_rec_tdata})) begin
      report_unknown("m_axis_rec_tdata under tvalid", phase, cycle);
    end
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) report_unknown("s_axil_rdata under rvalid", phase, cycle);
  endtask

  // Holds one reset low for 16 cycles, checking from the eighth, then 64 cycles after its release.
  task automatic pulse_reset(input int which, input string name);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge clk);
      case (which)
        0: rst_n = 0;
        1: s_axil_aresetn = 0;
        default: pwr_sw_rst_n = 0;
      endcase
      if (cycle >= 8) check_outputs({name, " alone"}, cycle);
    end
    rst_n = 1;
    s_axil_aresetn = 1;
    pwr_sw_rst_n = 1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      check_outputs({"idle after ", name, " alone"}, cycle);
    end
  endtask

  initial begin
    rst_n = 0;
    s_axil_aresetn = 0;
    pwr_sw_rst_n = 0;
    pwr_sleep_req = 0;
    pwr_iso_en = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_axis_coef_tready = 0;
    m_axis_rec_tready = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    scan_en = 0;
    scan_in = 0;
    unknown_count = 0;
    checked = 0;

    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge clk);
      if (cycle >= 8) check_outputs("reset", cycle);
    end
    rst_n = 1;
    s_axil_aresetn = 1;
    pwr_sw_rst_n = 1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      check_outputs("idle after reset", cycle);
    end

    // each reset alone, once the block is known
    pulse_reset(0, "rst_n");
    pulse_reset(1, "s_axil_aresetn");
    pulse_reset(2, "pwr_sw_rst_n");

    if (unknown_count == 0) begin
      $display("reset4: %0d control output samples known", checked);
      $display("RESET4 PASS");
    end else begin
      $display("RESET4 FAIL: %0d of %0d control output samples unknown", unknown_count, checked);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
