// Reset asserted at once and released after STAGES edges; test_mode passes the pin straight through
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= '0;
    end else begin
      chain <= STAGES'({chain, 1'b1});
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : chain[STAGES-1];

endmodule
