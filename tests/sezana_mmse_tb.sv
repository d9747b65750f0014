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
  localparam int REVISION = 1;
  localparam logic [31:0] ID_VALUE = 32'h53A7_0000 | (LANES << 4) | REVISION;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;
  localparam logic [31:0] CORE_READY = 32'h0000_0100;
  localparam logic [31:0] CONFIG_PENDING = 32'h0000_0200;
  localparam logic [31:0] CONFIG_APPLIED = 32'h0000_0400;
  localparam logic [31:0] EVENTS = 32'h0000_000F;
  localparam int SWEEP_CYCLES = 137;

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
  localparam logic [7:0] OP_KEPT_WHOLE = 8'h1C;
  localparam logic [7:0] OP_FIRST_BEAT = 8'h1D;
  localparam logic [7:0] OP_ACCESS_AFTER = 8'h1E;
  localparam logic [7:0] OP_END = 8'h1F;
  localparam logic [7:0] OP_IDLE_TIME = 8'h20;
  localparam logic [7:0] OP_POLL_CHECK = 8'h21;
  localparam logic [7:0] OP_SET_LATENCY = 8'h22;
  localparam logic [7:0] OP_CLEAR_RACE = 8'h23;
  localparam logic [7:0] OP_RACE_VERDICT = 8'h24;
  localparam logic [7:0] OP_OUTPUT_LATENCY = 8'h25;
  localparam logic [7:0] OP_CORE_RESET_AT = 8'h26;
  localparam logic [7:0] OP_SHOW = 8'h27;
  localparam logic [7:0] OP_READY_THROUGH_RESET = 8'h28;
  localparam logic [7:0] OP_EITHER = 8'h29;
  localparam logic [7:0] OP_WRITES_THEN_RESET = 8'h2A;
  localparam logic [7:0] OP_RESET_AFTER_EDGE = 8'h2B;
  localparam logic [7:0] OP_TEST_MODE_RESETS = 8'h2C;
  localparam logic [7:0] OP_WRITE_THROUGH_RESET = 8'h2D;
  localparam logic [7:0] OP_STALE = 8'h2E;
  localparam logic [7:0] OP_STATUS_THROUGH_RESET = 8'h2F;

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
  // A reset pin reaches the block's logic at one of the first ENTRY_EDGES rising edges of its clock after it
  // falls. The outputs it clears fall just after that edge.
  localparam int ENTRY_EDGES = 2;
  localparam realtime SETTLE = 10ps;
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
  string case_folder;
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

  // status set timing, measured by the script
  int set_latency;
  int output_latency;
  int race_hits;
  int race_early;
  int race_edge;
  int race_late;
  int race_offset;

  // internal resets as the pins define them, counted in rising edges since release
  int core_edges_released;
  int fabric_edges_released;
  int fabric_resets;

  // rising edges of each clock while its reset pin is low, counted from the fall
  int core_edges_low;
  int fabric_edges_low;

  // output beats with two allowed outcomes, the second stored right after the first
  int either_first;
  int either_count;
  int either_choice;

  // output beats that must not match the settings of a write lost in a fabric reset, stored right after them
  int stale_first;
  int stale_count;

  // output changes away from their clock's rising edge
  realtime core_edge_time;
  realtime fabric_edge_time;
  int off_edge_changes;
  string off_edge_first;
  bit off_edge_reported;

  // register port bus state
  typedef struct packed {
    logic ignored;
    logic straddled;
    logic later;
    logic [31:0] data;
  } read_record_t;

  logic own_data_phase;
  logic read_data_phase;
  logic read_ignored;
  logic read_straddled;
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

  // An output that changes away from its clock edge fails the run at its end, so that the checks of the run
  // itself still report first.
  task automatic report_off_edge();
    if (off_edge_changes != 0 && !off_edge_reported) begin
      off_edge_reported = 1'b1;
      $display("BENCH FAIL %0d output changes away from their clock edge, the first: %s", off_edge_changes,
               off_edge_first);
    end
  endtask

  task automatic fail(input string message);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, cycle, $realtime / 1ns);
      report_off_edge();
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

  // check that the outputs change only just after a rising edge of their own clock, outside test mode, where
  // the resets follow the pins
  always @(posedge core_clk) core_edge_time = $realtime;

  always @(posedge fabric_clk) fabric_edge_time = $realtime;

  task automatic off_edge(input string name, input logic value, input string clock, input realtime edge_time);
    string text;
    text = $sformatf("%s changes to %0d at %0.3f ns, %0.3f ns after the last rising edge of %s", name, value,
                     $realtime / 1ns, ($realtime - edge_time) / 1ns, clock);
    $display("[%0d] %s", cycle, text);
    off_edge_changes = off_edge_changes + 1;
    if (off_edge_changes == 1) begin
      off_edge_first = text;
    end
  endtask

  always @(s_axis_tready) begin
    if ($realtime > 0 && !test_mode && $realtime != core_edge_time) begin
      off_edge("s_axis_tready", s_axis_tready, "core_clk", core_edge_time);
    end
  end

  always @(m_axis_tvalid) begin
    if ($realtime > 0 && !test_mode && $realtime != core_edge_time) begin
      off_edge("m_axis_tvalid", m_axis_tvalid, "core_clk", core_edge_time);
    end
  end

  always @(hreadyout) begin
    if ($realtime > 0 && !test_mode && $realtime != fabric_edge_time) begin
      off_edge("hreadyout", hreadyout, "fabric_clk", fabric_edge_time);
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
      if (!core_rst_n) begin
        $display("[%0d] input beat %0d taken as the core reset enters", cycle, input_index);
      end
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
    int low;
    bit matches_first;
    bit matches_second;
    logic [143:0] beat;
    logic [143:0] second;
    string outcome;
    logic [31:0] shuffled;
    index = out_index;
    if (skip_requests != skip_seen) begin
      skip_seen <= skip_requests;
      index = skip_target;
    end

    // The internal core reset covers every edge after the entry edges while the pin is low, and the two edges
    // after it rises. A beat handed over at an entry edge belongs to a group that the reset loses, so it is
    // reported and not compared.
    released = !core_rst_n ? 0 : core_edges_released < RELEASE_EDGES ? core_edges_released + 1 : RELEASE_EDGES;
    low = !core_rst_n ? core_edges_low + 1 : 0;
    core_edges_released <= released;
    core_edges_low <= low;
    if (checking && !core_rst_n && low > ENTRY_EDGES) begin
      if (m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid stays high after core_rst_n falls (%0d core edges)", low));
      end
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready stays high after core_rst_n falls (%0d core edges)", low));
      end
      holding <= 1'b0;
    end else if (checking && released < RELEASE_EDGES && core_rst_n) begin
      if (m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid is high in the core reset (%0d edges after release)", released));
      end
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready is high in the core reset (%0d edges after release)", released));
      end
      holding <= 1'b0;
    end else if (checking && !core_rst_n) begin
      if (holding && m_axis_tvalid && (m_axis_tdata != held_data || m_axis_tuser != held_user
                                       || m_axis_tlast != held_last)) begin
        fail($sformatf("output beat %0d changed as the core reset entered, before it was accepted", index));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        $display("[%0d] output beat taken as the core reset enters: tuser %03h tlast %0d", cycle, m_axis_tuser,
                 m_axis_tlast);
      end
      holding <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_user <= m_axis_tuser;
      held_last <= m_axis_tlast;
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
        if (either_count != 0 && index >= either_first && index < either_first + either_count) begin
          // Take the outcome that the first beat matching only one of the two settles, and hold it.
          second = expected[index + either_count];
          matches_first = m_axis_tdata == beat[127:0] && m_axis_tuser == beat[136:128] && m_axis_tlast == beat[140];
          matches_second = m_axis_tdata == second[127:0] && m_axis_tuser == second[136:128]
                         && m_axis_tlast == second[140];
          if (either_choice < 0 && matches_first != matches_second) begin
            either_choice = matches_first ? 0 : 1;
          end
          if (either_choice == 1) begin
            beat = second;
          end
          if (!matches_first && !matches_second) begin
            fail($sformatf("output beat %0d (vector %0d) matches neither outcome: expected tuser %03h tdata %032h or tuser %03h tdata %032h, got tuser %03h tlast %0d tdata %032h",
                           index, index - either_first, beat[136:128], beat[127:0], second[136:128],
                           second[127:0], m_axis_tuser, m_axis_tlast, m_axis_tdata));
          end
        end
        if (stale_count != 0 && index >= stale_first && index < stale_first + stale_count
            && (m_axis_tdata != beat[127:0] || m_axis_tuser != beat[136:128] || m_axis_tlast != beat[140])) begin
          second = expected[index + stale_count];
          if (m_axis_tdata == second[127:0] && m_axis_tuser == second[136:128] && m_axis_tlast == second[140]) begin
            fail($sformatf("output beat %0d (vector %0d) is solved with the settings written before the fabric reset, not with the reset values that the registers read: got tuser %03h tdata %032h, expected tdata %032h",
                           index, index - stale_first, m_axis_tuser, m_axis_tdata, beat[127:0]));
          end
        end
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
        if (either_count != 0 && index == either_first + either_count) begin
          outcome = either_choice == 1 ? "second" : either_choice == 0 ? "first" : "either";
          $display("[%0d] output beats %0d to %0d follow the %s outcome", cycle, either_first, index - 1, outcome);
          index = index + either_count;
          either_count = 0;
        end
        if (stale_count != 0 && index == stale_first + stale_count) begin
          index = index + stale_count;
          stale_count = 0;
        end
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

  // register port monitor
  always @(posedge fabric_clk) begin
    int released;
    int low;
    bit in_reset;
    bit straddled;
    bit ready_before;
    logic sampled_ready;
    logic sampled_select;
    logic sampled_read;
    logic [31:0] sampled_data;
    released = !fabric_rst_n ? 0 : fabric_edges_released < RELEASE_EDGES ? fabric_edges_released + 1 : RELEASE_EDGES;
    low = !fabric_rst_n ? fabric_edges_low + 1 : 0;
    in_reset = released < RELEASE_EDGES;
    ready_before = hreadyout;
    sampled_ready = hready;
    sampled_select = hsel;
    sampled_read = hsel && htrans[1] && !hwrite;
    sampled_data = hrdata;
    fabric_edges_released <= released;
    fabric_edges_low <= low;
    if (checking) begin
      if (hresp) begin
        fail("hresp is not OKAY");
      end
      if (!in_reset && !hreadyout) begin
        fail("hreadyout is low outside the fabric reset");
      end

      // Judge hrdata only once a reset edge has cleared the state the flops started in. A transfer sampled
      // in the fabric reset is ignored, and its data phase reads 0 like every idle cycle.
      if (fabric_settled && !(read_data_phase && !read_ignored) && !read_straddled && hrdata != '0) begin
        fail($sformatf("hrdata reads %08h outside the data phase of a read (%0d fabric edges after release)", hrdata,
                       released));
      end
    end

    // A transfer sampled at an entry edge while hreadyout is still high is taken as the reset enters. Its data
    // phase ends before the reset or waits it out when hreadyout falls just after that edge.
    straddled = 1'b0;
    if (!fabric_rst_n && low <= ENTRY_EDGES && ready_before) begin
      #(SETTLE);
      in_reset = 1'b0;
      straddled = 1'b1;
    end

    // advance the bus pipeline
    if (sampled_ready) begin
      if (recording && read_data_phase) begin
        read_records.push_back({read_ignored, read_straddled, read_later, sampled_data});
      end
      read_data_phase <= sampled_read;
      read_ignored <= in_reset;
      read_straddled <= straddled;
      read_later <= fabric_resets != recorded_resets;
      own_data_phase <= sampled_select;
    end
    fabric_settled <= fabric_settled || in_reset;
  end

  // core cycle count just after the internal core reset last ended
  longint unsigned core_reset_end;

  always @(posedge core_clk) begin
    if (core_rst_n && core_edges_released == RELEASE_EDGES - 2) begin
      core_reset_end <= cycle + 1;
    end
  end

  // hreadyout through the fabric reset
  bit port_down;

  always @(posedge fabric_clk) begin
    int released;
    int low;
    released = !fabric_rst_n ? 0 : fabric_edges_released < RELEASE_EDGES ? fabric_edges_released + 1 : RELEASE_EDGES;
    low = !fabric_rst_n ? fabric_edges_low + 1 : 0;
    if (checking && hreadyout) begin
      if (!fabric_rst_n && low > ENTRY_EDGES) begin
        fail($sformatf("hreadyout stays high after fabric_rst_n falls (%0d fabric edges)", low));
      end else if (!fabric_rst_n && port_down) begin
        fail($sformatf("hreadyout rises again with fabric_rst_n low (%0d fabric edges)", low));
      end else if (fabric_rst_n && released < RELEASE_EDGES) begin
        fail($sformatf("hreadyout is high in the fabric reset (%0d edges after release)", released));
      end
    end
    // Count the port as down only from the first edge that the reset must cover, since the synchroniser
    // still passes the pin's earlier samples at the entry edges.
    port_down <= !fabric_rst_n && (port_down || (!hreadyout && low > ENTRY_EDGES));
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

  // Pull both pins in test mode, where each reset follows its pin at once, and leave test mode before the
  // release, so that the domains leave reset through their synchronisers.
  task automatic test_mode_resets();
    bus_idle();
    @(negedge fabric_clk);
    test_mode = 1'b1;
    #(SETTLE);
    if (!hreadyout) begin
      fail("hreadyout is low in test mode with fabric_rst_n high");
    end
    assert_core_reset();
    assert_fabric_reset();
    #(SETTLE);
    if (hreadyout) begin
      fail("hreadyout stays high in test mode with fabric_rst_n low");
    end
    if (s_axis_tready || m_axis_tvalid) begin
      fail("s_axis_tready or m_axis_tvalid stays high in test mode with core_rst_n low");
    end
    repeat (4) @(negedge fabric_clk);
    test_mode = 1'b0;
    release_core_reset(0);
    release_fabric_reset(0);
    $display("[%0d] resets followed their pins in test mode", cycle);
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
    int straddled;
    if (read_records.size() != count) begin
      fail($sformatf("%0d reads completed, expected %0d", read_records.size(), count));
    end
    ignored = 0;
    straddled = 0;
    foreach (read_records[index]) begin
      read_record_t record;
      logic [31:0] value;
      record = read_records[index];
      value = record.ignored ? 32'd0 : record.later ? new_value : old_value;
      ignored = ignored + int'(record.ignored);
      straddled = straddled + int'(record.straddled);

      // A read taken as the reset enters returns the value before it, or 0 when the reset drops it.
      if (record.straddled) begin
        value = record.data == '0 ? '0 : old_value;
      end
      if (record.data != value) begin
        fail($sformatf("read %0d of %03h around the fabric reset returns %08h, expected %08h (%s)", index, address,
                       record.data, value, record.ignored ? "sampled in reset" : record.straddled
                       ? "taken as the reset entered" : record.later ? "after" : "before"));
      end
    end
    $display("[%0d] %0d reads around the fabric reset, %0d of them sampled in it and %0d as it entered", cycle,
             count, ignored, straddled);
  endtask

  // Read one register in every other bus cycle, with reads of another slave in between, and pull
  // fabric_rst_n low in the address phase of one of them. That read is sampled in the reset or as it enters.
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

  task automatic poll_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input int reads, output logic [31:0] data);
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

  task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                      input int reads);
    logic [31:0] data;
    poll_read(address, value, mask, reads, data);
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

  // Wait for the input to open after a core reset. The first cycle it is open must take the marked beat that
  // has waited at the port, and the sweep alone keeps it closed for 137 cycles.
  task automatic first_beat(input int index, input int earliest, input int latest);
    int waited;
    wait (core_rst_n && core_edges_released >= RELEASE_EDGES - 1);
    do begin
      @(negedge core_clk);
      waited = int'(cycle - core_reset_end) + 1;
      if (waited > latest) begin
        fail($sformatf("the input is still closed %0d core cycles after the core reset", latest));
      end
    end while (!s_axis_tready);
    if (waited < earliest) begin
      fail($sformatf("the input opens %0d core cycles after the core reset, before the sweep can have ended",
                     waited));
    end
    if (!s_axis_tvalid || !s_axis_tuser[8] || input_index != index) begin
      fail($sformatf("the first open cycle after the core reset offers beat %0d (tvalid %0d, tuser %03h), not the marked beat %0d",
                     input_index, s_axis_tvalid, s_axis_tuser, index));
    end
    $display("[%0d] input open %0d core cycles after the core reset, beat %0d taken", cycle, waited, index);
  endtask

  // Write a register with the address phase at a given fabric edge after a reset ends, and read it back in
  // the next transfer. For the fabric reset the edges count from the release, so the third is the first
  // that can take a transfer. For the core reset they count from the end of its internal reset.
  task automatic access_after(input bit core_side, input int edge_index, input logic [11:0] address,
                              input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] data;
    longint unsigned target;
    string side;
    side = "fabric";
    if (core_side) begin
      side = "core";
    end
    bus_idle();
    if (core_side) begin
      wait (core_rst_n && core_edges_released >= RELEASE_EDGES - 1);
      target = fabric_cycle + 64'(edge_index) - 1;
    end else begin
      wait (fabric_rst_n);
      target = fabric_release_cycle + 64'(edge_index) - 1;
    end
    wait (fabric_cycle >= target);
    ahb_write_read(address, value, data);
    if (data != expected) begin
      fail($sformatf("register %03h reads %08h after a write of %08h at fabric edge %0d after the %s reset, expected %08h",
                     address, data, value, edge_index, side, expected));
    end
    $display("[%0d] write of %03h at fabric edge %0d after the %s reset reads back %08h", cycle, address,
             edge_index, side, data);
  endtask

  // Read KEPT, FRAMING, OVERFLOW and LAST_KEPT after a reset that met the report of a kept group. The status
  // word must have arrived whole or not at all: LAST_KEPT names the group with KEPT and keeps its earlier
  // value without it, and each of FRAMING and OVERFLOW reads as KEPT where companions holds its bit (an
  // event that shares the group's word: a stray beat's framing error, or the overflow of a group kept for
  // overflow alone) and 0 where it does not.
  task automatic kept_whole(input logic [31:0] reported, input logic [31:0] unreported, input logic [2:0] companions);
    logic [31:0] status;
    logic [31:0] last_kept;
    string kind;
    kind = companions[2] ? "for overflow alone" : "by the definiteness rule";
    if (companions[1]) begin
      kind = {kind, " with a framing error in its word"};
    end
    ahb_read(12'h014, status);
    ahb_read(12'h018, last_kept);
    if (last_kept != (status[0] ? reported : unreported)) begin
      fail($sformatf("STATUS reads %08h and LAST_KEPT %08h, expected LAST_KEPT %08h with KEPT and %08h without",
                     status, last_kept, reported, unreported));
    end
    if (status[2] != (status[0] & companions[2])) begin
      fail($sformatf("STATUS reads %08h after a reset that met the report of a group kept %s, expected OVERFLOW %0d",
                     status, kind, status[0] & companions[2]));
    end
    if (status[1] != (status[0] & companions[1])) begin
      fail($sformatf("STATUS reads %08h after a reset that met the report of a group kept %s, expected FRAMING %0d",
                     status, kind, status[0] & companions[1]));
    end
    if (status[0]) begin
      $display("[%0d] kept group reported, STATUS %08h, LAST_KEPT %08h", cycle, status, last_kept);
    end else begin
      $display("[%0d] kept group not reported, STATUS %08h, LAST_KEPT %08h", cycle, status, last_kept);
    end
  endtask

  // Poll a register until it matches, then check other bits of the same read.
  task automatic poll_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input int reads, input logic [31:0] check_value, input logic [31:0] check_mask);
    logic [31:0] data;
    poll_read(address, value, mask, reads, data);
    if ((data & check_mask) != check_value) begin
      fail($sformatf("register %03h reads %08h when it first matches %08h under mask %08h, expected %08h under mask %08h",
                     address, data, value, mask, check_value, check_mask));
    end
  endtask

  // Read STATUS in every fabric cycle from the moment the input has taken beat count, until a bit of mask
  // is set. The latency is counted in fabric cycles up to the data phase that shows it.
  task automatic measure_set(input int count, input logic [31:0] mask, input int reads);
    logic ready;
    logic [31:0] data;
    longint unsigned start;
    int taken;
    wait (input_index >= count);
    @(negedge fabric_clk);
    start = fabric_cycle;
    bus_sample(ready, data);
    address_phase(STATUS_ADDRESS, 1'b0, WORD);
    bus_hold(ready, data);
    taken = 0;
    do begin
      bus_next(ready, data);
      bus_hold(ready, data);
      taken = taken + 1;
      if (taken > reads) begin
        fail($sformatf("STATUS bits %08h still clear after %0d reads", mask, reads));
      end
    end while ((data & mask) == 0);
    bus_idle();
    set_latency = int'(fabric_cycle - start);
    $display("[%0d] STATUS bits %08h set %0d fabric cycles after input beat %0d", cycle, mask, set_latency, count);
  endtask

  // Clear a STATUS bit in a read, write, read burst timed against its measured set latency, so that delta 0
  // puts the status update on the edge that ends the write's data phase. A set on that edge must survive
  // the clear. The crossing moves the update by a cycle or two from group to group, so each burst also
  // steps a running offset one cycle towards the update it saw.
  task automatic clear_race(input int count, input int delta, input logic [31:0] mask, input int settle);
    logic ready;
    logic [31:0] data;
    logic [31:0] prior;
    logic [31:0] cleared;
    logic [31:0] later;
    longint unsigned start;
    longint unsigned target;
    string outcome;
    wait (input_index >= count);
    @(negedge fabric_clk);
    start = fabric_cycle;
    if (set_latency - 3 + race_offset + delta < 1) begin
      fail($sformatf("clear race at delta %0d starts before its reference", delta));
    end
    target = start + 64'(set_latency - 3 + race_offset + delta);
    while (fabric_cycle < target) begin
      @(negedge fabric_clk);
    end

    // read, write 1, read, back to back
    bus_sample(ready, data);
    address_phase(STATUS_ADDRESS, 1'b0, WORD);
    bus_hold(ready, data);
    bus_next(ready, prior);
    address_phase(STATUS_ADDRESS, 1'b1, WORD);
    bus_hold(ready, data);
    bus_next(ready, data);
    address_phase(STATUS_ADDRESS, 1'b0, WORD);
    hwdata = mask;
    bus_hold(ready, data);
    bus_next(ready, cleared);
    bus_idle();
    bus_hold(ready, data);
    repeat (settle) @(negedge fabric_clk);
    ahb_read(STATUS_ADDRESS, later);

    // judge the burst by when the bit was set
    if ((prior & mask) != 0) begin
      outcome = "set before the clear";
      race_early++;
      race_offset--;
      if ((cleared & mask) != 0 || (later & mask) != 0) begin
        fail($sformatf("STATUS bits %08h survive a clear after they were set (%08h, %08h, %08h)", mask, prior,
                       cleared, later));
      end
    end else if ((cleared & mask) != 0) begin
      outcome = "set on the clearing edge, kept";
      race_hits++;
      if ((later & mask) == 0) begin
        fail($sformatf("STATUS bits %08h lost after the clear race (%08h, %08h, %08h)", mask, prior, cleared, later));
      end
    end else if ((later & mask) != 0) begin
      outcome = "set after the clear";
      race_late++;
      race_offset++;
    end else begin
      outcome = "set one edge before the clear";
      race_edge++;
      race_offset--;
    end
    $display("[%0d] clear race at delta %0d, offset %0d: %s (%08h, %08h, %08h)", cycle, delta, race_offset, outcome,
             prior, cleared, later);
    if ((later & mask) != 0) begin
      ahb_write(STATUS_ADDRESS, mask, WORD);
      check_read(STATUS_ADDRESS, 32'd0, mask);
    end
  endtask

  task automatic race_verdict(input int hits);
    $display("[%0d] clear races: %0d kept on the clearing edge, %0d set before, %0d one edge before, %0d after",
             cycle, race_hits, race_early, race_edge, race_late);
    if (race_hits < hits) begin
      fail($sformatf("%0d of the clear races met the set on the clearing edge, expected at least %0d", race_hits,
                     hits));
    end
  endtask

  // Wait for the input to take beat count, then for the next output beat offered
  task automatic next_valid(input int count, input int timeout, output longint unsigned offered);
    longint unsigned start;
    wait (input_index >= count);
    start = cycle;
    do begin
      @(negedge core_clk);
      if (cycle - start > 64'(timeout)) begin
        fail($sformatf("no output beat within %0d core cycles of input beat %0d", timeout, count));
      end
    end while (!m_axis_tvalid);
    offered = cycle;
  endtask

  // Core cycles from the first output beat of one group to that of the next, which follows it back to back
  task automatic measure_output(input int count, input int timeout);
    longint unsigned first;
    next_valid(count, timeout, first);
    wait (m_axis_tvalid && m_axis_tready && m_axis_tlast);
    @(negedge core_clk);
    do begin
      @(negedge core_clk);
      if (cycle - first > 64'(timeout)) begin
        fail($sformatf("no second group within %0d core cycles of the first", timeout));
      end
    end while (!m_axis_tvalid);
    output_latency = int'(cycle - first);
    $display("[%0d] first output beats %0d core cycles apart", cycle, output_latency);
  endtask

  // Pull core_rst_n low delta core cycles from the second group's first output beat, as measured, counted
  // from the first group's
  task automatic core_reset_at(input int count, input int delta, input int low_cycles, input int timeout);
    longint unsigned first;
    next_valid(count, timeout, first);
    if (output_latency + delta < 1) begin
      fail($sformatf("core reset at delta %0d starts before its reference", delta));
    end
    wait (cycle >= first + 64'(output_latency + delta));
    $display("[%0d] core reset %0d cycles from the output latency", cycle, delta);
    assert_core_reset();
    release_core_reset(low_cycles);
  endtask

  // Read STATUS in every fabric cycle and pull core_rst_n low for low_cycles after the lead reads. CORE_READY
  // must read 0 within clear_cycles fabric cycles of the fall, stay 0 until the sweep after the reset can have
  // ended, and then read 1 until CONFIG_APPLIED is back.
  task automatic ready_through_core_reset(input int low_cycles, input int lead, input int limit,
                                          input int clear_cycles);
    logic ready;
    logic [31:0] data;
    int reads;
    int stage;
    bit asserted;
    bit released;
    realtime now;
    realtime release_time;
    real cleared;
    real returned;
    bus_sample(ready, data);
    address_phase(STATUS_ADDRESS, 1'b0, WORD);
    bus_hold(ready, data);
    reads = 0;
    stage = 0;
    asserted = 1'b0;
    released = 1'b0;
    release_time = 0.0;
    cleared = 0.0;
    returned = 0.0;
    while (stage < 3 || (data & (CORE_READY | CONFIG_APPLIED)) != (CORE_READY | CONFIG_APPLIED)) begin
      bus_next(ready, data);
      bus_hold(ready, data);
      now = $realtime;
      reads = reads + 1;
      if (reads > limit) begin
        fail($sformatf("STATUS still reads %08h after %0d reads through a core reset of %0d cycles", data, limit,
                       low_cycles));
      end

      // judge the read against the reset
      if (!asserted) begin
        if ((data & (CORE_READY | CONFIG_APPLIED)) != (CORE_READY | CONFIG_APPLIED)) begin
          fail($sformatf("STATUS reads %08h before the core reset, expected CORE_READY and CONFIG_APPLIED", data));
        end
      end else if (stage == 1) begin
        if ((data & CORE_READY) == 0) begin
          stage = 2;
          cleared = (now - core_reset_time) / fabric_period;
        end else if (now - core_reset_time > clear_cycles * fabric_period) begin
          fail($sformatf("CORE_READY still reads 1 (STATUS %08h) %0.1f fabric cycles after core_rst_n falls", data,
                         (now - core_reset_time) / fabric_period));
        end
      end else if (stage == 2 && (data & CORE_READY) != 0) begin
        if (!released || now < release_time + (RELEASE_EDGES - 1 + SWEEP_CYCLES) * core_period) begin
          fail($sformatf("CORE_READY reads 1 (STATUS %08h) %0.1f core cycles after core_rst_n rises, before the sweep after the reset can have ended",
                         data, released ? (now - release_time) / core_period : 0.0));
        end
        stage = 3;
        returned = (now - release_time) / core_period;
      end else if (stage == 3 && (data & CORE_READY) == 0) begin
        fail($sformatf("CORE_READY reads 0 again (STATUS %08h) %0.1f core cycles after core_rst_n rises", data,
                       (now - release_time) / core_period));
      end

      // pull the pin, and release it once it has been low long enough
      if (!asserted && reads == lead) begin
        $display("[%0d] core reset for %0d cycles, STATUS read in every fabric cycle", cycle, low_cycles);
        assert_core_reset();
        asserted = 1'b1;
        stage = 1;
      end else if (asserted && !released && $realtime >= core_reset_time + low_cycles * core_period) begin
        release_core_reset(0);
        released = 1'b1;
        release_time = $realtime;
      end
    end
    bus_idle();
    bus_hold(ready, data);
    $display("[%0d] CORE_READY read 0 from %0.1f fabric cycles after the fall, and 1 again %0.1f core cycles after the release",
             cycle, cleared, returned);
  endtask

  // Write two registers in back-to-back transfers, then pull core_rst_n low offset after the fabric_clk edge
  // that ends the second data phase.
  task automatic writes_then_reset(input logic [11:0] first_address, input logic [31:0] first_value,
                                   input logic [11:0] second_address, input logic [31:0] second_value,
                                   input realtime offset, input realtime width);
    logic ready;
    logic [31:0] data;
    realtime edge_time;
    realtime next_edge;
    realtime low_time;
    bus_sample(ready, data);
    address_phase(first_address, 1'b1, WORD);
    bus_hold(ready, data);
    bus_next(ready, data);
    address_phase(second_address, 1'b1, WORD);
    hwdata = first_value;
    bus_hold(ready, data);
    bus_next(ready, data);
    bus_idle();
    hwdata = second_value;
    bus_hold(ready, data);
    @(posedge fabric_clk);
    edge_time = $realtime;
    #(offset);

    // Step the pin off a core edge, where it would race the flops. A pulse must hold two core edges.
    next_edge = ($ceil(($realtime - core_period / 2.0) / core_period) + 0.5) * core_period;
    if (next_edge - $realtime < 5ps) begin
      #(10ps);
      next_edge = next_edge + core_period;
    end
    low_time = width;
    if ($realtime + low_time <= next_edge + core_period + 5ps) begin
      low_time = next_edge + core_period + 10ps - $realtime;
    end
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    checking = 1'b1;
    $display("[%0d] core reset %0.3f ns after the edge that ends the write of %03h, %0.3f ns before a core edge, for %0.3f ns",
             cycle, ($realtime - edge_time) / 1ns, second_address, (next_edge - $realtime) / 1ns, low_time / 1ns);
    #(low_time);
    if (near_edge($realtime, core_period, core_period / 2.0)) begin
      #(core_period * 0.1);
    end
    core_rst_n = 1'b1;
  endtask

  // Pull a reset pin low offset after a rising edge of its clock, and release it after low_cycles.
  task automatic reset_after_edge(input bit fabric, input realtime offset, input int low_cycles);
    if (fabric) begin
      @(posedge fabric_clk);
      #(offset);
      fabric_rst_n = 1'b0;
      fabric_resets = fabric_resets + 1;
      fabric_reset_time = $realtime;
      checking = 1'b1;
      $display("[%0d] fabric reset %0.3f ns after a fabric_clk edge", cycle, offset / 1ns);
      release_fabric_reset(low_cycles);
    end else begin
      @(posedge core_clk);
      #(offset);
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
      checking = 1'b1;
      $display("[%0d] core reset %0.3f ns after a core_clk edge", cycle, offset / 1ns);
      release_core_reset(low_cycles);
    end
  endtask

  // Write a register while fabric_rst_n is pulled low for two fabric cycles, offset from the edge that takes
  // the address phase. The edge two cycles after the data phase ends raises config_request, and the write
  // starts where the first core edge after it comes in the given quarter of the core period.
  task automatic write_through_reset(input logic [11:0] address, input logic [31:0] value, input realtime offset,
                                     input int quarter);
    realtime address_edge;
    realtime request_edge;
    realtime lag;
    int tries;

    // find the fabric edge with the wanted core phase
    bus_idle();
    tries = 0;
    do begin
      @(posedge fabric_clk);
      address_edge = $realtime + fabric_period;
      request_edge = address_edge + 2.0 * fabric_period;
      lag = core_edge_time + $ceil((request_edge - core_edge_time) / core_period) * core_period - request_edge;
      tries = tries + 1;
      if (tries > 400) begin
        fail($sformatf("no fabric edge found with a core edge in quarter %0d after it", quarter));
      end
    end while (lag < quarter * core_period / 4.0 || lag >= (quarter + 1) * core_period / 4.0);

    // pull the pin and make the write together
    fork
      begin
        #(address_edge + offset - $realtime);
        fabric_rst_n = 1'b0;
        fabric_resets = fabric_resets + 1;
        fabric_reset_time = $realtime;
        checking = 1'b1;
        #(2.0 * fabric_period);
        fabric_rst_n = 1'b1;
        fabric_release_cycle = fabric_cycle;
      end
      begin
        @(negedge fabric_clk);
        address_phase(address, 1'b1, WORD);
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        bus_idle();
        hwdata = value;
        if (!hready) begin
          fail($sformatf("the write of %03h waits in its data phase", address));
        end
      end
    join
    $display("[%0d] write of %08h to %03h, fabric_rst_n low from %0.3f ns after the address edge for 5 ns, core edge %0.3f ns after the request edge",
             cycle, value, address, offset / 1ns, lag / 1ns);
  endtask

  // Write a register, then pull core_rst_n for two core edges offset after the edge that ends the data phase,
  // across the configuration transfer and the status transfer that reports the settled word. STATUS is read
  // in every fabric cycle until CORE_READY and CONFIG_APPLIED are back, which must be within bound core
  // cycles of the release.
  task automatic status_through_reset(input logic [11:0] address, input logic [31:0] value, input realtime offset,
                                      input int bound);
    logic ready;
    logic [31:0] data;
    realtime write_edge;
    realtime applied_time;
    realtime release_time;
    realtime next_edge;
    realtime low_time;
    realtime now;
    int reads;
    bit asserted;
    bit released;
    bit dropped;
    bit done;
    ahb_write(address, value, WORD);
    @(posedge fabric_clk);
    write_edge = $realtime;
    applied_time = 0.0;
    release_time = 0.0;
    reads = 0;
    asserted = 1'b0;
    released = 1'b0;
    dropped = 1'b0;
    done = 1'b0;
    fork

      // Step the pin off a core edge, and hold it over two core edges.
      begin
        #(offset);
        next_edge = core_edge_time + core_period;
        if (next_edge - $realtime < 5ps) begin
          #(10ps);
          next_edge = next_edge + core_period;
        end
        low_time = next_edge + core_period + 10ps - $realtime;
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        checking = 1'b1;
        asserted = 1'b1;
        #(low_time);
        core_rst_n = 1'b1;
        release_time = $realtime;
        released = 1'b1;
      end

      // read STATUS back to back
      begin
        bus_sample(ready, data);
        address_phase(STATUS_ADDRESS, 1'b0, WORD);
        bus_hold(ready, data);
        while (!done) begin
          bus_next(ready, data);
          bus_hold(ready, data);
          now = $realtime;
          reads = reads + 1;
          if ((data & CONFIG_APPLIED) != 0 && (data & CONFIG_PENDING) != 0) begin
            fail($sformatf("STATUS reads %08h, CONFIG_APPLIED with CONFIG_PENDING", data));
          end
          if ((data & EVENTS) != 0) begin
            fail($sformatf("STATUS reads %08h with no group sent", data));
          end
          if (!asserted) begin
            if ((data & CONFIG_APPLIED) != 0 && applied_time == 0.0) begin
              applied_time = now;
            end
          end else if (!dropped) begin
            if ((data & CORE_READY) == 0) begin
              dropped = 1'b1;
            end else if (now - core_reset_time > 6 * fabric_period) begin
              fail($sformatf("CORE_READY still reads 1 (STATUS %08h) %0.1f fabric cycles after core_rst_n falls",
                             data, (now - core_reset_time) / fabric_period));
            end
          end else if ((data & CORE_READY) != 0) begin
            if (!released || now < release_time + (RELEASE_EDGES - 1 + SWEEP_CYCLES) * core_period) begin
              fail($sformatf("CORE_READY reads 1 (STATUS %08h) before the sweep after the core reset can have ended",
                             data));
            end
            done = (data & (CORE_READY | CONFIG_APPLIED | CONFIG_PENDING)) == (CORE_READY | CONFIG_APPLIED);
          end
          if (released && now > release_time + bound * core_period) begin
            fail($sformatf("STATUS reads %08h %0.1f core cycles after the core reset, expected CORE_READY and CONFIG_APPLIED within %0d",
                           data, (now - release_time) / core_period, bound));
          end
          if (reads > 4000) begin
            fail($sformatf("STATUS still reads %08h after %0d reads", data, reads));
          end
        end
        bus_idle();
        bus_hold(ready, data);
      end
    join
    if (applied_time != 0.0) begin
      $display("[%0d] core reset %0.3f ns after the write of %03h, CONFIG_APPLIED read 1 %0.3f ns after it and before the reset, STATUS back %0.1f core cycles after the release",
               cycle, (core_reset_time - write_edge) / 1ns, address, (applied_time - write_edge) / 1ns,
               (now - release_time) / core_period);
    end else begin
      $display("[%0d] core reset %0.3f ns after the write of %03h, before CONFIG_APPLIED read 1, STATUS back %0.1f core cycles after the release",
               cycle, (core_reset_time - write_edge) / 1ns, address, (now - release_time) / core_period);
    end
  endtask

  task automatic show(input logic [11:0] address);
    logic [31:0] data;
    ahb_read(address, data);
    $display("[%0d] register %03h reads %08h", cycle, address, data);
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
    report_off_edge();
    failed = failed || off_edge_changes != 0;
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
      OP_KEPT_WHOLE: kept_whole(first, second, third[2:0]);
      OP_FIRST_BEAT: first_beat(int'(first), int'(second), int'(third));
      OP_ACCESS_AFTER: access_after(first[8], int'(first[7:0]), second[11:0], third, fourth);
      OP_IDLE_TIME: #(first * 1ps);
      OP_POLL_CHECK: poll_check(first[11:0], {16'd0, second[15:0]}, {16'd0, second[31:16]}, int'(first[31:12]),
                                {16'd0, third[15:0]}, {16'd0, third[31:16]});
      OP_SET_LATENCY: measure_set(int'(first), second, int'(third));
      OP_CLEAR_RACE: clear_race(int'(first), int'(signed'(second)), third, int'(fourth));
      OP_RACE_VERDICT: race_verdict(int'(first));
      OP_OUTPUT_LATENCY: measure_output(int'(first), int'(second));
      OP_CORE_RESET_AT: core_reset_at(int'(first), int'(signed'(second)), int'(third), int'(fourth));
      OP_SHOW: show(first[11:0]);
      OP_TEST_MODE_RESETS: test_mode_resets();
      OP_READY_THROUGH_RESET: ready_through_core_reset(int'(first), int'(second), int'(third), int'(fourth));
      OP_EITHER: begin
        either_first = int'(first);
        either_count = int'(second);
        either_choice = -1;
      end
      OP_WRITES_THEN_RESET: writes_then_reset(first[27:16], {16'd0, first[15:0]}, second[27:16],
                                              {16'd0, second[15:0]}, real'(third) * 1ps, real'(fourth) * 1ps);
      OP_RESET_AFTER_EDGE: reset_after_edge(first[0], real'(second) * 1ps, int'(third));
      OP_WRITE_THROUGH_RESET: write_through_reset(first[11:0], second, real'(signed'(third)) * 1ps, int'(fourth));
      OP_STALE: begin
        stale_first = int'(first);
        stale_count = int'(second);
      end
      OP_STATUS_THROUGH_RESET: status_through_reset(first[11:0], second, real'(third) * 1ps, int'(fourth));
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
    core_edges_low = 0;
    fabric_edges_low = 0;
    port_down = 1'b0;
    either_first = 0;
    either_count = 0;
    either_choice = -1;
    stale_first = 0;
    stale_count = 0;
    core_edge_time = -1.0;
    fabric_edge_time = -1.0;
    off_edge_changes = 0;
    off_edge_first = "";
    off_edge_reported = 1'b0;
    fabric_resets = 0;
    own_data_phase = 1'b0;
    read_data_phase = 1'b0;
    read_ignored = 1'b0;
    read_straddled = 1'b0;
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
    set_latency = 0;
    output_latency = 0;
    race_hits = 0;
    race_early = 0;
    race_edge = 0;
    race_late = 0;
    race_offset = 0;
    for (int index = 0; index < GROUP_DEPTH; index++) begin
      group_end[index] = 0;
      group_end_time[index] = 0.0;
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;

    // Read the vectors from the folder that +cases names, since the ECO's
    // patched copy runs from the repository's root beside the release's
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases/";
    end

    // load the case
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      script[index] = '0;
    end
    $readmemh({case_folder, test_name, "_script.hex"}, script);
    head = script[0];
    if (head[135:128] != OP_HEAD || head[127:96] != MAGIC) begin
      fail($sformatf("%s%s_script.hex is missing or not a script", case_folder, test_name));
    end
    input_count = int'(head[95:64]);
    output_count = int'(head[63:32]);
    step_count = int'(head[31:0]);
    $readmemh({case_folder, test_name, "_input.hex"}, stimulus);
    $readmemh({case_folder, test_name, "_output.hex"}, expected);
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
