// =============================================================================
// vlsq_tb_pkg.sv : testbench types, arithmetic and common state
// =============================================================================

package vlsq_tb_pkg;

  // ===========================================================================
  // Encodings
  // ===========================================================================

  localparam logic [39:0] SPACE_TOP = 40'hFF_FFFF_FFFF;

  localparam int KIND_LOAD_UNIT     = 0;
  localparam int KIND_LOAD_STRIDED  = 1;
  localparam int KIND_GATHER        = 2;
  localparam int KIND_STORE_UNIT    = 4;
  localparam int KIND_STORE_STRIDED = 5;
  localparam int KIND_SCATTER       = 6;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_ST_ERR_ENTRY = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL0   = 8'h04;
  localparam logic [7:0] REG_BIST_FAIL1   = 8'h05;
  localparam logic [7:0] REG_BIST_FAIL2   = 8'h06;
  localparam logic [7:0] REG_CLEAR        = 8'h07;
  localparam logic [7:0] ID_VALUE         = 8'hC5;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_DONE    = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_LOST    = 3;
  localparam int STATUS_ST_ERR  = 4;
  localparam int STATUS_BAD     = 5;

  localparam int MACROS = 22;
  localparam int STORE_ENTRIES = 22;

  // Cycles from acceptance to the issue of a forwarding load that waits
  // for nothing
  localparam int FORWARD_DEPTH = 8;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int    error_count = 0;
  longint cycle      = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 40)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A bench-local generator keeps each model's draws apart and repeatable.
  class rng_t;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int word = 0; word < 16; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction
  endclass

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  class desc_t;
    int           kind;
    int           width;
    bit [39:0]    base;
    bit [23:0]    stride;
    int           group;
    int           vstart;
    int           vend;
    int           vreg;
    bit [511:0]   beats[$];
    int           id = -1;
    longint       accept_cycle = -1;

    function int esize();
      return 1 << width;
    endfunction

    function int registers();
      return 1 << group;
    endfunction

    function int per_register();
      return 64 / esize();
    endfunction

    function bit malformed();
      if (kind == 3 || kind == 7 || width == 3 || group == 3)
        return 1;
      if (vstart >= vend)
        return 1;
      return vend > registers() * per_register();
    endfunction

    function bit is_store();
      return kind[2];
    endfunction

    function bit indexed();
      return kind == KIND_GATHER || kind == KIND_SCATTER;
    endfunction

    function bit unit();
      return kind == KIND_LOAD_UNIT || kind == KIND_STORE_UNIT;
    endfunction

    function bit strided();
      return kind == KIND_LOAD_STRIDED || kind == KIND_STORE_STRIDED;
    endfunction

    function int beat_count();
      if (malformed())
        return 0;
      return (indexed() ? registers() : 0) + (is_store() ? registers() : 0);
    endfunction

    function longint signed_stride();
      return longint'($signed(stride));
    endfunction

    // Index of an element, from the index beats
    function bit [31:0] index_of(int element);
      int register_index = element / per_register();
      int offset   = (element % per_register()) * esize();
      bit [31:0] value = 0;
      for (int b = 0; b < esize(); b++)
        value[8 * b +: 8] = beats[register_index][8 * (offset + b) +: 8];
      return value;
    endfunction

    function bit [39:0] element_address(int element);
      longint address;
      if (unit())
        address = longint'(base) + longint'(element) * esize();
      else if (strided())
        address = longint'(base) + longint'(element) * signed_stride();
      else
        address = longint'(base) + longint'(index_of(element)) * esize();
      return address[39:0];
    endfunction

    // Store data byte of an element, taken after the index beats
    function bit [7:0] data_byte(int element, int b);
      int register_index = element / per_register();
      int offset   = (element % per_register()) * esize() + b;
      int first    = indexed() ? registers() : 0;
      return beats[first + register_index][8 * offset +: 8];
    endfunction

    // True bounds, with no wrap or saturation
    function void true_bounds(output longint lo, output longint hi);
      if (unit()) begin
        lo = longint'(base) + longint'(vstart) * esize();
        hi = longint'(base) + longint'(vend) * esize() - 1;
      end else if (strided()) begin
        longint first = longint'(base) + longint'(vstart) * signed_stride();
        longint last  = longint'(base) + longint'(vend - 1) * signed_stride();
        lo = first < last ? first : last;
        hi = (first < last ? last : first) + esize() - 1;
      end else begin
        lo = longint'(base);
        hi = longint'(base) + ((longint'(1) << (8 * esize())) - 1) * esize() + esize() - 1;
      end
    endfunction

    function void interval(output bit [39:0] lo, output bit [39:0] hi);
      longint true_lo, true_hi;
      true_bounds(true_lo, true_hi);
      if (true_lo < 0 || true_hi > longint'(SPACE_TOP)) begin
        lo = 0;
        hi = SPACE_TOP;
      end else begin
        lo = true_lo[39:0];
        hi = true_hi[39:0];
      end
    endfunction

    function bit [63:0] beat_enables(int beat);
      bit [63:0] mask = 0;
      int        size = esize();
      int        count = per_register();
      for (int element = vstart; element < vend; element++)
        if (element / count == beat)
          for (int b = 0; b < size; b++) begin
            int position = (element % count) * size + b;
            mask[position] = 1;
          end
      return mask;
    endfunction

    // Port N carries bytes 16N to 16N + 15 of every register
    function int slice_bytes(int port);
      int count = 0;
      for (int element = vstart; element < vend; element++)
        for (int b = 0; b < esize(); b++)
          if (((element % per_register()) * esize() + b) / 16 == port)
            count++;
      return count;
    endfunction

    function desc_t copy_as(int new_kind, int new_vreg);
      desc_t other = new();
      other.kind   = new_kind;
      other.width  = width;
      other.base   = base;
      other.stride = stride;
      other.group  = group;
      other.vstart = vstart;
      other.vend   = vend;
      other.vreg   = new_vreg;
      return other;
    endfunction

    function string image();
      return $sformatf("#%0d kind %0d width %0d base %h stride %0d group %0d range [%0d,%0d) vreg %0d",
                       id, kind, width, base, signed_stride(), group, vstart, vend, vreg);
    endfunction
  endclass

  function automatic bit overlap(bit [39:0] lo_a, bit [39:0] hi_a, bit [39:0] lo_b, bit [39:0] hi_b);
    return lo_a <= hi_b && lo_b <= hi_a;
  endfunction

  function automatic bit forwards(desc_t store, desc_t load);
    longint store_lo, store_hi, load_lo, load_hi;
    if (store.unit() && load.unit()) begin
      store.true_bounds(store_lo, store_hi);
      load.true_bounds(load_lo, load_hi);
      return store.base == load.base && store_lo == load_lo && store_hi == load_hi;
    end
    if (store.strided() && load.strided()) begin
      longint magnitude = store.signed_stride() < 0 ? -store.signed_stride() : store.signed_stride();
      return store.width == load.width && store.base == load.base && store.stride == load.stride &&
             store.group == load.group && store.vstart == load.vstart && store.vend == load.vend &&
             magnitude >= store.esize();
    end
    return 0;
  endfunction

  // ===========================================================================
  // Memory behind the crossbar
  // ===========================================================================

  bit [7:0] memory[bit [39:0]];

  // Bytes never written read as a fixed hash of the address.
  function automatic bit [7:0] initial_byte(bit [39:0] address);
    bit [63:0] product = 64'(address[31:0]) * 64'h9E37_79B1;
    bit [31:0] value   = product[31:0];
    value ^= value >> 15;
    return value[7:0];
  endfunction

  function automatic bit [7:0] memory_read(bit [39:0] address);
    if (memory.exists(address))
      return memory[address];
    return initial_byte(address);
  endfunction

  // Error windows answered with error responses
  bit [39:0] error_lo[$];
  bit [39:0] error_hi[$];

  function automatic bit in_error_window(bit [39:0] address);
    foreach (error_lo[w])
      if (address >= error_lo[w] && address <= error_hi[w])
        return 1;
    return 0;
  endfunction

  // ===========================================================================
  // Crossbar controls, one entry per port
  // ===========================================================================

  int  tcm_depth[4]          = '{15, 15, 15, 15};
  int  tcm_serve_pct[4]      = '{100, 100, 100, 100};
  int  tcm_latency_min[4]    = '{0, 0, 0, 0};
  int  tcm_latency_max[4]    = '{3, 3, 3, 3};
  int  tcm_respond_pct[4]    = '{100, 100, 100, 100};
  int  tcm_credit_pct[4]     = '{100, 100, 100, 100};
  bit  tcm_reorder[4]        = '{1, 1, 1, 1};
  bit  tcm_withhold[4]       = '{0, 0, 0, 0};

  // The design sees the first credit pulse on the first edge 8 cycles or
  // more after rst_n rises, the earliest allowed. Early pulses go out while
  // rst_n is low and are not counted, since the design must lose them.
  int  tcm_credit_delay[4]   = '{8, 8, 8, 8};
  bit  tcm_early_pulses[4]   = '{0, 0, 0, 0};

  // Responses to requests that touch a hold window wait while it is on
  bit        hold_write_on = 0;
  bit [39:0] hold_write_lo = 0;
  bit [39:0] hold_write_hi = SPACE_TOP;
  bit        hold_read_on  = 0;
  bit [39:0] hold_read_lo  = 0;
  bit [39:0] hold_read_hi  = SPACE_TOP;

  // Outstanding requests at each port, kept by the crossbar models
  int  tcm_outstanding[4]    = '{0, 0, 0, 0};

  // First store error since it was last cleared, as the crossbar answered it
  bit  store_error_seen  = 0;
  int  store_error_entry = 0;

  // ===========================================================================
  // Sequencer and register file controls
  // ===========================================================================

  desc_t     dispatch_queue[$];
  bit [511:0] beat_queue[$];
  int        dispatch_gap_pct = 0;
  bit        dispatch_stop    = 0;
  bit        early_beats      = 0;
  bit        free_registers   = 0;
  int        store_gap_pct    = 0;
  bit        store_hold       = 0;
  int        load_ready_pct   = 100;
  bit        load_hold        = 0;
  longint    last_accept_cycle = -1;

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  class sb_entry;
    desc_t      d;
    bit         malformed;
    bit         is_load;
    bit         processed;
    bit [39:0]  lo;
    bit [39:0]  hi;
    longint     dispatch_cycle;

    // Load side
    int         next_beat;
    bit         done;
    longint     done_cycle = -1;
    bit [63:0]  expect_be[4];
    bit         expect_err[4];
    bit [39:0]  byte_address[4][64];
    bit [7:0]   expect_value[4][64];
    bit [255:0] expect_set[int];
    bit         stashed[4];
    bit [511:0] stash_data[4];
    bit [63:0]  stash_be[4];
    bit         stash_err[4];
    bit [7:0]   seen[bit [39:0]];
    bit         closed;

    // Store side, with the writes that each port carries
    int         writes_total;
    int         writes_sent;
    int         port_total[4];
    int         port_sent[4];
    int         unacked_bytes;
    bit         all_sent;
    bit         acked;
    bit         retired;
    longint     acked_cycle = -1;
    longint     beats_cycle = -1;
  endclass

  class byte_track;
    int expect_total;
    int sent;
    int acked;
    int bounds[$];
    int owners[$];
    int readers[$];
  endclass

  sb_entry    entries[int];
  int         live_stores[$];
  int         live_loads[$];
  byte_track  tracks[bit [39:0]];
  bit [7:0]   shadow_value[bit [39:0]];
  bit [255:0] shadow_set[bit [39:0]];
  int         malformed_count = 0;
  int         dispatched_total = 0;
  int         stores_since_reset = 0;
  int         beats_waiting = 0;
  int         beats_checked = 0;
  int         requests_seen = 0;

  // Request cycles at each port while a figure is being measured
  bit         measure_on = 0;
  longint     request_cycles[4][$];

  function automatic bit entry_done(desc_t d);
    if (d.id < 0 || !entries.exists(d.id))
      return 0;
    if (entries[d.id].is_load)
      return entries[d.id].done;
    return entries[d.id].retired;
  endfunction

  function automatic bit entry_all_sent(desc_t d);
    if (d.id < 0 || !entries.exists(d.id))
      return 0;
    return entries[d.id].all_sent;
  endfunction

  function automatic bit [255:0] shadow_allowed(bit [39:0] address);
    bit [255:0] set = 0;
    if (shadow_set.exists(address))
      return shadow_set[address];
    if (shadow_value.exists(address))
      set[shadow_value[address]] = 1;
    else
      set[initial_byte(address)] = 1;
    return set;
  endfunction

  function automatic void shadow_any(bit [39:0] address);
    shadow_set[address] = '1;
  endfunction

  function automatic int check_memory();
    int mismatches = 0;
    foreach (shadow_value[address])
      if (!shadow_set.exists(address) && memory_read(address) != shadow_value[address]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory byte %h holds %h, program order gives %h",
                         address, memory_read(address), shadow_value[address]));
      end
    foreach (shadow_set[address])
      if (!shadow_set[address][memory_read(address)]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory byte %h holds %h, none of the values its stores allow",
                         address, memory_read(address)));
      end
    foreach (memory[address])
      if (!shadow_value.exists(address) && !shadow_set.exists(address) &&
          memory[address] != initial_byte(address)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory byte %h written with %h by no store of the program",
                         address, memory[address]));
      end
    if (mismatches > 8)
      fail($sformatf("%0d memory bytes differ from program order in all", mismatches));
    return mismatches;
  endfunction

endpackage
