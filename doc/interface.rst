KANTELE-CSD interface
=====================

This document gives what you see at the ports of the top level ``kantele_csd`` and of the partition
``subcarrier_partition``, and at the APB registers. The algorithms behind the outputs are in *KANTELE-CSD
specification*, which also defines the cycle numbering used here. A word is at the partition
input ports during cycle 0 and is captured at edge 1, and cycle n lies between edges n and n+1 of ``clk``.

All resets are active low. An output named "registered" comes straight from a register.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of all ``clk`` logic, at least 24 ns (25 rising ``clk`` edges) low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 250 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of all ``pclk`` logic, at least 12 ns (3 ``pclk`` cycles) low
   * - ``cr<k>_symbols``
     - in
     - 384
     - clk
     - Symbol word of subcarrier k (k = 0 to 7), connected straight to ``partition_k``
   * - ``cr<k>_phase``
     - in
     - 24
     - clk
     - Phase estimate {Y, X} of subcarrier k
   * - ``cr<k>_valid``
     - in
     - 1
     - clk
     - Word valid. A word with valid low is a bubble and keeps its slot.
   * - ``dm<k>_symbols``
     - out
     - 384
     - clk
     - Corrected word, 133 cycles after it was at ``cr<k>_symbols``. Held while ``dm<k>_valid`` is low.
   * - ``dm<k>_valid``
     - out
     - 1
     - clk
     - ``cr<k>_valid`` of the same word, 133 cycles later
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_pready``, 0 for a write and for an access with ``apb_pslverr``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Registered
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Registered, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - pclk
     - Registered level, high while (IRQ_STATUS & IRQ_ENABLE) ≠ 0 as seen through a synchronizer
   * - ``scan_en``
     - in
     - 1
     -
     - Scan-shift enable and test enable of all clock gates, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     -
     - Chains 6k to 6k+5 belong to ``partition_k``, 48 to 50 to the top's ``clk`` flops, 51 to its ``pclk`` flops

After ``rst_n`` and ``presetn`` have acted, no output is unknown. ``dm<k>_symbols``, ``dm<k>_valid``, ``apb_pready``,
``apb_pslverr``, ``apb_prdata`` and ``irq`` are 0, and ``scan_out`` is 0 in the RTL.

The symbol ports of the top connect straight to the partitions, so the top's symbol latency is also 133 cycles. The
eight inputs are word-aligned: a cycle carries the same symbol time on every subcarrier, and each subcarrier has its own
valid. There is no backpressure.

Partition
---------

The partition's spine inputs (``common_*``, ``commit_*``, ``cfg_*``) are registered once inside the partition before
use, and its spine outputs come straight from registers. The timing column refers to the word at ``cr_*`` in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Function and timing
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's distribution stages. The partition registers it once more.
   * - ``cr_symbols``, ``cr_phase``, ``cr_valid``
     - in
     - 384, 24, 1
     - Word, phase {Y, X} and valid in cycle 0
   * - ``dm_symbols``, ``dm_valid``
     - out
     - 384, 1
     - Registered at edge 133
   * - ``trace_phase``
     - out
     - 24
     - {Y, X} trace, registered at edge 2
   * - ``trace_flag``
     - out
     - 2
     - [1] Y, [0] X. 1 when the trace cannot be used (no valid word, partition disabled or proposal outstanding), which
       leaves it out of the common phase. Registered at edge 2.
   * - ``trace_acquiring``
     - out
     - 2
     - [1] Y, [0] X. 1 while the tracker acquires its offset. The top then averages the trace without comparing it
       with its prediction. Registered at edge 2.
   * - ``common_phase``
     - in
     - 24
     - {Y, X} common phase of the same word, expected at the port in cycle 18
   * - ``common_valid``
     - in
     - 2
     - Per polarization, with ``common_phase``
   * - ``proposal_valid``
     - out
     - 2
     - One-cycle pulse per polarization, registered at edge 23
   * - ``proposal_quadrant``
     - out
     - 4
     - {Y[1:0], X[1:0]} level (windowed quadrant), registered every cycle
   * - ``commit_valid``
     - in
     - 2
     - One-cycle pulse per polarization. The top answers a proposal 2 cycles after ``proposal_valid`` is at the port.
   * - ``commit_quadrant``
     - in
     - 4
     - {Y, X} commit d, with ``commit_valid``
   * - ``cfg_enable``
     - in
     - 1
     - Partition enable, from CTRL[k]
   * - ``cfg_window``
     - in
     - 2
     - W = 8 << ``cfg_window``
   * - ``cfg_share``
     - in
     - 3
     - Threshold count W · ``cfg_share`` / 8, 0 means W. Values 1 to 4 are not supported, and the top never drives
       them.
   * - ``cfg_offset_rate``
     - in
     - 4
     - Tracking loop shift
   * - ``cfg_acquire_rate``
     - in
     - 4
     - Acquisition loop shift
   * - ``cfg_acquire_length``
     - in
     - 12
     - Acquisition length in loop samples, 0 means no acquisition
   * - ``cfg_flag_threshold``
     - in
     - 11
     - Distance from the common phase above which a tracked sample does not move the learned offset. Values above
       512 act as 512.
   * - ``event_late``
     - out
     - 2
     - One-cycle pulse per polarization at the edge after a late commit, registered
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - Six chains. ``scan_out`` is tied low in the RTL and driven after scan insertion.

