// Floor shift of a fit product and saturation to -2048 .. 2047
module fit_scale (
  input  logic signed [59:0] value,
  input  logic [5:0]         shift,
  output logic signed [11:0] result
);

  logic signed [59:0] shifted;

  assign shifted = value >>> shift;

  always_comb begin
    if (shifted > 60'sd2047) begin
      result = 12'sd2047;
    end else if (shifted < -60'sd2048) begin
      result = -12'sd2048;
    end else begin
      result = shifted[11:0];
    end
  end

endmodule
