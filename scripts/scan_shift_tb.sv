// Shift testbench: a pseudo-random pattern through every scan chain of a level's netlist.
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int EXTRA_BITS = 64;       // checked beyond each chain's length
  localparam int LIMIT_NS = 10_000_000;
  localparam real SCAN_EN_LEAD_NS = 2.0;  // two core periods, the flow's multicycle on scan_en

  // CLOCKS
  // The NoC clock runs at another period, so that a chain that crosses
  // domains loses or repeats bits.
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;

  always #5.0 clk_core = !clk_core;
  always #6.5 clk_noc = !clk_noc;

  // SCAN ENABLE
  // The flow times paths from scan_en over two core cycles, which holds only
  // if scan_en changes at least that long ahead of the next rising edge of
  // either clock. It rises at +scan_en_at (21 ns by default, 4 ns ahead of a
  // core edge) and falls once every chain has finished.
  logic scan_en = 1'b0;
  real  scan_en_at = 21.0;
  real  scan_en_changed = -1.0e9;
  bit   scan_en_late = 1'b0;

  task automatic drive_scan_en(logic value);
    scan_en = value;
    scan_en_changed = $realtime;
  endtask

  initial begin
    void'($value$plusargs("scan_en_at=%f", scan_en_at));
    #(scan_en_at) drive_scan_en(1'b1);
  end

  function automatic bit noc_edge_within(real from_ns, real span_ns);
    real next_edge = 6.5 + 13.0 * $ceil((from_ns - 6.5) / 13.0);
    return next_edge - from_ns < span_ns;
  endfunction

  always @(posedge clk_core or posedge clk_noc)
    if ($realtime - scan_en_changed < SCAN_EN_LEAD_NS) begin
      $display("SCAN scan_en changed at %0.1f ns, less than %0.1f ns ahead of a clock edge at %0.1f ns",
               scan_en_changed, SCAN_EN_LEAD_NS, $realtime);
      scan_en_late = 1'b1;
    end

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  pawnee_npe dut (
    .clk_core   (clk_core),
    .clk_noc    (clk_noc),
    .rst_core_n (1'b1),
    .rst_noc_n  (1'b1),
    .ev_valid   (1'b0),
    .ev_data    (64'd0),
    .ev_ready   (),
    .spk_valid  (),
    .spk_data   (),
    .spk_ready  (1'b0),
    .tick       (1'b0),
    .done       (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  npe_partition dut (
    .clk_core   (clk_core),
    .rst_n      (1'b1),
    .ev_valid   (1'b0),
    .ev_data    (48'd0),
    .ev_ready   (),
    .spk_valid  (),
    .spk_neuron (),
    .spk_ready  (1'b0),
    .step_done  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAINS
  // A bit driven at a falling edge is taken by the first flop at the next
  // rising edge, so it reaches scan_out once the chain's length of rising
  // edges has passed. Each flop's QN inverts it, as do inverters on the way.
  bit [CHAINS-1:0] finished = '0;
  int              mismatches [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire         clk = NOC_CLOCKED[c] ? clk_noc : clk_core;
    bit          sent [$];
    logic [31:0] lfsr = 32'h1357_9bdf ^ c;
    int          checked = 0;

    initial mismatches[c] = 0;

    always @(negedge clk) begin
      if (scan_en && !finished[c]) begin
        if (sent.size() == LENGTHS[c]) begin
          if (scan_out[c] !== (sent.pop_front() ^ INVERTS[c])) begin
            if (mismatches[c] < 5)
              $display("SCAN chain %0d: bit %0d differs at scan_out at %0.1f ns", c, checked, $realtime);
            mismatches[c]++;
          end
          checked++;
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[c] = lfsr[0];
        sent.push_back(lfsr[0]);
        if (checked == LENGTHS[c] + EXTRA_BITS) begin
          finished[c] = 1'b1;
          $display("SCAN chain %0d: %0d flops, %0s, %0s, %0d bits checked, %0d mismatches", c, LENGTHS[c],
                   NOC_CLOCKED[c] ? "clk_noc" : "clk_core", INVERTS[c] ? "inverting" : "not inverting",
                   checked, mismatches[c]);
        end
      end
    end
  end

  // RESULT
  initial begin
    int failed;
    fork
      wait (&finished);
      #(LIMIT_NS);
    join_any
    failed = 0;
    for (int c = 0; c < CHAINS; c++)
      failed += mismatches[c] != 0 || !finished[c];
    do
      @(posedge clk_core) #2.5;
    while (noc_edge_within($realtime, SCAN_EN_LEAD_NS));
    drive_scan_en(1'b0);
    #(20.0);
    if (scan_en_late)
      $display("SCAN FAIL: scan_en changed less than %0.1f ns ahead of a clock edge", SCAN_EN_LEAD_NS);
    else if (!(&finished))
      $display("SCAN FAIL: chains %b did not finish within %0d ns", ~finished, LIMIT_NS);
    else if (failed != 0)
      $display("SCAN FAIL: %0d of %0d chains shifted wrong bits", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains, every bit arrived after its chain's length", CHAINS);
    $finish;
  end

endmodule
