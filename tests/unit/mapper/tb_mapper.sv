// ============================================================================
// tb_mapper.sv
// Unit testbench for ulmod_mapper with buffer models
// ============================================================================

module tb_mapper;
  import ulmod_pkg::*;

  localparam int PERIOD     = PERIOD_SHORT;
  localparam int MAX_PERIOD = 256;
  localparam int MAX_IMAGE  = 64;
  localparam int DESC_BITS  = $bits(desc_t);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Control word: [31] late descriptor, [25:24] load buffer (3 = none),
  // [23:16] image, [12:0] flush cycle (0 = none)
  logic [DESC_BITS-1:0] stim_pre  [MAX_PERIOD];
  logic [DESC_BITS-1:0] stim_map  [MAX_PERIOD];
  logic [31:0]          stim_ctrl [MAX_PERIOD];
  logic [63:0]          images    [MAX_IMAGE*1024];
  int                   periods;
  int                   log_file;

  desc_t       desc_pre;
  desc_t       desc_map;
  logic        period_start;
  logic        flush;

  logic        rs_wr_en;
  logic [1:0]  rs_wr_buf;
  logic [9:0]  rs_wr_addr;
  logic [63:0] rs_wr_data;
  logic        rd_en;
  logic [1:0]  rd_buf;
  logic [9:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [1:0]  wr_buf;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_done;
  logic        map_done;

  ulmod_mapper u_dut (
    .clk          (clk),
    .rst_core_n   (rst_n),
    .core_rst_n   (rst_n),
    .scan_mode    (1'b0),
    .period_start (period_start),
    .flush        (flush),
    .desc_pre     (desc_pre),
    .desc_map     (desc_map),
    .rs_wr_en     (rs_wr_en),
    .rs_wr_buf    (rs_wr_buf),
    .rs_wr_addr   (rs_wr_addr),
    .rs_wr_data   (rs_wr_data),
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

  // --------------------------------------------------------------------------
  // Buffer models: data two cycles after the request, held until the next read
  // --------------------------------------------------------------------------

  logic [63:0] precoder [3][1024];
  logic [63:0] macro_out;
  logic [63:0] wrapper_out;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      macro_out <= precoder[rd_buf][rd_addr];
    end
    wrapper_out <= macro_out;
    if (rs_wr_en) begin
      precoder[rs_wr_buf][rs_wr_addr] <= rs_wr_data;
    end
  end

  assign rd_data = wrapper_out;

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int period_index;
  int cycle;

  always_ff @(posedge clk) begin
    if (rst_n && period_index >= 0) begin
      if (rs_wr_en) begin
        $fdisplay(log_file, "R %0d %0d %0d %016h", period_index, cycle, rs_wr_addr, rs_wr_data);
        if (rs_wr_buf != desc_pre.pb_in) begin
          $fdisplay(log_file, "X %0d rs buffer %0d", period_index, rs_wr_buf);
        end
      end
      if (wr_en) begin
        $fdisplay(log_file, "W %0d %0d %0d %016h", period_index, cycle, wr_addr, wr_data);
        if (wr_buf != desc_map.ib_map) begin
          $fdisplay(log_file, "X %0d ifft buffer %0d", period_index, wr_buf);
        end
      end
      if (rd_en) begin
        if (rd_buf != desc_map.pb_end) begin
          $fdisplay(log_file, "X %0d read buffer %0d", period_index, rd_buf);
        end
        if (rs_wr_en && rs_wr_buf == rd_buf) begin
          $fdisplay(log_file, "X %0d read and RS write on one buffer", period_index);
        end
        $fdisplay(log_file, "D %0d %0d %0d", period_index, cycle, rd_addr);
      end
      if (rd_done) begin
        $fdisplay(log_file, "E %0d %0d rd_done", period_index, cycle);
      end
      if (map_done) begin
        $fdisplay(log_file, "E %0d %0d map_done", period_index, cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence of periods
  // --------------------------------------------------------------------------

  initial begin
    string directory;
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    if (!$value$plusargs("periods=%d", periods)) begin
      $fatal(1, "no +periods");
    end
    $readmemh({directory, "/desc_pre.hex"}, stim_pre);
    $readmemh({directory, "/desc_map.hex"}, stim_map);
    $readmemh({directory, "/control.hex"}, stim_ctrl);
    $readmemh({directory, "/images.hex"}, images);
    log_file = $fopen({directory, "/rtl.log"}, "w");
    $fdisplay(log_file, "B %0d", DESC_BITS);

    period_index = -1;
    cycle        = 0;
    period_start = 1'b0;
    flush        = 1'b0;
    desc_pre     = '0;
    desc_map     = '0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int p = 0; p < periods; p++) begin
      logic [1:0] load_buffer;
      logic [7:0] image;
      logic [12:0] flush_cycle;
      logic        late;

      late        = stim_ctrl[p][31];
      load_buffer = stim_ctrl[p][25:24];
      image       = stim_ctrl[p][23:16];
      flush_cycle = stim_ctrl[p][12:0];

      if (load_buffer != 2'd3) begin
        for (int w = 0; w < 1024; w++) begin
          precoder[load_buffer][w] = images[int'(image) * 1024 + w];
        end
      end

      // Descriptors advance at the edge that starts or ends period_start
      period_index <= p;
      cycle        <= 0;
      period_start <= 1'b1;
      if (!late) begin
        desc_pre <= stim_pre[p];
        desc_map <= stim_map[p];
      end
      @(posedge clk);
      period_start <= 1'b0;
      if (late) begin
        desc_pre <= stim_pre[p];
        desc_map <= stim_map[p];
      end
      cycle <= 1;

      for (int c = 1; c < PERIOD; c++) begin
        flush <= (flush_cycle != 0) && (c == int'(flush_cycle));
        @(posedge clk);
        cycle <= c + 1;
      end
      flush <= 1'b0;
    end

    $fdisplay(log_file, "F");
    $fclose(log_file);
    $finish;
  end

endmodule
