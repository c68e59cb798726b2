Tadley-PFS design review
========================

The plan was reviewed against the requirements before design work, by readers
who worked concrete cases through it. A second reading of the plan followed,
again by cases, before the RTL was written. Each finding that held is listed
with its failing case, its severity, the fix, and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``), the column
test (``tests/column``) or flow runs recorded in ``runs/``.

First review
------------

====  ==================================================  ========  ==================================================  ==============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==============================
R1    lanes read as consecutive symbols across the        high      one contiguous sub-stream per copy, stated as a     model, vectors, column test
      128-lane word: copy 1 at (5, 17) sees pilot                   requirement on resampler and equalizer
      indices 48, 52, 56 against a reference of 47, 48,
      49, so the column never locks
R2    drop at a = 4: f goes 0 to 3, three lanes of the    high      64-bit spill quad in place of their bank; the       ``slips`` (every a from 0 to
      slip word reach no row, and the output loses three            resampler's slip applies to the whole slip word     31, both directions)
      samples and shows a second pilot
R3    a slip 40 words into a 128-word dwell reads early   high      every copy restarts its dwell on the slip word,     ``workload`` (closed loop with
      energy 4.8 times on-time, so the loop slips again             and the loop takes no update from a dwell that      slips), ``drift``
                                                                    began before it
R4    four equal partials sum to 4|c|^2, not 16|c|^2      medium    none to the function: the copies' carrier phases    column test (one phase per
                                                                    differ, so the cascade adds energies by design      copy)
R5    dwell of 1,024 with full-scale pilots: the low 32   medium    keep bits 38 to 7 of the 39-bit energy              ``long_dwell`` (4,095 words,
      bits of I^2 store the peak as 0                                                                                   full scale)
R6    steady drift slips one way every 1,560 cycles, so   high      reads wait for their rows (occupancy held at D),    ``drift`` (300 slips each way,
      latency passes 10 + D within 160 slips                        one output gap per 32 repeats, one idle input       latency and occupancy)
                                                                    cycle per 32 drops, occupancy error bit
R7    a core reset of copy 1 alone leaves it out of       high      resync request ORed down the column, answered by    column test (single reset,
      alignment while the others stay locked                        a sweep start from the head                         relock within 20,000 cycles)
R8    after two writes the toggle is back at 0, so a      high      core reloads all configuration after its reset,     ``resets``
      lone core reset leaves defaults in the core; a                toggle edges ignored during APB reset, reset ORed
      lone APB reset makes a false edge                             into gate enables, ``apb_pready`` low in reset
R9    dwell raised on each copy in turn splits the        medium    dwell, depth and slip latency act only at a sweep   ``dwell``
      column's dwells until a new sweep                             start; software restarts after writing all copies
R10   the block was given the whole 2% and the SRAM       high      2% is the block's own, fed at the assumed M8        sign-off ``ir``
      power was counted twice                                       crossings; no macro power added
R11   all 210 signal pins of a bank on one edge: the      medium    write masks tied high, M6 straps pitched around     global route overflow and
      west column's read nets cross the bank block on               the crossing, 4 um halo on pin sides                congestion map in ``runs/``
      M6
R12   SRAM needs 50 ps hold; a bank clocked 80 ps after   medium    bank clocks early in the window, launching          hold at FF after the clock
      its launching register needs thousands of hold                registers late                                      tree, hold buffer count in
      buffers                                                                                                           ``runs/``
R13   with 0 ps minimum delays two abutted copies keep    medium    cascade outputs hold 25 ps (minimum output delay    sign-off timing, ``func`` at FF
      only the 8 ps hold uncertainty against skew                   -25 ps); at most 25 ps between clock ports
R14   plan sized for 26,600 cells against an estimate     low       both stated; the outline follows the netlist at     cell count at first synthesis,
      of 50,000                                                     RTL freeze                                          ``runs/``
====  ==================================================  ========  ==================================================  ==============================

Second review
-------------

