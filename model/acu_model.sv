package acu_model_pkg;

  localparam int LANES = 8;
  localparam int WORDS_PER_BANK = 256;
  localparam int COUNTERS = 5;

  // operation codes of an OPMAP field
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_XCHG = 4'd8;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_OPMAP = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_WINDOW_ADDR = 12'h010;
  localparam logic [11:0] REG_WINDOW_DATA = 12'h014;
  localparam logic [11:0] REG_BEATS = 12'h020;
  localparam logic [11:0] REG_LANES = 12'h024;
  localparam logic [11:0] REG_ROW_UPDATES = 12'h028;
  localparam logic [11:0] REG_CONFLICT_CYCLES = 12'h02C;
  localparam logic [11:0] REG_CREDIT_STALL_CYCLES = 12'h030;

  localparam logic [31:0] OPMAP_RESET = 32'h7654_3210;

  // event counter index
  localparam int COUNT_BEATS = 0;
  localparam int COUNT_LANES = 1;
  localparam int COUNT_ROW_UPDATES = 2;
  localparam int COUNT_CONFLICT_CYCLES = 3;
  localparam int COUNT_CREDIT_STALL_CYCLES = 4;

  typedef enum int {
    COMMAND_NONE,
    COMMAND_MODE,
    COMMAND_WINDOW_READ,
    COMMAND_WINDOW_WRITE,
    COMMAND_COUNTER_READ,
    COMMAND_COUNTER_CLEAR,
    COMMAND_STATUS_CLEAR
  } command_t;

  typedef struct {
    logic [2:0] opcode;
    logic [5:0] tag;
    logic [7:0] lane_valid;
    logic [7:0][10:0] addr;
    logic [7:0][31:0] data;
  } beat_t;

  // what a beat did: its return, its cycle count and the row operations on each word
  typedef struct {
    logic [5:0] tag;
    logic [7:0] lane_valid;
    logic [7:0][31:0] data;
    logic [7:0] unknown;
    logic [3:0] op;
    int cycles;
    int rows;
    int lanes;
    int words;
    int word_index[LANES];
    logic [31:0] word_old[LANES];
    logic word_known[LANES];
    logic [31:0] word_operand[LANES];
  } outcome_t;

  // how the slave must answer a transfer, and what it asks of the core
  typedef struct {
    logic error;
    command_t command;
    logic drains;
    logic fabric_read;
    logic [31:0] read_data;
    logic [10:0] window_addr;
    logic [31:0] write_data;
    int counter;
  } access_t;

  class acu_model;
    int num_banks;
    int capacity;
    logic [31:0] memory[];

    // SRAM contents are not reset, so a word is known only once written by exchange or through the window
    logic known[];

    // fabric registers
    logic [1:0] ctrl;
    logic [31:0] opmap;
    logic [10:0] window_addr;

    // the core's copy of the mode
    logic core_enable;
    logic core_count_enable;
    logic [31:0] core_opmap;

    logic credit_overflow;

    // event counters as bounds: lower counts events known to have happened, upper those that may have
    longint count_lower[COUNTERS];
    longint count_upper[COUNTERS];
    longint clear_lower[COUNTERS];
    longint clear_upper[COUNTERS];

    function new(int banks);
      num_banks = banks;
      capacity = WORDS_PER_BANK * banks;
      memory = new[capacity];
      known = new[capacity];
      foreach (memory[i]) begin
        memory[i] = '0;
        known[i] = 1'b0;
      end
      fabric_reset();
      core_reset();
      credit_overflow = 1'b0;
    endfunction

    function void fabric_reset();
      ctrl = '0;
      opmap = OPMAP_RESET;
      window_addr = '0;
    endfunction

    function void core_reset();
      core_enable = 1'b0;
      core_count_enable = 1'b0;
      core_opmap = OPMAP_RESET;
      credit_overflow = 1'b0;
      foreach (count_lower[c]) begin
        count_lower[c] = 0;
        count_upper[c] = 0;
        clear_lower[c] = 0;
        clear_upper[c] = 0;
      end
    endfunction

    // address mapping
    function int reduce(logic [10:0] addr);
      return int'(addr) % capacity;
    endfunction

    function int row_of(logic [10:0] addr);
      return reduce(addr) / 2;
    endfunction

    function int bank_of(logic [10:0] addr);
      return row_of(addr) % num_banks;
    endfunction

    function int bank_row_of(logic [10:0] addr);
      return row_of(addr) / num_banks;
    endfunction

    static function logic [31:0] apply(logic [3:0] op, logic [31:0] earlier, logic [31:0] later);
      case (op)
        OP_ADD: return earlier + later;
        OP_SMIN: return ($signed(earlier) < $signed(later)) ? earlier : later;
        OP_SMAX: return ($signed(earlier) > $signed(later)) ? earlier : later;
        OP_UMIN: return (earlier < later) ? earlier : later;
        OP_UMAX: return (earlier > later) ? earlier : later;
        OP_AND: return earlier & later;
        OP_OR: return earlier | later;
        OP_XOR: return earlier ^ later;
        default: return later;
      endcase
    endfunction

    static function string op_name(logic [3:0] op);
      case (op)
        OP_ADD: return "add";
        OP_SMIN: return "smin";
        OP_SMAX: return "smax";
        OP_UMIN: return "umin";
        OP_UMAX: return "umax";
        OP_AND: return "and";
        OP_OR: return "or";
        OP_XOR: return "xor";
        OP_XCHG: return "xchg";
        default: return "invalid";
      endcase
    endfunction

    function logic [3:0] map_opcode(logic [2:0] opcode);
      return core_opmap[4*opcode+:4];
    endfunction

    // issue cycles: the most distinct rows that the active lanes address in one bank
    function int cycles_of(beat_t beat);
      int rows_in_bank[LANES];
      int row_seen[$];
      int cycles;
      int row;
      foreach (rows_in_bank[b]) rows_in_bank[b] = 0;
      cycles = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!beat.lane_valid[lane]) continue;
        row = row_of(beat.addr[lane]);
        if (row inside {row_seen}) continue;
        row_seen.push_back(row);
        rows_in_bank[row % num_banks]++;
        if (rows_in_bank[row % num_banks] > cycles) cycles = rows_in_bank[row % num_banks];
      end
      return cycles;
    endfunction

    function int rows_of(beat_t beat);
      int row_seen[$];
      int row;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!beat.lane_valid[lane]) continue;
        row = row_of(beat.addr[lane]);
        if (!(row inside {row_seen})) row_seen.push_back(row);
      end
      return row_seen.size();
    endfunction

    // serial execution of the active lanes in lane order
    function outcome_t execute_op(beat_t beat, logic [3:0] op);
      outcome_t outcome;
      int word;
      int slot;
      outcome.tag = beat.tag;
      outcome.lane_valid = beat.lane_valid;
      outcome.data = '0;
      outcome.unknown = '0;
      outcome.op = op;
      outcome.cycles = cycles_of(beat);
      outcome.rows = rows_of(beat);
      outcome.lanes = $countones(beat.lane_valid);
      outcome.words = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!beat.lane_valid[lane]) continue;
        word = reduce(beat.addr[lane]);
        slot = -1;
        for (int i = 0; i < outcome.words; i++) if (outcome.word_index[i] == word) slot = i;
        if (slot < 0) begin
          slot = outcome.words;
          outcome.words++;
          outcome.word_index[slot] = word;
          outcome.word_old[slot] = memory[word];
          outcome.word_known[slot] = known[word];
          outcome.word_operand[slot] = beat.data[lane];
        end else begin
          outcome.word_operand[slot] = apply(op, outcome.word_operand[slot], beat.data[lane]);
        end
        outcome.data[lane] = memory[word];
        outcome.unknown[lane] = !known[word];
        memory[word] = apply(op, memory[word], beat.data[lane]);
        if (op == OP_XCHG) known[word] = 1'b1;
      end
      return outcome;
    endfunction

    function outcome_t execute(beat_t beat);
      return execute_op(beat, map_opcode(beat.opcode));
    endfunction

    function logic [31:0] window_read(logic [10:0] addr);
      return memory[reduce(addr)];
    endfunction

    function void window_write(logic [10:0] addr, logic [31:0] data);
      memory[reduce(addr)] = data;
      known[reduce(addr)] = 1'b1;
    endfunction

    function void learn(int word, logic [31:0] data);
      memory[word] = data;
      known[word] = 1'b1;
    endfunction

    static function logic opmap_valid(logic [31:0] value);
      for (int field = 0; field < 8; field++) if (value[4*field+:4] > OP_XCHG) return 1'b0;
      return 1'b1;
    endfunction

    // register map as seen from AHB-Lite, before the core takes part
    function access_t decode(logic write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
      access_t access;
      access.error = 1'b0;
      access.command = COMMAND_NONE;
      access.drains = 1'b0;
      access.fabric_read = 1'b0;
      access.read_data = '0;
      access.window_addr = window_addr;
      access.write_data = wdata;
      access.counter = 0;
      if (size != 3'd2 || addr[1:0] != 2'b00) begin
        access.error = 1'b1;
        return access;
      end
      case (addr)
        REG_CTRL: begin
          if (write) begin
            access.command = COMMAND_MODE;
            access.drains = 1'b1;
          end else begin
            access.fabric_read = 1'b1;
            access.read_data = {30'b0, ctrl};
          end
        end
        REG_STATUS: begin
          if (write && wdata[2]) access.command = COMMAND_STATUS_CLEAR;
        end
        REG_OPMAP: begin
          if (write) begin
            if (!opmap_valid(wdata)) access.error = 1'b1;
            else begin
              access.command = COMMAND_MODE;
              access.drains = 1'b1;
            end
          end else begin
            access.fabric_read = 1'b1;
            access.read_data = opmap;
          end
        end
        REG_COUNTER_CLEAR: begin
          if (write && wdata[0]) access.command = COMMAND_COUNTER_CLEAR;
          if (!write) access.fabric_read = 1'b1;
        end
        REG_WINDOW_ADDR: begin
          if (!write) begin
            access.fabric_read = 1'b1;
            access.read_data = {21'b0, window_addr};
          end
        end
        REG_WINDOW_DATA: begin
          access.command = write ? COMMAND_WINDOW_WRITE : COMMAND_WINDOW_READ;
          access.drains = 1'b1;
        end
        REG_BEATS, REG_LANES, REG_ROW_UPDATES, REG_CONFLICT_CYCLES, REG_CREDIT_STALL_CYCLES: begin
          if (write) access.error = 1'b1;
          else begin
            access.command = COMMAND_COUNTER_READ;
            access.counter = (int'(addr) - int'(REG_BEATS)) / 4;
          end
        end
        default: access.error = 1'b1;
      endcase
      return access;
    endfunction

    // a fabric register takes a write at the end of its data phase
    function void fabric_write(logic [11:0] addr, logic [31:0] wdata);
      case (addr)
        REG_CTRL: ctrl = wdata[1:0];
        REG_OPMAP: if (opmap_valid(wdata)) opmap = wdata;
        REG_WINDOW_ADDR: window_addr = wdata[10:0];
        default: ;
      endcase
    endfunction

    // a MODE command carries the CTRL and OPMAP of its start into the core
    function void apply_mode(logic [1:0] mode_ctrl, logic [31:0] mode_opmap);
      core_enable = mode_ctrl[0];
      core_count_enable = mode_ctrl[1];
      core_opmap = mode_opmap;
    endfunction

    // beats and lanes count at acceptance, row updates and hold cycles between acceptance and return
    function void count_accept(outcome_t outcome);
      if (!core_count_enable) return;
      count_lower[COUNT_BEATS] += 1;
      count_upper[COUNT_BEATS] += 1;
      count_lower[COUNT_LANES] += outcome.lanes;
      count_upper[COUNT_LANES] += outcome.lanes;
      count_upper[COUNT_ROW_UPDATES] += outcome.rows;
      count_upper[COUNT_CONFLICT_CYCLES] += outcome.cycles - 1;
    endfunction

    function void count_return(outcome_t outcome);
      count_lower[COUNT_ROW_UPDATES] += outcome.rows;
      count_lower[COUNT_CONFLICT_CYCLES] += outcome.cycles - 1;
    endfunction

    function void count_stall(logic certain, logic possible);
      if (certain) count_lower[COUNT_CREDIT_STALL_CYCLES] += 1;
      if (possible) count_upper[COUNT_CREDIT_STALL_CYCLES] += 1;
    endfunction

    // a clear lands at one edge between the address phase (lower bounds then) and the response (now)
    function void counter_clear(longint lower_at_start[COUNTERS]);
      foreach (clear_lower[c]) begin
        clear_lower[c] = lower_at_start[c];
        clear_upper[c] = count_upper[c];
      end
    endfunction

    // the counters lose track where events may or may not have been counted
    function void counter_unknown(int counter);
      clear_lower[counter] = -(longint'(1) << 40);
    endfunction

    // a read returns the value at one edge between the address phase and the response, modulo 2^32
    function logic counter_matches(int counter, longint lower_at_start, logic [31:0] value);
      longint low;
      longint high;
      if (clear_lower[counter] < 0) return 1'b1;
      low = lower_at_start - clear_upper[counter];
      high = count_upper[counter] - clear_lower[counter];
      if (low < 0) low = 0;
      if (high - low >= (longint'(1) << 32)) return 1'b1;
      return ((longint'(value) - low) & 64'hFFFF_FFFF) <= high - low;
    endfunction

    function string counter_range(int counter, longint lower_at_start);
      longint low;
      longint high;
      low = lower_at_start - clear_upper[counter];
      high = count_upper[counter] - clear_lower[counter];
      if (low < 0) low = 0;
      return $sformatf("%0d to %0d", low, high);
    endfunction

  endclass

endpackage
