`timescale 1ns/1ps
package ipe_ref_pkg;

  localparam logic [127:0] H3_ROW [34] = '{
    128'h2c2e4ae4e05d39754a2faa4bbb7cff72, 128'h996282583d97797377a5ab01b2b20544,
    128'h4572f97d3043d484add75bbfaa049d46, 128'h0a70417dfefff3911397556508b8fc45,
    128'h65250c0406a806002a090c8fb07bb801, 128'hf64ec0c0b1f305b31a43bcd56bd1e931,
    128'h525fe4ecf42ef2e4d14b78ea41207ade, 128'h38dd40f94f0dfc5ff4c32ffb60032d79,
    128'h231149099fec5a32d5878d9ff0610ac6, 128'hb6d09650e8660d55009300decf10108a,
    128'h4808ced8695bf352fb863742502f484d, 128'hcac3928b89c2dfc6350ad013608c7831,
    128'hde6ba75d740d74b307816a19fae8afc9, 128'h2e24d0bd6813db9f56d947262cb2a34a,
    128'hc5cd4be1e5b90c21935a7b98246deefa, 128'hc9ce54ce6bc67ce29b6031128c62d019,
    128'h5e7768db3c775fa15c63e370af38373d, 128'h3f1c48fd726ee7b83459f1156cb9e54e,
    128'hee2371eaa17d342448355b860795e6d1, 128'h86a9925d76fe641bf4f140943e5ae11e,
    128'h8ff923e932f434d0a0d5465c299b5816, 128'h56f51f192bba5b5160780442d194da4d,
    128'h29e728a28c03e2676ec3abab40d96254, 128'h3a10ccf8f0cb3ef9a76bd73ac7f83140,
    128'hcac72f63b0fa38db5b434fd936afac78, 128'hac2540b3f538d3a9100a967abfdbbb8a,
    128'hb68ead37f036d6689668ffc25cad31f0, 128'h38b9dad084a236494c5722eb397e1c85,
    128'hec2d19a720b1481cd3a719ea328d9f57, 128'h573d46aae181285f8d4529b1ba71907b,
    128'h411d706333b0f6026290cfe73ede60cf, 128'h1778de8985b7f6b9565e8553c6acb969,
    128'h7a61ee3f26040e4add436af23a9935e7, 128'hdd03fc03481dd17283f7551f151dbe7f
  };

  localparam logic [39:0] POINTER_OFFSET = 40'd131072;
  localparam logic [31:0] RESET_POINTER = 32'h0000_5e70;

  // the ports are quiet from this edge after a reset pin falls, so that a
  // transfer can complete only on the edges before it.
  localparam int QUIET_EDGE = 4;

  typedef struct packed {
    logic [39:0] fence_base;
    logic [39:0] filter_base;
    logic [39:0] index_base;
    logic [6:0]  fence_count;
  } desc_t;

  typedef struct packed {
    logic [7:0][2:0] order;
    logic [3:0]      count;
    logic [7:0]      loaded;
    logic [7:0]      failed;
    desc_t [7:0]     desc;
  } runs_t;

  typedef struct packed {
    logic        found;
    logic        error;
    logic [31:0] ptr;
  } result_t;

  typedef enum logic [1:0] {FETCH_FILTER, FETCH_KEYS, FETCH_POINTERS, FETCH_FENCES} fetch_kind_t;

  typedef struct packed {
    logic        hit;
    fetch_kind_t kind;
    int          region;
    int          partition;
  } fetch_class_t;

  typedef struct {
    logic [39:0] address;
    longint      start;
    longint      finish;
  } poison_t;

  typedef struct {
    logic [39:0] address;
    int          beat;
    logic [1:0]  resp;
  } injection_t;

  // dram image, one entry per 16-byte word
  logic [127:0] dram [logic [35:0]];
  desc_t        regions [$];
  logic [127:0] key_pool [$];
  logic [127:0] ghost_pool [$];
  logic [39:0]  next_free = 40'h3_1000_0000;
  logic [127:0] reset_key;

  // configurations seen by the scoreboard
  runs_t  configs [$];
  int     accept_low;
  int     accept_high;

  // fetch error bookkeeping
  poison_t    poisons [$];
  injection_t injections [$];
  longint     core_cycle;

  // axi slave knobs
  int     latency_min = 4;
  int     latency_max = 30;
  int     arready_mode;
  int     rvalid_gap_pct;
  int     interleave_pct = 30;
  int     stray_requests;
  int     strays_sent;
  int     strays_in_fills;
  int     stray_target = -1;
  logic   ar_hold_enable = 1'b0;
  logic [39:0] ar_hold_address;
  logic   reset_region_open = 1'b0;
  logic [39:0] hold_address;
  logic   hold_enable;
  logic   hold_release;
  logic   hold_reached;
  logic [39:0] hold_list [$];
  logic [39:0] ar_log [$];
  int     ar_count;
  int     beat_count;

  int     errors;
  int     seed = 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
  endfunction

  function automatic logic [33:0] h3(logic [127:0] key);
    /*verilator no_inline_task*/
    logic [33:0] h;
    for (int i = 0; i < 34; i++)
      h[i] = ^(key & H3_ROW[i]);
    return h;
  endfunction

  // dram access

  function automatic logic [127:0] filler(logic [35:0] word);
    /*verilator no_inline_task*/
    logic [63:0] x;
    x = {28'h5a3c96e, word} * 64'h9e3779b97f4a7c15;
    return {x ^ 64'hc3a5c85c97cb3127, ~x};
  endfunction

  function automatic logic [127:0] read_word(logic [39:0] address);
    logic [35:0] index;
    index = address[39:4];
    if (dram.exists(index))
      return dram[index];
    return filler(index);
  endfunction

  function automatic void write_word(logic [39:0] address, logic [127:0] value);
    dram[address[39:4]] = value;
  endfunction

  function automatic logic [255:0] read_beat(logic [39:0] address);
    return {read_word(address + 40'd16), read_word(address)};
  endfunction

  function automatic void write_pointer(logic [39:0] address, logic [31:0] value);
    logic [127:0] word;
    word = read_word(address);
    word[address[3:2]*32 +: 32] = value;
    write_word(address, word);
  endfunction

  function automatic logic [31:0] read_pointer(logic [39:0] address);
    logic [127:0] word;
    word = read_word(address);
    return word[address[3:2]*32 +: 32];
  endfunction

  function automatic logic [127:0] fence_key(desc_t d, int i);
    return read_word(d.fence_base + 40'(16 * i));
  endfunction

  function automatic logic [127:0] index_key(desc_t d, int p, int e);
    return read_word(d.index_base + 40'(2048 * p + 16 * e));
  endfunction

  function automatic logic [31:0] index_pointer(desc_t d, int p, int e);
    return read_pointer(d.index_base + POINTER_OFFSET + 40'(512 * p + 4 * e));
  endfunction

  function automatic logic [39:0] filter_address(desc_t d, int p);
    return d.filter_base + 40'(1024 * p);
  endfunction

  function automatic logic [39:0] keys_address(desc_t d, int p);
    return d.index_base + 40'(2048 * p);
  endfunction

  function automatic logic [39:0] pointers_address(desc_t d, int p);
    return d.index_base + POINTER_OFFSET + 40'(512 * p);
  endfunction

  // run building

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [39:0] allocate(int bytes);
    logic [39:0] base;
    base = next_free;
    next_free = next_free + 40'(bytes) + 40'(4096 * $urandom_range(3, 0));
    return base;
  endfunction

  function automatic desc_t new_region(int fence_count);
    desc_t d;
    d.fence_base  = allocate(4096);
    d.filter_base = allocate(65536);
    d.index_base  = allocate(163840);
    d.fence_count = 7'(fence_count);
    return d;
  endfunction

  function automatic void set_filter_bit(desc_t d, int p, logic [127:0] key);
    logic [33:0]  h;
    logic [39:0]  address;
    logic [127:0] word;
    h = h3(key);
    address = filter_address(d, p) + 40'(16 * h[5:0]);
    word = read_word(address);
    word[h[12:6]] = 1'b1;
    word[h[19:13]] = 1'b1;
    word[h[26:20]] = 1'b1;
    word[h[33:27]] = 1'b1;
    write_word(address, word);
  endfunction

  // fills a run into its region. Blocks hold block_min to block_max real
  // keys, a share of keys comes from earlier runs so that runs shadow each
  // other, and ghost keys set filter bits without an index entry.
  function automatic void build_run(desc_t d, int block_min, int block_max, int shared_pct, int ghost_pct);
    logic [127:0] keys [$];
    logic [127:0] block [$];
    int sizes [64];
    int total;
    int count;
    int position;
    logic [31:0] pointer;
    count = d.fence_count;
    total = 0;
    for (int p = 0; p < count; p++) begin
      sizes[p] = $urandom_range(block_max, block_min);
      total += sizes[p];
    end
    while (keys.size() < total) begin
      if (key_pool.size() > 0 && $urandom_range(99, 0) < shared_pct)
        keys.push_back(key_pool[$urandom_range(key_pool.size() - 1, 0)]);
      else
        keys.push_back(random_key());
      if (keys.size() == total) begin
        keys.sort();
        for (int i = keys.size() - 1; i > 0; i--)
          if (keys[i] == keys[i - 1])
            keys.delete(i);
      end
    end
    position = 0;
    for (int p = 0; p < 64; p++) begin
      if (p < count) begin
        write_word(d.fence_base + 40'(16 * p), keys[position]);
        for (int w = 0; w < 64; w++)
          write_word(filter_address(d, p) + 40'(16 * w), 128'h0);
        for (int e = 0; e < 128; e++) begin
          if (e < sizes[p]) begin
            pointer = $urandom;
            set_filter_bit(d, p, keys[position]);
            key_pool.push_back(keys[position]);
            position++;
          end
          write_word(keys_address(d, p) + 40'(16 * e), keys[position - 1]);
          write_pointer(pointers_address(d, p) + 40'(4 * e), pointer);
        end
        for (int g = 0; g < sizes[p] * ghost_pct / 100; g++) begin
          logic [127:0] ghost;
          ghost = fence_key(d, p) + 128'($urandom_range(1000, 1));
          set_filter_bit(d, p, ghost);
          ghost_pool.push_back(ghost);
        end
      end else begin
        write_word(d.fence_base + 40'(16 * p), fence_key(d, count - 1));
      end
    end
    foreach (regions[i])
      if (regions[i].fence_base == d.fence_base)
        regions.delete(i);
    regions.push_back(d);
  endfunction

  // A core reset leaves every descriptor at base 0 with one fence, so region
  // 0 is a one-fence run at address 0. Its fences, filter words and keys
  // share the same bytes, which all hold one key whose own probe is positive.
  function automatic void build_reset_region();
    desc_t d;
    logic [127:0] key;
    logic [33:0] h;
    int n;
    n = 0;
    do begin
      key = filler(36'(n));
      h = h3(key);
      n++;
    end while (!(key[h[12:6]] & key[h[19:13]] & key[h[26:20]] & key[h[33:27]]));
    for (int w = 0; w < 128; w++)
      write_word(40'(16 * w), key);
    for (int e = 0; e < 128; e++)
      write_pointer(POINTER_OFFSET + 40'(4 * e), RESET_POINTER);
    reset_key = key;
    d = '0;
    d.fence_count = 7'd1;
    regions.push_front(d);
  endfunction

  // reference lookup

  function automatic int fence_partition(desc_t d, logic [127:0] key);
    int p;
    p = 0;
    for (int i = 0; i < 64; i++)
      if (fence_key(d, i) <= key)
        p = i;
    if (p > d.fence_count - 1)
      p = d.fence_count - 1;
    return p;
  endfunction

  function automatic logic filter_positive(desc_t d, int p, logic [127:0] key);
    logic [33:0]  h;
    logic [127:0] word;
    h = h3(key);
    word = read_word(filter_address(d, p) + 40'(16 * h[5:0]));
    return word[h[12:6]] & word[h[19:13]] & word[h[26:20]] & word[h[33:27]];
  endfunction

  // index search in the steps of the microarchitecture
  function automatic int index_search(desc_t d, int p, logic [127:0] key, output int steps);
    int low, high, middle;
    logic [127:0] entry;
    low = 0;
    high = 128;
    steps = 0;
    for (int s = 0; s < 7; s++) begin
      middle = (low + high) / 2;
      entry = index_key(d, p, middle);
      steps++;
      if (key == entry)
        return middle;
      if (key > entry)
        low = middle;
      else
        high = middle;
    end
    if (low == 0) begin
      steps++;
      if (index_key(d, p, 0) == key)
        return 0;
    end
    return -1;
  endfunction

  // walks the order list. touched lists the filter and key burst addresses
  // the lookup can depend on, steps the bank steps of an uncontended search.
  function automatic result_t lookup(runs_t r, logic [127:0] key, output logic [39:0] touched [16],
                                     output int touched_count, output int steps);
    result_t result;
    desc_t   d;
    int      slot, p, entry, index_steps;
    result = '0;
    touched_count = 0;
    steps = 0;
    for (int n = 0; n < r.count; n++) begin
      slot = r.order[n];
      d = r.loaded[slot] ? r.desc[slot] : regions[0];
      if (r.failed[slot]) begin
        result.error = 1'b1;
        return result;
      end
      p = fence_partition(d, key);
      steps += 7;
      touched[touched_count++] = filter_address(d, p);
      if (filter_positive(d, p, key)) begin
        touched[touched_count++] = keys_address(d, p);
        entry = index_search(d, p, key, index_steps);
        steps += index_steps;
        if (entry >= 0) begin
          result.found = 1'b1;
          result.ptr = index_pointer(d, p, entry);
          return result;
        end
      end
    end
    return result;
  endfunction

  function automatic result_t expect_result(runs_t r, logic [127:0] key);
    logic [39:0] touched [16];
    int count, steps;
    return lookup(r, key, touched, count, steps);
  endfunction

  // equal entries may each supply the pointer
  function automatic logic pointer_allowed(runs_t r, logic [127:0] key, logic [31:0] ptr);
    desc_t d;
    int slot, p;
    for (int n = 0; n < r.count; n++) begin
      slot = r.order[n];
      d = r.loaded[slot] ? r.desc[slot] : regions[0];
      p = fence_partition(d, key);
      if (filter_positive(d, p, key))
        for (int e = 0; e < 128; e++)
          if (index_key(d, p, e) == key)
            return index_pointer(d, p, e) == ptr;
    end
    return 1'b0;
  endfunction

  function automatic logic poisoned(logic [39:0] address, longint start, longint finish);
    foreach (poisons[i])
      if (poisons[i].address == address && poisons[i].start <= finish && poisons[i].finish >= start)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void poison_open(logic [39:0] address);
    poison_t entry;
    entry.address = address;
    entry.start = core_cycle;
    entry.finish = 64'h7fff_ffff_ffff_ffff;
    poisons.push_back(entry);
  endfunction

  function automatic void poison_close(logic [39:0] address);
    foreach (poisons[i])
      if (poisons[i].address == address && poisons[i].finish == 64'h7fff_ffff_ffff_ffff)
        poisons[i].finish = core_cycle + 16;
  endfunction

  // address map of every region built so far
  function automatic fetch_class_t classify(logic [39:0] address);
    fetch_class_t c;
    logic [39:0] offset;
    c = '0;
    foreach (regions[i]) begin
      if (i == 0 && !reset_region_open)
        continue;
      c.region = i;
      if (address == regions[i].fence_base) begin
        c.hit = 1'b1;
        c.kind = FETCH_FENCES;
        return c;
      end
      offset = address - regions[i].filter_base;
      if (address >= regions[i].filter_base && offset < 40'd65536 && offset[9:0] == 0) begin
        c.hit = 1'b1;
        c.kind = FETCH_FILTER;
        c.partition = int'(offset[15:10]);
        return c;
      end
      offset = address - regions[i].index_base;
      if (address >= regions[i].index_base && offset < POINTER_OFFSET && offset[10:0] == 0) begin
        c.hit = 1'b1;
        c.kind = FETCH_KEYS;
        c.partition = int'(offset[16:11]);
        return c;
      end
      offset = offset - POINTER_OFFSET;
      if (address >= regions[i].index_base + POINTER_OFFSET && offset < 40'd32768 && offset[8:0] == 0) begin
        c.hit = 1'b1;
        c.kind = FETCH_POINTERS;
        c.partition = int'(offset[14:9]);
        return c;
      end
    end
    c.hit = 1'b0;
    return c;
  endfunction

  // fences, filter partition 0 and index block 0 of region 0 start at one
  // address, where the burst length tells them apart
  function automatic fetch_class_t classify_burst(logic [39:0] address, logic [7:0] length);
    fetch_class_t c;
    c = classify(address);
    if (c.hit && c.region == 0 && c.kind == FETCH_FENCES)
      c.kind = length == 8'd63 ? FETCH_KEYS : FETCH_FILTER;
    return c;
  endfunction

  function automatic runs_t empty_runs();
    runs_t r;
    r = '0;
    return r;
  endfunction

endpackage
