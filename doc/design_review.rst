=============
Design review
=============

The plan was reviewed twice against the specification, by working concrete cases through it and
recomputing its budgets. Each finding below held for the plan as it then stood. R1 to R15 come from the
first review and S1 to S6 from the second. C1 to C5 come from a reading of the routed design at
``b13b601``, against its reports. The fixes are part of the plan and of the ports and registers, and
for C1 to C5 of the flow. V1 to V5 come from a review of revision 1.1 (the plan, Revision 1.1) by a
reviewer who was given only the specification and the change, and W1 to W5 from such a review of
revision 2.0 (the plan, Revision 2.0). X1 to X4 come from such a review of revision 3.0 (the plan,
Revision 3.0), which found no serious fault, and X5 from the extra testbench's check of the step-0 rule.
Y1 to Y12 come from such a review of revision 3.2 (the plan, Revision 3.2), which traced each case through
the patched sequencer and also ran them in a simulation of its own. Z1 to Z11 come from such a review of
revision 4.0 (the plan, Revision 4.0), given the drafts of its floorplans from the first layout run. It
found no case that loses, repeats or shifts a bit cell, and recomputed the levels, the two-cycle read and
its slacks without a fault. Z12 and Z13 come from the first full pass of release 4.0 (its spare check and
sign-off), and were taken up in its closure with the review's rows. T1 to T13 come from such a review of
revision 5.0 (the plan, Revision 5.0), given the plan as written from the layout of run R84, after the
first floorplans had been tried. Its findings were taken into the layouts of runs R85 to R87. The review of revision 2.0 worked each gate's cases by hand
and ran the 1.1 and 2.0 tops in lockstep on every bench run with four seeds, and found no functional fault. It saw the patch before
the top's gates were taken out again, which returns those registers to their 1.1 form, the host beat
register aside, whose hold became an enable.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Trim counted in write-clock cycles. Trims 0 and 15 through a switch from A to B shift one track
       against the other by 40.9 ns, and a ramp from 0.5 to 1.0 halves a trim in cells.
     - serious
     - Trim counts bit cells (0 to 31). The aligner delays cells, never positions, and pauses during a
       drain.
     - band switch A to B to A under sustained load with trims 0, 7 and 31. Ramp 0.5 to 1.0 with unequal
       trims
   * - R2
     - At ratio 1.0 from phase 0 every cell sits at position 0 and loses any negative offset, and at 0.75
       and 1.3 many cells lie near an edge.
     - serious
     - A shifted transition joins the neighbouring cycle when that cycle then holds at most two, and
       saturates only otherwise, which needs ratio below 0.742. Reset phase 16/64.
     - directed runs at ratios 0.5, 0.75, 1.0 and 1.3 with offsets -16 and +15, checked against the model
   * - R3
     - A start sent right after track 15's first beat reaches the grid before the beat reaches the bit
       buffer, and an empty track stalls only its own partition. The last bits of a record wait for
       lookahead.
     - serious
     - Start waits for every ``track_primed``, any ``track_low`` stalls all 16 tracks, and a stop pads and
       drains before it is reported.
     - start right after the last track's first beat. One track starved in mid-stream. End of a record
   * - R4
     - A host reset alone clears tables and trim while the write pipeline reads them, and resets the
       parser's view of band and run while the sequencer runs on.
     - serious
     - A host reset resets the whole block, and the parser takes the band from a synchronized
       ``seq_band``.
     - host reset alone in mid-traffic, with an access in the first cycle after it
   * - R5
     - A write-domain reset after one speed-change command clears only the sequencer's end of the toggle,
       which then repeats the command. After two commands nothing happens.
     - serious
     - Both resets clear both ends of every toggle crossing.
     - write-domain reset alone after one and after two commands
   * - R6
     - The stop was reported about 5.5 cycles after ``seq_run`` fell, with cells still in the pipeline. A
       trim write then skipped or repeated up to 12 cycles of cells.
     - serious
     - Running lasts until the drain has ended and the stop is reported.
     - trim write in the first cycle after ``stop_done``. Table write in the cycle a change starts
   * - R7
     - Ingress stalled with the return stream. A stall longer than 29.8 us underflows every track, and a
       reader that waits for ``TLAST`` of a two-read packet deadlocks the block.
     - serious
     - Return FIFO of 8 words, at most 8 reads per packet, ingress held only when it is full, and
       ``m_axis_tready`` never waits on ``s_axis``.
     - return stream held off during sustained load
   * - R8
     - The SRAM column with halos is 743 um wide, against a west half of 625 um.
     - serious
     - 743 um SRAM column, 507 um east zone, 302 um middle zone.
     - first floorplan and its density map. Floorplan check in CI
   * - R9
     - Lead and trail of the forwarded-clock window were swapped, so data trailing by 2.5 ns looked legal.
     - minor
     - Trail at most 1.82 ns and lead at most 2.79 ns in band A, 3.10 and 4.15 ns in band B.
     - output-delay checks in both bands at sign-off. Flat timing across the hierarchy
   * - R10
     - After reset band A is in use, and a write to its tables was refused though no track ran.
     - minor
     - The band-in-use refusal applies only while running.
     - reset, then write and read back both table sets
   * - R11
     - A path from ``s_axis_tdest`` to ``s_axis_tready`` has 0.56 ns, and the ``in_ready`` threshold of
       four beats had no margin over the pipeline.
     - minor
     - Registered ``s_axis_tready`` with a skid buffer, and a threshold derived from the final stage
       count.
     - assertion that no word is written to a full FIFO. Single-track burst during a band switch
   * - R12
     - A switch toward a stopped ``wclk_b`` stops the muxed clock, and with it the sequencer that waits
       for the mux.
     - minor
     - Host-clock watchdog returns the select to the old side, and the change is reported failed.
     - band switch with ``wclk_b`` stopped
   * - R13
     - The gap of a band switch moves by a few cycles, so a lost or repeated cell cannot be told by timing.
     - minor
     - The plan bounds the gap, and the testbench checks cells by content across the switch.
     - band switch under sustained load, gap checked against its bound
   * - R14
     - Counting valid slots gives about 16 cells a cycle on random data.
     - minor
     - ``bit_cell_rate`` counts every checked cell, cells without a transition included.
     - sustained workload
   * - R15
     - A word waits in the bit buffer for a ratio-dependent time (about 45 cycles at 1.3), so latency from
       the SRAM read is not fixed.
     - minor
     - Latency counts from the cycle in which the re-timer takes a cell from the bit buffer.
     - per-track latency assertion
   * - S1
     - All tracks run and the host sends 300 beats to track 0 before serving track 1. Track 0 fills and
       holds the stream, track 1 goes low and stalls the grid, and nothing drains again. Before a start,
       too many beats to one track hang the same way.
     - serious
     - ``LEAD_LIMIT`` of 118 beats between any two tracks, and at most 125 beats per track before the
       start, derived from FIFO depth, start and low levels and the ingress pipeline.
     - one track led by 118 beats, before the start and while running
   * - S2
     - The watchdog returns the select to A just after side B's first stage has captured it. Side B still
       turns on and overlaps side A at the OR, or does so later when ``wclk_b`` restarts.
     - serious
     - On time-out the target side's synchronizer and enable are cleared asynchronously, the clear is held
       until the next change request, and the old side is reselected only after 2 host cycles (16 ns).
     - switch to a late-starting ``wclk_b`` with the time-out placed after side B's first stage. Clock
       overlap assertion on the muxed clock
   * - S3
     - A stall lowers ``seq_run``, and a parser deciding from a synchronized ``seq_run`` accepts a trim
       write in mid-write. The track then repeats two cells. The gap of a band change and the time
       before the first grid cycle open the trims too.
     - serious
     - Host-domain running flag, set when a start is accepted and cleared when the stop is reported or by
       either reset, decides the refusals.
     - trim and table writes during a stall, a band-change gap and a start waiting for priming, all
       refused. Static-crossing assertion
   * - S4
     - Beats for the next record sent after a stop are written during the drain, after old data on one
       track and after padding on another, and a host that keeps loading stops the stop from ending.
     - serious
     - Data beats are held at the ingress from the acceptance of a stop until it is reported.
     - next record's beats sent right after the stop, checked by content and alignment
   * - S5
     - A ramp through 0.625 ending at 0.5 leaves cells at 8/64 and 40/64. An offset of -16 on a first cell
       after a full cycle then saturates for the whole write.
     - serious
     - A change ending at 0.5 steers the phase into [16/64, 17/64) with ratio 0.5 + 1/256 before it is
       reported done.
     - every offset from -16 to +15 after ramps ending at 0.5 from several phases
   * - S6
     - Counted from the ``host_clk`` pin, a west output keeps 4.16 ns for insertion, flop and buffer,
       against an insertion budget of 4.3 ns.
     - serious
     - West and partition port budgets are counted from the mean clock arrival at the port registers, so
       insertion cancels with the buffer manager's own.
     - port budgets through the mean arrival in the constraints. West ports timed with the built tree at
       sign-off
   * - C1
     - The write-clock domain keeps 17 ps of its 0.7 ns skew limit on the sign-off extraction (run R28).
       The capture registers hang from the SRAMs' clock nets 0.3 to 0.6 ns behind the other leaves, so the
       partition's tree takes 0.62 ns of the domain, and any metal change at either level can break it.
     - serious
     - Capture trees built ahead of the main tree, with each SRAM's read clock pin behind the root, so the
       tree builder drives the roots early. Capture registers placed at their own data pins. The domain's
       budget is derived in the plan (Clock trees).
     - flat timing at both corners in both bands: 0.442 ns at the slow corner, 0.258 ns of margin (runs
       R29 and R32)
   * - C2
     - The flow reads setup 0.19 ns and hold up to 0.03 ns better than sign-off on the same layout, never
       times band_b, scan_shift or the typical corner after routing, and pads hold to 0.1 ns where
       sign-off then keeps 9 ps.
     - serious
     - An ECO stage on the routed database repairs every mode at every corner on parasitics scaled per
       corner as sign-off scales them. The final report reads each corner's own parasitics.
     - ECO report against sign-off's figures at each mode and corner (run R32). Partition hold at
       sign-off +0.076 ns
   * - C3
     - The flat timing across the hierarchy leaves scan_shift out, so the shift paths between the trees
       and the skew of each scan-clock tree are judged at neither level as a whole.
     - moderate
     - Scan shift timed flat at both corners, with each tree's skew over the chains' registers. A clock pin
       that no clock reaches now fails.
     - flat timing, scan_shift sessions (runs R32 and R34). Bad input of a register clocked ahead of its
       test mux
   * - C4
     - The README's cell figures do not add up: 26,780 placed cells a partition and 83,450 in all, against
       4 x 26,780 + 7,746 = 114,866.
     - minor
     - One count by class at every level, fill and macros left out. The plan's estimates are corrected to
       the measured counts. Nothing was added or removed.
     - make cell-count, with a bad input that no class takes (run R34)
   * - C5
     - The plan and the specification put the partition's grid on Metal5 and TopMetal1, but its core had
       Metal1 rails joined straight to TopMetal1, with Metal5 only over the SRAMs.
     - moderate
     - Metal5 straps in the core join the TopMetal1 straps, and the plan (Power) derives widths and
       pitches from the drawn current, the 1.5% share and the tracks that they take.
     - static IR analysis at sign-off (runs R31 and R34)
   * - V1
     - The change is described as an ECO on the routed top with the 1.0 RTL untouched, so a reader of the
       plan alone finds no RTL in which 0x08 exists: the bench, coverage and mutants could not run on the
       new crossing, and the plan pointed to a section that did not exist.
     - serious
     - No fault of the design. The 1.1 RTL is the 1.0 RTL with the patch in ``eco/underflow_tracks``
       applied, and the bench, coverage, mutants and equivalence run on that copy. The plan now says so
       and has the section Release 1.1 ECO.
     - sign-off of the ECO top on the patched RTL and netlists
   * - V2
     - With every stall cycle collected, a stall that lasts past a firmware clear of ``STATUS.underflow``
       and of track 3 sets track 3 again without setting ``underflow`` again, so a bit shows set that set
       no ``underflow``.
     - moderate
     - Tracks are collected only in the first cycle of a stall, by the same signal that toggles the
       underflow event.
     - test with a clear during a long stall on the patched RTL and netlists
   * - V3
     - The claim that ``STATUS.underflow`` is set no later than the first track bit rests on equal delays
       in two crossings bounded only by 7.0 ns each. With the event's path at 7.0 ns and the request's at
       0.2 ns, the track bit is set one host cycle before ``underflow``.
     - minor
     - The request passes one more host register than the event, which covers a difference of up to a
       write-clock period between the two crossings.
     - assertion of the order in the bench, on RTL and netlists
   * - V4
     - ``wclk_rst_n`` alone in the middle of a transfer loses the tracks on their way while the underflow
       event of their stall has already set ``STATUS.underflow``.
     - minor
     - None. Either reset clears every crossing end of the write domain, the underflow event on its way
       included, and the grid's stall ends with the reset. The plan and the interface state that flags on
       their way at a reset are lost.
     - test of a write-clock reset alone, which keeps the register
   * - V5
     - The plan's Run control says the grid still stalls on low tracks while a stop settles, and the
       change listed the stall phases anew, leaving open whether such a stall sets a track bit.
     - minor
     - The collect enable is the signal that toggles the underflow event, and the plan states that the
       waits of a stop are not stalls and set neither.
     - stop test on the patched RTL with a low track during the settle
   * - W1
     - A reset asserted while an SRAM read is under way clears ``read_pending_q``, so ``capture_q`` keeps
       its old word where 1.1 would load ``B_DOUT``.
     - none
     - None needed: ``capture_valid_q``, the only qualifier of that register's reader, is cleared by the
       same reset.
     - reset sweep on the 2.0 RTL and netlists. Equivalence with release 1.1 with the capture gates held
       open
   * - W2
     - The Gray copies of both FIFO pointers equal the code of their count only in states that the reset
       reaches. A scan load can leave them apart until the next reset.
     - none
     - None needed: functional use follows a reset, as the plan's Resets section requires.
     - clock failure run in test mode. Equivalence with release 1.1 with the pointer gates held open
   * - W3
     - The capture registers' gate must stand between the capture root at ``B_CLK`` and the leaves, or the
       registers fall onto the main tree and may clock before the SRAM.
     - minor
     - The capture tree step puts the gate there, beside the root.
     - the tree stage's capture arrivals at both corners. Sign-off slack in every mode and corner
   * - W4
     - New enable paths into clock gates from ports and wide compares (``s_axis_tvalid``, ``seq_ratio``,
       ``head_take``, ``in_valid``), against gate clock pins that come ahead of the leaves.
     - minor
     - Gates are placed with their registers, and the gate checks are timed with every other check. At the
       top the gates were taken out, for the skew that they cost.
     - sign-off slack in both bands at every corner. Port skew at the top's port registers
   * - W5
     - Two comments of the patch were stale: the ratio changes at a start, a stop and in steering as well as
       in a ramp, and the capture register no longer loads on every edge.
     - minor
     - Both comments corrected.
     - reading of the patch
   * - X1
     - Revision 3.0 spends the cycle kept in reserve, so the latency is exactly at the limit of 7 cycles,
       yet no test holds it. A patch with two added stages (latency 8) gives an A to B gap near 197 ns,
       inside the 3.0 bound, and every track stays equal, so the bench would pass.
     - minor
     - A checker bound to the write pipeline holds every track's cells at the pins exactly 7 edges after
       they leave the bit buffer (6 in release 2.0).
     - the latency checker on the 2.0 and 3.0 RTL, failing on a mutant with an extra stage
   * - X2
     - The integration notes still gave release 2.0's latency (6 cycles), gap (132 to 223 ns) and clock, so
       a chip team that swaps in 3.0 would not learn that its gap reaches 230.3 ns and its latency 7
       cycles.
     - minor
     - The integration and release notes give the 3.0 figures: 150 MHz, latency 7, gap 131.0 to 230.3 ns.
     - reading of the notes
   * - X3
     - The plan's body still stated 2.0 figures for the flush (9 cycles), the latency reserve, the gap
       formula and the crossing bound, with no word that Revision 3.0 replaces them.
     - minor
     - Each of those sections names its 3.0 figure or points to Revision 3.0.
     - reading of the plan
   * - X4
     - The locked bench on the 3.0 RTL keeps 2.0's gap bounds at 7.272 ns. With 7 stages a legal B to A gap
       reaches 194.3 ns, above its 187.0 ns, and its lower bounds are a period too loose to see a missing
       stage.
     - minor
     - None in that bench, which runs unchanged. The 3.0 bench carries the bounds of 3.0, and the locked
       bench's runs on 3.0 are listed as passing at seed 1 only.
     - the 3.0 bench's band switch runs, and the latency checker
   * - X5
     - The plan and the interface said that a step of 0 moves the ratio to its goal at once. Every release
       makes the jump in one step but only at the end of the first interval, so with an interval of 500 the
       goal is broadcast 502 cycles after the change is accepted, and software that reads "at once" as the
       next cycle waits for it.
     - minor
     - The text now states what every release does: the jump comes at the end of the first interval. The
       logic is unchanged, so that release 3.0 keeps the function of release 2.0.
     - the extra testbench's step-0 case on the 2.0 and 3.0 RTL, with a checker that holds the jump between
       the interval and four cycles after it, and two mutants (a step of one LSB, a jump that does not wait)
   * - Y1
     - Step 0 within the band with intervals 0, 1, 2 and 1000, at the goal already, a ramp to 0.5 with
       steering, both ramps of a band change, a grid that is not running, a step above the distance, a
       reset in a ramp. Each does what revision 3.2 says.
     - note
     - None.
     - the extra testbench's step-0 case of revision 3.2
   * - Y2
     - Only ``interval_over`` changes, only the ramp reads it, and it differs only with step 0 and an
       interval of 2 or more. No proof that nothing else changes.
     - note
     - The locked bench and the 150 MHz bench pass unchanged on the 3.2 RTL and netlists, and the 3.1 rule's
       checker runs on 3.1. No formal check of 3.1 against 3.2 under nonzero steps was written.
     - the locked bench and the 150 MHz bench on 3.2
   * - Y3
     - The interface still gave the old rule, so a host or bench written from it expects the jump at the end
       of the first interval, and 3.2 fails it for intervals of 2 or more.
     - serious
     - The interface gives the rule of 3.2 and of earlier releases, with the cycle of each, and says that
       ``CHANGE_INTERVAL`` is not read with step 0.
     - reading of the interface
   * - Y4
     - "In the first write-clock cycle of the ramp" leaves open whether the set-up cycle counts and which
       signal carries the goal, so a jump in the set-up cycle or at the acceptance would fit the text.
     - serious
     - The plan and the interface count from the sequencer's acceptance: ``seq_ratio`` carries the goal from
       cycle 3, against max(interval, 1) + 2 before.
     - the extra testbench's checker, which requires that exact cycle
   * - Y5
     - The patch is applied to the 3.0 sources while the ECO is made on the 3.1 top, so either the
       equivalence fails or 3.2 reverts a change of 3.1.
     - minor
     - Release 3.1 changes the layout alone, and its sources are those of 3.0. The plan says so.
     - equivalence of the 3.2 netlist with its patched RTL
   * - Y6
     - With step 0 the grid runs at ``CHANGE_SWITCH`` and ``CHANGE_FIRST`` for a cycle or two, and a host
       that used a long interval as a wait loses it.
     - minor
     - The plan and the integration notes state both, and that a step at or above the distance keeps the
       earlier timing.
     - reading of the notes
   * - Y7
     - The gate-level patch is the RTL change only if wired as intended, and the plan gave no pins.
     - minor
     - The plan lists each spare's inputs and output.
     - equivalence of the routed 3.2 netlist with the patched RTL
   * - Y8
     - Size-1 spares take over every load of the compare, and the plan gave no timing for the chosen patch.
     - minor
     - The plan's result gives setup and hold of the patched top at sign-off.
     - the sign-off run of release 3.2
   * - Y9
     - 32 nets and five tie nets are 37, and "as many again" is not 100.
     - minor
     - The plan counts 37 touched nets and allows about two neighbours each.
     - reading of the plan
   * - Y10
     - Finding nets by random patterns proves nothing, and equivalence against the synthesized patched RTL
       is netlist against netlist.
     - minor
     - The plan says that the search only finds nets, and that sign-off's RTL check compares the routed
       netlist with the patched RTL itself.
     - the equivalence and RTL checks of release 3.2
   * - Y11
     - Scan patterns, masks that change and simulation of the new rule on netlists were not mentioned.
     - minor
     - The plan and the release notes say that test patterns must be generated again and list the layers
       that change. The extra case runs on the RTL, the benches on the netlists.
     - reading of the notes
   * - Y12
     - A write-domain reset while the host's command toggle is 1 would make the sequencer carry out the last
       command again, in the reviewer's own model of the host side.
     - note
     - None needed: the host's toggle resets on either reset (R5), so both ends of the crossing start at 0.
     - the locked bench's reset cases
   * - Z1
     - Flat hold in scan shift fails by 34 ps at the fast corner from a partition's write tree into its host tree. The scan clock reaches a partition's ``wclk`` and ``host_clk`` pins through two test muxes and two roots at the top, so the partitions' equal arrivals do not cover a path inside one.
     - serious
     - The tree builder had given partition 2's ``wclk`` pin a weaker leaf, 40 ps later than the other copies at the slow corner. Every leaf at a partition clock pin is now the same cell, kept from repair, so the copies' ``wclk`` pins arrive within 5 ps. The partition's scan-shift constraints give the scan clock a source latency window of 0.1 ns, so its own sign-off times the paths between its two trees with either pin up to 0.1 ns late, and flat timing holds every copy's pins to that window. A shift-only delay at the host test mux's scan input was tried and dropped, since its routed effect (70 ps a buffer, 170 ps for two) was far from what placement estimated. Flat hold in scan shift went from +16 ps (run R71) to +37 ps (run R78).
     - the partition's sign-off in scan shift (run R76); the project's flat timing with its pin window and the case of 5 ps (run R78)
   * - Z2
     - The two-cycle exception stood only in the partition's constraints, so flat timing checked the read in one cycle (-0.95 ns), and the hand-off constraints lack it.
     - minor
     - Flat timing reads the partition's own exceptions in the bands (``FLAT_EXCEPTIONS``). The hand-off constraints of each mode are now written from the level's own SDC of that mode, so the partition's band files carry the exception with its reason, and the hand-off check holds every endpoint inside the level against sign-off.
     - the project's flat timing of release 4.0, and the hand-off check with its case ``tests/cases/handoff/two_cycle_read_dropped.sed``
   * - Z3
     - The outline is sized on the netlist before the 1,210 synthesis buffers are removed, so the floorplan holds 52.4% and not 53%.
     - minor
     - The synthesis buffers are taken out before the outline is sized, so the floorplan holds 53.0%. The die is 1,261.92 x 1,443.96 um (1,822,164 um2).
     - the utilization check of release 4.0 (run R78)
   * - Z4
     - The east strip grows to 48 um to hold two-row spare blocks, wider than a plain 40 um channel, and it holds logic.
     - minor
     - The strip's clusters are laid in four rows (22.6 x 15.1 um), and the strip is 32 um wide. Its port buffers stay within 250 um of their cluster (the spare check).
     - the 4.0 top's floorplan and spare check (run R78)
   * - Z5
     - The top draft quoted the PHY window of 137.5 MHz (trail 1.82 ns, lead 2.79 ns); at 150 MHz it is 1.53 and 2.48 ns, and the data's delay less the clock's is 1.18 to 1.47 ns, not 0.3 to 0.6 ns.
     - minor
     - The plan gives the 150 MHz window. Sign-off times the PHY ports at the 150 MHz grade.
     - the port budgets of the 4.0 top's sign-off
   * - Z6
     - The partition's clock skew of 0.256 ns exceeds the partition tree's 0.20 ns share of the 0.7 ns domain budget.
     - minor
     - The 0.256 ns of run R69 is the sign-off command's largest spread of register arrivals over every clock and mode, and came from the scan clock across both trees. Over its own write-clock registers, capture registers included, the partition spreads 0.160 ns at the slow corner and 0.087 ns at the fast one (run R76), within the share. The plan's shares now also count the SRAMs' read clocks, which lead their capture registers by design, and add up to the flat domain figure in both bands and at both corners (the plan, Revision 4.0, Closure).
     - the project's flat timing of release 4.0 (run R78)
   * - Z7
     - The top's insertion table does not add up (3.70 ns of segments against 3.83 ns), the partition's host arrival of 1.52 ns exceeds its 1.5 ns segment, and band B is missing.
     - minor
     - The insertion figures are taken from the flat timing of the 4.0 run in both bands.
     - the project's flat timing of release 4.0
   * - Z8
     - The top has no IR result, and some feed points lie at strap ends inside the die, which the chip grid cannot reach.
     - minor
     - The feed points are the strap ends at the die's edge alone, 198 on ``VDD`` and 197 on ``VSS``. The sign-off command's IR check of the 4.0 top gives 0.175% from them (run R77), and the hand-off IR report reads the same points.
     - ``make deep-fifo-power`` and the hand-off IR report, which holds every feed point to the analysis; the IR check of the 4.0 top's sign-off
   * - Z9
     - The full track's beat count holds only for beats at least four cycles apart with the write clock stopped.
     - minor
     - The interface and the plan give the counts for each spacing and with the write clock running.
     - the extra testbench's full-FIFO case
   * - Z10
     - The SRAM read budget lacked hold at the slow corner and port A.
     - minor
     - Both are met by wide margins on the Liberty (hold at slow about 6 ns). Sign-off times every corner.
     - the 4.0 partition's sign-off
   * - Z11
     - Figures that disagree: die area 1,841,242 um2, 352.44 um between the SRAM edges of the middle zone, the provisional east pin spread, a cluster's reach of 15.0 um, and 193 west pins with ten scan pins.
     - minor
     - The die area is corrected. The other figures are those of the provisional top and are replaced by the run's.
     - reading of the plan
   * - Z12
     - Run R71 left one repair buffer of the top's spine 254.2 um from its nearest spare cluster, against 250 um. The clusters covered only the span of the spine's regions, and repair placed the buffer above the highest region.
     - minor
     - The spine's clusters cover every row of its height, 18 of them and one at each PHY group. The farthest placed cell lies 236.5 um from a cluster (3.74% of the cell area).
     - the spare check of release 4.0 (run R78) and its case with a cluster removed
   * - Z13
     - The partition's worst setup path is the band select's fanout into the precompensation registers, at +0.373 ns in run R69.
     - minor
     - No change. After closure it keeps +0.367 ns at sign-off (run R76), after +0.210 ns in one build whose placement drove the table read through weaker cells.
     - the partition's sign-off (runs R75 and R76)
   * - T1
     - The far PHY groups have nothing that keeps their data matched to their forwarded clock. Partition 2's
       worst slot keeps +0.099 ns of setup (band A, slow, run R84) on one 1,396 um wire from a buffer into a
       ``buf_1``, and the forwarded clock is one ``buf_4`` driving about 2,000 um.
     - serious
     - Each far data pin and forwarded clock drives one ``sg13g2_buf_8`` placed beside the pin, kept from
       repair once the tree is built. The worst far slots keep +0.414 and +0.428 ns (run R85), and +0.599
       and +0.606 ns with the near stages moved (run R87), the near ones +0.578 and +0.581 ns. Repeaters at a fixed pitch along the whole way, as the review proposed, are not built.
     - the sign-off command's PHY window at every mode and corner (runs R85, R87 and R90)
   * - T2
     - The spares take 4.44% of the top's cell area against 1 to 3%. With the mix of release 3.1 no
       layout of this floorplan can meet it: 3% of the top's cells allows 19 clusters (run R87), and the areas
       to reach need at least 23.
     - serious
     - Not met. The rows of the spine, the column channel and the strip beyond the pins that they serve are
       blocked, which takes the count from 33 to 27 (runs R83 and R84). A lighter mix for the channel and
       strip clusters, whose cells are repeaters and port buffers, would give 2.3 to 2.9%, but needs the
       spare plan and the spare check to carry two mixes. Listed as a weakness of release 5.0.
     - the spare check at 250 um (runs R88 and R90)
   * - T3
     - The flat clock targets are not measured: the plan gives only the ``wclk`` pins' arrivals, from the
       flow's extraction.
     - serious
     - The project's flat timing runs on release 5.0 in every mode and at both corners: insertion, skew
       within each domain, the track skew and every copy's pin window in scan shift.
     - flat timing and the pin-window case (runs R88 and R90)
   * - T4
     - The write clock's H is unequal: its repeater stays at the host H's middle while its taps stand 12 um
       west, and it runs 12 um above the pins' middle, so its arms differ by up to 49 um between copies.
     - minor
     - The write clock's H stands 12 um west of the host clock's at the same height, with its repeater at
       its own taps' middle.
     - runs R86 and R87 (clock tree log)
   * - T5
     - The PHY window in scan shift is not defined in the revision.
     - minor
     - The revision gives it: in scan shift the slots keep the tester's budget against the scan clock
       (0.4 to 3.6 ns in, 0 to 3.6 ns out), as in release 4.0.
     - the sign-off command's scan_shift mode
   * - T6
     - The row channel's net count does not add up against the partitions' pin list.
     - minor
     - The table is counted again and the groups corrected.
     - the plan
   * - T7
     - The row channel of 151.2 um is not derived, and a channel of 113.4 um with the soft blockages was
       never built.
     - minor
     - The revision derives the width from the nets and repeater rows it carries. The narrower channel with
       the blockages stays untried.
     - the plan
   * - T8
     - ``phy1_slot[0]`` runs on Metal5 in the 3.78 um between the core and the die's edge, where the chip
       routes.
     - minor
     - In the layout of run R87 no signal wire runs in the north or south margin. The west margin of 4.8 um
       holds about 14.6 mm of wire of 73 nets, and the east margin 1.3 mm, as the 4.0 top holds 11 and 1.5
       mm: the router uses the margins beside the pins. No routing blockage is set there, and the chip must
       keep clear of the block's outline as the LEF's obstructions give it.
     - a scan of the routed DEF (run R87)
   * - T9
     - The far groups reach the PHY 0.80 to 0.85 ns after the near ones (run R84).
     - minor
     - With the far drivers the far forwarded clocks arrive 0.46 to 0.56 ns after the near ones at the slow
       corner and 0.23 to 0.28 ns at the fast corner (run R87). Each group is source-synchronous with its
       own forwarded clock, and the integration notes give every group's clock arrival and window.
     - the integration notes of release 5.0
   * - T10
     - The IR arithmetic is an estimate that matches sign-off too closely to be more than a bound, and
       ``VSS`` reads 28% below ``VDD`` without a reason.
     - minor
     - The revision presents the strap drop as a bound and gives sign-off's figures.
     - the sign-off command's IR check
   * - T11
     - The near partitions' stage regions stand 2 um in front of the far partitions' PHY pins and forwarded
       clocks.
     - minor
     - The near stages stand at the column channel's east side, beside the near partitions' west pins.
       The far groups' worst setup rose from +0.414 and +0.428 ns to +0.599 and +0.606 ns.
     - runs R86 and R87
   * - T12
     - The revision gives no crossing or bounded-delay figure for the new top.
     - minor
     - The sign-off command's crossing and bounded-delay checks pass at the new top, as at 4.0.
     - runs R85, R87 and R90
   * - T13
     - Smaller derivations: the spine width over its rows, the largest row channel (54 rows, 204.12 um),
       the requirement of plain channels no wider than 40 um, and the reason for R0.
     - minor
     - The revision derives the spine over its regions, gives 204.12 um, states that the two-row outline
       replaces the 40 um channels of the column, and gives pin order as the reason for R0.
     - the plan
