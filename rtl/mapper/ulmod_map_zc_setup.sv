// ============================================================================
// ulmod_map_zc_setup.sv
// Root, period and phase steps of one RS sequence
// ============================================================================

// The phase of sample n is counted in units of 2 pi / P with P = 24 N_ZC,
// and N_ZC = 1 for the short tables. Its first difference starts at delta
// and grows by curve each sample.
module ulmod_map_zc_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [6:0]  length_index,
  input  logic [4:0]  group,
  input  logic        base_sequence,
  input  logic        is_srs,
  input  logic [3:0]  cyclic_shift,
  output logic        divide_start,
  output logic [33:0] divide_numerator,
  output logic [15:0] divide_divisor,
  input  logic        divide_done,
  input  logic [17:0] divide_quotient,
  input  logic [15:0] divide_remainder,
  output logic        done,
  output logic        table_mode,
  output logic [15:0] period,
  output logic [17:0] delta_angle,
  output logic [15:0] delta_rest,
  output logic [17:0] curve_angle,
  output logic [15:0] curve_rest
);

  typedef enum logic [3:0] {
    IDLE,
    ROOT,
    SCALE,
    PRODUCT,
    DIVIDE_ROOT,
    SELECT_ROOT,
    CURVE,
    SHIFT,
    DIVIDE_CURVE,
    DIVIDE_DELTA
  } state_t;

  state_t             state;
  logic [3:0]         gap_code;
  logic [10:1]        n_zc;
  logic [5:0]         shift_factor;
  logic [4:0]         count;
  logic [15:0]        total;
  logic [10:0]        root;
  logic [15:4]        period_upper;
  logic [15:0]        curve;
  logic [15:3]        delta;
  logic signed [14:0] delta_over;

  ulmod_map_prime_gap u_prime_gap (
    .length_index (length_index),
    .code         (gap_code)
  );

  always_comb begin
    case (state)
      DIVIDE_ROOT  : divide_numerator = 34'({total, 1'b0});
      DIVIDE_CURVE : divide_numerator = {curve, 18'd0};
      default      : divide_numerator = {delta, total[2:0], 18'd0};
    endcase
  end

  assign divide_divisor = (state == DIVIDE_ROOT) ? 16'd31 : period;

  // N_ZC = 2 k + 1 is odd for every length, so n_zc holds only k, and
  // P = 24 N_ZC always ends in binary 1000, which is not stored
  assign period = {period_upper, 4'b1000};

  // First difference, reduced once. P and the curve are multiples of 8, so
  // bits 2:0 of the difference are those of total and only the bits above
  // take part. A full-width delta is a copy of total in its low bits, and
  // synthesis can name the total flops after it.
  assign delta_over = $signed({2'b00, curve[15:3]}) + $signed({2'b00, total[15:3]})
                    - $signed({2'b00, period[15:3]});
  assign delta      = delta_over[14] ? (curve[15:3] + total[15:3]) : delta_over[12:0];

  // The last division leaves delta in the divider until the next start
  assign delta_angle = divide_quotient;
  assign delta_rest  = divide_remainder;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      divide_start <= 1'b0;
      done         <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      done         <= 1'b0;

      if (abort) begin
        state <= IDLE;
      end else if (start) begin
        state <= ROOT;
      end else begin
        case (state)
          ROOT: begin
            state <= SCALE;
          end

          SCALE: begin
            state <= PRODUCT;
          end

          PRODUCT: begin
            if (count == 5'd1) begin
              state        <= DIVIDE_ROOT;
              divide_start <= 1'b1;
            end
          end

          DIVIDE_ROOT: begin
            if (divide_done) begin
              state <= SELECT_ROOT;
            end
          end

          SELECT_ROOT: begin
            state <= CURVE;
          end

          CURVE: begin
            if (shift_factor == 6'd0) begin
              state        <= DIVIDE_CURVE;
              divide_start <= 1'b1;
            end else begin
              state <= SHIFT;
            end
          end

          SHIFT: begin
            if (count == 5'd1) begin
              state        <= DIVIDE_CURVE;
              divide_start <= 1'b1;
            end
          end

          DIVIDE_CURVE: begin
            if (divide_done) begin
              state        <= DIVIDE_DELTA;
              divide_start <= 1'b1;
            end
          end

          DIVIDE_DELTA: begin
            if (divide_done) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath, one operation per state
  // --------------------------------------------------------------------------

  // N_ZC (u + 1) and N_ZC c n_cs are sums of N_ZC, one term per cycle
  always_ff @(posedge clk) begin
    case (state)
      ROOT: begin
        table_mode   <= (length_index < 7'd3);
        n_zc         <= (length_index < 7'd3) ? 10'd0
                      : (10'(length_index) <<< 2) + (10'(length_index) <<< 1) - 10'(gap_code) - 10'd1;
        count        <= group + 5'd1;
        shift_factor <= (6'(cyclic_shift) <<< 1) + (is_srs ? 6'(cyclic_shift) : 6'd0);
        total        <= '0;
      end

      // 24 (2 k + 1) = 16 (3 k + 1) + 8 with k = n_zc
      SCALE: begin
        period_upper <= (12'(n_zc) <<< 1) + 12'(n_zc) + 12'd1;
      end

      PRODUCT: begin
        total <= total + 16'({n_zc, 1'b1});
        count <= count - 5'd1;
      end

      // q = floor(q_bar + 1/2) + v (-1)^floor(2 q_bar), with floor(2 q_bar)
      // still in the divider
      SELECT_ROOT: begin
        root  <= table_mode ? 11'd0
               : 11'(divide_quotient[11:1]) + 11'(base_sequence ^ divide_quotient[0]);
        total <= '0;
        count <= 5'(shift_factor);
      end

      CURVE: begin
        curve <= (root == 11'd0) ? 16'd0
               : period - (16'(root) <<< 4) - (16'(root) <<< 3);
      end

      SHIFT: begin
        total <= total + 16'({n_zc, 1'b1});
        count <= count - 5'd1;
      end

      DIVIDE_CURVE: begin
        if (divide_done) begin
          curve_angle <= divide_quotient;
          curve_rest  <= divide_remainder;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
