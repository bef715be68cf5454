==========================
Bauchite-BPP design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
Every fault was fixed in the plan, and no requirement was eased. The
specification describes the design as fixed.

The tables give the failing case, its severity, the fix, and the testbench run
or flow step that covers it. Testbench runs are named by their ``test=``
argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - One burst on an idle block. After block Y6 the input valid falls, and
       delay lines clocked by input valid freeze with Y6 inside. No diagonal
       sum, timing result or taps follow.
     - high
     - The delay lines are clocked while any block is in flight, and the last
       block of each pass is pushed out with bubbles.
     - test=ideal, one burst on an idle block with the timing result and all
       256 tap words checked against the model
   * - DR-02
     - With ``tap_ready`` registered at the pin, ready = 1, 0, 1, 1 loses one
       word and sends the next twice. On AHB, ``hreadyout`` in the first data
       phase cannot depend on a registered ``hsel``, so ERROR cannot be given
       in time.
     - high
     - ``tap_ready``, ``hsel``, ``htrans`` and ``hready`` reach the registers
       they control in the same cycle. The outputs stay registered.
     - test=taps with random ``tap_ready`` for the tap port, and test=ahb with
       back-to-back transfers, wait states from a second slave, BUSY cycles
       and ERROR responses under a protocol monitor for the AHB side
   * - DR-03
     - The equalizer has only the core clock and cannot tell which core edge
       is a quarter edge, so it either mixes bits or takes each word four
       times.
     - high
     - The block forwards the quarter clock as ``tap_clk``, and the tap port
       is timed against it at the pin.
     - sign-off timing of the tap port in func at both corners, crossing
       report, and every testbench run, which samples the tap port on
       ``tap_clk``
   * - DR-04
     - The table macros have no write mask. Writing the two halves of a word
       separately keeps only the last one. At B = 1 the second bin of a tap
       word would overwrite the first.
     - medium
     - The loader holds the low half and writes the whole word with the high
       half, in the order the interface guide states. At B = 1 the tap buffer
       holds the even bin in a register.
     - test=ahb, which loads and reads back both tables and checks the order
       of the halves, and test=ideal, whose results depend on every table
       word
   * - DR-05
     - The host clears enable just after a capture and writes the preamble
       table while the correlator still reads it every cycle. A read or the
       write is lost after an OKAY response.
     - high
     - Clearing enable stops new captures only. Table accesses are accepted
       only while disabled and idle, and get ERROR otherwise.
     - test=ideal, which clears enable with a burst in flight and tries table
       accesses until the block is idle, and test=ahb, with table accesses
       while enabled
   * - DR-06
     - The first tap words leave before the peak search of the same burst has
       ended, and a long ``tap_ready`` stall lets the next burst's result
       change ``tap_timing`` within a burst.
     - medium
     - A timing hand-off register with a full and a free state. The tap port
       starts only when it is full and frees it after word 255, and the next
       peak search waits while it is full.
     - test=taps, with a stall of 5,000 core cycles at word 128 while the next
       burst waits, and ``tap_timing`` checked constant and against the model
   * - DR-07
     - A window that falls at beat 100 leaves its bank marked busy for ever.
       Two short bursts lock both banks, and every later burst is dropped
       until reset.
     - high
     - Each bank is free, filling or full, and a short burst returns it to
       free.
     - test=drops, with two short bursts followed by a full one and STATUS
       and the drop counts checked
   * - DR-08
     - ``burst_window`` rises 40 cycles before reset ends. The strobe's
       registers reset to 0, so capture sees a rise just after release and
       takes payload as preamble.
     - medium
     - The strobe's previous-value register resets to 1 and is held at 1
       while disabled, so capture arms only on a rise it has seen.
     - test=drops, with a window already high at reset release and at enable
       after 0, 80 and 300 cycles
   * - DR-09
     - In shift, ``test_mode`` holds the clock gates' test enable at 1, and
       the timer passes no edge through them. The flow leaves the registers
       behind every gate untimed and repairs no hold there.
     - medium
     - The flow reads one set of constraints with ``test_mode`` and
       ``scan_en`` left free and the divided clocks defined. Only the sign-off
       modes apply the case analysis.
     - sign-off timing, shift-mode hold at both corners
   * - DR-10
     - The north row has 175.6 um of macros and 7 pin channels. At 14 um per
       channel it needs 273.6 um of a 252 um core.
     - high
     - Channel widths are derived from each channel's pin count, about 9 to
       13 um, under a hard placement blockage. The floorplan script fails a
       row that does not fit, and the fallback is to stack the two-port
       macros two high.
     - floorplan row check, including its failure on a core made too narrow
   * - DR-11
     - With the channels blocked, 66% utilization means about 67% density in
       the placeable band at synthesis and 70 to 74% after taps, clock tree
       and hold cells, where placement can lose timing or fail to route.
     - medium
     - The floorplan script reports the placeable density. The die grows in
       small recorded steps only where placement or global routing shows that
       the band cannot close.
     - placeable density in runs/, and the global-route overflow of every
       placement run
   * - DR-12
     - A clock offset that covers the macros' 50 ps hold at the fast corner
       grows to 45 to 55 ps at the slow corner, leaving 5 to 15 ps of the
       60 ps skew limit at the crossing macros.
     - high
     - No offset. Each macro clock pin gets a leaf of its own, a copy of the
       leaf cell of the registers around it, so that it sits at their depth,
       and one delay cell per input is budgeted. On route-7 hold at FF is
       +4.2 ps at worst and the crossing pairs are within 12.8 ps.
     - sign-off timing, hold at the fast corner at every macro input, and the
       crossing-pair skew in the crossing report
   * - DR-13
     - The IR analysis adds ``macro_mw`` to each macro's own power, which is
       already about 3.6 mW for a free-running fakeram. Adding 3 and 4 mW on
       top counts about 218 mW for the macros instead of 95 mW.
     - medium
     - ``macro_mw`` is set per macro type to the specification's figure less
       the macro's own power in the workload, never below zero, and the
       specification shows the resulting sum. The fakerams take 1.05 mW and
       the fakeregfiles none, for 140.9 mW of macros in run ir-2.
     - IR run, with each macro's total power listed beside its figure

