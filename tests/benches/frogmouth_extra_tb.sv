// ----------------------------------------------------------------------------
// frogmouth_extra_tb.sv  MBIST refusal, column gap and TAP reset testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module frogmouth_extra_tb;

  import frogmouth_tb_pkg::*;

  localparam real SPI_HALF = 20.0;
  localparam real TCK_HALF = 25.0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b1;
  logic scan_en = 1'b0;

  wire  spi_miso;
  wire  irq;
  wire  tap_tdo;

  wire [7:0] site0_dq, site1_dq, site2_dq, site3_dq;
  wire site0_ce_n, site0_cle, site0_ale, site0_we_n, site0_re_n;
  wire site1_ce_n, site1_cle, site1_ale, site1_we_n, site1_re_n;
  wire site2_ce_n, site2_cle, site2_ale, site2_we_n, site2_re_n;
  wire site3_ce_n, site3_cle, site3_ale, site3_we_n, site3_re_n;

  // Every die is always ready and returns FFh. The pins carry FFh in every
  // bus cycle that the chip does not drive, which covers the cycle in which a
  // read strobe's byte is sampled.
  wire site_ready = 1'b1;

  assign site0_dq = site0_we_n ? 8'hFF : 8'hzz;
  assign site1_dq = site1_we_n ? 8'hFF : 8'hzz;
  assign site2_dq = site2_we_n ? 8'hFF : 8'hzz;
  assign site3_dq = site3_we_n ? 8'hFF : 8'hzz;

  // ==========================================================================
  // Design
  // ==========================================================================

  frogmouth dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .site0_dq   (site0_dq),
    .site0_ce_n (site0_ce_n),
    .site0_cle  (site0_cle),
    .site0_ale  (site0_ale),
    .site0_we_n (site0_we_n),
    .site0_re_n (site0_re_n),
    .site0_rb_n (site_ready),
    .site1_dq   (site1_dq),
    .site1_ce_n (site1_ce_n),
    .site1_cle  (site1_cle),
    .site1_ale  (site1_ale),
    .site1_we_n (site1_we_n),
    .site1_re_n (site1_re_n),
    .site1_rb_n (site_ready),
    .site2_dq   (site2_dq),
    .site2_ce_n (site2_ce_n),
    .site2_cle  (site2_cle),
    .site2_ale  (site2_ale),
    .site2_we_n (site2_we_n),
    .site2_re_n (site2_re_n),
    .site2_rb_n (site_ready),
    .site3_dq   (site3_dq),
    .site3_ce_n (site3_ce_n),
    .site3_cle  (site3_cle),
    .site3_ale  (site3_ale),
    .site3_we_n (site3_we_n),
    .site3_re_n (site3_re_n),
    .site3_rb_n (site_ready),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    int value;
    if ($value$plusargs("period_ns=%d", value))
      period_ns = real'(value);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Column change monitor
  // ==========================================================================

  // Pins are sampled at every falling clk edge, two samples a bus cycle.
  // The gap runs from the first sample of the E0h command cycle to the first
  // sample with re_n low.
  logic [7:0] pin_dq   [4];
  logic       pin_cle  [4];
  logic       pin_we_n [4];
  logic       pin_re_n [4];

  assign pin_dq   = '{site0_dq, site1_dq, site2_dq, site3_dq};
  assign pin_cle  = '{site0_cle, site1_cle, site2_cle, site3_cle};
  assign pin_we_n = '{site0_we_n, site1_we_n, site2_we_n, site3_we_n};
  assign pin_re_n = '{site0_re_n, site1_re_n, site2_re_n, site3_re_n};

  bit       monitor_on = 1'b0;
  int       tccs_expected = 0;
  longint   sample_index = 0;
  bit       confirm_last [4];
  bit       confirm_open [4];
  longint   confirm_index [4];
  int       gaps_seen [4];
  int       gap_shortest [4];

  always @(negedge clk) begin
    if (monitor_on) begin
      for (int k = 0; k < 4; k++) begin
        bit confirm;
        confirm = pin_cle[k] && !pin_we_n[k] && pin_dq[k] == 8'hE0;
        if (confirm && !confirm_last[k]) begin
          confirm_open[k] = 1'b1;
          confirm_index[k] = sample_index;
        end
        if (!pin_re_n[k] && confirm_open[k]) begin
          int idle_cycles;
          idle_cycles = int'((sample_index - confirm_index[k]) / 2) - 1;
          gaps_seen[k]++;
          if (idle_cycles < gap_shortest[k])
            gap_shortest[k] = idle_cycles;
          if (idle_cycles < tccs_expected)
            fail("tccs", $sformatf("site %0d: %0d idle bus cycles from E0h to the read strobe, TCCS is %0d",
                                   k, idle_cycles, tccs_expected));
          confirm_open[k] = 1'b0;
        end
        confirm_last[k] = confirm;
      end
      sample_index++;
    end
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  // The frame's first bit is pattern[length-1]
  task automatic spi_shift(logic [127:0] pattern, int length, output logic [31:0] received);
    received = '0;
    spi_cs_n = 1'b0;
    for (int e = 1; e <= length; e++) begin
      spi_mosi = pattern[length - e];
      #(SPI_HALF - 1.0);
      if (e >= 33 && e <= 64)
        received = {received[30:0], spi_miso};
      #1.0;
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF);
  endtask

  task automatic spi_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    spi_shift({72'h0, 8'h02, address, data}, 56, unused);
  endtask

  task automatic spi_read(logic [15:0] address, output logic [31:0] data);
    spi_shift({64'h0, 8'h03, address, 40'h0}, 64, data);
  endtask

  task automatic read_status(output logic [31:0] value);
    spi_read(REG_STATUS, value);
  endtask

  task automatic write_instruction(int address, logic [63:0] word);
    spi_write(MEM_PROGRAM + 16'(2 * address), word[31:0]);
    spi_write(MEM_PROGRAM + 16'(2 * address + 1), word[63:32]);
  endtask

  task automatic wait_done(realtime limit_ns);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_status(status);
      if (!status[STATUS_RUNNING] && status[STATUS_DONE] && status[19:16] == 4'hF)
        break;
      if ($realtime > deadline) begin
        fail("run", $sformatf("program not done, STATUS %08Xh", status));
        break;
      end
      #1000.0;
    end
  endtask

  // ==========================================================================
  // JTAG host
  // ==========================================================================

  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    tap_tms = tms_value;
    tap_tdi = tdi_value;
    #(TCK_HALF - 1.0);
    tdo_value = tap_tdo;
    #1.0;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  task automatic tap_steps(bit tms_value, int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_shift(bit instruction, logic [31:0] data, int length, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_steps(1'b1, instruction ? 2 : 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // MBIST register: {cycles[15:0], fail[12:0], refused, done, running}
  task automatic mbist_status(bit request, output logic [31:0] status);
    tap_shift(1'b0, 32'(request), 32, status);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The resets fall just after time zero, and spi_cs_n pulses low, since a
  // two-state simulator sees no edge in a net that keeps its initial value.
  // spi_cs_n falls while rst_n is still high, so that the SPI frame reset
  // (low unless rst_n is high and spi_cs_n low) is released for a moment and
  // its fall with rst_n clears the edge count. Falling together, they left
  // the frame reset low from time zero and the count at its random start.
  initial begin
    #0.25;
    spi_cs_n = 1'b0;
    #0.25;
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;
  end

  task automatic power_up();
    logic [31:0] captured;
    repeat (5) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    tap_trst_n = 1'b1;
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    tap_shift(1'b1, 32'(IR_MBIST), 4, captured);
  endtask

  // ==========================================================================
  // Instructions
  // ==========================================================================

  function automatic logic [63:0] emit(logic [2:0] opcode, logic [7:0] data, logic [1:0] field_source,
                                       logic [15:0] field, logic [13:0] repeat_count,
                                       bit column_step, bit codeword);
    return {2'd0, opcode, data, 3'd0, field_source, field, repeat_count, column_step, 1'b0, codeword, 13'd0};
  endfunction

  function automatic logic [63:0] setgen(logic [2:0] target, logic [15:0] value);
    return {2'd1, target, 1'b0, value, 42'd0};
  endfunction

  localparam logic [63:0] HALT = {2'd3, 62'd0};

  // ==========================================================================
  // MBIST request while the sequencer runs
  // ==========================================================================

  // The program runs a NOP loop of 6,000 turns and emits nothing, so every
  // FIFO stays empty and only the running sequencer can refuse the request.
  localparam int IDLE_TURNS = 6000;

  task automatic test_mbist_refused();
    logic [31:0] status;
    logic [31:0] value;
    realtime     deadline;

    power_up();
    mbist_status(1'b0, value);

    // Idle loop
    write_instruction(0, setgen(3'd7, 16'(IDLE_TURNS)));
    write_instruction(1, {2'd2, 50'd0, 1'b1, 2'd3, 9'd1});
    write_instruction(2, HALT);
    spi_write(REG_START_PC, 32'd0);
    spi_write(REG_CONTROL, CONTROL_START);

    // Refused request
    read_status(status);
    if (!status[STATUS_RUNNING] || status[19:16] != 4'hF)
      fail("mbist_refused", $sformatf("expected a running sequencer with empty FIFOs, STATUS %08Xh", status));
    mbist_status(1'b1, value);
    mbist_status(1'b0, value);
    if (value[2:0] != 3'b100)
      fail("mbist_refused", $sformatf("request while RUNNING gave MBIST status %08Xh", value));
    read_status(status);
    if (!status[STATUS_RUNNING])
      fail("mbist_refused", "program ended before the refused request was checked");
    if (status[STATUS_MBIST])
      fail("mbist_refused", $sformatf("STATUS.MBIST set after a refused request, STATUS %08Xh", status));

    // Program still ends normally
    wait_done(200.0e3);
    mbist_status(1'b0, value);
    if (value[2:0] != 3'b100)
      fail("mbist_refused", $sformatf("MBIST status %08Xh after the program, refused bit not held", value));

    // Accepted request
    mbist_status(1'b1, value);
    deadline = $realtime + 300.0e3;
    do begin
      mbist_status(1'b1, value);
      if ($realtime > deadline) begin
        fail("mbist_refused", "MBIST not done within 300 us");
        break;
      end
    end while (!value[1]);
    if (value[2:0] != 3'b010 || value[15:3] != 0)
      fail("mbist_refused", $sformatf("MBIST status %08Xh after the accepted run", value));
    if (value[31:16] < 16'd10240)
      fail("mbist_refused", $sformatf("MBIST run of %0d cycles", value[31:16]));
    read_status(status);
    if (!status[STATUS_MBIST])
      fail("mbist_refused", $sformatf("STATUS.MBIST clear after the run, STATUS %08Xh", status));
  endtask

  // ==========================================================================
  // Re-read column change gap
  // ==========================================================================

  // TCCS 40 sets bit 5. The page read returns FFh against 00h, 16 failing
  // bits in a two-byte codeword, so every site re-reads it RETRY_LIMIT times.
  localparam int TCCS_VALUE  = 40;
  localparam int RETRY_COUNT = 2;

  task automatic test_tccs();
    logic [31:0] status;
    logic [31:0] value;

    power_up();
    spi_write(REG_TCCS, 32'(TCCS_VALUE));
    spi_write(REG_ECC_THRESHOLD, 32'd8);
    spi_write(REG_RETRY_LIMIT, 32'(RETRY_COUNT));
    spi_read(REG_TCCS, value);
    if (value != 32'(TCCS_VALUE))
      fail("tccs", $sformatf("TCCS reads %08Xh", value));

    // Page read of one codeword
    write_instruction(0, setgen(3'd0, 16'd0));
    write_instruction(1, emit(3'd6, 8'h00, 2'd0, 16'd0, 14'd0, 1'b0, 1'b0));
    write_instruction(2, emit(3'd0, 8'h00, 2'd0, 16'd0, 14'd0, 1'b0, 1'b0));
    write_instruction(3, emit(3'd1, 8'h00, 2'd0, 16'd0, 14'd4, 1'b0, 1'b0));
    write_instruction(4, emit(3'd0, 8'h30, 2'd0, 16'd0, 14'd0, 1'b0, 1'b0));
    write_instruction(5, emit(3'd4, 8'h00, 2'd0, 16'd0, 14'd0, 1'b0, 1'b0));
    write_instruction(6, emit(3'd3, 8'h00, 2'd1, 16'd0, 14'd1, 1'b1, 1'b1));
    write_instruction(7, HALT);

    for (int k = 0; k < 4; k++) begin
      confirm_last[k] = 1'b0;
      confirm_open[k] = 1'b0;
      gaps_seen[k] = 0;
      gap_shortest[k] = 255;
    end
    tccs_expected = TCCS_VALUE;
    monitor_on = 1'b1;
    spi_write(REG_START_PC, 32'd0);
    spi_write(REG_CONTROL, CONTROL_START);
    wait_done(100.0e3);
    monitor_on = 1'b0;

    // Every site re-read and logged once
    for (int k = 0; k < 4; k++) begin
      if (gaps_seen[k] != RETRY_COUNT)
        fail("tccs", $sformatf("site %0d: %0d column changes before a read strobe, expected %0d",
                               k, gaps_seen[k], RETRY_COUNT));
      else
        note($sformatf("site %0d: shortest gap %0d idle bus cycles", k, gap_shortest[k]));
      spi_read(REG_LOG_COUNT0 + 16'(k), value);
      if (value != 32'd1)
        fail("tccs", $sformatf("site %0d: LOG_COUNT reads %0d, expected 1", k, value));
      spi_read(MEM_LOG + 16'h400 * 16'(k) + 16'd1, value);
      if (value[31:30] != 2'(k) || value[29:27] != 3'd1)
        fail("tccs", $sformatf("site %0d: record high word %08Xh, expected CW_FAIL", k, value));
    end
    read_status(status);
    if (status[STATUS_REFUSED])
      fail("tccs", $sformatf("access refused, STATUS %08Xh", status));
  endtask

  // ==========================================================================
  // IDCODE after a TAP reset
  // ==========================================================================

  // The IR shift register keeps the last code shifted through a reset by TMS,
  // so an instruction loaded from it outside Update-IR shows here as that
  // code's register in place of IDCODE.
  localparam logic [3:0] RESET_CODES [3] = '{IR_BYPASS, IR_TEST_MODE, IR_MBIST};

  task automatic test_tap_reset();
    logic [31:0] captured;
    logic [31:0] value;

    power_up();
    for (int i = 0; i < 3; i++) begin
      // Reset by TMS
      tap_shift(1'b1, 32'(RESET_CODES[i]), 4, captured);
      tap_steps(1'b1, 5);
      tap_steps(1'b0, 1);
      tap_shift(1'b0, 32'h0, 32, value);
      if (value != IDCODE)
        fail("tap_reset", $sformatf("DR scan after instruction %04bb and a reset by TMS reads %08Xh, expected %08Xh",
                                    RESET_CODES[i], value, IDCODE));

      // Reset by tap_trst_n
      tap_shift(1'b1, 32'(RESET_CODES[i]), 4, captured);
      tap_tms = 1'b1;
      tap_trst_n = 1'b0;
      #(2.0 * TCK_HALF);
      tap_trst_n = 1'b1;
      #(2.0 * TCK_HALF);
      tap_steps(1'b0, 1);
      tap_shift(1'b0, 32'h0, 32, value);
      if (value != IDCODE)
        fail("tap_reset", $sformatf("DR scan after instruction %04bb and tap_trst_n reads %08Xh, expected %08Xh",
                                    RESET_CODES[i], value, IDCODE));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic string test_argument();
    logic [8*16-1:0] text;
    if (!$value$plusargs("test=%s", text))
      return "mbist_refused";
    return string'(text);
  endfunction

  initial begin
    #1000.0e3;
    fail("watchdog", "test still running after 1000 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string name;
    name = test_argument();
    note($sformatf("test %s", name));
    #1.0;
    if (name == "mbist_refused")
      test_mbist_refused();
    else if (name == "tccs")
      test_tccs();
    else if (name == "tap_reset")
      test_tap_reset();
    else
      fail("main", {"unknown test ", name});
    repeat (10) @(posedge clk);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks failed)", failures);
    $finish;
  end

endmodule
