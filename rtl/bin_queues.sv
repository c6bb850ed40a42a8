// Sixteen bin queues of 256 entries on sixteen single-port macros. Bins 2k
// and 2k+1 share macros 2k and 2k+1, with entry i of a bin at address
// {bin[0], i[7:1]} of macro 2k + i[0], so a bin written every cycle
// alternates between the two. A write always gets its macro. A read tries one
// and two cycles after acceptance, an older read's second try beating a newer
// read's first, and is answered with no entry if both tries fail.
module bin_queues
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_hs,
  input  logic scan_en,

  // Fine stage
  input  logic wr_valid,
  input  logic [TILE_BITS-1:0] wr_bin,
  input  bin_entry_t wr_entry,
  output logic wr_ready,

  // Coverage read
  input  logic cov_req_valid,
  input  logic [TILE_BITS-1:0] cov_req_bin,
  output logic cov_req_ready,
  output logic cov_valid,
  output logic [ENTRY_BITS-1:0] cov_data,
  input  logic cov_ready,

  // Registers and idle
  output logic [TILES-1:0][BIN_COUNT_BITS-1:0] bin_count,
  output logic [TILES-1:0] bin_full,
  output logic busy
);

  localparam int PAIRS = TILES / 2;

  // Write buffer
  logic head_valid;
  logic [TILES-1:0] head_select;
  bin_entry_t head_entry;
  logic head_take;
  logic write_busy;

  bin_write_buffer u_write_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (wr_valid),
    .in_bin     (wr_bin),
    .in_entry   (wr_entry),
    .in_ready   (wr_ready),
    .out_valid  (head_valid),
    .out_select (head_select),
    .out_entry  (head_entry),
    .out_take   (head_take),
    .busy       (write_busy)
  );

  // A full bin holds the head, and every write behind it
  logic [TILES-1:0] issue;

  assign issue = {TILES{head_valid}} & head_select & ~bin_full;
  assign head_take = |issue;

  // Bin state
  logic [7:0] write_index [TILES];
  logic read_side [TILES];
  logic [6:0] read_even [TILES];
  logic [6:0] read_odd [TILES];
  logic has_one [TILES];
  logic has_two [TILES];

  // Pair write registers, placed in the channel between the pair's macros
  logic write_even [PAIRS];
  logic write_odd [PAIRS];
  logic [7:0] pair_address [PAIRS];
  bin_entry_t pair_entry [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic load;
    logic upper;
    logic pair_clk;
    logic [7:0] index;
    logic even_valid;
    logic odd_valid;
    logic [7:0] address;
    bin_entry_t entry;

    assign load = issue[2 * pair] | issue[2 * pair + 1];
    assign upper = head_select[2 * pair + 1];
    assign index = upper ? write_index[2 * pair + 1] : write_index[2 * pair];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load | rst),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        even_valid <= 1'b0;
        odd_valid <= 1'b0;
      end
      else begin
        even_valid <= load & ~index[0];
        odd_valid <= load & index[0];
      end
    end

    always_ff @(posedge pair_clk) begin
      address <= {upper, index[7:1]};
      entry <= head_entry;
    end

    assign write_even[pair] = even_valid;
    assign write_odd[pair] = odd_valid;
    assign pair_address[pair] = address;
    assign pair_entry[pair] = entry;
  end

  // Read requests from the read port
  logic req_valid;
  logic [TILE_BITS-1:0] req_bin;
  logic retry_bin_low;
  logic [PAIRS-1:0] retry_pair;
  logic [TILES-1:0] req_grant;
  logic [TILES-1:0] retry_grant;
  logic [ENTRY_BITS-1:0] bank_rdata [TILES];
  logic read_busy;

  // Read arbitration, one pair at a time with only the pair's own state
  logic retry_read [PAIRS];
  logic retry_side [PAIRS];
  logic req_read [PAIRS];
  logic req_side [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair_read
    localparam int EVEN = 2 * pair;
    localparam int ODD = 2 * pair + 1;

    logic retry_has;
    logic retry_written;
    logic req_here;
    logic same_bin;
    logic follows;
    logic oldest_side;
    logic oldest_has;
    logic oldest_written;
    logic oldest_blocked;
    logic oldest_read;
    logic next_has;
    logic next_written;
    logic next_read;

    // Second chance: the older read takes its macro unless a write has it
    assign retry_side[pair] = retry_bin_low ? read_side[ODD] : read_side[EVEN];
    assign retry_has = retry_bin_low ? has_one[ODD] : has_one[EVEN];
    assign retry_written = retry_side[pair] ? write_odd[pair] : write_even[pair];
    assign retry_read[pair] = retry_pair[pair] & retry_has & ~retry_written;

    // First chance, formed for both cases before the retry's outcome is known.
    // Behind a retry of the same bin that reads, the request takes the next
    // entry, which lies in the other macro. Otherwise it takes the oldest entry.
    // An older retry keeps its macro even when its bin turns out empty, which
    // keeps the bin's emptiness out of the macro address select.
    assign req_here = req_valid & (req_bin[TILE_BITS-1:1] == pair);
    assign same_bin = retry_pair[pair] & (req_bin[0] == retry_bin_low);
    assign follows = retry_read[pair] & same_bin;

    assign oldest_side = req_bin[0] ? read_side[ODD] : read_side[EVEN];
    assign oldest_has = req_bin[0] ? has_one[ODD] : has_one[EVEN];
    assign oldest_written = oldest_side ? write_odd[pair] : write_even[pair];
    assign oldest_blocked = retry_pair[pair] & (retry_side[pair] == oldest_side);
    assign oldest_read = req_here & oldest_has & ~oldest_written & ~oldest_blocked;

    assign next_has = req_bin[0] ? has_two[ODD] : has_two[EVEN];
    assign next_written = retry_side[pair] ? write_even[pair] : write_odd[pair];
    assign next_read = req_here & next_has & ~next_written;

    assign req_read[pair] = follows ? next_read : oldest_read;
    assign req_side[pair] = follows ? ~retry_side[pair] : oldest_side;
  end

  // Bins
  for (genvar bin = 0; bin < TILES; bin++) begin : gen_bin
    localparam int PAIR = bin / 2;
    localparam logic LOW = 1'(bin % 2);

    logic written;
    logic [1:0] reads;
    logic enable;

    assign written = (write_even[PAIR] | write_odd[PAIR]) & (pair_address[PAIR][7] == LOW);
    assign reads = 2'(retry_read[PAIR] & (retry_bin_low == LOW)) + 2'(req_read[PAIR] & (req_bin[0] == LOW));
    assign enable = (head_valid & head_select[bin]) | written | (req_valid & (req_bin == bin)) | (retry_pair[PAIR] & (retry_bin_low == LOW));

    bin_pointers u_pointers (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable      (enable),
      .issue       (issue[bin]),
      .written     (written),
      .reads       (reads),
      .count       (bin_count[bin]),
      .full        (bin_full[bin]),
      .has_one     (has_one[bin]),
      .has_two     (has_two[bin]),
      .write_index (write_index[bin]),
      .read_side   (read_side[bin]),
      .read_even   (read_even[bin]),
      .read_odd    (read_odd[bin])
    );
  end

  // Macros
  for (genvar bank = 0; bank < TILES; bank++) begin : gen_bank
    localparam int PAIR = bank / 2;
    localparam logic SIDE = 1'(bank % 2);

    logic write_here;
    logic retry_at;
    logic read_low;
    logic [6:0] read_index;
    logic [7:0] address;

    assign write_here = SIDE ? write_odd[PAIR] : write_even[PAIR];
    assign retry_at = retry_pair[PAIR] & (retry_side[PAIR] == SIDE);
    assign read_low = retry_at ? retry_bin_low : req_bin[0];
    assign read_index = SIDE ? (read_low ? read_odd[2 * PAIR + 1] : read_odd[2 * PAIR]) : (read_low ? read_even[2 * PAIR + 1] : read_even[2 * PAIR]);
    assign address = write_here ? pair_address[PAIR] : {read_low, read_index};
    assign retry_grant[bank] = retry_read[PAIR] & (retry_side[PAIR] == SIDE);
    assign req_grant[bank] = req_read[PAIR] & (req_side[PAIR] == SIDE);

    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (~rst & (write_here | retry_grant[bank] | req_grant[bank])),
      .we    (write_here),
      .addr  (address),
      .wdata (pair_entry[PAIR]),
      .rdata (bank_rdata[bank])
    );
  end

  read_port u_read_port (
    .clk           (clk),
    .rst           (rst),
    .rst_hs        (rst_hs),
    .scan_en       (scan_en),
    .cov_req_valid (cov_req_valid),
    .cov_req_bin   (cov_req_bin),
    .cov_req_ready (cov_req_ready),
    .cov_valid     (cov_valid),
    .cov_data      (cov_data),
    .cov_ready     (cov_ready),
    .req_valid     (req_valid),
    .req_bin       (req_bin),
    .retry_bin_low (retry_bin_low),
    .retry_pair    (retry_pair),
    .req_grant     (req_grant),
    .retry_grant   (retry_grant),
    .bank_rdata    (bank_rdata),
    .busy          (read_busy)
  );

  // Busy
  logic [TILES-1:0] bin_held;
  logic [PAIRS-1:0] pair_busy;

  for (genvar bin = 0; bin < TILES; bin++) begin : gen_held
    assign bin_held[bin] = (bin_count[bin] != '0);
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair_busy
    assign pair_busy[pair] = write_even[pair] | write_odd[pair];
  end

  assign busy = write_busy | (|pair_busy) | (|bin_held) | read_busy;

endmodule