Second review
=============

The fixed plan was reviewed again by reading it. Each case below changed the
architecture and is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - One preamble pair used for every block makes the accumulated 2x2
       estimate singular in every bin, so no tap can be formed.
     - high
     - The preamble repeats every 512 samples on X, and on Y with its sign
       inverted in the second half. The references carry the overlap sign
       (-1)^(jk), and block 3, which straddles the change, is left out.
     - test=ideal and test=singular, and the model's identity check
   * - R2-2
     - After a dropped burst the equalizer pairs taps with the wrong burst,
       because nothing names the burst they belong to.
     - high
     - ``rx_burst_id`` is taken in the first cycle of the window and returned
       as ``timing_burst_id`` and ``tap_burst_id``.
     - test=drops, with the third of four windows dropped, and every run,
       which checks both burst ids of every result
   * - R2-3
     - While the block is in reset the equalizer can take a stale tap word,
       and the forwarded clock can run at the core rate while the phase
       counter is held.
     - high
     - ``tap_clk`` has its own gate, whose enable is cleared asynchronously
       as soon as the core reset asserts. It opens only after quarter edges
       have cleared ``tap_valid``.
     - test=core_reset, with core resets during capture, the forward pass and
       the tap drain in each core cycle of a ``tap_clk`` period, and
       test=reset_min
   * - R2-4
     - A reset of one side of the bridge flips its toggle, which the other
       side can take for a request or an acknowledge.
     - high
     - The toggles cross through 4-stage synchronizers and the reset
       indications through 2-stage ones, so each side learns of the other's
       reset first and follows its toggle meanwhile. ``hresetn`` is held for
       at least 2 hclk cycles, so that an acknowledge already under way is
       absorbed before the first new request.
     - test=reset_min, test=core_reset and test=ahb_reset, with each reset
       under an access and an access in the first cycle after it, and the
       bridge and AHB unit benches, which reset either side at 80 offsets
       into an access with synchronizers that resolve at random
   * - R2-5
     - Idle is reported while a finished estimate still waits for the
       inverter, so a table write is accepted under a burst in flight.
     - medium
     - Idle requires every bank, the estimate store, the tap buffer and the
       hand-off register free and every pipeline empty. Table accesses use
       that definition.
     - test=ideal, which fails if STATUS.idle rises before the burst's
       results have left or a table access gets OKAY while busy
   * - R2-6
     - The estimate store cannot supply the inverter with the two bin pairs it
       needs per step, because with the mapping p mod 2 both lie in one set.
     - high
     - Pair p goes to set p[0] xor p[7], and each set has its own read
       address.
     - test=ideal, all 256 tap words against the model, and the inverter's
       throughput in test=workload

