// Storage primitives of the kit's cell models, with a start value for a four-state gate simulation.
`timescale 1ns / 10ps

module sim_dff_r (
  output reg q,
  input      notifier,
  input      clk,
  input      d,
  input      r,
  input      xcr
);
  initial q = 1'b0;

  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule

module sim_dff_sr_1 (
  output reg q,
  input      notifier,
  input      clk,
  input      d,
  input      s,
  input      r,
  input      xcr
);
  initial q = 1'b0;

  always @(posedge clk or posedge s or posedge r)
    if (s)
      q <= 1'b1;
    else if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule

module sim_latch (
  output reg q,
  input      notifier,
  input      gate,
  input      d
);
  initial q = 1'b0;

  always @(gate or d)
    if (gate === 1'b1)
      q = d;
endmodule

module sim_latch_r (
  output reg q,
  input      notifier,
  input      gate,
  input      d,
  input      r
);
  initial q = 1'b0;

  always @(gate or d or r)
    if (r === 1'b1)
      q = 1'b0;
    else if (gate === 1'b1)
      q = d;
endmodule
