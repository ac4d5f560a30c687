// ============================================================================
// ulmod_sched_timing.sv
// Period counter, strobe check, shift and flush
// ============================================================================

module ulmod_sched_timing
  import ulmod_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sf_strobe,

  output logic              running,
  output logic              advance,
  output logic              restart,
  output logic              period_start,
  output logic [12:0]       period_cycle,
  output logic [3:0]        symbol,
  output logic              flush,
  output logic              tx_start,

  output logic signed [9:0] shift_value,
  output logic              shift_valid,
  input  logic              shift_take
);

  localparam logic [16:0] LAST_CYCLE   = 17'(SUBFRAME_CYCLES - 1);
  localparam logic [16:0] WINDOW_OPEN  = 17'(SUBFRAME_CYCLES - SHIFT_WINDOW - 2);
  localparam logic [16:0] WINDOW_CLOSE = 17'(SHIFT_WINDOW - 1);
  localparam logic [16:0] WINDOW_CHECK = 17'(SHIFT_WINDOW);
  localparam logic signed [9:0] SHIFT_LIMIT = 10'sd127;

  // Strobe port register
  logic strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= sf_strobe;
    end
  end

  // Period boundaries
  logic        flush_q;
  logic        period_last_q;
  logic [16:0] subframe_cycle;
  logic [12:0] period_cycle_q;
  logic [3:0]  symbol_q;
  logic        running_q;
  logic        long_period;
  logic        next_is_last;
  logic [3:0]  symbol_next;

  logic flush_cause;

  assign restart     = strobe_q & ~running_q & ~flush_q;
  assign advance     = (running_q & period_last_q & ~flush_cause) | restart;
  assign long_period = (symbol_q == 4'd0) | (symbol_q == 4'd7);
  assign symbol_next = (symbol_q == 4'(SYMBOLS - 1)) ? 4'd0 : symbol_q + 4'd1;

  assign next_is_last = long_period ? (period_cycle_q == 13'(PERIOD_LONG - 2))
                                    : (period_cycle_q == 13'(PERIOD_SHORT - 2));

  // Strobe window and flush causes
  logic window_open;
  logic window_hit;
  logic at_check;
  logic strobe_accept;

  assign at_check      = running_q & (subframe_cycle == WINDOW_CHECK);
  assign strobe_accept = running_q & strobe_q & window_open & ~window_hit;
  assign flush_cause   = running_q & ((strobe_q & ~(window_open & ~window_hit))
                                      | (at_check & ~window_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q      <= 1'b0;
      flush_q        <= 1'b0;
      period_start   <= 1'b0;
      period_last_q  <= 1'b0;
      period_cycle_q <= '0;
      symbol_q       <= '0;
      subframe_cycle <= '0;
      window_open    <= 1'b0;
      window_hit     <= 1'b0;
    end else begin
      flush_q      <= flush_cause;
      period_start <= advance;

      if (flush_cause) begin
        running_q     <= 1'b0;
        period_last_q <= 1'b0;
        window_open   <= 1'b0;
        window_hit    <= 1'b0;
      end else if (restart) begin
        running_q      <= 1'b1;
        period_last_q  <= 1'b0;
        period_cycle_q <= '0;
        symbol_q       <= '0;
        subframe_cycle <= '0;
        window_open    <= 1'b1;
        window_hit     <= 1'b1;
      end else if (running_q) begin
        period_last_q <= next_is_last;

        if (period_last_q) begin
          period_cycle_q <= '0;
          symbol_q       <= symbol_next;
        end else begin
          period_cycle_q <= period_cycle_q + 13'd1;
        end

        if (subframe_cycle == LAST_CYCLE) begin
          subframe_cycle <= '0;
        end else begin
          subframe_cycle <= subframe_cycle + 17'd1;
        end

        // Window spans subframe cycles WINDOW_OPEN+1 to WINDOW_CLOSE
        if (subframe_cycle == WINDOW_OPEN) begin
          window_open <= 1'b1;
        end else if (subframe_cycle == WINDOW_CLOSE) begin
          window_open <= 1'b0;
        end

        if (strobe_accept) begin
          window_hit <= 1'b1;
        end else if (at_check) begin
          window_hit <= 1'b0;
        end
      end
    end
  end

  assign running      = running_q;
  assign flush        = flush_q;
  assign period_cycle = period_cycle_q;
  assign symbol       = symbol_q;

  // Transmission start at the first period 3 after a restart
  logic tx_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_wait  <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_start <= 1'b0;
      if (flush_cause) begin
        tx_wait <= 1'b0;
      end else if (restart) begin
        tx_wait <= 1'b1;
      end else if (running_q && period_last_q && tx_wait && symbol_q == 4'd2) begin
        tx_wait  <= 1'b0;
        tx_start <= 1'b1;
      end
    end
  end

  // Displacement in cycles, positive when late
  logic              measure_q;
  logic [9:0]        strobe_cycle_q;
  logic signed [9:0] displacement;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_q      <= 1'b0;
      strobe_cycle_q <= '0;
    end else begin
      measure_q <= strobe_accept & ~flush_cause;
      if (strobe_accept) begin
        strobe_cycle_q <= subframe_cycle[9:0];
      end
    end
  end

  // An early strobe is the cycle minus LAST_CYCLE and a late one the cycle
  // plus 1. These agree in ten bits because the subframe is 105 x 1024
  // cycles, so no early or late flag is kept.
  assign displacement = strobe_cycle_q + 10'd1;

  // Shift in half cycles: a = r - 2 (d - d_prev), then a / 7 rounded to
  // nearest by stepping 7 at a time (at most 127 steps). The output unit
  // drops at most 127 samples, so the quotient stops there and the
  // remainder carries the rest. Each step takes two cycles, the compare
  // and then the add, to keep both off one path.
  logic signed [9:0]  displacement_q;
  logic signed [9:0]  displacement_prev;
  logic signed [10:0] difference;
  logic               load_q;
  logic               load_diff_q;
  logic signed [11:0] remainder;
  logic signed [11:0] accumulator;
  logic signed [9:0]  quotient;
  logic               dividing;
  logic               step_up;
  logic               step_down;
  logic               compared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      displacement_q    <= '0;
      displacement_prev <= '0;
      difference        <= '0;
      load_q            <= 1'b0;
      load_diff_q       <= 1'b0;
      remainder         <= '0;
      accumulator       <= '0;
      quotient          <= '0;
      dividing          <= 1'b0;
      compared          <= 1'b0;
      step_up           <= 1'b0;
      step_down         <= 1'b0;
      shift_value       <= '0;
      shift_valid       <= 1'b0;
    end else if (flush_cause || restart) begin
      displacement_prev <= '0;
      load_q            <= 1'b0;
      load_diff_q       <= 1'b0;
      remainder         <= '0;
      dividing          <= 1'b0;
      compared          <= 1'b0;
      shift_valid       <= 1'b0;
    end else begin
      if (shift_take) begin
        shift_valid <= 1'b0;
      end

      // Displacement, difference, then the accumulator, one adder each
      load_q      <= measure_q;
      load_diff_q <= load_q;
      if (measure_q) begin
        displacement_q <= displacement;
      end
      if (load_q) begin
        difference        <= 11'(displacement_q) - 11'(displacement_prev);
        displacement_prev <= displacement_q;
      end

      if (load_diff_q) begin
        accumulator       <= remainder - (12'(difference) <<< 1);
        quotient          <= '0;
        dividing          <= 1'b1;
        compared          <= 1'b0;
      end else if (dividing && !compared) begin
        step_up   <= (accumulator > 12'sd3) && (quotient != SHIFT_LIMIT);
        step_down <= (accumulator < -12'sd3) && (quotient != -SHIFT_LIMIT);
        compared  <= 1'b1;
      end else if (dividing) begin
        compared <= 1'b0;
        if (step_up) begin
          accumulator <= accumulator - 12'sd7;
          quotient    <= quotient + 10'sd1;
        end else if (step_down) begin
          accumulator <= accumulator + 12'sd7;
          quotient    <= quotient - 10'sd1;
        end else begin
          dividing    <= 1'b0;
          remainder   <= accumulator;
          shift_value <= quotient;
          shift_valid <= 1'b1;
        end
      end
    end
  end

endmodule
