// -----------------------------------------------------------------------------
// stubcomp_frame_store.sv
// Two gated frame banks, aligned write and drain
// -----------------------------------------------------------------------------

module stubcomp_frame_store
  import stubcomp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [PAYLOAD_BITS-1:0] fs_bits,
  input  logic [8:0]              fs_free,
  // The frame cycle fields close the frame, whether stubs were taken or not
  /* verilator lint_off UNUSEDSIGNAL */
  input  cycle_tag_t              fs_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]              fs_kept,
  input  logic [3:0]              fs_dropped,
  input  logic [2:0]              fs_table,
  output logic [15:0]             frame_data,
  output logic                    frame_valid,
  output logic                    frame_start,
  output logic                    frame_sent
);

  localparam int PAYLOAD_WORDS = PAYLOAD_BITS / 16;
  localparam int LAST_WORD     = FRAME_WORDS - 1;

  // Word 0 of a bank is at index LAST_WORD, so each bank reads as the frame
  // with frame bit 0 as its most significant bit.
  logic [1:0][FRAME_WORDS-1:0][15:0] bank;
  logic [PAYLOAD_BITS-1:0]           placed;
  logic [4:0]                        kept_run;
  logic [4:0]                        kept_sum;
  logic [7:0]                        dropped_run;
  logic [7:0]                        dropped_sum;
  logic                              draining;
  logic                              drain_bank;
  logic [4:0]                        drain_index;
  logic [15:0]                       drain_word;

  // ---------------------------------------------------------------------------
  // Aligned write
  // ---------------------------------------------------------------------------

  // The cycle's bits are right-aligned and end where the free bits begin
  assign placed = fs_bits << fs_free;

  // ---------------------------------------------------------------------------
  // Header counts
  // ---------------------------------------------------------------------------

  assign kept_sum    = (fs_tag.crossing_first ? 5'd0 : kept_run) + 5'(fs_kept);
  assign dropped_sum = (fs_tag.frame_first ? 8'd0 : dropped_run) + 8'(fs_dropped);

  always_ff @(posedge clk) begin
    kept_run    <= kept_sum;
    dropped_run <= dropped_sum;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // The payload is cleared by the first write of a frame and every header
  // field is written once per frame, so the banks need no reset. Each payload
  // word, crossing byte and word 0 has its own gate, and loads whenever it
  // opens.
  for (genvar index = 0; index < 2; index++) begin : gen_bank
    logic selected;

    assign selected = fs_tag.parity == 1'(index);

    for (genvar word = 0; word < PAYLOAD_WORDS; word++) begin : gen_word
      logic [15:0] bits;
      logic        write;
      logic        gclk;

      assign bits  = placed[16*word +: 16];
      assign write = selected && (fs_tag.frame_first || bits != '0);

      stubcomp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        bank[index][word] <= (fs_tag.frame_first ? 16'd0 : bank[index][word]) | bits;
      end
    end

    for (genvar crossing = 0; crossing < 8; crossing++) begin : gen_crossing
      logic write;
      logic gclk;

      assign write = selected && fs_tag.crossing_last && fs_tag.crossing == 3'(crossing);

      stubcomp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        bank[index][LAST_WORD-1-crossing/2][15-8*(crossing%2) -: 8] <= {fs_table, kept_sum};
      end
    end

    logic number_write;
    logic number_gclk;

    assign number_write = selected && fs_tag.frame_last;

    stubcomp_clock_gate u_number_gate (
      .clk         (clk),
      .enable      (number_write),
      .test_enable (scan_en),
      .gclk        (number_gclk)
    );

    always_ff @(posedge number_gclk) begin
      bank[index][LAST_WORD] <= {fs_tag.frame_number, dropped_sum};
    end
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_bank  <= 1'b0;
      drain_index <= 5'd0;
    end else if (fs_tag.frame_last) begin
      draining    <= 1'b1;
      drain_bank  <= fs_tag.parity;
      drain_index <= 5'(LAST_WORD);
    end else if (draining) begin
      draining    <= drain_index != 5'd0;
      drain_index <= drain_index - 5'd1;
    end
  end

  // Word select written out so that an index past the last word reads 0
  always_comb begin
    drain_word = 16'd0;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      if (drain_index == 5'(word)) begin
        drain_word = bank[drain_bank][word];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data  <= 16'd0;
      frame_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_data  <= draining ? drain_word : 16'd0;
      frame_valid <= draining;
      frame_start <= draining & (drain_index == 5'(LAST_WORD));
    end
  end

  assign frame_sent = frame_start;

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The reset only disables the check below
  /* verilator lint_off SYNCASYNCNET */
  drained_bank_untouched : assert property (
    @(posedge clk) disable iff (!rst_n)
    !draining || fs_tag.parity != drain_bank
      || (fs_bits == '0 && !fs_tag.frame_first && !fs_tag.crossing_last)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
