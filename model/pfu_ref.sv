package pfu_ref_pkg;

  // SIZES
  localparam int SLICES        = 4;
  localparam int LANES         = 16;
  localparam int TRACKER_DEPTH = 256;
  localparam int SLICE_WAYS    = 4;
  localparam int FILTER_WAYS   = 2;
  localparam int RETRY_LIMIT   = 8;       // records a slice can hold uncommitted
  localparam int TIME_SLACK    = 8;       // log leaves reset this many cycles after the pin at most

  localparam bit [1:0] OUTCOME_REPLAY = 2'b01;
  localparam bit [1:0] OUTCOME_CANCEL = 2'b10;

  typedef enum int {OUTSTANDING, ANSWERED, DISCARDED} request_state_t;

  // HASHES
  function automatic bit [6:0] slice_set(bit [60:0] key);
    return key[6:0] ^ key[13:7] ^ key[51:45];
  endfunction

  function automatic bit [7:0] filter_set(bit [60:0] key);
    return key[7:0] ^ key[15:8] ^ key[52:45];
  endfunction

  function automatic bit [60:0] make_key(bit [15:0] asid, bit [44:0] vpn);
    return {asid, vpn};
  endfunction

  function automatic bit [95:0] make_record(bit [60:0] key, bit [2:0] access, bit [3:0] unit, bit [27:0] tag);
    return {tag, unit, access, key};
  endfunction

  typedef class pfu_group;

  class pfu_request;
    int             link;
    int             lane;              // link * 4 + unit bits 1:0
    bit [95:0]      record;
    bit [60:0]      key;
    bit [27:0]      tag;
    longint         accept_cycle;
    int             arrival;          // arrival index in its slice
    request_state_t state;
    bit [1:0]       outcome;
    int             command;           // command that answered it
    bit             allocator;         // opened a page in its slice
    int             entries;           // committed entries that carry it
    int             reads;             // of those, read by the driver
    pfu_group       group;
  endclass

  class pfu_group;
    int         link;
    bit [60:0]  key;
    pfu_request members[$];
    bit         covered;
  endclass

  class pfu_ref;
    int         errors;
    longint     cycle;                 // clk edges, kept by the bench
    longint     release_cycle;         // last rst_n release

    // SLICES
    pfu_request requests[bit [27:0]];
    pfu_request lane_queue[LANES][$];
    pfu_group   pages[bit [62:0]];
    int         next_sequence[SLICES];
    int         outstanding[SLICES];

    // COMMAND
    bit         command_active;
    bit         command_cancel;
    bit         command_by_asid;
    bit [60:0]  command_key;
    int         command_number;
    int         launch_sequence[SLICES];
    int         covered_max[SLICES];
    int         commands_since_reset;

    // FILTER
    bit [60:0]  filter_keys[256][$];
    bit         overflowed[bit [60:0]];
    bit [255:0] pending_entries[$];

    // FAULT BUFFER
    longint     fb_base;
    int         fb_size;
    int         fb_get;
    int         fb_put;
    int         fb_issue;
    bit         fb_enabled;
    bit         fb_changing;           // CTRL write in flight
    bit         fb_moved;              // FB_BASE or FB_SIZE changed with ENABLE 0
    longint     disable_cycle;
    bit         err_active;
    bit [1:0]   err_resp;
    bit         err_clear_pending;
    int         err_count;
    longint     err_cycle;
    int         aw_slots[$];
    bit [255:0] w_data[$];
    int         flight_slots[$];       // landed, waiting for B
    bit [255:0] flight_data[$];
    int         issued_unanswered;
    bit [255:0] rewrite[$];
    bit [255:0] slot_data[int];
    bit         slot_valid[int];
    longint     last_timestamp;

    // COUNTS since rst_n
    longint     count_faults;
    longint     count_new_pages;
    longint     count_entries;
    longint     count_replays;
    longint     count_cancels;
    longint     count_landed;

    // SENSOR, kept through rst_n like the macro itself
    bit [15:0]  sensor_lfsr = 16'hACE1;
    bit [9:0]   sensor_walk = 10'd420;
    bit [9:0]   sensor_temperature[$];  // codes by LFSR steps taken
    bit [7:0]   sensor_droop[$];
    int         sensor_steps[$];        // step counts that the readings so far allow
    longint     sensor_read_cycle = -1;
    int         sensor_matched;

    function new();
      reset_state();
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      $error("model cycle %0d: %s", cycle, message);
    endfunction

    function string key_text(bit [60:0] key);
      return $sformatf("asid %0h vpn %0h", key[60:45], key[44:0]);
    endfunction

    function bit applies_to(bit [60:0] key);
      if (command_by_asid)
        return key[60:45] == command_key[60:45];
      return key == command_key;
    endfunction

    // RESET
    function void reset_state();
      requests.delete();
      foreach (lane_queue[lane])
        lane_queue[lane].delete();
      pages.delete();
      foreach (next_sequence[s]) begin
        next_sequence[s] = 0;
        outstanding[s] = 0;
        covered_max[s] = -1;
        launch_sequence[s] = 0;
      end
      command_active = 0;
      commands_since_reset = 0;
      foreach (filter_keys[f])
        filter_keys[f].delete();
      overflowed.delete();
      pending_entries.delete();
      fb_base = 0;
      fb_size = 0;
      fb_get = 0;
      fb_put = 0;
      fb_issue = 0;
      fb_enabled = 0;
      fb_changing = 0;
      fb_moved = 0;
      err_active = 0;
      err_resp = 0;
      err_clear_pending = 0;
      aw_slots.delete();
      w_data.delete();
      flight_slots.delete();
      flight_data.delete();
      issued_unanswered = 0;
      rewrite.delete();
      slot_data.delete();
      slot_valid.delete();
      last_timestamp = 0;
      count_faults = 0;
      count_new_pages = 0;
      count_entries = 0;
      count_replays = 0;
      count_cancels = 0;
      count_landed = 0;
    endfunction

    // Every request still waiting is discarded; the units send them again, in arrival order per link.
    function void clk_reset(ref pfu_request discarded[$]);
      discarded.delete();
      foreach (lane_queue[lane])
        foreach (lane_queue[lane][i]) begin
          pfu_request request = lane_queue[lane][i];
          int position = discarded.size();
          request.state = DISCARDED;
          while (position > 0 && (discarded[position - 1].link > request.link ||
                 (discarded[position - 1].link == request.link && discarded[position - 1].arrival > request.arrival)))
            position--;
          discarded.insert(position, request);
        end
      reset_state();
    endfunction

    function void clk_released();
      release_cycle = cycle;
    endfunction

    // FAULT LINKS
    function pfu_request fault_accepted(int link, bit [95:0] record);
      pfu_request request = new;
      bit [62:0] page;
      request.link = link;
      request.record = record;
      request.key = record[60:0];
      request.tag = record[95:68];
      request.lane = link * 4 + record[65:64];
      request.accept_cycle = cycle;
      request.arrival = next_sequence[link]++;
      request.state = OUTSTANDING;
      if (requests.exists(request.tag))
        fail($sformatf("bench reused tag %0h", request.tag));
      requests[request.tag] = request;

      page = {link[1:0], request.key};
      if (pages.exists(page)) begin
        request.group = pages[page];
      end else begin
        request.group = new;
        request.group.link = link;
        request.group.key = request.key;
        pages[page] = request.group;
        request.allocator = 1;
        count_new_pages++;
      end
      request.group.members.push_back(request);
      lane_queue[request.lane].push_back(request);

      outstanding[link]++;
      if (outstanding[link] > TRACKER_DEPTH + RETRY_LIMIT)
        fail($sformatf("slice %0d accepted %0d requests with none answered, tracker holds %0d",
                       link, outstanding[link], TRACKER_DEPTH));
      count_faults++;
      return request;
    endfunction

    // REPLAY LINKS
    function pfu_request replay_seen(int link, bit [31:0] record);
      pfu_request request;
      bit [27:0] tag = record[27:0];
      int lane = link * 4 + record[29:28];
      int position;
      if (!requests.exists(tag)) begin
        fail($sformatf("link %0d replay record %08h names no accepted request", link, record));
        return null;
      end
      request = requests[tag];
      if (request.link != link || request.lane != lane)
        fail($sformatf("replay %08h on link %0d, request came on link %0d unit %0d", record, link, request.link,
                       request.record[67:64]));
      if (request.state != OUTSTANDING) begin
        fail($sformatf("link %0d second outcome for tag %0h", link, tag));
        return request;
      end
      if (!command_active)
        fail($sformatf("link %0d replay record %08h with no command running", link, record));
      else begin
        if (record[31:30] != (command_cancel ? OUTCOME_CANCEL : OUTCOME_REPLAY))
          fail($sformatf("link %0d outcome %b, command %0d is a %s", link, record[31:30], command_number,
                         command_cancel ? "cancel" : "replay"));
        if (!applies_to(request.key))
          fail($sformatf("link %0d answered %s, outside command %0d (%s%s)", link, key_text(request.key),
                         command_number, command_by_asid ? "asid " : "page ", key_text(command_key)));
      end

      // Per-unit order: the oldest waiting request of this unit that the command covers.
      position = -1;
      foreach (lane_queue[lane][i])
        if (position < 0 && applies_to(lane_queue[lane][i].key))
          position = i;
      if (position >= 0 && lane_queue[lane][position] != request)
        fail($sformatf("link %0d unit %0d answered tag %0h before older tag %0h", link, record[29:28], tag,
                       lane_queue[lane][position].tag));
      foreach (lane_queue[lane][i])
        if (lane_queue[lane][i] == request)
          position = i;
      lane_queue[lane].delete(position);

      foreach (request.group.members[i])
        if (request.group.members[i] == request)
          position = i;
      request.group.members.delete(position);
      request.group.covered = 1;

      request.state = ANSWERED;
      request.outcome = record[31:30];
      request.command = command_number;
      if (request.arrival > covered_max[link])
        covered_max[link] = request.arrival;
      outstanding[link]--;
      if (record[31:30] == OUTCOME_CANCEL)
        count_cancels++;
      else
        count_replays++;
      return request;
    endfunction

    // COMMANDS
    // Returns 0 when a command is already running, so the new one must be dropped.
    function bit command_launch(bit cancel, bit by_asid, bit [60:0] key);
      if (command_active)
        return 0;
      command_active = 1;
      command_cancel = cancel;
      command_by_asid = by_asid;
      command_key = key;
      command_number++;
      commands_since_reset++;
      foreach (covered_max[s]) begin
        covered_max[s] = -1;
        launch_sequence[s] = next_sequence[s];
      end
      return 1;
    endfunction

    function void command_aborted();
      command_active = 0;
    endfunction

    // Records the slice had not committed when the command arrived are looked up again and open the page anew.
    function void command_done();
      bit [62:0] keys[$];
      int oldest[SLICES];
      if (!command_active) begin
        fail("command done with no command running");
        return;
      end
      foreach (oldest[s])
        oldest[s] = -1;
      foreach (pages[page])
        keys.push_back(page);
      foreach (keys[k]) begin
        pfu_group group = pages[keys[k]];
        if (!applies_to(group.key))
          continue;
        foreach (group.members[i]) begin
          pfu_request request = group.members[i];
          if (request.arrival < covered_max[group.link])
            fail($sformatf("slice %0d left tag %0h (%s) waiting after command %0d answered younger requests",
                           group.link, request.tag, key_text(group.key), command_number));
          if (oldest[group.link] < 0 || request.arrival < oldest[group.link])
            oldest[group.link] = request.arrival;
        end
        if (group.members.size() == 0) begin
          pages.delete(keys[k]);
        end else if (group.covered) begin
          pfu_group fresh = new;
          fresh.link = group.link;
          fresh.key = group.key;
          fresh.members = group.members;
          foreach (fresh.members[i])
            fresh.members[i].group = fresh;
          fresh.members[0].allocator = 1;
          pages[keys[k]] = fresh;
          count_new_pages++;
        end
      end
      foreach (oldest[s])
        if (oldest[s] >= 0 && launch_sequence[s] - oldest[s] > RETRY_LIMIT)
          fail($sformatf("slice %0d: command %0d skipped %0d requests accepted before it, at most %0d can be in flight",
                         s, command_number, launch_sequence[s] - oldest[s], RETRY_LIMIT));

      for (int f = 0; f < 256; f++)
        for (int i = filter_keys[f].size() - 1; i >= 0; i--)
          if (applies_to(filter_keys[f][i]))
            filter_keys[f].delete(i);
      foreach (overflowed[key])
        if (applies_to(key))
          overflowed[key] = 0;

      command_active = 0;
      settle();
    endfunction

    // ENTRIES
    function void check_format(bit [255:0] data);
      pfu_request request;
      bit [27:0] tag = data[95:68];
      longint stamp = data[175:128];
      if (data[127:98] != 0 || data[255:176] != 0)
        fail($sformatf("entry reserved bits not zero: %064h", data));
      if (!requests.exists(tag)) begin
        fail($sformatf("entry carries tag %0h of no request accepted since reset: %064h", tag, data));
        return;
      end
      request = requests[tag];
      if (request.record != data[95:0] || request.link != data[97:96])
        fail($sformatf("entry %024h from slice %0d, request was %024h on link %0d", data[95:0], data[97:96],
                       request.record, request.link));
      if (stamp > cycle - release_cycle)
        fail($sformatf("entry timestamp %0d is later than now (%0d)", stamp, cycle - release_cycle));
      if (stamp + TIME_SLACK < request.accept_cycle - release_cycle)
        fail($sformatf("entry timestamp %0d is before its record was accepted (%0d)", stamp,
                       request.accept_cycle - release_cycle));
    endfunction

    function void entry_committed(bit [255:0] data);
      longint stamp = data[175:128];
      if (stamp <= last_timestamp && count_entries > 0)
        fail($sformatf("entry timestamp %0d after %0d", stamp, last_timestamp));
      last_timestamp = stamp;
      count_entries++;
      pending_entries.push_back(data);
      if (!command_active)
        settle();
    endfunction

    function void settle();
      while (pending_entries.size() > 0)
        validate(pending_entries.pop_front());
    endfunction

    function void validate(bit [255:0] data);
      pfu_request request;
      bit [60:0] key = data[60:0];
      bit [7:0] f = filter_set(data[60:0]);
      int held;
      bit present;
      if (!requests.exists(data[95:68]))
        return;
      request = requests[data[95:68]];
      request.entries++;
      if (request.entries > 1)
        fail($sformatf("tag %0h logged twice", request.tag));
      if (!request.allocator)
        fail($sformatf("slice %0d logged tag %0h (%s), which merged into a waiting page", request.link, request.tag,
                       key_text(key)));

      if (request.state == OUTSTANDING) begin
        for (int s = 0; s < SLICES; s++) begin
          bit [62:0] page = {s[1:0], key};
          if (pages.exists(page) && pages[page] != request.group && pages[page].members.size() > 0 &&
              pages[page].members[0].entries > 0 && !(overflowed.exists(key) && overflowed[key]))
            fail($sformatf("%s logged again from slice %0d although slice %0d's entry is in the filter",
                           key_text(key), request.link, s));
        end
        held = 0;
        foreach (pages[page]) begin
          pfu_group group = pages[page];
          if (group.link == request.link && group.key != key && slice_set(group.key) == slice_set(key) &&
              group.members.size() > 0 && group.members[0].arrival < request.arrival)
            held++;
        end
        if (held >= SLICE_WAYS)
          fail($sformatf("slice %0d opened %s as a fifth page in set %0d", request.link, key_text(key),
                         slice_set(key)));
      end

      // The command that answered this request cleared its filter entry after it was made.
      if (request.state == OUTSTANDING) begin
        present = 0;
        foreach (filter_keys[f][i])
          if (filter_keys[f][i] == key)
            present = 1;
        if (!present) begin
          if (filter_keys[f].size() >= FILTER_WAYS)
            overflowed[key] = 1;
          else
            filter_keys[f].push_back(key);
        end
      end
    endfunction

    // FAULT BUFFER
    // Called once the driver has written FB_BASE, FB_SIZE and FB_GET with ENABLE at 0. A new base or size moves
    // the buffer, which then reads empty; otherwise PUT and the issue pointer keep their values.
    function void fb_program(longint base, int size, int get);
      if (base != fb_base || size != fb_size) begin
        fb_moved = 1;
        slot_valid.delete();
        slot_data.delete();
      end
      fb_base = base;
      fb_size = size;
      fb_get = get;
      disabled_idle();
    endfunction

    function void fb_enable_start(bit enable);
      fb_changing = 1;
    endfunction

    function void fb_enable_done(bit enable);
      fb_changing = 0;
      fb_enabled = enable;
      if (enable)
        fb_moved = 0;
      else
        disable_cycle = cycle;
      disabled_idle();
    endfunction

    // A moved buffer follows GET while ENABLE is 0 and nothing is outstanding.
    function void disabled_idle();
      if (!fb_enabled && !fb_changing && fb_moved && issued_unanswered == 0) begin
        fb_put = fb_get;
        fb_issue = fb_get;
      end
    endfunction

    function void fb_release(int get);
      int slot = fb_get;
      if (fb_size == 0)
        return;
      while (slot != get) begin
        slot_valid[slot] = 0;
        slot = (slot + 1) % fb_size;
      end
      fb_get = get;
    endfunction

    function void err_clear();
      if (err_active)
        err_clear_pending = 1;
      try_rewind();
    endfunction

    function void try_rewind();
      if (err_active && err_clear_pending && issued_unanswered == 0) begin
        err_active = 0;
        err_clear_pending = 0;
        fb_issue = fb_put;
      end
      disabled_idle();
    endfunction

    function bit in_region(int slot, int first, int last);
      if (first <= last)
        return slot >= first && slot < last;
      return slot >= first || slot < last;
    endfunction

    // An AW shown before the error response may still complete.
    function void axi_aw(bit [47:0] address, longint shown);
      longint offset = longint'(address) - fb_base;
      int slot;
      if (address[4:0] != 0)
        fail($sformatf("AW address %012h not 32-byte aligned", address));
      if (fb_size < 2 || offset < 0 || offset >= longint'(fb_size) * 32) begin
        fail($sformatf("AW address %012h outside the fault buffer (base %012h, %0d entries)", address, fb_base, fb_size));
        return;
      end
      slot = int'(offset / 32);
      if (err_active && shown > err_cycle + 1)
        fail($sformatf("AW to slot %0d issued while the AXI error is active", slot));
      if (!fb_enabled && !fb_changing && shown > disable_cycle)
        fail($sformatf("AW to slot %0d while ENABLE is 0", slot));
      if (slot != fb_issue)
        fail($sformatf("AW to slot %0d, next slot to issue is %0d (PUT %0d)", slot, fb_issue, fb_put));
      if ((slot - fb_get + fb_size) % fb_size >= fb_size - 1)
        fail($sformatf("AW to slot %0d would fill the buffer (GET %0d, size %0d)", slot, fb_get, fb_size));
      if (in_region(slot, fb_get, fb_put))
        fail($sformatf("AW to slot %0d between GET %0d and PUT %0d", slot, fb_get, fb_put));
      fb_issue = (slot + 1) % fb_size;
      aw_slots.push_back(slot);
      issued_unanswered++;
      pair();
    endfunction

    function void axi_w(bit [255:0] data);
      w_data.push_back(data);
      pair();
    endfunction

    function void pair();
      while (aw_slots.size() > 0 && w_data.size() > 0) begin
        int slot = aw_slots.pop_front();
        bit [255:0] data = w_data.pop_front();
        check_format(data);
        if (rewrite.size() > 0 && !err_active) begin
          bit [255:0] expected = rewrite.pop_front();
          if (data != expected)
            fail($sformatf("slot %0d written again with %024h, the failed entry was %024h", slot, data[95:0],
                           expected[95:0]));
        end
        if (in_region(slot, fb_get, fb_put))
          fail($sformatf("write landed in slot %0d between GET %0d and PUT %0d", slot, fb_get, fb_put));
        flight_slots.push_back(slot);
        flight_data.push_back(data);
        count_landed++;
      end
    endfunction

    function void axi_b(bit [1:0] response);
      int slot;
      bit [255:0] data;
      if (flight_slots.size() == 0) begin
        fail("B response with no write landed");
        return;
      end
      slot = flight_slots.pop_front();
      data = flight_data.pop_front();
      issued_unanswered--;
      if (err_active) begin
        rewrite.push_back(data);
      end else if (response[1] == 1'b0) begin
        if (slot != fb_put)
          fail($sformatf("OKAY for slot %0d, PUT is %0d", slot, fb_put));
        slot_data[slot] = data;
        slot_valid[slot] = 1;
        fb_put = (slot + 1) % fb_size;
        entry_committed(data);
      end else begin
        err_active = 1;
        err_resp = response;
        err_count++;
        err_cycle = cycle;
        rewrite.delete();
        rewrite.push_back(data);
      end
      try_rewind();
    endfunction

    // The driver reads slot by slot between its GET and the PUT it read.
    function void driver_read(int slot, bit [255:0] data);
      pfu_request request;
      if (!slot_valid.exists(slot) || !slot_valid[slot]) begin
        fail($sformatf("driver read slot %0d, which holds no committed entry (GET %0d PUT %0d)", slot, fb_get, fb_put));
        return;
      end
      if (slot_data[slot] != data)
        fail($sformatf("slot %0d holds %024h, committed entry was %024h", slot, data[95:0], slot_data[slot][95:0]));
      if (requests.exists(data[95:68])) begin
        request = requests[data[95:68]];
        request.reads++;
      end
    endfunction

    // SENSOR READINGS
    // The sensor's view steps a 16-bit LFSR (taps 16, 15, 13 and 4, from ACE1) at each sample taken with enable
    // at 1 and walks the temperature from 420 by lfsr[0], up while lfsr[1] is 1, within 100 to 900. A sample
    // shows the codes from before its own step. The clk domain's reset leaves the macro alone.
    function void sensor_extend(int steps);
      while (sensor_temperature.size() <= steps) begin
        bit [15:0] lfsr = sensor_lfsr;
        sensor_temperature.push_back(sensor_walk);
        sensor_droop.push_back((lfsr[15:13] == 3'b111) ? lfsr[7:0] : {4'b0000, lfsr[3:0]});
        if (lfsr[1] && sensor_walk < 10'd900)
          sensor_walk += lfsr[0];
        else if (!lfsr[1] && sensor_walk > 10'd100)
          sensor_walk -= lfsr[0];
        sensor_lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
      end
    endfunction

    // A valid SNS_DATA read between clk cycles first and last. A sample comes every 8 cycles, so the sensor took
    // at most (last - previous first) / 8 + 2 steps since the previous reading.
    function void sensor_reading(bit [31:0] data, longint first, longint last);
      int allowed[$];
      bit seen[int];
      int reach;
      if (!data[31])
        return;
      if (sensor_read_cycle < 0) begin
        sensor_steps.delete();
        sensor_steps.push_back(0);
        sensor_read_cycle = 0;
      end
      reach = int'((last - sensor_read_cycle) / 8) + 2;
      foreach (sensor_steps[i])
        for (int step = sensor_steps[i]; step <= sensor_steps[i] + reach; step++) begin
          if (seen.exists(step))
            continue;
          seen[step] = 1;
          sensor_extend(step);
          if (sensor_temperature[step] == data[9:0] && sensor_droop[step] == data[23:16])
            allowed.push_back(step);
        end
      if (allowed.size() == 0) begin
        fail($sformatf("SNS_DATA temperature %0d, droop %0d is no sample within %0d steps of step %0d (%0d, %0d)",
                       data[9:0], data[23:16], reach, sensor_steps[0], sensor_temperature[sensor_steps[0]],
                       sensor_droop[sensor_steps[0]]));
        return;
      end
      sensor_steps = allowed;
      sensor_read_cycle = first;
      sensor_matched++;
    endfunction

    // CHECKS AT REST
    // Every waiting page reached the driver, once unless its filter set overflowed.
    function void check_settled(bit expect_read);
      bit [62:0] keys[$];
      bit done[bit [60:0]];
      if (command_active)
        fail("settle check with a command running");
      if (pending_entries.size() > 0)
        fail($sformatf("%0d entries not yet checked", pending_entries.size()));
      foreach (pages[page])
        keys.push_back(page);
      foreach (keys[k]) begin
        pfu_group group = pages[keys[k]];
        int logged = 0;
        int read = 0;
        if (group.members.size() == 0 || done.exists(group.key))
          continue;
        done[group.key] = 1;
        for (int s = 0; s < SLICES; s++) begin
          bit [62:0] page = {s[1:0], group.key};
          if (pages.exists(page) && pages[page].members.size() > 0) begin
            logged += (pages[page].members[0].entries > 0);
            read += (pages[page].members[0].reads > 0);
          end
        end
        if (logged == 0)
          fail($sformatf("slice %0d holds %0d requests on %s, never logged", group.link, group.members.size(),
                         key_text(group.key)));
        else if (expect_read && read == 0)
          fail($sformatf("slice %0d holds requests on %s, whose entry the driver never read", group.link,
                         key_text(group.key)));
        if (logged > 1 && !(overflowed.exists(group.key) && overflowed[group.key]))
          fail($sformatf("%s logged %0d times with its filter set not full", key_text(group.key), logged));
      end
    endfunction

    function int waiting();
      int total = 0;
      foreach (outstanding[s])
        total += outstanding[s];
      return total;
    endfunction

    function void check_all_answered();
      foreach (requests[tag])
        if (requests[tag].state == OUTSTANDING)
          fail($sformatf("tag %0h (link %0d, %s) never got an outcome", tag, requests[tag].link,
                         key_text(requests[tag].key)));
    endfunction

    // ASIDs of waiting requests, for the final cancel
    function void waiting_asids(ref bit [15:0] asids[$]);
      bit seen[bit [15:0]];
      asids.delete();
      foreach (lane_queue[lane])
        foreach (lane_queue[lane][i])
          seen[lane_queue[lane][i].key[60:45]] = 1;
      foreach (seen[asid])
        asids.push_back(asid);
    endfunction
  endclass

endpackage
