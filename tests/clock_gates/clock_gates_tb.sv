// ----------------------------------------------------------------------------
// clock_gates_tb.sv  Gated clocks in function, MBIST and scan shift
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clock_gates_tb;

  import frogmouth_tb_pkg::*;

  localparam real SPI_HALF      = 20.0;
  localparam real TCK_HALF      = 25.0;
  localparam real FUNCTION_HALF = 5.0;
  localparam real SHIFT_HALF    = 20.0;
  localparam real WATCHDOG_NS   = 4.0e6;

  localparam int  RUN_CYCLES     = 10249;
  localparam int  COLLAR_TAIL    = 2;
  localparam int  DRAIN_CYCLES   = 24;
  localparam int  HOST_TAIL      = 24;
  localparam int  REQUEST_WINDOW = 8;
  localparam int  RELEASE_EDGES  = 4;
  localparam int  IRQ_EDGES      = 20;
  localparam int  QUIET_EDGES    = 200;
  localparam int  SHIFT_CYCLES   = 32;
  localparam int  IDLE_TCKS      = 16;
  localparam int  REPORT_LIMIT   = 40;

  // Offsets in ns of the SPI request edge from the TAP update, one core cycle
  // apart. The request is taken three edges after the update and accepted
  // once a memory access taken before it has been answered, so reads up to
  // -10 ns are answered, and a START at -80 ns leaves its CMD in the
  // broadcast register.
  localparam int  ACCESS_FIRST = -40;
  localparam int  ACCESS_STEPS = 6;
  localparam int  START_FIRST  = -110;
  localparam int  START_STEPS  = 6;

  // Traffic and sweep programs
  localparam int          TRAFFIC_BYTES = 512;
  localparam int          PULSE_PC      = 500;
  localparam logic [7:0]  PULSE_BYTE    = 8'hA5;
  localparam logic [63:0] TRAFFIC_READ  = {2'b00, 3'd3, 8'h00, 3'd0, 2'd1, 16'd0, 14'(TRAFFIC_BYTES - 1),
                                           1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 9'd0};
  localparam logic [63:0] PULSE_COMMAND = {2'b00, 3'd0, PULSE_BYTE, 3'd0, 2'd0, 16'd0, 14'd0,
                                           1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 9'd0};
  localparam logic [63:0] HALT          = {2'b11, 62'd0};

  // Gate classes, by the instance path
  localparam int CLASS_FUNCTIONAL = 0;
  localparam int CLASS_COLLAR     = 1;
  localparam int CLASS_CONTROLLER = 2;
  localparam int CLASS_TAP        = 3;
  localparam int CLASS_NONE       = 4;
  localparam int CLASSES          = 5;

  localparam int STAGE_RESET    = 0;
  localparam int STAGE_FUNCTION = 1;
  localparam int STAGE_MBIST    = 2;
  localparam int STAGE_SHIFT    = 3;
  localparam int STAGES         = 4;

  string class_name [CLASSES] = '{"functional", "collar", "controller", "TAP", "none"};
  string stage_name [STAGES]  = '{"reset", "function", "MBIST", "shift"};

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic sck_host;
  logic spi_cs_n;
  logic spi_mosi;
  logic tap_tck;
  logic tap_tms;
  logic tap_tdi;
  logic tap_trst_n;
  bit   shift_clocking = 1'b0;

  wire [7:0] site_dq [4];
  wire [3:0] ce_n, cle, ale, we_n, re_n;
  wire       spi_miso;
  wire       tap_tdo;
  wire       irq;

  // In shift the tester drives clk and spi_sck from one clock
  wire spi_sck = shift_clocking ? clk : sck_host;

  // Returned data reads FFh, so every DIN byte against 00h fails in 8 bits
  assign (weak0, weak1) site_dq[0] = 8'hFF;
  assign (weak0, weak1) site_dq[1] = 8'hFF;
  assign (weak0, weak1) site_dq[2] = 8'hFF;
  assign (weak0, weak1) site_dq[3] = 8'hFF;

  frogmouth dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .irq        (irq),
    .site0_dq   (site_dq[0]),
    .site0_ce_n (ce_n[0]),
    .site0_cle  (cle[0]),
    .site0_ale  (ale[0]),
    .site0_we_n (we_n[0]),
    .site0_re_n (re_n[0]),
    .site0_rb_n (1'b1),
    .site1_dq   (site_dq[1]),
    .site1_ce_n (ce_n[1]),
    .site1_cle  (cle[1]),
    .site1_ale  (ale[1]),
    .site1_we_n (we_n[1]),
    .site1_re_n (re_n[1]),
    .site1_rb_n (1'b1),
    .site2_dq   (site_dq[2]),
    .site2_ce_n (ce_n[2]),
    .site2_cle  (cle[2]),
    .site2_ale  (ale[2]),
    .site2_we_n (we_n[2]),
    .site2_re_n (re_n[2]),
    .site2_rb_n (1'b1),
    .site3_dq   (site_dq[3]),
    .site3_ce_n (ce_n[3]),
    .site3_cle  (cle[3]),
    .site3_ale  (ale[3]),
    .site3_we_n (we_n[3]),
    .site3_re_n (re_n[3]),
    .site3_rb_n (1'b1),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n)
  );

  // ==========================================================================
  // Core clock
  // ==========================================================================

  // The edge count moves before clk rises, so a gate output that follows the
  // edge reads the number of that edge.
  real    clk_half = FUNCTION_HALF;
  longint clk_edges = 0;

  initial begin
    forever begin
      #(clk_half);
      clk_edges++;
      clk = 1'b1;
      #(clk_half);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Gate probes
  // ==========================================================================

  // GATES, gate_clock, gate_source, gate_name, gate_class and force_open,
  // written by clock_gates_sim.py. A design without a gate gets one tied-off
  // probe of class none.
  `include "clock_gates.svh"

  int gate_count [CLASSES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gate_count[gate_class[g]]++;
    end
  end

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  // Netlist runs without the second run and the sweeps
  bit      short_run = $test$plusargs("short");

  int      stage = STAGE_RESET;
  int      errors = 0;
  int      unlisted = 0;

  // MBIST run seen through the collar clocks. The functional clocks stay
  // stopped from the first accept to the core reset.
  bit      run_open = 1'b0;
  longint  accept_edge = -1;
  longint  quiet_from = -1;

  // Host accesses and TAP requests that may clock gates for a while
  bit      host_active = 1'b0;
  longint  host_until = -1;
  longint  request_until = -1;
  bit      tap_idle_check = 1'b0;
  bit      counting_shift = 1'b0;

  int      gate_edges    [GATES];
  int      run_edges     [GATES];
  longint  run_last_edge [GATES];
  int      shift_gated   [GATES];
  int      shift_source  [GATES];
  bit      host_served   [GATES];
  bit      gate_listed   [GATES];
  int      class_edges   [CLASSES][STAGES];
  int      host_edges = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("CLOCK_GATES error at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // One line a gate, so that a gate stuck open does not flood the log
  function automatic void gate_error(int g, string message);
    if (gate_listed[g]) begin
      errors++;
      unlisted++;
    end else begin
      gate_listed[g] = 1'b1;
      error(message);
    end
  endfunction

  function automatic bit host_window();
    return host_active || (clk_edges <= host_until);
  endfunction

  function automatic bit request_window();
    return clk_edges <= request_until;
  endfunction

  function automatic void gate_edge(int g);
    int kind;
    kind = gate_class[g];
    gate_edges[g]++;
    class_edges[kind][stage]++;
    if (counting_shift) begin
      shift_gated[g]++;
    end
    if (stage == STAGE_RESET || stage == STAGE_SHIFT) begin
      return;
    end

    case (kind)
      CLASS_FUNCTIONAL: begin
        if (stage == STAGE_MBIST && quiet_from >= 0 && clk_edges >= quiet_from) begin
          if (host_window()) begin
            host_edges++;
            host_served[g] = 1'b1;
          end else begin
            gate_error(g, $sformatf("functional gate %s passed edge %0d while MBIST is set, %0d edges after the accept and outside a host access",
                                    gate_name[g], clk_edges, clk_edges - accept_edge));
          end
        end
      end

      CLASS_COLLAR, CLASS_CONTROLLER: begin
        if (stage == STAGE_MBIST && run_open) begin
          if (kind == CLASS_COLLAR && accept_edge < 0) begin
            accept_edge = clk_edges - 1;
            if (quiet_from < 0) begin
              quiet_from = accept_edge + 1 + DRAIN_CYCLES;
            end
          end
          run_edges[g]++;
          run_last_edge[g] = clk_edges;
        end else if (!(kind == CLASS_CONTROLLER && request_window())) begin
          gate_error(g, $sformatf("%s gate %s passed edge %0d %s", class_name[kind], gate_name[g], clk_edges,
                                  stage == STAGE_FUNCTION ? "in function" : "after the end of the MBIST run"));
        end
      end

      CLASS_TAP: begin
        if (tap_idle_check) begin
          gate_error(g, $sformatf("TAP gate %s passed a TCK edge in Run-Test/Idle", gate_name[g]));
        end
      end

      default: begin
      end
    endcase
  endfunction

  for (genvar g = 0; g < GATES; g++) begin : g_probe
    always @(posedge gate_clock[g]) begin
      gate_edge(g);
    end

    always @(posedge gate_source[g]) begin
      if (counting_shift) begin
        shift_source[g]++;
      end
    end
  end

  // Stuck-open gate for the bad-input run
  initial begin
    int index;
    if ($value$plusargs("stuck_open=%d", index) && index < GATES) begin
      force_open(index);
      $display("CLOCK_GATES enable of %s forced to 1", gate_name[index]);
    end
  end

  // ==========================================================================
  // Site command monitor
  // ==========================================================================

  int     command_count [4];
  logic   [7:0] command_byte [4];
  longint command_edge [4];

  for (genvar site = 0; site < 4; site++) begin : g_command
    always @(posedge cle[site]) begin
      #1.0;
      if (ale[site] === 1'b0 && we_n[site] === 1'b0 && re_n[site] === 1'b1) begin
        command_count[site]++;
        command_byte[site] = site_dq[site];
        command_edge[site] = clk_edges;
      end
    end
  end

  task automatic clear_commands();
    for (int site = 0; site < 4; site++) begin
      command_count[site] = 0;
      command_byte[site] = 8'h00;
      command_edge[site] = -1;
    end
  endtask

  // ==========================================================================
  // SPI host
  // ==========================================================================

  // Mode 0, edge e rising 40e - 20 ns after spi_cs_n falls
  task automatic spi_frame(input logic [63:0] frame, input int length, output logic [31:0] data);
    host_active = 1'b1;
    data = '0;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      spi_mosi = frame[64 - edge_number];
      #(SPI_HALF - 1.0);
      if (edge_number >= 33) begin
        data = {data[30:0], spi_miso};
      end
      #1.0;
      sck_host = 1'b1;
      #(SPI_HALF);
      sck_host = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    host_until = clk_edges + HOST_TAIL;
    host_active = 1'b0;
    #(SPI_HALF);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame({8'h02, address, value, 8'h00}, 56, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    spi_frame({8'h03, address, 40'h0}, 64, value);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected) begin
      error($sformatf("%s at %04Xh reads %08Xh, expected %08Xh", what, address, value, expected));
    end
  endtask

  task automatic write_instruction(input int address, input logic [63:0] word);
    spi_write(MEM_PROGRAM + 16'(2 * address), word[31:0]);
    spi_write(MEM_PROGRAM + 16'(2 * address + 1), word[63:32]);
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (IRQ_EDGES) @(posedge clk);
    #1.0;
    if (irq !== level) begin
      error($sformatf("irq is %b %s, expected %b", irq, what, level));
    end
  endtask

  // ==========================================================================
  // JTAG host
  // ==========================================================================

  longint tap_capture_edge = -1;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo,
                          input bit capture = 1'b0, input bit update = 1'b0);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF - 1.0);
    tdo = tap_tdo;
    #1.0;
    tap_tck = 1'b1;
    if (capture) begin
      tap_capture_edge = clk_edges;
    end
    if (update) begin
      request_until = clk_edges + REQUEST_WINDOW;
    end
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    for (int step = 0; step < count; step++) begin
      tap_step(1'b0, 1'b0, tdo);
    end
  endtask

  // From Run-Test/Idle through one scan and back. The capture edge is the
  // third rising TCK edge of a data register scan and the update edge, which
  // leaves Update-DR, the 37th of a 32-bit scan.
  task automatic tap_scan(input bit instruction, input logic [31:0] shifted, input int length,
                          output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo, !instruction);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, shifted[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo, 1'b0, !instruction);
  endtask

  // MBIST register: {cycles[15:0], fail[12:0], refused, done, running}
  task automatic mbist_scan(input bit request, output logic [31:0] status);
    tap_scan(1'b0, 32'(request), 32, status);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_scan(1'b1, 32'(instruction), 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      error($sformatf("instruction register captured %b", captured[3:0]));
    end
  endtask

  // Request scan and a frame whose request edge comes offset ns after the update
  localparam real UPDATE_AFTER = 36.0 * 2.0 * TCK_HALF + TCK_HALF;

  task automatic request_with_frame(input logic [63:0] frame, input int length, input int request_edge,
                                    input int offset, output logic [31:0] data);
    real         lead;
    logic [31:0] unused;
    lead = UPDATE_AFTER + real'(offset) - (real'(request_edge) * 2.0 * SPI_HALF - SPI_HALF);
    @(posedge clk);
    #2.0;
    fork
      begin
        if (lead < 0.0) begin
          #(-lead);
        end
        mbist_scan(1'b1, unused);
      end
      begin
        if (lead > 0.0) begin
          #(lead);
        end
        spi_frame(frame, length, data);
      end
    join
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset, which also ends an MBIST run
  task automatic core_reset(input real release_at);
    @(posedge clk);
    #2.0;
    stage = STAGE_RESET;
    rst_n = 1'b0;
    run_open = 1'b0;
    accept_edge = -1;
    quiet_from = -1;
    repeat (5) @(posedge clk);
    #(release_at);
    rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge clk);
    #1.0;
    stage = STAGE_FUNCTION;
  endtask

  // ==========================================================================
  // Function: traffic that fills the CAMs and loggers
  // ==========================================================================

  // Every byte fails, so each site inserts columns 0 to 15, overflows its
  // CAM and logs one CW_FAIL record. A request during it is refused.
  task automatic function_phase();
    logic [31:0] status;
    logic [31:0] value;
    realtime     deadline;

    spi_write(REG_RETRY_LIMIT, 32'd0);
    spi_write(REG_LOG_THRESHOLD, 32'd1);
    spi_write(REG_IRQ_ENABLE, IRQ_LOG | IRQ_DONE | IRQ_CAM_OVF);
    expect_read(REG_RETRY_LIMIT, 32'd0, "RETRY_LIMIT");
    expect_read(REG_LOG_THRESHOLD, 32'd1, "LOG_THRESHOLD");
    expect_read(REG_CHIP_ID, CHIP_ID, "CHIP_ID");
    write_instruction(0, TRAFFIC_READ);
    write_instruction(1, HALT);
    spi_write(REG_CONTROL, CONTROL_START);

    // Refused MBIST request while the sequencer runs
    mbist_scan(1'b1, value);
    mbist_scan(1'b0, value);
    if (value[2:0] !== 3'b100) begin
      error($sformatf("MBIST status %08Xh after a request during traffic, expected refused alone", value));
    end

    deadline = $realtime + 200.0e3;
    do begin
      #5000.0;
      spi_read(REG_STATUS, status);
    end while (!(status[STATUS_DONE] && status[19:16] == 4'hF) && $realtime < deadline);
    if (status !== 32'h00FF_0012) begin
      error($sformatf("STATUS %08Xh after the traffic, expected 00FF0012h", status));
    end
    for (int site = 0; site < 4; site++) begin
      expect_read(REG_LOG_COUNT0 + 16'(site), 32'd1, "LOG_COUNT after the traffic");
    end

    // The CAM read copy then holds entry 5, which a stopped copy would return
    spi_read(MEM_CAM + 16'd5, value);
    if (value[31:16] !== 16'h0001 || value[15:0] > 16'd15) begin
      error($sformatf("CAM entry 5 of site 0 reads %08Xh after the traffic", value));
    end
  endtask

  // ==========================================================================
  // MBIST runs
  // ==========================================================================

  longint tap_accept_edge = -1;

  task automatic open_run();
    accept_edge = -1;
    for (int g = 0; g < GATES; g++) begin
      run_edges[g] = 0;
      run_last_edge[g] = -1;
    end
    tap_accept_edge = -1;
    stage = STAGE_MBIST;
    run_open = 1'b1;
  endtask

  // The first poll that sees the run places the accept from the cycle count
  task automatic poll_run(output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + 300.0e3;
    do begin
      tap_idle(40);
      mbist_scan(1'b1, status);
      if (status[0] === 1'b1 && tap_accept_edge < 0) begin
        tap_accept_edge = tap_capture_edge - longint'(status[31:16]);
      end
    end while (status[1] !== 1'b1 && $realtime < deadline);
  endtask

  // Running lasts RUN_CYCLES from the accept whatever the count reads, and
  // the collars take the two edges after it falls and then stop.
  task automatic close_run(input string run, input logic [31:0] status);
    longint end_edge;
    longint collar_last;
    int     cycles;

    cycles = int'(status[31:16]);
    if (status[2:0] !== 3'b010 || status[15:3] !== 13'd0) begin
      error($sformatf("MBIST status %08Xh after %s, expected done alone and no fail bit", status, run));
    end
    if (cycles != RUN_CYCLES) begin
      error($sformatf("%s reports %0d cycles, expected %0d", run, cycles, RUN_CYCLES));
    end else if (tap_accept_edge >= 0 && accept_edge >= 0 && tap_accept_edge != accept_edge) begin
      error($sformatf("collar clocks of %s started at edge %0d, expected %0d after the accept at %0d",
                      run, accept_edge + 1, tap_accept_edge + 1, tap_accept_edge));
    end
    if (accept_edge < 0) begin
      error($sformatf("no collar gate passed an edge in %s", run));
      run_open = 1'b0;
      return;
    end

    end_edge = accept_edge + RUN_CYCLES;
    collar_last = -1;
    for (int g = 0; g < GATES; g++) begin
      if (gate_class[g] == CLASS_COLLAR || gate_class[g] == CLASS_CONTROLLER) begin
        if (run_edges[g] == 0) begin
          gate_error(g, $sformatf("%s gate %s passed no edge in %s", class_name[gate_class[g]], gate_name[g], run));
        end else if (run_last_edge[g] > end_edge + COLLAR_TAIL) begin
          gate_error(g, $sformatf("%s gate %s passed edge %0d, %0d after the end of %s, at most %0d",
                                  class_name[gate_class[g]], gate_name[g], run_last_edge[g],
                                  run_last_edge[g] - end_edge, run, COLLAR_TAIL));
        end
        if (gate_class[g] == CLASS_COLLAR && run_last_edge[g] > collar_last) begin
          collar_last = run_last_edge[g];
        end
      end
    end
    if (collar_last < end_edge + COLLAR_TAIL) begin
      error($sformatf("collar clocks of %s stopped %0d edges after running fell, before the second",
                      run, collar_last - end_edge));
    end
    $display("CLOCK_GATES %s: accept at edge %0d, %0d cycles read, collar clocks from edge %0d to %0d (end + %0d)",
             run, accept_edge, cycles, accept_edge + 1, collar_last, collar_last - end_edge);
    run_open = 1'b0;
  endtask

  // Accesses that act while MBIST is set, made during the first run with
  // quiet stretches between them
  task automatic host_accesses();
    logic [31:0] value;
    bit          seen [16];

    repeat (QUIET_EDGES) @(posedge clk);

    expect_read(REG_STATUS, 32'h00FF_0032, "STATUS during MBIST");
    for (int site = 0; site < 4; site++) begin
      expect_read(REG_LOG_COUNT0 + 16'(site), 32'd1, "LOG_COUNT during MBIST");
    end

    // CAM entries of site 0 hold columns 0 to 15 in some order
    for (int column = 0; column < 16; column++) begin
      seen[column] = 1'b0;
    end
    for (int entry = 0; entry < 16; entry++) begin
      spi_read(MEM_CAM + 16'(entry), value);
      if (value[31:16] !== 16'h0001 || value[15:0] > 16'd15 || seen[value[3:0]]) begin
        error($sformatf("CAM entry %0d of site 0 reads %08Xh during MBIST", entry, value));
      end else begin
        seen[value[3:0]] = 1'b1;
      end
    end
    for (int site = 1; site < 4; site++) begin
      spi_read(MEM_CAM + 16'h20 * 16'(site) + 16'd9, value);
      if (value[31:16] !== 16'h0001 || value[15:0] > 16'd15) begin
        error($sformatf("CAM entry 9 of site %0d reads %08Xh during MBIST", site, value));
      end
    end

    repeat (QUIET_EDGES) @(posedge clk);

    // CAM_CLEAR with CAM_OVF alone enabled
    spi_write(REG_IRQ_ENABLE, IRQ_CAM_OVF);
    expect_irq(1'b1, "with CAM_OVF enabled during MBIST");
    spi_write(REG_CONTROL, CONTROL_CAM_CLEAR);
    expect_irq(1'b0, "after CAM_CLEAR during MBIST");
    expect_read(REG_STATUS, 32'h000F_0022, "STATUS after CAM_CLEAR during MBIST");
    expect_read(MEM_CAM + 16'd0, 32'd0, "CAM entry 0 of site 0 after CAM_CLEAR");
    expect_read(MEM_CAM + 16'h60 + 16'd15, 32'd0, "CAM entry 15 of site 3 after CAM_CLEAR");

    repeat (QUIET_EDGES) @(posedge clk);

    // LOG_CLEAR with LOG alone enabled
    spi_write(REG_IRQ_ENABLE, IRQ_LOG);
    expect_irq(1'b1, "with LOG enabled during MBIST");
    spi_write(REG_CONTROL, CONTROL_LOG_CLEAR);
    expect_irq(1'b0, "after LOG_CLEAR during MBIST");
    for (int site = 0; site < 4; site++) begin
      expect_read(REG_LOG_COUNT0 + 16'(site), 32'd0, "LOG_COUNT after LOG_CLEAR during MBIST");
    end

    repeat (QUIET_EDGES) @(posedge clk);

    // DONE still holds, since START is refused
    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
    expect_irq(1'b1, "with DONE enabled during MBIST");
    expect_read(REG_IRQ_ENABLE, IRQ_DONE, "IRQ_ENABLE written during MBIST");
    expect_read(REG_STATUS, 32'h000F_0032, "STATUS after the IRQ_ENABLE writes");

    repeat (QUIET_EDGES) @(posedge clk);

    // Refused reads
    expect_read(MEM_PROGRAM + 16'd1, 32'd0, "PROGRAM read during MBIST");
    expect_read(MEM_LOG, 32'd0, "LOG read during MBIST");
    expect_read(REG_STATUS, 32'h000F_0036, "STATUS after refused reads");
  endtask

  task automatic mbist_runs();
    logic [31:0] status;

    // First run, with the host accesses
    open_run();
    mbist_scan(1'b1, status);
    fork
      host_accesses();
      poll_run(status);
    join
    repeat (50) @(posedge clk);
    close_run("run 1", status);

    // Second run without a core reset
    if (!short_run) begin
      mbist_scan(1'b0, status);
      open_run();
      mbist_scan(1'b1, status);
      poll_run(status);
      repeat (50) @(posedge clk);
      close_run("run 2", status);
    end
    expect_read(REG_STATUS, 32'h000F_0036, "STATUS after the MBIST runs");
    expect_read(REG_CHIP_ID, CHIP_ID, "CHIP_ID after the MBIST runs");
    mbist_scan(1'b0, status);
  endtask

  // ==========================================================================
  // Memory access across the accept
  // ==========================================================================

  // A read taken before the accept must be answered, and so must the STATUS
  // read after it. One taken after the accept returns 0 and sets REFUSED.
  // The MBIST scan that closes a step drops the request for the next.
  task automatic access_sweep(input string kind);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] mbist;
    logic [31:0] expected;
    logic [15:0] address;
    int          answered;
    int          refused;
    int          site;
    string       outcome;

    answered = 0;
    refused = 0;
    for (int step = 0; step < ACCESS_STEPS; step++) begin
      int offset;
      offset = ACCESS_FIRST + 10 * step;
      site = step % 4;
      core_reset(3.0 + real'(step % 5));

      expected = {8'hC5, 8'(site), 16'(step + 1)};
      if (kind == "SKIP_MAP") begin
        address = MEM_SKIP_MAP + 16'h400 * 16'(site) + 16'(37 * step);
        spi_write(address, expected);
      end else if (kind == "PROGRAM") begin
        address = MEM_PROGRAM + 16'(2 * (40 + step) + 1);
        spi_write(address - 16'd1, ~expected);
        spi_write(address, expected);
      end else begin
        address = MEM_LOG + 16'h400 * 16'(site) + 16'(2 * step);
        expected = 32'd0;
      end

      open_run();
      request_with_frame({8'h03, address, 40'h0}, 64, 24, offset, value);
      spi_read(REG_STATUS, status);
      mbist_scan(1'b0, mbist);

      if (mbist[1:0] !== 2'b01 || status[STATUS_MBIST] !== 1'b1
          || (accept_edge < 0 && gate_count[CLASS_COLLAR] > 0)) begin
        error($sformatf("%s step at %0d ns: MBIST status %08Xh, STATUS %08Xh, collar clocks from edge %0d, expected a run",
                        kind, offset, mbist, status, accept_edge + 1));
      end
      if (status[STATUS_REFUSED] === 1'b1) begin
        refused++;
        outcome = "refused";
        if (value !== 32'd0) begin
          error($sformatf("refused %s read %04Xh returned %08Xh", kind, address, value));
        end
      end else begin
        answered++;
        outcome = (value === expected) ? "answered" : "answered, not with the word written";
      end
      $display("CLOCK_GATES %s read %04Xh at %0d ns: %s, %08Xh", kind, address, offset, outcome, value);
    end
    if (answered == 0 || refused == 0) begin
      error($sformatf("%s reads from %0d to %0d ns did not cross the accept", kind, ACCESS_FIRST,
                      ACCESS_FIRST + 10 * (ACCESS_STEPS - 1)));
    end
  endtask

  // ==========================================================================
  // Operation in flight at the accept
  // ==========================================================================

  // A program of one CMD and HALT meets the MBIST request. Once it has run,
  // its CMD must reach every site's pins, also from the broadcast register.
  task automatic command_sweep();
    logic [31:0] mbist;
    logic [31:0] status;
    logic [31:0] unused;
    int          refused;
    int          in_flight;
    string       outcome;

    refused = 0;
    in_flight = 0;
    for (int step = 0; step < START_STEPS; step++) begin
      int     offset;
      longint accept;
      longint latest;
      offset = START_FIRST + 10 * step;
      core_reset(4.0);
      write_instruction(PULSE_PC, PULSE_COMMAND);
      write_instruction(PULSE_PC + 1, HALT);
      spi_write(REG_START_PC, 32'(PULSE_PC));
      clear_commands();

      open_run();
      request_with_frame({8'h02, REG_CONTROL, CONTROL_START, 8'h00}, 56, 56, offset, unused);
      spi_read(REG_STATUS, status);
      mbist_scan(1'b0, mbist);

      latest = -1;
      for (int site = 0; site < 4; site++) begin
        if (command_edge[site] > latest) begin
          latest = command_edge[site];
        end
      end
      accept = -1;
      if (mbist[0] === 1'b1) begin
        accept = tap_capture_edge - longint'(mbist[31:16]);
        outcome = $sformatf("accepted, CMD at the pins %0d edges after the accept", latest - accept);
      end else if (mbist[2:0] === 3'b100) begin
        refused++;
        outcome = "refused";
        if (accept_edge >= 0) begin
          error($sformatf("CMD step at %0d ns: collar clocks ran from edge %0d after a refused request",
                          offset, accept_edge + 1));
        end
      end else begin
        outcome = "neither accepted nor refused";
        error($sformatf("CMD step at %0d ns: MBIST status %08Xh", offset, mbist));
      end
      $display("CLOCK_GATES CMD with START at %0d ns: %s", offset, outcome);

      // START refused once the run is accepted: no CMD at all
      for (int site = 0; site < 4; site++) begin
        if (status[STATUS_DONE] ? (command_count[site] != 1 || command_byte[site] !== PULSE_BYTE)
                                : command_count[site] != 0) begin
          error($sformatf("CMD step at %0d ns, STATUS %08Xh: site %0d saw %0d CMD cycles, byte %02Xh",
                          offset, status, site, command_count[site], command_byte[site]));
        end
      end
      if (!status[STATUS_DONE] && status[STATUS_REFUSED] !== 1'b1) begin
        error($sformatf("CMD step at %0d ns: START neither ran nor was refused, STATUS %08Xh", offset, status));
      end
      if (status[STATUS_DONE] && accept >= 0 && latest > accept) begin
        in_flight++;
      end
    end
    if (refused == 0 || in_flight == 0) begin
      error($sformatf("START from %0d to %0d ns did not meet the accept with the CMD in flight", START_FIRST,
                      START_FIRST + 10 * (START_STEPS - 1)));
    end
  endtask

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  // Test mode, then shift at 25 MHz
  task automatic shift_phase();
    logic [31:0] value;
    int          open_gates;
    int          core_gates;

    core_reset(5.0);
    tap_instruction(IR_TEST_MODE);
    tap_scan(1'b0, 32'h1, 1, value);
    tap_scan(1'b0, 32'h1, 1, value);
    if (value[0] !== 1'b1) begin
      error("test-mode bit did not set");
    end

    @(posedge clk);
    #2.0;
    stage = STAGE_SHIFT;
    spi_cs_n = 1'b0;
    scan_en = 1'b1;
    clk_half = SHIFT_HALF;
    shift_clocking = 1'b1;
    repeat (4) @(posedge clk);
    #2.0;
    counting_shift = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    #2.0;
    counting_shift = 1'b0;
    scan_en = 1'b0;
    shift_clocking = 1'b0;
    spi_cs_n = 1'b1;
    clk_half = FUNCTION_HALF;

    open_gates = 0;
    core_gates = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_class[g] != CLASS_TAP && gate_class[g] != CLASS_NONE) begin
        core_gates++;
        if (shift_source[g] < SHIFT_CYCLES || shift_gated[g] != shift_source[g]) begin
          gate_error(g, $sformatf("%s gate %s passed %0d of %0d clock edges in scan shift",
                                  class_name[gate_class[g]], gate_name[g], shift_gated[g], shift_source[g]));
        end else begin
          open_gates++;
        end
      end
    end
    $display("CLOCK_GATES scan shift: %0d of %0d core gates passed every one of %0d edges",
             open_gates, core_gates, SHIFT_CYCLES);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1.0;
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    sck_host   = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    tap_tck    = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    tap_trst_n = 1'b0;
    clear_commands();

    // Power-up reset, then the TAP idle in Run-Test/Idle
    repeat (10) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge clk);
    #1.0;
    stage = STAGE_FUNCTION;
    tap_trst_n = 1'b1;
    #(2.0 * TCK_HALF);
    begin
      logic tdo;
      for (int step = 0; step < 5; step++) begin
        tap_step(1'b1, 1'b0, tdo);
      end
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_idle_check = 1'b1;
    tap_idle(IDLE_TCKS);
    tap_idle_check = 1'b0;
    tap_instruction(IR_MBIST);

    function_phase();
    mbist_runs();
    if (short_run) begin
      $display("CLOCK_GATES short run: no second MBIST run and no sweep across the accept");
    end else begin
      access_sweep("SKIP_MAP");
      access_sweep("PROGRAM");
      access_sweep("LOG");
      command_sweep();
    end
    shift_phase();
    summary();
    $finish;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic summary();
    int tap_clocked;
    int served;

    tap_clocked = 0;
    served = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_class[g] == CLASS_TAP) begin
        if (gate_edges[g] == 0) begin
          gate_error(g, $sformatf("TAP gate %s passed no edge in any scan", gate_name[g]));
        end else begin
          tap_clocked++;
        end
      end
      if (host_served[g]) begin
        served++;
        $display("CLOCK_GATES host access clocked %s while MBIST was set", gate_name[g]);
      end
    end

    $display("CLOCK_GATES gates found: %0d functional, %0d collar, %0d controller, %0d TAP",
             gate_count[CLASS_FUNCTIONAL], gate_count[CLASS_COLLAR], gate_count[CLASS_CONTROLLER],
             gate_count[CLASS_TAP]);
    $display("CLOCK_GATES edges seen     reset   function      MBIST      shift");
    for (int kind = 0; kind < CLASS_NONE; kind++) begin
      $display("CLOCK_GATES %-10s %9d %10d %10d %10d", class_name[kind], class_edges[kind][STAGE_RESET],
               class_edges[kind][STAGE_FUNCTION], class_edges[kind][STAGE_MBIST], class_edges[kind][STAGE_SHIFT]);
    end
    $display("CLOCK_GATES functional edges in host accesses while MBIST was set: %0d, on %0d gates",
             host_edges, served);
    $display("CLOCK_GATES TAP gates clocked in scans: %0d of %0d", tap_clocked, gate_count[CLASS_TAP]);

    if (gate_count[CLASS_FUNCTIONAL] == 0) begin
      error("no functional gates found");
    end
    if (gate_count[CLASS_COLLAR] == 0) begin
      error("no collar gates found");
    end
    if (gate_count[CLASS_TAP] == 0) begin
      error("no TAP gates found");
    end
    if (unlisted > 0) begin
      $display("CLOCK_GATES %0d further errors on gates already listed", unlisted);
    end
    if (errors == 0) begin
      $display("CLOCK_GATES PASS");
    end else begin
      $display("CLOCK_GATES FAIL: %0d errors", errors);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("CLOCK_GATES FAIL: watchdog at %0.0f us", WATCHDOG_NS / 1000.0);
    $finish;
  end

endmodule
