`include "tb/models/rtu_activity.svh"

// Simulation model of the 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

  // A write replaces the row and leaves the output as it was, like a read-before-write macro with no write-through.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // ACTIVITY
  // An unknown enable counts as enabled.
  int unit = -1;

  initial unit = rtu_tb_activity::enrol($sformatf("%m"), 1'b1);

  always @(posedge clk) begin
    if (unit >= 0 && ce_in !== 1'b0) begin
      rtu_tb_activity::enabled[unit]++;
      if (we_in !== 1'b0) rtu_tb_activity::written[unit]++;
    end
  end

endmodule
