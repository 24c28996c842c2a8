// Search partition bench: codewords, tree layout and a slot-by-slot model of the partition
package rme_part_bench_pkg;

  localparam int RULES = rme_pkg::RULES;
  localparam int NODE_DATA = 48;
  localparam int NODE_CHECKS = 6;
  localparam int NODE_BITS = NODE_DATA + NODE_CHECKS + 1;
  localparam int BITMAP_DATA = 120;
  localparam int BITMAP_CHECKS = 7;
  localparam int BITMAP_BITS = BITMAP_DATA + BITMAP_CHECKS + 1;
  localparam int BOUNDS = 255;
  localparam int LATENCY = 10;

  localparam logic [1:0] NODE = 2'd0;
  localparam logic [1:0] LEAF = 2'd1;
  localparam logic [1:0] LOW = 2'd2;
  localparam logic [1:0] HIGH = 2'd3;

  typedef logic [127:0] word_t;
  typedef logic [15:0] bound_t;

  typedef struct packed {
    word_t word;
    logic  corrected;
    logic  uncorrectable;
  } decoded_t;

  typedef enum {EMPTY, FOREIGN, LOOKUP, READ, WRITE} kind_t;

  typedef struct {
    kind_t       kind;
    logic        reset;
    logic [15:0] key;
    logic [1:0]  mem;
    logic [7:0]  index;
    logic        beat;
    logic [63:0] data;
  } slot_t;

  typedef struct {
    logic             during_reset;
    logic [RULES-1:0] bitmap;
    logic             corrected;
    logic             uncorrectable;
    logic             order;
    logic             beat_error;
    logic             located;
    logic [1:0]       mem;
    logic [7:0]       index;
    string            what;
  } expect_t;

  // Class methods keep Verilator from inlining the model at every slot
  class codeword;

    static function logic is_check_position(int position);
      return (position & (position - 1)) == 0;
    endfunction

    static function logic [7:0] data_checks(word_t code, int data_bits, int checks);
      logic [7:0] sum = '0;
      int data_bit = 0;
      for (int position = 1; position <= data_bits + checks; position++)
        if (!is_check_position(position)) begin
          if (code[data_bit])
            sum ^= 8'(position);
          data_bit++;
        end
      return sum;
    endfunction

    static function int stored_bit(int position, int data_bits);
      int data_bit = 0;
      if (is_check_position(position))
        return data_bits + $clog2(position);
      for (int p = 1; p < position; p++)
        if (!is_check_position(p))
          data_bit++;
      return data_bit;
    endfunction

    static function word_t encode(word_t data, int data_bits, int checks);
      word_t code = '0;
      logic [7:0] sum;
      for (int i = 0; i < data_bits; i++)
        code[i] = data[i];
      sum = data_checks(code, data_bits, checks);
      for (int j = 0; j < checks; j++)
        code[data_bits + j] = sum[j];
      code[data_bits + checks] = ^code;
      return code;
    endfunction

    static function decoded_t decode(word_t code, int data_bits, int checks);
      decoded_t result;
      logic [7:0] syndrome = data_checks(code, data_bits, checks);
      logic mismatch = 1'b0;
      int size = data_bits + checks;
      for (int j = 0; j < checks; j++)
        syndrome[j] ^= code[data_bits + j];
      for (int i = 0; i <= size; i++)
        mismatch ^= code[i];
      result.word = code;
      result.corrected = 1'b0;
      result.uncorrectable = 1'b0;
      if (mismatch && syndrome == 0) begin
        result.word[size] = !code[size];
        result.corrected = 1'b1;
      end else if (mismatch && int'(syndrome) <= size) begin
        int flipped = stored_bit(int'(syndrome), data_bits);
        result.word[flipped] = !code[flipped];
        result.corrected = 1'b1;
      end else if (syndrome != 0) begin
        result.uncorrectable = 1'b1;
      end
      return result;
    endfunction

    static function word_t node(bound_t b0, bound_t b1, bound_t b2);
      return encode(word_t'({b2, b1, b0}), NODE_DATA, NODE_CHECKS);
    endfunction

    static function word_t bitmap(logic [119:0] rules);
      return encode(word_t'(rules), BITMAP_DATA, BITMAP_CHECKS);
    endfunction

    static function decoded_t check(logic [1:0] mem, word_t code);
      if (mem < LOW)
        return decode(code, NODE_DATA, NODE_CHECKS);
      return decode(code, BITMAP_DATA, BITMAP_CHECKS);
    endfunction

  endclass

  // In-order tree layout: boundary j of a flop node or a leaf, and the words on an interval's path
  function automatic int node_bound(int index, int j);
    if (index == 0)
      return 64 * j + 63;
    if (index <= 4)
      return 64 * (index - 1) + 16 * j + 15;
    return 16 * (index - 5) + 4 * j + 3;
  endfunction

  function automatic int leaf_bound(int index, int j);
    return 4 * index + j;
  endfunction

  function automatic logic [1:0] path_mem(int level);
    return level < 3 ? NODE : level == 3 ? LEAF : level == 4 ? LOW : HIGH;
  endfunction

  function automatic int path_word(int interval, int level);
    case (level)
      0: return 0;
      1: return 1 + interval / 64;
      2: return 5 + interval / 16;
      3: return interval / 4;
      default: return interval;
    endcase
  endfunction

  // The partition's stored words and kept beat 0, and what each slot shows
  class part_model;

    word_t node_mem [21];
    word_t leaf_mem [64];
    word_t bitmap_mem [2][256];
    logic kept_valid = 1'b0;
    logic [1:0] kept_mem;
    logic [7:0] kept_index;
    logic [63:0] kept_data;
    int findings = 0;
    int beat_errors = 0;

    function word_t stored(logic [1:0] mem, int index);
      case (mem)
        NODE: return node_mem[index];
        LEAF: return leaf_mem[index];
        default: return bitmap_mem[mem - 2][index];
      endcase
    endfunction

    static function expect_t quiet(string what);
      expect_t result;
      result.during_reset = 1'b0;
      result.bitmap = '1;
      result.corrected = 1'b0;
      result.uncorrectable = 1'b0;
      result.order = 1'b0;
      result.beat_error = 1'b0;
      result.located = 1'b0;
      result.mem = '0;
      result.index = '0;
      result.what = what;
      return result;
    endfunction

    // Walk the tree as stored, then report one finding by kind and level
    function expect_t lookup(bound_t key);
      expect_t result = quiet($sformatf("lookup of key %h", key));
      logic [5:0] uncorrectable_at = '0;
      logic [5:0] order_at = '0;
      logic [5:0] corrected_at = '0;
      bound_t lo = 16'h0000;
      bound_t hi = 16'hffff;
      int interval = 0;
      int first = -1;
      decoded_t word;
      bound_t b [3];
      int d;

      // The child digits found so far, shifted up, name the word of each level
      for (int level = 0; level < 6; level++) begin
        int at = path_word(level < 4 ? interval << 2 * (4 - level) : interval, level);
        word = codeword::check(path_mem(level), stored(path_mem(level), at));
        uncorrectable_at[level] = word.uncorrectable;
        corrected_at[level] = word.corrected;
        if (level < 4) begin
          d = 0;
          for (int j = 0; j < 3; j++) begin
            b[j] = word.word[16 * j +: 16];
            if (b[j] <= key)
              d++;
          end
          order_at[level] = !(lo <= b[0] && b[0] <= b[1] && b[1] <= b[2] && b[2] <= hi);
          if (d > 0)
            lo = b[d - 1];
          if (d < 3)
            hi = b[d];
          interval = 4 * interval + d;
        end else if (level == 4) begin
          result.bitmap[119:0] = word.word[119:0];
        end else begin
          result.bitmap[RULES-1:120] = word.word[RULES-121:0];
        end
      end

      result.uncorrectable = |uncorrectable_at;
      result.order = |order_at;
      result.corrected = |corrected_at;
      for (int level = 5; level >= 0; level--)
        if (uncorrectable_at[level])
          first = level;
      if (first < 0)
        for (int level = 3; level >= 0; level--)
          if (order_at[level])
            first = level;
      if (first < 0)
        for (int level = 5; level >= 0; level--)
          if (corrected_at[level])
            first = level;
      if (first >= 0) begin
        result.located = 1'b1;
        result.mem = path_mem(first);
        result.index = 8'(path_word(interval, first));
        findings++;
      end
      result.what = $sformatf("%s, interval %0d", result.what, interval);
      return result;
    endfunction

    function expect_t read(logic [1:0] mem, int index);
      expect_t result = quiet($sformatf("read of memory %0d word %0d", mem, index));
      decoded_t word = codeword::check(mem, stored(mem, index));
      result.bitmap[127:0] = mem < LOW ? word_t'(word.word[NODE_BITS-1:0]) : word.word;
      result.corrected = word.corrected;
      result.uncorrectable = word.uncorrectable;
      result.located = word.corrected || word.uncorrectable;
      result.mem = mem;
      result.index = 8'(index);
      if (result.located)
        findings++;
      return result;
    endfunction

    function expect_t write(slot_t slot);
      expect_t result = quiet($sformatf("write of memory %0d word %0d beat %0d", slot.mem, slot.index, slot.beat));
      if (slot.mem == NODE)
        node_mem[slot.index] = word_t'(slot.data[NODE_BITS-1:0]);
      else if (slot.mem == LEAF)
        leaf_mem[slot.index] = word_t'(slot.data[NODE_BITS-1:0]);
      else if (slot.beat && kept_valid && kept_mem == slot.mem && kept_index == slot.index)
        bitmap_mem[slot.mem - 2][slot.index] = {slot.data, kept_data};
      else if (slot.beat) begin
        result.beat_error = 1'b1;
        result.located = 1'b1;
        result.mem = slot.mem;
        result.index = slot.index;
        beat_errors++;
      end
      return result;
    endfunction

    // One slot in order; a beat 0 is kept only for the next access to the partition
    function expect_t apply(slot_t slot);
      expect_t result;
      case (slot.kind)
        LOOKUP: result = lookup(slot.key);
        READ: result = read(slot.mem, slot.index);
        WRITE: result = write(slot);
        EMPTY: result = quiet("empty slot");
        default: result = quiet("slot for another partition");
      endcase
      if (slot.kind inside {READ, WRITE}) begin
        kept_valid = slot.kind == WRITE && slot.mem >= LOW && !slot.beat;
        kept_mem = slot.mem;
        kept_index = slot.index;
        kept_data = slot.data;
      end
      return result;
    endfunction

    function void core_reset();
      kept_valid = 1'b0;
    endfunction

  endclass

endpackage
