`timescale 1ns/1ps

module pfu_tb;

  import pfu_ref_pkg::*;
  import pfu_agents_pkg::*;
  import pfu_runs_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk is asynchronous to clk, so it starts at an odd phase.
  initial begin
    hclk = 1'b0;
    hclk_period = 2.0;
    #(0.37);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(negedge clk) begin
    cycle++;
    if (model != null)
      model.cycle = cycle;
  end

  always @(negedge hclk) begin
    hcycle++;
    -> hclk_fall;
  end

  always @(posedge clk)
    -> clk_rise;

  always @(posedge hclk)
    -> hclk_rise;

  assign rst_n = rst_drive;
  assign hresetn = hresetn_drive;

  // DESIGN
  logic        fault_valid [SLICES];
  logic        fault_ready [SLICES];
  logic [95:0] fault_record [SLICES];
  logic        replay_valid [SLICES];
  logic        replay_ready [SLICES];
  logic [31:0] replay_record [SLICES];

  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [11:0]  scan_out;

  pfu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out),
    .fault0_valid   (fault_valid[0]),
    .fault0_ready   (fault_ready[0]),
    .fault0_record  (fault_record[0]),
    .fault1_valid   (fault_valid[1]),
    .fault1_ready   (fault_ready[1]),
    .fault1_record  (fault_record[1]),
    .fault2_valid   (fault_valid[2]),
    .fault2_ready   (fault_ready[2]),
    .fault2_record  (fault_record[2]),
    .fault3_valid   (fault_valid[3]),
    .fault3_ready   (fault_ready[3]),
    .fault3_record  (fault_record[3]),
    .replay0_valid  (replay_valid[0]),
    .replay0_ready  (replay_ready[0]),
    .replay0_record (replay_record[0]),
    .replay1_valid  (replay_valid[1]),
    .replay1_ready  (replay_ready[1]),
    .replay1_record (replay_record[1]),
    .replay2_valid  (replay_valid[2]),
    .replay2_ready  (replay_ready[2]),
    .replay2_record (replay_record[2]),
    .replay3_valid  (replay_valid[3]),
    .replay3_ready  (replay_ready[3]),
    .replay3_record (replay_record[3]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq)
  );

  // BUS MODELS
  for (genvar n = 0; n < SLICES; n++) begin : units
    pfu_unit_group #(.LINK(n)) u_group (
      .clk           (clk),
      .rst_n         (rst_n),
      .fault_valid   (fault_valid[n]),
      .fault_ready   (fault_ready[n]),
      .fault_record  (fault_record[n]),
      .replay_valid  (replay_valid[n]),
      .replay_ready  (replay_ready[n]),
      .replay_record (replay_record[n])
    );
  end

  pfu_axi_slave u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  pfu_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // PORT LEVELS FOR THE RUNS
  always @* begin
    for (int n = 0; n < SLICES; n++) begin
      fault_ready_now[n] = fault_ready[n];
      replay_valid_now[n] = replay_valid[n];
    end
    irq_now = irq;
    hreadyout_now = ahb_hreadyout;
    hresp_now = ahb_hresp;
  end

  // RESET RULES AT THE PORTS
  int reset_edges = 0;
  int hreset_edges = 0;
  bit hresetn_was_high = 0;

  always @(posedge hclk) begin
    if (!rst_n || !hresetn)
      last_reset_hcycle = hcycle;
    if (!hresetn) begin
      hreset_edges++;
      // The slave takes the reset at the second edge, so its levels are judged from the third; from power-up its
      // hresp is OKAY one edge later. A master that runs on gets ERROR for what it starts, which its own checks
      // follow.
      if (hreset_edges > 2 && !master_in_reset &&
          (!ahb_hreadyout || ahb_hresp && (hresetn_was_high || hreset_edges > 3)))
        report("AHB slave not ready with OKAY while hresetn is low");
    end else begin
      hreset_edges = 0;
      hresetn_was_high = 1;
    end
  end

  always @(posedge clk) begin
    bit any;
    any = axi_awvalid && axi_awready || axi_wvalid && axi_wready || axi_bvalid && axi_bready;
    for (int n = 0; n < SLICES; n++)
      any |= fault_valid[n] && fault_ready[n] || replay_valid[n] && replay_ready[n];
    if (any)
      last_activity = cycle;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > RESET_GRACE) begin
        outputs_settled = 1;
        for (int n = 0; n < SLICES; n++) begin
          if (fault_ready[n])
            report($sformatf("fault%0d_ready high while rst_n is low", n));
          if (replay_valid[n])
            report($sformatf("replay%0d_valid high while rst_n is low", n));
        end
        if (axi_awvalid || axi_wvalid)
          report("AXI valid high while rst_n is low");
      end
    end else begin
      reset_edges = 0;
      if (cycle - release_cycle > 8 && !axi_bready)
        report("axi_bready low with the clk domain out of reset");
      for (int n = 0; n < SLICES; n++) begin
        if (fault_ready[n] && !link_up[n]) begin
          link_up[n] = 1;
          if (ready_check) begin
            longint wait_cycles;
            wait_cycles = cycle - release_cycle;
            if (wait_cycles < READY_CYCLES || wait_cycles > READY_CYCLES + 1)
              report($sformatf("fault%0d_ready rose %0d cycles after rst_n, the specification gives %0d", n,
                               wait_cycles, READY_CYCLES));
            if (sweep_min == 0 || wait_cycles < sweep_min)
              sweep_min = int'(wait_cycles);
            if (wait_cycles > sweep_max)
              sweep_max = int'(wait_cycles);
          end
        end
        if (!link_up[n] && replay_valid[n])
          report($sformatf("replay%0d_valid high before the slice's sweep ended", n));
        if (ready_check && !link_up[n] && cycle - release_cycle == READY_CYCLES + 2)
          report($sformatf("fault%0d_ready still low %0d cycles after rst_n", n, READY_CYCLES + 2));
      end
      if (!(link_up[0] && link_up[1] && link_up[2] && link_up[3]) && (axi_awvalid || axi_wvalid))
        report("AXI valid high before the sweeps ended");
    end
  end

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge hresetn)
    hresetn_rise_time = $realtime;

  always @(negedge hresetn)
    hresetn_fall_time = $realtime;

`ifdef PFU_RESET_SKEW
  // hresetn SKEW AT THE SLAVE
  // Built with +define+PFU_RESET_SKEW only, since it reaches inside the design. A slave reset that falls within
  // SKEW_WINDOW before an hclk edge comes combinationally from the pin, and each endpoint may take that edge either
  // way. The emulation takes the worst split: the slave's flops run on while both held-value gates close, for that
  // one edge. A reset that changes only just after an edge is a register's output and is left alone.
  localparam real SKEW_WINDOW = 0.1;
  real last_hclk_rise;
  bit  skew_hold;

  always @(posedge hclk)
    last_hclk_rise = $realtime;

  // A released net keeps its last value in this simulator until a driver input moves, so the slave's reset is
  // forced to follow the pin after the edge and released only once it holds the pin's low level.
  always @(negedge dut.u_ahb_slave.hrst_n) begin
    real lead;
    lead = last_hclk_rise + hclk_period - $realtime;
    if (lead > 0.001 && lead < SKEW_WINDOW) begin
      skew_hold = 1'b1;
      force dut.u_ahb_slave.hrst_n = skew_hold | hresetn;
      force dut.u_ahb_slave.address_load = 1'b0;
      force dut.u_ahb_slave.wdata_load = 1'b0;
      skew_edges++;
      $display("[%0t] slave reset fell %0.3f ns before an hclk edge: flops run on, held-value gates closed", $realtime,
               lead);
      @(posedge hclk);
      #(0.01);
      skew_hold = 1'b0;
      #(0.01);
      release dut.u_ahb_slave.hrst_n;
      release dut.u_ahb_slave.address_load;
      release dut.u_ahb_slave.wdata_load;
    end
  end
