Layouts of the register port's start mend
=========================================

The register port started an access on the second reg_clk edge after the
request register saw reg_req high, and took reg_write, reg_addr and
reg_wdata on that edge whether or not reg_req was still high. A request
dropped on the first edge after its rise was therefore performed with
whatever the host drove on the free bus, and a request raised on the next
edge took its acknowledge. The port bench's new test reads it on the RTL
before the mend (``make port-tests-case-early_drop``)::

    early_drop run 1 failed as it must: COUNT read acknowledged 3 edges after it was raised, want 5 or more,
    (ID read dropped 1 edges after its rise, write of COUNT on the free bus, COUNT read raised on the next edge)

An access now starts only on an edge at which reg_req itself is still high
(rtl/hje_top_regport.sv, commit 03a4563). The RTL is shared by every
stepping, and the change lies in the top alone.

Layout run
----------

A metal ECO would have needed a spare gate on the start term in each of the
six released tops, each a stepping of its own. The change is one input of
one AND term, and the tops of A0, B0 and C0 are laid out in minutes, so
every top was laid out again from synthesis on this machine, and A1, A2
and B1 were built by their ECO scripts on those databases, as every release
since 1.4 has done. The machine had been replaced since release 1.5, and
its build started empty.

- The partitions of A0, A1, B0 and C0 equal the manifests of release 1.5
  byte for byte, and keep those products. The commit of release 1.5
  (6fb2bf7), built in a worktree of its own, gave the A0 top of release 1.5
  byte for byte too, once its partitions' views existed (a first call of
  ``make hje_top-final`` from an empty build synthesized the top against
  bare boxes, since the top reads the views that exist when make starts).
- Every top differs, from synthesis on. The layout figures on the router's
  timer at the final stage (commit 29195e5):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup
     - Hold
     - Cells
     - Cell area
   * - A0 (release 1.5, rebuilt)
     - +63.8 ps
     - +4.4 ps
     - 18,725
     - 2,844.9 um2
   * - A0
     - +52.6 ps
     - +2.3 ps
     - 22,767
     - 3,227.7 um2
   * - B0
     - +11.2 ps
     - +2.1 ps
     - 22,036
     - 3,108.2 um2
   * - C0
     - +5.7 ps
     - +9.0 ps
     - 17,278
     - 2,616.6 um2

The A0 top grew by 4,042 cells. Its clock tree came out 55 ps shorter at
the top's own registers (latency 189.6 to 453.0 ps, against 244.9 to
504.8 ps), while the partitions' insertion delays stayed, so more paths
from the top's registers into the partitions needed hold delay: the repair
after the tree added 3,468 hold buffers against 2,179, and the route
stage's repair 4,028 buffers against 3,402. The top has no power goal, and
its power is in the release record.

Found on the way
----------------

The project's checks on the new layouts and three B1 sign-off runs found
each of these, and the flow, the checks or the configuration were mended.
The first two B1 runs were stopped, and the third passed with a hold
margin that the fourth run widens:

- B1, scan exit ECO: the stage into chain 5's new order was launched by
  acc_addr[4] at 291.7 ps and captured by spare_7_14 at 300.5 ps. Flat
  timing read it 9.2 ps short of hold at FF::

      fast     func   hold    -0.0092  u_regport.acc_addr[4]$_DFF_P_/QN -> spare_7_14/SI

  The flop before the new order now joins it while it is clocked earlier
  than the order's latest clk flop (commit ddf8083). A2 takes one
  synchronizer flop in. In B1, 187 flops joined before one was clocked
  late enough, the order spread over the register file, and 313 scan
  inputs moved; sign-off then read the slew of the longest new stages over
  the limit at SS::

      fail slew/func/SS: 3 pins over; worst spare_7_14/SI 0.4117 ns (at most 0.32), _08836_/B2 0.3911 ns (at most 0.32)

  That run was stopped. B1 now lets no flop join (scan_entry_joins 0) and
  delays the stage into the order by spare inverters, taken before the
  exit's gates so that they stand beside it (commit 252629a). With two,
  sign-off passed B1 and read this stage as its worst hold, +0.1 ps at FF::

      SIGNOFF PASS hje_top_b1: 31 passed; not applicable: antenna, rebuilt, record

  B1 takes four (commit 824dbbd) and was run again. It moves 134 scan
  inputs with 42 spare gates.
- A2, layer comparison: two V1 landings of restitched scan inputs reached
  1 and 11 nm past the ends of their M1 pins, and the comparison of A1 and
  A2 read 2 M1 shapes (0.0002 um2) changed, where the respin keeps M1. The
  ECO route now keeps each V1 landing inside its pin (commit 25a4f39), and
  M1 of A2 and B1 equals their starts'.
- B1, spare report: a spare flop at the end of a scan segment whose QN now
  feeds another stage's scan input was counted as rewired. Such a flop is
  restitched, not used, as one whose scan input alone moved (commit
  dcce54e).
- A2 and B1, frozen tables: the rewired nets have other names in the new
  layouts, and signoff/hje_top_a2.toml and hje_top_b1.toml list them anew
  (136 and 143 nets). The first B1 run had started with the old table.

Open
----

The B0 and B1 tops' worst func setup path is u_slice1's last scan stage to
scan_out[22], from the slice's north edge across the die to the south
edge. Its slack moves with the register that stands at the mean clock
arrival, against which the port budgets count: flat timing read +22.2 ps
in B0 and, across the builds of B1 on the way, -8.5, +16.2 and +11.2 ps, as
that register moved between branches of the tree and shared less of the
launch clock's path. Repairing the scan outputs to 512 ps in B0's ECO
stage changed nothing, since the repair took each of its moves back, and
was not kept.
