`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 96;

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

  // SHIFT CLOCKS
  // Both clocks run at the shift rate and in phase, as in the shift mode's constraints.
  initial begin
    clk = 0;
    forever begin
      #5;
      clk = 1;
      #5;
      clk = 0;
    end
  end

  assign axil_clk = clk;

  // PATTERNS
  // One 16-bit LFSR a chain, each from its own seed.
  int max_length;
  int shift_cycles;
  bit pattern [CHAINS][];
  logic [15:0] lfsr [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    rst_n = 1;
    s_axil_aresetn = 1;
    pwr_sw_rst_n = 1;
    pwr_sleep_req = 0;
    // isolation requested, so that only scan_en holds the clamps off
    pwr_iso_en = 1;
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
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 1;
    scan_in = 0;

    max_length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > max_length) max_length = CHAIN_LENGTH[c];
      lfsr[c] = 16'hACE1 ^ (16'(c) * 16'h1F3B);
      errors[c] = 0;
      compared[c] = 0;
    end
    shift_cycles = max_length + PATTERN_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[shift_cycles];
      for (int k = 0; k < shift_cycles; k++) begin
        pattern[c][k] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
    end

    // SHIFT
    // The bit given at edge k leaves the chain of length L after edge k + L - 1.
    @(negedge clk);
    for (int k = 0; k < shift_cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k - CHAIN_LENGTH[c] + 1 >= 0) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][k - CHAIN_LENGTH[c] + 1] ^ CHAIN_INVERTS[c])) begin
            errors[c]++;
            if (errors[c] <= 3) begin
              $display("scan_shift: chain %0d after edge %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       pattern[c][k - CHAIN_LENGTH[c] + 1] ^ CHAIN_INVERTS[c]);
            end
          end
        end
      end
    end

    // VERDICT
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", c, CHAIN_LENGTH[c], compared[c],
                 errors[c]);
        if (errors[c] != 0 || compared[c] < PATTERN_BITS) failed++;
      end
      if (failed == 0) begin
        $display("SCAN_SHIFT PASS");
      end else begin
        $display("SCAN_SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $error("scan shift failed");
      end
    end
    $finish;
  end

endmodule
