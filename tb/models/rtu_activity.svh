`ifndef RTU_ACTIVITY_SVH
`define RTU_ACTIVITY_SVH

// Enabled cycles of the slices' memories and clock gates, counted by their simulation models
package rtu_tb_activity;

  // Cells are told apart by their instance paths, which keep the RTL's names in the netlists too.
  typedef enum int {
    BUCKET_BANK,
    RANGE_LOW,
    RANGE_HIGH,
    BITMAP_LOW,
    BITMAP_HIGH,
    INPUT_GATE,
    STAGE_GATE,          // index is the stage the gate clocks, 2 to 9
    SYNDROME_GATE,
    COMPARE_GATE,
    SELECT_GATE,
    ROW_CAPTURE_GATE,
    ENTRY_CAPTURE_GATE,
    REQUEST_OUT_GATE,
    REJECT_OUT_GATE,
    OPERATION_GATE,
    READ_GATE,
    BEAT_GATE,
    UNKNOWN_MEMORY
  } role_t;

  localparam int UNITS = 1024;

  int     unit_count = 0;
  string  unit_name  [UNITS];
  int     unit_slice [UNITS];
  role_t  unit_role  [UNITS];
  int     unit_index [UNITS];
  longint enabled    [UNITS];    // memory cycles with the chip enable, gate cycles with a clock pulse
  longint written    [UNITS];

  // NAME MATCHING
  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  function automatic bit has(string text, string part);
    return find(text, part) >= 0;
  endfunction

  // Decimal number right after the first occurrence of part, or -1
  function automatic int number_after(string text, string part);
    int at;
    int value;
    at = find(text, part);
    if (at < 0) return -1;
    value = -1;
    for (int i = at + part.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++) begin
      value = (value < 0 ? 0 : value * 10) + int'(text[i] - "0");
    end
    return value;
  endfunction

  function automatic int enrol(string name, int slice, role_t role, int index);
    int unit;
    if (unit_count >= UNITS) begin
      $display("ERROR activity: more than %0d cells to count", UNITS);
      return -1;
    end
    unit = unit_count++;
    unit_name[unit] = name;
    unit_slice[unit] = slice;
    unit_role[unit] = role;
    unit_index[unit] = index;
    enabled[unit] = 0;
    written[unit] = 0;
    return unit;
  endfunction

  // Every memory is counted; one whose place is not recognised fails the check later
  function automatic int enrol_memory(string name);
    int slice;
    slice = number_after(name, "u_slice_");
    if (has(name, "u_bucket_bank")) return enrol(name, slice, BUCKET_BANK, number_after(name, "g_bank["));
    if (has(name, "u_range_low")) return enrol(name, slice, RANGE_LOW, 0);
    if (has(name, "u_range_high")) return enrol(name, slice, RANGE_HIGH, 0);
    if (has(name, "u_bitmap_low")) return enrol(name, slice, BITMAP_LOW, 0);
    if (has(name, "u_bitmap_high")) return enrol(name, slice, BITMAP_HIGH, 0);
    return enrol(name, slice, UNKNOWN_MEMORY, 0);
  endfunction

  // Only the gates whose pulses follow from the lookups and operations are counted
  function automatic int enrol_gate(string name);
    int slice;
    slice = number_after(name, "u_slice_");
    if (slice < 0) return -1;
    if (has(name, "u_bucket_bank") && has(name, "u_capture_gate")) return enrol(name, slice, ROW_CAPTURE_GATE, number_after(name, "g_bank["));
    if (has(name, "u_range_bank") && has(name, "u_capture_gate")) return enrol(name, slice, ENTRY_CAPTURE_GATE, 0);
    if (has(name, "u_in_gate")) return enrol(name, slice, INPUT_GATE, 0);
    for (int s = 2; s <= 9; s++) begin
      if (has(name, $sformatf("u_s%0d_gate", s))) return enrol(name, slice, STAGE_GATE, s);
    end
    if (has(name, "u_syndrome_gate")) return enrol(name, slice, SYNDROME_GATE, number_after(name, "g_desc["));
    if (has(name, "u_compare_gate")) return enrol(name, slice, COMPARE_GATE, number_after(name, "g_desc["));
    if (has(name, "u_select_gate")) return enrol(name, slice, SELECT_GATE, 0);
    if (has(name, "u_x_out_gate")) return enrol(name, slice, REQUEST_OUT_GATE, 0);
    if (has(name, "u_r_out_gate")) return enrol(name, slice, REJECT_OUT_GATE, 0);
    if (has(name, "u_op_gate")) return enrol(name, slice, OPERATION_GATE, 0);
    if (has(name, "u_read_gate")) return enrol(name, slice, READ_GATE, 0);
    if (has(name, "u_beat_gate")) return enrol(name, slice, BEAT_GATE, 0);
    return -1;
  endfunction

  function automatic void clear_counts();
    for (int unit = 0; unit < unit_count; unit++) begin
      enabled[unit] = 0;
      written[unit] = 0;
    end
  endfunction

endpackage

`endif
