KANTELE-CSD integration notes
=============================

KANTELE-CSD is placed in the chip as one hard block, ``kantele_csd``, in ASAP7 at 1.0625 GHz. It contains eight copies
of the hardened partition ``subcarrier_partition`` (``partition_0`` to ``partition_7``), the spine logic between them
and the black-box thermal monitor ``thermal_monitor`` (instance ``u_thermal_monitor``). Its ports and registers are
given in *KANTELE-CSD interface*, and its function in *KANTELE-CSD specification*.

The results below are those of the RTL with the repairs of faults D1 to D12 (*KANTELE-CSD design review*), with the
trace selection at the top (*KANTELE-CSD specification*, *Trace selection and prediction*). The repairs change no
port, clock or timing budget. Moving the selection to the top gave the partition a new output
``trace_acquiring[1:0]`` and a smaller outline, and the partition's pins, the top's outline, the partitions' positions
and the top's side pins moved with it. The partition is run P22, the layout of runs P20 and P21 built again from the
same inputs. The top is run T33: one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
cfeaf4c, started at 10:33 UTC on 2026-12-27, kept the stages of run T32 (commit 8f627f0) through detailed routing and
ran the ECO stages and everything after them again. The floorplan, pins, clock trunk and grid scripts did not change
after run T26, so the die, the pins and the trunk below are the same in run T33; where a figure names run T26 it was
not read again from run T33. Each result names its run.

The design is signed off on these runs. The partition's sign-off reads SIGNOFF PASS (run P22) with 27 checks passed,
and the top's sign-off reads SIGNOFF PASS (run T33) with 28 checks passed, among them levels, which reads the
partition's report. Every own check passes: the floorplan checks, the SLVT share, scan shift, the drop at the
monitor's pins, the four-state reset simulation and flat timing at SS, TT and FF. Known limitations lists what was not
checked. A figure marked as an estimate comes from placement, from global routing or from a model, and not from the
extracted layout.

Outline and pins
----------------

=========================== ======================= ====================== ============== ==========
Level                       Outline (um)            Signal routing         Supply pins    Run
=========================== ======================= ====================== ============== ==========
``kantele_csd``             181.440 x 672.300       M2 to M7               M9             T26
``subcarrier_partition``    64.692 x 158.490        M2 to M5               M5             P20
=========================== ======================= ====================== ============== ==========

The top's M8 and M9 carry its power mesh and no signals. The top is 121,982 um² against the goal of 125,000 um², and the
partition 10,253 um² against 10,400 um².

The partitions stand in four mirrored pairs, pair 0 at the north. Even partitions are placed on the west at x = 4.000 um
(R0) and odd ones on the east at x = 112.748 um (MY), so each copy faces its symbol pins to the nearer die edge. The
pairs' lower edges are at y = 509.808, 341.328, 172.848 and 4.320 um, which leaves a 4 um strip at each die edge. The
channel below pairs 0 and 1 is 9.990 um and the one below pair 2 is 10.038 um (limit 12 um). The spine between the
columns runs from x = 68.692 to 112.748 um and holds all top logic and the monitor (run T26).

Top pins, run T26:

===================================== ===== ===== ==============================================================
Ports                                 Edge  Layer Placement
===================================== ===== ===== ==============================================================
``cr<k>_*``, ``dm<k>_*``, even k      west  M4    beside partition k at the height of its pin, 0.144 um pitch
``cr<k>_*``, ``dm<k>_*``, odd k       east  M4    as on the west
``clk``, ``rst_n``                    north M5    x = 1.980 and 2.172 um
``pclk``, ``presetn``, APB, ``irq``   north M5    190 pins at 0.192 um pitch from x = 72.588 um, centred on the
                                                  spine, with ``test_mode``, ``scan_en`` and the 52 chains' ports
``VDD``, ``VSS``                      area  M9    the straps of the mesh (see Supply grid)
===================================== ===== ===== ==============================================================

