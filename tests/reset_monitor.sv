// Reset and transfer monitor

module sezana_mmse_reset_monitor;

  localparam int SPAN = 64;
  localparam int CORE = 0;
  localparam int FABRIC = 1;
  localparam int BOTH = 2;
  localparam int MINIMUM_EDGES = 2;
  localparam realtime TOGETHER = 1ns;
  localparam realtime SETTLE = 10ps;

  // transfer levels, load cycle first
  logic [6:0] levels [2];

  assign levels[0] = {sezana_mmse_tb.dut.u_ahb_regs.config_load,
                      sezana_mmse_tb.dut.u_ahb_regs.config_request,
                      sezana_mmse_tb.dut.u_core_link.u_config_request_sync.stage1,
                      sezana_mmse_tb.dut.u_core_link.u_config_request_sync.stage2,
                      sezana_mmse_tb.dut.u_core_link.config_ack,
                      sezana_mmse_tb.dut.u_ahb_regs.u_config_ack_sync.stage1,
                      sezana_mmse_tb.dut.u_ahb_regs.u_config_ack_sync.stage2};

  assign levels[1] = {sezana_mmse_tb.dut.u_core_link.status_load,
                      sezana_mmse_tb.dut.u_core_link.status_request,
                      sezana_mmse_tb.dut.u_ahb_regs.u_status_request_sync.stage1,
                      sezana_mmse_tb.dut.u_ahb_regs.u_status_request_sync.stage2,
                      sezana_mmse_tb.dut.u_ahb_regs.status_ack,
                      sezana_mmse_tb.dut.u_core_link.u_status_ack_sync.stage1,
                      sezana_mmse_tb.dut.u_core_link.u_status_ack_sync.stage2};

  string names [2] = '{"config", "status"};
  string kinds [3] = '{"core", "fabric", "both"};
  bit trace = $test$plusargs("trace_transfers");
  int failures = 0;

  // transfer state, by transfer
  bit active [2] = '{1'b0, 1'b0};
  bit handshaking [2] = '{1'b0, 1'b0};
  bit loaded [2] = '{1'b0, 1'b0};
  bit disturbed [2] = '{1'b0, 1'b0};
  realtime start [2];
  int completed [2] = '{0, 0};
  realtime longest [2] = '{0.0, 0.0};
  realtime shortest [2] = '{1s, 1s};

  // reset starts, by transfer, kind and the clock counted in
  bit hit [2][3][2][SPAN];
  int hits [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int resets [3] = '{0, 0, 0};

  function automatic realtime period(input int domain);
    return domain == CORE ? sezana_mmse_tb.core_period : sezana_mmse_tb.fabric_period;
  endfunction

  // Sample the levels just after each edge, once the flops have settled. A transfer starts at the edge that
  // opens its load cycle and ends at the edge after which every handshake level is low, which can open the
  // next load cycle. Its cycles are counted in periods of either clock from that first edge, and only the
  // cycles that lie wholly inside the shortest transfer must see a reset.
  task automatic track(input int transfer, input logic [6:0] now, input realtime edge_time);
    if (active[transfer] && now[5:0] != '0) begin
      handshaking[transfer] = 1'b1;
    end
    if (active[transfer] && now[5:0] == '0 && (handshaking[transfer] || !now[6])) begin
      realtime duration;
      active[transfer] = 1'b0;
      duration = edge_time - start[transfer];
      if (trace) begin
        $display("[%0d] %s transfer ends after %0.3f ns, %0s", sezana_mmse_tb.cycle, names[transfer], duration / 1ns,
                 disturbed[transfer] ? "disturbed" : "undisturbed");
      end
      if (!disturbed[transfer] && loaded[transfer]) begin
        completed[transfer] = completed[transfer] + 1;
        longest[transfer] = duration > longest[transfer] ? duration : longest[transfer];
        shortest[transfer] = duration < shortest[transfer] ? duration : shortest[transfer];
      end
    end

    // A transfer found without its load cycle is left over from a reset or from the start state.
    if (!active[transfer] && now != '0) begin
      active[transfer] = 1'b1;
      handshaking[transfer] = now[5:0] != '0;
      loaded[transfer] = now[6] && now[5:0] == '0;
      disturbed[transfer] = !sezana_mmse_tb.core_rst_n || !sezana_mmse_tb.fabric_rst_n;
      start[transfer] = edge_time;
    end
  endtask

  always @(posedge sezana_mmse_tb.core_clk or posedge sezana_mmse_tb.fabric_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    for (int transfer = 0; transfer < 2; transfer++) begin
      track(transfer, levels[transfer], edge_time);
    end
  end

  // Take the cycle of every transfer in which a reset pin falls. The bench keeps each pin clear of its own
  // clock's edges, so the last sample still holds the state the pin falls in. A pin that falls on an edge of
  // the other clock counts as falling just after it.
  typedef struct {
    realtime time_now;
    bit busy [2];
  } snapshot_t;

  snapshot_t core_snapshot;
  snapshot_t fabric_snapshot;
  realtime core_fall = -1s;
  realtime fabric_fall = -1s;

  function automatic snapshot_t capture();
    snapshot_t snapshot;
    snapshot.time_now = $realtime;
    for (int transfer = 0; transfer < 2; transfer++) begin
      snapshot.busy[transfer] = active[transfer] && loaded[transfer];
      disturbed[transfer] = disturbed[transfer] || active[transfer];
    end
    return snapshot;
  endfunction

  task automatic record(input int kind, input snapshot_t snapshot);
    resets[kind] = resets[kind] + 1;
    for (int transfer = 0; transfer < 2; transfer++) begin
      if (snapshot.busy[transfer] || (active[transfer] && loaded[transfer] && start[transfer] == snapshot.time_now)) begin
        int offset [2];
        hits[transfer][kind] = hits[transfer][kind] + 1;
        for (int domain = 0; domain < 2; domain++) begin
          offset[domain] = int'($floor((snapshot.time_now - start[transfer]) / period(domain)));
          if (offset[domain] < SPAN) begin
            hit[transfer][kind][domain][offset[domain]] = 1'b1;
          end
        end
        if (trace) begin
          $display("[%0d] %s reset in core cycle %0d, fabric cycle %0d of the %s transfer", sezana_mmse_tb.cycle,
                   kinds[kind], offset[CORE], offset[FABRIC], names[transfer]);
        end
      end
    end
  endtask

  // Both pins falling within TOGETHER of each other count once, in fabric cycles from the fabric pin.
  always @(negedge sezana_mmse_tb.core_rst_n) begin
    core_snapshot = capture();
    core_fall = $realtime;
    #(TOGETHER);
    if (core_fall - fabric_fall > TOGETHER) begin
      record(CORE, core_snapshot);
    end
  end

  always @(negedge sezana_mmse_tb.fabric_rst_n) begin
    fabric_snapshot = capture();
    fabric_fall = $realtime;
    #(TOGETHER);
    record(fabric_fall - core_fall > TOGETHER ? FABRIC : BOTH, fabric_snapshot);
  end

  // count the edges of each pin's own clock while it is low
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  int shortest_reset [2] = '{SPAN, SPAN};
  int minimum_resets [2] = '{0, 0};

  always @(posedge sezana_mmse_tb.core_clk) begin
    core_low_edges = sezana_mmse_tb.core_rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge sezana_mmse_tb.fabric_clk) begin
    fabric_low_edges = sezana_mmse_tb.fabric_rst_n ? 0 : fabric_low_edges + 1;
  end

  task automatic released(input int domain, input int edges);
    shortest_reset[domain] = edges < shortest_reset[domain] ? edges : shortest_reset[domain];
    minimum_resets[domain] = minimum_resets[domain] + int'(edges == MINIMUM_EDGES);
    if (edges < MINIMUM_EDGES) begin
      failures = failures + 1;
      $display("RESET MONITOR FAIL: %s reset pin low for %0d of its clock edges, below the minimum of %0d",
               kinds[domain], edges, MINIMUM_EDGES);
    end
  endtask

  always @(posedge sezana_mmse_tb.core_rst_n) begin
    if ($realtime > 0) released(CORE, core_low_edges);
  end

  always @(posedge sezana_mmse_tb.fabric_rst_n) begin
    if ($realtime > 0) released(FABRIC, fabric_low_edges);
  end

  // The RTL's own assertions hold only once the core has been reset. Keep them off while the flops run from
  // the random start state, which can open the core's reset synchroniser before the bench pulls the pins.
  initial $assertoff;

  always @(negedge sezana_mmse_tb.core_rst_n) $asserton;

  // Faults forced for the bad-input runs, named by +mutant=NAME
  string mutant = "";

  initial begin
    void'($value$plusargs("mutant=%s", mutant));
    if (mutant != "") begin
      $display("RESET MONITOR forcing fault %s", mutant);
    end
  end

  // Hold hreadyout high one edge past those at which the reset may still enter.
  always @(negedge sezana_mmse_tb.fabric_rst_n) begin
    if (mutant == "hreadyout_slow") begin
      force sezana_mmse_tb.dut.hreadyout = 1'b1;
      repeat (sezana_mmse_tb.ENTRY_EDGES + 1) @(posedge sezana_mmse_tb.fabric_clk);
      #(SETTLE);
      release sezana_mmse_tb.dut.hreadyout;
    end
  end

  // Hold a stream handshake high one edge past those at which the core reset may still enter.
  always @(negedge sezana_mmse_tb.core_rst_n) begin
    if (mutant == "ready_slow") begin
      force sezana_mmse_tb.dut.s_axis_tready = 1'b1;
      repeat (sezana_mmse_tb.ENTRY_EDGES + 1) @(posedge sezana_mmse_tb.core_clk);
      #(SETTLE);
      release sezana_mmse_tb.dut.s_axis_tready;
    end
    if (mutant == "valid_slow") begin
      force sezana_mmse_tb.dut.m_axis_tvalid = 1'b1;
      repeat (sezana_mmse_tb.ENTRY_EDGES + 1) @(posedge sezana_mmse_tb.core_clk);
      #(SETTLE);
      release sezana_mmse_tb.dut.m_axis_tvalid;
    end
  end

  always @(posedge sezana_mmse_tb.fabric_rst_n) begin
    if (mutant == "hreadyout_early" && $realtime > 0) begin
      force sezana_mmse_tb.dut.hreadyout = 1'b1;
      repeat (2) @(posedge sezana_mmse_tb.fabric_clk);
      release sezana_mmse_tb.dut.hreadyout;
    end
  end

  always @(posedge sezana_mmse_tb.core_rst_n) begin
    if (mutant == "early_open" && $realtime > 0) begin
      force sezana_mmse_tb.dut.accept_enable = 1'b1;
      repeat (40) @(posedge sezana_mmse_tb.core_clk);
      release sezana_mmse_tb.dut.accept_enable;
    end
  end

  // Hold column 0 of the array busy once the run is under way. The RTL's admission assertion must catch it.
  bit stuck = 1'b0;

  always @(negedge sezana_mmse_tb.core_rst_n) begin
    if (mutant == "stuck_column" && !stuck) begin
      stuck = 1'b1;
      repeat (600) @(posedge sezana_mmse_tb.core_clk);
      force sezana_mmse_tb.dut.u_rotation_array.column[0].stage = sezana_mmse_tb.dut.u_rotation_array.U_PHASE;
    end
  end

  // report, and judge the coverage that the run asks for
  function automatic int cycles(input realtime duration, input int domain);
    return int'($floor(duration / period(domain)));
  endfunction

  function automatic string gaps(input int transfer, input int kind, input int domain, input int span,
                                 output int missing);
    string text;
    text = "";
    missing = 0;
    for (int offset = 0; offset < span; offset++) begin
      if (!hit[transfer][kind][domain][offset]) begin
        missing = missing + 1;
        text = {text, $sformatf(" %0d", offset)};
      end
    end
    return text;
  endfunction

  final begin
    bit required [2];
    required[0] = $test$plusargs("cover_config");
    required[1] = $test$plusargs("cover_status");
    $display("RESET MONITOR resets: %0d core, %0d fabric, %0d both; shortest %0d core and %0d fabric edges low, %0d and %0d at that minimum",
             resets[CORE], resets[FABRIC], resets[BOTH], shortest_reset[CORE], shortest_reset[FABRIC],
             minimum_resets[CORE], minimum_resets[FABRIC]);
    for (int transfer = 0; transfer < 2; transfer++) begin
      $display("RESET MONITOR %s transfer: %0d undisturbed, %0.3f to %0.3f ns", names[transfer], completed[transfer],
               shortest[transfer] / 1ns, longest[transfer] / 1ns);
      for (int kind = 0; kind < 3; kind++) begin
        int domain;
        int span;
        int missing;
        int later;
        string text;
        domain = kind == CORE ? CORE : FABRIC;
        span = completed[transfer] == 0 ? 0 : cycles(shortest[transfer], domain);
        text = gaps(transfer, kind, domain, span, missing);
        later = 0;
        for (int offset = span; offset < SPAN; offset++) begin
          later = later + int'(hit[transfer][kind][domain][offset]);
        end
        if (missing != 0) begin
          text = {", missing", text};
        end
        $display("RESET MONITOR %s transfer, %s resets: %0d inside, %0d of %0d whole %s cycles hit%s, %0d later",
                 names[transfer], kinds[kind], hits[transfer][kind], span - missing, span, kinds[domain], text, later);
        if (required[transfer] && (missing != 0 || span == 0)) begin
          failures = failures + 1;
          $display("RESET MONITOR FAIL: %s resets miss cycles of the %s transfer", kinds[kind], names[transfer]);
        end
      end
    end
    if (failures == 0) begin
      $display("RESET MONITOR PASS");
    end
  end

endmodule

bind sezana_mmse_tb sezana_mmse_reset_monitor reset_monitor ();
