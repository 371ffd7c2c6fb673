// Bucket banks with the descriptor merge on write and the row capture.
module rtu_bucket_bank
  import rtu_pkg::*;
(
  input  logic                              clk,
  input  logic                              test_mode,

  input  logic [SLOT_W-1:0]                 s1_kind,
  input  logic [5:0]                        s1_bucket,
  input  logic [3:0]                        desc_slot,        // held for the whole operation
  input  logic [DESC_W-1:0]                 desc_data,        // encoded descriptor to write

  input  logic [SLOT_W-1:0]                 s2_kind,
  output logic [BUCKET_BANKS*2*DESC_W-1:0]  s3_row
);

  localparam int ROW_W = 2 * DESC_W;

  logic lookup;
  logic clear;
  logic single_read;
  logic single_write;
  logic capture;

  assign lookup = (s1_kind == SLOT_LOOKUP);
  assign clear = (s1_kind == SLOT_CLEAR);
  assign single_read = (s1_kind == SLOT_DESC_READ) || (s1_kind == SLOT_DESC_FETCH);
  assign single_write = (s1_kind == SLOT_DESC_WRITE);
  assign capture = (s2_kind == SLOT_LOOKUP) || (s2_kind == SLOT_DESC_READ);

  for (genvar b = 0; b < BUCKET_BANKS; b++) begin : g_bank
    logic             target;
    logic             enable;
    logic             write;
    logic [ROW_W-1:0] write_row;
    logic [ROW_W-1:0] read_row;
    logic             capture_clk;
    logic [ROW_W-1:0] captured;

    assign target = (desc_slot[3:1] == 3'(b));
    assign enable = lookup || clear || ((single_read || single_write) && target);
    assign write = clear || (single_write && target);

    // Merge with the row that the fetch slot read in the previous cycle.
    always_comb begin
      write_row = read_row;
      if (desc_slot[0]) begin
        write_row[DESC_W +: DESC_W] = desc_data;
      end else begin
        write_row[0 +: DESC_W] = desc_data;
      end
      if (clear) begin
        write_row = '0;
      end
    end

    rtu_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (s1_bucket),
      .wdata (write_row),
      .rdata (read_row)
    );

    // ROW CAPTURE
    rtu_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_row;
    end

    assign s3_row[b*ROW_W +: ROW_W] = captured;
  end

endmodule
