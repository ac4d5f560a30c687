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

  // The synchronizer output both clears the stage and is its release. It
  // falls as soon as the port does, since the port clears the synchronizer,
  // so the stage enters reset with the port. Its clear lets go on the edge
  // at which the synchronizer output rises, and the stage rises on the next
  // edge, so every stage of a clock rises on one edge. The port itself
  // reaches only the synchronizer, which resolves the release alone.
  //
  // The stages of one clock share D, clock and clear, and a flat synthesis
  // merges them into one flop that again drives every unit. The keep
  // attribute holds each stage in its own unit.
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  // The output is also low while the synchronizer output is. In the
  // hardware the clear already makes it so, but a two-state simulation that
  // starts the synchronizer low and the stage high sees no falling edge on
  // the clear, and would leave the unit out of reset until the first clock
  // edge. The release is still the stage's alone, one edge after the
  // synchronizer's. Test mode hands reset control to the port.
  assign rst_out_n = scan_mode ? rst_port_n : (stage_q & rst_sync_n);

endmodule
