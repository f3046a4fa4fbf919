Ikebana-RPE design review
=========================

The plan was reviewed by working concrete cases through it, and each fault
below was shown with its failing case. Rows 1 to 13 come from the review of
the architecture plan, rows 14 to 19 from the second review of the
specification, rows 20 to 29 from the review of revision B, which worked
cases through the requirements and the revision B part of the specification
with the sections of revision A that it builds on, rows 30 to 39 from the
review of revision B1, which took the requirements, the pair rule of B1 and
its ECO plan (``doc/eco_b1.rst``) and checked the change list against the RTL
by simulation, and rows 40 to 43 from the review of the 135 MHz speed grade,
which took the requirements, the plan and the speed grade notes
(``doc/speed_grade.rst``), recomputed the budgets and swept the crossings in
simulation. Rows 44 to 48 come from the review of revision B2's plan before
the change was made, and rows 49 to 53 from the review of B2's change
document (``doc/eco_b2.rst``), which swept a register reset over a transfer
at four clk_reg phases in simulation, on B1's and B2's ``rpe_config_cdc``,
and evaluated the changed read logic of B2's netlist at all 256 addresses.
Rows 54 to 59 come from the review of the compact derivative's plan before
the notes were written, row 60 from the review of release 1.4, and rows 61
to 70 from the review of the compact derivative's notes
(``doc/compact.rst``), which recomputed the outline, the stacks, the spare
grid and the pin shares and read the trial's reports. Row 71 is a fault
found after release 1.5 at the top level, whose mend had no review of its
own. Rows 72 and 73 come from the review of the derivative's power patch
(``eco/compact_power.patch``), which ran the patched input stage and
prefetch queue in lockstep with B2's in simulation over 300,000 cycles at
three seeds, with random sets, one-beat frames, errors and a held sink, and
linted both trees. The design carries every fix listed. Runs are testbench runs
(``+test=NAME``). The CI checks are ``signoff run --early`` (constraints
against the limits), the floorplan check (``scripts/check_floorplan``), the
size check and the goals check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A frame's last tile row (a height that is not a multiple of 32, an
       early sof, or simply the last of the frame) stays unmerged until the
       next frame, far past 512 cycles, and can join tiles of two frames.
     - serious
     - Every frame end closes and merges the open tile row and sends every
       open region, with prop_tlast on the last. The half toggles with each
       tile row, not with the row number.
     - regions (height not a multiple of 32 with a code in the last tile
       row, odd tile-row counts), malformed (early sof), both against the
       model
   * - 2
     - The bar ends of a code whose bottom is the last row of a tile row are
       found while the next row is associated, after that tile row was read
       and cleared.
     - serious
     - Each update is charged to the tile row being associated when it is
       found. The first update of a tile overwrites its record (a bit in
       flops), so the merge only reads. The two-port wrappers assert that the
       ports never meet on one address in a write cycle.
     - regions (tile records against the model), and the wrapper assertion
       in every run
   * - 3
     - Start, width, polarity and label do not fit a 32-bit run record, which
       leaves 128 labels for about 200 live bars.
     - serious
     - Runs tile the row, so no width is stored. The record is start (12),
       polarity (1), label (10) and 9 spare bits.
     - dense (several hundred live labels against the model)
   * - 4
     - A width change at a sof reaches the merge of the previous frame's last
       tile row, a sof between two writes gives a mixed set, and a core reset
       loses the core's copy.
     - serious
     - Software commits the whole set, which crosses in one handshake,
       travels with the frame's start and is fetched again after a core
       reset.
     - registers (commit in each phase of a frame), core_reset
   * - 5
     - Eight bits a column cannot hold a vertical gradient, a polarity and a
       run length.
     - moderate
     - The column tracker takes each pixel's polarity from the row path and
       keeps the last polarity and a 7-bit run length.
     - regions (a code with horizontal bars, column records against the
       model), random
   * - 6
     - At a 2-pixel minimum, 1,024 runs on the left half of two rows leave
       512 runs waiting for the lanes.
     - serious
     - The minimum run is 4 pixels, so a beat holds at most one current and
       one previous run end and two lanes keep pace. Narrower codes are not
       resolved, as the specification states.
     - dense (4-pixel runs over the full width on consecutive rows, prints
       cycles_per_row), goals check
   * - 7
     - A reset of one domain replays an event toggle, tears the held
       configuration word and withdraws a pending proposal beat.
     - serious
     - Each reset clears both ends of every crossing, held data sit in flops
       without reset, and rst_core_n is the stream's ARESETn.
     - core_reset, reg_reset, reset_sweep (each reset in each cycle of a
       transfer)
   * - 8
     - A row cut at 1,024 runs turns the runs beside the cut into false ends
       and starts.
     - moderate
     - None needed beyond finding 6. With a 4-pixel minimum no row exceeds
       1,024 runs, so no row is cut.
     - dense (a row of exactly 1,024 runs, none lost)
   * - 9
     - With channels and halos counted as free area, the band starts near
       75% and passes 85% after the tree and repair.
     - serious
     - Utilization counts the placeable core only, and channels and halos
       are derived from pin access and net counts (see :doc:`floorplan`).
     - floorplan check in CI. Partly: density after the tree and repair is
       seen only in the run records (placement density, global-route
       overflow).
   * - 10
     - The first matching port entry binds, so a ``*`` entry ahead of reg_*
       held the register port to 3.5 and 4.3 ns.
     - serious
     - The reg_* and scan_* entries stand ahead of ``*`` in the limits.
     - ``signoff run --early``, which checks the SDC's port delays against
       the entry that binds
   * - 11
     - The throughput and latency goals read the workload run alone, so a
       slower directed run would pass.
     - moderate
     - The goals bound the maximum over every run that prints the figures,
       and every run that meets the conditions prints both.
     - goals check. Partly: a run that fails to print its figures is not
       seen by the goal, and only the testbench code ensures that it does.
   * - 12
     - In shift the functional outputs toggle from scan flops with no budget.
     - moderate
     - The ``*`` entry covers both modes.
     - ``signoff run --early`` in func and shift
   * - 13
     - The cell ceiling of 61,000 lets a netlist of three times the planned
       size pass.
     - moderate
     - None to the limit. It is a ceiling against a runaway netlist, and
       synthesis settings alone move the count by half. ASSOC_LANES is set
       from the first synthesis to come nearest 30,500 cells.
     - size check. Partly: it holds only the ceiling, and the planned size
       is followed through the cell count in runs/ for each ASSOC_LANES
       value and in the README.
   * - 14
     - With two lanes a dense row uses every cycle, so a change of row that
       costs cycles makes such rows take more than 1,024 cycles.
     - serious
     - The first runs of each row are kept in flops as they are written, and
       the next row's sweep starts from them during the buffer's read
       latency (:doc:`spec`, section Throughput).
     - dense (cycles_per_row at most 1,024)
   * - 15
     - Column runs reach the scorer ahead of row runs, so the estimates and
       scores depend on the backlog and on stalls.
     - serious
     - Every update carries its tile-store half, a half is merged only after
       both streams finish its tile row, and each path keeps its own
       estimate in pixel order (:doc:`spec`, sections Width bins and module
       estimates, and Tile rows and the two halves).
     - backpressure, halves (the same scores with and without stalls)
   * - 16
     - Nothing holds back a new tile row while both halves wait to be
       merged, so a record is overwritten.
     - serious
     - A stream that finds no free half holds its first update, and the
       stall reaches pix_ready (:doc:`spec`, section Tile rows and the two
       halves).
     - halves, malformed
   * - 17
     - A reset of one domain can corrupt the configuration held by the
       domain that keeps running.
     - serious
     - A synchronous copy of each reset blocks and clears the crossing in the
       other domain, and events that cross take two stages more
       (:doc:`interface`, section Resets).
     - reg_reset, reset_sweep
   * - 18
     - The committed set is undefined after power-up and after a register
       reset.
     - serious
     - The register side loads the reset values into its held set after
       rst_reg_n before it answers a fetch, and the core fetches after every
       core reset (:doc:`spec`, section Configuration).
     - core_reset, reg_reset, reset_sweep
   * - 19
     - An early sof drops the complete frame that it begins, so a sensor that
       sends one row fewer every frame loses every frame.
     - serious
     - A misplaced sof ends the old frame and starts the new one
       (:doc:`spec`, section Frames and rows).
     - malformed (a sensor that sends one row fewer every frame)
   * - 20
     - A code with horizontal bars (bars 4 rows thick, 200 pixels long) gives
       pairs of a bar with itself in the next row, d = 0, so its region
       reports 0 (upright), the same as vertical bars.
     - serious
     - A pair counts only when its current run falls in a width bin of 1 to
       4, so bars and background far wider than the module give none
       (:doc:`spec`, section Orientation (revision B)).
     - orientation_1 (full-width bars give no vote, orientation 3),
       workload (a region expected at 3 by this rule), model self-checks
   * - 21
     - Sums of the tiles' angle counts saturate at 65,535 in a large region
       (bars at 60 degrees, 160,000 pairs), and the tie rule then reports 0
       where 1 dominates.
     - medium
     - Each tile votes for its dominant bin and the region counts votes,
       which need 15 bits at most and never saturate.
     - orientation_3 (265 against 78 votes, beyond 8 bits), orientation_2
       (votes of two tile rows joined)
   * - 22
     - The tie rule (smallest bin) and the rule for all-zero sums (3)
       contradict each other.
     - medium
     - One rule: 3 without votes, else the largest count with the smallest
       bin on ties.
     - orientation_1 (ties of two, three and four bins, no votes)
   * - 23
     - A previous row cut short by an eol error leaves current runs that the
       sweep never finishes.
     - medium
     - No fix, since the case cannot arise. An eol error ends the frame, so the next row is row 0 of a
       new frame and has no previous row (:doc:`spec`, section Frames and
       rows).
     - malformed
   * - 24
     - A tile whose only event is a pair from a run of width bin 0 with no
       corners may get no update, so its angle count is lost.
     - medium
     - A counting pair needs a run in bins 1 to 4, which always updates its
       tile's row bins, so the angle count travels with that update.
     - orientation_1, orientation_2 against the model
   * - 25
     - The region table's spare banks hold earlier contents after a reset
       or for a reused entry, and nothing says how a new region's counts
       start.
     - medium
     - A new region's entry is written whole from its first tile, so no
       earlier content is read (:doc:`spec`, section Revision B in the
       units).
     - core_reset, reset_sweep (B's expectations), four-state check of B
   * - 26
     - The figures given for the saturation of a region sum were wrong.
     - low
     - Gone with the votes of row 21.
     - .
   * - 27
     - A split run (d of 8 or more) and a narrow run under a wide
       background parent add false bin-3 pairs.
     - low
     - A split forms no pair. In revision B a narrow run below a background
       parent that starts inside the row still forms one at the top row of a
       code. Revision B1 (release 1.2) drops a pair with ``d <= 63`` unless
       ``d < w_c`` (:doc:`spec`, section Pair rule of revision B1), as a
       metal-only change of B's layout (:doc:`eco_b1`). B keeps its rule.
     - false_pair_1 and false_pair_2 with B's and B1's expectations, make
       bench-b1-fails (B1's expectations refused by B's RTL), runs r17 and
       r18
   * - 28
     - A 2D code rotated by 30 degrees has one edge family in bin 1 and the
       other in bin 2, so 1 and 2 carry no meaning of their own for 2D.
     - medium
     - No fix: a square grid's orientation repeats every 90 degrees. The
       specification says that for 2D the field tells near-axis (0 or 3)
       from rotated (1 or 2).
     - .
   * - 29
     - The capture of the parent start loads the late select of the
       association loop, so the loop's path is not exactly that of
       revision A.
     - low
     - The specification says so, and the loop's slack in B is compared with
       A's at placement.
     - run r09
   * - 30
     - B1's pair path becomes the block's worst setup path, and the first ECO
       plan gave no figure for it: 0.657 ns at sign-off with the first change
       list, against B's worst 0.905 ns.
     - medium
     - The latest displacement bits enter the last four gates beside the pair
       net, and the plan states the sign-off figures.
     - runs r17 and r18 (slack)
   * - 31
     - No case had a counting pair with ``w_c >= 64`` or ``d`` near 63 or 64,
       so RTL mutants that cut the width term or narrow the displacement term
       passed the bench.
     - medium
     - Case false_pair_2, in which each of these terms decides a region's
       orientation.
     - false_pair_2, whose generator checks that each of these pairs decides
       its region's orientation
   * - 32
     - Corner steps of a 2D code with ``0 < d < w_c`` or ``d < 0`` are kept by
       the rule, and the specification did not say so (211 corner-step pairs in
       a 40 x 40 code of 8-pixel cells, 145 kept).
     - low
     - The specification lists them with what the rule lets through.
     - No test or run. The fault was in the text alone, and the fix is in
       the specification alone (section Pair rule of revision B1).
   * - 33
     - Straight edges lose pairs from about 72 degrees where bars are under 2
       pixels wide, and at the end of a row at any width (a 6-pixel bar at 78
       degrees loses 4 of 3,730 pairs); the text said 75 degrees and gave no
       row-end case.
     - low
     - The specification gives both cases.
     - No test or run. The fault was in the text alone, and the fix is in
       the specification alone (section Pair rule of revision B1).
   * - 34
     - The specification said the parent's width is not in the sweep's state,
       but the sweep knows the parent's end.
     - low
     - Reworded: the width does not travel into the finish queue, so a test on
       it needs new registers there.
     - No test or run. The fault was in the text alone, and the fix is in
       the specification alone (section Pair rule of revision B1).
   * - 35
     - The reason given for pairs with ``d < 0`` spoke of ``-d < w_c``, which
       is a different quantity from the rule's.
     - low
     - Reworded: every pair with ``d < 0`` meets the condition.
     - No test or run. The fault was in the text alone, and the fix is in
       the specification alone (section Pair rule of revision B1).
   * - 36
     - The ECO plan said the ripple crosses each group once, left two gates out
       of its table and counted 550 spare gates.
     - low
     - The plan gives the ripple's path, every gate and 500 gates plus 50
       flops.
     - No test or run. The fault was in the text alone, and the fix is in
       the ECO plan of B1 alone.
   * - 37
     - The ECO plan gave no mask list, no count of the spares left near the
       scorer's input and no test plan.
     - low
     - The plan lists the nine changed layers (make eco1-mask-compare), the
       free spares of each group and the tests.
     - make eco1-mask-compare, make eco1-mask-compare-fails
   * - 38
     - The plan's hold argument ignored that tapped nets are routed again
       whole, and some grew to 2.4 times their length.
     - low
     - The plan cites the measured hold of B1 at every corner.
     - runs r17 and r18 (hold)
   * - 39
     - The register map gave VERSION no reset value and the ID row named
       revision B only.
     - low
     - Both rows give B1's values.
     - registers run of B1's bench
   * - 40
     - A register reset during a configuration transfer lets the core take
       the reset set, or a mix of two sets, where the interface says that the
       core keeps its set. rpe_config_cdc reloads ``held_set`` with
       CONFIG_RESET at the first clk_reg edge of the reset, while the core
       side still sees the request for up to two core edges. With the reset
       falling 0 to 29 ns after a second commit's request rises, the core took
       the reset set at 6 of 30 phases at 7.407 ns and at 13 of 30 at
       8.695 ns, so every revision has the fault. The locked bench's
       reset_sweep asserts the reset 3 ns after a clk_reg edge and misses it.
     - medium
     - Fixed: the held set is reloaded only once the reset has released, in
       B2 (:doc:`eco_b2`) and, as metal-only changes of their layouts, in A,
       B, B1 and the grade (:doc:`reset_fix`). The SoC must still commit
       again after a register reset alone, because the release reloads the
       reset values and a later core reset fetches them (:doc:`integration`,
       section Resets).
     - make config-reset-sweep and config-reset-top (pass, and fail on the
       released copy), make b2-config-reset-sweep, B2's bench run
       test=reg_reset with config_reset_sweep, make bench-b2-fails
   * - 41
     - The integration notes gave no clock figures for the speed grade, whose
       mean register arrival is about 0.1 ns earlier than B's at the slow
       corner, so an SoC balanced to B's figures loses that much of the core
       port budgets.
     - medium
     - The integration notes give the speed grade's insertion delays, mean
       arrivals and SRAM leads, and state that only the LEF abstract is
       unchanged, not the timing models.
     - make views (the speed grade's models), sign-off clocks check of the
       speed grade
   * - 42
     - The speed grade notes cited run records that did not exist, used one
       run name for two runs, and gave placement figures that no placement
       report held.
     - low
     - Runs r20 (B1's layout timed at 7.407 ns) and r21 (the first layout)
       have records, and the placement stage writes the class report.
     - runs r20 and r21
   * - 43
     - A column of the SRAM budget table was headed with the slow-corner lead
       while its figures used the fast-corner lead.
     - low
     - The heading gives the fast-corner lead (0.45 ns) and the text says
       how it follows from the slow one.
     - No test or run. The fault was in the text alone, and the fix is in
       the speed grade notes alone.
   * - 44
     - VERSION 2 could tell software that it may skip the second commit
       after a register reset alone, yet the held set then holds the reset
       values and a later core reset alone fetches them.
     - medium
     - The interface and integration notes state that no VERSION lifts the
       second commit, next to VERSION in the register map too.
     - B2's bench run test=registers with reset_refetch
   * - 45
     - The interface said that a register reset drops a pending commit and
       the core keeps its set. With the fix, a transfer that has begun may
       still reach the core.
     - medium
     - The interface restates the outcome: a transfer that has begun may
       reach the core, which runs its previous set or the committed one,
       whole, and COMMIT reads 0 after the release.
     - B2's bench run test=reg_reset with config_reset_sweep
   * - 46
     - The grade's locked bench expects VERSION 1, so it cannot judge B2.
     - low
     - B2 is signed off with its own patched bench, and the locked bench
       stays the judge of the 1.3 grade.
     - make bench-b2, make bench-revb1-135
   * - 47
     - The AND at the clock gate's enable can race the sender's asynchronous
       clear to LOAD at reset assertion, which no zero-delay sweep shows.
     - medium
     - The reset order check times both edges from rst_reg_n at the slow and
       fast corners and fails if the order can invert.
     - make b2-reset-order, b2-reset-order-signoff, b2-reset-order-fails
   * - 48
     - The status crossing clears its snapshot load on reset, the fault
       window of row 40 depends on the core clock's phase too, and the
       capture comes at the third core edge after the request.
     - low
     - The status sweeps run as regressions, the top-level sweeps step the
       reset against both clocks, and the change document gives the capture
       edge.
     - B2's bench runs test=reset_sweep with status_reset_sweep and
       test=core_reset with config_core_sweep
   * - 49
     - The change document described bench cases that the bench patch did
       not yet hold, so make bench-b2-fails could not pass.
     - high
     - The bench patch holds the sweeps and the refetch case, and the design
       file runs them.
     - make bench-b2, make bench-b2-fails
   * - 50
     - The integration notes' reset table still said that a register reset
       drops a pending commit and the core keeps its set, where a swept
       reset let the core take the committed set at about 110 of 178
       offsets a phase.
     - medium
     - The table takes the interface's outcome.
     - No test or run. The fault was in the text alone.
   * - 51
     - Row 40 and the README tied the second commit to the fault, so a
       reader could take B2 as lifting it.
     - medium
     - Row 40, the README and the register map say that the second commit
       stays required on every revision.
     - B2's bench run test=registers with reset_refetch
   * - 52
     - The reset order check compared the edges at the AND's inputs only,
       on the flow's extraction, which differs from sign-off's by up to
       0.17 ns on this layout, against a fast-corner margin of 0.196 ns.
     - medium
     - The check also compares the edges at the clock gate's enable, with
       the AND's own arcs, and runs on sign-off's parasitics as B2's own
       check.
     - make b2-reset-order-signoff
   * - 53
     - The change document counted three gates in the state decode (the
       netlist has two), gave a straight-line spare distance where the
       script measures Manhattan distance, and claimed Via1 landings that no
       run showed.
     - low
     - The document gives two gates, Manhattan distances and the landings as
       read from the final DEF.
     - No test or run. The fault was in the text alone.
   * - 54
     - At 3.05 mm2 the final density would be about 80% (88% in the band),
       and the flow's global placement density of 0.56 and the floorplan
       check's 0.52 bound stop the run.
     - high
     - The outline takes the limit of 3.15 mm2, the derivative has its own
       placement density and check bound (0.66), and the final density is
       budgeted and gated by the trial.
     - make compact-trial, run r28
   * - 55
     - The west stack needs 1,542.24 um of die height with the floorplan
       stage's row snapping, not about 1,530 um.
     - medium
     - The notes derive 402 rows from the stack and the snapping.
     - make compact-floorplan (the stage fails a stack that does not fit)
   * - 56
     - Including the grade's locked limits would make the die-area limit
       impossible.
     - high
     - The derivative's configuration includes its own locked limits file.
     - signoff lock, signoff run (goals)
   * - 57
     - The spare stage placed no group in the northeast corner and two in
       channel mouths at a band of 430 um, and the check only printed the
       largest distance.
     - medium
     - Groups stand on a band grid and a northeast grid, and the floorplan
       check fails a layout beyond spare_distance_max.
     - make compact-check-floorplan-fails (group g35 removed)
   * - 58
     - The grade's smallest margins (region table read enable, tile store
       read into the vote, prop_tready, fast hold) had no place in the plan.
     - medium
     - The notes give a placement plan by class, and every stage reports the
       classes.
     - run r28 (classes on the trial's global routes)
   * - 59
     - Lesser: A's band is 773 um between halos, the placeable core is about
       15,000 um2 below the formula, and A's south shares would put the
       clocks under a halo.
     - low
     - The notes give the band, the row loss and new south shares inside the
       band.
     - make compact-check-floorplan (pin sides)
   * - 60
     - Every metal-only change so far changed Metal1 (B1 19 um2, B2 4.12
       um2), because the spare inputs are tied through Metal1 jogs.
     - medium
     - The derivative's tie nets are kept to Metal2 and above, and the
       floorplan check lists each spare input that is not left by a via
       alone. 56 of 1,008 inputs are not (router patches on or2 B, the
       flop's D and SCD joined on Metal1), which the notes list.
     - make compact-check-floorplan-final, make compact-spare-ties-fails
   * - 61
     - The placement density argument left out the tie cells: with 11,122 of
       them the placer starts at 67.8% and raises the target of 0.68 to its
       least feasible 0.708, so the setting does not act.
     - high
     - The notes say so and count the tie cells (80,700 um2) in the density.
       Sharing ties among neighbouring inputs is left for a later layout.
     - run r28, global placement log
   * - 62
     - The repair was read to build the tie trees again at the route stage
       (RSZ-9912 in a stage log of 14:02).
     - high
     - The layout that is signed off has a tie cell per constant input from
       global placement on, and no stage log of it reports a tie tree.
     - stage logs of the record run r29
   * - 63
     - Fast hold on the trial's global routes (+0.042 ns) is below the
       repair's 0.1 ns margin, on the pixel inputs.
     - medium
     - The notes say that the repair can stop short of its margin and that
       sign-off's fast hold is the judge.
     - sign-off run r29 (hold at the fast corner)
   * - 64
     - The no-notch rules let a layout with every halo blockage deleted, a
       partial blockage over the corner or a blockage on no row pass.
     - medium
     - The check requires one halo blockage per macro, faults soft and
       partial blockages and blockages on no row in an outline with no notch.
     - make compact-check-floorplan-fails
   * - 65
     - The trials that the notes cite had no record.
     - medium
     - Run record r28 and its row in the run table.
     - run r28
   * - 66
     - The spare distance sampling never reached the region corners: 120 um
       reported where (2031.84, 1054.17) um is 124.5 um from g33.
     - low
     - The check also samples the rows' east ends and the regions' corners.
     - make compact-check-floorplan-fails (g33 moved)
   * - 67
     - 4,212 sites is not the widest die under the limit: 4,213 give
       3,149,871 um2.
     - low
     - The notes say that one more site would fit. The outline keeps 4,212.
     - No test or run. The fault was in the text alone.
   * - 68
     - Comments in the derivative's settings gave the band of an outline with
       no east gap (to 1,308.56 um, 0.641 of the width).
     - low
     - The comments give the band to 1,268.72 um (0.621).
     - No test or run. The fault was in the text alone.
   * - 69
     - The trial gate did not read the slew, capacitance and fanout limits,
       and the trial's layout broke the macro slew limit on B_ADDR[8] of both
       column-state banks (0.70 ns against 0.60 ns).
     - low
     - The gate reads limits.rpt. The cause was antenna diodes on tie nets
       displaced into the next channel, which diode_skip_ties removes.
     - sign-off run r29 (electrical)
   * - 70
     - The row loss against the formula was put down to rows under 20 um,
       which the DEF does not have.
     - low
     - The notes give the cause, rows that end on whole sites and rows at the
       halo edges.
     - No test or run. The fault was in the text alone.
   * - 71
     - A commit captured while a frame's accepted first beat waited in the
       input stage (skid buffer, full frame configuration queue) reached that
       frame. Behind one-beat frames ended by eol errors, a frame ran on a
       DENSITY written after its first beat, and with a held sink 3 of 272
       frames did.
     - high
     - Each beat keeps the set of its transfer cycle through the input
       register and the skid buffer (:doc:`frame_set`). Every configuration
       is laid out again, and B2 is a VERSION change of the grade's new layout.
     - make frame-set-top on the six configurations, make frame-set-top-fails
       on rpe_pixel_in of commit 2506bad, sign-off runs r32
   * - 72
     - The derivative no longer matches B2 cycle for cycle. A one-beat frame
       transferred in the cycle whose closing edge captures a new set runs
       on the new set (DENSITY 1000) where B2 runs on the old one
       (DENSITY 1). The plan asks for B2's function, netlists proven equal
       to B2's RTL, and derivative RTL changes for timing alone.
     - medium
     - None in the RTL. The specification lets a capture that meets the
       transfer give either set, and the lockstep run found the patched
       input stage equal to B2's fed the set one cycle early, so the
       derivative differs from B2 only in that cycle. The departure from the
       plan is stated in :doc:`compact`, section Power, and the derivative's
       netlists are proven equal to its own patched RTL.
     - the review's lockstep simulation (not kept in the repository), make
       frame-set-top, make bench-compact, sign-off run r34
   * - 73
     - The patch writes the entries of one packed array from separately
       clocked processes, and the linter reports four MULTIDRIVEN warnings
       (skid, skid_set, config_fifo, prefetch) where B2's tree has none.
     - low
     - None. Simulation, synthesis and equivalence read the form correctly,
       and the flow runs no lint. A later change of the derivative's RTL
       should keep a register for each entry, as ``rpe_backlog_fifo`` does.
     - No test or run. Simulation and equivalence pass (r34).
