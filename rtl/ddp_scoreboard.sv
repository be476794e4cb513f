// ============================================================================
// ddp_scoreboard.sv  Table updates not yet seen by a lookup read
// ============================================================================

module ddp_scoreboard #(
  parameter int ENTRIES = 2
) (
  input  logic                     clk,
  input  logic                     reset,

  // New update at the end of each read slot
  input  logic                     shift,
  input  logic                     update_valid,
  input  logic [7:0]               update_set,
  input  logic [7:0]               update_ways,
  input  logic [46:0]              update_tag,
  input  logic [15:0]              update_stamp,

  // Write of the next write slot (entry 0)
  output logic [7:0]               write_ways,
  output logic [7:0]               write_set,
  output logic [63:0]              write_word,

  // Compare against the lookup in its compare cycle
  input  logic [7:0]               lookup_set,
  input  logic [46:0]              lookup_tag,
  input  logic [15:0]              now,
  input  logic [14:0]              window,
  output logic [ENTRIES-1:0][7:0]  forward_ways,
  output logic [ENTRIES-1:0]       forward_hit,
  output logic [ENTRIES-1:0]       forward_live,
  output logic [ENTRIES-1:0][14:0] forward_age
);

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][7:0]   entry_set;
  logic [ENTRIES-1:0][7:0]   entry_ways;
  logic [ENTRIES-1:0][46:0]  entry_tag;
  logic [ENTRIES-1:0][15:0]  entry_stamp;
  logic [ENTRIES-1:0][15:0]  entry_age;

  // ==========================================================================
  // Update history, newest in entry 0
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (shift) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], update_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      entry_set   <= {entry_set[ENTRIES-2:0], update_set};
      entry_ways  <= {entry_ways[ENTRIES-2:0], update_ways};
      entry_tag   <= {entry_tag[ENTRIES-2:0], update_tag};
      entry_stamp <= {entry_stamp[ENTRIES-2:0], update_stamp};
    end
  end

  assign write_ways = entry_ways[0] & {8{entry_valid[0]}};
  assign write_set  = entry_set[0];
  assign write_word = {1'b1, entry_tag[0], entry_stamp[0]};

  // ==========================================================================
  // Compare results per entry
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_age[e]    = now - entry_stamp[e];
    assign forward_ways[e] = entry_ways[e] & {8{entry_valid[e] & (entry_set[e] == lookup_set)}};
    assign forward_live[e] = entry_age[e] < {1'b0, window};
    assign forward_hit[e]  = forward_live[e] & (entry_tag[e] == lookup_tag);
    assign forward_age[e]  = entry_age[e][14:0];
  end

endmodule
