package pfu_agents_pkg;

  import pfu_ref_pkg::*;

  pfu_ref     model;
  longint     cycle;                   // clk edges
  longint     hcycle;                  // hclk edges
  int         bench_errors;
  longint     last_activity;           // cycle of the last handshake anywhere

  function automatic void report(string message);
    bench_errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS, RESETS AND PORT LEVELS
  real        clk_period;
  real        hclk_period;
  event       clk_rise;
  event       hclk_rise;
  event       hclk_fall;
  bit         rst_drive;
  bit         hresetn_drive;
  bit         fault_ready_now[SLICES];
  bit         replay_valid_now[SLICES];
  bit         irq_now;
  bit         hreadyout_now;
  bit         hresp_now;

  // RESET RULES
  longint     last_reset_hcycle;
  longint     release_cycle;
  bit         link_up[SLICES];
  bit         ready_check;
  int         sweep_min;
  int         sweep_max;

  // THROUGHPUT WINDOWS
  localparam int RECORD_WINDOW = 224;
  localparam int ENTRY_WINDOW  = 240;

  bit         release_on_empty;
  bit         empty_armed[SLICES];
  bit         record_window_armed;
  bit         record_window_on;
  bit         record_window_done;
  int         record_window_cycles;
  longint     record_window_count;
  int         occupancy_start[SLICES];
  int         occupancy_end[SLICES];
  bit         entry_window_armed;
  bit         entry_window_on;
  bit         entry_window_done;
  int         entry_window_cycles;
  longint     entry_window_count;
  longint     backlog_end;

  // COMPUTE UNITS
  class link_item;
    bit [95:0] record;
    longint    not_before;             // first cycle it may be offered
  endclass

  link_item   link_queue[SLICES][$];
  int         offer_percent[SLICES];
  bit         link_hold[SLICES];
  int         replay_percent[SLICES];
  bit         replay_hold[SLICES];
  longint     accepted_total[SLICES];
  longint     replays_total[SLICES];
  longint     first_ready_cycle[SLICES];
  longint     first_accept_cycle[SLICES];
  longint     last_replay_cycle[SLICES];
  bit         refault_enable;
  bit         mapped[bit [60:0]];
  int         refaults;
  int         tag_counter;

  // AXI SLAVE
  int         aw_ready_percent;
  int         w_ready_percent;
  int         b_latency_min;
  int         b_latency_max;
  bit [1:0]   inject[int];             // write number to response
  int         write_number;
  bit [255:0] memory[longint];         // by address bits 47:5
  int         axi_in_flight;
  longint     aw_count;
  bit         error_seen;

  // AHB MASTER
  class ahb_transfer;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        select;                 // 0: to the other slave on the bus
    int        other_waits;
    bit        done;
    bit        error;
    bit        aborted;
    bit [31:0] rdata;
    longint    address_cycle;          // hclk edge that took the address
    longint    end_cycle;
    longint    address_clk;            // clk count at that edge
    longint    end_clk;
    real       address_time;
    real       drive_time;             // edge that put its address on the bus
    bit        behind;                 // address phase overlapped a data phase of this slave
  endclass

  bit         master_in_reset = 0;     // the master runs on through hresetn
  bit         outputs_settled = 0;     // rst_n has acted on the design's outputs
  real        hresetn_rise_time;
  real        hresetn_fall_time;
  real        rst_fall_time;
  real        rst_rise_time;
  int         skew_edges;              // hclk edges taken with the slave's reset skewed

  ahb_transfer ahb_queue[$];

  function automatic bit [27:0] new_tag();
    tag_counter++;
    return tag_counter[27:0];
  endfunction

  function automatic void send(int link, bit [95:0] record, longint not_before = 0);
    link_item item = new;
    item.record = record;
    item.not_before = not_before;
    link_queue[link].push_back(item);
  endfunction

  function automatic void send_first(int link, bit [95:0] record);
    link_item item = new;
    item.record = record;
    item.not_before = 0;
    link_queue[link].push_front(item);
  endfunction

  function automatic int queued();
    int total = 0;
    foreach (link_queue[s])
      total += link_queue[s].size();
    return total;
  endfunction

endpackage
