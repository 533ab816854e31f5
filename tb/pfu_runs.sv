package pfu_runs_pkg;

  import pfu_ref_pkg::*;
  import pfu_agents_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_BASE_LO      = 12'h010;
  localparam bit [11:0] REG_BASE_HI      = 12'h014;
  localparam bit [11:0] REG_SIZE         = 12'h018;
  localparam bit [11:0] REG_GET          = 12'h01C;
  localparam bit [11:0] REG_PUT          = 12'h020;
  localparam bit [11:0] REG_VPN_LO       = 12'h030;
  localparam bit [11:0] REG_VPN_HI       = 12'h034;
  localparam bit [11:0] REG_ASID         = 12'h038;
  localparam bit [11:0] REG_CMD          = 12'h03C;
  localparam bit [11:0] REG_INT_STATUS   = 12'h040;
  localparam bit [11:0] REG_INT_ENABLE   = 12'h044;
  localparam bit [11:0] REG_SNS_CTRL     = 12'h050;
  localparam bit [11:0] REG_SNS_DATA     = 12'h054;
  localparam bit [11:0] REG_CNT_FAULTS   = 12'h060;
  localparam bit [11:0] REG_CNT_PAGES    = 12'h064;
  localparam bit [11:0] REG_CNT_DUPS     = 12'h068;
  localparam bit [11:0] REG_CNT_ENTRIES  = 12'h06C;
  localparam bit [11:0] REG_CNT_REPLAYS  = 12'h070;
  localparam bit [11:0] REG_CNT_CANCELS  = 12'h074;

  localparam bit [31:0] ID_VALUE         = 32'h5046_5501;

  localparam bit [4:0]  INT_CMD_DONE     = 5'h01;
  localparam bit [4:0]  INT_CMD_DROPPED  = 5'h02;
  localparam bit [4:0]  INT_AXI_ERROR    = 5'h04;
  localparam bit [4:0]  INT_SENSOR_ALARM = 5'h08;
  localparam bit [4:0]  INT_ENTRY        = 5'h10;

  localparam int RESET_GRACE   = 4;      // edges before the partitions see rst_n
  localparam int READY_CYCLES  = 131;    // rst_n release to fault ready, one more from a late release phase
  localparam int CLK_RESET_MIN = 32;
  localparam int HCLK_RESET_MIN = 8;
  localparam int COMMAND_LIMIT = 40000;  // cycles a command may run while the driver serves
  localparam int VALID_MIN     = 10;     // ENABLE set to SNS_DATA.VALID
  localparam int VALID_MAX     = 17;
  localparam int CLEAR_MAX     = 9;      // ENABLE cleared to VALID low
  localparam int IRQ_LATENCY   = 8;      // INT_STATUS to irq, 3 hclk cycles and the edge
  localparam int STAGING_DEPTH = 64;
  localparam int MARKER_BACKLOG = 16;    // slice 0 messages queued ahead of its marker
  localparam real RECORDS_MIN  = 4.0;    // records per cycle, all four links offering
  localparam real ENTRIES_MIN  = 0.5;    // W beats per cycle, slave always ready

  typedef enum int {DRIVER_COLLECT, DRIVER_REPLAY, DRIVER_CANCEL, DRIVER_DISCARD} driver_mode_t;

  class pfu_runs;

    int seed;

    // AHB ACCESS
    task ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size,
                              output bit [31:0] rdata, output bit error, output bit aborted);
      ahb_transfer transfer = new;
      int waited = 0;
      transfer.write = write;
      transfer.address = address;
      transfer.wdata = wdata;
      transfer.size = size;
      transfer.select = 1;
      ahb_queue.push_back(transfer);
      while (!transfer.done) begin
        @(hclk_rise);
        waited++;
        if (waited == 4000)
          report($sformatf("AHB %s at %03h not finished after 4000 hclk cycles", write ? "write" : "read", address));
      end
      rdata = transfer.rdata;
      error = transfer.error;
      aborted = transfer.aborted;
      check_waits(transfer);
    endtask

    // While the clk domain runs, a read gets 4 to 6 wait states and a write 5 to 6. The specification gives no
    // count for a transfer whose address phase overlaps the data phase of another, so those keep the 16-cycle bound.
    function void check_waits(ahb_transfer transfer);
      longint waits = transfer.end_cycle - transfer.address_cycle - 1;
      if (transfer.aborted || transfer.error || !transfer.select || transfer.size != 3'b010 ||
          transfer.address_cycle - last_reset_hcycle < 16)
        return;
      if (waits > 15 || !transfer.behind && (waits < (transfer.write ? 5 : 4) || waits > 6))
        report($sformatf("AHB %s at %03h got %0d wait states", transfer.write ? "write" : "read", transfer.address,
                         waits));
    endfunction

    task reg_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      bit aborted;
      ahb_access(1, address, data, 3'b010, rdata, error, aborted);
      if (error || aborted)
        report($sformatf("write of %08h to %03h ended with %s", data, address, aborted ? "reset" : "ERROR"));
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      bit error;
      bit aborted;
      ahb_access(0, address, 32'h0, 3'b010, data, error, aborted);
      if (error || aborted)
        report($sformatf("read of %03h ended with %s", address, aborted ? "reset" : "ERROR"));
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask))
        report($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    endtask

    task hwait(int edges);
      repeat (edges) @(hclk_rise);
    endtask

    task cwait(int edges);
      repeat (edges) @(clk_rise);
    endtask

    // PAGES
    bit [60:0] used_keys [bit [60:0]];

    function bit [60:0] key_in_sets(bit [15:0] asid, int slice_target = -1, int filter_target = -1);
      for (int tries = 0; tries < 20000; tries++) begin
        bit [44:0] vpn = {$urandom, $urandom};
        bit [60:0] key;
        if (slice_target >= 0)
          vpn[6:0] = slice_target[6:0] ^ vpn[13:7] ^ asid[6:0];
        key = make_key(asid, vpn);
        if (filter_target >= 0 && filter_set(key) != filter_target[7:0])
          continue;
        if (used_keys.exists(key))
          continue;
        used_keys[key] = 1;
        return key;
      end
      report("no page found for the wanted sets");
      return 0;
    endfunction

    // spread over sets
    int slice_use [SLICES][128];
    int filter_use [256];

    function void clear_use();
      foreach (slice_use[s, i])
        slice_use[s][i] = 0;
      foreach (filter_use[i])
        filter_use[i] = 0;
    endfunction

    function bit [60:0] spread_key(bit [15:0] asid, int link, int slice_limit, int filter_limit);
      for (int tries = 0; tries < 20000; tries++) begin
        bit [60:0] key = make_key(asid, {$urandom, $urandom});
        if (used_keys.exists(key) || slice_use[link][slice_set(key)] >= slice_limit ||
            filter_use[filter_set(key)] >= filter_limit)
          continue;
        used_keys[key] = 1;
        slice_use[link][slice_set(key)]++;
        filter_use[filter_set(key)]++;
        return key;
      end
      report("no spread page left");
      return 0;
    endfunction

    function bit [95:0] fault(int link, bit [60:0] key, int unit = -1);
      bit [3:0] unit_id;
      unit_id = unit < 0 ? 4'(link * 4 + $urandom_range(3)) : 4'(unit);
      return make_record(key, 3'($urandom), unit_id, new_tag());
    endfunction

    // DRIVER
    longint       drv_base;
    int           drv_size;
    int           drv_get;
    driver_mode_t drv_mode;
    bit [60:0]    drv_todo [$];
    bit           drv_listed [bit [60:0]];
    bit           drv_discard_asid [bit [15:0]];
    bit           drv_clear_errors;
    int           drv_pause;             // hclk cycles spent per entry, for a slow driver
    int           drv_batch;             // entries read per pass, 0 for all
    int           errors_cleared;
    int           drv_seen [bit [60:0]]; // entries read, by page

    task fb_enable(bit enable);
      model.fb_enable_start(enable);
      reg_write(REG_CTRL, {31'h0, enable});
      model.fb_enable_done(enable);
    endtask

    // ENABLE off, every issued write answered, then the entries up to FB_PUT read before anything moves.
    task fb_stop();
      fb_enable(0);
      while (axi_in_flight > 0 || model.issued_unanswered > 0)
        hwait(4);
      driver_service();
    endtask

    task fb_move(longint base, int size);
      reg_write(REG_BASE_LO, base[31:0]);
      reg_write(REG_BASE_HI, {16'h0, base[47:32]});
      reg_write(REG_SIZE, size);
      reg_write(REG_GET, 0);
      drv_base = base;
      drv_size = size;
      drv_get = 0;
      model.fb_program(base, size, 0);
      hwait(8);
      fb_enable(1);
    endtask

    task fb_setup(longint base, int size);
      fb_stop();
      fb_move(base, size);
    endtask

    task handle_entry(bit [255:0] data);
      bit [60:0] key = data[60:0];
      if (drv_discard_asid.exists(key[60:45]))
        return;
      if (drv_mode == DRIVER_DISCARD)
        return;
      if (!drv_listed.exists(key)) begin
        drv_listed[key] = 1;
        drv_todo.push_back(key);
      end
    endtask

    task driver_service();
      bit [31:0] put;
      bit [31:0] status;
      int taken = 0;
      if (drv_size < 2)
        return;
      reg_read(REG_PUT, put);
      if (put >= drv_size)
        report($sformatf("FB_PUT reads %0d, buffer has %0d entries", put, drv_size));
      else begin
        while (drv_get != put && (drv_batch == 0 || taken < drv_batch)) begin
          longint address = (drv_base >> 5) + drv_get;
          if (!memory.exists(address))
            report($sformatf("slot %0d below FB_PUT %0d was never written", drv_get, put));
          else begin
            model.driver_read(drv_get, memory[address]);
            drv_seen[memory[address][60:0]]++;
            handle_entry(memory[address]);
          end
          taken++;
          drv_get = (drv_get + 1) % drv_size;
          if (drv_pause > 0)
            hwait(drv_pause);
        end
        if (taken > 0) begin
          model.fb_release(drv_get);
          reg_write(REG_GET, drv_get);
        end
      end

      reg_read(REG_INT_STATUS, status);
      if (status[2]) begin
        bit [31:0] state;
        if (model.err_count == 0)
          report("INT_STATUS.AXI_ERROR set with no error response given");
        reg_read(REG_STATUS, state);
        if (model.err_active && !state[1])
          report("STATUS.AXI_ERROR low while the writer holds an error");
        if (model.err_active && state[3:2] != model.err_resp)
          report($sformatf("STATUS.ERR_RESP %b, failed response was %b", state[3:2], model.err_resp));
        if (drv_clear_errors) begin
          model.err_clear();
          reg_write(REG_INT_STATUS, {27'h0, INT_AXI_ERROR});
          errors_cleared++;
        end
      end
    endtask

    task wait_command(int limit = COMMAND_LIMIT);
      bit [31:0] status;
      bit [31:0] command;
      longint start = cycle;
      forever begin
        reg_read(REG_INT_STATUS, status);
        if (status[0]) begin
          // Every replay record of the command has been accepted by now.
          model.command_done();
          reg_write(REG_INT_STATUS, {27'h0, INT_CMD_DONE});
          reg_read(REG_CMD, command);
          if (command[31])
            report("CMD.BUSY still set after CMD_DONE");
          if (command[1:0] != {model.command_by_asid, model.command_cancel})
            report($sformatf("CMD reads last command %b, expected %b", command[1:0],
                             {model.command_by_asid, model.command_cancel}));
          return;
        end
        driver_service();
        if (cycle - start > limit) begin
          report($sformatf("command %0d not done after %0d cycles", model.command_number, limit));
          model.command_aborted();
          return;
        end
      end
    endtask

    task write_command_key(bit [60:0] key);
      reg_write(REG_VPN_LO, key[31:0]);
      reg_write(REG_VPN_HI, {19'h0, key[44:32]});
      reg_write(REG_ASID, {16'h0, key[60:45]});
    endtask

    // A replay by page whose walk waits on slice 0's held replay link, so the command stays busy.
    task replay_held_command(bit [60:0] key);
      replay_hold[0] = 1;
      write_command_key(key);
      void'(model.command_launch(0, 0, key));
      reg_write(REG_CMD, 32'h0);
    endtask

    task driver_command(bit cancel, bit by_asid, bit [60:0] key);
      write_command_key(key);
      if (!model.command_launch(cancel, by_asid, key))
        report("bench launched a command while one runs");
      reg_write(REG_CMD, {30'h0, by_asid, cancel});
      wait_command();
    endtask

    task driver_pages();
      while (drv_todo.size() > 0) begin
        bit [60:0] key = drv_todo.pop_front();
        drv_listed.delete(key);
        mapped[key] = 1;
        driver_command(drv_mode == DRIVER_CANCEL, 0, key);
      end
    endtask

    // rest
    task quiesce(int idle = 300, int limit = 60000);
      longint start = cycle;
      forever begin
        driver_service();
        if (queued() == 0 && cycle - last_activity > idle && axi_in_flight == 0 &&
            model.issued_unanswered == 0)
          break;
        if (cycle - start > limit) begin
          report($sformatf("no rest after %0d cycles: %0d records queued, %0d writes in flight", limit, queued(),
                           axi_in_flight));
          break;
        end
        hwait(16);
      end
      driver_service();
    endtask

    task check_counters();
      bit [31:0] value;
      bit [31:0] pages;
      bit [31:0] entries;
      reg_expect(REG_CNT_FAULTS, 32'(model.count_faults));
      reg_expect(REG_CNT_PAGES, 32'(model.count_new_pages));
      reg_expect(REG_CNT_ENTRIES, 32'(model.count_entries));
      reg_expect(REG_CNT_REPLAYS, 32'(model.count_replays));
      reg_expect(REG_CNT_CANCELS, 32'(model.count_cancels));
      reg_read(REG_CNT_PAGES, pages);
      reg_read(REG_CNT_ENTRIES, entries);
      reg_read(REG_CNT_DUPS, value);
      if (value != pages - entries)
        report($sformatf("CNT_DUPLICATES %0d at rest, expected %0d new pages less %0d entries", value, pages, entries));
    endtask

    task check_irq();
      bit [31:0] status;
      bit [31:0] enable;
      bit [31:0] again;
      reg_read(REG_INT_STATUS, status);
      reg_read(REG_INT_ENABLE, enable);
      hwait(6);
      reg_read(REG_INT_STATUS, again);
      if (again == status && irq_now != |(status[4:0] & enable[4:0]))
        report($sformatf("irq %b with INT_STATUS %02h and INT_ENABLE %02h", irq_now, status[4:0], enable[4:0]));
    endtask

    task checkpoint(string label);
      quiesce();
      model.check_settled(1);
      check_counters();
      check_irq();
      $display("[%0t] %s: %0d faults, %0d pages, %0d entries, %0d replays, %0d cancels, %0d waiting", $realtime, label,
               model.count_faults, model.count_new_pages, model.count_entries, model.count_replays,
               model.count_cancels, model.waiting());
    endtask

    // Cancels every ASID that still has waiting requests, then every request must have its outcome.
    task final_cleanup();
      bit [15:0] asids[$];
      refault_enable = 0;
      for (int n = 0; n < SLICES; n++) begin
        link_hold[n] = 0;
        replay_hold[n] = 0;
        if (replay_percent[n] == 0)
          replay_percent[n] = 100;
      end
      quiesce();
      model.check_settled(1);
      model.waiting_asids(asids);
      foreach (asids[i])
        driver_command(1, 1, make_key(asids[i], 0));
      quiesce();
      model.check_all_answered();
      check_counters();
    endtask

    // STANDARD START
    task defaults();
      for (int n = 0; n < SLICES; n++) begin
        offer_percent[n] = 100;
        replay_percent[n] = 100;
        link_hold[n] = 0;
        replay_hold[n] = 0;
      end
      aw_ready_percent = 100;
      w_ready_percent = 100;
      b_latency_min = 1;
      b_latency_max = 4;
      drv_mode = DRIVER_COLLECT;
      drv_clear_errors = 1;
      drv_pause = 0;
      drv_batch = 0;
      refault_enable = 0;
    endtask

    // ID until OKAY
    task wait_registers();
      bit [31:0] data;
      bit        error;
      bit        aborted;
      for (int tries = 0; tries < 50; tries++) begin
        ahb_access(0, REG_ID, 32'h0, 3'b010, data, error, aborted);
        if (!error && !aborted) begin
          if (data != ID_VALUE)
            report($sformatf("ID reads %08h with OKAY", data));
          return;
        end
      end
      report("ID never answered after reset");
    endtask

    task wait_links_up();
      longint start = cycle;
      while (!(link_up[0] && link_up[1] && link_up[2] && link_up[3])) begin
        @(clk_rise);
        if (cycle - start > 1000) begin
          report("fault links never became ready");
          return;
        end
      end
    endtask

    task power_on();
      rst_drive = 1'b0;
      hresetn_drive = 1'b0;
      #(20.3);
      hresetn_drive = 1'b1;
      #(30.1);
      ready_check = 1;
      rst_drive = 1'b1;
      wait_links_up();
      hwait(4);
    endtask

    function int pages_in_set(int link, bit [6:0] set);
      int total = 0;
      foreach (model.pages[page])
        if (model.pages[page].link == link && model.pages[page].members.size() > 0 &&
            slice_set(model.pages[page].key) == set)
          total++;
      return total;
    endfunction

    // A serving driver reads entries meanwhile, for loads that fill the fault buffer.
    task wait_accepted(int limit = 20000, bit serve = 0);
      longint start = cycle;
      while (queued() > 0) begin
        if (serve) begin
          driver_service();
          hwait(2);
        end else begin
          @(clk_rise);
        end
        if (cycle - start > limit) begin
          for (int n = 0; n < SLICES; n++)
            if (link_queue[n].size() > 0)
              $display("link %0d: %0d queued, head %s in set %0d, which holds %0d open pages", n, link_queue[n].size(),
                       model.key_text(link_queue[n][0].record[60:0]), slice_set(link_queue[n][0].record[60:0]),
                       pages_in_set(n, slice_set(link_queue[n][0].record[60:0])));
          report($sformatf("%0d records still not accepted after %0d cycles, slices hold %0d %0d %0d %0d requests",
                           queued(), limit, model.outstanding[0], model.outstanding[1], model.outstanding[2],
                           model.outstanding[3]));
          return;
        end
      end
    endtask

    // Resets start at any phase of either clock.
    task pulse_clk_reset(real extra_ns = 0.0);
      rst_drive = 1'b0;
      #(CLK_RESET_MIN * clk_period + extra_ns);
      rst_drive = 1'b1;
    endtask

    task pulse_hclk_reset(real extra_ns = 0.0);
      hresetn_drive = 1'b0;
      #(HCLK_RESET_MIN * hclk_period + extra_ns);
      hresetn_drive = 1'b1;
    endtask

    // HELPERS FOR THE RUNS

    task start_transfer(ahb_transfer transfer, bit write, bit [11:0] address, bit [31:0] data,
                                  bit [2:0] size = 3'b010, bit select = 1, int other_waits = 0);
      transfer.write = write;
      transfer.address = address;
      transfer.wdata = data;
      transfer.size = size;
      transfer.select = select;
      transfer.other_waits = other_waits;
      ahb_queue.push_back(transfer);
    endtask

    task finish_transfer(ahb_transfer transfer);
      int waited = 0;
      while (!transfer.done) begin
        @(hclk_rise);
        waited++;
        if (waited == 4000) begin
          report($sformatf("AHB transfer at %03h never ended", transfer.address));
          return;
        end
      end
      check_waits(transfer);
    endtask

    function int waiting_asid(bit [15:0] asid);
      int total = 0;
      foreach (model.lane_queue[lane])
        foreach (model.lane_queue[lane][i])
          if (model.lane_queue[lane][i].key[60:45] == asid)
            total++;
      return total;
    endfunction

    function int waiting_on(bit [60:0] key);
      int total = 0;
      foreach (model.lane_queue[lane])
        foreach (model.lane_queue[lane][i])
          if (model.lane_queue[lane][i].key == key)
            total++;
      return total;
    endfunction

    task set_axi(int aw_percent, int w_percent, int latency_min, int latency_max);
      aw_ready_percent = aw_percent;
      w_ready_percent = w_percent;
      b_latency_min = latency_min;
      b_latency_max = latency_max;
    endtask

    // A new page of the link's slice, in a slice set that holds at most one open page
    function bit [60:0] filler_key(bit [15:0] asid, int link);
      for (int tries = 0; tries < 100; tries++) begin
        bit [60:0] key;
        key = spread_key(asid, link, 1, 1);
        if (pages_in_set(link, slice_set(key)) < 2)
          return key;
      end
      report("no free slice set left for a filler page");
      return 0;
    endfunction

    // With AXI held, new pages from links 2 and 3 take all staging entries but one. The log takes one message
    // every two cycles, so the wait covers the last of them.
    task fill_staging(bit [15:0] asid, int keep_set);
      quiesce();
      set_axi(0, 0, 1, 4);
      clear_use();
      filter_use[keep_set] = FILTER_WAYS;
      for (int i = 0; i < STAGING_DEPTH - 1; i++)
        send(2 + i % 2, fault(2 + i % 2, filler_key(asid, 2 + i % 2)));
      wait_accepted();
      cwait(4 * STAGING_DEPTH);
    endtask

    // WORKLOAD
    task test_workload();
      bit [60:0] pool [SLICES][$];
      bit [60:0] shared [$];
      bit [60:0] window_pages [SLICES][$];
      real       records_figure;
      real       entries_figure;
      longint    start;

      power_on();
      fb_setup(48'h0000_8123_4000, 1024);
      reg_write(REG_INT_ENABLE, {27'h0, INT_CMD_DONE | INT_ENTRY});

      // WARM-UP
      for (int n = 0; n < SLICES; n++) begin
        offer_percent[n] = 85;
        replay_percent[n] = 75;
      end
      set_axi(90, 90, 2, 12);
      for (int i = 0; i < 8; i++)
        shared.push_back(key_in_sets(16'h0001));
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 12; i++)
          pool[n].push_back(key_in_sets(16'h0001));
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 100; i++)
          send(n, fault(n, ($urandom_range(3) == 0) ? shared[$urandom_range(7)] : pool[n][$urandom_range(11)]));
      drv_mode = DRIVER_REPLAY;
      while (queued() > 0) begin
        driver_service();
        driver_pages();
        hwait(4);
      end
      drv_mode = DRIVER_COLLECT;
      drv_todo.delete();
      drv_listed.delete();
      checkpoint("warm-up");

      // RECORDS WINDOW
      for (int n = 0; n < SLICES; n++) begin
        offer_percent[n] = 100;
        replay_percent[n] = 100;
        send(n, fault(n, pool[n][0]));
      end
      set_axi(100, 100, 1, 4);
      wait_accepted();
      cwait(20);
      clear_use();
      for (int n = 0; n < SLICES; n++) begin
        link_hold[n] = 1;
        for (int i = 0; i < RECORD_WINDOW + 8; i++) begin
          bit [60:0] key;
          if (i % 8 == 0) begin
            key = spread_key(16'h0003, n, 1, 1);
            window_pages[n].push_back(key);
          end else if (i % 2 == 1) begin
            key = window_pages[n][window_pages[n].size() - 1];
          end else begin
            key = window_pages[n][$urandom_range(window_pages[n].size() - 1)];
          end
          send(n, fault(n, key));
        end
        empty_armed[n] = model.outstanding[n] > 0;
        if (!empty_armed[n])
          report($sformatf("slice %0d holds nothing before the emptying replay", n));
      end
      release_on_empty = 1;
      record_window_armed = 1;
      driver_command(0, 1, make_key(16'h0001, 0));
      start = cycle;
      while (!record_window_done && cycle - start < 4000)
        @(clk_rise);
      release_on_empty = 0;
      if (!record_window_done)
        report("records window never filled");
      records_figure = real'(record_window_count) / RECORD_WINDOW;
      $display("[%0t] records window: %0d records in %0d cycles", $realtime, record_window_count, RECORD_WINDOW);
      $display("[%0t] tracker occupancy at window start: %0d %0d %0d %0d", $realtime, occupancy_start[0],
               occupancy_start[1], occupancy_start[2], occupancy_start[3]);
      $display("[%0t] tracker occupancy at window end: %0d %0d %0d %0d", $realtime, occupancy_end[0], occupancy_end[1],
               occupancy_end[2], occupancy_end[3]);
      $display("FIGURE records_per_cycle %0.3f", records_figure);
      if (records_figure < RECORDS_MIN)
        report($sformatf("%0.3f records per cycle, the specification asks for %0.1f", records_figure, RECORDS_MIN));
      wait_accepted();
      checkpoint("records window");
      driver_command(0, 1, make_key(16'h0003, 0));

      // ENTRIES WINDOW
      fb_enable(0);
      while (axi_in_flight > 0)
        hwait(4);
      clear_use();
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 72; i++)
          send(n, fault(n, spread_key(16'h0004, n, 2, 2)));
      cwait(600);
      if (model.count_new_pages - model.count_landed < 150)
        report($sformatf("only %0d new pages waiting before the entries window", model.count_new_pages -
                         model.count_landed));
      entry_window_armed = 1;
      fb_enable(1);
      start = cycle;
      while (!entry_window_done && cycle - start < 4000)
        @(clk_rise);
      if (!entry_window_done)
        report("entries window never filled");
      if (backlog_end <= 0)
        report("entries window ran out of new pages");
      entries_figure = real'(entry_window_count) / ENTRY_WINDOW;
      $display("[%0t] entries window: %0d beats in %0d cycles, %0d pages still waiting at its end", $realtime,
               entry_window_count, ENTRY_WINDOW, backlog_end);
      $display("FIGURE entries_per_cycle %0.3f", entries_figure);
      if (entries_figure < ENTRIES_MIN)
        report($sformatf("%0.3f entries per cycle, the specification asks for %0.1f", entries_figure, ENTRIES_MIN));
      checkpoint("entries window");
      final_cleanup();
    endtask

    // REPLAY AND CANCEL
    task test_replay();
      bit [60:0] pages5 [$];
      bit [60:0] pages6 [$];
      bit [60:0] alias_key;
      bit [60:0] key;
      longint    start;

      power_on();
      fb_setup(48'h0000_0040_0000, 256);

      // PER-UNIT ORDER
      for (int i = 0; i < 6; i++) begin
        pages5.push_back(key_in_sets(16'h0005));
        pages6.push_back(key_in_sets(16'h0006));
      end
      alias_key = make_key(16'h0006, pages5[0][44:0]);
      pages6.push_back(alias_key);
      for (int n = 0; n < SLICES; n++) begin
        offer_percent[n] = 60;
        for (int i = 0; i < 60; i++) begin
          key = $urandom_range(1) ? pages5[$urandom_range(pages5.size() - 1)] : pages6[$urandom_range(pages6.size() - 1)];
          // Unit ID bits 3:2 travel as received, so some records carry another group's number.
          send(n, fault(n, key, ($urandom_range(7) == 0) ? $urandom_range(15) : -1));
        end
      end
      wait_accepted();
      checkpoint("faults in");

      driver_command(0, 0, pages5[0]);
      if (waiting_on(pages5[0]) != 0)
        report("replay by page left requests on the page");
      if (waiting_on(alias_key) == 0)
        report("replay by page answered the same VPN under another ASID");
      driver_command(1, 0, pages5[1]);
      for (int n = 0; n < SLICES; n++)
        replay_percent[n] = (n == 0) ? 20 : (n == 1) ? 50 : (n == 2) ? 100 : 5;
      driver_command(0, 1, make_key(16'h0006, 0));
      driver_command(0, 0, key_in_sets(16'h0005));
      checkpoint("page and asid commands");

      // REFUSED FAULT DURING A WALK (MSG-3)
      // Unit 1 offers a fault on R while slice 0 walks for a cancel of its page P, and keeps it valid through a
      // replay of unit 0's page Q. Replay ready stays high, so both records leave, both commands end, and R is
      // then accepted.
      begin
        bit [60:0] p;
        bit [60:0] q;
        bit [60:0] r;
        longint    start;
        p = key_in_sets(16'h000A);
        q = key_in_sets(16'h000A);
        r = key_in_sets(16'h000B);
        replay_percent[0] = 100;
        offer_percent[0] = 100;
        send(0, fault(0, p, 1));
        send(0, fault(0, q, 0));
        wait_accepted();
        quiesce();
        write_command_key(p);
        void'(model.command_launch(1, 0, p));
        reg_write(REG_CMD, 32'h1);
        start = cycle;
        while (!replay_valid_now[0] && cycle - start < 2000)
          @(clk_rise);
        send(0, fault(0, r, 1));
        cwait(2);
        if (link_queue[0].size() == 0)
          report("slice 0 accepted a fault while it walked");
        wait_command();
        driver_command(0, 0, q);
        wait_accepted();
        if (waiting_on(p) != 0 || waiting_on(q) != 0 || waiting_on(r) != 1)
          report($sformatf("after a cancel of P and a replay of Q: %0d, %0d and %0d requests on P, Q and R",
                           waiting_on(p), waiting_on(q), waiting_on(r)));
        offer_percent[0] = 60;
      end

      // COMMANDS AGAINST TRAFFIC in flight
      for (int n = 0; n < SLICES; n++) begin
        offer_percent[n] = 50;
        replay_percent[n] = 80;
        for (int i = 0; i < 40; i++)
          send(n, fault(n, pages5[$urandom_range(pages5.size() - 1)]));
      end
      cwait(30);
      driver_command(1, 1, make_key(16'h0005, 0));
      driver_command(0, 0, pages5[2]);
      wait_accepted();
      checkpoint("commands against traffic");

      // DROPPED COMMAND
      key = key_in_sets(16'h0008);
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 6; i++)
          send(n, fault(n, key));
      wait_accepted();
      quiesce();
      replay_held_command(key);
      hwait(60);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      reg_expect(REG_CMD, 32'h8000_0000, 32'h8000_0000);
      if (model.command_launch(1, 0, key))
        report("model took a second command");
      reg_write(REG_CMD, 32'h1);
      reg_expect(REG_INT_STATUS, {27'h0, INT_CMD_DROPPED}, {27'h0, INT_CMD_DROPPED});
      reg_write(REG_INT_STATUS, {27'h0, INT_CMD_DROPPED});
      reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_CMD_DROPPED});
      replay_hold[0] = 0;
      wait_command();
      reg_expect(REG_CMD, 32'h0, 32'h8000_0003);

      // DONE BY INTERRUPT
      reg_write(REG_INT_ENABLE, {27'h0, INT_CMD_DONE});
      key = key_in_sets(16'h0008);
      for (int n = 0; n < SLICES; n++)
        send(n, fault(n, key));
      wait_accepted();
      quiesce();
      hwait(8);
      if (irq_now)
        report("irq high before the command");
      write_command_key(key);
      void'(model.command_launch(1, 0, key));
      reg_write(REG_CMD, 32'h1);
      start = cycle;
      while (!irq_now && cycle - start < 5000)
        @(hclk_rise);
      if (!irq_now)
        report("irq never rose for CMD_DONE");
      reg_expect(REG_INT_STATUS, {27'h0, INT_CMD_DONE}, {27'h0, INT_CMD_DONE});
      reg_write(REG_INT_STATUS, {27'h0, INT_CMD_DONE});
      model.command_done();
      hwait(8);
      if (irq_now)
        report("irq still high after CMD_DONE was cleared");
      reg_write(REG_INT_ENABLE, 32'h0);

      // FAULT AGAIN WITH A FULL TRACKER
      begin
        bit [60:0] pages9 [$];
        for (int i = 0; i < 12; i++)
          pages9.push_back(key_in_sets(16'h0009));
        offer_percent[1] = 100;
        for (int i = 0; i < TRACKER_DEPTH; i++)
          send(1, fault(1, pages9[$urandom_range(11)]));
        wait_accepted();
        quiesce();
        for (int i = 0; i < 12; i += 3)
          mapped[pages9[i]] = 1;
        for (int i = 0; i < 8; i++)
          send(1, fault(1, pages9[$urandom_range(11)]));
        cwait(40);
        if (fault_ready_now[1])
          report("slice 1 still ready with a full tracker");
        refault_enable = 1;
        replay_percent[1] = 70;
        refaults = 0;
        driver_command(0, 1, make_key(16'h0009, 0));
        if (refaults == 0)
          report("no unit faulted again");
        drv_mode = DRIVER_REPLAY;
        start = cycle;
        while ((queued() > 0 || waiting_asid(16'h0009) > 0) && cycle - start < 60000) begin
          driver_service();
          driver_pages();
          hwait(8);
        end
        drv_mode = DRIVER_COLLECT;
        refault_enable = 0;
        $display("[%0t] fault again: %0d refaults", $realtime, refaults);
      end
      checkpoint("fault again");
      final_cleanup();
    endtask

    // COMMANDS AGAINST THE PIPELINE
    task test_command();
      ahb_transfer transfer;
      bit [60:0] key;
      longint    latency;
      longint    base;
      int        covered;
      int        relooked;
      bit [27:0] tag_behind;

      power_on();
      fb_setup(48'h0000_0100_0000, 512);

      // CALIBRATION
      key = key_in_sets(16'h0011);
      send(0, fault(0, key));
      wait_accepted();
      quiesce();
      write_command_key(key);
      void'(model.command_launch(0, 0, key));
      transfer = new;
      start_transfer(transfer, 1, REG_CMD, 32'h0);
      finish_transfer(transfer);
      wait_command();
      latency = last_replay_cycle[0] - transfer.address_clk;
      $display("[%0t] command reaches a replay %0d cycles after its address phase", $realtime, latency);

      // SWEEP OF THE SECOND RECORD
      covered = 0;
      relooked = 0;
      clear_use();
      for (int variant = 0; variant < 2; variant++)
        for (longint offset = latency - 22; offset <= latency - 8; offset++) begin
          key = spread_key(16'h0011, 0, 2, 2);
          if (variant == 0) begin
            send(0, fault(0, key));
            wait_accepted();
            cwait(12);
          end
          write_command_key(key);
          void'(model.command_launch(0, 0, key));
          base = cycle;
          if (variant == 1)
            send(0, fault(0, key), base + offset - 1);
          send(0, fault(0, key), base + offset);
          transfer = new;
          start_transfer(transfer, 1, REG_CMD, 32'h0);
          finish_transfer(transfer);
          wait_command();
          wait_accepted();
          if (waiting_on(key) > 0)
            relooked++;
          else
            covered++;
        end
      $display("[%0t] sweep: %0d commands took the records, %0d left them for a new lookup", $realtime, covered,
               relooked);
      if (covered == 0 || relooked == 0)
        report("the sweep never put a record on both sides of the command");
      checkpoint("sweep");
      driver_command(1, 1, make_key(16'h0011, 0));

      // HELD AT D
      begin
        int set = $urandom_range(127);
        bit [60:0] full [$];
        bit [60:0] fifth;
        bit [60:0] other;
        for (int i = 0; i < SLICE_WAYS; i++)
          full.push_back(key_in_sets(16'h0012, set));
        fifth = key_in_sets(16'h0012, set);
        other = key_in_sets(16'h0012, (set + 5) % 128);
        foreach (full[i])
          send(1, fault(1, full[i]));
        wait_accepted();
        quiesce();
        send(1, fault(1, fifth));
        send(1, fault(1, full[0]));
        send(1, fault(1, other));
        tag_behind = link_queue[1][1].record[95:68];
        cwait(60);
        if (fault_ready_now[1] && queued() > 0)
          report("slice 1 kept accepting behind a held record");
        driver_command(0, 0, full[0]);
        if (!model.requests.exists(tag_behind) || model.requests[tag_behind].state != OUTSTANDING)
          report("a record behind one held at D was answered by the command");
        // The record behind is looked up again and finds the set full once more.
        driver_command(1, 0, full[1]);
        wait_accepted();
        checkpoint("held at D");
      end

      // HELD FOR THE QUEUE (PL-3)
      // With AXI held, unit 0 sends pairs of new pages back to back, the two of a pair in one slice set, until
      // staging and slice 0's queue are full and a record holds at D. When the held record is the second of a
      // pair, the first took a way in the cycle before. The second trial moves the pairs by one record, so one
      // of the two holds a second page. The held record is among the last RETRY_LIMIT + 1 accepted, and a replay
      // of each first page near it must answer that page's request alone.
      for (int shift = 0; shift < 2; shift++) begin
        bit [60:0] first [$];
        bit [60:0] second [$];
        longint    earlier;
        int        stopped;
        quiesce();
        set_axi(0, 0, 1, 4);
        earlier = accepted_total[0];
        if (shift == 1)
          send(0, fault(0, key_in_sets(16'h0014, 127), 0));
        for (int i = 0; i < 52; i++) begin
          first.push_back(key_in_sets(16'h0014, i));
          second.push_back(key_in_sets(16'h0014, i));
          send(0, fault(0, first[i], 0));
          send(0, fault(0, second[i], 0));
        end
        cwait(400);
        stopped = int'(accepted_total[0] - earlier) - shift;
        if (fault_ready_now[0] || link_queue[0].size() == 0)
          report("slice 0 kept accepting with staging and its queue full");
        set_axi(100, 100, 1, 4);
        wait_accepted(20000, 1);
        quiesce();
        for (int k = (stopped > RETRY_LIMIT + 2) ? (stopped - RETRY_LIMIT - 2) / 2 : 0; k <= stopped / 2 && k < 52;
             k++) begin
          driver_command(0, 0, first[k]);
          if (waiting_on(first[k]) != 0 || waiting_on(second[k]) != 1)
            report($sformatf("shift %0d pair %0d: replay of its first page left %0d and %0d requests, expected 0 and 1",
                             shift, k, waiting_on(first[k]), waiting_on(second[k])));
        end
        $display("[%0t] held for the queue, shift %0d: %0d records taken before the hold", $realtime, shift, stopped);
        driver_command(1, 1, make_key(16'h0014, 0));
      end
      checkpoint("held for the queue");

      // MERGE ACROSS A QUEUE HOLD
      // With AXI held, slice 0 gets a new page every other record, and each new page faults again three records
      // later. Whichever new page takes the queue's last slot, the record behind it holds at D while that second
      // fault waits at M, whose table read missed the page, so only the history two ahead can merge it.
      begin
        bit [60:0] pages [$];
        quiesce();
        set_axi(0, 0, 1, 4);
        clear_use();
        for (int i = 0; i < 110; i++) begin
          pages.push_back(spread_key(16'h0016, 0, 1, 2));
          send(0, fault(0, pages[i]));
          if (i > 0)
            send(0, fault(0, pages[i - 1]));
        end
        cwait(400);
        if (fault_ready_now[0] || link_queue[0].size() == 0)
          report("slice 0 kept accepting with staging and its queue full");
        set_axi(100, 100, 1, 4);
        wait_accepted(20000, 1);
        checkpoint("merge across a queue hold");
        driver_command(1, 1, make_key(16'h0016, 0));
      end

      // RE-LOOKUP OF TWO NEW PAGES (PL-2)
      // Unit 0 sends R and P, two new pages of one slice set, and unit 1 sends R again, a cycle apart, around a
      // replay of R. Records that the command finds in flight are looked up again back to back after it and open
      // their pages in consecutive cycles, so a replay of R must then answer R's requests and leave P's.
      begin
        int again = 0;
        for (longint offset = latency - 24; offset <= latency - 8; offset++) begin
          int set;
          bit [60:0] r;
          bit [60:0] p;
          bit [95:0] lead;
          set = 64 + int'(offset - latency + 24);
          r = key_in_sets(16'h0015, set);
          p = key_in_sets(16'h0015, set);
          lead = fault(0, r, 0);
          write_command_key(r);
          void'(model.command_launch(0, 0, r));
          base = cycle;
          send(0, lead, base + offset);
          send(0, fault(0, p, 0), base + offset + 1);
          send(0, fault(0, r, 1), base + offset + 2);
          transfer = new;
          start_transfer(transfer, 1, REG_CMD, 32'h0);
          finish_transfer(transfer);
          wait_command();
          wait_accepted();
          cwait(20);
          if (model.requests[lead[95:68]].state == OUTSTANDING)
            again++;
          driver_command(0, 0, r);
          if (waiting_on(r) != 0 || waiting_on(p) != 1)
            report($sformatf("offset %0d: second replay of R left %0d requests on R and %0d on P, expected 0 and 1",
                             offset, waiting_on(r), waiting_on(p)));
          driver_command(0, 0, p);
          if (waiting_on(p) != 0)
            report($sformatf("offset %0d: replay of P left a request on P", offset));
        end
        $display("[%0t] re-lookup: R, P and R all looked up again after %0d of 17 commands", $realtime, again);
        if (again == 0)
          report("the sweep never left R, P and R for a new lookup");
      end
      checkpoint("re-lookup");

      // TIMESTAMPS PAST 16 BITS
      while (cycle - release_cycle < 66000)
        hwait(500);
      for (int n = 0; n < SLICES; n++)
        send(n, fault(n, key_in_sets(16'h0013)));
      wait_accepted();
      checkpoint("timestamps past 16 bits");
      if (model.last_timestamp < 65536)
        report($sformatf("last entry's timestamp %0d, taken after 65536 cycles", model.last_timestamp));
      final_cleanup();
    endtask

    // FULL CONDITIONS
    task test_full();
      bit [60:0] key;
      longint    start;
      longint    earlier;

      power_on();
      fb_setup(48'h0000_0200_0000, 512);

      // SLICE SET FULL
      begin
        int set = $urandom_range(127);
        bit [60:0] pages [$];
        for (int i = 0; i < 5; i++)
          pages.push_back(key_in_sets(16'h0021, set));
        for (int i = 0; i < 4; i++) begin
          send(1, fault(1, pages[i]));
          send(1, fault(1, pages[i]));
        end
        wait_accepted();
        quiesce();
        earlier = accepted_total[1];
        send(1, fault(1, pages[4]));
        for (int i = 0; i < 12; i++)
          send(1, fault(1, pages[0]));
        for (int i = 0; i < 20; i++)
          send(0, fault(0, key_in_sets(16'h0021)));
        cwait(300);
        if (accepted_total[1] - earlier > 1 + RETRY_LIMIT)
          report($sformatf("slice 1 accepted %0d records behind a fifth page", accepted_total[1] - earlier));
        if (fault_ready_now[1])
          report("slice 1 ready while a fifth page waits");
        if (link_queue[0].size() != 0)
          report("slice 0 stalled by slice 1's full set");
        driver_service();
        driver_command(1, 0, pages[2]);
        wait_accepted();
        checkpoint("set full");
        driver_command(1, 1, make_key(16'h0021, 0));
      end

      // FOURTH WAY IN EVERY SLICE
      // Every slice fills two sets, one in each half of the index, and later faults on those pages merge.
      begin
        bit [60:0] pages [SLICES][$];
        for (int n = 0; n < SLICES; n++)
          for (int half = 0; half < 2; half++) begin
            int set = ($urandom_range(127) & 7'h5F) | (half << 5);
            for (int i = 0; i < SLICE_WAYS; i++)
              pages[n].push_back(key_in_sets(16'h0026, set));
          end
        for (int n = 0; n < SLICES; n++)
          foreach (pages[n][i]) begin
            send(n, fault(n, pages[n][i]));
            send(n, fault(n, pages[n][i]));
          end
        wait_accepted();
        quiesce();
        for (int n = 0; n < SLICES; n++)
          foreach (pages[n][i])
            send(n, fault(n, pages[n][i]));
        wait_accepted();
        checkpoint("fourth way");
        driver_command(0, 1, make_key(16'h0026, 0));
      end

      // MERGES INTO EVERY WAY, REPLAYED BY PAGE
      // The same four pages fill one set in every slice. Faults after the quiesce merge through the
      // table read, and each page's command must take exactly the requests stored under its own way.
      begin
        int set = $urandom_range(127);
        bit [60:0] pages [$];
        for (int i = 0; i < SLICE_WAYS; i++)
          pages.push_back(key_in_sets(16'h0027, set));
        foreach (pages[i])
          for (int n = 0; n < SLICES; n++)
            send(n, fault(n, pages[i]));
        wait_accepted();
        quiesce();
        for (int round = 0; round < 2; round++)
          foreach (pages[i])
            for (int n = 0; n < SLICES; n++)
              send(n, fault(n, pages[i]));
        wait_accepted();
        quiesce();
        foreach (pages[i])
          driver_command(i % 2, 0, pages[SLICE_WAYS - 1 - i]);
        checkpoint("merges by way");
      end

      // ONE UNIT OVER 128 REQUESTS
      // In each round one unit of every group stalls 130 requests, more than half the tracker, and a
      // command by ASID must return all of them in arrival order.
      for (int round = 0; round < 2; round++) begin
        bit [60:0] pages [$];
        for (int i = 0; i < 2; i++)
          pages.push_back(key_in_sets(16'h0028));
        for (int n = 0; n < SLICES; n++)
          for (int i = 0; i < 130; i++)
            send(n, fault(n, pages[i % 2], n * 4 + (n + 2 * round) % 4));
        wait_accepted();
        quiesce();
        driver_command(round % 2, 1, make_key(16'h0028, 0));
      end
      checkpoint("long unit lists");

      // TRACKER FULL
      begin
        bit [60:0] pages [$];
        for (int i = 0; i < 3; i++)
          pages.push_back(key_in_sets(16'h0022));
        for (int i = 0; i < TRACKER_DEPTH + 40; i++)
          send(2, fault(2, pages[i % 3]));
        cwait(700);
        if (model.outstanding[2] < TRACKER_DEPTH)
          report($sformatf("slice 2 stopped at %0d requests, tracker holds %0d", model.outstanding[2], TRACKER_DEPTH));
        if (fault_ready_now[2])
          report("slice 2 ready with a full tracker");
        driver_service();
        driver_command(0, 0, pages[0]);
        wait_accepted();
        checkpoint("tracker full");
        driver_command(0, 1, make_key(16'h0022, 0));
      end

      // QUEUE, STAGING AND BUFFER FULL
      fb_setup(48'h0000_0300_0000, 16);
      set_axi(100, 100, 20, 20);
      clear_use();
      for (int n = 0; n < SLICES - 1; n++)
        for (int i = 0; i < 27; i++)
          send(n, fault(n, spread_key(16'h0023, n, 2, 2)));
      start = cycle;
      while ((model.fb_put != 15 || cycle - start < 500) && cycle - start < 4000)
        @(clk_rise);
      // Staging and the buffer are full, so slice 3's queue fills and its link stops.
      for (int i = 0; i < 48; i++)
        send(3, fault(3, spread_key(16'h0023, 3, 2, 2)));
      cwait(200);
      if (model.count_new_pages - model.count_entries < 64 + 15 + 16)
        report($sformatf("only %0d pages waiting behind a full buffer", model.count_new_pages - model.count_entries));
      if (model.fb_put != 15)
        report($sformatf("16-entry buffer holds PUT %0d with GET 0, expected 15", model.fb_put));
      if (fault_ready_now[3] || link_queue[3].size() == 0)
        report("slice 3 kept accepting new pages with its queue full");
      reg_expect(REG_PUT, 32'd15);
      // The command ends only once markers pass, so the driver reads while it runs.
      drv_batch = 4;
      drv_pause = 4;
      key = model.slot_data[3][60:0];
      driver_command(0, 0, key);
      set_axi(100, 100, 40, 40);
      start = cycle;
      while (queued() > 0 && cycle - start < 20000) begin
        driver_service();
        hwait(10);
      end
      drv_batch = 0;
      drv_pause = 0;
      checkpoint("buffer full");

      // DR-2 WITH 40-CYCLE RESPONSES
      fb_setup(48'h0000_0400_0000, 64);
      set_axi(100, 100, 40, 40);
      clear_use();
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 20; i++)
          send(n, fault(n, spread_key(16'h0024, n, 2, 2)));
      start = cycle;
      while (model.fb_put != 63 && cycle - start < 6000)
        @(clk_rise);
      cwait(100);
      reg_expect(REG_PUT, 32'd63);
      drv_batch = 6;
      start = cycle;
      while (queued() > 0 && cycle - start < 20000) begin
        driver_service();
        hwait(10);
      end
      drv_batch = 0;
      checkpoint("64-entry buffer");

      // SIZE BELOW 2 issues nothing
      for (int size = 0; size < 2; size++) begin
        fb_stop();
        reg_write(REG_SIZE, size);
        reg_write(REG_GET, 0);
        drv_size = size;
        drv_get = 0;
        model.fb_program(drv_base, size, 0);
        fb_enable(1);
        earlier = aw_count;
        for (int n = 0; n < SLICES; n++)
          send(n, fault(n, key_in_sets(16'h0025)));
        wait_accepted();
        cwait(300);
        if (aw_count != earlier)
          report($sformatf("writer issued with FB_SIZE %0d", size));
      end
      set_axi(100, 100, 1, 4);
      fb_setup(48'h0000_0500_0000, 32);
      checkpoint("size below 2");
      final_cleanup();
    endtask

    // AXI BACK-PRESSURE AND ERRORS
    task test_axi_error();
      int     pattern [4][4] = '{'{30, 100, 1, 40}, '{100, 30, 1, 40}, '{50, 50, 5, 20}, '{10, 10, 1, 3}};
      bit [31:0] value;
      longint earlier;
      longint start;

      power_on();
      fb_setup(48'h0000_0600_0000, 128);
      reg_write(REG_INT_ENABLE, {27'h0, INT_AXI_ERROR});

      // BACK-PRESSURE patterns
      for (int p = 0; p < 4; p++) begin
        set_axi(pattern[p][0], pattern[p][1], pattern[p][2], pattern[p][3]);
        for (int n = 0; n < SLICES; n++)
          for (int i = 0; i < 10; i++)
            send(n, fault(n, key_in_sets(16'h0031)));
        quiesce();
      end

      // W long before AW
      set_axi(0, 100, 1, 10);
      for (int n = 0; n < SLICES; n++)
        send(n, fault(n, key_in_sets(16'h0031)));
      cwait(200);
      set_axi(100, 100, 1, 10);
      quiesce();
      checkpoint("back-pressure");

      // SLVERR with after writes outstanding
      set_axi(100, 100, 12, 12);
      drv_clear_errors = 0;
      inject[write_number + 6] = 2'b10;
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 10; i++)
          send(n, fault(n, key_in_sets(16'h0032)));
      cwait(500);
      if (!model.err_active)
        report("no error held after SLVERR");
      reg_expect(REG_STATUS, 32'h0000_000A, 32'h0000_000E);
      reg_expect(REG_INT_STATUS, {27'h0, INT_AXI_ERROR}, {27'h0, INT_AXI_ERROR});
      reg_expect(REG_PUT, 32'(model.fb_put));
      if (!irq_now)
        report("irq low with AXI_ERROR enabled and set");
      earlier = aw_count;
      cwait(200);
      if (aw_count != earlier)
        report("writer issued while its error was held");
      drv_clear_errors = 1;
      driver_service();
      quiesce();
      reg_expect(REG_STATUS, 32'h0, 32'h0000_0002);
      hwait(8);
      if (irq_now)
        report("irq high after AXI_ERROR was cleared");
      checkpoint("slverr");

      // DECERR, CLEARED EARLY
      set_axi(100, 100, 30, 30);
      error_seen = 0;
      inject[write_number + 3] = 2'b11;
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 10; i++)
          send(n, fault(n, key_in_sets(16'h0033)));
      start = cycle;
      while (!error_seen && cycle - start < 3000)
        @(clk_rise);
      cwait(20);
      reg_expect(REG_STATUS, 32'h0000_000E, 32'h0000_000E);
      driver_service();
      quiesce();
      checkpoint("decerr");

      // MIXED RESPONSES
      set_axi(70, 70, 1, 25);
      inject[write_number + 2] = 2'b01;
      inject[write_number + 3] = 2'b01;
      inject[write_number + 9] = 2'b10;
      inject[write_number + 10] = 2'b10;
      inject[write_number + 30] = 2'b11;
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 20; i++)
          send(n, fault(n, key_in_sets(16'h0034)));
      quiesce();
      checkpoint("mixed responses");
      $display("[%0t] AXI errors seen %0d, cleared %0d", $realtime, model.err_count, errors_cleared);

      // ENABLE LOW WITH WRITES OUTSTANDING
      set_axi(100, 100, 30, 30);
      for (int n = 0; n < SLICES; n++)
        for (int i = 0; i < 5; i++)
          send(n, fault(n, key_in_sets(16'h0035)));
      start = cycle;
      while (axi_in_flight == 0 && cycle - start < 2000)
        @(clk_rise);
      fb_enable(0);
      earlier = aw_count;
      cwait(200);
      if (aw_count > earlier + 1)
        report("writer issued with ENABLE low");
      quiesce();
      reg_read(REG_PUT, value);
      if (value != drv_get)
        report($sformatf("FB_PUT %0d with ENABLE low, GET is %0d", value, drv_get));
      fb_enable(1);
      quiesce();
      // Entries answered with ENABLE low stay between GET and PUT, so every page has reached the driver.
      model.check_settled(1);
      driver_command(1, 1, make_key(16'h0035, 0));
      checkpoint("enable");

      // ENABLE OFF AND ON WITH WRITES OUTSTANDING
      // Five writes are outstanding when ENABLE clears, and the last response lands before it is set again. With no
      // move PUT goes on counting, so the five stay between GET and PUT and the next write takes the slot after them.
      begin
        bit [60:0] pages [$];
        bit [60:0] next_page;
        bit        listed [bit [60:0]];
        bit [31:0] put;
        int        first_slot;

        set_axi(100, 100, 60, 60);
        first_slot = model.fb_put;
        earlier = aw_count;
        for (int i = 0; i < 5; i++) begin
          pages.push_back(key_in_sets(16'h0037));
          listed[pages[i]] = 1;
          send(i % SLICES, fault(i % SLICES, pages[i]));
        end
        start = cycle;
        while (aw_count < earlier + 5 && cycle - start < 2000)
          @(clk_rise);
        fb_enable(0);
        if (aw_count != earlier + 5 || model.issued_unanswered != 5)
          report($sformatf("%0d writes issued, %0d outstanding when ENABLE cleared, the case needs 5 and 5",
                           aw_count - earlier, model.issued_unanswered));

        cwait(b_latency_max + 20);
        if (axi_in_flight != 0)
          report("writes still outstanding past the longest response time");
        fb_enable(1);
        reg_read(REG_PUT, put);
        if (put != (first_slot + 5) % drv_size)
          report($sformatf("FB_PUT reads %0d after ENABLE was cleared and set again around five answers, expected %0d",
                           put, (first_slot + 5) % drv_size));

        next_page = key_in_sets(16'h0037);
        send(0, fault(0, next_page));
        start = cycle;
        while (model.fb_put != (first_slot + 6) % drv_size && cycle - start < 2000)
          @(clk_rise);
        for (int i = 0; i < 6; i++) begin
          longint    address = (drv_base >> 5) + (first_slot + i) % drv_size;
          bit [60:0] found = memory.exists(address) ? memory[address][60:0] : '0;
          string     wanted = (i < 5) ? "one of the five pages answered with ENABLE 0" : "the page faulted after them";
          if (i < 5 ? !listed.exists(found) : found != next_page)
            report($sformatf("slot %0d holds %s, expected %s", (first_slot + i) % drv_size, model.key_text(found),
                             wanted));
        end
        set_axi(100, 100, 1, 4);
        quiesce();
        pages.push_back(next_page);
        foreach (pages[i])
          if (drv_seen[pages[i]] != 1)
            report($sformatf("%s reached the driver %0d times", model.key_text(pages[i]), drv_seen[pages[i]]));
        checkpoint("enable off and on");
        driver_command(1, 1, make_key(16'h0037, 0));
      end

      // MOVE WITH WRITES OUTSTANDING
      // The driver's move against six writes that are all outstanding when ENABLE clears. It waits out the longest
      // response time, must find all six below FB_PUT, reads them, and only then moves the buffer.
      begin
        longint    moved_base = 48'h0000_0620_0000;
        bit [60:0] pages [$];
        bit [60:0] later [$];
        bit        landed;
        bit [31:0] put;

        fb_setup(48'h0000_0610_0000, 64);
        reg_write(REG_INT_ENABLE, 32'h1F);
        set_axi(100, 100, 60, 60);
        earlier = aw_count;
        for (int i = 0; i < 6; i++) begin
          pages.push_back(key_in_sets(16'h0038));
          send(i % SLICES, fault(i % SLICES, pages[i]));
        end
        start = cycle;
        while (aw_count < earlier + 6 && cycle - start < 2000)
          @(clk_rise);
        reg_read(REG_PUT, put);
        fb_enable(0);
        if (aw_count != earlier + 6 || model.issued_unanswered != 6 || put != 0)
          report($sformatf("%0d writes issued, %0d outstanding and FB_PUT %0d when ENABLE cleared, %s",
                           aw_count - earlier, model.issued_unanswered, put, "the case needs 6, 6 and 0"));

        cwait(b_latency_max + 20);
        if (axi_in_flight != 0)
          report("writes still outstanding past the longest response time");
        reg_read(REG_PUT, put);
        if (put != 6)
          report($sformatf("FB_PUT reads %0d once six writes were answered with ENABLE 0, expected 6", put));
        driver_service();
        foreach (pages[i])
          if (drv_seen[pages[i]] != 1)
            report($sformatf("%s, answered with ENABLE 0, reached the driver %0d times before the move",
                             model.key_text(pages[i]), drv_seen[pages[i]]));

        fb_move(moved_base, 32);
        set_axi(100, 100, 1, 4);
        for (int n = 0; n < SLICES; n++) begin
          later.push_back(key_in_sets(16'h0038));
          send(n, fault(n, later[n]));
        end
        wait_accepted();
        quiesce();
        landed = 0;
        foreach (later[i])
          landed |= memory.exists(moved_base >> 5) && memory[moved_base >> 5][60:0] == later[i];
        if (!landed)
          report("no fault after the move landed in slot 0 of the moved buffer");
        foreach (later[i])
          if (drv_seen[later[i]] != 1)
            report($sformatf("%s, faulted after the move, reached the driver %0d times", model.key_text(later[i]),
                             drv_seen[later[i]]));
        checkpoint("move with writes outstanding");
        driver_command(1, 1, make_key(16'h0038, 0));
      end
      final_cleanup();
    endtask

    // AHB-LITE RULES
    task test_ahb();
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] get_value;
      bit        error;
      bit        aborted;
      bit [11:0] rw_address [9] = '{REG_CTRL, REG_BASE_LO, REG_BASE_HI, REG_SIZE, REG_GET, REG_VPN_LO, REG_VPN_HI,
                                    REG_ASID, REG_INT_ENABLE};
      bit [31:0] rw_mask [9] = '{32'h1, 32'hFFFF_FFE0, 32'hFFFF, 32'hF_FFFF, 32'hF_FFFF, 32'hFFFF_FFFF, 32'h1FFF,
                                 32'hFFFF, 32'h1F};
      bit [11:0] ro_address [10] = '{REG_ID, REG_STATUS, REG_PUT, REG_SNS_DATA, REG_CNT_FAULTS, REG_CNT_PAGES,
                                     REG_CNT_DUPS, REG_CNT_ENTRIES, REG_CNT_REPLAYS, REG_CNT_CANCELS};
      ahb_transfer transfers [$];
      int        in_reset;

      power_on();

      // RESET VALUES
      reg_expect(REG_ID, ID_VALUE);
      foreach (rw_address[i])
        reg_expect(rw_address[i], 32'h0);
      foreach (ro_address[i])
        if (i > 0)
          reg_expect(ro_address[i], 32'h0);
      reg_expect(REG_CMD, 32'h0);
      reg_expect(REG_SNS_CTRL, 32'h0);
      reg_expect(REG_INT_STATUS, 32'h0);

      // READ BACK AND IGNORED WRITES
      foreach (rw_address[i]) begin
        value = $urandom;
        if (rw_address[i] == REG_CTRL)
          value[0] = 1'b0;
        // FB_GET stays below FB_SIZE, which was written just before it.
        if (rw_address[i] == REG_GET)
          value = 32'($urandom_range(1000));
        if (rw_address[i] == REG_SIZE)
          value = 32'($urandom_range(100000, 1001));
        reg_write(rw_address[i], value);
        reg_expect(rw_address[i], value & rw_mask[i]);
        if (rw_address[i] == REG_GET)
          get_value = value;
      end
      value = $urandom;
      reg_write(REG_SNS_CTRL, value & 32'hFFFF_FFFE);
      reg_expect(REG_SNS_CTRL, value & 32'h0000_FF00);
      reg_write(REG_SNS_CTRL, 32'h0);
      foreach (ro_address[i])
        reg_write(ro_address[i], 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_PUT, get_value);
      reg_expect(REG_CNT_FAULTS, 32'h0);
      reg_expect(REG_CNT_ENTRIES, 32'h0);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_000F);
      foreach (rw_address[i]) begin
        reg_write(rw_address[i], 32'h0);
      end
      for (int i = 0; i < 6; i++) begin
        bit [11:0] address = {$urandom_range(12'h0FF, 12'h080), 2'b00};
        if (i == 0)
          address = 12'h00C;
        if (i == 1)
          address = 12'h024;
        if (i == 2)
          address = 12'hFFC;
        reg_write(address, 32'hDEAD_BEEF);
        reg_expect(address, 32'h0);
      end
      foreach (rw_address[i])
        reg_expect(rw_address[i], 32'h0);

      // ADDRESS BITS 1:0 ARE IGNORED
      reg_write(REG_VPN_LO | 12'h3, 32'h1234_5678);
      reg_expect(REG_VPN_LO, 32'h1234_5678);
      reg_expect(REG_VPN_LO | 12'h2, 32'h1234_5678);

      // NON-WORD SIZES
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_access(1, REG_VPN_LO, 32'hFFFF_0000 + size, 3'(size), data, error, aborted);
        if (!error)
          report($sformatf("write with hsize %0d did not end with ERROR", size));
        ahb_access(0, REG_VPN_LO, 32'h0, 3'(size), data, error, aborted);
        if (!error)
          report($sformatf("read with hsize %0d did not end with ERROR", size));
      end
      reg_expect(REG_VPN_LO, 32'h1234_5678);

      // WAIT STATES AND PIPELINING
      for (int round = 0; round < 8; round++) begin
        bit [31:0] mine = $urandom;
        bit [31:0] theirs = $urandom;
        ahb_transfer t [6];
        foreach (t[i])
          t[i] = new;
        start_transfer(t[0], 1, REG_VPN_LO, theirs, 3'b010, 0, $urandom_range(4));
        start_transfer(t[1], 1, REG_VPN_LO, mine);
        start_transfer(t[2], 0, REG_VPN_LO, 0, 3'b010, 0, $urandom_range(4));
        start_transfer(t[3], 0, REG_VPN_LO, 0);
        start_transfer(t[4], 1, REG_ASID, theirs, 3'b010, 0, $urandom_range(3));
        start_transfer(t[5], 0, REG_ASID, 0);
        foreach (t[i])
          finish_transfer(t[i]);
        if (t[1].error || t[3].error || t[5].error)
          report("pipelined transfer ended with ERROR");
        if (t[3].rdata != mine)
          report($sformatf("pipelined read %08h after write %08h", t[3].rdata, mine));
        if (t[5].rdata != 32'h0)
          report($sformatf("a write to another slave reached CMD_ASID (%08h)", t[5].rdata));
      end

      // INTERRUPTS
      fb_setup(48'h0000_0700_0000, 64);
      reg_write(REG_INT_ENABLE, {27'h0, INT_CMD_DONE | INT_ENTRY});
      send(0, fault(0, key_in_sets(16'h0041)));
      wait_accepted();
      quiesce();
      reg_expect(REG_INT_STATUS, {27'h0, INT_ENTRY}, {27'h0, INT_ENTRY});
      hwait(4);
      if (!irq_now)
        report("irq low with ENTRY_WRITTEN set and enabled");
      reg_write(REG_INT_STATUS, 32'h0);
      reg_expect(REG_INT_STATUS, {27'h0, INT_ENTRY}, {27'h0, INT_ENTRY});
      reg_write(REG_INT_STATUS, {27'h0, INT_ENTRY});
      reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_ENTRY});
      hwait(3);
      if (irq_now)
        report("irq still high 3 hclk cycles after INT_STATUS was cleared");
      reg_write(REG_INT_ENABLE, {27'h0, INT_CMD_DONE});
      send(1, fault(1, key_in_sets(16'h0041)));
      wait_accepted();
      quiesce();
      hwait(6);
      if (irq_now)
        report("irq high for a disabled ENTRY_WRITTEN");
      checkpoint("interrupts");

      // CLK DOMAIN IN RESET
      // From the first hclk edge after rst_n falls, every transfer sampled ends with ERROR.
      in_reset = 0;
      for (int round = 0; round < 4; round++) begin
        ahb_transfer stream [$];
        reg_write(REG_VPN_LO, 32'hCAFE_0001);
        for (int i = 0; i < 8; i++) begin
          ahb_transfer x = new;
          start_transfer(x, i % 2, (i % 2) ? REG_VPN_LO : REG_ID, 32'h5555_0100 + i);
          stream.push_back(x);
        end
        #(round * 1.6 + $urandom_range(1000) / 1000.0);
        fork
          pulse_clk_reset(40.0);
          foreach (stream[i])
            finish_transfer(stream[i]);
        join
        while (rst_rise_time < rst_fall_time)
          #(0.1);
        foreach (stream[i]) begin
          in_reset += stream[i].address_time > rst_fall_time && stream[i].address_time < rst_rise_time;
          if (stream[i].address_time > rst_fall_time && stream[i].address_time < rst_rise_time && !stream[i].error)
            report($sformatf("transfer sampled %0.1f ns after rst_n fell ended OKAY", stream[i].address_time -
                             rst_fall_time));
          if (!stream[i].write && !stream[i].error && stream[i].rdata != ID_VALUE)
            report($sformatf("ID read across rst_n ended OKAY with %08h", stream[i].rdata));
        end
        first_access_after_clk_reset();
        reg_expect(REG_VPN_LO, 32'h0);
        wait_links_up();
      end
      $display("[%0t] %0d transfers sampled in rst_n", $realtime, in_reset);
      reg_write(REG_VPN_LO, 32'hCAFE_0001);
      fork
        pulse_clk_reset(600.0);
        begin
          hwait(1);
          for (int i = 0; i < 6; i++) begin
            ahb_access(0, REG_ID, 32'h0, 3'b010, data, error, aborted);
            if (!error)
              report("read of ID in clk reset did not end with ERROR");
            ahb_access(1, REG_VPN_LO, 32'h5555_0000 + i, 3'b010, data, error, aborted);
            if (!error)
              report("write in clk reset did not end with ERROR");
          end
        end
      join
      first_access_after_clk_reset();
      reg_expect(REG_VPN_LO, 32'h0);
      wait_links_up();

      // TRANSFERS AROUND hresetn
      // The master runs on through hresetn. A transfer sampled in the reset or at the first or second hclk edge
      // after hresetn rises ends with ERROR and writes nothing; from the third edge on it completes normally.
      master_in_reset = 1;
      for (int n = 0; n < 5; n++)
        for (int write = 0; write < 2; write++) begin
          bit [31:0] written = $urandom;
          ahb_transfer probe = new;
          int edges;
          reg_write(REG_VPN_LO, 32'h0);
          @(hclk_fall);
          hresetn_drive = 1'b0;
          hwait(HCLK_RESET_MIN + 1);
          @(hclk_fall);
          fork
            begin
              #(hclk_period * (4.75 - n));
              hresetn_drive = 1'b1;
            end
            begin
              #(hclk_period * 3.0);
              start_transfer(probe, write, REG_VPN_LO, written);
            end
          join
          finish_transfer(probe);
          edges = (probe.address_time < hresetn_rise_time) ? 0 :
                  int'((probe.address_time - hresetn_rise_time) / hclk_period + 0.5);
          if (edges != n)
            report($sformatf("bench placed the transfer at edge %0d after hresetn, meant %0d", edges, n));
          if (edges <= 2 && !probe.error)
            report($sformatf("%s sampled at edge %0d after hresetn rose ended OKAY", write ? "write" : "read", edges));
          if (edges >= 3 && probe.error)
            report($sformatf("%s sampled at edge %0d after hresetn rose ended with ERROR", write ? "write" : "read",
                             edges));
          hwait(4);
          reg_expect(REG_VPN_LO, (write && edges >= 3) ? written : 32'h0);
        end
      master_in_reset = 0;

      // FIRST ACCESS AFTER hresetn
      for (int kind = 0; kind < 2; kind++) begin
        bit [31:0] written = $urandom;
        ahb_transfer first = new;
        ahb_transfer second = new;
        reg_write(REG_VPN_LO, 32'h0);
        if (kind == 0)
          pulse_hclk_reset();
        else
          fork
            pulse_hclk_reset();
            pulse_clk_reset();
          join_any
        // The hclk side leaves reset two edges after hresetn rises; the transfer starts in the next cycle.
        @(hclk_rise);
        @(hclk_fall);
        start_transfer(first, 1, REG_VPN_LO, written);
        start_transfer(second, 0, REG_VPN_LO, 0);
        finish_transfer(first);
        finish_transfer(second);
        if (kind == 0) begin
          if (first.error || second.error)
            report("first transfer after hresetn ended with ERROR");
          if (second.rdata != written)
            report($sformatf("first write after hresetn read back %08h, wrote %08h", second.rdata, written));
        end else begin
          while (!rst_drive)
        #(0.1);
          first_access_after_clk_reset();
          wait_links_up();
        end
      end
      // rst_n emptied the buffer registers, so the driver has nothing to read before it programs them.
      drv_size = 0;
      fb_setup(48'h0000_0700_0000, 64);
      final_cleanup();
    endtask

    // An access in the first hclk cycle after rst_n rises: ERROR, or OKAY with a value the register held.
    task first_access_after_clk_reset();
      ahb_transfer read = new;
      ahb_transfer write = new;
      ahb_transfer check = new;
      bit [31:0] value = $urandom;
      while (!rst_drive)
        #(0.1);
      start_transfer(read, 0, REG_ID, 0);
      start_transfer(write, 1, REG_ASID, value);
      finish_transfer(read);
      finish_transfer(write);
      if (!read.error && read.rdata != ID_VALUE)
        report($sformatf("first read after rst_n returned %08h with OKAY", read.rdata));
      hwait(20);
      start_transfer(check, 0, REG_ASID, 0);
      finish_transfer(check);
      if (check.error)
        report("transfer 20 hclk cycles after rst_n ended with ERROR");
      if (write.error && check.rdata != 0)
        report($sformatf("write that ended with ERROR after rst_n took effect (%08h)", check.rdata));
      if (!write.error && check.rdata != (value & 32'hFFFF))
        report($sformatf("write that ended with OKAY after rst_n reads back %08h", check.rdata));
      reg_write(REG_ASID, 32'h0);
    endtask

    // SENSOR
    longint sensor_rise;                 // ENABLE write to irq
    longint valid_min = -1;
    longint valid_max = -1;

    // Writes SNS_CTRL and reads SNS_DATA back to back behind it. VALID rises 10 to 17 cycles after ENABLE is set
    // and falls 2 to 9 cycles after it is cleared; the write sets ENABLE between its address phase and its end.
    // With an alarm high at the first sample, irq marks the rise of VALID.
    task sensor_control(bit enable, bit [7:0] level, bit watch_irq);
      ahb_transfer write = new;
      ahb_transfer polls [$];
      longint rise = -1;
      bit stop = 0;
      bit valid_seen = 0;
      bit invalid_seen = 0;
      start_transfer(write, 1, REG_SNS_CTRL, {16'h0, level, 7'h0, enable});
      for (int i = 0; i < 6; i++) begin
        ahb_transfer poll = new;
        start_transfer(poll, 0, REG_SNS_DATA, 0);
        polls.push_back(poll);
      end
      fork
        begin
          longint first = cycle;
          while (watch_irq && !stop && rise < 0 && cycle - first < 400) begin
            @(clk_rise);
            if (irq_now)
              rise = cycle;
          end
        end
        begin
          finish_transfer(write);
          foreach (polls[i])
            finish_transfer(polls[i]);
          stop = 1;
        end
      join
      if (write.error)
        report("SNS_CTRL write ended with ERROR");
      foreach (polls[i]) begin
        bit [31:0] data = polls[i].rdata;
        longint after_write = polls[i].address_clk - write.end_clk;
        if (polls[i].error) begin
          report("SNS_DATA read ended with ERROR");
          continue;
        end
        if (!data[31] && data != 0)
          report($sformatf("SNS_DATA %08h with VALID 0", data));
        if (data[29:24] != 0 || data[15:10] != 0)
          report($sformatf("SNS_DATA unused bits set: %08h", data));
        model.sensor_reading(data, polls[i].address_clk, polls[i].end_clk);
        if (enable) begin
          if (!data[31] && after_write > VALID_MAX)
            report($sformatf("VALID still 0 %0d cycles after the ENABLE write ended", after_write));
          if (!data[31] && valid_seen)
            report("VALID fell with ENABLE at 1");
        end else begin
          if (data[31] && after_write > CLEAR_MAX)
            report($sformatf("VALID still 1 %0d cycles after the write that cleared ENABLE", after_write));
          if (data[31] && invalid_seen)
            report("VALID rose with ENABLE at 0");
        end
        valid_seen |= data[31];
        invalid_seen |= !data[31];
      end
      sensor_rise = -1;
      if (watch_irq) begin
        if (rise < 0)
          report("irq never rose for an alarm high when VALID rose");
        else begin
          if (rise - write.end_clk > VALID_MAX + IRQ_LATENCY)
            report($sformatf("SENSOR_ALARM reached irq %0d cycles after the ENABLE write ended", rise - write.end_clk));
          sensor_rise = rise - write.address_clk;
        end
      end
      reg_expect(REG_STATUS, {23'h0, enable, 8'h0}, 32'h100);
    endtask

    // irq falls as long after its INT_STATUS clear as it rose after the set, so the difference between the two
    // latencies, each from its write's address phase, is ENABLE set to VALID, with the set's own cycle.
    task sensor_alarm_clear();
      ahb_transfer clear = new;
      longint fall = -1;
      longint enable_to_valid;
      start_transfer(clear, 1, REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM});
      while (!clear.done || fall < 0 && cycle - clear.address_clk < 100) begin
        @(clk_rise);
        if (!irq_now && fall < 0 && clear.address_clk > 0)
          fall = cycle;
      end
      if (fall < 0)
        report("irq still high 100 cycles after SENSOR_ALARM was cleared");
      else if (sensor_rise >= 0) begin
        enable_to_valid = sensor_rise - (fall - clear.address_clk);
        if (enable_to_valid < VALID_MIN || enable_to_valid > VALID_MAX + 2)
          report($sformatf("VALID rose about %0d cycles after ENABLE was set", enable_to_valid));
        if (valid_min < 0 || enable_to_valid < valid_min)
          valid_min = enable_to_valid;
        if (enable_to_valid > valid_max)
          valid_max = enable_to_valid;
      end
    endtask

    // Readings against ALARM_LEVEL; a rising alarm sets SENSOR_ALARM.
    task sensor_readings(bit [7:0] level, int count);
      bit [31:0] value;
      bit [31:0] status;
      bit        low_seen = 0;
      bit        rose = 0;
      reg_write(REG_SNS_CTRL, {16'h0, level, 8'h01});
      cwait(40);
      reg_write(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM});
      for (int i = 0; i < count; i++) begin
        longint first = cycle;
        reg_read(REG_SNS_DATA, value);
        model.sensor_reading(value, first, cycle);
        if (!value[31])
          report("SNS_DATA.VALID low with the sensor running");
        if (value[9:0] < 10'd100 || value[9:0] > 10'd900)
          report($sformatf("temperature code %0d outside the sensor's range", value[9:0]));
        if (value[30] != (value[23:16] >= level))
          report($sformatf("alarm %b with droop %0d and level %0d", value[30], value[23:16], level));
        if (value[29:24] != 0 || value[15:10] != 0)
          report($sformatf("SNS_DATA unused bits set: %08h", value));
        rose |= low_seen && value[30];
        low_seen |= !value[30];
        cwait($urandom_range(12));
      end
      reg_read(REG_INT_STATUS, status);
      if (rose && !status[3])
        report("alarm rose with VALID 1 but SENSOR_ALARM is clear");
    endtask

    task test_sensor();
      bit [31:0] value;
      longint    start;
      bit [7:0]  levels [4] = '{8'hFF, 8'h08, 8'h03, 8'h0C};

      power_on();

      // OFF AFTER RESET
      reg_expect(REG_SNS_CTRL, 32'h0);
      cwait(100);
      reg_expect(REG_SNS_DATA, 32'h0);
      reg_expect(REG_STATUS, 32'h0, 32'h100);
      reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_SENSOR_ALARM});

      // VALID AGAINST ENABLE
      reg_write(REG_INT_ENABLE, {27'h0, INT_SENSOR_ALARM});
      for (int trial = 0; trial < 8; trial++) begin
        hwait($urandom_range(7));
        sensor_control(1, 8'h00, 1);
        reg_expect(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM}, {27'h0, INT_SENSOR_ALARM});
        sensor_alarm_clear();
        cwait(30);
        reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_SENSOR_ALARM});
        sensor_control(0, 8'h00, 0);
        cwait(40);
        reg_expect(REG_SNS_DATA, 32'h0);
        reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_SENSOR_ALARM});
        if (irq_now)
          report("irq high with SENSOR_ALARM cleared and the sensor off");
      end
      $display("[%0t] VALID rose %0d to %0d cycles after ENABLE was set, as irq shows it", $realtime, valid_min,
               valid_max);

      // READINGS
      reg_write(REG_INT_ENABLE, 32'h0);
      foreach (levels[i])
        sensor_readings(levels[i], 10);

      // ALARM
      reg_write(REG_INT_ENABLE, {27'h0, INT_SENSOR_ALARM});
      reg_write(REG_SNS_CTRL, 32'h0000_FF01);
      cwait(40);
      reg_write(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM});
      reg_write(REG_SNS_CTRL, 32'h0000_0001);
      start = cycle;
      while (!irq_now && cycle - start < 200)
        @(hclk_rise);
      if (!irq_now)
        report("irq never rose for SENSOR_ALARM");
      reg_expect(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM}, {27'h0, INT_SENSOR_ALARM});
      reg_expect(REG_SNS_DATA, 32'hC000_0000, 32'hC000_0000);
      reg_write(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM});
      cwait(80);
      reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_SENSOR_ALARM});
      hwait(3);
      if (irq_now)
        report("irq high with a steady alarm after the clear");
      reg_write(REG_SNS_CTRL, 32'h0000_FF01);
      cwait(60);
      reg_write(REG_SNS_CTRL, 32'h0000_0001);
      cwait(60);
      reg_expect(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM}, {27'h0, INT_SENSOR_ALARM});
      reg_write(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM});

      // AFTER rst_n
      for (int round = 0; round < 3; round++) begin
        reg_write(REG_SNS_CTRL, 32'h0000_0001);
        cwait(40);
        reg_expect(REG_SNS_DATA, 32'h8000_0000, 32'h8000_0000);
        fork
          pulse_clk_reset($urandom_range(999) / 1000.0);
          begin
            // read in rst_n
            hwait(9);
            begin
              bit [31:0] data;
              bit error;
              bit aborted;
              ahb_access(0, REG_SNS_DATA, 32'h0, 3'b010, data, error, aborted);
              if (!error)
                report("SNS_DATA read in rst_n did not end with ERROR");
            end
          end
        join
        begin
          ahb_transfer early = new;
          start_transfer(early, 0, REG_SNS_DATA, 0);
          finish_transfer(early);
          if (!early.error && early.rdata != 0)
            report($sformatf("SNS_DATA %08h just after rst_n, ENABLE is 0", early.rdata));
        end
        // ENABLE is 0 after rst_n, so the sensor takes no sample.
        cwait(60);
        reg_expect(REG_SNS_CTRL, 32'h0);
        reg_expect(REG_SNS_DATA, 32'h0);
        reg_expect(REG_STATUS, 32'h0, 32'h100);
        reg_expect(REG_INT_STATUS, 32'h0);
        wait_links_up();
        reg_write(REG_INT_ENABLE, {27'h0, INT_SENSOR_ALARM});
        sensor_control(1, 8'h00, 1);
        reg_expect(REG_INT_STATUS, {27'h0, INT_SENSOR_ALARM}, {27'h0, INT_SENSOR_ALARM});
        sensor_alarm_clear();
        reg_write(REG_INT_ENABLE, 32'h0);
      end
      sensor_control(0, 8'h00, 0);
      if (model.sensor_matched == 0)
        report("no valid SNS_DATA reading was compared with the sensor");
      $display("[%0t] %0d readings match the sensor, up to step %0d, temperature %0d", $realtime,
               model.sensor_matched, model.sensor_steps[0], model.sensor_temperature[model.sensor_steps[0]]);
    endtask

    // MARKER BEHIND A BACKLOG
    // With AXI held, fillers take every staging entry and MARKER_BACKLOG more wait in slice 0's queue. A replay of
    // Z, whose entry is staged, puts slice 0's marker behind that backlog, and unit 0 then opens P behind the marker.
    // The slave turns slow, and the driver replays P as soon as it sees CMD_DONE. A fault on P after its replay opens
    // P again, so it must be logged again.
    task marker_backlog();
      bit [60:0] z;
      bit [60:0] p;
      bit [95:0] again;
      longint    start;

      quiesce();
      p = filler_key(16'h007C, 0);
      fb_setup(48'h0000_0F00_0000, 256);
      fill_staging(16'h007B, filter_set(p));
      z = filler_key(16'h007B, 0);
      send(0, fault(0, z, 0));
      for (int i = 0; i < MARKER_BACKLOG; i++)
        send(0, fault(0, filler_key(16'h007B, 0)));
      wait_accepted();
      cwait(60);

      // Z's replay shows that slice 0 walks, so its marker is queued.
      write_command_key(z);
      void'(model.command_launch(0, 0, z));
      reg_write(REG_CMD, 32'h0);
      start = cycle;
      while (!replay_valid_now[0] && cycle - start < 2000)
        @(clk_rise);
      if (!replay_valid_now[0])
        report("slice 0 never replayed Z");
      send(0, fault(0, p, 1));
      wait_accepted();
      cwait(20);

      // SLOW SLAVE
      set_axi(3, 100, 1, 4);
      start = cycle;
      wait_command();
      $display("[%0t] marker backlog: replay of Z done %0d cycles after the slave turned slow", $realtime,
               cycle - start);
      driver_command(0, 0, p);
      if (waiting_on(p) != 0)
        report("replay of P left a request on P");
      again = fault(0, p, 2);
      send(0, again);
      wait_accepted();
      set_axi(100, 100, 1, 4);
      checkpoint("marker behind a backlog");
      if (model.requests[again[95:68]].reads == 0)
        report("P faulted again after its replay and never reached the driver");
    endtask

    task test_marker();
      power_on();
      marker_backlog();
      final_cleanup();
    endtask

    // FILTER RACES AND ASID REUSE
    task test_filter();
      bit [31:0] earlier;
      bit [31:0] later;

      power_on();
      fb_setup(48'h0000_0800_0000, 256);

      // P AND Q IN ONE SET
      // Back to back, each takes its own way and later messages on either page are dropped. Behind a page
      // already in the set, P takes the last way, Q is logged without insertion and a later P is dropped.
      // Q's fault moves from 4 cycles before P's to 4 after, to meet P at each stage of the log.
      for (int trial = 0; trial < 18; trial++) begin
        int set = (trial * 37 + 11) % 256;
        bit [60:0] p = key_in_sets(16'h0070, -1, set);
        bit [60:0] q = key_in_sets(16'h0071, -1, set);
        int a = trial % 4;
        int b = (trial + 1) % 4;
        int c = (trial + 2) % 4;
        int d = (trial + 3) % 4;
        bit held = trial >= 9;
        int offset = held ? trial - 13 : trial - 4;
        longint at;
        if (held) begin
          send(d, fault(d, key_in_sets(16'h0076, -1, set)));
          wait_accepted();
          quiesce();
        end
        at = cycle + 20;
        reg_read(REG_CNT_DUPS, earlier);
        send(a, fault(a, p), at);
        send(b, fault(b, q), at + offset);
        wait_accepted();
        cwait(60);
        send(c, fault(c, p));
        if (!held)
          send(d, fault(d, q));
        wait_accepted();
        quiesce();
        reg_read(REG_CNT_DUPS, later);
        if (later != earlier + (held ? 1 : 2))
          report($sformatf("trial %0d: CNT_DUPLICATES moved by %0d, expected %0d", trial, later - earlier,
                           held ? 1 : 2));
        if (drv_seen[p] != 1 || drv_seen[q] != 1)
          report($sformatf("trial %0d: P logged %0d times, Q %0d times", trial, drv_seen[p], drv_seen[q]));
      end

      // THIRD PAGE IN A FULL SET
      begin
        int set = 200;
        bit [60:0] pages [3];
        foreach (pages[i])
          pages[i] = key_in_sets(16'h0072 + i, -1, set);
        foreach (pages[i]) begin
          send(i, fault(i, pages[i]));
          wait_accepted();
          cwait(40);
        end
        send(3, fault(3, pages[2]));
        wait_accepted();
        quiesce();
        if (drv_seen[pages[2]] < 1)
          report("page in a full filter set was never logged");
      end
      // ONE PAGE ON EVERY LINK AT ONCE
      // The log drops every message but the first, with none, one or two pages in the filter set before.
      for (int held = 0; held <= FILTER_WAYS; held++)
        for (int trial = 0; trial < 2; trial++) begin
          int set = 40 + held * 16 + trial * 3;
          bit [60:0] page = key_in_sets(16'h0074, -1, set);
          longint at;
          for (int i = 0; i < held; i++) begin
            send(i, fault(i, key_in_sets(16'h0075, -1, set)));
            wait_accepted();
            cwait(40);
          end
          quiesce();
          reg_read(REG_CNT_DUPS, earlier);
          at = cycle + 20;
          for (int n = 0; n < SLICES; n++)
            send(n, fault(n, page), at);
          wait_accepted();
          quiesce();
          reg_read(REG_CNT_DUPS, later);
          // A full set logs without insertion, and the message right behind is still dropped.
          if (held < FILTER_WAYS && (drv_seen[page] != 1 || later != earlier + SLICES - 1))
            report($sformatf("page on four links with %0d pages in its filter set: %0d entries, %0d dropped", held,
                             drv_seen[page], later - earlier));
          if (held == FILTER_WAYS && (drv_seen[page] < 1 || drv_seen[page] > SLICES - 1))
            report($sformatf("page on four links with its filter set full: %0d entries", drv_seen[page]));
        end
      checkpoint("filter races");

      // WINDOW DROPS
      // With AXI held, 63 fillers from links 2 and 3 and one from the logging slice take every staging entry, so
      // the other slice's message for the page waits in the channel. CNT_DUPLICATES shows that it has not been
      // taken: the page is in the filter, so the log would have dropped it as a duplicate.

      // MB-2: slice 0 has logged P and the driver has read it. Slice 1's message for P waits while P is
      // replayed, and is dropped in slice 1's window.
      begin
        bit [60:0] p;
        bit [31:0] dropped_start;
        bit [31:0] dropped_held;
        bit [31:0] dropped_end;
        p = key_in_sets(16'h0077, -1, 251);
        send(0, fault(0, p, 0));
        wait_accepted();
        quiesce();
        reg_read(REG_CNT_DUPS, dropped_start);
        fill_staging(16'h0079, 251);
        send(1, fault(1, filler_key(16'h0079, 1)));
        wait_accepted();
        cwait(40);
        send(1, fault(1, p, 4));
        wait_accepted();
        cwait(60);
        reg_read(REG_CNT_DUPS, dropped_held);
        if (dropped_held != dropped_start)
          report("slice 1's message for P reached the log with every staging entry taken");
        write_command_key(p);
        void'(model.command_launch(0, 0, p));
        reg_write(REG_CMD, 32'h0);
        cwait(200);
        set_axi(100, 100, 1, 4);
        wait_command();
        quiesce();
        reg_read(REG_CNT_DUPS, dropped_end);
        if (drv_seen[p] != 1 || dropped_end != dropped_start + 1)
          report($sformatf("P replayed with a message in the channel: %0d entries, %0d dropped, expected 1 and 1",
                           drv_seen[p], dropped_end - dropped_start));
        if (waiting_on(p) != 0)
          report("replay of P left a request on P");
      end

      // MSG-4: slice 1 has logged R, and slice 0's message for R waits while R's ASID is replayed. Unit 4 faults on
      // R again once it is answered, so slice 1's new message follows its marker. Slice 0 had the last grant before
      // the block, so when AXI resumes slice 1's marker goes first, then slice 0's old message, dropped in its
      // window, and right behind it slice 1's new message, which must be logged.
      begin
        bit [60:0] r;
        bit [95:0] first;
        bit [31:0] dropped_start;
        bit [31:0] dropped_held;
        bit [31:0] dropped_end;
        bit        taken;
        longint    start;
        r = key_in_sets(16'h0078, -1, 250);
        first = fault(1, r, 4);
        send(1, first);
        wait_accepted();
        quiesce();
        reg_read(REG_CNT_DUPS, dropped_start);
        fill_staging(16'h0079, 250);
        send(0, fault(0, filler_key(16'h0079, 0)));
        wait_accepted();
        cwait(40);
        send(0, fault(0, r, 0));
        wait_accepted();
        cwait(60);
        reg_read(REG_CNT_DUPS, dropped_held);
        if (dropped_held != dropped_start)
          report("slice 0's message for R reached the log with every staging entry taken");
        write_command_key(make_key(16'h0078, 0));
        void'(model.command_launch(0, 1, make_key(16'h0078, 0)));
        reg_write(REG_CMD, 32'h2);
        start = cycle;
        while (model.requests[first[95:68]].state == OUTSTANDING && cycle - start < 4000)
          @(clk_rise);
        send(1, fault(1, r, 4));
        start = cycle;
        while (link_queue[1].size() > 0 && cycle - start < 1000)
          @(clk_rise);
        taken = link_queue[1].size() == 0;
        cwait(20);
        set_axi(100, 100, 1, 4);
        wait_command();
        wait_accepted();
        quiesce();
        reg_read(REG_CNT_DUPS, dropped_end);
        $display("[%0t] unit 4 faulted on R again, taken %s AXI resumed", $realtime, taken ? "before" : "after");
        if (drv_seen[r] != 2 || dropped_end != dropped_start + 1)
          report($sformatf("R opened anew behind a dropped message: %0d entries, %0d dropped, expected 2 and 1",
                           drv_seen[r], dropped_end - dropped_start));
        if (waiting_on(r) != 1)
          report($sformatf("%0d requests on R after the replay of its ASID, expected unit 4's new one",
                           waiting_on(r)));
        driver_command(0, 0, r);
        if (waiting_on(r) != 0)
          report("second replay of R left a request on R");
      end
      driver_command(1, 1, make_key(16'h0079, 0));
      checkpoint("window drops");

      // ASID 7 QUEUED IN SLICE 2
      fb_setup(48'h0000_0900_0000, 16);
      begin
        bit [60:0] asid7 [$];
        clear_use();
        // Pages left open by earlier cases hold ways too
        foreach (slice_use[n, s])
          slice_use[n][s] = pages_in_set(n, s);
        for (int n = 0; n < SLICES; n++)
          if (n != 2)
            for (int i = 0; i < 40; i++)
              send(n, fault(n, spread_key(16'h0030, n, 2, 2)));
        cwait(800);
        for (int i = 0; i < 12; i++) begin
          asid7.push_back(spread_key(16'h0007, 2, 2, 2));
          send(2, fault(2, asid7[i]));
          send(2, fault(2, asid7[i]));
        end
        cwait(300);
        if (link_queue[2].size() != 0)
          report("slice 2 did not take the ASID 7 records");
        foreach (asid7[i])
          if (drv_seen.exists(asid7[i]))
            report("ASID 7 page reached the driver before the cancel");
        // The driver keeps reading while the cancel runs and throws away ASID 7 entries.
        drv_discard_asid[16'h0007] = 1;
        driver_command(1, 1, make_key(16'h0007, 0));
        foreach (asid7[i])
          if (waiting_on(asid7[i]) != 0)
            report("cancel of ASID 7 left requests waiting");
        quiesce();
        drv_discard_asid.delete(16'h0007);
        foreach (asid7[i])
          drv_seen.delete(asid7[i]);

        // ASID 7 reused
        foreach (asid7[i])
          send(i % 4, fault(i % 4, asid7[i]));
        wait_accepted();
        quiesce();
        foreach (asid7[i])
          if (!drv_seen.exists(asid7[i]))
            report($sformatf("reused ASID 7 page %0h was never logged", asid7[i][44:0]));
      end
      checkpoint("asid reuse");
      marker_backlog();
      final_cleanup();
    endtask

    // rst_n IN MID-TRAFFIC
    task test_reset_clk();
      longint bases [4] = '{48'h0000_0A00_0000, 48'h0000_0B00_0000, 48'h0000_0C00_0000, 48'h0000_0D00_0000};
      bit [31:0] value;

      power_on();
      fb_setup(bases[0], 256);
      for (int round = 0; round < 3; round++) begin
        bit [60:0] pool [$];
        longint start;
        int waiting_before;
        for (int i = 0; i < 16; i++)
          pool.push_back(key_in_sets(16'h0050 + round));
        for (int n = 0; n < SLICES; n++) begin
          offer_percent[n] = 70;
          replay_percent[n] = 60;
          for (int i = 0; i < 80; i++)
            send(n, fault(n, ($urandom_range(2) == 0) ? key_in_sets(16'h0050 + round) : pool[$urandom_range(15)]));
        end
        set_axi(100, 100, 10, 30);
        drv_mode = DRIVER_REPLAY;
        start = cycle;
        while (cycle - start < 300) begin
          driver_service();
          if (drv_todo.size() > 0) begin
            bit [60:0] key = drv_todo.pop_front();
            drv_listed.delete(key);
            driver_command(0, 0, key);
          end
        end
        drv_mode = DRIVER_COLLECT;
        drv_todo.delete();
        drv_listed.delete();
        // Round 1 resets with a command running, the others with writes in flight.
        if (round == 1) begin
          write_command_key(pool[0]);
          void'(model.command_launch(1, 0, pool[0]));
          replay_hold[0] = 1;
          reg_write(REG_CMD, 32'h1);
          hwait(20);
        end
        start = cycle;
        while (axi_in_flight == 0 && cycle - start < 2000)
          @(clk_rise);
        waiting_before = model.waiting();
        #($urandom_range(999) / 1000.0);
        pulse_clk_reset();
        replay_hold[0] = 0;
        drv_size = 0;
        $display("[%0t] rst_n round %0d: %0d requests were waiting, units send them again", $realtime, round,
                 waiting_before);
        if (round == 2) begin
          // A command written while the sweeps run starts when they end. The units hold their
          // resends until it is done, since the buffer is not programmed yet.
          for (int n = 0; n < SLICES; n++)
            link_hold[n] = 1;
          hwait(9);
          write_command_key(make_key(16'h0052, 0));
          void'(model.command_launch(1, 1, make_key(16'h0052, 0)));
          reg_write(REG_CMD, 32'h3);
          if (link_up[0])
            report("sweeps over before the command could be written");
          wait_command();
          for (int n = 0; n < SLICES; n++)
            link_hold[n] = 0;
        end else begin
          first_access_after_clk_reset();
        end
        reg_expect(REG_CTRL, 32'h0);
        reg_expect(REG_PUT, 32'h0);
        reg_expect(REG_STATUS, 32'h0, 32'h0000_000F);
        drv_size = 0;
        fb_setup(bases[round + 1], 256);
        wait_links_up();
        cwait(4);
        for (int n = 0; n < SLICES; n++)
          if (round != 2 && first_accept_cycle[n] >= 0 && first_accept_cycle[n] != first_ready_cycle[n])
            report($sformatf("link %0d first accepted in cycle %0d, ready rose in %0d", n, first_accept_cycle[n],
                             first_ready_cycle[n]));
        wait_accepted(20000, 1);
        checkpoint($sformatf("after rst_n round %0d", round));
        // The round's pages are answered, so the resends of the next round stay within the trackers.
        driver_command(1, 1, make_key(16'h0050 + round, 0));
      end
      $display("[%0t] fault_ready rose %0d to %0d cycles after rst_n release", $realtime, sweep_min, sweep_max);
      final_cleanup();
    endtask

    // RESETS ACROSS THE BRIDGE
    task test_reset_bridge();
      ahb_transfer probe;
      int write_cycles;
      int read_cycles;
      int cases = 0;

      power_on();
      probe = new;
      start_transfer(probe, 1, REG_VPN_LO, 32'h1);
      finish_transfer(probe);
      write_cycles = int'(probe.end_cycle - probe.address_cycle);
      probe = new;
      start_transfer(probe, 0, REG_VPN_LO, 0);
      finish_transfer(probe);
      read_cycles = int'(probe.end_cycle - probe.address_cycle);
      $display("[%0t] bridge write %0d hclk cycles, read %0d", $realtime, write_cycles, read_cycles);
      reset_skew();

      for (int kind = 0; kind < 3; kind++)
        for (int write = 0; write < 2; write++)
          for (int offset = 0; offset <= (write ? write_cycles : read_cycles) + 1; offset++) begin
            bit [31:0] old_value = $urandom;
            bit [31:0] new_value = $urandom;
            bit [31:0] side = $urandom;
            bit [31:0] now;
            bit [31:0] side_now;
            bit        clk_hit = kind != 0;
            bit        hclk_hit = kind != 1;
            ahb_transfer transfer = new;

            reg_write(REG_VPN_LO, old_value);
            reg_write(REG_ASID, side);
            start_transfer(transfer, write, REG_VPN_LO, new_value);
            while (transfer.address_cycle == 0 && !transfer.done)
              @(hclk_rise);
            hwait(offset);
            #($urandom_range(1999) / 1000.0);
            fork
              if (clk_hit)
                pulse_clk_reset();
              if (hclk_hit)
                pulse_hclk_reset();
            join
            finish_transfer(transfer);
            wait_links_up();
            hwait(12);
            reg_read(REG_VPN_LO, now);
            reg_read(REG_ASID, side_now);

            if (!clk_hit && side_now != (side & 32'hFFFF))
              report($sformatf("hresetn changed CMD_ASID from %04h to %04h", side[15:0], side_now));
            if (clk_hit && side_now != 0)
              report("rst_n left CMD_ASID set");
            if (write) begin
              if (!clk_hit && now != old_value && now != new_value)
                report($sformatf("case %0d/%0d: write cut by hresetn left %08h, old %08h new %08h", kind, offset, now,
                                 old_value, new_value));
              if (!clk_hit && transfer.done && !transfer.aborted && !transfer.error && now != new_value)
                report($sformatf("case %0d/%0d: write ended OKAY but reads %08h", kind, offset, now));
              if (clk_hit && now != 0 && now != new_value)
                report($sformatf("case %0d/%0d: write cut by rst_n left %08h, new %08h", kind, offset, now, new_value));
              if (clk_hit && !transfer.aborted && transfer.error && now != 0)
                report($sformatf("case %0d/%0d: write ended with ERROR but took effect", kind, offset));
            end else begin
              if (!transfer.aborted && !transfer.error && transfer.rdata != old_value &&
                  !(clk_hit && transfer.rdata == 0))
                report($sformatf("case %0d/%0d: read ended OKAY with %08h, register held %08h", kind, offset,
                                 transfer.rdata, old_value));
              if (!clk_hit && now != old_value)
                report($sformatf("case %0d/%0d: read cut by hresetn changed the register to %08h", kind, offset, now));
              if (clk_hit && now != 0)
                report($sformatf("case %0d/%0d: register %08h after rst_n", kind, offset, now));
            end
            cases++;
          end
      $display("[%0t] %0d reset cases over the bridge", $realtime, cases);
      error_cut_by_hresetn();
      check_counters();
    endtask

    // hresetn JUST BEFORE A SLAVE EDGE
    // hresetn falls SKEW_LEAD before the edge at which the slave takes a write's data, then before the edge that
    // samples a read's address. Whichever way the slave takes that edge, the clk side does the cut write whole or
    // not at all, and never runs the transfer before the read again or the read with a stale address.
    localparam real SKEW_LEAD = 0.05;

    task cut_before(real edge_time);
      #(edge_time - SKEW_LEAD - $realtime);
      hresetn_drive = 1'b0;
      #((HCLK_RESET_MIN + 1) * hclk_period);
      hresetn_drive = 1'b1;
      hwait(6);
    endtask

    task cut_read(string previous);
      ahb_transfer read = new;
      start_transfer(read, 0, REG_ID, 0);
      while (read.drive_time == 0.0)
        #(0.01);
      cut_before(read.drive_time + hclk_period);
      finish_transfer(read);
      if (!read.aborted || read.address_time != 0.0)
        report($sformatf("read after %s was not cut at its address edge", previous));
    endtask

    task reset_skew();
      ahb_transfer cut = new;
      bit [31:0]   value;
      bit [31:0]   size_after;
      bit [60:0]   key;
      longint      entries;
      longint      start;
      int          emulated = skew_edges;

      // WRITE CUT AT ITS DATA EDGE
      // The held data still holds the CTRL write's 00000001. No page is waiting, so nothing is issued.
      reg_write(REG_CTRL, 32'h1);
      start_transfer(cut, 1, REG_SIZE, 32'h400);
      while (cut.address_time == 0.0 && !cut.done)
        #(0.01);
      cut_before(cut.address_time + hclk_period);
      finish_transfer(cut);
      if (!cut.aborted)
        report("write of FB_SIZE was not cut at its data edge");
      reg_read(REG_SIZE, size_after);
      if (size_after != 32'h0 && size_after != 32'h400)
        report($sformatf("write of 00000400 to FB_SIZE cut by hresetn %0.3f ns before its data edge left FB_SIZE %08h",
                         SKEW_LEAD, size_after));
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_SIZE, 32'h0);

      // READ AFTER AN INT_STATUS CLEAR
      // A new entry sets ENTRY_WRITTEN again after the clear, so a second run of the clear leaves it 0.
      fb_setup(48'h0000_0E00_0000, 64);
      send(0, fault(0, key_in_sets(16'h0090)));
      wait_accepted();
      quiesce();
      reg_expect(REG_INT_STATUS, {27'h0, INT_ENTRY}, {27'h0, INT_ENTRY});
      reg_write(REG_INT_STATUS, {27'h0, INT_ENTRY});
      entries = model.count_entries;
      send(1, fault(1, key_in_sets(16'h0090)));
      start = cycle;
      while (model.count_entries == entries && cycle - start < 1000)
        @(clk_rise);
      cwait(10);
      cut_read("an INT_STATUS clear");
      reg_read(REG_INT_STATUS, value);
      if (!value[4])
        report($sformatf("INT_STATUS %02h after a read cut by hresetn: ENTRY_WRITTEN, set after the last clear, is 0",
                         value[4:0]));
      quiesce();

      // READ AFTER A CMD WRITE
      // Slice 0's walk waits on its replay link, so the command stays busy and a second CMD write would be dropped.
      key = key_in_sets(16'h0091);
      send(0, fault(0, key));
      wait_accepted();
      quiesce();
      replay_held_command(key);
      // The acknowledge reads low again first, so the slave would raise a request at the cut edge.
      hwait(4);
      cut_read("a CMD write");
      reg_read(REG_INT_STATUS, value);
      if (value[1])
        report($sformatf("INT_STATUS %02h after a read cut by hresetn: CMD_DROPPED, the CMD write ran twice",
                         value[4:0]));
      replay_hold[0] = 0;
      wait_command();
      cwait(200);
      reg_expect(REG_INT_STATUS, 32'h0, {27'h0, INT_CMD_DROPPED | INT_CMD_DONE});
      driver_command(1, 1, make_key(16'h0090, 0));
      quiesce();
      $display("[%0t] hresetn cut a write at its data edge, which left FB_SIZE %08h, and two reads at their address %s",
               $realtime, size_after, $sformatf("edges; %0d edges skewed", skew_edges - emulated));
    endtask

    // ERROR CUT BY hresetn
    // The slave's levels are taken in the middle of each hclk cycle. Edges are placed by time from the edge that
    // sampled the ERROR transfer, because a wait on the hclk_fall event can return at a rising edge. The master
    // resets with hresetn and drives IDLE. The slave takes the reset at the second rising edge after it falls, so it
    // may still give the second ERROR cycle at the first, and from the second on it must be ready with OKAY. A run
    // stops at its first report, so the cycle trace is printed ahead of it.
    string cut_trace [$];

    function void cut_report(string message);
      foreach (cut_trace[i])
        $display("%s", cut_trace[i]);
      report(message);
    endfunction

    task error_cut_by_hresetn();
      for (int round = 0; round < 8; round++) begin
        bit [31:0]   held = $urandom;
        bit [31:0]   written = $urandom;
        bit          write = round % 2;
        string       kind = write ? "write" : "read";
        real         phase = hclk_period * (0.1 + 0.8 * (round / 2) / 3.0) + $urandom_range(50) / 1000.0;
        real         sampled;
        real         next_sample;
        longint      waits;
        ahb_transfer cut = new;
        ahb_transfer first = new;
        ahb_transfer second = new;
        ahb_transfer third = new;

        reg_write(REG_VPN_LO, held);
        hwait(2);
        start_transfer(cut, write, REG_VPN_LO, $urandom, 3'b001);
        while (cut.address_time == 0.0 && !cut.done)
          #(0.01);
        sampled = cut.address_time;
        cut_trace.delete();
        cut_trace.push_back($sformatf("round %0d, %s with hsize 1 sampled at %0.3f ns, hresetn falls %0.3f ns later",
                                      round, kind, sampled, phase));
        fork
          begin
            #(sampled + phase - $realtime);
            hresetn_drive = 1'b0;
            #((HCLK_RESET_MIN + 2) * hclk_period + $urandom_range(999) / 1000.0);
            hresetn_drive = 1'b1;
            // The master takes the address at the second rising edge after the release and the slave samples it
            // at the third.
            next_sample = sampled + ($ceil(($realtime - sampled) / hclk_period) + 2) * hclk_period;
            #(next_sample - 1.5 * hclk_period - $realtime);
            start_transfer(first, 0, REG_VPN_LO, 0);
            start_transfer(second, 1, REG_VPN_LO, written);
            start_transfer(third, 0, REG_VPN_LO, 0);
            finish_transfer(first);
            finish_transfer(second);
            finish_transfer(third);
          end
          begin
            #(sampled + hclk_period / 2.0 - $realtime);
            while (first.address_time == 0.0) begin
              cut_trace.push_back($sformatf("  %0.3f ns: hresetn %b, hreadyout %b, hresp %b", $realtime,
                                            hresetn_drive, hreadyout_now, hresp_now));
              if ($realtime < sampled + hclk_period) begin
                if (hreadyout_now || !hresp_now)
                  cut_report($sformatf("round %0d: no first ERROR cycle for a transfer with hsize 1", round));
              end else if ($realtime < sampled + 2.0 * hclk_period) begin
                if (!hreadyout_now)
                  cut_report($sformatf("round %0d: hreadyout low with hresetn low, %0.3f ns after it fell %s", round,
                                       $realtime - hresetn_fall_time, "in the first ERROR cycle"));
              end else if (!hreadyout_now || hresp_now) begin
                string level = hresetn_drive ? "high" : "low";
                cut_report($sformatf("round %0d: hreadyout %b, hresp %b with hresetn %s, %0.3f ns after it fell %s",
                                     round, hreadyout_now, hresp_now, level, $realtime - hresetn_fall_time,
                                     "in the first ERROR cycle"));
              end
              #(hclk_period);
            end
          end
        join

        if (first.address_time < next_sample - 0.01 || first.address_time > next_sample + 0.01)
          cut_report($sformatf("round %0d: bench placed the first access at %0.3f ns, meant %0.3f ns", round,
                               first.address_time, next_sample));
        if (first.error || first.aborted || first.rdata != held)
          cut_report($sformatf("round %0d: first read after the reset ended with %s, %08h, register held %08h", round,
                               first.error ? "ERROR" : "OKAY", first.rdata, held));
        waits = first.end_cycle - first.address_cycle - 1;
        if (waits < 4 || waits > 6)
          cut_report($sformatf("round %0d: first read after the reset got %0d wait states", round, waits));
        if (second.error || third.error || third.rdata != written)
          cut_report($sformatf("round %0d: write after the reset read back %08h with %s, wrote %08h", round,
                               third.rdata, (second.error || third.error) ? "ERROR" : "OKAY", written));
        hwait(4);
      end
      $display("[%0t] ERROR cut by hresetn at 8 phases", $realtime);
    endtask

    // SEEDED MIX
    task test_random();
      bit [60:0] pool [$];
      bit [15:0] asids [3] = '{16'h0100, 16'h0101, 16'h0102};
      int sizes [4] = '{8, 32, 128, 512};

      power_on();
      fb_setup({16'h0, 32'($urandom) & 32'hFFFF_FFE0}, sizes[$urandom_range(3)]);
      reg_write(REG_INT_ENABLE, {27'h0, 5'($urandom)});
      for (int i = 0; i < 24; i++)
        pool.push_back(key_in_sets(asids[$urandom_range(2)]));
      for (int phase = 0; phase < 10; phase++) begin
        longint start;
        for (int n = 0; n < SLICES; n++) begin
          offer_percent[n] = $urandom_range(100, 30);
          replay_percent[n] = $urandom_range(100, 20);
          for (int i = 0; i < $urandom_range(60, 10); i++)
            send(n, fault(n, ($urandom_range(4) == 0) ? key_in_sets(asids[$urandom_range(2)]) : pool[$urandom_range(23)],
                          ($urandom_range(9) == 0) ? $urandom_range(15) : -1));
        end
        set_axi($urandom_range(100, 20), $urandom_range(100, 20), 1, $urandom_range(40, 1));
        if ($urandom_range(2) == 0)
          inject[write_number + $urandom_range(20, 1)] = $urandom_range(1) ? 2'b10 : 2'b11;
        if ($urandom_range(3) == 0)
          inject[write_number + $urandom_range(20, 1)] = 2'b01;
        refault_enable = $urandom_range(1);
        foreach (pool[i])
          if ($urandom_range(1))
            mapped[pool[i]] = 1;
        drv_mode = $urandom_range(1) ? DRIVER_REPLAY : DRIVER_CANCEL;
        start = cycle;
        while (cycle - start < 600) begin
          driver_service();
          case ($urandom_range(5))
            0: if (drv_todo.size() > 0) begin
                 bit [60:0] key = drv_todo.pop_front();
                 drv_listed.delete(key);
                 mapped[key] = 1;
                 driver_command(drv_mode == DRIVER_CANCEL, 0, key);
               end
            1: driver_command($urandom_range(1), 1, make_key(asids[$urandom_range(2)], 0));
            default: hwait($urandom_range(20));
          endcase
        end
        if (seed % 2 == 0 && phase == 4) begin
          $display("[%0t] rst_n in the mix", $realtime);
          pulse_clk_reset($urandom_range(999) / 1000.0);
          drv_size = 0;
          wait_registers();
          fb_setup({16'h0, 32'($urandom) & 32'hFFFF_FFE0}, sizes[$urandom_range(3)]);
          reg_write(REG_INT_ENABLE, {27'h0, 5'($urandom)});
          wait_links_up();
        end
        if (seed % 2 == 1 && phase == 6) begin
          $display("[%0t] hresetn in the mix", $realtime);
          pulse_hclk_reset($urandom_range(999) / 1000.0);
          hwait(4);
        end
        refault_enable = 0;
        drv_mode = DRIVER_COLLECT;
        drv_todo.delete();
        drv_listed.delete();
      end
      checkpoint("mix");
      final_cleanup();
    endtask

    // RUN SELECTION
    task run(string name, int run_seed);
      seed = run_seed;
      defaults();
      case (name)
        "workload":     test_workload();
        "replay":       test_replay();
        "command":      test_command();
        "full":         test_full();
        "axi_error":    test_axi_error();
        "ahb":          test_ahb();
        "reset_clk":    test_reset_clk();
        "reset_bridge": test_reset_bridge();
        "filter":       test_filter();
        "marker":       test_marker();
        "sensor":       test_sensor();
        "random":       test_random();
        default:        report($sformatf("unknown run %s", name));
      endcase
    endtask

  endclass

endpackage
