// Scan shift bench of the stitched slice netlist.
module scan_shift_slice;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs float, since every scan flop takes SI while scan_en is high.
  rtu_slice u_slice (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