`endif

  // Every replay record of a command is accepted by CMD_DONE, and none leaves outside a command.
  always @(posedge clk)
    if (rst_n && model != null && !model.command_active)
      for (int n = 0; n < SLICES; n++)
        if (replay_valid[n])
          report($sformatf("replay%0d_valid high with no command running (%08h)", n, replay_record[n]));

  // Units resend every request that the reset discarded, ahead of what they had not sent yet.
  always @(posedge rst_n) begin
    pfu_request discarded[$];
    if (model != null) begin
      model.clk_reset(discarded);
      for (int i = discarded.size() - 1; i >= 0; i--) begin
        pfu_request request;
        request = discarded[i];
        send_first(request.link, make_record(request.key, request.record[63:61], request.record[67:64], new_tag()));
      end
      model.clk_released();
    end
    release_cycle = cycle;
    rst_rise_time = $realtime;
    for (int n = 0; n < SLICES; n++) begin
      link_up[n] = 0;
      first_ready_cycle[n] = -1;
      first_accept_cycle[n] = -1;
    end
  end

  // THROUGHPUT WINDOWS
  // Counted at the falling edge, where the handshakes of the next rising edge are settled.

  always @(negedge clk) begin
    int taken;
    taken = 0;
    for (int n = 0; n < SLICES; n++)
      taken += (fault_valid[n] && fault_ready[n]);

    if (release_on_empty && model != null)
      for (int n = 0; n < SLICES; n++)
        if (empty_armed[n] && model.outstanding[n] == 0) begin
          link_hold[n] = 0;
          empty_armed[n] = 0;
        end

    if (record_window_armed && !record_window_on && taken == SLICES) begin
      record_window_on = 1;
      record_window_cycles = 0;
      record_window_count = 0;
      foreach (occupancy_start[n])
        occupancy_start[n] = model.outstanding[n];
    end
    if (record_window_on && !record_window_done) begin
      record_window_count += taken;
      record_window_cycles++;
      if (record_window_cycles == RECORD_WINDOW) begin
        record_window_done = 1;
        foreach (occupancy_end[n])
          occupancy_end[n] = model.outstanding[n] + (fault_valid[n] && fault_ready[n]);
      end
    end

    if (entry_window_armed && !entry_window_on && axi_wvalid && axi_wready) begin
      entry_window_on = 1;
      entry_window_cycles = 0;
      entry_window_count = 0;
    end
    if (entry_window_on && !entry_window_done) begin
      entry_window_count += (axi_wvalid && axi_wready);
      entry_window_cycles++;
      if (entry_window_cycles == ENTRY_WINDOW) begin
        entry_window_done = 1;
        backlog_end = model.count_new_pages - model.count_landed;
      end
    end
  end

  // RUN SELECTION
  string   test_name;
  int      seed;
  longint  watchdog_ns;
  pfu_runs runs;

  initial begin
    model = new;
    runs = new;
    rst_drive = 1'b0;
    hresetn_drive = 1'b0;
    for (int n = 0; n < SLICES; n++) begin
      first_ready_cycle[n] = -1;
      first_accept_cycle[n] = -1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("[%0t] run %s seed %0d, clk %0.3f ns, hclk %0.3f ns", $realtime, test_name, seed, clk_period,
             hclk_period);
    runs.run(test_name, seed);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("[%0t] FIGURE cycles %0d", $realtime, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d model errors, %0d bench errors", model.errors, bench_errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 400000;
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL: watchdog, run %s still going at %0d ns", test_name, watchdog_ns);
    report("watchdog");
    $finish;
  end

endmodule
