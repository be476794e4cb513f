// ============================================================================
// ddp_fcs_check.sv  Residue check of every received frame
// ============================================================================

module ddp_fcs_check
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_err,
  input  logic [5:0]   beat_bytes,
  input  logic [255:0] beat_data,
  output logic [5:0]   checked_seq,
  output logic [31:0]  bad_flags
);

  // ==========================================================================
  // Matrices
  // ==========================================================================

  function automatic logic [31:0] byte_steps(input logic [31:0] value, input int count);
    logic [31:0] state;
    state = value;
    for (int s = 0; s < 8 * count; s++) begin
      state = state[0] ? ((state >> 1) ^ CRC32_POLY) : (state >> 1);
    end
    return state;
  endfunction

  // Row o selects the data bits of a 32-byte block that feed register bit o.
  function automatic logic [32*256-1:0] data_matrix();
    logic [31:0]         column;
    logic [32*256-1:0]   rows;
    rows = '0;
    for (int k = 0; k < 8; k++) begin
      column = 32'd1 << k;
      for (int j = 31; j >= 0; j--) begin
        column = byte_steps(column, 1);
        for (int o = 0; o < 32; o++) begin
          rows[256 * o + 8 * j + k] = column[o];
        end
      end
    end
    return rows;
  endfunction

  function automatic logic [32*32-1:0] state_matrix();
    logic [31:0]       column;
    logic [32*32-1:0]  rows;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = byte_steps(32'd1 << i, 32);
      for (int o = 0; o < 32; o++) begin
        rows[32 * o + i] = column[o];
      end
    end
    return rows;
  endfunction

  // The eop beat is checked over 32 bytes with zero padding, so the good
  // residue is moved forward by the padding instead of moving the state back.
  function automatic logic [33*32-1:0] padded_residues();
    logic [33*32-1:0] table_value;
    table_value = '0;
    for (int n = 1; n <= 32; n++) begin
      table_value[32 * n +: 32] = byte_steps(CRC32_RESIDUE, 32 - n);
    end
    return table_value;
  endfunction

  localparam logic [32*256-1:0] DATA_MATRIX  = data_matrix();
  localparam logic [32*32-1:0]  STATE_MATRIX = state_matrix();
  localparam logic [33*32-1:0]  RESIDUES     = padded_residues();
  localparam logic [31:0]       INIT_TERM    = byte_steps(32'hFFFF_FFFF, 32);

  // ==========================================================================
  // Stage 1: data term
  // ==========================================================================

  logic [255:0] padded_data;
  logic [31:0]  data_term;

  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign padded_data[8*i +: 8] = (!beat_eop || 6'(i) < beat_bytes) ? beat_data[8*i +: 8] : 8'd0;
  end

  for (genvar o = 0; o < 32; o++) begin : g_data_row
    assign data_term[o] = ^(padded_data & DATA_MATRIX[256*o +: 256]);
  end

  logic        term_valid;
  logic        term_sop;
  logic        term_eop;
  logic        term_err;
  logic [31:0] term_q;
  logic [31:0] expected_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      term_sop   <= beat_sop;
      term_eop   <= beat_eop;
      term_err   <= beat_err;
      term_q     <= data_term;
      expected_q <= RESIDUES[32 * beat_bytes +: 32];
    end
  end

  // ==========================================================================
  // Stage 2: register update and verdict
  // ==========================================================================

  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] state_next;
  logic        bad;

  for (genvar o = 0; o < 32; o++) begin : g_state_row
    assign state_term[o] = ^(state & STATE_MATRIX[32*o +: 32]);
  end

  assign state_next = (term_sop ? INIT_TERM : state_term) ^ term_q;
  assign bad        = (state_next != expected_q) || term_err;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_seq <= '0;
      bad_flags   <= '0;
    end else if (term_valid && term_eop) begin
      checked_seq                   <= checked_seq + 6'd1;
      bad_flags[checked_seq[4:0]]   <= bad;
    end
  end

endmodule
