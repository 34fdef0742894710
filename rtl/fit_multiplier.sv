// Pipelined signed multiplier for the fitter.
// We register the operands, form two partial products on the low and high
// parts of b, and add them in the third stage, so a product leaves three
// cycles after its operands and a new pair can enter every cycle.
module fit_multiplier #(
  parameter int WIDTH_A = 17,
  parameter int WIDTH_B = 23,
  parameter int SPLIT = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              in_valid,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic signed [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int WIDTH_P = WIDTH_A + WIDTH_B;
  localparam int WIDTH_LOW = WIDTH_A + SPLIT + 1;
  localparam int WIDTH_HIGH = WIDTH_A + WIDTH_B - SPLIT;

  logic operand_valid;
  logic partial_valid;
  logic operand_clk;
  logic partial_clk;
  logic product_clk;

  logic signed [WIDTH_A-1:0] a_reg;
  logic signed [WIDTH_B-1:0] b_reg;
  logic signed [SPLIT:0] b_low;
  logic signed [WIDTH_B-SPLIT-1:0] b_high;
  logic signed [WIDTH_LOW-1:0] low_product;
  logic signed [WIDTH_HIGH-1:0] high_product;
  logic signed [WIDTH_LOW-1:0] low_reg;
  logic signed [WIDTH_HIGH-1:0] high_reg;
  logic signed [WIDTH_P-1:0] low_wide;
  logic signed [WIDTH_P-1:0] high_wide;

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
    end
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(partial_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  // Operands
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= '0;
      b_reg <= '0;
    end else begin
      a_reg <= a;
      b_reg <= b;
    end
  end

  // Partial products
  assign b_low = $signed({1'b0, b_reg[SPLIT-1:0]});
  assign b_high = b_reg[WIDTH_B-1:SPLIT];
  assign low_product = a_reg * b_low;
  assign high_product = a_reg * b_high;

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_reg <= '0;
      high_reg <= '0;
    end else begin
      low_reg <= low_product;
      high_reg <= high_product;
    end
  end

  // Sum
  assign low_wide = {{(WIDTH_P - WIDTH_LOW){low_reg[WIDTH_LOW-1]}}, low_reg};
  assign high_wide = {high_reg, {SPLIT{1'b0}}};

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= low_wide + high_wide;
    end
  end

endmodule
