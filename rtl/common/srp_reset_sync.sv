// ============================================================================
// srp_reset_sync.sv  Active-low reset synchronizer with scan bypass
// ============================================================================

module srp_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_sync
);

  logic rst_n_synchronized;

  // Assertion and release both pass the two stages, because the scan flops
  // of the kit have no asynchronous reset
  srp_sync #(
      .WIDTH(1)
  ) u_reset_sync (
      .clk(clk),
      .d  (rst_n),
      .q  (rst_n_synchronized)
  );

  assign rst_n_sync = scan_mode ? rst_n : rst_n_synchronized;

endmodule
