// Behavioural model of a single-port SRAM macro with optional cell and decoder faults.
module sram_model #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 34
) (
  output logic [DATA_WIDTH-1:0]    rd_out,
  input  logic [ADDRESS_WIDTH-1:0] addr_in,
  input  logic                     we_in,
  input  logic [DATA_WIDTH-1:0]    wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  localparam int WORDS = 1 << ADDRESS_WIDTH;
  localparam int REPORTS = 3;

  logic [DATA_WIDTH-1:0] memory [WORDS];
  logic [DATA_WIDTH-1:0] healthy [WORDS];   // contents without the faults
  bit                    written [WORDS];
  logic [DATA_WIDTH-1:0] stuck_mask;
  string                 stuck_pattern;
  int                    stuck_position;
  string                 path;
  int                    reports = 0;

  // one fault of each kind, -1 where there is none
  int no_rise_word = -1;
  int no_rise_bit;
  int no_fall_word = -1;
  int no_fall_bit;
  int no_word_address = -1;
  int alias_address = -1;
  int alias_word;
  int aggressor = -1;
  int victim;
  int coupling_bit;
  bit coupling_rise;
  bit coupling_invert;
  bit coupling_value;

  function automatic bit contains(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string parent(string name);
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") begin
        return name.substr(0, i - 1);
      end
    end
    return name;
  endfunction

  // FAULT LISTS
  // A list holds entries separated by commas, each a macro name followed by
  // its numbers and words, separated by colons. Fields are taken out one at
  // a time, because Icarus crashes on queues of strings.
  function automatic int count_fields(string text, byte separator);
    int count;
    count = 1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == separator) count++;
    end
    return count;
  endfunction

  function automatic string field(string text, byte separator, int index);
    int start;
    int current;
    start = 0;
    current = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        if (current == index) begin
          if (i > start) return text.substr(start, i - 1);
          return "";
        end
        current++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  function automatic bit is_number(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  // The entry of this kind that names this macro, or an empty string.
  function automatic string entry_for(string kind, int count);
    string list;
    string entry;
    string found;
    found = "";
    if (!$value$plusargs({kind, "=%s"}, list)) return found;
    for (int i = 0; i < count_fields(list, ","); i++) begin
      entry = field(list, ",", i);
      if (count_fields(entry, ":") != count + 1) begin
        $error("+%s: entry '%s' needs a macro and %0d fields", kind, entry, count);
        continue;
      end
      if (field(entry, ":", 0) == "" || !contains(path, field(entry, ":", 0))) continue;
      if (found != "") $error("+%s names macro %s twice", kind, path);
      found = entry;
    end
    return found;
  endfunction

  function automatic int number(string kind, string text, int limit);
    if (!is_number(text) || text.atoi() >= limit) begin
      $error("+%s: '%s' in %s is not a number below %0d", kind, text, path, limit);
      return 0;
    end
    return text.atoi();
  endfunction

  function automatic bit edge_word(string kind, string text);
    if (text != "rise" && text != "fall") $error("+%s: '%s' in %s is neither rise nor fall", kind, text, path);
    return text == "rise";
  endfunction

  function automatic void neighbours(string kind);
    if (aggressor == victim || (aggressor != victim + 1 && aggressor + 1 != victim))
      $error("+%s: words %0d and %0d in %s are not neighbours", kind, aggressor, victim, path);
  endfunction

  // FAULT SELECTION
  // The plusargs name the macro instance, so patterns are matched against
  // the path of the parent module and not against this model's own.
  string selected;

  initial begin
    path = parent($sformatf("%m"));
    stuck_mask = '0;
    if ($value$plusargs("stuck_macro=%s", stuck_pattern) && $value$plusargs("stuck_bit=%d", stuck_position)) begin
      if (contains(path, stuck_pattern) && stuck_position >= 0 && stuck_position < DATA_WIDTH) begin
        stuck_mask[stuck_position] = 1'b1;
      end
    end

    selected = entry_for("no_rise", 2);
    if (selected != "") begin
      no_rise_word = number("no_rise", field(selected, ":", 1), WORDS);
      no_rise_bit  = number("no_rise", field(selected, ":", 2), DATA_WIDTH);
    end

    selected = entry_for("no_fall", 2);
    if (selected != "") begin
      no_fall_word = number("no_fall", field(selected, ":", 1), WORDS);
      no_fall_bit  = number("no_fall", field(selected, ":", 2), DATA_WIDTH);
    end

    selected = entry_for("no_word", 1);
    if (selected != "") begin
      no_word_address = number("no_word", field(selected, ":", 1), WORDS);
    end

    selected = entry_for("alias_word", 2);
    if (selected != "") begin
      alias_address = number("alias_word", field(selected, ":", 1), WORDS);
      alias_word    = number("alias_word", field(selected, ":", 2), WORDS);
      if (alias_address == alias_word) $error("+alias_word: address %0d of %s reaches its own word", alias_address, path);
    end

    selected = entry_for("invert_coupling", 4);
    if (selected != "") begin
      aggressor       = number("invert_coupling", field(selected, ":", 1), WORDS);
      victim          = number("invert_coupling", field(selected, ":", 2), WORDS);
      coupling_bit    = number("invert_coupling", field(selected, ":", 3), DATA_WIDTH);
      coupling_rise   = edge_word("invert_coupling", field(selected, ":", 4));
      coupling_invert = 1'b1;
      neighbours("invert_coupling");
    end

    selected = entry_for("set_coupling", 5);
    if (selected != "") begin
      if (aggressor >= 0) $error("%s has two coupling faults", path);
      aggressor       = number("set_coupling", field(selected, ":", 1), WORDS);
      victim          = number("set_coupling", field(selected, ":", 2), WORDS);
      coupling_bit    = number("set_coupling", field(selected, ":", 3), DATA_WIDTH);
      coupling_rise   = edge_word("set_coupling", field(selected, ":", 4));
      coupling_value  = number("set_coupling", field(selected, ":", 5), 2) == 1;
      coupling_invert = 1'b0;
      neighbours("set_coupling");
    end
  end

  // DECODER AND CELLS
  // An address that reaches no word writes nothing and reads as zero.
  function automatic int word_of(int address);
    if (address == no_word_address) return -1;
    if (address == alias_address) return alias_word;
    return address;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] stored(int word, logic [DATA_WIDTH-1:0] old, logic [DATA_WIDTH-1:0] data);
    logic [DATA_WIDTH-1:0] value;
    value = data;
    if (word == no_rise_word && old[no_rise_bit] === 1'b0) value[no_rise_bit] = 1'b0;
    if (word == no_fall_word && old[no_fall_bit] === 1'b1) value[no_fall_bit] = 1'b1;
    return value;
  endfunction

  function automatic bit coupled(int word, logic [DATA_WIDTH-1:0] old, logic [DATA_WIDTH-1:0] value);
    if (word != aggressor) return 1'b0;
    if (coupling_rise) return old[coupling_bit] === 1'b0 && value[coupling_bit] === 1'b1;
    return old[coupling_bit] === 1'b1 && value[coupling_bit] === 1'b0;
  endfunction

  // ACCESS
  // An unknown write enable, or a write to an unknown address, corrupts the
  // whole array, because the macro gives no guarantee for either.
  always_ff @(posedge clk) begin
    int word;
    logic [DATA_WIDTH-1:0] value;
    logic [DATA_WIDTH-1:0] victim_value;
    if (ce_in) begin
      if ((we_in === 1'bx) || (we_in && (^addr_in === 1'bx))) begin
        for (int i = 0; i < WORDS; i++) begin
          memory[i] <= 'x;
          written[i] <= 1'b0;
        end
        rd_out <= 'x;
      end else begin
        word = word_of(int'(addr_in));
        if (we_in) begin
          healthy[addr_in] <= wd_in;
          written[addr_in] <= 1'b1;
          if (word >= 0) begin
            value = stored(word, memory[word], wd_in);
            memory[word] <= value;
            if (coupled(word, memory[word], value)) begin
              victim_value = memory[victim];
              victim_value[coupling_bit] = coupling_invert ? ~victim_value[coupling_bit] : coupling_value;
              memory[victim] <= victim_value;
            end
          end
        end
        value = (word >= 0) ? memory[word] : '0;
        rd_out <= value | stuck_mask;
        if (written[addr_in] && (value | stuck_mask) !== healthy[addr_in] && reports < REPORTS) begin
          $display("%0d ns: %s reads %h at address %0d, %h without the fault", longint'($realtime), path,
                   value | stuck_mask, addr_in, healthy[addr_in]);
          reports++;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
