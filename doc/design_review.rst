=============
Design review
=============

The architecture plan of the recombiner was reviewed before any design work by reviewers
who had no part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, from area and pin counts against the floorplan,
through timing budgets across boundaries and corners and the clock and power plans, to the
design's own hazards, and reported only faults they could show with a failing case. A
second reading of the plan and the requirements found the cases R2-1 to R2-4. Every finding
below holds for the plan as first written, and the specification carries its fix.

Bench runs are named by their ``+test`` argument. A layout row is marked open until its run
has been made.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - The 256x128 macro writes all 128 bits at once. A 96-bit tap word arrives as three
       32-bit AHB writes, so each write destroyed the other two thirds of the word.
     - The parts gather in a staging register in ``hclk``, and the write that completes the
       word commits it whole.
     - ``ahb``, with parts in varied order and with waits, checked on outputs that use all
       eight taps of every filter
   * - DR-2
     - high
     - Output banks had fixed write and read slots. After a one-cycle input bubble, and
       always at 8 units, a beat fell in its bank's read slot while a queued read used it,
       two accesses to a single-port SRAM.
     - A beat is written when it arrives. A read that meets a write waits one cycle and
       the skid buffer covers it.
     - ``bubbles`` under ``up_ready`` stalls, and ``workload`` of the 8-unit build
   * - DR-3
     - high
     - Deskew wrote a pair only when both samples were in. At D = 0, and for the even sample
       at D = 1, a sample was read before it was written, and a pause after an even beat
       held that sample back.
     - Read on the even sample and write on the odd one, with bypass from the incoming
       sample and the pair register, so x[n] leaves at a fixed latency.
     - ``deskew``, D from 0 to 511 with pauses after even beats
   * - DR-4
     - high
     - At power-up set 0 was loaded from an unwritten SRAM. After a core reset the first
       outputs ran before the reloaded set was active. Two switches with no samples flowing
       applied the first set.
     - Coefficient registers reset to zero and nothing loads until a set is selected.
       After a core reset issue waits for the settings fetch and the load, so sample 0
       carries the mark. A new switch while a mark waits reloads.
     - Four-state reset simulation, ``core_reset``, ``switch``
   * - DR-5
     - high
     - A core reset in the middle of a toggle handshake reset its core-side end, so an AHB
       write was lost or done twice.
     - The core-side ends reset only from ``hresetn``. While the core is in reset they
       acknowledge at once with an error flag and the slave answers ERROR.
     - ``core_reset``, during coefficient and delay writes at both toggle parities, and a
       write in the first cycle after
   * - DR-6
     - medium
     - After either reset alone the ``hclk`` registers and the core's copy disagreed. The
       block stopped while ENABLE read 1, or ran with zero delays.
     - The core fetches the settings after its reset. The slave refills from the core after
       ``hresetn`` before answering.
     - ``core_reset``, ``ahb_reset``, each with readback and output checks
   * - DR-7
     - medium
     - Credit pulses raced the controller's reset release. Credits were lost, which cut
       throughput and then deadlocked, or beats were sent into a port in reset.
     - The controller clears its count on ``rst_n``. The port returns its 16 credits after
       a fixed wait, and the release skew is bounded by an integration rule.
     - ``core_reset`` with the controller released 0 and 8 cycles apart, then full
       throughput
   * - DR-8
     - medium
     - With ``up_ready`` only into a register, a beat was taken twice or the rate halved.
     - ``up_ready`` drives the ``up_`` register enable and the skid select directly, and
       only the ready towards the SRAMs is registered.
     - ``stalls`` with random ``up_ready``, ``workload``
   * - DR-9
     - medium
     - Nothing cleared state between segments, so a segment's first outputs took the
       previous segment's samples, and its first D samples did too.
     - A rising enable clears pair registers, fill counts and the index, and
       ``sample_first`` makes earlier history read as zero.
     - ``segments``, a second segment after an odd-length first one, compared with a fresh
       start
   * - DR-10
     - medium
     - The stage budget assumed 50 ps of flip-flop overhead. The kit gives about 110,
       leaving about 805 ps, and a one-cycle 10x12 multiply needs 680 to 800.
     - The multiply ends in a carry-save pair and the accumulate stage does the add.
     - Placed tile timing at SS with scan, clock gates, OCV and uncertainty (open)
   * - DR-11
     - medium
     - Four deskew SRAMs abutted R0 put the east pair's pins against the west pair's M1 to
       M4 blockage, leaving 150 nets unroutable.
     - West pair MY and east pair R0 with a 5 um pin channel between them, output stack R0
       facing its logic.
     - Floorplan check in CI and the top's global route without overflow (open)
   * - DR-12
     - low
     - The broadcast ran east to west on M7, which is vertical in the kit.
     - East-west buses on M6, or M4 where free. M7 only north to south.
     - Routing-layer check in CI and the top's routed wire length by layer (open)
   * - DR-13
     - low
     - With too few stacked vias the SRAM macro grid can miss the top's 2.0% drop budget.
     - The specification derives the stack count per macro and the power grid script
       places it.
     - The top's IR-drop run, with the drop near each SRAM (open)
   * - R2-1
     - high
     - A second switch while a mark waited reloaded the shadow registers in place. A beat
       that arrived halfway through took the still-armed mark, and its outputs used a mix
       of the two sets.
     - A request in ARMED withdraws the mark before the first shadow write. The mark is
       given only on a complete set, and requests during a load or a wait are held, the
       newest winning.
     - ``switch``, with a beat arriving during the reload
   * - R2-2
     - high
     - Reads made before a short core reset arrived after it and were stored as the new
       segment's first samples. The port then returned all 16 credits over occupied
       entries, and the FIFO overflowed.
     - Beats are discarded until the first credit, which comes 32 cycles after release. The
       controller's read latency is at most 12 cycles and ``rst_n`` stays low for at least
       16.
     - ``core_reset``, a 16-cycle reset with reads in flight and the controller at 12
       cycles
   * - R2-3
     - high
     - After an odd-length segment whose last sample took a mark, the loader waited for a
       sample m+1 that never came. Software waiting for the load hung, and a segment
       started without waiting used the old set. After power-up it used zeros.
     - Sample 0 is held while a request is pending or a load runs and then carries the
       mark. The wait ends when the marked segment has ended and drained.
     - ``segments``, ``switch``, a select and an enable written back to back
   * - R2-4
     - high
     - Beats queued when enable fell had no stated fate. Kept, they became the next
       segment's first samples. Flushed, they took with them beats that the controller
       had already sent for the next segment.
     - Beats are discarded with their credits while enable is low. The controller starts a
       segment only after the previous one drained and ENABLE_ACTIVE shows the new enable.
     - ``segments``, enable cleared with beats queued and in flight
