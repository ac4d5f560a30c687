// ============================================================================
// ulmod_tx_rotator.sv
// Complex rotation on one shared multiplier, rounded and saturated
// ============================================================================

module ulmod_tx_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_even,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic signed [17:0] cosine,
  input  logic signed [17:0] sine,
  output logic               out_valid,
  output logic               out_even,
  output logic [31:0]        out_sample
);

  logic [6:1]         valid_q;
  logic [6:1]         even_q;
  logic signed [15:0] real_q;
  logic signed [15:0] imag_q;
  logic signed [18:0] difference_q;
  logic signed [18:0] total_q;
  logic signed [18:0] mult_a;
  logic signed [16:0] mult_b;
  logic signed [35:0] product;
  logic signed [35:0] first_q;
  logic signed [35:0] real_sum;
  logic signed [35:0] imag_sum;

  logic signed [18:0] cosine_wide;
  logic signed [18:0] sine_wide;
  logic signed [16:0] real_wide;
  logic signed [16:0] imag_wide;

  // Stage markers, one sample every three cycles at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      even_q  <= '0;
    end else begin
      valid_q <= {valid_q[5:1], in_valid};
      even_q  <= {even_q[5:1], in_even};
    end
  end

  // Operand pairs c(a+b), a(d-c), b(c+d) in three consecutive cycles
  assign cosine_wide = 19'(cosine);
  assign sine_wide   = 19'(sine);
  assign real_wide   = 17'(in_real);
  assign imag_wide   = 17'(in_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_q       <= '0;
      imag_q       <= '0;
      difference_q <= '0;
      total_q      <= '0;
      mult_a       <= '0;
      mult_b       <= '0;
    end else if (in_valid) begin
      real_q       <= in_real;
      imag_q       <= in_imag;
      difference_q <= sine_wide - cosine_wide;
      total_q      <= cosine_wide + sine_wide;
      mult_a       <= cosine_wide;
      mult_b       <= real_wide + imag_wide;
    end else if (valid_q[1]) begin
      mult_a       <= difference_q;
      mult_b       <= 17'(real_q);
    end else if (valid_q[2]) begin
      mult_a       <= total_q;
      mult_b       <= 17'(imag_q);
    end
  end

  ulmod_tx_multiplier #(
    .A_WIDTH   (19),
    .B_WIDTH   (17),
    .LOW_WIDTH (9)
  ) u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // Sums with the rounding half folded in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q  <= '0;
      imag_sum <= '0;
      real_sum <= '0;
    end else begin
      if (valid_q[3]) begin
        first_q <= product;
      end
      if (valid_q[4]) begin
        imag_sum <= first_q + product + 36'sd32768;
      end
      if (valid_q[5]) begin
        real_sum <= first_q - product + 36'sd32768;
      end
    end
  end

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_even   <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= valid_q[6];
      out_even  <= even_q[6];
      if (valid_q[6]) begin
        out_sample <= {saturate(real_sum[35:16]), saturate(imag_sum[35:16])};
      end
    end
  end

endmodule
