// ============================================================================
// srp_list_read.sv  List read, correction and lane commands
// ============================================================================

module srp_list_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         dequeue,
    input  logic         head_write,
    input  logic [2:0]   head_status,
    input  logic [8:0]   head_list,
    input  logic [3:0]   head_length,
    input  logic         head_long,
    input  logic [15:0]  head_flow_hash,
    input  logic [9:0]   head_tag,
    input  logic         write_list,
    input  logic [8:0]   write_list_index,
    input  logic         write_lane,
    input  logic [2:0]   write_lane_table,
    input  logic [7:0]   write_lane_index,
    input  logic [239:0] write_word,
    output logic [3:0]   lane_valid,
    output logic [3:0]   lane_write,
    output logic [299:0] lane_data,
    output logic         meta_valid,
    output logic         meta_write,
    output logic [2:0]   meta_status,
    output logic [3:0]   meta_length,
    output logic         meta_long,
    output logic [9:0]   meta_tag,
    output logic         list_corrected,
    output logic         list_uncorrectable
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_LIST_UNCORRECTABLE = 3'd5;

  // ==========================================================================
  // Stage 5: list read or write at the queue head
  // ==========================================================================

  logic         head_read;
  logic         head_list_write;
  logic         low_enable;
  logic         high_enable;
  logic [7:0]   address;
  logic [255:0] write_data;
  // The top 16 bits of a list word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] low_data;
  logic [255:0] high_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Requests that failed in the policy stage read no list
  assign head_read = ~head_write & (head_status == STATUS_OK);
  assign head_list_write = head_write & write_list;

  assign low_enable = dequeue & ((head_read & ~head_list[8]) | (head_list_write & ~write_list_index[8]));
  assign high_enable = dequeue & ((head_read & head_list[8]) | (head_list_write & write_list_index[8]));
  assign address = head_write ? write_list_index[7:0] : head_list[7:0];
  assign write_data = {16'b0, write_word};

  srp_sram_256x256 u_list_low (
      .clk       (clk),
      .enable    (low_enable),
      .write     (head_list_write),
      .address   (address),
      .write_data(write_data),
      .read_data (low_data)
  );

  srp_sram_256x256 u_list_high (
      .clk       (clk),
      .enable    (high_enable),
      .write     (head_list_write),
      .address   (address),
      .write_data(write_data),
      .read_data (high_data)
  );

  logic        stage5_valid;
  logic        stage5_write;
  logic        stage5_lane_write;
  logic        stage5_read;
  logic        stage5_half;
  logic [2:0]  stage5_status;
  logic [3:0]  stage5_length;
  logic        stage5_long;
  logic [15:0] stage5_flow_hash;
  logic [9:0]  stage5_tag;
  logic        stage5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid      <= 1'b0;
      stage5_write      <= 1'b0;
      stage5_lane_write <= 1'b0;
    end else begin
      stage5_valid      <= dequeue;
      stage5_write      <= dequeue & head_write;
      stage5_lane_write <= dequeue & head_write & write_lane;
    end
  end

  srp_clock_gate u_stage5_gate (
      .clk        (clk),
      .enable     (dequeue),
      .test_enable(scan_en),
      .gated_clk  (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_read      <= head_read;
    stage5_half      <= head_list[8];
    stage5_status    <= head_status;
    stage5_length    <= head_length;
    stage5_long      <= head_long;
    stage5_flow_hash <= head_flow_hash;
    stage5_tag       <= head_tag;
  end

  // ==========================================================================
  // Stage 6: read data capture
  // ==========================================================================

  logic         stage6_valid;
  logic         stage6_write;
  logic         stage6_lane_write;
  logic         stage6_read;
  logic [239:0] stage6_word;
  logic [2:0]   stage6_status;
  logic [3:0]   stage6_length;
  logic         stage6_long;
  logic [15:0]  stage6_flow_hash;
  logic [9:0]   stage6_tag;
  logic         stage6_capture_clk;
  logic         stage6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid      <= 1'b0;
      stage6_write      <= 1'b0;
      stage6_lane_write <= 1'b0;
    end else begin
      stage6_valid      <= stage5_valid;
      stage6_write      <= stage5_write;
      stage6_lane_write <= stage5_lane_write;
    end
  end

  srp_clock_gate u_stage6_capture_gate (
      .clk        (clk),
      .enable     (stage5_valid & stage5_read),
      .test_enable(scan_en),
      .gated_clk  (stage6_capture_clk)
  );

  always_ff @(posedge stage6_capture_clk) begin
    stage6_word <= stage5_half ? high_data[239:0] : low_data[239:0];
  end

  srp_clock_gate u_stage6_gate (
      .clk        (clk),
      .enable     (stage5_valid),
      .test_enable(scan_en),
      .gated_clk  (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_read      <= stage5_read;
    stage6_status    <= stage5_status;
    stage6_length    <= stage5_length;
    stage6_long      <= stage5_long;
    stage6_flow_hash <= stage5_flow_hash;
    stage6_tag       <= stage5_tag;
  end

  // ==========================================================================
  // Stage 7: correction of both halves
  // ==========================================================================

  logic [111:0] corrected_half0;
  logic [111:0] corrected_half1;
  logic         single_error0;
  logic         single_error1;
  logic         double_error0;
  logic         double_error1;

  srp_secded_dec #(
      .DATA_WIDTH (112),
      .CHECK_WIDTH(8)
  ) u_half0_decoder (
      .word         (stage6_word[119:0]),
      .data         (corrected_half0),
      .corrected    (single_error0),
      .uncorrectable(double_error0)
  );

  srp_secded_dec #(
      .DATA_WIDTH (112),
      .CHECK_WIDTH(8)
  ) u_half1_decoder (
      .word         (stage6_word[239:120]),
      .data         (corrected_half1),
      .corrected    (single_error1),
      .uncorrectable(double_error1)
  );

  logic         stage6_list_read;
  logic         stage7_valid;
  logic         stage7_write;
  logic         stage7_lane_write;
  logic         stage7_read;
  logic [223:0] stage7_sids;
  logic         stage7_uncorrectable;
  logic [2:0]   stage7_status;
  logic [3:0]   stage7_length;
  logic         stage7_long;
  logic [15:0]  stage7_flow_hash;
  logic [9:0]   stage7_tag;
  logic         stage7_list_clk;
  logic         stage7_clk;

  assign stage6_list_read = stage6_valid & stage6_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid       <= 1'b0;
      stage7_write       <= 1'b0;
      stage7_lane_write  <= 1'b0;
      list_corrected     <= 1'b0;
      list_uncorrectable <= 1'b0;
    end else begin
      stage7_valid       <= stage6_valid;
      stage7_write       <= stage6_write;
      stage7_lane_write  <= stage6_lane_write;
      list_corrected     <= stage6_list_read & (single_error0 | single_error1) & ~(double_error0 | double_error1);
      list_uncorrectable <= stage6_list_read & (double_error0 | double_error1);
    end
  end

  // Both stage 7 groups hold through the cycle after a long list, which
  // sends SIDs 4 to 7 from them. The queue hold keeps stage 6 empty then.
  srp_clock_gate u_stage7_list_gate (
      .clk        (clk),
      .enable     (stage6_list_read),
      .test_enable(scan_en),
      .gated_clk  (stage7_list_clk)
  );

  always_ff @(posedge stage7_list_clk) begin
    stage7_sids          <= {corrected_half1, corrected_half0};
    stage7_uncorrectable <= double_error0 | double_error1;
  end

  srp_clock_gate u_stage7_gate (
      .clk        (clk),
      .enable     (stage6_valid),
      .test_enable(scan_en),
      .gated_clk  (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_read      <= stage6_read;
    stage7_status    <= stage6_status;
    stage7_length    <= stage6_length;
    stage7_long      <= stage6_long;
    stage7_flow_hash <= stage6_flow_hash;
    stage7_tag       <= stage6_tag;
  end

  // ==========================================================================
  // Stage 8: lane commands and result metadata
  // ==========================================================================

  logic       send;
  logic       second_group;
  logic       broadcast;
  logic [2:0] final_status;
  logic       meta_clk;

  assign send = stage7_valid & stage7_read & ~stage7_uncorrectable;
  assign broadcast = stage7_valid & stage7_lane_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_group <= 1'b0;
    end else begin
      second_group <= send & stage7_long;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        command_valid;
    logic [27:0] sid;
    logic [74:0] command;
    logic        command_clk;
    logic [74:0] command_register;

    assign command_valid = (send & (stage7_length > 4'(k)))
                         | (second_group & (stage7_length > 4'(k + 4)))
                         | broadcast;
    assign sid = second_group ? stage7_sids[28*(k+4)+:28] : stage7_sids[28*k+:28];
    assign command = broadcast ? {write_lane_table, write_lane_index, write_word[63:0]} : {31'b0, sid, stage7_flow_hash};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[k] <= 1'b0;
        lane_write[k] <= 1'b0;
      end else begin
        lane_valid[k] <= command_valid;
        lane_write[k] <= broadcast;
      end
    end

    srp_clock_gate u_command_gate (
        .clk        (clk),
        .enable     (command_valid),
        .test_enable(scan_en),
        .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
      command_register <= command;
    end

    assign lane_data[75*k+:75] = command_register;
  end

  assign final_status = (stage7_read & stage7_uncorrectable) ? STATUS_LIST_UNCORRECTABLE : stage7_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= stage7_valid;
    end
  end

  srp_clock_gate u_meta_gate (
      .clk        (clk),
      .enable     (stage7_valid),
      .test_enable(scan_en),
      .gated_clk  (meta_clk)
  );

  // The label count is zero for every policy or list status
  always_ff @(posedge meta_clk) begin
    meta_write  <= stage7_write;
    meta_status <= final_status;
    meta_length <= (final_status == STATUS_OK) ? stage7_length : 4'd0;
    meta_long   <= send & stage7_long;
    meta_tag    <= stage7_tag;
  end

endmodule
