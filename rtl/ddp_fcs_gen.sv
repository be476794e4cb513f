// ============================================================================
// ddp_fcs_gen.sv  New FCS over the sent bytes of a frame
// ============================================================================

module ddp_fcs_gen
  import ddp_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic                 in_crc,
  input  logic                 in_first,
  input  logic [5:0]           in_bytes,
  input  logic [255:0]         in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_crc,
  output logic [5:0]           out_bytes,
  output logic [255:0]         out_data,
  output logic [31:0]          out_fcs,
  output logic [TAG_WIDTH-1:0] out_tag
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

  // Inverse of one register shift. The polynomial has bit 31 set, so bit 31
  // of the shifted value tells whether it was folded in.
  function automatic logic [31:0] byte_steps_back(input logic [31:0] value, input int count);
    logic [31:0] state;
    logic        folded;
    state = value;
    for (int s = 0; s < 8 * count; s++) begin
      folded = state[31];
      state  = ((folded ? (state ^ CRC32_POLY) : state) << 1) | 32'(folded);
    end
    return state;
  endfunction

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

  function automatic logic [32*32-1:0] state_matrix(input int count, input bit backwards);
    logic [31:0]       column;
    logic [32*32-1:0]  rows;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = backwards ? byte_steps_back(32'd1 << i, count) : byte_steps(32'd1 << i, count);
      for (int o = 0; o < 32; o++) begin
        rows[32 * o + i] = column[o];
      end
    end
    return rows;
  endfunction

  localparam logic [32*256-1:0] DATA_MATRIX  = data_matrix();
  localparam logic [32*32-1:0]  STATE_MATRIX = state_matrix(32, 1'b0);
  localparam logic [31:0]       INIT_TERM    = byte_steps(32'hFFFF_FFFF, 32);

  // ==========================================================================
  // Stage 1: byte mask and data term
  // ==========================================================================

  logic [255:0] masked_data;
  logic [31:0]  data_term;

  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign masked_data[8*i +: 8] = (6'(i) < in_bytes) ? in_data[8*i +: 8] : 8'd0;
  end

  for (genvar o = 0; o < 32; o++) begin : g_data_row
    assign data_term[o] = ^(masked_data & DATA_MATRIX[256*o +: 256]);
  end

  logic                 term_valid;
  logic                 term_crc;
  logic                 term_first;
  logic [5:0]           term_bytes;
  logic [31:0]          term_q;
  logic [TAG_WIDTH-1:0] term_tag;
  logic [255:0]         term_data;
  logic                 term_gclk;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      term_crc   <= in_crc;
      term_first <= in_first;
      term_bytes <= in_bytes;
      term_q     <= data_term;
      term_tag   <= in_tag;
    end
  end

  ddp_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (reset || (advance && in_valid && in_crc)),
    .test_enable (scan_en),
    .gated_clk   (term_gclk)
  );

  always_ff @(posedge term_gclk) begin
    term_data <= masked_data;
  end

  // ==========================================================================
  // Stage 2: register update
  // ==========================================================================

  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] state_next;

  for (genvar o = 0; o < 32; o++) begin : g_state_row
    assign state_term[o] = ^(state & STATE_MATRIX[32*o +: 32]);
  end

  assign state_next = (term_first ? INIT_TERM : state_term) ^ term_q;

  always_ff @(posedge clk) begin
    if (advance && term_valid && term_crc) begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Stages 3 to 5: remove the zero padding
  // ==========================================================================

  // The last beat was run over 32 bytes, so the register is moved back by
  // its zero padding (32 minus the byte count), two binary steps per stage.
  localparam int STAGES = 4;

  logic [STAGES-1:0]                 stage_valid;
  logic [STAGES-1:0]                 stage_crc;
  logic [STAGES-1:0][5:0]            stage_bytes;
  logic [STAGES-1:0][31:0]           stage_crc_value;
  logic [STAGES-1:0][TAG_WIDTH-1:0]  stage_tag;
  logic [STAGES-1:0][255:0]          stage_data;
  logic [STAGES-1:0][31:0]           stage_input;
  logic [STAGES-2:0][31:0]           stage_output;
  logic [STAGES-1:0]                 stage_gclk;

  assign stage_input[0] = state_next;

  for (genvar g = 1; g < STAGES; g++) begin : g_unpad
    localparam logic [32*32-1:0] BACK_LOW = state_matrix(1 << (2 * g - 2), 1'b1);

    logic [4:0]  padding;
    logic [31:0] value;
    logic [31:0] low_term;
    logic [31:0] after_low;

    assign padding = 5'(6'd32 - stage_bytes[g-1]);
    assign value   = stage_crc_value[g-1];

    for (genvar o = 0; o < 32; o++) begin : g_row
      assign low_term[o] = ^(value & BACK_LOW[32*o +: 32]);
    end

    assign after_low = padding[2*g-2] ? low_term : value;

    if (2 * g - 1 < 5) begin : g_high
      localparam logic [32*32-1:0] BACK_HIGH = state_matrix(1 << (2 * g - 1), 1'b1);

      logic [31:0] high_term;

      for (genvar o = 0; o < 32; o++) begin : g_row
        assign high_term[o] = ^(after_low & BACK_HIGH[32*o +: 32]);
      end

      assign stage_output[g-1] = padding[2*g-1] ? high_term : after_low;
    end else begin : g_last
      assign stage_output[g-1] = after_low;
    end

    assign stage_input[g] = stage_output[g-1];
  end

  for (genvar g = 0; g < STAGES; g++) begin : g_stage
    logic                 previous_valid;
    logic                 previous_crc;
    logic [5:0]           previous_bytes;
    logic [TAG_WIDTH-1:0] previous_tag;
    logic [255:0]         previous_data;

    if (g == 0) begin : g_first
      assign previous_valid = term_valid;
      assign previous_crc   = term_crc;
      assign previous_bytes = term_bytes;
      assign previous_tag   = term_tag;
      assign previous_data  = term_data;
    end else begin : g_next
      assign previous_valid = stage_valid[g-1];
      assign previous_crc   = stage_crc[g-1];
      assign previous_bytes = stage_bytes[g-1];
      assign previous_tag   = stage_tag[g-1];
      assign previous_data  = stage_data[g-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[g] <= 1'b0;
      end else if (advance) begin
        stage_valid[g] <= previous_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && previous_valid) begin
        stage_crc[g]       <= previous_crc;
        stage_bytes[g]     <= previous_bytes;
        stage_tag[g]       <= previous_tag;
        stage_crc_value[g] <= stage_input[g];
      end
    end

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (advance && previous_valid && previous_crc)),
      .test_enable (scan_en),
      .gated_clk   (stage_gclk[g])
    );

    logic [255:0] data_q;

    always_ff @(posedge stage_gclk[g]) begin
      data_q <= previous_data;
    end

    assign stage_data[g] = data_q;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign out_valid = stage_valid[STAGES-1];
  assign out_crc   = stage_crc[STAGES-1];
  assign out_bytes = stage_bytes[STAGES-1];
  assign out_data  = stage_data[STAGES-1];
  assign out_tag   = stage_tag[STAGES-1];
  assign out_fcs   = ~stage_crc_value[STAGES-1];

endmodule
