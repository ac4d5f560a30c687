// ============================================================================
// ulmod_ifft_twiddle.sv
// IFFT twiddle generator from coarse and fine tables
// ============================================================================

module ulmod_ifft_twiddle (
  input  logic               clk,
  input  logic [10:0]        exponent,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_sum,
  output logic signed [15:0] twiddle_diff
);

  // --------------------------------------------------------------------------
  // Exponent register
  // --------------------------------------------------------------------------

  logic [10:0] exponent_q;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
  end

  // The second octant of each quadrant uses the mirrored angle
  // 512 - (e mod 512) and swaps cosine and sine at the end.
  logic       upper;
  logic [4:0] coarse_index;

  assign upper        = exponent_q[8];
  assign coarse_index = upper ? ~exponent_q[7:3] : exponent_q[7:3];

  // --------------------------------------------------------------------------
  // Coarse table: exp(j pi i / 128) at 2^16 = 1
  // --------------------------------------------------------------------------

  logic [33:0] coarse;

  always_comb begin
    case (coarse_index)
      5'd0    : coarse = {17'd65536, 17'd0    };
      5'd1    : coarse = {17'd65516, 17'd1608 };
      5'd2    : coarse = {17'd65457, 17'd3216 };
      5'd3    : coarse = {17'd65358, 17'd4821 };
      5'd4    : coarse = {17'd65220, 17'd6424 };
      5'd5    : coarse = {17'd65043, 17'd8022 };
      5'd6    : coarse = {17'd64827, 17'd9616 };
      5'd7    : coarse = {17'd64571, 17'd11204};
      5'd8    : coarse = {17'd64277, 17'd12785};
      5'd9    : coarse = {17'd63944, 17'd14359};
      5'd10   : coarse = {17'd63572, 17'd15924};
      5'd11   : coarse = {17'd63162, 17'd17479};
      5'd12   : coarse = {17'd62714, 17'd19024};
      5'd13   : coarse = {17'd62228, 17'd20557};
      5'd14   : coarse = {17'd61705, 17'd22078};
      5'd15   : coarse = {17'd61145, 17'd23586};
      5'd16   : coarse = {17'd60547, 17'd25080};
      5'd17   : coarse = {17'd59914, 17'd26558};
      5'd18   : coarse = {17'd59244, 17'd28020};
      5'd19   : coarse = {17'd58538, 17'd29466};
      5'd20   : coarse = {17'd57798, 17'd30893};
      5'd21   : coarse = {17'd57022, 17'd32303};
      5'd22   : coarse = {17'd56212, 17'd33692};
      5'd23   : coarse = {17'd55368, 17'd35062};
      5'd24   : coarse = {17'd54491, 17'd36410};
      5'd25   : coarse = {17'd53581, 17'd37736};
      5'd26   : coarse = {17'd52639, 17'd39040};
      5'd27   : coarse = {17'd51665, 17'd40320};
      5'd28   : coarse = {17'd50660, 17'd41576};
      5'd29   : coarse = {17'd49624, 17'd42806};
      5'd30   : coarse = {17'd48559, 17'd44011};
      default : coarse = {17'd47464, 17'd45190};
    endcase
  end

  // --------------------------------------------------------------------------
  // Fine table: exp(j pi k / 1024) = (2^16 - delta) + j sigma
  // --------------------------------------------------------------------------

  // Entries 8 to 15 hold k = 8 down to 1 for the mirrored octant
  logic [15:0] fine;

  always_comb begin
    case ({upper, exponent_q[2:0]})
      4'd0    : fine = {5'd0 , 11'd0   };
      4'd1    : fine = {5'd0 , 11'd201 };
      4'd2    : fine = {5'd1 , 11'd402 };
      4'd3    : fine = {5'd3 , 11'd603 };
      4'd4    : fine = {5'd5 , 11'd804 };
      4'd5    : fine = {5'd8 , 11'd1005};
      4'd6    : fine = {5'd11, 11'd1206};
      4'd7    : fine = {5'd15, 11'd1407};
      4'd8    : fine = {5'd20, 11'd1608};
      4'd9    : fine = {5'd15, 11'd1407};
      4'd10   : fine = {5'd11, 11'd1206};
      4'd11   : fine = {5'd8 , 11'd1005};
      4'd12   : fine = {5'd5 , 11'd804 };
      4'd13   : fine = {5'd3 , 11'd603 };
      4'd14   : fine = {5'd1 , 11'd402 };
      default : fine = {5'd0 , 11'd201 };
    endcase
  end

  logic [16:0] coarse_re_1;
  logic [16:0] coarse_im_1;
  logic [4:0]  delta_1;
  logic [10:0] sigma_1;
  logic [1:0]  quadrant_1;
  logic        upper_1;

  always_ff @(posedge clk) begin
    coarse_re_1 <= coarse[33:17];
    coarse_im_1 <= coarse[16:0];
    delta_1     <= fine[15:11];
    sigma_1     <= fine[10:0];
    quadrant_1  <= exponent_q[10:9];
    upper_1     <= upper;
  end

  // --------------------------------------------------------------------------
  // Coarse times fine in carry-save form
  // --------------------------------------------------------------------------

  // Cosine (2^16 - delta) C_re - sigma C_im and sine (2^16 - delta) C_im +
  // sigma C_re, each with the rounding constant of the shift by 18
  logic signed [17:0] coarse_re_signed;
  logic signed [17:0] coarse_im_signed;
  logic [4:0][33:0]   re_delta_rows;
  logic [4:0][33:0]   im_delta_rows;
  logic [7:0][33:0]   re_sigma_rows;
  logic [7:0][33:0]   im_sigma_rows;
  logic [14:0][33:0]  cosine_rows;
  logic [14:0][33:0]  sine_rows;
  logic [33:0]        cosine_sum;
  logic [33:0]        cosine_carry;
  logic [33:0]        sine_sum;
  logic [33:0]        sine_carry;

  assign coarse_re_signed = {1'b0, coarse_re_1};
  assign coarse_im_signed = {1'b0, coarse_im_1};

  ulmod_ifft_booth #(
    .VALUE_WIDTH (18),
    .DIGITS      (3),
    .WIDTH       (34)
  ) u_re_delta (
    .value  (coarse_re_signed),
    .factor ({1'b0, delta_1}),
    .negate (1'b1),
    .rows   (re_delta_rows)
  );

  ulmod_ifft_booth #(
    .VALUE_WIDTH (18),
    .DIGITS      (3),
    .WIDTH       (34)
  ) u_im_delta (
    .value  (coarse_im_signed),
    .factor ({1'b0, delta_1}),
    .negate (1'b1),
    .rows   (im_delta_rows)
  );

  ulmod_ifft_booth #(
    .VALUE_WIDTH (18),
    .DIGITS      (6),
    .WIDTH       (34)
  ) u_re_sigma (
    .value  (coarse_re_signed),
    .factor ({1'b0, sigma_1}),
    .negate (1'b0),
    .rows   (re_sigma_rows)
  );

  ulmod_ifft_booth #(
    .VALUE_WIDTH (18),
    .DIGITS      (6),
    .WIDTH       (34)
  ) u_im_sigma (
    .value  (coarse_im_signed),
    .factor ({1'b0, sigma_1}),
    .negate (1'b1),
    .rows   (im_sigma_rows)
  );

  assign cosine_rows = {re_delta_rows, im_sigma_rows, {1'b0, coarse_re_1, 16'd0}, 34'd131072};
  assign sine_rows   = {im_delta_rows, re_sigma_rows, {1'b0, coarse_im_1, 16'd0}, 34'd131072};

  ulmod_ifft_compressor #(
    .ROWS  (15),
    .WIDTH (34)
  ) u_cosine (
    .rows  (cosine_rows),
    .sum   (cosine_sum),
    .carry (cosine_carry)
  );

  ulmod_ifft_compressor #(
    .ROWS  (15),
    .WIDTH (34)
  ) u_sine (
    .rows  (sine_rows),
    .sum   (sine_sum),
    .carry (sine_carry)
  );

  // Carry bits 2:0 are always clear, so sum bits 2:0 never carry into the
  // kept part and are not stored
  logic [33:3] cosine_sum_2;
  logic [33:0] cosine_carry_2;
  logic [33:3] sine_sum_2;
  logic [33:0] sine_carry_2;
  logic [1:0]  quadrant_2;
  logic        upper_2;

  always_ff @(posedge clk) begin
    cosine_sum_2   <= cosine_sum[33:3];
    cosine_carry_2 <= cosine_carry;
    sine_sum_2     <= sine_sum[33:3];
    sine_carry_2   <= sine_carry;
    quadrant_2     <= quadrant_1;
    upper_2        <= upper_1;
  end

  // --------------------------------------------------------------------------
  // First-octant product rounded to 2^14 = 1
  // --------------------------------------------------------------------------

  // Both parts are positive, so the sums need no sign bit
  logic [33:0] cosine_total;
  logic [33:0] sine_total;
  logic [15:0] cosine_3;
  logic [15:0] sine_3;
  logic        upper_3;
  logic        select_sine;
  logic        negate_re;
  logic        negate_c_sum;
  logic        negate_s_sum;
  logic        negate_c_diff;
  logic        negate_s_diff;

  assign cosine_total = {cosine_sum_2, 3'b000} + cosine_carry_2;
  assign sine_total   = {sine_sum_2, 3'b000} + sine_carry_2;

  // Signs of cosine and sine in each output, by quadrant
  always_ff @(posedge clk) begin
    cosine_3      <= cosine_total[33:18];
    sine_3        <= sine_total[33:18];
    upper_3       <= upper_2;
    select_sine   <= quadrant_2[0];
    negate_re     <= quadrant_2[0] ^ quadrant_2[1];
    negate_c_sum  <= quadrant_2[1];
    negate_s_sum  <= quadrant_2[0] ^ quadrant_2[1];
    negate_c_diff <= ~(quadrant_2[0] ^ quadrant_2[1]);
    negate_s_diff <= quadrant_2[1];
  end

  // --------------------------------------------------------------------------
  // Octant swap, quadrant rotation and the sums for the three-multiplier product
  // --------------------------------------------------------------------------

  logic [15:0] cosine;
  logic [15:0] sine;

  assign cosine = upper_3 ? sine_3 : cosine_3;
  assign sine   = upper_3 ? cosine_3 : sine_3;

  // Each output is a signed sum of cosine and sine, negated by inversion with
  // the carries added in. The lanes register these sums themselves.
  assign twiddle_re   = ((select_sine ? sine : cosine) ^ {16{negate_re}}) + 16'(negate_re);
  assign twiddle_sum  = (cosine ^ {16{negate_c_sum}}) + (sine ^ {16{negate_s_sum}})
                      + 16'(negate_c_sum) + 16'(negate_s_sum);
  assign twiddle_diff = (cosine ^ {16{negate_c_diff}}) + (sine ^ {16{negate_s_diff}})
                      + 16'(negate_c_diff) + 16'(negate_s_diff);

endmodule
