// ============================================================================
// srp_lane.sv  SID resolution lane partition
// ============================================================================

module srp_lane #(
    parameter int CACHE_WAYS = srp_config_pkg::CACHE_WAYS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_write,
    input  logic [74:0] in_data,
    output logic        out_valid,
    output logic [42:0] out_data,
    input  logic        scan_en,
    input  logic        scan_mode,
    // Scan chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

  localparam logic [2:0] TABLE_ECMP = 3'd5;
  localparam logic [2:0] TABLE_SRGB = 3'd6;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset_n_registered;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  // Test mode takes the reset straight from the pin
  assign lane_rst_n = scan_mode ? rst_n : reset_n_registered;

  // ==========================================================================
  // Command registers
  // ==========================================================================

  logic        lookup_load;
  logic        write_load;
  logic        command_lookup;
  logic [7:0]  write_marker;
  logic        command_clk;
  logic [27:0] command_sid;
  logic [15:0] command_flow_hash;
  logic        write_clk;
  logic [2:0]  write_table;
  logic [7:0]  write_index;
  logic [63:0] write_word;

  assign lookup_load = in_valid & ~in_write;
  assign write_load = in_valid & in_write;

  // Write marker bit k is set k cycles after a write enters
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      command_lookup <= 1'b0;
      write_marker <= '0;
    end else begin
      command_lookup <= lookup_load;
      write_marker <= {write_marker[6:0], write_load};
    end
  end

  srp_clock_gate u_command_gate (
      .clk        (clk),
      .enable     (lookup_load),
      .test_enable(scan_en),
      .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_sid <= in_data[43:16];
    command_flow_hash <= in_data[15:0];
  end

  // One write register serves the cache, ECMP and SRGB writes alike
  srp_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_load),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_table <= in_data[74:72];
    write_index <= in_data[71:64];
    write_word <= in_data[63:0];
  end

  // ==========================================================================
  // Cache ways
  // ==========================================================================

  logic [7:0]                  cache_set;
  logic [7:0]                  cache_address;
  logic [CACHE_WAYS-1:0]       cache_write;
  logic [CACHE_WAYS-1:0]       cache_enable;
  logic [CACHE_WAYS-1:0][63:0] cache_read_word;
  logic                        select_valid;
  logic                        select_hit;
  logic                        select_uncorrectable;
  logic                        select_corrected;
  logic [7:0]                  select_group;
  logic [19:0]                 select_index;
  logic [1:0]                  select_sid_type;
  logic [1:0]                  select_member_4;
  logic [2:0]                  select_member_5;
  logic [2:0]                  select_member_6;

  for (genvar way = 0; way < CACHE_WAYS; way++) begin : g_cache_control
    assign cache_write[way] = write_marker[0] & (write_table == 3'(way));
    assign cache_enable[way] = command_lookup | cache_write[way];
  end

  assign cache_address = write_marker[0] ? write_index : cache_set;

  // Instances are written out one by one to keep the names the floorplan
  // looks for. The table code leaves room for five ways at most.
  if (CACHE_WAYS > 0) begin : g_way0
    srp_sram_256x64 u_cache_way0 (
        .clk       (clk),
        .enable    (cache_enable[0]),
        .write     (cache_write[0]),
        .address   (cache_address),
        .write_data(write_word),
        .read_data (cache_read_word[0])
    );
  end

  if (CACHE_WAYS > 1) begin : g_way1
    srp_sram_256x64 u_cache_way1 (
        .clk       (clk),
        .enable    (cache_enable[1]),
        .write     (cache_write[1]),
        .address   (cache_address),
        .write_data(write_word),
        .read_data (cache_read_word[1])
    );
  end

  if (CACHE_WAYS > 2) begin : g_way2
    srp_sram_256x64 u_cache_way2 (
        .clk       (clk),
        .enable    (cache_enable[2]),
        .write     (cache_write[2]),
        .address   (cache_address),
        .write_data(write_word),
        .read_data (cache_read_word[2])
    );
  end

  if (CACHE_WAYS > 3) begin : g_way3
    srp_sram_256x64 u_cache_way3 (
        .clk       (clk),
        .enable    (cache_enable[3]),
        .write     (cache_write[3]),
        .address   (cache_address),
        .write_data(write_word),
        .read_data (cache_read_word[3])
    );
  end

  if (CACHE_WAYS > 4) begin : g_way4
    srp_sram_256x64 u_cache_way4 (
        .clk       (clk),
        .enable    (cache_enable[4]),
        .write     (cache_write[4]),
        .address   (cache_address),
        .write_data(write_word),
        .read_data (cache_read_word[4])
    );
  end

  srp_lane_cache #(
      .CACHE_WAYS(CACHE_WAYS)
  ) u_cache (
      .clk                 (clk),
      .rst_n               (lane_rst_n),
      .scan_en             (scan_en),
      .command_lookup      (command_lookup),
      .command_sid         (command_sid),
      .command_flow_hash   (command_flow_hash),
      .cache_set           (cache_set),
      .cache_read_word     (cache_read_word),
      .select_valid        (select_valid),
      .select_hit          (select_hit),
      .select_uncorrectable(select_uncorrectable),
      .select_corrected    (select_corrected),
      .select_group        (select_group),
      .select_index        (select_index),
      .select_sid_type     (select_sid_type),
      .select_member_4     (select_member_4),
      .select_member_5     (select_member_5),
      .select_member_6     (select_member_6)
  );

  // ==========================================================================
  // ECMP table
  // ==========================================================================

  logic        ecmp_read;
  logic        ecmp_write;
  logic        ecmp_enable;
  logic [7:0]  ecmp_group;
  logic [7:0]  ecmp_address;
  logic [63:0] ecmp_read_word;
  logic        srgb_read;
  logic [7:0]  srgb_neighbor;
  logic        member_valid;
  logic [3:0]  member_status;
  logic        member_cache_corrected;
  logic        member_ecmp_corrected;
  logic [19:0] member_index;
  logic [1:0]  member_sid_type;

  assign ecmp_write = write_marker[4] & (write_table == TABLE_ECMP);
  assign ecmp_enable = ecmp_read | ecmp_write;
  assign ecmp_address = write_marker[4] ? write_index : ecmp_group;

  srp_sram_256x64 u_ecmp_table (
      .clk       (clk),
      .enable    (ecmp_enable),
      .write     (ecmp_write),
      .address   (ecmp_address),
      .write_data(write_word),
      .read_data (ecmp_read_word)
  );

  srp_lane_ecmp u_ecmp (
      .clk                   (clk),
      .rst_n                 (lane_rst_n),
      .scan_en               (scan_en),
      .select_valid          (select_valid),
      .select_hit            (select_hit),
      .select_uncorrectable  (select_uncorrectable),
      .select_corrected      (select_corrected),
      .select_group          (select_group),
      .select_index          (select_index),
      .select_sid_type       (select_sid_type),
      .select_member_4       (select_member_4),
      .select_member_5       (select_member_5),
      .select_member_6       (select_member_6),
      .ecmp_read             (ecmp_read),
      .ecmp_group            (ecmp_group),
      .ecmp_read_word        (ecmp_read_word),
      .srgb_read             (srgb_read),
      .srgb_neighbor         (srgb_neighbor),
      .member_valid          (member_valid),
      .member_status         (member_status),
      .member_cache_corrected(member_cache_corrected),
      .member_ecmp_corrected (member_ecmp_corrected),
      .member_index          (member_index),
      .member_sid_type       (member_sid_type)
  );

  // ==========================================================================
  // SRGB table
  // ==========================================================================

  logic        srgb_write;
  logic        srgb_enable;
  logic [7:0]  srgb_address;
  logic [63:0] srgb_read_word;
  logic        result_valid;
  logic [42:0] result;

  assign srgb_write = write_marker[7] & (write_table == TABLE_SRGB);
  assign srgb_enable = srgb_read | srgb_write;
  assign srgb_address = write_marker[7] ? write_index : srgb_neighbor;

  srp_sram_256x64 u_srgb_table (
      .clk       (clk),
      .enable    (srgb_enable),
      .write     (srgb_write),
      .address   (srgb_address),
      .write_data(write_word),
      .read_data (srgb_read_word)
  );

  srp_lane_label u_label (
      .clk                   (clk),
      .rst_n                 (lane_rst_n),
      .scan_en               (scan_en),
      .member_valid          (member_valid),
      .member_status         (member_status),
      .member_cache_corrected(member_cache_corrected),
      .member_ecmp_corrected (member_ecmp_corrected),
      .member_index          (member_index),
      .member_sid_type       (member_sid_type),
      .srgb_read_word        (srgb_read_word),
      .result_valid          (result_valid),
      .result                (result)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_load;
  logic output_clk;

  // The gate also opens to clear the result after a valid cycle and in reset
  assign output_load = result_valid | out_valid | ~lane_rst_n;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  srp_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (output_load),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!lane_rst_n || !result_valid) begin
      out_data <= '0;
    end else begin
      out_data <= result;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks start at the first reset, because the state before it is
  // undefined. The flag has no load in synthesis.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Writes must arrive at least 9 cycles apart, because the write register
  // still feeds the SRGB write eight cycles after it is loaded
  always @(posedge clk) begin
    if (checks_armed && lane_rst_n) begin
      assert (!(write_load && (write_marker != '0)));
    end
  end

  // No SRAM sees a write and a lookup read in one cycle
  always @(posedge clk) begin
    if (checks_armed && lane_rst_n) begin
      assert (!(command_lookup && (cache_write != '0)));
      assert (!(ecmp_read && ecmp_write));
      assert (!(srgb_read && srgb_write));
    end
  end

endmodule
