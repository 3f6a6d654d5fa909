// ============================================================================
// ses_bank_sched.sv  per-cycle bank pair grants
// ============================================================================

module ses_bank_sched
  import ses_pkg::*;
(
  // Merge write, always granted
  input  logic         write_valid,
  input  logic [1:0]   write_pair,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,

  // Merge prefetch reads
  input  logic [1:0]   read_valid,
  input  logic [3:0]   read_pair,
  input  logic [15:0]  read_row,
  output logic [1:0]   read_grant,

  // Sorted-group writes
  input  logic         ingest_valid,
  input  logic [1:0]   ingest_pair,
  input  logic [7:0]   ingest_row,
  input  logic [127:0] ingest_data,
  output logic         ingest_grant,

  // Functional side of the six banks
  output logic [5:0]   bank_ce,
  output logic [5:0]   bank_we,
  output logic [47:0]  bank_addr,
  output logic [383:0] bank_wdata
);

  localparam int PAIRS = BANKS / 2;

  logic [PAIRS-1:0] write_hit;
  logic [PAIRS-1:0] read_hit [2];
  logic [PAIRS-1:0] ingest_hit;

  // Grants: merge write, then read A, then read B, then the group write.
  // Each grant is written from the requests alone, without the grants above
  // it, to keep the bank pins few gates from the request registers. A
  // request that meets a higher one on its own pair loses whether or not
  // that one was granted, because the higher one can only lose on that pair.
  always_comb begin
    read_grant[0] = read_valid[0] && !(write_valid && read_pair[1:0] == write_pair);
    read_grant[1] = read_valid[1] && !(write_valid && read_pair[3:2] == write_pair) &&
                    !(read_valid[0] && read_pair[3:2] == read_pair[1:0]);
    ingest_grant  = ingest_valid && !(write_valid && ingest_pair == write_pair) &&
                    !(read_valid[0] && ingest_pair == read_pair[1:0]) &&
                    !(read_valid[1] && ingest_pair == read_pair[3:2]);
  end

  // Bank pair p holds slot 0 of a unit in bank 2p and slot 1 in bank 2p+1
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [7:0]   row;
      logic [127:0] data;
      logic         we;

      write_hit[pair]   = write_valid && write_pair == 2'(pair);
      read_hit[0][pair] = read_grant[0] && read_pair[1:0] == 2'(pair);
      read_hit[1][pair] = read_grant[1] && read_pair[3:2] == 2'(pair);
      ingest_hit[pair]  = ingest_grant && ingest_pair == 2'(pair);

      row  = ingest_row;
      data = ingest_data;
      we   = ingest_hit[pair];
      if (write_hit[pair]) begin
        row  = write_row;
        data = write_data;
        we   = 1'b1;
      end else if (read_hit[0][pair]) begin
        row  = read_row[7:0];
        we   = 1'b0;
      end else if (read_hit[1][pair]) begin
        row  = read_row[15:8];
        we   = 1'b0;
      end

      for (int half = 0; half < 2; half++) begin
        bank_ce[2*pair+half]            = write_hit[pair] || read_hit[0][pair] ||
                                          read_hit[1][pair] || ingest_hit[pair];
        bank_we[2*pair+half]            = we;
        bank_addr[8*(2*pair+half) +: 8] = row;
        bank_wdata[64*(2*pair+half) +: 64] = data[64*half +: 64];
      end
    end
  end

endmodule
