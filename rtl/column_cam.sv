// ----------------------------------------------------------------------------
// column_cam.sv  Failing-column CAM
// ----------------------------------------------------------------------------

module column_cam
  import frogmouth_pkg::*;
#(
  parameter int DEPTH = 16
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [15:0] insert_column,
  input  logic [4:0]  read_index,
  output logic [16:0] read_entry,
  output logic        overflow
);

  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][15:0] entry_column;
  logic [FILL_BITS-1:0]   fill;
  logic                   full;
  logic [DEPTH-1:0]       entry_match;
  logic                   pending_valid;
  logic [15:0]            pending_column;
  logic                   pending_match;
  logic                   found;

  // search
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_match[i] = entry_valid[i] && (entry_column[i] == insert_column);
    end
  end

  // An insert still waiting to be written is searched as well, so that two
  // inserts of one column in consecutive cycles leave a single entry.
  assign pending_match = pending_valid && (pending_column == insert_column);
  assign found         = (|entry_match) || pending_match;
  assign full          = (fill == FILL_BITS'(DEPTH));

  // insert in the cycle after the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_column <= 16'd0;
    end else begin
      pending_valid <= insert_valid && !found && !clear;
      if (insert_valid) begin
        pending_column <= insert_column;
      end
    end
  end

  // entries fill from index 0 and are only cleared together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_column <= '0;
      fill         <= '0;
      overflow     <= 1'b0;
    end else if (clear) begin
      entry_valid <= '0;
      fill        <= '0;
      overflow    <= 1'b0;
    end else if (pending_valid) begin
      if (full) begin
        overflow <= 1'b1;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (fill == FILL_BITS'(i)) begin
            entry_valid[i]  <= 1'b1;
            entry_column[i] <= pending_column;
          end
        end
        fill <= fill + 1'b1;
      end
    end
  end

  logic [4:0]  read_index_local;
  logic [16:0] selected_entry;

  // host readout, zero for an empty entry and beyond DEPTH
  always_comb begin
    selected_entry = 17'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index_local == 5'(i) && entry_valid[i]) begin
        selected_entry = {1'b1, entry_column[i]};
      end
    end
  end

  // The index from the register file is taken into a local copy before it
  // fans out to the read mux, and the entry is registered here, so that
  // neither long wire carries logic. read_entry follows read_index two cycles
  // later. Keep stops synthesis from merging the four sites' equal copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_local <= 5'd0;
    end else begin
      read_index_local <= read_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= 17'd0;
    end else begin
      read_entry <= selected_entry;
    end
  end

endmodule
