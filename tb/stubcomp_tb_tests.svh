// -----------------------------------------------------------------------------
// stubcomp_tb_tests.svh
// Test cases of the stub compressor testbench
// -----------------------------------------------------------------------------

    // ===========================================================================
    // Shared configurations
    // ===========================================================================

    // Escape windows pass only a zero bend, so every other bend is escaped.
    // The offsets of 0, -16 and +15 reach corrected bends of -8 to 7, 8 to 23
    // and -23 to -8.
    localparam int ZONE_SMALL    = 40;
    localparam int ZONE_POSITIVE = 41;
    localparam int ZONE_NEGATIVE = 42;

    function automatic stimulus_frame empty_frame();
      stimulus_frame frame = new();
      foreach (frame.stub[c])
        frame.stub[c] = '0;
      return frame;
    endfunction

    function automatic void minimal_table(output bit [15:0] entries [CODE_ENTRIES]);
      foreach (entries[e])
        entries[e] = '0;
      entries[0]            = code_entry(1, 0);
      entries[ESCAPE_ENTRY] = code_entry(1, 1);
    endfunction

    task automatic load_all_tables(bit [15:0] entries [CODE_ENTRIES]);
      for (int t = 0; t < num_tables; t++)
        set_code_table(t, entries);
    endtask

    task automatic load_falling_tables();
      int        weight  [CODE_ENTRIES];
      bit [15:0] entries [CODE_ENTRIES];
      for (int t = 0; t < num_tables; t++) begin
        falling_weights((12 - 3 * t < 2) ? 2 : 12 - 3 * t, 20 + 20 * t, weight);
        weighted_table(weight, entries);
        set_code_table(t, entries);
      end
    endtask

    task automatic setup_escape_windows(int widths);
      for (int lane = 0; lane < LANES; lane++)
        for (int width = 0; width < widths; width++) begin
          set_window(lane, ZONE_SMALL * 8 + width, window_entry(0, 2, 0, 0));
          set_window(lane, ZONE_POSITIVE * 8 + width, window_entry(-16, 2, 0, 0));
          set_window(lane, ZONE_NEGATIVE * 8 + width, window_entry(15, 2, 0, 0));
        end
    endtask

    // Stub with the given corrected bend through the escape windows
    function automatic bit [15:0] bend_stub(int lane, int width, int corrected);
      int        zone  = (corrected >= 8) ? ZONE_POSITIVE : ((corrected < -8) ? ZONE_NEGATIVE : ZONE_SMALL);
      bit [15:0] entry = model.cfg.window[lane][zone * 8 + width];
      int        bend;
      if (!bend_for(entry, corrected, bend))
        fail($sformatf("bench: no raw bend gives %0d on lane %0d zone %0d", corrected, lane, zone));
      return make_stub({6'(zone), 2'(lane)}, bend, width);
    endfunction

    // Windows on a block of zones of every lane
    task automatic setup_standard_windows(int first_zone, int zones, int widths, bit realistic);
      for (int lane = 0; lane < LANES; lane++)
        for (int zone = first_zone; zone < first_zone + zones; zone++)
          for (int width = 0; width < widths; width++) begin
            int tilt = (zone - first_zone - zones / 2) / 2 + lane % 3 - 1;
            set_window(lane, zone * 8 + width, realistic ? window_entry(tilt, (width <= 2) ? 1 : 2, 6, 0)
                                                         : random_window_entry(0));
            add_usable(lane, zone * 8 + width);
          end
    endtask

    task automatic set_thresholds(int step);
      for (int i = 1; i < num_tables; i++)
        write_register(8'(REG_THRESHOLD0 + i), 16'(step * i));
    endtask

    task automatic expect_header(int index, int crossing, int kept, string what);
      if (index >= headers.size())
        fail($sformatf("%s: frame %0d of the case was not received", what, index));
      else if (int'(headers[index].kept[crossing]) != kept)
        fail($sformatf("%s: crossing %0d keeps %0d words, expected %0d", what, crossing,
                       headers[index].kept[crossing], kept));
    endtask

    // Directed frames are kept sparse so that no probe word is dropped
    task automatic expect_no_drops(int base, int count, string what);
      for (int f = base; f < base + count; f++)
        if (f >= headers.size())
          fail($sformatf("%s: frame %0d of the case was not received", what, f - base));
        else if (headers[f].dropped != 0)
          fail($sformatf("%s: frame %0d drops %0d stubs", what, f - base, headers[f].dropped));
    endtask

    // Stubs placed one per crossing, on the first lanes in turn
    function automatic void sparse_frames(bit [15:0] stubs[$], int per_frame, int lanes);
      stimulus_frame frame;
      foreach (stubs[i]) begin
        if (i % per_frame == 0) begin
          frame = empty_frame();
          stimulus.push_back(frame);
        end
        frame.stub[3 * (i % per_frame) + i % 3][i % lanes] = stubs[i];
      end
    endfunction

    // ===========================================================================
    // workload: sustained full load, the throughput and latency figures
    // ===========================================================================

    task automatic test_workload();
      setup_standard_windows(24, 8, 5, 1);
      load_falling_tables();
      set_thresholds(48);

      start_block(8'hFF);
      send_frames(400, 100, 1);
      stop_block();
      check_counters("workload");

      if (loaded_frames == 0) begin
        fail("workload: no loaded frame");
        return;
      end
      if (loaded_stubs != longint'(loaded_frames) * FRAME_CYCLES * LANES)
        fail($sformatf("workload: %0d frames account for %0d stubs, %0d were sent", loaded_frames,
                       loaded_stubs, loaded_frames * FRAME_CYCLES * LANES));
      $display("FIGURE stubs_per_crossing %0d", loaded_stubs / (longint'(loaded_frames) * CROSSINGS));
      $display("FIGURE frame_latency_cycles %0d", latency_max);
    endtask

    // ===========================================================================
    // random: random configurations and traffic
    // ===========================================================================

    // R2: one zone whose width classes differ in position step and offset
    task automatic case_r2_width_classes();
      bit [15:0] stubs[$];
      int        widths [4] = '{1, 4, 2, 7};
      int        base = headers.size();
      $display("CASE r2_width_classes");

      for (int lane = 0; lane < 2; lane++) begin
        set_window(lane, 25 * 8 + 1, window_entry(3 - 4 * lane, 0, 7, 0));
        set_window(lane, 25 * 8 + 4, window_entry(-5 + 9 * lane, 2, 7, 1));
        set_window(lane, 25 * 8 + 2, window_entry(0, 1, 3, 1));
        set_window(lane, 25 * 8 + 7, window_entry(-2, 3, 31, 2));
      end
      load_falling_tables();

      for (int k = 0; k < 32; k++)
        stubs.push_back(make_stub(8'd100 + 8'(k % 4), (k * 5) % 16 - 8, widths[(k / 2) % 4]));
      sparse_frames(stubs, 8, 2);
      start_block(8'h03);
      stop_block();
      expect_no_drops(base, 4, "r2_width_classes");
    endtask

    // R3: stubs in the first and last cycles of consecutive frames
    task automatic case_r3_frame_edges();
      int base = headers.size();
      $display("CASE r3_frame_edges");
      for (int f = 0; f < 4; f++) begin
        stimulus_frame frame = empty_frame();
        for (int lane = 0; lane < LANES; lane++)
          if (usable[lane].size() > 0 && (lane + f) % 4 != 0) begin
            frame.stub[0][lane]                = usable_stub(lane, 2);
            frame.stub[FRAME_CYCLES - 1][lane] = usable_stub(lane, 2);
          end
        stimulus.push_back(frame);
      end
      start_block(8'hFF);
      stop_block();
      for (int f = 0; f < 4; f++)
        if (base + f >= headers.size() || headers[base + f].kept[0] == 0 || headers[base + f].kept[7] == 0)
          fail($sformatf("r3_frame_edges: frame %0d lost its first or last crossing", f));
    endtask

    task automatic test_random();
      int occupancy [5] = '{0, 5, 25, 60, 100};

      setup_standard_windows(20, 2, 8, 0);
      case_r2_width_classes();
      case_r3_frame_edges();

      for (int segment = 0; segment < 4; segment++) begin
        bit [15:0] entries [CODE_ENTRIES];
        bit [7:0]  lanes;
        $display("CASE random segment %0d", segment);

        // Windows on a few random zones, each width class its own entry
        for (int lane = 0; lane < LANES; lane++)
          for (int z = 0; z < 2; z++) begin
            int zone = rng.range(0, 63);
            for (int width = 0; width < 8; width++)
              if (rng.chance(50)) begin
                set_window(lane, zone * 8 + width, random_window_entry(segment % 2));
                add_usable(lane, zone * 8 + width);
              end
          end

        for (int t = 0; t < num_tables; t++) begin
          random_table(entries);
          set_code_table(t, entries);
        end
        for (int i = 1; i < num_tables; i++)
          write_register(8'(REG_THRESHOLD0 + i), rng.chance(10) ? 16'hFFFF : 16'(rng.range(0, 160)));

        lanes = rng.chance(70) ? 8'hFF : 8'(rng.range(1, 255));

        // Stubs outside frames must be ignored
        noise.delete();
        repeat (16)
          noise.push_back(random_frame(50, 0).stub[0]);
        noise_enable = 1;
        for (int f = 0; f < 30; f++)
          stimulus.push_back(random_frame(occupancy[rng.range(0, 4)], 0));
        start_block(lanes, rng.chance(25), rng.range(0, 7));
        stop_block();
        noise_enable = 0;
        check_counters($sformatf("random segment %0d", segment));
        if (rng.chance(50))
          clear_counters();
      end
    endtask

    // ===========================================================================
    // overflow: drop order under overflow
    // ===========================================================================

    // R1: a lane's escape is dropped and its next escape in the frame is kept.
    // The dropped one would raise the suffix length if it counted.
    task automatic case_r1_dropped_then_kept(bit sustained);
      stimulus_frame frame = empty_frame();
      int            base  = headers.size();
      $display("CASE r1_dropped_then_kept%s", sustained ? "_sustained" : "");

      for (int c = 0; c < 2; c++)
        for (int lane = 0; lane < LANES; lane++)
          frame.stub[c][lane] = bend_stub(lane, 1, 0);
      foreach (frame.stub[2][lane])
        if (lane != 3 && lane != 7)
          frame.stub[2][lane] = bend_stub(lane, 1, 0);
      frame.stub[2][3] = bend_stub(3, 1, 10);
      frame.stub[6][3] = bend_stub(3, 1, -3);

      if (sustained)
        for (int c = 3; c < FRAME_CYCLES; c++)
          for (int lane = 0; lane < LANES; lane++)
            if (!(c == 6 && lane == 3))
              frame.stub[c][lane] = bend_stub(lane, 1, rng.chance(50) ? rng.range(4, 23) : -rng.range(4, 23));

      stimulus.push_back(frame);
      start_block(8'hFF, 1, 0);
      stop_block();
      expect_header(base, 0, 22, "r1_dropped_then_kept");
      expect_header(base, 1, 0, "r1_dropped_then_kept");
      expect_header(base, 2, 1, "r1_dropped_then_kept");
    endtask

    // C1: full crossings 6 and 7, then a lone large bend in the next frame
    task automatic case_c1_lone_large_bend();
      stimulus_frame full  = empty_frame();
      stimulus_frame alone = empty_frame();
      int            base  = headers.size();
      $display("CASE c1_lone_large_bend");

      for (int c = 18; c < FRAME_CYCLES; c++)
        for (int lane = 0; lane < LANES; lane++)
          full.stub[c][lane] = bend_stub(lane, 1, rng.range(5, 7));
      alone.stub[0][5] = bend_stub(5, 1, 20);
      stimulus.push_back(full);
      stimulus.push_back(alone);
      start_block(8'hFF, 1, 0);
      stop_block();

      expect_header(base + 1, 0, 1, "c1_lone_large_bend");
      if (base + 1 < headers.size() && headers[base + 1].dropped != 0)
        fail("c1_lone_large_bend: the lone stub's frame drops stubs");
    endtask

    // R7: the last room of a frame goes to the smallest keys of the cycle
    task automatic case_r7_last_room();
      stimulus_frame frame = empty_frame();
      int            base  = headers.size();
      $display("CASE r7_last_room");

      // 8 x 27 bits, then magnitudes 7 down to 0 in 88 free bits
      for (int lane = 0; lane < LANES; lane++) begin
        frame.stub[0][lane] = bend_stub(lane, 1, (lane % 2 == 0) ? 23 : -23);
        frame.stub[1][lane] = bend_stub(lane, 1, 7 - lane);
      end

      for (int lane = 0; lane < LANES; lane++)
        frame.stub[3][lane] = bend_stub(lane, 1, 0);
      stimulus.push_back(frame);

      // Equal magnitudes rank by lane
      frame = empty_frame();
      for (int c = 0; c < 6; c++)
        for (int lane = 0; lane < LANES; lane++)
          frame.stub[c][lane] = bend_stub(lane, 1, (c < 4) ? 23 : 4);
      stimulus.push_back(frame);

      start_block(8'hFF, 1, 0);
      stop_block();
      expect_header(base, 0, 13, "r7_last_room");
      expect_header(base, 1, 0, "r7_last_room");
      expect_header(base + 1, 0, 11, "r7_last_room, equal magnitudes");
    endtask

    task automatic test_overflow();
      bit [15:0] entries [CODE_ENTRIES];

      setup_escape_windows(2);
      for (int lane = 0; lane < LANES; lane++)
        for (int width = 0; width < 2; width++) begin
          add_usable(lane, ZONE_SMALL * 8 + width);
          add_usable(lane, ZONE_POSITIVE * 8 + width);
          add_usable(lane, ZONE_NEGATIVE * 8 + width);
        end
      minimal_table(entries);
      load_all_tables(entries);

      case_r1_dropped_then_kept(0);
      case_r1_dropped_then_kept(1);
      case_c1_lone_large_bend();
      case_r7_last_room();
      check_counters("overflow directed");

      // Sustained overflow with mixed bends and real tables
      $display("CASE r7_sustained_overflow");
      setup_standard_windows(30, 4, 8, 0);
      load_falling_tables();
      set_thresholds(40);
      start_block(8'hFF);
      send_frames(40, 100, 0);
      send_frames(10, 40, 0);
      stop_block();
      check_counters("overflow");
    endtask

    // ===========================================================================
    // escape: escapes, level codes, suffix adaptation and code table corners
    // ===========================================================================

    // R1: large escapes in a frame's first cycle, at suffix length 0
    task automatic case_r1_first_cycle_escape();
      stimulus_frame frame = empty_frame();
      int            bends [LANES] = '{23, -23, 8, 7, 16, -9, 0, -1};
      int            base  = headers.size();
      $display("CASE r1_first_cycle_escape");
      for (int lane = 0; lane < LANES; lane++)
        frame.stub[0][lane] = bend_stub(lane, lane % 2, bends[lane]);
      stimulus.push_back(frame);
      start_block(8'hFF, 1, 0);
      stop_block();
      expect_header(base, 0, 8, "r1_first_cycle_escape");
    endtask

    // Suffix length steps 0, 1, 2, 3 on each lane in turn, with each
    // threshold hit exactly (no raise) and by one more (raise); lane 4 reaches
    // the long form at suffix length 1. Each sequence has a frame of its own.
    task automatic case_suffix_ladder();
      int ladder    [CROSSINGS] = '{4, 3, -7, 12, -13, 23, -20, 1};
      int long_form [CROSSINGS] = '{-5, 0, 17, 0, -16, 0, 9, 0};
      int base = headers.size();
      $display("CASE suffix_ladder");
      for (int f = 0; f < LANES + 2; f++) begin
        stimulus_frame frame = empty_frame();
        for (int x = 0; x < CROSSINGS; x++)
          if (f < LANES)
            frame.stub[3 * x][f] = bend_stub(f, 0, ladder[x]);
          else if (f == LANES)
            frame.stub[3 * x + 1][4] = bend_stub(4, 1, long_form[x]);
          else
            frame.stub[3 * x + 2][6] = bend_stub(6, 0, (x % 2 == 0) ? 6 : -6);
        stimulus.push_back(frame);
      end
      start_block(8'hFF, 1, 0);
      stop_block();
      expect_no_drops(base, LANES + 2, "suffix_ladder");
    endtask

    // C5: an in-window symbol whose entry has length 0, or a reserved length,
    // is escaped with its full magnitude and sign
    task automatic case_c5_zero_length_entry();
      bit [15:0] stubs[$];
      bit [15:0] entries [CODE_ENTRIES];
      int        weight  [CODE_ENTRIES];
      int        base = headers.size();
      int        escapes = 0;
      $display("CASE c5_zero_length_entry");

      falling_weights(3, 30, weight);
      weight[30] = 0;
      weighted_table(weight, entries);
      entries[1] = code_entry(13, 12'h5A5);
      set_code_table(0, entries);
      for (int lane = 0; lane < LANES; lane++)
        set_window(lane, 43 * 8 + 3, window_entry(0, 0, 7, 0));

      for (int bend = -4; bend <= 4; bend++)
        stubs.push_back(make_stub({6'd43, 2'(bend)}, bend, 3));
      sparse_frames(stubs, 8, LANES);
      start_block(8'hFF, 1, 0);
      stop_block();
      expect_no_drops(base, 2, "c5_zero_length_entry");

      // Symbols -2 and +1 come back as escapes of magnitude 2 and 1
      foreach (decoded_log[i])
        if (decoded_log[i].frame_index == base && decoded_log[i].word.escape &&
            ((decoded_log[i].word.magnitude == 2 && decoded_log[i].word.sign) ||
             (decoded_log[i].word.magnitude == 1 && !decoded_log[i].word.sign)))
          escapes++;
      if (escapes != 2)
        fail($sformatf("c5_zero_length_entry: %0d of 2 escaped in-window symbols decoded", escapes));
    endtask

    // An escape codeword of reserved length is sent as 12 bits
    task automatic case_reserved_escape_length();
      bit [15:0] stubs[$];
      bit [15:0] entries [CODE_ENTRIES];
      int        lengths [CODE_ENTRIES];
      int        base = headers.size();
      $display("CASE reserved_escape_length");
      foreach (lengths[e])
        lengths[e] = 0;
      lengths[0]  = 1;
      lengths[1]  = 3;
      lengths[31] = 3;
      lengths[2]  = 4;
      lengths[30] = 4;
      lengths[ESCAPE_ENTRY] = 12;
      canonical_code(lengths, entries);
      entries[ESCAPE_ENTRY][15:12] = 4'd14;
      set_code_table(0, entries);
      for (int lane = 0; lane < LANES; lane++)
        set_window(lane, 43 * 8 + 3, window_entry(0, 0, 2, 0));
      for (int bend = -7; bend <= 7; bend++)
        stubs.push_back(make_stub({6'd43, 2'(bend)}, bend, 3));
      sparse_frames(stubs, 8, LANES);
      start_block(8'hFF, 1, 0);
      stop_block();
      expect_no_drops(base, 2, "reserved_escape_length");
    endtask

    // Tables still at reset: every symbol escaped with an empty escape codeword
    task automatic case_empty_tables();
      bit [15:0] stubs[$];
      bit [15:0] entries [CODE_ENTRIES];
      int        base = headers.size();
      $display("CASE empty_tables");
      foreach (entries[e])
        entries[e] = '0;
      set_code_table(1, entries);
      for (int corrected = -23; corrected <= 23; corrected += 2)
        stubs.push_back(bend_stub(corrected & 7, 0, corrected));
      sparse_frames(stubs, 8, LANES);
      start_block(8'hFF, 1, 1);
      stop_block();
      expect_no_drops(base, 3, "empty_tables");
    endtask

    // Wide windows (magnitudes 16 to 23 stay escaped), bend steps, position
    // step 3 and negative zero, for every raw bend
    task automatic case_window_corners();
      bit [15:0] stubs[$];
      bit [15:0] entries [CODE_ENTRIES];
      int        weight  [CODE_ENTRIES];
      int        base = headers.size();
      $display("CASE window_corners");

      // Every symbol coded, 16 (never in a window) included
      falling_weights(15, 5, weight);
      weight[16] = 1;
      weighted_table(weight, entries);
      set_code_table(0, entries);
      for (int lane = 0; lane < LANES; lane++) begin
        set_window(lane, 44 * 8 + 0, window_entry(-16, 3, 31, 0));
        set_window(lane, 44 * 8 + 1, window_entry(0, 1, 31, 1));
        set_window(lane, 44 * 8 + 2, window_entry(5, 0, 2, 2));
        set_window(lane, 44 * 8 + 3, window_entry(-9, 2, 9, 3));
        set_window(lane, 44 * 8 + 4, window_entry(15, 0, 31, 0));
      end
      for (int width = 0; width < 5; width++)
        for (int bend = -8; bend <= 7; bend++)
          stubs.push_back(make_stub({6'd44, 2'(bend)}, bend, width));
      sparse_frames(stubs, 8, LANES);
      start_block(8'hFF, 1, 0);
      stop_block();
      expect_no_drops(base, 10, "window_corners");
    endtask

    // Every table with 12-bit codes whose value bits are 0 in one pass and 1
    // in the other, for every symbol that can be in-window and the escape
    task automatic case_long_codes();
      bit [15:0] stubs[$];
      bit [15:0] entries [CODE_ENTRIES];
      $display("CASE long_codes");

      // Zone 46 gives symbols 0 to 15, zone 47 symbols -1 to -15
      for (int lane = 0; lane < LANES; lane++) begin
        set_window(lane, 46 * 8, window_entry(-8, 0, 15, 0));
        set_window(lane, 47 * 8, window_entry(7, 0, 15, 0));
      end
      for (int bend = -8; bend <= 7; bend++)
        stubs.push_back(make_stub({6'd46, 2'(bend)}, bend, 0));
      for (int bend = -8; bend <= 6; bend++)
        stubs.push_back(make_stub({6'd47, 2'(bend)}, bend, 0));
      stubs.push_back(bend_stub(7, 0, 5));

      for (int pass = 0; pass < 2; pass++)
        for (int t = 0; t < num_tables; t++) begin
          int base = headers.size();
          for (int e = 0; e < CODE_ENTRIES; e++) begin
            bit [11:0] value = 12'(e | (t << 6));
            entries[e] = code_entry(12, pass ? ~value : value);
          end
          set_code_table(t, entries);
          sparse_frames(stubs, 8, LANES);
          start_block(8'hFF, 1, t);
          stop_block();
          expect_no_drops(base, 4, $sformatf("long_codes table %0d pass %0d", t, pass));
        end
    endtask

    task automatic test_escape();
      bit [15:0] entries [CODE_ENTRIES];
      setup_escape_windows(2);
      minimal_table(entries);
      load_all_tables(entries);

      case_r1_first_cycle_escape();
      case_suffix_ladder();
      case_c5_zero_length_entry();
      case_reserved_escape_length();
      case_empty_tables();
      case_window_corners();
      case_long_codes();
      check_counters("escape");
    endtask

    // ===========================================================================
    // budget: table choice from the encoded fill
    // ===========================================================================

    // Encoded lengths of a frame's crossings under the current configuration,
    // started as start_block does, without override
    function automatic void crossing_lengths(stimulus_frame frame, output int lengths [CROSSINGS]);
      stubcomp_model scratch = new(num_tables);
      stub_set_t     stubs;
      scratch.cfg        = model.cfg.copy();
      scratch.cfg.enable      = 1;
      scratch.cfg.override    = 0;
      scratch.cfg.lane_enable = '1;
      scratch.state      = SEQ_WAIT;
      for (int c = 0; c < FRAME_CYCLES; c++)
        scratch.step(c, frame.stub[c], c % 3 == 0);
      foreach (lengths[x])
        lengths[x] = scratch.pending[0].encoded_length[x];
    endfunction

    function automatic stimulus_frame crossing_frame(int first, int last, int per_cycle);
      stimulus_frame frame = empty_frame();
      for (int c = 3 * first; c < 3 * (last + 1); c++)
        for (int lane = 0; lane < per_cycle; lane++)
          frame.stub[c][lane] = usable_stub(lane, 3);
      return frame;
    endfunction

    task automatic expect_tables(int index, int tables [CROSSINGS], string what);
      if (index >= headers.size()) begin
        fail($sformatf("%s: frame not received", what));
        return;
      end
      for (int x = 0; x < CROSSINGS; x++)
        if (int'(headers[index].tables[x]) != tables[x])
          fail($sformatf("%s: crossing %0d used table %0d, expected %0d", what, x,
                         headers[index].tables[x], tables[x]));
    endtask

    task automatic set_threshold_list(int values [MAX_TABLES]);
      for (int i = 1; i < num_tables; i++)
        write_register(8'(REG_THRESHOLD0 + i), 16'(values[i]));
    endtask

    // THRESHOLD1 at the fill of crossings 0 to n-1, and one above it
    task automatic expect_flip(stimulus_frame frame, int n, string what, output int base);
      int lengths [CROSSINGS];
      int values  [MAX_TABLES];
      int tables  [CROSSINGS];
      int fill = 0;
      int short_base;

      foreach (values[i])
        values[i] = 16'hFFFF;
      set_threshold_list(values);
      crossing_lengths(frame, lengths);
      for (int x = 0; x < n; x++)
        fill += lengths[x];

      // Exactly reached: tables 0 up to crossing n, 1 from n+1
      values[1] = fill;
      set_threshold_list(values);
      base = headers.size();
      stimulus.push_back(frame);
      start_block(8'hFF);
      stop_block();
      foreach (tables[x])
        tables[x] = (x > n) ? 1 : 0;
      expect_tables(base, tables, {what, " reached"});

      // One bit short: table 0 throughout
      values[1] = fill + 1;
      set_threshold_list(values);
      short_base = headers.size();
      stimulus.push_back(frame);
      start_block(8'hFF);
      stop_block();
      foreach (tables[x])
        tables[x] = 0;
      expect_tables(short_base, tables, {what, " short"});
    endtask

    // The last word of crossing n-1 decides the table of crossing n+1
    task automatic case_budget_flip(int n, bit overflow);
      int base;
      $display("CASE budget_flip crossing %0d%s", n, overflow ? " with drops" : "");
      expect_flip(crossing_frame(0, n - 1, overflow ? 8 : 2), n, "budget_flip", base);
      if (overflow && base < headers.size() && headers[base].dropped == 0)
        fail("budget_flip: the case was meant to drop words");
    endtask

    // Six 40-bit escapes in the first cycle of crossing 0, on lanes 0, 1, 3,
    // 4, 6 and 7, so that the crossing length adds large values of
    // neighbouring lanes
    task automatic case_budget_long_words();
      stimulus_frame frame = empty_frame();
      bit [15:0]     entries [CODE_ENTRIES];
      int            lengths [CROSSINGS];
      int            base;
      $display("CASE budget_long_words");

      minimal_table(entries);
      entries[ESCAPE_ENTRY] = code_entry(12, 12'h800);
      set_code_table(0, entries);
      for (int lane = 0; lane < LANES; lane++)
        if (lane % 3 != 2) begin
          set_window(lane, 50 * 8 + 1, window_entry(-16, 0, 0, 0));
          frame.stub[0][lane] = make_stub({6'd50, 2'(lane)}, lane - 8, 1);
        end
      crossing_lengths(frame, lengths);
      if (lengths[0] != 6 * 40)
        fail($sformatf("bench: budget_long_words crossing 0 has %0d bits, not 240", lengths[0]));
      expect_flip(frame, 1, "budget_long_words", base);
    endtask

    // Words of crossing n do not count for crossing n+1
    task automatic case_budget_lag();
      stimulus_frame frame;
      int            lengths [CROSSINGS];
      int            values  [MAX_TABLES];
      int            tables  [CROSSINGS];
      int            base;
      $display("CASE budget_lag");
      frame = crossing_frame(2, 3, 3);
      foreach (values[i])
        values[i] = 16'hFFFF;
      set_threshold_list(values);
      crossing_lengths(frame, lengths);
      values[1] = lengths[2] + 1;
      set_threshold_list(values);
      base = headers.size();
      stimulus.push_back(frame);
      start_block(8'hFF);
      stop_block();
      foreach (tables[x])
        tables[x] = (x >= 5) ? 1 : 0;
      expect_tables(base, tables, "budget_lag");
    endtask

    // Every table in turn, with thresholds met exactly at crossings 2, 4, 6
    task automatic case_budget_ladder();
      stimulus_frame frame;
      int            lengths [CROSSINGS];
      int            values  [MAX_TABLES];
      int            tables  [CROSSINGS];
      int            base;
      $display("CASE budget_ladder");
      frame = crossing_frame(0, 7, 2);
      foreach (values[i])
        values[i] = 16'hFFFF;
      for (int i = 1; i < num_tables && 2 * i < CROSSINGS; i++) begin
        int fill = 0;
        set_threshold_list(values);
        crossing_lengths(frame, lengths);
        for (int x = 0; x < 2 * i - 1; x++)
          fill += lengths[x];
        values[i] = fill;
      end
      set_threshold_list(values);
      base = headers.size();
      stimulus.push_back(frame);
      stimulus.push_back(frame);
      start_block(8'hFF);
      stop_block();
      foreach (tables[x]) begin
        tables[x] = 0;
        for (int i = 1; i < num_tables; i++)
          if (2 * i < CROSSINGS && x >= 2 * i)
            tables[x] = i;
      end
      expect_tables(base, tables, "budget_ladder");
      expect_tables(base + 1, tables, "budget_ladder, second frame");
    endtask

    // Override, reset thresholds and the unsigned compare
    task automatic case_budget_settings();
      int values [MAX_TABLES];
      int tables [CROSSINGS];
      int base;
      $display("CASE budget_settings");

      foreach (values[i])
        values[i] = 0;
      set_threshold_list(values);
      base = headers.size();
      stimulus.push_back(crossing_frame(0, 7, 1));
      start_block(8'hFF);
      stop_block();
      foreach (tables[x])
        tables[x] = num_tables - 1;
      expect_tables(base, tables, "thresholds at 0");

      foreach (values[i])
        values[i] = (i == 1) ? 16'h8000 : 16'hFFFF;
      set_threshold_list(values);
      base = headers.size();
      stimulus.push_back(crossing_frame(0, 7, 4));
      start_block(8'hFF);
      stop_block();
      foreach (tables[x])
        tables[x] = 0;
      expect_tables(base, tables, "thresholds above any fill");

      for (int select = 0; select < 8; select++) begin
        base = headers.size();
        stimulus.push_back(crossing_frame(0, 7, 1));
        start_block(8'hFF, 1, select);
        stop_block();
        foreach (tables[x])
          tables[x] = (select >= num_tables) ? num_tables - 1 : select;
        expect_tables(base, tables, $sformatf("override to table %0d", select));
      end
    endtask

    // A strobe error opens a gap between frames; the choices keep their slots
    task automatic case_budget_gap();
      int values [MAX_TABLES];
      $display("CASE budget_gap");
      foreach (values[i])
        values[i] = 20 * i;
      set_threshold_list(values);
      start_block(8'hFF, 0, 0);
      for (int gap = 1; gap <= 4; gap++) begin
        stimulus_frame frame = crossing_frame(0, 7, 3);
        while (!(model.state == SEQ_RUN && model.phase == 0))
          clk_step();
        for (int c = 0; c < FRAME_CYCLES; c++)
          raw.push_back('{stubs: frame.stub[c], strobe: (c % 3 == 0) && c != 21});
        for (int c = 0; c < gap; c++)
          raw.push_back('{stubs: '0, strobe: 0});
        for (int c = 0; c < 2 * FRAME_CYCLES; c++) begin
          stub_set_t stubs;
          for (int lane = 0; lane < LANES; lane++)
            stubs[lane] = (lane < 3) ? usable_stub(lane, 4) : '0;
          raw.push_back('{stubs: stubs, strobe: (c % 3 == 0)});
        end
        wait_stimulus_sent();
      end
      stop_block();
    endtask

    // Thresholds and override written while running take effect within four
    // crossings; frames in between may show either table.
    task automatic case_budget_running_change();
      int     values [MAX_TABLES];
      longint settle;
      $display("CASE budget_running_change");
      foreach (values[i])
        values[i] = 0;
      set_threshold_list(values);
      start_block(8'hFF);
      wait_cycles(3 * FRAME_CYCLES);

      for (int x = 0; x < CROSSINGS; x++) begin
        alternative[0][x] = num_tables - 1;
        alternative[1][x] = num_tables - 2;
      end
      table_tolerance = 1;
      write_register(8'(REG_THRESHOLD0 + 1), 16'h0001);
      settle = pins.cycle + 4 * FRAME_CYCLES;
      while (pins.cycle < settle)
        clk_step();
      table_tolerance = 0;
      wait_cycles(2 * FRAME_CYCLES);

      for (int x = 0; x < CROSSINGS; x++)
        alternative[0][x] = 1;
      table_tolerance = 1;
      write_register(REG_CONTROL, 16'hFF07);
      settle = pins.cycle + 4 * FRAME_CYCLES;
      while (pins.cycle < settle)
        clk_step();
      table_tolerance = 0;
      wait_cycles(2 * FRAME_CYCLES);
      stop_block();
    endtask

    // Thresholds and override written while the block waits for the strobe
    // are used from crossing 0 of the frame that the strobe starts
    task automatic case_budget_wait_change();
      int values [MAX_TABLES];
      int tables [CROSSINGS];
      int base;
      $display("CASE budget_wait_change");
      foreach (values[i])
        values[i] = 0;
      set_threshold_list(values);

      for (int round = 0; round < 2; round++) begin
        clk_step();
        strobe_enable = 0;
        write_register(REG_CONTROL, 16'hFF01);
        wait_cycles(30);
        if (round == 0) begin
          foreach (values[i])
            values[i] = 16'hFFFF;
          set_threshold_list(values);
        end else begin
          write_register(REG_CONTROL, {8'hFF, 3'b000, 3'(num_tables - 1), 1'b1, 1'b1});
        end
        wait_cycles(6 * FRAME_CYCLES);
        base = headers.size();
        stimulus.push_back(crossing_frame(0, 7, 1));
        strobe_phase  = 0;
        strobe_enable = 1;
        stop_block();
        foreach (tables[x])
          tables[x] = (round == 0) ? 0 : num_tables - 1;
        expect_tables(base, tables, (round == 0) ? "thresholds written while waiting"
                                                 : "override written while waiting");
      end
      write_register(REG_CONTROL, 16'hFF00);
    endtask

    task automatic test_budget();
      setup_standard_windows(30, 2, 4, 0);
      load_falling_tables();

      for (int n = 1; n <= 6; n++)
        case_budget_flip(n, 0);
      case_budget_flip(3, 1);
      case_budget_lag();
      case_budget_ladder();
      case_budget_settings();
      case_budget_gap();
      case_budget_running_change();
      case_budget_long_words();
      case_budget_wait_change();
      check_counters("budget");
    endtask

    // ===========================================================================
    // registers: register map, table access and counters
    // ===========================================================================

    task automatic case_register_map();
      bit [7:0] unmapped [$] = '{8'h07, 8'h08, 8'h15, 8'h1F, 8'h20, 8'h3F, 8'h80, 8'hC3, 8'hFF};
      $display("CASE register_map");

      check_register(REG_ID, "ID");
      for (int address = 1; address <= 8'h14; address++)
        if (address != REG_SRAM_DATA && address != REG_CODE_DATA)
          check_register(8'(address), "reset value");

      write_register(REG_CONTROL, 16'hFFFE);
      check_register(REG_CONTROL, "CONTROL bits");
      write_register(REG_CONTROL, 16'h0000);
      write_register(REG_SRAM_ADDR, 16'hFFFF);
      check_register(REG_SRAM_ADDR, "SRAM_ADDR bits");
      write_register(REG_CODE_ADDR, 16'hFFFF);
      check_register(REG_CODE_ADDR, "CODE_ADDR bits");
      for (int i = 1; i < num_tables; i++)
        write_register(8'(REG_THRESHOLD0 + i), (i % 2 == 1) ? 16'hA5C3 : 16'h5A3C);
      for (int i = 1; i < num_tables; i++)
        check_register(8'(REG_THRESHOLD0 + i), "THRESHOLD");

      for (int i = num_tables; i < 8; i++)
        unmapped.push_back(8'(REG_THRESHOLD0 + i));
      foreach (unmapped[i])
        write_register(unmapped[i], 16'hFFFF);
      foreach (unmapped[i])
        expect_register(unmapped[i], 16'h0000, "unmapped address");
      for (int address = 1; address <= 8'h14; address++)
        if (address != REG_SRAM_DATA && address != REG_CODE_DATA)
          check_register(8'(address), "after unmapped writes");

      // Status bits follow the sequencer
      start_block(8'h00);
      strobe_enable = 0;
      check_register(REG_STATUS, "STATUS waiting");
      strobe_enable = 1;
      wait_cycles(30);
      check_register(REG_STATUS, "STATUS running");
      stop_block();
      check_register(REG_STATUS, "STATUS idle");
    endtask

    task automatic case_table_access();
      bit [15:0] data;
      $display("CASE table_access");

      // Window table auto-increment wraps from lane 7 entry 511 to lane 0 entry 0
      write_register(REG_SRAM_ADDR, 16'h0FFE);
      write_register(REG_SRAM_DATA, window_entry(1, 1, 4, 1));
      write_register(REG_SRAM_DATA, window_entry(-2, 2, 9, 0));
      write_register(REG_SRAM_DATA, window_entry(3, 0, 31, 2));
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after wrap");
      write_register(REG_SRAM_ADDR, 16'h0FFE);
      repeat (3)
        check_register(REG_SRAM_DATA, "SRAM_DATA readback");
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after readback");

      // Any 16-bit value is stored, parity or not
      write_register(REG_SRAM_ADDR, 16'h0A31);
      write_register(REG_SRAM_DATA, 16'hFFFF);
      write_register(REG_SRAM_DATA, 16'h8001);
      write_register(REG_SRAM_ADDR, 16'h0A31);
      check_register(REG_SRAM_DATA, "SRAM_DATA all ones");
      check_register(REG_SRAM_DATA, "SRAM_DATA bad parity");

      // Code entries 31, 32, then unmapped 33 and 34
      write_register(REG_CODE_ADDR, 16'h001F);
      for (int e = 0; e < 4; e++)
        write_register(REG_CODE_DATA, 16'h3005 + 16'(e));
      check_register(REG_CODE_ADDR, "CODE_ADDR after unmapped entries");
      write_register(REG_CODE_ADDR, 16'h001F);
      repeat (4)
        check_register(REG_CODE_DATA, "CODE_DATA readback");

      // Every table's last entries, and a table past NUM_TABLES
      for (int t = 0; t < 8; t++) begin
        write_register(REG_CODE_ADDR, 16'((t << 6) | 31));
        write_register(REG_CODE_DATA, 16'hC000 | 16'(t));
        write_register(REG_CODE_DATA, 16'h1001 | 16'(t << 4));
      end
      for (int t = 0; t < 8; t++) begin
        write_register(REG_CODE_ADDR, 16'((t << 6) | 31));
        check_register(REG_CODE_DATA, $sformatf("table %0d entry 31", t));
        check_register(REG_CODE_DATA, $sformatf("table %0d escape", t));
      end

      // CODE_ADDR wraps from 0x1FF to 0
      write_register(REG_CODE_ADDR, 16'h01FF);
      write_register(REG_CODE_DATA, 16'h2002);
      write_register(REG_CODE_DATA, 16'h2001);
      check_register(REG_CODE_ADDR, "CODE_ADDR after wrap");
      write_register(REG_CODE_ADDR, 16'h0000);
      check_register(REG_CODE_DATA, "table 0 entry 0 after wrap");
    endtask

    // Every entry of every table takes its own value, so a write that lands
    // on another entry shows up in the readback. A stray write is hidden when
    // the table it hit is written later, so table 0 is written once more and
    // every table read again.
    task automatic case_code_table_readback();
      $display("CASE code_table_readback");
      for (int t = 0; t < num_tables; t++) begin
        write_register(REG_CODE_ADDR, 16'(t << 6));
        for (int e = 0; e < 64; e++)
          write_register(REG_CODE_DATA, {4'(e % 13 + 1), 4'(t), 8'(e * 7 + t)});
      end

      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          write_register(REG_CODE_ADDR, 16'h0000);
          for (int e = 0; e < 64; e++)
            write_register(REG_CODE_DATA, {4'(e % 11 + 2), 4'hF, 8'(e * 5 + 3)});
        end
        for (int t = 0; t < num_tables; t++) begin
          write_register(REG_CODE_ADDR, 16'(t << 6));
          for (int e = 0; e < 64; e++)
            check_register(REG_CODE_DATA, $sformatf("table %0d entry %0d readback%s", t, e,
                                                    round ? " after table 0 again" : ""));
        end
        check_register(REG_CODE_ADDR, "CODE_ADDR after the readback");
      end
    endtask

    task automatic case_access_errors();
      $display("CASE access_errors");
      set_window(2, 5, window_entry(2, 1, 3, 0));
      set_window(3, 5, window_entry(2, 1, 3, 0));

      // Block enabled, lane 2 enabled: window access to lane 2 is refused
      start_block(8'h04);
      strobe_enable = 0;
      write_register(REG_SRAM_ADDR, 16'h0405);
      write_register(REG_SRAM_DATA, 16'h1234);
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after refused write");
      check_register(REG_SRAM_DATA, "refused SRAM_DATA read");
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after refused read");
      check_register(REG_STATUS, "STATUS access_error");
      write_register(REG_STATUS, 16'h0004);
      check_register(REG_STATUS, "STATUS after clear");

      // Lane 3 is disabled, so its table can be loaded
      write_register(REG_SRAM_ADDR, 16'h0605);
      write_register(REG_SRAM_DATA, window_entry(-3, 2, 5, 1));
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after a write to a disabled lane");
      check_register(REG_STATUS, "STATUS after a write to a disabled lane");

      // Code tables are refused while the block is enabled
      write_register(REG_CODE_ADDR, 16'h0043);
      write_register(REG_CODE_DATA, 16'h1001);
      check_register(REG_CODE_ADDR, "CODE_ADDR after refused write");
      check_register(REG_CODE_DATA, "refused CODE_DATA read");
      check_register(REG_STATUS, "STATUS access_error from a code table");

      // Running with traffic on lane 2
      strobe_enable = 1;
      send_frames(3, 50, 0);
      wait_cycles(30);
      write_register(REG_SRAM_ADDR, 16'h0405);
      write_register(REG_SRAM_DATA, 16'h4321);
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after a refused write while running");
      stop_block();
      write_register(REG_STATUS, 16'h0004);

      write_register(REG_SRAM_ADDR, 16'h0405);
      check_register(REG_SRAM_DATA, "lane 2 entry 5 kept its value");
      write_register(REG_SRAM_ADDR, 16'h0605);
      check_register(REG_SRAM_DATA, "lane 3 entry 5 took the write");
      write_register(REG_CODE_ADDR, 16'h0043);
      check_register(REG_CODE_DATA, "table 1 entry 3 kept its value");
    endtask

    // A counter read or clear while it counts: bounded by the stubs taken
    // before and after the transfer, since its exact cycle is free.
    task automatic case_counter_races();
      bit [15:0] data;
      int        count_before;
      int        count_after;
      bit        done;
      $display("CASE counter_races");
      start_block(8'hFF);
      send_frames(20, 100, 0);
      wait_cycles(3 * FRAME_CYCLES);

      count_before = model.stub_count;
      read_register(REG_STUB_COUNT, data);
      count_after = model.stub_count;
      if (int'(data) < count_before - 64 || int'(data) > count_after)
        fail($sformatf("STUB_COUNT read while counting gave %0d, outside %0d to %0d", data,
                       count_before - 64, count_after));

      count_before = model.stub_count;
      port_transfer(1, REG_STUB_COUNT, 16'hBEEF, data, done);
      count_after = model.stub_count;
      void'(model.access(1, REG_STUB_COUNT, 16'hBEEF));
      stop_block();
      read_register(REG_STUB_COUNT, data);
      if (int'(data) < model.stub_count || int'(data) > model.stub_count + (count_after - count_before) + 64)
        fail($sformatf("STUB_COUNT cleared while counting reads %0d, taken since the clear %0d to %0d",
                       data, model.stub_count, model.stub_count + (count_after - count_before) + 64));
      model.stub_count = int'(data);
      check_counters("counter_races");
      clear_counters();
      check_counters("cleared");
    endtask

    task automatic test_registers();
      case_register_map();
      setup_standard_windows(30, 2, 4, 0);
      case_table_access();
      case_code_table_readback();
      load_falling_tables();
      case_access_errors();
      case_counter_races();
    endtask

    // ===========================================================================
    // core_reset: rst_n alone, during accesses, table loads and traffic
    // ===========================================================================

    int ack_cycles;

    // Transfer with rst_n pulsed a number of clk cycles after the request
    task automatic transfer_with_core_reset(bit write, bit [7:0] address, bit [15:0] data, int delay,
                                            output bit [15:0] rdata);
      bit done;
      fork
        port_transfer(write, address, data, rdata, done);
        begin
          wait (pins.reg_req === 1'b1);
          repeat (delay) clk_step();
          core_reset(3);
        end
      join
    endtask

    task automatic read_window(int lane, int entry, output bit [15:0] data);
      bit done;
      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}), data, done);
      port_transfer(0, REG_SRAM_DATA, 16'h0000, data, done);
      sram_pointer_known = 0;
    endtask

    task automatic write_window(int lane, int entry, bit [15:0] value);
      bit [15:0] unused;
      bit        done;
      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}), unused, done);
      port_transfer(1, REG_SRAM_DATA, value, unused, done);
      model.cfg.window[lane][entry] = value;
      sram_pointer_known = 0;
    endtask

    // R4, R6: a window write with rst_n at each core cycle around it. The
    // write lands once: at its entry when the core took it before the reset,
    // at lane 0 entry 0 (the address register's reset value) when it waited.
    // A pulse that ends while the write is under way still resets the core
    // after it, so CONTROL reads 0 afterwards.
    task automatic case_r4_table_write_sweep(int lane);
      bit [15:0]   zero_entry;
      bit [15:0]   data;
      sweep_record record = new();
      $display("CASE r4_table_write_sweep");

      zero_entry = window_entry(7, 1, 1, 1);
      write_window(0, 0, zero_entry);
      for (int delay = 0; delay <= ack_cycles + 4; delay++) begin
        int        entry = 100 + delay;
        bit [15:0] old   = model.cfg.window[lane][entry];
        bit [15:0] value = old ^ 16'h0C0C ^ (delay[0] ? 16'h3030 : 16'h0000);
        bit [15:0] at_entry;
        bit [15:0] at_zero;
        bit        done;

        // Two flips per byte keep the parity
        if (value == zero_entry)
          value = value ^ 16'h3030;

        write_register(REG_CONTROL, 16'h0F1E);
        port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}), data, done);
        transfer_with_core_reset(1, REG_SRAM_DATA, value, delay, data);
        check_register(REG_CONTROL, $sformatf("r4 delay %0d: CONTROL after rst_n", delay));
        read_window(lane, entry, at_entry);
        read_window(0, 0, at_zero);

        if (at_entry != value && at_entry != old)
          fail($sformatf("r4 delay %0d: entry %0d changed to %04h", delay, entry, at_entry));
        if (at_zero != value && at_zero != zero_entry)
          fail($sformatf("r4 delay %0d: lane 0 entry 0 changed to %04h", delay, at_zero));
        record.add((at_entry == value) ? ((at_zero == value) ? "2" : "E") : ((at_zero == value) ? "0" : "-"));
        model.cfg.window[lane][entry] = at_entry;
        if (at_zero != zero_entry)
          write_window(0, 0, zero_entry);
      end

      $display("r4 write outcomes by delay (E entry, 0 lane 0 entry 0, - lost, 2 twice): %s", record.letters);
      if (record.count("2") > 0)
        fail($sformatf("r4: %0d writes landed twice", record.count("2")));
      if (record.count("-") > 0)
        fail($sformatf("r4: %0d acknowledged writes were lost", record.count("-")));
      if (!record.ordered("0", "E") || !record.ordered("0", "-") || !record.ordered("-", "E"))
        fail("r4: the outcomes do not follow the order of the reset");
      if (record.count("E") == 0)
        fail("r4: no reset came after the core took the write");
    endtask

    // R4: a counter read with rst_n around it returns the value before the
    // reset or the cleared value, never anything else
    task automatic case_r4_counter_read_sweep();
      bit [15:0]   data;
      sweep_record record = new();
      $display("CASE r4_counter_read_sweep");
      for (int delay = 0; delay <= ack_cycles + 4; delay++) begin
        start_block(8'h00);
        strobe_enable = 0;
        raw.push_back('{stubs: '0, strobe: 1});
        repeat (FRAME_CYCLES + 5)
          raw.push_back('{stubs: '0, strobe: 0});
        wait_until_idle_frames("r4 counter");
        if (model.strobe_count != 7)
          fail($sformatf("bench: the stopped strobe gave %0d errors in the model", model.strobe_count));

        transfer_with_core_reset(0, REG_STROBE_COUNT, 16'h0000, delay, data);
        if (data != 7 && data != 0)
          fail($sformatf("r4 delay %0d: STROBE_COUNT read %0d with a reset around it, not 7 or 0", delay, data));
        record.add((data == 7) ? "K" : ((data == 0) ? "0" : "?"));
        wait_cycles(4);
      end

      $display("r4 read outcomes by delay (K kept, 0 cleared): %s", record.letters);
      if (!record.ordered("0", "K"))
        fail("r4: a later reset cleared the read again");
      if (record.count("K") == 0 || record.count("0") == 0)
        fail("r4 counter sweep did not cover both outcomes");
    endtask

    // An access in the first reg_clk cycle after rst_n ends
    task automatic case_access_after_core_reset();
      $display("CASE access_after_core_reset");
      for (int k = 0; k < 6; k++) begin
        core_reset(3 + k);
        write_register(8'(REG_THRESHOLD0 + 1), 16'h1357 + 16'(k));
        check_register(8'(REG_THRESHOLD0 + 1), "THRESHOLD1 written right after rst_n");
        core_reset(3);
        check_register(REG_ID, "ID read right after rst_n");
        wait_cycles(k);
      end
    endtask

    // rst_n in traffic, at every frame cycle; the window tables survive and
    // the block restarts with the tables at reset
    task automatic case_c3_traffic_resets();
      $display("CASE c3_traffic_resets");
      for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
        start_block(8'hFF);
        send_frames(3, 100, 0);
        while (!(model.state == SEQ_RUN && model.frame_number == 8'd1 && model.phase == phase))
          clk_step();
        core_reset(3 + phase % 3);
        wait_cycles(4);
      end
      start_block(8'hFF);
      send_frames(4, 60, 0);
      stop_block();
      check_counters("after traffic resets");
    endtask

    // In test mode rst_n bypasses the synchronizer and the wait for an
    // access, so it clears the frame outputs before the next clk edge
    task automatic case_test_mode_core_reset();
      longint limit = pins.cycle + 1000;
      $display("CASE test_mode_core_reset");
      start_block(8'hFF);
      send_frames(3, 60, 0);
      while (capture_index != FRAME_WORDS / 2) begin
        clk_step();
        if (pins.cycle > limit) begin
          fail("bench: test_mode_core_reset found no frame to stop");
          return;
        end
      end

      pins.test_mode = 1;
      fork
        core_reset(4);
        begin
          wait (pins.rst_n === 1'b0);
          #(0.5);
          if (pins.frame_valid !== 1'b0 || pins.frame_start !== 1'b0 || pins.frame_data !== 16'h0000)
            fail($sformatf("test mode: frame_valid %b, frame_start %b, frame_data %04h after rst_n fell",
                           pins.frame_valid, pins.frame_start, pins.frame_data));
        end
      join
      wait_cycles(4);
      pins.test_mode = 0;
      check_register(REG_CONTROL, "CONTROL after rst_n in test mode");
    endtask

    task automatic check_window_lane(int lane, string what);
      bit done;
      bit [15:0] data;
      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'd0}), data, done);
      void'(model.access(1, REG_SRAM_ADDR, 16'({3'(lane), 9'd0})));
      for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
        check_register(REG_SRAM_DATA, $sformatf("%s, lane %0d entry %0d", what, lane, entry));
      sram_pointer_known = 0;
    endtask

    task automatic test_core_reset();
      bit [15:0] data;
      bit        done;

      setup_standard_windows(30, 2, 8, 0);
      load_falling_tables();
      set_thresholds(40);

      // Lane 6 fully loaded for the sweeps and the readback
      for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
        set_window(6, entry, random_window_entry(1));
      for (int entry = 0; entry < WINDOW_ENTRIES; entry += 37)
        add_usable(6, entry);

      // Traffic, reset, traffic
      $display("CASE reset_in_traffic");
      start_block(8'hFF);
      send_frames(6, 80, 0);
      wait_cycles(3 * FRAME_CYCLES + 7);
      core_reset(5);
      load_falling_tables();
      start_block(8'hFF);
      send_frames(4, 80, 0);
      stop_block();
      check_counters("after reset in traffic");

      // Request to acknowledge time, for the sweeps
      port_transfer(0, REG_ID, 16'h0000, data, done);
      ack_cycles = int'(pins.cycle - request_cycle);
      $display("request to acknowledge: %0d clk cycles", ack_cycles);

      case_access_after_core_reset();
      case_r4_table_write_sweep(6);
      case_r4_counter_read_sweep();
      case_c3_traffic_resets();
      case_test_mode_core_reset();

      $display("CASE r6_window_readback");
      check_window_lane(6, "lane 6 after resets");
      for (int lane = 0; lane < LANES; lane++)
        foreach (usable[lane][i]) begin
          read_window(lane, usable[lane][i], data);
          if (data != model.cfg.window[lane][usable[lane][i]])
            fail($sformatf("lane %0d entry %0d reads %04h after resets, expected %04h", lane,
                           usable[lane][i], data, model.cfg.window[lane][usable[lane][i]]));
        end
    endtask

    // ===========================================================================
    // port_reset: reg_rst_n alone, in traffic and during requests
    // ===========================================================================

    // R5: a request raised while reg_rst_n is low waits for its release and is
    // served once
    task automatic held_request(bit write, bit [7:0] address, bit [15:0] data, int hold,
                                output bit [15:0] rdata);
      int waited = 0;
      @(negedge pins.reg_clk);
      pins.reg_rst_n = 0;
      @(negedge pins.reg_clk);
      pins.reg_write  = write;
      pins.reg_addr   = address;
      pins.reg_wdata  = data;
      pins.reg_req    = 1;
      reg_active = 1;
      repeat (hold) begin
        @(negedge pins.reg_clk);
        if (pins.reg_ack !== 1'b0)
          fail("reg_ack rose while reg_rst_n was low");
      end
      pins.reg_rst_n = 1;
      while (pins.reg_ack !== 1'b1) begin
        @(negedge pins.reg_clk);
        if (++waited > REG_TIMEOUT) begin
          fail("a request held through reg_rst_n was not served");
          finish_run();
        end
      end
      rdata   = pins.reg_rdata;
      pins.reg_req = 0;
      while (pins.reg_ack !== 1'b0)
        @(negedge pins.reg_clk);
      reg_active = 0;
    endtask

    task automatic case_r5_request_in_port_reset();
      bit [15:0] data;
      $display("CASE r5_request_in_port_reset");

      // An enable written during the reset must not start frames before it ends
      strobe_enable = 1;
      fork
        held_request(1, REG_CONTROL, 16'hFF01, 40, data);
        begin
          wait (pins.reg_rst_n === 1'b0);
          wait (pins.reg_rst_n === 1'b1);
          strobe_enable = 0;
        end
      join
      void'(model.access(1, REG_CONTROL, 16'hFF01));
      wait_cycles(4);
      strobe_phase  = 0;
      strobe_enable = 1;
      send_frames(3, 60, 0);
      stop_block();

      // A held window write is served exactly once
      write_register(REG_SRAM_ADDR, 16'h0321);
      held_request(1, REG_SRAM_DATA, window_entry(4, 1, 6, 0), 12, data);
      void'(model.access(1, REG_SRAM_DATA, window_entry(4, 1, 6, 0)));
      check_register(REG_SRAM_ADDR, "SRAM_ADDR after a write held through reg_rst_n");
      write_register(REG_SRAM_ADDR, 16'h0321);
      check_register(REG_SRAM_DATA, "window entry written through reg_rst_n");
      sram_pointer_known = 0;

      // A held read returns the register
      held_request(0, REG_CONTROL, 16'h0000, 5, data);
      if (data != model.cfg.control())
        fail($sformatf("CONTROL read through reg_rst_n gave %04h", data));
    endtask

    task automatic case_access_after_port_reset();
      $display("CASE access_after_port_reset");
      for (int k = 0; k < 4; k++) begin
        port_reset(3 + k);
        write_register(8'(REG_THRESHOLD0 + 1), 16'h2468 + 16'(k));
        port_reset(3);
        check_register(8'(REG_THRESHOLD0 + 1), "THRESHOLD1 read right after reg_rst_n");
      end
    endtask

    // C4: reg_rst_n pulsed at each point of a threshold write. The master
    // drops the request and moves to another address and data at once, so a
    // partial capture would show up as a mix.
    task automatic case_c4_threshold_write_sweep();
      bit [15:0] old_value = 16'h0F0F;
      bit [15:0] new_value = 16'hF0F0;
      bit [15:0]   data;
      bit          done;
      sweep_record record = new();
      $display("CASE c4_threshold_write_sweep");

      write_register(8'(REG_THRESHOLD0 + 2), 16'h6666);
      for (int delay = 0; delay <= ack_cycles + 6; delay++) begin
        write_register(8'(REG_THRESHOLD0 + 1), old_value);
        fork
          port_transfer(1, 8'(REG_THRESHOLD0 + 1), new_value, data, done);
          begin
            wait (pins.reg_req === 1'b1);
            repeat (delay) clk_step();
            pins.reg_rst_n  = 0;
            port_abort = 1;
          end
        join
        if (!done) begin
          pins.reg_addr  = 8'(REG_THRESHOLD0 + 2);
          pins.reg_wdata = 16'hFFFF;
        end
        repeat (4) @(negedge pins.reg_clk);
        pins.reg_rst_n  = 1;
        port_abort = 0;

        read_register(8'(REG_THRESHOLD0 + 1), data);
        if (data != old_value && data != new_value)
          fail($sformatf("c4 delay %0d: THRESHOLD1 holds %04h, neither %04h nor %04h", delay, data,
                         old_value, new_value));
        record.add((data == new_value) ? "N" : ((data == old_value) ? "O" : "?"));
        model.cfg.threshold[1] = data;
        check_register(8'(REG_THRESHOLD0 + 2), $sformatf("c4 delay %0d: THRESHOLD2", delay));
      end
      $display("c4 outcomes by delay (O old, N new): %s", record.letters);
      if (record.count("N") == 0 || record.count("O") == 0)
        fail("c4 sweep did not cover both outcomes");
    endtask

    // A THRESHOLD1 write with reg_rst_n falling a number of clk cycles after
    // the core has sampled the request, with test_mode low or high
    task automatic port_reset_write(bit direct, int delay, sweep_record record);
      bit [15:0] old_value = 16'h0F0F;
      bit [15:0] new_value = 16'hF0F0;
      bit [15:0] data;
      bit        done;

      write_register(8'(REG_THRESHOLD0 + 1), old_value);
      pins.test_mode = direct;
      fork
        port_transfer(1, 8'(REG_THRESHOLD0 + 1), new_value, data, done);
        begin
          wait (pins.reg_req === 1'b1);
          @(posedge pins.reg_clk);
          @(posedge pins.clk);
          repeat (delay + 1) clk_step();
          pins.reg_rst_n = 0;
          port_abort     = 1;
        end
      join
      repeat (4) @(negedge pins.reg_clk);
      pins.reg_rst_n = 1;
      port_abort     = 0;
      repeat (3) @(negedge pins.reg_clk);
      pins.test_mode = 0;

      read_register(8'(REG_THRESHOLD0 + 1), data);
      if (data != old_value && data != new_value)
        fail($sformatf("port_reset_write delay %0d%s: THRESHOLD1 holds %04h", delay,
                       direct ? " in test mode" : "", data));
      record.add((data == new_value) ? "N" : "O");
      model.cfg.threshold[1] = data;
    endtask

    // The core side of the port reset acts at the second clk edge after
    // reg_rst_n falls, and at once in test mode. A write that lands with the
    // reset at delay d therefore lands in test mode with it at d + 2, and
    // only then.
    task automatic case_test_mode_port_reset();
      sweep_record functional = new();
      sweep_record direct     = new();
      $display("CASE test_mode_port_reset");
      for (int delay = 0; delay <= 8; delay++) begin
        port_reset_write(0, delay, functional);
        port_reset_write(1, delay + 2, direct);
      end

      $display("port reset outcomes by delay (O old, N new): %s, in test mode two cycles later: %s",
               functional.letters, direct.letters);
      if (direct.letters != functional.letters)
        fail("test_mode_port_reset: the outcomes in test mode are not those two cycles earlier without it");
      if (functional.count("N") == 0 || functional.count("O") == 0)
        fail("test_mode_port_reset sweep did not cover both outcomes");
    endtask

    task automatic test_port_reset();
      bit [15:0] data;
      bit        done;

      setup_standard_windows(30, 2, 4, 0);
      load_falling_tables();
      set_thresholds(40);

      // reg_rst_n in traffic leaves frames and registers alone
      $display("CASE port_reset_in_traffic");
      start_block(8'hFF);
      send_frames(12, 70, 0);
      wait_cycles(2 * FRAME_CYCLES);
      for (int k = 0; k < 3; k++) begin
        port_reset(3 + 2 * k);
        wait_cycles(17 + k);
      end
      check_register(REG_CONTROL, "CONTROL after reg_rst_n");
      check_register(8'(REG_THRESHOLD0 + 1), "THRESHOLD1 after reg_rst_n");
      stop_block();
      check_counters("after reg_rst_n in traffic");

      port_transfer(0, REG_ID, 16'h0000, data, done);
      ack_cycles = int'(pins.cycle - request_cycle);

      case_r5_request_in_port_reset();
      case_access_after_port_reset();
      if (num_tables > 2)
        case_c4_threshold_write_sweep();
      case_test_mode_port_reset();
      check_counters("port_reset");
    endtask

    // ===========================================================================
    // lanes: lane enables, loading a stopped lane while the block runs
    // ===========================================================================

    // Lanes whose enable changes carry no stubs until the model has the write
    task automatic change_lanes(bit [7:0] lanes);
      bit [7:0] changed = lanes ^ model.cfg.lane_enable;
      blank = blank | changed;
      write_register(REG_CONTROL, {lanes, 8'h01});
      wait_cycles(8);
      blank = blank & ~changed;
    endtask

    task automatic test_lanes();
      bit [7:0] masks [5] = '{8'h0F, 8'hA5, 8'h80, 8'h00, 8'h7E};

      setup_standard_windows(30, 2, 8, 0);
      load_falling_tables();
      set_thresholds(60);

      foreach (masks[i]) begin
        $display("CASE lane_mask %02h", masks[i]);
        start_block(masks[i]);
        send_frames(6, 100, 0);
        stop_block();
      end
      check_counters("lane masks");

      $display("CASE lanes_while_running");
      start_block(8'hFF);
      send_frames(200, 40, 0);
      wait_cycles(2 * FRAME_CYCLES);
      change_lanes(8'hFB);
      wait_cycles(2 * FRAME_CYCLES);

      // Lane 2 is stopped, so its table takes new entries while others run
      for (int zone = 30; zone < 32; zone++)
        for (int width = 0; width < 8; width++)
          set_window(2, zone * 8 + width, random_window_entry(1));
      check_register(REG_STATUS, "no access error for a stopped lane");
      change_lanes(8'hFF);
      wait_cycles(3 * FRAME_CYCLES);
      change_lanes(8'h3C);
      wait_cycles(2 * FRAME_CYCLES);
      change_lanes(8'hC3);
      wait_cycles(2 * FRAME_CYCLES);
      change_lanes(8'h00);
      wait_cycles(2 * FRAME_CYCLES);
      change_lanes(8'hFF);
      wait_stimulus_sent();
      stop_block();
      check_counters("lanes");
    endtask

    // ===========================================================================
    // strobe: slip, missing, extra and stopped strobes
    // ===========================================================================

    // Strobe pattern from a frame start, with traffic in every cycle
    task automatic strobe_case(string name, int strobes [$], int length, int expected);
      bit [15:0] data;
      $display("CASE %s", name);
      write_register(REG_STROBE_COUNT, 16'h0000);
      while (!(model.state == SEQ_RUN && model.phase == 0))
        clk_step();
      for (int c = 0; c < length; c++) begin
        stub_set_t stubs;
        bit        strobe = 0;
        foreach (strobes[i])
          if (strobes[i] == c)
            strobe = 1;
        for (int lane = 0; lane < LANES; lane++)
          stubs[lane] = usable_stub(lane, 4);
        raw.push_back('{stubs: stubs, strobe: strobe});
      end
      wait_stimulus_sent();
      wait_cycles(2 * FRAME_CYCLES + FRAME_LATENCY);
      read_register(REG_STROBE_COUNT, data);
      if (int'(data) != expected)
        fail($sformatf("%s: STROBE_COUNT is %0d, expected %0d", name, data, expected));
      check_register(REG_STATUS, {name, ", STATUS"});
      write_register(REG_STATUS, 16'h0001);
      check_register(REG_STATUS, {name, ", STATUS after clear"});
    endtask

    task automatic test_strobe();
      int pattern [$];

      setup_standard_windows(30, 2, 8, 0);
      load_falling_tables();
      set_thresholds(60);
      start_block(8'hFF);
      send_frames(2, 30, 0);
      wait_stimulus_sent();

      // C2: strobes at 0, 3, 6, 10, 13, ... after a one-cycle slip
      pattern = '{0, 3, 6};
      for (int c = 10; c < 3 * FRAME_CYCLES; c += 3)
        pattern.push_back(c);
      strobe_case("c2_strobe_slip", pattern, 3 * FRAME_CYCLES - 1, 10);

      pattern.delete();
      for (int c = 0; c < 2 * FRAME_CYCLES; c += 3)
        if (c != 9)
          pattern.push_back(c);
      strobe_case("missing_strobe", pattern, 2 * FRAME_CYCLES, 1);

      pattern.delete();
      for (int c = 0; c < 2 * FRAME_CYCLES; c += 3)
        pattern.push_back(c);
      pattern.push_back(4);
      strobe_case("extra_strobe", pattern, 2 * FRAME_CYCLES, 1);

      // The strobe stops at cycle 12: one error per crossing left in the frame
      pattern = '{0, 3, 6, 9};
      strobe_case("stopped_strobe", pattern, 3 * FRAME_CYCLES, 4);

      pattern.delete();
      for (int c = 0; c < FRAME_CYCLES; c++)
        pattern.push_back(c);
      strobe_case("strobe_stuck_high", pattern, FRAME_CYCLES, 16);

      stop_block();
      check_counters("strobe");
    endtask

    // ===========================================================================
    // parity: window entries with parity errors
    // ===========================================================================

    task automatic test_parity();
      stimulus_frame frame = empty_frame();
      int            base;
      bit [15:0]     data;

      setup_standard_windows(30, 2, 4, 0);
      load_falling_tables();
      set_thresholds(60);

      // Zone 34: byte 1 bad, byte 0 bad, both bad, and two flips in one byte
      for (int lane = 0; lane < LANES; lane++) begin
        set_window(lane, 34 * 8 + 0, window_entry(1, 1, 5, 0) ^ 16'h1000);
        set_window(lane, 34 * 8 + 1, window_entry(-1, 2, 5, 0) ^ 16'h0010);
        set_window(lane, 34 * 8 + 2, window_entry(0, 0, 7, 1) ^ 16'h8080);
        set_window(lane, 34 * 8 + 3, window_entry(2, 1, 4, 0) ^ 16'h0300);
      end

      // A frame with exactly 5 parity drops and no overflow
      $display("CASE parity_count");
      frame.stub[0][1]  = make_stub({6'd34, 2'd1}, 2, 0);
      frame.stub[4][3]  = make_stub({6'd34, 2'd0}, -3, 1);
      frame.stub[4][4]  = make_stub({6'd34, 2'd2}, 0, 2);
      frame.stub[13][7] = make_stub({6'd34, 2'd3}, 5, 0);
      frame.stub[23][0] = make_stub({6'd34, 2'd0}, 1, 2);
      frame.stub[9][2]  = make_stub({6'd34, 2'd1}, 1, 3);
      frame.stub[9][5]  = usable_stub(5, 2);
      frame.stub[23][6] = usable_stub(6, 2);
      base = headers.size();
      clear_counters();
      stimulus.push_back(frame);
      start_block(8'hFF);
      stop_block();
      if (base < headers.size() && headers[base].dropped != 5)
        fail($sformatf("parity_count: header drops %0d, expected 5", headers[base].dropped));
      expect_register(REG_PARITY_COUNT, 16'd5, "parity_count PARITY_COUNT");
      expect_register(REG_DROP_COUNT, 16'd5, "parity_count DROP_COUNT");
      expect_register(REG_STATUS, 16'h0002, "parity_count STATUS");
      write_register(REG_STATUS, 16'h0002);
      expect_register(REG_STATUS, 16'h0000, "STATUS after clear");

      // Clearing while parity errors keep coming leaves the bit set
      $display("CASE parity_clear_while_failing");
      for (int f = 0; f < 12; f++) begin
        stimulus_frame failing = new();
        for (int c = 0; c < FRAME_CYCLES; c++)
          for (int lane = 0; lane < LANES; lane++)
            failing.stub[c][lane] = make_stub({6'd34, 2'(c)}, lane - 4, c % 3);
        stimulus.push_back(failing);
      end
      start_block(8'hFF);
      wait_cycles(2 * FRAME_CYCLES);
      write_register(REG_STATUS, 16'h0002);
      read_register(REG_STATUS, data);
      if (!data[1])
        fail("STATUS.parity_error cleared while errors kept coming");
      stop_block();
      check_counters("parity while failing");

      // Parity drops mixed with overflow
      $display("CASE parity_with_overflow");
      for (int lane = 0; lane < LANES; lane++)
        for (int width = 0; width < 3; width++)
          add_usable(lane, 34 * 8 + width);
      start_block(8'hFF);
      send_frames(20, 100, 0);
      send_frames(10, 30, 0);
      stop_block();
      check_counters("parity");
    endtask

    // ===========================================================================
    // Run list
    // ===========================================================================

    // Findings R8 and R9 are timing budgets. They are covered by the sign-off
    // timing checks and have no bench case.

    task automatic run_test(string name);
      case (name)
        "workload":   test_workload();
        "random":     test_random();
        "overflow":   test_overflow();
        "escape":     test_escape();
        "budget":     test_budget();
        "registers":  test_registers();
        "core_reset": test_core_reset();
        "port_reset": test_port_reset();
        "lanes":      test_lanes();
        "strobe":     test_strobe();
        "parity":     test_parity();
        default: begin
          fail($sformatf("unknown test %s", name));
          finish_run();
        end
      endcase
    endtask
