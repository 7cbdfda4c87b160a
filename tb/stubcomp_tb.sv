// -----------------------------------------------------------------------------
// stubcomp_tb.sv
// Self-checking top-level testbench of the stub compressor
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

interface stubcomp_tb_if;
  import stubcomp_model_pkg::*;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        test_mode;
  stub_set_t   stub_pins;
  logic        stub_strobe;
  logic [15:0] frame_data;
  logic        frame_valid;
  logic        frame_start;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  bit          started = 0;
  longint      cycle   = 0;

  always @(posedge clk)
    if (started)
      cycle <= cycle + 1;
endinterface

module stubcomp_tb;

  import stubcomp_model_pkg::*;
  import stubcomp_decoder_pkg::*;

  typedef struct packed {
    stub_set_t stubs;
    bit        strobe;
  } raw_cycle_t;

  // Header of a received frame, as decoded
  typedef struct packed {
    bit [7:0]      number;
    bit [7:0]      dropped;
    bit [7:0][4:0] kept;
    bit [7:0][2:0] tables;
  } header_t;

  typedef struct {
    int       frame_index;
    decoded_t word;
  } logged_word_t;

  // Outcomes of a sweep, one letter per step. Results gathered across timed
  // loops are kept in an object, because the simulator's lifetime
  // optimization can lose a local or member assignment that is followed by
  // a timing control in the same branch or loop.
  class sweep_record;
    string letters;

    function void add(string letter);
      letters = {letters, letter};
    endfunction

    function int count(string letter);
      int found = 0;
      for (int i = 0; i < letters.len(); i++)
        if (letters.substr(i, i) == letter)
          found++;
      return found;
    endfunction

    // True when no step shows a letter of early after one of late
    function bit ordered(string early, string late);
      bit late_seen = 0;
      for (int i = 0; i < letters.len(); i++) begin
        if (letters.substr(i, i) == late)
          late_seen = 1;
        else if (letters.substr(i, i) == early && late_seen)
          return 0;
      end
      return 1;
    endfunction
  endclass

  class stimulus_frame;
    stub_set_t stub [FRAME_CYCLES];
  endclass

  // xorshift, so that a seed gives the same run on every simulator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Bench
  // ===========================================================================

  // Methods of a class are compiled once, where module tasks would be
  // expanded at every call
  class stubcomp_bench;
    virtual stubcomp_tb_if pins;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------

    localparam int  ERROR_LIMIT  = 20;
    localparam int  REG_TIMEOUT  = 64;

    string          test_name;
    int             seed;
    real            clk_period;
    real            reg_period;
    real            reg_phase;
    real            run_limit_us;
    int             errors;
    int             num_tables;
    random_source   rng;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function automatic void finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    function automatic void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", pins.cycle, message);
      if (errors >= ERROR_LIMIT)
        finish_run();
    endfunction

    // -------------------------------------------------------------------------
    // Model, stimulus and frame monitor state
    // -------------------------------------------------------------------------

    stubcomp_model  model;
    frame_decoder   decoder;
    stimulus_frame  stimulus[$];
    stimulus_frame  active;
    raw_cycle_t     raw[$];
    header_t        headers[$];
    bit             strobe_enable;
    int             strobe_phase;
    bit [LANES-1:0] blank;
    bit             stop_pending;
    stub_set_t      noise[$];
    bit             noise_enable;

    // Frame statistics
    int             frames_checked;
    longint         stubs_in_frames;
    longint         stubs_dropped;
    int             latency_max;
    int             loaded_frames;
    longint         loaded_stubs;
    bit             table_tolerance;
    int             alternative [2][CROSSINGS];
    logged_word_t   decoded_log[$];

    longint         ignore_until;
    int             capture_index;
    model_frame     capture_frame;
    bit [15:0]      captured [FRAME_WORDS];

    // -------------------------------------------------------------------------
    // Frame monitor
    // -------------------------------------------------------------------------

    function automatic bit same_word(decoded_t found, word_t expected);
      return found.crossing == expected.crossing && found.lane == expected.lane &&
             found.width == expected.width && found.position_step == expected.position_step &&
             found.quantized == expected.quantized && found.sign == expected.sign &&
             found.magnitude == expected.magnitude && found.escape == expected.escape &&
             found.suffix == expected.suffix && found.length == expected.length;
    endfunction

    function automatic string word_text(int lane, int width, int step, bit [7:0] quantized, bit sign,
                                        int magnitude, bit escape, int suffix, int length);
      return $sformatf("lane %0d width %0d position %0d/%0d %s%0d %s sl %0d, %0d bits", lane, width,
                       quantized, step, sign ? "-" : "+", magnitude, escape ? "escape" : "code",
                       suffix, length);
    endfunction

    // Header tables may be old or new while a running table change settles
    function automatic bit header_matches(int word, bit [15:0] found, bit [15:0] expected);
      if (found == expected)
        return 1;
      if (!table_tolerance || word < 1 || word > 4)
        return 0;
      for (int half = 0; half < 2; half++) begin
        int       crossing = 2 * (word - 1) + half;
        bit [7:0] got      = found[15 - 8 * half -: 8];
        bit [7:0] want     = expected[15 - 8 * half -: 8];
        if (got != want && !(got[4:0] == want[4:0] &&
                             (int'(got[7:5]) == alternative[0][crossing] ||
                              int'(got[7:5]) == alternative[1][crossing])))
          return 0;
      end
      return 1;
    endfunction

    // Within each cycle the kept words hold the smallest {magnitude, lane}
    // keys, and the first dropped word did not fit the free bits.
    function automatic void check_drop_order(model_frame frame);
      int free_bits = PAYLOAD_BITS;
      for (int c = 0; c < FRAME_CYCLES; c++) begin
        int kept_bits     = 0;
        int kept_key      = -1;
        int dropped_key   = 1 << 20;
        int dropped_bits  = 0;
        foreach (frame.words[i]) begin
          word_t word = frame.words[i];
          int    key  = {word.magnitude[4:0], word.lane[2:0]};
          if (word.frame_cycle != c || word.parity_error)
            continue;
          if (word.kept) begin
            kept_bits += word.length;
            if (key > kept_key)
              kept_key = key;
          end else if (key < dropped_key) begin
            dropped_key  = key;
            dropped_bits = word.length;
          end
        end
        if (kept_key > dropped_key)
          fail($sformatf("frame %0d cycle %0d keeps key %0d above dropped key %0d",
                         frame.number, c, kept_key, dropped_key));
        if (dropped_key < (1 << 20) && kept_bits + dropped_bits <= free_bits)
          fail($sformatf("frame %0d cycle %0d dropped a %0d-bit word with %0d of %0d bits free",
                         frame.number, c, dropped_bits, free_bits - kept_bits, free_bits));
        free_bits -= kept_bits;
      end
    endfunction

    function automatic void check_frame(model_frame frame, bit [15:0] data [FRAME_WORDS]);
      word_t kept[$];
      int    mismatches = 0;

      for (int w = 0; w < FRAME_WORDS; w++)
        if (!header_matches(w, data[w], frame.data[w])) begin
          if (mismatches < 4)
            fail($sformatf("frame %0d word %0d: expected %04h, got %04h", frame.number, w,
                           frame.data[w], data[w]));
          mismatches++;
        end
      if (mismatches > 0) begin
        $display("  expected frame %0d: %p", frame.number, frame.data);
        $display("  received frame:    %p", data);
        foreach (frame.words[i])
          $display("  model cycle %0d %s%s", frame.words[i].frame_cycle,
                   word_text(frame.words[i].lane, frame.words[i].width, frame.words[i].position_step,
                             frame.words[i].quantized, frame.words[i].sign, frame.words[i].magnitude,
                             frame.words[i].escape, frame.words[i].suffix, frame.words[i].length),
                   frame.words[i].parity_error ? " parity" : (frame.words[i].kept ? " kept" : " dropped"));
      end

      // Decode the received frame
      if (!decoder.decode(data, frame.config_used)) begin
        fail($sformatf("frame %0d does not decode: %s", frame.number, decoder.error));
        return;
      end
      foreach (frame.words[i])
        if (frame.words[i].kept)
          kept.push_back(frame.words[i]);
      if (decoder.words.size() != kept.size())
        fail($sformatf("frame %0d decodes to %0d words, the model kept %0d", frame.number,
                       decoder.words.size(), kept.size()));
      foreach (decoder.words[i]) begin
        decoded_t found = decoder.words[i];
        if (i >= kept.size())
          break;
        if (!same_word(found, kept[i]))
          fail($sformatf("frame %0d decoded word %0d: %s, model kept %s", frame.number, i,
                         word_text(found.lane, found.width, found.position_step, found.quantized,
                                   found.sign, found.magnitude, found.escape, found.suffix, found.length),
                         word_text(kept[i].lane, kept[i].width, kept[i].position_step, kept[i].quantized,
                                   kept[i].sign, kept[i].magnitude, kept[i].escape, kept[i].suffix,
                                   kept[i].length)));
      end
      if (decoder.dropped + decoder.words.size() != frame.taken)
        fail($sformatf("frame %0d accounts for %0d + %0d stubs, %0d were taken", frame.number,
                       decoder.words.size(), decoder.dropped, frame.taken));

      begin
        header_t header;
        header.number  = decoder.number;
        header.dropped = 8'(decoder.dropped);
        for (int x = 0; x < CROSSINGS; x++) begin
          header.kept[x]   = 5'(decoder.kept_count[x]);
          header.tables[x] = 3'(decoder.table_index[x]);
        end
        headers.push_back(header);
        foreach (decoder.words[i])
          decoded_log.push_back('{frame_index: headers.size() - 1, word: decoder.words[i]});
      end

      check_drop_order(frame);
      frames_checked++;
      if (frame.taken > 0) begin
        loaded_frames++;
        loaded_stubs += decoder.words.size() + decoder.dropped;
      end
      stubs_in_frames += decoder.words.size();
      stubs_dropped   += decoder.dropped;
    endfunction

    function automatic void observe();
      if (pins.cycle < ignore_until) begin
        capture_index = -1;
        return;
      end

      // Words of an open frame
      if (capture_index >= 0) begin
        if (pins.frame_valid !== 1'b1 || pins.frame_start !== 1'b0) begin
          fail($sformatf("frame %0d broke off at word %0d (valid %b, start %b)", capture_frame.number,
                         capture_index, pins.frame_valid, pins.frame_start));
          capture_index = -1;
          return;
        end
        captured[capture_index] = pins.frame_data;
        capture_index++;
        if (capture_index == FRAME_WORDS) begin
          capture_index = -1;
          check_frame(capture_frame, captured);
        end
        return;
      end

      // Word 0
      if (pins.frame_valid === 1'b1) begin
        int latency;
        if (pins.frame_start !== 1'b1) begin
          fail("frame_valid rose without frame_start");
          return;
        end
        if (model.pending.size() == 0) begin
          fail("a frame came that the model does not expect");
          return;
        end
        capture_frame = model.pending.pop_front();
        latency       = int'(pins.cycle - (capture_frame.start_cycle + FRAME_CYCLES - 1));
        if (latency > latency_max)
          latency_max = latency;
        if (latency != FRAME_LATENCY)
          fail($sformatf("frame %0d word 0 came %0d cycles after its last stubs, not %0d",
                         capture_frame.number, latency, FRAME_LATENCY));
        model.frame_left();
        captured[0]   = pins.frame_data;
        capture_index = 1;
        return;
      end

      if (pins.frame_valid !== 1'b0 || pins.frame_start !== 1'b0)
        fail($sformatf("frame_valid %b, frame_start %b between frames", pins.frame_valid, pins.frame_start));

      // Overdue frame
      if (model.pending.size() > 0 && pins.cycle > model.pending[0].first_word_cycle()) begin
        model_frame missing = model.pending[0];
        if (stop_pending && model.stop_at(missing))
          return;
        fail($sformatf("frame %0d did not come at cycle %0d", missing.number, missing.first_word_cycle()));
        void'(model.pending.pop_front());
      end
    endfunction

    // -------------------------------------------------------------------------
    // Stub driver
    // -------------------------------------------------------------------------

    function automatic void drive();
      stub_set_t stubs  = '0;
      bit        strobe = 0;

      if (raw.size() > 0) begin
        raw_cycle_t item = raw.pop_front();
        stubs  = item.stubs;
        strobe = item.strobe;
      end else begin
        int frame_cycle;
        // The strobe source follows the block's phase while it runs
        if (model.state == SEQ_RUN)
          strobe = strobe_enable && model.phase % 3 == 0;
        else
          strobe = strobe_enable && strobe_phase == 0;
        frame_cycle = model.next_frame_cycle(strobe);
        if (frame_cycle == 0 && active == null && stimulus.size() > 0)
          active = stimulus.pop_front();
        if (active != null && frame_cycle < 0)
          active = null;
        if (active != null) begin
          stubs = active.stub[frame_cycle];
          if (frame_cycle == FRAME_CYCLES - 1)
            active = null;
        end else if (noise_enable && noise.size() > 0) begin
          stubs = noise[rng.range(0, noise.size() - 1)];
        end
      end
      strobe_phase = (strobe_phase + 1) % 3;

      for (int lane = 0; lane < LANES; lane++)
        if (blank[lane])
          stubs[lane][15] = 1'b0;

      pins.stub_pins   = stubs;
      pins.stub_strobe = strobe;
      model.step(pins.cycle, stubs, strobe);
    endfunction

    // -------------------------------------------------------------------------
    // Register port master
    // -------------------------------------------------------------------------

    bit     reg_active;
    bit     port_abort;
    longint request_cycle;

    function automatic void check_port();
      if (pins.reg_rst_n === 1'b0 && pins.reg_ack !== 1'b0)
        fail("reg_ack is not low during reg_rst_n");
      if (pins.reg_ack === 1'b1 && !reg_active)
        fail("reg_ack rose without a request");
    endfunction

    // Transfers run in one process, so that each call site only queues one
    typedef struct {
      bit        write;
      bit [7:0]  address;
      bit [15:0] data;
    } transfer_t;

    transfer_t transfer_queue[$];
    int        transfers_queued;
    int        transfers_done;
    bit [15:0] transfer_rdata;
    bit        transfer_completed;

    task automatic port_master();
      transfer_t item;
      int        waited;
      forever begin
        wait (transfer_queue.size() > 0);
        item               = transfer_queue.pop_front();
        transfer_completed = 0;
        transfer_rdata     = '0;

        @(negedge pins.reg_clk);
        pins.reg_write     = item.write;
        pins.reg_addr      = item.address;
        pins.reg_wdata     = item.data;
        pins.reg_req       = 1;
        reg_active    = 1;
        request_cycle = pins.cycle;

        // port_abort ends the transfer as a master in reset would
        waited = 0;
        while (pins.reg_ack !== 1'b1 && !port_abort) begin
          @(negedge pins.reg_clk);
          waited++;
          if (waited > REG_TIMEOUT && pins.reg_rst_n === 1'b1) begin
            fail($sformatf("no reg_ack for %s of address %02h", item.write ? "write" : "read", item.address));
            finish_run();
          end
        end
        if (pins.reg_ack !== 1'b1) begin
          pins.reg_req    = 0;
          reg_active = 0;
          transfers_done++;
          continue;
        end

        transfer_rdata = pins.reg_rdata;
        if (item.write && pins.reg_rdata !== 16'h0000)
          fail($sformatf("reg_rdata is %04h on a write acknowledge", pins.reg_rdata));
        pins.reg_req = 0;

        waited = 0;
        while (pins.reg_ack !== 1'b0) begin
          @(negedge pins.reg_clk);
          if (pins.reg_ack === 1'b1 && pins.reg_rdata !== transfer_rdata)
            fail("reg_rdata changed while reg_ack was high");
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("reg_ack stays high after a transfer to address %02h", item.address));
            finish_run();
          end
        end
        reg_active         = 0;
        transfer_completed = 1;
        transfers_done++;
      end
    endtask

    task automatic port_transfer(input bit write, input bit [7:0] address, input bit [15:0] data,
                                 output bit [15:0] rdata, output bit done);
      int ticket = transfers_queued;
      transfers_queued++;
      transfer_queue.push_back('{write: write, address: address, data: data});
      wait (transfers_done > ticket);
      rdata = transfer_rdata;
      done  = transfer_completed;
    endtask

    task automatic write_register(bit [7:0] address, bit [15:0] data);
      bit [15:0] unused;
      bit        done;
      port_transfer(1, address, data, unused, done);
      void'(model.access(1, address, data));
    endtask

    task automatic read_register(input bit [7:0] address, output bit [15:0] data);
      bit done;
      port_transfer(0, address, 16'h0000, data, done);
      void'(model.access(0, address, 16'h0000));
    endtask

    task automatic check_register(bit [7:0] address, string what);
      bit [15:0] data;
      bit [15:0] expected;
      bit        done;
      port_transfer(0, address, 16'h0000, data, done);
      expected = model.access(0, address, 16'h0000);
      if (data !== expected)
        fail($sformatf("%s: address %02h reads %04h, expected %04h", what, address, data, expected));
    endtask

    task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
      bit [15:0] data;
      read_register(address, data);
      if (data !== expected)
        fail($sformatf("%s: address %02h reads %04h, expected %04h", what, address, data, expected));
    endtask

    // -------------------------------------------------------------------------
    // Clock-side helpers
    // -------------------------------------------------------------------------

    // Test actions on the clk side land just after the driver has run
    task automatic clk_step();
      @(negedge pins.clk);
      #(0.1);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) clk_step();
    endtask

    task automatic wait_until_idle_frames(string what);
      longint limit = pins.cycle + 20000;
      while (stimulus.size() > 0 || active != null || raw.size() > 0 || model.pending.size() > 0 ||
             capture_index >= 0 || model.open_frame != null) begin
        clk_step();
        if (pins.cycle > limit) begin
          fail($sformatf("%s: frames did not drain", what));
          finish_run();
        end
      end
    endtask

    task automatic wait_stimulus_sent();
      longint limit = pins.cycle + 20000;
      while (stimulus.size() > 0 || active != null || raw.size() > 0) begin
        clk_step();
        if (pins.cycle > limit) begin
          fail("stimulus was not taken; no frame started");
          finish_run();
        end
      end
    endtask

    task automatic core_reset(int low_cycles);
      clk_step();
      pins.rst_n = 0;
      model.reset();
      ignore_until  = pins.cycle + 3;
      capture_index = -1;
      active        = null;
      stimulus.delete();
      raw.delete();
      repeat (low_cycles) clk_step();
      pins.rst_n = 1;
    endtask

    task automatic port_reset(int low_reg_cycles);
      @(negedge pins.reg_clk);
      pins.reg_rst_n = 0;
      repeat (low_reg_cycles) @(negedge pins.reg_clk);
      pins.reg_rst_n = 1;
    endtask

    // -------------------------------------------------------------------------
    // Configuration helpers
    // -------------------------------------------------------------------------

    bit        window_known [LANES][WINDOW_ENTRIES];
    bit [8:0]  usable       [LANES][$];
    bit [11:0] sram_pointer;
    bit        sram_pointer_known;

    function automatic bit [15:0] make_stub(bit [7:0] position, int bend, int width);
      return {1'b1, position, 4'(bend), 3'(width)};
    endfunction

    // Raw bend that gives the corrected bend d through the entry, if any
    function automatic bit bend_for(bit [15:0] entry, int corrected, output int bend);
      bend = corrected + entry_offset(entry);
      return bend >= -8 && bend <= 7;
    endfunction

    task automatic set_window(int lane, int entry, bit [15:0] value);
      bit [11:0] address = {3'(lane), 9'(entry)};
      if (window_known[lane][entry] && model.cfg.window[lane][entry] == value)
        return;
      if (!sram_pointer_known || sram_pointer != address)
        write_register(REG_SRAM_ADDR, {4'b0, address});
      write_register(REG_SRAM_DATA, value);
      sram_pointer       = address + 1;
      sram_pointer_known = 1;
      window_known[lane][entry] = 1;
    endtask

    function automatic void add_usable(int lane, int entry);
      foreach (usable[lane][i])
        if (usable[lane][i] == entry)
          return;
      usable[lane].push_back(9'(entry));
    endfunction

    task automatic set_code_table(int table_index, bit [15:0] entries [CODE_ENTRIES]);
      bit pointer_known = 0;
      for (int e = 0; e < CODE_ENTRIES; e++) begin
        if (model.cfg.code[table_index][e] == entries[e]) begin
          pointer_known = 0;
          continue;
        end
        if (!pointer_known)
          write_register(REG_CODE_ADDR, 16'((table_index << 6) | e));
        write_register(REG_CODE_DATA, entries[e]);
        pointer_known = 1;
      end
    endtask

    // Canonical prefix code from lengths (0 leaves a symbol always escaped)
    function automatic void canonical_code(int lengths [CODE_ENTRIES], output bit [15:0] entries [CODE_ENTRIES]);
      int code     = 0;
      int previous = 0;
      for (int e = 0; e < CODE_ENTRIES; e++)
        entries[e] = '0;
      for (int length = 1; length <= 12; length++)
        for (int e = 0; e < CODE_ENTRIES; e++)
          if (lengths[e] == length) begin
            code      = code << (length - previous);
            previous  = length;
            entries[e] = code_entry(length, code);
            code++;
          end
    endfunction

    // Huffman lengths for the symbols of nonzero weight and the escape
    function automatic void huffman_lengths(int weight [CODE_ENTRIES], output int lengths [CODE_ENTRIES]);
      int     node_weight[$];
      int     parent[$];
      bit     used[$];
      int     leaves = 0;
      int     leaf_node [CODE_ENTRIES];

      for (int e = 0; e < CODE_ENTRIES; e++) begin
        lengths[e]   = 0;
        leaf_node[e] = -1;
        if (weight[e] > 0) begin
          leaf_node[e] = node_weight.size();
          node_weight.push_back(weight[e]);
          parent.push_back(-1);
          used.push_back(0);
          leaves++;
        end
      end
      if (leaves < 2)
        return;

      for (int merge = 0; merge < leaves - 1; merge++) begin
        int first  = -1;
        int second = -1;
        foreach (node_weight[n]) begin
          if (used[n])
            continue;
          if (first < 0 || node_weight[n] < node_weight[first]) begin
            second = first;
            first  = n;
          end else if (second < 0 || node_weight[n] < node_weight[second]) begin
            second = n;
          end
        end
        used[first]  = 1;
        used[second] = 1;
        parent[first]  = node_weight.size();
        parent[second] = node_weight.size();
        node_weight.push_back(node_weight[first] + node_weight[second]);
        parent.push_back(-1);
        used.push_back(0);
      end

      for (int e = 0; e < CODE_ENTRIES; e++)
        if (leaf_node[e] >= 0)
          for (int n = leaf_node[e]; parent[n] >= 0; n = parent[n])
            lengths[e]++;
    endfunction

    // Code table with the given symbol weights, lengths limited to 12 bits
    function automatic void weighted_table(int weight [CODE_ENTRIES], output bit [15:0] entries [CODE_ENTRIES]);
      int lengths [CODE_ENTRIES];
      int longest;
      for (int attempt = 0; attempt < 16; attempt++) begin
        huffman_lengths(weight, lengths);
        longest = 0;
        foreach (lengths[e])
          if (lengths[e] > longest)
            longest = lengths[e];
        if (longest <= 12)
          break;
        foreach (weight[e])
          if (weight[e] > 0)
            weight[e] = weight[e] + 4 * (attempt + 1);
      end
      canonical_code(lengths, entries);
    endfunction

    // Weights that fall with the magnitude; symbols past the limit stay escaped
    function automatic void falling_weights(int limit, int escape_weight, output int weight [CODE_ENTRIES]);
      for (int e = 0; e < CODE_ENTRIES; e++)
        weight[e] = 0;
      for (int magnitude = 0; magnitude <= limit && magnitude <= 15; magnitude++) begin
        int share = 1000 >> magnitude;
        weight[magnitude] = share + 1;
        if (magnitude > 0)
          weight[(32 - magnitude) % 32] = share + 1;
      end
      weight[ESCAPE_ENTRY] = escape_weight;
    endfunction

    function automatic void random_table(output bit [15:0] entries [CODE_ENTRIES]);
      int weight [CODE_ENTRIES];
      for (int e = 0; e < CODE_ENTRIES; e++)
        weight[e] = 0;
      for (int e = 0; e < 32; e++)
        if (e != 16 && rng.chance(70))
          weight[e] = rng.range(1, 200);
      weight[ESCAPE_ENTRY] = rng.range(1, 200);
      weighted_table(weight, entries);

      // Reserved lengths mark symbols as escaped
      for (int e = 0; e < 32; e++)
        if (code_length(entries[e]) == 0 && rng.chance(20))
          entries[e] = code_entry(rng.range(13, 15), rng.range(0, 4095));
    endfunction

    function automatic bit [15:0] random_window_entry(bit wide_windows);
      int window = wide_windows ? rng.range(0, 31) : rng.range(0, 15);
      return window_entry(rng.range(-6, 6), rng.range(0, 3), window, rng.chance(70) ? 0 : rng.range(1, 3));
    endfunction

    // A stub on one of the lane's loaded entries, with a bend of the given spread
    function automatic bit [15:0] usable_stub(int lane, int spread);
      bit [8:0]  address = usable[lane][rng.range(0, usable[lane].size() - 1)];
      bit [7:0]  position = {address[8:3], 2'(rng.range(0, 3))};
      bit [15:0] entry = model.cfg.window[lane][address];
      int        corrected;
      int        bend;
      corrected = rng.range(0, spread) * (rng.chance(50) ? -1 : 1);
      if (!bend_for(entry, corrected, bend))
        bend = rng.range(-8, 7);
      return make_stub(position, bend, int'(address[2:0]));
    endfunction

    // Bend spread of stubs from a module: most stubs have small bends
    function automatic int realistic_spread();
      int pick = rng.range(0, 99);
      if (pick < 35) return 0;
      if (pick < 60) return 1;
      if (pick < 75) return 2;
      if (pick < 85) return 3;
      if (pick < 93) return 5;
      return 12;
    endfunction

    function automatic stimulus_frame random_frame(int occupancy, bit realistic);
      stimulus_frame frame = new();
      for (int c = 0; c < FRAME_CYCLES; c++)
        for (int lane = 0; lane < LANES; lane++)
          if (usable[lane].size() > 0 && rng.chance(occupancy))
            frame.stub[c][lane] = usable_stub(lane, realistic ? realistic_spread() : rng.range(0, 12));
          else
            frame.stub[c][lane] = {1'b0, 15'(rng.next())};
      return frame;
    endfunction

    // -------------------------------------------------------------------------
    // Block control
    // -------------------------------------------------------------------------

    task automatic start_block(bit [7:0] lanes, bit override = 0, int table_select = 0);
      clk_step();
      strobe_enable = 0;
      write_register(REG_CONTROL, {lanes, 3'b000, 3'(table_select), override, 1'b1});
      wait_cycles(4);
      strobe_phase  = 0;
      strobe_enable = 1;
    endtask

    // The enable may land in any frame before the acknowledge, so the stubs
    // are held off and missing empty frames are accepted.
    task automatic stop_block();
      longint limit;
      wait_stimulus_sent();
      blank        = '1;
      stop_pending = 1;
      write_register(REG_CONTROL, model.cfg.control() & 16'hFFFE);
      limit = pins.cycle + 2000;
      while (model.state != SEQ_IDLE || model.pending.size() > 0 || capture_index >= 0) begin
        clk_step();
        if (pins.cycle > limit) begin
          fail("the block did not stop");
          finish_run();
        end
      end
      strobe_enable = 0;
      wait_cycles(30);
      stop_pending = 0;
      blank        = '0;
    endtask

    task automatic send_frames(int count, int occupancy, bit realistic);
      repeat (count)
        stimulus.push_back(random_frame(occupancy, realistic));
    endtask

    task automatic check_counters(string what);
      check_register(REG_STUB_COUNT,   {what, ", STUB_COUNT"});
      check_register(REG_DROP_COUNT,   {what, ", DROP_COUNT"});
      check_register(REG_PARITY_COUNT, {what, ", PARITY_COUNT"});
      check_register(REG_STROBE_COUNT, {what, ", STROBE_COUNT"});
      check_register(REG_FRAME_COUNT,  {what, ", FRAME_COUNT"});
      check_register(REG_STATUS,       {what, ", STATUS"});
    endtask

    task automatic clear_counters();
      for (int address = REG_STUB_COUNT; address <= REG_FRAME_COUNT; address++)
        write_register(8'(address), 16'h0000);
      write_register(REG_STATUS, 16'h0007);
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    `include "stubcomp_tb_tests.svh"

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    function new(virtual stubcomp_tb_if pins);
      this.pins = pins;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 8.333;
      reg_period   = 100.0;

      // 100 ns is almost exactly 12 clk periods, so the seed moves the
      // reg_clk edges against clk to vary the order of crossing events
      reg_phase    = 1.0 + real'((seed * 37) % 80) / 10.0;
      run_limit_us = 20000.0;
      rng          = new(seed);
      decoder      = new();
      model        = new(4);

      // Every state is set here, since a netlist run may fill the rest
      errors             = 0;
      num_tables         = 4;
      active             = null;
      strobe_enable      = 0;
      strobe_phase       = 0;
      blank              = '0;
      stop_pending       = 0;
      noise_enable       = 0;
      frames_checked     = 0;
      stubs_in_frames    = 0;
      stubs_dropped      = 0;
      latency_max        = 0;
      loaded_frames      = 0;
      loaded_stubs       = 0;
      table_tolerance    = 0;
      ignore_until       = 3;
      capture_index      = -1;
      reg_active         = 0;
      port_abort         = 0;
      request_cycle      = 0;
      transfers_queued   = 0;
      transfers_done     = 0;
      transfer_rdata     = '0;
      transfer_completed = 0;
      sram_pointer       = '0;
      sram_pointer_known = 0;
      foreach (window_known[l, e])
        window_known[l][e] = 0;
      $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, clk_period, reg_period);
    endfunction

    task automatic run();
      bit [15:0] id;

      // Release of both resets
      repeat (20) @(negedge pins.clk);
      pins.rst_n = 1;
      repeat (4) @(negedge pins.reg_clk);
      pins.reg_rst_n = 1;
      repeat (4) @(negedge pins.reg_clk);

      // Table count from ID
      begin
        bit done;
        port_transfer(0, REG_ID, 16'h0000, id, done);
      end
      num_tables = (int'(id) - int'(ID_BASE)) / 16;
      if (id[15:8] != 8'h5C || id[3:0] != 4'h1 || num_tables < 2 || num_tables > MAX_TABLES) begin
        fail($sformatf("ID reads %04h", id));
        finish_run();
      end
      model.cfg.num_tables = num_tables;

      run_test(test_name);
      wait_until_idle_frames("end of run");
      $display("frames checked %0d, stubs kept %0d, dropped %0d", frames_checked, stubs_in_frames, stubs_dropped);
      if (frames_checked == 0)
        fail("no frame was checked");
      finish_run();
    endtask

  endclass

  // ===========================================================================
  // Pins and design
  // ===========================================================================

  stubcomp_tb_if pins ();
  logic [8:0]    scan_out;
  stubcomp_bench bench;

  stubcomp dut (
    .clk         (pins.clk),
    .rst_n       (pins.rst_n),
    .stub_ch0    (pins.stub_pins[0]),
    .stub_ch1    (pins.stub_pins[1]),
    .stub_ch2    (pins.stub_pins[2]),
    .stub_ch3    (pins.stub_pins[3]),
    .stub_ch4    (pins.stub_pins[4]),
    .stub_ch5    (pins.stub_pins[5]),
    .stub_ch6    (pins.stub_pins[6]),
    .stub_ch7    (pins.stub_pins[7]),
    .stub_strobe (pins.stub_strobe),
    .frame_data  (pins.frame_data),
    .frame_valid (pins.frame_valid),
    .frame_start (pins.frame_start),
    .reg_clk     (pins.reg_clk),
    .reg_rst_n   (pins.reg_rst_n),
    .reg_req     (pins.reg_req),
    .reg_write   (pins.reg_write),
    .reg_addr    (pins.reg_addr),
    .reg_wdata   (pins.reg_wdata),
    .reg_ack     (pins.reg_ack),
    .reg_rdata   (pins.reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (pins.test_mode),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks and processes
  // ===========================================================================

  initial begin
    pins.clk         = 0;
    pins.reg_clk     = 0;
    pins.rst_n       = 1;
    pins.reg_rst_n   = 1;
    pins.test_mode   = 0;
    pins.stub_pins   = '0;
    pins.stub_strobe = 0;
    pins.reg_req     = 0;
    pins.reg_write   = 0;
    pins.reg_addr    = '0;
    pins.reg_wdata   = '0;
    pins.cycle       = 0;
    bench            = new(pins);

    // The resets fall a few ps after time 0, before the first clock edge, and
    // the monitors start there. A netlist run starts from random values, where
    // a reset held low from time 0 gives the flops no edge to act on, and a
    // clock set to 0 at time 0 can give the monitors a false edge.
    #0.005;
    pins.rst_n       = 0;
    pins.reg_rst_n   = 0;
    pins.started     = 1;
    fork
      bench.port_master();
    join_none
    bench.run();
  end

  initial begin
    wait (pins.started);
    forever #(bench.clk_period / 2.0) pins.clk = ~pins.clk;
  end

  // reg_clk starts off the clk grid, since the two are asynchronous
  initial begin
    wait (pins.started);
    #(bench.reg_phase);
    forever #(bench.reg_period / 2.0) pins.reg_clk = ~pins.reg_clk;
  end

  always @(negedge pins.clk)
    if (pins.started) begin
      bench.observe();
      bench.drive();
    end

  always @(negedge pins.reg_clk)
    if (pins.started)
      bench.check_port();

  initial begin
    wait (pins.started);
    #(bench.run_limit_us * 1000.0);
    bench.fail($sformatf("watchdog: the run took longer than %0.0f us", bench.run_limit_us));
    bench.finish_run();
  end

endmodule
