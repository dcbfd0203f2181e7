// ============================================================================
// srp_error_counters.sv  Saturating error counters
// ============================================================================

module srp_error_counters (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         policy_corrected,
    input  logic         policy_uncorrectable,
    input  logic         list_corrected,
    input  logic         list_uncorrectable,
    input  logic [3:0]   cache_corrected,
    input  logic [3:0]   cache_uncorrectable,
    input  logic [3:0]   ecmp_corrected,
    input  logic [3:0]   ecmp_uncorrectable,
    input  logic [3:0]   srgb_corrected,
    input  logic [3:0]   srgb_uncorrectable,
    input  logic [9:0]   clear,
    output logic [159:0] counters
);

  localparam int COUNTERS = 10;

  logic [2:0] increment [COUNTERS];

  // Events of one cycle, in address order
  assign increment[0] = 3'(policy_corrected);
  assign increment[1] = 3'(policy_uncorrectable);
  assign increment[2] = 3'(list_corrected);
  assign increment[3] = 3'(list_uncorrectable);
  assign increment[4] = count_events(cache_corrected);
  assign increment[5] = count_events(cache_uncorrectable);
  assign increment[6] = count_events(ecmp_corrected);
  assign increment[7] = count_events(ecmp_uncorrectable);
  assign increment[8] = count_events(srgb_corrected);
  assign increment[9] = count_events(srgb_uncorrectable);

  function automatic logic [2:0] count_events(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] value;
    logic [16:0] sum;
    logic        counter_clk;

    assign sum = {1'b0, value} + 17'(increment[i]);

    srp_clock_gate u_counter_gate (
        .clk        (clk),
        .enable     (clear[i] | (increment[i] != 3'd0) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (counter_clk)
    );

    // A clear keeps the events of its own cycle
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (clear[i]) begin
        value <= 16'(increment[i]);
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign counters[16*i+:16] = value;
  end

endmodule
