// ============================================================================
// ses_slice.sv  one sort slice of eight destinations
// ============================================================================

module ses_slice
  import ses_pkg::*;
(
  // Clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Control and status
  input  logic [2:0]   slice_id,
  input  logic         ctrl_enable,
  output logic         stat_busy,
  output logic [11:0]  seal_max,
  output logic [11:0]  seal_wait_max,

  // BIST
  input  logic         bist_select,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [5:0]   bist_fail,

  // Ingest broadcast, west to east
  input  logic [3:0]   ingest_in_valid,
  input  logic         ingest_in_flush,
  input  logic [23:0]  ingest_in_dest,
  input  logic [127:0] ingest_in_key,
  input  logic [127:0] ingest_in_handle,
  output logic [3:0]   ingest_out_valid,
  output logic         ingest_out_flush,
  output logic [23:0]  ingest_out_dest,
  output logic [127:0] ingest_out_key,
  output logic [127:0] ingest_out_handle,

  // Ingest credits, east to west
  input  logic [5:0]   ingest_credit_in,
  output logic [7:0]   ingest_credit_out,

  // Egress streams, west to east
  input  logic [2:0]   egress_in_valid,
  input  logic [2:0]   egress_in_first,
  input  logic [2:0]   egress_in_last,
  input  logic [5:0]   egress_in_lanes,
  input  logic [8:0]   egress_in_dest,
  input  logic [191:0] egress_in_key,
  input  logic [191:0] egress_in_handle,
  output logic [3:0]   egress_out_valid,
  output logic [3:0]   egress_out_first,
  output logic [3:0]   egress_out_last,
  output logic [7:0]   egress_out_lanes,
  output logic [11:0]  egress_out_dest,
  output logic [255:0] egress_out_key,
  output logic [255:0] egress_out_handle,

  // Egress credits, east to west
  input  logic [3:0]   egress_credit_in,
  output logic [2:0]   egress_credit_out
);

endmodule
