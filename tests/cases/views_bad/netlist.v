// Written by make_case.py: the ports of a small block.
module gavelo_bin (pix_clk, px_valid, px_data, px_ready, scan_in, scan_out);
 input pix_clk;
 input px_valid;
 input [1:0] px_data;
 output px_ready;
 input [0:0] scan_in;
 output [0:0] scan_out;
endmodule
