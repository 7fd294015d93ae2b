// ============================================================================
// mrc_check_pkg.sv : stream scoreboard of the Siracusa-MRC testbench
// ============================================================================
package mrc_check_pkg;
  import mrc_pkg::*;
  import mrc_model_pkg::*;

  localparam int CHANNELS    = 4;
  localparam int UNKNOWN     = -1000;
  localparam int NEVER       = 1 << 30;

  // ==========================================================================
  // One frame of one channel
  // ==========================================================================
  class frame_record;
    int           channel;
    int           frame;
    bit [31:0]    words [BINS];
    bit [31:0]    slot_done;
    bit [31:0]    slot_known;
    bit [31:0]    slot_seen;
    int           slot_offset [32];
    bit           offsets_known;
    bit           complete;
    bit           expected_known;
    frame_bins_t  expected;
    bit           received_known;
    frame_bins_t  received;
    bit           spectrum_pending;
    word_queue_t  spectrum_words;
    bit           ray_pending;
    word_queue_t  ray_words;
    bit           spectrum_seen;
    bit           ray_seen;
    bit           steps_known;
    int           steps;

    function new(int channel_index, int frame_index);
      /*verilator no_inline_task*/
      channel = channel_index;
      frame = frame_index;
      slot_done = '0;
      slot_known = '0;
      slot_seen = '0;
      offsets_known = 1;
      complete = 0;
      expected_known = 0;
      received_known = 0;
      spectrum_pending = 0;
      ray_pending = 0;
      spectrum_seen = 0;
      ray_seen = 0;
      steps_known = 0;
      steps = 0;
    endfunction
  endclass

  // Pending recenter command
  typedef struct {
    int frame;
    int steps;
    bit known;
  } command_t;

  // Commit of the shadow set
  typedef struct {
    int             epoch;
    channel_setup_t setup;
  } commit_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class stream_checker;
    sample_store  store;
    int           errors;
    int           notes;
    bit           strict;
    bit           full;
    bit           commit_reloads_code;
    bit           quiet;
    int           print_limit;

    // Generation (core reset period)
    int           generation;
    longint       pulse_edges [$];
    int           pulse_segment [$];
    bit           pulse_window [$];
    bit           pulse_exact [$];
    bit           epoch_mixed [int];

    // Sample mapping segments
    int           segment_kind [$];
    int           segment_anchor [$];
    longint       segment_low [$];
    longint       segment_high [$];
    longint       segment_offset [$];
    bit           segment_resolved [$];
    bit           segment_ready [$];
    bit           segment_exact [$];

    // Epoch table from dump headers
    longint       epoch_first [int];
    longint       epoch_count [int];

    // Global register history
    global_setup_t global_value [$];
    int            global_pulse [$];

    // Channels
    int             run_state [CHANNELS];
    int             run_start [CHANNELS];
    int             run_stop [CHANNELS];
    channel_setup_t run_setup [CHANNELS];
    channel_engine  engine [CHANNELS];
    int             model_epoch [CHANNELS];
    bit             model_lost [CHANNELS];
    int             offset_last [CHANNELS];
    commit_t        commits [CHANNELS][$];
    command_t       commands [CHANNELS][$];
    frame_record    frames [int];

    // Runs of a channel before the one modelled, and runs armed after a stop that the model has not reached
    int             past_start [CHANNELS][$];
    int             past_stop [CHANNELS][$];
    int             queued_start [CHANNELS][$];
    int             queued_stop [CHANNELS][$];
    channel_setup_t queued_setup [CHANNELS][$];

    // Counts and figures
    int           dump_packets [CHANNELS];
    int           dump_missing [CHANNELS];
    int           spectrum_packets [CHANNELS];
    int           ray_packets [CHANNELS];
    int           spectrum_missing;
    int           ray_missing;
    int           frames_complete;
    longint       first_dump_cycle [CHANNELS];
    longint       last_dump_cycle [CHANNELS];
    longint       figure_samples [CHANNELS];
    int           last_spectrum_frame [CHANNELS];
    int           worst_frame_gap;
    int           frame_gaps;
    bit           single_segment;
    bit           finished;
    int           dumps_checked;
    int           spectra_checked;
    int           rays_checked;
    int           peaks_seen;
    int           offset_changes;
    int           windows_checked;
    int           exact_checked;
    int           alignments;
    frame_record  wrong_spectra [$];

    function new(sample_store samples);
      /*verilator no_inline_task*/
      store = samples;
      errors = 0;
      notes = 0;
      strict = 1;
      full = 0;
      commit_reloads_code = 0;
      quiet = 0;
      print_limit = 40;
      generation = -1;
      worst_frame_gap = 0;
      frame_gaps = 0;
      exact_checked = 0;
      for (int channel = 0; channel < CHANNELS; channel++) engine[channel] = new();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void fail(string message);
      /*verilator no_inline_task*/
      errors++;
      if (errors <= print_limit) $display("BENCH ERROR %0t: %s", $realtime, message);
    endfunction

    function void note(string message);
      /*verilator no_inline_task*/
      notes++;
      if (!quiet && notes <= 200) $display("NOTE %0t: %s", $realtime, message);
    endfunction

    // ------------------------------------------------------------------------
    // Generation, pulses and segments
    // ------------------------------------------------------------------------
    function void new_generation(global_setup_t globals);
      /*verilator no_inline_task*/
      generation++;
      frames_complete = 0;
      finished = 0;
      spectrum_missing = 0;
      ray_missing = 0;
      pulse_edges = {};
      pulse_segment = {};
      pulse_window = {};
      pulse_exact = {};
      epoch_mixed.delete();
      segment_kind = {};
      segment_anchor = {};
      segment_low = {};
      segment_high = {};
      segment_offset = {};
      segment_resolved = {};
      segment_ready = {};
      segment_exact = {};
      epoch_first.delete();
      epoch_count.delete();
      frames.delete();
      wrong_spectra = {};
      global_value = {};
      global_pulse = {};
      global_value.push_back(globals);
      global_pulse.push_back(0);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        run_state[channel] = 0;
        run_start[channel] = NEVER;
        run_stop[channel] = NEVER;
        model_lost[channel] = 0;
        offset_last[channel] = 0;
        commits[channel] = {};
        commands[channel] = {};
        past_start[channel] = {};
        past_stop[channel] = {};
        queued_start[channel] = {};
        queued_stop[channel] = {};
        queued_setup[channel] = {};
        dump_missing[channel] = 0;
        first_dump_cycle[channel] = -1;
        last_dump_cycle[channel] = -1;
        figure_samples[channel] = 0;
        last_spectrum_frame[channel] = -1;
      end
      single_segment = 1;
      open_segment(0, 0, 0, 0);
    endfunction

    // A new mapping from read index to edge starts with the next pulse. Kind 0 places read index 0 at an edge
    // in low..high, kind 1 the first sample of the anchor epoch.
    function void open_segment(int kind, longint low, longint high, bit ready);
      /*verilator no_inline_task*/
      segment_kind.push_back(kind);
      segment_anchor.push_back(pulse_edges.size());
      segment_low.push_back(low);
      segment_high.push_back(high);
      segment_offset.push_back(0);
      segment_resolved.push_back(0);
      segment_ready.push_back(ready);
      segment_exact.push_back(0);
      if (segment_kind.size() > 1) single_segment = 0;
    endfunction

    // Reset released at a known edge
    function void segment_release(longint edge_index);
      /*verilator no_inline_task*/
      int last;
      last = segment_kind.size() - 1;
      segment_low[last] = edge_index;
      segment_high[last] = edge_index + 8;
      segment_ready[last] = 1;
    endfunction

    // Reset released with the anchor epoch's first sample at a known edge
    function void segment_fixed(longint edge_index);
      /*verilator no_inline_task*/
      int last;
      last = segment_kind.size() - 1;
      segment_low[last] = edge_index;
      segment_high[last] = edge_index;
      segment_ready[last] = 1;
      segment_exact[last] = 1;
    endfunction

    // An exact pulse falls on an empty FIFO, so it tags the next sample written
    function void record_pulse(longint edges, bit window, bit exact = 0);
      /*verilator no_inline_task*/
      pulse_edges.push_back(edges);
      pulse_segment.push_back(segment_kind.size() - 1);
      pulse_window.push_back(window);
      pulse_exact.push_back(exact);
    endfunction

    // First sample index of an epoch that an exact pulse began
    function bit exact_first(int epoch, output longint first);
      /*verilator no_inline_task*/
      int segment;
      first = 0;
      if (epoch < 0 || epoch >= pulse_edges.size() || !pulse_exact[epoch]) return 0;
      segment = pulse_segment[epoch];
      if (!segment_resolved[segment] || epoch_mixed.exists(epoch)) return 0;
      first = pulse_edges[epoch] - segment_offset[segment];
      return 1;
    endfunction

    function int pulses();
      /*verilator no_inline_task*/
      return pulse_edges.size();
    endfunction

    // Epoch in progress holds samples of two mappings
    function void mark_mixed();
      /*verilator no_inline_task*/
      if (pulse_edges.size() > 0) epoch_mixed[pulse_edges.size() - 1] = 1;
    endfunction

    function void set_global(global_setup_t globals);
      /*verilator no_inline_task*/
      global_value.push_back(globals);
      global_pulse.push_back(pulse_edges.size());
    endfunction

    function global_setup_t global_at(int pulse_index);
      /*verilator no_inline_task*/
      global_setup_t result;
      result = global_value[0];
      for (int index = 0; index < global_value.size(); index++) begin
        if (global_pulse[index] <= pulse_index) result = global_value[index];
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Channel control as written by the bench
    // ------------------------------------------------------------------------
    function void begin_run(int channel, int start, int stop, channel_setup_t setup);
      /*verilator no_inline_task*/
      run_state[channel] = 1;
      run_start[channel] = start;
      run_stop[channel] = stop;
      run_setup[channel] = setup;
      model_epoch[channel] = start;
      model_lost[channel] = 0;
      offset_last[channel] = 0;
      commits[channel] = {};
      commands[channel] = {};
    endfunction

    // A channel armed again after a stop that the model has not yet reached waits in the queue
    function void arm(int channel, channel_setup_t setup);
      /*verilator no_inline_task*/
      int start;
      start = ((pulse_edges.size() + 31) / 32) * 32;
      if (run_state[channel] != 0 && run_stop[channel] != NEVER) begin
        queued_start[channel].push_back(start);
        queued_stop[channel].push_back(NEVER);
        queued_setup[channel].push_back(setup);
        return;
      end
      if (run_state[channel] == 0 && run_start[channel] != NEVER) begin
        past_start[channel].push_back(run_start[channel]);
        past_stop[channel].push_back(run_stop[channel]);
      end
      begin_run(channel, start, NEVER, setup);
    endfunction

    function void stop(int channel);
      /*verilator no_inline_task*/
      int last;
      last = queued_start[channel].size() - 1;
      if (last >= 0) queued_stop[channel][last] = pulse_edges.size() - 1;
      else if (run_state[channel] != 0) run_stop[channel] = pulse_edges.size() - 1;
    endfunction

    // Model past the last epoch of a run
    function void end_run(int channel);
      /*verilator no_inline_task*/
      run_state[channel] = 0;
      if (queued_start[channel].size() == 0) return;
      past_start[channel].push_back(run_start[channel]);
      past_stop[channel].push_back(run_stop[channel]);
      begin_run(channel, queued_start[channel].pop_front(), queued_stop[channel].pop_front(),
                queued_setup[channel].pop_front());
    endfunction

    // Epochs up to the end of each run that a later epoch passes
    function void pass_runs(int channel, int epoch);
      /*verilator no_inline_task*/
      while (queued_start[channel].size() > 0 && epoch >= queued_start[channel][0]) begin
        if (model_epoch[channel] > run_stop[channel]) end_run(channel);
        else fill_epochs(channel, run_stop[channel] + 1, offset_last[channel]);
      end
    endfunction

    // Frame that one of the channel's runs holds from its first to its last epoch
    function bit frame_in_run(int channel, int frame);
      /*verilator no_inline_task*/
      int first;
      int last;
      first = 32 * frame;
      last = 32 * frame + 31;
      if (first >= run_start[channel] && last <= run_stop[channel]) return 1;
      foreach (past_start[channel][index]) begin
        if (first >= past_start[channel][index] && last <= past_stop[channel][index]) return 1;
      end
      foreach (queued_start[channel][index]) begin
        if (first >= queued_start[channel][index] && last <= queued_stop[channel][index]) return 1;
      end
      return 0;
    endfunction

    function void commit(int channel, channel_setup_t setup);
      /*verilator no_inline_task*/
      commit_t entry;
      entry.epoch = pulse_edges.size();
      entry.setup = setup;
      commits[channel].push_back(entry);
    endfunction

    function int offset_in_force(int channel);
      /*verilator no_inline_task*/
      return offset_last[channel];
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    function frame_record frame_of(int channel, int frame, bit create);
      /*verilator no_inline_task*/
      int key;
      key = channel * 1000000 + frame;
      if (!frames.exists(key)) begin
        if (!create) return null;
        frames[key] = new(channel, frame);
      end
      return frames[key];
    endfunction

    // Frame of the channel's run whose closing pulse has passed. Its spectrum and ray packets may
    // come before the dumps that complete it in the model, since packets of different kinds leave in
    // any order.
    function bit frame_closed(int channel, int frame);
      /*verilator no_inline_task*/
      return frame_in_run(channel, frame) && pulse_edges.size() > 32 * frame + 32;
    endfunction

    // Bins that the tracker works on
    function bit tracker_input(frame_record record, output frame_bins_t powers);
      /*verilator no_inline_task*/
      if (record.expected_known) begin
        powers = record.expected;
        return 1;
      end
      if (record.received_known) begin
        powers = record.received;
        return 1;
      end
      return 0;
    endfunction

    function void complete_frame(frame_record record);
      /*verilator no_inline_task*/
      global_setup_t globals;
      frame_bins_t   powers;
      ray_result_t   result;
      command_t      command;
      record.complete = 1;
      frames_complete++;
      globals = global_at(32 * record.frame + 32);
      if (record.slot_known == '1) begin
        frame_spectrum(record.words, int'(globals.spec_shift[5:0]), record.expected);
        record.expected_known = 1;
      end
      command.frame = record.frame;
      command.steps = 0;
      command.known = 0;
      if (tracker_input(record, powers)) begin
        result = track_frame(powers, globals, record.channel);
        record.steps = result.steps;
        record.steps_known = 1;
        command.steps = result.steps;
        command.known = 1;
      end
      if (!command.known || command.steps != 0) commands[record.channel].push_back(command);
      resolve_packets(record);
    endfunction

    // Compare waiting spectrum and ray packets of a frame
    function void resolve_packets(frame_record record);
      /*verilator no_inline_task*/
      if (record.spectrum_pending && record.complete) begin
        record.spectrum_pending = 0;
        check_spectrum(record);
      end
      if (record.ray_pending && record.complete) begin
        frame_bins_t powers;
        if (tracker_input(record, powers)) begin
          record.ray_pending = 0;
          check_ray(record);
        end
      end
    endfunction

    function void check_spectrum(frame_record record);
      /*verilator no_inline_task*/
      bit [63:0] header;
      int        first_offset;
      int        last_offset;
      int        change_slot;
      header = record.spectrum_words[0];
      for (int slot = 0; slot < 32; slot++) begin
        if (!record.slot_seen[slot] && global_at(32 * record.frame + slot + 1).gctrl[0]) record.offsets_known = 0;
      end
      if (!record.offsets_known) begin
        header[55:32] = '0;
      end
      if (record.offsets_known) begin
        first_offset = record.slot_offset[0];
        last_offset = first_offset;
        change_slot = 255;
        for (int slot = 1; slot < 32; slot++) begin
          if (change_slot == 255 && record.slot_offset[slot] != first_offset) begin
            change_slot = slot;
            last_offset = record.slot_offset[slot];
          end
        end
        if (header != spectrum_header(record.channel, first_offset, last_offset, change_slot, record.frame)) begin
          fail($sformatf("spectrum channel %0d frame %0d header %h, expected %h", record.channel, record.frame, header,
                         spectrum_header(record.channel, first_offset, last_offset, change_slot, record.frame)));
        end
      end
      else if (header != spectrum_header(record.channel, 0, 0, 0, record.frame)) begin
        fail($sformatf("spectrum channel %0d frame %0d header %h", record.channel, record.frame, header));
      end
      if (record.expected_known) begin
        int mismatches;
        mismatches = 0;
        spectra_checked++;
        for (int word = 0; word < BIN_WORDS; word++) begin
          if (record.spectrum_words[1 + word] != bin_word(record.expected, word)) begin
            if (mismatches == 0) begin
              fail($sformatf("spectrum channel %0d frame %0d word %0d = %h, expected %h", record.channel,
                             record.frame, 1 + word, record.spectrum_words[1 + word], bin_word(record.expected, word)));
            end
            mismatches++;
          end
        end
        if (mismatches > 1) fail($sformatf("spectrum channel %0d frame %0d: %0d words differ", record.channel,
                                          record.frame, mismatches));
        if (mismatches > 0) wrong_spectra.push_back(record);
      end
      else if (full) begin
        fail($sformatf("spectrum channel %0d frame %0d not predicted by the model", record.channel, record.frame));
      end
      else begin
        note($sformatf("spectrum channel %0d frame %0d not predictable, bins taken for the tracker", record.channel,
                       record.frame));
      end
    endfunction

    function void check_ray(frame_record record);
      /*verilator no_inline_task*/
      frame_bins_t   powers;
      ray_result_t   result;
      word_queue_t   expected;
      global_setup_t globals;
      void'(tracker_input(record, powers));
      globals = global_at(32 * record.frame + 32);
      result = track_frame(powers, globals, record.channel);
      build_ray_packet(record.channel, record.frame, result, expected);
      rays_checked++;
      peaks_seen += result.peaks;
      if (record.ray_words.size() != expected.size()) begin
        fail($sformatf("ray channel %0d frame %0d has %0d words, expected %0d (header %h, expected %h)",
                       record.channel, record.frame, record.ray_words.size(), expected.size(), record.ray_words[0],
                       expected[0]));
        return;
      end
      for (int word = 0; word < expected.size(); word++) begin
        if (record.ray_words[word] != expected[word]) begin
          fail($sformatf("ray channel %0d frame %0d word %0d = %h, expected %h", record.channel, record.frame, word,
                         record.ray_words[word], expected[word]));
          break;
        end
      end
    endfunction

    function bit same_words(word_queue_t left, word_queue_t right);
      if (left.size() != right.size()) return 0;
      foreach (left[index]) if (left[index] != right[index]) return 0;
      return 1;
    endfunction

    // The tracker reads the frame that the spectrum packet carries
    function void check_agreement(frame_record record);
      /*verilator no_inline_task*/
      ray_result_t result;
      word_queue_t expected;
      if (!record.spectrum_seen || !record.ray_seen) return;
      result = track_frame(record.received, global_at(32 * record.frame + 32), record.channel);
      build_ray_packet(record.channel, record.frame, result, expected);
      if (!same_words(record.ray_words, expected)) begin
        fail($sformatf("ray channel %0d frame %0d (header %h) disagrees with the frame's spectrum packet (%h)",
                       record.channel, record.frame, record.ray_words[0], expected[0]));
      end
    endfunction

    // Frame of the channel whose bins a wrong spectrum packet holds
    function void name_wrong_spectrum(frame_record record);
      /*verilator no_inline_task*/
      int best_frame;
      int best_words;
      best_frame = -1;
      best_words = 0;
      foreach (frames[key]) begin
        frame_record other;
        int          same;
        other = frames[key];
        if (other.channel != record.channel || other == record || !other.expected_known) continue;
        same = 0;
        for (int word = 0; word < BIN_WORDS; word++) begin
          if (record.spectrum_words[1 + word] == bin_word(other.expected, word)) same++;
        end
        if (same > best_words) begin
          best_words = same;
          best_frame = other.frame;
        end
      end
      if (best_words > BIN_WORDS / 2) begin
        fail($sformatf("spectrum channel %0d frame %0d: %0d of %0d bin words are those of frame %0d", record.channel,
                       record.frame, best_words, BIN_WORDS, best_frame));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sample mapping
    // ------------------------------------------------------------------------
    function bit segment_range(int segment, int epoch, output longint low, output longint high);
      /*verilator no_inline_task*/
      if (!segment_ready[segment]) return 0;
      if (segment_kind[segment] == 0) begin
        low = segment_low[segment];
        high = segment_high[segment];
        return 1;
      end
      if (!epoch_first.exists(segment_anchor[segment])) return 0;
      low = segment_low[segment] - epoch_first[segment_anchor[segment]];
      high = segment_high[segment] - epoch_first[segment_anchor[segment]];
      return 1;
    endfunction

    // Search the offset of a segment on one dump record
    function void search_segment(int segment, int channel, int epoch, longint first, longint count, int offset,
                                 epoch_sums_t received);
      /*verilator no_inline_task*/
      longint        low;
      longint        high;
      int            match_count;
      longint        chosen;
      channel_engine trial;
      epoch_sums_t   sums;
      if (!segment_range(segment, epoch, low, high)) return;
      trial = new();
      match_count = 0;
      chosen = 0;
      for (longint candidate = low; candidate <= high; candidate++) begin
        trial.copy_from(engine[channel]);
        trial.run_epoch(store, first + candidate, int'(count), offset, sums);
        if (same_sums(sums, received)) begin
          if (match_count == 0) chosen = candidate;
          match_count++;
        end
      end
      if (match_count == 0) begin
        fail($sformatf("channel %0d epoch %0d, no sample alignment in edges %0d..%0d matches the dump", channel,
                       epoch, first + low, first + high));
        return;
      end
      if (match_count > 1 && full) begin
        fail($sformatf("segment %0d has %0d matching alignments", segment, match_count));
      end
      else if (match_count > 1) begin
        note($sformatf("segment %0d has %0d matching alignments, the first is taken", segment, match_count));
      end
      segment_offset[segment] = chosen;
      segment_resolved[segment] = 1;
      alignments++;
      if (!quiet) $display("NOTE %0t: generation %0d segment %0d read index 0 is edge %0d", $realtime, generation,
                           segment, chosen);
    endfunction

    // Window of the first sample index
    function void check_window(int epoch);
      /*verilator no_inline_task*/
      int     segment;
      longint written;
      if (epoch >= pulse_edges.size() || !pulse_window[epoch]) return;
      segment = pulse_segment[epoch];
      if (!segment_resolved[segment] || !epoch_first.exists(epoch)) return;
      written = pulse_edges[epoch] - segment_offset[segment];
      windows_checked++;
      if (epoch_first[epoch] < written - 9 || epoch_first[epoch] > written + 1) begin
        fail($sformatf("epoch %0d first sample %0d outside the window %0d..%0d", epoch, epoch_first[epoch],
                       written - 9, written + 1));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Channel model for one epoch
    // ------------------------------------------------------------------------
    function void model_step(int channel, int epoch, longint first, longint count, int offset, bit offset_known,
                             bit have_packet, epoch_sums_t received, output bit predicted, output epoch_sums_t sums,
                             output bit [31:0] centre);
      /*verilator no_inline_task*/
      int          segment;
      bit          usable;
      frame_record record;
      int          frame;
      int          slot;
      channel_setup_t next_setup;
      bit          next_commit;

      // Start
      if (epoch == run_start[channel]) begin
        engine[channel].start(run_setup[channel]);
        offset_last[channel] = 0;
        run_state[channel] = 2;
      end
      centre = engine[channel].centre_word(offset);

      // Mapping, checked by the dumps that follow when it is known exactly
      segment = pulse_segment[epoch];
      if (!segment_resolved[segment] && segment_exact[segment] && !epoch_mixed.exists(epoch)) begin
        longint low;
        longint high;
        if (segment_range(segment, epoch, low, high)) begin
          segment_offset[segment] = low;
          segment_resolved[segment] = 1;
          alignments++;
        end
      end
      if (!segment_resolved[segment] && have_packet && !epoch_mixed.exists(epoch) && !model_lost[channel]) begin
        search_segment(segment, channel, epoch, first, count, offset, received);
        for (int index = segment_anchor[segment]; index < pulse_edges.size(); index++) check_window(index);
      end
      usable = segment_resolved[segment] && !epoch_mixed.exists(epoch) && !model_lost[channel] && offset_known;
      if (!offset_known) model_lost[channel] = 1;
      engine[channel].run_epoch(store, first + (segment_resolved[segment] ? segment_offset[segment] : 0), int'(count),
                                offset, sums);
      predicted = usable;

      // Prompt words into the frame
      frame = epoch / 32;
      slot = epoch % 32;
      if (32 * frame >= run_start[channel]) begin
        record = frame_of(channel, frame, 1);
        record.slot_done[slot] = 1;
        record.slot_offset[slot] = offset;
        if (!offset_known) record.offsets_known = 0;
        if (usable) begin
          record.slot_known[slot] = 1;
          for (int finger = 0; finger < NUM_FINGERS; finger++) begin
            record.words[32 * finger + slot] = prompt_word(sums[finger][PROMPT_I], sums[finger][PROMPT_Q],
                                                           engine[channel].prompt_shift());
          end
        end
        else if (have_packet) begin
          record.slot_known[slot] = 1;
          for (int finger = 0; finger < NUM_FINGERS; finger++) begin
            record.words[32 * finger + slot] = prompt_word(received[finger][PROMPT_I], received[finger][PROMPT_Q],
                                                           engine[channel].prompt_shift());
          end
        end
        if (slot == 31 && epoch <= run_stop[channel]) complete_frame(record);
      end

      // Next epoch flag
      next_commit = 0;
      while (commits[channel].size() > 0 && commits[channel][0].epoch <= epoch + 1) begin
        next_setup = commits[channel][0].setup;
        next_commit = 1;
        void'(commits[channel].pop_front());
      end
      engine[channel].next_epoch(next_commit, next_setup, commit_reloads_code);
      model_epoch[channel] = epoch + 1;
      if (epoch >= run_stop[channel]) end_run(channel);
    endfunction

    function int clamp_offset(int value, int limit);
      if (value > limit) return limit;
      if (value < -limit) return -limit;
      return value;
    endfunction

    // Offset change against the pending commands
    function void check_offset(int channel, int epoch, int offset);
      int previous;
      int limit;
      int base;
      previous = offset_last[channel];
      limit = engine[channel].offset_limit();
      if (epoch == run_start[channel]) begin
        if (offset != 0) begin
          fail($sformatf("channel %0d starting epoch %0d offset %0d, expected 0", channel, epoch, offset));
        end
        offset_last[channel] = offset;
        return;
      end
      base = clamp_offset(previous, limit);

      // Commands whose effect is nil are consumed silently
      while (commands[channel].size() > 0 && commands[channel][0].known &&
             clamp_offset(previous + commands[channel][0].steps, limit) == base) begin
        void'(commands[channel].pop_front());
      end
      if (offset != previous) offset_changes++;
      if (offset != base) begin
        if (commands[channel].size() == 0) begin
          fail($sformatf("channel %0d epoch %0d offset %0d -> %0d with no recenter command (limit %0d)", channel,
                         epoch, previous, offset, limit));
        end
        else if (commands[channel][0].known) begin
          int target;
          target = clamp_offset(previous + commands[channel][0].steps, limit);
          if (offset != target) begin
            fail($sformatf("channel %0d epoch %0d offset %0d -> %0d, expected %0d (steps %0d, limit %0d)", channel,
                           epoch, previous, offset, target, commands[channel][0].steps, limit));
          end
          void'(commands[channel].pop_front());
        end
        else begin
          void'(commands[channel].pop_front());
        end
      end
      else if (commands[channel].size() > 0 && commands[channel][0].known &&
               epoch >= 32 * commands[channel][0].frame + 64) begin
        fail($sformatf("channel %0d recenter of frame %0d (steps %0d) not applied by epoch %0d", channel,
                       commands[channel][0].frame, commands[channel][0].steps, epoch));
        void'(commands[channel].pop_front());
      end
      offset_last[channel] = offset;
    endfunction

    // Epochs without a dump packet, filled in from the epoch table
    function void fill_epochs(int channel, int epoch, int offset_now);
      /*verilator no_inline_task*/
      epoch_sums_t none;
      epoch_sums_t sums;
      bit          predicted;
      bit [31:0]   centre;
      bit          offset_known;
      for (int finger = 0; finger < NUM_FINGERS; finger++) for (int sum = 0; sum < 6; sum++) none[finger][sum] = 0;
      offset_known = (offset_now == offset_last[channel]) || commands[channel].size() == 0;
      while (model_epoch[channel] < epoch) begin
        int     missing;
        longint first;
        longint count;
        missing = model_epoch[channel];
        if (!epoch_first.exists(missing) && exact_first(missing, first)) epoch_first[missing] = first;
        if (!epoch_count.exists(missing) && epoch_first.exists(missing) && exact_first(missing + 1, first) &&
            pulse_segment[missing + 1] == pulse_segment[missing]) begin
          epoch_count[missing] = first - epoch_first[missing];
        end
        if (!epoch_first.exists(missing) && epoch_first.exists(missing - 1) && epoch_count.exists(missing - 1)) begin
          epoch_first[missing] = epoch_first[missing - 1] + epoch_count[missing - 1];
        end
        if (!epoch_count.exists(missing) && epoch_first.exists(missing) && epoch_first.exists(missing + 1)) begin
          epoch_count[missing] = epoch_first[missing + 1] - epoch_first[missing];
        end
        // Unknown boundaries stay out of the shared epoch table, which other channels trust
        first = 0;
        count = 0;
        if (!epoch_first.exists(missing) || !epoch_count.exists(missing)) begin
          if (!model_lost[channel] && full) fail($sformatf("channel %0d: epoch %0d boundaries unknown", channel,
                                                           missing));
          else if (!model_lost[channel]) note($sformatf("channel %0d: epoch %0d boundaries unknown, model stops",
                                                       channel, missing));
          model_lost[channel] = 1;
        end
        else begin
          first = epoch_first[missing];
          count = epoch_count[missing];
        end
        if (global_at(missing + 1).gctrl[0]) begin
          dump_missing[channel]++;
          if (strict) fail($sformatf("dump channel %0d epoch %0d missing", channel, missing));
        end
        model_step(channel, missing, first, count, offset_last[channel], offset_known, 0, none, predicted, sums,
                   centre);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------
    function void packet(word_queue_t words, longint cycle);
      /*verilator no_inline_task*/
      int kind;
      if (words.size() == 0) return;
      kind = int'(words[0][63:60]);
      case (kind)
        TYPE_DUMP:     dump_in(words, cycle);
        TYPE_SPECTRUM: spectrum_packet(words);
        TYPE_RAY:      ray_packet_in(words);
        default:       fail($sformatf("packet type %0d, first word %h, %0d words", kind, words[0], words.size()));
      endcase
    endfunction

    function void dump_in(word_queue_t words, longint cycle);
      /*verilator no_inline_task*/
      int          channel;
      int          epoch;
      longint      first;
      longint      count;
      int          offset;
      bit [31:0]   centre;
      epoch_sums_t received;
      epoch_sums_t sums;
      bit          predicted;
      bit [31:0]   expected_centre;
      word_queue_t expected;
      longint      first_exact;

      channel = int'(words[0][59:58]);
      if (words.size() != DUMP_WORDS) begin
        fail($sformatf("dump packet of %0d words, expected %0d, first word %h", words.size(), DUMP_WORDS, words[0]));
        return;
      end
      if (words[0][57:56] != 0) fail($sformatf("dump word 0 bits 57:56 set: %h", words[0]));
      epoch  = int'(words[0][47:32]);
      first  = longint'(words[0][31:0]);
      offset = int'(signed'(words[0][55:48]));
      centre = words[1][63:32];
      count  = longint'(words[1][31:0]);
      for (int finger = 0; finger < NUM_FINGERS; finger++) begin
        bit [63:0] upper;
        bit [63:0] lower;
        upper = words[2 + 2 * finger];
        lower = words[3 + 2 * finger];
        if (upper[63:60] != 4'(finger) || lower[63:60] != 4'(finger)) begin
          fail($sformatf("dump channel %0d epoch %0d finger %0d tagged %0d and %0d", channel, epoch, finger,
                         upper[63:60], lower[63:60]));
        end
        received[finger][EARLY_I]  = sign_extend(upper[59:40], 20);
        received[finger][EARLY_Q]  = sign_extend(upper[39:20], 20);
        received[finger][PROMPT_I] = sign_extend(upper[19:0], 20);
        received[finger][PROMPT_Q] = sign_extend(lower[59:40], 20);
        received[finger][LATE_I]   = sign_extend(lower[39:20], 20);
        received[finger][LATE_Q]   = sign_extend(lower[19:0], 20);
      end

      // Epoch and run
      if (epoch > pulse_edges.size() - 2) begin
        fail($sformatf("dump channel %0d epoch %0d before its closing pulse (%0d pulses)", channel, epoch,
                       pulse_edges.size()));
        return;
      end
      pass_runs(channel, epoch);
      if (run_state[channel] == 0 || epoch < run_start[channel] || epoch > run_stop[channel]) begin
        fail($sformatf("dump channel %0d epoch %0d outside the channel's run %0d..%0d", channel, epoch,
                       run_start[channel], run_stop[channel]));
        return;
      end
      if (epoch < model_epoch[channel]) begin
        fail($sformatf("dump channel %0d epoch %0d out of order, expected epoch %0d", channel, epoch,
                       model_epoch[channel]));
        return;
      end
      dump_packets[channel]++;

      // Dump enable
      if (!global_at(epoch + 1).gctrl[0]) fail($sformatf("dump channel %0d epoch %0d while DUMP_EN is 0", channel,
                                                         epoch));

      // Epoch table
      if (epoch_first.exists(epoch) && epoch_count.exists(epoch)) begin
        if (epoch_first[epoch] != first || epoch_count[epoch] != count) begin
          fail($sformatf("dump channel %0d epoch %0d first %0d count %0d, other channels %0d %0d", channel, epoch,
                         first, count, epoch_first[epoch], epoch_count[epoch]));
        end
      end
      epoch_first[epoch] = first;
      epoch_count[epoch] = count;
      if (epoch_first.exists(epoch - 1) && epoch_count.exists(epoch - 1)) begin
        if (epoch_first[epoch - 1] + epoch_count[epoch - 1] != first) begin
          fail($sformatf("dump channel %0d epoch %0d first %0d, previous epoch ended at %0d", channel, epoch, first,
                         epoch_first[epoch - 1] + epoch_count[epoch - 1]));
        end
      end
      check_window(epoch);
      if (exact_first(epoch, first_exact)) begin
        exact_checked++;
        if (first != first_exact) begin
          fail($sformatf("dump channel %0d epoch %0d first sample %0d, expected %0d after a pulse on an empty FIFO",
                         channel, epoch, first, first_exact));
        end
      end

      // Model
      fill_epochs(channel, epoch, offset);
      check_offset(channel, epoch, offset);
      model_step(channel, epoch, first, count, offset, 1, 1, received, predicted, sums, expected_centre);
      frame_of(channel, epoch / 32, 1).slot_seen[epoch % 32] = (32 * (epoch / 32) >= run_start[channel]);

      // Compare
      if (predicted) begin
        dumps_checked++;
        build_dump_packet(channel, offset, epoch, first[31:0], count[31:0], expected_centre, sums, expected);
        for (int word = 0; word < DUMP_WORDS; word++) begin
          if (words[word] != expected[word]) begin
            fail($sformatf("dump channel %0d epoch %0d word %0d = %h, expected %h", channel, epoch, word, words[word],
                           expected[word]));
            break;
          end
        end
      end
      else if (!model_lost[channel] && centre != expected_centre) begin
        fail($sformatf("dump channel %0d epoch %0d centre word %h, expected %h", channel, epoch, centre,
                       expected_centre));
      end
      if (!predicted && full) fail($sformatf("dump channel %0d epoch %0d not predicted by the model", channel,
                                             epoch));

      // Figures
      if (first_dump_cycle[channel] < 0) first_dump_cycle[channel] = cycle;
      else figure_samples[channel] += count;
      last_dump_cycle[channel] = cycle;
    endfunction

    function void spectrum_packet(word_queue_t words);
      /*verilator no_inline_task*/
      int          channel;
      int          frame;
      frame_record record;
      channel = int'(words[0][59:58]);
      frame   = int'(words[0][31:16]);
      if (words.size() != SPEC_WORDS || words[0][15:0] != 16'(BIN_WORDS) || words[0][57:56] != 0) begin
        fail($sformatf("spectrum packet of %0d words, header %h", words.size(), words[0]));
        return;
      end
      record = frame_of(channel, frame, frame_closed(channel, frame));
      if (record == null || !frame_in_run(channel, frame)) begin
        fail($sformatf("spectrum channel %0d frame %0d that the channel never completes", channel, frame));
        return;
      end
      if (record.spectrum_seen) begin
        fail($sformatf("second spectrum of channel %0d frame %0d", channel, frame));
        return;
      end
      if (!global_at(32 * frame + 32).gctrl[1]) fail($sformatf("spectrum channel %0d frame %0d while SPEC_EN is 0",
                                                              channel, frame));
      record.spectrum_seen = 1;
      spectrum_packets[channel]++;
      record.spectrum_words = words;
      for (int word = 0; word < BIN_WORDS; word++) begin
        for (int lane = 0; lane < 4; lane++) record.received[4 * word + lane] = words[1 + word][16 * lane +: 16];
      end
      record.received_known = 1;
      if (last_spectrum_frame[channel] >= 0) begin
        int gap;
        gap = 32 * (frame - last_spectrum_frame[channel]);
        if (gap > worst_frame_gap) worst_frame_gap = gap;
        frame_gaps++;
      end
      last_spectrum_frame[channel] = frame;
      record.spectrum_pending = 1;
      resolve_packets(record);
      check_agreement(record);
    endfunction

    function void ray_packet_in(word_queue_t words);
      /*verilator no_inline_task*/
      int          channel;
      int          frame;
      int          peaks;
      frame_record record;
      channel = int'(words[0][59:58]);
      frame   = int'(words[0][47:32]);
      peaks   = int'(words[0][57:55]);
      if (words.size() != 1 + peaks || peaks > 4 || words[0][49:48] != 0) begin
        fail($sformatf("ray packet of %0d words, header %h", words.size(), words[0]));
        return;
      end
      record = frame_of(channel, frame, frame_closed(channel, frame));
      if (record == null || !frame_in_run(channel, frame)) begin
        fail($sformatf("ray channel %0d frame %0d that the channel never completes", channel, frame));
        return;
      end
      if (record.ray_seen) begin
        fail($sformatf("second ray packet of channel %0d frame %0d", channel, frame));
        return;
      end
      if (!global_at(32 * frame + 32).gctrl[2]) fail($sformatf("ray channel %0d frame %0d while RAY_EN is 0", channel,
                                                              frame));
      record.ray_seen = 1;
      ray_packets[channel]++;
      record.ray_words = words;
      record.ray_pending = 1;
      resolve_packets(record);
      check_agreement(record);
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    function int last_closed_epoch(int channel);
      /*verilator no_inline_task*/
      int last;
      last = pulse_edges.size() - 2;
      if (run_stop[channel] < last) last = run_stop[channel];
      return last;
    endfunction

    // Every closed epoch dumped and every complete frame reported
    function bit epochs_open(int channel);
      /*verilator no_inline_task*/
      if (queued_start[channel].size() > 0 && queued_start[channel][0] <= pulse_edges.size() - 2) return 1;
      return last_closed_epoch(channel) >= run_start[channel] && model_epoch[channel] <= last_closed_epoch(channel);
    endfunction

    function bit all_reported();
      /*verilator no_inline_task*/
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (run_start[channel] == NEVER) continue;
        if (epochs_open(channel)) return 0;
      end
      foreach (frames[key]) begin
        global_setup_t globals;
        if (!frames[key].complete) continue;
        globals = global_at(32 * frames[key].frame + 32);
        if (globals.gctrl[1] && !frames[key].spectrum_seen) return 0;
        if (globals.gctrl[2] && !frames[key].ray_seen) return 0;
      end
      return 1;
    endfunction

    function void finish(bit complete_run);
      /*verilator no_inline_task*/
      if (finished) return;
      finished = 1;

      // Records dropped after the last one received
      if (!strict) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (run_start[channel] == NEVER) continue;
          pass_runs(channel, pulse_edges.size() - 2);
          if (model_epoch[channel] <= last_closed_epoch(channel)) begin
            fill_epochs(channel, last_closed_epoch(channel) + 1, offset_last[channel]);
          end
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (run_start[channel] == NEVER || !complete_run || !strict) continue;
        if (epochs_open(channel)) begin
          fail($sformatf("dumps of channel %0d epochs %0d..%0d never arrived", channel, model_epoch[channel],
                         last_closed_epoch(channel)));
        end
      end
      foreach (frames[key]) begin
        frame_record record;
        record = frames[key];
        if (record.spectrum_pending) begin
          if (record.complete) check_spectrum(record);
          else fail($sformatf("spectrum channel %0d frame %0d never completed by the dumps", record.channel,
                              record.frame));
        end
        if (record.ray_pending) begin
          frame_bins_t powers;
          if (record.complete && tracker_input(record, powers)) check_ray(record);
          else if (full) fail($sformatf("ray channel %0d frame %0d not predicted by the model", record.channel,
                                        record.frame));
          else note($sformatf("ray channel %0d frame %0d could not be predicted", record.channel, record.frame));
        end
        if (record.complete) begin
          global_setup_t globals;
          globals = global_at(32 * record.frame + 32);
          if (globals.gctrl[1] && !record.spectrum_seen) spectrum_missing++;
          if (globals.gctrl[2] && !record.ray_seen) ray_missing++;
          if (complete_run && strict && globals.gctrl[1] && !record.spectrum_seen) begin
            fail($sformatf("spectrum of channel %0d frame %0d never arrived", record.channel, record.frame));
          end
          if (complete_run && strict && globals.gctrl[2] && !record.ray_seen) begin
            fail($sformatf("ray packet of channel %0d frame %0d never arrived", record.channel, record.frame));
          end
        end
      end
      foreach (wrong_spectra[index]) name_wrong_spectrum(wrong_spectra[index]);
    endfunction
  endclass

endpackage
