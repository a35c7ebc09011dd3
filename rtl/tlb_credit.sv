// ---------------------------------------------------------------------------
// tlb_credit.sv
// Miss-queue credits shared by the four banks
// ---------------------------------------------------------------------------

module tlb_credit
  import tlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Banks with a lookup ready to issue
  input  logic [NUM_BANKS-1:0] want,
  output logic [NUM_BANKS-1:0] allow,

  // Entries released by hits, and by replies taken in the next cycle
  input  logic [NUM_BANKS-1:0] hit_release,
  input  logic [NUM_PORTS-1:0] reply_release
);

  // Holds 0 to MQ_ENTRIES
  localparam int COUNT_W = 6;

  logic [COUNT_W-1:0]   credits;
  logic [COUNT_W-1:0]   released;
  logic [COUNT_W-1:0]   release_count;
  logic [COUNT_W-1:0]   base;
  logic [2:0]           issue_count;
  logic [COUNT_W-1:0]   credits_next;
  logic [NUM_BANKS-1:0] allow_next;
  logic [NUM_BANKS-1:0] allow_after [NUM_BANKS+1];
  logic [COUNT_W-1:0]   credits_after [NUM_BANKS+1];

  // Bank b counts on every lower bank taking a credit in the same cycle, so
  // that its grant does not wait on theirs.
  always_comb begin
    for (int k = 0; k <= NUM_BANKS; k++) begin
      credits_after[k] = base - COUNT_W'(k);
      for (int b = 0; b < NUM_BANKS; b++) begin
        allow_after[k][b] = base > COUNT_W'(b + k);
      end
    end
  end

  // The late issue count only selects among precomputed values
  assign allow_next   = allow_after[issue_count];
  assign credits_next = credits_after[issue_count];

  always_comb begin
    issue_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_count = issue_count + 3'(want[b] & allow[b]);
    end
  end

  // Hit releases are counted one cycle late, which only delays their reuse.
  // Reply releases are counted from the cycle before the take, so they land
  // together with it.
  always_comb begin
    release_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      release_count = release_count + COUNT_W'(hit_release[b]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      release_count = release_count + COUNT_W'(reply_release[p]);
    end
  end

  assign base = credits + released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= COUNT_W'(MQ_ENTRIES);
      released <= '0;
      allow    <= '1;
    end else begin
      credits  <= credits_next;
      released <= release_count;
      allow    <= allow_next;
    end
  end

endmodule
