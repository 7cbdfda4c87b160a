// -----------------------------------------------------------------------------
// stubcomp_budget.sv
// Length sums, frame fill and table choice
// -----------------------------------------------------------------------------

module stubcomp_budget
  import stubcomp_pkg::*;
#(
  parameter int NUM_TABLES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [NUM_LANES-1:0]          en_valid,
  input  logic [NUM_LANES*LEN_BITS-1:0] en_len,
  input  cycle_tag_t                    rq_tag,
  // THRESHOLDi at or above NUM_TABLES is not a register and is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7*16-1:0]               thresholds,
  /* verilator lint_on UNUSEDSIGNAL */
  // Named after CONTROL.override, harmless in the generated C++
  /* verilator lint_off SYMRSVDWORD */
  input  logic                          override,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [2:0]                    override_table,
  input  logic                          start,
  input  logic                          reload,
  output logic [2:0]                    sel_table,
  output logic [2:0]                    en_table,
  output cycle_tag_t                    en_tag
);

  localparam int CROSSING_BITS = 10;
  localparam int FILL_BITS     = 13;
  localparam int LIMITS        = NUM_TABLES - 1;

  function automatic logic [CROSSING_BITS-1:0] csa_sum(
    input logic [CROSSING_BITS-1:0] a,
    input logic [CROSSING_BITS-1:0] b,
    input logic [CROSSING_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [CROSSING_BITS-1:0] csa_carry(
    input logic [CROSSING_BITS-1:0] a,
    input logic [CROSSING_BITS-1:0] b,
    input logic [CROSSING_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [NUM_LANES-1:0][LEN_BITS-1:0] length;
  logic [CROSSING_BITS-1:0]           term [9];
  logic [CROSSING_BITS-1:0]           layer1 [6];
  logic [CROSSING_BITS-1:0]           layer2 [4];
  logic [CROSSING_BITS-1:0]           layer3 [3];
  logic [CROSSING_BITS-1:0]           layer4 [2];
  logic [CROSSING_BITS-1:0]           crossing_length;
  logic                               s1_last;
  logic [2:0]                         s1_crossing;
  logic                               counted;
  logic [FILL_BITS-1:0]               fill_part;
  logic [FILL_BITS-1:0]               crossing_part;
  logic [FILL_BITS-1:0]               fill_sum;
  logic [FILL_BITS-1:0]               fill;
  logic [LIMITS-1:0]                  reached_next;
  logic [LIMITS-1:0]                  reached;
  logic                               s2_last;
  logic                               s2_slot;
  logic [2:0]                         reached_count;
  logic [2:0]                         override_choice;
  logic [2:0]                         choice;
  logic [1:0][2:0]                    slot;

  assign length = en_len;

  // ---------------------------------------------------------------------------
  // Stage 1: crossing length
  // ---------------------------------------------------------------------------

  // Nine operands reduced by carry-save layers, one carry-propagate add
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      term[lane] = en_valid[lane] ? CROSSING_BITS'(length[lane]) : '0;
    end
    term[8] = en_tag.crossing_first ? '0 : crossing_length;
  end

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      layer1[2*group]   = csa_sum(term[3*group], term[3*group+1], term[3*group+2]);
      layer1[2*group+1] = csa_carry(term[3*group], term[3*group+1], term[3*group+2]);
    end
    layer2[0] = csa_sum(layer1[0], layer1[1], layer1[2]);
    layer2[1] = csa_carry(layer1[0], layer1[1], layer1[2]);
    layer2[2] = csa_sum(layer1[3], layer1[4], layer1[5]);
    layer2[3] = csa_carry(layer1[3], layer1[4], layer1[5]);
    layer3[0] = csa_sum(layer2[0], layer2[1], layer2[2]);
    layer3[1] = csa_carry(layer2[0], layer2[1], layer2[2]);
    layer3[2] = layer2[3];
    layer4[0] = csa_sum(layer3[0], layer3[1], layer3[2]);
    layer4[1] = csa_carry(layer3[0], layer3[1], layer3[2]);
  end

  always_ff @(posedge clk) begin
    crossing_length <= layer4[0] + layer4[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_last     <= 1'b0;
      s1_crossing <= 3'd0;
    end else begin
      s1_last     <= en_tag.crossing_last;
      s1_crossing <= en_tag.crossing;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: frame fill and threshold compare
  // ---------------------------------------------------------------------------

  // Crossing x sets the table of crossing x + 2. For x of 6 and 7 that is a
  // crossing of the next frame, whose fill is 0. Outside the end of a
  // crossing the compare also sees a fill of 0, which is what start and the
  // reload while waiting load.
  assign counted       = s1_last & ~(s1_crossing[2] & s1_crossing[1]);
  assign fill_part     = (counted && s1_crossing != 3'd0) ? fill : '0;
  assign crossing_part = counted ? FILL_BITS'(crossing_length) : '0;
  assign fill_sum      = fill_part + crossing_part;

  // fill_part + crossing_part >= THRESHOLDi taken as the carry out of
  // fill_part + crossing_part + ~THRESHOLDi + 1 after one carry-save layer
  for (genvar limit = 0; limit < LIMITS; limit++) begin : gen_compare
    logic [15:0] threshold_inverse;
    logic [15:0] partial_sum;
    logic [15:0] partial_carry;
    // Only the carry out is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign threshold_inverse = ~thresholds[16*limit +: 16];
    assign partial_sum       = 16'(fill_part) ^ 16'(crossing_part) ^ threshold_inverse;
    assign partial_carry     = (16'(fill_part) & 16'(crossing_part))
                             | (16'(fill_part) & threshold_inverse)
                             | (16'(crossing_part) & threshold_inverse);
    assign total             = {1'b0, partial_sum} + {partial_carry, 1'b1};
    assign reached_next[limit] = total[16];
  end

  always_ff @(posedge clk) begin
    if (s1_last) begin
      fill <= fill_sum;
    end
  end

  // No reset here: the compare is loaded in every cycle, also during a core
  // reset, so a start right after the reset still finds the choice for an
  // empty frame.
  always_ff @(posedge clk) begin
    reached <= reached_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_last <= 1'b0;
      s2_slot <= 1'b0;
    end else begin
      s2_last <= s1_last;
      s2_slot <= s1_crossing[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: table choice into the slot of crossing x + 2
  // ---------------------------------------------------------------------------

  always_comb begin
    reached_count = 3'd0;
    for (int limit = 0; limit < LIMITS; limit++) begin
      reached_count = reached_count + 3'(reached[limit]);
    end
  end

  if (NUM_TABLES < MAX_TABLES) begin : gen_clamp
    assign override_choice = (override_table > 3'(LIMITS)) ? 3'(LIMITS) : override_table;
  end else begin : gen_no_clamp
    assign override_choice = override_table;
  end

  assign choice = override ? override_choice : reached_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (start || reload) begin
      slot[0] <= choice;
      slot[1] <= choice;
    end else if (s2_last) begin
      slot[s2_slot] <= choice;
    end
  end

  // ---------------------------------------------------------------------------
  // Table of the cycle being encoded
  // ---------------------------------------------------------------------------

  assign sel_table = slot[rq_tag.crossing[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_table <= 3'd0;
      en_tag   <= '0;
    end else begin
      en_table <= sel_table;
      en_tag   <= rq_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The reset only disables the check below
  /* verilator lint_off SYNCASYNCNET */
  if (NUM_TABLES < MAX_TABLES) begin : gen_table_range
    table_range : assert property (
      @(posedge clk) disable iff (!rst_n)
      sel_table < 3'(NUM_TABLES)
    );
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
