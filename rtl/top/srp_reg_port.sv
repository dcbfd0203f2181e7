// ============================================================================
// srp_reg_port.sv  Register port handshake on reg_clk
// ============================================================================

module srp_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [63:0] reg_wdata,
    output logic        reg_ack,
    output logic [63:0] reg_rdata,
    output logic        request_level,
    output logic        held_write,
    output logic [15:0] held_address,
    output logic [63:0] held_write_data,
    input  logic        acknowledge_level,
    input  logic [63:0] core_read_data
);

  // Register clock cycles with the request held low after a port reset
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    FLUSH,
    IDLE,
    BUSY,
    DONE
  } port_state_t;

  port_state_t state;

  logic       port_rst_n;
  logic       acknowledge_sync;
  logic [1:0] flush_count;
  logic       pass;
  logic       withdraw;
  logic       complete;
  logic       release_ack;

  srp_reset_sync u_reset_sync (
      .clk       (reg_clk),
      .rst_n     (reg_rst_n),
      .scan_mode (scan_mode),
      .rst_n_sync(port_rst_n)
  );

  srp_sync #(
      .WIDTH(1)
  ) u_acknowledge_sync (
      .clk(reg_clk),
      .d  (acknowledge_level),
      .q  (acknowledge_sync)
  );

  // A request is passed on only while the core shows itself idle
  assign pass = (state == IDLE) & reg_req & ~acknowledge_sync;

  // The port reset reaches these flops two reg_clk edges after the pin, so a
  // request that falls while busy is taken as cut. It gets no acknowledge,
  // which a request raised after a short reset would otherwise see.
  assign withdraw = (state == BUSY) & ~reg_req;
  assign complete = (state == BUSY) & reg_req & acknowledge_sync;
  assign release_ack = (state == DONE) & ~reg_req;

  // Handshake sequence
  // A port reset or a withdrawn request can leave an access that the core
  // still carries out. The request level then stays low for three reg_clk
  // cycles, many core cycles at the specified clocks, so the acknowledge
  // level seen after that shows whether the core is still busy.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      state         <= FLUSH;
      flush_count   <= 2'd0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      case (state)
        FLUSH: begin
          if (flush_count != FLUSH_CYCLES) begin
            flush_count <= flush_count + 2'd1;
          end else if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (pass) begin
            state         <= BUSY;
            request_level <= 1'b1;
          end
        end
        BUSY: begin
          if (withdraw) begin
            state         <= FLUSH;
            flush_count   <= 2'd0;
            request_level <= 1'b0;
          end else if (complete) begin
            state         <= DONE;
            request_level <= 1'b0;
            reg_ack       <= 1'b1;
          end
        end
        DONE: begin
          if (release_ack) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= FLUSH;
        end
      endcase
    end
  end

  // Held request fields
  logic held_clk;

  srp_clock_gate u_held_gate (
      .clk        (reg_clk),
      .enable     (pass),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write      <= reg_write;
    held_address    <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // Read data
  // The core holds its read data while its acknowledge level is high.
  logic rdata_clk;

  srp_clock_gate u_rdata_gate (
      .clk        (reg_clk),
      .enable     (complete | release_ack | ~port_rst_n),
      .test_enable(scan_en),
      .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!port_rst_n || release_ack) begin
      reg_rdata <= 64'd0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
