// A lane netlist that still holds the withdrawn 256x128 staging macro
module store_lane (core_clk);
  input core_clk;

  fakeram_256x128 u_staging_data0 (.clk(core_clk));
endmodule
