// Synthetic program that the testbench's back end executes
package bpu_program;
  import bpu_pkg::*;

  // How a conditional branch or an indirect jump resolves
  localparam logic [2:0] MODE_NEVER = 3'd0;
  localparam logic [2:0] MODE_ALWAYS = 3'd1;
  localparam logic [2:0] MODE_LOOP = 3'd2;
  localparam logic [2:0] MODE_BIASED = 3'd3;
  localparam logic [2:0] MODE_INDIRECT = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] mode;
    logic [7:0] parameter_value;
    logic [PC_W-1:0] target;
    logic [PC_W-1:0] second_target;
  } branch_t;

  // Every program line lies in one window of 2**21 lines, so partial tags
  // never alias two lines of the program. The bits above the window change
  // from run to run, so that every address bit is seen at one and zero.
  logic [LINE_W-1:0] window = {3'b101, 18'h00000, 21'h000000};

  function automatic void place_window(logic [20:0] high);
    window = {high, 21'h000000};
  endfunction

  function automatic logic [LINE_W-1:0] window_line(int offset);
    return window + 42'(offset);
  endfunction

  function automatic logic [PC_W-1:0] address(logic [LINE_W-1:0] line, int slot);
    return {line, 4'(slot)};
  endfunction

  class bpu_program;
    branch_t branches [logic [PC_W-1:0]];
    logic [15:0] line_mask [logic [LINE_W-1:0]];
    bit return_sites [logic [PC_W-1:0]];
    logic [PC_W-1:0] main_entry;

    function void add(logic [PC_W-1:0] at, logic [2:0] kind, logic [PC_W-1:0] target,
                      logic [2:0] mode = MODE_NEVER, int parameter_value = 0,
                      logic [PC_W-1:0] second_target = '0);
      branch_t branch;
      logic [LINE_W-1:0] line;
      branch.kind = kind;
      branch.mode = mode;
      branch.parameter_value = 8'(parameter_value);
      branch.target = target;
      branch.second_target = (mode == MODE_INDIRECT) ? second_target : target;
      branches[at] = branch;
      line = at[PC_W-1:SLOT_W];
      if (!line_mask.exists(line)) begin
        line_mask[line] = '0;
      end
      line_mask[line][at[SLOT_W-1:0]] = 1'b1;
      if (kind == BR_CALL) begin
        return_sites[at + 46'd1] = 1'b1;
      end
    endfunction

    function branch_t branch_at(logic [PC_W-1:0] at);
      branch_t none;
      none = '0;
      if (branches.exists(at)) begin
        return branches[at];
      end
      return none;
    endfunction

    function logic [15:0] mask(logic [LINE_W-1:0] line);
      if (line_mask.exists(line)) begin
        return line_mask[line];
      end
      return '0;
    endfunction

    // Direction of a branch at its count-th execution
    function bit resolve(logic [PC_W-1:0] at, int count, output logic [PC_W-1:0] target);
      branch_t branch;
      int hash;
      branch = branch_at(at);
      target = branch.target;
      case (branch.kind)
        BR_COND: begin
          case (branch.mode)
            MODE_NEVER: return 1'b0;
            MODE_ALWAYS: return 1'b1;
            MODE_LOOP: return (count % int'(branch.parameter_value)) != int'(branch.parameter_value) - 1;
            default: begin
              hash = int'(at[15:0]) * 40503 + count * 2654435 + 12345;
              hash = hash ^ (hash >>> 13);
              return ((hash & 32'h0f) < int'(branch.parameter_value));
            end
          endcase
        end
        BR_JUMP: begin
          if (branch.mode == MODE_INDIRECT && (count % int'(branch.parameter_value)) == 0) begin
            target = branch.second_target;
          end
          return 1'b1;
        end
        BR_CALL, BR_RETURN: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // Fill beats of one line, in slot order
    function void fill_beats(logic [LINE_W-1:0] line, logic [EPOCH_W-1:0] epoch, ref fill_beat_t beats [$]);
      logic [15:0] slots;
      fill_beat_t beat;
      branch_t branch;
      slots = mask(line);
      beats.delete();
      for (int s = 0; s < 16; s++) begin
        if (slots[s]) begin
          branch = branches[address(line, s)];
          beat = '0;
          beat.line = line;
          beat.slot = 4'(s);
          beat.kind = branch.kind;
          beat.target = branch.target[TARGET_W-1:0];
          beat.epoch = epoch;
          beats.push_back(beat);
        end
      end
      if (beats.size() == 0) begin
        beat = '0;
        beat.line = line;
        beat.epoch = epoch;
        beats.push_back(beat);
      end
      beats[beats.size() - 1].last = 1'b1;
    endfunction

  endclass

  // A function body of count instructions from entry. Levels below three
  // call functions of the next level, so every call chain ends.
  function automatic void add_body(bpu_program image, logic [PC_W-1:0] entry, int count, int level,
                                  logic [PC_W-1:0] callees [$]);
    bit used [];
    int loop_start;
    int loop_end;
    int position;
    int target;
    int choice;
    used = new[count];
    foreach (used[i]) begin
      used[i] = 1'b0;
    end

    // closing branch
    if (level == 0) begin
      image.add(entry + 46'(count - 1), BR_JUMP, entry);
    end else begin
      image.add(entry + 46'(count - 1), BR_RETURN, '0);
    end
    used[count - 1] = 1'b1;

    // one loop
    if (count >= 10 && $urandom_range(2, 0) != 0) begin
      loop_start = $urandom_range(count / 2, 0);
      loop_end = $urandom_range(count - 2, loop_start + 3);
      image.add(entry + 46'(loop_end), BR_COND, entry + 46'(loop_start), MODE_LOOP, $urandom_range(5, 2));
      used[loop_end] = 1'b1;
    end

    // calls
    if (callees.size() > 0) begin
      int calls;
      calls = (level == 0) ? callees.size() : $urandom_range(3, 1);
      for (int c = 0; c < calls; c++) begin
        position = (level == 0) ? (c * (count - 2)) / calls + 1 : $urandom_range(count - 2, 0);
        if (!used[position]) begin
          image.add(entry + 46'(position), BR_CALL,
              (level == 0) ? callees[c] : callees[$urandom_range(callees.size() - 1, 0)]);
          used[position] = 1'b1;
        end
      end
    end

    // forward branches
    for (int p = 0; p < count - 3; p++) begin
      if (!used[p] && $urandom_range(5, 0) == 0) begin
        target = p + $urandom_range(12, 2);
        if (target > count - 1) begin
          target = count - 1;
        end
        choice = $urandom_range(99, 0);
        if (choice < 18) begin
          image.add(entry + 46'(p), BR_COND, entry + 46'(target), MODE_NEVER);
        end else if (choice < 32) begin
          image.add(entry + 46'(p), BR_COND, entry + 46'(target), MODE_ALWAYS);
        end else if (choice < 55) begin
          image.add(entry + 46'(p), BR_COND, entry + 46'(target), MODE_BIASED, 14);
        end else if (choice < 80) begin
          image.add(entry + 46'(p), BR_COND, entry + 46'(target), MODE_BIASED, 2);
        end else if (choice < 88) begin
          image.add(entry + 46'(p), BR_COND, entry + 46'(target), MODE_BIASED, 8);
        end else if (choice < 95) begin
          image.add(entry + 46'(p), BR_JUMP, entry + 46'(target));
        end else begin
          image.add(entry + 46'(p), BR_JUMP, entry + 46'(target), MODE_INDIRECT, 3,
              entry + 46'($urandom_range(count - 1, p + 2)));
        end
        used[p] = 1'b1;
      end
    end
  endfunction

  // Main loop and three levels of functions spread over about 1,500 lines,
  // some placed 256 or 512 lines apart so that they meet in L1 or L2 sets
  function automatic void add_workload(bpu_program image, int first_offset);
    logic [PC_W-1:0] levels [4][$];
    int lengths [4][$];
    int per_level [4];
    logic [PC_W-1:0] cursor;
    logic [PC_W-1:0] entry;
    logic [PC_W-1:0] none [$];
    per_level[0] = 1;
    per_level[1] = 6;
    per_level[2] = 8;
    per_level[3] = 8;
    cursor = address(window_line(first_offset), 0);
    for (int level = 0; level < 4; level++) begin
      for (int f = 0; f < per_level[level]; f++) begin
        int length;
        length = (level == 0) ? 120 : $urandom_range(70, 14);
        if (level == 3 && f >= 6) begin
          // partners of earlier functions in the same sets, past the others
          entry = levels[1][f - 6] + 46'((f == 6) ? 1024 * 16 : 1536 * 16);
        end else begin
          entry = cursor + 46'($urandom_range(40, 4) * 16 + $urandom_range(7, 0));
          cursor = entry + 46'(length);
        end
        levels[level].push_back(entry);
        lengths[level].push_back(length);
      end
    end
    image.main_entry = levels[0][0];
    for (int level = 0; level < 4; level++) begin
      for (int f = 0; f < levels[level].size(); f++) begin
        add_body(image, levels[level][f], lengths[level][f], level, (level < 3) ? levels[level + 1] : none);
      end
    end
  endfunction

  // Straight lines: no branch or a never-taken conditional branch, closed by
  // a jump back to the first line
  function automatic void add_straight(bpu_program image, logic [LINE_W-1:0] first, int lines);
    for (int l = 0; l < lines - 1; l++) begin
      if (l % 3 == 1) begin
        image.add(address(first + 42'(l), 5 + l % 7), BR_COND, address(first + 42'(l + 1), 2), MODE_NEVER);
      end
      if (l % 5 == 3) begin
        image.add(address(first + 42'(l), 2 + l % 4), BR_COND, address(first + 42'(l), 14), MODE_NEVER);
        image.add(address(first + 42'(l), 9 + l % 4), BR_COND, address(first + 42'(l + 1), 0), MODE_NEVER);
      end
    end
    image.add(address(first + 42'(lines - 1), 15), BR_JUMP, address(first, 0));
  endfunction

  // Every line ends in a taken jump, call or return: one taken block after another
  function automatic void add_taken_chain(bpu_program image, logic [LINE_W-1:0] first, int lines, logic [LINE_W-1:0] leaf);
    int entry_slot;
    int exit_slot;
    entry_slot = 0;
    image.add(address(leaf, 6), BR_RETURN, '0);
    for (int l = 0; l < lines; l++) begin
      int next_entry;
      next_entry = (l == lines - 1) ? 0 : $urandom_range(9, 0);
      exit_slot = $urandom_range(15, entry_slot + 2 > 15 ? 15 : entry_slot + 2);
      if (l % 4 == 2 && exit_slot < 15) begin
        image.add(address(first + 42'(3 * l), exit_slot), BR_CALL, address(leaf, 3));
        image.add(address(first + 42'(3 * l), exit_slot + 1), BR_JUMP,
            address(first + 42'(3 * ((l + 1) % lines)), next_entry));
      end else begin
        image.add(address(first + 42'(3 * l), exit_slot), BR_JUMP,
            address(first + 42'(3 * ((l + 1) % lines)), next_entry));
      end
      entry_slot = next_entry;
    end
  endfunction

  // A call chain deeper than the return stack, called in a loop from driver
  function automatic void add_deep_calls(bpu_program image, logic [LINE_W-1:0] driver, logic [LINE_W-1:0] first, int depth);
    image.add(address(driver, 0), BR_CALL, address(first, 0));
    image.add(address(driver, 1), BR_JUMP, address(driver, 0));
    for (int d = 0; d < depth; d++) begin
      logic [LINE_W-1:0] line;
      line = first + 42'(2 * d);
      if (d < depth - 1) begin
        image.add(address(line, 4 + d % 8), BR_CALL, address(first + 42'(2 * (d + 1)), d % 3));
      end
      image.add(address(line, 13), BR_RETURN, '0);
    end
  endfunction

  // A line that jumps to itself
  function automatic void add_park(bpu_program image, logic [LINE_W-1:0] line);
    image.add(address(line, 9), BR_JUMP, address(line, 0));
  endfunction

endpackage
