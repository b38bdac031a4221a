// ----------------------------------------------------------------------------
// wait_delay_tb.sv  WAIT and DELAY back to back testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wait_delay_tb;

  import frogmouth_tb_pkg::*;

  localparam real        SPI_HALF    = 20.0;
  localparam logic [7:0] RELEASED_DQ = 8'hA5;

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
  wire [7:0] site_dq [4];
  wire       site_ce_n [4];
  wire       site_cle [4];
  wire       site_ale [4];
  wire       site_we_n [4];
  wire       site_re_n [4];
  wire       site_rb_n [4];

  // ==========================================================================
  // Design
  // ==========================================================================

  frogmouth dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .site0_dq   (site0_dq),
    .site0_ce_n (site_ce_n[0]),
    .site0_cle  (site_cle[0]),
    .site0_ale  (site_ale[0]),
    .site0_we_n (site_we_n[0]),
    .site0_re_n (site_re_n[0]),
    .site0_rb_n (site_rb_n[0]),
    .site1_dq   (site1_dq),
    .site1_ce_n (site_ce_n[1]),
    .site1_cle  (site_cle[1]),
    .site1_ale  (site_ale[1]),
    .site1_we_n (site_we_n[1]),
    .site1_re_n (site_re_n[1]),
    .site1_rb_n (site_rb_n[1]),
    .site2_dq   (site2_dq),
    .site2_ce_n (site_ce_n[2]),
    .site2_cle  (site_cle[2]),
    .site2_ale  (site_ale[2]),
    .site2_we_n (site_we_n[2]),
    .site2_re_n (site_re_n[2]),
    .site2_rb_n (site_rb_n[2]),
    .site3_dq   (site3_dq),
    .site3_ce_n (site_ce_n[3]),
    .site3_cle  (site_cle[3]),
    .site3_ale  (site_ale[3]),
    .site3_we_n (site_we_n[3]),
    .site3_re_n (site_re_n[3]),
    .site3_rb_n (site_rb_n[3]),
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
  // Sites
  // ==========================================================================

  logic       monitor = 1'b0;
  logic [7:0] busy_command = 8'h00;
  int         busy_cycles = 0;
  int         command_cycle [4][256];
  int         operations [4];
  int         busy_from [4];
  int         busy_until [4];
  int         misaligned [4];

  // DQ carries FFh in every bus cycle that the chip does not drive
  // while rst_n is high
  assign site0_dq = site_we_n[0] && rst_n ? 8'hFF : 8'hzz;
  assign site1_dq = site_we_n[1] && rst_n ? 8'hFF : 8'hzz;
  assign site2_dq = site_we_n[2] && rst_n ? 8'hFF : 8'hzz;
  assign site3_dq = site_we_n[3] && rst_n ? 8'hFF : 8'hzz;

  // While rst_n is low the sites release DQ to a weak A5h. Verilator has no Z
  // at a two-state pin, so a chip still driving shows only as another value.
  assign (weak0, weak1) site0_dq = RELEASED_DQ;
  assign (weak0, weak1) site1_dq = RELEASED_DQ;
  assign (weak0, weak1) site2_dq = RELEASED_DQ;
  assign (weak0, weak1) site3_dq = RELEASED_DQ;
  assign site_dq  = '{site0_dq, site1_dq, site2_dq, site3_dq};

  for (genvar k = 0; k < 4; k++) begin : site
    wait_delay_site u_site (
      .clk           (clk),
      .monitor       (monitor),
      .busy_command  (busy_command),
      .busy_cycles   (busy_cycles),
      .dq            (site_dq[k]),
      .ce_n          (site_ce_n[k]),
      .cle           (site_cle[k]),
      .ale           (site_ale[k]),
      .we_n          (site_we_n[k]),
      .re_n          (site_re_n[k]),
      .rb_n          (site_rb_n[k]),
      .command_cycle (command_cycle[k]),
      .operations    (operations[k]),
      .busy_from     (busy_from[k]),
      .busy_until    (busy_until[k]),
      .misaligned    (misaligned[k])
    );
  end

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

  task automatic write_instruction(int address, logic [63:0] word);
    spi_write(MEM_PROGRAM + 16'(2 * address), word[31:0]);
    spi_write(MEM_PROGRAM + 16'(2 * address + 1), word[63:32]);
  endtask

  task automatic wait_done(string test, realtime limit_ns);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_ns;
    forever begin
      spi_read(REG_STATUS, status);
      if (!status[STATUS_RUNNING] && status[STATUS_DONE] && status[19:16] == 4'hF)
        break;
      if ($realtime > deadline) begin
        fail(test, $sformatf("program not done, STATUS %08Xh", status));
        break;
      end
      #1000.0;
    end
    if (status[STATUS_REFUSED])
      fail(test, $sformatf("access refused, STATUS %08Xh", status));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // spi_cs_n pulses low just before rst_n falls, so that the SPI frame reset
  // sees an edge in a two-state simulator. The TAP stays in reset throughout.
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
    repeat (5) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Instructions
  // ==========================================================================

  function automatic logic [63:0] operation(logic [2:0] opcode, logic [7:0] data, logic [15:0] field);
    return {2'd0, opcode, data, 3'd0, 2'd0, field, 14'd0, 3'd0, 13'd0};
  endfunction

  function automatic logic [63:0] command(logic [7:0] value);
    return operation(3'd0, value, 16'd0);
  endfunction

  function automatic logic [63:0] delay(int count);
    return operation(3'd7, 8'h00, 16'(count));
  endfunction

  localparam logic [63:0] WAIT   = {2'd0, 3'd4, 59'd0};
  localparam logic [63:0] SETBLK = {2'd0, 3'd5, 59'd0};
  localparam logic [63:0] HALT   = {2'd3, 62'd0};

  // ==========================================================================
  // Run and checks
  // ==========================================================================

  task automatic set_timing(string test, int twb, int timeout);
    logic [31:0] value;
    spi_write(REG_TWB, 32'(twb));
    spi_write(REG_TIMEOUT, 32'(timeout));
    spi_read(REG_TWB, value);
    if (value != 32'(twb))
      fail(test, $sformatf("TWB reads %08Xh", value));
  endtask

  task automatic run(string test);
    monitor = 1'b1;
    spi_write(REG_START_PC, 32'd0);
    spi_write(REG_CONTROL, CONTROL_START);
    wait_done(test, 200.0e3);
    for (int k = 0; k < 4; k++) begin
      if (misaligned[k] != 0)
        fail(test, $sformatf("site %0d: %0d pin changes between bus-cycle edges", k, misaligned[k]));
    end
  endtask

  task automatic check_count(string test, int expected);
    for (int k = 0; k < 4; k++) begin
      if (operations[k] != expected)
        fail(test, $sformatf("site %0d: %0d bus operations, expected %0d", k, operations[k], expected));
    end
  endtask

  function automatic int idle_between(int k, logic [7:0] first, logic [7:0] second);
    if (command_cycle[k][first] < 0 || command_cycle[k][second] < 0)
      return -1;
    return command_cycle[k][second] - command_cycle[k][first] - 1;
  endfunction

  // One check covers all four sites
  task automatic check_gap(string test, string between, logic [7:0] first, logic [7:0] second, int expected [4]);
    int    idle [4];
    bit    wrong;
    string text;
    wrong = 1'b0;
    text = "";
    for (int k = 0; k < 4; k++) begin
      idle[k] = idle_between(k, first, second);
      if (idle[k] != expected[k])
        wrong = 1'b1;
      text = {text, $sformatf(" %0d", idle[k])};
    end
    if (wrong)
      fail(test, $sformatf("%s from CMD %02Xh to CMD %02Xh: idle bus cycles on sites 0 to 3:%s, expected %0d %0d %0d %0d",
                           between, first, second, text, expected[0], expected[1], expected[2], expected[3]));
    else
      note($sformatf("%s from CMD %02Xh to CMD %02Xh: idle bus cycles on sites 0 to 3:%s", between, first, second, text));
  endtask

  // Last bus cycle of a WAIT that starts in bus cycle start, where each
  // cycle's rb_n is the level presented in the cycle before it
  function automatic int wait_last(int start, int twb, int low_from, int low_until);
    int cycle;
    cycle = start + twb;
    while (cycle - 1 >= low_from && cycle - 1 < low_until)
      cycle++;
    return cycle;
  endfunction

  // ==========================================================================
  // Busy die, WAIT after DELAY
  // ==========================================================================

  localparam int BUSY_TWB    = 2;
  localparam int BUSY_DELAY  = 3;
  localparam int BUSY_CYCLES = 200;

  task automatic test_busy_die();
    int read_cycle;
    int expected [4];

    power_up();
    set_timing("busy_die", BUSY_TWB, 100000);
    for (int k = 0; k < 4; k++)
      spi_write(MEM_SKIP_MAP + 16'h400 * 16'(k), 32'd0);

    write_instruction(0, SETBLK);
    write_instruction(1, command(8'h30));
    write_instruction(2, delay(BUSY_DELAY));
    write_instruction(3, WAIT);
    write_instruction(4, command(8'h02));
    write_instruction(5, HALT);

    busy_command = 8'h30;
    busy_cycles = BUSY_CYCLES;
    run("busy_die");
    check_count("busy_die", 2);

    for (int k = 0; k < 4; k++) begin
      read_cycle = command_cycle[k][8'h30];
      expected[k] = wait_last(read_cycle + BUSY_DELAY + 1, BUSY_TWB, busy_from[k], busy_until[k]) - read_cycle;
      if (command_cycle[k][8'h02] <= busy_until[k])
        fail("busy_die", $sformatf("site %0d: CMD 02h in bus cycle %0d after CMD 30h, rb_n high again from cycle %0d",
                                   k, command_cycle[k][8'h02] - read_cycle, busy_until[k] - read_cycle));
    end
    check_gap("busy_die", "DELAY 3, WAIT", 8'h30, 8'h02, expected);
  endtask

  // ==========================================================================
  // Ready die, DELAY and WAIT in both orders
  // ==========================================================================

  localparam int READY_TWB = 10;

  task automatic test_ready_die();
    power_up();
    set_timing("ready_die", READY_TWB, 100000);

    write_instruction(0, command(8'h01));
    write_instruction(1, delay(4));
    write_instruction(2, WAIT);
    write_instruction(3, command(8'h02));
    write_instruction(4, WAIT);
    write_instruction(5, delay(20));
    write_instruction(6, command(8'h03));
    write_instruction(7, HALT);

    busy_cycles = 0;
    run("ready_die");
    check_count("ready_die", 3);

    check_gap("ready_die", "DELAY 4, WAIT", 8'h01, 8'h02, '{4{4 + READY_TWB + 1}});
    check_gap("ready_die", "WAIT, DELAY 20", 8'h02, 8'h03, '{4{READY_TWB + 1 + 20}});
  endtask

  // Each count is placed after a WAIT and then before one
  localparam int SWEEP_COUNTS [7] = '{2, 5, 9, 10, 11, 20, 40};

  task automatic test_delay_sweep();
    int address;

    power_up();
    set_timing("delay_sweep", READY_TWB, 100000);

    address = 0;
    write_instruction(address++, command(8'h10));
    for (int i = 0; i < 7; i++) begin
      write_instruction(address++, WAIT);
      write_instruction(address++, delay(SWEEP_COUNTS[i]));
      write_instruction(address++, command(8'(8'h11 + 2 * i)));
      write_instruction(address++, delay(SWEEP_COUNTS[i]));
      write_instruction(address++, WAIT);
      write_instruction(address++, command(8'(8'h12 + 2 * i)));
    end
    write_instruction(address, HALT);

    busy_cycles = 0;
    run("delay_sweep");
    check_count("delay_sweep", 15);

    for (int i = 0; i < 7; i++) begin
      check_gap("delay_sweep", $sformatf("WAIT, DELAY %0d", SWEEP_COUNTS[i]), 8'(8'h10 + 2 * i), 8'(8'h11 + 2 * i),
                '{4{READY_TWB + 1 + SWEEP_COUNTS[i]}});
      check_gap("delay_sweep", $sformatf("DELAY %0d, WAIT", SWEEP_COUNTS[i]), 8'(8'h11 + 2 * i), 8'(8'h12 + 2 * i),
                '{4{SWEEP_COUNTS[i] + READY_TWB + 1}});
    end
  endtask

  // ==========================================================================
  // Reset in mid-write
  // ==========================================================================

  localparam logic [7:0] WRITE_BYTE = 8'h3C;
  localparam int         WRITES     = 4096;

  // Falls of rst_n, in core cycles after a bus-cycle edge
  localparam real RESET_OFFSETS [6] = '{0.05, 0.4, 0.95, 1.05, 1.4, 1.95};

  task automatic test_reset_idle();
    logic [63:0] write_run;
    realtime     bus_edge;
    realtime     fall;
    bit          idle;
    string       when;

    power_up();
    for (int k = 0; k < 4; k++)
      spi_write(MEM_SKIP_MAP + 16'h400 * 16'(k), 32'd0);

    write_run = operation(3'd2, WRITE_BYTE, 16'd0);
    write_run[29:16] = 14'(WRITES - 1);
    write_instruction(0, SETBLK);
    write_instruction(1, write_run);
    write_instruction(2, HALT);

    foreach (RESET_OFFSETS[i]) begin
      spi_write(REG_CONTROL, CONTROL_START);

      // bus phase from the fall of ce_n
      bus_edge = -1.0;
      for (int c = 0; c < 1000 && bus_edge < 0.0; c++) begin
        @(negedge clk);
        if (!site_ce_n[0])
          bus_edge = $realtime - period_ns / 2.0;
      end
      if (bus_edge < 0.0) begin
        fail("reset_idle", "site 0: ce_n never fell after START");
        return;
      end

      fall = bus_edge + 20.0 * period_ns + RESET_OFFSETS[i] * period_ns;
      #(fall - $realtime);

      // every site writing
      for (int k = 0; k < 4; k++) begin
        if (site_ce_n[k] || site_we_n[k] || site_dq[k] != WRITE_BYTE)
          fail("reset_idle", $sformatf("site %0d: ce_n %b we_n %b dq %02Xh before rst_n fell, expected DOUT %02Xh",
                                       k, site_ce_n[k], site_we_n[k], site_dq[k], WRITE_BYTE));
      end

      rst_n = 1'b0;
      #1.0;

      when = $sformatf("1 ns after rst_n fell %0.2f core cycles into a bus cycle", RESET_OFFSETS[i]);
      for (int k = 0; k < 4; k++) begin
        idle = site_ce_n[k] && !site_cle[k] && !site_ale[k] && site_we_n[k] && site_re_n[k];
        if (!idle)
          fail("reset_idle", $sformatf("site %0d: port not idle %s (ce_n %b cle %b ale %b we_n %b re_n %b)",
                                       k, when, site_ce_n[k], site_cle[k], site_ale[k], site_we_n[k], site_re_n[k]));
        if (site_dq[k] != RELEASED_DQ)
          fail("reset_idle", $sformatf("site %0d: dq driven to %02Xh %s", k, site_dq[k], when));
      end
      note($sformatf("rst_n fell %0.2f core cycles into a DOUT bus cycle", RESET_OFFSETS[i]));

      power_up();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic string test_argument();
    logic [8*16-1:0] text;
    if (!$value$plusargs("test=%s", text))
      return "busy_die";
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
    if (name == "busy_die")
      test_busy_die();
    else if (name == "ready_die")
      test_ready_die();
    else if (name == "delay_sweep")
      test_delay_sweep();
    else if (name == "reset_idle")
      test_reset_idle();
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