Review of the one-lane change
=============================

Setting ``BIN_LANES`` to 1 changed the schedule, the correlator and the
inverter, so the change was reviewed from the specification and the interface
guide alone. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - At one lane a step's pair read also returns bins 2m+256 and 2m+257,
       whose tap word is written three slots later. Counted as the plan's
       B = 2 figures count, those bins take 20 half cycles from read to tap
       write, over the limit of 18.
     - high
     - The lane was kept short enough that the worst bin takes exactly 18
       half cycles, counted from the estimate macro's read edge of the first
       read that returns the bin's pair to the tap buffer's write edge (16
       at two lanes).
     - the inverter unit bench, which checks the latency of every bin at
       both lane counts
   * - R3-2
     - The workload run offers one preamble every 12,800/B cycles and prints
       that interval, so it cannot fail on throughput. A block with a
       capacity of 13,000 cycles would drop its first burst only after about
       100 bursts.
     - low
     - Fixed. The run test=throughput offers each burst as soon as a bank is
       free, checks every result against the model, and fails on a drop or on
       a result more than 12,800/B cycles after the one before. It measured
       6,718 cycles between results at one lane.
     - test=throughput

Points that a verifier could not settle from the documents were also listed:
where the adjugate comes from at one lane, what the overwrite assertion checks
at blocks X0 and X4, how bin B's half of an estimate word is held across the
half-to-core crossing, whether the diagonal-sum word is written whole, and
that the diagonal sums in the X store rest on the inverter's reads outlasting
the inverse transform's input rather than on an interlock state. They are to
be settled in the specification.

Closure review
==============

