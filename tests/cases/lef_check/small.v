// a netlist header with the ports of small.lef, for the check's own test
module pimc (ahb_hresp, ahb_hsel, bas_valid, clk, scan_out, ul_in, ul_out);
 output ahb_hresp;
 input ahb_hsel;
 input bas_valid;
 input clk;
 output [3:3] scan_out;
 input [5:5] ul_in;
 output [5:5] ul_out;
endmodule
