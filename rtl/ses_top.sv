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

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic port_rst_n;
  logic core_rst_n;
  logic ahb_clk;

  ses_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // The port flops (ingest_ready, egress_link_up, egress_valid) take the
  // synchronized reset one cycle ahead of the core, so no port takes or sends
  // a transfer in a cycle in which the logic behind it is in reset. The
  // slices get the same early reset and register it at their edge.
  always_ff @(posedge clk) begin
    core_rst_n <= port_rst_n;
  end

  // Copies for the west and east strips, so that the reset reaches the
  // router and the egress arbiter within a cycle across the die, and one for
  // each egress stream FIFO, which stands beside its stream's pointers: a
  // single east copy reached them through twelve buffers over the height of
  // the east strip, 643.5 ps late at SS (runs/top_route.rst). The flow keeps
  // every copy apart in synthesis.
  logic       core_rst_n_west;
  logic       core_rst_n_east;
  logic [7:0] core_rst_n_stream;

  always_ff @(posedge clk) begin
    core_rst_n_west   <= port_rst_n;
    core_rst_n_east   <= port_rst_n;
    core_rst_n_stream <= {8{port_rst_n}};
  end

  // In test mode the hclk registers shift and capture on clk
  ses_clock_mux u_ahb_clock (
    .func_clk  (hclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clk)
  );

  // Each top chain runs through the slices in the order (0,0), (1,0), (1,1),
  // (0,1), (0,2), (1,2), (1,3), (0,3). The top segments ahead of slice (0,0)
  // are stitched after synthesis, so its chain inputs stay low until then.
  localparam int SCAN_PREVIOUS [8] = '{0, 5, 1, 7, 0, 4, 2, 6};

  logic [7:0] scan_in_unused;
  logic [7:0] slice_scan_out [8];

  assign scan_in_unused = scan_in;
  assign scan_out       = slice_scan_out[3];

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic         ctrl_enable;
  logic         flush_request;
  logic         flush_taken;
  logic [31:0]  tags_in;
  logic [31:0]  tags_out;
  logic [31:0]  runs_out;
  logic         link_up;
  logic         credit_error;
  logic [95:0]  seal_max;
  logic [95:0]  seal_wait_max;
  logic [7:0]   slice_busy;

  ses_ahb_regs u_ahb_regs (
    .hclk          (ahb_clk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_pin     (rst_n),
    .ctrl_enable   (ctrl_enable),
    .flush_request (flush_request),
    .flush_taken   (flush_taken),
    .tags_in       (tags_in),
    .tags_out      (tags_out),
    .runs_out      (runs_out),
    .link_up       (link_up),
    .credit_error  (credit_error),
    .seal_max      (seal_max),
    .seal_wait_max (seal_wait_max),
    .slice_busy    (slice_busy)
  );

  // ==========================================================================
  // TAP and BIST
  // ==========================================================================

  logic         mbist_select;
  logic         mbist_start;
  logic         mbist_done;
  logic [47:0]  mbist_fail;
  logic         bist_select;
  logic         bist_claimed;
  logic         bist_start;
  logic [7:0]   bist_done;
  logic [47:0]  bist_fail;

  ses_tap u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  ses_bist_seq u_bist_seq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_select   (mbist_select),
    .tap_start    (mbist_start),
    .status_done  (mbist_done),
    .status_fail  (mbist_fail),
    .bist_select  (bist_select),
    .bist_claimed (bist_claimed),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Ingest and router
  // ==========================================================================

  logic         head_valid;
  logic         head_flush;
  logic [3:0]   head_lanes;
  logic [23:0]  head_dest;
  logic [5:0]   head_same_slice;
  logic [31:0]  head_slice;
  logic [127:0] head_key;
  logic [127:0] head_handle;
  logic         head_pop;
  logic [3:0]   broadcast_valid;
  logic         broadcast_flush;
  logic [23:0]  broadcast_dest;
  logic [127:0] broadcast_key;
  logic [127:0] broadcast_handle;
  logic [7:0]   row_ingest_credit [2];

  ses_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n_west),
    .port_rst_n      (port_rst_n),
    .ctrl_enable     (ctrl_enable),
    .bist_select     (bist_select),
    .flush_request   (flush_request),
    .flush_taken     (flush_taken),
    .ingest_valid    (ingest_valid),
    .ingest_ready    (ingest_ready),
    .ingest_lanes    (ingest_lanes),
    .ingest_key      (ingest_key),
    .ingest_handle   (ingest_handle),
    .head_valid      (head_valid),
    .head_flush      (head_flush),
    .head_lanes      (head_lanes),
    .head_dest       (head_dest),
    .head_slice      (head_slice),
    .head_same_slice (head_same_slice),
    .head_key        (head_key),
    .head_handle     (head_handle),
    .head_pop        (head_pop),
    .tags_in         (tags_in)
  );

  ses_router u_router (
    .clk              (clk),
    .rst_n            (core_rst_n_west),
    .head_valid       (head_valid),
    .head_flush       (head_flush),
    .head_lanes       (head_lanes),
    .head_dest        (head_dest),
    .head_slice       (head_slice),
    .head_same_slice  (head_same_slice),
    .head_key         (head_key),
    .head_handle      (head_handle),
    .head_pop         (head_pop),
    .broadcast_valid  (broadcast_valid),
    .broadcast_flush  (broadcast_flush),
    .broadcast_dest   (broadcast_dest),
    .broadcast_key    (broadcast_key),
    .broadcast_handle (broadcast_handle),
    .credit_row0      (row_ingest_credit[0]),
    .credit_row1      (row_ingest_credit[1])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slice s = 4 * row + column. The broadcast enters column 0 and moves east,
  // streams move east to the egress strip, and credits return west. Each
  // column takes its inputs from the outputs of its neighbours.
  logic [7:0]   stream_valid;
  logic [7:0]   stream_first;
  logic [7:0]   stream_last;
  logic [7:0]   stream_second;
  logic [23:0]  stream_dest;
  logic [511:0] stream_key;
  logic [511:0] stream_handle;
  logic [7:0]   stream_credit;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      logic [3:0]   ingest_in_valid;
      logic         ingest_in_flush;
      logic [23:0]  ingest_in_dest;
      logic [127:0] ingest_in_key;
      logic [127:0] ingest_in_handle;
      logic [5:0]   ingest_credit_in;
      logic [2:0]   egress_in_valid;
      logic [2:0]   egress_in_first;
      logic [2:0]   egress_in_last;
      logic [5:0]   egress_in_lanes;
      logic [8:0]   egress_in_dest;
      logic [191:0] egress_in_key;
      logic [191:0] egress_in_handle;
      logic [3:0]   egress_credit_in;

      logic [3:0]   ingest_out_valid;
      logic         ingest_out_flush;
      logic [23:0]  ingest_out_dest;
      logic [127:0] ingest_out_key;
      logic [127:0] ingest_out_handle;
      logic [7:0]   ingest_credit_out;
      logic [3:0]   egress_out_valid;
      logic [3:0]   egress_out_first;
      logic [3:0]   egress_out_last;
      logic [7:0]   egress_out_lanes;
      logic [11:0]  egress_out_dest;
      logic [255:0] egress_out_key;
      logic [255:0] egress_out_handle;
      logic [2:0]   egress_credit_out;
      logic [7:0]   slice_scan_in;
      logic         edge_unused;

      // From the west
      if (column == 0) begin : g_west_edge
        assign ingest_in_valid  = broadcast_valid;
        assign ingest_in_flush  = broadcast_flush;
        assign ingest_in_dest   = broadcast_dest;
        assign ingest_in_key    = broadcast_key;
        assign ingest_in_handle = broadcast_handle;
        assign egress_in_valid  = '0;
        assign egress_in_first  = '0;
        assign egress_in_last   = '0;
        assign egress_in_lanes  = '0;
        assign egress_in_dest   = '0;
        assign egress_in_key    = '0;
        assign egress_in_handle = '0;
        assign row_ingest_credit[row] = ingest_credit_out;
        assign edge_unused            = ^egress_credit_out;
      end else begin : g_west_slice
        assign ingest_in_valid  = g_column[column-1].ingest_out_valid;
        assign ingest_in_flush  = g_column[column-1].ingest_out_flush;
        assign ingest_in_dest   = g_column[column-1].ingest_out_dest;
        assign ingest_in_key    = g_column[column-1].ingest_out_key;
        assign ingest_in_handle = g_column[column-1].ingest_out_handle;
        assign egress_in_valid  = g_column[column-1].egress_out_valid[2:0];
        assign egress_in_first  = g_column[column-1].egress_out_first[2:0];
        assign egress_in_last   = g_column[column-1].egress_out_last[2:0];
        assign egress_in_lanes  = g_column[column-1].egress_out_lanes[5:0];
        assign egress_in_dest   = g_column[column-1].egress_out_dest[8:0];
        assign egress_in_key    = g_column[column-1].egress_out_key[191:0];
        assign egress_in_handle = g_column[column-1].egress_out_handle[191:0];
      end

      // From the east; stream k of column 3 is the stream of column 3 - k
      // Outputs with no slice to take them
      if (column == 3) begin : g_east_edge
        assign ingest_credit_in = '0;
        for (genvar stream = 0; stream < 4; stream++) begin : g_stream
          localparam int SLICE = 4 * row + 3 - stream;

          assign stream_valid[SLICE]           = egress_out_valid[stream];
          assign stream_first[SLICE]           = egress_out_first[stream];
          assign stream_last[SLICE]            = egress_out_last[stream];
          assign stream_second[SLICE]          = egress_out_lanes[2*stream+1];
          assign stream_dest[3*SLICE +: 3]     = egress_out_dest[3*stream +: 3];
          assign stream_key[64*SLICE +: 64]    = egress_out_key[64*stream +: 64];
          assign stream_handle[64*SLICE +: 64] = egress_out_handle[64*stream +: 64];
          assign egress_credit_in[stream]      = stream_credit[SLICE];
        end

        logic east_unused;

        assign east_unused = ^{ingest_out_valid, ingest_out_flush, ingest_out_dest, ingest_out_key, ingest_out_handle,
                               ingest_credit_out[7:6], egress_out_lanes[6], egress_out_lanes[4], egress_out_lanes[2],
                               egress_out_lanes[0]};
      end else begin : g_east_slice
        logic stream_unused;

        assign stream_unused = ^{egress_out_valid[3], egress_out_first[3], egress_out_last[3], egress_out_lanes[7:6],
                                 egress_out_dest[11:9], egress_out_key[255:192], egress_out_handle[255:192],
                                 ingest_credit_out[7:6]};
        assign ingest_credit_in = g_column[column+1].ingest_credit_out[5:0];
        assign egress_credit_in = {1'b0, g_column[column+1].egress_credit_out};
      end

      if (row == 0 && column == 0) begin : g_scan_first
        assign slice_scan_in = 8'b0;
      end else begin : g_scan_next
        assign slice_scan_in = slice_scan_out[SCAN_PREVIOUS[4*row+column]];
      end

      ses_slice u_slice (
        .clk               (clk),
        .rst_n             (port_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (slice_scan_in),
        .scan_out          (slice_scan_out[4*row+column]),
        .slice_id          (3'(4 * row + column)),
        .ctrl_enable       (ctrl_enable),
        .stat_busy         (slice_busy[4*row+column]),
        .seal_max          (seal_max[12*(4*row+column) +: 12]),
        .seal_wait_max     (seal_wait_max[12*(4*row+column) +: 12]),
        .bist_select       (bist_select),
        .bist_start        (bist_start),
        .bist_done         (bist_done[4*row+column]),
        .bist_fail         (bist_fail[6*(4*row+column) +: 6]),
        .ingest_in_valid   (ingest_in_valid),
        .ingest_in_flush   (ingest_in_flush),
        .ingest_in_dest    (ingest_in_dest),
        .ingest_in_key     (ingest_in_key),
        .ingest_in_handle  (ingest_in_handle),
        .ingest_out_valid  (ingest_out_valid),
        .ingest_out_flush  (ingest_out_flush),
        .ingest_out_dest   (ingest_out_dest),
        .ingest_out_key    (ingest_out_key),
        .ingest_out_handle (ingest_out_handle),
        .ingest_credit_in  (ingest_credit_in),
        .ingest_credit_out (ingest_credit_out),
        .egress_in_valid   (egress_in_valid),
        .egress_in_first   (egress_in_first),
        .egress_in_last    (egress_in_last),
        .egress_in_lanes   (egress_in_lanes),
        .egress_in_dest    (egress_in_dest),
        .egress_in_key     (egress_in_key),
        .egress_in_handle  (egress_in_handle),
        .egress_out_valid  (egress_out_valid),
        .egress_out_first  (egress_out_first),
        .egress_out_last   (egress_out_last),
        .egress_out_lanes  (egress_out_lanes),
        .egress_out_dest   (egress_out_dest),
        .egress_out_key    (egress_out_key),
        .egress_out_handle (egress_out_handle),
        .egress_credit_in  (egress_credit_in),
        .egress_credit_out (egress_credit_out)
      );
    end
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  ses_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n_east),
    .stream_rst_n   (core_rst_n_stream),
    .port_rst_n     (port_rst_n),
    .test_mode      (test_mode),
    .bist_claimed   (bist_claimed),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .stream_last    (stream_last),
    .stream_second  (stream_second),
    .stream_dest    (stream_dest),
    .stream_key     (stream_key),
    .stream_handle  (stream_handle),
    .stream_credit  (stream_credit),
    .egress_valid   (egress_valid),
    .egress_dest    (egress_dest),
    .egress_lanes   (egress_lanes),
    .egress_first   (egress_first),
    .egress_last    (egress_last),
    .egress_key     (egress_key),
    .egress_handle  (egress_handle),
    .egress_link_up (egress_link_up),
    .egress_credit  (egress_credit),
    .link_up        (link_up),
    .credit_error   (credit_error),
    .tags_out       (tags_out),
    .runs_out       (runs_out)
  );

endmodule
