// ============================================================================
// ulmod_sched.sv
// Packet parser and subframe scheduler
// ============================================================================

module ulmod_sched
  import ulmod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        sf_strobe,

  output logic        pb_wr_en,
  output logic [1:0]  pb_wr_buf,
  output logic [9:0]  pb_wr_addr,
  output logic [63:0] pb_wr_data,

  output logic        tw_req,
  input  logic        tw_gnt,
  output logic        tw_wr_en,
  output logic [9:0]  tw_wr_addr,
  output logic [31:0] tw_wr_data,

  output logic        period_start,
  output logic [12:0] period_cycle,
  output logic        flush,
  output logic        tx_start,
  output desc_t       desc_pre,
  output desc_t       desc_map,
  output desc_t       desc_tx,

  output logic        pre_start,
  output logic        pre_abort,
  input  logic        pre_done,
  input  logic [4:0]  pre_exponent,
  input  logic        map_rd_done,
  output logic        pre_clk_en,
  output logic        ifft_clk_en,

  input  logic        err_fifo,
  output logic [3:0]  err_flags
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

  // --------------------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        head_old;
  logic        old_left;
  logic        pop;

  ulmod_sched_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .mark          (period_start),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_old      (head_old),
    .old_left      (old_left)
  );

  // --------------------------------------------------------------------------
  // Period counter and strobe
  // --------------------------------------------------------------------------

  logic              running;
  logic              advance;
  logic              restart;
  logic [3:0]        symbol;
  logic              activate;
  logic signed [9:0] shift_value;
  logic              shift_valid;
  logic              shift_take;

  ulmod_sched_timing u_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .sf_strobe    (sf_strobe),
    .running      (running),
    .advance      (advance),
    .restart      (restart),
    .period_start (period_start),
    .period_cycle (period_cycle),
    .symbol       (symbol),
    .flush        (flush),
    .tx_start     (tx_start),
    .shift_value  (shift_value),
    .shift_valid  (shift_valid),
    .shift_take   (shift_take)
  );

  assign activate = restart | (advance & (symbol == 4'(SYMBOLS - 1)));

  // --------------------------------------------------------------------------
  // Configuration sets
  // --------------------------------------------------------------------------

  logic [5:1]      word_en;
  logic            commit_try;
  logic            commit_ok;
  logic [1:0]      tw_valid;
  logic [1:0][6:0] tw_size;
  logic            pend_valid;
  logic            pend_pusch_en;
  logic            pend_short;
  logic [6:0]      pend_n_prb;
  logic [1:0]      pend_match;
  logic            act_valid;
  logic            act_pusch_en;
  logic            act_pusch_ok;
  logic            act_short;
  logic            act_srs_en;
  logic            act_shorten;
  logic            act_tx;
  logic            act_half;
  logic            act_odd;
  logic [3:0]      act_last_data;
  logic [6:0]      act_n_prb;
  logic [6:0]      act_prb_start0;
  logic [6:0]      act_prb_start1;
  logic [4:0]      act_level_data;
  logic [4:0]      act_level_dmrs;
  logic [4:0]      act_level_srs;
  rs_cfg_t         act_rs;
  logic            err_mismatch;

  ulmod_sched_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_en        (word_en),
    .word_data      (head_data),
    .commit_try     (commit_try),
    .commit_ok      (commit_ok),
    .activate       (activate),
    .flush          (flush),
    .tw_valid       (tw_valid),
    .tw_size        (tw_size),
    .pend_valid     (pend_valid),
    .pend_pusch_en  (pend_pusch_en),
    .pend_short     (pend_short),
    .pend_n_prb     (pend_n_prb),
    .pend_match     (pend_match),
    .act_valid      (act_valid),
    .act_pusch_en   (act_pusch_en),
    .act_pusch_ok   (act_pusch_ok),
    .act_short      (act_short),
    .act_srs_en     (act_srs_en),
    .act_shorten    (act_shorten),
    .act_tx         (act_tx),
    .act_half       (act_half),
    .act_odd        (act_odd),
    .act_last_data  (act_last_data),
    .act_n_prb      (act_n_prb),
    .act_prb_start0 (act_prb_start0),
    .act_prb_start1 (act_prb_start1),
    .act_level_data (act_level_data),
    .act_level_dmrs (act_level_dmrs),
    .act_level_srs  (act_level_srs),
    .act_rs         (act_rs),
    .err_mismatch   (err_mismatch)
  );

  // --------------------------------------------------------------------------
  // Twiddle halves
  // --------------------------------------------------------------------------

  logic [10:0] header_size;
  logic        header_ok;
  logic [6:0]  header_n_prb;
  logic        write_begin;
  logic        write_done;
  logic        write_half;
  logic [6:0]  write_n_prb;
  logic [1:0]  locked;

  ulmod_sched_twiddle u_twiddle (
    .clk           (clk),
    .rst_n         (rst_n),
    .header_size   (header_size),
    .header_ok     (header_ok),
    .header_n_prb  (header_n_prb),
    .write_begin   (write_begin),
    .write_done    (write_done),
    .write_half    (write_half),
    .write_n_prb   (write_n_prb),
    .running       (running),
    .symbol        (symbol),
    .act_pusch_ok  (act_pusch_ok),
    .act_half      (act_half),
    .act_last_data (act_last_data),
    .pend_match    (pend_match),
    .pre_kind      (desc_pre.kind),
    .pre_half      (desc_pre.tw_half),
    .tw_valid      (tw_valid),
    .tw_size       (tw_size),
    .locked        (locked)
  );

  // --------------------------------------------------------------------------
  // Parser and data writer
  // --------------------------------------------------------------------------

  logic [1:0] cur_in;
  logic [1:0] next_in;
  logic       next_free;
  logic       past_ok;
  logic       past_writing;
  logic       parser_err_data;
  logic       parser_err_config;

  ulmod_sched_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_old      (head_old),
    .old_left      (old_left),
    .pop           (pop),
    .running       (running),
    .advance       (advance),
    .activate      (activate),
    .symbol        (symbol),
    .flush         (flush),
    .word_en       (word_en),
    .commit_try    (commit_try),
    .commit_ok     (commit_ok),
    .pend_valid    (pend_valid),
    .pend_pusch_en (pend_pusch_en),
    .pend_short    (pend_short),
    .pend_n_prb    (pend_n_prb),
    .act_pusch_en  (act_pusch_en),
    .act_short     (act_short),
    .act_n_prb     (act_n_prb),
    .header_size   (header_size),
    .header_ok     (header_ok),
    .header_n_prb  (header_n_prb),
    .locked        (locked),
    .write_begin   (write_begin),
    .write_done    (write_done),
    .write_half    (write_half),
    .write_n_prb   (write_n_prb),
    .tw_req        (tw_req),
    .tw_gnt        (tw_gnt),
    .tw_wr_en      (tw_wr_en),
    .tw_wr_addr    (tw_wr_addr),
    .tw_wr_data    (tw_wr_data),
    .cur_in        (cur_in),
    .next_in       (next_in),
    .next_free     (next_free),
    .pb_wr_en      (pb_wr_en),
    .pb_wr_buf     (pb_wr_buf),
    .pb_wr_addr    (pb_wr_addr),
    .pb_wr_data    (pb_wr_data),
    .past_ok       (past_ok),
    .past_writing  (past_writing),
    .err_data      (parser_err_data),
    .err_config    (parser_err_config)
  );

  // --------------------------------------------------------------------------
  // Descriptors and buffer rotation
  // --------------------------------------------------------------------------

  logic dft_running;
  logic map_reading;
  logic desc_err_data;

  ulmod_sched_desc u_desc (
    .clk            (clk),
    .rst_n          (rst_n),
    .running        (running),
    .advance        (advance),
    .period_start   (period_start),
    .symbol         (symbol),
    .flush          (flush),
    .act_valid      (act_valid),
    .act_tx         (act_tx),
    .act_pusch_ok   (act_pusch_ok),
    .act_srs_en     (act_srs_en),
    .act_shorten    (act_shorten),
    .act_half       (act_half),
    .act_odd        (act_odd),
    .act_n_prb      (act_n_prb),
    .act_prb_start0 (act_prb_start0),
    .act_prb_start1 (act_prb_start1),
    .act_level_data (act_level_data),
    .act_level_dmrs (act_level_dmrs),
    .act_level_srs  (act_level_srs),
    .act_rs         (act_rs),
    .shift_value    (shift_value),
    .shift_valid    (shift_valid),
    .shift_take     (shift_take),
    .past_ok        (past_ok),
    .past_writing   (past_writing),
    .desc_pre       (desc_pre),
    .desc_map       (desc_map),
    .desc_tx        (desc_tx),
    .pre_start      (pre_start),
    .pre_abort      (pre_abort),
    .pre_done       (pre_done),
    .pre_exponent   (pre_exponent),
    .map_rd_done    (map_rd_done),
    .pre_clk_en     (pre_clk_en),
    .ifft_clk_en    (ifft_clk_en),
    .cur_in         (cur_in),
    .next_in        (next_in),
    .next_free      (next_free),
    .dft_running    (dft_running),
    .map_reading    (map_reading),
    .err_data       (desc_err_data)
  );

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  ulmod_sched_errors u_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .err_data   (parser_err_data | desc_err_data),
    .err_config (parser_err_config | err_mismatch),
    .err_strobe (flush),
    .err_fifo   (err_fifo),
    .err_flags  (err_flags)
  );

`ifndef SYNTHESIS
  // Stream writes never meet a buffer that another unit still uses
  always_ff @(posedge clk) begin
    if (rst_n && pb_wr_en) begin
      assert (!(dft_running && (pb_wr_buf == desc_pre.pb_in || pb_wr_buf == desc_pre.pb_scr)))
        else $error("stream write into buffer %0d during its DFT", pb_wr_buf);
      assert (!(map_reading && pb_wr_buf == desc_map.pb_end))
        else $error("stream write into buffer %0d before the mapper read it", pb_wr_buf);
    end
  end
`endif

endmodule
