// Line setup: the four edge equations of each line, written to the setup store
// and passed to the tile walker. A line waits in a holding register, then moves
// through four stages of two cycles each while two multiply-accumulate units form
// the cross product and the width term, one partial product per cycle. The output
// register writes the store in a phase-0 cycle and offers the record from then on.
module line_setup
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic phase,
  input  logic [1:0] samples_cfg,
  input  logic [ORIGIN_BITS-1:0] origin_x,
  input  logic [ORIGIN_BITS-1:0] origin_y,
  input  logic in_valid,
  input  logic [127:0] in_data,
  output logic in_ready,
  input  logic slot_free,
  output logic store_we,
  output logic [SLOT_BITS-1:0] store_slot,
  output logic [511:0] store_data,
  output logic out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output line_record_t out_record,
  input  logic out_ready,
  output logic accept,
  output logic busy
);

  localparam int POS_BITS = COORD_BITS + 1;
  localparam int MAJOR_BITS = COORD_BITS;
  localparam int END_CONST_BITS = POS_BITS - 5;
  localparam int CROSS_BITS = 2 * POS_BITS;
  localparam int WIDTH_TERM_BITS = MAJOR_BITS + LINE_WIDTH_BITS + 1;
  localparam int SUM_BITS = CROSS_BITS + 2;
  localparam int LONG_CONST_BITS = SUM_BITS - 5;
  localparam int CROSS_DIGITS = MAJOR_BITS / 2 + 1;
  localparam int WIDTH_DIGITS = 5;

  // Pipeline control
  logic second;
  logic second_next;
  logic held_valid;
  logic held_next;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic move;
  logic run;
  logic step;
  logic load;
  logic take;

  assign accept = in_valid & in_ready;

  // Stage 4 hands its line over only in a phase-1 cycle, so the store write
  // lands in the phase-0 cycle after it. When stage 4 still holds its line at
  // the start of a pair, every stage and both multipliers pause for the cycle.
  assign move = stage4_valid & phase & (~out_valid | out_ready);
  assign run = ~(stage4_valid & ~second) | move;
  assign step = run & (held_valid | stage1_valid | stage2_valid | stage3_valid);
  assign load = step & ~second;
  assign take = load & held_valid;
  assign held_next = accept | (held_valid & ~take);
  assign second_next = run ? ~second : second;

  // The pair count runs on while idle, starting against phase
  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b1;
      held_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end
    else begin
      second <= second_next;
      held_valid <= held_next;
      if (load) begin
        stage1_valid <= held_valid;
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
      end
      stage4_valid <= (load & stage3_valid) | (stage4_valid & ~move);
    end
  end

  // A slot is counted from acceptance until the fine stage frees it, so lines
  // inside setup hold theirs too. Lines are taken only in the second cycle of a
  // pair, so each enters stage 1 at once and a burst keeps the two-cycle rate
  // from its first line.
  logic [SLOT_BITS:0] reserved;
  logic [SLOT_BITS:0] reserved_next;

  assign reserved_next = reserved + (SLOT_BITS+1)'(accept) - (SLOT_BITS+1)'(slot_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      in_ready <= 1'b0;
    end
    else begin
      reserved <= reserved_next;
      in_ready <= ~held_next & second_next & (reserved_next < (SLOT_BITS+1)'(SLOTS));
    end
  end

  // Clock gates
  logic held_clk;
  logic stage_clk;
  logic mac_clk;
  logic out_clk;

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (accept | rst),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (load | rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  clock_gate u_mac_gate (
    .clk     (clk),
    .enable  (step | rst),
    .scan_en (scan_en),
    .gclk    (mac_clk)
  );

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (move | rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // Holding register, with the sample count and origin of the accepting cycle
  logic signed [COORD_BITS-1:0] held_x0;
  logic signed [COORD_BITS-1:0] held_y0;
  logic signed [COORD_BITS-1:0] held_x1;
  logic signed [COORD_BITS-1:0] held_y1;
  logic [LINE_WIDTH_BITS-1:0] held_width;
  logic [TAG_BITS-1:0] held_tag;
  logic [1:0] held_samples;
  logic [ORIGIN_BITS-1:0] held_origin_x;
  logic [ORIGIN_BITS-1:0] held_origin_y;

  always_ff @(posedge held_clk) begin
    held_x0 <= in_data[23:0];
    held_y0 <= in_data[47:24];
    held_x1 <= in_data[71:48];
    held_y1 <= in_data[95:72];
    held_width <= in_data[111:96];
    held_tag <= in_data[125:112];
    held_samples <= (samples_cfg == 2'd3) ? SAMPLES_4X : samples_cfg;
    held_origin_x <= origin_x;
    held_origin_y <= origin_y;
  end

  // Stage 1: deltas and window-relative endpoints
  logic signed [POS_BITS-1:0] x0;
  logic signed [POS_BITS-1:0] y0;
  logic signed [POS_BITS-1:0] x1;
  logic signed [POS_BITS-1:0] y1;
  logic signed [POS_BITS-1:0] offset_x;
  logic signed [POS_BITS-1:0] offset_y;
  logic signed [POS_BITS-1:0] dx;
  logic signed [POS_BITS-1:0] dy;
  logic signed [POS_BITS-1:0] minus_dx;
  logic signed [POS_BITS-1:0] minus_dy;
  logic signed [POS_BITS-1:0] start_x;
  logic signed [POS_BITS-1:0] start_y;
  logic signed [POS_BITS-1:0] minus_start_x;
  logic signed [POS_BITS-1:0] minus_start_y;
  logic signed [POS_BITS-1:0] minus_end_x;
  logic signed [POS_BITS-1:0] minus_end_y;
  logic dx_negative;
  logic dy_negative;

  assign x0 = POS_BITS'(held_x0);
  assign y0 = POS_BITS'(held_y0);
  assign x1 = POS_BITS'(held_x1);
  assign y1 = POS_BITS'(held_y1);
  assign offset_x = {held_origin_x[ORIGIN_BITS-1], held_origin_x, 13'b0};
  assign offset_y = {held_origin_y[ORIGIN_BITS-1], held_origin_y, 13'b0};

  assign dx = x1 - x0;
  assign dy = y1 - y0;
  assign minus_dx = x0 - x1;
  assign minus_dy = y0 - y1;
  assign start_x = x0 - offset_x;
  assign start_y = y0 - offset_y;
  assign minus_start_x = offset_x - x0;
  assign minus_start_y = offset_y - y0;
  assign minus_end_x = offset_x - x1;
  assign minus_end_y = offset_y - y1;
  assign dx_negative = dx[POS_BITS-1];
  assign dy_negative = dy[POS_BITS-1];

  logic [MAJOR_BITS-1:0] stage1_abs_dx;
  logic [MAJOR_BITS-1:0] stage1_abs_dy;
  logic stage1_dx_negative;
  logic stage1_dy_negative;
  logic signed [POS_BITS-1:0] stage1_start_x;
  logic signed [POS_BITS-1:0] stage1_start_y;
  logic signed [POS_BITS-1:0] stage1_minus_start_x;
  logic signed [POS_BITS-1:0] stage1_minus_start_y;
  logic signed [END_CONST_BITS-1:0] stage1_minus_end_x;
  logic signed [END_CONST_BITS-1:0] stage1_minus_end_y;
  logic [LINE_WIDTH_BITS-1:0] stage1_width;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [1:0] stage1_samples;

  always_ff @(posedge stage_clk) begin
    stage1_abs_dx <= dx_negative ? minus_dx[MAJOR_BITS-1:0] : dx[MAJOR_BITS-1:0];
    stage1_abs_dy <= dy_negative ? minus_dy[MAJOR_BITS-1:0] : dy[MAJOR_BITS-1:0];
    stage1_dx_negative <= dx_negative;
    stage1_dy_negative <= dy_negative;
    stage1_start_x <= start_x;
    stage1_start_y <= start_y;
    stage1_minus_start_x <= minus_start_x;
    stage1_minus_start_y <= minus_start_y;
    stage1_minus_end_x <= minus_end_x[POS_BITS-1:5];
    stage1_minus_end_y <= minus_end_y[POS_BITS-1:5];
    stage1_width <= held_width;
    stage1_tag <= held_tag;
    stage1_samples <= held_samples;
  end

  // Stage 2: major axis, end-edge constants and the tie rule of the long edges.
  // For s > 0 the end-edge constants are -P0 and P1 - 1, for s < 0 P0 - 1 and
  // -P1, so both come from -P0 and -P1 by complement, which also commutes with
  // the shift by 5.
  logic x_major;
  logic major_negative;
  logic dx_zero;
  logic dy_zero;
  logic signed [END_CONST_BITS-1:0] minus_start;
  logic signed [END_CONST_BITS-1:0] minus_end;

  assign x_major = stage1_abs_dx >= stage1_abs_dy;
  assign major_negative = x_major ? stage1_dx_negative : stage1_dy_negative;
  assign dx_zero = stage1_abs_dx == '0;
  assign dy_zero = stage1_abs_dy == '0;
  assign minus_start = x_major ? stage1_minus_start_x[POS_BITS-1:5] : stage1_minus_start_y[POS_BITS-1:5];
  assign minus_end = x_major ? stage1_minus_end_x : stage1_minus_end_y;

  logic [MAJOR_BITS-1:0] stage2_abs_dx;
  logic [MAJOR_BITS-1:0] stage2_abs_dy;
  logic stage2_dx_negative;
  logic stage2_dy_negative;
  logic [MAJOR_BITS-1:0] stage2_major;
  logic stage2_x_major;
  logic stage2_positive;
  logic stage2_empty;
  logic stage2_assigned1;
  logic stage2_assigned2;
  logic signed [END_CONST_BITS-1:0] stage2_start;
  logic signed [END_CONST_BITS-1:0] stage2_end;
  logic [7:0] stage2_width_high;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [1:0] stage2_samples;

  always_ff @(posedge stage_clk) begin
    stage2_abs_dx <= stage1_abs_dx;
    stage2_abs_dy <= stage1_abs_dy;
    stage2_dx_negative <= stage1_dx_negative;
    stage2_dy_negative <= stage1_dy_negative;
    stage2_major <= x_major ? stage1_abs_dx : stage1_abs_dy;
    stage2_x_major <= x_major;
    stage2_positive <= ~major_negative;
    stage2_empty <= dx_zero & dy_zero;
    stage2_assigned1 <= stage1_dy_negative | (dy_zero & ~stage1_dx_negative);
    stage2_assigned2 <= (~stage1_dy_negative & ~dy_zero) | (dy_zero & stage1_dx_negative);
    stage2_start <= minus_start ^ {END_CONST_BITS{major_negative}};
    stage2_end <= minus_end ^ {END_CONST_BITS{~major_negative}};
    stage2_width_high <= stage1_width[15:8];
    stage2_tag <= stage1_tag;
    stage2_samples <= stage1_samples;
  end

  // Multiplier operands and Booth digits. The cross product is taken as
  // X0*|dy| + Y0*|dx| with the X0 and Y0 factors negated as the signs require,
  // because the Booth operand must not be negative.
  logic signed [POS_BITS-1:0] factor_x;
  logic signed [POS_BITS-1:0] factor_y;
  logic [MAJOR_BITS-1:0] cross_b;
  logic [7:0] width_b;
  logic [CROSS_DIGITS-1:0] cross_one;
  logic [CROSS_DIGITS-1:0] cross_two;
  logic [CROSS_DIGITS-1:0] cross_negative;
  logic [WIDTH_DIGITS-1:0] width_one;
  logic [WIDTH_DIGITS-1:0] width_two;
  logic [WIDTH_DIGITS-1:0] width_negative;

  assign factor_x = stage1_dy_negative ? stage1_minus_start_x : stage1_start_x;
  assign factor_y = stage1_dx_negative ? stage1_start_y : stage1_minus_start_y;
  assign cross_b = second ? stage1_abs_dy : stage1_abs_dx;
  assign width_b = second ? stage2_width_high : stage1_width[7:0];

  setup_booth_encoder #(
    .B_BITS (MAJOR_BITS)
  ) u_cross_encoder (
    .b        (cross_b),
    .one      (cross_one),
    .two      (cross_two),
    .negative (cross_negative)
  );

  setup_booth_encoder #(
    .B_BITS (8)
  ) u_width_encoder (
    .b        (width_b),
    .one      (width_one),
    .two      (width_two),
    .negative (width_negative)
  );

  logic cross_first;
  logic width_first;
  logic signed [POS_BITS-1:0] cross_factor;
  logic [CROSS_DIGITS-1:0] cross_one_q;
  logic [CROSS_DIGITS-1:0] cross_two_q;
  logic [CROSS_DIGITS-1:0] cross_negative_q;
  logic [WIDTH_DIGITS-1:0] width_one_q;
  logic [WIDTH_DIGITS-1:0] width_two_q;
  logic [WIDTH_DIGITS-1:0] width_negative_q;

  always_ff @(posedge mac_clk) begin
    cross_first <= second;
    width_first <= ~second;
    cross_factor <= second ? factor_x : factor_y;
    cross_one_q <= cross_one;
    cross_two_q <= cross_two;
    cross_negative_q <= cross_negative;
    width_one_q <= width_one;
    width_two_q <= width_two;
    width_negative_q <= width_negative;
  end

  // Cross product and width term, both ready in the second cycle of stage 3
  logic [CROSS_BITS-1:0] cross_product;
  logic [CROSS_BITS-1:0] cross_negated;
  logic [WIDTH_TERM_BITS-1:0] width_term;
  logic [WIDTH_TERM_BITS-1:0] width_negated;

  setup_mac #(
    .A_BITS (POS_BITS),
    .DIGITS (CROSS_DIGITS),
    .P_BITS (CROSS_BITS),
    .NEGATE (1'b1)
  ) u_cross_mac (
    .clk         (mac_clk),
    .first       (cross_first),
    .a           (cross_factor),
    .one         (cross_one_q),
    .two         (cross_two_q),
    .negative    (cross_negative_q),
    .acc         (cross_product),
    .acc_negated (cross_negated)
  );

  setup_mac #(
    .A_BITS (POS_BITS),
    .DIGITS (WIDTH_DIGITS),
    .P_BITS (WIDTH_TERM_BITS),
    .SHIFT  (8),
    .START  ('1)
  ) u_width_mac (
    .clk         (mac_clk),
    .first       (width_first),
    .a           (POS_BITS'(stage2_major)),
    .one         (width_one_q),
    .two         (width_two_q),
    .negative    (width_negative_q),
    .acc         (width_term),
    .acc_negated (width_negated)
  );

  // Stage 3: waiting for the multipliers
  logic [MAJOR_BITS-1:0] stage3_abs_dx;
  logic [MAJOR_BITS-1:0] stage3_abs_dy;
  logic stage3_dx_negative;
  logic stage3_dy_negative;
  logic stage3_x_major;
  logic stage3_positive;
  logic stage3_empty;
  logic stage3_assigned1;
  logic stage3_assigned2;
  logic signed [END_CONST_BITS-1:0] stage3_start;
  logic signed [END_CONST_BITS-1:0] stage3_end;
  logic [TAG_BITS-1:0] stage3_tag;
  logic [1:0] stage3_samples;

  always_ff @(posedge stage_clk) begin
    stage3_abs_dx <= stage2_abs_dx;
    stage3_abs_dy <= stage2_abs_dy;
    stage3_dx_negative <= stage2_dx_negative;
    stage3_dy_negative <= stage2_dy_negative;
    stage3_x_major <= stage2_x_major;
    stage3_positive <= stage2_positive;
    stage3_empty <= stage2_empty;
    stage3_assigned1 <= stage2_assigned1;
    stage3_assigned2 <= stage2_assigned2;
    stage3_start <= stage2_start;
    stage3_end <= stage2_end;
    stage3_tag <= stage2_tag;
    stage3_samples <= stage2_samples;
  end

  // Stage 4: long-edge constants C - 1 + assigned, which shifted by 5 give the
  // reduced constants. With W = w*m - 1 from the multiplier they are
  // W + 2*cross + assigned1 and W - 2*cross + assigned2, the assigned bit
  // filling bit 0 of the doubled term.
  logic [SUM_BITS-1:0] width_wide;
  logic [SUM_BITS-1:0] e1_total;
  logic [SUM_BITS-1:0] e2_total;

  assign width_wide = SUM_BITS'($signed(width_term));
  assign e1_total = width_wide + {(SUM_BITS-1)'($signed(cross_product)), stage3_assigned1};
  assign e2_total = width_wide + {(SUM_BITS-1)'($signed(cross_negated)), stage3_assigned2};

  logic [MAJOR_BITS-1:0] stage4_abs_dx;
  logic [MAJOR_BITS-1:0] stage4_abs_dy;
  logic stage4_dx_negative;
  logic stage4_dy_negative;
  logic stage4_x_major;
  logic stage4_positive;
  logic stage4_empty;
  logic [LONG_CONST_BITS-1:0] stage4_c1;
  logic [LONG_CONST_BITS-1:0] stage4_c2;
  logic signed [END_CONST_BITS-1:0] stage4_start;
  logic signed [END_CONST_BITS-1:0] stage4_end;
  logic [TAG_BITS-1:0] stage4_tag;
  logic [1:0] stage4_samples;

  always_ff @(posedge stage_clk) begin
    stage4_abs_dx <= stage3_abs_dx;
    stage4_abs_dy <= stage3_abs_dy;
    stage4_dx_negative <= stage3_dx_negative;
    stage4_dy_negative <= stage3_dy_negative;
    stage4_x_major <= stage3_x_major;
    stage4_positive <= stage3_positive;
    stage4_empty <= stage3_empty;
    stage4_c1 <= e1_total[SUM_BITS-1:5];
    stage4_c2 <= e2_total[SUM_BITS-1:5];
    stage4_start <= stage3_start;
    stage4_end <= stage3_end;
    stage4_tag <= stage3_tag;
    stage4_samples <= stage3_samples;
  end

  // Saturation to 38 bits
  function automatic logic [CONST_BITS-1:0] saturate(input logic [LONG_CONST_BITS-1:0] value);
    logic [LONG_CONST_BITS-CONST_BITS:0] top;
    top = value[LONG_CONST_BITS-1:CONST_BITS-1];
    if ((top == '0) || (top == '1)) begin
      return value[CONST_BITS-1:0];
    end
    else if (value[LONG_CONST_BITS-1]) begin
      return {1'b1, (CONST_BITS-1)'(0)};
    end
    else begin
      return {1'b0, {(CONST_BITS-1){1'b1}}};
    end
  endfunction

  // Record
  logic signed [POS_BITS-1:0] magnitude_dx;
  logic signed [POS_BITS-1:0] magnitude_dy;
  logic signed [POS_BITS-1:0] minus_magnitude_dx;
  logic signed [POS_BITS-1:0] minus_magnitude_dy;
  logic signed [POS_BITS-1:0] record_dx;
  logic signed [POS_BITS-1:0] record_dy;
  logic signed [POS_BITS-1:0] record_minus_dx;
  logic signed [POS_BITS-1:0] record_minus_dy;
  logic signed [COEF_BITS-1:0] unit;
  line_record_t record;

  assign magnitude_dx = POS_BITS'(stage4_abs_dx);
  assign magnitude_dy = POS_BITS'(stage4_abs_dy);
  assign minus_magnitude_dx = -magnitude_dx;
  assign minus_magnitude_dy = -magnitude_dy;
  assign record_dx = stage4_dx_negative ? minus_magnitude_dx : magnitude_dx;
  assign record_dy = stage4_dy_negative ? minus_magnitude_dy : magnitude_dy;
  assign record_minus_dx = stage4_dx_negative ? magnitude_dx : minus_magnitude_dx;
  assign record_minus_dy = stage4_dy_negative ? magnitude_dy : minus_magnitude_dy;
  assign unit = stage4_positive ? COEF_BITS'(1) : '1;

  always_comb begin
    record.edges[0].a = {record_minus_dy, 1'b0};
    record.edges[0].b = {record_dx, 1'b0};
    record.edges[0].c = saturate(stage4_c1);

    record.edges[1].a = {record_dy, 1'b0};
    record.edges[1].b = {record_minus_dx, 1'b0};
    record.edges[1].c = saturate(stage4_c2);

    record.edges[2].a = stage4_x_major ? unit : '0;
    record.edges[2].b = stage4_x_major ? '0 : unit;
    record.edges[2].c = CONST_BITS'(stage4_start);

    record.edges[3].a = stage4_x_major ? -unit : '0;
    record.edges[3].b = stage4_x_major ? '0 : -unit;
    record.edges[3].c = CONST_BITS'(stage4_end);

    record.samples = stage4_samples;
    record.tag = stage4_tag;
    record.empty = stage4_empty;
  end

  // Output register and store write
  logic [SLOT_BITS-1:0] next_slot;

  always_ff @(posedge out_clk) begin
    out_record <= record;
    out_slot <= next_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      store_we <= 1'b0;
      next_slot <= '0;
      busy <= 1'b0;
    end
    else begin
      out_valid <= move | (out_valid & ~out_ready);
      store_we <= move;
      if (move) begin
        next_slot <= next_slot + 1'b1;
      end
      busy <= accept | held_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | out_valid;
    end
  end

  assign store_slot = out_slot;
  assign store_data = 512'(out_record);

  // Checks
  assert property (@(posedge clk) disable iff (rst) ~slot_free | (reserved != '0));
  assert property (@(posedge clk) disable iff (rst) ~store_we | ~phase);

endmodule
