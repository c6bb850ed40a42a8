// Fine stage: sample coverage of the accepted 4x4 blocks, one bin entry per covered block
//
// The entry stage takes list entries in order, reads the line's edges from the setup store when a
// line starts, and picks the entry's 8x8 blocks one per cycle. The corner, base and sub stages form
// each 8x8 block's edge values and reject its 4x4 blocks, and the sub stage issues the accepted ones,
// FINE_WIDTH pixels per cycle, to the sample tests. The mask stage writes covered blocks to a
// two-entry output buffer, and the sub, sample and mask stages advance together while it has room.
module fine_stage
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic phase,

  // Accepted-block list
  input  logic in_valid,
  input  list_entry_t in_entry,
  output logic in_ready,

  // Setup store
  output logic store_re,
  output logic [SLOT_BITS-1:0] store_slot,
  input  logic [511:0] store_rdata,
  output logic slot_free,

  // Bin queues
  output logic out_valid,
  output logic [TILE_BITS-1:0] out_bin,
  output bin_entry_t out_entry,
  input  logic out_ready,

  // Status
  output logic eval,
  output logic busy
);

  localparam int HALVES = 16 / FINE_WIDTH;
  localparam int PASS_BITS = 4 * FINE_WIDTH;

  // Entry queue
  list_entry_t queue_entry [2];
  logic [1:0] queue_fresh;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic queue_push;
  logic queue_pop;
  logic line_open;
  logic in_fresh;

  assign queue_push = in_valid & in_ready;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  // An entry is fresh when it is the first of its line with blocks, so the line's edges must be read
  assign in_fresh = (in_entry.blocks != '0) & ~line_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      in_ready <= 1'b0;
      line_open <= 1'b0;
    end
    else begin
      queue_count <= queue_count_next;
      in_ready <= queue_count_next != 2'd2;
      if (queue_push) begin
        line_open <= ~in_entry.last & (line_open | (in_entry.blocks != '0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop & (queue_count == 2'd2)) begin
      queue_entry[0] <= queue_entry[1];
      queue_fresh[0] <= queue_fresh[1];
    end
    else if (queue_push & ((queue_count == 2'd0) | (queue_pop & (queue_count == 2'd1)))) begin
      queue_entry[0] <= in_entry;
      queue_fresh[0] <= in_fresh;
    end
    if (queue_push & (queue_count_next == 2'd2)) begin
      queue_entry[1] <= in_entry;
      queue_fresh[1] <= in_fresh;
    end
  end

  // Entry stage
  logic entry_valid;
  logic entry_fresh;
  list_entry_t entry;
  logic [15:0] entry_lowest;
  logic [15:0] entry_rest;
  logic [3:0] entry_block;
  logic entry_ready;
  logic entry_issue;
  logic entry_done;
  logic entry_load;
  logic entry_valid_next;
  logic entry_fresh_next;
  logic [15:0] entry_blocks_next;
  logic head_next_valid;
  logic head_next_fresh;
  logic [SLOT_BITS-1:0] head_next_slot;
  logic entry_waits;
  logic entry_leaves;
  logic head_waits;
  logic line_switch;
  logic read_valid;
  logic pick_ready;

  assign entry_lowest = entry.blocks & (~entry.blocks + 16'd1);
  assign entry_rest = entry.blocks & ~entry_lowest;

  always_comb begin
    entry_block = '0;
    for (int i = 15; i >= 0; i--) begin
      if (entry.blocks[i]) begin
        entry_block = 4'(i);
      end
    end
  end

  // A fresh entry waits for its line's edges, which the store returns one cycle after the read
  assign entry_ready = entry_valid & (~entry_fresh | read_valid);
  assign entry_issue = entry_ready & pick_ready;
  assign entry_done = entry_issue & (entry_rest == '0);
  assign entry_load = (queue_count != '0) & (~entry_valid | entry_done);
  assign line_switch = entry_issue & entry_fresh;
  assign queue_pop = entry_load;

  always_comb begin
    entry_valid_next = entry_valid;
    entry_fresh_next = entry_fresh;
    entry_blocks_next = entry.blocks;
    if (entry_load) begin
      entry_valid_next = 1'b1;
      entry_fresh_next = queue_fresh[0];
      entry_blocks_next = queue_entry[0].blocks;
    end
    else if (entry_done) begin
      entry_valid_next = 1'b0;
    end
    else if (entry_issue) begin
      entry_fresh_next = 1'b0;
      entry_blocks_next = entry_rest;
    end
  end

  // Queue head after this cycle
  always_comb begin
    head_next_valid = 1'b1;
    head_next_fresh = queue_fresh[0];
    head_next_slot = queue_entry[0].slot;
    if (queue_pop ? (queue_count == 2'd2) : (queue_count == 2'd0)) begin
      head_next_fresh = queue_fresh[1];
      head_next_slot = queue_entry[1].slot;
      if (queue_count == 2'd0) begin
        head_next_valid = queue_push;
        head_next_fresh = in_fresh;
        head_next_slot = in_entry.slot;
      end
    end
    else if (queue_pop) begin
      head_next_valid = queue_push;
      head_next_fresh = in_fresh;
      head_next_slot = in_entry.slot;
    end
  end

  // Store reads go out on odd cycles for the entry that will wait in the entry stage when the data
  // returns: the entry stage's own entry, or the queue head when the entry stage is on its last
  // block. Read data is used only in the cycle after the read, because setup may write the store
  // at the end of that cycle, and a read that finds the pipeline stalled is repeated.
  assign entry_waits = entry_valid_next & entry_fresh_next;
  assign entry_leaves = ~entry_valid_next | ((entry_blocks_next & (entry_blocks_next - 16'd1)) == '0);
  assign head_waits = ~entry_waits & entry_leaves & head_next_valid & head_next_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_fresh <= 1'b0;
      store_re <= 1'b0;
      store_slot <= '0;
      read_valid <= 1'b0;
    end
    else begin
      entry_valid <= entry_valid_next;
      entry_fresh <= entry_fresh_next;
      store_re <= ~phase & (entry_waits | head_waits);
      store_slot <= entry_waits ? (entry_load ? queue_entry[0].slot : entry.slot) : head_next_slot;
      read_valid <= store_re;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry <= queue_entry[0];
    end
    else if (entry_issue) begin
      entry.blocks <= entry_rest;
    end
  end

  // Pick register: one 8x8 block, or an empty entry that only frees its slot
  logic pick_valid;
  logic [TILE_BITS-1:0] pick_tile;
  logic [3:0] pick_block;
  logic pick_empty;
  logic pick_free;
  logic corner_ready;

  assign pick_ready = ~pick_valid | corner_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end
    else if (pick_ready) begin
      pick_valid <= entry_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_issue) begin
      pick_tile <= entry.tile;
      pick_block <= entry_block;
      pick_empty <= entry.blocks == '0;
      pick_free <= entry.last & (entry_rest == '0);
    end
  end

  // Stage handshakes
  logic corner_valid;
  logic base_valid;
  logic sub_valid;
  logic sample_valid;
  logic base_ready;
  logic sub_take;
  logic sub_last;
  logic sub_emit;
  logic advance;

  assign corner_ready = ~corner_valid | base_ready;
  assign base_ready = ~base_valid | sub_take;
  assign sub_take = ~sub_valid | (advance & sub_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= 1'b0;
      base_valid <= 1'b0;
      sub_valid <= 1'b0;
      sample_valid <= 1'b0;
    end
    else begin
      if (corner_ready) begin
        corner_valid <= pick_valid;
      end
      if (base_ready) begin
        base_valid <= corner_valid;
      end
      if (sub_take) begin
        sub_valid <= base_valid;
      end
      if (advance) begin
        sample_valid <= sub_emit;
      end
    end
  end

  // Clock gates of the stage registers
  logic line_clk;
  logic corner_clk;
  logic base_clk;
  logic sub_clk;
  logic sample_clk;

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_switch | rst),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  clock_gate u_corner_gate (
    .clk     (clk),
    .enable  ((pick_valid & corner_ready) | rst),
    .scan_en (scan_en),
    .gclk    (corner_clk)
  );

  clock_gate u_base_gate (
    .clk     (clk),
    .enable  ((corner_valid & base_ready) | rst),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  clock_gate u_sub_gate (
    .clk     (clk),
    .enable  ((base_valid & sub_take) | rst),
    .scan_en (scan_en),
    .gclk    (sub_clk)
  );

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  ((sub_emit & advance) | rst),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  // Line record
  line_record_t store_record;
  logic [TAG_BITS-1:0] line_tag;
  logic [1:0] line_samples;

  assign store_record = store_rdata[$bits(line_record_t)-1:0];

  always_ff @(posedge line_clk) begin
    line_tag <= store_record.tag;
    line_samples <= store_record.samples;
  end

  // Corner, base and sub stage fields
  logic [TILE_BITS-1:0] corner_tile;
  logic [3:0] corner_block;
  logic corner_empty;
  logic corner_free;
  logic [TAG_BITS-1:0] corner_tag;
  logic [1:0] corner_samples;

  logic [TILE_BITS-1:0] base_tile;
  logic [3:0] base_block;
  logic base_empty;
  logic base_free;
  logic [TAG_BITS-1:0] base_tag;
  logic [1:0] base_samples;

  logic [TILE_BITS-1:0] sub_tile;
  logic [3:0] sub_block;
  logic sub_free;
  logic [TAG_BITS-1:0] sub_tag;
  logic [1:0] sub_samples;

  always_ff @(posedge corner_clk) begin
    corner_tile <= pick_tile;
    corner_block <= pick_block;
    corner_empty <= pick_empty;
    corner_free <= pick_free;
    corner_tag <= line_tag;
    corner_samples <= line_samples;
  end

  always_ff @(posedge base_clk) begin
    base_tile <= corner_tile;
    base_block <= corner_block;
    base_empty <= corner_empty;
    base_free <= corner_free;
    base_tag <= corner_tag;
    base_samples <= corner_samples;
  end

  always_ff @(posedge sub_clk) begin
    sub_tile <= base_tile;
    sub_block <= base_block;
    sub_free <= base_free;
    sub_tag <= base_tag;
    sub_samples <= base_samples;
  end

  // Edge arithmetic
  logic [3:0] edge_accept [4];
  logic [PASS_BITS-1:0] edge_pass [4];
  logic [3:0] sub_pending;
  logic [3:0] sub_current;
  logic sub_half;
  logic [3:0] sub_rest;
  logic [3:0] accept_all;
  logic [1:0] sub_index;
  logic sample_half;

  for (genvar i = 0; i < 4; i++) begin : g_edge
    fine_edge u_edge (
      .line_clk       (line_clk),
      .corner_clk     (corner_clk),
      .base_clk       (base_clk),
      .sub_clk        (sub_clk),
      .sample_clk     (sample_clk),
      .record_edge    (store_record.edges[i]),
      .corner_samples (corner_samples),
      .pick_column    ({pick_tile[1:0], pick_block[1:0]}),
      .pick_row       ({pick_tile[3:2], pick_block[3:2]}),
      .sub_select     (sub_current),
      .sample_half    (sample_half),
      .accept         (edge_accept[i]),
      .pass           (edge_pass[i])
    );
  end

  // Sub stage: issues the accepted 4x4 blocks of one 8x8 block in order. The block in issue is
  // held one-hot, so the sample step selects its offset without decoding.
  assign accept_all = base_empty ? '0 : (edge_accept[0] & edge_accept[1] & edge_accept[2] & edge_accept[3]);
  assign sub_rest = sub_pending & ~sub_current;
  assign sub_index = {sub_current[2] | sub_current[3], sub_current[1] | sub_current[3]};
  assign sub_last = (sub_rest == '0) & ((HALVES == 1) | sub_half | (sub_pending == '0));
  assign sub_emit = sub_valid & ((sub_pending != '0) | (sub_free & sub_last));

  always_ff @(posedge clk) begin
    if (sub_take) begin
      sub_pending <= accept_all;
      sub_current <= accept_all & (~accept_all + 4'd1);
      sub_half <= 1'b0;
    end
    else if (advance) begin
      if ((HALVES == 2) & ~sub_half & (sub_pending != '0)) begin
        sub_half <= 1'b1;
      end
      else begin
        sub_pending <= sub_rest;
        sub_current <= sub_rest & (~sub_rest + 4'd1);
        sub_half <= 1'b0;
      end
    end
  end

  // Sample stage fields
  logic [TILE_BITS-1:0] sample_tile;
  logic [2:0] sample_block_x;
  logic [2:0] sample_block_y;
  logic sample_empty;
  logic sample_free;
  logic [TAG_BITS-1:0] sample_tag;
  logic [1:0] sample_samples;

  always_ff @(posedge sample_clk) begin
    sample_tile <= sub_tile;
    sample_block_x <= {sub_block[1:0], sub_index[0]};
    sample_block_y <= {sub_block[3:2], sub_index[1]};
    sample_empty <= sub_pending == '0;
    sample_free <= sub_free & sub_last;
    sample_half <= sub_half;
    sample_tag <= sub_tag;
    sample_samples <= sub_samples;
  end

  // Mask stage: samples that pass all four edges
  logic mask_valid;
  logic mask_clk;
  logic [PASS_BITS-1:0] mask_covered;
  logic [TILE_BITS-1:0] mask_tile;
  logic [2:0] mask_block_x;
  logic [2:0] mask_block_y;
  logic mask_empty;
  logic mask_free;
  logic mask_half;
  logic [TAG_BITS-1:0] mask_tag;
  logic [1:0] mask_samples;

  clock_gate u_mask_gate (
    .clk     (clk),
    .enable  ((advance & sample_valid) | rst),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_covered <= edge_pass[0] & edge_pass[1] & edge_pass[2] & edge_pass[3];
    mask_tile <= sample_tile;
    mask_block_x <= sample_block_x;
    mask_block_y <= sample_block_y;
    mask_empty <= sample_empty;
    mask_free <= sample_free;
    mask_half <= sample_half;
    mask_tag <= sample_tag;
    mask_samples <= sample_samples;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
    end
    else if (advance) begin
      mask_valid <= sample_valid;
    end
  end

  // Sample slots to mask bits: the second 2x sample is in slot 2
  logic [PASS_BITS-1:0] lane_mask;
  logic [63:0] mask;
  logic mask_final;
  logic mask_write;
  logic mask_write_any;

  for (genvar pixel = 0; pixel < FINE_WIDTH; pixel++) begin : g_pixel
    assign lane_mask[4*pixel+0] = mask_covered[4*pixel+0];
    assign lane_mask[4*pixel+1] = mask_samples[1] ? mask_covered[4*pixel+1] : (mask_samples[0] & mask_covered[4*pixel+2]);
    assign lane_mask[4*pixel+2] = mask_samples[1] & mask_covered[4*pixel+2];
    assign lane_mask[4*pixel+3] = mask_samples[1] & mask_covered[4*pixel+3];
  end

  if (HALVES == 1) begin : g_whole
    assign mask = lane_mask;
    assign mask_final = 1'b1;
  end
  else begin : g_halves
    logic partial_clk;
    logic [PASS_BITS-1:0] partial_mask;

    clock_gate u_partial_gate (
      .clk     (clk),
      .enable  ((advance & mask_valid & ~mask_empty & ~mask_half) | rst),
      .scan_en (scan_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_mask <= lane_mask;
    end

    assign mask = {lane_mask, partial_mask};
    assign mask_final = mask_half;
  end

  assign mask_write_any = advance & mask_valid & ~mask_empty & mask_final;
  assign mask_write = mask_write_any & (mask != '0);

  // Output buffer: head drives the bin queues, tail takes the skid
  logic head_valid;
  logic tail_valid;
  logic head_load;
  logic tail_load;
  logic out_pop;
  logic head_valid_next;
  logic tail_valid_next;
  logic head_clk;
  logic tail_clk;

  logic [TILE_BITS-1:0] head_bin;
  logic [TAG_BITS-1:0] head_tag;
  logic [1:0] head_samples;
  logic [2:0] head_block_x;
  logic [2:0] head_block_y;
  logic [63:0] head_mask;

  logic [TILE_BITS-1:0] tail_bin;
  logic [TAG_BITS-1:0] tail_tag;
  logic [1:0] tail_samples;
  logic [2:0] tail_block_x;
  logic [2:0] tail_block_y;
  logic [63:0] tail_mask;

  assign out_pop = head_valid & out_ready;
  assign head_load = (~head_valid | out_pop) & (tail_valid | mask_write_any);
  assign tail_load = mask_write_any & head_valid & (tail_valid == out_pop);
  assign head_valid_next = tail_valid | mask_write | (head_valid & ~out_pop);
  assign tail_valid_next = (tail_valid & ~out_pop) | (mask_write & head_valid & (tail_valid | ~out_pop));

  // The last steps advance only while the buffer can take one more entry without a pop
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      advance <= 1'b0;
    end
    else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      advance <= ~tail_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load | rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load | rst),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_bin <= tail_bin;
      head_tag <= tail_tag;
      head_samples <= tail_samples;
      head_block_x <= tail_block_x;
      head_block_y <= tail_block_y;
      head_mask <= tail_mask;
    end
    else begin
      head_bin <= mask_tile;
      head_tag <= mask_tag;
      head_samples <= mask_samples;
      head_block_x <= mask_block_x;
      head_block_y <= mask_block_y;
      head_mask <= mask;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_bin <= mask_tile;
    tail_tag <= mask_tag;
    tail_samples <= mask_samples;
    tail_block_x <= mask_block_x;
    tail_block_y <= mask_block_y;
    tail_mask <= mask;
  end

  assign out_valid = head_valid;
  assign out_bin = head_bin;
  assign out_entry.valid = 1'b1;
  assign out_entry.reserved = '0;
  assign out_entry.tag = head_tag;
  assign out_entry.samples = head_samples;
  assign out_entry.block_y = head_block_y;
  assign out_entry.block_x = head_block_x;
  assign out_entry.mask = head_mask;

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      eval <= 1'b0;
      slot_free <= 1'b0;
    end
    else begin
      eval <= advance & sub_emit & (sub_pending != '0);
      slot_free <= advance & mask_valid & mask_free;
    end
  end

  assign busy = (queue_count != '0) | entry_valid | pick_valid | corner_valid | base_valid | sub_valid | sample_valid | mask_valid | head_valid | tail_valid;

endmodule
