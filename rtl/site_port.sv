// ----------------------------------------------------------------------------
// site_port.sv  Site port registers, pin map and returned data
// ----------------------------------------------------------------------------

module site_port
  import frogmouth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_rst_n,
  input  logic        scan_shift,
  input  logic        function_clock_on,
  input  logic        bus_edge,
  input  logic [23:0] pin_map,

  // next bus cycle, taken at the bus edge
  input  logic        chip_enable,
  input  logic        issue_command,
  input  logic        issue_address,
  input  logic        issue_write,
  input  logic        issue_read,
  input  logic [7:0]  issue_byte,
  input  logic [15:0] issue_column,
  input  logic        issue_cw_end,
  input  logic        issue_reread,

  // pads
  output logic [7:0]  dq_out,
  output logic        dq_oe,
  output logic        ce_n,
  output logic        cle,
  output logic        ale,
  output logic        we_n,
  output logic        re_n,
  input  logic [7:0]  dq_in,
  input  logic        rb_n,

  // sampled inputs and compare results
  output logic        ready,
  output logic        strobes_pending,
  output logic        error_valid,
  output logic [3:0]  error_bits,
  output logic [15:0] error_column,
  output logic        error_cw_end,
  output logic        error_reread
);

  logic [7:0]       mapped_byte;
  logic [7:0]       received;
  logic [7:0]       logical_byte;
  logic [7:0]       difference;
  logic [3:0]       difference_bits;

  logic [2:0]       strobe_valid;
  logic [2:0][7:0]  strobe_expected;
  logic [2:0][15:0] strobe_column;
  logic [2:0]       strobe_cw_end;
  logic [2:0]       strobe_reread;

  logic             compare_valid;
  logic [7:0]       compare_expected;
  logic [15:0]      compare_column;
  logic             compare_cw_end;
  logic             compare_reread;

  logic             bus_load;
  logic             bus_clk;
  logic             error_load;
  logic             error_clk;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // bus_edge toggles for ever, so the bus-cycle gate also closes once the
  // functional clock has stopped. Both gates open in reset, since a reset net
  // that starts low has no falling edge.
  assign bus_load   = !rst_n || (bus_edge && function_clock_on);
  assign error_load = !rst_n || compare_valid;

  clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_shift),
    .gated_clk   (bus_clk)
  );

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (scan_shift),
    .gated_clk   (error_clk)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // port bit j carries logical bit pin_map[3j+2:3j]
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mapped_byte[j] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (pin_map[3*j +: 3] == 3'(i)) begin
          mapped_byte[j] = issue_byte[i];
        end
      end
    end
  end

  always_ff @(posedge bus_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      dq_out <= 8'd0;
      dq_oe  <= 1'b0;
      ce_n   <= 1'b1;
      cle    <= 1'b0;
      ale    <= 1'b0;
      we_n   <= 1'b1;
      re_n   <= 1'b1;
    end else begin
      dq_out <= issue_write ? mapped_byte : 8'd0;
      dq_oe  <= issue_write;
      ce_n   <= !chip_enable;
      cle    <= issue_command;
      ale    <= issue_address;
      we_n   <= !issue_write;
      re_n   <= !issue_read;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 8'd0;
      ready    <= 1'b0;
    end else begin
      received <= dq_in;
      ready    <= rb_n;
    end
  end

  // ==========================================================================
  // Outstanding read strobes
  // ==========================================================================

  // The byte for a strobe issued at one bus edge is sampled three bus edges
  // later, so each strobe travels three stages to meet its byte.
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_valid    <= '0;
      strobe_expected <= '0;
      strobe_column   <= '0;
      strobe_cw_end   <= '0;
      strobe_reread   <= '0;
    end else begin
      strobe_valid    <= {strobe_valid[1:0], issue_read};
      strobe_expected <= {strobe_expected[1:0], issue_byte};
      strobe_column   <= {strobe_column[1:0], issue_column};
      strobe_cw_end   <= {strobe_cw_end[1:0], issue_cw_end};
      strobe_reread   <= {strobe_reread[1:0], issue_reread};
    end
  end

  // compare stage, valid for the one cycle after the sampling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bus_edge && strobe_valid[2];
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_expected <= 8'd0;
      compare_column   <= 16'd0;
      compare_cw_end   <= 1'b0;
      compare_reread   <= 1'b0;
    end else begin
      compare_expected <= strobe_expected[2];
      compare_column   <= strobe_column[2];
      compare_cw_end   <= strobe_cw_end[2];
      compare_reread   <= strobe_reread[2];
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // inverse map, logical bit pin_map[j] takes port bit j
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logical_byte[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (pin_map[3*j +: 3] == 3'(i)) begin
          logical_byte[i] = received[j];
        end
      end
    end
  end

  assign difference = logical_byte ^ compare_expected;

  always_comb begin
    difference_bits = 4'd0;
    for (int i = 0; i < 8; i++) begin
      difference_bits = difference_bits + {3'd0, difference[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= compare_valid;
    end
  end

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_bits   <= 4'd0;
      error_column <= 16'd0;
      error_cw_end <= 1'b0;
      error_reread <= 1'b0;
    end else begin
      error_bits   <= difference_bits;
      error_column <= compare_column;
      error_cw_end <= compare_cw_end;
      error_reread <= compare_reread;
    end
  end

  assign strobes_pending = (|strobe_valid) || compare_valid || error_valid;

endmodule
