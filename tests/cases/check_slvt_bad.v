// SLVT check failing case

// Three of the five cells are SLVT (60%).
module fde (clk, d, y);
  input clk;
  input d;
  output y;
  wire stored;
  wire first;
  wire second;
  wire third;

  DFFHQNx1_ASAP7_75t_R stored_reg (.CLK(clk), .D(d), .QN(stored));
  INVx1_ASAP7_75t_SL first_inverter (.A(stored), .Y(first));
  BUFx2_ASAP7_75t_SL first_buffer (.A(first), .Y(second));
  NAND2x1_ASAP7_75t_SL gate (.A(second), .B(d), .Y(third));
  INVx1_ASAP7_75t_R last_inverter (.A(third), .Y(y));
endmodule
