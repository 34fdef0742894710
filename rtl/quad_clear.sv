// Bank clear after reset: one word of every bank on port B per cycle, then the ready word
module quad_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [7:0] addr,
  output logic       done
);

  logic [8:0] step;

  assign active = !step[8];
  assign addr = step[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 9'd0;
      done <= 1'b0;
    end else begin
      if (!step[8]) begin
        step <= step + 9'd1;
      end
      done <= step == 9'd255;
    end
  end

endmodule
