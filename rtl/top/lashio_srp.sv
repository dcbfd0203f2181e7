// ============================================================================
// lashio_srp.sv  Segment-routing policy resolver top level
// ============================================================================

module lashio_srp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [73:0]  req_data,
    output logic         res_valid,
    output logic [199:0] res_data,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [63:0]  reg_wdata,
    output logic         reg_ack,
    output logic [63:0]  reg_rdata,
    input  logic         scan_en,
    input  logic         scan_mode,
    // Core and register port chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [20:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [20:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic ready_rst_n;
  logic core_rst_n;

  srp_core_reset u_core_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .ready_rst_n(ready_rst_n),
      .core_rst_n (core_rst_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic         request_level;
  logic         held_write;
  logic [15:0]  held_address;
  logic [63:0]  held_write_data;
  logic         acknowledge_level;
  logic [63:0]  core_read_data;
  logic         write_pending;
  logic         write_taken;
  logic         write_done;
  logic         write_policy;
  logic         write_way;
  logic [8:0]   write_bucket;
  logic         write_list;
  logic [8:0]   write_list_index;
  logic         write_lane;
  logic [2:0]   write_lane_table;
  logic [7:0]   write_lane_index;
  logic [239:0] write_word;
  logic [9:0]   counter_clear;
  logic [159:0] counters;

  srp_reg_port u_reg_port (
      .reg_clk          (reg_clk),
      .reg_rst_n        (reg_rst_n),
      .scan_mode        (scan_mode),
      .scan_en          (scan_en),
      .reg_req          (reg_req),
      .reg_write        (reg_write),
      .reg_addr         (reg_addr),
      .reg_wdata        (reg_wdata),
      .reg_ack          (reg_ack),
      .reg_rdata        (reg_rdata),
      .request_level    (request_level),
      .held_write       (held_write),
      .held_address     (held_address),
      .held_write_data  (held_write_data),
      .acknowledge_level(acknowledge_level),
      .core_read_data   (core_read_data)
  );

  srp_reg_core u_reg_core (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .request_level    (request_level),
      .held_write       (held_write),
      .held_address     (held_address),
      .held_write_data  (held_write_data),
      .acknowledge_level(acknowledge_level),
      .read_data        (core_read_data),
      .write_pending    (write_pending),
      .write_taken      (write_taken),
      .write_done       (write_done),
      .write_policy     (write_policy),
      .write_way        (write_way),
      .write_bucket     (write_bucket),
      .write_list       (write_list),
      .write_list_index (write_list_index),
      .write_lane       (write_lane),
      .write_lane_table (write_lane_table),
      .write_lane_index (write_lane_index),
      .write_word       (write_word),
      .counter_clear    (counter_clear),
      .counters         (counters)
  );

  // ==========================================================================
  // Request and policy stages
  // ==========================================================================

  logic        stage0_valid;
  logic        stage0_write;
  logic [73:0] stage0_request;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        queue_dequeue;
  logic [3:0]  queue_count;

  srp_request_stage u_request_stage (
      .clk           (clk),
      .ready_rst_n   (ready_rst_n),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .req_valid     (req_valid),
      .req_ready     (req_ready),
      .req_data      (req_data),
      .write_pending (write_pending),
      .write_taken   (write_taken),
      .stage1_valid  (stage1_valid),
      .stage2_valid  (stage2_valid),
      .stage3_valid  (stage3_valid),
      .queue_count   (queue_count),
      .queue_dequeue (queue_dequeue),
      .stage0_valid  (stage0_valid),
      .stage0_write  (stage0_write),
      .stage0_request(stage0_request)
  );

  logic        entry_write;
  logic [2:0]  entry_status;
  logic [8:0]  entry_list;
  logic [3:0]  entry_length;
  logic        entry_long;
  logic [15:0] entry_flow_hash;
  logic [9:0]  entry_tag;
  logic        policy_corrected;
  logic        policy_uncorrectable;

  srp_policy_lookup u_policy (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .stage0_valid        (stage0_valid),
      .stage0_write        (stage0_write),
      .stage0_request      (stage0_request),
      .write_policy        (write_policy),
      .write_way           (write_way),
      .write_bucket        (write_bucket),
      .write_word          (write_word[127:0]),
      .stage1_valid        (stage1_valid),
      .stage2_valid        (stage2_valid),
      .stage3_valid        (stage3_valid),
      .entry_write         (entry_write),
      .entry_status        (entry_status),
      .entry_list          (entry_list),
      .entry_length        (entry_length),
      .entry_long          (entry_long),
      .entry_flow_hash     (entry_flow_hash),
      .entry_tag           (entry_tag),
      .policy_corrected    (policy_corrected),
      .policy_uncorrectable(policy_uncorrectable)
  );

  // ==========================================================================
  // Dispatch queue and list stages
  // ==========================================================================

  logic        head_write;
  logic [2:0]  head_status;
  logic [8:0]  head_list;
  logic [3:0]  head_length;
  logic        head_long;
  logic [15:0] head_flow_hash;
  logic [9:0]  head_tag;

  srp_dispatch_queue u_queue (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .enqueue        (stage3_valid),
      .entry_write    (entry_write),
      .entry_status   (entry_status),
      .entry_list     (entry_list),
      .entry_length   (entry_length),
      .entry_long     (entry_long),
      .entry_flow_hash(entry_flow_hash),
      .entry_tag      (entry_tag),
      .dequeue        (queue_dequeue),
      .count          (queue_count),
      .head_write     (head_write),
      .head_status    (head_status),
      .head_list      (head_list),
      .head_length    (head_length),
      .head_long      (head_long),
      .head_flow_hash (head_flow_hash),
      .head_tag       (head_tag)
  );

  logic [3:0]   lane_valid;
  logic [3:0]   lane_write;
  logic [299:0] lane_data;
  logic         meta_valid;
  logic         meta_write;
  logic [2:0]   meta_status;
  logic [3:0]   meta_length;
  logic         meta_long;
  logic [9:0]   meta_tag;
  logic         list_corrected;
  logic         list_uncorrectable;

  srp_list_read u_list (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .dequeue           (queue_dequeue),
      .head_write        (head_write),
      .head_status       (head_status),
      .head_list         (head_list),
      .head_length       (head_length),
      .head_long         (head_long),
      .head_flow_hash    (head_flow_hash),
      .head_tag          (head_tag),
      .write_list        (write_list),
      .write_list_index  (write_list_index),
      .write_lane        (write_lane),
      .write_lane_table  (write_lane_table),
      .write_lane_index  (write_lane_index),
      .write_word        (write_word),
      .lane_valid        (lane_valid),
      .lane_write        (lane_write),
      .lane_data         (lane_data),
      .meta_valid        (meta_valid),
      .meta_write        (meta_write),
      .meta_status       (meta_status),
      .meta_length       (meta_length),
      .meta_long         (meta_long),
      .meta_tag          (meta_tag),
      .list_corrected    (list_corrected),
      .list_uncorrectable(list_uncorrectable)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]   lane_out_valid;
  logic [171:0] lane_out_data;

  srp_lane u_lane0 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (lane_valid[0]),
      .in_write (lane_write[0]),
      .in_data  (lane_data[74:0]),
      .out_valid(lane_out_valid[0]),
      .out_data (lane_out_data[42:0]),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[3:0]),
      .scan_out (scan_out[3:0])
  );

  srp_lane u_lane1 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (lane_valid[1]),
      .in_write (lane_write[1]),
      .in_data  (lane_data[149:75]),
      .out_valid(lane_out_valid[1]),
      .out_data (lane_out_data[85:43]),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[7:4]),
      .scan_out (scan_out[7:4])
  );

  srp_lane u_lane2 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (lane_valid[2]),
      .in_write (lane_write[2]),
      .in_data  (lane_data[224:150]),
      .out_valid(lane_out_valid[2]),
      .out_data (lane_out_data[128:86]),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[11:8]),
      .scan_out (scan_out[11:8])
  );

  srp_lane u_lane3 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (lane_valid[3]),
      .in_write (lane_write[3]),
      .in_data  (lane_data[299:225]),
      .out_valid(lane_out_valid[3]),
      .out_data (lane_out_data[171:129]),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[15:12]),
      .scan_out (scan_out[15:12])
  );

  // ==========================================================================
  // Merge and counters
  // ==========================================================================

  logic [3:0] cache_corrected;
  logic [3:0] cache_uncorrectable;
  logic [3:0] ecmp_corrected;
  logic [3:0] ecmp_uncorrectable;
  logic [3:0] srgb_corrected;
  logic [3:0] srgb_uncorrectable;

  srp_result_merge u_merge (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .meta_valid         (meta_valid),
      .meta_write         (meta_write),
      .meta_status        (meta_status),
      .meta_length        (meta_length),
      .meta_long          (meta_long),
      .meta_tag           (meta_tag),
      .lane_out_valid     (lane_out_valid),
      .lane_out_data      (lane_out_data),
      .res_valid          (res_valid),
      .res_data           (res_data),
      .write_done         (write_done),
      .cache_corrected    (cache_corrected),
      .cache_uncorrectable(cache_uncorrectable),
      .ecmp_corrected     (ecmp_corrected),
      .ecmp_uncorrectable (ecmp_uncorrectable),
      .srgb_corrected     (srgb_corrected),
      .srgb_uncorrectable (srgb_uncorrectable)
  );

  srp_error_counters u_counters (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .policy_corrected    (policy_corrected),
      .policy_uncorrectable(policy_uncorrectable),
      .list_corrected      (list_corrected),
      .list_uncorrectable  (list_uncorrectable),
      .cache_corrected     (cache_corrected),
      .cache_uncorrectable (cache_uncorrectable),
      .ecmp_corrected      (ecmp_corrected),
      .ecmp_uncorrectable  (ecmp_uncorrectable),
      .srgb_corrected      (srgb_corrected),
      .srgb_uncorrectable  (srgb_uncorrectable),
      .clear               (counter_clear),
      .counters            (counters)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out[20:16] = 5'b0;

endmodule
