// Reference model of Trumpeter-BPU as seen at its ports and registers
package bpu_model;
  import bpu_pkg::*;

  localparam int L1_SETS = 256;
  localparam int L2_SETS = 512;
  localparam int COUNTERS = 8192;

  // Who last wrote a table element. The block keeps fills, training and L2
  // refills in separate queues, so the order between writers is not known.
  localparam int WRITER_RESET = 0;
  localparam int WRITER_FILL = 1;
  localparam int WRITER_TRAIN = 2;
  localparam int WRITER_REFILL = 3;
  localparam int WRITER_HIDDEN = 4;

  // Expected outcome of one lookup
  typedef struct packed {
    logic [1:0] source;
    way_info_t [3:0] way;
    logic [3:0] way_care;
    logic [3:0] counter_care;
    logic taken;
    logic [2:0] taken_type;
    logic [SLOT_W-1:0] end_slot;
    logic [PC_W-1:0] target;
    logic target_known;
    logic tables_known;
    logic [3:0] refill_from_high;
    logic [3:0] refill_way;
    logic alternative_taken;
    logic [SLOT_W-1:0] alternative_end_slot;
  } prediction_t;

  function automatic logic [PC_W-1:0] block_address(logic [LINE_W-1:0] line, logic [SLOT_W-1:0] slot);
    return {line, slot};
  endfunction

  function automatic bit is_branch_type(logic [2:0] kind);
    return kind >= BR_COND && kind <= BR_RETURN;
  endfunction

  function automatic logic [PC_W-1:0] full_target(logic [LINE_W-1:0] line, logic [TARGET_W-1:0] target);
    return {line[LINE_W-1 -: 3], target};
  endfunction

  // Rules that follow from one queue entry alone

  // Returns an empty string when the entry's prediction fields agree with its
  // own way fields (first taken branch at or after start_slot)
  function automatic string entry_consistency(queue_entry_t entry);
    logic found;
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] best_slot;
    logic [2:0] best_kind;
    logic predicted;
    found = 1'b0;
    best_slot = 4'd15;
    best_kind = BR_NONE;
    if (entry.miss != (entry.source == SRC_MISS)) begin
      return $sformatf("miss bit %0d with source %0d", entry.miss, entry.source);
    end
    if (entry.source == SRC_MISS || entry.source == SRC_NONE) begin
      for (int k = 0; k < 4; k++) begin
        if (entry.way[k].hit) begin
          return $sformatf("source %0d entry with way %0d hit", entry.source, k);
        end
      end
      if (entry.taken) begin
        return $sformatf("source %0d entry predicted taken", entry.source);
      end
    end
    for (int k = 0; k < 4; k++) begin
      slot = {entry.way[k].slot_high, 2'(k)};
      if (entry.way[k].hit && is_branch_type(entry.way[k].kind)) begin
        if (slot < entry.start_slot) begin
          return $sformatf("way %0d hit at slot %0d before start slot %0d", k, slot, entry.start_slot);
        end
        predicted = entry.way[k].kind != BR_COND || entry.way[k].counter >= 2'd2;
        if (predicted && (!found || slot < best_slot)) begin
          found = 1'b1;
          best_slot = slot;
          best_kind = entry.way[k].kind;
        end
      end
    end
    if (entry.taken != found) begin
      return $sformatf("taken %0d but way fields give %0d", entry.taken, found);
    end
    if (found && (entry.end_slot != best_slot || entry.taken_type != best_kind)) begin
      return $sformatf("taken at slot %0d type %0d but way fields give slot %0d type %0d",
                       entry.end_slot, entry.taken_type, best_slot, best_kind);
    end
    if (!found && !entry.miss && (entry.end_slot != 4'd15 || entry.taken_type != BR_NONE)) begin
      return $sformatf("not taken with end slot %0d type %0d", entry.end_slot, entry.taken_type);
    end
    return "";
  endfunction

  // History at the start of the block after this one. A block that ends in a
  // taken jump, call or return while it also holds a conditional branch is
  // given both ways by the specification, so both values are allowed.
  function automatic void next_history(queue_entry_t entry, output logic [HIST_W-1:0] first_choice,
                                       output logic [HIST_W-1:0] second_choice);
    logic conditional;
    conditional = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (entry.way[k].hit && entry.way[k].kind == BR_COND) begin
        conditional = 1'b1;
      end
    end
    if (entry.miss || entry.source == SRC_NONE) begin
      first_choice = entry.history;
      second_choice = entry.history;
    end else if (entry.taken && entry.taken_type == BR_COND) begin
      first_choice = {entry.history[HIST_W-2:0], 1'b1};
      second_choice = first_choice;
    end else if (entry.taken) begin
      first_choice = entry.history;
      second_choice = conditional ? {entry.history[HIST_W-2:0], 1'b0} : entry.history;
    end else if (conditional) begin
      first_choice = {entry.history[HIST_W-2:0], 1'b0};
      second_choice = first_choice;
    end else begin
      first_choice = entry.history;
      second_choice = entry.history;
    end
  endfunction

  function automatic logic [RAS_PTR_W-1:0] next_ras_ptr(queue_entry_t entry);
    if (entry.taken && entry.taken_type == BR_CALL) begin
      return entry.ras_ptr + 4'd1;
    end
    if (entry.taken && entry.taken_type == BR_RETURN) begin
      return entry.ras_ptr - 4'd1;
    end
    return entry.ras_ptr;
  endfunction

  function automatic logic [PC_W-1:0] return_address(queue_entry_t entry);
    return block_address(entry.line, entry.end_slot) + 46'd1;
  endfunction

  // Predictor tables: L1 and L2 BTBs, direction counters and return stack
  class bpu_predictor_model;
    btb_entry_t l1 [4][L1_SETS];
    int l1_generation [4][L1_SETS];
    int l1_writer [4][L1_SETS];
    bit l1_ambiguous [4][L1_SETS];
    longint l1_beat [4][L1_SETS];

    btb_entry_t l2 [8][L2_SETS];
    int l2_generation [8][L2_SETS];
    int l2_writer [8][L2_SETS];
    bit l2_ambiguous [8][L2_SETS];
    longint l2_beat [8][L2_SETS];

    logic [1:0] counter [4][COUNTERS];
    int counter_generation [4][COUNTERS];

    logic [PC_W-1:0] ras [RAS_DEPTH];
    bit ras_known [RAS_DEPTH];

    // Writes of generation g have all landed once generation is above g
    int generation;

    // Fill writes waiting for the refill that proves they landed
    int pending_level [$];
    int pending_way [$];
    int pending_set [$];
    longint pending_beat [$];

    function new();
      scramble();
    endfunction

    // Before the first reset the model knows nothing, as the block
    function void scramble();
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < L1_SETS; s++) begin
          l1[w][s] = {$urandom, $urandom};
          l1_generation[w][s] = $urandom;
          l1_writer[w][s] = WRITER_HIDDEN;
          l1_ambiguous[w][s] = 1'b1;
          l1_beat[w][s] = -1;
        end
      end
      for (int w = 0; w < 8; w++) begin
        for (int s = 0; s < L2_SETS; s++) begin
          l2[w][s] = {$urandom, $urandom};
          l2_generation[w][s] = $urandom;
          l2_writer[w][s] = WRITER_HIDDEN;
          l2_ambiguous[w][s] = 1'b1;
          l2_beat[w][s] = -1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          counter[b][i] = 2'($urandom);
          counter_generation[b][i] = 32'h7fff_ffff;
        end
      end
      for (int i = 0; i < RAS_DEPTH; i++) begin
        ras[i] = {$urandom, $urandom};
        ras_known[i] = 1'b0;
      end
      generation = 0;
      pending_level.delete();
      pending_way.delete();
      pending_set.delete();
      pending_beat.delete();
    endfunction

    // Core reset and initialization sweep: BTBs empty, counters weakly not
    // taken, return stack cleared
    function void core_reset();
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < L1_SETS; s++) begin
          l1[w][s] = '0;
          l1_generation[w][s] = -1;
          l1_writer[w][s] = WRITER_RESET;
          l1_ambiguous[w][s] = 1'b0;
          l1_beat[w][s] = -1;
        end
      end
      for (int w = 0; w < 8; w++) begin
        for (int s = 0; s < L2_SETS; s++) begin
          l2[w][s] = '0;
          l2_generation[w][s] = -1;
          l2_writer[w][s] = WRITER_RESET;
          l2_ambiguous[w][s] = 1'b0;
          l2_beat[w][s] = -1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          counter[b][i] = 2'd1;
          counter_generation[b][i] = -1;
        end
      end
      for (int i = 0; i < RAS_DEPTH; i++) begin
        ras[i] = '0;
        ras_known[i] = 1'b1;
      end
      generation = 0;
      pending_level.delete();
      pending_way.delete();
      pending_set.delete();
      pending_beat.delete();
    endfunction

    // Every write made so far has landed (the bench held the block idle)
    function void drained();
      generation++;
    endfunction

    function void write_l1(int way, int set, btb_entry_t value, int writer, longint beat);
      bit pending;
      pending = l1_generation[way][set] == generation;
      l1_ambiguous[way][set] = pending && (l1_ambiguous[way][set] ||
                               (l1_writer[way][set] != writer && l1[way][set] != value));
      l1[way][set] = value;
      l1_generation[way][set] = generation;
      l1_writer[way][set] = writer;
      l1_beat[way][set] = beat;
    endfunction

    function void write_l2(int way, int set, btb_entry_t value, int writer, longint beat);
      bit pending;
      pending = l2_generation[way][set] == generation;
      l2_ambiguous[way][set] = pending && (l2_ambiguous[way][set] ||
                               (l2_writer[way][set] != writer && l2[way][set] != value));
      l2[way][set] = value;
      l2_generation[way][set] = generation;
      l2_writer[way][set] = writer;
      l2_beat[way][set] = beat;
    endfunction

    // One branch written to both levels, as a fill beat or a training record
    function void write_branch(logic [LINE_W-1:0] line, logic [SLOT_W-1:0] slot, logic [2:0] kind,
                               logic [TARGET_W-1:0] target, int writer, longint beat);
      btb_entry_t value;
      value.valid = 1'b1;
      value.slot = slot;
      value.kind = kind;
      value.target = target;
      value.tag = line[20:8];
      write_l1(int'(slot[1:0]), int'(line[7:0]), value, writer, beat);
      value.tag = line[21:9];
      write_l2(int'(slot[2:0]), int'(line[8:0]), value, writer, beat);
      if (writer == WRITER_FILL) begin
        pending_level.push_back(1);
        pending_way.push_back(int'(slot[1:0]));
        pending_set.push_back(int'(line[7:0]));
        pending_beat.push_back(beat);
        pending_level.push_back(2);
        pending_way.push_back(int'(slot[2:0]));
        pending_set.push_back(int'(line[8:0]));
        pending_beat.push_back(beat);
      end
    endfunction

    function void fill_beat(fill_beat_t beat, longint number);
      write_branch(beat.line, beat.slot, beat.kind, beat.target, WRITER_FILL, number);
    endfunction

    // A refill was queued, so every fill beat up to its last one has landed
    function void fill_landed(longint last_beat);
      while (pending_beat.size() > 0 && pending_beat[0] <= last_beat) begin
        int level;
        int way;
        int set;
        longint beat;
        level = pending_level.pop_front();
        way = pending_way.pop_front();
        set = pending_set.pop_front();
        beat = pending_beat.pop_front();
        if (level == 1 && l1_writer[way][set] == WRITER_FILL && l1_beat[way][set] == beat) begin
          l1_generation[way][set] = -1;
        end
        if (level == 2 && l2_writer[way][set] == WRITER_FILL && l2_beat[way][set] == beat) begin
          l2_generation[way][set] = -1;
        end
      end
    endfunction

    // Update rules of a training record, in update queue order
    function void train(train_t record);
      logic [LINE_W-1:0] line;
      logic [SLOT_W-1:0] slot;
      int bank;
      int index;
      line = record.pc[PC_W-1:SLOT_W];
      slot = record.pc[SLOT_W-1:0];
      bank = int'(slot[1:0]);
      if (record.kind == BR_COND && record.hit) begin
        index = int'(line[12:0] ^ record.history[12:0]);
        if (record.taken && record.counter != 2'd3) begin
          if (counter[bank][index] != 2'd3) begin
            counter[bank][index] = counter[bank][index] + 2'd1;
          end
          counter_generation[bank][index] = generation;
        end
        if (!record.taken && record.counter != 2'd0) begin
          if (counter[bank][index] != 2'd0) begin
            counter[bank][index] = counter[bank][index] - 2'd1;
          end
          counter_generation[bank][index] = generation;
        end
      end
      if (record.mispredict && record.taken && (!record.hit || record.kind != BR_COND)) begin
        write_branch(line, slot, record.kind, record.target[TARGET_W-1:0], WRITER_TRAIN, -1);
      end
    endfunction

    // Lookup of one block, with the block's own history and return-stack pointer
    function prediction_t lookup(logic [LINE_W-1:0] line, logic [SLOT_W-1:0] start_slot,
                                 logic [HIST_W-1:0] history, logic [RAS_PTR_W-1:0] ras_ptr,
                                 int epoch_generation);
      prediction_t result;
      btb_entry_t entry [4];
      logic [3:0] match;
      logic [7:0] l2_match;
      int index;
      int l1_set;
      int l2_set;
      bit known;
      bit found;
      bit alternative_found;
      logic [SLOT_W-1:0] slot;
      int best;
      result = '0;
      index = int'(line[12:0] ^ history[12:0]);
      l1_set = int'(line[7:0]);
      l2_set = int'(line[8:0]);
      known = 1'b1;
      match = '0;
      for (int k = 0; k < 4; k++) begin
        entry[k] = l1[k][l1_set];
        match[k] = entry[k].valid && entry[k].tag == line[20:8];
        known &= !l1_ambiguous[k][l1_set] && l1_generation[k][l1_set] < epoch_generation;
        result.way[k].counter = counter[k][index];
        result.counter_care[k] = counter_generation[k][index] < epoch_generation;
      end
      if (match != 4'd0) begin
        result.source = SRC_L1;
      end else begin
        l2_match = '0;
        for (int w = 0; w < 8; w++) begin
          l2_match[w] = l2[w][l2_set].valid && l2[w][l2_set].tag == line[21:9];
          known &= !l2_ambiguous[w][l2_set] && l2_generation[w][l2_set] < epoch_generation;
        end
        if (l2_match == 8'd0) begin
          result.source = SRC_MISS;
        end else begin
          result.source = SRC_L2;
          for (int k = 0; k < 4; k++) begin
            if (l2_match[k]) begin
              entry[k] = l2[k][l2_set];
              match[k] = 1'b1;
              result.refill_way[k] = 1'b1;
            end else if (l2_match[k+4]) begin
              entry[k] = l2[k+4][l2_set];
              match[k] = 1'b1;
              result.refill_way[k] = 1'b1;
              result.refill_from_high[k] = 1'b1;
            end
          end
          // The reading over all eight ways, for the first taken slot only
          alternative_found = 1'b0;
          result.alternative_end_slot = 4'd15;
          for (int w = 0; w < 8; w++) begin
            btb_entry_t candidate;
            candidate = l2[w][l2_set];
            if (l2_match[w] && is_branch_type(candidate.kind) && candidate.slot >= start_slot &&
                (candidate.kind != BR_COND || counter[w % 4][index] >= 2'd2) &&
                (!alternative_found || candidate.slot < result.alternative_end_slot)) begin
              alternative_found = 1'b1;
              result.alternative_end_slot = candidate.slot;
            end
          end
          result.alternative_taken = alternative_found;
        end
      end
      found = 1'b0;
      best = 0;
      result.end_slot = 4'd15;
      for (int k = 0; k < 4; k++) begin
        if (match[k]) begin
          slot = entry[k].slot;
          result.way[k].slot_high = slot[3:2];
          result.way[k].kind = entry[k].kind;
          if (is_branch_type(entry[k].kind) && slot >= start_slot) begin
            result.way[k].hit = 1'b1;
            result.way_care[k] = 1'b1;
            if ((entry[k].kind != BR_COND || counter[k][index] >= 2'd2) &&
                (!found || slot < result.end_slot)) begin
              found = 1'b1;
              best = k;
              result.end_slot = slot;
            end
          end else if (is_branch_type(entry[k].kind)) begin
            result.way_care[k] = 1'b1;
          end
        end else begin
          result.way_care[k] = 1'b1;
        end
      end
      // Directions depend on the counters of conditional branches up to the end
      for (int k = 0; k < 4; k++) begin
        if (result.way[k].hit && entry[k].kind == BR_COND && entry[k].slot <= result.end_slot) begin
          known &= result.counter_care[k];
        end
      end
      result.taken = found;
      if (found) begin
        result.taken_type = entry[best].kind;
        if (entry[best].kind == BR_RETURN) begin
          result.target = ras[ras_ptr];
          result.target_known = ras_known[ras_ptr];
        end else begin
          result.target = full_target(line, entry[best].target);
          result.target_known = 1'b1;
        end
      end else begin
        result.target = block_address(line + 42'd1, 4'd0);
        result.target_known = 1'b1;
      end
      result.tables_known = known;
      return result;
    endfunction

    // L1 ways written from the L2 result of a block queued with source 1
    function void l2_refill(logic [LINE_W-1:0] line, int epoch_generation, bit old);
      prediction_t result;
      result = lookup(line, 4'd0, '0, '0, epoch_generation);
      refill_way(line, 0, result, old);
      refill_way(line, 1, result, old);
      refill_way(line, 2, result, old);
      refill_way(line, 3, result, old);
    endfunction

    // No loop in a class method here calls a method: one simulator drops
    // local assignments in such loops
    function void refill_way(logic [LINE_W-1:0] line, int way, prediction_t result, bit old);
      btb_entry_t value;
      if (!result.refill_way[way]) begin
        return;
      end
      value = l2[result.refill_from_high[way] ? way + 4 : way][int'(line[8:0])];
      value.tag = line[20:8];
      write_l1(way, int'(line[7:0]), value, WRITER_REFILL, -1);
      if (!result.tables_known || old) begin
        l1_ambiguous[way][int'(line[7:0])] = 1'b1;
      end
    endfunction

    // Blocks dropped at a redirect may have looked up lines that miss in the
    // L1 and hit in the L2, and refilled L1 ways that no port shows
    function void hidden_lookups();
      for (int w = 0; w < 8; w++) begin
        for (int s = 0; s < L2_SETS; s++) begin
          btb_entry_t candidate;
          logic [21:0] line;
          bit l1_hit;
          int l1_set;
          candidate = l2[w][s];
          if (candidate.valid) begin
            line = {candidate.tag, 9'(s)};
            l1_set = int'(line[7:0]);
            l1_hit = 1'b0;
            for (int k = 0; k < 4; k++) begin
              if (l1[k][l1_set].valid && l1[k][l1_set].tag == line[20:8] && !l1_ambiguous[k][l1_set]) begin
                l1_hit = 1'b1;
              end
            end
            if (!l1_hit) begin
              l1_ambiguous[w % 4][l1_set] = 1'b1;
              l1_generation[w % 4][l1_set] = generation;
              l1_writer[w % 4][l1_set] = WRITER_HIDDEN;
            end
          end
        end
      end
      for (int i = 0; i < RAS_DEPTH; i++) begin
        ras_known[i] = 1'b0;
      end
    endfunction

    // A predicted call pushes the address after it
    function void ras_update(queue_entry_t entry);
      logic [RAS_PTR_W-1:0] pointer;
      if (entry.taken && entry.taken_type == BR_CALL) begin
        pointer = entry.ras_ptr + 4'd1;
        ras[pointer] = return_address(entry);
        ras_known[pointer] = 1'b1;
      end
    endfunction
  endclass

  // Recent-request filter, credits and request numbering on the L2 link
  class bpu_prefetch_model;
    logic [LINE_W-1:0] recent [$];
    int sequence_number;
    int outstanding;

    function void core_reset();
      recent.delete();
      sequence_number = 0;
      outstanding = 0;
    endfunction

    function new();
      core_reset();
    endfunction

    function bit recently_requested(logic [LINE_W-1:0] line);
      foreach (recent[i]) begin
        if (recent[i] == line) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A request leaves: returns an empty string when the rules hold
    function string request(l2_request_t req, int room);
      string message;
      message = "";
      if (recently_requested(req.line)) begin
        message = $sformatf("request for line %h that is among the last 32 requested", req.line);
      end else if (req.sequence_number != 6'(sequence_number)) begin
        message = $sformatf("request number %0d, expected %0d", req.sequence_number, sequence_number % 64);
      end else if (outstanding >= room) begin
        message = $sformatf("request with %0d outstanding and room for %0d", outstanding, room);
      end
      recent.push_back(req.line);
      if (recent.size() > 32) begin
        void'(recent.pop_front());
      end
      sequence_number++;
      outstanding++;
      return message;
    endfunction

    function void credit();
      outstanding--;
    endfunction
  endclass

  // Configuration registers in the ring domain and the frame rules
  class bpu_ring_model;
    logic [7:0] control;
    logic [7:0] runahead;
    logic [7:0] l2_credits;
    int state;
    logic [7:0] header;
    logic [7:0] hops;

    function void ring_reset();
      control = 8'h03;
      runahead = 8'h08;
      l2_credits = 8'h04;
      state = 0;
      header = 8'h00;
      hops = 8'h00;
    endfunction

    function new();
      ring_reset();
    endfunction

    function bit is_status(logic [5:0] address);
      return address >= 6'h10 && address <= 6'h17;
    endfunction

    function logic [7:0] register_value(logic [5:0] address);
      case (address)
        6'h00: return control;
        6'h01: return runahead;
        6'h02: return l2_credits;
        default: return 8'h00;
      endcase
    endfunction

    function void write_register(logic [5:0] address, logic [7:0] data);
      case (address)
        6'h00: control = data & 8'h03;
        6'h01: runahead = data & 8'h1f;
        6'h02: l2_credits = data & 8'h0f;
        default: ;
      endcase
    endfunction

    // One byte through the node. Returns the byte forwarded and tells whether
    // it is the data byte of an owned read, whose value the bench checks.
    function logic [7:0] forward(logic [7:0] byte_in, output bit owned_read, output logic [5:0] address,
                                 output bit owned_write);
      logic [7:0] byte_out;
      owned_read = 1'b0;
      owned_write = 1'b0;
      address = header[5:0];
      byte_out = byte_in;
      case (state)
        0: begin
          if (byte_in[7]) begin
            header = byte_in;
            state = 1;
          end
        end
        1: begin
          hops = byte_in;
          byte_out = byte_in - 8'd1;
          state = 2;
        end
        default: begin
          state = 0;
          if (hops == 8'd0) begin
            if (header[6]) begin
              owned_write = 1'b1;
              write_register(header[5:0], byte_in);
            end else begin
              owned_read = 1'b1;
              byte_out = register_value(header[5:0]);
            end
          end
        end
      endcase
      return byte_out;
    endfunction
  endclass

endpackage
