// ============================================================================
// ulmod_ifft.sv
// 2,048-point IFFT: pass control, addressing and datapath
// ============================================================================

module ulmod_ifft
  import ulmod_pkg::*;
#(
  parameter  int LANES   = 2,
  localparam int WORDS   = LANES / 2,
  localparam int BANK_AW = (WORDS == 2) ? 9 : 10
) (
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     core_rst_n,
  input  logic                     scan_mode,
  input  desc_t                    desc,
  input  logic                     start,
  input  logic                     flush,
  output logic                     done,
  output logic                     rd_en,
  output logic [1:0]               rd_buf,
  output logic [WORDS*BANK_AW-1:0] rd_addr,
  input  logic [WORDS*64-1:0]      rd_data,
  output logic                     wr_en,
  output logic [1:0]               wr_buf,
  output logic [WORDS*BANK_AW-1:0] wr_addr,
  output logic [WORDS*64-1:0]      wr_data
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

  // Read requests for step s leave in cycle s + 1 and return in s + 3. The
  // twiddle exponent for write step w is formed at step w + 4 and the write
  // request leaves in cycle w + 12.
  localparam int STEPS        = 1024 / WORDS;
  localparam int LATENCY      = 11;
  localparam int PASS_CYCLES  = STEPS + LATENCY;
  localparam int TWIDDLE_LEAD = 4;
  localparam int PASSES       = 6;

  // --------------------------------------------------------------------------
  // Pass sequencing
  // --------------------------------------------------------------------------

  logic        busy;
  logic [2:0]  pass;
  logic [10:0] step;
  logic [9:0]  twiddle_step;
  logic [9:0]  write_step;
  logic [1:0]  map_buf;
  logic [1:0]  scratch_buf;
  logic        pass_end;
  logic        last_pass;

  assign pass_end  = (step == 11'(PASS_CYCLES - 1));
  assign last_pass = (pass == 3'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      pass         <= '0;
      step         <= '0;
      twiddle_step <= '0;
      write_step   <= '0;
      map_buf      <= '0;
      scratch_buf  <= '0;
    end else if (flush) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy         <= 1'b1;
      pass         <= '0;
      step         <= '0;
      twiddle_step <= -10'(TWIDDLE_LEAD);
      write_step   <= -10'(LATENCY);
      map_buf      <= desc.ib_map;
      scratch_buf  <= desc.ib_scr;
    end else if (busy) begin
      if (pass_end) begin
        busy         <= !last_pass;
        pass         <= pass + 3'd1;
        step         <= '0;
        twiddle_step <= -10'(TWIDDLE_LEAD);
        write_step   <= -10'(LATENCY);
      end else begin
        step         <= step + 11'd1;
        twiddle_step <= twiddle_step + 10'd1;
        write_step   <= write_step + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Index maps
  // --------------------------------------------------------------------------

  // Butterfly group of one word slot in a radix-4 pass. With two slots, pass 5
  // pairs groups that differ in two bits and pass 6 in the bit that selects
  // the bank in the final order, so that both slots always use both banks.
  function automatic logic [7:0] group_of(input logic [2:0] number, input logic [9:2] count,
                                          input logic slot);
    logic [6:0] base;
    base = count[8:2];
    if (WORDS == 1) begin
      return count;
    end
    case (number)
      3'd4    : return {base[6], base[5] ^ slot, base[4:0], slot};
      3'd5    : return {base[6], slot, base[5:0]};
      default : return {base, slot};
    endcase
  endfunction

  // Radix-2 butterfly index, bits 9:1
  function automatic logic [8:0] pair_of(input logic [9:1] count, input logic slot);
    if (WORDS == 1) begin
      return count;
    end
    return {count[8:1], slot};
  endfunction

  function automatic logic [9:0] read_address(input logic [2:0] number, input logic [9:0] count,
                                              input logic slot);
    logic [7:0] group;
    logic [1:0] digit;
    group = group_of(number, count[9:2], slot);
    digit = count[1:0];
    case (number)
      3'd0    : return {count[0], pair_of(count[9:1], slot)};
      3'd1    : return {digit, group};
      3'd2    : return {group[7:6], digit, group[5:0]};
      3'd3    : return {group[7:4], digit, group[3:0]};
      3'd4    : return {group[7:2], digit, group[1:0]};
      default : return {group[7], group[5:0], digit, group[6]};
    endcase
  endfunction

  // Radix-4 outputs leave in digit order 0, 2, 1, 3. The second slot writes
  // the radix-2 results in reverse order to keep the two slots in two banks.
  function automatic logic [9:0] write_address(input logic [2:0] number, input logic [9:0] count,
                                               input logic slot);
    logic [7:0] group;
    logic [1:0] digit;
    group = group_of(number, count[9:2], slot);
    digit = {count[0], count[1]};
    case (number)
      3'd0    : return {pair_of(count[9:1], slot), count[0] ^ slot};
      3'd1    : return {digit, group};
      3'd2    : return {group[7:6], digit, group[5:0]};
      3'd3    : return {group[7:4], digit, group[3:0]};
      3'd4    : return {group[7], group[5:2], digit, group[1:0], group[6]};
      default : return {digit, group[1:0], group[3:2], group[5:4], group[7:6]};
    endcase
  endfunction

  // Twiddle exponent (position times digit, scaled to 2,048 points)
  function automatic logic [10:0] exponent_of(input logic [2:0] number, input logic [9:0] count,
                                              input logic slot);
    logic [7:0] group;
    logic [1:0] digit;
    logic [8:0] position;
    group = group_of(number, count[9:2], slot);
    digit = {count[0], count[1]};
    case (number)
      3'd1    : position = {group, 1'b0};
      3'd2    : position = {group[5:0], 3'd0};
      3'd3    : position = {group[3:0], 5'd0};
      3'd4    : position = {group[1:0], 7'd0};
      default : position = '0;
    endcase
    if (number == 3'd0) begin
      return {1'b0, pair_of(count[9:1], slot), count[0] ^ slot};
    end
    return ({11{digit[0]}} & 11'(position)) + ({11{digit[1]}} & {1'b0, position, 1'b0});
  endfunction

  // --------------------------------------------------------------------------
  // Buffer requests
  // --------------------------------------------------------------------------

  logic                  read_valid;
  logic                  write_valid;
  logic [1:0]            read_buf;
  logic [1:0]            write_buf;
  logic [WORDS-1:0][9:0] next_read_address;
  logic [WORDS-1:0][9:0] next_write_address;
  logic [WORDS-1:0][9:0] write_address_q;

  assign read_valid  = busy & (step < 11'(STEPS));
  assign write_valid = busy & (step >= 11'(LATENCY));
  assign read_buf    = pass[0] ? scratch_buf : map_buf;
  assign write_buf   = pass[0] ? map_buf : scratch_buf;

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_address
    assign next_read_address[slot]  = read_address(pass, step[9:0], 1'(slot));
    assign next_write_address[slot] = write_address(pass, write_step, 1'(slot));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en           <= 1'b0;
      wr_en           <= 1'b0;
      done            <= 1'b0;
      rd_buf          <= '0;
      wr_buf          <= '0;
      write_address_q <= '0;
    end else begin
      rd_en           <= read_valid & ~flush;
      wr_en           <= write_valid & ~flush;
      done            <= busy & last_pass & pass_end & ~flush;
      rd_buf          <= read_buf;
      wr_buf          <= write_buf;
      write_address_q <= next_write_address;
    end
  end

  // Word w lies in bank w[0] at row w[9:1], and slot k always reads bank k.
  // Slot 0 may write bank 1, so the write port halves swap on its bank bit.
  logic [WORDS*BANK_AW-1:0] read_address_q;

  if (WORDS == 1) begin : g_narrow_address

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address_q <= '0;
      end else begin
        read_address_q <= next_read_address[0];
      end
    end

    assign rd_addr = read_address_q;
    assign wr_addr = write_address_q[0];

  end else begin : g_wide_address

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address_q <= '0;
      end else begin
        read_address_q <= {next_read_address[1][9:1], next_read_address[0][9:1]};
      end
    end

    assign rd_addr = read_address_q;
    assign wr_addr = write_address_q[0][0] ? {write_address_q[0][9:1], write_address_q[1][9:1]}
                                           : {write_address_q[1][9:1], write_address_q[0][9:1]};

  end

  // --------------------------------------------------------------------------
  // Datapath controls
  // --------------------------------------------------------------------------

  // The phase of the data arriving in the next cycle is (step + 2) mod 4
  logic [1:0] phase_next;
  logic       radix2_next;
  logic       radix2;

  assign phase_next  = step[1:0] + 2'd2;
  assign radix2_next = (pass == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radix2 <= 1'b0;
    end else begin
      radix2 <= radix2_next;
    end
  end

  // --------------------------------------------------------------------------
  // Butterflies, twiddles and products, one set per word slot
  // --------------------------------------------------------------------------

  logic [WORDS-1:0][63:0] result_word;

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_slot
    logic signed [17:0] butterfly_re [2];
    logic signed [17:0] butterfly_im [2];
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_sum;
    logic signed [15:0] twiddle_diff;

    ulmod_ifft_butterfly u_butterfly (
      .clk         (clk),
      .phase_next  (phase_next),
      .radix2_next (radix2_next),
      .reverse     (1'(slot)),
      .word        (rd_data[slot*64 +: 64]),
      .result_re   (butterfly_re),
      .result_im   (butterfly_im)
    );

    ulmod_ifft_twiddle u_twiddle (
      .clk          (clk),
      .exponent     (exponent_of(pass, twiddle_step, 1'(slot))),
      .twiddle_re   (twiddle_re),
      .twiddle_sum  (twiddle_sum),
      .twiddle_diff (twiddle_diff)
    );

    // The radix-2 sum lane needs no twiddle
    ulmod_ifft_multiplier u_lower (
      .clk          (clk),
      .sample_re    (butterfly_re[0]),
      .sample_im    (butterfly_im[0]),
      .unity        (radix2),
      .twiddle_re   (twiddle_re),
      .twiddle_sum  (twiddle_sum),
      .twiddle_diff (twiddle_diff),
      .result       (result_word[slot][31:0])
    );

    ulmod_ifft_multiplier u_upper (
      .clk          (clk),
      .sample_re    (butterfly_re[1]),
      .sample_im    (butterfly_im[1]),
      .unity        (1'b0),
      .twiddle_re   (twiddle_re),
      .twiddle_sum  (twiddle_sum),
      .twiddle_diff (twiddle_diff),
      .result       (result_word[slot][63:32])
    );
  end

  if (WORDS == 1) begin : g_narrow_data
    assign wr_data = result_word[0];
  end else begin : g_wide_data
    assign wr_data = write_address_q[0][0] ? {result_word[0], result_word[1]}
                                           : {result_word[1], result_word[0]};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Requests at the ports belong to the pass of the previous cycle
  logic [2:0] pass_q;

  always_ff @(posedge clk) begin
    pass_q <= pass;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !flush && busy))
        else $error("ulmod_ifft: start while busy");
      assert (!(start && !flush) || desc.ib_map != desc.ib_scr)
        else $error("ulmod_ifft: map and scratch buffers are the same");
      assert (!(rd_en && wr_en) || rd_buf != wr_buf)
        else $error("ulmod_ifft: read and write in one buffer");
      assert (!rd_en || rd_buf == (pass_q[0] ? scratch_buf : map_buf))
        else $error("ulmod_ifft: pass %0d reads the wrong buffer", pass_q + 3'd1);
      assert (!wr_en || wr_buf == (pass_q[0] ? map_buf : scratch_buf))
        else $error("ulmod_ifft: pass %0d writes the wrong buffer", pass_q + 3'd1);
      assert (!done || (wr_en && wr_buf == map_buf && pass_q == 3'(PASSES - 1)))
        else $error("ulmod_ifft: last pass does not end in the map buffer");
    end
  end

  if (WORDS == 2) begin : g_bank_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!read_valid || (!next_read_address[0][0] && next_read_address[1][0]))
          else $error("ulmod_ifft: slot read outside its bank");
        assert (!write_valid || next_write_address[0][0] != next_write_address[1][0])
          else $error("ulmod_ifft: both slots write one bank");
      end
    end
  end
`endif

endmodule
