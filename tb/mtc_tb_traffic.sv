// Event stream contents

package mtc_tb_traffic_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mtc_tb_pkg::*;

  class traffic_c;

    // Words still to be offered, per stream; the head is on the port while valid is high
    logic [31:0] words[STREAMS][$];

    // Generated frames and their event counts
    int next_frame;
    int frame_events[$];

    // Discarded no-photon words and set top bits, per mille of words
    int noise_permille;

    function new();
      next_frame = 0;
      noise_permille = 0;
    endfunction

    function bit empty();
      for (int s = 0; s < STREAMS; s++) begin
        if (words[s].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Append one frame; a stream carries a pixel at most once
    function void push_frame(event_t events[$]);
      int keys[STREAMS][$];
      int stamp;
      int pixel;
      int count;
      int position;
      logic [31:0] word;
      stamp = next_frame % STAMP_MODULUS;
      foreach (events[i]) keys[events[i].stream].push_back(events[i].pixel * 4 + events[i].count);
      for (int s = 0; s < STREAMS; s++) begin
        keys[s].sort();
        if (keys[s].size() == 0) begin
          words[s].push_back(event_word(stamp, 0, 0, 1'b1));
          continue;
        end

        // Place a discarded no-photon word at random, in pixel order
        position = -1;
        if (noise_permille != 0 && $urandom_range(999) < 100) position = $urandom_range(keys[s].size() - 1);
        foreach (keys[s][i]) begin
          pixel = keys[s][i] / 4;
          count = keys[s][i] % 4;
          if (i == position) words[s].push_back(event_word(stamp, pixel, 0, 1'b0));
          word = event_word(stamp, pixel, count, i == keys[s].size() - 1);
          if (noise_permille != 0 && $urandom_range(999) < noise_permille) word[31:28] = 4'($urandom_range(15, 1));
          words[s].push_back(word);
        end
      end
      frame_events.push_back(events.size());
      next_frame++;
    endfunction

    function void push_empty_frame();
      event_t none[$];
      push_frame(none);
    endfunction

    // Distinct random pixels, each in a random stream
    function void push_random_frame(int count);
      event_t events[$];
      event_t item;
      bit used[PIXELS];
      int pixel;
      for (int p = 0; p < PIXELS; p++) used[p] = 1'b0;
      for (int i = 0; i < count; i++) begin
        do pixel = $urandom_range(PIXELS - 1); while (used[pixel]);
        used[pixel] = 1'b1;
        item.stream = $urandom_range(STREAMS - 1);
        item.pixel = pixel;
        item.count = $urandom_range(3, 1);
        events.push_back(item);
      end
      push_frame(events);
    endfunction

    // Given pixels, each in a random stream
    function void push_pixel_frame(int pixels[$]);
      event_t events[$];
      event_t item;
      foreach (pixels[i]) begin
        item.stream = $urandom_range(STREAMS - 1);
        item.pixel = pixels[i];
        item.count = $urandom_range(3, 1);
        events.push_back(item);
      end
      push_frame(events);
    endfunction

    // One pixel in every stream
    function void push_hot_frame(int pixel);
      event_t events[$];
      event_t item;
      for (int s = 0; s < STREAMS; s++) begin
        item.stream = s;
        item.pixel = pixel;
        item.count = $urandom_range(3, 1);
        events.push_back(item);
      end
      push_frame(events);
    endfunction

    // Drop the frame after the one at the head, so that the stream runs one frame ahead
    function void skip_next_frame(int stream);
      int first;
      int last;
      first = -1;
      foreach (words[stream][i]) begin
        if (word_end(words[stream][i])) begin
          first = i + 1;
          break;
        end
      end
      if (first < 0 || first >= words[stream].size()) begin
        fail("bench: no frame left to skip");
        return;
      end
      last = first;
      while (last < words[stream].size() && !word_end(words[stream][last])) last++;
      for (int i = last; i >= first; i--) words[stream].delete(i);
    endfunction

  endclass

  traffic_c traffic = new();

endpackage
