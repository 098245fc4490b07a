// Fanout check failing case

// wide_reg reaches 25 gate inputs through a buffer and an inverter, one over the limit.
// edge_reg drives exactly 24 and must pass.
module fde (clk, d, y);
  input clk;
  input d;
  output [24:0] y;
  wire wide;
  wire wide_buffered;
  wire wide_split;
  wire wide_inverted;
  wire edge;

  DFFHQNx1_ASAP7_75t_R wide_reg (.CLK(clk), .D(d), .QN(wide));
  DFFHQNx1_ASAP7_75t_R edge_reg (.CLK(clk), .D(d), .QN(edge));
  BUFx2_ASAP7_75t_R wide_buffer (.A(wide), .Y(wide_buffered));
  BUFx2_ASAP7_75t_R wide_split_buffer (.A(wide), .Y(wide_split));
  INVx1_ASAP7_75t_R wide_inverter (.A(wide_split), .Y(wide_inverted));
  NAND2x1_ASAP7_75t_R load_0 (.A(wide_buffered), .B(edge), .Y(y[0]));
  NAND2x1_ASAP7_75t_R load_1 (.A(wide_buffered), .B(edge), .Y(y[1]));
  NAND2x1_ASAP7_75t_R load_2 (.A(wide_buffered), .B(edge), .Y(y[2]));
  NAND2x1_ASAP7_75t_R load_3 (.A(wide_buffered), .B(edge), .Y(y[3]));
  NAND2x1_ASAP7_75t_R load_4 (.A(wide_buffered), .B(edge), .Y(y[4]));
  NAND2x1_ASAP7_75t_R load_5 (.A(wide_buffered), .B(edge), .Y(y[5]));
  NAND2x1_ASAP7_75t_R load_6 (.A(wide_buffered), .B(edge), .Y(y[6]));
  NAND2x1_ASAP7_75t_R load_7 (.A(wide_buffered), .B(edge), .Y(y[7]));
  NAND2x1_ASAP7_75t_R load_8 (.A(wide_buffered), .B(edge), .Y(y[8]));
  NAND2x1_ASAP7_75t_R load_9 (.A(wide_buffered), .B(edge), .Y(y[9]));
  NAND2x1_ASAP7_75t_R load_10 (.A(wide_buffered), .B(edge), .Y(y[10]));
  NAND2x1_ASAP7_75t_R load_11 (.A(wide_buffered), .B(edge), .Y(y[11]));
  NAND2x1_ASAP7_75t_R load_12 (.A(wide_buffered), .B(edge), .Y(y[12]));
  NAND2x1_ASAP7_75t_R load_13 (.A(wide_inverted), .B(edge), .Y(y[13]));
  NAND2x1_ASAP7_75t_R load_14 (.A(wide_inverted), .B(edge), .Y(y[14]));
  NAND2x1_ASAP7_75t_R load_15 (.A(wide_inverted), .B(edge), .Y(y[15]));
  NAND2x1_ASAP7_75t_R load_16 (.A(wide_inverted), .B(edge), .Y(y[16]));
  NAND2x1_ASAP7_75t_R load_17 (.A(wide_inverted), .B(edge), .Y(y[17]));
  NAND2x1_ASAP7_75t_R load_18 (.A(wide_inverted), .B(edge), .Y(y[18]));
  NAND2x1_ASAP7_75t_R load_19 (.A(wide_inverted), .B(edge), .Y(y[19]));
  NAND2x1_ASAP7_75t_R load_20 (.A(wide_inverted), .B(edge), .Y(y[20]));
  NAND2x1_ASAP7_75t_R load_21 (.A(wide_inverted), .B(edge), .Y(y[21]));
  NAND2x1_ASAP7_75t_R load_22 (.A(wide_inverted), .B(edge), .Y(y[22]));
  NAND2x1_ASAP7_75t_R load_23 (.A(wide_inverted), .B(edge), .Y(y[23]));
  NAND2x1_ASAP7_75t_R load_24 (.A(wide_inverted), .B(d), .Y(y[24]));
endmodule
