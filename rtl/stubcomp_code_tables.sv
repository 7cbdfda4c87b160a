// -----------------------------------------------------------------------------
// stubcomp_code_tables.sv
// Code tables in gated flops with table broadcast
// -----------------------------------------------------------------------------

module stubcomp_code_tables
  import stubcomp_pkg::*;
#(
  parameter int NUM_TABLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Register access
  input  logic                        wr_en,
  input  logic [2:0]                  wr_table,
  input  logic [5:0]                  wr_entry,
  input  logic [15:0]                 wr_data,
  input  logic [2:0]                  rd_table,
  input  logic [5:0]                  rd_entry,
  output logic [15:0]                 rd_data,

  // Table for the encoders
  input  logic [2:0]                  sel_table,
  output logic [TABLE_ENTRIES*16-1:0] table_entries
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [15:0] entries [NUM_TABLES][TABLE_ENTRIES];

  // Each entry has its own gate, open only in the cycle of its write, and
  // loads the write data whenever the gate opens.
  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : gen_table
    for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : gen_entry
      logic        write;
      logic        gclk;
      logic [15:0] value;

      assign write = wr_en && wr_table == 3'(table_index) && wr_entry == 6'(entry);

      stubcomp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= wr_data;
        end
      end

      assign entries[table_index][entry] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  // Addresses past the last table or entry match nothing and read 0
  always_comb begin
    rd_data = '0;
    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        if (rd_table == 3'(table_index) && rd_entry == 6'(entry)) begin
          rd_data = rd_data | entries[table_index][entry];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast select
  // ---------------------------------------------------------------------------

  logic [NUM_TABLES-1:0] table_select;

  // A table number past the last table selects the last one
  always_comb begin
    for (int table_index = 0; table_index < NUM_TABLES - 1; table_index++) begin
      table_select[table_index] = sel_table == 3'(table_index);
    end
    table_select[NUM_TABLES-1] = sel_table >= 3'(NUM_TABLES - 1);
  end

  always_comb begin
    table_entries = '0;
    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        table_entries[16*entry +: 16] = table_entries[16*entry +: 16]
                                      | (entries[table_index][entry] & {16{table_select[table_index]}});
      end
    end
  end

endmodule
