// Four-state shift and capture of the patched top (scripts/xshift.sh).
`timescale 1ns / 1ps

module xshift_tb;
  int xshift_errors = 0;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  always #5.0 clk_core = !clk_core;
  always #6.5 clk_noc = !clk_noc;

  // No reset is applied: every register starts unknown, as at power-up.
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire  [5:0] scan_out;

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
    .spk_ready  (1'b1),
    .tick       (1'b0),
    .done       (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "xshift_checks.svh"

  // A new pseudo-random bit on every chain at each falling edge of either
  // clock, so that each chain shifts in known values.
  logic [31:0] lfsr = 32'h2468_ace1;
  always @(negedge clk_core or negedge clk_noc) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    scan_in = lfsr[5:0];
  end

  // scan_en changes at least two core periods' worth (2 ns) ahead of any
  // clock edge, as the flow's multicycle on it requires.
  function automatic bit edge_within(real span_ns);
    real now = $realtime;
    real next_core = 10.0 * $ceil(now / 10.0);
    real next_noc = 6.5 + 13.0 * $ceil((now - 6.5) / 13.0);
    return next_core - now < span_ns || next_noc - now < span_ns;
  endfunction

  initial begin
    #21.0 scan_en = 1'b1;
    // A chain's part in the top holds at most the top's flops, so this many
    // edges of the slower clock fill every top register. The bits must be
    // at one after every core edge of the shift, from the first on, while
    // the registers that the chains have not yet reached, the core reset's
    // among them, are still unknown.
    fork
      begin : bits_in_shift
        forever begin
          @(posedge clk_core);
          #1.0 check_bits();
        end
      end
    join_none
    repeat (SHIFT_EDGES) @(posedge clk_noc);
    disable bits_in_shift;
    #1.0;
    check_bits();
    do #0.5; while (edge_within(2.0));
    scan_en = 1'b0;
    $display("XSHIFT shifted %0d edges of clk_noc, scan_en low at %0.1f ns", SHIFT_EDGES, $realtime);
    fork
      @(posedge clk_core);
      @(posedge clk_noc);
    join
    #1.0;
    check_captures();
    if (xshift_errors != 0)
      $display("XSHIFT FAIL: %0d unknown or wrong values of the 8 bits in the shift and of the %0d captures behind them",
               xshift_errors, CAPTURES);
    else
      $display("XSHIFT PASS: the 8 enable bits at one from the shift's first core edge, %0d captures behind them known after the capture",
               CAPTURES);
    $finish;
  end
endmodule
