// ----------------------------------------------------------------------------
// reset_sync.sv  Core and site port reset synchronizers
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int UNITS = 1,
  parameter int PORTS = 1
)
(
  input  logic             clk,
  input  logic             rst_n_pad,
  input  logic             test_mode,
  output logic [UNITS-1:0] rst_n_unit,
  output logic [PORTS-1:0] rst_n_port
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Both edges of the core reset come from clock edges. The SRAM inputs are
  // driven from core registers, and the memories keep their contents over
  // rst_n, so those inputs may change only at clock edges. stage1 samples the
  // pad as a two-flop synchronizer's first stage. The release is timed as a
  // single-cycle input, so it still reaches stage1 on a known edge.
  logic             stage1;
  logic [UNITS-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pad;
  end

  // Each unit has its own second stage, placed with it. Keep stops synthesis
  // from merging the equal copies back into one flop.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_stage2
    (* keep *)
    always_ff @(posedge clk) begin
      stage2[unit] <= stage1;
    end
  end

  // ==========================================================================
  // Site port reset
  // ==========================================================================

  // The site pins go idle as soon as rst_n falls, so the port registers keep
  // a reset that asserts without a clock and releases with the core.
  logic             stage1_port;
  logic [PORTS-1:0] stage2_port;

  always_ff @(posedge clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      stage1_port <= 1'b0;
    end else begin
      stage1_port <= 1'b1;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_stage2_port
    (* keep *)
    always_ff @(posedge clk or negedge stage1_port) begin
      if (!stage1_port) begin
        stage2_port[port] <= 1'b0;
      end else begin
        stage2_port[port] <= stage1_port;
      end
    end
  end

  // bypass in test mode so that scan controls the reset
  assign rst_n_unit = test_mode ? {UNITS{rst_n_pad}} : stage2;
  assign rst_n_port = test_mode ? {PORTS{rst_n_pad}} : stage2_port;

endmodule
