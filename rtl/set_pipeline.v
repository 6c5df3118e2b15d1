// ============================================================================
// set_pipeline.v
// Directory lookup pipeline from read to write stage
// ============================================================================

module set_pipeline (
  input              clk,
  input              reset,
  input              scan_en,

  input              issue_valid,
  input      [4:0]   issue_kind,
  input      [7:0]   issue_set,
  input      [25:0]  issue_tag,
  input      [11:0]  issue_id,
  input      [3:0]   issue_way,
  input      [1:0]   issue_epoch,
  input      [6:0]   issue_index,

  input      [511:0] macro_row,
  output             write_valid,
  output     [7:0]   write_set,
  output     [511:0] write_row,

  input      [1:0]   current_epoch,
  output             fence_merge,
  output             fence_write,
  output             destage_busy,

  output             bitmap_valid,
  output             bitmap_set,
  output     [1:0]   bitmap_epoch,
  output     [11:0]  bitmap_slot,

  output             response_valid,
  output     [39:0]  response_data,
  output             command_valid,
  output     [47:0]  command_data,

  output             fill_valid,
  output     [6:0]   fill_index,
  output     [25:0]  fill_tag,

  output             event_writeback,
  output             event_copy,
  output             event_set_full,
  output             event_completion,
  output             event_dropped,
  output             event_fence,
  output     [1:0]   event_fence_epoch,
  output             event_host_merged
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam KIND_WRITE      = 0;
  localparam KIND_READ       = 1;
  localparam KIND_COMPLETION = 2;
  localparam KIND_FENCE      = 3;
  localparam KIND_DESTAGE    = 4;

  localparam [1:0] STATE_FREE  = 2'd0;
  localparam [1:0] STATE_CLEAN = 2'd1;
  localparam [1:0] STATE_DIRTY = 2'd2;

  localparam [2:0] STATUS_HIT       = 3'd0;
  localparam [2:0] STATUS_MISS      = 3'd1;
  localparam [2:0] STATUS_ALLOCATED = 3'd2;
  localparam [2:0] STATUS_COPIED    = 3'd3;
  localparam [2:0] STATUS_SET_FULL  = 3'd4;

  genvar way;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  reg          read_valid;
  reg  [4:0]   read_kind;
  reg  [7:0]   read_set;
  reg  [25:0]  read_tag;
  reg  [11:0]  read_id;
  reg  [3:0]   read_way;
  reg  [1:0]   read_epoch;
  reg  [6:0]   read_index;

  reg          merge_valid;
  reg  [4:0]   merge_kind;
  reg  [7:0]   merge_set;
  reg  [25:0]  merge_tag;
  reg  [11:0]  merge_id;
  reg  [15:0]  merge_way;
  reg  [1:0]   merge_epoch;
  reg  [6:0]   merge_index;
  wire [15:0]  merge_from_merged;
  wire [15:0]  merge_from_write;
  wire [15:0]  merge_from_read;
  reg  [511:0] row_read;

  reg          format_valid;
  reg  [4:0]   format_kind;
  reg  [7:0]   format_set;
  reg  [11:0]  format_id;
  reg  [15:0]  format_way;
  reg  [15:0]  format_source;
  reg  [2:0]   format_status;
  reg          format_writeback;
  reg  [1:0]   format_epoch;
  reg  [6:0]   format_index;
  reg  [511:0] row_merged;

  reg          write_stage_valid;
  reg          write_stage_fence;
  reg          write_stage_destage;
  reg          write_stage_writeback;
  reg  [7:0]   write_stage_set;
  reg  [511:0] row_write;

  wire read_has_row   = read_valid & ~read_kind[KIND_FENCE];
  wire merge_has_row  = merge_valid & ~merge_kind[KIND_FENCE];
  wire format_has_row = format_valid & ~format_kind[KIND_FENCE];

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // Bypass selects from set compares
  wire bypass_merged = read_has_row & merge_has_row & (read_set == merge_set);
  wire bypass_write  = read_has_row & format_has_row & (read_set == format_set) & ~bypass_merged;

  // The third-older row has left the pipeline before this lookup merges, so
  // it is forwarded now from the write register, which still holds it.
  wire forward_write = write_stage_valid & (read_set == write_stage_set);
  wire [511:0] row_read_next = forward_write ? row_write : macro_row;

  wire [15:0] read_way_decoded = 16'd1 << read_way;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      merge_valid <= read_valid;
    end
  end

  // Row selects, one copy for each way
  // Each copy drives the 32 bits of its own way only, so that no select
  // reaches across the directory field through a buffer tree. The copies
  // are kept, since synthesis would merge equal registers back into one.
  generate
    for (way = 0; way < 16; way = way + 1) begin : select
      (* keep *) reg from_merged;
      (* keep *) reg from_write;
      (* keep *) reg from_read;

      (* keep *) always @(posedge clk) begin
        if (reset) begin
          from_merged <= 1'b0;
          from_write <= 1'b0;
          from_read <= 1'b0;
        end else begin
          from_merged <= bypass_merged;
          from_write <= bypass_write;
          from_read <= ~bypass_merged & ~bypass_write;
        end
      end

      assign merge_from_merged[way] = from_merged;
      assign merge_from_write[way] = from_write;
      assign merge_from_read[way] = from_read;
    end
  endgenerate

  always @(posedge clk) begin
    read_kind <= issue_kind;
    read_set <= issue_set;
    read_tag <= issue_tag;
    read_id <= issue_id;
    read_way <= issue_way;
    read_epoch <= issue_epoch;
    read_index <= issue_index;
    merge_kind <= read_kind;
    merge_set <= read_set;
    merge_tag <= read_tag;
    merge_id <= read_id;
    merge_way <= read_way_decoded;
    merge_epoch <= read_epoch;
    merge_index <= read_index;
  end

  wire read_row_clk;

  clock_gate u_read_row_gate (
    .clk         (clk),
    .enable      (read_has_row),
    .test_enable (scan_en),
    .gated_clk   (read_row_clk)
  );

  always @(posedge read_row_clk) begin
    row_read <= row_read_next;
  end

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------

  // Row selection
  wire [511:0] row_in;

  generate
    for (way = 0; way < 16; way = way + 1) begin : choose
      assign row_in[32*way +: 32] = (row_merged[32*way +: 32] & {32{merge_from_merged[way]}})
                                  | (row_write[32*way +: 32] & {32{merge_from_write[way]}})
                                  | (row_read[32*way +: 32] & {32{merge_from_read[way]}});
    end
  endgenerate

  // Epochs by age, newest first
  wire [1:0] epoch_age0 = current_epoch;
  wire [1:0] epoch_age1 = current_epoch - 2'd1;
  wire [1:0] epoch_age2 = current_epoch - 2'd2;
  wire [1:0] epoch_age3 = current_epoch - 2'd3;

  // Per-way compares
  wire [15:0] way_free;
  wire [15:0] way_clean;
  wire [15:0] way_dirty;
  wire [15:0] way_match;
  wire [15:0] way_age0;
  wire [15:0] way_age1;
  wire [15:0] way_age2;
  wire [15:0] way_age3;
  wire [15:0] way_completion_epoch;

  generate
    for (way = 0; way < 16; way = way + 1) begin : compare
      wire [25:0] tag   = row_in[32*way +: 26];
      wire [1:0]  epoch = row_in[32*way + 26 +: 2];
      wire [1:0]  state = row_in[32*way + 28 +: 2];
      assign way_free[way] = (state == STATE_FREE);
      assign way_clean[way] = (state == STATE_CLEAN);
      assign way_dirty[way] = (state == STATE_DIRTY);
      assign way_match[way] = (tag == merge_tag) & (state != STATE_FREE);
      assign way_age0[way] = (epoch == epoch_age0);
      assign way_age1[way] = (epoch == epoch_age1);
      assign way_age2[way] = (epoch == epoch_age2);
      assign way_age3[way] = (epoch == epoch_age3);
      assign way_completion_epoch[way] = (epoch == merge_epoch);
    end
  endgenerate

  // Newest entry of the block
  wire [15:0] dirty_match = way_match & way_dirty;
  wire [15:0] clean_match = way_match & way_clean;
  wire        dirty_age0 = |(dirty_match & way_age0);
  wire        dirty_age1 = |(dirty_match & way_age1);
  wire        dirty_age2 = |(dirty_match & way_age2);
  wire [15:0] newest = clean_match
                     | (dirty_match & way_age0)
                     | (dirty_match & way_age1 & {16{~dirty_age0}})
                     | (dirty_match & way_age2 & {16{~dirty_age0 & ~dirty_age1}})
                     | (dirty_match & way_age3 & {16{~dirty_age0 & ~dirty_age1 & ~dirty_age2}});

  wire hit_current = dirty_age0;
  wire hit_clean   = |clean_match;
  wire any_match   = |way_match;

  // Lowest free way, else lowest clean way
  wire [15:0] free_below;
  wire [15:0] clean_below;

  assign free_below[0] = 1'b0;
  assign clean_below[0] = 1'b0;

  generate
    for (way = 1; way < 16; way = way + 1) begin : prefix
      assign free_below[way] = |way_free[way-1:0];
      assign clean_below[way] = |way_clean[way-1:0];
    end
  endgenerate

  wire [15:0] first_free  = way_free & ~free_below;
  wire [15:0] first_clean = way_clean & ~clean_below;
  wire        any_free    = |way_free;
  wire        any_clean   = |way_clean;
  wire [15:0] new_way     = any_free ? first_free : first_clean;
  wire        have_new    = any_free | any_clean;

  // Host write decision
  wire        host_write   = merge_valid & merge_kind[KIND_WRITE];
  wire        write_change = hit_clean | (~hit_current & have_new);
  wire [15:0] write_target = hit_clean ? clean_match : new_way;

  // Completion decision
  wire        completion = merge_valid & merge_kind[KIND_COMPLETION];
  wire [15:0] completion_owned = merge_way & way_dirty & way_completion_epoch;
  wire        completion_acts = |completion_owned;
  wire        completion_other = |(way_match & ~merge_way);

  // Row merge
  wire [15:0] put_new  = write_target & {16{host_write & write_change}};
  wire [15:0] put_done = completion_owned & {16{completion}};
  wire [1:0]  done_state = completion_other ? STATE_FREE : STATE_CLEAN;
  wire [511:0] row_out;

  generate
    for (way = 0; way < 16; way = way + 1) begin : merge
      wire [31:0] entry_old  = row_in[32*way +: 32];
      wire [31:0] entry_new  = {2'b00, STATE_DIRTY, current_epoch, merge_tag};
      wire [31:0] entry_done = {2'b00, done_state, 2'b00, entry_old[25:0]};
      assign row_out[32*way +: 32] = put_new[way] ? entry_new : (put_done[way] ? entry_done : entry_old);
    end
  endgenerate

  wire merge_writeback = (host_write & write_change) | (completion & completion_acts);

  // Response status
  reg [2:0] status;

  always @(*) begin
    if (merge_kind[KIND_READ]) begin
      status = any_match ? STATUS_HIT : STATUS_MISS;
    end else if (hit_current | hit_clean) begin
      status = STATUS_HIT;
    end else if (~have_new) begin
      status = STATUS_SET_FULL;
    end else if (any_match) begin
      status = STATUS_COPIED;
    end else begin
      status = STATUS_ALLOCATED;
    end
  end

  wire [15:0] response_way = (host_write & write_change) ? write_target : newest;
  wire [15:0] format_way_next = merge_kind[KIND_DESTAGE] ? merge_way : response_way;
  wire [1:0]  format_epoch_next = (merge_kind[KIND_WRITE] | merge_kind[KIND_FENCE]) ? current_epoch : merge_epoch;

  always @(posedge clk) begin
    if (reset) begin
      format_valid <= 1'b0;
      format_writeback <= 1'b0;
    end else begin
      format_valid <= merge_valid;
      format_writeback <= merge_writeback;
    end
  end

  always @(posedge clk) begin
    format_kind <= merge_kind;
    format_set <= merge_set;
    format_id <= merge_id;
    format_way <= format_way_next;
    format_source <= newest;
    format_status <= status;
    format_epoch <= format_epoch_next;
    format_index <= merge_index;
  end

  wire merged_row_clk;

  clock_gate u_merged_row_gate (
    .clk         (clk),
    .enable      (merge_has_row),
    .test_enable (scan_en),
    .gated_clk   (merged_row_clk)
  );

  always @(posedge merged_row_clk) begin
    row_merged <= row_out;
  end

  assign fence_merge = merge_valid & merge_kind[KIND_FENCE];

  // --------------------------------------------------------------------------
  // Format stage
  // --------------------------------------------------------------------------

  // Way numbers
  reg [3:0] way_number;
  reg [3:0] source_number;
  reg [25:0] destage_tag;
  integer index;

  always @(*) begin
    way_number = 4'd0;
    source_number = 4'd0;
    destage_tag = 26'd0;
    for (index = 0; index < 16; index = index + 1) begin
      way_number = way_number | (index[3:0] & {4{format_way[index]}});
      source_number = source_number | (index[3:0] & {4{format_source[index]}});
      destage_tag = destage_tag | (row_merged[32*index +: 26] & {26{format_way[index]}});
    end
  end

  wire [11:0] format_slot = {format_set, way_number};
  wire        slot_given = (format_status == STATUS_HIT)
                         | (format_status == STATUS_ALLOCATED)
                         | (format_status == STATUS_COPIED);
  wire        source_given = (format_status == STATUS_COPIED);
  wire        format_host = format_kind[KIND_WRITE] | format_kind[KIND_READ];

  // Response
  assign response_valid = format_valid & format_host;
  assign response_data = {
    {format_set, source_number} & {12{source_given}},
    format_slot & {12{slot_given}},
    format_status,
    format_kind[KIND_READ],
    format_id
  };

  // Destage command and table fill
  assign command_valid = format_valid & format_kind[KIND_DESTAGE];
  assign command_data = {destage_tag, format_set, format_epoch, format_slot};
  assign fill_valid = command_valid;
  assign fill_index = format_index;
  assign fill_tag = destage_tag;

  // Bitmap set or clear
  assign bitmap_valid = format_valid & ((format_kind[KIND_WRITE] & format_writeback) | format_kind[KIND_DESTAGE]);
  assign bitmap_set = format_kind[KIND_WRITE];
  assign bitmap_epoch = format_epoch;
  assign bitmap_slot = format_slot;

  // Events
  assign event_writeback = format_valid & format_writeback;
  assign event_copy = format_valid & format_kind[KIND_WRITE] & (format_status == STATUS_COPIED);
  assign event_set_full = format_valid & format_kind[KIND_WRITE] & (format_status == STATUS_SET_FULL);
  assign event_completion = format_valid & format_kind[KIND_COMPLETION] & format_writeback;
  assign event_dropped = format_valid & format_kind[KIND_COMPLETION] & ~format_writeback;
  assign event_fence = format_valid & format_kind[KIND_FENCE];
  assign event_fence_epoch = format_epoch;
  assign event_host_merged = format_valid & format_host;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset) begin
      write_stage_valid <= 1'b0;
      write_stage_fence <= 1'b0;
      write_stage_destage <= 1'b0;
      write_stage_writeback <= 1'b0;
    end else begin
      write_stage_valid <= format_has_row;
      write_stage_fence <= format_valid & format_kind[KIND_FENCE];
      write_stage_destage <= format_valid & format_kind[KIND_DESTAGE];
      write_stage_writeback <= format_valid & format_writeback;
    end
  end

  always @(posedge clk) begin
    write_stage_set <= format_set;
  end

  wire write_row_clk;

  clock_gate u_write_row_gate (
    .clk         (clk),
    .enable      (format_has_row),
    .test_enable (scan_en),
    .gated_clk   (write_row_clk)
  );

  always @(posedge write_row_clk) begin
    row_write <= row_merged;
  end

  assign write_valid = write_stage_writeback;
  assign write_set = write_stage_set;
  assign write_row = row_write;
  assign fence_write = write_stage_fence;

  // Destage lookups that have not passed the write stage
  assign destage_busy = (read_valid & read_kind[KIND_DESTAGE])
                      | (merge_valid & merge_kind[KIND_DESTAGE])
                      | (format_valid & format_kind[KIND_DESTAGE])
                      | write_stage_destage;

endmodule
