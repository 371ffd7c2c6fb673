package rtu_tb_traffic;
  import rtu_pkg::*;
  import rtu_ref_model::*;

  // HOST TRAFFIC MODES
  localparam int MODE_IDLE   = 0;                 // directed queue only
  localparam int MODE_OWN    = 1;                 // host k to channel k, basic tables
  localparam int MODE_RANDOM = 2;                 // uniformly random channel, basic tables
  localparam int MODE_HOT    = 3;                 // every host to hot_channel, basic tables
  localparam int MODE_MIXED  = 4;                 // random lines over the mixed tables

  int          host_mode    [0:7];
  int          host_rate    [0:7];                // percent of cycles with a new request
  int          hot_channel = 0;
  int          write_percent = 50;
  logic [95:0] host_queue   [0:7][$];
  logic [11:0] next_tag     [0:7];
  int          rej_credits  [0:7];                // credits the host grants after reset
  int          rej_delay_max = 3;

  // CHANNEL BEHAVIOUR
  int          chan_credits  [0:7];               // request credits the channel grants after reset
  int          chan_free_min = 1;
  int          chan_free_max = 2;
  int          cpl_delay_min = 2;
  int          cpl_delay_max = 6;
  bit          cpl_hold      [0:7];
  bit          cpl_chain     [0:7];               // hold each completion until a newer request arrives
  logic [19:0] cpl_inject    [0:7][$];            // completions for no request

  // AGENT STATE FOR THE TESTS
  int          host_credit_now [0:7];
  int          rej_granted_now [0:7];
  int          cpl_credit_now  [0:7];
  int          chan_held_now   [0:7];              // requests in the channel buffer
  int          cpl_queue_now   [0:7];              // completions not yet sent

  // MIXED ADDRESS SPACE
  int          mixed_lines = 2048;                // configured buckets cover lines below this
  int          mixed_other_percent = 6;

  function automatic void traffic_defaults();
    for (int i = 0; i < 8; i++) begin
      host_mode[i] = MODE_IDLE;
      host_rate[i] = 100;
      host_queue[i].delete();
      next_tag[i] = 12'(i * 37);
      rej_credits[i] = 8;
      chan_credits[i] = 8;
      cpl_hold[i] = 1'b0;
      cpl_chain[i] = 1'b0;
      cpl_inject[i].delete();
    end
  endfunction

  function automatic logic [11:0] free_tag(int h);
    logic [11:0] tag;
    tag = next_tag[h];
    while (tag_busy(h, tag)) tag = tag + 12'd1;
    next_tag[h] = tag + 12'd1;
    return tag;
  endfunction

  function automatic logic [95:0] pack_request(bit op, int len_minus_one, logic [11:0] tag,
                                               logic [45:0] first, int stream);
    logic [95:0] req;
    req = '0;
    req[HREQ_OP] = op;
    req[HREQ_LEN_LSB +: 6] = 6'(len_minus_one);
    req[HREQ_TAG_LSB +: 12] = tag;
    req[HREQ_LINE_LSB +: 46] = first;
    req[95:65] = 31'(rnd64(stream));
    return req;
  endfunction

  // Basic tables: host k owns lines k<<20 .. (k<<20)+2^20-1 and the pool offset keeps line bits 8:6
  function automatic logic [95:0] basic_request(int h, int chan, int stream);
    logic [45:0] first;
    int offset;
    int block;
    first = 46'(h) << 20;
    block = int'(rnd64(stream) >> 20) & 16383;
    block = (block & ~7) | chan;
    offset = rnd_range(stream, 0, 63);
    first = first | (46'(block) << 6) | 46'(offset);
    return pack_request(rnd_range(stream, 0, 99) < write_percent, rnd_range(stream, 0, 63 - offset),
                        free_tag(h), first, stream);
  endfunction

  function automatic logic [95:0] mixed_request(int h, int stream);
    logic [45:0] first;
    int pick;
    int len;
    pick = rnd_range(stream, 0, 99);
    if (pick < mixed_other_percent / 2) begin
      first = 46'h3FFF_FFFF_FFC0 | 46'(rnd_range(stream, 0, 63));
    end else if (pick < mixed_other_percent) begin
      first = 46'(rnd64(stream));
    end else begin
      first = 46'(rnd_range(stream, 0, mixed_lines - 1));
    end
    if (rnd_range(stream, 0, 3) == 0) len = rnd_range(stream, 0, 63);
    else len = rnd_range(stream, 0, 7);
    return pack_request(rnd_range(stream, 0, 99) < write_percent, len, free_tag(h), first, stream);
  endfunction

  // Next request of a host, or valid 0
  function automatic bit next_request(int h, output logic [95:0] req);
    int stream;
    stream = h;
    req = '0;
    if (host_queue[h].size() > 0) begin
      req = host_queue[h].pop_front();
      return 1'b1;
    end
    if (host_mode[h] == MODE_IDLE) return 1'b0;
    if (host_rate[h] < 100 && rnd_range(stream, 0, 99) >= host_rate[h]) return 1'b0;
    if (pend_count[h] > 3900) return 1'b0;
    case (host_mode[h])
      MODE_OWN:    req = basic_request(h, h, stream);
      MODE_RANDOM: req = basic_request(h, rnd_range(stream, 0, 7), stream);
      MODE_HOT:    req = basic_request(h, hot_channel, stream);
      default:     req = mixed_request(h, stream);
    endcase
    return 1'b1;
  endfunction

endpackage