====  ==================================================  ========  ==================================================  ==============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==============================
S1    repeat at a = 15 (f 3 to 0): the spanning word      high      the old row's bank c is saved in the spill queue    ``slips`` (a = 7, 11 to 27
      needs lanes 12 to 15 of two rows, both in bank 3              at write time; the read side takes banks c to 7     and 31), ``drift``
                                                                    of the old row and 1 to c of the new one
S2    positions act only at a sweep start, which a copy   high      position and length act as soon as the              column test (start-up and
      cannot receive while it is not at its position;               configuration reaches the core, including the       single reset)
      the same after a core reset of one copy                       reload after reset; resync only after that
S3    a resampler that reads the slip as the whole-       medium    phase range and format stated; the wrap and the     ``workload`` (the model's
      sample step compensating the wrap keeps the pilot             slip apply to one word; the resampler adds no       resampler samples by the
      in place while the buffer moves a                             step of its own                                     phase alone)
S4    copy 1 idles at cycle 1000 and copy 2 at 1003,      medium    every copy of a column sees the same valid          column test asserts equal
      so their dwells end on different cycles and the               pattern, idle cycles included                       valids in every cycle
      tags mismatch
S5    N = 1, dwell 34, D = 120: a second wrapping slip    high      the spill register became a queue of four entries   ``slips`` (D = 120, wrapping
      overwrites the spill register before it is read               tagged with their row; the minimum dwell is 64      slips 64 to 96 words apart,
                                                                                                                        two entries waiting)
S6    reset asserted 5 ps before a clock edge reaches     medium    each reset synchronizer feeds two plain             sign-off ``crossings``;
      synchronous resets and gate enables inside their              flip-flops before any synchronous reset or gate     ``resets``
      setup window, so a decision is half cleared                   enable, so assertion is synchronous too
====  ==================================================  ========  ==================================================  ==============================

Review of run r15
-----------------

Run r15 passed sign-off, but three of its results rested on work done after
the stage that caused them. The findings below were fixed where each class of
problem starts. The clean-checkout ``make signoff`` of run r17 covered F1 and
F3 to F5 and found F6; that of run r18 covered F2 (the routed tree inside the
window, 284.2 to 335.7 ps, after five changes to the tree stage, ``runs/r16``
to ``runs/r18``) and F6 (no slew violator), and found F7, which made its
sign-off run fail. F7's fix, rerun from the ECO stage on r18's build (r18b),
gave ``SIGNOFF PASS``, and the clean-checkout ``make signoff`` of run r19
(commit ``f2dc7d4``, release 1.0) gave ``SIGNOFF PASS`` with every own check
passing, so F1 to F7 are all covered by a clean-checkout run.

====  ==================================================  ========  ==================================================  ==============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==============================
F1    die 102.114 x 200.340 um (1.962:1): only the core   medium    die exactly 2:1 on the site and row grid, margins   ``check-floorplan`` (die aspect,
      was 2:1, so a column of four copies came out 2%               free to differ between x and y; 100.980 x           grid and area; fails on a
      shorter than the chip floorplan expects                       201.960 um, 20,394 um2                              1.96:1 die), r16, r17
F2    the tree stage put the tree about 20 ps later than  high      every net of the tree marked as a clock net before  ``check-clock-tree`` on the
      its routed extraction (266.7 to 322.4 ps at SS),              each estimate; clock wire capacitance taken from    extracted final database,
      and a BUFx12 ECO on the routed database (34                   the routed extraction; root delay set by the        r16, r17 (1.0 ps over), r18
      minutes, 26.6 GB) had to lift it                              earliest register; bank feeds hung again by their   (284.2 to 335.7 ps, passes)
                                                                    measured delay; the window judged with the
                                                                    offsets that r17 measured and the port buffer
                                                                    chosen first; the clock ECO kept as a guard
