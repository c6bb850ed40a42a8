// Fine stage: sample coverage of the accepted 4x4 blocks, one bin entry per covered block
//
// List entries queue in a ring, and the entry stage issues their 8x8 blocks one per cycle while the
// records of the waiting lines are read ahead from the setup store, on odd cycles, into a two-record
// buffer. The corner and base stages form each 8x8 block's edge values and test its four 4x4 blocks,
// and a block with no survivor leaves at the base stage. The sub stage issues the survivors to the
// sample tests, FINE_WIDTH pixels per cycle, and the sub, sample and mask stages advance together
// while the two-entry output buffer has room.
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

  // Eight entries cover the wait for records, read at most one per two cycles, so a run of short
  // lines does not back up into the block list, whose macro would then slow the coarse stage.
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int FETCH_DEPTH = QUEUE_DEPTH + 1;
  localparam int FETCH_BITS = $clog2(FETCH_DEPTH + 1);
  localparam int OWED_BITS = 5;

  // An entry is fresh when it is the first of its line with blocks. An entry without blocks only
  // frees its line's slot.
  logic in_take;
  logic in_empty;
  logic in_fresh;
  logic line_open;

  assign in_take = in_valid & in_ready;
  assign in_empty = in_entry.blocks == '0;
  assign in_fresh = ~in_empty & ~line_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
    end
    else if (in_take) begin
      line_open <= ~in_entry.last & (line_open | ~in_empty);
    end
  end

  // Entry queue, a ring. Each entry carries the number of slots freed when it retires.
  logic [TILE_BITS-1:0] queue_tile [QUEUE_DEPTH];
  logic [15:0] queue_blocks [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_fresh;
  logic [1:0] queue_frees [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_youngest;
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS:0] queue_count_next;
  logic queue_any;
  logic queue_pop;
  logic queue_push;

  // Entry stage
  logic entry_valid;
  logic [TILE_BITS-1:0] entry_tile;
  logic [15:0] entry_blocks;
  logic entry_fresh;
  logic [1:0] entry_frees;
  logic [15:0] entry_lowest;
  logic [15:0] entry_rest;
  logic [3:0] entry_block;
  logic entry_ready;
  logic entry_issue;
  logic entry_done;
  logic entry_load;
  logic record_ready;
  logic line_switch;
  logic pick_ready;

  // An empty entry adds its free to the youngest entry still waiting, or frees at once when
  // nothing waits. One that finds the youngest owing three frees is queued itself.
  logic [1:0] fold_add;
  logic [1:0] youngest_frees;
  logic fold;
  logic fold_queue;
  logic fold_entry;
  logic fold_now;

  assign queue_any = queue_count != '0;
  assign queue_youngest = {queue_write[0], queue_write[QUEUE_DEPTH-1:1]};

  always_comb begin
    youngest_frees = queue_any ? '0 : entry_frees;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      youngest_frees = youngest_frees | ((queue_any & queue_youngest[i]) ? queue_frees[i] : '0);
    end
  end

  assign fold = in_take & in_empty & ~((queue_any | entry_valid) & (youngest_frees == 2'd3));
  assign fold_queue = fold & queue_any;
  assign fold_entry = fold & ~queue_any & entry_valid;
  assign fold_now = fold & ~queue_any & ~entry_valid;
  assign fold_add = {1'b0, in_entry.last};
  assign queue_push = in_take & ~fold;
  assign queue_count_next = queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_read <= QUEUE_DEPTH'(1);
      queue_write <= QUEUE_DEPTH'(1);
      in_ready <= 1'b0;
    end
    else begin
      queue_count <= queue_count_next;
      if (queue_pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      if (queue_push) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      in_ready <= queue_count_next != (QUEUE_BITS+1)'(QUEUE_DEPTH);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic write;
    logic add;
    logic queue_clk;
    logic [TILE_BITS-1:0] tile;
    logic [15:0] blocks;
    logic fresh;
    logic [1:0] frees;

    assign write = queue_push & queue_write[i];
    assign add = fold_queue & queue_youngest[i];

    clock_gate u_queue_gate (
      .clk     (clk),
      .enable  (write | add | rst),
      .scan_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (write) begin
        tile <= in_entry.tile;
        blocks <= in_entry.blocks;
        fresh <= in_fresh;
        frees <= {1'b0, in_entry.last};
      end
      else begin
        frees <= frees + fold_add;
      end
    end

    assign queue_tile[i] = tile;
    assign queue_blocks[i] = blocks;
    assign queue_fresh[i] = fresh;
    assign queue_frees[i] = frees;
  end

  // Entry stage: one 8x8 block per cycle, lowest first. A fresh entry waits for its line's record.
  assign entry_lowest = entry_blocks & (~entry_blocks + 16'd1);
  assign entry_rest = entry_blocks & ~entry_lowest;

  always_comb begin
    entry_block = '0;
    for (int i = 15; i >= 0; i--) begin
      if (entry_blocks[i]) begin
        entry_block = 4'(i);
      end
    end
  end

  assign entry_ready = entry_valid & (entry_blocks != '0) & (~entry_fresh | record_ready);
  assign entry_issue = entry_ready & pick_ready;
  assign entry_done = entry_valid & ((entry_blocks == '0) | (entry_issue & (entry_rest == '0)));
  assign entry_load = queue_any & (~entry_valid | entry_done);
  assign queue_pop = entry_load;
  assign line_switch = entry_issue & entry_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end
    else begin
      entry_valid <= entry_load | (entry_valid & ~entry_done);
    end
  end

  // Queue front, selected by the one-hot read position
  logic [TILE_BITS-1:0] front_tile;
  logic [15:0] front_blocks;
  logic front_fresh;
  logic [1:0] front_frees;

  always_comb begin
    front_tile = '0;
    front_blocks = '0;
    front_fresh = 1'b0;
    front_frees = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      front_tile = front_tile | (queue_read[i] ? queue_tile[i] : '0);
      front_blocks = front_blocks | (queue_read[i] ? queue_blocks[i] : '0);
      front_fresh = front_fresh | (queue_read[i] & queue_fresh[i]);
      front_frees = front_frees | (queue_read[i] ? queue_frees[i] : '0);
    end
  end

  // Entry load, with a free folded into the last queued entry as it moves here
  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_tile <= front_tile;
      entry_blocks <= front_blocks;
      entry_fresh <= front_fresh;
      entry_frees <= front_frees + ((fold_queue & (queue_count == 1'b1)) ? fold_add : 2'd0);
    end
    else begin
      if (entry_issue) begin
        entry_blocks <= entry_rest;
        entry_fresh <= 1'b0;
      end
      if (fold_entry) begin
        entry_frees <= entry_frees + fold_add;
      end
    end
  end

  // Slot frees go out one per cycle in line order. A slot is freed when its line's last entry leaves
  // the entry stage, because the line registers hold the record from then on.
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_sum;
  logic [2:0] retire_frees;

  assign retire_frees = entry_done ? (3'(entry_frees) + (fold_entry ? 3'(fold_add) : 3'd0)) : 3'd0;
  assign owed_sum = owed + OWED_BITS'(retire_frees) + OWED_BITS'(fold_now & in_entry.last);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      slot_free <= 1'b0;
    end
    else begin
      owed <= owed_sum - OWED_BITS'(owed_sum != '0);
      slot_free <= owed_sum != '0;
    end
  end

  // Record fetch: the slots of fresh entries whose records are not yet held, oldest first
  logic [SLOT_BITS-1:0] fetch_slot [FETCH_DEPTH];
  logic [FETCH_BITS-1:0] fetch_count;
  logic [FETCH_BITS-1:0] fetch_kept;
  logic fetch_push;
  logic fetch_more;
  logic fetch_issue;

  // Record buffer: two records, taken in order at each line switch. The store is read on every odd
  // cycle while a record is wanted. Read data is valid only in the cycle after the read, so it is
  // kept if the buffer has room then and read again otherwise.
  logic [1:0] record_count;
  logic record_head;
  logic record_tail;
  logic record_keep;
  logic read_valid;
  line_record_t record_line;

  // The kept record leaves the slot list at once, so the next read names the slot after it
  assign record_keep = read_valid & (record_count != 2'd2);
  assign fetch_push = in_take & in_fresh;
  assign fetch_kept = fetch_count - FETCH_BITS'(record_keep);
  assign fetch_more = (fetch_count > FETCH_BITS'(1)) | ((fetch_count == FETCH_BITS'(1)) & ~record_keep);
  assign fetch_issue = ~phase & (fetch_more | fetch_push);
  assign record_ready = record_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_count <= '0;
      store_re <= 1'b0;
      store_slot <= '0;
      read_valid <= 1'b0;
      record_count <= '0;
      record_head <= 1'b0;
      record_tail <= 1'b0;
    end
    else begin
      fetch_count <= fetch_kept + FETCH_BITS'(fetch_push);
      store_re <= fetch_issue;
      if (fetch_issue) begin
        if (~fetch_more) begin
          store_slot <= in_entry.slot;
        end
        else if (record_keep) begin
          store_slot <= fetch_slot[1];
        end
        else begin
          store_slot <= fetch_slot[0];
        end
      end
      read_valid <= store_re;
      record_count <= record_count + 2'(record_keep) - 2'(line_switch);
      record_head <= record_head ^ line_switch;
      record_tail <= record_tail ^ record_keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FETCH_DEPTH; i++) begin
      if (record_keep & (i < FETCH_DEPTH - 1)) begin
        fetch_slot[i] <= fetch_slot[i+1];
      end
      if (fetch_push & (FETCH_BITS'(i) == fetch_kept)) begin
        fetch_slot[i] <= in_entry.slot;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_record
    logic record_clk;
    line_record_t held;

    clock_gate u_record_gate (
      .clk     (clk),
      .enable  ((record_keep & (record_tail == 1'(i))) | rst),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      held <= store_rdata[$bits(line_record_t)-1:0];
    end
  end

  assign record_line = record_head ? g_record[1].held : g_record[0].held;

  // Pick register: one 8x8 block
  logic pick_valid;
  logic [TILE_BITS-1:0] pick_tile;
  logic [3:0] pick_block;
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
      pick_tile <= entry_tile;
      pick_block <= entry_block;
    end
  end

  // Stage handshakes. A base block whose 4x4 blocks all fail leaves without entering the sub stage.
  logic corner_valid;
  logic base_valid;
  logic base_pass;
  logic sub_valid;
  logic sample_valid;
  logic base_ready;
  logic sub_take;
  logic sub_last;
  logic advance;
  logic [3:0] edge_accept [4];
  logic [3:0] accept_all;

  assign accept_all = edge_accept[0] & edge_accept[1] & edge_accept[2] & edge_accept[3];
  assign base_pass = base_valid & (accept_all != '0);
  assign corner_ready = ~corner_valid | base_ready;
  assign base_ready = ~base_pass | sub_take;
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
        sub_valid <= base_pass;
      end
      if (advance) begin
        sample_valid <= sub_valid;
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
    .enable  ((base_pass & sub_take) | rst),
    .scan_en (scan_en),
    .gclk    (sub_clk)
  );

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  ((sub_valid & advance) | rst),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  // Line record
  logic [TAG_BITS-1:0] line_tag;
  logic [1:0] line_samples;

  always_ff @(posedge line_clk) begin
    line_tag <= record_line.tag;
    line_samples <= record_line.samples;
  end

  // Corner, base and sub stage fields
  logic [TILE_BITS-1:0] corner_tile;
  logic [3:0] corner_block;
  logic [TAG_BITS-1:0] corner_tag;
  logic [1:0] corner_samples;

  logic [TILE_BITS-1:0] base_tile;
  logic [3:0] base_block;
  logic [TAG_BITS-1:0] base_tag;
  logic [1:0] base_samples;

  logic [TILE_BITS-1:0] sub_tile;
  logic [3:0] sub_block;
  logic [TAG_BITS-1:0] sub_tag;
  logic [1:0] sub_samples;

  always_ff @(posedge corner_clk) begin
    corner_tile <= pick_tile;
    corner_block <= pick_block;
    corner_tag <= line_tag;
    corner_samples <= line_samples;
  end

  always_ff @(posedge base_clk) begin
    base_tile <= corner_tile;
    base_block <= corner_block;
    base_tag <= corner_tag;
    base_samples <= corner_samples;
  end

  always_ff @(posedge sub_clk) begin
    sub_tile <= base_tile;
    sub_block <= base_block;
    sub_tag <= base_tag;
    sub_samples <= base_samples;
  end

  // Edge arithmetic
  logic [PASS_BITS-1:0] edge_pass [4];
  logic [3:0] sub_pending;
  logic [3:0] sub_current;
  logic sub_half;
  logic [3:0] sub_rest;
  logic [1:0] sub_index;
  logic sample_half;
  logic select_load;
  logic [3:0] select_next;
  logic select_clk;

  // The 4x4 block in issue changes when an 8x8 block enters the sub stage and after the last
  // half of each block. Each edge registers the block's offset with it, so that the sample add
  // starts from a register and not from the one-hot select's fan-out to every edge's bits.
  assign select_load = sub_take | (advance & ((HALVES == 1) | sub_half));
  assign select_next = sub_take ? (accept_all & (~accept_all + 4'd1)) : (sub_rest & (~sub_rest + 4'd1));

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_load | rst),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_edge
    fine_edge u_edge (
      .line_clk       (line_clk),
      .corner_clk     (corner_clk),
      .base_clk       (base_clk),
      .sub_clk        (sub_clk),
      .sample_clk     (sample_clk),
      .select_clk     (select_clk),
      .record_edge    (record_line.edges[i]),
      .corner_samples (corner_samples),
      .pick_column    ({pick_tile[1:0], pick_block[1:0]}),
      .pick_row       ({pick_tile[3:2], pick_block[3:2]}),
      .select_next    (select_next),
      .select_base    (sub_take),
      .sub_half       (sub_half),
      .accept         (edge_accept[i]),
      .pass           (edge_pass[i])
    );
  end

  // Sub stage: issues the accepted 4x4 blocks of one 8x8 block in order. The block in issue is
  // held one-hot, so the sample step selects its offset without decoding.
  assign sub_rest = sub_pending & ~sub_current;
  assign sub_index = {sub_current[2] | sub_current[3], sub_current[1] | sub_current[3]};
  assign sub_last = (sub_rest == '0) & ((HALVES == 1) | sub_half);

  always_ff @(posedge clk) begin
    if (select_load) begin
      sub_current <= select_next;
    end
    if (sub_take) begin
      sub_pending <= accept_all;
      sub_half <= 1'b0;
    end
    else if (advance) begin
      if ((HALVES == 2) & ~sub_half) begin
        sub_half <= 1'b1;
      end
      else begin
        sub_pending <= sub_rest;
        sub_half <= 1'b0;
      end
    end
  end

  // Sample stage fields
  logic [TILE_BITS-1:0] sample_tile;
  logic [2:0] sample_block_x;
  logic [2:0] sample_block_y;
  logic [TAG_BITS-1:0] sample_tag;
  logic [1:0] sample_samples;

  always_ff @(posedge sample_clk) begin
    sample_tile <= sub_tile;
    sample_block_x <= {sub_block[1:0], sub_index[0]};
    sample_block_y <= {sub_block[3:2], sub_index[1]};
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
      .enable  ((advance & mask_valid & ~mask_half) | rst),
      .scan_en (scan_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_mask <= lane_mask;
    end

    assign mask = {lane_mask, partial_mask};
    assign mask_final = mask_half;
  end

  assign mask_write_any = advance & mask_valid & mask_final;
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
    end
    else begin
      eval <= advance & sub_valid;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) ~store_re | phase);
  assert property (@(posedge clk) disable iff (rst) fetch_count <= FETCH_BITS'(FETCH_DEPTH));
  assert property (@(posedge clk) disable iff (rst) owed_sum >= owed);

  assign busy = queue_any | entry_valid | (owed != '0) | pick_valid | corner_valid | base_valid | sub_valid | sample_valid | mask_valid | head_valid | tail_valid;

endmodule
