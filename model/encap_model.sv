// Encapsulation table reference model

package encap_model;

  import encap_pkg::*;

  localparam int IDS = 1 << ID_BITS;
  localparam int SLABS = 1 << SLAB_BITS;

  // command opcodes
  localparam int CMD_COMMIT = 1;
  localparam int CMD_BIND = 2;
  localparam int CMD_RELEASE = 3;

  // ERROR bits
  localparam int ERR_COUNT_RANGE = 0;
  localparam int ERR_NO_SPACE = 1;
  localparam int ERR_REFUSED = 2;
  localparam int ERR_MBIST_REFUSED = 3;
  localparam int ERR_BAD_LENGTH = 4;

  // Entries that have been free to retire for this many cycles must be gone
  // from the design's queue, which leaves room for the event pipelines, the
  // 16-cycle guard after an advance and one free-map update per entry.
  localparam longint SETTLE_CYCLES = 256;

  typedef struct {
    int base;
    int slabs;
    int tag;
    longint eligible_since;
    bit was_eligible;
  } retire_entry_t;

  typedef struct {
    int freed;
    int base;
  } allocation_t;

  function automatic int slabs_for(int length);
    return (length + 15) / 16;
  endfunction

  function automatic bit [31:0] make_descriptor(int length, int base);
    bit [31:0] value;
    value = '0;
    value[DESC_VALID] = 1'b1;
    value[DESC_LEN_LSB +: LEN_BITS] = LEN_BITS'(length);
    value[DESC_BASE_LSB +: SLAB_BITS] = SLAB_BITS'(base);
    return value;
  endfunction

  class table_model;

    // descriptors as every slice will hold them once the current command ends
    bit [31:0] descriptors [IDS];
    bit [31:0] previous [IDS];
    bit changing [IDS];

    // slab contents, free map and handles that still point at each slab
    bit [127:0] slabs [SLABS];
    bit slab_known [SLABS];
    bit used [SLABS];
    int holders [SLABS];

    bit [31:0] staging [STAGING_WORDS];
    bit staging_known [STAGING_WORDS];

    // epochs, counts and retire queue
    int epoch;
    longint counts [EPOCHS];
    bit bad [EPOCHS];
    retire_entry_t queue [$];

    // control and software-visible results
    bit counting;
    bit drained;
    bit resolve_enable;
    bit [31:0] error;
    bit [31:0] result;
    bit [31:0] arg_length;
    bit [31:0] arg_old;
    bit [31:0] arg_id;
    bit [31:0] arg_desc;

    // command in progress
    int serial;
    bit window;
    int command;
    bit advancing;
    int old_epoch;
    int new_epoch;
    int new_length;
    int new_slabs;
    int old_base;
    int old_slabs;
    bit allocation_known;
    int allocation_base;
    allocation_t candidates [$];
    int changed_words;
    bit slice_new_epoch [SLICES];

    // broadcast writes predicted so far
    longint slab_writes;
    longint descriptor_writes;

    function new();
      for (int slab = 0; slab < SLABS; slab++) begin
        slab_known[slab] = 1'b0;
        holders[slab] = 0;
        slabs[slab] = '0;
      end
      serial = 0;
      slab_writes = 0;
      descriptor_writes = 0;
      core_reset();
    endfunction

    // Initialization after core reset. Slab banks keep their contents.
    function void core_reset();
      initialize();
      drained = 1'b0;
      error = '0;
      result = '0;
      arg_length = '0;
      arg_old = '0;
      arg_id = '0;
      arg_desc = '0;
    endfunction

    // Initialization after the memory test, which destroys every macro's contents.
    function string mbist_reinit();
      string problem;
      problem = "";
      for (int slab = 0; slab < SLABS; slab++) begin
        if (holders[slab] != 0 && problem == "") begin
          problem = $sformatf("memory test ran while slab %0d was held by %0d handles", slab, holders[slab]);
        end
        slab_known[slab] = 1'b0;
      end
      initialize();
      return problem;
    endfunction

    function void initialize();
      for (int id = 0; id < IDS; id++) begin
        descriptors[id] = '0;
        previous[id] = '0;
        changing[id] = 1'b0;
      end
      for (int slab = 0; slab < SLABS; slab++) begin
        used[slab] = 1'b0;
      end
      for (int word = 0; word < STAGING_WORDS; word++) begin
        staging_known[word] = 1'b0;
      end
      for (int index = 0; index < EPOCHS; index++) begin
        counts[index] = 0;
        bad[index] = 1'b0;
      end
      queue.delete();
      epoch = 0;
      counting = 1'b0;
      resolve_enable = 1'b0;
      window = 1'b0;
      advancing = 1'b0;
      candidates.delete();
    endfunction

    // ------------------------------------------------------------------
    // register side

    function void write_staging(int word, bit [31:0] data);
      staging[word] = data;
      staging_known[word] = 1'b1;
    endfunction

    // Returns the ERROR bits that the write sets.
    function bit [31:0] write_ctrl(bit [31:0] data);
      bit [31:0] flags;
      flags = '0;
      if (data[1]) begin
        drained = 1'b1;
      end
      if (data[0] && !drained) begin
        flags[ERR_REFUSED] = 1'b1;
        resolve_enable = 1'b0;
      end else begin
        resolve_enable = data[0];
        if (data[0]) begin
          counting = 1'b1;
        end
      end
      error |= flags;
      return flags;
    endfunction

    function bit [31:0] ctrl();
      return {30'd0, drained, resolve_enable};
    endfunction

    function bit mbist_allowed();
      if (resolve_enable || !drained) begin
        return 1'b0;
      end
      for (int index = 0; index < EPOCHS; index++) begin
        if (counts[index] != 0 || bad[index]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // allocation

    // free-map view with the first freed queue entries returned
    function int first_fit(int slabs_needed, int freed);
      bit view [SLABS];
      for (int slab = 0; slab < SLABS; slab++) begin
        view[slab] = used[slab];
      end
      for (int entry = 0; entry < freed; entry++) begin
        for (int slab = 0; slab < queue[entry].slabs; slab++) begin
          view[queue[entry].base + slab] = 1'b0;
        end
      end
      for (int word = 0; word < FREE_WORDS; word++) begin
        for (int start = 0; start + slabs_needed <= FREE_WORD_BITS; start++) begin
          bit room;
          room = 1'b1;
          for (int slab = 0; slab < slabs_needed; slab++) begin
            if (view[word * FREE_WORD_BITS + start + slab]) begin
              room = 1'b0;
            end
          end
          if (room) begin
            return word * FREE_WORD_BITS + start;
          end
        end
      end
      return -1;
    endfunction

    // Every epoch from current+1 forward to the tag must be idle.
    function bit tag_idle(int tag);
      int target;
      target = (epoch + 1) % EPOCHS;
      for (int step = 0; step < EPOCHS; step++) begin
        if (counts[target] != 0 || bad[target]) begin
          return 1'b0;
        end
        if (target == tag) begin
          return 1'b1;
        end
        target = (target + 1) % EPOCHS;
      end
      return 1'b0;
    endfunction

    // Track how long each head entry has been free to retire.
    function void update(longint now);
      bit blocked;
      blocked = 1'b0;
      foreach (queue[entry]) begin
        if (!blocked && tag_idle(queue[entry].tag)) begin
          if (queue[entry].eligible_since < 0) begin
            queue[entry].eligible_since = now;
          end
          queue[entry].was_eligible = 1'b1;
        end else begin
          blocked = 1'b1;
          queue[entry].eligible_since = -1;
        end
      end
    endfunction

    function int eligible_entries();
      int total;
      total = 0;
      foreach (queue[entry]) begin
        if (queue[entry].eligible_since < 0) begin
          break;
        end
        total++;
      end
      return total;
    endfunction

    function int settled_entries(longint now);
      int total;
      total = 0;
      foreach (queue[entry]) begin
        if (queue[entry].eligible_since < 0 || now - queue[entry].eligible_since < SETTLE_CYCLES) begin
          break;
        end
        total++;
      end
      return total;
    endfunction

    // 0 empty, 1 not empty, 2 either
    function int queue_state(longint now);
      if (queue.size() == 0) begin
        return 0;
      end
      if (settled_entries(now) == queue.size()) begin
        return 0;
      end
      if (eligible_entries() == queue.size()) begin
        return 2;
      end
      return 1;
    endfunction

    // Entries settled this long must be gone from the design's queue too.
    function void settle(longint now);
      free_entries(settled_entries(now));
    endfunction

    function void free_entries(int total);
      for (int entry = 0; entry < total; entry++) begin
        retire_entry_t head;
        head = queue.pop_front();
        for (int slab = 0; slab < head.slabs; slab++) begin
          used[head.base + slab] = 1'b0;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // commands

    // Starts a command as the COMMAND write is raised. Returns the ERROR bits
    // that it sets at once, and opens the window in which resolves may see
    // either the old or the new state.
    function bit [31:0] begin_command(longint now, int opcode, bit busy);
      bit [31:0] flags;
      int length;
      int release_length;
      bit replace;
      bit word_changed [IDS/2];

      length = int'(arg_length[7:0]);
      replace = arg_old[31];
      release_length = int'(arg_old[18:11]);

      // refusals leave the running command alone
      flags = '0;
      if (busy) begin
        flags[ERR_REFUSED] = 1'b1;
      end else if ((opcode == CMD_COMMIT || opcode == CMD_RELEASE) && !drained) begin
        flags[ERR_REFUSED] = 1'b1;
      end else if (opcode == CMD_COMMIT && (length == 0 || length > MAX_LENGTH)) begin
        flags[ERR_BAD_LENGTH] = 1'b1;
      end else if (opcode == CMD_RELEASE && (release_length == 0 || release_length > MAX_LENGTH)) begin
        flags[ERR_BAD_LENGTH] = 1'b1;
      end
      error |= flags;
      if (flags != 0 || opcode < CMD_COMMIT || opcode > CMD_RELEASE) begin
        if (!busy) begin
          window = 1'b0;
          command = 0;
        end
        return flags;
      end

      serial++;
      window = 1'b1;
      advancing = 1'b0;
      command = opcode;
      candidates.delete();
      allocation_known = 1'b0;
      changed_words = 0;
      new_slabs = 0;
      for (int id = 0; id < IDS; id++) begin
        changing[id] = 1'b0;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_new_epoch[slice] = 1'b0;
      end
      old_base = int'(arg_old[10:0]);
      old_epoch = epoch;
      new_epoch = (epoch + 1) % EPOCHS;
      old_slabs = slabs_for(release_length);

      // allocation candidates: any number of eligible entries may have been freed
      if (opcode == CMD_COMMIT) begin
        int low;
        int high;
        new_length = length;
        new_slabs = slabs_for(length);
        low = settled_entries(now);
        high = eligible_entries();
        for (int freed = low; freed <= high; freed++) begin
          allocation_t option;
          option.freed = freed;
          option.base = first_fit(new_slabs, freed);
          candidates.push_back(option);
        end
      end

      // IDs that change
      for (int word = 0; word < IDS / 2; word++) begin
        word_changed[word] = 1'b0;
      end
      if (opcode == CMD_BIND) begin
        int id;
        id = int'(arg_id[ID_BITS-1:0]);
        previous[id] = descriptors[id];
        descriptors[id] = arg_desc;
        changing[id] = previous[id] != arg_desc;
        word_changed[id / 2] = 1'b1;
      end else if (opcode == CMD_RELEASE || replace) begin
        advancing = 1'b1;
        for (int id = 0; id < IDS; id++) begin
          if (descriptors[id][DESC_VALID] && int'(descriptors[id][DESC_BASE_LSB +: SLAB_BITS]) == old_base) begin
            previous[id] = descriptors[id];
            changing[id] = 1'b1;
            word_changed[id / 2] = 1'b1;
            if (opcode == CMD_RELEASE) begin
              descriptors[id][DESC_VALID] = 1'b0;
            end
          end
        end
      end
      for (int word = 0; word < IDS / 2; word++) begin
        changed_words += int'(word_changed[word]);
      end
      return flags;
    endfunction

    function bit no_space_possible();
      foreach (candidates[index]) begin
        if (candidates[index].base < 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Takes the run that the design allocated, seen in RESULT or in a resolve.
    function string take_allocation(int base);
      int freed;
      freed = -1;
      if (allocation_known) begin
        if (base != allocation_base) begin
          return $sformatf("commit allocated base %0d, but %0d was seen before", base, allocation_base);
        end
        return "";
      end
      foreach (candidates[index]) begin
        if (candidates[index].base == base && freed < 0) begin
          freed = candidates[index].freed;
        end
      end
      if (freed < 0) begin
        string options;
        options = "";
        foreach (candidates[index]) begin
          options = {options, $sformatf(" %0d", candidates[index].base)};
        end
        return $sformatf("commit of %0d slabs allocated base %0d, expected one of%s", new_slabs, base, options);
      end
      free_entries(freed);
      allocation_known = 1'b1;
      allocation_base = base;
      for (int slab = 0; slab < new_slabs; slab++) begin
        used[base + slab] = 1'b1;
        if (holders[base + slab] != 0) begin
          return $sformatf("run at %0d allocated while %0d handles still hold slab %0d", base, holders[base + slab], base + slab);
        end
      end
      for (int slab = 0; slab < new_slabs; slab++) begin
        bit known;
        known = 1'b1;
        for (int word = 0; word < 4; word++) begin
          if (16 * slab + 4 * word < new_length) begin
            known &= staging_known[4 * slab + word];
          end
          slabs[base + slab][32 * word +: 32] = staging[4 * slab + word];
        end
        slab_known[base + slab] = known;
      end
      for (int id = 0; id < IDS; id++) begin
        if (changing[id]) begin
          descriptors[id][DESC_LEN_LSB +: LEN_BITS] = LEN_BITS'(new_length);
          descriptors[id][DESC_BASE_LSB +: SLAB_BITS] = SLAB_BITS'(base);
        end
      end
      return "";
    endfunction

    // Ends the command once BUSY is seen clear. RESULT is the value read
    // afterwards. Returns a description of the first mismatch.
    function string end_command(bit [31:0] result_read);
      string problem;
      problem = "";
      if (!window) begin
        if (result_read != result) begin
          problem = $sformatf("RESULT 0x%08h, expected 0x%08h", result_read, result);
        end
        return problem;
      end
      window = 1'b0;

      if (command == CMD_COMMIT) begin
        if (!result_read[31]) begin
          if (!no_space_possible()) begin
            problem = "commit reported no space, but a run was free";
          end
          if (allocation_known) begin
            problem = $sformatf("commit reported no space after a resolve showed base %0d", allocation_base);
          end
          for (int id = 0; id < IDS; id++) begin
            if (changing[id]) begin
              changing[id] = 1'b0;
              descriptors[id] = previous[id];
            end
          end
          error[ERR_NO_SPACE] = 1'b1;
          result[31] = 1'b0;
          advancing = 1'b0;
          return problem;
        end
        problem = take_allocation(int'(result_read[10:0]));
        result = {1'b1, 20'd0, result_read[10:0]};
        slab_writes += new_slabs;
        if (result_read[30:11] != 0) begin
          problem = $sformatf("RESULT reserved bits set: 0x%08h", result_read);
        end
      end else if (result_read != result) begin
        problem = $sformatf("RESULT 0x%08h changed by a command that allocates nothing (0x%08h)", result_read, result);
      end
      descriptor_writes += changed_words;

      // advance and queue the old run
      if (advancing) begin
        retire_entry_t entry;
        int last;
        epoch = new_epoch;
        last = -1;
        foreach (queue[index]) begin
          if (queue[index].tag == new_epoch) begin
            last = index;
          end
        end
        // New-epoch packets may already count, so judge by whether the
        // entries were ever free to retire.
        if (last >= 0) begin
          if (!queue[last].was_eligible && problem == "") begin
            problem = $sformatf("advanced into epoch %0d while a run tagged with it could not retire (counts %0d %0d %0d %0d, queue%s)",
                                new_epoch, counts[0], counts[1], counts[2], counts[3], queue_text());
          end
          free_entries(last + 1);
        end
        entry.base = old_base;
        entry.slabs = old_slabs;
        entry.tag = old_epoch;
        entry.eligible_since = -1;
        entry.was_eligible = 1'b0;
        queue.push_back(entry);
      end
      return problem;
    endfunction

    // ------------------------------------------------------------------
    // pipes

    // token for a resolve accepted now
    function int token();
      return 2 * serial + int'(window);
    endfunction

    function string queue_text();
      string text;
      text = "";
      foreach (queue[entry]) begin
        text = {text, $sformatf(" %0d+%0d@%0d/%0d", queue[entry].base, queue[entry].slabs, queue[entry].tag, queue[entry].eligible_since)};
      end
      return text;
    endfunction

    // Checks one resolve response and counts the packet. The request was
    // accepted with the given token. Returns a description of the mismatch.
    function string check_resolve(int slice, int id, int request_token, bit hit, bit [19:0] handle);
      int got_epoch;
      bit lenient;
      bit matched;
      bit [31:0] expected;

      got_epoch = int'(handle[19:18]);
      lenient = request_token == 2 * serial + 1;

      // accepted before the current command began: the state it replaces
      if (request_token / 2 < serial && changing[id]) begin
        counts[got_epoch]++;
        if (got_epoch != old_epoch) begin
          return $sformatf("epoch %0d before the command, expected %0d", got_epoch, old_epoch);
        end
        if (!response_matches(previous[id], hit, handle)) begin
          return $sformatf("ID %0d gave hit %0d handle 0x%05h before a command, descriptor 0x%08h", id, hit, handle, previous[id]);
        end
        if (hit) begin
          hold(handle, 1);
        end
        return "";
      end

      // the design counts every accepted resolve under the epoch it returns
      counts[got_epoch]++;

      // epoch
      if (lenient && advancing) begin
        if (got_epoch == new_epoch) begin
          slice_new_epoch[slice] = 1'b1;
        end else if (got_epoch != old_epoch) begin
          return $sformatf("epoch %0d during the advance from %0d", got_epoch, old_epoch);
        end else if (slice_new_epoch[slice]) begin
          return $sformatf("epoch went back to %0d after the slice showed %0d", old_epoch, new_epoch);
        end
      end else if (got_epoch != epoch) begin
        return $sformatf("epoch %0d, expected %0d", got_epoch, epoch);
      end

      // descriptor, old or new while the command's window is open
      expected = descriptors[id];
      if (lenient && changing[id]) begin
        bit new_known;
        new_known = !(command == CMD_COMMIT && !allocation_known);
        matched = 1'b0;
        if (!(advancing && got_epoch == new_epoch)) begin
          matched = response_matches(previous[id], hit, handle);
        end
        if (!matched && new_known) begin
          matched = response_matches(descriptors[id], hit, handle);
        end
        if (!matched && !new_known && hit && int'(handle[17:11]) == new_length - 1) begin
          string problem;
          problem = take_allocation(int'(handle[10:0]));
          if (problem != "") begin
            return problem;
          end
          matched = response_matches(descriptors[id], hit, handle);
        end
      end else begin
        matched = response_matches(expected, hit, handle);
      end
      if (!matched) begin
        return $sformatf("ID %0d gave hit %0d handle 0x%05h, descriptor 0x%08h", id, hit, handle, expected);
      end

      // the run it holds
      if (hit) begin
        hold(handle, 1);
      end
      return "";
    endfunction

    function bit response_matches(bit [31:0] descriptor, bit hit, bit [19:0] handle);
      if (!descriptor[DESC_VALID]) begin
        return !hit && handle[17:0] == 0;
      end
      return hit
          && int'(handle[17:11]) == int'(descriptor[DESC_LEN_LSB +: LEN_BITS]) - 1
          && handle[10:0] == descriptor[DESC_BASE_LSB +: SLAB_BITS];
    endfunction

    function void hold(bit [19:0] handle, int change);
      int base;
      int length;
      base = int'(handle[10:0]);
      length = int'(handle[17:11]) + 1;
      for (int slab = 0; slab < slabs_for(length); slab++) begin
        if (base + slab < SLABS) begin
          holders[base + slab] += change;
        end
      end
    endfunction

    // A fetch or drop accepted now. Decrements count from the first enable.
    function void retire(bit [19:0] handle, bit held);
      int target;
      target = int'(handle[19:18]);
      if (held) begin
        hold(handle, -1);
      end
      if (!counting) begin
        return;
      end
      if (counts[target] == 0) begin
        bad[target] = 1'b1;
        error[ERR_COUNT_RANGE] = 1'b1;
      end else begin
        counts[target]--;
      end
    endfunction

    // Expected fetch response. Returns 0 if a slab it reads is unknown.
    function bit expected_fetch(bit [19:0] handle, output bit [7:0] length, output bit [TEMPLATE_BITS-1:0] template);
      int base;
      int total;
      base = int'(handle[10:0]);
      total = int'(handle[17:11]) + 1;
      length = 8'(total);
      template = '0;
      for (int slab = 0; slab < slabs_for(total); slab++) begin
        if (base + slab >= SLABS || !slab_known[base + slab]) begin
          return 1'b0;
        end
        template[SLAB_DATA_BITS * slab +: SLAB_DATA_BITS] = slabs[base + slab];
      end
      for (int index = total; index < MAX_LENGTH; index++) begin
        template[8 * index +: 8] = 8'd0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // register reads

    // STATUS bits that hold while no command, test or traffic is under way
    function bit [31:0] idle_status();
      bit [31:0] value;
      value = '0;
      value[0] = 1'b1;
      value[3] = counting;
      value[4] = resolve_enable;
      value[5] = queue.size() == 0;
      value[7:6] = 2'(epoch);
      return value;
    endfunction

  endclass

endpackage