A review of the routed design of run route-7 (RTL 4d4d375) against the
requirements found one requirement unmet and several margins short of a
hand-off to chip integration. Its findings RV-1 to RV-8 reopened the RTL for
clock gating alone. The gating change was then reviewed from the requirements
and the changed sections of the specification only (RV1-R1 to RV1-R7).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The requirements ask for clock gating throughout, but route-7 had 4
       clock gates for 28,347 registers: three made the divided clocks and
       one gated the engine's delay lines. Every other register took every
       edge, between bursts too, and enabled banks held through a feedback
       multiplexer.
     - high
     - Each unit has a gate of its own that opens on the unit's activity and
       closes between bursts, and synthesis infers gates for enabled banks of
       4 bits or more below them. Every gate opens in test mode. The routed
       netlist of route-14 has 478 gates and 99.6% of 28,361 registers behind
       a functional gate. Workload power fell from 180.1 to 58.4 mW
       (signoff-8), and the power of an idle interval before or after a
       burst from 161.1 mW (route-7) to 18.3 mW (route-13), of which
       13.65 mW is the configuration's own addition to the SRAM macros.
     - ``make gating`` (fails below 90%; route-7 read 67.1%), the unit
       benches' comparison with a free-running copy, the gate assertions in
       every unit, test=idle, the equivalence check of the routed netlist
       (EQUIVALENT), mutants 29 of 30 and 19 of 20, ``make idle-power``
       (runs idle-1 to idle-4)
   * - RV-2
     - Hold at FF was +1.2 ps (func) and +1.9 ps (shift) at sign-off, with
       12,704 hold cells, two to four times the budget. Flat timing at the
       chip can read hold inside a block a few ps worse.
     - medium
     - The cause was a 10 ps repair margin after the tree applied to shift
       paths between neighbours on different clock leaves, where the 5%
       derate on the unshared leaves leaves about 6 ps. The chains are now
       ordered leaf by leaf after the tree (leaf changes along the chains
       from 10,165 to 1,524), repairs keep 5 ps without padding ends that
       already meet it, the kit's delay cells are allowed, and a last repair
       on extracted wires keeps 8 ps. Route-12 had 4,104 hold cells and
       +4.2 ps at FF at sign-off, because the routed repair's own extraction
       read SRAM inputs 3 ps better than sign-off's. The repair now extracts
       in OpenROAD as sign-off does, and buffers any delay cell that would
       break the slew limit at SS. Route-14 has 4,461 hold cells and
       sign-off reads +8.0 ps at FF in both modes, with setup at SS
       +12.4 ps (func) and +21.5 ps (shift).
     - runs route-8 to route-14, signoff-6 and signoff-8
       (``runs/closure.rst``)
   * - RV-3
     - The slowest clock edge was 93.9 ps at SS at the input of the
       ``tap_clk`` port buffer, and 78.3 ps at FF at a macro leaf. No limit
       bound the clock-path slew.
     - medium
     - The constraints set ``set_max_transition -clock_path 60``. The
       forwarded clock reaches its port through repeaters and a BUFx12f
       placed at the port, and a macro leaf whose parent is far sits halfway.
       ``make clock-slew`` reads every clock network pin at each corner and
       mode and fails over the limit.
     - ``make clock-slew`` and its cases (route-7: 61 pins over at SS;
       route-12 and route-14: none)
   * - RV-4
     - ``signoff/pending`` listed ``htrans[0]`` and ``tap_clk`` as
       unconstrained endpoints, though neither is a miss.
     - low
     - The layout check leaves out inputs that the sign-off configuration
       allows as unread and ports that carry a clock, found from the
       configuration and the timer, and now also fails on a port with no
       delay. The two rows are gone.
     - the layout check's cases, one of which removes the input delay of
       ``burst_window`` and fails
   * - RV-5
     - Sign-off's DRC ran on 98 of the die's 486 windows, and the others were
       never checked.
     - medium
     - Four more draws ran on route-7's GDS. Together the five reached 257
       windows, found no judged fault, and showed no rule beyond the stock
       markers of the first draw.
     - runs drc-2 to drc-5 on route-7, and release-1, drc-6 and drc-7 on
       route-14 (196 of 486 windows, no judged fault; ``runs/drc_seeds.rst``)
   * - RV-6
     - The RTL assertions could fire before reset acts when a run starts from
       a random state, so the random-start reset runs were not in CI.
     - medium
     - Every assertion is held off until its domain's reset has been seen.
       The reset cases run from a random start in CI.
     - ``make reset-random``: 20 of 20 runs pass (seeds 1 to 4), and 9 of 20
       fail on a bridge that no longer follows the acknowledge
   * - RV-7
     - The flow constraints repeated the functional mode's line for line, and
       two scripts named the platform by an absolute path.
     - low
     - Clocks and port budgets stand in one file that the mode and flow files
       read. Scripts take the platform from ``PLATFORM_DIR`` and print paths
       relative to the checkout.
     - the constraints as written back by the timer, equal before and after
       in all 12 mode and corner sessions on route-7
   * - RV-8
     - The layout picture showed mostly supply straps, and no run record
       showed a worst path.
     - low
     - ``make units-picture`` draws the cells coloured by unit with the
       macros and pin edges, and ``make worst-paths`` tabulates the worst
       setup and hold path of every mode and corner of a sign-off run.
     - ``runs/units.png``, the tables in ``runs/closure.rst``
   * - RV1-R1
     - The inverter gate closes 16 half edges after a pass, but a lane may
       take 18 half cycles from estimate read to tap write.
     - high
     - No change. The pass state lasts until the last tap write
       (``inv_done`` is set at its last tick), so the 16 half edges follow
       the last write, not the last read.
     - the inverter unit bench, which compares the gated unit with a
       free-running copy at both lane counts, and the lane-window assertion
   * - RV1-R2
     - After a bus-only reset with both toggles at 1, the core side's
       acknowledge toggle, behind a closed gate, would stay at 1 and the first
       access would complete at once.
     - high
     - No change. The core side never clears its acknowledge toggle on a bus
       reset; the bus side follows the synchronized acknowledge while no
       request is out, so it learns the toggle's value before its first
       request.
     - test=ahb_reset and the random-start reset runs with a bus reset at
       each offset of a transfer
   * - RV1-R3
     - With ``test_mode`` forcing every gate open in test, a stuck-at fault on
       a gate's enable cannot be seen by any scan pattern.
     - medium
     - Fixed in functional ECO 1 (release 1.1). The unit, delay-line and
       inferred gates take ``scan_en``, so they open in shift only; the
       divider and ``tap_clk`` gates keep ``test_mode`` (specification,
       section "Test").
     - make scan-capture on the ECO's layout: one capture with the gates on
       their enables, and a stuck-at 0 on ``u_capture``'s gate enable seen
       in the unloaded data; the same fault unseen on release 1.0's layout;
       scan flush of every chain and shift timing in sign-off
   * - RV1-R4
     - A gate inferred on the peak search's running maximum puts its compare
       on the gate's enable, timed against the earlier clock at the gate.
     - medium
     - No change. The enable is timed by the gate's setup check in every
       timing run; synthesis keeps the multiplexer where an enable is late.
     - sign-off setup at SS (signoff-5)
   * - RV1-R5
     - The ``tap_clk`` gate's reset term asserts asynchronously, so a reset
       arriving near a quarter edge can put a runt edge on ``tap_clk``.
     - medium
     - Fixed in functional ECO 1. The term is ``tap_run``, a core register
       without asynchronous clear that takes ``reset_block_n`` at every core
       edge; ``tap_clk`` gives at most one whole pulse after the fall
       (specification, section "Core reset").
     - make gate-enables: each divider and ``tap_clk`` gate enable ends at
       core registers without asynchronous pins on the ECO's layout, and
       fails on release 1.0's; make tap-reset: ``core_rst_n`` asserted at 28
       offsets of a quarter period with three lengths, every pulse whole,
       no enable change in the 30 ps before an edge, at most one pulse on the
       first two edges, restart on edge 46; fails on release 1.0
   * - RV1-R6
     - Below the divider gates, "every gate opens in reset" does not hold
       while the phase counter is held.
     - low
     - No change. The phase counter is released first, and the block reset
       follows on the tenth quarter edge, so half registers see 20 edges and
       quarter registers 10 edges of reset with their gates open (section
       "Core reset" of the specification).
     - test=reset_min and test=core_reset
   * - RV1-R7
     - The tap buffer's gate opens on the chip enable, which the tap port
       holds over two half edges, so each read happens twice.
     - low
     - Fixed in functional ECO 1. The buffer takes the read only at the
       middle half edge (phase 1 to 2), and the port raises ``tb_re`` for
       one quarter cycle per word, so a stall reads no word again.
     - bench check of the reads of each tap buffer entry in a pass (every
       run with a tap pass; release 1.0 fails it), and sign-off's workload
       and idle power before and after (runs/eco1.rst)

