// ============================================================================
// ulmod_tb_stepping_b.sv
// Clock-gate and exponent probe of stepping B
// ============================================================================

// The probe looks inside the design, which the sign-off bench must not do, so
// no design.json lists this file. make stepping-b-probe compiles it with the
// bench, and the bind at the end attaches it.
module ulmod_tb_stepping_b;

  localparam logic [63:0] PROBE_MAGIC = 64'h554C_4D4F_4450_0001;
  localparam int          PROBE_WORDS = 4096;
  localparam logic [3:0]  GATE_LOW    = 4'd0;
  localparam logic [3:0]  GATE_HIGH   = 4'd1;

  logic [63:0] probe_mem [PROBE_WORDS];
  string       probe_file;
  string       test_name;
  logic        probing;
  logic        finished;
  int unsigned window_count;
  int unsigned exponent_count;
  int unsigned window_index;
  int unsigned exponent_index;
  longint      checked_cycles;
  longint      expected_cycles;
  longint      low_cycles;
  int          mismatches;

  // --------------------------------------------------------------------------
  // Side file of the case
  // --------------------------------------------------------------------------

  initial begin : load
    int handle;
    probing         = 1'b0;
    finished        = 1'b0;
    window_count    = 0;
    exponent_count  = 0;
    window_index    = 0;
    exponent_index  = 0;
    checked_cycles  = 0;
    expected_cycles = 0;
    low_cycles      = 0;
    mismatches      = 0;
    if ($value$plusargs("test=%s", test_name)) begin
      probe_file = {"tests/cases/", test_name, "_probe.hex"};
      handle = $fopen(probe_file, "r");
      if (handle != 0) begin
        $fclose(handle);
        for (int i = 0; i < PROBE_WORDS; i++) begin
          probe_mem[i] = '0;
        end
        $readmemh(probe_file, probe_mem);
        window_count   = probe_mem[1][63:32];
        exponent_count = probe_mem[1][31:0];
        if (probe_mem[0] !== PROBE_MAGIC || 3 + window_count + exponent_count > PROBE_WORDS
            || probe_mem[2 + window_count + exponent_count] !== PROBE_MAGIC) begin
          ulmod_tb.fail($sformatf("probe file %s is malformed", probe_file));
        end else begin
          for (int w = 0; w < window_count; w++) begin
            expected_cycles += longint'(probe_mem[2 + w][23:0]) - longint'(probe_mem[2 + w][47:24]) + 1;
          end
          probing = 1'b1;
          $display("stepping B probe: %0d gate windows, %0d exponents from %s",
                   window_count, exponent_count, probe_file);
        end
      end else begin
        $display("stepping B probe: no %s, nothing to probe", probe_file);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gate enables and exponents
  // --------------------------------------------------------------------------

  function automatic void check_gate(input string name, input logic [3:0] expect_level,
                                     input logic level, input longint cycle);
    if ((expect_level == GATE_LOW && level !== 1'b0) || (expect_level == GATE_HIGH && level !== 1'b1)) begin
      mismatches++;
      ulmod_tb.fail($sformatf("stepping B probe: %s gate enable %b in cycle %0d of window %0d, expected %0d",
                              name, level, cycle, window_index, expect_level));
    end
  endfunction

  // Cycles count as the bench's events do, from the first release of the
  // core reset, and each edge judges the cycle that it ends
  always @(posedge ulmod_tb.clk_core) begin : watch
    logic [63:0] item;
    longint      cycle;
    logic        pre_level;
    logic        ifft_level;

    if (probing && !finished && ulmod_tb.epoch_count > 0) begin
      cycle      = ulmod_tb.core_cycle - ulmod_tb.epoch_start[0] - 1;
      pre_level  = ulmod_tb.dut.u_cg_pre.enable;
      ifft_level = ulmod_tb.dut.u_cg_ifft.enable;

      while (window_index < window_count && cycle > longint'(probe_mem[2 + window_index][23:0])) begin
        window_index++;
      end
      if (window_index < window_count) begin
        item = probe_mem[2 + window_index];
        if (cycle >= longint'(item[47:24])) begin
          check_gate("precoder", item[63:60], pre_level, cycle);
          check_gate("IFFT", item[59:56], ifft_level, cycle);
          if (item[63:60] == GATE_LOW || item[59:56] == GATE_LOW) begin
            low_cycles++;
          end
          checked_cycles++;
        end
      end

      if (ulmod_tb.dut.pre_done === 1'b1) begin
        if (exponent_index >= exponent_count) begin
          ulmod_tb.fail($sformatf("stepping B probe: DFT %0d done, only %0d expected", exponent_index,
                                  exponent_count));
        end else if (ulmod_tb.dut.pre_exponent !== probe_mem[2 + window_count + exponent_index][4:0]) begin
          mismatches++;
          ulmod_tb.fail($sformatf("stepping B probe: DFT %0d exponent %0d, expected %0d", exponent_index,
                                  ulmod_tb.dut.pre_exponent, probe_mem[2 + window_count + exponent_index][4:0]));
        end
        exponent_index++;
      end

      // Every window and every DFT must have been seen
      if (window_index >= window_count) begin
        finished = 1'b1;
        if (checked_cycles != expected_cycles || exponent_index != exponent_count) begin
          ulmod_tb.fail($sformatf("stepping B probe: %0d of %0d gate cycles and %0d of %0d exponents seen",
                                  checked_cycles, expected_cycles, exponent_index, exponent_count));
        end else if (mismatches == 0) begin
          $display("stepping B probe: PASS, %0d gate cycles (%0d with an enable low), %0d exponents",
                   checked_cycles, low_cycles, exponent_index);
        end
      end
    end
  end

  final begin
    if (probing && !finished) begin
      $display("stepping B probe: FAIL, run ended in window %0d of %0d", window_index, window_count);
    end
  end

endmodule

bind ulmod_tb ulmod_tb_stepping_b u_stepping_b ();
