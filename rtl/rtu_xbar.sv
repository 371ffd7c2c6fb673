// Crossbar from the slices to the memory channels with virtual output queues.
module rtu_xbar
  import rtu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,

  // slice side
  input  logic [NUM_SLICES-1:0]                    req_valid,
  input  logic [NUM_SLICES-1:0][2:0]               req_chan,
  input  logic [NUM_SLICES-1:0][CREQ_STORED_W-4:0] req_data,         // slice field of the tag left out
  output logic [NUM_SLICES-1:0]                    credit_valid,      // one queue entry of the slice freed
  output logic [NUM_SLICES-1:0][2:0]               credit_chan,

  // channel side
  output logic [NUM_CHANNELS-1:0]                  chan_valid,
  output logic [NUM_CHANNELS-1:0][CREQ_STORED_W-1:0] chan_data,
  input  logic [NUM_CHANNELS-1:0]                  chan_credit
);

  localparam int S = NUM_SLICES;
  localparam int C = NUM_CHANNELS;
  localparam int COUNT_BITS = $clog2(VOQ_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(LINK_CREDIT_MAX + 1);

  // Round-robin pick of the first request at or after the one-hot pointer.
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

  function automatic logic [7:0] rotate_left(input logic [7:0] value);
    return {value[6:0], value[7]};
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // STATE
  logic [S-1:0][C-1:0][COUNT_BITS-1:0] queue_count;          // entries not yet applied as dequeued
  logic [S-1:0][C-1:0][VOQ_DEPTH-1:0]  write_pointer;        // one-hot
  logic [S-1:0][C-1:0][VOQ_DEPTH-1:0]  read_pointer;         // one-hot
  logic [C-1:0][CREDIT_BITS-1:0]       chan_credit_count;
  logic [C-1:0][S-1:0]                 grant_pointer;        // per channel, over slices
  logic [S-1:0][C-1:0]                 accept_pointer;       // per slice, over channels

  // first iteration results, second iteration input
  logic [S-1:0][C-1:0]                 request_held;
  logic [S-1:0][C-1:0]                 accept_held;
  logic [S-1:0]                        slice_matched_held;
  logic [C-1:0]                        chan_requested_held;
  logic [C-1:0]                        chan_requested_older;

  // final match, applied in the next cycle
  logic [S-1:0][C-1:0]                 final_match;

  // ARRIVALS
  logic [S-1:0][C-1:0] arrive;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      for (int c = 0; c < C; c++) begin
        arrive[s][c] = req_valid[s] & (req_chan[s] == 3'(c));
      end
    end
  end

  // QUEUE STORAGE
  // A queue holds one slice's requests only, so the slice field of the tag arrives stripped
  // and is put back from the match at the output.
  localparam int SLICE_LSB = CREQ_TAG_LSB + CTAG_SLICE_LSB;
  localparam int QUEUE_ENTRY_W = CREQ_STORED_W - 3;

  logic [S-1:0][C-1:0][VOQ_DEPTH-1:0][QUEUE_ENTRY_W-1:0] entry;

  for (genvar s = 0; s < S; s++) begin : gen_slice
    for (genvar c = 0; c < C; c++) begin : gen_chan
      for (genvar e = 0; e < VOQ_DEPTH; e++) begin : gen_entry
        logic entry_clk;

        rtu_clock_gate u_gate (
          .clk       (clk),
          .enable    (arrive[s][c] & write_pointer[s][c][e]),
          .test_mode (test_mode),
          .gated_clk (entry_clk)
        );

        logic [QUEUE_ENTRY_W-1:0] stored;

        always_ff @(posedge entry_clk) begin
          stored <= req_data[s];
        end

        assign entry[s][c][e] = stored;
      end
    end
  end

  // REQUESTS OF THIS BATCH
  // Every request reserves a queue entry and a channel credit until its batch is final, so a
  // queue is eligible only if it holds more entries than the two batches before may take.
  logic [S-1:0][C-1:0] queue_ready;
  logic [C-1:0]        chan_ready;
  logic [S-1:0][C-1:0] request;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      for (int c = 0; c < C; c++) begin
        case ({final_match[s][c], request_held[s][c]})
          2'b00: queue_ready[s][c] = arrive[s][c] | (queue_count[s][c] >= COUNT_BITS'(1));
          2'b11: queue_ready[s][c] = (queue_count[s][c] >= COUNT_BITS'(3))
                                   | (arrive[s][c] & (queue_count[s][c] >= COUNT_BITS'(2)));
          default: queue_ready[s][c] = (queue_count[s][c] >= COUNT_BITS'(2))
                                     | (arrive[s][c] & (queue_count[s][c] >= COUNT_BITS'(1)));
        endcase
      end
    end
    for (int c = 0; c < C; c++) begin
      case ({chan_requested_held[c], chan_requested_older[c]})
        2'b00: chan_ready[c] = chan_credit_count[c] >= CREDIT_BITS'(1);
        2'b11: chan_ready[c] = chan_credit_count[c] >= CREDIT_BITS'(3);
        default: chan_ready[c] = chan_credit_count[c] >= CREDIT_BITS'(2);
      endcase
    end
    for (int s = 0; s < S; s++) begin
      for (int c = 0; c < C; c++) begin
        request[s][c] = queue_ready[s][c] & chan_ready[c];
      end
    end
  end

  // FIRST ITERATION
  // A batch is matched over two cycles: the first iteration in the cycle its requests arrive,
  // the second in the next. The final match is applied in the third cycle, where the queue
  // heads are read into the output registers and the counts fall.
  logic [C-1:0][S-1:0] grant_first;
  logic [S-1:0][C-1:0] accept_first;
  logic [S-1:0]        slice_granted_first;
  logic [C-1:0]        chan_requested;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      logic [S-1:0] column;
      for (int s = 0; s < S; s++) begin
        column[s] = request[s][c];
      end
      grant_first[c] = round_robin(column, grant_pointer[c]);
      chan_requested[c] = |column;
    end
    for (int s = 0; s < S; s++) begin
      logic [C-1:0] offers;
      for (int c = 0; c < C; c++) begin
        offers[c] = grant_first[c][s];
      end
      accept_first[s] = round_robin(offers, accept_pointer[s]);
      slice_granted_first[s] = |offers;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= '0;
      accept_held <= '0;
      slice_matched_held <= '0;
      chan_requested_held <= '0;
      chan_requested_older <= '0;
    end else begin
      request_held <= request;
      accept_held <= accept_first;
      slice_matched_held <= slice_granted_first;
      chan_requested_held <= chan_requested;
      chan_requested_older <= chan_requested_held;
    end
  end

  // SECOND ITERATION
  // Matched channels still grant here and their grants are dropped before the accept step,
  // which keeps the column reduction of the first result off the grant path.
  logic [C-1:0]        chan_matched_held;
  logic [C-1:0][S-1:0] grant_second;
  logic [S-1:0][C-1:0] accept_second;
  logic [S-1:0][C-1:0] match;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      logic [S-1:0] column;
      chan_matched_held[c] = 1'b0;
      for (int s = 0; s < S; s++) begin
        chan_matched_held[c] = chan_matched_held[c] | accept_held[s][c];
        column[s] = request_held[s][c] & !slice_matched_held[s];
      end
      grant_second[c] = round_robin(column, grant_pointer[c]);
    end
    for (int s = 0; s < S; s++) begin
      logic [C-1:0] offers;
      for (int c = 0; c < C; c++) begin
        offers[c] = grant_second[c][s] & !chan_matched_held[c];
      end
      accept_second[s] = round_robin(offers, accept_pointer[s]);
      match[s] = accept_held[s] | accept_second[s];
    end
  end

  // Pointers move past the partner of a first-iteration accept only. They are updated from
  // the held first iteration, so the next batch still sees the old pointers, which keeps the
  // update off the matching path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_match <= '0;
      credit_valid <= '0;
      for (int c = 0; c < C; c++) begin
        grant_pointer[c] <= S'(1);
      end
      for (int s = 0; s < S; s++) begin
        accept_pointer[s] <= C'(1);
      end
    end else begin
      final_match <= match;
      for (int s = 0; s < S; s++) begin
        credit_valid[s] <= |match[s];
        if (slice_matched_held[s]) begin
          accept_pointer[s] <= rotate_left(accept_held[s]);
        end
      end
      for (int c = 0; c < C; c++) begin
        logic [S-1:0] column;
        for (int s = 0; s < S; s++) begin
          column[s] = accept_held[s][c];
        end
        if (chan_matched_held[c]) begin
          grant_pointer[c] <= rotate_left(column);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      credit_chan[s] <= encode(match[s]);
    end
  end

  // DEQUEUE AND OUTPUT
  // Each channel reads its matched entry with one AND-OR over all queue entries of its column,
  // selected by the final match and the queue's one-hot read pointer.
  logic [C-1:0][QUEUE_ENTRY_W-1:0] selected;
  logic [C-1:0][2:0]         selected_slice;
  logic [C-1:0]              chan_sent;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      logic [S-1:0] column;
      selected[c] = '0;
      for (int s = 0; s < S; s++) begin
        column[s] = final_match[s][c];
        for (int e = 0; e < VOQ_DEPTH; e++) begin
          selected[c] = selected[c] | ({QUEUE_ENTRY_W{final_match[s][c] & read_pointer[s][c][e]}} & entry[s][c][e]);
        end
      end
      selected_slice[c] = encode(column);
      chan_sent[c] = |column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_valid <= '0;
    end else begin
      chan_valid <= chan_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < C; c++) begin
      chan_data[c] <= {selected[c][QUEUE_ENTRY_W-1:SLICE_LSB], selected_slice[c], selected[c][SLICE_LSB-1:0]};
    end
  end

  // QUEUE AND CREDIT BOOKKEEPING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      chan_credit_count <= '0;
      for (int s = 0; s < S; s++) begin
        for (int c = 0; c < C; c++) begin
          write_pointer[s][c] <= VOQ_DEPTH'(1);
          read_pointer[s][c] <= VOQ_DEPTH'(1);
        end
      end
    end else begin
      for (int s = 0; s < S; s++) begin
        for (int c = 0; c < C; c++) begin
          queue_count[s][c] <= queue_count[s][c] + COUNT_BITS'(arrive[s][c]) - COUNT_BITS'(final_match[s][c]);
          if (arrive[s][c]) begin
            write_pointer[s][c] <= {write_pointer[s][c][VOQ_DEPTH-2:0], write_pointer[s][c][VOQ_DEPTH-1]};
          end
          if (final_match[s][c]) begin
            read_pointer[s][c] <= {read_pointer[s][c][VOQ_DEPTH-2:0], read_pointer[s][c][VOQ_DEPTH-1]};
          end
        end
      end
      for (int c = 0; c < C; c++) begin
        chan_credit_count[c] <= chan_credit_count[c] + CREDIT_BITS'(chan_credit[c]) - CREDIT_BITS'(chan_sent[c]);
      end
    end
  end

endmodule