F3    the Liberty views carry the late clock-to-output    high      an early and a late view per corner, read with      ``check-liberty`` (both ends of
      only: the early one is up to 26.75 ps (SS), 18.99             ``read_liberty -min`` and ``-max``                  every port arc, fails on a
      ps (TT) and 13.67 ps (FF) lower, so hold at the                                                                   wrong early arc), r17
      top reads optimistic by that much
F4    one TIEHIx1 drove every set pin until the ECO       low       a tie cell per constant input in synthesis; nets    r16, r17 (stage logs)
      split it; the tree stage named nets after their               named apart from their buffers in the tree stage;
      buffers and a later stage renamed them; thread                thread count out of the stamps; a planned buffer
      count in the stamps; ``scan_en`` through a repair             tree for ``scan_en`` and ``test_mode``
      chain up to 19 buffers deep
F5    runs gave slacks without the paths behind them      low       excerpts of the five worst setup paths (SS) and     ``make worst-paths``, r17
                                                                    hold paths (FF) on the final database
F6    r17: the ECO stage's RVT swap of the scan input     high      a swap is taken back where any pin of its net       the ECO log; r18 (no slew
      buffers put 345.3 ps of slew at SS on the 179 um              breaks the slew limit, judged on the extraction     violator)
      link of chain 13 (limit 320 ps), and sign-off                 after the ECO route
      failed ``electrical`` on it
F7    r18: the ECO stage of F6's fix extracted before     high      the ECO stage writes its database before any        sign-off ``routing``, ``drc``
      writing its database, which drops the router's                extraction again; the swap and its take-back move   and ``lvs``; r18b (ECO stage
      patches; sign-off then failed ``routing`` (13,217             to the clock stage, which reads the extraction of   on, passes), r19 (clean
      M2 minimum-area markers), ``drc`` and ``lvs`` (16             a session of its own                                checkout, passes)
      database wires missing from the GDS)
====  ==================================================  ========  ==================================================  ==============================

Review of run r20
-----------------

Run r20, release 1.0's ``make signoff`` on a second machine of the same kind,
stopped in the ECO stage (``runs/r20_second_host.rst``). Closure had rested on
one routing solution, and the ECO stage had no answer to a routine router
outcome.

====  ==================================================  ========  ==================================================  ==============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==============================
F8    r20: another host's detailed route gave another     high      the ECO and clock stages legalise their new and     ``check-eco-recovery`` and
      routed database, and the ECO's detailed route                 resized cells alone, with every wired cell locked   ``check-pin-access-negative``
      stopped with DRT-1231 on two SDFHx1 D pins: the               and a site of padding each side; the router's pin   (each fails on its bad
      ECO legalised its hold buffers with zero padding              access is checked on every changed cell and its     input); r21 (a second
      and let every cell move (r19: 86 new cells, 679               neighbours before routing, and a changed cell       routing solution to sign-off)
      wired cells moved, 1,281 nets rerouted), and had              beside a pin without one moves; DRT-1231 is         and r23 (release 1.0.1,
      no recovery for the error                                     recovered by rerouting the named pins' and their    clean checkout)
                                                                    neighbours' nets, three rounds at most; every
                                                                    stage prints a fingerprint line
====  ==================================================  ========  ==================================================  ==============================

F8's "covered by" column names the runs that were to show it. r21's second
solution and r23 did not finish (``runs/r21_second_route.rst``,
``runs/r23_release_1_0_1.rst``). r24, on a machine that routes as r20's did,
showed the ECO half of F8: the ECO routed r20's database in its first round
(``runs/r24_release_slew.rst``). r26, the clean-checkout release run of
1.0.1 (commit ``28210e5``), routed r20's database again, passed ``signoff``
and every own check, and ended ``make signoff`` and ``make handoff`` with
status 0 (``runs/r26_release_1_0_1.rst``).

Review of run r24
-----------------

Run r24, a clean-checkout ``make signoff`` of ``80de825``, gave r20's routed
database and failed ``signoff`` on slew alone (``runs/r24_release_slew.rst``).

====  ==================================================  ========  ==================================================  ==============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==============================
F9    r24: the ECO's electrical repair had no margin, so  high      ``repair_design`` in the ECO keeps a 5% margin      r25 (the routed database of
      two nets at 318.6 and 317.0 ps of slew before it              below the slew and capacitance limits and runs      r24, clean checkout of
      (80 pins within 5% of the 320 ps limit) rose to               again after the hold repair, which then runs once   ``016aeba``); the ECO's
      331.3 and 324.5 ps with the ECO's new wires beside            more (``016aeba``)                                  repair on r24's database,
      them; 12 pins over the limit at SS, ``signoff``                                                                   read before legalisation: 4
      failed ``electrical``                                                                                             nets buffered, none over
