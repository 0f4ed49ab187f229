module acu_command
  import acu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                fabric_rst,
  input  logic                                scan_en,
  input  logic                                cmd_req,
  input  logic [2:0]                          cmd_type,
  input  logic [ADDR_WIDTH-1:0]               cmd_addr,
  input  logic [WIDTH-1:0]                    cmd_data,
  input  logic                                pipeline_empty,
  input  logic [NUM_BANKS-1:0]                b2_window,
  input  logic [NUM_BANKS-1:0][1:0][WIDTH-1:0] b2_old,
  input  logic                                accept,
  input  logic [3:0]                          accept_lanes,
  input  logic [3:0]                          row_updates,
  input  logic                                conflict,
  input  logic                                credit_stall,
  input  logic                                credit_overflow,
  output logic                                cmd_ack,
  output logic [WIDTH-1:0]                    rsp_data,
  output logic                                core_in_reset,
  output logic                                core_idle,
  output logic                                credit_overflow_flag,
  output logic                                enable,
  output logic [WIDTH-1:0]                    opmap,
  output logic                                drain,
  output logic                                window_issue,
  output logic [BANK_BITS-1:0]                window_bank,
  output logic [ROW_BITS-1:0]                 window_row,
  output logic                                window_word,
  output logic                                window_write,
  output logic [WIDTH-1:0]                    window_data
);

  logic count_enable;

  localparam logic [WIDTH-1:0] OPMAP_RESET = 32'h7654_3210;

  typedef enum logic [3:0] {
    COMMAND_IDLE,
    COMMAND_DECODE,
    COMMAND_DRAIN,
    COMMAND_EMPTY,
    COMMAND_EXECUTE,
    COMMAND_ISSUE,
    COMMAND_WINDOW,
    COMMAND_RESPOND,
    COMMAND_ACK
  } command_state_t;

  command_state_t state;
  command_state_t state_next;

  logic req_sync;
  logic armed;
  logic start;
  logic payload_clk;
  logic [2:0] command_type;
  logic [ADDR_WIDTH-1:0] command_addr;
  logic [WIDTH-1:0] command_data;
  logic is_mode;
  logic is_window;
  logic drains;
  logic execute;

  logic [ADDR_WIDTH-1:0] window_address;
  logic window_seen;
  logic [WIDTH-1:0] window_old;

  logic counter_clear;
  logic counter_clk;
  logic counting;
  logic beat_event;
  logic [3:0] lane_event;
  logic [3:0] row_update_event;
  logic conflict_event;
  logic stall_event;
  logic [WIDTH-1:0] beat_count;
  logic [WIDTH-1:0] lane_count;
  logic [WIDTH-1:0] row_update_count;
  logic [WIDTH-1:0] conflict_cycle_count;
  logic [WIDTH-1:0] credit_stall_cycle_count;
  logic [WIDTH-1:0] counter_value;

  // request from the fabric
  acu_sync u_req_sync (
    .clk(clk),
    .d(cmd_req),
    .q(req_sync)
  );

  // A request counts only after cmd_req has been seen low since the last command, so a stale
  // request is never served twice. Arming goes on while fabric_rst acts, because the reload can
  // raise cmd_req before fabric_rst ends in this domain.
  assign start = (state == COMMAND_IDLE) & armed & req_sync & !fabric_rst;

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (start)
      armed <= 1'b0;
    else if (!req_sync)
      armed <= 1'b1;
  end

  // command payload
  acu_clock_gate u_payload_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    command_type <= cmd_type;
    command_addr <= cmd_addr;
    command_data <= cmd_data;
  end

  assign is_mode = command_type == CMD_MODE;
  assign is_window = (command_type == CMD_WINDOW_READ) | (command_type == CMD_WINDOW_WRITE);
  assign drains = is_mode | is_window;

  // command sequence
  always_comb begin
    state_next = state;
    case (state)
      COMMAND_IDLE: begin
        if (start)
          state_next = COMMAND_DECODE;
      end
      COMMAND_DECODE:
        state_next = drains ? COMMAND_DRAIN : COMMAND_EXECUTE;
      COMMAND_DRAIN:
        state_next = COMMAND_EMPTY;
      COMMAND_EMPTY: begin
        if (pipeline_empty)
          state_next = is_window ? COMMAND_ISSUE : COMMAND_EXECUTE;
      end
      COMMAND_EXECUTE:
        state_next = COMMAND_RESPOND;
      COMMAND_ISSUE:
        state_next = COMMAND_WINDOW;
      COMMAND_WINDOW: begin
        if (window_seen)
          state_next = COMMAND_RESPOND;
      end
      COMMAND_RESPOND:
        state_next = COMMAND_ACK;
      COMMAND_ACK: begin
        if (!req_sync)
          state_next = COMMAND_IDLE;
      end
      default:
        state_next = COMMAND_IDLE;
    endcase
    if (fabric_rst)
      state_next = COMMAND_IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= COMMAND_IDLE;
    else
      state <= state_next;
  end

  // Drain stays high through the mode update, so admission reopens only with the new mode.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      drain <= drains & (state_next inside {COMMAND_DRAIN, COMMAND_EMPTY, COMMAND_EXECUTE, COMMAND_ISSUE, COMMAND_WINDOW});
      cmd_ack <= state_next == COMMAND_ACK;
    end
  end

  assign execute = state == COMMAND_EXECUTE;

  // mode registers
  always_ff @(posedge clk) begin
    if (rst | fabric_rst) begin
      enable <= 1'b0;
      count_enable <= 1'b0;
      opmap <= OPMAP_RESET;
    end else if (execute & is_mode) begin
      enable <= command_addr[0];
      count_enable <= command_addr[1];
      opmap <= command_data;
    end
  end

  // window engine
  assign window_address = reduce_address(command_addr, NUM_BANKS);
  assign window_bank = bank_of(window_address, NUM_BANKS);
  assign window_row = bank_row_of(window_address, NUM_BANKS);
  assign window_word = window_address[0];
  assign window_write = command_type == CMD_WINDOW_WRITE;
  assign window_data = command_data;
  assign window_issue = state == COMMAND_ISSUE;

  always_comb begin
    window_seen = 1'b0;
    window_old = b2_old[0][window_word];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (window_bank == BANK_BITS'(bank)) begin
        window_seen = (state == COMMAND_WINDOW) & b2_window[bank];
        window_old = b2_old[bank][window_word];
      end
    end
  end

  // response data
  // No reset: a core reset drops the acknowledge at once, but the fabric may still be sampling
  // this word for two more hclk cycles.
  always_comb begin
    case (command_addr[2:0])
      3'd0:
        counter_value = beat_count;
      3'd1:
        counter_value = lane_count;
      3'd2:
        counter_value = row_update_count;
      3'd3:
        counter_value = conflict_cycle_count;
      3'd4:
        counter_value = credit_stall_cycle_count;
      default:
        counter_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (window_seen)
      rsp_data <= window_old;
    else if (execute & (command_type == CMD_COUNTER_READ))
      rsp_data <= counter_value;
  end

  // status toward the fabric
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
      credit_overflow_flag <= 1'b0;
    end else begin
      core_idle <= pipeline_empty;
      credit_overflow_flag <= (credit_overflow_flag & !(execute & (command_type == CMD_STATUS_CLEAR))) | credit_overflow;
    end
  end

  // event counters
  // Events are registered with the count enable of their own cycle and added a cycle later.
  always_ff @(posedge clk) begin
    beat_event <= count_enable & accept;
    lane_event <= count_enable ? accept_lanes : '0;
    row_update_event <= count_enable ? row_updates : '0;
    conflict_event <= count_enable & conflict;
    stall_event <= count_enable & credit_stall;
  end

  assign counter_clear = execute & (command_type == CMD_COUNTER_CLEAR);
  assign counting = beat_event | (row_update_event != '0) | conflict_event | stall_event;

  acu_clock_gate u_counter_gate (
    .clk(clk),
    .enable(rst | counter_clear | counting),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst | counter_clear) begin
      beat_count <= '0;
      lane_count <= '0;
      row_update_count <= '0;
      conflict_cycle_count <= '0;
      credit_stall_cycle_count <= '0;
    end else begin
      beat_count <= beat_count + WIDTH'(beat_event);
      lane_count <= lane_count + WIDTH'(lane_event);
      row_update_count <= row_update_count + WIDTH'(row_update_event);
      conflict_cycle_count <= conflict_cycle_count + WIDTH'(conflict_event);
      credit_stall_cycle_count <= credit_stall_cycle_count + WIDTH'(stall_event);
    end
  end

endmodule
