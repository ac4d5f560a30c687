// ============================================================================
// ulmod_sched_desc.sv
// Descriptor pipeline, buffer rotation and precoder start
// ============================================================================

module ulmod_sched_desc
  import ulmod_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              running,
  input  logic              advance,
  input  logic              period_start,
  input  logic [3:0]        symbol,
  input  logic              flush,

  input  logic              act_valid,
  input  logic              act_tx,
  input  logic              act_pusch_ok,
  input  logic              act_srs_en,
  input  logic              act_shorten,
  input  logic              act_half,
  input  logic              act_odd,
  input  logic [6:0]        act_n_prb,
  input  logic [6:0]        act_prb_start0,
  input  logic [6:0]        act_prb_start1,
  input  logic [4:0]        act_level_data,
  input  logic [4:0]        act_level_dmrs,
  input  logic [4:0]        act_level_srs,
  input  rs_cfg_t           act_rs,

  input  logic signed [9:0] shift_value,
  input  logic              shift_valid,
  output logic              shift_take,

  input  logic              past_ok,
  input  logic              past_writing,

  output desc_t             desc_pre,
  output desc_t             desc_map,
  output desc_t             desc_tx,

  output logic              pre_start,
  output logic              pre_abort,
  input  logic              pre_done,
  input  logic [4:0]        pre_exponent,
  input  logic              map_rd_done,
  output logic              pre_clk_en,
  output logic              ifft_clk_en,

  output logic [1:0]        cur_in,
  output logic [1:0]        next_in,
  output logic              next_free,
  output logic              dft_running,
  output logic              map_reading,
  output logic              err_data
);

  // Idle state of the rotation: symbols -3 and -2 are empty, the next
  // symbol goes to buffer 1, so the first three symbols use every buffer
  function automatic desc_t idle_desc(input logic [1:0] pb_in,
                                      input logic [1:0] pb_scr,
                                      input logic [1:0] pb_end,
                                      input logic [1:0] ib_map);
    desc_t result;
    result        = '0;
    result.kind   = KIND_NONE;
    result.pb_in  = pb_in;
    result.pb_scr = pb_scr;
    result.pb_end = pb_end;
    result.ib_map = ib_map;
    result.ib_scr = (ib_map == 2'd2) ? 2'd0 : ib_map + 2'd1;
    return result;
  endfunction

  localparam logic [1:0] IDLE_CUR_IN = 2'd1;

  // Buffer that a symbol's DFT did not end in
  function automatic logic [1:0] free_buffer(input logic [1:0] pb_in,
                                             input logic [1:0] pb_scr,
                                             input logic [1:0] pb_end);
    return (pb_end == pb_in) ? pb_scr : pb_in;
  endfunction

  // Symbol class from the active set
  logic [1:0] symbol_class;
  logic       symbol_empty;
  logic       symbol_active;
  logic       dmrs_symbol;

  assign dmrs_symbol = (symbol == 4'd3) | (symbol == 4'd10);

  always_comb begin
    symbol_class = KIND_NONE;
    if (running && act_valid) begin
      if (symbol == 4'd13) begin
        if (act_srs_en) begin
          symbol_class = KIND_SRS;
        end else if (act_pusch_ok && !act_shorten) begin
          symbol_class = KIND_DATA;
        end
      end else if (act_pusch_ok) begin
        symbol_class = dmrs_symbol ? KIND_DMRS : KIND_DATA;
      end
    end
  end

  // Stepping B reads symbol_empty at the active gate
  assign symbol_empty = (symbol_class == KIND_NONE);

  // Stepping A ties empty_gate low; stepping B moves it to a high tie,
  // which clears active (and both clock enables) for an empty symbol
  ulmod_sched_active u_active (
    .subframe_tx  (act_tx & running),
    .symbol_empty (symbol_empty),
    .empty_gate   (1'b0),
    .active       (symbol_active)
  );

  // Shift for symbol 0, taken during period 0
  logic signed [9:0] shift_symbol0;

  assign shift_take = running & (symbol == 4'd0) & shift_valid & ~advance;

  // Descriptor of the closing period
  desc_t      built;
  logic [1:0] ib_count;

  always_comb begin
    built           = '0;
    built.active    = symbol_active;
    built.kind      = symbol_class;
    built.sym       = symbol;
    built.n_prb     = act_n_prb;
    built.prb_start = (symbol < 4'd7) ? act_prb_start0 : act_prb_start1;
    built.tw_half   = act_half;
    built.pb_in     = cur_in;
    built.pb_scr    = desc_pre.pb_end;
    built.pb_end    = ((symbol_class == KIND_DATA) && act_odd) ? desc_pre.pb_end : cur_in;
    built.ib_map    = ib_count;
    built.ib_scr    = (ib_count == 2'd2) ? 2'd0 : ib_count + 2'd1;
    built.cp_long   = running & ((symbol == 4'd0) | (symbol == 4'd7));
    built.shift     = (symbol == 4'd0) ? shift_symbol0 : 10'sd0;
    built.rs        = act_rs;
    case (symbol_class)
      KIND_DATA: built.level = act_level_data;
      KIND_DMRS: built.level = act_level_dmrs;
      KIND_SRS : built.level = act_level_srs;
      default  : built.level = 5'd0;
    endcase
  end

  // Precoder period state
  logic dft_needed;
  logic dft_started;
  logic dft_done;
  logic rd_done_seen;
  logic map_reads;
  logic grace;
  logic grace_fail;
  logic dft_late;

  assign dft_needed = (desc_pre.kind == KIND_DATA) & desc_pre.active & ~desc_pre.zero;
  assign map_reads  = desc_map.active & ~desc_map.zero & (desc_map.kind != KIND_NONE);
  assign grace_fail = grace & ~past_ok & ~past_writing;
  assign dft_late   = dft_needed & ~dft_done & ~pre_done;

  // Pipeline advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_pre      <= idle_desc(2'd2, 2'd0, 2'd2, 2'd2);
      desc_map      <= idle_desc(2'd1, 2'd0, 2'd0, 2'd1);
      desc_tx       <= idle_desc(2'd0, 2'd0, 2'd0, 2'd0);
      cur_in        <= IDLE_CUR_IN;
      ib_count      <= 2'd0;
      shift_symbol0 <= '0;
    end else if (flush) begin
      desc_pre      <= idle_desc(2'd2, 2'd0, 2'd2, 2'd2);
      desc_map      <= idle_desc(2'd1, 2'd0, 2'd0, 2'd1);
      desc_tx       <= idle_desc(2'd0, 2'd0, 2'd0, 2'd0);
      cur_in        <= IDLE_CUR_IN;
      ib_count      <= 2'd0;
      shift_symbol0 <= '0;
    end else if (advance) begin
      desc_pre <= built;

      desc_map <= desc_pre;
      if (pre_done) begin
        desc_map.exponent <= pre_exponent;
      end
      if (dft_late) begin
        desc_map.zero <= 1'b1;
      end

      desc_tx  <= desc_map;
      cur_in   <= free_buffer(desc_pre.pb_in, desc_pre.pb_scr, desc_pre.pb_end);
      ib_count <= (ib_count == 2'd2) ? 2'd0 : ib_count + 2'd1;

      if (symbol == 4'd0) begin
        shift_symbol0 <= '0;
      end
    end else begin
      if (shift_take) begin
        shift_symbol0 <= shift_value;
      end
      if (pre_done) begin
        desc_pre.exponent <= pre_exponent;
      end
      if (grace_fail && desc_pre.kind == KIND_DATA) begin
        desc_pre.zero <= 1'b1;
      end
    end
  end

  // Grace after each boundary: beats already transferred may still
  // complete the symbol that has just left the input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grace        <= 1'b0;
      dft_started  <= 1'b0;
      dft_done     <= 1'b0;
      rd_done_seen <= 1'b0;
      pre_start    <= 1'b0;
    end else if (flush) begin
      grace        <= 1'b0;
      dft_started  <= 1'b0;
      dft_done     <= 1'b0;
      rd_done_seen <= 1'b0;
      pre_start    <= 1'b0;
    end else if (advance) begin
      grace        <= running;
      dft_started  <= 1'b0;
      dft_done     <= 1'b0;
      rd_done_seen <= 1'b0;
      pre_start    <= 1'b0;
    end else begin
      if (grace && (past_ok || !past_writing)) begin
        grace <= 1'b0;
      end
      if (map_rd_done && !period_start) begin
        rd_done_seen <= 1'b1;
      end
      if (pre_done) begin
        dft_done <= 1'b1;
      end

      // Start the DFT once the mapper has read the buffer it will write
      pre_start <= 1'b0;
      if (dft_needed && !dft_started && !grace && (rd_done_seen || !map_reads)) begin
        pre_start   <= 1'b1;
        dft_started <= 1'b1;
      end
    end
  end

  assign err_data = (grace_fail & (desc_pre.kind == KIND_DATA) & ~advance & ~flush)
                  | (advance & dft_late);

  // A DFT still running at its period end is aborted there, and its symbol
  // is sent as zeros. The abort leaves out pre_done, whose decode of the
  // pass count is too slow to reach the buffer enables through it, so it
  // also comes when the DFT ends in that cycle; the DFT is then complete
  // and done still reaches the scheduler. The precoder's clock gate is
  // open in this cycle, since a started DFT implies desc_pre.active.
  assign pre_abort = advance & dft_running;

  // Early input may use the buffer that the DFT in flight will not end in
  logic busy;

  assign next_in     = free_buffer(desc_pre.pb_in, desc_pre.pb_scr, desc_pre.pb_end);
  assign dft_running = dft_started & ~dft_done;
  assign map_reading = map_reads & ~rd_done_seen;
  assign busy        = (dft_needed & ~dft_done) | (map_reading & (next_in == desc_map.pb_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_free <= 1'b0;
    end else if (advance || flush) begin
      next_free <= 1'b0;
    end else begin
      next_free <= ~busy;
    end
  end

  assign pre_clk_en  = desc_pre.active;
  assign ifft_clk_en = desc_map.active;

`ifndef SYNTHESIS
  function automatic logic [1:0] next_mod3(input logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  // Rotation rules, checked on each hand-off
  dft_plan_t check_plan;

  assign check_plan = dft_plan(desc_pre.n_prb);

  always_ff @(posedge clk) begin
    if (rst_n && period_start) begin
      assert (desc_pre.pb_in != desc_pre.pb_scr && desc_pre.pb_in < 2'd3 && desc_pre.pb_scr < 2'd3)
        else $error("precoder buffers: In and Scr not distinct");
      assert (desc_pre.pb_scr == desc_map.pb_end)
        else $error("precoder buffers: Scr(s) is not End(s-1)");
      assert (desc_pre.pb_in == free_buffer(desc_tx.pb_in, desc_tx.pb_scr, desc_tx.pb_end))
        else $error("precoder buffers: In(s) is not F(s-2)");
      assert (desc_pre.pb_end == ((desc_pre.kind == KIND_DATA && check_plan.passes[0]) ? desc_pre.pb_scr
                                                                                       : desc_pre.pb_in))
        else $error("precoder buffers: End(s) does not follow the pass count");
      assert (desc_pre.ib_scr == next_mod3(desc_pre.ib_map) && desc_pre.ib_map == next_mod3(desc_map.ib_map))
        else $error("IFFT buffers: rotation broken");
    end
    if (rst_n && pre_start) begin
      assert (!map_reading)
        else $error("DFT started before the mapper released its buffer");
      assert (desc_pre.kind == KIND_DATA && !desc_pre.zero)
        else $error("DFT started for a symbol without data");
    end
  end
`endif

endmodule
