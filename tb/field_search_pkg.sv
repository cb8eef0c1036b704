package field_search_pkg;

  // memories of the partition, told apart by their instance names
  localparam int LEVEL1 = 0;
  localparam int LEVEL2_BANK0 = 1;
  localparam int LEVEL2_BANK1 = 2;
  localparam int CLASS_WORDS = 3;
  localparam int MEMORIES = 4;

  typedef struct {
    int memory;
    logic enable;
    logic write;
    logic [6:0] address;
    logic [255:0] data;
  } pin_event_t;

  // filled by the probes at each rising edge, emptied by the bench
  pin_event_t pin_events[$];
  int probes_found[MEMORIES];

  // the probes copy every word at the rising edge after a request
  bit snapshot_request = 0;
  logic [255:0] snapshot[MEMORIES][128];

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int memory_of_path(string path);
    if (has_text(path, "u_level1"))
      return LEVEL1;
    if (has_text(path, "u_level2_bank0"))
      return LEVEL2_BANK0;
    if (has_text(path, "u_level2_bank1"))
      return LEVEL2_BANK1;
    if (has_text(path, "u_class"))
      return CLASS_WORDS;
    return -1;
  endfunction

  function automatic string memory_name(int memory);
    case (memory)
      LEVEL1: return "level 1";
      LEVEL2_BANK0: return "level 2 bank 0";
      LEVEL2_BANK1: return "level 2 bank 1";
      CLASS_WORDS: return "class words";
      default: return "unknown";
    endcase
  endfunction

  // xorshift, so that a run repeats under any simulator
  logic [63:0] random_state = 64'h1;

  function automatic void seed_random(longint seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [31:0] random_word();
    return random_next()[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next()[62:31] % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

endpackage
