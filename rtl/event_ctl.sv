// Event admission, configuration loads and status counters.
// A new event is admitted only when its segment store is free and every partition has a free
// histogram half. We mark both busy when the event's first word moves, release the store when
// the linker starts its pass over it, and release a half when that partition's trailer is taken.
// The input stays closed after a core reset until the four ready words and the first load.
module event_ctl
  import tf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       seg_valid,
  input  logic       seg_end,
  output logic       seg_ready,

  input  logic [3:0] ready_word,
  input  logic [3:0] trailer_word,
  input  logic       pass_start,
  input  logic       pass_store,

  input  logic       load_wanted,
  input  logic       cfg_applied,
  output logic       pipeline_idle,
  output logic       config_start,
  input  logic       config_busy,

  input  logic       trailer_sent,
  input  logic [7:0] sent_dropped_segments,
  input  logic [7:0] sent_unslotted,
  input  logic       sent_overflow,
  output status_t    status
);

  logic       in_event;
  logic       next_store;
  logic [1:0] store_busy;
  logic [3:0][1:0] half_busy;
  logic [3:0] in_flight;
  logic [3:0] partition_ready;
  logic       configured;
  logic       loading;
  logic       sent_valid;

  // Stream handshake
  logic moved;
  logic first_word;
  logic end_moved;
  logic halves_free;
  logic can_start;

  assign moved = seg_valid && seg_ready;
  assign first_word = moved && !in_event;
  assign end_moved = moved && seg_end;

  always_comb begin
    halves_free = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (half_busy[q][1]) begin
        halves_free = 1'b0;
      end
    end
  end

  assign can_start = configured && !loading && !config_busy && !load_wanted && !cfg_applied &&
                     (&partition_ready) && !store_busy[next_store] && halves_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_ready <= 1'b0;
      in_event <= 1'b0;
    end else begin
      seg_ready <= ((in_event || moved) && !end_moved) || (!in_event && !moved && can_start);
      in_event <= (in_event || moved) && !end_moved;
    end
  end

  // Stores, halves and events in flight. The partitions hold at most two events and each stage
  // behind them one or two, so the four-bit count never wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_store <= 1'b0;
      store_busy <= '0;
      half_busy <= '0;
      in_flight <= '0;
    end else begin
      if (first_word) begin
        store_busy[next_store] <= 1'b1;
        next_store <= !next_store;
      end
      if (pass_start) begin
        store_busy[pass_store] <= 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        half_busy[q] <= half_busy[q] + 2'(first_word) - 2'(trailer_word[q]);
      end
      in_flight <= in_flight + 4'(first_word) - 4'(sent_valid);
    end
  end

  // Partition ready words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_ready <= '0;
    end else begin
      partition_ready <= partition_ready | ready_word;
    end
  end

  // Configuration load
  assign pipeline_idle = load_wanted && (&partition_ready) && !seg_ready && !in_event &&
                         in_flight == 4'd0 && !loading && !config_start && !config_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_start <= 1'b0;
      loading <= 1'b0;
      configured <= 1'b0;
    end else begin
      config_start <= cfg_applied;
      loading <= cfg_applied || (loading && (config_start || config_busy));
      if (loading && !config_start && !config_busy) begin
        configured <= 1'b1;
      end
    end
  end

  // Status from the trailers that have left
  logic [7:0] sent_dropped_q;
  logic [7:0] sent_unslotted_q;
  logic       sent_overflow_q;
  logic [8:0] dropped_sum;
  logic [8:0] unslotted_sum;

  assign dropped_sum = {1'b0, status.dropped_segments} + {1'b0, sent_dropped_q};
  assign unslotted_sum = {1'b0, status.dropped_peaks} + {1'b0, sent_unslotted_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_dropped_q <= '0;
      sent_unslotted_q <= '0;
      sent_overflow_q <= 1'b0;
      status <= '0;
    end else begin
      sent_valid <= trailer_sent;
      sent_dropped_q <= sent_dropped_segments;
      sent_unslotted_q <= sent_unslotted;
      sent_overflow_q <= sent_overflow;
      if (sent_valid) begin
        status.events <= status.events + 16'd1;
        status.dropped_segments <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
        status.dropped_peaks <= unslotted_sum[8] ? 8'hff : unslotted_sum[7:0];
        if (sent_overflow_q && status.overflow_events != 8'hff) begin
          status.overflow_events <= status.overflow_events + 8'd1;
        end
      end
    end
  end

endmodule
