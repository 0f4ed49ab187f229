`timescale 1ns/1ps

module acu_hresetn_count_tb;

  localparam int RESET_HCLK_CYCLES = 32;
  localparam int RECEIVER_SLOTS = 32;
  localparam int TRAFFIC_CYCLES = 40;
  localparam int LONGEST_WAIT_HCLK = 80;

  // A row update counts under the COUNT_ENABLE of the cycle in which its operation stands in B0, which is loaded
  // eight edges after the beat is accepted. The beats accepted at the nine edges up to the one at which hresetn
  // clears COUNT_ENABLE therefore add no row updates.
  localparam int ACCEPT_TO_ISSUE = 8;
  localparam int UNCOUNTED_BEATS = ACCEPT_TO_ISSUE + 1;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_BEATS = 12'h020;
  localparam logic [11:0] REG_LANES = 12'h024;
  localparam logic [11:0] REG_ROW_UPDATES = 12'h028;
  localparam logic [11:0] REG_CONFLICT_CYCLES = 12'h02C;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [7:0] req_lane_valid = 8'hff;
  logic [87:0] req_lane_addr = '0;
  logic [255:0] req_lane_data = '0;
  logic [5:0] req_tag = '0;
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
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [16:0] scan_out;

  real period_ns = 0.943;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  always #1.0 hclk = !hclk;

  // the ACU is the only slave, so the bus's hready is its own
  acu dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(3'd0),
    .req_tag(req_tag),
    .req_lane_valid(req_lane_valid),
    .req_lane_addr(req_lane_addr),
    .req_lane_data(req_lane_data),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data(ret_lane_data),
    .ret_credit(ret_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // Outputs are sampled at the falling edge, where they are stable, and the transfer is taken at the next
  // rising edge. Sampling at the rising edge itself races with the design's own registers in some simulators.
  int credits_owed = 0;
  longint accepted = 0;
  longint returned = 0;
  longint last_accept_cycle = -1;
  longint first_accept_cycle = -1;
  longint core_cycle = 0;
  logic gap = 1'b0;
  logic taken = 1'b0;

  always @(negedge clk_core) begin
    taken = req_valid && req_ready === 1'b1;
    if (taken) begin
      if (last_accept_cycle >= 0 && last_accept_cycle != core_cycle - 1) gap = 1'b1;
      if (first_accept_cycle < 0) first_accept_cycle = core_cycle;
      last_accept_cycle = core_cycle;
      accepted++;
    end
    if (ret_valid === 1'b1) begin
      returned++;
      credits_owed++;
    end

    // receiver with one credit for each slot, returned as each beat arrives
    ret_credit = rst_core_n && credits_owed > 0;
    if (ret_credit) credits_owed--;
  end

  // one beat a cycle, all eight lanes on one word, so every beat issues exactly one row
  int beat_number = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (taken) begin
      beat_number++;
      req_tag <= 6'(beat_number);
      for (int lane = 0; lane < 8; lane++) begin
        req_lane_addr[11*lane +: 11] <= 11'((2 * beat_number) % 2048);
        req_lane_data[32*lane +: 32] <= 32'(lane + 1);
      end
    end
  end

  // single AHB-Lite transfer, address phase after an hclk edge
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    do @(negedge hclk); while (hreadyout !== 1'b1);
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      waited++;
      if (waited > LONGEST_WAIT_HCLK) begin
        fail($sformatf("transfer at %03h waited more than %0d hclk cycles", addr, LONGEST_WAIT_HCLK));
        break;
      end
    end
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb(1'b1, addr, value, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %03h got an ERROR", value, addr));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    ahb(1'b0, addr, '0, value, error);
    if (error !== 1'b0) fail($sformatf("read of %03h got an ERROR", addr));
    if ($isunknown(value)) fail($sformatf("read of %03h returned %08h", addr, value));
  endtask

  typedef struct {
    logic [31:0] beats;
    logic [31:0] lanes;
    logic [31:0] row_updates;
    logic [31:0] conflict_cycles;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    read_register(REG_BEATS, counters.beats);
    read_register(REG_LANES, counters.lanes);
    read_register(REG_ROW_UPDATES, counters.row_updates);
    read_register(REG_CONFLICT_CYCLES, counters.conflict_cycles);
  endtask

  // traffic under COUNT_ENABLE cut by hresetn, at a given phase of hclk
  task automatic pulse(int round, real phase_ns);
    counters_t at_start;
    counters_t at_end;
    logic [31:0] value;
    longint accepted_before;
    longint beats;
    longint row_updates;
    longint expected_rows;
    int waited;

    read_counters(at_start);
    write_register(REG_CTRL, 32'h3);

    accepted_before = accepted;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    gap = 1'b0;
    @(posedge clk_core);
    req_valid <= 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);

    // hresetn falls between hclk edges and is released on one
    @(posedge hclk);
    #(phase_ns);
    hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk_core);
    req_valid <= 1'b0;

    waited = 0;
    while (returned != accepted && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (returned != accepted) fail($sformatf("%0d beats accepted, %0d returned", accepted, returned));

    read_register(REG_CTRL, value);
    if (value !== 32'h0) fail($sformatf("CTRL reads %08h at_end hresetn", value));
    read_counters(at_end);

    beats = accepted - accepted_before;
    row_updates = longint'(at_end.row_updates - at_start.row_updates);
    expected_rows = beats - UNCOUNTED_BEATS;
    $display("round %0d, hresetn %.2f ns after an hclk edge: %0d beats accepted in cycles %0d to %0d, counted %0d beats, %0d lanes, %0d row updates (expected %0d), %0d conflict cycles",
             round, phase_ns, beats, first_accept_cycle, last_accept_cycle,
             longint'(at_end.beats - at_start.beats), longint'(at_end.lanes - at_start.lanes), row_updates, expected_rows,
             longint'(at_end.conflict_cycles - at_start.conflict_cycles));

    if (gap) fail("admission paused during the traffic, so the rows in flight are not known");
    if (beats < UNCOUNTED_BEATS + 8) fail($sformatf("only %0d beats were accepted", beats));
    if (at_end.beats - at_start.beats != 32'(beats))
      fail($sformatf("BEATS rose by %0d for %0d accepted beats", at_end.beats - at_start.beats, beats));
    if (at_end.lanes - at_start.lanes != 32'(8 * beats))
      fail($sformatf("LANES rose by %0d for %0d accepted beats of eight lanes", at_end.lanes - at_start.lanes, beats));
    if (row_updates != expected_rows)
      fail($sformatf("ROW_UPDATES rose by %0d, expected %0d: the rows of the last %0d beats are issued after hresetn cleared COUNT_ENABLE",
                     row_updates, expected_rows, UNCOUNTED_BEATS));
    if (at_end.conflict_cycles != at_start.conflict_cycles)
      fail($sformatf("CONFLICT_CYCLES rose by %0d with one row a beat", at_end.conflict_cycles - at_start.conflict_cycles));
  endtask

  initial begin
    real phases[4] = '{0.3, 0.8, 1.3, 1.7};

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.37;
    rst_core_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    credits_owed = RECEIVER_SLOTS;

    foreach (phases[i]) pulse(i, phases[i]);

    if (errors == 0)
      $display("HRESETN COUNT PASS");
    else
      $display("HRESETN COUNT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("HRESETN COUNT FAIL: time-out");
    $finish;
  end

endmodule
