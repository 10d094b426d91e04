// Correlator bench constants and helpers

package mtc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Event word and tile
  localparam int STREAMS = 4;
  localparam int STAMP_MODULUS = 16384;
  localparam int PIXELS = 2048;
  localparam int COLUMNS = 64;

  // Correlation
  localparam int RINGS = 16;
  localparam int THRESHOLDS = 15;
  localparam int BINS = 32;
  localparam int MAX_LAG = 512;
  localparam int HISTORY_DEPTH = 4;

  // Result packet: a header, two halves of sums and the intensity sums
  localparam int HEADER_BEATS = 1;
  localparam int HALF_BEATS = 128;
  localparam int INTENSITY_BEATS = 8;
  localparam int BEATS = HEADER_BEATS + 2 * HALF_BEATS + INTENSITY_BEATS;
  localparam int LAST_BEAT = BEATS - 1;
  localparam int FIRST_INTENSITY_BEAT = HEADER_BEATS + 2 * HALF_BEATS;
  localparam int NUMBER_MODULUS = 65536;

  // Register map
  localparam logic [15:0] ADDR_CENTER_X = 16'h0000;
  localparam logic [15:0] ADDR_CENTER_Y = 16'h0004;
  localparam logic [15:0] ADDR_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD1 = 16'h0040;
  localparam int STATUS_READY = 2;

  // Acknowledge bounds in cfg_clk cycles
  localparam int ACK_LOCAL_CYCLES = 3;
  localparam int ACK_CORE_CYCLES = 16;

  // Test access port
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h24D5_4001;
  localparam int MACROS = 18;
  localparam int BIST_STATUS_LENGTH = 2 + 9 * MACROS;
  localparam int MACRO_WORDS = 256;

  // BIST run length, and the core cycles of one BIST_STATUS read with its instruction scan
  localparam int BIST_RUN_CYCLES = 10259;
  localparam int BIST_POLL_CYCLES = 1500;

  // Core cycles from a core reset release to STATUS core ready: the clear of 256 cycles, the
  // reset synchronizer and one STATUS read, far below a BIST run
  localparam int READY_AFTER_RESET_CYCLES = 400;

  // Staging register set, as written through the register port
  typedef struct packed {
    logic [11:0] center_x;
    logic [11:0] center_y;
    logic [15:0] period;
    logic [THRESHOLDS-1:0][23:0] threshold;
  } config_t;

  // One event of a generated frame
  typedef struct {
    int stream;
    int pixel;
    int count;
  } event_t;

  // Error count shared by every checker of the bench
  localparam int ERROR_LIMIT = 16;

  // Static methods are compiled once, where functions are copied into every caller
  class report_c;
    static int errors = 0;

    static function void fail(string message);
      errors++;
      $display("ERROR at %0t: %s", $realtime, message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction
  endclass

  function automatic void fail(string message);
    report_c::fail(message);
  endfunction

  function automatic void note(string message);
    report_c::note(message);
  endfunction

  function automatic int error_count();
    return report_c::errors;
  endfunction

  // Event word fields
  function automatic logic [31:0] event_word(int stamp, int pixel, int count, bit end_of_frame);
    logic [31:0] word;
    word = '0;
    word[13:0] = 14'(stamp);
    word[24:14] = 11'(pixel);
    word[26:25] = 2'(count);
    word[27] = end_of_frame;
    return word;
  endfunction

  function automatic int word_stamp(logic [31:0] word);
    return int'(word[13:0]);
  endfunction

  function automatic int word_pixel(logic [31:0] word);
    return int'(word[24:14]);
  endfunction

  function automatic int word_count(logic [31:0] word);
    return int'(word[26:25]);
  endfunction

  function automatic bit word_end(logic [31:0] word);
    return word[27];
  endfunction

  // Stamp a is older than stamp b
  function automatic bit stamp_older(int a, int b);
    int distance;
    distance = (b - a) & (STAMP_MODULUS - 1);
    return distance >= 1 && distance <= 8191;
  endfunction

  // Header beat: period number in bits 15:0, configuration set number in bits 31:16
  function automatic logic [63:0] header_beat(int period_number, int set_number);
    return {32'd0, 16'(set_number), 16'(period_number)};
  endfunction

  function automatic int period_frames(config_t settings);
    return settings.period == 0 ? 65536 : int'(settings.period);
  endfunction

  // Ring of a pixel: thresholds reached by the squared radius in quarter pixels
  function automatic int ring_of(config_t settings, int pixel);
    longint x;
    longint y;
    longint dx;
    longint dy;
    longint radius2;
    int ring;
    x = 4 * (pixel % COLUMNS) + 2;
    y = 4 * (pixel / COLUMNS) + 2;
    dx = x - longint'($signed(settings.center_x));
    dy = y - longint'($signed(settings.center_y));
    radius2 = dx * dx + dy * dy;
    ring = 0;
    for (int k = 0; k < THRESHOLDS; k++) begin
      if (radius2 >= longint'(settings.threshold[k])) ring++;
    end
    return ring;
  endfunction

  // Multi-tau bin of a lag of 1 to 512 frames
  function automatic int bin_of(int lag);
    int m;
    int level;
    m = lag - 1;
    if (m < 8) return m;
    level = 0;
    while ((m >> (level + 3)) != 0) level++;
    return 4 * level + (m >> level);
  endfunction

  // Memory macros in BIST_STATUS order
  function automatic string macro_name(int macro);
    string kinds[4];
    kinds = '{"u_history0", "u_history1", "u_accum0", "u_accum1"};
    if (macro >= 16) return $sformatf("u_collector.u_buffer%0d", macro - 16);
    return $sformatf("u_partition%0d.%s", macro / 4, kinds[macro % 4]);
  endfunction

  function automatic int macro_width(int macro);
    return macro < 16 && macro % 4 < 2 ? 64 : 32;
  endfunction

  // Stuck cell of a memory model
  typedef struct {
    int macro;
    int address;
    int bit_index;
    bit value;
  } stuck_cell_t;

  // Address of the first read of March C- that meets a stuck cell of the macro with the
  // other value, or -1. The run is four passes (solid twice, then checkerboard twice) of
  // the elements w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up.
  function automatic int first_failing_address(int macro, stuck_cell_t cells[$]);
    int reads[6];
    bit down[6];
    int address;
    bit expected;
    reads = '{-1, 0, 1, 0, 1, 0};
    down = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    for (int pass = 0; pass < 4; pass++) begin
      for (int element = 0; element < 6; element++) begin
        if (reads[element] < 0) continue;
        for (int step = 0; step < MACRO_WORDS; step++) begin
          address = down[element] ? MACRO_WORDS - 1 - step : step;
          foreach (cells[i]) begin
            if (cells[i].macro != macro || cells[i].address != address) continue;
            expected = reads[element][0] ^ (pass >= 2 && (address + cells[i].bit_index) % 2 == 1);
            if (cells[i].value != expected) return address;
          end
        end
      end
    end
    return -1;
  endfunction

  class settings_c;
    // Center in the middle of the tile, rings of equal area
    static function config_t standard(int frames);
      config_t settings;
      settings = '0;
      settings.center_x = 12'd128;
      settings.center_y = 12'd64;
      settings.period = 16'(frames);
      for (int k = 0; k < THRESHOLDS; k++) settings.threshold[k] = 24'(1300 * (k + 1));
      return settings;
    endfunction

    // Random ring map, thresholds unordered
    static function config_t random(int frames);
      config_t settings;
      settings = '0;
      settings.center_x = 12'($urandom_range(400) - 100);
      settings.center_y = 12'($urandom_range(240) - 60);
      settings.period = 16'(frames);
      for (int k = 0; k < THRESHOLDS; k++) settings.threshold[k] = 24'($urandom_range(40000));
      return settings;
    endfunction
  endclass

  // Event stream contents
  class traffic_c;

    // Words still to be offered, per stream; the head is on the port while valid is high
    logic [31:0] words[STREAMS][$];

    // Generated frames and their event counts
    int next_frame;
    int frame_events[$];

    // Words that the merge must see through, per mille: set top bits, discarded
    // no-photon words, a no-photon end of frame after events and repeated pixels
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
      bit trailing_end;
      int repeats;
      repeats = 0;
      stamp = next_frame % STAMP_MODULUS;
      foreach (events[i]) keys[events[i].stream].push_back(events[i].pixel * 4 + events[i].count);
      for (int s = 0; s < STREAMS; s++) begin
        keys[s].sort();
        if (noise_permille != 0 && keys[s].size() != 0 && $urandom_range(999) < noise_permille) begin
          position = $urandom_range(keys[s].size() - 1);
          keys[s].insert(position + 1, (keys[s][position] & ~3) | $urandom_range(3, 1));
          repeats++;
        end
        if (keys[s].size() == 0) begin
          words[s].push_back(event_word(stamp, noise_permille != 0 ? $urandom_range(PIXELS - 1) : 0, 0, 1'b1));
          continue;
        end

        // Place a discarded no-photon word at random, in pixel order
        position = -1;
        if (noise_permille != 0 && $urandom_range(999) < 100) position = $urandom_range(keys[s].size() - 1);
        trailing_end = noise_permille != 0 && $urandom_range(999) < 100;
        foreach (keys[s][i]) begin
          pixel = keys[s][i] / 4;
          count = keys[s][i] % 4;
          if (i == position) words[s].push_back(event_word(stamp, pixel, 0, 1'b0));
          word = event_word(stamp, pixel, count, i == keys[s].size() - 1 && !trailing_end);
          if (noise_permille != 0 && $urandom_range(999) < noise_permille) word[31:28] = 4'($urandom_range(15, 1));
          words[s].push_back(word);
        end
        if (trailing_end) words[s].push_back(event_word(stamp, $urandom_range(PIXELS - 1), 0, 1'b1));
      end
      frame_events.push_back(events.size() + repeats);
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

    // Given pixels, each in every stream
    function void push_stacked_frame(int pixels[$]);
      event_t events[$];
      event_t item;
      foreach (pixels[i]) begin
        for (int s = 0; s < STREAMS; s++) begin
          item.stream = s;
          item.pixel = pixels[i];
          item.count = $urandom_range(3, 1);
          events.push_back(item);
        end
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
