// ----------------------------------------------------------------------------
// site_engine.sv  Site engine: skip, compare, re-read, port
// ----------------------------------------------------------------------------

module site_engine
  import frogmouth_pkg::*;
#(
  parameter int CAM_DEPTH = 16
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_rst_n,
  input  logic        scan_shift,
  input  logic        function_clock_on,
  input  logic        mbist_clock_on,
  input  logic        config_written,
  input  logic [1:0]  site_id,
  input  logic        bus_edge,

  // operations from the crossbar input stage
  input  logic        op_valid,
  input  logic [30:0] op,
  output logic [8:0]  fifo_level,
  input  logic        start,

  // configuration
  input  logic [13:0] ecc_threshold,
  input  logic [3:0]  retry_limit,
  input  logic [3:0]  skip_mask,
  input  logic [23:0] timeout,
  input  logic [7:0]  twb,
  input  logic [7:0]  tccs,
  input  logic [23:0] pin_map,

  // host access to the skip map, only while not running
  input  logic        map_req,
  input  logic        map_write,
  input  logic [9:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic        map_ack,
  output logic [31:0] map_rdata,

  // failing-column CAM
  input  logic        cam_clear,
  input  logic [4:0]  cam_index,
  output logic [16:0] cam_entry,
  output logic        cam_overflow,

  // records
  output logic        rec_valid,
  output logic [63:0] rec_data,

  // status
  output logic        skipping,
  output logic        rereading,
  output logic        empty,
  output logic [15:0] cw_judged,
  output logic [15:0] cw_logged,

  // site port, registered
  output logic [7:0]  dq_out,
  output logic        dq_oe,
  output logic        ce_n,
  output logic        cle,
  output logic        ale,
  output logic        we_n,
  output logic        re_n,
  input  logic [7:0]  dq_in,
  input  logic        rb_n,

  // memory BIST
  input  logic        mbist_en,
  input  logic        mbist_clear,
  input  logic [13:0] mbist_sp_cmd,
  input  logic [12:0] mbist_ff_cmd,
  output logic        mbist_map_fail,
  output logic        mbist_fifo_fail
);

  // ==========================================================================
  // Local configuration
  // ==========================================================================

  // The register file sits at the die centre. These copies take its wire delay
  // out of the site's paths, and the one-cycle lag is never seen because the
  // configuration is refused while the sequencer runs.
  logic [13:0] ecc_threshold_local;
  logic [3:0]  retry_limit_local;
  logic [3:0]  skip_mask_local;
  logic [23:0] timeout_local;
  logic [7:0]  twb_local;
  logic [7:0]  tccs_local;
  logic [23:0] pin_map_local;

  site_config u_config_local (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_shift          (scan_shift),
    .config_written      (config_written),
    .ecc_threshold       (ecc_threshold),
    .retry_limit         (retry_limit),
    .skip_mask           (skip_mask),
    .timeout             (timeout),
    .twb                 (twb),
    .tccs                (tccs),
    .pin_map             (pin_map),
    .ecc_threshold_local (ecc_threshold_local),
    .retry_limit_local   (retry_limit_local),
    .skip_mask_local     (skip_mask_local),
    .timeout_local       (timeout_local),
    .twb_local           (twb_local),
    .tccs_local          (tccs_local),
    .pin_map_local       (pin_map_local)
  );

  // lookup and FIFO write
  logic        lookup;
  logic        host_access;
  logic        host_pending;
  logic        host_done;
  logic [31:0] map_dout;
  logic [31:0] map_word;
  logic        stage2_valid;
  logic [30:0] stage2_op;
  logic        stage3_valid;
  logic [30:0] stage3_op;
  logic        stage3_setblk;
  logic [3:0]  block_status;
  logic        lookup_skip;
  logic        block_tag;
  logic [31:0] write_entry;

  // FIFO
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [31:0] ram_write_data;
  logic        ram_read;
  logic [7:0]  ram_read_address;
  logic [31:0] ram_read_data;
  logic        head_valid;
  logic [31:0] head_entry;
  logic [8:0]  head_position;
  logic        consume;
  logic        drained;

  // head decode
  logic [2:0]  head_code;
  logic [7:0]  head_byte;
  logic [15:0] head_field;
  logic        head_seed;
  logic        head_scramble;
  logic        head_cw_end;
  logic        head_tag;
  logic        head_din;
  logic        head_transfer;
  logic        head_setblk;
  logic        head_setpage;
  logic        head_wait;
  logic        head_delay;
  logic        head_instant;
  logic        head_discard;

  // issue
  logic        settled;
  logic        issue_allowed;
  logic        issue_instant;
  logic        issue_cycle;
  logic        discard;
  logic        fifo_din;
  logic        setblk_done;
  logic        setpage_done;
  logic        page_clear;

  // block state
  logic        chip_enable;
  logic        timeout_skip;
  logic [12:0] block;
  logic [15:0] page;
  logic [4:0]  cw_index;

  // wait and delay timer
  logic        wait_active;
  logic        delay_active;
  logic [23:0] timer_count;
  logic        wait_armed;
  logic        wait_expired;
  logic        delay_last;
  logic        wait_ready;
  logic        wait_timeout;
  logic        timer_end;
  logic        timer_free;
  logic        timeout_event;
  logic        timeout_record;

  // port source
  logic        source_command;
  logic        source_address;
  logic        source_write;
  logic        source_read;
  logic        source_data;
  logic [7:0]  source_byte;
  logic        source_scramble;
  logic [15:0] source_column;
  logic        source_cw_end;
  logic [7:0]  issue_byte;
  logic        scrambler_advance;
  logic [15:0] scrambler_state;

  // compare and judgment
  logic        ready;
  logic        strobes_pending;
  logic        error_valid;
  logic [3:0]  error_bits;
  logic [15:0] error_column;
  logic        error_cw_end;
  logic        error_reread;
  logic        error_live;
  logic        awaiting;
  logic        judging;
  logic        hold;
  logic [8:0]  hold_position;
  logic        rewind;
  logic        scrambler_load;
  logic [15:0] scrambler_value;
  logic        branch_command;
  logic        branch_address;
  logic        branch_read;
  logic [7:0]  branch_byte;
  logic [15:0] branch_column;
  logic        branch_scramble;
  logic        branch_cw_end;
  logic        judged;
  logic        logged;
  logic        recovered;
  logic [13:0] first_errors;
  logic [3:0]  retries;
  logic [2:0]  record_type;

  // gated clocks
  logic        function_clk;
  logic        stage2_load;
  logic        stage2_clk;
  logic        stage3_load;
  logic        stage3_clk;
  logic        block_load;
  logic        block_clk;
  logic        page_load;
  logic        page_clk;
  logic        cw_index_load;
  logic        cw_index_clk;
  logic        timer_load;
  logic        timer_clk;
  logic        cw_judged_load;
  logic        cw_judged_clk;
  logic        cw_logged_load;
  logic        cw_logged_clk;

  // every-cycle registers and small banks
  clock_gate u_gate_function (
    .clk         (clk),
    .enable      (function_clock_on),
    .test_enable (scan_shift),
    .gated_clk   (function_clk)
  );

  // ==========================================================================
  // Skip map lookup (C2 address, C3 data register)
  // ==========================================================================

  // The host reaches the map only while the sequencer is stopped, so a lookup
  // and a host access meet only in the last cycles of a run. The lookup wins
  // and the host access waits.
  assign lookup      = op_valid && (op[OP_CODE_MSB:OP_CODE_LSB] == OPC_SETBLK);
  assign host_access = (map_req || host_pending) && !lookup;

  sram_1024x32 u_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_shift     (scan_shift),
    .mbist_clock_on (mbist_clock_on),
    .men            (lookup || host_access),
    .wen            (host_access && map_write),
    .ren            (lookup || (host_access && !map_write)),
    .addr           (lookup ? op[OP_FIELD_LSB+12:OP_FIELD_LSB+3] : map_addr),
    .din            (map_wdata),
    .dout           (map_dout),
    .mbist_en       (mbist_en),
    .mbist_clear    (mbist_clear),
    .mbist_sp_cmd   (mbist_sp_cmd),
    .mbist_fail     (mbist_map_fail)
  );

  // The functional clock stops only after every map access has completed,
  // so the host handshake can share the unit clock.
  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_done    <= 1'b0;
      map_ack      <= 1'b0;
      map_word     <= 32'd0;
    end else begin
      host_pending <= (map_req || host_pending) && lookup;
      host_done    <= host_access;
      map_ack      <= host_done;
      map_word     <= map_dout;
    end
  end

  assign map_rdata = map_word;

  // op pipeline beside the lookup
  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= op_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Bank gates are also open while rst_n is low, so that their registers
  // take clock edges in reset as they did on the free clock. A simulation
  // whose reset net starts low sees no falling edge, and the registers would
  // otherwise keep their start values.
  assign stage2_load = !rst_n || op_valid;
  assign stage3_load = !rst_n || stage2_valid;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_shift),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage3_load),
    .test_enable (scan_shift),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_op <= 31'd0;
    end else begin
      stage2_op <= op;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_op <= 31'd0;
    end else begin
      stage3_op <= stage2_op;
    end
  end

  // ==========================================================================
  // Skip tag and FIFO write (C4)
  // ==========================================================================

  assign stage3_setblk = (stage3_op[OP_CODE_MSB:OP_CODE_LSB] == OPC_SETBLK);
  always_comb begin
    case (stage3_op[OP_FIELD_LSB+2:OP_FIELD_LSB])
      3'd0:    block_status = map_word[3:0];
      3'd1:    block_status = map_word[7:4];
      3'd2:    block_status = map_word[11:8];
      3'd3:    block_status = map_word[15:12];
      3'd4:    block_status = map_word[19:16];
      3'd5:    block_status = map_word[23:20];
      3'd6:    block_status = map_word[27:24];
      default: block_status = map_word[31:28];
    endcase
  end
  assign lookup_skip   = |(block_status & skip_mask_local);
  assign write_entry   = {stage3_setblk ? lookup_skip : block_tag, stage3_op};

  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_tag <= 1'b0;
    end else if (stage3_valid && stage3_setblk) begin
      block_tag <= lookup_skip;
    end
  end

  sram_256x32_2p u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_shift     (scan_shift),
    .mbist_clock_on (mbist_clock_on),
    .wr_en          (ram_write),
    .wr_addr        (ram_write_address),
    .wr_data        (ram_write_data),
    .rd_en          (ram_read),
    .rd_addr        (ram_read_address),
    .rd_data        (ram_read_data),
    .mbist_en       (mbist_en),
    .mbist_clear    (mbist_clear),
    .mbist_ff_cmd   (mbist_ff_cmd),
    .mbist_fail     (mbist_fifo_fail)
  );

  site_fifo u_fifo_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .write             (stage3_valid),
    .write_entry       (write_entry),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .head_position     (head_position),
    .consume           (consume),
    .hold              (hold),
    .hold_position     (hold_position),
    .rewind            (rewind),
    .level             (fifo_level),
    .drained           (drained),
    .ram_write         (ram_write),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_read          (ram_read),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data)
  );

  // ==========================================================================
  // Issue from the FIFO head
  // ==========================================================================

  assign head_code     = head_entry[OP_CODE_MSB:OP_CODE_LSB];
  assign head_byte     = head_entry[OP_BYTE_MSB:OP_BYTE_LSB];
  assign head_field    = head_entry[OP_FIELD_MSB:OP_FIELD_LSB];
  assign head_seed     = head_entry[OP_FLAG_SEED];
  assign head_scramble = head_entry[OP_FLAG_SCRAMBLE];
  assign head_cw_end   = head_entry[OP_FLAG_CW_END];
  assign head_tag      = head_entry[ENTRY_SKIP_TAG];

  assign head_din      = (head_code == OPC_DIN);
  assign head_transfer = !head_code[2];
  assign head_setblk   = (head_code == OPC_SETBLK);
  assign head_setpage  = (head_code == OPC_SETPAGE);
  assign head_wait     = (head_code == OPC_WAIT);
  assign head_delay    = (head_code == OPC_DELAY);
  assign head_instant  = head_setblk || head_setpage || (head_delay && (head_field == 16'd0));

  // Set-page operations run in a skipped block as well, so that the seed and
  // scrambler stay the same as on a site that tests the block.
  assign head_discard  = (head_tag || timeout_skip) && !head_setblk && !head_setpage;

  // Anything but a data read waits for every byte and judgment, and a
  // second codeword end waits for the first judgment.
  assign settled       = !awaiting && !rereading && !strobes_pending && !judging;
  assign issue_allowed = head_din ? !(head_cw_end && awaiting) && !rereading : settled;

  assign issue_instant = head_valid && !head_discard && head_instant && settled && timer_free;
  assign issue_cycle   = bus_edge && head_valid && !head_discard && !head_instant && issue_allowed && timer_free;
  assign discard       = head_valid && head_discard && timer_free;
  assign consume       = issue_instant || issue_cycle || discard;

  assign fifo_din      = issue_cycle && head_din;
  assign setblk_done   = issue_instant && head_setblk;
  assign setpage_done  = issue_instant && head_setpage;
  assign page_clear    = setpage_done && !head_seed;

  // ==========================================================================
  // Block, page and codeword index
  // ==========================================================================

  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_enable  <= 1'b0;
      skipping     <= 1'b0;
      timeout_skip <= 1'b0;
    end else if (setblk_done) begin
      chip_enable  <= !head_tag;
      skipping     <= head_tag;
      timeout_skip <= 1'b0;
    end else if (timeout_event) begin
      chip_enable  <= 1'b0;
      skipping     <= 1'b1;
      timeout_skip <= 1'b1;
    end
  end

  assign block_load = !rst_n || setblk_done;

  clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_shift),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 13'd0;
    end else begin
      block <= head_field[12:0];
    end
  end

  assign page_load = !rst_n || page_clear;

  clock_gate u_gate_page (
    .clk         (clk),
    .enable      (page_load),
    .test_enable (scan_shift),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      page <= 16'd0;
    end else begin
      page <= head_field;
    end
  end

  // The index moves one cycle after a judgment, so that the record written
  // in that cycle carries the judged codeword's index.
  assign cw_index_load = !rst_n || page_clear || judged;

  clock_gate u_gate_cw_index (
    .clk         (clk),
    .enable      (cw_index_load),
    .test_enable (scan_shift),
    .gated_clk   (cw_index_clk)
  );

  always_ff @(posedge cw_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_index <= 5'd0;
    end else if (page_clear) begin
      cw_index <= 5'd0;
    end else begin
      cw_index <= cw_index + 5'd1;
    end
  end

  // ==========================================================================
  // Wait for ready and delay
  // ==========================================================================

  // The counter moves only at bus edges, so its compares are registered in
  // the cycle between and are current at the next bus edge.
  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_armed   <= 1'b0;
      wait_expired <= 1'b0;
      delay_last   <= 1'b0;
    end else begin
      wait_armed   <= (timer_count >= {16'd0, twb_local});
      wait_expired <= ({1'b0, timer_count} + 25'd1 >= {1'b0, timeout_local});
      delay_last   <= (timer_count == 24'd0);
    end
  end

  assign wait_ready    = wait_active && wait_armed && ready;
  assign wait_timeout  = wait_active && !wait_ready && wait_expired;
  assign timer_end     = bus_edge && (wait_ready || wait_timeout || (delay_active && delay_last));
  assign timeout_event = bus_edge && wait_timeout;

  // The operation after a timed-out WAIT is not issued at the timeout edge,
  // since from the next cycle on it belongs to the skipped block.
  assign timer_free    = !(wait_active || delay_active) || (timer_end && !wait_timeout);

  // A WAIT or DELAY can issue at the edge where the previous one ends, so an
  // issue writes both flags and never leaves the ending one set.
  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active    <= 1'b0;
      delay_active   <= 1'b0;
      timeout_record <= 1'b0;
    end else begin
      timeout_record <= timeout_event;
      if (issue_cycle && (head_wait || head_delay)) begin
        wait_active  <= head_wait;
        delay_active <= head_delay;
      end else if (timer_end) begin
        wait_active  <= 1'b0;
        delay_active <= 1'b0;
      end
    end
  end

  assign timer_load = !rst_n
                   || (issue_cycle && (head_wait || head_delay))
                   || (bus_edge && !timer_end && (wait_active || delay_active));

  clock_gate u_gate_timer (
    .clk         (clk),
    .enable      (timer_load),
    .test_enable (scan_shift),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_count <= 24'd0;
    end else if (issue_cycle && head_wait) begin
      timer_count <= 24'd0;
    end else if (issue_cycle && head_delay) begin
      timer_count <= {8'd0, head_field - 16'd1};
    end else if (wait_active) begin
      timer_count <= timer_count + 24'd1;
    end else begin
      timer_count <= timer_count - 24'd1;
    end
  end

  // ==========================================================================
  // Port source and scrambler
  // ==========================================================================

  assign source_command  = rereading ? branch_command : (issue_cycle && (head_code == OPC_CMD));
  assign source_address  = rereading ? branch_address : (issue_cycle && (head_code == OPC_ADDR));
  assign source_read     = rereading ? branch_read : fifo_din;
  assign source_data     = source_read || (!rereading && issue_cycle && (head_code == OPC_DOUT));
  assign source_write    = rereading ? (branch_command || branch_address) : (issue_cycle && head_transfer && !head_din);
  assign source_byte     = rereading ? branch_byte : head_byte;
  assign source_scramble = rereading ? branch_scramble : head_scramble;
  assign source_column   = rereading ? branch_column : head_field;
  assign source_cw_end   = rereading ? branch_cw_end : head_cw_end;

  assign issue_byte        = source_byte ^ ((source_data && source_scramble) ? scrambler_state[7:0] : 8'd0);
  assign scrambler_advance = bus_edge && source_data && source_scramble;

  site_scrambler u_scrambler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .seed_write        (setpage_done && head_seed),
    .page_load         (page_clear),
    .field             (head_field),
    .state_load        (scrambler_load),
    .state_value       (scrambler_value),
    .advance           (scrambler_advance),
    .state             (scrambler_state)
  );

  site_port u_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .pad_rst_n         (pad_rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .bus_edge          (bus_edge),
    .pin_map           (pin_map_local),
    .chip_enable       (chip_enable),
    .issue_command     (source_command),
    .issue_address     (source_address),
    .issue_write       (source_write),
    .issue_read        (source_read),
    .issue_byte        (issue_byte),
    .issue_column      (source_column),
    .issue_cw_end      (source_cw_end),
    .issue_reread      (rereading),
    .dq_out            (dq_out),
    .dq_oe             (dq_oe),
    .ce_n              (ce_n),
    .cle               (cle),
    .ale               (ale),
    .we_n              (we_n),
    .re_n              (re_n),
    .dq_in             (dq_in),
    .rb_n              (rb_n),
    .ready             (ready),
    .strobes_pending   (strobes_pending),
    .error_valid       (error_valid),
    .error_bits        (error_bits),
    .error_column      (error_column),
    .error_cw_end      (error_cw_end),
    .error_reread      (error_reread)
  );

  // ==========================================================================
  // Judgment and re-read
  // ==========================================================================

  site_reread u_reread (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_shift        (scan_shift),
    .function_clock_on (function_clock_on),
    .bus_edge          (bus_edge),
    .ecc_threshold     (ecc_threshold_local),
    .retry_limit       (retry_limit_local),
    .tccs              (tccs_local),
    .din_issue         (fifo_din),
    .din_column        (head_field),
    .din_byte          (head_byte),
    .din_scramble      (head_scramble),
    .din_cw_end        (head_cw_end),
    .din_position      (head_position),
    .scrambler_state   (scrambler_state),
    .page_clear        (page_clear),
    .error_valid       (error_valid),
    .error_bits        (error_bits),
    .error_cw_end      (error_cw_end),
    .error_reread      (error_reread),
    .strobes_pending   (strobes_pending),
    .awaiting          (awaiting),
    .judging           (judging),
    .rereading         (rereading),
    .error_live        (error_live),
    .hold              (hold),
    .hold_position     (hold_position),
    .rewind            (rewind),
    .scrambler_load    (scrambler_load),
    .scrambler_value   (scrambler_value),
    .branch_command    (branch_command),
    .branch_address    (branch_address),
    .branch_read       (branch_read),
    .branch_byte       (branch_byte),
    .branch_column     (branch_column),
    .branch_scramble   (branch_scramble),
    .branch_cw_end     (branch_cw_end),
    .judged            (judged),
    .logged            (logged),
    .recovered         (recovered),
    .first_errors      (first_errors),
    .retries           (retries)
  );

  column_cam #(
    .DEPTH (CAM_DEPTH)
  ) u_cam (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_shift    (scan_shift),
    .clear         (cam_clear),
    .insert_valid  (error_live && (error_bits != 4'd0)),
    .insert_column (error_column),
    .read_index    (cam_index),
    .read_entry    (cam_entry),
    .overflow      (cam_overflow)
  );

  // ==========================================================================
  // Records and status
  // ==========================================================================

  // A timeout needs a settled site, so it never meets a codeword record.
  assign record_type = timeout_record ? REC_TIMEOUT : (recovered ? REC_CW_RECOVERED : REC_CW_FAIL);
  assign rec_valid   = logged || timeout_record;

  always_comb begin
    rec_data        = 64'd0;
    rec_data[63:62] = site_id;
    rec_data[61:59] = record_type;
    rec_data[58:46] = block;
    rec_data[45:30] = page;
    rec_data[6]     = cam_overflow;
    if (!timeout_record) begin
      rec_data[29:25] = cw_index;
      rec_data[24:11] = first_errors;
      rec_data[10:7]  = retries;
    end
  end

  // codeword counters
  assign cw_judged_load = !rst_n || start || judged;
  assign cw_logged_load = !rst_n || start || logged;

  clock_gate u_gate_cw_judged (
    .clk         (clk),
    .enable      (cw_judged_load),
    .test_enable (scan_shift),
    .gated_clk   (cw_judged_clk)
  );

  clock_gate u_gate_cw_logged (
    .clk         (clk),
    .enable      (cw_logged_load),
    .test_enable (scan_shift),
    .gated_clk   (cw_logged_clk)
  );

  always_ff @(posedge cw_judged_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_judged <= 16'd0;
    end else if (start) begin
      cw_judged <= 16'd0;
    end else begin
      cw_judged <= cw_judged + 16'd1;
    end
  end

  always_ff @(posedge cw_logged_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_logged <= 16'd0;
    end else if (start) begin
      cw_logged <= 16'd0;
    end else begin
      cw_logged <= cw_logged + 16'd1;
    end
  end

  always_ff @(posedge function_clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= drained && !op_valid && !stage2_valid && !stage3_valid && !awaiting && !rereading
               && !strobes_pending && !judging && !wait_active && !delay_active && we_n && re_n;
    end
  end

endmodule