Review of functional ECO 1
==========================

The changes of functional ECO 1 (RV1-R3, RV1-R5 and RV1-R7 above) alter the
clock and reset structure, so they were reviewed from the requirements and
the changed sections of the specification only, before the patch was
written.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1-R1
     - With ``core_rst_n`` low from power-up, or after ``test_mode`` falls
       behind a scan load, the phase counter and ``tap_run`` hold no defined
       value, so ``tap_clk`` can pulse once on the first core edge with
       undefined tap bus contents. Release 1.0 gave no pulse there.
     - medium
     - No circuit change, since only an asynchronous term avoids it. The
       specification states the pulse, and the integration guide asks for
       the equalizer's tap receivers to be held in reset until the block's
       reset is released.
     - the bench's reset entry check (one pulse allowed on the first two
       edges), and the four-state run, which starts in this state
   * - ECO1-R2
     - A rise of ``core_rst_n`` inside the first flop's setup window delays
       the whole release by one core edge, so the first ``tap_clk`` pulse is
       on edge 47, not 46.
     - low
     - The specification gives edge 46, or 47 in that case, with ten
       quarter edges of reset in both.
     - test=reset_min and the random-start reset runs (restart edge check)
   * - ECO1-R3
     - The draft's read rule (drop ``tb_re`` in any quarter cycle without a
       bus transfer) would repeat a word or halve the rate, because the word
       must be read while the previous one is offered.
     - medium
     - The rule is stated by the output register: ``tb_re`` is high for the
       quarter cycle after each load while words remain, which is what the
       RTL does. The address is stable for two core cycles, not one.
     - test=taps and test=throughput (one word per quarter cycle, order and
       data against the model), and the read count per entry
   * - ECO1-R4
     - Stitching ``tap_run`` into a chain of the longest length makes that
       chain one flop longer than release 1.0's test program expects.
     - low
     - ``tap_run`` joins chain 0, which was one flop short, so every core
       chain holds 1,766 flops.
     - make scan-flush on the ECO's layout (every chain's length checked)
   * - ECO1-R5
     - The draft's test notes were wrong on three counts: a fault on
       ``tap_run``'s shared output breaks the chain and is found; some
       inferred gates read the loaded phase, so capture needs the phase
       model; the tap data register is behind its own gates in capture.
     - low
     - The specification's Test section lists the faults that scan cannot
       detect by pin and states the phase dependence.
     - make scan-capture (gates on their enables in capture)


