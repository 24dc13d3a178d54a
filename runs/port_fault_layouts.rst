Layouts of the mended RTL
=========================

The mends of the receive side, the enqueue stage and the register port
change the shuffle and the top of every stepping, and the deeper slice input
buffers change the slice. Every level of A0, B0 and C0 was therefore laid
out again with the flow of the earlier releases, and A1, A2 and B1 were
built again as metal-only ECOs of the new A0, A1 and B0 databases by their
own scripts. The first builds ran on commits 0240a09 to d8b684d in the
working build, and the figures below are those of the build of 53628b2,
which the release run rebuilt byte for byte. Each failure below stopped a
build or left a fault that sign-off or the project's checks would have read.
The fixes are in 48809fc, but for B0's ports and B1's exit (53628b2).

Register-file pins
------------------

The A0 shuffle's detailed route ended with 5 violations at one signal pin
of a lane buffer, and extraction then stopped on the short::

    violation type: Short
        srcs: net:_05663_ net:VSS
        bbox = (110.6940, 11.1360) - (110.7130, 11.1600) on Layer M4
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The router reached pin wdata_in[3] from M5, down over the memory's west
edge, and landed a V4 on the 24 nm pin square. The via's M4 enclosure
reaches the memory's own M4 supply pin, which starts 24 nm east of the
signal pins. Other pins of the same memories were reached the same way in
the earlier layouts without a fault, so the router's choice is one of
chance. The floorplan now blocks V4 over every signal pin of the register
files (3,748 pins, shuffle only), so that the pins are reached on M4 from
the west.

With the blockage the A0 shuffle still ended with 5 violations at another
pin of the same memory, and the B0 shuffle with 6: the router put its V4
through the blockage. Rerouting the net in the routing session found the
same access three rounds running. In a session of its own one round
cleared it, so the final stage now reroutes the nets that the last detailed
route's violations name, for at most three rounds, and stops the level on a
violation left::

    DRC REPAIR: round 1 routed _05668_ again, 0 violations left
    DRC REPAIR: round 1 routed _04450_ _05627_ again, 0 violations left

C0 top, scan input into a reg_clk flop
--------------------------------------

The C0 top closed at -102.5 ps on one path::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_regport.hold_wdata[13]$_DFF_P_ (clocked by reg_clk)
     472.00  997.42 ^ input external delay
     943.00  943.00   max_delay
            -102.50   slack (VIOLATED)

The register port's new flop changed the leaf order, and chain 5 now
starts on a reg_clk flop. The layout mode leaves scan_en free and bounds
every path from clk to reg_clk to one core period from the launch, and a
scan port's budget already holds the mean clk arrival (525 ps), so the path
could not be met. It exists in shift alone, where sign-off times both clocks
as one 10 ns clock. The layout mode now drops the setup check from the scan
inputs to reg_clk, and the C0 top closes at +21.3 ps.

Stages and their constraints
----------------------------

That constraint change reran only the tops' floorplans, whose databases came
out the same, so placement, tree, routing and the final stage kept the old
constraints. Every stage now counts its level's synth.sdc among its inputs.

B0's ports and B1's scan exit
-----------------------------

Flat timing of B0 failed in the func mode, where sign-off and the top's own
timing read every path as met::

    slow     func   setup   -0.0006  u_shuffle/u_tx.fab_tx_data[109]$_DFF_P_/QN -> fab_tx_data[109]
    slow     func   hold    -0.0115  res_out_ready -> u_regs.match_event$_SDFF_PP0_/D
    fast     func   hold    -0.0051  res_out_ready -> u_regs.match_event$_SDFF_PP0_/D

Flat timing counts the port budgets from a mean clock arrival that includes
the partitions' own registers, 464 ps there, while u_regs.match_event is
clocked at 550 ps. The B0 top's ECO stage now keeps 20 ps of hold over its
margin on the clk inputs (5 ps before, and still 5 ps in A0, whose flat
timing passes) and repairs the fabric outputs to 400 ps against their
380 ps budget. B0's flat func timing then reads setup +33.4 ps and hold
+9.0 and +0.6 ps.

B1 is the scan ECO of that top, and its chain 5 exit then missed hold by
14.0 ps at FF in flat timing, from u_regport.reg_ack into spare_18_14. The
delay grows from 34 to 38 spare gates, and the exit holds by 17.1 ps at FF
(make check-scan-crossings-b1).

The B0 top was also the one level whose products from the working build
(the manifest of 802f073) the release's clean build did not reproduce: its
placement, tree and route differed from the first stage on. The cause was
not found. A rebuild of every stage in the working build then agreed with
the clean build up to the ECO stage, and the products of 53628b2 came out
byte for byte in the release run.

A1 and its slice
----------------

A1's ECO scripts find the cells that they rewire by their function. On the
new netlists two of their guards failed::

    Error: destination 0: the no-credit term's readers are not as expected
    Error: no inverter reads the inverted clear register

The shuffle's end-of-stream request now reads the no-credit term through an
OA33 that serves two destinations, not an inverter, and the slice has no
inverter of clear. The shuffle's guard now asks only for readers of both
kinds, and the A1 shuffle netlist is proved equal to the A1 RTL (make
hje_shuffle-a1-equiv, equivalent). The slice takes a spare inverter for
clear, 8 spare cells against 7.

The deeper slice input buffers make the slice's chains 728 flops long,
over the flow's bound of 720, which goes to 730, the bound that the layout
target check holds every level to.

Results
-------

The final stage of each level, from the flow's own timer (setup at SS,
hold at FF, ns). Sign-off's figures are in signoff_v1_4.rst.

.. list-table::
   :header-rows: 1

   * - Level
     - A0
     - A1, A2
     - B0
     - B1
     - C0
   * - Slice
     - +0.0399 / +0.0087
     - +0.0400 / +0.0087, 8 spares
     - +0.0233 / +0.0082
     - B0's
     - +0.0337 / +0.0060
   * - Shuffle
     - +0.0203 / +0.0094
     - +0.0203 / +0.0093, 8 spares
     - +0.0395 / +0.0068
     - B0's
     - +0.0186 / +0.0099
   * - Top
     - +0.0362 / +0.0022
     - A2: +0.0362 / +0.0022, 30 spares
     - +0.0264 / +0.0006
     - +0.0264 / +0.0004, 38 spares
     - +0.0213 / +0.0064

Every level routes with no overflow and ends with no violation. The frozen
except lists of the metal-only steppings were derived again from the new
DEFs: the router re-landed VIA12 cuts of 29 neighbouring nets in the A1
shuffle, 2 in the A1 slice and 2 in the B1 top, and none in the A2 top.
