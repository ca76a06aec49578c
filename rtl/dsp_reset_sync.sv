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

  // Scan mode hands the reset to the pin so that the tester controls it.
  assign reset = scan_mode ? ~rst_n : ~release_second;

endmodule
