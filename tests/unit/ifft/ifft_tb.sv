// ============================================================================
// ifft_tb.sv
// Unit testbench: IFFT with three IFFT buffers
// ============================================================================

module ifft_tb
  import ulmod_pkg::*;
#(
  parameter int LANES = 2
);

  localparam int WORDS   = LANES / 2;
  localparam int BANK_AW = (WORDS == 2) ? 9 : 10;
  localparam int TIMEOUT = 20000;
  localparam int MAX_CASES = 64;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  desc_t                    desc;
  logic                     start;
  logic                     flush;
  logic                     done;
  logic                     rd_en;
  logic [1:0]               rd_buf;
  logic [WORDS*BANK_AW-1:0] rd_addr;
  logic [WORDS*64-1:0]      rd_data;
  logic                     wr_en;
  logic [1:0]               wr_buf;
  logic [WORDS*BANK_AW-1:0] wr_addr;
  logic [WORDS*64-1:0]      wr_data;

  ulmod_ifft #(
    .LANES (LANES)
  ) u_ifft (
    .clk     (clk),
    .rst_core_n (rst_n),
    .core_rst_n (rst_n),
    .scan_mode  (1'b0),
    .desc    (desc),
    .start   (start),
    .flush   (flush),
    .done    (done),
    .rd_en   (rd_en),
    .rd_buf  (rd_buf),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_buf  (wr_buf),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // --------------------------------------------------------------------------
  // Buffers, with a host port standing in for the mapper and txout
  // --------------------------------------------------------------------------

  logic                     host_en;
  logic                     host_we;
  logic [1:0]               host_buf;
  logic [9:0]               host_addr;
  logic [63:0]              host_wdata;
  logic [63:0]              host_rdata;
  logic [2:0][63:0]         narrow_rdata;
  logic [2:0][WORDS*64-1:0] wide_rdata;
  logic [1:0]               host_buf_q [2];
  logic [1:0]               rd_buf_q [2];

  for (genvar b = 0; b < 3; b++) begin : g_buf
    logic sel_host;
    logic sel_rd;
    logic sel_wr;

    assign sel_host = host_en & (host_buf == 2'(b));
    assign sel_rd   = rd_en & (rd_buf == 2'(b));
    assign sel_wr   = wr_en & (wr_buf == 2'(b));

    ulmod_ifft_buf #(
      .LANES (LANES)
    ) u_buf (
      .clk          (clk),
      .narrow_ce    (sel_host),
      .narrow_we    (host_we),
      .narrow_addr  (host_addr),
      .narrow_wdata (host_wdata),
      .narrow_rdata (narrow_rdata[b]),
      .wide_ce      (sel_rd | sel_wr),
      .wide_we      (sel_wr),
      .wide_addr    (sel_wr ? wr_addr : rd_addr),
      .wide_wdata   (wr_data),
      .wide_rdata   (wide_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(sel_rd && sel_wr)) else $fatal(1, "buffer %0d read and written in one cycle", b);
        assert (!(sel_host && (sel_rd || sel_wr))) else $fatal(1, "buffer %0d has two users", b);
      end
    end
  end

  always_ff @(posedge clk) begin
    host_buf_q[0] <= host_buf;
    host_buf_q[1] <= host_buf_q[0];
    rd_buf_q[0]   <= rd_buf;
    rd_buf_q[1]   <= rd_buf_q[0];
  end

  assign host_rdata = narrow_rdata[host_buf_q[1]];
  assign rd_data    = wide_rdata[rd_buf_q[1]];

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------

  logic [63:0] host_words [1024];

  task automatic host_write(input logic [1:0] buffer);
    for (int i = 0; i < 1024; i++) begin
      @(negedge clk);
      host_en    = 1'b1;
      host_we    = 1'b1;
      host_buf   = buffer;
      host_addr  = 10'(i);
      host_wdata = host_words[i];
    end
    @(negedge clk);
    host_en = 1'b0;
    host_we = 1'b0;
  endtask

  // Data of request i is on host_rdata two cycles after it is issued
  task automatic host_read(input logic [1:0] buffer);
    for (int i = 0; i < 1026; i++) begin
      @(negedge clk);
      if (i >= 2) begin
        host_words[i - 2] = host_rdata;
      end
      host_en   = (i < 1024);
      host_we   = 1'b0;
      host_buf  = buffer;
      host_addr = 10'(i);
    end
    @(negedge clk);
    host_en = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  logic [63:0] vectors [MAX_CASES * 1024];
  logic [63:0] marker [1024];
  string       input_file;
  string       output_file;
  int          cases;
  int          flush_case;
  int          handle;
  int          cycles;
  int          after_flush;

  task automatic run_ifft(input int limit, output int count);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    count = 1;
    while (!done && count < limit) begin
      @(negedge clk);
      count++;
    end
  endtask

  initial begin
    desc       = '0;
    start      = 1'b0;
    flush      = 1'b0;
    host_en    = 1'b0;
    host_we    = 1'b0;
    host_buf   = '0;
    host_addr  = '0;
    host_wdata = '0;

    if (!$value$plusargs("input=%s", input_file)) begin
      $fatal(1, "no +input file");
    end
    if (!$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "no +output file");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases count");
    end
    if (!$value$plusargs("flush_case=%d", flush_case)) begin
      flush_case = -1;
    end

    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "+cases must be 1 to %0d", MAX_CASES);
    end
    $readmemh(input_file, vectors);
    handle = $fopen(output_file, "w");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", output_file);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      // Buffer rotation as in the running symbol count
      desc.ib_map = 2'(c % 3);
      desc.ib_scr = 2'((c + 1) % 3);

      for (int i = 0; i < 1024; i++) begin
        marker[i]     = {32'(c), 22'd0, 10'(i)} ^ 64'h5a5a_0000_a5a5_0000;
        host_words[i] = marker[i];
      end
      host_write(2'((c + 2) % 3));
      for (int i = 0; i < 1024; i++) begin
        host_words[i] = vectors[c * 1024 + i];
      end
      host_write(desc.ib_map);

      // Abort one run in its third pass, then run again from fresh bins
      if (c == flush_case) begin
        run_ifft(2600 / WORDS, cycles);
        @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        after_flush = 0;
        repeat (40) begin
          @(negedge clk);
          if (rd_en || wr_en || done) begin
            after_flush++;
          end
        end
        if (after_flush != 0) begin
          $fatal(1, "case %0d: requests after flush", c);
        end
        for (int i = 0; i < 1024; i++) begin
          host_words[i] = vectors[c * 1024 + i];
        end
        host_write(desc.ib_map);
      end

      run_ifft(TIMEOUT, cycles);
      if (!done) begin
        $fatal(1, "case %0d: no done within %0d cycles", c, TIMEOUT);
      end
      $display("CASE %0d CYCLES %0d", c, cycles);

      repeat (3) begin
        @(negedge clk);
        if (rd_en || wr_en || done) begin
          $fatal(1, "case %0d: requests or done after done", c);
        end
      end

      host_read(desc.ib_map);
      for (int i = 0; i < 1024; i++) begin
        $fwrite(handle, "%016h\n", host_words[i]);
      end
      host_read(2'((c + 2) % 3));
      for (int i = 0; i < 1024; i++) begin
        if (host_words[i] !== marker[i]) begin
          $fatal(1, "case %0d: third buffer word %0d changed", c, i);
        end
      end
    end

    $fclose(handle);
    $display("DONE %0d cases", cases);
    $finish;
  end

endmodule
