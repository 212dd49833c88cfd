Partition: first pass to GDS
============================

Run P4 took ``subcarrier_partition`` from detailed placement through scan stitching, the clock tree, global and detailed
routing, fill, extraction, the three timing views and the GDS, at commit 928825c from a clean clone
(``make LEVEL=subcarrier_partition final views``, 6 and 8 threads). Four decisions came out of the runs before it.

Scan enable fanout
------------------

The first global route warned about one net of 5,295 terminals::

   [WARNING GRT-0281] Net scan_en_buffered2070 has a large fanout of 5295 terminals.

The scan enable is held by case analysis in the functional constraints, and ``repair_design`` leaves such a net
alone. ``dplace.tcl`` now releases ``scan_en`` and ``test_mode`` for ``repair_design`` and holds them again afterwards.
The net then got 117 buffers.

Clock buffers and leaf size
---------------------------

The first tree used RVT buffers with leaves of 20 sinks within 30 um. Flop insertion was 376 to 458 ps from the
partition's clock port at SS, and some leaves reached 134 ps of slew, against 60 ps at TT in the sign-off. The same
placed database was then given to ``clock_tree_synthesis`` with only the buffers and leaf size changed (estimated
parasitics, insertion at SS from the port, including its 47 ps input drive):

=========================== ============ ============= ==================
Buffers, leaf size          Flops (ps)   Median (ps)   Worst slew (ps)
=========================== ============ ============= ==================
RVT, 20 sinks in 30 um      376 to 458   409           134
RVT, 10 sinks in 20 um      365 to 445   405           62
LVT, 10 sinks in 20 um      294 to 356   329           57
SLVT, 10 sinks in 20 um     258 to 311   289           54
=========================== ============ ============= ==================

``-balance_levels`` changed nothing. With about 300 ps for the top's trunk, only the SLVT tree leaves room under the
595 ps cap, so the flow uses SLVT clock buffers (798 cells, 3.2% of the partition's cells).

Branches across the SRAM column
-------------------------------

After global routing the flops spread from 281 to 435 ps although the tree's own estimate had 258 to 311 ps. The late
flops all hung from one level-4 branch, ``clkbuf_4_5_0_clk_regs``, placed at x = 18.7 um, west of the SRAM column,
while its nine leaves lay at x = 53 to 62 um. The tree builder had put the branch point inside the column, and
legalization moved it to the nearer side. The wire then crossed the column through a channel, and its leaf arrived
107 ps late. ``cts.tcl`` now moves such buffers to the side of their loads' centroid before legalization (two buffers
in this design). Routing the clock on M4 and M5, the layers of the tree's wire estimate, removed most of the rest.

===================================== ============ ============= ===========
Global route estimate                  Flops (ps)   p10 to p90    SRAM (ps)
===================================== ============ ============= ===========
clock on M2 to M5                      281 to 435   not measured  335 to 355
clock on M4 and M5                     283 to 380   287 to 318    287 to 341
M4 and M5, branch buffers moved        283 to 332   287 to 312    290 to 335
===================================== ============ ============= ===========

An earlier version hung the SRAM clock pins on the nearest leaf that drove flops, which could be a gated leaf. The
leaf must now lead back to the clock port through buffers alone.

Hold buffers
------------

Each SRAM input needs 50 ps of hold. With ``BUFx2`` the clock-tree stage inserted 3,293 hold buffers, and the later
repair at global routing overflowed the router (GRT-0232). With the kit's delay cells (``HB1xp67`` to ``HB4xp67``)
allowed for hold, the count fell to 1,765. The delay cells are slow at SS, and a few landed on setup paths, which the
repair at global routing then had to recover.

Result
------

======================== ============ ============ ============
Stage (SS setup, hold)    WNS (ps)     TNS (ps)     Hold (ps)
======================== ============ ============ ============
Clock tree                +5.8         0            +9.5
Shift-mode hold           not timed    not timed    +10.2
Global route, repaired    -16.3        -16.3        +1.5
Extracted, final          +18.4        0            +5.4
======================== ============ ============ ============

