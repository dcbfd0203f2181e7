// ============================================================================
// srp_result_merge.sv  Lane result merge and result register
// ============================================================================

module srp_result_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         meta_valid,
    input  logic         meta_write,
    input  logic [2:0]   meta_status,
    input  logic [3:0]   meta_length,
    input  logic         meta_long,
    input  logic [9:0]   meta_tag,
    input  logic [3:0]   lane_out_valid,
    input  logic [171:0] lane_out_data,
    output logic         res_valid,
    output logic [199:0] res_data,
    output logic         write_done,
    output logic [3:0]   cache_corrected,
    output logic [3:0]   cache_uncorrectable,
    output logic [3:0]   ecmp_corrected,
    output logic [3:0]   ecmp_uncorrectable,
    output logic [3:0]   srgb_corrected,
    output logic [3:0]   srgb_uncorrectable
);

  // Lane latency from the command register to the lane output register
  localparam int LINE_DEPTH = 12;
  localparam int META_WIDTH = 19;

  localparam logic [3:0] LANE_CACHE_UNCORRECTABLE = 4'd2;
  localparam logic [3:0] LANE_ECMP_UNCORRECTABLE = 4'd4;
  localparam logic [3:0] LANE_SRGB_UNCORRECTABLE = 4'd6;

  // ==========================================================================
  // Metadata delay line
  // ==========================================================================

  logic [LINE_DEPTH-1:0]                 line_valid;
  logic [LINE_DEPTH-1:0][META_WIDTH-1:0] line_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_DEPTH-2:0], meta_valid};
    end
  end

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_line
    logic                  load;
    logic [META_WIDTH-1:0] previous;
    logic                  line_clk;
    logic [META_WIDTH-1:0] value;

    if (i == 0) begin : g_first
      assign load = meta_valid;
      assign previous = {meta_write, meta_status, meta_length, meta_long, meta_tag};
    end else begin : g_next
      assign load = line_valid[i-1];
      assign previous = line_data[i-1];
    end

    srp_clock_gate u_line_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      value <= previous;
    end

    assign line_data[i] = value;
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  logic [3:0]  lane_status      [4];
  logic [19:0] lane_label       [4];
  logic [3:0]  lane_failed;
  logic        group_failed;
  logic [1:0]  group_fail_index;
  logic [3:0]  group_fail_code;
  logic [79:0] group_labels;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_status[k] = lane_out_data[43*k+39+:4];
    assign lane_label[k] = lane_out_data[43*k+16+:20];
    assign lane_failed[k] = lane_out_valid[k] & (lane_status[k] != 4'd0);
    assign group_labels[20*k+:20] = lane_label[k];
  end

  // First failing SID of the group
  always_comb begin
    group_failed     = |lane_failed;
    group_fail_index = 2'd0;
    group_fail_code  = lane_status[0];
    for (int k = 3; k >= 0; k--) begin
      if (lane_failed[k]) begin
        group_fail_index = 2'(k);
        group_fail_code  = lane_status[k];
      end
    end
  end

  // Lane counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_corrected     <= 4'd0;
      cache_uncorrectable <= 4'd0;
      ecmp_corrected      <= 4'd0;
      ecmp_uncorrectable  <= 4'd0;
      srgb_corrected      <= 4'd0;
      srgb_uncorrectable  <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cache_corrected[k]     <= lane_out_valid[k] & lane_out_data[43*k+38];
        ecmp_corrected[k]      <= lane_out_valid[k] & lane_out_data[43*k+37];
        srgb_corrected[k]      <= lane_out_valid[k] & lane_out_data[43*k+36];
        cache_uncorrectable[k] <= lane_out_valid[k] & (lane_status[k] == LANE_CACHE_UNCORRECTABLE);
        ecmp_uncorrectable[k]  <= lane_out_valid[k] & (lane_status[k] == LANE_ECMP_UNCORRECTABLE);
        srgb_uncorrectable[k]  <= lane_out_valid[k] & (lane_status[k] == LANE_SRGB_UNCORRECTABLE);
      end
    end
  end

  // ==========================================================================
  // Merge register
  // ==========================================================================

  logic         arrival;
  logic         arrival_is_write;
  logic [2:0]   arrival_status;
  logic [3:0]   arrival_length;
  logic         arrival_long;
  logic [9:0]   arrival_tag;
  logic         merge_valid;
  logic         merge_pending;
  logic         merge_write;
  logic [2:0]   merge_status;
  logic [3:0]   merge_length;
  logic [9:0]   merge_tag;
  logic [159:0] merge_labels;
  logic [15:0]  merge_next_hop;
  logic         merge_failed;
  logic [2:0]   merge_fail_position;
  logic [3:0]   merge_fail_code;
  logic         merge_clk;

  assign arrival = line_valid[LINE_DEPTH-1];
  assign {arrival_is_write, arrival_status, arrival_length, arrival_long, arrival_tag} = line_data[LINE_DEPTH-1];

  // A long list merges its second group one cycle after the first. The
  // dispatch spacing keeps the next arrival out of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid   <= 1'b0;
      merge_pending <= 1'b0;
      merge_write   <= 1'b0;
    end else begin
      merge_valid   <= arrival | merge_pending;
      merge_pending <= arrival & arrival_long;
      merge_write   <= arrival & arrival_is_write;
    end
  end

  srp_clock_gate u_merge_gate (
      .clk        (clk),
      .enable     (arrival | merge_pending),
      .test_enable(scan_en),
      .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (arrival) begin
      merge_status        <= arrival_status;
      merge_length        <= arrival_length;
      merge_tag           <= arrival_tag;
      merge_labels        <= {80'b0, group_labels};
      merge_next_hop      <= lane_out_data[15:0];
      merge_failed        <= group_failed;
      merge_fail_position <= {1'b0, group_fail_index};
      merge_fail_code     <= group_fail_code;
    end else begin
      merge_labels[159:80] <= group_labels;
      if (!merge_failed && group_failed) begin
        merge_failed        <= 1'b1;
        merge_fail_position <= {1'b1, group_fail_index};
        merge_fail_code     <= group_fail_code;
      end
    end
  end

  assign write_done = merge_valid & merge_write;

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic         result_load;
  logic [4:0]   result_status;
  logic [199:0] result;
  logic         result_clk;

  assign result_load = merge_valid & ~merge_pending & ~merge_write;

  always_comb begin
    if (merge_status != 3'd0) begin
      result_status = {2'b00, merge_status};
    end else if (merge_failed) begin
      result_status = {1'b1, merge_fail_code};
    end else begin
      result_status = 5'd0;
    end
  end

  assign result = {merge_tag, result_status, merge_length, merge_fail_position, 2'b00, merge_next_hop, merge_labels};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  // The data register also loads when the valid falls, to return to zero
  srp_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (result_load | res_valid | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= result_load ? result : 200'b0;
    end
  end

endmodule
