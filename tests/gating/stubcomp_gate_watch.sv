// -----------------------------------------------------------------------------
// stubcomp_gate_watch.sv
// Clock gate enables of the bench against their rules
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module stubcomp_gate_watch;

  import stubcomp_pkg::*;

  localparam int NUM_TABLES    = 2;
  localparam int PAYLOAD_WORDS = PAYLOAD_BITS / 16;
  localparam int NUM_COUNTERS  = 5;
  localparam int REPORT_LIMIT  = 20;

  // ---------------------------------------------------------------------------
  // Bench
  // ---------------------------------------------------------------------------

  stubcomp_tb bench ();

  // The design's own assertions are held off until the core reset is known,
  // since the flops start unknown and the first edges would fail them. A
  // design with more code tables than the watch would leave gates unwatched.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (bench.dut.NUM_TABLES != NUM_TABLES)
      $fatal(1, "the design has %0d code tables, the watch %0d", bench.dut.NUM_TABLES, NUM_TABLES);
    $assertoff(0, bench.dut);
    wait (bench.dut.core_rst_n === 1'b0);
    $asserton(0, bench.dut);
  end

  // The eight lane gates date from release 1.0 and are not watched here

  // ---------------------------------------------------------------------------
  // Groups and totals
  // ---------------------------------------------------------------------------

  typedef enum int {
    CODE_ENTRY,
    PAYLOAD_WORD,
    CROSSING_BYTE,
    HEADER_WORD0,
    CONTROL,
    THRESHOLD,
    EVENT_COUNTER,
    READ_DATA,
    NUM_GROUPS
  } group_t;

  localparam string GROUP_NAMES [NUM_GROUPS] = '{
    "code table entry", "payload word", "crossing byte", "header word 0",
    "CONTROL", "THRESHOLD", "event counter", "read data"
  };

  localparam int GROUP_GATES [NUM_GROUPS] = '{
    NUM_TABLES * TABLE_ENTRIES, 2 * PAYLOAD_WORDS, 2 * 8, 2,
    1, NUM_TABLES - 1, NUM_COUNTERS, 1
  };

  int  open_cycles [NUM_GROUPS];
  int  group_mismatches [NUM_GROUPS];
  int  mismatches     = 0;
  int  checked_cycles = 0;

  // Every gate is checked at the falling edge, where its enable already holds
  // the value that the latch takes at the next rising edge. The core reset
  // and every enable change only at the rising edge.
  wire clk      = bench.dut.clk;
  wire checking = bench.dut.core_rst_n === 1'b1;

  always @(negedge clk)
    if (checking)
      checked_cycles++;

  // ---------------------------------------------------------------------------
  // Gate check
  // ---------------------------------------------------------------------------

  function automatic void report(group_t group, string gate, string message);
    mismatches++;
    group_mismatches[group]++;
    if (mismatches <= REPORT_LIMIT)
      $error("gate %s (%s) %s at %t", gate, GROUP_NAMES[group], message, $realtime);
  endfunction

  // Called at every falling edge, with held_open the latch value of the
  // cycle before
  function automatic void check_gate(group_t group, string gate, logic expected, logic enable,
                                     logic held_open, bit pulsed);
    if (!checking)
      return;
    if (enable !== expected)
      report(group, gate, $sformatf("enable is %b where the rule gives %b", enable, expected));
    if (pulsed && held_open !== 1'b1)
      report(group, gate, "GCLK pulsed with GATE and SCE low");
    if (enable === 1'b1)
      open_cycles[group]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Code table entries
  // ---------------------------------------------------------------------------

  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : gen_table
    for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : gen_entry
      wire  enable      = bench.dut.u_code_tables.gen_table[table_index].gen_entry[entry].u_clock_gate.u_cell.GATE;
      wire  test_enable = bench.dut.u_code_tables.gen_table[table_index].gen_entry[entry].u_clock_gate.u_cell.SCE;
      wire  gclk        = bench.dut.u_code_tables.gen_table[table_index].gen_entry[entry].u_clock_gate.u_cell.GCLK;
      logic expected;
      logic held_open;
      bit   pulsed;

      assign expected = bench.dut.u_code_tables.wr_en
                        && bench.dut.u_code_tables.wr_table == 3'(table_index)
                        && bench.dut.u_code_tables.wr_entry == 6'(entry);

      always @(posedge gclk)
        pulsed = 1'b1;

      always @(negedge clk) begin
        check_gate(CODE_ENTRY, $sformatf("table %0d entry %0d", table_index, entry),
                   expected, enable, held_open, pulsed);
        held_open = enable | test_enable;
        pulsed    = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame store
  // ---------------------------------------------------------------------------

  // The cycle's bits are right-aligned and end where the free bits begin
  cycle_tag_t              tag;
  logic [PAYLOAD_BITS-1:0] aligned;

  assign tag     = bench.dut.u_frame_store.fs_tag;
  assign aligned = bench.dut.u_frame_store.fs_bits << bench.dut.u_frame_store.fs_free;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic open_bank;

    assign open_bank = tag.parity == 1'(bank);

    // Payload words
    for (genvar word = 0; word < PAYLOAD_WORDS; word++) begin : gen_word
      wire  enable      = bench.dut.u_frame_store.gen_bank[bank].gen_word[word].u_clock_gate.u_cell.GATE;
      wire  test_enable = bench.dut.u_frame_store.gen_bank[bank].gen_word[word].u_clock_gate.u_cell.SCE;
      wire  gclk        = bench.dut.u_frame_store.gen_bank[bank].gen_word[word].u_clock_gate.u_cell.GCLK;
      logic expected;
      logic held_open;
      bit   pulsed;

      assign expected = open_bank && (tag.frame_first || aligned[16*word +: 16] != 16'd0);

      always @(posedge gclk)
        pulsed = 1'b1;

      always @(negedge clk) begin
        check_gate(PAYLOAD_WORD, $sformatf("bank %0d word %0d", bank, word),
                   expected, enable, held_open, pulsed);
        held_open = enable | test_enable;
        pulsed    = 1'b0;
      end
    end

    // Header bytes, one per crossing
    for (genvar crossing = 0; crossing < 8; crossing++) begin : gen_crossing
      wire  enable      = bench.dut.u_frame_store.gen_bank[bank].gen_crossing[crossing].u_clock_gate.u_cell.GATE;
      wire  test_enable = bench.dut.u_frame_store.gen_bank[bank].gen_crossing[crossing].u_clock_gate.u_cell.SCE;
      wire  gclk        = bench.dut.u_frame_store.gen_bank[bank].gen_crossing[crossing].u_clock_gate.u_cell.GCLK;
      logic expected;
      logic held_open;
      bit   pulsed;

      assign expected = open_bank && tag.crossing_last && tag.crossing == 3'(crossing);

      always @(posedge gclk)
        pulsed = 1'b1;

      always @(negedge clk) begin
        check_gate(CROSSING_BYTE, $sformatf("bank %0d crossing %0d", bank, crossing),
                   expected, enable, held_open, pulsed);
        held_open = enable | test_enable;
        pulsed    = 1'b0;
      end
    end

    // Header word 0
    if (1) begin : gen_word0
      wire  enable      = bench.dut.u_frame_store.gen_bank[bank].u_number_gate.u_cell.GATE;
      wire  test_enable = bench.dut.u_frame_store.gen_bank[bank].u_number_gate.u_cell.SCE;
      wire  gclk        = bench.dut.u_frame_store.gen_bank[bank].u_number_gate.u_cell.GCLK;
      logic expected;
      logic held_open;
      bit   pulsed;

      assign expected = open_bank && tag.frame_last;

      always @(posedge gclk)
        pulsed = 1'b1;

      always @(negedge clk) begin
        check_gate(HEADER_WORD0, $sformatf("bank %0d header word 0", bank), expected, enable, held_open, pulsed);
        held_open = enable | test_enable;
        pulsed    = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic       write;
  logic [7:0] address;

  assign write   = bench.dut.u_reg_file.acc_start && bench.dut.u_reg_file.acc_write;
  assign address = bench.dut.u_reg_file.acc_addr;

  // CONTROL
  if (1) begin : gen_control
    wire  enable      = bench.dut.u_reg_file.u_control_gate.u_cell.GATE;
    wire  test_enable = bench.dut.u_reg_file.u_control_gate.u_cell.SCE;
    wire  gclk        = bench.dut.u_reg_file.u_control_gate.u_cell.GCLK;
    logic expected;
    logic held_open;
    bit   pulsed;

    assign expected = write && address == 8'h01;

    always @(posedge gclk)
      pulsed = 1'b1;

    always @(negedge clk) begin
      check_gate(CONTROL, "CONTROL", expected, enable, held_open, pulsed);
      held_open = enable | test_enable;
      pulsed    = 1'b0;
    end
  end

  // THRESHOLD1 and up, at 0x08 + i
  for (genvar i = 1; i < NUM_TABLES; i++) begin : gen_threshold
    wire  enable      = bench.dut.u_reg_file.gen_threshold[i].gen_register.u_clock_gate.u_cell.GATE;
    wire  test_enable = bench.dut.u_reg_file.gen_threshold[i].gen_register.u_clock_gate.u_cell.SCE;
    wire  gclk        = bench.dut.u_reg_file.gen_threshold[i].gen_register.u_clock_gate.u_cell.GCLK;
    logic expected;
    logic held_open;
    bit   pulsed;

    assign expected = write && address == 8'(8 + i);

    always @(posedge gclk)
      pulsed = 1'b1;

    always @(negedge clk) begin
      check_gate(THRESHOLD, $sformatf("THRESHOLD%0d", i), expected, enable, held_open, pulsed);
      held_open = enable | test_enable;
      pulsed    = 1'b0;
    end
  end

  // Event counters at 0x10 + i, cleared by any write
  logic [3:0] events [NUM_COUNTERS];

  assign events[0] = bench.dut.u_reg_file.taken_count;
  assign events[1] = bench.dut.u_reg_file.dropped_count;
  assign events[2] = bench.dut.u_reg_file.perr_count;
  assign events[3] = {3'b000, bench.dut.u_reg_file.strobe_error};
  assign events[4] = {3'b000, bench.dut.u_reg_file.frame_sent};

  localparam string COUNTER_NAMES [NUM_COUNTERS] = '{
    "STUB_COUNT", "DROP_COUNT", "PARITY_COUNT", "STROBE_COUNT", "FRAME_COUNT"
  };

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_counter
    wire  enable      = bench.dut.u_reg_file.gen_counter[i].gen_register.u_clock_gate.u_cell.GATE;
    wire  test_enable = bench.dut.u_reg_file.gen_counter[i].gen_register.u_clock_gate.u_cell.SCE;
    wire  gclk        = bench.dut.u_reg_file.gen_counter[i].gen_register.u_clock_gate.u_cell.GCLK;
    logic expected;
    logic held_open;
    bit   pulsed;

    assign expected = events[i] != 4'd0 || (write && address == 8'(8'h10 + i));

    always @(posedge gclk)
      pulsed = 1'b1;

    always @(negedge clk) begin
      check_gate(EVENT_COUNTER, COUNTER_NAMES[i], expected, enable, held_open, pulsed);
      held_open = enable | test_enable;
      pulsed    = 1'b0;
    end
  end

  // Read data, on an access start or a window table access that completes
  if (1) begin : gen_read
    wire  enable      = bench.dut.u_reg_file.u_read_gate.u_cell.GATE;
    wire  test_enable = bench.dut.u_reg_file.u_read_gate.u_cell.SCE;
    wire  gclk        = bench.dut.u_reg_file.u_read_gate.u_cell.GCLK;
    logic expected;
    logic held_open;
    bit   pulsed;

    assign expected = bench.dut.u_reg_file.acc_start || bench.dut.u_reg_file.sram_done != 8'd0;

    always @(posedge gclk)
      pulsed = 1'b1;

    always @(negedge clk) begin
      check_gate(READ_DATA, "read data", expected, enable, held_open, pulsed);
      held_open = enable | test_enable;
      pulsed    = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  final begin
    $display("gate watch: %0d clk cycles checked out of core reset", checked_cycles);
    $display("  %6s %12s %10s  %s", "gates", "open cycles", "mismatches", "group");
    for (int group = 0; group < NUM_GROUPS; group++)
      $display("  %6d %12d %10d  %s", GROUP_GATES[group], open_cycles[group], group_mismatches[group],
               GROUP_NAMES[group]);
    if (checked_cycles == 0) begin
      mismatches++;
      $error("no clk cycle was checked out of core reset");
    end
    if (mismatches > 0)
      $display("GATE WATCH FAIL: %0d mismatches", mismatches);
    else
      $display("GATE WATCH PASS");
  end

endmodule
