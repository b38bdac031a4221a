// ----------------------------------------------------------------------------
// memory_reset_bad.sv  SRAM address from an asynchronously reset register
// ----------------------------------------------------------------------------

module memory_reset_bad (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] data,
  output logic [31:0] dout
);

  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic        sync_n;

  always_ff @(posedge clk) begin
    sync_n <= rst_n;
  end

  // write enable and data on the clocked reset, address on the pad, and
  // the enable not gated by the reset
  always_ff @(posedge clk or negedge sync_n) begin
    if (!sync_n) begin
      write_q <= 1'b0;
      data_q  <= 32'd0;
    end else begin
      write_q <= write;
      data_q  <= data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= 10'd0;
    end else begin
      address_q <= address;
    end
  end

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (write_q),
    .A_WEN       (write_q),
    .A_REN       (1'b0),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_mode),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
