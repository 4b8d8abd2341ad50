// Testbench definitions

package naiad_tb_pkg;

  // Register offsets
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_REPORT_SYMBOLS = 12'h01C;
  localparam logic [11:0] ADDRESS_SOFT_DROPPED = 12'h02C;
  localparam logic [11:0] ADDRESS_RLS_UPDATE_MAX = 12'h034;
  localparam logic [11:0] ADDRESS_RLS_INTERVAL_MAX = 12'h038;
  localparam logic [11:0] ADDRESS_KERNELS = 12'h03C;

  // Reset values that the bench tracks
  localparam int REPORT_SYMBOLS_RESET = 16;

  // STATUS.WEIGHTS_LATE, a design fault in every run
  localparam int STATUS_WEIGHTS_LATE_BIT = 2;

  // Longest RLS update interval at K kernels is RLS_LIMIT_CYCLES * K^2 / 256
  localparam int RLS_LIMIT_CYCLES = 320;

  // Report layout
  localparam int REPORT_BINS = 111;
  localparam longint unsigned SUM_LIMIT = 64'h0000_0000_00FF_FFFF;

  // Longest APB access in pclk cycles before the bench gives up
  localparam int APB_TIMEOUT_CYCLES = 1000;

  typedef enum logic [2:0] {
    APB_WRITE,
    APB_WRITE_ERROR,
    APB_READ,
    APB_READ_ERROR,
    APB_QUERY
  } apb_kind_t;

  typedef struct packed {
    apb_kind_t   kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] line;
  } apb_command_t;

  typedef enum logic [1:0] {
    READY_ALWAYS,
    READY_EVERY,
    READY_RANDOM,
    READY_STALL
  } ready_mode_t;

  bit failed = 1'b0;

  // End the run at the first failure
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // Data bin of each report word
  function automatic int report_bin(input int word);
    int bin;
    int seen;
    seen = 0;
    for (bin = 4; bin <= 127; bin++) begin
      if (bin % 10 != 5) begin
        if (seen == word) begin
          return bin;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic bit is_space(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  // Drop a comment and surrounding white space
  function automatic string clean_line(input string line);
    int first;
    int last;
    int index;
    last = line.len() - 1;
    for (index = 0; index < line.len(); index++) begin
      if (line.getc(index) == "#") begin
        last = index - 1;
        break;
      end
    end
    first = 0;
    while (first <= last && is_space(line.getc(first))) begin
      first++;
    end
    while (last >= first && is_space(line.getc(last))) begin
      last--;
    end
    if (last < first) begin
      return "";
    end
    return line.substr(first, last);
  endfunction

  typedef string words_t[$];

  function automatic words_t split_words(input string line);
    words_t words;
    string  word;
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      if (is_space(line.getc(index))) begin
        if (word != "") begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line.getc(index))};
      end
    end
    if (word != "") begin
      words.push_back(word);
    end
    return words;
  endfunction

  // Hex number of exactly the given digits, or of any length up to 12 for zero
  function automatic bit parse_hex(input string word, input int digits, output logic [47:0] value);
    byte character;
    value = '0;
    if (word.len() == 0 || word.len() > 12 || (digits != 0 && word.len() != digits)) begin
      return 1'b0;
    end
    for (int index = 0; index < word.len(); index++) begin
      character = word.getc(index);
      if (character >= "0" && character <= "9") begin
        value = (value << 4) | 48'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        value = (value << 4) | 48'(character - "a" + 10);
      end else if (character >= "A" && character <= "F") begin
        value = (value << 4) | 48'(character - "A" + 10);
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string word, output int unsigned value);
    byte character;
    value = 0;
    if (word.len() == 0 || word.len() > 9) begin
      return 1'b0;
    end
    for (int index = 0; index < word.len(); index++) begin
      character = word.getc(index);
      if (character < "0" || character > "9") begin
        return 1'b0;
      end
      value = value * 10 + int'(character - "0");
    end
    return 1'b1;
  endfunction

  function automatic string case_file(input string case_name, input string file_name);
    return {"tests/cases/", case_name, "/", file_name};
  endfunction

endpackage
