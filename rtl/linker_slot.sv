// One track slot: its predictions, the window compare and the closest link per superlayer
module linker_slot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pred_write,
  input  logic [11:0]      pred_value,

  input  logic             loaded,
  input  logic             clear,

  input  logic [2:0]       capture_layer,
  input  logic [11:0]      field_azimuth,
  input  logic             compare_valid,
  input  logic [7:0]       compare_window,
  input  logic [2:0]       keep_layer,
  input  logic [7:0]       keep_layer_hot,

  output logic [7:0][7:0]  best_distance,
  output logic [7:0]       best_negative,
  output logic [7:0]       linked
);

  // Predictions arrive for superlayers 0 to 7 in turn and shift down into place
  logic [7:0][11:0] pred;
  logic             pred_clk;

  clock_gate u_pred_gate (
    .clk      (clk),
    .enable   (pred_write),
    .scan_en  (scan_en),
    .gated_clk(pred_clk)
  );

  always_ff @(posedge pred_clk or negedge rst_n) begin
    if (!rst_n) begin
      pred <= '0;
    end else begin
      pred <= {pred_value, pred[7:1]};
    end
  end

  // The prediction is selected beside the segment fields, a stage ahead of the subtraction.
  // Read as signed, the 12-bit difference is the wrapped d of the link rule.
  logic [11:0] pred_selected;
  logic [11:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_selected <= '0;
      difference <= '0;
    end else begin
      pred_selected <= pred[capture_layer];
      difference <= field_azimuth - pred_selected;
    end
  end

  // Window compare
  logic [11:0] magnitude;
  logic        hit;
  logic [7:0]  distance;
  logic        negative;

  assign magnitude = difference[11] ? -difference : difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      distance <= '0;
      negative <= 1'b0;
    end else begin
      hit <= compare_valid && loaded && magnitude[11:8] == 4'd0 &&
             magnitude[7:0] <= compare_window;
      distance <= magnitude[7:0];
      negative <= difference[11];
    end
  end

  // Keep the smallest distance; a tie keeps the earlier segment
  logic take;

  assign take = hit && (!linked[keep_layer] || distance < best_distance[keep_layer]);

  for (genvar i = 0; i < 8; i++) begin : g_layer
    logic layer_clk;

    clock_gate u_layer_gate (
      .clk      (clk),
      .enable   (clear || (take && keep_layer_hot[i])),
      .scan_en  (scan_en),
      .gated_clk(layer_clk)
    );

    always_ff @(posedge layer_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_distance[i] <= '0;
        best_negative[i] <= 1'b0;
        linked[i] <= 1'b0;
      end else begin
        best_distance[i] <= distance;
        best_negative[i] <= negative;
        linked[i] <= !clear;
      end
    end
  end

endmodule