After reset ``dm_symbols``, ``dm_valid``, ``proposal_valid``, ``proposal_quadrant`` and ``event_late`` are 0 and
``trace_flag`` is 1, because the capture register holds no valid word. ``dm_symbols`` reads 0 because the reset opens
the clock gates of the symbol registers and clears them all. ``trace_phase`` and ``trace_acquiring`` are unspecified
until the first valid word reaches them.

The ``cfg_*`` capture registers inside the partition have no reset. They follow the ports one cycle later, also while
the partition is in reset. The top drives the ``cfg_*`` ports from its own spine register, which adds one more cycle,
so a partition acts on a register write two cycles after the register changes.

While ``cfg_enable`` is 0 the partition keeps passing words, and its correction table, running rotation, committed
quadrants and learned offset are kept, so the words keep the rotation of the slips already committed and the partition
does not propose them again when it is enabled. A partition must stay disabled for at least four ``clk``
cycles, so that a commit still on its way is ignored. Two APB writes of CTRL are always further apart than that.

The parameter ``TABLE_DEPTH`` (default 8, range 4 to 16) sets the correction table size of each polarization. The top
instantiates all partitions with the default.

Thermal monitor
~~~~~~~~~~~~~~~

The monitor is a black box ``thermal_monitor`` (instance ``u_thermal_monitor``, 24 x 30 um) driven by ``monitor_if``
on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``pclk``
   * - ``enable``
     - in
     - 1
     - MON_CTRL[0]. Setup 250 ps, hold 50 ps to the clock.
   * - ``start``
     - in
     - 1
     - One-cycle pulse per conversion. Setup 250 ps, hold 50 ps to the clock.
   * - ``temperature``
     - out
     - 10
     - Temperature code, 600 ps after the clock, held between conversions
   * - ``ready``
     - out
     - 1
     - One-cycle pulse when a conversion ends, 600 ps after the clock
   * - ``VDD``, ``VSS``
     - inout
     - 1
     - Supply, 1.2 mA from VDD

The same timing holds at the SS, TT and FF corners. The behavioural model answers a start while ``enable`` is high with
a ``ready`` pulse 8 ``pclk`` cycles later. Its temperature code is 400 for the first conversion after ``enable`` rises
and goes up by one with each conversion, modulo 1024. The model has no reset pin, so it clears its conversion count
while ``enable`` is low. A gate-level run that starts from random state then also reads 400 first.

Registers
---------

The registers are on APB with a 12-bit byte address and 32-bit data. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - [7:0] enable of partition k at bit k
   * - 0x004
     - CONFIG
     - RW
     - 0x01002661
     - [1:0] window, W = 8 << value (1). [6:4] share (6), values 1 to 4 act as 5. [11:8] offset rate (6).
       [15:12] acquire rate (2). [27:16] acquire length (256).
   * - 0x008
     - FLAG
     - RW
     - 0x00000200
     - [10:0] flag threshold (512, 45 degrees). A trace further than this from the predicted common phase of its
       word is left out of the common phase, and a tracked sample further than this from its common phase does not
       move the learned offset. Values above 512 act as 512.
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - [7:0] bit k is set when LATE_k increments, so not while LATE_k is saturated. Writing 1 clears the bit, and a new
       event in the same cycle wins.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [7:0] bit k lets IRQ_STATUS[k] drive ``irq``
   * - 0x040 + 8k
     - COMMITTED_k
     - RO
     - 0x00000000
     - [15:0] commits with d ≠ 0 to partition k, both polarizations, saturating at 0xFFFF
   * - 0x044 + 8k
     - LATE_k
     - RO
     - 0x00000000
     - [15:0] late events of partition k, both polarizations, saturating at 0xFFFF
   * - 0x080
     - MON_CTRL
     - RW
     - 0x00000000
     - [0] monitor enable. Writing [1] = 1 starts a conversion, and [1] reads 0.
   * - 0x084
     - MON_STATUS
     - RO
     - 0x00000000
     - [0] result valid. [25:16] temperature code.

