// Pipeline register for a long bus, carrying both directions of one link.
module rtu_bus_station #(
  parameter int FWD_VALID_W = 1,
  parameter int FWD_DATA_W  = 1,
  parameter int REV_VALID_W = 1,
  parameter int REV_DATA_W  = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [FWD_VALID_W-1:0] fwd_valid_in,     // valid and credit pulses
  input  logic [FWD_DATA_W-1:0]  fwd_data_in,
  output logic [FWD_VALID_W-1:0] fwd_valid_out,
  output logic [FWD_DATA_W-1:0]  fwd_data_out,

  input  logic [REV_VALID_W-1:0] rev_valid_in,
  input  logic [REV_DATA_W-1:0]  rev_data_in,
  output logic [REV_VALID_W-1:0] rev_valid_out,
  output logic [REV_DATA_W-1:0]  rev_data_out
);

  // RESET
  // A station lies far from the reset synchronizer, so it takes the reset through a stage of its own.
  logic reset_n;

  rtu_reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fwd_valid_out <= '0;
      rev_valid_out <= '0;
    end else begin
      fwd_valid_out <= fwd_valid_in;
      rev_valid_out <= rev_valid_in;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    fwd_data_out <= fwd_data_in;
    rev_data_out <= rev_data_in;
  end

endmodule
