// ============================================================================
// ses_top.sv  sort-and-seal exchange sender
// ============================================================================

module ses_top
  import ses_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Ingest
  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic [3:0]   ingest_lanes,
  input  logic [127:0] ingest_key,
  input  logic [127:0] ingest_handle,

  // Egress
  output logic         egress_valid,
  output logic [5:0]   egress_dest,
  output logic [3:0]   egress_lanes,
  output logic         egress_first,
  output logic         egress_last,
  output logic [127:0] egress_key,
  output logic [127:0] egress_handle,
  output logic         egress_link_up,
  input  logic         egress_credit,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
