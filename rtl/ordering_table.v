// ============================================================================
// ordering_table.v
// Destages in flight, matched by slot and epoch
// ============================================================================

module ordering_table #(
  parameter ORDER_DEPTH = 64
) (
  input                    clk,
  input                    reset,
  input                    scan_en,

  input  [11:0]            match_slot,
  input  [1:0]             match_epoch,
  output [ORDER_DEPTH-1:0] match_hit,
  output [25:0]            match_tag,

  input  [ORDER_DEPTH-1:0] release_entries,

  input                    allocate,
  input  [11:0]            allocate_slot,
  input  [1:0]             allocate_epoch,
  output [6:0]             free_index,
  output                   full,

  input                    fill,
  input  [6:0]             fill_index,
  input  [25:0]            fill_tag,

  output [3:0]             epoch_busy,
  output [7:0]             used
);

  localparam GROUPS = (ORDER_DEPTH + 7) / 8;
  localparam PADDED = GROUPS * 8;

  genvar entry;
  genvar group;
  integer free_entry;
  integer hit_entry;

  wire [ORDER_DEPTH-1:0] valid;
  wire [ORDER_DEPTH-1:0] first_free;
  wire [ORDER_DEPTH-1:0] epoch_is0;
  wire [ORDER_DEPTH-1:0] epoch_is1;
  wire [ORDER_DEPTH-1:0] epoch_is2;
  wire [ORDER_DEPTH-1:0] epoch_is3;
  wire [26*ORDER_DEPTH-1:0] tag_hit;

  // --------------------------------------------------------------------------
  // Lowest free entry, in groups of eight
  // --------------------------------------------------------------------------
  wire [PADDED-1:0] free_padded = {{(PADDED-ORDER_DEPTH){1'b0}}, ~valid};
  wire [GROUPS-1:0] group_any;
  wire [GROUPS-1:0] group_below;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : free_group
      assign group_any[group] = |free_padded[8*group +: 8];
      if (group == 0) begin : first
        assign group_below[group] = 1'b0;
      end else begin : later
        assign group_below[group] = |group_any[group-1:0];
      end
    end
  endgenerate

  generate
    for (entry = 0; entry < ORDER_DEPTH; entry = entry + 1) begin : free_select
      if (entry % 8 == 0) begin : lead
        assign first_free[entry] = free_padded[entry] & ~group_below[entry/8];
      end else begin : follow
        assign first_free[entry] = free_padded[entry] & ~(|free_padded[entry-1:(entry/8)*8]) & ~group_below[entry/8];
      end
    end
  endgenerate

  reg [6:0] free_number;

  always @(*) begin
    free_number = 7'd0;
    for (free_entry = 0; free_entry < ORDER_DEPTH; free_entry = free_entry + 1) begin
      free_number = free_number | (free_entry[6:0] & {7{first_free[free_entry]}});
    end
  end

  assign free_index = free_number;
  assign full = ~|group_any;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  generate
    for (entry = 0; entry < ORDER_DEPTH; entry = entry + 1) begin : table_entry
      localparam [6:0] NUMBER = entry;
      reg         in_use;
      reg         filled;
      reg  [11:0] slot;
      reg  [1:0]  epoch;
      reg  [25:0] tag;
      wire        allocate_here = allocate & first_free[entry];
      wire        fill_here = fill & (fill_index == NUMBER);
      wire        key_clk;
      wire        tag_clk;

      always @(posedge clk) begin
        if (reset) begin
          in_use <= 1'b0;
          filled <= 1'b0;
        end else if (allocate_here) begin
          in_use <= 1'b1;
          filled <= 1'b0;
        end else if (release_entries[entry]) begin
          in_use <= 1'b0;
          filled <= 1'b0;
        end else if (fill_here) begin
          filled <= 1'b1;
        end
      end

      assign valid[entry] = in_use;

      clock_gate u_key_gate (
        .clk         (clk),
        .enable      (allocate_here),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      always @(posedge key_clk) begin
        slot <= allocate_slot;
        epoch <= allocate_epoch;
      end

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (fill_here),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= fill_tag;
      end

      // An entry matches only once its tag is filled, so that a completion
      // always carries a real tag into the merge stage.
      assign match_hit[entry] = in_use & filled & (slot == match_slot) & (epoch == match_epoch);
      assign tag_hit[26*entry +: 26] = tag & {26{match_hit[entry]}};
      assign epoch_is0[entry] = valid[entry] & (epoch == 2'd0);
      assign epoch_is1[entry] = valid[entry] & (epoch == 2'd1);
      assign epoch_is2[entry] = valid[entry] & (epoch == 2'd2);
      assign epoch_is3[entry] = valid[entry] & (epoch == 2'd3);
    end
  endgenerate

  reg [25:0] tag_found;

  always @(*) begin
    tag_found = 26'd0;
    for (hit_entry = 0; hit_entry < ORDER_DEPTH; hit_entry = hit_entry + 1) begin
      tag_found = tag_found | tag_hit[26*hit_entry +: 26];
    end
  end

  assign match_tag = tag_found;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  reg [3:0] epoch_present;
  reg [7:0] used_count;

  always @(posedge clk) begin
    if (reset) begin
      epoch_present <= 4'd0;
      used_count <= 8'd0;
    end else begin
      epoch_present <= {|epoch_is3, |epoch_is2, |epoch_is1, |epoch_is0};
      used_count <= used_count + {7'd0, allocate} - {7'd0, |release_entries};
    end
  end

  assign epoch_busy = epoch_present;
  assign used = used_count;

endmodule
