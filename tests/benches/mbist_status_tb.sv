// ----------------------------------------------------------------------------
// mbist_status_tb.sv  MBIST status captures around a request and a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_status_tb;

  import frogmouth_tb_pkg::*;

  localparam real SPI_HALF = 20.0;

  // A finished run of March C- on every SRAM, with no fail bits
  localparam logic [15:0] RUN_CYCLES = 16'd10249;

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

  // Every die is ready and returns FFh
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

  task automatic spi_read(logic [15:0] address, output logic [31:0] value);
    spi_shift({64'h0, 8'h03, address, 40'h0}, 64, value);
  endtask

  task automatic read_status(output logic [31:0] value);
    spi_read(REG_STATUS, value);
  endtask

  task automatic write_instruction(int address, logic [63:0] word);
    spi_write(MEM_PROGRAM + 16'(2 * address), word[31:0]);
    spi_write(MEM_PROGRAM + 16'(2 * address + 1), word[63:32]);
  endtask

  // ==========================================================================
  // JTAG host
  // ==========================================================================

  real tck_half = 25.0;

  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    tap_tms = tms_value;
    tap_tdi = tdi_value;
    #(tck_half - 1.0);
    tdo_value = tap_tdo;
    #1.0;
    tap_tck = 1'b1;
    #(tck_half);
    tap_tck = 1'b0;
  endtask

  task automatic tap_steps(bit tms_value, int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic load_mbist_instruction();
    logic unused;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_MBIST[i], unused);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // From Run-Test/Idle or Update-DR to Update-DR. The scan does not leave
  // Update-DR, so the caller chooses the next state, and with it whether the
  // following capture comes straight after the update.
  task automatic scan_to_update(bit request, string where, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, i == 0 ? request : 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_steps(1'b1, 1);
    check_capture(captured, where);
  endtask

  task automatic mbist_status(bit request, string where, output logic [31:0] captured);
    scan_to_update(request, where, captured);
    tap_steps(1'b0, 1);
  endtask

  // ==========================================================================
  // Status consistency
  // ==========================================================================

  // MBIST register: {cycles[15:0], fail[12:0], refused, done, running}. Done
  // must come with a finished run's fields. A refusal keeps done and the
  // fields, so refused must come with done and the fields of one state,
  // which here is the reset state or the finished run.
  function automatic void check_capture(logic [31:0] value, string where);
    logic        running;
    logic        done;
    logic        refused;
    logic [28:0] fields;
    running = value[0];
    done    = value[1];
    refused = value[2];
    fields  = value[31:3];
    if ($isunknown(value))
      fail(where, $sformatf("capture %08Xh is unknown", value));
    else if (running && (done || refused))
      fail(where, $sformatf("capture %08Xh shows running beside done or refused", value));
    else if (done && fields != {RUN_CYCLES, 13'd0})
      fail(where, $sformatf("capture %08Xh shows done without a finished run's cycle count and fail bits",
                            value));
    else if (refused && !done && fields != '0)
      fail(where, $sformatf("capture %08Xh shows refused beside fields that a reset or a request cleared",
                            value));
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The request's Update-DR is left for Select-DR-Scan at once (idle_cycles
  // 0), or after that many clocks in Run-Test/Idle. The scan starts phase ns
  // after a clk edge, so each entry lands the capture at its own offset from
  // the core's accept. With TCK at 50 ns or slower, the acknowledge has
  // passed the TAP's synchronizer before a capture that follows one idle
  // clock, so that capture shows the answer.
  typedef struct {
    real period;
    real phase;
    int  idle_cycles;
  } request_timing_t;

  task automatic request(request_timing_t timing, string where,
                         output logic [31:0] status_before, output logic [31:0] status_after);
    logic [31:0] unused;
    tck_half = timing.period / 2.0;
    mbist_status(1'b0, where, unused);
    @(posedge clk);
    #(timing.phase);
    scan_to_update(1'b1, where, status_before);
    tap_steps(1'b0, timing.idle_cycles);
    mbist_status(1'b1, where, status_after);
    note($sformatf("%s: TCK %0.1f ns, phase %0.1f ns, %0d idle: %08Xh then %08Xh",
                   where, timing.period, timing.phase, timing.idle_cycles, status_before, status_after));
    tck_half = 25.0;
  endtask

  task automatic wait_run_end(string where);
    logic [31:0] value;
    realtime     deadline;
    bit          running_seen;
    running_seen = 1'b0;
    deadline = $realtime + 150.0e3;
    do begin
      mbist_status(1'b1, where, value);
      if (value[0])
        running_seen = 1'b1;
      if ($realtime > deadline) begin
        fail(where, $sformatf("run not done within 150 us, status %08Xh", value));
        break;
      end
      #2000.0;
    end while (!value[1]);
    if (!running_seen)
      fail(where, "no capture showed the run");
    if (value != {RUN_CYCLES, 16'h0002})
      fail(where, $sformatf("status %08Xh after the run, expected %04X0002h", value, RUN_CYCLES));
  endtask

  // ==========================================================================
  // Instructions
  // ==========================================================================

  function automatic logic [63:0] setgen(logic [2:0] target, logic [15:0] value);
    return {2'd1, target, 1'b0, value, 42'd0};
  endfunction

  localparam logic [63:0] HALT = {2'd3, 62'd0};

  // NOP looping on counter 3, emitting nothing, so the FIFOs stay empty
  localparam logic [63:0] IDLE_LOOP  = {2'd2, 50'd0, 1'b1, 2'd3, 9'd1};
  localparam int          IDLE_TURNS = 3000;

  // ==========================================================================
  // Request behind a memory access
  // ==========================================================================

  // Each step refuses a request while a short program runs, then makes a
  // second request against a PROGRAM read. A read taken at the edge that
  // takes the request, or up to three edges before it, holds the accept back
  // by one to four cycles, and the refused bit stays set until the accept.
  // The core reset that starts the next step ends the run. The program sits
  // at word 500, which the March has not reached by then.
  localparam int          PARKED_WORD  = 500;
  localparam int          PARKED_TURNS = 100;
  localparam logic [63:0] PARKED_LOOP  = {2'd2, 50'd0, 1'b1, 2'd3, 9'(PARKED_WORD + 1)};

  // Offsets of the request's Update-DR edge after SCK edge 24 of the read
  localparam real OFFSET_FIRST = -5.0;
  localparam real OFFSET_STEP  = 3.5;
  localparam int  OFFSETS      = 18;

  int close_captures = 0;

  task automatic core_reset();
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic load_parked_program();
    write_instruction(PARKED_WORD, setgen(3'd7, 16'(PARKED_TURNS)));
    write_instruction(PARKED_WORD + 1, PARKED_LOOP);
    write_instruction(PARKED_WORD + 2, HALT);
  endtask

  // The request's Update-DR edge is the 37th TCK edge of the scan and SCK
  // edge 24 rises 47 half periods into the read frame.
  task automatic request_behind_read(request_timing_t timing, real offset, string where);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] captured;
    real         lead;

    core_reset();
    spi_write(REG_START_PC, 32'(PARKED_WORD));
    spi_write(REG_CONTROL, CONTROL_START);
    scan_to_update(1'b1, where, value);
    tap_steps(1'b0, 1);
    mbist_status(1'b0, where, value);
    if (value != 32'h4)
      fail(where, $sformatf("status %08Xh after the refusal, expected 00000004h", value));
    do
      read_status(status);
    while (status[STATUS_RUNNING]);

    tck_half = timing.period / 2.0;
    lead = 36.5 * timing.period - offset - 47.0 * SPI_HALF;
    @(posedge clk);
    #(timing.phase);
    fork
      begin
        scan_to_update(1'b1, where, value);
        tap_steps(1'b0, timing.idle_cycles);
        mbist_status(1'b0, where, captured);
      end
      begin
        #(lead);
        spi_read(MEM_PROGRAM + 16'(2 * PARKED_WORD + 2), value);
      end
    join
    tck_half = 25.0;

    // A count with running still clear is a capture made within two TCK
    // edges after the accept.
    if (timing.idle_cycles > 0 && captured[31:16] != 16'd0 && !captured[0])
      close_captures++;
    note($sformatf("%s: TCK %0.1f ns, phase %0.1f ns, %0d idle, offset %0.1f ns: read %08Xh, %08Xh",
                   where, timing.period, timing.phase, timing.idle_cycles, offset, value, captured));
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  localparam int REFUSALS    = 3;
  localparam int ACCEPTANCES = 5;

  request_timing_t refused_timing [REFUSALS] = '{
    '{50.0, 0.0, 0},
    '{56.0, 3.5, 0},
    '{50.0, 6.5, 1}
  };

  request_timing_t accepted_timing [ACCEPTANCES] = '{
    '{50.0, 0.0, 0},
    '{50.0, 0.0, 0},
    '{56.0, 2.5, 0},
    '{100.0, 7.5, 1},
    '{64.0, 4.0, 2}
  };

  // A capture straight after the request's Update-DR uses an acknowledge
  // sampled at that edge, so it always reads done and refused as 0. Only
  // the entries with an idle clock can see the acknowledge before the accept.
  localparam int BEHIND = 4;

  request_timing_t behind_timing [BEHIND] = '{
    '{50.0, 0.0, 0},
    '{50.0, 2.0, 1},
    '{50.0, 7.0, 1},
    '{56.0, 4.5, 1}
  };

  // The resets fall just after time zero, and spi_cs_n pulses low, since a
  // two-state simulator sees no edge in a net that keeps its initial value.
  // spi_cs_n falls first, so that the SPI frame reset is released for a
  // moment and falls again with rst_n.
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
    tap_trst_n = 1'b1;
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    load_mbist_instruction();
  endtask

  task automatic test_status();
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] value;
    string       where;

    power_up();
    mbist_status(1'b0, "reset", value);
    if (value != 32'h0)
      fail("reset", $sformatf("status %08Xh after the core reset", value));

    // Refused while the sequencer runs
    write_instruction(0, setgen(3'd7, 16'(IDLE_TURNS)));
    write_instruction(1, IDLE_LOOP);
    write_instruction(2, HALT);
    spi_write(REG_CONTROL, CONTROL_START);
    for (int i = 0; i < REFUSALS; i++) begin
      where = $sformatf("refused %0d", i);
      request(refused_timing[i], where, status_before, status_after);
      if (refused_timing[i].idle_cycles > 0 && status_after != 32'h4)
        fail(where, $sformatf("status %08Xh once the refusal is acknowledged, expected 00000004h",
                              status_after));
      mbist_status(1'b1, where, value);
      if (value != 32'h4)
        fail(where, $sformatf("status %08Xh after the refusal, expected 00000004h", value));
    end
    read_status(status);
    if (!status[STATUS_RUNNING] || status[STATUS_MBIST])
      fail("refused", $sformatf("sequencer not running through the refusals, STATUS %08Xh", status));
    do
      read_status(status);
    while (status[STATUS_RUNNING]);

    // Accepted beside the held refusal, then beside a finished run
    for (int i = 0; i < ACCEPTANCES; i++) begin
      where = $sformatf("accepted %0d", i);
      request(accepted_timing[i], where, status_before, status_after);
      if (accepted_timing[i].idle_cycles > 0 && !status_after[0])
        fail(where, $sformatf("status %08Xh once the run is acknowledged, expected running",
                              status_after));
      if (i == 0 && status_before != 32'h4)
        fail(where, $sformatf("status %08Xh before the request, expected 00000004h", status_before));
      if (i > 0 && status_before != {RUN_CYCLES, 16'h0002})
        fail(where, $sformatf("status %08Xh before the request, expected %04X0002h",
                              status_before, RUN_CYCLES));
      wait_run_end(where);
    end

    // Ignored in the core reset
    rst_n = 1'b0;
    #1000.0;
    request('{50.0, 0.0, 0}, "in reset", status_before, status_after);
    if (status_before != 32'h0 || status_after != 32'h0)
      fail("in reset", $sformatf("status %08Xh then %08Xh in the core reset",
                                 status_before, status_after));
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (3) begin
      #1000.0;
      mbist_status(1'b1, "in reset", value);
      if (value != 32'h0)
        fail("in reset", $sformatf("status %08Xh after the core reset ended", value));
    end
    read_status(status);
    if (status[STATUS_MBIST])
      fail("in reset", $sformatf("STATUS %08Xh after a request in the core reset", status));

    // Accepted behind a PROGRAM read, beside a held refusal
    mbist_status(1'b0, "behind read", value);
    load_parked_program();
    for (int i = 0; i < BEHIND; i++) begin
      for (int step = 0; step < OFFSETS; step++) begin
        real offset;
        offset = OFFSET_FIRST + OFFSET_STEP * real'(step);
        where = $sformatf("behind read %0d.%0d", i, step);
        request_behind_read(behind_timing[i], offset, where);
      end
    end
    if (close_captures == 0)
      fail("behind read", "no capture after an idle clock came within two TCK edges of the accept");
  endtask

  // ==========================================================================
  // Core reset against a status capture
  // ==========================================================================

  // rst_n falls after_edge ns after a clk edge (2 to 10 ns, integration 2.2)
  // and lead ns before the capture edge of a status scan, the third rising
  // TCK edge of scan_to_update. The core reset asserts at the second clk edge
  // after the fall, so within the last two TCK edges before the capture. The
  // capture must show the state before the reset or the cleared state. The
  // scan writes the request bit as 1, as last written, and rst_n stays low.
  typedef struct {
    real lead;
    real after_edge;
  } reset_timing_t;

  task automatic scan_against_reset(reset_timing_t timing, string where,
                                    output logic [31:0] captured);
    real wait_time;
    real capture_time;
    capture_time = 5.0 * tck_half;
    wait_time = timing.after_edge - capture_time + timing.lead;
    while (wait_time < 0.0)
      wait_time += period_ns;
    while (wait_time >= period_ns)
      wait_time -= period_ns;
    @(posedge clk);
    #(wait_time);
    fork
      scan_to_update(1'b1, where, captured);
      begin
        #(capture_time - timing.lead);
        rst_n = 1'b0;
      end
    join
    tap_steps(1'b0, 1);
    note($sformatf("%s: rst_n falls %0.1f ns after a clk edge and %0.1f ns before the capture: %08Xh",
                   where, timing.after_edge, timing.lead, captured));
  endtask

  task automatic release_reset(string where);
    logic [31:0] value;
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    mbist_status(1'b0, where, value);
    if (value != 32'h0)
      fail(where, $sformatf("status %08Xh after the core reset, expected 00000000h", value));
  endtask

  localparam int FINISHED_LEADS = 12;
  localparam int RUNNING_LEADS  = 3;
  localparam int REFUSED_LEADS  = 2;

  reset_timing_t finished_timing [FINISHED_LEADS] = '{
    '{20.4, 9.5}, '{21.9, 2.5}, '{29.9, 6.0}, '{31.8, 4.0}, '{43.4, 7.5}, '{44.7, 3.0},
    '{57.8, 8.5}, '{63.9, 5.0}, '{74.2, 2.0}, '{92.8, 9.0}, '{101.0, 5.5}, '{109.5, 7.0}
  };

  reset_timing_t running_timing [RUNNING_LEADS] = '{
    '{24.5, 3.5}, '{61.2, 8.0}, '{98.7, 5.0}
  };

  reset_timing_t refused_reset_timing [REFUSED_LEADS] = '{
    '{26.3, 4.5}, '{88.1, 7.5}
  };

  task automatic test_reset_capture();
    logic [31:0] value;
    logic [31:0] captured;
    string       where;

    power_up();
    mbist_status(1'b0, "reset", value);
    if (value != 32'h0)
      fail("reset", $sformatf("status %08Xh after the core reset", value));

    // A held refusal: refused alone, or the cleared state
    for (int i = 0; i < REFUSED_LEADS; i++) begin
      where = $sformatf("refused %0d", i);
      if (i > 0)
        release_reset(where);
      write_instruction(0, setgen(3'd7, 16'(IDLE_TURNS)));
      write_instruction(1, IDLE_LOOP);
      write_instruction(2, HALT);
      spi_write(REG_CONTROL, CONTROL_START);
      mbist_status(1'b1, where, value);
      mbist_status(1'b1, where, value);
      if (value != 32'h4)
        fail(where, $sformatf("status %08Xh after the refusal, expected 00000004h", value));
      scan_against_reset(refused_reset_timing[i], where, captured);
      if (captured != 32'h4 && captured != 32'h0)
        fail(where, $sformatf("capture %08Xh as the core reset asserts, expected 00000004h or 00000000h",
                              captured));
    end

    // A finished run: its result, or the cleared state
    for (int i = 0; i < FINISHED_LEADS; i++) begin
      where = $sformatf("finished %0d", i);
      release_reset(where);
      mbist_status(1'b1, where, value);
      wait_run_end(where);
      scan_against_reset(finished_timing[i], where, captured);
      if (captured != {RUN_CYCLES, 16'h0002} && captured != 32'h0)
        fail(where, $sformatf("capture %08Xh as the core reset asserts, expected %04X0002h or 00000000h",
                              captured, RUN_CYCLES));
    end

    // A run in progress: running with its count so far, or the cleared state
    for (int i = 0; i < RUNNING_LEADS; i++) begin
      where = $sformatf("running %0d", i);
      release_reset(where);
      mbist_status(1'b1, where, value);
      #(40.0e3);
      scan_against_reset(running_timing[i], where, captured);
      if (captured != 32'h0 && (captured[15:0] != 16'h0001 || captured[31:16] < 16'd3000))
        fail(where, $sformatf("capture %08Xh as the core reset asserts in a run, %s",
                              captured, "expected running with a count over 3000, or 00000000h"));
    end
    release_reset("end");
  endtask

  // ==========================================================================
  // Request soon after a core reset
  // ==========================================================================

  // rst_n rises release_delay ns after the clk edge E0, so the core reset ends
  // at E2. The request's Update-DR edge comes update_offset ns after E2 and
  // the TCK edge before it comes before E2. TCK then stops in Run-Test/Idle
  // for idle_time, counted from the Update-DR edge to the first TCK edge of
  // the next scan.
  typedef struct {
    real update_offset;
    real release_delay;
    real idle_time;
  } early_request_t;

  // rst_n is held low long enough that the request scan starts in the reset
  localparam int RESET_EDGES = 190;

  task automatic request_after_reset(early_request_t timing, string where,
                                     output logic [31:0] first, output logic [31:0] second);
    logic [31:0] captured;
    realtime     reset_end;
    realtime     update_time;
    real         scan_delay;

    mbist_status(1'b0, where, captured);

    // Reset and request
    scan_delay = real'(RESET_EDGES + 2) * period_ns + timing.update_offset - 73.0 * tck_half;
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        #(timing.release_delay);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        reset_end = $realtime;
      end
      begin
        #(scan_delay - 2.0);
        scan_to_update(1'b1, where, captured);
        tap_steps(1'b0, 1);
        update_time = $realtime - tck_half;
      end
    join
    if (captured != 32'h0)
      fail(where, $sformatf("capture %08Xh in the core reset, expected 00000000h", captured));

    // Status after TCK has stopped
    #(timing.idle_time - 2.0 * tck_half);
    mbist_status(1'b1, where, first);
    mbist_status(1'b1, where, second);
    note($sformatf("%s: release %0.1f ns after E0, Update-DR %0.1f ns after E2, %0.2f us idle: %08Xh then %08Xh",
                   where, timing.release_delay, update_time - reset_end, timing.idle_time / 1.0e3,
                   first, second));
  endtask

  localparam int RUNNING_REQUESTS  = 8;
  localparam int FINISHED_REQUESTS = 4;

  early_request_t running_request_timing [RUNNING_REQUESTS] = '{
    '{11.0, 2.0, 0.6e3},  '{13.5, 9.5, 1.1e3},  '{18.5, 5.5, 2.4e3},  '{22.0, 3.0, 4.7e3},
    '{27.5, 8.0, 7.3e3},  '{31.0, 6.5, 10.2e3}, '{36.5, 2.5, 13.8e3}, '{45.0, 9.0, 17.0e3}
  };

  early_request_t finished_request_timing [FINISHED_REQUESTS] = '{
    '{11.0, 7.0, 114.0e3}, '{24.0, 2.0, 116.5e3}, '{39.5, 4.5, 119.0e3}, '{45.0, 9.5, 121.0e3}
  };

  task automatic test_request_after_reset();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    string       where;

    power_up();
    mbist_status(1'b0, "reset", value);
    if (value != 32'h0)
      fail("reset", $sformatf("status %08Xh after the core reset", value));

    // Scans during the run
    for (int i = 0; i < RUNNING_REQUESTS; i++) begin
      where = $sformatf("running %0d", i);
      request_after_reset(running_request_timing[i], where, first, second);
      if (first[2:0] != 3'b001)
        fail(where, $sformatf("first capture %08Xh after the request, expected running 1, done 0, refused 0",
                              first));
      if (second[2:0] != 3'b001)
        fail(where, $sformatf("second capture %08Xh after the request, expected running 1, done 0, refused 0",
                              second));
    end

    // Scans after the run
    for (int i = 0; i < FINISHED_REQUESTS; i++) begin
      where = $sformatf("finished %0d", i);
      request_after_reset(finished_request_timing[i], where, first, second);
      if (first != {RUN_CYCLES, 16'h0002})
        fail(where, $sformatf("first capture %08Xh after the run, expected %04X0002h", first, RUN_CYCLES));
      if (second != {RUN_CYCLES, 16'h0002})
        fail(where, $sformatf("second capture %08Xh after the run, expected %04X0002h", second, RUN_CYCLES));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #3000.0e3;
    fail("watchdog", "test still running after 3000 us");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic string test_argument();
    logic [8*32-1:0] text;
    if (!$value$plusargs("test=%s", text))
      return "status";
    return string'(text);
  endfunction

  initial begin
    string name;
    name = test_argument();
    note($sformatf("test %s", name));
    #1.0;
    if (name == "status")
      test_status();
    else if (name == "reset_capture")
      test_reset_capture();
    else if (name == "request_after_reset")
      test_request_after_reset();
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
