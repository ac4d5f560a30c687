// ============================================================================
// ulmod_tx_phasor.sv
// Rotation phasor recursion with a look-ahead register
// ============================================================================

module ulmod_tx_phasor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reload,
  input  logic               reload_cp_long,
  input  logic [6:0]         reload_steps,
  input  logic               consume,
  input  logic               consume_first,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  // exp(-j pi CP / 2048) at scale 2^24
  localparam logic signed [25:0] SHORT_X = 26'sd16369565;
  localparam logic signed [25:0] SHORT_Y = -26'sd3675909;
  localparam logic signed [25:0] LONG_X  = 26'sd16274424;
  localparam logic signed [25:0] LONG_Y  = -26'sd4076531;

  // Constant operand: the rounding half, the ones of the complemented terms,
  // and minus the sign offsets of the eight shifted terms
  localparam int          OFFSETS    = (1 << 20) + (1 << 18) + (1 << 15) + (1 << 12)
                                     + (1 << 8) + (1 << 9) + (1 << 7) + (1 << 3);
  localparam logic [29:0] X_CONSTANT = 30'(8 + 6 - OFFSETS);
  localparam logic [29:0] Y_CONSTANT = 30'(8 + 3 - OFFSETS);

  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b,
                                           input logic [29:0] c);
    logic [29:0] sum;
    logic [28:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]);
    return {sum, carry, 1'b0};
  endfunction

  // Nine operands to two in four levels of 3:2 compressors
  function automatic logic [59:0] reduce(input logic [8:0][29:0] term);
    logic [59:0] level1_a;
    logic [59:0] level1_b;
    logic [59:0] level1_c;
    logic [59:0] level2_a;
    logic [59:0] level2_b;
    logic [59:0] level3;
    level1_a = compress(term[0], term[1], term[2]);
    level1_b = compress(term[3], term[4], term[5]);
    level1_c = compress(term[6], term[7], term[8]);
    level2_a = compress(level1_a[59:30], level1_a[29:0], level1_b[59:30]);
    level2_b = compress(level1_b[29:0], level1_c[59:30], level1_c[29:0]);
    level3   = compress(level2_a[59:30], level2_a[29:0], level2_b[59:30]);
    return compress(level3[59:30], level3[29:0], level2_b[29:0]);
  endfunction

  logic signed [25:0] current_x;
  logic signed [25:0] current_y;
  logic signed [25:0] ahead_x;
  logic signed [25:0] ahead_y;
  logic [6:0]         steps_left;

  logic               use_current;
  logic               issue_ahead;
  logic signed [25:0] step_x;
  logic signed [25:0] step_y;
  logic [8:0][29:0]   terms_x;
  logic [8:0][29:0]   terms_y;
  logic signed [17:0] round_x;
  logic signed [17:0] round_y;

  // Step in flight, in carry-save form
  logic [59:0]        reduced_x;
  logic [59:0]        reduced_y;
  logic               stage_valid;
  logic               stage_to_current;
  logic [29:2]        stage_sum_x;
  logic [29:2]        stage_carry_x;
  logic [29:2]        stage_sum_y;
  logic [29:2]        stage_carry_y;
  logic [25:0]        sum_x;
  logic [25:0]        sum_y;

  // Engine input
  assign use_current = consume & ~consume_first;
  assign issue_ahead = ~consume & ~reload & (steps_left != 7'd0)
                     & ~(stage_valid & ~stage_to_current);
  assign step_x      = use_current ? current_x : ahead_x;
  assign step_y      = use_current ? current_y : ahead_y;

  // A step multiplies by 1 - e + j s with four guard bits and floors every
  // term. A subtracted term enters complemented, and its one is added in the
  // constant. Each shifted term has its sign bit inverted in place of sign
  // extension, and the constant takes the free bits above it.
  assign terms_x[0] = {step_x, X_CONSTANT[3:0]};
  assign terms_x[1] = {X_CONSTANT[29:21], step_y[25], ~step_y[24:5]};
  assign terms_x[2] = {9'd0, X_CONSTANT[20:19], ~step_y[25], step_y[24:7]};
  assign terms_x[3] = {11'd0, X_CONSTANT[18:16], step_y[25], ~step_y[24:10]};
  assign terms_x[4] = {14'd0, X_CONSTANT[15:13], step_y[25], ~step_y[24:13]};
  assign terms_x[5] = {20'd0, X_CONSTANT[9], step_y[25], ~step_y[24:17]};
  assign terms_x[6] = {17'd0, X_CONSTANT[12:10], step_x[25], ~step_x[24:16]};
  assign terms_x[7] = {21'd0, X_CONSTANT[8], step_x[25], ~step_x[24:18]};
  assign terms_x[8] = {22'd0, X_CONSTANT[7:4], ~step_x[25], step_x[24:22]};

  assign terms_y[0] = {step_y, Y_CONSTANT[3:0]};
  assign terms_y[1] = {Y_CONSTANT[29:21], ~step_x[25], step_x[24:5]};
  assign terms_y[2] = {9'd0, Y_CONSTANT[20:19], step_x[25], ~step_x[24:7]};
  assign terms_y[3] = {11'd0, Y_CONSTANT[18:16], ~step_x[25], step_x[24:10]};
  assign terms_y[4] = {14'd0, Y_CONSTANT[15:13], ~step_x[25], step_x[24:13]};
  assign terms_y[5] = {20'd0, Y_CONSTANT[9], ~step_x[25], step_x[24:17]};
  assign terms_y[6] = {17'd0, Y_CONSTANT[12:10], step_y[25], ~step_y[24:16]};
  assign terms_y[7] = {21'd0, Y_CONSTANT[8], step_y[25], ~step_y[24:18]};
  assign terms_y[8] = {22'd0, Y_CONSTANT[7:4], ~step_y[25], step_y[24:22]};

  // Multiplier operands at scale 2^16, rounded half up
  assign round_x = 18'((step_x + 26'sd128) >>> 8);
  assign round_y = 18'((step_y + 26'sd128) >>> 8);

  // Stage 1: compress the terms. Carry bits 1:0 are always clear, so sum
  // bits 1:0 never carry into the guard bits and neither pair is stored.
  assign reduced_x = reduce(terms_x);
  assign reduced_y = reduce(terms_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_to_current <= 1'b0;
      stage_sum_x      <= '0;
      stage_carry_x    <= '0;
      stage_sum_y      <= '0;
      stage_carry_y    <= '0;
    end else begin
      stage_valid      <= consume | issue_ahead;
      stage_to_current <= consume;
      if (consume || issue_ahead) begin
        stage_sum_x   <= reduced_x[59:32];
        stage_carry_x <= reduced_x[29:2];
        stage_sum_y   <= reduced_y[59:32];
        stage_carry_y <= reduced_y[29:2];
      end
    end
  end

  // Stage 2: carry-propagate, drop the guard bits
  assign sum_x = 26'((stage_sum_x + stage_carry_x) >> 2);
  assign sum_y = 26'((stage_sum_y + stage_carry_y) >> 2);

  // Running phasor and operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_x <= '0;
      current_y <= '0;
      cosine    <= '0;
      sine      <= '0;
    end else begin
      if (consume) begin
        cosine <= round_x;
        sine   <= round_y;
      end
      if (stage_valid && stage_to_current) begin
        current_x <= sum_x;
        current_y <= sum_y;
      end
    end
  end

  // Look-ahead: reload, then the dropped steps in cycles with no consume
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_x    <= '0;
      ahead_y    <= '0;
      steps_left <= '0;
    end else if (reload) begin
      ahead_x    <= reload_cp_long ? LONG_X : SHORT_X;
      ahead_y    <= reload_cp_long ? LONG_Y : SHORT_Y;
      steps_left <= reload_steps;
    end else begin
      if (issue_ahead) begin
        steps_left <= steps_left - 7'd1;
      end
      if (stage_valid && !stage_to_current) begin
        ahead_x <= sum_x;
        ahead_y <= sum_y;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && consume && consume_first) begin
      assert (steps_left == 7'd0 && !reload && !(stage_valid && !stage_to_current))
        else $error("phasor: first sample taken before the look-ahead finished");
    end
  end
`endif

endmodule
