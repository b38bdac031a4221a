// ----------------------------------------------------------------------------
// mbist_gate_tb.sv  MBIST run through the TAP on a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_gate_tb;

  localparam real        CLK_HALF     = 5.0;
  localparam real        TCK_HALF     = 25.0;
  localparam real        RELEASE_AT   = 3.0;
  localparam int         MEMORIES     = 13;
  localparam int         CYCLE_LIMIT  = 20000;
  localparam int         WAIT_TCKS    = 200;
  localparam int         MAX_POLLS    = 40;
  localparam logic [3:0] IR_MBIST     = 4'b0101;
  localparam logic [3:0] IR_CAPTURE   = 4'b0001;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic tap_tck;
  logic tap_tms;
  logic tap_tdi;
  logic tap_trst_n;

  wire [7:0] site0_dq, site1_dq, site2_dq, site3_dq;
  wire       tap_tdo;

  assign (weak0, weak1) site0_dq = 8'h00;
  assign (weak0, weak1) site1_dq = 8'h00;
  assign (weak0, weak1) site2_dq = 8'h00;
  assign (weak0, weak1) site3_dq = 8'h00;

  frogmouth dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .irq        (),
    .site0_dq   (site0_dq),
    .site0_ce_n (),
    .site0_cle  (),
    .site0_ale  (),
    .site0_we_n (),
    .site0_re_n (),
    .site0_rb_n (1'b1),
    .site1_dq   (site1_dq),
    .site1_ce_n (),
    .site1_cle  (),
    .site1_ale  (),
    .site1_we_n (),
    .site1_re_n (),
    .site1_rb_n (1'b1),
    .site2_dq   (site2_dq),
    .site2_ce_n (),
    .site2_cle  (),
    .site2_ale  (),
    .site2_we_n (),
    .site2_re_n (),
    .site2_rb_n (1'b1),
    .site3_dq   (site3_dq),
    .site3_ce_n (),
    .site3_cle  (),
    .site3_ale  (),
    .site3_we_n (),
    .site3_re_n (),
    .site3_rb_n (1'b1),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n)
  );

  always #(CLK_HALF) clk = ~clk;

  // Fail bit order of the MBIST data register
  string memory_name [MEMORIES] = '{
    "program memory",
    "skip map 0", "skip map 1", "skip map 2", "skip map 3",
    "FIFO 0", "FIFO 1", "FIFO 2", "FIFO 3",
    "logger 0", "logger 1", "logger 2", "logger 3"
  };

  // A stuck SRAM cell, when the run asks for one, and the fail bits it expects
`ifdef STUCK_CELL
  `include "stuck_cell.svh"
`else
  localparam logic [MEMORIES-1:0] EXPECTED_FAIL = '0;
`endif

  // ==========================================================================
  // TAP
  // ==========================================================================

  // TMS and TDI change while TCK is low, and TDO is read just before the
  // rising edge, half a period after the falling edge that launched it.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF - 1.0);
    tdo = tap_tdo;
    #1.0;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  // From Run-Test/Idle through one register scan back to Run-Test/Idle
  task automatic scan(input logic instruction, input logic [31:0] shifted, input int length,
                      output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tck_cycle(bit_index == length - 1, shifted[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors = 0;

  function automatic void report(string message);
    errors++;
    $display("MBIST error at %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    logic [31:0] status;
    logic [12:0] fail;
    logic [15:0] cycles;
    logic        tdo;
    int          polls;

    // Pins unknown until the board drives them
    #1.0;
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    spi_sck    = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    tap_tck    = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    tap_trst_n = 1'b0;

    // Core reset, then the TAP released and taken to Run-Test/Idle
    repeat (10) @(posedge clk);
    #(RELEASE_AT);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_trst_n = 1'b1;
    for (int step = 0; step < 5; step++) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);

    scan(1'b1, 32'(IR_MBIST), 4, status);
    if (status[3:0] !== IR_CAPTURE) begin
      report($sformatf("instruction register captured %b, expected %b", status[3:0], IR_CAPTURE));
    end

    // Idle status, then the request from 0 to 1 at Update-DR
    scan(1'b0, 32'd0, 32, status);
    $display("MBIST status %08Xh before the request", status);
    if (status !== 32'd0) begin
      report($sformatf("status %08Xh after the core reset, expected 0", status));
    end
    scan(1'b0, 32'd1, 32, status);

    // Every scan updates the request, so each poll shifts the 1 back in
    polls = 0;
    do begin
      for (int step = 0; step < WAIT_TCKS; step++) begin
        tck_cycle(1'b0, 1'b0, tdo);
      end
      scan(1'b0, 32'd1, 32, status);
      polls++;
      $display("MBIST poll %0d at %0.1f us: status %08Xh", polls, $realtime / 1000.0, status);
    end while (status[1] !== 1'b1 && polls < MAX_POLLS);

    // Results
    fail   = status[15:3];
    cycles = status[31:16];
    if (status[1] !== 1'b1) begin
      report($sformatf("done not set after %0d polls", polls));
    end
    if (status[0] !== 1'b0) begin
      report($sformatf("running reads %b after done", status[0]));
    end
    if (status[2] !== 1'b0) begin
      report($sformatf("refused reads %b", status[2]));
    end
    $display("MBIST fail bits %04Xh", fail);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (fail[memory] !== EXPECTED_FAIL[memory]) begin
        report($sformatf("fail bit %0d (%s) reads %b, expected %b", memory, memory_name[memory],
                         fail[memory], EXPECTED_FAIL[memory]));
      end
    end
    $display("MBIST cycles %0d", cycles);
    if ($isunknown(cycles) || cycles >= CYCLE_LIMIT) begin
      report($sformatf("cycle count %0d is not under %0d", cycles, CYCLE_LIMIT));
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("MBIST FAIL: watchdog");
    $finish;
  end

endmodule
