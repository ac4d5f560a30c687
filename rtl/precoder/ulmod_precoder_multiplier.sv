// ============================================================================
// ulmod_precoder_multiplier.sv
// Twiddle multiply with rounding and saturation, two stages
// ============================================================================

module ulmod_precoder_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tick,
  input  logic               clear,
  input  logic               fine,
  input  logic [31:0]        tw_data,
  input  logic [1:0]         tw_quadrant,
  input  logic               tw_unity,
  input  logic signed [17:0] b_real,
  input  logic signed [17:0] b_imag,
  input  logic               b_valid,
  input  logic               b_lane,
  input  logic [2:0]         b_index,
  output logic [31:0]        y,
  output logic               y_valid,
  output logic               y_lane,
  output logic [2:0]         y_index
);

  localparam int WIDTH = 36;
  localparam int ROWS  = 19;

  // Sign-extension constant of the 16 Booth rows
  localparam logic [WIDTH-1:0] SIGN_FIX = 36'hD_5558_0000;

  // Exact one is digit 7 = +2, which no table word produces
  localparam logic [23:0] UNITY_DIGITS = {3'b010, 21'd0};
  localparam logic [23:0] NEGATE       = {8{3'b100}};

  // --------------------------------------------------------------------------
  // Twiddle digits, rotated by the quadrant
  // --------------------------------------------------------------------------

  logic [23:0] table_real;
  logic [23:0] table_imag;
  logic [23:0] base_real;
  logic [23:0] base_imag;
  logic [23:0] digits_real;
  logic [23:0] digits_imag;
  logic [23:0] digits_real_q;
  logic [23:0] digits_imag_q;

  ulmod_precoder_booth u_booth_real (
    .value  (tw_data[31:16]),
    .digits (table_real)
  );

  ulmod_precoder_booth u_booth_imag (
    .value  (tw_data[15:0]),
    .digits (table_imag)
  );

  assign base_real = tw_unity ? UNITY_DIGITS : table_real;
  assign base_imag = tw_unity ? '0 : table_imag;

  // Multiply by (-j)^quadrant
  always_comb begin
    case (tw_quadrant)
      2'd0: begin
        digits_real = base_real;
        digits_imag = base_imag;
      end
      2'd1: begin
        digits_real = base_imag;
        digits_imag = base_real ^ NEGATE;
      end
      2'd2: begin
        digits_real = base_real ^ NEGATE;
        digits_imag = base_imag ^ NEGATE;
      end
      default: begin
        digits_real = base_imag ^ NEGATE;
        digits_imag = base_real;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      digits_real_q <= digits_real;
      digits_imag_q <= digits_imag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: Booth rows reduced to carry-save form
  // --------------------------------------------------------------------------

  function automatic logic [WIDTH-1:0] booth_row(input logic [17:0] value,
                                                 input logic [2:0]  digit,
                                                 input int          position);
    logic [18:0] chosen;
    logic [18:0] flipped;
    chosen  = digit[0] ? {value[17], value} : (digit[1] ? {value, 1'b0} : 19'd0);
    flipped = chosen ^ {19{digit[2]}};
    return WIDTH'({~flipped[18], flipped[17:0]}) << (2 * position);
  endfunction

  function automatic logic [WIDTH-1:0] negative_bits(input logic [23:0] digits);
    logic [WIDTH-1:0] bits;
    bits = '0;
    for (int i = 0; i < 8; i++) begin
      bits[2 * i] = digits[3 * i + 2];
    end
    return bits;
  endfunction

  logic [23:0]                minus_imag;
  logic [WIDTH-1:0]           rounding;
  logic [ROWS-1:0][WIDTH-1:0] rows_real;
  logic [ROWS-1:0][WIDTH-1:0] rows_imag;
  logic [WIDTH-1:0]           sum_real;
  logic [WIDTH-1:0]           carry_real;
  logic [WIDTH-1:0]           sum_imag;
  logic [WIDTH-1:0]           carry_imag;

  assign minus_imag = digits_imag_q ^ NEGATE;
  assign rounding   = SIGN_FIX | (fine ? 36'h1_0000 : 36'h8000);

  // Real part b_re W_re - b_im W_im, imaginary part b_re W_im + b_im W_re
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign rows_real[i]     = booth_row(b_real, digits_real_q[3 * i +: 3], i);
    assign rows_real[8 + i] = booth_row(b_imag, minus_imag[3 * i +: 3], i);
    assign rows_imag[i]     = booth_row(b_real, digits_imag_q[3 * i +: 3], i);
    assign rows_imag[8 + i] = booth_row(b_imag, digits_real_q[3 * i +: 3], i);
  end

  assign rows_real[16] = negative_bits(digits_real_q);
  assign rows_real[17] = negative_bits(minus_imag);
  assign rows_real[18] = rounding;
  assign rows_imag[16] = negative_bits(digits_imag_q);
  assign rows_imag[17] = negative_bits(digits_real_q);
  assign rows_imag[18] = rounding;

  ulmod_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree_real (
    .rows  (rows_real),
    .sum   (sum_real),
    .carry (carry_real)
  );

  ulmod_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree_imag (
    .rows  (rows_imag),
    .sum   (sum_imag),
    .carry (carry_imag)
  );

  // The tree always gives sum bit 35 set and carry bits 1:0 clear, so sum
  // bits 1:0 never carry into the kept part. None of these bits are stored.
  logic [WIDTH-2:2] sum_real_q;
  logic [WIDTH-1:2] carry_real_q;
  logic [WIDTH-2:2] sum_imag_q;
  logic [WIDTH-1:2] carry_imag_q;

  always_ff @(posedge clk) begin
    if (tick) begin
      sum_real_q   <= sum_real[WIDTH-2:2];
      carry_real_q <= carry_real[WIDTH-1:2];
      sum_imag_q   <= sum_imag[WIDTH-2:2];
      carry_imag_q <= carry_imag[WIDTH-1:2];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry-propagate add, shift by 16 + fine, saturate
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (&value[19:15] || ~|value[19:15]) begin
      return value[15:0];
    end
    return {value[19], {15{~value[19]}}};
  endfunction

  logic [WIDTH-1:0] product_real;
  logic [WIDTH-1:0] product_imag;
  logic [19:0]      shifted_real;
  logic [19:0]      shifted_imag;

  // Bits below 2^16 only carry into the kept part
  assign product_real = {1'b1, sum_real_q, 2'b00} + {carry_real_q, 2'b00};
  assign product_imag = {1'b1, sum_imag_q, 2'b00} + {carry_imag_q, 2'b00};
  assign shifted_real = fine ? {product_real[35], product_real[35:17]} : product_real[35:16];
  assign shifted_imag = fine ? {product_imag[35], product_imag[35:17]} : product_imag[35:16];

  always_ff @(posedge clk) begin
    if (tick) begin
      y <= {saturate(shifted_real), saturate(shifted_imag)};
    end
  end

  // --------------------------------------------------------------------------
  // Output tokens
  // --------------------------------------------------------------------------

  logic [1:0]      valid_q;
  logic [1:0]      lane_q;
  logic [1:0][2:0] index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      lane_q  <= '0;
      index_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
    end else if (tick) begin
      valid_q <= {valid_q[0], b_valid};
      lane_q  <= {lane_q[0], b_lane};
      index_q <= {index_q[0], b_index};
    end
  end

  assign y_valid = valid_q[1];
  assign y_lane  = lane_q[1];
  assign y_index = index_q[1];

endmodule
