// First-step flag for the miter

module init_state (output active);
  assign active = $initstate;
endmodule
