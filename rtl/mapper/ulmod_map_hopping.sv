// ============================================================================
// ulmod_map_hopping.sv
// Sequence group, base sequence and cyclic shift selection
// ============================================================================

module ulmod_map_hopping (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       abort,
  input  logic [8:0] cell_id,
  input  logic [4:0] delta_ss,
  input  logic       group_hop,
  input  logic       seq_hop,
  input  logic [3:0] n1_dmrs,
  input  logic [3:0] n2_dmrs,
  input  logic [2:0] n_cs_srs,
  input  logic       is_srs,
  input  logic       long_sequence,
  input  logic [4:0] slot_number,
  output logic       divide_start,
  output logic [9:0] divide_numerator,
  output logic [4:0] divide_divisor,
  input  logic       divide_done,
  input  logic [4:0] divide_quotient,
  input  logic [4:0] divide_remainder,
  output logic       done,
  output logic [4:0] group,
  output logic       base_sequence,
  output logic [3:0] cyclic_shift
);

  typedef enum logic [3:0] {
    IDLE,
    SPLIT_CELL,
    SHIFT_GROUP,
    GROUP_RUN,
    GROUP_REDUCE,
    GROUP_SUM,
    SHIFT_RUN,
    SHIFT_REDUCE
  } state_t;

  state_t      state;
  logic        gold_load;
  logic        gold_advance;
  logic [30:0] gold_init;
  logic [8:0]  gold_steps;
  logic [7:0]  gold_chunk;

  logic [4:0]  group_base;
  logic [4:0]  fss_pucch;
  logic [4:0]  fss_pusch;
  logic [7:0]  group_byte;
  logic [4:0]  fgh;
  logic [7:0]  shift_byte;
  logic        shift_bit;
  logic [5:0]  target_group;
  logic [8:0]  target_shift;
  logic [1:0]  target_bit;

  // --------------------------------------------------------------------------
  // Gold sequence and divider operands
  // --------------------------------------------------------------------------

  ulmod_map_gold u_gold (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (gold_load),
    .advance (gold_advance),
    .c_init  (gold_init),
    .steps   (gold_steps),
    .chunk   (gold_chunk)
  );

  always_comb begin
    case (state)
      SPLIT_CELL   : divide_numerator = {1'b0, cell_id};
      SHIFT_GROUP  : divide_numerator = 10'(fss_pucch) + 10'(delta_ss);
      GROUP_REDUCE : divide_numerator = 10'(group_byte);
      GROUP_SUM    : divide_numerator = 10'(group_hop ? fgh : 5'd0)
                                      + 10'(is_srs ? fss_pucch : fss_pusch);
      default      : divide_numerator = 10'(n1_dmrs) + 10'(n2_dmrs) + 10'(shift_byte);
    endcase
  end

  assign divide_divisor = (state == SHIFT_REDUCE) ? 5'd12 : 5'd30;

  // c_init is floor(N_ID / 30) for group hopping, and that times 32 plus
  // f_ss of PUSCH for the cyclic shift and sequence hopping
  assign gold_init    = (state == GROUP_RUN) ? 31'(group_base) : 31'({group_base, fss_pusch});
  assign gold_advance = ((state == GROUP_RUN) || (state == SHIFT_RUN)) && !gold_load;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      divide_start <= 1'b0;
      gold_load    <= 1'b0;
      done         <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      gold_load    <= 1'b0;
      done         <= 1'b0;

      if (abort) begin
        state <= IDLE;
      end else if (start) begin
        state        <= SPLIT_CELL;
        divide_start <= 1'b1;
      end else begin
        case (state)
          SPLIT_CELL: begin
            if (divide_done) begin
              state        <= SHIFT_GROUP;
              divide_start <= 1'b1;
            end
          end

          SHIFT_GROUP: begin
            if (divide_done) begin
              state     <= GROUP_RUN;
              gold_load <= 1'b1;
            end
          end

          GROUP_RUN: begin
            if (!gold_load && gold_steps == {3'b011, target_group}) begin
              state        <= GROUP_REDUCE;
              divide_start <= 1'b1;
            end
          end

          GROUP_REDUCE: begin
            if (divide_done) begin
              state        <= GROUP_SUM;
              divide_start <= 1'b1;
            end
          end

          GROUP_SUM: begin
            if (divide_done) begin
              state     <= SHIFT_RUN;
              gold_load <= 1'b1;
            end
          end

          SHIFT_RUN: begin
            if (!gold_load && gold_steps == target_shift) begin
              state        <= SHIFT_REDUCE;
              divide_start <= 1'b1;
            end
          end

          SHIFT_REDUCE: begin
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
  // Captured values
  // --------------------------------------------------------------------------

  // Chunk m of eight c(i) appears after 200 + m steps. The group chunk comes
  // at steps 200 to 231, which all have 011 in bits 8:6, and the chunk of the
  // shift bit at steps 200 to 203, which all have 0110010 in bits 8:2, so
  // only the bits below are stored.
  always_ff @(posedge clk) begin
    if (start) begin
      target_group <= 6'd8 + 6'(slot_number);
      target_shift <= 9'd200 + 9'({slot_number, 3'b000}) - 9'(slot_number);
      target_bit   <= slot_number[4:3];
    end

    if (state == SPLIT_CELL && divide_done) begin
      group_base <= divide_quotient;
      fss_pucch  <= divide_remainder;
    end

    if (state == SHIFT_GROUP && divide_done) begin
      fss_pusch <= divide_remainder;
    end

    if (state == GROUP_RUN && !gold_load && gold_steps == {3'b011, target_group}) begin
      group_byte <= gold_chunk;
    end

    if (state == GROUP_REDUCE && divide_done) begin
      fgh <= divide_remainder;
    end

    if (state == GROUP_SUM && divide_done) begin
      group <= divide_remainder;
    end

    if (state == SHIFT_RUN && !gold_load && gold_steps == {7'b0110010, target_bit}) begin
      shift_bit <= gold_chunk[slot_number[2:0]];
    end

    if (state == SHIFT_RUN && !gold_load && gold_steps == target_shift) begin
      shift_byte <= gold_chunk;
    end

    if (state == SHIFT_REDUCE && divide_done) begin
      cyclic_shift  <= is_srs ? {1'b0, n_cs_srs} : divide_remainder[3:0];
      base_sequence <= seq_hop && !group_hop && long_sequence && shift_bit;
    end
  end

endmodule
