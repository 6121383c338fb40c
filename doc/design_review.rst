=============
Design review
=============

The architecture plan of the recombiner was reviewed before any design work, independently
of its writing and with only the requirements and the plan as input. Concrete cases were
worked through it step by step, from area and pin counts against the floorplan, through
timing budgets across boundaries and corners and the clock and power plans, to the design's
own hazards, and only faults that could be shown with a failing case were kept. A second
reading of the plan and the requirements found the cases R2-1 to R2-4. These findings hold
for the plan as first written, and the specification carries their fixes. A later reading of
the RTL for reset crossings found RTL-1, whose fix the specification carries as well.

Bench runs are named by their ``+test`` argument, and layout runs by their run record. A row
is marked open while the run that closes it has not been made. The serious cases (DR-1,
DR-2, DR-3 at delays 0 and 1, R2-1 and R2-2) are also planted back into the RTL as sign-off
faults, patches in tests/faults/, and sign-off checks that each one fails its bench run.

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
     - ``ahb``: a set written with its parts in every order and with waits, checked on
       outputs that use all eight taps of every filter, and a commit behind a set load
   * - DR-2
     - high
     - Output banks had fixed write and read slots. After a one-cycle input bubble, and
       always at 8 units, a beat fell in its bank's read slot while a queued read used it,
       two accesses to a single-port SRAM.
     - A beat is written when it arrives. A read that meets a write waits one cycle and
       the skid buffer covers it.
     - ``bubbles``, input bubbles under ``up_ready`` stalls, and ``workload`` and
       ``bubbles`` of the 8-unit build
   * - DR-3
     - high
     - Deskew wrote a pair only when both samples were in. At D = 0, and for the even sample
       at D = 1, a sample was read before it was written, and a pause after an even beat
       held that sample back.
     - Read on the even sample and write on the odd one, with bypass from the incoming
       sample and the pair register, so x[n] leaves at a fixed latency.
     - ``deskew``, D from 0 to 511, odd and even, with pauses after even beats
   * - DR-4
     - high
     - At power-up set 0 was loaded from an unwritten SRAM. After a core reset the first
       outputs ran before the reloaded set was active. Two switches with no samples flowing
       applied the first set.
     - Coefficient registers reset to zero and nothing loads until a set is selected.
       After a core reset issue waits for the settings fetch and the load, so sample 0
       carries the mark. A new switch while a mark waits reloads.
     - ``powerup`` (zero outputs with no set selected) and the four-state reset simulation,
       ``core_reset`` (a reset during a set load), ``switch`` (requests with the input idle,
       the newest winning)
   * - DR-5
     - high
     - A core reset in the middle of a toggle handshake reset its core-side end, so an AHB
       write was lost or done twice.
     - The core-side ends reset only from ``hresetn``. While the core is in reset they
       acknowledge at once with an error flag and the slave answers ERROR.
     - ``core_reset``: resets during delay writes and commits at both toggle levels, 16
       commits racing the end of a reset, and writes in the first cycle after
   * - DR-6
     - medium
     - After either reset alone the ``hclk`` registers and the core's copy disagreed. The
       block stopped while ENABLE read 1, or ran with zero delays.
     - The core fetches the settings after its reset. The slave refills from the core after
       ``hresetn`` before answering.
     - ``core_reset`` and ``ahb_reset``, each with readback and output checks, and
       ``ahb_reset`` with each order of release of the two resets
   * - DR-7
     - medium
     - Credit pulses raced the controller's reset release. Credits were lost, which cut
       throughput and then deadlocked, or beats were sent into a port in reset.
     - The controller clears its count on ``rst_n``. The port returns its 16 credits after
       a fixed wait, and the release skew is bounded by an integration rule.
     - ``core_reset`` with the controller released 0 and 8 cycles apart either way, then
       full throughput
   * - DR-8
     - medium
     - With ``up_ready`` only into a register, a beat was taken twice or the rate halved.
     - ``up_ready`` drives the ``up_`` register enable and the skid select directly, and
       only the ready towards the SRAMs is registered.
     - ``stalls``: random ``up_ready``, and every cycle with ``up_ready`` high taking a
       beat while a backlog drains, then ``workload``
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
     - tile-place-3: placed tile at SS with scan, clock gates, 5% OCV and uncertainty,
       +62.6 ps, met. Routed, in sign-off's timing of release-3 at SS, the five worst
       endpoints are two coefficient inputs (+8.5 and +39.1 ps), two accumulators into the
       adder tree (+35.6 and +37.0 ps) and the coefficient clock gate's enable (+36.7 ps), so
       every multiply path has more than +39 ps.
   * - DR-11
     - medium
     - Four deskew SRAMs abutted R0 put the east pair's pins against the west pair's M1 to
       M4 blockage, leaving 150 nets unroutable.
     - West pair MY and east pair R0 with a 5 um pin channel between them, output stack R0
       facing its logic.
     - The floorplan check in CI (``make top-floorplan-check``: macro orientation and pin
       edges), and the trial global route of top-floorplan-1, 0 overflow
   * - DR-12
     - low
     - The broadcast ran east to west on M7, which is vertical in the kit.
     - East-west buses on M6, or M4 where free. M7 only north to south.
     - The routing-layer check in CI, passed on the placed top, and sign-off ``routing`` on
       the routed top of release-2 (M1 to M7 signals, 22,082 um on M6 and 1,317 um on M7).
   * - DR-13
     - low
     - With too few stacked vias the SRAM macro grid can miss the top's 2.0% drop budget.
     - The specification derives the stack count per macro and the power grid script
       places it.
     - The IR report gives the drop within 10 um of each SRAM. In release-2 the SRAM pins
       were within the share (worst 10.22 mV, 1.62% of 0.63 V), but one spine row above two
       deskew SRAMs read 12.87 mV, because its rail had no via to the spine straps. With the
       grid's halo at 1.9 um, release-3 reads at most 10.80 mV (1.71%) within 10 um of any
       SRAM, and that row 5.49 mV.
   * - R2-1
     - high
     - A second switch while a mark waited reloaded the shadow registers in place. A beat
       that arrived halfway through took the still-armed mark, and its outputs used a mix
       of the two sets.
     - A request in ARMED withdraws the mark before the first shadow write. The mark is
       given only on a complete set, and requests during a load or a wait are held, the
       newest winning.
     - ``switch``, a request while a mark waits, with beats arriving during the reload
   * - R2-2
     - high
     - Reads made before a short core reset arrived after it and were stored as the new
       segment's first samples. The port then returned all 16 credits over occupied
       entries, and the FIFO overflowed.
     - Beats are discarded until the port's first credit pulse, which waits out the longest
       read latency after release. The controller's read latency is at most 12 cycles and
       ``rst_n`` stays low for at least 16.
     - ``core_reset``, a 16-cycle reset with reads in flight and the controller at 12
       cycles, and a step whose controller enters its reset 6 cycles after the port's
       release and leaves it 8 cycles later, so that stale beats arrive once the enable is
       set again; the fault is planted as ``tests/faults/beats_after_core_reset.patch``
   * - R2-3
     - high
     - After an odd-length segment whose last sample took a mark, the loader waited for a
       sample m+1 that never came. Software waiting for the load hung, and a segment
       started without waiting used the old set. After power-up it used zeros.
     - Sample 0 is held while a request is pending or a load runs and then carries the
       mark. The wait ends when the marked segment has ended and drained.
     - ``segments``: an odd-length segment whose last sample takes the mark with a request
       behind it, and two selects and an enable written back to back
   * - R2-4
     - high
     - Beats queued when enable fell had no stated fate. Kept, they became the next
       segment's first samples. Flushed, they took with them beats that the controller
       had already sent for the next segment.
     - Beats are discarded with their credits while enable is low. The controller starts a
       segment only after the previous one drained and ENABLE_ACTIVE shows the new enable.
     - ``segments``, enable cleared with beats queued and in flight, beats sent while
       enable is low, and enable cleared with the FIFO full behind a full output buffer
   * - RTL-1
     - medium
     - The core-side handshake ends keep their state through a core reset, but took the
       core's internal reset as data, although it asserts asynchronously to ``clk``. A reset
       asserting at a ``clk`` edge during a commit's SRAM write could resolve differently in
       the write enable and in the error flag, so a commit answered OKAY was not written, or
       one answered ERROR was. The SRAM keeps a lost word through the reset. The settings
       answer and the refill word had the same exposure.
     - The ends read the core's reset through a two-flip-flop synchronizer in ``clk`` that
       resets with ``hresetn``, so ERROR answers come two cycles later against the reset.
       The refill is answered two cycles after it takes the copy, with zero settings if the
       core has gone into reset meanwhile.
     - ``core_reset``: 16 commits racing the end of a reset, and writes during a reset at
       both toggle levels, on the shifted window. The metastable case cannot be simulated.
       Sign-off's ``crossings`` check, run on release-3's final top netlist (9 of 9 passed),
       finds ``rst_n`` and ``hresetn`` reaching only synchronizer chains; it does not judge
       reset-domain crossings, so the case itself stays untested.
