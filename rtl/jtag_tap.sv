// ----------------------------------------------------------------------------
// jtag_tap.sv  IEEE 1149.1 TAP with test-mode and MBIST registers
// ----------------------------------------------------------------------------

module jtag_tap
  import frogmouth_pkg::*;
(
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_oe,

  output logic        test_mode,
  output logic        mbist_request,

  // MBIST controller's copy of the core reset, and its status
  input  logic        core_rst_n,
  input  logic        mbist_ack,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic [12:0] mbist_fail,
  input  logic [15:0] mbist_cycles
);

  // state codes as numbered in IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:1] dr_upper;
  logic        dr_lsb;
  logic [31:0] dr_capture;
  logic        select_idcode;
  logic        select_test_mode;
  logic        select_mbist;
  logic        long_register;

  logic        core_rst_tck_n;
  logic        ack_sync;
  logic        request_pending;
  logic        running_sync;
  logic        done_sync;
  logic        refused_sync;
  logic        running_status;
  logic        done_status;
  logic        refused_status;
  logic        tck_n;

  logic        ir_load;
  logic        ir_clk;
  logic        dr_load;
  logic        dr_clk;

  // ==========================================================================
  // TAP controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  // The instruction and the Update-DR targets load on the rising edge that
  // leaves the update state, not on the falling edge inside it, so that only
  // the TDO flops need the inverted clock. Nothing reads them in between.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // The TAP is not on a chain and TCK is stopped in scan shift, so its gates
  // have the test enable tied low.
  assign ir_load = (state == CAPTURE_IR) || (state == SHIFT_IR);

  clock_gate u_gate_ir (
    .clk         (tck),
    .enable      (ir_load),
    .test_enable (1'b0),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  assign select_idcode    = (instruction == IR_IDCODE);
  assign select_test_mode = (instruction == IR_TEST_MODE);
  assign select_mbist     = (instruction == IR_MBIST);
  assign long_register    = select_idcode | select_mbist;

  // ==========================================================================
  // MBIST status from the clk domain
  // ==========================================================================

  // The core reset clears the controller's flags, fail bits and cycle count
  // together. The flags' synchronizers follow the cleared levels through the
  // reset, and the capture masks their outputs from the reset's assertion
  // until the second TCK edge after its release, taken through two TCK
  // flops. By then each synchronizer holds a level sampled after the
  // release, so no capture shows a flag from before the reset beside
  // cleared fields, and none waits longer than that for a flag.
  sync_cell u_core_rst_sync (
    .clk      (tck),
    .rst_n    (core_rst_n),
    .async_in (1'b1),
    .sync_out (core_rst_tck_n)
  );

  sync_cell u_ack_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_ack),
    .sync_out (ack_sync)
  );

  sync_cell u_running_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_running),
    .sync_out (running_sync)
  );

  sync_cell u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  sync_cell u_refused_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_refused),
    .sync_out (refused_sync)
  );

  // Fail bits and the cycle count are captured without synchronizers. The
  // core clears them with done and refused when it accepts a request, while
  // done_sync and refused_sync still hold the old values, so those two are
  // captured as 0 until the acknowledge has passed u_ack_sync. The core
  // raises the acknowledge a cycle after the results, so the status
  // synchronizers have taken them by then.
  assign request_pending = mbist_request & ~ack_sync;
  assign running_status  = running_sync & core_rst_tck_n;
  assign done_status     = done_sync & core_rst_tck_n & ~request_pending;
  assign refused_status  = refused_sync & core_rst_tck_n & ~request_pending;

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // IDCODE and MBIST shift all 32 bits. BYPASS and TEST_MODE use bit 0 only.
  always_comb begin
    if (select_idcode) begin
      dr_capture = JTAG_IDCODE;
    end else if (select_mbist) begin
      dr_capture = {mbist_cycles, mbist_fail, refused_status, done_status, running_status};
    end else if (select_test_mode) begin
      dr_capture = {31'd0, test_mode};
    end else begin
      dr_capture = 32'd0;
    end
  end

  // Bit 0 also shifts for the 1-bit registers, so it stays on the free TCK.
  assign dr_load = (state == CAPTURE_DR) || ((state == SHIFT_DR) && long_register);

  clock_gate u_gate_dr (
    .clk         (tck),
    .enable      (dr_load),
    .test_enable (1'b0),
    .gated_clk   (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_upper <= 31'd0;
    end else if (state == CAPTURE_DR) begin
      dr_upper <= dr_capture[31:1];
    end else begin
      dr_upper <= {tdi, dr_upper[31:2]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_lsb <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      dr_lsb <= dr_capture[0];
    end else if (state == SHIFT_DR) begin
      dr_lsb <= long_register ? dr_upper[1] : tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode     <= 1'b0;
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode     <= 1'b0;
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_test_mode) begin
        test_mode <= dr_lsb;
      end
      if (select_mbist) begin
        mbist_request <= dr_lsb;
      end
    end
  end

  // ==========================================================================
  // TDO on the falling edge
  // ==========================================================================

  // These two flops are clocked from the TCK pad through one inverter outside
  // the clock tree, because the half-cycle path to the TDO pad has little
  // margin.
  clock_inverter u_tck_inverter (
    .clk   (tck),
    .clk_n (tck_n)
  );

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_lsb;
      tdo_oe <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
