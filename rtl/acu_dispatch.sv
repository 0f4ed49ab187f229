module acu_dispatch
  import acu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic                                         c3_valid,
  input  logic [3:0]                                   c3_op,
  input  logic [TAG_WIDTH-1:0]                         c3_tag,
  input  logic [LANES-1:0]                             c3_lane_valid,
  input  logic [LANES-1:0]                             c3_active,
  input  logic [LANES-1:0]                             c3_lead,
  input  logic [LANES-1:0]                             c3_seg_end,
  input  logic [LANES-1:0]                             c3_word,
  input  logic [LANES-1:0][BANK_BITS-1:0]              c3_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0]               c3_row,
  input  logic [LANES-1:0][2:0]                        c3_slot,
  input  logic [LANES-1:0][LANE_BITS-1:0]              c3_lane,
  input  logic [LANES-1:0][WIDTH-1:0]                  c3_incl,
  input  logic [3:0]                                   c3_cycles,
  input  logic                                         window_issue,
  input  logic [BANK_BITS-1:0]                         window_bank,
  input  logic [ROW_BITS-1:0]                          window_row,
  input  logic                                         window_word,
  input  logic                                         window_write,
  input  logic [WIDTH-1:0]                             window_data,
  output logic                                         hold,
  output logic                                         hold_next,
  output logic [NUM_BANKS-1:0]                         issue_valid,
  output logic [3:0]                                   issue_op,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]           issue_row,
  output logic [NUM_BANKS-1:0][1:0]                    issue_enable,
  output logic [NUM_BANKS-1:0][1:0][WIDTH-1:0]         issue_operand,
  output logic [NUM_BANKS-1:0][1:0][LANES-1:0]         issue_lanes,
  output logic [NUM_BANKS-1:0]                         issue_window,
  output logic                                         retire_valid,
  output logic [3:0]                                   retire_op,
  output logic [TAG_WIDTH-1:0]                         retire_tag,
  output logic [LANES-1:0]                             retire_lane_valid,
  output logic [LANES-1:0]                             retire_active,
  output logic [LANES-1:0]                             retire_lead,
  output logic [LANES-1:0][LANE_BITS-1:0]              retire_lane,
  output logic [LANES-1:0][WIDTH-1:0]                  retire_prefix,
  output logic [3:0]                                   row_updates,
  output logic                                         conflict,
  output logic                                         busy
);

  logic d_valid;
  logic [2:0] d_count;
  logic [LANES-1:0] d_due;
  logic [3:0] d_op;
  logic [TAG_WIDTH-1:0] d_tag;
  logic [LANES-1:0] d_lane_valid;
  logic [LANES-1:0] d_active;
  logic [LANES-1:0] d_lead;
  logic [LANES-1:0] d_seg_end;
  logic [LANES-1:0] d_word;
  logic [LANES-1:0][BANK_BITS-1:0] d_bank;
  logic [LANES-1:0][ROW_BITS-1:0] d_row;
  logic [LANES-1:0][2:0] d_slot;
  logic [LANES-1:0][LANE_BITS-1:0] d_lane;
  logic [LANES-1:0][WIDTH-1:0] d_incl;
  logic [3:0] d_cycles;

  logic d_clk;
  logic load;
  logic [LANES-1:0] due_next;
  logic [3:0] update_count;
  logic [NUM_BANKS-1:0] beat_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] beat_row;
  logic [NUM_BANKS-1:0][1:0] beat_enable;
  logic [NUM_BANKS-1:0][1:0][WIDTH-1:0] beat_operand;
  logic [NUM_BANKS-1:0][1:0][LANES-1:0] beat_lanes;
  logic [NUM_BANKS-1:0] window_here;
  logic [1:0] window_enable;

  // beat table load
  assign load = !hold && c3_valid;

  acu_clock_gate u_gate_d (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_op <= c3_op;
    d_tag <= c3_tag;
    d_lane_valid <= c3_lane_valid;
    d_active <= c3_active;
    d_lead <= c3_lead;
    d_seg_end <= c3_seg_end;
    d_word <= c3_word;
    d_bank <= c3_bank;
    d_row <= c3_row;
    d_slot <= c3_slot;
    d_lane <= c3_lane;
    d_incl <= c3_incl;
    d_cycles <= c3_cycles;
  end

  // issue counter and hold
  // hold is a register kept beside d_count, so the front's clock gates are driven straight from a flop
  always_comb begin
    if (hold) begin
      hold_next = ({1'b0, d_count} + 4'd2) < d_cycles;
    end else begin
      hold_next = c3_valid && (c3_cycles > 4'd1);
    end
  end

  // positions due in the next issue cycle
  // the slot compare is made a cycle ahead and registered, so the crossbar selects start at flops
  for (genvar position = 0; position < LANES; position++) begin : g_due
    always_comb begin
      if (hold) begin
        due_next[position] = d_active[position] && (d_slot[position] == (d_count + 3'd1));
      end else begin
        due_next[position] = c3_valid && c3_active[position] && (c3_slot[position] == 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_count <= 3'd0;
      d_due <= '0;
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
      d_due <= due_next;
      if (hold) begin
        d_count <= d_count + 3'd1;
      end else begin
        d_valid <= c3_valid;
        d_count <= 3'd0;
      end
    end
  end

  // row operations of this issue cycle
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      beat_valid[bank] = 1'b0;
      beat_row[bank] = '0;
      beat_enable[bank] = '0;
      beat_operand[bank] = '0;
      beat_lanes[bank] = '0;
      for (int position = 0; position < LANES; position++) begin
        if (d_due[position] && (d_bank[position] == BANK_BITS'(bank))) begin
          beat_valid[bank] = 1'b1;
          beat_row[bank] = beat_row[bank] | d_row[position];
          for (int word = 0; word < 2; word++) begin
            if (d_word[position] == word[0]) begin
              beat_lanes[bank][word][position] = 1'b1;
              if (d_seg_end[position]) begin
                beat_enable[bank][word] = 1'b1;
                beat_operand[bank][word] = beat_operand[bank][word] | d_incl[position];
              end
            end
          end
        end
      end
    end
  end

  // window injection
  // the command unit issues a window operation only while the whole pipeline is empty, so no beat issues in that cycle
  // and the window fields are ORed into the crossbar outputs without a multiplexer
  assign window_enable[0] = window_write && !window_word;
  assign window_enable[1] = window_write && window_word;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_issue
    assign window_here[bank] = window_issue && (window_bank == BANK_BITS'(bank));
    assign issue_valid[bank] = window_here[bank] || beat_valid[bank];
    assign issue_row[bank] = beat_row[bank] | ({ROW_BITS{window_here[bank]}} & window_row);
    assign issue_enable[bank] = beat_enable[bank] | ({2{window_here[bank]}} & window_enable);
    assign issue_operand[bank][0] = beat_operand[bank][0] | ({WIDTH{window_here[bank]}} & window_data);
    assign issue_operand[bank][1] = beat_operand[bank][1] | ({WIDTH{window_here[bank]}} & window_data);
    assign issue_lanes[bank] = beat_lanes[bank];
    assign issue_window[bank] = window_here[bank];
  end

  assign issue_op = window_issue ? OP_XCHG : d_op;

  // row update count, registered for the event counter
  always_comb begin
    update_count = 4'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      update_count = update_count + {3'd0, beat_enable[bank] != 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_updates <= 4'd0;
    end else begin
      row_updates <= update_count;
    end
  end

  // return entry at the last issue
  assign retire_valid = d_valid && !hold;
  assign retire_op = d_op;
  assign retire_tag = d_tag;
  assign retire_lane_valid = d_lane_valid;
  assign retire_active = d_active;
  assign retire_lead = d_lead;
  assign retire_lane = d_lane;
  assign retire_prefix[0] = '0;

  for (genvar position = 1; position < LANES; position++) begin : g_prefix
    assign retire_prefix[position] = d_incl[position - 1];
  end

  assign conflict = hold;
  assign busy = d_valid;

endmodule
