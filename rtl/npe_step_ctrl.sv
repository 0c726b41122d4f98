// Tick intake and the done flag.
module npe_step_ctrl
  import npe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_pin_seen,  // rst_core_n, ahead of the delayed reset

  input  logic                  tick,
  output logic                  tick_taken,
  output logic                  done,

  input  logic [PARTITIONS-1:0] step_done,      // from the spine registers
  input  logic                  spike_busy,     // spike spine or merge stage holds a word
  input  logic                  spike_drained   // every spike word written was taken, or is being flushed
);

  logic                  tick_registered;
  logic [PARTITIONS-1:0] finished;  // step_done seen since the tick or the reset
  logic [PARTITIONS-1:0] finished_next;
  logic                  idle;

  always_ff @(posedge clk) begin
    tick_registered <= tick;
  end

  assign tick_taken = tick_registered && done;
  assign finished_next = finished | step_done;
  assign idle = (&finished_next) && !spike_busy && spike_drained;

  always_ff @(posedge clk) begin
    if (reset || tick_taken) begin
      finished <= '0;
    end else begin
      finished <= finished_next;
    end
  end

  // done falls at the edge after the synchronizer shows the core pin, one to
  // three cycles after the pin, so within four cycles of it.
  always_ff @(posedge clk) begin
    if (reset || core_pin_seen || tick_taken) begin
      done <= 1'b0;
    end else if (idle) begin
      done <= 1'b1;
    end
  end

endmodule
