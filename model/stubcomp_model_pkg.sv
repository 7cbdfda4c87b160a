// -----------------------------------------------------------------------------
// stubcomp_model_pkg.sv
// Cycle-based reference model of the stub compressor
// -----------------------------------------------------------------------------

package stubcomp_model_pkg;

  // ===========================================================================
  // Sizes and register map
  // ===========================================================================

  localparam int LANES          = 8;
  localparam int WINDOW_ENTRIES = 512;
  localparam int MAX_TABLES     = 8;
  localparam int CODE_ENTRIES   = 33;
  localparam int ESCAPE_ENTRY   = 32;
  localparam int CROSSINGS      = 8;
  localparam int FRAME_CYCLES   = 24;
  localparam int FRAME_WORDS    = 24;
  localparam int FRAME_BITS     = 384;
  localparam int HEADER_BITS    = 80;
  localparam int PAYLOAD_BITS   = 304;
  localparam int FRAME_LATENCY  = 11;

  localparam bit [7:0] REG_ID           = 8'h00;
  localparam bit [7:0] REG_CONTROL      = 8'h01;
  localparam bit [7:0] REG_STATUS       = 8'h02;
  localparam bit [7:0] REG_SRAM_ADDR    = 8'h03;
  localparam bit [7:0] REG_SRAM_DATA    = 8'h04;
  localparam bit [7:0] REG_CODE_ADDR    = 8'h05;
  localparam bit [7:0] REG_CODE_DATA    = 8'h06;
  localparam bit [7:0] REG_THRESHOLD0   = 8'h08;
  localparam bit [7:0] REG_STUB_COUNT   = 8'h10;
  localparam bit [7:0] REG_DROP_COUNT   = 8'h11;
  localparam bit [7:0] REG_PARITY_COUNT = 8'h12;
  localparam bit [7:0] REG_STROBE_COUNT = 8'h13;
  localparam bit [7:0] REG_FRAME_COUNT  = 8'h14;

  localparam bit [15:0] ID_BASE         = 16'h5C01;

  typedef enum int {SEQ_IDLE, SEQ_WAIT, SEQ_RUN} sequencer_state_t;

  typedef bit [LANES-1:0][15:0] stub_set_t;

  // One taken stub and its word
  typedef struct {
    int        frame_cycle;
    int        crossing;
    int        lane;
    bit [7:0]  position;
    int        bend;
    int        width;
    bit [15:0] entry;
    bit        parity_error;
    int        position_step;
    bit [7:0]  quantized;
    bit        sign;
    int        magnitude;
    int        symbol;
    bit        in_window;
    bit        escape;
    int        table_index;
    int        suffix;
    int        length;
    bit [39:0] bits;
    bit        kept;
  } word_t;

  // ===========================================================================
  // Field helpers
  // ===========================================================================

  function automatic bit entry_parity_ok(bit [15:0] entry);
    return (^entry[15:8] == 1'b0) && (^entry[7:0] == 1'b0);
  endfunction

  function automatic bit [15:0] window_entry(int offset, int position_step, int window, int bend_step);
    bit [15:0] entry;
    entry[14:10] = offset[4:0];
    entry[9:8]   = position_step[1:0];
    entry[6:2]   = window[4:0];
    entry[1:0]   = bend_step[1:0];
    entry[15]    = ^entry[14:8];
    entry[7]     = ^entry[6:0];
    return entry;
  endfunction

  function automatic int entry_offset(bit [15:0] entry);
    return int'($signed(entry[14:10]));
  endfunction

  // A position step of 3 acts as 2
  function automatic int entry_position_step(bit [15:0] entry);
    return (entry[9:8] == 2'd3) ? 2 : int'(entry[9:8]);
  endfunction

  function automatic int entry_window(bit [15:0] entry);
    return int'(entry[6:2]);
  endfunction

  function automatic int entry_bend_step(bit [15:0] entry);
    return int'(entry[1:0]);
  endfunction

  function automatic bit [8:0] window_address(bit [7:0] position, int width);
    return {position[7:2], width[2:0]};
  endfunction

  function automatic bit [15:0] code_entry(int length, int value);
    return {length[3:0], value[11:0]};
  endfunction

  function automatic int code_length(bit [15:0] entry);
    return int'(entry[15:12]);
  endfunction

  // Reserved escape lengths are sent as 12 bits
  function automatic int escape_length(bit [15:0] entry);
    return (entry[15:12] > 4'd12) ? 12 : int'(entry[15:12]);
  endfunction

  function automatic int level_length(int magnitude, int suffix);
    return ((magnitude >> suffix) < 8) ? (magnitude >> suffix) + 1 + suffix : 13;
  endfunction

  function automatic int stub_rank_key(int magnitude, int lane);
    return magnitude * 8 + lane;
  endfunction

  // Append the low count bits of value to a right-aligned word
  function automatic void append_bits(ref bit [39:0] bits, ref int length, input longint unsigned value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      bits   = {bits[38:0], value[i]};
      length = length + 1;
    end
  endfunction

  // ===========================================================================
  // Re-quantization and word assembly
  // ===========================================================================

  function automatic void requantize(ref word_t word);
    int corrected;
    int absolute;

    word.parity_error  = !entry_parity_ok(word.entry);
    word.position_step = entry_position_step(word.entry);
    word.quantized     = word.position >> word.position_step;

    corrected      = word.bend - entry_offset(word.entry);
    absolute       = (corrected < 0) ? -corrected : corrected;
    word.magnitude = absolute >> entry_bend_step(word.entry);
    word.sign      = (corrected < 0) && (word.magnitude != 0);
    word.symbol    = (word.sign ? -word.magnitude : word.magnitude) & 31;
    word.in_window = (word.magnitude <= entry_window(word.entry)) && (word.magnitude <= 15);
  endfunction

  function automatic void encode(ref word_t word, input bit [15:0] symbol_entry, input bit [15:0] escape_entry);
    int symbol_length;
    int level;

    symbol_length = code_length(symbol_entry);
    word.escape   = !(word.in_window && symbol_length >= 1 && symbol_length <= 12);
    word.bits     = '0;
    word.length   = 0;

    append_bits(word.bits, word.length, word.lane, 3);
    append_bits(word.bits, word.length, word.width, 3);
    append_bits(word.bits, word.length, word.quantized, 8 - word.position_step);

    if (!word.escape) begin
      append_bits(word.bits, word.length, symbol_entry[11:0], symbol_length);
      return;
    end

    append_bits(word.bits, word.length, escape_entry[11:0], escape_length(escape_entry));
    append_bits(word.bits, word.length, word.sign, 1);

    // Level code
    level = word.magnitude >> word.suffix;
    if (level < 8) begin
      append_bits(word.bits, word.length, 1, level + 1);
      append_bits(word.bits, word.length, word.magnitude, word.suffix);
    end else begin
      append_bits(word.bits, word.length, 0, 8);
      append_bits(word.bits, word.length, word.magnitude, 5);
    end
  endfunction

  // ===========================================================================
  // Configuration
  // ===========================================================================

  class model_config;
    int        num_tables = 4;
    bit [15:0] window      [LANES][WINDOW_ENTRIES];
    bit [15:0] code        [MAX_TABLES][CODE_ENTRIES];
    bit [15:0] threshold   [MAX_TABLES];
    bit        enable;
    bit        override;
    bit [2:0]  table_select;
    bit [7:0]  lane_enable;

    function model_config copy();
      model_config other = new();
      other.num_tables   = num_tables;
      other.window       = window;
      other.code         = code;
      other.threshold    = threshold;
      other.enable       = enable;
      other.override     = override;
      other.table_select = table_select;
      other.lane_enable  = lane_enable;
      return other;
    endfunction

    // Window tables are SRAM and survive the core reset
    function void reset();
      foreach (code[t, e]) code[t][e] = '0;
      foreach (threshold[i]) threshold[i] = '0;
      enable       = 0;
      override     = 0;
      table_select = '0;
      lane_enable  = '0;
    endfunction

    function bit [15:0] control();
      return {lane_enable, 3'b000, table_select, override, enable};
    endfunction

    function int choose_table(int fill);
      int count;
      if (override)
        return (int'(table_select) >= num_tables) ? num_tables - 1 : int'(table_select);
      count = 0;
      for (int i = 1; i < num_tables; i++)
        if (fill >= int'(threshold[i]))
          count++;
      return count;
    endfunction
  endclass

  // ===========================================================================
  // Frame
  // ===========================================================================

  class model_frame;
    bit [7:0]    number;
    longint      start_cycle;
    model_config config_used;
    int          table_index    [CROSSINGS];
    int          kept_count     [CROSSINGS];
    int          encoded_length [CROSSINGS];
    int          suffix         [CROSSINGS][LANES];
    int          dropped;
    int          taken;
    int          free_bits;
    int          fill;
    bit [383:0]  bits;
    bit [15:0]   data [FRAME_WORDS];
    word_t       words[$];

    function new(bit [7:0] frame_number, longint cycle);
      number      = frame_number;
      start_cycle = cycle;
      free_bits   = PAYLOAD_BITS;
      fill        = HEADER_BITS;
      bits        = '0;
      dropped     = 0;
      taken       = 0;
      foreach (table_index[x]) begin
        table_index[x]    = 0;
        kept_count[x]     = 0;
        encoded_length[x] = 0;
      end
    endfunction

    function longint first_word_cycle();
      return start_cycle + FRAME_CYCLES - 1 + FRAME_LATENCY;
    endfunction

    // Frame bit i is bits[383 - i]
    function void place(bit [39:0] word_bits, int length);
      for (int j = 0; j < length; j++)
        bits[FRAME_BITS - 1 - fill - j] = word_bits[length - 1 - j];
      fill = fill + length;
    endfunction

    function void close();
      bits[383:376] = number;
      bits[375:368] = dropped[7:0];
      for (int x = 0; x < CROSSINGS; x++)
        bits[367 - 8 * x -: 8] = {table_index[x][2:0], kept_count[x][4:0]};
      for (int w = 0; w < FRAME_WORDS; w++)
        data[w] = bits[383 - 16 * w -: 16];
    endfunction
  endclass

  // ===========================================================================
  // Block model
  // ===========================================================================

  class stubcomp_model;
    model_config      cfg;
    bit               config_shared;
    sequencer_state_t state;
    int               phase;
    bit               realign;
    bit [7:0]         frame_number;
    model_frame       open_frame;
    model_frame       pending[$];
    bit [11:0]        sram_address;
    bit [8:0]         code_address;
    int               stub_count;
    int               drop_count;
    int               parity_count;
    int               strobe_count;
    int               frame_count;
    bit               strobe_error;
    bit               parity_error;
    bit               access_error;

    function new(int num_tables);
      cfg            = new();
      cfg.num_tables = num_tables;
      config_shared  = 0;
      foreach (cfg.window[l, e]) cfg.window[l][e] = '0;
      reset();
    endfunction

    // Core reset: frames in flight are lost
    function void reset();
      unshare();
      cfg.reset();
      state        = SEQ_IDLE;
      phase        = 0;
      realign      = 0;
      frame_number = '0;
      open_frame   = null;
      pending.delete();
      sram_address = '0;
      code_address = '0;
      stub_count   = 0;
      drop_count   = 0;
      parity_count = 0;
      strobe_count = 0;
      frame_count  = 0;
      strobe_error = 0;
      parity_error = 0;
      access_error = 0;
    endfunction

    // Closed frames keep the configuration they were coded with
    function void unshare();
      if (config_shared) begin
        cfg           = cfg.copy();
        config_shared = 0;
      end
    endfunction

    function bit running();
      return state == SEQ_RUN;
    endfunction

    // Frame cycle that the next step takes, or -1 outside a frame
    function int next_frame_cycle(bit strobe);
      case (state)
        SEQ_RUN:  return phase;
        SEQ_WAIT: return strobe ? 0 : -1;
        default:  return -1;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // One clk cycle of pins
    // -------------------------------------------------------------------------

    function void step(longint cycle, stub_set_t stub, bit strobe);
      case (state)
        SEQ_IDLE: return;
        SEQ_WAIT: begin
          if (!strobe)
            return;
          state   = SEQ_RUN;
          phase   = 0;
          realign = 0;
        end
        default: ;
      endcase

      if (phase == 0)
        open_frame = new(frame_number, cycle);

      // Strobe against own phase
      if (strobe != (phase % 3 == 0)) begin
        strobe_count++;
        strobe_error = 1;
        realign      = 1;
      end

      if (phase % 3 == 0)
        begin_crossing(phase / 3);
      take(stub);

      if (phase == FRAME_CYCLES - 1)
        close_frame();
      else
        phase++;
    endfunction

    function void begin_crossing(int crossing);
      int fill = 0;
      for (int x = 0; x + 2 <= crossing; x++)
        fill += open_frame.encoded_length[x];
      open_frame.table_index[crossing] = cfg.choose_table(fill);

      for (int lane = 0; lane < LANES; lane++) begin
        int previous;
        bit raise;
        if (crossing < 2) begin
          open_frame.suffix[crossing][lane] = 0;
          continue;
        end
        previous = open_frame.suffix[crossing - 1][lane];
        raise    = 0;
        foreach (open_frame.words[i])
          if (open_frame.words[i].crossing == crossing - 2 && open_frame.words[i].lane == lane &&
              open_frame.words[i].kept && open_frame.words[i].escape &&
              open_frame.words[i].magnitude > (3 << previous))
            raise = 1;
        open_frame.suffix[crossing][lane] = (raise && previous < 3) ? previous + 1 : previous;
      end
    endfunction

    function void take(stub_set_t stub);
      word_t cycle_words[$];
      int    order[$];
      int    crossing = phase / 3;
      int    table_index = open_frame.table_index[crossing];
      int    sum;
      int    kept_sum;

      for (int lane = 0; lane < LANES; lane++) begin
        word_t word;
        if (!(cfg.enable && cfg.lane_enable[lane] && stub[lane][15]))
          continue;
        word             = '{default: 0};
        word.frame_cycle = phase;
        word.crossing    = crossing;
        word.lane        = lane;
        word.position    = stub[lane][14:7];
        word.bend        = int'($signed(stub[lane][6:3]));
        word.width       = int'(stub[lane][2:0]);
        word.entry       = cfg.window[lane][window_address(word.position, word.width)];
        word.table_index = table_index;
        word.suffix      = open_frame.suffix[crossing][lane];
        requantize(word);
        stub_count++;
        open_frame.taken++;
        if (word.parity_error) begin
          parity_count++;
          drop_count++;
          parity_error = 1;
          open_frame.dropped++;
          open_frame.words.push_back(word);
          continue;
        end
        encode(word, cfg.code[table_index][word.symbol], cfg.code[table_index][ESCAPE_ENTRY]);
        open_frame.encoded_length[crossing] += word.length;
        cycle_words.push_back(word);
      end

      // Rank by {magnitude, lane}, smallest first
      foreach (cycle_words[i]) begin
        int at = 0;
        while (at < order.size() &&
               stub_rank_key(cycle_words[order[at]].magnitude, cycle_words[order[at]].lane) <
               stub_rank_key(cycle_words[i].magnitude, cycle_words[i].lane))
          at++;
        order.insert(at, i);
      end

      sum      = 0;
      kept_sum = 0;
      foreach (order[r]) begin
        sum += cycle_words[order[r]].length;
        if (sum <= open_frame.free_bits) begin
          cycle_words[order[r]].kept = 1;
          kept_sum += cycle_words[order[r]].length;
        end else begin
          drop_count++;
          open_frame.dropped++;
        end
      end
      open_frame.free_bits -= kept_sum;

      foreach (cycle_words[i]) begin
        if (cycle_words[i].kept) begin
          open_frame.place(cycle_words[i].bits, cycle_words[i].length);
          open_frame.kept_count[crossing]++;
        end
        open_frame.words.push_back(cycle_words[i]);
      end
    endfunction

    function void close_frame();
      open_frame.close();
      open_frame.config_used = cfg;
      config_shared          = 1;
      pending.push_back(open_frame);
      open_frame   = null;
      frame_number = frame_number + 1;
      phase        = 0;
      if (!cfg.enable)
        state = SEQ_IDLE;
      else if (realign)
        state = SEQ_WAIT;
    endfunction

    // Word 0 of the oldest pending frame has left
    function void frame_left();
      frame_count++;
    endfunction

    // A stop that the bench could not time: the block went idle at the end of
    // the frame before the first missing one, whose frames had no stubs
    function bit stop_at(model_frame missing);
      while (pending.size() > 0) begin
        if (pending[pending.size() - 1].start_cycle < missing.start_cycle)
          break;
        if (pending[pending.size() - 1].taken != 0)
          return 0;
        void'(pending.pop_back());
      end
      if (open_frame != null && open_frame.taken != 0)
        return 0;
      open_frame = null;
      state      = SEQ_IDLE;
      phase      = 0;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Register access, as done in the core
    // -------------------------------------------------------------------------

    function bit sram_busy();
      return cfg.lane_enable[sram_address[11:9]] && (cfg.enable || running());
    endfunction

    function bit code_busy();
      return cfg.enable || running();
    endfunction

    function bit code_mapped();
      return (int'(code_address[8:6]) < cfg.num_tables) && (code_address[5:0] <= 6'd32);
    endfunction

    function bit [15:0] counter_value(int value);
      return (value > 16'hFFFF) ? 16'hFFFF : value[15:0];
    endfunction

    function bit [15:0] access(bit write, bit [7:0] address, bit [15:0] data);
      bit [15:0] result = '0;
      if (write)
        unshare();

      case (address)
        REG_ID:
          result = ID_BASE + 16'(cfg.num_tables * 16);
        REG_CONTROL: begin
          if (write) begin
            bit was_enabled = cfg.enable;
            cfg.enable       = data[0];
            cfg.override     = data[1];
            cfg.table_select = data[4:2];
            cfg.lane_enable  = data[15:8];
            if (!was_enabled && cfg.enable && state == SEQ_IDLE) begin
              state        = SEQ_WAIT;
              frame_number = '0;
            end
            if (!cfg.enable && state == SEQ_WAIT)
              state = SEQ_IDLE;
          end
          result = cfg.control();
        end
        REG_STATUS: begin
          if (write) begin
            if (data[0]) strobe_error = 0;
            if (data[1]) parity_error = 0;
            if (data[2]) access_error = 0;
          end
          result = {6'b0, state == SEQ_WAIT, state == SEQ_RUN, 5'b0, access_error, parity_error, strobe_error};
        end
        REG_SRAM_ADDR: begin
          if (write)
            sram_address = data[11:0];
          result = {4'b0, sram_address};
        end
        REG_SRAM_DATA: begin
          if (sram_busy()) begin
            access_error = 1;
          end else begin
            if (write)
              cfg.window[sram_address[11:9]][sram_address[8:0]] = data;
            result       = cfg.window[sram_address[11:9]][sram_address[8:0]];
            sram_address = sram_address + 1;
          end
        end
        REG_CODE_ADDR: begin
          if (write)
            code_address = data[8:0];
          result = {7'b0, code_address};
        end
        REG_CODE_DATA: begin
          if (code_busy()) begin
            access_error = 1;
          end else begin
            if (code_mapped()) begin
              if (write)
                cfg.code[code_address[8:6]][code_address[5:0]] = data;
              result = cfg.code[code_address[8:6]][code_address[5:0]];
            end
            code_address = code_address + 1;
          end
        end
        REG_STUB_COUNT: begin
          result = counter_value(stub_count);
          if (write) stub_count = 0;
        end
        REG_DROP_COUNT: begin
          result = counter_value(drop_count);
          if (write) drop_count = 0;
        end
        REG_PARITY_COUNT: begin
          result = counter_value(parity_count);
          if (write) parity_count = 0;
        end
        REG_STROBE_COUNT: begin
          result = counter_value(strobe_count);
          if (write) strobe_count = 0;
        end
        REG_FRAME_COUNT: begin
          result = counter_value(frame_count);
          if (write) frame_count = 0;
        end
        default: begin
          if (address > REG_THRESHOLD0 && int'(address) < int'(REG_THRESHOLD0) + cfg.num_tables) begin
            if (write)
              cfg.threshold[address - REG_THRESHOLD0] = data;
            result = cfg.threshold[address - REG_THRESHOLD0];
          end
        end
      endcase

      // The port returns 0 on a write
      return write ? 16'h0000 : result;
    endfunction
  endclass

endpackage