The south edge has no pins. The partition is drawn below as the west copy, and the east copies are its mirror image.

Partition pins, run P20:

===================================== ===== ===== ==============================================================
Ports                                 Edge  Layer Placement
===================================== ===== ===== ==============================================================
Symbol ports (794)                    west  M4    0.144 um pitch from y = 22.140 to 136.332 um, lane by lane, X
                                                  symbols in the north half, Y in the south, phase and valid in
                                                  the middle
``clk``                               east  M4    y = 100.524 um, in the northern channel between SRAM pairs
Spine ports (120)                     east  M4    0.48 um pitch from y = 49.932 to 108.012 um, clear of ``clk``
``VDD``, ``VSS``                      area  M5    full-height stripes, 0.12 um wide on a 2.976 um pitch
===================================== ===== ===== ==============================================================

Each partition carries a clock-buffer keep-out of 10 x 30 um at both inner corners, where the monitor's clock-buffer
zone reaches into partitions 2 to 5.

Clock
-----

``clk`` enters at the north edge 2 um from the northwest corner. A repeated line of BUFx12f (SLVT) runs from the port
east along the north margin on M6 and down the spine on M7, with a repeater at most every 130 um, to a split 4 um north
of the monitor's clock-buffer zone. Below the split an H-tree serves the four pairs. A north and a south branch each
carry one repeater and end in a sub-split midway between their two pairs, and one tap per pair drives the two partition
clock pins of that pair. Each partition clock pin is seven buffers from the port, behind a feed of 383.7 um in three
segments and a branch of 186.2 um. The split stands 17.7 um north of the pairs' centre, because the zone holds no
buffer, so the north branch's repeater is set 17.7 um sideways in the spine and both branches carry the same length.
The south branch crosses the zone on M7 without a buffer (run T26).

The trunk is routed at three times the minimum width with double spacing (rule ``clock_trunk``, 0.096 um wide and
0.064 um apart on M6 and M7), because the deck bars a width that is an even multiple of the minimum. Run T8, routed at
double width, left 24 markers of M6.W.3 and 4 of M7.W.3 on its trunk, and run T26 has none in the windows that the deck
drew (see Known limitations). In run T26 the trunk and both branches run on M6 and M7, and each pair's tap net reaches
its two partition clock pins on M2 to M4.

Each pair's tap net also drives the tree of the spine flops nearest that pair, and delay stages in front of it bring
those flops to within 40 ps of the partitions' flops. The top's tree takes each partition clock pin as a sink with the
clock-tree latency of the partition's slow timing view, 267.8 ps for a rising edge (run P20). The partition's own SLVT
tree reaches its registers at a mean of 269.9 ps at SS with 63.8 ps of skew, and its port registers lie within 39.9 ps
of that mean (limit 47.1 ps, run P20, partition sign-off). Each SRAM has a clock buffer of its own that takes its input
from a register leaf of the tree, so the SRAMs are clocked at the depth of the registers. The buffer stands 4 um clear of
the SRAM's edge (``CTS_SRAM_BUFFER_INSET``), where the rows end and the rails are fed from one side only. In run T26
the top's tree reached the partition clock pins at 291.6 to 292.5 ps at SS (tree estimate), with 35 delay stages.

``pclk`` has a tree of its own. Beside the port, ``pclk_root`` drives the tree of the 95 ``pclk`` registers at the
north end, and a repeated line of BUFx12f (``pclk_feed_0`` to ``pclk_feed_3``, 319.2 um in three segments) runs down
the spine to the north edge of the monitor's zone, where its last buffer drives the monitor's clock pin (run T26).

The limits apply from the ``clk`` port to any flop or SRAM clock pin, at all corners, with the 5% late derate, as flat
timing of both levels reports them. The mean arrival at the top's registers is the reference of the port budgets below.
Flat timing of runs P22 and T33, with the mean arrival from run T33's sign-off:

