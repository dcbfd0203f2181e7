// ============================================================================
// srp_lane_label.sv  Neighbor SRGB read, label add and punt code
// ============================================================================

module srp_lane_label (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        member_valid,
    input  logic [3:0]  member_status,
    input  logic        member_cache_corrected,
    input  logic        member_ecmp_corrected,
    input  logic [19:0] member_index,
    input  logic [1:0]  member_sid_type,
    input  logic [63:0] srgb_read_word,
    output logic        result_valid,
    output logic [42:0] result
);

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_NEIGHBOR_INVALID = 4'd5;
  localparam logic [3:0] STATUS_SRGB_UNCORRECTABLE = 4'd6;
  localparam logic [3:0] STATUS_RANGE = 4'd7;
  localparam logic [3:0] STATUS_BINDING_SID = 4'd8;
  localparam logic [3:0] STATUS_RESERVED_TYPE = 4'd9;

  // ==========================================================================
  // Neighbor address stage
  // ==========================================================================

  logic        address_valid;
  logic        address_clk;
  logic [3:0]  address_status;
  logic        address_cache_corrected;
  logic        address_ecmp_corrected;
  logic [19:0] address_index;
  logic [1:0]  address_sid_type;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= member_valid;
    end
  end

  srp_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (member_valid),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_status <= member_status;
    address_cache_corrected <= member_cache_corrected;
    address_ecmp_corrected <= member_ecmp_corrected;
    address_index <= member_index;
    address_sid_type <= member_sid_type;
  end

  // ==========================================================================
  // Read capture stage
  // ==========================================================================

  logic        capture_valid;
  logic        capture_word_clk;
  logic        capture_clk;
  logic        neighbor_was_read;
  logic [63:0] capture_word;
  logic [3:0]  capture_status;
  logic        capture_cache_corrected;
  logic        capture_ecmp_corrected;
  logic [19:0] capture_index;
  logic [1:0]  capture_sid_type;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= address_valid;
    end
  end

  assign neighbor_was_read = address_valid & (address_status == STATUS_OK);

  srp_clock_gate u_capture_word_gate (
      .clk        (clk),
      .enable     (neighbor_was_read),
      .test_enable(scan_en),
      .gated_clk  (capture_word_clk)
  );

  always_ff @(posedge capture_word_clk) begin
    capture_word <= srgb_read_word;
  end

  srp_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (address_valid),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_status <= address_status;
    capture_cache_corrected <= address_cache_corrected;
    capture_ecmp_corrected <= address_ecmp_corrected;
    capture_index <= address_index;
    capture_sid_type <= address_sid_type;
  end

  // ==========================================================================
  // Correction stage
  // ==========================================================================

  logic        correct_valid;
  logic        correct_clk;
  logic [56:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        correct_neighbor_valid;
  logic [19:0] correct_base;
  logic [19:0] correct_size;
  logic [15:0] correct_next_hop;
  logic        correct_srgb_corrected;
  logic        correct_srgb_uncorrectable;
  logic [3:0]  correct_status;
  logic        correct_cache_corrected;
  logic        correct_ecmp_corrected;
  logic [19:0] correct_index;
  logic [1:0]  correct_sid_type;

  srp_secded_dec #(
      .DATA_WIDTH (57),
      .CHECK_WIDTH(7)
  ) u_decoder (
      .word         (capture_word),
      .data         (decoded_data),
      .corrected    (decoded_corrected),
      .uncorrectable(decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= capture_valid;
    end
  end

  srp_clock_gate u_correct_gate (
      .clk        (clk),
      .enable     (capture_valid),
      .test_enable(scan_en),
      .gated_clk  (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    correct_neighbor_valid <= decoded_data[56];
    correct_base <= decoded_data[55:36];
    correct_size <= decoded_data[35:16];
    correct_next_hop <= decoded_data[15:0];
    correct_srgb_corrected <= decoded_corrected;
    correct_srgb_uncorrectable <= decoded_uncorrectable;
    correct_status <= capture_status;
    correct_cache_corrected <= capture_cache_corrected;
    correct_ecmp_corrected <= capture_ecmp_corrected;
    correct_index <= capture_index;
    correct_sid_type <= capture_sid_type;
  end

  // ==========================================================================
  // Label add, range check and punt code
  // ==========================================================================

  logic [20:0] label_sum;
  logic        out_of_range;
  logic [3:0]  status;
  logic        resolved;
  logic [19:0] label;
  logic [15:0] next_hop;
  logic        srgb_corrected;

  assign label_sum = {1'b0, correct_base} + {1'b0, correct_index};
  assign out_of_range = (correct_index >= correct_size) | label_sum[20];

  // The type bits are decoded here, in the last stage, so that a later
  // change of the adjacency label stays combinational
  always_comb begin
    if (correct_sid_type == 2'd2) begin
      status = STATUS_BINDING_SID;
    end else if (correct_sid_type == 2'd3) begin
      status = STATUS_RESERVED_TYPE;
    end else if (correct_status != STATUS_OK) begin
      status = correct_status;
    end else if (correct_srgb_uncorrectable) begin
      status = STATUS_SRGB_UNCORRECTABLE;
    end else if (!correct_neighbor_valid) begin
      status = STATUS_NEIGHBOR_INVALID;
    end else if (out_of_range) begin
      status = STATUS_RANGE;
    end else begin
      status = STATUS_OK;
    end
  end

  assign resolved = status == STATUS_OK;
  assign label = resolved ? label_sum[19:0] : 20'd0;
  assign next_hop = resolved ? correct_next_hop : 16'd0;
  assign srgb_corrected = (correct_status == STATUS_OK) & correct_srgb_corrected;

  assign result_valid = correct_valid;
  assign result = {status, correct_cache_corrected, correct_ecmp_corrected, srgb_corrected, label, next_hop};

endmodule
