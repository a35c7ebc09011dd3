// ---------------------------------------------------------------------------
// tlb_bank_large_pages.sv
// Fully associative flop array for 2 MB pages
// ---------------------------------------------------------------------------

module tlb_bank_large_pages
  import tlb_pkg::*;
#(
  parameter int LP_ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Lookup or invalidate key, stage B
  input  logic [LPTAG_W-1:0]    key,
  output logic                  hit,
  output logic [PPN_W-1:5]      hit_ppn,
  output logic [KIND_W-1:0]     hit_kind,
  output logic [PERM_W-1:0]     hit_perm,
  output logic                  hit_fault,
  output logic [OFS_W-1:0]      hit_ofs,

  // Invalidate step, stage B
  input  logic                  clear_all,
  input  logic                  clear_context,
  input  logic                  clear_page,

  // Refill, stage B
  input  logic                  write,
  input  logic [LPTAG_W-1:0]    write_tag,
  input  logic [PPN_W-1:5]      write_ppn,
  input  logic [KIND_W-1:0]     write_kind,
  input  logic [PERM_W-1:0]     write_perm,
  input  logic                  write_fault,
  input  logic [OFS_W-1:0]      write_ofs
);

  localparam int DATA_W    = OFS_W + 1 + PERM_W + KIND_W + PPN_W - 5;
  localparam int POINTER_W = $clog2(LP_ENTRIES);

  // Tag fields
  localparam int CONTEXT_LSB = LPTAG_W - CTX_W;

  // ---------------------------------------------------------------------------
  // Refill word and key compare
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0]     write_data;
  logic [DATA_W-1:0]     hit_data;
  logic                  write_named;
  logic [LP_ENTRIES-1:0] valid;
  logic [LP_ENTRIES-1:0] context_equal;
  logic [LP_ENTRIES-1:0] address_equal;
  logic [LP_ENTRIES-1:0] refill_equal;
  logic [LP_ENTRIES-1:0] entry_match;
  logic [LP_ENTRIES-1:0] entry_clear;
  logic [DATA_W-1:0]     masked_data [LP_ENTRIES];

  assign write_data = {write_ofs, write_fault, write_perm, write_kind, write_ppn};

  // A refill of a page that the same step names is dropped
  assign write_named = clear_all | (clear_context & (write_tag[LPTAG_W-1:CONTEXT_LSB] == key[LPTAG_W-1:CONTEXT_LSB])) | (clear_page & (write_tag == key));

  // ---------------------------------------------------------------------------
  // Refill target
  // ---------------------------------------------------------------------------

  // Same page, else first invalid entry, else the round-robin victim
  logic [POINTER_W-1:0]  pointer;
  logic [LP_ENTRIES-1:0] pointer_select;
  logic [LP_ENTRIES-1:0] first_invalid;
  logic [LP_ENTRIES-1:0] lower_invalid;
  logic [LP_ENTRIES-1:0] target;
  logic [LP_ENTRIES-1:0] entry_write;
  logic                  same_page;
  logic                  array_full;
  logic                  pointer_step;

  assign same_page      = |refill_equal;
  assign array_full     = &valid;
  assign pointer_select = LP_ENTRIES'(1) << pointer;

  assign lower_invalid[0] = 1'b0;
  for (genvar entry = 1; entry < LP_ENTRIES; entry++) begin : invalid_scan
    assign lower_invalid[entry] = lower_invalid[entry-1] | ~valid[entry-1];
  end
  assign first_invalid = ~valid & ~lower_invalid;

  assign target       = same_page ? refill_equal : (array_full ? pointer_select : first_invalid);
  assign entry_write  = write ? target : '0;
  assign pointer_step = write & ~same_page & array_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pointer_step) begin
      pointer <= (pointer == POINTER_W'(LP_ENTRIES - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < LP_ENTRIES; entry++) begin : page
    logic                entry_clk;
    logic [LPTAG_W-1:0]  tag;
    logic [DATA_W-1:0]   data;

    tlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag  <= write_tag;
      data <= write_data;
    end

    assign context_equal[entry] = tag[LPTAG_W-1:CONTEXT_LSB] == key[LPTAG_W-1:CONTEXT_LSB];
    assign address_equal[entry] = tag[CONTEXT_LSB-1:0] == key[CONTEXT_LSB-1:0];
    assign refill_equal[entry]  = valid[entry] & (tag == write_tag);
    assign entry_match[entry]   = valid[entry] & context_equal[entry] & address_equal[entry];
    assign masked_data[entry]   = entry_match[entry] ? data : '0;
  end

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  // The clear acts on the entry as it stands, and wins over a refill
  assign entry_clear = {LP_ENTRIES{clear_all}} | (valid & context_equal & ({LP_ENTRIES{clear_context}} | ({LP_ENTRIES{clear_page}} & address_equal))) | (write_named ? entry_write : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | entry_write) & ~entry_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Hit select
  // ---------------------------------------------------------------------------

  always_comb begin
    hit_data = '0;
    for (int entry = 0; entry < LP_ENTRIES; entry++) begin
      hit_data = hit_data | masked_data[entry];
    end
  end

  assign hit = |entry_match;
  assign {hit_ofs, hit_fault, hit_perm, hit_kind, hit_ppn} = hit_data;

endmodule
