// Range table and ownership bitmap banks with the entry capture.
module rtu_range_bank
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,

  input  logic [SLOT_W-1:0]   s6_kind,
  input  logic [7:0]          s6_address,
  input  logic [ENTRY_W-1:0]  write_entry,      // held for the whole operation

  input  logic [SLOT_W-1:0]   s7_kind,
  output logic [ENTRY_W-1:0]  range_rdata,      // valid in the cycle after a read
  output logic [ENTRY_W-1:0]  bitmap_rdata,

  output logic [RANGE_SHIFT_LSB+4:0] s8_range,
  output logic [ENTRY_W-1:0]  s8_bitmap
);

  logic lookup;
  logic clear;
  logic epoch_write;
  logic range_read;
  logic range_write;
  logic bitmap_read;
  logic bitmap_write;

  assign lookup = (s6_kind == SLOT_LOOKUP);
  assign clear = (s6_kind == SLOT_CLEAR);
  assign epoch_write = (s6_kind == SLOT_REVOKE) || (s6_kind == SLOT_INVALIDATE);
  assign range_read = (s6_kind == SLOT_RANGE_READ);
  assign range_write = (s6_kind == SLOT_RANGE_WRITE);
  assign bitmap_read = (s6_kind == SLOT_BITMAP_READ);
  assign bitmap_write = (s6_kind == SLOT_BITMAP_WRITE);

  // EPOCH UPDATE
  // The epoch read slot is exactly one cycle ahead, so its entry is on the bank output now.
  logic [63:0] bumped;

  always_comb begin
    bumped = range_rdata[63:0];
    bumped[RANGE_EPOCH_LSB +: 8] = range_rdata[RANGE_EPOCH_LSB +: 8] + 8'd1;
    if (s6_kind == SLOT_INVALIDATE) begin
      bumped[RANGE_VALID] = 1'b0;
    end
  end

  // RANGE TABLE
  logic        low_enable;
  logic        low_write;
  logic [63:0] low_data;
  logic        high_enable;
  logic        high_write;

  assign low_enable = lookup || clear || epoch_write || range_read || range_write || (s6_kind == SLOT_EPOCH_READ);
  assign low_write = clear || epoch_write || range_write;
  assign low_data = clear ? '0 : (range_write ? write_entry[63:0] : bumped);
  assign high_enable = clear || range_read || range_write;
  assign high_write = clear || range_write;

  rtu_sram_256x64 u_range_low (
    .clk   (clk),
    .ce    (low_enable),
    .we    (low_write),
    .addr  (s6_address),
    .wdata (low_data),
    .rdata (range_rdata[63:0])
  );

  rtu_sram_256x64 u_range_high (
    .clk   (clk),
    .ce    (high_enable),
    .we    (high_write),
    .addr  (s6_address),
    .wdata (clear ? '0 : write_entry[127:64]),
    .rdata (range_rdata[127:64])
  );

  // OWNERSHIP BITMAP
  logic          map_enable;
  logic          map_write;
  logic [127:0]  map_data;

  assign map_enable = lookup || clear || bitmap_read || bitmap_write || (s6_kind == SLOT_REVOKE);
  assign map_write = clear || bitmap_write || (s6_kind == SLOT_REVOKE);
  assign map_data = bitmap_write ? write_entry : '0;

  rtu_sram_256x64 u_bitmap_low (
    .clk   (clk),
    .ce    (map_enable),
    .we    (map_write),
    .addr  (s6_address),
    .wdata (map_data[63:0]),
    .rdata (bitmap_rdata[63:0])
  );

  rtu_sram_256x64 u_bitmap_high (
    .clk   (clk),
    .ce    (map_enable),
    .we    (map_write),
    .addr  (s6_address),
    .wdata (map_data[127:64]),
    .rdata (bitmap_rdata[127:64])
  );

  // ENTRY CAPTURE
  logic capture_clk;

  rtu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (s7_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s8_range <= range_rdata[RANGE_SHIFT_LSB+4:0];
    s8_bitmap <= bitmap_rdata;
  end

endmodule
