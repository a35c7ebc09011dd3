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
  logic [COUNT_W-1:0]   reply_count;
  logic [COUNT_W-1:0]   base;
  logic [2:0]           hit_count;
  logic [NUM_BANKS:0]   base_least;
  logic [NUM_BANKS:0]   hit_least;
  logic [NUM_BANKS:1]   free_least;
  logic [1:0]           lower [NUM_BANKS];
  logic [2:0]           issue_count;

  // Credits free before this cycle's hits, as compares against 0 to 4
  assign base = credits + released;

  for (genvar j = 0; j <= NUM_BANKS; j++) begin : g_base
    assign base_least[j] = base >= COUNT_W'(j);
  end

  // Hits seen at stage C free their credits in the same cycle. They come
  // from the banks' output registers across the die, so they are counted
  // as thresholds and joined with the compares ahead of the late select by
  // the lower wants.
  assign hit_least[0] = 1'b1;
  assign hit_least[1] = |hit_release;
  assign hit_least[2] = (hit_release[0] & hit_release[1]) | (hit_release[0] & hit_release[2])
                      | (hit_release[0] & hit_release[3]) | (hit_release[1] & hit_release[2])
                      | (hit_release[1] & hit_release[3]) | (hit_release[2] & hit_release[3]);
  assign hit_least[3] = (hit_release[0] & hit_release[1] & hit_release[2])
                      | (hit_release[0] & hit_release[1] & hit_release[3])
                      | (hit_release[0] & hit_release[2] & hit_release[3])
                      | (hit_release[1] & hit_release[2] & hit_release[3]);
  assign hit_least[4] = &hit_release;

  always_comb begin
    for (int k = 1; k <= NUM_BANKS; k++) begin
      free_least[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        free_least[k] = free_least[k] | (base_least[i] & hit_least[k-i]);
      end
    end
  end

  // A bank takes a credit when one is left after the lower banks that want
  // one have taken theirs
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lower[b] = '0;
      for (int k = 0; k < b; k++) begin
        lower[b] = lower[b] + 2'(want[k]);
      end
      allow[b] = free_least[lower[b] + 3'd1];
    end
  end

  always_comb begin
    issue_count = '0;
    hit_count   = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_count = issue_count + 3'(want[b] & allow[b]);
      hit_count   = hit_count + 3'(hit_release[b]);
    end
  end

  // Reply releases are counted from the cycle before the take, so they land
  // together with it
  always_comb begin
    reply_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      reply_count = reply_count + COUNT_W'(reply_release[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= COUNT_W'(MQ_ENTRIES);
      released <= '0;
    end else begin
      credits  <= base + COUNT_W'(hit_count) - COUNT_W'(issue_count);
      released <= reply_count;
    end
  end

endmodule