F10   r24: ``check-pin-access-negative`` counted the      medium    the target compares the blocked pin with the pins   r24's ECO database: passes;
      lines with ``PIN ACCESS FAIL`` and wanted 1, but              that the check failed (``cb3d891``)                 with a second failed pin
      the error that stops the check repeats the words,                                                                 added to the log: fails
      so the target failed on every input
====  ==================================================  ========  ==================================================  ==============================

Review of the second routing solution
-------------------------------------

The second routing solution (seed 1), carried to ``signoff`` at the release
commit ``28210e5``, failed hold by 0.05 ps at FF on one cascade input
(``runs/r21_second_route.rst``).

====  ==================================================  ========  ==================================================  ==============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==============================
F11   the ECO and final stages read the SDC before the    high      every stage and script that reads the SDC on a      r27: the second solution's
      SPEF, so ``at_mean_arrival`` picks the ports'                 routed database reads its SPEF first, and the ECO   routed database through the
      reference register from arrivals without wires;               times each routed result on its own extraction and  ECO (one repair round, then
      every clk port path reads 2.46 to 2.62 ps                     repairs again where a figure misses, at most 3      met), SIGNOFF PASS with +1.47
      optimistic for hold at FF, more than the ECO's 2              rounds (``162990f``, ``d92e555``)                   ps of hold at FF
      ps hold margin                                                                                                    (``runs/r27_second_route_f11.rst``)
====  ==================================================  ========  ==================================================  ==============================

Review of the bank clock gates
------------------------------

The bank clock gates (release 1.1, ``071cd01``) were reviewed by two reviewers
who had no part in them and got the requirements and the change. They
simulated the gated and ungated elastic buffers side by side under random
traffic (five seeds of 40,000 cycles, slips, restarts, stops, one-cycle resets
and ``test_mode`` toggling), with identical outputs in every cycle, and ran
the changed steps of the tree stage on a copy of r26's database. They found no
lost or added access, no enable timing fault (setup at least 433 ps at SS,
hold at least 122 ps at FF on the tree stage) and no fault in scan. They also
saw that r26's tree hung ``bank_clock_feed_3`` on the net of
``bank_clock_feed_2``, which the gates now rule out.

====  ==================================================  ========  ==================================================  ===============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ===============================
F12   the tree stage aimed the bank clock gates for 45    high      aim from the measured 75 ps (``bank_gate_delay``    tree stage of ``071cd01``:
      ps from gate clock to bank pin (25 through the                55 ps), and keep 16 ps for the drift after the      274.2 to 338.1 ps, bank pins
      gate, 20 through the feed); the first gated tree              root delay decision, measured at 12.5 ps in r26     286.8 to 305.0 ps; routed, r28
      measured 66 to 84 ps, since the gate drives its               and 15.7 ps on the second gated tree (``071cd01``)  started 1.0 ps under the
      feed slowly, so every pin landed 21 to 39 ps late                                                                 window; release run r30:
      and the re-hang put four gates on the trunk; the                                                                  287.2 to 346.5 ps, bank pins
      tree read 273.7 to 360.2 ps with 86.6 ps of skew                                                                  291.6 to 332.5 ps
