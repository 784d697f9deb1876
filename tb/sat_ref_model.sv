package sat_ref_model;

  // VERDICT REASONS
  localparam int ACCEPTED = 0;
  localparam int NO_ASSOCIATION = 1;
  localparam int BAD_TAG = 2;
  localparam int BAD_LENGTH = 3;
  localparam int BAD_BUNDLING = 4;
  localparam int BAD_STATE = 5;
  localparam int UNKNOWN_CHUNK = 6;
  localparam int T_BIT = 7;
  localparam int INIT_COLLISION = 8;
  localparam int NO_RECORD = 9;
  localparam int TAG_MISMATCH = 10;
  localparam int MALFORMED = 11;

  // CHUNK TYPES
  localparam int DATA = 0;
  localparam int INIT = 1;
  localparam int INIT_ACK = 2;
  localparam int SACK = 3;
  localparam int HEARTBEAT = 4;
  localparam int HEARTBEAT_ACK = 5;
  localparam int ABORT = 6;
  localparam int SHUTDOWN = 7;
  localparam int SHUTDOWN_ACK = 8;
  localparam int ERROR = 9;
  localparam int COOKIE_ECHO = 10;
  localparam int COOKIE_ACK = 11;
  localparam int SHUTDOWN_COMPLETE = 14;
  localparam int ASCONF_ACK = 128;
  localparam int ASCONF = 193;

  // RECORD KINDS
  localparam int KIND_CHUNK = 0;
  localparam int KIND_ADD = 1;
  localparam int KIND_DELETE = 2;
  localparam int KIND_EMPTY = 3;

  // ASSOCIATION STATES
  localparam int CLOSED = 0;
  localparam int INIT_IN = 1;
  localparam int INIT_OUT = 2;
  localparam int INIT_ACK_SEEN = 3;
  localparam int COOKIE_ECHOED = 4;
  localparam int ESTABLISHED = 5;
  localparam int SHUTDOWN_SEEN = 6;
  localparam int SHUTDOWN_ACK_SEEN = 7;

  // UPDATE STATUSES
  localparam int INSERTED = 0;
  localparam int PRESENT = 1;
  localparam int SET_FULL = 2;
  localparam int DELETED = 3;
  localparam int ABSENT = 4;

  localparam int RECORDS_PER_HOME = 512;

  typedef struct packed {
    logic [31:0]      local_tag;
    logic [31:0]      remote_tag;
    logic [2:0]       state;
    logic [31:0]      serial;
    logic [15:0]      remote_port;
    logic [15:0]      local_port;
    logic [3:0][19:0] remote_handles;
    logic [2:0]       remote_count;
    logic [1:0][19:0] local_handles;
    logic [1:0]       local_count;
  } association_t;

  // RESTART ENTRY
  typedef struct packed {
    logic             valid;
    logic [71:0]      key;
    logic             inbound;                    // direction of the restart's INIT
    logic [31:0]      init_tag;                   // initiate tag of the INIT
    logic             answered;                   // INIT ACK seen
    logic [31:0]      answer_tag;                 // initiate tag of the INIT ACK
    logic [1:0]       epoch;
  } restart_entry_t;

  localparam int RESTART_ENTRIES = 4;

  function automatic logic [9:0] key_hash(logic [71:0] key);
    logic [79:0] padded;
    logic [9:0]  folded;
    padded = {8'h00, key};
    folded = '0;
    for (int i = 0; i < 8; i++)
      folded ^= padded[10*i +: 10];
    return folded;
  endfunction

  function automatic logic [71:0] make_key(logic [19:0] remote_handle, logic [19:0] local_handle,
                                            logic [15:0] remote_port, logic [15:0] local_port);
    return {remote_handle, local_handle, remote_port, local_port};
  endfunction

  function automatic int minimum_length(int chunk_type);
    case (chunk_type)
      DATA: return 17;
      INIT, INIT_ACK: return 20;
      SACK: return 16;
      HEARTBEAT, HEARTBEAT_ACK: return 8;
      ABORT: return 4;
      SHUTDOWN: return 8;
      SHUTDOWN_ACK: return 4;
      ERROR: return 4;
      COOKIE_ECHO: return 8;
      COOKIE_ACK: return 4;
      SHUTDOWN_COMPLETE: return 4;
      ASCONF_ACK: return 8;
      ASCONF: return 8;
      default: return 4;
    endcase
  endfunction

  function automatic bit known_type(int chunk_type);
    return (chunk_type <= 11) || chunk_type == SHUTDOWN_COMPLETE || chunk_type == ASCONF_ACK || chunk_type == ASCONF;
  endfunction

  // Chunk types that leave the record as it is when they pass
  function automatic bit reading_type(int chunk_type);
    if (!known_type(chunk_type))
      return chunk_type >= 128;
    return chunk_type inside {DATA, SACK, HEARTBEAT, HEARTBEAT_ACK, ERROR, ASCONF_ACK};
  endfunction

  // CHUNK RECORD
  class chunk_record;
    bit        last;
    bit [5:0]  tag_low;
    bit [1:0]  kind;
    bit [7:0]  chunk_type;
    bit [7:0]  flags;
    bit [15:0] length;
    bit [19:0] handle;
    bit [31:0] value;

    function logic [95:0] pack();
      return {1'b1, last, tag_low, kind, chunk_type, flags, length, 2'b00, handle, value};
    endfunction
  endclass

  // INDEX UPDATE OF ONE JOB
  class index_update;
    logic [71:0] key;
    int          set_id;
    bit          insert;
    int          status;
    bit          confirm;                     // answer not counted
  endclass

  // PACKET
  class packet;
    logic [19:0] remote_handle;
    logic [19:0] local_handle;
    logic [15:0] remote_port;
    logic [15:0] local_port;
    logic [31:0] vtag;
    logic [15:0] packet_tag;
    bit          inbound;
    bit          init;
    chunk_record records[$];
    int          expected_reason = -1;        // from the test, -1 when none
    string       label = "";
    int          stream = -1;                 // packets of one stream keep their order
    bit          optional = 0;                // dropped when its outcome is not defined
    bit          commutes = 0;                // any order among such packets gives the same outcome
    bit          scrub_race = 0;              // may find its association torn down by a scrubber
    bit          scripted = 0;                // outcome given by the test alone
    bit          order_free = 0;              // the test gives it the same outcome in every order

    // outcome from the model
    int          reason;
    int          touched;                     // association named by the index entry, -1 on a miss
    int          association;                 // association walked or created, -1 for none
    int          created;
    bit          writer;
    bit          teardown;
    int          allocate_home;
    int          free_home;
    bit          ambiguous;
    string       ambiguity;
    index_update updates[$];

    function logic [71:0] key();
      return make_key(remote_handle, local_handle, remote_port, local_port);
    endfunction

    function int set_id();
      return int'(key_hash(key()));
    endfunction

    function int slice();
      return set_id() >> 8;
    endfunction

    function logic [127:0] descriptor();
      return {remote_handle, local_handle, remote_port, local_port, vtag, packet_tag, inbound, init, 6'b000000};
    endfunction

    function void add(int kind, int chunk_type, int flags, int length, logic [19:0] handle, logic [31:0] value);
      chunk_record item = new();
      item.kind = 2'(kind);
      item.chunk_type = 8'(chunk_type);
      item.flags = 8'(flags);
      item.length = 16'(length);
      item.handle = handle;
      item.value = value;
      item.tag_low = packet_tag[5:0];
      if (records.size() > 0)
        records[records.size() - 1].last = 0;
      item.last = 1;
      records.push_back(item);
    endfunction

    function void chunk(int chunk_type, int length = -1, logic [31:0] value = 0, int flags = 0);
      add(KIND_CHUNK, chunk_type, flags, length < 0 ? minimum_length(chunk_type) + 4 : length, 20'h0, value);
    endfunction

    function void address(int kind, logic [19:0] handle);
      add(kind, 0, 0, 0, handle, 32'h0);
    endfunction

    function int chunk_count();
      int count = 0;
      foreach (records[i])
        if (records[i].kind == KIND_CHUNK)
          count++;
      return count;
    endfunction

    function void empty();
      add(KIND_EMPTY, 0, 0, 0, 20'h0, 32'h0);
    endfunction

    function void retag(logic [15:0] tag);
      packet_tag = tag;
      foreach (records[i])
        records[i].tag_low = tag[5:0];
    endfunction

    function string describe();
      string text;
      text = $sformatf("tag %04h key %018h %s%s vtag %08h records", packet_tag, key(),
                       inbound ? "in" : "out", init ? " init" : "", vtag);
      foreach (records[i])
        text = {text, $sformatf(" [%0d:%0d len %0d f%0h]", records[i].kind, records[i].chunk_type,
                                records[i].length, records[i].flags)};
      if (label != "")
        text = {text, " (", label, ")"};
      return text;
    endfunction
  endclass

  // MODEL
  class reference_model;
    bit           index_valid[1024][4];
    logic [71:0]  index_key[1024][4];
    int           index_association[1024][4];
    bit           index_open[1024][4];
    logic [31:0]  index_tag[1024][4];         // handshake tag of an open entry
    restart_entry_t restarts[4][RESTART_ENTRIES];
    logic [1:0]   epoch;
    bit           allocated[2048];
    association_t store[2048];
    bit [1:0]     tag_known[2048];            // bit 0 local tag written, bit 1 remote tag written

    longint unsigned packets;
    longint unsigned verdicts;
    longint unsigned verdict_count[12];
    longint unsigned update_count[5];
    longint unsigned store_full;
    longint unsigned scrub_teardown;

    // Rule of the ECO design, off for the frozen design
    bit              reflected_tag_rule = 0;      // ABORT and SHUTDOWN COMPLETE with the T bit carry the sender's own tag

    // undo journal for a trial walk
    typedef struct {
      int           what;                     // 0 index entry, 1 record, 2 restart entry
      int           position;
      int           way;
      bit           valid;
      logic [71:0]  key;
      int           association;
      bit           open;
      logic [31:0]  tag;
      restart_entry_t restart;
      bit           was_allocated;
      association_t record;
      bit [1:0]     known;
    } journal_t;
    journal_t        journal[$];
    longint unsigned saved_counts[21];

    function new();
      reset();
    endfunction

    // Records keep their contents over a reset, every record is free
    function void reset();
      foreach (index_valid[s, w]) begin
        index_valid[s][w] = 0;
        index_key[s][w] = '0;
        index_association[s][w] = -1;
        index_open[s][w] = 0;
        index_tag[s][w] = '0;
      end
      foreach (restarts[s, e])
        restarts[s][e] = '0;
      epoch = 0;
      foreach (allocated[a]) begin
        allocated[a] = 0;
        tag_known[a] = 2'b00;
      end
      clear_counters();
      journal.delete();
    endfunction

    function void clear_counters();
      packets = 0;
      verdicts = 0;
      foreach (verdict_count[r])
        verdict_count[r] = 0;
      foreach (update_count[s])
        update_count[s] = 0;
      store_full = 0;
      scrub_teardown = 0;
    endfunction

    // JOURNAL
    function void save_counts();
      saved_counts[0] = packets;
      saved_counts[1] = verdicts;
      for (int r = 0; r < 12; r++)
        saved_counts[2 + r] = verdict_count[r];
      for (int s = 0; s < 5; s++)
        saved_counts[14 + s] = update_count[s];
      saved_counts[19] = store_full;
      saved_counts[20] = scrub_teardown;
    endfunction

    function void begin_trial();
      journal.delete();
      save_counts();
    endfunction

    function void commit();
      journal.delete();
    endfunction

    function void undo();
      while (journal.size() > 0) begin
        journal_t entry = journal.pop_back();
        if (entry.what == 0) begin
          index_valid[entry.position][entry.way] = entry.valid;
          index_key[entry.position][entry.way] = entry.key;
          index_association[entry.position][entry.way] = entry.association;
          index_open[entry.position][entry.way] = entry.open;
          index_tag[entry.position][entry.way] = entry.tag;
        end else if (entry.what == 2) begin
          restarts[entry.position][entry.way] = entry.restart;
        end else begin
          allocated[entry.position] = entry.was_allocated;
          store[entry.position] = entry.record;
          tag_known[entry.position] = entry.known;
        end
      end
      packets = saved_counts[0];
      verdicts = saved_counts[1];
      for (int r = 0; r < 12; r++)
        verdict_count[r] = saved_counts[2 + r];
      for (int s = 0; s < 5; s++)
        update_count[s] = saved_counts[14 + s];
      store_full = saved_counts[19];
      scrub_teardown = saved_counts[20];
    endfunction

    function void write_entry(int set_id, int way, bit valid, logic [71:0] key, int association,
                              bit open = 0, logic [31:0] tag = 0);
      journal_t entry;
      entry.what = 0;
      entry.position = set_id;
      entry.way = way;
      entry.valid = index_valid[set_id][way];
      entry.key = index_key[set_id][way];
      entry.association = index_association[set_id][way];
      entry.open = index_open[set_id][way];
      entry.tag = index_tag[set_id][way];
      journal.push_back(entry);
      index_valid[set_id][way] = valid;
      index_key[set_id][way] = key;
      index_association[set_id][way] = association;
      index_open[set_id][way] = open;
      index_tag[set_id][way] = open ? tag : 32'h0;
    endfunction

    function void write_restart(int slice, int way, restart_entry_t value);
      journal_t entry;
      entry.what = 2;
      entry.position = slice;
      entry.way = way;
      entry.restart = restarts[slice][way];
      journal.push_back(entry);
      restarts[slice][way] = value;
    endfunction

    function void write_record(int association, bit is_allocated, association_t record, bit [1:0] known);
      journal_t entry;
      entry.what = 1;
      entry.position = association;
      entry.was_allocated = allocated[association];
      entry.record = store[association];
      entry.known = tag_known[association];
      journal.push_back(entry);
      allocated[association] = is_allocated;
      store[association] = record;
      tag_known[association] = known;
    endfunction

    // INDEX
    function int lookup(logic [71:0] key);
      int set_id = int'(key_hash(key));
      for (int w = 0; w < 4; w++)
        if (index_valid[set_id][w] && index_key[set_id][w] == key)
          return index_association[set_id][w];
      return -1;
    endfunction

    function int free_ways(int set_id);
      int count = 0;
      for (int w = 0; w < 4; w++)
        if (!index_valid[set_id][w])
          count++;
      return count;
    endfunction

    // An open insert makes an open entry, a claim takes an open entry of
    // another association whose handshake tag it holds
    function int insert(logic [71:0] key, int association, bit open, logic [31:0] handshake_tag,
                        logic [31:0] local_tag, logic [31:0] remote_tag);
      int set_id = int'(key_hash(key));
      for (int w = 0; w < 4; w++)
        if (index_valid[set_id][w] && index_key[set_id][w] == key) begin
          if (open || !index_open[set_id][w])
            return PRESENT;
          if (index_association[set_id][w] == association) begin
            write_entry(set_id, w, 1, key, association);
            return PRESENT;
          end
          if (index_tag[set_id][w] == local_tag || index_tag[set_id][w] == remote_tag) begin
            write_entry(set_id, w, 1, key, association);
            return INSERTED;
          end
          return PRESENT;
        end
      for (int w = 0; w < 4; w++)
        if (!index_valid[set_id][w]) begin
          write_entry(set_id, w, 1, key, association, open, handshake_tag);
          return INSERTED;
        end
      return SET_FULL;
    endfunction

    function void confirm(logic [71:0] key, int association);
      int set_id = int'(key_hash(key));
      for (int w = 0; w < 4; w++)
        if (index_valid[set_id][w] && index_key[set_id][w] == key && index_open[set_id][w] &&
            index_association[set_id][w] == association)
          write_entry(set_id, w, 1, key, association);
    endfunction

    function bit entry_open(logic [71:0] key);
      int set_id = int'(key_hash(key));
      for (int w = 0; w < 4; w++)
        if (index_valid[set_id][w] && index_key[set_id][w] == key)
          return index_open[set_id][w];
      return 0;
    endfunction

    // RESTART ENTRIES
    function int find_restart(int slice, logic [71:0] key);
      for (int e = 0; e < RESTART_ENTRIES; e++)
        if (restarts[slice][e].valid && restarts[slice][e].key == key)
          return e;
      return -1;
    endfunction

    function int free_restart(int slice);
      for (int e = 0; e < RESTART_ENTRIES; e++)
        if (!restarts[slice][e].valid)
          return e;
      return -1;
    endfunction

    function void close_restart(int slice, logic [71:0] key);
      int way = find_restart(slice, key);
      if (way >= 0)
        write_restart(slice, way, '0);
    endfunction

    // An entry is free two epochs after its INIT or INIT ACK
    function void advance_epoch();
      epoch++;
      foreach (restarts[s, e])
        if (restarts[s][e].valid && 2'(epoch - restarts[s][e].epoch) >= 2)
          restarts[s][e] = '0;
    endfunction

    function int pending_restarts(int slice);
      int count = 0;
      for (int e = 0; e < RESTART_ENTRIES; e++)
        count += int'(restarts[slice][e].valid);
      return count;
    endfunction

    function int remove(logic [71:0] key, int association);
      int set_id = int'(key_hash(key));
      for (int w = 0; w < 4; w++)
        if (index_valid[set_id][w] && index_key[set_id][w] == key) begin
          if (index_association[set_id][w] != association)
            return ABSENT;
          write_entry(set_id, w, 0, '0, -1);
          return DELETED;
        end
      return ABSENT;
    endfunction

    // RECORD STORE
    function int free_records(int home);
      int count = 0;
      for (int i = 0; i < RECORDS_PER_HOME; i++)
        if (!allocated[home * RECORDS_PER_HOME + i])
          count++;
      return count;
    endfunction

    function int lowest_free(int home);
      for (int i = 0; i < RECORDS_PER_HOME; i++)
        if (!allocated[home * RECORDS_PER_HOME + i])
          return home * RECORDS_PER_HOME + i;
      return -1;
    endfunction

    function bit live(int association, packet item);
      association_t record;
      bit remote_found = 0;
      bit local_found = 0;
      if (association < 0 || !allocated[association])
        return 0;
      record = store[association];
      if (record.state == CLOSED)
        return 0;
      if (record.remote_port != item.remote_port || record.local_port != item.local_port)
        return 0;
      for (int i = 0; i <= int'(record.remote_count); i++)
        if (i < 4 && record.remote_handles[i] == item.remote_handle)
          remote_found = 1;
      for (int i = 0; i <= int'(record.local_count); i++)
        if (i < 2 && record.local_handles[i] == item.local_handle)
          local_found = 1;
      return remote_found && local_found;
    endfunction

    // pairs of a record, remote major
    function void pairs(association_t record, ref logic [71:0] keys[$]);
      keys.delete();
      for (int r = 0; r <= int'(record.remote_count) && r < 4; r++)
        for (int l = 0; l <= int'(record.local_count) && l < 2; l++)
          keys.push_back(make_key(record.remote_handles[r], record.local_handles[l],
                                  record.remote_port, record.local_port));
    endfunction

    function bit contains(logic [71:0] keys[$], logic [71:0] key);
      foreach (keys[i])
        if (keys[i] == key)
          return 1;
      return 0;
    endfunction

    // ADDRESS LISTS
    function void add_handle(ref association_t record, input bit remote_side, input logic [19:0] handle);
      if (remote_side) begin
        for (int i = 0; i <= int'(record.remote_count); i++)
          if (record.remote_handles[i] == handle)
            return;
        if (record.remote_count == 3)
          return;
        record.remote_count++;
        record.remote_handles[record.remote_count] = handle;
      end else begin
        for (int i = 0; i <= int'(record.local_count); i++)
          if (record.local_handles[i] == handle)
            return;
        if (record.local_count == 1)
          return;
        record.local_count++;
        record.local_handles[record.local_count] = handle;
      end
    endfunction

    function void delete_handle(ref association_t record, input bit remote_side, input logic [19:0] handle);
      if (remote_side) begin
        if (record.remote_count == 0)
          return;
        for (int i = 0; i <= int'(record.remote_count); i++)
          if (record.remote_handles[i] == handle) begin
            record.remote_handles[i] = record.remote_handles[record.remote_count];
            record.remote_handles[record.remote_count] = '0;
            record.remote_count--;
            return;
          end
      end else begin
        if (record.local_count == 0)
          return;
        for (int i = 0; i <= int'(record.local_count); i++)
          if (record.local_handles[i] == handle) begin
            record.local_handles[i] = record.local_handles[record.local_count];
            record.local_handles[record.local_count] = '0;
            record.local_count--;
            return;
          end
      end
    endfunction

    // INDEX JOB
    function void run_job(packet item, int association, logic [71:0] inserts[$], logic [71:0] deletes[$],
                          logic [71:0] confirms[$], bit open, logic [31:0] handshake_tag);
      int free_before[int];
      int wanted[int];
      int deleting[int];
      foreach (inserts[i]) begin
        int set_id = int'(key_hash(inserts[i]));
        if (!free_before.exists(set_id)) begin
          free_before[set_id] = free_ways(set_id);
          wanted[set_id] = 0;
        end
        if (lookup(inserts[i]) < 0)
          wanted[set_id] = wanted[set_id] + 1;
      end
      foreach (deletes[i])
        deleting[int'(key_hash(deletes[i]))] = 1;
      foreach (wanted[set_id]) begin
        if (wanted[set_id] > free_before[set_id] && (free_before[set_id] > 0 || deleting.exists(set_id))) begin
          item.ambiguous = 1;
          item.ambiguity = $sformatf("the outcome of %0d inserts into set %03h with %0d free ways depends on their order",
                                     wanted[set_id], set_id, free_before[set_id]);
        end
      end

      foreach (deletes[i]) begin
        index_update update = new();
        update.key = deletes[i];
        update.set_id = int'(key_hash(deletes[i]));
        update.insert = 0;
        update.status = remove(deletes[i], association);
        update_count[update.status]++;
        item.updates.push_back(update);
      end
      foreach (inserts[i]) begin
        index_update update = new();
        update.key = inserts[i];
        update.set_id = int'(key_hash(inserts[i]));
        update.insert = 1;
        update.status = insert(inserts[i], association, open, handshake_tag, store[association].local_tag,
                               store[association].remote_tag);
        update_count[update.status]++;
        item.updates.push_back(update);
      end
      foreach (confirms[i]) begin
        index_update update = new();
        update.key = confirms[i];
        update.set_id = int'(key_hash(confirms[i]));
        update.insert = 1;
        update.confirm = 1;
        update.status = PRESENT;
        confirm(confirms[i], association);
        item.updates.push_back(update);
      end
    endfunction

    // WALK
    function void process(packet item);
      int           association;
      bit           is_live;
      bit           is_new;
      association_t record;
      association_t old_record;
      bit [1:0]     known;
      int           reason = ACCEPTED;
      int           chunks = 0;
      int           first_chunk = -1;
      int           last_chunk = -1;
      bit           apply_addresses = 0;
      bit           torn_down = 0;
      bit           init_passed = 0;
      bit           sender_remote;
      bit           restart_handshake = 0;
      bit           handles_answered = 0;
      int           slice = item.slice();
      int           restart_way;
      restart_entry_t restart;
      logic [71:0]  old_keys[$];
      logic [71:0]  new_keys[$];
      logic [71:0]  inserts[$];
      logic [71:0]  deletes[$];
      logic [71:0]  confirms[$];

      item.updates.delete();
      item.ambiguous = 0;
      item.ambiguity = "";
      item.created = -1;
      item.allocate_home = -1;
      item.free_home = -1;
      item.teardown = 0;
      item.writer = 0;
      foreach (item.records[i])
        if (item.records[i].kind != KIND_CHUNK && item.records[i].kind != KIND_EMPTY)
          item.writer = 1;
        else if (item.records[i].kind == KIND_CHUNK && !reading_type(item.records[i].chunk_type))
          item.writer = 1;

      packets++;
      association = lookup(item.key());
      item.touched = association;
      item.association = association;
      is_live = live(association, item);
      sender_remote = item.inbound;

      // miss
      if (!is_live && !item.init) begin
        item.association = -1;
        finish(item, NO_ASSOCIATION);
        return;
      end

      // new association in the index slice's own home
      if (!is_live) begin
        item.allocate_home = item.slice();
        association = lowest_free(item.slice());
        item.association = association;
        if (association < 0) begin
          store_full++;
          finish(item, NO_RECORD);
          return;
        end
        is_new = 1;
        known = 2'b00;
        record = '0;
        record.remote_port = item.remote_port;
        record.local_port = item.local_port;
      end else begin
        is_new = 0;
        record = store[association];
        known = tag_known[association];
      end
      old_record = record;

      foreach (item.records[i]) begin
        chunk_record current = item.records[i];
        int chunk_type = int'(current.chunk_type);
        logic [31:0] expected_tag = item.inbound ? record.local_tag : record.remote_tag;
        logic [31:0] reflected_tag = item.inbound ? record.remote_tag : record.local_tag;
        bit restart_chunk = 0;

        // The restart's INIT ACK and COOKIE ECHO carry the restart entry's tags
        restart_way = is_new ? -1 : find_restart(slice, item.key());
        if (restart_way >= 0) begin
          restart = restarts[slice][restart_way];
          if (chunk_type == INIT_ACK && item.inbound != restart.inbound && restart.init_tag != 0)
            restart_chunk = item.vtag == restart.init_tag;
          if (chunk_type == COOKIE_ECHO && item.inbound == restart.inbound && restart.answered &&
              restart.answer_tag != 0)
            restart_chunk = item.vtag == restart.answer_tag;
        end

        if (current.tag_low != item.packet_tag[5:0]) begin
          reason = TAG_MISMATCH;
          break;
        end

        if (current.kind == KIND_EMPTY) begin
          if (item.records.size() != 1) begin
            reason = MALFORMED;
            break;
          end
          continue;
        end

        if (current.kind == KIND_ADD || current.kind == KIND_DELETE) begin
          if (!(last_chunk inside {INIT, INIT_ACK, ASCONF})) begin
            reason = MALFORMED;
            break;
          end
          if (restart_handshake)
            continue;
          if (last_chunk == ASCONF) begin
            if (apply_addresses) begin
              if (current.kind == KIND_ADD)
                add_handle(record, sender_remote, current.handle);
              else
                delete_handle(record, sender_remote, current.handle);
            end
          end else
            add_handle(record, sender_remote, current.handle);
          continue;
        end

        // bundling
        chunks++;
        if (chunks == 1)
          first_chunk = chunk_type;
        if (chunks > 1 && (chunk_type inside {INIT, INIT_ACK, SHUTDOWN_COMPLETE} ||
                           first_chunk inside {INIT, INIT_ACK, SHUTDOWN_COMPLETE})) begin
          reason = BAD_BUNDLING;
          break;
        end

        // length
        if (int'(current.length) < minimum_length(chunk_type)) begin
          reason = BAD_LENGTH;
          break;
        end

        // tag
        if (chunk_type == INIT) begin
          if (item.vtag != 0) begin
            reason = BAD_TAG;
            break;
          end
        end else if ((chunk_type == ABORT || chunk_type == SHUTDOWN_COMPLETE) && current.flags[0]) begin
          if (!reflected_tag_rule) begin
            reason = T_BIT;
            break;
          end
          if (!known[item.inbound ? 1 : 0]) begin
            reason = BAD_TAG;
            break;
          end
          if (item.vtag != reflected_tag) begin
            reason = BAD_TAG;
            break;
          end
        end else if (!restart_chunk) begin
          // A tag that no INIT or INIT ACK has named matches nothing, and SCTP never gives tag 0
          if (!known[item.inbound ? 0 : 1] || expected_tag == 0) begin
            reason = BAD_TAG;
            break;
          end
          if (item.vtag != expected_tag) begin
            reason = BAD_TAG;
            break;
          end
        end

        // state
        if (torn_down) begin
          reason = BAD_STATE;
          break;
        end
        if (chunk_type == INIT) begin
          if (is_new && !init_passed) begin
            record.state = item.inbound ? INIT_IN : INIT_OUT;
            if (item.inbound)
              record.remote_tag = current.value;
            else
              record.local_tag = current.value;
            known[item.inbound ? 1 : 0] = 1;
            record.remote_handles = '0;
            record.local_handles = '0;
            record.remote_handles[0] = item.remote_handle;
            record.local_handles[0] = item.local_handle;
            record.remote_count = 0;
            record.local_count = 0;
            init_passed = 1;
            close_restart(slice, item.key());
          end else if (record.state == (item.inbound ? INIT_IN : INIT_OUT) &&
                       current.value == (item.inbound ? record.remote_tag : record.local_tag)) begin
            // retransmission
          end else if (record.state == ESTABLISHED &&
                       current.value != (item.inbound ? record.remote_tag : record.local_tag)) begin
            // restart: a retransmission keeps the entry, another INIT replaces it
            restart_handshake = 1;
            if (restart_way < 0 || restart.inbound != item.inbound || restart.init_tag != current.value) begin
              restart_entry_t opened = '0;
              int way = restart_way >= 0 ? restart_way : free_restart(slice);
              if (way < 0) begin
                reason = INIT_COLLISION;
                break;
              end
              opened.valid = 1;
              opened.key = item.key();
              opened.inbound = item.inbound;
              opened.init_tag = current.value;
              opened.epoch = epoch;
              write_restart(slice, way, opened);
            end
          end else begin
            reason = INIT_COLLISION;
            break;
          end
        end else if (!known_type(chunk_type) && chunk_type < 128) begin
          reason = UNKNOWN_CHUNK;
          break;
        end else begin
          case (chunk_type)
            INIT_ACK: begin
              if (restart_chunk) begin
                if (record.state != ESTABLISHED) begin
                  reason = BAD_STATE;
                  break;
                end
                restart.answered = 1;
                restart.answer_tag = current.value;
                restart.epoch = epoch;
                write_restart(slice, restart_way, restart);
                restart_handshake = 1;
              end else if (record.state != (item.inbound ? INIT_OUT : INIT_IN)) begin
                reason = BAD_STATE;
                break;
              end else begin
                record.state = INIT_ACK_SEEN;
                if (item.inbound)
                  record.remote_tag = current.value;
                else
                  record.local_tag = current.value;
                known[item.inbound ? 1 : 0] = 1;
                handles_answered = 1;
              end
            end
            COOKIE_ECHO: begin
              if (restart_chunk) begin
                if (record.state != ESTABLISHED) begin
                  reason = BAD_STATE;
                  break;
                end
                // the restarting side takes the INIT's tag, the other side the INIT ACK's
                if (restart.inbound) begin
                  record.remote_tag = restart.init_tag;
                  record.local_tag = restart.answer_tag;
                end else begin
                  record.local_tag = restart.init_tag;
                  record.remote_tag = restart.answer_tag;
                end
                known = 2'b11;
                write_restart(slice, restart_way, '0);
              end else if (!(record.state inside {INIT_ACK_SEEN, COOKIE_ECHOED})) begin
                reason = BAD_STATE;
                break;
              end
              record.state = COOKIE_ECHOED;
            end
            COOKIE_ACK: begin
              if (!(record.state inside {COOKIE_ECHOED, ESTABLISHED})) begin
                reason = BAD_STATE;
                break;
              end
              record.state = ESTABLISHED;
            end
            SHUTDOWN: begin
              if (!(record.state inside {ESTABLISHED, SHUTDOWN_SEEN})) begin
                reason = BAD_STATE;
                break;
              end
              record.state = SHUTDOWN_SEEN;
            end
            SHUTDOWN_ACK: begin
              if (!(record.state inside {SHUTDOWN_SEEN, SHUTDOWN_ACK_SEEN})) begin
                reason = BAD_STATE;
                break;
              end
              record.state = SHUTDOWN_ACK_SEEN;
            end
            SHUTDOWN_COMPLETE: begin
              if (record.state != SHUTDOWN_ACK_SEEN) begin
                reason = BAD_STATE;
                break;
              end
              pairs(record, old_keys);
              record.state = CLOSED;
              torn_down = 1;
              close_restart(slice, item.key());
            end
            ABORT: begin
              if (record.state == CLOSED) begin
                reason = BAD_STATE;
                break;
              end
              pairs(record, old_keys);
              record.state = CLOSED;
              torn_down = 1;
              close_restart(slice, item.key());
            end
            default: begin
              if (!(record.state inside {COOKIE_ECHOED, ESTABLISHED, SHUTDOWN_SEEN})) begin
                reason = BAD_STATE;
                break;
              end
              if (chunk_type == ASCONF) begin
                apply_addresses = current.value != record.serial;
                record.serial = current.value;
              end
            end
          endcase
        end
        last_chunk = chunk_type;
      end

      // a new record whose INIT failed is never created
      if (is_new && !init_passed) begin
        item.free_home = item.slice();
        item.association = -1;
        finish(item, reason);
        return;
      end

      if (is_new) begin
        item.created = association;
        write_record(association, 1, record, known);
        pairs(record, new_keys);
        run_job(item, association, new_keys, deletes, confirms, 1, item.inbound ? record.remote_tag : record.local_tag);
      end else if (torn_down) begin
        item.teardown = 1;
        item.free_home = association / RECORDS_PER_HOME;
        write_record(association, 1, record, known);
        run_job(item, association, inserts, old_keys, confirms, 0, 0);
        write_record(association, 0, record, known);
      end else begin
        write_record(association, 1, record, known);
        pairs(old_record, old_keys);
        pairs(record, new_keys);
        foreach (new_keys[i])
          if (!contains(old_keys, new_keys[i]))
            inserts.push_back(new_keys[i]);
        foreach (old_keys[i])
          if (!contains(new_keys, old_keys[i]))
            deletes.push_back(old_keys[i]);
        // an INIT ACK that changed the handles confirms the pairs held before it
        if (handles_answered && (inserts.size() > 0 || deletes.size() > 0))
          confirms = old_keys;
        run_job(item, association, inserts, deletes, confirms, 0, 0);
      end
      finish(item, reason);
    endfunction

    // A packet whose outcome the test gives, for behaviour that the model does not have
    function void script(packet item);
      item.updates.delete();
      item.ambiguous = 0;
      item.touched = -1;
      item.association = -1;
      item.created = -1;
      item.allocate_home = -1;
      item.free_home = -1;
      item.writer = 0;
      item.teardown = 0;
      packets++;
      finish(item, item.expected_reason);
    endfunction

    function void finish(packet item, int reason);
      item.reason = reason;
      verdicts++;
      verdict_count[reason]++;
    endfunction

    // SCRUBBER
    function void scrub(int association);
      association_t record;
      logic [71:0]  keys[$];
      logic [71:0]  none[$];
      packet        item = new();
      record = store[association];
      pairs(record, keys);
      run_job(item, association, none, keys, none, 0, 0);
      record.state = CLOSED;
      write_record(association, 0, record, tag_known[association]);
      scrub_teardown++;
      commit();
    endfunction

    function int state_of(int association);
      if (association < 0 || !allocated[association])
        return CLOSED;
      return int'(store[association].state);
    endfunction

    function int live_count();
      int count = 0;
      foreach (allocated[a])
        if (allocated[a] && store[a].state != CLOSED)
          count++;
      return count;
    endfunction
  endclass

endpackage
