`timescale 1ns/1ps

`ifndef VLD_CASES
`define VLD_CASES "tests/cases/"
`endif

module vld_tb;

  // SIZES AND ADDRESSES
  localparam int STREAM_MAX = 16384;
  localparam int COEF_MAX = 65536;
  localparam int REC_MAX = 16384;
  localparam int FW_WORDS = 512;
  localparam int AXIL_TIMEOUT = 4000;  // axil_clk cycles

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_UC_ADDR = 12'h010;
  localparam logic [11:0] ADDR_UC_DATA_LO = 12'h014;
  localparam logic [11:0] ADDR_UC_DATA_HI = 12'h018;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_UNIT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_CONFIG = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h564C4402;
  localparam logic [31:0] CTRL_FW_VALID = 32'h1;
  localparam logic [31:0] CTRL_IRQ_ENABLE = 32'h2;
  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_STOPPED = 32'h02;
  localparam logic [31:0] STATUS_SLEEP_ACK = 32'h04;
  localparam logic [31:0] STATUS_ISOLATED = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
  localparam logic [31:0] EVENT_UNSUPPORTED = 32'h1;
  localparam logic [31:0] EVENT_SYNTAX_ERROR = 32'h2;
  localparam logic [31:0] EVENT_OVERRUN = 32'h4;
  localparam logic [31:0] EVENT_UCODE_REFUSED = 32'h8;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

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

  vld dut (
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
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .m_axis_coef_tdata  (m_axis_coef_tdata),
    .m_axis_coef_tlast  (m_axis_coef_tlast),
    .m_axis_coef_tvalid (m_axis_coef_tvalid),
    .m_axis_coef_tready (m_axis_coef_tready),
    .m_axis_rec_tdata   (m_axis_rec_tdata),
    .m_axis_rec_tlast   (m_axis_rec_tlast),
    .m_axis_rec_tvalid  (m_axis_rec_tvalid),
    .m_axis_rec_tready  (m_axis_rec_tready),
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
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // RUN STATE
  string test_name;
  string cases_dir;
  real period_ns;
  int seed;
  int cycle;
  int watchdog_cycles;
  bit failed;
  bit monitor_on;
  bit verbose;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    end
    $finish;
  endtask

  // CLOCKS
  // axil_clk toggles on every clk rising edge, so it rises with every other one.
  initial begin
    clk = 0;
    axil_clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    end
  end

  // CASE DATA
  logic [147:0] stream_mem [0:STREAM_MAX-1];  // {3'b0, tlast, tkeep, tdata}, bit 147 marks unused
  logic [131:0] coef_mem [0:COEF_MAX-1];      // {3'b0, tlast, tdata}, bit 131 marks unused
  logic [99:0] rec_mem [0:REC_MAX-1];         // {3'b0, tlast, tdata}, bit 99 marks unused
  logic [64:0] fw_mem [0:FW_WORDS-1];         // bit 64 marks unused
  int stream_count;
  int coef_count;
  int rec_count;
  string case_name;
  bit case_mpeg2;
  bit raw_case;
  int expect_units;
  int expect_mbs;
  bit expect_unsupported;
  bit expect_syntax_error;

  // RECORDS BY RULE
  // A case may leave a run of skipped macroblocks out of rec.hex. Its records belong after record rule_at,
  // a header record and a vector record a macroblock, from the templates of its info.txt with each header
  // placed at its own address.
  bit rule_on;
  int rule_at;
  int rule_first_mb;
  int rule_mbs;
  int rule_width;
  logic [96:0] rule_header;
  logic [96:0] rule_vector;

  function automatic int records_due();
    return rec_count + (rule_on ? 2 * rule_mbs : 0);
  endfunction

  function automatic logic [96:0] expected_record(input int index);
    logic [96:0] word;
    int address;
    if (!rule_on || index < rule_at) return rec_mem[index][96:0];
    if (index >= rule_at + 2 * rule_mbs) return rec_mem[index - 2 * rule_mbs][96:0];
    if ((index - rule_at) % 2 == 1) return rule_vector;
    address = rule_first_mb + (index - rule_at) / 2;
    word = rule_header;
    word[91:83] = 9'(address % rule_width);
    word[82:74] = 9'(address / rule_width);
    return word;
  endfunction

  // info.txt text of key, or "" when absent
  function automatic string info_text(input string name, input string key);
    int handle;
    string line;
    string word;
    string value;
    string result;
    result = "";
    handle = $fopen({cases_dir, name, "/info.txt"}, "r");
    if (handle == 0) begin
      return "";
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      word = "";
      value = "";
      if ($sscanf(line, "%s %s", word, value) == 2 && word == key) begin
        result = value;
      end
    end
    $fclose(handle);
    return result;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // info.txt value of key, or -1 when absent
  function automatic int info_value(input string name, input string key);
    int handle;
    int value;
    int found;
    string line;
    string word;
    value = -1;
    handle = $fopen({cases_dir, name, "/info.txt"}, "r");
    if (handle == 0) begin
      return -1;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      word = "";
      found = 0;
      if ($sscanf(line, "%s %d", word, found) == 2 && word == key) begin
        value = found;
      end
    end
    $fclose(handle);
    return value;
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {cases_dir, name, "/"};
    case_name = name;
    source_on = 0;
    foreach (stream_mem[i]) stream_mem[i] = {1'b1, 147'b0};
    foreach (coef_mem[i]) coef_mem[i] = {1'b1, 131'b0};
    foreach (rec_mem[i]) rec_mem[i] = {1'b1, 99'b0};
    if (!file_exists({directory, "stream.hex"})) begin
      fail({"missing ", directory, "stream.hex"});
    end
    $readmemh({directory, "stream.hex"}, stream_mem);
    // the rate cases carry no expected outputs: each unit ends with its unit-end record alone
    raw_case = info_text(name, "format") == "raw";
    rule_on = info_value(name, "rule_macroblocks") > 0;
    if (rule_on) begin
      rule_at = info_value(name, "rule_at");
      rule_first_mb = info_value(name, "rule_first_mb");
      rule_mbs = info_value(name, "rule_macroblocks");
      rule_width = info_value(name, "rule_width");
      if (rule_at < 0 || rule_first_mb < 0 || rule_width <= 0 ||
          $sscanf(info_text(name, "rule_header"), "%h", rule_header) != 1 ||
          $sscanf(info_text(name, "rule_vector"), "%h", rule_vector) != 1) begin
        fail({directory, "info.txt: incomplete rule"});
      end
    end
    // a case with records by rule has no coefficient beats and may leave out coef.hex
    if (!(raw_case || rule_on) || file_exists({directory, "coef.hex"})) begin
      if (!file_exists({directory, "coef.hex"})) fail({"missing ", directory, "coef.hex"});
      $readmemh({directory, "coef.hex"}, coef_mem);
    end
    if (!raw_case || file_exists({directory, "rec.hex"})) begin
      if (!file_exists({directory, "rec.hex"})) fail({"missing ", directory, "rec.hex"});
      $readmemh({directory, "rec.hex"}, rec_mem);
    end
    stream_count = 0;
    while (stream_count < STREAM_MAX && !stream_mem[stream_count][147]) stream_count++;
    coef_count = 0;
    while (coef_count < COEF_MAX && !coef_mem[coef_count][131]) coef_count++;
    rec_count = 0;
    while (rec_count < REC_MAX && !rec_mem[rec_count][99]) rec_count++;
    if (stream_count == 0 || stream_count == STREAM_MAX) begin
      fail($sformatf("%sstream.hex holds %0d beats", directory, stream_count));
    end
    if (coef_count == COEF_MAX || rec_count == REC_MAX) begin
      fail({directory, " expected outputs exceed the bench's arrays"});
    end
    for (int i = 0; i < stream_count; i++) begin
      if (stream_mem[i][146:145] != 0) begin
        fail($sformatf("%sstream.hex line %0d is not a 37-digit beat", directory, i + 1));
      end
    end
    case_mpeg2 = stream_mem[0][23:0] == 24'h010000;
    if (raw_case && !file_exists({directory, "rec.hex"})) begin
      for (int i = 0; i < stream_count; i++) begin
        if (i == 0 || stream_mem[i - 1][144]) begin
          rec_mem[rec_count] = 0;
          rec_mem[rec_count][96] = 1;
          rec_mem[rec_count][95:92] = 4'hF;
          for (int b = 0; b < 4; b++) begin
            if (stream_mem[i][128 + b]) rec_mem[rec_count][79 - 8*b -: 8] = stream_mem[i][8*b +: 8];
          end
          rec_count++;
        end
      end
    end
    // the unit-end records carry each unit's first 32 bits, as the stream gives them
    begin
      int unit;
      logic [31:0] head;
      unit = 0;
      for (int i = 0; i < rec_count; i++) begin
        if (rec_mem[i][95:92] == 4'hF) begin
          while (unit < stream_count && unit > 0 && !stream_mem[unit - 1][144]) unit++;
          head = 0;
          for (int b = 0; b < 4; b++) begin
            if (unit < stream_count && stream_mem[unit][128 + b]) head[31 - 8*b -: 8] = stream_mem[unit][8*b +: 8];
          end
          if (rec_mem[i][79:48] != head) begin
            fail($sformatf("case %s: expected unit-end record %0d holds %h, but its unit starts with %h", name, i,
                           rec_mem[i][79:48], head));
          end
          unit++;
        end
      end
    end
    expect_units = 0;
    expect_mbs = 0;
    expect_unsupported = 0;
    expect_syntax_error = 0;
    for (int i = 0; i < rec_count; i++) begin
      if (rec_mem[i][95:92] == 4'hF) begin
        expect_units++;
        expect_mbs += int'(rec_mem[i][15:0]);
        if (rec_mem[i][47:46] == 2'd1) expect_unsupported = 1;
        if (rec_mem[i][47:46] == 2'd2) expect_syntax_error = 1;
      end
    end
  endtask

  task automatic load_image(input string path);
    int words;
    foreach (fw_mem[i]) fw_mem[i] = {1'b1, 64'b0};
    if (!file_exists(path)) begin
      fail({"missing firmware image ", path});
    end
    $readmemh(path, fw_mem);
    words = 0;
    while (words < FW_WORDS && !fw_mem[words][64]) words++;
    if (words != FW_WORDS) begin
      fail($sformatf("%s holds %0d words, not %0d", path, words, FW_WORDS));
    end
  endtask

  // the case twice in a row; the expected counts stay those of one copy
  task automatic double_case();
    if (2 * stream_count >= STREAM_MAX || 2 * coef_count >= COEF_MAX || 2 * rec_count >= REC_MAX) begin
      fail({"case ", case_name, " too long to double"});
    end
    for (int i = 0; i < stream_count; i++) stream_mem[stream_count + i] = stream_mem[i];
    for (int i = 0; i < coef_count; i++) coef_mem[coef_count + i] = coef_mem[i];
    for (int i = 0; i < rec_count; i++) rec_mem[rec_count + i] = rec_mem[i];
    stream_count = 2 * stream_count;
    coef_count = 2 * coef_count;
    rec_count = 2 * rec_count;
  endtask

  // expected records through the end of unit units
  function automatic int rec_prefix(input int units);
    int seen;
    seen = 0;
    for (int i = 0; i < rec_count; i++) begin
      if (rec_mem[i][95:92] == 4'hF) begin
        seen++;
        if (seen == units) return i + 1;
      end
    end
    return (units == 0) ? 0 : -1;
  endfunction

  // expected beats of the macroblocks among the first records; skipped ones and those with a status send none
  function automatic int coef_prefix(input int records);
    int coded;
    int seen;
    coded = 0;
    for (int i = 0; i < records; i++) begin
      if (rec_mem[i][95:92] == 4'h1 && !rec_mem[i][72] && rec_mem[i][46:45] == 0) coded++;
    end
    if (coded == 0) return 0;
    seen = 0;
    for (int i = 0; i < coef_count; i++) begin
      if (coef_mem[i][128]) begin
        seen++;
        if (seen == coded) return i + 1;
      end
    end
    return -1;
  endfunction

  // STREAM SOURCE
  bit source_on;
  int source_next;
  int source_gap_pct;
  int source_limit;       // beats from this index on wait
  int source_accepted;
  int source_units;
  int source_last_cycle;
  bit source_last_tlast;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      source_accepted++;
      source_last_cycle = cycle;
      source_last_tlast = s_axis_tlast;
      if (s_axis_tlast) source_units++;
    end
    if (!source_on) begin
      s_axis_tvalid <= 0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (source_next < source_limit && (source_next == 0 || int'($urandom_range(99)) >= source_gap_pct)) begin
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

  // the stream restarts with beat 0 valid from the next clk edge on
  task automatic source_restart(input int gap_pct);
    source_on = 1;
    source_next = 0;
    source_limit = stream_count;
    source_gap_pct = gap_pct;
    source_accepted = 0;
    source_units = 0;
    source_last_tlast = 0;
  endtask

  // OUTPUT SINKS AND CHECKERS
  int coef_ready_pct;
  int rec_ready_pct;
  bit sink_stall;
  bit check_on;
  bit reset_acted;
  int reset_low_cycles;
  int coef_got;
  int rec_got;
  int coef_nonzero_total;
  int coef_cycle [0:COEF_MAX-1];
  int rec_cycle [0:REC_MAX-1];
  int coef_nonzero [0:COEF_MAX-1];
  int coef_macroblock;
  int coef_beat_in_macroblock;
  int coef_checked;
  int rec_checked;
  logic [96:0] rec_want;

  // With rec_hold_max above 0, m_axis_rec_tready is held low for rec_hold_min to rec_hold_max cycles at a time,
  // with rec_open_min to rec_open_max cycles high in between (one to eight unless a run sets them).
  int rec_hold_min;
  int rec_hold_max;
  int rec_hold_left;
  int rec_open_min;
  int rec_open_max;
  int rec_open_left;

  always @(posedge clk) begin
    m_axis_coef_tready <= !sink_stall && (coef_ready_pct >= 100 || int'($urandom_range(99)) < coef_ready_pct);
    if (rec_hold_max > 0) begin
      if (rec_hold_left == 0 && rec_open_left == 0) begin
        rec_hold_left = int'($urandom_range(rec_hold_max, rec_hold_min));
        rec_open_left = int'($urandom_range(rec_open_max, rec_open_min));
      end
      if (rec_hold_left > 0) begin
        rec_hold_left--;
        m_axis_rec_tready <= 0;
      end else begin
        rec_open_left--;
        m_axis_rec_tready <= !sink_stall;
      end
    end else begin
      m_axis_rec_tready <= !sink_stall && (rec_ready_pct >= 100 || int'($urandom_range(99)) < rec_ready_pct);
    end
  end

  function automatic string coef_difference(input logic [127:0] expected, input logic [127:0] got);
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      if (expected[16*k +: 16] != got[16*k +: 16]) begin
        text = {text, $sformatf(" coefficient %0d: expected %0d got %0d;", k,
                                $signed(expected[16*k +: 16]), $signed(got[16*k +: 16]))};
      end
    end
    return text;
  endfunction

  // Outputs are judged only once rst_n has been low for the port reset register and the clamp enable.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
    end
    if (!rst_n && reset_low_cycles >= 3) begin
      reset_acted <= 1;
    end
  end

  always @(posedge clk) begin
    if (reset_acted && m_axis_coef_tvalid && m_axis_coef_tready) begin
      if (!check_on) begin
        fail("coefficient beat while the bench expects none");
      end else if (coef_got >= coef_count) begin
        fail($sformatf("extra coefficient beat %0d (case %s has %0d)", coef_got, case_name, coef_count));
      end else if ({m_axis_coef_tlast, m_axis_coef_tdata} != coef_mem[coef_got][128:0]) begin
        fail($sformatf("coefficient beat %0d of case %s (macroblock %0d with beats, beat %0d): tlast expected %0d got %0d;%s",
                       coef_got, case_name, coef_macroblock, coef_beat_in_macroblock, coef_mem[coef_got][128],
                       m_axis_coef_tlast, coef_difference(coef_mem[coef_got][127:0], m_axis_coef_tdata)));
      end
      coef_cycle[coef_got] = cycle;
      coef_checked++;
      coef_nonzero[coef_got] = 0;
      for (int k = 0; k < 8; k++) begin
        if (m_axis_coef_tdata[16*k +: 16] != 0) coef_nonzero[coef_got]++;
      end
      coef_got++;
      coef_beat_in_macroblock++;
      if (m_axis_coef_tlast) begin
        coef_macroblock++;
        coef_beat_in_macroblock = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_acted && m_axis_rec_tvalid && m_axis_rec_tready) begin
      if (!check_on) begin
        fail("record while the bench expects none");
      end else if (rec_got >= records_due()) begin
        fail($sformatf("extra record %0d (case %s has %0d): kind %0d tdata %h", rec_got, case_name, records_due(),
                       m_axis_rec_tdata[95:92], m_axis_rec_tdata));
      end else begin
        rec_want = expected_record(rec_got);
        if ({m_axis_rec_tlast, m_axis_rec_tdata} != rec_want) begin
          fail($sformatf("record %0d of case %s: expected tlast %0d kind %0d tdata %h, got tlast %0d kind %0d tdata %h",
                         rec_got, case_name, rec_want[96], rec_want[95:92], rec_want[95:0], m_axis_rec_tlast,
                         m_axis_rec_tdata[95:92], m_axis_rec_tdata));
        end
      end
      if (rec_got < REC_MAX) rec_cycle[rec_got] = cycle;
      rec_checked++;
      rec_got++;
    end
  end

  // Holds of the receiver that find a header record at the port with more records of its unit behind it, so
  // that the unit's next MBEND waits while the header is held.
  int header_holds;
  bit header_hold_counted;
  logic [96:0] hold_head;
  logic [96:0] hold_next;

  always @(posedge clk) begin
    if (m_axis_rec_tready) begin
      header_hold_counted = 0;
    end else if (check_on && m_axis_rec_tvalid && !header_hold_counted && rec_got + 1 < records_due()) begin
      hold_head = expected_record(rec_got);
      hold_next = expected_record(rec_got + 1);
      if (hold_head[95:92] == 4'h1 && hold_next[95:92] != 4'hF) begin
        header_holds++;
        header_hold_counted = 1;
      end
    end
  end

  // expect the loaded case from its first output on
  task automatic check_restart();
    check_on = 1;
    coef_got = 0;
    rec_got = 0;
    coef_macroblock = 0;
    coef_beat_in_macroblock = 0;
  endtask

  // PORT MONITOR
  // Resets are registered once at their ports, so a port may still take a transfer at the first edge that sees
  // its reset low, and is checked from the next edge on.
  bit rst_n_q;
  bit rst_n_axil_q;         // rst_n as the last axil_clk edge saw it
  bit pwr_sw_rst_n_q;
  bit s_axil_aresetn_q;
  int core_reset_tail;
  bit coef_hold_q;
  bit rec_hold_q;
  logic [128:0] coef_hold_data;
  logic [96:0] rec_hold_data;
  bit sleep_watch;
  bit sleep_lock;
  bit sleep_req_q;

  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({s_axis_tready, m_axis_coef_tvalid, m_axis_rec_tvalid, pwr_sleep_ack, pwr_iso_ack, irq,
                      s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("a control output is unknown");
      end
      if (!rst_n_q || !pwr_sw_rst_n_q || core_reset_tail > 0) begin
        if (s_axis_tready) fail("s_axis_tready high while the switched domain is in reset");
        if (m_axis_coef_tvalid) fail("m_axis_coef_tvalid high while the switched domain is in reset");
        if (m_axis_rec_tvalid) fail("m_axis_rec_tvalid high while the switched domain is in reset");
      end
      if (pwr_iso_ack) begin
        if (s_axis_tready) fail("s_axis_tready high while isolated");
        if (m_axis_coef_tvalid) fail("m_axis_coef_tvalid high while isolated");
        if (m_axis_rec_tvalid) fail("m_axis_rec_tvalid high while isolated");
        if (m_axis_coef_tdata != 0 || m_axis_coef_tlast || m_axis_rec_tdata != 0 || m_axis_rec_tlast) begin
          fail("output tdata or tlast not 0 while isolated");
        end
      end
      if (axil_clk) begin
        if (!rst_n_axil_q && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
          fail("AXI4-Lite ready high while rst_n is low");
        end
        if (!s_axil_aresetn_q && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
          fail("AXI4-Lite ready high while s_axil_aresetn is low");
        end
        if (!s_axil_aresetn_q && (s_axil_bvalid || s_axil_rvalid)) begin
          fail("AXI4-Lite response valid while s_axil_aresetn is low");
        end
      end
      if (coef_hold_q && !(m_axis_coef_tvalid && {m_axis_coef_tlast, m_axis_coef_tdata} == coef_hold_data)) begin
        fail("m_axis_coef_ beat changed or withdrawn before it was accepted");
      end
      if (rec_hold_q && !(m_axis_rec_tvalid && {m_axis_rec_tlast, m_axis_rec_tdata} == rec_hold_data)) begin
        fail("m_axis_rec_ record changed or withdrawn before it was accepted");
      end
      // no beat after the tlast that follows a sleep request, allowing one cycle to register the request
      if (sleep_watch && sleep_req_q && s_axis_tvalid && s_axis_tready) begin
        if (sleep_lock) fail("stream beat accepted after the tlast that ended the unit in progress at the sleep request");
        if (s_axis_tlast) sleep_lock = 1;
      end
    end
    if (!rst_n_q || !pwr_sw_rst_n_q) begin
      core_reset_tail = 4;
    end else if (core_reset_tail > 0) begin
      core_reset_tail--;
    end
    coef_hold_q = m_axis_coef_tvalid && !m_axis_coef_tready && rst_n && pwr_sw_rst_n && !pwr_iso_ack;
    rec_hold_q = m_axis_rec_tvalid && !m_axis_rec_tready && rst_n && pwr_sw_rst_n && !pwr_iso_ack;
    coef_hold_data = {m_axis_coef_tlast, m_axis_coef_tdata};
    rec_hold_data = {m_axis_rec_tlast, m_axis_rec_tdata};
    rst_n_q = rst_n;
    pwr_sw_rst_n_q = pwr_sw_rst_n;
    sleep_req_q = pwr_sleep_req;
    if (axil_clk) s_axil_aresetn_q = s_axil_aresetn;
    if (axil_clk) rst_n_axil_q = rst_n;
  end

  // AXI4-LITE MASTER
  // Transactions run one at a time; bready and rready stay high. Inputs change at the clk falling edge after an
  // axil_clk rising edge, and outputs are read at the clk falling edge before one.
  bit axil_busy;
  int axil_b_cycle;
  int axil_r_cycle;

  task automatic axil_sample_point();
    do @(negedge clk); while (axil_clk);
  endtask

  task automatic axil_drive_point();
    do @(negedge clk); while (!axil_clk);
  endtask

  task automatic axil_acquire();
    axil_drive_point();
    while (axil_busy) axil_drive_point();
    axil_busy = 1;
  endtask

  // a write, a read or both offered from a drive point on; aborted by s_axil_aresetn
  task automatic axil_transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                               input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                               output logic [1:0] write_response, output logic [31:0] read_data,
                               output logic [1:0] read_response, output bit aborted);
    bit address_pending;
    bit data_pending;
    bit read_pending;
    bit response_pending;
    bit data_back_pending;
    bit reset_seen;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    int waited;
    aborted = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    address_pending = do_write;
    data_pending = do_write;
    response_pending = do_write;
    read_pending = do_read;
    data_back_pending = do_read;
    if (do_write) begin
      s_axil_awaddr <= write_address;
      s_axil_awvalid <= 1;
      s_axil_wdata <= write_data;
      s_axil_wstrb <= strobe;
      s_axil_wvalid <= 1;
    end
    if (do_read) begin
      s_axil_araddr <= read_address;
      s_axil_arvalid <= 1;
    end
    waited = 0;
    while (address_pending || data_pending || read_pending || response_pending || data_back_pending) begin
      axil_sample_point();
      waited++;
      reset_seen = !s_axil_aresetn;
      address_taken = address_pending && s_axil_awready;
      data_taken = data_pending && s_axil_wready;
      read_taken = read_pending && s_axil_arready;
      if (!reset_seen && response_pending && s_axil_bvalid) begin
        if (address_pending || data_pending) fail("AXI4-Lite write response before its address and data");
        write_response = s_axil_bresp;
        response_pending = 0;
        axil_b_cycle = cycle;
      end
      if (!reset_seen && data_back_pending && s_axil_rvalid) begin
        if (read_pending) fail("AXI4-Lite read data before its address");
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
        data_back_pending = 0;
        axil_r_cycle = cycle;
      end
      if (!reset_seen && !do_write && s_axil_bvalid) fail("AXI4-Lite write response with no write outstanding");
      if (!reset_seen && !do_read && s_axil_rvalid) fail("AXI4-Lite read data with no read outstanding");
      axil_drive_point();
      if (reset_seen) begin
        s_axil_awvalid <= 0;
        s_axil_wvalid <= 0;
        s_axil_arvalid <= 0;
        aborted = 1;
        return;
      end
      if (address_taken) begin
        address_pending = 0;
        s_axil_awvalid <= 0;
      end
      if (data_taken) begin
        data_pending = 0;
        s_axil_wvalid <= 0;
      end
      if (read_taken) begin
        read_pending = 0;
        s_axil_arvalid <= 0;
      end
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite transaction (write %0d at %h, read %0d at %h) not done after %0d cycles",
                       do_write, write_address, do_read, read_address, AXIL_TIMEOUT));
      end
    end
  endtask

  task automatic axil_write_response(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    bit aborted;
    axil_acquire();
    axil_transfer(1, address, data, 4'hF, 0, 12'h0, response, unused_data, unused_response, aborted);
    axil_busy = 0;
    if (aborted) fail("AXI4-Lite write cut by s_axil_aresetn");
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write_response(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("write of %h to %h gave response %0d", data, address, response));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] unused_response;
    logic [1:0] response;
    bit aborted;
    axil_acquire();
    axil_transfer(0, 12'h0, 32'h0, 4'h0, 1, address, unused_response, data, response, aborted);
    axil_busy = 0;
    if (aborted) fail("AXI4-Lite read cut by s_axil_aresetn");
    if (response != RESP_OKAY) fail($sformatf("read of %h gave response %0d", address, response));
  endtask

  task automatic axil_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout, input string what);
    logic [31:0] data;
    int start;
    start = cycle;
    forever begin
      axil_read(ADDR_STATUS, data);
      if ((data & mask) == value) break;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: STATUS reads %h after %0d cycles, waiting for %h under mask %h", what, data, timeout,
                       value, mask));
      end
    end
  endtask

  // CONTROL
  logic [31:0] ctrl_value;

  // Test threads read outputs and change inputs at clk falling edges only, so that no thread races the
  // design at a rising edge.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_all();
    rst_n <= 0;
    s_axil_aresetn <= 0;
    pwr_sw_rst_n <= 0;
    pwr_sleep_req <= 0;
    pwr_iso_en <= 0;
    scan_en <= 0;
    scan_in <= 0;
    s_axil_awvalid <= 0;
    s_axil_wvalid <= 0;
    s_axil_arvalid <= 0;
    s_axil_awaddr <= 0;
    s_axil_wdata <= 0;
    s_axil_wstrb <= 0;
    s_axil_araddr <= 0;
    s_axil_bready <= 1;
    s_axil_rready <= 1;
    cycles(16);
    axil_sample_point();
    rst_n <= 1;
    s_axil_aresetn <= 1;
    pwr_sw_rst_n <= 1;
    cycles(8);
    monitor_on = 1;
    ctrl_value = 0;
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_value = value;
    axil_write(ADDR_CTRL, value);
  endtask

  // the firmware load of the interface specification
  task automatic load_firmware(input string path);
    load_image(path);
    write_ctrl(ctrl_value & ~CTRL_FW_VALID);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "firmware load");
    write_image();
    if (verbose) $display("firmware %s loaded at cycle %0d", path, cycle);
  endtask

  task automatic write_image();
    axil_write(ADDR_UC_ADDR, 0);
    for (int i = 0; i < FW_WORDS; i++) begin
      axil_write(ADDR_UC_DATA_LO, fw_mem[i][31:0]);
      axil_write(ADDR_UC_DATA_HI, fw_mem[i][63:32]);
    end
    axil_expect(ADDR_UC_ADDR, 0, 32'h1FF, "UC_ADDR after 512 commits");
  endtask

  // a program case brings its own image
  function automatic string image_of_case();
    if (file_exists({cases_dir, case_name, "/image.hex"})) return {cases_dir, case_name, "/image.hex"};
    return case_mpeg2 ? "fw/mpeg2.hex" : "fw/h264.hex";
  endfunction

  // wait for every expected output, then make sure nothing follows
  task automatic wait_outputs(input int timeout, input string what);
    int start;
    start = cycle;
    while (coef_got < coef_count || rec_got < records_due()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: case %s gave %0d of %0d coefficient beats and %0d of %0d records in %0d cycles (%0d of %0d stream beats accepted)",
                       what, case_name, coef_got, coef_count, rec_got, records_due(), timeout, source_accepted,
                       stream_count));
      end
    end
    cycles(200);
    if (source_accepted != stream_count) begin
      fail($sformatf("%s: %0d of %0d stream beats accepted", what, source_accepted, stream_count));
    end
  endtask

  function automatic int decode_timeout();
    return 20000 + stream_count * 128 * 4;
  endfunction

  // counters and events after the loaded case, counted from a switched reset
  task automatic check_counts(input int mbs, input int units, input string what);
    axil_expect(ADDR_MB_COUNT, mbs, 32'hFFFF, {what, ": MB_COUNT"});
    axil_expect(ADDR_UNIT_COUNT, units, 32'hFFFF, {what, ": UNIT_COUNT"});
  endtask

  task automatic check_events(input string what);
    logic [31:0] expected;
    expected = (expect_unsupported ? EVENT_UNSUPPORTED : 0) | (expect_syntax_error ? EVENT_SYNTAX_ERROR : 0);
    axil_expect(ADDR_EVENTS, expected, 32'hF, {what, ": EVENTS"});
  endtask

  // one case from a fresh reset with its own image or its format's
  // the stream is offered from the reset on and must wait for FW_VALID
  task automatic decode_case(input string name, input int gap_pct, input int ready_pct);
    reset_all();
    load_case(name);
    check_restart();
    coef_ready_pct = ready_pct;
    rec_ready_pct = ready_pct;
    source_restart(gap_pct);
    load_firmware(image_of_case());
    if (source_accepted != 0) fail({name, ": stream beat accepted before FW_VALID was set"});
    write_ctrl(CTRL_FW_VALID);
    wait_outputs(decode_timeout() * (gap_pct + ready_pct < 200 ? 4 : 1) + (rec_hold_max > 0 ? rec_count * rec_hold_max : 0),
                 name);
    check_counts(expect_mbs, expect_units, name);
    check_events(name);
  endtask

  // RUNS
  task automatic run_workload();
    int headers [$];
    int first;
    int last;
    int span;
    int beats;
    int nonzero;
    real mb_cycles;
    decode_case("workload", 0, 100);
    for (int i = 0; i < rec_count; i++) begin
      if (rec_mem[i][95:92] == 4'h1) headers.push_back(i);
    end
    if (headers.size() < 16) fail($sformatf("workload has %0d macroblocks, too few to measure", headers.size()));
    // steady state: the middle half of the header records
    first = headers.size() / 4;
    last = headers.size() - headers.size() / 4;
    span = rec_cycle[headers[last]] - rec_cycle[headers[first]];
    mb_cycles = real'(span) / real'(last - first);
    beats = 0;
    nonzero = 0;
    for (int i = 0; i < coef_got; i++) begin
      if (coef_cycle[i] >= rec_cycle[headers[first]] && coef_cycle[i] < rec_cycle[headers[last]]) begin
        beats++;
        nonzero += coef_nonzero[i];
      end
    end
    $display("workload: header records %0d to %0d of %0d, cycles %0d to %0d, %0d coefficient beats in between",
             first, last, headers.size(), rec_cycle[headers[first]], rec_cycle[headers[last]], beats);
    $display("FIGURE mb_cycles %0.2f", mb_cycles);
    $display("FIGURE workload_coef_per_100_cycles %0.2f", 100.0 * real'(beats * 8) / real'(span));
    $display("FIGURE workload_nonzero_coef_per_100_cycles %0.2f", 100.0 * real'(nonzero) / real'(span));
    $display("FIGURE workload_window_start_ns %0.1f", real'(rec_cycle[headers[first]]) * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", real'(rec_cycle[headers[last]]) * period_ns);
  endtask

  // field rate at the stream port from the first full FIFO on, between the first and the last word accepted
  // after tready fell
  bit rate_on;
  int rate_state;
  int rate_start;
  int rate_end;
  int rate_words;
  bit rate_tready_q;

  always @(posedge clk) begin
    if (rate_on) begin
      if (rate_state == 0 && rate_tready_q && s_axis_tvalid && !s_axis_tready) begin
        rate_state = 1;
      end else if (rate_state >= 1 && s_axis_tvalid && s_axis_tready) begin
        if (rate_state == 1) begin
          rate_state = 2;
          rate_start = cycle;
          rate_words = 0;
        end else begin
          rate_words++;
        end
        rate_end = cycle;
      end
    end
    rate_tready_q = s_axis_tready && s_axis_tvalid;
  end

  // one measurement from its own reset and image; a rate below its minimum is noted, not failed at once
  string rate_shortfall;

  task automatic run_rate(input string name, input string figure, input real minimum);
    int code_bits;
    real rate;
    reset_all();
    load_case(name);
    code_bits = info_value(name, "code_bits");
    if (code_bits <= 0) code_bits = info_value(name, "field_bits");
    if (code_bits <= 0) fail({cases_dir, name, "/info.txt gives no code_bits"});
    load_firmware({"fw/", name, ".hex"});
    write_ctrl(CTRL_FW_VALID);
    check_restart();
    coef_ready_pct = 100;
    rec_ready_pct = 100;
    rate_on = 1;
    rate_state = 0;
    source_restart(0);
    wait_outputs(decode_timeout() * 4, name);
    if (rate_state != 2) fail({name, ": tready never fell with tvalid held high"});
    if (rate_words < 200) fail($sformatf("%s: only %0d words accepted after the FIFO filled", name, rate_words));
    rate = 100.0 * real'(rate_words) * 128.0 / real'(code_bits) / real'(rate_end - rate_start);
    $display("%s: %0d words of %0d-bit codes accepted in cycles %0d to %0d", name, rate_words, code_bits,
             rate_start, rate_end);
    $display("FIGURE %s %0.2f", figure, rate);
    rate_on = 0;
    if (rate < minimum) begin
      if (rate_shortfall != "") rate_shortfall = {rate_shortfall, "; "};
      rate_shortfall = {rate_shortfall, $sformatf("%s: %0.2f fields per 100 cycles, below %0.0f", name, rate, minimum)};
    end
  endtask

  // fixed-length fields, short Exp-Golomb codes and first-level table hits, one code length each
  task automatic run_rates();
    rate_shortfall = "";
    run_rate("fl_rate", "fl_fields_per_100_cycles", 99.0);
    run_rate("eg_rate", "eg_fields_per_100_cycles", 99.0);
    run_rate("vlc_rate", "vlc_fields_per_100_cycles", 49.0);
    if (rate_shortfall != "") fail(rate_shortfall);
  endtask

  task automatic run_coef_rate();
    int starts [$];
    int lanes;
    logic [31:0] data;
    int first;
    int last;
    int beats;
    decode_case("drain", 0, 100);
    axil_read(ADDR_CONFIG, data);
    lanes = int'(data[3:0]);
    starts.push_back(0);
    for (int i = 0; i < coef_got - 1; i++) begin
      if (coef_mem[i][128]) starts.push_back(i + 1);
    end
    if (starts.size() < 6) fail($sformatf("drain has %0d coded macroblocks, too few to measure", starts.size()));
    // whole macroblocks from the third to the one before the last
    first = starts[2];
    last = starts[starts.size() - 1];
    beats = last - first;
    $display("coef_rate: beats %0d to %0d, cycles %0d to %0d", first, last, coef_cycle[first], coef_cycle[last]);
    $display("FIGURE coef_per_100_cycles %0.2f", 100.0 * real'(beats * 8) / real'(coef_cycle[last] - coef_cycle[first]));
    $display("FIGURE coef_lanes %0d", lanes);
  endtask

  // the 4:2:0 case, then the 4:2:2 and 4:4:4 case from its sequence header on
  task automatic run_mpeg2();
    int mbs;
    int units;
    decode_case("mpeg2", 0, 100);
    mbs = expect_mbs;
    units = expect_units;
    // with the stream starved, so that fields and blocks wait for it
    load_case("mpeg2_chroma");
    if (!case_mpeg2) fail("case mpeg2_chroma is not MPEG-2");
    check_restart();
    source_restart(99);
    wait_outputs(4 * decode_timeout(), "mpeg2_chroma");
    check_counts(mbs + expect_mbs, units + expect_units, "mpeg2_chroma");
    check_events("mpeg2_chroma");
    // cut units and the faults that the block passes over, from a sequence header on
    mbs += expect_mbs;
    units += expect_units;
    load_case("mpeg2_truncated");
    if (!case_mpeg2 || !expect_syntax_error) fail("case mpeg2_truncated is not MPEG-2 with status 2");
    check_restart();
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "mpeg2_truncated");
    check_counts(mbs + expect_mbs, units + expect_units, "mpeg2_truncated");
    axil_expect(ADDR_EVENTS, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR | EVENT_OVERRUN, 32'hF, "mpeg2_truncated: EVENTS");
    // each invalid block code or value in a slice of its own, from a sequence header on
    mbs += expect_mbs;
    units += expect_units;
    axil_write(ADDR_EVENTS, 32'h7);
    load_case("mpeg2_residual");
    check_restart();
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "mpeg2_residual");
    check_counts(mbs + expect_mbs, units + expect_units, "mpeg2_residual");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR, "mpeg2_residual: EVENTS");

    // a 4:2:2 sequence whose quant matrix extensions load the chroma matrices, from its sequence header on
    mbs += expect_mbs;
    units += expect_units;
    axil_write(ADDR_EVENTS, 32'h7);
    load_case("mpeg2_chroma_matrices");
    check_restart();
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "mpeg2_chroma_matrices");
    check_counts(mbs + expect_mbs, units + expect_units, "mpeg2_chroma_matrices");
    check_events("mpeg2_chroma_matrices");
  endtask

  task automatic run_h264_p();
    int mbs;
    int units;
    decode_case("h264_p", 0, 100);
    if (!expect_unsupported) fail("case h264_p has no unit with status 1");
    axil_expect(ADDR_EVENTS, EVENT_UNSUPPORTED, EVENT_UNSUPPORTED, "h264_p: EVENTS.UNSUPPORTED");
    cycles(4);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    write_ctrl(ctrl_value | CTRL_IRQ_ENABLE);
    cycles(8);
    if (!irq) fail("irq low with UNSUPPORTED set and IRQ_ENABLE set");
    axil_write(ADDR_EVENTS, EVENT_UNSUPPORTED);
    cycles(8);
    if (irq) fail("irq high after UNSUPPORTED was cleared");

    // every CAVLC code count and zero count, from its sequence parameter set on, with the stream starved so
    // that fields wait for it, and both outputs often stalled
    mbs = expect_mbs;
    units = expect_units;
    load_case("cavlc");
    check_restart();
    coef_ready_pct = 10;
    rec_ready_pct = 10;
    source_restart(99);
    wait_outputs(4 * decode_timeout(), "cavlc");
    check_counts(mbs + expect_mbs, units + expect_units, "cavlc");
    check_events("cavlc");

    // a picture two macroblocks wide, so D stands in for C in its right column; records seldom taken
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    load_case("narrow");
    check_restart();
    coef_ready_pct = 100;
    rec_ready_pct = 5;
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "narrow");
    check_counts(mbs + expect_mbs, units + expect_units, "narrow");
    check_events("narrow");

    // every coeff_token of the four luma tables
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    load_case("tokens");
    check_restart();
    rec_ready_pct = 100;
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "tokens");
    check_counts(mbs + expect_mbs, units + expect_units, "tokens");
    check_events("tokens");

    // forty columns of P macroblocks that predict from the above and above-right vectors
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    load_case("above");
    check_restart();
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "above");
    check_counts(mbs + expect_mbs, units + expect_units, "above");
    check_events("above");

    // slices cut inside a macroblock and a picture parameter set cut short, each ending with status 2
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    load_case("h264_truncated");
    check_restart();
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "h264_truncated");
    check_counts(mbs + expect_mbs, units + expect_units, "h264_truncated");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR | EVENT_OVERRUN, 32'hF, "h264_truncated: EVENTS");

    // each invalid residual code in a slice of its own, from its sequence parameter set on
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    axil_write(ADDR_EVENTS, 32'h7);
    load_case("h264_residual");
    check_restart();
    source_restart(0);
    wait_outputs(4 * decode_timeout(), "h264_residual");
    check_counts(mbs + expect_mbs, units + expect_units, "h264_residual");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR, "h264_residual: EVENTS");

    // level_prefix 15 to 19 at the edges of their ranges, codes at and cut by the end of a unit, and codes
    // out of range, with the stream starved so that a long code waits for its second part
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    axil_write(ADDR_EVENTS, 32'h7);
    load_case("h264_long_levels");
    check_restart();
    coef_ready_pct = 30;
    rec_ready_pct = 30;
    source_restart(90);
    wait_outputs(4 * decode_timeout(), "h264_long_levels");
    check_counts(mbs + expect_mbs, units + expect_units, "h264_long_levels");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR | EVENT_OVERRUN, 32'hF, "h264_long_levels: EVENTS");
  endtask

  // RESETS
  // background register traffic: reads of ID and writes of CTRL with its own value
  bit background_on;
  bit background_idle;

  task automatic background_traffic();
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit aborted;
    forever begin
      background_idle = 1;
      while (!background_on || !s_axil_aresetn) axil_drive_point();
      background_idle = 0;
      axil_acquire();
      if (!background_on || !s_axil_aresetn) begin
        axil_busy = 0;
        continue;
      end
      if ($urandom_range(1) == 0) begin
        axil_transfer(0, 12'h0, 32'h0, 4'h0, 1, ADDR_ID, write_response, read_data, read_response, aborted);
        if (!aborted && (read_response != RESP_OKAY || read_data != ID_VALUE)) begin
          fail($sformatf("background read of ID gave %h response %0d", read_data, read_response));
        end
      end else begin
        axil_transfer(1, ADDR_CTRL, ctrl_value, 4'hF, 0, 12'h0, write_response, read_data, read_response, aborted);
        if (!aborted && write_response != RESP_OKAY) fail("background write of CTRL refused");
      end
      axil_busy = 0;
      repeat ($urandom_range(3)) axil_drive_point();
    end
  endtask

  task automatic background_stop();
    background_on = 0;
    while (!background_idle || axil_busy) axil_drive_point();
  endtask

  // write CTRL and read it back, both offered in the first axil_clk cycle (or as soon as the port is free)
  task automatic first_cycle_access(input string what);
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit aborted;
    while (axil_busy) axil_drive_point();
    axil_busy = 1;
    axil_transfer(1, ADDR_CTRL, ctrl_value, 4'hF, 1, ADDR_CTRL, write_response, read_data, read_response, aborted);
    axil_busy = 0;
    if (aborted) fail({what, ": access after the reset was cut"});
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data[1:0] != ctrl_value[1:0]) begin
      fail($sformatf("%s: first access after the reset: write response %0d, read %h response %0d, expected CTRL %h",
                     what, write_response, read_data, read_response, ctrl_value));
    end
  endtask

  // wait until a record of the last unit has left, so the reset meets a unit in progress
  task automatic wait_last_unit(input string what);
    int mark;
    int start;
    mark = rec_prefix(expect_units - 1) + 1;
    start = cycle;
    while (rec_got < mark) begin
      @(negedge clk);
      if (cycle - start > decode_timeout()) fail({what, ": the last unit never started"});
    end
  endtask

  task automatic run_resets();
    int mbs;
    int units;
    int single;
    int start;
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit aborted;
    reset_all();
    load_case("short");
    load_firmware(image_of_case());
    write_ctrl(CTRL_FW_VALID);
    fork
      background_traffic();
    join_none
    background_on = 1;
    coef_ready_pct = 100;
    rec_ready_pct = 100;

    // RST_N IN THE LAST UNIT
    // The reset ends at the axil_clk edge that first samples it high; the stream beat and the register
    // accesses are offered in the cycle after that edge.
    check_restart();
    source_restart(10);
    wait_last_unit("rst_n");
    background_on = 0;
    background_stop();
    axil_sample_point();
    rst_n <= 0;
    source_on = 0;
    // a register write offered during the reset waits for it and completes after it
    fork
      axil_write(ADDR_UC_DATA_LO, 32'h5A5A_0001);
    join_none
    cycles(12);
    if (pwr_iso_ack !== 1'b1) fail("pwr_iso_ack is not 1 while rst_n is low (the clamp-enable flop resets to 1)");
    axil_sample_point();
    check_restart();
    source_restart(10);
    rst_n <= 1;
    axil_drive_point();
    first_cycle_access("rst_n");
    axil_expect(ADDR_UC_DATA_LO, 32'h5A5A_0001, 32'hFFFFFFFF, "write held across rst_n");
    wait_outputs(decode_timeout(), "decode after rst_n");
    axil_expect(ADDR_CTRL, ctrl_value, 32'h3, "rst_n keeps CTRL");
    check_counts(expect_mbs, expect_units, "after rst_n");

    // S_AXIL_ARESETN IN THE LAST UNIT
    // The unit finishes and the sequencer stops. A second copy of the case is offered from the first cycle after
    // the reset and decodes once FW_VALID is set again.
    background_on = 1;
    check_restart();
    single = stream_count;
    double_case();
    source_restart(10);
    source_limit = single;
    wait_last_unit("s_axil_aresetn");
    while (source_accepted < single) @(negedge clk);
    axil_sample_point();
    s_axil_aresetn <= 0;
    ctrl_value = 0;
    repeat (4) axil_sample_point();
    s_axil_aresetn <= 1;
    source_gap_pct = 0;
    source_limit = stream_count;
    axil_drive_point();
    while (axil_busy) axil_drive_point();
    axil_busy = 1;
    // UC_ADDR written and read in the first cycle; the read returns the written value
    axil_transfer(1, ADDR_UC_ADDR, 32'h0A5, 4'hF, 1, ADDR_UC_ADDR, write_response, read_data, read_response, aborted);
    axil_busy = 0;
    if (aborted || write_response != RESP_OKAY || read_response != RESP_OKAY || read_data[8:0] != 9'h0A5) begin
      fail($sformatf("first access after s_axil_aresetn: write response %0d, read %h response %0d", write_response,
                     read_data, read_response));
    end
    background_stop();
    start = cycle;
    while (rec_got < rec_count / 2 || coef_got < coef_count / 2) begin
      @(negedge clk);
      if (cycle - start > decode_timeout()) fail("unit in progress at s_axil_aresetn did not finish");
    end
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop after s_axil_aresetn");
    cycles(200);
    if (rec_got != rec_count / 2 || coef_got != coef_count / 2) fail("output while stopped after s_axil_aresetn");
    axil_expect(ADDR_CTRL, 0, 32'h3, "s_axil_aresetn clears CTRL");
    axil_expect(ADDR_EVENTS, 0, 32'hF, "s_axil_aresetn clears EVENTS");
    mbs = 2 * expect_mbs;
    units = 2 * expect_units;
    check_counts(mbs, units, "s_axil_aresetn keeps the counters");
    background_on = 1;
    write_ctrl(CTRL_FW_VALID);
    wait_outputs(decode_timeout(), "decode after s_axil_aresetn");
    check_counts(mbs + expect_mbs, units + expect_units, "after s_axil_aresetn");
    load_case("short");

    // PWR_SW_RST_N IN THE LAST UNIT
    // Coefficient beats are refused from the start of the unit, so both store halves are full when the
    // reset comes.
    check_restart();
    coef_ready_pct = 0;
    source_restart(10);
    wait_last_unit("pwr_sw_rst_n");
    cycles(300);
    if (coef_got != 0) fail("pwr_sw_rst_n: coefficient beat taken while refused");
    pwr_sw_rst_n <= 0;
    coef_ready_pct = 100;
    source_on = 0;
    background_on = 0;
    cycles(4);
    background_stop();
    axil_expect(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS during pwr_sw_rst_n");
    cycles(8);
    axil_sample_point();
    check_restart();
    source_restart(10);
    pwr_sw_rst_n <= 1;
    axil_drive_point();
    first_cycle_access("pwr_sw_rst_n");
    wait_outputs(decode_timeout(), "decode after pwr_sw_rst_n");
    axil_expect(ADDR_CTRL, ctrl_value, 32'h3, "pwr_sw_rst_n keeps CTRL");
    check_counts(expect_mbs, expect_units, "after pwr_sw_rst_n");
  endtask

  // SLEEP AND WAKE
  // the FIFO counts as full after 16 cycles of tready low with tvalid high
  bit fill_watch;
  bit fill_seen;
  int fill_run;

  always @(posedge clk) begin
    if (fill_watch && s_axis_tvalid && !s_axis_tready) begin
      fill_run++;
    end else begin
      fill_run = 0;
    end
    if (fill_run >= 16) fill_seen = 1;
  end

  task automatic run_sleep();
    int request_words;
    int start;
    int units;
    int records;
    int beats;
    int mbs;
    reset_all();
    load_case("workload");
    load_firmware("fw/h264.hex");
    write_ctrl(CTRL_FW_VALID);

    // no beat accepted since the reset, so no unit is incomplete and the request is acknowledged
    check_restart();
    pwr_sleep_req <= 1;
    start = cycle;
    while (!pwr_sleep_ack) begin
      @(negedge clk);
      if (cycle - start > 2000) fail("sleep: no pwr_sleep_ack for a request with no beat accepted since the reset");
    end
    pwr_sleep_req <= 0;
    start = cycle;
    while (pwr_sleep_ack) begin
      @(negedge clk);
      if (cycle - start > 100) fail("sleep: pwr_sleep_ack held after the request fell");
    end

    coef_ready_pct = 100;
    rec_ready_pct = 100;
    source_restart(0);

    // outputs stalled until the FIFO is full
    start = cycle;
    while (rec_got < 8) begin
      @(negedge clk);
      if (cycle - start > decode_timeout()) fail("sleep: no records from the workload");
    end
    sink_stall = 1;
    fill_seen = 0;
    fill_watch = 1;
    start = cycle;
    while (!fill_seen) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("sleep: the FIFO never filled with the outputs stalled (%0d of %0d beats offered, %0d accepted)",
                       source_next, stream_count, source_accepted));
      end
      if (source_next >= stream_count) fail("sleep: the workload stream ended before the FIFO filled");
    end
    fill_watch = 0;

    // request mid-unit, then release the outputs
    sleep_lock = source_last_tlast;
    sleep_watch = 1;
    request_words = source_accepted;
    pwr_sleep_req <= 1;
    cycles(40);
    if (pwr_sleep_ack) fail("pwr_sleep_ack high with the outputs stalled");
    sink_stall = 0;
    start = cycle;
    while (!pwr_sleep_ack) begin
      @(negedge clk);
      if (cycle - start > decode_timeout()) fail("sleep: pwr_sleep_ack never rose");
    end
    units = source_units;
    if (!source_last_tlast) fail("sleep: pwr_sleep_ack with the last accepted beat not a tlast beat");
    records = rec_prefix(units);
    beats = coef_prefix(records);
    if (records < 0 || beats < 0) fail("sleep: the workload's expected outputs end early");
    if (rec_got != records || coef_got != beats) begin
      fail($sformatf("sleep: pwr_sleep_ack after %0d units with %0d of %0d records and %0d of %0d beats",
                     units, rec_got, records, coef_got, beats));
    end
    $display("sleep: request after %0d words, acknowledged after %0d units (%0d words)",
             request_words, units, source_accepted);
    axil_expect(ADDR_STATUS, STATUS_SLEEP_ACK, STATUS_SLEEP_ACK, "STATUS.SLEEP_ACK");
    cycles(20);
    if (coef_got != beats || rec_got != records) fail("sleep: output after pwr_sleep_ack");

    // isolate, reset and remove the supply
    pwr_iso_en <= 1;
    @(negedge clk);
    start = cycle;
    while (!pwr_iso_ack) begin
      @(negedge clk);
      if (cycle - start > 3) fail("sleep: pwr_iso_ack not up within three cycles of pwr_iso_en");
    end

    // the image loaded again while isolated and before the reset, without waiting for STOPPED; every
    // commit is accepted
    load_image("fw/h264.hex");
    write_ctrl(0);
    axil_expect(ADDR_STATUS, STATUS_ISOLATED, STATUS_ISOLATED, "STATUS.ISOLATED before the load");
    write_image();
    write_ctrl(CTRL_FW_VALID);
    if (coef_got != beats || rec_got != records) fail("sleep: output during the load while isolated");
    pwr_sw_rst_n <= 0;
    axil_expect(ADDR_STATUS, STATUS_ISOLATED | STATUS_SLEEP_ACK, STATUS_ISOLATED | STATUS_SLEEP_ACK, "STATUS asleep");

    // the short case waits at the port with its first beat valid; the workload's held beat is dropped
    check_on = 0;
    reset_acted = 0;
    reset_low_cycles = 0;
    source_on = 0;
    cycles(2);
    load_case("short");
    if (case_mpeg2) fail("the short case must be H.264 for the sleep run");
    check_restart();
    source_restart(0);
    cycles(30);

    // rst_n while asleep keeps the clamps on
    rst_n <= 0;
    for (int i = 0; i < 36; i++) begin
      if (i == 6) rst_n <= 1;
      @(negedge clk);
      if (!pwr_iso_ack) fail("pwr_iso_ack fell after rst_n while asleep");
      if (!pwr_sleep_ack) fail("pwr_sleep_ack fell after rst_n while asleep");
    end
    if (source_accepted != 0) fail("sleep: stream beat accepted while asleep");

    // wake: supply good, reset held 10 cycles, released, isolation off 6 cycles later
    pwr_sleep_req <= 0;
    sleep_watch = 0;
    cycles(10);
    pwr_sw_rst_n <= 1;
    cycles(6);
    if (source_accepted != 0) fail("sleep: stream beat accepted before isolation was released");
    pwr_iso_en <= 0;
    @(negedge clk);
    start = cycle;
    while (pwr_iso_ack) begin
      @(negedge clk);
      if (cycle - start > 3) fail("wake: pwr_iso_ack not down within three cycles of pwr_iso_en");
    end
    wait_outputs(decode_timeout(), "decode after wake");
    check_counts(expect_mbs, expect_units, "after wake");
    if (pwr_sleep_ack) fail("pwr_sleep_ack still high after the wake");

    // REQUEST WHILE AN IGNORED UNIT IS INCOMPLETE
    // The firmware ends the filler unit after its header byte and discards the rest, so the parse is done
    // before the unit's tlast; the request still waits for that beat. Two of its four beats are offered
    // first, as fields may wait for a second word.
    units = expect_units;
    mbs = expect_mbs;
    load_case("filler");
    check_restart();
    source_restart(0);
    source_limit = 2;
    start = cycle;
    while (rec_got < rec_count || source_accepted < 2) begin
      @(negedge clk);
      if (cycle - start > decode_timeout()) begin
        fail($sformatf("filler: %0d records after %0d beats", rec_got, source_accepted));
      end
    end
    cycles(50);
    pwr_sleep_req <= 1;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (pwr_sleep_ack) fail("sleep: pwr_sleep_ack while the unit in progress lacks its tlast beat");
    end
    if (source_accepted != 2) fail("filler: more than its first two beats accepted");
    source_limit = stream_count;
    start = cycle;
    while (!pwr_sleep_ack) begin
      @(negedge clk);
      if (cycle - start > 2000) fail("sleep: no pwr_sleep_ack after the filler unit's tlast beat");
    end
    if (source_accepted != stream_count || !source_last_tlast) begin
      fail($sformatf("sleep: pwr_sleep_ack after %0d of %0d filler beats", source_accepted, stream_count));
    end
    pwr_sleep_req <= 0;
    wait_outputs(decode_timeout(), "filler");
    check_counts(mbs + expect_mbs, units + expect_units, "after the filler unit");
  endtask

  // BACK-PRESSURE
  // Then records held back for 100 to 1,500 cycles at a time, so that a unit-end record waits while the
  // units after it end. Last, holds of 200 to 2,000 cycles with 1 to 30 cycles of ready between, under
  // programs whose MBENDs follow each other with no MBSTART between them, so that an MBEND waits while the
  // header record of the one before it is held.
  localparam int HELD_HEADERS_MIN = 6;

  task automatic run_backpressure();
    string programs [2] = '{"held_headers", "held_headers_mpeg2"};
    decode_case("dc_after_dense", 30, 50);
    rec_hold_min = 100;
    rec_hold_max = 1500;
    decode_case("held_unit_ends", 0, 100);
    decode_case("held_unit_ends_mpeg2", 0, 100);

    rec_hold_min = 200;
    rec_hold_max = 2000;
    rec_open_max = 30;
    foreach (programs[i]) begin
      header_holds = 0;
      decode_case(programs[i], 0, 100);
      $display("%s: %0d records, %0d holds with a header record waiting ahead of its unit's next records",
               programs[i], rec_got, header_holds);
      if (header_holds < HELD_HEADERS_MIN) begin
        fail($sformatf("case %s: %0d holds with a header waiting, fewer than %0d", programs[i], header_holds,
                       HELD_HEADERS_MIN));
      end
    end
    rec_hold_max = 0;
    rec_open_max = 8;
  endtask

  // FIRMWARE RELOAD
  task automatic run_fw_reload();
    logic [1:0] response;
    int short_mbs;
    int short_units;
    reset_all();
    load_case("short");
    if (case_mpeg2) fail("the short case must be H.264 for the reload run");
    load_firmware("fw/h264.hex");
    write_ctrl(CTRL_FW_VALID);
    check_restart();
    source_restart(0);

    // a commit while the sequencer runs is refused; the word offered is the image's own
    wait_last_unit("fw_reload");
    axil_write(ADDR_UC_ADDR, 12'h010);
    axil_write(ADDR_UC_DATA_LO, fw_mem[16][31:0]);
    axil_write_response(ADDR_UC_DATA_HI, fw_mem[16][63:32], response);
    if (response != RESP_SLVERR) fail($sformatf("commit while running gave response %0d, not SLVERR", response));
    axil_expect(ADDR_EVENTS, EVENT_UCODE_REFUSED, EVENT_UCODE_REFUSED, "UCODE_REFUSED after a refused commit");
    axil_expect(ADDR_UC_ADDR, 12'h010, 32'h1FF, "UC_ADDR after a refused commit");
    axil_write(ADDR_EVENTS, EVENT_UCODE_REFUSED);
    wait_outputs(decode_timeout(), "short case with a refused commit");

    // FW_VALID cleared while idle between units
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop while idle");
    write_ctrl(CTRL_FW_VALID);
    wait_status(STATUS_STOPPED, 0, 20000, "restart after FW_VALID");

    short_mbs = 2 * expect_mbs;
    short_units = 2 * expect_units;

    // FW_VALID cleared while a unit is in progress: the unit finishes
    check_restart();
    source_restart(0);
    wait_last_unit("fw_reload in progress");
    write_ctrl(0);
    wait_outputs(decode_timeout(), "unit in progress when FW_VALID cleared");
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop after the unit");
    check_events("short case twice");

    // the other format's image
    load_case("mpeg2");
    load_firmware("fw/mpeg2.hex");
    axil_expect(ADDR_MB_COUNT, short_mbs, 32'hFFFF, "MB_COUNT across a reload");
    write_ctrl(CTRL_FW_VALID);

    // rst_n and then pwr_sw_rst_n in the table build: each restarts it from the reset entry
    cycles(40);
    rst_n <= 0;
    cycles(6);
    rst_n <= 1;
    cycles(60);
    pwr_sw_rst_n <= 0;
    cycles(10);
    pwr_sw_rst_n <= 1;
    check_restart();
    source_restart(0);
    wait_outputs(decode_timeout(), "mpeg2 after reload");
    check_counts(expect_mbs, expect_units, "mpeg2 after reload");
    check_events("mpeg2 after reload");

    // A PROGRAM OF THE INSTRUCTION SET
    // Loaded after a reset of the switched domain; it builds its own tables in rows 400 to 402 and reports
    // its results in header records.
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop before the microcode case");
    load_case("microcode");
    load_firmware({cases_dir, "microcode/image.hex"});
    pwr_sw_rst_n <= 0;
    cycles(10);
    pwr_sw_rst_n <= 1;
    check_restart();
    source_restart(0);
    write_ctrl(CTRL_FW_VALID);
    wait_outputs(decode_timeout(), "microcode");
    check_counts(expect_mbs, expect_units, "microcode");
    if (!expect_syntax_error) fail("case microcode has no unit with status 2");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, EVENT_SYNTAX_ERROR, "microcode: EVENTS.SYNTAX_ERROR");
    axil_expect(ADDR_EVENTS, EVENT_OVERRUN, EVENT_OVERRUN, "microcode: EVENTS.OVERRUN after a field past the end");

    // UNITEND 1 AFTER A MACROBLOCK WITH STATUS 2
    // The first unit of the loop count case alone; the long_counts run takes the rest.
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop before the loop count case");
    status_two_unit();
  endtask

  // The first unit of case loop_counts sends a header with status 2 and ends with UNITEND 1, which must set
  // SYNTAX_ERROR alone. EVENTS is read before the second unit is offered.
  task automatic status_two_unit();
    int start;
    load_case("loop_counts");
    load_firmware({cases_dir, "loop_counts/image.hex"});
    axil_write(ADDR_EVENTS, 32'hF);
    pwr_sw_rst_n <= 0;
    cycles(10);
    pwr_sw_rst_n <= 1;
    check_restart();
    source_restart(0);
    source_limit = 1;
    write_ctrl(CTRL_FW_VALID);
    start = cycle;
    while (rec_got < rec_prefix(1)) begin
      @(negedge clk);
      if (cycle - start > decode_timeout()) fail("loop_counts: no unit-end record for the unit with status 2");
    end
    cycles(100);
    if (rec_got != rec_prefix(1)) fail("loop_counts: records beyond the first unit before the second was offered");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, 32'hF, "loop_counts: EVENTS after UNITEND 1 of a unit with status 2");
  endtask

  // LONG COUNTS
  // Runs of more than 65,535: an 8K-class P slice whose data is one skip run, with its records by rule, then
  // LOOP counts from a register. Too long for the sign-off's runs, so tb/run.sh runs it on its own.
  task automatic run_long_counts();
    int start;
    reset_all();
    load_case("long_skip_run");
    if (!rule_on || rule_mbs < 65536) fail("case long_skip_run has no skip run beyond 16 bits");
    check_restart();
    source_restart(0);
    load_firmware(image_of_case());
    write_ctrl(CTRL_FW_VALID);
    start = cycle;
    watchdog_cycles = cycle + 1000000 + 40 * rule_mbs;
    wait_outputs(40 * rule_mbs, "long_skip_run");
    check_counts(expect_mbs, expect_units, "long_skip_run");
    check_events("long_skip_run");
    $display("long_skip_run: %0d records, %0d of them by rule, in %0d cycles", rec_got, 2 * rule_mbs, cycle - start);

    reset_all();
    status_two_unit();
    start = cycle;
    watchdog_cycles = cycle + 2000000;
    source_limit = stream_count;
    wait_outputs(1500000, "loop_counts");
    check_counts(expect_mbs, expect_units, "loop_counts");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, 32'hF, "loop_counts: EVENTS after the loop counts");
    $display("loop_counts: %0d records in %0d cycles", rec_got, cycle - start);
  endtask

  // DAMAGED STREAMS
  // Besides the comparison with the model, every unit must send its unit-end record within UNIT_WAIT cycles
  // of its last beat or of the unit before, and no port may stand still for STALL_WAIT cycles while outputs
  // are due. Header records must lie inside the picture of the slice's parameter record (rows only when the
  // macroblock decoded), and each coded macroblock must drain the beats of its chroma format.
  localparam int UNIT_WAIT = 20000;
  localparam int STALL_WAIT = 5000;
  bit damaged_on;
  bit damaged_parameters;   // the case's expected records hold parameter records
  int damaged_units_in;
  int damaged_units_out;
  int damaged_end_cycle;
  int damaged_wait_max;
  int damaged_progress;
  int unit_tlast_cycle [0:STREAM_MAX-1];
  int unit_end_cycle [0:STREAM_MAX-1];
  bit picture_known;
  int picture_width;
  int picture_height;
  int picture_beats;
  int beats_due [$];        // per coded macroblock from its header record; 0 when any chroma format fits
  int beats_sent [$];
  int beats_in_macroblock;
  int positions_checked;
  int beat_counts_checked;

  function automatic int unit_wait_start();
    if (damaged_units_out >= damaged_units_in) return cycle;
    return unit_tlast_cycle[damaged_units_out] > damaged_end_cycle ? unit_tlast_cycle[damaged_units_out]
                                                                     : damaged_end_cycle;
  endfunction

  always @(posedge clk) begin
    if (damaged_on) begin
      if (s_axis_tvalid && s_axis_tready || m_axis_rec_tvalid && m_axis_rec_tready ||
          m_axis_coef_tvalid && m_axis_coef_tready) begin
        damaged_progress = cycle;
      end
      if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
        unit_tlast_cycle[damaged_units_in] = cycle;
        damaged_units_in++;
      end

      // records
      if (m_axis_rec_tvalid && m_axis_rec_tready) begin
        case (m_axis_rec_tdata[95:92])
          4'h4: begin
            picture_known = 1;
            if (m_axis_rec_tdata[88]) begin
              picture_width = int'(m_axis_rec_tdata[72:64]) + 1;
              picture_height = int'(m_axis_rec_tdata[81:73]) + 1;
              picture_beats = 48;
            end else begin
              picture_width = int'(m_axis_rec_tdata[41:32]);
              picture_height = int'(m_axis_rec_tdata[25:16]);
              picture_beats = m_axis_rec_tdata[2:1] == 3 ? 96 : m_axis_rec_tdata[2:1] == 2 ? 64 : 48;
            end
          end
          4'h1: begin
            if (picture_known) begin
              if (int'(m_axis_rec_tdata[91:83]) >= picture_width ||
                  m_axis_rec_tdata[46:45] == 0 && int'(m_axis_rec_tdata[82:74]) >= picture_height) begin
                fail($sformatf("unit %0d: macroblock (%0d, %0d) status %0d outside the %0d x %0d picture of its parameter record",
                               damaged_units_out, m_axis_rec_tdata[91:83], m_axis_rec_tdata[82:74],
                               m_axis_rec_tdata[46:45], picture_width, picture_height));
              end
              positions_checked++;
            end else if (damaged_parameters && m_axis_rec_tdata[46:45] == 0) begin
              fail($sformatf("unit %0d: decoded macroblock with no parameter record ahead of it", damaged_units_out));
            end
            if (m_axis_rec_tdata[46:45] == 0 && !m_axis_rec_tdata[72]) begin
              beats_due.push_back(picture_known ? picture_beats : m_axis_rec_tdata[73] ? 48 : 0);
            end
          end
          4'hF: begin
            if (damaged_units_out < damaged_units_in && cycle - unit_wait_start() > damaged_wait_max) begin
              damaged_wait_max = cycle - unit_wait_start();
            end
            unit_end_cycle[damaged_units_out] = cycle;
            damaged_units_out++;
            damaged_end_cycle = cycle;
            picture_known = 0;
          end
          default: ;
        endcase
      end

      // beats of each macroblock against its header record
      if (m_axis_coef_tvalid && m_axis_coef_tready) begin
        beats_in_macroblock++;
        if (m_axis_coef_tlast) begin
          beats_sent.push_back(beats_in_macroblock);
          beats_in_macroblock = 0;
        end
      end
      while (beats_due.size() > 0 && beats_sent.size() > 0) begin
        if (beats_due[0] != 0 ? beats_sent[0] != beats_due[0]
                              : beats_sent[0] != 48 && beats_sent[0] != 64 && beats_sent[0] != 96) begin
          fail($sformatf("coded macroblock %0d drained %0d beats, expected %0d", beat_counts_checked,
                         beats_sent[0], beats_due[0]));
        end
        void'(beats_due.pop_front());
        void'(beats_sent.pop_front());
        beat_counts_checked++;
      end

      // bounded waits
      if (damaged_units_out < damaged_units_in && cycle - unit_wait_start() > UNIT_WAIT) begin
        fail($sformatf("unit %0d: no unit-end record %0d cycles after its last beat (%0d records, %0d beats so far)",
                       damaged_units_out, UNIT_WAIT, rec_got, coef_got));
      end
      if ((rec_got < rec_count || coef_got < coef_count) && cycle - damaged_progress > STALL_WAIT) begin
        fail($sformatf("unit %0d: no transfer on any stream port for %0d cycles, with %0d of %0d records and %0d of %0d beats",
                       damaged_units_out, STALL_WAIT, rec_got, rec_count, coef_got, coef_count));
      end
    end
  end

  // EVENTS BY UNIT
  // UNSUPPORTED and SYNTAX_ERROR are read and cleared while the case runs. A read must show the events of
  // every unit ended before it began, and no event beyond those of the units ended before it returned and
  // the unit then in progress. The units ended during a read are only allowed in the next window, since the
  // clear after the read may take their events.
  logic [1:0] unit_required [0:STREAM_MAX-1];   // from the unit-end record
  logic [1:0] unit_allowed [0:STREAM_MAX-1];    // from every record of the unit
  localparam int EVENT_DELAY = 32;
  bit events_on;
  bit events_idle;
  int events_from;
  int events_allowed_from;
  int events_reads;

  function automatic logic [1:0] status_bits(input logic [1:0] status);
    return status == 2'd1 ? 2'b01 : status == 2'd2 ? 2'b10 : 2'b00;
  endfunction

  task automatic unit_events_table();
    int unit;
    unit = 0;
    unit_allowed[0] = 0;
    for (int i = 0; i < rec_count && unit < STREAM_MAX; i++) begin
      if (rec_mem[i][95:92] == 4'h1) unit_allowed[unit] |= status_bits(rec_mem[i][46:45]);
      if (rec_mem[i][95:92] == 4'hF) begin
        unit_required[unit] = status_bits(rec_mem[i][47:46]);
        unit_allowed[unit] |= unit_required[unit];
        unit++;
        if (unit < STREAM_MAX) unit_allowed[unit] = 0;
      end
    end
  endtask

  // one read of EVENTS and the clear of what it shows
  task automatic events_window();
    logic [31:0] data;
    logic [1:0] required;
    logic [1:0] allowed;
    int settled;
    int reached;
    // an event reaches EVENTS through the clamps and the axil_clk synchronizer some cycles after its record
    settled = damaged_units_out;
    while (settled > events_from && cycle - unit_end_cycle[settled - 1] < EVENT_DELAY) settled--;
    axil_read(ADDR_EVENTS, data);
    reached = damaged_units_out;
    required = 0;
    allowed = 0;
    for (int u = events_from; u < settled; u++) required |= unit_required[u];
    for (int u = events_allowed_from; u <= reached && u < expect_units; u++) allowed |= unit_allowed[u];
    if ((data[1:0] & required) != required || (data[1:0] & ~allowed) != 0) begin
      fail($sformatf("%s: EVENTS reads %h after units %0d to %0d, which need %b and allow %b", case_name, data,
                     events_from, settled - 1, required, allowed));
    end
    if (data[1:0] != 0) axil_write(ADDR_EVENTS, {30'd0, data[1:0]});
    events_from = damaged_units_out;
    events_allowed_from = settled;
    events_reads++;
  endtask

  task automatic damaged_events();
    forever begin
      events_idle = 1;
      while (!events_on) cycles(1);
      events_idle = 0;
      events_window();
      cycles(100);
    end
  endtask

  // one damaged case from a fresh reset, then a stop at a unit boundary
  task automatic damaged_case(input string name, input int gap_pct, input int ready_pct);
    reset_all();
    load_case(name);
    damaged_parameters = 0;
    for (int i = 0; i < rec_count; i++) begin
      if (rec_mem[i][95:92] == 4'h4) damaged_parameters = 1;
    end
    unit_events_table();
    check_restart();
    coef_ready_pct = ready_pct;
    rec_ready_pct = ready_pct;
    load_firmware(image_of_case());
    events_from = 0;
    events_allowed_from = 0;
    events_reads = 0;
    damaged_units_in = 0;
    damaged_units_out = 0;
    damaged_end_cycle = cycle;
    damaged_wait_max = 0;
    damaged_progress = cycle;
    picture_known = 0;
    beats_due.delete();
    beats_sent.delete();
    beats_in_macroblock = 0;
    positions_checked = 0;
    beat_counts_checked = 0;
    source_restart(gap_pct);
    damaged_on = 1;
    write_ctrl(CTRL_FW_VALID);
    events_on = 1;
    wait_outputs(4 * decode_timeout(), name);
    events_on = 0;
    while (!events_idle) cycles(1);
    events_window();
    damaged_on = 0;
    if (damaged_units_in != expect_units || damaged_units_out != expect_units) begin
      fail($sformatf("%s: %0d units sent and %0d unit-end records, for %0d units", name, damaged_units_in,
                     damaged_units_out, expect_units));
    end
    if (beats_due.size() != 0 || beats_sent.size() != 0 || beats_in_macroblock != 0) begin
      fail($sformatf("%s: %0d coded macroblocks without beats, %0d beat groups without a macroblock", name,
                     beats_due.size(), beats_sent.size()));
    end
    check_counts(expect_mbs, expect_units, name);
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 2000, {name, ": stop at the unit boundary"});
    $display("%s: %0d units, longest wait for a unit-end record %0d cycles, %0d positions and %0d beat counts checked, EVENTS read %0d times",
             name, expect_units, damaged_wait_max, positions_checked, beat_counts_checked, events_reads);
  endtask

  task automatic run_damaged();
    fork
      damaged_events();
    join_none
    damaged_case("damaged_h264", 20, 70);
    damaged_case("damaged_mpeg2", 10, 60);
    damaged_case("damaged_h264_extra", 20, 70);
  endtask

  // INSTRUCTION SET
  // fw/isa.hex on its own case, with both outputs often stalled. Records, beats, counters and events are
  // those that the instruction-set simulator gives.
  task automatic run_isa();
    int events;
    int held;
    int start;
    reset_all();
    load_case("isa");
    events = info_value("isa", "events");
    if (events < 0) fail({cases_dir, "isa/info.txt gives no events"});
    held = info_value("isa", "held_records");
    if (held < 0) fail({cases_dir, "isa/info.txt gives no held_records"});
    check_restart();
    coef_ready_pct = 0;
    rec_ready_pct = 40;
    source_restart(0);
    // The upper half is loaded first, so that a write to the lower half that also reaches the upper
    // macro spoils the program.
    load_image("fw/isa.hex");
    write_ctrl(ctrl_value & ~CTRL_FW_VALID);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "isa: firmware load");
    for (int half = 1; half >= 0; half--) begin
      axil_write(ADDR_UC_ADDR, 256 * half);
      for (int i = 256 * half; i < 256 * half + 256; i++) begin
        axil_write(ADDR_UC_DATA_LO, fw_mem[i][31:0]);
        axil_write(ADDR_UC_DATA_HI, fw_mem[i][63:32]);
      end
    end
    axil_expect(ADDR_UC_ADDR, 256, 32'h1FF, "isa: UC_ADDR after the lower half");
    write_ctrl(CTRL_FW_VALID);

    // COEFFICIENT OUTPUT HELD
    // Decode goes on until an MBSTART finds both store halves handed over, and stops there. A reset of the
    // switched domain in that state must free both halves, so the program then stops at the same place.
    for (int pass = 0; pass < 2; pass++) begin
      start = cycle;
      while (rec_got < held && cycle - start < 20000) @(negedge clk);
      cycles(500);
      if (rec_got != held || coef_got != 0) begin
        fail($sformatf("isa: %0d records and %0d beats with the coefficient output held (pass %0d), expected %0d and 0",
                       rec_got, coef_got, pass, held));
      end
      if (pass == 0) begin
        pwr_sw_rst_n <= 0;
        source_on = 0;
        cycles(12);
        check_restart();
        source_restart(0);
        pwr_sw_rst_n <= 1;
      end
    end
    coef_ready_pct = 60;
    wait_outputs(4 * decode_timeout(), "isa");
    check_counts(expect_mbs, expect_units, "isa");
    axil_expect(ADDR_EVENTS, events, 32'hF, "isa: EVENTS");
  endtask

  // REGISTER PORT
  task automatic run_axil();
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit aborted;
    logic [31:0] data;
    reset_all();
    check_on = 1;
    coef_count = 0;
    rec_count = 0;

    // reset values
    axil_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    axil_expect(ADDR_CTRL, 0, 32'hFFFFFFFF, "CTRL reset value");
    axil_expect(ADDR_STATUS, 0, STATUS_RUNNING | STATUS_ISOLATED | STATUS_CORE_RESET | STATUS_SLEEP_ACK,
                "STATUS reset value");
    axil_expect(ADDR_EVENTS, 0, 32'hFFFFFFFF, "EVENTS reset value");
    axil_expect(ADDR_UC_ADDR, 0, 32'hFFFFFFFF, "UC_ADDR reset value");
    axil_expect(ADDR_UC_DATA_LO, 0, 32'hFFFFFFFF, "UC_DATA_LO reset value");
    axil_expect(ADDR_UC_DATA_HI, 0, 32'hFFFFFFFF, "UC_DATA_HI reset value");
    axil_expect(ADDR_MB_COUNT, 0, 32'hFFFFFFFF, "MB_COUNT reset value");
    axil_expect(ADDR_UNIT_COUNT, 0, 32'hFFFFFFFF, "UNIT_COUNT reset value");
    axil_read(ADDR_CONFIG, data);
    if (data[3:0] != 4 && data[3:0] != 8) fail($sformatf("CONFIG reads %h: COEF_LANES is 4 or 8", data));
    if (irq) fail("irq high after reset");

    // unmapped addresses
    axil_expect(12'h028, 0, 32'hFFFFFFFF, "unmapped 0x028");
    axil_expect(12'hFFC, 0, 32'hFFFFFFFF, "unmapped 0xFFC");
    axil_write(12'h100, 32'hFFFFFFFF);
    axil_expect(12'h100, 0, 32'hFFFFFFFF, "unmapped 0x100 after a write");

    // read-only registers ignore writes
    axil_write(ADDR_ID, 32'h0);
    axil_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    axil_write(ADDR_MB_COUNT, 32'h1234);
    axil_expect(ADDR_MB_COUNT, 0, 32'hFFFF, "MB_COUNT after a write");
    axil_write(ADDR_CONFIG, 32'h0);
    axil_expect(ADDR_CONFIG, data, 32'hF, "CONFIG after a write");

    // read-write registers; wstrb is ignored
    write_ctrl(CTRL_IRQ_ENABLE);
    axil_expect(ADDR_CTRL, CTRL_IRQ_ENABLE, 32'h3, "CTRL");
    axil_write(ADDR_UC_ADDR, 32'h1FF);
    axil_expect(ADDR_UC_ADDR, 32'h1FF, 32'h1FF, "UC_ADDR");
    axil_acquire();
    axil_transfer(1, ADDR_UC_DATA_LO, 32'hA5C3_0F96, 4'h1, 0, 12'h0, write_response, read_data, read_response,
                  aborted);
    axil_busy = 0;
    if (write_response != RESP_OKAY) fail("write with a partial wstrb refused");
    axil_expect(ADDR_UC_DATA_LO, 32'hA5C3_0F96, 32'hFFFFFFFF, "UC_DATA_LO after a write with wstrb 0001");

    // same address written and read back to back, then offered in one cycle
    axil_write(ADDR_UC_DATA_LO, 32'h1357_9BDF);
    axil_expect(ADDR_UC_DATA_LO, 32'h1357_9BDF, 32'hFFFFFFFF, "UC_DATA_LO read after write");
    axil_acquire();
    axil_transfer(1, ADDR_UC_DATA_LO, 32'h2468_ACE0, 4'hF, 1, ADDR_UC_DATA_LO, write_response, read_data,
                  read_response, aborted);
    axil_busy = 0;
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data != 32'h2468_ACE0) begin
      fail($sformatf("write and read offered together: read %h, expected the written 24680ace", read_data));
    end
    if (axil_b_cycle > axil_r_cycle) fail("write and read offered together: read served first");

    // responses held while bready and rready are low
    axil_held_responses();

    // a commit while stopped: UC_ADDR increments
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stopped after reset");
    axil_write(ADDR_UC_ADDR, 32'h005);
    axil_write(ADDR_UC_DATA_LO, 32'h0);
    axil_write(ADDR_UC_DATA_HI, 32'h0);
    axil_expect(ADDR_UC_ADDR, 32'h006, 32'h1FF, "UC_ADDR after a commit");

    // a refused commit raises UCODE_REFUSED and irq
    load_case("short");
    load_firmware(image_of_case());
    write_ctrl(CTRL_FW_VALID);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, 20000, "running after FW_VALID");
    axil_write(ADDR_UC_ADDR, 32'h003);
    axil_write(ADDR_UC_DATA_LO, fw_mem[3][31:0]);
    axil_write_response(ADDR_UC_DATA_HI, fw_mem[3][63:32], write_response);
    if (write_response != RESP_SLVERR) fail("commit while running not refused");
    axil_expect(ADDR_UC_ADDR, 32'h003, 32'h1FF, "UC_ADDR after a refused commit");
    axil_expect(ADDR_EVENTS, EVENT_UCODE_REFUSED, 32'hF, "EVENTS after a refused commit");
    cycles(4);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    write_ctrl(CTRL_FW_VALID | CTRL_IRQ_ENABLE);
    cycles(4);
    if (!irq) fail("irq low with an event and IRQ_ENABLE set");
    axil_write(ADDR_EVENTS, 32'h7);
    axil_expect(ADDR_EVENTS, EVENT_UCODE_REFUSED, 32'hF, "EVENTS after writing ones to clear bits");
    axil_write(ADDR_EVENTS, 32'h8);
    axil_expect(ADDR_EVENTS, 0, 32'hF, "EVENTS after W1C");
    cycles(4);
    if (irq) fail("irq high after the event was cleared");

    // the image still decodes
    check_restart();
    source_restart(0);
    wait_outputs(decode_timeout(), "short case after register tests");

    // RST_N IN THE COMMIT HANDSHAKE
    // last, as it loads an image of its own
    commit_across_reset();
  endtask

  // The case's own image waits at NEXTUNIT while word 300 is offered with bit 0 changed, and rst_n falls a
  // number of clk cycles after the UC_DATA_HI write is offered, for 10 cycles. The commit must be refused
  // with nothing written or accepted with the word written. A unit after the reset runs word 300, whose
  // record tells which word is in the microcode. A word written is put back while the sequencer is stopped.
  localparam int COMMIT_WORD = 300;

  task automatic commit_across_reset();
    logic [1:0] response;
    logic [31:0] address;
    logic [31:0] events;
    logic [63:0] original;
    logic [63:0] changed;
    logic [96:0] kept_record;
    logic [96:0] changed_record;
    int refused;
    int written;
    load_case("commit_word");
    if (info_value("commit_word", "commit_word") != COMMIT_WORD ||
        $sscanf(info_text("commit_word", "changed_record"), "%h", changed_record) != 1) begin
      fail({cases_dir, "commit_word/info.txt: no record for a changed word 300"});
    end
    kept_record = rec_mem[0][96:0];
    if (kept_record == changed_record) fail("case commit_word: word 300 changed gives the same record");
    load_firmware({cases_dir, "commit_word/image.hex"});
    original = fw_mem[COMMIT_WORD][63:0];
    changed = original ^ 64'h1;
    write_ctrl(ctrl_value | CTRL_FW_VALID);
    refused = 0;
    written = 0;
    for (int spacing = 1; spacing <= 16; spacing++) begin
      wait_status(STATUS_RUNNING, STATUS_RUNNING, 20000, "running before a commit across rst_n");
      axil_write(ADDR_UC_ADDR, COMMIT_WORD);
      axil_write(ADDR_UC_DATA_LO, changed[31:0]);
      fork
        axil_write_response(ADDR_UC_DATA_HI, changed[63:32], response);
        begin
          // seen one clk cycle after the drive point that offers it
          do @(negedge clk); while (!(s_axil_wvalid && s_axil_awaddr == ADDR_UC_DATA_HI));
          cycles(spacing - 1);
          rst_n <= 0;
          cycles(10);
          rst_n <= 1;
        end
      join
      axil_read(ADDR_UC_ADDR, address);
      axil_read(ADDR_EVENTS, events);
      if (response == RESP_SLVERR) begin
        if (address[8:0] != COMMIT_WORD || !events[3]) begin
          fail($sformatf("commit with rst_n %0d cycles after the offer: SLVERR, but UC_ADDR %0d, EVENTS %h",
                         spacing, address[8:0], events));
        end
        rec_mem[0][96:0] = kept_record;
      end else if (response == RESP_OKAY) begin
        if (address[8:0] != COMMIT_WORD + 1 || events[3]) begin
          fail($sformatf("commit with rst_n %0d cycles after the offer: OKAY, but UC_ADDR %0d, EVENTS %h",
                         spacing, address[8:0], events));
        end
        rec_mem[0][96:0] = changed_record;
      end else begin
        fail($sformatf("commit with rst_n %0d cycles after the offer gave response %0d", spacing, response));
      end

      // the unit after the reset runs word 300
      if (response == RESP_OKAY) begin
        case_name = $sformatf("commit_word, OKAY with rst_n %0d cycles after the offer, so word %0d changed",
                              spacing, COMMIT_WORD);
      end else begin
        case_name = $sformatf("commit_word, SLVERR with rst_n %0d cycles after the offer, so word %0d kept",
                              spacing, COMMIT_WORD);
      end
      check_restart();
      source_restart(0);
      wait_outputs(decode_timeout(), "commit across rst_n");
      check_counts(expect_mbs, expect_units, "commit across rst_n");

      if (response == RESP_SLVERR) begin
        refused++;
        axil_write(ADDR_EVENTS, EVENT_UCODE_REFUSED);
      end else begin
        written++;
        write_ctrl(ctrl_value & ~CTRL_FW_VALID);
        wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop to put word 300 back");
        axil_write(ADDR_UC_ADDR, COMMIT_WORD);
        axil_write(ADDR_UC_DATA_LO, original[31:0]);
        axil_write(ADDR_UC_DATA_HI, original[63:32]);
        write_ctrl(ctrl_value | CTRL_FW_VALID);
      end
    end

    // word 300 put back
    rec_mem[0][96:0] = kept_record;
    case_name = "commit_word after the sweep, so word 300 put back";
    pwr_sw_rst_n <= 0;
    cycles(10);
    pwr_sw_rst_n <= 1;
    check_restart();
    source_restart(0);
    wait_outputs(decode_timeout(), "after the commits across rst_n");
    axil_expect(ADDR_EVENTS, 0, 32'hF, "EVENTS after the commits across rst_n");
    $display("axil: rst_n 1 to 16 cycles after a commit offered while running: %0d refused, %0d written", refused,
             written);
  endtask

  // a write of UC_DATA_LO and its read, each response held low-ready for four axil_clk cycles
  task automatic axil_held_responses();
    bit address_pending;
    bit data_pending;
    bit read_pending;
    bit address_taken;
    bit data_taken;
    int waited;
    axil_acquire();
    s_axil_bready <= 0;
    s_axil_rready <= 0;
    s_axil_awaddr <= ADDR_UC_DATA_LO;
    s_axil_awvalid <= 1;
    s_axil_wdata <= 32'h0F1E_2D3C;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1;
    address_pending = 1;
    data_pending = 1;
    waited = 0;
    while (address_pending || data_pending || !s_axil_bvalid) begin
      axil_sample_point();
      address_taken = address_pending && s_axil_awready;
      data_taken = data_pending && s_axil_wready;
      if (address_taken || data_taken) begin
        axil_drive_point();
        if (address_taken) s_axil_awvalid <= 0;
        if (data_taken) s_axil_wvalid <= 0;
        address_pending = address_pending && !address_taken;
        data_pending = data_pending && !data_taken;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) fail("held responses: no write response");
    end
    repeat (4) begin
      if (!s_axil_bvalid || s_axil_bresp != RESP_OKAY) fail("write response withdrawn while bready was low");
      axil_sample_point();
    end
    axil_drive_point();
    s_axil_bready <= 1;
    axil_sample_point();
    if (!s_axil_bvalid) fail("write response withdrawn before bready rose");
    axil_sample_point();
    if (s_axil_bvalid) fail("write response still valid after it was accepted");

    axil_drive_point();
    s_axil_araddr <= ADDR_UC_DATA_LO;
    s_axil_arvalid <= 1;
    read_pending = 1;
    waited = 0;
    while (read_pending || !s_axil_rvalid) begin
      axil_sample_point();
      if (read_pending && s_axil_arready) begin
        read_pending = 0;
        axil_drive_point();
        s_axil_arvalid <= 0;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) fail("held responses: no read data");
    end
    repeat (4) begin
      if (!s_axil_rvalid || s_axil_rresp != RESP_OKAY || s_axil_rdata != 32'h0F1E_2D3C) begin
        fail($sformatf("read data %h changed or withdrawn while rready was low", s_axil_rdata));
      end
      axil_sample_point();
    end
    axil_drive_point();
    s_axil_rready <= 1;
    axil_sample_point();
    if (!s_axil_rvalid) fail("read data withdrawn before rready rose");
    axil_sample_point();
    if (s_axil_rvalid) fail("read data still valid after it was accepted");
    axil_busy = 0;
  endtask

  // with +verbose, EVENTS changes are printed with the output counts
  task automatic watch_events();
    logic [31:0] data;
    logic [31:0] last;
    last = 0;
    forever begin
      axil_read(ADDR_EVENTS, data);
      if (data != last) $display("EVENTS %h at cycle %0d: %0d records, %0d beats, %0d stream beats accepted", data,
                                 cycle, rec_got, coef_got, source_accepted);
      last = data;
      cycles(20);
    end
  endtask

  // MAIN
  initial begin
    failed = 0;
    coef_checked = 0;
    rec_checked = 0;
    monitor_on = 0;
    cycle = 0;
    watchdog_cycles = 1000000;
    check_on = 0;
    source_on = 0;
    sink_stall = 0;
    coef_ready_pct = 100;
    rec_ready_pct = 100;
    rec_hold_min = 0;
    rec_hold_max = 0;
    rec_hold_left = 0;
    rec_open_min = 1;
    rec_open_max = 8;
    rec_open_left = 0;
    rule_on = 0;
    rate_on = 0;
    sleep_watch = 0;
    fill_watch = 0;
    background_on = 0;
    background_idle = 1;
    axil_busy = 0;
    rst_n_q = 0;
    rst_n_axil_q = 0;
    pwr_sw_rst_n_q = 0;
    s_axil_aresetn_q = 0;
    core_reset_tail = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    pwr_sw_rst_n = 0;
    pwr_sleep_req = 0;
    pwr_iso_en = 0;
    scan_en = 0;
    scan_in = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    cases_dir = `VLD_CASES;
    void'($value$plusargs("cases=%s", cases_dir));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (verbose) begin
      fork
        begin
          wait (monitor_on);
          watch_events();
        end
      join_none
    end
    case (test_name)
      "workload": run_workload();
      // one field a cycle, short Exp-Golomb codes in one, a first-level table hit in two
      "rates": run_rates();
      "isa": run_isa();
      "coef_rate": run_coef_rate();
      "mpeg2": run_mpeg2();
      "h264_p": run_h264_p();
      "resets": run_resets();
      "sleep": run_sleep();
      "backpressure": run_backpressure();
      "fw_reload": run_fw_reload();
      "axil": run_axil();
      "damaged": run_damaged();
      "long_counts": run_long_counts();
      default: fail({"unknown test ", test_name});
    endcase
    if (!failed) begin
      $display("%s: %0d cycles, %0d coefficient beats and %0d records checked", test_name, cycle, coef_checked,
               rec_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
