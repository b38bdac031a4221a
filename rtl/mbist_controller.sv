// ----------------------------------------------------------------------------
// mbist_controller.sv  March C- controller for all 13 SRAMs
// ----------------------------------------------------------------------------

module mbist_controller
  import frogmouth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,

  // request level from the TAP (TCK domain, synchronized here), and its
  // acknowledge back to the TAP
  input  logic        request_tck,
  output logic        request_ack,

  // conditions for a run
  input  logic        seq_running,
  input  logic        seq_start,
  input  logic        memory_busy,
  input  logic [3:0]  fifo_empty,

  // command buses to the collars, registered
  output logic        mbist_en,
  output logic        mbist_clear,
  output logic [13:0] sp_cmd,
  output logic [12:0] ff_cmd,
  input  logic [12:0] fail,

  // results
  output logic        running,
  output logic        done,
  output logic        refused,
  output logic        active,
  output logic        reserved,
  output logic [15:0] cycles,
  output logic [12:0] fail_held,
  output logic        clock_on
);

  // Cycles from the last command on sp_cmd until the collars' fail bits are
  // final: collar register, macro read edge, mismatch flop and fail flop.
  localparam logic [2:0] COMPARE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_SETUP,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_SETTLE,
    STATE_RELEASE
  } state_t;

  state_t     state;
  logic [2:0] drain_count;

  logic       request_sync;
  logic       request_previous;
  logic       request_rise;
  logic       allowed;
  logic       claim;
  logic       pending;
  logic       refuse;
  logic       accept;
  logic       run_end;
  logic       running_delayed;

  logic       command_clk;
  logic       count_load;
  logic       count_clk;
  logic       result_load;
  logic       result_clk;

  logic       march_start;
  logic       sp_busy;
  logic       sp_write;
  logic       sp_data;
  logic [9:0] sp_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       sp_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       ff_busy;
  logic       ff_write;
  logic       ff_data;
  logic [7:0] ff_addr;
  logic       ff_port_b;

  // ==========================================================================
  // Request from the TAP
  // ==========================================================================

  // The synchronizer and both flops reset to 1, so a request level that is
  // already high when the core reset ends starts nothing. request_ack follows
  // one cycle after the edge that accepts, refuses or ignores a rise, never
  // while it is pending, so that every result of the decision reaches the
  // TAP's synchronizers a cycle ahead of it.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_tck),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      request_ack      <= 1'b1;
    end else begin
      request_previous <= request_sync;
      request_ack      <= request_previous & ~pending;
    end
  end

  assign request_rise = request_sync & ~request_previous;
  assign allowed      = ~seq_running & ~seq_start & (&fifo_empty);
  assign claim        = request_rise & ~running & ~pending;
  assign refuse       = (claim | pending) & ~allowed;
  assign accept       = pending & allowed & ~memory_busy;

  // A request is held pending for at least one cycle before the accept. The
  // register file refuses START and every memory access from the edge that
  // sets pending, and what it took at that edge or earlier is seen here: a
  // START in seq_start refuses the request, and the accept waits until a
  // memory access has been answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (claim | pending) & allowed & ~accept;
    end
  end

  assign reserved = pending | active;

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      drain_count <= 3'd0;
      mbist_en    <= 1'b0;
      mbist_clear <= 1'b0;
      running     <= 1'b0;
    end else begin
      mbist_clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state       <= STATE_CLEAR;
            mbist_clear <= 1'b1;
            running     <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          state    <= STATE_SETUP;
          mbist_en <= 1'b1;
        end

        // one idle cycle with mbist_en high before the first command
        STATE_SETUP: begin
          state <= STATE_MARCH;
        end

        STATE_MARCH: begin
          if (!sp_busy && !ff_busy) begin
            state       <= STATE_DRAIN;
            drain_count <= COMPARE_CYCLES - 3'd1;
          end
        end

        STATE_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            state <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          state    <= STATE_RELEASE;
          mbist_en <= 1'b0;
        end

        // one idle cycle with mbist_en low before done
        STATE_RELEASE: begin
          state   <= STATE_IDLE;
          running <= 1'b0;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign march_start = (state == STATE_SETUP);
  assign run_end     = (state == STATE_RELEASE);

  // ==========================================================================
  // March generators
  // ==========================================================================

  march_generator #(
    .ADDR_BITS  (10),
    .PASSES     (1)
  ) u_sp_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_shift (scan_shift),
    .start      (march_start),
    .busy       (sp_busy),
    .op_write   (sp_write),
    .op_data    (sp_data),
    .op_addr    (sp_addr),
    .op_pass    (sp_pass)
  );

  // port A pass, then port B pass
  march_generator #(
    .ADDR_BITS  (8),
    .PASSES     (2)
  ) u_ff_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_shift (scan_shift),
    .start      (march_start),
    .busy       (ff_busy),
    .op_write   (ff_write),
    .op_data    (ff_data),
    .op_addr    (ff_addr),
    .op_pass    (ff_port_b)
  );

  // ==========================================================================
  // Command buses
  // ==========================================================================

  // The buses follow the generators, which move only while running. From
  // the core reset to the first run they hold 0 rather than the idle command,
  // whose write bit every collar masks with valid.
  logic command_load;

  assign command_load = !rst_n | running;

  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_shift),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_cmd <= '0;
      ff_cmd <= '0;
    end else begin
      sp_cmd <= {sp_busy, sp_write, ~sp_write, sp_data, sp_addr};
      ff_cmd <= {ff_busy, ff_write, ~ff_write, ff_data, ff_port_b, ff_addr};
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      active  <= 1'b0;
    end else if (accept) begin
      refused <= 1'b0;
      active  <= 1'b1;
    end else if (refuse) begin
      refused <= 1'b1;
    end
  end

  // done and fail bits
  assign result_load = !rst_n | accept | run_end;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_shift),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      fail_held <= '0;
    end else if (accept) begin
      done      <= 1'b0;
      fail_held <= '0;
    end else begin
      done      <= 1'b1;
      fail_held <= fail;
    end
  end

  // cycle count
  assign count_load = !rst_n | accept | running;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_shift),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (accept) begin
      cycles <= 16'd0;
    end else begin
      cycles <= cycles + 16'd1;
    end
  end

  // ==========================================================================
  // Collar clock
  // ==========================================================================

  // Rises with running and falls two edges after it, so that the collars
  // take the clear pulse at the start and drop their BIST enables at the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_delayed <= 1'b0;
      clock_on        <= 1'b0;
    end else begin
      running_delayed <= running;
      clock_on        <= accept | running | running_delayed;
    end
  end

endmodule
