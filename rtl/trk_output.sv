// Track stream skid buffer at the east edge
module trk_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [63:0] trk_data
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        take;

  assign in_ready = !skid_valid;
  assign take = in_valid && !skid_valid;

  // The skid register follows the input while it is empty, so trk_ready only steers its valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      trk_data <= '0;
      skid_valid <= 1'b0;
    end else if (trk_valid && !trk_ready) begin
      skid_valid <= skid_valid || take;
    end else if (skid_valid) begin
      trk_valid <= 1'b1;
      trk_data <= skid_data;
      skid_valid <= 1'b0;
    end else begin
      trk_valid <= take;
      if (take) begin
        trk_data <= in_data;
      end
    end
  end

endmodule