========== ================ ============ ============================== ============
Corner     Insertion        Skew         Mean arrival, top's registers  Status
========== ================ ============ ============================== ============
SS         581.1 ps         89.1 ps      510.6 ps                       pass
TT         461.8 ps         74.2 ps      407.2 ps                       pass
FF         402.2 ps         70.2 ps      353.8 ps                       pass
Limit      595 ps           100 ps
========== ================ ============ ============================== ============

In runs P22 and T33 the earliest sink at every corner is a partition register, ``u_buffer.gate[0].read_half[78]``
(492.0 ps at SS in ``partition_0``), and the latest at SS is the top's trace capture register ``trace_phase_q[118]``
(581.1 ps). The top's tree levels the spine's flop groups 20 ps later than the partitions' clock pins would ask
(``TOP_CTS_FLOP_OFFSET_PS``) and gives each spine leaf more than 20 ps ahead of the partitions' flops one more stage
(``TOP_CTS_TRIM_LEAD_PS``). The partitions clock their registers and SRAMs 220.3 to 288.3 ps after their clock pin at
SS, the SRAMs alone at 247.7 to 263.1 ps, and the top's registers lie at 506.4 to 581.1 ps (runs P22 and T33). You
must balance your registers on ``cr*`` and ``dm*`` against the mean arrival above. The top's sign-off reads 25.5 ps
of clock-pin slew at TT (limit 60 ps), and the ``pclk`` port registers are within 1.2 ps of their mean at SS (limit
200 ps), both run T33. The partition's clock-pin slew is 19.7 ps at TT (run P22).

Port budgets
------------

Each budget is the largest delay outside the level, counted from the mean clock arrival at the level's registers. The
minimum delay is 0 ps at all ports, and the constraints of both levels drive each input with a BUFx2_ASAP7_75t_R and
load each output with 4 fF.

=================================== ========= ======== ============ ==================================================
Ports                               Level     Clock    Outside (ps) Note
=================================== ========= ======== ============ ==================================================
``cr*``, ``dm*``                    top       ``clk``  376          carrier recovery and demapper
``apb_*``, ``irq``                  top       ``pclk`` 2,000
``scan_in``, ``scan_out`` 0 to 50   top       ``clk``  470          setup left to the shift mode, hold checked
``scan_in``, ``scan_out`` 51        top       ``pclk`` 2,000
``rst_n``, ``presetn``              top       none     941          maximum delay from the port, no hold check
``cr_*``, ``dm_*``                  partition ``clk``  430          376 ps and the top's port buffer and wire
Spine ports                         partition ``clk``  565          60% of the period on the top's side
All ports, shift mode               both      shift    5,000        half the shift period
=================================== ========= ======== ============ ==================================================

Of the 941 ps period about 790 ps remain for logic after clock-to-output, setup, uncertainty (30 ps for setup, 8 ps for
hold) and the 5% derate. The top's symbol ports leave 376 ps outside the block. Each partition symbol port is joined to
its top port by one port buffer and the wire across the 4 um strip, which adds about 54 ps, so the partition sees 430 ps
outside. A spine signal has one register at each end, and the spine budget gives 565 ps of the period to the top's side.
The same windows are the ``timing.port`` entries of the partition's sign-off configuration, and ``make check_handoff``
compares the hand-off budgets file with them.

The partition was closed with a BUFx2 on each input, about 20 ps of transition. Its timing view therefore limits each
data input to 80 ps (``VIEW_INPUT_MAX_TRANSITION_PS``), and the top's repair keeps a further 30% of slew in hand. Each
``cfg_*``, ``common_*`` and ``commit_*`` input of the partition starts with a hold buffer, because its minimum input
delay is 0 ps, and that buffer slows down most behind a slow edge. Before the limit, run T5 left 410 ps at the cfg pins
of ``partition_7``, and on the worst path flat timing read 152.5 ps less than the top with the partition's view (run
record *Flat setup into the south pair*). The views of run P20 carry the limit.

