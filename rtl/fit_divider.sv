// Sequential divider for inv = 2^(L+15) div det, shared by both fits.
// After a load we spend one cycle on the bit length L and the first quotient
// bit, which is set only when det is a power of two, and then take two
// quotient bits a cycle from three parallel trial subtractions. The result is
// ready nine cycles after the load and is held until the next division ends,
// so the fitter can keep using it while the next one runs.
module fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [27:0] det,
  output logic [16:0] inverse,
  output logic [4:0]  length
);

  logic        setup;
  logic [3:0]  rounds;
  logic [27:0] divisor;
  logic [29:0] divisor3;
  logic [27:0] remainder;
  logic [14:0] quotient;

  logic [27:0] top_bit;
  logic [4:0]  top_length;
  logic        power_of_two;
  logic        iterate;
  logic        finish;

  logic [30:0] shifted;
  logic [30:0] trial1;
  logic [30:0] trial2;
  logic [30:0] trial3;
  logic [1:0]  digit;
  logic [27:0] remainder_next;
  logic [16:0] quotient_next;

  logic divisor_clk;
  logic setup_clk;
  logic work_clk;
  logic inverse_clk;

  assign iterate = rounds != 4'd0;
  assign finish = rounds == 4'd1;

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 1'b0;
      rounds <= 4'd0;
    end else begin
      setup <= load;
      if (setup) begin
        rounds <= 4'd8;
      end else if (iterate) begin
        rounds <= rounds - 4'd1;
      end
    end
  end

  // Highest set bit and bit length
  always_comb begin
    logic above;
    above = 1'b0;
    top_length = 5'd0;
    for (int i = 27; i >= 0; i--) begin
      top_bit[i] = divisor[i] & ~above;
      if (divisor[i] && !above) begin
        top_length = 5'(i + 1);
      end
      above = above | divisor[i];
    end
  end

  // A zero det also reads as a power of two; its quotient is unused.
  assign power_of_two = divisor == top_bit;

  // Radix-4 step
  assign shifted = {1'b0, remainder, 2'b00};
  assign trial1 = shifted - {3'b000, divisor};
  assign trial2 = shifted - {2'b00, divisor, 1'b0};
  assign trial3 = shifted - {1'b0, divisor3};

  always_comb begin
    if (!trial3[30]) begin
      digit = 2'd3;
      remainder_next = trial3[27:0];
    end else if (!trial2[30]) begin
      digit = 2'd2;
      remainder_next = trial2[27:0];
    end else if (!trial1[30]) begin
      digit = 2'd1;
      remainder_next = trial1[27:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[27:0];
    end
  end

  assign quotient_next = {quotient, digit};

  // Registers
  clock_gate u_divisor_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(divisor_clk)
  );

  clock_gate u_setup_gate (
    .clk(clk),
    .enable(setup),
    .scan_en(scan_en),
    .gated_clk(setup_clk)
  );

  clock_gate u_work_gate (
    .clk(clk),
    .enable(setup | iterate),
    .scan_en(scan_en),
    .gated_clk(work_clk)
  );

  clock_gate u_inverse_gate (
    .clk(clk),
    .enable(finish),
    .scan_en(scan_en),
    .gated_clk(inverse_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else begin
      divisor <= det;
    end
  end

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor3 <= '0;
      length <= '0;
    end else begin
      divisor3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      length <= top_length;
    end
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (setup) begin
      remainder <= power_of_two ? 28'd0 : top_bit;
      quotient <= {14'd0, power_of_two};
    end else begin
      remainder <= remainder_next;
      quotient <= quotient_next[14:0];
    end
  end

  always_ff @(posedge inverse_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse <= '0;
    end else begin
      inverse <= quotient_next;
    end
  end

endmodule
