// Scan flush of the placed netlist

`timescale 1ns/1ps

module scan_flush_tb;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire [127:0] m_axis_tdata;
  wire [8:0] m_axis_tuser;
  wire [31:0] hrdata;
  wire s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp;

  sezana_mmse dut (
    .core_clk (core_clk), .core_rst_n (1'b1), .fabric_clk (fabric_clk), .fabric_rst_n (1'b1),
    .s_axis_tdata (128'd0), .s_axis_tuser (9'd0), .s_axis_tvalid (1'b0), .s_axis_tlast (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser), .m_axis_tready (1'b0),
    .hsel (1'b0), .haddr (12'd0), .htrans (2'd0), .hwrite (1'b0), .hsize (3'd0), .hwdata (32'd0),
    .hready (1'b1), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Shift both domains at 100 MHz
  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  integer length [0:8];
  integer invert [0:8];
  integer cycles;
  integer chain;
  integer cycle;
  integer errors;
  integer longest;
  reg [8:0] sent [0:4095];
  reg [8:0] seen [0:4095];
  reg [31:0] lfsr;
  reg [8*16:1] format;
  integer value;

  initial begin
    errors = 0;
    longest = 0;
    for (chain = 0; chain < 9; chain = chain + 1) begin
      $sformat(format, "length%0d=%%d", chain);
      if (!$value$plusargs(format, value)) begin
        $display("FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(format, "invert%0d=%%d", chain);
      if (!$value$plusargs(format, value)) begin
        $display("FLUSH FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + 256;
    $display("Flushing %0d cycles through 9 chains", cycles);

    // Shift a pseudo-random pattern in and record what leaves
    lfsr = 32'hace1_2468;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[8:0] ^ lfsr[20:12];
      sent[cycle] = scan_in;
      #4;
      seen[cycle] = scan_out;
      @(posedge core_clk);
      #1;
    end

    // Compare each chain's output with its input, one chain length later
    for (chain = 0; chain < 9; chain = chain + 1) begin
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain][0])) begin
          if (errors < 10)
            $display("FLUSH FAIL: chain %0d cycle %0d: saw %b, sent %b", chain, cycle, seen[cycle][chain], sent[cycle - length[chain]][chain]);
          errors = errors + 1;
        end
      end
      $display("Chain %0d: %0d flops checked over %0d bits", chain, length[chain], cycles - length[chain]);
    end
    if (errors == 0)
      $display("FLUSH PASS");
    else
      $display("FLUSH FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