Review of the compact outline
=============================

The compact outline of release 2.0 (specification, section "Compact
outline") changes the die, the channel widths, the pin pitch and the place
of every macro under the power grid and the bumps. It was reviewed from the
requirements, the floorplan section of releases 1.0 and 1.1 and the new
section only, before any compact layout was placed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The density bar assumes that every 10 um bin rises by as many points
       as the mean. If bins scale with the mean, the 99th percentile reaches
       95.4% and the bar is 82.7%, below the 82.9% planned.
     - high
     - The bar is judged on the placed compact layout, not on the model:
       the 99th percentile of the 10 um bins must stay at or below the
       densest bin that routed in release 1.1 (95.1%), with no global-route
       overflow.
     - ``scripts/area_classes.py`` on compact-3's routed DEF: 99th
       percentile 95.8%, densest bin 97.9%, so the spread did rise; the
       layout still routed with no fault and no edge short of tracks
       (runs/compact.rst)
   * - CR-2
     - The chosen die leaves 85 um² of cell growth before the bar and 8 um²
       before the area limit, and hold cells and repair buffers are rebuilt.
     - high
     - The area limit is the specification's and does not yield. If the
       routed layout passes the bar, the global route and timing decide,
       and a miss of the bar is recorded with its figure.
     - area table of compact-3: 19,144 um² on 23,354 um² of free rows,
       82.0% (runs/compact.rst)
   * - CR-3
     - The row gaps grow, so the middle band gets about 8% denser, not 6%,
       and may sit near 85%.
     - high
     - Density is reported by region (band, strips, gaps), and the bar is
       applied to the band.
     - ``scripts/area_classes.py`` on compact-3: middle band 81.8%
   * - CR-4
     - The 60% channel share rests on one global route of release 1.0. The
       stated 77% of free tracks follows from no stated definition (356
       wires are 50.8% of all tracks and 84.7% of the pin tracks), and pin
       stubs in a mirrored pair get 5.45 um instead of 6.56 um.
     - high
     - The 77% figure is withdrawn. The channel share stands only if the
       detailed route of the compact layout leaves no fault in any channel
       or in the strip above its mouth.
     - the router's DRC report of compact-3 (no fault) and sign-off's
       default DRC draw (signoff-15, 94 of 468 windows); the other windows
       are open
   * - CR-5
     - The fallback (share 0.55) misses the bar (84.5%), leaves the north
       gap at 14.10 um and widens all 15 channels where one fails.
     - high
     - A failing channel is widened alone; the pass criterion is CR-4's.
     - not needed: compact-3 routed at 0.6
   * - CR-6
     - The band's routing supply falls by 7.7% on top of the denser
       placement, and the probe spread the extra demand evenly instead of in
       the inverter region.
     - medium
     - Judged on the compact global route by region against release 1.0's.
     - compact-3's global route: 37 edges over the adjusted capacity, none
       short of tracks. Region report (run congestion-1, runs/compact.rst):
       the inverter region's use rose by 3 to 5 points a layer (M3 to M7,
       45.7-51.3% to 48.9-54.9%) and its overflowing gcells from 6 to 17,
       against route-15; the router left no fault
   * - CR-7
     - The clock tree is rebuilt with every macro moved, yet the hold cells
       are carried over as set by skew. The count 3,868 (hold-3, hold-4) and
       4,465 (table) disagree.
     - medium
     - The two counts are of different layouts (after the tree on route-7's
       placement in hold-3 and hold-4, release 1.1's routed layout in the
       table). The compact layout's insertion delay, crossing skew,
       clock-pin slew and hold cells are measured as on release 1.1.
     - ``make compact-checks``: core insertion 356.3 ps nominal at SS,
       skew 28.0 ps, crossing pairs at most 21.1 ps, clock-path slew at most
       56.4 ps; 4,732 hold cells against 4,465; sign-off hold +7.5 ps at FF
       (signoff-15)
   * - CR-8
     - The grid keeps its origin while the macros move by up to 13.7 um, and
       the band's current density rises by about 8%, not 5%.
     - medium
     - Sign-off's macro check asks every macro to reach the grid, and its
       IR check runs on the compact layout with the bumps over its straps.
     - sign-off macros (pass) and IR drop 0.52% (signoff-15)
   * - CR-9
     - The section does not say where the 36 um bump checkerboard is
       anchored or what becomes of a bump that misses its strap.
     - medium
     - ``scripts/bump_sources.py`` lays the checkerboard from the layout's
       own straps, as for release 1.1; the compact configuration takes its
       points from the compact DEF.
     - sign-off ir, 72 VDD and 68 VSS points (signoff-15)
   * - CR-10
     - The west pins move by 0.3 to 4.3 um against an abutting front end.
     - medium
     - The integration guide gives the compact pin positions, and the
       hand-off LEF carries them.
     - hand-off checks of the compact views pass and 8 of 8 bad views fail
       them (handoff-5); pin spans in doc/integration.rst
   * - CR-11
     - The west end, a known risk of the requirements, is not checked at the
       narrower band and channels.
     - medium
     - The west band is one of the regions of the congestion report, and the
       capture paths are among sign-off's setup paths.
     - sign-off setup +13.1 ps (signoff-15); region report of the compact
       global route (congestion-1): the west band's use rose by at most 1.3
       points a layer, with no gcell over, in the band or its channels
   * - CR-12
     - The 14 um tap rule is not derived, and the taps are carried over from
       release 1.1.
     - medium
     - The rule is the floorplan script's (a row segment under 14 um is
       blocked); every remaining segment gets taps from the flow, which
       sign-off's placement check holds.
     - sign-off placement (signoff-15)
   * - CR-13
     - The section does not place the gaps, and the south clock and scan
       pins depend on where they fall.
     - low
     - The floorplan script reports each gap's x range; the south pins stay
       at the middle of the south edge, as in release 1.1, where the same
       row order puts them.
     - floorplan report of compact-3 (gaps of 24.81 and 19.06 um); the
       clock report and clock-path slew pass with the core clock pin at the
       middle of the south edge (``make compact-checks``)
   * - CR-14
     - 255.420 / 170.100 is not 3:2, and a die of 255.150 um also meets the
       bar.
     - low
     - The floorplan script sizes the die from its area as an exact 3:2
       snapped down to whole sites and rows, and the specification takes its
       figures.
     - the floorplan check on compact-3: 255.150 x 170.100 um, 1.500:1
   * - CR-15
     - Several figures disagree (19,403 against 19,407 um², the share 0.5
       columns, rounding).
     - low
     - The specification takes its figures from the floorplan report and
       the area table of the trials, run by run.
     - runs/compact.rst

