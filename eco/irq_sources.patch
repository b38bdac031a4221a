diff --git a/design.json b/design.json
index 7c8b96b..a15e7fa 100644
--- a/design.json
+++ b/design.json
@@ -78,8 +78,8 @@
       "+test=watermarks",
       "+test=skip",
       "+test=cam_logger",
-      "+test=timeout",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=irq_sources"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index dcc3776..627eb1a 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -114,6 +114,12 @@ module config_registers
 
   assign blocked = seq_running || mbist_active;
 
+  // IRQ_ENABLE is written whatever the sequencer and MBIST are doing, so
+  // that the host can enable DONE after START.
+  logic irq_enable_write;
+
+  assign irq_enable_write = reg_req && reg_write && (reg_addr == REG_IRQ_ENABLE);
+
   // --------------------------------------------------------------------------
   // Access start
   // --------------------------------------------------------------------------
@@ -265,6 +271,7 @@ module config_registers
 
   logic [31:0] status;
   logic [31:0] status_held;
+  logic [2:0]  irq_enable;
   logic [31:0] pin_map_value;
   logic [31:0] log_count_value;
   logic [31:0] site_status_value;
@@ -330,6 +337,7 @@ module config_registers
         REG_TWB[4:0]:              register_value = {24'd0, twb};
         REG_TCCS[4:0]:             register_value = {24'd0, tccs};
         REG_LOG_THRESHOLD[4:0]:    register_value = {22'd0, log_threshold};
+        REG_IRQ_ENABLE[4:0]:       register_value = {29'd0, irq_enable};
         5'h10, 5'h11, 5'h12, 5'h13: register_value = pin_map_value;
         5'h18, 5'h19, 5'h1A, 5'h1B: register_value = log_count_held;
         5'h1C, 5'h1D, 5'h1E, 5'h1F: register_value = site_status_held;
@@ -475,11 +483,23 @@ module config_registers
   // Interrupt
   // --------------------------------------------------------------------------
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_enable <= IRQ_ENABLE_LOG;
+    end else if (irq_enable_write) begin
+      irq_enable <= reg_wdata[2:0];
+    end
+  end
+
+  // DONE and CAM_OVF are taken from the STATUS copy, so that irq never rises
+  // before STATUS shows its cause.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(log_over_threshold | log_full);
+      irq <= (irq_enable[0] && |(log_over_threshold | log_full))
+          || (irq_enable[1] && status_held[1])
+          || (irq_enable[2] && |status_held[23:20]);
     end
   end
 
diff --git a/rtl/frogmouth_pkg.sv b/rtl/frogmouth_pkg.sv
index f0401ab..658946d 100644
--- a/rtl/frogmouth_pkg.sv
+++ b/rtl/frogmouth_pkg.sv
@@ -90,6 +90,8 @@ package frogmouth_pkg;
   localparam logic [15:0] REG_TWB           = 16'h0008;
   localparam logic [15:0] REG_TCCS          = 16'h0009;
   localparam logic [15:0] REG_LOG_THRESHOLD = 16'h000A;
+  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h000B;
+  localparam logic [2:0]  IRQ_ENABLE_LOG    = 3'b001;
   localparam logic [15:0] REG_PIN_MAP0      = 16'h0010;
   localparam logic [15:0] REG_LOG_COUNT0    = 16'h0018;
   localparam logic [15:0] REG_SITE_STATUS0  = 16'h001C;
diff --git a/tb/frogmouth_tb.sv b/tb/frogmouth_tb.sv
index 34c249e..6b1723a 100644
--- a/tb/frogmouth_tb.sv
+++ b/tb/frogmouth_tb.sv
@@ -136,10 +136,18 @@ module frogmouth_tb;
   // ==========================================================================
 
   int irq_rises = 0;
+  int irq_falls = 0;
+  int irq_rise_strobes = 0;
 
   always @(posedge irq)
-    if (checks_armed)
+    if (checks_armed) begin
       irq_rises++;
+      irq_rise_strobes = u_site0.din_strobes;
+    end
+
+  always @(negedge irq)
+    if (checks_armed)
+      irq_falls++;
 
   always @(posedge clk)
     if (checks_armed && !test_mode_expected && $isunknown(irq))
@@ -565,7 +573,7 @@ module frogmouth_tb;
     int          next_record;
     logic [15:0] unmapped [12];
 
-    unmapped = '{16'h000B, 16'h000F, 16'h0014, 16'h0017, 16'h0020, 16'h0FFF, 16'h1400,
+    unmapped = '{16'h000C, 16'h000F, 16'h0014, 16'h0017, 16'h0020, 16'h0FFF, 16'h1400,
                  16'h4010, 16'h4080, 16'h5000, 16'h8000, 16'hFFFF};
     power_up(4.0);
     check_reset_registers("after reset");
@@ -609,7 +617,7 @@ module frogmouth_tb;
       fail("spi", $sformatf("STATUS %08Xh after a write to it", status));
 
     // Unmapped addresses
-    spi_write(16'h000B, 32'hFFFF_FFFF);
+    spi_write(16'h000C, 32'hFFFF_FFFF);
     spi_write(16'h0014, 32'hFFFF_FFFF);
     spi_write(16'h1400, 32'hFFFF_FFFF);
     spi_write(16'h5000, 32'hFFFF_FFFF);
@@ -1115,6 +1123,7 @@ module frogmouth_tb;
     #40.0;
     core_reset_release(5.0);
     check_reset_registers("after leaving test mode");
+    run_case("timeout");
   endtask
 
   task automatic check_scan_pads(bit shifting);
@@ -1288,6 +1297,412 @@ module frogmouth_tb;
     run_case("timeout");
   endtask
 
+  // ==========================================================================
+  // Interrupt sources
+  // ==========================================================================
+
+  // A write of IRQ_ENABLE moves irq between the 4th and the 6th core edge
+  // after SCK edge 56. The request toggle passes two synchronizer stages
+  // (edges 1 and 2) and raises reg_req by edge 4 at the latest, the register
+  // loads on the next edge and irq follows one edge later.
+  localparam int IRQ_EDGES_MIN = 4;
+  localparam int IRQ_EDGES_MAX = 6;
+
+  // Idle programs above every case program, with no port operation
+  localparam int SHORT_IDLE = 504;
+  localparam int LONG_IDLE  = 507;
+
+  // SETGEN of counter 3, a NOP that loops on it, then HALT: 16 or 65,536 turns
+  task automatic load_idle_programs();
+    logic [63:0] words [6];
+    words = '{{2'd1, 3'd7, 1'b0, 16'd15, 42'd0},
+              {2'd2, 50'd0, 1'b1, 2'd3, 9'(SHORT_IDLE + 1)},
+              {2'd3, 62'd0},
+              {2'd1, 3'd7, 1'b0, 16'hFFFF, 42'd0},
+              {2'd2, 50'd0, 1'b1, 2'd3, 9'(LONG_IDLE + 1)},
+              {2'd3, 62'd0}};
+    for (int i = 0; i < 6; i++) begin
+      spi_write(MEM_PROGRAM + 16'(2 * (SHORT_IDLE + i)), words[i][31:0]);
+      spi_write(MEM_PROGRAM + 16'(2 * (SHORT_IDLE + i) + 1), words[i][63:32]);
+    end
+  endtask
+
+  task automatic start_program(int address);
+    spi_write(REG_START_PC, 32'(address));
+    spi_write(REG_CONTROL, CONTROL_START);
+  endtask
+
+  // Case run checked at the ports only. Records and CAM entries are not
+  // compared, because case cam_logger_5 runs here without its CAM_CLEAR.
+  task automatic run_traffic(string name, bit registers = 1'b1);
+    load_case(name);
+    setup_case(registers, 1'b1, 1'b1);
+    start_run();
+    wait_done();
+    close_sites();
+  endtask
+
+  // Moves the site K part of a loaded case to site K + shift, modulo 4. Only
+  // what drives a run and its port checks is moved: port streams, die timing,
+  // die errors, pin maps and skip map words. Records and CAM entries stay put,
+  // so the moved case is checked at the ports only.
+  task automatic move_case_sites(int shift);
+    logic [63:0] words [4];
+    logic [63:0] entry;
+
+    // Port streams and their lengths
+    for (int i = 0; i < PORT_SECTION; i++) begin
+      for (int k = 0; k < 4; k++)
+        words[k] = case_memory[PORT_BASE + PORT_SECTION * k + i];
+      for (int k = 0; k < 4; k++)
+        case_memory[PORT_BASE + PORT_SECTION * ((k + shift) % 4) + i] = words[k];
+    end
+    for (int k = 0; k < 4; k++)
+      words[k] = header(H_PORT + k);
+    for (int k = 0; k < 4; k++)
+      case_memory[HEADER_BASE + H_PORT + (k + shift) % 4] = words[k];
+
+    // Die timing
+    for (int k = 0; k < 4; k++)
+      words[k] = header(H_TIMING + k);
+    for (int k = 0; k < 4; k++)
+      case_memory[HEADER_BASE + H_TIMING + (k + shift) % 4] = words[k];
+
+    // Site fields of errors, pin map writes and skip map words
+    for (int i = 0; i < int'(header(H_ERRORS)); i++) begin
+      entry = case_memory[ERROR_BASE + i];
+      entry[63:62] = 2'(entry[63:62] + shift);
+      case_memory[ERROR_BASE + i] = entry;
+    end
+    for (int i = 0; i < int'(header(H_REGS)); i++) begin
+      entry = case_memory[REGS_BASE + i];
+      if (entry[47:32] >= REG_PIN_MAP0 && entry[47:32] < REG_PIN_MAP0 + 4)
+        entry[33:32] = 2'(entry[33:32] + shift);
+      case_memory[REGS_BASE + i] = entry;
+    end
+    for (int i = 0; i < int'(header(H_SKIP)); i++) begin
+      entry = case_memory[SKIP_BASE + i];
+      entry[45:44] = 2'(entry[45:44] + shift);
+      case_memory[SKIP_BASE + i] = entry;
+    end
+  endtask
+
+  // Case stalls with its sites moved, so that the lone CAM overflow of site 1
+  // falls on the given site. The flag is cleared after the run has ended, so
+  // that no later insert can set it again.
+  task automatic check_lone_overflow(int site);
+    logic [31:0] status;
+    int          rises;
+    int          falls;
+    realtime     deadline;
+
+    // The case starts from reset values and with every ce_n high
+    core_reset_assert();
+    #100.0;
+    core_reset_release(6.0);
+    repeat (4) @(posedge clk);
+    spi_write(REG_IRQ_ENABLE, IRQ_CAM_OVF);
+
+    load_case("stalls");
+    move_case_sites((site + 3) % 4);
+    setup_case(1'b1, 1'b1, 1'b1);
+    rises = irq_rises;
+    start_run();
+    deadline = $realtime + 500000.0;
+    while (irq !== 1'b1 && $realtime < deadline)
+      #100.0;
+    read_status(status);
+    if (irq !== 1'b1 || status[23:20] != 4'(1 << site) || !status[STATUS_RUNNING] || !status[STATUS_IRQ])
+      fail("irq_sources", $sformatf("irq %b and STATUS %08Xh in case stalls moved to site %0d, expected the overflow of site %0d alone in the run",
+                                    irq, status, site, site));
+    else
+      note($sformatf("irq rose on the CAM overflow of site %0d in case stalls moved to it", site));
+
+    wait_done();
+    close_sites();
+    read_status(status);
+    if (irq_rises != rises + 1 || irq !== 1'b1 || status[23:20] != 4'(1 << site))
+      fail("irq_sources", $sformatf("irq %b after %0d rises and STATUS %08Xh at the end of case stalls moved to site %0d",
+                                    irq, irq_rises - rises, status, site));
+
+    falls = irq_falls;
+    spi_write(REG_CONTROL, CONTROL_CAM_CLEAR);
+    expect_irq(1'b0, $sformatf("after CAM_CLEAR of the overflow of site %0d", site), 1'b1);
+    read_status(status);
+    if (irq_falls != falls + 1 || status[23:20] != 0)
+      fail("irq_sources", $sformatf("irq fell %0d times and STATUS %08Xh after CAM_CLEAR of the overflow of site %0d",
+                                    irq_falls - falls, status, site));
+  endtask
+
+  task automatic expect_irq(logic level, string what, bit read_status_irq = 1'b0);
+    logic [31:0] status;
+    repeat (20) @(posedge clk);
+    #1.0;
+    if (irq !== level)
+      fail("irq_sources", $sformatf("irq is %b %s, expected %b", irq, what, level));
+    if (read_status_irq) begin
+      read_status(status);
+      if (status[STATUS_IRQ] !== level)
+        fail("irq_sources", $sformatf("STATUS.IRQ is %b %s, expected %b (STATUS %08Xh)",
+                                      status[STATUS_IRQ], what, level, status));
+    end
+  endtask
+
+  // The frame starts 3 ns after a core edge, so SCK edge 56 falls 3 ns after
+  // one as well. irq is sampled 4 ns after each edge.
+  task automatic write_enable_timed(logic [31:0] value, string what);
+    logic previous;
+    int   edges;
+    @(posedge clk);
+    #(0.3 * period_ns);
+    previous = irq;
+    edges = 0;
+    fork
+      spi_write(REG_IRQ_ENABLE, value);
+      begin
+        repeat (56) @(posedge spi_sck);
+        while (irq === previous && edges <= IRQ_EDGES_MAX) begin
+          @(posedge clk);
+          edges++;
+          #(0.4 * period_ns);
+        end
+      end
+    join
+    if (irq === previous)
+      fail("irq_sources", $sformatf("irq stayed %b after IRQ_ENABLE %0Xh was written %s", previous, value, what));
+    else if (edges < IRQ_EDGES_MIN || edges > IRQ_EDGES_MAX)
+      fail("irq_sources", $sformatf("irq went %b %0d core edges after SCK edge 56 of IRQ_ENABLE %0Xh %s, expected %0d to %0d",
+                                    irq, edges, value, what, IRQ_EDGES_MIN, IRQ_EDGES_MAX));
+    else
+      note($sformatf("irq went %b %0d core edges after SCK edge 56 of IRQ_ENABLE %0Xh %s", irq, edges, value, what));
+  endtask
+
+  task automatic test_irq_sources();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [3:0]  captured;
+    int          rises;
+    int          falls;
+    realtime     deadline;
+
+    power_up(4.0);
+
+    // Reset value and width
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG, "IRQ_ENABLE after reset");
+    spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
+    spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
+    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with bits 31:3 written");
+    spi_write(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF);
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF, "IRQ_ENABLE write");
+    spi_write(REG_IRQ_ENABLE, IRQ_LOG);
+    read_status(status);
+    if (status[STATUS_REFUSED] || status[STATUS_IRQ] || irq !== 1'b0)
+      fail("irq_sources", $sformatf("STATUS %08Xh and irq %b after the IRQ_ENABLE writes", status, irq));
+    load_idle_programs();
+
+    // DONE alone, first with the reset value
+    rises = irq_rises;
+    start_program(SHORT_IDLE);
+    read_status(status);
+    if (status[STATUS_RUNNING] || !status[STATUS_DONE])
+      fail("irq_sources", $sformatf("short idle program did not halt, STATUS %08Xh", status));
+    expect_irq(1'b0, "with DONE and the reset value", 1'b1);
+    if (irq_rises != rises)
+      fail("irq_sources", "irq rose on DONE with the reset value");
+    write_enable_timed(IRQ_DONE, "with DONE alone");
+    expect_irq(1'b1, "with DONE enabled", 1'b1);
+    write_enable_timed(IRQ_LOG | IRQ_CAM_OVF, "with DONE alone");
+    expect_irq(1'b0, "with DONE masked");
+    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
+    expect_irq(1'b1, "with DONE enabled again");
+    start_program(LONG_IDLE);
+    expect_irq(1'b0, "after START cleared DONE", 1'b1);
+    spi_write(REG_CONTROL, CONTROL_HALT);
+    expect_irq(1'b1, "after HALT set DONE", 1'b1);
+
+    // Resets in traffic. In case stalls the CAM of site 1 alone overflows,
+    // and the run goes on with few records for several hundred microseconds.
+    tap_trst_n = 1'b1;
+    tap_reset_by_tms();
+    tap_ir(IR_BYPASS, captured);
+    spi_write(REG_IRQ_ENABLE, IRQ_CAM_OVF);
+    spi_write(REG_START_PC, 32'd0);
+    load_case("stalls");
+    setup_case(1'b1, 1'b1, 1'b1);
+    start_run();
+    deadline = $realtime + 500000.0;
+    while (irq !== 1'b1 && $realtime < deadline)
+      #100.0;
+    read_status(status);
+    if (irq !== 1'b1 || status[23:20] != 4'b0010 || !status[STATUS_IRQ])
+      fail("irq_sources", $sformatf("irq %b and STATUS %08Xh in case stalls, expected the overflow of site 1 alone",
+                                    irq, status));
+    else
+      note("irq rose on the CAM overflow of site 1 in case stalls");
+    falls = irq_falls;
+
+    // spi_cs_n cuts a write at edge 55, and the next frame follows
+    spi_write(REG_IRQ_ENABLE, 32'h0, 55);
+    spi_write(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF);
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF, "IRQ_ENABLE written in the frame after a cut one");
+
+    // tap_trst_n alone, then a write in a frame that starts as it rises
+    #10.0;
+    tap_trst_n = 1'b0;
+    #40.0;
+    tap_trst_n = 1'b1;
+    tap_steps(1'b0, 1);
+    tap_dr(32'h0, 32, value);
+    if (value != IDCODE)
+      fail("irq_sources", $sformatf("IDCODE after tap_trst_n reads %08Xh", value));
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF, "IRQ_ENABLE after tap_trst_n");
+    tap_trst_n = 1'b0;
+    #40.0;
+    tap_trst_n = 1'b1;
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written as tap_trst_n rose");
+    if (irq_falls != falls)
+      fail("irq_sources", "irq fell during the spi_cs_n and TAP resets");
+
+    // rst_n in traffic with IRQ_ENABLE at 7h
+    read_status(status);
+    if (!status[STATUS_RUNNING] || irq !== 1'b1)
+      fail("irq_sources", $sformatf("case stalls not running with irq high before rst_n, STATUS %08Xh", status));
+    @(posedge clk);
+    #3.3;
+    core_reset_assert();
+    #1.0;
+    if (irq !== 1'b0)
+      fail("irq_sources", "irq high 1 ns after rst_n fell");
+    #100.0;
+    rises = irq_rises;
+    core_reset_release(6.0);
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG, "IRQ_ENABLE after rst_n in traffic");
+    expect_irq(1'b0, "after rst_n in traffic", 1'b1);
+    if (irq_rises != rises)
+      fail("irq_sources", "irq rose after rst_n");
+
+    // All sources. The cam_logger cases run in the order they were made in,
+    // because each starts from the state the one before left. With the reset
+    // value irq waits for full loggers, although the CAMs overflow within the
+    // first 17 codewords.
+    rises = irq_rises;
+    run_traffic("cam_logger_1");
+    if (irq_rises != rises + 1 || irq !== 1'(header(H_IRQ)))
+      fail("irq_sources", $sformatf("irq rose %0d times in case cam_logger_1, expected once", irq_rises - rises));
+    else if (irq_rise_strobes < 512)
+      fail("irq_sources", $sformatf("irq rose at site 0 data strobe %0d with the reset value, before the loggers were full",
+                                    irq_rise_strobes));
+    read_status(status);
+    if (status[23:20] != 4'hF || status[27:24] != 4'hF || !status[STATUS_DONE])
+      fail("irq_sources", $sformatf("STATUS %08Xh after case cam_logger_1", status));
+    for (int enable = 0; enable < 8; enable++) begin
+      spi_write(REG_IRQ_ENABLE, 32'(enable));
+      expect_irq(enable != 0, $sformatf("with every source and IRQ_ENABLE %0Xh", enable));
+    end
+
+    // Each clear with another enabled source still holding
+    falls = irq_falls;
+    spi_write(REG_CONTROL, CONTROL_CAM_CLEAR);
+    expect_irq(1'b1, "after CAM_CLEAR with LOG and DONE");
+    start_program(LONG_IDLE);
+    expect_irq(1'b1, "after START with LOG");
+    spi_write(REG_CONTROL, CONTROL_HALT);
+    spi_write(REG_CONTROL, CONTROL_LOG_CLEAR);
+    expect_irq(1'b1, "after LOG_CLEAR with DONE", 1'b1);
+    if (irq_falls != falls)
+      fail("irq_sources", "irq fell while another enabled source held");
+    spi_write(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF);
+    expect_irq(1'b0, "with DONE alone and masked");
+
+    // LOG alone at LOG_THRESHOLD, with the reset value as in release 1.0
+    spi_write(REG_IRQ_ENABLE, IRQ_LOG);
+    spi_write(REG_START_PC, 32'd0);
+    rises = irq_rises;
+    run_traffic("cam_logger_2");
+    if (irq_rises != rises || irq !== 1'(header(H_IRQ)))
+      fail("irq_sources", "irq rose below LOG_THRESHOLD");
+    run_traffic("cam_logger_3");
+    if (irq_rises != rises + 1 || irq !== 1'(header(H_IRQ)))
+      fail("irq_sources", $sformatf("irq rose %0d times up to LOG_THRESHOLD, expected once", irq_rises - rises));
+    start_program(LONG_IDLE);
+    read_status(status);
+    if (!status[STATUS_RUNNING] || status[STATUS_DONE] || status[23:20] != 0 || !status[STATUS_IRQ])
+      fail("irq_sources", $sformatf("STATUS %08Xh with LOG alone", status));
+    write_enable_timed(IRQ_DONE | IRQ_CAM_OVF, "with LOG alone while RUNNING");
+    expect_irq(1'b0, "with LOG masked");
+    write_enable_timed(IRQ_LOG, "with LOG alone while RUNNING");
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG, "IRQ_ENABLE written while RUNNING");
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    spi_write(REG_CONTROL, CONTROL_LOG_CLEAR);
+    expect_irq(1'b0, "after LOG_CLEAR with LOG alone", 1'b1);
+    read_status(status);
+    if (status[STATUS_REFUSED])
+      fail("irq_sources", "a write of IRQ_ENABLE while RUNNING set REFUSED");
+    spi_write(REG_CONTROL, CONTROL_HALT);
+    expect_irq(1'b1, "after HALT with every source enabled");
+
+    // CAM_OVF alone. Case cam_logger_4 fills every CAM, and cam_logger_5
+    // without its CAM_CLEAR overflows them without a record.
+    spi_write(REG_IRQ_ENABLE, IRQ_CAM_OVF);
+    spi_write(REG_START_PC, 32'd0);
+    expect_irq(1'b0, "with DONE and only CAM_OVF enabled");
+    rises = irq_rises;
+    run_traffic("cam_logger_4");
+    if (irq_rises != rises || irq !== 1'b0)
+      fail("irq_sources", "irq rose with full CAMs that had not overflowed");
+    run_traffic("cam_logger_5", 1'b0);
+    if (irq_rises != rises + 1 || irq !== 1'b1)
+      fail("irq_sources", "irq did not rise once on the CAM overflow");
+    else if (irq_rise_strobes >= 16)
+      fail("irq_sources", $sformatf("irq rose at site 0 data strobe %0d of 16, not during the run", irq_rise_strobes));
+    read_status(status);
+    if (status[23:20] != 4'hF || status[27:24] != 0 || !status[STATUS_IRQ])
+      fail("irq_sources", $sformatf("STATUS %08Xh after the CAM overflow", status));
+    start_program(LONG_IDLE);
+    write_enable_timed(IRQ_LOG | IRQ_DONE, "with CAM_OVF alone while RUNNING");
+    expect_irq(1'b0, "with CAM_OVF masked");
+    write_enable_timed(IRQ_CAM_OVF, "with CAM_OVF alone while RUNNING");
+    expect_irq(1'b1, "with CAM_OVF alone", 1'b1);
+    spi_write(REG_CONTROL, CONTROL_CAM_CLEAR);
+    expect_irq(1'b0, "after CAM_CLEAR with CAM_OVF alone", 1'b1);
+    spi_write(REG_CONTROL, CONTROL_HALT);
+    expect_irq(1'b0, "with DONE and only CAM_OVF enabled");
+
+    // CAM_OVF of sites 0, 2 and 3 alone
+    check_lone_overflow(0);
+    check_lone_overflow(2);
+    check_lone_overflow(3);
+
+    // Writes while MBIST is set
+    tap_steps(1'b0, 1);
+    tap_ir(IR_MBIST, captured);
+    mbist_status(1'b0, value);
+    mbist_status(1'b1, value);
+    read_status(status);
+    if (!status[STATUS_MBIST])
+      fail("irq_sources", "MBIST did not start");
+    spi_write(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF);
+    expect_register(REG_IRQ_ENABLE, IRQ_LOG | IRQ_CAM_OVF, "IRQ_ENABLE written while MBIST is set");
+    read_status(status);
+    if (status[STATUS_REFUSED] || !status[STATUS_MBIST] || irq !== 1'b0)
+      fail("irq_sources", $sformatf("STATUS %08Xh and irq %b after a write of IRQ_ENABLE in MBIST", status, irq));
+
+    // rst_n during MBIST, then a write in the first frame allowed. The
+    // release comes 2 ns after E0, the earliest the pin electronics give, and
+    // the frame starts with it, so its first SCK edge falls 2 ns after E2.
+    @(posedge clk);
+    #4.1;
+    core_reset_assert();
+    #50.0;
+    core_reset_release(2.0);
+    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
+    expect_register(REG_IRQ_ENABLE, IRQ_DONE, "IRQ_ENABLE written in the first frame after rst_n");
+    expect_irq(1'b0, "after rst_n with DONE enabled");
+    tap_trst_n = 1'b0;
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1298,7 +1713,7 @@ module frogmouth_tb;
     real limit_us;
     string name;
     name = test_argument();
-    if (name == "spi" || name == "cam_logger" || name == "reread")
+    if (name == "spi" || name == "cam_logger" || name == "reread" || name == "irq_sources")
       limit_us = 5000.0;
     else
       limit_us = 3000.0;
@@ -1343,6 +1758,8 @@ module frogmouth_tb;
       test_timeout();
     else if (test_name == "test_mode")
       test_test_mode();
+    else if (test_name == "irq_sources")
+      test_irq_sources();
     else
       fail("main", {"unknown test ", test_name});
     repeat (10) @(posedge clk);
diff --git a/tb/frogmouth_tb_pkg.sv b/tb/frogmouth_tb_pkg.sv
index b6939ce..dc5adeb 100644
--- a/tb/frogmouth_tb_pkg.sv
+++ b/tb/frogmouth_tb_pkg.sv
@@ -79,6 +79,7 @@ package frogmouth_tb_pkg;
   localparam logic [15:0] REG_TWB           = 16'h0008;
   localparam logic [15:0] REG_TCCS          = 16'h0009;
   localparam logic [15:0] REG_LOG_THRESHOLD = 16'h000A;
+  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h000B;
   localparam logic [15:0] REG_PIN_MAP0      = 16'h0010;
   localparam logic [15:0] REG_LOG_COUNT0    = 16'h0018;
   localparam logic [15:0] REG_SITE_STATUS0  = 16'h001C;
@@ -97,6 +98,10 @@ package frogmouth_tb_pkg;
   localparam logic [31:0] CONTROL_CAM_CLEAR    = 32'h08;
   localparam logic [31:0] CONTROL_STATUS_CLEAR = 32'h10;
 
+  localparam logic [31:0] IRQ_LOG     = 32'h1;
+  localparam logic [31:0] IRQ_DONE    = 32'h2;
+  localparam logic [31:0] IRQ_CAM_OVF = 32'h4;
+
   localparam int STATUS_RUNNING = 0;
   localparam int STATUS_DONE    = 1;
   localparam int STATUS_REFUSED = 2;
