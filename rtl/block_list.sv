// Accepted-block list. Entries queue in one single-port 256x32 macro between
// a bypass register at the input and a two-entry prefetch buffer at the
// output. The macro reads whenever the buffer, counting a read in flight, has
// room and the macro holds entries, and it writes the bypass register
// otherwise. The bypass register goes straight to the buffer only while the
// macro is empty, behind any read still in flight, so entries leave in
// arrival order.
module block_list
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  list_entry_t in_entry,
  output logic in_ready,

  output logic out_valid,
  output list_entry_t out_entry,
  input  logic out_ready,

  output logic busy
);

  localparam int STORED_BITS = $bits(list_entry_t);
  localparam int ADDRESS_BITS = 8;
  localparam int DEPTH = 256;

  logic take;
  logic pop;
  logic read;
  logic write;
  logic bypass;
  logic [1:0] left;

  // Bypass register
  logic held_valid;
  list_entry_t held_entry;
  logic held_clk;
  logic held_valid_next;

  // Macro queue
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS:0] stored;
  logic [ADDRESS_BITS:0] stored_next;
  logic reading;
  logic [31:0] ram_rdata;

  // Prefetch buffer, entry 0 at the head
  logic [1:0] buffered;
  logic [1:0] kept;
  list_entry_t [1:0] prefetch;
  logic prefetch_clk;

  assign take = in_valid & in_ready;
  assign out_valid = buffered != 2'd0;
  assign out_entry = prefetch[0];
  assign pop = out_valid & out_ready;

  // Port choice. left counts the buffer after this edge's pop and kept adds a
  // read that lands now, so a read issued here always finds a free entry.
  // A bypassed entry lands behind that read in the same edge.
  assign left = buffered - 2'(pop);
  assign kept = left + 2'(reading);
  assign read = (stored != '0) & (kept < 2'd2);
  assign bypass = held_valid & (stored == '0) & (kept < 2'd2);
  assign write = held_valid & ~bypass & ~read & (stored != (ADDRESS_BITS + 1)'(DEPTH));

  sram_256x32 u_ram (
    .clk   (clk),
    .ce    ((read | write) & ~rst),
    .we    (write),
    .addr  (write ? write_address : read_address),
    .wdata (32'(held_entry)),
    .rdata (ram_rdata)
  );

  // Bypass register
  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (take | rst),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= in_entry;
  end

  // An empty macro cannot read at the next edge, so the bypass register is
  // sure to drain then and may take a new entry in the same edge.
  assign held_valid_next = take | (held_valid & ~bypass & ~write);
  assign stored_next = stored + (ADDRESS_BITS + 1)'(write) - (ADDRESS_BITS + 1)'(read);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      in_ready <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      reading <= 1'b0;
    end
    else begin
      held_valid <= held_valid_next;
      in_ready <= ~held_valid_next | (stored_next == '0);
      write_address <= write_address + ADDRESS_BITS'(write);
      read_address <= read_address + ADDRESS_BITS'(read);
      stored <= stored_next;
      reading <= read;
    end
  end

  // Prefetch buffer
  clock_gate u_prefetch_gate (
    .clk     (clk),
    .enable  (pop | reading | bypass | rst),
    .scan_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (pop) begin
      prefetch[0] <= prefetch[1];
    end
    if (reading) begin
      prefetch[left[0]] <= list_entry_t'(ram_rdata[STORED_BITS-1:0]);
    end
    if (bypass) begin
      prefetch[kept[0]] <= held_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffered <= 2'd0;
    end
    else begin
      buffered <= kept + 2'(bypass);
    end
  end

  assign busy = held_valid | (stored != '0) | reading | out_valid;

endmodule
