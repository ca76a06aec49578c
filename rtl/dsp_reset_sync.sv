// Reset synchronizer, asynchronous assertion and two-stage release
module dsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Scan mode hands the reset to the pin so that the tester controls it. The
  // bypass is built from kit cells because synthesis otherwise folds it into a
  // complex gate whose redundant term lets the raw pin reach the reset with
  // scan_mode at 0.
  logic pin_reset;
  logic functional_mode;
  logic released_reset;

  INVx1_ASAP7_75t_R u_pin_inv (
    .A(rst_n),
    .Y(pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(functional_mode)
  );

  INVx1_ASAP7_75t_R u_release_inv (
    .A(release_second),
    .Y(released_reset)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(pin_reset),
    .B1(functional_mode),
    .B2(released_reset),
    .Y(reset)
  );

endmodule
