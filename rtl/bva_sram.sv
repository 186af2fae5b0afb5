module bva_sram #(
  parameter bit PORT0_READS = 1'b1
) (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [8:0]  addr0_mid;
  logic [8:0]  addr0_pin;
  logic [8:0]  addr1_mid;
  logic [8:0]  addr1_pin;
  logic [3:0]  wmask0_mid;
  logic [3:0]  wmask0_pin;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_q;
  logic        p1_read_q;

  // strong drivers at the slew-limited pins
  // the macro's view allows 0.04 ns of transition on addr and wmask, which only a large inverter right at the pin meets
  for (genvar i = 0; i < 9; i++) begin : g_addr
    sky130_fd_sc_hd__inv_4 u_addr0_buf (.A(p0_addr[i]), .Y(addr0_mid[i]));
    sky130_fd_sc_hd__inv_16 u_addr0_drv (.A(addr0_mid[i]), .Y(addr0_pin[i]));
    sky130_fd_sc_hd__inv_4 u_addr1_buf (.A(p1_addr[i]), .Y(addr1_mid[i]));
    sky130_fd_sc_hd__inv_16 u_addr1_drv (.A(addr1_mid[i]), .Y(addr1_pin[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_wmask
    sky130_fd_sc_hd__inv_4 u_wmask0_buf (.A(p0_wmask[i]), .Y(wmask0_mid[i]));
    sky130_fd_sc_hd__inv_16 u_wmask0_drv (.A(wmask0_mid[i]), .Y(wmask0_pin[i]));
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (wmask0_pin),
    .addr0  (addr0_pin),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

  // read capture
  // the macro drives dout after the falling edge, so it is taken at the next rising edge and only after a read
  always_ff @(posedge clk) begin
    p1_read_q <= p1_en;
    if (p1_read_q) begin
      p1_rdata <= dout1;
    end
  end

  if (PORT0_READS) begin : g_port0_read
    always_ff @(posedge clk) begin
      p0_read_q <= p0_en & ~p0_we;
      if (p0_read_q) begin
        p0_rdata <= dout0;
      end
    end
  end else begin : g_port0_write_only
    assign p0_read_q = 1'b0;
    assign p0_rdata = '0;
  end

endmodule
