// ---------------------------------------------------------------------------
// tlb_ahb_regs.sv
// AHB-Lite slave and fabric registers
// ---------------------------------------------------------------------------

module tlb_ahb_regs
  import tlb_pkg::*;
(
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               alive,
  input  logic               scan_en,

  // AHB-Lite slave
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  input  logic               hready,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,

  // Status from the crossing
  input  logic               core_ready,
  input  logic               busy,
  input  logic [7:0]         dropped,

  // Command arguments and start
  output logic [CTX_W-1:0]   cmd_ctx,
  output logic [VA_W-1:16]   cmd_va,
  output logic [LINE_W:0]    cmd_alloc,
  output logic               cmd_start,
  output logic [2:0]         cmd_opcode
);

  // Register offsets, word index haddr[4:2]
  localparam logic [2:0] REG_ID         = 3'd0;
  localparam logic [2:0] REG_STATUS     = 3'd1;
  localparam logic [2:0] REG_CMD_CTX    = 3'd2;
  localparam logic [2:0] REG_CMD_VA_LO  = 3'd3;
  localparam logic [2:0] REG_CMD_VA_HI  = 3'd4;
  localparam logic [2:0] REG_ALLOC_DATA = 3'd5;
  localparam logic [2:0] REG_CMD        = 3'd6;
  localparam logic [2:0] REG_DROPPED    = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h574C_0100;

  // -------------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------------

  logic       sample;
  logic       htrans_unused;
  logic       in_reset;
  logic       pending;
  logic       pending_new;
  logic       held_write;
  logic [2:0] held_index;
  logic       held_fault;
  logic       start;
  logic       write;
  logic [2:0] index;
  logic       fault;
  logic       read_only;
  logic       core_register;
  logic       error;
  logic       write_phase;
  logic [2:0] data_index;

  // NONSEQ and SEQ are handled alike
  assign sample        = hsel & hready & htrans[1];
  assign htrans_unused = htrans[0];
  assign in_reset      = !rst_n || !alive;

  // Size, alignment, range and direction
  assign read_only = (haddr[4:2] == REG_ID) | (haddr[4:2] == REG_STATUS) | (haddr[4:2] == REG_DROPPED);
  assign fault     = (hsize != 3'd2)
                   | (haddr[1:0] != 2'd0)
                   | (haddr[11:5] != 7'd0)
                   | (hwrite & read_only)
                   | (~hwrite & (haddr[4:2] == REG_CMD));

  // A transfer sampled before the fabric reset has ended is held with wait
  // states and started from the held copy once the reset is over. The first
  // edge after the pin rises still shows the synchronizer low, so a hold
  // survives one such edge before a low synchronizer output cancels it.
  always_ff @(posedge hclk) begin
    if (in_reset && sample) begin
      held_write <= hwrite;
      held_index <= haddr[4:2];
      held_fault <= fault;
    end
  end

  assign start = in_reset ? 1'b0 : (sample | pending);
  assign write = pending ? held_write : hwrite;
  assign index = pending ? held_index : haddr[4:2];

  assign core_register = (index == REG_CMD) | (index == REG_DROPPED);

  // A write to CMD in the data phase now in progress already counts as busy
  assign error = (pending ? held_fault : fault)
               | (core_register & ~core_ready)
               | (write & (index == REG_CMD) & (busy | cmd_start));

  // -------------------------------------------------------------------------
  // Response
  // -------------------------------------------------------------------------

  // ERROR takes two cycles: hreadyout low with hresp high, then both high
  always_ff @(posedge hclk) begin
    if (in_reset) begin
      pending     <= sample | (pending & (alive | pending_new));
      pending_new <= sample;
      hreadyout   <= ~(sample | (pending & (alive | pending_new)));
      hresp       <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      pending     <= 1'b0;
      pending_new <= 1'b0;
      write_phase <= start & write & ~error;
      if (start & error) begin
        hreadyout <= 1'b0;
        hresp     <= 1'b1;
      end else if (!hreadyout && hresp) begin
        hreadyout <= 1'b1;
        hresp     <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_index <= REG_ID;
    end else if (start) begin
      data_index <= index;
    end
  end

  // -------------------------------------------------------------------------
  // Argument registers
  // -------------------------------------------------------------------------

  logic [3:0]  argument_write;
  logic [3:0]  argument_clk;
  logic [31:0] va_low;
  logic        va_high;

  assign argument_write[0] = write_phase & (data_index == REG_CMD_CTX);
  assign argument_write[1] = write_phase & (data_index == REG_CMD_VA_LO);
  assign argument_write[2] = write_phase & (data_index == REG_CMD_VA_HI);
  assign argument_write[3] = write_phase & (data_index == REG_ALLOC_DATA);

  for (genvar i = 0; i < 4; i++) begin : g_argument_gate
    tlb_clock_gate u_gate (
      .clk       (hclk),
      .enable    (argument_write[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (argument_clk[i])
    );
  end

  always_ff @(posedge argument_clk[0]) begin
    if (!rst_n) begin
      cmd_ctx <= '0;
    end else begin
      cmd_ctx <= hwdata[CTX_W-1:0];
    end
  end

  always_ff @(posedge argument_clk[1]) begin
    if (!rst_n) begin
      va_low <= '0;
    end else begin
      va_low <= hwdata;
    end
  end

  always_ff @(posedge argument_clk[2]) begin
    if (!rst_n) begin
      va_high <= 1'b0;
    end else begin
      va_high <= hwdata[0];
    end
  end

  assign cmd_va = {va_high, va_low};

  // Reserved bits 30:24 are not stored
  always_ff @(posedge argument_clk[3]) begin
    if (!rst_n) begin
      cmd_alloc <= '0;
    end else begin
      cmd_alloc <= {hwdata[ALLOC_EN_BIT], hwdata[LINE_W-1:0]};
    end
  end

  // -------------------------------------------------------------------------
  // Command start
  // -------------------------------------------------------------------------

  // Opcodes 0 and 5 to 7 start nothing
  assign cmd_opcode = hwdata[2:0];
  assign cmd_start  = write_phase & (data_index == REG_CMD) & (cmd_opcode != 3'd0) & (cmd_opcode <= 3'd4);

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  always_comb begin
    case (data_index)
      REG_ID:         hrdata = ID_VALUE;
      REG_STATUS:     hrdata = {30'd0, busy, core_ready};
      REG_CMD_CTX:    hrdata = {{(32-CTX_W){1'b0}}, cmd_ctx};
      REG_CMD_VA_LO:  hrdata = va_low;
      REG_CMD_VA_HI:  hrdata = {31'd0, va_high};
      REG_ALLOC_DATA: hrdata = {cmd_alloc[LINE_W], 7'd0, cmd_alloc[LINE_W-1:0]};
      REG_DROPPED:    hrdata = {24'd0, dropped};
      default:        hrdata = '0;
    endcase
  end

endmodule
