// ============================================================================
// ulmod_map_rsgen.sv
// DMRS and SRS sequence generation into a precoder buffer
// ============================================================================

module ulmod_map_rsgen
  import ulmod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               begin_symbol,
  input  logic               flush,
  input  desc_t              desc,
  output logic               rs_wr_en,
  output logic [1:0]         rs_wr_buf,
  output logic [9:0]         rs_wr_addr,
  output logic [63:0]        rs_wr_data,
  output logic signed [11:0] srs_first
);

  typedef enum logic [2:0] {
    IDLE,
    HOP,
    POSITION,
    SETUP,
    LOAD,
    GENERATE,
    DRAIN
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Symbol parameters, stable for the whole period
  // --------------------------------------------------------------------------

  logic            is_rs;
  logic            is_srs;
  logic [3:0][7:0] bandwidth;
  logic [7:0]      srs_bandwidth;
  logic [6:0]      length_index;
  logic [4:0]      slot_number;

  assign bandwidth     = desc.rs.m_srs;
  assign srs_bandwidth = bandwidth[desc.rs.b_srs];
  assign is_srs        = (desc.kind == KIND_SRS);
  assign length_index  = is_srs ? srs_bandwidth[7:1] : desc.n_prb;
  assign is_rs        = desc.active && !desc.zero && (length_index != 7'd0)
                     && ((desc.kind == KIND_DMRS) || (desc.kind == KIND_SRS));
  assign slot_number  = {desc.rs.subframe, 1'b0} + 5'(desc.sym >= 4'd7);

  // --------------------------------------------------------------------------
  // Hopping, SRS position and sequence setup, one divider in turn
  // --------------------------------------------------------------------------

  logic        abort;
  logic        hop_start;
  logic        hop_done;
  logic [4:0]  group;
  logic        base_sequence;
  logic [3:0]  cyclic_shift;
  logic        position_start;
  logic        position_done;
  logic        setup_start;
  logic        setup_done;
  logic        table_mode;
  logic [15:0] period;
  logic [17:0] delta_angle;
  logic [15:0] delta_rest;
  logic [17:0] curve_angle;
  logic [15:0] curve_rest;

  logic        divide_start;
  logic [33:0] divide_numerator;
  logic [15:0] divide_divisor;
  logic        divide_done;
  logic [17:0] divide_quotient;
  logic [15:0] divide_remainder;
  logic        hop_divide_start;
  logic [9:0]  hop_numerator;
  logic [4:0]  hop_divisor;
  logic        position_divide_start;
  logic [12:0] position_numerator;
  logic [11:0] position_divisor;
  logic        setup_divide_start;
  logic [33:0] setup_numerator;
  logic [15:0] setup_divisor;

  assign abort = flush | begin_symbol;

  ulmod_map_hopping u_hopping (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (hop_start),
    .abort            (abort),
    .cell_id          (desc.rs.cell_id),
    .delta_ss         (desc.rs.delta_ss),
    .group_hop        (desc.rs.group_hop),
    .seq_hop          (desc.rs.seq_hop),
    .n1_dmrs          (desc.rs.n1_dmrs),
    .n2_dmrs          (desc.rs.n2_dmrs),
    .n_cs_srs         (desc.rs.n_cs_srs),
    .is_srs           (is_srs),
    .long_sequence    (length_index >= 7'd6),
    .slot_number      (slot_number),
    .divide_start     (hop_divide_start),
    .divide_numerator (hop_numerator),
    .divide_divisor   (hop_divisor),
    .divide_done      (divide_done),
    .divide_quotient  (divide_quotient[4:0]),
    .divide_remainder (divide_remainder[4:0]),
    .done             (hop_done),
    .group            (group),
    .base_sequence    (base_sequence),
    .cyclic_shift     (cyclic_shift)
  );

  ulmod_map_srs_position u_srs_position (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (position_start),
    .abort            (abort),
    .k_tc             (desc.rs.k_tc),
    .b_srs            (desc.rs.b_srs),
    .b_hop            (desc.rs.b_hop),
    .n_rrc            (desc.rs.n_rrc),
    .n_srs            (desc.rs.n_srs),
    .m_srs            (desc.rs.m_srs),
    .n_b              (desc.rs.n_b),
    .divide_start     (position_divide_start),
    .divide_numerator (position_numerator),
    .divide_divisor   (position_divisor),
    .divide_done      (divide_done),
    .divide_quotient  (divide_quotient[12:0]),
    .divide_remainder (divide_remainder[11:0]),
    .done             (position_done),
    .first            (srs_first)
  );

  ulmod_map_zc_setup u_setup (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (setup_start),
    .abort            (abort),
    .length_index     (length_index),
    .group            (group),
    .base_sequence    (base_sequence),
    .is_srs           (is_srs),
    .cyclic_shift     (cyclic_shift),
    .divide_start     (setup_divide_start),
    .divide_numerator (setup_numerator),
    .divide_divisor   (setup_divisor),
    .divide_done      (divide_done),
    .divide_quotient  (divide_quotient),
    .divide_remainder (divide_remainder),
    .done             (setup_done),
    .table_mode       (table_mode),
    .period           (period),
    .delta_angle      (delta_angle),
    .delta_rest       (delta_rest),
    .curve_angle      (curve_angle),
    .curve_rest       (curve_rest)
  );

  // Small operands fit because the upper numerator bits stay below the divisor
  always_comb begin
    case (state)
      HOP: begin
        divide_start     = hop_divide_start;
        divide_numerator = 34'(hop_numerator);
        divide_divisor   = 16'(hop_divisor);
      end
      POSITION: begin
        divide_start     = position_divide_start;
        divide_numerator = 34'(position_numerator);
        divide_divisor   = 16'(position_divisor);
      end
      default: begin
        divide_start     = setup_divide_start;
        divide_numerator = setup_numerator;
        divide_divisor   = setup_divisor;
      end
    endcase
  end

  ulmod_map_divider #(
    .QUOTIENT_BITS (18),
    .DIVISOR_BITS  (16)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        phase_load;
  logic        parity;
  logic [10:0] sample;
  logic [10:2] last_sample;
  logic [9:0]  word_count;
  logic [9:0]  words_written;
  logic        send_q;
  logic        send_i;

  assign phase_load = (state == LOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      hop_start      <= 1'b0;
      position_start <= 1'b0;
      setup_start    <= 1'b0;
      parity         <= 1'b0;
      sample         <= '0;
      send_q         <= 1'b0;
      send_i         <= 1'b0;
    end else begin
      hop_start      <= 1'b0;
      position_start <= 1'b0;
      setup_start    <= 1'b0;
      send_q         <= (state == GENERATE) && !parity;
      send_i         <= (state == GENERATE) && parity;

      if (flush) begin
        state <= IDLE;
      end else if (begin_symbol) begin
        if (is_rs) begin
          state     <= HOP;
          hop_start <= 1'b1;
        end else begin
          state <= IDLE;
        end
      end else begin
        case (state)
          HOP: begin
            if (hop_done) begin
              if (is_srs) begin
                state          <= POSITION;
                position_start <= 1'b1;
              end else begin
                state       <= SETUP;
                setup_start <= 1'b1;
              end
            end
          end

          POSITION: begin
            if (position_done) begin
              state       <= SETUP;
              setup_start <= 1'b1;
            end
          end

          SETUP: begin
            if (setup_done) begin
              state <= LOAD;
            end
          end

          LOAD: begin
            state  <= GENERATE;
            parity <= 1'b0;
            sample <= '0;
          end

          GENERATE: begin
            parity <= ~parity;
            if (parity) begin
              sample <= sample + 1'b1;
              if (sample == {last_sample, 2'b11}) begin
                state <= DRAIN;
              end
            end
          end

          DRAIN: begin
            if (words_written == word_count) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // A sequence must be complete before the next period begins
  always_ff @(posedge clk) begin
    if (rst_n && begin_symbol && !flush) begin
      assert (state == IDLE) else $error("RS generation still running at the period boundary");
    end
  end
`endif

  // Length 12 h gives 6 h words. The last sample 12 h - 1 always ends in
  // binary 11, so only 3 h - 1 above those bits is stored.
  always_ff @(posedge clk) begin
    if (begin_symbol) begin
      last_sample <= (9'(length_index) <<< 1) + 9'(length_index) - 9'd1;
      word_count  <= (10'(length_index) <<< 2) + (10'(length_index) <<< 1);
    end
  end

  // --------------------------------------------------------------------------
  // Phase of each sample
  // --------------------------------------------------------------------------

  logic [17:0] accumulated;
  logic [1:0]  code_short12;
  logic [1:0]  code_short24;
  logic [1:0]  code;
  logic [2:0]  table_octant;
  logic [17:0] angle;

  ulmod_map_phase u_phase (
    .clk           (clk),
    .load          (phase_load),
    .advance_rest  ((state == GENERATE) && !parity),
    .advance_angle ((state == GENERATE) && parity),
    .period        (period),
    .delta_angle   (delta_angle),
    .delta_rest    (delta_rest),
    .curve_angle   (curve_angle),
    .curve_rest    (curve_rest),
    .angle         (accumulated)
  );

  ulmod_map_short12 u_short12 (
    .group    (group),
    .position (sample[4:0]),
    .code     (code_short12)
  );

  ulmod_map_short24 u_short24 (
    .group    (group),
    .position (sample[4:0]),
    .code     (code_short24)
  );

  // phi pi / 4 adds the odd octant {code, 1}
  assign code         = (length_index == 7'd1) ? code_short12 : code_short24;
  assign table_octant = table_mode ? {code, 1'b1} : 3'd0;

  always_ff @(posedge clk) begin
    if ((state == GENERATE) && !parity) begin
      angle <= {accumulated[17:15] + table_octant, accumulated[14:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Sine and cosine, Q first
  // --------------------------------------------------------------------------

  logic               lane_valid;
  logic signed [15:0] lane_value;

  ulmod_map_sincos u_sincos (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (send_q | send_i),
    .angle     (angle),
    .component (send_q),
    .out_valid (lane_valid),
    .value     (lane_value)
  );

  // --------------------------------------------------------------------------
  // Word packing and buffer writes
  // --------------------------------------------------------------------------

  // Components enter from the top in the order Q0, I0, Q1, I1, which leaves
  // {I1, Q1, I0, Q0}. The word is written while the next Q shifts in.
  logic       collecting;
  logic [1:0] component_count;

  assign collecting = lane_valid && ((state == GENERATE) || (state == DRAIN)) && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_wr_en        <= 1'b0;
      rs_wr_buf       <= '0;
      rs_wr_addr      <= '0;
      component_count <= '0;
      words_written   <= '0;
    end else begin
      rs_wr_en <= 1'b0;
      if (phase_load) begin
        component_count <= '0;
        words_written   <= '0;
      end else if (collecting) begin
        component_count <= component_count + 1'b1;
        if (component_count == 2'd3) begin
          rs_wr_en      <= 1'b1;
          rs_wr_buf     <= desc.pb_in;
          rs_wr_addr    <= words_written;
          words_written <= words_written + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collecting) begin
      rs_wr_data <= {lane_value, rs_wr_data[63:16]};
    end
  end

endmodule
