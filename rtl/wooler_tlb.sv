// ---------------------------------------------------------------------------
// wooler_tlb.sv
// Four-bank L2 TLB with comptag lines, top level
// ---------------------------------------------------------------------------

module wooler_tlb
  import tlb_pkg::*;
#(
  parameter int LP_ENTRIES = 16
) (
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Fabric clock and reset
  input  logic                   hclk,
  input  logic                   hresetn,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Client port 0
  input  logic                   cli0_req_valid,
  output logic                   cli0_req_ready,
  input  logic [REQ_W-1:0]       cli0_req_data,
  output logic                   cli0_rsp_valid,
  output logic [RSP_W-1:0]       cli0_rsp_data,

  // Client port 1
  input  logic                   cli1_req_valid,
  output logic                   cli1_req_ready,
  input  logic [REQ_W-1:0]       cli1_req_data,
  output logic                   cli1_rsp_valid,
  output logic [RSP_W-1:0]       cli1_rsp_data,

  // Client port 2
  input  logic                   cli2_req_valid,
  output logic                   cli2_req_ready,
  input  logic [REQ_W-1:0]       cli2_req_data,
  output logic                   cli2_rsp_valid,
  output logic [RSP_W-1:0]       cli2_rsp_data,

  // Client port 3
  input  logic                   cli3_req_valid,
  output logic                   cli3_req_ready,
  input  logic [REQ_W-1:0]       cli3_req_data,
  output logic                   cli3_rsp_valid,
  output logic [RSP_W-1:0]       cli3_rsp_data,

  // Client port 4
  input  logic                   cli4_req_valid,
  output logic                   cli4_req_ready,
  input  logic [REQ_W-1:0]       cli4_req_data,
  output logic                   cli4_rsp_valid,
  output logic [RSP_W-1:0]       cli4_rsp_data,

  // Client port 5
  input  logic                   cli5_req_valid,
  output logic                   cli5_req_ready,
  input  logic [REQ_W-1:0]       cli5_req_data,
  output logic                   cli5_rsp_valid,
  output logic [RSP_W-1:0]       cli5_rsp_data,

  // Client port 6
  input  logic                   cli6_req_valid,
  output logic                   cli6_req_ready,
  input  logic [REQ_W-1:0]       cli6_req_data,
  output logic                   cli6_rsp_valid,
  output logic [RSP_W-1:0]       cli6_rsp_data,

  // Client port 7
  input  logic                   cli7_req_valid,
  output logic                   cli7_req_ready,
  input  logic [REQ_W-1:0]       cli7_req_data,
  output logic                   cli7_rsp_valid,
  output logic [RSP_W-1:0]       cli7_rsp_data,

  // Walker link
  output logic                   wlk_req_valid,
  input  logic                   wlk_req_ready,
  output logic [WREQ_W-1:0]      wlk_req_data,
  input  logic                   wlk_pte_valid,
  output logic                   wlk_pte_ready,
  input  logic [PTE_W-1:0]       wlk_pte_data,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp
);

endmodule
