// ---------------------------------------------------------------------------
// mbist_memory_pkg.sv   memory with planted faults, and March C-
// ---------------------------------------------------------------------------

package mbist_memory_pkg;

  localparam int WORDS       = 256;
  localparam int BACKGROUNDS = 6;
  localparam int OPERATIONS  = 15360;
  localparam int BACKGROUND_OPERATIONS = OPERATIONS / BACKGROUNDS;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_INVERSION,
    FAULT_IDEMPOTENT,
    FAULT_NO_WORD,
    FAULT_SHARED_WORD,
    FAULT_TWO_WORDS
  } fault_kind_t;

  // A cell is a word and a bit. For a coupling the cell is the victim, and
  // rising names the aggressor's transition that acts on it. For a
  // transition fault rising names the transition that fails. For the
  // decoder faults word is the address, and other is the second word.
  typedef struct {
    fault_kind_t kind;
    int          word;
    int          bit_index;
    int          aggressor_word;
    int          aggressor_bit;
    logic        value;
    logic        rising;
    int          other;
    logic [31:0] floating;
  } fault_t;

  typedef struct {
    logic        write;
    int          address;
    int          background;
    int          element;
    logic [31:0] data;
  } operation_t;

  typedef struct {
    logic        found;
    int          operation;
    int          background;
    int          element;
    int          address;
    logic [31:0] bits;
    int          reads_failed;
  } result_t;

  // -------------------------------------------------------------------------
  // March C- at six backgrounds
  // -------------------------------------------------------------------------

  function automatic logic [31:0] background_word(input int background);
    logic [31:0] word;
    for (int j = 0; j < 32; j++) begin
      word[j] = (background == 0) ? 1'b0 : !((j >> (background - 1)) & 1);
    end
    return word;
  endfunction

  // Operation k of the test
  function automatic operation_t operation(input int k);
    operation_t op;
    int         step;
    int         index;
    logic       one;
    op.background = k / BACKGROUND_OPERATIONS;
    step = k % BACKGROUND_OPERATIONS;
    if (step < WORDS) begin
      op.element = 0;
      index = step;
      op.write = 1'b1;
      one = 1'b0;
    end else if (step < 9 * WORDS) begin
      op.element = 1 + (step - WORDS) / (2 * WORDS);
      index = ((step - WORDS) % (2 * WORDS)) / 2;
      op.write = ((step - WORDS) % 2) == 1;
      // r0, w1 in elements 1 and 3, r1, w0 in elements 2 and 4
      one = (op.element % 2 == 1) ? op.write : !op.write;
    end else begin
      op.element = 5;
      index = step - 9 * WORDS;
      op.write = 1'b0;
      one = 1'b0;
    end
    op.address = (op.element == 3 || op.element == 4) ? WORDS - 1 - index : index;
    op.data = background_word(op.background) ^ {32{one}};
    return op;
  endfunction

  // -------------------------------------------------------------------------
  // Memory
  // -------------------------------------------------------------------------

  class fault_memory;
    logic [31:0] cells[WORDS];
    fault_t      fault;
    int          clock_edges;
    int          accesses;
    int          bist_accesses;
    int          functional_accesses;
    logic        last_write;
    int          last_port;
    int          last_address;
    logic [31:0] last_data;

    function new();
      fault.kind = FAULT_NONE;
      foreach (cells[word]) begin
        cells[word] = '0;
      end
    endfunction

    function void plant(input fault_t planted);
      fault = planted;
      for (int word = 0; word < WORDS; word++) begin
        cells[word] = stuck(word, cells[word]);
      end
    endfunction

    function void fill(input logic [31:0] content[WORDS]);
      for (int word = 0; word < WORDS; word++) begin
        cells[word] = stuck(word, content[word]);
      end
    endfunction

    function fault_memory copy();
      fault_memory twin;
      twin = new();
      twin.fault = fault;
      twin.cells = cells;
      return twin;
    endfunction

    function logic [31:0] stuck(input int word, input logic [31:0] data);
      if (fault.kind == FAULT_STUCK && word == fault.word) begin
        data[fault.bit_index] = fault.value;
      end
      return data;
    endfunction

    // Words that an address reaches
    function void decode(input int address, output int words[$]);
      words.delete();
      case (fault.kind)
        FAULT_NO_WORD: begin
          if (address != fault.word) begin
            words.push_back(address);
          end
        end
        FAULT_SHARED_WORD: begin
          words.push_back(address == fault.other ? fault.word : address);
        end
        FAULT_TWO_WORDS: begin
          words.push_back(address);
          if (address == fault.word) begin
            words.push_back(fault.other);
          end
        end
        default: begin
          words.push_back(address);
        end
      endcase
    endfunction

    function void write_cell(input int word, input logic [31:0] data);
      logic [31:0] previous;
      logic [31:0] written;
      previous = cells[word];
      written = stuck(word, data);
      if (fault.kind == FAULT_TRANSITION && word == fault.word
          && previous[fault.bit_index] == !fault.rising && data[fault.bit_index] == fault.rising) begin
        written[fault.bit_index] = previous[fault.bit_index];
      end
      cells[word] = written;

      // Coupling, once the aggressor's word is written
      if ((fault.kind == FAULT_INVERSION || fault.kind == FAULT_IDEMPOTENT) && word == fault.aggressor_word
          && previous[fault.aggressor_bit] != written[fault.aggressor_bit]
          && written[fault.aggressor_bit] == fault.rising) begin
        if (fault.kind == FAULT_INVERSION) begin
          cells[fault.word][fault.bit_index] = !cells[fault.word][fault.bit_index];
        end else begin
          cells[fault.word][fault.bit_index] = fault.value;
        end
      end
    endfunction

    function void write(input int address, input logic [31:0] data, input logic [31:0] mask);
      int words[$];
      decode(address, words);
      foreach (words[index]) begin
        write_cell(words[index], (cells[words[index]] & ~mask) | (data & mask));
      end
    endfunction

    // Two words on one address read as their AND
    function logic [31:0] read(input int address);
      int          words[$];
      logic [31:0] data;
      decode(address, words);
      if (words.size() == 0) begin
        return fault.floating;
      end
      data = '1;
      foreach (words[index]) begin
        data &= cells[words[index]];
      end
      return data;
    endfunction

    // Access log of the macro model
    function void note(input int port, input logic write, input int address, input logic [31:0] data,
                       input logic bist);
      accesses++;
      if (bist) begin
        bist_accesses++;
      end else begin
        functional_accesses++;
      end
      last_port = port;
      last_write = write;
      last_address = address;
      last_data = data;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Reference run
  // -------------------------------------------------------------------------

  // The whole test on a copy of the memory: its first failing read and the
  // number of failing reads
  function automatic result_t march(input fault_memory memory);
    fault_memory copy;
    result_t     result;
    operation_t  op;
    logic [31:0] bits;
    copy = memory.copy();
    result.found = 1'b0;
    result.operation = -1;
    result.background = 0;
    result.element = 0;
    result.address = 0;
    result.bits = '0;
    result.reads_failed = 0;
    for (int k = 0; k < OPERATIONS; k++) begin
      op = operation(k);
      if (op.write) begin
        copy.write(op.address, op.data, '1);
      end else begin
        bits = copy.read(op.address) ^ op.data;
        if (bits != '0) begin
          result.reads_failed++;
          if (!result.found) begin
            result.found = 1'b1;
            result.operation = k;
            result.background = op.background;
            result.element = op.element;
            result.address = op.address;
            result.bits = bits;
          end
        end
      end
    end
    return result;
  endfunction

endpackage
