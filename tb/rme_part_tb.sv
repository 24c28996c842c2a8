// Search partition bench, checked slot by slot against a model of the interface
module rme_part_tb;

  import rme_part_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic             clk;
  logic             rst_n;
  logic             key_valid;
  logic [15:0]      key_field;
  logic             acc_valid;
  logic             acc_write;
  logic [1:0]       acc_mem;
  logic [7:0]       acc_index;
  logic             acc_beat;
  logic [63:0]      acc_data;
  logic [RULES-1:0] bitmap;
  logic             status_corrected;
  logic             status_uncorrectable;
  logic             status_order;
  logic             status_beat_error;
  logic [1:0]       status_mem;
  logic [7:0]       status_index;
  logic             scan_en;
  logic [2:0]       scan_in;
  logic             test_mode;
  logic [2:0]       scan_out;

  rme_part dut (.*);

  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign test_mode = 1'b0;

  // Clock, edge count and watchdog
  real period_ns = 0.833333;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  initial begin
    #(period_ns * 60000.0);
    $display("BENCH FAIL: watchdog after %0d cycles", edge_count);
    $finish;
  end

  part_model model = new;
  bound_t bounds [BOUNDS];
  longint last_store_edge = -100;
  expect_t expected [longint];
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Driver: inputs change at the falling edge, idle inputs carry noise
  task automatic drive(slot_t slot);
    logic access = slot.kind inside {READ, WRITE};
    logic noise = slot.kind != EMPTY;
    @(negedge clk);
    rst_n = !slot.reset;
    key_valid = slot.kind == LOOKUP;
    key_field = slot.kind == LOOKUP ? slot.key : noise ? 16'($urandom) : '0;
    acc_valid = access;
    acc_write = access ? slot.kind == WRITE : noise & 1'($urandom);
    acc_mem = access ? slot.mem : noise ? 2'($urandom) : '0;
    acc_index = access ? slot.index : noise ? 8'($urandom) : '0;
    acc_beat = access ? slot.beat : noise & 1'($urandom);
    acc_data = access ? slot.data : noise ? {$urandom, $urandom} : '0;

    if (slot.reset) begin
      if (edge_count + 1 - last_store_edge <= LATENCY + 1)
        fail("bench error: a core reset while a write is in flight");
      for (longint e = edge_count + 1; e <= edge_count + 1 + LATENCY; e++) begin
        expected[e] = part_model::quiet("slot dropped by a core reset");
        expected[e].during_reset = e == edge_count + 1;
      end
      model.core_reset();
    end else begin
      expected[edge_count + 1 + LATENCY] = model.apply(slot);
      if (slot.kind == WRITE && (slot.mem < LOW || slot.beat))
        last_store_edge = edge_count + 1;
    end
  endtask

  // Checker: a slot registered at edge k shows after edge k + 10. An edge with the reset low
  // clears every status, and we leave bitmap unjudged there.
  function automatic void check_outputs();
    expect_t want;
    string found = "";
    if (scan_out !== '0)
      fail($sformatf("edge %0d: scan_out %b is not low", edge_count, scan_out));
    if (!expected.exists(edge_count))
      return;
    want = expected[edge_count];
    expected.delete(edge_count);
    if (bitmap !== want.bitmap && !want.during_reset)
      found = {found, $sformatf(" bitmap %h, expected %h;", bitmap, want.bitmap)};
    if (status_corrected !== want.corrected)
      found = {found, $sformatf(" status_corrected %b;", status_corrected)};
    if (status_uncorrectable !== want.uncorrectable)
      found = {found, $sformatf(" status_uncorrectable %b;", status_uncorrectable)};
    if (status_order !== want.order)
      found = {found, $sformatf(" status_order %b;", status_order)};
    if (status_beat_error !== want.beat_error)
      found = {found, $sformatf(" status_beat_error %b;", status_beat_error)};
    if (want.located && (status_mem !== want.mem || status_index !== want.index))
      found = {found, $sformatf(" location %0d/%0d, expected %0d/%0d;", status_mem, status_index, want.mem,
                                want.index)};
    if (found != "")
      fail($sformatf("edge %0d, %s:%s", edge_count, want.what, found));
    checks++;
  endfunction

  always @(negedge clk)
    check_outputs();

  // Slots
  function automatic slot_t make_slot(kind_t kind, logic [1:0] mem = '0, int index = 0, logic beat = 1'b0,
                                      logic [63:0] data = '0, bound_t key = '0);
    slot_t slot;
    slot.kind = kind;
    slot.reset = 1'b0;
    slot.mem = mem;
    slot.index = 8'(index);
    slot.beat = beat;
    slot.data = data;
    slot.key = key;
    return slot;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [119:0] random_rules();
    return 120'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic int random_index(logic [1:0] mem);
    return $urandom_range(mem == NODE ? 20 : mem == LEAF ? 63 : 255);
  endfunction

  function automatic word_t fresh_code(logic [1:0] mem);
    if (mem < LOW)
      return codeword::node(bound_t'($urandom), bound_t'($urandom), bound_t'($urandom));
    return codeword::bitmap(random_rules());
  endfunction

  task automatic lookup(bound_t key);
    drive(make_slot(LOOKUP, .key(key)));
  endtask

  task automatic read(logic [1:0] mem, int index);
    drive(make_slot(READ, mem, index, 1'b0, random64()));
  endtask

  task automatic write(logic [1:0] mem, int index, logic beat, logic [63:0] data);
    drive(make_slot(WRITE, mem, index, beat, data));
  endtask

  task automatic idle(int count);
    repeat (count)
      drive(make_slot($urandom_range(1) ? EMPTY : FOREIGN));
  endtask

  task automatic core_reset(int cycles, slot_t pins);
    pins.reset = 1'b1;
    repeat (cycles)
      drive(pins);
  endtask

  // Node and leaf writes carry noise in bits 63:55, which no read returns
  task automatic store(logic [1:0] mem, int index, word_t code);
    if (mem < LOW) begin
      write(mem, index, 1'b0, {9'($urandom), code[NODE_BITS-1:0]});
    end else begin
      write(mem, index, 1'b0, code[63:0]);
      write(mem, index, 1'b1, code[127:64]);
    end
  endtask

  // Tree and bitmap images
  function automatic void make_bounds(int shape);
    bound_t list [$];
    int count = shape == 1 ? $urandom_range(40, 1) : shape == 2 ? 0 : BOUNDS;
    for (int i = 0; i < count; i++)
      list.push_back(shape == 3 ? bound_t'($urandom_range(12) * 5461) : bound_t'($urandom));
    list.sort();
    for (int i = 0; i < BOUNDS; i++)
      bounds[i] = i < count ? list[i] : count > 0 ? list[count - 1] : '0;
  endfunction

  function automatic word_t tree_code(logic [1:0] mem, int index);
    if (mem == NODE)
      return codeword::node(bounds[node_bound(index, 0)], bounds[node_bound(index, 1)], bounds[node_bound(index, 2)]);
    return codeword::node(bounds[leaf_bound(index, 0)], bounds[leaf_bound(index, 1)], bounds[leaf_bound(index, 2)]);
  endfunction

  function automatic bound_t pick_key();
    int i = $urandom_range(BOUNDS - 1);
    case ($urandom_range(5))
      0: return bounds[i];
      1: return bounds[i] - 1;
      2: return bounds[i] + 1;
      3: return $urandom_range(1) ? 16'h0000 : 16'hffff;
      default: return bound_t'($urandom);
    endcase
  endfunction

  // A key of the interval under the loaded tree, or any key when the interval is empty
  function automatic bound_t key_in(int interval);
    int low = interval == 0 ? 0 : bounds[interval - 1];
    int high = interval == BOUNDS ? 65535 : int'(bounds[interval]) - 1;
    if (high < low)
      return pick_key();
    return bound_t'($urandom_range(high, low));
  endfunction

  task automatic traffic(int count, bit reads = 1'b1);
    repeat (count) begin
      int pick = $urandom_range(99);
      if (pick < 80)
        lookup(pick_key());
      else if (pick < 90 || !reads)
        idle(1);
      else if (pick < 95)
        read(NODE, $urandom_range(20));
      else
        read(2'($urandom_range(3, 1)), $urandom_range(63));
    end
  endtask

  task automatic load_tree(int gap);
    for (int i = 0; i < 21; i++) begin
      store(NODE, i, tree_code(NODE, i));
      traffic(gap);
    end
    for (int i = 0; i < 64; i++) begin
      store(LEAF, i, tree_code(LEAF, i));
      traffic(gap);
    end
  endtask

  task automatic load_bitmaps(int count, int gap);
    for (int i = 0; i < count; i++) begin
      int index = count == 256 ? i : $urandom_range(255);
      store(LOW, index, codeword::bitmap(random_rules()));
      store(HIGH, index, codeword::bitmap(random_rules()));
      traffic(gap);
    end
  endtask

  task automatic setup();
    make_bounds(0);
    load_tree(0);
    load_bitmaps(256, 0);
  endtask

  // Damaged words, written as codewords and undone in reverse order
  typedef struct {
    logic [1:0] mem;
    int         index;
    word_t      code;
  } saved_t;

  saved_t saved [$];

  function automatic word_t flips(logic [1:0] mem, int damage);
    int data_bits = mem < LOW ? NODE_DATA : BITMAP_DATA;
    int size = mem < LOW ? NODE_BITS : BITMAP_BITS;
    word_t mask;
    int count = damage < 3 ? 1 : damage == 3 ? 2 : 3;
    do begin
      mask = '0;
      while ($countones(mask) < count)
        case (damage)
          0: mask[$urandom_range(data_bits - 1)] = 1'b1;
          1: mask[$urandom_range(size - 2, data_bits)] = 1'b1;
          2: mask[size - 1] = 1'b1;
          default: mask[$urandom_range(size - 1)] = 1'b1;
        endcase
    end while (damage == 4 && mem < LOW && !codeword::decode(mask, NODE_DATA, NODE_CHECKS).uncorrectable);
    return mask;
  endfunction

  task automatic damage(logic [1:0] mem, int index, word_t mask);
    saved.push_back('{mem, index, model.stored(mem, index)});
    store(mem, index, model.stored(mem, index) ^ mask);
  endtask

  task automatic restore();
    while (saved.size() > 0) begin
      saved_t last = saved.pop_back();
      store(last.mem, last.index, last.code);
    end
  endtask

  // Rewrite a node so that it breaks one rule: b0 > b1, b1 > b2, b0 < lo, b2 > hi, or meets every bound exactly
  task automatic break_node(int level, int interval, int rule, output bit done);
    int span = level == 0 ? 256 : level == 1 ? 64 : level == 2 ? 16 : 4;
    int first = interval / span * span;
    int lo = first == 0 ? 0 : bounds[first - 1];
    int hi = first + span - 1 == BOUNDS ? 65535 : bounds[first + span - 1];
    logic [1:0] mem = path_mem(level);
    int index = path_word(interval, level);
    word_t code = codeword::decode(model.stored(mem, index), NODE_DATA, NODE_CHECKS).word;
    int b [3];
    for (int j = 0; j < 3; j++)
      b[j] = code[16 * j +: 16];
    done = 1'b1;
    case (rule)
      0: if (b[1] < 65535) b[0] = b[1] + 1; else done = 1'b0;
      1: if (b[1] > 0) b[2] = b[1] - 1; else done = 1'b0;
      2: if (lo > 0) b[0] = lo - 1; else done = 1'b0;
      3: if (hi < 65535) b[2] = hi + 1; else done = 1'b0;
      default: begin
        b[0] = lo;
        b[1] = lo;
        b[2] = hi;
      end
    endcase
    if (done) begin
      saved.push_back('{mem, index, model.stored(mem, index)});
      store(mem, index, codeword::node(b[0], b[1], b[2]));
    end
  endtask

  task automatic probe(int interval);
    for (int i = 0; i < 3; i++)
      lookup(key_in(interval));
    lookup(key_in(interval ^ (1 << $urandom_range(7))));
    lookup(pick_key());
  endtask

  // Tests
  task automatic test_lookup();
    load_bitmaps(256, 0);
    for (int tree = 0; tree < 6; tree++) begin
      make_bounds(tree % 4);
      load_tree(tree == 0 ? 0 : 2);
      traffic(2000);
      load_bitmaps(24, 3);
    end
  endtask

  task automatic test_beats();
    setup();
    for (int round = 0; round < 4; round++) begin
      logic [1:0] mem = round % 2 ? HIGH : LOW;
      int index = $urandom_range(255);
      int other = $urandom_range(255);
      slot_t between [5];
      between[0] = make_slot(EMPTY);
      between[1] = make_slot(FOREIGN);
      between[2] = make_slot(LOOKUP, .key(key_in(index)));
      between[3] = make_slot(READ, mem, index, 1'b0, random64());
      between[4] = make_slot(WRITE, NODE, 5, 1'b0, {9'd0, model.node_mem[5][NODE_BITS-1:0]});

      // beat 1 alone, and with a slot between the beats: only an access drops beat 0
      write(mem, index, 1'b1, random64());
      probe(index);
      read(HIGH - mem + LOW, other);
      idle(2);
      write(mem, index, 1'b1, random64());
      probe(index);
      foreach (between[i]) begin
        write(mem, index, 1'b0, random64());
        drive(between[i]);
        write(mem, index, 1'b1, random64());
        read(mem, index);
      end
      write(LEAF, index % 64, 1'b0, {9'd0, model.leaf_mem[index % 64][NODE_BITS-1:0]});
      write(mem, index % 64, 1'b1, random64());
      read(mem, index % 64);

      // beat 1 with another memory or index
      for (int b = 0; b < 8; b++) begin
        write(mem, index, 1'b0, random64());
        write(mem, index ^ (1 << b), 1'b1, random64());
        read(mem, index);
        read(mem, index ^ (1 << b));
      end
      write(mem, index, 1'b0, random64());
      write(mem ^ 2'b01, index, 1'b1, random64());
      read(LOW, index);
      read(HIGH, index);

      // beat 0 twice: the later one is kept
      write(mem, index, 1'b0, random64());
      write(mem, index, 1'b0, random64());
      write(mem, index, 1'b1, random64());
      probe(index);
      write(mem, other, 1'b0, random64());
      write(mem, index, 1'b0, random64());
      write(mem, index, 1'b1, random64());
      write(mem, index, 1'b0, random64());
      write(mem, other, 1'b0, random64());
      write(mem, index, 1'b1, random64());
      read(mem, index);
      read(mem, other);

      // a second beat 1 after a complete pair
      store(mem, index, codeword::bitmap(random_rules()));
      write(mem, index, 1'b1, random64());
      probe(index);

      // a core reset between the beats, with beat 0 again on the pins during it
      idle(LATENCY + 1);
      write(mem, index, 1'b0, random64());
      core_reset(1 + round % 2, make_slot(WRITE, mem, index, 1'b0, random64()));
      write(mem, index, 1'b1, random64());
      probe(index);
      store(mem, index, codeword::bitmap(random_rules()));
      probe(index);
    end

    // random beats on two words
    repeat (2000) begin
      logic [1:0] mem = 2'($urandom_range(3, 2));
      int index = $urandom_range(1) ? 17 : 145;
      int pick = $urandom_range(9);
      if (pick < 6)
        write(mem, index, pick < 3, random64());
      else if (pick == 6)
        lookup(key_in(index));
      else if (pick == 7)
        read(mem, index);
      else
        idle(1);
    end
  endtask

  task automatic test_errors();
    setup();

    // every bit of each word on the path, one at a time
    for (int level = 0; level < 6; level++)
      for (int position = 0; position < (level < 4 ? NODE_BITS : BITMAP_BITS); position++) begin
        int interval = $urandom_range(255);
        int index = path_word(interval, level);
        damage(path_mem(level), index, word_t'(1) << position);
        lookup(key_in(interval));
        read(path_mem(level), index);
        for (int j = 0; j < 3 && level < 4; j++) begin
          bound_t boundary = bounds[level < 3 ? node_bound(index, j) : leaf_bound(index, j)];
          lookup(boundary);
          lookup(boundary - 1);
        end
        restore();
      end

    // one damaged word on the path: data, check and parity bits, two bits, three bits
    for (int level = 0; level < 6; level++)
      for (int kind = 0; kind < 5; kind++)
        repeat (2) begin
          int interval = $urandom_range(255);
          damage(path_mem(level), path_word(interval, level), flips(path_mem(level), kind));
          probe(interval);
          read(path_mem(level), path_word(interval, level));
          restore();
        end

    // several findings in one slot
    repeat (600) begin
      int interval = $urandom_range(255);
      for (int level = 0; level < 6; level++)
        if ($urandom_range(2) == 0)
          damage(path_mem(level), path_word(interval, level), flips(path_mem(level), $urandom_range(4)));
      probe(interval);
      restore();
    end
  endtask

  task automatic test_order();
    bit done;
    setup();

    // each rule broken at each level, and bounds met exactly
    for (int level = 0; level < 4; level++)
      for (int rule = 0; rule < 5; rule++)
        repeat (3) begin
          int tries = 0;
          do begin
            int interval = $urandom_range(255);
            break_node(level, interval, rule, done);
            if (done) begin
              probe(interval);
              probe(interval ^ 1);
              restore();
            end
            tries++;
          end while (!done && tries < 50);
          if (!done && !(level == 0 && rule inside {2, 3}))
            fail($sformatf("bench error: no node of level %0d can break rule %0d", level, rule));
        end

    // violations at two levels, and beside corrected and uncorrectable words
    repeat (400) begin
      int interval = $urandom_range(255);
      for (int level = 0; level < 6; level++) begin
        int pick = $urandom_range(5);
        if (level < 4 && pick < 2)
          break_node(level, interval, $urandom_range(3), done);
        else if (pick == 2)
          damage(path_mem(level), path_word(interval, level), flips(path_mem(level), $urandom_range(4)));
      end
      probe(interval);
      restore();
    end
  endtask

  task automatic test_access();
    setup();

    // every node and leaf word, bitmap words at both ends and between
    for (int i = 0; i < 21; i++) begin
      read(NODE, i);
      traffic($urandom_range(1), 1'b0);
    end
    for (int i = 0; i < 64; i++) begin
      read(LEAF, i);
      traffic($urandom_range(1), 1'b0);
    end
    for (int mem = LOW; mem <= HIGH; mem++) begin
      read(2'(mem), 0);
      read(2'(mem), 255);
      repeat (24) begin
        read(2'(mem), $urandom_range(255));
        traffic($urandom_range(1), 1'b0);
      end
    end

    // a read right after a write of the same word and the other way round
    for (int mem = NODE; mem <= HIGH; mem++)
      repeat (6) begin
        int index = random_index(2'(mem));
        word_t code = model.stored(2'(mem), index);
        store(2'(mem), index, fresh_code(2'(mem)));
        read(2'(mem), index);
        store(2'(mem), index, code);
        read(2'(mem), index);
      end

    // lookups on both sides of a node write at each level
    for (int level = 0; level < 4; level++)
      repeat (6) begin
        int interval = $urandom_range(255);
        bound_t key = key_in(interval);
        bit done;
        lookup(key);
        break_node(level, interval, 4, done);
        lookup(key);
        lookup(key);
        restore();
        lookup(key);
      end

    // statuses in read and write slots
    for (int mem = NODE; mem <= HIGH; mem++)
      for (int kind = 0; kind < 5; kind++) begin
        int index = random_index(2'(mem));
        damage(2'(mem), index, flips(2'(mem), kind));
        read(2'(mem), index);
        idle(1);
        read(2'(mem), index);
        store(2'(mem), index, model.stored(2'(mem), index));
        restore();
        read(2'(mem), index);
      end

    // random accesses, clean and damaged
    repeat (2000) begin
      logic [1:0] mem = 2'($urandom);
      int index = random_index(mem);
      int pick = $urandom_range(9);
      if (pick < 3)
        read(mem, index);
      else if (pick < 5)
        store(mem, index, (mem < LOW ? tree_code(mem, index) : fresh_code(mem)) ^
                          ($urandom_range(1) ? flips(mem, $urandom_range(4)) : '0));
      else if (pick < 8)
        lookup(pick_key());
      else
        idle(1);
    end
  endtask

  task automatic test_reset();
    setup();
    for (int round = 0; round < 36; round++) begin
      int interval = $urandom_range(255);
      int pins = $urandom_range(3);
      slot_t during = pins == 0 ? make_slot(LOOKUP, .key(pick_key())) :
                      pins == 1 ? make_slot(READ, 2'($urandom), $urandom_range(20)) :
                      pins == 2 ? make_slot(WRITE, LOW, interval, 1'b0, random64()) : make_slot(EMPTY);

      // lookups and reads in flight are dropped, tables are kept
      traffic(LATENCY + 1 + $urandom_range(4));
      if (round % 6 == 5)
        write(LOW, interval, 1'b0, random64());
      core_reset(1 + round % 3, during);

      // the first slot after the reset
      case (round % 6)
        0: lookup(key_in(interval));
        1: read(2'($urandom), $urandom_range(20));
        2: begin
          bit done;
          break_node($urandom_range(2), interval, 4, done);
          probe(interval);
          restore();
        end
        3: begin
          store(LEAF, interval / 4, fresh_code(LEAF));
          probe(interval);
          store(LEAF, interval / 4, tree_code(LEAF, interval / 4));
        end
        4: begin
          store(LOW, interval, codeword::bitmap(random_rules()));
          read(LOW, interval);
        end
        default: write(LOW, interval, 1'b1, random64());
      endcase
      probe(interval);
      read(LOW, interval);
    end
  endtask

  // Run
  initial begin
    string test = "lookup";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b0;
    key_valid = 1'b0;
    acc_valid = 1'b0;
    core_reset(3, make_slot(EMPTY));

    case (test)
      "lookup": test_lookup();
      "beats": test_beats();
      "errors": test_errors();
      "order": test_order();
      "access": test_access();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    idle(LATENCY + 2);

    $display("%s: %0d slots checked, %0d with a located finding, %0d beat errors", test, checks, model.findings,
             model.beat_errors);
    if (checks < 1000)
      fail("too few slots checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
