// ============================================================================
// srp_lane_cache.sv  SID cache read, correction and way select
// ============================================================================

module srp_lane_cache #(
    parameter int CACHE_WAYS = srp_config_pkg::CACHE_WAYS
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        command_lookup,
    input  logic [27:0]                 command_sid,
    input  logic [15:0]                 command_flow_hash,
    output logic [7:0]                  cache_set,
    input  logic [CACHE_WAYS-1:0][63:0] cache_read_word,
    output logic                        select_valid,
    output logic                        select_hit,
    output logic                        select_uncorrectable,
    output logic                        select_corrected,
    output logic [7:0]                  select_group,
    output logic [19:0]                 select_index,
    output logic [1:0]                  select_sid_type,
    output logic [1:0]                  select_member_4,
    output logic [2:0]                  select_member_5,
    output logic [2:0]                  select_member_6
);

  // ==========================================================================
  // Set hash
  // ==========================================================================

  assign cache_set = command_sid[7:0] ^ command_sid[15:8] ^ command_sid[23:16] ^ {4'b0000, command_sid[27:24]};

  // ==========================================================================
  // Cache address stage
  // ==========================================================================

  logic        address_valid;
  logic        address_clk;
  logic [27:0] address_sid;
  logic [15:0] address_flow_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= command_lookup;
    end
  end

  srp_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (command_lookup),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_sid <= command_sid;
    address_flow_hash <= command_flow_hash;
  end

  // ==========================================================================
  // Read capture stage
  // ==========================================================================

  logic                        capture_valid;
  logic                        capture_word_clk;
  logic                        capture_clk;
  logic [CACHE_WAYS-1:0][63:0] capture_way_word;
  logic [27:0]                 capture_sid;
  logic [2:0]                  capture_member_6;
  logic [15:0]                 capture_flow_hash;
  logic [2:0]                  member_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= address_valid;
    end
  end

  // Every way is read on a lookup
  srp_clock_gate u_capture_word_gate (
      .clk        (clk),
      .enable     (address_valid),
      .test_enable(scan_en),
      .gated_clk  (capture_word_clk)
  );

  always_ff @(posedge capture_word_clk) begin
    capture_way_word <= cache_read_word;
  end

  // Member for counts 3 and 6, (3 x hash) >> 15
  assign member_6 = 3'(({2'b00, address_flow_hash} + {1'b0, address_flow_hash, 1'b0}) >> 15);

  srp_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (address_valid),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_sid <= address_sid;
    capture_member_6 <= member_6;
    capture_flow_hash <= address_flow_hash;
  end

  // ==========================================================================
  // Correction stage
  // ==========================================================================

  logic                        correct_valid;
  logic                        correct_clk;
  logic [CACHE_WAYS-1:0][56:0] decoded_way_data;
  logic [CACHE_WAYS-1:0]       decoded_way_corrected;
  logic [CACHE_WAYS-1:0]       decoded_way_uncorrectable;
  logic [CACHE_WAYS-1:0][56:0] correct_way_data;
  logic [CACHE_WAYS-1:0]       correct_way_corrected;
  logic [CACHE_WAYS-1:0]       correct_way_uncorrectable;
  logic [27:0]                 correct_sid;
  logic [1:0]                  correct_member_4;
  logic [2:0]                  correct_member_5;
  logic [2:0]                  correct_member_6;
  logic [2:0]                  member_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= capture_valid;
    end
  end

  for (genvar way = 0; way < CACHE_WAYS; way++) begin : g_way_decoder
    srp_secded_dec #(
        .DATA_WIDTH (57),
        .CHECK_WIDTH(7)
    ) u_decoder (
        .word         (capture_way_word[way]),
        .data         (decoded_way_data[way]),
        .corrected    (decoded_way_corrected[way]),
        .uncorrectable(decoded_way_uncorrectable[way])
    );
  end

  // Member for count 5, (5 x hash) >> 16
  assign member_5 = 3'(({3'b000, capture_flow_hash} + {1'b0, capture_flow_hash, 2'b00}) >> 16);

  srp_clock_gate u_correct_gate (
      .clk        (clk),
      .enable     (capture_valid),
      .test_enable(scan_en),
      .gated_clk  (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    correct_way_data <= decoded_way_data;
    correct_way_corrected <= decoded_way_corrected;
    correct_way_uncorrectable <= decoded_way_uncorrectable;
    correct_sid <= capture_sid;
    correct_member_4 <= capture_flow_hash[15:14];
    correct_member_5 <= member_5;
    correct_member_6 <= capture_member_6;
  end

  // ==========================================================================
  // Tag compare and way select stage
  // ==========================================================================

  logic                        select_clk;
  logic [CACHE_WAYS-1:0]       way_hit;
  logic [CACHE_WAYS-1:0]       way_first;
  logic [CACHE_WAYS-1:0][27:0] way_payload;
  logic [27:0]                 hit_payload;

  // Lowest way wins, and the group and index of the winner are OR-ed together
  for (genvar way = 0; way < CACHE_WAYS; way++) begin : g_way_compare
    assign way_hit[way] = correct_way_data[way][56] & (correct_way_data[way][55:28] == correct_sid);
    if (way == 0) begin : g_first
      assign way_first[way] = way_hit[way];
    end else begin : g_later
      assign way_first[way] = way_hit[way] & ~(|way_hit[way-1:0]);
    end
    assign way_payload[way] = correct_way_data[way][27:0] & {28{way_first[way]}};
  end

  always_comb begin
    hit_payload = '0;
    for (int way = 0; way < CACHE_WAYS; way++) begin
      hit_payload = hit_payload | way_payload[way];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= correct_valid;
    end
  end

  srp_clock_gate u_select_gate (
      .clk        (clk),
      .enable     (correct_valid),
      .test_enable(scan_en),
      .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_hit <= |way_hit;
    select_uncorrectable <= |correct_way_uncorrectable;
    select_corrected <= (|correct_way_corrected) & ~(|correct_way_uncorrectable);
    select_group <= hit_payload[27:20];
    select_index <= hit_payload[19:0];
    select_sid_type <= correct_sid[27:26];
    select_member_4 <= correct_member_4;
    select_member_5 <= correct_member_5;
    select_member_6 <= correct_member_6;
  end

endmodule