CTRL to LATE_k live on ``clk`` and are reset by ``rst_n`` only. MON_CTRL and MON_STATUS live on ``pclk`` and are reset
by ``presetn`` only. The counters are cleared only by ``rst_n``. Both polarizations counting in one cycle add 2.

``cfg_enable`` of partition k is CTRL[k], and the other ``cfg_*`` inputs of all partitions come from CONFIG and FLAG.
You change CONFIG and FLAG only while CTRL is 0.

The share field CONFIG[6:4] takes every value. A write of 1 to 4 completes with ``apb_pslverr`` = 0 and the field reads
back the value written, but the top drives ``cfg_share`` = 5 to all partitions while the field holds 1 to 4. The
proposal threshold is then W · 5 / 8 (5, 10, 20 or 40 samples), exactly as for a share of 5. The partition needs a share
above one half so that its proposed quadrant is the level that the top votes on (see Proposal and start in the
specification). Values 0 and 5 to 7 reach the partitions unchanged.

MON_STATUS[0] is cleared by every write of MON_CTRL with [1] = 1, also while the monitor is disabled. It is set when
the monitor's ``ready`` pulses, and the temperature is captured with it. A read whose SETUP phase is sampled 10 or more
``pclk`` cycles after the write of the start completes sees MON_STATUS[0] = 1. A write of MON_CTRL also writes the
enable, so you start a conversion by writing 0x3.

APB transfers
~~~~~~~~~~~~~

An access is a SETUP phase followed by ACCESS phases until ``apb_pready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Completion
   * - MON_CTRL, MON_STATUS
     - In the first ACCESS phase, ``apb_pslverr`` = 0
   * - Unmapped or unaligned address (``apb_paddr[1:0]`` ≠ 0)
     - In the first ACCESS phase, ``apb_pslverr`` = 1, read data 0, write ignored
   * - Write to a read-only register (COMMITTED_k, LATE_k, MON_STATUS)
     - Completes like a write to a writable register, with ``apb_pslverr`` = 0 and read data 0. The write is ignored.
   * - CTRL to LATE_k
     - After wait states, by its 10th ACCESS phase when no reset intervenes. The exact count depends on the phase
       between the clocks.
   * - CTRL to LATE_k while the ``clk`` logic is in reset as seen by the bridge
     - In the first ACCESS phase, ``apb_pslverr`` = 1, read data 0, write not performed

An access to a ``clk`` register crosses the clock domains once. The bridge raises a request with the address, write flag
and data held, the ``clk`` side performs the access once and returns an acknowledge with the read data held, and the
bridge completes the access when the acknowledge has crossed back. A new request is raised only after the previous
acknowledge has fallen.

``presetn`` is the APB bus reset. A transfer in progress when it asserts is abandoned, and the master starts again with a
SETUP phase after it. ``apb_pready`` is 0 while the ``pclk`` logic is in reset, which lasts two ``pclk`` cycles after
``presetn`` rises. The bridge does not see a SETUP phase in that time, so an access whose SETUP phase falls in the
release ends with ``apb_pslverr`` = 1 in its first ACCESS phase after the ``pclk`` logic leaves reset.

