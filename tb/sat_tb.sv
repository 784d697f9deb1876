`timescale 1ns/1ps

module sat_tb;
  import sat_ref_model::*;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] EPOCH_ADDRESS = 12'h00C;
  localparam logic [11:0] PACKETS_ADDRESS = 12'h010;
  localparam logic [11:0] VERDICTS_ADDRESS = 12'h014;
  localparam logic [11:0] VERDICT_COUNT_ADDRESS = 12'h040;
  localparam logic [11:0] UPDATE_COUNT_ADDRESS = 12'h080;
  localparam logic [11:0] STORE_FULL_ADDRESS = 12'h0A0;
  localparam logic [11:0] SCRUB_ADDRESS = 12'h0A4;
  localparam logic [31:0] ID_VALUE = 32'h5341_5401;
  localparam logic [31:0] EPOCH_RESET = 32'h00E0_0000;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam int SWEEP_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 72;        // index updates are seen 64 cycles after the verdict
  localparam int FREE_SETTLE_CYCLES = 136;  // a teardown frees its record after the deletes
  localparam int RESET_LATENCY = 4;         // clk edges for rst_n to reach the core ports
  localparam int AXI_RESET_LATENCY = 4;     // clk edges for rst_n to reach the AXI4-Lite slave

  // RUN OPTIONS
  string test_name = "workload";
  int    seed = 1;
  int    rate_seed = 1;                     // first of the four draws of random_rate
  real   period_ns = 1.0667;

  // PORTS
  logic         clk = 0;
  logic         clk_axi = 0;
  logic         rst_n = 0;
  logic         rst_axi_n = 0;
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         chunk_valid = 0;
  logic         chunk_ready;
  logic [383:0] chunk_data = '0;
  logic         verdict_valid;
  logic         verdict_ready = 0;
  logic [15:0]  verdict_tag;
  logic         verdict_accept;
  logic [3:0]   verdict_reason;
  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  sat_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_data     (chunk_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_tag    (verdict_tag),
    .verdict_accept (verdict_accept),
    .verdict_reason (verdict_reason),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RANDOM SOURCE
  class random_source;
    longint unsigned state;

    function new(int start);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(start) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      longint unsigned value = next();
      return value[47:16];
    endfunction

    function int range(int low, int high);
      longint unsigned value = next();
      return low + int'((value >> 11) % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // PACKET IN FLIGHT
  class flight;
    packet  item;
    longint desc_cycle = -1;
    longint verdict_cycle = -1;
    bit     done = 0;
    longint settle_cycle = 0;
  endclass

  // ASSOCIATION KNOWN TO THE TEST
  class association_info;
    logic [19:0] remote_handles[$];
    logic [19:0] local_handles[$];
    logic [15:0] remote_port;
    logic [15:0] local_port;
    logic [31:0] local_tag;
    logic [31:0] remote_tag;
    logic [31:0] serial;
    int          stream = -1;
    int          phase = 0;
    bit          initiator_remote;
    bit          closer_remote;

    function logic [71:0] key(int remote, int local_index);
      return make_key(remote_handles[remote], local_handles[local_index], remote_port, local_port);
    endfunction

    function int hash(int remote, int local_index);
      return int'(key_hash(key(remote, local_index)));
    endfunction
  endclass

  // BENCH STATE
  reference_model model;
  random_source   random;
  packet          waiting[$];
  flight          desc_queue[$];
  chunk_record    chunk_queue[$];
  flight          expected[$];
  flight          pending[$];
  flight          desc_current;
  bit             beat_pending = 0;
  longint         cycle = 0;
  longint         axi_cycle = 0;
  longint         accepted = 0;
  longint         verdict_total = 0;
  longint         last_verdict_cycle = 0;
  longint         last_release_cycle = 0;
  longint         cycle_limit = 200000;
  logic [15:0]    tag_counter;
  bit             same_key_chaining = 0;
  int             lookahead = 1;
  longint         skipped = 0;
  bit             core_reset_active = 1;
  int             desc_gap = 0;
  int             chunk_gap = 0;
  int             ready_percent = 100;
  bit             lanes_random = 0;
  bit             chunk_hold = 0;
  int             chunk_allowance = -1;     // chunk records that may still be sent, -1 for any
  int             beat_lanes = 4;
  int             race_outcome[int];        // reason seen by each association that raced a scrubber
  bit             verdict_hold = 0;
  int             slice_chunks[4];
  int             slice_descriptors[4];     // taken since rst_n, for each index slice
  longint         full_stall_with_chunks = 0;
  int             most_in_flight = 0;
  longint         latency_worst = 0;
  string          latency_worst_packet = "";
  bit             measure_latency = 0;
  bit             latency_bound = 0;        // fail a timed packet over 20 cycles
  longint         verdict_rise_cycle = 0;   // last edge before the verdict at the port was first valid
  bit             verdict_waiting = 0;
  association_info known_associations[$];
  logic [19:0]    used_handles[logic [19:0]];
  bit             used_keys[logic [71:0]];

  // FAILURE
  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR cycle %0d time %0t: %s", cycle, $time, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // RESET PINS
  // Both pins change between clock edges, through nonblocking assignments
  logic rst_n_request = 0;
  logic rst_axi_n_request = 0;

  always @(rst_n_request)
    rst_n <= rst_n_request;

  always @(rst_axi_n_request)
    rst_axi_n <= rst_axi_n_request;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk_axi)
    axi_cycle <= axi_cycle + 1;

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (!core_reset_active && expected.size() > 0 && cycle - last_verdict_cycle > 6000)
      fail($sformatf("watchdog: no verdict for 6000 cycles with %0d packets in flight, oldest %s",
                     expected.size(), expected[0].item.describe()));
    if (!core_reset_active && waiting.size() > 0 && cycle - last_release_cycle > 8000)
      fail($sformatf("watchdog: packet held for ordering for 8000 cycles: %s", waiting[0].describe()));
  end

  // HAZARDS
  // A packet is released to the ports only when every order that the
  // specification leaves free gives the same outcome for it.
  function automatic bit shares_association(packet p, packet q);
    int mine[3];
    int theirs[2];
    mine[0] = p.touched;
    mine[1] = p.association;
    mine[2] = p.created;
    theirs[0] = q.touched;
    theirs[1] = q.association;
    foreach (mine[i])
      foreach (theirs[j])
        if (mine[i] >= 0 && mine[i] == theirs[j])
          return 1;
    return 0;
  endfunction

  function automatic bit hazard(packet q);
    logic [71:0] key = q.key();
    int          lookup_set = q.set_id();
    if (q.order_free)
      return 0;
    foreach (pending[i]) begin
      packet p = pending[i].item;
      bit same_key = p.key() == key;
      // index sets that an earlier packet's updates may not have reached
      foreach (p.updates[u]) begin
        index_update update = p.updates[u];
        if (update.set_id == lookup_set) begin
          // An INIT right behind a packet of its own key attaches to that packet's slot
          if (!same_key || !same_key_chaining || !q.init)
            return 1;
          if (update.key == key && (update.status == PRESENT || update.status == SET_FULL))
            return 1;
        end
        if (!same_key)
          foreach (q.updates[v])
            if (q.updates[v].set_id == update.set_id)
              return 1;
      end
      // one record walked from two keys
      if (!same_key && (p.writer || q.writer) && !(p.commutes && q.commutes) && shares_association(p, q))
        return 1;

      // allocations in a nearly full home
      if (q.allocate_home >= 0 && (p.allocate_home == q.allocate_home || p.free_home == q.allocate_home) &&
          model.free_records(q.allocate_home) < 16)
        return 1;
    end
    return 0;
  endfunction

  // RELEASE, DESCRIPTOR AND CHUNK DRIVERS
  always @(posedge clk) begin
    longint now;
    int     budget;
    int     position;
    now = cycle;
    budget = 2;

    for (int i = pending.size() - 1; i >= 0; i--)
      if (pending[i].done && now >= pending[i].settle_cycle)
        pending.delete(i);

    if (core_reset_active) begin
      desc_valid <= 0;
      desc_current = null;
      chunk_valid <= 0;
      beat_pending = 0;
      last_release_cycle = now;
    end else begin
      if (waiting.size() == 0)
        last_release_cycle = now;
      position = 0;
      while (budget > 0 && position < waiting.size() && position < lookahead &&
             desc_queue.size() < 6) begin
        packet q;
        flight item;
        bit    blocked;
        q = waiting[position];
        blocked = 0;
        for (int j = 0; j < position; j++)
          if (q.stream < 0 || waiting[j].stream < 0 || waiting[j].stream == q.stream)
            blocked = 1;
        if (blocked) begin
          position++;
          continue;
        end
        if (q.scripted) begin
          model.script(q);
          waiting.delete(position);
          item = new();
          item.item = q;
          pending.push_back(item);
          expected.push_back(item);
          desc_queue.push_back(item);
          foreach (q.records[r])
            chunk_queue.push_back(q.records[r]);
          last_release_cycle = now;
          budget--;
          continue;
        end
        model.begin_trial();
        model.process(q);
        if (q.optional && q.ambiguous) begin
          model.undo();
          waiting.delete(position);
          skipped++;
          continue;
        end
        if (hazard(q)) begin
          model.undo();
          position++;
          continue;
        end
        model.commit();
        if (q.ambiguous)
          fail($sformatf("bench traffic is order dependent: %s: %s", q.ambiguity, q.describe()));
        if (q.expected_reason >= 0 && q.expected_reason != q.reason)
          fail($sformatf("reference model gives reason %0d where the test expects %0d: %s",
                         q.reason, q.expected_reason, q.describe()));
        waiting.delete(position);
        item = new();
        item.item = q;
        pending.push_back(item);
        expected.push_back(item);
        desc_queue.push_back(item);
        foreach (q.records[r])
          chunk_queue.push_back(q.records[r]);
        last_release_cycle = now;
        budget--;
      end

      if (desc_valid && desc_ready) begin
        desc_current.desc_cycle = now;
        slice_descriptors[desc_current.item.slice()]++;
        accepted++;
        desc_current = null;
      end
      if (desc_current == null) begin
        if (desc_queue.size() > 0 && !random.chance(desc_gap)) begin
          desc_current = desc_queue.pop_front();
          desc_valid <= 1;
          desc_data <= desc_current.item.descriptor();
        end else begin
          desc_valid <= 0;
          desc_data <= {random.word(), random.word(), random.word(), random.word()};
        end
      end

      // chunk beats
      if (chunk_valid && chunk_ready) begin
        if (desc_valid && !desc_ready)
          full_stall_with_chunks++;
        beat_pending = 0;
      end
      if (!beat_pending) begin
        if (chunk_queue.size() > 0 && !chunk_hold && chunk_allowance != 0 && !random.chance(chunk_gap)) begin
          logic [383:0] beat;
          int           lanes;
          lanes = lanes_random ? random.range(1, 4) : beat_lanes;
          if (chunk_allowance > 0 && lanes > chunk_allowance)
            lanes = chunk_allowance;
          for (int lane = 0; lane < 4; lane++) begin
            logic [95:0] filler;
            chunk_record record;
            filler = {random.word(), random.word(), random.word()};
            filler[95] = 1'b0;
            if (lane < lanes && chunk_queue.size() > 0) begin
              record = chunk_queue.pop_front();
              beat[96*lane +: 96] = record.pack();
              if (chunk_allowance > 0)
                chunk_allowance--;
            end else
              beat[96*lane +: 96] = filler;
          end
          chunk_valid <= 1;
          chunk_data <= beat;
          beat_pending = 1;
        end else
          chunk_valid <= 0;
      end
    end
  end

  // OUTPUTS DEFINED
  // Every output is undefined until the first reset has acted, so the core
  // ports are judged only after rst_n has been low at RESET_LATENCY edges of
  // clk, and the AXI4-Lite ports after rst_axi_n has been low at three edges
  // of clk_axi.
  int  core_power_edges = 0;
  int  axi_power_edges = 0;
  wire core_defined = core_power_edges >= RESET_LATENCY;
  wire axi_defined = axi_power_edges >= 3;

  always @(posedge clk)
    if (!rst_n && !core_defined)
      core_power_edges <= core_power_edges + 1;

  always @(posedge clk_axi)
    if (!rst_axi_n && !axi_defined)
      axi_power_edges <= axi_power_edges + 1;

  // VERDICT SINK AND SCOREBOARD
  // A verdict taken while rst_n is low belongs to traffic that the reset drops
  always @(posedge clk) begin
    longint now;
    now = cycle;
    if (verdict_valid && !verdict_waiting)
      verdict_rise_cycle = now - 1;
    verdict_waiting = verdict_valid && !verdict_ready;
    if (core_defined && verdict_valid && verdict_ready && rst_n) begin
      flight item;
      if (expected.size() == 0)
        fail($sformatf("verdict for tag %04h with no packet in flight", verdict_tag));
      item = expected.pop_front();

      // A data packet that meets its association's teardown by a scrubber
      // may find it gone, and then every later packet of it must too
      if (item.item.scrub_race && item.item.association >= 0) begin
        if (verdict_tag === item.item.packet_tag && !verdict_accept && verdict_reason === 4'(NO_ASSOCIATION) &&
            item.item.reason == ACCEPTED) begin
          model.verdict_count[ACCEPTED]--;
          model.verdict_count[NO_ASSOCIATION]++;
          item.item.reason = NO_ASSOCIATION;
        end
        if (race_outcome.exists(item.item.association) && race_outcome[item.item.association] != item.item.reason)
          fail($sformatf("association %0d gave reason %0d after reason %0d while the scrubber ran: %s",
                         item.item.association, item.item.reason, race_outcome[item.item.association],
                         item.item.describe()));
        race_outcome[item.item.association] = item.item.reason;
      end
      if (verdict_tag !== item.item.packet_tag || verdict_accept !== (item.item.reason == ACCEPTED) ||
          verdict_reason !== 4'(item.item.reason))
        fail($sformatf("verdict tag %04h accept %0d reason %0d, expected tag %04h accept %0d reason %0d for %s",
                       verdict_tag, verdict_accept, verdict_reason, item.item.packet_tag,
                       item.item.reason == ACCEPTED, item.item.reason, item.item.describe()));
      if (item.desc_cycle < 0)
        fail($sformatf("verdict for tag %04h before its descriptor was taken", verdict_tag));
      item.verdict_cycle = now;
      item.done = 1;
      item.settle_cycle = now + (item.item.free_home >= 0 ? FREE_SETTLE_CYCLES : SETTLE_CYCLES);
      verdict_total++;
      last_verdict_cycle = now;
      slice_chunks[item.item.slice()] += item.item.records.size();
      // Address records are no chunks, so they earn no allowance
      if (measure_latency) begin
        longint latency;
        latency = verdict_rise_cycle - item.desc_cycle;
        if (item.item.chunk_count() > 1)
          latency -= item.item.chunk_count() - 1;
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_worst_packet = item.item.describe();
        end
        if (latency_bound && latency > 20)
          fail($sformatf("isolated packet took %0d cycles from descriptor to verdict, beyond 20 and one per further chunk: %s",
                         latency, item.item.describe()));
      end
    end
    if (expected.size() == 0)
      last_verdict_cycle = now;
    if (accepted - verdict_total > most_in_flight)
      most_in_flight = int'(accepted - verdict_total);
    if (accepted - verdict_total > 65)
      fail($sformatf("%0d packets in flight, more than 64 and the port register", accepted - verdict_total));
    verdict_ready <= !verdict_hold && random.chance(ready_percent);
  end

  // STREAM PROTOCOL
  logic         last_verdict_valid = 0;
  logic         last_verdict_ready = 0;
  logic [20:0]  last_verdict_fields = '0;

  always @(posedge clk) begin
    if (core_defined && rst_n && last_verdict_valid && !last_verdict_ready) begin
      assert (verdict_valid)
      else fail("verdict_valid fell before verdict_ready");
      assert ({verdict_tag, verdict_accept, verdict_reason} == last_verdict_fields)
      else fail("verdict fields changed while verdict_valid waited for verdict_ready");
    end
    last_verdict_valid <= verdict_valid && rst_n && core_defined;
    last_verdict_ready <= verdict_ready;
    last_verdict_fields <= {verdict_tag, verdict_accept, verdict_reason};
  end

  // RESET BEHAVIOUR AT THE CORE PORTS
  int     core_low_edges = 0;
  longint core_release_cycle = 0;

  always @(posedge clk) begin
    if (core_defined && core_low_edges >= RESET_LATENCY) begin
      assert (!desc_ready && !chunk_ready)
      else fail("desc_ready or chunk_ready high during rst_n");
      assert (!verdict_valid)
      else fail("verdict_valid high during rst_n");
    end
    if (core_defined && rst_n && cycle < core_release_cycle + SWEEP_CYCLES) begin
      assert (!desc_ready && !chunk_ready)
      else fail($sformatf("desc_ready or chunk_ready high %0d cycles after rst_n, during the index sweep",
                          cycle - core_release_cycle));
      assert (!verdict_valid)
      else fail("verdict_valid high during the index sweep");
    end
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
  end

  // AXI4-LITE MASTER STATE
  int  axi_generation = 0;
  int  axi_ready_percent = 70;

  // Requests from the master's tasks reach the pins at the falling edge of
  // clk_axi through nonblocking assignments, away from the rising edge.
  logic        master_awvalid = 0;
  logic [11:0] master_awaddr = '0;
  logic        master_wvalid = 0;
  logic [31:0] master_wdata = '0;
  logic [3:0]  master_wstrb = '0;
  logic        master_bready = 0;
  logic        master_arvalid = 0;
  logic [11:0] master_araddr = '0;
  logic        master_rready = 0;

  always @(negedge clk_axi) begin
    axi_awvalid <= master_awvalid && rst_axi_n;
    axi_awaddr <= master_awaddr;
    axi_wvalid <= master_wvalid && rst_axi_n;
    axi_wdata <= master_wdata;
    axi_wstrb <= master_wstrb;
    axi_bready <= master_bready;
    axi_arvalid <= master_arvalid && rst_axi_n;
    axi_araddr <= master_araddr;
    axi_rready <= master_rready;
  end

  typedef struct {
    longint      cycle;
    logic        awvalid;
    logic        wvalid;
    logic        arvalid;
    logic        awready;
    logic        wready;
    logic        arready;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        rvalid;
    logic        rready;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } axi_sample_t;
  axi_sample_t sampled;

  always @(posedge clk_axi) begin
    sampled.cycle = axi_cycle;
    sampled.awvalid = axi_awvalid;
    sampled.wvalid = axi_wvalid;
    sampled.arvalid = axi_arvalid;
    sampled.awready = axi_awready;
    sampled.wready = axi_wready;
    sampled.arready = axi_arready;
    sampled.bvalid = axi_bvalid;
    sampled.bready = axi_bready;
    sampled.bresp = axi_bresp;
    sampled.rvalid = axi_rvalid;
    sampled.rready = axi_rready;
    sampled.rresp = axi_rresp;
    sampled.rdata = axi_rdata;
  end

  // AXI4-LITE PROTOCOL AND RESET BEHAVIOUR
  int          axi_low_edges = 0;
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [33:0] last_read_fields = '0;
  int          writes_open = 0;
  int          write_addresses = 0;
  int          write_data = 0;
  int          reads_open = 0;

  always @(posedge clk_axi) begin
    if (axi_defined && rst_axi_n && axi_low_edges == 0) begin
      if (last_bvalid && !last_bready) begin
        assert (axi_bvalid)
        else fail("axi_bvalid fell before axi_bready");
        assert (axi_bresp == last_bresp)
        else fail("axi_bresp changed while axi_bvalid waited");
      end
      if (last_rvalid && !last_rready) begin
        assert (axi_rvalid)
        else fail("axi_rvalid fell before axi_rready");
        assert ({axi_rdata, axi_rresp} == last_read_fields)
        else fail("axi_rdata or axi_rresp changed while axi_rvalid waited");
      end
    end
    if (axi_defined && axi_low_edges >= 3) begin
      assert (!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
      else fail("an axi ready or valid output is high during rst_axi_n");
    end
    // the other half of a write taken before the reset may still be taken
    if (axi_defined && core_low_edges >= AXI_RESET_LATENCY) begin
      assert (!(axi_awvalid && axi_awready && write_data == 0) && !(axi_wvalid && axi_wready && write_addresses == 0) &&
              !(axi_arvalid && axi_arready))
      else fail($sformatf("the AXI4-Lite slave took a new transfer %0d clk cycles into rst_n", core_low_edges));
    end

    // every transfer taken is answered once
    if (!axi_defined || !rst_axi_n || axi_low_edges > 0) begin
      writes_open = 0;
      write_addresses = 0;
      write_data = 0;
      reads_open = 0;
    end else begin
      if (axi_awvalid && axi_awready)
        write_addresses++;
      if (axi_wvalid && axi_wready)
        write_data++;
      while (write_addresses > 0 && write_data > 0) begin
        write_addresses--;
        write_data--;
        writes_open++;
      end
      if (axi_bvalid && axi_bready) begin
        if (writes_open == 0)
          fail("write response without a write");
        writes_open--;
      end
      if (axi_arvalid && axi_arready)
        reads_open++;
      if (axi_rvalid && axi_rready) begin
        if (reads_open == 0)
          fail("read response without a read");
        reads_open--;
      end
      if (writes_open > 1 || reads_open > 1)
        fail("more than one write or read open at the slave");
    end

    axi_low_edges <= rst_axi_n ? 0 : axi_low_edges + 1;
    last_bvalid <= axi_bvalid;
    last_bready <= axi_bready;
    last_bresp <= axi_bresp;
    last_rvalid <= axi_rvalid;
    last_rready <= axi_rready;
    last_read_fields <= {axi_rdata, axi_rresp};
  end

  // RESETS
  // Traffic stops at the assertion and restarts at a packet boundary after it
  function automatic void flush_traffic();
    waiting.delete();
    desc_queue.delete();
    chunk_queue.delete();
  endfunction

  // SEQUENCES
  class sequences;

    // AXI4-LITE MASTER

    // Outputs are judged as sampled at the edge and inputs change a tenth
    // of a period after it, away from the edge.
    task axi_edge();
      @(posedge clk_axi);
      #(period_ns * 0.1);
    endtask

    task axi_address_phase(input bit is_write, input logic [11:0] address, input int delay,
                           input int generation, output longint taken);
      taken = -1;
      repeat (delay + 1)
        axi_edge();
      if (generation != axi_generation)
        return;
      if (is_write) begin
        master_awaddr = address;
        master_awvalid = 1;
      end else begin
        master_araddr = address;
        master_arvalid = 1;
      end
      forever begin
        axi_edge();
        if (generation != axi_generation)
          return;
        if (is_write ? sampled.awvalid && sampled.awready : sampled.arvalid && sampled.arready)
          break;
      end
      taken = sampled.cycle;
      if (is_write)
        master_awvalid = 0;
      else
        master_arvalid = 0;
    endtask

    task axi_data_phase(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                        input int generation, output longint taken);
      taken = -1;
      repeat (delay + 1)
        axi_edge();
      if (generation != axi_generation)
        return;
      master_wdata = data;
      master_wstrb = strobe;
      master_wvalid = 1;
      forever begin
        axi_edge();
        if (generation != axi_generation)
          return;
        if (sampled.wvalid && sampled.wready)
          break;
      end
      taken = sampled.cycle;
      master_wvalid = 0;
    endtask

    // order 0 address and data together, 1 address first, 2 data first
    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                   input int order, output int response, output longint complete);
      int     generation;
      longint address_taken;
      longint data_taken;
      int     address_delay = order == 2 ? random.range(1, 3) : 0;
      int     data_delay = order == 1 ? random.range(1, 3) : 0;
      int     waited = 0;
      response = -1;
      complete = -1;
      while (!rst_axi_n || !rst_axi_n_request)
        axi_edge();
      generation = axi_generation;
      fork
        axi_address_phase(1, address, address_delay, generation, address_taken);
        axi_data_phase(data, strobe, data_delay, generation, data_taken);
      join
      if (generation != axi_generation)
        return;
      complete = address_taken > data_taken ? address_taken : data_taken;
      master_bready = random.chance(axi_ready_percent);
      forever begin
        axi_edge();
        if (generation != axi_generation)
          break;
        if (sampled.bvalid && sampled.bready) begin
          response = int'(sampled.bresp);
          break;
        end
        if (++waited > 200)
          fail($sformatf("no write response for address %03h", address));
        master_bready = random.chance(axi_ready_percent);
      end
      if (generation == axi_generation)
        master_bready = 0;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                  output longint complete);
      int generation;
      int waited = 0;
      response = -1;
      data = '0;
      while (!rst_axi_n || !rst_axi_n_request)
        axi_edge();
      generation = axi_generation;
      axi_address_phase(0, address, 0, generation, complete);
      if (generation != axi_generation)
        return;
      master_rready = random.chance(axi_ready_percent);
      forever begin
        axi_edge();
        if (generation != axi_generation)
          break;
        if (sampled.rvalid && sampled.rready) begin
          response = int'(sampled.rresp);
          data = sampled.rdata;
          break;
        end
        if (++waited > 200)
          fail($sformatf("no read response for address %03h", address));
        master_rready = random.chance(axi_ready_percent);
      end
      if (generation == axi_generation)
        master_rready = 0;
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data, input int want = OKAY);
      int     response;
      longint complete;
      axi_read(address, data, response, complete);
      if (response != want)
        fail($sformatf("read of %03h answered %0d, expected %0d", address, response, want));
      if (response == SLVERR && data != 0)
        fail($sformatf("read of %03h answered SLVERR with data %08h", address, data));
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF, input int want = OKAY);
      int     response;
      longint complete;
      axi_write(address, data, strobe, random.range(0, 2), response, complete);
      if (response != want)
        fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response, want));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      read_register(address, data);
      if (data !== value)
        fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, value));
    endtask

    // RESETS
    task assert_core_reset(input real phase);
      @(posedge clk);
      #(period_ns * phase);
      rst_n_request = 0;
      core_reset_active = 1;
      flush_traffic();
    endtask

    task release_core_reset(input real phase);
      @(posedge clk);
      #(period_ns * phase);
      rst_n_request = 1;
      core_release_cycle = cycle + 1;
      flush_traffic();
      foreach (slice_descriptors[s])
        slice_descriptors[s] = 0;
      chunk_allowance = -1;
      expected.delete();
      pending.delete();
      model.reset();
      core_reset_active = 0;
      last_verdict_cycle = cycle;
      accepted = 0;
      verdict_total = 0;
    endtask

    task assert_axi_reset(input real phase);
      @(posedge clk_axi);
      #(period_ns * phase);
      rst_axi_n_request = 0;
      axi_generation++;
      master_awvalid = 0;
      master_wvalid = 0;
      master_arvalid = 0;
      master_bready = 0;
      master_rready = 0;
    endtask

    task release_axi_reset(input real phase);
      @(posedge clk_axi);
      #(period_ns * phase);
      rst_axi_n_request = 1;
    endtask

    task core_reset(input int length, input real phase);
      assert_core_reset(phase);
      repeat (length - 1)
        @(posedge clk);
      release_core_reset(phase);
    endtask

    task axi_reset(input int length, input real phase);
      assert_axi_reset(phase);
      repeat (length - 1)
        @(posedge clk_axi);
      release_axi_reset(phase);
    endtask

    task both_resets(input real phase);
      fork
        core_reset(CORE_RESET_CYCLES, phase);
        axi_reset(AXI_RESET_CYCLES, phase);
      join
    endtask

    task wait_sweep();
      logic [31:0] status;
      int tries = 0;
      do begin
        read_register(STATUS_ADDRESS, status);
        if (++tries > 200)
          fail("STATUS never shows the index sweep done");
      end while (!status[0]);
    endtask

    // TRAFFIC HELPERS
    task wait_cycles(input int count);
      repeat (count)
        @(posedge clk);
    endtask

    task wait_drained();
      while (waiting.size() > 0 || desc_queue.size() > 0 || desc_current != null || chunk_queue.size() > 0 ||
             beat_pending || expected.size() > 0)
        @(posedge clk);
    endtask

    task settle();
      wait_drained();
      while (pending.size() > 0)
        @(posedge clk);
      wait_cycles(4);
    endtask

    task send(input packet item);
      waiting.push_back(item);
    endtask

    task expect_packet(input packet item, input int reason, input string label);
      item.expected_reason = reason;
      item.label = label;
      waiting.push_back(item);
    endtask

    function logic [15:0] take_tag();
      tag_counter += 16'd1;
      return tag_counter;
    endfunction

    function logic [19:0] fresh_handle(logic [19:0] wanted);
      logic [19:0] handle = wanted;
      while (used_handles.exists(handle) || handle == 0)
        handle = 20'(random.word());
      used_handles[handle] = handle;
      return handle;
    endfunction

    function logic [31:0] fresh_tag();
      logic [31:0] tag;
      do
        tag = random.word();
      while (tag == 0);
      return tag;
    endfunction

    // An association with its first pair hashed to the given index slice and set
    function association_info new_association(int slice, int set_index = -1);
      association_info item = new();
      int target;
      do begin
        item.remote_handles.delete();
        item.local_handles.delete();
        item.remote_port = 16'(random.word());
        item.local_port = 16'(random.word());
        item.remote_handles.push_back(fresh_handle(20'(random.word())));
        item.local_handles.push_back(fresh_handle(20'(random.word())));
        target = (slice << 8) | (set_index < 0 ? random.range(0, 255) : set_index);
        item.local_port[9:0] ^= 10'(item.hash(0, 0) ^ target);
      end while (used_keys.exists(item.key(0, 0)));
      used_keys[item.key(0, 0)] = 1;
      known_associations.push_back(item);
      item.local_tag = fresh_tag();
      do
        item.remote_tag = fresh_tag();
      while (item.remote_tag == item.local_tag);
      item.serial = fresh_tag();
      return item;
    endfunction

    // Handle bits 17:8 fold onto hash bits 9:0, so one xor places a pair
    function void add_remote(association_info item, int target = -1);
      logic [19:0] handle;
      logic [9:0]  current;
      do begin
        handle = 20'(random.word());
        current = key_hash(make_key(handle, item.local_handles[0], item.remote_port, item.local_port));
        if (target >= 0)
          handle ^= {2'b00, current ^ 10'(target), 8'h00};
      end while (used_handles.exists(handle) || handle == 0);
      void'(fresh_handle(handle));
      item.remote_handles.push_back(handle);
    endfunction

    function void add_local(association_info item, int target = -1);
      logic [19:0] handle;
      logic [9:0]  current;
      do begin
        handle = 20'(random.word());
        current = key_hash(make_key(item.remote_handles[0], handle, item.remote_port, item.local_port));
        if (target >= 0)
          handle ^= {2'b00, current ^ 10'(target), 8'h00};
      end while (used_handles.exists(handle) || handle == 0);
      void'(fresh_handle(handle));
      item.local_handles.push_back(handle);
    endfunction

    function packet new_packet(association_info item, int remote = 0, int local_index = 0,
                                         bit inbound = 1);
      packet result = new();
      result.remote_handle = item.remote_handles[remote];
      result.local_handle = item.local_handles[local_index];
      result.remote_port = item.remote_port;
      result.local_port = item.local_port;
      result.inbound = inbound;
      result.init = 0;
      result.vtag = inbound ? item.local_tag : item.remote_tag;
      result.packet_tag = take_tag();
      return result;
    endfunction

    function int reading_chunk();
      int pick = random.range(0, 19);
      if (pick < 12)
        return DATA;
      case (pick)
        12: return SACK;
        13: return HEARTBEAT;
        14: return HEARTBEAT_ACK;
        15: return ERROR;
        16: return ASCONF_ACK;
        17: return 8'h80 | random.range(1, 63);
        18: return 8'hC0 | random.range(2, 63);
        default: return DATA;
      endcase
    endfunction

    function packet data_packet(association_info item, int remote = 0, int local_index = 0,
                                          bit inbound = 1, int chunks = 1, bit only_data = 0);
      packet result = new_packet(item, remote, local_index, inbound);
      for (int i = 0; i < chunks; i++) begin
        int chunk_type = only_data ? DATA : reading_chunk();
        result.chunk(chunk_type, minimum_length(chunk_type) + random.range(0, 1200), random.word(),
                     random.range(0, 255));
      end
      return result;
    endfunction

    function packet init_packet(association_info item, bit inbound, bit addresses, int remote = 0,
                                          int local_index = 0);
      packet result = new_packet(item, remote, local_index, inbound);
      result.init = 1;
      result.vtag = 0;
      result.chunk(INIT, 20 + random.range(0, 200), inbound ? item.remote_tag : item.local_tag);
      if (addresses) begin
        if (inbound)
          foreach (item.remote_handles[i])
            result.address(KIND_ADD, item.remote_handles[i]);
        else
          foreach (item.local_handles[i])
            result.address(KIND_ADD, item.local_handles[i]);
      end
      return result;
    endfunction

    function packet init_ack_packet(association_info item, bit inbound, bit addresses, int remote = 0,
                                              int local_index = 0);
      packet result = new_packet(item, remote, local_index, inbound);
      result.chunk(INIT_ACK, 20 + random.range(0, 200), inbound ? item.remote_tag : item.local_tag);
      if (addresses) begin
        if (inbound)
          foreach (item.remote_handles[i])
            result.address(KIND_ADD, item.remote_handles[i]);
        else
          foreach (item.local_handles[i])
            result.address(KIND_ADD, item.local_handles[i]);
      end
      return result;
    endfunction

    function packet control_packet(association_info item, int chunk_type, bit inbound, int remote = 0,
                                             int local_index = 0, int flags = 0);
      packet result = new_packet(item, remote, local_index, inbound);
      result.chunk(chunk_type, minimum_length(chunk_type) + random.range(0, 40), random.word(), flags);
      return result;
    endfunction

    // T bit set, with the given tag
    function packet t_bit_packet(association_info item, int chunk_type, bit inbound, logic [31:0] vtag,
                                 int remote = 0, int local_index = 0);
      packet result = control_packet(item, chunk_type, inbound, remote, local_index, 1);
      result.vtag = vtag;
      return result;
    endfunction

    // The frozen walker refuses every T bit, the reflected tag rule checks the tag
    function int t_bit_outcome(int reflected_outcome);
      return model.reflected_tag_rule ? reflected_outcome : T_BIT;
    endfunction

    // Four-way handshake on the first pair, each side listing all its handles
    task open_association(input association_info item, input bit remote_initiates = 1,
                                    input bit addresses = 1);
      send(init_packet(item, remote_initiates, addresses));
      send(init_ack_packet(item, !remote_initiates, addresses));
      send(control_packet(item, COOKIE_ECHO, remote_initiates));
      send(control_packet(item, COOKIE_ACK, !remote_initiates));
    endtask

    // Handshakes of many associations, each step for all before the next
    task open_many(input association_info items[$], input bit addresses = 1);
      bit remote_initiates[$];
      foreach (items[i])
        remote_initiates.push_back(random.chance(50));
      foreach (items[i])
        send(init_packet(items[i], remote_initiates[i], addresses));
      foreach (items[i])
        send(init_ack_packet(items[i], !remote_initiates[i], addresses));
      foreach (items[i])
        send(control_packet(items[i], COOKIE_ECHO, remote_initiates[i]));
      foreach (items[i])
        send(control_packet(items[i], COOKIE_ACK, !remote_initiates[i]));
    endtask

    function void set_rates(int descriptor_gap, int beat_gap, int ready, bit random_lanes);
      desc_gap = descriptor_gap;
      chunk_gap = beat_gap;
      ready_percent = ready;
      lanes_random = random_lanes;
    endfunction

    // COUNTERS
    task check_counters();
      logic [31:0] data;
      expect_register(PACKETS_ADDRESS, 32'(model.packets), "PACKETS");
      expect_register(VERDICTS_ADDRESS, 32'(model.verdicts), "VERDICTS");
      for (int r = 0; r < 12; r++)
        expect_register(VERDICT_COUNT_ADDRESS + 12'(4 * r), 32'(model.verdict_count[r]),
                        $sformatf("VERDICT_COUNT[%0d]", r));
      for (int s = 0; s < 5; s++)
        expect_register(UPDATE_COUNT_ADDRESS + 12'(4 * s), 32'(model.update_count[s]),
                        $sformatf("UPDATE_COUNT[%0d]", s));
      expect_register(STORE_FULL_ADDRESS, 32'(model.store_full), "STORE_FULL");
      expect_register(SCRUB_ADDRESS, 32'(model.scrub_teardown), "SCRUB_TEARDOWN");
    endtask

    // An empty packet passes every check but the association's, so it
    // shows whether each pair still finds a live record
    task probe_associations();
      set_rates(0, 0, 100, 1);
      foreach (known_associations[i])
        for (int r = 0; r < known_associations[i].remote_handles.size(); r++)
          for (int l = 0; l < known_associations[i].local_handles.size(); l++) begin
            packet item = new_packet(known_associations[i], r, l, random.chance(50));
            item.empty();
            send(item);
          end
      settle();
    endtask

    task finish_run();
      logic [31:0] status;
      settle();
      probe_associations();
      wait_cycles(300);
      check_counters();
      read_register(STATUS_ADDRESS, status);
      if (status !== 32'h3)
        fail($sformatf("STATUS reads %08h when idle, expected 00000003", status));
      $display("run %s: %0d packets, %0d cycles, at most %0d in flight", test_name, model.packets, cycle,
               most_in_flight);
      $display("verdicts by reason %p, updates by status %p, store full %0d, scrubbed %0d", model.verdict_count,
               model.update_count, model.store_full, model.scrub_teardown);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // TEST: WORKLOAD
    task measure_window(input int warm_verdicts, input int window, output longint count,
                                  output int least_slice);
      longint start_verdicts;
      int     start_chunks[4];
      longint phase_start = verdict_total;
      while (verdict_total < phase_start + warm_verdicts)
        @(posedge clk);
      start_verdicts = verdict_total;
      foreach (start_chunks[s])
        start_chunks[s] = slice_chunks[s];
      wait_cycles(window);
      count = verdict_total - start_verdicts;
      least_slice = 1 << 30;
      foreach (start_chunks[s])
        if (slice_chunks[s] - start_chunks[s] < least_slice)
          least_slice = slice_chunks[s] - start_chunks[s];
    endtask

    task test_workload();
      association_info items[$];
      association_info by_slice[4][$];
      association_info remote_elsewhere[$];
      association_info one_slice[$];
      association_info deleting;
      logic [19:0]     remote_pool[$];
      logic [19:0]     local_pool[$];
      longint count;
      int     least;
      int     window = 1500;
      int     descriptor_rate;
      int     verdict_rate;

      // many single-homed associations, sixteen on each slice
      for (int i = 0; i < 64; i++) begin
        association_info item = new_association(i % 4);
        items.push_back(item);
        by_slice[i % 4].push_back(item);
      end
      set_rates(0, 0, 100, 0);
      open_many(items, 0);
      settle();

      // one-chunk packets over many associations
      for (int i = 0; i < 2600; i++) begin
        association_info item = items[random.range(0, items.size() - 1)];
        send(data_packet(item, 0, 0, random.chance(50), 1, 1));
      end
      measure_window(400, window, count, least);
      $display("FIGURE packets_per_kcycle %0d", count * 1000 / window);
      settle();

      // four-chunk packets spread evenly over the slices
      for (int i = 0; i < 2200; i++) begin
        association_info item = by_slice[i % 4][random.range(0, 15)];
        send(data_packet(item, 0, 0, random.chance(50), 4, 1));
      end
      measure_window(400, window, count, least);
      $display("FIGURE slice_chunks_per_kcycle %0d", least * 1000 / window);
      settle();

      // one association on one address pair
      for (int i = 0; i < 2200; i++)
        send(data_packet(items[5], 0, 0, random.chance(50), 1, 1));
      measure_window(400, window, count, least);
      $display("FIGURE hot_packets_per_kcycle %0d", count * 1000 / window);
      settle();

      // distinct associations walked on one slice with their records at
      // another home, so every packet takes a slot for a whole round trip
      for (int i = 0; i < 40; i++) begin
        association_info item = new_association(i % 2 == 0 ? 0 : 3);
        add_remote(item, (1 << 8) | random.range(0, 255));
        remote_elsewhere.push_back(item);
      end
      open_many(remote_elsewhere, 1);
      settle();
      for (int i = 0; i < 1400; i++)
        send(data_packet(remote_elsewhere[i % 40], 1, 0, random.chance(50), 1, 1));
      measure_window(300, 800, count, least);
      $display("one slice, records at other homes: %0d packets per 1000 cycles", count * 1000 / 800);
      settle();

      // distinct associations with keys and records all at slice 0
      one_slice = by_slice[0];
      for (int i = 0; i < 48; i++)
        one_slice.push_back(new_association(0, (5 * i) % 256));
      open_many(one_slice[16:$], 0);
      settle();
      one_slice_rate(one_slice, descriptor_rate, verdict_rate);
      $display("one slice, %0d associations in turn: %0d descriptors and %0d verdicts per 1000 cycles",
               one_slice.size(), descriptor_rate, verdict_rate);
      $display("FIGURE one_slice_packets_per_kcycle %0d", descriptor_rate < verdict_rate ? descriptor_rate : verdict_rate);
      if (descriptor_rate < 1000)
        fail($sformatf("one slice took %0d descriptors in 1000 cycles of distinct associations, expected one a cycle",
                       descriptor_rate));

      // isolated packets of one to four chunks
      measure_latency = 1;
      for (int i = 0; i < 32; i++) begin
        association_info item = items[random.range(0, items.size() - 1)];
        send(data_packet(item, 0, 0, random.chance(50), 1 + i % 4, i % 2));
        wait_drained();
        wait_cycles(random.range(0, 30));
      end

      // isolated handshakes and ASCONFs with one to seven address records
      for (int count = 1; count <= 7; count++)
        address_round(new_association(count % 4), count);

      // isolated ASCONFs of deletes only, and one mixed order from each side
      delete_order_association(deleting, remote_pool, local_pool);
      for (int count = 1; count <= 7; count++)
        asconf_order(deleting, remote_pool, local_pool, count % 2, count, (1 << count) - 1);
      asconf_order(deleting, remote_pool, local_pool, 1, 7, 'b0101110);
      asconf_order(deleting, remote_pool, local_pool, 0, 7, 'b0101110);
      measure_latency = 0;
      $display("worst latency %0d cycles: %s", latency_worst, latency_worst_packet);
      $display("FIGURE latency_cycles %0d", latency_worst);
      attached_latency(by_slice[0]);

      // mixed readers with random timing for activity
      set_rates(20, 20, 70, 1);
      for (int i = 0; i < 800; i++) begin
        association_info item = items[random.range(0, items.size() - 1)];
        send(data_packet(item, 0, 0, random.chance(50), random.range(1, 4)));
      end
    endtask

    // ONE SLICE AT ONE PACKET A CYCLE
    // One-chunk packets of the associations in turn at the full rate of both
    // streams, counted over 1000 cycles after a warm-up of 300
    task one_slice_rate(input association_info homed[$], output int descriptor_rate, output int verdict_rate,
                        input int remote = 0);
      longint start_descriptors;
      longint start_verdicts;
      longint first = accepted;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 1500; i++)
        send(data_packet(homed[i % homed.size()], remote, 0, random.chance(50), 1, 1));
      while (accepted == first)
        @(posedge clk);
      wait_cycles(300);
      start_descriptors = accepted;
      start_verdicts = verdict_total;
      wait_cycles(1000);
      descriptor_rate = int'(accepted - start_descriptors);
      verdict_rate = int'(verdict_total - start_verdicts);
      settle();
    endtask

    // RANDOM TRAFFIC AT ONE PACKET A CYCLE
    // One-chunk DATA packets at the full rate of both streams, each of an
    // association and a direction drawn at random. Descriptors and verdicts
    // are counted in five windows of 1000 cycles after a warm-up of 300,
    // once for each of four seeds of the draw.
    task random_rate(input association_info items[$], input int first_seed);
      string missed = "";

      set_rates(0, 0, 100, 0);
      for (int draw_seed = first_seed; draw_seed < first_seed + 4; draw_seed++) begin
        random_source draw = new(draw_seed);
        longint       first = accepted;
        int           descriptors[5];
        int           verdicts[5];

        for (int i = 0; i < 5400; i++)
          send(data_packet(items[draw.range(0, items.size() - 1)], 0, 0, draw.chance(50), 1, 1));
        while (accepted == first)
          @(posedge clk);
        wait_cycles(300);
        foreach (descriptors[w]) begin
          longint start_descriptors = accepted;
          longint start_verdicts = verdict_total;
          wait_cycles(1000);
          descriptors[w] = int'(accepted - start_descriptors);
          verdicts[w] = int'(verdict_total - start_verdicts);
          if (descriptors[w] < 1000 || verdicts[w] < 1000)
            missed = {missed, $sformatf(" seed %0d kilocycle %0d: %0d descriptors and %0d verdicts;", draw_seed, w + 1,
                                        descriptors[w], verdicts[w])};
        end
        $display("random traffic, seed %0d: %0d, %0d, %0d, %0d and %0d descriptors, %0d, %0d, %0d, %0d and %0d verdicts in five kilocycles",
                 draw_seed, descriptors[0], descriptors[1], descriptors[2], descriptors[3], descriptors[4],
                 verdicts[0], verdicts[1], verdicts[2], verdicts[3], verdicts[4]);
        settle();
      end
      if (missed != "")
        fail($sformatf("random traffic below one packet a cycle, expected 1000 descriptors and 1000 verdicts in every kilocycle:%s",
                       missed));
    endtask

    // ADDRESS RECORDS
    // The sender's own handles first, then handles past the four remote or
    // two local that a record keeps
    function void list_addresses(packet result, association_info item, bit remote_side, int count);
      for (int i = 0; i < count; i++) begin
        int kept = remote_side ? item.remote_handles.size() : item.local_handles.size();
        if (i < kept)
          result.address(KIND_ADD, remote_side ? item.remote_handles[i] : item.local_handles[i]);
        else
          result.address(KIND_ADD, fresh_handle(20'(random.word())));
      end
    endfunction

    // Handshake and ASCONF of a new association, one packet at a time on an
    // idle design, each carrying the given number of address records
    task address_round(input association_info item, input int count);
      packet result;
      bit    remote_initiates = count % 2;

      while (item.remote_handles.size() < count && item.remote_handles.size() < 4)
        add_remote(item);
      while (item.local_handles.size() < count && item.local_handles.size() < 2)
        add_local(item);
      settle();
      result = new_packet(item, 0, 0, remote_initiates);
      result.init = 1;
      result.vtag = 0;
      result.chunk(INIT, 20 + random.range(0, 200), remote_initiates ? item.remote_tag : item.local_tag);
      list_addresses(result, item, remote_initiates, count);
      send(result);
      settle();
      result = new_packet(item, 0, 0, !remote_initiates);
      result.chunk(INIT_ACK, 20 + random.range(0, 200), remote_initiates ? item.local_tag : item.remote_tag);
      list_addresses(result, item, !remote_initiates, count);
      send(result);
      settle();
      send(control_packet(item, COOKIE_ECHO, remote_initiates));
      settle();
      send(control_packet(item, COOKIE_ACK, !remote_initiates));
      settle();
      result = control_packet(item, ASCONF, remote_initiates);
      result.records[0].value = fresh_tag();
      list_addresses(result, item, remote_initiates, count);
      send(result);
      settle();
    endtask

    // ATTACHED PACKET LATENCY
    // A packet whose record already has a slot attaches to it and skips the
    // fetch, so two packets of one association in consecutive cycles both
    // meet the one-chunk latency. The pair runs once on each slot of slice 0,
    // the lower slots taken by packets of records homed elsewhere.
    task attached_latency(input association_info homed[$]);
      association_info ahead[$];

      for (int i = 0; i < 9; i++) begin
        association_info item = new_association(1 + i % 3);
        add_remote(item, (0 << 8) | random.range(0, 255));
        ahead.push_back(item);
      end
      set_rates(0, 0, 100, 0);
      open_many(ahead, 1);
      settle();

      latency_worst = 0;
      measure_latency = 1;
      for (int slot = 0; slot < 10; slot++) begin
        association_info x = homed[slot];
        for (int i = 0; i < slot; i++)
          send(data_packet(ahead[i], 1, 0, random.chance(50), 1, 1));
        send(data_packet(x, 0, 0, random.chance(50), 1, 1));
        send(data_packet(x, 0, 0, random.chance(50), 1, 1));
        settle();
      end
      measure_latency = 0;
      $display("packets attached to a slot of slice 0: at most %0d cycles from descriptor to verdict", latency_worst);
      if (latency_worst > 20)
        fail($sformatf("packet behind one of its own association took %0d cycles from descriptor to verdict, beyond 20",
                       latency_worst));
    endtask

    // An index set of the slice with at least two ways free in the model
    function int set_with_room(int slice);
      int set_index;
      int used;
      do begin
        set_index = random.range(0, 255);
        used = 0;
        for (int way = 0; way < 4; way++)
          used += int'(model.index_valid[(slice << 8) | set_index][way]);
      end while (used > 2);
      return set_index;
    endfunction

    // ABORT WITH WAITERS
    // X is homed at slice 0 with pairs at every slice. A packet that ends in
    // an ABORT holds X at slice 1 while the other three slices wait for it,
    // so the freeing write-back is answered with three not-allocated
    // responses, one a cycle. A fetch of another record of the home at slice
    // 2, with an allocation right behind it, is timed to meet these answers
    // and waits for them in the home's second stage. Its grant must still
    // carry the record. The fetch's delay is swept over the cycles around the
    // write-back. A record freed ahead of the first round keeps every
    // allocation off the aborted records. The test gives the waiters'
    // outcomes, because the model would hold them back until the ABORT.
    task abort_with_waiters();
      association_info x[$];
      association_info y[$];
      association_info spare;
      packet item;
      int    waiter_pairs[3] = '{0, 2, 3};

      set_rates(0, 0, 100, 0);
      spare = new_association(0, set_with_room(0));
      send(init_packet(spare, 1, 0));
      for (int i = 0; i < 17; i++) begin
        x.push_back(new_association(0, set_with_room(0)));
        for (int s = 1; s < 4; s++)
          add_remote(x[i], (s << 8) | set_with_room(s));
        y.push_back(new_association(0, set_with_room(0)));
        add_remote(y[i], (2 << 8) | set_with_room(2));
      end
      open_many(x, 1);
      open_many(y, 1);
      settle();
      send(control_packet(spare, ABORT, 0));
      settle();

      foreach (x[i]) begin
        association_info z = new_association(0, set_with_room(0));
        item = data_packet(x[i], 1, 0, 1, 8, 1);
        item.chunk(ABORT, 8, 0);
        expect_packet(item, ACCEPTED, "abort held against three waiters");
        foreach (waiter_pairs[w]) begin
          item = data_packet(x[i], waiter_pairs[w], 0, 1, 1, 1);
          item.scripted = 1;
          expect_packet(item, NO_ASSOCIATION, "waiter of an aborted record");
        end
        wait_descriptors();
        wait_cycles(24 + i);
        expect_packet(data_packet(y[i], 1, 0, 1, 1, 1), ACCEPTED, "fetch that meets the not-allocated answers");
        expect_packet(init_packet(z, 1, 0), ACCEPTED, "allocation behind the fetch");
        settle();
      end
    endtask

    // TEST: CONTENTION
    // Associations with two pairs on different slices. Data, and address
    // additions that commute, give the same outcome in every order of the
    // two slices' grants.
    function association_info two_slice_association(int first, int second);
      association_info item = new_association(first);
      add_remote(item, (second << 8) | random.range(0, 255));
      return item;
    endfunction

    // Two remote additions through the first pair and one local addition
    // through the second, mixed with data on both pairs of each association
    task commuting_additions(input association_info items[$]);
      packet batch[$];
      foreach (items[k]) begin
        association_info x = items[k];
        packet item;
        for (int step = 0; step < 3; step++) begin
          bit remote = step != 1;
          if (remote && x.remote_handles.size() >= 4)
            continue;
          if (!remote && x.local_handles.size() >= 2)
            continue;
          item = control_packet(x, ASCONF, remote, remote ? 0 : 1, 0);
          item.records[0].value = fresh_tag();
          if (remote) begin
            add_remote(x, (random.range(0, 3) << 8) | random.range(0, 255));
            item.address(KIND_ADD, x.remote_handles[x.remote_handles.size() - 1]);
          end else begin
            add_local(x, (random.range(0, 3) << 8) | random.range(0, 255));
            item.address(KIND_ADD, x.local_handles[1]);
          end
          batch.push_back(item);
          batch.push_back(data_packet(x, remote ? 1 : 0, 0, random.chance(50), random.range(1, 3)));
        end
      end
      // interleave the associations
      for (int i = 0; i < batch.size(); i++) begin
        int j = random.range(i, batch.size() - 1);
        packet swap = batch[i];
        batch[i] = batch[j];
        batch[j] = swap;
      end
      foreach (batch[i]) begin
        batch[i].commutes = 1;
        send(batch[i]);
      end
    endtask

    task test_contention();
      association_info items[$];
      association_info crossed[$];
      association_info filler[4][$];
      int              second_slice[$];
      association_info x;
      association_info y;
      association_info z;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 12; i++) begin
        second_slice.push_back((i % 4 + 1 + i / 4) % 4);
        items.push_back(two_slice_association(i % 4, second_slice[i]));
      end

      // pairs of associations crossed over two slices: X at A and B, Y at B and A
      for (int i = 0; i < 8; i++) begin
        int first = i % 4;
        int second = (i % 4 + 1 + i / 4) % 4;
        crossed.push_back(two_slice_association(first, second));
        crossed.push_back(two_slice_association(second, first));
      end
      for (int i = 0; i < 8; i++)
        filler[i % 4].push_back(new_association(i % 4));
      z = new_association(1);
      add_remote(z, (2 << 8) | random.range(0, 255));
      open_many(items, 1);
      open_many(crossed, 1);
      for (int s = 0; s < 4; s++)
        open_many(filler[s], 0);
      open_association(z, 1, 1);
      settle();

      // wound-wait judged at each request: c X@A, w X@B, d Y@B, a Y@A, e X@A, f Y@B
      for (int round = 0; round < 32; round++) begin
        int chunks = 1 + round % 4;
        x = crossed[2 * (round % 8)];
        y = crossed[2 * (round % 8) + 1];
        send(data_packet(x, 0, 0, 1, chunks));
        send(data_packet(x, 1, 0, 0, chunks));
        send(data_packet(y, 0, 0, 1, chunks));
        send(data_packet(y, 1, 0, 0, chunks));
        send(data_packet(x, 0, 0, 0, chunks));
        if (round % 2)
          send(data_packet(y, 0, 0, 1, chunks));
        if (round % 3 == 0)
          wait_drained();
      end
      wait_drained();

      // stale recalls: one association's pairs alternate with random gaps
      for (int round = 0; round < 40; round++) begin
        x = items[random.range(0, items.size() - 1)];
        for (int i = 0; i < 6; i++) begin
          send(data_packet(x, i % 2, 0, random.chance(50), random.range(1, 3)));
          wait_cycles(random.range(0, 12));
        end
      end
      wait_drained();

      // walks stalled for chunks while the other slice waits for the record,
      // with the second slice's chunk buffer filled behind the older packet
      set_rates(0, 60, 80, 1);
      for (int round = 0; round < 12; round++) begin
        int k = round % items.size();
        x = items[k];
        send(data_packet(x, 0, 0, 1, random.range(12, 24)));
        send(data_packet(x, 1, 0, 1, 1));
        for (int i = 0; i < 5; i++)
          send(data_packet(filler[second_slice[k]][i % 2], 0, 0, 1, 4));
        send(data_packet(x, 0, 0, 0, random.range(4, 8)));
        send(data_packet(x, 1, 0, 0, random.range(10, 20)));
      end
      wait_drained();

      // address additions from two slices at once: in either order every
      // pair is gained, so a lost record update shows as a missing pair
      set_rates(0, 0, 100, 0);
      commuting_additions(items);
      settle();
      foreach (items[k])
        for (int r = 0; r < items[k].remote_handles.size(); r++)
          for (int l = 0; l < items[k].local_handles.size(); l++)
            expect_packet(data_packet(items[k], r, l, random.chance(50)), ACCEPTED, "pair added under contention");
      settle();

      // every record at one home, walked at the three other slices
      begin
        association_info homed[$];
        for (int i = 0; i < 24; i++) begin
          association_info item = new_association(2);
          add_remote(item, (((i % 3 == 0) ? 0 : (i % 3 == 1) ? 1 : 3) << 8) | random.range(0, 255));
          homed.push_back(item);
        end
        open_many(homed, 1);
        settle();
        set_rates(0, 0, 100, 0);
        for (int i = 0; i < 900; i++)
          send(data_packet(homed[random.range(0, 23)], 1, 0, random.chance(50), random.range(1, 2), 1));
        commuting_additions(homed);
        settle();
        foreach (homed[k])
          for (int r = 0; r < homed[k].remote_handles.size(); r++)
            for (int l = 0; l < homed[k].local_handles.size(); l++)
              expect_packet(data_packet(homed[k], r, l, random.chance(50)), ACCEPTED, "pair added at a busy home");
        settle();
      end

      // random mix with address changes on a third association under load
      set_rates(10, 10, 80, 1);
      for (int i = 0; i < 1600; i++) begin
        if (i % 400 == 100) begin
          packet change = control_packet(z, ASCONF, 1);
          change.records[0].value = fresh_tag();
          if (z.remote_handles.size() < 3) begin
            add_remote(z, (random.range(0, 3) << 8) | random.range(0, 255));
            change.address(KIND_ADD, z.remote_handles[z.remote_handles.size() - 1]);
          end else begin
            change.address(KIND_DELETE, z.remote_handles[2]);
            z.remote_handles.delete(2);
          end
          send(change);
        end else if (i % 400 == 300) begin
          for (int r = 0; r < z.remote_handles.size(); r++)
            send(data_packet(z, r, 0, random.chance(50), 2));
        end else if (i % 2) begin
          x = crossed[random.range(0, crossed.size() - 1)];
          send(data_packet(x, random.range(0, 1), 0, random.chance(50), random.range(1, 4)));
        end else begin
          x = items[random.range(0, items.size() - 1)];
          send(data_packet(x, random.range(0, 1), 0, random.chance(50), random.range(1, 4)));
        end
        if (random.chance(5))
          wait_cycles(random.range(1, 20));
      end
      settle();
      abort_with_waiters();
    endtask

    // TEST: ADDRESSES
    task test_addresses();
      association_info a;
      association_info b;
      association_info c;
      association_info blockers[$];
      packet item;
      int shared_set;

      set_rates(10, 10, 80, 1);

      // two blockers in one set, so two pairs of one INIT compete for its last ways
      shared_set = (2 << 8) | random.range(0, 255);
      for (int i = 0; i < 2; i++)
        blockers.push_back(new_association(2, shared_set & 255));
      open_many(blockers, 0);

      // remote endpoint initiates with four addresses, local answers with two
      a = new_association(0);
      add_remote(a, shared_set);
      add_remote(a, shared_set);
      add_remote(a, (3 << 8) | random.range(0, 255));
      add_local(a, (1 << 8) | random.range(0, 255));
      open_association(a, 1, 1);

      // local endpoint initiates with two addresses, remote answers with three
      b = new_association(3);
      add_local(b, (0 << 8) | random.range(0, 255));
      add_remote(b, (1 << 8) | random.range(0, 255));
      add_remote(b, (2 << 8) | random.range(0, 255));
      open_association(b, 0, 1);
      settle();

      // every pair of both
      foreach (a.remote_handles[r])
        foreach (a.local_handles[l])
          expect_packet(data_packet(a, r, l, random.chance(50), 2), ACCEPTED, "pair of a");
      foreach (b.remote_handles[r])
        foreach (b.local_handles[l])
          expect_packet(data_packet(b, r, l, random.chance(50), 2), ACCEPTED, "pair of b");
      settle();

      // remote side: add beyond four is ignored, delete then add
      item = control_packet(a, ASCONF, 1);
      item.records[0].value = 32'h1000_0001;
      add_remote(a, (1 << 8) | random.range(0, 255));
      item.address(KIND_ADD, a.remote_handles[4]);
      item.address(KIND_DELETE, a.remote_handles[2]);
      expect_packet(item, ACCEPTED, "asconf add past four, delete");
      settle();
      expect_packet(data_packet(a, 2, 0, 1), NO_ASSOCIATION, "deleted remote pair");
      expect_packet(data_packet(a, 2, 1, 0), NO_ASSOCIATION, "deleted remote pair");
      expect_packet(data_packet(a, 4, 0, 1), NO_ASSOCIATION, "add past four ignored");
      expect_packet(data_packet(a, 3, 1, 1), ACCEPTED, "moved remote handle");
      settle();
      item = control_packet(a, ASCONF, 1);
      item.records[0].value = 32'h1000_0002;
      item.address(KIND_ADD, a.remote_handles[4]);
      expect_packet(item, ACCEPTED, "asconf add");
      settle();
      expect_packet(data_packet(a, 4, 0, 1), ACCEPTED, "added remote pair");
      expect_packet(data_packet(a, 4, 1, 0), ACCEPTED, "added remote pair");

      // same serial again is not applied
      item = control_packet(a, ASCONF, 1);
      item.records[0].value = 32'h1000_0002;
      item.address(KIND_DELETE, a.remote_handles[4]);
      expect_packet(item, ACCEPTED, "asconf retransmission");
      settle();
      expect_packet(data_packet(a, 4, 1, 1), ACCEPTED, "retransmitted delete not applied");

      // local side: delete one of two, add another, delete of the only handle
      item = control_packet(b, ASCONF, 0);
      item.records[0].value = 32'h2000_0001;
      item.address(KIND_DELETE, b.local_handles[1]);
      add_local(b, (2 << 8) | random.range(0, 255));
      item.address(KIND_ADD, b.local_handles[2]);
      item.address(KIND_ADD, b.local_handles[0]);
      expect_packet(item, ACCEPTED, "asconf local delete and add");
      settle();
      foreach (b.remote_handles[r]) begin
        expect_packet(data_packet(b, r, 1, random.chance(50)), NO_ASSOCIATION, "deleted local pair");
        expect_packet(data_packet(b, r, 2, random.chance(50)), ACCEPTED, "added local pair");
      end
      settle();
      item = control_packet(b, ASCONF, 0);
      item.records[0].value = 32'h2000_0002;
      item.address(KIND_DELETE, b.local_handles[0]);
      item.address(KIND_DELETE, b.local_handles[2]);
      expect_packet(item, ACCEPTED, "asconf delete down to one, then the only handle");
      settle();
      expect_packet(data_packet(b, 0, 0, 1), NO_ASSOCIATION, "deleted local pair");
      expect_packet(data_packet(b, 0, 2, 0), ACCEPTED, "only local handle kept");
      expect_packet(data_packet(b, 1, 2, 1), ACCEPTED, "only local handle kept");

      // an address change that is not applied after a failed ASCONF
      item = control_packet(b, ASCONF, 1, 1, 2);
      item.vtag = b.remote_tag;
      item.records[0].value = 32'h2000_0003;
      item.address(KIND_DELETE, b.remote_handles[1]);
      expect_packet(item, BAD_TAG, "asconf with the wrong tag");
      settle();
      expect_packet(data_packet(b, 1, 2, 1), ACCEPTED, "failed asconf changes nothing");

      // single-homed association on both sides, grown by ASCONF from both sides
      c = new_association(1);
      open_association(c, 0, 1);
      settle();
      item = control_packet(c, ASCONF, 0);
      item.records[0].value = 32'h3000_0001;
      add_local(c, (3 << 8) | random.range(0, 255));
      item.address(KIND_ADD, c.local_handles[1]);
      item.address(KIND_DELETE, c.local_handles[0]);
      expect_packet(item, ACCEPTED, "outbound asconf add and delete");
      item = control_packet(c, ASCONF, 1, 0, 1);
      item.records[0].value = 32'h3000_0002;
      add_remote(c, (0 << 8) | random.range(0, 255));
      item.address(KIND_ADD, c.remote_handles[1]);
      expect_packet(item, ACCEPTED, "inbound asconf add");
      settle();
      for (int r = 0; r < 2; r++) begin
        expect_packet(data_packet(c, r, 0, 1), NO_ASSOCIATION, "deleted first local handle");
        expect_packet(data_packet(c, r, 1, 0), ACCEPTED, "pair of c");
      end

      // a pair listed by a second association is present under the first
      begin
        association_info twin = new_association(2);
        twin.remote_port = c.remote_port;
        twin.local_port = c.local_port;
        twin.local_handles[0] = c.local_handles[1];
        twin.remote_handles.push_back(c.remote_handles[1]);
        send(init_packet(twin, 1, 1));
        settle();
        expect_packet(data_packet(c, 1, 1, 1), ACCEPTED, "shared pair stays with the first association");
        expect_packet(control_packet(twin, ABORT, 0), ACCEPTED, "abort of the second association");
        settle();
        expect_packet(data_packet(c, 1, 1, 0), ACCEPTED, "shared pair kept after the second's teardown");
      end

      // eight pairs on four slices for each of twelve associations opened
      // back to back, so update answers from several index slices meet
      begin
        association_info wide[$];
        for (int i = 0; i < 12; i++) begin
          association_info item = new_association(i % 4);
          for (int s = 1; s < 4; s++)
            add_remote(item, (((i + s) % 4) << 8) | random.range(0, 255));
          add_local(item, (((i + 2) % 4) << 8) | random.range(0, 255));
          wide.push_back(item);
        end
        set_rates(0, 0, 100, 0);
        open_many(wide, 1);
        settle();
        foreach (wide[k])
          for (int r = 0; r < 4; r++)
            for (int l = 0; l < 2; l++)
              expect_packet(data_packet(wide[k], r, l, random.chance(50)), ACCEPTED, "pair of a wide association");
        settle();
        set_rates(10, 10, 80, 1);
      end

      // records bundled after the address records
      item = control_packet(c, ASCONF, 1, 1, 1);
      item.records[0].value = 32'h3000_0003;
      item.address(KIND_DELETE, c.remote_handles[0]);
      item.chunk(DATA, 100, 0);
      item.chunk(HEARTBEAT, 20, 0);
      expect_packet(item, ACCEPTED, "asconf with chunks after its address records");
      settle();
      expect_packet(data_packet(c, 0, 1, 1), NO_ASSOCIATION, "deleted remote pair of c");
      expect_packet(data_packet(c, 1, 1, 1), ACCEPTED, "kept remote pair of c");
    endtask

    // SCRUBBER AGAINST PACKETS
    // Established associations are left idle until half-open sentinels of
    // the same age are scrubbed, which marks the second epoch. The third
    // follows 1024 cycles later, and data then reaches each association
    // around the time that its scrubber finds it due. Each association is
    // either torn down before its first packet or kept for good, never
    // deleted after a packet refreshed it.
    task scrub_race();
      association_info racers[$];
      association_info sentinels[$];
      association_info order[$];
      logic [31:0] base;
      logic [31:0] count;
      longint      marked;
      int          kept = 0;
      int          scrubbed = 0;

      set_rates(0, 0, 100, 1);
      for (int i = 0; i < 64; i++)
        racers.push_back(new_association(i % 4));
      open_many(racers, 0);
      for (int h = 0; h < 4; h++) begin
        sentinels.push_back(new_association(h));
        send(init_packet(sentinels[h], h % 2, 0));
      end
      settle();
      read_register(SCRUB_ADDRESS, base);
      write_register(EPOCH_ADDRESS, 32'd1);
      marked = cycle;
      do
        read_register(SCRUB_ADDRESS, count);
      while (count < base + 4 && cycle < marked + 5000);
      if (count < base + 4)
        fail("half-open sentinels not scrubbed within three periods of 1024 cycles");
      marked = cycle;
      foreach (sentinels[h])
        model.scrub(model.lookup(sentinels[h].key(0, 0)));

      // one packet for each association spread over 1200 cycles, in random order
      order = racers;
      for (int i = 0; i < order.size(); i++) begin
        int j = random.range(i, order.size() - 1);
        association_info swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      wait_cycles(400);
      foreach (order[i]) begin
        packet item = data_packet(order[i], 0, 0, random.chance(50), 1, 1);
        item.scrub_race = 1;
        send(item);
        wait_cycles(19);
      end

      // then each one every 300 cycles, which keeps a refreshed record young
      for (int round = 0; round < 5; round++) begin
        foreach (racers[i]) begin
          packet item = data_packet(racers[i], 0, 0, random.chance(50), 1, 1);
          item.scrub_race = 1;
          send(item);
          wait_cycles(4);
        end
        wait_cycles(40);
      end
      settle();
      write_register(EPOCH_ADDRESS, 32'd0);

      foreach (racers[i]) begin
        int association = model.lookup(racers[i].key(0, 0));
        if (!race_outcome.exists(association))
          fail("an association of the scrubber race saw no packet");
        if (race_outcome[association] == NO_ASSOCIATION) begin
          model.scrub(association);
          scrubbed++;
        end else
          kept++;
      end
      race_outcome.delete();
      $display("teardown: scrubber race from %0d cycles after the sentinels, %0d kept, %0d scrubbed",
               400, kept, scrubbed);
      foreach (racers[i])
        send(data_packet(racers[i], 0, 0, random.chance(50), 1, 1));
      settle();
      wait_cycles(100);
      check_counters();
    endtask

    // IDLE RECORDS OF BOTH EPOCH PARITIES
    // Eight established associations at home 0 are each walked once, 200
    // cycles apart. The walks span more than one epoch of 1024 cycles, so
    // the records carry epochs of both parities, and every one of them must
    // be scrubbed once it is three epochs old.
    task epoch_parities();
      association_info idle[$];
      logic [31:0] base;
      logic [31:0] count;
      longint      marked;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 8; i++)
        idle.push_back(new_association(0));
      open_many(idle, 0);
      settle();
      read_register(SCRUB_ADDRESS, base);
      write_register(EPOCH_ADDRESS, 32'd1);
      foreach (idle[i]) begin
        expect_packet(data_packet(idle[i], 0, 0, random.chance(50), 1, 1), ACCEPTED, "walk that sets the epoch");
        wait_drained();
        wait_cycles(200);
      end

      // the last record is three epochs old within 3072 cycles of its walk
      marked = cycle;
      do
        read_register(SCRUB_ADDRESS, count);
      while (count < base + 8 && cycle < marked + 5000);
      write_register(EPOCH_ADDRESS, 32'd0);
      if (count != base + 8)
        fail($sformatf("%0d of 8 idle established associations scrubbed %0d cycles after their last walk",
                       count - base, cycle - marked));
      foreach (idle[i]) begin
        model.scrub(model.lookup(idle[i].key(0, 0)));
        expect_packet(data_packet(idle[i], 0, 0, random.chance(50)), NO_ASSOCIATION, "idle association scrubbed");
      end
      settle();
    endtask

    // SCRUBBER HOLDS AMONG FETCHES
    // Twelve half-open associations at home 2 age for two epochs. From just
    // before the second epoch, one-chunk packets of eight established
    // associations homed at 2 keep home 2's request lane busy in about half
    // the cycles until the scrubber has torn down all twelve. Its holds and
    // releases then meet fetches of other records, and each fetch must still
    // be granted its own record.
    task scrub_holds_among_fetches();
      association_info active[$];
      association_info aged[$];
      logic [31:0]     base;
      logic [31:0]     count;
      longint          marked;
      bit              stopped = 0;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 8; i++)
        active.push_back(new_association(2));
      open_many(active, 0);
      for (int i = 0; i < 12; i++) begin
        aged.push_back(new_association(2));
        send(init_packet(aged[i], 1, 0));
      end
      settle();
      read_register(SCRUB_ADDRESS, base);
      write_register(EPOCH_ADDRESS, 32'd1);
      marked = cycle;
      wait_cycles(1900);
      set_rates(50, 0, 100, 0);
      do begin
        for (int i = 0; i < 32; i++)
          send(data_packet(active[i % 8], 0, 0, random.chance(50), 1, 1));
        wait_descriptors();
        if (!stopped && cycle > marked + 2150) begin
          write_register(EPOCH_ADDRESS, 32'd0);
          stopped = 1;
        end
        read_register(SCRUB_ADDRESS, count);
      end while (count < base + 12 && cycle < marked + 5000);
      if (!stopped)
        write_register(EPOCH_ADDRESS, 32'd0);
      settle();
      if (count != base + 12)
        fail($sformatf("%0d of 12 aged half-open associations scrubbed %0d cycles after ageing began",
                       count - base, cycle - marked));
      foreach (aged[i]) begin
        model.scrub(model.lookup(aged[i].key(0, 0)));
        expect_packet(init_ack_packet(aged[i], 0, 0), NO_ASSOCIATION, "aged half-open association scrubbed");
      end
      foreach (active[i])
        expect_packet(control_packet(active[i], ABORT, 1), ACCEPTED, "abort after the scrubber holds");
      set_rates(0, 0, 100, 0);
      settle();
    endtask

    // SCRUBBER HOLDS IN A FULL LOCK TABLE AND AMONG WAITERS
    // Twenty-one established associations at home 0, each with a pair at
    // every index slice, one half-open association whose INIT is walked
    // before the ageing starts and twelve whose INITs are walked one epoch
    // later. Just before the second epoch the twenty-one hold their records
    // without their chunks, so the scrubber's hold of the first half-open
    // record takes lock entry 21, and its release must free that entry. The
    // chunks then flow, and while the scrubber tears down the other twelve,
    // packets of two of the twenty-one arrive from all four slices, so
    // fetches that find waiters reach home 0 as its holds are granted. Each
    // such fetch must only queue. Thirteen new associations at home 0 then
    // take the freed records.
    task scrub_holds_with_waiters();
      association_info holders[$];
      association_info first;
      association_info aged[$];
      association_info fresh[$];
      logic [31:0]     base;
      logic [31:0]     count;
      longint          marked;
      bit              stopped = 0;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 21; i++) begin
        association_info item = new_association(0);
        for (int s = 1; s < 4; s++)
          add_remote(item, (s << 8) | random.range(0, 255));
        holders.push_back(item);
      end
      open_many(holders, 1);
      first = new_association(0);
      send(init_packet(first, 1, 0));
      settle();
      read_register(SCRUB_ADDRESS, base);
      write_register(EPOCH_ADDRESS, 32'd1);
      marked = cycle;
      wait_cycles(1100);
      for (int i = 0; i < 12; i++) begin
        aged.push_back(new_association(0));
        send(init_packet(aged[i], i % 2, 0));
      end
      settle();

      // twenty-one leases at home 0 when the first record is due
      while (cycle < marked + 1900)
        @(posedge clk);
      chunk_allowance = 0;
      foreach (holders[i])
        send(data_packet(holders[i], i % 3, 0, random.chance(50), 1, 1));
      wait_descriptors();
      do
        read_register(SCRUB_ADDRESS, count);
      while (count < base + 1 && cycle < marked + 3000);
      chunk_allowance = -1;
      if (count != base + 1)
        fail($sformatf("%0d records scrubbed while twenty-one leases were held at home 0", count - base));
      settle();

      // packets of one association from every slice, while the other twelve are scrubbed
      set_rates(70, 0, 100, 0);
      do begin
        for (int i = 0; i < 2; i++)
          for (int r = 0; r < 4; r++)
            send(data_packet(holders[i], r, 0, random.chance(50), 1, 1));
        wait_descriptors();
        if (!stopped && cycle > marked + 3150) begin
          write_register(EPOCH_ADDRESS, 32'd0);
          stopped = 1;
        end
        read_register(SCRUB_ADDRESS, count);
      end while (count < base + 13 && cycle < marked + 6000);
      if (!stopped)
        write_register(EPOCH_ADDRESS, 32'd0);
      set_rates(0, 0, 100, 0);
      settle();
      if (count != base + 13)
        fail($sformatf("%0d of 13 aged half-open associations at home 0 scrubbed %0d cycles after ageing began",
                       count - base, cycle - marked));
      model.scrub(model.lookup(first.key(0, 0)));
      foreach (aged[i])
        model.scrub(model.lookup(aged[i].key(0, 0)));
      expect_packet(init_ack_packet(first, 0, 0), NO_ASSOCIATION, "half-open association scrubbed under lock entry 21");
      foreach (aged[i])
        expect_packet(init_ack_packet(aged[i], !(i % 2), 0), NO_ASSOCIATION, "half-open association scrubbed among waiters");
      settle();

      // the freed records taken again
      for (int i = 0; i < 13; i++)
        fresh.push_back(new_association(0));
      open_many(fresh, 0);
      settle();
      foreach (fresh[i])
        expect_packet(data_packet(fresh[i], 0, 0, random.chance(50)), ACCEPTED, "new association on a scrubbed record");
      foreach (holders[i])
        expect_packet(data_packet(holders[i], 3, 0, random.chance(50)), ACCEPTED, "holder after the scrubs");
      settle();
      foreach (fresh[i])
        expect_packet(control_packet(fresh[i], ABORT, 1), ACCEPTED, "abort after the scrubs");
      foreach (holders[i])
        expect_packet(control_packet(holders[i], ABORT, 0), ACCEPTED, "abort after the scrubs");
      settle();
    endtask

    // TEST: TEARDOWN
    task test_teardown();
      association_info half_open[$];
      association_info closing[$];
      association_info active[$];
      association_info items[$];
      association_info d;
      association_info slow[4];
      association_info late[4];
      bit              late_answered = 0;
      longint idle_since;

      epoch_parities();
      scrub_holds_among_fetches();
      scrub_holds_with_waiters();
      set_rates(10, 10, 80, 1);

      // With a period of three epochs of 1024 cycles, a half-open association
      // idle for less than 3072 cycles is at most one epoch old and is kept
      write_register(EPOCH_ADDRESS, 32'd3);
      for (int h = 0; h < 4; h++) begin
        slow[h] = new_association(h);
        send(init_packet(slow[h], h % 2, 0));
      end
      settle();
      wait_cycles(2400);
      for (int h = 0; h < 4; h++)
        expect_packet(init_ack_packet(slow[h], !(h % 2), 0), ACCEPTED, "half-open kept with a period of three");
      settle();
      for (int h = 0; h < 4; h++)
        expect_packet(control_packet(slow[h], ABORT, h % 2), ACCEPTED, "abort after the INIT ACK");
      settle();

      // ageing on every home: associations in INIT_IN or INIT_OUT,
      // COOKIE_ECHOED and SHUTDOWN are scrubbed, active ones are kept, and a
      // half-open one answered within one period is kept
      write_register(EPOCH_ADDRESS, 32'd1);
      for (int h = 0; h < 4; h++) begin
        late[h] = new_association(h);
        send(init_packet(late[h], h % 2, 0));
        half_open.push_back(new_association(h));
        closing.push_back(new_association(h));
        active.push_back(new_association(h));
        add_remote(active[h], (((h + 1) % 4) << 8) | random.range(0, 255));
        send(init_packet(half_open[h], h % 2, 0));
        send(init_packet(closing[h], h % 2, 0));
        send(init_ack_packet(closing[h], !(h % 2), 0));
        send(control_packet(closing[h], COOKIE_ECHO, h % 2));
        if (h < 2) begin
          send(control_packet(closing[h], COOKIE_ACK, !(h % 2)));
          send(control_packet(closing[h], SHUTDOWN, h % 2));
        end
        open_association(active[h], h % 2, 1);
      end
      settle();

      // stop ageing once the idle records are two or three epochs old, so
      // that they stay due however long the scrubbers take
      idle_since = cycle;
      while (cycle < idle_since + 2300) begin
        foreach (active[h])
          send(data_packet(active[h], random.range(0, 1), 0, random.chance(50), 2));
        if (cycle >= idle_since + 600 && !late_answered) begin
          for (int h = 0; h < 4; h++) begin
            expect_packet(init_ack_packet(late[h], !(h % 2), 0), ACCEPTED, "half-open answered within one period");
            expect_packet(control_packet(late[h], COOKIE_ECHO, h % 2), ACCEPTED, "half-open answered within one period");
            expect_packet(control_packet(late[h], COOKIE_ACK, !(h % 2)), ACCEPTED, "half-open answered within one period");
          end
          late_answered = 1;
        end else if (late_answered)
          foreach (late[h])
            send(data_packet(late[h], 0, 0, random.chance(50), 1));
        wait_cycles(300);
      end
      write_register(EPOCH_ADDRESS, 32'd0);
      for (int i = 0; i < 14; i++) begin
        foreach (active[h])
          send(data_packet(active[h], random.range(0, 1), 0, random.chance(50), 1));
        wait_cycles(300);
      end
      settle();
      for (int h = 0; h < 4; h++) begin
        model.scrub(model.lookup(half_open[h].key(0, 0)));
        model.scrub(model.lookup(closing[h].key(0, 0)));
        expect_packet(init_ack_packet(half_open[h], !(h % 2), 0), NO_ASSOCIATION, "scrubbed half-open association");
        expect_packet(data_packet(closing[h], 0, 0, 1), NO_ASSOCIATION, "scrubbed closing association");
        expect_packet(data_packet(active[h], 0, 0, 1), ACCEPTED, "active association kept");
        expect_packet(data_packet(active[h], 1, 0, 0), ACCEPTED, "active association kept");
        expect_packet(data_packet(late[h], 0, 0, 1), ACCEPTED, "answered association kept");
      end
      settle();
      for (int h = 0; h < 4; h++) begin
        expect_packet(control_packet(active[h], ABORT, 1), ACCEPTED, "abort before the scrubber race");
        expect_packet(control_packet(late[h], ABORT, 0), ACCEPTED, "abort before the scrubber race");
      end
      settle();

      scrub_race();
      answer_pressure();

      // associations with pairs on several slices
      for (int i = 0; i < 8; i++) begin
        association_info item = new_association(i % 4);
        add_remote(item, (((i + 1) % 4) << 8) | random.range(0, 255));
        add_local(item, (((i + 2) % 4) << 8) | random.range(0, 255));
        items.push_back(item);
      end
      open_many(items, 1);
      settle();

      // ABORT from each side, with and without the T bit
      expect_packet(control_packet(items[0], ABORT, 1, 0, 0, 1), t_bit_outcome(BAD_TAG), "abort with the T bit");
      expect_packet(data_packet(items[0], 0, 0, 1), ACCEPTED, "after a refused abort");
      expect_packet(control_packet(items[0], ABORT, 1), ACCEPTED, "inbound abort");
      expect_packet(data_packet(items[0], 0, 0, 0), NO_ASSOCIATION, "same pair after abort");
      expect_packet(control_packet(items[1], ABORT, 0, 1, 1), ACCEPTED, "outbound abort on a second pair");
      settle();
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < items[k].remote_handles.size(); r++)
          for (int l = 0; l < items[k].local_handles.size(); l++)
            expect_packet(data_packet(items[k], r, l, random.chance(50)), NO_ASSOCIATION, "pair after abort");

      // SHUTDOWN, SHUTDOWN ACK, SHUTDOWN COMPLETE
      expect_packet(control_packet(items[2], SHUTDOWN, 0), ACCEPTED, "shutdown");
      expect_packet(data_packet(items[2], 0, 0, 1), ACCEPTED, "data during shutdown");
      expect_packet(control_packet(items[2], COOKIE_ACK, 0), BAD_STATE, "cookie ack during shutdown");
      expect_packet(control_packet(items[2], SHUTDOWN_COMPLETE, 0), BAD_STATE, "complete before the ack");
      expect_packet(control_packet(items[2], SHUTDOWN_ACK, 1), ACCEPTED, "shutdown ack");
      expect_packet(data_packet(items[2], 0, 0, 1), BAD_STATE, "data after shutdown ack");
      expect_packet(control_packet(items[2], SHUTDOWN_COMPLETE, 0, 0, 0, 1), t_bit_outcome(BAD_TAG),
                    "complete with the T bit");
      expect_packet(control_packet(items[2], SHUTDOWN_COMPLETE, 0), ACCEPTED, "shutdown complete");
      expect_packet(control_packet(items[2], SHUTDOWN_COMPLETE, 0), NO_ASSOCIATION, "second complete");
      settle();
      for (int r = 0; r < items[2].remote_handles.size(); r++)
        for (int l = 0; l < items[2].local_handles.size(); l++)
          expect_packet(data_packet(items[2], r, l, random.chance(50)), NO_ASSOCIATION, "pair after complete");

      // shutdown from the remote side, across the second pairs
      expect_packet(control_packet(items[3], SHUTDOWN, 1, 1, 0), ACCEPTED, "inbound shutdown on a second pair");
      expect_packet(control_packet(items[3], SHUTDOWN_ACK, 0, 0, 1), ACCEPTED, "outbound shutdown ack");
      expect_packet(control_packet(items[3], SHUTDOWN_COMPLETE, 1, 1, 1), ACCEPTED, "inbound shutdown complete");
      settle();
      expect_packet(data_packet(items[3], 0, 0, 0), NO_ASSOCIATION, "pair after complete");

      // ABORT then INIT on one key in consecutive cycles
      set_rates(0, 0, 100, 0);
      for (int k = 4; k < 8; k++) begin
        same_key_chaining = 1;
        expect_packet(control_packet(items[k], ABORT, k % 2), ACCEPTED, "abort before init");
        items[k].remote_tag = fresh_tag();
        items[k].local_tag = fresh_tag();
        expect_packet(init_packet(items[k], 1, 0), ACCEPTED, "init right after abort");
        wait_drained();
        same_key_chaining = 0;
        settle();
        expect_packet(init_ack_packet(items[k], 0, 0), ACCEPTED, "new association after abort");
        expect_packet(control_packet(items[k], COOKIE_ECHO, 1), ACCEPTED, "new association after abort");
        expect_packet(control_packet(items[k], COOKIE_ACK, 0), ACCEPTED, "new association after abort");
        expect_packet(data_packet(items[k], 0, 0, 1), ACCEPTED, "new association after abort");
        expect_packet(data_packet(items[k], 1, 1, 1), NO_ASSOCIATION, "old pair of the aborted association");
        settle();
      end

      // abort of a half-open association
      d = new_association(2);
      send(init_packet(d, 0, 0));
      settle();
      expect_packet(control_packet(d, ABORT, 1), ACCEPTED, "abort in INIT_OUT");
      settle();
      expect_packet(data_packet(d, 0, 0, 1), NO_ASSOCIATION, "after abort in INIT_OUT");
      settle();

      init_on_freed_record();
    endtask

    // INIT ON A FREED RECORD
    // X is homed at slice 1 and has a second pair at slice 0. An INIT on that
    // pair is looked up before X's ABORT deletes it, and waits for a slot
    // while ten packets of slice 0 hold every slot without their chunks. Once
    // X is freed and the chunks flow, the INIT takes slot 0, which the first
    // holder frees, and its fetch finds X's record not allocated. The slot
    // then allocates a new record for the INIT. Either lookup result gives
    // the INIT the same outcome.
    task init_on_freed_record();
      association_info x;
      association_info holders[$];
      bit              sets[int];
      packet           item;

      set_rates(0, 0, 100, 0);
      x = new_association(1);
      add_remote(x, (0 << 8) | random.range(0, 255));
      sets[x.hash(1, 0) & 255] = 1;
      open_association(x, 1, 1);
      for (int i = 0; i < 10; i++)
        holders.push_back(new_association(0, free_set(sets)));
      open_many(holders, 0);
      settle();

      chunk_allowance = 0;
      expect_packet(control_packet(x, ABORT, 1), ACCEPTED, "abort on the first pair");
      foreach (holders[i])
        expect_packet(data_packet(holders[i], 0, 0, random.chance(50), 1, 1), ACCEPTED,
                      "packet holding a slot of slice 0");
      x.remote_tag = fresh_tag();
      item = init_packet(x, 1, 0, 1);
      item.order_free = 1;
      expect_packet(item, ACCEPTED, "init on the second pair of the aborted association");
      wait_descriptors();
      wait_cycles(20);
      chunk_allowance = 1;
      wait_cycles(150);
      chunk_allowance = -1;
      wait_drained();
      expect_packet(control_packet(x, ABORT, 0, 1), ACCEPTED, "abort of the new association");
      settle();
    endtask

    // UPDATES FROM FOUR SEQUENCERS AT ONCE
    // Sixteen associations, four walked at each slice, each with four remote
    // and two local handles placed so that every index slice holds two of its
    // pairs. Each association then replaces three remote handles in one
    // ASCONF (six deletes and six inserts) and is aborted, all sixteen back to
    // back. Every index slice answers every sequencer, so the answers meet at
    // the spine and the index units see their answers held back. Every update
    // must be answered and counted.
    task answer_pressure();
      association_info items[$];

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 16; i++) begin
        association_info item = new_association(i % 4);
        add_local(item, (((i % 4) ^ 3) << 8) | random.range(0, 255));
        for (int r = 1; r < 4; r++)
          add_remote(item, (((i % 4) ^ r) << 8) | random.range(0, 255));
        items.push_back(item);
      end
      open_many(items, 1);
      settle();
      check_counters();

      // three remote handles replaced by each association: six deletes and six inserts
      foreach (items[i]) begin
        association_info x = items[i];
        packet item = control_packet(x, ASCONF, 1);
        item.records[0].value = fresh_tag();
        for (int r = 1; r < 4; r++)
          item.address(KIND_DELETE, x.remote_handles[r]);
        for (int r = 1; r < 4; r++) begin
          add_remote(x, (((i % 4) ^ r ^ 1) << 8) | random.range(0, 255));
          item.address(KIND_ADD, x.remote_handles[x.remote_handles.size() - 1]);
        end
        x.remote_handles = {x.remote_handles[0], x.remote_handles[4:6]};
        expect_packet(item, ACCEPTED, "asconf replacing three handles");
      end
      settle();
      check_counters();

      foreach (items[i])
        expect_packet(control_packet(items[i], ABORT, random.chance(50)), ACCEPTED, "abort with eight pairs");
      settle();
      check_counters();
      foreach (items[i])
        for (int r = 0; r < 4; r++)
          for (int l = 0; l < 2; l++)
            expect_packet(data_packet(items[i], r, l, random.chance(50)), NO_ASSOCIATION, "pair after the aborts");
      settle();
    endtask

    // LEASES AT ONE HOME
    // Forty associations homed at one slice, with pair s indexed at slice
    // home + s. With their chunks held back, every slot of every slice holds
    // or waits for one of these records, so the home's lock table and waiter
    // queues fill.
    task home_pressure(input int home);
      association_info homed[$];

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 40; i++) begin
        association_info item = new_association(home);
        for (int s = 1; s < 4; s++)
          add_remote(item, (((home + s) % 4) << 8) | random.range(0, 255));
        homed.push_back(item);
      end
      open_many(homed, 1);
      settle();

      // every slot a holder, each with a state change that its write-back must keep
      chunk_allowance = 0;
      foreach (homed[i])
        expect_packet(control_packet(homed[i], SHUTDOWN, random.chance(50), i % 4, 0), ACCEPTED,
                      "shutdown by one of forty holders");
      wait_descriptors();
      wait_cycles(60);
      chunk_allowance = -1;
      settle();
      foreach (homed[i])
        expect_packet(control_packet(homed[i], COOKIE_ACK, random.chance(50), (i + 1) % 4, 0), BAD_STATE,
                      "shutdown kept by each of forty holders");
      settle();

      // thirty holders, then waiters for the ten records locked last, so that
      // records are handed from the high entries of the lock table
      for (int round = 0; round < 2; round++) begin
        chunk_allowance = 0;
        for (int k = 0; k < 30; k++)
          send(data_packet(homed[10 * round + k], k % 4, 0, random.chance(50), 2, 1));
        for (int k = 20; k < 30; k++)
          send(data_packet(homed[10 * round + k], (k + 1 + round) % 4, 0, random.chance(50), 1, 1));
        wait_descriptors();
        wait_cycles(60);
        chunk_allowance = -1;
        settle();
      end

      // ten holders, each with a waiter on every other slice
      chunk_allowance = 0;
      for (int k = 0; k < 10; k++)
        send(data_packet(homed[k], k % 4, 0, random.chance(50), 2, 1));
      for (int step = 1; step < 4; step++)
        for (int k = 0; k < 10; k++)
          send(data_packet(homed[k], (k + step) % 4, 0, random.chance(50), 1, 1));
      wait_descriptors();
      wait_cycles(60);
      chunk_allowance = -1;
      settle();

      // every record once more from a slice that did not hold it, with a state change
      foreach (homed[i])
        expect_packet(control_packet(homed[i], SHUTDOWN, 1, (i + 2) % 4, 0), ACCEPTED, "shutdown after the pressure");
      settle();
      foreach (homed[i])
        expect_packet(control_packet(homed[i], COOKIE_ACK, 0, (i + 3) % 4, 0), BAD_STATE, "each record kept its own state");
      settle();
      foreach (homed[i])
        expect_packet(control_packet(homed[i], ABORT, 0, i % 4, 0), ACCEPTED, "abort after the pressure");
      settle();
    endtask

    // TEST: EXHAUSTION
    task test_exhaustion();
      association_info set_members[$];
      association_info late;
      association_info spare;
      association_info store_members[$];
      association_info refused[$];
      association_info ahead[$];
      bit              remote_side[$];
      int full_set;
      int free_left;
      association_info x;
      association_info stale;
      packet item;

      for (int home = 0; home < 4; home++)
        home_pressure(home);
      set_rates(0, 0, 100, 0);

      // a set filled past four ways
      full_set = (1 << 8) | random.range(0, 255);
      for (int i = 0; i < 4; i++)
        set_members.push_back(new_association(1, full_set & 255));
      open_many(set_members, 0);
      late = new_association(1, full_set & 255);
      expect_packet(init_packet(late, 1, 0), ACCEPTED, "init whose key finds its set full");
      settle();
      expect_packet(init_ack_packet(late, 0, 0), NO_ASSOCIATION, "pair that found its set full");
      foreach (set_members[i])
        expect_packet(data_packet(set_members[i], 0, 0, 1), ACCEPTED, "pair in a full set");

      // pairs of a multi-homed INIT, one landing in the full set
      spare = new_association(0);
      add_remote(spare, full_set);
      add_remote(spare, (3 << 8) | random.range(0, 255));
      open_association(spare, 1, 1);
      settle();
      expect_packet(data_packet(spare, 1, 0, 1), NO_ASSOCIATION, "added pair in a full set");
      expect_packet(data_packet(spare, 2, 0, 1), ACCEPTED, "added pair in another set");
      expect_packet(control_packet(spare, ABORT, 0), ACCEPTED, "teardown with a pair never indexed");

      // a way freed by an abort is taken by the next insert
      expect_packet(control_packet(set_members[0], ABORT, 1), ACCEPTED, "abort frees a way");
      settle();
      late = new_association(1, full_set & 255);
      open_association(late, 0, 0);
      settle();
      expect_packet(data_packet(late, 0, 0, 1), ACCEPTED, "insert into the freed way");

      // forty records in each of the other homes, every one still its own
      // association after the others were allocated
      begin
        association_info spread[$];
        bit              spread_side[$];
        for (int i = 0; i < 120; i++) begin
          spread.push_back(new_association(i % 3 == 2 ? 3 : i % 3, ((full_set & 255) + 1 + i / 3) % 256));
          spread_side.push_back(random.chance(50));
          send(init_packet(spread[i], spread_side[i], 0));
        end
        settle();
        foreach (spread[i])
          expect_packet(init_ack_packet(spread[i], !spread_side[i], 0), ACCEPTED, "one record for each association");
        settle();
      end

      // X is homed at slice 1, with its second pair indexed at slice 0 away
      // from set 8, which the packet on the lowest slot below looks up
      x = new_association(1);
      add_remote(x, (0 << 8) | random.range(9, 255));
      open_association(x, 1, 1);
      settle();

      // record store of home 0 filled, then store full
      free_left = model.free_records(0);
      for (int i = 0; i < free_left; i++) begin
        association_info item = new_association(0, i % 256);
        store_members.push_back(item);
        remote_side.push_back(random.chance(50));
        send(init_packet(item, remote_side[i], 0));
      end
      for (int i = 0; i < 6; i++) begin
        association_info item = new_association(0, random.range(0, 255));
        refused.push_back(item);
        expect_packet(init_packet(item, 1, 1), NO_RECORD, "init with the home store full");
      end
      settle();
      foreach (refused[i])
        expect_packet(data_packet(refused[i], 0, 0, 0), NO_ASSOCIATION, "refused init left nothing");
      expect_packet(init_ack_packet(store_members[7], !remote_side[7], 0), ACCEPTED, "association in a full store");

      // one record freed, one INIT taken, then full again
      // the abort carries the tag that the half-open association already knows
      expect_packet(control_packet(store_members[3], ABORT, !remote_side[3]), ACCEPTED, "abort in a full store");
      settle();

      // A failing INIT on X's second pair, looked up while slice 1 walks a
      // long packet and then an ASCONF that deletes the pair from X. The
      // INIT's slot is granted X after the ASCONF, finds the pair gone, hands
      // X back and allocates the freed record, which the failed INIT frees
      // again. The tag fails in every order, and the freed record must be
      // there for the next INIT.
      send(data_packet(x, 0, 0, 1, 16, 1));
      item = control_packet(x, ASCONF, 1);
      item.records[0].value = fresh_tag();
      item.address(KIND_DELETE, x.remote_handles[1]);
      expect_packet(item, ACCEPTED, "asconf deletes the pair of a pending init");
      expect_packet(init_ack_packet(store_members[8], !remote_side[8], 0), ACCEPTED, "packet on the lowest slot");
      stale = new();
      stale.remote_handles.push_back(x.remote_handles[1]);
      stale.local_handles.push_back(x.local_handles[0]);
      stale.remote_port = x.remote_port;
      stale.local_port = x.local_port;
      stale.remote_tag = fresh_tag();
      stale.local_tag = fresh_tag();
      item = init_packet(stale, 1, 0);
      item.vtag = fresh_tag();
      item.order_free = 1;
      expect_packet(item, BAD_TAG, "failed init on a pair being deleted");
      settle();
      x.remote_handles.delete(1);

      expect_packet(init_packet(refused[0], 1, 0), ACCEPTED, "init takes the freed record");
      settle();
      expect_packet(init_packet(refused[1], 0, 0), NO_RECORD, "store full again");
      expect_packet(data_packet(x, 0, 0, 1), ACCEPTED, "association kept through the asconf");
      expect_packet(data_packet(stale, 0, 0, 1), NO_ASSOCIATION, "deleted pair and failed init left nothing");
      settle();

      // An INIT refused on slot k of slice 0, and the same INIT again once
      // that slot is free. The retry takes a slot of its own and is refused
      // too. Packets of associations homed elsewhere take the slots below k.
      for (int i = 0; i < 9; i++) begin
        association_info item = new_association(1 + i % 3);
        add_remote(item, (0 << 8) | set_with_room(0));
        ahead.push_back(item);
      end
      open_many(ahead, 1);
      settle();
      for (int slot = 0; slot < 10; slot++) begin
        association_info again = new_association(0, set_with_room(0));
        for (int i = 0; i < slot; i++)
          send(data_packet(ahead[i], 1, 0, random.chance(50), 1, 1));
        expect_packet(init_packet(again, 1, 0), NO_RECORD, "init refused on a given slot of slice 0");
        wait_drained();
        expect_packet(init_packet(again, 1, 0), NO_RECORD, "same init once its slot is free");
        settle();
      end

      // An INIT refused on slot k of slice 3 for a full store at home 3, and
      // the same INIT again once an abort has freed a record there. The retry
      // must be granted the freed record. Packets of associations homed at
      // slices 1 and 2 take the slots below k.
      begin
        association_info members[$];
        association_info elsewhere[$];
        bit              member_side[$];

        free_left = model.free_records(3);
        for (int i = 0; i < free_left; i++) begin
          association_info item = new_association(3, i % 256);
          members.push_back(item);
          member_side.push_back(random.chance(50));
          send(init_packet(item, member_side[i], 0));
        end
        for (int i = 0; i < 9; i++) begin
          association_info item = new_association(1 + i % 2);
          add_remote(item, (3 << 8) | set_with_room(3));
          elsewhere.push_back(item);
        end
        open_many(elsewhere, 1);
        settle();

        for (int slot = 0; slot < 10; slot++) begin
          association_info again = new_association(3, set_with_room(3));
          for (int i = 0; i < slot; i++)
            send(data_packet(elsewhere[i], 1, 0, random.chance(50), 1, 1));
          expect_packet(init_packet(again, 1, 0), NO_RECORD, "init refused on a given slot of slice 3");
          wait_drained();
          expect_packet(control_packet(members[slot], ABORT, !member_side[slot]), ACCEPTED, "abort frees a record at home 3");
          settle();
          expect_packet(init_packet(again, 1, 0), ACCEPTED, "same init once a record is free");
          settle();
        end
      end
    endtask

    // An index set of slice 0 not yet in the list, added to it
    function int free_set(ref bit sets[int]);
      int set_index;
      do
        set_index = random.range(0, 255);
      while (sets.exists(set_index));
      sets[set_index] = 1;
      return set_index;
    endfunction

    // TEST: DUPLICATE INIT
    task test_duplicate_init();
      association_info item;
      association_info many[$];
      association_info burst;
      association_info ahead[$];
      bit              sides[$];
      bit              sets[int];
      packet retransmission;

      set_rates(0, 0, 100, 0);
      same_key_chaining = 1;

      // INITs on one key in consecutive cycles
      item = new_association(0);
      expect_packet(init_packet(item, 1, 0), ACCEPTED, "first init");
      expect_packet(init_packet(item, 1, 0), ACCEPTED, "retransmitted init");
      retransmission = init_packet(item, 1, 0);
      retransmission.records[0].value = item.remote_tag ^ 32'h1;
      expect_packet(retransmission, INIT_COLLISION, "init with another tag");
      expect_packet(init_packet(item, 0, 0), INIT_COLLISION, "init from the other side");
      expect_packet(init_ack_packet(item, 0, 0), ACCEPTED, "init ack after the duplicates");
      expect_packet(control_packet(item, COOKIE_ECHO, 1), ACCEPTED, "cookie echo right after");
      expect_packet(control_packet(item, COOKIE_ACK, 0), ACCEPTED, "cookie ack right after");
      expect_packet(data_packet(item, 0, 0, 1), ACCEPTED, "data right after");
      expect_packet(init_packet(item, 1, 0), INIT_COLLISION, "init on an established association");
      wait_drained();

      // a burst of 64 on one key, some with another tag
      burst = new_association(3);
      for (int i = 0; i < 64; i++) begin
        packet copy = init_packet(burst, 0, i % 8 == 0);
        if (i % 5 == 4)
          copy.records[0].value = burst.local_tag + 32'd1;
        send(copy);
      end
      wait_drained();

      // many keys, each INIT followed by its duplicate
      for (int i = 0; i < 48; i++)
        many.push_back(new_association(i % 4));
      foreach (many[i]) begin
        sides.push_back(random.chance(50));
        send(init_packet(many[i], sides[i], 0));
        send(init_packet(many[i], sides[i], 0));
      end
      wait_drained();
      same_key_chaining = 0;
      settle();

      // one association per key
      set_rates(10, 10, 70, 1);
      expect_packet(init_ack_packet(burst, 1, 0), ACCEPTED, "one association after the burst");
      foreach (many[i])
        send(init_packet(many[i], 1, 0));
      settle();
      foreach (many[i])
        send(data_packet(many[i], 0, 0, !sides[i]));
      settle();

      same_key_chaining = 1;
      set_rates(0, 0, 100, 0);
      // an INIT right behind a failed one, and an INIT right behind an ABORT,
      // each finds its slot's record gone and takes a new one, many times on
      // one slice
      for (int i = 0; i < 12; i++) begin
        association_info again = new_association(0);
        packet failed_init = init_packet(again, 1, 0);
        failed_init.vtag = 32'h0000_0055;
        expect_packet(failed_init, BAD_TAG, "failed init before its retransmission");
        expect_packet(init_packet(again, 1, 0), ACCEPTED, "init right behind a failed init");
        wait_drained();
        expect_packet(init_ack_packet(again, 0, 0), ACCEPTED, "init ack after the failed init");
        expect_packet(control_packet(again, COOKIE_ECHO, 1), ACCEPTED, "cookie echo after the failed init");
        expect_packet(control_packet(again, COOKIE_ACK, 0), ACCEPTED, "cookie ack after the failed init");
        expect_packet(control_packet(again, ABORT, 1), ACCEPTED, "abort before a new init");
        again.remote_tag = fresh_tag();
        expect_packet(init_packet(again, 1, 0), ACCEPTED, "init right behind an abort");
        wait_drained();
      end
      wait_cycles(SETTLE_CYCLES);

      // An INIT on slot k of slice 0 and, some cycles later, an INIT with
      // another tag on its key. The slot waits for its index insert before it
      // writes back, so the second INIT finds the slot or, once the insert is
      // in, the index. Packets of other associations take the slots below k.
      // Every key of this phase has its own index set, to keep the timing
      // free of set hazards.
      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 9; i++)
        ahead.push_back(new_association(0, free_set(sets)));
      open_many(ahead, 0);
      settle();
      for (int slot = 0; slot < 10; slot++)
        for (int gap = 10; gap <= 22; gap += 4) begin
          association_info first = new_association(0, free_set(sets));
          packet copy;
          for (int i = 0; i < slot; i++)
            send(data_packet(ahead[i], 0, 0, random.chance(50), 1, 1));
          expect_packet(init_packet(first, 1, 0), ACCEPTED, "init on a given slot of slice 0");
          wait_descriptors();
          wait_cycles(gap);
          copy = init_packet(first, 1, 0);
          copy.records[0].value = first.remote_tag ^ 32'h1;
          expect_packet(copy, INIT_COLLISION, "init with another tag while the first waits for its insert");
          wait_drained();
          wait_cycles(10);
        end
      wait_cycles(SETTLE_CYCLES);

      same_key_chaining = 0;
    endtask

    // LEASE CASES
    // X is homed at slice 0 and Y at slice 1. Pair 0 of X and pair 1 of Y are
    // indexed at slice 0, pair 1 of X and pair 0 of Y at slice 1.
    task lease_pair(output association_info x, output association_info y);
      x = new_association(0);
      add_remote(x, (1 << 8) | random.range(0, 255));
      y = new_association(1);
      add_remote(y, (0 << 8) | random.range(0, 255));
      open_association(x, 1, 1);
      open_association(y, 0, 1);
      settle();
    endtask

    function packet lease_data(association_info item, int remote, int chunks = 2);
      return data_packet(item, remote, 0, random.chance(50), chunks, 1);
    endfunction

    task wait_descriptors();
      while (waiting.size() > 0 || desc_queue.size() > 0 || desc_current != null)
        @(posedge clk);
    endtask

    task lease_case_done(input string name, input longint start);
      wait_drained();
      if (cycle - start > 2000)
        fail($sformatf("lease case %s took %0d cycles to its last verdict", name, cycle - start));
      $display("lease case %s: last verdict %0d cycles after the first descriptor", name, cycle - start);
      chunk_allowance = -1;
      beat_lanes = 4;
      settle();
    endtask

    task lease_cases();
      association_info x;
      association_info y;
      association_info fillers[$];
      association_info leased[$];
      packet  item;
      longint start;
      int     base;
      int     used_sets[int];
      int     new_set;

      set_rates(0, 0, 100, 0);

      // lease_rejudge_arrival: second chunks of 10 and 11 held back 40 cycles
      lease_pair(x, y);
      start = cycle;
      chunk_allowance = 1;
      send(lease_data(x, 0));
      send(lease_data(y, 0));
      send(lease_data(x, 1));
      send(lease_data(y, 1));
      wait_descriptors();
      wait_cycles(40);
      chunk_allowance = -1;
      lease_case_done("lease_rejudge_arrival", start);

      // lease_rejudge_oldest: five back to back, chunks without pause
      lease_pair(x, y);
      start = cycle;
      send(lease_data(x, 0));
      send(lease_data(x, 1));
      send(lease_data(y, 0));
      send(lease_data(y, 1));
      send(lease_data(x, 0));
      lease_case_done("lease_rejudge_oldest", start);

      // lease_stale_recall: chunks of 11 held back until X has been given up
      lease_pair(x, y);
      start = cycle;
      chunk_allowance = 2;
      send(lease_data(x, 0));
      send(lease_data(x, 0));
      send(lease_data(x, 1));
      send(lease_data(y, 1));
      wait_descriptors();
      wait_cycles(30);
      chunk_allowance = -1;
      lease_case_done("lease_stale_recall", start);

      // lease_wound: lookups at slice 0 delayed behind six others, and the
      // chunks of slice 1's packets held back, so that 13 is granted X first
      lease_pair(x, y);
      for (int i = 0; i < 6; i++)
        fillers.push_back(new_association(0));
      open_many(fillers, 0);
      settle();
      start = cycle;
      chunk_allowance = 6 + 4;
      foreach (fillers[i])
        send(lease_data(fillers[i], 0, 1));
      send(lease_data(x, 0));
      send(lease_data(y, 1));
      send(lease_data(y, 0));
      send(lease_data(x, 1));
      wait_descriptors();
      wait_cycles(60);
      chunk_allowance = -1;
      lease_case_done("lease_wound", start);

      // lease_recall_in_read: 10.1 held back until X is recalled, then beats of two records
      lease_pair(x, y);
      start = cycle;
      chunk_allowance = 0;
      send(lease_data(x, 0));
      send(lease_data(x, 0));
      send(lease_data(x, 1));
      wait_descriptors();
      wait_cycles(25);
      beat_lanes = 2;
      chunk_allowance = -1;
      lease_case_done("lease_recall_in_read", start);

      // lease_update_priority: an ASCONF on X whose insert goes to slice 0,
      // slice 0's other slots waiting for records that slice 1 holds, and a
      // lookup that finds no free slot
      lease_pair(x, y);
      for (int i = 0; i < 9; i++) begin
        association_info item = new_association(1);
        add_remote(item, (0 << 8) | random.range(0, 255));
        leased.push_back(item);
        used_sets[item.hash(1, 0)] = 1;
      end
      used_sets[y.hash(1, 0)] = 1;
      open_many(leased, 1);
      settle();
      do
        new_set = random.range(0, 255);
      while (used_sets.exists(new_set));
      start = cycle;
      chunk_allowance = 0;
      item = control_packet(x, ASCONF, 1);
      item.records[0].value = fresh_tag();
      add_remote(x, (0 << 8) | new_set);
      item.address(KIND_ADD, x.remote_handles[x.remote_handles.size() - 1]);
      expect_packet(item, ACCEPTED, "lease_update_priority address addition");
      foreach (leased[i])
        send(lease_data(leased[i], 0, 1));
      foreach (leased[i])
        send(lease_data(leased[i], 1, 1));
      send(lease_data(y, 1));
      wait_descriptors();
      wait_cycles(40);
      chunk_allowance = -1;
      lease_case_done("lease_update_priority", start);
      expect_packet(lease_data(x, x.remote_handles.size() - 1), ACCEPTED, "pair added while a lookup stalled");
      settle();

      // lease_stall_give_up: 11 fills slice 1's chunk buffer, 12.2 and 13.1 share a beat
      lease_pair(x, y);
      start = cycle;
      send(lease_data(x, 0, 1));
      send(lease_data(x, 1, 16));
      send(lease_data(x, 0));
      send(lease_data(x, 1));
      lease_case_done("lease_stall_give_up", start);

      // lease_write_buffer_bypass: 12.2 held back until 11 has its verdict.
      // 11 moves X to SHUTDOWN, and data passes in either state, so every
      // order gives the same verdicts, and a lost write-back shows after.
      lease_pair(x, y);
      start = cycle;
      base = int'(verdict_total);
      chunk_allowance = 4;
      item = lease_data(x, 0);
      item.commutes = 1;
      send(item);
      item = control_packet(x, SHUTDOWN, 1, 1, 0);
      item.commutes = 1;
      send(item);
      item = lease_data(x, 0);
      item.commutes = 1;
      send(item);
      while (verdict_total < base + 2)
        @(posedge clk);
      chunk_allowance = -1;
      lease_case_done("lease_write_buffer_bypass", start);
      expect_packet(control_packet(x, COOKIE_ACK, 0), BAD_STATE, "SHUTDOWN kept through the write buffer");
      expect_packet(lease_data(x, 1), ACCEPTED, "data in SHUTDOWN");
      settle();
    endtask

    // LEASE REFETCH ORDER
    // A paused slot fetches again for the oldest packet still attached, and
    // that packet's seq decides who walks the record next. X is homed at
    // slice 2 and Z at slice 3, each with a pair at slices 0 and 1. At slice
    // 0, 10 holds X and 11 holds Z, and 12 and 13 at slice 1 wait for Z and
    // X. Only the first twelve chunks of 10 are sent, so both slots at slice
    // 0 give their records up at the stall. Seven misses follow at slice 0,
    // then 14 on X, so the slot queue of slice 0 wraps between 10 and 14.
    // X must come back to slice 0 for 10, which is older than 13, or the two
    // slices wait for each other.
    task lease_refetch_order();
      association_info x;
      association_info z;
      association_info nobody[$];
      longint start;

      set_rates(0, 0, 100, 0);
      x = new_association(2);
      add_remote(x, (0 << 8) | random.range(0, 255));
      add_remote(x, (1 << 8) | random.range(0, 255));
      z = new_association(3);
      add_remote(z, (0 << 8) | random.range(0, 255));
      add_remote(z, (1 << 8) | random.range(0, 255));
      open_association(x, 1, 1);
      open_association(z, 0, 1);
      for (int i = 0; i < 7; i++)
        nobody.push_back(new_association(0));
      settle();

      // the slot queue of slice 0 holds twelve packets, and 10 takes its last entry
      while (slice_descriptors[0] % 12 != 11) begin
        send(data_packet(nobody[0], 0, 0, 1));
        wait_drained();
      end

      start = cycle;
      chunk_allowance = 12;
      send(lease_data(x, 1, 20));
      send(lease_data(z, 1, 1));
      send(lease_data(z, 2, 16));
      foreach (nobody[i])
        send(data_packet(nobody[i], 0, 0, 1));
      send(lease_data(x, 2, 1));
      send(lease_data(x, 1, 1));
      wait_descriptors();
      wait_cycles(80);
      chunk_allowance = -1;
      lease_case_done("lease_refetch_order", start);
    endtask

    // LEASE KEEP ORDER
    // A recalled holder walks its next attached packet while that packet is
    // older than the waiter. X is homed at slice 2 with pairs at slices 0 and
    // 1. At slice 0, 10 (twenty chunks) holds X, and 11 and 13 attach to its
    // slot in queue entries 10 and 11. 12 at slice 1 waits for X. The holder
    // walks 11, a SHUTDOWN, before it gives X up, so 12, a COOKIE ACK, finds
    // the association shut down. These outcomes hold in one order only, so
    // the test gives them.
    task lease_keep_order();
      association_info x;
      association_info nobody;
      packet  item;
      longint start;

      set_rates(0, 0, 100, 0);
      x = new_association(2);
      add_remote(x, (0 << 8) | set_with_room(0));
      add_remote(x, (1 << 8) | set_with_room(1));
      nobody = new_association(0);
      open_association(x, 1, 1);
      settle();

      // 10 takes entry 9 of the slot queue of slice 0
      while (slice_descriptors[0] % 12 != 9) begin
        send(data_packet(nobody, 0, 0, 1));
        wait_drained();
      end

      start = cycle;
      item = lease_data(x, 1, 20);
      item.scripted = 1;
      expect_packet(item, ACCEPTED, "holder's long packet");
      item = control_packet(x, SHUTDOWN, 1, 1);
      item.scripted = 1;
      expect_packet(item, ACCEPTED, "shutdown older than the waiter");
      item = control_packet(x, COOKIE_ACK, 0, 2);
      item.scripted = 1;
      expect_packet(item, BAD_STATE, "waiter walked after the older shutdown");
      item = lease_data(x, 1, 1);
      item.scripted = 1;
      expect_packet(item, ACCEPTED, "packet younger than the waiter");
      lease_case_done("lease_keep_order", start);
    endtask

    // LEASE PAUSE
    // A walk stalled with a waiter gives the record up and pauses until its
    // chunk is in the buffer. X is homed at slice 2 with pairs at slices 0
    // and 1. 10 (DATA, then a SHUTDOWN held back) walks X at slice 0, and 11,
    // a COOKIE ACK at slice 1, is granted X during the stall. 10.2 and 11
    // arrive in one beat, and 11 is walked while the paused slot fetches X
    // again, so 11 finds the association established. Each round runs 10 on
    // another slot of slice 0, the lower slots taken by packets ahead of it.
    task lease_pause();
      association_info x[$];
      association_info ahead[$];
      packet  item;
      longint start;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 10; i++) begin
        association_info one = new_association(2);
        add_remote(one, (0 << 8) | set_with_room(0));
        add_remote(one, (1 << 8) | set_with_room(1));
        x.push_back(one);
      end
      for (int i = 0; i < 9; i++)
        ahead.push_back(new_association(0));
      open_many(x, 1);
      open_many(ahead, 0);
      settle();

      for (int slot = 0; slot < 10; slot++) begin
        start = cycle;
        chunk_allowance = slot + 1;
        for (int i = 0; i < slot; i++)
          send(data_packet(ahead[i], 0, 0, random.chance(50), 1, 1));
        item = new_packet(x[slot], 1, 0, 1);
        item.chunk(DATA, 100, 0);
        item.chunk(SHUTDOWN, 8, 0);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "walk stalled before its shutdown");
        item = control_packet(x[slot], COOKIE_ACK, 0, 2);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "waiter walked while the stalled slot pauses");
        wait_descriptors();
        wait_cycles(60);
        chunk_allowance = -1;
        lease_case_done($sformatf("lease_pause slot %0d", slot), start);
      end
    endtask

    // LEASE RECALL ROUTE
    // The recall reaches a holder on an odd slice, whose lock entry lies
    // above others at the home. X is homed at slice 0 with pairs at every
    // slice. Records of other associations homed at slice 0 are held first,
    // so that the holder's grant takes lock entry 0 or 17. 10 at the holder's
    // slice holds X with its chunks held back, 11 at slice 2 is a COOKIE ACK
    // that waits, and 12 is a SHUTDOWN at the holder's slice. The stalled
    // holder gives X up to 11, so 11 must find the association established.
    task lease_recall_route();
      association_info fillers[$];
      association_info x;
      packet  item;
      longint start;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 17; i++) begin
        association_info one = new_association(0);
        add_remote(one, (1 << 8) | random.range(0, 255));
        add_remote(one, (3 << 8) | random.range(0, 255));
        fillers.push_back(one);
      end
      open_many(fillers, 1);
      settle();

      for (int round = 0; round < 4; round++) begin
        int holder = round % 2 ? 3 : 1;
        int held = round < 2 ? 0 : 17;

        x = new_association(0);
        for (int s = 1; s < 4; s++)
          add_remote(x, (s << 8) | random.range(0, 255));
        open_association(x, 1, 1);
        settle();

        start = cycle;
        chunk_allowance = 0;
        for (int i = 0; i < held; i++)
          send(data_packet(fillers[i], i < 10 ? 0 : (holder == 1 ? 2 : 1), 0, random.chance(50), 1, 1));
        wait_descriptors();
        wait_cycles(40);
        item = lease_data(x, holder, 1);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "holder on an odd slice");
        wait_descriptors();
        wait_cycles(30);
        item = control_packet(x, COOKIE_ACK, 0, 2);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "waiter at slice 2 walked before the younger shutdown");
        item = control_packet(x, SHUTDOWN, 1, holder);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "shutdown younger than the waiter");
        wait_descriptors();
        wait_cycles(60);
        chunk_allowance = -1;
        lease_case_done($sformatf("lease_recall_route slice %0d entry %0d", holder, held), start);
      end
    endtask

    // LEASE INSERT BETWEEN
    // A refetch joins the waiter queue between two waiters. X is homed at
    // slice 3 with pairs at every slice. 10 at slice 1 walks a long packet
    // under X, 11 at slice 2 and 12 at slice 0 wait, 13 at slice 1 attaches
    // to the holder's slot and 14 at slice 3 waits last. The holder gives X
    // up before 13, and its refetch for 13 must be queued after 12 and ahead
    // of 14, or 13 is never granted. 12 runs on each slot of slice 0 in turn,
    // the lower slots taken by packets of records homed elsewhere.
    task lease_insert_between();
      association_info ahead[$];
      association_info x;
      longint start;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 9; i++) begin
        association_info one = new_association(1 + i % 2);
        add_remote(one, (0 << 8) | set_with_room(0));
        ahead.push_back(one);
      end
      open_many(ahead, 1);
      settle();

      for (int slot = 0; slot < 10; slot++) begin
        x = new_association(3);
        for (int s = 0; s < 3; s++)
          add_remote(x, (s << 8) | random.range(0, 255));
        open_association(x, 0, 1);
        settle();

        start = cycle;
        send(lease_data(x, 2, 32));
        for (int i = 0; i < slot; i++)
          send(data_packet(ahead[i], 1, 0, random.chance(50), 1, 1));
        send(lease_data(x, 3, 1));
        send(lease_data(x, 1, 1));
        send(lease_data(x, 2, 1));
        send(lease_data(x, 0, 1));
        lease_case_done($sformatf("lease_insert_between slot %0d", slot), start);
      end
    endtask

    // LEASE REFETCH SEQ
    // A holder that gives its record up refetches for its next attached
    // packet with that packet's seq, and the home queues the refetch by it.
    // X is homed at slice 3 with a pair at every slice. 10 at slice 2 walks
    // a long packet on slot k, the slots below taken by packets homed
    // elsewhere. 11 at slice 1 and 12 at slice 0 wait, 13 (COOKIE ACK)
    // attaches to the holder's slot and 14 (SHUTDOWN) waits at slice 3. The
    // refetch for 13 must be granted ahead of 14. The seq of 13 is a multiple
    // of eight, so that a refetch with a low seq bit set lands behind 14.
    task lease_refetch_seq();
      association_info ahead[$];
      association_info x;
      packet  item;
      longint start;

      set_rates(0, 0, 100, 0);
      settle();
      for (int i = 0; i < 9; i++) begin
        association_info one = new_association(i % 2 ? 1 : 0);
        add_remote(one, (2 << 8) | set_with_room(2));
        ahead.push_back(one);
      end
      open_many(ahead, 1);
      settle();

      for (int slot = 0; slot < 10; slot++) begin
        x = new_association(3);
        for (int s = 0; s < 3; s++)
          add_remote(x, (s << 8) | random.range(0, 255));
        open_association(x, 0, 1);
        settle();
        for (int i = int'((accepted + slot + 3) % 8); i > 0 && i < 8; i++)
          send(data_packet(x, 0, 0, random.chance(50), 1, 1));
        settle();

        start = cycle;
        for (int i = 0; i < slot; i++)
          send(data_packet(ahead[i], 1, 0, random.chance(50), 1, 1));
        item = lease_data(x, 3, 32);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "long packet of the holder at slice 2");
        item = lease_data(x, 2, 1);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "first waiter at slice 1");
        item = lease_data(x, 1, 1);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "second waiter at slice 0");
        item = control_packet(x, COOKIE_ACK, 0, 3);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "attached packet refetched ahead of the younger waiter");
        item = control_packet(x, SHUTDOWN, 1, 0);
        item.scripted = 1;
        expect_packet(item, ACCEPTED, "waiter younger than the refetch");
        lease_case_done($sformatf("lease_refetch_seq slot %0d", slot), start);
      end
    endtask

    // A set for a new remote handle whose pairs with both local handles
    // fall in sets not yet taken
    function int free_pair_set(association_info item, ref bit sets[int]);
      int offset = (item.hash(0, 1) ^ item.hash(0, 0)) & 255;
      int set_index;
      do
        set_index = random.range(0, 255);
      while (sets.exists(set_index) || sets.exists(set_index ^ offset));
      sets[set_index] = 1;
      sets[set_index ^ offset] = 1;
      return set_index;
    endfunction

    // LEASE OTHER RECORD
    // A recall for an ended lease can reach its slot after the slot has been
    // granted another record of the same home, and must be dropped there. R
    // and Q are homed at slice 3 with a pair at slice 0. Aborts walked at
    // slices 1, 2 and 3 first fill slice 3's write-back queue with index
    // deletes. At slice 0, 10 walks R in slot 0 ahead of nine packets that
    // take the other slots, so 11 on Q takes slot 0 as soon as R's write-back
    // has left, and 12 on R takes slot 1. R's write-back waits behind the
    // deletes, both fetches reach the home ahead of it, and the fetch of 12
    // makes the home recall R's lease from slot 0 after Q's grant. The second
    // chunk of 11 is held back. Slot 0 holds Q without a waiter and keeps it
    // through the stall, so 11 must give its verdict as soon after that
    // chunk as in a first round without 12.
    task lease_other_record();
      association_info fillers[$];
      association_info flood[$];
      bit              flood_sets[int];
      association_info r;
      association_info q;
      longint resume[2];
      longint sent;
      int     base;
      int     older;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 9; i++)
        fillers.push_back(new_association(0));
      open_many(fillers, 0);
      settle();

      for (int round = 0; round < 2; round++) begin
        r = new_association(3);
        add_remote(r, (0 << 8) | set_with_room(0));
        q = new_association(3);
        add_remote(q, (0 << 8) | set_with_room(0));
        open_association(r, 1, 1);
        open_association(q, 0, 1);

        // Six of the eight pairs of each abort, all eight at slice 3, are
        // indexed at slice 3, each in a set of its own. Sets shared between
        // the aborts would hold the later ones back behind the earlier deletes.
        flood.delete();
        flood_sets.delete();
        for (int i = 0; i < 3; i++) begin
          association_info one = new_association(1 + i, free_set(flood_sets));
          add_local(one, ((1 + i) << 8) | free_set(flood_sets));
          for (int k = 0; k < 3; k++)
            add_remote(one, (3 << 8) | free_pair_set(one, flood_sets));
          flood.push_back(one);
        end
        open_many(flood, 1);
        settle();

        base = int'(verdict_total);
        older = flood.size() + 1 + fillers.size();
        chunk_allowance = older + 1;
        foreach (flood[i])
          send(control_packet(flood[i], ABORT, i % 2, 0, 0));

        // A gap of 12 cycles puts R's write-back among the deletes, in the
        // middle of the gaps (8 to 16) that reach the recall
        wait_descriptors();
        wait_cycles(12);
        send(data_packet(r, 1, 0, random.chance(50), 1, 1));
        foreach (fillers[i])
          send(data_packet(fillers[i], 0, 0, random.chance(50), 1, 1));
        send(data_packet(q, 1, 0, random.chance(50), 2, 1));
        if (round == 1)
          send(data_packet(r, 1, 0, random.chance(50), 1, 1));
        while (verdict_total < base + older)
          @(posedge clk);
        wait_cycles(60);
        sent = cycle;
        chunk_allowance = -1;
        while (verdict_total < base + older + 1)
          @(posedge clk);
        resume[round] = cycle - sent;
        settle();
      end
      $display("lease case lease_other_record: verdict %0d cycles after the held chunk alone, %0d with the recall",
               resume[0], resume[1]);
      if (resume[1] > resume[0])
        fail($sformatf("a recall of another record's ended lease delayed the stalled walk by %0d cycles",
                       resume[1] - resume[0]));
    endtask

    // TEST: LONG PACKETS
    task test_long_packets();
      association_info items[$];
      int full_seen;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 16; i++) begin
        association_info item = new_association(i % 4);
        if (i % 3 == 0)
          add_remote(item, (((i + 1) % 4) << 8) | random.range(0, 255));
        items.push_back(item);
      end
      open_many(items, 1);
      settle();

      lease_cases();
      lease_refetch_order();
      lease_keep_order();
      lease_pause();
      lease_recall_route();
      lease_insert_between();
      lease_other_record();

      // descriptors far ahead of their chunks
      chunk_hold = 1;
      for (int i = 0; i < 80; i++)
        send(data_packet(items[i % 16], 0, 0, random.chance(50), random.range(17, 30)));
      wait_cycles(200);
      if (most_in_flight < 64)
        fail($sformatf("only %0d packets in flight with chunks held back", most_in_flight));
      chunk_hold = 0;
      wait_drained();
      if (full_stall_with_chunks == 0)
        fail("chunks never flowed while desc_ready was low");

      // long packets with random timing, on one slice and across slices
      set_rates(5, 15, 70, 1);
      for (int i = 0; i < 120; i++) begin
        association_info item = items[random.range(0, items.size() - 1)];
        int remote = item.remote_handles.size() > 1 ? random.range(0, 1) : 0;
        send(data_packet(item, remote, 0, random.chance(50), random.chance(30) ? random.range(1, 4) :
                         random.range(16, 40)));
      end
      wait_drained();
      set_rates(0, 0, 30, 0);
      for (int i = 0; i < 100; i++)
        send(data_packet(items[i % 4], 0, 0, random.chance(50), random.range(14, 26)));
    endtask

    // LOWEST FREE RECORD AT HOME 1
    // INITs fill home 1 up to record 63, so group 0 is full. Each record of
    // group 1 is then freed alone by an ABORT, and the next INIT must take
    // it. An allocation that passes over the one free record takes a record
    // that another association holds, and the probes of record 32's
    // association and of the new one show it.
    task lowest_free_record();
      association_info owner[int];
      bit              owner_side[int];
      int              rounds = 0;
      packet           item;

      set_rates(0, 0, 100, 0);
      settle();
      while (model.lowest_free(1) >= 0 && model.lowest_free(1) < RECORDS_PER_HOME + 64) begin
        association_info one = new_association(1);
        bit side = random.chance(50);
        expect_packet(init_packet(one, side, 0), ACCEPTED, "init takes the lowest free record of home 1");
        wait_drained();
        owner[model.lookup(one.key(0, 0))] = one;
        owner_side[model.lookup(one.key(0, 0))] = side;
      end
      settle();

      for (int b = 1; b < 32; b++) begin
        int record = RECORDS_PER_HOME + 32 + b;
        association_info one;
        bit side;
        if (!owner.exists(record) || !owner.exists(record - b))
          continue;
        expect_packet(control_packet(owner[record], ABORT, !owner_side[record]), ACCEPTED,
                      "abort frees one record of group 1");
        wait_drained();
        wait_cycles(320);
        one = new_association(1);
        side = random.chance(50);
        expect_packet(init_packet(one, side, 0), ACCEPTED, "init takes the one free record of group 1");
        wait_drained();
        owner[record] = one;
        owner_side[record] = side;
        foreach (owner[r])
          if (r == record || r == record - b) begin
            item = new_packet(owner[r], 0, 0, !owner_side[r]);
            item.empty();
            send(item);
          end
        rounds++;
      end
      settle();
      $display("lowest free record: %0d records of group 1 freed and taken again", rounds);
      if (rounds < 24)
        fail($sformatf("lowest free record: only %0d of 31 records of group 1 were free to test", rounds));
    endtask

    // TEST: MALFORMED
    task test_malformed();
      association_info m;
      association_info h;
      association_info s;
      association_info unknown;
      association_info fresh;
      packet item;
      int types[$];

      set_rates(10, 10, 80, 1);
      m = new_association(0);
      s = new_association(2);
      h = new_association(1);
      open_association(m, 1, 0);
      open_association(s, 0, 0);
      send(init_packet(h, 1, 0));
      unknown = new_association(3);
      settle();

      // tags
      expect_packet(data_packet(m, 0, 0, 1), ACCEPTED, "inbound data");
      expect_packet(data_packet(m, 0, 0, 0), ACCEPTED, "outbound data");
      item = data_packet(m, 0, 0, 1);
      item.vtag = m.remote_tag;
      expect_packet(item, BAD_TAG, "inbound data with the remote tag");
      item = data_packet(m, 0, 0, 0);
      item.vtag = m.remote_tag ^ 32'h8000_0000;
      expect_packet(item, BAD_TAG, "outbound data with a wrong tag");
      item = data_packet(m, 0, 0, 1, 3);
      item.records[2].tag_low ^= 6'h01;
      expect_packet(item, TAG_MISMATCH, "third record with another tag_low");
      item = data_packet(m, 0, 0, 1);
      item.records[0].tag_low ^= 6'h20;
      item.records[0].length = 2;
      expect_packet(item, TAG_MISMATCH, "tag_low checked before length");

      // lengths at and below each minimum
      types = '{DATA, INIT, INIT_ACK, SACK, HEARTBEAT, HEARTBEAT_ACK, ABORT, SHUTDOWN, SHUTDOWN_ACK, ERROR,
                COOKIE_ECHO, COOKIE_ACK, SHUTDOWN_COMPLETE, ASCONF_ACK, ASCONF, 12, 64, 133, 200};
      foreach (types[i]) begin
        item = new_packet(m, 0, 0, 1);
        if (types[i] == INIT) begin
          item.init = 1;
          item.vtag = 0;
        end
        item.chunk(types[i], minimum_length(types[i]) - 1, m.remote_tag);
        expect_packet(item, BAD_LENGTH, $sformatf("type %0d one byte short", types[i]));
      end
      foreach (types[i]) begin
        if (!reading_type(types[i]))
          continue;
        item = new_packet(m, 0, 0, 0);
        item.chunk(types[i], minimum_length(types[i]), 0);
        expect_packet(item, ACCEPTED, $sformatf("type %0d at its minimum length", types[i]));
      end
      item = data_packet(m, 0, 0, 1, 2);
      item.records[1].length = 0;
      expect_packet(item, BAD_LENGTH, "second chunk of length 0");

      // unknown types by their upper two bits
      types = '{12, 13, 15, 63, 64, 100, 127};
      foreach (types[i]) begin
        item = new_packet(m, 0, 0, random.chance(50));
        item.chunk(types[i], 40, 0);
        expect_packet(item, UNKNOWN_CHUNK, $sformatf("unknown type %0d refused", types[i]));
      end
      types = '{129, 150, 191, 192, 194, 255};
      foreach (types[i]) begin
        item = new_packet(m, 0, 0, random.chance(50));
        item.chunk(types[i], 40, 0);
        expect_packet(item, ACCEPTED, $sformatf("unknown type %0d skipped", types[i]));
      end
      item = data_packet(m, 0, 0, 1, 1);
      item.chunk(70, 30, 0);
      item.chunk(DATA, 30, 0);
      expect_packet(item, UNKNOWN_CHUNK, "unknown type after data");
      item = new_packet(h, 0, 0, 0);
      item.chunk(140, 30, 0);
      expect_packet(item, BAD_STATE, "skipped type in INIT_IN");

      // bundling
      item = data_packet(m, 0, 0, 1);
      item.chunk(INIT, 40, 0);
      expect_packet(item, BAD_BUNDLING, "init after data");
      item = data_packet(m, 0, 0, 0);
      item.chunk(INIT_ACK, 40, 5);
      expect_packet(item, BAD_BUNDLING, "init ack after data");
      item = data_packet(m, 0, 0, 1, 2);
      item.chunk(SHUTDOWN_COMPLETE, 4, 0);
      expect_packet(item, BAD_BUNDLING, "shutdown complete after two chunks");
      item = control_packet(m, SACK, 0);
      item.chunk(SHUTDOWN_COMPLETE, 4, 0, 1);
      expect_packet(item, BAD_BUNDLING, "bundling checked before the T bit");

      // states
      expect_packet(control_packet(m, COOKIE_ECHO, 1), BAD_STATE, "cookie echo when established");
      expect_packet(control_packet(m, INIT_ACK, 0), BAD_STATE, "init ack when established");
      expect_packet(control_packet(m, SHUTDOWN_ACK, 1), BAD_STATE, "shutdown ack when established");
      expect_packet(control_packet(m, SHUTDOWN_COMPLETE, 0), BAD_STATE, "shutdown complete when established");
      expect_packet(control_packet(m, COOKIE_ACK, 0), ACCEPTED, "cookie ack when established");
      expect_packet(data_packet(h, 0, 0, 0), BAD_STATE, "data in INIT_IN");
      expect_packet(control_packet(h, COOKIE_ACK, 0), BAD_STATE, "cookie ack in INIT_IN");
      expect_packet(control_packet(h, SHUTDOWN, 0), BAD_STATE, "shutdown in INIT_IN");

      // INIT on live associations
      expect_packet(init_packet(m, 1, 0), INIT_COLLISION, "init on an established association");
      expect_packet(init_packet(h, 1, 0), ACCEPTED, "retransmitted init");
      item = init_packet(h, 1, 0);
      item.records[0].value = h.remote_tag + 32'd7;
      expect_packet(item, INIT_COLLISION, "init with another initiate tag");
      expect_packet(init_packet(h, 0, 0), INIT_COLLISION, "init from the other side");
      item = init_packet(m, 1, 0);
      item.vtag = 32'h0000_0100;
      expect_packet(item, BAD_TAG, "init with a nonzero tag");

      // T bit
      expect_packet(control_packet(m, ABORT, 1, 0, 0, 1), t_bit_outcome(BAD_TAG), "abort with the T bit");
      item = control_packet(m, ABORT, 1, 0, 0, 8'hFF);
      item.vtag = 32'h1234_5678;
      expect_packet(item, t_bit_outcome(BAD_TAG), "every flag set and a foreign tag");
      expect_packet(control_packet(m, SHUTDOWN_COMPLETE, 0, 0, 0, 1), t_bit_outcome(BAD_TAG),
                    "shutdown complete with the T bit");
      expect_packet(data_packet(m, 0, 0, 1), ACCEPTED, "no teardown after a T bit");
      item = control_packet(m, DATA, 1, 0, 0, 8'h01);
      expect_packet(item, ACCEPTED, "T bit ignored on data");

      // misplaced and empty records
      item = new_packet(m, 0, 0, 1);
      item.address(KIND_ADD, 20'h12345);
      expect_packet(item, MALFORMED, "address record first");
      item = data_packet(m, 0, 0, 1);
      item.address(KIND_DELETE, m.remote_handles[0]);
      expect_packet(item, MALFORMED, "address record after data");
      item = new_packet(m, 0, 0, 1);
      item.empty();
      expect_packet(item, ACCEPTED, "empty packet");
      item = new_packet(m, 0, 0, 1);
      item.empty();
      item.chunk(DATA, 100, 0);
      expect_packet(item, MALFORMED, "empty record before data");
      item = data_packet(m, 0, 0, 0);
      item.empty();
      expect_packet(item, MALFORMED, "empty record after data");
      item = new_packet(m, 0, 0, 1);
      item.address(KIND_ADD, 20'h12345);
      item.records[0].tag_low ^= 6'h3F;
      expect_packet(item, TAG_MISMATCH, "tag_low checked before kind");

      // misses
      expect_packet(data_packet(unknown, 0, 0, 1), NO_ASSOCIATION, "data with no association");
      expect_packet(init_ack_packet(unknown, 0, 0), NO_ASSOCIATION, "init ack with no association");
      item = new_packet(unknown, 0, 0, 1);
      item.empty();
      expect_packet(item, NO_ASSOCIATION, "empty packet with no association");
      item = data_packet(unknown, 0, 0, 1, 2);
      item.records[1].tag_low ^= 6'h04;
      expect_packet(item, NO_ASSOCIATION, "no association before tag_low");
      fresh = new_association(3);
      item = init_packet(fresh, 1, 0);
      item.vtag = 32'h55;
      expect_packet(item, BAD_TAG, "failed init creates nothing");
      settle();
      expect_packet(init_ack_packet(fresh, 0, 0), NO_ASSOCIATION, "after a failed init");

      // changes before a failure are kept
      item = control_packet(s, SHUTDOWN, 0);
      item.chunk(DATA, 5, 0);
      expect_packet(item, BAD_LENGTH, "shutdown then a short data chunk");
      expect_packet(data_packet(s, 0, 0, 1), ACCEPTED, "data in SHUTDOWN");
      expect_packet(control_packet(s, COOKIE_ACK, 0), BAD_STATE, "kept SHUTDOWN state");
      item = control_packet(s, ABORT, 1);
      item.chunk(DATA, 40, 0);
      expect_packet(item, BAD_STATE, "data after abort in one packet");
      settle();
      expect_packet(data_packet(s, 0, 0, 1), NO_ASSOCIATION, "after the abort");

      // one packet of each reason in a burst with steady timing, on every slice
      set_rates(0, 0, 100, 0);
      for (int slice = 0; slice < 4; slice++) begin
        association_info b = new_association(slice);
        association_info nobody = new_association(slice);
        open_association(b, slice % 2, 0);
        settle();
        item = data_packet(b, 0, 0, 1);
        item.records[0].tag_low ^= 1;
        expect_packet(item, TAG_MISMATCH, "burst");
        expect_packet(data_packet(nobody, 0, 0, 0), NO_ASSOCIATION, "burst");
        item = data_packet(b, 0, 0, 0);
        item.vtag ^= 1;
        expect_packet(item, BAD_TAG, "burst");
        item = data_packet(b, 0, 0, 1);
        item.records[0].length = 1;
        expect_packet(item, BAD_LENGTH, "burst");
        item = data_packet(b, 0, 0, 1);
        item.chunk(INIT_ACK, 30, 0);
        expect_packet(item, BAD_BUNDLING, "burst");
        expect_packet(control_packet(b, SHUTDOWN_ACK, 1), BAD_STATE, "burst");
        item = new_packet(b, 0, 0, 1);
        item.chunk(20, 20, 0);
        expect_packet(item, UNKNOWN_CHUNK, "burst");
        expect_packet(control_packet(b, ABORT, 0, 0, 0, 1), t_bit_outcome(BAD_TAG), "burst");
        expect_packet(init_packet(b, 0, 0), INIT_COLLISION, "burst");
        item = data_packet(b, 0, 0, 0);
        item.address(KIND_ADD, 20'h00001);
        expect_packet(item, MALFORMED, "burst");
        expect_packet(data_packet(b, 0, 0, 1, 4), ACCEPTED, "burst");

        // direction selects the tag
        item = data_packet(b, 0, 0, 1, 1, 1);
        item.vtag = b.remote_tag;
        expect_packet(item, BAD_TAG, "forged inbound data with the remote tag");
        item = data_packet(b, 0, 0, 0, 1, 1);
        item.vtag = b.remote_tag;
        expect_packet(item, ACCEPTED, "outbound data with the remote tag");
        item = data_packet(b, 0, 0, 0, 1, 1);
        item.vtag = b.local_tag;
        expect_packet(item, BAD_TAG, "outbound data with the local tag");
        item = control_packet(b, HEARTBEAT, 1);
        item.vtag = b.remote_tag;
        expect_packet(item, BAD_TAG, "forged inbound heartbeat with the remote tag");
      end

      // one reason through every reorder-buffer entry from every slice
      for (int slice = 0; slice < 4; slice++) begin
        association_info b = new_association(slice);
        open_association(b, slice % 2, 0);
        settle();
        for (int i = 0; i < 64; i++)
          expect_packet(control_packet(b, COOKIE_ECHO, slice % 2), BAD_STATE, "reason 5 through the reorder buffer");
        for (int i = 0; i < 64; i++) begin
          item = data_packet(b, 0, 0, 1, 1, 1);
          item.records[0].tag_low ^= 6'h01;
          expect_packet(item, TAG_MISMATCH, "reason 10 through the reorder buffer");
        end
        settle();
      end

      // bundled INIT with data on a new key
      fresh = new_association(1);
      item = init_packet(fresh, 1, 0);
      item.chunk(DATA, 100, 0);
      expect_packet(item, BAD_BUNDLING, "data after an init");
    endtask

    // An empty packet on every pair, accepted while the association lives
    task probe_pairs(input association_info item, input bit live, input string label);
      for (int r = 0; r < item.remote_handles.size(); r++)
        for (int l = 0; l < item.local_handles.size(); l++) begin
          packet probe = new_packet(item, r, l, random.chance(50));
          probe.empty();
          expect_packet(probe, live ? ACCEPTED : NO_ASSOCIATION, label);
        end
    endtask

    // REFLECTED TAG
    // ABORT and SHUTDOWN COMPLETE with the T bit on associations with pairs
    // at two slices. Under the reflected tag rule an inbound one carries R
    // and an outbound one L, and a teardown removes every pair. Without the
    // rule each is refused with t_bit, and a later chunk without the T bit
    // tears the association down, so both designs end in the same state.
    task reflected_tag();
      association_info items[$];
      association_info x;
      bit              rule = model.reflected_tag_rule;

      set_rates(10, 10, 80, 1);
      for (int i = 0; i < 4; i++) begin
        x = new_association(i);
        add_remote(x, (((i + 1) % 4) << 8) | random.range(0, 255));
        items.push_back(x);
      end
      open_many(items, 1);
      expect_packet(control_packet(items[2], SHUTDOWN, 0), ACCEPTED, "outbound shutdown");
      expect_packet(control_packet(items[2], SHUTDOWN_ACK, 1), ACCEPTED, "inbound shutdown ack");
      expect_packet(control_packet(items[3], SHUTDOWN, 1), ACCEPTED, "inbound shutdown");
      expect_packet(control_packet(items[3], SHUTDOWN_ACK, 0), ACCEPTED, "outbound shutdown ack");
      settle();

      // inbound ABORT
      x = items[0];
      expect_packet(t_bit_packet(x, ABORT, 1, x.local_tag), t_bit_outcome(BAD_TAG), "inbound abort, T bit, tag L");
      expect_packet(t_bit_packet(x, SHUTDOWN_COMPLETE, 1, x.remote_tag), t_bit_outcome(BAD_STATE),
                    "inbound shutdown complete, T bit, tag R, when established");
      probe_pairs(x, 1, "after the refused packets");
      expect_packet(t_bit_packet(x, ABORT, 1, x.remote_tag, 1, 0), t_bit_outcome(ACCEPTED),
                    "inbound abort, T bit, tag R, on the second pair");
      probe_pairs(x, !rule, "after the inbound abort with the T bit");
      expect_packet(control_packet(x, ABORT, 1), rule ? NO_ASSOCIATION : ACCEPTED, "inbound abort");
      probe_pairs(x, 0, "after both aborts");

      // outbound ABORT
      x = items[1];
      expect_packet(t_bit_packet(x, ABORT, 0, x.remote_tag), t_bit_outcome(BAD_TAG), "outbound abort, T bit, tag R");
      expect_packet(t_bit_packet(x, SHUTDOWN_COMPLETE, 0, x.local_tag), t_bit_outcome(BAD_STATE),
                    "outbound shutdown complete, T bit, tag L, when established");
      probe_pairs(x, 1, "after the refused packets");
      expect_packet(t_bit_packet(x, ABORT, 0, x.local_tag), t_bit_outcome(ACCEPTED), "outbound abort, T bit, tag L");
      probe_pairs(x, !rule, "after the outbound abort with the T bit");
      expect_packet(control_packet(x, ABORT, 0, 1, 0), rule ? NO_ASSOCIATION : ACCEPTED, "outbound abort");
      probe_pairs(x, 0, "after both aborts");

      // outbound SHUTDOWN COMPLETE in SHUTDOWN_ACK
      x = items[2];
      expect_packet(t_bit_packet(x, SHUTDOWN_COMPLETE, 0, x.remote_tag), t_bit_outcome(BAD_TAG),
                    "outbound shutdown complete, T bit, tag R");
      expect_packet(t_bit_packet(x, SHUTDOWN_COMPLETE, 1, x.local_tag), t_bit_outcome(BAD_TAG),
                    "inbound shutdown complete, T bit, tag L");
      probe_pairs(x, 1, "after the refused packets");
      expect_packet(t_bit_packet(x, SHUTDOWN_COMPLETE, 0, x.local_tag, 1, 0), t_bit_outcome(ACCEPTED),
                    "outbound shutdown complete, T bit, tag L, on the second pair");
      probe_pairs(x, !rule, "after the outbound shutdown complete with the T bit");
      expect_packet(control_packet(x, SHUTDOWN_COMPLETE, 0), rule ? NO_ASSOCIATION : ACCEPTED,
                    "outbound shutdown complete");
      probe_pairs(x, 0, "after both shutdown completes");

      // inbound SHUTDOWN COMPLETE in SHUTDOWN_ACK
      x = items[3];
      expect_packet(t_bit_packet(x, SHUTDOWN_COMPLETE, 1, x.remote_tag), t_bit_outcome(ACCEPTED),
                    "inbound shutdown complete, T bit, tag R");
      probe_pairs(x, !rule, "after the inbound shutdown complete with the T bit");
      expect_packet(control_packet(x, SHUTDOWN_COMPLETE, 1, 1, 0), rule ? NO_ASSOCIATION : ACCEPTED,
                    "inbound shutdown complete");
      probe_pairs(x, 0, "after both shutdown completes");

      // After an INIT only the initiator's tag is named, and the other one
      // matches nothing, 0 included
      for (int direction = 0; direction < 2; direction++) begin
        bit          inbound = direction == 0;
        logic [31:0] initiate_tag;

        x = new_association(random.range(0, 3));
        initiate_tag = inbound ? x.remote_tag : x.local_tag;
        expect_packet(init_packet(x, inbound, 0), ACCEPTED, "init");
        expect_packet(t_bit_packet(x, ABORT, !inbound, 0), t_bit_outcome(BAD_TAG), "abort, T bit, unnamed tag 0");
        probe_pairs(x, 1, "after the abort with the unnamed tag");
        expect_packet(t_bit_packet(x, ABORT, inbound, initiate_tag), t_bit_outcome(ACCEPTED),
                      "abort by the initiator, T bit, its own tag");
        probe_pairs(x, !rule, "after the abort by the initiator");
        expect_packet(control_packet(x, ABORT, !inbound), rule ? NO_ASSOCIATION : ACCEPTED, "abort by the receiver");
        probe_pairs(x, 0, "after both aborts");
      end
      settle();
    endtask

    // TEST: MIXED
    // Random life cycles of many associations; the model decides every
    // outcome, and packets of different associations may pass each other
    task send_stream(input association_info owner, input packet item);
      item.stream = owner.stream;
      item.optional = 1;
      send(item);
    endtask

    function void place_handle(association_info owner, bit remote);
      int target = (random.range(0, 3) << 8) | random.range(0, 255);
      if (remote)
        add_remote(owner, target);
      else
        add_local(owner, target);
    endfunction

    function packet broken_packet(association_info owner);
      packet item = data_packet(owner, random.range(0, owner.remote_handles.size() - 1),
                                random.range(0, owner.local_handles.size() - 1), random.chance(50),
                                random.range(1, 3));
      int pick = random.range(0, 9);
      int last = item.records.size() - 1;
      case (pick)
        0: item.vtag ^= 32'h0000_0400;
        1: item.records[last].length = 16'(random.range(0, 16));
        2: item.records[random.range(0, last)].tag_low ^= 6'(random.range(1, 63));
        3: item.chunk(random.range(12, 127) == 14 ? 15 : random.range(12, 127), 20, 0);
        4: item.empty();
        5: item.address(random.chance(50) ? KIND_ADD : KIND_DELETE, owner.remote_handles[0]);
        6: begin
          item.records.delete();
          item.chunk(random.chance(50) ? ABORT : SHUTDOWN_COMPLETE, 8, 0, 1);
        end
        7: item.chunk(random.chance(50) ? INIT : INIT_ACK, 40, 7);
        8: begin
          item.records.delete();
          item.chunk(random.chance(50) ? COOKIE_ECHO : SHUTDOWN_ACK, 12, 0);
        end
        default: begin
          item.records.delete();
          item.chunk(ASCONF, 12, fresh_tag());
          item.address(KIND_ADD, owner.remote_handles[0]);
          item.chunk(DATA, 17, 0);
          item.chunk(SHUTDOWN_COMPLETE, 4, 0);
        end
      endcase
      return item;
    endfunction

    task mixed_step(input association_info owner);
      int remote_count = owner.remote_handles.size();
      int local_count = owner.local_handles.size();
      int pick = random.range(0, 99);
      packet item;
      case (owner.phase)
        0: begin
          owner.initiator_remote = random.chance(50);
          send_stream(owner, init_packet(owner, owner.initiator_remote, random.chance(70)));
          if (random.chance(10))
            send_stream(owner, init_packet(owner, owner.initiator_remote, 0));
          if (random.chance(5))
            send_stream(owner, init_packet(owner, !owner.initiator_remote, 0));
          owner.phase = 1;
        end
        1: begin
          send_stream(owner, init_ack_packet(owner, !owner.initiator_remote, random.chance(70)));
          owner.phase = 2;
        end
        2: begin
          send_stream(owner, control_packet(owner, COOKIE_ECHO, owner.initiator_remote));
          owner.phase = 3;
        end
        3: begin
          send_stream(owner, control_packet(owner, COOKIE_ACK, !owner.initiator_remote));
          owner.phase = 4;
        end
        4: begin
          if (pick < 60)
            send_stream(owner, data_packet(owner, random.range(0, remote_count - 1), random.range(0, local_count - 1),
                                           random.chance(50), random.range(1, 4)));
          else if (pick < 70) begin
            bit remote = random.chance(50);
            item = control_packet(owner, ASCONF, remote);
            if (random.chance(85))
              owner.serial = fresh_tag();
            item.records[0].value = owner.serial;
            if (remote && remote_count < 4 && random.chance(60)) begin
              place_handle(owner, 1);
              item.address(KIND_ADD, owner.remote_handles[remote_count]);
            end else if (remote && remote_count > 1) begin
              int victim = random.range(1, remote_count - 1);
              item.address(KIND_DELETE, owner.remote_handles[victim]);
              owner.remote_handles.delete(victim);
            end else if (!remote && local_count < 2) begin
              place_handle(owner, 0);
              item.address(KIND_ADD, owner.local_handles[local_count]);
            end else if (!remote) begin
              item.address(KIND_DELETE, owner.local_handles[1]);
              owner.local_handles.delete(1);
            end
            if (random.chance(20))
              item.chunk(DATA, 100, 0);
            send_stream(owner, item);
          end else if (pick < 78)
            send_stream(owner, broken_packet(owner));
          else if (pick < 81) begin
            owner.closer_remote = random.chance(50);
            send_stream(owner, control_packet(owner, SHUTDOWN, owner.closer_remote));
            owner.phase = 5;
          end else if (pick < 84) begin
            send_stream(owner, control_packet(owner, ABORT, random.chance(50)));
            owner.local_tag = fresh_tag();
            owner.remote_tag = fresh_tag();
            owner.phase = 0;
          end else if (pick < 87)
            send_stream(owner, init_packet(owner, random.chance(50), 0));
          else
            send_stream(owner, control_packet(owner, random.chance(50) ? COOKIE_ACK : HEARTBEAT, random.chance(50),
                                              random.range(0, remote_count - 1), random.range(0, local_count - 1)));
        end
        5: begin
          if (random.chance(40))
            send_stream(owner, data_packet(owner, 0, 0, random.chance(50), 2));
          send_stream(owner, control_packet(owner, SHUTDOWN_ACK, !owner.closer_remote));
          owner.phase = 6;
        end
        default: begin
          if (random.chance(30))
            send_stream(owner, data_packet(owner, 0, 0, random.chance(50), 1));
          send_stream(owner, control_packet(owner, SHUTDOWN_COMPLETE, owner.closer_remote));
          owner.local_tag = fresh_tag();
          owner.remote_tag = fresh_tag();
          owner.phase = 0;
        end
      endcase
    endtask

    task test_mixed();
      association_info pool[$];
      lookahead = 16;
      set_rates(5, 10, 85, 1);
      for (int i = 0; i < 40; i++) begin
        association_info owner = new_association(random.range(0, 3));
        repeat (random.range(0, 2))
          place_handle(owner, 1);
        if (random.chance(40))
          place_handle(owner, 0);
        owner.stream = i;
        pool.push_back(owner);
      end
      for (int i = 0; i < 3000; i++) begin
        mixed_step(pool[random.range(0, pool.size() - 1)]);
        while (waiting.size() > 48)
          @(posedge clk);
        if (i % 700 == 699)
          set_rates(random.range(0, 30), random.range(0, 30), random.range(40, 100), random.chance(50));
      end
      wait_drained();
      lookahead = 1;
      $display("mixed: %0d packets dropped for an undefined outcome", skipped);
    endtask

    // TEST: AXI4-LITE
    task test_axi();
      logic [31:0] data;
      logic [31:0] epoch_value;
      logic [11:0] unmapped[$];
      logic [11:0] read_only[$];
      association_info items[$];
      int          same_cycle;

      // reset values
      expect_register(ID_ADDRESS, ID_VALUE, "ID");
      expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
      expect_register(STATUS_ADDRESS, 32'h3, "STATUS");
      expect_register(EPOCH_ADDRESS, EPOCH_RESET, "EPOCH_PERIOD");
      check_counters();

      // strobes on EPOCH_PERIOD
      epoch_value = EPOCH_RESET;
      for (int i = 0; i < 40; i++) begin
        logic [31:0] value = random.word();
        logic [3:0]  strobe = i < 16 ? 4'(i) : 4'(random.range(0, 15));
        write_register(EPOCH_ADDRESS, value, strobe);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            epoch_value[8*b +: 8] = value[8*b +: 8];
        expect_register(EPOCH_ADDRESS, epoch_value, "EPOCH_PERIOD after a strobed write");
      end
      write_register(EPOCH_ADDRESS, 32'h0);
      epoch_value = 0;

      // read-only and unmapped addresses
      read_only = '{ID_ADDRESS, STATUS_ADDRESS, PACKETS_ADDRESS, VERDICTS_ADDRESS, STORE_FULL_ADDRESS, SCRUB_ADDRESS};
      for (int r = 0; r < 12; r++)
        read_only.push_back(VERDICT_COUNT_ADDRESS + 12'(4 * r));
      for (int s = 0; s < 5; s++)
        read_only.push_back(UPDATE_COUNT_ADDRESS + 12'(4 * s));
      foreach (read_only[i])
        write_register(read_only[i], random.word(), 4'hF, SLVERR);
      expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
      check_counters();
      unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h070, 12'h074, 12'h07C, 12'h094, 12'h098, 12'h09C,
                   12'h0A8, 12'h0AC, 12'h0C0, 12'h100, 12'h400, 12'h800, 12'hFFC};
      for (int i = 0; i < 8; i++)
        unmapped.push_back(12'h0B0 + 12'(4 * random.range(0, 980)));
      foreach (unmapped[i]) begin
        read_register(unmapped[i], data, SLVERR);
        write_register(unmapped[i], random.word(), 4'(random.range(0, 15)), SLVERR);
      end
      expect_register(EPOCH_ADDRESS, epoch_value, "EPOCH_PERIOD after unmapped writes");

      // CONTROL bits other than clear read 0
      write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
      expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL");

      // traffic, then the counters, clear, and more traffic
      set_rates(10, 10, 70, 1);
      for (int i = 0; i < 12; i++)
        items.push_back(new_association(i % 4));
      open_many(items, 1);
      foreach (items[i])
        send(data_packet(items[i], 0, 0, 1, 2));
      for (int i = 0; i < 6; i++) begin
        packet item = data_packet(items[i], 0, 0, 0);
        item.vtag ^= 32'h10;
        send(item);
      end
      settle();
      wait_cycles(200);
      check_counters();
      write_register(CONTROL_ADDRESS, 32'h1, 4'hE);
      check_counters();
      write_register(CONTROL_ADDRESS, 32'h1);
      model.clear_counters();
      check_counters();
      expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL after a clear");

      // STATUS with packets held in flight
      verdict_hold = 1;
      for (int i = 0; i < 20; i++)
        send(data_packet(items[i % 12], 0, 0, 1));
      wait_cycles(100);
      expect_register(STATUS_ADDRESS, 32'h1, "STATUS with packets in flight");
      verdict_hold = 0;
      settle();
      wait_cycles(100);
      check_counters();

      // a write and a read in the same cycle: the write is served first
      same_cycle = 0;
      for (int i = 0; i < 40; i++) begin
        logic [31:0] value = random.word();
        logic [31:0] earlier = epoch_value;
        int          write_response;
        int          read_response;
        longint      write_complete;
        longint      read_complete;
        int          order = random.range(0, 2);
        fork
          axi_write(EPOCH_ADDRESS, value, 4'hF, order, write_response, write_complete);
          begin
            repeat (random.range(0, 2))
              axi_edge();
            axi_read(EPOCH_ADDRESS, data, read_response, read_complete);
          end
        join
        if (write_response != OKAY || read_response != OKAY)
          fail("write and read together not answered OKAY");
        epoch_value = value;
        if (read_complete == write_complete)
          same_cycle++;
        if (read_complete >= write_complete && data !== value)
          fail($sformatf("read completing %0d cycles after the write returns %08h, expected %08h",
                         read_complete - write_complete, data, value));
        if (read_complete < write_complete && data !== earlier)
          fail($sformatf("read completing before the write returns %08h, expected %08h", data, earlier));
      end
      if (same_cycle == 0)
        fail("no read completed in the same cycle as a write");
      $display("axi: %0d of 40 reads completed in the same cycle as the write", same_cycle);
      write_register(EPOCH_ADDRESS, 32'h0);

      // counters during traffic at random ready timing
      axi_ready_percent = 30;
      foreach (items[i])
        send(data_packet(items[i], 0, 0, 0, 3));
      for (int i = 0; i < 20; i++) begin
        read_register(VERDICTS_ADDRESS, data);
        read_register(ID_ADDRESS, data);
        if (data !== ID_VALUE)
          fail("ID wrong during traffic");
      end
      axi_ready_percent = 100;
      settle();
      expect_register(EPOCH_ADDRESS, 32'h0, "EPOCH_PERIOD");
    endtask

    // TEST: RESETS
    // An AXI transfer of one kind, with the reset started a number of clk
    // cycles after the transfer is offered
    task reset_during_transfer(input int kind, input int offset, input int which);
      logic [31:0] value = random.word();
      logic [31:0] probe_value = random.word();
      logic [31:0] data;
      logic [31:0] transfer_data;
      logic [31:0] probe_data;
      logic [31:0] epoch_before;
      logic [31:0] wanted;
      int          transfer_response;
      longint      transfer_complete;
      int          probe_response;
      longint      probe_complete;
      longint      release_axi_cycle;
      real         phase = 0.05 + 0.9 * random.range(0, 99) / 100.0;

      read_register(EPOCH_ADDRESS, epoch_before);
      repeat (4)
        send(init_packet(new_association(random.range(0, 3)), random.chance(50), 0));
      @(posedge clk_axi);
      fork
        begin
          if (kind == 2)
            axi_read(EPOCH_ADDRESS, transfer_data, transfer_response, transfer_complete);
          else
            axi_write(EPOCH_ADDRESS, value, 4'hF, kind + 1, transfer_response, transfer_complete);
        end
        begin
          repeat (offset)
            @(posedge clk);
          #(period_ns * phase);
          if (which != 1) begin
            rst_n_request = 0;
            core_reset_active = 1;
            flush_traffic();
          end
          if (which != 0) begin
            rst_axi_n_request = 0;
            axi_generation++;
            master_awvalid = 0;
            master_wvalid = 0;
            master_arvalid = 0;
            master_bready = 0;
            master_rready = 0;
          end
          repeat (CORE_RESET_CYCLES)
            @(posedge clk);
          #(period_ns * phase);
          if (which != 1) begin
            rst_n_request = 1;
            core_release_cycle = cycle + 1;
            flush_traffic();
            expected.delete();
            pending.delete();
            model.reset();
            core_reset_active = 0;
            last_verdict_cycle = cycle;
            accepted = 0;
            verdict_total = 0;
          end
          if (which != 0)
            rst_axi_n_request = 1;
          release_axi_cycle = axi_cycle;

          // an access offered in the first cycle after the reset, on the other channel
          if (kind == 2)
            axi_write(EPOCH_ADDRESS, probe_value, 4'hF, 0, probe_response, probe_complete);
          else
            axi_read(EPOCH_ADDRESS, probe_data, probe_response, probe_complete);
          if (probe_response != OKAY)
            fail($sformatf("access in the first cycle after a reset answered %0d", probe_response));
          if (probe_complete - release_axi_cycle > 9)
            fail($sformatf("access offered after the reset taken %0d clk_axi cycles later",
                           probe_complete - release_axi_cycle));
        end
      join

      // a transfer taken by the slave is answered, with SLVERR and data 0 in a core reset
      if (which == 0 && transfer_response < 0)
        fail($sformatf("transfer kind %0d with rst_n at offset %0d never answered", kind, offset));
      if (transfer_response == SLVERR && kind == 2 && transfer_data != 0)
        fail("SLVERR read with nonzero data during rst_n");
      if (transfer_response == OKAY && kind == 2 && transfer_data !== epoch_before && transfer_data !== EPOCH_RESET &&
          transfer_data !== probe_value)
        fail($sformatf("read across a reset returned %08h", transfer_data));
      if (which == 1 && transfer_response >= 0 && transfer_response != OKAY)
        fail("transfer answered with an error across rst_axi_n alone");

      // the register after the reset and both transfers
      read_register(EPOCH_ADDRESS, data);
      if (kind == 2)
        wanted = probe_value;
      else if (transfer_response == OKAY && (which == 1 || transfer_complete >= release_axi_cycle))
        wanted = value;
      else
        wanted = which == 1 ? epoch_before : EPOCH_RESET;
      if (data !== wanted && !(which == 1 && kind != 2 && transfer_response < 0 && data === value))
        fail($sformatf("EPOCH_PERIOD %08h after reset %0d with a transfer kind %0d at offset %0d (answer %0d at clk_axi cycle %0d, reset ended at %0d), expected %08h",
                       data, which, kind, offset, transfer_response, transfer_complete, release_axi_cycle, wanted));
      if (kind != 2 && which != 1 && probe_data !== EPOCH_RESET && probe_data !== value)
        fail($sformatf("EPOCH_PERIOD read %08h right after rst_n", probe_data));
      write_register(EPOCH_ADDRESS, 32'h0);
    endtask

    // Data with new associations among it, so that index updates and
    // their answers are in flight when a reset comes
    task reset_traffic(input association_info items[$], input int count);
      for (int i = 0; i < count; i++) begin
        association_info item = items[random.range(0, items.size() - 1)];
        if (i % 10 == 5)
          send(init_packet(new_association(random.range(0, 3)), random.chance(50), 0));
        else
          send(data_packet(item, 0, 0, random.chance(50), random.range(1, 4)));
      end
    endtask

    task reopen(ref association_info items[$]);
      items.delete();
      for (int i = 0; i < 8; i++)
        items.push_back(new_association(i % 4));
      open_many(items, 0);
    endtask

    // An INIT offered in the first cycle after rst_n ends is taken once the sweep is done
    task first_descriptor();
      longint released_at = cycle;
      send(init_packet(new_association(random.range(0, 3)), 1, 0));
      wait (expected.size() > 0);
      while (expected.size() > 0 && expected[0].desc_cycle < 0)
        @(posedge clk);
      if (expected.size() == 0 || expected[0].desc_cycle - released_at > SWEEP_CYCLES + 24)
        fail("descriptor offered after rst_n not taken when the index sweep ended");
      $display("resets: descriptor offered after rst_n taken %0d cycles later", expected[0].desc_cycle - released_at);
    endtask

    task test_resets();
      association_info items[$];
      logic [31:0] data;

      set_rates(10, 10, 70, 1);

      // a descriptor offered in the first cycle after the reset
      core_reset(CORE_RESET_CYCLES, 0.3);
      first_descriptor();
      wait_sweep();
      reopen(items);
      settle();

      // rst_n with descriptors taken and their chunks still waiting, one in mid-packet
      chunk_allowance = 5;
      for (int i = 0; i < 6; i++)
        send(data_packet(items[i], 0, 0, random.chance(50), 3, 1));
      wait_descriptors();
      wait_cycles(20);
      if (chunk_allowance != 0)
        fail("chunk records of the held packets did not leave before the reset");
      core_reset(CORE_RESET_CYCLES, 0.1 + 0.8 * random.range(0, 9) / 10.0);
      wait_sweep();

      // both streams restart at a packet boundary, first with a header-only packet
      begin
        association_info nobody = new_association(random.range(0, 3));
        packet item = new_packet(nobody, 0, 0, 1);
        item.empty();
        if (item.records.size() != 1 || !item.records[0].last)
          fail("a header-only packet must send one empty record with last set");
        expect_packet(item, NO_ASSOCIATION, "header-only packet first after rst_n");
      end
      reopen(items);
      settle();
      foreach (items[i]) begin
        packet item = new_packet(items[i], 0, 0, random.chance(50));
        item.empty();
        expect_packet(item, ACCEPTED, "header-only packet after rst_n");
        expect_packet(data_packet(items[i], 0, 0, random.chance(50), 3, 1), ACCEPTED, "data after rst_n in mid-packet");
      end
      settle();

      // rst_axi_n alone during traffic and AXI accesses
      reset_traffic(items, 300);
      fork
        begin
          int     response;
          longint complete;
          for (int i = 0; i < 10; i++)
            axi_read(VERDICTS_ADDRESS, data, response, complete);
        end
        begin
          wait_cycles(random.range(10, 30));
          axi_reset(AXI_RESET_CYCLES, 0.1 + 0.8 * random.range(0, 9) / 10.0);
        end
      join
      expect_register(ID_ADDRESS, ID_VALUE, "ID after rst_axi_n");
      settle();
      wait_cycles(200);
      check_counters();

      // rst_n alone during traffic
      reset_traffic(items, 300);
      wait_cycles(random.range(40, 200));
      core_reset(CORE_RESET_CYCLES, 0.1 + 0.8 * random.range(0, 9) / 10.0);
      fork
        first_descriptor();
        expect_register(STATUS_ADDRESS, 32'h2, "STATUS during the sweep");
      join
      wait_sweep();
      settle();
      check_counters();
      reopen(items);
      reset_traffic(items, 100);
      settle();

      // both together during traffic
      reset_traffic(items, 300);
      wait_cycles(random.range(40, 200));
      both_resets(0.1 + 0.8 * random.range(0, 9) / 10.0);
      first_descriptor();
      wait_sweep();
      settle();
      check_counters();
      expect_register(EPOCH_ADDRESS, EPOCH_RESET, "EPOCH_PERIOD after both resets");
      reopen(items);
      reset_traffic(items, 100);
      settle();

      // each reset in each clk cycle of a write (address first, data first) and a read
      for (int which = 0; which < 3; which++)
        for (int kind = 0; kind < 3; kind++)
          for (int offset = 0; offset < 16; offset++)
            reset_during_transfer(kind, offset, which);
      wait_sweep();
      reopen(items);
      reset_traffic(items, 200);
    endtask
    // One packet at a time, its outcome from the model and the test
    task checked(input packet item, input int reason, input string label);
      expect_packet(item, reason, label);
      settle();
    endtask

    function packet tagged_packet(association_info item, int remote, int local_index, bit inbound,
                                  logic [31:0] vtag, int chunk_type, logic [31:0] value = 0);
      packet result = new_packet(item, remote, local_index, inbound);
      result.vtag = vtag;
      result.init = chunk_type == INIT;
      result.chunk(chunk_type, minimum_length(chunk_type) + 8, value);
      return result;
    endfunction

    // TEST: RESTART
    // The remote endpoint restarts beside the live association. The live
    // association keeps its tags until the restart's COOKIE ECHO, and the
    // new tags hold after it.
    task test_restart();
      association_info a;
      logic [31:0] restart_remote;
      logic [31:0] restart_local;

      set_rates(0, 0, 100, 0);
      a = new_association(random.range(0, 3));
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), ACCEPTED, "init");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, INIT_ACK, a.local_tag), ACCEPTED, "init ack");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "inbound data");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "outbound data");

      // restart from the remote endpoint
      restart_remote = fresh_tag();
      restart_local = fresh_tag();
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, restart_remote), ACCEPTED, "restart init");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "old tags after the restart init");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "old tags after the restart init");
      checked(tagged_packet(a, 0, 0, 0, restart_remote, INIT_ACK, restart_local), ACCEPTED, "restart init ack");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, SACK), ACCEPTED, "old tags after the restart init ack");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "old tags after the restart init ack");
      checked(tagged_packet(a, 0, 0, 1, restart_local, COOKIE_ECHO), ACCEPTED, "restart cookie echo");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), BAD_TAG, "old local tag after the restart cookie echo");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, SACK), BAD_TAG, "old remote tag after the restart cookie echo");
      checked(tagged_packet(a, 0, 0, 0, restart_remote, COOKIE_ACK), ACCEPTED, "restart cookie ack");

      // the new tags hold, the old ones are refused
      checked(tagged_packet(a, 0, 0, 1, restart_local, DATA), ACCEPTED, "new tags after the restart");
      checked(tagged_packet(a, 0, 0, 0, restart_remote, DATA), ACCEPTED, "new tags after the restart");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), BAD_TAG, "old local tag after the restart");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), BAD_TAG, "old remote tag after the restart");
      checked(tagged_packet(a, 0, 0, 1, restart_local, ABORT), ACCEPTED, "abort of the restarted association");
      checked(tagged_packet(a, 0, 0, 1, restart_local, DATA), NO_ASSOCIATION, "after the abort");
    endtask

    // TEST: INIT RETRY
    // The INIT is retried to the second local address, and the handshake
    // completes through the first or the second. Afterwards both pairs lead
    // to the one association that was established.
    task test_init_retry();
      association_info a;
      association_info b;
      packet item;

      set_rates(0, 0, 100, 0);

      // answered from the first local address, echoed to the second
      b = new_association(random.range(0, 3));
      add_local(b, (random.range(0, 3) << 8) | random.range(0, 255));
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, b.remote_tag), ACCEPTED, "init to the first local address");
      checked(tagged_packet(b, 0, 1, 1, 0, INIT, b.remote_tag), ACCEPTED, "init retried to the second local address");
      item = tagged_packet(b, 0, 0, 0, b.remote_tag, INIT_ACK, b.local_tag);
      item.address(KIND_ADD, b.local_handles[1]);
      checked(item, ACCEPTED, "init ack from the first local address, listing the second");
      checked(tagged_packet(b, 0, 1, 1, b.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo to the second local address");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack from the first local address");
      for (int l = 0; l < 2; l++) begin
        checked(tagged_packet(b, 0, l, 1, b.local_tag, DATA), ACCEPTED, "inbound data on each pair");
        checked(tagged_packet(b, 0, l, 0, b.remote_tag, DATA), ACCEPTED, "outbound data on each pair");
      end
      checked(tagged_packet(b, 0, 1, 1, b.local_tag, ABORT), ACCEPTED, "abort on the second pair");
      for (int l = 0; l < 2; l++)
        checked(tagged_packet(b, 0, l, 1, b.local_tag, DATA), NO_ASSOCIATION, "each pair after the abort");

      // answered from the second local address, listing both
      a = new_association(random.range(0, 3));
      add_local(a, (random.range(0, 3) << 8) | random.range(0, 255));
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), ACCEPTED, "init to the first local address");
      checked(tagged_packet(a, 0, 1, 1, 0, INIT, a.remote_tag), ACCEPTED, "init retried to the second local address");
      item = tagged_packet(a, 0, 1, 0, a.remote_tag, INIT_ACK, a.local_tag);
      item.address(KIND_ADD, a.local_handles[0]);
      item.address(KIND_ADD, a.local_handles[1]);
      checked(item, ACCEPTED, "init ack from the second local address, listing both");
      checked(tagged_packet(a, 0, 1, 1, a.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(a, 0, 1, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");

      // both pairs reach the association that was established
      for (int l = 0; l < 2; l++) begin
        checked(tagged_packet(a, 0, l, 1, a.local_tag, DATA), ACCEPTED, "inbound data on each pair");
        checked(tagged_packet(a, 0, l, 0, a.remote_tag, DATA), ACCEPTED, "outbound data on each pair");
      end
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, SHUTDOWN), ACCEPTED, "shutdown on the first pair");
      checked(tagged_packet(a, 0, 1, 0, a.remote_tag, COOKIE_ACK), BAD_STATE, "second pair sees the shutdown");
      checked(tagged_packet(a, 0, 1, 0, a.remote_tag, SHUTDOWN_ACK), ACCEPTED, "shutdown ack on the second pair");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, SHUTDOWN_COMPLETE), ACCEPTED, "shutdown complete");
      for (int l = 0; l < 2; l++)
        checked(tagged_packet(a, 0, l, 1, a.local_tag, DATA), NO_ASSOCIATION, "each pair after the teardown");
    endtask

    // TEST: UNNAMED TAG
    // After an INIT only the initiator's tag is named, so a packet that
    // carries tag 0 for the other side matches nothing. Run in both
    // directions.
    task test_unnamed_tag();
      set_rates(0, 0, 100, 0);
      for (int direction = 0; direction < 2; direction++) begin
        bit              inbound = direction == 0;
        association_info a = new_association(random.range(0, 3));
        logic [31:0]     initiate_tag = inbound ? a.remote_tag : a.local_tag;
        logic [31:0]     answer_tag = inbound ? a.local_tag : a.remote_tag;

        checked(tagged_packet(a, 0, 0, inbound, 0, INIT, initiate_tag), ACCEPTED, "init");
        checked(tagged_packet(a, 0, 0, inbound, 0, DATA), BAD_TAG, "data with tag 0 before the init ack");
        checked(tagged_packet(a, 0, 0, inbound, 0, ABORT), BAD_TAG, "abort with tag 0 before the init ack");
        checked(tagged_packet(a, 0, 0, !inbound, initiate_tag, INIT_ACK, answer_tag), ACCEPTED,
                "init ack after the refused packets");
        checked(tagged_packet(a, 0, 0, inbound, answer_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
        checked(tagged_packet(a, 0, 0, !inbound, initiate_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      end
    endtask

    // TEST: ADDRESS LATENCY
    // Handshake and ASCONF packets with one to seven address records, each
    // alone on an idle design with its descriptor and first beat in one
    // cycle, held to the one-chunk bound
    task test_address_latency();
      set_rates(0, 0, 100, 0);
      measure_latency = 1;
      latency_bound = 1;
      for (int count = 1; count <= 7; count++)
        address_round(new_association(count % 4), count);
      latency_bound = 0;
      measure_latency = 0;
      $display("worst latency %0d cycles: %s", latency_worst, latency_worst_packet);
    endtask

    // DELETE RECORDS IN A HANDSHAKE
    // Address records behind an INIT or INIT ACK add their handle whatever
    // their kind. Bit i of the mask makes address record i a delete, which
    // names a handle that the side holds or lacks, one time in two each. An
    // add names a handle that the side lacks. A held mask, when given, picks
    // a held handle for every record whose bit is set and a lacking one for
    // the others, whatever their kind.
    function void handshake_addresses(packet item, association_t record, bit remote_side, logic [19:0] pool[$],
                                      int count, int mask, int held_mask = -1);
      for (int i = 0; i < count; i++) begin
        logic [19:0] held[$];
        logic [19:0] lacking[$];
        logic [19:0] handle;
        if (remote_side)
          for (int r = 0; r <= int'(record.remote_count); r++)
            held.push_back(record.remote_handles[r]);
        else
          for (int l = 0; l <= int'(record.local_count); l++)
            held.push_back(record.local_handles[l]);
        foreach (pool[p])
          if (!(pool[p] inside {held}))
            lacking.push_back(pool[p]);
        if (held_mask >= 0 ? held_mask[i] : mask[i] && random.chance(50))
          handle = held[random.range(0, held.size() - 1)];
        else
          handle = lacking[random.range(0, lacking.size() - 1)];
        model.add_handle(record, remote_side, handle);
        item.address(mask[i] ? KIND_DELETE : KIND_ADD, handle);
      end
    endfunction

    // A new association whose INIT and INIT ACK carry deletes where their
    // masks set them. Each is timed alone on an idle design, and an empty
    // probe of every pair of six remote and three local handles follows.
    task handshake_delete_round(input bit remote_initiates, input int count, input int init_mask,
                                input int ack_mask, input int slice = -1, input int held_mask = -1);
      association_info a = new_association(slice < 0 ? random.range(0, 3) : slice);
      logic [19:0]     remote_pool[$] = a.remote_handles;
      logic [19:0]     local_pool[$] = a.local_handles;
      association_t    record = '0;
      packet           item;
      string           label;

      for (int i = 0; i < 5; i++)
        remote_pool.push_back(fresh_handle(20'(random.word())));
      for (int i = 0; i < 2; i++)
        local_pool.push_back(fresh_handle(20'(random.word())));

      // INIT
      record.remote_handles[0] = a.remote_handles[0];
      record.local_handles[0] = a.local_handles[0];
      item = new_packet(a, 0, 0, remote_initiates);
      item.init = 1;
      item.vtag = 0;
      item.chunk(INIT, 20 + random.range(0, 200), remote_initiates ? a.remote_tag : a.local_tag);
      handshake_addresses(item, record, remote_initiates, remote_initiates ? remote_pool : local_pool, count,
                          init_mask, held_mask);
      label = $sformatf("init with deletes %07b of %0d address records", init_mask, count);
      if (held_mask >= 0)
        label = $sformatf("%s, held %07b", label, held_mask);
      measure_latency = 1;
      expect_packet(item, ACCEPTED, label);
      wait_drained();
      measure_latency = 0;

      // INIT ACK, held back until the INIT's pairs are in the index
      record = model.store[model.lookup(a.key(0, 0))];
      item = new_packet(a, 0, 0, !remote_initiates);
      item.chunk(INIT_ACK, 20 + random.range(0, 200), remote_initiates ? a.local_tag : a.remote_tag);
      handshake_addresses(item, record, !remote_initiates, remote_initiates ? local_pool : remote_pool, count,
                          ack_mask, held_mask);
      label = $sformatf("init ack with deletes %07b of %0d address records", ack_mask, count);
      if (held_mask >= 0)
        label = $sformatf("%s, held %07b", label, held_mask);
      measure_latency = 1;
      expect_packet(item, ACCEPTED, label);
      wait_drained();
      measure_latency = 0;
      label = $sformatf("probe after an init and init ack with deletes %07b and %07b", init_mask, ack_mask);
      if (held_mask >= 0)
        label = $sformatf("%s, held %07b", label, held_mask);
      probe_pools(a, remote_pool, local_pool, label);
    endtask

    // Count, INIT mask and INIT ACK mask of each round, with deletes first,
    // in the middle, last, in several places and in every place. Every
    // round runs once with each side initiating.
    task handshake_deletes();
      int     orders[8][3] = '{'{1, 'b1, 'b1}, '{2, 'b01, 'b10}, '{3, 'b010, 'b101}, '{4, 'b1000, 'b0110},
                               '{5, 'b10101, 'b00100}, '{6, 'b111111, 'b000001}, '{7, 'b1111111, 'b0001000},
                               '{7, 'b0101110, 'b1000001}};
      longint start;

      set_rates(0, 0, 100, 0);
      settle();
      start = cycle;
      latency_bound = 1;
      foreach (orders[o])
        for (int side = 0; side < 2; side++)
          handshake_delete_round(side == 0, orders[o][0], orders[o][1], orders[o][2]);
      latency_bound = 0;
      $display("handshakes with delete records: 32 packets timed and probed in %0d cycles", cycle - start);
    endtask

    // HELD RECORDS IN A HANDSHAKE
    // Records three and four name handles that the side holds, so the fifth
    // is the first new handle of the walker's second group and takes the
    // fourth remote place. Each slice walks a round with each side
    // initiating.
    task handshake_held_records();
      longint start;

      set_rates(0, 0, 100, 0);
      settle();
      start = cycle;
      latency_bound = 1;
      for (int slice = 0; slice < 4; slice++)
        for (int side = 0; side < 2; side++)
          handshake_delete_round(side == 0, 5, 'b01010, 'b10001, slice, 'b01100);
      latency_bound = 0;
      $display("handshakes with held records: 16 packets timed and probed in %0d cycles", cycle - start);
    endtask

    // TEST: ONE SLICE
    // One packet a cycle of 64 associations in turn, with keys and records
    // all in one slice, with the keys spread over the slices and the
    // records in one home, and with the keys in one slice and the records
    // spread over the homes. Each set of the index takes at most one key.
    task test_one_slice();
      association_info local_records[$];
      association_info one_home[$];
      association_info spread_homes[$];
      int              slice = random.range(0, 3);
      int              home = (slice + 1) % 4;
      int              descriptors[3];
      int              verdicts[3];
      bit              missed = 0;

      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 64; i++) begin
        association_info item;
        local_records.push_back(new_association(slice, 4 * i + 1));
        item = new_association(home, 4 * i + 1);
        add_remote(item, ((i % 4) << 8) | (16 * (i / 4) + 3));
        one_home.push_back(item);
        item = new_association(i % 4, 16 * (i / 4) + 7);
        add_remote(item, (slice << 8) | (4 * i + 2));
        spread_homes.push_back(item);
      end
      open_many(local_records, 0);
      open_many(one_home, 1);
      open_many(spread_homes, 1);
      settle();

      one_slice_rate(local_records, descriptors[0], verdicts[0]);
      one_slice_rate(one_home, descriptors[1], verdicts[1], 1);
      one_slice_rate(spread_homes, descriptors[2], verdicts[2], 1);
      $display("keys and records at slice %0d: %0d descriptors and %0d verdicts per 1000 cycles", slice,
               descriptors[0], verdicts[0]);
      $display("keys spread, records at home %0d: %0d descriptors and %0d verdicts per 1000 cycles", home,
               descriptors[1], verdicts[1]);
      $display("keys at slice %0d, records spread: %0d descriptors and %0d verdicts per 1000 cycles", slice,
               descriptors[2], verdicts[2]);
      foreach (descriptors[i])
        if (descriptors[i] < 1000 || verdicts[i] < 1000)
          missed = 1;
      if (missed)
        fail($sformatf("one packet a cycle not met: %0d, %0d and %0d descriptors and %0d, %0d and %0d verdicts in 1000 cycles, expected 1000 of each",
                       descriptors[0], descriptors[1], descriptors[2], verdicts[0], verdicts[1], verdicts[2]));
    endtask

    // TEST: RANDOM RATE
    // 64 associations like the workload's, sixteen on each slice, under the
    // draws of rate_seed and the three seeds after it
    task test_random_rate();
      association_info items[$];

      for (int i = 0; i < 64; i++)
        items.push_back(new_association(i % 4));
      set_rates(0, 0, 100, 0);
      open_many(items, 0);
      settle();
      random_rate(items, rate_seed);
    endtask

    // Handshake of one association on its first pair, each step checked
    task open_checked(input association_info item, input bit remote_initiates, input bit addresses = 0);
      packet result;
      result = init_packet(item, remote_initiates, addresses);
      checked(result, ACCEPTED, "init");
      result = init_ack_packet(item, !remote_initiates, addresses);
      checked(result, ACCEPTED, "init ack");
      checked(control_packet(item, COOKIE_ECHO, remote_initiates), ACCEPTED, "cookie echo");
      checked(control_packet(item, COOKIE_ACK, !remote_initiates), ACCEPTED, "cookie ack");
    endtask

    // TEST: RESTART LIMITS
    task test_restart_limits();
      association_info a;
      association_info b;
      association_info fill[$];
      association_info other;
      logic [31:0] first_tag;
      logic [31:0] second_tag;
      logic [31:0] answer_tag;
      logic [31:0] pending_tags[$];
      int          slice = random.range(0, 3);
      int          room;
      packet       item;

      set_rates(0, 0, 100, 0);

      // local restart, then the old tags until the COOKIE ECHO
      a = new_association(slice);
      open_checked(a, 1);
      first_tag = fresh_tag();
      answer_tag = fresh_tag();
      checked(tagged_packet(a, 0, 0, 0, 0, INIT, first_tag), ACCEPTED, "local restart init");
      checked(tagged_packet(a, 0, 0, 0, 0, INIT, first_tag), ACCEPTED, "restart init retransmitted");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "old local tag after the restart init");
      checked(tagged_packet(a, 0, 0, 1, first_tag, INIT_ACK, answer_tag), ACCEPTED, "restart init ack");
      checked(tagged_packet(a, 0, 0, 0, 0, INIT, first_tag), ACCEPTED, "restart init after its init ack");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, SACK), ACCEPTED, "old remote tag after the restart init ack");
      checked(tagged_packet(a, 0, 0, 1, answer_tag, COOKIE_ECHO), BAD_TAG, "restart cookie echo from the wrong side");
      checked(tagged_packet(a, 0, 0, 0, answer_tag, COOKIE_ECHO), ACCEPTED, "restart cookie echo");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), BAD_TAG, "old remote tag after the cookie echo");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), BAD_TAG, "old local tag after the cookie echo");
      checked(tagged_packet(a, 0, 0, 0, answer_tag, COOKIE_ECHO), ACCEPTED, "cookie echo with the new tag");
      checked(tagged_packet(a, 0, 0, 1, first_tag, COOKIE_ACK), ACCEPTED, "restart cookie ack");
      a.local_tag = first_tag;
      a.remote_tag = answer_tag;
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "new local tag");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "new remote tag");

      // a repeated restart INIT with another tag or direction replaces the entry
      first_tag = fresh_tag();
      second_tag = fresh_tag();
      answer_tag = fresh_tag();
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, first_tag), ACCEPTED, "restart init");
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, second_tag), ACCEPTED, "restart init with another tag");
      checked(tagged_packet(a, 0, 0, 0, first_tag, INIT_ACK, answer_tag), BAD_TAG, "init ack to the replaced init");
      checked(tagged_packet(a, 0, 0, 0, 0, INIT, second_tag), ACCEPTED, "restart init from the other side");
      checked(tagged_packet(a, 0, 0, 0, second_tag, INIT_ACK, answer_tag), BAD_TAG,
              "init ack to the init of the other side");
      checked(tagged_packet(a, 0, 0, 1, second_tag, INIT_ACK, answer_tag), ACCEPTED, "init ack to the last init");
      checked(tagged_packet(a, 0, 0, 0, answer_tag, COOKIE_ECHO), ACCEPTED, "cookie echo of the last init");
      checked(tagged_packet(a, 0, 0, 1, second_tag, COOKIE_ACK), ACCEPTED, "cookie ack of the last init");
      a.local_tag = second_tag;
      a.remote_tag = answer_tag;
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "tags of the last init");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "tags of the last init");
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), INIT_COLLISION, "init with the live tag");

      // address records after a restart's INIT and INIT ACK are ignored
      first_tag = fresh_tag();
      answer_tag = fresh_tag();
      add_remote(a);
      add_local(a);
      item = tagged_packet(a, 0, 0, 1, 0, INIT, first_tag);
      item.address(KIND_ADD, a.remote_handles[1]);
      checked(item, ACCEPTED, "restart init with an address");
      item = tagged_packet(a, 0, 0, 0, first_tag, INIT_ACK, answer_tag);
      item.address(KIND_ADD, a.local_handles[1]);
      checked(item, ACCEPTED, "restart init ack with an address");
      checked(tagged_packet(a, 0, 0, 1, answer_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      a.remote_tag = first_tag;
      a.local_tag = answer_tag;
      checked(tagged_packet(a, 1, 0, 1, a.local_tag, DATA), NO_ASSOCIATION, "remote address of the restart init");
      checked(tagged_packet(a, 0, 1, 0, a.remote_tag, DATA), NO_ASSOCIATION, "local address of the restart init ack");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");

      // restarts only from ESTABLISHED
      b = new_association(slice);
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, b.remote_tag), ACCEPTED, "init");
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, fresh_tag()), INIT_COLLISION, "restart in INIT_IN");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, INIT_ACK, b.local_tag), ACCEPTED, "init ack");
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, fresh_tag()), INIT_COLLISION, "restart in INIT_ACK");
      checked(tagged_packet(b, 0, 0, 1, b.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, fresh_tag()), INIT_COLLISION, "restart in COOKIE_ECHOED");
      checked(tagged_packet(b, 0, 0, 0, 0, INIT, fresh_tag()), INIT_COLLISION, "restart in COOKIE_ECHOED");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, SHUTDOWN), ACCEPTED, "shutdown");
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, fresh_tag()), INIT_COLLISION, "restart in SHUTDOWN");
      checked(tagged_packet(b, 0, 0, 1, b.local_tag, SHUTDOWN_ACK), ACCEPTED, "shutdown ack");
      checked(tagged_packet(b, 0, 0, 0, 0, INIT, fresh_tag()), INIT_COLLISION, "restart in SHUTDOWN_ACK");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, SHUTDOWN_COMPLETE), ACCEPTED, "shutdown complete");

      // the INIT ACK and COOKIE ECHO must use the key of the INIT
      b = new_association(slice);
      add_remote(b, ((slice + 1) % 4) << 8 | random.range(0, 255));
      open_checked(b, 0, 1);
      first_tag = fresh_tag();
      answer_tag = fresh_tag();
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, first_tag), ACCEPTED, "restart init on the first pair");
      checked(tagged_packet(b, 1, 0, 0, first_tag, INIT_ACK, answer_tag), BAD_TAG, "restart init ack on the second pair");
      checked(tagged_packet(b, 0, 0, 0, first_tag, INIT_ACK, answer_tag), ACCEPTED, "restart init ack on the first pair");
      checked(tagged_packet(b, 1, 0, 1, answer_tag, COOKIE_ECHO), BAD_TAG, "restart cookie echo on the second pair");
      checked(tagged_packet(b, 1, 0, 1, b.local_tag, DATA), ACCEPTED, "old tag on the second pair");
      checked(tagged_packet(b, 0, 0, 1, answer_tag, COOKIE_ECHO), ACCEPTED, "restart cookie echo on the first pair");
      b.remote_tag = first_tag;
      b.local_tag = answer_tag;
      checked(tagged_packet(b, 1, 0, 0, b.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack on the second pair");
      checked(tagged_packet(b, 1, 0, 1, b.local_tag, DATA), ACCEPTED, "new tag on the second pair");

      // four pending restarts in a slice, the fifth refused
      room = RESTART_ENTRIES - model.pending_restarts(slice);
      for (int i = 0; i <= room; i++) begin
        association_info item_association = new_association(slice);
        open_checked(item_association, random.chance(50));
        fill.push_back(item_association);
      end
      for (int i = 0; i < room; i++) begin
        pending_tags.push_back(fresh_tag());
        checked(tagged_packet(fill[i], 0, 0, i % 2, 0, INIT, pending_tags[i]), ACCEPTED, "pending restart");
      end
      checked(tagged_packet(fill[room], 0, 0, 1, 0, INIT, fresh_tag()), INIT_COLLISION, "fifth pending restart");
      other = new_association((slice + 2) % 4);
      open_checked(other, 1);
      if (model.pending_restarts((slice + 2) % 4) < RESTART_ENTRIES)
        checked(tagged_packet(other, 0, 0, 1, 0, INIT, fresh_tag()), ACCEPTED, "restart in another slice");

      // a restart's COOKIE ECHO frees its entry
      answer_tag = fresh_tag();
      checked(tagged_packet(fill[0], 0, 0, 1, pending_tags[0], INIT_ACK, answer_tag), ACCEPTED, "restart init ack");
      checked(tagged_packet(fill[0], 0, 0, 0, answer_tag, COOKIE_ECHO), ACCEPTED, "restart cookie echo");
      checked(tagged_packet(fill[room], 0, 0, 1, 0, INIT, fresh_tag()), ACCEPTED,
              "restart after a cookie echo freed an entry");

      // an abort on the key frees its entry
      checked(tagged_packet(fill[1], 0, 0, 1, fill[1].local_tag, ABORT), ACCEPTED, "abort of a pending restart");
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, fresh_tag()), ACCEPTED, "restart after an abort freed an entry");

      // a teardown on another key leaves the entry until an INIT creates on its key
      checked(tagged_packet(b, 1, 0, 1, b.local_tag, ABORT), ACCEPTED, "abort on the other pair");
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, fresh_tag()), INIT_COLLISION, "entry of a torn-down association held");
      b.remote_tag = fresh_tag();
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, b.remote_tag), ACCEPTED, "init that creates on the held key");
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, fresh_tag()), ACCEPTED, "restart after a creating init");

      // end the pending restarts
      checked(tagged_packet(fill[0], 0, 0, 1, pending_tags[0], COOKIE_ACK), ACCEPTED, "cookie ack");
      for (int i = 2; i <= room; i++)
        checked(tagged_packet(fill[i], 0, 0, 1, fill[i].local_tag, ABORT), ACCEPTED, "abort");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, ABORT), ACCEPTED, "abort");
      checked(tagged_packet(b, 0, 0, 1, 0, INIT, b.remote_tag), ACCEPTED, "init retransmitted");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, ABORT), ACCEPTED, "abort");
      if (model.pending_restarts((slice + 2) % 4) > 0)
        checked(tagged_packet(other, 0, 0, 1, other.local_tag, ABORT), ACCEPTED, "abort");
    endtask

    // A restart in each of the four restart entries of every slice, the
    // entries below taken by pending restarts, with COOKIE ECHOs that must
    // not meet the entry. The slices run side by side, one step at a time,
    // and each entry takes two restarts whose tags differ in every bit.
    task restart_entries();
      set_rates(0, 0, 100, 0);
      for (int position = 0; position < RESTART_ENTRIES; position++) begin
        association_info fillers[$];
        association_info opened[$];
        association_info x[4];
        association_info y[4];
        logic [31:0]     init_tag[4];
        logic [31:0]     answer_tag[4];
        bit              inbound = position % 2;

        for (int slice = 0; slice < 4; slice++) begin
          for (int i = 0; i < position; i++)
            fillers.push_back(new_association(slice));
          x[slice] = new_association(slice);
          y[slice] = new_association(slice);
          opened.push_back(x[slice]);
          opened.push_back(y[slice]);
        end
        foreach (fillers[i])
          opened.push_back(fillers[i]);
        open_many(opened, 0);
        settle();
        foreach (fillers[i])
          expect_packet(tagged_packet(fillers[i], 0, 0, 1, 0, INIT, fresh_tag()), ACCEPTED, "pending restart");
        settle();

        for (int round = 0; round < 2; round++) begin
          for (int slice = 0; slice < 4; slice++) begin
            init_tag[slice] = round == 0 ? fresh_tag() : ~init_tag[slice];
            answer_tag[slice] = round == 0 ? fresh_tag() : ~answer_tag[slice];
            expect_packet(tagged_packet(x[slice], 0, 0, inbound, 0, INIT, init_tag[slice]), ACCEPTED, "restart init");
          end
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, inbound, 0, INIT, init_tag[slice]), ACCEPTED,
                          "restart init retransmitted");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, !inbound, init_tag[slice], INIT_ACK, answer_tag[slice]),
                          ACCEPTED, "restart init ack");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, !inbound, answer_tag[slice], COOKIE_ECHO), BAD_TAG,
                          "restart cookie echo from the wrong side");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, inbound, answer_tag[slice] ^ 32'h0001_0000, COOKIE_ECHO),
                          BAD_TAG, "restart cookie echo with another tag");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, inbound, inbound ? x[slice].local_tag : x[slice].remote_tag,
                                        COOKIE_ECHO), BAD_STATE, "cookie echo with the live tag during a restart");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(y[slice], 0, 0, inbound, answer_tag[slice], COOKIE_ECHO), BAD_TAG,
                          "restart cookie echo on another key of the slice");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(y[slice], 0, 0, !inbound, init_tag[slice], INIT_ACK, answer_tag[slice]),
                          BAD_TAG, "restart init ack on another key of the slice");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, inbound, answer_tag[slice], COOKIE_ECHO), ACCEPTED,
                          "restart cookie echo");
          settle();
          for (int slice = 0; slice < 4; slice++)
            expect_packet(tagged_packet(x[slice], 0, 0, !inbound, init_tag[slice], COOKIE_ACK), ACCEPTED,
                          "restart cookie ack");
          settle();
          for (int slice = 0; slice < 4; slice++) begin
            x[slice].remote_tag = inbound ? init_tag[slice] : answer_tag[slice];
            x[slice].local_tag = inbound ? answer_tag[slice] : init_tag[slice];
            expect_packet(tagged_packet(x[slice], 0, 0, 1, x[slice].local_tag, DATA), ACCEPTED, "new local tag");
            expect_packet(tagged_packet(x[slice], 0, 0, 0, x[slice].remote_tag, DATA), ACCEPTED, "new remote tag");
            expect_packet(tagged_packet(y[slice], 0, 0, 1, y[slice].local_tag, DATA), ACCEPTED, "other key untouched");
          end
          settle();
        end
        foreach (fillers[i])
          expect_packet(tagged_packet(fillers[i], 0, 0, 1, fillers[i].local_tag, ABORT), ACCEPTED, "abort");
        settle();
      end
    endtask

    // A restart's INIT ACK or COOKIE ECHO that finds its record out of
    // ESTABLISHED passes the tag rule on the restart entry and is refused
    // for the state, so the association goes on with its old tags.
    task restart_after_shutdown();
      association_info a;
      association_info b;
      logic [31:0]     init_tag;
      logic [31:0]     answer_tag;
      int              slice = random.range(0, 3);

      set_rates(0, 0, 100, 0);

      // remote restart, its INIT ACK after a SHUTDOWN
      a = new_association(slice);
      open_checked(a, 1);
      init_tag = fresh_tag();
      answer_tag = fresh_tag();
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, init_tag), ACCEPTED, "restart init");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, SHUTDOWN), ACCEPTED, "shutdown after the restart init");
      checked(tagged_packet(a, 0, 0, 0, init_tag, INIT_ACK, answer_tag), BAD_STATE, "restart init ack in SHUTDOWN");
      checked(tagged_packet(a, 0, 0, 1, answer_tag, COOKIE_ECHO), BAD_TAG, "cookie echo of the refused init ack");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "old local tag in SHUTDOWN");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "old remote tag in SHUTDOWN");
      checked(tagged_packet(a, 0, 0, 1, answer_tag, DATA), BAD_TAG, "new local tag in SHUTDOWN");
      checked(tagged_packet(a, 0, 0, 0, init_tag, DATA), BAD_TAG, "new remote tag in SHUTDOWN");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, SHUTDOWN_ACK), ACCEPTED, "shutdown ack");
      checked(tagged_packet(a, 0, 0, 0, init_tag, INIT_ACK, answer_tag), BAD_STATE,
              "restart init ack in SHUTDOWN_ACK");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, SHUTDOWN_ACK), ACCEPTED, "old remote tag in SHUTDOWN_ACK");
      checked(tagged_packet(a, 0, 0, 0, init_tag, SHUTDOWN_ACK), BAD_TAG, "new remote tag in SHUTDOWN_ACK");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, SHUTDOWN_COMPLETE), ACCEPTED, "shutdown complete");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), NO_ASSOCIATION, "after the shutdown complete");

      // local restart, its COOKIE ECHO after the INIT ACK and a SHUTDOWN
      b = new_association(slice);
      open_checked(b, 0);
      init_tag = fresh_tag();
      answer_tag = fresh_tag();
      checked(tagged_packet(b, 0, 0, 0, 0, INIT, init_tag), ACCEPTED, "local restart init");
      checked(tagged_packet(b, 0, 0, 1, init_tag, INIT_ACK, answer_tag), ACCEPTED, "restart init ack");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, SHUTDOWN), ACCEPTED, "shutdown after the restart init ack");
      checked(tagged_packet(b, 0, 0, 0, answer_tag, COOKIE_ECHO), BAD_STATE, "restart cookie echo in SHUTDOWN");
      checked(tagged_packet(b, 0, 0, 1, b.local_tag, DATA), ACCEPTED, "old local tag in SHUTDOWN");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, DATA), ACCEPTED, "old remote tag in SHUTDOWN");
      checked(tagged_packet(b, 0, 0, 1, init_tag, DATA), BAD_TAG, "new local tag in SHUTDOWN");
      checked(tagged_packet(b, 0, 0, 0, answer_tag, DATA), BAD_TAG, "new remote tag in SHUTDOWN");

      // the same COOKIE ECHO in SHUTDOWN_ACK
      checked(tagged_packet(b, 0, 0, 1, b.local_tag, SHUTDOWN_ACK), ACCEPTED, "shutdown ack");
      checked(tagged_packet(b, 0, 0, 0, answer_tag, COOKIE_ECHO), BAD_STATE, "restart cookie echo in SHUTDOWN_ACK");
      checked(tagged_packet(b, 0, 0, 1, b.local_tag, SHUTDOWN_ACK), ACCEPTED, "old local tag in SHUTDOWN_ACK");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, DATA), BAD_STATE, "old remote tag in SHUTDOWN_ACK");
      checked(tagged_packet(b, 0, 0, 1, init_tag, SHUTDOWN_ACK), BAD_TAG, "new local tag in SHUTDOWN_ACK");
      checked(tagged_packet(b, 0, 0, 0, answer_tag, DATA), BAD_TAG, "new remote tag in SHUTDOWN_ACK");
      checked(tagged_packet(b, 0, 0, 0, b.remote_tag, SHUTDOWN_COMPLETE), ACCEPTED, "shutdown complete");
      checked(tagged_packet(b, 0, 0, 1, b.local_tag, DATA), NO_ASSOCIATION, "after the shutdown complete");
    endtask

    // TEST: RESTART AGEING
    // From a core reset, with one epoch every 1024 cycles. Each step sits
    // 400 cycles into its epoch, away from the timer's edges.
    task epoch_step(input longint start, input int step);
      while (cycle < start + 1024 * step + 400)
        @(posedge clk);
      while (model.epoch != 2'(step))
        model.advance_epoch();
    endtask

    task test_restart_ageing();
      association_info items[$];
      logic [31:0] init_tag[3];
      logic [31:0] answer_tag[3];
      longint start;
      int     slice = random.range(0, 3);

      settle();
      core_reset(CORE_RESET_CYCLES, 0.25);
      wait_sweep();
      set_rates(0, 0, 100, 0);
      for (int i = 0; i < 3; i++)
        items.push_back(new_association(slice));
      open_many(items, 0);
      settle();
      foreach (init_tag[i]) begin
        init_tag[i] = fresh_tag();
        answer_tag[i] = fresh_tag();
      end

      write_register(EPOCH_ADDRESS, 32'd1);
      start = cycle;
      epoch_step(start, 0);
      checked(tagged_packet(items[0], 0, 0, 1, 0, INIT, init_tag[0]), ACCEPTED, "restart init in epoch 0");
      checked(tagged_packet(items[1], 0, 0, 0, 0, INIT, init_tag[1]), ACCEPTED, "restart init in epoch 0");
      checked(tagged_packet(items[2], 0, 0, 1, 0, INIT, init_tag[2]), ACCEPTED, "restart init in epoch 0");

      epoch_step(start, 1);
      checked(tagged_packet(items[0], 0, 0, 0, init_tag[0], INIT_ACK, answer_tag[0]), ACCEPTED,
              "restart init ack one epoch after its init");
      checked(tagged_packet(items[1], 0, 0, 1, items[1].local_tag, DATA), ACCEPTED, "data in epoch 1");
      checked(tagged_packet(items[2], 0, 0, 1, items[2].local_tag, DATA), ACCEPTED, "data in epoch 1");

      epoch_step(start, 2);
      checked(tagged_packet(items[0], 0, 0, 1, answer_tag[0], COOKIE_ECHO), ACCEPTED,
              "restart cookie echo one epoch after its init ack");
      checked(tagged_packet(items[1], 0, 0, 1, init_tag[1], INIT_ACK, answer_tag[1]), BAD_TAG,
              "restart init ack two epochs after its init");
      checked(tagged_packet(items[2], 0, 0, 0, init_tag[2], INIT_ACK, answer_tag[2]), BAD_TAG,
              "restart init ack two epochs after its init");
      checked(tagged_packet(items[0], 0, 0, 0, init_tag[0], COOKIE_ACK), ACCEPTED, "cookie ack");
      checked(tagged_packet(items[1], 0, 0, 0, items[1].remote_tag, DATA), ACCEPTED, "data in epoch 2");
      checked(tagged_packet(items[2], 0, 0, 0, items[2].remote_tag, DATA), ACCEPTED, "data in epoch 2");
      write_register(EPOCH_ADDRESS, 32'd0);
      items[0].remote_tag = init_tag[0];
      items[0].local_tag = answer_tag[0];
      checked(tagged_packet(items[0], 0, 0, 1, items[0].local_tag, DATA), ACCEPTED, "restarted association");
    endtask

    // An association of an outside sender that knows the victim's ports and
    // local handle, on a remote handle of its own
    function association_info impostor(association_info victim);
      association_info item = new();
      do begin
        item.remote_handles.delete();
        item.local_handles.delete();
        item.remote_port = victim.remote_port;
        item.local_port = victim.local_port;
        item.remote_handles.push_back(fresh_handle(20'(random.word())));
        item.local_handles.push_back(victim.local_handles[0]);
      end while (used_keys.exists(item.key(0, 0)));
      used_keys[item.key(0, 0)] = 1;
      known_associations.push_back(item);
      item.local_tag = fresh_tag();
      item.remote_tag = fresh_tag();
      item.serial = fresh_tag();
      return item;
    endfunction

    function packet asconf_packet(association_info item, bit inbound, int kind, logic [19:0] handle);
      packet result = tagged_packet(item, 0, 0, inbound, inbound ? item.local_tag : item.remote_tag, ASCONF,
                                    fresh_tag());
      result.address(kind, handle);
      return result;
    endfunction

    // TEST: INDEX CLAIMS
    task test_index_claims();
      association_info a;
      association_info copy;
      association_info victim;
      association_info intruder;
      packet item;

      set_rates(0, 0, 100, 0);

      // an INIT retried to a second local address, the pair claimed by ASCONF
      a = new_association(random.range(0, 3));
      add_local(a, (random.range(0, 3) << 8) | random.range(0, 255));
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), ACCEPTED, "init to the first local address");
      checked(tagged_packet(a, 0, 1, 1, 0, INIT, a.remote_tag), ACCEPTED, "init retried to the second local address");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, INIT_ACK, a.local_tag), ACCEPTED, "init ack without addresses");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      checked(tagged_packet(a, 0, 1, 1, a.local_tag, DATA), BAD_TAG, "second pair leads to the retried copy");
      checked(asconf_packet(a, 0, KIND_ADD, a.local_handles[1]), ACCEPTED, "asconf adds the second local address");
      checked(tagged_packet(a, 0, 1, 1, a.local_tag, DATA), ACCEPTED, "second pair claimed by the asconf");
      checked(tagged_packet(a, 0, 1, 0, a.remote_tag, DATA), ACCEPTED, "second pair claimed by the asconf");

      // an INIT ACK that adds a pair confirms the pairs before it, so a later claim fails
      a = new_association(random.range(0, 3));
      add_local(a, (random.range(0, 3) << 8) | random.range(0, 255));
      add_local(a);
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), ACCEPTED, "init to the first local address");
      checked(tagged_packet(a, 0, 1, 1, 0, INIT, a.remote_tag), ACCEPTED, "init retried to the second local address");
      item = tagged_packet(a, 0, 0, 0, a.remote_tag, INIT_ACK, a.local_tag);
      item.address(KIND_ADD, a.local_handles[2]);
      checked(item, ACCEPTED, "init ack that adds a third local address");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      copy = new();
      copy.remote_handles = a.remote_handles;
      copy.local_handles = {a.local_handles[1], a.local_handles[0]};
      copy.remote_port = a.remote_port;
      copy.local_port = a.local_port;
      copy.remote_tag = a.remote_tag;
      copy.local_tag = fresh_tag();
      item = tagged_packet(copy, 0, 0, 0, copy.remote_tag, INIT_ACK, copy.local_tag);
      item.address(KIND_ADD, a.local_handles[0]);
      checked(item, ACCEPTED, "init ack of the retried copy that lists the first local address");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "confirmed first pair kept");
      checked(tagged_packet(a, 0, 1, 1, a.local_tag, DATA), BAD_TAG, "second pair kept by the retried copy");
      checked(tagged_packet(copy, 0, 0, 1, copy.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo of the retried copy");

      // an established association whose INIT ACK changed no handles keeps its
      // open entries, which a record holding its initiate tag can take
      a = new_association(random.range(0, 3));
      add_local(a, (random.range(0, 3) << 8) | random.range(0, 255));
      checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), ACCEPTED, "init");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, INIT_ACK, a.local_tag), ACCEPTED, "init ack without addresses");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      copy = new();
      copy.remote_handles = a.remote_handles;
      copy.local_handles = {a.local_handles[1], a.local_handles[0]};
      copy.remote_port = a.remote_port;
      copy.local_port = a.local_port;
      copy.remote_tag = a.remote_tag;
      copy.local_tag = fresh_tag();
      checked(tagged_packet(copy, 0, 0, 1, 0, INIT, copy.remote_tag), ACCEPTED, "init with the same tag on another pair");
      item = tagged_packet(copy, 0, 0, 0, copy.remote_tag, INIT_ACK, copy.local_tag);
      item.address(KIND_ADD, a.local_handles[0]);
      checked(item, ACCEPTED, "its init ack lists the established pair");
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), BAD_TAG, "open entry of the established pair taken");
      checked(tagged_packet(a, 0, 0, 1, copy.local_tag, DATA), BAD_STATE, "pair leads to the half-open copy");

      // the same with a refused packet of two chunks walked between the INIT
      // ACK and the COOKIE ECHO, on every index slice. It changes no handle,
      // so the open entries stay open.
      for (int slice = 0; slice < 4; slice++) begin
        a = new_association(slice);
        add_local(a, (random.range(0, 3) << 8) | random.range(0, 255));
        checked(tagged_packet(a, 0, 0, 1, 0, INIT, a.remote_tag), ACCEPTED, "init");
        checked(tagged_packet(a, 0, 0, 0, a.remote_tag, INIT_ACK, a.local_tag), ACCEPTED, "init ack without addresses");
        checked(data_packet(a, 0, 0, 1, 2, 1), BAD_STATE, "two data chunks before the cookie echo");
        checked(tagged_packet(a, 0, 0, 1, a.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
        checked(tagged_packet(a, 0, 0, 0, a.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
        copy = new();
        copy.remote_handles = a.remote_handles;
        copy.local_handles = {a.local_handles[1], a.local_handles[0]};
        copy.remote_port = a.remote_port;
        copy.local_port = a.local_port;
        copy.remote_tag = a.remote_tag;
        copy.local_tag = fresh_tag();
        checked(tagged_packet(copy, 0, 0, 1, 0, INIT, copy.remote_tag), ACCEPTED, "init with the same tag on another pair");
        item = tagged_packet(copy, 0, 0, 0, copy.remote_tag, INIT_ACK, copy.local_tag);
        item.address(KIND_ADD, a.local_handles[0]);
        checked(item, ACCEPTED, "its init ack lists the established pair");
        checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), BAD_TAG,
                "open entry taken after a refused packet of two chunks");
      end

      // a sender that knows only addresses and ports takes no pair
      victim = new_association(random.range(0, 3));
      add_local(victim);
      open_checked(victim, 1, 1);
      intruder = impostor(victim);
      item = tagged_packet(intruder, 0, 0, 1, 0, INIT, intruder.remote_tag);
      item.address(KIND_ADD, victim.remote_handles[0]);
      checked(item, ACCEPTED, "init that lists the established association's remote address");
      item = tagged_packet(intruder, 0, 0, 0, intruder.remote_tag, INIT_ACK, intruder.local_tag);
      item.address(KIND_ADD, victim.local_handles[1]);
      checked(item, ACCEPTED, "init ack that lists its other local address");
      checked(tagged_packet(intruder, 0, 0, 1, intruder.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
      checked(tagged_packet(intruder, 0, 0, 0, intruder.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
      for (int l = 0; l < 2; l++) begin
        checked(tagged_packet(victim, 0, l, 1, victim.local_tag, DATA), ACCEPTED, "established pair kept");
        checked(tagged_packet(victim, 0, l, 1, intruder.local_tag, DATA), BAD_TAG, "established pair kept");
      end

      // the same against a half-open association and an established one with open entries
      for (int established = 0; established < 2; established++) begin
        victim = new_association(random.range(0, 3));
        checked(tagged_packet(victim, 0, 0, 1, 0, INIT, victim.remote_tag), ACCEPTED, "init");
        if (established) begin
          checked(tagged_packet(victim, 0, 0, 0, victim.remote_tag, INIT_ACK, victim.local_tag), ACCEPTED, "init ack");
          checked(tagged_packet(victim, 0, 0, 1, victim.local_tag, COOKIE_ECHO), ACCEPTED, "cookie echo");
          checked(tagged_packet(victim, 0, 0, 0, victim.remote_tag, COOKIE_ACK), ACCEPTED, "cookie ack");
        end
        copy = impostor(victim);
        item = tagged_packet(copy, 0, 0, 1, 0, INIT, copy.remote_tag);
        item.address(KIND_ADD, victim.remote_handles[0]);
        checked(item, ACCEPTED, "init that lists the victim's remote address");
        intruder = impostor(victim);
        open_checked(intruder, random.chance(50));
        checked(asconf_packet(intruder, 1, KIND_ADD, victim.remote_handles[0]), ACCEPTED,
                "asconf that adds the victim's remote address");
        if (established)
          checked(tagged_packet(victim, 0, 0, 1, victim.local_tag, DATA), ACCEPTED, "open entry kept");
        else
          checked(tagged_packet(victim, 0, 0, 0, victim.remote_tag, INIT_ACK, victim.local_tag), ACCEPTED,
                  "half-open association kept");
        checked(tagged_packet(intruder, 0, 0, 1, intruder.local_tag, ABORT), ACCEPTED, "abort of the intruder");
        checked(tagged_packet(copy, 0, 0, 0, copy.remote_tag, ABORT), ACCEPTED, "abort of the half-open intruder");
        checked(tagged_packet(victim, 0, 0, 1, victim.local_tag, ABORT), ACCEPTED, "victim's pair survives the aborts");
      end
    endtask

    // TEST: TAG ZERO
    // Tag 0 is never named, so it passes no chunk in either direction
    task test_tag_zero();
      association_info a;
      int types[$];

      set_rates(0, 0, 100, 0);
      types = '{DATA, INIT_ACK, SACK, HEARTBEAT, HEARTBEAT_ACK, ABORT, SHUTDOWN, SHUTDOWN_ACK, ERROR,
                COOKIE_ECHO, COOKIE_ACK, SHUTDOWN_COMPLETE, ASCONF_ACK, ASCONF, 12, 64, 133, 200};
      a = new_association(random.range(0, 3));
      open_checked(a, random.chance(50));
      for (int inbound = 0; inbound < 2; inbound++)
        foreach (types[i])
          expect_packet(tagged_packet(a, 0, 0, inbound, 0, types[i]), BAD_TAG,
                        $sformatf("type %0d with tag 0", types[i]));
      settle();
      checked(tagged_packet(a, 0, 0, 1, a.local_tag, DATA), ACCEPTED, "live tags after tag 0");
      checked(tagged_packet(a, 0, 0, 0, a.remote_tag, DATA), ACCEPTED, "live tags after tag 0");

      // an INIT that names tag 0
      for (int inbound = 0; inbound < 2; inbound++) begin
        a = new_association(random.range(0, 3));
        checked(tagged_packet(a, 0, 0, inbound, 0, INIT, 0), ACCEPTED, "init with initiate tag 0");
        checked(tagged_packet(a, 0, 0, !inbound, 0, INIT_ACK, a.local_tag), BAD_TAG, "init ack with tag 0");
        checked(tagged_packet(a, 0, 0, !inbound, 0, ABORT), BAD_TAG, "abort with tag 0");
        checked(tagged_packet(a, 0, 0, inbound, 0, ABORT), BAD_TAG, "abort with tag 0");
        checked(tagged_packet(a, 0, 0, inbound, 0, INIT, 0), ACCEPTED, "init with initiate tag 0 retransmitted");
      end
    endtask

    // TEST: ADDRESS GROUPS
    // ASCONFs of one to seven adds and deletes in random order over a pool
    // of handles on both sides, each followed by a probe of every pair
    task test_address_groups();
      association_info a;
      logic [19:0] remote_pool[$];
      logic [19:0] local_pool[$];

      set_rates(0, 0, 100, 0);
      a = new_association(random.range(0, 3));
      for (int i = 0; i < 3; i++)
        add_remote(a);
      add_local(a);
      open_checked(a, 1, 1);
      remote_pool = a.remote_handles;
      local_pool = a.local_handles;
      for (int i = 0; i < 2; i++) begin
        remote_pool.push_back(fresh_handle(20'(random.word())));
        local_pool.push_back(fresh_handle(20'(random.word())));
      end

      for (int round = 0; round < 16; round++) begin
        bit    inbound = random.chance(50);
        int    count = random.range(1, 7);
        packet item = tagged_packet(a, 0, 0, inbound, inbound ? a.local_tag : a.remote_tag, ASCONF, fresh_tag());
        for (int i = 0; i < count; i++) begin
          int kind = random.chance(50) ? KIND_ADD : KIND_DELETE;
          if (inbound)
            item.address(kind, remote_pool[random.range(0, remote_pool.size() - 1)]);
          else
            item.address(kind, local_pool[random.range(0, local_pool.size() - 1)]);
        end
        item.optional = 1;
        send(item);
        settle();

        // probes, and the pair that the next ASCONF is sent on
        foreach (remote_pool[r])
          foreach (local_pool[l]) begin
            packet probe = new_packet(a, 0, 0, random.chance(50));
            probe.remote_handle = remote_pool[r];
            probe.local_handle = local_pool[l];
            probe.empty();
            send(probe);
          end
        settle();
        for (int r = 0; r < remote_pool.size(); r++)
          for (int l = 0; l < local_pool.size(); l++)
            if (model.live(model.lookup(make_key(remote_pool[r], local_pool[l], a.remote_port, a.local_port)),
                           probe_on(a, remote_pool[r], local_pool[l]))) begin
              a.remote_handles[0] = remote_pool[r];
              a.local_handles[0] = local_pool[l];
            end
      end
    endtask

    function packet probe_on(association_info item, logic [19:0] remote_handle, logic [19:0] local_handle);
      packet result = new_packet(item);
      result.remote_handle = remote_handle;
      result.local_handle = local_handle;
      return result;
    endfunction

    // An empty probe of every pair of the pools, its outcome from the model
    task probe_pools(input association_info a, input logic [19:0] remote_pool[$], input logic [19:0] local_pool[$],
                     input string label = "");
      foreach (remote_pool[r])
        foreach (local_pool[l]) begin
          packet probe = probe_on(a, remote_pool[r], local_pool[l]);
          probe.inbound = random.chance(50);
          probe.vtag = probe.inbound ? a.local_tag : a.remote_tag;
          probe.label = label;
          probe.empty();
          send(probe);
        end
      settle();
    endtask

    // ASCONFs with deletes first and fourth, each alone on an idle design
    task asconf_latency();
      association_info a;

      set_rates(0, 0, 100, 0);
      a = new_association(random.range(0, 3));
      for (int i = 0; i < 3; i++)
        add_remote(a);
      add_local(a);
      open_checked(a, 1, 1);
      measure_latency = 1;
      latency_bound = 1;
      for (int count = 1; count <= 7; count++) begin
        packet item = tagged_packet(a, 0, 0, 1, a.local_tag, ASCONF, fresh_tag());
        for (int i = 0; i < count; i++) begin
          if (i == 0 || i == 3)
            item.address(KIND_DELETE, a.remote_handles[3 - i / 3]);
          else
            item.address(KIND_ADD, fresh_handle(20'(random.word())));
        end
        checked(item, ACCEPTED, $sformatf("asconf with %0d address records", count));
        settle();
      end
      latency_bound = 0;
      measure_latency = 0;
    endtask

    // ASCONF DELETE ORDERS
    // Bit i of a mask makes address record i a delete: one delete at each
    // place, all deletes, deletes at alternate places and one random mix
    function void delete_orders(int count, ref int masks[$]);
      int full = (1 << count) - 1;
      int found[int];
      masks.delete();
      for (int i = 0; i < count; i++)
        masks.push_back(1 << i);
      masks.push_back(full);
      masks.push_back(full & 'b1010101);
      masks.push_back(full & 'b0101010);
      masks.push_back(random.range(1, full));
      for (int i = masks.size() - 1; i >= 0; i--)
        if (masks[i] == 0 || found.exists(masks[i]))
          masks.delete(i);
        else
          found[masks[i]] = 1;
    endfunction

    // An ASCONF from one side with deletes where the mask sets them, timed
    // alone on an idle design, then an empty probe of every pair of the
    // pools. A delete mostly names a handle that the side holds. While the
    // side holds one handle, and one time in four, it names any handle of the
    // pool, so absent handles and the only handle are deleted too. An add
    // names a handle that the side lacks.
    task asconf_order(input association_info a, input logic [19:0] remote_pool[$], input logic [19:0] local_pool[$],
                      input bit inbound, input int count, input int mask);
      association_t record = model.store[model.lookup(a.key(0, 0))];
      logic [19:0]  pool[$] = inbound ? remote_pool : local_pool;
      packet        item = tagged_packet(a, 0, 0, inbound, inbound ? a.local_tag : a.remote_tag, ASCONF, fresh_tag());

      for (int i = 0; i < count; i++) begin
        logic [19:0] held[$];
        logic [19:0] lacking[$];
        logic [19:0] handle;
        if (inbound)
          for (int r = 0; r <= int'(record.remote_count); r++)
            held.push_back(record.remote_handles[r]);
        else
          for (int l = 0; l <= int'(record.local_count); l++)
            held.push_back(record.local_handles[l]);
        foreach (pool[p])
          if (!(pool[p] inside {held}))
            lacking.push_back(pool[p]);
        if (mask[i]) begin
          if (held.size() > 1 && !random.chance(25))
            handle = held[random.range(0, held.size() - 1)];
          else
            handle = pool[random.range(0, pool.size() - 1)];
          model.delete_handle(record, inbound, handle);
          item.address(KIND_DELETE, handle);
        end else begin
          if (lacking.size() > 0)
            handle = lacking[random.range(0, lacking.size() - 1)];
          else
            handle = pool[random.range(0, pool.size() - 1)];
          model.add_handle(record, inbound, handle);
          item.address(KIND_ADD, handle);
        end
      end
      measure_latency = 1;
      expect_packet(item, ACCEPTED, $sformatf("asconf with deletes %07b of %0d address records", mask, count));
      wait_drained();
      measure_latency = 0;

      // probes, and a live pair for the next ASCONF
      probe_pools(a, remote_pool, local_pool);
      foreach (remote_pool[r])
        foreach (local_pool[l])
          if (model.live(model.lookup(make_key(remote_pool[r], local_pool[l], a.remote_port, a.local_port)),
                         probe_on(a, remote_pool[r], local_pool[l]))) begin
            a.remote_handles[0] = remote_pool[r];
            a.local_handles[0] = local_pool[l];
          end
    endtask

    // An established association with four remote and two local handles,
    // and pools of two more remote handles and one more local handle
    task delete_order_association(output association_info a, output logic [19:0] remote_pool[$],
                                  output logic [19:0] local_pool[$]);
      a = new_association(random.range(0, 3));
      for (int i = 0; i < 3; i++)
        add_remote(a);
      add_local(a);
      open_checked(a, 1, 1);
      remote_pool = a.remote_handles;
      local_pool = a.local_handles;
      for (int i = 0; i < 2; i++)
        remote_pool.push_back(fresh_handle(20'(random.word())));
      local_pool.push_back(fresh_handle(20'(random.word())));
    endtask

    // Every order of delete_orders from each side, held to the one-chunk bound
    task asconf_delete_latency();
      association_info a;
      logic [19:0]     remote_pool[$];
      logic [19:0]     local_pool[$];
      int              masks[$];

      set_rates(0, 0, 100, 0);
      delete_order_association(a, remote_pool, local_pool);
      latency_bound = 1;
      for (int count = 1; count <= 7; count++) begin
        delete_orders(count, masks);
        if (count == 7)
          masks.push_back('b0101110);
        foreach (masks[m]) begin
          asconf_order(a, remote_pool, local_pool, 1, count, masks[m]);
          asconf_order(a, remote_pool, local_pool, 0, count, masks[m]);
        end
      end
      latency_bound = 0;
      $display("worst latency %0d cycles: %s", latency_worst, latency_worst_packet);
    endtask

  endclass

  // MAIN
  initial begin
    sequences run;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate_seed=%d", rate_seed));
    random = new(seed);
    model = new();
    run = new();
    tag_counter = 16'(random.word());
    $display("run %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    // both resets at their minimum length from the start state
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge clk);
        #(period_ns * 0.25);
        rst_n_request = 1;
        core_release_cycle = cycle + 1;
        core_reset_active = 0;
        last_verdict_cycle = cycle;
      end
      begin
        repeat (AXI_RESET_CYCLES)
          @(posedge clk_axi);
        #(period_ns * 0.25);
        rst_axi_n_request = 1;
      end
    join
    run.wait_sweep();

    case (test_name)
      "workload": begin
        cycle_limit = 40000;
        run.test_workload();
      end
      "contention": begin
        cycle_limit = 40000;
        run.test_contention();
      end
      "addresses": begin
        cycle_limit = 60000;
        run.test_addresses();
        run.test_address_latency();
        run.handshake_deletes();
        run.handshake_held_records();
        run.asconf_latency();
        run.asconf_delete_latency();
        run.test_init_retry();
        run.test_index_claims();
        run.test_address_groups();
      end
      "teardown": begin
        cycle_limit = 48000;
        run.test_teardown();
      end
      "exhaustion": begin
        cycle_limit = 45000;
        run.test_exhaustion();
      end
      "duplicate_init": begin
        cycle_limit = 45000;
        run.test_duplicate_init();
        run.test_restart();
        run.test_restart_limits();
        run.restart_entries();
        run.restart_after_shutdown();
        run.test_restart_ageing();
      end
      "long_packets": begin
        cycle_limit = 36000;
        run.test_long_packets();
        run.lease_refetch_seq();
      end
      "malformed": begin
        cycle_limit = 30000;
        run.reflected_tag();
        run.test_malformed();
        run.test_unnamed_tag();
        run.test_tag_zero();
        run.lowest_free_record();
      end
      "mixed": begin
        cycle_limit = 60000;
        run.test_mixed();
        run.test_random_rate();
      end
      "axi": begin
        cycle_limit = 30000;
        run.test_axi();
      end
      "resets": begin
        cycle_limit = 40000;
        run.test_resets();
      end
      "one_slice": begin
        cycle_limit = 25000;
        run.test_one_slice();
      end
      "random_rate": begin
        cycle_limit = 30000;
        run.test_random_rate();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.finish_run();
  end

endmodule
