package tf_pkg;

  // Track slots; sets the linker, the fitter queue and the tracks per event
  localparam int TRACK_SLOTS = 4;

  localparam int SEGMENTS_MAX = 256;
  localparam int ROWS = 32;

  // Broadcast kinds
  localparam logic [1:0] BC_SEGMENT = 2'd0;
  localparam logic [1:0] BC_CONFIG = 2'd1;
  localparam logic [1:0] BC_END = 2'd2;

  // Configuration items on the broadcast bus
  localparam logic [3:0] ITEM_THRESHOLD = 4'd4;

  // Peak word kinds, bits 13:11
  localparam logic [2:0] PK_TRAILER = 3'b100;
  localparam logic [2:0] PK_READY = 3'b101;
  localparam logic [2:0] PK_EDGE = 3'b110;

  typedef struct packed {
    logic [2:0] threshold;
    logic [7:0][7:0] radius;
    logic [7:0][4:0] slope;
    logic [7:0][7:0] window;
    logic [7:0][3:0] weight;
    logic [7:0][7:0] zscale;
  } cfg_t;

  typedef struct packed {
    logic [15:0] events;
    logic [7:0] dropped_segments;
    logic [7:0] dropped_peaks;
    logic [7:0] overflow_events;
  } status_t;

  function automatic cfg_t cfg_default();
    cfg_t c;
    c.threshold = 3'd3;
    for (int i = 0; i < 8; i++) begin
      c.radius[i] = 8'(24 * (i + 1));
      c.slope[i] = 5'(2 * (i + 1));
      c.window[i] = (i % 2 == 0) ? 8'd24 : 8'd160;
      c.weight[i] = 4'd8;
      c.zscale[i] = (i % 2 == 1) ? 8'd16 : 8'd0;
    end
    return c;
  endfunction

endpackage
