// ============================================================================
// ses_tb.sv  self-checking testbench of the sender top level
// ============================================================================

`timescale 1ns/1ps

module ses_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          MAX_TAGS         = 1 << 18;
  localparam int          RUN_TAGS         = 128;
  localparam int          LINK_BUFFER      = 64;
  localparam int          MAX_FLUSHES      = 128;
  localparam int          MAX_ERRORS       = 10;
  localparam int          SIGNAL_SETTLE    = 24;
  localparam longint      HCLK_PERIOD_PS   = 2000;

  // March C- makes ten accesses to each of 256 words, once for each of two backgrounds
  localparam int          MBIST_MIN_CYCLES = 10 * 256 * 2;

  // BIST claim and TAP update
  localparam int          CLAIM_LINK_CYCLES      = 20;
  localparam int          CLAIM_WATCH_CYCLES     = 6000;
  localparam int          UPDATE_READY_CYCLES    = 10;
  localparam int          READY_HOLD_CYCLES      = 200;
  localparam int          RELEASE_READY_CYCLES   = 40;
  localparam int          BIST_IDLE_CYCLES       = 7000;
  localparam int          CORE_RESET_CYCLES      = 6;

  // Step 7 readout with bank 2 of slice 5 failing (bits 0, 1 and 34)
  localparam logic [49:0] MBIST_STATUS_BANK_FAIL = 50'h0000400000003;
  localparam string       STUCK_BANK             = "g_row[1].g_column[1].u_slice.g_bank[2]";

  // Register snapshots and flush cases
  localparam int          SNAPSHOT_AGE_HCLK      = 32;
  localparam int          HCLK_HISTORY           = 64;
  localparam int          FLUSH_RESET_CASES      = 40;
  localparam int          POWER_UP_RESET_HCLK    = 3;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_TAGS_IN     = 12'h010;
  localparam logic [11:0] ADDR_TAGS_OUT    = 12'h014;
  localparam logic [11:0] ADDR_RUNS_OUT    = 12'h018;
  localparam logic [11:0] ADDR_SEAL_MAX    = 12'h020;
  localparam logic [11:0] ADDR_SEAL_WAIT   = 12'h024;

  localparam logic [31:0] ID_VALUE         = 32'h5E50_0100;
  localparam logic [31:0] IDCODE_VALUE     = 32'h15E5_0001;

  localparam logic [31:0] ST_CORE_READY    = 32'h01;
  localparam logic [31:0] ST_LINK_UP       = 32'h02;
  localparam logic [31:0] ST_FLUSH_PENDING = 32'h04;
  localparam logic [31:0] ST_BUSY          = 32'h08;
  localparam logic [31:0] ST_CREDIT_ERROR  = 32'h10;
  localparam int          ST_SLICE_BUSY    = 8;

  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_BYPASS        = 4'b1111;

  localparam logic [2:0]  SIZE_BYTE        = 3'b000;
  localparam logic [2:0]  SIZE_HALF        = 3'b001;
  localparam logic [2:0]  SIZE_WORD        = 3'b010;

  localparam logic [1:0]  HTRANS_IDLE      = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY      = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ       = 2'b11;

  localparam int          GEN_RANDOM       = 0;
  localparam int          GEN_QUEUE        = 1;

  localparam int          TAG_NONE         = 0;
  localparam int          TAG_INSIDE       = 1;
  localparam int          TAG_OUT          = 2;
  localparam int          TAG_LOST         = 3;

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_state_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         ingest_valid;
  logic         ingest_ready;
  logic [3:0]   ingest_lanes;
  logic [127:0] ingest_key;
  logic [127:0] ingest_handle;
  logic         egress_valid;
  logic [5:0]   egress_dest;
  logic [3:0]   egress_lanes;
  logic         egress_first;
  logic         egress_last;
  logic [127:0] egress_key;
  logic [127:0] egress_handle;
  logic         egress_link_up;
  logic         egress_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tck;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ses_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ingest_valid   (ingest_valid),
    .ingest_ready   (ingest_ready),
    .ingest_lanes   (ingest_lanes),
    .ingest_key     (ingest_key),
    .ingest_handle  (ingest_handle),
    .egress_valid   (egress_valid),
    .egress_dest    (egress_dest),
    .egress_lanes   (egress_lanes),
    .egress_first   (egress_first),
    .egress_last    (egress_last),
    .egress_key     (egress_key),
    .egress_handle  (egress_handle),
    .egress_link_up (egress_link_up),
    .egress_credit  (egress_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_trst_n     (tap_trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     clk_period_ns = 0.909;
  realtime clk_high;
  realtime clk_low;
  bit      tck_run       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high = $rtoi(clk_period_ns * 500.0) / 1000.0;
    clk_low  = clk_period_ns - clk_high;
    clk      = 1'b0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // hclk and tck start at odd offsets so that no edge lines up with clk
  initial begin
    hclk = 1'b0;
    #0.373;
    forever begin
      #(HCLK_PERIOD_PS / 2000.0) hclk = ~hclk;
    end
  end

  initial begin
    tap_tck = 1'b0;
    #3.141;
    forever begin
      wait (tck_run);
      #10.0 tap_tck = 1'b1;
      #10.0 tap_tck = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // A run may hold several tests, each with its own errors and time limit
  int          errors        = 0;
  string       test_name     = "workload";
  string       test_names    [$];
  realtime     test_start_ns = 0.0;
  realtime     watchdog_ns   = 200000.0;

  longint      cycle         = 0;
  bit          sync1         = 1'b0;
  bit          sync2         = 1'b0;
  bit          ports_sync    = 1'b0;
  bit          core_sync     = 1'b0;
  bit          core_up_prev  = 1'b0;

  // pseudo-random streams
  logic [31:0] rng_key       = 32'h1234_5678;
  logic [31:0] rng_lane      = 32'h9E37_79B9;
  logic [31:0] rng_link      = 32'h2545_F491;

  // tag records, indexed by the low 18 bits of the handle
  logic [31:0] tag_key       [MAX_TAGS];
  logic [13:0] tag_salt      [MAX_TAGS];
  logic [5:0]  tag_dest      [MAX_TAGS];
  int          tag_index     [MAX_TAGS];
  longint      tag_time      [MAX_TAGS];
  logic [1:0]  tag_state     [MAX_TAGS];
  int          tags_issued   = 0;

  // counts since the last core reset, as the registers count them
  longint      cnt_in        = 0;
  longint      cnt_out       = 0;
  longint      cnt_runs      = 0;
  longint      taken_total   = 0;
  int          outstanding   = 0;
  int          dest_arrivals [64];

  // egress run state per destination
  bit          run_open      [64];
  int          run_len       [64];
  logic [31:0] run_last_key  [64];
  int          run_min_index [64];
  int          run_max_index [64];
  int          run_start     [64];
  int          done_runs     = 0;
  int          done_run_dest [$];
  int          done_run_len  [$];
  int          done_run_low  [$];
  bit          sb_suspend    = 1'b0;
  bit          bist_dirty    = 1'b0;

  // flush windows: arrivals per destination at the write and once the marker is in
  int          flush_count   = 0;
  bit          flush_closed  [MAX_FLUSHES];
  int          flush_low     [MAX_FLUSHES][64];
  int          flush_high    [MAX_FLUSHES][64];

  // ingest source
  bit          ingest_on     = 1'b0;
  int          gen_mode      = GEN_RANDOM;
  bit          lanes_random  = 1'b0;
  int          offer_pct     = 100;
  logic [63:0] dest_mask     = '1;
  logic [31:0] key_queue     [$];
  bit          beat_valid    = 1'b0;
  bit          beat_taken    = 1'b0;
  logic [3:0]  beat_lanes    = '0;
  logic [127:0] beat_key     = '0;
  logic [127:0] beat_handle  = '0;
  int          beat_index    [4];
  logic [3:0]  lanes_fixed   = 4'b1111;
  bit          flush_on_take = 1'b0;
  bit          ready_sampled = 1'b0;
  bit          take_seen     = 1'b0;
  longint      first_take_cycle = -1;

  // link receiver and the sender's credits as the link rules allow them
  int          credit_pool   = 0;
  bit          credit_sent   = 1'b0;
  bit          credit_counts = 1'b0;
  int          rx_to_grant   = 0;
  int          rx_buffer     = 0;
  int          rx_drain_pct  = 100;
  bit          rx_link_seen  = 1'b0;
  bit          rx_noise      = 1'b0;
  bit          extra_credit  = 1'b0;
  bit          probe_request = 1'b0;
  bit          probe_active  = 1'b0;
  longint      probe_capture = 0;
  int          probe_count   = 0;
  longint      beats_total   = 0;
  longint      firsts_total  = 0;
  longint      first_beat_cycle = -1;
  int          granted_at_first = -1;
  int          granted_since_up = 0;

  // register shadows
  bit          enable_shadow = 1'b0;
  bit          select_shadow = 1'b0;
  int          enable_low_cycles = 0;
  int          select_cycles = 0;
  bit          credit_error_expected = 1'b0;

  // flush markers seen at ingest
  bit          marker_watch  = 1'b0;
  bit          marker_ready  = 1'b0;
  int          marker_count  = 0;

  // counts at each hclk edge, for reads that may return a value up to 32 hclk cycles old
  longint      hclk_cycle    = 0;
  longint      in_history    [HCLK_HISTORY];
  longint      out_history   [HCLK_HISTORY];
  int          busy_history  [HCLK_HISTORY];

  // TAP model
  tap_state_t  tap_state     = TLR;
  longint      tap_capture_cycle = 0;
  longint      tap_update_cycle  = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    if (errors >= MAX_ERRORS) begin
      return;
    end
    errors++;
    $display("BENCH FAIL: %s: cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_start_ns > watchdog_ns) begin
        fail($sformatf("watchdog: test did not end within %0.0f ns of its start", watchdog_ns));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Hash and random numbers
  // ==========================================================================

  // CRC-32 of IEEE 802.3, reflected, key bytes least significant first
  function automatic logic [31:0] crc32_key(input logic [31:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF ^ key;
    for (int i = 0; i < 32; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [7:0] data [], input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < length; n++) begin
      crc = crc ^ {24'h0, data[n]};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [5:0] dest_of(input logic [31:0] key);
    logic [31:0] crc;
    crc = crc32_key(key);
    return crc[5:0];
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] rand_key();
    rng_key = xorshift(rng_key);
    return rng_key;
  endfunction

  function automatic logic [31:0] rand_lane();
    rng_lane = xorshift(rng_lane);
    return rng_lane;
  endfunction

  function automatic logic [31:0] rand_link();
    rng_link = xorshift(rng_link);
    return rng_link;
  endfunction

  function automatic logic [31:0] key_for_dest(input logic [5:0] dest);
    logic [31:0] key;
    key = rand_key();
    while (dest_of(key) != dest) begin
      key = rand_key();
    end
    return key;
  endfunction

  function automatic logic [31:0] key_in_mask(input logic [63:0] mask);
    logic [31:0] key;
    key = rand_key();
    while (!mask[dest_of(key)]) begin
      key = rand_key();
    end
    return key;
  endfunction

  function automatic void shuffle_queue();
    int          j;
    logic [31:0] held;
    for (int i = key_queue.size() - 1; i > 0; i--) begin
      j = int'(rand_key() % (i + 1));
      held = key_queue[i];
      key_queue[i] = key_queue[j];
      key_queue[j] = held;
    end
  endfunction

  task automatic crc_self_test();
    logic [7:0] text [];
    logic [31:0] crc;
    text = new[9];
    for (int i = 0; i < 9; i++) begin
      text[i] = 8'h31 + 8'(i);
    end
    crc = crc32_bytes(text, 9);
    if (crc != 32'hCBF4_3926) begin
      fail($sformatf("bench CRC-32 of \"123456789\" is %08h, not cbf43926", crc));
    end
    if (crc32_key(32'h3433_3231) != crc32_bytes(text, 4)) begin
      fail("bench CRC-32 of a key differs from the byte-wise CRC");
    end
  endtask

  // ==========================================================================
  // Core reset through the two-flop synchronizer
  // ==========================================================================

  // The port flops follow rst_n at the third edge and the core at the fourth
  always @(posedge clk) begin
    cycle      <= cycle + 1;
    sync1      <= rst_n;
    sync2      <= sync1;
    ports_sync <= sync2;
    core_sync  <= ports_sync;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  task automatic core_reset_seen();
    for (int h = 0; h < tags_issued; h++) begin
      if (tag_state[h] == TAG_INSIDE) begin
        tag_state[h] = TAG_LOST;
      end
    end
    outstanding = 0;
    cnt_in      = 0;
    cnt_out     = 0;
    cnt_runs    = 0;
    for (int d = 0; d < 64; d++) begin
      run_open[d]  = 1'b0;
      run_start[d] = dest_arrivals[d];
    end
    sb_suspend            = 1'b0;
    credit_error_expected = 1'b0;

    // A SELECT still high at the reset keeps the banks claimed after it
    bist_dirty = select_shadow;
  endtask

  task automatic record_taken();
    int          h;
    logic [5:0]  d;
    for (int i = 0; i < 4; i++) begin
      if (beat_lanes[i]) begin
        h = beat_index[i];
        d = tag_dest[h];
        tag_state[h] = TAG_INSIDE;
        tag_index[h] = dest_arrivals[d];
        tag_time[h]  = cycle + 1;
        dest_arrivals[d]++;
        outstanding++;
        cnt_in++;
        taken_total++;
      end
    end
  endtask

  task automatic run_closed(input logic [5:0] d);
    int  low;
    int  high;
    int  length;
    bit  sealed_by_flush;
    low    = run_min_index[d];
    high   = run_max_index[d];
    length = run_len[d];
    done_runs++;
    done_run_dest.push_back(int'(d));
    done_run_len.push_back(length);
    done_run_low.push_back(low);
    if (high - low + 1 != length) begin
      fail($sformatf("dest %0d: run of %0d tags holds arrivals %0d..%0d, not consecutive tags of the destination", d, length, low, high));
    end
    if (low != run_start[d]) begin
      fail($sformatf("dest %0d: run starts at arrival %0d, the previous run ended before arrival %0d", d, low, run_start[d]));
    end
    run_start[d] = high + 1;
    for (int f = 0; f < flush_count; f++) begin
      if (flush_closed[f] && low < flush_low[f][d] && high >= flush_high[f][d]) begin
        fail($sformatf("dest %0d: run %0d..%0d holds tags from before and after flush %0d", d, low, high, f));
      end
    end
    if (length < RUN_TAGS) begin
      sealed_by_flush = 1'b0;
      for (int f = 0; f < flush_count; f++) begin
        if (flush_low[f][d] <= high + 1 && (!flush_closed[f] || high + 1 <= flush_high[f][d])) begin
          sealed_by_flush = 1'b1;
        end
      end
      if (!sealed_by_flush) begin
        fail($sformatf("dest %0d: run of %0d tags (arrivals %0d..%0d) ends where no flush could seal it (tags taken before a flush must be in its runs)", d, length, low, high));
      end
    end
  endtask

  task automatic egress_beat();
    logic [5:0]  d;
    logic [31:0] key;
    logic [31:0] handle;
    int          h;
    d = egress_dest;
    beats_total++;
    if (egress_first) begin
      firsts_total++;
    end
    for (int i = 0; i < 4; i++) begin
      if (egress_lanes[i]) begin
        cnt_out++;
      end
    end
    if (egress_last) begin
      cnt_runs++;
    end
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
      granted_at_first = granted_since_up;
    end
    if (sb_suspend) begin
      return;
    end

    if (egress_lanes != 4'b0001 && egress_lanes != 4'b0011 && egress_lanes != 4'b0111 && egress_lanes != 4'b1111) begin
      fail($sformatf("dest %0d: egress_lanes %04b are not contiguous from lane 0", d, egress_lanes));
    end
    if (!egress_last && egress_lanes != 4'b1111) begin
      fail($sformatf("dest %0d: beat with lanes %04b is not the last of its run", d, egress_lanes));
    end
    if (egress_first) begin
      if (run_open[d]) begin
        fail($sformatf("dest %0d: first beat of a run while the previous run (%0d tags so far) has no last beat", d, run_len[d]));
      end
      run_open[d]      = 1'b1;
      run_len[d]       = 0;
      run_min_index[d] = 32'h7FFF_FFFF;
      run_max_index[d] = -1;
    end else if (!run_open[d]) begin
      fail($sformatf("dest %0d: beat without egress_first and no run open for this destination", d));
      run_open[d]      = 1'b1;
      run_len[d]       = 0;
      run_min_index[d] = 32'h7FFF_FFFF;
      run_max_index[d] = -1;
    end

    for (int i = 0; i < 4; i++) begin
      if (egress_lanes[i]) begin
        key    = egress_key[32*i +: 32];
        handle = egress_handle[32*i +: 32];
        h      = int'(handle[17:0]);
        if (h >= tags_issued || tag_salt[h] != handle[31:18] || tag_key[h] != key) begin
          fail($sformatf("dest %0d lane %0d: tag key %08h handle %08h was never taken at ingest", d, i, key, handle));
        end else if (tag_state[h] != TAG_INSIDE) begin
          fail($sformatf("dest %0d lane %0d: tag key %08h handle %08h left before (state %0d)", d, i, key, handle, tag_state[h]));
        end else begin
          tag_state[h] = TAG_OUT;
          outstanding--;
          if (tag_dest[h] != d) begin
            fail($sformatf("tag key %08h (CRC destination %0d) left with egress_dest %0d", key, tag_dest[h], d));
          end
          if (tag_index[h] < run_min_index[d]) begin
            run_min_index[d] = tag_index[h];
          end
          if (tag_index[h] > run_max_index[d]) begin
            run_max_index[d] = tag_index[h];
          end
        end
        if (run_len[d] > 0 && key < run_last_key[d]) begin
          fail($sformatf("dest %0d: key %08h follows key %08h in one run", d, key, run_last_key[d]));
        end
        run_last_key[d] = key;
        run_len[d]++;
      end
    end
    if (run_len[d] > RUN_TAGS) begin
      fail($sformatf("dest %0d: run longer than %0d tags", d, RUN_TAGS));
    end
    if (egress_last) begin
      run_open[d] = 1'b0;
      run_closed(d);
    end
  endtask

  // ==========================================================================
  // Ingest source
  // ==========================================================================

  function automatic logic [31:0] next_key(output bit ok);
    ok = 1'b1;
    if (gen_mode == GEN_QUEUE) begin
      if (key_queue.size() == 0) begin
        ok = 1'b0;
        return 32'h0;
      end
      return key_queue.pop_front();
    end
    return key_in_mask(dest_mask);
  endfunction

  task automatic build_beat();
    logic [31:0] key;
    logic [13:0] salt;
    logic [31:0] random_bits;
    bit          ok;
    int          h;
    random_bits = rand_lane();
    beat_lanes  = lanes_random ? random_bits[3:0] : lanes_fixed;
    beat_key    = {rand_lane(), rand_lane(), rand_lane(), rand_lane()};
    beat_handle = {rand_lane(), rand_lane(), rand_lane(), rand_lane()};
    for (int i = 0; i < 4; i++) begin
      if (beat_lanes[i]) begin
        key = next_key(ok);
        if (!ok) begin
          beat_lanes[i] = 1'b0;
        end else if (tags_issued >= MAX_TAGS) begin
          beat_lanes[i] = 1'b0;
          fail("bench tag table is full");
        end else begin
          h           = tags_issued;
          random_bits = rand_lane();
          salt        = random_bits[13:0];
          tags_issued++;
          tag_key[h]   = key;
          tag_salt[h]  = salt;
          tag_dest[h]  = dest_of(key);
          tag_state[h] = TAG_NONE;
          beat_index[i] = h;
          beat_key[32*i +: 32]    = key;
          beat_handle[32*i +: 32] = {salt, 18'(h)};
        end
      end
    end
    beat_valid = (beat_lanes != 4'b0000) || lanes_random;
    if (gen_mode == GEN_QUEUE && beat_lanes == 4'b0000 && key_queue.size() == 0) begin
      beat_valid = 1'b0;
    end
  endtask

  task automatic drive_ingest(input bit ready);
    logic [31:0] junk;
    if (beat_valid && beat_taken) begin
      beat_valid = 1'b0;
    end
    beat_taken = 1'b0;
    if (!beat_valid && ingest_on && (offer_pct >= 100 || int'(rand_lane() % 100) < offer_pct)) begin
      build_beat();
    end
    if (!beat_valid) begin
      beat_key    = {rand_lane(), rand_lane(), rand_lane(), rand_lane()};
      beat_handle = {rand_lane(), rand_lane(), rand_lane(), rand_lane()};
      junk        = rand_lane();
      beat_lanes  = junk[3:0];
    end
    ingest_valid  = beat_valid;
    ingest_lanes  = beat_lanes;
    ingest_key    = beat_key;
    ingest_handle = beat_handle;
    if (beat_valid && ready) begin
      beat_taken = 1'b1;
      take_seen  = 1'b1;
      if (first_take_cycle < 0) begin
        first_take_cycle = cycle + 1;
      end
      record_taken();
      if (flush_on_take) begin
        flush_on_take = 1'b0;
        ingest_on     = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Link receiver
  // ==========================================================================

  task automatic drive_credit(input bit link_up);
    bit          pulse;
    logic [31:0] noise;
    pulse         = 1'b0;
    credit_counts = 1'b0;
    noise         = rand_link();
    if (!link_up) begin
      if (rx_noise && noise[2:0] == 3'b000) begin
        pulse = 1'b1;
      end
    end else if (extra_credit) begin
      extra_credit          = 1'b0;
      pulse                 = 1'b1;
      credit_counts         = 1'b1;
      credit_error_expected = 1'b1;
    end else if (probe_request && !probe_active) begin
      probe_request = 1'b0;
      if (credit_pool != 0) begin
        fail($sformatf("credit probe needs a sender with no credit, it holds %0d", credit_pool));
      end
      if (rx_buffer > 0) begin
        rx_buffer--;
      end
      pulse         = 1'b1;
      credit_counts = 1'b1;
      probe_active  = 1'b1;
      probe_capture = cycle + 1;
      granted_since_up++;
    end else if (rx_to_grant > 0) begin
      rx_to_grant--;
      pulse         = 1'b1;
      credit_counts = 1'b1;
      granted_since_up++;
    end
    egress_credit = pulse;
    credit_sent   = pulse;
  endtask

  // ==========================================================================
  // Core clock checks and drivers, at the falling edge of clk
  // ==========================================================================

  always @(negedge clk) begin
    bit ready_now;
    bit link_now;
    bit valid_now;
    bit ports_up;
    bit core_up;

    ready_now     = ingest_ready;
    ready_sampled = ready_now;
    link_now      = egress_link_up;
    valid_now     = egress_valid;
    ports_up      = ports_sync;
    core_up       = core_sync;

    // reset and link state
    if (cycle >= 3) begin
      if (!ports_up && ready_now !== 1'b0) begin
        fail("ingest_ready is high from the third edge after rst_n fell to the third edge after it rose");
      end
      if (!ports_up && link_now !== 1'b0) begin
        fail("egress_link_up is high from the third edge after rst_n fell to the third edge after it rose");
      end
      if (ports_up && !bist_dirty && link_now !== 1'b1) begin
        fail("egress_link_up is low outside the reset window of the port flops (it follows rst_n at the third edge)");
      end
      if (ready_now === 1'bx || link_now === 1'bx || valid_now === 1'bx) begin
        fail("ingest_ready, egress_link_up or egress_valid is unknown");
      end
    end
    if (!core_up && core_up_prev) begin
      core_reset_seen();
    end

    // beat launched at the edge that just passed
    if (valid_now === 1'b1 && cycle >= 3) begin
      if (link_now !== 1'b1) begin
        fail("egress_valid is high while egress_link_up is low");
      end else if (!ports_up || !core_up) begin
        fail("egress beat sent while the core or the port flops are in reset");
      end else begin
        if (credit_pool <= 0) begin
          fail("egress beat sent without a credit");
        end else begin
          credit_pool--;
        end
        rx_buffer++;
        if (probe_active) begin
          probe_active = 1'b0;
          probe_count++;
          if (cycle - probe_capture > 4) begin
            fail($sformatf("beat launched %0d edges after its credit was captured, limit 4", cycle - probe_capture));
          end
        end
        egress_beat();
      end
    end
    if (probe_active && cycle - probe_capture >= 4) begin
      probe_active = 1'b0;
      fail("no beat within four edges of a credit captured by a sender with beats waiting");
    end

    // credit captured at the edge that just passed
    if (!link_now) begin
      credit_pool = 0;
    end
    if (credit_sent && credit_counts && link_now) begin
      if (credit_pool >= LINK_BUFFER) begin
        credit_pool = LINK_BUFFER;
      end else begin
        credit_pool++;
      end
    end

    // receiver: drop everything while the link is down, regrant the buffer once up
    if (!link_now) begin
      rx_link_seen = 1'b0;
      rx_to_grant  = 0;
      rx_buffer    = 0;
    end else if (!rx_link_seen) begin
      rx_link_seen     = 1'b1;
      rx_to_grant      = LINK_BUFFER;
      rx_buffer        = 0;
      granted_since_up = 0;
      first_beat_cycle = -1;
    end
    if (rx_buffer > 0 && (rx_drain_pct >= 100 || int'(rand_link() % 100) < rx_drain_pct)) begin
      rx_buffer--;
      rx_to_grant++;
    end
    drive_credit(link_now);

    // ingest
    drive_ingest(ready_now === 1'b1);

    // enable and BIST select hold ingest off
    enable_low_cycles = enable_shadow ? 0 : enable_low_cycles + 1;
    select_cycles     = select_shadow ? select_cycles + 1 : 0;
    if (core_up && ready_now === 1'b1 && enable_low_cycles > SIGNAL_SETTLE) begin
      fail("ingest_ready is high while CTRL.ENABLE is low");
    end
    if (core_up && ready_now === 1'b1 && select_cycles > SIGNAL_SETTLE) begin
      fail("ingest_ready is high while MBIST_CTRL.SELECT is high");
    end

    core_up_prev = core_up;
  end

  // With ENABLE high, SELECT low and light traffic to one destination, the
  // input buffer does not fill in the short time from a flush write until
  // FLUSH_PENDING falls, so a fall of ingest_ready while the port flops are
  // out of reset is a flush marker there
  always @(negedge clk) begin
    if (marker_watch && ports_sync && marker_ready && ingest_ready === 1'b0) begin
      marker_count++;
    end
    marker_ready = ports_sync && ingest_ready === 1'b1;
  end

  // ready must not follow valid within a cycle
  always @(negedge clk) begin
    #0.05;
    if (cycle >= 3 && ingest_ready !== ready_sampled) begin
      fail("ingest_ready changed after the inputs changed at the falling edge of clk");
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  always @(negedge hclk) begin
    if (cycle > 8 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave answered hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic ahb_idle_inputs();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = SIZE_WORD;
    ahb_hready = 1'b1;
    ahb_haddr  = 12'(rand_link());
  endtask

  task automatic ahb_note_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    if (hresetn && size == SIZE_WORD && addr[11:2] == ADDR_CTRL[11:2]) begin
      enable_shadow = data[0];
      if (data[1]) begin
        flush_opened();
      end
    end
  endtask

  // one transfer; aligned means the caller is already at a falling edge of hclk
  task automatic ahb_transfer(input bit aligned, input bit sel, input logic [1:0] trans, input bit ready,
                              input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata);
    if (!aligned) begin
      @(negedge hclk);
    end
    ahb_hsel   = sel;
    ahb_htrans = trans;
    ahb_hready = ready;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = size;
    @(negedge hclk);
    ahb_idle_inputs();
    ahb_hwdata = write ? wdata : rand_link();
    #0.8;
    rdata = ahb_hrdata;
    @(posedge hclk);
    if (sel && trans[1] && ready && write) begin
      ahb_note_write(addr, wdata, size);
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b1, addr, data, SIZE_WORD, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, addr, 32'h0, SIZE_WORD, data);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
    end
  endtask

  // write then read back to back, so the read's address phase meets the write's data phase
  task automatic ahb_write_read(input logic [11:0] waddr, input logic [31:0] wdata,
                                input logic [11:0] raddr, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hready = 1'b1;
    ahb_hwrite = 1'b1;
    ahb_haddr  = waddr;
    ahb_hsize  = SIZE_WORD;
    @(negedge hclk);
    ahb_hwdata = wdata;
    ahb_hwrite = 1'b0;
    ahb_haddr  = raddr;
    @(posedge hclk);
    ahb_note_write(waddr, wdata, SIZE_WORD);
    @(negedge hclk);
    ahb_idle_inputs();
    ahb_hwdata = rand_link();
    #0.8;
    rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  // count history
  always @(posedge hclk) begin
    in_history[hclk_cycle % HCLK_HISTORY]   = cnt_in;
    out_history[hclk_cycle % HCLK_HISTORY]  = cnt_out;
    busy_history[hclk_cycle % HCLK_HISTORY] = outstanding;
    hclk_cycle++;
  end

  task automatic hclk_wait(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // values of the clk domain are at most 32 hclk cycles old
  task automatic settle();
    hclk_wait(48);
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================

  function automatic void flush_opened();
    if (flush_count >= MAX_FLUSHES) begin
      return;
    end
    for (int d = 0; d < 64; d++) begin
      flush_low[flush_count][d]  = dest_arrivals[d];
      flush_high[flush_count][d] = 32'h7FFF_FFFF;
    end
    flush_closed[flush_count] = 1'b0;
    flush_count++;
  endfunction

  function automatic void flush_marker_in();
    for (int f = 0; f < flush_count; f++) begin
      if (!flush_closed[f]) begin
        flush_closed[f] = 1'b1;
        for (int d = 0; d < 64; d++) begin
          flush_high[f][d] = dest_arrivals[d];
        end
      end
    end
  endfunction

  task automatic wait_flush_marker(input int limit_hclk);
    logic [31:0] status;
    int          polls;
    polls = 0;
    ahb_read(ADDR_STATUS, status);
    while (status[2] && polls < limit_hclk / 2) begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end
    if (status[2]) begin
      fail($sformatf("STATUS.FLUSH_PENDING still high %0d hclk cycles after the flush write", limit_hclk));
    end else begin
      flush_marker_in();
    end
  endtask

  task automatic do_flush(input bit wait_marker);
    ahb_write(ADDR_CTRL, {30'h0, 1'b1, enable_shadow});
    if (wait_marker) begin
      wait_flush_marker(4000);
    end
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TLR:      return tms ? TLR    : RTI;
      RTI:      return tms ? SEL_DR : RTI;
      SEL_DR:   return tms ? SEL_IR : CAP_DR;
      CAP_DR:   return tms ? EX1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EX1_DR : SHIFT_DR;
      EX1_DR:   return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EX2_DR : PAUSE_DR;
      EX2_DR:   return tms ? UPD_DR : SHIFT_DR;
      UPD_DR:   return tms ? SEL_DR : RTI;
      SEL_IR:   return tms ? TLR    : CAP_IR;
      CAP_IR:   return tms ? EX1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EX1_IR : SHIFT_IR;
      EX1_IR:   return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EX2_IR : PAUSE_IR;
      EX2_IR:   return tms ? UPD_IR : SHIFT_IR;
      default:  return tms ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_state == CAP_DR) begin
        tap_capture_cycle <= cycle;
      end
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  always @(negedge tap_tck) begin
    if (tap_state == UPD_DR) begin
      tap_update_cycle = cycle;
    end
  end

  // TMS and TDI change after the falling edge; TDO is read just before the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #9.0;
    tdo = tap_tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tap_tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
    end
    @(posedge tap_tck);
    #1.0;
  endtask

  task automatic tap_logic_reset();
    bit ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit ignored;
    bit tdo;
    if (tap_state != RTI) begin
      fail($sformatf("TAP not in Run-Test/Idle before an IR scan (%s)", tap_state.name()));
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int bits, input logic [63:0] din, output logic [63:0] dout);
    bit ignored;
    bit tdo;
    if (tap_state != RTI) begin
      fail($sformatf("TAP not in Run-Test/Idle before a DR scan (%s)", tap_state.name()));
    end
    dout = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] dout;
    tap_dr(32, 64'h0, dout);
    if (dout[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read %08h, expected %08h", what, dout[31:0], IDCODE_VALUE));
    end
  endtask

  // SELECT takes effect at the falling TCK edge in Update-DR, before the scan ends
  task automatic mbist_ctrl(input bit select, input bit start);
    logic [63:0] dout;
    tap_load_ir(IR_MBIST_CTRL);
    fork
      tap_dr(2, {62'h0, start, select}, dout);
      begin
        wait (tap_state == UPD_DR);
        @(negedge tap_tck);
        select_shadow = select;
        if (select) begin
          bist_dirty = 1'b1;
        end
      end
    join
  endtask

  task automatic stop_tck();
    tck_run = 1'b0;
    #25.0;
  endtask

  // polls DONE with one-bit scans; returns the capture cycle of DONE = 1
  task automatic mbist_wait_done(input longint limit_cycles, output longint done_cycle, output bit done);
    logic [63:0] dout;
    longint      started;
    tap_load_ir(IR_MBIST_STATUS);
    started = cycle;
    done    = 1'b0;
    while (!done && cycle - started < limit_cycles) begin
      tap_dr(1, 64'h0, dout);
      done = dout[0];
    end
    done_cycle = tap_capture_cycle;
  endtask

  task automatic mbist_read_status(output logic [49:0] status);
    logic [63:0] dout;
    tap_load_ir(IR_MBIST_STATUS);
    tap_dr(50, 64'h0, dout);
    status = dout[49:0];
  endtask

  // DR scan that stops TCK low right after the falling edge in Update-DR;
  // gives the clk cycle of that edge
  task automatic tap_dr_stop_in_update(input int bits, input logic [63:0] din, output longint fall_cycle);
    bit ignored;
    if (tap_state != RTI) begin
      fail($sformatf("TAP not in Run-Test/Idle before a DR scan (%s)", tap_state.name()));
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, din[i], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);

    tck_run = 1'b0;
    @(negedge tap_tck);
    fall_cycle = cycle;
    tap_tms    = 1'b0;
  endtask

  // From Run-Test/Idle to Test-Logic-Reset with TMS high; TCK stops low
  // right after the falling edge in Test-Logic-Reset
  task automatic tap_stop_in_logic_reset(output longint fall_cycle);
    bit ignored;
    repeat (3) tap_step(1'b1, 1'b0, ignored);
    if (tap_state != TLR) begin
      fail($sformatf("TAP not in Test-Logic-Reset after three cycles with TMS high (%s)", tap_state.name()));
    end

    tck_run = 1'b0;
    @(negedge tap_tck);
    fall_cycle = cycle;
    tap_tms    = 1'b0;
  endtask

  // TCK runs again with TMS low, and the TAP ends in Run-Test/Idle
  task automatic tap_restart();
    bit ignored;
    tck_run = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // DONE read with one-bit scans must stay 0 until the given cycle
  task automatic expect_done_low(input longint until_cycle, input longint release_cycle, input string what);
    logic [63:0] dout;
    tap_load_ir(IR_MBIST_STATUS);
    while (cycle < until_cycle) begin
      tap_dr(1, 64'h0, dout);
      if (dout[0] !== 1'b0) begin
        fail($sformatf("%s: MBIST_STATUS.DONE reads 1 at Capture-DR %0d cycles after the core reset ended (no START edge since)",
                       what, tap_capture_cycle - release_cycle));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Sequences shared by the runs
  // ==========================================================================

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_link(input int limit);
    int waited;
    waited = 0;
    while (!rx_link_seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!rx_link_seen) begin
      fail($sformatf("egress_link_up not high %0d cycles after rst_n rose", limit));
    end
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
  endtask

  // rst_n low for the given number of clk edges
  task automatic core_reset_pulse(input int edges, output longint release_cycle);
    core_reset_assert();
    clk_wait(edges - 1);
    core_reset_release();
    release_cycle = cycle;
  endtask

  // TRST is driven high and then low at power-up, because a level held from time 0
  // gives the asynchronous TAP reset no edge in a two-state simulator
  task automatic bring_up(input bit tap_used, input bit enable);
    rst_n         = 1'b0;
    hresetn       = 1'b0;
    #0.5;
    tap_trst_n    = 1'b0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    egress_credit = 1'b0;
    ingest_valid  = 1'b0;
    ingest_lanes  = 4'b0000;
    ingest_key    = '0;
    ingest_handle = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    ahb_hwdata    = 32'h0;
    ahb_idle_inputs();
    crc_self_test();
    clk_wait(12);
    @(negedge hclk);
    hresetn = 1'b1;
    core_reset_release();
    if (tap_used) begin
      #7.7;
      tap_trst_n = 1'b1;
      tck_run    = 1'b1;
    end
    wait_link(16);
    if (enable) begin
      ahb_write(ADDR_CTRL, 32'h1);
    end
  endtask

  task automatic traffic_random(input logic [63:0] mask, input bit random_lanes);
    gen_mode     = GEN_RANDOM;
    dest_mask    = mask;
    lanes_random = random_lanes;
    ingest_on    = 1'b1;
  endtask

  task automatic stop_ingest(input int limit);
    int waited;
    ingest_on = 1'b0;
    waited    = 0;
    while (beat_valid && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (beat_valid) begin
      fail($sformatf("ingest beat not taken within %0d cycles", limit));
    end
  endtask

  task automatic wait_queue_sent(input int limit);
    int waited;
    waited = 0;
    while ((key_queue.size() != 0 || beat_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (key_queue.size() != 0 || beat_valid) begin
      fail($sformatf("ingest did not take the prepared tags within %0d cycles (%0d left)", limit, key_queue.size()));
    end
  endtask

  // While the prepared tags of one slice go in, they pass the ingest
  // registers of the slices ahead of it in its row. The other slices hold
  // no tag of their own, so their STATUS.SLICE_BUSY bits stay low
  // (interface specification, section 5.2: a slice is busy only with tags
  // of its own destinations).
  task automatic wait_queue_sent_quiet(input int slice, input int limit);
    logic [31:0] status;
    longint      start;
    int          reads;
    start = cycle;
    reads = 0;
    while ((key_queue.size() != 0 || beat_valid) && cycle - start < limit) begin
      ahb_read(ADDR_STATUS, status);
      reads++;
      if ((status[ST_SLICE_BUSY +: 8] & ~(8'(1) << slice)) != 8'h00) begin
        fail($sformatf("slice %0d alone: STATUS.SLICE_BUSY %02h during its ingest, other slices hold no tag",
                       slice, status[ST_SLICE_BUSY +: 8]));
      end
    end
    if (key_queue.size() != 0 || beat_valid) begin
      fail($sformatf("ingest did not take the prepared tags within %0d cycles (%0d left)", limit, key_queue.size()));
    end
    if (reads < 4) begin
      fail($sformatf("slice %0d alone: only %0d STATUS reads during ingest", slice, reads));
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (outstanding != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != 0) begin
      fail($sformatf("deadlock or lost tags: %0d tags taken at ingest have not left %0d cycles later", outstanding, limit));
    end
    clk_wait(16);
    for (int d = 0; d < 64; d++) begin
      if (run_open[d]) begin
        fail($sformatf("dest %0d: run has no last beat after the drain", d));
      end
    end
  endtask

  // tags taken before the cycle given must all leave without a further flush
  task automatic wait_taken_before_out(input longint cutoff, input int limit);
    int waited;
    int left;
    waited = 0;
    left   = 1;
    while (left != 0 && waited <= limit) begin
      left = 0;
      for (int h = 0; h < tags_issued; h++) begin
        if (tag_state[h] == TAG_INSIDE && tag_time[h] <= cutoff) begin
          left++;
        end
      end
      if (left != 0) begin
        clk_wait(100);
        waited += 100;
      end
    end
    if (left != 0) begin
      fail($sformatf("%0d tags taken before the flush write have not left %0d cycles after it", left, limit));
    end
  endtask

  // Slices that hold a tag which has not left at egress. STATUS.SLICE_BUSY
  // shows exactly this only while the router and the egress FIFOs are empty,
  // once ingest has settled and the link drains.
  function automatic logic [7:0] slices_holding();
    logic [7:0] holding;
    holding = '0;
    for (int h = 0; h < tags_issued; h++) begin
      if (tag_state[h] == TAG_INSIDE) begin
        holding[tag_dest[h][5:3]] = 1'b1;
      end
    end
    return holding;
  endfunction

  task automatic check_registers(input string what);
    logic [31:0] expected;
    settle();
    expected = ST_CORE_READY | ST_LINK_UP | (credit_error_expected ? ST_CREDIT_ERROR : 32'h0) | (outstanding != 0 ? ST_BUSY : 32'h0) |
               (32'(slices_holding()) << ST_SLICE_BUSY);
    ahb_expect(ADDR_STATUS, expected, 32'hFFFF_FFFF, {what, ": STATUS"});
    ahb_expect(ADDR_TAGS_IN, cnt_in[31:0], 32'hFFFF_FFFF, {what, ": TAGS_IN"});
    ahb_expect(ADDR_TAGS_OUT, cnt_out[31:0], 32'hFFFF_FFFF, {what, ": TAGS_OUT"});
    ahb_expect(ADDR_RUNS_OUT, cnt_runs[31:0], 32'hFFFF_FFFF, {what, ": RUNS_OUT"});
  endtask

  task automatic final_drain(input int limit, input string what);
    stop_ingest(limit);
    do_flush(1'b1);
    wait_drained(limit);
    check_registers(what);
  endtask

  task automatic read_seal(output logic [31:0] seal, output logic [31:0] seal_wait);
    ahb_read(ADDR_SEAL_MAX, seal);
    ahb_read(ADDR_SEAL_WAIT, seal_wait);
    if (seal[31:12] != 0 || seal_wait[31:12] != 0) begin
      fail($sformatf("SEAL_MAX %08h or SEAL_WAIT_MAX %08h has bits above bit 11", seal, seal_wait));
    end
  endtask

  task automatic count_runs(input int from, input int dest, input int length, output int found);
    found = 0;
    for (int r = from; r < done_run_dest.size(); r++) begin
      if (done_run_dest[r] == dest && done_run_len[r] == length) begin
        found++;
      end
    end
  endtask

  task automatic push_keys(input logic [31:0] key, input int count);
    for (int i = 0; i < count; i++) begin
      key_queue.push_back(key);
    end
  endtask

  task automatic push_dest(input logic [5:0] dest, input int count);
    for (int i = 0; i < count; i++) begin
      key_queue.push_back(key_for_dest(dest));
    end
  endtask

  // Fewest cycles a run of this length can spend in merge: every pass moves
  // each two-tag unit once, and a run of G groups takes ceil(log2 G) passes
  function automatic int merge_floor(input int length);
    int groups;
    int passes;
    groups = (length + 7) / 8;
    passes = 1;
    while ((1 << passes) < groups) begin
      passes++;
    end
    return passes * ((length + 1) / 2);
  endfunction

  // The prepared tags go in, one full beat a cycle, and ingest stops
  task automatic send_queue(input int limit);
    gen_mode     = GEN_QUEUE;
    lanes_random = 1'b0;
    ingest_on    = 1'b1;
    wait_queue_sent(limit);
    ingest_on = 1'b0;
  endtask

  // Core reset with an empty key queue, and the link up again
  task automatic restart_core();
    core_reset_assert();
    clk_wait(20);
    core_reset_release();
    wait_link(16);
    key_queue.delete();
  endtask

  // One slice alone after a core reset: every destination of the slice gets
  // the same number of tags, and one flush seals all eight runs at once. The
  // merger takes them one by one, so the last waits for seven merges. A late
  // run sealed while the last of them still waits must not shorten its wait.
  task automatic slice_alone(input int slice, input int length, input int seal_limit, input int late_cycles,
                             input int regress_limit);
    logic [31:0] seal;
    logic [31:0] seal_wait;
    int          floor_cycles;

    restart_core();
    for (int i = 0; i < 8; i++) begin
      push_dest(6'(8 * slice + i), length);
    end
    shuffle_queue();
    gen_mode     = GEN_QUEUE;
    lanes_random = 1'b0;
    ingest_on    = 1'b1;
    wait_queue_sent_quiet(slice, 4000);
    ingest_on = 1'b0;
    do_flush(1'b1);
    if (late_cycles > 0) begin
      clk_wait(late_cycles);
      push_dest(6'(8 * slice), 1);
      ingest_on = 1'b1;
      wait_queue_sent(200);
      ingest_on = 1'b0;
      do_flush(1'b1);
    end
    wait_drained(20000);
    settle();

    read_seal(seal, seal_wait);
    floor_cycles = merge_floor(length);
    if (seal[11:0] < floor_cycles || seal[11:0] > seal_limit) begin
      fail($sformatf("slice %0d alone, eight runs of %0d tags: SEAL_MAX is %0d, expected %0d to %0d",
                     slice, length, seal[11:0], floor_cycles, seal_limit));
    end
    // Regression bound of the specification's section 6.1: the measured
    // figure plus four cycles, so that a lost overlap between passes or a
    // pipeline stall at each merge end, not only at each pass end, shows
    if (regress_limit > 0 && seal[11:0] > regress_limit) begin
      fail($sformatf("slice %0d alone, eight runs of %0d tags: SEAL_MAX is %0d, over the regression bound of %0d",
                     slice, length, seal[11:0], regress_limit));
    end
    // The eight seals take a few cycles, so both bounds leave 16, and the
    // upper one allows 8 cycles between one run's end and the next take
    if (seal_wait[11:0] < 7 * floor_cycles - 16) begin
      fail($sformatf("slice %0d alone, eight runs of %0d tags: SEAL_WAIT_MAX is %0d, but the last run waits for seven merges of at least %0d cycles",
                     slice, length, seal_wait[11:0], floor_cycles));
    end
    if (seal_wait[11:0] > 7 * (seal[11:0] + 8) + 16) begin
      fail($sformatf("slice %0d alone, eight runs of %0d tags: SEAL_WAIT_MAX is %0d, more than seven merges of at most %0d cycles (SEAL_MAX)",
                     slice, length, seal_wait[11:0], seal[11:0]));
    end
    $display("slice %0d alone, eight runs of %0d tags: SEAL_MAX %0d, SEAL_WAIT_MAX %0d", slice, length, seal[11:0], seal_wait[11:0]);
  endtask

  // ==========================================================================
  // Run: throughput workload
  // ==========================================================================

  task automatic test_workload();
    int          warmup;
    int          window;
    longint      start_cycle;
    longint      start_taken;
    realtime     start_ns;
    real         rate;
    logic [31:0] seal;
    logic [31:0] seal_wait;
    logic [49:0] status;
    longint      bist_start;
    longint      done_cycle;
    bit          done;
    bit          ignored;

    warmup = 6000;
    window = 12000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    watchdog_ns = (warmup + window + 40000) * clk_period_ns + 20000.0;

    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;
    traffic_random('1, 1'b0);
    clk_wait(warmup);

    start_cycle = cycle;
    start_taken = taken_total;
    start_ns    = $realtime;
    clk_wait(window);
    rate = real'(taken_total - start_taken) / real'(cycle - start_cycle);
    $display("FIGURE tags_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    final_drain(20000, "workload");
    read_seal(seal, seal_wait);
    $display("FIGURE seal_cycles %0d", seal[11:0]);
    $display("FIGURE seal_wait_cycles %0d", seal_wait[11:0]);
    if (seal[11:0] > 320) begin
      fail($sformatf("SEAL_MAX is %0d cycles, limit 320", seal[11:0]));
    end
    if (seal[11:0] < 64) begin
      fail($sformatf("SEAL_MAX is %0d cycles, but a 128-tag run leaves a slice at two tags per cycle at most", seal[11:0]));
    end

    // Seal maxima of each slice alone. The 127-tag runs merge with no ingest
    // beside them but one tag, so they stay within the 296-cycle seal budget,
    // and within the 278-cycle regression bound of the measured figure.
    for (int slice = 0; slice < 8; slice++) begin
      slice_alone(slice, 32, 320, 0, 0);
    end
    slice_alone(2, 127, 296, 1400, 278);

    // memory BIST of the drained core; the run ends without functional use
    tap_trst_n = 1'b1;
    tck_run    = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
    mbist_ctrl(1'b1, 1'b0);
    mbist_ctrl(1'b1, 1'b1);
    bist_start = tap_update_cycle;
    mbist_wait_done(40000, done_cycle, done);
    if (!done) begin
      fail("MBIST_STATUS.DONE not set 40000 cycles after START");
    end else if (done_cycle - bist_start < MBIST_MIN_CYCLES || done_cycle - bist_start > 30000) begin
      fail($sformatf("MBIST DONE after %0d core cycles, expected %0d to 30000", done_cycle - bist_start, MBIST_MIN_CYCLES));
    end
    mbist_read_status(status);
    if (status[0] !== 1'b1 || status[49:1] !== '0) begin
      fail($sformatf("MBIST_STATUS %013h after BIST of the drained core, expected DONE alone", status));
    end
  endtask

  // ==========================================================================
  // Run: cold start, then all eight destinations of slice 5 flushed at 127
  // ==========================================================================

  task automatic test_cold_flush();
    int          per_dest [8];
    int          filled;
    logic [31:0] key;
    logic [5:0]  d;
    logic [63:0] others;
    int          first_run;
    int          found;
    logic [31:0] seal;
    logic [31:0] seal_wait;

    watchdog_ns = 60000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;

    // random keys in order; slice 5 keeps exactly 127 per destination
    for (int i = 0; i < 8; i++) begin
      per_dest[i] = 0;
    end
    filled = 0;
    key_queue.delete();
    while (filled < 8) begin
      key = rand_key();
      d   = dest_of(key);
      if (d[5:3] == 3'd5) begin
        if (per_dest[d[2:0]] < 127) begin
          key_queue.push_back(key);
          per_dest[d[2:0]]++;
          if (per_dest[d[2:0]] == 127) begin
            filled++;
          end
        end
      end else begin
        key_queue.push_back(key);
      end
    end
    $display("cold_flush: %0d tags before the flush, 1016 of them to slice 5", key_queue.size());

    gen_mode     = GEN_QUEUE;
    lanes_random = 1'b0;
    ingest_on    = 1'b1;
    wait_queue_sent(20000);

    // flush in mid-traffic; slice 5 gets nothing until the marker is in
    others = ~(64'hFF << 40);
    traffic_random(others, 1'b0);
    first_run = done_run_dest.size();
    do_flush(1'b1);
    traffic_random('1, 1'b0);
    clk_wait(4000);

    final_drain(30000, "cold_flush");
    for (int i = 0; i < 8; i++) begin
      found = 0;
      for (int r = first_run; r < done_run_dest.size(); r++) begin
        if (done_run_dest[r] == 40 + i && done_run_low[r] == 0 && done_run_len[r] == 127) begin
          found++;
        end
      end
      if (found != 1) begin
        fail($sformatf("dest %0d: no run of its first 127 tags after the flush", 40 + i));
      end
    end
    read_seal(seal, seal_wait);
    $display("FIGURE seal_cycles %0d", seal[11:0]);
    $display("FIGURE seal_wait_cycles %0d", seal_wait[11:0]);
    if (seal[11:0] > 320) begin
      fail($sformatf("SEAL_MAX is %0d cycles, limit 320", seal[11:0]));
    end
    if (seal[11:0] < 64) begin
      fail($sformatf("SEAL_MAX is %0d cycles, but a 127-tag run leaves a slice at two tags per cycle at most", seal[11:0]));
    end
    // the eighth flushed run of slice 5 waits for seven runs of at least 64 cycles each
    if (seal_wait[11:0] < 448) begin
      fail($sformatf("SEAL_WAIT_MAX is %0d cycles, but eight runs sealed at once by a flush wait at least 448", seal_wait[11:0]));
    end
  endtask

  // ==========================================================================
  // Run: every tag to the slices of column 3
  // ==========================================================================

  task automatic test_column3();
    logic [63:0] mask;
    longint      start_cycle;
    longint      start_taken;
    real         rate;

    watchdog_ns = 40000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;
    mask = {8'hFF, 24'h0, 8'hFF, 24'h0};
    traffic_random(mask, 1'b0);

    // first tags fill the open runs only, so the router credits set the rate
    clk_wait(20);
    start_cycle = cycle;
    start_taken = taken_total;
    clk_wait(500);
    rate = real'(taken_total - start_taken) / real'(cycle - start_cycle);
    $display("FIGURE column3_tags_per_cycle %0.3f", rate);

    clk_wait(4000);
    lanes_random = 1'b1;
    clk_wait(2000);
    final_drain(30000, "column3");
    for (int d = 0; d < 64; d++) begin
      if (!mask[d] && dest_arrivals[d] != 0) begin
        fail($sformatf("bench sent tags to dest %0d outside column 3", d));
      end
    end
  endtask

  // ==========================================================================
  // Run: credit link, starvation and link state
  // ==========================================================================

  task automatic test_credit_link();
    longint      beats_before;
    int          waited;

    watchdog_ns = 60000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 0;

    // whole buffer granted from a cold start, then one credit too many
    clk_wait(80);
    if (credit_pool != LINK_BUFFER || granted_since_up != LINK_BUFFER) begin
      fail($sformatf("receiver granted %0d credits, sender model holds %0d", granted_since_up, credit_pool));
    end
    if (beats_total != 0) begin
      fail("egress beat before any tag was taken");
    end
    settle();
    ahb_expect(ADDR_STATUS, ST_CORE_READY | ST_LINK_UP, 32'hFFFF_FFFF, "64 credits granted: STATUS");
    @(posedge clk);
    extra_credit = 1'b1;
    clk_wait(4);
    settle();
    ahb_expect(ADDR_STATUS, ST_CORE_READY | ST_LINK_UP | ST_CREDIT_ERROR, 32'hFFFF_FFFF, "65th credit: STATUS");

    // no credit comes back: exactly 64 beats may leave
    traffic_random('1, 1'b0);
    beats_before = beats_total;
    waited = 0;
    while (beats_total - beats_before < 64 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (first_beat_cycle >= 0 && granted_at_first != LINK_BUFFER) begin
      fail($sformatf("first beat came after %0d granted credits, expected the full grant of 64 first", granted_at_first));
    end
    clk_wait(1500);
    if (beats_total - beats_before != 64) begin
      fail($sformatf("sender sent %0d beats on 64 credits with runs waiting", beats_total - beats_before));
    end

    // single credits to a starved sender: credit-to-beat limit
    for (int i = 0; i < 6; i++) begin
      clk_wait(40 + 7 * i);
      probe_request = 1'b1;
      clk_wait(8);
    end
    if (probe_count != 6) begin
      fail($sformatf("%0d of 6 credit probes were answered", probe_count));
    end

    // credits return with gaps, then at once
    rx_drain_pct = 40;
    clk_wait(3000);
    rx_drain_pct = 100;
    clk_wait(1000);
    stop_ingest(20000);
    do_flush(1'b1);
    wait_drained(30000);
    check_registers("credit_link after starvation");

    // core reset clears CREDIT_ERROR; pulses while the link is down are ignored
    rx_noise = 1'b1;
    core_reset_assert();
    clk_wait(60);
    core_reset_release();
    wait_link(16);
    rx_noise     = 1'b0;
    rx_drain_pct = 0;
    clk_wait(80);
    settle();
    ahb_expect(ADDR_STATUS, ST_CORE_READY | ST_LINK_UP, 32'hFFFF_FFFF, "regrant after core reset: STATUS");
    traffic_random('1, 1'b1);
    beats_before = beats_total;
    waited = 0;
    while (beats_total - beats_before < 64 && waited < 9000) begin
      @(posedge clk);
      waited++;
    end
    clk_wait(500);
    if (beats_total - beats_before != 64) begin
      fail($sformatf("after core reset the sender sent %0d beats on a grant of 64", beats_total - beats_before));
    end
    rx_drain_pct = 70;
    clk_wait(2000);
    rx_drain_pct = 100;
    final_drain(30000, "credit_link");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic test_reset_core();
    longint      release_cycle;
    longint      beats_before;
    int          waited;
    logic [31:0] data;

    watchdog_ns = 60000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;
    rx_noise     = 1'b1;
    traffic_random('1, 1'b0);
    clk_wait(3500);

    // reset while runs stream and the sender holds credits
    core_reset_assert();
    clk_wait(2);
    @(negedge clk);
    if (egress_link_up !== 1'b1) begin
      fail("egress_link_up fell before the third edge after rst_n fell");
    end
    @(negedge clk);
    if (ingest_ready !== 1'b0 || egress_link_up !== 1'b0 || egress_valid !== 1'b0) begin
      fail("ingest_ready, egress_link_up or egress_valid still high three edges after rst_n fell");
    end
    clk_wait(110);
    ahb_expect(ADDR_STATUS, 32'h0, ~ST_FLUSH_PENDING, "in core reset: STATUS");
    ahb_expect(ADDR_TAGS_IN, 32'h0, 32'hFFFF_FFFF, "in core reset: TAGS_IN");
    ahb_expect(ADDR_TAGS_OUT, 32'h0, 32'hFFFF_FFFF, "in core reset: TAGS_OUT");
    ahb_expect(ADDR_RUNS_OUT, 32'h0, 32'hFFFF_FFFF, "in core reset: RUNS_OUT");
    ahb_expect(ADDR_SEAL_MAX, 32'h0, 32'hFFFF_FFFF, "in core reset: SEAL_MAX");
    ahb_expect(ADDR_SEAL_WAIT, 32'h0, 32'hFFFF_FFFF, "in core reset: SEAL_WAIT_MAX");
    ahb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "in core reset: CTRL");
    ahb_write(ADDR_CTRL, 32'h1);
    first_take_cycle = -1;
    @(posedge clk);
    rx_drain_pct = 0;
    core_reset_release();
    release_cycle = cycle;
    clk_wait(2);
    @(negedge clk);
    if (ingest_ready !== 1'b0 || egress_link_up !== 1'b0) begin
      fail("ingest_ready or egress_link_up rose before the third edge after rst_n rose");
    end
    @(negedge clk);
    if (ingest_ready !== 1'b1 || egress_link_up !== 1'b1) begin
      fail("ingest_ready or egress_link_up not high at the third edge after rst_n rose (CTRL.ENABLE kept)");
    end
    wait_link(16);
    clk_wait(12);

    // the held beat is taken at the edge at which the core leaves reset
    if (first_take_cycle != release_cycle + 4) begin
      fail($sformatf("held ingest beat taken at edge %0d after rst_n rose, expected at the fourth", first_take_cycle - release_cycle));
    end else begin
      $display("reset_core: held beat taken %0d edges after rst_n rose", first_take_cycle - release_cycle);
    end

    // the grant starts in the first cycle of link up, so exactly 64 beats may leave
    beats_before = beats_total;
    waited = 0;
    while (beats_total - beats_before < 64 && waited < 9000) begin
      @(posedge clk);
      waited++;
    end
    clk_wait(600);
    if (beats_total - beats_before != 64) begin
      fail($sformatf("after core reset the sender sent %0d beats on a grant of 64", beats_total - beats_before));
    end

    // reset while the sender holds no credit and ingest is backed up
    clk_wait(1500);
    core_reset_assert();
    clk_wait(40);
    rx_drain_pct = 100;
    core_reset_release();
    wait_link(16);
    clk_wait(2500);

    // flush requested in reset, no tags after it: nothing is sent
    stop_ingest(20000);
    core_reset_assert();
    clk_wait(60);
    do_flush(1'b0);
    clk_wait(20);
    ahb_expect(ADDR_STATUS, ST_FLUSH_PENDING, 32'hFFFF_FFFF, "flush requested in core reset: STATUS");
    core_reset_release();
    wait_link(16);
    beats_before = beats_total;
    wait_flush_marker(2000);
    clk_wait(1000);
    if (beats_total != beats_before) begin
      fail($sformatf("%0d beats sent after a flush requested in core reset with no tags", beats_total - beats_before));
    end
    check_registers("reset_core after flush in reset");

    rx_noise = 1'b0;
    traffic_random('1, 1'b1);
    clk_wait(3000);
    final_drain(30000, "reset_core");
    ahb_read(ADDR_CTRL, data);
    if (data !== 32'h1) begin
      fail($sformatf("CTRL reads %08h after core resets, expected 00000001", data));
    end
  endtask

  // ==========================================================================
  // Run: AHB reset alone
  // ==========================================================================

  task automatic test_reset_ahb();
    logic [31:0] data;
    longint      taken_before;
    longint      firsts_before;

    watchdog_ns = 60000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;
    traffic_random('1, 1'b0);
    clk_wait(3200);

    // hresetn mid-traffic; a write in its first cycle re-enables ingest
    @(negedge hclk);
    hresetn       = 1'b0;
    enable_shadow = 1'b0;
    hclk_wait(20);
    taken_before = taken_total;
    hclk_wait(20);
    if (taken_total != taken_before) begin
      fail($sformatf("%0d tags taken while CTRL was held in reset", taken_total - taken_before));
    end
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, data);
    taken_before = taken_total;
    clk_wait(60);
    if (taken_total == taken_before) begin
      fail("ingest did not resume after a CTRL write in the first cycle after hresetn");
    end
    ahb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "write in the first cycle after hresetn: CTRL");
    clk_wait(1500);

    // long hresetn: no new merge starts; a write during reset is not taken
    @(negedge hclk);
    hresetn       = 1'b0;
    enable_shadow = 1'b0;
    ahb_transfer(1'b1, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, data);
    enable_shadow = 1'b0;
    clk_wait(1000);
    firsts_before = firsts_total;
    clk_wait(1500);
    if (firsts_total != firsts_before) begin
      fail($sformatf("%0d runs started at egress 1000 to 2500 cycles into hresetn", firsts_total - firsts_before));
    end
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_CTRL, 32'h0, SIZE_WORD, data);
    if (data !== 32'h0) begin
      fail($sformatf("CTRL reads %08h in the first cycle after hresetn, expected 0 (write during reset not taken)", data));
    end
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after hresetn: ID");
    ahb_write(ADDR_CTRL, 32'h1);
    clk_wait(2000);
    final_drain(30000, "reset_ahb");
  endtask

  // ==========================================================================
  // Run: TAP reset alone
  // ==========================================================================

  task automatic test_reset_tap();
    logic [63:0] dout;
    logic [49:0] status;
    bit          ignored;

    watchdog_ns = 80000.0;
    bring_up(1'b1, 1'b1);
    rx_drain_pct = 100;
    traffic_random('1, 1'b0);
    tap_logic_reset();
    tap_expect_idcode("after Test-Logic-Reset");

    // TRST in the middle of an IDCODE shift, TCK running
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 12; i++) begin
      tap_step(1'b0, 1'b1, ignored);
    end
    #3.3;
    tap_trst_n = 1'b0;
    #45.0;
    tap_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
    tap_expect_idcode("first access after TRST");

    // TRST with TCK stopped resets the instruction register
    tap_load_ir(IR_BYPASS);
    stop_tck();
    #100.0;
    tap_trst_n = 1'b0;
    #50.0;
    tap_trst_n = 1'b1;
    #100.0;
    tck_run = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
    tap_expect_idcode("TRST with TCK stopped");
    clk_wait(2000);

    // TRST with TCK stopped ends a BIST and returns the banks
    final_drain(30000, "reset_tap before BIST");
    mbist_ctrl(1'b1, 1'b0);
    clk_wait(40);
    if (ingest_ready !== 1'b0) begin
      fail("ingest_ready high with MBIST_CTRL.SELECT set");
    end
    mbist_ctrl(1'b1, 1'b1);
    clk_wait(1000);
    stop_tck();
    tap_trst_n = 1'b0;
    select_shadow = 1'b0;
    #50.0;
    tap_trst_n = 1'b1;
    clk_wait(40);
    if (ingest_ready !== 1'b1) begin
      fail("ingest_ready still low 40 cycles after TRST with TCK stopped (MBIST_CTRL.SELECT not cleared)");
    end
    #100.0;
    tck_run = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
    tap_load_ir(IR_MBIST_CTRL);
    tap_dr(2, 64'h0, dout);
    if (dout[1:0] !== 2'b00) begin
      fail($sformatf("MBIST_CTRL captures %02b after TRST with TCK stopped, expected 00", dout[1:0]));
    end
    clk_wait(8000);
    mbist_read_status(status);
    if (status[0] !== 1'b0) begin
      fail("MBIST_STATUS.DONE rose although TRST stopped the BIST");
    end

    // core reset before functional use, then traffic again
    core_reset_assert();
    clk_wait(20);
    core_reset_release();
    wait_link(16);
    traffic_random('1, 1'b0);
    clk_wait(3500);
    final_drain(30000, "reset_tap");
  endtask

  // ==========================================================================
  // Run: AHB registers
  // ==========================================================================

  task automatic test_ahb_regs();
    logic [31:0] data;
    logic [31:0] seal;
    logic [31:0] seal_wait;
    logic [11:0] unmapped [7];
    longint      beats_before;

    watchdog_ns = 50000.0;
    bring_up(1'b0, 1'b0);
    rx_drain_pct = 100;
    settle();

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    ahb_expect(ADDR_STATUS, ST_CORE_READY | ST_LINK_UP, 32'hFFFF_FFFF, "STATUS after reset");
    ahb_expect(ADDR_TAGS_IN, 32'h0, 32'hFFFF_FFFF, "TAGS_IN after reset");
    ahb_expect(ADDR_TAGS_OUT, 32'h0, 32'hFFFF_FFFF, "TAGS_OUT after reset");
    ahb_expect(ADDR_RUNS_OUT, 32'h0, 32'hFFFF_FFFF, "RUNS_OUT after reset");
    ahb_expect(ADDR_SEAL_MAX, 32'h0, 32'hFFFF_FFFF, "SEAL_MAX after reset");
    ahb_expect(ADDR_SEAL_WAIT, 32'h0, 32'hFFFF_FFFF, "SEAL_WAIT_MAX after reset");
    if (ingest_ready !== 1'b0) begin
      fail("ingest_ready high with CTRL.ENABLE low after reset");
    end

    // unmapped addresses read zero and ignore writes; read-only registers ignore writes
    unmapped = '{12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_TAGS_IN, 32'h1234_5678);
    ahb_write(ADDR_SEAL_MAX, 32'h0000_0FFF);
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    ahb_expect(ADDR_STATUS, ST_CORE_READY | ST_LINK_UP, 32'hFFFF_FFFF, "STATUS after a write");
    ahb_expect(ADDR_TAGS_IN, 32'h0, 32'hFFFF_FFFF, "TAGS_IN after a write");
    ahb_expect(ADDR_SEAL_MAX, 32'h0, 32'hFFFF_FFFF, "SEAL_MAX after a write");
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes elsewhere");

    // sizes other than word: reads give the whole word, writes are ignored
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_ID, 32'h0, SIZE_BYTE, data);
    if (data !== ID_VALUE) fail($sformatf("byte read of ID gave %08h", data));
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_ID + 12'h3, 32'h0, SIZE_BYTE, data);
    if (data !== ID_VALUE) fail($sformatf("byte read of ID at offset 3 gave %08h", data));
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_ID + 12'h2, 32'h0, SIZE_HALF, data);
    if (data !== ID_VALUE) fail($sformatf("halfword read of ID at offset 2 gave %08h", data));
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_CTRL, 32'h0000_0001, SIZE_BYTE, data);
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_CTRL, 32'h0000_0001, SIZE_HALF, data);
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_CTRL, 32'h0000_0001, 3'b011, data);
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after byte, halfword and doubleword writes");

    // transfers that are not taken
    ahb_transfer(1'b0, 1'b0, HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, data);
    ahb_transfer(1'b0, 1'b1, HTRANS_IDLE, 1'b1, 1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, data);
    ahb_transfer(1'b0, 1'b1, HTRANS_BUSY, 1'b1, 1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, data);
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, 1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, data);
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after transfers with hsel, htrans[1] or hready low");
    clk_wait(40);
    if (ingest_ready !== 1'b0) begin
      fail("ingest_ready high although no ENABLE write was taken");
    end

    // back-to-back write and read; SEQ is taken like NONSEQ
    ahb_write_read(ADDR_CTRL, 32'h1, ADDR_CTRL, data);
    if (data !== 32'h1) fail($sformatf("read right after the write of CTRL gave %08h", data));
    ahb_transfer(1'b0, 1'b1, HTRANS_SEQ, 1'b1, 1'b0, ADDR_ID, 32'h0, SIZE_WORD, data);
    if (data !== ID_VALUE) fail($sformatf("SEQ read of ID gave %08h", data));
    clk_wait(40);
    if (ingest_ready !== 1'b1) begin
      fail("ingest_ready low 40 cycles after CTRL.ENABLE was set on an idle core");
    end
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing all ones (FLUSH reads 0)");
    wait_flush_marker(2000);

    // tags held in open runs keep BUSY high and the counters exact
    key_queue.delete();
    for (int i = 0; i < 1000; i++) begin
      key_queue.push_back(rand_key());
    end
    gen_mode     = GEN_QUEUE;
    lanes_random = 1'b1;
    ingest_on    = 1'b1;
    wait_queue_sent(5000);
    clk_wait(200);
    check_registers("1000 tags in open runs");

    // ENABLE low: ingest stops; a flush is carried out but no merge starts
    ahb_write(ADDR_CTRL, 32'h0);
    clk_wait(40);
    if (ingest_ready !== 1'b0) begin
      fail("ingest_ready high 40 cycles after CTRL.ENABLE was cleared");
    end
    beats_before = beats_total;
    do_flush(1'b1);
    clk_wait(2000);
    if (beats_total != beats_before) begin
      fail($sformatf("%0d beats sent while CTRL.ENABLE was low with no run in merge", beats_total - beats_before));
    end
    ahb_expect(ADDR_STATUS, ST_CORE_READY | ST_LINK_UP | ST_BUSY | (32'(slices_holding()) << ST_SLICE_BUSY), 32'hFFFF_FFFF,
               "sealed runs waiting with ENABLE low: STATUS");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_drained(20000);
    check_registers("after the flush with ENABLE low");
    read_seal(seal, seal_wait);
    $display("ahb_regs: SEAL_MAX %0d, SEAL_WAIT_MAX %0d", seal[11:0], seal_wait[11:0]);
    if (seal[11:0] == 0 || seal[11:0] > 320) begin
      fail($sformatf("SEAL_MAX is %0d after short runs were merged", seal[11:0]));
    end
    if (seal_wait[11:0] < 1500) begin
      fail($sformatf("SEAL_WAIT_MAX is %0d, but runs sealed with ENABLE low waited over 2000 cycles", seal_wait[11:0]));
    end
    ahb_transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_SEAL_WAIT + 12'h1, 32'h0, SIZE_BYTE, data);
    if (data !== seal_wait) fail($sformatf("byte read of SEAL_WAIT_MAX gave %08h, word read %08h", data, seal_wait));

    // flush with nothing open; two flush writes in a row merge
    beats_before = beats_total;
    do_flush(1'b0);
    do_flush(1'b1);
    clk_wait(800);
    if (beats_total != beats_before) begin
      fail($sformatf("%0d beats sent by a flush with no open tags", beats_total - beats_before));
    end

    // one open run in slice 5: SLICE_BUSY shows that slice alone
    key_queue.delete();
    push_dest(6'd42, 20);
    send_queue(2000);
    clk_wait(200);
    if (slices_holding() != 8'h20) begin
      fail($sformatf("bench holds tags of slices %02h, expected slice 5 alone", slices_holding()));
    end
    check_registers("20 tags of slice 5 in an open run");
    do_flush(1'b1);
    wait_drained(20000);
    check_registers("ahb_regs end");
  endtask

  // ==========================================================================
  // Run: TAP, IDCODE, BYPASS and MBIST
  // ==========================================================================

  task automatic test_tap_mbist();
    logic [63:0] dout;
    logic [3:0]  captured;
    logic [49:0] status;
    logic [15:0] pattern;
    longint      start_cycle;
    longint      done_cycle;
    bit          done;
    bit          ignored;

    watchdog_ns = 120000.0;
    bring_up(1'b1, 1'b1);
    rx_drain_pct = 100;

    // IDCODE after reset, Capture-IR value
    tap_step(1'b0, 1'b0, ignored);
    tap_expect_idcode("IDCODE after TRST");
    tap_logic_reset();
    tap_expect_idcode("IDCODE after Test-Logic-Reset");
    tap_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %04b, expected 0001", captured));
    tap_expect_idcode("IDCODE instruction");

    // BYPASS and codes that select it
    pattern = 16'hB38D;
    // one bypass stage: bit i leaves on shift i + 1, after the captured 0
    tap_load_ir(IR_BYPASS);
    tap_dr(17, {47'h0, pattern, 1'b1}, dout);
    if (dout[16:0] !== {pattern[14:0], 2'b10}) begin
      fail($sformatf("BYPASS shifted %05h, expected %05h", dout[16:0], {pattern[14:0], 2'b10}));
    end
    tap_load_ir(4'b0000);
    tap_dr(17, {47'h0, pattern, 1'b1}, dout);
    if (dout[16:0] !== {pattern[14:0], 2'b10}) fail($sformatf("code 0000 did not select BYPASS (%05h)", dout[16:0]));
    tap_load_ir(4'b0101);
    tap_dr(17, {47'h0, pattern, 1'b1}, dout);
    if (dout[16:0] !== {pattern[14:0], 2'b10}) fail($sformatf("code 0101 did not select BYPASS (%05h)", dout[16:0]));

    // MBIST on an idle core
    tap_load_ir(IR_MBIST_CTRL);
    bist_dirty = 1'b1;
    tap_dr(2, 64'h1, dout);
    select_shadow = 1'b1;
    tap_dr(2, 64'h3, dout);
    if (dout[1:0] !== 2'b01) fail($sformatf("MBIST_CTRL captured %02b, expected 01", dout[1:0]));
    start_cycle = tap_update_cycle;
    mbist_wait_done(40000, done_cycle, done);
    if (!done) begin
      fail("MBIST_STATUS.DONE not set 40000 cycles after START");
    end else begin
      $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
      if (done_cycle - start_cycle > 30000) begin
        fail($sformatf("MBIST took %0d core cycles, limit 30000", done_cycle - start_cycle));
      end
      if (done_cycle - start_cycle < MBIST_MIN_CYCLES) begin
        fail($sformatf("MBIST DONE after %0d core cycles, but March C- needs at least %0d", done_cycle - start_cycle, MBIST_MIN_CYCLES));
      end
    end
    mbist_read_status(status);
    if (status[0] !== 1'b1 || status[49:1] !== '0) begin
      fail($sformatf("MBIST_STATUS %013h after BIST, expected DONE alone", status));
    end
    // SELECT falls and rises again while START stays set: START has no rising
    // edge, so no second BIST starts and DONE holds
    mbist_ctrl(1'b0, 1'b1);
    mbist_ctrl(1'b1, 1'b1);
    mbist_read_status(status);
    if (status[0] !== 1'b1 || status[49:1] !== '0) begin
      fail($sformatf("MBIST_STATUS %013h after SELECT was set again with START held, expected DONE alone", status));
    end
    mbist_ctrl(1'b0, 1'b0);
    mbist_read_status(status);
    if (status[0] !== 1'b1) fail("MBIST_STATUS.DONE did not hold after SELECT was cleared");

    // core reset clears DONE; traffic, then BIST during traffic
    core_reset_assert();
    clk_wait(20);
    core_reset_release();
    wait_link(16);
    mbist_read_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %013h after core reset, expected 0", status));
    traffic_random('1, 1'b0);
    clk_wait(3000);
    sb_suspend = 1'b1;
    mbist_ctrl(1'b1, 1'b0);
    mbist_ctrl(1'b1, 1'b1);
    mbist_wait_done(40000, done_cycle, done);
    mbist_read_status(status);
    if (status[0] !== 1'b1 || status[49:1] !== '0) begin
      fail($sformatf("MBIST_STATUS %013h after BIST during traffic, expected DONE alone", status));
    end
    mbist_ctrl(1'b0, 1'b0);
    ingest_on = 1'b0;
    core_reset_assert();
    beat_valid = 1'b0;
    clk_wait(20);
    core_reset_release();
    wait_link(16);
    traffic_random('1, 1'b0);
    clk_wait(3000);
    final_drain(30000, "tap_mbist");
  endtask

  // ==========================================================================
  // Run: key cases and run lengths
  // ==========================================================================

  task automatic expect_run(input int from, input int dest, input int length, input int count);
    int found;
    count_runs(from, dest, length, found);
    if (found != count) begin
      fail($sformatf("dest %0d: %0d runs of %0d tags, expected %0d", dest, found, length, count));
    end
  endtask

  task automatic test_keys();
    logic [5:0]  dest_ones;
    logic [5:0]  dest_zero;
    logic [5:0]  dest_equal;
    logic [5:0]  dest_small;
    logic [5:0]  dest_sign;
    logic [5:0]  dest_four;
    logic [31:0] equal_key;
    logic [31:0] small_keys [8];
    logic [31:0] key;
    int          lengths [8];
    logic [5:0]  length_dest [8];
    logic [63:0] used;
    int          from;

    watchdog_ns = 60000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 70;
    key_queue.delete();
    used = '0;

    // all ones and all zeros among keys of their own destinations
    dest_ones = dest_of(32'hFFFF_FFFF);
    dest_zero = dest_of(32'h0000_0000);
    used[dest_ones] = 1'b1;
    used[dest_zero] = 1'b1;
    push_keys(32'hFFFF_FFFF, 60);
    push_dest(dest_ones, 80);
    push_keys(32'h0000_0000, 30);
    push_dest(dest_zero, 40);

    // one key 300 times
    equal_key = rand_key();
    while (used[dest_of(equal_key)]) equal_key = rand_key();
    dest_equal = dest_of(equal_key);
    used[dest_equal] = 1'b1;
    push_keys(equal_key, 300);

    // eight keys repeated, and keys either side of bit 31
    dest_small = dest_of(rand_key());
    while (used[dest_small]) dest_small = dest_of(rand_key());
    used[dest_small] = 1'b1;
    for (int i = 0; i < 8; i++) small_keys[i] = key_for_dest(dest_small);
    for (int i = 0; i < 200; i++) key_queue.push_back(small_keys[rand_key() % 8]);
    dest_sign = dest_of(rand_key());
    while (used[dest_sign]) dest_sign = dest_of(rand_key());
    used[dest_sign] = 1'b1;
    for (int i = 0; i < 128; i++) begin
      key = key_for_dest(dest_sign);
      while (key[31] != i[0] || key[30:28] != 3'b000 && key[30:28] != 3'b111) key = key_for_dest(dest_sign);
      key_queue.push_back(key);
    end

    // run lengths around beat and run boundaries
    lengths = '{1, 2, 3, 4, 5, 126, 127, 129};
    for (int i = 0; i < 8; i++) begin
      length_dest[i] = dest_of(rand_key());
      while (used[length_dest[i]]) length_dest[i] = dest_of(rand_key());
      used[length_dest[i]] = 1'b1;
      push_dest(length_dest[i], lengths[i]);
    end
    shuffle_queue();

    // a block of four-tag beats to one destination, so the router splits them
    dest_four = dest_of(rand_key());
    while (used[dest_four]) dest_four = dest_of(rand_key());
    used[dest_four] = 1'b1;
    push_dest(dest_four, 100);

    from         = done_run_dest.size();
    gen_mode     = GEN_QUEUE;
    lanes_random = 1'b1;
    ingest_on    = 1'b1;
    wait_queue_sent(8000);
    key_queue.delete();
    push_dest(dest_four, 60);
    push_dest(dest_zero, 58);
    lanes_random = 1'b0;
    wait_queue_sent(4000);
    final_drain(30000, "keys");

    expect_run(from, dest_ones, 128, 1);
    expect_run(from, dest_ones, 12, 1);
    expect_run(from, dest_zero, 128, 1);
    expect_run(from, dest_equal, 128, 2);
    expect_run(from, dest_equal, 44, 1);
    expect_run(from, dest_small, 128, 1);
    expect_run(from, dest_small, 72, 1);
    expect_run(from, dest_sign, 128, 1);
    expect_run(from, dest_four, 128, 1);
    expect_run(from, dest_four, 32, 1);
    for (int i = 0; i < 7; i++) begin
      expect_run(from, length_dest[i], lengths[i], 1);
    end
    expect_run(from, length_dest[7], 128, 1);
    expect_run(from, length_dest[7], 1, 1);

    // Ordered keys make a merge read one side alone, on its prefetch credits
    ordered_runs(3, 1'b0);
    ordered_runs(5, 1'b1);
  endtask

  // One slice after a core reset takes two rounds of eight 128-tag runs, each
  // run of one key or of ascending keys. The first round's runs seal at 128
  // tags and merge while the second round goes in beside them, and each run
  // must still seal within the 320-cycle limit.
  task automatic ordered_runs(input int slice, input bit ascending);
    logic [31:0] keys [128];
    logic [31:0] seal;
    logic [31:0] seal_wait;
    int          from;

    restart_core();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++) begin
        if (ascending) begin
          foreach (keys[k]) keys[k] = key_for_dest(6'(8 * slice + i));
          keys.sort();
          foreach (keys[k]) key_queue.push_back(keys[k]);
        end else begin
          push_keys(key_for_dest(6'(8 * slice + i)), 128);
        end
      end
    end
    from         = done_run_dest.size();
    send_queue(8000);
    wait_drained(20000);
    settle();

    read_seal(seal, seal_wait);
    if (seal[11:0] > 320) begin
      fail($sformatf("slice %0d, 128-tag runs of %s keys: SEAL_MAX is %0d, limit 320",
                     slice, ascending ? "ascending" : "equal", seal[11:0]));
    end
    for (int i = 0; i < 8; i++) begin
      expect_run(from, 8 * slice + i, 128, 2);
    end
    $display("slice %0d, 128-tag runs of %s keys: SEAL_MAX %0d", slice, ascending ? "ascending" : "equal", seal[11:0]);
  endtask

  // ==========================================================================
  // Run: flush ordering against accepted tags
  // ==========================================================================

  task automatic test_flush_order();
    longint      write_cycle;
    int          idle;
    longint      beats_before;

    watchdog_ns = 80000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;
    traffic_random('1, 1'b0);
    clk_wait(2500);

    // flush right after a beat is taken, traffic going on
    take_seen = 1'b0;
    wait (take_seen);
    write_cycle = cycle;
    do_flush(1'b1);
    clk_wait(1500);
    stop_ingest(20000);
    wait_taken_before_out(write_cycle, 8000);

    // backed up slices: credits held until ingest stalls
    rx_drain_pct = 0;
    traffic_random('1, 1'b0);
    idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      idle = ingest_ready ? 0 : idle + 1;
    end
    $display("flush_order: ingest stalled at cycle %0d with %0d tags inside", cycle, outstanding);

    // a trickle of credits lets one more beat in; the flush follows it at once
    flush_on_take = 1'b1;
    take_seen     = 1'b0;
    idle          = 0;
    while (!take_seen) begin
      if (idle % 12 == 0 && credit_pool == 0 && !probe_active) begin
        probe_request = 1'b1;
      end
      @(posedge clk);
      idle++;
    end
    probe_request = 1'b0;
    write_cycle   = cycle;
    do_flush(1'b0);
    clk_wait(200);
    rx_drain_pct = 100;
    wait_flush_marker(20000);
    wait_taken_before_out(write_cycle, 20000);

    // new runs after the flush, and a flush with nothing open
    traffic_random('1, 1'b0);
    clk_wait(2500);
    final_drain(30000, "flush_order");
    beats_before = beats_total;
    do_flush(1'b1);
    clk_wait(800);
    if (beats_total != beats_before) begin
      fail($sformatf("%0d beats sent by a flush with no open tags", beats_total - beats_before));
    end
  endtask

  // ==========================================================================
  // Run: BIST claim of the banks during traffic
  // ==========================================================================

  task automatic test_mbist_traffic();
    logic [63:0] dout;
    longint      select_cycle;
    longint      release_cycle;
    int          link_up_cycles;
    int          valid_cycles;

    watchdog_ns = 40000.0;
    bring_up(1'b1, 1'b1);
    rx_drain_pct = 100;
    traffic_random('1, 1'b0);
    clk_wait(2500);

    // steps 1 to 3 during traffic
    tap_logic_reset();
    mbist_ctrl(1'b1, 1'b0);
    select_cycle = tap_update_cycle;

    // step 4, link watched
    link_up_cycles = 0;
    valid_cycles   = 0;
    fork
      begin
        tap_dr(2, 64'h3, dout);
        if (dout[1:0] !== 2'b01) begin
          fail($sformatf("step 4: MBIST_CTRL captured %02b, expected 01", dout[1:0]));
        end
      end
      begin
        while (cycle < select_cycle + CLAIM_LINK_CYCLES) begin
          @(negedge clk);
        end
        if (egress_link_up !== 1'b0) begin
          fail($sformatf("egress_link_up still high %0d cycles after the falling TCK edge in Update-DR of step 3 (SELECT = 1)",
                         CLAIM_LINK_CYCLES));
        end
        while (cycle < select_cycle + CLAIM_LINK_CYCLES + CLAIM_WATCH_CYCLES) begin
          if (egress_link_up !== 1'b0) begin
            link_up_cycles++;
          end
          if (egress_valid !== 1'b0) begin
            valid_cycles++;
          end
          @(negedge clk);
        end
      end
    join
    if (link_up_cycles != 0 || valid_cycles != 0) begin
      fail($sformatf("SELECT set during traffic: egress_link_up high in %0d and egress_valid high in %0d of the %0d cycles after the link had to fall",
                     link_up_cycles, valid_cycles, CLAIM_WATCH_CYCLES));
    end

    // step 8 and core reset
    mbist_ctrl(1'b0, 1'b0);
    core_reset_pulse(CORE_RESET_CYCLES, release_cycle);
    clk_wait(8);
    wait_link(16);
    clk_wait(1000);
    final_drain(30000, "mbist_traffic");
  endtask

  // ==========================================================================
  // Run: core reset with SELECT, and with START, held
  // ==========================================================================

  task automatic test_mbist_core_reset();
    logic [63:0] dout;
    longint      release_cycle;
    longint      watch_end;
    longint      taken_before;
    longint      done_cycle;
    int          high_cycles;
    bit          done;
    bit          ignored;

    watchdog_ns = 60000.0;
    bring_up(1'b1, 1'b1);
    rx_drain_pct = 100;
    tap_step(1'b0, 1'b0, ignored);
    traffic_random('1, 1'b0);
    clk_wait(300);

    // SELECT through a core reset
    mbist_ctrl(1'b1, 1'b0);
    clk_wait(40);
    taken_before = taken_total;
    high_cycles  = 0;
    watch_end    = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      begin
        core_reset_pulse(CORE_RESET_CYCLES, release_cycle);
        watch_end = release_cycle + READY_HOLD_CYCLES;
      end
      begin
        while (cycle < watch_end) begin
          @(negedge clk);
          if (ingest_ready !== 1'b0) begin
            high_cycles++;
          end
        end
      end
    join
    if (high_cycles != 0 || taken_total != taken_before) begin
      fail($sformatf("SELECT = 1 through a core reset: ingest_ready high in %0d cycles and %0d tags taken up to %0d cycles after the release",
                     high_cycles, taken_total - taken_before, READY_HOLD_CYCLES));
    end

    // core reset during a run
    mbist_ctrl(1'b1, 1'b1);
    clk_wait(1000);
    core_reset_pulse(CORE_RESET_CYCLES, release_cycle);
    expect_done_low(release_cycle + BIST_IDLE_CYCLES, release_cycle, "core reset during a run, START held");

    // core reset after a run
    mbist_ctrl(1'b1, 1'b0);
    mbist_ctrl(1'b1, 1'b1);
    mbist_wait_done(40000, done_cycle, done);
    if (!done) begin
      fail("MBIST_STATUS.DONE not set 40000 cycles after START");
    end
    core_reset_pulse(CORE_RESET_CYCLES, release_cycle);
    expect_done_low(release_cycle + BIST_IDLE_CYCLES, release_cycle, "core reset after a completed run, START held");

    // banks returned, traffic again
    mbist_ctrl(1'b0, 1'b0);
    core_reset_pulse(CORE_RESET_CYCLES, release_cycle);
    clk_wait(8);
    wait_link(16);
    clk_wait(500);
    final_drain(30000, "mbist_core_reset");
  endtask

  // ==========================================================================
  // Run: core reset just before Capture-DR of the status read
  // ==========================================================================

  task automatic test_mbist_status_reset();
    logic [63:0] dout;
    string       stuck_text;
    longint      done_cycle;
    bit          done;
    int          offsets [5];

    watchdog_ns = 100000.0;
    stuck_text  = "";
    void'($value$plusargs("stuck_bank=%s", stuck_text));
    if (stuck_text != STUCK_BANK) begin
      fail($sformatf("run needs +stuck_bank=%s, so that the SRAM model fails bank 2 of slice 5", STUCK_BANK));
    end
    bring_up(1'b1, 1'b1);

    // steps 1 to 7, DONE polled
    tap_logic_reset();
    mbist_ctrl(1'b1, 1'b0);
    tap_dr(2, 64'h3, dout);
    mbist_wait_done(40000, done_cycle, done);
    tap_dr(50, 64'h0, dout);
    if (dout[49:0] !== MBIST_STATUS_BANK_FAIL) begin
      fail($sformatf("step 7 with bank 2 of slice 5 faulty: MBIST_STATUS %013h, expected %013h", dout[49:0], MBIST_STATUS_BANK_FAIL));
    end

    // core reset before Capture-DR
    offsets = '{5, 12, 20, 28, 35};
    foreach (offsets[i]) begin
      tap_load_ir(IR_MBIST_CTRL);
      tap_dr(2, 64'h1, dout);
      tap_dr(2, 64'h3, dout);
      mbist_wait_done(40000, done_cycle, done);
      if (!done) begin
        fail("MBIST_STATUS.DONE not set 40000 cycles after START");
      end
      tap_load_ir(IR_MBIST_STATUS);
      fork
        tap_dr(50, 64'h0, dout);
        begin
          wait (tap_state == SEL_DR);
          clk_wait(offsets[i] - 1);
          core_reset_assert();
          clk_wait(1);
          core_reset_release();
        end
      join
      if (dout[49:0] !== MBIST_STATUS_BANK_FAIL && dout[49:0] !== '0) begin
        fail($sformatf("core reset %0d cycles into the status scan: MBIST_STATUS %013h, expected %013h or 0",
                       offsets[i], dout[49:0], MBIST_STATUS_BANK_FAIL));
      end else begin
        $display("mbist_status_reset: core reset %0d cycles into the status scan: %013h", offsets[i], dout[49:0]);
      end
    end
  endtask

  // ==========================================================================
  // Run: flush write followed by a short core reset
  // ==========================================================================

  task automatic test_flush_core_reset();
    logic [31:0] status;
    logic [5:0]  dest;
    longint      release_cycle;
    int          delay_hclk;
    int          width;
    int          from;
    int          found;

    watchdog_ns = 80000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;

    // one destination, lane 0 only
    dest        = 6'd19;
    lanes_fixed = 4'b0001;
    offer_pct   = 15;

    // Each round of ten cases covers every delay and width, and starts one
    // hclk cycle later than the round before, which moves the write against clk
    for (int c = 0; c < FLUSH_RESET_CASES; c++) begin
      delay_hclk = c % 5;
      width      = 2 + (c / 5) % 2;

      // STATUS read back to back
      traffic_random(64'h1 << dest, 1'b0);
      hclk_wait(c / 10);
      repeat (4) ahb_read(ADDR_STATUS, status);

      // flush, then core reset
      marker_count = 0;
      marker_watch = 1'b1;
      ahb_write(ADDR_CTRL, 32'h3);
      hclk_wait(delay_hclk);
      core_reset_pulse(width, release_cycle);
      clk_wait(8);
      wait_link(16);
      wait_flush_marker(2000);
      marker_watch = 1'b0;
      if (marker_count > 1) begin
        fail($sformatf("flush %0d, core reset of %0d cycles %0d hclk cycles after the write: %0d flush markers at ingest for one flush",
                       c, width, delay_hclk, marker_count));
      end

      // one full run without flush
      stop_ingest(2000);
      do_flush(1'b1);
      wait_drained(4000);
      from = done_run_dest.size();
      key_queue.delete();
      push_dest(dest, RUN_TAGS);
      offer_pct = 100;
      send_queue(2000);
      offer_pct = 15;
      wait_drained(4000);
      count_runs(from, dest, RUN_TAGS, found);
      if (done_run_dest.size() - from != 1 || found != 1) begin
        fail($sformatf("flush %0d, core reset of %0d cycles %0d hclk cycles after the write: %0d tags with no flush left as %0d runs, expected one full run",
                       c, width, delay_hclk, RUN_TAGS, done_run_dest.size() - from));
      end
    end
    lanes_fixed = 4'b1111;
    offer_pct   = 100;
    check_registers("flush_core_reset");
  endtask

  // ==========================================================================
  // Run: register reads right after hresetn alone
  // ==========================================================================

  task automatic check_count_read(input string name, input logic [31:0] value, input longint oldest, input longint newest);
    if (value == 0 || longint'(value) < oldest || longint'(value) > newest) begin
      fail($sformatf("first reads after hresetn: %s reads %0d, the running core counted %0d to %0d in the last %0d hclk cycles",
                     name, value, oldest, newest, SNAPSHOT_AGE_HCLK));
    end
  endtask

  task automatic test_ahb_reset_values();
    logic [63:0] mask;
    logic [31:0] seal_before;
    logic [31:0] data;
    logic [31:0] expected;
    longint      read_hclk;
    int          oldest;
    bit          busy_throughout;

    watchdog_ns = 30000.0;
    bring_up(1'b0, 1'b1);
    rx_drain_pct = 100;

    // two destinations per slice
    mask = '0;
    for (int slice = 0; slice < 8; slice++) begin
      mask[8 * slice +: 2] = 2'b11;
    end
    traffic_random(mask, 1'b0);
    clk_wait(1400);
    ahb_read(ADDR_SEAL_MAX, seal_before);
    if (seal_before == 0) begin
      fail("SEAL_MAX is 0 after 1400 cycles of traffic to 16 destinations");
    end
    clk_wait(100);

    // hresetn alone
    @(negedge hclk);
    hresetn       = 1'b0;
    enable_shadow = 1'b0;
    hclk_wait(2);
    @(negedge hclk);
    hresetn = 1'b1;

    // First address phase in the first cycle after the release. Each bound
    // goes back one more hclk cycle, because a snapshot shows the counts of
    // one clk cycle before it was taken.
    read_hclk = hclk_cycle;
    oldest    = int'((read_hclk - SNAPSHOT_AGE_HCLK - 1) % HCLK_HISTORY);
    ahb_transfer(1'b1, 1'b1, HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_TAGS_IN, 32'h0, SIZE_WORD, data);
    check_count_read("TAGS_IN", data, in_history[oldest], cnt_in);

    read_hclk = hclk_cycle;
    busy_throughout = 1'b1;
    for (int age = 0; age <= SNAPSHOT_AGE_HCLK + 1; age++) begin
      if (busy_history[(read_hclk - age) % HCLK_HISTORY] == 0) begin
        busy_throughout = 1'b0;
      end
    end
    ahb_read(ADDR_STATUS, data);
    expected = ST_CORE_READY | ST_LINK_UP | (busy_throughout ? ST_BUSY : 32'h0);
    if ((data & (busy_throughout ? 32'h1F : 32'h17)) !== expected) begin
      fail($sformatf("first reads after hresetn: STATUS reads %08h, expected %08h in bits 4 to 0 from the running core", data, expected));
    end

    read_hclk = hclk_cycle;
    oldest    = int'((read_hclk - SNAPSHOT_AGE_HCLK - 1) % HCLK_HISTORY);
    ahb_read(ADDR_TAGS_OUT, data);
    check_count_read("TAGS_OUT", data, out_history[oldest], cnt_out);

    ahb_read(ADDR_SEAL_MAX, data);
    if (data[11:0] < seal_before[11:0]) begin
      fail($sformatf("first reads after hresetn: SEAL_MAX reads %0d, below the %0d read before it", data[11:0], seal_before[11:0]));
    end

    // ENABLE again and drain
    ahb_write(ADDR_CTRL, 32'h1);
    clk_wait(500);
    final_drain(30000, "ahb_reset_values");
  endtask

  // ==========================================================================
  // Run: MBIST_CTRL update on the falling edge of TCK
  // ==========================================================================

  task automatic test_tap_update_edge();
    longint      fall_cycle;
    longint      release_cycle;
    int          wrong_cycles;
    bit          ignored;

    watchdog_ns = 30000.0;
    bring_up(1'b1, 1'b1);
    rx_drain_pct = 100;
    tap_step(1'b0, 1'b0, ignored);
    traffic_random('1, 1'b0);
    clk_wait(300);

    // TCK stopped in Update-DR
    tap_load_ir(IR_MBIST_CTRL);
    bist_dirty = 1'b1;
    tap_dr_stop_in_update(2, 64'h1, fall_cycle);
    select_shadow = 1'b1;
    while (cycle < fall_cycle + UPDATE_READY_CYCLES) begin
      @(negedge clk);
    end
    if (ingest_ready !== 1'b0) begin
      fail($sformatf("ingest_ready still high %0d cycles after the falling TCK edge in Update-DR that loaded SELECT = 1 (TCK stopped low)",
                     UPDATE_READY_CYCLES));
    end
    wrong_cycles = 0;
    while (cycle < fall_cycle + UPDATE_READY_CYCLES + READY_HOLD_CYCLES) begin
      if (ingest_ready !== 1'b0) begin
        wrong_cycles++;
      end
      @(negedge clk);
    end
    if (wrong_cycles != 0) begin
      fail($sformatf("ingest_ready high in %0d of %0d cycles with SELECT = 1 loaded and TCK stopped", wrong_cycles, READY_HOLD_CYCLES));
    end

    // TCK stopped in Test-Logic-Reset
    tap_restart();
    clk_wait(40);
    ingest_on = 1'b0;
    tap_stop_in_logic_reset(fall_cycle);
    select_shadow = 1'b0;
    while (cycle < fall_cycle + RELEASE_READY_CYCLES) begin
      @(negedge clk);
    end
    wrong_cycles = 0;
    while (cycle < fall_cycle + RELEASE_READY_CYCLES + READY_HOLD_CYCLES) begin
      if (ingest_ready !== 1'b1) begin
        wrong_cycles++;
      end
      @(negedge clk);
    end
    if (wrong_cycles != 0) begin
      fail($sformatf("ingest_ready low in %0d of %0d cycles from %0d cycles after the falling TCK edge in Test-Logic-Reset (SELECT not cleared, TCK stopped low)",
                     wrong_cycles, READY_HOLD_CYCLES, RELEASE_READY_CYCLES));
    end

    // core reset, TCK and traffic again
    core_reset_pulse(CORE_RESET_CYCLES, release_cycle);
    clk_wait(8);
    wait_link(16);
    tap_restart();
    traffic_random('1, 1'b0);
    clk_wait(1000);
    final_drain(30000, "tap_update_edge");
  endtask

  // ==========================================================================
  // Run: register reads after a power-up at the shortest resets
  // ==========================================================================

  // Pipelined reads, one address phase in each hclk cycle; aligned means the
  // caller is already at a falling edge of hclk
  task automatic ahb_read_burst(input bit aligned, input logic [11:0] addr [6], output logic [31:0] data [6]);
    for (int i = 0; i <= 6; i++) begin
      if (i > 0 || !aligned) begin
        @(negedge hclk);
      end
      if (i < 6) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hready = 1'b1;
        ahb_hwrite = 1'b0;
        ahb_haddr  = addr[i];
        ahb_hsize  = SIZE_WORD;
      end else begin
        ahb_idle_inputs();
      end
      if (i > 0) begin
        #0.8;
        data[i-1] = ahb_hrdata;
      end
    end
    @(posedge hclk);
  endtask

  // Integration notes 3.2: at power-up the three resets are asserted together
  // and released in any order, with rst_n and hresetn both low across at
  // least three hclk edges. The run starts from the power-up state, so this
  // test goes first in its run. hresetn is released after exactly three hclk
  // edges, and the six clk-domain registers are read back to back from the
  // first hclk cycle after it, once with the core still in reset and once
  // after rst_n has risen. No tag is offered. +power_up_hclk=N releases
  // hresetn after N hclk edges, and +power_up_clk=N releases rst_n after N
  // clk edges, alongside, for cases outside the limit.
  task automatic test_power_up_reads();
    logic [11:0] addr [6];
    logic [31:0] data [6];
    logic [31:0] expected;
    logic [31:0] mask;
    string       names [6];
    int          hclk_edges;
    int          clk_edges;

    watchdog_ns = 20000.0;
    if (test_start_ns > 1.0) begin
      fail("power_up_reads needs the power-up state, so it goes first in its run");
    end
    addr       = '{ADDR_TAGS_IN, ADDR_STATUS, ADDR_TAGS_OUT, ADDR_RUNS_OUT, ADDR_SEAL_MAX, ADDR_SEAL_WAIT};
    names      = '{"TAGS_IN", "STATUS", "TAGS_OUT", "RUNS_OUT", "SEAL_MAX", "SEAL_WAIT_MAX"};
    hclk_edges = POWER_UP_RESET_HCLK;
    clk_edges  = 0;
    void'($value$plusargs("power_up_hclk=%d", hclk_edges));
    void'($value$plusargs("power_up_clk=%d", clk_edges));

    // all three resets low from time 0; TRST gets an edge (see bring_up)
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #0.5;
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    ahb_idle_inputs();

    fork
      if (clk_edges > 0) begin
        repeat (clk_edges) @(posedge clk);
        #(clk_period_ns * 0.41);
        rst_n = 1'b1;
      end
      begin
        repeat (hclk_edges) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_read_burst(1'b1, addr, data);
      end
    join

    // With the core still in reset STATUS reads zero; once rst_n has risen
    // CORE_READY and LINK_UP may already show it
    foreach (data[i]) begin
      mask = (i == 1 && rst_n) ? ~(ST_CORE_READY | ST_LINK_UP) : 32'hFFFF_FFFF;
      if ((data[i] & mask) !== 32'h0) begin
        fail($sformatf("power-up, resets released after %0d hclk edges: %s reads %08h in the reads from the first hclk cycle after hresetn, expected 0",
                       hclk_edges, names[i], data[i]));
      end
    end

    // rst_n released, TRST released with TMS high
    if (!rst_n) begin
      core_reset_release();
    end
    tap_trst_n = 1'b1;
    hclk_wait(SNAPSHOT_AGE_HCLK + 8);
    ahb_read_burst(1'b0, addr, data);
    foreach (data[i]) begin
      expected = (i == 1) ? (ST_CORE_READY | ST_LINK_UP) : 32'h0;
      if (data[i] !== expected) begin
        fail($sformatf("power-up, core out of reset with no tag offered: %s reads %08h, expected %08h", names[i], data[i], expected));
      end
    end
  endtask

  // ==========================================================================
  // Run: link rise after a BIST and a core reset of two edges
  // ==========================================================================

  // Interface 4.2: egress_link_up rises at the third clk edge after rst_n
  // rises, together with ingest_ready, unless SELECT is still high. Each
  // case starts March C- during traffic (steps 1 to 4 of interface 6.1),
  // writes MBIST_CTRL = 00 (step 8) and then holds rst_n low across exactly
  // two clk edges.
  task automatic test_bist_link_rise();
    logic [63:0] dout;
    longint      release_cycle;
    int          run_wait [3];
    int          reset_wait [3];

    watchdog_ns = 60000.0;
    run_wait   = '{200, 2500, 6000};
    reset_wait = '{50, 150, 250};
    bring_up(1'b1, 1'b1);
    rx_drain_pct = 100;
    traffic_random('1, 1'b0);
    clk_wait(300);

    foreach (run_wait[i]) begin
      tap_logic_reset();
      mbist_ctrl(1'b1, 1'b0);
      tap_dr(2, 64'h3, dout);
      clk_wait(run_wait[i]);
      mbist_ctrl(1'b0, 1'b0);
      clk_wait(reset_wait[i]);
      core_reset_pulse(2, release_cycle);
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk);
        @(negedge clk);
        if (cycle != release_cycle + edge_count) begin
          fail($sformatf("bench: clk edge %0d after the release counted as %0d", edge_count, cycle - release_cycle));
        end
        if (ingest_ready !== (edge_count == 3) || egress_link_up !== (edge_count == 3)) begin
          fail($sformatf("BIST %0d cycles, SELECT low %0d cycles, rst_n low across two edges: at clk edge %0d after rst_n rose ingest_ready is %b and egress_link_up %b, expected both %b",
                         run_wait[i], reset_wait[i], edge_count, ingest_ready, egress_link_up, edge_count == 3));
        end
      end
      clk_wait(300);
    end
    final_drain(30000, "bist_link_rise");
  endtask

  // ==========================================================================
  // Tests in sequence
  // ==========================================================================

  task automatic power_up_inputs();
    rst_n         = 1'b0;
    hresetn       = 1'b0;
    tap_trst_n    = 1'b1;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    egress_credit = 1'b0;
    ingest_valid  = 1'b0;
    ingest_lanes  = 4'b0000;
    ingest_key    = '0;
    ingest_handle = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    ahb_hwdata    = 32'h0;
    ahb_hsel      = 1'b0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = SIZE_WORD;
    ahb_hready    = 1'b1;
    ahb_haddr     = 12'h0;
  endtask

  // Every variable of the bench back to its power-up value. The clock
  // counters, the reset synchronizer model and the TAP state model are left
  // alone, since they follow the clocks, rst_n and TRST.
  task automatic clear_bench_state();
    // random streams
    rng_key  = 32'h1234_5678;
    rng_lane = 32'h9E37_79B9;
    rng_link = 32'h2545_F491;

    // scoreboard and run tracking
    tags_issued = 0;
    cnt_in      = 0;
    cnt_out     = 0;
    cnt_runs    = 0;
    taken_total = 0;
    outstanding = 0;
    for (int d = 0; d < 64; d++) begin
      dest_arrivals[d] = 0;
      run_open[d]      = 1'b0;
      run_len[d]       = 0;
      run_start[d]     = 0;
      run_last_key[d]  = 32'h0;
      run_min_index[d] = 0;
      run_max_index[d] = 0;
    end
    done_runs = 0;
    done_run_dest.delete();
    done_run_len.delete();
    done_run_low.delete();
    sb_suspend = 1'b0;
    bist_dirty = 1'b0;

    // flush windows
    flush_count = 0;

    // ingest source
    ingest_on        = 1'b0;
    gen_mode         = GEN_RANDOM;
    lanes_random     = 1'b0;
    offer_pct        = 100;
    dest_mask        = '1;
    key_queue.delete();
    beat_valid       = 1'b0;
    beat_taken       = 1'b0;
    beat_lanes       = '0;
    beat_key         = '0;
    beat_handle      = '0;
    for (int i = 0; i < 4; i++) begin
      beat_index[i] = 0;
    end
    lanes_fixed      = 4'b1111;
    flush_on_take    = 1'b0;
    take_seen        = 1'b0;
    first_take_cycle = -1;

    // link receiver
    credit_pool      = 0;
    credit_sent      = 1'b0;
    credit_counts    = 1'b0;
    rx_to_grant      = 0;
    rx_buffer        = 0;
    rx_drain_pct     = 100;
    rx_link_seen     = 1'b0;
    rx_noise         = 1'b0;
    extra_credit     = 1'b0;
    probe_request    = 1'b0;
    probe_active     = 1'b0;
    probe_capture    = 0;
    probe_count      = 0;
    beats_total      = 0;
    firsts_total     = 0;
    first_beat_cycle = -1;
    granted_at_first = -1;
    granted_since_up = 0;

    // register shadows and flush markers
    enable_shadow         = 1'b0;
    select_shadow         = 1'b0;
    enable_low_cycles     = 0;
    select_cycles         = 0;
    credit_error_expected = 1'b0;
    marker_watch          = 1'b0;
    marker_ready          = 1'b0;
    marker_count          = 0;

    // count history and TAP scans
    for (int i = 0; i < HCLK_HISTORY; i++) begin
      in_history[i]   = 0;
      out_history[i]  = 0;
      busy_history[i] = 0;
    end
    tap_update_cycle = 0;
  endtask

  // Time in which clk and hclk both make a whole number of cycles
  function automatic longint clock_common_ps();
    longint period_ps;
    longint a;
    longint b;
    longint rest;
    period_ps = longint'($rtoi(clk_high * 1000.0 + 0.5)) + longint'($rtoi(clk_low * 1000.0 + 0.5));
    a = period_ps;
    b = HCLK_PERIOD_PS;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return period_ps / a * HCLK_PERIOD_PS;
  endfunction

  // Between two tests of a run, TCK stops and TRST, hresetn and rst_n fall
  // in turn. The bench is cleared only once the core is in reset and the
  // link is down, so that no beat or credit of the test before reaches it.
  // The next test starts where clk and hclk stand as at time 0, just after
  // the falling clk edge there, so that it drives the same stimulus at the
  // same clock phases as when it runs alone.
  task automatic reset_between_tests();
    realtime now_ns;
    longint  now_ps;
    longint  common_ps;

    ingest_on     = 1'b0;
    probe_request = 1'b0;
    extra_credit  = 1'b0;
    rx_noise      = 1'b0;

    stop_tck();
    tap_trst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    core_reset_assert();
    clk_wait(8);

    // $realtime is read into a variable first, because in the expression
    // below Verilator gives it in whole ns
    now_ns    = $realtime;
    now_ps    = longint'($rtoi(now_ns * 1000.0 + 0.5));
    common_ps = clock_common_ps();
    #(real'((now_ps / common_ps + 1) * common_ps - now_ps) / 1000.0 + 0.001);
    clear_bench_state();
    power_up_inputs();
  endtask

  // names of +test, separated by commas
  task automatic split_test_list(input string text);
    int first;
    first = 0;
    test_names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // The tests of +test in order; a run ends with the first that fails
  initial begin
    string test_list;

    clear_bench_state();
    power_up_inputs();

    test_list = "workload";
    void'($value$plusargs("test=%s", test_list));
    split_test_list(test_list);
    $display("ses_tb: run %s, clk period %0.3f ns", test_list, clk_period_ns);

    foreach (test_names[n]) begin
      test_name     = test_names[n];
      errors        = 0;
      watchdog_ns   = 200000.0;
      test_start_ns = $realtime;
      if (n > 0) begin
        reset_between_tests();
        test_start_ns = $realtime;
        $display("ses_tb: test %s from %0.3f ns", test_name, $realtime);
      end

      case (test_name)
        "workload":           test_workload();
        "cold_flush":         test_cold_flush();
        "column3":            test_column3();
        "credit_link":        test_credit_link();
        "reset_core":         test_reset_core();
        "reset_ahb":          test_reset_ahb();
        "reset_tap":          test_reset_tap();
        "ahb_regs":           test_ahb_regs();
        "tap_mbist":          test_tap_mbist();
        "keys":               test_keys();
        "flush_order":        test_flush_order();
        "mbist_traffic":      test_mbist_traffic();
        "mbist_core_reset":   test_mbist_core_reset();
        "mbist_status_reset": test_mbist_status_reset();
        "flush_core_reset":   test_flush_core_reset();
        "ahb_reset_values":   test_ahb_reset_values();
        "tap_update_edge":    test_tap_update_edge();
        "power_up_reads":     test_power_up_reads();
        "bist_link_rise":     test_bist_link_rise();
        default:              fail($sformatf("unknown test %s", test_name));
      endcase
      $display("ses_tb: %s: %0d tags taken, %0d beats, %0d runs checked", test_name, taken_total, beats_total, done_runs);
      if (errors != 0) begin
        break;
      end
    end
    finish_run();
  end

endmodule
