// ----------------------------------------------------------------------------
// mbist_meet_tb.sv  START and host accesses against the MBIST request
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_meet_tb;

  import frogmouth_tb_pkg::*;

  localparam real SPI_HALF = 20.0;
  localparam real TCK_HALF = 25.0;

  // The request is loaded on the rising TCK edge that leaves Update-DR, the
  // 37th edge of a data-register scan from Run-Test/Idle.
  localparam real UPDATE_AFTER = 36.0 * 2.0 * TCK_HALF + TCK_HALF;

  // Offsets of that edge from the SPI edge that completes the access
  localparam real OFFSET_FIRST = -20.0;
  localparam real OFFSET_STEP  = 1.5;
  localparam int  OFFSETS      = 33;

  // Start program: 21 CMD 44h on each of the four sites
  localparam int          COMMANDS      = 21;
  localparam logic [7:0]  COMMAND_BYTE  = 8'h44;
  localparam logic [31:0] STATUS_RAN    = 32'h000F_0002;
  localparam logic [31:0] STATUS_BIST   = 32'h000F_0024;
  localparam logic [31:0] MBIST_REFUSED = 32'h0000_0004;

  // Write steps use words above those that the March has reached by the
  // core reset that ends the step
  localparam int PROGRAM_WORD = 500;
  localparam int MAP_WORD     = 1000;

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

  // Every die is ready and returns FFh whenever the chip does not drive DQ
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
  // Port monitor
  // ==========================================================================

  // Two samples a bus cycle, at the falling clk edges
  logic [7:0] pin_dq   [4];
  logic       pin_cle  [4];
  logic       pin_ale  [4];
  logic       pin_we_n [4];
  logic       pin_re_n [4];

  assign pin_dq   = '{site0_dq, site1_dq, site2_dq, site3_dq};
  assign pin_cle  = '{site0_cle, site1_cle, site2_cle, site3_cle};
  assign pin_ale  = '{site0_ale, site1_ale, site2_ale, site3_ale};
  assign pin_we_n = '{site0_we_n, site1_we_n, site2_we_n, site3_we_n};
  assign pin_re_n = '{site0_re_n, site1_re_n, site2_re_n, site3_re_n};

  bit counting = 1'b0;
  int command_samples [4] = '{0, 0, 0, 0};
  int other_samples [4]   = '{0, 0, 0, 0};

  always @(negedge clk) begin
    if (counting) begin
      for (int k = 0; k < 4; k++) begin
        if (pin_cle[k] === 1'b1 && pin_ale[k] === 1'b0 && pin_we_n[k] === 1'b0
            && pin_re_n[k] === 1'b1 && pin_dq[k] === COMMAND_BYTE)
          command_samples[k]++;
        else if (!(pin_cle[k] === 1'b0 && pin_ale[k] === 1'b0 && pin_we_n[k] === 1'b1
                   && pin_re_n[k] === 1'b1))
          other_samples[k]++;
      end
    end
  end

  task automatic clear_counts();
    for (int k = 0; k < 4; k++) begin
      command_samples[k] = 0;
      other_samples[k] = 0;
    end
  endtask

  // ==========================================================================
  // SPI host
  // ==========================================================================

  // Edge e of a frame rises (2e - 1) * SPI_HALF after spi_cs_n falls
  task automatic spi_frame(logic [127:0] pattern, int length, output logic [31:0] received);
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
    spi_frame({72'h0, 8'h02, address, data}, 56, unused);
  endtask

  task automatic spi_read(logic [15:0] address, output logic [31:0] data);
    spi_frame({64'h0, 8'h03, address, 40'h0}, 64, data);
  endtask

  task automatic write_instruction(int address, logic [63:0] word);
    spi_write(MEM_PROGRAM + 16'(2 * address), word[31:0]);
    spi_write(MEM_PROGRAM + 16'(2 * address + 1), word[63:32]);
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

  // From Run-Test/Idle back to Run-Test/Idle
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
  task automatic mbist_scan(bit request, output logic [31:0] status);
    tap_shift(1'b0, 32'(request), 32, status);
  endtask

  // ==========================================================================
  // Request against a frame
  // ==========================================================================

  // The request's Update-DR edge comes offset ns after rising SCK edge
  // access_edge of the frame, which is 56 for a write and 24 for a read.
  task automatic request_against(logic [127:0] pattern, int length, int access_edge, real offset,
                                 output logic [31:0] data);
    real         lead;
    logic [31:0] unused;
    lead = UPDATE_AFTER - offset - real'(2 * access_edge - 1) * SPI_HALF;
    @(posedge clk);
    #2.0;
    fork
      begin
        if (lead < 0.0)
          #(-lead);
        mbist_scan(1'b1, unused);
      end
      begin
        if (lead > 0.0)
          #(lead);
        spi_frame(pattern, length, data);
      end
    join
  endtask

  function automatic real offset_at(int step);
    return OFFSET_FIRST + OFFSET_STEP * real'(step);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // spi_cs_n pulses low while rst_n is still high, so that a two-state
  // simulation sees the SPI frame reset fall and clears the edge count.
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

  // Core reset, which also ends an MBIST run
  task automatic core_reset();
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // The next scan with bit 0 high must find the request level low
  task automatic drop_request();
    logic [31:0] unused;
    mbist_scan(1'b0, unused);
  endtask

  // ==========================================================================
  // Instructions
  // ==========================================================================

  localparam logic [63:0] SET_BLOCK     = {2'd0, 3'd5, 59'd0};
  localparam logic [63:0] COMMAND_RUN   = {2'd0, 3'd0, COMMAND_BYTE, 21'd0, 14'(COMMANDS - 1), 16'd0};
  localparam logic [63:0] HALT          = {2'd3, 62'd0};

  // DIN of 00h, two bytes from column 0 with a codeword end
  localparam logic [63:0] READ_CODEWORD = {2'd0, 3'd3, 8'h00, 3'd0, 2'd1, 16'd0, 14'd1, 3'b101, 13'd0};

  // ==========================================================================
  // START against the request
  // ==========================================================================

  // Either the program runs to DONE and the request is refused, or START is
  // refused and the run goes on with nothing at the ports.
  task automatic load_start_program();
    write_instruction(0, SET_BLOCK);
    write_instruction(1, COMMAND_RUN);
    write_instruction(2, HALT);
    for (int k = 0; k < 4; k++)
      spi_write(MEM_SKIP_MAP + 16'h400 * 16'(k), 32'd0);
  endtask

  task automatic test_start();
    logic [31:0] status;
    logic [31:0] mbist;
    logic [31:0] unused;
    int          program_wins;
    int          request_wins;
    bit          reload;

    program_wins = 0;
    request_wins = 0;
    reload = 1'b1;
    for (int step = 0; step < OFFSETS; step++) begin
      real   offset;
      int    commands;
      int    others;
      string outcome;
      offset = offset_at(step);
      core_reset();
      fork
        drop_request();
        if (reload)
          load_start_program();
      join

      clear_counts();
      counting = 1'b1;
      request_against({72'h0, 8'h02, REG_CONTROL, CONTROL_START}, 56, 56, offset, unused);
      #1000.0;
      fork
        spi_read(REG_STATUS, status);
        mbist_scan(1'b0, mbist);
      join
      counting = 1'b0;

      commands = 0;
      others = 0;
      for (int k = 0; k < 4; k++) begin
        commands += command_samples[k] / 2;
        others += other_samples[k];
      end
      if (status === STATUS_RAN && mbist === MBIST_REFUSED && others == 0
          && command_samples[0] == 2 * COMMANDS && command_samples[1] == 2 * COMMANDS
          && command_samples[2] == 2 * COMMANDS && command_samples[3] == 2 * COMMANDS) begin
        program_wins++;
        outcome = "program ran, request refused";
      end else if (status === STATUS_BIST && mbist[15:0] === 16'h0001 && commands == 0 && others == 0) begin
        request_wins++;
        outcome = "START refused, MBIST running";
      end else begin
        outcome = "both or neither";
        fail("start", $sformatf("offset %0.1f ns: STATUS %08Xh, MBIST %08Xh, %0d CMD %02Xh and %0d other samples",
                                offset, status, mbist, commands, COMMAND_BYTE, others));
      end
      note($sformatf("START at %0.1f ns: %s", offset, outcome));
      reload = (status[STATUS_MBIST] !== 1'b0);
    end
    if (program_wins == 0 || request_wins == 0)
      fail("start", $sformatf("sweep did not cross the request: %0d program, %0d MBIST",
                              program_wins, request_wins));
  endtask

  // ==========================================================================
  // Host memory accesses against the request
  // ==========================================================================

  // A read returns the word, or 0 with REFUSED set. A write is made whole or
  // refused. The run is accepted in both cases.
  int answered = 0;
  int refused = 0;

  function automatic void judge_run(string kind, real offset, logic [31:0] status);
    if (status[STATUS_MBIST] !== 1'b1 || status[STATUS_RUNNING] !== 1'b0)
      fail(kind, $sformatf("offset %0.1f ns: STATUS %08Xh, expected an MBIST run", offset, status));
  endfunction

  function automatic void judge_read(string kind, real offset, logic [15:0] address,
                                     logic [31:0] status, logic [31:0] value, logic [31:0] expected);
    string outcome;
    judge_run(kind, offset, status);
    if (status[STATUS_REFUSED] === 1'b1) begin
      refused++;
      outcome = "refused";
      if (value !== 32'd0)
        fail(kind, $sformatf("offset %0.1f ns: refused read of %04Xh returned %08Xh", offset, address, value));
    end else begin
      answered++;
      outcome = "answered";
      if (value !== expected)
        fail(kind, $sformatf("offset %0.1f ns: read of %04Xh returned %08Xh with REFUSED clear, word %08Xh",
                             offset, address, value, expected));
    end
    note($sformatf("%s of %04Xh at %0.1f ns: %s, %08Xh", kind, address, offset, outcome, value));
  endfunction

  function automatic void judge_write(string kind, real offset, logic [15:0] address, logic [31:0] status,
                                      logic [63:0] value, logic [63:0] previous, logic [63:0] written);
    string outcome;
    judge_run(kind, offset, status);
    if (status[STATUS_REFUSED] === 1'b1) begin
      refused++;
      outcome = "refused";
      if (value !== previous)
        fail(kind, $sformatf("offset %0.1f ns: refused write of %04Xh left %0h, was %0h",
                             offset, address, value, previous));
    end else begin
      answered++;
      outcome = "written";
      if (value !== written)
        fail(kind, $sformatf("offset %0.1f ns: write of %04Xh with REFUSED clear left %0h, wrote %0h",
                             offset, address, value, written));
    end
    note($sformatf("%s of %04Xh at %0.1f ns: %s, %0h", kind, address, offset, outcome, value));
  endfunction

  function automatic void judge_crossing(string kind);
    if (answered == 0 || refused == 0)
      fail(kind, $sformatf("sweep did not cross the request: %0d answered, %0d refused", answered, refused));
    answered = 0;
    refused = 0;
  endfunction

  // PROGRAM word 1 of the start program, low and high halves in turn
  task automatic test_program_read();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] address;

    for (int step = 0; step < OFFSETS; step++) begin
      address = MEM_PROGRAM + 16'd2 + 16'(step % 2);
      expected = (step % 2) ? COMMAND_RUN[63:32] : COMMAND_RUN[31:0];
      core_reset();
      fork
        drop_request();
        write_instruction(1, COMMAND_RUN);
      join
      request_against({64'h0, 8'h03, address, 40'h0}, 64, 24, offset_at(step), value);
      spi_read(REG_STATUS, status);
      judge_read("program read", offset_at(step), address, status, value, expected);
    end
    judge_crossing("program read");
  endtask

  // The high half, which commits the instruction, against the request. The
  // word is read back after the next core reset.
  task automatic test_program_write();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    logic [63:0] previous;
    logic [15:0] address;

    address = MEM_PROGRAM + 16'(2 * PROGRAM_WORD);
    for (int step = 0; step < OFFSETS; step++) begin
      previous = {16'hB0B0, 16'(step), 16'h0F0F, 16'(step)};
      core_reset();
      fork
        drop_request();
        begin
          write_instruction(PROGRAM_WORD, previous);
          spi_write(address, ~previous[31:0]);
        end
      join
      request_against({72'h0, 8'h02, address + 16'd1, ~previous[63:32]}, 56, 56, offset_at(step), unused);
      spi_read(REG_STATUS, status);
      core_reset();
      spi_read(address, low);
      spi_read(address + 16'd1, high);
      judge_write("program write", offset_at(step), address + 16'd1, status,
                  {high, low}, previous, ~previous);
    end
    judge_crossing("program write");
  endtask

  // Word MAP_WORD of each site in turn
  task automatic test_map_read();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] address;

    for (int step = 0; step < OFFSETS; step++) begin
      address = MEM_SKIP_MAP + 16'h400 * 16'(step % 4) + 16'(MAP_WORD);
      expected = {8'hA5, 8'(step % 4), 16'(step)};
      core_reset();
      fork
        drop_request();
        spi_write(address, expected);
      join
      request_against({64'h0, 8'h03, address, 40'h0}, 64, 24, offset_at(step), value);
      spi_read(REG_STATUS, status);
      judge_read("skip map read", offset_at(step), address, status, value, expected);
    end
    judge_crossing("skip map read");
  endtask

  task automatic test_map_write();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [15:0] address;

    for (int step = 0; step < OFFSETS; step++) begin
      address = MEM_SKIP_MAP + 16'h400 * 16'(step % 4) + 16'(MAP_WORD - 1);
      previous = {8'h5A, 8'(step % 4), 16'(step)};
      written = ~previous;
      core_reset();
      fork
        drop_request();
        spi_write(address, previous);
      join
      request_against({72'h0, 8'h02, address, written}, 56, 56, offset_at(step), value);
      spi_read(REG_STATUS, status);
      core_reset();
      spi_read(address, value);
      judge_write("skip map write", offset_at(step), address, status,
                  {32'd0, value}, {32'd0, previous}, {32'd0, written});
    end
    judge_crossing("skip map write");
  endtask

  // Record 0 of each logger, made by two DIN bytes that fail every bit: a
  // CW_FAIL record of block 0, page 0, codeword 0, 16 errors and two
  // re-reads. A read of record 1, past the count, first moves the memory
  // output off record 0.
  task automatic test_log_read();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] address;
    int          site;

    for (int step = 0; step < OFFSETS; step++) begin
      site = step % 4;
      address = MEM_LOG + 16'h400 * 16'(site) + 16'((step / 4) % 2);
      expected = address[0] ? {2'(site), 3'd1, 27'd0} : {7'd0, 14'd16, 4'd2, 7'd0};
      core_reset();
      fork
        drop_request();
        begin
          write_instruction(0, READ_CODEWORD);
          write_instruction(1, HALT);
          spi_write(REG_CONTROL, CONTROL_START);
          #2000.0;
          spi_read(MEM_LOG + 16'h400 * 16'(site) + 16'd2, value);
        end
      join
      if (value !== 32'd0)
        fail("log read", $sformatf("record 1 of logger %0d read %08Xh past the count", site, value));
      request_against({64'h0, 8'h03, address, 40'h0}, 64, 24, offset_at(step), value);
      spi_read(REG_STATUS, status);
      judge_read("log read", offset_at(step), address, status, value, expected);
    end
    judge_crossing("log read");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic string test_argument();
    logic [8*16-1:0] text;
    if (!$value$plusargs("test=%s", text))
      return "start";
    return string'(text);
  endfunction

  initial begin
    #1500.0e3;
    fail("watchdog", "test still running after 1500 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string name;
    name = test_argument();
    note($sformatf("test %s", name));
    #1.0;
    power_up();
    if (name == "start") begin
      test_start();
    end else if (name == "program") begin
      test_program_read();
      test_program_write();
    end else if (name == "skip_map") begin
      test_map_read();
      test_map_write();
    end else if (name == "log") begin
      test_log_read();
    end else begin
      fail("main", {"unknown test ", name});
    end
    repeat (10) @(posedge clk);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks failed)", failures);
    $finish;
  end

endmodule
