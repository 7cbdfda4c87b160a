// -----------------------------------------------------------------------------
// stubcomp_decoder_pkg.sv
// Frame decoder for the stub compressor testbench
// -----------------------------------------------------------------------------

package stubcomp_decoder_pkg;

  import stubcomp_model_pkg::*;

  typedef struct {
    int       crossing;
    int       lane;
    int       width;
    int       position_step;
    bit [7:0] quantized;
    bit       sign;
    int       magnitude;
    bit       escape;
    int       suffix;
    int       length;
    int       first_bit;
  } decoded_t;

  // The decoder sees the frame bits, the header and the configuration only
  class frame_decoder;
    bit [383:0] bits;
    int         at;
    string      error;
    bit [7:0]   number;
    int         dropped;
    int         table_index [CROSSINGS];
    int         kept_count  [CROSSINGS];
    int         suffix      [CROSSINGS][LANES];
    decoded_t   words[$];

    function bit read_bit();
      bit value;
      if (at >= FRAME_BITS) begin
        if (error == "")
          error = "word runs past the end of the frame";
        return 0;
      end
      value = bits[FRAME_BITS - 1 - at];
      at++;
      return value;
    endfunction

    function int read(int count);
      int value = 0;
      for (int i = 0; i < count; i++)
        value = (value << 1) | int'(read_bit());
      return value;
    endfunction

    // Symbol index, 32 for the escape codeword, -1 when nothing matches
    function int read_code(model_config cfg, int table_index);
      bit [15:0] escape  = cfg.code[table_index][ESCAPE_ENTRY];
      int        value   = 0;
      int        found   = -1;

      for (int length = 0; length <= 12; length++) begin
        if (length > 0)
          value = (value << 1) | int'(read_bit());
        if (escape_length(escape) == length && (length == 0 || value == (int'(escape[11:0]) & ((1 << length) - 1))))
          found = ESCAPE_ENTRY;
        for (int symbol = 0; symbol < 32; symbol++) begin
          bit [15:0] entry = cfg.code[table_index][symbol];
          if (code_length(entry) == length && length >= 1 && length <= 12 &&
              value == (int'(entry[11:0]) & ((1 << length) - 1))) begin
            if (found >= 0) begin
              error = $sformatf("table %0d is not prefix-free at length %0d", table_index, length);
              return -1;
            end
            found = symbol;
          end
        end
        if (found >= 0)
          return found;
      end
      return -1;
    endfunction

    function bit table_valid(model_config cfg, int table_index);
      if (code_length(cfg.code[table_index][ESCAPE_ENTRY]) != 0)
        return 1;
      for (int symbol = 0; symbol < 32; symbol++) begin
        int length = code_length(cfg.code[table_index][symbol]);
        if (length >= 1 && length <= 12)
          return 0;
      end
      return 1;
    endfunction

    function bit decode(bit [15:0] data [FRAME_WORDS], model_config cfg);
      words.delete();
      error = "";
      for (int w = 0; w < FRAME_WORDS; w++)
        bits[383 - 16 * w -: 16] = data[w];

      // Header
      number  = bits[383:376];
      dropped = int'(bits[375:368]);
      for (int x = 0; x < CROSSINGS; x++) begin
        table_index[x] = int'(bits[367 - 8 * x -: 3]);
        kept_count[x]  = int'(bits[364 - 8 * x -: 5]);
        if (table_index[x] >= cfg.num_tables) begin
          error = $sformatf("crossing %0d names table %0d of %0d", x, table_index[x], cfg.num_tables);
          return 0;
        end
        if (kept_count[x] > 24) begin
          error = $sformatf("crossing %0d keeps %0d words", x, kept_count[x]);
          return 0;
        end
      end

      at = HEADER_BITS;
      for (int x = 0; x < CROSSINGS; x++) begin

        // Suffix length from the kept escapes two crossings back
        for (int lane = 0; lane < LANES; lane++) begin
          int previous;
          bit raise = 0;
          if (x < 2) begin
            suffix[x][lane] = 0;
            continue;
          end
          previous = suffix[x - 1][lane];
          foreach (words[i])
            if (words[i].crossing == x - 2 && words[i].lane == lane && words[i].escape &&
                words[i].magnitude > (3 << previous))
              raise = 1;
          suffix[x][lane] = (raise && previous < 3) ? previous + 1 : previous;
        end

        if (kept_count[x] > 0 && !table_valid(cfg, table_index[x])) begin
          error = $sformatf("table %0d has no escape codeword but coded symbols", table_index[x]);
          return 0;
        end

        for (int k = 0; k < kept_count[x]; k++) begin
          decoded_t  word;
          bit [15:0] entry;
          int        zone;
          int        code;

          word.crossing  = x;
          word.first_bit = at;
          word.lane      = read(3);
          word.width     = read(3);
          zone           = read(6);
          entry          = cfg.window[word.lane][{zone[5:0], word.width[2:0]}];
          if (!entry_parity_ok(entry)) begin
            error = $sformatf("word at bit %0d uses window entry %0d of lane %0d, which fails parity",
                              word.first_bit, {zone[5:0], word.width[2:0]}, word.lane);
            return 0;
          end
          word.position_step = entry_position_step(entry);
          word.quantized     = 8'((zone << (2 - word.position_step)) | read(2 - word.position_step));
          word.suffix        = suffix[x][word.lane];

          code = read_code(cfg, table_index[x]);
          if (code < 0) begin
            if (error == "")
              error = $sformatf("no codeword of table %0d at bit %0d", table_index[x], at);
            return 0;
          end

          if (code == ESCAPE_ENTRY) begin
            int zeros = 0;
            word.escape = 1;
            word.sign   = read_bit();
            while (zeros < 8 && read_bit() == 1'b0)
              zeros++;
            if (zeros == 8) begin
              word.magnitude = read(5);
              if ((word.magnitude >> word.suffix) < 8) begin
                error = $sformatf("level code at bit %0d uses the long form for magnitude %0d",
                                  word.first_bit, word.magnitude);
                return 0;
              end
            end else begin
              word.magnitude = (zeros << word.suffix) | read(word.suffix);
            end
            if (word.sign && word.magnitude == 0) begin
              error = $sformatf("escape at bit %0d has a negative zero", word.first_bit);
              return 0;
            end
          end else begin
            int bend = int'($signed(5'(code)));
            word.escape    = 0;
            word.sign      = bend < 0;
            word.magnitude = (bend < 0) ? -bend : bend;
            if (word.magnitude > 15) begin
              error = $sformatf("coded symbol %0d at bit %0d is never in a window", code, word.first_bit);
              return 0;
            end
          end

          word.length = at - word.first_bit;
          if (error != "")
            return 0;
          words.push_back(word);
        end
      end

      // Unused tail
      for (int i = at; i < FRAME_BITS; i++)
        if (bits[FRAME_BITS - 1 - i]) begin
          error = $sformatf("tail bit %0d is set after the last word at bit %0d", i, at);
          return 0;
        end
      return 1;
    endfunction
  endclass

endpackage
