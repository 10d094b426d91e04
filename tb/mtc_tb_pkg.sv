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

  // Result packet
  localparam int BEATS = 264;
  localparam int HALF_BEATS = 128;
  localparam int LAST_BEAT = BEATS - 1;

  // Register map
  localparam logic [15:0] ADDR_CENTER_X = 16'h0000;
  localparam logic [15:0] ADDR_CENTER_Y = 16'h0004;
  localparam logic [15:0] ADDR_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD1 = 16'h0040;
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_RUNNING = 1;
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
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_4001;
  localparam int MACROS = 18;
  localparam int BIST_STATUS_LENGTH = 2 + 9 * MACROS;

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

endpackage
