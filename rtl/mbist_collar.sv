// ----------------------------------------------------------------------------
// mbist_collar.sv  Local BIST pin driver and compare for one SRAM port
// ----------------------------------------------------------------------------

module mbist_collar
  import frogmouth_pkg::*;
#(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 32,
  parameter int WORDS     = 1024,
  parameter bit FIFO_PORT = 1'b0,
  parameter bit PORT_B    = 1'b0
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_shift,
  input  logic                 mbist_clock_on,
  input  logic                 mbist_en,
  input  logic                 mbist_clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]          sp_cmd,
  input  logic [12:0]          ff_cmd,
  /* verilator lint_on UNUSEDSIGNAL */

  // functional enable, forced low around and during a run
  input  logic                 func_men,
  output logic                 ram_men,

  // BIST pins of the macro port
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  input  logic [DATA_BITS-1:0] ram_dout,

  output logic                 fail
);

  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = DATA_BITS / GROUP_BITS;

  logic                 cmd_valid;
  logic                 cmd_write;
  logic                 cmd_check;
  logic                 cmd_data;
  logic [ADDR_BITS-1:0] cmd_addr;
  logic                 cmd_in_range;
  logic                 take;

  logic                 bist_en_delayed;
  logic                 bist_take;
  logic                 data_bit;
  logic                 check_issued;
  logic                 check_read;
  logic                 expected_bit;
  logic [GROUPS-1:0]    mismatch;
  logic [GROUPS-1:0]    group_mismatch;

  logic                 collar_clk;

  // ==========================================================================
  // Command select
  // ==========================================================================

  if (FIFO_PORT) begin : g_fifo_port
    assign cmd_valid    = ff_cmd[FF_CMD_VALID];
    assign cmd_write    = ff_cmd[FF_CMD_WRITE];
    assign cmd_check    = ff_cmd[FF_CMD_CHECK];
    assign cmd_data     = ff_cmd[FF_CMD_DATA];
    assign cmd_addr     = ff_cmd[ADDR_BITS-1:0];
    assign cmd_in_range = (ff_cmd[FF_CMD_PORT_B] == PORT_B);
  end else begin : g_single_port
    assign cmd_valid = sp_cmd[SP_CMD_VALID];
    assign cmd_write = sp_cmd[SP_CMD_WRITE];
    assign cmd_check = sp_cmd[SP_CMD_CHECK];
    assign cmd_data  = sp_cmd[SP_CMD_DATA];
    assign cmd_addr  = sp_cmd[ADDR_BITS-1:0];

    // a smaller memory takes part only in the low part of the sweep
    if (WORDS < (1 << (SP_CMD_ADDR_MSB + 1))) begin : g_partial
      assign cmd_in_range = (sp_cmd[SP_CMD_ADDR_MSB:ADDR_BITS] == '0);
    end else begin : g_full
      assign cmd_in_range = 1'b1;
    end
  end

  assign take = cmd_valid & cmd_in_range;

  // ==========================================================================
  // Collar clock
  // ==========================================================================

  // Outside a run every register below already holds what it would load,
  // so the collar takes the clock only while mbist_clock_on is high. Every
  // gate is also open in reset, so that a simulation whose reset is low from
  // its first instant still clears the registers behind it.
  logic collar_load;

  assign collar_load = !rst_n | mbist_clock_on;

  clock_gate u_gate_collar (
    .clk         (clk),
    .enable      (collar_load),
    .test_enable (scan_shift),
    .gated_clk   (collar_clk)
  );

  // ==========================================================================
  // BIST pin registers
  // ==========================================================================

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en         <= 1'b0;
      bist_en_delayed <= 1'b0;
      bist_take       <= 1'b0;
      bist_wen        <= 1'b0;
      bist_ren        <= 1'b0;
      bist_addr       <= '0;
      data_bit        <= 1'b0;
      check_issued    <= 1'b0;
    end else begin
      bist_en         <= mbist_en;
      bist_en_delayed <= bist_en;
      bist_take       <= take;
      bist_wen        <= take & cmd_write;
      bist_ren        <= take & ~cmd_write;
      bist_addr       <= cmd_addr;
      data_bit        <= cmd_data;
      check_issued    <= take & ~cmd_write & cmd_check;
    end
  end

  assign bist_din = {DATA_BITS{data_bit}};

  // The functional enable is held low from the cycle before BIST_EN rises to
  // the cycle after it falls, so the macro sees an idle edge on both sides of
  // every change of its BIST mux.
  assign ram_men = func_men & ~(mbist_en | bist_en | bist_en_delayed) & rst_n;

  // Both enables fall with the core reset, which asserts on a clock edge, so
  // the macro is idle from the next edge while the registers that drive its
  // other pins are still clearing.
  assign bist_men = bist_take & rst_n;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Read data is valid in the cycle after the macro's read edge. Only an XOR
  // and an 8-bit OR follow the SRAM output before the mismatch flops, to keep
  // the skip map's output path short.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read   <= 1'b0;
      expected_bit <= 1'b0;
    end else begin
      check_read   <= check_issued;
      expected_bit <= data_bit;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_mismatch[group] = |(ram_dout[group*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{expected_bit}});
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else if (check_read) begin
      mismatch <= group_mismatch;
    end else begin
      mismatch <= '0;
    end
  end

  // sticky fail bit
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (mbist_clear) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // no functional enable while the BIST mux may change
  always @(posedge clk) begin
    if (mbist_en || bist_en || bist_en_delayed) begin
      assert (!ram_men);
    end
  end

  // the macro edges on both sides of a BIST_EN change are idle
  always @(posedge clk) begin
    if ((mbist_en != bist_en) || (bist_en != bist_en_delayed)) begin
      assert (!bist_men);
    end
  end

endmodule
