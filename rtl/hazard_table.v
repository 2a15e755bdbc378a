module hazard_table #(
  parameter ENTRIES = 48
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  input  [31:0] lookup_addr,
  output        lookup_match,
  output [5:0]  lookup_entry,
  output        lookup_full,

  input         alloc,
  input  [31:0] alloc_addr,
  input         alloc_full,
  output [5:0]  free_entry,
  output        table_full,

  input         retire,
  input  [5:0]  retire_entry,

  input  [5:0]  watch_entry,
  output        watch_busy,

  input  [3:0]  bank_free_valid,
  input  [23:0] bank_free_slot,
  input         ext_free_valid,
  input  [5:0]  ext_free_slot
);

  localparam GROUPS = (ENTRIES + 7) / 8;

  reg  [ENTRIES-1:0] valid;
  reg  [ENTRIES-1:0] youngest;
  wire [ENTRIES-1:0] hits;
  wire [ENTRIES-1:0] full_hits;

  // first free entry, eight at a time
  reg [8*GROUPS-1:0] open;
  reg [GROUPS-1:0]   group_open;
  reg [3*GROUPS-1:0] group_first;
  reg [2:0]          first_group;
  integer g;
  integer i;
  integer h;

  always @* begin
    open = {8*GROUPS{1'b0}};
    open[ENTRIES-1:0] = ~valid;
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_open[g] = |open[8 * g +: 8];
      group_first[3 * g +: 3] = 3'd0;
      for (i = 7; i >= 0; i = i - 1)
        if (open[8 * g + i])
          group_first[3 * g +: 3] = i[2:0];
    end
  end

  always @* begin
    first_group = 3'd0;
    for (h = GROUPS - 1; h >= 0; h = h - 1)
      if (group_open[h])
        first_group = h[2:0];
  end

  assign free_entry = {first_group, group_first[3 * first_group +: 3]};
  assign table_full = ~|group_open;

  // entry updates
  reg [ENTRIES-1:0] allocated;
  reg [ENTRIES-1:0] retired;
  reg [ENTRIES-1:0] freed;
  integer e;
  integer b;

  always @* begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      allocated[e] = alloc && free_entry == e[5:0];
      retired[e] = retire && retire_entry == e[5:0];
      freed[e] = ext_free_valid && ext_free_slot == e[5:0];
      for (b = 0; b < 4; b = b + 1)
        freed[e] = freed[e] | (bank_free_valid[b] && bank_free_slot[6 * b +: 6] == e[5:0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid <= {ENTRIES{1'b0}};
    else
      valid <= valid & ~freed | allocated;
  end

  always @(posedge clk)
    youngest <= youngest & ~retired | allocated;

  genvar n;
  generate
    for (n = 0; n < ENTRIES; n = n + 1) begin : entry
      wire        gated_clk;
      reg  [31:0] address;
      reg         full;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (allocated[n]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        address <= alloc_addr;
        full <= alloc_full;
      end

      assign hits[n] = valid[n] & youngest[n] & (address == lookup_addr);
      assign full_hits[n] = hits[n] & full;
    end
  endgenerate

  // compare, at most one youngest hit
  reg [5:0] table_entry;
  integer m;

  always @* begin
    table_entry = 6'd0;
    for (m = 0; m < ENTRIES; m = m + 1)
      if (hits[m])
        table_entry = table_entry | m[5:0];
  end

  // the write issued at this edge is not in the table yet and wins over it
  wire bypass = alloc & (alloc_addr == lookup_addr);

  assign lookup_match = bypass | (|hits);
  assign lookup_entry = bypass ? free_entry : table_entry;
  assign lookup_full = bypass ? alloc_full : |full_hits;

  // read waiting on a partial write
  reg [63:0] valid_wide;

  always @* begin
    valid_wide = 64'd0;
    valid_wide[ENTRIES-1:0] = valid;
  end

  assign watch_busy = valid_wide[watch_entry];

endmodule
