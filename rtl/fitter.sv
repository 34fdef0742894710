// Circle fit and z fit of each track slot, and the track word that carries them.
// A slot record is copied in, and a fixed schedule of 40 steps visits the eight
// superlayers and drives one multiplier, one accumulator and the shared divider
// through both fits. The copy is released after the visits, so the next record
// can be taken meanwhile, and a trailer record leaves unchanged after the slot
// ahead of it.
module fitter import tf_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  cfg_t              cfg,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_trailer,
  input  logic [63:0]       in_trailer_word,
  input  logic [2:0]        in_slot,
  input  logic [11:0]       in_phi_ref,
  input  logic              in_count4,
  input  logic [7:0]        in_mask,
  input  logic [7:0][11:0]  in_y,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [63:0]       out_data
);

  // Widths, from r <= 255, w <= 15, at most four points and |y| <= 16384
  // (the stereo range; an axial y has 12 bits):
  //   Sry <= 250675200                 29 bits signed
  //   det <= S Srr <= 234090000        28 bits
  //   Na = Srr Sy - Sr Sry < 7.67e12   44 bits signed
  //   Nb = S Sry - Sr Sy < 3.01e10     36 bits signed
  //   inv <= 2^16, so |Na inv| < 2^59  60-bit accumulator
  // The multiplier takes 17 x 23 bits. Operands that are wider are split into
  // a low part (16 or 22 bits, zero-extended) and a signed high part.

  localparam logic [5:0] LAST_STEP = 6'd39;

  typedef enum logic [2:0] {
    A_NONE,
    A_WR,
    A_S,
    A_SR,
    A_SY_LOW,
    A_SY_HIGH,
    A_INV
  } a_source_t;

  typedef enum logic [3:0] {
    B_NONE,
    B_Y,
    B_SRR,
    B_SR,
    B_SY,
    B_SRY_LOW,
    B_SRY_HIGH,
    B_NA_LOW,
    B_NA_HIGH,
    B_NB_LOW,
    B_NB_HIGH
  } b_source_t;

  typedef enum logic [1:0] {
    OP_LOAD,
    OP_ADD,
    OP_SUB
  } op_t;

  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_SRY_CIRCLE,
    DEST_SRY_Z,
    DEST_DET,
    DEST_NA,
    DEST_NB
  } dest_t;

  typedef struct packed {
    logic  valid;
    op_t   op;
    logic  shift16;
    logic  shift22;
    dest_t dest;
  } tag_t;

  // Record copy
  logic        record_full;
  logic        record_trailer;
  logic [2:0]  record_slot;
  logic [11:0] record_phi_ref;
  logic        record_count4;
  logic [7:0]  record_mask;
  logic [95:0] record_bits;
  logic [95:0] in_bits;
  logic [7:0][11:0] record_y;
  logic        record_clk;

  // Slot fields kept for the output word
  logic [2:0]  meta_slot;
  logic [11:0] meta_phi_ref;
  logic        meta_count4;
  logic [7:0]  meta_mask;
  logic        meta_clk;

  // Schedule
  logic        busy;
  logic [5:0]  step;
  logic        out_free;
  logic        done;
  logic        start;
  logic        trailer_go;

  logic        visit;
  logic        visit_first;
  logic [2:0]  visit_index;
  logic        issue;
  logic        stereo;
  a_source_t   a_source;
  b_source_t   b_source;
  op_t         op;
  logic        shift16;
  logic        shift22;
  logic        final_pass;
  dest_t       dest;
  logic        release_record;
  logic        latch_length;
  logic        take_kappa;
  logic        take_phi0;
  logic        take_cot_theta;
  logic        take_z0;

  // Sums
  logic [11:0]        weighted_radius;
  logic signed [15:0] y_value;
  logic [5:0]         circle_s;
  logic [13:0]        circle_sr;
  logic [21:0]        circle_srr;
  logic signed [20:0] circle_sy;
  logic [5:0]         z_s;
  logic [13:0]        z_sr;
  logic [21:0]        z_srr;
  logic signed [20:0] z_sy;
  logic [28:0]        circle_sry;
  logic [28:0]        z_sry;

  logic [5:0]   s_fit;
  logic [13:0]  sr_fit;
  logic [21:0]  srr_fit;
  logic [20:0]  sy_fit;
  logic [28:0]  sry_fit;

  // Products and accumulator
  logic [43:0]        na;
  logic [35:0]        nb;
  logic signed [16:0] a_operand;
  logic signed [22:0] b_operand;
  logic signed [39:0] product;
  tag_t               issue_tag;
  tag_t               tag1;
  tag_t               tag2;
  tag_t               tag3;
  logic signed [59:0] addend;
  logic signed [59:0] addend16;
  logic signed [59:0] addend38;
  logic signed [59:0] base;
  logic signed [59:0] total;
  logic signed [59:0] acc;

  logic acc_clk;
  logic circle_sry_clk;
  logic z_sry_clk;
  logic na_clk;
  logic nb_clk;

  // Division and results
  logic [16:0]        inverse;
  logic [4:0]         length;
  logic [4:0]         circle_length;
  logic [4:0]         fit_length;
  logic               fit_valid;
  logic               circle_valid;
  logic               z_valid;
  logic [5:0]         scale_shift;
  logic signed [11:0] scaled;
  logic [11:0]        fit_result;
  logic [11:0]        kappa;
  logic [11:0]        phi0;
  logic [11:0]        cot_theta;
  logic [63:0]        track_word;

  logic kappa_clk;
  logic phi0_clk;
  logic cot_theta_clk;
  logic out_clk;

  // Handshakes
  assign in_ready = ~record_full;
  assign out_free = ~out_valid | out_ready;
  assign done = busy & (step == LAST_STEP) & out_free;
  assign start = record_full & ~record_trailer & (~busy | done);
  assign trailer_go = record_full & record_trailer & ~busy & out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      record_full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (done) begin
        busy <= 1'b0;
      end else if (busy && step != LAST_STEP) begin
        step <= step + 6'd1;
      end

      if (in_valid && in_ready) begin
        record_full <= 1'b1;
      end else if (release_record || trailer_go) begin
        record_full <= 1'b0;
      end

      if (done || trailer_go) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Record copy
  assign in_bits = in_y;
  assign record_y = record_bits;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(in_valid & in_ready),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  // A trailer word is kept in the low bits of the y fields.
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_trailer <= 1'b0;
      record_slot <= '0;
      record_phi_ref <= '0;
      record_count4 <= 1'b0;
      record_mask <= '0;
      record_bits <= '0;
    end else begin
      record_trailer <= in_trailer;
      record_slot <= in_slot;
      record_phi_ref <= in_phi_ref;
      record_count4 <= in_count4;
      record_mask <= in_mask;
      record_bits <= in_trailer ? {in_bits[95:64], in_trailer_word} : in_bits;
    end
  end

  clock_gate u_meta_gate (
    .clk(clk),
    .enable(release_record),
    .scan_en(scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_slot <= '0;
      meta_phi_ref <= '0;
      meta_count4 <= 1'b0;
      meta_mask <= '0;
    end else begin
      meta_slot <= record_slot;
      meta_phi_ref <= record_phi_ref;
      meta_count4 <= record_count4;
      meta_mask <= record_mask;
    end
  end

  // Step table
  // Visits take axial superlayers at steps 0-3 and stereo ones at 6-9, and
  // each visit's w r y product is issued one step later. Every other pass
  // is part of a chain on the accumulator, and no two chains overlap. A
  // result is in its register four steps after its chain's last pass, and
  // the divider starts when a det is written (steps 9 and 18).
  always_comb begin
    visit = 1'b0;
    visit_first = 1'b0;
    visit_index = 3'd0;
    issue = 1'b0;
    stereo = 1'b0;
    a_source = A_NONE;
    b_source = B_NONE;
    op = OP_ADD;
    shift16 = 1'b0;
    shift22 = 1'b0;
    final_pass = 1'b0;
    dest = DEST_NONE;
    release_record = 1'b0;
    latch_length = 1'b0;
    take_kappa = 1'b0;
    take_phi0 = 1'b0;
    take_cot_theta = 1'b0;
    take_z0 = 1'b0;

    if (busy) begin
      // Visits
      case (step)
        6'd0: begin
          visit = 1'b1;
          visit_first = 1'b1;
          visit_index = 3'd0;
        end
        6'd1: begin
          visit = 1'b1;
          visit_index = 3'd2;
        end
        6'd2: begin
          visit = 1'b1;
          visit_index = 3'd4;
        end
        6'd3: begin
          visit = 1'b1;
          visit_index = 3'd6;
        end
        6'd6: begin
          visit = 1'b1;
          visit_first = 1'b1;
          visit_index = 3'd1;
        end
        6'd7: begin
          visit = 1'b1;
          visit_index = 3'd3;
        end
        6'd8: begin
          visit = 1'b1;
          visit_index = 3'd5;
        end
        6'd9: begin
          visit = 1'b1;
          visit_index = 3'd7;
          release_record = 1'b1;
        end
        default: begin
        end
      endcase

      // Multiplier passes
      case (step)
        6'd1, 6'd2, 6'd3, 6'd4, 6'd7, 6'd8, 6'd9, 6'd10: begin
          issue = 1'b1;
          stereo = step > 6'd6;
          a_source = A_WR;
          b_source = B_Y;
          op = (step == 6'd1 || step == 6'd7) ? OP_LOAD : OP_ADD;
          if (step == 6'd4) begin
            dest = DEST_SRY_CIRCLE;
          end
          if (step == 6'd10) begin
            dest = DEST_SRY_Z;
          end
        end

        // det = S Srr - Sr Sr
        6'd5, 6'd14: begin
          issue = 1'b1;
          stereo = step == 6'd14;
          a_source = A_S;
          b_source = B_SRR;
          op = OP_LOAD;
        end
        6'd6, 6'd15: begin
          issue = 1'b1;
          stereo = step == 6'd15;
          a_source = A_SR;
          b_source = B_SR;
          op = OP_SUB;
          dest = DEST_DET;
        end

        // Nb = S Sry - Sr Sy
        6'd11, 6'd22: begin
          issue = 1'b1;
          stereo = step == 6'd22;
          a_source = A_S;
          b_source = B_SRY_LOW;
          op = OP_LOAD;
        end
        6'd12, 6'd23: begin
          issue = 1'b1;
          stereo = step == 6'd23;
          a_source = A_S;
          b_source = B_SRY_HIGH;
          shift22 = 1'b1;
        end
        6'd13, 6'd24: begin
          issue = 1'b1;
          stereo = step == 6'd24;
          a_source = A_SR;
          b_source = B_SY;
          op = OP_SUB;
          dest = DEST_NB;
        end

        // Na = Srr Sy - Sr Sry
        6'd16, 6'd27: begin
          issue = 1'b1;
          stereo = step == 6'd27;
          a_source = A_SY_LOW;
          b_source = B_SRR;
          op = OP_LOAD;
        end
        6'd17, 6'd28: begin
          issue = 1'b1;
          stereo = step == 6'd28;
          a_source = A_SY_HIGH;
          b_source = B_SRR;
          shift16 = 1'b1;
        end
        6'd18, 6'd29: begin
          issue = 1'b1;
          stereo = step == 6'd29;
          a_source = A_SR;
          b_source = B_SRY_LOW;
          op = OP_SUB;
        end
        6'd19, 6'd30: begin
          issue = 1'b1;
          stereo = step == 6'd30;
          a_source = A_SR;
          b_source = B_SRY_HIGH;
          op = OP_SUB;
          shift22 = 1'b1;
          dest = DEST_NA;
        end

        // Nb inv, circle at 20 and z at 31
        6'd20, 6'd31: begin
          issue = 1'b1;
          a_source = A_INV;
          b_source = B_NB_LOW;
          op = OP_LOAD;
          final_pass = 1'b1;
        end
        6'd21, 6'd32: begin
          issue = 1'b1;
          a_source = A_INV;
          b_source = B_NB_HIGH;
          shift22 = 1'b1;
          final_pass = 1'b1;
        end

        // Na inv, circle at 25 and z at 34
        6'd25, 6'd34: begin
          issue = 1'b1;
          a_source = A_INV;
          b_source = B_NA_LOW;
          op = OP_LOAD;
          final_pass = 1'b1;
        end
        6'd26, 6'd35: begin
          issue = 1'b1;
          a_source = A_INV;
          b_source = B_NA_HIGH;
          shift22 = 1'b1;
          final_pass = 1'b1;
        end

        default: begin
        end
      endcase

      // Results
      latch_length = step == 6'd12;
      take_kappa = step == 6'd25;
      take_phi0 = step == 6'd30;
      take_cot_theta = step == 6'd36;
      take_z0 = step == LAST_STEP;
    end
  end

  // Point terms and sums
  fit_point u_point (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .visit(visit),
    .first(visit_first),
    .index(visit_index),
    .mask(record_mask),
    .y_in(record_y),
    .weighted_radius(weighted_radius),
    .y_value(y_value),
    .circle_s(circle_s),
    .circle_sr(circle_sr),
    .circle_srr(circle_srr),
    .circle_sy(circle_sy),
    .z_s(z_s),
    .z_sr(z_sr),
    .z_srr(z_srr),
    .z_sy(z_sy)
  );

  // Operands
  assign s_fit = stereo ? z_s : circle_s;
  assign sr_fit = stereo ? z_sr : circle_sr;
  assign srr_fit = stereo ? z_srr : circle_srr;
  assign sy_fit = stereo ? z_sy : circle_sy;
  assign sry_fit = stereo ? z_sry : circle_sry;

  // When det is a power of two, inv is exactly 2^16: we multiply by 1 and
  // add 16 to the shift, because 2^16 does not fit the 17-bit signed operand.
  always_comb begin
    case (a_source)
      A_WR:      a_operand = $signed({5'd0, weighted_radius});
      A_S:       a_operand = $signed({11'd0, s_fit});
      A_SR:      a_operand = $signed({3'd0, sr_fit});
      A_SY_LOW:  a_operand = $signed({1'b0, sy_fit[15:0]});
      A_SY_HIGH: a_operand = $signed({{12{sy_fit[20]}}, sy_fit[20:16]});
      A_INV:     a_operand = inverse[16] ? 17'sd1 : $signed({1'b0, inverse[15:0]});
      default:   a_operand = '0;
    endcase
  end

  always_comb begin
    case (b_source)
      B_Y:        b_operand = 23'(y_value);
      B_SRR:      b_operand = $signed({1'b0, srr_fit});
      B_SR:       b_operand = $signed({9'd0, sr_fit});
      B_SY:       b_operand = $signed({{2{sy_fit[20]}}, sy_fit});
      B_SRY_LOW:  b_operand = $signed({1'b0, sry_fit[21:0]});
      B_SRY_HIGH: b_operand = $signed({{16{sry_fit[28]}}, sry_fit[28:22]});
      B_NA_LOW:   b_operand = $signed({1'b0, na[21:0]});
      B_NA_HIGH:  b_operand = $signed({na[43], na[43:22]});
      B_NB_LOW:   b_operand = $signed({1'b0, nb[21:0]});
      B_NB_HIGH:  b_operand = $signed({{9{nb[35]}}, nb[35:22]});
      default:    b_operand = '0;
    endcase
  end

  assign issue_tag = '{
    valid: issue,
    op: op,
    shift16: shift16 | (final_pass & inverse[16]),
    shift22: shift22,
    dest: dest
  };

  fit_multiplier #(
    .WIDTH_A(17),
    .WIDTH_B(23),
    .SPLIT(12)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue),
    .a(a_operand),
    .b(b_operand),
    .product(product)
  );

  // Pass tags, in step with the multiplier stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= issue_tag;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Accumulator
  assign addend = 60'(product);
  assign addend16 = tag3.shift16 ? (addend <<< 16) : addend;
  assign addend38 = tag3.shift22 ? (addend16 <<< 22) : addend16;
  assign base = (tag3.op == OP_LOAD) ? 60'sd0 : acc;
  assign total = (tag3.op == OP_SUB) ? (base - addend38) : (base + addend38);

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(tag3.valid),
    .scan_en(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= total;
    end
  end

  clock_gate u_circle_sry_gate (
    .clk(clk),
    .enable(tag3.valid & (tag3.dest == DEST_SRY_CIRCLE)),
    .scan_en(scan_en),
    .gated_clk(circle_sry_clk)
  );

  clock_gate u_z_sry_gate (
    .clk(clk),
    .enable(tag3.valid & (tag3.dest == DEST_SRY_Z)),
    .scan_en(scan_en),
    .gated_clk(z_sry_clk)
  );

  clock_gate u_na_gate (
    .clk(clk),
    .enable(tag3.valid & (tag3.dest == DEST_NA)),
    .scan_en(scan_en),
    .gated_clk(na_clk)
  );

  clock_gate u_nb_gate (
    .clk(clk),
    .enable(tag3.valid & (tag3.dest == DEST_NB)),
    .scan_en(scan_en),
    .gated_clk(nb_clk)
  );

  always_ff @(posedge circle_sry_clk or negedge rst_n) begin
    if (!rst_n) begin
      circle_sry <= '0;
    end else begin
      circle_sry <= total[28:0];
    end
  end

  always_ff @(posedge z_sry_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_sry <= '0;
    end else begin
      z_sry <= total[28:0];
    end
  end

  always_ff @(posedge na_clk or negedge rst_n) begin
    if (!rst_n) begin
      na <= '0;
    end else begin
      na <= total[43:0];
    end
  end

  always_ff @(posedge nb_clk or negedge rst_n) begin
    if (!rst_n) begin
      nb <= '0;
    end else begin
      nb <= total[35:0];
    end
  end

  // Division
  fit_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(tag3.valid & (tag3.dest == DEST_DET)),
    .det(total[27:0]),
    .inverse(inverse),
    .length(length)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      circle_length <= '0;
    end else if (latch_length) begin
      circle_length <= length;
    end
  end

  // Scaling and saturation
  // A fit is valid exactly when det > 0: det is a sum of w w (r - r)^2 over
  // pairs of points, so fewer than two points always give det = 0.
  assign fit_length = (take_kappa | take_phi0) ? circle_length : length;
  assign fit_valid = fit_length != 5'd0;
  assign scale_shift = {1'b0, fit_length} + ((take_phi0 | take_z0) ? 6'd15 : 6'd7);
  assign circle_valid = circle_length != 5'd0;
  assign z_valid = length != 5'd0;

  fit_scale u_scale (
    .value(acc),
    .shift(scale_shift),
    .result(scaled)
  );

  assign fit_result = fit_valid ? scaled : 12'd0;

  clock_gate u_kappa_gate (
    .clk(clk),
    .enable(take_kappa),
    .scan_en(scan_en),
    .gated_clk(kappa_clk)
  );

  clock_gate u_phi0_gate (
    .clk(clk),
    .enable(take_phi0),
    .scan_en(scan_en),
    .gated_clk(phi0_clk)
  );

  clock_gate u_cot_theta_gate (
    .clk(clk),
    .enable(take_cot_theta),
    .scan_en(scan_en),
    .gated_clk(cot_theta_clk)
  );

  always_ff @(posedge kappa_clk or negedge rst_n) begin
    if (!rst_n) begin
      kappa <= '0;
    end else begin
      kappa <= fit_result;
    end
  end

  always_ff @(posedge phi0_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi0 <= '0;
    end else begin
      phi0 <= meta_phi_ref + fit_result;
    end
  end

  always_ff @(posedge cot_theta_clk or negedge rst_n) begin
    if (!rst_n) begin
      cot_theta <= '0;
    end else begin
      cot_theta <= fit_result;
    end
  end

  // Output word
  assign track_word = {
    1'b0,
    meta_slot,
    phi0,
    kappa,
    fit_result,
    cot_theta,
    meta_mask,
    circle_valid,
    z_valid,
    meta_count4,
    1'b0
  };

  clock_gate u_out_gate (
    .clk(clk),
    .enable(done | trailer_go),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= trailer_go ? record_bits[63:0] : track_word;
    end
  end

endmodule
