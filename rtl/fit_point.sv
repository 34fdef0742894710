// Per-point terms of the fits and their running sums S, Sr, Srr and Sy.
// A visited superlayer gives w, y, w r and r in the first stage, where a
// stereo y is scaled by zscale. The second stage adds w, w r, w r r and w y
// into the sums of the point's fit; Sry is left to the shared multiplier.
module fit_point import tf_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  cfg_t              cfg,
  input  logic              visit,
  input  logic              first,
  input  logic [2:0]        index,
  input  logic [7:0]        mask,
  input  logic [7:0][11:0]  y_in,
  output logic [11:0]       weighted_radius,
  output logic signed [15:0] y_value,
  output logic [5:0]        circle_s,
  output logic [13:0]       circle_sr,
  output logic [21:0]       circle_srr,
  output logic signed [20:0] circle_sy,
  output logic [5:0]        z_s,
  output logic [13:0]       z_sr,
  output logic [21:0]       z_srr,
  output logic signed [20:0] z_sy
);

  // Bounds over at most four points with w <= 15, r <= 255 and
  // |y| <= 16384: S <= 60, Sr <= 15300, Srr <= 3901500, |Sy| <= 983040.

  logic              point_valid;
  logic              point_first;
  logic              point_stereo;
  logic [3:0]        weight;
  logic [7:0]        radius;

  logic [3:0]        weight_in;
  logic [7:0]        radius_in;
  logic signed [11:0] distance;
  logic signed [7:0] zscale;
  logic signed [19:0] scaled;
  logic signed [15:0] y_next;

  logic [19:0]       wrr;
  logic signed [19:0] wy;
  logic [5:0]        s_base;
  logic [13:0]       sr_base;
  logic [21:0]       srr_base;
  logic signed [20:0] sy_base;

  logic point_clk;
  logic circle_clk;
  logic z_clk;

  // Stage 1: select and scale
  // The y of an unlinked superlayer is a don't care, so it is forced to 0.
  assign weight_in = mask[index] ? cfg.weight[index] : 4'd0;
  assign radius_in = cfg.radius[index];
  assign distance = mask[index] ? y_in[index] : 12'd0;
  assign zscale = cfg.zscale[index];

  // (d * zscale) lies in -262016 .. 262144, so 20 bits, and 16 after the shift.
  assign scaled = distance * zscale;
  assign y_next = index[0] ? 16'(scaled >>> 4) : 16'(distance);

  clock_gate u_point_gate (
    .clk(clk),
    .enable(visit),
    .scan_en(scan_en),
    .gated_clk(point_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= visit;
    end
  end

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_first <= 1'b0;
      point_stereo <= 1'b0;
      weight <= '0;
      radius <= '0;
      weighted_radius <= '0;
      y_value <= '0;
    end else begin
      point_first <= first;
      point_stereo <= index[0];
      weight <= weight_in;
      radius <= radius_in;
      weighted_radius <= weight_in * radius_in;
      y_value <= y_next;
    end
  end

  // Stage 2: accumulate into the point's fit
  assign wrr = weighted_radius * radius;
  assign wy = $signed({1'b0, weight}) * y_value;

  always_comb begin
    if (point_first) begin
      s_base = '0;
      sr_base = '0;
      srr_base = '0;
      sy_base = '0;
    end else if (point_stereo) begin
      s_base = z_s;
      sr_base = z_sr;
      srr_base = z_srr;
      sy_base = z_sy;
    end else begin
      s_base = circle_s;
      sr_base = circle_sr;
      srr_base = circle_srr;
      sy_base = circle_sy;
    end
  end

  clock_gate u_circle_gate (
    .clk(clk),
    .enable(point_valid & ~point_stereo),
    .scan_en(scan_en),
    .gated_clk(circle_clk)
  );

  clock_gate u_z_gate (
    .clk(clk),
    .enable(point_valid & point_stereo),
    .scan_en(scan_en),
    .gated_clk(z_clk)
  );

  always_ff @(posedge circle_clk or negedge rst_n) begin
    if (!rst_n) begin
      circle_s <= '0;
      circle_sr <= '0;
      circle_srr <= '0;
      circle_sy <= '0;
    end else begin
      circle_s <= s_base + 6'(weight);
      circle_sr <= sr_base + 14'(weighted_radius);
      circle_srr <= srr_base + 22'(wrr);
      circle_sy <= sy_base + 21'(wy);
    end
  end

  always_ff @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_s <= '0;
      z_sr <= '0;
      z_srr <= '0;
      z_sy <= '0;
    end else begin
      z_s <= s_base + 6'(weight);
      z_sr <= sr_base + 14'(weighted_radius);
      z_srr <= srr_base + 22'(wrr);
      z_sy <= sy_base + 21'(wy);
    end
  end

endmodule
