`timescale 1ns/1ps

module sleep_tb;

  // SIZES AND ADDRESSES
  localparam int STREAM_MAX = 1024;
  localparam int COEF_MAX = 4096;
  localparam int REC_MAX = 1024;
  localparam int FW_WORDS = 512;
  localparam int DECODE_TIMEOUT = 5000;   // clk cycles, five times a slice
  localparam int AXIL_TIMEOUT = 2000;     // axil_clk cycles

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_UC_ADDR = 12'h010;
  localparam logic [11:0] ADDR_UC_DATA_LO = 12'h014;
  localparam logic [11:0] ADDR_UC_DATA_HI = 12'h018;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h564C4402;
  localparam logic [31:0] CTRL_FW_VALID = 32'h1;
  localparam logic [31:0] STATUS_STOPPED = 32'h02;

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

  vld dut (.*);

  // SWITCHED DOMAIN OF THE NETLIST
  `include "sleep.svh"

  // RUN STATE
  int cycle;
  int errors;
  bit finished;

  task automatic error(input string text);
    errors++;
    if (errors <= 40) $display("sleep_sim: %s (cycle %0d)", text, cycle);
  endtask

  // Stops the run at a step that cannot go on.
  task automatic stop(input string text);
    errors++;
    $display("sleep_sim: stopped: %s (cycle %0d)", text, cycle);
    verdict();
  endtask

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

  always @(posedge clk) cycle <= cycle + 1;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // CASE DATA
  logic [147:0] stream_mem [STREAM_MAX];  // {3'b0, tlast, tkeep, tdata}
  logic [131:0] coef_mem [COEF_MAX];      // {3'b0, tlast, tdata}
  logic [99:0] rec_mem [REC_MAX];         // {3'b0, tlast, tdata}
  logic [63:0] fw_mem [FW_WORDS];
  int stream_count;
  int coef_count;
  int rec_count;
  string case_dir;
  string image;

  function automatic int filled(input int size, input int which);
    int count;
    count = 0;
    case (which)
      0: while (count < size && !$isunknown(stream_mem[count])) count++;
      1: while (count < size && !$isunknown(coef_mem[count])) count++;
      default: while (count < size && !$isunknown(rec_mem[count])) count++;
    endcase
    return count;
  endfunction

  task automatic load_case();
    foreach (stream_mem[i]) stream_mem[i] = 'x;
    foreach (coef_mem[i]) coef_mem[i] = 'x;
    foreach (rec_mem[i]) rec_mem[i] = 'x;
    foreach (fw_mem[i]) fw_mem[i] = 'x;
    $readmemh({case_dir, "/stream.hex"}, stream_mem);
    $readmemh({case_dir, "/coef.hex"}, coef_mem);
    $readmemh({case_dir, "/rec.hex"}, rec_mem);
    $readmemh(image, fw_mem);
    stream_count = filled(STREAM_MAX, 0);
    coef_count = filled(COEF_MAX, 1);
    rec_count = filled(REC_MAX, 2);
    if (stream_count == 0 || rec_count == 0) stop({"no stream or records in ", case_dir});
    if ($isunknown(fw_mem[FW_WORDS - 1])) stop({image, " holds fewer than 512 words"});
    $display("sleep_sim: case %s, %0d beats in, %0d coefficient beats and %0d records out", case_dir, stream_count,
             coef_count, rec_count);
  endtask

  // STREAM SOURCE
  bit source_on;
  int source_next;
  int source_accepted;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) source_accepted++;
    if (!source_on) begin
      s_axis_tvalid <= 0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (source_next < stream_count) begin
        s_axis_tdata <= stream_mem[source_next][127:0];
        s_axis_tkeep <= stream_mem[source_next][143:128];
        s_axis_tlast <= stream_mem[source_next][144];
        s_axis_tvalid <= 1;
        source_next++;
      end else begin
        s_axis_tvalid <= 0;
      end
    end
  end

  task automatic source_restart();
    source_on = 1;
    source_next = 0;
    source_accepted = 0;
  endtask

  // OUTPUT CHECKERS
  bit check_on;
  int coef_got;
  int rec_got;

  always @(posedge clk) begin
    if (m_axis_coef_tvalid === 1'b1 && m_axis_coef_tready) begin
      if (!check_on || coef_got >= coef_count) begin
        error($sformatf("coefficient beat %0d not expected", coef_got));
      end else if ({m_axis_coef_tlast, m_axis_coef_tdata} !== coef_mem[coef_got][128:0]) begin
        error($sformatf("coefficient beat %0d: expected %h, got %h", coef_got, coef_mem[coef_got][128:0],
                        {m_axis_coef_tlast, m_axis_coef_tdata}));
      end
      coef_got++;
    end
    if (m_axis_rec_tvalid === 1'b1 && m_axis_rec_tready) begin
      if (!check_on || rec_got >= rec_count) begin
        error($sformatf("record %0d not expected", rec_got));
      end else if ({m_axis_rec_tlast, m_axis_rec_tdata} !== rec_mem[rec_got][96:0]) begin
        error($sformatf("record %0d: expected %h, got %h", rec_got, rec_mem[rec_got][96:0],
                        {m_axis_rec_tlast, m_axis_rec_tdata}));
      end
      rec_got++;
    end
  end

  task automatic wait_outputs(input string what);
    int start;
    start = cycle;
    while (coef_got < coef_count || rec_got < rec_count) begin
      @(negedge clk);
      if (cycle - start > DECODE_TIMEOUT) begin
        stop($sformatf("%s: %0d of %0d coefficient beats and %0d of %0d records after %0d cycles", what, coef_got,
                       coef_count, rec_got, rec_count, DECODE_TIMEOUT));
      end
    end
    cycles(200);
    if (source_accepted != stream_count) error($sformatf("%s: %0d of %0d beats accepted", what, source_accepted,
                                                        stream_count));
    $display("sleep_sim: %s: %0d coefficient beats and %0d records as expected by cycle %0d", what, coef_got,
             rec_got, cycle);
  endtask

  // KNOWN-VALUE MONITOR
  // Control outputs are watched from the end of the first reset on, and every output and every always-on
  // flop from the supply's removal to the end of the wake.
  bit control_watch;
  bit sleep_watch;
  int sleep_cycles;
  int unknown_outputs;
  int unknown_state;
  bit state_reported [AON_STATE_BITS];
  string output_reported [string];

  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_outputs++;
      if (!output_reported.exists(name)) begin
        output_reported[name] = name;
        error($sformatf("output %s unknown (%s)", name, sleep_watch ? "asleep" : "awake"));
      end
    end
  endtask

  always @(negedge clk) begin
    if (control_watch || sleep_watch) begin
      expect_known("pwr_sleep_ack", pwr_sleep_ack);
      expect_known("pwr_iso_ack", pwr_iso_ack);
      expect_known("irq", irq);
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_coef_tvalid", m_axis_coef_tvalid);
      expect_known("m_axis_rec_tvalid", m_axis_rec_tvalid);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
    end
    if (sleep_watch) begin
      sleep_cycles++;
      expect_known("m_axis_coef_tdata", m_axis_coef_tdata);
      expect_known("m_axis_coef_tlast", m_axis_coef_tlast);
      expect_known("m_axis_rec_tdata", m_axis_rec_tdata);
      expect_known("m_axis_rec_tlast", m_axis_rec_tlast);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_rdata", s_axil_rdata);
      expect_known("s_axil_rresp", s_axil_rresp);
      for (int i = 0; i < 16; i++) expect_known($sformatf("scan_out[%0d]", i), scan_out[i]);
      if ($isunknown(aon_state)) begin
        for (int i = 0; i < AON_STATE_BITS; i++) begin
          if ($isunknown(aon_state[i])) begin
            unknown_state++;
            if (!state_reported[i]) begin
              state_reported[i] = 1;
              error($sformatf("always-on flop %s unknown", aon_state_name(i)));
            end
          end
        end
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0) error("stream beat offered and not refused while asleep");
      if (m_axis_coef_tvalid !== 1'b0 || m_axis_rec_tvalid !== 1'b0) error("output valid while asleep");
    end
  end

  // AXI4-LITE MASTER
  // While asleep an unanswered access is an error and the run goes on to the wake.
  bit axil_soft;
  bit axil_lost;

  task automatic axil_timeout(input string text);
    if (!axil_soft) stop(text);
    errors++;
    axil_lost = 1;
    $display("sleep_sim: %s (cycle %0d)", text, cycle);
  endtask

  // Inputs change at the clk falling edge after an axil_clk rising edge, outputs are read at the clk falling
  // edge before one.
  task automatic axil_sample_point();
    do @(negedge clk); while (axil_clk);
  endtask

  task automatic axil_drive_point();
    do @(negedge clk); while (!axil_clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_pending;
    bit data_pending;
    int waited;
    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    address_pending = 1;
    data_pending = 1;
    waited = 0;
    forever begin
      axil_sample_point();
      if (address_pending && s_axil_awready === 1'b1) address_pending = 0;
      if (data_pending && s_axil_wready === 1'b1) data_pending = 0;
      if (s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== 2'b00) stop($sformatf("write of %h to %h: response %b", data, address, s_axil_bresp));
        break;
      end
      axil_drive_point();
      if (!address_pending) s_axil_awvalid = 0;
      if (!data_pending) s_axil_wvalid = 0;
      if (++waited > AXIL_TIMEOUT) begin
        axil_timeout($sformatf("write to %h not answered", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    axil_drive_point();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    axil_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    forever begin
      axil_sample_point();
      if (s_axil_arready === 1'b1) begin
        axil_drive_point();
        s_axil_arvalid = 0;
        break;
      end
      if (++waited > AXIL_TIMEOUT) begin
        axil_timeout($sformatf("read of %h not taken", address));
        s_axil_arvalid = 0;
        data = 'x;
        return;
      end
    end
    waited = 0;
    forever begin
      if (s_axil_rvalid === 1'b1) break;
      axil_sample_point();
      if (s_axil_rvalid === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) begin
        axil_timeout($sformatf("read of %h not answered", address));
        data = 'x;
        return;
      end
    end
    data = s_axil_rdata;
  endtask

  // FIRMWARE LOAD
  // As the interface specification gives it: FW_VALID clear, STATUS.STOPPED, UC_ADDR, then each word.
  task automatic load_firmware();
    logic [31:0] status;
    int start;
    axil_write(ADDR_CTRL, 0);
    start = cycle;
    forever begin
      axil_read(ADDR_STATUS, status);
      if (status[1] === 1'b1) break;
      if (cycle - start > DECODE_TIMEOUT) stop($sformatf("firmware load: STATUS reads %h", status));
    end
    axil_write(ADDR_UC_ADDR, 0);
    for (int i = 0; i < FW_WORDS; i++) begin
      axil_write(ADDR_UC_DATA_LO, fw_mem[i][31:0]);
      axil_write(ADDR_UC_DATA_HI, fw_mem[i][63:32]);
    end
    axil_write(ADDR_CTRL, CTRL_FW_VALID);
    $display("sleep_sim: firmware %s loaded by cycle %0d", image, cycle);
  endtask

  // REGISTER ACCESS ASLEEP
  // The register file stays on its own clock and supply, so software can read and write it while the
  // switched domain is off.
  task automatic access_asleep(input string when);
    logic [31:0] data;
    axil_soft = 1;
    axil_lost = 0;
    axil_read(ADDR_ID, data);
    if (!axil_lost && data !== ID_VALUE) error($sformatf("%s: ID reads %h", when, data));
    if (!axil_lost) axil_read(ADDR_STATUS, data);
    if (!axil_lost && ($isunknown(data) || data[2] !== 1'b1 || data[3] !== 1'b1)) begin
      error($sformatf("%s: STATUS reads %h, SLEEP_ACK and ISOLATED expected", when, data));
    end
    if (!axil_lost) axil_read(ADDR_MB_COUNT, data);
    if (!axil_lost && $isunknown(data)) error($sformatf("%s: MB_COUNT reads %h", when, data));
    if (!axil_lost) axil_write(ADDR_UC_ADDR, 32'h0AB);
    if (!axil_lost) axil_read(ADDR_UC_ADDR, data);
    if (!axil_lost && data !== 32'h0AB) error($sformatf("%s: UC_ADDR reads %h after a write of 0ab", when, data));
    axil_soft = 0;
    if (!axil_lost) $display("sleep_sim: %s: registers read and written by cycle %0d", when, cycle);
  endtask

  // VERDICT
  task automatic verdict();
    if (finished) return;
    finished = 1;
    $display("sleep_sim: %0d cycles asleep watched, %0d unknown output samples, %0d unknown always-on flop samples",
             sleep_cycles, unknown_outputs, unknown_state);
    begin
      string names;
      int flops;
      names = "";
      foreach (output_reported[name]) names = {names, " ", name};
      flops = 0;
      foreach (state_reported[i]) flops += state_reported[i];
      if (names != "") $display("sleep_sim: outputs unknown at some time:%s", names);
      if (flops != 0) $display("sleep_sim: %0d of %0d always-on flops unknown at some time", flops, AON_STATE_BITS);
    end
    if (errors == 0) begin
      $display("SLEEP_SIM PASS");
    end else begin
      $display("SLEEP_SIM FAIL: %0d errors", errors);
      $error("sleep simulation failed");
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int start;
    errors = 0;
    finished = 0;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/short";
    if (!$value$plusargs("image=%s", image)) image = "fw/h264.hex";
    load_case();

    // reset
    rst_n = 0;
    s_axil_aresetn = 0;
    pwr_sw_rst_n = 0;
    pwr_sleep_req = 0;
    pwr_iso_en = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_axis_coef_tready = 1;
    m_axis_rec_tready = 1;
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
    cycles(16);
    axil_sample_point();
    rst_n = 1;
    s_axil_aresetn = 1;
    pwr_sw_rst_n = 1;
    cycles(8);
    control_watch = 1;

    // a short slice
    load_firmware();
    check_on = 1;
    source_restart();
    wait_outputs("slice before sleep");

    // sleep request, isolation, switched reset
    pwr_sleep_req = 1;
    start = cycle;
    while (pwr_sleep_ack !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 2000) stop("pwr_sleep_ack never rose");
    end
    pwr_iso_en = 1;
    start = cycle;
    @(negedge clk);
    while (pwr_iso_ack !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 3) stop("pwr_iso_ack not up within three cycles");
    end
    pwr_sw_rst_n = 0;

    // VDD_SW off: data nets first, so that clock edges into X clear every switched flop
    force_switched_data();
    #0.05;
    force_switched_clocks();
    clear_switched_macros();
    sleep_watch = 1;
    $display("sleep_sim: switched domain forced unknown at cycle %0d", cycle);

    // the short case waits at the port while asleep
    check_on = 0;
    coef_got = 0;
    rec_got = 0;
    source_restart();
    cycles(30);
    access_asleep("asleep");

    // rst_n while asleep
    rst_n = 0;
    cycles(6);
    rst_n = 1;
    cycles(30);
    access_asleep("asleep after rst_n");
    if (pwr_iso_ack !== 1'b1 || pwr_sleep_ack !== 1'b1) error("pwr_iso_ack or pwr_sleep_ack fell while asleep");
    if (source_accepted != 0) error("stream beat accepted while asleep");

    // wake: supply good, switched reset 10 cycles, released, isolation off 6 cycles later
    pwr_sleep_req = 0;
    release_switched();
    #0.01;
    begin
      int unknown;
      unknown = 0;
      for (int i = 0; i < SWITCHED_STATE_BITS; i++) unknown += $isunknown(switched_state[i]);
      $display("sleep_sim: supply back: %0d of %0d switched flops unknown, %0d words known in %0d switched macros",
               unknown, SWITCHED_STATE_BITS, switched_macro_words_known(), SWITCHED_MACROS);
      // The power-down model must have taken effect, or the wake proves nothing.
      if (unknown < SWITCHED_STATE_BITS * 9 / 10 || switched_macro_words_known() != 0) begin
        error("the switched domain did not lose its state in the sleep");
      end
    end
    cycles(10);
    pwr_sw_rst_n = 1;
    cycles(6);
    if (source_accepted != 0) error("stream beat accepted before isolation was released");
    pwr_iso_en = 0;
    start = cycle;
    @(negedge clk);
    while (pwr_iso_ack !== 1'b0) begin
      @(negedge clk);
      if (cycle - start > 3) stop("pwr_iso_ack not down within three cycles");
    end
    sleep_watch = 0;
    $display("sleep_sim: awake at cycle %0d", cycle);

    // the short case again, with the firmware kept
    check_on = 1;
    wait_outputs("slice after wake");
    verdict();
  end

  // WATCHDOG
  initial begin
    #(200_000);
    stop("watchdog: no verdict after 200 us");
  end

endmodule
