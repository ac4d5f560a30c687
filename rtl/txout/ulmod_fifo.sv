// ============================================================================
// ulmod_fifo.sv
// Output FIFO from clk_core into clk_sample, Gray pointers
// ============================================================================

module ulmod_fifo #(
  parameter int THRESHOLD = 6
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        core_rst_n,
  input  logic        sample_rst_n,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic        wr_even,
  input  logic [31:0] wr_data,
  output logic        err_fifo,
  output logic [31:0] fe_iq,
  output logic        fe_valid
);

  localparam int ADDR_BITS = 4;
  localparam int DEPTH     = 1 << ADDR_BITS;
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Storage, written in clk_core and read in clk_sample
  logic [31:0] mem [DEPTH];

  // Pointers crossing between the domains
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;

  // --------------------------------------------------------------------------
  // Write side (clk_core)
  // --------------------------------------------------------------------------

  logic                sample_seen;
  logic                ready_seen;
  logic                underrun_seen;
  logic                read_ready;
  logic                underrun;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] rd_gray_held;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] rd_ptr_seen;
  logic                write_clear;
  logic                aligned;
  logic                accept;
  logic                full;
  logic                write;
  logic                overrun;

  // Sample reset port and read-side status, seen in clk_core
  ulmod_sync u_sample_seen (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_sample_n),
    .q     (sample_seen)
  );

  ulmod_sync u_ready_seen (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_ready),
    .q     (ready_seen)
  );

  ulmod_sync u_underrun_seen (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (underrun),
    .q     (underrun_seen)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
    ulmod_sync u_rd_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // Cleared until the read side is out of reset and has reported ready
  assign write_clear = ~scan_mode & ~(sample_seen & ready_seen);

  assign rd_ptr_seen = from_gray(rd_gray_held);
  assign full        = (wr_ptr[ADDR_BITS] != rd_ptr_seen[ADDR_BITS])
                     & (wr_ptr[ADDR_BITS-1:0] == rd_ptr_seen[ADDR_BITS-1:0]);
  // After a clear the first word taken is one that the sequencer marks (at
  // the cadence count of the first word after the core reset), so that the
  // read side's start threshold is met at the same point of that cadence
  assign accept      = wr_en & ~write_clear & (aligned | wr_even);
  assign write       = accept & ~full;
  assign overrun     = accept & full;
  assign wr_ptr_next = wr_ptr + PTR_BITS'(1);

  // The synchronized read pointer is registered once more, so that a read
  // side reset, which crosses in two stages, clears this side before any
  // pointer value that the reset changed is used
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_gray_held <= '0;
      aligned      <= 1'b0;
    end else if (write_clear) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_gray_held <= '0;
      aligned      <= 1'b0;
    end else begin
      rd_gray_held <= rd_gray_sync;
      if (accept) begin
        aligned <= 1'b1;
      end
      if (write) begin
        wr_ptr  <= wr_ptr_next;
        wr_gray <= to_gray(wr_ptr_next);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write) begin
      mem[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Sticky error, cleared by core reset only
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      err_fifo <= 1'b0;
    end else if (overrun || underrun_seen) begin
      err_fifo <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read side (clk_sample)
  // --------------------------------------------------------------------------

  logic                core_seen;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic [PTR_BITS-1:0] wr_gray_held;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] wr_ptr_seen;
  logic [PTR_BITS-1:0] fill;
  logic                read_clear;
  logic                running;
  logic                empty;

  // Core reset port, seen in clk_sample
  ulmod_sync u_core_seen (
    .clk   (clk_sample),
    .rst_n (sample_rst_n),
    .d     (rst_core_n),
    .q     (core_seen)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    ulmod_sync u_wr_sync (
      .clk   (clk_sample),
      .rst_n (sample_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  assign read_clear  = ~scan_mode & ~core_seen;
  assign wr_ptr_seen = from_gray(wr_gray_held);
  assign fill        = wr_ptr_seen - rd_ptr;
  assign empty       = (fill == '0);
  assign rd_ptr_next = rd_ptr + PTR_BITS'(1);

  // Read side, pointer held as on the write side
  always_ff @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      read_ready   <= 1'b0;
      wr_gray_held <= '0;
      rd_ptr       <= '0;
      rd_gray      <= '0;
      running      <= 1'b0;
      underrun     <= 1'b0;
      fe_iq        <= '0;
      fe_valid     <= 1'b0;
    end else if (read_clear) begin
      read_ready   <= 1'b0;
      wr_gray_held <= '0;
      rd_ptr       <= '0;
      rd_gray      <= '0;
      running      <= 1'b0;
      underrun     <= 1'b0;
      fe_iq        <= '0;
      fe_valid     <= 1'b0;
    end else begin
      read_ready   <= 1'b1;
      wr_gray_held <= wr_gray_sync;
      fe_valid     <= running;
      if (!running) begin
        fe_iq <= '0;
        if (fill >= PTR_BITS'(THRESHOLD)) begin
          running <= 1'b1;
        end
      end else if (empty) begin
        fe_iq    <= '0;
        underrun <= 1'b1;
      end else begin
        fe_iq   <= mem[rd_ptr[ADDR_BITS-1:0]];
        rd_ptr  <= rd_ptr_next;
        rd_gray <= to_gray(rd_ptr_next);
      end
    end
  end

endmodule