Detailed routing left three violations, all M4 shorts at the east edge of ``u_buffer.ram[1]`` (x = 40.5 to
40.8 um), where two nets reach the SRAM's pins beside its VSS pin. The sign-off's routing and lvs checks report
them, and they are listed as open. The partition's timing view gives 265 ps of clock-tree latency at SS. The chains
are 880, 879, 879, 880, 879 and 879 flops long, with 8,320 um of stitching.

Not done in this pass: an ECO for the three shorts and for the 51 clock pins whose slew is above 60 ps at TT.

Run P5: shorts, clock-pin slew and sign-off
===========================================

Run P5 rebuilt ``subcarrier_partition`` from RTL to GDS and views in a clean clone (commits d25d65b to 68cb2a5, 10
and 12 threads; the stages before the clock tree come from d25d65b, which later commits did not change), as the
first part of ``make signoff``. Three changes came from run P4's misses.

One tie cell per write-mask pin
-------------------------------

Synthesis gives each constant one tie cell. The six SRAMs' write masks were one net of 384 pins, driven by a single
``TIEHIx1`` and wired along all six pin edges; its wiring made two of P4's shorts (``_17924_`` to ``VSS`` and to
``u_buffer.ram[1]``) and crowded the pins of the third. ``dplace.tcl`` now runs ``repair_tie_fanout`` on every tie
net that drives no port (384 tie cells, each 1 um from its pin). Detailed routing ended with no violation, and the
sign-off's routing and lvs checks pass.

A clock buffer for each SRAM
----------------------------

P4's 51 clock pins over 60 ps (worst 89.7 ps at TT) sat on the five register leaves that also carried an SRAM's two
clock pins, 25 fF each in the SRAM's Liberty, and on one branch net with a flop on it. Each SRAM now gets a buffer
of its own (``BUFx12`` SLVT) fed from the input of the nearest ungated leaf, so that it is clocked at the leaf's
depth, and ``clock_leaves.tcl`` moves flops off branch nets onto a leaf below. It then splits any tree net whose sink
slew, estimated from placement at SS, is over 65 ps while its own buffer's input is under it; here three branch nets
were split.

Result
------

======================== ============ ============ ============
Stage (SS setup, hold)    WNS (ps)     TNS (ps)     Hold (ps)
======================== ============ ============ ============
Clock tree                +5.6         0            +9.1
Global route, repaired    -17.4        -69.1        -9.5
Extracted, final          +20.8        0            +2.4
======================== ============ ============ ============

The sign-off's figures (``build/signoff/subcarrier_partition/report.json``):

=========================== ================= ================= ==============
Figure                      Run P4            Run P5            Limit
=========================== ================= ================= ==============
Clock-pin slew at TT        89.7 ps, 51 over  22.9 ps           60 ps
Port-register skew at FF    48.1 ps           24.4 ps           47.05 ps
Clock skew                  70.7 ps           44.6 ps           not a limit
Clock latency at SS         257.8 ps          264.0 ps
Router violations           3                 0                 0
Setup at SS, hold at FF     +18.4, +5.4 ps    +20.8, +2.4 ps    0
IR drop                     0.27%             0.38%             0.4%
Power                       62.8 mW           62.8 mW
Placed cells                24,681            24,830
Utilization (routed)        57.0%             57.0%             53% at sizing
=========================== ================= ================= ==============

The first sign-off of the run failed only on the pending rows for routing, lvs, clocks and record, under which
nothing failed any more. With those rows removed, the sign-off was run again on the same build with ``--record``:
SIGNOFF PASS, with 26 checks passed and runs/signoff.csv written. The DRC ran on 36 of the 112 windows of 10 um, as
the command draws them. The IR drop has 0.02% of margin, and hold at FF 2.4 ps.
