// ----------------------------------------------------------------------------
// config_registers.sv  Host register file and memory access
// ----------------------------------------------------------------------------

module config_registers
  import frogmouth_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pad_rst_n,
  input  logic         scan_shift,

  // register bus from the SPI target
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // sequencer control and status
  output logic         seq_start,
  output logic [8:0]   start_pc,
  output logic         seq_halt,
  input  logic         seq_running,
  input  logic         seq_done,
  input  logic         stall,
  input  logic         mbist_active,
  input  logic         mbist_reserved,

  // site configuration
  output logic [13:0]  ecc_threshold,
  output logic [3:0]   retry_limit,
  output logic [3:0]   skip_mask,
  output logic [23:0]  timeout,
  output logic [7:0]   twb,
  output logic [7:0]   tccs,
  output logic [95:0]  pin_maps,
  output logic         site_start,
  output logic         cam_clear,
  output logic         log_clear,
  output logic [9:0]   log_threshold,

  // site status
  input  logic [3:0]   skipping,
  input  logic [3:0]   rereading,
  input  logic [3:0]   empty,
  input  logic [3:0]   cam_overflow,
  input  logic [63:0]  cw_judged,
  input  logic [63:0]  cw_logged,

  // program memory
  output logic         prog_req,
  output logic         prog_write,
  output logic [8:0]   prog_addr,
  output logic [63:0]  prog_wdata,
  input  logic         prog_ack,
  input  logic [63:0]  prog_rdata,

  // skip maps
  output logic [3:0]   map_req,
  output logic         map_write,
  output logic [9:0]   map_addr,
  output logic [31:0]  map_wdata,
  input  logic [3:0]   map_ack,
  input  logic [127:0] map_rdata,

  // loggers
  output logic [3:0]   log_req,
  output logic [8:0]   log_index,
  input  logic [3:0]   log_ack,
  input  logic [255:0] log_rdata,
  input  logic [39:0]  log_count,
  input  logic [3:0]   log_full,
  input  logic [3:0]   log_lost,
  input  logic [3:0]   log_over_threshold,

  // CAMs
  output logic [4:0]   cam_index,
  input  logic [67:0]  cam_entries,

  output logic         irq,

  // clock control
  output logic         config_written,
  output logic         memory_busy
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic       register_space;
  logic [4:0] register_index;
  logic [1:0] lane;
  logic       config_register;
  logic       control_register;
  logic       program_space;
  logic       map_space;
  logic       log_space;
  logic       cam_space;
  logic [1:0] site;
  logic [1:0] cam_site;
  logic       blocked;

  // reg_addr, reg_write and reg_wdata are held by the SPI target until reg_ack
  assign register_space   = (reg_addr[15:5] == 11'd0);
  assign register_index   = reg_addr[4:0];
  assign lane             = reg_addr[1:0];
  assign control_register = register_space && (register_index == REG_CONTROL[4:0]);
  assign config_register  = register_space
                         && (((register_index >= REG_START_PC[4:0])
                           && (register_index <= REG_LOG_THRESHOLD[4:0]))
                          || (register_index[4:2] == REG_PIN_MAP0[4:2]));
  assign program_space    = (reg_addr[15:10] == MEM_PROGRAM_BASE[15:10]);
  assign map_space        = (reg_addr[15:12] == MEM_SKIP_MAP_BASE[15:12]);
  assign log_space        = (reg_addr[15:12] == MEM_LOG_BASE[15:12]);
  assign cam_space        = (reg_addr[15:7] == MEM_CAM_BASE[15:7]);
  assign site             = reg_addr[11:10];
  assign cam_site         = reg_addr[6:5];

  // mbist_reserved rises at the edge that takes an MBIST request. A START or
  // memory access taken at that edge or before goes first, because the
  // controller then refuses the request or waits for the access.
  assign blocked = seq_running || mbist_reserved;

  // IRQ_ENABLE is written whatever the sequencer and MBIST are doing, so
  // that the host can enable DONE after START.
  logic irq_enable_write;

  assign irq_enable_write = reg_req && reg_write && (reg_addr == REG_IRQ_ENABLE);

  // --------------------------------------------------------------------------
  // Access start
  // --------------------------------------------------------------------------

  logic config_write;
  logic control_write;
  logic start_request;
  logic refuse;
  logic program_commit;
  logic program_read;
  logic program_low_write;
  logic map_access;
  logic log_read;
  logic cam_read;
  logic local_access;

  assign config_write  = reg_req && reg_write && config_register && !blocked;
  assign control_write = reg_req && reg_write && control_register;
  assign start_request = control_write && reg_wdata[0];

  // Logger reads are refused only from an MBIST request on, since the
  // record memories then hold March data.
  assign refuse = reg_req
               && ((blocked && (program_space || map_space))
                || (blocked && reg_write && config_register)
                || (blocked && start_request)
                || (mbist_reserved && log_space && !reg_write));

  assign program_commit    = reg_req && program_space && reg_write && reg_addr[0] && !blocked;
  assign program_low_write = reg_req && program_space && reg_write && !reg_addr[0] && !blocked;
  assign program_read      = reg_req && program_space && !reg_write && !blocked;
  assign map_access        = reg_req && map_space && !blocked;
  assign log_read          = reg_req && log_space && !reg_write && !mbist_reserved;
  assign cam_read          = reg_req && cam_space && !reg_write;
  assign local_access      = reg_req && !(program_commit || program_read || map_access
                                          || log_read || cam_read);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [31:0] program_low;
  logic        start_pc_load;
  logic        ecc_threshold_load;
  logic        retry_limit_load;
  logic        skip_mask_load;
  logic        timeout_load;
  logic        twb_load;
  logic        tccs_load;
  logic        log_threshold_load;
  logic [3:0]  pin_map_load;
  logic        program_low_load;
  logic        start_pc_clk;
  logic        ecc_threshold_clk;
  logic        retry_limit_clk;
  logic        skip_mask_clk;
  logic        timeout_clk;
  logic        twb_clk;
  logic        tccs_clk;
  logic        log_threshold_clk;
  logic [3:0]  pin_map_clk;
  logic        program_low_clk;

  // Every bank gate is also open during reset. A two-state simulation starts
  // the unit reset low with no falling edge, and the flops behind the gates
  // must then clear on the clock.
  assign start_pc_load      = !rst_n || (config_write && (register_index == REG_START_PC[4:0]));
  assign ecc_threshold_load = !rst_n || (config_write && (register_index == REG_ECC_THRESHOLD[4:0]));
  assign retry_limit_load   = !rst_n || (config_write && (register_index == REG_RETRY_LIMIT[4:0]));
  assign skip_mask_load     = !rst_n || (config_write && (register_index == REG_SKIP_MASK[4:0]));
  assign timeout_load       = !rst_n || (config_write && (register_index == REG_TIMEOUT[4:0]));
  assign twb_load           = !rst_n || (config_write && (register_index == REG_TWB[4:0]));
  assign tccs_load          = !rst_n || (config_write && (register_index == REG_TCCS[4:0]));
  assign log_threshold_load = !rst_n || (config_write && (register_index == REG_LOG_THRESHOLD[4:0]));
  assign program_low_load   = !rst_n || program_low_write;

  clock_gate u_gate_start_pc (
    .clk         (clk),
    .enable      (start_pc_load),
    .test_enable (scan_shift),
    .gated_clk   (start_pc_clk)
  );

  clock_gate u_gate_ecc_threshold (
    .clk         (clk),
    .enable      (ecc_threshold_load),
    .test_enable (scan_shift),
    .gated_clk   (ecc_threshold_clk)
  );

  clock_gate u_gate_retry_limit (
    .clk         (clk),
    .enable      (retry_limit_load),
    .test_enable (scan_shift),
    .gated_clk   (retry_limit_clk)
  );

  clock_gate u_gate_skip_mask (
    .clk         (clk),
    .enable      (skip_mask_load),
    .test_enable (scan_shift),
    .gated_clk   (skip_mask_clk)
  );

  clock_gate u_gate_timeout (
    .clk         (clk),
    .enable      (timeout_load),
    .test_enable (scan_shift),
    .gated_clk   (timeout_clk)
  );

  clock_gate u_gate_twb (
    .clk         (clk),
    .enable      (twb_load),
    .test_enable (scan_shift),
    .gated_clk   (twb_clk)
  );

  clock_gate u_gate_tccs (
    .clk         (clk),
    .enable      (tccs_load),
    .test_enable (scan_shift),
    .gated_clk   (tccs_clk)
  );

  clock_gate u_gate_log_threshold (
    .clk         (clk),
    .enable      (log_threshold_load),
    .test_enable (scan_shift),
    .gated_clk   (log_threshold_clk)
  );

  clock_gate u_gate_program_low (
    .clk         (clk),
    .enable      (program_low_load),
    .test_enable (scan_shift),
    .gated_clk   (program_low_clk)
  );

  always_ff @(posedge start_pc_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pc <= 9'd0;
    end else begin
      start_pc <= reg_wdata[8:0];
    end
  end

  always_ff @(posedge ecc_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_threshold <= RESET_ECC_THRESHOLD;
    end else begin
      ecc_threshold <= reg_wdata[13:0];
    end
  end

  always_ff @(posedge retry_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_limit <= RESET_RETRY_LIMIT;
    end else begin
      retry_limit <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge skip_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_mask <= RESET_SKIP_MASK;
    end else begin
      skip_mask <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= RESET_TIMEOUT;
    end else begin
      timeout <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge twb_clk or negedge rst_n) begin
    if (!rst_n) begin
      twb <= RESET_TWB;
    end else begin
      twb <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge tccs_clk or negedge rst_n) begin
    if (!rst_n) begin
      tccs <= RESET_TCCS;
    end else begin
      tccs <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge log_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_threshold <= RESET_LOG_THRESHOLD;
    end else begin
      log_threshold <= reg_wdata[9:0];
    end
  end

  // pin maps, one gate per site
  for (genvar k = 0; k < 4; k++) begin : g_pin_map
    logic [23:0] map_value;

    assign pin_map_load[k] = !rst_n || (config_write && (register_index == REG_PIN_MAP0[4:0] + 5'(k)));

    clock_gate u_gate_pin_map (
      .clk         (clk),
      .enable      (pin_map_load[k]),
      .test_enable (scan_shift),
      .gated_clk   (pin_map_clk[k])
    );

    always_ff @(posedge pin_map_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        map_value <= PIN_MAP_IDENTITY;
      end else begin
        map_value <= reg_wdata[23:0];
      end
    end

    assign pin_maps[24*k +: 24] = map_value;
  end

  always_ff @(posedge program_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_low <= 32'd0;
    end else begin
      program_low <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Control pulses and REFUSED
  // --------------------------------------------------------------------------

  logic refused;

  // a refusal in the same write as STATUS_CLEAR leaves REFUSED set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start  <= 1'b0;
      site_start <= 1'b0;
      seq_halt   <= 1'b0;
      log_clear  <= 1'b0;
      cam_clear  <= 1'b0;
      refused    <= 1'b0;
    end else begin
      seq_start  <= start_request && !blocked;
      site_start <= start_request && !blocked;
      seq_halt   <= control_write && reg_wdata[1];
      log_clear  <= control_write && reg_wdata[2];
      cam_clear  <= control_write && reg_wdata[3];

      if (refuse) begin
        refused <= 1'b1;
      end else if (control_write && reg_wdata[4]) begin
        refused <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  logic       select_register_space;
  logic [4:0] select_register;
  logic [1:0] select_lane;
  logic [1:0] select_site;
  logic       select_program;
  logic       select_map;
  logic       select_log;

  // reg_addr holds for the whole access, so the read muxes are steered from
  // these copies, loaded every cycle, rather than from the SPI target's flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_register_space <= 1'b0;
      select_register       <= 5'd0;
      select_lane           <= 2'd0;
      select_site           <= 2'd0;
      select_program        <= 1'b0;
      select_map            <= 1'b0;
      select_log            <= 1'b0;
    end else begin
      select_register_space <= register_space;
      select_register       <= register_index;
      select_lane           <= lane;
      select_site           <= cam_space ? cam_site : site;
      select_program        <= program_space;
      select_map            <= map_space;
      select_log            <= log_space;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] status_held;
  logic [2:0]  irq_enable;
  logic [31:0] pin_map_value;
  logic [31:0] log_count_value;
  logic [31:0] site_status_value;
  logic [31:0] log_count_held;
  logic [31:0] site_status_held;
  logic [31:0] register_value;

  assign status = {4'd0, log_full, cam_overflow, empty, rereading, skipping,
                   2'd0, mbist_active, irq, stall, refused, seq_done, seq_running};

  // Lanes are picked by case rather than by a computed part-select, which the
  // netlist writer turned into an out-of-range select that simulators read as 0.
  always_comb begin
    case (select_lane)
      2'd0: begin
        pin_map_value     = {8'd0, pin_maps[23:0]};
        log_count_value   = {14'd0, log_lost[0], log_full[0], 6'd0, log_count[9:0]};
        site_status_value = {cw_logged[15:0], cw_judged[15:0]};
      end
      2'd1: begin
        pin_map_value     = {8'd0, pin_maps[47:24]};
        log_count_value   = {14'd0, log_lost[1], log_full[1], 6'd0, log_count[19:10]};
        site_status_value = {cw_logged[31:16], cw_judged[31:16]};
      end
      2'd2: begin
        pin_map_value     = {8'd0, pin_maps[71:48]};
        log_count_value   = {14'd0, log_lost[2], log_full[2], 6'd0, log_count[29:20]};
        site_status_value = {cw_logged[47:32], cw_judged[47:32]};
      end
      default: begin
        pin_map_value     = {8'd0, pin_maps[95:72]};
        log_count_value   = {14'd0, log_lost[3], log_full[3], 6'd0, log_count[39:30]};
        site_status_value = {cw_logged[63:48], cw_judged[63:48]};
      end
    endcase
  end

  // The site values come from across the die, so they are registered after
  // the lane select and before the register mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held      <= 32'd0;
      log_count_held   <= 32'd0;
      site_status_held <= 32'd0;
    end else begin
      status_held      <= status;
      log_count_held   <= log_count_value;
      site_status_held <= site_status_value;
    end
  end

  always_comb begin
    register_value = 32'd0;
    if (select_register_space) begin
      case (select_register)
        REG_CHIP_ID[4:0]:          register_value = CHIP_ID_VALUE;
        REG_STATUS[4:0]:           register_value = status_held;
        REG_START_PC[4:0]:         register_value = {23'd0, start_pc};
        REG_ECC_THRESHOLD[4:0]:    register_value = {18'd0, ecc_threshold};
        REG_RETRY_LIMIT[4:0]:      register_value = {28'd0, retry_limit};
        REG_SKIP_MASK[4:0]:        register_value = {28'd0, skip_mask};
        REG_TIMEOUT[4:0]:          register_value = {8'd0, timeout};
        REG_TWB[4:0]:              register_value = {24'd0, twb};
        REG_TCCS[4:0]:             register_value = {24'd0, tccs};
        REG_LOG_THRESHOLD[4:0]:    register_value = {22'd0, log_threshold};
        REG_IRQ_ENABLE[4:0]:       register_value = {29'd0, irq_enable};
        5'h10, 5'h11, 5'h12, 5'h13: register_value = pin_map_value;
        5'h18, 5'h19, 5'h1A, 5'h1B: register_value = log_count_held;
        5'h1C, 5'h1D, 5'h1E, 5'h1F: register_value = site_status_held;
        default:                    register_value = 32'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Memory and CAM requests
  // --------------------------------------------------------------------------

  logic       local_pending;
  logic       memory_pending;
  logic [2:0] cam_delay;
  logic       cam_ready;
  logic       memory_ack;

  assign prog_addr  = reg_addr[9:1];
  assign prog_write = reg_write;
  assign prog_wdata = {reg_wdata, program_low};
  assign map_addr   = reg_addr[9:0];
  assign map_write  = reg_write;
  assign map_wdata  = reg_wdata;
  assign log_index  = reg_addr[9:1];

  assign memory_ack = prog_ack || (|map_ack) || (|log_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_req       <= 1'b0;
      map_req        <= 4'd0;
      log_req        <= 4'd0;
      local_pending  <= 1'b0;
      memory_pending <= 1'b0;
      cam_delay      <= 3'd0;
    end else begin
      prog_req      <= program_commit || program_read;
      map_req       <= {4{map_access}} & (4'd1 << site);
      log_req       <= {4{log_read}} & (4'd1 << site);
      local_pending <= local_access;

      if (program_commit || program_read || map_access || log_read) begin
        memory_pending <= 1'b1;
      end else if (memory_ack) begin
        memory_pending <= 1'b0;
      end

      cam_delay <= {cam_delay[1:0], cam_read};
    end
  end

  // Each CAM copies cam_index and then registers its entry, so the entries
  // are valid in the third cycle after cam_read.
  logic cam_index_load;
  logic cam_index_clk;

  assign cam_index_load = !rst_n || cam_read;

  clock_gate u_gate_cam_index (
    .clk         (clk),
    .enable      (cam_index_load),
    .test_enable (scan_shift),
    .gated_clk   (cam_index_clk)
  );

  always_ff @(posedge cam_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_index <= 5'd0;
    end else begin
      cam_index <= reg_addr[4:0];
    end
  end

  assign cam_ready = cam_delay[2];

  assign memory_busy = memory_pending;

  // A configuration register changed at the last edge. The sites' local
  // copies load on this, one edge after the register, as an ungated copy
  // loaded every cycle would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_written <= 1'b0;
    end else begin
      config_written <= config_write;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  logic [31:0] program_half;
  logic [31:0] map_word;
  logic [63:0] log_record;
  logic [31:0] log_half;
  logic [16:0] cam_entry;
  logic        memory_done;
  logic        gather_valid;
  logic [31:0] gather_word;
  logic        local_ready;

  assign program_half = select_lane[0] ? prog_rdata[63:32] : prog_rdata[31:0];

  always_comb begin
    case (select_site)
      2'd0:    map_word = map_rdata[31:0];
      2'd1:    map_word = map_rdata[63:32];
      2'd2:    map_word = map_rdata[95:64];
      default: map_word = map_rdata[127:96];
    endcase
  end

  always_comb begin
    case (select_site)
      2'd0:    log_record = log_rdata[63:0];
      2'd1:    log_record = log_rdata[127:64];
      2'd2:    log_record = log_rdata[191:128];
      default: log_record = log_rdata[255:192];
    endcase
  end

  always_comb begin
    case (select_site)
      2'd0:    cam_entry = cam_entries[16:0];
      2'd1:    cam_entry = cam_entries[33:17];
      2'd2:    cam_entry = cam_entries[50:34];
      default: cam_entry = cam_entries[67:51];
    endcase
  end

  assign log_half    = select_lane[0] ? log_record[63:32] : log_record[31:0];
  assign memory_done = memory_pending && memory_ack;

  // Every source is a register at its unit, so the gather register takes the
  // long wires and the answer register sees only local flops. A read is
  // answered one cycle after its data is gathered.
  logic        gather_word_load;
  logic        gather_word_clk;
  logic [31:0] gather_word_next;
  logic        read_data_load;
  logic        read_data_clk;

  assign gather_word_load = !rst_n || memory_done || cam_ready;
  assign read_data_load   = !rst_n || local_ready || gather_valid;

  always_comb begin
    if (select_program) begin
      gather_word_next = program_half;
    end else if (select_map) begin
      gather_word_next = map_word;
    end else if (select_log) begin
      gather_word_next = log_half;
    end else begin
      gather_word_next = {15'd0, cam_entry};
    end
  end

  clock_gate u_gate_gather_word (
    .clk         (clk),
    .enable      (gather_word_load),
    .test_enable (scan_shift),
    .gated_clk   (gather_word_clk)
  );

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_shift),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      local_ready  <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      gather_valid <= memory_done || cam_ready;
      local_ready  <= local_pending;
      reg_ack      <= local_ready || gather_valid;
    end
  end

  always_ff @(posedge gather_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_word <= 32'd0;
    end else begin
      gather_word <= gather_word_next;
    end
  end

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= local_ready ? register_value : gather_word;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= IRQ_ENABLE_LOG;
    end else if (irq_enable_write) begin
      irq_enable <= reg_wdata[2:0];
    end
  end

  // DONE and CAM_OVF are taken from the STATUS copy, so that irq never rises
  // before STATUS shows its cause.
  // irq follows rst_n at once, as the site pins do
  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_enable[0] && |(log_over_threshold | log_full))
          || (irq_enable[1] && status_held[1])
          || (irq_enable[2] && |status_held[23:20]);
    end
  end

endmodule
