// -----------------------------------------------------------------------------
// stubcomp_sequencer.sv
// Crossing phase, strobe check and frame count
// -----------------------------------------------------------------------------

module stubcomp_sequencer
  import stubcomp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stub_strobe,
  input  logic       enable,
  output cycle_tag_t in_tag,
  output cycle_tag_t rq_tag,
  output logic       strobe_error,
  output logic       busy,
  output logic       running,
  output logic       waiting,
  output logic       start,
  output logic       reload
);

  logic       strobe_in;
  logic [1:0] phase;
  logic [2:0] crossing;
  logic       parity;
  logic [7:0] frame_number;
  logic       mismatch_seen;
  logic       frame_cycle;
  logic       mismatch;
  logic       realign;
  cycle_tag_t sram_tag;
  cycle_tag_t so_tag;
  logic [1:0] running_history;

  // ---------------------------------------------------------------------------
  // Strobe input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in <= 1'b0;
    end else begin
      strobe_in <= stub_strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag of the cycle in the input registers
  // ---------------------------------------------------------------------------

  // The position fields are set in every frame cycle, also after the enable
  // has been cleared, so that the frame is still closed and sent. Outside a
  // frame they are 0.
  assign frame_cycle           = running | (waiting & enable & strobe_in);
  assign in_tag.active         = frame_cycle & enable;
  assign in_tag.crossing_first = frame_cycle & (phase == 2'd0);
  assign in_tag.crossing_last  = running & (phase == 2'd2);
  assign in_tag.frame_first    = in_tag.crossing_first & (crossing == 3'd0);
  assign in_tag.frame_last     = in_tag.crossing_last & (crossing == 3'd7);
  assign in_tag.crossing       = crossing;
  assign in_tag.parity         = parity;
  assign in_tag.frame_number   = frame_number;

  // ---------------------------------------------------------------------------
  // Strobe check
  // ---------------------------------------------------------------------------

  assign mismatch = running & (strobe_in ^ (phase == 2'd0));
  assign realign  = mismatch_seen | mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_error  <= 1'b0;
      mismatch_seen <= 1'b0;
    end else begin
      strobe_error  <= mismatch;
      mismatch_seen <= realign & ~in_tag.frame_last;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  assign busy  = running | waiting;
  assign start = ~busy & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      running <= 1'b0;
    end else if (!busy) begin
      waiting <= enable;
    end else if (waiting) begin
      waiting <= enable & ~strobe_in;
      running <= enable & strobe_in;
    end else if (in_tag.frame_last) begin
      waiting <= enable & realign;
      running <= enable & ~realign;
    end
  end

  // Table choice while waiting. A frame that ends in WAIT still reads its
  // crossing 7 slot at RQ for two more cycles, so the reload starts once the
  // last running cycle is two cycles old.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_history <= 2'b00;
    end else begin
      running_history <= {running_history[0], running};
    end
  end

  assign reload = waiting & ~running_history[0] & ~running_history[1];

  // ---------------------------------------------------------------------------
  // Phase, crossing and frame count
  // ---------------------------------------------------------------------------

  // The parity alternates with every frame and is not cleared when the block
  // leaves IDLE. A bank is thus never reused by the frame right after it,
  // however short the gap between the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 2'd0;
      crossing     <= 3'd0;
      parity       <= 1'b0;
      frame_number <= 8'd0;
    end else if (!busy) begin
      frame_number <= 8'd0;
    end else if (frame_cycle) begin
      if (phase == 2'd2) begin
        phase    <= 2'd0;
        crossing <= crossing + 3'd1;
      end else begin
        phase <= phase + 2'd1;
      end
      if (in_tag.frame_last) begin
        parity       <= ~parity;
        frame_number <= frame_number + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag delay to the RQ stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_tag <= '0;
      so_tag   <= '0;
      rq_tag   <= '0;
    end else begin
      sram_tag <= in_tag;
      so_tag   <= sram_tag;
      rq_tag   <= so_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The reset only disables the checks below
  /* verilator lint_off SYNCASYNCNET */
  state_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(waiting && running)
  );

  // A frame starts from crossing 0, phase 0
  count_at_rest : assert property (
    @(posedge clk) disable iff (!rst_n)
    running || (phase == 2'd0 && crossing == 3'd0)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
