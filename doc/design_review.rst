Design review
=============

The design was reviewed against its requirements before design work started,
by reviewers who had no part in the plan and had only the requirements and
the plan. They worked concrete cases through it and reported only the faults
they could show, each with its failing case. Rows R1 to R11 come from
that review, and their fixes went into the plan before the Interface
specification was written. Rows S1 to S4 come from a second review of the
plan, and row I1 was found while the Interface specification was written.
Rows L1 to L3 come from the review of the later changes (two classes, 16 um
strips, the link buffers' threshold and depth, the tile's 800 ps port budgets,
the preference and the 36-unit charge, the table clear), which found no fault
in the strips, budgets, preference, charge or clear. Rows T1 and T2 record the
mutants of the top's sign-off draw that no port can show, and why. Rows C1 to
C5 record what the closure on the 56% tile changed in the design and in the
project's own checks, and row P1 what the power table of every bench run
found in the virus. Rows D1 to D5 come from the review of the three-class
derivative and the virus plan, by a reviewer who read the requirements, the
plan's sections on both and the released design's records, and row D6 from
the release check of release 1.1. Rows A1 to A4 record faults of the AXI slave
and of the project's own checks that were found after release 1.1.1, by cases
worked at the ports and in the RTL, and repaired in release 1.1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - A flow held one head packet and could not be granted again until the
       traffic manager reported the next one. One flow then got a grant every
       6 to 8 cycles, and permutation traffic gave about 2.7 grants a cycle
       over 16 ports. A crosspoint queue had the same limit.
     - high
     - A flow is ready on its backlog count, a queue on its occupancy, and
       either can be picked in consecutive cycles. Each grant carries the
       length it charged, and the partner answers every grant in order with a
       correction.
     - Sustained run (``grants_per_cycle`` and ``dequeues_per_cycle``). The
       permutation run for one flow a port, against the bound of I1.
   * - R2
     - A flow whose next head was still on its way counted as not ready, so a
       round boundary capped it. Four weight-15 flows against 44 weight-0
       flows, with an 8-cycle round trip, got a share ratio of 1.00 where 11
       was due.
     - high
     - As for R1. A backlogged flow stays ready while its grants are
       unanswered, and the cap at a boundary touches only flows that are not
       ready.
     - Fairness run, mixed weights and a round trip of at least 8 cycles,
       byte shares against quantum shares.
   * - R3
     - The SRAM has no write mask. Writing the upper half of word 0 also wrote
       its lower half, and flows 0 to 7 of input 0 took weight 0 at the next
       commit.
     - high
     - The SRAM wrapper writes a half word or strobed bytes by
       read-modify-write, and the copy engine is held off between the read and
       the write.
     - AXI run, which writes each half and single bytes, reads every word
       back, commits and checks the shares.
   * - R4
     - A commit written after a copy but before a scheduler's swap rewrote part
       of its shadow weights, so the scheduler ran on a mix of old and new
       weights. A scheduler held by backpressure never swapped, and BUSY never
       fell.
     - medium
     - All 32 schedulers swap in the same cycle, right after the copy. The
       weight is read only when a boundary forms the quantum. A commit written
       while BUSY is high is held until it falls.
     - AXI run with commits every few hundred cycles and while busy, checking
       BUSY and shares. The weight table's assertions ``copy_in_order`` and
       ``swap_after_copy``: the swap comes only after every used word went out
       on the weight bus in order since the last swap.
   * - R5
     - The AXI clock was divided inside the block, with no clock or phase at
       the boundary. After about half of all resets its edges fell on the
       other core edge, leaving 0.15 ns of the 1.36 ns the constraints
       credited, and a core reset stopped it while the AXI domain was live.
     - high
     - ``clk_axi`` is an input from the divider that also clocks the AXI
       master, constrained as a generated clock of ``clk`` divided by 2. The
       block holds no divider.
     - Sign-off timing of the AXI ports against ``clk_axi`` in func mode. The
       bench drives ``clk_axi`` in phase with ``clk``, and the reset run checks
       that AXI answers through a core reset.
   * - R6
     - A core reset alone cleared credits, heads and occupancy while the
       partners kept theirs. An announced flow was never granted, a queue with
       three packets was never dequeued, and a credit of 8 let 11 packets into
       an eight-deep queue.
     - high
     - The core reset is a plane reset, and the partners reset their link
       state with ``rst_n``. The Interface specification and the Integration
       notes state it.
     - Reset run, partner models reset with ``rst_n`` in mid-traffic, traffic
       and the credit and occupancy invariants checked afterwards.
   * - R7
     - A synchronous reset did not reach a bank behind a load-enable clock
       gate, whose enable was low in reset. A credit that powered up at 15 let
       15 packets into the queue, and head and valid flops stayed unknown in
       four-state simulation.
     - high
     - Each clock gate's enable includes its domain's synchronized reset.
     - Four-state simulation, no control output unknown after reset, and
       every clock-gate enable a known 1 while both resets are held. Gate
       simulation from random starts.
   * - R8
     - IR shares of 1.8% top and 0.6% tile at the virus power let a clock gate
       in a tile's pick region see 1.7% + 0.5% = 2.2%, over the 1.6% that the
       clock-tree limit allows, while each level passed its share.
     - high
     - Shares by cell type: 1.2% top and 1.2% tile for all cells, 1.2% top and
       0.4% tile at clock-tree cells. The specification's limit is 1.2% at
       each level.
     - Sign-off IR at both levels. The project's check of the tile's
       clock-tree cells and of the flat sums, for each tile and rail, of the
       top's drop at the tile's pins and the tile's own worst drop.
   * - R9
     - With one balanced tree the west port registers were clocked about
       450 ps late, so a grant missed the 680 ps output budget by about 110 ps
       against an ideal edge. Sign-off counts port budgets from the mean
       arrival at the port registers and does not charge this, but chip
       integration must.
     - medium
     - The strip registers are balanced among themselves to the port-skew bar,
       and their insertion delay is a clock-plan target stated for
       integration. The strip-to-tile paths absorb the difference.
     - Sign-off clocks and slack at both corners. Flat timing of the port
       paths from the top's own reference, in both modes at SS and FF. The
       Integration notes give the insertion delay from the final layout.
   * - R10
     - The top grid had no rails in the strips and channels and no way down to
       the SRAM's M4 rails, so the top's cells, clock roots and SRAM were
       unpowered.
     - medium
     - M1 and M2 rails with M5 and M6 straps in the strips and channels, tied
       to M7, and a macro grid of M5 straps over the SRAM.
     - The CI flow's check for unconnected supplies. Sign-off grid and IR at
       the top.
   * - R11
     - Choosing ``NUM_CLASSES`` by size could pick 4, with about 8,200 tile
       flops, more than 16 chains of 450 and a larger outline than planned.
     - medium
     - Chain counts (``ceil(flops / 450)``) and outlines are derived from the
       value chosen. Fixing the value at 3 was proposed and not taken, because
       the requirements make the class count the sizing parameter.
     - CI floorplan and scan script, chain lengths and utilization at the
       chosen value.
   * - S1
     - Weights had almost no effect. At three classes, a weight-15 flow among 47 weight-0 flows
       got one grant in 48 until the light flows were spent, then only the
       eight credits of one round trip before the next boundary capped it.
     - high
     - Preferred flows (deficit above 64) are picked first, so the heavy
       quantum is spent while light flows fill the cycles in which it waits
       for credit. An interleaved weighted round robin was suggested and not
       taken. A pass-based interleave still leaves the heavy flow alone in the
       late passes, capped by its credits, while the preference keeps the pick
       one round robin over all flows (32 at two classes) and stays
       work-conserving.
     - Fairness run. Tests of the reference model.
   * - S2
     - The skew between the ``clk`` and ``clk_axi`` pins had no bound, so a
       path between the clocks could lose any part of its 1.25 ns.
     - medium
     - The Interface specification bounds it to 30 ps either way. The
       constraints add the window to the uncertainty of the paths between the
       clocks, and the Integration notes state it.
     - Sign-off timing in func mode.
   * - S3
     - Grants charged at a stale head length were corrected late, by up to
       35 units each for eight grants, which left a debt that one quantum of
       64 could not clear, so a boundary could leave every ready flow
       ineligible.
     - medium
     - While a flow has an unanswered grant, further grants are charged
       36 units. Corrections then only refund, and the debt never passes 35.
     - Debt case of the latency run. Test of the reference model.
   * - S4
     - The weight table had no reset state, so a commit before software had
       written every word loaded whatever the SRAM held.
     - medium
     - After every core reset the table is cleared to zero before any access
       or commit. The SRAM model starts from random contents.
     - AXI run.
   * - I1
     - R1's test asks for one grant a cycle per port with one flow a port.
       Eight credits over a credit loop of at least 11 cycles (10 in the block
       and the partners' time) limit one flow to 8/11 of a grant a cycle.
     - medium
     - None within the eight-deep crosspoint queue that the requirements fix.
       The item stays open.
     - Permutation run, against the bound ``8 / (10 + d)``.
   * - L1
     - A link buffer with threshold 2 and depth 4 reaches its threshold on a
       single cycle of ready low, and the hold then costs two more slots. A
       partner ready 7 cycles in 8 gets 5 grants in 8 (500 Mpps), below the
       595 Mpps of 400GE at minimum size, where the partner alone allows 700.
     - medium
     - Fixed. Threshold 4 and depth 6 (768 flops more) give the partner's own
       rate. The top grew from 9 to 11 scan chains, and its link fences were
       widened to make room.
     - Backpressure run, ready low one cycle in eight on every grant port and
       then every dequeue port: 0.875 transfers a cycle on each (0.625 with
       threshold 2 and depth 4).
   * - L2
     - The plan said the hold is registered in the cycle after the occupancy
       reaches the threshold. Read so, three picks still land and a depth of 4
       overflows, losing a grant and its credit.
     - medium
     - Wording. The hold register is loaded from the next occupancy, so the
       hold is high in the cycle of the threshold, as the RTL builds it. The
       plan now says so.
     - Backpressure run, with stalls of many cycles.
   * - L3
     - The plan's chain formula ``ceil(5134 / 450) = 12`` disagreed with the 13
       chains stitched, the 222 north pins and the 113 block chains.
     - low
     - The formula now adds one chain on purpose, to keep chains near 400
       flops.
     - Scan shift check, chain lengths.
   * - T1
     - Mutants 8, 92 and 98 of the top's draw, and 4, 108 and 109 of the
       tile's, hold one clock gate open, by a test enable stuck at 1 or
       inverted, or by an enable's event terms stuck at 1. The
       bench passed with each. A bank clocked in every cycle loads the value
       it holds when no arrival, answer, credit, boundary or grant reaches it,
       so no port shows the open gate.
     - low
     - None in the RTL, which gates as planned. The project's bench counts the
       gated clock edges at every gate in an idle window at the end of each
       run and fails all six. The sign-off bench may not look inside the
       design, so they stay survivors in its figure.
     - ``make bench``, idle clock gates. The Verification notes give the
       failing runs, and the same for the derivative's survivors (top 9, 94
       and 103, tile 5), on the draws of release 1.1.2.
   * - T2
     - Mutant 17 of the top's draw inverts bit 5 of the SRAM address at the
       macro's pin. The bench passed with it.
     - none
     - None needed, because the mutant is equivalent at every port. Every
       access reaches the macro through that one pin (the clear, AXI reads,
       writes and read-modify-writes, and the copy engine's reads), so word
       ``w`` is stored at ``w`` XOR 32 for all of them alike, a permutation of
       the 128 words. The index on the weight bus comes from the address
       register, not from the pin. After each core reset the clear writes
       all 128 words before any read, so the contents at power-up never
       reach a port.
     - The AXI run, which reads every word after the clear and after random
       writes.
   * - C1
     - The tile's outline came from estimated growth (2% clock tree, 10%
       repair). On the frozen netlist the routed tile filled 53.5% of a
       108.864 x 103.68 um outline, against the 56% and 10,800 um² that the
       specification asks.
     - medium
     - The outline is derived from the growth that the routed tile showed on
       the frozen netlist (1.0817), nearest 56% on the row and site grids:
       103.68 x 103.68 um, 56.3% routed. The top follows from the tile's LEF
       (481.788 x 249.48 um).
     - CI floorplan check, planned final utilization within one point of 56%
       (seen to fail at 0.536 on the old outline). Sign-off outline goals of
       both levels, ``tile_route_2`` and ``top_route_9``.
   * - C2
     - Flat timing judged register-to-register paths only, because the flat
       session counted port delays from its own clock reference, and port
       paths read up to 11 ps short of hold there while each level passed.
     - medium
     - The flat session takes the top's own reference (the register nearest
       the mean clock arrival of the top's registers, as the top's sign-off
       does), sets every port delay from it, and judges inputs and outputs
       too. A register whose clock arrival cannot be read stops the check.
     - ``make check-flat-timing`` in both modes at SS and FF, seen to fail
       on a raised output delay and on an unreadable arrival line.
   * - C3
     - The flat IR sum read the top's drop at one point of each tile, so a
       tile pin far from that point could add more than was counted.
     - medium
     - The check takes, for each tile and rail, the top's node that joins all
       of the tile's supply pins, checks that every one of the tile's M6
       straps meets a top M7 strap, and adds the tile's own worst drop, for
       all cells and for clock-tree cells.
     - ``make check-ir-clock``, seen to fail on truncated and missing
       reports.
   * - C4
     - The four-state reset check passed with a clock-gate enable that lacked
       its reset term, because the gate then clocked the bank on the unknown
       enable and reset it anyway.
     - low
     - The check reads every clock gate's enable and test enable while both
       resets are held and after them, and fails unless every enable is a
       known 1 in reset and known afterwards.
     - ``make check-xprop``, seen to fail on three scratch copies of the RTL
       (row R7).
   * - C5
     - The bench took 37.2 s of the 40 s that its runs may take, and gate
       simulation and mutants repeat it.
     - low
     - Shorter windows and tails where the figures allow, the 16:1 fairness
       case on 4-unit packets, and quieter links in the per-cycle reset case.
       No check or figure was dropped.
     - Sign-off bench, 25.6 s in ``signoff_fsched_4``, with coverage and
       mutant figures no lower (Verification notes).
   * - P1
     - The virus run drew less power than four other bench runs on the final
       layouts (``reset_axi``: 5.06 mW in the hottest tile and 58.4 mW at the
       top, against 2.96 and 42.0 mW), because it left 80% of the flows at
       zero credit and a tile clocked only 18 of its 64 flow banks a cycle.
       The IR figures then rested on a load that was not the highest.
     - high
     - The virus keeps every flow on its last credits and every queue
       occupied (one-cycle transit, a crossbar ready rule that holds six
       packets a queue, late answers, ten commits). The RTL is unchanged. The
       top's own cells still draw least in the virus, and its lead at the top
       is 0.5%.
     - ``make check-power-runs`` (``runs/power_virus_2.rst``), and both
       sign-off runs of ``make_signoff_4``
   * - D1
     - The derivative's top instantiates ``fsched_tile``, so a tile macro or a
       project check that finds the tile by module name or by the two-class
       build paths would read the two-class tile's report, GDS, netlist or
       parasitics, and judge the wrong layout.
     - high
     - The derivative has its own design descriptions, configurations, build
       root (``build/c3``) and targets (``-c3``). Its top's tile macro names
       the derivative tile's LEF, Liberty, GDS and sign-off report, and every
       project check takes its level and build root from the make target.
     - The sign-off runs of ``fsched_c3_tile`` and ``fsched_c3`` read the
       files under ``build/c3``, and the ``levels`` check of ``fsched_c3``
       passed on the derivative tile's report; every project check ran on
       the derivative's files (``runs/c3_signoff_2.rst``). In the clean-clone
       release run ``make_signoff_c3_3`` both levels passed with the release
       bars, the ``levels`` check named the tile's run of that clone, and
       every project check printed the ``build/c3`` files that it read
       (``runs/make_signoff_c3_3.rst``).
   * - D2
     - The derivative and the virus change edit shared RTL and bench. A
       change that is equivalent at two classes can still give another
       two-class netlist, and the stronger virus moves the two-class power
       outside the record band.
     - high
     - The class count and the chain count follow ``FSCHED_NUM_CLASSES``, and
       both two-class synthesized netlists stay byte for byte those of
       release 1.0. The two-class design is signed off again whole, with the
       release bars, from a clean clone, and its DEFs are compared with the
       released ones by SHA-256.
     - Netlist checksums in the RTL commit; ``make_signoff_5``
       (``runs/make_signoff_5.rst``), and on the final bench and virus
       ``make_signoff_6`` (``runs/make_signoff_6.rst``). After the later
       change to the top's make rules, ``proof_316c087`` rebuilt both designs'
       DEFs byte for byte.
   * - D3
     - At about 132 um tiles the farthest tile edge lies about 432 um from its
       strip, and a wire scaled from the two-class path would take about
       920 ps, too much for one cycle with the tile's input side.
     - high
     - The wire was measured on the placed three-class top before the
       outline and budgets were fixed: 491 ps over 450 um, the rest of the
       path being the strip's buffer logic. The budgets stay at 800 ps, no
       register is added, request to grant stays at 5 cycles and the credit
       loop at 3.
     - ``make links-top`` (``runs/c3_trial_1.rst``), the derivative top's
       sign-off slack, flat timing of the derivative (+66.6 ps from the
       inputs, +126.9 ps to the outputs at SS, ``runs/make_signoff_c3_3.rst``),
       and ``req_to_grant_cycles`` of 5 in its bench.
   * - D4
     - The virus goal counted tile totals only. In the hottest tile
       ``reset_axi`` drew more in the west half than the virus, the top's own
       cells drew least in the virus, and the sign-off tile ``g_tile[0]`` was
       the coolest in the virus.
     - high
     - The power check judges each half of every tile, each region of the
       top and each total, and the sign-off instance. The virus flips idle
       link fields, keeps flows clocked, holds one flow an input at its credit
       limit and adds AXI table traffic between commits.
     - ``make check-power-runs``, failing on the release-1.0 virus
       (``runs/power_regions_1.txt``), then at three classes in the south
       strip, and passing at both class counts once the crossbar answers
       late (``runs/power_virus_5.rst``).
   * - D5
     - Spare gates with tied inputs and spare flops outside the chains would
       break full scan and the rule that every cell serves the function.
     - medium
     - Neither design carries spare cells. A later functional change goes
       through the ECO scripts.
     - Sign-off ``structure`` at both derivative levels, and the floorplan
       check's chain trace (7,502 of 7,502 tile flops on 19 chains).
   * - D6
     - The rule for shared files held the netlists and DEFs but not the
       project's checks. The error sweep, added after the signed-off commit,
       joined the power check's four-state runs of the routed netlists and
       failed there at both class counts, so ``make signoff`` failed at
       ``ab9e434`` while every sign-off level passed. The sweep read the
       bench's monitor at the rising edge in which it recorded a grant, and
       the four-state simulator ran the read first.
     - high
     - The sweep reads its monitor and the link models at the falling edge
       and acts at the next rising edge. CI runs the bench's own runs in the
       four-state simulator. The release procedure asks for ``make checks``
       on the built layouts after every change to a file that ``make
       signoff`` reads, and names a commit at which ``make signoff`` passed
       whole in every release record.
     - ``runs/error_sweep_2.rst``, ``make bench-4state-own`` in CI (failing on
       ``ab9e434``), and the release 1.1.1 runs ``make_signoff_7`` and
       ``make_signoff_c3_4``, in which ``make signoff`` passed whole with the
       sweep judged by the power check on the routed netlists of both designs.
   * - A1
     - A master that enters reset drops its valids while the slave's ready is
       high. The slave went on to decode without looking at them and carried
       out the access: a table write of 0x9EACD16B to 0x184 offered in the
       cycle of the reset's fall left that word written, and a commit or an
       ERRORS clear offered so ran.
     - high
     - The slave goes on only if the valids are still high at the edge that
       ends its ready. The specification says that an access transferred
       before the reset is carried out whole and one never transferred is not.
     - ``axi_reset_cuts``, sweep over one access (``runs/axi_reset_1.rst``).
   * - A2
     - A table access cut by an AXI reset while it waited behind the clear or
       a copy kept the table busy, and its acknowledge answered the next
       access, which was answered OKAY and never carried out.
     - high
     - The table's ``pending`` output keeps the slave from taking an access
       until the cut one is done. The specification bounds that wait (272
       ``clk`` cycles at two classes, 336 at three).
     - ``axi_reset_cuts``, cuts behind the clear and behind a copy; longest
       wait measured 107 and 169 cycles.
   * - A3
     - STATUS read 0x5 (CORE_RESET with BUSY), and COMMITS and ERRORS their
       old values, in the first read of a core reset.
     - low
     - BUSY, COMMITS and ERRORS are masked with the core reset in the
       register view.
     - ``axi_reset_cuts``, reads across the fall of ``rst_n``.
   * - A4
     - Row R4 named an assertion that did not exist, and the link buffer's
       no-overflow and the credit and occupancy limits had been removed
       because they fired from random start states, though they guard a lost
       grant that no port shows at once.
     - medium
     - The four assertions are in the RTL, simulation only, from the edge
       after the first reset (verification notes, Invariants in the RTL).
     - Each seen to fail on a scratch fault; ``make bench-random-start``.
