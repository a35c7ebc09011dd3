// ---------------------------------------------------------------------------
// tlb_fill_pte.sv
// Four-entry PTE input buffer with credit return
// ---------------------------------------------------------------------------

module tlb_fill_pte
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pte_valid,
  input  logic [64:0]      pte_data,
  output logic             pte_credit,

  // Oldest buffered PTE, fields below bit 65
  output logic             head_valid,
  output logic [64:0]      head_data,
  input  logic             head_pop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][64:0] slot_data;
  logic [DEPTH-1:0]       slot_valid;
  logic [DEPTH-1:0]       write_hot;
  logic [1:0]             read_ptr;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_hot  <= DEPTH'(1);
      read_ptr   <= '0;
      pte_credit <= 1'b0;
    end else begin
      pte_credit <= head_pop;
      if (pte_valid) begin
        write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (pte_valid && write_hot[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (head_pop && read_ptr == 2'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Data. The free slot at the write pointer samples pte_data in every
  // cycle, so pte_valid only moves the pointer and reaches no clock gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [64:0] data_q;

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_hot[i] & ~slot_valid[i]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= pte_data;
    end

    assign slot_data[i] = data_q;
  end

  assign head_valid = slot_valid[read_ptr];
  assign head_data  = slot_data[read_ptr];

endmodule
