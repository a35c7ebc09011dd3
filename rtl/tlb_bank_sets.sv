// ---------------------------------------------------------------------------
// tlb_bank_sets.sv
// Valid flops and pseudo-LRU state of the 4-way array
// ---------------------------------------------------------------------------

module tlb_bank_sets
  import tlb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Stage B read, refill and set clears
  input  logic [SET_W-1:0]    read_set,
  output logic [NUM_WAYS-1:0] read_valid,
  input  logic                fill,
  input  logic                fill_cancel,
  output logic [NUM_WAYS-1:0] fill_way,
  input  logic                clear_all,
  input  logic                clear_set,

  // Stage C context clear
  input  logic [SET_W-1:0]    context_set,
  input  logic [NUM_WAYS-1:0] context_ways,

  // Stage A hit update
  input  logic                touch,
  input  logic [SET_W-1:0]    touch_set,
  input  logic [1:0]          touch_way
);

  // ---------------------------------------------------------------------------
  // Set state
  // ---------------------------------------------------------------------------

  // The pseudo-LRU bits point at the victim: bit 0 picks the pair (ways 0-1
  // or 2-3), bit 1 the way within ways 0-1, bit 2 the way within ways 2-3.
  logic [NUM_WAYS-1:0] valid_bits [NUM_SETS];
  logic [2:0]          plru_bits  [NUM_SETS];

  // ---------------------------------------------------------------------------
  // Refill way
  // ---------------------------------------------------------------------------

  logic [2:0]          read_plru;
  logic                set_full;
  logic [NUM_WAYS-1:0] first_invalid;
  logic [NUM_WAYS-1:0] plru_victim;

  assign read_valid = valid_bits[read_set];
  assign read_plru  = plru_bits[read_set];
  assign set_full   = &read_valid;

  assign first_invalid[0] = ~read_valid[0];
  assign first_invalid[1] = read_valid[0] & ~read_valid[1];
  assign first_invalid[2] = read_valid[0] & read_valid[1] & ~read_valid[2];
  assign first_invalid[3] = read_valid[0] & read_valid[1] & read_valid[2] & ~read_valid[3];

  assign plru_victim[0] = ~read_plru[0] & ~read_plru[1];
  assign plru_victim[1] = ~read_plru[0] & read_plru[1];
  assign plru_victim[2] = read_plru[0] & ~read_plru[2];
  assign plru_victim[3] = read_plru[0] & read_plru[2];

  assign fill_way = set_full ? plru_victim : first_invalid;

  // ---------------------------------------------------------------------------
  // Replacement updates
  // ---------------------------------------------------------------------------

  // An access to a way points every bit on its path away from it
  logic       fill_upper;
  logic       fill_odd;
  logic [2:0] fill_plru_value;
  logic [2:0] fill_plru_mask;
  logic [2:0] touch_plru_value;
  logic [2:0] touch_plru_mask;

  assign fill_upper       = fill_way[2] | fill_way[3];
  assign fill_odd         = fill_way[1] | fill_way[3];
  assign fill_plru_value  = {~fill_odd, ~fill_odd, ~fill_upper};
  assign fill_plru_mask   = {fill_upper, ~fill_upper, 1'b1};

  assign touch_plru_value = {~touch_way[0], ~touch_way[0], ~touch_way[1]};
  assign touch_plru_mask  = {touch_way[1], ~touch_way[1], 1'b1};

  // ---------------------------------------------------------------------------
  // Set decoders
  // ---------------------------------------------------------------------------

  logic [NUM_SETS-1:0] read_select;
  logic [NUM_SETS-1:0] context_select;
  logic [NUM_SETS-1:0] touch_select;
  logic                context_clear;

  assign read_select    = NUM_SETS'(1) << read_set;
  assign context_select = NUM_SETS'(1) << context_set;
  assign touch_select   = NUM_SETS'(1) << touch_set;
  assign context_clear  = |context_ways;

  // ---------------------------------------------------------------------------
  // Per-set registers
  // ---------------------------------------------------------------------------

  // A clear and a refill of one way at one edge leave the way invalid
  for (genvar set = 0; set < NUM_SETS; set++) begin : set_state
    logic                set_clk;
    logic                set_enable;
    logic                fill_here;
    logic                touch_here;
    logic [NUM_WAYS-1:0] set_ways;
    logic [NUM_WAYS-1:0] clear_ways;
    logic [NUM_WAYS-1:0] valid;
    logic [NUM_WAYS-1:0] valid_next;
    logic [2:0]          plru;
    logic [2:0]          plru_next;

    assign fill_here  = fill & read_select[set];
    assign touch_here = touch & touch_select[set];
    assign set_ways   = (fill_here & ~fill_cancel) ? fill_way : '0;
    assign clear_ways = {NUM_WAYS{clear_all | (clear_set & read_select[set])}} | (context_select[set] ? context_ways : '0);
    assign valid_next = rst_n ? ((valid | set_ways) & ~clear_ways) : '0;

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : plru_bit
      always_comb begin
        plru_next[bit_index] = plru[bit_index];
        if (touch_here & touch_plru_mask[bit_index]) begin
          plru_next[bit_index] = touch_plru_value[bit_index];
        end
        if (fill_here & fill_plru_mask[bit_index]) begin
          plru_next[bit_index] = fill_plru_value[bit_index];
        end
      end
    end

    assign set_enable = ~rst_n | clear_all | (read_select[set] & (fill | clear_set)) | (context_select[set] & context_clear) | touch_here;

    tlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_enable),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    // Pseudo-LRU bits have no reset: all four ways of a set are refilled,
    // which writes all three bits, before the set is ever full.
    always_ff @(posedge set_clk) begin
      valid <= valid_next;
      plru  <= plru_next;
    end

    assign valid_bits[set] = valid;
    assign plru_bits[set]  = plru;
  end

endmodule