F13   the workload's enables are high in 52.5% of its     medium    the plan and the run record state the gain by       ``doc/plan.rst`` (clocks);
      cycles, all of the gain's source, but in 98.0%                operating state; the IR drop check reads the        sign-off ``ir``
      from the first read on (cycle 4,416 of 9,518), and            banks' own power
      in 97.9% of the drift test, so locked traffic
      saves under 1 mW; each bank also draws about 5.3
      mW against the 4 mW per SRAM that the IR drop
      figure assumes
F14   the plan still said that ``clk`` runs every bank    low       plan amended: the bank gates take the bank enables  ``doc/plan.rst``
      pin directly and that reset is ORed into every                alone, which reset low
      clock-gate enable
F15   the late launch step of the tree stage passes a     low       none in 1.1: looked up one pin at a time, the step  tree stage of the change (``run
      list of names with escaped brackets to                        cut the hold buffers from 3,185 to 3,068 but put    s/r28_power_recovery.rst``)
      ``get_pins``, which finds none, so                            the tree at 266.7 to 347.7 ps with 81.0 ps of
      ``insert_buffer`` adds nothing for every launch               skew, outside the window and over the 80 ps limit
      register but the two enable flip-flops (53
      warnings RSZ-3015 in r26, 52 on the gated tree)
F16   in ``shift``, with the platform's sequential        low       none; a project script that times ``shift`` must    sign-off ``slack`` in ``shift``
      Liberty and SE at 1, OpenSTA drops the ungated                not use the platform Liberty
      rising arc of every ICG, so gated sinks see only
      falling arrivals; no flow stage times ``shift``,
      and ``signoff`` reads its own Liberty
====  ==================================================  ========  ==================================================  ===============================

Review of run r28
-----------------

Run r28 carried the bank clock gates through routing to ``signoff``
(``runs/r28_power_recovery.rst``).

====  ==================================================  ========  ==================================================  ===============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ===============================
F17   r28: the floorplan sizes the die from the netlist   high      the floorplan keeps the frozen die and core         gated netlist placed at 100.980
      at 48% starting utilization, so the smaller                   (``DIE_WIDTH`` 100.980 um, ``CORE_WIDTH`` 96.984    x 201.960 um, 47.6% at start,
      netlist of the bank clock gates shrank the outline            um) and fails where the cells would need more       ``check-floorplan`` and
      to 100.710 x 201.420 um, which a column of copies                                                                 ``check-placed`` pass; release
      would not abut at the frozen pitch                                                                                run r30 (``make signoff``)
F18   r28 ran in the working checkout, and a commit made  medium    trial runs use a clone of their own, as release     the records of later runs
      there during the run put its stitch stage out of              runs do
      date, so an own check's make began to rebuild the
      flow and only four own checks ran on the trial's
      database
====  ==================================================  ========  ==================================================  ===============================

Review of run r29
-----------------

The first clean-checkout run of release 1.1 (``3679bf7``) stopped in the ECO
(``runs/r29_release_attempt.rst``).

====  ==================================================  ========  ==================================================  ===============================
#     failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ===============================
F19   r29: the repeated electrical repair after the       high      when the repeat stops with ``RSZ-0074``, the stage  ``make check-eco-repeat-repair``
      ECO's hold repair builds each net's buffer tree               logs the worst slew and capacitance slack against   (a stand-in ``repair_design``:
      from the incremental global route and stopped                 the limit and goes on only with no pin over its     goes on under the SDC's limits,
      with ``RSZ-0074`` on an untouched three-pin net,              limit; any other error still stops it               stops with ECO FAIL under a 1
      on both routing solutions, and again after the                (``a02ddc0``); the next round times the routed      ps limit, passes RSZ-0099 on);
      incremental route was refreshed, so the stage                 result on its own extraction                        release run r30
      wrote no database
====  ==================================================  ========  ==================================================  ===============================

Review of revision 2
--------------------

