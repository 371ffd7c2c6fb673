module rtu_xbar_tb;
  import rtu_pkg::*;

  localparam int S = NUM_SLICES;
  localparam int C = NUM_CHANNELS;
  localparam int DATA_W = CREQ_STORED_W - 3;
  localparam int SLICE_LSB = CREQ_TAG_LSB + CTAG_SLICE_LSB;
  localparam int INIT_CREDIT_DELAY = 16;
  localparam int REST_LIMIT = 32;                       // the crossbar's accept rest limit, for the adversary's timing

  // Request classes, each with its own figure
  localparam int TRIPLES   = 0;
  localparam int LONE      = 1;
  localparam int BUSY      = 2;
  localparam int RANDOM    = 3;
  localparam int ADVERSARY = 4;
  localparam int CLASSES   = 5;

  // Channel modes
  localparam int PROMPT = 0;                            // frees each entry within its window
  localparam int HELD   = 1;                            // frees nothing until released
  localparam int GATED  = 2;                            // frees an entry only when the adversary asks

  // CLOCK AND DEVICE UNDER TEST
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic [S-1:0]                    req_valid;
  logic [S-1:0][2:0]               req_chan;
  logic [S-1:0][DATA_W-1:0]        req_data;
  wire  [S-1:0]                    credit_valid;
  wire  [S-1:0][2:0]               credit_chan;
  wire  [C-1:0]                    chan_valid;
  wire  [C-1:0][CREQ_STORED_W-1:0] chan_data;
  logic [C-1:0]                    chan_credit;

  rtu_xbar dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .req_valid    (req_valid),
    .req_chan     (req_chan),
    .req_data     (req_data),
    .credit_valid (credit_valid),
    .credit_chan  (credit_chan),
    .chan_valid   (chan_valid),
    .chan_data    (chan_data),
    .chan_credit  (chan_credit)
  );

  // RUN SETTINGS
  int wait_limit;
  int lone_wait_limit;
  int random_runs;
  int random_cycles;
  int seed;
  string lone_sweep;
  string only;
  int adversary_pattern;
  int adversary_credits;
  int adversary_window;

  // ERRORS AND RANDOM NUMBERS
  longint          cycle;
  string           scenario;
  int              error_count;
  longint unsigned rng;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s: %s", cycle, scenario, message);
  endfunction

  function automatic int below(int n);
    logic [63:0] mixed;
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    mixed = rng * 64'h2545_F491_4F6C_DD1D;
    return int'(mixed[63:33] % 31'(n));
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // SCOREBOARD
  // Every request carries its number, slice and channel in its low bits and a hash of the number
  // above them, so a channel output names the queue it must come from and can be compared whole.
  int     sb_number [S][C][$];
  longint sb_sent   [S][C][$];
  int     sb_class  [S][C][$];
  bit     sb_watch  [S][C][$];
  bit     head_late [S][C];
  int     next_number;
  int     watched_wait [int];                           // number of a watched request, its measured wait
  longint max_wait [CLASSES];
  string  max_where [CLASSES];
  int     measured [CLASSES];
  longint scenario_max;
  string  class_name [CLASSES] = '{"held_triples", "lone", "busy", "random", "adversarial"};

  function automatic logic [DATA_W-1:0] request_data(int number, int slice, int chan);
    logic [DATA_W-1:0] data;
    logic [63:0]       hash;
    hash = 64'(number) * 64'h9E37_79B9_7F4A_7C15;
    data = '0;
    data[31:0] = number;
    data[34:32] = slice[2:0];
    data[37:35] = chan[2:0];
    data[DATA_W-1:38] = hash[63:64-(DATA_W-38)];
    return data;
  endfunction

  function automatic logic [CREQ_STORED_W-1:0] channel_data(int number, int slice, int chan);
    logic [DATA_W-1:0] data;
    data = request_data(number, slice, chan);
    return {data[DATA_W-1:SLICE_LSB], slice[2:0], data[SLICE_LSB-1:0]};
  endfunction

  function automatic int class_limit(int request_class);
    return (request_class == LONE) ? lone_wait_limit : wait_limit;
  endfunction

  // CHANNEL MODELS
  // A channel holds capacity entries in all: credits held by the crossbar, entries it holds, and
  // entries planned to be freed (bit k of the plan frees one k cycles from now, one pulse a cycle).
  // The initial credits after reset are planned as frees of entries present from the start.
  int          ch_mode      [C];
  int          ch_capacity  [C];
  int          ch_window    [C];                        // F: an entry is freed 0 to F-1 cycles after it arrives
  int          ch_delay     [C];                        // fixed delay, or -1 for a random one within the window
  bit          ch_initial   [C];                        // grants its capacity after reset
  longint      ch_hold_at   [C];
  longint      ch_release_at[C];
  int          ch_granted   [C];
  int          ch_held      [C];
  logic [63:0] ch_plan      [C];
  int          ch_gate      [C];                        // frees the adversary asked for
  longint      prompt_since [C];
  int          window_misses;

  function automatic int first_free(int c, int from);
    for (int k = from; k < 64; k++) begin
      if (!ch_plan[c][k]) return k;
    end
    return -1;
  endfunction

  function automatic void plan_slot(int c, int slot);
    if (slot < 0) begin
      fail($sformatf("channel %0d: no free pulse slot", c));
    end else begin
      ch_plan[c][slot] = 1'b1;
    end
  endfunction

  // An entry arriving now is freed in a random free slot of its window. At most window - 1 earlier
  // arrivals can hold slots of it, so one is free unless the initial credits or a release still hold
  // the credit line with a burst. The entry then waits for the first free cycle after its window.
  function automatic void plan_entry(int c);
    int free_count;
    int pick;
    int slot;
    if (ch_delay[c] >= 0) begin
      plan_slot(c, first_free(c, ch_delay[c]));
      return;
    end
    free_count = 0;
    for (int k = 0; k < ch_window[c]; k++) begin
      if (!ch_plan[c][k]) free_count++;
    end
    if (free_count == 0) begin
      window_misses++;
      plan_slot(c, first_free(c, ch_window[c]));
      return;
    end
    pick = below(free_count);
    slot = -1;
    for (int k = 0; k < ch_window[c] && slot < 0; k++) begin
      if (!ch_plan[c][k]) begin
        if (pick == 0) slot = k;
        pick--;
      end
    end
    plan_slot(c, slot);
  endfunction

  function automatic void hold_channel(int c);
    ch_mode[c] = HELD;
    ch_held[c] += $countones(ch_plan[c]);
    ch_plan[c] = '0;
  endfunction

  function automatic void release_channel(int c);
    ch_mode[c] = PROMPT;
    prompt_since[c] = cycle;
    ch_hold_at[c] = -1;
    ch_release_at[c] = -1;
    while (ch_held[c] > 0) begin
      plan_slot(c, first_free(c, 0));
      ch_held[c]--;
    end
  endfunction

  // Moves the earliest planned free of a channel to this cycle. A free that is due anyway stays.
  function automatic void pull_free(int c);
    for (int k = 1; k < 64; k++) begin
      if (ch_plan[c][k] && !ch_plan[c][0]) begin
        ch_plan[c][k] = 1'b0;
        ch_plan[c][0] = 1'b1;
        return;
      end
    end
  endfunction

  function automatic void set_channel(int c, int mode, int capacity, int window, int delay);
    ch_mode[c] = mode;
    ch_capacity[c] = capacity;
    ch_window[c] = window;
    ch_delay[c] = delay;
    ch_initial[c] = (mode == PROMPT);
    ch_hold_at[c] = -1;
    ch_release_at[c] = -1;
  endfunction

  function automatic void start_channels();
    for (int c = 0; c < C; c++) begin
      ch_granted[c] = 0;
      ch_plan[c] = '0;
      ch_gate[c] = 0;
      prompt_since[c] = cycle;
      if (ch_initial[c]) begin
        ch_held[c] = 0;
        for (int k = 0; k < ch_capacity[c]; k++) ch_plan[c][INIT_CREDIT_DELAY + k] = 1'b1;
      end else begin
        ch_held[c] = ch_capacity[c];
      end
    end
  endfunction

  function automatic void drive_channels();
    for (int c = 0; c < C; c++) begin
      if (ch_hold_at[c] == cycle) hold_channel(c);
      if (ch_release_at[c] == cycle) release_channel(c);
      if (ch_mode[c] == GATED) begin
        while (ch_gate[c] > 0 && ch_held[c] > 0) begin
          plan_slot(c, first_free(c, 0));
          ch_gate[c]--;
          ch_held[c]--;
        end
      end
      chan_credit[c] = ch_plan[c][0];
      if (ch_plan[c][0]) ch_granted[c]++;
      ch_plan[c] = ch_plan[c] >> 1;
      if (ch_granted[c] + ch_held[c] + $countones(ch_plan[c]) != ch_capacity[c]) begin
        fail($sformatf("channel %0d: credit bookkeeping lost, %0d granted %0d held %0d planned of %0d",
                       c, ch_granted[c], ch_held[c], $countones(ch_plan[c]), ch_capacity[c]));
      end
    end
  endfunction

  // SLICE MODELS
  // A slice sends one request a cycle at most, only on a queue credit: first what the adversary
  // asks for this cycle, then its pending list in order, then its streams in turn.
  int credits       [S][C];
  int pend_chan     [S][$];
  int pend_class    [S][$];
  bit pend_watch    [S][$];
  int stream_rate   [S][C];                             // sends per 1,000 cycles
  int stream_period [S][C];                             // or one send in each period, in cycle phase
  int stream_phase  [S][C];
  int stream_class  [S][C];
  int stream_turn   [S];
  int urgent_chan   [S];                                // -1 for none
  int urgent_class  [S];
  bit urgent_watch  [S];
  int watch_number  [S];                                // number of the slice's last watched request

  function automatic void send(int s, int c, int request_class, bit watch);
    if (credits[s][c] <= 0) begin
      fail($sformatf("bench: slice %0d sends to channel %0d without a credit", s, c));
      return;
    end
    credits[s][c]--;
    req_valid[s] = 1'b1;
    req_chan[s] = 3'(c);
    req_data[s] = request_data(next_number, s, c);
    sb_number[s][c].push_back(next_number);
    sb_sent[s][c].push_back(cycle);
    sb_class[s][c].push_back(request_class);
    sb_watch[s][c].push_back(watch);
    if (watch) watch_number[s] = next_number;
    next_number++;
  endfunction

  function automatic bit stream_fires(int s, int c);
    if (stream_period[s][c] > 0) return (cycle % stream_period[s][c]) == stream_phase[s][c];
    if (stream_rate[s][c] >= 1000) return 1'b1;
    if (stream_rate[s][c] > 0) return below(1000) < stream_rate[s][c];
    return 1'b0;
  endfunction

  function automatic void drive_slices();
    for (int s = 0; s < S; s++) begin
      req_valid[s] = 1'b0;
      req_chan[s] = '0;
      req_data[s] = '0;
      if (urgent_chan[s] >= 0 && credits[s][urgent_chan[s]] > 0) begin
        send(s, urgent_chan[s], urgent_class[s], urgent_watch[s]);
      end else if (pend_chan[s].size() > 0 && credits[s][pend_chan[s][0]] > 0) begin
        send(s, pend_chan[s][0], pend_class[s][0], pend_watch[s][0]);
        void'(pend_chan[s].pop_front());
        void'(pend_class[s].pop_front());
        void'(pend_watch[s].pop_front());
      end else begin
        for (int k = 0; k < C; k++) begin
          int c;
          c = (stream_turn[s] + k) % C;
          if (credits[s][c] > 0 && stream_fires(s, c)) begin
            send(s, c, stream_class[s][c], 1'b0);
            stream_turn[s] = c + 1;
            break;
          end
        end
      end
      urgent_chan[s] = -1;
      urgent_watch[s] = 1'b0;
    end
  endfunction

  function automatic void stop_streams();
    for (int s = 0; s < S; s++) begin
      for (int c = 0; c < C; c++) begin
        stream_rate[s][c] = 0;
        stream_period[s][c] = 0;
      end
    end
  endfunction

  function automatic void add_pending(int s, int c, int request_class, bit watch);
    pend_chan[s].push_back(c);
    pend_class[s].push_back(request_class);
    pend_watch[s].push_back(watch);
  endfunction

  // OBSERVATION
  function automatic void record_wait(int request_class, longint wait_cycles, string where);
    measured[request_class]++;
    if (wait_cycles > scenario_max) scenario_max = wait_cycles;
    if (wait_cycles > max_wait[request_class]) begin
      max_wait[request_class] = wait_cycles;
      max_where[request_class] = where;
    end
  endfunction

  function automatic void arrival(int c);
    int     slice;
    int     number;
    int     request_class;
    longint sent;
    longint waited;
    bit     watch;
    slice = int'(chan_data[c][SLICE_LSB +: 3]);
    number = int'(chan_data[c][31:0]);
    if (ch_granted[c] <= 0) begin
      fail($sformatf("channel %0d: request without a credit", c));
    end else begin
      ch_granted[c]--;
    end
    if (ch_mode[c] == PROMPT) plan_entry(c);
    else ch_held[c]++;

    if (sb_number[slice][c].size() == 0) begin
      fail($sformatf("channel %0d: request %0d of slice %0d not expected (duplicate or misrouted)", c, number, slice));
      return;
    end
    if (sb_number[slice][c][0] != number) begin
      fail($sformatf("channel %0d: request %0d of slice %0d where %0d was next (lost, reordered or duplicated)",
                     c, number, slice, sb_number[slice][c][0]));
      return;
    end
    if (chan_data[c] !== channel_data(number, slice, c)) begin
      fail($sformatf("channel %0d: request %0d of slice %0d arrived with other data", c, number, slice));
    end
    void'(sb_number[slice][c].pop_front());
    sent = sb_sent[slice][c].pop_front();
    request_class = sb_class[slice][c].pop_front();
    watch = sb_watch[slice][c].pop_front();
    if (ch_mode[c] == PROMPT) begin
      waited = cycle - later(sent, prompt_since[c]);
      record_wait(request_class, waited, $sformatf("%s, slice %0d to channel %0d, request %0d", scenario, slice, c, number));
      if (waited > class_limit(request_class) && !head_late[slice][c]) begin
        fail($sformatf("slice %0d request %0d left for channel %0d after %0d cycles, over the limit of %0d",
                       slice, number, c, waited, class_limit(request_class)));
      end
      if (watch) watched_wait[number] = int'(waited);
    end else if (watch) begin
      watched_wait[number] = -1;
    end
    head_late[slice][c] = 1'b0;
  endfunction

  // The oldest request of each queue has waited longest, so only the heads are checked while they wait.
  function automatic void check_heads();
    for (int s = 0; s < S; s++) begin
      for (int c = 0; c < C; c++) begin
        if (sb_number[s][c].size() > 0 && !head_late[s][c] && ch_mode[c] == PROMPT) begin
          if (cycle - later(sb_sent[s][c][0], prompt_since[c]) > longint'(class_limit(sb_class[s][c][0]))) begin
            fail($sformatf("slice %0d request %0d waits at channel %0d for more than %0d cycles",
                           s, sb_number[s][c][0], c, class_limit(sb_class[s][c][0])));
            head_late[s][c] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic void observe();
    for (int c = 0; c < C; c++) begin
      if ($isunknown(chan_valid[c])) fail($sformatf("channel %0d: valid unknown", c));
      else if (chan_valid[c]) arrival(c);
    end
    for (int s = 0; s < S; s++) begin
      if ($isunknown(credit_valid[s])) begin
        fail($sformatf("slice %0d: credit valid unknown", s));
      end else if (credit_valid[s]) begin
        credits[s][credit_chan[s]]++;
        if (credits[s][credit_chan[s]] > VOQ_DEPTH) begin
          fail($sformatf("slice %0d: credit for channel %0d beyond the queue depth", s, credit_chan[s]));
        end
      end
    end
  endfunction

  // RESET
  int reset_left;

  function automatic int waiting_requests();
    int count;
    count = 0;
    for (int s = 0; s < S; s++) begin
      count += pend_chan[s].size();
      for (int c = 0; c < C; c++) count += sb_number[s][c].size();
    end
    return count;
  endfunction

  function automatic void clear_models();
    if (waiting_requests() != 0) fail($sformatf("%0d requests abandoned by a reset", waiting_requests()));
    for (int s = 0; s < S; s++) begin
      pend_chan[s].delete();
      pend_class[s].delete();
      pend_watch[s].delete();
      urgent_chan[s] = -1;
      stream_turn[s] = 0;
      for (int c = 0; c < C; c++) begin
        credits[s][c] = VOQ_DEPTH;
        sb_number[s][c].delete();
        sb_sent[s][c].delete();
        sb_class[s][c].delete();
        sb_watch[s][c].delete();
        head_late[s][c] = 1'b0;
      end
    end
    stop_streams();
  endfunction

  // CYCLE
  // Everything the bench drives changes at the falling edge, where the crossbar's registers and the
  // adversary's view of them are settled. The scenario tasks act at the rising edge.
  bit adversary_on;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      clear_models();
      req_valid = '0;
      chan_credit = '0;
    end else begin
      if (!rst_n) begin
        rst_n = 1'b1;
        start_channels();
      end
      observe();
      if (adversary_on) adversary_step();
      drive_channels();
      drive_slices();
      check_heads();
    end
  end

  // SCENARIO STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_crossbar();
    reset_left = 3;
    do @(posedge clk); while (reset_left > 0 || !rst_n);
  endtask

  function automatic void all_prompt(int capacity, int window, int delay);
    for (int c = 0; c < C; c++) set_channel(c, PROMPT, capacity, window, delay);
  endfunction

  // Every channel is released and frees at once, so that every request leaves and every credit returns.
  task automatic drain();
    longint start;
    stop_streams();
    adversary_on = 1'b0;
    for (int c = 0; c < C; c++) begin
      if (ch_mode[c] != PROMPT) release_channel(c);
      ch_delay[c] = 0;
    end
    start = cycle;
    while (waiting_requests() > 0 && cycle - start < 4000) @(posedge clk);
    if (waiting_requests() > 0) fail($sformatf("drain: %0d requests never left", waiting_requests()));
    wait_cycles(4);
    for (int s = 0; s < S; s++) begin
      for (int c = 0; c < C; c++) begin
        if (credits[s][c] != VOQ_DEPTH) begin
          fail($sformatf("drain: slice %0d holds %0d credits for channel %0d", s, credits[s][c], c));
        end
      end
    end
  endtask

  task automatic wait_watched(int number, longint deadline);
    while (!watched_wait.exists(number) && cycle < deadline) @(posedge clk);
  endtask

  function automatic string wait_text(int number);
    if (number < 0) return "never sent";
    if (!watched_wait.exists(number)) return "still waiting";
    if (watched_wait[number] < 0) return "left a held channel";
    return $sformatf("%0d cycles", watched_wait[number]);
  endfunction

  // HELD TRIPLES
  // Slice s has a request waiting at held channel h, streams to channel x and sends one read to
  // channel r, where x comes before r in the accept order from h. Slices s+1 and s+2 stream to r
  // and slice s+3 sends r one read too. Channel r holds its credits until all is in place, and
  // the reads' waits count from its release.
  int triple_offsets [6][2] = '{'{1, 2}, '{3, 6}, '{4, 7}, '{2, 4}, '{1, 7}, '{5, 6}};

  task automatic run_triple(int h, int x, int r, int s);
    int  t;
    int  first;
    int  second;
    longint deadline;
    t = (s + 3) % S;
    scenario = $sformatf("held_triples held %0d streamed %0d read %0d slice %0d", h, x, r, s);
    all_prompt(8, 8, -1);
    set_channel(h, HELD, 4, 8, -1);
    set_channel(r, HELD, 8, 8, -1);
    set_channel(x, PROMPT, 31, 1, 0);
    reset_crossbar();
    wait_cycles(20);
    add_pending(s, h, TRIPLES, 1'b0);
    wait_cycles(8);
    stream_rate[s][x] = 1000;
    stream_class[s][x] = TRIPLES;
    for (int k = 1; k <= 2; k++) begin
      stream_rate[(s + k) % S][r] = 1000;
      stream_class[(s + k) % S][r] = TRIPLES;
    end
    wait_cycles(8);
    add_pending(s, r, TRIPLES, 1'b1);
    wait_cycles(2);
    first = watch_number[s];
    wait_cycles(14);
    release_channel(r);

    // The other read goes once the turn of channel r rests on slice s
    deadline = cycle + 64;
    do @(negedge clk); while (!dut.grant_pointer[r][s] && cycle < deadline);
    @(posedge clk);
    add_pending(t, r, TRIPLES, 1'b1);
    @(posedge clk);
    second = watch_number[t];
    deadline = cycle + wait_limit + 8;
    wait_watched(first, deadline);
    wait_watched(second, deadline);
    $display("held_triples held %0d streamed %0d read %0d: slice %0d read %s, slice %0d read %s", h, x, r,
             s, wait_text(first), t, wait_text(second));
    drain();
  endtask

  task automatic run_triples();
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int h = 0; h < C; h++) begin
        run_triple(h, (h + triple_offsets[pattern][0]) % C, (h + triple_offsets[pattern][1]) % C, h);
      end
    end
  endtask

  // LONE REQUEST
  // Two busy slices each send channel c a request in every third cycle, in two different slots, and a
  // third slice sends it one request in one of the three slots. The channel frees each entry a fixed
  // number of cycles after it arrives, and the busy slices start once it has granted all its credits:
  // started earlier, the credit returns settle in a phase in which the matcher of 0d1db80 did not
  // starve the lone request either.
  int    lone_worst;
  string lone_worst_setting;

  task automatic run_lone(int c, int busy_first, int busy_second, int slot_first, int slot_second,
                          int lone, int slot_lone, int capacity, int delay);
    int number;
    string setting;
    setting = $sformatf("channel %0d credits %0d delay %0d, slices %0d and %0d in slots %0d and %0d, slice %0d in slot %0d",
                        c, capacity, delay, busy_first, busy_second, slot_first, slot_second, lone, slot_lone);
    scenario = {"lone ", setting};
    all_prompt(8, 1, 0);
    set_channel(c, PROMPT, capacity, 1, delay);
    reset_crossbar();
    wait_cycles(INIT_CREDIT_DELAY + capacity);
    stream_period[busy_first][c] = 3;
    stream_phase[busy_first][c] = slot_first;
    stream_class[busy_first][c] = BUSY;
    stream_period[busy_second][c] = 3;
    stream_phase[busy_second][c] = slot_second;
    stream_class[busy_second][c] = BUSY;
    wait_cycles(24);
    while ((cycle + 1) % 3 != slot_lone) @(posedge clk);
    add_pending(lone, c, LONE, 1'b1);
    @(posedge clk);
    number = watch_number[lone];
    wait_watched(number, cycle + lone_wait_limit + 8);
    if (!watched_wait.exists(number) || watched_wait[number] > lone_worst) begin
      lone_worst = watched_wait.exists(number) ? watched_wait[number] : lone_wait_limit + 8;
      lone_worst_setting = setting;
    end
    drain();
  endtask

  // Every channel, every ordered pair of busy slices in the slot pairs 3n and 3n+1, 3n and 3n+2, 3n+1 and
  // 3n+2, and every other slice alone in every slot. Eight credits freed eight cycles after arrival is
  // the setting at eight credits in which the matcher of 0d1db80 starved the lone request.
  task automatic run_lone_channels();
    int slot_pairs [3][2] = '{'{0, 1}, '{0, 2}, '{1, 2}};
    for (int c = 0; c < C; c++) begin
      lone_worst = 0;
      for (int first = 0; first < S; first++) begin
        for (int second = 0; second < S; second++) begin
          for (int pair = 0; pair < 3; pair++) begin
            for (int lone = 0; lone < S; lone++) begin
              for (int slot = 0; slot < 3; slot++) begin
                if (first != second && lone != first && lone != second) begin
                  run_lone(c, first, second, slot_pairs[pair][0], slot_pairs[pair][1], lone, slot, 8, 8);
                end
              end
            end
          end
        end
      end
      $display("lone channel %0d, credits 8, delay 8: longest wait %0d cycles (%s)", c, lone_worst, lone_worst_setting);
    end
  endtask

  // Credits 3 to 12 and delays 0 to 8 at each channel c, with slices c+1 and c+2 busy in every ordered
  // slot pair and slice c+3 alone in every slot
  task automatic run_lone_settings();
    int slot_pairs [6][2] = '{'{0, 1}, '{1, 0}, '{0, 2}, '{2, 0}, '{1, 2}, '{2, 1}};
    for (int c = 0; c < C; c++) begin
      lone_worst = 0;
      for (int capacity = 3; capacity <= 12; capacity++) begin
        for (int delay = 0; delay <= 8; delay++) begin
          for (int pair = 0; pair < 6; pair++) begin
            for (int slot = 0; slot < 3; slot++) begin
              run_lone(c, (c + 1) % S, (c + 2) % S, slot_pairs[pair][0], slot_pairs[pair][1], (c + 3) % S, slot,
                       capacity, delay);
            end
          end
        end
      end
      $display("lone channel %0d, credits 3 to 12, delays 0 to 8: longest wait %0d cycles (%s)", c, lone_worst,
               lone_worst_setting);
    end
  endtask

  // RANDOM TRAFFIC
  // Random slices stream to random channels at random rates. About a third of the channels hold their
  // credits for a random stretch, some for ever; the others are prompt with a random window of at most
  // 27 cycles and random initial credits, small ones often.
  task automatic run_random(int run);
    longint start;
    scenario = $sformatf("random run %0d", run);
    for (int c = 0; c < C; c++) begin
      int capacity;
      int window;
      capacity = (below(3) == 0) ? 1 + below(4) : 1 + below(31);
      window = 1 + below(27);
      set_channel(c, PROMPT, capacity, window, (below(4) == 0) ? below(window) : -1);
    end
    reset_crossbar();
    start = cycle;
    for (int c = 0; c < C; c++) begin
      if (below(3) == 0) begin
        ch_hold_at[c] = start + 40 + below(random_cycles / 2);
        if (below(3) != 0) ch_release_at[c] = ch_hold_at[c] + 50 + below(random_cycles / 2);
      end
    end
    while (cycle - start < random_cycles) begin
      for (int s = 0; s < S; s++) begin
        if (below(4) == 0) begin
          for (int c = 0; c < C; c++) stream_rate[s][c] = 0;
          for (int k = below(3); k >= 0; k--) begin
            int c;
            int rates [4] = '{30, 150, 500, 1000};
            c = below(C);
            stream_rate[s][c] = rates[below(4)];
            stream_class[s][c] = RANDOM;
          end
        end
        if (below(2) == 0) add_pending(s, below(C), RANDOM, 1'b0);
      end
      wait_cycles(100 + below(300));
    end
    drain();
  endtask

  // ADVERSARY
  // The adversary keeps the turn of channel 0 away from the victim slice. Every slice keeps requests
  // queued at channel 0 and at the held channels 1 to 5, whose grant pointers rest on the slice that
  // holds the turn, so its accept pointer rests 32 batches on each of them before it reaches channel 0.
  // Whenever channel 0 grants, that slice is also offered channel 6, which comes first from a held
  // channel, and the victim slice is offered channel 7, which keeps it out of the second iteration.
  // A held channel is freed once, to move its grant pointer to the next slice, as soon as the slice
  // holding the turn has passed it; the first one earlier, so that the next slice's accept pointer
  // already rests on it when the turn arrives.
  //
  // The adversary reads the matcher's pointers, counts and credit state through hierarchical names,
  // only to time what the slices send and when its channels free entries. Every request still waits
  // for a queue credit, and every channel keeps the credit rules. It uses only names that every
  // version of the matcher has, so it keeps its own copy of the accept pointers' rest counts.
  int  adv_pattern;                                     // 1 fair share, 2 single request, 3 full queue
  int  adv_target;                                      // the prompt channel under attack
  int  adv_victim;
  int  adv_held_first;
  int  adv_held_last;
  int  adv_catch;                                       // offered to the slice the turn rests on
  int  adv_protect;                                     // keeps the victim slice out of the second iteration
  bit  adv_victim_held;                                 // the victim slice keeps requests at the held channels
  longint adv_victim_held_at;
  int  adv_victim_number;
  bit  adv_victim_sent;
  longint adv_victim_sent_at;
  int  adv_last_turn;
  longint adv_turn_since;
  int  adv_turns;
  longint pattern_wait [1:3] = '{-1, -1, -1};          // longest wait of each pattern, the single request's own
  string  pattern_name [1:3] = '{"fair_share", "single_request", "full_queue"};
  int  rest_now  [S];
  int  rest_next [S];
  bit  adv_trace;
  bit  adv_align;
  bit  adv_restart;
  int  adv_restart_lead;

  function automatic int one_hot_index(logic [7:0] value);
    for (int k = 0; k < 8; k++) begin
      if (value[k]) return k;
    end
    return -1;
  endfunction

  function automatic int accept_at(int s);
    return one_hot_index(dut.accept_pointer[s]);
  endfunction

  function automatic int grant_at(int c);
    return one_hot_index(dut.grant_pointer[c]);
  endfunction

  function automatic int queued(int s, int c);
    return int'(dut.queue_count[s][c]);
  endfunction

  // Whether the queue may ask in this cycle's batch without a new arrival
  function automatic bit queue_ready_now(int s, int c);
    case ({dut.final_match[s][c], dut.request_held[s][c]})
      2'b00: return queued(s, c) >= 1;
      2'b11: return queued(s, c) >= 3;
      default: return queued(s, c) >= 2;
    endcase
  endfunction

  // The rest count that the next rising edge leaves, from the registers as they stand now
  function automatic void predict_rest();
    for (int s = 0; s < S; s++) begin
      logic [C-1:0] facing;
      logic [C-1:0] waiting;
      logic [C-1:0] candidates;
      bit           served;
      for (int c = 0; c < C; c++) begin
        waiting[c] = queued(s, c) != 0;
        facing[c] = dut.grant_pointer[c][s] & waiting[c];
      end
      candidates = (|facing) ? facing : waiting;
      served = |(dut.accept_pointer[s] & dut.accept_held[s]);
      if (served || !(|(dut.accept_pointer[s] & candidates)) || rest_now[s] == REST_LIMIT - 1) rest_next[s] = 0;
      else rest_next[s] = rest_now[s] + 1;
    end
  endfunction

  // Requests of a queue that no match has taken yet: the final match of two batches ago and the match
  // of the last batch still count in the queue
  function automatic int unmatched(int s, int c);
    return queued(s, c) - int'(dut.final_match[s][c]) - int'(dut.match[s][c]);
  endfunction

  function automatic int next_waiting(int after, int c);
    for (int k = 1; k <= S; k++) begin
      if (queued((after + k) % S, c) != 0) return (after + k) % S;
    end
    return (after + 1) % S;
  endfunction

  function automatic void urgent(int s, int c);
    if (credits[s][c] > 0 && urgent_chan[s] < 0) begin
      urgent_chan[s] = c;
      urgent_class[s] = ADVERSARY;
    end
  endfunction

  function automatic bit pending_for(int s, int c);
    for (int k = 0; k < pend_chan[s].size(); k++) begin
      if (pend_chan[s][k] == c) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Channel 0 frees its entry at the end of its window unless freeing it earlier ends the turn on g at a
  // cycle where the next slice's rest on its first held channel has just begun, which that slice then
  // spends in full on the turn.
  function automatic void time_target(int turn, int next);
    int due;
    int best;
    int best_gain;
    due = -1;
    for (int k = 63; k >= 0; k--) begin
      if (ch_plan[adv_target][k]) due = k;
    end
    if (due <= 0 || accept_at(turn) != adv_target || accept_at(next) != adv_held_first) return;
    best = 0;
    best_gain = -1000;
    for (int t = 0; t <= due; t++) begin
      int gain;
      gain = t - ((rest_now[next] + t + 4) % REST_LIMIT);
      if (gain > best_gain) begin
        best_gain = gain;
        best = t;
      end
    end
    if (best == 0) pull_free(adv_target);
  endfunction

  // Channel 0 frees its entry just before the accept pointer of the slice the turn rests on reaches it.
  // The next free then comes a whole window later, and where that is more than the rest limit after
  // the pointer arrived, the pointer moves on to the held channels again without a match. This is
  // only run when asked for (+adversary_restart=1), with windows beyond 27 cycles.
  function automatic void restart_turn(int turn);
    int last;
    last = -1;
    for (int c = 1; c < C; c++) begin
      if (queued(turn, c) != 0 && dut.grant_pointer[c][turn]) last = c;
    end
    if (accept_at(turn) == last && last >= adv_held_first && last <= adv_held_last && rest_now[turn] == REST_LIMIT - adv_restart_lead) begin
      pull_free(adv_target);
    end
  endfunction

  function automatic void adversary_step();
    int turn;
    int next;
    bit ready;
    for (int s = 0; s < S; s++) rest_now[s] = rest_next[s];
    predict_rest();
    turn = grant_at(adv_target);
    next = next_waiting(turn, adv_target);
    ready = dut.chan_ready[adv_target];

    if (turn != adv_last_turn) begin
      if (adv_trace) begin
        $display("adversary cycle %0d: turn %0d -> %0d after %0d cycles; slice %0d accept at %0d rest %0d; facing %b %b %b %b %b",
                 cycle, adv_last_turn, turn, cycle - adv_turn_since, turn, accept_at(turn), rest_now[turn],
                 dut.grant_pointer[1], dut.grant_pointer[2], dut.grant_pointer[3], dut.grant_pointer[4], dut.grant_pointer[5]);
      end
      if (turn < adv_last_turn) adv_turns++;

      // The single request goes as the turn leaves the slice before the victim's, in the third round
      if (adv_pattern == 2 && adv_victim_number < 0 && turn < adv_last_turn && adv_turns >= 3) begin
        urgent(adv_victim, adv_target);
        urgent_watch[adv_victim] = 1'b1;
        adv_victim_sent = 1'b1;
        adv_victim_sent_at = cycle;
        adv_victim_held_at = cycle + 40;
      end
      adv_last_turn = turn;
      adv_turn_since = cycle;
    end
    if (adv_pattern < 2) return;
    if (adv_victim_sent && adv_victim_number < 0 && cycle > adv_victim_sent_at) adv_victim_number = watch_number[adv_victim];

    // Offers that keep the turn where it is. A request already waiting in the queue asks again, so a
    // second one would only be left over for the next slice's turn.
    if (ready && accept_at(turn) != adv_target && unmatched(turn, adv_catch) == 0) urgent(turn, adv_catch);
    if (ready && turn != adv_victim && (adv_pattern == 3 || adv_victim_sent) && unmatched(adv_victim, adv_protect) == 0) begin
      urgent(adv_victim, adv_protect);
    end

    // Held channels move to the next slice once the slice they face is done with them
    for (int h = adv_held_first; h <= adv_held_last; h++) begin
      int  holder;
      bit  pass;
      holder = grant_at(h);
      if (queued(holder, h) != 0 && accept_at(holder) == h && queue_ready_now(holder, h)
          && ch_gate[h] == 0 && ch_plan[h] == '0 && dut.chan_credit_count[h] == '0) begin
        if (holder == turn) pass = (h == adv_held_first) && rest_now[holder] >= REST_LIMIT - 3;
        else pass = holder != next;
        if (pass) ch_gate[h] = 1;
      end
    end

    // Every slice keeps one request at each held channel and its queue at the target full. The victim
    // slice of the single request joins once the held channels have moved past it.
    if (adv_victim_held_at >= 0 && cycle >= adv_victim_held_at) adv_victim_held = 1'b1;
    if (adv_pattern == 2 && watched_wait.exists(adv_victim_number)) adv_victim_held = 1'b0;
    for (int s = 0; s < S; s++) begin
      if (s != adv_victim || adv_victim_held) begin
        for (int h = adv_held_first; h <= adv_held_last; h++) begin
          if (sb_number[s][h].size() == 0 && !pending_for(s, h)) add_pending(s, h, ADVERSARY, 1'b0);
        end
      end
    end

    if (adv_restart) restart_turn(turn);
    else if (adv_align) time_target(turn, next);
  endfunction

  function automatic void adversary_setup(int pattern);
    adv_pattern = pattern;
    adv_target = 0;
    adv_victim = S - 1;
    adv_held_first = 1;
    adv_held_last = 5;
    adv_catch = 6;
    adv_protect = 7;
    adv_victim_held = pattern == 3;
    adv_victim_held_at = -1;
    adv_victim_number = -1;
    adv_victim_sent = 1'b0;
    adv_last_turn = 0;
    adv_turn_since = cycle;
    adv_turns = 0;
    for (int s = 0; s < S; s++) begin
      rest_now[s] = 0;
      rest_next[s] = 0;
    end
  endfunction

  // Every slice keeps its queue at channel 0 full, and channel 0 has one credit that it frees at the end
  // of a 27-cycle window. A request that joins a full queue waits for seven turns of all eight slices.
  task automatic run_fair_share(int window);
    scenario = $sformatf("adversarial fair share, window %0d", window);
    all_prompt(8, 1, 0);
    set_channel(0, PROMPT, 1, window, window - 1);
    reset_crossbar();
    adversary_setup(1);
    adversary_on = 1'b1;
    scenario_max = 0;
    for (int s = 0; s < S; s++) begin
      stream_rate[s][0] = 1000;
      stream_class[s][0] = ADVERSARY;
    end
    wait_cycles(6000);
    drain();
    $display("%s: longest wait %0d cycles", scenario, scenario_max);
    pattern_wait[1] = later(pattern_wait[1], scenario_max);
  endtask

  task automatic run_turn_blocking(int pattern, int capacity, int window, bit align, int length);
    longint start;
    string  victim;
    if (pattern == 2) victim = "single request";
    else victim = "full queue";
    scenario = $sformatf("adversarial turn blocking, %s, channel 0 with %0d credits and window %0d", victim, capacity, window);
    adv_align = align;
    all_prompt(8, 1, 0);
    set_channel(0, PROMPT, capacity, window, window - 1);
    for (int h = 1; h <= 5; h++) set_channel(h, GATED, 31, 1, 0);
    set_channel(6, PROMPT, 31, 1, 0);
    set_channel(7, PROMPT, 31, 1, 0);
    reset_crossbar();
    start = cycle;
    adversary_setup(pattern);
    adversary_on = 1'b1;
    scenario_max = 0;
    for (int s = 0; s < S; s++) begin
      if (s != adv_victim || pattern == 3) begin
        stream_rate[s][0] = 1000;
        stream_class[s][0] = ADVERSARY;
      end
    end
    if (pattern == 2) begin
      while (cycle - start < length && (adv_victim_number < 0 || !watched_wait.exists(adv_victim_number))) @(posedge clk);
    end else begin
      wait_cycles(length);
    end
    // Requests still waiting leave in the drain, and their waits count
    drain();
    $display("%s: longest wait %0d cycles, %0d rounds of the turn", scenario, scenario_max, adv_turns);
    if (pattern == 2) begin
      $display("%s: the single request %s", scenario, wait_text(adv_victim_number));
      if (watched_wait.exists(adv_victim_number)) pattern_wait[2] = later(pattern_wait[2], watched_wait[adv_victim_number]);
    end else begin
      pattern_wait[3] = later(pattern_wait[3], scenario_max);
    end
  endtask

  // RUN
  task automatic report();
    longint prompt_max;
    prompt_max = 0;
    for (int k = 0; k < CLASSES; k++) begin
      if (max_wait[k] > prompt_max) prompt_max = max_wait[k];
      if (measured[k] > 0) $display("worst %s wait %0d cycles: %s", class_name[k], max_wait[k], max_where[k]);
    end
    $display("FIGURE xbar_wait_held_triples_max %0d", max_wait[TRIPLES]);
    $display("FIGURE xbar_wait_lone_max %0d", max_wait[LONE]);
    $display("FIGURE xbar_wait_random_max %0d", max_wait[RANDOM]);
    $display("FIGURE xbar_wait_adversarial_max %0d", max_wait[ADVERSARY]);
    for (int k = 1; k <= 3; k++) begin
      if (pattern_wait[k] >= 0) $display("FIGURE xbar_wait_adversarial_%s %0d", pattern_name[k], pattern_wait[k]);
    end
    $display("FIGURE xbar_wait_prompt_max %0d", prompt_max);
    $display("summary: %0d requests, %0d measured at prompt channels, limits %0d and %0d (lone), %0d entries freed after their window behind a burst, %0d cycles",
             next_number, measured[0] + measured[1] + measured[2] + measured[3] + measured[4], wait_limit, lone_wait_limit,
             window_misses, cycle);
  endtask

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    rst_n = 1'b0;
    req_valid = '0;
    req_chan = '0;
    req_data = '0;
    chan_credit = '0;
    cycle = 0;
    reset_left = 0;
    error_count = 0;
    next_number = 0;
    window_misses = 0;
    adversary_on = 1'b0;
    adv_trace = 1'b0;
    adv_align = 1'b1;
    scenario = "start";
    wait_limit = 2000;
    lone_wait_limit = 40;
    random_runs = 24;
    random_cycles = 3000;
    seed = 1;
    lone_sweep = "all";
    only = "";
    void'($value$plusargs("wait_limit=%d", wait_limit));
    void'($value$plusargs("lone_wait_limit=%d", lone_wait_limit));
    void'($value$plusargs("random_runs=%d", random_runs));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lone_sweep=%s", lone_sweep));
    void'($value$plusargs("only=%s", only));
    adversary_pattern = 3;
    adversary_credits = 1;
    adversary_window = 0;
    adv_restart = 1'b0;
    adv_restart_lead = 2;
    void'($value$plusargs("adversary_pattern=%d", adversary_pattern));
    void'($value$plusargs("adversary_credits=%d", adversary_credits));
    void'($value$plusargs("adversary_window=%d", adversary_window));
    void'($value$plusargs("adversary_restart=%d", adv_restart));
    void'($value$plusargs("adversary_restart_lead=%d", adv_restart_lead));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    for (int k = 0; k < CLASSES; k++) begin
      max_wait[k] = 0;
      measured[k] = 0;
      max_where[k] = "";
    end
    for (int s = 0; s < S; s++) urgent_chan[s] = -1;
    all_prompt(8, 8, -1);
    clear_models();
    $display("crossbar stress seed %0d, wait limit %0d cycles, lone wait limit %0d cycles", seed, wait_limit, lone_wait_limit);

    if (selected("triples")) run_triples();
    if (selected("lone")) begin
      if (lone_sweep == "channels" || lone_sweep == "all") run_lone_channels();
      if (lone_sweep == "settings" || lone_sweep == "all") run_lone_settings();
    end
    if (selected("random")) begin
      for (int run = 0; run < random_runs; run++) run_random(run);
    end
    if (selected("adversary")) begin
      void'($value$plusargs("adversary_trace=%d", adv_trace));
      if (adversary_window > 0) begin
        run_turn_blocking(adversary_pattern, adversary_credits, adversary_window, 1'b1, 15000);
      end else begin
        run_fair_share(27);
        run_turn_blocking(2, 1, 27, 1'b0, 15000);
        run_turn_blocking(3, 1, 27, 1'b1, 15000);
      end
    end

    report();
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("XBAR STRESS FAIL");
      $error("crossbar stress found errors");
    end else begin
      $display("XBAR STRESS PASS");
    end
    $finish;
  end

endmodule
