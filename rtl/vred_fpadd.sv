module vred_fpadd (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic        in_a_null,
  input  logic [63:0] in_b,
  input  logic        in_b_null,
  input  logic [4:0]  in_flags,
  output logic        out_valid,
  output logic [63:0] out_sum,
  output logic        out_null,
  output logic [4:0]  out_flags
);

  logic valid1;
  logic valid2;
  logic valid3;

  // stage valid bits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      out_valid <= valid3;
    end
  end

  // stage clock gates
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;

  vred_clock_gate u_cg_stage1 (
    .clk         (clk_core),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  vred_clock_gate u_cg_stage2 (
    .clk         (clk_core),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  vred_clock_gate u_cg_stage3 (
    .clk         (clk_core),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  vred_clock_gate u_cg_stage4 (
    .clk         (clk_core),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk_stage4)
  );

  // stage 1, unpack and compare

  logic        a_sign;
  logic [10:0] a_exp;
  logic [51:0] a_frac;
  logic        a_hidden;
  logic [10:0] a_exp_effective;
  logic        a_inf;
  logic        a_nan;
  logic        a_snan;
  logic        b_sign;
  logic [10:0] b_exp;
  logic [51:0] b_frac;
  logic        b_hidden;
  logic [10:0] b_exp_effective;
  logic        b_inf;
  logic        b_nan;
  logic        b_snan;

  assign a_sign = in_a[63];
  assign a_exp = in_a[62:52];
  assign a_frac = in_a[51:0];
  assign a_hidden = |a_exp;
  assign a_exp_effective = {a_exp[10:1], a_exp[0] | ~a_hidden};
  assign a_inf = (&a_exp) & ~|a_frac;
  assign a_nan = (&a_exp) & |a_frac;
  assign a_snan = a_nan & ~a_frac[51];

  assign b_sign = in_b[63];
  assign b_exp = in_b[62:52];
  assign b_frac = in_b[51:0];
  assign b_hidden = |b_exp;
  assign b_exp_effective = {b_exp[10:1], b_exp[0] | ~b_hidden};
  assign b_inf = (&b_exp) & ~|b_frac;
  assign b_nan = (&b_exp) & |b_frac;
  assign b_snan = b_nan & ~b_frac[51];

  logic        any_null;
  logic        b_larger;
  logic        take_b;
  logic        inf_minus_inf;

  assign any_null = in_a_null | in_b_null;
  assign b_larger = in_b[62:0] > in_a[62:0];
  assign inf_minus_inf = a_inf & b_inf & (a_sign ^ b_sign);

  // a single null operand goes down the datapath as the larger operand plus
  // zero, which returns its bits unchanged, nan and negative zero included
  assign take_b = in_a_null | (~in_b_null & b_larger);

  // exponent difference
  logic [11:0] diff_ab;
  logic [10:0] diff_ba;
  logic [10:0] exp_diff;

  assign diff_ab = {1'b0, a_exp_effective} - {1'b0, b_exp_effective};
  assign diff_ba = b_exp_effective - a_exp_effective;

  // the magnitude does not wait for the full compare, and it is not needed
  // when an operand is null
  assign exp_diff = diff_ab[11] ? diff_ba : diff_ab[10:0];

  logic        s1_sign;
  logic [10:0] s1_exp;
  logic [52:0] s1_big;
  logic [52:0] s1_small;
  logic [10:0] s1_exp_diff;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_invalid;
  logic        s1_inf;
  logic        s1_null;
  logic [4:0]  s1_flags;

  always_ff @(posedge clk_stage1) begin
    s1_sign <= take_b ? b_sign : a_sign;
    s1_exp <= take_b ? b_exp : a_exp;
    s1_big <= take_b ? {b_hidden, b_frac} : {a_hidden, a_frac};
    s1_small <= any_null ? 53'd0 : take_b ? {a_hidden, a_frac} : {b_hidden, b_frac};
    s1_exp_diff <= exp_diff;
    s1_subtract <= (a_sign ^ b_sign) & ~any_null;
    s1_nan <= ~any_null & (a_nan | b_nan | inf_minus_inf);
    s1_invalid <= ~any_null & (a_snan | b_snan | inf_minus_inf);
    s1_inf <= ~any_null & (a_inf | b_inf);
    s1_null <= in_a_null & in_b_null;
    s1_flags <= in_flags;
  end

  // stage 2, align and anticipate

  logic        near;
  logic [54:0] aligned;
  logic [52:0] lost_bits;
  logic        sticky;

  assign near = s1_subtract & ~|s1_exp_diff[10:1];
  assign aligned = {s1_small, 2'b00} >> s1_exp_diff;

  always_comb begin
    for (int i = 0; i < 53; i++) begin
      lost_bits[i] = s1_small[i] & (s1_exp_diff >= 11'(i + 3));
    end
  end

  assign sticky = |lost_bits;

  // near path operands
  logic [53:0] near_a;
  logic [53:0] near_b;
  logic [53:0] near_differ;
  logic [53:0] near_borrow;
  logic [53:0] lead_indicator;
  logic [5:0]  lead_count;

  assign near_a = {s1_big, 1'b0};
  assign near_b = s1_exp_diff[0] ? {1'b0, s1_small} : {s1_small, 1'b0};
  assign near_differ = near_a ^ near_b;
  assign near_borrow = ~near_a & near_b;

  // the difference is never negative, so the leading one lies at the marked
  // position or one place below it
  assign lead_indicator = near_differ & ~{near_borrow[52:0], 1'b0};

  // leading zero count, padded with ones so that an empty indicator counts 54
  logic [63:0] count_in;
  logic [31:0] zero1;
  logic [15:0] zero2;
  logic [7:0]  zero3;
  logic [3:0]  zero4;
  logic [1:0]  zero5;
  logic        count1 [32];
  logic [1:0]  count2 [16];
  logic [2:0]  count3 [8];
  logic [3:0]  count4 [4];
  logic [4:0]  count5 [2];

  assign count_in = {lead_indicator, 10'h3ff};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      zero1[i] = ~|count_in[2*i +: 2];
      count1[i] = ~count_in[2*i+1];
    end
    for (int i = 0; i < 16; i++) begin
      zero2[i] = zero1[2*i+1] & zero1[2*i];
      count2[i] = zero1[2*i+1] ? {1'b1, count1[2*i]} : {1'b0, count1[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      zero3[i] = zero2[2*i+1] & zero2[2*i];
      count3[i] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero4[i] = zero3[2*i+1] & zero3[2*i];
      count4[i] = zero3[2*i+1] ? {1'b1, count3[2*i]} : {1'b0, count3[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero5[i] = zero4[2*i+1] & zero4[2*i];
      count5[i] = zero4[2*i+1] ? {1'b1, count4[2*i]} : {1'b0, count4[2*i+1]};
    end
    lead_count = zero5[1] ? {1'b1, count5[0]} : {1'b0, count5[1]};
  end

  logic        s2_sign;
  logic [10:0] s2_exp;
  logic [52:0] s2_big;
  logic [55:0] s2_aligned;
  logic        s2_subtract;
  logic        s2_near;
  logic        s2_near_zero;
  logic [5:0]  s2_lead_count;
  logic        s2_nan;
  logic        s2_invalid;
  logic        s2_inf;
  logic        s2_null;
  logic [4:0]  s2_flags;

  always_ff @(posedge clk_stage2) begin
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_big <= s1_big;
    s2_aligned <= {aligned, sticky};
    s2_subtract <= s1_subtract;
    s2_near <= near;
    s2_near_zero <= near & ~|near_differ;
    s2_lead_count <= lead_count;
    s2_nan <= s1_nan;
    s2_invalid <= s1_invalid;
    s2_inf <= s1_inf;
    s2_null <= s1_null;
    s2_flags <= s1_flags;
  end

  // stage 3, compound add

  logic [56:0] big_word;
  logic [56:0] small_word;

  assign big_word = {1'b0, s2_big, 3'b000};
  assign small_word = s2_subtract ? ~{1'b0, s2_aligned} : {1'b0, s2_aligned};

  // high part, bits 56 to 4
  logic [52:0] high_sum;
  logic [52:0] high_sum_inc;

  logic [52:0] add_generate;
  logic [52:0] add_propagate;
  logic [52:0] group_generate;
  logic [52:0] group_propagate;

  assign add_generate = big_word[56:4] & small_word[56:4];
  assign add_propagate = big_word[56:4] ^ small_word[56:4];

  // one carry tree serves the sum and the sum plus one
  always_comb begin
    group_generate = add_generate;
    group_propagate = add_propagate;
    for (int span = 1; span < 53; span = span * 2) begin
      for (int i = 52; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
  end

  assign high_sum = add_propagate ^ {group_generate[51:0], 1'b0};
  assign high_sum_inc = add_propagate ^ {group_generate[51:0] | group_propagate[51:0], 1'b1};

  // the larger operand has no bits below bit 3, so the low part plus any of
  // the rounding constants carries at most one into the high part
  logic [4:0] low_sum;
  logic [4:0] round_at3;
  logic [4:0] round_at4;
  logic [4:0] round_at2;

  assign low_sum = {1'b0, big_word[3:0]} + {1'b0, small_word[3:0]} + {4'd0, s2_subtract};
  assign round_at3 = low_sum + 5'd4;
  assign round_at4 = low_sum + 5'd8;
  assign round_at2 = low_sum + 5'd2;

  // exponent candidates
  logic [10:0] exp_effective;
  logic        near_below;

  assign exp_effective = {s2_exp[10:1], s2_exp[0] | ~s2_big[52]};
  assign near_below = {5'd0, s2_lead_count} < exp_effective - 11'd1;

  logic [51:0] s3_high;
  logic [51:0] s3_high_inc;
  logic [1:0]  s3_low;
  logic        s3_carry;
  logic [1:0]  s3_top;
  logic        s3_carry_at3;
  logic        s3_lsb_at3;
  logic        s3_inexact_at3;
  logic        s3_carry_at4;
  logic        s3_tie_at4;
  logic        s3_inexact_at4;
  logic        s3_carry_at2;
  logic [1:0]  s3_low_at2;
  logic        s3_inexact_at2;
  logic [10:0] s3_exp_down;
  logic [10:0] s3_exp_same;
  logic [10:0] s3_exp_up;
  logic        s3_up_overflow;
  logic [5:0]  s3_near_shift;
  logic        s3_near_extra;
  logic [10:0] s3_near_exp;
  logic [10:0] s3_near_exp_down;
  logic        s3_sign;
  logic        s3_subtract;
  logic        s3_near;
  logic        s3_nan;
  logic        s3_invalid;
  logic        s3_inf;
  logic        s3_null;
  logic [4:0]  s3_flags;

  // bit 56 is kept only in s3_top, because the rounded result never carries
  // past it
  always_ff @(posedge clk_stage3) begin
    s3_high <= high_sum[51:0];
    s3_high_inc <= high_sum_inc[51:0];
    s3_low <= low_sum[3:2];
    s3_carry <= low_sum[4];
    s3_top <= low_sum[4] ? high_sum_inc[52:51] : high_sum[52:51];
    s3_carry_at3 <= round_at3[4];
    s3_lsb_at3 <= round_at3[3] & (low_sum[2:0] != 3'b100);
    s3_inexact_at3 <= |low_sum[2:0];
    s3_carry_at4 <= round_at4[4];
    s3_tie_at4 <= low_sum[3:0] == 4'b1000;
    s3_inexact_at4 <= |low_sum[3:0];
    s3_carry_at2 <= round_at2[4];
    s3_low_at2 <= {round_at2[3], round_at2[2] & (low_sum[1:0] != 2'b10)};
    s3_inexact_at2 <= |low_sum[1:0];
    s3_exp_down <= exp_effective - 11'd1;
    s3_exp_same <= exp_effective;
    s3_exp_up <= exp_effective + 11'd1;
    s3_up_overflow <= exp_effective == 11'd2046;
    s3_near_shift <= near_below ? s2_lead_count : 6'(exp_effective - 11'd1);
    s3_near_extra <= near_below;
    s3_near_exp <= near_below ? exp_effective - {5'd0, s2_lead_count} : 11'd1;
    s3_near_exp_down <= exp_effective - {5'd0, s2_lead_count} - 11'd1;
    s3_sign <= s2_sign & ~s2_near_zero;
    s3_subtract <= s2_subtract;
    s3_near <= s2_near;
    s3_nan <= s2_nan;
    s3_invalid <= s2_invalid;
    s3_inf <= s2_inf;
    s3_null <= s2_null;
    s3_flags <= s2_flags;
  end

  // stage 4, round and pack

  // the rounding place follows the unrounded sum, at bit 4 after a carry into
  // bit 56, at bit 2 after a far subtraction that cleared bit 55, else at
  // bit 3, and a near subtraction that cleared bit 55 is exact
  logic use_at4;
  logic use_at2;
  logic use_near;

  assign use_at4 = ~s3_subtract & s3_top[1];
  assign use_at2 = s3_subtract & ~s3_top[0] & ~s3_near;
  assign use_near = s3_subtract & ~s3_top[0] & s3_near;

  // rounding at bit 3
  logic [51:0] high_at3;
  logic [51:0] frac_at3;
  logic [10:0] exp_at3;

  assign high_at3 = s3_carry_at3 ? s3_high_inc : s3_high;
  assign frac_at3 = {high_at3[50:0], s3_lsb_at3};

  // rounding at bit 4
  logic [51:0] high_at4;
  logic [51:0] frac_at4;

  assign high_at4 = s3_carry_at4 ? s3_high_inc : s3_high;
  assign frac_at4 = {high_at4[51:1], high_at4[0] & ~s3_tie_at4};

  // rounding at bit 2
  logic [51:0] high_at2;
  logic [51:0] frac_at2;
  logic [10:0] exp_at2;

  assign high_at2 = s3_carry_at2 ? s3_high_inc : s3_high;
  assign frac_at2 = {high_at2[49:0], s3_low_at2};
  assign exp_at2 = high_at2[51] ? s3_exp_same : s3_exp_down;

  // near path left shift
  logic [51:0] exact_high;
  logic [53:0] near_field;
  logic [53:0] near_shifted;
  logic        near_extra;
  logic [53:0] near_norm;
  logic [10:0] exp_near;

  assign exact_high = s3_carry ? s3_high_inc : s3_high;
  assign near_field = {exact_high, s3_low};
  assign near_shifted = near_field << s3_near_shift;
  assign near_extra = ~near_shifted[53] & s3_near_extra;
  assign near_norm = near_extra ? {near_shifted[52:0], 1'b0} : near_shifted;
  assign exp_near = ~near_norm[53] ? 11'd0 : near_extra ? s3_near_exp_down : s3_near_exp;

  // rounding at bit 3 reaches bit 56 only from an all-ones high part
  logic carry_out_at3;

  assign carry_out_at3 = s3_carry_at3 & (&s3_high);
  assign exp_at3 = carry_out_at3 ? s3_exp_up : high_at3[51] ? s3_exp_same : s3_exp_down;

  logic [51:0] frac_result;
  logic [10:0] exp_result;
  logic        inexact;
  logic        overflow;

  always_comb begin
    if (use_at4) begin
      frac_result = frac_at4;
      exp_result = s3_exp_up;
      inexact = s3_inexact_at4;
    end else if (use_at2) begin
      frac_result = frac_at2;
      exp_result = exp_at2;
      inexact = s3_inexact_at2;
    end else if (use_near) begin
      frac_result = near_norm[52:1];
      exp_result = exp_near;
      inexact = 1'b0;
    end else begin
      frac_result = frac_at3;
      exp_result = exp_at3;
      inexact = s3_inexact_at3;
    end
  end

  assign overflow = s3_up_overflow & (use_at4 | (~use_at2 & ~use_near & carry_out_at3));

  always_ff @(posedge clk_stage4) begin
    out_null <= s3_null;
    if (s3_null) begin
      out_sum <= 64'd0;
      out_flags <= s3_flags;
    end else if (s3_nan) begin
      out_sum <= 64'h7ff8_0000_0000_0000;
      out_flags <= s3_flags | {s3_invalid, 4'b0000};
    end else if (s3_inf) begin
      out_sum <= {s3_sign, 11'h7ff, 52'd0};
      out_flags <= s3_flags;
    end else if (overflow) begin
      out_sum <= {s3_sign, 11'h7ff, 52'd0};
      out_flags <= s3_flags | 5'b00101;
    end else begin
      out_sum <= {s3_sign, exp_result, frac_result};
      out_flags <= s3_flags | {3'b000, inexact & ~|exp_result, inexact};
    end
  end

endmodule