Revision 2 (LOCK_LOST in ``STATUS`` bit 10, ID ``0x50465302``, doc/plan.rst)
was reviewed as the plan was, by readers with no part in it who had the
requirements and the change. They worked the resets, ``CLEAR`` and the status
crossing cycle by cycle in a unit bench of the three modules on the patched
RTL, derived each cell of the gate patch by hand, and traced the scan chains on
1.1's tree database with and without the patch. The register, the gate patch,
the crossing of the new bit and the IR drop window showed no fault.

=====  ==================================================  ========  ==================================================  ===============================
#      failing case                                        severity  fix                                                 covered by
=====  ==================================================  ========  ==================================================  ===============================
R2-1   the ECO stage depends on 1.1's final database as a  medium    none in the rules: the start is 1.1's database as   the release record of revision
       make target, so an edit of a stage script that                ``make`` rebuilds it, and 1.1's stage scripts are   2 gives the stage fingerprints
       both share (``eco_route.tcl``, ``fill.tcl``,                  frozen with its RTL; the record of each build of    of the rebuilt start against
       ``extract.tcl``, the SDC) rebuilds 1.1's late                 revision 2 compares the start's stage fingerprints  r30's
       stages before the patch, and ``[frozen]`` compares            with those of 1.1's release run
       with that rebuilt start, so it cannot see that the
       signed-off database was replaced
R2-2   ``eco/rev2`` held no bench patch, so the 1.1 bench  high      ``eco/rev2/bench.patch``: the new ID, ``STATUS``    ``make test-rev2`` (12 runs),
       failed 4 of 15 runs on the revision-2 RTL (the old            bit 10 where a locked copy unlocks or sweeps, and   revision-2 coverage and mutants
       ID in ``gaps`` and ``resets``, ``STATUS`` 0x400               the run ``lock_lost``                               in the sign-off run
       after an unlock in ``slips`` and ``dwell``) and no
       run tested LOCK_LOST
R2-3   both new ``clk`` flip-flops enter one chain (546    low       the integration guide gives both revisions' chains  ``make check-scan-shift`` on
       to 548) and ``snapshot[10]`` enters the ``pclk``              from the scan shift check, and the plan says where  the revision-2 final database
       chain (241 to 242), whose output then comes out               the flip-flops go
       uninverted, so a test program made from the 1.1
       hand-off mis-compares every bit of chain 15
R2-4   the interface said that a loss and relock between   low       the row gives the bound: a read that starts 200 ns  run ``lock_lost``, which reads
       two ``STATUS`` reads shows in the second read; in             or more after the loss shows the flag, unless       after the snapshot has moved on
       a unit bench a read started 0 to 36 ns after the              ``CLEAR`` reached the core in between
       relock returned ``0x0000000F`` in 9 of 10 trials,
       a snapshot from before the loss
=====  ==================================================  ========  ==================================================  ===============================

Seen in the review and in the bench, and left as they are in both revisions:

* While the core is in reset, ``STATUS`` can keep the last snapshot from before
  the reset for the whole reset and the first read after release (10 of 46
  reset phases in the bench), which is older than 200 ns. It was so in 1.1 for
  bits 0, 3, 8 and 9. The interface gives the bound outside the resets.
* After an APB reset alone, the first snapshot can date from the assertion of
  ``presetn``, so the flag shows from the next one, within 200 ns of release.
* ``CLEAR`` acts on bits 8 to 10 together, so a loss after the snapshot that
  firmware read and before ``CLEAR`` reaches the core is cleared unseen.
* The bench shows ``CLEAR`` and a loss in one cycle by writing RESTART with
  ``CLEAR``, and takes the two as acting in the same core cycle, which holds in
  simulation but is not tied in the specification.

Review of run r32
-----------------

The first build of revision 2 on a rebuilt 1.1 (``runs/r32_rev2_eco.rst``)
passed every check but the goal of rerouted nets.

