// Netlist with the block's ports whose fs_tvalid comes from a flop that no reset reaches.
module goulburn_fmt (clk, rst_n, pfb_a_valid, pfb_a_phase, pfb_a_data, pfb_b_valid, pfb_b_phase,
    pfb_b_data, tim_pps, fs_tdata, fs_tvalid, fs_tlast, fs_tready, apb_pclk, apb_presetn, apb_psel,
    apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_mode,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pfb_a_valid;
  input [3:0] pfb_a_phase;
  input [63:0] pfb_a_data;
  input pfb_b_valid;
  input [3:0] pfb_b_phase;
  input [63:0] pfb_b_data;
  input tim_pps;
  output [63:0] fs_tdata;
  output fs_tvalid;
  output fs_tlast;
  input fs_tready;
  input apb_pclk;
  input apb_presetn;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_mode;
  input scan_en;
  input [9:0] scan_in;
  output [9:0] scan_out;
  wire high;
  wire low;
  wire held_valid;
  wire ready_q;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  // RESET_B is tied high, so the flop keeps its unknown start value
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .D(held_valid), .RESET_B(high), .Q(held_valid));
  sg13g2_dfrbpq_1 ready_reg (.CLK(apb_pclk), .D(apb_psel), .RESET_B(apb_presetn), .Q(ready_q));

  assign fs_tvalid = held_valid;
  assign fs_tlast = low;
  assign fs_tdata = 64'd0;
  assign apb_pready = ready_q;
  assign apb_pslverr = low;
  assign apb_prdata = 32'd0;
  assign scan_out = 10'd0;
endmodule
