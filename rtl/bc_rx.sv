// Broadcast receiver and bank queues of the partition.
// A segment is classed for this quadrant (own, lower or upper neighbour) and its azimuth is
// written into its bank's queue for the current event half, eight entries per bank, class
// and half. A ninth segment of a class only sets the bank's overflow flag, and the end of
// event is a flag per half outside the queues, so it is never dropped.
module bc_rx
  import tf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  quad_id,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [15:0] bc_data,

  input  logic        release_valid,
  input  logic        release_half,

  output logic [1:0]  quad,
  output logic [3:0][4:0] slope,
  output logic [3:0][9:0] reach,
  output logic        allow_three,
  output logic        allow_four,

  output logic [3:0][1:0][2:0][7:0][11:0] azimuth,
  output logic [3:0][1:0][2:0][3:0]       count,
  output logic [1:0]  event_end,
  output logic [1:0][3:0] overflow
);

  localparam int OWN = 0;
  localparam int LOWER = 1;
  localparam int UPPER = 2;

  localparam cfg_t DEFAULTS = cfg_default();

  // Pin registers
  logic        in_valid;
  logic [1:0]  in_kind;
  logic [15:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_kind <= 2'd0;
      in_data <= 16'd0;
      quad <= 2'd0;
    end else begin
      in_valid <= bc_valid;
      in_kind <= bc_kind;
      in_data <= bc_data;
      quad <= quad_id;
    end
  end

  // Configuration items
  logic [2:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        slope[k] <= DEFAULTS.slope[2 * k];
      end
      threshold <= DEFAULTS.threshold;
    end else if (in_valid && in_kind == BC_CONFIG) begin
      for (int k = 0; k < 4; k++) begin
        if (in_data[15:12] == 4'(k)) begin
          slope[k] <= in_data[4:0];
        end
      end
      if (in_data[15:12] == ITEM_THRESHOLD) begin
        threshold <= in_data[2:0];
      end
    end
  end

  // The reach over 31 half rows and the threshold tests are registered once more, to keep
  // the multiply out of the class test. They follow the configuration by a cycle, and
  // configuration items never arrive while an event is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        reach[k] <= 10'd31 * 10'(DEFAULTS.slope[2 * k]);
      end
      allow_three <= 1'b1;
      allow_four <= 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        reach[k] <= {slope[k], 5'd0} - 10'(slope[k]);
      end
      allow_three <= threshold <= 3'd3;
      allow_four <= threshold <= 3'd4;
    end
  end

  // Class test
  logic [1:0]  seg_bank;
  logic [11:0] seg_azimuth;
  logic [1:0]  home;
  logic [9:0]  seg_reach;
  logic        reaches_up;
  logic        reaches_down;
  logic [2:0]  seg_class;

  assign seg_bank = in_data[15:14];
  assign seg_azimuth = in_data[11:0];
  assign home = seg_azimuth[11:10];
  assign seg_reach = reach[seg_bank];
  assign reaches_up = seg_azimuth[9:0] > ~seg_reach;
  assign reaches_down = seg_azimuth[9:0] < seg_reach;

  assign seg_class[OWN] = home == quad;
  assign seg_class[LOWER] = home == quad - 2'd1 && reaches_up;
  assign seg_class[UPPER] = home == quad + 2'd1 && reaches_down;

  logic        put_valid;
  logic [2:0]  put_class;
  logic [1:0]  put_bank;
  logic [11:0] put_azimuth;
  logic        put_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      put_valid <= 1'b0;
      put_class <= 3'd0;
      put_bank <= 2'd0;
      put_azimuth <= 12'd0;
      put_end <= 1'b0;
    end else begin
      put_valid <= in_valid && in_kind == BC_SEGMENT && seg_class != 3'd0;
      put_class <= seg_class;
      put_bank <= seg_bank;
      put_azimuth <= seg_azimuth;
      put_end <= in_valid && in_kind == BC_END;
    end
  end

  // Queue write
  logic input_half;
  logic [1:0][3:0][2:0] put_group;
  logic [1:0][3:0][2:0][7:0] put_entry;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 3; c++) begin
          put_group[h][k][c] = put_valid && input_half == 1'(h) && put_bank == 2'(k) && put_class[c];
          for (int j = 0; j < 8; j++) begin
            put_entry[h][k][c][j] = put_group[h][k][c] && count[k][h][c] == 4'(j);
          end
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 4; k++) begin : g_bank
      for (genvar c = 0; c < 3; c++) begin : g_class
        for (genvar j = 0; j < 8; j++) begin : g_entry
          logic entry_clk;
          logic [11:0] value;

          clock_gate u_gate (
            .clk(clk),
            .enable(put_entry[h][k][c][j]),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
          );

          always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= 12'd0;
            end else begin
              value <= put_azimuth;
            end
          end

          assign azimuth[k][h][c][j] = value;
        end
      end
    end
  end

  // Counts, overflow and end of event per half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_half <= 1'b0;
      count <= '0;
      overflow <= '0;
      event_end <= 2'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 4; k++) begin
          for (int c = 0; c < 3; c++) begin
            if (put_group[h][k][c] && !count[k][h][c][3]) begin
              count[k][h][c] <= count[k][h][c] + 4'd1;
            end
            if (put_group[h][k][c] && count[k][h][c][3]) begin
              overflow[h][k] <= 1'b1;
            end
          end
        end
      end

      if (put_end) begin
        event_end[input_half] <= 1'b1;
        input_half <= !input_half;
      end

      if (release_valid) begin
        event_end[release_half] <= 1'b0;
        overflow[release_half] <= 4'd0;
        for (int k = 0; k < 4; k++) begin
          count[k][release_half] <= '0;
        end
      end
    end
  end

endmodule
