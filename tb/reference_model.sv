// ============================================================================
// reference_model.sv
// Transaction-level model of the snapshot engine
// ============================================================================

package reference_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int SETS   = 256;
  localparam int WAYS   = 16;
  localparam int SLOTS  = 4096;
  localparam int EPOCHS = 4;

  localparam bit [1:0] STATE_FREE  = 2'd0;
  localparam bit [1:0] STATE_CLEAN = 2'd1;
  localparam bit [1:0] STATE_DIRTY = 2'd2;

  localparam bit [2:0] STATUS_HIT       = 3'd0;
  localparam bit [2:0] STATUS_MISS      = 3'd1;
  localparam bit [2:0] STATUS_ALLOCATED = 3'd2;
  localparam bit [2:0] STATUS_COPIED    = 3'd3;
  localparam bit [2:0] STATUS_SET_FULL  = 3'd4;

  localparam bit CHANNEL_WRITE = 1'b0;
  localparam bit CHANNEL_READ  = 1'b1;

  // Interrupt causes
  localparam int CAUSE_RETIRED  = 0;
  localparam int CAUSE_DROPPED  = 1;
  localparam int CAUSE_SET_FULL = 2;
  localparam int CAUSE_FENCED   = 3;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_CAPABILITY       = 12'h000;
  localparam bit [11:0] REG_STATUS           = 12'h004;
  localparam bit [11:0] REG_FENCE            = 12'h008;
  localparam bit [11:0] REG_SEAL             = 12'h00C;
  localparam bit [11:0] REG_DESTAGE_ENABLE   = 12'h010;
  localparam bit [11:0] REG_INT_STATUS       = 12'h014;
  localparam bit [11:0] REG_INT_ENABLE       = 12'h018;
  localparam bit [11:0] REG_RESPONSE_COUNT   = 12'h020;
  localparam bit [11:0] REG_FENCE_RESPONSES0 = 12'h030;
  localparam bit [11:0] REG_COUNT_BASE       = 12'h040;

  // Counter order follows the register map from COUNT_LOOKUPS up
  localparam int COUNT_LOOKUPS     = 0;
  localparam int COUNT_WRITEBACKS  = 1;
  localparam int COUNT_WRITES      = 2;
  localparam int COUNT_READS       = 3;
  localparam int COUNT_COPIES      = 4;
  localparam int COUNT_SET_FULL    = 5;
  localparam int COUNT_DESTAGES    = 6;
  localparam int COUNT_COMPLETIONS = 7;
  localparam int COUNT_DROPPED     = 8;
  localparam int COUNT_FENCES      = 9;
  localparam int COUNT_RETIRED     = 10;
  localparam int COUNTERS          = 11;

  function automatic string counter_name(int index);
    case (index)
      COUNT_LOOKUPS     : return "COUNT_LOOKUPS";
      COUNT_WRITEBACKS  : return "COUNT_WRITEBACKS";
      COUNT_WRITES      : return "COUNT_WRITES";
      COUNT_READS       : return "COUNT_READS";
      COUNT_COPIES      : return "COUNT_COPIES";
      COUNT_SET_FULL    : return "COUNT_SET_FULL";
      COUNT_DESTAGES    : return "COUNT_DESTAGES";
      COUNT_COMPLETIONS : return "COUNT_COMPLETIONS";
      COUNT_DROPPED     : return "COUNT_DROPPED";
      COUNT_FENCES      : return "COUNT_FENCES";
      default           : return "COUNT_RETIRED";
    endcase
  endfunction

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // ==========================================================================
  // Formats
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  reserved;
    logic [1:0]  state;
    logic [1:0]  epoch;
    logic [25:0] tag;
  } entry_t;

  typedef entry_t [WAYS-1:0] row_t;

  typedef struct packed {
    logic [11:0] source;
    logic [11:0] slot;
    logic [2:0]  status;
    logic        channel;
    logic [11:0] id;
  } response_t;

  typedef struct packed {
    logic [33:0] block;
    logic [1:0]  epoch;
    logic [11:0] slot;
  } command_t;

  typedef struct {
    bit [11:0] slot;
    bit [1:0]  epoch;
    longint    cycle;
  } effect_t;

  function automatic string status_name(bit [2:0] status);
    case (status)
      STATUS_HIT       : return "hit";
      STATUS_MISS      : return "miss";
      STATUS_ALLOCATED : return "allocated";
      STATUS_COPIED    : return "copied";
      STATUS_SET_FULL  : return "set full";
      default          : return "reserved";
    endcase
  endfunction

  function automatic string response_text(response_t response);
    return $sformatf("%s id %0d %s slot 0x%03h source 0x%03h",
                     response.channel ? "read" : "write", response.id,
                     status_name(response.status), response.slot, response.source);
  endfunction

  function automatic string command_text(command_t command);
    return $sformatf("slot 0x%03h epoch %0d block 0x%09h",
                     command.slot, command.epoch, command.block);
  endfunction

  // ==========================================================================
  // Set operations
  // ==========================================================================

  function automatic bit [1:0] age_of(entry_t entry, bit [1:0] current);
    if (entry.state == STATE_CLEAN) begin
      return 2'd0;
    end
    return current - entry.epoch;
  endfunction

  function automatic int newest_way(row_t row, bit [25:0] tag, bit [1:0] current);
    int best;
    int best_age;

    best     = -1;
    best_age = EPOCHS;
    for (int w = 0; w < WAYS; w++) begin
      if (row[w].state != STATE_FREE && row[w].tag == tag) begin
        if (row[w].state == STATE_CLEAN) begin
          return w;
        end
        if (int'(age_of(row[w], current)) < best_age) begin
          best     = w;
          best_age = age_of(row[w], current);
        end
      end
    end
    return best;
  endfunction

  function automatic int new_way(row_t row);
    for (int w = 0; w < WAYS; w++) begin
      if (row[w].state == STATE_FREE) begin
        return w;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (row[w].state == STATE_CLEAN) begin
        return w;
      end
    end
    return -1;
  endfunction

  // A host lookup on one set: the response and the row it leaves
  function automatic response_t host_lookup_row(
    inout row_t    row,
    input bit      channel,
    input bit [33:0] block,
    input bit [11:0] id,
    input bit [1:0]  current,
    output bit     writeback,
    output int     dirtied_way
  );
    response_t response;
    bit [7:0]  set;
    bit [25:0] tag;
    int        newest;
    int        way;

    set         = block[7:0];
    tag         = block[33:8];
    writeback   = 1'b0;
    dirtied_way = -1;
    response    = '0;
    response.id      = id;
    response.channel = channel;
    newest      = newest_way(row, tag, current);

    // Host read
    if (channel == CHANNEL_READ) begin
      if (newest >= 0) begin
        response.status = STATUS_HIT;
        response.slot   = {set, 4'(newest)};
      end else begin
        response.status = STATUS_MISS;
      end
      return response;
    end

    // Host write on an entry of the block
    if (newest >= 0 && row[newest].state == STATE_DIRTY && row[newest].epoch == current) begin
      response.status = STATUS_HIT;
      response.slot   = {set, 4'(newest)};
      return response;
    end
    if (newest >= 0 && row[newest].state == STATE_CLEAN) begin
      response.status     = STATUS_HIT;
      response.slot       = {set, 4'(newest)};
      row[newest].state   = STATE_DIRTY;
      row[newest].epoch   = current;
      writeback           = 1'b1;
      dirtied_way         = newest;
      return response;
    end

    // Copy or allocation into a new way
    way = new_way(row);
    if (way < 0) begin
      response.status = STATUS_SET_FULL;
      return response;
    end
    response.slot = {set, 4'(way)};
    if (newest >= 0) begin
      response.status = STATUS_COPIED;
      response.source = {set, 4'(newest)};
    end else begin
      response.status = STATUS_ALLOCATED;
    end
    row[way]    = '{reserved: 2'd0, state: STATE_DIRTY, epoch: current, tag: tag};
    writeback   = 1'b1;
    dirtied_way = way;
    return response;
  endfunction

  // A completion that acts: clean, or free when another entry holds the tag
  function automatic void completion_row(inout row_t row, input int way);
    bit other;

    other = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (w != way && row[w].state != STATE_FREE && row[w].tag == row[way].tag) begin
        other = 1'b1;
      end
    end
    if (other) begin
      row[way] = '0;
    end else begin
      row[way].state = STATE_CLEAN;
      row[way].epoch = 2'd0;
    end
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class reference_model;

    int          order_depth;
    longint      effect_bound;

    // Directory and bitmaps
    row_t        directory [SETS];
    bit          bitmap [EPOCHS][SLOTS];
    int          bitmap_count [EPOCHS];

    // Epochs
    bit [1:0]    current;
    bit [1:0]    frozen [$];
    bit          sealed [EPOCHS];
    bit          destage_enabled;
    int unsigned response_count;
    int unsigned fence_responses [EPOCHS];

    // Ordering table, keyed by {epoch, slot}
    bit [25:0]   table_tag [bit [13:0]];
    int          table_entries [EPOCHS];

    // Completions whose directory change is not yet placed among host lookups
    effect_t     effects [$];

    // Counters and interrupts
    int unsigned counters [COUNTERS];
    bit [3:0]    int_status;
    bit [3:0]    int_enable;

    function new(int depth);
      order_depth  = depth;
      effect_bound = 64;
      int_enable   = '0;
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      foreach (directory[s]) begin
        directory[s] = '0;
      end
      foreach (bitmap[e, s]) begin
        bitmap[e][s] = 1'b0;
      end
      foreach (bitmap_count[e]) begin
        bitmap_count[e]    = 0;
        sealed[e]          = 1'b0;
        fence_responses[e] = 0;
        table_entries[e]   = 0;
      end
      foreach (counters[i]) begin
        counters[i] = 0;
      end
      current         = 2'd0;
      frozen          = {};
      destage_enabled = 1'b0;
      response_count  = 0;
      int_status      = '0;
      table_tag.delete();
      effects         = {};
    endfunction

    function void reset_axil();
      int_enable = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Epoch state
    // ------------------------------------------------------------------------

    function int open_epochs();
      return 1 + frozen.size();
    endfunction

    function bit is_frozen(bit [1:0] epoch);
      foreach (frozen[i]) begin
        if (frozen[i] == epoch) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int table_used();
      return table_tag.num();
    endfunction

    function bit irq();
      return |(int_status & int_enable);
    endfunction

    function bit [31:0] frozen_mask();
      bit [31:0] mask;

      mask = '0;
      foreach (frozen[i]) begin
        mask[frozen[i]] = 1'b1;
      end
      return mask;
    endfunction

    // STATUS as the model sees it, and the bits that are defined for a check
    function bit [31:0] status_word(bit fence_pending, bit initializing);
      bit [31:0] word;
      bit [3:0]  sealed_bits;

      word        = '0;
      sealed_bits = '0;
      foreach (frozen[i]) begin
        sealed_bits[frozen[i]] = sealed[frozen[i]];
      end
      word[1:0]   = current;
      word[4:2]   = 3'(open_epochs());
      word[5]     = fence_pending;
      word[6]     = initializing;
      word[7]     = destage_enabled;
      word[11:8]  = frozen_mask()[3:0];
      word[15:12] = sealed_bits;
      word[17:16] = frozen.size() > 0 ? frozen[0] : 2'd0;
      word[18]    = scanning();
      word[31:24] = 8'(table_used());
      return word;
    endfunction

    function bit scanning();
      return frozen.size() > 0 && sealed[frozen[0]] && destage_enabled;
    endfunction

    // The oldest field means nothing with no frozen epoch, and the scanning
    // bit is only compared where the scanner has no epoch to work on.
    function bit [31:0] status_mask();
      bit [31:0] mask;

      mask = '1;
      if (frozen.size() == 0) begin
        mask[17:16] = 2'b00;
      end
      if (scanning()) begin
        mask[18] = 1'b0;
      end
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Host lookups
    // ------------------------------------------------------------------------

    local function void commit_effect();
      effect_t effect;
      int      way;

      effect = effects.pop_front();
      way    = effect.slot[3:0];
      completion_row(directory[effect.slot[11:4]], way);
    endfunction

    function void commit_effects_before(longint cycle);
      while (effects.size() > 0 && effects[0].cycle + effect_bound < cycle) begin
        commit_effect();
      end
    endfunction

    function void commit_all_effects();
      while (effects.size() > 0) begin
        commit_effect();
      end
    endfunction

    // The expected response with every waiting completion placed after it
    function response_t expected_host(bit channel, bit [33:0] block, bit [11:0] id);
      row_t row;
      bit   writeback;
      int   dirtied_way;

      row = directory[block[7:0]];
      return host_lookup_row(row, channel, block, id, current, writeback, dirtied_way);
    endfunction

    // Completions of the same set may have issued before the lookup or not.
    // The earliest placement that gives the seen response is taken, because
    // that leaves later lookups free to see the rest.
    function bit check_host(bit channel, bit [33:0] block, bit [11:0] id,
                            longint handshake_cycle, response_t actual,
                            output response_t expected);
      bit [7:0]  set;
      int        same_set [$];
      row_t      row;
      response_t response;
      bit        writeback;
      int        dirtied_way;
      int        slot;

      commit_effects_before(handshake_cycle);
      set = block[7:0];
      foreach (effects[i]) begin
        if (effects[i].slot[11:4] == set) begin
          same_set.push_back(i);
        end
      end

      for (int j = 0; j <= same_set.size(); j++) begin
        row = directory[set];
        for (int k = 0; k < j; k++) begin
          completion_row(row, effects[same_set[k]].slot[3:0]);
        end
        response = host_lookup_row(row, channel, block, id, current, writeback, dirtied_way);
        if (j == 0) begin
          expected = response;
        end
        if (response == actual) begin
          if (j > 0) begin
            for (int k = 0; k <= same_set[j-1]; k++) begin
              commit_effect();
            end
          end
          directory[set] = row;
          count_host(channel, response, writeback);
          if (dirtied_way >= 0) begin
            slot = {set, 4'(dirtied_way)};
            if (!bitmap[current][slot]) begin
              bitmap[current][slot] = 1'b1;
              bitmap_count[current]++;
            end
          end
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    local function void count_host(bit channel, response_t response, bit writeback);
      counters[COUNT_LOOKUPS]++;
      response_count++;
      if (writeback) begin
        counters[COUNT_WRITEBACKS]++;
      end
      if (channel == CHANNEL_READ) begin
        counters[COUNT_READS]++;
        return;
      end
      counters[COUNT_WRITES]++;
      if (response.status == STATUS_COPIED) begin
        counters[COUNT_COPIES]++;
      end
      if (response.status == STATUS_SET_FULL) begin
        counters[COUNT_SET_FULL]++;
        int_status[CAUSE_SET_FULL] = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Fences, seals and destage enable
    // ------------------------------------------------------------------------

    // A fence at its place among host lookups
    function string apply_fence();
      bit [1:0] next;

      if (open_epochs() >= EPOCHS) begin
        return "fence passed with four epochs open";
      end
      next = current + 2'd1;

      // The next epoch retired before this fence could issue, so its
      // completions have acted by now.
      while (effects.size() > 0 && has_effect_of(next)) begin
        commit_effect();
      end

      frozen.push_back(current);
      sealed[current]          = 1'b0;
      fence_responses[current] = response_count;
      current                  = next;
      counters[COUNT_FENCES]++;
      counters[COUNT_LOOKUPS]++;
      int_status[CAUSE_FENCED] = 1'b1;
      return "";
    endfunction

    local function bit has_effect_of(bit [1:0] epoch);
      foreach (effects[i]) begin
        if (effects[i].epoch == epoch) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit seal_allowed(bit [1:0] epoch);
      return is_frozen(epoch) && !sealed[epoch];
    endfunction

    function void seal(bit [1:0] epoch);
      sealed[epoch] = 1'b1;
      try_retire();
    endfunction

    function void enable_destage();
      destage_enabled = 1'b1;
      try_retire();
    endfunction

    function void clear_interrupts(bit [3:0] mask);
      int_status &= ~mask;
    endfunction

    // ------------------------------------------------------------------------
    // Destage commands and completions
    // ------------------------------------------------------------------------

    function int next_destage_slot(bit [1:0] epoch);
      for (int s = 0; s < SLOTS; s++) begin
        if (bitmap[epoch][s]) begin
          return s;
        end
      end
      return -1;
    endfunction

    function string check_destage(command_t actual, output command_t expected);
      bit [1:0] epoch;
      int       slot;
      entry_t   entry;

      expected = '0;
      if (frozen.size() == 0) begin
        return "destage command with no frozen epoch";
      end
      epoch = frozen[0];
      if (!destage_enabled) begin
        return "destage command while destaging is disabled";
      end
      if (!sealed[epoch]) begin
        return $sformatf("destage command for epoch %0d before its seal", epoch);
      end
      slot = next_destage_slot(epoch);
      if (slot < 0) begin
        return $sformatf("destage command for epoch %0d with no slot bit left", epoch);
      end
      entry = directory[slot[11:4]][slot[3:0]];
      expected.slot  = 12'(slot);
      expected.epoch = epoch;
      expected.block = {entry.tag, 8'(slot[11:4])};
      if (actual != expected) begin
        return "destage command differs";
      end
      if (entry.state != STATE_DIRTY || entry.epoch != epoch) begin
        return "destaged entry is not dirty in its epoch";
      end

      bitmap[epoch][slot] = 1'b0;
      bitmap_count[epoch]--;
      table_tag[{epoch, 12'(slot)}] = entry.tag;
      table_entries[epoch]++;
      counters[COUNT_DESTAGES]++;
      counters[COUNT_LOOKUPS]++;
      if (table_used() > order_depth) begin
        return "ordering table holds more than ORDER_DEPTH destages";
      end
      return "";
    endfunction

    // The act or drop of a completion depends only on the table and on an
    // entry that no host lookup changes, so it is decided at the handshake.
    // A completion with no table entry is dropped in the intake and is not
    // counted as a lookup.
    function bit completion(bit [11:0] slot, bit [1:0] epoch, longint cycle);
      entry_t  entry;
      effect_t effect;

      entry = directory[slot[11:4]][slot[3:0]];
      if (!destage_enabled || !table_tag.exists({epoch, slot})) begin
        counters[COUNT_DROPPED]++;
        int_status[CAUSE_DROPPED] = 1'b1;
        return 1'b0;
      end

      counters[COUNT_LOOKUPS]++;
      table_tag.delete({epoch, slot});
      table_entries[epoch]--;
      if (entry.state != STATE_DIRTY || entry.epoch != epoch) begin
        counters[COUNT_DROPPED]++;
        int_status[CAUSE_DROPPED] = 1'b1;
        try_retire();
        return 1'b0;
      end

      counters[COUNT_COMPLETIONS]++;
      counters[COUNT_WRITEBACKS]++;
      effect.slot  = slot;
      effect.epoch = epoch;
      effect.cycle = cycle;
      effects.push_back(effect);
      try_retire();
      return 1'b1;
    endfunction

    function void try_retire();
      bit [1:0] epoch;

      while (frozen.size() > 0) begin
        epoch = frozen[0];
        if (!(sealed[epoch] && destage_enabled && bitmap_count[epoch] == 0 &&
              table_entries[epoch] == 0)) begin
          return;
        end
        void'(frozen.pop_front());
        sealed[epoch] = 1'b0;
        counters[COUNT_RETIRED]++;
        int_status[CAUSE_RETIRED] = 1'b1;
      end
    endfunction

  endclass

endpackage
