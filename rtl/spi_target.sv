// ----------------------------------------------------------------------------
// spi_target.sv  SPI target and crossing to the core
// ----------------------------------------------------------------------------

module spi_target
  import frogmouth_pkg::*;
(
  // SCK domain
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        spi_rst_n,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Frame qualification (SCK domain)
  // --------------------------------------------------------------------------

  logic frame_rst_n;
  logic started;
  logic armed;
  logic accept;

  assign frame_rst_n = spi_rst_n && !spi_cs_n;

  // Only spi_cs_n clears started, so it survives a reset in mid-frame.
  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Only the first edge of a frame sets armed. After a reset in mid-frame it
  // stays low, and the rest of that frame is ignored.
  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      armed <= 1'b0;
    end else if (!started) begin
      armed <= 1'b1;
    end
  end

  assign accept = armed || !started;

  // --------------------------------------------------------------------------
  // Shift and frame decode (SCK domain)
  // --------------------------------------------------------------------------

  logic [6:0]  edge_count;
  logic        active;
  logic [31:0] shift;
  logic        read_frame;
  logic        write_frame;
  logic        sending;
  logic        command_edge;
  logic        address_edge;
  logic        response_edge;
  logic        data_edge;
  logic [7:0]  command;
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_synced;
  logic [31:0] response_hold;
  logic [31:0] response;

  // edge n of the frame is the accepted edge that finds edge_count at n-1
  assign active        = accept && !edge_count[6];
  assign command_edge  = active && (edge_count == 7'd7);
  assign address_edge  = active && (edge_count == 7'd23);
  assign response_edge = active && (edge_count == 7'd31) && read_frame;
  assign data_edge     = active && (edge_count == 7'd55) && write_frame;
  assign command       = {shift[6:0], spi_mosi};

  // A read whose answer has not crossed back by edge 32 returns zero.
  assign response = (ack_synced == request_toggle) ? response_hold : 32'd0;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count  <= 7'd0;
      shift       <= 32'd0;
      read_frame  <= 1'b0;
      write_frame <= 1'b0;
      sending     <= 1'b0;
    end else if (active) begin
      edge_count <= edge_count + 7'd1;

      if (response_edge) begin
        shift <= response;
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end

      if (command_edge) begin
        read_frame  <= (command == SPI_CMD_READ);
        write_frame <= (command == SPI_CMD_WRITE);
      end

      if (response_edge) begin
        sending <= 1'b1;
      end
    end
  end

  // MISO launch
  assign spi_miso    = sending && shift[31];
  assign spi_miso_oe = !spi_cs_n;

  // --------------------------------------------------------------------------
  // Request hold (SCK domain)
  // --------------------------------------------------------------------------

  logic [15:0] address_hold;
  logic [31:0] wdata_hold;
  logic        write_hold;

  // The hold registers and the toggle are outside the frame reset, so a
  // write completes in the core even when spi_cs_n rises right after edge 56.
  // The hold registers have no reset at all, because the core can still take
  // a request in the two cycles before its own reset asserts and must then
  // read the whole address and data, not a half-cleared copy. The toggle is
  // cleared by the core reset, together with the synchronizer that reads it,
  // so that a rst_n pulse that the core does not see cannot change it into a
  // request.
  always_ff @(posedge spi_sck) begin
    if (address_edge) begin
      address_hold <= {shift[14:0], spi_mosi};
    end

    if (address_edge && read_frame) begin
      write_hold <= 1'b0;
    end else if (data_edge) begin
      wdata_hold <= {shift[30:0], spi_mosi};
      write_hold <= 1'b1;
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if ((address_edge && read_frame) || data_edge) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_cell u_ack_sync (
    .clk      (spi_sck),
    .rst_n    (spi_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_synced)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;
  logic busy;
  logic new_request;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  assign new_request = (request_synced != request_seen) && !busy;

  // The hold registers stay unchanged for at least 24 SCK periods after the
  // toggle, so they are sampled here without synchronizers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen  <= 1'b0;
      busy          <= 1'b0;
      reg_req       <= 1'b0;
      reg_write     <= 1'b0;
      reg_addr      <= 16'd0;
      reg_wdata     <= 32'd0;
      response_hold <= 32'd0;
      ack_toggle    <= 1'b0;
    end else begin
      reg_req <= new_request;

      if (new_request) begin
        request_seen <= request_synced;
        busy         <= 1'b1;
        reg_write    <= write_hold;
        reg_addr     <= address_hold;
        reg_wdata    <= wdata_hold;
      end

      if (reg_ack) begin
        busy          <= 1'b0;
        response_hold <= reg_rdata;
        ack_toggle    <= request_seen;
      end
    end
  end

endmodule
