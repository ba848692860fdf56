`timescale 1ns/1ps

`ifndef VLD_CASES
`define VLD_CASES "tests/cases/"
`endif

module vld_wide_extra_tb;

  // SIZES AND ADDRESSES
  localparam int STREAM_MAX = 32768;
  localparam int COEF_MAX = 131072;
  localparam int REC_MAX = 65536;
  localparam int FW_WORDS = 1024;
  localparam int FW_BANK_WORDS = 256;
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

  localparam logic [31:0] ID_VALUE = 32'h564C5702;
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
  localparam logic [31:0] UC_ADDR_MASK = 32'h3FF;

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

  vld_wide dut (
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
  string fw_root;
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
    rule_on = 0;
    foreach (stream_mem[i]) stream_mem[i] = {1'b1, 147'b0};
    foreach (coef_mem[i]) coef_mem[i] = {1'b1, 131'b0};
    foreach (rec_mem[i]) rec_mem[i] = {1'b1, 99'b0};
    if (!file_exists({directory, "stream.hex"})) begin
      fail({"missing ", directory, "stream.hex"});
    end
    $readmemh({directory, "stream.hex"}, stream_mem);
    // the rate cases carry no expected outputs: each unit ends with its unit-end record alone
    raw_case = info_text(name, "format") == "raw";
    if (!raw_case || file_exists({directory, "coef.hex"})) begin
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

  // a case of records by rule, with its stream and sample.hex
  task automatic load_rule_case(input string name);
    string directory;
    int handle;
    int index;
    logic [99:0] word;
    directory = {cases_dir, name, "/"};
    case_name = name;
    source_on = 0;
    rule_first = info_value(name, "rule_first");
    rule_width = info_value(name, "rule_width");
    rule_pairs = info_value(name, "rule_pairs");
    rec_count = info_value(name, "records");
    expect_mbs = info_value(name, "macroblocks");
    expect_units = info_value(name, "units");
    if (rule_first <= 0 || rule_width <= 0 || rule_pairs <= 0 || rec_count <= 0 || expect_units <= 0) begin
      fail({cases_dir, name, "/info.txt lacks rule_first, rule_width, rule_pairs, records or units"});
    end
    foreach (stream_mem[i]) stream_mem[i] = {1'b1, 147'b0};
    if (!file_exists({directory, "stream.hex"})) fail({"missing ", directory, "stream.hex"});
    $readmemh({directory, "stream.hex"}, stream_mem);
    stream_count = 0;
    while (stream_count < STREAM_MAX && !stream_mem[stream_count][147]) stream_count++;
    if (stream_count == 0 || stream_count == STREAM_MAX) fail($sformatf("%sstream.hex holds %0d beats", directory, stream_count));
    case_mpeg2 = stream_mem[0][23:0] == 24'h010000;
    coef_count = 0;
    rule_sample.delete();
    handle = $fopen({directory, "sample.hex"}, "r");
    if (handle == 0) fail({"missing ", directory, "sample.hex"});
    while ($fscanf(handle, "%h %h", index, word) == 2) rule_sample[index] = word[96:0];
    $fclose(handle);
    for (int i = 0; i < rec_count; i++) begin
      if ((i < rule_first + 2 || i >= rule_first + 2 * rule_pairs) && !rule_sample.exists(i)) begin
        fail($sformatf("%ssample.hex lacks record %0d, which the rule does not give", directory, i));
      end
    end
    expect_unsupported = 0;
    expect_syntax_error = 0;
    foreach (rule_sample[i]) begin
      if (i >= rule_first && i < rule_first + 2 * rule_pairs && rule_sample[i] != rule_record(i)) begin
        fail($sformatf("%ssample.hex record %0d differs from the rule's %h", directory, i, rule_record(i)));
      end
      if (rule_sample[i][95:92] == 4'hF && rule_sample[i][47:46] == 2'd1) expect_unsupported = 1;
      if (rule_sample[i][95:92] == 4'hF && rule_sample[i][47:46] == 2'd2) expect_syntax_error = 1;
    end
    rule_on = 1;
  endtask

  // The images stand in the tree that holds the default cases, so a design file that moves the cases
  // moves the images with them.
  function automatic string tree_root(input string cases);
    int length;
    length = cases.len();
    if (length > 12 && cases.substr(length - 12, length - 1) == "tests/cases/") return cases.substr(0, length - 13);
    return "";
  endfunction

  function automatic string image_path(input string name);
    return {fw_root, "fw/", name, ".hex"};
  endfunction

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
  int rec_every;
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

  // A record equal to refuse_record is refused at the port for refuse_cycles cycles, so that it stays at the
  // head of the record queue whatever the ready draw.
  logic rec_ready_draw;
  logic [96:0] refuse_record;
  int refuse_cycles;
  logic rec_refused;

  // With rec_hold_max above 0 the record receiver holds m_axis_rec_tready low for rec_hold_min to
  // rec_hold_max cycles at a time, and takes records for rec_open_min to rec_open_max cycles in between (1 to
  // 32 unless a run sets them).
  int rec_hold_min;
  int rec_hold_max;
  int rec_hold_left;
  int rec_open_min;
  int rec_open_max;
  bit rec_hold_low;

  always @(posedge clk) begin
    m_axis_coef_tready <= !sink_stall && (coef_ready_pct >= 100 || int'($urandom_range(99)) < coef_ready_pct);
    if (rec_hold_max > 0) begin
      if (rec_hold_left <= 0) begin
        rec_hold_low = !rec_hold_low;
        rec_hold_left = rec_hold_low ? int'($urandom_range(rec_hold_max, rec_hold_min))
                                     : int'($urandom_range(rec_open_max, rec_open_min));
      end
      rec_hold_left--;
    end else begin
      rec_hold_low = 0;
    end
    rec_ready_draw <= !sink_stall && !rec_hold_low &&
                      ((rec_every > 0) ? (cycle % rec_every == 0) :
                                         (rec_ready_pct >= 100 || int'($urandom_range(99)) < rec_ready_pct));
    if (rec_refused) refuse_cycles <= refuse_cycles - 1;
  end

  assign rec_refused = refuse_cycles > 0 && m_axis_rec_tvalid &&
                       {m_axis_rec_tlast, m_axis_rec_tdata} == refuse_record;
  assign m_axis_rec_tready = rec_ready_draw && !rec_refused;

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

  // RECORDS BY RULE
  // A case with more records than rec_mem holds gives sample.hex: its records before and after a run of
  // skipped macroblocks and some inside it, each after its index. From rule_first on, each header record of
  // the run is the first one with its position counted along rows of rule_width macroblocks, and each vector
  // record repeats the first one.
  bit rule_on;
  int rule_first;
  int rule_pairs;
  int rule_width;
  logic [96:0] rule_sample [int];
  logic [96:0] rec_expected;

  function automatic logic [96:0] rule_record(input int index);
    logic [96:0] word;
    int pair;
    pair = (index - rule_first) / 2;
    if ((index - rule_first) % 2 == 1) return rule_sample[rule_first + 1];
    word = rule_sample[rule_first];
    word[91:83] = 9'(pair % rule_width);
    word[82:74] = 9'(pair / rule_width);
    return word;
  endfunction

  function automatic logic [96:0] expected_record(input int index);
    if (!rule_on) return rec_mem[index][96:0];
    if (index >= rule_first && index < rule_first + 2 * rule_pairs) return rule_record(index);
    return rule_sample[index];
  endfunction

  always @(posedge clk) begin
    if (reset_acted && m_axis_rec_tvalid && m_axis_rec_tready) begin
      rec_expected = (rec_got < rec_count) ? expected_record(rec_got) : '0;
      if (!check_on) begin
        fail("record while the bench expects none");
      end else if (rec_got >= rec_count) begin
        fail($sformatf("extra record %0d (case %s has %0d): kind %0d tdata %h", rec_got, case_name, rec_count,
                       m_axis_rec_tdata[95:92], m_axis_rec_tdata));
      end else if ({m_axis_rec_tlast, m_axis_rec_tdata} != rec_expected) begin
        fail($sformatf("record %0d of case %s: expected tlast %0d kind %0d tdata %h, got tlast %0d kind %0d tdata %h",
                       rec_got, case_name, rec_expected[96], rec_expected[95:92], rec_expected[95:0],
                       m_axis_rec_tlast, m_axis_rec_tdata[95:92], m_axis_rec_tdata));
      end
      rec_cycle[rec_got] = cycle;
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
    end else if (check_on && m_axis_rec_tvalid && !header_hold_counted && rec_got + 1 < rec_count) begin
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
  bit pwr_sw_rst_n_q;
  bit s_axil_aresetn_q;
  bit rst_n_axil_q;         // rst_n at the last axil_clk edge
  logic [2:0] axil_ready_q; // awready, wready and arready at the last axil_clk edge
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
        // A ready raised at the axil_clk edge before rst_n fell stays high until its transfer at this edge.
        if (!rst_n_q && (s_axil_awready || s_axil_wready || s_axil_arready) &&
            (!rst_n_axil_q || ({s_axil_awready, s_axil_wready, s_axil_arready} & axil_ready_q) != 0)) begin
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
    if (axil_clk) begin
      s_axil_aresetn_q = s_axil_aresetn;
      rst_n_axil_q = rst_n;
      axil_ready_q = {s_axil_awready, s_axil_wready, s_axil_arready};
    end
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
    write_words(0, FW_WORDS);
    axil_expect(ADDR_UC_ADDR, 0, UC_ADDR_MASK, "UC_ADDR after 1,024 commits from 0");
  endtask

  // count words from first on, with UC_ADDR written once and wrapping from 1,023 to 0
  task automatic write_words(input int first, input int count);
    axil_write(ADDR_UC_ADDR, first);
    for (int i = 0; i < count; i++) begin
      axil_write(ADDR_UC_DATA_LO, fw_mem[(first + i) % FW_WORDS][31:0]);
      axil_write(ADDR_UC_DATA_HI, fw_mem[(first + i) % FW_WORDS][63:32]);
    end
  endtask

  // the four macros of 256 words in the order given, each written from its first address
  task automatic write_banks(input int order [4], input string what);
    for (int b = 0; b < 4; b++) begin
      write_words(FW_BANK_WORDS * order[b], FW_BANK_WORDS);
      axil_expect(ADDR_UC_ADDR, (FW_BANK_WORDS * (order[b] + 1)) % FW_WORDS, UC_ADDR_MASK,
                  $sformatf("%s: UC_ADDR after the macro at %0d", what, FW_BANK_WORDS * order[b]));
    end
  endtask

  // The reset entry is moved into the top macro, so every start fetches from it: word 0 jumps to word 768,
  // which holds the image's own word 0 and falls through to word 769, a jump to word 1,023, which jumps back
  // to word 1. A call or branch at word 0 still works, since its next address leads back. Rows 0 and 1 hold
  // code in every other macro, so a top word that reaches another macro, or another macro's word that
  // reaches the top one, spoils the program.
  localparam logic [63:0] NOP_JUMP = 64'h0000_0100_0000_0000;   // op NOP, flow JUMP, target 0

  function automatic logic [63:0] jump_to(input int target);
    return NOP_JUMP | (64'(target) << 30);
  endfunction

  task automatic entry_in_top_bank();
    int top;
    top = FW_WORDS - FW_BANK_WORDS;
    if (fw_mem[top][63:0] != 0 || fw_mem[top + 1][63:0] != 0 || fw_mem[FW_WORDS - 1][63:0] != 0) begin
      fail("the image uses words 768, 769 or 1,023");
    end
    if (fw_mem[0][63:59] == 5'd14) fail("the image's reset entry is a LOOP, which cannot be moved");
    fw_mem[top] = {1'b0, fw_mem[0][63:0]};
    fw_mem[top + 1] = {1'b0, jump_to(FW_WORDS - 1)};
    fw_mem[FW_WORDS - 1] = {1'b0, jump_to(1)};
    fw_mem[0] = {1'b0, jump_to(top)};
  endtask

  // a program case brings its own image
  function automatic string image_of_case();
    if (file_exists({cases_dir, case_name, "/image.hex"})) return {cases_dir, case_name, "/image.hex"};
    return image_path(case_mpeg2 ? "mpeg2" : "h264");
  endfunction

  // wait for every expected output, then make sure nothing follows
  task automatic wait_outputs(input int timeout, input string what);
    int start;
    start = cycle;
    while (coef_got < coef_count || rec_got < rec_count) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: case %s gave %0d of %0d coefficient beats and %0d of %0d records in %0d cycles (%0d of %0d stream beats accepted)",
                       what, case_name, coef_got, coef_count, rec_got, rec_count, timeout, source_accepted,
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

  // one case from a fresh reset with its format's image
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
    load_firmware(image_path(name));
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

    // stray start codes in sequence header and picture units, and codes that are none, the records seldom
    // taken
    axil_write(ADDR_EVENTS, 32'h7);
    follow_case("mpeg2_stray", 10, 100, 20, mbs, units);
    if (!expect_syntax_error) fail("case mpeg2_stray has no unit with status 2");
    axil_expect(ADDR_EVENTS, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR,
                EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR | EVENT_OVERRUN, "mpeg2_stray: EVENTS");

    // the firmware's case of stray start codes, among them a prefix in a unit's last bytes; no unit of
    // either case reads past its end, since the search only peeks there, so OVERRUN stays clear
    axil_write(ADDR_EVENTS, 32'h7);
    follow_case("fw_stray_mpeg2", 0, 100, 100, mbs, units);
    axil_expect(ADDR_EVENTS, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR,
                EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR | EVENT_OVERRUN, "fw_stray_mpeg2: EVENTS");

    // 4:2:2 pictures whose quant matrix extensions load the chroma matrices, every matrix record compared
    axil_write(ADDR_EVENTS, 32'h7);
    follow_case("mpeg2_chroma_matrices", 0, 100, 100, mbs, units);
    check_events("mpeg2_chroma_matrices");
  endtask

  // Records held for 100 to 1,500 cycles at a time, so that a unit's end waits for the receiver while the
  // next unit is parsed and ends: slices each followed by a NAL unit of type 20, and MPEG-2 groups of an I
  // picture and a B picture. Last, holds of 200 to 2,000 cycles with 1 to 30 cycles of ready between, under
  // programs whose MBENDs follow each other with no MBSTART between them, so that an MBEND waits while the
  // header record of the one before it is held.
  localparam int HELD_HEADERS_MIN = 6;

  task automatic run_backpressure();
    string programs [2] = '{"held_headers", "held_headers_mpeg2"};
    decode_case("dc_after_dense", 30, 50);
    rec_hold_min = 100;
    rec_hold_max = 1500;
    decode_case("held_unit_end", 0, 100);
    decode_case("held_unit_end_mpeg2", 0, 100);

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
    rec_open_max = 32;
  endtask

  // the next case of a run, from its first parameter set on, with the image and counters of the cases before
  task automatic follow_case(input string name, input int gap_pct, input int coef_pct, input int rec_pct,
                             inout int mbs, inout int units);
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    load_case(name);
    check_restart();
    coef_ready_pct = coef_pct;
    rec_ready_pct = rec_pct;
    source_restart(gap_pct);
    wait_outputs(4 * decode_timeout(), name);
    check_counts(mbs + expect_mbs, units + expect_units, name);
  endtask

  // Cycles a macroblock of each slice of fw_timing, from the second macroblock's header record to the last
  // one's, in the order of the case's slices.
  localparam int TIMED_SLICES = 17;
  localparam string TIMED_NAMES [TIMED_SLICES] = '{
    "16x16_ref1", "16x8_ref1", "8x16_ref1", "8x8_ref1", "8x4_ref1", "4x8_ref1", "4x4_ref1", "8x8ref0_ref2",
    "16x16_ref16", "16x8_ref16", "8x16_ref16", "8x8_ref16", "4x4_ref16", "pcm_i_slice", "pcm_p_slice",
    "skip_ref1", "4x4_skip_ref1"
  };

  // Bounds of the specification's Cycles section, in cycles a macroblock, 0 for a slice without one. With
  // records taken slowly, a P_Skip after sixteen vector records keeps its pace only because its context is
  // loaded while MBEND still sends them.
  function automatic real timing_bound(input string name);
    case (name)
      "skip_ref1": return 20.2;
      "4x4_skip_ref1": return 135.7;
      "skip_ref1_slow_records": return 24.0;
      "4x4_skip_ref1_slow_records": return 185.5;
      default: return 0.0;
    endcase
  endfunction

  task automatic type_cycles(input string suffix, input int first);
    int headers [$];
    int timed;
    real cycles_each;
    real bound;
    string name;
    timed = 0;
    for (int i = 0; i < rec_count; i++) begin
      if (rec_mem[i][95:92] == 4'h1) headers.push_back(i);
      if (rec_mem[i][95:92] == 4'hF) begin
        if (headers.size() == 33) begin
          if (timed >= first && timed < TIMED_SLICES) begin
            name = {TIMED_NAMES[timed], suffix};
            cycles_each = real'(rec_cycle[headers[32]] - rec_cycle[headers[1]]) / 31.0;
            $display("FIGURE mb_cycles_%s %0.2f", name, cycles_each);
            bound = timing_bound(name);
            if (bound > 0.0 && cycles_each > bound) begin
              fail($sformatf("fw_timing: slice %s takes %0.2f cycles a macroblock, above its bound of %0.2f",
                             name, cycles_each, bound));
            end
          end
          timed++;
        end
        headers.delete();
      end
    end
    if (timed != TIMED_SLICES) begin
      fail($sformatf("fw_timing holds %0d slices of 33 macroblocks, not %0d", timed, TIMED_SLICES));
    end
  endtask

  task automatic run_h264_p();
    int mbs;
    int units;
    decode_case("h264_p", 0, 100);
    mbs = 0;
    units = 0;

    // 16, 5 and 2 active references over every shape, then 17 (status 1) and a ref_idx_l0 above the count
    // (status 2); the records seldom taken
    follow_case("references_16", 0, 100, 20, mbs, units);
    if (!expect_unsupported || !expect_syntax_error) fail("case references_16 lacks a unit with status 1 or 2");
    axil_expect(ADDR_EVENTS, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR, 32'hF, "references_16: EVENTS");
    cycles(4);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    write_ctrl(ctrl_value | CTRL_IRQ_ENABLE);
    cycles(8);
    if (!irq) fail("irq low with UNSUPPORTED set and IRQ_ENABLE set");
    axil_write(ADDR_EVENTS, EVENT_UNSUPPORTED);
    cycles(8);
    if (!irq) fail("irq low with SYNTAX_ERROR still set");
    axil_write(ADDR_EVENTS, EVENT_SYNTAX_ERROR);
    cycles(8);
    if (irq) fail("irq high after UNSUPPORTED and SYNTAX_ERROR were cleared");

    // every P macroblock and sub-macroblock type beside each other, the records seldom taken and the
    // coefficients often stalled, so that sixteen vector records queue behind a slow receiver
    follow_case("p_partitions", 0, 40, 10, mbs, units);
    check_events("p_partitions");

    // P_Skip beside an Intra 4x4, Intra 16x16 and I_PCM left neighbour
    follow_case("p_skip_intra_left", 30, 100, 100, mbs, units);
    check_events("p_skip_intra_left");

    // Intra 4x4 blocks beside inter macroblocks with constrained intra prediction
    follow_case("constrained_intra", 0, 100, 100, mbs, units);
    check_events("constrained_intra");

    // sub-macroblock partitions along the picture's edges and under a slice start, the stream starved
    follow_case("partition_edges", 90, 100, 50, mbs, units);
    check_events("partition_edges");

    // I_PCM in I and P slices, last in a unit with and without a stop bit, and cut short by its unit's end
    follow_case("pcm", 20, 30, 100, mbs, units);
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR | EVENT_OVERRUN, 32'hF, "pcm: EVENTS");
    axil_write(ADDR_EVENTS, 32'h7);

    // two rows of 480 P macroblocks, the widest picture, at full rate
    follow_case("row_480", 0, 100, 100, mbs, units);
    check_events("row_480");

    // the firmware's case of every type against 1, 2 and 16 references, a ref_idx_l0 beyond the count in
    // each type, sub_mb_type 4 and I_PCM cut short, with the stream often starved
    follow_case("fw_partitions", 50, 70, 70, mbs, units);
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, EVENT_UNSUPPORTED | EVENT_SYNTAX_ERROR, "fw_partitions: EVENTS");
    axil_write(ADDR_EVENTS, 32'h7);

    // slices of 33 macroblocks of one type without residual, then P_Skip alone and between P_8x8 macroblocks
    // of sixteen 4x4, timed in steady state
    follow_case("fw_timing", 0, 100, 100, mbs, units);
    check_events("fw_timing");
    type_cycles("", 0);

    // the same with a receiver that takes a record only in every twelfth cycle of the bench's count, so that
    // MBEND's records outlast the parsing of the next macroblock; only the P_Skip slices are timed
    rec_every = 12;
    follow_case("fw_timing", 0, 100, 100, mbs, units);
    check_events("fw_timing with slow records");
    type_cycles("_slow_records", TIMED_SLICES - 2);
    rec_every = 0;

    // every CAVLC code count and zero count, from its sequence parameter set on, with the stream starved so
    // that fields wait for it, and both outputs often stalled
    mbs = mbs + expect_mbs;
    units = units + expect_units;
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

    // An 8K-class P slice whose data is one mb_skip_run of 69,632, so the firmware's LOOP counts above 16
    // bits. Each skipped macroblock sends its header and vector record; MB_COUNT wraps at 16 bits.
    mbs = mbs + expect_mbs;
    units = units + expect_units;
    axil_write(ADDR_EVENTS, 32'h7);
    load_rule_case("skip_run_8k");
    check_restart();
    coef_ready_pct = 100;
    rec_ready_pct = 100;
    source_restart(0);
    wait_outputs(40 * rule_pairs, "skip_run_8k");
    if (rec_got != rec_count) fail($sformatf("skip_run_8k: %0d records, not %0d", rec_got, rec_count));
    rule_on = 0;
    check_counts(mbs + expect_mbs, units + expect_units, "skip_run_8k");
    check_events("skip_run_8k");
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
    axil_transfer(1, ADDR_UC_ADDR, 32'h2A5, 4'hF, 1, ADDR_UC_ADDR, write_response, read_data, read_response, aborted);
    axil_busy = 0;
    if (aborted || write_response != RESP_OKAY || read_response != RESP_OKAY || read_data[9:0] != 10'h2A5) begin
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

    // RST_N AND PWR_SW_RST_N INSIDE PARTITIONED P MACROBLOCKS
    // The records are seldom taken, so vector records of the slice's macroblocks wait in the motion-vector
    // unit when the reset comes. The whole case then decodes again from its first beat.
    load_case("p_partitions");
    for (int which = 0; which < 2; which++) begin
      check_restart();
      coef_ready_pct = 50;
      rec_ready_pct = 10;
      source_restart(0);
      wait_last_unit("reset in p_partitions");
      start = cycle;
      single = rec_got + 40;
      while (rec_got < single) begin
        @(negedge clk);
        if (cycle - start > decode_timeout()) fail("reset in p_partitions: the slice's records stopped");
      end
      axil_sample_point();
      if (which == 0) rst_n <= 0;
      else pwr_sw_rst_n <= 0;
      source_on = 0;
      cycles(12);
      axil_sample_point();
      check_restart();
      coef_ready_pct = 100;
      rec_ready_pct = 100;
      source_restart(10);
      rst_n <= 1;
      pwr_sw_rst_n <= 1;
      axil_drive_point();
      first_cycle_access(which == 0 ? "rst_n in p_partitions" : "pwr_sw_rst_n in p_partitions");
      wait_outputs(decode_timeout(), "decode after a reset in p_partitions");
      check_counts(expect_mbs, expect_units, "after a reset in p_partitions");
      check_events("after a reset in p_partitions");
    end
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
    // The image's reset entry runs through the top macro, so the decode after the wake shows that all four
    // macros kept their words.
    reset_all();
    load_case("workload");
    load_image(image_path("h264"));
    entry_in_top_bank();
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "sleep: firmware load");
    write_image();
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

    // The firmware is not loaded again. One commit while isolated, with FW_VALID still set, is accepted: the
    // image's own word 1,023, after which UC_ADDR wraps to 0.
    axil_expect(ADDR_STATUS, STATUS_ISOLATED, STATUS_ISOLATED, "STATUS.ISOLATED before the commit");
    axil_write(ADDR_UC_ADDR, FW_WORDS - 1);
    axil_write(ADDR_UC_DATA_LO, fw_mem[FW_WORDS - 1][31:0]);
    axil_write(ADDR_UC_DATA_HI, fw_mem[FW_WORDS - 1][63:32]);
    axil_expect(ADDR_UC_ADDR, 0, UC_ADDR_MASK, "UC_ADDR after a commit at 1,023 while isolated");
    axil_expect(ADDR_CTRL, CTRL_FW_VALID, 32'h3, "CTRL while isolated");
    if (coef_got != beats || rec_got != records) fail("sleep: output during the commit while isolated");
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

    // ISOLATION WITHOUT A POWER-DOWN
    // The controller isolates and then releases the isolation with the supply and pwr_sw_rst_n left on. The
    // request falls while isolated, with the short case's first beat waiting at the port. The switched clock
    // is stopped, so the FIFO inside the clamps must take no beat either, and the case decodes once after the
    // wake. A clock that runs while isolated lets the FIFO take the held beat in every cycle.
    units = units + expect_units;
    mbs = mbs + expect_mbs;

    // Filler units bring UNIT_COUNT to 127, so that its seven low bits are set when the clamps close.
    while (units < 127) begin
      check_restart();
      source_restart(0);
      wait_outputs(decode_timeout(), "filler units before the isolation");
      units = units + expect_units;
    end
    check_counts(mbs, units, "before the isolation without a power-down");

    pwr_sleep_req <= 1;
    start = cycle;
    while (!pwr_sleep_ack) begin
      @(negedge clk);
      if (cycle - start > 2000) fail("sleep: no pwr_sleep_ack before the isolation without a power-down");
    end
    pwr_iso_en <= 1;
    @(negedge clk);
    start = cycle;
    while (!pwr_iso_ack) begin
      @(negedge clk);
      if (cycle - start > 3) fail("sleep: pwr_iso_ack not up within three cycles of pwr_iso_en");
    end

    // counters and run state read through the clamps
    check_counts(0, 0, "while isolated");
    axil_expect(ADDR_STATUS, STATUS_ISOLATED, STATUS_ISOLATED | STATUS_RUNNING | STATUS_STOPPED, "STATUS while isolated");
    load_case("short");
    check_restart();
    source_restart(0);
    cycles(10);
    pwr_sleep_req <= 0;
    cycles(40);
    if (source_accepted != 0) fail("sleep: stream beat accepted while isolated without a power-down");
    pwr_iso_en <= 0;
    wait_outputs(decode_timeout(), "short case after an isolation without a power-down");
    check_counts(mbs + expect_mbs, units + expect_units, "after an isolation without a power-down");
  endtask

  // FIRMWARE RELOAD
  task automatic run_fw_reload();
    logic [1:0] response;
    int short_mbs;
    int short_units;
    reset_all();
    load_case("short");
    if (case_mpeg2) fail("the short case must be H.264 for the reload run");
    load_firmware(image_path("h264"));
    write_ctrl(CTRL_FW_VALID);
    check_restart();
    source_restart(0);

    // a commit while the sequencer runs is refused; the word offered is the image's own, in the top macro
    wait_last_unit("fw_reload");
    axil_write(ADDR_UC_ADDR, 32'h310);
    axil_write(ADDR_UC_DATA_LO, fw_mem[32'h310][31:0]);
    axil_write_response(ADDR_UC_DATA_HI, fw_mem[32'h310][63:32], response);
    if (response != RESP_SLVERR) fail($sformatf("commit while running gave response %0d, not SLVERR", response));
    axil_expect(ADDR_EVENTS, EVENT_UCODE_REFUSED, EVENT_UCODE_REFUSED, "UCODE_REFUSED after a refused commit");
    axil_expect(ADDR_UC_ADDR, 32'h310, UC_ADDR_MASK, "UC_ADDR after a refused commit");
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

    // The other format's image, with its reset entry in the top macro, written from UC_ADDR 1,023 on: word
    // 1,023 first, then 0 to 1,022 after the wrap. Words 768 to 1,022 follow those of the other macros, so one
    // that lands in a lower macro spoils the program there.
    load_case("mpeg2");
    load_image(image_path("mpeg2"));
    entry_in_top_bank();
    write_words(FW_WORDS - 1, FW_WORDS);
    axil_expect(ADDR_UC_ADDR, FW_WORDS - 1, UC_ADDR_MASK, "UC_ADDR after 1,024 commits from 1,023");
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
    // its results in header records. Its subroutines stand in the upper two banks of the microcode.
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop before the microcode case");
    load_case("microcode");
    load_image({cases_dir, "microcode/image.hex"});
    write_image();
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
    run_bench_program();
    run_status_program();
  endtask

  // A PROGRAM BUILT BY THE BENCH
  // It runs once after its load and once more after a reset of the switched domain. First it sends the
  // MPEG-2 vector predictors at MBEND before and after two M2MV: each pass must begin with both at 0,
  // whatever vectors the units decoded before the reset. Then an H.264 P_8x8 macroblock of sixteen 4x4
  // sub-partitions with a seventeenth MVD, at the picture's first macroblock with all differences 0, so every
  // vector is 0: the seventeenth MVD sends no record.
  // Three more P macroblocks follow in the same picture row. The first has the 8x8 quadrant 2 and then the
  // last 4x4 sub-partition of quadrant 3 alone, whose neighbours A, B and D inside the macroblock are not
  // decoded, so its vector is its difference. Then the picture is two macroblocks wide: (1, 0) starts a slice
  // and writes its vector to the context, and (0, 0) is decoded with the slice's first macroblock in row 511.
  // Row 0 has no row above it, so the above-right neighbour stays unavailable and the vector is 0.
  // Last come four intra macroblocks, with the Intra 4x4 modes read from a unit of the bench's own. (0, 0)
  // reads flag 0 and rem 0 for every block, which leaves modes 0, 1, 1 and 0 in its bottom row. (2, 0) and
  // (1, 0) are not Intra 4x4, so (2, 0) writes modes 2 to its column, and the MBSTART of (1, 0) waits for the
  // load of columns 1 and 2, after which the context macro of even columns holds column 2 at its output.
  // Five RECORDs follow. The bench refuses the first at the port for REFUSE_CYCLES cycles, so three more fill
  // the record queue behind it and the fifth waits in the motion-vector unit. MB_X returns to 0 and the
  // MBSTART of (0, 1) issues while that unit is busy, so the load of column 0 starts only after the port takes
  // the first record, and the MBSTART completes in the first cycle in which its context is loaded, however
  // many cycles the sequencer takes to issue it. (0, 1) takes every predicted mode, and those of its top row
  // must come from the bottom row of (0, 0).
  localparam int REFUSE_CYCLES = 200;
  localparam logic [96:0] HELD_RECORD = {1'b1, 4'hE, 92'd0};
  localparam logic [96:0] FILL_RECORD = {1'b1, 4'hD, 92'd0};

  function automatic logic [64:0] instruction(input int op, input int rd, input int ra, input int rb,
                                              input int flow, input int target, input int operand);
    return {1'b0, 5'(op), 5'(rd), 5'(ra), 5'(rb), 4'(flow), 10'(target), 30'(operand)};
  endfunction

  function automatic logic [64:0] move_to(input int rd, input int value);
    return instruction(13, rd, 0, 0, 0, 0, (1 << 20) | (8 << 16) | (value & 16'hFFFF));
  endfunction

  task automatic run_bench_program();
    logic [95:0] header;
    logic [95:0] vector;
    int start;
    int word;
    foreach (fw_mem[i]) fw_mem[i] = 0;
    fw_mem[0] = move_to(16, 0);                      // MB_X
    fw_mem[1] = move_to(17, 0);                      // MB_Y
    fw_mem[2] = move_to(19, 0);                      // MB_TYPE
    fw_mem[3] = move_to(20, 0);                      // CBP
    fw_mem[4] = move_to(21, 0);                      // QP
    fw_mem[5] = move_to(23, 2);                      // MODE: MPEG-2, 4:2:0
    fw_mem[6] = move_to(24, 32'h11);                 // F_CODE 1 both ways
    fw_mem[7] = move_to(1, 5);                       // motion_code
    fw_mem[8] = move_to(2, 0);                       // motion_residual
    fw_mem[9] = instruction(15, 0, 0, 0, 0, 0, 0);   // MBSTART
    fw_mem[10] = instruction(16, 0, 0, 0, 0, 0, 4);  // MBEND with its vector record
    fw_mem[11] = instruction(23, 0, 1, 2, 0, 0, 0);  // M2MV horizontal
    fw_mem[12] = instruction(23, 0, 1, 2, 0, 0, 1);  // M2MV vertical
    fw_mem[13] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[14] = instruction(16, 0, 0, 0, 0, 0, 4);
    fw_mem[15] = move_to(23, 32'h13);                // MODE: H.264, 4:2:0, P slice
    fw_mem[16] = move_to(18, 1);                     // PIC_W
    fw_mem[17] = move_to(22, 0);                     // SLICE_XY
    fw_mem[18] = move_to(28, 1);                     // NUM_REF
    fw_mem[19] = move_to(19, 3);                     // MB_TYPE P_8x8
    fw_mem[20] = move_to(21, 26);                    // QP
    fw_mem[21] = instruction(15, 0, 0, 0, 0, 0, 0);
    word = 22;
    for (int part = 0; part < 4; part++) begin
      for (int sub = 0; sub < 4; sub++) begin
        // MVD of R0: reference 0, differences 0, shape 8x8, sub-macroblock shape 4x4
        fw_mem[word++] = instruction(21, 0, 0, 0, 0, 0, 3 | (part << 2) | (3 << 4) | (sub << 6));
      end
    end
    fw_mem[word++] = instruction(21, 0, 0, 0, 0, 0, 3 | (3 << 4));
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 4);
    fw_mem[word++] = move_to(3, 20);
    fw_mem[word++] = move_to(4, 8);
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(21, 0, 3, 0, 0, 0, 3 | (2 << 2));                    // quadrant 2, (20, 0)
    fw_mem[word++] = instruction(21, 0, 0, 0, 0, 0, 3 | (3 << 2) | (3 << 4) | (3 << 6));  // 4x4 in quadrant 3
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 4);
    fw_mem[word++] = move_to(18, 2);                                                  // PIC_W
    fw_mem[word++] = move_to(19, 0);                                                  // MB_TYPE P_L0_16x16
    fw_mem[word++] = move_to(16, 1);
    fw_mem[word++] = move_to(22, 1);                                                  // slice from (1, 0)
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(21, 0, 4, 4, 0, 0, 0);                               // (8, 8)
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 4);
    fw_mem[word++] = move_to(16, 0);
    fw_mem[word++] = move_to(22, 511);
    fw_mem[word++] = instruction(13, 22, 22, 0, 0, 0, (1 << 20) | (5 << 16) | 16);   // slice from (0, 511)
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(21, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 4);
    fw_mem[word++] = move_to(23, 32'h83);                                             // MODE: H.264 intra
    fw_mem[word++] = move_to(18, 3);
    fw_mem[word++] = move_to(22, 0);
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(20, 0, 0, 0, 0, 0, 0);                               // IMODES
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 2);                               // MBEND with modes
    fw_mem[word++] = move_to(16, 2);
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = move_to(16, 1);
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(27, 0, 0, 0, 0, 0, {HELD_RECORD[96], HELD_RECORD[95:92]});  // RECORD
    for (int i = 0; i < 4; i++) begin
      fw_mem[word++] = instruction(27, 0, 0, 0, 0, 0, {FILL_RECORD[96], FILL_RECORD[95:92]});
    end
    fw_mem[word++] = move_to(17, 1);
    fw_mem[word++] = move_to(16, 0);
    fw_mem[word++] = instruction(15, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(20, 0, 0, 0, 0, 0, 0);
    fw_mem[word++] = instruction(16, 0, 0, 0, 0, 0, 2);
    fw_mem[word++] = instruction(12, 0, 0, 0, 0, 0, 0);  // NEXTUNIT, where the program waits
    fw_mem[word] = instruction(0, 0, 0, 0, 1, word - 1, 0);

    // each pass: a header and a vector record at (0, 0), a header and (5, 5), the P_8x8 macroblock's
    // header and sixteen vector records, the three P macroblocks with their vectors as differences, and the
    // intra macroblocks' headers with the mode records of the Intra 4x4 ones and the five RECORDs before (0, 1)
    check_restart();
    coef_count = 0;
    rec_count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      header = {4'h1, 92'd0};
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0001, 4'h3, 92'd0};
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0001, 4'h3, 8'd0, 16'd5, 16'd5, 52'd0};
      header[73] = 1;
      header[70:65] = 6'd3;
      header[64:59] = 6'd26;
      rec_mem[rec_count++] = {4'b0000, header};
      for (int part = 0; part < 4; part++) begin
        for (int sub = 0; sub < 4; sub++) begin
          vector = {4'h3, 4'(part), 36'd0, 2'(sub), 3'd6, 47'd0};
          rec_mem[rec_count++] = {3'b000, part == 3 && sub == 3, vector};
        end
      end
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0000, 4'h3, 4'd2, 4'd0, 16'd20, 16'd0, 2'd0, 3'd3, 47'd0};
      rec_mem[rec_count++] = {4'b0001, 4'h3, 4'd3, 4'd0, 16'd0, 16'd0, 2'd3, 3'd6, 47'd0};
      header[70:65] = 6'd0;
      header[91:83] = 9'd1;
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0001, 4'h3, 4'd0, 4'd0, 16'd8, 16'd8, 2'd0, 3'd0, 47'd0};
      header[91:83] = 9'd0;
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0001, 4'h3, 92'd0};
      header[71] = 1;
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0001, 4'h2, 28'd0, 64'h0110101011001000};
      header[91:83] = 9'd2;
      rec_mem[rec_count++] = {4'b0001, header};
      header[91:83] = 9'd1;
      rec_mem[rec_count++] = {4'b0001, header};
      rec_mem[rec_count++] = {3'b000, HELD_RECORD};
      for (int i = 0; i < 4; i++) rec_mem[rec_count++] = {3'b000, FILL_RECORD};
      header[91:83] = 9'd0;
      header[82:74] = 9'd1;
      rec_mem[rec_count++] = {4'b0000, header};
      rec_mem[rec_count++] = {4'b0001, 4'h2, 28'd0, 64'h0101121201011212};
    end

    // one unit: 64 bits of 0, then 16 bits of 1
    stream_mem[0] = {4'b0001, 16'hFFFF, 48'd0, 16'hFFFF, 64'd0};
    stream_count = 1;
    case_name = "bench program";

    // loaded while the switched domain is in reset
    write_ctrl(0);
    axil_write(ADDR_EVENTS, 32'hF);
    pwr_sw_rst_n <= 0;
    source_on = 0;
    write_image();
    pwr_sw_rst_n <= 1;
    source_restart(0);
    refuse_record = HELD_RECORD;
    refuse_cycles = REFUSE_CYCLES;
    write_ctrl(CTRL_FW_VALID);
    for (int pass = 0; pass < 2; pass++) begin
      start = cycle;
      while (rec_got < rec_count / 2 * (pass + 1)) begin
        @(negedge clk);
        if (cycle - start > 5000) fail($sformatf("bench program: %0d of %0d records", rec_got, rec_count));
      end
      cycles(100);
      if (refuse_cycles != 0) fail($sformatf("bench program: the first RECORD was refused for %0d cycles, not %0d",
                                             REFUSE_CYCLES - refuse_cycles, REFUSE_CYCLES));
      refuse_cycles = (pass == 0) ? REFUSE_CYCLES : 0;
      if (pass == 0) begin
        pwr_sw_rst_n <= 0;
        source_on = 0;
        cycles(10);
        pwr_sw_rst_n <= 1;
        source_restart(0);
      end
    end
    if (rec_got != rec_count || coef_got != 0) begin
      fail($sformatf("bench program: %0d records and %0d beats", rec_got, coef_got));
    end
    check_counts(10, 0, "bench program");
    axil_expect(ADDR_EVENTS, 0, 32'hF, "bench program: EVENTS");
  endtask

  // a program of the bench in fw_mem, written while the switched domain is in reset and started from word 0
  task automatic start_bench_program();
    write_ctrl(0);
    axil_write(ADDR_EVENTS, 32'hF);
    pwr_sw_rst_n <= 0;
    source_on = 0;
    write_image();
    pwr_sw_rst_n <= 1;
    check_restart();
    source_restart(0);
    write_ctrl(CTRL_FW_VALID);
  endtask

  // one unit of eight bytes, whose first 32 bits are 01020304
  localparam logic [147:0] SHORT_UNIT = {4'b0001, 16'h00FF, 64'd0, 64'h0807_0605_0403_0201};

  function automatic logic [99:0] short_unit_end(input logic [1:0] status);
    return {4'b0001, 4'hF, 12'd0, 32'h0102_0304, status, 30'd0, 16'd0};
  endfunction

  // UNIT STATUS FROM ITS MACROBLOCKS
  // MBEND sends a header record with status 2, then UNITEND 1 and NEXTUNIT with discard. The unit-end record
  // carries status 2, so SYNTAX_ERROR alone is set.
  task automatic run_status_program();
    logic [95:0] header;
    foreach (fw_mem[i]) fw_mem[i] = 0;
    fw_mem[0] = instruction(12, 0, 0, 0, 0, 0, 0);        // NEXTUNIT
    fw_mem[1] = move_to(23, 32'h83);                      // MODE: H.264 intra
    fw_mem[2] = move_to(18, 1);                           // PIC_W
    fw_mem[3] = move_to(22, 0);                           // SLICE_XY
    fw_mem[4] = move_to(16, 0);
    fw_mem[5] = move_to(17, 0);
    fw_mem[6] = move_to(19, 0);
    fw_mem[7] = move_to(20, 0);
    fw_mem[8] = move_to(21, 26);
    fw_mem[9] = instruction(15, 0, 0, 0, 0, 0, 0);        // MBSTART
    fw_mem[10] = instruction(16, 0, 0, 0, 0, 0, 32'h20);  // MBEND, syntax error
    fw_mem[11] = instruction(17, 0, 0, 0, 0, 0, 1);       // UNITEND 1
    fw_mem[12] = instruction(12, 0, 0, 0, 0, 0, 1);       // NEXTUNIT with discard
    fw_mem[13] = instruction(0, 0, 0, 0, 1, 12, 0);

    header = {4'h1, 92'd0};
    header[73] = 1;
    header[71] = 1;
    header[64:59] = 6'd26;
    header[46:45] = 2'd2;
    rec_mem[0] = {4'b0001, header};
    rec_mem[1] = short_unit_end(2'd2);
    rec_count = 2;
    coef_count = 0;
    stream_mem[0] = SHORT_UNIT;
    stream_count = 1;
    case_name = "status program";
    start_bench_program();
    wait_outputs(20000, "status program");
    axil_expect(ADDR_EVENTS, EVENT_SYNTAX_ERROR, 32'hF, "status program: EVENTS after a unit-end record with status 2");
    check_counts(0, 1, "status program");
  endtask

  // LOOP COUNTS ABOVE 16 BITS
  // Each count is built in r9 and runs a body of one ADD on r10; a RECORD then sends the count and the passes.
  localparam int LOOP_TESTS = 4;
  localparam int LOOP_COUNTS [LOOP_TESTS] = '{65536, 65537, 70000, 131075};
  localparam logic [3:0] LOOP_KIND = 4'hE;

  task automatic run_loop_counts();
    int word;
    int passes;
    foreach (fw_mem[i]) fw_mem[i] = 0;
    word = 0;
    passes = 0;
    for (int i = 0; i < LOOP_TESTS; i++) begin
      fw_mem[word++] = move_to(9, LOOP_COUNTS[i] >> 16);
      fw_mem[word++] = instruction(13, 9, 9, 0, 0, 0, (1 << 20) | (5 << 16) | 16);                      // SHL
      fw_mem[word++] = instruction(13, 9, 9, 0, 0, 0, (1 << 20) | (3 << 16) | (LOOP_COUNTS[i] & 16'hFFFF)); // OR
      fw_mem[word++] = move_to(10, 0);
      fw_mem[word] = instruction(14, 0, 9, 0, 0, word + 1, 0);                                          // LOOP r9
      word++;
      fw_mem[word++] = instruction(13, 10, 10, 0, 0, 0, (1 << 20) | 1);                                 // ADD
      fw_mem[word++] = instruction(27, 0, 9, 10, 0, 0, {1'b1, LOOP_KIND});                              // RECORD
      rec_mem[i] = {4'b0001, LOOP_KIND, 28'd0, 32'(LOOP_COUNTS[i]), 32'(LOOP_COUNTS[i])};
      passes += LOOP_COUNTS[i];
    end
    fw_mem[word++] = instruction(12, 0, 0, 0, 0, 0, 0);
    fw_mem[word] = instruction(0, 0, 0, 0, 1, word - 1, 0);
    rec_count = LOOP_TESTS;
    coef_count = 0;
    stream_count = 0;
    case_name = "loop counts";
    start_bench_program();
    wait_outputs(2 * passes + 20000, "loop counts");
    axil_expect(ADDR_EVENTS, 0, 32'hF, "loop counts: EVENTS");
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
    // The macros are loaded from the top down, and the reset entry runs through the top one, so that a write
    // to a lower macro that also reaches a higher one spoils the program.
    load_image(image_path("isa"));
    entry_in_top_bank();
    write_ctrl(ctrl_value & ~CTRL_FW_VALID);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "isa: firmware load");
    write_banks('{3, 2, 1, 0}, "isa");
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
    run_loop_counts();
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
    axil_write(ADDR_UC_ADDR, UC_ADDR_MASK);
    axil_expect(ADDR_UC_ADDR, UC_ADDR_MASK, UC_ADDR_MASK, "UC_ADDR");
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

    // a commit while stopped: UC_ADDR increments, across the end of each macro and from 1,023 to 0
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stopped after reset");
    axil_write(ADDR_UC_ADDR, 32'h005);
    axil_write(ADDR_UC_DATA_LO, 32'h0);
    axil_write(ADDR_UC_DATA_HI, 32'h0);
    axil_expect(ADDR_UC_ADDR, 32'h006, UC_ADDR_MASK, "UC_ADDR after a commit");
    for (int b = 1; b <= 4; b++) begin
      axil_write(ADDR_UC_ADDR, FW_BANK_WORDS * b - 1);
      axil_write(ADDR_UC_DATA_LO, 32'h0);
      axil_write(ADDR_UC_DATA_HI, 32'h0);
      axil_expect(ADDR_UC_ADDR, (FW_BANK_WORDS * b) % FW_WORDS, UC_ADDR_MASK,
                  $sformatf("UC_ADDR after a commit at %0d", FW_BANK_WORDS * b - 1));
    end

    // a refused commit raises UCODE_REFUSED and irq
    load_case("short");
    load_firmware(image_of_case());
    write_ctrl(CTRL_FW_VALID);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, 20000, "running after FW_VALID");
    axil_write(ADDR_UC_ADDR, 32'h003);
    axil_write(ADDR_UC_DATA_LO, fw_mem[3][31:0]);
    axil_write_response(ADDR_UC_DATA_HI, fw_mem[3][63:32], write_response);
    if (write_response != RESP_SLVERR) fail("commit while running not refused");
    axil_expect(ADDR_UC_ADDR, 32'h003, UC_ADDR_MASK, "UC_ADDR after a refused commit");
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

    commits_across_reset();
  endtask

  // COMMITS ACROSS RST_N
  // A program of the bench waits at NEXTUNIT, so every commit meets a running sequencer. For each spacing,
  // rst_n falls that many clk cycles after the write of UC_DATA_HI is offered and stays low for 10 cycles.
  // The answer must be SLVERR with UC_ADDR kept, UCODE_REFUSED set and the old word in place, or OKAY with
  // UC_ADDR moved on, no event and the new word written. Word COMMIT_ADDR is a RECORD of one of r1 to r8,
  // and one unit after the reset shows which.
  localparam int COMMIT_ADDR = 300;
  localparam int COMMIT_SPACINGS = 16;

  function automatic logic [63:0] commit_record(input int register);
    logic [64:0] word;
    word = instruction(27, 0, 0, register, 0, 0, {1'b1, LOOP_KIND});
    return word[63:0];
  endfunction

  task automatic commits_across_reset();
    logic [1:0] response;
    logic [63:0] offered;
    int current;
    int next;
    int okays;
    foreach (fw_mem[i]) fw_mem[i] = 0;
    for (int r = 1; r <= 8; r++) fw_mem[r - 1] = move_to(r, r);
    fw_mem[8] = instruction(12, 0, 0, 0, 0, 0, 0);                  // NEXTUNIT
    fw_mem[9] = instruction(0, 0, 0, 0, 1, COMMIT_ADDR, 0);
    fw_mem[COMMIT_ADDR] = {1'b0, commit_record(1)};
    fw_mem[COMMIT_ADDR + 1] = instruction(17, 0, 0, 0, 0, 0, 0);    // UNITEND
    fw_mem[COMMIT_ADDR + 2] = instruction(12, 0, 0, 0, 0, 0, 1);    // NEXTUNIT with discard
    fw_mem[COMMIT_ADDR + 3] = instruction(0, 0, 0, 0, 1, COMMIT_ADDR, 0);
    write_ctrl(0);
    wait_status(STATUS_STOPPED, STATUS_STOPPED, 20000, "stop before the commits across rst_n");
    write_image();
    write_ctrl(CTRL_FW_VALID);
    stream_mem[0] = SHORT_UNIT;
    stream_count = 1;
    coef_count = 0;
    rec_count = 2;
    current = 1;
    okays = 0;
    for (int spacing = 0; spacing <= COMMIT_SPACINGS; spacing++) begin
      if (spacing > 0) begin
        case_name = $sformatf("commit with rst_n falling %0d clk cycles after UC_DATA_HI", spacing);
        next = current % 8 + 1;
        offered = commit_record(next);
        wait_status(STATUS_RUNNING, STATUS_RUNNING, 20000, case_name);
        axil_write(ADDR_EVENTS, EVENT_UCODE_REFUSED);
        axil_write(ADDR_UC_ADDR, COMMIT_ADDR);
        axil_write(ADDR_UC_DATA_LO, offered[31:0]);
        fork
          axil_write_response(ADDR_UC_DATA_HI, offered[63:32], response);
          begin
            @(posedge s_axil_wvalid);
            repeat (spacing) @(negedge clk);
            rst_n <= 0;
            cycles(10);
            rst_n <= 1;
          end
        join
        cycles(20);
        if (response == RESP_SLVERR) begin
          axil_expect(ADDR_UC_ADDR, COMMIT_ADDR, UC_ADDR_MASK, {case_name, ": UC_ADDR after SLVERR"});
          axil_expect(ADDR_EVENTS, EVENT_UCODE_REFUSED, EVENT_UCODE_REFUSED, {case_name, ": UCODE_REFUSED after SLVERR"});
        end else if (response == RESP_OKAY) begin
          axil_expect(ADDR_UC_ADDR, COMMIT_ADDR + 1, UC_ADDR_MASK, {case_name, ": UC_ADDR after OKAY"});
          axil_expect(ADDR_EVENTS, 0, EVENT_UCODE_REFUSED, {case_name, ": UCODE_REFUSED after OKAY"});
          current = next;
          okays++;
        end else begin
          fail($sformatf("%s: response %0d", case_name, response));
        end
        if (response == RESP_OKAY) $display("%s: OKAY", case_name);
        else $display("%s: SLVERR", case_name);
      end else begin
        case_name = "commits across rst_n, first unit";
      end

      // the word at COMMIT_ADDR runs
      rec_mem[0] = {4'b0001, LOOP_KIND, 28'd0, 32'd0, 32'(current)};
      rec_mem[1] = short_unit_end(2'd0);
      check_restart();
      source_restart(0);
      wait_outputs(20000, case_name);
    end
    $display("commits across rst_n: spacings 1 to %0d, %0d answered OKAY, %0d SLVERR", COMMIT_SPACINGS, okays,
             COMMIT_SPACINGS - okays);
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
    watchdog_cycles = 4000000;
    check_on = 0;
    source_on = 0;
    sink_stall = 0;
    refuse_cycles = 0;
    rec_hold_max = 0;
    rec_hold_low = 0;
    rec_hold_left = 0;
    rec_open_min = 1;
    rec_open_max = 32;
    rule_on = 0;
    coef_ready_pct = 100;
    rec_ready_pct = 100;
    rate_on = 0;
    sleep_watch = 0;
    fill_watch = 0;
    background_on = 0;
    background_idle = 1;
    axil_busy = 0;
    rst_n_q = 0;
    pwr_sw_rst_n_q = 0;
    s_axil_aresetn_q = 0;
    rst_n_axil_q = 0;
    axil_ready_q = 0;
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
    fw_root = tree_root(`VLD_CASES);
    void'($value$plusargs("fw=%s", fw_root));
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
    // The derivative's cases run inside the released runs, within the sign-off's twelve: h264_p plays every
    // P macroblock, reference and I_PCM case and times each new type, mpeg2 the stray start codes, resets
    // meets the partition case, and fw_reload, isa and sleep run the reset entry through the top microcode
    // macro.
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
