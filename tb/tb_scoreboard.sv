// =============================================================================
// tb_scoreboard.sv : program-order checker on the block's ports
// =============================================================================

module tb_scoreboard
  import vlsq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  input  logic         disp_ready,
  input  logic [2:0]   disp_kind,
  input  logic [1:0]   disp_width,
  input  logic [39:0]  disp_base,
  input  logic [23:0]  disp_stride,
  input  logic [1:0]   disp_group,
  input  logic [8:0]   disp_vstart,
  input  logic [8:0]   disp_vend,
  input  logic [4:0]   disp_vreg,
  input  logic         vrf_st_valid,
  input  logic         vrf_st_ready,
  input  logic [511:0] vrf_st_data,
  input  logic         vrf_ld_valid,
  input  logic         vrf_ld_ready,
  input  logic [511:0] vrf_ld_data,
  input  logic [63:0]  vrf_ld_be,
  input  logic [4:0]   vrf_ld_vreg,
  input  logic         vrf_ld_err,
  input  logic [3:0]   req_valid,
  input  logic [3:0]   req_write,
  input  logic [8:0]   req_tag[4],
  input  logic [319:0] req_addr[4],
  input  logic [15:0]  req_be[4],
  input  logic [3:0]   rsp_valid,
  input  logic [8:0]   rsp_tag[4]
);

  int        next_id = 0;
  int        process_id = 0;
  int        beat_id = 0;
  int        register_owner[32];
  bit        in_reset = 0;
  bit [39:0] request_bytes[4][512][$];
  bit        request_write[4][512];
  int        pending_reads[bit [39:0]];

  initial
    foreach (register_owner[r])
      register_owner[r] = -1;

  function automatic byte_track track(bit [39:0] address);
    if (!tracks.exists(address))
      tracks[address] = new();
    return tracks[address];
  endfunction

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  function automatic void dispatch();
    sb_entry e = new();
    desc_t   d = new();
    d.kind   = int'(disp_kind);
    d.width  = int'(disp_width);
    d.base   = disp_base;
    d.stride = disp_stride;
    d.group  = int'(disp_group);
    d.vstart = int'(disp_vstart);
    d.vend   = int'(disp_vend);
    d.vreg   = int'(disp_vreg);
    d.id     = next_id;
    e.d = d;
    e.dispatch_cycle = cycle;
    e.malformed = d.malformed();
    e.is_load = !e.malformed && !d.is_store();
    entries[next_id] = e;
    next_id++;
    dispatched_total++;

    if (e.malformed) begin
      malformed_count++;
      return;
    end
    d.interval(e.lo, e.hi);
    beats_waiting += d.beat_count();

    if (e.is_load) begin
      live_loads.push_back(e.d.id);
      for (int b = 0; b < d.registers(); b++) begin
        int r = (d.vreg + b) % 32;
        if (register_owner[r] >= 0)
          fail($sformatf("bench: two loads outstanding to register %0d", r));
        register_owner[r] = e.d.id;
      end
      if (!d.indexed())
        add_readers(e);
    end else begin
      for (int port = 0; port < 4; port++)
        e.port_total[port] = d.slice_bytes(port);
      live_stores.push_back(e.d.id);
      stores_since_reset++;
    end
  endfunction

  function automatic void add_readers(sb_entry e);
    for (int element = e.d.vstart; element < e.d.vend; element++) begin
      bit [39:0] address = e.d.element_address(element);
      for (int b = 0; b < e.d.esize(); b++) begin
        byte_track t = track(address + 40'(b));
        if (t.readers.size() == 0 || t.readers[$] != e.d.id)
          t.readers.push_back(e.d.id);
      end
    end
  endfunction

  function automatic void drop_readers(sb_entry e);
    for (int element = e.d.vstart; element < e.d.vend; element++) begin
      bit [39:0] address = e.d.element_address(element);
      for (int b = 0; b < e.d.esize(); b++) begin
        bit [39:0] a = address + 40'(b);
        if (tracks.exists(a)) begin
          byte_track t = tracks[a];
          foreach (t.readers[k])
            if (t.readers[k] == e.d.id) begin
              t.readers.delete(k);
              break;
            end
        end
      end
    end
  endfunction

  // ===========================================================================
  // Store-data beats, in dispatch order
  // ===========================================================================

  function automatic void store_beat();
    while (beat_id < next_id &&
           (entries[beat_id].malformed || entries[beat_id].d.beats.size() >= entries[beat_id].d.beat_count()))
      beat_id++;
    if (beat_id >= next_id) begin
      fail("store-data beat accepted with no dispatched descriptor waiting for it");
      return;
    end
    entries[beat_id].d.beats.push_back(vrf_st_data);
    if (entries[beat_id].d.beats.size() == entries[beat_id].d.beat_count())
      entries[beat_id].beats_cycle = cycle;
    beats_waiting--;
  endfunction

  // ===========================================================================
  // Program order
  // ===========================================================================

  function automatic void process_store(sb_entry e);
    int         multiplicity[bit [39:0]];
    bit [255:0] values[bit [39:0]];
    for (int element = e.d.vstart; element < e.d.vend; element++) begin
      bit [39:0] address = e.d.element_address(element);
      for (int b = 0; b < e.d.esize(); b++) begin
        bit [39:0] a = address + 40'(b);
        bit [7:0]  v = e.d.data_byte(element, b);
        if (!multiplicity.exists(a)) begin
          multiplicity[a] = 0;
          values[a] = 0;
        end
        multiplicity[a]++;
        values[a][v] = 1;
      end
    end
    foreach (multiplicity[a]) begin
      byte_track t = track(a);
      if ($countones(values[a]) == 1) begin
        for (int v = 0; v < 256; v++)
          if (values[a][v])
            shadow_value[a] = 8'(v);
        shadow_set.delete(a);
      end else
        shadow_set[a] = values[a];
      if (in_error_window(a))
        shadow_any(a);
      t.expect_total += multiplicity[a];
      t.bounds.push_back(t.expect_total);
      t.owners.push_back(e.d.id);
      e.writes_total += multiplicity[a];
      e.unacked_bytes++;
    end
  endfunction

  function automatic void process_load(sb_entry e);
    for (int b = 0; b < 4; b++) begin
      e.expect_be[b]  = b < e.d.registers() ? e.d.beat_enables(b) : '0;
      e.expect_err[b] = 0;
    end
    for (int element = e.d.vstart; element < e.d.vend; element++) begin
      bit [39:0] address = e.d.element_address(element);
      int register_index = element / e.d.per_register();
      int offset   = (element % e.d.per_register()) * e.d.esize();
      for (int b = 0; b < e.d.esize(); b++) begin
        bit [39:0] a = address + 40'(b);
        int position = offset + b;
        e.byte_address[register_index][position] = a;
        if (shadow_set.exists(a))
          e.expect_set[register_index * 64 + position] = shadow_set[a];
        else
          e.expect_value[register_index][position] = shadow_value.exists(a) ? shadow_value[a] : initial_byte(a);
        if (in_error_window(a))
          e.expect_err[register_index] = 1;
      end
    end
    if (e.d.indexed())
      add_readers(e);
  endfunction

  function automatic bit ready_to_process(sb_entry e);
    if (e.malformed)
      return 1;
    return e.d.beats.size() >= e.d.beat_count();
  endfunction

  // Loads are judged against the shadow memory at their place in program order
  function automatic void process_in_order();
    while (process_id < next_id && ready_to_process(entries[process_id])) begin
      sb_entry e = entries[process_id];
      if (!e.malformed) begin
        if (e.is_load) begin
          process_load(e);
          e.processed = 1;
          for (int b = 0; b < 4; b++)
            if (e.stashed[b])
              check_beat(e, b, e.stash_data[b], e.stash_be[b], e.stash_err[b]);
        end else begin
          process_store(e);
          e.processed = 1;
        end
      end else
        e.processed = 1;
      process_id++;
    end
  endfunction

  // ===========================================================================
  // Load beats
  // ===========================================================================

  function automatic void check_beat(sb_entry e, int beat, bit [511:0] data, bit [63:0] be, bit err);
    beats_checked++;
    if (be != e.expect_be[beat])
      fail($sformatf("load %s beat %0d: byte enables %h, expected %h", e.d.image(), beat, be, e.expect_be[beat]));
    if (err != e.expect_err[beat])
      fail($sformatf("load %s beat %0d: vrf_ld_err %0d, expected %0d", e.d.image(), beat, err, e.expect_err[beat]));
    if (err)
      return;
    for (int k = 0; k < 64; k++)
      if (e.expect_be[beat][k]) begin
        bit [39:0]  a = e.byte_address[beat][k];
        bit [7:0]   v = data[8 * k +: 8];
        bit [255:0] allowed = 0;
        if (e.expect_set.exists(beat * 64 + k))
          allowed = e.expect_set[beat * 64 + k];
        else
          allowed[e.expect_value[beat][k]] = 1;
        if ($isunknown(data[8 * k +: 8]))
          fail($sformatf("load %s beat %0d byte %0d: unknown data", e.d.image(), beat, k));
        else if (!allowed[v])
          fail($sformatf("load %s beat %0d byte %0d (address %h): data %h, program order gives %s",
                         e.d.image(), beat, k, a, v, allowed_image(allowed)));
        if (e.seen.exists(a) && e.seen[a] != v)
          fail($sformatf("load %s: address %h returned both %h and %h", e.d.image(), a, e.seen[a], v));
        e.seen[a] = v;
      end
  endfunction

  function automatic string allowed_image(bit [255:0] allowed);
    string text = "";
    int shown = 0;
    for (int v = 0; v < 256 && shown < 4; v++)
      if (allowed[v]) begin
        text = {text, $sformatf("%s%h", shown ? "/" : "", v[7:0])};
        shown++;
      end
    return $countones(allowed) > 4 ? {text, "/..."} : text;
  endfunction

  function automatic void load_beat();
    int owner = register_owner[vrf_ld_vreg];
    sb_entry e;
    int beat;
    if (owner < 0) begin
      fail($sformatf("load beat for register %0d, which no outstanding load targets", vrf_ld_vreg));
      return;
    end
    e = entries[owner];
    beat = (int'(vrf_ld_vreg) - e.d.vreg + 32) % 32;
    if (beat != e.next_beat)
      fail($sformatf("load %s: beat %0d returned before beat %0d", e.d.image(), beat, e.next_beat));
    e.next_beat++;
    register_owner[vrf_ld_vreg] = -1;
    if (e.processed)
      check_beat(e, beat, vrf_ld_data, vrf_ld_be, vrf_ld_err);
    else begin
      e.stashed[beat]    = 1;
      e.stash_data[beat] = vrf_ld_data;
      e.stash_be[beat]   = vrf_ld_be;
      e.stash_err[beat]  = vrf_ld_err;
    end
    if (e.next_beat == e.d.registers()) begin
      e.done = 1;
      e.done_cycle = cycle;
      drop_readers(e);
      foreach (live_loads[k])
        if (live_loads[k] == e.d.id) begin
          live_loads.delete(k);
          break;
        end
    end
  endfunction

  // ===========================================================================
  // TCM requests and acknowledgements
  // ===========================================================================

  // A gather element waits in its slice for every older store's writes on
  // that port, and for the retirement of every older store whose interval
  // it hits. Other loads wait for every older overlapping store to retire.
  function automatic bit store_blocks_load(sb_entry store, sb_entry load, int port, bit [39:0] address);
    if (load.d.indexed())
      return store.port_sent[port] < store.port_total[port] || (address >= store.lo && address <= store.hi);
    return overlap(store.lo, store.hi, load.lo, load.hi);
  endfunction

  function automatic bit read_allowed(int load_id, int port, bit [39:0] address);
    sb_entry load = entries[load_id];
    if (load.closed)
      return 0;
    foreach (live_stores[k]) begin
      if (live_stores[k] > load_id)
        break;
      if (store_blocks_load(entries[live_stores[k]], load, port, address))
        return 0;
    end
    return 1;
  endfunction

  function automatic void read_request(int port, bit [39:0] address);
    bit legal = 0;
    byte_track t;
    if (!tracks.exists(address) || tracks[address].readers.size() == 0) begin
      fail($sformatf("tcm%0d: read of byte %h, which no live load reads", port, address));
      return;
    end
    t = tracks[address];
    foreach (t.readers[k])
      if (read_allowed(t.readers[k], port, address))
        legal = 1;
    if (!legal) begin
      sb_entry reader = entries[t.readers[0]];
      sb_entry blocker = null;
      foreach (live_stores[k])
        if (live_stores[k] < reader.d.id && store_blocks_load(entries[live_stores[k]], reader, port, address)) begin
          blocker = entries[live_stores[k]];
          break;
        end
      if (reader.closed)
        fail($sformatf("tcm%0d: read of byte %h by load %s after a younger overlapping store began to write",
                       port, address, reader.d.image()));
      else if (blocker == null)
        fail($sformatf("tcm%0d: read of byte %h by load %s not allowed", port, address, reader.d.image()));
      else
        fail($sformatf("tcm%0d: read of byte %h by load %s while older store %s is live (%0d of %0d writes sent on this port, acknowledged %0d)",
                       port, address, reader.d.image(), blocker.d.image(), blocker.port_sent[port],
                       blocker.port_total[port], blocker.acked));
    end
  endfunction

  function automatic void write_request(int port, bit [39:0] address, ref bit reported);
    byte_track t;
    sb_entry   owner;
    int        slot = -1;
    if (!tracks.exists(address) || tracks[address].expect_total == 0) begin
      fail($sformatf("tcm%0d: write of byte %h, which no store writes", port, address));
      return;
    end
    t = tracks[address];
    t.sent++;
    if (t.sent > t.expect_total) begin
      fail($sformatf("tcm%0d: more writes of byte %h than its stores make", port, address));
      return;
    end
    foreach (t.bounds[k])
      if (t.bounds[k] >= t.sent) begin
        slot = k;
        break;
      end
    owner = entries[t.owners[slot]];
    owner.writes_sent++;
    owner.port_sent[port]++;
    if (owner.writes_sent == owner.writes_total)
      owner.all_sent = 1;

    // Older overlapping loads, and every older gather, must have all their
    // responses before the store's first write, so they read no more
    if (owner.writes_sent == 1)
      foreach (live_loads[k]) begin
        sb_entry load = entries[live_loads[k]];
        if (live_loads[k] > owner.d.id)
          break;
        if (load.d.indexed() || overlap(load.lo, load.hi, owner.lo, owner.hi))
          load.closed = 1;
      end
    if (reported)
      return;
    if (pending_reads.exists(address)) begin
      fail($sformatf("tcm%0d: store %s writes byte %h while a read of it waits for its response",
                     port, owner.d.image(), address));
      reported = 1;
      return;
    end
    if (owner.port_sent[port] > owner.port_total[port]) begin
      fail($sformatf("tcm%0d: store %s writes byte %h, more writes on this port than its elements place there",
                     port, owner.d.image(), address));
      reported = 1;
      return;
    end
    if (slot > 0) begin
      fail($sformatf("tcm%0d: write of byte %h by store #%0d before store #%0d's write was acknowledged",
                     port, address, owner.d.id, t.owners[slot - 1]));
      reported = 1;
      return;
    end
    // Stores drain in dispatch order on each port. Scatter elements are
    // checked one by one against older live stores.
    foreach (live_stores[k]) begin
      sb_entry older = entries[live_stores[k]];
      if (live_stores[k] >= owner.d.id)
        break;
      if (older.port_sent[port] < older.port_total[port]) begin
        fail($sformatf("tcm%0d: store %s writes before older store %s has sent its writes on this port (%0d of %0d)",
                       port, owner.d.image(), older.d.image(), older.port_sent[port], older.port_total[port]));
        reported = 1;
        return;
      end
      if (owner.d.indexed() ? (address >= older.lo && address <= older.hi)
                            : (!older.acked && overlap(older.lo, older.hi, owner.lo, owner.hi))) begin
        fail($sformatf("tcm%0d: store %s writes before older overlapping store %s is acknowledged (%0d of %0d writes sent, %0d bytes unacknowledged)",
                       port, owner.d.image(), older.d.image(), older.writes_sent, older.writes_total, older.unacked_bytes));
        reported = 1;
        return;
      end
    end
  endfunction

  function automatic void write_ack(bit [39:0] address);
    byte_track t;
    if (!tracks.exists(address))
      return;
    t = tracks[address];
    t.acked++;
    while (t.bounds.size() > 0 && t.bounds[0] <= t.acked) begin
      sb_entry owner = entries[t.owners[0]];
      owner.unacked_bytes--;
      if (owner.unacked_bytes == 0) begin
        owner.acked = 1;
        owner.acked_cycle = cycle;
      end
      void'(t.bounds.pop_front());
      void'(t.owners.pop_front());
    end
  endfunction

  function automatic void tcm_request(int port);
    bit [8:0] tag = req_tag[port];
    bit reported = 0;
    requests_seen++;
    request_bytes[port][tag].delete();
    request_write[port][tag] = req_write[port];
    if (measure_on)
      request_cycles[port].push_back(cycle);
    for (int position = 0; position < 16; position++)
      if (req_be[port][position]) begin
        bit [39:0] address = req_addr[port][40 * (position / 2) +: 40] + 40'(position % 2);
        if ($isunknown(req_addr[port][40 * (position / 2) +: 40])) begin
          fail($sformatf("tcm%0d: unknown address on an active lane", port));
          continue;
        end
        request_bytes[port][tag].push_back(address);
        if (req_write[port])
          write_request(port, address, reported);
        else begin
          read_request(port, address);
          if (!pending_reads.exists(address))
            pending_reads[address] = 0;
          pending_reads[address]++;
        end
      end
  endfunction

  function automatic void tcm_response(int port);
    bit [8:0]  tag = rsp_tag[port];
    bit [39:0] bytes[$] = request_bytes[port][tag];
    foreach (bytes[k])
      if (request_write[port][tag])
        write_ack(bytes[k]);
      else if (pending_reads.exists(bytes[k])) begin
        pending_reads[bytes[k]]--;
        if (pending_reads[bytes[k]] <= 0)
          pending_reads.delete(bytes[k]);
      end
    request_bytes[port][tag].delete();
  endfunction

  function automatic void retire_stores();
    while (live_stores.size() > 0 && entries[live_stores[0]].acked) begin
      entries[live_stores[0]].retired = 1;
      void'(live_stores.pop_front());
    end
  endfunction

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // A store caught by the reset may have reached memory in part, so its bytes
  // may hold old or new values from here on.
  function automatic void core_reset();
    foreach (entries[id]) begin
      sb_entry e = entries[id];
      if (!e.malformed && !e.is_load && e.processed && !e.acked)
        for (int element = e.d.vstart; element < e.d.vend; element++)
          for (int b = 0; b < e.d.esize(); b++)
            shadow_any(e.d.element_address(element) + 40'(b));
    end
    entries.delete();
    tracks.delete();
    pending_reads.delete();
    live_stores.delete();
    live_loads.delete();
    foreach (register_owner[r])
      register_owner[r] = -1;
    for (int port = 0; port < 4; port++)
      for (int tag = 0; tag < 512; tag++)
        request_bytes[port][tag].delete();
    process_id = next_id;
    beat_id = next_id;
    beats_waiting = 0;
    stores_since_reset = 0;
  endfunction

  // ===========================================================================
  // Cycle
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset)
        core_reset();
      in_reset = 1;
    end else begin
      in_reset = 0;

      // Beats, judged against descriptors dispatched before this edge
      if (vrf_st_ready === 1'b1 && beats_waiting == 0)
        fail("vrf_st_ready high while no dispatched descriptor waits for a beat");
      if (vrf_st_valid && vrf_st_ready)
        store_beat();

      if (disp_valid && disp_ready)
        dispatch();

      process_in_order();

      if (vrf_ld_valid && vrf_ld_ready)
        load_beat();

      for (int port = 0; port < 4; port++)
        if (req_valid[port])
          tcm_request(port);
      for (int port = 0; port < 4; port++)
        if (rsp_valid[port])
          tcm_response(port);

      retire_stores();
    end
  end

endmodule