The timer's estimate keeps a wire's input slew at its far end and so hides the slew of a long wire. Every repair at
the top therefore keeps wires under 80 um (``TOP_MAX_WIRE_LENGTH``), the setup repair at global routing removes no
buffer, and global routing places a buffer beside every partition input pin that lies more than 20 um from its driver
(``TOP_PIN_REACH``), so that the last wire into the pin is short, again after each repair round.

The partition's views carry its timing derates in their setup and hold values. ``write_timing_model`` writes a view
without them, so that a top that derates the view's delay arcs does not derate them twice, but no derate at the top
reaches a timing check. ``make views`` therefore adds to each input's setup and hold values what the derates take
from that input's slack in the partition alone, with an input delay of 0 ps: at most 26.4 ps at SS and 14.6 ps at FF
on the partition of run P20. Do not derate the views' check arcs again. With the derates in the views the top's
sign-off and flat timing agreed within 0.3 ps at SS in run T11, against 9.5 ps without them (run T11b).

After detailed routing two ECO stages work on the routed top. ``top_extract.tcl`` extracts the wires in a session of its
own, and ``top_eco.tcl`` reads that SPEF into a copy of the routed database, swaps the cells of failing setup paths to
their SLVT flavour and takes back any swap that breaks hold at FF. ``top_eco_route.tcl`` then reads the same SPEF, and
if any slew or capacitance miss or hold miss remains, it repairs on the extracted wires (``repair_clock_nets``,
``repair_design`` with the test inputs released, and hold repair), legalizes the new buffers with every other cell held,
destroys the wires of the nets whose pins changed, and routes them with an incremental global route and the detailed
router. Without such misses the database passes through unchanged. The detailed router still sweeps the whole die, so a
triggered ECO costs about as much as the first detailed route. Before its repair, the routed ECO puts a BUFx4 beside the
slew-failing loads of any net whose driver stands more than 20 um from them (``TOP_ECO_FAR_LOAD_UM``), because the
repair judges a net by its own estimate of the route and not by the routed wire. Run T26 reached the ECO stage with
-7.6 ps of setup at SS (TNS -24.3 ps), and the swaps took it to +7.0 ps with 23 cells, none of them taken back for hold.
The routed ECO found no slew, capacitance or hold miss and passed the database through. At 889 ps (run T15) the swaps
took setup from -28.2 ps (TNS -192.0 ps) to +2.1 ps with 124 cells, and the routed ECO buffered 28 scan-enable pins
whose driver stood 73 um away (run T15c); in run T17 they took -28.2 ps (TNS -104.5 ps) to +3.0 ps with 78 cells, and
the routed ECO had nothing to repair. SLVT is 2.9% of the partition's cells (run P20) and 8.0% of the top's (run T26),
against a limit of 25%.

==================================== ============================== ======================== ========== ==============
Analysis                             Setup at SS                    Hold                     Run        Status
==================================== ============================== ======================== ========== ==============
Partition, extracted                 +21.8 ps                       +10.9 ps at FF           P22        pass
Top, partitions by their views       +0.8 ps                        +15.7 ps at FF           T33        pass
Flat, both levels extracted          +0.4 ps                        +40.7, +24.3, +5.7 ps at P22, T33   pass
                                                                    SS, TT, FF
==================================== ============================== ======================== ========== ==============

