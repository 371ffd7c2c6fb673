`ifndef RTU_ACTIVITY_SVH
`define RTU_ACTIVITY_SVH

// Enabled cycles and writes of the slices' memories, counted by their simulation models
package rtu_tb_activity;

  // Cells are told apart by their instance paths, which keep the RTL's names in the netlists too.
  typedef enum int {
    BUCKET_BANK,
    RANGE_LOW,
    RANGE_HIGH,
    BITMAP_LOW,
    BITMAP_HIGH,
    UNKNOWN_MEMORY
  } role_t;

  localparam int UNITS = 4096;

  int     unit_count = 0;
  bit     unit_memory [UNITS];
  string  unit_name  [UNITS];
  int     unit_slice [UNITS];
  role_t  unit_role  [UNITS];
  int     unit_index [UNITS];
  longint enabled    [UNITS];    // cycles with the chip enable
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

  // Each cell only files its name here, so that little code is repeated for every instance
  function automatic int enrol(string name, bit memory);
    if (unit_count >= UNITS) return -1;
    unit_name[unit_count] = name;
    unit_memory[unit_count] = memory;
    enabled[unit_count] = 0;
    written[unit_count] = 0;
    unit_count++;
    return unit_count - 1;
  endfunction

  // Every memory is judged, and one whose place is not recognised fails the check.
  function automatic void classify(int unit);
    string name;
    name = unit_name[unit];
    unit_slice[unit] = number_after(name, "u_slice_");
    unit_index[unit] = 0;
    unit_role[unit] = UNKNOWN_MEMORY;
    if (has(name, "u_bucket_bank")) begin
      unit_role[unit] = BUCKET_BANK;
      unit_index[unit] = number_after(name, "g_bank[");
    end
    else if (has(name, "u_range_low")) unit_role[unit] = RANGE_LOW;
    else if (has(name, "u_range_high")) unit_role[unit] = RANGE_HIGH;
    else if (has(name, "u_bitmap_low")) unit_role[unit] = BITMAP_LOW;
    else if (has(name, "u_bitmap_high")) unit_role[unit] = BITMAP_HIGH;
  endfunction

  function automatic void clear_counts();
    for (int unit = 0; unit < unit_count; unit++) begin
      enabled[unit] = 0;
      written[unit] = 0;
    end
  endfunction

endpackage

`endif
