// Correlator reference model

package mtc_tb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mtc_tb_pkg::*;

  // Sums of one period, kept per pixel so that the ring map can be chosen later
  class period_c;
    int index;
    int number;
    int frames;
    longint events;
    int unsigned pixel_accum[PIXELS][BINS];
    int unsigned pixel_intensity[PIXELS];
    bit touched[PIXELS];
    int touched_list[$];

    function new(int index_value, int number_value, int frames_value);
      index = index_value;
      number = number_value;
      frames = frames_value;
      events = 0;
      for (int p = 0; p < PIXELS; p++) begin
        touched[p] = 1'b0;
        pixel_intensity[p] = 0;
        for (int b = 0; b < BINS; b++) pixel_accum[p][b] = 0;
      end
    endfunction

    function void touch(int pixel);
      if (!touched[pixel]) begin
        touched[pixel] = 1'b1;
        touched_list.push_back(pixel);
      end
    endfunction

    // Result packet of this period under one ring map and set number
    function void packet(config_t settings, int set_number, output logic [63:0] beat[BEATS]);
      int unsigned accum[RINGS][BINS];
      int unsigned intensity[RINGS];
      int ring;
      int pair;
      for (int r = 0; r < RINGS; r++) begin
        intensity[r] = 0;
        for (int b = 0; b < BINS; b++) accum[r][b] = 0;
      end
      foreach (touched_list[i]) begin
        ring = ring_of(settings, touched_list[i]);
        intensity[ring] += pixel_intensity[touched_list[i]];
        for (int b = 0; b < BINS; b++) accum[ring][b] += pixel_accum[touched_list[i]][b];
      end
      beat[0] = header_beat(number, set_number);
      for (int n = 0; n < BEATS - HEADER_BEATS; n++) begin
        if (n < 2 * HALF_BEATS) begin
          ring = n / 16;
          pair = n % 16;
          beat[HEADER_BEATS + n] = {accum[ring][2 * pair + 1], accum[ring][2 * pair]};
        end else begin
          beat[HEADER_BEATS + n] = {intensity[2 * (n - 256) + 1], intensity[2 * (n - 256)]};
        end
      end
    endfunction
  endclass

  // A commit, applied from one period in first to last. The window narrows as packets show
  // which set they were summed under.
  typedef struct {
    int first;
    int last;
    int serial;
    config_t settings;
  } change_t;

  class mtc_model;

    // Words accepted at each input, not yet used
    logic [31:0] words[STREAMS][$];
    int ends_queued[STREAMS];

    // Alignment
    bit opened;
    bit aligned;
    bit first_end_seen[STREAMS];
    bit discarding[STREAMS];

    // Frame count in true frames
    bit frame_known;
    int last_stamp;
    longint frame_number;

    // Pixel history, newest first
    longint history_frame[PIXELS][HISTORY_DEPTH];
    int history_count[PIXELS][HISTORY_DEPTH];

    // Periods and the commits that set them. Period numbers in the header count from the
    // period that the opening commit began.
    int period_index;
    int open_index;
    int frames_in_period;
    config_t opening;
    change_t changes[$];
    int serial_count;
    period_c current;

    // Closed periods whose packets are due
    period_c expected[$];

    // Words dropped by the alignment
    longint words_discarded;

    function new();
      period_index = 0;
      open_index = 0;
      serial_count = 0;
      words_discarded = 0;
      reset();
    endfunction

    // Core reset or BIST run: everything in flight is lost
    function void reset();
      for (int s = 0; s < STREAMS; s++) begin
        words[s].delete();
        ends_queued[s] = 0;
        first_end_seen[s] = 1'b0;
        discarding[s] = 1'b0;
      end
      opened = 1'b0;
      aligned = 1'b0;
      frame_known = 1'b0;
      last_stamp = 0;
      frame_number = 0;
      for (int p = 0; p < PIXELS; p++) begin
        for (int e = 0; e < HISTORY_DEPTH; e++) begin
          history_frame[p][e] = 0;
          history_count[p][e] = 0;
        end
      end
      changes.delete();
      expected.delete();
      frames_in_period = 0;
      current = null;
    endfunction

    // First commit after reset: the set applies from the first period
    function void open(config_t settings);
      opened = 1'b1;
      opening = settings;
      open_index = period_index;
      changes.delete();
      begin_period();
    endfunction

    // Set in force for a period: the last commit that surely applies, and one that may
    function void settings_for(int index, output config_t definite, output int alternatives, output config_t alternative, output int serial);
      definite = opening;
      alternatives = 0;
      alternative = opening;
      serial = 0;
      foreach (changes[i]) begin
        if (changes[i].last <= index) begin
          definite = changes[i].settings;
        end else if (changes[i].first <= index) begin
          alternatives++;
          alternative = changes[i].settings;
          serial = changes[i].serial;
        end
      end
      if (alternatives > 1) fail($sformatf("bench: period %0d has %0d undecided commits", index, alternatives));
    endfunction

    // Configuration set number of a period: the markers at which a commit was applied since the
    // input opened, each counted once however many commits it applied. The commit with the given
    // serial is taken as applied from its first possible period, or as not applied yet.
    function int set_number(int index, int serial, bit applied);
      bit markers[int];
      int from;
      foreach (changes[i]) begin
        from = changes[i].first;
        if (changes[i].serial == serial && !applied) from = changes[i].last;
        if (from <= index) markers[from] = 1'b1;
      end
      return markers.num();
    endfunction

    // A packet showed whether the commit applied from its period
    function void resolve(int serial, int index, bit applied);
      foreach (changes[i]) begin
        if (changes[i].serial != serial) continue;
        if (applied) begin
          changes[i].first = index;
          changes[i].last = index;
        end else if (changes[i].first <= index) begin
          changes[i].first = index + 1;
        end
      end
    endfunction

    // Commit taken while running, applying from a period in first to last
    function int commit(config_t settings, int first, int last);
      change_t change;
      config_t definite;
      config_t alternative;
      int alternatives;
      int serial;
      serial_count++;
      change.first = first;
      change.last = last;
      change.serial = serial_count;
      change.settings = settings;
      if (last < first) fail($sformatf("bench: commit window %0d to %0d is reversed", first, last));
      if (first <= period_index && current != null && period_frames(settings) != current.frames)
        fail($sformatf("bench: a commit that changes PERIOD may apply to period %0d, which has begun", first));
      changes.push_back(change);
      settings_for(last, definite, alternatives, alternative, serial);
      if (first != last && period_frames(settings) != period_frames(definite))
        fail("bench: a commit near a marker must keep PERIOD");
      return serial_count;
    endfunction

    function void begin_period();
      config_t definite;
      config_t alternative;
      int alternatives;
      int serial;
      int frames;
      settings_for(period_index, definite, alternatives, alternative, serial);
      frames = period_frames(definite);
      if (alternatives != 0 && period_frames(alternative) != frames)
        fail($sformatf("bench: period %0d length is undecided", period_index));
      current = new(period_index, period_index - open_index, frames);
      frames_in_period = 0;
    endfunction

    // Word accepted at an input
    function void push(int stream, logic [31:0] word);
      words[stream].push_back(word);
      if (word_end(word)) ends_queued[stream]++;
      advance();
    endfunction

    function logic [31:0] pop(int stream);
      logic [31:0] word;
      word = words[stream].pop_front();
      if (word_end(word)) ends_queued[stream]--;
      return word;
    endfunction

    function bit all_offer();
      for (int s = 0; s < STREAMS; s++) begin
        if (words[s].size() == 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Align the streams, then merge whole frames
    function void advance();
      logic [31:0] word;
      int newest;
      bit equal;
      forever begin
        if (!opened) return;
        if (!aligned) begin
          for (int s = 0; s < STREAMS; s++) begin
            while (!first_end_seen[s] && words[s].size() > 0) begin
              word = pop(s);
              words_discarded++;
              if (word_end(word)) first_end_seen[s] = 1'b1;
            end
            while (discarding[s] && words[s].size() > 0) begin
              word = pop(s);
              words_discarded++;
              if (word_end(word)) discarding[s] = 1'b0;
            end
          end
          for (int s = 0; s < STREAMS; s++) begin
            if (!first_end_seen[s] || discarding[s]) return;
          end
          if (!all_offer()) return;
          newest = word_stamp(words[0][0]);
          for (int s = 1; s < STREAMS; s++) begin
            if (stamp_older(newest, word_stamp(words[s][0]))) newest = word_stamp(words[s][0]);
          end
          equal = 1'b1;
          for (int s = 0; s < STREAMS; s++) begin
            if (word_stamp(words[s][0]) != newest) begin
              equal = 1'b0;
              if (stamp_older(word_stamp(words[s][0]), newest)) discarding[s] = 1'b1;
              else fail($sformatf("bench: stream %0d stamp %0d is not comparable with %0d", s, word_stamp(words[s][0]), newest));
            end
          end
          if (equal) aligned = 1'b1;
        end else begin
          for (int s = 0; s < STREAMS; s++) begin
            if (ends_queued[s] == 0) return;
          end
          merge_frame();
        end
      end
    endfunction

    // One frame: events in pixel order, ties in stream order, then in word order
    function void merge_frame();
      logic [31:0] word;
      longint keys[$];
      int position;
      int stamp;
      int step;
      bit stamp_set;
      stamp = 0;
      stamp_set = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        position = 0;
        do begin
          word = pop(s);
          position++;
          if (!stamp_set) begin
            stamp = word_stamp(word);
            stamp_set = 1'b1;
          end else if (word_stamp(word) != stamp) begin
            fail($sformatf("bench: stream %0d carries stamp %0d in frame %0d", s, word_stamp(word), stamp));
          end
          if (word_count(word) != 0)
            keys.push_back((longint'(word_pixel(word)) << 28) | (longint'(s) << 26) | (longint'(position) << 2) | longint'(word_count(word)));
        end while (!word_end(word));
      end
      keys.sort();

      // Count true frames across stamp wraps
      if (!frame_known) begin
        frame_number = 1000000 + stamp;
        frame_known = 1'b1;
      end else begin
        step = (stamp - last_stamp) & (STAMP_MODULUS - 1);
        if (step == 0) step = STAMP_MODULUS;
        frame_number += step;
      end
      last_stamp = stamp;

      foreach (keys[i]) process(int'(keys[i] >> 28), int'(keys[i] & 3));
      frames_in_period++;
      if (frames_in_period == current.frames) begin
        expected.push_back(current);
        period_index++;
        begin_period();
      end
    endfunction

    function void process(int pixel, int count);
      longint lag;
      int bin;
      current.touch(pixel);
      current.pixel_intensity[pixel] += count;
      current.events++;
      for (int e = 0; e < HISTORY_DEPTH; e++) begin
        if (history_count[pixel][e] != 0) begin
          lag = frame_number - history_frame[pixel][e];
          if (lag >= 1 && lag <= MAX_LAG) begin
            bin = bin_of(int'(lag));
            current.pixel_accum[pixel][bin] += count * history_count[pixel][e];
          end
        end
      end
      for (int e = HISTORY_DEPTH - 1; e > 0; e--) begin
        history_frame[pixel][e] = history_frame[pixel][e - 1];
        history_count[pixel][e] = history_count[pixel][e - 1];
      end
      history_frame[pixel][0] = frame_number;
      history_count[pixel][0] = count;
    endfunction

  endclass

endpackage
