// ============================================================================
// srp_core_reset.sv  Core reset synchronizer and staggered release
// ============================================================================

module srp_core_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic ready_rst_n,
    output logic core_rst_n
);

  logic core_rst_n_delayed;

  srp_reset_sync u_reset_sync (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .rst_n_sync(ready_rst_n)
  );

  // The rest of the core follows req_ready by one cycle, so a request
  // accepted at the last open edge lands in logic that is not yet in reset
  always_ff @(posedge clk) begin
    core_rst_n_delayed <= ready_rst_n;
  end

  assign core_rst_n = scan_mode ? rst_n : core_rst_n_delayed;

endmodule
