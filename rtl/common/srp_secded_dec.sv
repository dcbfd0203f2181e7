// ============================================================================
// srp_secded_dec.sv  Extended Hamming SEC-DED decoder and corrector
// ============================================================================

module srp_secded_dec #(
    parameter int DATA_WIDTH  = 57,
    parameter int CHECK_WIDTH = 7
) (
    input  logic [DATA_WIDTH+CHECK_WIDTH-1:0] word,
    output logic [DATA_WIDTH-1:0]             data,
    output logic                              corrected,
    output logic                              uncorrectable
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;
  localparam int LAST_POSITION = DATA_WIDTH + HAMMING_WIDTH;

  // Data bit k takes the k-th codeword position that is not a power of two
  function automatic int data_position(input int data_index);
    int position;
    position = 1;
    for (int k = 0; k <= data_index; k++) begin
      while ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      if (k < data_index) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] cover_mask(input int check_index);
    logic [DATA_WIDTH-1:0] mask;
    int position;
    for (int k = 0; k < DATA_WIDTH; k++) begin
      position = data_position(k);
      mask[k] = ((position >> check_index) % 2) == 1;
    end
    return mask;
  endfunction

  logic [DATA_WIDTH-1:0]    stored_data;
  logic [HAMMING_WIDTH-1:0] stored_hamming;
  logic [HAMMING_WIDTH-1:0] syndrome;
  logic                     parity_error;
  logic                     syndrome_in_range;

  assign stored_data = word[DATA_WIDTH-1:0];
  assign stored_hamming = word[DATA_WIDTH+:HAMMING_WIDTH];

  // Syndrome
  for (genvar j = 0; j < HAMMING_WIDTH; j++) begin : g_syndrome
    localparam logic [DATA_WIDTH-1:0] MASK = cover_mask(j);
    assign syndrome[j] = ^{stored_hamming[j], stored_data & MASK};
  end

  assign parity_error = ^word;

  // A syndrome past the last codeword position can only come from a multiple error
  assign syndrome_in_range = {1'b0, syndrome} <= (HAMMING_WIDTH + 1)'(LAST_POSITION);

  // Correction
  for (genvar k = 0; k < DATA_WIDTH; k++) begin : g_correct
    localparam int POSITION = data_position(k);
    assign data[k] = stored_data[k] ^ (parity_error & (syndrome == HAMMING_WIDTH'(POSITION)));
  end

  // Flags
  assign corrected = parity_error & syndrome_in_range;
  assign uncorrectable = parity_error ? ~syndrome_in_range : (syndrome != '0);

endmodule
