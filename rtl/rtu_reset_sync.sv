// Reset synchronizer with asynchronous assert and synchronous release.
module rtu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin reaches only the clears of the two flops, never a combinational path, so every reset
  // path beyond this module starts at a register of its clock.
  assign rst_n_out = second_stage;

endmodule