In run T33 the worst setup path of the top's sign-off runs inside the spine, from
``u_common_phase.polarization[0].partition[7].usable_q`` into ``polarization[0].followed_terms_q[72]`` (+0.8 ps,
after the ECO stage's 25 swaps to SLVT), and flat timing reads the same path at +0.4 ps. Flat setup is +199.9 ps at
TT and +279.0 ps at FF. The top's worst hold path at FF runs from ``polarization[1].partition[0].deviation_q[1]``
into the SI pin of ``followed_terms_q[0]`` (+15.7 ps). All are timed with the 0 ps minimum delay above. Flat hold at
FF is worst on ``scan_in[48]``, into the SI pin of ``u_apb_bridge.address_q[8]`` (+5.7 ps, after the routed ECO's
hold buffer on it), and at SS and TT on paths inside the spine and a partition (+40.7 and +24.3 ps). Flat timing
counts an input port's budget from the mean arrival of both levels, which lies ahead of the spine's registers, so the
routed ECO puts a buffer on each path from an input port whose hold at FF is below 20 ps in the top's own timing
(``TOP_ECO_PORT_HOLD_MARGIN_PS``, nine paths in run T33). The monitor's pins are timed by its Liberty, and every path
of run T33 that touches them passes.

Supply grid
-----------

The partition's grid is M1 and M2 rails under M5 stripes, which also cross each SRAM to reach its M4 supply pins. The
top's grid, as run T26 was built:

======== ===================================== =============================================================
Layer    Straps                                Use
======== ===================================== =============================================================
M1, M2   0.018 um rails                        in the spine and strips, where the rows are
M5       0.12 um, 0.072 um apart, 5.4 um pitch in the spine and strips, carry the rails up to M6
M6       0.288 um, 5.4 um pitch                across the die, joining the partitions' M5 pins
M7       0.544 um, 10.8 um pitch               shared with the top's signals and clock trunk
M8, M9   1.8 um, 1 um apart, 5.6 um pitch      power only, a third of each layer per rail, supply pins on M9
======== ===================================== =============================================================

The monitor's M7 supply pins meet the M8 straps. The top's IR solver feeds a block at the centre of each pin shape, so
the partition's abstract lists each supply stripe also as 5.4 um segments that overlap it.

The IR analysis feeds the top through M9 at 16 um bumps on a 50 um grid for each rail, each bump modelled as five source
points on each M9 strap of its rail beneath the pad. Both rails stand in the same columns, VSS half a pitch higher than
VDD, which gives 57 VDD and 53 VSS bumps, and one VDD and VSS pair stands directly over the monitor. ``make bumps``
wrote this model (``signoff/kantele_csd.bumps.toml``) again for the 181.440 x 672.300 um die at commit f599233, and the
sign-off of run T26 feeds VDD at 850 and VSS at 665 of its source points.
The bump grid is an assumption, and you must confirm it with the package team.

The static drop limit is 2% per rail, and the drops of the two levels add. It is split as 0.4% inside a partition
(2.8 mV at 0.7 V) and 1.6% at the top (11.2 mV), and the monitor's pins may see at most 1% (7 mV) from the top's mesh
alone. Each partition draws 62.0 mW (run P20), and the whole block 519.1 mW at TT on the workload case, of which the
top's own cells take 21.2 mW (run T26). The top's analysis loads each partition with its own run's power and the monitor
with 0.84 mW.

Of each partition's 62.0 mW, 44.3 mW is the SRAM model and the rest is logic (clock 6.1 mW, registers 7.9 mW,
combinational 3.7 mW, run P20). Of the SRAM share, 35.3 mW is the regfile Liberty's internal power at one read and one
write a cycle, to which the sign-off adds its 1.5 mW a macro for the drop estimate. Each SRAM therefore loads the IR
analysis with about 7.4 mW, not 1.5 mW, and the drops below are computed with that heavier load. The 18 GBd grade's
figures are in *18 GBd grade* below.

============================== =========================== ====== ========================== ========
Where                          Drop                        Limit  Run                        Status
============================== =========================== ====== ========================== ========
Partition                      0.230% VDD, 0.271% VSS      0.4%   P22, sign-off              pass
Top                            0.679% VDD, 0.752% VSS      1.6%   T33, sign-off              pass
Monitor's pins                 0.128%                      1%     T33, ``make monitor_ir``   pass
============================== =========================== ====== ========================== ========

