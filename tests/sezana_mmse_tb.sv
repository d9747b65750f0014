// Sezana-MMSE top-level testbench

module sezana_mmse_tb;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int INPUT_DEPTH = 8192;
  localparam int OUTPUT_DEPTH = 8192;
  localparam int VECTORS = 24;
  localparam int GROUP_DEPTH = OUTPUT_DEPTH / VECTORS + 1;
  localparam logic [31:0] MAGIC = 32'h5E2A_0001;
`ifdef MMSE_LANES
  localparam int LANES = `MMSE_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam logic [31:0] ID_VALUE = 32'h53A7_0000 | (LANES << 4);

  // script operations
  localparam logic [7:0] OP_HEAD = 8'h00;
  localparam logic [7:0] OP_INPUT_LIMIT = 8'h01;
  localparam logic [7:0] OP_WAIT_INPUT = 8'h02;
  localparam logic [7:0] OP_EXPECT = 8'h03;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h04;
  localparam logic [7:0] OP_SKIP = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h06;
  localparam logic [7:0] OP_READ = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0A;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h0B;
  localparam logic [7:0] OP_FABRIC_RELEASE = 8'h0C;
  localparam logic [7:0] OP_BOTH_RESETS = 8'h0D;
  localparam logic [7:0] OP_READY = 8'h0E;
  localparam logic [7:0] OP_IDLE_CORE = 8'h0F;
  localparam logic [7:0] OP_IDLE_FABRIC = 8'h10;
  localparam logic [7:0] OP_WAIT_VALID = 8'h11;
  localparam logic [7:0] OP_QUIET = 8'h12;
  localparam logic [7:0] OP_IGNORED_WRITE = 8'h13;
  localparam logic [7:0] OP_WRITE_READ = 8'h14;
  localparam logic [7:0] OP_READ_ID = 8'h15;
  localparam logic [7:0] OP_FIGURE = 8'h16;
  localparam logic [7:0] OP_WATCHDOG = 8'h17;
  localparam logic [7:0] OP_NOTE = 8'h18;
  localparam logic [7:0] OP_READS_THROUGH_RESET = 8'h19;
  localparam logic [7:0] OP_PROBE_AFTER_RESET = 8'h1A;
  localparam logic [7:0] OP_INPUT_OPENS = 8'h1B;
  localparam logic [7:0] OP_END = 8'h1F;

  // m_axis_tready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_UNTIL = 3;

  // AHB-Lite
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam int WAIT_STATE_WINDOW = 6;
  localparam int RELEASE_EDGES = 3;
  localparam realtime FABRIC_PHASE = 0.37ns;

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real core_period_ns;
  realtime core_period;
  realtime fabric_period;
  realtime core_reset_time;
  realtime fabric_reset_time;

  // ports
  logic [127:0] s_axis_tdata;
  logic [8:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;
  logic m_axis_tready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // case data
  logic [135:0] script [0:SCRIPT_DEPTH-1];
  logic [159:0] stimulus [0:INPUT_DEPTH-1];
  logic [143:0] expected [0:OUTPUT_DEPTH-1];
  string test_name;
  int input_count;
  int output_count;
  int step_count;

  // bench state
  bit failed;
  bit finished;
  bit checking;
  longint unsigned cycle;
  longint unsigned fabric_cycle;
  longint unsigned watchdog_limit;
  longint unsigned fabric_release_cycle;
  int input_limit;
  int input_index;
  int idle_left;
  int flush_requests;
  int flush_seen;
  int flush_target;
  int out_index;
  int out_ceiling;
  int skip_requests;
  int skip_seen;
  int skip_target;
  int ready_mode;
  int ready_argument;
  logic [31:0] random_state;
  logic holding;
  logic [127:0] held_data;
  logic [8:0] held_user;
  logic held_last;
  longint unsigned group_end [0:GROUP_DEPTH-1];
  realtime group_end_time [0:GROUP_DEPTH-1];

  // internal resets as the pins define them, counted in rising edges since release
  int core_edges_released;
  int fabric_edges_released;
  int fabric_resets;

  // register port bus state
  typedef struct packed {
    logic ignored;
    logic later;
    logic [31:0] data;
  } read_record_t;

  logic own_data_phase;
  logic read_data_phase;
  logic read_ignored;
  logic read_later;
  bit fabric_settled;
  bit recording;
  int recorded_resets;
  read_record_t read_records [$];

  sezana_mmse dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The other slaves on the bus take every transfer with no wait state. hready follows this slave only in its
  // data phases.
  assign hready = own_data_phase ? hreadyout : 1'b1;

  task automatic fail(input string message);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, cycle, $realtime / 1ns);
    end
    $finish;
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    core_period = core_period_ns * 1ns;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the fabric clock off the core edges to keep the two domains visibly asynchronous.
  initial begin
    fabric_clk = 1'b0;
    fabric_period = 2.5ns;
    #(FABRIC_PHASE);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // cycle counters and watchdog
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_limit));
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // input stream driver
  always @(posedge core_clk) begin
    int index;
    int left;
    index = input_index;
    left = idle_left;
    if (s_axis_tvalid && s_axis_tready) begin
      index = input_index + 1;
      left = int'(stimulus[index][159:144]);
    end else if (!s_axis_tvalid && left > 0) begin
      left = left - 1;
    end
    if (flush_requests != flush_seen) begin
      flush_seen <= flush_requests;
      index = flush_target;
      left = 0;
    end
    input_index <= index;
    idle_left <= left;
    s_axis_tvalid <= index < input_limit && left == 0;
    s_axis_tdata <= stimulus[index][127:0];
    s_axis_tuser <= stimulus[index][136:128];
    s_axis_tlast <= stimulus[index][140];
  end

  // output stream checker
  always @(posedge core_clk) begin
    int index;
    int released;
    logic [143:0] beat;
    logic [31:0] shuffled;
    index = out_index;
    if (skip_requests != skip_seen) begin
      skip_seen <= skip_requests;
      index = skip_target;
    end

    // The internal core reset covers every edge while the pin is low and the two edges after it rises.
    released = !core_rst_n ? 0 : core_edges_released < RELEASE_EDGES ? core_edges_released + 1 : RELEASE_EDGES;
    core_edges_released <= released;
    if (checking && released < RELEASE_EDGES) begin
      if (m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid is high in the core reset (%0d edges after release)", released));
      end
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready is high in the core reset (%0d edges after release)", released));
      end
      holding <= 1'b0;
    end else if (checking) begin
      if (holding && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tuser != held_user
                      || m_axis_tlast != held_last)) begin
        fail($sformatf("output beat %0d changed before it was accepted: held tuser %03h tlast %0d tdata %032h, now tvalid %0d tuser %03h tlast %0d tdata %032h",
                       index, held_user, held_last, held_data, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                       m_axis_tdata));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (index >= out_ceiling) begin
          fail($sformatf("unexpected output beat after %0d expected beats: tuser %03h tlast %0d tdata %032h",
                         index, m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end
        beat = expected[index];
        if (m_axis_tdata != beat[127:0] || m_axis_tuser != beat[136:128] || m_axis_tlast != beat[140]) begin
          fail($sformatf("output beat %0d (group %0d of the stream, vector %0d) mismatch: expected tuser %03h tlast %0d tdata %032h, got tuser %03h tlast %0d tdata %032h",
                         index, index / VECTORS, index % VECTORS, beat[136:128], beat[140], beat[127:0],
                         m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end
        if (beat[140]) begin
          group_end[index / VECTORS] <= cycle;
          group_end_time[index / VECTORS] <= $realtime;
        end
        index = index + 1;
      end
      holding <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_user <= m_axis_tuser;
      held_last <= m_axis_tlast;
    end
    out_index <= index;

    // choose tready for the next cycle
    shuffled = random_state ^ (random_state << 13);
    shuffled = shuffled ^ (shuffled >> 17);
    shuffled = shuffled ^ (shuffled << 5);
    random_state <= shuffled;
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= int'(shuffled % 100) < ready_argument;
      READY_UNTIL: m_axis_tready <= index < ready_argument;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // Check that both stream handshakes drop as soon as core_rst_n falls, before any clock edge.
  always @(negedge core_rst_n) begin
    #(core_period * 0.02);
    if (checking && s_axis_tready) begin
      fail("s_axis_tready stays high after core_rst_n falls");
    end
    if (checking && m_axis_tvalid) begin
      fail("m_axis_tvalid stays high after core_rst_n falls");
    end
  end

  // register port monitor
  always @(posedge fabric_clk) begin
    int released;
    bit in_reset;
    released = !fabric_rst_n ? 0 : fabric_edges_released < RELEASE_EDGES ? fabric_edges_released + 1 : RELEASE_EDGES;
    in_reset = released < RELEASE_EDGES;
    if (checking) begin
      if (hresp) begin
        fail("hresp is not OKAY");
      end
      if (!in_reset && !hreadyout) begin
        fail("hreadyout is low outside the fabric reset");
      end

      // Judge hrdata only once a reset edge has cleared the state the flops started in. A transfer sampled
      // in the fabric reset is ignored, and its data phase reads 0 like every idle cycle.
      if (fabric_settled && !(read_data_phase && !read_ignored) && hrdata != '0) begin
        fail($sformatf("hrdata reads %08h outside the data phase of a read (%0d fabric edges after release)", hrdata,
                       released));
      end
    end

    // advance the bus pipeline
    if (hready) begin
      if (recording && read_data_phase) begin
        read_records.push_back({read_ignored, read_later, hrdata});
      end
      read_data_phase <= hsel && htrans[1] && !hwrite;
      read_ignored <= in_reset;
      read_later <= fabric_resets != recorded_resets;
      own_data_phase <= hsel;
    end
    fabric_edges_released <= released;
    fabric_settled <= fabric_settled || in_reset;
  end

  // resets

  // Keep script-side changes of dut inputs off the clock edges, where they would race the dut's flops.
  function automatic bit near_edge(input realtime now, input realtime period, input realtime first_edge);
    real phase;
    phase = (now - first_edge) / period;
    phase = phase - $floor(phase);
    return phase < 0.08 || phase > 0.92;
  endfunction

  task automatic clear_of_core_edge();
    if (near_edge($realtime, core_period, core_period / 2.0)) begin
      #(core_period * 0.15);
    end
  endtask

  task automatic clear_of_fabric_edge();
    if (near_edge($realtime, fabric_period, FABRIC_PHASE + fabric_period / 2.0)) begin
      #(fabric_period * 0.15);
    end
  endtask

  task automatic assert_core_reset();
    clear_of_core_edge();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    checking = 1'b1;
  endtask

  task automatic assert_fabric_reset();
    clear_of_fabric_edge();
    fabric_rst_n = 1'b0;
    fabric_resets = fabric_resets + 1;
    fabric_reset_time = $realtime;
    checking = 1'b1;
  endtask

  task automatic release_core_reset(input int cycles);
    if (core_reset_time + cycles * core_period > $realtime) begin
      #(core_reset_time + cycles * core_period - $realtime);
    end
    clear_of_core_edge();
    core_rst_n = 1'b1;
    $display("[%0d] core reset released after %0.3f ns", cycle, ($realtime - core_reset_time) / 1ns);
  endtask

  task automatic release_fabric_reset(input int cycles);
    if (fabric_reset_time + cycles * fabric_period > $realtime) begin
      #(fabric_reset_time + cycles * fabric_period - $realtime);
    end
    clear_of_fabric_edge();
    fabric_rst_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
    $display("[%0d] fabric reset released after %0.3f ns", cycle, ($realtime - fabric_reset_time) / 1ns);
  endtask

  task automatic flush_input(input int target);
    flush_target = target;
    flush_requests = flush_requests + 1;
  endtask

  // AHB-Lite master

  // Sample hready and hrdata in mid-cycle, ahead of the edge that ends the bus cycle, then drive.
  task automatic bus_sample(output logic ready, output logic [31:0] data);
    clear_of_fabric_edge();
    ready = hready;
    data = hrdata;
  endtask

  task automatic bus_next(output logic ready, output logic [31:0] data);
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ready = hready;
    data = hrdata;
  endtask

  task automatic bus_hold(inout logic ready, inout logic [31:0] data);
    int waits;
    waits = 0;
    while (!ready) begin
      waits = waits + 1;
      if (fabric_cycle - fabric_release_cycle > 64'(WAIT_STATE_WINDOW)) begin
        fail($sformatf("wait state on the register port at address %03h", haddr));
      end
      if (waits > 64) begin
        fail("hreadyout stays low");
      end
      bus_next(ready, data);
    end
  endtask

  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size);
    logic ready;
    logic [31:0] data;
    bus_sample(ready, data);
    address_phase(address, 1'b1, size);
    bus_hold(ready, data);
    bus_next(ready, data);
    bus_idle();
    hwdata = value;
    bus_hold(ready, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic ready;
    bus_sample(ready, data);
    address_phase(address, 1'b0, WORD);
    bus_hold(ready, data);
    bus_next(ready, data);
    bus_idle();
    bus_hold(ready, data);
  endtask

  // Write then read the same register in back-to-back transfers.
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] data);
    logic ready;
    bus_sample(ready, data);
    address_phase(address, 1'b1, WORD);
    bus_hold(ready, data);
    bus_next(ready, data);
    address_phase(address, 1'b0, WORD);
    hwdata = value;
    bus_hold(ready, data);
    bus_next(ready, data);
    bus_idle();
    bus_hold(ready, data);
  endtask

  // Transfers that no slave may take: not selected, IDLE and BUSY.
  task automatic ahb_ignored(input int kind, input logic [11:0] address, input logic [31:0] value);
    logic ready;
    logic [31:0] data;
    bus_sample(ready, data);
    hsel = kind != 0;
    haddr = address;
    htrans = kind == 0 ? NONSEQ : kind == 1 ? IDLE : BUSY;
    hwrite = 1'b1;
    hsize = WORD;
    bus_hold(ready, data);
    bus_next(ready, data);
    bus_idle();
    hwdata = value;
    bus_hold(ready, data);
  endtask

  // Present one read of this slave, or one read of another slave on the bus.
  task automatic present_read(input bit own, input logic [11:0] address);
    hsel = own;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize = WORD;
  endtask

  task automatic check_records(input logic [11:0] address, input int count, input logic [31:0] old_value,
                               input logic [31:0] new_value);
    int ignored;
    if (read_records.size() != count) begin
      fail($sformatf("%0d reads completed, expected %0d", read_records.size(), count));
    end
    ignored = 0;
    foreach (read_records[index]) begin
      read_record_t record;
      logic [31:0] value;
      record = read_records[index];
      value = record.ignored ? 32'd0 : record.later ? new_value : old_value;
      ignored = ignored + int'(record.ignored);
      if (record.data != value) begin
        fail($sformatf("read %0d of %03h around the fabric reset returns %08h, expected %08h (%s)", index, address,
                       record.data, value, record.ignored ? "sampled in reset" : record.later ? "after" : "before"));
      end
    end
    $display("[%0d] %0d reads around the fabric reset, %0d of them sampled in it", cycle, count, ignored);
  endtask

  // Read one register in every other bus cycle, with reads of another slave in between, and pull
  // fabric_rst_n low in the address phase of one of them. That read is sampled in the reset.
  task automatic reads_through_reset(input logic [11:0] address, input logic [31:0] old_value,
                                     input logic [31:0] new_value, input int low_cycles);
    localparam int TRANSFERS = 24;
    localparam int RESET_AT = 8;
    int taken;
    bit asserted;
    bit released;
    logic ready;
    bus_idle();
    repeat (2) @(negedge fabric_clk);
    read_records.delete();
    recorded_resets = fabric_resets;
    recording = 1'b1;
    taken = 0;
    asserted = 1'b0;
    released = 1'b0;
    while (taken < TRANSFERS) begin
      if (asserted && !released && $realtime >= fabric_reset_time + low_cycles * fabric_period) begin
        release_fabric_reset(0);
        released = 1'b1;
      end
      present_read(taken % 2 == 0, address);
      if (taken == RESET_AT && !asserted) begin
        assert_fabric_reset();
        asserted = 1'b1;
      end

      // sample hready just ahead of the edge
      #(fabric_period * 0.4);
      ready = hready;
      @(negedge fabric_clk);
      taken = taken + int'(ready);
      if (fabric_cycle - fabric_release_cycle > 64'(64) && released) begin
        fail("the register port stays stalled after the fabric reset");
      end
    end
    bus_idle();
    repeat (3) @(negedge fabric_clk);
    recording = 1'b0;
    check_records(address, TRANSFERS / 2, old_value, new_value);
  endtask

  // Hold the bus idle through a fabric reset and read one register at a given edge after the release.
  task automatic probe_after_reset(input logic [11:0] address, input logic [31:0] value, input int probe_edge,
                                   input int low_cycles);
    bus_idle();
    repeat (2) @(negedge fabric_clk);
    assert_fabric_reset();
    repeat (low_cycles) @(negedge fabric_clk);
    release_fabric_reset(0);
    read_records.delete();
    recorded_resets = fabric_resets;
    recording = 1'b1;
    for (int edge_index = 1; edge_index <= probe_edge; edge_index++) begin
      if (edge_index == probe_edge) begin
        present_read(1'b1, address);
      end else begin
        bus_idle();
      end
      @(negedge fabric_clk);
    end
    bus_idle();
    repeat (3) @(negedge fabric_clk);
    recording = 1'b0;
    if (read_records.size() != 1 || read_records[0].ignored != (probe_edge < RELEASE_EDGES)) begin
      fail($sformatf("the read at edge %0d after the fabric reset was not sampled as expected", probe_edge));
    end
    check_records(address, 1, value, value);
  endtask

  // script steps
  task automatic wait_input(input int count, input int timeout);
    longint unsigned deadline;
    deadline = cycle + 64'(timeout);
    wait (input_index >= count || cycle >= deadline);
    if (input_index < count) begin
      fail($sformatf("input stalled: %0d of %0d beats accepted after %0d cycles", input_index, count, timeout));
    end
  endtask

  task automatic wait_output(input int count, input int timeout);
    longint unsigned deadline;
    deadline = cycle + 64'(timeout);
    wait (out_index >= count || cycle >= deadline);
    if (out_index < count) begin
      fail($sformatf("output beat %0d missing: %0d of %0d beats arrived within %0d cycles", out_index, out_index,
                     count, timeout));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != value) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                      input int reads);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      ahb_read(address, data);
      count = count + 1;
      if ((data & mask) != value && count >= reads) begin
        fail($sformatf("register %03h still reads %08h after %0d reads, waiting for %08h under mask %08h",
                       address, data, reads, value, mask));
      end
    end while ((data & mask) != value);
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid is high with no beat expected (tuser %03h tdata %032h)", m_axis_tuser,
                       m_axis_tdata));
      end
    end
  endtask

  task automatic wait_valid(input int timeout);
    int count;
    count = 0;
    do begin
      @(negedge core_clk);
      count = count + 1;
      if (count > timeout) begin
        fail("no output beat offered");
      end
    end while (!m_axis_tvalid);
  endtask

  task automatic input_opens(input int limit);
    longint unsigned start;
    start = cycle;
    wait (s_axis_tready || cycle > start + 64'(limit));
    if (!s_axis_tready) begin
      fail($sformatf("the input is still closed %0d core cycles after the command was taken", limit));
    end
    $display("[%0d] input open after %0d core cycles", cycle, cycle - start);
  endtask

  task automatic figure(input int first, input int last);
    real mean;
    mean = real'(group_end[last] - group_end[first]) / real'(last - first);
    $display("FIGURE group_cycles %0.2f", mean);
    $display("FIGURE window_start_ns %0.3f", group_end_time[first] / 1ns);
    $display("FIGURE window_end_ns %0.3f", group_end_time[last] / 1ns);
  endtask

  task automatic finish(input int cycles);
    quiet(cycles);
    if (input_index != input_count) begin
      fail($sformatf("%0d of %0d input beats were sent", input_index, input_count));
    end
    if (out_index != output_count || out_ceiling != output_count) begin
      fail($sformatf("%0d of %0d output beats were checked", out_index, output_count));
    end
    $display("[%0d] %s: %0d input beats sent, %0d output beats checked", cycle, test_name, input_count,
             output_count);
    finished = 1'b1;
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_step(input logic [135:0] entry);
    logic [7:0] code;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;
    logic [31:0] data;
    code = entry[135:128];
    first = entry[127:96];
    second = entry[95:64];
    third = entry[63:32];
    fourth = entry[31:0];
    case (code)
      OP_INPUT_LIMIT: input_limit = int'(first);
      OP_WAIT_INPUT: wait_input(int'(first), int'(second));
      OP_EXPECT: out_ceiling = int'(first);
      OP_WAIT_OUTPUT: wait_output(int'(first), int'(second));
      OP_SKIP: begin
        skip_target = int'(first);
        skip_requests = skip_requests + 1;
        @(posedge core_clk);
      end
      OP_WRITE: ahb_write(first[11:0], second, third[2:0]);
      OP_READ: check_read(first[11:0], second, third);
      OP_POLL: poll(first[11:0], second, third, int'(fourth));
      OP_CORE_RESET: begin
        $display("[%0d] core reset for %0d cycles", cycle, first);
        assert_core_reset();
        if (third != 0) begin
          flush_input(int'(second));
        end
        if (first != 0) begin
          release_core_reset(int'(first));
        end
      end
      OP_CORE_RELEASE: release_core_reset(0);
      OP_FABRIC_RESET: begin
        $display("[%0d] fabric reset for %0d cycles", cycle, first);
        assert_fabric_reset();
        if (first != 0) begin
          release_fabric_reset(int'(first));
        end
      end
      OP_FABRIC_RELEASE: release_fabric_reset(0);
      OP_BOTH_RESETS: begin
        $display("[%0d] both resets, %0d core and %0d fabric cycles", cycle, first, second);
        assert_core_reset();
        assert_fabric_reset();
        if (third != 0) begin
          flush_input(int'(third) - 1);
        end
        fork
          release_core_reset(int'(first));
          release_fabric_reset(int'(second));
        join
      end
      OP_READY: begin
        ready_mode = int'(first);
        ready_argument = int'(second);
      end
      OP_IDLE_CORE: repeat (first) @(posedge core_clk);
      OP_IDLE_FABRIC: repeat (first) @(posedge fabric_clk);
      OP_WAIT_VALID: wait_valid(int'(first));
      OP_QUIET: quiet(int'(first));
      OP_IGNORED_WRITE: ahb_ignored(int'(first), second[11:0], third);
      OP_WRITE_READ: begin
        ahb_write_read(first[11:0], second, data);
        if (data != third) begin
          fail($sformatf("register %03h reads %08h right after writing %08h, expected %08h", first[11:0], data,
                         second, third));
        end
      end
      OP_READ_ID: check_read(12'h000, ID_VALUE, 32'hFFFF_FFFF);
      OP_FIGURE: figure(int'(first), int'(second));
      OP_WATCHDOG: watchdog_limit = cycle + 64'(first);
      OP_NOTE: $display("[%0d] %s: %s", cycle, test_name, {first, second, third, fourth});
      OP_READS_THROUGH_RESET: reads_through_reset(first[11:0], second, third, int'(fourth));
      OP_PROBE_AFTER_RESET: probe_after_reset(first[11:0], second, int'(third), int'(fourth));
      OP_INPUT_OPENS: input_opens(int'(first));
      OP_END: finish(int'(first));
      default: fail($sformatf("unknown script step %02h", code));
    endcase
  endtask

  // test sequence
  initial begin
    int seed;
    logic [135:0] head;
    failed = 1'b0;
    finished = 1'b0;
    checking = 1'b0;
    cycle = 0;
    fabric_cycle = 0;
    watchdog_limit = 4000000;
    fabric_release_cycle = 0;
    input_limit = 0;
    input_index = 0;
    idle_left = 0;
    flush_requests = 0;
    flush_seen = 0;
    flush_target = 0;
    out_index = 0;
    out_ceiling = 0;
    skip_requests = 0;
    skip_seen = 0;
    skip_target = 0;
    ready_mode = READY_NEVER;
    ready_argument = 0;
    holding = 1'b0;
    held_data = '0;
    held_user = '0;
    held_last = 1'b0;
    core_reset_time = 0.0;
    fabric_reset_time = 0.0;
    core_edges_released = RELEASE_EDGES;
    fabric_edges_released = RELEASE_EDGES;
    fabric_resets = 0;
    own_data_phase = 1'b0;
    read_data_phase = 1'b0;
    read_ignored = 1'b0;
    read_later = 1'b0;
    fabric_settled = 1'b0;
    recording = 1'b0;
    recorded_resets = 0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int index = 0; index < GROUP_DEPTH; index++) begin
      group_end[index] = 0;
      group_end_time[index] = 0.0;
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;

    // load the case
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      script[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
    head = script[0];
    if (head[135:128] != OP_HEAD || head[127:96] != MAGIC) begin
      fail($sformatf("tests/cases/%s_script.hex is missing or not a script", test_name));
    end
    input_count = int'(head[95:64]);
    output_count = int'(head[63:32]);
    step_count = int'(head[31:0]);
    $readmemh({"tests/cases/", test_name, "_input.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, "_output.hex"}, expected);
    if (stimulus[input_count][159:140] != 20'hF_FFFF || expected[output_count][143:140] != 4'hF) begin
      fail($sformatf("the input or output vectors of test %s do not match its script", test_name));
    end
    $display("[0] %s: %0d steps, %0d input beats, %0d output beats, LANES %0d, core clock %0.3f ns", test_name,
             step_count, input_count, output_count, LANES, core_period_ns);

    for (int step = 1; step <= step_count && !finished; step++) begin
      run_step(script[step]);
    end
    if (!finished) begin
      fail("script ended without a verdict");
    end
  end

endmodule
