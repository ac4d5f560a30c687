// ============================================================================
// ulmod_reset_stage.sv
// Reset retiming flop of one unit region
// ============================================================================

module ulmod_reset_stage (
  input  logic clk,
  input  logic rst_port_n,
  input  logic rst_sync_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_q;

  // The port clears the stage directly. Its release needs no synchronizing,
  // because rst_sync_n stays low for at least one more edge, so the stage
  // samples a low D whenever its clear lets go.
  //
  // The stages of one clock share D, clock and clear, and a flat synthesis
  // merges them into one flop that again drives every unit. The keep
  // attribute holds each stage in its own unit.
  (* keep *)
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= rst_sync_n;
    end
  end

  // Test mode hands reset control to the port
  assign rst_out_n = scan_mode ? rst_port_n : stage_q;

endmodule
