// Four-state reset check of the placed netlist

`timescale 1ns/1ps

module reset_xcheck_tb;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;
  wire [8:0] scan_out;
  wire [127:0] m_axis_tdata;
  wire [8:0] m_axis_tuser;
  wire [31:0] hrdata;
  wire s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp;

  // Inputs idle and known; every register and memory starts unknown
  sezana_mmse dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .fabric_clk (fabric_clk), .fabric_rst_n (fabric_rst_n),
    .s_axis_tdata (128'd0), .s_axis_tuser (9'd0), .s_axis_tvalid (1'b0), .s_axis_tlast (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser), .m_axis_tready (1'b1),
    .hsel (1'b0), .haddr (12'd0), .htrans (2'd0), .hwrite (1'b0), .hsize (3'd0), .hwdata (32'd0),
    .hready (1'b1), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out (scan_out)
  );

  always #0.588 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  wire [5:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, 1'b0};
  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;

    // Hold both resets for four cycles of the slower clock
    #10 core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("Resets released at %0t", $time);

    // Check the control outputs at every core edge for 400 cycles
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx) begin
        if (unknown < 10)
          $display("XCHECK FAIL: cycle %0d after reset: tready %b tvalid %b tlast %b hreadyout %b hresp %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
