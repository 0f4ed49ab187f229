`timescale 1ns/1ps

module acu_scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int FABRIC_CHAIN = 16;
  localparam int SETTLED = 16;
  localparam int EXTRA_BITS = 64;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic req_ready;
  logic ret_valid;
  logic [5:0] ret_tag;
  logic [7:0] ret_lane_valid;
  logic [255:0] ret_lane_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  int max_length = 4096;
  int scan_flops = 0;
  int seed = 1;
  int length [CHAINS];
  int polarity [CHAINS];
  int flushed [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  string failure [CHAINS];

  // shift clocks at 100 MHz, hclk a quarter period behind clk_core
  always #5 clk_core = !clk_core;
  initial begin
    #2.5;
    forever #5 hclk = !hclk;
  end

  // Both resets stay inactive. Every reset in the design acts through a flop's D input, which scan_en deselects,
  // so holding them either way changes nothing that shifts.
  acu dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_opcode(3'd0),
    .req_tag(6'd0),
    .req_lane_valid(8'd0),
    .req_lane_addr(88'd0),
    .req_lane_data(256'd0),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data(ret_lane_data),
    .ret_credit(1'b0),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each step samples scan_out on the falling edge of the chain's own clock, before the next bit goes in, so a bit
  // driven in step t appears in step t + length.
  task automatic shift(input int chain, input logic bit_in, output logic bit_out);
    if (chain == FABRIC_CHAIN) begin
      @(negedge hclk);
    end else begin
      @(negedge clk_core);
    end
    bit_out = scan_out[chain];
    scan_in[chain] = bit_in;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  task automatic check_chain(input int chain);
    logic out;
    logic steady;
    logic parity;
    logic expected;
    logic [31:0] state;
    logic pattern [];
    int known;
    int steps;
    int bits;

    length[chain] = -1;
    polarity[chain] = -1;
    flushed[chain] = -1;
    mismatches[chain] = 0;
    unknowns[chain] = 0;
    failure[chain] = "";

    // flush with zeros until scan_out has stayed known
    known = 0;
    steps = 0;
    while (known < SETTLED && steps < max_length + SETTLED) begin
      shift(chain, 1'b0, out);
      known = $isunknown(out) ? 0 : known + 1;
      steps++;
    end
    if (known < SETTLED) begin
      failure[chain] = $sformatf("scan_out still unknown after %0d zeros", steps);
      return;
    end
    steady = out;
    flushed[chain] = steps - SETTLED + 1;
    polarity[chain] = steady;

    // one marker, then zeros until it comes out
    shift(chain, 1'b1, out);
    for (steps = 1; steps <= max_length; steps++) begin
      shift(chain, 1'b0, out);
      if ($isunknown(out)) begin
        failure[chain] = $sformatf("scan_out unknown %0d steps after the marker", steps);
        return;
      end
      if (out != steady) begin
        length[chain] = steps;
        break;
      end
    end
    if (length[chain] < 0) begin
      failure[chain] = $sformatf("no marker within %0d steps", max_length);
      return;
    end

    // Every stage has only an inverting output, so zeros leave a chain of odd length as ones. A chain whose flushed
    // value disagrees with its length parity holds a stage that does not invert.
    parity = length[chain] % 2;
    if (steady != parity) begin
      failure[chain] = $sformatf("flushed zeros read %b, length %0d gives %b", steady, length[chain], parity);
      return;
    end

    // pseudo-random pattern longer than the chain
    bits = length[chain] + EXTRA_BITS;
    pattern = new[bits];
    state = 32'h9e3779b9 ^ (seed * CHAINS + chain + 1);
    for (int i = 0; i < bits; i++) begin
      state = next_random(state);
      pattern[i] = state[0];
    end

    // The zeros behind the marker come out first, then the whole pattern.
    for (int step = 0; step < bits + length[chain]; step++) begin
      shift(chain, step < bits ? pattern[step] : 1'b0, out);
      expected = (step < length[chain] ? 1'b0 : pattern[step - length[chain]]) ^ parity;
      if ($isunknown(out)) begin
        unknowns[chain]++;
      end else if (out != expected) begin
        mismatches[chain]++;
      end
    end
    if (unknowns[chain] > 0 || mismatches[chain] > 0) begin
      failure[chain] = $sformatf("pattern of %0d bits: %0d mismatched, %0d unknown", bits, mismatches[chain],
                                 unknowns[chain]);
    end
  endtask

  initial begin
    int total;
    int failed;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("seed=%d", seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        check_chain(index);
      join_none
    end
    wait fork;

    // report
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d on %s: length %0d, known from step %0d, flushed value %0d, %s", chain,
               chain == FABRIC_CHAIN ? "hclk    " : "clk_core", length[chain], flushed[chain], polarity[chain],
               failure[chain] == "" ? "pattern passed" : failure[chain]);
      if (failure[chain] != "") begin
        failed++;
      end else begin
        total += length[chain];
      end
    end

    // every scan flop of the netlist on a chain
    if (failed == 0 && scan_flops > 0 && total != scan_flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failed++;
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d checks failed", failed, CHAINS + (scan_flops > 0));
    $fatal(1, "scan shift failed");
  end

  // watchdog
  initial begin
    int periods;
    int bound;

    bound = 4096;
    void'($value$plusargs("max_length=%d", bound));
    periods = 4 * bound + 4 * SETTLED + 2 * EXTRA_BITS + 100;
    #(10.0 * periods);
    $display("SCAN SHIFT FAIL: no end after %0d shift periods", periods);
    $fatal(1, "scan shift timed out");
  end

endmodule
