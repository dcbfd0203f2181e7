// ============================================================================
// srp_policy_lookup.sv  Policy hash, read, correction and path select
// ============================================================================

module srp_policy_lookup (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         stage0_valid,
    input  logic         stage0_write,
    input  logic [73:0]  stage0_request,
    input  logic         write_policy,
    input  logic         write_way,
    input  logic [8:0]   write_bucket,
    input  logic [127:0] write_word,
    output logic         stage1_valid,
    output logic         stage2_valid,
    output logic         stage3_valid,
    output logic         entry_write,
    output logic [2:0]   entry_status,
    output logic [8:0]   entry_list,
    output logic [3:0]   entry_length,
    output logic         entry_long,
    output logic [15:0]  entry_flow_hash,
    output logic [9:0]   entry_tag,
    output logic         policy_corrected,
    output logic         policy_uncorrectable
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_POLICY_MISS = 3'd1;
  localparam logic [2:0] STATUS_NO_PATH = 3'd2;
  localparam logic [2:0] STATUS_BAD_LENGTH = 3'd3;
  localparam logic [2:0] STATUS_POLICY_UNCORRECTABLE = 3'd4;

  // ==========================================================================
  // Stage 1: bucket hash and policy read
  // ==========================================================================

  logic [47:0]  key;
  logic [8:0]   bucket;
  logic         lookup;
  logic         table_write;
  logic [7:0]   address;
  logic         way0_low_enable;
  logic         way0_high_enable;
  logic         way1_low_enable;
  logic         way1_high_enable;
  logic [127:0] way0_low_data;
  logic [127:0] way0_high_data;
  logic [127:0] way1_low_data;
  logic [127:0] way1_high_data;

  assign key = stage0_request[73:26];
  assign bucket = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ key[44:36] ^ {6'b0, key[47:45]};

  assign lookup = stage0_valid & ~stage0_write;
  assign table_write = stage0_valid & stage0_write & write_policy;
  assign address = stage0_write ? write_bucket[7:0] : bucket[7:0];

  // A lookup reads both ways of its bucket half, a write only its own macro
  assign way0_low_enable = (lookup & ~bucket[8]) | (table_write & ~write_way & ~write_bucket[8]);
  assign way0_high_enable = (lookup & bucket[8]) | (table_write & ~write_way & write_bucket[8]);
  assign way1_low_enable = (lookup & ~bucket[8]) | (table_write & write_way & ~write_bucket[8]);
  assign way1_high_enable = (lookup & bucket[8]) | (table_write & write_way & write_bucket[8]);

  srp_sram_256x128 u_policy_way0_low (
      .clk       (clk),
      .enable    (way0_low_enable),
      .write     (table_write),
      .address   (address),
      .write_data(write_word),
      .read_data (way0_low_data)
  );

  srp_sram_256x128 u_policy_way0_high (
      .clk       (clk),
      .enable    (way0_high_enable),
      .write     (table_write),
      .address   (address),
      .write_data(write_word),
      .read_data (way0_high_data)
  );

  srp_sram_256x128 u_policy_way1_low (
      .clk       (clk),
      .enable    (way1_low_enable),
      .write     (table_write),
      .address   (address),
      .write_data(write_word),
      .read_data (way1_low_data)
  );

  srp_sram_256x128 u_policy_way1_high (
      .clk       (clk),
      .enable    (way1_high_enable),
      .write     (table_write),
      .address   (address),
      .write_data(write_word),
      .read_data (way1_high_data)
  );

  logic        stage1_write;
  logic        stage1_lookup;
  logic [47:0] stage1_key;
  logic [15:0] stage1_flow_hash;
  logic [9:0]  stage1_tag;
  logic        stage1_half;
  logic        stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_write <= stage0_write;
    end
  end

  srp_clock_gate u_stage1_gate (
      .clk        (clk),
      .enable     (lookup),
      .test_enable(scan_en),
      .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_key       <= key;
    stage1_flow_hash <= stage0_request[25:10];
    stage1_tag       <= stage0_request[9:0];
    stage1_half      <= bucket[8];
  end

  assign stage1_lookup = stage1_valid & ~stage1_write;

  // ==========================================================================
  // Stage 2: read data capture
  // ==========================================================================

  logic         stage2_write;
  logic         stage2_lookup;
  logic [127:0] stage2_word0;
  logic [127:0] stage2_word1;
  logic [47:0]  stage2_key;
  logic [15:0]  stage2_flow_hash;
  logic [9:0]   stage2_tag;
  logic         stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_write <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_write <= stage1_write;
    end
  end

  srp_clock_gate u_stage2_gate (
      .clk        (clk),
      .enable     (stage1_lookup),
      .test_enable(scan_en),
      .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_word0     <= stage1_half ? way0_high_data : way0_low_data;
    stage2_word1     <= stage1_half ? way1_high_data : way1_low_data;
    stage2_key       <= stage1_key;
    stage2_flow_hash <= stage1_flow_hash;
    stage2_tag       <= stage1_tag;
  end

  assign stage2_lookup = stage2_valid & ~stage2_write;

  // ==========================================================================
  // Stage 3: correction of both ways
  // ==========================================================================

  // The reserved bits are written as zero and not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [119:0] corrected_entry0;
  logic [119:0] corrected_entry1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         single_error0;
  logic         single_error1;
  logic         double_error0;
  logic         double_error1;

  srp_secded_dec #(
      .DATA_WIDTH (120),
      .CHECK_WIDTH(8)
  ) u_way0_decoder (
      .word         (stage2_word0),
      .data         (corrected_entry0),
      .corrected    (single_error0),
      .uncorrectable(double_error0)
  );

  srp_secded_dec #(
      .DATA_WIDTH (120),
      .CHECK_WIDTH(8)
  ) u_way1_decoder (
      .word         (stage2_word1),
      .data         (corrected_entry1),
      .corrected    (single_error1),
      .uncorrectable(double_error1)
  );

  logic         stage3_write;
  logic         stage3_lookup;
  logic [48:0]  stage3_key0;
  logic [48:0]  stage3_key1;
  logic [65:0]  stage3_paths0;
  logic [65:0]  stage3_paths1;
  logic         stage3_corrected;
  logic         stage3_uncorrectable;
  logic [47:0]  stage3_key;
  logic [15:0]  stage3_flow_hash;
  logic [9:0]   stage3_tag;
  logic         stage3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_write <= stage2_write;
    end
  end

  srp_clock_gate u_stage3_gate (
      .clk        (clk),
      .enable     (stage2_lookup),
      .test_enable(scan_en),
      .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_key0          <= corrected_entry0[119:71];
    stage3_key1          <= corrected_entry1[119:71];
    stage3_paths0        <= corrected_entry0[65:0];
    stage3_paths1        <= corrected_entry1[65:0];
    stage3_corrected     <= single_error0 | single_error1;
    stage3_uncorrectable <= double_error0 | double_error1;
    stage3_key           <= stage2_key;
    stage3_flow_hash     <= stage2_flow_hash;
    stage3_tag           <= stage2_tag;
  end

  assign stage3_lookup = stage3_valid & ~stage3_write;

  // ==========================================================================
  // Stage 4: key compare, path select and queue entry
  // ==========================================================================

  logic        match0;
  logic        match1;
  logic        path_found0;
  logic        path_found1;
  logic [8:0]  path_list0;
  logic [8:0]  path_list1;
  logic [3:0]  path_length0;
  logic [3:0]  path_length1;
  logic        path_found;
  logic [3:0]  path_length;
  logic        bad_length;

  assign match0 = stage3_key0[48] & (stage3_key0[47:0] == stage3_key);
  assign match1 = stage3_key1[48] & (stage3_key1[47:0] == stage3_key);

  srp_path_select u_way0_path (
      .entry (stage3_paths0),
      .found (path_found0),
      .list  (path_list0),
      .length(path_length0)
  );

  srp_path_select u_way1_path (
      .entry (stage3_paths1),
      .found (path_found1),
      .list  (path_list1),
      .length(path_length1)
  );

  // Way 0 wins when both ways match
  assign path_found = match0 ? path_found0 : path_found1;
  assign path_length = match0 ? path_length0 : path_length1;
  assign bad_length = (path_length == 4'd0) | (path_length > 4'd8);

  always_comb begin
    if (stage3_uncorrectable) begin
      entry_status = STATUS_POLICY_UNCORRECTABLE;
    end else if (!match0 && !match1) begin
      entry_status = STATUS_POLICY_MISS;
    end else if (!path_found) begin
      entry_status = STATUS_NO_PATH;
    end else if (bad_length) begin
      entry_status = STATUS_BAD_LENGTH;
    end else begin
      entry_status = STATUS_OK;
    end
  end

  assign entry_write = stage3_write;
  assign entry_list = match0 ? path_list0 : path_list1;
  assign entry_length = path_length;
  assign entry_long = stage3_lookup & (entry_status == STATUS_OK) & (path_length > 4'd4);
  assign entry_flow_hash = stage3_flow_hash;
  assign entry_tag = stage3_tag;

  // Policy counter events
  assign policy_corrected = stage3_lookup & stage3_corrected & ~stage3_uncorrectable;
  assign policy_uncorrectable = stage3_lookup & stage3_uncorrectable;

endmodule
