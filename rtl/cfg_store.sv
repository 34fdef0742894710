// Whole configuration set behind one clock gate; zscale is stored for odd superlayers only
module cfg_store
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  cfg_t d,
  output cfg_t q
);

  localparam cfg_t DEFAULTS = cfg_default();

  logic gated_clk;

  logic [2:0]      threshold;
  logic [7:0][7:0] radius;
  logic [7:0][4:0] slope;
  logic [7:0][7:0] window;
  logic [7:0][3:0] weight;
  logic [3:0][7:0] zscale_odd;

  clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= DEFAULTS.threshold;
      radius <= DEFAULTS.radius;
      slope <= DEFAULTS.slope;
      window <= DEFAULTS.window;
      weight <= DEFAULTS.weight;
      for (int k = 0; k < 4; k++) begin
        zscale_odd[k] <= DEFAULTS.zscale[2*k+1];
      end
    end else begin
      threshold <= d.threshold;
      radius <= d.radius;
      slope <= d.slope;
      window <= d.window;
      weight <= d.weight;
      for (int k = 0; k < 4; k++) begin
        zscale_odd[k] <= d.zscale[2*k+1];
      end
    end
  end

  always_comb begin
    q.threshold = threshold;
    q.radius = radius;
    q.slope = slope;
    q.window = window;
    q.weight = weight;
    for (int i = 0; i < 8; i++) begin
      q.zscale[i] = (i % 2 == 1) ? zscale_odd[i/2] : 8'd0;
    end
  end

  // Even superlayers are axial and have no zscale register
  logic unused_even_zscale;
  assign unused_even_zscale = ^{d.zscale[0], d.zscale[2], d.zscale[4], d.zscale[6]};

endmodule
