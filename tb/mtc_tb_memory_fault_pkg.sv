// Memory model fault injection

package mtc_tb_memory_fault_pkg;

  // One stuck cell
  typedef struct {
    int address;
    int bit_index;
    bit value;
  } memory_fault_t;

  // Compare instance paths without escapes and with either separator, because a
  // flattened netlist may name a macro u_collector.u_buffer0.u_macro as one identifier
  function automatic string plain_path(string path);
    string result;
    byte character;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      character = path.getc(i);
      if (character == "\\" || character == " ") continue;
      if (character == ".") character = "_";
      result = {result, string'(character)};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_number(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  // Split text at a separator
  function automatic void split(string text, byte separator, output string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
    end
  endfunction

  // Find each dot-separated part of a name in the path, in order. Flattened netlists may
  // join a hierarchy into one identifier and prefix its parts, as in \u_u_history1.u_macro.
  function automatic bit contains_in_order(string path, string name);
    string parts[$];
    int position;
    bit found;
    split(name, ".", parts);
    position = 0;
    foreach (parts[i]) begin
      if (parts[i].len() == 0) return 1'b0;
      found = 1'b0;
      for (int j = position; j + parts[i].len() <= path.len(); j++) begin
        if (path.substr(j, j + parts[i].len() - 1) == parts[i]) begin
          position = j + parts[i].len();
          found = 1'b1;
          break;
        end
      end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read +memory_fault=NAME:ADDRESS:BIT[:VALUE],... and keep the faults whose NAME is part
  // of this instance's path. VALUE is the stuck value, 0 unless given. A malformed entry
  // stops the simulation, so that a mistyped fault is never a silent pass.
  function automatic void faults_of(string path, int width, int words, output memory_fault_t faults[$]);
    string setting;
    string entries[$];
    string fields[$];
    memory_fault_t fault;
    faults.delete();
    if (!$value$plusargs("memory_fault=%s", setting)) return;
    split(setting, ",", entries);
    foreach (entries[i]) begin
      split(entries[i], ":", fields);
      if (fields.size() < 3 || fields.size() > 4 || fields[0].len() == 0 || !is_number(fields[1]) || !is_number(fields[2])
          || (fields.size() == 4 && fields[3] != "0" && fields[3] != "1"))
        $fatal(1, "memory model: cannot read the fault '%s' (NAME:ADDRESS:BIT[:VALUE])", entries[i]);
      if (!contains(plain_path(path), plain_path(fields[0])) && !contains_in_order(path, fields[0])) continue;
      fault.address = fields[1].atoi();
      fault.bit_index = fields[2].atoi();
      fault.value = fields.size() == 4 && fields[3] == "1";
      if (fault.address >= words || fault.bit_index >= width)
        $fatal(1, "memory model: fault '%s' lies outside %0d words of %0d bits", entries[i], words, width);
      faults.push_back(fault);
      $display("memory model: %s stuck at %0b at address %0d bit %0d", path, fault.value, fault.address, fault.bit_index);
    end
  endfunction

  // Set by the bench from a core reset's assertion to the second core_clk edge after its
  // release. The reset drops BIST_EN at once, as an asynchronous reset must, so the models
  // do not judge the enables around a change of BIST_EN in that time.
  bit core_reset_active = 1'b0;

  // Number of BIST runs after which the faults disappear, 0 for never
  function automatic int fault_runs();
    int runs;
    if (!$value$plusargs("memory_fault_runs=%d", runs)) runs = 0;
    return runs;
  endfunction

endpackage
