module haboob_combine_lane
  import haboob_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [BF16_W-1:0] in_value,
  output logic [BF16_W-1:0] out_value
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [BF16_W-1:0] QUIET_NAN_BF16 = 16'h7FC0;

  // valid pipeline
  logic sum_valid;
  logic round_valid;
  logic sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      round_valid <= sum_valid & sum_last;
    end
  end

  // clock gates
  logic align_clk;
  logic accumulator_clk;
  logic result_clk;

  haboob_clock_gate u_align_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (align_clk)
  );

  haboob_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  haboob_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (round_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // cycle 3: operands
  logic [31:0] accumulator;
  logic        acc_sign;
  logic [7:0]  acc_exponent;
  logic [22:0] acc_fraction;
  logic        add_sign;
  logic [7:0]  add_exponent;
  logic [6:0]  add_fraction;

  assign acc_sign = accumulator[31];
  assign acc_exponent = accumulator[30:23];
  assign acc_fraction = accumulator[22:0];
  assign add_sign = in_value[15];
  assign add_exponent = in_value[14:7];
  assign add_fraction = in_value[6:0];

  // special operands
  logic acc_nan;
  logic acc_inf;
  logic add_nan;
  logic add_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign acc_nan = (acc_exponent == 8'hFF) & (acc_fraction != 23'd0);
  assign acc_inf = (acc_exponent == 8'hFF) & (acc_fraction == 23'd0);
  assign add_nan = (add_exponent == 8'hFF) & (add_fraction != 7'd0);
  assign add_inf = (add_exponent == 8'hFF) & (add_fraction == 7'd0);
  assign special_nan = acc_nan | add_nan | (acc_inf & add_inf & (acc_sign != add_sign));
  assign special_inf = acc_inf | add_inf;
  assign special_sign = acc_inf ? acc_sign : add_sign;

  // significands and effective exponents
  logic [23:0] acc_significand;
  logic [23:0] add_significand;
  logic [7:0]  acc_effective;
  logic [7:0]  add_effective;

  assign acc_significand = {acc_exponent != 8'd0, acc_fraction};
  assign add_significand = {add_exponent != 8'd0, add_fraction, 16'd0};
  assign acc_effective = (acc_exponent == 8'd0) ? 8'd1 : acc_exponent;
  assign add_effective = (add_exponent == 8'd0) ? 8'd1 : add_exponent;

  // order by magnitude
  // the addend has sixteen zero low bits, so its upper half decides the comparison
  logic       swap;
  logic [7:0] acc_minus_add;
  logic [7:0] add_minus_acc;

  assign swap = in_value[14:0] > accumulator[30:16];
  assign acc_minus_add = acc_effective - add_effective;
  assign add_minus_acc = add_effective - acc_effective;

  logic        big_sign;
  logic        small_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  distance;

  assign big_sign = swap ? add_sign : acc_sign;
  assign small_sign = swap ? acc_sign : add_sign;
  assign big_exponent = swap ? add_effective : acc_effective;
  assign big_significand = swap ? add_significand : acc_significand;
  assign small_significand = swap ? acc_significand : add_significand;
  assign distance = swap ? add_minus_acc : acc_minus_add;

  // alignment with guard, round and sticky
  logic [4:0]  shift;
  logic [26:0] small_extended;
  logic [26:0] shifted_out_mask;
  logic        sticky;
  logic [26:0] aligned;

  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign small_extended = {small_significand, 3'b000};
  assign shifted_out_mask = ~(27'h7FF_FFFF << shift);
  assign sticky = |(small_extended & shifted_out_mask);
  assign aligned = (small_extended >> shift) | {26'd0, sticky};

  // add or subtract
  logic        subtract;
  logic [27:0] big_term;
  logic [27:0] small_term;
  logic [27:0] raw_sum;

  assign subtract = big_sign ^ small_sign;
  assign big_term = {1'b0, big_significand, 3'b000};
  assign small_term = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign raw_sum = big_term + small_term + {27'd0, subtract};

  // cycle 4 registers
  logic              sum_first;
  logic [BF16_W-1:0] sum_load;
  logic [27:0]       sum_raw;
  logic [7:0]        sum_exponent;
  logic              sum_sign;
  logic              sum_zero_sign;
  logic              sum_nan;
  logic              sum_inf;
  logic              sum_inf_sign;

  always_ff @(posedge align_clk) begin
    sum_first <= in_first;
    sum_last <= in_last;
    sum_load <= in_value;
    sum_raw <= raw_sum;
    sum_exponent <= big_exponent;
    sum_sign <= big_sign;
    sum_zero_sign <= acc_sign & add_sign;
    sum_nan <= special_nan;
    sum_inf <= special_inf;
    sum_inf_sign <= special_sign;
  end

  // cycle 4: leading zeros
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum_raw[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // normalize, never below the smallest exponent
  logic [7:0]  exponent_limit;
  logic [4:0]  left_shift;
  logic [26:0] shifted_sum;
  logic [7:0]  shifted_exponent;
  logic        carry_out;
  logic [22:0] fraction;
  logic        guard;
  logic        rest;
  logic [7:0]  exponent_field;
  logic        overflow;

  assign exponent_limit = sum_exponent - 8'd1;
  assign left_shift = ({3'd0, leading_zeros} > exponent_limit) ? exponent_limit[4:0] : leading_zeros;
  assign shifted_sum = sum_raw[26:0] << left_shift;
  assign shifted_exponent = sum_exponent - {3'd0, left_shift};
  assign carry_out = sum_raw[27];
  assign fraction = carry_out ? sum_raw[26:4] : shifted_sum[25:3];
  assign guard = carry_out ? sum_raw[3] : shifted_sum[2];
  assign rest = carry_out ? (|sum_raw[2:0]) : (|shifted_sum[1:0]);
  assign exponent_field = carry_out ? (sum_exponent + 8'd1) : (shifted_sum[26] ? shifted_exponent : 8'd0);
  assign overflow = carry_out & (sum_exponent == 8'hFE);

  // round to nearest even
  // the carry out of the fraction steps the exponent, which also covers subnormal to normal and overflow by rounding
  logic        round_up;
  logic [30:0] rounded;
  logic        result_sign;
  logic [31:0] sum_result;

  assign round_up = guard & (rest | fraction[0]);
  assign rounded = {exponent_field, fraction} + {30'd0, round_up};
  assign result_sign = (sum_raw == 28'd0) ? sum_zero_sign : sum_sign;

  always_comb begin
    if (sum_nan) begin
      sum_result = QUIET_NAN;
    end else if (sum_inf) begin
      sum_result = {sum_inf_sign, 8'hFF, 23'd0};
    end else if (overflow) begin
      sum_result = {result_sign, 8'hFF, 23'd0};
    end else begin
      sum_result = {result_sign, rounded};
    end
  end

  // accumulator, the first element of a run loads it
  always_ff @(posedge accumulator_clk) begin
    if (sum_first) begin
      accumulator <= {sum_load, 16'd0};
    end else begin
      accumulator <= sum_result;
    end
  end

  // cycle 5: round to bf16
  logic              accumulator_nan;
  logic              bf16_round_up;
  logic [BF16_W-1:0] bf16_value;

  assign accumulator_nan = (accumulator[30:23] == 8'hFF) & (accumulator[22:0] != 23'd0);
  assign bf16_round_up = accumulator[15] & ((accumulator[14:0] != 15'd0) | accumulator[16]);
  assign bf16_value = accumulator[31:16] + {15'd0, bf16_round_up};

  always_ff @(posedge result_clk) begin
    if (accumulator_nan) begin
      out_value <= QUIET_NAN_BF16;
    end else begin
      out_value <= bf16_value;
    end
  end

endmodule
