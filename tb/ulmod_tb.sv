// ============================================================================
// ulmod_tb.sv
// Self-checking top-level testbench of ulmod
// ============================================================================

module ulmod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ulmod_pkg::*;

  // --------------------------------------------------------------------------
  // Case file layout
  // --------------------------------------------------------------------------

  localparam int          CASE_WORDS   = 1 << 19;
  localparam int          MAX_EVENTS   = 4096;
  localparam int          MAX_EPOCHS   = 64;
  localparam int          MAX_SPAN     = 16;
  localparam int          MAX_ERRORS   = 20;
  localparam int          SEG_ENTRIES  = 8;
  localparam int          SOFT_RANGES  = 4;
  localparam int          MAX_PROBES   = 16;
  localparam logic [63:0] CASE_MAGIC   = 64'h554C_4D4F_4443_0001;
  localparam logic [63:0] CASE_FILL    = 64'hDEAD_BEEF_DEAD_BEEF;

  // Stream entries
  localparam logic [3:0] ST_BEAT       = 4'h1;
  localparam logic [3:0] ST_NOT_BEFORE = 4'h2;
  localparam logic [3:0] ST_DEADLINE   = 4'h3;
  localparam logic [3:0] ST_HOLD       = 4'h4;
  localparam logic [3:0] ST_GAPS       = 4'h5;
  localparam logic [3:0] ST_SECTION    = 4'h6;
  localparam logic [3:0] ST_STOP       = 4'h7;
  localparam logic [3:0] ST_SPAN       = 4'h8;

  // Event entries
  localparam logic [3:0] EV_STROBE     = 4'h1;
  localparam logic [3:0] EV_RESET      = 4'h2;
  localparam logic [3:0] EV_FLAGS      = 4'h3;
  localparam logic [3:0] EV_ALLOW      = 4'h4;
  localparam logic [3:0] EV_END        = 4'h6;
  localparam logic [3:0] EV_PARAM      = 4'hF;

  // Segment flags
  localparam int SEG_FRESH      = 0;
  localparam int SEG_INHERIT    = 2;

  // s_axis_tready rises in cycle e + 3 after the first edge e with
  // rst_core_n high
  localparam int READY_CYCLE    = 3;

  logic [63:0] case_mem [CASE_WORDS];

  int unsigned stream_base;
  int unsigned stream_count;
  int unsigned event_base;
  int unsigned event_count;
  int unsigned segment_base;
  int unsigned segment_count;
  int unsigned word_base;
  int unsigned word_count;
  longint      watchdog_cycles;
  longint      initial_reset_ps;
  int unsigned figure_segment;
  int unsigned figure_first;
  int unsigned figure_words;
  logic [31:0] lfsr;

  string       test_name;
  string       case_file;
  real         period_ns;
  real         sample_phase_ns;
  logic        loaded;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                   clk_core;
  logic                   clk_sample;
  logic                   rst_core_n;
  logic                   rst_sample_n;
  logic [31:0]            s_axis_tdata;
  logic                   s_axis_tuser;
  logic                   s_axis_tlast;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   sf_strobe;
  logic                   strobe_pulse;
  logic                   reset_strobe;
  logic [3:0]             err_flags;
  logic [31:0]            fe_iq;
  logic                   fe_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign sf_strobe = strobe_pulse | reset_strobe;

  ulmod dut (
    .clk_core      (clk_core),
    .clk_sample    (clk_sample),
    .rst_core_n    (rst_core_n),
    .rst_sample_n  (rst_sample_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .sf_strobe     (sf_strobe),
    .err_flags     (err_flags),
    .fe_iq         (fe_iq),
    .fe_valid      (fe_valid),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  int     error_count;
  longint core_cycle;
  longint sample_cycle;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns core %0d sample %0d: %s", $realtime, core_cycle, sample_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [63:0] entry(input int unsigned base, input int unsigned index);
    return case_mem[base + index];
  endfunction

  // --------------------------------------------------------------------------
  // Case loading and clocks
  // --------------------------------------------------------------------------

  initial begin : setup
    loaded          = 1'b0;
    error_count     = 0;
    clk_core        = 1'b0;
    clk_sample      = 1'b0;
    rst_core_n      = 1'b1;
    rst_sample_n    = 1'b1;
    period_ns       = 0.0;

    // Both resets fall before the first clock edge, so that they act from a
    // random start state as well
    #0.001;
    rst_core_n      = 1'b0;
    rst_sample_n    = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("no +period_ns given");
      $display("BENCH FAIL");
      $finish;
    end

    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = CASE_FILL;
    end
    case_file = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_file, case_mem);
    if (case_mem[0] !== CASE_MAGIC) begin
      $display("case file %s missing or not a case file", case_file);
      $display("BENCH FAIL");
      $finish;
    end

    stream_base      = case_mem[1][63:32];
    stream_count     = case_mem[1][31:0];
    event_base       = case_mem[2][63:32];
    event_count      = case_mem[2][31:0];
    segment_base     = case_mem[3][63:32];
    segment_count    = case_mem[3][31:0];
    word_base        = case_mem[4][63:32];
    word_count       = case_mem[4][31:0];
    sample_phase_ns  = real'(case_mem[5][63:32]) / 1000.0;
    watchdog_cycles  = longint'(case_mem[5][31:0]);
    figure_segment   = case_mem[6][63:48];
    figure_first     = case_mem[6][47:24];
    figure_words     = case_mem[6][23:0];
    initial_reset_ps = longint'(case_mem[7][63:32]);
    lfsr             = case_mem[7][31:0];

    // The last entry of every section must have been read
    if (case_mem[word_base + (word_count + 1) / 2] !== CASE_MAGIC) begin
      $display("case file %s is truncated", case_file);
      $display("BENCH FAIL");
      $finish;
    end
    if (event_count > MAX_EVENTS) begin
      $display("case file %s has too many events", case_file);
      $display("BENCH FAIL");
      $finish;
    end

    $display("case %s: %0d stream entries, %0d events, %0d segments, %0d words",
             case_file, stream_count, event_count, segment_count, word_count);
    $display("clk_core %0.3f ns, clk_sample %0.3f ns, clk_sample phase %0.3f ns",
             period_ns, 3.5 * period_ns, sample_phase_ns);
    loaded = 1'b1;

    // clk_sample is exactly 3.5 times slower than clk_core
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(sample_phase_ns);
        forever begin
          clk_sample = ~clk_sample;
          #(period_ns * 1.75);
        end
      end
    join_none
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end


  always @(posedge clk_sample) begin
    sample_cycle <= sample_cycle + 1;
  end

  initial begin
    core_cycle   = 0;
    sample_cycle = 0;
  end

  // --------------------------------------------------------------------------
  // Resets and epochs
  // --------------------------------------------------------------------------

  // An epoch starts at each release of the core reset; stream and event times
  // count from the start of their epoch.
  int          epoch_count;
  longint      epoch_start [MAX_EPOCHS];
  logic        core_in_reset;
  logic        sample_in_reset;
  int          core_release_edges;

  logic        reset_go;
  logic        reset_busy;
  logic [3:0]  reset_flags;
  longint      reset_offset_ps;
  longint      reset_length_ps;
  longint      reset_skew_ps;
  logic        reset_with_strobe;
  int          reset_event;
  logic        jump_request;
  logic        jump_abandon;

  realtime     anchor_time [MAX_EVENTS];
  logic        event_fired [MAX_EVENTS];
  logic        event_anchored [MAX_EVENTS];
  int          event_tail [MAX_EVENTS];

  initial begin : reset_driver
    epoch_count     = 0;
    core_in_reset   = 1'b1;
    sample_in_reset = 1'b1;
    reset_busy      = 1'b0;
    reset_strobe    = 1'b0;
    jump_request    = 1'b0;
    jump_abandon    = 1'b0;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      event_fired[i]    = 1'b0;
      event_anchored[i] = 1'b0;
      event_tail[i]     = 0;
    end
    wait (loaded);

    // Power-on reset of both domains
    #(real'(initial_reset_ps) / 1000.0);
    rst_core_n      = 1'b1;
    rst_sample_n    = 1'b1;
    core_in_reset   = 1'b0;
    sample_in_reset = 1'b0;
    epoch_start[0]  = core_cycle;
    epoch_count     = 1;

    forever begin
      @(posedge clk_core);
      if (reset_go) begin
        reset_busy = 1'b1;
        #(real'(reset_offset_ps) / 1000.0);
        if (reset_flags[0]) begin
          rst_core_n    = 1'b0;
          core_in_reset = 1'b1;
          jump_abandon  = reset_flags[3];
          jump_request  = 1'b1;
        end
        if (reset_flags[1]) begin
          rst_sample_n    = 1'b0;
          sample_in_reset = 1'b1;
        end
        event_fired[reset_event] = 1'b1;

        // A strobe in the middle of a core reset must be ignored
        if (reset_with_strobe) begin
          fork
            begin
              #(real'(reset_length_ps) / 2000.0);
              @(negedge clk_core);
              reset_strobe = 1'b1;
              @(negedge clk_core);
              reset_strobe = 1'b0;
            end
          join_none
        end
        #(real'(reset_length_ps) / 1000.0);

        // With both domains in reset, the skew releases rst_sample_n later
        // (positive) or earlier (negative) than rst_core_n
        if (reset_flags[1] && reset_flags[0] && reset_skew_ps < 0) begin
          rst_sample_n    = 1'b1;
          sample_in_reset = 1'b0;
          #(real'(-reset_skew_ps) / 1000.0);
        end
        if (reset_flags[0]) begin
          rst_core_n    = 1'b1;
          core_in_reset = 1'b0;
          if (epoch_count < MAX_EPOCHS) begin
            epoch_start[epoch_count] = core_cycle;
          end
          epoch_count++;
        end
        anchor_time[reset_event]    = $realtime;
        event_anchored[reset_event] = 1'b1;
        if (reset_flags[1] && reset_flags[0] && reset_skew_ps > 0) begin
          #(real'(reset_skew_ps) / 1000.0);
        end
        if (reset_flags[1] && rst_sample_n === 1'b0) begin
          rst_sample_n    = 1'b1;
          sample_in_reset = 1'b0;
        end
        reset_busy = 1'b0;
        @(posedge clk_core);
      end
    end
  end

  function automatic logic epoch_due(input int epoch, input longint offset);
    if (epoch >= epoch_count || epoch >= MAX_EPOCHS) begin
      return 1'b0;
    end
    return core_cycle >= epoch_start[epoch] + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------

  int unsigned stream_ptr;
  int unsigned offered_entry;
  int unsigned driven_entry;
  int          source_epoch;
  int unsigned section_start [MAX_EPOCHS];
  logic        section_known [MAX_EPOCHS];
  longint      not_before;
  logic        not_before_set;
  logic [7:0]  gap_chance;
  logic        in_packet;
  logic        deadline_armed;
  longint      deadline_cycle;
  int          hold_strobe;
  int          hold_offset;
  int          strobe_count;
  longint      strobe_cycle [MAX_EVENTS];
  longint      beats_accepted;
  logic        source_stopped;

  // A span probe times one packet from its first to its last transfer
  logic        span_armed;
  logic        span_started;
  int          span_probe;
  int          span_reference;
  int          span_low;
  int          span_high;
  longint      span_first;
  longint      span_value [MAX_PROBES];
  logic        span_known [MAX_PROBES];

  initial begin
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = 1'b0;
    s_axis_tlast   = 1'b0;
    stream_ptr     = 0;
    offered_entry  = 0;
    driven_entry   = 0;
    hold_offset    = 0;
    source_epoch   = 0;
    not_before     = 0;
    not_before_set = 1'b0;
    gap_chance     = '0;
    in_packet      = 1'b0;
    deadline_armed = 1'b0;
    deadline_cycle = 0;
    hold_strobe    = 0;
    beats_accepted = 0;
    source_stopped = 1'b0;
    span_armed     = 1'b0;
    span_started   = 1'b0;
    for (int p = 0; p < MAX_PROBES; p++) begin
      span_known[p] = 1'b0;
      span_value[p] = 0;
    end
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      section_known[e] = 1'b0;
      section_start[e] = 0;
    end
    wait (loaded);
    for (int unsigned i = 0; i < stream_count; i++) begin
      logic [63:0] item;
      item = entry(stream_base, i);
      if (item[63:60] == ST_SECTION && item[15:0] < MAX_EPOCHS) begin
        section_known[item[15:0]] = 1'b1;
        section_start[item[15:0]] = i;
      end
    end
  end

  // The probe's span may differ from its reference's only by the given range
  function automatic void check_span(input longint span);
    span_armed = 1'b0;
    if (span_probe >= MAX_PROBES || span_reference >= MAX_PROBES) begin
      fail($sformatf("span probe %0d or its reference %0d out of range", span_probe, span_reference));
      return;
    end
    span_value[span_probe] = span;
    span_known[span_probe] = 1'b1;
    if (span_reference == span_probe) begin
      $display("span probe %0d: %0d cycles", span_probe, span);
    end else if (!span_known[span_reference]) begin
      fail($sformatf("span probe %0d: reference %0d not measured", span_probe, span_reference));
    end else if (span - span_value[span_reference] < span_low
                 || span - span_value[span_reference] > span_high) begin
      fail($sformatf("span probe %0d: %0d cycles, %0d more than probe %0d, expected %0d to %0d",
                     span_probe, span, span - span_value[span_reference], span_reference,
                     span_low, span_high));
    end else begin
      $display("span probe %0d: %0d cycles, %0d more than probe %0d", span_probe, span,
               span - span_value[span_reference], span_reference);
    end
  endfunction

  function automatic logic draw_gap();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return (gap_chance != 0) && (lfsr[7:0] < gap_chance);
  endfunction

  always @(posedge clk_core) begin : source
    logic        accepted;
    logic        holding;
    logic        blocked;
    logic [63:0] item;
    int          guard;

    accepted = loaded && s_axis_tvalid && s_axis_tready;
    holding  = s_axis_tvalid && !accepted;

    if (accepted) begin
      beats_accepted++;
      in_packet = !s_axis_tlast;
      // The beat went across in the cycle before this edge
      if (hold_strobe > 0) begin
        if (strobe_count < hold_strobe) begin
          fail($sformatf("stream entry %0d accepted before strobe %0d", offered_entry, hold_strobe));
        end else if (core_cycle - 1 < strobe_cycle[hold_strobe - 1] + hold_offset) begin
          fail($sformatf("stream entry %0d accepted in cycle %0d, held until cycle %0d", offered_entry,
                         core_cycle - 1, strobe_cycle[hold_strobe - 1] + hold_offset));
        end
      end
      hold_strobe = 0;
      if (s_axis_tlast) begin
        deadline_armed = 1'b0;
      end
      if (span_armed) begin
        if (!span_started) begin
          span_first   = core_cycle - 1;
          span_started = 1'b1;
        end
        if (s_axis_tlast) begin
          check_span(core_cycle - 1 - span_first);
        end
      end
      stream_ptr    = offered_entry + 1;
      s_axis_tvalid <= 1'b0;
    end

    // A core reset makes the source leave its section once the packet in
    // flight has ended, or at once when the case abandons it.
    if (jump_request && !holding && (!in_packet || jump_abandon)) begin
      jump_request   = 1'b0;
      source_epoch   = source_epoch + 1;
      in_packet      = 1'b0;
      deadline_armed = 1'b0;
      not_before_set = 1'b0;
      hold_strobe    = 0;
      source_stopped = 1'b0;
      if (span_armed) begin
        fail($sformatf("span probe %0d cut by a core reset", span_probe));
        span_armed = 1'b0;
      end
      if (source_epoch < MAX_EPOCHS && section_known[source_epoch]) begin
        stream_ptr = section_start[source_epoch] + 1;
      end else begin
        source_stopped = 1'b1;
      end
    end

    if (deadline_armed && core_cycle > deadline_cycle) begin
      fail($sformatf("stream entry %0d still not accepted at its deadline %0d", offered_entry, deadline_cycle));
      deadline_armed = 1'b0;
    end

    blocked = holding || source_stopped || !loaded;
    guard   = 0;
    while (!blocked && guard < 64) begin
      guard++;
      if (stream_ptr >= stream_count) begin
        source_stopped = 1'b1;
        blocked        = 1'b1;
      end else begin
        item = entry(stream_base, stream_ptr);
        case (item[63:60])
          ST_BEAT: begin
            if (not_before_set && !epoch_due(source_epoch, not_before)) begin
              blocked = 1'b1;
            end else if (draw_gap()) begin
              blocked = 1'b1;
            end else begin
              not_before_set = 1'b0;
              offered_entry  = stream_ptr;
              driven_entry   <= stream_ptr;
              s_axis_tdata   <= item[31:0];
              s_axis_tlast   <= item[32];
              s_axis_tuser   <= item[33];
              s_axis_tvalid  <= 1'b1;
              blocked        = 1'b1;
            end
          end
          ST_NOT_BEFORE: begin
            not_before     = longint'(item[47:0]);
            not_before_set = 1'b1;
            stream_ptr++;
          end
          ST_DEADLINE: begin
            if (source_epoch < epoch_count && source_epoch < MAX_EPOCHS) begin
              deadline_cycle = epoch_start[source_epoch] + longint'(item[47:0]);
              deadline_armed = 1'b1;
              stream_ptr++;
            end else begin
              blocked = 1'b1;
            end
          end
          ST_HOLD: begin
            hold_strobe = int'(item[15:0]);
            hold_offset = int'(item[31:16]);
            stream_ptr++;
          end
          ST_GAPS: begin
            gap_chance = item[7:0];
            stream_ptr++;
          end
          ST_SECTION: begin
            if (int'(item[15:0]) == source_epoch) begin
              stream_ptr++;
            end else begin
              blocked = 1'b1;
            end
          end
          ST_STOP: begin
            blocked = 1'b1;
          end
          ST_SPAN: begin
            span_armed     = 1'b1;
            span_started   = 1'b0;
            span_probe     = int'(item[47:40]);
            span_reference = int'(item[39:32]);
            span_low       = int'($signed(item[31:16]));
            span_high      = int'($signed(item[15:0]));
            stream_ptr++;
          end
          default: begin
            fail($sformatf("bad stream entry %0d: %h", stream_ptr, item));
            source_stopped = 1'b1;
            blocked        = 1'b1;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event engine: strobes, resets, flag checks and the end of the run
  // --------------------------------------------------------------------------

  int unsigned event_ptr;
  int          event_epoch;
  logic        event_waiting;
  logic        run_ended;
  logic [3:0]  allow_mask;

  initial begin
    strobe_pulse  = 1'b0;
    reset_go      = 1'b0;
    event_ptr     = 0;
    event_epoch   = 0;
    event_waiting = 1'b0;
    run_ended     = 1'b0;
    strobe_count  = 0;
    allow_mask    = '0;
  end

  always @(posedge clk_core) begin : events
    logic [63:0] item;
    logic [63:0] param;
    longint      when;

    strobe_pulse <= 1'b0;
    reset_go     <= 1'b0;

    if (event_waiting) begin
      if (!reset_go && !reset_busy) begin
        event_waiting = 1'b0;
        if (reset_flags[0]) begin
          event_epoch++;
          allow_mask <= '0;
        end
        event_ptr += 3;
      end
    end else if (loaded && !run_ended && epoch_count > 0) begin
      if (event_ptr >= event_count) begin
        fail("event list ends without an end entry");
        run_ended = 1'b1;
      end else begin
        item = entry(event_base, event_ptr);
        when = longint'(item[47:0]);
        case (item[63:60])
          EV_STROBE: begin
            if (epoch_due(event_epoch, when)) begin
              // A strobe placed on an exact cycle after a release must not slip
              if (item[59] && core_cycle > epoch_start[event_epoch] + when) begin
                fail($sformatf("strobe event %0d due in epoch cycle %0d, sent in %0d", event_ptr, when,
                               core_cycle - epoch_start[event_epoch]));
              end
              strobe_pulse <= 1'b1;
              strobe_cycle[strobe_count] = core_cycle;
              strobe_count++;
              anchor_time[event_ptr]    = $realtime;
              event_fired[event_ptr]    = 1'b1;
              event_anchored[event_ptr] = 1'b1;
              event_ptr++;
            end
          end
          EV_RESET: begin
            logic trigger;
            param = entry(event_base, event_ptr + 1);
            if (param[63:60] != EV_PARAM || entry(event_base, event_ptr + 2)[63:60] != EV_PARAM) begin
              fail($sformatf("reset event %0d has no parameters", event_ptr));
              run_ended = 1'b1;
            end
            if (item[58]) begin
              trigger = s_axis_tvalid && (driven_entry == int'(item[47:0]));
              if (!trigger && driven_entry > int'(item[47:0])) begin
                fail($sformatf("stream passed entry %0d before its reset (event %0d)", item[47:0], event_ptr));
                trigger = 1'b1;
              end
            end else begin
              trigger = epoch_due(event_epoch, when);
            end
            if (trigger) begin
              reset_flags     = item[59:56];
              reset_offset_ps = longint'(param[51:32]);
              reset_length_ps = longint'(param[31:0]);
              reset_skew_ps   = longint'($signed(entry(event_base, event_ptr + 2)[31:0]));
              reset_with_strobe = entry(event_base, event_ptr + 2)[32];
              reset_event     = event_ptr;
              event_tail[event_ptr] = int'(param[59:52]);
              reset_go      <= 1'b1;
              event_waiting = 1'b1;
            end
          end
          EV_FLAGS: begin
            if (epoch_due(event_epoch, when)) begin
              if (err_flags !== item[51:48]) begin
                fail($sformatf("err_flags %b, expected %b (event %0d)", err_flags, item[51:48], event_ptr));
              end
              event_ptr++;
            end
          end
          EV_ALLOW: begin
            if (epoch_due(event_epoch, when)) begin
              allow_mask <= item[51:48];
              event_ptr++;
            end
          end
          EV_END: begin
            if (epoch_due(event_epoch, when)) begin
              run_ended = 1'b1;
            end
          end
          default: begin
            fail($sformatf("bad event entry %0d: %h", event_ptr, item));
            run_ended = 1'b1;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core-side port checks
  // --------------------------------------------------------------------------

  logic [3:0] flags_before;

  initial begin
    flags_before       = '0;
    core_release_edges = 0;
  end

  always @(posedge clk_core) begin : core_checks
    // The first edge only starts the power-on reset
    if (loaded && core_cycle > 0) begin
      if (core_in_reset) begin
        core_release_edges = 0;
      end else if (core_release_edges < 1000) begin
        core_release_edges++;
      end

      // No transfer while the core or its reset tree is in reset. The count
      // is k + 1 at edge e + k, which samples cycle e + k - 1.
      if (core_in_reset || core_release_edges <= READY_CYCLE + 1) begin
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high during core reset");
        end
        if (err_flags !== 4'b0000) begin
          fail($sformatf("err_flags %b during core reset", err_flags));
        end
        flags_before = '0;
      end else begin
        if (core_release_edges == READY_CYCLE + 2 && s_axis_tready !== 1'b1) begin
          fail($sformatf("s_axis_tready not high in cycle e + %0d after the core reset", READY_CYCLE));
        end
        if ($isunknown({s_axis_tready, err_flags})) begin
          fail("unknown value on s_axis_tready or err_flags");
        end
        if ((flags_before & ~err_flags) != 0) begin
          fail($sformatf("err_flags fell from %b to %b without a core reset", flags_before, err_flags));
        end
        if ((err_flags & ~allow_mask) != 0) begin
          fail($sformatf("err_flags %b, only %b allowed here", err_flags, allow_mask));
        end
        flags_before = err_flags;
      end

      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going at core cycle %0d", core_cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Front-end checker
  // --------------------------------------------------------------------------

  // Each segment is one stretch of transmission. Word 0 of a segment leaves
  // at a clk_sample edge inside a time window after its base event, and word
  // i leaves i edges later. The window may hold more than one edge, so every
  // candidate edge is followed and the run fails when no candidate is left.
  // Windows are in tenths of a clk_core cycle.
  typedef enum logic [2:0] {
    FE_IDLE,
    FE_WAIT,
    FE_RUN,
    FE_TAIL,
    FE_SKIP,
    FE_DONE
  } fe_state_t;

  fe_state_t           fe_state;
  int unsigned         segment_index;
  int unsigned         seg_base_event;
  int unsigned         seg_rise_event;
  int unsigned         seg_offset;
  int unsigned         seg_words;
  int unsigned         seg_cut;
  longint              seg_soft_from [SOFT_RANGES];
  longint              seg_soft_to [SOFT_RANGES];
  longint              prev_edge_lo;
  longint              prev_edge_hi;
  logic [MAX_SPAN-1:0] prev_live;
  logic [3:0]          seg_flags;
  real                 seg_base_lo;
  real                 seg_base_hi;
  real                 seg_rise_lo;
  real                 seg_rise_hi;
  logic                seg_base_known;
  longint              seg_edge_lo;
  longint              seg_edge_hi;
  logic [MAX_SPAN-1:0] seg_live;
  int                  tail_exact;
  int                  tail_soft;
  realtime             last_edge_time;
  longint              figure_start_core;
  longint              figure_end_core;
  longint              figure_valid;
  logic                figure_counting;
  logic                figure_done;
  longint              valid_samples;

  initial begin
    fe_state          = FE_IDLE;
    segment_index     = 0;
    figure_counting   = 1'b0;
    figure_done       = 1'b0;
    figure_valid      = 0;
    valid_samples     = 0;
    figure_start_core = 0;
    figure_end_core   = 0;
    last_edge_time    = 0.0;
  end

  function automatic logic [31:0] fe_word(input int unsigned index);
    logic [63:0] pair;
    pair = case_mem[word_base + (index >> 1)];
    return index[0] ? pair[63:32] : pair[31:0];
  endfunction

  function automatic real tenths(input logic [31:0] value);
    return real'($signed(value)) / 10.0;
  endfunction

  task automatic load_segment();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] e;
    if (segment_index >= segment_count) begin
      fe_state = FE_DONE;
      return;
    end
    a = entry(segment_base, SEG_ENTRIES * segment_index);
    b = entry(segment_base, SEG_ENTRIES * segment_index + 1);
    c = entry(segment_base, SEG_ENTRIES * segment_index + 2);
    d = entry(segment_base, SEG_ENTRIES * segment_index + 3);
    for (int r = 0; r < SOFT_RANGES; r++) begin
      e = entry(segment_base, SEG_ENTRIES * segment_index + 4 + r);
      seg_soft_from[r] = longint'(e[63:32]);
      seg_soft_to[r]   = longint'(e[31:0]);
    end
    seg_flags      = a[59:56];
    seg_base_event = a[47:32];
    seg_offset     = a[31:0];
    seg_words      = b[63:32];
    seg_cut        = b[31:0];
    seg_base_lo    = tenths(c[63:32]);
    seg_base_hi    = tenths(c[31:0]);
    seg_rise_event = d[63:48];
    seg_rise_lo    = tenths({{8{d[47]}}, d[47:24]});
    seg_rise_hi    = tenths({{8{d[23]}}, d[23:0]});
    seg_live       = '0;
    seg_base_known = 1'b0;
    if (seg_flags[SEG_INHERIT]) begin
      seg_edge_lo    = prev_edge_lo;
      seg_edge_hi    = prev_edge_hi;
      seg_base_known = 1'b1;
    end
    if (seg_base_event >= MAX_EVENTS || seg_rise_event >= MAX_EVENTS) begin
      fail($sformatf("segment %0d is malformed", segment_index));
      fe_state = FE_DONE;
      return;
    end
    fe_state = FE_WAIT;
  endtask

  // A failed segment is left unchecked up to its cut, so that the next
  // transmission is still judged
  task automatic abandon_segment();
    fe_state  = (seg_cut < MAX_EVENTS) ? FE_SKIP : FE_DONE;
    tail_soft = 4;
  endtask

  task automatic next_segment();
    prev_edge_lo = seg_edge_lo;
    prev_edge_hi = seg_edge_hi;
    prev_live    = seg_live;
    segment_index++;
    load_segment();
  endtask

  // A cut ends the segment after a number of exact and then loose samples
  task automatic start_tail();
    tail_exact = event_tail[seg_cut] / 16;
    tail_soft  = event_tail[seg_cut] % 16;
    fe_state   = FE_TAIL;
    if (figure_counting && segment_index == figure_segment) begin
      fail("transmission cut inside the measured window");
      figure_counting = 1'b0;
    end
    if (tail_exact == 0 && tail_soft == 0) begin
      next_segment();
    end
  endtask

  // clk_sample edges whose time lies in the base window of the segment
  function automatic logic base_edges();
    real period_sample;
    real first;
    real last;
    if (seg_base_known) begin
      return 1'b1;
    end
    if (!event_anchored[seg_base_event]) begin
      return 1'b0;
    end
    period_sample = 3.5 * period_ns;
    first = anchor_time[seg_base_event] + seg_base_lo * period_ns - sample_phase_ns - 0.001;
    last  = anchor_time[seg_base_event] + seg_base_hi * period_ns - sample_phase_ns + 0.001;
    seg_edge_lo = longint'($ceil(first / period_sample));
    seg_edge_hi = longint'($floor(last / period_sample));
    if (seg_edge_hi < seg_edge_lo || seg_edge_hi - seg_edge_lo >= MAX_SPAN) begin
      fail($sformatf("segment %0d: base window holds %0d clk_sample edges", segment_index,
                     seg_edge_hi - seg_edge_lo + 1));
      seg_edge_hi = seg_edge_lo;
    end
    seg_base_known = 1'b1;
    return 1'b1;
  endfunction

  function automatic logic rise_in_window(input realtime launch);
    realtime origin;
    origin = anchor_time[seg_rise_event];
    return launch >= origin + seg_rise_lo * period_ns - 0.001
        && launch <= origin + seg_rise_hi * period_ns + 0.001;
  endfunction

  // Words that may be zero, where the flush cycle is not fixed exactly
  function automatic logic loose(input longint index);
    for (int r = 0; r < SOFT_RANGES; r++) begin
      if (index >= seg_soft_from[r] && index < seg_soft_to[r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic cut_seen();
    return seg_cut < MAX_EVENTS && event_fired[seg_cut];
  endfunction

  always @(posedge clk_sample) begin : frontend
    logic [31:0] iq;
    logic        valid;
    longint      launch_edge;
    realtime     launch_time;
    longint      index;
    logic        any_done;
    logic [31:0] expected;
    logic        matched;

    iq          = fe_iq;
    valid       = fe_valid;
    launch_edge = sample_cycle - 1;
    launch_time = last_edge_time;

    if (!loaded || sample_in_reset) begin
      // Judged only once the power-on reset has acted
      if (loaded && sample_cycle > 0) begin
        if (valid !== 1'b0 || iq !== 32'd0) begin
          fail($sformatf("fe_valid %b fe_iq %h during sample reset", valid, iq));
        end
      end
      if ((fe_state == FE_RUN || fe_state == FE_TAIL || fe_state == FE_SKIP) && cut_seen()) begin
        next_segment();
      end
    end else begin
      if ($isunknown({valid, iq})) begin
        fail($sformatf("unknown value at fe_valid %b fe_iq %h", valid, iq));
      end
      if (valid === 1'b1) begin
        valid_samples++;
      end

      if (fe_state == FE_IDLE) begin
        load_segment();
      end

      if (fe_state == FE_SKIP && cut_seen()) begin
        tail_soft--;
        if (tail_soft <= 0) begin
          next_segment();
        end
      end

      if (fe_state == FE_WAIT && cut_seen()) begin
        fail($sformatf("segment %0d: cut by event %0d before it started", segment_index, seg_cut));
        fe_state  = FE_SKIP;
        tail_soft = 4;
      end

      if (fe_state == FE_WAIT) begin
        if (valid === 1'b1) begin
          if (!event_anchored[seg_rise_event] || !base_edges()) begin
            fail($sformatf("segment %0d: fe_valid rose before events %0d and %0d", segment_index,
                           seg_base_event, seg_rise_event));
            abandon_segment();
          end else begin
            if (!rise_in_window(launch_time)) begin
              fail($sformatf("segment %0d: first sample left %0.1f cycles after event %0d, expected %0.1f to %0.1f",
                             segment_index, (launch_time - anchor_time[seg_rise_event]) / period_ns,
                             seg_rise_event, seg_rise_lo, seg_rise_hi));
            end
            for (int j = 0; j < MAX_SPAN; j++) begin
              if (seg_flags[SEG_INHERIT]) begin
                seg_live[j] = prev_live[j];
              end else if (seg_edge_lo + j <= seg_edge_hi) begin
                if (seg_flags[SEG_FRESH]) begin
                  seg_live[j] = (seg_edge_lo + j == launch_edge);
                end else begin
                  seg_live[j] = (seg_edge_lo + j <= launch_edge);
                end
              end
            end
            if (seg_live == '0) begin
              fail($sformatf("segment %0d: first sample left %0.1f cycles after event %0d, word 0 due %0.1f to %0.1f",
                             segment_index, (launch_time - anchor_time[seg_base_event]) / period_ns,
                             seg_base_event, seg_base_lo, seg_base_hi));
              abandon_segment();
            end else begin
              fe_state = FE_RUN;
            end
          end
        end else if (iq !== 32'd0) begin
          fail($sformatf("segment %0d: fe_iq %h with fe_valid low", segment_index, iq));
        end else if (event_anchored[seg_rise_event]
                     && launch_time > anchor_time[seg_rise_event] + seg_rise_hi * period_ns + 0.001) begin
          fail($sformatf("segment %0d: fe_valid still low %0.1f cycles after event %0d",
                         segment_index, (launch_time - anchor_time[seg_rise_event]) / period_ns,
                         seg_rise_event));
          abandon_segment();
        end
      end

      if (fe_state == FE_RUN) begin
        any_done = 1'b0;
        if (valid !== 1'b1) begin
          fail($sformatf("segment %0d: fe_valid low during transmission", segment_index));
        end
        for (int j = 0; j < MAX_SPAN; j++) begin
          if (seg_live[j]) begin
            index = launch_edge - (seg_edge_lo + j);
            if (index >= seg_words) begin
              any_done = 1'b1;
            end else begin
              expected = (index < 0) ? 32'd0 : fe_word(seg_offset + int'(index));
              if (iq !== expected && !(iq === 32'd0 && loose(index))) begin
                seg_live[j] = 1'b0;
                if (seg_live == '0) begin
                  fail($sformatf("segment %0d word %0d: fe_iq %h, expected %h (I %0d Q %0d, expected I %0d Q %0d)",
                                 segment_index, index, iq, expected,
                                 $signed(iq[31:16]), $signed(iq[15:0]),
                                 $signed(expected[31:16]), $signed(expected[15:0])));
                end
              end
            end
          end
        end

        // Throughput over whole subframes of the measured segment
        if (segment_index == figure_segment && figure_words > 0 && seg_live != '0) begin
          for (int j = 0; j < MAX_SPAN; j++) begin
            if (seg_live[j]) begin
              index = launch_edge - (seg_edge_lo + j);
              if (index == figure_first && !figure_counting && !figure_done) begin
                figure_counting   = 1'b1;
                figure_start_core = core_cycle;
                figure_valid      = 0;
              end
              if (index == figure_first + figure_words && figure_counting) begin
                figure_counting = 1'b0;
                figure_done     = 1'b1;
                figure_end_core = core_cycle;
              end
              break;
            end
          end
          if (figure_counting && valid === 1'b1) begin
            figure_valid++;
          end
        end

        if (seg_live == '0) begin
          abandon_segment();
        end else if (any_done) begin
          next_segment();
        end else if (cut_seen()) begin
          start_tail();
        end
      end else if (fe_state == FE_TAIL) begin

        // Tail after a cut: exact samples first, then zero or the expected word
        matched = (tail_exact == 0) && (iq === 32'd0);
        for (int j = 0; j < MAX_SPAN; j++) begin
          if (seg_live[j]) begin
            index = launch_edge - (seg_edge_lo + j);
            if (index >= 0 && index < seg_words && iq === fe_word(seg_offset + int'(index))) begin
              matched = 1'b1;
            end
          end
        end
        if (!matched) begin
          fail($sformatf("segment %0d: fe_iq %h after the cut is not the expected word%s", segment_index, iq,
                         (tail_exact == 0) ? " or zero" : ""));
        end
        if (tail_exact > 0) begin
          tail_exact--;
        end else begin
          tail_soft--;
        end
        if (tail_exact == 0 && tail_soft <= 0) begin
          next_segment();
        end
      end
    end

    last_edge_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // End of the run
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin : finish
    if (run_ended) begin
      if (segment_index < segment_count) begin
        fail($sformatf("run ended with segment %0d of %0d still open", segment_index, segment_count));
      end
      if (span_armed) begin
        fail($sformatf("run ended with span probe %0d still open", span_probe));
      end
      if (figure_words > 0) begin
        if (figure_done && figure_valid > 0) begin
          $display("FIGURE cycles_per_sample %0.4f",
                   real'(figure_end_core - figure_start_core) / real'(figure_valid));
          $display("measured %0d core cycles over %0d valid samples",
                   figure_end_core - figure_start_core, figure_valid);
        end else begin
          fail("throughput window was not completed");
        end
      end
      $display("%0d beats accepted, %0d strobes, %0d valid samples seen, %0d segments checked",
               beats_accepted, strobe_count, valid_samples, segment_index);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
