// One register on the clock and one behind a clock gate, both on one scan enable.
module gated (clk, scan_en, enable, d, q_free, q_gated);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q_free;
  output q_gated;
  wire gated_clk;
  wire scan_buffered;
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(scan_buffered));
  ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_buffered), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R free_flop (.CLK(clk), .D(d), .SE(scan_buffered), .SI(d), .QN(q_free));
  SDFHx1_ASAP7_75t_R gated_flop (.CLK(gated_clk), .D(d), .SE(scan_buffered), .SI(d), .QN(q_gated));
endmodule
