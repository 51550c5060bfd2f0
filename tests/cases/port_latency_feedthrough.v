// Partition stand-in with one registered port pair and one feedthrough.
module lrb_channel (clk, data_in, data_out, bypass_in, bypass_out);
  input clk;
  input data_in;
  output data_out;
  input bypass_in;
  output bypass_out;

  wire data_q_n;

  DFFHQNx2_ASAP7_75t_R data_reg (.CLK(clk), .D(data_in), .QN(data_q_n));
  INVx2_ASAP7_75t_R data_inverter (.A(data_q_n), .Y(data_out));
  BUFx2_ASAP7_75t_R bypass_buffer (.A(bypass_in), .Y(bypass_out));
endmodule
