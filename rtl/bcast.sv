// Broadcast bus register: segments and end of event from seg_input, configuration items on request
module bcast
  import tf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      threshold,
  input  logic [3:0][4:0] bank_slope,

  input  logic            seg_valid,
  input  logic            seg_end,
  input  logic [1:0]      seg_bank,
  input  logic [11:0]     seg_azimuth,

  input  logic            config_start,
  output logic            config_busy,

  output logic            bc_valid,
  output logic [1:0]      bc_kind,
  output logic [15:0]     bc_data
);

  // Configuration item sequence
  logic [2:0]  item;
  logic [15:0] config_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_busy <= 1'b0;
      item <= '0;
    end else if (config_start) begin
      config_busy <= 1'b1;
      item <= '0;
    end else if (config_busy) begin
      item <= item + 3'd1;
      if (item == 3'(ITEM_THRESHOLD)) begin
        config_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    if (item[2]) begin
      config_word = {ITEM_THRESHOLD, 9'd0, threshold};
    end else begin
      config_word = {2'b00, item[1:0], 7'd0, bank_slope[item[1:0]]};
    end
  end

  // Output register at the channel mouth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_kind <= '0;
      bc_data <= '0;
    end else begin
      bc_valid <= config_busy || seg_valid;
      if (config_busy) begin
        bc_kind <= BC_CONFIG;
        bc_data <= config_word;
      end else if (seg_end) begin
        bc_kind <= BC_END;
        bc_data <= '0;
      end else begin
        bc_kind <= BC_SEGMENT;
        bc_data <= {seg_bank, 2'b00, seg_azimuth};
      end
    end
  end

endmodule
