// Agama-RME bench model: codes, rule sets, table image and expected results
package rme_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RULES = rme_pkg::RULES;
  localparam int FIELDS = 4;
  localparam int BOUNDS = 255;

  // code sizes
  localparam int NODE_K = 48;
  localparam int NODE_R = 6;
  localparam int BM_K = 120;
  localparam int BM_R = 7;
  localparam int ACT_K = 27;
  localparam int ACT_R = 6;

  // memory codes of CMD
  localparam int MEM_NODE = 0;
  localparam int MEM_LEAF = 1;
  localparam int MEM_BM_LOW = 2;
  localparam int MEM_BM_HIGH = 3;
  localparam int MEM_ACTION = 4;
  localparam int MEM_PACKETS = 5;
  localparam int MEM_BYTES = 6;

  // word check outcomes
  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;

  // scrub order
  localparam int SCRUB_PART_WORDS = 21 + 64 + 256 + 256;
  localparam int SCRUB_WORDS = 4 * SCRUB_PART_WORDS + 256;

  typedef struct packed {
    logic [127:0] word;
    logic         corrected;
    logic         uncorrectable;
  } ecc_check_t;

  typedef struct packed {
    logic [7:0]       rule;
    logic [26:0]      action;
    logic             fallback;
    logic [4:0]       ev_on;
    logic [4:0][31:0] ev_word;
  } expect_t;

  // ---------------------------------------------------------------------------
  // Extended Hamming code
  // ---------------------------------------------------------------------------

  function automatic int code_bits(int k, int r);
    return k + r + 1;
  endfunction

  function automatic logic [127:0] ecc_encode(logic [119:0] data, int k, int r);
    logic [127:0] word;
    logic [7:0] check;
    int pos;
    int di;
    word = '0;
    check = '0;
    di = 0;
    pos = 3;
    while (di < k) begin
      if ((pos & (pos - 1)) != 0) begin
        if (data[di])
          check ^= 8'(pos);
        word[di] = data[di];
        di++;
      end
      pos++;
    end
    for (int j = 0; j < r; j++)
      word[k + j] = check[j];
    word[k + r] = ^word;
    return word;
  endfunction

  // stored index of code position pos
  function automatic int layout_index(int pos, int k);
    int di;
    int j;
    if ((pos & (pos - 1)) == 0) begin
      j = 0;
      while ((1 << j) != pos)
        j++;
      return k + j;
    end
    di = 0;
    for (int p = 3; p < pos; p++)
      if ((p & (p - 1)) != 0)
        di++;
    return di;
  endfunction

  function automatic ecc_check_t ecc_check(logic [127:0] stored, int k, int r);
    ecc_check_t result;
    logic [7:0] syndrome;
    logic parity;
    int pos;
    int di;
    syndrome = '0;
    parity = 1'b0;
    di = 0;
    pos = 3;
    while (di < k) begin
      if ((pos & (pos - 1)) != 0) begin
        if (stored[di])
          syndrome ^= 8'(pos);
        di++;
      end
      pos++;
    end
    for (int j = 0; j < r; j++)
      syndrome[j] ^= stored[k + j];
    for (int b = 0; b < k + r + 1; b++)
      parity ^= stored[b];
    result.word = stored;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity) begin
      if (syndrome == 0) begin
        result.word[k + r] = ~stored[k + r];
        result.corrected = 1'b1;
      end else if (int'(syndrome) <= k + r) begin
        result.word[layout_index(int'(syndrome), k)] = ~stored[layout_index(int'(syndrome), k)];
        result.corrected = 1'b1;
      end else begin
        result.uncorrectable = 1'b1;
      end
    end else if (syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Rule list and programmed boundaries
  // ---------------------------------------------------------------------------

  logic        rule_en [RULES];
  logic [15:0] rule_lo [RULES][FIELDS];
  logic [15:0] rule_hi [RULES][FIELDS];
  logic [26:0] act_data [256];
  logic [15:0] bnd [FIELDS][BOUNDS];

  // Padding copies go next to random boundaries instead of after the largest, so that
  // equal neighbours, and nodes whose boundaries meet their path bounds, occur at every level.
  bit          pad_spread;

  // pending change seen by the new version of a lookup
  int          ovr_kind;
  int          ovr_rule;
  int          ovr_field;
  logic [15:0] ovr_lo;
  logic [15:0] ovr_hi;
  int          ovr_entry;
  logic [26:0] ovr_action;

  localparam int OVR_NONE = 0;
  localparam int OVR_RANGE = 1;
  localparam int OVR_ACTION = 2;

  function automatic void rules_clear();
    for (int r = 0; r < RULES; r++) begin
      rule_en[r] = 1'b0;
      for (int f = 0; f < FIELDS; f++) begin
        rule_lo[r][f] = 16'd1;
        rule_hi[r][f] = 16'd0;
      end
    end
    for (int e = 0; e < 256; e++)
      act_data[e] = 27'(e * 32'h01234567 + 32'h5a5a5);
    ovr_kind = OVR_NONE;
    ovr_rule = 0;
    ovr_field = 0;
    ovr_lo = '0;
    ovr_hi = '0;
    ovr_entry = 0;
    ovr_action = '0;
  endfunction

  function automatic void rule_set(int r, logic [15:0] lo0, logic [15:0] hi0, logic [15:0] lo1,
                                   logic [15:0] hi1, logic [15:0] lo2, logic [15:0] hi2,
                                   logic [15:0] lo3, logic [15:0] hi3);
    rule_en[r] = 1'b1;
    rule_lo[r][0] = lo0;
    rule_hi[r][0] = hi0;
    rule_lo[r][1] = lo1;
    rule_hi[r][1] = hi1;
    rule_lo[r][2] = lo2;
    rule_hi[r][2] = hi2;
    rule_lo[r][3] = lo3;
    rule_hi[r][3] = hi3;
  endfunction

  // sorted distinct boundaries of field f, without padding
  function automatic void field_bounds(int f, ref int list[$]);
    bit seen [int];
    list.delete();
    for (int r = 0; r < RULES; r++) begin
      if (!rule_en[r])
        continue;
      if (rule_lo[r][f] != 16'h0000)
        seen[int'(rule_lo[r][f])] = 1'b1;
      if (rule_hi[r][f] != 16'hffff)
        seen[int'(rule_hi[r][f]) + 1] = 1'b1;
    end
    foreach (seen[v])
      list.push_back(v);
    list.sort();
  endfunction

  function automatic int field_bound_count(int f);
    int list[$];
    field_bounds(f, list);
    return list.size();
  endfunction

  // Boundaries are padded to 255 with the largest one, or with 0 for a field with none.
  function automatic void bounds_from_rules();
    int list[$];
    int top;
    for (int f = 0; f < FIELDS; f++) begin
      field_bounds(f, list);
      if (pad_spread && list.size() != 0) begin
        while (list.size() < BOUNDS) begin
          int at;
          at = rand_range(0, list.size() - 1);
          list.insert(at, list[at]);
        end
      end
      top = list.size() == 0 ? 0 : list[list.size() - 1];
      for (int i = 0; i < BOUNDS; i++)
        bnd[f][i] = 16'(i < list.size() ? list[i] : top);
    end
  endfunction

  function automatic int interval_of(int f, logic [15:0] key);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = BOUNDS;
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (bnd[f][mid] <= key)
        lo = mid + 1;
      else
        hi = mid;
    end
    return lo;
  endfunction

  function automatic int interval_first(int f, int i);
    return i == 0 ? 0 : int'(bnd[f][i - 1]);
  endfunction

  function automatic int interval_last(int f, int i);
    return i == BOUNDS ? 65535 : int'(bnd[f][i]) - 1;
  endfunction

  function automatic bit interval_empty(int f, int i);
    return interval_last(f, i) < interval_first(f, i);
  endfunction

  function automatic logic [47:0] node_data(int f, int index);
    logic [47:0] d;
    int a;
    int b;
    if (index == 0) begin
      for (int j = 0; j < 3; j++)
        d[16 * j +: 16] = bnd[f][64 * j + 63];
    end else if (index < 5) begin
      a = index - 1;
      for (int j = 0; j < 3; j++)
        d[16 * j +: 16] = bnd[f][64 * a + 16 * j + 15];
    end else begin
      a = (index - 5) / 4;
      b = (index - 5) % 4;
      for (int j = 0; j < 3; j++)
        d[16 * j +: 16] = bnd[f][64 * a + 16 * b + 4 * j + 3];
    end
    return d;
  endfunction

  function automatic logic [47:0] leaf_data(int f, int index);
    logic [47:0] d;
    for (int j = 0; j < 3; j++)
      d[16 * j +: 16] = bnd[f][4 * index + j];
    return d;
  endfunction

  function automatic bit rule_covers(int r, int f, int key, bit use_ovr);
    int lo;
    int hi;
    lo = int'(rule_lo[r][f]);
    hi = int'(rule_hi[r][f]);
    if (use_ovr && ovr_kind == OVR_RANGE && ovr_rule == r && ovr_field == f) begin
      lo = int'(ovr_lo);
      hi = int'(ovr_hi);
    end
    return key >= lo && key <= hi;
  endfunction

  // Empty intervals hold no key and get an empty bitmap.
  function automatic logic [119:0] bitmap_data(int f, int i, int half, bit use_ovr);
    logic [119:0] d;
    int key;
    d = '0;
    if (interval_empty(f, i))
      return d;
    key = interval_first(f, i);
    for (int b = 0; b < 120; b++) begin
      int r;
      r = 120 * half + b;
      if (r < RULES && rule_en[r] && rule_covers(r, f, key, use_ovr))
        d[b] = 1'b1;
    end
    return d;
  endfunction

  function automatic int first_rule(logic [63:0] key, bit use_ovr);
    for (int r = 0; r < RULES; r++) begin
      if (!rule_en[r])
        continue;
      if (rule_covers(r, 0, int'(key[15:0]), use_ovr) && rule_covers(r, 1, int'(key[31:16]), use_ovr) &&
          rule_covers(r, 2, int'(key[47:32]), use_ovr) && rule_covers(r, 3, int'(key[63:48]), use_ovr))
        return r;
    end
    return 254;
  endfunction

  function automatic logic [26:0] action_of(int entry, bit use_ovr);
    if (use_ovr && ovr_kind == OVR_ACTION && ovr_entry == entry)
      return ovr_action;
    return act_data[entry];
  endfunction

  // ---------------------------------------------------------------------------
  // Stored words as planted, and their check outcome
  // ---------------------------------------------------------------------------

  logic [127:0] sh_node [FIELDS][21];
  logic [127:0] sh_leaf [FIELDS][64];
  logic [127:0] sh_bm [FIELDS][2][256];
  logic [127:0] sh_act [256];
  int           cls_node [FIELDS][21];
  int           cls_leaf [FIELDS][64];
  int           cls_bm [FIELDS][2][256];
  int           cls_act [256];
  // corrected words, as the partition passes them on
  logic [127:0] fix_node [FIELDS][21];
  logic [127:0] fix_leaf [FIELDS][64];
  logic [127:0] fix_bm [FIELDS][2][256];
  bit           wr_node [FIELDS][21];
  bit           wr_leaf [FIELDS][64];
  bit           wr_bm [FIELDS][2][256];

  // last order or bound violation a test planted per partition: memory 0 or 1 and index, or -1
  int           viol_mem [FIELDS];
  int           viol_index [FIELDS];

  function automatic int mem_k(int mem);
    return mem <= MEM_LEAF ? NODE_K : (mem <= MEM_BM_HIGH ? BM_K : ACT_K);
  endfunction

  function automatic int mem_r(int mem);
    return mem <= MEM_LEAF ? NODE_R : (mem <= MEM_BM_HIGH ? BM_R : ACT_R);
  endfunction

  function automatic logic [127:0] code_mask(int mem);
    return (128'd1 << code_bits(mem_k(mem), mem_r(mem))) - 128'd1;
  endfunction

  function automatic void shadow_clear();
    for (int p = 0; p < FIELDS; p++) begin
      viol_mem[p] = -1;
      viol_index[p] = -1;
      for (int i = 0; i < 21; i++) begin
        sh_node[p][i] = '0;
        fix_node[p][i] = '0;
        cls_node[p][i] = CLEAN;
        wr_node[p][i] = 1'b0;
      end
      for (int i = 0; i < 64; i++) begin
        sh_leaf[p][i] = '0;
        fix_leaf[p][i] = '0;
        cls_leaf[p][i] = CLEAN;
        wr_leaf[p][i] = 1'b0;
      end
      for (int h = 0; h < 2; h++)
        for (int i = 0; i < 256; i++) begin
          sh_bm[p][h][i] = '0;
          fix_bm[p][h][i] = '0;
          cls_bm[p][h][i] = CLEAN;
          wr_bm[p][h][i] = 1'b0;
        end
    end
    for (int i = 0; i < 256; i++) begin
      sh_act[i] = '0;
      cls_act[i] = CLEAN;
    end
  endfunction

  function automatic void shadow_store(int mem, int part, int index, logic [127:0] stored);
    int c;
    ecc_check_t fixed;
    fixed = ecc_check(stored, mem_k(mem), mem_r(mem));
    c = fixed.uncorrectable ? UNCORRECTABLE : (fixed.corrected ? CORRECTED : CLEAN);
    case (mem)
      MEM_NODE: begin
        sh_node[part][index] = stored;
        fix_node[part][index] = fixed.word;
        cls_node[part][index] = c;
        wr_node[part][index] = 1'b1;
      end
      MEM_LEAF: begin
        sh_leaf[part][index] = stored;
        fix_leaf[part][index] = fixed.word;
        cls_leaf[part][index] = c;
        wr_leaf[part][index] = 1'b1;
      end
      MEM_BM_LOW, MEM_BM_HIGH: begin
        sh_bm[part][mem - MEM_BM_LOW][index] = stored;
        fix_bm[part][mem - MEM_BM_LOW][index] = fixed.word;
        cls_bm[part][mem - MEM_BM_LOW][index] = c;
        wr_bm[part][mem - MEM_BM_LOW][index] = 1'b1;
      end
      default: begin
        sh_act[index] = stored;
        cls_act[index] = c;
      end
    endcase
  endfunction

  function automatic logic [127:0] shadow_word(int mem, int part, int index);
    case (mem)
      MEM_NODE: return sh_node[part][index];
      MEM_LEAF: return sh_leaf[part][index];
      MEM_BM_LOW, MEM_BM_HIGH: return sh_bm[part][mem - MEM_BM_LOW][index];
      default: return sh_act[index];
    endcase
  endfunction

  function automatic int shadow_class(int mem, int part, int index);
    case (mem)
      MEM_NODE: return cls_node[part][index];
      MEM_LEAF: return cls_leaf[part][index];
      MEM_BM_LOW, MEM_BM_HIGH: return cls_bm[part][mem - MEM_BM_LOW][index];
      default: return cls_act[index];
    endcase
  endfunction

  function automatic bit shadow_written(int mem, int part, int index);
    case (mem)
      MEM_NODE: return wr_node[part][index];
      MEM_LEAF: return wr_leaf[part][index];
      MEM_BM_LOW, MEM_BM_HIGH: return wr_bm[part][mem - MEM_BM_LOW][index];
      default: return 1'b1;
    endcase
  endfunction

  // linear position of a word in the scrubber's order
  function automatic int scrub_position(int unit, int mem, int index);
    int base;
    if (unit == 4)
      return 4 * SCRUB_PART_WORDS + index;
    base = unit * SCRUB_PART_WORDS;
    case (mem)
      MEM_NODE: return base + index;
      MEM_LEAF: return base + 21 + index;
      MEM_BM_LOW: return base + 85 + index;
      default: return base + 341 + index;
    endcase
  endfunction

  function automatic void scrub_word_at(int position, output int unit, output int mem, output int index);
    int offset;
    if (position >= 4 * SCRUB_PART_WORDS) begin
      unit = 4;
      mem = MEM_ACTION;
      index = position - 4 * SCRUB_PART_WORDS;
      return;
    end
    unit = position / SCRUB_PART_WORDS;
    offset = position % SCRUB_PART_WORDS;
    if (offset < 21) begin
      mem = MEM_NODE;
      index = offset;
    end else if (offset < 85) begin
      mem = MEM_LEAF;
      index = offset - 21;
    end else if (offset < 341) begin
      mem = MEM_BM_LOW;
      index = offset - 85;
    end else begin
      mem = MEM_BM_HIGH;
      index = offset - 341;
    end
  endfunction

  function automatic logic [31:0] event_word(int kind, int unit, int mem, int index);
    return {4'(kind), 3'(unit), 2'(mem), 8'(index), 15'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Expected result of one lookup
  // ---------------------------------------------------------------------------

  typedef struct {
    int           kind;
    int           mem;
    int           index;
    int           interval;
    logic [119:0] low;
    logic [119:0] high;
    bit           blind;
  } walk_t;

  // Entries come from the planted bitmap words along the walked paths instead of the rules,
  // for tests that program trees which the rules do not describe.
  bit    image_entries;
  // a disagreement of the model with itself, reported by the sequencer
  string model_note;

  // We walk the stored words of one partition as the partition does. Each word is corrected,
  // or passed on unchanged when uncorrectable, the key picks a child from its boundaries and
  // the node is checked against the bounds of its path. Findings rank uncorrectable, then
  // order, then corrected, and within a kind the earlier level. A walk that meets a word
  // never written, with no uncorrectable word before it, is marked blind, because gate-level
  // runs start the memories random.
  function automatic walk_t walk_tree(int p, logic [15:0] key);
    walk_t w;
    int lo;
    int hi;
    int digits [4];
    int unc_mem;
    int unc_index;
    int order_mem;
    int order_index;
    int corr_mem;
    int corr_index;
    unc_mem = -1;
    unc_index = 0;
    order_mem = -1;
    order_index = 0;
    corr_mem = -1;
    corr_index = 0;
    lo = 0;
    hi = 65535;
    w.blind = 1'b0;
    w.interval = 0;
    for (int level = 0; level < 4; level++) begin
      int mem;
      int index;
      int b [3];
      int d;
      int cls;
      logic [47:0] c;
      case (level)
        0: index = 0;
        1: index = 1 + digits[0];
        2: index = 5 + 4 * digits[0] + digits[1];
        default: index = 16 * digits[0] + 4 * digits[1] + digits[2];
      endcase
      mem = level < 3 ? MEM_NODE : MEM_LEAF;
      if (!shadow_written(mem, p, index) && unc_mem < 0)
        w.blind = 1'b1;
      c = level < 3 ? fix_node[p][index][47:0] : fix_leaf[p][index][47:0];
      for (int j = 0; j < 3; j++)
        b[j] = int'(c[16 * j +: 16]);
      cls = shadow_class(mem, p, index);
      if (cls == UNCORRECTABLE && unc_mem < 0) begin
        unc_mem = mem;
        unc_index = index;
      end
      if (cls == CORRECTED && corr_mem < 0) begin
        corr_mem = mem;
        corr_index = index;
      end
      if ((b[0] > b[1] || b[1] > b[2] || lo > b[0] || b[2] > hi) && order_mem < 0) begin
        order_mem = mem;
        order_index = index;
      end
      d = 0;
      for (int j = 0; j < 3; j++)
        if (b[j] <= int'(key))
          d++;
      if (d != 0)
        lo = b[d - 1];
      if (d != 3)
        hi = b[d];
      digits[level] = d;
      w.interval = 4 * w.interval + d;
    end
    for (int h = 0; h < 2; h++) begin
      int cls;
      if (!shadow_written(MEM_BM_LOW + h, p, w.interval) && unc_mem < 0)
        w.blind = 1'b1;
      cls = cls_bm[p][h][w.interval];
      if (cls == UNCORRECTABLE && unc_mem < 0) begin
        unc_mem = MEM_BM_LOW + h;
        unc_index = w.interval;
      end
      if (cls == CORRECTED && corr_mem < 0) begin
        corr_mem = MEM_BM_LOW + h;
        corr_index = w.interval;
      end
      if (h == 0)
        w.low = fix_bm[p][h][w.interval][119:0];
      else
        w.high = fix_bm[p][h][w.interval][119:0];
    end
    w.kind = 0;
    w.mem = 0;
    w.index = 0;
    if (unc_mem >= 0) begin
      w.kind = 2;
      w.mem = unc_mem;
      w.index = unc_index;
    end else if (order_mem >= 0) begin
      w.kind = 3;
      w.mem = order_mem;
      w.index = order_index;
    end else if (corr_mem >= 0) begin
      w.kind = 1;
      w.mem = corr_mem;
      w.index = corr_index;
    end
    return w;
  endfunction

  function automatic expect_t expect_lookup(logic [63:0] key, bit use_ovr);
    expect_t x;
    bit fallback;
    int entry;
    int image_entry;
    logic [239:0] hits;
    x = '0;
    fallback = 1'b0;
    hits = '1;
    for (int p = 0; p < FIELDS; p++) begin
      walk_t w;
      w = walk_tree(p, key[16 * p +: 16]);
      if (w.blind)
        model_note = $sformatf("key %h reaches a word of partition %0d never written", key, p);
      if (w.kind == 2 || w.kind == 3)
        fallback = 1'b1;
      if (w.kind != 0) begin
        x.ev_on[p + 1] = 1'b1;
        x.ev_word[p + 1] = event_word(w.kind, p, w.mem, w.index);
      end
      hits &= {w.high, w.low};
    end
    image_entry = 254;
    for (int r = RULES - 1; r >= 0; r--)
      if (hits[r])
        image_entry = r;
    if (fallback) begin
      entry = 255;
    end else if (image_entries) begin
      entry = image_entry;
    end else begin
      entry = first_rule(key, use_ovr);
      if (!use_ovr && ovr_kind == OVR_NONE && entry != image_entry)
        model_note = $sformatf("key %h: the rules give entry %0d, the planted words %0d", key, entry, image_entry);
    end
    if (cls_act[entry] != CLEAN) begin
      x.ev_on[0] = 1'b1;
      x.ev_word[0] = event_word(cls_act[entry] == UNCORRECTABLE ? 2 : 1, 4, 0, entry);
    end
    if (cls_act[entry] == UNCORRECTABLE) begin
      entry = 255;
      fallback = 1'b1;
    end
    x.rule = 8'(entry);
    x.fallback = fallback;
    x.action = fallback ? action_of(255, use_ovr) : action_of(entry, use_ovr);
    return x;
  endfunction

  // ---------------------------------------------------------------------------
  // Tree geometry
  // ---------------------------------------------------------------------------

  // intervals below a node word or a leaf
  function automatic void node_span(int mem, int index, output int first, output int count);
    if (mem == MEM_LEAF) begin
      first = 4 * index;
      count = 4;
    end else if (index == 0) begin
      first = 0;
      count = 256;
    end else if (index < 5) begin
      first = 64 * (index - 1);
      count = 64;
    end else begin
      first = 16 * (index - 5);
      count = 16;
    end
  endfunction

  // the bounds that the path gives a node, from its ancestors' programmed boundaries
  function automatic void node_bounds(int f, int mem, int index, output int lo, output int hi);
    int digits [3];
    int depth;
    int word;
    logic [47:0] pd;
    lo = 0;
    hi = 65535;
    if (mem == MEM_LEAF) begin
      digits[0] = index / 16;
      digits[1] = (index / 4) % 4;
      digits[2] = index % 4;
      depth = 3;
    end else if (index == 0) begin
      depth = 0;
    end else if (index < 5) begin
      digits[0] = index - 1;
      depth = 1;
    end else begin
      digits[0] = (index - 5) / 4;
      digits[1] = (index - 5) % 4;
      depth = 2;
    end
    word = 0;
    for (int l = 0; l < depth; l++) begin
      int d;
      d = digits[l];
      pd = node_data(f, word);
      if (d != 0)
        lo = int'(pd[16 * (d - 1) +: 16]);
      if (d != 3)
        hi = int'(pd[16 * d +: 16]);
      word = l == 0 ? 1 + digits[0] : 5 + 4 * digits[0] + digits[1];
    end
  endfunction

  // a random interval of the span that holds keys, or -1
  function automatic int nonempty_in_span(int f, int first, int count);
    int list[$];
    for (int i = first; i < first + count; i++)
      if (!interval_empty(f, i))
        list.push_back(i);
    if (list.size() == 0)
      return -1;
    return list[rand_range(0, list.size() - 1)];
  endfunction

  // a key whose path in partition p passes the given word, with bit 64 set when none can
  function automatic logic [64:0] key_through(int p, int mem, int index);
    logic [63:0] key;
    int first;
    int count;
    int i;
    if (mem == MEM_BM_LOW || mem == MEM_BM_HIGH) begin
      first = index;
      count = 1;
    end else begin
      node_span(mem, index, first, count);
    end
    i = nonempty_in_span(p, first, count);
    if (i < 0)
      return {1'b1, 64'd0};
    key = random_key();
    key[16 * p +: 16] = key_in_interval(p, i);
    return {1'b0, key};
  endfunction

  // Moves one end of rule r's range in field f across one interval that holds keys, so
  // that exactly one bitmap word changes. Returns the changed interval, or -1.
  function automatic int pick_range_change(int f, output int r, output logic [15:0] new_lo,
                                           output logic [15:0] new_hi);
    for (int tries = 0; tries < 200; tries++) begin
      int lo_i;
      int hi_i;
      int j;
      int way;
      r = rand_range(0, RULES - 1);
      if (!rule_en[r])
        continue;
      new_lo = rule_lo[r][f];
      new_hi = rule_hi[r][f];
      if (new_lo > new_hi)
        continue;
      lo_i = interval_of(f, new_lo);
      hi_i = interval_of(f, new_hi);
      if (interval_first(f, lo_i) != int'(new_lo) || interval_last(f, hi_i) != int'(new_hi))
        continue;
      way = rand_range(0, 3);
      if (way == 0) begin
        j = hi_i + 1;
        while (j <= BOUNDS && interval_empty(f, j))
          j++;
        if (j > BOUNDS)
          continue;
        new_hi = 16'(interval_last(f, j));
        return j;
      end else if (way == 1) begin
        j = lo_i - 1;
        while (j >= 0 && interval_empty(f, j))
          j--;
        if (j < 0)
          continue;
        new_lo = 16'(interval_first(f, j));
        return j;
      end else if (way == 2) begin
        if (hi_i == lo_i)
          continue;
        new_hi = 16'(interval_first(f, hi_i) - 1);
        return hi_i;
      end else begin
        if (hi_i == lo_i)
          continue;
        j = lo_i + 1;
        while (interval_empty(f, j))
          j++;
        new_lo = 16'(interval_first(f, j));
        return lo_i;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Rule set generators
  // ---------------------------------------------------------------------------

  function automatic int rand_range(int lo, int hi);
    return lo + int'($urandom % 32'(hi - lo + 1));
  endfunction

  function automatic void random_field_range(output logic [15:0] lo, output logic [15:0] hi);
    int style;
    int a;
    int w;
    style = rand_range(0, 99);
    if (style < 20) begin
      lo = 16'd0;
      hi = 16'hffff;
    end else if (style < 35) begin
      a = rand_range(0, 65535);
      lo = 16'(a);
      hi = 16'(a);
    end else if (style < 55) begin
      a = rand_range(0, 65535);
      w = rand_range(1, 2000);
      lo = 16'(a);
      hi = 16'(a + w > 65535 ? 65535 : a + w);
    end else if (style < 75) begin
      w = 1 << rand_range(4, 14);
      a = rand_range(0, 65535) & ~(w - 1);
      lo = 16'(a);
      hi = 16'(a + w - 1);
    end else if (style < 90) begin
      a = rand_range(0, 65535);
      lo = 16'(a);
      hi = 16'hffff;
    end else begin
      a = rand_range(0, 65535);
      lo = 16'd0;
      hi = 16'(a);
    end
  endfunction

  // Up to count rules at random places among RULES, trimmed so that no field passes 255
  // boundaries.
  function automatic void random_rules(int count);
    int placed;
    int r;
    rules_clear();
    placed = 0;
    for (int tries = 0; tries < 4 * RULES && placed < count; tries++) begin
      r = rand_range(0, RULES - 1);
      if (rule_en[r])
        continue;
      rule_en[r] = 1'b1;
      for (int f = 0; f < FIELDS; f++)
        random_field_range(rule_lo[r][f], rule_hi[r][f]);
      for (int f = 0; f < FIELDS; f++) begin
        if (field_bound_count(f) > BOUNDS) begin
          rule_en[r] = 1'b0;
          break;
        end
      end
      if (rule_en[r])
        placed++;
    end
    for (int e = 0; e < 256; e++)
      act_data[e] = 27'($urandom);
  endfunction

  // Rules whose four fields each have the given number of distinct boundaries, spread over
  // the key space with runs of neighbours and values around the powers of two. The first
  // rules take the boundaries in random pairs, the others reuse them.
  function automatic void rich_rules(int distinct, int extra);
    int places[$];
    int lists [FIELDS][$];
    rules_clear();
    for (int f = 0; f < FIELDS; f++) begin
      bit used [int];
      while (used.size() < distinct) begin
        int style;
        int v;
        style = rand_range(0, 9);
        if (style < 5) begin
          used[rand_range(1, 65535)] = 1'b1;
        end else if (style < 8) begin
          v = rand_range(1, 65530);
          for (int n = rand_range(2, 5); n > 0 && used.size() < distinct; n--)
            used[v + n] = 1'b1;
        end else begin
          v = (1 << rand_range(1, 15)) * rand_range(1, 3) + rand_range(-2, 2);
          if (v >= 1 && v <= 65535)
            used[v] = 1'b1;
        end
      end
      foreach (used[v])
        lists[f].push_back(v);
      lists[f].shuffle();
    end
    for (int r = 0; r < RULES; r++)
      places.push_back(r);
    places.shuffle();
    for (int j = 0; j < (distinct + 1) / 2 + extra && j < RULES; j++) begin
      int r;
      r = places[j];
      rule_en[r] = 1'b1;
      for (int f = 0; f < FIELDS; f++) begin
        int a;
        int b;
        if (2 * j < distinct) begin
          a = lists[f][2 * j];
          b = 2 * j + 1 < distinct ? lists[f][2 * j + 1] : 65536;
        end else begin
          do begin
            a = rand_range(0, 5) == 0 ? 0 : lists[f][rand_range(0, distinct - 1)];
            b = rand_range(0, 5) == 0 ? 65536 : lists[f][rand_range(0, distinct - 1)];
          end while (a == b);
        end
        rule_lo[r][f] = 16'(a < b ? a : b);
        rule_hi[r][f] = 16'((a < b ? b : a) - 1);
      end
    end
    for (int e = 0; e < 256; e++)
      act_data[e] = 27'($urandom);
  endfunction

  // One key per field: inside a random rule, at or next to a boundary, or at either end.
  function automatic logic [63:0] random_key();
    logic [63:0] key;
    int r;
    int style;
    int list[$];
    r = -1;
    for (int tries = 0; tries < 20; tries++) begin
      r = rand_range(0, RULES - 1);
      if (rule_en[r])
        break;
    end
    if (!rule_en[r])
      r = -1;
    for (int f = 0; f < FIELDS; f++) begin
      style = rand_range(0, 99);
      if (style < 70 && r >= 0) begin
        key[16 * f +: 16] = 16'(rand_range(int'(rule_lo[r][f]), int'(rule_hi[r][f])));
      end else if (style < 85) begin
        int b;
        b = int'(bnd[f][rand_range(0, BOUNDS - 1)]) + rand_range(-1, 1);
        key[16 * f +: 16] = 16'(b < 0 ? 0 : (b > 65535 ? 65535 : b));
      end else if (style < 90) begin
        key[16 * f +: 16] = 16'h0000;
      end else if (style < 95) begin
        key[16 * f +: 16] = 16'hffff;
      end else begin
        key[16 * f +: 16] = 16'($urandom);
      end
    end
    return key;
  endfunction

  // a key of field f inside interval i, which must not be empty
  function automatic logic [15:0] key_in_interval(int f, int i);
    return 16'(rand_range(interval_first(f, i), interval_last(f, i)));
  endfunction

endpackage
