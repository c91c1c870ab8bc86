module scan_unbalanced (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first;
  wire second;

  sg13g2_sdfrbpq_1 flop_a (.Q(scan_out[0]), .CLK(clk), .RESET_B(rst_n), .D(scan_out[0]), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_b (.Q(first), .CLK(clk), .RESET_B(rst_n), .D(first), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_c (.Q(second), .CLK(clk), .RESET_B(rst_n), .D(second), .SCD(first), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop_d (.Q(scan_out[1]), .CLK(clk), .RESET_B(rst_n), .D(scan_out[1]), .SCD(second), .SCE(scan_en));
endmodule
