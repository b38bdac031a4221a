// ----------------------------------------------------------------------------
// reset_sync.sv  Core reset synchronizer with one release per unit
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int UNITS = 1
)
(
  input  logic             clk,
  input  logic             rst_n_pad,
  input  logic             test_mode,
  output logic [UNITS-1:0] rst_n_unit
);

  logic             stage1;
  logic [UNITS-1:0] stage2;

  // The release at the pad is timed as a single-cycle input, so stage1 samples
  // it on a known edge and the port phase follows from that edge.
  always_ff @(posedge clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Each unit has its own second stage, placed with it. The copies are cleared
  // by stage1 rather than by the pad, so that only stage1 has to meet the pad's
  // recovery window. Assertion still needs no clock, and every copy releases on
  // the edge after stage1, as the single second stage did. Keep stops synthesis
  // from merging the equal copies back into one flop.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_stage2
    (* keep *)
    always_ff @(posedge clk or negedge stage1) begin
      if (!stage1) begin
        stage2[unit] <= 1'b0;
      end else begin
        stage2[unit] <= stage1;
      end
    end
  end

  // bypass in test mode so that scan controls the reset
  assign rst_n_unit = test_mode ? {UNITS{rst_n_pad}} : stage2;

endmodule
