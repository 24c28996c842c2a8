// Agama-RME bench sequencer: scoreboards, AXI requests, table commands and the tests
package rme_bench_seq_pkg;

  import rme_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000c;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_IRQ_CLEAR = 16'h0018;
  localparam logic [15:0] REG_EV_DROP = 16'h001c;
  localparam logic [15:0] REG_SCRUB_PASSES = 16'h0020;
  localparam logic [15:0] REG_CMD = 16'h0024;
  localparam logic [15:0] REG_DATA = 16'h0030;
  localparam logic [15:0] REG_INJECT = 16'h0040;
  localparam logic [15:0] REG_RDATA = 16'h0050;

  localparam logic [31:0] ID_VALUE = 32'h524d4501;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd8, 4'd0, 4'd4, 8'(RULES)};

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam longint LATENCY = 17;
  localparam int AXI_LIMIT = 64;
  localparam int POLL_LIMIT = 3000;
  // Findings of a key at edge k wait a cycle in the offer registers, so the FIFO writes
  // them at edge k + 14 (partitions) and k + 18 (action stage).
  localparam longint PART_EVENT_DELAY = 14;
  localparam longint ACTION_EVENT_DELAY = 18;
  localparam longint EVENT_AGE = ACTION_EVENT_DELAY + 9;

  localparam int OP_TABLE = 1;
  localparam int OP_COUNTER_READ = 2;
  localparam int OP_COUNTER_WRITE = 3;

  localparam int PACKETS = 0;
  localparam int BYTES = 1;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string test_name;
  longint trace_from;
  longint trace_to;
  int    errors;
  int    max_errors;
  longint watchdog_cycles;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------

  // The bench's clock process keeps these: edges counted so far, the level of cfg_clk,
  // and three events at each rising edge, each falling edge and each sample point.
  real    period_ns;
  longint edge_n;
  longint cfg_edge_n;
  bit     cfg_rise_next;
  bit     cfg_level;
  event   rise_ev;
  event   fall_ev;
  event   sample_ev;

  // inputs that the sequencer sets
  logic core_rst_pin;
  logic cfg_rst_pin;
  logic bready_pin;
  logic rready_pin;

  // copies of the pins at the last sample point
  logic        res_valid;
  logic [7:0]  res_rule;
  logic [26:0] res_action;
  logic        res_fallback;
  logic        ev_valid;
  logic [31:0] ev_data;
  logic        irq;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  // Lookups presented for an edge in [core_dead_from, core_accept_from) give no result.
  longint core_dead_from;
  longint core_accept_from;
  longint core_reset_edge;
  // cfg_clk edges at which every ready and valid output of the slave must be low
  longint cfg_quiet_from;
  longint cfg_quiet_to;
  longint cfg_accept_from;
  bit     monitor_on;

  // ---------------------------------------------------------------------------
  // Lookup driver
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [63:0] key;
    logic [13:0] len;
  } slot_t;

  typedef struct {
    longint      due;
    int          seq;
    int          epoch;
    int          op;
    expect_t     x0;
    expect_t     x1;
    logic [63:0] key;
    logic [13:0] len;
  } result_t;

  typedef struct {
    logic [31:0] word;
    longint      at_edge;
  } event_t;

  slot_t       lk_q[$];
  bit          stream_on;
  int          stream_period;
  int          stream_idle;
  int          stream_pos;
  int          idle_request;
  logic [63:0] stream_keys[$];
  bit          events_on;
  int          seq_next;
  int          idle_count;
  result_t     res_q[$];
  event_t      ev_q[$];

  // open command whose effect on lookups is not yet placed
  int          op_active;
  int          op_ids;
  int          op_kind;
  int          op_cands[$];
  int          op_old_max[int];
  int          op_new_min[int];
  // idle-slot epoch from which lookups must see a command's new word, where the test knows its slot
  int          op_split[int];

  // counter model: value at a lookup boundary, plus the entries of later results
  longint unsigned cnt_base [2][256];
  int              cnt_base_seq [2][256];
  bit              cnt_known [2][256];
  int              log_entry[$];
  int              log_len[$];

  // ---------------------------------------------------------------------------
  // Result scoreboard
  // ---------------------------------------------------------------------------

  bit          hold_known;
  longint      hold_from;
  logic [7:0]  hold_rule;
  logic [26:0] hold_action;
  logic        hold_fallback;
  int          max_latency;
  longint      results_seen;
  longint      recent_due[$];
  int          recent_entry[$];
  // throughput window, in edges at which results are presented
  longint      window_from;
  longint      window_to;
  longint      window_results;
  realtime     window_start_time;
  realtime     window_end_time;

  // ---------------------------------------------------------------------------
  // Event scoreboard
  // ---------------------------------------------------------------------------

  bit     ev_log_on;
  event_t ev_log[$];
  // cycles in which the FIFO model wrote its seventh place
  int     seventh_written;
  bit     scrub_check_on;
  int     scrub_next_pos;
  bit     scrub_optional[int];
  int     scrub_events_seen;
  int     lookup_events_seen;
  int     commands_done;
  int     reads_checked;

  // ---------------------------------------------------------------------------
  // AXI protocol monitor
  // ---------------------------------------------------------------------------

  longint      axi_check_from;
  logic [3:0]  irq_enable_shadow;
  longint      irq_zero_from;
  longint      last_w_hs_cfg;
  longint      last_r_hs_cfg;
  bit          w_hs_prev;
  bit          r_hs_prev;
  bit          bvalid_prev;
  bit          bready_prev;
  logic [1:0]  bresp_prev;
  bit          rvalid_prev;
  bit          rready_prev;
  logic [1:0]  rresp_prev;
  logic [31:0] rdata_prev;

  // Write and read agents: one process per channel does the handshakes, so that the
  // callers stay small.
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_req_t;

  axi_req_t    w_req_q[$];
  axi_req_t    r_req_q[$];
  int          w_issued;
  int          w_done;
  int          r_issued;
  int          r_done;
  logic [1:0]  w_resp [int];
  longint      w_hs [int];
  longint      w_hs_cfg [int];
  logic [1:0]  r_resp [int];
  logic [31:0] r_data [int];
  longint      r_hs [int];
  longint      r_hs_cfg [int];

  // ---------------------------------------------------------------------------
  // Table commands
  // ---------------------------------------------------------------------------

  logic [31:0] data_cache [4];
  logic [31:0] inject_cache [4];
  int          cmd_okay_count;
  bit          exp_aborted;
  bit          read_flags_known;
  bit          exp_read_corrected;
  bit          exp_read_uncorrectable;
  logic [127:0] rdata_last;

  typedef struct {
    int mem;
    int part;
    int index;
  } site_t;

  // Methods of a class are compiled once, where module tasks would be copied into every
  // caller, so the whole sequencer lives here.
  class rme_seq;

    static function void fail(string msg);
      errors++;
      $display("ERROR test=%s edge %0d (%0.3f ns): %s", test_name, edge_n, $realtime, msg);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %0d error(s)", errors);
        $error("bench check failed");
        $finish;
      end
    endfunction

    static function bit core_accepts(longint e);
      return !(e >= core_dead_from && e < core_accept_from);
    endfunction

    static function slot_t stream_slot();
      slot_t s;
      s.valid = 1'b1;
      s.len = 14'($urandom);
      if (stream_keys.size() != 0)
        s.key = stream_keys[rand_range(0, stream_keys.size() - 1)];
      else
        s.key = random_key();
      return s;
    endfunction

    static function void record_lookup(longint e, slot_t s);
      result_t r;
      r.due = e + LATENCY;
      r.seq = seq_next;
      r.epoch = idle_count;
      r.op = (op_active != 0 && op_kind == OP_TABLE) ? op_active : 0;
      r.key = s.key;
      r.len = s.len;
      r.x0 = expect_lookup(s.key, 1'b0);
      r.x1 = r.op != 0 ? expect_lookup(s.key, 1'b1) : r.x0;
      if (model_note != "") begin
        fail({"bench: ", model_note});
        model_note = "";
      end
      if (r.x0.ev_on != r.x1.ev_on || r.x0.ev_word != r.x1.ev_word)
        fail("bench: an open table command changes the events of a lookup");
      res_q.push_back(r);
      log_entry.push_back(-1);
      log_len.push_back(int'(s.len));
      seq_next++;
      for (int u = 0; u < 5; u++)
        if (r.x0.ev_on[u])
          ev_q.push_back('{r.x0.ev_word[u], e});
    endfunction

    // the slot presented for the next edge, with its expectation recorded
    static function slot_t next_slot();
      slot_t s;
      longint e;
      e = edge_n + 1;
      s.valid = 1'b0;
      s.key = {$urandom, $urandom};
      s.len = 14'($urandom);
      if (lk_q.size() != 0) begin
        s = lk_q.pop_front();
      end else if (stream_on) begin
        if (idle_request > 0) begin
          idle_request--;
        end else begin
          if (stream_pos < stream_period - stream_idle)
            s = stream_slot();
          stream_pos = (stream_pos + 1) % stream_period;
        end
      end
      if (!core_accepts(e))
        return s;
      if (s.valid) begin
        record_lookup(e, s);
      end else begin
        idle_count++;
        if (op_active != 0)
          op_cands.push_back(seq_next);
      end
      return s;
    endfunction

    static function bit result_is(expect_t x);
      return res_rule == x.rule && res_action == x.action && res_fallback == x.fallback;
    endfunction

    static function string expect_text(expect_t x);
      return $sformatf("rule %0d action %h fallback %0d", x.rule, x.action, x.fallback);
    endfunction

    static function void accept_result(result_t r, longint e);
      bit versions;
      versions = r.op != 0 && (r.x0.rule != r.x1.rule || r.x0.action != r.x1.action ||
                               r.x0.fallback != r.x1.fallback);
      if (!versions) begin
        if (!result_is(r.x0))
          fail($sformatf("key %h: expected %s, seen rule %0d action %h fallback %0d", r.key,
                         expect_text(r.x0), res_rule, res_action, res_fallback));
      end else if (op_split.exists(r.op)) begin
        bit later;
        string side;
        later = r.epoch >= op_split[r.op];
        side = later ? "new" : "old";
        if (!result_is(later ? r.x1 : r.x0))
          fail({$sformatf("key %h after %0d idle slots, command in idle slot %0d: expected the %s word, ", r.key,
                          r.epoch, op_split[r.op], side),
                $sformatf("%s, seen rule %0d action %h fallback %0d", expect_text(later ? r.x1 : r.x0), res_rule,
                          res_action, res_fallback)});
      end else if (result_is(r.x0)) begin
        if (!op_old_max.exists(r.op) || op_old_max[r.op] < r.epoch)
          op_old_max[r.op] = r.epoch;
      end else if (result_is(r.x1)) begin
        if (!op_new_min.exists(r.op) || op_new_min[r.op] > r.epoch)
          op_new_min[r.op] = r.epoch;
      end else begin
        fail($sformatf("key %h during a table write: expected %s or %s, seen rule %0d action %h fallback %0d",
                       r.key, expect_text(r.x0), expect_text(r.x1), res_rule, res_action, res_fallback));
      end
      if (versions && op_old_max.exists(r.op) && op_new_min.exists(r.op) &&
          op_old_max[r.op] >= op_new_min[r.op])
        fail($sformatf("table write seen by lookups on both sides of one slot run (old up to %0d, new from %0d)",
                       op_old_max[r.op], op_new_min[r.op]));
      if (int'(e - (r.due - LATENCY)) > max_latency)
        max_latency = int'(e - (r.due - LATENCY));
      log_entry[r.seq] = int'(res_rule);
      recent_due.push_back(e);
      recent_entry.push_back(int'(res_rule));
      if (recent_due.size() > 8) begin
        void'(recent_due.pop_front());
        void'(recent_entry.pop_front());
      end
      results_seen++;
      if (e >= window_from && e < window_to)
        window_results++;
    endfunction

    static function void check_result();
      longint e;
      result_t r;
      e = edge_n + 1;
      if (e == window_from)
        window_start_time = $realtime;
      if (e == window_to - 1)
        window_end_time = $realtime;
      while (res_q.size() != 0 && res_q[0].due < e) begin
        fail($sformatf("key %h: no result at edge %0d", res_q[0].key, res_q[0].due));
        void'(res_q.pop_front());
      end
      if (res_q.size() != 0 && res_q[0].due == e) begin
        r = res_q.pop_front();
        if (!res_valid)
          fail($sformatf("key %h: res_valid low at edge %0d, 17 cycles after the key", r.key, e));
        else
          accept_result(r, e);
        if (e >= hold_from)
          hold_known = 1'b1;
      end else if (res_valid) begin
        fail($sformatf("res_valid high at edge %0d with no lookup 17 cycles before (rule %0d)", e, res_rule));
      end else if (hold_known) begin
        if (res_rule != hold_rule || res_action != hold_action || res_fallback != hold_fallback)
          fail($sformatf({"result outputs changed without res_valid: rule %0d action %h fallback %0d,",
                          " held rule %0d action %h fallback %0d"},
                         res_rule, res_action, res_fallback, hold_rule, hold_action, hold_fallback));
      end else if (e >= hold_from) begin
        hold_known = 1'b1;
      end
      hold_rule = res_rule;
      hold_action = res_action;
      hold_fallback = res_fallback;
    endfunction

    static function longint event_delay(logic [31:0] word);
      return word[27:25] == 3'd4 ? ACTION_EVENT_DELAY : PART_EVENT_DELAY;
    endfunction

    // CTRL bit 1 counts in the cycle in which the FIFO takes a finding, so a finding made
    // while events were enabled is still lost if they are off by then.
    static function void take_findings(longint e);
      if (events_on)
        return;
      for (int i = ev_q.size() - 1; i >= 0; i--)
        if (ev_q[i].at_edge + event_delay(ev_q[i].word) == e)
          ev_q.delete(i);
    endfunction

    static function void lookup_event(logic [31:0] word, longint e);
      int found;
      longint first;
      found = -1;
      foreach (ev_q[i]) begin
        if (ev_q[i].word[27:25] == word[27:25]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected event %h", word));
        return;
      end
      if (ev_q[found].word != word)
        fail($sformatf("event of unit %0d: expected %h, seen %h", word[27:25], ev_q[found].word, word));
      first = ev_q[found].at_edge + 1 + event_delay(word);
      if (e < first || e > first + 7)
        fail($sformatf("event %h of the key at edge %0d presented at edge %0d", word, ev_q[found].at_edge, e));
      ev_q.delete(found);
      lookup_events_seen++;
    endfunction

    static function void scrub_event(logic [31:0] word);
      int unit;
      int mem;
      int index;
      int pos;
      int p;
      int c;
      unit = int'(word[27:25]);
      mem = int'(word[24:23]);
      index = int'(word[22:15]);
      scrub_events_seen++;
      if (!scrub_check_on) begin
        fail($sformatf("unexpected scrubber event %h", word));
        return;
      end
      if (unit > 4 || word[14:0] != 0 || (unit == 4 && mem != 0) || (unit < 4 && mem == 0 && index > 20) ||
          (unit < 4 && mem == 1 && index > 63)) begin
        fail($sformatf("malformed scrubber event %h", word));
        return;
      end
      if (unit == 4)
        mem = MEM_ACTION;
      pos = scrub_position(unit, mem, index);
      p = scrub_next_pos;
      while (p != pos) begin
        int u;
        int m;
        int i;
        scrub_word_at(p, u, m, i);
        if (shadow_class(m, u, i) != CLEAN && !scrub_optional.exists(p))
          fail($sformatf("scrubber passed unit %0d memory %0d word %0d with an error and sent no event", u, m, i));
        p = (p + 1) % SCRUB_WORDS;
      end
      c = shadow_class(mem, unit, index);
      if (scrub_optional.exists(pos)) begin
        if (word[31:28] != 4 && word[31:28] != 5)
          fail($sformatf("scrubber event %h of a wrong kind", word));
        scrub_optional.delete(pos);
      end else if (c == CLEAN) begin
        fail($sformatf("scrubber event %h for a word without an error", word));
      end else if (word[31:28] != (c == CORRECTED ? 4'd4 : 4'd5)) begin
        fail($sformatf("scrubber event %h, expected kind %0d", word, c == CORRECTED ? 4 : 5));
      end
      // A corrected word is written back clean.
      if (c == CORRECTED) begin
        ecc_check_t fixed;
        fixed = ecc_check(shadow_word(mem, unit, index), mem_k(mem), mem_r(mem));
        shadow_store(mem, unit, index, fixed.word);
      end
      scrub_next_pos = (pos + 1) % SCRUB_WORDS;
    endfunction

    // every word that still holds an error ahead of the scrubber's place at the end of a pass
    static function void scrub_pass_end();
      for (int p = scrub_next_pos; p < SCRUB_WORDS; p++) begin
        int u;
        int m;
        int i;
        scrub_word_at(p, u, m, i);
        if (shadow_class(m, u, i) != CLEAN && !scrub_optional.exists(p))
          fail($sformatf("scrub pass ended without an event for unit %0d memory %0d word %0d", u, m, i));
      end
      scrub_next_pos = 0;
    endfunction

    static function void check_event();
      longint e;
      e = edge_n + 1;
      take_findings(e);
      if (ev_valid) begin
        if (ev_log_on)
          ev_log.push_back('{ev_data, e});
        else if (ev_data[31:28] == 4 || ev_data[31:28] == 5)
          scrub_event(ev_data);
        else
          lookup_event(ev_data, e);
      end
      if (!ev_log_on && ev_q.size() != 0 && e - ev_q[0].at_edge > EVENT_AGE) begin
        fail($sformatf("event %h of the key at edge %0d never came", ev_q[0].word, ev_q[0].at_edge));
        void'(ev_q.pop_front());
      end
    endfunction

    static function void check_axi();
      longint c;
      c = cfg_edge_n + 1;
      if (c < axi_check_from)
        return;
      if (c >= cfg_quiet_from && c <= cfg_quiet_to) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI ready or valid output high during a configuration reset");
        w_hs_prev = 1'b0;
        r_hs_prev = 1'b0;
        bvalid_prev = 1'b0;
        rvalid_prev = 1'b0;
        return;
      end
      if (s_axi_awready != s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (irq && irq_enable_shadow == 0 && c >= irq_zero_from)
        fail("irq high with IRQ_ENABLE zero");
      if (s_axi_bvalid) begin
        if (!w_hs_prev && !(bvalid_prev && !bready_prev))
          fail("s_axi_bvalid without a write");
        if (bvalid_prev && !bready_prev && s_axi_bresp != bresp_prev)
          fail("s_axi_bresp changed while held");
        if (!s_axi_bready && s_axi_awready)
          fail("write accepted while a response waits");
      end else if (w_hs_prev || (bvalid_prev && !bready_prev)) begin
        fail("s_axi_bvalid missing or dropped before s_axi_bready");
      end
      if (s_axi_rvalid) begin
        if (!r_hs_prev && !(rvalid_prev && !rready_prev))
          fail("s_axi_rvalid without a read");
        if (rvalid_prev && !rready_prev && (s_axi_rresp != rresp_prev || s_axi_rdata != rdata_prev))
          fail("read data changed while held");
        if (!s_axi_rready && s_axi_arready)
          fail("read accepted while read data wait");
      end else if (r_hs_prev || (rvalid_prev && !rready_prev)) begin
        fail("s_axi_rvalid missing or dropped before s_axi_rready");
      end
      w_hs_prev = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      r_hs_prev = s_axi_arvalid && s_axi_arready;
      bvalid_prev = s_axi_bvalid;
      bready_prev = s_axi_bready;
      bresp_prev = s_axi_bresp;
      rvalid_prev = s_axi_rvalid;
      rready_prev = s_axi_rready;
      rresp_prev = s_axi_rresp;
      rdata_prev = s_axi_rdata;
    endfunction

    // ---------------------------------------------------------------------------
    // AXI requests
    // ---------------------------------------------------------------------------

    // drive point: the falling clk edge in the high phase of cfg_clk
    static task cfg_drive_point();
      @(fall_ev);
      while (!cfg_level)
        @(fall_ev);
    endtask

    static task cfg_sample_point();
      @(sample_ev);
      while (!cfg_rise_next)
        @(sample_ev);
    endtask

    static task cfg_cycles(int n);
      repeat (n)
        cfg_sample_point();
    endtask

    static task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          output logic [1:0] resp, output longint hs_edge);
      int id;
      id = w_issued++;
      w_req_q.push_back('{addr, data, strb});
      wait (w_done > id);
      resp = w_resp[id];
      hs_edge = w_hs[id];
      last_w_hs_cfg = w_hs_cfg[id];
      w_resp.delete(id);
      w_hs.delete(id);
      w_hs_cfg.delete(id);
    endtask

    static task axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                         output longint hs_edge);
      int id;
      id = r_issued++;
      r_req_q.push_back('{addr, 32'd0, 4'd0});
      wait (r_done > id);
      data = r_data[id];
      resp = r_resp[id];
      hs_edge = r_hs[id];
      last_r_hs_cfg = r_hs_cfg[id];
      r_data.delete(id);
      r_resp.delete(id);
      r_hs.delete(id);
      r_hs_cfg.delete(id);
    endtask

    static task reg_write_resp(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input logic [1:0] expected);
      logic [1:0] resp;
      longint hs;
      axi_write(addr, data, strb, resp, hs);
      if (addr[15:2] == REG_IRQ_ENABLE[15:2] && resp == OKAY) begin
        irq_enable_shadow = data[3:0];
        irq_zero_from = cfg_edge_n + 3;
      end
      if (resp != expected)
        fail($sformatf("write of %h to %h with strobes %h: response %b, expected %b", data, addr, strb,
                       resp, expected));
    endtask

    static task reg_write(input logic [15:0] addr, input logic [31:0] data);
      reg_write_resp(addr, data, 4'hf, OKAY);
    endtask

    static task reg_read(input logic [15:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      longint hs;
      axi_read(addr, data, resp, hs);
      if (resp != OKAY)
        fail($sformatf("read of %h: response %b", addr, resp));
    endtask

    static task reg_expect(input logic [15:0] addr, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(addr, data);
      if (data != expected)
        fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    endtask

    static function logic [31:0] cmd_word(int mem, int part, int index, bit write);
      return {write, 15'd0, 8'(index), 2'd0, 2'(part), 1'b0, 3'(mem)};
    endfunction

    static task set_data(logic [127:0] value);
      for (int w = 0; w < 4; w++)
        if (data_cache[w] != value[32 * w +: 32]) begin
          reg_write(REG_DATA + 16'(4 * w), value[32 * w +: 32]);
          data_cache[w] = value[32 * w +: 32];
        end
    endtask

    static task set_inject(logic [127:0] mask);
      for (int w = 0; w < 4; w++)
        if (inject_cache[w] != mask[32 * w +: 32]) begin
          reg_write(REG_INJECT + 16'(4 * w), mask[32 * w +: 32]);
          inject_cache[w] = mask[32 * w +: 32];
        end
    endtask

    static task status_read(output logic [31:0] status);
      reg_read(REG_STATUS, status);
      if (status[31:5] != 0 || status[4])
        fail($sformatf("STATUS %h: a reserved bit or the dropped-beat bit is set", status));
      if (status[1] != exp_aborted)
        fail($sformatf("STATUS %h: aborted bit should be %0d", status, exp_aborted));
      if (!status[0] && read_flags_known &&
          (status[2] != exp_read_corrected || status[3] != exp_read_uncorrectable))
        fail($sformatf("STATUS %h: read check bits should be corrected %0d uncorrectable %0d", status,
                       exp_read_corrected, exp_read_uncorrectable));
    endtask

    static task expect_busy(bit busy);
      logic [31:0] status;
      status_read(status);
      if (status[0] != busy)
        fail($sformatf("STATUS %h: busy should be %0d", status, busy));
    endtask

    static task wait_engine_idle();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        status_read(status);
        polls++;
        if (polls > POLL_LIMIT) begin
          fail("engine stays busy");
          break;
        end
      end while (status[0]);
    endtask

    static task cmd_issue(input int mem, input int part, input int index, input bit write,
                          output logic [1:0] resp, output longint hs_edge);
      axi_write(REG_CMD, cmd_word(mem, part, index, write), 4'hf, resp, hs_edge);
      if (resp == OKAY) begin
        cmd_okay_count++;
        commands_done++;
        if (write)
          for (int w = 0; w < 4; w++)
            inject_cache[w] = '0;
      end
    endtask

    // a command that the engine must accept
    static task cmd_start(input int mem, input int part, input int index, input bit write);
      logic [1:0] resp;
      longint hs;
      cmd_issue(mem, part, index, write, resp, hs);
      if (resp != OKAY)
        fail($sformatf("CMD memory %0d partition %0d index %0d write %0d refused", mem, part, index, write));
    endtask

    static function logic [127:0] data_bits(int mem, logic [127:0] data);
      if (mem >= MEM_PACKETS)
        return {64'd0, data[63:0]};
      return data & ((128'd1 << mem_k(mem)) - 128'd1);
    endfunction

    static function void shadow_write(int mem, int part, int index, logic [127:0] data, logic [127:0] mask);
      logic [127:0] stored;
      if (mem > MEM_ACTION)
        return;
      stored = (ecc_encode(data[119:0], mem_k(mem), mem_r(mem)) ^ mask) & code_mask(mem);
      shadow_store(mem, part, index, stored);
    endfunction

    // Loads DATA (and INJECT) and writes CMD once the engine is idle. The next command's
    // data may be loaded while this one runs, since the engine latched it.
    static task tbl_write(input int mem, input int part, input int index, input logic [127:0] data,
                          input logic [127:0] mask);
      data = data_bits(mem, data);
      set_data(data);
      if (mask != 0)
        set_inject(mask);
      wait_engine_idle();
      cmd_start(mem, part, index, 1'b1);
      shadow_write(mem, part, index, data, mask);
    endtask

    // the first words of RDATA, the others read as zero
    static task rdata_read(output logic [127:0] value, input int words = 4);
      logic [31:0] word;
      value = '0;
      for (int w = 0; w < words; w++) begin
        reg_read(REG_RDATA + 16'(4 * w), word);
        value[32 * w +: 32] = word;
      end
    endtask

    // A software read, checked against the planted word: RDATA and STATUS bits 2 and 3.
    // Reading fewer RDATA words than four skips the zeros above a short codeword.
    static task tbl_read_check(input int mem, input int part, input int index, input int words = 4);
      wait_engine_idle();
      cmd_start(mem, part, index, 1'b0);
      read_finish(mem, part, index, words);
    endtask

    // the end of a read command that the engine has taken
    static task read_finish(input int mem, input int part, input int index, input int words);
      ecc_check_t c;
      logic [127:0] seen;
      logic [127:0] expected;
      logic [127:0] compare;
      c = ecc_check(shadow_word(mem, part, index), mem_k(mem), mem_r(mem));
      read_flags_known = 1'b1;
      exp_read_corrected = c.corrected;
      exp_read_uncorrectable = c.uncorrectable;
      wait_engine_idle();
      rdata_read(seen, words);
      rdata_last = seen;
      expected = c.word & code_mask(mem);
      reads_checked++;
      compare = mem == MEM_ACTION ? code_mask(mem) : '1;
      if (words < 4)
        compare &= (128'd1 << (32 * words)) - 128'd1;
      if ((seen & compare) != (expected & compare))
        fail($sformatf("read of memory %0d partition %0d word %0d: RDATA %h, expected %h", mem, part, index,
                       seen, expected));
    endtask

    // ---------------------------------------------------------------------------
    // Counter model
    // ---------------------------------------------------------------------------

    static function longint unsigned counter_value(int which, int entry, int boundary);
      longint unsigned v;
      v = cnt_base[which][entry];
      if (boundary < cnt_base_seq[which][entry])
        fail("bench: counter boundary before its base");
      for (int s = cnt_base_seq[which][entry]; s < boundary; s++)
        if (log_entry[s] == entry)
          v += which == PACKETS ? 64'd1 : 64'(log_len[s]);
      return v;
    endfunction

    // with no lookup in flight
    static task counter_set(input int which, input int entry, input longint unsigned value);
      set_data({64'd0, value});
      wait_engine_idle();
      cmd_start(which == PACKETS ? MEM_PACKETS : MEM_BYTES, 0, entry, 1'b1);
      cnt_base[which][entry] = value;
      cnt_base_seq[which][entry] = seq_next;
      cnt_known[which][entry] = 1'b1;
    endtask

    static task counter_check(input int which, input int entry);
      logic [127:0] seen;
      longint unsigned expected;
      wait_engine_idle();
      cmd_start(which == PACKETS ? MEM_PACKETS : MEM_BYTES, 0, entry, 1'b0);
      read_flags_known = 1'b0;
      wait_engine_idle();
      rdata_read(seen);
      rdata_last = seen;
      if (!cnt_known[which][entry])
        return;
      expected = counter_value(which, entry, seq_next);
      if (seen[63:0] != expected)
        fail($sformatf("%s counter of entry %0d reads %0d, expected %0d", which == PACKETS ? "packet" : "byte",
                       entry, seen[63:0], expected));
    endtask

    static task counters_clear(int entries[$]);
      foreach (entries[i]) begin
        counter_set(PACKETS, entries[i], 64'd0);
        counter_set(BYTES, entries[i], 64'd0);
      end
    endtask

    static task counters_check_all();
      for (int e = 0; e < 256; e++) begin
        if (cnt_known[PACKETS][e])
          counter_check(PACKETS, e);
        if (cnt_known[BYTES][e])
          counter_check(BYTES, e);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Commands while lookups run
    // ---------------------------------------------------------------------------

    static task op_begin(int kind);
      op_ids++;
      op_kind = kind;
      op_cands.delete();
      op_active = op_ids;
    endtask

    // the model takes the change once the engine reports the command done
    static task op_end();
      if (op_kind == OP_TABLE) begin
        if (ovr_kind == OVR_RANGE) begin
          rule_lo[ovr_rule][ovr_field] = ovr_lo;
          rule_hi[ovr_rule][ovr_field] = ovr_hi;
        end else if (ovr_kind == OVR_ACTION) begin
          act_data[ovr_entry] = ovr_action;
        end
      end
      ovr_kind = OVR_NONE;
      op_active = 0;
    endtask

    // one table word written while lookups run; ovr_* describes its effect
    static task op_table_write(input int mem, input int part, input int index, input logic [127:0] data);
      data = data_bits(mem, data);
      set_data(data);
      wait_engine_idle();
      op_begin(OP_TABLE);
      cmd_start(mem, part, index, 1'b1);
      shadow_write(mem, part, index, data, '0);
      wait_engine_idle();
      op_end();
    endtask

    static task op_action_write(input int entry, input logic [26:0] value);
      ovr_kind = OVR_ACTION;
      ovr_entry = entry;
      ovr_action = value;
      op_table_write(MEM_ACTION, 0, entry, {101'd0, value});
    endtask

    // one end of a rule's range moves over one interval of field f
    static task op_range_change(input int f);
      int r;
      int i;
      logic [15:0] lo;
      logic [15:0] hi;
      i = pick_range_change(f, r, lo, hi);
      if (i < 0)
        return;
      ovr_kind = OVR_RANGE;
      ovr_rule = r;
      ovr_field = f;
      ovr_lo = lo;
      ovr_hi = hi;
      op_table_write(r < 120 ? MEM_BM_LOW : MEM_BM_HIGH, f, i, {8'd0, bitmap_data(f, i, r / 120, 1'b1)});
    endtask

    // A counter read placed by the engine in one of the idle slots of its window; the value
    // must be the count up to one of them.
    static task op_counter_read(input int which, input int entry);
      logic [127:0] seen;
      bit hit;
      wait_engine_idle();
      op_begin(OP_COUNTER_READ);
      cmd_start(which == PACKETS ? MEM_PACKETS : MEM_BYTES, 0, entry, 1'b0);
      read_flags_known = 1'b0;
      wait_engine_idle();
      op_end();
      rdata_read(seen);
      if (op_cands.size() == 0)
        fail("counter read done without an idle slot");
      if (!cnt_known[which][entry])
        return;
      hit = 1'b0;
      foreach (op_cands[i])
        if (counter_value(which, entry, op_cands[i]) == seen[63:0])
          hit = 1'b1;
      if (!hit)
        fail($sformatf("%s counter of entry %0d read %0d during lookups, not the count at any idle slot (first %0d)",
                       which == PACKETS ? "packet" : "byte", entry, seen[63:0],
                       counter_value(which, entry, op_cands[0])));
    endtask

    // a counter write in the single idle slot that the caller opens
    static task op_counter_write_begin(input int which, input int entry, input longint unsigned value);
      set_data({64'd0, value});
      wait_engine_idle();
      op_begin(OP_COUNTER_WRITE);
      cmd_start(which == PACKETS ? MEM_PACKETS : MEM_BYTES, 0, entry, 1'b1);
    endtask

    static task op_counter_write_end(input int which, input int entry, input longint unsigned value);
      wait_engine_idle();
      op_end();
      if (op_cands.size() != 1) begin
        fail($sformatf("bench: counter write saw %0d idle slots", op_cands.size()));
        cnt_known[which][entry] = 1'b0;
        return;
      end
      cnt_base[which][entry] = value;
      cnt_base_seq[which][entry] = op_cands[0];
      cnt_known[which][entry] = 1'b1;
    endtask

    // ---------------------------------------------------------------------------
    // Table images
    // ---------------------------------------------------------------------------

    static task program_node(int p, int n);
      tbl_write(MEM_NODE, p, n, {80'd0, node_data(p, n)}, '0);
      if (viol_mem[p] == MEM_NODE && viol_index[p] == n)
        viol_mem[p] = -1;
    endtask

    static task program_leaf(int p, int l);
      tbl_write(MEM_LEAF, p, l, {80'd0, leaf_data(p, l)}, '0);
      if (viol_mem[p] == MEM_LEAF && viol_index[p] == l)
        viol_mem[p] = -1;
    endtask

    static task program_bitmap(int p, int half, int i);
      tbl_write(MEM_BM_LOW + half, p, i, {8'd0, bitmap_data(p, i, half, 1'b0)}, '0);
    endtask

    static task program_action(int e);
      tbl_write(MEM_ACTION, 0, e, {101'd0, act_data[e]}, '0);
    endtask

    // Every word when full is set, else only the bitmap words of intervals that hold keys.
    static task load_tables(bit full);
      bounds_from_rules();
      for (int p = 0; p < FIELDS; p++) begin
        for (int n = 0; n < 21; n++)
          program_node(p, n);
        for (int l = 0; l < 64; l++)
          program_leaf(p, l);
        for (int h = 0; h < 2; h++)
          for (int i = 0; i < 256; i++)
            if (full || !interval_empty(p, i))
              program_bitmap(p, h, i);
      end
      for (int e = 0; e < 256; e++)
        program_action(e);
      wait_engine_idle();
    endtask

    // a planted error in one stored word, with one or two bits of the codeword flipped
    static function logic [127:0] error_mask(int mem, int bits);
      logic [127:0] mask;
      int width;
      int a;
      int b;
      width = code_bits(mem_k(mem), mem_r(mem));
      a = rand_range(0, width - 1);
      mask = 128'd1 << a;
      if (bits == 2) begin
        do
          b = rand_range(0, width - 1);
        while (b == a);
        mask |= 128'd1 << b;
      end
      return mask;
    endfunction

    // Three flipped bits whose syndrome names no position of the code. Bitmap words have
    // none, since their code uses every syndrome.
    static function logic [127:0] out_of_code_mask(int mem);
      int last;
      int a;
      int b;
      int c;
      last = mem_k(mem) + mem_r(mem);
      do begin
        a = rand_range(1, last);
        b = rand_range(1, last);
        c = rand_range(1, last);
      end while (a == b || b == c || a == c || (a ^ b ^ c) <= last);
      return (128'd1 << layout_index(a, mem_k(mem))) | (128'd1 << layout_index(b, mem_k(mem))) |
             (128'd1 << layout_index(c, mem_k(mem)));
    endfunction

    // data bits of a word as the rules program it
    static function logic [127:0] image_data(int mem, int part, int index);
      case (mem)
        MEM_NODE: return {80'd0, node_data(part, index)};
        MEM_LEAF: return {80'd0, leaf_data(part, index)};
        MEM_BM_LOW, MEM_BM_HIGH: return {8'd0, bitmap_data(part, index, mem - MEM_BM_LOW, 1'b0)};
        default: return {101'd0, act_data[index]};
      endcase
    endfunction

    static task plant(int mem, int part, int index, int bits);
      tbl_write(mem, part, index, image_data(mem, part, index), error_mask(mem, bits));
    endtask

    static task plant_mask(int mem, int part, int index, logic [127:0] mask);
      tbl_write(mem, part, index, image_data(mem, part, index), mask);
    endtask

    static task restore(int mem, int part, int index);
      case (mem)
        MEM_NODE: program_node(part, index);
        MEM_LEAF: program_leaf(part, index);
        MEM_BM_LOW, MEM_BM_HIGH: program_bitmap(part, mem - MEM_BM_LOW, index);
        default: program_action(index);
      endcase
    endtask

    // A single error at every stored bit of one word, then three double errors and, where
    // the code leaves syndromes unused, three bits that name no position. Each planted
    // word is looked up with the keys and read back before the next one replaces it.
    // The read command is retried while the write runs, so that it starts as soon as the
    // write has left the pipeline, and the lookups follow it from then on.
    static task sweep_word(int mem, int part, int index, logic [63:0] keys[$], int first, int step, int doubles);
      logic [127:0] masks [$];
      logic [127:0] data;
      int words;
      words = mem == MEM_BM_LOW || mem == MEM_BM_HIGH ? 4 : 2;
      for (int b = first; b < code_bits(mem_k(mem), mem_r(mem)); b += step)
        masks.push_back(128'd1 << b);
      for (int n = 0; n < doubles; n++)
        masks.push_back(error_mask(mem, 2));
      if (mem != MEM_BM_LOW && mem != MEM_BM_HIGH)
        masks.push_back(out_of_code_mask(mem));
      data = data_bits(mem, image_data(mem, part, index));
      set_data(data);
      wait_engine_idle();
      foreach (masks[m]) begin
        logic [1:0] resp;
        longint hs;
        int tries;
        set_inject(masks[m]);
        cmd_start(mem, part, index, 1'b1);
        shadow_write(mem, part, index, data, masks[m]);
        tries = 0;
        do begin
          cmd_issue(mem, part, index, 1'b0, resp, hs);
          tries++;
        end while (resp != OKAY && tries < POLL_LIMIT);
        if (resp != OKAY)
          fail("read command never taken after a write");
        foreach (keys[k])
          push_lookup(keys[k]);
        read_finish(mem, part, index, words);
      end
      restore(mem, part, index);
      wait_engine_idle();
    endtask

    // ---------------------------------------------------------------------------
    // Sequencing helpers
    // ---------------------------------------------------------------------------

    static task cycles(int n);
      repeat (n)
        @(rise_ev);
    endtask

    static task push_lookup(logic [63:0] key);
      lk_q.push_back('{1'b1, key, 14'($urandom)});
    endtask

    static task push_idle(int n);
      repeat (n)
        lk_q.push_back('{1'b0, 64'd0, 14'd0});
    endtask

    // Presents the slots back to back from the next edge; first is that edge.
    static task run_slots(slot_t slots[$], output longint first);
      if (lk_q.size() != 0 || stream_on)
        fail("bench: slots queued behind other lookups");
      @(rise_ev);
      first = edge_n + 1;
      foreach (slots[i])
        lk_q.push_back(slots[i]);
      while (lk_q.size() != 0)
        @(rise_ev);
    endtask

    // no lookup, result or event outstanding, then room for the counter stages
    static task drain();
      int n;
      stream_on = 1'b0;
      n = 0;
      while (lk_q.size() != 0 || res_q.size() != 0 || ev_q.size() != 0) begin
        @(rise_ev);
        n++;
        if (n > 20000) begin
          fail("lookups, results or events never drained");
          break;
        end
      end
      cycles(24);
    endtask

    static task stream_start(int period, int idle);
      stream_period = period;
      stream_idle = idle;
      stream_pos = 0;
      stream_on = 1'b1;
    endtask

    static task set_ctrl(logic [31:0] value);
      drain();
      reg_write(REG_CTRL, value);
      events_on = value[1];
    endtask

    static task check_irq_line(logic [3:0] status, logic [3:0] enable);
      cfg_cycles(2);
      if (irq != |(status & enable))
        fail($sformatf("irq %0d with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, enable));
    endtask

    static task irq_expect(logic [3:0] status);
      reg_expect(REG_IRQ_STATUS, {28'd0, status});
    endtask

    static task irq_clear_all();
      reg_write(REG_IRQ_CLEAR, 32'hf);
    endtask

    static function int random_enabled_rule();
      int r;
      for (int t = 0; t < 1000; t++) begin
        r = rand_range(0, RULES - 1);
        if (rule_en[r])
          return r;
      end
      return 0;
    endfunction

    // an entry that no lookup can reach, for commands whose data must be seen
    static function int unused_entry();
      for (int e = RULES - 1; e >= 0; e--)
        if (!rule_en[e])
          return e;
      return 253;
    endfunction

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    // The core enters reset at the third edge after the pin falls. Results due up to that
    // edge still leave; their counter updates may be cut, so those entries become unknown.
    static task core_reset_assert();
      @(fall_ev);
      core_rst_pin = 1'b0;
      core_reset_edge = edge_n + 3;
      core_dead_from = edge_n + 1;
      core_accept_from = 64'h7fffffffffffffff;
      for (int i = res_q.size() - 1; i >= 0; i--)
        if (res_q[i].due > core_reset_edge)
          res_q.delete(i);
      foreach (res_q[i])
        if (res_q[i].due > core_reset_edge - 4) begin
          cnt_known[PACKETS][res_q[i].x0.rule] = 1'b0;
          cnt_known[BYTES][res_q[i].x0.rule] = 1'b0;
        end
      foreach (recent_due[i])
        if (recent_due[i] > core_reset_edge - 6) begin
          cnt_known[PACKETS][recent_entry[i]] = 1'b0;
          cnt_known[BYTES][recent_entry[i]] = 1'b0;
        end
      ev_q.delete();
      hold_known = 1'b0;
      hold_from = core_reset_edge + 1;
    endtask

    // lookups count from the fourth edge after the first edge that samples the pin high
    static task core_reset_release();
      @(fall_ev);
      core_rst_pin = 1'b1;
      core_accept_from = edge_n + 5;
    endtask

    static task core_reset_pulse(int low_cycles);
      core_reset_assert();
      cycles(low_cycles);
      core_reset_release();
    endtask

    // Release at a cfg drive point: the next cfg edge samples the pin high, and the fourth
    // after it is the first one at which a handshake is accepted.
    static task cfg_reset_assert();
      cfg_drive_point();
      cfg_rst_pin = 1'b0;
      cfg_quiet_from = cfg_edge_n + 4;
      cfg_quiet_to = 64'h7fffffffffffffff;
      irq_enable_shadow = '0;
      irq_zero_from = cfg_quiet_from;
    endtask

    static task cfg_reset_release();
      cfg_drive_point();
      cfg_rst_pin = 1'b1;
      cfg_quiet_to = cfg_edge_n + 4;
      cfg_accept_from = cfg_edge_n + 5;
      for (int w = 0; w < 4; w++) begin
        data_cache[w] = '0;
        inject_cache[w] = '0;
      end
      events_on = 1'b1;
      cmd_okay_count = 0;
      read_flags_known = 1'b1;
      exp_read_corrected = 1'b0;
      exp_read_uncorrectable = 1'b0;
    endtask

    static task wait_cfg_live();
      while (cfg_edge_n + 1 < cfg_accept_from)
        cfg_sample_point();
    endtask

    static task power_on();
      core_rst_pin = 1'b0;
      cfg_rst_pin = 1'b0;
      core_dead_from = 0;
      core_accept_from = 64'h7fffffffffffffff;
      core_reset_edge = 3;
      cfg_quiet_from = 4;
      cfg_quiet_to = 64'h7fffffffffffffff;
      cfg_accept_from = 64'h7fffffffffffffff;
      hold_known = 1'b0;
      hold_from = 5;
      cycles(4);
      monitor_on = 1'b1;
      cycles(6);
      core_reset_release();
      cfg_reset_release();
      wait_cfg_live();
      while (edge_n + 1 < core_accept_from)
        @(rise_ev);
    endtask

    // ---------------------------------------------------------------------------
    // Tests
    // ---------------------------------------------------------------------------

    static task check_reset_values();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONFIG, CONFIG_VALUE);
      reg_expect(REG_CTRL, 32'h2);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_IRQ_CLEAR, 32'h0);
      reg_expect(REG_EV_DROP, 32'h0);
      reg_expect(REG_SCRUB_PASSES, 32'h0);
      reg_expect(REG_CMD, 32'h0);
      for (int w = 0; w < 4; w++) begin
        reg_expect(REG_DATA + 16'(4 * w), 32'h0);
        reg_expect(REG_INJECT + 16'(4 * w), 32'h0);
        reg_expect(REG_RDATA + 16'(4 * w), 32'h0);
      end
    endtask

    static task read_resp_expect(logic [15:0] addr, logic [1:0] resp_expected, logic [31:0] data_expected);
      logic [31:0] data;
      logic [1:0] resp;
      longint hs;
      axi_read(addr, data, resp, hs);
      if (resp != resp_expected || data != data_expected)
        fail($sformatf("read of %h: %h response %b, expected %h response %b", addr, data, resp, data_expected,
                       resp_expected));
    endtask

    static task test_registers();
      logic [31:0] v;
      logic [15:0] unmapped [$];
      logic [1:0] resp;
      longint hs;
      int e;
      logic [26:0] first_value;

      check_reset_values();

      // unmapped addresses
      unmapped = '{16'h0028, 16'h002c, 16'h0060, 16'h0064, 16'h007c, 16'h0100, 16'h1030, 16'h8008, 16'hfffc};
      foreach (unmapped[i]) begin
        read_resp_expect(unmapped[i], SLVERR, 32'h0);
        reg_write_resp(unmapped[i], 32'hffffffff, 4'hf, SLVERR);
      end
      reg_expect(REG_DATA, 32'h0);
      reg_expect(REG_CTRL, 32'h2);

      // read-write registers
      reg_write(REG_CTRL, 32'h0);
      events_on = 1'b0;
      reg_expect(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h2);
      events_on = 1'b1;
      reg_expect(REG_CTRL, 32'h2);
      for (int en = 0; en < 16; en += 5) begin
        reg_write(REG_IRQ_ENABLE, 32'(en));
        reg_expect(REG_IRQ_ENABLE, 32'(en));
      end
      for (int round = 0; round < 3; round++)
        for (int w = 0; w < 4; w++) begin
          v = round == 0 ? 32'hffffffff : (round == 1 ? 32'h5a5a5a5a ^ 32'(w) : $urandom);
          reg_write(REG_DATA + 16'(4 * w), v);
          reg_expect(REG_DATA + 16'(4 * w), v);
          reg_write(REG_INJECT + 16'(4 * w), ~v);
          reg_expect(REG_INJECT + 16'(4 * w), ~v);
          data_cache[w] = v;
          inject_cache[w] = ~v;
        end
      set_inject('0);

      // address bits 1:0 ignored
      reg_write(REG_DATA + 16'd3, 32'hc0ffee11);
      data_cache[0] = 32'hc0ffee11;
      reg_expect(REG_DATA + 16'd1, 32'hc0ffee11);
      reg_expect(REG_DATA, 32'hc0ffee11);

      // partial strobes
      reg_write_resp(REG_CTRL, 32'h0, 4'h7, SLVERR);
      reg_write_resp(REG_CTRL, 32'h0, 4'h1, SLVERR);
      reg_write_resp(REG_DATA, 32'h12345678, 4'h0, SLVERR);
      reg_write_resp(REG_DATA, 32'h12345678, 4'he, SLVERR);
      reg_write_resp(REG_IRQ_ENABLE, 32'hf, 4'h8, SLVERR);
      reg_expect(REG_CTRL, 32'h2);
      reg_expect(REG_DATA, 32'hc0ffee11);
      reg_expect(REG_IRQ_ENABLE, 32'hf);
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // read-only and write-only
      reg_write_resp(REG_ID, 32'h0, 4'hf, SLVERR);
      reg_write_resp(REG_CONFIG, 32'h0, 4'hf, SLVERR);
      reg_write_resp(REG_IRQ_STATUS, 32'hf, 4'hf, SLVERR);
      reg_write_resp(REG_EV_DROP, 32'h5, 4'hf, SLVERR);
      reg_write_resp(REG_SCRUB_PASSES, 32'h5, 4'hf, SLVERR);
      for (int w = 0; w < 4; w++)
        reg_write_resp(REG_RDATA + 16'(4 * w), 32'hffffffff, 4'hf, SLVERR);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONFIG, CONFIG_VALUE);
      reg_expect(REG_EV_DROP, 32'h0);
      reg_expect(REG_SCRUB_PASSES, 32'h0);
      for (int w = 0; w < 4; w++)
        reg_expect(REG_RDATA + 16'(4 * w), 32'h0);
      reg_write(REG_STATUS, 32'h2);
      reg_write(REG_STATUS, 32'h1f);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h0);

      // command cases
      random_rules(40);
      load_tables(1'b0);
      irq_expect(4'b0100);
      check_irq_line(4'b0100, 4'b0000);
      reg_write(REG_IRQ_ENABLE, 32'h4);
      check_irq_line(4'b0100, 4'b0100);
      reg_write(REG_IRQ_ENABLE, 32'hb);
      check_irq_line(4'b0100, 4'b1011);
      reg_write(REG_IRQ_CLEAR, 32'hb);
      irq_expect(4'b0100);
      reg_write(REG_IRQ_ENABLE, 32'h4);
      reg_write(REG_IRQ_CLEAR, 32'h4);
      irq_expect(4'b0000);
      check_irq_line(4'b0000, 4'b0100);
      reg_expect(REG_IRQ_CLEAR, 32'h0);
      reg_expect(REG_CMD, 32'h0);

      // refused commands
      e = unused_entry();
      set_data({101'd0, 27'h5551234});
      wait_engine_idle();
      cmd_issue(7, 0, 0, 1'b1, resp, hs);
      if (resp != SLVERR) fail("CMD with memory code 7 accepted");
      cmd_issue(7, 2, 3, 1'b0, resp, hs);
      if (resp != SLVERR) fail("CMD read with memory code 7 accepted");
      cmd_issue(MEM_NODE, 1, 21, 1'b1, resp, hs);
      if (resp != SLVERR) fail("CMD for node word 21 accepted");
      cmd_issue(MEM_NODE, 3, 255, 1'b0, resp, hs);
      if (resp != SLVERR) fail("CMD for node word 255 accepted");
      cmd_issue(MEM_LEAF, 2, 64, 1'b1, resp, hs);
      if (resp != SLVERR) fail("CMD for leaf word 64 accepted");
      cmd_issue(MEM_LEAF, 0, 200, 1'b0, resp, hs);
      if (resp != SLVERR) fail("CMD for leaf word 200 accepted");
      reg_write_resp(REG_CMD, cmd_word(MEM_ACTION, 0, e, 1'b1), 4'h7, SLVERR);
      reg_write_resp(REG_CMD, cmd_word(MEM_ACTION, 0, e, 1'b1), 4'h0, SLVERR);
      cycles(40);
      expect_busy(1'b0);
      irq_expect(4'b0000);
      tbl_read_check(MEM_ACTION, 0, e);
      irq_clear_all();

      // last valid indices
      program_node(3, 20);
      program_leaf(1, 63);
      program_bitmap(2, 1, 255);
      program_bitmap(0, 0, 0);
      tbl_read_check(MEM_NODE, 3, 20);
      tbl_read_check(MEM_LEAF, 1, 63);
      tbl_read_check(MEM_BM_HIGH, 2, 255);
      tbl_read_check(MEM_BM_LOW, 0, 0);

      // CMD while busy
      first_value = 27'($urandom);
      wait_engine_idle();
      irq_clear_all();
      stream_start(1, 0);
      set_data({101'd0, first_value});
      cmd_start(MEM_ACTION, 0, e, 1'b1);
      expect_busy(1'b1);
      cmd_issue(MEM_ACTION, 0, e, 1'b1, resp, hs);
      if (resp != SLVERR) fail("CMD accepted while the engine is busy");
      cmd_issue(MEM_NODE, 0, 0, 1'b0, resp, hs);
      if (resp != SLVERR) fail("CMD read accepted while the engine is busy");
      set_data({101'd0, ~first_value});
      cycles(30);
      expect_busy(1'b1);
      irq_expect(4'b0000);
      idle_request = 1;
      wait_engine_idle();
      irq_expect(4'b0100);
      drain();
      act_data[e] = first_value;
      shadow_write(MEM_ACTION, 0, e, {101'd0, first_value}, '0);
      tbl_read_check(MEM_ACTION, 0, e);

      // busy from the next cycle
      begin
        bit seen_same;
        bit seen_next;
        seen_same = 1'b0;
        seen_next = 1'b0;
        set_data({80'd0, node_data(2, 7)});
        for (int delay = 0; delay < 3; delay++) begin
          logic [31:0] status;
          logic [1:0] read_resp;
          logic [1:0] write_resp;
          longint hs_read;
          longint hs_write;
          wait_engine_idle();
          stream_start(1, 0);
          fork
            axi_write(REG_CMD, cmd_word(MEM_NODE, 2, 7, 1'b1), 4'hf, write_resp, hs_write);
            begin
              cfg_cycles(delay);
              axi_read(REG_STATUS, status, read_resp, hs_read);
            end
          join
          if (read_resp != OKAY)
            fail("STATUS read refused");
          if (write_resp != OKAY) begin
            fail("node write refused with the engine idle");
          end else begin
            cmd_okay_count++;
            commands_done++;
          end
          if (last_r_hs_cfg == last_w_hs_cfg) begin
            seen_same = 1'b1;
            if (status[0])
              fail("STATUS busy when read at the edge of the CMD handshake");
          end
          if (last_r_hs_cfg == last_w_hs_cfg + 1) begin
            seen_next = 1'b1;
            if (!status[0])
              fail("STATUS not busy in the cycle after the CMD handshake");
          end
          @(rise_ev);
          idle_request = 1;
          wait_engine_idle();
        end
        if (!seen_next || !seen_same)
          fail("bench: no STATUS read landed at or right after the CMD handshake");
        drain();
      end

      // both channels at once
      fork
        reg_write(REG_DATA + 16'h4, 32'h0badcafe);
        reg_expect(REG_ID, ID_VALUE);
      join
      data_cache[1] = 32'h0badcafe;
      reg_expect(REG_DATA + 16'h4, 32'h0badcafe);

      // held responses
      cfg_drive_point();
      bready_pin = 1'b0;
      fork
        begin
          reg_write(REG_DATA + 16'h8, 32'h600dd00d);
          data_cache[2] = 32'h600dd00d;
        end
        begin
          cfg_cycles(6);
          if (!s_axi_bvalid)
            fail("s_axi_bvalid not held while s_axi_bready is low");
          cfg_drive_point();
          bready_pin = 1'b1;
        end
      join
      cfg_drive_point();
      rready_pin = 1'b0;
      fork
        reg_expect(REG_DATA + 16'h8, 32'h600dd00d);
        begin
          cfg_cycles(5);
          if (!s_axi_rvalid)
            fail("s_axi_rvalid not held while s_axi_rready is low");
          cfg_drive_point();
          rready_pin = 1'b1;
        end
      join

      // lookups after the command cases
      stream_start(7, 1);
      cycles(600);
      drain();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    // Sustained lookups, one idle slot in 120, with table writes, counter reads and the
    // scrubber sharing the idle slots.
    static task test_workload();
      int tracked[$];
      int windows;
      longint start;
      int choice;
      real gps;

      rich_rules(255, 60);
      load_tables(1'b1);
      tracked.push_back(254);
      for (int i = 0; i < 10; i++)
        tracked.push_back(random_enabled_rule());
      counters_clear(tracked);
      set_ctrl(32'h3);

      windows = 150;
      @(rise_ev);
      start = edge_n + 1;
      window_from = start + LATENCY;
      window_to = window_from + 120 * windows;
      window_results = 0;
      stream_start(120, 1);
      fork
        begin
          while (edge_n < start + 120 * windows - 1)
            @(rise_ev);
          stream_on = 1'b0;
        end
      join_none
      while (edge_n < start + 120 * windows - 400) begin
        choice = rand_range(0, 11);
        if (choice < 4)
          op_action_write(rand_range(0, 3) == 0 ? 254 : random_enabled_rule(), 27'($urandom));
        else if (choice < 8)
          op_range_change(rand_range(0, 3));
        else if (choice < 9) begin
          int p;
          int n;
          p = rand_range(0, 3);
          n = rand_range(0, 20);
          op_table_write(MEM_NODE, p, n, {80'd0, node_data(p, n)});
        end else if (choice < 10) begin
          op_counter_read(rand_range(0, 1), tracked[rand_range(0, tracked.size() - 1)]);
        end else begin
          int mem;
          mem = rand_range(0, 4);
          tbl_read_check(mem, rand_range(0, 3), rand_range(0, mem == MEM_NODE ? 20 : (mem == MEM_LEAF ? 63 : 255)));
        end
      end
      while (stream_on)
        @(rise_ev);
      drain();
      set_ctrl(32'h2);
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);

      if (window_results != 119 * windows)
        fail($sformatf("%0d results in %0d windows of 120 cycles", window_results, windows));
      gps = real'(window_results) / (window_end_time - window_start_time + period_ns);
      $display("FIGURE lookups_gps %0.4f", gps);
      $display("FIGURE latency_cycles %0d", max_latency);
    endtask

    // Lookups spaced so that no event is dropped: at most five per lookup, one leaves per cycle.
    static task sparse_lookups(int count, logic [63:0] keys[$]);
      for (int i = 0; i < count; i++) begin
        push_lookup(keys.size() != 0 && rand_range(0, 1) == 0 ? keys[rand_range(0, keys.size() - 1)] : random_key());
        push_idle(5);
      end
      drain();
    endtask

    static function logic [63:0] through(int p, int mem, int index);
      logic [64:0] k;
      k = key_through(p, mem, index);
      if (k[64])
        fail($sformatf("bench: no key reaches partition %0d memory %0d word %0d", p, mem, index));
      return k[63:0];
    endfunction

    // a word on some lookup's path: a node or leaf whose span holds keys
    static function int reachable_word(int p, int mem, int first_index, int last_index);
      for (int t = 0; t < 200; t++) begin
        int index;
        int first;
        int count;
        index = rand_range(first_index, last_index);
        if (mem == MEM_BM_LOW || mem == MEM_BM_HIGH) begin
          first = index;
          count = 1;
        end else begin
          node_span(mem, index, first, count);
        end
        if (nonempty_in_span(p, first, count) >= 0)
          return index;
      end
      return first_index;
    endfunction

    // a key whose first match is a rule, and that rule
    static function int key_with_rule(output logic [63:0] key);
      for (int t = 0; t < 500; t++) begin
        key = random_key();
        if (first_rule(key, 1'b0) < RULES)
          return first_rule(key, 1'b0);
      end
      key = random_key();
      return first_rule(key, 1'b0);
    endfunction

    static task test_errors();
      site_t singles [$];
      site_t doubles [$];
      logic [63:0] keys [$];
      logic [31:0] passes;
      int tracked [$];
      int rule_single;
      int rule_double;
      logic [63:0] key_single;
      logic [63:0] key_double;
      int polls;
      int events_before;

      rich_rules(255, 60);
      load_tables(1'b1);
      rule_single = key_with_rule(key_single);
      do
        rule_double = key_with_rule(key_double);
      while (rule_double == rule_single);
      tracked = '{254, 255, rule_single, rule_double};
      counters_clear(tracked);

      // every node word as loaded
      for (int p = 0; p < FIELDS; p++)
        for (int n = 0; n < 21; n++)
          tbl_read_check(MEM_NODE, p, n, 2);

      // Every bit of a node word at each level of every partition, and every bit of both
      // bitmap words with the partitions taking turns.
      for (int p = 0; p < FIELDS; p++) begin
        site_t sites [$];
        sites.push_back('{MEM_NODE, p, 0});
        sites.push_back('{MEM_NODE, p, 1 + (p + 1) % 4});
        sites.push_back('{MEM_NODE, p, 5 + 5 * p});
        sites.push_back('{MEM_LEAF, p, reachable_word(p, MEM_LEAF, 16 * p, 16 * p + 15)});
        sites.push_back('{MEM_BM_LOW, p, reachable_word(p, MEM_BM_LOW, 0, 255)});
        sites.push_back('{MEM_BM_HIGH, p, reachable_word(p, MEM_BM_HIGH, 0, 255)});
        foreach (sites[i]) begin
          keys.delete();
          for (int k = 0; k < 2; k++)
            keys.push_back(through(p, sites[i].mem, sites[i].index));
          case (sites[i].mem)
            MEM_BM_LOW: sweep_word(sites[i].mem, p, sites[i].index, keys, p, 4, 2);
            MEM_BM_HIGH: sweep_word(sites[i].mem, p, sites[i].index, keys, (p + 2) % 4, 4, 2);
            default: sweep_word(sites[i].mem, p, sites[i].index, keys, 0, 1, 3);
          endcase
        end
      end
      keys = '{key_single, key_single};
      sweep_word(MEM_ACTION, 0, rule_single, keys, 0, 1, 3);
      keys.delete();
      sweep_word(MEM_ACTION, 0, 255, keys, 0, 3, 1);
      irq_clear_all();

      // single-bit errors, scrubber off
      singles.push_back('{MEM_NODE, 0, 0});
      singles.push_back('{MEM_NODE, 1, reachable_word(1, MEM_NODE, 1, 4)});
      singles.push_back('{MEM_NODE, 2, reachable_word(2, MEM_NODE, 5, 20)});
      singles.push_back('{MEM_LEAF, 3, reachable_word(3, MEM_LEAF, 0, 63)});
      singles.push_back('{MEM_BM_LOW, 0, reachable_word(0, MEM_BM_LOW, 0, 255)});
      singles.push_back('{MEM_BM_HIGH, 1, reachable_word(1, MEM_BM_HIGH, 0, 255)});
      singles.push_back('{MEM_BM_LOW, 2, reachable_word(2, MEM_BM_LOW, 0, 255)});
      singles.push_back('{MEM_BM_HIGH, 3, reachable_word(3, MEM_BM_HIGH, 0, 255)});
      singles.push_back('{MEM_ACTION, 0, rule_single});
      singles.push_back('{MEM_ACTION, 0, 254});
      foreach (singles[i])
        plant(singles[i].mem, singles[i].part, singles[i].index, 1);
      reg_expect(REG_INJECT, 32'h0);
      reg_expect(REG_INJECT + 16'h4, 32'h0);
      reg_expect(REG_INJECT + 16'h8, 32'h0);
      reg_expect(REG_INJECT + 16'hc, 32'h0);
      wait_engine_idle();
      keys.delete();
      foreach (singles[i])
        if (singles[i].mem != MEM_ACTION)
          keys.push_back(through(singles[i].part, singles[i].mem, singles[i].index));
      for (int i = 0; i < 4; i++)
        keys.push_back(key_single);
      sparse_lookups(160, keys);
      foreach (singles[i])
        tbl_read_check(singles[i].mem, singles[i].part, singles[i].index);
      irq_clear_all();

      // INJECT serves one write only
      set_inject(error_mask(MEM_LEAF, 1));
      tbl_read_check(MEM_LEAF, 0, 5);
      for (int w = 0; w < 4; w++)
        reg_expect(REG_INJECT + 16'(4 * w), inject_cache[w]);
      begin
        logic [127:0] mask;
        mask = {inject_cache[3], inject_cache[2], inject_cache[1], inject_cache[0]};
        tbl_write(MEM_LEAF, 0, 5, {80'd0, leaf_data(0, 5)}, mask);
      end
      for (int w = 0; w < 4; w++)
        reg_expect(REG_INJECT + 16'(4 * w), 32'h0);
      tbl_read_check(MEM_LEAF, 0, 5);
      program_leaf(0, 5);
      tbl_read_check(MEM_LEAF, 0, 5);

      // double-bit errors
      doubles.push_back('{MEM_LEAF, 0, reachable_word(0, MEM_LEAF, 0, 63)});
      doubles.push_back('{MEM_BM_LOW, 1, reachable_word(1, MEM_BM_LOW, 0, 255)});
      doubles.push_back('{MEM_NODE, 2, reachable_word(2, MEM_NODE, 1, 4)});
      doubles.push_back('{MEM_BM_HIGH, 3, reachable_word(3, MEM_BM_HIGH, 0, 255)});
      doubles.push_back('{MEM_NODE, 1, reachable_word(1, MEM_NODE, 5, 20)});
      doubles.push_back('{MEM_ACTION, 0, rule_double});
      foreach (doubles[i])
        plant(doubles[i].mem, doubles[i].part, doubles[i].index, 2);
      wait_engine_idle();
      keys.delete();
      foreach (doubles[i])
        if (doubles[i].mem != MEM_ACTION)
          keys.push_back(through(doubles[i].part, doubles[i].mem, doubles[i].index));
      for (int i = 0; i < 4; i++)
        keys.push_back(key_double);
      sparse_lookups(160, keys);
      foreach (doubles[i])
        tbl_read_check(doubles[i].mem, doubles[i].part, doubles[i].index);

      // uncorrectable root
      plant(MEM_NODE, 3, 0, 2);
      wait_engine_idle();
      sparse_lookups(40, keys);
      restore(MEM_NODE, 3, 0);
      wait_engine_idle();
      counters_check_all();
      irq_clear_all();

      // two scrub passes, no lookups
      reg_write(REG_IRQ_ENABLE, 32'h1);
      scrub_check_on = 1'b1;
      scrub_next_pos = 0;
      set_ctrl(32'h3);
      polls = 0;
      do begin
        reg_read(REG_SCRUB_PASSES, passes);
        polls++;
        if (polls > 40000) begin
          fail("scrubber never finished two passes");
          break;
        end
        if (passes > 2)
          fail($sformatf("SCRUB_PASSES went to %0d", passes));
      end while (passes[15:0] < 2);
      reg_write(REG_CTRL, 32'h2);
      cycles(60);
      scrub_pass_end();
      reg_expect(REG_SCRUB_PASSES, 32'd2);
      irq_expect(4'b0001);
      check_irq_line(4'b0001, 4'b0001);

      // a disabled scrubber leaves a word with an error where it stopped
      plant(MEM_NODE, 0, 2, 1);
      cycles(600);
      tbl_read_check(MEM_NODE, 0, 2);
      reg_expect(REG_SCRUB_PASSES, 32'd2);
      restore(MEM_NODE, 0, 2);
      scrub_check_on = 1'b0;
      foreach (singles[i])
        tbl_read_check(singles[i].mem, singles[i].part, singles[i].index);
      foreach (doubles[i])
        tbl_read_check(doubles[i].mem, doubles[i].part, doubles[i].index);

      // lookups after the pass
      keys.delete();
      foreach (singles[i])
        if (singles[i].mem != MEM_ACTION)
          keys.push_back(through(singles[i].part, singles[i].mem, singles[i].index));
      foreach (doubles[i])
        if (doubles[i].mem != MEM_ACTION)
          keys.push_back(through(doubles[i].part, doubles[i].mem, doubles[i].index));
      sparse_lookups(120, keys);
      foreach (doubles[i])
        restore(doubles[i].mem, doubles[i].part, doubles[i].index);
      foreach (doubles[i])
        tbl_read_check(doubles[i].mem, doubles[i].part, doubles[i].index);
      sparse_lookups(60, keys);
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);
      irq_clear_all();
      irq_expect(4'b0000);

      // A core reset sends the scrubber back to the first word: stopped part way through
      // partition 0, it must report a word behind its place before one ahead of it.
      set_ctrl(32'h3);
      cycles(4000);
      reg_write(REG_CTRL, 32'h2);
      cycles(60);
      plant(MEM_NODE, 0, 4, 1);
      plant(MEM_BM_HIGH, 0, 100, 1);
      wait_engine_idle();
      core_reset_pulse(4);
      cycles(10);
      reg_expect(REG_SCRUB_PASSES, 32'h0);
      scrub_check_on = 1'b1;
      scrub_next_pos = 0;
      events_before = scrub_events_seen;
      set_ctrl(32'h3);
      polls = 0;
      while (shadow_class(MEM_BM_HIGH, 0, 100) != CLEAN && polls < 4000) begin
        cycles(10);
        polls++;
      end
      reg_write(REG_CTRL, 32'h2);
      cycles(60);
      scrub_check_on = 1'b0;
      if (scrub_events_seen - events_before != 2)
        fail($sformatf("%0d scrubber events after the core reset, expected 2", scrub_events_seen - events_before));
      tbl_read_check(MEM_NODE, 0, 4);
      tbl_read_check(MEM_BM_HIGH, 0, 100);
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // A node word that breaks the order rule with b0 or b1 one above the next boundary (how
    // 0 and 3), or its bounds with b0 one below lo (1) or b2 one above hi (2).
    static function logic [48:0] violated_node(int p, int mem, int index, int how);
      logic [47:0] d;
      int lo;
      int hi;
      d = mem == MEM_NODE ? node_data(p, index) : leaf_data(p, index);
      node_bounds(p, mem, index, lo, hi);
      case (how)
        0: begin
          if (d[31:16] == 16'hffff)
            return {1'b1, 48'd0};
          d[15:0] = d[31:16] + 16'd1;
        end
        1: begin
          if (lo == 0)
            return {1'b1, 48'd0};
          d[15:0] = 16'(lo - 1);
        end
        2: begin
          if (hi == 65535)
            return {1'b1, 48'd0};
          d[47:32] = 16'(hi + 1);
        end
        default: begin
          if (d[47:32] == 16'hffff)
            return {1'b1, 48'd0};
          d[31:16] = d[47:32] + 16'd1;
        end
      endcase
      return {1'b0, d};
    endfunction

    // An order violation that leaves the key's child as it was and widens the bounds the
    // child gets, so that the words below stay on the key's path and in order. Bit 48 is
    // set when the node has none.
    static function logic [48:0] order_break(logic [47:0] d, logic [15:0] key);
      logic [47:0] tries [$];
      int child;
      child = int'(d[15:0] <= key) + int'(d[31:16] <= key) + int'(d[47:32] <= key);
      if (d[31:16] != 16'hffff)
        tries.push_back({d[47:32], d[31:16], d[31:16] + 16'd1});
      if (d[47:32] != 16'hffff)
        tries.push_back({d[47:32], d[47:32] + 16'd1, d[15:0]});
      if (d[15:0] != 16'h0000)
        tries.push_back({d[47:32], d[15:0] - 16'd1, d[15:0]});
      if (d[31:16] != 16'h0000)
        tries.push_back({d[31:16] - 16'd1, d[31:16], d[15:0]});
      foreach (tries[t]) begin
        logic [15:0] b [3];
        logic [15:0] n [3];
        bit keeps;
        for (int j = 0; j < 3; j++) begin
          b[j] = d[16 * j +: 16];
          n[j] = tries[t][16 * j +: 16];
        end
        keeps = int'(n[0] <= key) + int'(n[1] <= key) + int'(n[2] <= key) == child;
        if (child > 0 && n[child - 1] > b[child - 1])
          keeps = 1'b0;
        if (child < 3 && n[child] < b[child])
          keeps = 1'b0;
        if (keeps && (n[0] > n[1] || n[1] > n[2]))
          return {1'b0, tries[t]};
      end
      return {1'b1, 48'd0};
    endfunction

    static task plant_violation(int p, int mem, int index, logic [47:0] d);
      tbl_write(mem, p, index, {80'd0, d}, '0);
      viol_mem[p] = mem;
      viol_index[p] = index;
    endtask

    // two flipped check bits, uncorrectable with the data bits intact
    static function logic [127:0] check_pair_mask(int mem);
      int a;
      int b;
      a = rand_range(0, mem_r(mem) - 1);
      do
        b = rand_range(0, mem_r(mem) - 1);
      while (b == a);
      return (128'd1 << (mem_k(mem) + a)) | (128'd1 << (mem_k(mem) + b));
    endfunction

    // one key whose field of every partition lies in the given range
    static function logic [63:0] key_in_ranges(int lo [FIELDS], int hi [FIELDS]);
      logic [63:0] key;
      for (int p = 0; p < FIELDS; p++)
        key[16 * p +: 16] = 16'(rand_range(lo[p], hi[p]));
      return key;
    endfunction

    static task lookups_drained(logic [63:0] keys[$]);
      foreach (keys[k]) begin
        push_lookup(keys[k]);
        push_idle(5);
      end
      drain();
    endtask

    // Violations one below lo, one above hi and of the order rule in words of every level,
    // one word per partition at a time, each looked up with keys through all four.
    static task bound_sweep(int per_level);
      for (int level = 0; level < 4; level++)
        for (int n = 0; n < (level == 0 ? 1 : per_level); n++)
          for (int how = 0; how < 4; how++) begin
            int mem;
            int index [FIELDS];
            bit planted [FIELDS];
            logic [63:0] keys [$];
            if (level == 0 && (how == 1 || how == 2))
              continue;
            mem = level == 3 ? MEM_LEAF : MEM_NODE;
            for (int p = 0; p < FIELDS; p++) begin
              logic [48:0] bad;
              case (level)
                0: index[p] = 0;
                1: index[p] = 1 + (n + p) % 4;
                2: index[p] = reachable_word(p, MEM_NODE, 5, 20);
                default: index[p] = reachable_word(p, MEM_LEAF, 0, 63);
              endcase
              bad = violated_node(p, mem, index[p], how);
              planted[p] = !bad[48];
              if (planted[p])
                plant_violation(p, mem, index[p], bad[47:0]);
            end
            wait_engine_idle();
            for (int k = 0; k < 3; k++) begin
              logic [63:0] key;
              key = random_key();
              for (int p = 0; p < FIELDS; p++)
                if (planted[p]) begin
                  logic [63:0] path_key;
                  path_key = through(p, mem, index[p]);
                  key[16 * p +: 16] = path_key[16 * p +: 16];
                end
              keys.push_back(key);
            end
            lookups_drained(keys);
            for (int p = 0; p < FIELDS; p++)
              if (planted[p])
                restore(mem, p, index[p]);
          end
      wait_engine_idle();
    endtask

    // A made-up path hands the tested word of each level the bounds lo and hi. The nodes
    // above its parent hold (lo, ffff, ffff) and send keys from lo on to child 1, and the
    // parent (lo, hi, ffff) keeps keys below hi there. The tested word meets both bounds
    // (variant 0), or has b2 one above hi (1) or b0 one below lo (2). Results come from the
    // planted bitmap words, since the rules no longer describe these trees.
    static task bound_probe(int lo, int hi, int variant);
      int path [4] = '{0, 2, 10, 21};
      int los [FIELDS];
      int his [FIELDS];
      image_entries = 1'b1;
      for (int level = 1; level < 4; level++) begin
        logic [63:0] keys [$];
        for (int p = 0; p < FIELDS; p++) begin
          logic [15:0] m;
          logic [47:0] tested;
          for (int depth = 0; depth < level; depth++)
            tbl_write(MEM_NODE, p, path[depth],
                      {80'd0, 16'hffff, depth == level - 1 ? 16'(hi) : 16'hffff, 16'(lo)}, '0);
          m = 16'(rand_range(lo, hi));
          case (variant)
            0: tested = {16'(hi), m, 16'(lo)};
            1: tested = {16'(hi + 1), m, 16'(lo)};
            default: tested = {16'(hi), m, 16'(lo - 1)};
          endcase
          tbl_write(level == 3 ? MEM_LEAF : MEM_NODE, p, path[level], {80'd0, tested}, '0);
          los[p] = lo;
          his[p] = hi - 1;
        end
        wait_engine_idle();
        for (int k = 0; k < 3; k++)
          keys.push_back(key_in_ranges(los, his));
        lookups_drained(keys);
      end
      for (int p = 0; p < FIELDS; p++) begin
        for (int depth = 0; depth < 3; depth++)
          program_node(p, path[depth]);
        program_leaf(p, path[3]);
      end
      wait_engine_idle();
      image_entries = 1'b0;
    endtask

    static function int finding_level(string spec, int c);
      return int'(spec[c + 1]) - int'("0");
    endfunction

    // Several findings on one path in every partition. The list pairs a letter with a level,
    // C for a corrected word, U for an uncorrectable one with its data intact and V for an
    // order violation that keeps the path, at levels 0 to 3 of the tree or 4 and 5 for the
    // two bitmap words. We work out the reported finding from the list and check that the
    // model agrees before the lookups. A corrected fallback action adds the action stage's
    // event to the lookups that fall back.
    static task combined_findings(string spec, bit fallback_error);
      byte rank_order [3] = '{"U", "V", "C"};
      int expect_kind;
      int expect_level;
      int mems [FIELDS][6];
      int indices [FIELDS][6];
      int los [FIELDS];
      int his [FIELDS];
      logic [63:0] keys [$];

      // uncorrectable before order before corrected, then the earlier level
      expect_kind = 0;
      expect_level = 6;
      foreach (rank_order[k]) begin
        for (int c = 0; c < spec.len(); c += 2)
          if (spec[c] == rank_order[k] && finding_level(spec, c) < expect_level) begin
            expect_kind = k == 0 ? 2 : (k == 1 ? 3 : 1);
            expect_level = finding_level(spec, c);
          end
        if (expect_kind != 0)
          break;
      end

      for (int p = 0; p < FIELDS; p++) begin
        logic [127:0] data [6];
        logic [127:0] mask [6];
        bit used [6];
        bit placed;
        placed = 1'b0;
        for (int t = 0; t < 60 && !placed; t++) begin
          int leaf;
          int i;
          logic [15:0] key;
          leaf = reachable_word(p, MEM_LEAF, 0, 63);
          i = nonempty_in_span(p, 4 * leaf, 4);
          if (i < 0)
            continue;
          key = key_in_interval(p, i);
          los[p] = int'(key);
          his[p] = int'(key);
          mems[p] = '{MEM_NODE, MEM_NODE, MEM_NODE, MEM_LEAF, MEM_BM_LOW, MEM_BM_HIGH};
          indices[p] = '{0, 1 + leaf / 16, 5 + leaf / 4, leaf, i, i};
          placed = 1'b1;
          for (int l = 0; l < 6; l++) begin
            used[l] = 1'b0;
            data[l] = image_data(mems[p][l], p, indices[p][l]);
            mask[l] = '0;
          end
          for (int c = 0; c < spec.len(); c += 2) begin
            int l;
            l = finding_level(spec, c);
            used[l] = 1'b1;
            case (spec[c])
              "U": mask[l] = check_pair_mask(mems[p][l]);
              "C": mask[l] = error_mask(mems[p][l], 1);
              default: begin
                logic [48:0] bad;
                bad = order_break(data[l][47:0], key);
                if (bad[48])
                  placed = 1'b0;
                data[l] = {80'd0, bad[47:0]};
              end
            endcase
          end
        end
        if (!placed) begin
          fail($sformatf("bench: no path of partition %0d takes findings %s", p, spec));
          return;
        end
        for (int l = 0; l < 6; l++)
          if (used[l])
            tbl_write(mems[p][l], p, indices[p][l], data[l], mask[l]);
      end
      if (fallback_error)
        plant(MEM_ACTION, 0, 255, 1);
      wait_engine_idle();

      for (int p = 0; p < FIELDS; p++) begin
        walk_t w;
        w = walk_tree(p, 16'(los[p]));
        if (w.kind != expect_kind || w.mem != mems[p][expect_level] || w.index != indices[p][expect_level])
          fail($sformatf("bench: findings %s in partition %0d come out as kind %0d at memory %0d word %0d", spec, p,
                         w.kind, w.mem, w.index));
      end
      for (int k = 0; k < 3; k++)
        keys.push_back(key_in_ranges(los, his));
      lookups_drained(keys);

      for (int p = 0; p < FIELDS; p++)
        for (int c = 0; c < spec.len(); c += 2)
          restore(mems[p][finding_level(spec, c)], p, indices[p][finding_level(spec, c)]);
      if (fallback_error)
        restore(MEM_ACTION, 0, 255);
      wait_engine_idle();
    endtask

    static task test_order();
      logic [63:0] keys [$];
      int tracked [$];
      int done;

      pad_spread = 1'b1;
      rich_rules(170, 40);
      load_tables(1'b1);
      tracked = '{254, 255};
      counters_clear(tracked);

      // Bounds whose low bits are all ones or all zeros, met exactly or missed by one
      bound_probe(32'h8000, 32'hbfff, 0);
      bound_probe(32'h7fff, 32'hc000, 0);
      bound_probe(32'h7000, 32'h8000, 1);
      bound_probe(32'h7000, 32'h7fff, 1);
      bound_probe(32'h7fff, 32'h9000, 2);
      bound_probe(32'h8000, 32'h9000, 2);
      for (int variant = 0; variant < 3; variant++) begin
        int lo;
        lo = rand_range(1, 60000);
        bound_probe(lo, lo + rand_range(2, 5000), variant);
      end

      // the programmed tree, broken by one at every level
      bound_sweep(4);

      // several findings on one lookup's path
      combined_findings("U0U1", 1'b1);
      combined_findings("C0U1", 1'b0);
      combined_findings("C0V2", 1'b1);
      combined_findings("U0V2", 1'b0);
      combined_findings("V1U3", 1'b0);
      combined_findings("C1C2V3C4", 1'b1);
      combined_findings("U2U3", 1'b0);
      combined_findings("C3U4U5", 1'b0);
      combined_findings("C4U5", 1'b1);
      combined_findings("V1V2", 1'b0);
      combined_findings("V0C3", 1'b0);
      combined_findings("C3C5", 1'b0);
      combined_findings("V2U4", 1'b1);
      combined_findings("C0C1C2C3C4C5", 1'b0);
      combined_findings("V0V3U5", 1'b0);
      combined_findings("C2V3", 1'b0);

      // each level and kind, one at a time
      done = 0;
      for (int level = 0; level < 4; level++) begin
        for (int how = 0; how < 3; how++) begin
          int p;
          int mem;
          int index;
          logic [48:0] bad;
          if (level == 0 && how != 0)
            continue;
          p = (level + how) % 4;
          mem = level == 3 ? MEM_LEAF : MEM_NODE;
          bad = {1'b1, 48'd0};
          for (int t = 0; t < 100 && bad[48]; t++) begin
            case (level)
              0: index = 0;
              1: index = reachable_word(p, MEM_NODE, 1, 4);
              2: index = reachable_word(p, MEM_NODE, 5, 20);
              default: index = reachable_word(p, MEM_LEAF, 0, 63);
            endcase
            bad = violated_node(p, mem, index, how);
            if (bad[48])
              p = (p + 1) % 4;
          end
          if (bad[48]) begin
            fail($sformatf("bench: no node of level %0d takes violation %0d", level, how));
            continue;
          end
          plant_violation(p, mem, index, bad[47:0]);
          wait_engine_idle();
          keys.delete();
          for (int k = 0; k < 6; k++)
            keys.push_back(through(p, mem, index));
          sparse_lookups(40, keys);
          if (mem == MEM_NODE)
            program_node(p, index);
          else
            program_leaf(p, index);
          done++;
        end
      end
      if (done < 10)
        fail($sformatf("only %0d violation cases ran", done));

      // four partitions at once
      plant(MEM_NODE, 1, 0, 1);
      for (int p = 0; p < FIELDS; p++) begin
        int index;
        logic [48:0] bad;
        index = reachable_word(p, MEM_LEAF, 0, 63);
        bad = violated_node(p, MEM_LEAF, index, 0);
        if (bad[48]) begin
          index = reachable_word(p, MEM_NODE, 5, 20);
          bad = violated_node(p, MEM_NODE, index, 0);
          if (!bad[48])
            plant_violation(p, MEM_NODE, index, bad[47:0]);
        end else begin
          plant_violation(p, MEM_LEAF, index, bad[47:0]);
        end
      end
      wait_engine_idle();
      keys.delete();
      for (int p = 0; p < FIELDS; p++)
        if (viol_mem[p] >= 0)
          keys.push_back(through(p, viol_mem[p], viol_index[p]));
      sparse_lookups(80, keys);

      // fallback action under lookups
      stream_keys = keys;
      for (int k = 0; k < 4; k++)
        stream_keys.push_back(random_key());
      stream_start(6, 5);
      cycles(40);
      for (int k = 0; k < 3; k++)
        op_action_write(255, 27'($urandom));
      drain();
      stream_keys.delete();
      tbl_read_check(MEM_ACTION, 0, 255);

      // uncorrectable word above a violation
      if (viol_mem[2] == MEM_LEAF) begin
        int parent;
        parent = 5 + viol_index[2] / 4;
        plant(MEM_NODE, 2, parent, 2);
        wait_engine_idle();
        keys.delete();
        keys.push_back(through(2, MEM_LEAF, viol_index[2]));
        sparse_lookups(30, keys);
        restore(MEM_NODE, 2, parent);
      end
      restore(MEM_NODE, 1, 0);
      for (int p = 0; p < FIELDS; p++)
        if (viol_mem[p] >= 0)
          restore(viol_mem[p], p, viol_index[p]);
      wait_engine_idle();
      sparse_lookups(40, keys);
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    static task test_edges();
      logic [63:0] keys [$];
      int list [$];
      int r;
      int i;
      int tracked [$];

      // Field 0 has exactly 255 boundaries, field 1 two, field 2 none and field 3 one.
      rules_clear();
      for (int k = 0; k < 127; k++)
        rule_set(k, 16'(500 * k + 10), 16'(500 * k + 10 + (k % 7) * 40), 16'd100, 16'd199, 16'd0, 16'hffff,
                 16'd0, 16'hffff);
      rule_set(127, 16'd0, 16'hffff, 16'd100, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hfffe);
      rule_set(130, 16'd0, 16'd8, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'hffff, 16'hffff);
      rule_set(200, 16'd0, 16'hffff, 16'd0, 16'd99, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(RULES - 1, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'hffff, 16'hffff);
      for (int e = 0; e < 256; e++)
        act_data[e] = 27'($urandom);
      field_bounds(0, list);
      if (list.size() != 255)
        fail($sformatf("bench: field 0 has %0d boundaries", list.size()));
      load_tables(1'b0);
      tracked = '{254, 127, 130, 200, RULES - 1};
      counters_clear(tracked);

      // field ends, boundaries and misses
      keys.delete();
      for (int a = 0; a < 16; a++)
        keys.push_back({a[3] ? 16'hffff : 16'h0, a[2] ? 16'hffff : 16'h0, a[1] ? 16'hffff : 16'h0,
                        a[0] ? 16'hffff : 16'h0});
      for (int k = 0; k < 60; k++) begin
        int b;
        b = int'(bnd[0][rand_range(0, 254)]) + rand_range(-1, 1);
        keys.push_back({16'(rand_range(0, 1) == 1 ? 16'hffff : 16'(rand_range(0, 65535))), 16'($urandom),
                        16'(rand_range(98, 201)), 16'(b < 0 ? 0 : (b > 65535 ? 65535 : b))});
      end
      for (int k = 0; k < 20; k++)
        keys.push_back({16'hfffe, 16'($urandom), 16'(rand_range(100, 199)), 16'(rand_range(10, 65535))});
      foreach (keys[k])
        push_lookup(keys[k]);
      stream_keys = keys;
      stream_start(3, 1);
      cycles(600);
      drain();
      stream_keys.delete();

      // Rule 200 loses the interval 0 to 99 of field 1 through a bitmap word with fewer bits,
      // so keys there fall through to later rules.
      i = interval_of(1, 16'd50);
      rule_lo[200][1] = 16'd1;
      rule_hi[200][1] = 16'd0;
      program_bitmap(1, 1, i);
      wait_engine_idle();
      tbl_read_check(MEM_BM_HIGH, 1, i);
      keys.delete();
      for (int k = 0; k < 40; k++)
        keys.push_back({16'(rand_range(0, 1) == 1 ? 16'hffff : 16'($urandom)), 16'($urandom), 16'(rand_range(0, 99)),
                        16'($urandom)});
      foreach (keys[k])
        push_lookup(keys[k]);
      drain();

      // same for field 3, both words
      i = interval_of(3, 16'hffff);
      rule_lo[RULES - 1][3] = 16'd1;
      rule_hi[RULES - 1][3] = 16'd0;
      rule_lo[130][3] = 16'd1;
      rule_hi[130][3] = 16'd0;
      program_bitmap(3, 1, i);
      program_bitmap(3, 0, i);
      wait_engine_idle();
      keys.delete();
      for (int k = 0; k < 40; k++)
        keys.push_back({16'hffff, 16'($urandom), 16'($urandom), 16'(rand_range(0, 9))});
      foreach (keys[k])
        push_lookup(keys[k]);
      drain();

      // one rule, then no rule at all
      r = RULES / 2;
      rules_clear();
      rule_set(r, 16'hffff, 16'hffff, 16'd0, 16'd0, 16'h8000, 16'h8000, 16'd1, 16'hfffe);
      for (int e = 0; e < 256; e++)
        act_data[e] = 27'($urandom);
      load_tables(1'b0);
      keys.delete();
      for (int k = 0; k < 30; k++)
        keys.push_back({16'(rand_range(0, 2)), 16'(rand_range(16'h7fff, 16'h8001)), 16'(rand_range(0, 1)),
                        16'(rand_range(16'hfffe, 16'hffff))});
      foreach (keys[k])
        push_lookup(keys[k]);
      drain();
      rules_clear();
      for (int e = 0; e < 256; e++)
        act_data[e] = 27'($urandom);
      load_tables(1'b0);
      for (int k = 0; k < 30; k++)
        push_lookup(random_key());
      drain();
      counters_check_all();
    endtask

    static task test_counters();
      logic [63:0] k_r;
      logic [63:0] k_s;
      logic [63:0] k_t;
      logic [63:0] k_u;
      logic [63:0] k_miss;
      logic [63:0] set [$];
      int tracked [$];
      string pattern;

      // four rules with disjoint keys
      rules_clear();
      rule_set(3, 16'd100, 16'd199, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(77, 16'd200, 16'd299, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(150, 16'd300, 16'd399, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(RULES - 1, 16'd400, 16'd499, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      for (int e = 0; e < 256; e++)
        act_data[e] = 27'($urandom);
      load_tables(1'b1);
      k_r = {48'h0123_4567_89ab, 16'd150};
      k_s = {48'hfedc_ba98_7654, 16'd250};
      k_t = {48'h0000_ffff_0000, 16'd350};
      k_u = {48'h1111_2222_3333, 16'd450};
      k_miss = {48'h0, 16'd50};
      tracked = '{3, 77, 150, RULES - 1, 254, 255};
      counters_clear(tracked);

      // back-to-back hits and short gaps
      repeat (20)
        push_lookup(k_r);
      push_idle(3);
      pattern = "rsr rstr rstur rrsr rssr";
      for (int rep = 0; rep < 4; rep++)
        for (int c = 0; c < pattern.len(); c++)
          case (pattern[c])
            "r": push_lookup(k_r);
            "s": push_lookup(k_s);
            "t": push_lookup(k_t);
            "u": push_lookup(k_u);
            default: push_idle(1);
          endcase
      drain();
      counters_check_all();

      // random sequences over few entries
      set = '{k_r, k_s, k_t, k_u, k_miss};
      for (int i = 0; i < 400; i++)
        if (rand_range(0, 5) == 0 && i > 200)
          push_idle(1);
        else
          lk_q.push_back('{1'b1, set[rand_range(0, set.size() - 1)],
                           14'(rand_range(0, 3) == 0 ? 16383 : rand_range(0, 16383))});
      drain();
      counters_check_all();

      // carries across 32 bits
      counter_set(PACKETS, 3, 64'h0000_0000_ffff_fffe);
      counter_set(BYTES, 3, 64'h0000_ffff_ffff_f000);
      counter_set(PACKETS, 77, 64'hffff_ffff_ffff_fffd);
      for (int i = 0; i < 12; i++)
        lk_q.push_back('{1'b1, i % 3 == 0 ? k_s : k_r, 14'h3fff});
      drain();
      counters_check_all();

      // clear between hits in flight
      for (int which = 0; which < 2; which++) begin
        stream_keys = '{k_r};
        stream_start(1, 0);
        cycles(10);
        op_counter_write_begin(which, 3, 64'd0);
        expect_busy(1'b1);
        cycles(8);
        stream_on = 1'b0;
        push_lookup(k_r);
        push_lookup(k_r);
        push_idle(1);
        push_lookup(k_s);
        push_lookup(k_r);
        push_lookup(k_r);
        push_lookup(k_t);
        push_lookup(k_r);
        for (int i = 0; i < 40; i++)
          push_lookup(set[rand_range(0, 3)]);
        op_counter_write_end(which, 3, 64'd0);
        drain();
        counters_check_all();
      end

      // snapshot reads in a known slot
      for (int which = 0; which < 2; which++) begin
        stream_keys = '{k_r, k_r, k_s};
        stream_start(1, 0);
        cycles(10);
        wait_engine_idle();
        op_begin(OP_COUNTER_READ);
        cmd_start(which == PACKETS ? MEM_PACKETS : MEM_BYTES, 0, 3, 1'b0);
        read_flags_known = 1'b0;
        expect_busy(1'b1);
        cycles(6);
        stream_on = 1'b0;
        push_lookup(k_r);
        push_lookup(k_r);
        push_idle(1);
        push_lookup(k_r);
        for (int i = 0; i < 30; i++)
          push_lookup(set[rand_range(0, 4)]);
        wait_engine_idle();
        op_end();
        begin
          logic [127:0] seen;
          rdata_read(seen);
          if (op_cands.size() != 1)
            fail("bench: snapshot read saw more than one idle slot");
          else if (seen[63:0] != counter_value(which, 3, op_cands[0]))
            fail($sformatf("counter snapshot %0d, expected %0d", seen[63:0], counter_value(which, 3, op_cands[0])));
        end
        drain();
      end

      // fallback entry counts
      begin
        int leaf;
        logic [48:0] bad;
        leaf = interval_of(0, 16'd250) / 4;
        bad = violated_node(0, MEM_LEAF, leaf, 0);
        plant_violation(0, MEM_LEAF, leaf, bad[47:0]);
        wait_engine_idle();
        for (int i = 0; i < 60; i++)
          push_lookup(set[rand_range(0, 4)]);
        drain();
        program_leaf(0, leaf);
        wait_engine_idle();
      end
      stream_keys.delete();
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    // planted words all scrubbed or rewritten
    static function bit planted_all_clean(int planted[$]);
      foreach (planted[n]) begin
        int u;
        int m;
        int i;
        scrub_word_at(planted[n], u, m, i);
        if (shadow_class(m, u, i) != CLEAN)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Software bitmap writes and scrub write-backs on one partition in alternate idle slots.
    static task test_interleave();
      int planted [$];
      int loops;
      int empties [$];

      random_rules(80);
      load_tables(1'b1);

      // errors in unreachable bitmap words
      for (int i = 0; i < 256; i++)
        if (interval_empty(0, i))
          empties.push_back(i);
      empties.shuffle();
      for (int n = 0; n < 24 && n < empties.size(); n++) begin
        int half;
        half = n % 2;
        plant(MEM_BM_LOW + half, 0, empties[n], 1);
        planted.push_back(scrub_position(0, MEM_BM_LOW + half, empties[n]));
      end
      wait_engine_idle();
      if (planted.size() < 8)
        fail($sformatf("bench: only %0d empty intervals in partition 0", planted.size()));

      scrub_check_on = 1'b1;
      scrub_next_pos = 0;
      scrub_events_seen = 0;
      set_ctrl(32'h3);
      stream_start(2, 1);
      loops = 0;
      while (loops < 60 || !planted_all_clean(planted)) begin
        int choice;
        choice = rand_range(0, 9);
        if (choice < 6) begin
          op_range_change(0);
        end else if (choice < 7 && scrub_events_seen > 0) begin
          // a planted word rewritten by software: its scrub event becomes optional
          int pos;
          int u;
          int m;
          int i;
          pos = planted[rand_range(0, planted.size() - 1)];
          scrub_word_at(pos, u, m, i);
          if (shadow_class(m, u, i) != CLEAN)
            scrub_optional[pos] = 1'b1;
          op_table_write(m, 0, i, {8'd0, 120'({$urandom, $urandom, $urandom, $urandom})});
        end else begin
          op_table_write(MEM_BM_LOW + rand_range(0, 1), 0, empties[rand_range(0, empties.size() - 1)],
                         {8'd0, 120'({$urandom, $urandom, $urandom, $urandom})});
        end
        loops++;
        if (loops > 1500) begin
          fail("scrubber never reached the planted words");
          break;
        end
      end
      stream_on = 1'b0;
      drain();
      reg_write(REG_CTRL, 32'h2);
      cycles(80);
      scrub_check_on = 1'b0;
      if (scrub_events_seen == 0)
        fail("no scrubber event during the interleave run");

      // final contents of partition 0
      for (int i = 0; i < 256; i++) begin
        for (int h = 0; h < 2; h++)
          if (!interval_empty(0, i) &&
              shadow_word(MEM_BM_LOW + h, 0, i) != ecc_encode(bitmap_data(0, i, h, 1'b0), BM_K, BM_R))
            fail($sformatf("bench: shadow of interval %0d differs from the rules", i));
        tbl_read_check(MEM_BM_LOW, 0, i);
        tbl_read_check(MEM_BM_HIGH, 0, i);
      end
      stream_start(3, 1);
      cycles(500);
      drain();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    static task test_core_reset();
      logic [1:0] resp;
      longint hs;
      int e;
      int tracked [$];
      logic [26:0] value;
      logic [31:0] status;

      random_rules(70);
      load_tables(1'b0);
      for (int i = 0; i < 12; i++)
        tracked.push_back(random_enabled_rule());
      tracked.push_back(254);
      counters_clear(tracked);
      e = unused_entry();

      // Mid-traffic resets, released at several phases of cfg_clk. A lookup is presented in
      // every cycle around the reset, and CMD is tried from inside the reset on.
      for (int phase = 0; phase < 5; phase++) begin
        longint hs_list [$];
        logic [1:0] resp_list [$];
        stream_start(10, 1);
        cycles(150 + phase);
        stream_start(1, 0);
        core_reset_assert();
        cycles(3);
        fork
          begin
            cycles(phase);
            core_reset_release();
          end
          begin
            bit okay;
            okay = 1'b0;
            for (int t = 0; t < 12 && !okay; t++) begin
              cmd_issue(MEM_PACKETS, 0, tracked[0], 1'b0, resp, hs);
              hs_list.push_back(hs);
              resp_list.push_back(resp);
              okay = resp == OKAY;
            end
          end
          begin
            wait (core_rst_pin == 1'b1);
            reg_expect(REG_ID, ID_VALUE);
          end
        join
        foreach (hs_list[i]) begin
          if (hs_list[i] < core_accept_from && resp_list[i] != SLVERR)
            fail($sformatf("CMD accepted at edge %0d while the core is in reset (first edge out: %0d)",
                           hs_list[i], core_accept_from));
          if (hs_list[i] >= core_accept_from && resp_list[i] != OKAY)
            fail($sformatf("CMD refused at edge %0d, after the core left reset at edge %0d", hs_list[i],
                           core_accept_from));
        end
        cycles(30);
        stream_start(10, 1);
        read_flags_known = 1'b0;
        wait_engine_idle();
        cycles(100);
      end
      drain();
      counters_check_all();
      counters_clear(tracked);

      // waiting command abandoned
      irq_clear_all();
      tbl_read_check(MEM_ACTION, 0, e);
      wait_engine_idle();
      irq_clear_all();
      value = 27'($urandom);
      stream_start(1, 0);
      set_data({101'd0, value});
      cmd_start(MEM_ACTION, 0, e, 1'b1);
      cycles(10);
      expect_busy(1'b1);
      irq_expect(4'b0000);
      core_reset_pulse(4);
      exp_aborted = 1'b1;
      cycles(8);
      expect_busy(1'b0);
      irq_expect(4'b1000);
      drain();
      tbl_read_check(MEM_ACTION, 0, e);
      reg_write(REG_STATUS, 32'h2);
      exp_aborted = 1'b0;
      expect_busy(1'b0);
      irq_clear_all();
      act_data[e] = value;
      program_action(e);
      tbl_read_check(MEM_ACTION, 0, e);
      irq_expect(4'b0100);
      irq_clear_all();

      // reset between two beats
      for (int p = 0; p < FIELDS; p++) begin
        int i;
        int r;
        logic [15:0] lo;
        logic [15:0] hi;
        i = pick_range_change(p, r, lo, hi);
        if (i < 0) begin
          fail($sformatf("bench: no range change in field %0d", p));
          continue;
        end
        ovr_kind = OVR_RANGE;
        ovr_rule = r;
        ovr_field = p;
        ovr_lo = lo;
        ovr_hi = hi;
        stream_start(1, 0);
        set_data({8'd0, bitmap_data(p, i, r / 120, 1'b1)});
        ovr_kind = OVR_NONE;
        wait_engine_idle();
        irq_clear_all();
        cmd_start(r < 120 ? MEM_BM_LOW : MEM_BM_HIGH, p, i, 1'b1);
        expect_busy(1'b1);
        @(rise_ev);
        idle_request = 1;
        cycles(12);
        core_reset_pulse(3);
        exp_aborted = 1'b1;
        cycles(8);
        expect_busy(1'b0);
        irq_expect(4'b1000);
        reg_write(REG_STATUS, 32'h2);
        exp_aborted = 1'b0;
        irq_clear_all();
        cycles(200);
        drain();
        tbl_read_check(r < 120 ? MEM_BM_LOW : MEM_BM_HIGH, p, i);
        rule_lo[r][p] = lo;
        rule_hi[r][p] = hi;
        program_bitmap(p, r / 120, i);
        tbl_read_check(r < 120 ? MEM_BM_LOW : MEM_BM_HIGH, p, i);
        stream_start(4, 1);
        cycles(200);
        drain();
      end
      irq_clear_all();

      // odd command count, no CMD; RDATA and STATUS bits 2 to 4 stay
      for (int round = 0; round < 2; round++) begin
        logic [127:0] seen;
        value = 27'($urandom);
        act_data[e] = value;
        plant(MEM_ACTION, 0, e, round + 1);
        tbl_read_check(MEM_ACTION, 0, e);
        program_action(e);
        if (cmd_okay_count % 2 == 0)
          program_action(e);
        wait_engine_idle();
        set_data({101'd0, ~value});
        irq_clear_all();
        stream_start(5, 1);
        cycles(50);
        core_reset_pulse(4 + round);
        cycles(60);
        expect_busy(1'b0);
        irq_expect(4'b0000);
        rdata_read(seen);
        if (seen != rdata_last)
          fail($sformatf("RDATA %h after a core reset, expected %h kept", seen, rdata_last));
        drain();
        tbl_read_check(MEM_ACTION, 0, e);
      end
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    static task test_cfg_reset();
      logic [1:0] read_resp;
      logic [1:0] write_resp;
      logic [31:0] data;
      longint hs_read;
      longint hs_write;
      int e;
      int leaf;
      logic [26:0] value;
      int tracked [$];

      random_rules(70);
      load_tables(1'b0);
      for (int i = 0; i < 8; i++)
        tracked.push_back(random_enabled_rule());
      counters_clear(tracked);
      e = unused_entry();

      // events during the reset
      leaf = reachable_word(1, MEM_LEAF, 0, 63);
      plant(MEM_LEAF, 1, leaf, 1);
      wait_engine_idle();
      reg_write(REG_IRQ_ENABLE, 32'hf);
      stream_keys.delete();
      for (int i = 0; i < 6; i++)
        stream_keys.push_back(through(1, MEM_LEAF, leaf));
      for (int i = 0; i < 10; i++)
        stream_keys.push_back(random_key());
      stream_start(8, 2);
      cycles(100);

      // reset in mid-traffic
      for (int round = 0; round < 3; round++) begin
        cfg_reset_assert();
        cycles(20 + 3 * round);
        cfg_reset_release();
        fork
          axi_read(REG_CTRL, data, read_resp, hs_read);
          axi_write(REG_CMD, cmd_word(MEM_PACKETS, 0, tracked[0], 1'b0), 4'hf, write_resp, hs_write);
        join
        if (write_resp != OKAY)
          fail("CMD refused in the first cycle after a configuration reset with the engine idle");
        else
          cmd_okay_count++;
        if (read_resp != OKAY || data != 32'h2)
          fail($sformatf("CTRL %h response %b after a configuration reset", data, read_resp));
        // The slave takes the requests at the fourth edge after the first one that samples
        // the pin high, and its registered ready completes them one edge later.
        if (last_r_hs_cfg != cfg_accept_from + 1 || last_w_hs_cfg != cfg_accept_from + 1)
          fail($sformatf("first handshakes after a configuration reset at cfg edges %0d and %0d, expected %0d",
                         last_r_hs_cfg, last_w_hs_cfg, cfg_accept_from + 1));
        read_flags_known = 1'b0;
        wait_engine_idle();
        reg_expect(REG_IRQ_ENABLE, 32'h0);
        for (int w = 0; w < 4; w++) begin
          reg_expect(REG_DATA + 16'(4 * w), 32'h0);
          reg_expect(REG_INJECT + 16'(4 * w), 32'h0);
        end
        cycles(50);
      end
      drain();
      program_leaf(1, leaf);
      wait_engine_idle();
      stream_keys.delete();

      // A command waiting for its slot completes in full through the reset. Its slot comes
      // after the release in the first round and inside the reset in the second.
      for (int round = 0; round < 2; round++) begin
        value = 27'($urandom);
        wait_engine_idle();
        stream_start(1, 0);
        set_data({101'd0, value});
        cmd_start(MEM_ACTION, 0, e, 1'b1);
        set_data({101'd0, ~value});
        expect_busy(1'b1);
        cfg_reset_assert();
        cycles(16);
        if (round == 1)
          idle_request = 1;
        cycles(4);
        cfg_reset_release();
        wait_cfg_live();
        if (round == 0) begin
          expect_busy(1'b1);
          irq_expect(4'b0000);
          @(rise_ev);
          idle_request = 1;
        end
        wait_engine_idle();
        if (round == 0)
          irq_expect(4'b0100);
        drain();
        act_data[e] = value;
        shadow_write(MEM_ACTION, 0, e, {101'd0, value}, '0);
        tbl_read_check(MEM_ACTION, 0, e);
      end

      // odd command count, no CMD; the reset also clears RDATA and STATUS bits 2 to 4
      for (int round = 0; round < 2; round++) begin
        value = 27'($urandom);
        act_data[e] = value;
        plant(MEM_ACTION, 0, e, 1);
        tbl_read_check(MEM_ACTION, 0, e);
        program_action(e);
        if (cmd_okay_count % 2 == 0)
          program_action(e);
        wait_engine_idle();
        set_data({101'd0, ~value});
        irq_clear_all();
        stream_start(5, 1);
        cycles(30);
        cfg_reset_assert();
        cycles(10 + round);
        cfg_reset_release();
        wait_cfg_live();
        cycles(40);
        expect_busy(1'b0);
        irq_expect(4'b0000);
        for (int w = 0; w < 4; w++)
          reg_expect(REG_RDATA + 16'(4 * w), 32'h0);
        drain();
        tbl_read_check(MEM_ACTION, 0, e);
      end
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    // Event FIFO model: in the cycle before edge w the FIFO holds n words; the first 8 - n
    // events arriving at w are written, in the order action stage, partitions 0 to 3, and
    // the head leaves at w when n > 0. A word written at w is presented for edge w + 1.
    static function int fifo_model(event_t arrivals[$], ref event_t out[$]);
      logic [31:0] fifo[$];
      int drops;
      longint w;
      int k;
      drops = 0;
      out.delete();
      if (arrivals.size() == 0)
        return 0;
      w = arrivals[0].at_edge;
      k = 0;
      while (k < arrivals.size() || fifo.size() != 0) begin
        int n;
        int taken;
        n = fifo.size();
        if (n > 0)
          void'(fifo.pop_front());
        taken = 0;
        while (k < arrivals.size() && arrivals[k].at_edge == w) begin
          if (taken < 8 - n) begin
            fifo.push_back(arrivals[k].word);
            taken++;
          end else begin
            drops++;
          end
          k++;
        end
        if (fifo.size() == 7 && taken != 0)
          seventh_written++;
        if (fifo.size() != 0)
          out.push_back('{fifo[0], w + 1});
        w++;
      end
      return drops;
    endfunction

    static function int unit_rank(logic [31:0] word);
      return word[27:25] == 3'd4 ? 0 : int'(word[27:25]) + 1;
    endfunction

    // arrivals of one edge are kept in the order action stage, partitions 0 to 3
    static function void insert_arrival(ref event_t arrivals[$], input event_t a);
      int at;
      at = arrivals.size();
      for (int i = 0; i < arrivals.size(); i++) begin
        if (arrivals[i].at_edge > a.at_edge ||
            (arrivals[i].at_edge == a.at_edge && unit_rank(arrivals[i].word) > unit_rank(a.word))) begin
          at = i;
          break;
        end
      end
      arrivals.insert(at, a);
    endfunction

    static function bit log_matches(event_t out[$]);
      if (out.size() != ev_log.size())
        return 1'b0;
      foreach (out[i])
        if (out[i].at_edge != ev_log[i].at_edge || out[i].word != ev_log[i].word)
          return 1'b0;
      return 1'b1;
    endfunction

    static function void compare_event_log(event_t out[$], string what);
      if (trace_to >= 0) begin
        for (int i = 0; i < out.size() || i < ev_log.size(); i++)
          $display("%s %0d: seen %h @%0d  model %h @%0d", what, i, i < ev_log.size() ? ev_log[i].word : 0,
                   i < ev_log.size() ? ev_log[i].at_edge : 0, i < out.size() ? out[i].word : 0,
                   i < out.size() ? out[i].at_edge : 0);
      end
      if (out.size() != ev_log.size())
        fail($sformatf("%s: %0d events sent, expected %0d", what, ev_log.size(), out.size()));
      for (int i = 0; i < out.size() && i < ev_log.size(); i++)
        if (out[i].at_edge != ev_log[i].at_edge || out[i].word != ev_log[i].word) begin
          fail($sformatf("%s: event %0d is %h at edge %0d, expected %h at edge %0d", what, i, ev_log[i].word,
                         ev_log[i].at_edge, out[i].word, out[i].at_edge));
          break;
        end
    endfunction

    // Runs a slot shape ("L" a lookup, else idle) and compares the event stream and EV_DROP
    // with the FIFO model, given the partitions' and the action stage's event delays.
    static task event_burst(string shape, logic [63:0] keys[$], longint part_delay, longint action_delay,
                            string what, inout int total_drops);
      event_t arrivals [$];
      event_t out [$];
      logic [63:0] used [$];
      slot_t slots [$];
      longint first;
      int drops;
      ev_log.delete();
      ev_log_on = 1'b1;
      for (int c = 0; c < shape.len(); c++)
        if (shape[c] == "L") begin
          logic [63:0] key;
          key = keys.size() != 0 && rand_range(0, 1) == 1 ? keys[rand_range(0, keys.size() - 1)] : random_key();
          used.push_back(key);
          slots.push_back('{1'b1, key, 14'd64});
        end else begin
          used.push_back('0);
          slots.push_back('{1'b0, 64'd0, 14'd0});
        end
      run_slots(slots, first);
      for (int c = 0; c < shape.len(); c++)
        if (shape[c] == "L") begin
          expect_t x;
          x = expect_lookup(used[c], 1'b0);
          for (int u = 0; u < 5; u++)
            if (x.ev_on[u])
              insert_arrival(arrivals, '{x.ev_word[u], first + longint'(c) + (u == 0 ? action_delay : part_delay)});
        end
      cycles(100);
      ev_log_on = 1'b0;
      ev_q.delete();
      drops = fifo_model(arrivals, out);
      total_drops += drops;
      compare_event_log(out, what);
      reg_expect(REG_EV_DROP, 32'(total_drops));
    endtask

    // Lookups of one key in every other slot, each with a partition 0 and an action-stage
    // finding, so that both arrive at every other edge. CTRL bit 1 is cleared and set again
    // meanwhile, and the stream must match the FIFO model with the enable cut at one FIFO
    // write edge for each register write, whichever unit the findings come from. The cut
    // comes after the write's handshake and no later than the edge after its response.
    static task event_enable_cut(logic [63:0] key, int lead, int span, longint part_delay, longint action_delay,
                                 inout int total_drops);
      event_t arrivals [$];
      event_t kept [$];
      event_t out [$];
      slot_t slots [$];
      expect_t x;
      longint first;
      longint hs_off;
      longint hs_on;
      logic [1:0] resp_off;
      logic [1:0] resp_on;
      int cuts;
      int drops;
      int cut_drops;
      x = expect_lookup(key, 1'b0);
      if (x.ev_on != 5'b00011)
        fail($sformatf("bench: key %h finds units %b, expected the action stage and partition 0", key, x.ev_on));
      for (int c = 0; c < 60; c++)
        slots.push_back(c % 2 == 0 ? '{1'b1, key, 14'd64} : '{1'b0, 64'd0, 14'd0});
      ev_log.delete();
      ev_log_on = 1'b1;
      fork
        run_slots(slots, first);
        begin
          cycles(lead);
          axi_write(REG_CTRL, 32'h0, 4'hf, resp_off, hs_off);
          cycles(span);
          axi_write(REG_CTRL, 32'h2, 4'hf, resp_on, hs_on);
        end
      join
      cycles(100);
      ev_log_on = 1'b0;
      ev_q.delete();
      if (resp_off != OKAY || resp_on != OKAY)
        fail($sformatf("CTRL writes answered %b and %b", resp_off, resp_on));
      if (hs_off < first + part_delay + 4 || hs_on + 3 > first + 56 + part_delay)
        fail("bench: the CTRL writes fall outside the stream of findings");
      for (int c = 0; c < slots.size(); c += 2)
        for (int u = 0; u < 5; u++)
          if (x.ev_on[u])
            insert_arrival(arrivals, '{x.ev_word[u], first + longint'(c) + (u == 0 ? action_delay : part_delay)});
      cuts = 0;
      cut_drops = 0;
      for (longint off = hs_off + 1; off <= hs_off + 3; off++)
        for (longint on = hs_on + 1; on <= hs_on + 3; on++) begin
          kept.delete();
          foreach (arrivals[i])
            if (arrivals[i].at_edge < off || arrivals[i].at_edge >= on)
              kept.push_back(arrivals[i]);
          drops = fifo_model(kept, out);
          if (log_matches(out)) begin
            cuts++;
            cut_drops = drops;
          end
        end
      if (cuts == 0)
        fail($sformatf("%0d events around the CTRL writes at edges %0d and %0d, and no cut of the findings explains them",
                       ev_log.size(), hs_off, hs_on));
      total_drops += cut_drops;
      reg_expect(REG_EV_DROP, 32'(total_drops));
    endtask

    static task test_events();
      logic [63:0] keys [$];
      logic [63:0] key_other;
      slot_t slots [$];
      longint first;
      longint part_delay;
      longint action_delay;
      int total_drops;
      int rule_hit;
      logic [63:0] key_hit;
      logic [63:0] path_keys [FIELDS][$];

      random_rules(60);
      load_tables(1'b0);
      rule_hit = key_with_rule(key_hit);
      do
        key_other = random_key();
      while (first_rule(key_other, 1'b0) == rule_hit || first_rule(key_other, 1'b0) == 254);
      total_drops = 0;

      // action stage event delay
      plant(MEM_ACTION, 0, rule_hit, 1);
      plant(MEM_ACTION, 0, 254, 1);
      wait_engine_idle();
      drain();
      ev_log.delete();
      ev_log_on = 1'b1;
      slots.delete();
      slots.push_back('{1'b1, key_hit, 14'd64});
      run_slots(slots, first);
      cycles(60);
      ev_log_on = 1'b0;
      ev_q.delete();
      action_delay = 16;
      if (ev_log.size() != 1 || ev_log[0].word != event_word(1, 4, 0, rule_hit))
        fail($sformatf("%0d events for one lookup with a corrected action word", ev_log.size()));
      else
        action_delay = ev_log[0].at_edge - 1 - first;

      // partition event delay
      for (int p = 0; p < FIELDS; p++)
        plant(MEM_NODE, p, 0, 1);
      wait_engine_idle();
      drain();
      ev_log.delete();
      ev_log_on = 1'b1;
      slots.delete();
      slots.push_back('{1'b1, key_other, 14'd64});
      run_slots(slots, first);
      cycles(60);
      ev_log_on = 1'b0;
      ev_q.delete();
      part_delay = 12;
      if (ev_log.size() != 4) begin
        fail($sformatf("%0d events for one lookup with four corrected roots", ev_log.size()));
      end else begin
        part_delay = ev_log[0].at_edge - 1 - first;
        for (int i = 0; i < 4; i++)
          if (ev_log[i].word != event_word(1, i, MEM_NODE, 0) || ev_log[i].at_edge != ev_log[0].at_edge + longint'(i))
            fail($sformatf("event %0d of one lookup: %h at edge %0d", i, ev_log[i].word, ev_log[i].at_edge));
      end
      if (part_delay != PART_EVENT_DELAY || action_delay != ACTION_EVENT_DELAY)
        fail($sformatf("events written %0d (partitions) and %0d (action stage) cycles after their key",
                       part_delay, action_delay));

      // bursts
      keys.delete();
      event_burst("LLLLLLLLLLLLLLLLLLLLLLLL", keys, part_delay, action_delay, "back-to-back burst", total_drops);
      event_burst("LLLIILILLIIILLLLIILIIIIILLLLLLLLIIIIIIIIIIIIIIIIILLLLLLL", keys, part_delay, action_delay,
                  "burst with gaps", total_drops);
      event_burst("LIILIILIILILILILLLLILLILL", keys, part_delay, action_delay, "sparse burst", total_drops);
      if (total_drops == 0)
        fail("bench: no event dropped");
      irq_expect(4'b0110);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      check_irq_line(4'b0010, 4'b0010);
      irq_clear_all();
      irq_expect(4'b0000);
      check_irq_line(4'b0000, 4'b0010);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      drain();
      keys.push_back(key_hit);
      event_burst("LLLLLLLLLLLLLLLLLLLL", keys, part_delay, action_delay, "burst with action events",
                  total_drops);
      event_burst("LLILLILLILLILLLLLIILLL", keys, part_delay, action_delay, "gapped burst with action events",
                  total_drops);
      irq_expect(4'b0010);

      // events disabled
      set_ctrl(32'h0);
      for (int c = 0; c < 30; c++)
        push_lookup(c % 2 == 1 ? key_hit : random_key());
      drain();
      reg_expect(REG_EV_DROP, 32'(total_drops));
      set_ctrl(32'h2);

      // events disabled and enabled again with findings in flight
      for (int p = 1; p < FIELDS; p++)
        restore(MEM_NODE, p, 0);
      wait_engine_idle();
      drain();
      event_enable_cut(key_hit, 16, 14, part_delay, action_delay, total_drops);
      event_enable_cut(key_hit, 21, 11, part_delay, action_delay, total_drops);

      // core reset clears EV_DROP
      core_reset_pulse(4);
      cycles(12);
      reg_expect(REG_EV_DROP, 32'h0);
      for (int p = 0; p < FIELDS; p++)
        restore(MEM_NODE, p, 0);
      restore(MEM_ACTION, 0, rule_hit);
      restore(MEM_ACTION, 0, 254);
      wait_engine_idle();
      keys.delete();
      sparse_lookups(30, keys);

      // Bursts of events that differ in every field. Corrected and uncorrectable words of
      // every memory below the root are met by some partitions of a lookup and not by
      // others, so that the FIFO fills to seven words from any unit.
      total_drops = 0;
      seventh_written = 0;
      keys.delete();
      for (int p = 0; p < FIELDS; p++) begin
        site_t sites [$];
        sites.push_back('{MEM_NODE, p, reachable_word(p, MEM_NODE, 1, 4)});
        sites.push_back('{MEM_NODE, p, reachable_word(p, MEM_NODE, 5, 20)});
        sites.push_back('{MEM_NODE, p, reachable_word(p, MEM_NODE, 5, 20)});
        for (int n = 0; n < 3; n++)
          sites.push_back('{MEM_LEAF, p, reachable_word(p, MEM_LEAF, 0, 63)});
        for (int n = 0; n < 4; n++)
          sites.push_back('{MEM_BM_LOW + n % 2, p, reachable_word(p, MEM_BM_LOW, 0, 255)});
        foreach (sites[i]) begin
          if (i % 4 == 3)
            plant_mask(sites[i].mem, p, sites[i].index, check_pair_mask(sites[i].mem));
          else
            plant(sites[i].mem, p, sites[i].index, 1);
          path_keys[p].push_back(through(p, sites[i].mem, sites[i].index));
        end
      end
      for (int n = 0; n < 3; n++) begin
        int r;
        r = key_with_rule(key_hit);
        if (cls_act[r] == CLEAN)
          plant(MEM_ACTION, 0, r, 1);
        keys.push_back(key_hit);
      end
      wait_engine_idle();
      drain();
      for (int k = 0; k < 40; k++) begin
        logic [63:0] key;
        key = random_key();
        for (int p = 0; p < FIELDS; p++)
          if (rand_range(0, 9) < 7) begin
            logic [63:0] path_key;
            path_key = path_keys[p][rand_range(0, path_keys[p].size() - 1)];
            key[16 * p +: 16] = path_key[16 * p +: 16];
          end
        keys.push_back(key);
      end
      event_burst("LLLLLLLLLLLLLLLLLLLLLLLLLLLLLL", keys, part_delay, action_delay, "burst of mixed findings",
                  total_drops);
      for (int b = 0; b < 4; b++) begin
        string shape;
        shape = "";
        for (int c = 0; c < 40; c++)
          shape = {shape, rand_range(0, 9) < 7 ? "L" : "I"};
        event_burst(shape, keys, part_delay, action_delay, "gapped burst of mixed findings", total_drops);
      end
      if (total_drops == 0 || seventh_written < 20)
        fail($sformatf("bench: the bursts of mixed findings dropped %0d events and filled the FIFO %0d times",
                       total_drops, seventh_written));
    endtask

    // ---------------------------------------------------------------------------
    // Commands that follow a scrub read
    // ---------------------------------------------------------------------------

    // Presents the slots from the next edge on, ahead of the stream; first is that edge.
    static task queue_slots(slot_t slots[$], output longint first);
      @(rise_ev);
      if (lk_q.size() != 0)
        fail("bench: slots queued behind other slots");
      first = edge_n + 1;
      foreach (slots[i])
        lk_q.push_back(slots[i]);
    endtask

    static function slot_t lookup_slot(logic [63:0] key);
      return '{1'b1, key, 14'($urandom)};
    endfunction

    // Lookups run at full rate, so the engine holds the scrubber's read of a partition word
    // while the write command waits behind it. We then open one idle slot for the read and a
    // second one gap edges later. The command is taken in the cycle after the read completes
    // at stage 12, so from a gap of 14 on the second idle slot is the command's own. Every
    // lookup before it must see the old action or count, every one after it the new.
    static task handover_write(int mem, int gap, int entry, logic [63:0] key_hit, logic [63:0] key_other);
      slot_t slots [$];
      longint first;
      logic [26:0] action;
      longint unsigned count;
      int which;

      which = mem == MEM_BYTES ? BYTES : PACKETS;
      stream_keys = '{key_hit, key_hit, key_other};
      stream_start(1, 0);
      cycles(40);

      // command waiting behind the scrub read
      if (mem == MEM_ACTION) begin
        action = 27'($urandom);
        set_data({101'd0, action});
        ovr_kind = OVR_ACTION;
        ovr_entry = entry;
        ovr_action = action;
        op_begin(OP_TABLE);
      end else begin
        count = {32'($urandom_range(0, 255)), $urandom};
        set_data({64'd0, count});
        op_begin(OP_COUNTER_WRITE);
      end
      wait_engine_idle();
      op_split[op_active] = idle_count + 2;
      cmd_start(mem, 0, entry, 1'b1);

      // read slot, command slot
      slots.push_back('{1'b0, 64'd0, 14'd0});
      for (int i = 1; i < gap; i++)
        slots.push_back(lookup_slot(rand_range(0, 3) == 0 ? key_other : key_hit));
      slots.push_back('{1'b0, 64'd0, 14'd0});
      for (int i = 0; i < 30; i++)
        slots.push_back(lookup_slot(rand_range(0, 3) == 0 ? key_other : key_hit));
      queue_slots(slots, first);
      wait_engine_idle();
      op_end();
      op_split.delete();
      if (op_cands.size() != 2)
        fail($sformatf("bench: %0d idle slots during a command that follows a scrub read", op_cands.size()));
      else if (mem != MEM_ACTION) begin
        cnt_base[which][entry] = count;
        cnt_base_seq[which][entry] = op_cands[1];
        cnt_known[which][entry] = 1'b1;
      end

      // every count of the entry
      while (lk_q.size() != 0)
        @(rise_ev);
      drain();
      counter_check(PACKETS, entry);
      counter_check(BYTES, entry);
    endtask

    // A software read chosen at random over every memory, with the word's check outcome.
    static task handover_read(site_t planted [$], int tracked [$]);
      int choice;
      int mem;
      int part;
      int index;
      choice = rand_range(0, 9);
      if (choice < 3) begin
        site_t s;
        s = planted[rand_range(0, planted.size() - 1)];
        tbl_read_check(s.mem, s.part, s.index);
      end else if (choice < 5) begin
        tbl_read_check(MEM_ACTION, 0, rand_range(0, 255));
      end else if (choice < 6) begin
        counter_check(rand_range(0, 1), tracked[rand_range(0, tracked.size() - 1)]);
      end else begin
        mem = rand_range(MEM_NODE, MEM_BM_HIGH);
        part = rand_range(0, 3);
        index = rand_range(0, mem == MEM_NODE ? 20 : (mem == MEM_LEAF ? 63 : 255));
        tbl_read_check(mem, part, index);
      end
    endtask

    // Scrubber off and back at its first word, by a core reset with nothing in flight.
    static task scrubber_restart();
      set_ctrl(32'h2);
      cycles(40);
      core_reset_pulse(4);
      while (edge_n + 1 < core_accept_from)
        @(rise_ev);
      scrub_next_pos = 0;
    endtask

    // Reads a range of words back after a scrub and reports every word that differs from
    // the planted image as the scrubber should have left it.
    static task scrub_readback(int mem, int part, int first_index, int last_index);
      string wrong;
      int count;
      wrong = "";
      count = 0;
      for (int i = first_index; i <= last_index; i++) begin
        ecc_check_t c;
        logic [127:0] seen;
        logic [31:0] status;
        wait_engine_idle();
        cmd_start(mem, part, i, 1'b0);
        read_flags_known = 1'b0;
        wait_engine_idle();
        rdata_read(seen);
        reg_read(REG_STATUS, status);
        c = ecc_check(shadow_word(mem, part, i), mem_k(mem), mem_r(mem));
        if (seen != (c.word & code_mask(mem)) || status[2] != c.corrected || status[3] != c.uncorrectable) begin
          count++;
          if (count <= 4)
            wrong = {wrong, $sformatf(" word %0d reads %h corrected %0d uncorrectable %0d, expected %h %0d %0d;", i,
                                      seen, status[2], status[3], c.word & code_mask(mem), c.corrected,
                                      c.uncorrectable)};
        end
      end
      if (count != 0)
        fail($sformatf("after the scrub, %0d of memory %0d partition %0d words %0d to %0d differ:%s", count, mem,
                       part, first_index, last_index, wrong));
      read_flags_known = 1'b0;
    endtask

    static task test_handover();
      logic [63:0] k_r;
      logic [63:0] k_s;
      logic [63:0] k_miss;
      int tracked [$];
      site_t planted [$];
      int leaves [$];
      int reads;

      // four rules with disjoint keys
      rules_clear();
      rule_set(3, 16'd100, 16'd199, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(77, 16'd200, 16'd299, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(150, 16'd300, 16'd399, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(RULES - 1, 16'd400, 16'd499, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      for (int e = 0; e < 256; e++)
        act_data[e] = 27'($urandom);
      load_tables(1'b1);
      k_r = {48'h0123_4567_89ab, 16'd150};
      k_s = {48'hfedc_ba98_7654, 16'd250};
      k_miss = {48'h0, 16'd50};
      tracked = '{3, 77, 150, RULES - 1, 254};
      counters_clear(tracked);

      // action and counter writes behind a scrub read
      set_ctrl(32'h3);
      for (int gap = 14; gap <= 18; gap++) begin
        handover_write(MEM_ACTION, gap, 3, k_r, k_s);
        handover_write(MEM_PACKETS, gap, 3, k_r, k_miss);
        handover_write(MEM_BYTES, gap, 3, k_r, k_s);
      end
      stream_keys.delete();
      counters_check_all();

      // Reads while the scrubber runs. We plant errors only in partition 3 and the action
      // table, which the scrubber does not reach in this phase, so no write-back races the
      // check bits that a read expects.
      scrubber_restart();
      for (int n = 0; n < 12; n++) begin
        site_t s;
        s.mem = rand_range(0, 4) == 0 ? MEM_ACTION : rand_range(MEM_NODE, MEM_BM_HIGH);
        s.part = s.mem == MEM_ACTION ? 0 : 3;
        s.index = rand_range(0, s.mem == MEM_NODE ? 20 : (s.mem == MEM_LEAF ? 63 : 255));
        plant(s.mem, s.part, s.index, n % 3 == 0 ? 2 : 1);
        planted.push_back(s);
      end
      wait_engine_idle();
      scrub_check_on = 1'b1;
      set_ctrl(32'h3);
      reads = reads_checked;
      for (int n = 0; n < 150; n++) begin
        cycles(rand_range(0, 30));
        handover_read(planted, tracked);
      end
      if (reads_checked - reads < 100)
        fail($sformatf("bench: only %0d table reads while the scrubber ran", reads_checked - reads));
      foreach (planted[n])
        restore(planted[n].mem, planted[n].part, planted[n].index);
      wait_engine_idle();

      // write-backs behind software commands: every corrected leaf rewritten in place
      scrubber_restart();
      for (int l = 9; l <= 39; l += 2) begin
        plant(MEM_LEAF, 0, l, 1);
        leaves.push_back(scrub_position(0, MEM_LEAF, l));
      end
      wait_engine_idle();
      set_ctrl(32'h3);
      scrub_events_seen = 0;
      for (int n = 0; n < 400 && !planted_all_clean(leaves); n++) begin
        cycles(rand_range(0, 12));
        if (rand_range(0, 2) == 0)
          tbl_read_check(MEM_ACTION, 0, rand_range(0, 255));
        else
          counter_check(rand_range(0, 1), tracked[rand_range(0, tracked.size() - 1)]);
      end
      if (!planted_all_clean(leaves))
        fail("scrubber never reached the planted leaves");
      cycles(200);
      set_ctrl(32'h2);
      cycles(40);
      if (scrub_events_seen != leaves.size())
        fail($sformatf("%0d scrubber events for %0d planted leaves", scrub_events_seen, leaves.size()));
      scrub_check_on = 1'b0;
      scrub_readback(MEM_NODE, 0, 0, 20);
      scrub_readback(MEM_LEAF, 0, 0, 63);
      counters_check_all();
      reg_expect(REG_EV_DROP, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // Core reset across a counter write
    // ---------------------------------------------------------------------------

    // One counter write in the single idle slot among full-rate lookups of other entries,
    // and a core reset that takes effect offset edges after the edge that samples that slot.
    // The slot falls on either phase of cfg_clk, since done reaches STATUS only at its edges.
    // A write reported done must be in the counter; an aborted one may or may not be.
    static task reset_cut_write(int which, int entry, int offset, int phase, logic [63:0] keys [$],
                                output bit done);
      slot_t slots [$];
      longint first;
      longint slot_edge;
      longint unsigned old_value;
      longint unsigned new_value;
      logic [127:0] seen;
      logic [31:0] irq_status;
      logic [31:0] status;
      int mem;
      string name;

      mem = which == PACKETS ? MEM_PACKETS : MEM_BYTES;
      name = which == PACKETS ? "packet" : "byte";
      old_value = {$urandom, $urandom};
      new_value = {$urandom, $urandom};
      counter_set(which, entry, old_value);
      wait_engine_idle();
      irq_clear_all();
      set_data({64'd0, new_value});
      stream_keys = keys;
      stream_start(1, 0);
      cycles(4);
      cmd_start(mem, 0, entry, 1'b1);
      cycles(phase);

      // write slot, then the reset
      for (int i = 0; i < 8; i++)
        slots.push_back(lookup_slot(keys[rand_range(0, keys.size() - 1)]));
      slots.push_back('{1'b0, 64'd0, 14'd0});
      for (int i = 0; i < 40; i++)
        slots.push_back(lookup_slot(keys[rand_range(0, keys.size() - 1)]));
      queue_slots(slots, first);
      slot_edge = first + 8;
      while (edge_n < slot_edge + offset - 3)
        @(rise_ev);
      core_reset_assert();
      if (core_reset_edge != slot_edge + offset)
        fail($sformatf("bench: core reset at edge %0d, meant for %0d", core_reset_edge, slot_edge + offset));
      stream_on = 1'b0;
      lk_q.delete();
      cycles(4);
      core_reset_release();
      while (edge_n + 1 < core_accept_from)
        @(rise_ev);

      // done or aborted, never both
      reg_read(REG_IRQ_STATUS, irq_status);
      reg_read(REG_STATUS, status);
      if (status[0])
        fail($sformatf("STATUS %h: busy after a core reset", status));
      if (status[1] != irq_status[3] || irq_status[2] == irq_status[3])
        fail($sformatf("counter write with a core reset %0d edges after its slot: STATUS %h IRQ_STATUS %h, %s",
                       offset, status, irq_status, "not either done or aborted"));
      if (status[1])
        reg_write(REG_STATUS, 32'h2);
      irq_clear_all();

      // the counter against the answer
      wait_engine_idle();
      cmd_start(mem, 0, entry, 1'b0);
      read_flags_known = 1'b0;
      wait_engine_idle();
      rdata_read(seen);
      rdata_last = seen;
      if (irq_status[2] && seen[63:0] != new_value)
        fail({$sformatf("%s counter write reported done with a core reset %0d edges after its slot, ", name, offset),
              $sformatf("but the counter reads %h (written %h, before %h)", seen[63:0], new_value, old_value)});
      if (irq_status[3] && seen[63:0] != new_value && seen[63:0] != old_value)
        fail($sformatf("aborted %s counter write left %h, neither the old %h nor the written %h", name, seen[63:0],
                       old_value, new_value));
      cnt_base[which][entry] = seen[63:0];
      cnt_base_seq[which][entry] = seq_next;
      cnt_known[which][entry] = 1'b1;
      done = irq_status[2];
    endtask

    // ---------------------------------------------------------------------------
    // Outcome of a command cut by a core reset
    // ---------------------------------------------------------------------------

    static function bit cfg_rises_at(longint e);
      return ((e - edge_n) % 2 == 0) == cfg_level;
    endfunction

    static function int busy_cycles(int mem);
      return mem <= MEM_BM_HIGH ? 13 : (mem == MEM_ACTION ? 17 : 20);
    endfunction

    static function logic [127:0] random_data(int mem);
      return data_bits(mem, {$urandom, $urandom, $urandom, $urandom});
    endfunction

    static function string signed_text(longint value);
      return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
    endfunction

    static function string site_text(site_t site, bit write);
      string kind;
      kind = write ? "write" : "read";
      return $sformatf("%s of memory %0d partition %0d word %0d", kind, site.mem, site.part, site.index);
    endfunction

    // a word of partition p off every key's path
    static function int word_off_paths(int p, int mem, logic [63:0] keys [$]);
      int last;
      last = mem == MEM_NODE ? 20 : (mem == MEM_LEAF ? 63 : 255);
      for (int tries = 0; tries < 1000; tries++) begin
        int index;
        bit reached;
        index = rand_range(1, last);
        reached = 1'b0;
        foreach (keys[k]) begin
          int i;
          i = walk_tree(p, keys[k][16 * p +: 16]).interval;
          case (mem)
            MEM_NODE: reached |= index == 1 + i / 64 || index == 5 + i / 16;
            MEM_LEAF: reached |= index == i / 4;
            default: reached |= index == i;
          endcase
        end
        if (!reached)
          return index;
      end
      fail($sformatf("bench: no word of memory %0d off the lookup paths", mem));
      return 0;
    endfunction

    // old value and RDATA
    static task cut_prepare(site_t site, logic [127:0] old_data, output logic [127:0] rdata_before);
      if (site.mem >= MEM_PACKETS)
        counter_set(site.mem == MEM_PACKETS ? PACKETS : BYTES, site.index, old_data[63:0]);
      else
        tbl_write(site.mem, site.part, site.index, old_data, '0);
      wait_engine_idle();
      rdata_read(rdata_before);
      irq_clear_all();
    endtask

    // A write reported done must be in place, and an aborted one leaves the old or the new
    // value. A read reported done must be in RDATA; an aborted one leaves RDATA as it was
    // or holding the word.
    static task cut_readback(site_t site, bit write, bit done, logic [127:0] old_data, logic [127:0] new_data,
                             logic [127:0] rdata_before, string what);
      logic [127:0] mask;
      logic [127:0] old_value;
      logic [127:0] new_value;
      logic [127:0] seen;
      bit counter;
      int words;

      counter = site.mem >= MEM_PACKETS;
      words = site.mem == MEM_BM_LOW || site.mem == MEM_BM_HIGH ? 4 : 2;
      mask = counter ? {64'd0, {64{1'b1}}} : code_mask(site.mem);
      old_value = counter ? old_data : ecc_encode(old_data[119:0], mem_k(site.mem), mem_r(site.mem));
      new_value = counter ? new_data : ecc_encode(new_data[119:0], mem_k(site.mem), mem_r(site.mem));
      old_value &= mask;
      new_value &= mask;
      read_flags_known = 1'b0;
      wait_engine_idle();
      if (write) begin
        cmd_start(site.mem, site.part, site.index, 1'b0);
        wait_engine_idle();
      end
      rdata_read(seen, words);
      rdata_last = seen;
      seen &= mask;

      // the word against the outcome
      if (write && done && seen != new_value)
        fail($sformatf("%s: reported done, but the word reads %h (written %h, before %h)", what, seen, new_value,
                       old_value));
      if (write && !done && seen != new_value && seen != old_value)
        fail($sformatf("%s: aborted, and the word reads %h, neither the old %h nor the written %h", what, seen,
                       old_value, new_value));
      if (!write && done && seen != old_value)
        fail($sformatf("%s: reported done, but RDATA holds %h instead of the word %h", what, seen, old_value));
      if (!write && !done && seen != old_value && seen != (rdata_before & mask))
        fail($sformatf("%s: aborted, and RDATA holds %h, neither the earlier %h nor the word %h", what, seen,
                       rdata_before & mask, old_value));

      // model follows the memory
      if (!write)
        return;
      if (counter) begin
        cnt_base[site.mem == MEM_PACKETS ? PACKETS : BYTES][site.index] = seen[63:0];
        cnt_base_seq[site.mem == MEM_PACKETS ? PACKETS : BYTES][site.index] = seq_next;
        cnt_known[site.mem == MEM_PACKETS ? PACKETS : BYTES][site.index] = 1'b1;
      end else if (seen == new_value) begin
        shadow_write(site.mem, site.part, site.index, new_data, '0);
      end else if (seen != old_value) begin
        tbl_write(site.mem, site.part, site.index, old_data, '0);
      end
    endtask

    // A command that waits behind full-rate lookups while STATUS is read back to back, and
    // a core reset that abandons it delay edges after the sixth read's handshake. Reads
    // come every six edges, so delays 0 to 5 meet them at every place of their cycle, with
    // the reset on both phases of cfg_clk. Each read must show busy until the abort shows.
    static task status_watch_abort(site_t site, bit write, int delay, logic [127:0] old_data,
                                   logic [127:0] new_data, logic [63:0] keys [$]);
      localparam int READS = 12;
      logic [127:0] rdata_before;
      longint reset_edge;
      longint hs [READS];
      logic [31:0] value [READS];
      string what;
      string trail;
      int first_id;
      bit shown;

      what = $sformatf("waiting %s, core reset %0d edges after a STATUS read", site_text(site, write), delay);
      cut_prepare(site, old_data, rdata_before);
      if (write)
        set_data(new_data);

      // command held back by lookups
      stream_keys = keys;
      stream_start(1, 0);
      cycles(4);
      cmd_start(site.mem, site.part, site.index, write);
      cycles(12);

      // reads queued back to back
      first_id = r_issued;
      for (int i = 0; i < READS; i++)
        r_req_q.push_back('{REG_STATUS, 32'd0, 4'd0});
      r_issued += READS;
      wait (r_done > first_id);
      reset_edge = r_hs[first_id] + 30 + delay;
      while (edge_n < reset_edge - 3)
        @(rise_ev);
      core_reset_assert();
      if (core_reset_edge != reset_edge)
        fail($sformatf("bench: core reset at edge %0d, meant for %0d", core_reset_edge, reset_edge));
      cycles(3);
      stream_on = 1'b0;
      lk_q.delete();
      core_reset_release();
      wait (r_done >= first_id + READS);
      trail = "";
      for (int i = 0; i < READS; i++) begin
        hs[i] = r_hs[first_id + i];
        value[i] = r_data[first_id + i];
        if (r_resp[first_id + i] != OKAY)
          fail($sformatf("STATUS read at edge %0d: response %b", hs[i], r_resp[first_id + i]));
        trail = {trail, $sformatf(" R%s:%0h", signed_text(hs[i] - reset_edge), value[i])};
        r_data.delete(first_id + i);
        r_resp.delete(first_id + i);
        r_hs.delete(first_id + i);
        r_hs_cfg.delete(first_id + i);
      end

      // busy, then aborted
      shown = 1'b0;
      for (int i = 0; i < READS; i++) begin
        if (i > 0 && hs[i] != hs[i - 1] + 6)
          fail($sformatf("bench: STATUS reads at edges %0d and %0d are not back to back", hs[i - 1], hs[i]));
        if (value[i] != 32'h1 && value[i] != 32'h2)
          fail($sformatf("%s: STATUS %h at edge %0d, core reset at edge %0d; reads%s", what, value[i], hs[i],
                         reset_edge, trail));
        else if (value[i] == 32'h1 && shown)
          fail($sformatf("%s: STATUS busy again after the abort; reads%s", what, trail));
        else if (value[i] == 32'h1 && hs[i] >= reset_edge + 8)
          fail($sformatf("%s: STATUS still busy at edge %0d, core reset at edge %0d; reads%s", what, hs[i],
                         reset_edge, trail));
        else if (value[i] == 32'h2 && hs[i] < reset_edge)
          fail($sformatf("%s: STATUS aborted at edge %0d, before the core reset at edge %0d; reads%s", what,
                         hs[i], reset_edge, trail));
        shown |= value[i] == 32'h2;
      end

      // abort reported, then the word
      exp_aborted = 1'b1;
      while (edge_n + 1 < core_accept_from)
        @(rise_ev);
      irq_expect(4'b1000);
      read_flags_known = 1'b0;
      expect_busy(1'b0);
      reg_write(REG_STATUS, 32'h2);
      exp_aborted = 1'b0;
      irq_clear_all();
      cut_readback(site, write, 1'b0, old_data, new_data, rdata_before, what);
    endtask

    // One command in the last of its idle slots amid full-rate lookups, presented for edge S,
    // and a core reset that takes effect at edge S + n + offset. A bitmap write gets a
    // second idle slot three edges after its first. Busy falls at S + n, so the command is
    // done for a positive offset and aborted otherwise. Phase 0 puts S + n on a cfg_clk edge.
    static task reset_cut_command(site_t site, bit write, int offset, int phase, logic [63:0] keys [$],
                                  output bit done);
      slot_t slots [$];
      logic [127:0] old_data;
      logic [127:0] new_data;
      logic [127:0] rdata_before;
      logic [31:0] status;
      logic [31:0] irq_status;
      longint first;
      longint slot_edge;
      longint reset_edge;
      int n;
      int gap;
      bit done_due;
      string edge_kind;
      string what;

      n = busy_cycles(site.mem);
      gap = write && (site.mem == MEM_BM_LOW || site.mem == MEM_BM_HIGH) ? 3 : 0;
      done_due = offset > 0;
      old_data = random_data(site.mem);
      do
        new_data = random_data(site.mem);
      while (new_data == old_data);
      cut_prepare(site, old_data, rdata_before);
      if (write)
        set_data(new_data);

      // command slot, then the reset
      stream_keys = keys;
      stream_start(1, 0);
      cycles(4);
      cmd_start(site.mem, site.part, site.index, write);
      while (cfg_rises_at(edge_n + 2 + 8 + gap + n) != (phase == 0))
        @(rise_ev);
      for (int i = 0; i < 8; i++)
        slots.push_back(lookup_slot(keys[rand_range(0, keys.size() - 1)]));
      slots.push_back('{1'b0, 64'd0, 14'd0});
      if (gap != 0) begin
        for (int i = 1; i < gap; i++)
          slots.push_back(lookup_slot(keys[rand_range(0, keys.size() - 1)]));
        slots.push_back('{1'b0, 64'd0, 14'd0});
      end
      for (int i = 0; i < 40; i++)
        slots.push_back(lookup_slot(keys[rand_range(0, keys.size() - 1)]));
      queue_slots(slots, first);
      slot_edge = first + 8 + gap;
      reset_edge = slot_edge + n + offset;
      edge_kind = cfg_rises_at(slot_edge + n) ? "a cfg_clk" : "a non-cfg_clk";
      what = $sformatf("%s, idle slot for edge %0d, core reset at edge %0d (S+n%s, busy falls on %s edge)",
                       site_text(site, write), slot_edge, reset_edge, signed_text(offset), edge_kind);
      if (cfg_rises_at(slot_edge + n) != (phase == 0))
        fail($sformatf("bench: %s, not phase %0d", what, phase));
      while (edge_n < reset_edge - 3)
        @(rise_ev);
      core_reset_assert();
      if (core_reset_edge != reset_edge)
        fail($sformatf("bench: core reset at edge %0d, meant for %0d", core_reset_edge, reset_edge));
      cycles(3);
      stream_on = 1'b0;
      lk_q.delete();
      core_reset_release();
      while (edge_n + 1 < core_accept_from)
        @(rise_ev);

      // outcome against the edges
      reg_read(REG_IRQ_STATUS, irq_status);
      reg_read(REG_STATUS, status);
      if (done_due && (irq_status != 32'h4 || status != 32'h0))
        fail($sformatf("%s: STATUS %h IRQ_STATUS %h, expected done (STATUS 0, IRQ_STATUS 4)", what, status,
                       irq_status));
      if (!done_due && (irq_status != 32'h8 || status != 32'h2))
        fail($sformatf("%s: STATUS %h IRQ_STATUS %h, expected aborted (STATUS 2, IRQ_STATUS 8)", what, status,
                       irq_status));
      if (status[1])
        reg_write(REG_STATUS, 32'h2);
      irq_clear_all();
      cut_readback(site, write, done_due, old_data, new_data, rdata_before, what);
      done = irq_status[2];
    endtask

    static task test_abort_window();
      logic [63:0] k_s;
      logic [63:0] k_miss;
      logic [63:0] k_rule;
      logic [63:0] keys [$];
      site_t sites [$];
      int dones [2];
      bit done;

      rules_clear();
      rule_set(3, 16'd100, 16'd199, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      rule_set(77, 16'd200, 16'd299, 16'd0, 16'hffff, 16'd0, 16'hffff, 16'd0, 16'hffff);
      load_tables(1'b0);
      k_s = {48'hfedc_ba98_7654, 16'd250};
      k_miss = {48'h0, 16'd50};

      // every offset on both phases, for both counters
      dones = '{0, 0};
      for (int offset = 0; offset <= 24; offset++)
        for (int phase = 0; phase < 2; phase++)
          for (int which = 0; which < 2; which++) begin
            reset_cut_write(which, 3, offset, phase, '{k_s, k_miss}, done);
            dones[phase] += done;
          end
      if (dones[0] == 0 || dones[0] == 50 || dones[1] == 0 || dones[1] == 50)
        fail($sformatf("bench: %0d and %0d of 50 cut counter writes done, expected both outcomes on each phase",
                       dones[0], dones[1]));
      drain();
      counter_check(PACKETS, 3);
      counter_check(BYTES, 3);

      // targets off the lookup paths
      k_rule = {48'h0123_4567_89ab, 16'd150};
      keys = '{k_rule, k_miss};
      sites.push_back('{MEM_NODE, 3, word_off_paths(3, MEM_NODE, keys)});
      sites.push_back('{MEM_LEAF, 3, word_off_paths(3, MEM_LEAF, keys)});
      sites.push_back('{MEM_BM_LOW, 3, word_off_paths(3, MEM_BM_LOW, keys)});
      sites.push_back('{MEM_BM_HIGH, 3, word_off_paths(3, MEM_BM_HIGH, keys)});
      sites.push_back('{MEM_ACTION, 0, unused_entry()});
      sites.push_back('{MEM_PACKETS, 0, 77});
      sites.push_back('{MEM_BYTES, 0, 77});

      // STATUS across an abandoned wait
      for (int delay = 0; delay < 6; delay++) begin
        status_watch_abort('{MEM_PACKETS, 0, 77}, 1'b1, delay, 128'd0, 128'h1234, keys);
        foreach (sites[i])
          for (int write = 0; write < 2; write++)
            status_watch_abort(sites[i], write, delay, random_data(sites[i].mem), random_data(sites[i].mem), keys);
      end

      // reset around each command end
      dones = '{0, 0};
      foreach (sites[i])
        for (int write = 0; write < 2; write++)
          for (int phase = 0; phase < 2; phase++)
            for (int offset = -3; offset <= 4; offset++) begin
              reset_cut_command(sites[i], write, offset, phase, keys, done);
              dones[phase] += done;
            end
      foreach (sites[i])
        if (sites[i].mem < MEM_PACKETS)
          restore(sites[i].mem, sites[i].part, sites[i].index);
      drain();
      counters_check_all();
      $display("abort window: %0d and %0d cut commands done on phases 0 and 1", dones[0], dones[1]);
    endtask

    // the checks of one sample point, with the pin copies up to date
    static function void monitor();
      if (edge_n + 1 >= trace_from && edge_n + 1 <= trace_to)
        $display({"trace edge %0d: res %0d rule %0d action %h fallback %0d ev %0d %h",
                  " aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d irq %0d"},
                 edge_n + 1, res_valid, res_rule, res_action, res_fallback, ev_valid, ev_data, s_axi_awvalid,
                 s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid,
                 s_axi_arready, s_axi_rvalid, s_axi_rready, irq);
      if (!monitor_on)
        return;
      check_result();
      check_event();
      if (cfg_rise_next)
        check_axi();
    endfunction

    static function void init_state();
      errors = 0;
      max_errors = 1;
      watchdog_cycles = 400_000;
      core_rst_pin = 1'b0;
      cfg_rst_pin = 1'b0;
      bready_pin = 1'b1;
      rready_pin = 1'b1;
      axi_check_from = 4;
      irq_enable_shadow = '0;
      irq_zero_from = 4;
      last_w_hs_cfg = 0;
      last_r_hs_cfg = 0;
      w_hs_prev = 1'b0;
      r_hs_prev = 1'b0;
      bvalid_prev = 1'b0;
      bready_prev = 1'b1;
      bresp_prev = '0;
      rvalid_prev = 1'b0;
      rready_prev = 1'b1;
      rresp_prev = '0;
      rdata_prev = '0;
      w_issued = 0;
      w_done = 0;
      r_issued = 0;
      r_done = 0;
      monitor_on = 1'b0;
      stream_on = 1'b0;
      stream_period = 1;
      stream_idle = 0;
      stream_pos = 0;
      idle_request = 0;
      events_on = 1'b1;
      seq_next = 0;
      idle_count = 0;
      op_active = 0;
      op_ids = 0;
      op_kind = 0;
      hold_known = 1'b0;
      hold_from = 5;
      max_latency = 0;
      results_seen = 0;
      window_from = 64'h7fffffffffffffff;
      window_to = 64'h7fffffffffffffff;
      window_results = 0;
      window_start_time = 0;
      window_end_time = 0;
      ev_log_on = 1'b0;
      seventh_written = 0;
      scrub_check_on = 1'b0;
      scrub_next_pos = 0;
      scrub_events_seen = 0;
      lookup_events_seen = 0;
      commands_done = 0;
      reads_checked = 0;
      cmd_okay_count = 0;
      exp_aborted = 1'b0;
      read_flags_known = 1'b1;
      exp_read_corrected = 1'b0;
      exp_read_uncorrectable = 1'b0;
      core_dead_from = 0;
      core_accept_from = 64'h7fffffffffffffff;
      core_reset_edge = 3;
      cfg_quiet_from = 4;
      cfg_quiet_to = 64'h7fffffffffffffff;
      cfg_accept_from = 64'h7fffffffffffffff;
      for (int w = 0; w < 4; w++) begin
        data_cache[w] = '0;
        inject_cache[w] = '0;
      end
      for (int e = 0; e < 256; e++)
        for (int k = 0; k < 2; k++) begin
          cnt_base[k][e] = '0;
          cnt_base_seq[k][e] = 0;
          cnt_known[k][e] = 1'b0;
        end
      pad_spread = 1'b0;
      image_entries = 1'b0;
      model_note = "";
      rules_clear();
      shadow_clear();
      bounds_from_rules();
    endfunction

    static task run();
      int unsigned seed;
      void'($value$plusargs("max_errors=%d", max_errors));
      trace_from = 0;
      trace_to = -1;
      void'($value$plusargs("trace_from=%d", trace_from));
      void'($value$plusargs("trace_to=%d", trace_to));
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      power_on();
      case (test_name)
        "registers": test_registers();
        "workload": test_workload();
        "errors": test_errors();
        "order": test_order();
        "edges": test_edges();
        "counters": test_counters();
        "interleave": test_interleave();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "events": test_events();
        "handover": test_handover();
        "abort_window": test_abort_window();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      $display("checked %0d results, %0d lookup events, %0d scrubber events, %0d commands, %0d table reads",
               results_seen, lookup_events_seen, scrub_events_seen, commands_done, reads_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d error(s)", errors);
        $error("bench check failed");
      end
      $finish;
    endtask

  endclass

endpackage