The two levels add up to 0.99% on VDD and 1.29% on VSS, against 2%. The top's worst nodes are spine clock buffers
beside pair 1, ``clkbuf_4_8_0_clk_flops_1_out_split_0_split_0_split_0`` on VDD (5.35 mV at x = 111.51 um,
y = 462.51 um) and ``clkbuf_4_10_0_clk_flops_1_out_split_0_split_0_split_0`` on VSS (7.13 mV at x = 111.51 um,
y = 456.3 um), both run T26. The VSS drop of 1.019% leaves 0.58% of the top's limit. The partition's worst node on VDD
is SRAM 2 (``u_buffer.ram[2]``, 1.61 mV at x = 28.156 um, y = 79.44 um) and on VSS the SRAM clock buffer
``clkbuf_sram_2`` (1.90 mV at x = 45.144 um, y = 94.50 um), both run P20.

18 GBd grade
------------

The 18 GBd grade (``clk`` at 889 ps, ``GRADE=g18``) is not signed off: the partition's sign-off fails on three pins
of routed slew, and no ``make signoff`` of both grades has passed on one commit. Use its figures to plan, not to sign
off. They come from run P11 (partition, commit f8c57d0) and run T17 (top on run P11's views, commit 34b0619), each
with its full sign-off, and from ``make flat_timing`` on those final views. Both runs predate the repairs of faults D1
to D9 and the move of the trace selection to the top, and the 17 GBd figures are those of runs P20 and T26 above. The port budgets are those above, with the spine budget at 533 ps on the top's side and the top's
scan ports at 444 ps (*18 GBd grade* in the specification).

========================================== ========================= ========================= ============== ========
Figure                                     17 GBd (941 ps)           18 GBd (889 ps)           Limit          18 GBd
========================================== ========================= ========================= ============== ========
Insertion at SS, flat                      562.3 ps                  538.7 ps                  595 ps         pass
Skew, flat, at SS, TT, FF                  91.1, 70.1, 56.7 ps       85.3, 71.1, 62.3 ps       100 ps         pass
Mean arrival, top's registers, SS          478.0 ps                  448.7 ps
Partition's own latency, slow view         267.8 ps                  243.8 ps
Setup at SS: partition, top, flat          +21.8, +7.0, +7.4 ps      +25.8, +3.0, +3.2 ps      0 ps           pass
Hold at FF: partition, top, flat           +10.9, +11.5, +7.4 ps     +6.6, +6.1, +6.9 ps       0 ps           pass
Slew, partition, extracted                 within 320 ps             3 pins at up to 351.6 ps  320 ps         fail
Partition power, TT, workload              62.0 mW                   65.7 mW (46.3 SRAM model)
Block power, TT, workload                  519.1 mW                  544.9 mW
Static drop, partition                     0.271%                    0.242% (1.69 mV)          0.4%           pass
Static drop, top                           1.019%                    0.83% (5.81 mV)           1.6%           pass
Drop at the monitor's pins                 0.127%                    0.081%                    1%             pass
========================================== ========================= ========================= ============== ========

In the 18 GBd grade the partition clocks its SRAMs two tree levels ahead of their writers, which puts them at 200.9
to 213.8 ps inside the partition at SS against 261.8 to 264.1 ps for its latest registers, and the top clocks its
spine registers at 453.4 to 509.1 ps at SS (flat timing of run T17), against 471.2 to 536.6 ps in run T26. You
balance your registers on ``cr*`` and ``dm*`` against the mean arrival above. Run record *18 GBd grade* gives the
paths and the attempts.

Thermal monitor
---------------

The monitor is a 24 x 30 um black box driven by ``monitor_if`` on ``pclk``. In run T26 it is placed mid-spine at
(78.720, 321.312) um, R0, centred on the channel between pairs 1 and 2. The top's floorplan keeps the rules below, and
``make final_top_floorplan`` checks the first three on the routed top (pass in run T26):

- A placement halo of 6 um holds no cells.
- No signal is routed over it below M7. Its LEF obstructs M1 to M6, and the M5 obstruction stops 0.5 um short of the
  north edge so that its pins stay reachable. Spine nets cross it on M7, which has 375 vertical tracks over its width.
- No clock buffer lies within 20 um of its edge. The zone is 64 x 70 um. It holds no rows in the spine, and where it
  reaches 10 x 30 um into partitions 2 to 5 their keep-outs cover it.
- It draws 1.2 mA from VDD (0.84 mW). Its drop budget assumes the bump pair directly over it.

========================== ===== ============================================================
Pin (M5, north edge)       Dir   Timing to the monitor's ``clk`` (``pclk``)
========================== ===== ============================================================
``enable``, ``start``      in    setup 250 ps, hold 50 ps
``temperature[9:0]``       out   600 ps after the clock
``ready``                  out   600 ps after the clock
========================== ===== ============================================================

The same figures hold at SS, TT and FF, so the constraints derate the monitor's delays by 10% either way. Before
repair the flow moves any ``pclk`` register that lies more than 60 um from the median of the ``pclk`` registers to that
median. In run T26 the registers of ``monitor_if`` therefore stand with the others near the north edge (y = 653.9 to
663.9 um), about 300 um from the monitor's pins, with buffered nets between them.

Test
----

All flops except the reset synchronizers are on scan chains, and the SRAMs are not scanned. The flow stitches the chains
by location after placement and drives each ``scan_out`` from its chain's last flop through a port buffer. The scan flop
SDFHx1 has only an inverting output, so the data inverts at every stage. No chain crosses a clock domain, so the chains
have no lockup latches.

=================== ================= ======== ========================================== =====
Ports               Chains            Clock    Flops per chain (limit 1,000)              Run
=================== ================= ======== ========================================== =====
``scan_*[6k+5:6k]`` 6 of partition k  ``clk``  at most 855, 5,127 in each partition       P22
``scan_*[50:48]``   3 of the top      ``clk``  969, 969 and 969                           T33
``scan_*[51]``      1 of the top      ``pclk`` 93                                         T33
=================== ================= ======== ========================================== =====

``make scan_shift`` found each chain's length and inversion right on both final netlists (runs P22 and T33). In
functional operation you hold ``scan_en`` and ``test_mode`` at 0, as the constraints do. With ``test_mode`` at 1 both
reset synchronizers pass their pin straight through, so the tester controls the resets. ``scan_en`` at 1 selects the
chains and enables all clock gates, so gated registers shift too. The shift mode clocks ``clk`` and ``pclk`` at 100 MHz,
holds ``scan_en`` and ``test_mode`` at 1 and holds ``rst_n`` and ``presetn`` released, because asserting either would
clear the chains' flops. The partitions' chain inputs enter at the north edge, up to 450 um from ``partition_6``, so
their setup is timed in the shift mode only.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage ``reset_sync``. They may be
released in any order. The constraints bound each assertion to 941 ps from the port and check no hold.

=========== ======== ======================================= ====================================================
Reset       Clock    Minimum low                             Path after the synchronizer
=========== ======== ======================================= ====================================================
``rst_n``   ``clk``  24 ns (25 rising ``clk`` edges)         two distribution stages in the top, one register in
                                                             each partition
``presetn`` ``pclk`` 12 ns (3 ``pclk`` cycles)               none
=========== ======== ======================================= ====================================================

All eight partitions leave reset in the same cycle. ``rst_n`` must last long enough for a pending APB access to end
(20.7 ns), rounded up to six ``pclk`` cycles (specification, section Minimum reset lengths), and the bench's
``+test=resets`` runs at 24 ns. Counting the first rising ``clk`` edge at which ``rst_n`` is high as edge 1, the
partitions capture their first word at edge 6 (edge 4 with ``test_mode`` = 1). After ``rst_n``, each ``dm<k>_valid``
stays low until the first valid word captured after the reset leaves, 133 cycles later.

SRAM estimates
--------------

Each partition holds six ``fakeregfile_128x64`` SRAMs of the kit (8.36 x 33.6 um), 48 in the block. The kit gives them a
typical Liberty view only. The flow reads it at all corners with its delays derated by 10% either way, so each timing
figure that includes an SRAM is an estimate, among them the partition's setup and hold, flat timing and the insertion at
the SRAM clock pins. The IR analysis loads each SRAM with its Liberty's internal power plus 1.5 mW, about 7.4 mW in all
(see Supply grid), also an estimate, so the power of both levels and all drops in the table under Supply grid rest on
it.

Hand-off views
--------------

``make handoff`` collects the views from the final files of ``make signoff`` into ``build/handoff/``. For each level you
receive the GDS, the logical netlist without taps, fill and decaps, the physical netlist with all VDD and VSS pin, the
SPEF and the SDC of the ``func`` and ``shift`` modes. For the partition you also receive the LEF abstract, the Liberty
views at SS, TT and FF and the port budgets, and for the monitor its LEF, Liberty views and behavioural model. A summary
of flat timing and a manifest with the sha256 of each file complete the set. ``make check_handoff`` reads all views
back. It passed all 112 checks on the views of release 1.1 (run record *Hand-off of release 1.1*) and has not been run
on runs P20 and T26.

``make views`` writes the partition's Liberty views from its final database and SPEF with propagated clocks, one corner
per OpenROAD session, because with several corners loaded each view took the slow corner's clock-to-output. It reads the
functional constraints without their ``set_driving_cell`` lines, because a driving cell on the clock port would be
counted into all arcs. The arcs therefore assume a clean input edge, which the 80 ps limit protects. The LEF abstract is
written in the slow session. The hand-off SDC files are the modes as OpenSTA holds them on the routed level, with the
mean clock arrival replaced by the register clock pin nearest to it at each corner (``-reference_pin``). The kit's
extraction rules hold one RC corner, so each level has one SPEF for all corners.

Note the following when you use the views:

- The top has no LEF abstract and no Liberty view. Its GDS box is 675.558 um tall in run T5, 9 nm beyond the die at the
  top and the bottom.
- The GDS holds the SRAMs and the monitor as empty cells, because neither has a layout here. Their layout is merged
  at chip level.
- The SDC files were checked for the objects that they name and were not read back into a timer.
- The manifest names the checkout that collected the views. The layout of the collected set was built at commits
  d25d65b to 68cb2a5 (run P5) and bf342c4 (run T5).
- The partition views of run P5 predate the 80 ps transition limit and the segmented supply pins.

Known limitations
-----------------

Runs P22 and T33 pass every check of the sign-off command and every own check. The narrowest margins are the top's
setup at SS, +0.8 ps after the ECO stage's 25 swaps to SLVT, flat setup at SS, +0.4 ps, and flat hold at FF, +5.7 ps
(see Port budgets). The checks lock, frozen, antenna, rebuilt, faults and record do not apply to either level, and
levels does not apply to the partition. The top's equivalence check of run T26 was not a full proof, because 32 of
its 15,269 compare points rested on 20,000 random cycles; that count was not read again for run T33. The two slew
items of run T10, at ``partition_4/cfg_acquire_rate[0]`` and on the ``pclk`` port net, are gone. In run T33 no pin is
over its slew limit at any corner, and the worst is ``partition_2/test_mode`` with 54.9 ps at SS against 80 ps. The
run record *Runs T11 and T11b* gives the causes of the two items and their fixes.

The DRC deck ran on the windows that the sign-off draws, 259 of the top's 1,292 and 36 of the partition's 112, and the
rest of each layout was not checked (runs T33 and P22).

The bump grid is an assumption, and the SRAM timing and power are estimates (see SRAM estimates). The limitations of
the function, such as the vote split and the unsupported ``cfg_share`` values, are listed in *KANTELE-CSD
specification*, section Known limitations.
