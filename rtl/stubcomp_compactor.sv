// -----------------------------------------------------------------------------
// stubcomp_compactor.sv
// Bend ranking, drop decision and merge tree
// -----------------------------------------------------------------------------

module stubcomp_compactor
  import stubcomp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_LANES-1:0]           en_valid,
  input  logic [NUM_LANES-1:0]           en_perr,
  input  logic [NUM_LANES*WORD_BITS-1:0] en_value,
  input  logic [NUM_LANES*LEN_BITS-1:0]  en_len,
  input  logic [NUM_LANES*MAG_BITS-1:0]  en_mag,
  input  logic [NUM_LANES-1:0]           en_escape,
  input  cycle_tag_t                     en_tag,
  input  logic [2:0]                     en_table,
  output logic [NUM_LANES-1:0]           cp2_kept,
  output logic [NUM_LANES-1:0]           cp2_escape,
  output logic [NUM_LANES*MAG_BITS-1:0]  cp2_mag,
  output cycle_tag_t                     cp2_tag,
  output logic [3:0]                     cp2_dropped,
  output logic [PAYLOAD_BITS-1:0]        fs_bits,
  output logic [8:0]                     fs_free,
  output cycle_tag_t                     fs_tag,
  output logic [3:0]                     fs_kept,
  output logic [3:0]                     fs_dropped,
  output logic [2:0]                     fs_table
);

  localparam int PAIRS    = NUM_LANES * (NUM_LANES - 1) / 2;
  localparam int SUM_BITS = 9;

  // Bit of the order vector for lanes first < second
  function automatic int pair(input int first, input int second);
    return second * (second - 1) / 2 + first;
  endfunction

  // Word ahead ranks before word behind
  function automatic logic ranks_before(
    input logic [PAIRS-1:0] order,
    input int               ahead,
    input int               behind
  );
    if (ahead < behind) begin
      return order[pair(ahead, behind)];
    end
    return ~order[pair(behind, ahead)];
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_sum(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_carry(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [3:0] count_ones(input logic [NUM_LANES-1:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      count = count + 4'(bits[lane]);
    end
    return count;
  endfunction

  logic [NUM_LANES-1:0][WORD_BITS-1:0] value;
  logic [NUM_LANES-1:0][LEN_BITS-1:0]  length;
  logic [NUM_LANES-1:0][MAG_BITS-1:0]  magnitude;

  assign value     = en_value;
  assign length    = en_len;
  assign magnitude = en_mag;

  // ---------------------------------------------------------------------------
  // CP1: rank and length sums in rank order
  // ---------------------------------------------------------------------------

  logic [PAIRS-1:0]                    order_next;
  logic [NUM_LANES-1:0][SUM_BITS-1:0]  valid_length;
  logic [NUM_LANES-1:0][SUM_BITS-1:0]  sum_next;

  logic [PAIRS-1:0]                    cp1_order;
  logic [NUM_LANES-1:0][SUM_BITS-1:0]  cp1_sum;
  logic [NUM_LANES-1:0]                cp1_valid;
  logic [NUM_LANES-1:0]                cp1_perr;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] cp1_value;
  logic [NUM_LANES-1:1][LEN_BITS-1:0]  cp1_length;
  logic [NUM_LANES*MAG_BITS-1:0]       cp1_mag;
  logic [NUM_LANES-1:0]                cp1_escape;
  cycle_tag_t                          cp1_tag;
  logic [2:0]                          cp1_table;

  // Key {magnitude, lane}: on equal magnitude the lower lane ranks first
  for (genvar behind = 1; behind < NUM_LANES; behind++) begin : gen_order
    for (genvar ahead = 0; ahead < behind; ahead++) begin : gen_pair
      assign order_next[pair(ahead, behind)] = magnitude[ahead] <= magnitude[behind];
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_valid_length
    assign valid_length[lane] = en_valid[lane] ? SUM_BITS'(length[lane]) : '0;
  end

  // Own length plus the valid lengths ranked before, in carry-save layers
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_sum
    logic [SUM_BITS-1:0] term [NUM_LANES];
    logic [SUM_BITS-1:0] layer1 [6];
    logic [SUM_BITS-1:0] layer2 [4];
    logic [SUM_BITS-1:0] layer3 [3];
    logic [SUM_BITS-1:0] layer4 [2];

    always_comb begin
      for (int other = 0; other < NUM_LANES; other++) begin
        if (other == lane) begin
          term[other] = SUM_BITS'(length[lane]);
        end else if (ranks_before(order_next, other, lane)) begin
          term[other] = valid_length[other];
        end else begin
          term[other] = '0;
        end
      end
    end

    always_comb begin
      layer1[0] = csa_sum(term[0], term[1], term[2]);
      layer1[1] = csa_carry(term[0], term[1], term[2]);
      layer1[2] = csa_sum(term[3], term[4], term[5]);
      layer1[3] = csa_carry(term[3], term[4], term[5]);
      layer1[4] = term[6];
      layer1[5] = term[7];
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

    assign sum_next[lane] = layer4[0] + layer4[1];
  end

  always_ff @(posedge clk) begin
    cp1_order  <= order_next;
    cp1_sum    <= sum_next;
    cp1_value  <= value;
    cp1_length <= length[NUM_LANES-1:1];
    cp1_mag    <= en_mag;
    cp1_escape <= en_escape;
    cp1_table  <= en_table;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp1_valid <= '0;
      cp1_perr  <= '0;
      cp1_tag   <= '0;
    end else begin
      cp1_valid <= en_valid;
      cp1_perr  <= en_perr;
      cp1_tag   <= en_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // CP2: drop decision and free bits
  // ---------------------------------------------------------------------------

  logic [SUM_BITS-1:0]                 free_bits;
  logic [SUM_BITS-1:0]                 free_now;
  logic [SUM_BITS-1:0]                 free_next;
  logic [NUM_LANES-1:0][SUM_BITS:0]    margin;
  logic [NUM_LANES-1:0]                kept;
  logic [NUM_LANES-1:0]                last_kept;

  logic [NUM_LANES-1:0][WORD_BITS-1:0] cp2_value;
  logic [NUM_LANES-1:1][LEN_BITS-1:0]  cp2_length;
  logic [3:0]                          cp2_count;
  logic [2:0]                          cp2_table;

  // The rank-order sums rise with rank, so the kept words are a prefix of
  // the rank order and the free bits after the cycle are the margin of the
  // last kept word.
  assign free_now = cp1_tag.frame_first ? SUM_BITS'(PAYLOAD_BITS) : free_bits;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_keep
    logic [NUM_LANES-1:0] kept_after;

    assign margin[lane] = {1'b0, free_now} - {1'b0, cp1_sum[lane]};
    assign kept[lane]   = cp1_valid[lane] & ~margin[lane][SUM_BITS];

    for (genvar other = 0; other < NUM_LANES; other++) begin : gen_after
      if (other == lane) begin : gen_self
        assign kept_after[other] = 1'b0;
      end else begin : gen_other
        assign kept_after[other] = kept[other] & ranks_before(cp1_order, lane, other);
      end
    end

    assign last_kept[lane] = kept[lane] & ~|kept_after;
  end

  always_comb begin
    free_next = (kept == '0) ? free_now : '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      free_next = free_next | ({SUM_BITS{last_kept[lane]}} & margin[lane][SUM_BITS-1:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_bits   <= SUM_BITS'(PAYLOAD_BITS);
      cp2_kept    <= '0;
      cp2_tag     <= '0;
      cp2_dropped <= 4'd0;
      cp2_count   <= 4'd0;
    end else begin
      free_bits   <= free_next;
      cp2_kept    <= kept;
      cp2_tag     <= cp1_tag;
      cp2_dropped <= count_ones((cp1_valid & ~kept) | cp1_perr);
      cp2_count   <= count_ones(kept);
    end
  end

  // Dropped words leave the merge with no bits. The length of lane 0 sets
  // no shift, so it is not carried.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      cp2_value[lane] <= kept[lane] ? cp1_value[lane] : '0;
    end
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      cp2_length[lane] <= kept[lane] ? cp1_length[lane] : '0;
    end
    cp2_escape <= cp1_escape;
    cp2_mag    <= cp1_mag;
    cp2_table  <= cp1_table;
  end

  // ---------------------------------------------------------------------------
  // CP3: merge tree, first two levels
  // ---------------------------------------------------------------------------

  // Words stay right-aligned through the tree: the earlier lane is shifted
  // up by the length of the later one.
  logic [3:0][2*WORD_BITS-1:0] pair_value;
  logic [6:0]                  pair1_length;
  logic [6:0]                  pair2_length;
  logic [6:0]                  pair3_length;
  logic [1:0][4*WORD_BITS-1:0] quad_value;

  logic [1:0][4*WORD_BITS-1:0] cp3_quad;
  logic [7:0]                  cp3_quad1_length;
  cycle_tag_t                  cp3_tag;
  logic [SUM_BITS-1:0]         cp3_free;
  logic [3:0]                  cp3_kept;
  logic [3:0]                  cp3_dropped;
  logic [2:0]                  cp3_table;

  for (genvar index = 0; index < 4; index++) begin : gen_pair_merge
    assign pair_value[index] = ((2*WORD_BITS)'(cp2_value[2*index]) << cp2_length[2*index+1])
                             | (2*WORD_BITS)'(cp2_value[2*index+1]);
  end

  assign pair1_length = 7'(cp2_length[2]) + 7'(cp2_length[3]);
  assign pair2_length = 7'(cp2_length[4]) + 7'(cp2_length[5]);
  assign pair3_length = 7'(cp2_length[6]) + 7'(cp2_length[7]);

  assign quad_value[0] = ((4*WORD_BITS)'(pair_value[0]) << pair1_length)
                       | (4*WORD_BITS)'(pair_value[1]);
  assign quad_value[1] = ((4*WORD_BITS)'(pair_value[2]) << pair3_length)
                       | (4*WORD_BITS)'(pair_value[3]);

  always_ff @(posedge clk) begin
    cp3_quad         <= quad_value;
    cp3_quad1_length <= 8'(pair2_length) + 8'(pair3_length);
    cp3_table        <= cp2_table;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp3_tag     <= '0;
      cp3_free    <= SUM_BITS'(PAYLOAD_BITS);
      cp3_kept    <= 4'd0;
      cp3_dropped <= 4'd0;
    end else begin
      cp3_tag     <= cp2_tag;
      cp3_free    <= free_bits;
      cp3_kept    <= cp2_count;
      cp3_dropped <= cp2_dropped;
    end
  end

  // ---------------------------------------------------------------------------
  // CP4: merge tree, last level
  // ---------------------------------------------------------------------------

  // A cycle never keeps more than PAYLOAD_BITS bits, so the merged words fit
  // the payload width.
  always_ff @(posedge clk) begin
    fs_bits  <= (PAYLOAD_BITS'(cp3_quad[0]) << cp3_quad1_length) | PAYLOAD_BITS'(cp3_quad[1]);
    fs_table <= cp3_table;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_tag     <= '0;
      fs_free    <= SUM_BITS'(PAYLOAD_BITS);
      fs_kept    <= 4'd0;
      fs_dropped <= 4'd0;
    end else begin
      fs_tag     <= cp3_tag;
      fs_free    <= cp3_free;
      fs_kept    <= cp3_kept;
      fs_dropped <= cp3_dropped;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The reset only disables the checks below
  /* verilator lint_off SYNCASYNCNET */

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_word_check
    word_length : assert property (
      @(posedge clk) disable iff (!rst_n)
      !en_valid[lane] || length[lane] <= LEN_BITS'(WORD_BITS)
    );

    word_aligned : assert property (
      @(posedge clk) disable iff (!rst_n)
      !en_valid[lane] || (value[lane] >> length[lane]) == '0
    );
  end

  free_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    free_bits <= SUM_BITS'(PAYLOAD_BITS)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
