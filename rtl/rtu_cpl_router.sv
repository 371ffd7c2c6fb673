// Completion return from the channels to the slices, queued by channel and slice.
module rtu_cpl_router
  import rtu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // channel side
  input  logic [NUM_CHANNELS-1:0]               cpl_valid,
  input  logic [NUM_CHANNELS-1:0][2:0]          cpl_slice,       // tag bits 19:17
  input  logic [NUM_CHANNELS-1:0][CPL_INFO_W-1:0] cpl_info,      // tag bits 16:12
  output logic [NUM_CHANNELS-1:0]               cpl_credit,

  // slice side, two completions a cycle
  output logic [NUM_SLICES-1:0]                 first_valid,
  output logic [NUM_SLICES-1:0][CPL_INFO_W-1:0] first_info,
  output logic [NUM_SLICES-1:0]                 second_valid,
  output logic [NUM_SLICES-1:0][CPL_INFO_W-1:0] second_info
);

  localparam int S = NUM_SLICES;
  localparam int C = NUM_CHANNELS;
  localparam int COUNT_BITS = $clog2(CPL_DEPTH + 1);
  localparam int TIMER_BITS = $clog2(INIT_CREDIT_DELAY);

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] pointer);
    logic [7:0] from_pointer;
    logic [7:0] upper;
    logic [7:0] pick_upper;
    logic [7:0] pick_any;
    logic       lower_seen;
    logic       lower_upper_seen;
    for (int i = 0; i < 8; i++) begin
      from_pointer[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        from_pointer[i] = from_pointer[i] | pointer[j];
      end
    end
    upper = request & from_pointer;
    for (int i = 0; i < 8; i++) begin
      lower_seen = 1'b0;
      lower_upper_seen = 1'b0;
      for (int j = 0; j < i; j++) begin
        lower_seen = lower_seen | request[j];
        lower_upper_seen = lower_upper_seen | upper[j];
      end
      pick_any[i] = request[i] & !lower_seen;
      pick_upper[i] = upper[i] & !lower_upper_seen;
    end
    return (|upper) ? pick_upper : pick_any;
  endfunction

  function automatic logic [7:0] reverse(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  // STATE
  logic [C-1:0][S-1:0][COUNT_BITS-1:0] queue_count;     // entries not yet applied as taken
  logic [C-1:0][S-1:0][CPL_DEPTH-1:0]  write_pointer;   // one-hot
  logic [C-1:0][S-1:0][CPL_DEPTH-1:0]  read_pointer;    // one-hot
  logic [C-1:0][S-1:0]                 taken_held;
  logic [S-1:0][C-1:0]                 pick_pointer;    // per slice, over channels

  // QUEUE STORAGE
  logic [C-1:0][S-1:0] push;
  logic [C-1:0][S-1:0][CPL_DEPTH-1:0][CPL_INFO_W-1:0] entry;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      for (int s = 0; s < S; s++) begin
        push[c][s] = cpl_valid[c] & (cpl_slice[c] == 3'(s));
      end
    end
  end

  for (genvar c = 0; c < C; c++) begin : gen_chan
    for (genvar s = 0; s < S; s++) begin : gen_slice
      for (genvar e = 0; e < CPL_DEPTH; e++) begin : gen_entry
        logic entry_clk;

        rtu_clock_gate u_gate (
          .clk       (clk),
          .enable    (push[c][s] & write_pointer[c][s][e]),
          .test_mode (test_mode),
          .gated_clk (entry_clk)
        );

        logic [CPL_INFO_W-1:0] stored;

        always_ff @(posedge entry_clk) begin
          stored <= cpl_info[c];
        end

        assign entry[c][s][e] = stored;
      end
    end
  end

  // PICK TWO CHANNELS PER SLICE
  // The first pick is the first ready channel from the pointer on and the second is the last
  // one in that order, so the two arbiters work side by side. They differ whenever two or
  // more channels are ready.
  logic [S-1:0][C-1:0] pick_first;
  logic [S-1:0][C-1:0] pick_second;
  logic [C-1:0][S-1:0] taken;
  logic [S-1:0][CPL_INFO_W-1:0] first_selected;
  logic [S-1:0][CPL_INFO_W-1:0] second_selected;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      logic [C-1:0] ready;
      logic [C-1:0] last;
      logic         several;
      logic [CPL_INFO_W-1:0] head;
      for (int c = 0; c < C; c++) begin
        if (taken_held[c][s]) begin
          ready[c] = queue_count[c][s] >= COUNT_BITS'(2);
        end else begin
          ready[c] = queue_count[c][s] >= COUNT_BITS'(1);
        end
      end
      pick_first[s] = round_robin(ready, pick_pointer[s]);
      last = reverse(round_robin(reverse(ready), reverse({pick_pointer[s][0], pick_pointer[s][C-1:1]})));
      several = 1'b0;
      for (int c = 1; c < C; c++) begin
        for (int lower = 0; lower < c; lower++) begin
          several = several | (ready[c] & ready[lower]);
        end
      end
      pick_second[s] = several ? last : '0;

      first_selected[s] = '0;
      second_selected[s] = '0;
      for (int c = 0; c < C; c++) begin
        head = '0;
        for (int e = 0; e < CPL_DEPTH; e++) begin
          head = head | ({CPL_INFO_W{read_pointer[c][s][e]}} & entry[c][s][e]);
        end
        first_selected[s] = first_selected[s] | ({CPL_INFO_W{pick_first[s][c]}} & head);
        second_selected[s] = second_selected[s] | ({CPL_INFO_W{pick_second[s][c]}} & head);
        taken[c][s] = pick_first[s][c] | pick_second[s][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      second_valid <= '0;
      for (int s = 0; s < S; s++) begin
        pick_pointer[s] <= C'(1);
      end
    end else begin
      for (int s = 0; s < S; s++) begin
        first_valid[s] <= |pick_first[s];
        second_valid[s] <= |pick_second[s];
        if (|pick_first[s]) begin
          pick_pointer[s] <= {pick_first[s][C-2:0], pick_first[s][C-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_info <= first_selected;
    second_info <= second_selected;
  end

  // QUEUE BOOKKEEPING
  // Read pointers move at once, counts one cycle later from the held picks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      taken_held <= '0;
      for (int c = 0; c < C; c++) begin
        for (int s = 0; s < S; s++) begin
          write_pointer[c][s] <= CPL_DEPTH'(1);
          read_pointer[c][s] <= CPL_DEPTH'(1);
        end
      end
    end else begin
      taken_held <= taken;
      for (int c = 0; c < C; c++) begin
        for (int s = 0; s < S; s++) begin
          queue_count[c][s] <= queue_count[c][s] + COUNT_BITS'(push[c][s]) - COUNT_BITS'(taken_held[c][s]);
          if (push[c][s]) begin
            write_pointer[c][s] <= {write_pointer[c][s][CPL_DEPTH-2:0], write_pointer[c][s][CPL_DEPTH-1]};
          end
          if (taken[c][s]) begin
            read_pointer[c][s] <= {read_pointer[c][s][CPL_DEPTH-2:0], read_pointer[c][s][CPL_DEPTH-1]};
          end
        end
      end
    end
  end

  // CREDIT RETURN
  // Several slices can take from one channel in a cycle, so freed entries are counted and
  // returned one pulse a cycle. The initial credits are loaded into the same count, timed so
  // that the first pulse leaves the channel station INIT_CREDIT_DELAY cycles after reset.
  logic [TIMER_BITS-1:0]               init_timer;
  logic                                init_load;
  logic [C-1:0][COUNT_BITS-1:0]        credit_pending;

  assign init_load = init_timer == TIMER_BITS'(INIT_CREDIT_DELAY - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_timer <= '0;
    end else if (init_timer != TIMER_BITS'(INIT_CREDIT_DELAY - 1)) begin
      init_timer <= init_timer + TIMER_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      cpl_credit <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        logic [COUNT_BITS-1:0] freed;
        logic                  send;
        freed = '0;
        for (int s = 0; s < S; s++) begin
          freed = freed + COUNT_BITS'(taken_held[c][s]);
        end
        send = credit_pending[c] != '0;
        credit_pending[c] <= credit_pending[c] + freed + (init_load ? COUNT_BITS'(CPL_DEPTH) : '0) - COUNT_BITS'(send);
        cpl_credit[c] <= send;
      end
    end
  end

endmodule
