// ============================================================================
// ulmod_mapper.sv
// Reference-signal generator and subcarrier mapper
// ============================================================================

module ulmod_mapper
  import ulmod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        period_start,
  input  logic        flush,
  input  desc_t       desc_pre,
  input  desc_t       desc_map,
  output logic        rs_wr_en,
  output logic [1:0]  rs_wr_buf,
  output logic [9:0]  rs_wr_addr,
  output logic [63:0] rs_wr_data,
  output logic        rd_en,
  output logic [1:0]  rd_buf,
  output logic [9:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        wr_en,
  output logic [1:0]  wr_buf,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        rd_done,
  output logic        map_done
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

  // Descriptors are sampled one cycle after period_start, when they hold
  // the new period's values whichever edge advanced them
  logic begin_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_symbol <= 1'b0;
    end else begin
      begin_symbol <= period_start && !flush;
    end
  end

  // --------------------------------------------------------------------------
  // RS generation for desc_pre
  // --------------------------------------------------------------------------

  logic signed [11:0] first_pre;
  logic signed [11:0] first_map;

  ulmod_map_rsgen u_rsgen (
    .clk          (clk),
    .rst_n        (rst_n),
    .begin_symbol (begin_symbol),
    .flush        (flush),
    .desc         (desc_pre),
    .rs_wr_en     (rs_wr_en),
    .rs_wr_buf    (rs_wr_buf),
    .rs_wr_addr   (rs_wr_addr),
    .rs_wr_data   (rs_wr_data),
    .srs_first    (first_pre)
  );

  // The SRS position found with the sequence moves with the descriptor
  always_ff @(posedge clk) begin
    if (period_start) begin
      first_map <= first_pre;
    end
  end

  // --------------------------------------------------------------------------
  // Mapping pass for desc_map
  // --------------------------------------------------------------------------

  ulmod_map_pass u_pass (
    .clk          (clk),
    .rst_n        (rst_n),
    .begin_symbol (begin_symbol),
    .flush        (flush),
    .desc         (desc_map),
    .srs_first    (first_map),
    .rd_en        (rd_en),
    .rd_buf       (rd_buf),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_buf       (wr_buf),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_done      (rd_done),
    .map_done     (map_done)
  );

endmodule
