// ============================================================================
// ulmod_precoder.sv
// Transform precoder: block-scaled mixed-radix DFT
// ============================================================================

module ulmod_precoder
  import ulmod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  desc_t       desc,
  input  logic        start,
  input  logic        flush,
  input  logic        abort,
  output logic        done,
  output logic [4:0]  exponent,
  output logic        rd_en,
  output logic [1:0]  rd_buf,
  output logic [9:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        wr_en,
  output logic [1:0]  wr_buf,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        tw_rd_en,
  output logic [9:0]  tw_rd_addr,
  input  logic [31:0] tw_rd_data,
  input  logic        tw_req,
  output logic        tw_gnt
);

  // --------------------------------------------------------------------------
  // Reset retiming
  // --------------------------------------------------------------------------

  logic rst_n;

  ulmod_reset_stage u_rst_stage (
    .clk        (clk),
    .rst_port_n (rst_core_n),
    .rst_sync_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (rst_n)
  );

  // A flush of the block, or an abort of a DFT that missed its period
  logic stop;

  assign stop = flush | abort;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  state_t state_q;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Symbol parameters, taken at start
  // --------------------------------------------------------------------------

  logic [6:0] n_prb_q;
  logic [8:0] quarter;
  logic [4:0] fifth;
  logic       tw_half_q;
  logic [1:0] pb_in_q;
  logic [1:0] pb_scr_q;
  logic [1:0] pb_end_q;

  // N/4 = 3 n_prb; n_prb/5 = (13 n_prb) >> 6 for the multiples of 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_prb_q   <= 7'd1;
      quarter   <= 9'd3;
      fifth     <= 5'd0;
      tw_half_q <= 1'b0;
      pb_in_q   <= 2'd0;
      pb_scr_q  <= 2'd1;
      pb_end_q  <= 2'd0;
    end else if (start && state_q == IDLE) begin
      n_prb_q   <= desc.n_prb;
      quarter   <= 9'(desc.n_prb) + 9'({desc.n_prb, 1'b0});
      fifth     <= 5'((11'(desc.n_prb) + 11'({desc.n_prb, 2'b00}) + 11'({desc.n_prb, 3'b000})) >> 6);
      tw_half_q <= desc.tw_half;
      pb_in_q   <= desc.pb_in;
      pb_scr_q  <= desc.pb_scr;
      pb_end_q  <= desc.pb_end;
    end
  end

  dft_plan_t  plan;
  logic [9:0] words;

  assign plan  = dft_plan(n_prb_q);
  assign words = {quarter, 1'b0};

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic [2:0] pass_q;
  logic [8:0] stride_q;
  logic       fine_q;
  logic [4:0] exponent_q;
  logic       complete;
  logic       over;
  logic       last_pass;
  logic [2:0] radix_now;
  logic [2:0] radix_q;
  logic [1:0] fixed_now;

  assign last_pass = (pass_q == plan.passes - 3'd1);

  // Radix-4 passes first, then radix 2, radix 3 and radix 5
  always_comb begin
    if (pass_q < plan.n4) begin
      radix_now = 3'd4;
    end else if (pass_q < plan.n4 + 3'(plan.n2)) begin
      radix_now = 3'd2;
    end else if (pass_q < plan.n4 + 3'(plan.n2) + plan.n3) begin
      radix_now = 3'd3;
    end else begin
      radix_now = 3'd5;
    end
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = RUN;
      end
      default: begin
        if (complete && last_pass) begin
          state_next = IDLE;
        end else if (complete) begin
          state_next = SETUP;
        end
      end
    endcase
    if (stop) begin
      state_next = IDLE;
    end
  end

  // Pass p + 1 strides by s r; its fine shift is pass p's detector bit.
  // s r / 2 of the coming pass sets its write rows.
  logic [8:0] stride_next;
  logic [10:0] stride_grown;

  always_comb begin
    case (radix_now)
      3'd2:    stride_grown = 11'(stride_q) << 1;
      3'd3:    stride_grown = 11'(stride_q) + (11'(stride_q) << 1);
      3'd4:    stride_grown = 11'(stride_q) << 2;
      default: stride_grown = 11'(stride_q) + (11'(stride_q) << 2);
    endcase
  end

  always_comb begin
    case (radix_q)
      3'd2:    stride_next = stride_q << 1;
      3'd3:    stride_next = stride_q + (stride_q << 1);
      3'd4:    stride_next = stride_q << 2;
      default: stride_next = stride_q + (stride_q << 2);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      pass_q     <= '0;
      stride_q   <= 9'd1;
      fine_q     <= 1'b0;
      exponent_q <= '0;
    end else begin
      state_q <= state_next;
      if (state_q == IDLE && start) begin
        pass_q     <= '0;
        stride_q   <= 9'd1;
        fine_q     <= 1'b0;
        exponent_q <= '0;
      end
      if (state_q == SETUP) begin
        exponent_q <= exponent_q + {3'b000, fixed_now} + {4'b0000, fine_q};
      end
      if (state_q == RUN && complete && !last_pass) begin
        pass_q   <= pass_q + 3'd1;
        stride_q <= stride_next;
        fine_q   <= over;
      end
    end
  end

  assign exponent = exponent_q;
  // An abort in the cycle of done meets a DFT that has ended, so done looks
  // at the block's flush alone
  assign done     = (state_q == RUN) && complete && last_pass && !flush;

  // --------------------------------------------------------------------------
  // Pass parameters, set in SETUP
  // --------------------------------------------------------------------------

  logic [9:0] pairs_now;

  assign fixed_now = (radix_now == 3'd2) ? 2'd1 : (radix_now == 3'd5) ? 2'd3 : 2'd2;

  // Pairs per pass: ceil(N/8) in pass 1, N / (2 radix) later
  always_comb begin
    if (pass_q == 3'd0) begin
      pairs_now = 10'((quarter + 9'd1) >> 1);
    end else begin
      case (radix_now)
        3'd2:    pairs_now = 10'(quarter);
        3'd3:    pairs_now = 10'({n_prb_q, 1'b0});
        3'd4:    pairs_now = 10'(quarter >> 1);
        default: pairs_now = 10'({fifth, 2'b00}) + 10'({fifth, 1'b0});
      endcase
    end
  end

  logic       first_q;
  logic [1:0] fixed_q;
  logic [9:0] pairs_q;
  logic [7:0] half_stride_q;
  logic [9:0] next_half_q;
  logic       stride_quadrant_q;
  logic [8:0] stride_index_q;
  logic       begin_pass;

  assign begin_pass = (state_q == SETUP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radix_q           <= 3'd4;
      first_q           <= 1'b1;
      fixed_q           <= 2'd2;
      pairs_q           <= '0;
      half_stride_q     <= '0;
      next_half_q       <= '0;
      stride_quadrant_q <= 1'b0;
      stride_index_q    <= '0;
    end else if (begin_pass) begin
      radix_q           <= radix_now;
      first_q           <= (pass_q == 3'd0);
      fixed_q           <= fixed_now;
      pairs_q           <= pairs_now;
      half_stride_q     <= stride_q[8:1];
      next_half_q       <= stride_grown[10:1];
      stride_quadrant_q <= (stride_q >= quarter);
      stride_index_q    <= (stride_q >= quarter) ? stride_q - quarter : stride_q;
    end
  end


  // --------------------------------------------------------------------------
  // Issue side and the two-cycle lag of the datapath
  // --------------------------------------------------------------------------

  // The datapath runs exactly two cycles behind the read requests, so a
  // twiddle pause freezes both sides with every read in flight landing on
  // the cycle it was planned for
  logic running;
  logic run;
  logic run_d1_q;
  logic tick;

  assign running = (state_q == RUN);
  assign run     = running && !tw_req && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_d1_q <= 1'b0;
      tick     <= 1'b0;
    end else if (stop) begin
      run_d1_q <= 1'b0;
      tick     <= 1'b0;
    end else begin
      run_d1_q <= run;
      tick     <= run_d1_q;
    end
  end

  logic       fetch_rd_en;
  logic [2:0] fetch_slot;
  logic       fetch_low;
  logic       fetch_high;
  logic       fetch_skid;
  logic       fetch_move;
  logic       fetch_pair_valid;
  logic       fetch_pair_lane1;

  ulmod_precoder_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .clear      (stop),
    .begin_pass (begin_pass),
    .radix      (radix_q),
    .first      (first_q),
    .quarter    (quarter),
    .pairs      (pairs_q),
    .rd_en      (fetch_rd_en),
    .rd_addr    (rd_addr),
    .tag_slot   (fetch_slot),
    .tag_low    (fetch_low),
    .tag_high   (fetch_high),
    .tag_skid   (fetch_skid),
    .tag_move   (fetch_move),
    .pair_valid (fetch_pair_valid),
    .pair_lane1 (fetch_pair_lane1)
  );

  assign rd_en  = fetch_rd_en;
  assign rd_buf = pass_q[0] ? pb_scr_q : pb_in_q;
  assign wr_buf = pass_q[0] ? pb_in_q : pb_scr_q;

  logic [1:0] twiddle_quadrant;
  logic       twiddle_unity;

  ulmod_precoder_twiddle u_twiddle (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .clear           (stop),
    .begin_pass      (begin_pass),
    .radix           (radix_q),
    .first           (first_q),
    .tw_half         (tw_half_q),
    .pairs           (pairs_q),
    .quarter         (quarter),
    .stride          (stride_q),
    .stride_quadrant (stride_quadrant_q),
    .stride_index    (stride_index_q),
    .tw_rd_en        (tw_rd_en),
    .tw_rd_addr      (tw_rd_addr),
    .tag_quadrant    (twiddle_quadrant),
    .tag_unity       (twiddle_unity)
  );

  // Tags travel with the read latency
  logic [1:0]      tag_valid_q;
  logic [1:0][2:0] tag_slot_q;
  logic [1:0]      tag_low_q;
  logic [1:0]      tag_high_q;
  logic [1:0]      tag_skid_q;
  logic [1:0]      tag_move_q;
  logic [1:0]      pair_valid_q;
  logic [1:0]      pair_lane1_q;
  logic [1:0][1:0] quadrant_q;
  logic [1:0]      unity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q  <= '0;
      pair_valid_q <= '0;
    end else if (stop) begin
      tag_valid_q  <= '0;
      pair_valid_q <= '0;
    end else begin
      tag_valid_q  <= {tag_valid_q[0], fetch_rd_en};
      pair_valid_q <= {pair_valid_q[0], fetch_pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot_q   <= {tag_slot_q[0], fetch_slot};
    tag_low_q    <= {tag_low_q[0], fetch_low};
    tag_high_q   <= {tag_high_q[0], fetch_high};
    tag_skid_q   <= {tag_skid_q[0], fetch_skid};
    tag_move_q   <= {tag_move_q[0], fetch_move};
    pair_lane1_q <= {pair_lane1_q[0], fetch_pair_lane1};
    quadrant_q   <= {quadrant_q[0], twiddle_quadrant};
    unity_q      <= {unity_q[0], twiddle_unity};
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic signed [17:0] b_real;
  logic signed [17:0] b_imag;
  logic               b_valid;
  logic               b_lane;
  logic [2:0]         b_index;
  logic [31:0]        y0;
  logic               y0_valid;
  logic               y0_lane;

  ulmod_precoder_butterfly u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .tick       (tick),
    .clear      (stop),
    .radix      (radix_q),
    .fixed      (fixed_q),
    .fine       (fine_q),
    .rd_data    (rd_data),
    .tag_valid  (tag_valid_q[1]),
    .tag_slot   (tag_slot_q[1]),
    .tag_low    (tag_low_q[1]),
    .tag_high   (tag_high_q[1]),
    .tag_skid   (tag_skid_q[1]),
    .tag_move   (tag_move_q[1]),
    .straddle   (first_q & quarter[0]),
    .pair_valid (pair_valid_q[1]),
    .pair_lane1 (pair_lane1_q[1]),
    .b_real     (b_real),
    .b_imag     (b_imag),
    .b_valid    (b_valid),
    .b_lane     (b_lane),
    .b_index    (b_index),
    .y0         (y0),
    .y0_valid   (y0_valid),
    .y0_lane    (y0_lane)
  );

  logic [31:0] y;
  logic        y_valid;
  logic        y_lane;
  logic [2:0]  y_index;

  ulmod_precoder_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .tick        (tick),
    .clear       (stop),
    .fine        (fine_q),
    .tw_data     (tw_rd_data),
    .tw_quadrant (quadrant_q[1]),
    .tw_unity    (unity_q[1]),
    .b_real      (b_real),
    .b_imag      (b_imag),
    .b_valid     (b_valid),
    .b_lane      (b_lane),
    .b_index     (b_index),
    .y           (y),
    .y_valid     (y_valid),
    .y_lane      (y_lane),
    .y_index     (y_index)
  );

  ulmod_precoder_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .tick        (tick),
    .clear       (stop),
    .begin_pass  (begin_pass),
    .first       (first_q),
    .radix       (radix_q),
    .half_stride (half_stride_q),
    .next_half   (next_half_q),
    .words       (words),
    .y           (y),
    .y_valid     (y_valid),
    .y_lane      (y_lane),
    .y_index     (y_index),
    .y0          (y0),
    .y0_valid    (y0_valid),
    .y0_lane     (y0_lane),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .over        (over),
    .complete    (complete)
  );

  // --------------------------------------------------------------------------
  // Twiddle-write handshake
  // --------------------------------------------------------------------------

  // Safe: no twiddle read in the last cycle and none while tw_req stays high
  logic tw_rd_q;
  logic safe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_rd_q <= 1'b0;
      safe_q  <= 1'b1;
    end else begin
      tw_rd_q <= tw_rd_en;
      safe_q  <= (state_next == IDLE) || (tw_req && !tw_rd_q);
    end
  end

  assign tw_gnt = tw_req & safe_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [1:0] previous_wr_buf_q;
  dft_plan_t  start_plan;

  assign start_plan = dft_plan(desc.n_prb);

  always_ff @(posedge clk) begin
    if (state_q == RUN && complete) begin
      previous_wr_buf_q <= wr_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && state_q != IDLE))
        else $error("precoder: start while busy");
      assert (!(tw_rd_en && tw_gnt))
        else $error("precoder: twiddle read during a twiddle write grant");
      assert (!(start && state_q == IDLE) || start_plan.valid)
        else $error("precoder: start with an invalid n_prb");
      assert (!(rd_en || wr_en) || rd_buf != wr_buf)
        else $error("precoder: pass reads and writes one buffer");
      assert (!(state_q == SETUP && pass_q != 3'd0) || rd_buf == previous_wr_buf_q)
        else $error("precoder: pass does not read the buffer the previous pass wrote");
      assert (!done || wr_buf == pb_end_q)
        else $error("precoder: last pass does not end in pb_end");
    end
  end
`endif

endmodule
