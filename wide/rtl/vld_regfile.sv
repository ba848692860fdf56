// AXI4-Lite register file on axil_clk with the firmware load registers.
module vld_regfile #(
  parameter int COEF_LANES = 8
) (
  input  logic        axil_clk,
  input  logic        s_axil_aresetn,
  input  logic        clk_domain_reset,
  input  logic        rst_n,            // port, for the ready outputs only

  // REGISTER PORT
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // STATUS FROM THE CLK DOMAIN
  input  logic        seq_running,
  input  logic        seq_stopped,
  input  logic        sleep_ack,
  input  logic        isolated,
  input  logic        core_reset,
  input  logic [2:0]  events_in,      // EVENTS bits 2 to 0, each two clk cycles long
  input  logic [15:0] mb_count,
  input  logic [15:0] unit_count,

  // CONTROL AND MICROCODE WRITE
  output logic        fw_valid,
  output logic        load_req,
  output logic [9:0]  load_addr,
  output logic [63:0] load_data,
  input  logic        load_ack,
  input  logic        load_refused
);

  // ADDRESSES
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_EVENTS     = 10'h003;
  localparam logic [9:0] ADDR_UC_ADDR    = 10'h004;
  localparam logic [9:0] ADDR_UC_DATA_LO = 10'h005;
  localparam logic [9:0] ADDR_UC_DATA_HI = 10'h006;
  localparam logic [9:0] ADDR_MB_COUNT   = 10'h007;
  localparam logic [9:0] ADDR_UNIT_COUNT = 10'h008;
  localparam logic [9:0] ADDR_CONFIG     = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h564C5702;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_COMMIT,
    WRITE_RELEASE,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } state_t;

  logic        rst;
  logic        ready_blocked;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  state_t      state;
  logic        irq_enable;
  logic [3:0]  events;
  logic [3:0]  events_clear;
  logic        refused_set;
  logic        commit_refused;       // the refusal as the acknowledge was seen
  logic [31:0] uc_data_lo;
  logic [31:0] uc_data_hi;
  logic [31:0] read_value;
  logic        write_now;

  // PORT RESET REGISTER
  always_ff @(posedge axil_clk) begin
    rst <= ~s_axil_aresetn;
  end

  // The ready outputs are launched on axil_clk only, so they take rst_n from the port as well as from
  // its clk register, which can change between two axil_clk edges.
  assign ready_blocked = clk_domain_reset | ~rst_n;

  // The port reset closes the handshake outputs from the first cycle that registers it.
  assign s_axil_awready = awready_q & ~rst;
  assign s_axil_wready  = wready_q & ~rst;
  assign s_axil_arready = arready_q & ~rst;
  assign s_axil_bvalid  = bvalid_q & ~rst;
  assign s_axil_rvalid  = rvalid_q & ~rst;

  // TRANSACTION CONTROL
  // Ready outputs are flops, gated only by the port reset register, because the port budgets leave
  // no time for logic. They rise one cycle after the request is seen, while the valids stay high.
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      state          <= IDLE;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      bvalid_q       <= 1'b0;
      s_axil_bresp   <= OKAY;
      rvalid_q       <= 1'b0;
      s_axil_rresp   <= OKAY;
      s_axil_rdata   <= '0;
      load_req       <= 1'b0;
      commit_refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!ready_blocked && s_axil_awvalid && s_axil_wvalid) begin
            state     <= WRITE_ACCEPT;
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
          end else if (!ready_blocked && s_axil_arvalid) begin
            state     <= READ_ACCEPT;
            arready_q <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          if (s_axil_awaddr[11:2] == ADDR_UC_DATA_HI) begin
            state    <= WRITE_COMMIT;
            load_req <= 1'b1;
          end else begin
            state        <= WRITE_RESPONSE;
            bvalid_q     <= 1'b1;
            s_axil_bresp <= OKAY;
          end
        end
        WRITE_COMMIT: begin
          if (load_ack) begin
            state          <= WRITE_RELEASE;
            load_req       <= 1'b0;
            commit_refused <= load_refused;
          end
        end
        WRITE_RELEASE: begin
          if (!load_ack) begin
            state        <= WRITE_RESPONSE;
            bvalid_q     <= 1'b1;
            s_axil_bresp <= commit_refused ? SLVERR : OKAY;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state    <= IDLE;
            bvalid_q <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state        <= READ_RESPONSE;
          arready_q    <= 1'b0;
          rvalid_q     <= 1'b1;
          s_axil_rresp <= OKAY;
          s_axil_rdata <= read_value;
        end
        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state    <= IDLE;
            rvalid_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REGISTER WRITES
  // A plain write takes effect at the end of its accept cycle, a commit at the end of its release.
  assign write_now = (state == WRITE_ACCEPT);

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      fw_valid   <= 1'b0;
      irq_enable <= 1'b0;
      load_addr  <= '0;
      uc_data_lo <= '0;
      uc_data_hi <= '0;
    end else if (write_now) begin
      case (s_axil_awaddr[11:2])
        ADDR_CTRL: begin
          fw_valid   <= s_axil_wdata[0];
          irq_enable <= s_axil_wdata[1];
        end
        ADDR_UC_ADDR: begin
          load_addr <= s_axil_wdata[9:0];
        end
        ADDR_UC_DATA_LO: begin
          uc_data_lo <= s_axil_wdata;
        end
        ADDR_UC_DATA_HI: begin
          uc_data_hi <= s_axil_wdata;
        end
        default: begin
        end
      endcase
    end else if (state == WRITE_RELEASE && !load_ack && !commit_refused) begin
      load_addr <= load_addr + 10'd1;
    end
  end

  assign load_data = {uc_data_hi, uc_data_lo};

  // EVENTS
  assign refused_set  = (state == WRITE_RELEASE) && !load_ack && commit_refused;
  assign events_clear = (write_now && s_axil_awaddr[11:2] == ADDR_EVENTS) ? s_axil_wdata[3:0] : 4'd0;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      events <= '0;
      irq    <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | {refused_set, events_in};
      irq    <= irq_enable & (|events);
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (s_axil_araddr[11:2])
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {30'd0, irq_enable, fw_valid};
      ADDR_STATUS:     read_value = {27'd0, core_reset, isolated, sleep_ack, seq_stopped, seq_running};
      ADDR_EVENTS:     read_value = {28'd0, events};
      ADDR_UC_ADDR:    read_value = {22'd0, load_addr};
      ADDR_UC_DATA_LO: read_value = uc_data_lo;
      ADDR_UC_DATA_HI: read_value = uc_data_hi;
      ADDR_MB_COUNT:   read_value = {16'd0, mb_count};
      ADDR_UNIT_COUNT: read_value = {16'd0, unit_count};
      ADDR_CONFIG:     read_value = COEF_LANES[31:0] & 32'hF;
      default:         read_value = '0;
    endcase
  end

endmodule
