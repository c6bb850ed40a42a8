// Coverage read port of the bin queues. A request accepted at the pins waits
// in the request register for its first chance at a macro and, if it lost
// that, in the retry stage for its second. The 16-way select of the macro read
// data is registered, a first-chance word waiting one cycle in the hold
// register, so every response is ready three cycles after acceptance and is
// transferred one cycle later while cov_ready is high. A four-entry response
// buffer absorbs cov_ready low, and cov_req_ready falls before it can overflow.
module read_port
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_hs,
  input  logic scan_en,

  // Pins
  input  logic cov_req_valid,
  input  logic [TILE_BITS-1:0] cov_req_bin,
  output logic cov_req_ready,
  output logic cov_valid,
  output logic [ENTRY_BITS-1:0] cov_data,
  input  logic cov_ready,

  // First and second chance at the macros
  output logic req_valid,
  output logic [TILE_BITS-1:0] req_bin,
  output logic retry_bin_low,
  output logic [TILES/2-1:0] retry_pair,
  input  logic [TILES-1:0] req_grant,
  input  logic [TILES-1:0] retry_grant,
  input  logic [ENTRY_BITS-1:0] bank_rdata [TILES],

  output logic busy
);

  localparam int RESPONSE_SLOTS = 4;

  // Request register
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end
    else begin
      req_valid <= cov_req_valid & cov_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_bin <= cov_req_bin;
  end

  // Retry stage
  logic retry_stage_valid;
  logic retry_valid;
  logic first_taken;
  logic [TILES-1:0] first_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_stage_valid <= 1'b0;
      first_taken <= 1'b0;
      first_select <= '0;
    end
    else begin
      retry_stage_valid <= req_valid;
      first_taken <= |req_grant;
      first_select <= req_grant;
    end
  end

  // The retry's pair is kept one-hot for the macro arbitration
  logic [TILES/2-1:0] retry_pair_select;

  always_ff @(posedge clk) begin
    retry_bin_low <= req_bin[0];
    retry_pair_select <= (TILES/2)'(1) << req_bin[TILE_BITS-1:1];
  end

  assign retry_valid = retry_stage_valid & ~first_taken;
  assign retry_pair = retry_pair_select & {(TILES/2){retry_valid}};

  // Answer stage
  logic answer_valid;
  logic answer_first;
  logic [TILES-1:0] second_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_first <= 1'b0;
      second_select <= '0;
    end
    else begin
      answer_valid <= retry_stage_valid;
      answer_first <= first_taken;
      second_select <= retry_grant;
    end
  end

  // Read data selects
  logic [ENTRY_BITS-1:0] first_word;
  logic [ENTRY_BITS-1:0] second_word;

  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int bank = 0; bank < TILES; bank++) begin
      first_word = first_word | (bank_rdata[bank] & {ENTRY_BITS{first_select[bank]}});
      second_word = second_word | (bank_rdata[bank] & {ENTRY_BITS{second_select[bank]}});
    end
  end

  // Hold register
  logic hold_clk;
  logic [ENTRY_BITS-1:0] hold_word;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (first_taken | rst),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= first_word;
  end

  // A read that got no entry has an all-zero second select, so it answers 0
  logic [ENTRY_BITS-1:0] answer_word;

  assign answer_word = answer_first ? hold_word : second_word;

  // Response buffer
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic [2:0] buffer_count;
  logic buffer_empty;
  logic out_free;
  logic push;
  logic pop;
  logic [ENTRY_BITS-1:0] buffer_word [RESPONSE_SLOTS];

  assign buffer_empty = (buffer_count == 3'd0);
  assign out_free = ~cov_valid | cov_ready;
  assign push = answer_valid & ~(out_free & buffer_empty);
  assign pop = out_free & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end
    else begin
      buffer_read <= buffer_read + 2'(pop);
      buffer_write <= buffer_write + 2'(push);
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // A slot is written with every answer, pushed or not. An answer that is not
  // pushed leaves an empty buffer, so the slot it lands in is free.
  for (genvar slot = 0; slot < RESPONSE_SLOTS; slot++) begin : gen_slot
    logic load;
    logic slot_clk;
    logic [ENTRY_BITS-1:0] word;

    assign load = answer_valid & (buffer_write == slot);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load | rst),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= answer_word;
    end

    assign buffer_word[slot] = word;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst | rst_hs) begin
      cov_valid <= 1'b0;
    end
    else if (out_free) begin
      cov_valid <= ~buffer_empty | answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      cov_data <= buffer_empty ? answer_word : buffer_word[buffer_read];
    end
  end

  // Request credit. Every request held from acceptance to its transfer needs
  // a place in the buffer or the output register once answered. A request may
  // be taken at this edge, so it is counted before the pin says so.
  logic [3:0] claimed;

  assign claimed = 4'(req_valid) + 4'(retry_stage_valid) + 4'(answer_valid) + 4'(cov_valid) + 4'(buffer_count) + 4'(cov_req_ready);

  always_ff @(posedge clk) begin
    if (rst | rst_hs) begin
      cov_req_ready <= 1'b0;
    end
    else begin
      cov_req_ready <= (claimed <= 4'(RESPONSE_SLOTS)) | ((claimed == 4'(RESPONSE_SLOTS + 1)) & cov_valid & cov_ready);
    end
  end

  // Busy: a read holds work from its grant, which takes the entry from its bin, until its word
  // is transferred at the pins. A grant goes only to a bin that holds an entry, so the answer
  // stage holds one after either grant; in the buffer and the output register the word's valid
  // bit tells. A read of an empty bin, and its all-zero answer, hold no work.
  logic answer_entry;
  logic [RESPONSE_SLOTS-1:0] slot_entry;

  assign answer_entry = answer_first | (|second_select);

  for (genvar slot = 0; slot < RESPONSE_SLOTS; slot++) begin : gen_slot_entry
    logic [1:0] depth;

    assign depth = 2'(slot) - buffer_read;
    assign slot_entry[slot] = (3'(depth) < buffer_count) & buffer_word[slot][ENTRY_BITS-1];
  end

  assign busy = first_taken | answer_entry | (|slot_entry) | (cov_valid & cov_data[ENTRY_BITS-1]);

endmodule
