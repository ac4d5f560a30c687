// ============================================================================
// ulmod_txout.sv
// Output unit: prefix, rotation and the FIFO into clk_sample
// ============================================================================

module ulmod_txout
  import ulmod_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        core_rst_n,
  input  logic        sample_rst_n,
  input  logic        scan_mode,
  input  logic        period_start,
  input  logic        tx_start,
  input  logic        flush,
  input  desc_t       desc,
  output logic        rd_en,
  output logic [1:0]  rd_buf,
  output logic [9:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic [31:0] fe_iq,
  output logic        fe_valid,
  output logic        err_fifo
);

  // --------------------------------------------------------------------------
  // Reset retiming, one stage for each domain
  // --------------------------------------------------------------------------

  logic core_local_rst_n;
  logic sample_local_rst_n;

  ulmod_reset_stage u_rst_core_stage (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .rst_sync_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_local_rst_n)
  );

  ulmod_reset_stage u_rst_sample_stage (
    .clk        (clk_sample),
    .rst_port_n (rst_sample_n),
    .rst_sync_n (sample_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (sample_local_rst_n)
  );

  logic        item_valid;
  logic        item_sample;
  logic        item_first;
  logic        item_data;
  logic        item_half;
  logic        item_even;
  logic        reload;
  logic        reload_cp_long;
  logic [6:0]  reload_steps;

  // --------------------------------------------------------------------------
  // Slots and buffer reads
  // --------------------------------------------------------------------------

  ulmod_tx_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_local_rst_n),
    .period_start   (period_start),
    .tx_start       (tx_start),
    .flush          (flush),
    .desc           (desc),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_addr        (rd_addr),
    .item_valid     (item_valid),
    .item_sample    (item_sample),
    .item_first     (item_first),
    .item_data      (item_data),
    .item_half      (item_half),
    .item_even      (item_even),
    .reload         (reload),
    .reload_cp_long (reload_cp_long),
    .reload_steps   (reload_steps)
  );

  // --------------------------------------------------------------------------
  // Item delay to the cycle that the read data arrives
  // --------------------------------------------------------------------------

  logic [5:0] item_q [2];
  logic       slot_valid;
  logic       slot_sample;
  logic       slot_first;
  logic       slot_data;
  logic       slot_half;
  logic       slot_even;

  always_ff @(posedge clk_core or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      item_q[0] <= '0;
      item_q[1] <= '0;
    end else begin
      item_q[0] <= {item_valid, item_sample, item_first, item_data, item_half, item_even};
      item_q[1] <= item_q[0];
    end
  end

  assign {slot_valid, slot_sample, slot_first, slot_data, slot_half, slot_even} = item_q[1];

  // --------------------------------------------------------------------------
  // Sample and phasor for the rotation
  // --------------------------------------------------------------------------

  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic               sample_valid;
  logic               sample_even;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;

  always_ff @(posedge clk_core or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      sample_valid <= 1'b0;
      sample_even  <= 1'b0;
      sample_real  <= '0;
      sample_imag  <= '0;
    end else begin
      sample_valid <= slot_valid;
      sample_even  <= slot_even;
      if (slot_valid) begin
        if (!slot_data) begin
          sample_real <= '0;
          sample_imag <= '0;
        end else if (slot_half) begin
          sample_real <= rd_data[63:48];
          sample_imag <= rd_data[47:32];
        end else begin
          sample_real <= rd_data[31:16];
          sample_imag <= rd_data[15:0];
        end
      end
    end
  end

  ulmod_tx_phasor u_phasor (
    .clk            (clk_core),
    .rst_n          (core_local_rst_n),
    .reload         (reload),
    .reload_cp_long (reload_cp_long),
    .reload_steps   (reload_steps),
    .consume        (slot_valid & slot_sample),
    .consume_first  (slot_first),
    .cosine         (cosine),
    .sine           (sine)
  );

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic        rotated_valid;
  logic        rotated_even;
  logic [31:0] rotated;

  ulmod_tx_rotator u_rotator (
    .clk        (clk_core),
    .rst_n      (core_local_rst_n),
    .in_valid   (sample_valid),
    .in_even    (sample_even),
    .in_real    (sample_real),
    .in_imag    (sample_imag),
    .cosine     (cosine),
    .sine       (sine),
    .out_valid  (rotated_valid),
    .out_even   (rotated_even),
    .out_sample (rotated)
  );

  // --------------------------------------------------------------------------
  // FIFO into clk_sample
  // --------------------------------------------------------------------------

  ulmod_fifo u_fifo (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .core_rst_n   (core_local_rst_n),
    .sample_rst_n (sample_local_rst_n),
    .scan_mode    (scan_mode),
    .wr_en        (rotated_valid),
    .wr_even      (rotated_even),
    .wr_data      (rotated),
    .err_fifo     (err_fifo),
    .fe_iq        (fe_iq),
    .fe_valid     (fe_valid)
  );

endmodule
