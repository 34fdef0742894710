// Register ring node. Every byte is forwarded one ring_clk cycle later, and a
// frame whose header has the served bit clear and a hop count of 0 is served
// here: writes go into the staging set, reads return the staging or status
// value. A write to the commit address copies the staging set into the
// committed set while commit_hold is low, or as soon as it falls, and each
// copy flips commit_toggle, which also flips once in the first cycle after reset.
module ring_node
  import tf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output cfg_t        committed,
  output logic        commit_toggle,
  input  logic        commit_hold,
  input  status_t     status
);

  localparam cfg_t DEFAULTS = cfg_default();

  localparam logic [1:0] BYTE_HEADER = 2'd0;
  localparam logic [1:0] BYTE_DATA = 2'd2;

  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDRESS_RADIUS = 8'h10;
  localparam logic [7:0] ADDRESS_SLOPE = 8'h18;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h20;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h28;
  localparam logic [7:0] ADDRESS_ZSCALE = 8'h30;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h40;

  localparam logic [4:0] SLOPE_MAX = 5'd16;

  // Frame position
  logic [1:0] byte_count;
  logic       frame_serve;
  logic       frame_write;

  logic header_byte;
  logic data_byte;
  logic serve_here;

  assign header_byte = ring_in_valid && byte_count == BYTE_HEADER;
  assign data_byte = ring_in_valid && byte_count == BYTE_DATA;
  assign serve_here = !ring_in_data[7] && ring_in_data[5:0] == 6'd0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= BYTE_HEADER;
    end else if (!ring_in_valid || byte_count == BYTE_DATA) begin
      byte_count <= BYTE_HEADER;
    end else begin
      byte_count <= byte_count + 2'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_serve <= 1'b0;
      frame_write <= 1'b0;
    end else if (header_byte) begin
      frame_serve <= serve_here;
      frame_write <= ring_in_data[6];
    end
  end

  // The address byte leaves unchanged, so during the data byte the output
  // register still holds the frame's address and we decode from it.
  logic [7:0] address;
  logic       write_byte;
  logic       read_byte;

  assign address = ring_out_data;
  assign write_byte = data_byte && frame_serve && frame_write;
  assign read_byte = data_byte && frame_serve && !frame_write;

  // Staging set
  cfg_t       staging;
  logic [2:0] staging_threshold;
  logic [7:0][7:0] staging_radius;
  logic [7:0][4:0] staging_slope;
  logic [7:0][7:0] staging_window;
  logic [7:0][3:0] staging_weight;
  logic [3:0][7:0] staging_zscale;
  logic [4:0] slope_written;

  assign slope_written = (ring_in_data > 8'(SLOPE_MAX)) ? SLOPE_MAX : ring_in_data[4:0];

  cfg_register #(
    .WIDTH(3),
    .RESET_VALUE(DEFAULTS.threshold)
  ) u_threshold (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .load(write_byte && address == ADDRESS_THRESHOLD),
    .d(ring_in_data[2:0]),
    .q(staging_threshold)
  );

  for (genvar i = 0; i < 8; i++) begin : g_superlayer
    cfg_register #(
      .WIDTH(8),
      .RESET_VALUE(DEFAULTS.radius[i])
    ) u_radius (
      .clk(ring_clk),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .load(write_byte && address == ADDRESS_RADIUS + 8'(i)),
      .d(ring_in_data),
      .q(staging_radius[i])
    );

    cfg_register #(
      .WIDTH(5),
      .RESET_VALUE(DEFAULTS.slope[i])
    ) u_slope (
      .clk(ring_clk),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .load(write_byte && address == ADDRESS_SLOPE + 8'(i)),
      .d(slope_written),
      .q(staging_slope[i])
    );

    cfg_register #(
      .WIDTH(8),
      .RESET_VALUE(DEFAULTS.window[i])
    ) u_window (
      .clk(ring_clk),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .load(write_byte && address == ADDRESS_WINDOW + 8'(i)),
      .d(ring_in_data),
      .q(staging_window[i])
    );

    cfg_register #(
      .WIDTH(4),
      .RESET_VALUE(DEFAULTS.weight[i])
    ) u_weight (
      .clk(ring_clk),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .load(write_byte && address == ADDRESS_WEIGHT + 8'(i)),
      .d(ring_in_data[3:0]),
      .q(staging_weight[i])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_stereo
    cfg_register #(
      .WIDTH(8),
      .RESET_VALUE(DEFAULTS.zscale[2*k+1])
    ) u_zscale (
      .clk(ring_clk),
      .rst_n(ring_rst_n),
      .scan_en(scan_en),
      .load(write_byte && address == ADDRESS_ZSCALE + 8'(2*k+1)),
      .d(ring_in_data),
      .q(staging_zscale[k])
    );
  end

  always_comb begin
    staging.threshold = staging_threshold;
    staging.radius = staging_radius;
    staging.slope = staging_slope;
    staging.window = staging_window;
    staging.weight = staging_weight;
    for (int i = 0; i < 8; i++) begin
      staging.zscale[i] = (i % 2 == 1) ? staging_zscale[i/2] : 8'd0;
    end
  end

  // Register reads
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'd0;
    case (address[7:3])
      5'h00: begin
        if (address[2:0] == 3'd0) begin
          read_value = {5'd0, staging_threshold};
        end
      end
      5'h02: read_value = staging_radius[address[2:0]];
      5'h03: read_value = {3'd0, staging_slope[address[2:0]]};
      5'h04: read_value = staging_window[address[2:0]];
      5'h05: read_value = {4'd0, staging_weight[address[2:0]]};
      5'h06: begin
        if (address[0]) begin
          read_value = staging_zscale[address[2:1]];
        end
      end
      5'h0a: begin
        case (address[2:0])
          3'd0: read_value = status.events[7:0];
          3'd1: read_value = status.events[15:8];
          3'd2: read_value = status.dropped_segments;
          3'd3: read_value = status.dropped_peaks;
          3'd4: read_value = status.overflow_events;
          default: read_value = 8'd0;
        endcase
      end
      default: read_value = 8'd0;
    endcase
  end

  // Forwarding
  logic [7:0] out_next;

  always_comb begin
    out_next = ring_in_data;
    if (byte_count == BYTE_HEADER) begin
      if (serve_here) begin
        out_next[7] = 1'b1;
      end else if (!ring_in_data[7]) begin
        out_next[5:0] = ring_in_data[5:0] - 6'd1;
      end
    end else if (read_byte) begin
      out_next = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_next;
    end
  end

  // Commit
  logic commit_write;
  logic commit_pending;
  logic commit_apply;
  logic first_cycle;

  assign commit_write = write_byte && address == ADDRESS_COMMIT;
  assign commit_apply = (commit_write || commit_pending) && !commit_hold;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b0;
      first_cycle <= 1'b1;
      commit_toggle <= 1'b0;
    end else begin
      commit_pending <= (commit_write || commit_pending) && commit_hold;
      first_cycle <= 1'b0;
      commit_toggle <= commit_toggle ^ (commit_apply || first_cycle);
    end
  end

  cfg_store u_committed (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .load(commit_apply),
    .d(staging),
    .q(committed)
  );

endmodule
