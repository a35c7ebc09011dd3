// ---------------------------------------------------------------------------
// tlb_pkg.sv
// Shared widths and field positions
// ---------------------------------------------------------------------------

package tlb_pkg;

  // Sizes
  localparam int NUM_PORTS   = 8;
  localparam int NUM_BANKS   = 4;
  localparam int NUM_SETS    = 128;
  localparam int NUM_WAYS    = 4;
  localparam int MQ_ENTRIES  = 32;
  localparam int ALLOC_SIZE  = 256;
  localparam int BANK_CHAINS = 4;
  localparam int FILL_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_CHAINS + FILL_CHAINS + TOP_CHAINS + 1;

  // Port words
  localparam int REQ_W  = 72;
  localparam int RSP_W  = 96;
  localparam int WREQ_W = 64;
  localparam int PTE_W  = 128;

  // Request word
  localparam int REQ_VA_LSB   = 0;
  localparam int REQ_CTX_LSB  = 49;
  localparam int REQ_TAG_LSB  = 57;
  localparam int REQ_ACC_LSB  = 69;

  // Response word
  localparam int RSP_PA_LSB    = 0;
  localparam int RSP_SIZE_BIT  = 47;
  localparam int RSP_KIND_LSB  = 48;
  localparam int RSP_PERM_LSB  = 56;
  localparam int RSP_FAULT_BIT = 59;
  localparam int RSP_LINE_LSB  = 60;
  localparam int RSP_TAG_LSB   = 84;

  // Walker request word
  localparam int WREQ_VA_LSB  = 0;
  localparam int WREQ_CTX_LSB = 33;
  localparam int WREQ_ACC_LSB = 41;
  localparam int WREQ_ID_LSB  = 44;

  // PTE word
  localparam int PTE_ID_LSB    = 0;
  localparam int PTE_SIZE_BIT  = 5;
  localparam int PTE_PPN_LSB   = 6;
  localparam int PTE_KIND_LSB  = 37;
  localparam int PTE_PERM_LSB  = 45;
  localparam int PTE_FAULT_BIT = 48;
  localparam int PTE_OFS_LSB   = 49;

  // Field widths
  localparam int VA_W    = 49;
  localparam int PA_W    = 47;
  localparam int CTX_W   = 8;
  localparam int CTAG_W  = 12;
  localparam int ACC_W   = 3;
  localparam int PPN_W   = 31;
  localparam int KIND_W  = 8;
  localparam int PERM_W  = 3;
  localparam int OFS_W   = 16;
  localparam int LINE_W  = 24;
  localparam int WID_W   = 5;
  localparam int PORT_W  = 3;
  localparam int SET_W   = 7;
  localparam int TAG_W   = 32;
  localparam int LPTAG_W = 36;

  // Allocator entry
  localparam int ALLOC_EN_BIT = 31;

  // Invalidate operations
  localparam logic [1:0] INV_ALL     = 2'd1;
  localparam logic [1:0] INV_CONTEXT = 2'd2;
  localparam logic [1:0] INV_PAGE    = 2'd3;

endpackage
