// Segment input at the east edge: pin register, store writes, event sizes and the broadcast feed
module seg_input (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            seg_valid,
  input  logic            seg_ready,
  input  logic [31:0]     seg_data,

  output logic [1:0]      store_wr_en,
  output logic [7:0]      store_wr_addr,
  output logic [31:0]     store_wr_data,

  output logic [1:0][8:0] store_count,
  output logic [1:0][7:0] store_dropped,

  output logic            bc_valid,
  output logic            bc_end,
  output logic [1:0]      bc_bank,
  output logic [11:0]     bc_azimuth
);

  // Pin register
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= seg_valid && seg_ready;
      word <= seg_data;
    end
  end

  // Word classes
  logic [8:0] count;
  logic [7:0] dropped;
  logic       store_select;
  logic       is_end;
  logic       accepted;
  logic       axial;
  logic       usable;

  assign is_end = word[31];
  assign accepted = word_valid && !is_end && !count[8];
  assign axial = !word[28];
  assign usable = word[7:4] != 4'd0;

  assign bc_valid = (accepted && axial && usable) || (word_valid && is_end);
  assign bc_end = is_end;
  assign bc_bank = word[30:29];
  assign bc_azimuth = word[27:16];

  // Store write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_wr_en <= '0;
      store_wr_addr <= '0;
      store_wr_data <= '0;
    end else begin
      store_wr_en[0] <= accepted && !store_select;
      store_wr_en[1] <= accepted && store_select;
      store_wr_addr <= count[7:0];
      store_wr_data <= word;
    end
  end

  // Event size and drop count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      dropped <= '0;
      store_select <= 1'b0;
      store_count <= '0;
      store_dropped <= '0;
    end else if (word_valid) begin
      if (is_end) begin
        store_count[store_select] <= count;
        store_dropped[store_select] <= dropped;
        store_select <= !store_select;
        count <= '0;
        dropped <= '0;
      end else if (count[8]) begin
        if (dropped != 8'hff) begin
          dropped <= dropped + 8'd1;
        end
      end else begin
        count <= count + 9'd1;
      end
    end
  end

endmodule
