// ============================================================================
// ulmod.sv
// Athlone-ULMOD top level: units, buffers and clock domains
// ============================================================================

module ulmod
  import ulmod_pkg::*;
#(
  parameter int IFFT_LANES = 2
) (
  input  logic                   clk_core,
  input  logic                   clk_sample,
  input  logic                   rst_core_n,
  input  logic                   rst_sample_n,

  input  logic [31:0]            s_axis_tdata,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  input  logic                   sf_strobe,
  output logic [3:0]             err_flags,

  output logic [31:0]            fe_iq,
  output logic                   fe_valid,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WORDS = IFFT_LANES / 2;
  localparam int BANK_AW = (WORDS == 2) ? 9 : 10;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic sample_rst_n;

  ulmod_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ulmod_reset_sync u_rst_sample (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_out_n (sample_rst_n)
  );

  // Retiming stage of the top level. The synchronizer outputs reach only the
  // retiming stages, one in each unit, so every region leaves reset on the
  // same edge.
  logic core_top_rst_n;

  ulmod_reset_stage u_rst_top (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .rst_sync_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_top_rst_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  desc_t       desc_pre;
  desc_t       desc_map;
  desc_t       desc_tx;
  logic        period_start;
  logic [12:0] period_cycle;
  logic        flush;
  logic        tx_start;
  logic        pre_start;
  logic        pre_abort;
  logic        pre_done;
  logic [4:0]  pre_exponent;
  logic        map_rd_done;
  logic        map_done;
  logic        ifft_start;
  logic        ifft_done;
  logic        pre_clk_en;
  logic        ifft_clk_en;
  logic        err_fifo;

  // Precoder buffer ports
  logic        pb_wr_en;
  logic [1:0]  pb_wr_buf;
  logic [9:0]  pb_wr_addr;
  logic [63:0] pb_wr_data;
  logic        pre_rd_en;
  logic [1:0]  pre_rd_buf;
  logic [9:0]  pre_rd_addr;
  logic [63:0] pre_rd_data;
  logic        pre_wr_en;
  logic [1:0]  pre_wr_buf;
  logic [9:0]  pre_wr_addr;
  logic [63:0] pre_wr_data;
  logic        rs_wr_en;
  logic [1:0]  rs_wr_buf;
  logic [9:0]  rs_wr_addr;
  logic [63:0] rs_wr_data;
  logic        map_rd_en;
  logic [1:0]  map_rd_buf;
  logic [9:0]  map_rd_addr;
  logic [63:0] map_rd_data;

  // Twiddle table ports
  logic        tw_req;
  logic        tw_gnt;
  logic        tw_wr_en;
  logic [9:0]  tw_wr_addr;
  logic [31:0] tw_wr_data;
  logic        tw_rd_en;
  logic [9:0]  tw_rd_addr;
  logic [31:0] tw_rd_data;

  // IFFT buffer ports
  logic                     map_wr_en;
  logic [1:0]               map_wr_buf;
  logic [9:0]               map_wr_addr;
  logic [63:0]              map_wr_data;
  logic                     tx_rd_en;
  logic [1:0]               tx_rd_buf;
  logic [9:0]               tx_rd_addr;
  logic [63:0]              tx_rd_data;
  logic                     ifft_rd_en;
  logic [1:0]               ifft_rd_buf;
  logic [WORDS*BANK_AW-1:0] ifft_rd_addr;
  logic [WORDS*64-1:0]      ifft_rd_data;
  logic                     ifft_wr_en;
  logic [1:0]               ifft_wr_buf;
  logic [WORDS*BANK_AW-1:0] ifft_wr_addr;
  logic [WORDS*64-1:0]      ifft_wr_data;

  // --------------------------------------------------------------------------
  // Parser and scheduler
  // --------------------------------------------------------------------------

  ulmod_sched u_sched (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .sf_strobe     (sf_strobe),
    .pb_wr_en      (pb_wr_en),
    .pb_wr_buf     (pb_wr_buf),
    .pb_wr_addr    (pb_wr_addr),
    .pb_wr_data    (pb_wr_data),
    .tw_req        (tw_req),
    .tw_gnt        (tw_gnt),
    .tw_wr_en      (tw_wr_en),
    .tw_wr_addr    (tw_wr_addr),
    .tw_wr_data    (tw_wr_data),
    .period_start  (period_start),
    .period_cycle  (period_cycle),
    .flush         (flush),
    .tx_start      (tx_start),
    .desc_pre      (desc_pre),
    .desc_map      (desc_map),
    .desc_tx       (desc_tx),
    .pre_start     (pre_start),
    .pre_abort     (pre_abort),
    .pre_done      (pre_done),
    .pre_exponent  (pre_exponent),
    .map_rd_done   (map_rd_done),
    .pre_clk_en    (pre_clk_en),
    .ifft_clk_en   (ifft_clk_en),
    .err_fifo      (err_fifo),
    .err_flags     (err_flags)
  );

  // --------------------------------------------------------------------------
  // Transform precoder, on its own gated clock
  // --------------------------------------------------------------------------

  logic clk_pre;
  logic pre_gate_en;
  logic ifft_gate_en;

  // Both gates stay open during a core reset, so that every register behind
  // them sees a clock edge while its reset is asserted and the unit's reset
  // stage sees its release edge, and in a flush cycle, so that a unit whose
  // stage has just gone inactive still aborts
  assign pre_gate_en  = pre_clk_en  | flush | ~core_top_rst_n;
  assign ifft_gate_en = ifft_clk_en | flush | ~core_top_rst_n;

  ulmod_clock_gate u_cg_pre (
    .clk     (clk_core),
    .enable  (pre_gate_en),
    .test_en (scan_en),
    .gclk    (clk_pre)
  );

  ulmod_precoder u_precoder (
    .clk        (clk_pre),
    .rst_core_n (rst_core_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .desc       (desc_pre),
    .start      (pre_start),
    .flush      (flush),
    .abort      (pre_abort),
    .done       (pre_done),
    .exponent   (pre_exponent),
    .rd_en      (pre_rd_en),
    .rd_buf     (pre_rd_buf),
    .rd_addr    (pre_rd_addr),
    .rd_data    (pre_rd_data),
    .wr_en      (pre_wr_en),
    .wr_buf     (pre_wr_buf),
    .wr_addr    (pre_wr_addr),
    .wr_data    (pre_wr_data),
    .tw_rd_en   (tw_rd_en),
    .tw_rd_addr (tw_rd_addr),
    .tw_rd_data (tw_rd_data),
    .tw_req     (tw_req),
    .tw_gnt     (tw_gnt)
  );

  // --------------------------------------------------------------------------
  // Reference-signal generator and subcarrier mapper
  // --------------------------------------------------------------------------

  ulmod_mapper u_mapper (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .period_start (period_start),
    .flush        (flush),
    .desc_pre     (desc_pre),
    .desc_map     (desc_map),
    .rs_wr_en     (rs_wr_en),
    .rs_wr_buf    (rs_wr_buf),
    .rs_wr_addr   (rs_wr_addr),
    .rs_wr_data   (rs_wr_data),
    .rd_en        (map_rd_en),
    .rd_buf       (map_rd_buf),
    .rd_addr      (map_rd_addr),
    .rd_data      (map_rd_data),
    .wr_en        (map_wr_en),
    .wr_buf       (map_wr_buf),
    .wr_addr      (map_wr_addr),
    .wr_data      (map_wr_data),
    .rd_done      (map_rd_done),
    .map_done     (map_done)
  );

  // --------------------------------------------------------------------------
  // IFFT, on its own gated clock
  // --------------------------------------------------------------------------

  logic clk_ifft;

  ulmod_clock_gate u_cg_ifft (
    .clk     (clk_core),
    .enable  (ifft_gate_en),
    .test_en (scan_en),
    .gclk    (clk_ifft)
  );

  assign ifft_start = map_done & desc_map.active;

  ulmod_ifft #(
    .LANES (IFFT_LANES)
  ) u_ifft (
    .clk        (clk_ifft),
    .rst_core_n (rst_core_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .desc       (desc_map),
    .start      (ifft_start),
    .flush      (flush),
    .done       (ifft_done),
    .rd_en      (ifft_rd_en),
    .rd_buf     (ifft_rd_buf),
    .rd_addr    (ifft_rd_addr),
    .rd_data    (ifft_rd_data),
    .wr_en      (ifft_wr_en),
    .wr_buf     (ifft_wr_buf),
    .wr_addr    (ifft_wr_addr),
    .wr_data    (ifft_wr_data)
  );

  // --------------------------------------------------------------------------
  // Output: prefix, rotation and the FIFO into clk_sample
  // --------------------------------------------------------------------------

  ulmod_txout u_txout (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .core_rst_n   (core_rst_n),
    .sample_rst_n (sample_rst_n),
    .scan_mode    (scan_mode),
    .period_start (period_start),
    .tx_start     (tx_start),
    .flush        (flush),
    .desc         (desc_tx),
    .rd_en        (tx_rd_en),
    .rd_buf       (tx_rd_buf),
    .rd_addr      (tx_rd_addr),
    .rd_data      (tx_rd_data),
    .fe_iq        (fe_iq),
    .fe_valid     (fe_valid),
    .err_fifo     (err_fifo)
  );

  // --------------------------------------------------------------------------
  // Precoder buffers
  // --------------------------------------------------------------------------

  logic [2:0][63:0] pb_rdata;
  logic [1:0]       pre_rd_buf_q [2];
  logic [1:0]       map_rd_buf_q [2];

  for (genvar b = 0; b < 3; b++) begin : g_pb
    logic        sel_stream;
    logic        sel_pre_rd;
    logic        sel_pre_wr;
    logic        sel_rs;
    logic        sel_map;
    logic        ce;
    logic        we;
    logic [9:0]  addr;
    logic [63:0] wdata;

    assign sel_stream = pb_wr_en  & (pb_wr_buf  == 2'(b));
    assign sel_pre_rd = pre_rd_en & (pre_rd_buf == 2'(b));
    assign sel_pre_wr = pre_wr_en & (pre_wr_buf == 2'(b));
    assign sel_rs     = rs_wr_en  & (rs_wr_buf  == 2'(b));
    assign sel_map    = map_rd_en & (map_rd_buf == 2'(b));

    assign ce    = sel_stream | sel_pre_rd | sel_pre_wr | sel_rs | sel_map;
    assign we    = sel_stream | sel_pre_wr | sel_rs;
    assign addr  = ({10{sel_stream}} & pb_wr_addr)
                 | ({10{sel_pre_rd}} & pre_rd_addr)
                 | ({10{sel_pre_wr}} & pre_wr_addr)
                 | ({10{sel_rs}}     & rs_wr_addr)
                 | ({10{sel_map}}    & map_rd_addr);
    assign wdata = ({64{sel_stream}} & pb_wr_data)
                 | ({64{sel_pre_wr}} & pre_wr_data)
                 | ({64{sel_rs}}     & rs_wr_data);

`ifndef SYNTHESIS
    // Each buffer has exactly one user in any cycle
    always_ff @(posedge clk_core) begin
      if (core_top_rst_n) begin
        assert ($countones({sel_stream, sel_pre_rd, sel_pre_wr, sel_rs, sel_map}) <= 1)
          else $error("precoder buffer %0d: two users in one cycle", b);
      end
    end
`endif

  end

  ulmod_sram_1024x64 u_prec_buf0 (
    .clk   (clk_core),
    .ce    (g_pb[0].ce),
    .we    (g_pb[0].we),
    .addr  (g_pb[0].addr),
    .wdata (g_pb[0].wdata),
    .rdata (pb_rdata[0])
  );

  ulmod_sram_1024x64 u_prec_buf1 (
    .clk   (clk_core),
    .ce    (g_pb[1].ce),
    .we    (g_pb[1].we),
    .addr  (g_pb[1].addr),
    .wdata (g_pb[1].wdata),
    .rdata (pb_rdata[1])
  );

  ulmod_sram_1024x64 u_prec_buf2 (
    .clk   (clk_core),
    .ce    (g_pb[2].ce),
    .we    (g_pb[2].we),
    .addr  (g_pb[2].addr),
    .wdata (g_pb[2].wdata),
    .rdata (pb_rdata[2])
  );

  always_ff @(posedge clk_core) begin
    pre_rd_buf_q[0] <= pre_rd_buf;
    pre_rd_buf_q[1] <= pre_rd_buf_q[0];
    map_rd_buf_q[0] <= map_rd_buf;
    map_rd_buf_q[1] <= map_rd_buf_q[0];
  end

  assign pre_rd_data = pb_rdata[pre_rd_buf_q[1]];
  assign map_rd_data = pb_rdata[map_rd_buf_q[1]];

  // --------------------------------------------------------------------------
  // IFFT buffers
  // --------------------------------------------------------------------------

  logic [2:0][63:0]          ib_narrow_rdata;
  logic [2:0][WORDS*64-1:0]  ib_wide_rdata;
  logic [1:0]                tx_rd_buf_q [2];
  logic [1:0]                ifft_rd_buf_q [2];

  for (genvar b = 0; b < 3; b++) begin : g_ib
    logic        sel_map;
    logic        sel_tx;
    logic        sel_rd;
    logic        sel_wr;

    assign sel_map = map_wr_en  & (map_wr_buf  == 2'(b));
    assign sel_tx  = tx_rd_en   & (tx_rd_buf   == 2'(b));
    assign sel_rd  = ifft_rd_en & (ifft_rd_buf == 2'(b));
    assign sel_wr  = ifft_wr_en & (ifft_wr_buf == 2'(b));

`ifndef SYNTHESIS
    always_ff @(posedge clk_core) begin
      if (core_top_rst_n) begin
        assert ($countones({sel_map, sel_tx, sel_rd | sel_wr}) <= 1)
          else $error("IFFT buffer %0d: two users in one cycle", b);
        assert (!(sel_rd && sel_wr))
          else $error("IFFT buffer %0d: read and write in one cycle", b);
      end
    end
`endif

  end

  ulmod_ifft_buf #(
    .LANES (IFFT_LANES)
  ) u_ifft_buf0 (
    .clk          (clk_core),
    .narrow_ce    (g_ib[0].sel_map | g_ib[0].sel_tx),
    .narrow_we    (g_ib[0].sel_map),
    .narrow_addr  (g_ib[0].sel_map ? map_wr_addr : tx_rd_addr),
    .narrow_wdata (map_wr_data),
    .narrow_rdata (ib_narrow_rdata[0]),
    .wide_ce      (g_ib[0].sel_rd | g_ib[0].sel_wr),
    .wide_we      (g_ib[0].sel_wr),
    .wide_addr    (g_ib[0].sel_wr ? ifft_wr_addr : ifft_rd_addr),
    .wide_wdata   (ifft_wr_data),
    .wide_rdata   (ib_wide_rdata[0])
  );

  ulmod_ifft_buf #(
    .LANES (IFFT_LANES)
  ) u_ifft_buf1 (
    .clk          (clk_core),
    .narrow_ce    (g_ib[1].sel_map | g_ib[1].sel_tx),
    .narrow_we    (g_ib[1].sel_map),
    .narrow_addr  (g_ib[1].sel_map ? map_wr_addr : tx_rd_addr),
    .narrow_wdata (map_wr_data),
    .narrow_rdata (ib_narrow_rdata[1]),
    .wide_ce      (g_ib[1].sel_rd | g_ib[1].sel_wr),
    .wide_we      (g_ib[1].sel_wr),
    .wide_addr    (g_ib[1].sel_wr ? ifft_wr_addr : ifft_rd_addr),
    .wide_wdata   (ifft_wr_data),
    .wide_rdata   (ib_wide_rdata[1])
  );

  ulmod_ifft_buf #(
    .LANES (IFFT_LANES)
  ) u_ifft_buf2 (
    .clk          (clk_core),
    .narrow_ce    (g_ib[2].sel_map | g_ib[2].sel_tx),
    .narrow_we    (g_ib[2].sel_map),
    .narrow_addr  (g_ib[2].sel_map ? map_wr_addr : tx_rd_addr),
    .narrow_wdata (map_wr_data),
    .narrow_rdata (ib_narrow_rdata[2]),
    .wide_ce      (g_ib[2].sel_rd | g_ib[2].sel_wr),
    .wide_we      (g_ib[2].sel_wr),
    .wide_addr    (g_ib[2].sel_wr ? ifft_wr_addr : ifft_rd_addr),
    .wide_wdata   (ifft_wr_data),
    .wide_rdata   (ib_wide_rdata[2])
  );

  always_ff @(posedge clk_core) begin
    tx_rd_buf_q[0]   <= tx_rd_buf;
    tx_rd_buf_q[1]   <= tx_rd_buf_q[0];
    ifft_rd_buf_q[0] <= ifft_rd_buf;
    ifft_rd_buf_q[1] <= ifft_rd_buf_q[0];
  end

  assign tx_rd_data   = ib_narrow_rdata[tx_rd_buf_q[1]];
  assign ifft_rd_data = ib_wide_rdata[ifft_rd_buf_q[1]];

  // --------------------------------------------------------------------------
  // Twiddle table: configuration writes take the port from DFT reads
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk_core) begin
    if (core_top_rst_n) begin
      assert (!(tw_wr_en && tw_rd_en)) else $error("twiddle table: read and write in one cycle");
    end
  end
`endif

  ulmod_sram_1024x32 u_twiddle (
    .clk   (clk_core),
    .ce    (tw_wr_en | tw_rd_en),
    .we    (tw_wr_en),
    .addr  (tw_wr_en ? tw_wr_addr : tw_rd_addr),
    .wdata (tw_wr_data),
    .rdata (tw_rd_data)
  );

endmodule
