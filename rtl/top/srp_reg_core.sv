// ============================================================================
// srp_reg_core.sv  Register access, write staging and encoding
// ============================================================================

module srp_reg_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         request_level,
    input  logic         held_write,
    input  logic [15:0]  held_address,
    input  logic [63:0]  held_write_data,
    output logic         acknowledge_level,
    output logic [63:0]  read_data,
    output logic         write_pending,
    input  logic         write_taken,
    input  logic         write_done,
    output logic         write_policy,
    output logic         write_way,
    output logic [8:0]   write_bucket,
    output logic         write_list,
    output logic [8:0]   write_list_index,
    output logic         write_lane,
    output logic [2:0]   write_lane_table,
    output logic [7:0]   write_lane_index,
    output logic [239:0] write_word,
    output logic [9:0]   counter_clear,
    input  logic [159:0] counters
);

  localparam int CACHE_WAYS = srp_config_pkg::CACHE_WAYS;

  localparam logic [15:0] INJECT_ADDRESS = 16'h4000;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h4020;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SUBMIT,
    WAIT,
    DONE
  } access_state_t;

  access_state_t state;
  access_state_t state_next;

  logic request_sync;

  srp_sync #(
      .WIDTH(1)
  ) u_request_sync (
      .clk(clk),
      .d  (request_level),
      .q  (request_sync)
  );

  // ==========================================================================
  // Access capture
  // ==========================================================================

  logic        capture;
  logic        access_write;
  logic [15:0] access_address;
  logic [63:0] access_write_data;
  logic        capture_clk;

  // The held fields are stable while the synchronized request is high
  assign capture = (state == IDLE) & request_sync;

  srp_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write      <= held_write;
    access_address    <= held_address;
    access_write_data <= held_write_data;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic policy_region;
  logic list_region;
  logic cache_region;
  logic ecmp_region;
  logic srgb_region;
  logic inject_select;
  logic counter_select;
  logic config_select;
  logic table_write;
  logic decode;

  assign policy_region = access_address[15:11] == 5'b00000;
  assign list_region = access_address[15:11] == 5'b00010;
  assign cache_region = (access_address[15:11] == 5'b00100) & (access_address[10:8] < 3'(CACHE_WAYS));
  assign ecmp_region = access_address[15:8] == 8'h30;
  assign srgb_region = access_address[15:8] == 8'h31;
  assign inject_select = access_address == INJECT_ADDRESS;
  assign counter_select = (access_address[15:4] == 12'h401) & (access_address[3:0] < 4'd10);
  assign config_select = access_address == CONFIG_ADDRESS;

  // Only the last word of a wide entry makes an SRAM write
  assign table_write = access_write
                     & ((policy_region & access_address[0])
                     | (list_region & (access_address[1:0] == 2'd3))
                     | cache_region
                     | ecmp_region
                     | srgb_region);

  assign decode = state == DECODE;

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  logic [63:0] policy_stage;
  logic [55:0] list_stage   [3];
  logic        policy_stage_clk;

  srp_clock_gate u_policy_stage_gate (
      .clk        (clk),
      .enable     (decode & access_write & policy_region & ~access_address[0]),
      .test_enable(scan_en),
      .gated_clk  (policy_stage_clk)
  );

  always_ff @(posedge policy_stage_clk) begin
    policy_stage <= access_write_data;
  end

  for (genvar w = 0; w < 3; w++) begin : g_list_stage
    logic        list_stage_clk;
    logic [55:0] value;

    srp_clock_gate u_list_stage_gate (
        .clk        (clk),
        .enable     (decode & access_write & list_region & (access_address[1:0] == 2'(w))),
        .test_enable(scan_en),
        .gated_clk  (list_stage_clk)
    );

    always_ff @(posedge list_stage_clk) begin
      value <= access_write_data[55:0];
    end

    assign list_stage[w] = value;
  end

  // ==========================================================================
  // Encoding and error injection
  // ==========================================================================

  logic [119:0] policy_data;
  logic [7:0]   policy_check;
  logic [111:0] list_half0;
  logic [111:0] list_half1;
  logic [7:0]   list_check0;
  logic [7:0]   list_check1;
  logic [56:0]  lane_data;
  logic [6:0]   lane_check;
  logic [239:0] encoded_word;
  logic [239:0] flip;
  logic [17:0]  inject;
  logic         word_clk;

  assign policy_data = {access_write_data[55:0], policy_stage};
  assign list_half0 = {list_stage[1], list_stage[0]};
  assign list_half1 = {access_write_data[55:0], list_stage[2]};
  assign lane_data = access_write_data[56:0];

  srp_secded_enc #(
      .DATA_WIDTH (120),
      .CHECK_WIDTH(8)
  ) u_policy_encoder (
      .data (policy_data),
      .check(policy_check)
  );

  srp_secded_enc #(
      .DATA_WIDTH (112),
      .CHECK_WIDTH(8)
  ) u_list_encoder0 (
      .data (list_half0),
      .check(list_check0)
  );

  srp_secded_enc #(
      .DATA_WIDTH (112),
      .CHECK_WIDTH(8)
  ) u_list_encoder1 (
      .data (list_half1),
      .check(list_check1)
  );

  srp_secded_enc #(
      .DATA_WIDTH (57),
      .CHECK_WIDTH(7)
  ) u_lane_encoder (
      .data (lane_data),
      .check(lane_check)
  );

  always_comb begin
    if (policy_region) begin
      encoded_word = {112'b0, policy_check, policy_data};
    end else if (list_region) begin
      encoded_word = {list_check1, list_half1, list_check0, list_half0};
    end else begin
      encoded_word = {176'b0, lane_check, lane_data};
    end
  end

  // Flips above the stored width land in bits that are never written, and
  // both arms on one position cancel
  for (genvar i = 0; i < 240; i++) begin : g_flip
    assign flip[i] = (inject[16] & (inject[7:0] == 8'(i))) ^ (inject[17] & (inject[15:8] == 8'(i)));
  end

  srp_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (decode & table_write),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= encoded_word ^ flip;
  end

  // Targets of the write in flight
  assign write_policy = policy_region;
  assign write_way = access_address[10];
  assign write_bucket = access_address[9:1];
  assign write_list = list_region;
  assign write_list_index = access_address[10:2];
  assign write_lane = cache_region | ecmp_region | srgb_region;
  assign write_lane_index = access_address[7:0];

  assign write_lane_table = ecmp_region ? 3'd5 : srgb_region ? 3'd6 : access_address[10:8];

  // ==========================================================================
  // Register file
  // ==========================================================================

  // The arm bits clear once the armed table write has reached its SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= 18'd0;
    end else if (decode && access_write && inject_select) begin
      inject <= access_write_data[17:0];
    end else if ((state == WAIT) && write_done) begin
      inject[17:16] <= 2'b00;
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_clear
    assign counter_clear[i] = decode & access_write & counter_select & (access_address[3:0] == 4'(i));
  end

  logic [3:0]  counter_index;
  logic [63:0] read_value;
  logic        read_clk;

  // Writes return zero
  assign counter_index = access_address[3:0];
  assign read_value = access_write   ? 64'd0
                    : inject_select  ? {46'd0, inject}
                    : counter_select ? {48'd0, counters[16*counter_index+:16]}
                    : config_select  ? {61'd0, 3'(CACHE_WAYS)}
                    : 64'd0;

  srp_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (decode),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (table_write) begin
          state_next = SUBMIT;
        end else if (request_sync) begin
          state_next = DONE;
        end else begin
          state_next = IDLE;
        end
      end
      SUBMIT: begin
        if (write_taken) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (write_done && request_sync) begin
          state_next = DONE;
        end else if (write_done) begin
          state_next = IDLE;
        end
      end
      DONE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The acknowledge level is also high while an access continues after its
  // request was withdrawn by a port reset, so the port sees the core busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      state             <= state_next;
      acknowledge_level <= (state_next == DONE) | ((state_next != IDLE) & ~request_sync);
    end
  end

  assign write_pending = state == SUBMIT;

endmodule
