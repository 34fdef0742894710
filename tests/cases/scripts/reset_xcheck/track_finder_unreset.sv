// Track finder ports around a seg_ready register without a reset, which stays unknown after reset
module track_finder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [31:0] seg_data,
  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [63:0] trk_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic ready_next;

  always_ff @(posedge core_clk) begin
    ready_next <= seg_ready;
  end

  always_ff @(posedge core_clk) begin
    seg_ready <= ready_next | seg_valid;
  end

  assign trk_valid = 1'b0;
  assign trk_data = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
