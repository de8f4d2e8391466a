=========================
Alcor-SMP design review
=========================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed against the Alcor-SMP requirements before design work
began, by working concrete cases through it and recomputing its budgets. Every
finding was fixed in the plan except DR-3, which is a matter of requirement
scope. Rows DR-11 to DR-15 come from a second review of the fixed plan, and
DR-16 from the reference model, which changed the seeding, and DR-17 from the
testbench, which changed the status crossing. No requirement was
eased. The findings are listed below with the run or check that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - p = 1.0 without top-k over 131,072 tokens. The boundary moved up one bin
       only, so hundreds of entries past 512 were written, the address wrapped
       and Z_kept no longer matched the buffer.
     - high
     - The cap is a stop condition of the second sweep, tested bin by bin. A top
       bin with more tokens than the cap keeps the first ones in token order,
       and Z_kept sums only the written entries.
     - run caps (p = 1.0 over a full row, k = 1,000, all tokens equal)
   * - DR-2
     - Two lanes of one beat in bins 516 and 524, both in bank 4. The beats
       behind it waited in E0 to E2, so the next beat left east after six
       cycles or its update was lost.
     - high
     - The stream splits after E2. The binning branch has its own bin queue,
       and ``lg_ready`` is the AND of the registered credits of both branches.
     - run conflicts, five-cycle east latency asserted on every first-pass beat
   * - DR-3
     - Logits spread by a standard deviation of 1 to 4 need 2.15 to 3.5 bank
       cycles a beat, so an ordinary row takes far more than 24,000 cycles
       (27,000 to 38,000 by the specification's budget).
     - high (requirement scope)
     - None to the design. The requirement bounds the conflict-free row only.
       The ordinary-row figure is measured without a limit and stated in the
       integration notes.
     - runs workload (row_cycles, locked goal) and typical (row_cycles_typical)
   * - DR-4
     - A two-row request whose draft is rejected. Row 1's first pass moved the
       running maximum during the walk, so every weight was wrong and the walk
       could end without a token.
     - high
     - At the end of the second pass the row maximum, Z_kept, w_d, the draft
       index and the entry count are copied into the sampler's context.
     - run reject (later rows with maxima far above and far below)
   * - DR-5
     - ``LANES`` = 8. The second half of a beat left E2 a cycle late, so the
       beat reached E5 at edge 6.
     - medium
     - E3 is left out at 8 lanes.
     - five-cycle assertion of run conflicts in an 8-lane build. Not run while
       16 lanes are built.
   * - DR-6
     - ``rst_n`` asserted after 100 first-pass beats. The next request added
       into 1,600 stale updates, and gate simulation starts with random
       memories.
     - high
     - The banks are cleared through the write ports (128 addresses) after every
       core reset, with ``lg_ready`` low until the clear ends.
     - run core_reset, gate simulation from random and all-ones starts
   * - DR-7
     - The candidate unit and sampler, gated off in idle, got no clock edge
       during reset, kept stale state and could send a false result.
     - high
     - Every architectural clock gate is held open while its unit is in reset.
     - four-state simulation after reset, gate simulation from random starts
   * - DR-8
     - The centre channel logic, 1,940 to 3,000 um2 in a channel about 40 um
       tall, needed 107 to 165 um of width at the mean density, in a core
       162 um wide.
     - high
     - Band widths follow the unit areas. Each bank's pipeline and hold
       buffers sit in a pocket at its pin edge, the per-lane bin lookup moves
       west, and the channel keeps the steering, merge trees and E3.
     - placement run and its congestion map, floorplan check
   * - DR-9
     - Four banks draw 12 mW along about 65 um. One source point per 40 um
       bump gives about 5% drop against 3%.
     - medium (estimate)
     - Each bump is modelled as the points of the M9 straps under its 16 um
       pad, with a bump of each rail over each bank row.
     - sign-off IR analysis with the bump feed
   * - DR-10
     - The east credit loop is seven cycles, but six words of storage gave
       8,192 x 7/6 = 9,557 cycles for the first pass with ``sl_ready`` high.
     - medium
     - The east branch has eight words (E5 and a seven-entry FIFO), one more
       than its loop.
     - run workload, one beat a cycle in the first pass
   * - DR-11
     - The next request's second pass could write the single-port candidate
       macros during the sampler's walk, or overwrite a result still waiting
       on ``res_ready``.
     - high
     - A second pass waits until the sampler has released the buffer and its
       result has been taken into the output register.
     - run buffer_reuse
   * - DR-12
     - k = 50, one token in the top bin and 600 in the next. The 512-entry
       overflow rule kept only one token.
     - high
     - The overflowing bin becomes the boundary and is filled in token order
       up to the cap.
     - run caps, model tests
   * - DR-13
     - A vocabulary that is not a multiple of 16. Nothing marked the unused
       lanes of a row's last beat, so padding could win the maximum.
     - high
     - The descriptor carries V, and tokens at or above V are excluded from the
       maximum, the bins and the candidates.
     - runs errors (V = 50,257, padding at +100.0) and multirow
   * - DR-14
     - A core reset alone left the core with default controls while APB showed
       the programmed ones.
     - high
     - The crossing resends the control word continuously, and after its reset
       the core takes no descriptor or beat until a control word has arrived.
     - run core_reset
   * - DR-15
     - A zero seed locked xoshiro128+ at zero, so every draft was accepted.
     - medium
     - The seed expansion puts a non-zero value into the state. It first did so
       with a constant word and now does so through the mixer of DR-16.
     - run buffer_reuse, model tests
   * - DR-16
     - Found by the reference model's statistics tests. With the seed placed
       linearly into the state, the first draw fell in four narrow clusters and
       the second depended on it, so a row-0 draft with w_d / Z_kept = 0.6 was
       accepted with probability 0.5.
     - high
     - Each state word is the MurmurHash3 finaliser of S plus a distinct
       multiple of 0x9E3779B9, so the state is well mixed and never all zero.
     - model statistics tests at row 0, all runs against the model
   * - DR-17
     - Found by the bench's one-edge core reset. A core reset shorter than the
       APB side's synchroniser delay restarted the status handshake while the
       APB side still answered the old request, so STATUS could capture the
       held word while it changed (177 of 3,266 captures over 400 random
       resets).
     - medium
     - The sending side's acknowledge synchroniser is never reset, and the core
       waits 64 cycles after its reset before it sends a status word.
     - crossing stability check (400 random one-sided resets), runs core_reset
       and apb_reset

Floorplan of R12
================

The floorplan was redesigned for R12 after R10's detailed route: one density
for every band, no cap on the centre channel, routability-driven global
placement and the west, east and APB pins spread along their edges. The
changed Floorplan chapter and the scan-port budgets were reviewed against the
Alcor-SMP requirements by recomputing their figures and measuring the
floorplan database of R12. The findings are listed below with the run or check
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FP-1
     - The steering (3,717 um2) needs 7,479 um2 at the common density of 0.497,
       but the channel between the bank rows has 6,469 um2 of rows. The
       channel becomes the densest region, which the plan expected to be the
       most congested.
     - high
     - None yet. R10's channel, held to 0.55 during global placement, had
       fewer router violations than the packed outer bands. R12 judges the
       common density by the global-route congestion of the channel against
       the outer bands, and a channel cap returns if the channel congests.
     - R12 global route (congestion by region)
   * - FP-2
     - Banks 2, 3, 6 and 7 had no M7 strap of either rail over them and banks
       1 and 5 none of VSS, and the north VSS bumps reached the grid through
       no nearby M8 crossing. This is the geometry of R10's VSS drop of 3.87 %
       at bank 2.
     - high
     - M7 at a 10.8 um pitch and M8 at 10 um. The same analysis on R10's
       placement with the grid rebuilt gave VDD 1.38 % and VSS 1.60 %.
     - sign-off ``ir`` on R12
   * - FP-3
     - Core M5 straps and their via stacks stand 1.5 to 4.0 um in front of
       every bank pin edge, on the straight M4 escape of about a third of the
       208 pins of each bank.
     - medium
     - None in R12. The router's violations near the pin edges decide whether
       the straps move.
     - R12 detailed route (violations within 4 um of each pin edge)
   * - FP-4
     - The bands are not enforced by regions, so the specification's band
       lists and pocket contents were area bookkeeping only.
     - medium
     - The specification now says that the bands size the outline and place
       the macros and that the placer decides the rest.
     - specification, Floorplan
   * - FP-5
     - Global placement has 3.7 % of headroom between its padded utilisation
       (67.5 %) and its target of 0.70, so routability-driven inflation raises
       the target instead of spreading cells.
     - medium
     - None in R12, which judges the effect at global route.
     - R12 global placement log and global route
   * - FP-6
     - The 83 APB pins were packed into 7.9 um of the north edge at 0.096 um
       pitch, as R10's west pins had been.
     - low
     - They are spread over the north edge of the west band at about 0.40 um.
     - floorplan check on R12, R12 detailed route
   * - FP-7
     - The die has 28.5 um2 of margin to its goal of 31,600 um2. A netlist 1.7 %
       larger moves the core to the next row step and the die to 32,519 um2.
     - low
     - The margin is stated in the specification. The RTL is frozen.
     - sign-off goal ``die_area_um2``
   * - FP-8
     - Four figures of the Floorplan chapter were wrong or mixed runs: the core
       area, the core's density given as a target, the bank row width without
       halos, and the pocket width with its halo.
     - low
     - Corrected.
     - specification, Floorplan
   * - FP-9
     - The scan-port budget table gave ``scan_en`` and ``scan_mode`` a budget
       that no mode applies, since both are held by case analysis.
     - low
     - Both are listed as static.
     - specification, Scan

Second-pass check of release 1.1
================================

Release 1.1 adds the second-pass check, which sets PASS_ERR (result bit 31)
when the signatures of the two passes of a row differ. The change request was
read against the Alcor-SMP requirements and the specification before it was
filed, and its findings CR-1 to CR-5 were fixed in the request. The change
itself then had one independent reading, made without part in it, with the
requirements, the changed sections of the specification and the interface
specification, and the RTL patch. That reading found no fault in the RTL. It
found three faults in the documents, PC-1 to PC-3, which are fixed in the
specification and the interface specification. No requirement was eased.

The reading recomputed the worked example of the signature, mulx(0xFFFFFFFF)
and the 48-token reference value from the text, and confirmed that the
generator polynomial is primitive. It compared 1,292 pass signatures of the
patched RTL with values computed from the specification, at 16 and 8 lanes,
with 1 to 8 rows and V = 1, 15, 16, 17, 40, 64, 100 and 131,072. The following
cases held:

* one changed token in every lane of the first and the last beat, always
  flagged,
* the flag gathered for each request, with an early row, a changed last token
  followed by a clean request, a change after a rejection, and three requests
  held behind a low ``res_ready`` flagged 0, 1 and 0,
* one-beat rows, and PASS_ERR together with STREAM_ERR and with DESC_ERR,
* core resets at 20 points around a flagged request,
* no other result field changed over 113 results compared with the unpatched
  RTL, and STATUS ERRORS is unchanged,
* the new unit is clocked by the ungated clock and its flags are reset.

In a standalone synthesis the new logic has 776 cells (0.74 % of 104,210) and
its deepest register-to-register path is 231 ps at SS. The findings are listed
below with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - The request promised that a pass of another length is always flagged. A
       first pass one beat late whose extra beat holds only tokens at or above
       V adds no valid value, and the ingress beat count saturates at 8,192,
       so the signature could not keep that promise.
     - high
     - The signature covers the valid tokens only, and a pass of another length
       is reported by STREAM_ERR as in release 1.0.1.
     - run errors, tags 0xC0, 0xC1, 0xE2 and 0xE3
   * - CR-2
     - Three requests of the errors run have second passes that differ from
       their first, so an expectation of no PASS_ERR in every existing run
       fails a correct design.
     - medium
     - The specification lists the requests whose results gain bit 31, and the
       model's generator writes the case files again.
     - run errors, tags 0xE2, 0xE3 and 0xEA
   * - CR-3
     - A flag taken from the last row only, a flag that leaks into the next
       request and a single flag register for three requests in flight all
       pass one-row cases, and the mutant draw puts one or two mutants on
       logic this small.
     - medium
     - Cases with an early row, back-to-back requests and three requests held
       behind ``res_ready``, and a fault entry for each likely fault, which
       must fail the bench.
     - runs multirow (0x17), reject (0x42, 0x43) and buffer_reuse (0x50 to
       0x52), faults check of the ECO's sign-off
   * - CR-4
     - A frozen table that keeps everything outside the named logic forbids
       the cell moves and incremental routing that the ECO method needs.
     - medium
     - Unchanged cells keep their places. The table keeps the logic outside the
       change, the ports, pins, pin order and outline, and goals bound the
       cells added, removed and moved and the nets rerouted.
     - frozen check of the ECO's sign-off
   * - CR-5
     - The rule said that a differing second pass is flagged, but the hardware
       compares signatures. With ``desc_last`` on beat 0 both factors are
       zero, so two different passes of finite logits give equal signatures,
       and padding lanes and saturated values are never seen.
     - low
     - The rule is that the signatures differ, with a list of what is never
       flagged. The case that combines PASS_ERR with a descriptor error ends
       the descriptor on a later beat, which still delivers the factors.
     - run errors, tags 0xC4 to 0xC7 (not flagged), 0xC2 and 0xC3
   * - PC-1
     - V = 40, one row. The first pass runs one beat late on a beat of 16
       values of +100.0, all at or above V, and the second pass is clean. The
       valid values are equal, but the extra beat takes a step, so the
       signatures are mulx(S) and S and PASS_ERR is set with STREAM_ERR. The
       documents listed beats past B-1 and tokens at or above V as never
       flagged.
     - medium
     - The never-flagged list holds for passes of equal length. A pass of
       another length gives STREAM_ERR and normally PASS_ERR, and escapes only
       when the added steps leave S unchanged, which for beats without a valid
       token needs S = 0 before them.
     - run errors, tags 0xE3 and 0xC0, and tag 0xC9 with the second pass
       alone one beat late (PASS_ERR and STREAM_ERR)
   * - PC-2
     - V = 40 with ``desc_last`` on beat 0, so both factors are zero. The
       second pass changes token 20 from a finite value to +infinity, which
       scales to 0x8000 against 0x0000. The signatures are 0x00000000 and
       0x01000000, and PASS_ERR is set with DESC_ERR, while the interface
       specification listed the zero factors as never flagged. The Function
       chapter also said that the logits and mask are checked, although mask
       changes under equal factors are never flagged.
     - low
     - The interface specification names finite logits under the zero factors.
       The Function chapter says that the check is made through the scaled
       values.
     - run errors, tag 0xC8, flagged with PASS_ERR and DESC_ERR
   * - PC-3
     - V = 20 with 3.0 at token 12 and 2^-7 at token 16, so the beats fold to
       F = 0x3 and 0x2. The second pass carries the two beats exchanged, and
       its beat 1 folds lanes 0 to 3 only, so both signatures are 0x4 and the
       exchange escapes although the two F differ. With 3/256 at token 16
       both F are 0x3, yet the exchange is flagged.
     - low
     - The exchange rule is stated for beats 0 to B-2. An exchange with a
       partial beat B-1 counts as several tokens changed, which escapes with
       probability about 2^-32 on random data.
     - run errors, tag 0xCA (the escape, no PASS_ERR) and tag 0xCB (PASS_ERR)

Release 2.0
===========

Release 2.0 is a base-layer revision. It puts the second-pass check into the
RTL and adds the spare cells of the Alcor-SMP specification, section Spare
cells. The request was read against the Alcor-SMP requirements, the plan, the
specification and the flow scripts in one independent reading, made without
part in the request, that worked cases through it before it was filed. Each of
its findings, SR-1 to SR-7, changed the request. No requirement was eased. The
findings are listed below with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - The 524 rows hold 13,216 um2 of cells at 0.54, and the netlist of
       release 1.0.1 left 217 um2 of them. The check's logic takes about
       100 um2 and a pool of 1 % of the cells (about 1,050 spares) about
       120 um2. The floorplan sized the core from the synthesised netlist
       alone, so it would report about 0.536 with the spares left out, and
       counting them at that size needs 532 rows and a die of 32,519 um2,
       over the die goal.
     - high
     - The starting utilisation counts the spares and stays at most 0.54 in
       the unchanged outline. The pool takes the room that is left, which is
       smaller than 1 % of the cells.
     - ``spares.txt`` of the floorplan stage, with the utilisation with and
       without the spares, and the utilisation item of ``make
       check-floorplan`` (run R19)
   * - SR-2
     - Global placement runs ``repair_tie_fanout``, which passes over
       dont-touch instances and nets only. Each cluster's two ties would be
       replaced by a new, movable tie for every tied pin, on nets without the
       prefix, so the pool would triple and the floorplan check would fail on
       the prefix and on fixed placement.
     - medium
     - Every spare instance and net is dont-touch from insertion to hand-off.
     - spare items of ``make check-floorplan`` (count, fixed, dont-touch,
       prefix, keep-out) on the database after global placement in CI, and on
       the leakage-recovery ECO database in ``make signoff`` (own check
       floorplan_eco)
   * - SR-3
     - The six fault patches of the check applied to the patched copy under
       the build folder and named its case files in their needs. With the copy
       gone, each patch fails to apply, which counts as no catch, and the
       faults check fails.
     - medium
     - The faults are written again against ``rtl/`` in ``tb/faults/``, with
       their needs on ``tests/cases/``.
     - sign-off's faults check with the six faults against ``rtl/`` (run R19)
   * - SR-4
     - Each DRC draw checks 66 of the 330 windows of the die and favours
       windows with many wires. Five independent draws would reach only about
       222 windows even without that weighting, and the sparse windows over
       the macros and at the die edges seldom come up.
     - medium
     - Up to eight more seeds, with the union of the windows judged given as
       the DRC coverage, or a plain statement where the report does not name
       the windows.
     - DRC seeds 1 to 4 on the hand-off database of run R22, each passing
       on its 66 windows (``runs/r22_release_20.rst``); the report does not
       name the windows it judged, so the union of the draws is not given
   * - SR-5
     - A fix that adds a register stage clocks a spare flop from a leaf, and a
       flop outside the chains leaves the fixed block without full scan in 16
       chains.
     - medium
     - The spare flops are stitched into the 16 chains by location and counted
       in their balance, on a ``clk`` leaf near their cluster. The
       specification says how one is moved to a gated leaf.
     - scan shift simulation through the 16 chains with the spare flops in
       them
   * - SR-6
     - After the leakage-recovery ECO of R14 the worst slew was at FF
       (287.9 ps, against 286.6 ps at SS), so a bound judged at SS alone
       passes a database that is over 288 ps at FF.
     - low
     - The slew bound of 288 ps after the leakage-recovery ECO holds at SS
       and at FF.
     - sign-off's electrical check at both corners, and the ECO's timing
       reports at SS and FF
   * - SR-7
     - The ASAP7 7.5-track libraries hold no 2:1 multiplexer, so a cluster
       mix that names one cannot be built.
     - low
     - An AO22 with an inverter stands for a select.
     - cluster mix table of the specification (section Spare cells) and the
       mix item of ``make check-floorplan``
