// Depth-state table on one fakeram7_256x34 macro, read data registered
module dsp_depth_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic [33:0] ram_rdata;
  logic        read_pending;
  logic        read_gclk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
    end
  end

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ram_rdata)
  );

  dsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rdata <= ram_rdata;
  end

endmodule
