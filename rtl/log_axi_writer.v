// AXI4 write master that copies staged entries into the fault buffer in memory.
module log_axi_writer (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              test_mode,
  input              phase_odd,
  input              fb_enable,
  input      [47:5]  fb_base,
  input      [19:0]  fb_size,
  input      [19:0]  fb_get,
  output     [19:0]  fb_put,
  input              err_clear,
  output reg         err_active,
  output reg [1:0]   err_resp,
  output reg         evt_entry,
  input              available,
  input      [255:0] read_data,
  output             read,
  output             advance,
  output             free,
  output             rewind,
  output reg         axi_awvalid,
  input              axi_awready,
  output     [47:0]  axi_awaddr,
  output reg         axi_wvalid,
  input              axi_wready,
  output reg [255:0] axi_wdata,
  input              axi_bvalid,
  output reg         axi_bready,
  input      [1:0]   axi_bresp
);

  // Indices run 0 to fb_size - 1. Each pointer keeps its successor in a register, so the
  // full test and the advance need no increment in the cycle that uses them.

  reg          enable;
  reg  [47:5]  base;
  reg  [19:0]  size;
  reg  [19:0]  get;
  reg  [19:0]  size_last;       // fb_size - 1, the index that wraps
  reg  [47:25] base_high_step;  // base bits 47:25 plus one

  reg  [19:0] put;
  reg  [19:0] put_next;
  reg  [19:0] issue;
  reg  [19:0] issue_next;
  reg  [6:0]  outstanding;
  reg         advanced;     // a write was loaded in the last cycle and is not yet counted
  reg         clear_pending;
  reg         read_pending;
  reg         response;
  reg  [1:0]  response_code;
  reg         moved;        // FB_BASE or FB_SIZE changed while ENABLE was 0

  wire        size_ok;
  wire        outstanding_zero;
  wire        moving;
  wire        reload;
  wire        resume;
  wire        accepted;
  wire        failed;
  wire        room;
  wire        address_free;
  wire        data_free;

  wire [19:0] put_step_source;
  wire [19:0] put_step;
  wire [19:0] issue_step;

  reg  [20:0] address_low;  // base bits 24:5 plus issue, with its carry
  wire        address_clk;
  wire        data_clk;
  reg  [47:5] address;

  // CONFIGURATION PORT REGISTERS
  // FB_BASE and FB_SIZE are static while ENABLE is 1, so the derived copies may lag a cycle.
  always @(posedge clk) begin
    base <= fb_base;
    size <= fb_size;
    get <= fb_get;
    size_last <= size - 20'd1;
    base_high_step <= base[47:25] + 23'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      enable <= 1'b0;
    else
      enable <= fb_enable;
  end

  // MOVE
  // A change of FB_BASE or FB_SIZE while ENABLE is 0 moves the buffer. PUT and the issue
  // pointer then follow GET in every cycle with nothing outstanding, until ENABLE is set
  // again. Without a move they keep their values, so every answered entry stays below PUT.
  assign moving = (fb_base != base) | (fb_size != size);

  always @(posedge clk) begin
    if (!rst_n)
      moved <= 1'b0;
    else if (enable)
      moved <= 1'b0;
    else if (moving)
      moved <= 1'b1;
  end

  // CONDITIONS
  assign size_ok = |size[19:1];
  assign outstanding_zero = (outstanding == 7'd0) & ~advanced;
  assign reload = ~enable & moved & outstanding_zero & ~response;
  assign resume = err_active & clear_pending & outstanding_zero & ~response;
  assign accepted = response & ~response_code[1] & ~err_active;
  assign failed = response & response_code[1] & ~err_active;
  assign room = issue_next != get;

  // ISSUE
  // The staging read is made on every even cycle that may issue. Its data is taken on the
  // odd cycle only when both channel registers are free, and read again otherwise.
  assign read = ~phase_odd & available & enable & size_ok & ~err_active & ~failed & room;
  assign address_free = ~axi_awvalid | axi_awready;
  assign data_free = ~axi_wvalid | axi_wready;
  assign advance = read_pending & enable & ~err_active & ~failed & address_free & data_free;
  assign free = accepted;
  assign rewind = resume;

  always @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read;
  end

  // POINTER STEPS
  assign put_step_source = reload ? get : put_next;
  assign put_step = (put_step_source == size_last) ? 20'd0 : put_step_source + 20'd1;
  assign issue_step = (issue_next == size_last) ? 20'd0 : issue_next + 20'd1;

  // PUT
  always @(posedge clk) begin
    if (!rst_n) begin
      put <= 20'd0;
      put_next <= 20'd1;
    end else if (reload) begin
      put <= get;
      put_next <= put_step;
    end else if (accepted) begin
      put <= put_next;
      put_next <= put_step;
    end
  end

  assign fb_put = put;

  // ISSUE POINTER
  always @(posedge clk) begin
    if (!rst_n) begin
      issue <= 20'd0;
      issue_next <= 20'd1;
    end else if (reload) begin
      issue <= get;
      issue_next <= put_step;
    end else if (resume) begin
      issue <= put;
      issue_next <= put_next;
    end else if (advance) begin
      issue <= issue_next;
      issue_next <= issue_step;
    end
  end

  // OUTSTANDING WRITES
  // Bounded by the 64 staged entries, since an entry is issued at most once until an error.
  // A write is counted a cycle after it loads, which keeps the ready inputs out of the adder.
  always @(posedge clk) begin
    if (!rst_n)
      advanced <= 1'b0;
    else
      advanced <= advance;
  end

  always @(posedge clk) begin
    if (!rst_n)
      outstanding <= 7'd0;
    else if (advanced & ~response)
      outstanding <= outstanding + 7'd1;
    else if (~advanced & response)
      outstanding <= outstanding - 7'd1;
  end

  // ERROR
  always @(posedge clk) begin
    if (!rst_n) begin
      err_active <= 1'b0;
      err_resp <= 2'b00;
    end else if (failed) begin
      err_active <= 1'b1;
      err_resp <= response_code;
    end else if (resume) begin
      err_active <= 1'b0;
    end
  end

  // A clear that arrives while no error is active is ignored, so it never cancels a later error.
  always @(posedge clk) begin
    if (!rst_n)
      clear_pending <= 1'b0;
    else if (resume)
      clear_pending <= 1'b0;
    else if (err_clear & err_active)
      clear_pending <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      evt_entry <= 1'b0;
    else
      evt_entry <= accepted;
  end

  // WRITE ADDRESS CHANNEL
  always @(posedge clk) begin
    if (!port_rst_n)
      axi_awvalid <= 1'b0;
    else if (advance)
      axi_awvalid <= 1'b1;
    else if (axi_awready)
      axi_awvalid <= 1'b0;
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_mode),
    .gated_clk  (address_clk)
  );

  // The low sum is registered every cycle. The issue pointer is stable for a cycle before
  // any advance, so the sum is current when the address register loads.
  always @(posedge clk) begin
    address_low <= {1'b0, base[24:5]} + {1'b0, issue};
  end

  always @(posedge address_clk) begin
    address <= {address_low[20] ? base_high_step : base[47:25], address_low[19:0]};
  end

  assign axi_awaddr = {address, 5'b00000};

  // WRITE DATA CHANNEL
  always @(posedge clk) begin
    if (!port_rst_n)
      axi_wvalid <= 1'b0;
    else if (advance)
      axi_wvalid <= 1'b1;
    else if (axi_wready)
      axi_wvalid <= 1'b0;
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  always @(posedge data_clk) begin
    axi_wdata <= read_data;
  end

  // WRITE RESPONSE CHANNEL
  always @(posedge clk) begin
    if (!port_rst_n)
      axi_bready <= 1'b0;
    else
      axi_bready <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      response <= 1'b0;
    else
      response <= axi_bvalid & axi_bready;
  end

  always @(posedge clk) begin
    response_code <= axi_bresp;
  end

endmodule
