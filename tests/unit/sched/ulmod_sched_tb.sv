// ============================================================================
// ulmod_sched_tb.sv
// Directed unit bench of the parser and scheduler
// ============================================================================

`timescale 1ns/1ps

module ulmod_sched_tb;
  import ulmod_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_async_n = 1'b0;
  logic rst_n;

  always #4.65 clk = ~clk;

  ulmod_reset_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_async_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  logic [31:0] tdata;
  logic        tuser;
  logic        tlast;
  logic        tvalid;
  logic        tready;
  logic        strobe;
  logic        pb_wr_en;
  logic [1:0]  pb_wr_buf;
  logic [9:0]  pb_wr_addr;
  logic [63:0] pb_wr_data;
  logic        tw_req;
  logic        tw_gnt;
  logic        tw_wr_en;
  logic [9:0]  tw_wr_addr;
  logic [31:0] tw_wr_data;
  logic        period_start;
  logic [12:0] period_cycle;
  logic        flush;
  logic        tx_start;
  desc_t       desc_pre;
  desc_t       desc_map;
  desc_t       desc_tx;
  logic        pre_start;
  logic        pre_abort;
  logic        pre_done;
  logic [4:0]  pre_exponent;
  logic        map_rd_done;
  logic        pre_clk_en;
  logic        ifft_clk_en;
  logic [3:0]  err_flags;

  ulmod_sched dut (
    .clk           (clk),
    .rst_core_n    (rst_async_n),
    .core_rst_n    (rst_n),
    .scan_mode     (1'b0),
    .s_axis_tdata  (tdata),
    .s_axis_tuser  (tuser),
    .s_axis_tlast  (tlast),
    .s_axis_tvalid (tvalid),
    .s_axis_tready (tready),
    .sf_strobe     (strobe),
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
    .err_fifo      (1'b0),
    .err_flags     (err_flags)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("CHECK FAIL at %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Precoder stub: DFT takes dft_cycles, unless the symbol is to hang
  // --------------------------------------------------------------------------

  int   dft_cycles = 5000;
  int   hang_symbol = -1;
  int   slow_symbol = -1;
  int   slow_cycles = 0;
  int   dft_count;
  int   dft_symbol = -1;
  logic dft_busy = 1'b0;
  int   model_errors = 0;

  // A listed symbol's DFT holds its pre_done back to the cycle in which
  // period_cycle reaches the listed value
  int   finish_symbol [$];
  int   finish_cycle [$];

  // Each symbol's DFT reports its own exponent, so a missed capture shows
  function automatic logic [4:0] exponent_of(input int symbol);
    return 5'(9 + symbol);
  endfunction

  assign tw_gnt       = tw_req & ~dft_busy_read;
  assign pre_exponent = exponent_of(dft_symbol);

  // The stub reads twiddles every fourth cycle of a DFT and grants only
  // between reads
  logic dft_busy_read;

  assign dft_busy_read = dft_busy & (dft_count % 4 == 1);

  function automatic bit finish_now(input int symbol);
    for (int f = 0; f < finish_symbol.size(); f++) begin
      if (finish_symbol[f] == symbol) begin
        return int'(period_cycle) + 1 == finish_cycle[f];
      end
    end
    return 1'b1;
  endfunction

  // An abort stops the DFT as a flush does. A start while busy is dropped,
  // as the precoder drops it.
  always_ff @(posedge clk) begin
    pre_done <= 1'b0;
    if (flush || pre_abort) begin
      dft_busy <= 1'b0;
    end else if (pre_start && dft_busy) begin
      model_errors <= model_errors + 1;
      $display("precoder model at %0t: start of symbol %0d while symbol %0d runs", $time,
               desc_pre.sym, dft_symbol);
    end else if (pre_start) begin
      dft_busy   <= (int'(desc_pre.sym) != hang_symbol);
      dft_count  <= (int'(desc_pre.sym) == slow_symbol) ? slow_cycles : dft_cycles;
      dft_symbol <= int'(desc_pre.sym);
      if (int'(desc_pre.sym) == hang_symbol) begin
        hang_symbol <= -1;
      end
      if (int'(desc_pre.sym) == slow_symbol) begin
        slow_symbol <= -1;
      end
    end else if (dft_busy && !tw_gnt) begin
      if (dft_count == 0) begin
        if (finish_now(dft_symbol)) begin
          pre_done <= 1'b1;
          dft_busy <= 1'b0;
          if (int'(desc_pre.sym) != dft_symbol) begin
            model_errors <= model_errors + 1;
            $display("precoder model at %0t: DFT of symbol %0d done in the period of symbol %0d",
                     $time, dft_symbol, desc_pre.sym);
          end
        end
      end else begin
        dft_count <= dft_count - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mapper stub: reads for 1,100 cycles when desc_map names a buffer
  // --------------------------------------------------------------------------

  int map_count = 0;

  // A listed symbol's read ends in the cycle in which period_cycle reaches
  // the listed value, or never for -1
  int map_finish_symbol [$];
  int map_finish_cycle [$];

  function automatic bit map_finish_now(input int symbol);
    for (int f = 0; f < map_finish_symbol.size(); f++) begin
      if (map_finish_symbol[f] == symbol) begin
        return int'(period_cycle) + 1 == map_finish_cycle[f];
      end
    end
    return map_count == 1100;
  endfunction

  always_ff @(posedge clk) begin
    map_rd_done <= 1'b0;
    if (period_start) begin
      map_count <= 0;
    end else begin
      map_count <= map_count + 1;
      if (map_finish_now(int'(desc_map.sym)) && desc_map.active && !desc_map.zero
          && desc_map.kind != KIND_NONE) begin
        map_rd_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer models
  // --------------------------------------------------------------------------

  logic [63:0] buffer_word [3][1024];
  logic [31:0] twiddle_word [1024];
  int          twiddle_writes = 0;

  always_ff @(posedge clk) begin
    if (pb_wr_en) begin
      buffer_word[pb_wr_buf][pb_wr_addr] <= pb_wr_data;
    end
    if (tw_wr_en) begin
      twiddle_word[tw_wr_addr] <= tw_wr_data;
      twiddle_writes <= twiddle_writes + 1;
      if (!tw_req || !tw_gnt) begin
        $error("twiddle write without grant");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------

  logic [33:0] beats [$];
  bit          gaps = 1'b0;
  int          beats_sent = 0;

  function automatic logic [31:0] sample_word(input int subframe, input int symbol, input int index);
    return {16'(subframe * 1000 + symbol * 64 + index), 16'(index ^ 16'h5a5a)};
  endfunction

  task automatic push(input bit user, input bit last, input logic [31:0] data);
    beats.push_back({user, last, data});
  endtask

  task automatic push_nop();
    push(1, 1, 32'h0000_0000);
  endtask

  task automatic push_twiddle(input int half, input int n_prb, input int words = -1);
    int count;
    count = (words < 0) ? 3 * n_prb : words;
    push(1, count == 0, {4'h2, 1'(half), 16'd0, 11'(12 * n_prb)});
    for (int k = 0; k < count; k++) begin
      push(1, k == count - 1, {16'(half * 4096 + n_prb * 16), 16'(k)});
    end
  endtask

  task automatic push_subframe(input bit pusch, input int n_prb, input int start0, input int start1,
                               input bit srs, input bit shorten, input int subframe);
    push(1, 0, 32'h1000_0000);
    push(1, 0, {pusch, 7'(n_prb), 7'(start0), 7'(start1), 5'd20, 5'd18});
    push(1, 0, {9'd77, 5'd3, 1'b0, 1'b0, 4'd2, 4'd5, 4'(subframe), 4'd0});
    push(1, 0, {srs, shorten, 1'b1, 2'd1, 2'd0, 5'd3, 3'd2, 10'd9, 5'd17, 2'd0});
    push(1, 0, {8'd48, 8'd16, 8'd8, 8'd4});
    push(1, 1, {20'd0, 4'd3, 4'd2, 4'd2});
  endtask

  // length: -1 for the right length, else that many beats
  task automatic push_data(input int subframe, input int symbol, input int n_prb, input int length = -1);
    int count;
    count = (length < 0) ? 12 * n_prb : length;
    for (int j = 0; j < count; j++) begin
      push(0, j == count - 1, sample_word(subframe, symbol, j));
    end
  endtask

  task automatic push_subframe_data(input int subframe, input int n_prb, input bit short_last);
    for (int symbol = 0; symbol < 14; symbol++) begin
      if (symbol != 3 && symbol != 10 && !(symbol == 13 && short_last)) begin
        push_data(subframe, symbol, n_prb);
      end
    end
  endtask

  logic [33:0] current;

  always_ff @(posedge clk) begin
    if (tvalid && tready) begin
      void'(beats.pop_front());
      beats_sent <= beats_sent + 1;
    end
  end

  always_comb begin
    current = (beats.size() > 0) ? beats[0] : '0;
  end

  logic gap_now = 1'b0;

  always_ff @(posedge clk) begin
    gap_now <= gaps && ($urandom_range(0, 3) == 0);
  end

  // A held beat waits until its cycle
  int     hold_beat [$];
  longint hold_cycle [$];
  logic   held_now;

  always_comb begin
    held_now = 1'b0;
    for (int h = 0; h < hold_beat.size(); h++) begin
      if (beats_sent == hold_beat[h] && cycle < hold_cycle[h]) begin
        held_now = 1'b1;
      end
    end
  end

  assign tvalid = (beats.size() > 0) & ~gap_now & ~held_now;
  assign tuser  = current[33];
  assign tlast  = current[32];
  assign tdata  = current[31:0];

  // --------------------------------------------------------------------------
  // Strobe source
  // --------------------------------------------------------------------------

  logic strobe_q = 1'b0;

  assign strobe = strobe_q;

  task automatic pulse_strobe();
    @(negedge clk);
    strobe_q = 1'b1;
    @(negedge clk);
    strobe_q = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Descriptors seen by the output stage, one per period
  desc_t tx_log [$];
  int    tx_starts = 0;
  int    flushes = 0;
  longint cycle = 0;
  longint first_period_cycle = -1;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (period_start) begin
      tx_log.push_back(desc_tx);
      if (first_period_cycle < 0) begin
        first_period_cycle <= cycle;
      end
    end
    if (tx_start) begin
      tx_starts <= tx_starts + 1;
    end
    if (flush) begin
      flushes <= flushes + 1;
    end
  end

  // Data content at each DFT start: the first sample names its symbol
  int content_errors = 0;
  int dft_starts = 0;

  function automatic bit buffer_holds(input int buffer, input int symbol, input int n_prb);
    int subframe;
    int first;
    first = int'(buffer_word[buffer][0][31:16]);
    subframe = first / 1000;
    if ((first % 1000) / 64 != symbol) begin
      return 1'b0;
    end
    for (int w = 0; w < 6 * n_prb; w++) begin
      if (buffer_word[buffer][w] != {sample_word(subframe, symbol, 2 * w + 1),
                                     sample_word(subframe, symbol, 2 * w)}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (pre_start) begin
      dft_starts <= dft_starts + 1;
      if (!buffer_holds(int'(desc_pre.pb_in), int'(desc_pre.sym), int'(desc_pre.n_prb))) begin
        content_errors <= content_errors + 1;
        $display("content error: symbol %0d in buffer %0d", desc_pre.sym, desc_pre.pb_in);
      end
    end
  end

  // pre_abort must come in exactly those advance cycles in which a started
  // DFT has not reported done in an earlier cycle of its period, and in no
  // other cycle. A needed DFT that is not done by the end of the advance
  // cycle is zeroed and flagged there. One done in the advance cycle is
  // aborted as well, but keeps its symbol and exponent and raises no flag.
  // The advance cycle is the one before period_start.
  bit         abort_q = 1'b0;
  bit         running_q = 1'b0;
  bit         needed_q = 1'b0;
  bit         late_q = 1'b0;
  bit         start_q = 1'b0;
  bit         started_q = 1'b0;
  bit         err_data_q = 1'b0;
  bit         done_q [2] = '{1'b0, 1'b0};
  bit         start_seen = 1'b0;
  bit         done_seen = 1'b0;
  logic [4:0] exponent_q = '0;
  int         abort_errors = 0;
  int         abort_symbols [$];
  longint     abort_cycles [$];
  int         late_symbols [$];
  longint     late_cycles [$];
  longint     err_data_cycle = -1;
  int         done_at_advance [$];
  int         done_before_advance [$];
  int         start_at_advance [$];
  int         unstarted_symbols [$];
  int         start_symbols [$];
  longint     start_cycles [$];
  int         done_symbols [$];

  task automatic abort_error(input string what);
    abort_errors++;
    $display("abort monitor at %0t: %s", $time, what);
  endtask

  always @(posedge clk) begin
    if (period_start) begin
      start_seen = 1'b0;
      done_seen  = 1'b0;

      // Abort rule
      if (abort_q != running_q) begin
        abort_error($sformatf("pre_abort %0d at the advance of symbol %0d, DFT running %0d", abort_q,
                              desc_map.sym, running_q));
      end
      if (abort_q) begin
        abort_symbols.push_back(int'(desc_map.sym));
        abort_cycles.push_back(cycle - 1);
      end

      // Zeroing, flag and exponent of a needed DFT
      if (needed_q && late_q) begin
        late_symbols.push_back(int'(desc_map.sym));
        late_cycles.push_back(cycle - 1);
        if (!desc_map.zero) begin
          abort_error($sformatf("late DFT of symbol %0d not zeroed", desc_map.sym));
        end
        if (!err_flags[0]) begin
          abort_error($sformatf("err_flags[0] low after the late DFT of symbol %0d", desc_map.sym));
        end
        if (!started_q) begin
          unstarted_symbols.push_back(int'(desc_map.sym));
        end
        if (start_q) begin
          start_at_advance.push_back(int'(desc_map.sym));
        end
      end else if (needed_q) begin
        if (desc_map.zero) begin
          abort_error($sformatf("DFT of symbol %0d done in time but zeroed", desc_map.sym));
        end
        if (desc_map.exponent != exponent_of(int'(desc_map.sym))) begin
          abort_error($sformatf("exponent of symbol %0d is %0d, expected %0d", desc_map.sym,
                                desc_map.exponent, exponent_of(int'(desc_map.sym))));
        end
      end
      if (needed_q && done_q[0]) begin
        done_at_advance.push_back(int'(desc_map.sym));
        if (desc_map.exponent != exponent_q) begin
          abort_error($sformatf("exponent of symbol %0d not taken in the advance cycle", desc_map.sym));
        end
        if (err_flags[0] && !err_data_q) begin
          abort_error($sformatf("err_flags[0] raised by symbol %0d, done in the advance cycle",
                                desc_map.sym));
        end
      end
      if (done_q[1]) begin
        done_before_advance.push_back(int'(desc_map.sym));
      end
    end else if (abort_q) begin
      abort_error("pre_abort outside an advance cycle");
    end

    if (err_flags[0] && !err_data_q) begin
      err_data_cycle = cycle;
    end
    if (pre_start) begin
      start_symbols.push_back(int'(desc_pre.sym));
      start_cycles.push_back(cycle);
    end
    if (pre_done) begin
      done_symbols.push_back(int'(desc_pre.sym));
    end

    // State of the cycle that ends here
    abort_q    = pre_abort;
    running_q  = (start_seen || pre_start) && !done_seen;
    started_q  = start_seen || pre_start;
    start_q    = pre_start;
    needed_q   = (desc_pre.kind == KIND_DATA) && desc_pre.active && !desc_pre.zero;
    late_q     = !done_seen && !pre_done;
    exponent_q = pre_exponent;
    err_data_q = err_flags[0];
    done_q[1]  = done_q[0];
    done_q[0]  = pre_done;
    start_seen = start_seen || pre_start;
    done_seen  = done_seen || pre_done;
    if (flush || !rst_n) begin
      start_seen = 1'b0;
      done_seen  = 1'b0;
    end
  end

  // Index of a symbol's entry in a log, the first after the given cycle
  function automatic int find_after(input int symbols [$], input longint cycles [$], input int symbol,
                                    input longint after);
    for (int i = 0; i < symbols.size(); i++) begin
      if (symbols[i] == symbol && cycles[i] > after) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit same_list(input int found [$], input int expected [$]);
    if (found.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (found[i]) begin
      if (found[i] != expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string list_text(input int values [$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, (i > 0) ? " " : "", $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor log functions
  // --------------------------------------------------------------------------

  function automatic string kinds_of(input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < tx_log.size(); i++) begin
      case (tx_log[i].kind)
        KIND_DATA: text = {text, tx_log[i].zero ? "z" : "D"};
        KIND_DMRS: text = {text, "M"};
        KIND_SRS : text = {text, "S"};
        default  : text = {text, tx_log[i].active ? "-" : "."};
      endcase
    end
    return text;
  endfunction

  // First log entry that is symbol 0 of the first transmitted subframe
  function automatic int first_tx_index();
    for (int i = 0; i < tx_log.size(); i++) begin
      if (tx_log[i].cp_long && tx_log[i].sym == 4'd0) begin
        return i;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic reset_device(input int low_cycles);
    @(negedge clk);
    rst_async_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #1 rst_async_n = 1'b1;
    // A strobe counts from cycle e + 2 after the first edge e with the port high
    @(negedge clk);
  endtask

  // Strobes at the nominal grid with the given displacements (cycles)
  task automatic run_strobes(input int count, input int offsets [$]);
    longint origin;
    @(negedge clk);
    origin = cycle;
    pulse_strobe();
    for (int k = 1; k < count; k++) begin
      longint target;
      target = origin + 107520 * k + ((k < offsets.size()) ? offsets[k] : 0);
      while (cycle < target) @(negedge clk);
      pulse_strobe();
    end
    wait_cycles(107520);
  endtask

  task automatic test_basic();
    int offsets [$];
    int base;
    int edges;
    bit ok;

    // Reset release and the first ready cycle
    @(negedge clk);
    rst_async_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!tready, "tready low in reset");
    #2 rst_async_n = 1'b1;
    edges = 0;
    while (!tready) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
    check(edges == 4, $sformatf("tready rises at cycle e+3 (edges %0d)", edges));

    // Twiddles and two subframes of data, a third without PUSCH
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 10, 20, 0, 0, 0);
    push_subframe_data(0, 4, 0);
    push_subframe(1, 4, 30, 40, 1, 0, 1);
    push_subframe_data(1, 4, 1);
    push_subframe(0, 4, 0, 0, 0, 0, 2);
    wait_cycles(3000);
    gaps = 1'b1;
    run_strobes(5, offsets);

    base = first_tx_index();
    check(base == 3, $sformatf("symbol 0 reaches txout in period 3 (index %0d)", base));
    check(kinds_of(base, 14) == "DDDMDDDDDDMDDD", {"subframe 0 kinds ", kinds_of(base, 14)});
    check(kinds_of(base + 14, 14) == "DDDMDDDDDDMDDS", {"subframe 1 kinds ", kinds_of(base + 14, 14)});
    check(kinds_of(base + 28, 14) == "..............", {"subframe 2 kinds ", kinds_of(base + 28, 14)});
    check(tx_log[base + 1].prb_start == 7'd10 && tx_log[base + 8].prb_start == 7'd20, "slot PRB starts");
    check(tx_log[base].exponent == 5'd9, "exponent captured");
    check(tx_log[base + 14 + 13].level == 5'd17, "SRS level");
    check(tx_log[base + 3].level == 5'd18 && tx_log[base].level == 5'd20, "DMRS and data levels");
    check(tx_log[base].rs.cell_id == 9'd77 && tx_log[base + 14].rs.subframe == 4'd1, "RS fields");
    check(tx_log[base].cp_long && tx_log[base + 7].cp_long && !tx_log[base + 1].cp_long, "prefix length");
    check(tx_starts == 1, "one tx_start");
    check(dft_starts == 23, $sformatf("23 DFTs (%0d)", dft_starts));
    check(content_errors == 0, "buffer contents at every DFT start");
    check(err_flags == 4'b0000, $sformatf("no error flag (%b)", err_flags));
    ok = 1'b1;
    for (int k = 0; k < 12; k++) begin
      if (twiddle_word[k] != {16'(4 * 16), 16'(k)}) ok = 1'b0;
    end
    check(ok && twiddle_writes == 12, "twiddle table half 0");
    check(beats.size() == 0, "stream drained");
  endtask

  // Shift accounting against the rule of the interface document
  task automatic test_shift();
    int offsets [$];
    int expected [$];
    int remainder;
    int previous;
    int base;

    reset_device(4);
    offsets = '{0, -56, -56, -55, -54, -53, -52, -51, -50, -49, 256, -256, -256};
    remainder = 0;
    previous = 0;
    expected.push_back(0);
    for (int k = 1; k < offsets.size(); k++) begin
      int a;
      int q;
      a = remainder - 2 * (offsets[k] - previous);
      q = (a + 3 >= 0) ? (a + 3) / 7 : -((-(a + 3) + 6) / 7);
      if (q > 127) q = 127;
      if (q < -127) q = -127;
      remainder = a - 7 * q;
      previous = offsets[k];
      expected.push_back(q);
    end
    run_strobes(offsets.size(), offsets);
    base = first_tx_index();
    for (int k = 0; k < offsets.size() - 1; k++) begin
      check(int'(tx_log[base + 14 * k].shift) == expected[k],
            $sformatf("shift of subframe %0d: %0d, expected %0d", k, tx_log[base + 14 * k].shift,
                      expected[k]));
    end
    check(err_flags == 4'b0000, $sformatf("no error flag (%b)", err_flags));
    check(flushes == 0, "no flush");
  endtask

  // Strobe a given number of cycles after the previous one
  longint last_strobe = 0;

  task automatic strobe_at(input longint when);
    while (cycle < when) @(negedge clk);
    strobe_q = 1'b1;
    last_strobe = cycle;
    @(negedge clk);
    strobe_q = 1'b0;
  endtask

  task automatic strobe_after(input longint gap);
    strobe_at(last_strobe + gap);
  endtask

  // Missing, displaced and doubled strobes
  task automatic test_strobe_errors();
    int starts;

    reset_device(4);
    starts = tx_starts;

    // Missing: strobe 1 absent
    strobe_at(cycle + 10);
    wait_cycles(107520 + 300);
    check(flushes == 1 && err_flags[2], "missing strobe flushes");
    check(!desc_pre.active && !desc_map.active && !desc_tx.active, "descriptors retired");

    // Restart, then a strobe 300 cycles early
    strobe_at(cycle + 10);
    strobe_after(107520 - 300);
    wait_cycles(10);
    check(flushes == 2, "displaced strobe flushes");

    // Restart, then a doubled strobe
    strobe_at(cycle + 10);
    strobe_after(107520 - 20);
    strobe_after(30);
    wait_cycles(10);
    check(flushes == 3, "doubled strobe flushes");
    check(tx_starts - starts == 3, $sformatf("transmission restarted (%0d)", tx_starts - starts));

    // Window edges: -256 and +256 accepted, +257 flushes
    strobe_at(cycle + 10);
    strobe_after(107520 - 256);
    strobe_after(107520 + 512);
    wait_cycles(400);
    check(flushes == 3, "strobes at -256 and +256 accepted");
    strobe_after(107520 + 1);
    strobe_after(1);
    wait_cycles(20);
    check(flushes == 4, "strobe at +257 flushes");

    // A strobe in the cycle after the cause is ignored, the next restarts
    check(!dut.running, "strobe after the cause ignored");
    strobe_at(cycle + 5);
    wait_cycles(20);
    check(dut.running, "next strobe restarts");
  endtask

  // A second configuration waits while one is pending
  task automatic test_pending();
    int offsets [$];
    int base;
    longint held_start;
    int held;

    reset_device(4);
    push_nop();
    push_twiddle(0, 4);
    push_twiddle(1, 8);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    push_subframe_data(0, 4, 0);
    push_subframe(0, 4, 0, 0, 1, 1, 1);
    push_subframe(1, 8, 5, 6, 0, 1, 2);
    push_subframe_data(2, 8, 1);
    wait_cycles(3000);
    fork
      run_strobes(5, offsets);
      begin
        // the third SUBFRAME packet is held until subframe 1 starts
        held = 0;
        while (first_period_cycle < 0) @(posedge clk);
        repeat (107520) begin
          @(posedge clk);
          if (!tready) held++;
        end
      end
    join
    base = first_tx_index();
    check(kinds_of(base, 14) == "DDDMDDDDDDMDDD", {"subframe 0 kinds ", kinds_of(base, 14)});
    check(kinds_of(base + 14, 14) == "-------------S", {"subframe 1 kinds ", kinds_of(base + 14, 14)});
    check(kinds_of(base + 28, 14) == "DDDMDDDDDDMDD-", {"subframe 2 kinds ", kinds_of(base + 28, 14)});
    check(tx_log[base + 28].tw_half == 1'b1 && tx_log[base + 28].n_prb == 7'd8, "subframe 2 uses half 1");
    check(held > 10000, $sformatf("stream held while a set is pending (%0d cycles)", held));
    check(content_errors == 0, "buffer contents");
    check(err_flags == 4'b0000, $sformatf("no error flag (%b)", err_flags));
  endtask

  // A half is released at the period boundary whether or not its last DFT runs
  task automatic test_release();
    int offsets [$];
    int base;

    reset_device(4);
    hang_symbol = 12;
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 0, 0, 0, 1, 0);
    push_subframe_data(0, 4, 1);
    push_subframe(1, 6, 0, 0, 0, 0, 1);
    push_twiddle(0, 6);
    push_subframe_data(1, 6, 0);
    push_subframe(1, 6, 0, 0, 0, 0, 2);
    push_subframe_data(2, 6, 0);
    wait_cycles(3000);
    run_strobes(4, offsets);
    base = first_tx_index();
    check(kinds_of(base, 14) == "DDDMDDDDDDMDz-", {"subframe 0 kinds ", kinds_of(base, 14)});
    check(kinds_of(base + 14, 14) == "..............", {"subframe 1 without PUSCH ", kinds_of(base + 14, 14)});
    check(kinds_of(base + 28, 14) == "DDDMDDDDDDMDDD", {"subframe 2 kinds ", kinds_of(base + 28, 14)});
    check(err_flags[0] && err_flags[1] && !err_flags[2], $sformatf("flags 0 and 1 (%b)", err_flags));
    check(beats.size() == 0, "stream never hangs");

    // A flush releases a half that a waiting write needs
    reset_device(4);
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    push_subframe_data(0, 4, 0);
    push_twiddle(0, 5);
    push_nop();
    wait_cycles(3000);
    strobe_at(cycle + 10);
    wait_cycles(50000);
    check(beats.size() > 0, "write to a locked half waits");
    strobe_at(cycle + 10);
    wait_cycles(400);
    check(flushes > 0 && beats.size() == 0, "flush releases the half");
  endtask

  // Core reset in the middle of a SUBFRAME packet
  task automatic test_reset_recovery();
    int offsets [$];
    int base;

    reset_device(4);
    push(1, 0, 32'h1000_0000);
    push(1, 0, {1'b1, 7'd4, 7'd0, 7'd0, 5'd20, 5'd18});
    wait_cycles(20);
    reset_device(3);
    push(1, 0, 32'h1000_0000);
    push(1, 0, {1'b1, 7'd3, 7'd0, 7'd0, 5'd20, 5'd18});
    push(1, 1, 32'h0000_0000);
    push_data(9, 0, 4);
    push_twiddle(0, 4);
    push_data(9, 1, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    push_subframe_data(0, 4, 0);
    wait_cycles(3000);
    run_strobes(2, offsets);
    base = first_tx_index();
    check(kinds_of(base, 14) == "DDDMDDDDDDMDDD", {"subframe after reset ", kinds_of(base, 14)});
    check(content_errors == 0, "buffer contents");
    check(err_flags == 4'b0000, $sformatf("no error flag (%b)", err_flags));
  endtask

  // Short, long, missing and extra data symbols
  task automatic test_data_errors();
    int offsets [$];
    int base;

    reset_device(4);
    push_nop();
    push_twiddle(1, 4);
    push_subframe(1, 4, 0, 0, 1, 0, 0);
    push_data(0, 0, 4);
    push_data(0, 1, 4, 47);
    push_data(0, 2, 4, 49);
    push_data(0, 4, 4);
    push_data(0, 5, 4);
    push_data(0, 6, 4);
    push_data(0, 7, 4);
    push_data(0, 8, 4);
    push_data(0, 9, 4);
    push_data(0, 11, 4);
    push_data(0, 12, 4);
    push_data(0, 13, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 1);
    push_data(1, 0, 4);
    push_data(1, 1, 4);
    wait_cycles(3000);
    run_strobes(3, offsets);
    base = first_tx_index();
    check(kinds_of(base, 14) == "DzzMDDDDDDMDDS", {"short and long symbols ", kinds_of(base, 14)});
    check(kinds_of(base + 14, 14) == "DDzMzzzzzzMzzz", {"missing symbols ", kinds_of(base + 14, 14)});
    check(err_flags == 4'b0001, $sformatf("data flag only (%b)", err_flags));
    check(beats.size() == 0, "extra symbol discarded");
  endtask

  // The last beat of a symbol may be transferred in the last cycle of its
  // period, one cycle later it is late
  task automatic test_deadline();
    int offsets [$];
    int base;
    int first_data;
    longint period1_end;

    reset_device(4);
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    first_data = beats.size();
    push_subframe_data(0, 4, 0);

    // Last cycles of periods 1 and 2, counted from the strobe
    wait_cycles(3000);
    strobe_at(cycle + 10);
    wait (first_period_cycle >= 0);
    period1_end = first_period_cycle + 7728 + 7672 - 1;
    hold_beat.push_back(first_data + 2 * 48 - 1);
    hold_cycle.push_back(period1_end);
    hold_beat.push_back(first_data + 3 * 48 - 1);
    hold_cycle.push_back(period1_end + 7672 + 1);
    wait_cycles(107520 + 20);
    strobe_after(107520);
    wait_cycles(107520);
    base = first_tx_index();
    check(kinds_of(base, 14) == "DDzMDDDDDDMDDD", {"deadline ", kinds_of(base, 14)});
    check(err_flags == 4'b0001, $sformatf("data flag (%b)", err_flags));
  endtask

  // First cycle of a period, counted from period 0 of the first subframe
  function automatic longint period_begin(input int period);
    longint begin_cycle;
    begin_cycle = first_period_cycle;
    for (int p = 0; p < period; p++) begin
      begin_cycle += (p % 14 == 0 || p % 14 == 7) ? 7728 : 7672;
    end
    return begin_cycle;
  endfunction

  // One late DFT: aborted at its period end, its symbol zeroed and flagged
  // there, and the next symbol's DFT started after the advance and done in
  // its own period. aborts lists every symbol with an abort at its advance.
  task automatic check_overrun(input int symbol, input string kinds, input int aborts [$]);
    int     base;
    int     next_start;
    longint late_cycle;

    base = first_tx_index();
    check(kinds_of(base, 14) == kinds, {"kinds ", kinds_of(base, 14)});
    check(late_symbols.size() == 1 && late_symbols[0] == symbol,
          $sformatf("one late DFT, of symbol %0d (%0d late)", symbol, late_symbols.size()));
    check(same_list(abort_symbols, aborts), $sformatf("aborts at the advance of symbols %s (%s)",
                                                      list_text(aborts), list_text(abort_symbols)));
    late_cycle = (late_cycles.size() > 0) ? late_cycles[0] : -1;
    check(late_cycle >= 0 && (late_cycle inside {abort_cycles}) && err_data_cycle == late_cycle + 1,
          $sformatf("err_flags[0] raised at the abort (abort in %0d, flag from %0d)", late_cycle,
                    err_data_cycle));
    check(err_flags == 4'b0001, $sformatf("data flag only (%b)", err_flags));
    next_start = find_after(start_symbols, start_cycles, symbol + 1, late_cycle);
    check(next_start >= 0 && start_cycles[next_start] < late_cycle + 7672
          && ((symbol + 1) inside {done_symbols}),
          $sformatf("DFT of symbol %0d started after the abort and done", symbol + 1));
    check(done_symbols.size() == dft_starts - 1 && !(symbol inside {done_symbols}),
          $sformatf("every DFT but the late one done in its period (%0d of %0d)", done_symbols.size(),
                    dft_starts));
    check(content_errors == 0, "buffer contents at every DFT start");
    check(beats.size() == 0, "stream drained");
  endtask

  // Offset of a symbol's DFT start from the first cycle of its period
  function automatic longint start_offset(input int symbol);
    int index;
    index = find_after(start_symbols, start_cycles, symbol, -1);
    if (index < 0) begin
      return -1;
    end
    return start_cycles[index] - period_begin(symbol + 1);
  endfunction

  // DFTs done one cycle before the advance and in the advance cycle are in
  // time; one held past its period end is late. The DFT done in the advance
  // cycle is aborted there, keeps its symbol and exponent and raises no flag.
  task automatic test_dft_deadline();
    int     offsets [$];
    int     base;
    longint abort_cycle;
    int     next_start;

    reset_device(4);
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    push_subframe_data(0, 4, 0);

    // Symbols 1 and 2 have short periods for their DFTs, symbol 5 overruns
    finish_symbol = '{1, 2};
    finish_cycle  = '{7671, 7670};
    slow_symbol   = 5;
    slow_cycles   = 12000;
    wait_cycles(3000);
    run_strobes(2, offsets);

    check(done_at_advance.size() == 1 && done_at_advance[0] == 1, "symbol 1 done in the advance cycle");
    check(done_before_advance.size() == 1 && done_before_advance[0] == 2,
          "symbol 2 done one cycle before the advance");

    // Done in the advance cycle
    base = first_tx_index();
    abort_cycle = (abort_symbols.size() > 0 && abort_symbols[0] == 1) ? abort_cycles[0] : -1;
    check(abort_cycle == period_begin(2) + 7672 - 1,
          $sformatf("symbol 1 aborted in its advance cycle (%0d)", abort_cycle));
    check(!tx_log[base + 1].zero && tx_log[base + 1].exponent == exponent_of(1),
          $sformatf("symbol 1 kept, exponent %0d", tx_log[base + 1].exponent));
    check(err_data_cycle > abort_cycle + 1, "no data flag from symbol 1");
    next_start = find_after(start_symbols, start_cycles, 2, abort_cycle);
    check(next_start >= 0 && start_cycles[next_start] - period_begin(3) == start_offset(1)
          && start_offset(1) > 0,
          $sformatf("DFT of symbol 2 started at offset %0d, as symbol 1 at %0d", start_offset(2),
                    start_offset(1)));
    check_overrun(5, "DDDMDzDDDDMDDD", '{1, 5});
  endtask

  // A needed DFT that never starts is zeroed and flagged without an abort.
  // One started in the advance cycle itself is aborted there.
  task automatic test_dft_unstarted();
    int offsets [$];
    int base;

    reset_device(4);
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    push_subframe_data(0, 4, 0);

    // Symbol 5 waits for a read of symbol 4 that never ends, and symbol 8
    // for one that ends two cycles before its advance
    map_finish_symbol = '{4, 7};
    map_finish_cycle  = '{-1, 7669};
    wait_cycles(3000);
    run_strobes(2, offsets);

    base = first_tx_index();
    check(kinds_of(base, 14) == "DDDMDzDDzDMDDD", {"kinds ", kinds_of(base, 14)});
    check(same_list(unstarted_symbols, '{5}),
          {"symbol 5 never started (", list_text(unstarted_symbols), ")"});
    check(same_list(start_at_advance, '{8}),
          {"symbol 8 started in its advance cycle (", list_text(start_at_advance), ")"});
    check(same_list(late_symbols, '{5, 8}), {"symbols 5 and 8 late (", list_text(late_symbols), ")"});
    check(same_list(abort_symbols, '{8}), {"abort for symbol 8 alone (", list_text(abort_symbols), ")"});
    check(late_cycles.size() > 0 && err_data_cycle == late_cycles[0] + 1,
          $sformatf("err_flags[0] raised at the advance of symbol 5 (flag from %0d)", err_data_cycle));
    check(err_flags == 4'b0001, $sformatf("data flag only (%b)", err_flags));
    check(start_offset(6) inside {[1:7671]} && start_offset(9) inside {[1:7671]}
          && (6 inside {done_symbols}) && (9 inside {done_symbols}),
          "DFTs of symbols 6 and 9 started and done in their periods");
    check(done_symbols.size() == dft_starts - 1,
          $sformatf("every started DFT but symbol 8 done (%0d of %0d)", done_symbols.size(), dft_starts));
    check(content_errors == 0, "buffer contents at every DFT start");
    check(beats.size() == 0, "stream drained");
  endtask

  // Twelve gapless TWIDDLE packets into the free half pause the DFT of
  // symbol 5 for 2,796 cycles, so it misses its period
  task automatic test_twiddle_overrun();
    int offsets [$];
    int sizes [$];
    int header;
    int words;

    reset_device(4);
    push_nop();
    push_twiddle(0, 4);
    push_subframe(1, 4, 0, 0, 0, 0, 0);
    for (int symbol = 0; symbol < 7; symbol++) begin
      if (symbol != 3) push_data(0, symbol, 4);
    end
    header = beats.size();
    sizes = '{90, 64, 96, 96, 72, 72, 72, 90, 72, 64, 64, 80};
    words = 0;
    foreach (sizes[k]) begin
      push_twiddle(1, sizes[k]);
      words += 3 * sizes[k];
    end
    for (int symbol = 7; symbol < 14; symbol++) begin
      if (symbol != 10) push_data(0, symbol, 4);
    end

    // The first header waits for the DFT of symbol 5 in period 6
    hold_beat.push_back(header);
    hold_cycle.push_back(64'h7fff_ffff_ffff_ffff);
    wait_cycles(3000);
    strobe_at(cycle + 10);
    wait (first_period_cycle >= 0);
    hold_cycle[0] = period_begin(6) + 1200;
    wait_cycles(107520 + 20);
    strobe_after(107520);
    wait_cycles(107520);

    check(twiddle_writes == 12 + words, $sformatf("twiddle words written (%0d)", twiddle_writes));
    check_overrun(5, "DDDMDzDDDDMDDD", '{5});
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    case (test_name)
      "basic"          : test_basic();
      "shift"          : test_shift();
      "strobe_errors"  : test_strobe_errors();
      "pending"        : test_pending();
      "release"        : test_release();
      "reset_recovery" : test_reset_recovery();
      "data_errors"    : test_data_errors();
      "deadline"       : test_deadline();
      "dft_deadline"   : test_dft_deadline();
      "dft_unstarted"  : test_dft_unstarted();
      "twiddle_overrun": test_twiddle_overrun();
      default          : begin
        $display("unknown test %s", test_name);
        failed++;
      end
    endcase
    check(abort_errors == 0, "abort monitor: pre_abort, zeroing, exponent and flag at every advance");
    check(model_errors == 0, "precoder model: every start while idle, every done in its period");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
