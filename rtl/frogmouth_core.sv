// ----------------------------------------------------------------------------
// frogmouth_core.sv  Core logic of the chip inside the pad ring
// ----------------------------------------------------------------------------

module frogmouth_core
  import frogmouth_pkg::*;
#(
  parameter int CAM_DEPTH = 16
)
(
  input  logic        clk,
  input  logic        rst_n,

  // SPI
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        irq,

  // TAP
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n,
  output logic        tap_tdo,
  output logic        tap_tdo_oe,
  input  logic        scan_en,

  // site ports, site K in bits 8K+7 to 8K and bit K
  input  logic [31:0] site_dq_in,
  output logic [31:0] site_dq_out,
  output logic [31:0] site_dq_oe,
  output logic [3:0]  site_ce_n,
  output logic [3:0]  site_cle,
  output logic [3:0]  site_ale,
  output logic [3:0]  site_we_n,
  output logic [3:0]  site_re_n,
  input  logic [3:0]  site_rb_n
);

  // core resets, one released beside each unit
  logic          sequencer_rst_n;
  logic          crossbar_rst_n;
  logic          scheduler_rst_n;
  logic [3:0]    site_rst_n;
  logic [3:0]    site_pad_rst_n;
  logic          irq_rst_n;
  logic [3:0]    logger_rst_n;
  logic          spi_core_rst_n;
  logic          config_rst_n;
  logic          mbist_rst_n;

  logic          test_mode;
  logic          scan_shift;

  // sequencer and broadcast
  logic          seq_start;
  logic [8:0]    start_pc;
  logic          seq_halt;
  logic          seq_running;
  logic          seq_done;
  logic          op_valid;
  logic [30:0]   op;
  logic          stall;
  logic [3:0]    site_valid;
  logic [123:0]  site_op;
  logic [35:0]   fifo_levels;

  // configuration
  logic [13:0]   ecc_threshold;
  logic [3:0]    retry_limit;
  logic [3:0]    skip_mask;
  logic [23:0]   timeout;
  logic [7:0]    twb;
  logic [7:0]    tccs;
  logic [95:0]   pin_maps;
  logic          site_start;
  logic          cam_clear;
  logic          log_clear;
  logic [9:0]    log_threshold;

  // register bus
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  // host memory access
  logic          prog_req;
  logic          prog_write;
  logic [8:0]    prog_addr;
  logic [63:0]   prog_wdata;
  logic          prog_ack;
  logic [63:0]   prog_rdata;
  logic [3:0]    map_req;
  logic          map_write;
  logic [9:0]    map_addr;
  logic [31:0]   map_wdata;
  logic [3:0]    map_ack;
  logic [127:0]  map_rdata;
  logic [3:0]    log_req;
  logic [8:0]    log_index;
  logic [3:0]    log_ack;
  logic [255:0]  log_rdata;
  logic [4:0]    cam_index;
  logic [67:0]   cam_entries;

  // site status
  logic [3:0]    skipping;
  logic [3:0]    rereading;
  logic [3:0]    empty;
  logic [3:0]    cam_overflow;
  logic [63:0]   cw_judged;
  logic [63:0]   cw_logged;

  // records and logger state
  logic [3:0]    rec_valid;
  logic [255:0]  rec_data;
  logic [39:0]   log_count;
  logic [3:0]    log_full;
  logic [3:0]    log_lost;
  logic [3:0]    log_over_threshold;

  // site port registers before the scan pin sharing
  logic [31:0]   port_dq_out;
  logic [3:0]    port_dq_oe;

  // memory BIST
  logic          mbist_en;
  logic          mbist_clear;
  logic [13:0]   mbist_sp_cmd;
  logic [12:0]   mbist_ff_cmd;
  logic [12:0]   mbist_fail;
  logic          mbist_request;
  logic          mbist_request_ack;
  logic          mbist_running;
  logic          mbist_done;
  logic          mbist_refused;
  logic          mbist_active;
  logic          mbist_reserved;
  logic          mbist_clock_on;
  logic          function_clock_on;
  logic          function_stopped;
  logic          function_quiet;
  logic          broadcast_busy;
  logic          memory_busy;
  logic          config_written;
  logic [15:0]   mbist_cycles;
  logic [12:0]   mbist_fail_held;

  // chain outputs, connected by the scan stitch after placement
  logic [7:0]    scan_out;

  // ==========================================================================
  // Reset and bus phase
  // ==========================================================================

  reset_sync #(
    .UNITS (14),
    .PORTS (5)
  ) u_reset (
    .clk        (clk),
    .rst_n_pad  (rst_n),
    .test_mode  (test_mode),
    .rst_n_unit ({mbist_rst_n, config_rst_n, spi_core_rst_n, logger_rst_n, site_rst_n,
                  scheduler_rst_n, crossbar_rst_n, sequencer_rst_n}),
    .rst_n_port ({irq_rst_n, site_pad_rst_n})
  );

  // The core reset ends at E2 and these flops first toggle at E3, so they
  // read 1 in the cycles that end at E4, E6 and so on, the bus-cycle edges.
  // Each site has its own copy, placed beside it, because one flop at the
  // centre cannot drive the port logic of four sites 1 mm apart in a cycle.
  (* keep *)
  logic [3:0] bus_edge;

  for (genvar site = 0; site < 4; site++) begin : g_bus_edge
    always_ff @(posedge clk or negedge site_rst_n[site]) begin
      if (!site_rst_n[site]) begin
        bus_edge[site] <= 1'b0;
      end else begin
        bus_edge[site] <= ~bus_edge[site];
      end
    end
  end

  // ==========================================================================
  // Functional clock stop
  // ==========================================================================

  // From an accepted MBIST request to the next core reset the functional
  // units have nothing to do. Their clocks stop only once an operation that
  // was in flight at the accept has finished, so that it still reaches the
  // pins as in an ungated design.
  assign function_quiet = !seq_running && !seq_start && !site_start && !op_valid && !broadcast_busy
                       && !(|site_valid) && (&empty) && !memory_busy;

  always_ff @(posedge clk or negedge mbist_rst_n) begin
    if (!mbist_rst_n) begin
      function_stopped <= 1'b0;
    end else if (mbist_active && function_quiet) begin
      function_stopped <= 1'b1;
    end
  end

  assign function_clock_on = !function_stopped;

  // ==========================================================================
  // Sequencer, crossbar and scheduler
  // ==========================================================================

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (sequencer_rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .start             (seq_start),
    .start_pc          (start_pc),
    .halt              (seq_halt),
    .running           (seq_running),
    .done              (seq_done),
    .prog_req          (prog_req),
    .prog_write        (prog_write),
    .prog_addr         (prog_addr),
    .prog_wdata        (prog_wdata),
    .prog_ack          (prog_ack),
    .prog_rdata        (prog_rdata),
    .op_valid          (op_valid),
    .op                (op),
    .stall             (stall),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_fail        (mbist_fail[MBIST_PROGRAM])
  );

  broadcast_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (crossbar_rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .stage_rst_n       (site_rst_n),
    .stall             (stall),
    .op_valid          (op_valid),
    .op                (op),
    .site_valid        (site_valid),
    .site_op           (site_op),
    .broadcast_busy    (broadcast_busy)
  );

  reconvergence_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (scheduler_rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .fifo_levels       (fifo_levels),
    .stall             (stall)
  );

  // ==========================================================================
  // Site engines
  // ==========================================================================

  site_engine #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_site0 (
    .clk               (clk),
    .rst_n             (site_rst_n[0]),
    .pad_rst_n         (site_pad_rst_n[0]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .config_written    (config_written),
    .site_id           (2'd0),
    .bus_edge          (bus_edge[0]),
    .op_valid          (site_valid[0]),
    .op                (site_op[30:0]),
    .fifo_level        (fifo_levels[8:0]),
    .start             (site_start),
    .ecc_threshold     (ecc_threshold),
    .retry_limit       (retry_limit),
    .skip_mask         (skip_mask),
    .timeout           (timeout),
    .twb               (twb),
    .tccs              (tccs),
    .pin_map           (pin_maps[23:0]),
    .map_req           (map_req[0]),
    .map_write         (map_write),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_ack           (map_ack[0]),
    .map_rdata         (map_rdata[31:0]),
    .cam_clear         (cam_clear),
    .cam_index         (cam_index),
    .cam_entry         (cam_entries[16:0]),
    .cam_overflow      (cam_overflow[0]),
    .rec_valid         (rec_valid[0]),
    .rec_data          (rec_data[63:0]),
    .skipping          (skipping[0]),
    .rereading         (rereading[0]),
    .empty             (empty[0]),
    .cw_judged         (cw_judged[15:0]),
    .cw_logged         (cw_logged[15:0]),
    .dq_out            (port_dq_out[7:0]),
    .dq_oe             (port_dq_oe[0]),
    .ce_n              (site_ce_n[0]),
    .cle               (site_cle[0]),
    .ale               (site_ale[0]),
    .we_n              (site_we_n[0]),
    .re_n              (site_re_n[0]),
    .dq_in             (site_dq_in[7:0]),
    .rb_n              (site_rb_n[0]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_ff_cmd      (mbist_ff_cmd),
    .mbist_map_fail    (mbist_fail[MBIST_MAP0 + 0]),
    .mbist_fifo_fail   (mbist_fail[MBIST_FIFO0 + 0])
  );

  site_engine #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_site1 (
    .clk               (clk),
    .rst_n             (site_rst_n[1]),
    .pad_rst_n         (site_pad_rst_n[1]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .config_written    (config_written),
    .site_id           (2'd1),
    .bus_edge          (bus_edge[1]),
    .op_valid          (site_valid[1]),
    .op                (site_op[61:31]),
    .fifo_level        (fifo_levels[17:9]),
    .start             (site_start),
    .ecc_threshold     (ecc_threshold),
    .retry_limit       (retry_limit),
    .skip_mask         (skip_mask),
    .timeout           (timeout),
    .twb               (twb),
    .tccs              (tccs),
    .pin_map           (pin_maps[47:24]),
    .map_req           (map_req[1]),
    .map_write         (map_write),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_ack           (map_ack[1]),
    .map_rdata         (map_rdata[63:32]),
    .cam_clear         (cam_clear),
    .cam_index         (cam_index),
    .cam_entry         (cam_entries[33:17]),
    .cam_overflow      (cam_overflow[1]),
    .rec_valid         (rec_valid[1]),
    .rec_data          (rec_data[127:64]),
    .skipping          (skipping[1]),
    .rereading         (rereading[1]),
    .empty             (empty[1]),
    .cw_judged         (cw_judged[31:16]),
    .cw_logged         (cw_logged[31:16]),
    .dq_out            (port_dq_out[15:8]),
    .dq_oe             (port_dq_oe[1]),
    .ce_n              (site_ce_n[1]),
    .cle               (site_cle[1]),
    .ale               (site_ale[1]),
    .we_n              (site_we_n[1]),
    .re_n              (site_re_n[1]),
    .dq_in             (site_dq_in[15:8]),
    .rb_n              (site_rb_n[1]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_ff_cmd      (mbist_ff_cmd),
    .mbist_map_fail    (mbist_fail[MBIST_MAP0 + 1]),
    .mbist_fifo_fail   (mbist_fail[MBIST_FIFO0 + 1])
  );

  site_engine #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_site2 (
    .clk               (clk),
    .rst_n             (site_rst_n[2]),
    .pad_rst_n         (site_pad_rst_n[2]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .config_written    (config_written),
    .site_id           (2'd2),
    .bus_edge          (bus_edge[2]),
    .op_valid          (site_valid[2]),
    .op                (site_op[92:62]),
    .fifo_level        (fifo_levels[26:18]),
    .start             (site_start),
    .ecc_threshold     (ecc_threshold),
    .retry_limit       (retry_limit),
    .skip_mask         (skip_mask),
    .timeout           (timeout),
    .twb               (twb),
    .tccs              (tccs),
    .pin_map           (pin_maps[71:48]),
    .map_req           (map_req[2]),
    .map_write         (map_write),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_ack           (map_ack[2]),
    .map_rdata         (map_rdata[95:64]),
    .cam_clear         (cam_clear),
    .cam_index         (cam_index),
    .cam_entry         (cam_entries[50:34]),
    .cam_overflow      (cam_overflow[2]),
    .rec_valid         (rec_valid[2]),
    .rec_data          (rec_data[191:128]),
    .skipping          (skipping[2]),
    .rereading         (rereading[2]),
    .empty             (empty[2]),
    .cw_judged         (cw_judged[47:32]),
    .cw_logged         (cw_logged[47:32]),
    .dq_out            (port_dq_out[23:16]),
    .dq_oe             (port_dq_oe[2]),
    .ce_n              (site_ce_n[2]),
    .cle               (site_cle[2]),
    .ale               (site_ale[2]),
    .we_n              (site_we_n[2]),
    .re_n              (site_re_n[2]),
    .dq_in             (site_dq_in[23:16]),
    .rb_n              (site_rb_n[2]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_ff_cmd      (mbist_ff_cmd),
    .mbist_map_fail    (mbist_fail[MBIST_MAP0 + 2]),
    .mbist_fifo_fail   (mbist_fail[MBIST_FIFO0 + 2])
  );

  site_engine #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_site3 (
    .clk               (clk),
    .rst_n             (site_rst_n[3]),
    .pad_rst_n         (site_pad_rst_n[3]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .config_written    (config_written),
    .site_id           (2'd3),
    .bus_edge          (bus_edge[3]),
    .op_valid          (site_valid[3]),
    .op                (site_op[123:93]),
    .fifo_level        (fifo_levels[35:27]),
    .start             (site_start),
    .ecc_threshold     (ecc_threshold),
    .retry_limit       (retry_limit),
    .skip_mask         (skip_mask),
    .timeout           (timeout),
    .twb               (twb),
    .tccs              (tccs),
    .pin_map           (pin_maps[95:72]),
    .map_req           (map_req[3]),
    .map_write         (map_write),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_ack           (map_ack[3]),
    .map_rdata         (map_rdata[127:96]),
    .cam_clear         (cam_clear),
    .cam_index         (cam_index),
    .cam_entry         (cam_entries[67:51]),
    .cam_overflow      (cam_overflow[3]),
    .rec_valid         (rec_valid[3]),
    .rec_data          (rec_data[255:192]),
    .skipping          (skipping[3]),
    .rereading         (rereading[3]),
    .empty             (empty[3]),
    .cw_judged         (cw_judged[63:48]),
    .cw_logged         (cw_logged[63:48]),
    .dq_out            (port_dq_out[31:24]),
    .dq_oe             (port_dq_oe[3]),
    .ce_n              (site_ce_n[3]),
    .cle               (site_cle[3]),
    .ale               (site_ale[3]),
    .we_n              (site_we_n[3]),
    .re_n              (site_re_n[3]),
    .dq_in             (site_dq_in[31:24]),
    .rb_n              (site_rb_n[3]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_ff_cmd      (mbist_ff_cmd),
    .mbist_map_fail    (mbist_fail[MBIST_MAP0 + 3]),
    .mbist_fifo_fail   (mbist_fail[MBIST_FIFO0 + 3])
  );

  // ==========================================================================
  // Fail loggers
  // ==========================================================================

  fail_logger u_logger0 (
    .clk               (clk),
    .rst_n             (logger_rst_n[0]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .rec_valid         (rec_valid[0]),
    .rec_data          (rec_data[63:0]),
    .clear             (log_clear),
    .rd_req            (log_req[0]),
    .rd_index          (log_index),
    .rd_ack            (log_ack[0]),
    .rd_data           (log_rdata[63:0]),
    .threshold         (log_threshold),
    .count             (log_count[9:0]),
    .full              (log_full[0]),
    .lost              (log_lost[0]),
    .over_threshold    (log_over_threshold[0]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_fail        (mbist_fail[MBIST_LOG0 + 0])
  );

  fail_logger u_logger1 (
    .clk               (clk),
    .rst_n             (logger_rst_n[1]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .rec_valid         (rec_valid[1]),
    .rec_data          (rec_data[127:64]),
    .clear             (log_clear),
    .rd_req            (log_req[1]),
    .rd_index          (log_index),
    .rd_ack            (log_ack[1]),
    .rd_data           (log_rdata[127:64]),
    .threshold         (log_threshold),
    .count             (log_count[19:10]),
    .full              (log_full[1]),
    .lost              (log_lost[1]),
    .over_threshold    (log_over_threshold[1]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_fail        (mbist_fail[MBIST_LOG0 + 1])
  );

  fail_logger u_logger2 (
    .clk               (clk),
    .rst_n             (logger_rst_n[2]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .rec_valid         (rec_valid[2]),
    .rec_data          (rec_data[191:128]),
    .clear             (log_clear),
    .rd_req            (log_req[2]),
    .rd_index          (log_index),
    .rd_ack            (log_ack[2]),
    .rd_data           (log_rdata[191:128]),
    .threshold         (log_threshold),
    .count             (log_count[29:20]),
    .full              (log_full[2]),
    .lost              (log_lost[2]),
    .over_threshold    (log_over_threshold[2]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_fail        (mbist_fail[MBIST_LOG0 + 2])
  );

  fail_logger u_logger3 (
    .clk               (clk),
    .rst_n             (logger_rst_n[3]),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .mbist_clock_on    (mbist_clock_on),
    .rec_valid         (rec_valid[3]),
    .rec_data          (rec_data[255:192]),
    .clear             (log_clear),
    .rd_req            (log_req[3]),
    .rd_index          (log_index),
    .rd_ack            (log_ack[3]),
    .rd_data           (log_rdata[255:192]),
    .threshold         (log_threshold),
    .count             (log_count[39:30]),
    .full              (log_full[3]),
    .lost              (log_lost[3]),
    .over_threshold    (log_over_threshold[3]),
    .mbist_en          (mbist_en),
    .mbist_clear       (mbist_clear),
    .mbist_sp_cmd      (mbist_sp_cmd),
    .mbist_fail        (mbist_fail[MBIST_LOG0 + 3])
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================

  // The SPI shift logic takes the pad reset directly, so a reset in mid-frame
  // acts at once and does not wait for the core synchronizer.
  spi_target u_spi (
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_rst_n   (rst_n),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .clk         (clk),
    .rst_n       (spi_core_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  config_registers u_config (
    .clk                (clk),
    .rst_n              (config_rst_n),
    .pad_rst_n          (irq_rst_n),
    .scan_shift         (scan_shift),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .seq_start          (seq_start),
    .start_pc           (start_pc),
    .seq_halt           (seq_halt),
    .seq_running        (seq_running),
    .seq_done           (seq_done),
    .stall              (stall),
    .mbist_active       (mbist_active),
    .mbist_reserved     (mbist_reserved),
    .ecc_threshold      (ecc_threshold),
    .retry_limit        (retry_limit),
    .skip_mask          (skip_mask),
    .timeout            (timeout),
    .twb                (twb),
    .tccs               (tccs),
    .pin_maps           (pin_maps),
    .site_start         (site_start),
    .cam_clear          (cam_clear),
    .log_clear          (log_clear),
    .log_threshold      (log_threshold),
    .skipping           (skipping),
    .rereading          (rereading),
    .empty              (empty),
    .cam_overflow       (cam_overflow),
    .cw_judged          (cw_judged),
    .cw_logged          (cw_logged),
    .prog_req           (prog_req),
    .prog_write         (prog_write),
    .prog_addr          (prog_addr),
    .prog_wdata         (prog_wdata),
    .prog_ack           (prog_ack),
    .prog_rdata         (prog_rdata),
    .map_req            (map_req),
    .map_write          (map_write),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_ack            (map_ack),
    .map_rdata          (map_rdata),
    .log_req            (log_req),
    .log_index          (log_index),
    .log_ack            (log_ack),
    .log_rdata          (log_rdata),
    .log_count          (log_count),
    .log_full           (log_full),
    .log_lost           (log_lost),
    .log_over_threshold (log_over_threshold),
    .cam_index          (cam_index),
    .cam_entries        (cam_entries),
    .irq                (irq),
    .config_written     (config_written),
    .memory_busy        (memory_busy)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================

  mbist_controller u_mbist (
    .clk         (clk),
    .rst_n       (mbist_rst_n),
    .scan_shift  (scan_shift),
    .request_tck (mbist_request),
    .request_ack (mbist_request_ack),
    .seq_running (seq_running),
    .seq_start   (seq_start),
    .memory_busy (memory_busy),
    .fifo_empty  (empty),
    .mbist_en    (mbist_en),
    .mbist_clear (mbist_clear),
    .sp_cmd      (mbist_sp_cmd),
    .ff_cmd      (mbist_ff_cmd),
    .fail        (mbist_fail),
    .running     (mbist_running),
    .done        (mbist_done),
    .refused     (mbist_refused),
    .active      (mbist_active),
    .reserved    (mbist_reserved),
    .cycles      (mbist_cycles),
    .fail_held   (mbist_fail_held),
    .clock_on    (mbist_clock_on)
  );

  jtag_tap u_tap (
    .tck           (tap_tck),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .trst_n        (tap_trst_n),
    .tdo           (tap_tdo),
    .tdo_oe        (tap_tdo_oe),
    .test_mode     (test_mode),
    .mbist_request (mbist_request),
    .core_rst_n    (mbist_rst_n),
    .mbist_ack     (mbist_request_ack),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_refused (mbist_refused),
    .mbist_fail    (mbist_fail_held),
    .mbist_cycles  (mbist_cycles)
  );

  // ==========================================================================
  // Test-mode pin sharing
  // ==========================================================================

  assign scan_shift = test_mode & scan_en;
  assign scan_out   = 8'd0;

  // In shift, dq[0] and dq[1] of each site are chain inputs and dq[2] and
  // dq[3] chain outputs. The output data goes through a kit mux so that the
  // stitch can reconnect its tied-off scan input pin to the chain tail.
  for (genvar site = 0; site < 4; site++) begin : g_site_pins
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_dq
      if (bit_index == 2 || bit_index == 3) begin : g_scan_output
        scan_pad_mux u_scan_mux (
          .func_data (port_dq_out[8*site + bit_index]),
          .scan_data (scan_out[2*site + bit_index - 2]),
          .shift     (scan_shift),
          .pad_data  (site_dq_out[8*site + bit_index])
        );

        assign site_dq_oe[8*site + bit_index] = port_dq_oe[site] | scan_shift;
      end else begin : g_input_in_shift
        assign site_dq_out[8*site + bit_index] = port_dq_out[8*site + bit_index];
        assign site_dq_oe[8*site + bit_index]  = port_dq_oe[site] & ~scan_shift;
      end
    end
  end

endmodule
