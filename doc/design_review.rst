Variscite-ROB design review
===========================

The plan of Variscite-ROB was reviewed twice before design work, by readers
who had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. Findings R1 to R14 come from
the first review and S1 to S5 from the second. Every case held for the plan as
it then stood, and each fix is now part of *Variscite-ROB interface* and
*Variscite-ROB plan*. Cases M1 and M2 are the two counterexamples that the
Murphi model of the bank pipeline found in the rules as first written. N1 was
found when sign-off ran the bench on the RTL as synthesis reads it.

Bench runs are runs of the top-level testbench, named by their plusargs.
``make model`` runs the Murphi models ``model/messages.m`` and
``model/bank_pipeline.m``. Layout findings are covered by the run records in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 10 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - R1
     - serious
     - Each west lane shared eight credits over its four bank queues. With
       ``enq_ready[2]`` low for 200 cycles, every lane's credits pile up in
       its bank 2 queue within about 40 cycles and banks 0, 1 and 3 run dry.
     - Credits per lane and bank (``fp_credit[15:0]``), eight for each queue.
     - fixed
     - ``+test=backpressure``
   * - R2
     - serious
     - No window and expected tag 100, then tags 100 and 101 back to back.
       101 reads its word at the edge that writes 100's increment, gets X or
       100, and opens a window whose head has already gone. 102 then opens a
       second window for the bucket.
     - B2 decides against the state at its own edge, with its own last
       allocation, the drain's update of the same cycle and reads merged with
       the write buffer.
     - fixed
     - ``+test=bank_hazards`` (tags 7, 6, 5), ``make model``
   * - R3
     - serious
     - Head 100 with 101 parked. 100 cuts through, the drain releases 101 and
       frees the window while the B1 hint of 102 still names it, so 102
       parks in a dead window and is never released.
     - A window closes only when its map is empty after both updates. B2
       ignores a hinted window that is no longer valid and takes the
       expected tag merged with the pending write-back.
     - fixed
     - ``+test=bank_hazards`` (tags 101, 100, 102, 103), ``make model``
   * - R4
     - serious
     - In one cycle the drain closes the window of bucket 5 (head write-back)
       and B2 cuts through bucket 300. Both write expected-tag macro 0 at one
       edge, one write is lost, and a later tag of that bucket waits a full
       timeout.
     - Every expected-tag write goes through the write buffer, which issues
       one write a macro an edge. ``rob_sram_2p`` asserts against a read and
       a write of one word at one edge.
     - fixed
     - ``+test=bank_hazards``, and the assertion in every run
   * - R5
     - serious
     - Tagger lane 0 asks for buckets 8 and 9 in consecutive cycles. The
       write for 8 lands at the edge that reads the shared word for 9, the
       macro returns X for the whole word, and a bypass keyed on the bucket
       misses it. About 3 in 1,024 request pairs hit this, and the bank's
       expected tags have the same case.
     - Writes are issued only at edges that do not read the same word, and
       every read merges the pending fields.
     - fixed
     - ``+test=tagger`` (four-state), ``make model`` (bank pipeline, for the
       expected tags)
   * - R6
     - serious
     - Head h+1 parked. h cuts through, the drain picks h+1, and in the next
       cycle B2 releases the in-order h+2 into the same output register
       edge, so a descriptor is lost or h+2 overtakes h+1.
     - The drain owns the output register in the cycle after its pick and B2
       does not release into it. S1 and S4 now also keep in-window arrivals
       off the output.
     - fixed
     - ``+test=bank_hazards``, ``make model`` (order property of the bank
       pipeline)
   * - R7
     - serious
     - ``enq_ready[0]`` is low longer than the timeout while tag 5 of a
       waiting window sits in the top's queue behind the stalled bank. The
       timer skips 5, 6 leaves first and 5 is later judged LATE.
     - Window timers stop while the bank holds no egress credit.
     - fixed
     - ``+test=backpressure`` (no model property checks the timer pause)
   * - R8
     - serious
     - Every window is open. The arrival that needs a window waits at B1,
       the descriptors that would fill the other windows' gaps queue behind
       it, and every window leaves only by a full timeout.
     - The window with the largest timer expires at once (FORCED), and the
       arrival takes the window that frees.
     - fixed
     - ``+test=full_table``, ``make model`` (one window, no deadlock). The
       forced timeout's latency rests on the bench alone.
   * - R9
     - serious
     - After a core reset alone in mid-traffic, a 128-cycle memory sweep held
       off tag requests, which have no ready and must be answered within 8
       cycles.
     - No sweep. A valid flop for each macro word, cleared by reset, makes an
       unwritten word read as zero.
     - fixed
     - ``+test=core_reset``
   * - R10
     - serious
     - The tagger touched the north edge, so the 620 north port buffers had
       no top rows near their ports, and their nets would cross the tagger on
       M7 (about 1,300 usable tracks for 1,240 wires).
     - A strip of top rows at least 4 um wide along every die edge, with the
       tagger below the north strip.
     - fixed
     - ``runs/route_first.rst`` (port buffers in the top's 5.4 um edge
       strips, the top's grid)
   * - R11
     - serious
     - About 1,150 tagger macro inputs need 50 ps of hold. At about five
       ``BUFx2`` an input, hold cells take 17% of the tagger's cell area
       against 7%, and the ECO's 750 cells cannot add them later.
     - HB delay cells allowed for hold, macro clock pins on the register
       tree, and base hold repaired against the later 10 ps.
     - fixed
     - ``runs/route_first.rst`` (hold repair with HB delay cells). Delay-cell
       area is 4.5% in the tagger, 2.3% in the bank (48 windows) and 6.2% at
       the top, estimates on the typical-only macro view.
   * - R12
     - minor
     - Reserved M6 tracks are 0.192 um apart, and a stock 0.288 um M6 strap
       covers one or two of them.
     - Partition M6 supply wires are built from minimum-width wires on the
       free tracks only, with one staggered cut per M5 crossing.
     - fixed
     - ``runs/route_first.rst`` (reserved M6 tracks), and the floorplan check
       in CI, which checks signal and supply wires against the reserved
       tracks
   * - R13
     - minor
     - The core has raised its acknowledge and holds the read data when a
       core reset clears both, while the ring's synchronizer already holds
       the acknowledge. The ring then returns cleared data with status OK.
     - The core answers every request, in reset too, and keeps an answer
       with its read data through a reset until the request falls. The
       status follows the answer's ok bit: OK with the value read for an
       access the core performed, ABORTED for one it did not.
     - fixed
     - ``+test=ring`` (``rst_n`` swept across an open read, and a TIMEOUT
       write across core resets of 4 to 25 cycles)
   * - R14
     - minor
     - A core-register access takes several ring cycles and ``ring_in`` has
       no ready, so words behind an open access have nowhere to wait.
     - One access in flight on the ring. A request that reaches a node still
       closing its last handshake waits inside the node.
     - fixed
     - ``+test=ring`` (two accesses back to back)
   * - S1
     - serious
     - Head 4 with 5 parked, then tags 4 and 6 back to back. 4 cuts through,
       the drain picks 5 in the next cycle, and B2, which sees head 6,
       releases 6 a cycle before the data of 5 reaches the output. The lane
       sends 4, 6, 5.
     - Every arrival for a bucket with a window parks, the head tag included.
       Only the drain releases from a window.
     - fixed
     - ``+test=bank_hazards`` (case 1), ``make model``
   * - S2
     - serious
     - Head 4 with 5 parked, then tags 4 and 21 back to back. With the drain
       reading slot 5 and advancing the head, 21 is 15 ahead and parks in
       slot 5 at the same edge. The read returns X and descriptor 5 is
       corrupted.
     - B2 holds one cycle when its slot write addresses the word that the
       drain reads at that edge.
     - fixed
     - ``+test=bank_hazards`` (case 2), ``make model``
   * - S3
     - serious
     - Bucket 1's counter holds 937 before a reset in mid-traffic. Bucket 0
       of the same word asks first, and its masked write marks the word
       valid, so bucket 1's first request returns 937 instead of 0. The
       bank's expected tags fail the same way, so tagger and bank disagree.
     - The first write to a word whose valid flop is clear writes all four
       fields, with zero in those that have no new value.
     - fixed
     - ``+test=core_reset`` (second reset)
   * - S4
     - serious
     - Tags 1, 0, 3, 2 and so on for one bucket. B2 holds in every cycle in
       which the drain owns the output, so each parked descriptor costs two
       cycles and the block gives 2,667 descriptors per 1,000 cycles against
       4,000. An in-order workload hides this.
     - B2 keeps running while the drain releases. An in-order arrival with no
       window opens one and parks in that cycle, so B2 holds only when no
       window is free. Drain focus serves a lagging window first.
     - partly fixed, listed miss
     - ``+test=reorder`` (reorder_descriptors_per_kcycle, see the plan,
       section Results)
   * - S5
     - serious
     - No port shows when the block's reset starts or ends. A sender that
       leaves reset later loses initial credits (all eight, and its lane
       hangs), a sender that is not reset counts 16 credits for eight
       entries, and one that sends into the reset loses the descriptor.
     - Registered ``fp_link_up``, high from cycle R+1, initial credits in
       cycles R+2 to R+9, and a sender that holds its counts at zero while
       ``fp_link_up`` is low.
     - fixed
     - ``+test=core_reset`` (link-up, credits cleared)
   * - M1
     - serious
     - A window of bucket 0 closes at edge e and queues expected tag 2 in the
       write buffer. A duplicate of tag 0, hinted to that window, is judged
       LATE and holds because the drain owns the output. The buffer then
       writes the word, and the held operand sees the valid flop set with
       read data from before the write, so it reads X or releases tag 0 a
       second time as ORDERED.
     - B2 keeps its merged expected tag in a register while it holds, and
       updates it when a window of the same bucket closes and writes back its
       head.
     - fixed
     - ``+test=bank_hazards``, ``make model``
   * - M2
     - serious
     - Tag 2 opens a window for bucket A and parks at edge e. A duplicate of
       tag 2 enters B2 at e with a missed hint, is found DUPLICATE through the
       last-allocation correction, and holds because the drain owns the
       output. One cycle later that correction no longer names the window,
       so the duplicate opens a second window for the bucket.
     - The last-allocation hint is kept with the held operand.
     - fixed
     - ``+test=bank_hazards``, ``make model``
   * - N1
     - serious
     - The write buffer's merge wrote a staged field through a part-select at
       12 times the field number, which synthesis read as a write of zero. A
       bucket whose newest write-back was still staged then read a stale
       expected tag, and in-order descriptors were released as AHEAD (reorder
       run on the netlist, first miss at cycle 868).
     - Each field is selected by a constant index.
     - fixed
     - sign-off's mutant run (bench on the RTL as synthesis reads it),
       ``+test=reorder``

The first review also checked these and found them sound for the plan as it
then stood: macro counts and word maps (40 macros at 48 windows, now 48 at
64), the cut-through and tag latencies against their limits, the five-cycle
west credit loop against eight credits, macro paths with the 10%
typical-only derate, port budgets against the mean clock arrival, reset order
across the levels, scan chains on one clock each, the IR split, and the
sign-off capacity (the largest level is about 60,000 cells). The bus stages
have since added two cycles to the cut-through and to each bank credit loop,
and the plan derives both again.

Power grid at the boundary between levels
-----------------------------------------

After the first whole sign-off runs the top failed its static IR drop (7.14%
on VDD and 4.30% on VSS against 1.0%, ``runs/ir_top.rst``). The power plan,
the grid scripts and that run record were then reviewed with the reported
currents, together with the fix first proposed (the partitions' supply pins
cut to the pieces under the top's M7 straps). Findings P1 to P5 come from
that review. C1 to C4 and D1 to D3 came later from a reading of the run
records, scripts and reports, with no flow run for the reading. Where a later
finding repeats a P finding, its row names it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 10 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - P1
     - serious
     - With pins cut to pieces 10.8 um apart on 32 nm M6 wires, the drop
       along M6 between landings is about 2.0 mV in the bank and 3.5 mV in
       the tagger, against 0.5 mV and 1.3 mV left of their 2.0% shares.
       More M6 wires on the free tracks cannot make it up.
     - One strap pattern for both levels: the partitions' M5 straps and the
       top's M7 straps share pitch (5.184 um) and phase (2.604 um), VDD over
       VDD, and the partition pins are the 0.544 um M6 pieces at those
       crossings, with a VIA56 cut below and VIA67 cuts above.
     - fixed
     - partition and top runs of power and ir on the new grid
       (``runs/supply_pattern.rst``). The abstracts first left the supply
       wires between the pieces open on M6, and the top's lvs found the top
       routed over them; they are now closed, and ``make
       check-partition-wiring`` finds top wires touching a partition's wires
       of another net (``runs/partition_wiring.rst``)
   * - P2
     - serious
     - No pitch of 10.8 or 5.4 um fits the 77.76 um bank pitch on the
       0.576 um origin grid, so banks 1 to 3 would get no VIA67 cut.
     - 5.184 um (9 x 0.576 um, fifteen to a bank pitch), set once in the
       grid script that both levels read. Partition origins in the top snap
       to whole pitches.
     - fixed
     - ``make check-floorplan`` (every pin piece has a cut, every partition
       origin on a whole pitch), seen to fail on the top with bank 1 moved
       one site (``make check-floorplan-refuses``)
   * - P3
     - serious
     - With an ideal spread, the top's M7 straps between M8 crossings
       21.6 um apart still drop about 6.6 mV over the tagger (about 1.03%)
       before the top's own cells.
     - Bundles of three straps per net, 0.864 um apart, over every macro in
       the partitions' M5 and above them in the top's M7, each top bundle
       running on to the nearest M8 row of its net.
     - fixed (top IR 0.54% and 0.38%)
     - the top's whole sign-off run (``runs/signoff_pattern.rst``)
   * - P4
     - serious
     - The bank's slot column draws about 76 of 110 mW under one or two
       straps. If sign-off shares a partition's current evenly over its
       pins, the top can pass while the chip exceeds 3% there.
     - The top's bundles are sized from the partitions' own pin currents
       (``scripts/strap_drop.py``), and the plan states how sign-off places
       a partition's current and the margin between the two placements.
     - fixed (2.35% at worst across the levels)
     - ``make strap-drop`` on each partition's current files
       (``runs/signoff_pattern.rst``)
   * - P5
     - minor
     - A pitch that does not match the partition pattern leaves new straps
       without cuts, or pin pieces without a strap that still draw current
       at the top.
     - Pitch, phase and bundles are one setting. The flow stops when a strap
       misses the pattern, and a partition is rebuilt whenever the setting
       changes, because the grid script is an input of every stage.
     - fixed
     - the grid's own check in every floorplan, ``make check-floorplan``
   * - C1
     - major
     - As P1 and P2. The partition's own run holds each full-width M6 pin
       ideal, so its 1.93% leaves out any drop along M6, and the top's run
       drew each wire's current at its middle, 0.7 um from the nearest cut.
     - As P1 and P2.
     - fixed
     - as P1 and P2
   * - C2
     - major
     - As P3 and P4.
     - As P3 and P4.
     - fixed
     - as P3 and P4
   * - C3
     - major
     - The sign-off figures came from different commits and benches: the
       partitions' runs predate the bench merge of 4189e05, and the
       revisions were made from layouts that the grid change replaces.
     - Every level of both revisions is signed off again from one commit
       built from a clean checkout.
     - fixed at b8fb1f4, where every level of both revisions passed its
       whole sign-off run from one build with an empty build folder. The
       top's repair and the revisions changed after it (flat timing across
       the hierarchy and the ``fp_*`` inputs' setup), and the RTL changed
       after it. On the current RTL every level of both revisions passes
       its whole sign-off run on one build of c27c409; its record does not
       say whether that build began with an empty build folder
     - ``runs/signoff_one_commit.rst``, ``runs/clock_slew.rst``
   * - C4
     - minor
     - The plan gave the partitions' M6 supply set as repeating every
       16.128 um, while the grid script repeats it every 5.376 um, and its
       power table took every macro at 3 mW while sign-off adds 3 mW to the
       macro's Liberty power under the workload.
     - The plan's grid table and IR shares are derived again from the
       sign-off power, and say which figures rest on the typical-only macro
       view.
     - fixed
     - *Variscite-ROB plan*, section Power grid
   * - D1
     - major
     - The note on remaining margins gave the flow's own timing (bank setup
       +12.7 ps) where sign-off read +2.2 ps.
     - The margins come from the sign-off runs and flat timing of each
       revision, for every target.
     - fixed
     - *Variscite-ROB integration notes*, section Remaining margins;
       ``doc/margins.rst``, written by ``scripts/signoff_margins.py``
   * - D2
     - minor
     - The revision's own targets (hold uncertainty 10 ps, 90 ps transition
       on data nets) stood only in ``eco/next_stepping.sdc``, so a revision
       configuration that lost that file would still pass.
     - The targets go into ``signoff/rob_LEVEL_eco.toml`` where the command
       takes them. It takes neither: the locked limits file's
       ``max_slew_ns`` may not be set again, and its clock entries bind
       before a revision entry of 10 ps hold uncertainty, which a
       configuration without the next stepping's SDC then passed. Each
       revision configuration says so, and an own check stands in: every
       mode reads the next stepping's SDC last, and that SDC states both
       rules.
     - fixed by an own check; the command's sdc check does not hold the
       revision to its rules
     - ``runs/revision_limits.rst``; ``make check-revision-config`` and its
       refusal case
   * - D3
     - minor
     - The release rate on reordered traffic (2,111 to 3,574 a 1,000 cycles
       on the measured workloads) falls short of four in and four out per
       cycle.
     - Listed as a miss, with each workload's figure in the plan (section
       Results), and the integration notes give the rate to expect.
     - listed miss
     - ``+test=reorder``
