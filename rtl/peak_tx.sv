// Peak word queue and the two-beat sender on pk_*, with the pin registers of the bus.
// A beat leaves only where pk_ready was high two cycles before, which is the registered
// pk_ready seen one cycle ahead of the output register. The ready word after the bank clear
// enters the same queue.
module peak_tx
  import tf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        send_ready,
  input  logic        push,
  input  logic [13:0] word,
  output logic        accept,

  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [6:0]  pk_data
);

  localparam int DEPTH = 4;

  logic       ready_q;
  logic       ready_pending;
  logic [2:0] used;
  logic       room;
  logic       write;
  logic [13:0] write_word;
  logic       beat;
  logic       second;
  logic       pop;

  assign room = used != 3'(DEPTH);
  assign accept = room && !ready_pending;
  assign write = (ready_pending && room) || push;
  assign write_word = ready_pending ? {PK_READY, 11'd0} : word;

  // Queue entries
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [DEPTH-1:0][13:0] entry;
  logic [13:0] head;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [13:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_slot == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 14'd0;
      end else begin
        value <= write_word;
      end
    end

    assign entry[e] = value;
  end

  assign head = entry[read_slot];

  assign beat = ready_q && used != 3'd0;
  assign pop = beat && second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pending <= 1'b0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      used <= 3'd0;
      second <= 1'b0;
    end else begin
      if (send_ready) begin
        ready_pending <= 1'b1;
      end else if (ready_pending && room) begin
        ready_pending <= 1'b0;
      end

      if (write) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      if (write && !pop) begin
        used <= used + 3'd1;
      end else if (!write && pop) begin
        used <= used - 3'd1;
      end

      if (beat) begin
        second <= !second;
      end
    end
  end

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pk_valid <= 1'b0;
      pk_data <= 7'd0;
    end else begin
      ready_q <= pk_ready;
      pk_valid <= beat;
      pk_data <= beat ? (second ? head[6:0] : head[13:7]) : 7'd0;
    end
  end

endmodule
