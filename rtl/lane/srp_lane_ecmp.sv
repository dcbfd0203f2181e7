// ============================================================================
// srp_lane_ecmp.sv  ECMP group read, correction and member select
// ============================================================================

module srp_lane_ecmp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        select_valid,
    input  logic        select_hit,
    input  logic        select_uncorrectable,
    input  logic        select_corrected,
    input  logic [7:0]  select_group,
    input  logic [19:0] select_index,
    input  logic [1:0]  select_sid_type,
    input  logic [1:0]  select_member_4,
    input  logic [2:0]  select_member_5,
    input  logic [2:0]  select_member_6,
    output logic        ecmp_read,
    output logic [7:0]  ecmp_group,
    input  logic [63:0] ecmp_read_word,
    output logic        srgb_read,
    output logic [7:0]  srgb_neighbor,
    output logic        member_valid,
    output logic [3:0]  member_status,
    output logic        member_cache_corrected,
    output logic        member_ecmp_corrected,
    output logic [19:0] member_index,
    output logic [1:0]  member_sid_type
);

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CACHE_MISS = 4'd1;
  localparam logic [3:0] STATUS_CACHE_UNCORRECTABLE = 4'd2;
  localparam logic [3:0] STATUS_BAD_GROUP = 4'd3;
  localparam logic [3:0] STATUS_ECMP_UNCORRECTABLE = 4'd4;

  // ==========================================================================
  // Group address stage
  // ==========================================================================

  logic        group_valid;
  logic        group_clk;
  logic [3:0]  group_status;
  logic        group_cache_corrected;
  logic [19:0] group_index;
  logic [1:0]  group_sid_type;
  logic [1:0]  group_member_4;
  logic [2:0]  group_member_5;
  logic [2:0]  group_member_6;
  logic [3:0]  cache_status;

  // The group is read only after a clean hit
  assign ecmp_read = select_valid & select_hit & ~select_uncorrectable;
  assign ecmp_group = select_group;

  always_comb begin
    if (select_uncorrectable) begin
      cache_status = STATUS_CACHE_UNCORRECTABLE;
    end else if (!select_hit) begin
      cache_status = STATUS_CACHE_MISS;
    end else begin
      cache_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= select_valid;
    end
  end

  srp_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (select_valid),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_status <= cache_status;
    group_cache_corrected <= select_corrected;
    group_index <= select_index;
    group_sid_type <= select_sid_type;
    group_member_4 <= select_member_4;
    group_member_5 <= select_member_5;
    group_member_6 <= select_member_6;
  end

  // ==========================================================================
  // Read capture stage
  // ==========================================================================

  logic        capture_valid;
  logic        capture_word_clk;
  logic        capture_clk;
  logic        group_was_read;
  logic [63:0] capture_word;
  logic [3:0]  capture_status;
  logic        capture_cache_corrected;
  logic [19:0] capture_index;
  logic [1:0]  capture_sid_type;
  logic [1:0]  capture_member_4;
  logic [2:0]  capture_member_5;
  logic [2:0]  capture_member_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= group_valid;
    end
  end

  assign group_was_read = group_valid & (group_status == STATUS_OK);

  srp_clock_gate u_capture_word_gate (
      .clk        (clk),
      .enable     (group_was_read),
      .test_enable(scan_en),
      .gated_clk  (capture_word_clk)
  );

  always_ff @(posedge capture_word_clk) begin
    capture_word <= ecmp_read_word;
  end

  srp_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (group_valid),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_status <= group_status;
    capture_cache_corrected <= group_cache_corrected;
    capture_index <= group_index;
    capture_sid_type <= group_sid_type;
    capture_member_4 <= group_member_4;
    capture_member_5 <= group_member_5;
    capture_member_6 <= group_member_6;
  end

  // ==========================================================================
  // Correction stage
  // ==========================================================================

  logic        correct_valid;
  logic        correct_clk;
  // Reserved bits 56:51 of the group word have no load
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] decoded_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic [2:0]  correct_count;
  logic [47:0] correct_neighbors;
  logic        correct_ecmp_corrected;
  logic        correct_ecmp_uncorrectable;
  logic [3:0]  correct_status;
  logic        correct_cache_corrected;
  logic [19:0] correct_index;
  logic [1:0]  correct_sid_type;
  logic [1:0]  correct_member_4;
  logic [2:0]  correct_member_5;
  logic [2:0]  correct_member_6;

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
    correct_count <= decoded_data[50:48];
    correct_neighbors <= decoded_data[47:0];
    correct_ecmp_corrected <= decoded_corrected;
    correct_ecmp_uncorrectable <= decoded_uncorrectable;
    correct_status <= capture_status;
    correct_cache_corrected <= capture_cache_corrected;
    correct_index <= capture_index;
    correct_sid_type <= capture_sid_type;
    correct_member_4 <= capture_member_4;
    correct_member_5 <= capture_member_5;
    correct_member_6 <= capture_member_6;
  end

  // ==========================================================================
  // Member select
  // ==========================================================================

  logic [2:0]  member;
  logic [2:0]  member_2;
  logic [2:0]  member_3;
  logic [2:0]  member_4;
  logic        count_bad;
  logic [63:0] neighbor_row;
  logic [3:0]  group_result;

  // Member (hash * count) >> 16, built from 4, 5 and 6 x hash
  assign member_2 = {2'b00, correct_member_4[1]};
  assign member_3 = {1'b0, correct_member_6[2:1]};
  assign member_4 = {1'b0, correct_member_4};

  always_comb begin
    member = 3'd0;
    count_bad = 1'b0;
    case (correct_count)
      3'd1: member = 3'd0;
      3'd2: member = member_2;
      3'd3: member = member_3;
      3'd4: member = member_4;
      3'd5: member = correct_member_5;
      3'd6: member = correct_member_6;
      default: count_bad = 1'b1;
    endcase
  end

  // Neighbor mux, padded to eight slots
  assign neighbor_row = {16'h0000, correct_neighbors};
  assign srgb_neighbor = neighbor_row[{member, 3'b000}+:8];

  always_comb begin
    if (correct_status != STATUS_OK) begin
      group_result = correct_status;
    end else if (correct_ecmp_uncorrectable) begin
      group_result = STATUS_ECMP_UNCORRECTABLE;
    end else if (count_bad) begin
      group_result = STATUS_BAD_GROUP;
    end else begin
      group_result = STATUS_OK;
    end
  end

  // The neighbor is read only after a well-formed, clean group
  assign srgb_read = correct_valid & (group_result == STATUS_OK);

  assign member_valid = correct_valid;
  assign member_status = group_result;
  assign member_cache_corrected = correct_cache_corrected;
  assign member_ecmp_corrected = (correct_status == STATUS_OK) & correct_ecmp_corrected;
  assign member_index = correct_index;
  assign member_sid_type = correct_sid_type;

endmodule
