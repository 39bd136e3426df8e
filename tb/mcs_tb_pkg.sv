`timescale 1ns/1ps

package mcs_tb_pkg;

  typedef bit [127:0] bitmap_t;

  localparam int RETURN_INTERFACE = 4;
  localparam int ERROR_LIMIT = 20;

  localparam int CAUSE_MALFORMED = 1;
  localparam int CAUSE_NOT_PENDING = 2;
  localparam int CAUSE_STALE = 3;
  localparam int CAUSE_POINTER = 4;
  localparam int CAUSE_SHRINK = 5;

  int error_count = 0;
  longint now_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns cycle %0d error: %s", $realtime, now_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish(0);
    end
  endfunction

  function automatic bit [15:0] fold(bitmap_t bitmap);
    bit [15:0] mask = '0;
    for (int j = 0; j < 16; j++)
      mask[j] = |bitmap[8*j +: 8];
    return mask;
  endfunction

  function automatic int count_ones(bit [15:0] mask);
    int count = 0;
    for (int j = 0; j < 16; j++)
      count += mask[j];
    return count;
  endfunction

  // pairs that a half of this many pipelines may still need, as if T were 2
  function automatic int pairs_needed(int pipelines);
    int need [17];
    for (int n = 0; n <= 16; n++)
      need[n] = n <= 2 ? 0 : 1 + need[(n - 1) / 2] + need[(n - 2) / 2];
    return need[pipelines];
  endfunction

  function automatic int generation_limit(int generation);
    return generation == 1 ? 7 : generation == 2 ? 3 : 1;
  endfunction

  function automatic bit has_int(int values [$], int value);
    foreach (values[k])
      if (values[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit has_bitmap(bitmap_t values [$], bitmap_t value);
    foreach (values[k])
      if (values[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bitmap_t prune(bitmap_t bitmap, int source_port, bit enable);
    if (enable)
      bitmap[source_port] = 1'b0;
    return bitmap;
  endfunction

  class fanout_plan;
    bitmap_t bitmap;
    int threshold;
    bit [15:0] mask;
    bit [15:0] carries;
    bit [15:0] half_one;
    bitmap_t residue [2];
    int halves;

    function string describe();
      return $sformatf("T=%0d mask %h carries %h", threshold, mask, carries);
    endfunction
  endclass

  function automatic fanout_plan make_plan(bitmap_t bitmap, int threshold);
    fanout_plan plan = new;
    int pipelines [$];
    int first_half;
    plan.bitmap = bitmap;
    plan.threshold = threshold;
    for (int j = 0; j < 16; j++)
      if (|bitmap[8*j +: 8])
        pipelines.push_back(j);
    if (pipelines.size() <= threshold) begin
      foreach (pipelines[k])
        plan.mask[pipelines[k]] = 1'b1;
      return plan;
    end

    // split: two lowest served, the rest in two halves
    plan.mask[pipelines[0]] = 1'b1;
    plan.mask[pipelines[1]] = 1'b1;
    first_half = (pipelines.size() - 1) / 2;
    for (int k = 2; k < pipelines.size(); k++) begin
      int j = pipelines[k];
      int half = (k - 2 < first_half) ? 0 : 1;
      plan.residue[half][8*j +: 8] = bitmap[8*j +: 8];
    end
    plan.carries[pipelines[0]] = 1'b1;
    plan.halves = 1;
    if (plan.residue[1] != '0) begin
      plan.carries[pipelines[1]] = 1'b1;
      plan.half_one[pipelines[1]] = 1'b1;
      plan.halves = 2;
    end
    return plan;
  endfunction

  typedef class job;
  typedef class world;

  class packet;
    int pointer;
    int group;
    bit [2:0] class_id;
    int source_port;
    int interface_index;
    longint position;
    longint accept_cycle;
    bit [15:0] delivered = '0;
    job jobs [$];
    world worlds [$];
    bit open = 1'b0;
    int live_halves = 0;
    int early_handles [$];

    // a world is complete when every job in it has sent all its copies
    function bit complete();
      foreach (worlds[w])
        if (worlds[w].complete())
          return 1'b1;
      return 1'b0;
    endfunction

    function string describe();
      string text = $sformatf("pointer %h group %0d from ing%0d, accepted at cycle %0d:", pointer, group,
                              interface_index, accept_cycle);
      foreach (jobs[k])
        text = {text, "\n      ", jobs[k].describe()};
      foreach (worlds[w])
        text = {text, "\n      expected ", worlds[w].describe()};
      return text;
    endfunction
  endclass

  // one consistent reading of a packet's tree, where every copy belongs to exactly one job
  class world;
    fanout_plan plans [$];
    bit [15:0] arrived [$];
    int carrier [int];
    int served_early [int];

    function world clone();
      world copy = new;
      copy.plans = plans;
      copy.arrived = arrived;
      copy.carrier = carrier;
      copy.served_early = served_early;
      return copy;
    endfunction

    // a half served early by a duplicate must later be carried under the duplicate's handle
    function bit allows_carrier(int job_index, int handle);
      if (served_early.exists(handle) && served_early[handle] != job_index)
        return 1'b0;
      foreach (served_early[other])
        if (served_early[other] == job_index && (other & 1) == (handle & 1) && other != handle)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit complete();
      foreach (plans[k])
        if (plans[k].mask != arrived[k])
          return 1'b0;
      return 1'b1;
    endfunction

    function string describe();
      string text = "";
      foreach (plans[k])
        text = {text, $sformatf("job %0d {%s arrived %h} ", k, plans[k].describe(), arrived[k])};
      return text;
    endfunction
  endclass

  class job;
    int index = 0;
    packet owner;
    int interface_index = 0;
    longint position = 0;
    longint accept_cycle = 0;
    bit [2:0] class_id = '0;
    int generation = 0;
    int handle = -1;
    bitmap_t bitmaps [$];
    int prunes [$];
    int thresholds [$];
    bit arrived_any = 1'b0;
    int pair = -1;
    longint first_copy_cycle = -1;

    function string describe();
      return $sformatf("job %0d: %s position %0d generation %0d class %0d accepted at cycle %0d", index,
                       interface_index == RETURN_INTERFACE ? "ret" : $sformatf("ing%0d", interface_index),
                       position, generation, class_id, accept_cycle);
    endfunction
  endclass

  class half_record;
    packet owner;
    bit done = 1'b0;
  endclass

  // expected outcome of the block, from the copies and returns seen at the ports
  class scoreboard;
    packet packets [int];
    packet open_packets [int];
    job unplanned [$];
    half_record halves [int];
    int pair_halves [int];
    int open_halves = 0;

    longint interface_position [5] = '{default: 0};
    longint last_position [5][16];
    longint last_class_accept [8][16];
    longint flow_position [int];
    bit flow_check = 1'b1;

    // configuration as the core may see it
    int threshold = 4;
    bit prune_enable = 1'b1;
    int threshold_options [$];
    int prune_options [$];
    bit config_pending = 1'b0;
    int pending_threshold = 4;
    bit pending_prune = 1'b1;
    longint config_write_cycle = -1;
    bitmap_t group_table [int];
    bitmap_t pending_table [int];
    longint group_write_cycle [int];

    // events since the start of the run
    longint descriptor_events = 0;
    longint return_events = 0;
    longint copy_events = 0;
    longint malformed_events = 0;
    longint drop_events = 0;

    bit last_drop_valid = 1'b0;
    int last_drop_handles [$];
    bit [7:0] last_drop_causes [$];

    // a duplicate of a half whose packet can still split may be served as a later half of that packet
    bit early_service = 1'b0;
    int pending_duplicates [int];
    longint pending_serial [int];
    bit confirmed_early [int];
    longint drop_serial = 0;

    // latency of jobs on an idle block
    bit measure_latency = 1'b0;
    int worst_latency = -1;
    int worst_descriptor_latency = -1;
    int worst_return_latency = -1;
    longint jobs_seen = 0;
    longint returns_served = 0;
    longint splits_seen = 0;
    longint early_served = 0;

    function new();
      threshold_options = '{4};
      prune_options = '{1};
      foreach (last_position[s, j])
        last_position[s][j] = -1;
      foreach (last_class_accept[c, j])
        last_class_accept[c][j] = -1;
    endfunction

    function int outstanding();
      return open_packets.num() + open_halves;
    endfunction

    function void update_open(packet owner);
      owner.open = !owner.complete();
      if (owner.open)
        open_packets[owner.pointer] = owner;
      else if (open_packets.exists(owner.pointer))
        open_packets.delete(owner.pointer);
    endfunction

    function void add_threshold(int value);
      if (!has_int(threshold_options, value))
        threshold_options.push_back(value);
    endfunction

    function void add_prune(bit value);
      if (!has_int(prune_options, value))
        prune_options.push_back(value);
    endfunction

    // the worlds of a new descriptor, one for each reading of its group, prune and threshold
    function void plan_descriptor(job created);
      packet owner = created.owner;
      owner.worlds.delete();
      foreach (created.bitmaps[b])
        foreach (created.prunes[p])
          foreach (created.thresholds[t]) begin
            world reading = new;
            reading.plans.push_back(make_plan(prune(created.bitmaps[b], owner.source_port, created.prunes[p]),
                                              created.thresholds[t]));
            reading.arrived.push_back('0);
            owner.worlds.push_back(reading);
          end
    endfunction

    // a job planned after a configuration write began may take the new value
    function void widen(int group, bitmap_t bitmap, bit by_group);
      job keep [$];
      foreach (unplanned[k]) begin
        job candidate = unplanned[k];
        packet owner = candidate.owner;
        int added [$];
        if (candidate.arrived_any || !packets.exists(owner.pointer))
          continue;
        keep.push_back(candidate);
        foreach (threshold_options[t])
          if (!has_int(candidate.thresholds, threshold_options[t])) begin
            candidate.thresholds.push_back(threshold_options[t]);
            added.push_back(threshold_options[t]);
          end
        if (candidate.index == 0) begin
          bit changed = added.size() != 0;
          foreach (prune_options[p])
            if (!has_int(candidate.prunes, prune_options[p])) begin
              candidate.prunes.push_back(prune_options[p]);
              changed = 1'b1;
            end
          if (by_group && owner.group == group && !has_bitmap(candidate.bitmaps, bitmap)) begin
            candidate.bitmaps.push_back(bitmap);
            changed = 1'b1;
          end
          if (changed)
            plan_descriptor(candidate);
        end
        else if (added.size() != 0) begin
          world grown [$];
          foreach (owner.worlds[w]) begin
            grown.push_back(owner.worlds[w]);
            foreach (added[t]) begin
              world reading = owner.worlds[w].clone();
              reading.plans[candidate.index] = make_plan(owner.worlds[w].plans[candidate.index].bitmap, added[t]);
              grown.push_back(reading);
            end
          end
          owner.worlds = grown;
        end
        update_open(owner);
      end
      unplanned = keep;
    endfunction

    // configuration writes, from the request to the acknowledge
    function void config_write_begin(bit [31:0] data);
      pending_threshold = (data[2:0] inside {[2:4]}) ? int'(data[2:0]) : threshold;
      pending_prune = data[8];
      config_pending = 1'b1;
      config_write_cycle = now_cycle;
      add_threshold(pending_threshold);
      add_prune(pending_prune);
      widen(-1, '0, 1'b0);
    endfunction

    function void config_write_end();
      if (!config_pending)
        return;
      threshold = pending_threshold;
      prune_enable = pending_prune;
      config_pending = 1'b0;
      threshold_options = '{threshold};
      prune_options = '{prune_enable};
    endfunction

    // an abandoned write leaves both values possible until a read settles it
    function void config_write_abandoned();
      config_pending = 1'b0;
    endfunction

    function bit config_read(bit [31:0] value);
      if (value[31:9] != '0 || value[7:3] != '0 || !has_int(threshold_options, value[2:0])
          || !has_int(prune_options, value[8]))
        return 1'b0;
      if (!config_pending) begin
        threshold = value[2:0];
        prune_enable = value[8];
        threshold_options = '{threshold};
        prune_options = '{prune_enable};
      end
      return 1'b1;
    endfunction

    function void group_write_begin(int group, bitmap_t bitmap);
      pending_table[group] = bitmap;
      group_write_cycle[group] = now_cycle;
      widen(group, bitmap, 1'b1);
    endfunction

    function void group_write_end(int group);
      if (!pending_table.exists(group))
        return;
      group_table[group] = pending_table[group];
      pending_table.delete(group);
    endfunction

    function void core_reset();
      packets.delete();
      open_packets.delete();
      unplanned.delete();
      halves.delete();
      pair_halves.delete();
      flow_position.delete();
      pending_duplicates.delete();
      pending_serial.delete();
      confirmed_early.delete();
      open_halves = 0;
      foreach (last_position[s, j])
        last_position[s][j] = -1;
      foreach (last_class_accept[c, j])
        last_class_accept[c][j] = -1;
      threshold = 4;
      prune_enable = 1'b1;
      threshold_options = '{4};
      prune_options = '{1};
      if (config_pending) begin
        add_threshold(pending_threshold);
        add_prune(pending_prune);
      end
      last_drop_valid = 1'b0;
    endfunction

    function job new_job(packet owner, int interface_index, bit [2:0] class_id, int generation);
      job created = new;
      created.index = owner.jobs.size();
      created.owner = owner;
      created.interface_index = interface_index;
      created.position = interface_position[interface_index];
      created.accept_cycle = now_cycle;
      created.class_id = class_id;
      created.generation = generation;
      created.thresholds = threshold_options;
      owner.jobs.push_back(created);
      unplanned.push_back(created);
      jobs_seen++;
      return created;
    endfunction

    function void descriptor_accepted(int port, bit [63:0] descriptor);
      packet arrival;
      job created;
      int group = descriptor[29:19];
      descriptor_events++;
      interface_position[port]++;
      if (descriptor[63:40] != '0) begin
        malformed_events++;
        return;
      end
      if (packets.exists(int'(descriptor[18:0])) && (packets[int'(descriptor[18:0])].open
                                                      || packets[int'(descriptor[18:0])].live_halves != 0)) begin
        fail($sformatf("bench reused pointer %h of a packet in flight", descriptor[18:0]));
        return;
      end
      if (!group_table.exists(group)) begin
        fail($sformatf("bench sent group %0d, which it never wrote", group));
        return;
      end
      arrival = new;
      arrival.pointer = descriptor[18:0];
      arrival.group = group;
      arrival.class_id = descriptor[32:30];
      arrival.source_port = descriptor[39:33];
      arrival.interface_index = port;
      arrival.position = interface_position[port];
      arrival.accept_cycle = now_cycle;
      packets[arrival.pointer] = arrival;
      created = new_job(arrival, port, descriptor[32:30], 0);
      created.bitmaps.push_back(group_table[group]);
      if (pending_table.exists(group))
        created.bitmaps.push_back(pending_table[group]);
      created.prunes = prune_options;
      plan_descriptor(created);
      update_open(arrival);
    endfunction

    function void expect_drop(int handle, bit [7:0] causes);
      drop_serial++;
      drop_events++;
      last_drop_valid = 1'b1;
      last_drop_handles = '{handle};
      last_drop_causes = '{causes};
    endfunction

    function bit last_drop_fits(int handle, int cause);
      foreach (last_drop_handles[k])
        if (last_drop_handles[k] == handle && last_drop_causes[k][cause])
          return 1'b1;
      return 1'b0;
    endfunction

    // a directed case that knows where its return met a grant expects one cause
    function void narrow_last_drop(int handle, int cause);
      if (!last_drop_valid || !last_drop_fits(handle, cause))
        fail($sformatf("drop of handle %h with cause %0d expected, against%s", handle, cause, last_drop_text()));
      last_drop_handles = '{handle};
      last_drop_causes = '{8'(1 << cause)};
    endfunction

    function string last_drop_text();
      string text = "";
      foreach (last_drop_handles[k])
        text = {text, $sformatf(" handle %h causes %b", last_drop_handles[k], last_drop_causes[k])};
      return text;
    endfunction

    // the readings in which a duplicate that met no new split was dropped, and one more for each
    // split job of its packet that could have been granted the duplicate's pair for that half
    function bit serve_early(int pointer, int handle, bit [2:0] class_id);
      packet owner = packets[pointer];
      int half = handle & 1;
      world grown [$];
      job created;
      bit possible = 1'b0;
      foreach (owner.worlds[w])
        foreach (owner.worlds[w].plans[k])
          if (could_take(owner.worlds[w], k, handle))
            possible = 1'b1;
      if (!possible)
        return 1'b0;
      created = new_job(owner, RETURN_INTERFACE, class_id, 0);
      created.handle = handle;
      foreach (owner.worlds[w]) begin
        world reading = owner.worlds[w];
        world dropped = reading.clone();
        dropped.plans.push_back(make_plan('0, 2));
        dropped.arrived.push_back('0);
        grown.push_back(dropped);
        foreach (reading.plans[k])
          if (could_take(reading, k, handle))
            foreach (created.thresholds[t]) begin
              world served = reading.clone();
              served.plans.push_back(make_plan(reading.plans[k].residue[half], created.thresholds[t]));
              served.arrived.push_back('0);
              served.served_early[handle] = k;
              grown.push_back(served);
              created.generation = owner.jobs[k].generation + 1;
            end
      end
      owner.worlds = grown;
      update_open(owner);
      return 1'b1;
    endfunction

    // a duplicate that no reading still serves was dropped when it came
    function void settle_duplicates(packet owner);
      int keep [$];
      foreach (owner.early_handles[k]) begin
        int handle = owner.early_handles[k];
        int key = owner.pointer * 512 + handle;
        bit served = 1'b0;
        if (!pending_duplicates.exists(key))
          continue;
        foreach (owner.worlds[w])
          if (owner.worlds[w].served_early.exists(handle))
            served = 1'b1;
        if (served) begin
          keep.push_back(handle);
          continue;
        end
        drop_events += pending_duplicates[key];
        last_drop_valid = 1'b1;
        if (pending_serial[key] == drop_serial) begin
          last_drop_handles.push_back(handle);
          last_drop_causes.push_back(8'b0001_1100);
        end
        pending_duplicates.delete(key);
        pending_serial.delete(key);
        confirmed_early.delete(key);
      end
      owner.early_handles = keep;
    endfunction

    // once the block has drained, only complete readings remain possible
    function void settle_all();
      foreach (packets[p]) begin
        packet owner = packets[p];
        world kept [$];
        if (owner.open)
          continue;
        if (owner.early_handles.size() != 0) begin
          foreach (owner.worlds[w])
            if (owner.worlds[w].complete())
              kept.push_back(owner.worlds[w]);
          owner.worlds = kept;
          settle_duplicates(owner);
        end
      end
    endfunction

    function bit could_take(world reading, int job_index, int handle);
      if (reading.plans[job_index].halves <= (handle & 1) || reading.served_early.exists(handle))
        return 1'b0;
      foreach (reading.carrier[other])
        if (reading.carrier[other] == job_index && (other & 1) == (handle & 1))
          return 1'b0;
      return 1'b1;
    endfunction

    // a grant of a live half's pair shows that a duplicate served the half early
    function bit served_by_duplicate(int handle);
      packet owner = halves[handle].owner;
      world kept [$];
      if (!pending_duplicates.exists(owner.pointer * 512 + handle))
        return 1'b0;
      foreach (owner.worlds[w])
        if (owner.worlds[w].served_early.exists(handle))
          kept.push_back(owner.worlds[w]);
      if (kept.size() == 0)
        return 1'b0;
      owner.worlds = kept;
      confirmed_early[owner.pointer * 512 + handle] = 1'b1;
      release_half(handle);
      update_open(owner);
      return 1'b1;
    endfunction

    function void release_half(int handle);
      int pair = handle >> 1;
      halves[handle].done = 1'b1;
      halves[handle].owner.live_halves--;
      open_halves--;
      if (pair_halves.exists(pair)) begin
        pair_halves[pair]--;
        if (pair_halves[pair] <= 0)
          pair_halves.delete(pair);
      end
    endfunction

    function void return_accepted(bit [63:0] descriptor);
      int handle = descriptor[27:19];
      int pointer = descriptor[18:0];
      bit malformed = descriptor[29:28] != '0 || descriptor[63:33] != '0;
      packet owner;
      job created;
      world grown [$];
      int key = pointer * 512 + handle;
      bit live = halves.exists(handle) && !halves[handle].done;
      bit either = pending_duplicates.exists(key);
      return_events++;
      interface_position[RETURN_INTERFACE]++;
      if (malformed)
        malformed_events++;

      // the genuine return of a half that earlier duplicates may have served: of all of them
      // exactly one is served
      if (either && (confirmed_early.exists(key) || live && halves[handle].owner.pointer == pointer)) begin
        drop_events += pending_duplicates[key];
        pending_duplicates.delete(key);
        pending_serial.delete(key);
        confirmed_early.delete(key);
        last_drop_valid = 1'b1;
        last_drop_handles.push_back(handle);
        last_drop_causes.push_back(8'b0001_1100);
        if (!live || halves[handle].owner.pointer != pointer) begin
          if (packets.exists(pointer))
            forget_early(packets[pointer], handle);
          return;
        end
      end
      else if (!live) begin
        if (early_service && packets.exists(pointer) && packets[pointer].open
            && serve_early(pointer, handle, descriptor[32:30])) begin
          if (!either)
            packets[pointer].early_handles.push_back(handle);
          pending_duplicates[key] = either ? pending_duplicates[key] + 1 : 1;
          pending_serial[key] = drop_serial;
        end
        else
          expect_drop(handle, 8'b0001_1100);
        return;
      end
      owner = halves[handle].owner;
      if (owner.pointer != pointer) begin
        expect_drop(handle, 8'b0001_0000);
        return;
      end
      release_half(handle);
      if (malformed) begin
        expect_drop(handle, 8'b0000_0010);
        return;
      end
      returns_served++;
      created = new_job(owner, RETURN_INTERFACE, descriptor[32:30], 0);
      created.handle = handle;
      foreach (owner.worlds[w]) begin
        world reading = owner.worlds[w];
        int parent;
        bitmap_t residue;
        if (!reading.carrier.exists(handle))
          continue;
        if (reading.served_early.exists(handle)) begin
          world next = reading.clone();
          next.plans.push_back(make_plan('0, 2));
          next.arrived.push_back('0);
          grown.push_back(next);
          continue;
        end
        parent = reading.carrier[handle];
        residue = reading.plans[parent].residue[handle & 1];
        created.generation = owner.jobs[parent].generation + 1;
        if (!has_bitmap(created.bitmaps, residue))
          created.bitmaps.push_back(residue);
        foreach (created.thresholds[t]) begin
          world next = reading.clone();
          next.plans.push_back(make_plan(residue, created.thresholds[t]));
          next.arrived.push_back('0);
          grown.push_back(next);
        end
      end
      owner.worlds = grown;
      if (grown.size() == 0)
        fail($sformatf("return of handle %h for pointer %h matches no reading of its tree", handle, pointer));
      if (either)
        forget_early(owner, handle);
      update_open(owner);
    endfunction

    // once the genuine return has come, later duplicates of the handle start afresh
    function void forget_early(packet owner, int handle);
      bit possible = 1'b0;
      foreach (owner.worlds[w])
        if (owner.worlds[w].served_early.exists(handle)) begin
          owner.worlds[w].served_early.delete(handle);
          possible = 1'b1;
        end
      early_served += possible;
    endfunction

    function bit plan_accepts(fanout_plan plan, int pipeline, bit [39:0] copy);
      if (!plan.mask[pipeline] || copy[29:22] != plan.bitmap[8*pipeline +: 8] || copy[30] != plan.carries[pipeline])
        return 1'b0;
      return !copy[30] || copy[31] == plan.half_one[pipeline];
    endfunction

    function void copy_delivered(int pipeline, bit [39:0] copy, longint valid_since);
      int pointer = copy[18:0];
      int handle = copy[39:31];
      packet owner;
      world kept [$];
      int chosen = -2;
      job made;
      copy_events++;
      if (!copy[30] && copy[39:31] != '0)
        fail($sformatf("egr%0d copy %h has a handle without carries", pipeline, copy));
      if (!packets.exists(pointer)) begin
        fail($sformatf("egr%0d copy %h of unknown pointer %h", pipeline, copy, pointer));
        return;
      end
      owner = packets[pointer];
      if (owner.delivered[pipeline]) begin
        fail($sformatf("egr%0d second copy %h of pointer %h to the pipeline", pipeline, copy, pointer));
        return;
      end
      owner.delivered[pipeline] = 1'b1;

      // keep the worlds in which one job can have sent this copy
      foreach (owner.worlds[w]) begin
        world reading = owner.worlds[w];
        foreach (reading.plans[k])
          if (!reading.arrived[k][pipeline] && owner.jobs[k].class_id == copy[21:19]
              && plan_accepts(reading.plans[k], pipeline, copy) && (!copy[30] || reading.allows_carrier(k, handle))) begin
            reading.arrived[k][pipeline] = 1'b1;
            if (copy[30])
              reading.carrier[handle] = k;
            chosen = chosen == -2 || chosen == k ? k : -1;
            kept.push_back(reading);
            break;
          end
      end
      if (kept.size() == 0) begin
        fail($sformatf("egr%0d copy %h (ports %h carries %b handle %h class %0d) fits no job of %s",
                       pipeline, copy, copy[29:22], copy[30], copy[39:31], copy[21:19], owner.describe()));
        return;
      end
      owner.worlds = kept;

      // order per flow
      if (flow_check) begin
        int key = {owner.interface_index[2:0], owner.group[10:0], owner.class_id, owner.source_port[6:0], pipeline[3:0]};
        if (flow_position.exists(key) && owner.position < flow_position[key]) begin
          longint write_cycle = config_write_cycle;
          if (group_write_cycle.exists(owner.group) && group_write_cycle[owner.group] > write_cycle)
            write_cycle = group_write_cycle[owner.group];
          if (write_cycle < owner.accept_cycle)
            fail($sformatf("egr%0d copy of pointer %h overtaken by a later packet of its flow (group %0d class %0d source %0d)",
                           pipeline, pointer, owner.group, owner.class_id, owner.source_port));
        end
        else
          flow_position[key] = owner.position;
      end

      if (copy[30]) begin
        if (halves.exists(handle) && !halves[handle].done && !served_by_duplicate(handle))
          fail($sformatf("egr%0d handle %h is carried while still live", pipeline, handle));
        halves[handle] = new;
        halves[handle].owner = owner;
        owner.live_halves++;
        open_halves++;
      end

      if (chosen >= 0) begin
        made = owner.jobs[chosen];
        made.arrived_any = 1'b1;
        job_checks(made, pipeline, copy, valid_since);
      end
      else
        foreach (owner.jobs[k])
          foreach (owner.worlds[w])
            if (owner.worlds[w].arrived[k] != '0)
              owner.jobs[k].arrived_any = 1'b1;
      if (owner.early_handles.size() != 0)
        settle_duplicates(owner);
      update_open(owner);
    endfunction

    // checks that need the job that made the copy
    function void job_checks(job made, int pipeline, bit [39:0] copy, longint valid_since);
      if (made.first_copy_cycle < 0 || valid_since < made.first_copy_cycle) begin
        int latency = int'(valid_since - made.accept_cycle - 1);
        bit first = made.first_copy_cycle < 0;
        made.first_copy_cycle = valid_since;
        if (measure_latency && first) begin
          if (latency > worst_latency)
            worst_latency = latency;
          if (made.interface_index == RETURN_INTERFACE && latency > worst_return_latency)
            worst_return_latency = latency;
          if (made.interface_index != RETURN_INTERFACE && latency > worst_descriptor_latency)
            worst_descriptor_latency = latency;
        end
      end

      // order per interface and pipeline
      if (made.position <= last_position[made.interface_index][pipeline])
        fail($sformatf("egr%0d copy of pointer %h (%s, job position %0d) after a copy of a later job (%0d) of that interface",
                       pipeline, copy[18:0], made.interface_index == RETURN_INTERFACE ? "ret" : $sformatf("ing%0d", made.interface_index),
                       made.position, last_position[made.interface_index][pipeline]));
      else
        last_position[made.interface_index][pipeline] = made.position;

      // order per class and pipeline over all ingress ports, by acceptance cycle
      if (made.interface_index != RETURN_INTERFACE) begin
        if (made.accept_cycle < last_class_accept[made.class_id][pipeline])
          fail($sformatf("egr%0d copy of pointer %h (ing%0d, class %0d, accepted at cycle %0d) after a copy of that class accepted at cycle %0d",
                         pipeline, copy[18:0], made.interface_index, made.class_id, made.accept_cycle,
                         last_class_accept[made.class_id][pipeline]));
        else
          last_class_accept[made.class_id][pipeline] = made.accept_cycle;
      end

      // the pair of a split
      if (copy[30]) begin
        int pair = copy[39:32];
        if (made.pair < 0) begin
          int count = 2;
          for (int half = 0; half < 2; half++)
            if (pair_halves.exists(pair) && halves.exists(2 * pair + half) && !halves[2 * pair + half].done)
              void'(served_by_duplicate(2 * pair + half));
          if (pair_halves.exists(pair))
            fail($sformatf("egr%0d handle %h granted while pair %0d is live", pipeline, copy[39:31], pair));
          made.pair = pair;
          foreach (made.owner.worlds[w])
            if (made.owner.worlds[w].plans[made.index].halves < count)
              count = made.owner.worlds[w].plans[made.index].halves;
          pair_halves[pair] = count;
          splits_seen++;
        end
        else if (made.pair != pair)
          fail($sformatf("egr%0d handle %h: the halves of one split name pairs %0d and %0d", pipeline, copy[39:31], made.pair, pair));
      end
    endfunction

    // pairs as PAIRS reads them once the block has settled
    function bit [31:0] settled_pairs();
      int free = 256 - pair_halves.num();
      int held = 0;
      foreach (halves[h])
        if (!halves[h].done) begin
          world reading = halves[h].owner.worlds[0];
          int parent = reading.carrier.exists(h) ? reading.carrier[h] : 0;
          held += pairs_needed(count_ones(fold(reading.plans[parent].residue[h & 1])));
        end
      return {7'b0, 9'(free - held), 7'b0, 9'(free)};
    endfunction

    // a duplicate could meet a later split of its own tree on the same pair, where the specification
    // gives no single outcome, so duplicates and stale returns are only made for trees that split no more
    function bit settled_tree(int pointer);
      packet owner;
      if (!packets.exists(pointer))
        return 1'b0;
      owner = packets[pointer];
      if (!owner.open && owner.live_halves == 0)
        return 1'b1;
      foreach (owner.worlds[w])
        foreach (owner.worlds[w].plans[k])
          if (k > 0 || count_ones(fold(owner.worlds[w].plans[k].bitmap)) > 6)
            return 1'b0;
      return 1'b1;
    endfunction

    // the pair that the first job of a packet was granted, or -1
    function int granted_pair(int pointer);
      if (!packets.exists(pointer) || packets[pointer].worlds.size() == 0)
        return -1;
      foreach (packets[pointer].worlds[0].carrier[handle])
        if (packets[pointer].worlds[0].carrier[handle] == 0)
          return handle >> 1;
      return -1;
    endfunction

    // pipelines in the residue of a live half
    function int residue_size(int handle);
      world reading;
      if (!halves.exists(handle) || halves[handle].done)
        return 0;
      reading = halves[handle].owner.worlds[0];
      if (!reading.carrier.exists(handle))
        return 0;
      return count_ones(fold(reading.plans[reading.carrier[handle]].residue[handle & 1]));
    endfunction

    function void report_open(int limit);
      int shown = 0;
      foreach (open_packets[k]) begin
        if (shown >= limit)
          break;
        $display("    open: %s", open_packets[k].describe());
        shown++;
      end
      foreach (halves[h])
        if (!halves[h].done && shown < limit) begin
          $display("    handle %h of pointer %h never returned", h, halves[h].owner.pointer);
          shown++;
        end
    endfunction
  endclass

endpackage
