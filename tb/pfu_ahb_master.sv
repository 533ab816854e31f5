module pfu_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,          // bus ready, from the slave in data phase
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import pfu_agents_pkg::*;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;

  ahb_transfer address_phase;
  ahb_transfer data_phase;
  bit          data_busy;              // data_phase holds a transfer
  logic        data_select;            // data phase is the PFU's
  logic        other_ready;
  int          other_waits;
  bit          error_first;            // last edge saw the first ERROR cycle
  int          idle_select_percent;

  assign hready = data_select ? hreadyout : other_ready;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    data_select = 1'b0;
    other_ready = 1'b1;
    other_waits = 0;
    idle_select_percent = 30;
  end

  task automatic abort_all();
    if (address_phase != null) begin
      address_phase.aborted = 1;
      address_phase.done = 1;
    end
    if (data_phase != null) begin
      data_phase.aborted = 1;
      data_phase.done = 1;
    end
    address_phase = null;
    data_phase = null;
    data_busy = 0;
  endtask

  always @(posedge hclk) begin
    bit ready_now;
    bit response_now;
    ready_now = hready;
    response_now = data_select && hresp;

    if (!hresetn && !master_in_reset) begin
      abort_all();
      hsel <= 1'b0;
      htrans <= IDLE;
      data_select <= 1'b0;
      other_ready <= 1'b1;
      error_first = 0;
    end else begin
      // SLAVE RESPONSE RULES
      if (error_first && !(response_now && ready_now))
        report("AHB ERROR response not two cycles long");
      if (response_now && ready_now && !error_first)
        report("AHB ERROR response ended without its first cycle");
      if (data_select && !data_busy && (!hreadyout || hresp))
        report("AHB slave not zero-wait OKAY for an IDLE transfer");
      error_first = response_now && !ready_now;

      if (ready_now) begin
        // DATA PHASE ENDS
        if (data_phase != null) begin
          data_phase.rdata = data_select ? hrdata : 32'h0;
          data_phase.error = response_now;
          data_phase.end_cycle = hcycle;
          data_phase.end_clk = cycle;
          data_phase.done = 1;
        end

        // ADDRESS PHASE ENDS
        data_phase = address_phase;
        data_busy = address_phase != null;
        data_select <= hsel;
        if (data_phase != null) begin
          data_phase.address_cycle = hcycle;
          data_phase.address_clk = cycle;
          data_phase.address_time = $realtime;
          if (data_phase.write)
            hwdata <= data_phase.wdata;
          else
            hwdata <= $urandom;
          other_waits = data_phase.select ? 0 : data_phase.other_waits;
        end
        other_ready <= (other_waits == 0);

        // NEXT ADDRESS PHASE
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          address_phase.drive_time = $realtime;
          address_phase.behind = data_phase != null && data_phase.select;
          hsel <= address_phase.select;
          haddr <= address_phase.address;
          htrans <= NONSEQ;
          hwrite <= address_phase.write;
          hsize <= address_phase.size;
        end else begin
          address_phase = null;
          hsel <= ($urandom_range(99) < idle_select_percent);
          haddr <= 12'($urandom);
          htrans <= IDLE;
          hwrite <= 1'($urandom);
          hsize <= 3'b010;
        end
      end else begin
        // The master may drop its next transfer in the first ERROR cycle.
        if (response_now && address_phase != null) begin
          ahb_queue.push_front(address_phase);
          address_phase = null;
          htrans <= IDLE;
          hsel <= 1'b0;
        end
        if (other_waits > 0)
          other_waits--;
        other_ready <= (other_waits == 0);
      end
    end
  end

endmodule
