module acu_tb;
  import acu_model_pkg::*;

  // capacity of the model, set together with the design's parameter by a bank-count build
  parameter int NUM_BANKS = 8;

  localparam int FRONT_STAGES = 7;
  localparam int ISSUE_TO_RETURN = 6;
  localparam int LONGEST_LATENCY = 70;
  localparam int LATENCY_BOUND = 18;
  localparam int LONGEST_WAIT_HCLK = 80;
  localparam int RESET_HCLK_CYCLES = 32;
  localparam int CREDIT_DELAY = 4;
  localparam int CREDIT_LIMIT = 63;
  localparam int CAPACITY = 256 * NUM_BANKS;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [2:0] req_opcode = '0;
  logic [5:0] req_tag = '0;
  logic [7:0] req_lane_valid = '0;
  logic [87:0] req_lane_addr = '0;
  logic [255:0] req_lane_data = '0;
  logic ret_valid;
  logic [5:0] ret_tag;
  logic [7:0] ret_lane_valid;
  logic [255:0] ret_lane_data;
  logic ret_credit = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // the bus gives hready from the slave that holds the data phase, the ACU or another slave
  logic other_owner = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_owner ? other_ready : hreadyout;

  acu dut (.*);

  // run settings
  string test_name;
  string reset_kind;
  int seed;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  int hclk_offset_ps;
  acu_model model;

  // bookkeeping of one accepted beat
  class beat_record;
    beat_t beat;
    outcome_t outcome;
    longint accept_cycle;
    longint return_cycle;
    realtime accept_time;
    realtime return_time;
    logic held;
    logic counted;
    int index;
  endclass

  class offer_item;
    beat_t beat;
    int gap;
  endclass

  class ahb_txn;
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    logic done;
    logic cut;
    logic started;
    logic placed;
    access_t access;
    logic [1:0] mode_ctrl;
    logic [31:0] mode_opmap;
    int window_word;
    logic [31:0] expected_read;
    logic expected_known;
    longint counter_lower[COUNTERS];
    longint start_cycle;
    longint end_cycle;
    longint start_hclk;
    realtime submit_time;
    realtime start_time;
    realtime end_time;
    logic error_first;
    logic check_status;
    int waits;
    int beats_at_start;
    logic busy_at_start;
  endclass

  // core-side state
  longint core_cycle = 0;
  longint hclk_cycle = 0;
  realtime core_rise_time = 0;
  realtime hclk_rise_time = 0;
  logic sample_req_valid = 1'b0;
  logic sample_req_ready = 1'b0;
  logic sample_ret_valid = 1'b0;
  logic sample_ret_credit = 1'b0;
  beat_t sample_beat;
  logic [5:0] sample_ret_tag;
  logic [7:0] sample_ret_lane_valid;
  logic [255:0] sample_ret_lane_data;
  logic sample_hreadyout = 1'b1;
  logic sample_hready = 1'b1;
  logic sample_hresp = 1'b0;
  logic [31:0] sample_hrdata = '0;

  beat_record in_flight[$];
  beat_record recent_returns[$];
  beat_record front[FRONT_STAGES];
  beat_record dispatch;
  int dispatch_issue = 0;
  int beats_accepted = 0;
  int beats_returned = 0;
  int beats_dropped = 0;
  longint last_accept_cycle = -1;
  longint last_activity_cycle = 0;
  longint busy_since_cycle = -1;
  int uncontended_latency = -1;
  int longest_latency = 0;
  int hold_cycles = 0;

  // credit counter as the interface defines it
  int credit_count = 0;
  logic [CREDIT_DELAY-1:0] credit_pipe = '0;
  int credits_sampled = 0;
  logic overflow_known = 1'b1;
  realtime overflow_change_time = 0;

  // resets as driven
  logic core_reset_active = 1'b1;
  longint core_reset_fall_cycle = 0;
  longint core_reset_rise_cycle = 0;
  realtime core_reset_fall_time = 0;
  realtime core_reset_rise_time = 0;
  logic core_release_request = 1'b0;
  logic fabric_reset_active = 1'b1;
  longint fabric_reset_fall_cycle = 0;
  realtime fabric_reset_fall_time = 0;
  realtime fabric_reset_rise_time = 0;
  logic fabric_release_request = 1'b0;
  logic first_beat_after_reset = 1'b1;
  logic protect_word0 = 1'b0;
  logic fabric_mode_reset_pending = 1'b0;
  longint grace_until_cycle = 5;
  longint ready_check_after = 1 << 30;
  logic ready_check_enabled = 1'b1;

  // words whose value a reset left open
  beat_record dropped[$];
  int cut_write_word[$];
  logic [31:0] cut_write_data[$];
  logic [31:0] uncertain_values[int][$];

  // driver
  offer_item offer_queue[$];
  offer_item offer_current;
  int offer_gap = 0;
  logic offer_presented = 1'b0;

  // receiver
  int receiver_slots = 24;
  int receiver_delay = 0;
  logic receiver_hold = 1'b0;
  int receiver_occupancy = 0;
  int receiver_pending = 0;
  longint receiver_free_cycle[$];

  // AHB-Lite master
  ahb_txn ahb_queue[$];
  ahb_txn ahb_address;
  ahb_txn ahb_data;
  ahb_txn draining[$];
  int ahb_wait = 0;
  longint counter_lower_history[COUNTERS];

  // figures
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  int window_beats = 0;
  int window_rows = 0;

  // failure and pass
  logic failed = 1'b0;
  logic trace = 1'b0;

  // synchronizers in the design that may resolve one edge late
  logic sync_late = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR core cycle %0d hclk cycle %0d time %0t: %s", core_cycle, hclk_cycle, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // random helpers
  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : ($urandom % limit);
  endfunction

  function automatic logic [31:0] random_word();
    case (random_below(12))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'h7FFF_FFFF;
      3: return 32'h8000_0000;
      4: return 32'h0000_0001;
      5: return 32'h8000_0001;
      6: return {28'h0, 4'(random_below(16))};
      7: return -{28'h0, 4'(random_below(16))};
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [10:0] address_of(int bank, int bank_row, int word);
    return 11'(((bank_row * NUM_BANKS + bank) * 2) + word);
  endfunction

  // an alias of a word, where the capacity leaves room for one
  function automatic logic [10:0] alias_of(logic [10:0] addr);
    int choices[$];
    for (int alias_addr = int'(addr) % CAPACITY; alias_addr < 2048; alias_addr += CAPACITY) choices.push_back(alias_addr);
    return 11'(choices[random_below(choices.size())]);
  endfunction

  function automatic beat_t blank_beat(logic [2:0] opcode);
    beat_t beat;
    beat.opcode = opcode;
    beat.tag = 6'($urandom);
    beat.lane_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat.addr[lane] = 11'($urandom);
      beat.data[lane] = $urandom;
    end
    return beat;
  endfunction

  function automatic void set_lane(ref beat_t beat, input int lane, input logic [10:0] addr, input logic [31:0] data);
    beat.lane_valid[lane] = 1'b1;
    beat.addr[lane] = addr;
    beat.data[lane] = data;
  endfunction

  // clocks
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) clk_core = 1'b1;
      #(core_high_ps * 1ps) clk_core = 1'b0;
      sample_core();
    end
  end

  initial begin
    #1ps;
    #(hclk_offset_ps * 1ps);
    forever begin
      #1ns hclk = 1'b1;
      #1ns hclk = 1'b0;
      sample_fabric();
    end
  end

  // Ports are sampled half a cycle before each edge, from the clock's own process, because the simulator was
  // seen to skip an always @(negedge hclk) block in a time step in which rst_core_n fell as well.
  function automatic void sample_core();
    sample_req_valid = req_valid;
    sample_req_ready = req_ready;
    sample_ret_valid = ret_valid;
    sample_ret_credit = ret_credit;
    sample_beat.opcode = req_opcode;
    sample_beat.tag = req_tag;
    sample_beat.lane_valid = req_lane_valid;
    sample_beat.addr = req_lane_addr;
    sample_beat.data = req_lane_data;
    sample_ret_tag = ret_tag;
    sample_ret_lane_valid = ret_lane_valid;
    sample_ret_lane_data = ret_lane_data;
  endfunction

  function automatic void sample_fabric();
    sample_hreadyout = hreadyout;
    sample_hready = hready;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
  endfunction

  // core edge: returns, acceptance, timing, credits
  always @(posedge clk_core) begin
    core_cycle++;
    core_rise_time = $realtime;
    core_edge();
  end

  function automatic logic in_core_reset_window();
    return core_reset_active || (core_cycle <= core_reset_rise_cycle + 4);
  endfunction

  function automatic void core_edge();
    beat_record accepted;
    logic accept;
    logic hold;
    logic delayed_credit;
    logic certain_stall;
    logic expected_ready;

    // the reset holds both handshakes low once it has acted
    if (core_reset_active && core_cycle > core_reset_fall_cycle + 5) begin
      if (sample_req_ready) fail("req_ready high while the core reset acts");
      if (sample_ret_valid) fail("ret_valid high while the core reset acts");
    end
    if (!core_reset_active && core_cycle <= core_reset_rise_cycle + 4 && core_reset_rise_cycle > 0) begin
      if (sample_req_ready) fail("req_ready high before the core leaves reset");
      if (sample_ret_valid) fail("ret_valid high before the core leaves reset");
    end

    // return beat
    // before the reset has acted, and with nothing accepted, a return beat is left from the start state
    if (sample_ret_valid && !(core_reset_active && (core_cycle > core_reset_fall_cycle + 5 || in_flight.size() == 0)))
      check_return();

    // hold from the beat in D
    hold = 1'b0;
    if (dispatch != null) hold = dispatch_issue < dispatch.outcome.cycles - 1;

    // request beat
    accept = sample_req_valid && sample_req_ready;
    accepted = null;
    if (accept) accepted = accept_beat(hold);

    // front stages, D and the issue that ends each beat
    if (hold) begin
      dispatch_issue++;
      hold_cycles++;
      foreach (in_flight[i]) in_flight[i].held = 1'b1;
    end else begin
      if (dispatch != null) dispatch.return_cycle = core_cycle + ISSUE_TO_RETURN;
      dispatch = front[FRONT_STAGES-1];
      dispatch_issue = 0;
      for (int stage = FRONT_STAGES - 1; stage > 0; stage--) front[stage] = front[stage-1];
      front[0] = accepted;
    end

    // missing returns
    if (in_flight.size() > 0 && !core_reset_active) begin
      if (in_flight[0].return_cycle >= 0 && in_flight[0].return_cycle < core_cycle)
        fail($sformatf("beat %0d (tag %0d) not returned at cycle %0d", in_flight[0].index, in_flight[0].beat.tag,
                       in_flight[0].return_cycle));
      if (core_cycle > in_flight[0].accept_cycle + LONGEST_LATENCY)
        fail($sformatf("beat %0d not returned within %0d cycles", in_flight[0].index, LONGEST_LATENCY));
    end

    // credits, four edges late
    delayed_credit = credit_pipe[CREDIT_DELAY-1];
    credit_pipe = {credit_pipe[CREDIT_DELAY-2:0], sample_ret_credit && !core_reset_active};
    if (sample_ret_credit && core_reset_active) fail("the receiver returned a credit during the core reset");
    if (sample_ret_credit) credits_sampled++;
    if (!core_reset_active) begin
      expected_ready = ready_check_enabled && core_cycle > ready_check_after && model.core_enable &&
                       credit_count > 0 && !hold;
      if (core_cycle > ready_check_after && ready_check_enabled && sample_req_ready != expected_ready)
        fail($sformatf("req_ready %0b, expected %0b (credits %0d, hold %0b, enable %0b)", sample_req_ready,
                       expected_ready, credit_count, hold, model.core_enable));
      certain_stall = sample_req_valid && core_cycle > ready_check_after && model.core_enable && !hold &&
                      credit_count == 0;
      model.count_stall(certain_stall && model.core_count_enable,
                        sample_req_valid && !accept && (model.core_count_enable || core_cycle <= ready_check_after));
      if (credit_count + (delayed_credit ? 1 : 0) - (accept ? 1 : 0) > CREDIT_LIMIT) begin
        model.credit_overflow = 1'b1;
        overflow_change_time = $realtime;
      end else begin
        credit_count = credit_count + (delayed_credit ? 1 : 0) - (accept ? 1 : 0);
      end
    end

    // hresetn closes admission in the core a few edges after it falls
    if (fabric_mode_reset_pending && core_cycle > fabric_reset_fall_cycle + 6) begin
      fabric_mode_reset_pending = 1'b0;
      model.apply_mode(2'b00, OPMAP_RESET);
    end

    // figure window
    if (accepted != null) begin
      if (core_cycle >= window_start_cycle && core_cycle < window_end_cycle) begin
        window_beats++;
        window_rows += accepted.outcome.rows;
      end
    end

    if (in_flight.size() > 0) begin
      if (busy_since_cycle < 0) busy_since_cycle = core_cycle;
    end else begin
      busy_since_cycle = -1;
    end
  endfunction

  function automatic beat_record accept_beat(logic hold);
    beat_record record;
    logic grace;
    grace = core_cycle <= grace_until_cycle;
    if (hold) fail("beat accepted while the front stages hold");
    if (core_reset_active && core_cycle > core_reset_fall_cycle + 5) fail("beat accepted during the core reset");

    // a draining command lies before this beat once the pipeline has emptied
    while (draining.size() > 0 && in_flight.size() == 0 && draining[0].start_cycle < core_cycle) place(draining.pop_front());

    if (!model.core_enable && !grace) fail("beat accepted while ENABLE is clear in the core");
    if (credit_count < 1 && !core_reset_active) fail("beat accepted without a credit");

    record = new();
    record.beat = sample_beat;
    record.outcome = model.execute(sample_beat);
    record.accept_cycle = core_cycle;
    record.accept_time = core_rise_time;
    record.return_cycle = -1;
    record.held = record.outcome.cycles > 1;
    record.index = beats_accepted;
    if (grace) begin
      record.counted = 1'b0;
      model.count_upper[COUNT_BEATS] += 1;
      model.count_upper[COUNT_LANES] += record.outcome.lanes;
      model.count_upper[COUNT_ROW_UPDATES] += record.outcome.rows;
      model.count_upper[COUNT_CONFLICT_CYCLES] += record.outcome.cycles - 1;
    end else begin
      record.counted = model.core_count_enable;
      model.count_accept(record.outcome);
    end
    in_flight.push_back(record);
    if (trace) begin
      $display("[%0t] accept %0d at %0d: %s tag %0d valid %02h k %0d", $realtime, beats_accepted, core_cycle,
               acu_model::op_name(record.outcome.op), sample_beat.tag, sample_beat.lane_valid, record.outcome.cycles);
      for (int lane = 0; lane < LANES; lane++)
        $display("    lane %0d addr %0d data %08h -> %08h", lane, sample_beat.addr[lane], sample_beat.data[lane],
                 record.outcome.data[lane]);
    end
    beats_accepted++;
    last_accept_cycle = core_cycle;
    last_activity_cycle = core_cycle;
    return record;
  endfunction

  function automatic void check_return();
    beat_record record;
    int latency;
    if (in_flight.size() == 0) begin
      fail("return beat with no beat in flight");
      return;
    end
    record = in_flight.pop_front();
    record.return_time = core_rise_time;
    recent_returns.push_back(record);
    if (recent_returns.size() > 32) void'(recent_returns.pop_front());
    last_activity_cycle = core_cycle;
    if (sample_ret_tag !== record.outcome.tag)
      fail($sformatf("beat %0d: ret_tag %0d, expected %0d", record.index, sample_ret_tag, record.outcome.tag));
    if (sample_ret_lane_valid !== record.outcome.lane_valid)
      fail($sformatf("beat %0d: ret_lane_valid %02h, expected %02h", record.index, sample_ret_lane_valid,
                     record.outcome.lane_valid));
    for (int lane = 0; lane < LANES; lane++) begin
      if (!failed && !record.outcome.unknown[lane] && sample_ret_lane_data[32*lane+:32] !== record.outcome.data[lane]) begin
        for (int other = 0; other < LANES; other++)
          $display("  lane %0d valid %0b addr %4d operand %08h returned %08h expected %08h", other,
                   record.beat.lane_valid[other], record.beat.addr[other], record.beat.data[other],
                   sample_ret_lane_data[32*other+:32], record.outcome.data[other]);
        fail($sformatf("beat %0d (%s, tag %0d, accepted at %0d, k = %0d) lane %0d: data %08h, expected %08h",
                       record.index, acu_model::op_name(record.outcome.op), record.outcome.tag, record.accept_cycle,
                       record.outcome.cycles, lane, sample_ret_lane_data[32*lane+:32], record.outcome.data[lane]));
      end
    end
    if (record.return_cycle != core_cycle)
      fail($sformatf("beat %0d returned at cycle %0d, expected %0d (accepted at %0d, k = %0d)", record.index,
                     core_cycle, record.return_cycle, record.accept_cycle, record.outcome.cycles));
    latency = int'(core_cycle - record.accept_cycle);
    if (latency > longest_latency) longest_latency = latency;
    if (!record.held && latency > uncontended_latency) uncontended_latency = latency;
    if (record.counted) model.count_return(record.outcome);
    beats_returned++;
    receiver_take();
  endfunction

  // receiver: a slot per credit, freed after its own delay
  function automatic void receiver_take();
    receiver_occupancy++;
    if (receiver_occupancy > receiver_slots && !receiver_hold)
      fail($sformatf("the receiver holds %0d beats in %0d slots", receiver_occupancy, receiver_slots));
    if (!receiver_hold) receiver_free_cycle.push_back(core_cycle + receiver_delay);
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #100ps;
      receiver_step();
    end
  end

  function automatic void receiver_step();
    if (core_release_request) begin
      core_release_request = 1'b0;
      rst_core_n = 1'b1;
      core_release();
      receiver_occupancy = 0;
      receiver_free_cycle.delete();
      receiver_pending = receiver_slots;
    end
    while (receiver_free_cycle.size() > 0 && receiver_free_cycle[0] <= core_cycle) begin
      void'(receiver_free_cycle.pop_front());
      receiver_occupancy--;
      receiver_pending++;
    end
    if (rst_core_n && receiver_pending > 0) begin
      ret_credit = 1'b1;
      receiver_pending--;
    end else begin
      ret_credit = 1'b0;
    end
  endfunction

  // driver of the request link
  function automatic logic may_present();
    if (!rst_core_n) return 1'b0;
    if (in_flight.size() == 0 && draining.size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #150ps;
      driver_step();
    end
  end

  function automatic void driver_step();
    if (offer_presented && last_accept_cycle == core_cycle) begin
      offer_current = null;
      offer_presented = 1'b0;
    end
    if (!rst_core_n) offer_presented = 1'b0;
    if (offer_current == null) begin
      if (offer_queue.size() > 0) begin
        offer_current = offer_queue.pop_front();
        offer_gap = offer_current.gap;
      end
    end
    if (offer_current != null) begin
      if (!offer_presented) begin
        if (offer_gap > 0) offer_gap--;
        else if (may_present()) offer_presented = 1'b1;
      end
    end
    if (offer_presented) begin
      req_valid = 1'b1;
      req_opcode = offer_current.beat.opcode;
      req_tag = offer_current.beat.tag;
      req_lane_valid = offer_current.beat.lane_valid;
      req_lane_addr = offer_current.beat.addr;
      req_lane_data = offer_current.beat.data;
    end else begin
      req_valid = 1'b0;
      req_opcode = 3'($urandom);
      req_tag = 6'($urandom);
      req_lane_valid = 8'($urandom);
      req_lane_addr = {$urandom, $urandom, $urandom};
      req_lane_data = {8{$urandom}};
    end
  endfunction

  task automatic offer(beat_t beat, int gap = 0);
    offer_item item;
    if (protect_word0)
      for (int lane = 0; lane < LANES; lane++) if (int'(beat.addr[lane]) % CAPACITY == 0) beat.addr[lane] = 11'd1;
    item = new();
    item.beat = beat;
    item.gap = gap;
    offer_queue.push_back(item);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic logic offer_current_busy();
    return offer_current != null;
  endfunction

  function automatic logic traffic_pending();
    if (offer_current != null) return 1'b1;
    return offer_queue.size() > 0 || in_flight.size() > 0;
  endfunction

  // every offered beat accepted and returned
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (traffic_pending()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain: %0d offered, %0d in flight", offer_queue.size(), in_flight.size()));
    end
    wait_core(2);
  endtask

  task automatic offers_taken(int limit = 20000);
    int waited;
    waited = 0;
    while (offer_queue.size() > 0 || offer_current_busy()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fail("offered beats were not accepted");
    end
  endtask

  // resets
  function automatic void core_release();
    beat_record record;
    core_reset_active = 1'b0;
    core_reset_rise_cycle = core_cycle;
    core_reset_rise_time = $realtime;
    while (in_flight.size() > 0) begin
      record = in_flight.pop_front();
      dropped.push_back(record);
      beats_dropped++;
    end
    foreach (front[stage]) front[stage] = null;
    dispatch = null;
    dispatch_issue = 0;
    credit_count = 0;
    credit_pipe = '0;
    model.core_reset();
    overflow_known = 1'b1;
    overflow_change_time = $realtime;
    model.apply_mode(model.ctrl, model.opmap);
    ready_check_after = core_cycle + 150;
    grace_until_cycle = core_cycle;
    if (first_beat_after_reset) offer_first_beat();
  endfunction

  // a beat offered in the first cycle after release, clear of every word that the reset left open
  function automatic void offer_first_beat();
    offer_item item;
    int avoid[$];
    int word;
    foreach (dropped[i]) for (int w = 0; w < dropped[i].outcome.words; w++) avoid.push_back(dropped[i].outcome.word_index[w]);
    foreach (cut_write_word[i]) avoid.push_back(cut_write_word[i]);
    if (protect_word0) avoid.push_back(0);
    if (ahb_data != null) begin
      if (ahb_data.started && ahb_data.access.command == COMMAND_WINDOW_WRITE)
        avoid.push_back(model.reduce(ahb_data.access.window_addr));
    end
    item = new();
    item.gap = 0;
    item.beat = blank_beat(3'(random_below(8)));
    item.beat.lane_valid = 8'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      do word = random_below(CAPACITY);
      while (word inside {avoid});
      item.beat.addr[lane] = 11'(word);
    end
    offer_queue.push_front(item);
  endfunction

  // asserted half a cycle away from any core edge
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(150ps + random_below(core_high_ps - 150) * 1ps);
    rst_core_n = 1'b0;
    if (trace) note("rst_core_n falls");
    req_valid = 1'b0;
    ret_credit = 1'b0;
    offer_queue.delete();
    offer_current = null;
    core_reset_active = 1'b1;
    core_reset_fall_cycle = core_cycle;
    core_reset_fall_time = $realtime;
    grace_until_cycle = core_cycle + 5;
    ready_check_after = 1 << 30;
    offer_presented = 1'b0;
    draining.delete();
  endtask

  task automatic core_reset_release();
    while ($realtime < core_reset_fall_time + RESET_HCLK_CYCLES * 2ns) @(posedge clk_core);
    core_release_request = 1'b1;
    while (core_release_request) @(posedge clk_core);
  endtask

  task automatic fabric_reset_assert();
    while ($realtime - hclk_rise_time < 300ps || $realtime - hclk_rise_time > 1700ps) #50ps;
    hresetn = 1'b0;
    if (trace) note("hresetn falls");
    fabric_reset_active = 1'b1;
    fabric_reset_fall_cycle = core_cycle;
    fabric_reset_fall_time = $realtime;
    if (core_cycle + 6 > grace_until_cycle) grace_until_cycle = core_cycle + 6;
    fabric_mode_reset_pending = 1'b1;
    ready_check_after = 1 << 30;
    model.fabric_reset();
    foreach (in_flight[i]) in_flight[i].counted = 1'b0;
    model.counter_unknown(COUNT_ROW_UPDATES);
    model.counter_unknown(COUNT_CONFLICT_CYCLES);
    model.counter_unknown(COUNT_CREDIT_STALL_CYCLES);
  endtask

  task automatic fabric_reset_release();
    while ($realtime < fabric_reset_fall_time + RESET_HCLK_CYCLES * 2ns) @(posedge hclk);
    fabric_release_request = 1'b1;
    while (fabric_release_request) @(posedge hclk);
  endtask

  // AHB-Lite master, pipelined, one transfer in each phase
  initial begin
    forever begin
      @(posedge hclk);
      hclk_cycle++;
      hclk_rise_time = $realtime;
      ahb_edge();
      #200ps;
      ahb_drive();
    end
  end

  // the next address phase and the data of the current one
  function automatic void ahb_drive();
    if (fabric_release_request) begin
      fabric_release_request = 1'b0;
      hresetn = 1'b1;
      fabric_reset_active = 1'b0;
      fabric_reset_rise_time = $realtime;
      model.fabric_reset();
    end
    if (ahb_address == null) begin
      if (hresetn && ahb_queue.size() > 0) begin
        // nested, because this simulator miscompiled the null test joined with hresetn by &&
      if (ahb_data == null) ahb_address = ahb_queue.pop_front();
        else if (!ahb_data.error_first) ahb_address = ahb_queue.pop_front();
      end
    end
    if (ahb_address != null) begin
      hsel = ahb_address.select;
      haddr = ahb_address.addr;
      htrans = ahb_address.trans;
      hwrite = ahb_address.write;
      hsize = ahb_address.size;
    end else begin
      hsel = 1'b0;
      haddr = 12'($urandom);
      htrans = 2'b00;
      hwrite = 1'($urandom);
      hsize = 3'd2;
    end
    hwdata = $urandom;
    if (ahb_data != null) begin
      if (ahb_data.write) hwdata = ahb_data.wdata;
    end

    // the other slave's data phase, stretched by its wait states
    other_owner = 1'b0;
    other_ready = 1'b1;
    if (ahb_data != null) begin
      if (other_slave(ahb_data)) begin
        other_owner = 1'b1;
        if (ahb_wait < ahb_data.waits) other_ready = 1'b0;
      end
    end
  endfunction

  // a transfer on the bus for a slave other than the ACU
  function automatic logic other_slave(ahb_txn txn);
    return !txn.select && txn.trans[1];
  endfunction

  function automatic void cut_txn(ahb_txn txn);
    txn.cut = 1'b1;
    txn.done = 1'b1;
    txn.end_time = $realtime;
    if (txn.started && txn.access.command == COMMAND_WINDOW_WRITE && !txn.placed) begin
      cut_write_word.push_back(model.reduce(txn.access.window_addr));
      cut_write_data.push_back(txn.wdata);
    end
    if (txn.started && txn.access.command == COMMAND_COUNTER_CLEAR)
      foreach (model.count_lower[c]) model.counter_unknown(c);
    if (txn.started && txn.access.command == COMMAND_STATUS_CLEAR) overflow_known = 1'b0;
  endfunction

  function automatic void ahb_edge();
    if (!hresetn) begin
      if (hclk_cycle > 1 && realtime'($realtime - fabric_reset_fall_time) > 2.5ns && sample_hreadyout !== 1'b1)
        fail($sformatf("hreadyout low during hresetn, which fell at %0t", fabric_reset_fall_time));
      if (ahb_data != null) cut_txn(ahb_data);
      if (ahb_address != null) cut_txn(ahb_address);
      ahb_data = null;
      ahb_address = null;
      while (ahb_queue.size() > 0 && ahb_queue[0].submit_time < fabric_reset_fall_time) cut_txn(ahb_queue.pop_front());
      draining.delete();
      ahb_wait = 0;
      return;
    end
    if (ahb_data != null && other_slave(ahb_data)) begin
      // the ACU answers a cycle with hsel low with a zero-wait OKAY, however long the other slave waits
      if (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0)
        fail($sformatf("hreadyout %0b hresp %0b while another slave holds the data phase", sample_hreadyout, sample_hresp));
    end
    if (sample_hready) begin
      if (ahb_data != null) begin
        if (sample_hresp && !ahb_data.error_first) fail($sformatf("ERROR response of one cycle at %03h", ahb_data.addr));
        ahb_data.error = sample_hresp;
        ahb_data.rdata = sample_hrdata;
        ahb_complete(ahb_data);
        ahb_data = null;
      end else if (sample_hresp) begin
        fail("hresp high with no transfer");
      end
      ahb_wait = 0;
      if (ahb_address != null) begin
        ahb_data = ahb_address;
        ahb_address = null;
        ahb_start(ahb_data);
      end
    end else if (ahb_data != null && other_slave(ahb_data)) begin
      ahb_wait++;
    end else begin
      if (ahb_data == null) fail("hreadyout low with no transfer in its data phase");
      ahb_wait++;
      if (ahb_wait > LONGEST_WAIT_HCLK)
        fail($sformatf("transfer at %03h waited more than %0d hclk cycles", ahb_data.addr, LONGEST_WAIT_HCLK));
      if (ahb_data.error_first) fail("ERROR response longer than two cycles");
      if (sample_hresp) begin
        ahb_data.error_first = 1'b1;
        if (ahb_address != null) begin
          ahb_queue.push_front(ahb_address);
          ahb_address = null;
        end
      end
    end
  endfunction

  // address phase taken
  function automatic void ahb_start(ahb_txn txn);
    logic [1:0] new_ctrl;
    logic [31:0] new_opmap;
    txn.started = 1'b1;
    txn.start_cycle = core_cycle;
    txn.start_hclk = hclk_cycle;
    txn.start_time = $realtime;
    txn.beats_at_start = beats_accepted;
    txn.busy_at_start = in_flight.size() > 0;
    if (!txn.select || !txn.trans[1]) begin
      txn.access = model.decode(1'b0, 12'h018, 3'd2, '0);
      txn.access.error = 1'b0;
      txn.access.command = COMMAND_NONE;
      txn.access.fabric_read = 1'b0;
      return;
    end
    txn.access = model.decode(txn.write, txn.addr, txn.size, txn.wdata);
    foreach (counter_lower_history[c]) txn.counter_lower[c] = model.count_lower[c];
    if (txn.access.command == COMMAND_NONE) return;
    new_ctrl = (txn.addr == REG_CTRL) ? txn.wdata[1:0] : model.ctrl;
    new_opmap = (txn.addr == REG_OPMAP) ? txn.wdata : model.opmap;
    txn.mode_ctrl = new_ctrl;
    txn.mode_opmap = new_opmap;
    if (txn.access.drains) begin
      draining.push_back(txn);
      ready_check_after = 1 << 30;
    end
  endfunction

  // a draining command takes effect at one point between beats
  function automatic void place(ahb_txn txn);
    txn.placed = 1'b1;
    case (txn.access.command)
      COMMAND_MODE: model.apply_mode(txn.mode_ctrl, txn.mode_opmap);
      COMMAND_WINDOW_READ: begin
        txn.window_word = model.reduce(txn.access.window_addr);
        txn.expected_read = model.memory[txn.window_word];
        txn.expected_known = model.known[txn.window_word];
      end
      COMMAND_WINDOW_WRITE: model.window_write(txn.access.window_addr, txn.wdata);
      default: ;
    endcase
  endfunction

  function automatic logic core_reset_near(ahb_txn txn);
    if (core_reset_active) return 1'b1;
    if (core_reset_fall_time > txn.start_time - 1ns) return 1'b1;
    if (core_reset_rise_time + 40ns > txn.start_time) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic core_reset_certain(ahb_txn txn);
    return core_reset_active && txn.start_time > core_reset_fall_time + 20ns;
  endfunction

  function automatic void ahb_complete(ahb_txn txn);
    logic either;
    logic [31:0] expected;
    int index;
    txn.done = 1'b1;
    txn.end_cycle = core_cycle;
    txn.end_time = $realtime;
    if (trace)
      $display("[%0t] ahb %s %03h size %0d trans %0d sel %0b wdata %08h rdata %08h %s, cycles %0d to %0d", $realtime,
               txn.write ? "write" : "read", txn.addr, txn.size, txn.trans, txn.select, txn.wdata, txn.rdata,
               txn.error ? "ERROR" : "OKAY", txn.start_cycle, core_cycle);

    // response
    if (txn.access.error) begin
      if (!txn.error) fail($sformatf("transfer at %03h (size %0d, write %0b) answered OKAY, expected ERROR", txn.addr,
                                     txn.size, txn.write));
      check_length(txn);
      return;
    end
    if (txn.access.command == COMMAND_NONE) begin
      if (txn.error) fail($sformatf("transfer at %03h answered ERROR", txn.addr));
      // a STATUS or COUNTER_CLEAR write spends one decide cycle even when it sends nothing
      if (txn.write && txn.select && txn.trans[1] && (txn.addr == REG_STATUS || txn.addr == REG_COUNTER_CLEAR)) begin
        if (hclk_cycle != txn.start_hclk + 2)
          fail($sformatf("write of %03h took %0d cycles, expected 2", txn.addr, hclk_cycle - txn.start_hclk));
      end
      else if (other_slave(txn)) begin
        if (hclk_cycle != txn.start_hclk + 1 + txn.waits)
          fail($sformatf("transfer to another slave took %0d cycles, expected %0d", hclk_cycle - txn.start_hclk,
                         1 + txn.waits));
      end
      else if (hclk_cycle != txn.start_hclk + 1) begin
        fail($sformatf("fabric transfer at %03h had wait states", txn.addr));
      end
      if (txn.write && txn.select && txn.trans[1]) model.fabric_write(txn.addr, txn.wdata);
      if (txn.access.fabric_read && txn.rdata !== txn.access.read_data)
        fail($sformatf("read of %03h gave %08h, expected %08h", txn.addr, txn.rdata, txn.access.read_data));
      if (!txn.write && txn.select && txn.trans[1] && txn.addr == REG_STATUS) check_status(txn);
      return;
    end

    // core commands
    check_length(txn);
    either = core_reset_near(txn);
    if (txn.error && !either) fail($sformatf("command at %03h answered ERROR outside a core reset", txn.addr));
    if (!txn.error && core_reset_certain(txn)) fail($sformatf("command at %03h answered OKAY during a core reset",
                                                            txn.addr));
    if (txn.write) model.fabric_write(txn.addr, txn.wdata);
    index = -1;
    foreach (draining[i]) if (draining[i] == txn) index = i;
    if (index >= 0) draining.delete(index);
    if (txn.access.drains) ready_check_after = core_cycle + 4;
    if (core_reset_active || core_cycle < core_reset_rise_cycle + 150) ready_check_after = core_reset_rise_cycle + 150;

    if (txn.error) begin
      case (txn.access.command)
        COMMAND_MODE: model.apply_mode(model.ctrl, model.opmap);
        COMMAND_WINDOW_WRITE: begin
          if (!txn.placed) begin
            cut_write_word.push_back(model.reduce(txn.access.window_addr));
            cut_write_data.push_back(txn.wdata);
          end
        end
        default: ;
      endcase
      return;
    end

    if (txn.access.drains && !txn.placed) place(txn);
    case (txn.access.command)
      COMMAND_WINDOW_READ: begin
        if (uncertain_values.exists(txn.window_word)) begin
          if (uncertain_values[txn.window_word].size() > 0 && !(txn.rdata inside {uncertain_values[txn.window_word]}))
            fail($sformatf("word %0d read %08h after a reset, which no order of its updates gives", txn.window_word,
                           txn.rdata));
          model.learn(txn.window_word, txn.rdata);
          uncertain_values.delete(txn.window_word);
        end else if (!txn.expected_known) begin
          if (!model.known[txn.window_word] && beats_accepted == txn.beats_at_start)
            model.learn(txn.window_word, txn.rdata);
        end else if (txn.rdata !== txn.expected_read) begin
          fail($sformatf("WINDOW_DATA read of word %0d gave %08h, expected %08h", txn.window_word, txn.rdata,
                         txn.expected_read));
        end
      end
      COMMAND_COUNTER_READ: begin
        if (!model.counter_matches(txn.access.counter, txn.counter_lower[txn.access.counter], txn.rdata))
          fail($sformatf("counter at %03h read %0d, expected %s", txn.addr, txn.rdata,
                         model.counter_range(txn.access.counter, txn.counter_lower[txn.access.counter])));
      end
      COMMAND_COUNTER_CLEAR: model.counter_clear(txn.counter_lower);
      COMMAND_STATUS_CLEAR: begin
        model.credit_overflow = 1'b0;
        overflow_known = 1'b1;
        overflow_change_time = $realtime;
      end
      default: ;
    endcase
  endfunction

  // data phase lengths in hclk cycles, for a command only at the nominal clocks without traffic, reload or reset
  function automatic void check_length(ahb_txn txn);
    int length;
    int low;
    int high;
    realtime last_reset;
    length = int'(hclk_cycle - txn.start_hclk);
    if (txn.access.error) begin
      low = (txn.write && txn.addr == REG_OPMAP && txn.size == 3'd2) ? 3 : 2;
      if (length != low) fail($sformatf("ERROR at %03h took %0d cycles, expected %0d", txn.addr, length, low));
      return;
    end
    if (txn.error) return;
    last_reset = core_reset_fall_time;
    if (core_reset_rise_time > last_reset) last_reset = core_reset_rise_time;
    if (fabric_reset_fall_time > last_reset) last_reset = fabric_reset_fall_time;
    if (fabric_reset_rise_time > last_reset) last_reset = fabric_reset_rise_time;
    if (period_ns < 0.934 || period_ns > 0.952) return;
    if (txn.busy_at_start || beats_accepted != txn.beats_at_start || txn.start_time < last_reset + 400ns) return;
    case (txn.access.command)
      COMMAND_MODE: begin
        low = 12;
        high = 16;
      end
      COMMAND_WINDOW_READ, COMMAND_WINDOW_WRITE: begin
        low = 13;
        high = 17;
      end
      default: begin
        low = 11;
        high = 15;
      end
    endcase
    if (length < low || length > high)
      fail($sformatf("command at %03h took %0d cycles without traffic, expected %0d to %0d", txn.addr, length, low,
                     high));
  endfunction

  // STATUS bits lag the core by up to three hclk cycles
  function automatic void check_status(ahb_txn txn);
    logic quiet_core;
    if (txn.rdata[31:3] !== '0) fail($sformatf("STATUS reserved bits set: %08h", txn.rdata));
    if (core_reset_active && txn.start_time > core_reset_fall_time + 20ns && txn.rdata[1] !== 1'b1)
      fail("STATUS.CORE_IN_RESET clear during a core reset");
    quiet_core = !core_reset_active && txn.start_time > core_reset_rise_time + 30ns;
    if (quiet_core && txn.rdata[1] !== 1'b0) fail("STATUS.CORE_IN_RESET set outside a core reset");
    if (quiet_core && overflow_known && txn.start_time > overflow_change_time + 12ns &&
        txn.rdata[2] !== model.credit_overflow)
      fail($sformatf("STATUS.CREDIT_OVERFLOW %0b, expected %0b", txn.rdata[2], model.credit_overflow));
    if (quiet_core && in_flight.size() == 0 && draining.size() == 0 &&
        core_cycle > last_activity_cycle + 20 && txn.rdata[0] !== 1'b1)
      fail("STATUS.IDLE clear with the pipeline empty");
    if (quiet_core && busy_since_cycle >= 0 && busy_since_cycle + 12 < txn.start_cycle && txn.rdata[0] !== 1'b0)
      fail("STATUS.IDLE set with beats in flight");
    if (quiet_core && txn.rdata[0] === 1'b1) check_idle_set(txn);
  endfunction

  // a data phase shows IDLE as the synchronizer's first flop took it one or two hclk edges before the address
  // phase (three when it resolves late), and the core's flag follows the pipeline one clk_core cycle late
  function automatic void check_idle_set(ahb_txn txn);
    realtime earliest;
    realtime latest;
    realtime settled;
    earliest = txn.start_time - (sync_late ? 6ns : 4ns);
    latest = txn.start_time - 2ns;
    foreach (in_flight[i]) begin
      settled = in_flight[i].accept_time + period_ns * 1ns + 100ps;
      if (settled < earliest)
        fail($sformatf("STATUS.IDLE set with beat %0d in the pipeline since %0t", in_flight[i].index,
                       in_flight[i].accept_time));
    end
    foreach (recent_returns[i]) begin
      settled = recent_returns[i].accept_time + period_ns * 1ns + 100ps;
      if (settled < earliest && latest < recent_returns[i].return_time)
        fail($sformatf("STATUS.IDLE set at %0t, while beat %0d was in the pipeline from %0t to %0t", latest,
                       recent_returns[i].index, recent_returns[i].accept_time, recent_returns[i].return_time));
    end
  endfunction

  task automatic ahb_submit(ahb_txn txn);
    txn.done = 1'b0;
    txn.cut = 1'b0;
    txn.started = 1'b0;
    txn.placed = 1'b0;
    txn.error_first = 1'b0;
    txn.submit_time = $realtime;
    ahb_queue.push_back(txn);
  endtask

  function automatic ahb_txn make_txn(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                      logic [1:0] trans = 2'b10, logic select = 1'b1);
    ahb_txn txn;
    txn = new();
    txn.write = write;
    txn.addr = addr;
    txn.wdata = wdata;
    txn.size = size;
    txn.trans = trans;
    txn.select = select;
    txn.waits = 0;
    return txn;
  endfunction

  task automatic ahb_wait_done(ahb_txn txn);
    int waited;
    waited = 0;
    while (!txn.done) begin
      @(posedge hclk);
      waited++;
      if (waited > 4 * LONGEST_WAIT_HCLK + 200)
        fail($sformatf("transfer at %03h never completed (started %0b, %0d queued, hreadyout %0b)", txn.addr,
                       txn.started, ahb_queue.size(), sample_hreadyout));
    end
  endtask

  task automatic ahb_do(ahb_txn txn);
    ahb_submit(txn);
    ahb_wait_done(txn);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output ahb_txn txn);
    txn = make_txn(1'b1, addr, data);
    ahb_do(txn);
  endtask

  task automatic ahb_read(logic [11:0] addr, output ahb_txn txn);
    txn = make_txn(1'b0, addr, '0);
    ahb_do(txn);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    ahb_txn txn;
    ahb_write(addr, data, txn);
    if (txn.cut || txn.error) fail($sformatf("write of %03h failed", addr));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    ahb_txn txn;
    ahb_read(addr, txn);
    if (txn.cut || txn.error) fail($sformatf("read of %03h failed", addr));
    data = txn.rdata;
  endtask

  task automatic set_mode(logic enable, logic count_enable);
    write_register(REG_CTRL, {30'b0, count_enable, enable});
  endtask

  task automatic set_opmap(logic [31:0] value);
    write_register(REG_OPMAP, value);
  endtask

  task automatic window_write(logic [10:0] addr, logic [31:0] data);
    write_register(REG_WINDOW_ADDR, {21'b0, addr});
    write_register(REG_WINDOW_DATA, data);
  endtask

  task automatic window_read(logic [10:0] addr, output logic [31:0] data);
    write_register(REG_WINDOW_ADDR, {21'b0, addr});
    read_register(REG_WINDOW_DATA, data);
  endtask

  task automatic clear_counters();
    write_register(REG_COUNTER_CLEAR, 32'h1);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int c = 0; c < COUNTERS; c++) read_register(REG_BEATS + 12'(4 * c), value);
  endtask

  // a reset leaves each word touched by a dropped beat or a cut write at one of the values its updates allow
  function automatic void settle_uncertain();
    logic [31:0] values[$];
    logic [31:0] next[$];
    logic [31:0] result;
    int words[$];
    int word;
    logic found;
    logic open;
    logic overflowed;
    foreach (dropped[i]) for (int w = 0; w < dropped[i].outcome.words; w++) begin
      word = dropped[i].outcome.word_index[w];
      if (!(word inside {words})) words.push_back(word);
    end
    foreach (cut_write_word[i]) if (!(cut_write_word[i] inside {words})) words.push_back(cut_write_word[i]);
    foreach (words[n]) begin
      word = words[n];
      values.delete();
      found = 1'b0;
      foreach (dropped[i]) for (int w = 0; w < dropped[i].outcome.words; w++)
        if (!found && dropped[i].outcome.word_index[w] == word) begin
          values.push_back(dropped[i].outcome.word_old[w]);
          found = 1'b1;
          open = !dropped[i].outcome.word_known[w];
        end
      if (!found) begin
        values.push_back(model.memory[word]);
        open = !model.known[word];
      end
      foreach (cut_write_word[i]) if (cut_write_word[i] == word) values.push_back(cut_write_data[i]);
      overflowed = 1'b0;
      foreach (dropped[i]) for (int w = 0; w < dropped[i].outcome.words; w++)
        if (dropped[i].outcome.word_index[w] == word) begin
          next = values;
          foreach (values[v]) begin
            result = acu_model::apply(dropped[i].outcome.op, values[v], dropped[i].outcome.word_operand[w]);
            if (!(result inside {next})) next.push_back(result);
          end
          values = next;
          if (values.size() > 256) overflowed = 1'b1;
        end
      foreach (cut_write_word[i]) if (cut_write_word[i] == word && !(cut_write_data[i] inside {values}))
        values.push_back(cut_write_data[i]);
      if (overflowed) note($sformatf("word %0d has too many possible values to check after the reset", word));
      if (overflowed || open) uncertain_values[word] = {};
      else uncertain_values[word] = values;
    end
    dropped.delete();
    cut_write_word.delete();
    cut_write_data.delete();
  endfunction

  // reads back every word that a reset left open
  task automatic resync();
    int words[$];
    logic [31:0] value;
    settle_uncertain();
    foreach (uncertain_values[word]) words.push_back(word);
    foreach (words[i]) window_read(11'(words[i]), value);
  endtask

  // beat shapes
  function automatic beat_t beat_spread(logic [2:0] opcode);
    beat_t beat;
    int banks[$];
    int bank;
    beat = blank_beat(opcode);
    for (int b = 0; b < NUM_BANKS; b++) banks.push_back(b);
    banks.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      bank = banks[lane % NUM_BANKS];
      set_lane(beat, lane, address_of(bank, random_below(128), random_below(2)), random_word());
    end
    return beat;
  endfunction

  // k rows in one bank for the first lanes, the rest spread
  function automatic beat_t beat_with_cycles(logic [2:0] opcode, int cycles);
    beat_t beat;
    int bank;
    int rows[$];
    int row;
    beat = blank_beat(opcode);
    bank = random_below(NUM_BANKS);
    while (rows.size() < cycles) begin
      row = random_below(128);
      if (!(row inside {rows})) rows.push_back(row);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < cycles) set_lane(beat, lane, address_of(bank, rows[lane], random_below(2)), random_word());
      else if (random_below(2) == 0) set_lane(beat, lane, beat.addr[random_below(cycles)], random_word());
    end
    return beat;
  endfunction

  // random lanes over a chosen set of words
  function automatic beat_t beat_random(logic [2:0] opcode, int mode);
    beat_t beat;
    int base;
    beat = blank_beat(opcode);
    base = random_below(CAPACITY);
    case (random_below(8))
      0: beat.lane_valid = 8'hFF;
      1: beat.lane_valid = 8'h00;
      2: beat.lane_valid = 8'h01 << random_below(8);
      default: beat.lane_valid = 8'($urandom);
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      case (mode)
        0: beat.addr[lane] = 11'(random_below(CAPACITY));
        1: beat.addr[lane] = 11'((base + random_below(4)) % CAPACITY);
        2: beat.addr[lane] = 11'((base + 2 * NUM_BANKS * random_below(4) + random_below(2)) % CAPACITY);
        3: beat.addr[lane] = 11'(random_below(16));
        default: beat.addr[lane] = 11'((base + random_below(64)) % CAPACITY);
      endcase
      if (random_below(4) == 0) beat.addr[lane] = alias_of(beat.addr[lane]);
      if (!beat.lane_valid[lane] && lane > 0 && random_below(2) == 0) beat.addr[lane] = beat.addr[random_below(lane)];
      beat.data[lane] = random_word();
    end
    return beat;
  endfunction

  function automatic logic [31:0] random_opmap(logic with_exchange);
    logic [31:0] value;
    for (int field = 0; field < 8; field++) value[4*field+:4] = 4'(random_below(9));
    if (with_exchange) value[4*random_below(8)+:4] = OP_XCHG;
    return value;
  endfunction

  // the SRAMs start with any contents, so every word is first written by exchange beats, eight words a beat
  task automatic initialize_memory();
    beat_t beat;
    logic [1:0] ctrl;
    logic [31:0] map;
    ctrl = model.ctrl;
    map = model.opmap;
    set_opmap(32'h8888_8888);
    write_register(REG_CTRL, 32'h1);
    ready_check_after = core_cycle + 4;
    for (int base = 0; base < CAPACITY; base += LANES) begin
      beat = blank_beat(3'(random_below(8)));
      for (int lane = 0; lane < LANES; lane++) set_lane(beat, lane, 11'(base + lane), random_word());
      offer(beat);
    end
    drain();
    set_opmap(map);
    write_register(REG_CTRL, {30'b0, ctrl});
  endtask

  // power-on: both resets for the minimum length from whatever state the design starts in
  task automatic power_on();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1'b1;
    fabric_reset_active = 1'b1;
    core_reset_fall_cycle = 0;
    core_reset_fall_time = 0;
    fabric_reset_fall_time = 0;
    fork
      core_reset_release();
      fabric_reset_release();
    join
    wait_core_running();
  endtask

  task automatic enable_traffic(logic count_enable = 1'b1);
    set_mode(1'b1, count_enable);
    ready_check_after = core_cycle + 4;
  endtask

  task automatic print_latency_figure();
    if (uncontended_latency >= 0) begin
      $display("FIGURE uncontended_latency_cycles %0d", uncontended_latency);
      if (uncontended_latency > LATENCY_BOUND)
        fail($sformatf("uncontended latency %0d cycles exceeds %0d", uncontended_latency, LATENCY_BOUND));
    end
  endtask

  // receiver settings, a larger buffer returning its new slots at once
  task automatic set_receiver(int slots, int delay);
    if (slots > receiver_slots) receiver_pending += slots - receiver_slots;
    receiver_slots = slots;
    receiver_delay = delay;
  endtask

  task automatic receiver_release_hold();
    receiver_hold = 1'b0;
    repeat (receiver_occupancy) receiver_free_cycle.push_back(core_cycle + 1);
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    core_reset_release();
  endtask

  task automatic wait_ready_check();
    while (core_cycle <= ready_check_after) @(posedge clk_core);
  endtask

  // a core reset with a new receiver buffer, returned from the first cycle after release
  task automatic core_reset_with_receiver(int slots, int delay, logic hold);
    first_beat_after_reset = slots > 1 && !hold;
    core_reset_assert();
    receiver_slots = slots;
    receiver_delay = delay;
    receiver_hold = hold;
    core_reset_release();
    wait_core_running();
    wait_presented_taken();
    resync();
    first_beat_after_reset = 1'b1;
  endtask

  // a beat offered across a reset is taken before any command that drains
  task automatic wait_presented_taken();
    int waited;
    waited = 0;
    while (offer_presented && in_flight.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 500) fail("the beat offered after the reset was not accepted");
    end
  endtask

  task automatic wait_accepted(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (beats_accepted < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fail($sformatf("only %0d of %0d beats accepted", beats_accepted, count));
    end
  endtask

  task automatic test_workload();
    int first;
    set_receiver(24, 0);
    enable_traffic(1'b1);
    clear_counters();

    // eight operations through the reset map, one beat a cycle, every lane in its own bank
    for (int n = 0; n < 1400; n++) offer(beat_spread(3'(random_below(8))));
    first = beats_accepted;
    wait_accepted(first + 200);
    window_start_cycle = core_cycle + 1;
    window_end_cycle = window_start_cycle + 1000;
    while (core_cycle < window_end_cycle) @(posedge clk_core);

    // exchange reached through OPMAP, written while the beats keep coming
    for (int n = 0; n < 400; n++) offer(beat_spread(3'(random_below(8))));
    wait_accepted(beats_accepted + 100);
    set_opmap(32'h8765_4321);
    drain();
    check_counters();

    $display("FIGURE sustained_beats_per_kcycle %0d", window_beats);
    $display("FIGURE row_updates_per_kcycle %0d", window_rows);
    if (NUM_BANKS == 8) begin
      if (window_beats < 1000) fail($sformatf("sustained %0d beats in 1000 cycles", window_beats));
      if (window_rows < 8000) fail($sformatf("sustained %0d row updates in 1000 cycles", window_rows));
    end
  endtask

  // window and counter commands while beats keep coming
  task automatic commands_during_traffic(int count, int words[$]);
    ahb_txn txn;
    logic [31:0] value;
    for (int n = 0; n < count; n++) begin
      wait_core(random_below(20));
      if (offer_queue.size() == 0) break;
      case (random_below(7))
        0, 1: window_write(11'(words[random_below(words.size())]), random_word());
        2, 3: window_read(11'(words[random_below(words.size())]), value);
        4: read_register(REG_BEATS + 12'(4 * random_below(COUNTERS)), value);
        5: set_opmap(random_opmap(random_below(2) == 0));
        6: set_mode(1'b1, 1'($urandom));
      endcase
    end
  endtask

  task automatic test_random();
    int mode;
    int gap;
    int words[$];
    logic full_rate;
    logic [2:0] opcode;
    enable_traffic(1'b1);
    clear_counters();
    for (int phase = 0; phase < 10; phase++) begin
      case (random_below(4))
        0: set_receiver(receiver_slots, 3 + random_below(10));
        1: set_receiver(receiver_slots, 20 + random_below(30));
        default: set_receiver(receiver_slots, random_below(2));
      endcase
      full_rate = receiver_delay < 2 && receiver_slots >= 24;
      if (random_below(2) == 0) set_opmap(random_opmap(random_below(2) == 0));
      if (random_below(3) == 0) clear_counters();
      mode = random_below(5);
      for (int n = 0; n < 160; n++) begin
        case (random_below(20))
          0, 1, 2, 3: gap = 1 + random_below(4);
          4: gap = 5 + random_below(6);
          default: gap = 0;
        endcase
        offer(beat_random(3'(random_below(8)), mode), gap);
      end
      if (full_rate) begin
        words.delete();
        for (int n = 0; n < 8; n++) words.push_back(int'(offer_queue[random_below(offer_queue.size())].beat.addr[random_below(LANES)]));
        wait_accepted(beats_accepted + 10);
        commands_during_traffic(6, words);
      end
      drain();
      check_counters();
    end
  endtask

  // every beat on one word, one row, or one bank at a fixed distance
  task automatic hot_sequence(int pattern, int distance, int count);
    beat_t beat;
    int bank;
    int row;
    int other_row;
    logic [10:0] word_addr;
    bank = random_below(NUM_BANKS);
    row = random_below(128);
    other_row = (row + 1 + random_below(127)) % 128;
    word_addr = address_of(bank, row, random_below(2));
    for (int n = 0; n < count; n++) begin
      beat = blank_beat(3'(random_below(8)));
      case (pattern)
        0: set_lane(beat, random_below(LANES), word_addr, random_word());
        1: for (int lane = 0; lane < LANES; lane++) if (random_below(2) == 0) set_lane(beat, lane, word_addr, random_word());
        2: set_lane(beat, random_below(LANES), address_of(bank, row, random_below(2)), random_word());
        3: for (int lane = 0; lane < LANES; lane++)
             if (random_below(2) == 0) set_lane(beat, lane, address_of(bank, row, random_below(2)), random_word());
        4: set_lane(beat, random_below(LANES), address_of(bank, (n % 2 == 0) ? row : other_row, random_below(2)),
                    random_word());
        default: begin
          set_lane(beat, 0, address_of(bank, row, 0), random_word());
          set_lane(beat, 1 + random_below(7), address_of(bank, other_row, 1), random_word());
        end
      endcase
      offer(beat, (n == 0) ? 0 : distance - 1);
    end
    drain();
  endtask

  // beats that need k cycles, each followed back to back by beats that need one
  task automatic cycles_sequence(int cycles, int followers);
    offer(beat_with_cycles(3'(random_below(8)), cycles));
    for (int n = 0; n < followers; n++) offer(beat_with_cycles(3'(random_below(8)), 1));
  endtask

  task automatic test_hot_rows();
    enable_traffic(1'b1);
    clear_counters();
    for (int exchange = 0; exchange < 2; exchange++) begin
      if (exchange == 1) set_opmap(random_opmap(1'b1));
      for (int pattern = 0; pattern < 6; pattern++)
        for (int distance = 1; distance <= 3; distance++) hot_sequence(pattern, distance, 24);
    end
    set_opmap(OPMAP_RESET);
    for (int cycles = 2; cycles <= 8; cycles++) begin
      cycles_sequence(cycles, 3);
      drain();
    end
    for (int n = 0; n < 40; n++) cycles_sequence(1 + random_below(8), random_below(3));
    drain();
    check_counters();
  endtask

  task automatic test_credits();
    int first;
    int start_cycle;
    logic [31:0] value;
    enable_traffic(1'b1);
    clear_counters();

    // one credit, returned only in the first cycle after the core reset
    core_reset_with_receiver(1, 0, 1'b1);
    first = beats_accepted;
    for (int n = 0; n < 4; n++) offer(beat_random(3'(random_below(8)), 0));
    wait_accepted(first + 1);
    wait_core(80);
    if (beats_accepted != first + 1) fail($sformatf("%0d beats accepted on one credit", beats_accepted - first));
    check_counters();
    receiver_release_hold();
    drain();

    // starvation at the minimum buffer: exactly 24 beats go out
    core_reset_with_receiver(24, 0, 1'b1);
    first = beats_accepted;
    for (int n = 0; n < 40; n++) offer(beat_spread(3'(random_below(8))));
    wait_accepted(first + 24);
    wait_core(100);
    if (beats_accepted != first + 24) fail($sformatf("%0d beats accepted on 24 credits", beats_accepted - first));
    check_counters();
    receiver_release_hold();
    drain();

    // one beat a cycle at 24 credits with a receiver delay of five cycles
    set_receiver(24, 4);
    for (int n = 0; n < 700; n++) offer(beat_spread(3'(random_below(8))));
    wait_accepted(beats_accepted + 100);
    first = beats_accepted;
    start_cycle = int'(core_cycle);
    wait_core(500);
    if (NUM_BANKS == 8 && beats_accepted - first < 500)
      fail($sformatf("%0d beats in 500 cycles at 24 credits", beats_accepted - first));
    drain();
    check_counters();

    // a core reset in mid-traffic returns every slot
    for (int n = 0; n < 200; n++) offer(beat_random(3'(random_below(8)), random_below(5)));
    wait_accepted(beats_accepted + 40);
    core_reset_with_receiver(24, 0, 1'b0);
    offer_queue.delete();
    for (int n = 0; n < 300; n++) offer(beat_spread(3'(random_below(8))));
    wait_accepted(beats_accepted + 60);
    first = beats_accepted;
    wait_core(200);
    if (NUM_BANKS == 8 && beats_accepted - first < 200) fail("the rate did not recover after a core reset");
    drain();

    // no credits at all: every offered cycle is a credit stall
    core_reset_with_receiver(0, 0, 1'b0);
    wait_ready_check();
    clear_counters();
    offer(beat_random(3'(random_below(8)), 0));
    wait_core(150);
    set_receiver(1, 0);
    drain();
    check_counters();

    // the counter filled to 63 takes no more, and the drop is sticky
    wait_core(30);
    set_receiver(63, 0);
    wait_core(100);
    read_register(REG_STATUS, value);
    if (value[2]) fail("CREDIT_OVERFLOW set at 63 credits");
    receiver_pending += 1;
    wait_core(30);
    read_register(REG_STATUS, value);
    if (!value[2]) fail("CREDIT_OVERFLOW clear after the 64th credit");
    write_register(REG_STATUS, 32'h0000_0003);
    read_register(REG_STATUS, value);
    if (!value[2]) fail("CREDIT_OVERFLOW cleared by a write of 0 to bit 2");
    first = beats_accepted;
    receiver_hold = 1'b1;
    for (int n = 0; n < 70; n++) offer(beat_spread(3'(random_below(8))));
    wait_accepted(first + 63);
    wait_core(100);
    if (beats_accepted != first + 63) fail($sformatf("%0d beats accepted on 63 credits", beats_accepted - first));
    read_register(REG_STATUS, value);
    if (!value[2]) fail("CREDIT_OVERFLOW is not sticky");
    write_register(REG_STATUS, 32'h0000_0004);
    read_register(REG_STATUS, value);
    if (value[2]) fail("CREDIT_OVERFLOW not cleared by a write of 1");
    receiver_release_hold();
    drain();
    check_counters();

    // back to a normal receiver
    core_reset_with_receiver(24, 0, 1'b0);
    read_register(REG_STATUS, value);
    for (int n = 0; n < 100; n++) offer(beat_random(3'(random_below(8)), random_below(3)));
    drain();
    check_counters();
  endtask

  // the fabric has seen the core leave reset, and the reload is ahead of any command
  task automatic wait_core_running();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, value);
      tries++;
      if (tries > 50) fail("STATUS.CORE_IN_RESET stays set after the core reset");
    end while (value[1]);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] map;
    logic [10:0] addr;
    ahb_txn txn;
    ahb_txn batch[$];
    int words[$];
    logic [11:0] offsets[$];

    // reset values
    for (int offset = 0; offset <= 'h30; offset += 4) begin
      ahb_read(12'(offset), txn);
      if (offset == 'h04 && txn.rdata !== 32'h1) fail($sformatf("STATUS %08h after reset", txn.rdata));
    end
    initialize_memory();

    // every field written and read back
    for (int value_ctrl = 0; value_ctrl < 4; value_ctrl++) begin
      write_register(REG_CTRL, 32'hFFFF_FFFC | value_ctrl);
      read_register(REG_CTRL, value);
    end
    for (int n = 0; n < 6; n++) begin
      set_opmap(random_opmap(n % 2 == 0));
      read_register(REG_OPMAP, value);
    end
    for (int field = 0; field < 8; field++) begin
      map = random_opmap(1'b0);
      map[4*field+:4] = 4'(9 + random_below(7));
      ahb_write(REG_OPMAP, map, txn);
      read_register(REG_OPMAP, value);
    end
    for (int n = 0; n < 6; n++) begin
      write_register(REG_WINDOW_ADDR, $urandom);
      read_register(REG_WINDOW_ADDR, value);
    end
    write_register(REG_WINDOW_ADDR, 32'h7FF);
    read_register(REG_WINDOW_ADDR, value);
    for (int n = 0; n < 12; n++) begin
      addr = 11'(random_below(CAPACITY));
      if (n % 3 == 0) addr = alias_of(addr);
      window_write(addr, random_word());
      window_read(11'(random_below(CAPACITY)), value);
      window_read(addr, value);
    end
    write_register(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
    write_register(REG_COUNTER_CLEAR, 32'h1);
    read_register(REG_COUNTER_CLEAR, value);
    write_register(REG_STATUS, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFB);
    write_register(REG_STATUS, 32'h4);
    read_register(REG_STATUS, value);

    // errors: sizes, alignment, unmapped offsets, read-only registers, and no effect from any of them
    offsets = {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    foreach (offsets[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_do(make_txn(1'b1, offsets[i], $urandom, 3'(size)));
        ahb_do(make_txn(1'b0, offsets[i], '0, 3'(size)));
      end
      for (int low = 1; low < 4; low++) begin
        ahb_do(make_txn(1'b1, offsets[i] | 12'(low), $urandom));
        ahb_do(make_txn(1'b0, offsets[i] | 12'(low), '0));
      end
    end
    offsets = {12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    for (int n = 0; n < 4; n++) offsets.push_back(12'h040 + 12'(4 * random_below(1000)));
    foreach (offsets[i]) begin
      ahb_do(make_txn(1'b1, offsets[i], $urandom));
      ahb_do(make_txn(1'b0, offsets[i], '0));
    end
    for (int c = 0; c < COUNTERS; c++) ahb_do(make_txn(1'b1, REG_BEATS + 12'(4 * c), $urandom));
    offsets = {REG_CTRL, REG_OPMAP, REG_WINDOW_ADDR};
    foreach (offsets[i]) read_register(offsets[i], value);

    // transfers that the slave must not take
    ahb_do(make_txn(1'b1, REG_CTRL, 32'h3, 3'd2, 2'b10, 1'b0));
    ahb_do(make_txn(1'b1, REG_WINDOW_ADDR, 32'h155, 3'd2, 2'b00, 1'b1));
    ahb_do(make_txn(1'b1, REG_WINDOW_ADDR, 32'h2AA, 3'd2, 2'b01, 1'b1));
    read_register(REG_CTRL, value);
    read_register(REG_WINDOW_ADDR, value);
    ahb_do(make_txn(1'b1, REG_WINDOW_ADDR, 32'h0AB, 3'd2, 2'b11, 1'b1));
    ahb_do(make_txn(1'b0, REG_WINDOW_ADDR, '0, 3'd2, 2'b11, 1'b1));

    // back-to-back transfers of every kind
    for (int n = 0; n < 40; n++) begin
      case (random_below(10))
        0: txn = make_txn(1'b1, REG_WINDOW_ADDR, $urandom);
        1: txn = make_txn(1'b1, REG_WINDOW_DATA, random_word());
        2: txn = make_txn(1'b0, REG_WINDOW_DATA, '0);
        3: txn = make_txn(1'b0, 12'(4 * random_below(16)), '0);
        4: txn = make_txn(1'b1, REG_OPMAP, (random_below(3) == 0) ? $urandom : random_opmap(1'b1));
        5: txn = make_txn(1'b1, REG_CTRL, $urandom);
        6: txn = make_txn(1'b0, 12'(4 * random_below(16)), '0, 3'(random_below(4)));
        7: txn = make_txn(1'b1, REG_COUNTER_CLEAR, $urandom);
        8: txn = make_txn(1'b1, REG_STATUS, $urandom);
        default: txn = make_txn(1'b0, REG_BEATS + 12'(4 * random_below(COUNTERS)), '0);
      endcase
      ahb_submit(txn);
      batch.push_back(txn);
    end
    foreach (batch[i]) ahb_wait_done(batch[i]);

    // transfers to other slaves, stretched by their wait states, between transfers of every kind; the
    // ACU's address phase waits on the bus while hready is low, with another transfer's hwdata driven
    batch.delete();
    for (int n = 0; n < 120; n++) begin
      if (random_below(2) == 0) begin
        txn = make_txn(1'($urandom), 12'($urandom) & 12'hFFC, $urandom, 3'd2, 2'(2 + random_below(2)), 1'b0);
        txn.waits = random_below(6);
      end else begin
        case (random_below(10))
          0, 1: txn = make_txn(1'b1, REG_WINDOW_ADDR, $urandom);
          2: txn = make_txn(1'b0, 12'(4 * random_below(6)), '0);
          3: txn = make_txn(1'b1, REG_CTRL, $urandom);
          4: txn = make_txn(1'b1, REG_OPMAP, random_opmap(1'b1));
          5: txn = make_txn(1'b1, REG_WINDOW_DATA, random_word());
          6: txn = make_txn(1'b0, REG_WINDOW_DATA, '0);
          7: txn = make_txn(1'b0, REG_BEATS + 12'(4 * random_below(COUNTERS)), '0);
          8: txn = make_txn(1'b1, 12'(4 * random_below(16)), $urandom, 3'(random_below(2)));
          default: txn = make_txn(1'b0, REG_STATUS, '0);
        endcase
      end
      ahb_submit(txn);
      batch.push_back(txn);
    end
    foreach (batch[i]) ahb_wait_done(batch[i]);
    offsets = {REG_CTRL, REG_OPMAP, REG_WINDOW_ADDR};
    foreach (offsets[i]) read_register(offsets[i], value);

    // exchange and every other operation reached through OPMAP
    enable_traffic(1'b1);
    for (int op = 0; op <= 8; op++) begin
      map = random_opmap(1'b0);
      map[4*(op%8)+:4] = 4'(op);
      set_opmap(map);
      for (int n = 0; n < 12; n++) offer(beat_random(3'(op % 8), random_below(4)));
      drain();
    end
    set_opmap(OPMAP_RESET);

    // counters: counting, frozen, cleared, and read during traffic
    set_mode(1'b1, 1'b1);
    clear_counters();
    for (int n = 0; n < 60; n++) offer(beat_random(3'(random_below(8)), random_below(5)), random_below(3));
    drain();
    check_counters();
    set_mode(1'b1, 1'b0);
    for (int n = 0; n < 30; n++) offer(beat_random(3'(random_below(8)), random_below(5)));
    drain();
    check_counters();
    set_mode(1'b1, 1'b1);
    for (int n = 0; n < 200; n++) offer(beat_random(3'(random_below(8)), random_below(5)), random_below(2));
    wait_accepted(beats_accepted + 20);
    check_counters();
    read_register(REG_STATUS, value);
    clear_counters();
    check_counters();
    drain();
    check_counters();

    // window accesses and mode writes between beats
    words.delete();
    for (int n = 0; n < 6; n++) words.push_back(random_below(CAPACITY));
    for (int n = 0; n < 400; n++) begin
      beat_t beat;
      beat = blank_beat(3'(random_below(8)));
      for (int lane = 0; lane < LANES; lane++) if (random_below(2) == 0)
        set_lane(beat, lane, 11'(words[random_below(words.size())]), random_word());
      offer(beat, random_below(3));
    end
    wait_accepted(beats_accepted + 20);
    commands_during_traffic(16, words);
    drain();
    set_opmap(OPMAP_RESET);

    // ENABLE cleared during traffic closes admission after the earlier beats
    for (int n = 0; n < 100; n++) offer(beat_random(3'(random_below(8)), random_below(5)));
    wait_accepted(beats_accepted + 20);
    set_mode(1'b0, 1'b1);
    wait_core(200);
    if (offer_queue.size() == 0) fail("every beat was taken with ENABLE clear");
    window_write(11'(random_below(CAPACITY)), random_word());
    window_read(11'(random_below(CAPACITY)), value);
    set_mode(1'b1, 1'b1);
    drain();
    check_counters();

    // STATUS read in every hclk cycle while a lone beat passes, one with no active lane among them
    for (int n = 0; n < 12; n++) begin
      beat_t beat;
      batch.delete();
      for (int read = 0; read < 24; read++) begin
        txn = make_txn(1'b0, REG_STATUS, '0);
        ahb_submit(txn);
        batch.push_back(txn);
      end
      wait_hclk(2 + random_below(3));
      case (n % 4)
        0: beat = blank_beat(3'(random_below(8)));
        1: begin
          beat = blank_beat(3'(random_below(8)));
          set_lane(beat, random_below(LANES), 11'(random_below(CAPACITY)), random_word());
        end
        2: beat = beat_spread(3'(random_below(8)));
        default: beat = beat_with_cycles(3'(random_below(8)), 2 + random_below(3));
      endcase
      offer(beat);
      foreach (batch[i]) ahb_wait_done(batch[i]);
      drain();
    end
  endtask

  // resets of the kind chosen for the run
  logic reset_core;
  logic reset_fabric;

  task automatic reset_assert();
    if (reset_core && reset_fabric) begin
      if (random_below(2) == 0) begin
        core_reset_assert();
        #(random_below(3000) * 1ps);
        fabric_reset_assert();
      end else begin
        fabric_reset_assert();
        #(random_below(3000) * 1ps);
        core_reset_assert();
      end
    end else if (reset_core) begin
      core_reset_assert();
    end else begin
      fabric_reset_assert();
    end
  endtask

  // both ports taken up in the first cycle after release
  task automatic reset_release(ahb_txn first);
    if (first != null) ahb_submit(first);
    fork
      if (reset_core) core_reset_release();
      if (reset_fabric) fabric_reset_release();
    join
  endtask

  // recovery after a reset: the word updates left open are read back, and admission reopens
  task automatic reset_recover();
    logic [31:0] value;
    if (reset_core) begin
      wait_core_running();
      if (!reset_fabric) wait_presented_taken();
    end
    resync();
    if (reset_fabric) begin
      set_opmap(OPMAP_RESET);
      enable_traffic(1'b1);
    end
    clear_counters();
    drain();
    wait_core(30);
    read_register(REG_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS %08h after the reset", value));
  endtask

  task automatic check_canary(logic [31:0] canary);
    logic [31:0] value;
    window_read(11'h000, value);
    if (value !== canary) fail($sformatf("word 0 changed to %08h by a reset", value));
  endtask

  task automatic random_activity(int beats);
    for (int n = 0; n < beats; n++) offer(beat_random(3'(random_below(8)), random_below(5)), random_below(3));
  endtask

  task automatic test_resets();
    ahb_txn txn;
    ahb_txn first;
    logic [31:0] canary;
    logic [31:0] value;
    logic [10:0] target;
    logic [31:0] map;
    int duration;
    int kinds;
    reset_core = reset_kind == "core" || reset_kind == "both";
    reset_fabric = reset_kind == "fabric" || reset_kind == "both";
    protect_word0 = 1'b1;
    enable_traffic(1'b1);
    clear_counters();
    canary = 32'hC0DE_0000 | 32'(random_below(65536));
    window_write(11'h000, canary);

    // a window write cut at every core cycle of its handshake
    target = 11'(1 + random_below(CAPACITY - 1));
    write_register(REG_WINDOW_ADDR, {21'b0, target});
    ahb_write(REG_WINDOW_DATA, random_word(), txn);
    duration = int'(txn.end_cycle - txn.start_cycle);
    note($sformatf("a window write takes %0d core cycles", duration));
    for (int delay = 0; delay <= duration + 4; delay++) begin
      random_activity(random_below(12));
      drain();
      target = 11'(1 + random_below(CAPACITY - 1));
      write_register(REG_WINDOW_ADDR, {21'b0, target});
      txn = make_txn(1'b1, REG_WINDOW_DATA, random_word());
      ahb_submit(txn);
      while (!txn.started) @(posedge hclk);
      while (core_cycle < txn.start_cycle + delay) @(posedge clk_core);
      reset_assert();
      if (reset_core && !reset_fabric) begin
        #20ns;
        read_register(REG_STATUS, value);
        ahb_read(REG_BEATS, first);
      end
      first = null;
      if (reset_fabric) first = make_txn(1'b0, REG_STATUS, '0);
      if (!reset_core) offer(beat_random(3'(random_below(8)), 0));
      reset_release(first);
      ahb_wait_done(txn);
      reset_recover();
      check_canary(canary);
      drain();
    end

    // resets in mid-traffic with commands in flight
    for (int n = 0; n < 8; n++) begin
      random_activity(150);
      wait_accepted(beats_accepted + 10 + random_below(40));
      if (random_below(2) == 0) begin
        target = 11'(1 + random_below(CAPACITY - 1));
        write_register(REG_WINDOW_ADDR, {21'b0, target});
        txn = make_txn(1'b1, REG_WINDOW_DATA, random_word());
        ahb_submit(txn);
        wait_core(random_below(40));
      end
      reset_assert();
      if (!reset_core) begin
        offer_queue.delete();
        offer(beat_random(3'(random_below(8)), 0));
      end
      reset_release(null);
      reset_recover();
      drain();
      check_canary(canary);
    end

    if (reset_fabric) begin
      // the first transfer after release, for every register class
      for (int kind = 0; kind < 10; kind++) begin
        random_activity(20);
        wait_core(random_below(30));
        reset_assert();
        case (kind)
          0: first = make_txn(1'b1, REG_CTRL, 32'h3);
          1: first = make_txn(1'b1, REG_OPMAP, random_opmap(1'b1));
          2: first = make_txn(1'b1, REG_WINDOW_ADDR, 32'(1 + random_below(CAPACITY - 1)));
          3: first = make_txn(1'b1, REG_WINDOW_DATA, random_word());
          4: first = make_txn(1'b0, REG_WINDOW_DATA, '0);
          5: first = make_txn(1'b0, REG_STATUS, '0);
          6: first = make_txn(1'b0, REG_LANES, '0);
          7: first = make_txn(1'b1, REG_COUNTER_CLEAR, 32'h1);
          8: first = make_txn(1'b1, REG_STATUS, 32'h4);
          default: first = make_txn(1'b0, 12'h01C, '0);
        endcase
        reset_release(first);
        ahb_wait_done(first);
        if (first.cut || (first.error && kind != 9 && !reset_core)) fail("the first transfer after hresetn was refused");
        if (kind == 0 && !reset_core) begin
          offer(beat_random(3'(random_below(8)), 0));
          drain();
        end
        reset_recover();
        drain();
      end
      window_read(11'h000, canary);

      // every front stage holding a beat of k = 8, and a window write waiting for the drain
      for (int n = 0; n < 3; n++) begin
        for (int beat = 0; beat < 10; beat++) offer(beat_with_cycles(3'(random_below(8)), 8));
        wait_accepted(beats_accepted + 8);
        target = 11'(1 + random_below(CAPACITY - 1));
        write_register(REG_WINDOW_ADDR, {21'b0, target});
        txn = make_txn(1'b1, REG_WINDOW_DATA, random_word());
        ahb_submit(txn);
        while (!txn.started) @(posedge hclk);
        wait_core(4 + random_below(12));
        reset_assert();
        offer_queue.delete();
        first = make_txn(1'b1, REG_WINDOW_DATA, random_word());
        reset_release(first);
        ahb_wait_done(first);
        if (first.cut || (first.error && !reset_core)) fail("the window write after hresetn was refused");
        reset_recover();
        window_read(11'h000, value);
        canary = value;
        drain();
      end

      // a beat offered in every cycle under a map whose fields all differ from the reset map: every beat accepted
      // around hresetn runs the map in force at its transfer edge
      for (int n = 0; n < 8; n++) begin
        for (int field = 0; field < 8; field++) map[4*field+:4] = 4'((field + 1 + random_below(8)) % 9);
        set_opmap(map);
        enable_traffic(1'b1);
        for (int beat = 0; beat < 80; beat++) offer(beat_random(3'(random_below(8)), 3), 0);
        wait_accepted(beats_accepted + 10 + random_below(30));
        reset_assert();
        wait_core(10);
        offer_queue.delete();
        reset_release(null);
        reset_recover();
        drain();
        check_canary(canary);
      end
    end

    if (reset_core) begin
      // an OPMAP write racing the core's release, with no beat offered until both have settled
      first_beat_after_reset = 1'b0;
      for (int offset = -16; offset <= 40; offset += 2) begin
        core_reset_assert();
        map = random_opmap(1'b1);
        txn = make_txn(1'b1, REG_OPMAP, map);
        fork
          core_reset_release();
          begin
            #(RESET_HCLK_CYCLES * 2ns + offset * 1ns);
            ahb_submit(txn);
          end
        join
        ahb_wait_done(txn);
        wait_core_running();
        read_register(REG_OPMAP, value);
        if (value !== map) fail($sformatf("OPMAP %08h after a write racing the core reset, expected %08h", value, map));
        resync();
        for (int op = 0; op < 8; op++) offer(beat_random(3'(op), random_below(4)));
        drain();
      end

      // a window or counter read with its address phase at each hclk edge around the fall of CORE_IN_RESET,
      // which must wait behind the reload, or admission would stay closed
      for (int edge_index = 1; edge_index <= 6; edge_index++) begin
        for (int kind = 0; kind < 2; kind++) begin
          drain();
          core_reset_assert();
          if (kind == 0) txn = make_txn(1'b0, REG_WINDOW_DATA, '0);
          else txn = make_txn(1'b0, REG_BEATS + 12'(4 * random_below(COUNTERS)), '0);
          fork
            core_reset_release();
            begin
              wait (rst_core_n === 1'b1);
              wait_core(2);
              wait_hclk(edge_index);
              ahb_submit(txn);
            end
          join
          ahb_wait_done(txn);
          wait_core_running();
          for (int n = 0; n < 4; n++) offer(beat_random(3'(random_below(8)), random_below(4)));
          drain();
        end
      end

      // a CTRL write whose command is ready as the fabric sees CORE_IN_RESET fall, beats of k = 8 offered from the
      // release and a second CTRL write behind it: the reload goes ahead of the first write's command, and no
      // transfer waits more than 80 hclk cycles
      for (int offset = -8; offset <= 32; offset++) begin
        drain();
        core_reset_assert();
        txn = make_txn(1'b1, REG_CTRL, 32'h3);
        first = make_txn(1'b1, REG_CTRL, 32'h3);
        fork
          core_reset_release();
          begin
            #(RESET_HCLK_CYCLES * 2ns + offset * 500ps);
            for (int beat = 0; beat < 24; beat++) offer(beat_with_cycles(3'(random_below(8)), 8), 0);
            ahb_submit(txn);
            ahb_submit(first);
          end
        join
        ahb_wait_done(first);
        wait_core_running();
        resync();
        drain();
      end
      first_beat_after_reset = 1'b1;
      set_opmap(OPMAP_RESET);
    end
  endtask

  task automatic test_review();
    beat_t beat;
    logic [31:0] map;
    logic [31:0] value;
    logic [10:0] word_addr;
    logic [10:0] other;
    ahb_txn txn;
    ahb_txn first;
    int latency_start;
    enable_traffic(1'b1);
    clear_counters();

    // R1: inactive lanes on the active lanes' word, with zero and nonzero operands, for every operation
    for (int op = 0; op <= 8; op++) begin
      map = OPMAP_RESET;
      map[3:0] = 4'(op);
      set_opmap(map);
      for (int shape = 0; shape < 4; shape++) begin
        word_addr = 11'(random_below(CAPACITY));
        beat = blank_beat(3'd0);
        for (int lane = 0; lane < LANES; lane++) begin
          case (shape)
            0: if (lane < 4) set_lane(beat, lane, word_addr, random_word());
            1: if (lane % 2 == 0) set_lane(beat, lane, word_addr, random_word());
            2: if (lane >= 4) set_lane(beat, lane, word_addr, random_word());
            default: if (random_below(2) == 0) set_lane(beat, lane, word_addr, random_word());
          endcase
          if (!beat.lane_valid[lane]) begin
            beat.addr[lane] = word_addr;
            case (shape)
              0: beat.data[lane] = 32'h0;
              1: beat.data[lane] = 32'hFFFF_FFFF;
              default: beat.data[lane] = random_word();
            endcase
          end
        end
        offer(beat);
      end
      drain();
    end
    set_opmap(OPMAP_RESET);

    // R2: a beat on words 0, 16 and 32 (k = 3 at eight banks), then k = 2 to 8, each followed by k = 1 beats
    beat = blank_beat(3'd0);
    set_lane(beat, 0, 11'd0, 32'd1);
    set_lane(beat, 1, 11'd16, 32'd2);
    set_lane(beat, 2, 11'd32, 32'd3);
    offer(beat);
    drain();
    for (int cycles = 2; cycles <= 8; cycles++) cycles_sequence(cycles, 4);
    drain();

    // R3: k = 8 then k = 1 one cycle later, whose return the timing model predicts
    cycles_sequence(8, 1);
    latency_start = beats_accepted;
    drain();
    note($sformatf("a k = 1 beat behind a k = 8 beat returned after %0d cycles", longest_latency));

    // R4: aliased lanes in reversed lane order, and window accesses through aliases
    for (int n = 0; n < 8; n++) begin
      word_addr = 11'(random_below(CAPACITY));
      other = alias_of(word_addr);
      beat = blank_beat(3'd0);
      set_lane(beat, 0, (other == word_addr) ? 11'(int'(word_addr) + CAPACITY) : other, 32'd1);
      if (int'(word_addr) + CAPACITY < 2048) set_lane(beat, 0, 11'(int'(word_addr) + CAPACITY), 32'd1);
      set_lane(beat, 1, word_addr, 32'd2);
      set_lane(beat, 2 + random_below(6), alias_of(word_addr), random_word());
      offer(beat);
      drain();
      window_write(alias_of(word_addr), random_word());
      window_read(word_addr, value);
      window_read(alias_of(word_addr), value);
    end

    // R5: one credit returned in the first cycle after a core reset, then a core reset in mid-traffic
    core_reset_with_receiver(1, 0, 1'b0);
    for (int n = 0; n < 6; n++) offer(beat_spread(3'(random_below(8))));
    drain();
    for (int n = 0; n < 100; n++) offer(beat_spread(3'(random_below(8))));
    wait_accepted(beats_accepted + 30);
    core_reset_with_receiver(24, 0, 1'b0);
    drain();

    // R6: CTRL written at the first hclk edge after hresetn rises
    wait_core(random_below(20));
    fabric_reset_assert();
    first = make_txn(1'b1, REG_CTRL, 32'h3);
    ahb_submit(first);
    fabric_reset_release();
    ahb_wait_done(first);
    if (first.cut || first.error) fail("CTRL write at the first edge after hresetn was refused");
    offer(beat_spread(3'(random_below(8))));
    drain();

    // R7: a window write cut by each reset early and late in its handshake
    for (int n = 0; n < 4; n++) begin
      word_addr = 11'(1 + random_below(CAPACITY - 1));
      write_register(REG_WINDOW_ADDR, {21'b0, word_addr});
      txn = make_txn(1'b1, REG_WINDOW_DATA, random_word());
      ahb_submit(txn);
      while (!txn.started) @(posedge hclk);
      wait_core((n % 2 == 0) ? 2 : 14);
      if (n < 2) begin
        core_reset_assert();
        core_reset_release();
        ahb_wait_done(txn);
        wait_core_running();
      end else begin
        fabric_reset_assert();
        fabric_reset_release();
        enable_traffic(1'b1);
      end
      resync();
      window_read(word_addr, value);
    end

    // R8: one bank, different rows and one row, issued 1, 2 and 3 cycles apart
    for (int distance = 1; distance <= 3; distance++) begin
      for (int same = 0; same < 2; same++) begin
        for (int n = 0; n < 12; n++) begin
          beat = blank_beat(3'(random_below(8)));
          word_addr = (same == 1 || n % 2 == 0) ? 11'd0 : 11'(2 * NUM_BANKS);
          set_lane(beat, random_below(LANES), word_addr, random_word());
          offer(beat, (n == 0) ? 0 : distance - 1);
        end
        drain();
      end
    end
    check_counters();
  endtask

  // beats offered as the link takes them, so a long stream needs no long queue
  task automatic stream(int count, int cycles);
    for (int n = 0; n < count; n++) begin
      while (offer_queue.size() > 32) @(posedge clk_core);
      if (cycles == 1) offer(beat_spread(3'(random_below(8))));
      else offer(beat_full_cycles(3'(random_below(8)), cycles));
    end
  endtask

  // k rows in one bank and every lane active
  function automatic beat_t beat_full_cycles(logic [2:0] opcode, int cycles);
    beat_t beat;
    beat = beat_with_cycles(opcode, cycles);
    for (int lane = cycles; lane < LANES; lane++)
      if (!beat.lane_valid[lane]) set_lane(beat, lane, beat.addr[random_below(cycles)], random_word());
    return beat;
  endfunction

  task automatic read_counters(output logic [31:0] values[COUNTERS]);
    for (int c = 0; c < COUNTERS; c++) read_register(REG_BEATS + 12'(4 * c), values[c]);
  endtask

  // The counters can't wrap in a run (2^32 events take at least 2^29 cycles), so each is driven through
  // the highest bit that a run of about 330,000 cycles reaches: CONFLICT_CYCLES and CREDIT_STALL_CYCLES
  // bit 15, BEATS bit 18, LANES and ROW_UPDATES bit 21.
  task automatic test_counters();
    logic [31:0] values[COUNTERS];
    int top_bit[COUNTERS];
    int stall_start;
    top_bit = '{18, 21, 21, 15, 15};
    set_receiver(24, 0);
    enable_traffic(1'b1);
    clear_counters();

    // seven held cycles for each beat of k = 8
    stream(4682, 8);
    drain();
    read_counters(values);

    // credit stalls while the receiver keeps its slots
    receiver_hold = 1'b1;
    stream(40, 1);
    stall_start = int'(core_cycle);
    while (core_cycle < stall_start + 32800) @(posedge clk_core);
    check_counters();
    receiver_release_hold();
    drain();
    read_counters(values);

    // one beat of eight lanes in eight rows each cycle, read back during the stream
    for (int part = 0; part < 8; part++) begin
      stream(32768, 1);
      check_counters();
    end
    drain();
    read_counters(values);
    for (int c = 0; c < COUNTERS; c++) begin
      note($sformatf("counter %0d reads %0d", c, values[c]));
      if (values[c] < (32'd1 << top_bit[c])) fail($sformatf("counter %0d stopped at %0d, below bit %0d", c, values[c],
                                                           top_bit[c]));
    end
  endtask

  // watchdog
  initial begin
    int limit_us;
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = (test == "counters") ? 1000 : 400;
    #(limit_us * 1us);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "core";
    if (!$value$plusargs("credits=%d", receiver_slots)) receiver_slots = 24;
    trace = $test$plusargs("trace");
    sync_late = $test$plusargs("sync_late");
    void'($urandom(seed));
    hclk_offset_ps = random_below(2000);
    model = new(NUM_BANKS);
    note($sformatf("test %s, seed %0d, %0d banks", test_name, seed, NUM_BANKS));
    power_on();
    if (test_name != "ahb") initialize_memory();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hot_rows": test_hot_rows();
      "credits": test_credits();
      "ahb": test_ahb();
      "resets": test_resets();
      "review": test_review();
      "counters": test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (receiver_occupancy > receiver_slots) fail("the receiver overflowed");
    note($sformatf("%0d beats accepted, %0d returned, %0d dropped by resets, %0d hold cycles, longest latency %0d",
                   beats_accepted, beats_returned, beats_dropped, hold_cycles, longest_latency));
    print_latency_figure();
    $display("BENCH PASS");
    $finish;
  end

endmodule