=====  ==================================================  ========  ==================================================  ===============================
#      failing case                                        severity  fix                                                 covered by
=====  ==================================================  ========  ==================================================  ===============================
F20    r32: the revision-2 ECO changed the wiring of       high      revision 2 holds the wiring of every untouched net  run r33, sign-off ``goals``
       25,735 nets for 55 touched, since ``global_route              through both routes, copied as special wiring and   (``nets_rerouted``) and
       -end_incremental`` deletes the wiring of every net            marked special, and fails if a held net lost its    ``routing``
       (51,928 wired nets before it, 0 after) and the                wiring (``1d42ef2``); 1.1's stage is frozen and
       detailed router then routes the whole block again             left as it is
       from its guides; 1.1's ECO stage does the same
       (17,773 markers at its router's first iteration in
       the rebuilt 1.1 of r32)
=====  ==================================================  ========  ==================================================  ===============================

Defects of 1.1 mended in revision 2
-----------------------------------

Three defects of 1.1 were reported after its release, each with the input that
shows it. Each is mended in revision 2's RTL patch and ECO
(doc/plan.rst, Revision 2), and each has a test that fails on revision 2's RTL
without its mend and passes with it. Release 1.1 keeps them.

=====  ==================================================  ========  ==================================================  ===============================
#      failing case                                        severity  fix                                                 covered by
=====  ==================================================  ========  ==================================================  ===============================
M1     a head resync sweep start one cycle before a loop   high      ``loop_take`` and ``sweep_take`` are also blocked   bench run ``head`` (8 failures
       or sweep-end decision: the decision followed the              in a cycle in which a decision is issued            without the mend), model tests
       sweep start, and the column tracked or locked on a                                                                on both decisions
       pair that the sweep's new word count no longer
       matched
M2     a copy just out of its core reset applied a head    high      no lock, phase update or slip before the first      bench run ``resets`` (22
       decision that came before its resync sweep start,             sweep start or unlock after the reset; the active   failures without the mend),
       tracked with an elastic buffer of depth 0 and sent            depth, 0 until then, marks the state                model tests
       stale words
M3     a ``presetn`` pulse of 5 to 25 ns alone, with the   high      the toggles clear one ``pclk`` cycle after          ``make test-rev2-crossing``:
       ``apb_alive`` synchronizer a ``clk`` cycle late:              ``apb_alive`` falls                                 1.1 fails 36 of 160 cases,
       the core took the default configuration and fired                                                                 revision 2 passes all
       RESTART and CLEAR
=====  ==================================================  ========  ==================================================  ===============================

M3 needs one synchronizer to resolve a cycle late, which zero-delay simulation
never shows and which the sign-off bench can only reach by forcing a signal
inside the design, which its rules forbid. Its test is therefore a bench of
its own (``tests/crossing``), which joins ``pfs_apb_registers`` and
``pfs_config_sync`` as the top does, with ``apb_alive`` delayed by a ``clk``
flip-flop.

Seen in the tests, and left as they are:

* M1 is tested through RESTART on a column of one at 32 hypotheses. A resync
  from a tag mismatch or from another copy's core reset, at the head of a longer
  column, is not tested, nor are 24 and 16 hypotheses.
* The ``head`` run checks ``casc_dec_out``, ``rsm_phase_valid`` and
  ``smp_out_locked`` for 12 cycles after each sweep start, and not
  ``smp_out_valid``.
* Before its first start a copy still advances its epoch and loads the slip
  count, pair and direction of a refused slip in ``pfs_input_stage``. Nothing
  reads them until a start has cleared them.
* PAIR and the slip count are held at 0 until the first start, which reads the
  same as not changing them after a reset.
* M3's margin is one ``pclk`` period. In the crossing bench revision 2 passes
  with ``apb_alive`` up to 10 ``clk`` cycles late and fails at 11.
* The order of ``apb_alive`` and the toggles on the first ``prst`` edge rests
  on the hold timing from the ``pclk`` register to the gated register clock,
  which sign-off times.
* The reset comments of both SDC files say that ``presetn`` reaches only its
  own reset synchronizer. It also reaches ``u_sync_presetn`` in the ``clk``
  domain, under the port's max-delay. The SDC of 1.1 is frozen.
