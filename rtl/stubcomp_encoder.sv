// -----------------------------------------------------------------------------
// stubcomp_encoder.sv
// Variable-length word encoder with adaptive escape suffix
// -----------------------------------------------------------------------------

module stubcomp_encoder
  import stubcomp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Re-quantized stub
  input  logic                         rq_valid,
  input  logic                         rq_perr,
  input  logic [2:0]                   rq_width,
  input  logic [7:0]                   rq_pos,
  input  logic [3:0]                   rq_pos_len,
  input  logic                         rq_sign,
  input  logic [4:0]                   rq_mag,
  input  logic                         rq_in_window,
  input  logic [4:0]                   rq_symbol,

  // Selected code table
  input  logic [TABLE_ENTRIES*16-1:0]  table_entries,

  // Kept words for the suffix length
  input  logic                         cp2_kept,
  input  logic                         cp2_escape,
  input  logic [MAG_BITS-1:0]          cp2_mag,
  // Only active, crossing and crossing_last are read
  // verilator lint_off UNUSEDSIGNAL
  input  cycle_tag_t                   cp2_tag,
  // verilator lint_on UNUSEDSIGNAL

  // Word
  output logic                         en_valid,
  output logic                         en_perr,
  output logic [WORD_BITS-1:0]         en_value,
  output logic [LEN_BITS-1:0]          en_len,
  output logic [MAG_BITS-1:0]          en_mag,
  output logic                         en_escape
);

  localparam int ESCAPE_ENTRY = TABLE_ENTRIES - 1;
  localparam int HEAD_BITS    = 14;
  localparam int TAIL_BITS    = 14;
  localparam int CODE_BITS    = 12;
  localparam int LOW_BITS     = CODE_BITS + TAIL_BITS;

  // ---------------------------------------------------------------------------
  // Suffix length
  // ---------------------------------------------------------------------------

  logic [1:0] suffix_length;
  logic [4:0] raise_threshold;
  logic       raise_hit;
  logic       raise_seen;
  logic       raise_now;

  assign raise_threshold = 5'd3 << suffix_length;
  assign raise_hit       = cp2_tag.active & cp2_kept & cp2_escape & (cp2_mag > raise_threshold);
  assign raise_now       = raise_seen | raise_hit;

  // The update at crossing_last is not gated by active, so that a frame whose
  // last crossings take no stubs still clears the suffix length for the next
  // frame. Between frames raise_seen stays low, so a stray update there can
  // only keep or clear the length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suffix_length <= 2'd0;
      raise_seen    <= 1'b0;
    end else if (cp2_tag.crossing_last) begin
      raise_seen <= 1'b0;
      if (cp2_tag.crossing[2] & cp2_tag.crossing[1]) begin
        suffix_length <= 2'd0;
      end else if (raise_now && suffix_length != 2'd3) begin
        suffix_length <= suffix_length + 2'd1;
      end
    end else begin
      raise_seen <= raise_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  logic [31:0]          symbol_select;
  logic [15:0]          symbol_entry;
  logic [15:0]          escape_entry;
  logic [3:0]           code_length;
  logic [3:0]           escape_length;
  logic                 code_usable;
  logic                 escape;
  logic [CODE_BITS-1:0] code_mask;
  logic [CODE_BITS-1:0] escape_mask;
  logic [CODE_BITS-1:0] code_value;
  logic [CODE_BITS-1:0] escape_value;

  // The symbol is ready at the start of the cycle and the table arrives late,
  // so the lookup is a decoded AND-OR rather than a mux tree on the symbol.
  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      symbol_select[entry] = rq_symbol == 5'(entry);
    end
  end

  always_comb begin
    symbol_entry = '0;
    for (int entry = 0; entry < 32; entry++) begin
      symbol_entry = symbol_entry | (table_entries[16*entry +: 16] & {16{symbol_select[entry]}});
    end
  end

  assign escape_entry = table_entries[16*ESCAPE_ENTRY +: 16];

  // Lengths 13 to 15 are reserved: a symbol with one is escaped, and an
  // escape codeword with one is sent as 12 bits
  assign code_length   = symbol_entry[15:12];
  assign code_usable   = (code_length != 4'd0) & (code_length <= 4'd12);
  assign escape_length = (escape_entry[15:12] > 4'd12) ? 4'd12 : escape_entry[15:12];
  assign escape        = ~rq_in_window | ~code_usable;

  // Code bits above the length are ignored
  assign code_mask    = CODE_BITS'((13'd1 << code_length) - 13'd1);
  assign escape_mask  = CODE_BITS'((13'd1 << escape_length) - 13'd1);
  assign code_value   = symbol_entry[CODE_BITS-1:0] & code_mask;
  assign escape_value = escape_entry[CODE_BITS-1:0] & escape_mask;

  // ---------------------------------------------------------------------------
  // Lane, width and position
  // ---------------------------------------------------------------------------

  logic [HEAD_BITS-1:0] head_value;
  logic [3:0]           head_length;
  logic [2:0]           lane_number;

  assign lane_number = 3'(LANE);
  assign head_value  = ({8'd0, lane_number, rq_width} << rq_pos_len) | {6'd0, rq_pos};
  assign head_length = 4'd6 + rq_pos_len;

  // ---------------------------------------------------------------------------
  // Sign and level code
  // ---------------------------------------------------------------------------

  logic [4:0]           prefix_zeros;
  logic                 level_bounded;
  logic [3:0]           level_length;
  logic [4:0]           level_value;
  logic [3:0]           suffix_mask;
  logic [TAIL_BITS-1:0] tail_value;
  logic [3:0]           tail_length;

  // Prefix of k zeros and a one, then sl bits of the magnitude. From k = 8 on
  // the prefix stops at eight zeros and the magnitude follows in 5 bits.
  assign prefix_zeros  = rq_mag >> suffix_length;
  assign level_bounded = prefix_zeros[4] | prefix_zeros[3];
  assign suffix_mask   = 4'((5'd1 << suffix_length) - 5'd1);

  always_comb begin
    if (level_bounded) begin
      level_length = 4'd13;
      level_value  = rq_mag;
    end else begin
      level_length = {1'b0, prefix_zeros[2:0]} + 4'd1 + {2'b00, suffix_length};
      level_value  = (5'd1 << suffix_length) | {1'b0, rq_mag[3:0] & suffix_mask};
    end
  end

  assign tail_value  = ({13'd0, rq_sign} << level_length) | {9'd0, level_value};
  assign tail_length = level_length + 4'd1;

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  // Both kinds of word are lane, width and position shifted over a low part:
  // the code, or the escape codeword, sign and level code.
  logic [4:0]           escape_low_length;
  logic [LOW_BITS-1:0]  escape_low;
  logic [4:0]           low_length;
  logic [LOW_BITS-1:0]  low_value;
  logic [WORD_BITS-1:0] word_value;
  logic [LEN_BITS-1:0]  word_length;

  assign escape_low_length = {1'b0, escape_length} + {1'b0, tail_length};
  assign escape_low        = (LOW_BITS'(escape_value) << tail_length) | LOW_BITS'(tail_value);

  assign low_length  = escape ? escape_low_length : {1'b0, code_length};
  assign low_value   = escape ? escape_low : LOW_BITS'(code_value);
  assign word_value  = (WORD_BITS'(head_value) << low_length) | WORD_BITS'(low_value);
  assign word_length = LEN_BITS'(head_length) + LEN_BITS'(low_length);

  // ---------------------------------------------------------------------------
  // EN stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_valid <= 1'b0;
      en_perr  <= 1'b0;
    end else begin
      en_valid <= rq_valid;
      en_perr  <= rq_perr;
    end
  end

  always_ff @(posedge clk) begin
    en_value  <= word_value;
    en_len    <= word_length;
    en_mag    <= rq_mag;
    en_escape <= escape;
  end

endmodule