``irq`` follows IRQ_STATUS and IRQ_ENABLE within one ``clk`` cycle and four ``pclk`` cycles.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource in one cycle, or says that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A commit is applied for the word being read (start = R(c))
     - Applied to that word by the bypass, and to all later words
   * - A commit is applied after its start word has left the read register (start expired)
     - Late. ``event_late`` pulses, the table is unchanged and no word is turned by the slip.
   * - An insertion and a retirement in one cycle
     - Independent. The new entry goes into the lowest-numbered entry that is free in that cycle, and the retiring entry
       is free after the same edge.
   * - Two entries with one start
     - Both retire when the start word is read, and their rotations add (mod 4)
   * - A matching entry and a bypass in one cycle
     - Their rotations add
   * - A commit and a full table
     - Cannot happen, because a proposal needs a free entry and only retirements happen while it waits. The RTL asserts it.
   * - A commit with d = 0
     - Offset and ``committed`` are updated and the window emptied. No table action, no count, no event.
   * - A commit with no proposal outstanding, or while the partition is disabled
     - Ignored
   * - A partition is disabled with a proposal outstanding
     - ``outstanding`` is cleared, and the commit that arrives afterwards is ignored
   * - A residual formed in the cycle in which a commit is applied
     - Dropped. It does not enter the window or the offset loop.
   * - Both polarizations of one partition commit or go late in one cycle
     - Independent. The counter adds 2.
   * - Several partitions propose in one cycle
     - Each gets its own commit, from the same vote
   * - A partition bound by a majority move proposes in the cycle of another vote
     - Answered with d = 0, by the vote that bound it, if its level still equals that vote. Otherwise answered by the
       vote of its cycle.
   * - Common phase not valid for a word
     - The word's samples are skipped by the window, the counts and the offset loop, except that an acquiring tracker
       takes its step against the held common phase. The common phase is held.
   * - A trace of a word lies half a quadrant or more from the majority of the steady traces
     - The trace is left out of the common phase and out of the steady set until it agrees with the followed traces
       again (after the commit of its slip).
   * - The steady traces of a word have no majority (four or more of them moved)
     - The steady traces near the predicted common phase go into the common phase, when two or more are near, or one
       while fewer than three traces are usable.
   * - No majority of the steady traces and too few of them near the prediction
     - The majority of the usable traces goes into the common phase. Without one, no trace does, and the common phase
       of the word is not valid.
   * - SRAM write and read in one cycle
     - Never the same address. The read address is the write address plus one.
   * - A write to a counter in the same cycle as a counter event
     - The write is ignored and the event is counted
   * - A write of 1 to IRQ_STATUS[k] in the same cycle as a late event of partition k
     - The new event wins and the bit stays set
   * - A counter read in the cycle of a counter event
     - Order free. The read returns the value before or after the event.
   * - A late event while LATE_k is 0xFFFF
     - Not counted, and IRQ_STATUS[k] is not set
   * - ``rst_n`` asserts during a ``clk`` register access
     - The access completes with ``apb_pslverr`` = 1, or normally if its acknowledge had already crossed. It never hangs
       and is never performed twice. A write answered with ``apb_pslverr`` may have been performed, and the reset clears
       it anyway.
   * - An access starts in the first cycle after ``rst_n`` rises
     - An access to a ``clk`` register whose SETUP phase is in the first ``pclk`` cycle after ``rst_n`` rises ends with
       ``apb_pslverr`` = 1. One that starts 5 or more ``pclk`` cycles after completes normally, and either outcome is
       allowed in between. Accesses to the monitor registers are not affected.
   * - ``presetn`` asserts during a ``clk`` register access
     - The access is abandoned on the APB side. A write whose request was already raised may still be performed once
       on the ``clk`` side, with the address and data it was raised with, and is otherwise not performed. No
       acknowledge is left over for the next access.
   * - An access whose SETUP phase falls in the release of ``presetn``
     - ``apb_pready`` stays 0 until the ``pclk`` logic leaves reset. The access then ends with ``apb_pslverr`` = 1 and
       read data 0, and a write is not performed.
   * - MON_CTRL written with [1] = 1 and [0] = 0
     - The monitor is disabled, no conversion runs, and MON_STATUS[0] is cleared
   * - A start and the monitor's ``ready`` in one ``pclk`` cycle
     - The start wins. MON_STATUS[0] stays 0 and the captured temperature is that of the conversion just ended.
   * - A start while a conversion is running
     - Not supported. You wait for MON_STATUS[0] before the next start.
   * - ``presetn`` asserts during a conversion
     - Order free. The monitor can end the conversion after the reset, and MON_STATUS[0] is then set with its result.
   * - ``presetn`` asserts before the monitor has sampled a start or enable
     - The monitor's ``start`` and ``enable`` pins are held at 0 from the assertion of ``presetn`` until the ``pclk``
       logic leaves reset, so no conversion starts from a write that had not reached the monitor, or from the state
       before the reset.
   * - A write to CONFIG or FLAG while a partition is enabled
     - Not supported. The behaviour of the enabled partitions is unspecified until they are disabled and enabled again.
