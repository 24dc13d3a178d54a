// Enable patterns and timing choices shared by the B0 memory tests.
package hje_b0_pkg;

  import hje_tb_pkg::*;

  // ENABLE PLAN
  // A port's plan is a row of enable bits built from short shapes at a gate's
  // edges (1-0-1, 0-1-0, single cycles, alternation), long bursts and idle
  // stretches, so that every burst has a first and a last cycle next to an
  // idle one.
  function automatic void add_shapes(Rng rng, int cycles, ref bit plan[$]);
    int stop = plan.size() + cycles;
    int shape = 0;
    while (plan.size() < stop) begin
      case (shape % 7)
        0: plan = {plan, 1'b1, 1'b0, 1'b1};
        1: plan = {plan, 1'b0, 1'b1, 1'b0};
        2: repeat (16 + rng.below(25)) plan.push_back(1'b1);
        3: repeat (8 + rng.below(13)) plan.push_back(1'b0);
        4: plan = {plan, 1'b0, 1'b1, 1'b1, 1'b0};
        5: repeat (4) plan = {plan, 1'b1, 1'b0};
        6: repeat (12) plan.push_back(rng.percent(50));
      endcase
      shape = (shape < 7) ? shape + 1 : rng.below(7);
    end
  endfunction

  // HOW A CYCLE'S ENABLE ARRIVES
  // Early: set in the high phase after the previous edge, as from a flop.
  // Late: first set to the other value, then moved to its own in the low
  // phase, where the gate's latch is open. Pulse: an idle cycle whose enable
  // rises and falls while clk is high, where the latch is shut.
  typedef enum int {EARLY, LATE, PULSE} arrival_t;

  function automatic arrival_t pick_arrival(Rng rng, bit enable, bit previous);
    int draw = rng.below(100);
    if (!enable && !previous && draw < 25) return PULSE;
    if (draw >= 75) return LATE;
    return EARLY;
  endfunction

endpackage
