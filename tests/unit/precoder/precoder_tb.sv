// ============================================================================
// precoder_tb.sv
// Precoder unit testbench with kit SRAM models
// ============================================================================

module precoder_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ulmod_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks: the precoder on a gated clock, memories on the free one
  // --------------------------------------------------------------------------

  logic clk_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latch;
  logic clk_pre;

  always #5 clk_free = ~clk_free;

  always_latch begin
    if (!clk_free) begin
      gate_latch = gate_enable;
    end
  end

  assign clk_pre = clk_free & gate_latch;

  logic rst_n = 1'b0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  desc_t       desc;
  logic        start = 1'b0;
  logic        flush = 1'b0;
  logic        done;
  logic [4:0]  exponent;
  logic        rd_en;
  logic [1:0]  rd_buf;
  logic [9:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [1:0]  wr_buf;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;
  logic        tw_rd_en;
  logic [9:0]  tw_rd_addr;
  logic [31:0] tw_rd_data;
  logic        tw_req = 1'b0;
  logic        tw_gnt;

  ulmod_precoder dut (
    .clk        (clk_pre),
    .rst_core_n (rst_n),
    .core_rst_n (rst_n),
    .scan_mode  (1'b0),
    .desc       (desc),
    .start      (start),
    .flush      (flush),
    .abort      (1'b0),
    .done       (done),
    .exponent   (exponent),
    .rd_en      (rd_en),
    .rd_buf     (rd_buf),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_buf     (wr_buf),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .tw_rd_en   (tw_rd_en),
    .tw_rd_addr (tw_rd_addr),
    .tw_rd_data (tw_rd_data),
    .tw_req     (tw_req),
    .tw_gnt     (tw_gnt)
  );

  // --------------------------------------------------------------------------
  // Buffers and twiddle table, shared with the testbench port
  // --------------------------------------------------------------------------

  logic        tb_en = 1'b0;
  logic        tb_we = 1'b0;
  logic [1:0]  tb_buf = 2'd0;
  logic [9:0]  tb_addr = '0;
  logic [63:0] tb_wdata = '0;
  logic        tb_tw_we = 1'b0;
  logic [9:0]  tb_tw_addr = '0;
  logic [31:0] tb_tw_wdata = '0;

  logic [2:0][63:0] rdata;
  logic [1:0]       rd_buf_d1;
  logic [1:0]       rd_buf_d2;
  logic [1:0]       tb_buf_d1;
  logic [1:0]       tb_buf_d2;

  for (genvar b = 0; b < 3; b++) begin : g_buf
    logic sel_rd;
    logic sel_wr;
    logic sel_tb;

    assign sel_rd = rd_en & (rd_buf == 2'(b));
    assign sel_wr = wr_en & (wr_buf == 2'(b));
    assign sel_tb = tb_en & (tb_buf == 2'(b));

    ulmod_sram_1024x64 u_mem (
      .clk   (clk_free),
      .ce    (sel_rd | sel_wr | sel_tb),
      .we    (sel_wr | (sel_tb & tb_we)),
      .addr  (sel_tb ? tb_addr : (sel_wr ? wr_addr : rd_addr)),
      .wdata (sel_tb ? tb_wdata : wr_data),
      .rdata (rdata[b])
    );

    always_ff @(posedge clk_free) begin
      if (rst_n) begin
        assert ($countones({sel_rd, sel_wr, sel_tb}) <= 1)
          else $error("buffer %0d: two users in one cycle", b);
      end
    end
  end

  always_ff @(posedge clk_free) begin
    rd_buf_d1 <= rd_buf;
    rd_buf_d2 <= rd_buf_d1;
    tb_buf_d1 <= tb_buf;
    tb_buf_d2 <= tb_buf_d1;
  end

  assign rd_data = rdata[rd_buf_d2];

  ulmod_sram_1024x32 u_table (
    .clk   (clk_free),
    .ce    (tw_rd_en | tb_tw_we),
    .we    (tb_tw_we),
    .addr  (tb_tw_we ? tb_tw_addr : tw_rd_addr),
    .wdata (tb_tw_wdata),
    .rdata (tw_rd_data)
  );

  always_ff @(posedge clk_free) begin
    if (rst_n) begin
      assert (!(tw_rd_en && tb_tw_we))
        else $error("twiddle table: read and write in one cycle");
    end
  end

  // The third buffer belongs to other units during a DFT
  logic [1:0] spare_buf = 2'd2;

  always_ff @(posedge clk_free) begin
    if (rst_n) begin
      assert (!(rd_en && rd_buf == spare_buf) && !(wr_en && wr_buf == spare_buf))
        else $error("precoder used the buffer that is neither pb_in nor pb_scr");
    end
  end

  // --------------------------------------------------------------------------
  // Case file and results
  // --------------------------------------------------------------------------

  int          case_file;
  int          out_file;
  int          cases;
  int          cycle;
  int          errors;
  string       case_path;
  string       out_path;

  always_ff @(posedge clk_free) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle  = 0;
    errors = 0;
  end

  // Requests change on the falling edge, away from every sampling edge
  task automatic step();
    @(negedge clk_free);
  endtask

  task automatic buffer_write(input logic [1:0] which, input int address, input logic [63:0] data);
    step();
    tb_en    = 1'b1;
    tb_we    = 1'b1;
    tb_buf   = which;
    tb_addr  = 10'(address);
    tb_wdata = data;
    step();
    tb_en = 1'b0;
    tb_we = 1'b0;
  endtask

  task automatic buffer_read(input logic [1:0] which, input int address, output logic [63:0] data);
    step();
    tb_en   = 1'b1;
    tb_we   = 1'b0;
    tb_buf  = which;
    tb_addr = 10'(address);
    step();
    tb_en = 1'b0;
    step();
    step();
    data = rdata[which];
  endtask

  task automatic table_write(input int address, input logic [31:0] data);
    tb_tw_we    = 1'b1;
    tb_tw_addr  = 10'(address);
    tb_tw_wdata = data;
    step();
    tb_tw_we = 1'b0;
  endtask

  // Clock gated with tw_req raised: the grant must follow at once
  task automatic gated_grant(input int other);
    step();
    gate_enable = 1'b0;
    repeat (4) step();
    tw_req = 1'b1;
    #1;
    if (!tw_gnt) begin
      $display("BENCH ERROR no twiddle grant while the clock is gated");
      errors++;
    end
    table_write(other * 512 + 1, 32'h1234_5678);
    step();
    tw_req      = 1'b0;
    gate_enable = 1'b1;
    repeat (2) step();
  endtask

  task automatic run_case(input int index);
    int          n_prb;
    int          half;
    int          pb_in;
    int          pb_scr;
    int          pb_end;
    int          pause_at;
    int          pause_len;
    int          flush_at;
    int          gated;
    int          size;
    int          start_cycle;
    int          finish;
    int          paused;
    int          junk_address;
    int          waited;
    int          done_cycle;
    int          unused;
    logic [63:0] word;

    unused = $fscanf(case_file, "%d %d %d %d %d %d %d %d %d",
                     n_prb, half, pb_in, pb_scr, pb_end, pause_at, pause_len, flush_at, gated);
    size = 12 * n_prb;

    // Input into pb_in, junk in the other buffers
    for (int w = 0; w < size / 2; w++) begin
      unused = $fscanf(case_file, "%h", word);
      buffer_write(2'(pb_in), w, word);
      buffer_write(2'(pb_scr), w, {$urandom, $urandom});
      buffer_write(2'(3 - pb_in - pb_scr), w, {$urandom, $urandom});
    end

    // This half of the table, junk in the other
    for (int k = 0; k < size / 4; k++) begin
      unused = $fscanf(case_file, "%h", word);
      step();
      table_write(half * 512 + k, word[31:0]);
      table_write((1 - half) * 512 + k, $urandom);
    end

    if (gated != 0) begin
      gated_grant(1 - half);
    end

    spare_buf = 2'(3 - pb_in - pb_scr);
    step();
    desc          = '0;
    desc.active   = 1'b1;
    desc.kind     = KIND_DATA;
    desc.n_prb    = 7'(n_prb);
    desc.tw_half  = 1'(half);
    desc.pb_in    = 2'(pb_in);
    desc.pb_scr   = 2'(pb_scr);
    desc.pb_end   = 2'(pb_end);
    start         = 1'b1;
    start_cycle   = cycle;
    step();
    start = 1'b0;

    // Run, with an optional twiddle-write pause and an optional flush; the
    // pause may outlast the DFT, whose last writes can land after tw_req rises
    finish       = 0;
    paused       = 0;
    waited       = 0;
    junk_address = 0;
    done_cycle   = 0;
    while (finish == 0 || tw_req) begin
      if (cycle - start_cycle == pause_at && pause_len > 0) begin
        tw_req = 1'b1;
      end
      if (tw_req) begin
        paused++;
        if (paused == pause_len) begin
          tw_req   = 1'b0;
          tb_tw_we = 1'b0;
        end else if (tw_gnt) begin
          tb_tw_we    = 1'b1;
          tb_tw_addr  = 10'((1 - half) * 512 + junk_address % 300);
          tb_tw_wdata = $urandom;
          junk_address++;
        end else begin
          waited++;
          tb_tw_we = 1'b0;
        end
      end else begin
        tb_tw_we = 1'b0;
      end
      if (flush_at > 0 && cycle - start_cycle == flush_at) begin
        flush = 1'b1;
      end
      step();
      tb_tw_we = 1'b0;
      if (flush) begin
        flush  = 1'b0;
        tw_req = 1'b0;
        finish = 2;
      end else if (finish == 0 && done) begin
        finish     = 1;
        done_cycle = cycle;
      end else if (finish == 0 && cycle - start_cycle > 20000) begin
        $display("BENCH ERROR case %0d: no done", index);
        errors++;
        finish = 3;
      end
    end

    step();
    if (finish == 1 && done) begin
      $display("BENCH ERROR case %0d: done longer than one cycle", index);
      errors++;
    end

    if (finish == 2) begin
      $fdisplay(out_file, "CASE %0d FLUSHED", index);
      repeat (20) step();
      if (rd_en || wr_en || tw_rd_en) begin
        $display("BENCH ERROR case %0d: activity after flush", index);
        errors++;
      end
      return;
    end

    $fdisplay(out_file, "CASE %0d EXPONENT %0d CYCLES %0d GRANTWAIT %0d",
              index, exponent, done_cycle - start_cycle, waited);
    repeat (2) step();
    for (int w = 0; w < size / 2; w++) begin
      buffer_read(2'(pb_end), w, word);
      $fdisplay(out_file, "%016h", word);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("BENCH ERROR missing +cases= or +out=");
      $finish;
    end
    case_file = $fopen(case_path, "r");
    out_file  = $fopen(out_path, "w");
    if (case_file == 0 || out_file == 0) begin
      $display("BENCH ERROR cannot open the case or result file");
      $finish;
    end
    void'($fscanf(case_file, "%d", cases));
    desc = '0;

    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    for (int i = 0; i < cases; i++) begin
      run_case(i);
    end

    $fdisplay(out_file, "END");
    $fclose(out_file);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
