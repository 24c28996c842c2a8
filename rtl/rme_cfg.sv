// AXI4-Lite slave, configuration registers and interrupt
//
// We decode an address and its data in the cycle in which the master first
// presents them, raise the ready outputs from registers in the next cycle and
// act on the registered decode at the handshake edge, so every AXI port meets
// a register within its half-period budget. An accepted CMD write takes a copy
// of its fields, DATA and INJECT for the core and flips the command toggle.
// Core values are read across directly, since cfg_clk edges are edges of clk.
module rme_cfg (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  output logic         ctrl_scrub_enable,
  output logic         ctrl_event_enable,
  output logic         cmd_toggle,
  output logic [2:0]   cmd_mem,
  output logic [1:0]   cmd_part,
  output logic [7:0]   cmd_index,
  output logic         cmd_write,
  output logic [127:0] cmd_data,
  output logic [127:0] cmd_mask,

  input  logic         core_cmd_seen,
  input  logic         core_busy,
  input  logic         core_abandoned,
  input  logic         core_read_corrected,
  input  logic         core_read_uncorrectable,
  input  logic         core_beat_error,
  input  logic [127:0] core_rdata,
  input  logic [31:0]  core_ev_drop,
  input  logic [15:0]  core_scrub_passes,
  input  logic         core_scrub_uncorrectable,
  input  logic         core_event_drop
);

  // register words, address bits 6:2
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONFIG = 5'd1;
  localparam logic [4:0] WORD_CTRL = 5'd2;
  localparam logic [4:0] WORD_STATUS = 5'd3;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'd4;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'd5;
  localparam logic [4:0] WORD_IRQ_CLEAR = 5'd6;
  localparam logic [4:0] WORD_EV_DROP = 5'd7;
  localparam logic [4:0] WORD_SCRUB_PASSES = 5'd8;
  localparam logic [4:0] WORD_CMD = 5'd9;
  localparam logic [4:0] WORD_DATA0 = 5'd12;
  localparam logic [4:0] WORD_INJECT0 = 5'd16;
  localparam logic [4:0] WORD_RDATA0 = 5'd20;

  localparam logic [31:0] ID_VALUE = 32'h524d4501;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd8, 4'd0, 4'd4, 8'(rme_pkg::RULES)};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // write decode, registered one cycle ahead of the handshake
  logic [4:0] write_word;
  logic       write_in_range;
  logic       write_known;
  logic       cmd_fields_legal;

  assign write_word = s_axi_awaddr[6:2];
  assign write_in_range = s_axi_awaddr[15:7] == 9'd0;

  always_comb begin
    write_known = 1'b0;
    if (write_in_range && s_axi_wstrb == 4'hf) begin
      case (write_word)
        WORD_CTRL, WORD_STATUS, WORD_IRQ_ENABLE, WORD_IRQ_CLEAR, WORD_CMD:
          write_known = 1'b1;
        default:
          write_known = write_word >= WORD_DATA0 && write_word < WORD_RDATA0;
      endcase
    end
  end

  always_comb begin
    case (s_axi_wdata[2:0])
      rme_pkg::COMMAND_NODE: cmd_fields_legal = s_axi_wdata[15:8] <= 8'd20;
      rme_pkg::COMMAND_LEAF: cmd_fields_legal = s_axi_wdata[15:8] <= 8'd63;
      3'd7: cmd_fields_legal = 1'b0;
      default: cmd_fields_legal = 1'b1;
    endcase
  end

  logic       decoded_error;
  logic       decoded_ctrl;
  logic       decoded_status;
  logic       decoded_irq_enable;
  logic       decoded_irq_clear;
  logic       decoded_cmd;
  logic       decoded_cmd_legal;
  logic [3:0] decoded_data;
  logic [3:0] decoded_inject;

  always_ff @(posedge cfg_clk) begin
    decoded_error <= ~write_known;
    decoded_ctrl <= write_known && write_word == WORD_CTRL;
    decoded_status <= write_known && write_word == WORD_STATUS;
    decoded_irq_enable <= write_known && write_word == WORD_IRQ_ENABLE;
    decoded_irq_clear <= write_known && write_word == WORD_IRQ_CLEAR;
    decoded_cmd <= write_known && write_word == WORD_CMD;
    decoded_cmd_legal <= cmd_fields_legal;
    for (int w = 0; w < 4; w++) begin
      decoded_data[w] <= write_known && write_word == WORD_DATA0 + 5'(w);
      decoded_inject[w] <= write_known && write_word == WORD_INJECT0 + 5'(w);
    end
  end

  // write channel
  logic write_fire;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~s_axi_awready;
      if (write_fire)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_wready = s_axi_awready;

  // command acceptance
  logic busy;
  logic busy_seen;
  logic cmd_accept;
  logic cmd_refused;

  assign busy = (cmd_toggle != core_cmd_seen) | core_busy;
  assign cmd_accept = write_fire & decoded_cmd & decoded_cmd_legal & ~busy & core_rst_n;
  assign cmd_refused = decoded_cmd & ~(decoded_cmd_legal & ~busy & core_rst_n);

  always_ff @(posedge cfg_clk) begin
    if (write_fire)
      s_axi_bresp <= (decoded_error | cmd_refused) ? RESP_SLVERR : RESP_OKAY;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cmd_toggle <= 1'b0;
    else if (cmd_accept)
      cmd_toggle <= ~cmd_toggle;
  end

  // Command copy for the core. We keep a copy rather than pass DATA on,
  // because software may write DATA while the command waits for its slot. The
  // copy has no reset, so a command that the core holds survives a
  // configuration reset.
  logic [127:0] data;
  logic [127:0] inject;
  logic         cmd_clk;

  rme_clock_gate u_cmd_gate (
    .clk        (cfg_clk),
    .enable     (cmd_accept),
    .test_enable(test_mode),
    .gated_clk  (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_mem <= s_axi_wdata[2:0];
    cmd_part <= s_axi_wdata[5:4];
    cmd_index <= s_axi_wdata[15:8];
    cmd_write <= s_axi_wdata[31];
    cmd_data <= data;
    cmd_mask <= s_axi_wdata[31] ? inject : 128'd0;
  end

  // DATA and INJECT words
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        data_clk;
    logic        inject_clk;
    logic        inject_clear;
    logic [31:0] data_word;
    logic [31:0] inject_word;

    rme_clock_gate u_data_gate (
      .clk        (cfg_clk),
      .enable     ((write_fire & decoded_data[w]) | ~cfg_rst_n),
      .test_enable(test_mode),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!cfg_rst_n)
        data_word <= 32'd0;
      else
        data_word <= s_axi_wdata;
    end

    assign data[32*w +: 32] = data_word;

    // An accepted write command takes the mask and clears it.
    assign inject_clear = ~cfg_rst_n | (cmd_accept & s_axi_wdata[31]);

    rme_clock_gate u_inject_gate (
      .clk        (cfg_clk),
      .enable     ((write_fire & decoded_inject[w]) | inject_clear),
      .test_enable(test_mode),
      .gated_clk  (inject_clk)
    );

    always_ff @(posedge inject_clk) begin
      if (inject_clear)
        inject_word <= 32'd0;
      else
        inject_word <= s_axi_wdata;
    end

    assign inject[32*w +: 32] = inject_word;
  end

  // CTRL and IRQ_ENABLE
  logic [3:0] irq_enable;
  logic       control_clk;

  rme_clock_gate u_control_gate (
    .clk        (cfg_clk),
    .enable     ((write_fire & (decoded_ctrl | decoded_irq_enable)) | ~cfg_rst_n),
    .test_enable(test_mode),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!cfg_rst_n) begin
      ctrl_scrub_enable <= 1'b0;
      ctrl_event_enable <= 1'b1;
      irq_enable <= 4'd0;
    end else begin
      if (decoded_ctrl) begin
        ctrl_scrub_enable <= s_axi_wdata[0];
        ctrl_event_enable <= s_axi_wdata[1];
      end
      if (decoded_irq_enable)
        irq_enable <= s_axi_wdata[3:0];
    end
  end

  // busy, done and abort
  // The busy copy also takes a command accepted at this edge, so that a core
  // reset arriving before the core sees the toggle is still reported as an
  // abort rather than losing the command silently. The outcome comes from the
  // core's own mark, since a completion and a core reset can both fall between
  // two cfg_clk edges. STATUS shows an abort from the edge at which busy is
  // seen to fall, so no read finds the command neither busy nor aborted.
  logic       aborted;
  logic       status_aborted;
  logic [3:0] irq_status;
  logic       done_event;
  logic       abort_event;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign done_event = busy_seen & ~busy & ~core_abandoned;
  assign abort_event = busy_seen & ~busy & core_abandoned;
  assign status_aborted = aborted | abort_event;
  assign irq_set = {abort_event, done_event, core_event_drop, core_scrub_uncorrectable};
  assign irq_clear = (write_fire & decoded_irq_clear) ? s_axi_wdata[3:0] : 4'd0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      busy_seen <= 1'b0;
      aborted <= 1'b0;
      irq_status <= 4'd0;
      irq <= 1'b0;
    end else begin
      busy_seen <= busy | cmd_accept;
      if (abort_event)
        aborted <= 1'b1;
      else if (write_fire && decoded_status && s_axi_wdata[1])
        aborted <= 1'b0;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read decode, registered one cycle ahead of the handshake
  logic [4:0] read_word;
  logic       read_error;
  logic       read_known;

  always_comb begin
    read_known = 1'b0;
    if (s_axi_araddr[15:7] == 9'd0) begin
      case (s_axi_araddr[6:2])
        5'd10, 5'd11: read_known = 1'b0;
        default: read_known = s_axi_araddr[6:2] < WORD_RDATA0 + 5'd4;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    read_word <= s_axi_araddr[6:2];
    read_error <= ~read_known;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = CONFIG_VALUE;
      WORD_CTRL: read_value = {30'd0, ctrl_event_enable, ctrl_scrub_enable};
      WORD_STATUS: read_value = {27'd0, core_beat_error, core_read_uncorrectable, core_read_corrected, status_aborted, busy};
      WORD_IRQ_STATUS: read_value = {28'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      WORD_EV_DROP: read_value = core_ev_drop;
      WORD_SCRUB_PASSES: read_value = {16'd0, core_scrub_passes};
      5'd12: read_value = data[31:0];
      5'd13: read_value = data[63:32];
      5'd14: read_value = data[95:64];
      5'd15: read_value = data[127:96];
      5'd16: read_value = inject[31:0];
      5'd17: read_value = inject[63:32];
      5'd18: read_value = inject[95:64];
      5'd19: read_value = inject[127:96];
      5'd20: read_value = core_rdata[31:0];
      5'd21: read_value = core_rdata[63:32];
      5'd22: read_value = core_rdata[95:64];
      5'd23: read_value = core_rdata[127:96];
      default: read_value = 32'd0;
    endcase
  end

  // read channel
  logic read_fire;

  assign read_fire = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= s_axi_arvalid & ~s_axi_rvalid & ~s_axi_arready;
      if (read_fire)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_fire) begin
      s_axi_rdata <= read_error ? 32'd0 : read_value;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
