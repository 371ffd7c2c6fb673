// Scan shift bench of the stitched top netlist with the slices' own netlists.
module scan_shift_top;

  logic        clk;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  scan_shift_driver #(.CHAINS(36)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run the 5 ns shift clock, and each chain stays within its own clock.
  rtu_top u_top (
    .clk        (clk),
    .rst_n      (1'b1),
    .mgmt_clk   (clk),
    .mgmt_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
