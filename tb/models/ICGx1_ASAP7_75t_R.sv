`include "tb/models/rtu_activity.svh"

// Behavioural model of the kit's integrated clock gate for RTL simulation.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // ACTIVITY
  int unit = -1;

  initial unit = rtu_tb_activity::enrol($sformatf("%m"), 1'b0);

  always @(posedge GCLK) begin
    if (unit >= 0) rtu_tb_activity::enabled[unit]++;
  end

endmodule
