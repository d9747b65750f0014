// Clock gate for equivalence checking

// The enable latch is dropped, so the gated clock is CLK & (ENA | SE).
// Both cells use the same gate on the same enable nets, and equiv_* ignores
// clock nets, taking one step per $dff.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
