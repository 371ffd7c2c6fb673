package rtu_ref_model;
  import rtu_pkg::*;

  // RANDOM STREAMS
  longint unsigned rng_state [0:31];

  function automatic void seed_streams(int unsigned seed);
    for (int i = 0; i < 32; i++) begin
      rng_state[i] = 64'h9E37_79B9_7F4A_7C15 * (longint'(i) + 1) ^ (longint'(seed) << 17) ^ 64'h2545_F491_4F6C_DD1D;
      if (rng_state[i] == 0) rng_state[i] = 1;
    end
  endfunction

  function automatic longint unsigned rnd64(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[stream] = x;
    return x * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // Uniform in lo..hi inclusive
  function automatic int unsigned rnd_range(int stream, int unsigned lo, int unsigned hi);
    longint unsigned span;
    span = longint'(hi) - longint'(lo) + 1;
    return lo + int'((rnd64(stream) >> 16) % span);
  endfunction

  // ERRORS
  int error_count = 0;
  int error_limit = 30;
  longint now_cycle = 0;

  function automatic void fail(string msg);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR cycle %0d: %s", now_cycle, msg);
    end
  endfunction

  // SEC-DED (128,120)
  function automatic bit is_pow2(int value);
    return (value & (value - 1)) == 0;
  endfunction

  function automatic logic [6:0] data_syndrome(logic [119:0] data);
    logic [6:0] check;
    int j;
    check = '0;
    j = 0;
    for (int pos = 1; pos < 128; pos++) begin
      if (!is_pow2(pos)) begin
        if (data[j]) check = check ^ pos[6:0];
        j++;
      end
    end
    return check;
  endfunction

  function automatic logic [127:0] secded_encode(logic [119:0] data);
    logic [127:0] word;
    word = {1'b0, data_syndrome(data), data};
    word[127] = ^word[126:0];
    return word;
  endfunction

  // Data bit index of a codeword position, -1 for a check position
  function automatic int position_to_data(int pos);
    int j;
    j = 0;
    for (int p = 1; p < 128; p++) begin
      if (!is_pow2(p)) begin
        if (p == pos) return j;
        j++;
      end
    end
    return -1;
  endfunction

  // Status 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(logic [127:0] word, output logic [119:0] data);
    logic [6:0] syndrome;
    logic parity;
    int index;
    data = word[119:0];
    syndrome = data_syndrome(word[119:0]) ^ word[126:120];
    parity = ^word;
    if (syndrome == 0 && parity == 0) return 0;
    if (parity == 1'b1) begin
      index = position_to_data(int'(syndrome));
      if (syndrome != 0 && index >= 0) data[index] = ~data[index];
      return 1;
    end
    return 2;
  endfunction

  // DESCRIPTOR AND ENTRY BUILDERS
  function automatic logic [119:0] make_desc(bit valid, logic [45:0] base, logic [45:0] bound,
                                             logic [7:0] range_num, bit read_ok, bit write_ok);
    logic [119:0] data;
    data = '0;
    data[DESC_VALID] = valid;
    data[DESC_BASE_LSB +: 46] = base;
    data[DESC_BOUND_LSB +: 46] = bound;
    data[DESC_RANGE_LSB +: 8] = range_num;
    data[DESC_READ] = read_ok;
    data[DESC_WRITE] = write_ok;
    return data;
  endfunction

  function automatic logic [127:0] make_range(bit valid, logic [45:0] offset, logic [2:0] owner,
                                              logic [7:0] epoch, logic [4:0] shift);
    logic [127:0] entry;
    entry = '0;
    entry[RANGE_VALID] = valid;
    entry[RANGE_OFFSET_LSB +: 46] = offset;
    entry[RANGE_OWNER_LSB +: 3] = owner;
    entry[RANGE_EPOCH_LSB +: 8] = epoch;
    entry[RANGE_SHIFT_LSB +: 5] = shift;
    return entry;
  endfunction

  // Loop bounds are set at run time so that no compiler unrolls the table loops
  int slice_count;
  int bucket_count;
  int slot_count;
  int row_count;
  int tag_count;
  int group_count;
  int history_depth;

  function automatic void set_sizes();
    slice_count = 8;
    bucket_count = 64;
    slot_count = DESC_PER_BUCKET;
    row_count = 256;
    tag_count = 4096;
    group_count = 16;
    history_depth = 3;
  endfunction

  // TABLE STATE WITH HISTORY
  // Index 0 is the newest version; older ones stay for requests whose order against a change is free.
  localparam int HIST = 3;

  logic [127:0] desc_raw   [0:HIST-1][0:7][0:63][0:DESC_PER_BUCKET-1];
  logic [119:0] desc_fixed [0:HIST-1][0:7][0:63][0:DESC_PER_BUCKET-1];
  logic [1:0]   desc_stat  [0:HIST-1][0:7][0:63][0:DESC_PER_BUCKET-1];
  logic [127:0] range_tab  [0:HIST-1][0:255];
  logic [127:0] bitmap_tab [0:HIST-1][0:7][0:255];
  logic [15:0]  parity_tab [0:HIST-1];
  logic [5:0]   bshift_tab [0:HIST-1];
  logic [5:0]   ileave_tab [0:HIST-1];
  int           ver_tab    [0:HIST-1];
  int           cur_ver = 0;
  int           settled_ver = 0;
  int           loose_checks = 0;

  function automatic void copy_version(int to, int from);
    for (int s = 0; s < slice_count; s++) begin
      for (int b = 0; b < bucket_count; b++) begin
        for (int d = 0; d < slot_count; d++) begin
          desc_raw[to][s][b][d] = desc_raw[from][s][b][d];
          desc_fixed[to][s][b][d] = desc_fixed[from][s][b][d];
          desc_stat[to][s][b][d] = desc_stat[from][s][b][d];
        end
      end
      for (int r = 0; r < row_count; r++) bitmap_tab[to][s][r] = bitmap_tab[from][s][r];
    end
    for (int r = 0; r < row_count; r++) range_tab[to][r] = range_tab[from][r];
    parity_tab[to] = parity_tab[from];
    bshift_tab[to] = bshift_tab[from];
    ileave_tab[to] = ileave_tab[from];
    ver_tab[to] = ver_tab[from];
  endfunction

  // Opens a new version in slot 0; the caller then changes slot 0
  function automatic void new_version();
    for (int h = history_depth - 1; h > 0; h--) copy_version(h, h - 1);
    cur_ver++;
    ver_tab[0] = cur_ver;
  endfunction

  function automatic void settle();
    settled_ver = cur_ver;
  endfunction

  function automatic void set_desc(int s, int bucket, int slot, logic [127:0] word);
    logic [119:0] fixed;
    int status;
    status = secded_decode(word, fixed);
    desc_raw[0][s][bucket][slot] = word;
    desc_fixed[0][s][bucket][slot] = fixed;
    desc_stat[0][s][bucket][slot] = 2'(status);
  endfunction

  // PENDING REQUESTS
  bit          pend_valid  [0:7][0:4095];
  logic [95:0] pend_data   [0:7][0:4095];
  longint      pend_cycle  [0:7][0:4095];
  int          pend_minver [0:7][0:4095];
  int          pend_count  [0:7];

  int          out_gp      [0:15][0:1];          // channel requests whose completion has not left the channel
  int          out_slice   [0:7];
  bit          closed_gp   [0:15][0:1];          // parity drained by a finished revoke

  longint      sent_count  [0:7];
  longint      chan_count  [0:7];                // channel requests seen per channel
  longint      host_pass   [0:7];                // channel requests seen per source slice
  longint      rej_count   [0:7];
  longint      rej_reason  [0:15];
  int          max_latency = 0;
  int          pair_latency [0:7][0:7];
  bit          measure_latency = 0;

  function automatic void reset_model();
    for (int s = 0; s < slice_count; s++) begin
      for (int b = 0; b < bucket_count; b++) begin
        for (int d = 0; d < slot_count; d++) begin
          desc_raw[0][s][b][d] = '0;
          desc_fixed[0][s][b][d] = '0;
          desc_stat[0][s][b][d] = 2'd0;
        end
      end
      for (int r = 0; r < row_count; r++) bitmap_tab[0][s][r] = '0;
    end
    for (int r = 0; r < row_count; r++) range_tab[0][r] = '0;
    parity_tab[0] = '0;
    bshift_tab[0] = 6'd0;
    ileave_tab[0] = 6'd6;
    cur_ver++;
    ver_tab[0] = cur_ver;
    for (int h = 1; h < history_depth; h++) copy_version(h, 0);
    settled_ver = cur_ver;
  endfunction

  // Link partners are reset with the core, so everything in flight is abandoned
  function automatic void abandon_traffic();
    for (int s = 0; s < slice_count; s++) begin
      for (int t = 0; t < tag_count; t++) pend_valid[s][t] = 1'b0;
      pend_count[s] = 0;
      out_slice[s] = 0;
    end
    for (int g = 0; g < group_count; g++) begin
      out_gp[g][0] = 0;
      out_gp[g][1] = 0;
      closed_gp[g][0] = 1'b0;
      closed_gp[g][1] = 1'b0;
    end
  endfunction

  function automatic void clear_stats();
    for (int i = 0; i < slice_count; i++) begin
      sent_count[i] = 0;
      chan_count[i] = 0;
      host_pass[i] = 0;
      rej_count[i] = 0;
      for (int j = 0; j < 8; j++) pair_latency[i][j] = 0;
    end
    for (int i = 0; i < 16; i++) rej_reason[i] = 0;
    max_latency = 0;
  endfunction

  function automatic int total_pending();
    int total;
    total = 0;
    for (int s = 0; s < slice_count; s++) total += pend_count[s];
    return total;
  endfunction

  // PREDICTION
  typedef struct {
    bit          reject;
    logic [23:0] rej;
    logic [2:0]  chan;
    logic [87:0] creq;
  } outcome_t;

  function automatic outcome_t predict(int s, logic [95:0] req, int h);
    outcome_t result;
    logic        op;
    logic [5:0]  len;
    logic [11:0] tag;
    logic [45:0] first;
    logic [46:0] last;
    logic [5:0]  bucket;
    logic [5:0]  bshift;
    logic [5:0]  ileave;
    int          hit;
    bit          ecc;
    logic [119:0] desc;
    logic [45:0] base;
    logic [45:0] bound;
    logic [7:0]  range_num;
    logic [127:0] entry;
    logic [127:0] bitmap;
    logic [3:0]  reason;
    logic [45:0] chunk_first;
    logic [45:0] chunk_last;
    logic [4:0]  shift;
    logic [45:0] translated;
    logic [3:0]  group;
    logic [19:0] ctag;
    logic [63:0] shifted;

    op = req[HREQ_OP];
    len = req[HREQ_LEN_LSB +: 6];
    tag = req[HREQ_TAG_LSB +: 12];
    first = req[HREQ_LINE_LSB +: 46];
    last = {1'b0, first} + {41'd0, len};
    bshift = bshift_tab[h];
    ileave = ileave_tab[h];
    reason = 4'd0;
    range_num = 8'd0;
    hit = -1;
    ecc = 1'b0;
    desc = '0;
    entry = '0;

    // Address checks
    if (last[46]) begin
      reason = REASON_WRAP;
    end else if (first[45:6] != last[45:6]) begin
      reason = REASON_CROSS_4K;
    end

    // Bucket search
    if (reason == 0) begin
      shifted = {18'd0, first} >> bshift;
      bucket = shifted[5:0];
      for (int d = 0; d < DESC_PER_BUCKET; d++) begin
        if (desc_stat[h][s][bucket][d] == 2'd2) begin
          ecc = 1'b1;
        end else if (hit < 0) begin
          base = desc_fixed[h][s][bucket][d][DESC_BASE_LSB +: 46];
          bound = desc_fixed[h][s][bucket][d][DESC_BOUND_LSB +: 46];
          if (desc_fixed[h][s][bucket][d][DESC_VALID] && base <= first && last[45:0] <= bound) begin
            hit = d;
            desc = desc_fixed[h][s][bucket][d];
          end
        end
      end
      if (ecc) begin
        reason = REASON_ECC;
      end else if (hit < 0) begin
        reason = REASON_MISS;
      end
    end

    // Range checks
    if (reason == 0) begin
      range_num = desc[DESC_RANGE_LSB +: 8];
      base = desc[DESC_BASE_LSB +: 46];
      entry = range_tab[h][range_num];
      bitmap = bitmap_tab[h][s][range_num];
      shift = entry[RANGE_SHIFT_LSB +: 5];
      chunk_first = (first - base) >> shift;
      chunk_last = (last[45:0] - base) >> shift;
      if ((op == 1'b0 && !desc[DESC_READ]) || (op == 1'b1 && !desc[DESC_WRITE])) begin
        reason = REASON_PERMISSION;
      end else if (!entry[RANGE_VALID]) begin
        reason = REASON_RANGE_INVALID;
      end else if (op == 1'b1) begin
        if (entry[RANGE_OWNER_LSB +: 3] != 3'(s)) begin
          reason = REASON_NOT_OWNER;
        end else if (chunk_last > 127) begin
          reason = REASON_CHUNK_RANGE;
        end else begin
          for (int c = int'(chunk_first); c <= int'(chunk_last); c++) begin
            if (!bitmap[c]) reason = REASON_CHUNK_DENIED;
          end
        end
      end
    end

    result.reject = (reason != 0);
    result.rej = {range_num, reason, tag};
    translated = first + entry[RANGE_OFFSET_LSB +: 46];
    shifted = {18'd0, translated} >> ileave;
    result.chan = shifted[2:0];
    group = range_num[7:4];
    ctag = {3'(s), group, parity_tab[h][group], tag};
    result.creq = {7'd0, entry[RANGE_EPOCH_LSB +: 8], ctag, translated, len, op};
    return result;
  endfunction

  function automatic string reject_text(logic [23:0] rej);
    return $sformatf("tag %03h reason %0d range %02h", rej[11:0], rej[15:12], rej[23:16]);
  endfunction

  function automatic string creq_text(logic [87:0] creq);
    return $sformatf("op %0d len %0d line %012h slice %0d group %0d parity %0d tag %03h epoch %02h rsvd %02h",
                     creq[0], creq[6:1], creq[52:7], creq[72:70], creq[69:66], creq[65], creq[64:53],
                     creq[80:73], creq[87:81]);
  endfunction

  function automatic string req_text(logic [95:0] req);
    return $sformatf("op %0d len %0d tag %03h first %012h", req[0], req[6:1], req[18:7], req[64:19]);
  endfunction

  // Versions a request may have seen, newest first. A check is loose when some of them have left the history.
  function automatic bit version_allowed(int h, int minver);
    if (ver_tab[h] >= minver) begin
      if (h == HIST - 1 && ver_tab[h] > minver) loose_checks++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // EVENTS FROM THE AGENTS
  function automatic bit tag_busy(int s, logic [11:0] tag);
    return pend_valid[s][tag];
  endfunction

  function automatic void host_sent(int s, logic [95:0] req, longint cycle);
    logic [11:0] tag;
    tag = req[HREQ_TAG_LSB +: 12];
    if (pend_valid[s][tag]) fail($sformatf("bench reused tag %03h on host %0d", tag, s));
    pend_valid[s][tag] = 1'b1;
    pend_data[s][tag] = req;
    pend_cycle[s][tag] = cycle;
    pend_minver[s][tag] = settled_ver;
    pend_count[s]++;
    sent_count[s]++;
  endfunction

  function automatic void chan_seen(int c, logic [87:0] data, longint cycle);
    int s;
    logic [11:0] tag;
    logic [95:0] req;
    outcome_t expect_out;
    outcome_t newest;
    bit matched;
    int latency;
    logic [3:0] group;
    s = int'(data[CREQ_TAG_LSB + CTAG_SLICE_LSB +: 3]);
    tag = data[CREQ_TAG_LSB +: 12];
    group = data[CREQ_TAG_LSB + CTAG_GROUP_LSB +: 4];
    chan_count[c]++;
    if (!pend_valid[s][tag]) begin
      fail($sformatf("channel %0d: request for no pending host request: %s", c, creq_text(data)));
      return;
    end
    req = pend_data[s][tag];
    matched = 1'b0;
    newest = predict(s, req, 0);
    for (int h = 0; h < HIST && !matched; h++) begin
      if (version_allowed(h, pend_minver[s][tag])) begin
        expect_out = predict(s, req, h);
        if (!expect_out.reject && expect_out.chan == 3'(c) && expect_out.creq == data) matched = 1'b1;
      end
    end
    if (!matched) begin
      if (newest.reject) begin
        fail($sformatf("host %0d %s: expected reject %s, got channel %0d request %s", s, req_text(req),
                       reject_text(newest.rej), c, creq_text(data)));
      end else begin
        fail($sformatf("host %0d %s: expected channel %0d %s, got channel %0d %s", s, req_text(req),
                       newest.chan, creq_text(newest.creq), c, creq_text(data)));
      end
    end
    if (closed_gp[group][data[CREQ_TAG_LSB + CTAG_PARITY]]) begin
      fail($sformatf("channel %0d: request with group %0d parity %0d after its drain was acknowledged",
                     c, group, data[CREQ_TAG_LSB + CTAG_PARITY]));
    end
    latency = int'(cycle - pend_cycle[s][tag]);
    if (measure_latency) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > pair_latency[s][c]) pair_latency[s][c] = latency;
    end
    pend_valid[s][tag] = 1'b0;
    pend_count[s]--;
    host_pass[s]++;
    out_gp[group][data[CREQ_TAG_LSB + CTAG_PARITY]]++;
    out_slice[s]++;
  endfunction

  function automatic void reject_seen(int s, logic [23:0] data);
    logic [11:0] tag;
    logic [95:0] req;
    outcome_t expect_out;
    outcome_t newest;
    bit matched;
    tag = data[REJ_TAG_LSB +: 12];
    rej_count[s]++;
    rej_reason[data[REJ_REASON_LSB +: 4]]++;
    if (!pend_valid[s][tag]) begin
      fail($sformatf("host %0d: reject for no pending request: %s", s, reject_text(data)));
      return;
    end
    req = pend_data[s][tag];
    matched = 1'b0;
    newest = predict(s, req, 0);
    for (int h = 0; h < HIST && !matched; h++) begin
      if (version_allowed(h, pend_minver[s][tag])) begin
        expect_out = predict(s, req, h);
        if (expect_out.reject && expect_out.rej == data) matched = 1'b1;
      end
    end
    if (!matched) begin
      if (newest.reject) begin
        fail($sformatf("host %0d %s: expected reject %s, got reject %s", s, req_text(req),
                       reject_text(newest.rej), reject_text(data)));
      end else begin
        fail($sformatf("host %0d %s: expected channel %0d %s, got reject %s", s, req_text(req),
                       newest.chan, creq_text(newest.creq), reject_text(data)));
      end
    end
    pend_valid[s][tag] = 1'b0;
    pend_count[s]--;
  endfunction

  function automatic void cpl_sent(logic [19:0] tag);
    out_gp[tag[CTAG_GROUP_LSB +: 4]][tag[CTAG_PARITY]]--;
    out_slice[tag[CTAG_SLICE_LSB +: 3]]--;
  endfunction

  // TABLE CHANGES FROM COMMANDS
  function automatic void apply_desc(int s, int bucket, int slot, logic [127:0] data, bit raw);
    logic [127:0] word;
    new_version();
    if (raw) word = data;
    else word = secded_encode(data[119:0]);
    set_desc(s, bucket, slot, word);
  endfunction

  function automatic void apply_range(int r, logic [127:0] data);
    new_version();
    range_tab[0][r] = data;
  endfunction

  function automatic void apply_bitmap(int s, int r, logic [127:0] data);
    new_version();
    bitmap_tab[0][s][r] = data;
  endfunction

  function automatic void apply_control(logic [5:0] bshift, logic [5:0] ileave);
    new_version();
    bshift_tab[0] = bshift;
    ileave_tab[0] = ileave;
  endfunction

  // Returns the parity that drains
  function automatic bit apply_revoke(int r, bit invalidate);
    logic [127:0] entry;
    int group;
    bit old_parity;
    new_version();
    entry = range_tab[0][r];
    entry[RANGE_EPOCH_LSB +: 8] = entry[RANGE_EPOCH_LSB +: 8] + 8'd1;
    if (invalidate) entry[RANGE_VALID] = 1'b0;
    range_tab[0][r] = entry;
    if (!invalidate) begin
      for (int s = 0; s < slice_count; s++) bitmap_tab[0][s][r] = '0;
    end
    group = r >> 4;
    old_parity = parity_tab[0][group];
    parity_tab[0][group] = ~old_parity;
    closed_gp[group][~old_parity] = 1'b0;
    return old_parity;
  endfunction

  // Called once done is seen: nothing under the old parity may remain anywhere
  function automatic void drain_done(int r, bit old_parity);
    int group;
    group = r >> 4;
    if (out_gp[group][old_parity] != 0) begin
      fail($sformatf("done for range %02h while %0d requests of group %0d parity %0d have no completion",
                     r, out_gp[group][old_parity], group, old_parity));
    end
    closed_gp[group][old_parity] = 1'b1;
  endfunction

endpackage
