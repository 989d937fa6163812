module pgc_acc_ram #(
  parameter WORDS      = 1024,
  parameter ADDR_WIDTH = (WORDS > 1024) ? 11 : 10
) (
  input  wire                  clk,
  input  wire                  rd_en,
  input  wire [ADDR_WIDTH-1:0] rd_addr,
  output wire [31:0]           rd_data,
  input  wire                  wr_en,
  input  wire [ADDR_WIDTH-1:0] wr_addr,
  input  wire [31:0]           wr_data
);

  generate
    if (WORDS > 1024) begin : g_stack
      wire [63:0] macro_data;
      reg         rd_upper_q;

      // the read data mux follows the half that was read
      always @(posedge clk) begin
        if (rd_en) begin
          rd_upper_q <= rd_addr[10];
        end
      end

      genvar m;
      for (m = 0; m < 2; m = m + 1) begin : g_macro
        localparam [0:0] UPPER = m;
        wire rd_here;
        wire wr_here;

        assign rd_here = rd_en & (rd_addr[10] == UPPER);
        assign wr_here = wr_en & (wr_addr[10] == UPPER);

        RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
          .A_CLK       (clk),
          .A_MEN       (wr_here),
          .A_WEN       (wr_here),
          .A_REN       (1'b0),
          .A_ADDR      (wr_addr[9:0]),
          .A_DIN       (wr_data),
          .A_DLY       (1'b1),
          .A_DOUT      (),
          .A_BM        ({32{1'b1}}),
          .A_BIST_CLK  (1'b0),
          .A_BIST_EN   (1'b0),
          .A_BIST_MEN  (1'b0),
          .A_BIST_WEN  (1'b0),
          .A_BIST_REN  (1'b0),
          .A_BIST_ADDR (10'd0),
          .A_BIST_DIN  (32'd0),
          .A_BIST_BM   (32'd0),
          .B_CLK       (clk),
          .B_MEN       (rd_here),
          .B_WEN       (1'b0),
          .B_REN       (rd_here),
          .B_ADDR      (rd_addr[9:0]),
          .B_DIN       (32'd0),
          .B_DLY       (1'b1),
          .B_DOUT      (macro_data[32*m +: 32]),
          .B_BM        ({32{1'b1}}),
          .B_BIST_CLK  (1'b0),
          .B_BIST_EN   (1'b0),
          .B_BIST_MEN  (1'b0),
          .B_BIST_WEN  (1'b0),
          .B_BIST_REN  (1'b0),
          .B_BIST_ADDR (10'd0),
          .B_BIST_DIN  (32'd0),
          .B_BIST_BM   (32'd0)
        );
      end

      assign rd_data = rd_upper_q ? macro_data[63:32] : macro_data[31:0];
    end else begin : g_single
      RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
      );
    end
  endgenerate

endmodule