Review of functional ECO 2
==========================

Functional ECO 2 changes the bridge's reset and the STATUS read. It was
reviewed from the requirements, the patch, the patched RTL and the changed
sections of the documents after the layout of release 2.1 was signed off,
by simulation of the AHB slave, the bridge and the resets with a stand-in
for the core. Each fix is a rule of the documents, and the RTL and layout
of release 2.1 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO2-R1
     - A read leaves the acknowledge toggle at 1. ``hresetn`` is held low
       for 2 hclk cycles, and ``hclk`` stops within one edge of its rise,
       before ``hreset_n`` is released, so ``bus_up`` stays low at the core.
       A core reset during the stop clears the toggle, and after the restart
       each read returns the previous one's data. Release 2.0 fails the same
       way.
     - medium
     - ``hclk`` must run for 3 edges after ``hresetn`` rises (interface
       guide, Clocks). Stopped 2 or 3 edges after the rise, the same case
       passes.
     - the review's simulation only, not the bench
   * - ECO2-R2
     - With a slow ``hclk`` and ``core_rst_n`` at its minimum of 4 core
       cycles, ``reset_block_n`` is low for 34 ns. At 40 ns the hclk side
       never sees the reset and a write waits for ever; at 20 ns a write
       made after the reset gets ERROR, and a toggle cleared by both resets
       can complete a later access early. Faster than about 2.2 ns, 3 core
       edges exceed one hclk period, which the bus reset's derivation
       assumes.
     - medium
     - The ``hclk`` period must be 2.5 ns or more, and over 5 ns
       ``core_rst_n`` must stay low for 6 hclk cycles as well (specification,
       Minimum lengths). Every release needed these limits.
     - the review's simulation at 20 and 40 ns only; the bench runs
       ``hclk`` at 4 ns
   * - ECO2-R3
     - The integration guide said that every STATUS field reads one core
       cycle later than in release 2.0, but ``idle`` did not move.
     - low
     - Bits [7:1] read one core cycle later and ``idle`` as before.
     - reading of the patch
