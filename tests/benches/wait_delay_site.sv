// ----------------------------------------------------------------------------
// wait_delay_site.sv  Busy die and bus-cycle monitor of one site
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wait_delay_site (
  input  logic       clk,
  input  logic       monitor,
  input  logic [7:0] busy_command,
  input  int         busy_cycles,
  input  wire  [7:0] dq,
  input  wire        ce_n,
  input  wire        cle,
  input  wire        ale,
  input  wire        we_n,
  input  wire        re_n,
  output logic       rb_n,
  output int         command_cycle [256],
  output int         operations,
  output int         busy_from,
  output int         busy_until,
  output int         misaligned
);

  logic [12:0] pins;
  logic [12:0] pins_last;
  logic        monitor_last = 1'b0;
  bit          phase_known;
  bit          first_half;
  int          cycle;

  initial rb_n = 1'b1;

  assign pins = {ce_n, cle, ale, we_n, re_n, dq};

  // ==========================================================================
  // Bus cycles
  // ==========================================================================

  // Pins are sampled at every falling clk edge, two samples a bus cycle. Port
  // outputs change only just after a bus-cycle edge, so the first change
  // seen fixes the bus phase, and a change on a second sample is counted.
  always @(negedge clk) begin
    if (monitor && !monitor_last) begin
      for (int b = 0; b < 256; b++)
        command_cycle[b] = -1;
      operations = 0;
      busy_from = -1;
      busy_until = -1;
      misaligned = 0;
      phase_known = 1'b0;
      first_half = 1'b0;
      cycle = 0;
      pins_last = pins;
    end

    if (!monitor) begin
      rb_n = 1'b1;
    end else begin
      if (!phase_known && pins != pins_last) begin
        phase_known = 1'b1;
        first_half = 1'b1;
      end else begin
        first_half = !first_half;
        if (phase_known && !first_half && pins != pins_last)
          misaligned++;
      end
      pins_last = pins;
      if (phase_known && first_half)
        bus_cycle();
    end
    monitor_last = monitor;
  end

  // ==========================================================================
  // Die
  // ==========================================================================

  // The die presents rb_n low from the bus cycle after its busy command, and
  // the chip samples each cycle's level at the edge that ends it.
  task automatic bus_cycle();
    cycle++;
    if (cle || ale || !we_n || !re_n)
      operations++;
    if (cle && !we_n) begin
      command_cycle[dq] = cycle;
      if (dq == busy_command && busy_cycles > 0) begin
        busy_from = cycle + 1;
        busy_until = cycle + 1 + busy_cycles;
      end
    end
    rb_n = !(busy_from >= 0 && cycle >= busy_from && cycle < busy_until);
  endtask

endmodule
