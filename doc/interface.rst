===================================
Alcor-SMP interface specification
===================================

.. sectnum::
   :suffix: .

Ports
=====

``alcor_smp`` has four valid/ready streams on ``clk``, an APB slave on
``apb_pclk`` and the scan ports. Every port is listed below. The values carried
by the streams are defined bit by bit in the Alcor-SMP specification, section
Arithmetic, and the formats of the words are given here.

==================  ====  =====  ============  =====================================================
Port                Dir   Width  Clock         Description
==================  ====  =====  ============  =====================================================
``clk``             in    1                    core clock, 1.0 GHz
``rst_n``           in    1      async         core reset, active low
``lg_valid``        in    1      ``clk``       logit beat valid
``lg_ready``        out   1      ``clk``       logit beat accepted
``lg_data``         in    256    ``clk``       16 BF16 logits, lane i in bits 16i+15:16i
``lg_pmask``        in    16     ``clk``       lane i uses the penalty factor when bit i is set
``lg_last``         in    1      ``clk``       last beat of a row-pass
``desc_valid``      in    1      ``clk``       descriptor beat valid
``desc_ready``      out   1      ``clk``       descriptor beat accepted
``desc_data``       in    64     ``clk``       descriptor beat
``desc_last``       in    1      ``clk``       last beat of a descriptor
``sl_valid``        out   1      ``clk``       scaled beat valid
``sl_ready``        in    1      ``clk``       scaled beat accepted
``sl_data``         out   256    ``clk``       16 signed Q8.8 values, lane i in bits 16i+15:16i
``sl_last``         out   1      ``clk``       ``lg_last`` of the beat
``res_valid``       out   1      ``clk``       result valid
``res_ready``       in    1      ``clk``       result accepted
``res_data``        out   32     ``clk``       result word
``apb_pclk``        in    1                    APB clock, 100 MHz
``apb_presetn``     in    1      async         APB reset, active low
``apb_psel``        in    1      ``apb_pclk``  APB select
``apb_penable``     in    1      ``apb_pclk``  APB access phase
``apb_pwrite``      in    1      ``apb_pclk``  APB write
``apb_paddr``       in    12     ``apb_pclk``  APB byte address
``apb_pwdata``      in    32     ``apb_pclk``  APB write data
``apb_prdata``      out   32     ``apb_pclk``  APB read data
``apb_pready``      out   1      ``apb_pclk``  APB ready
``apb_pslverr``     out   1      ``apb_pclk``  APB error response
``scan_en``         in    1      static        scan shift enable, 0 in functional use
``scan_mode``       in    1      static        test mode, 0 in functional use
``scan_in``         in    16     ``clk``       scan chain inputs
``scan_out``        out   16     ``clk``       scan chain outputs
==================  ====  =====  ============  =====================================================

Transfers
=========

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. Once raised, a valid stays high and its data and last flag stay
unchanged until the transfer. The only exception is a core reset, after which
the block drops ``sl_valid`` and ``res_valid`` and the sources must withdraw
their pending items (see Resets). Ready may rise and fall with no valid present,
and a source must not wait for ready before raising valid. Every ready and
valid output of the block is driven from a register.

Logit and scaled-logit streams
==============================

Order and framing
-----------------

The beats of a request arrive in this order: row 0 pass 1, row 0 pass 2,
row 1 pass 1, and so on up to row n-1 pass 2. Each row-pass is
B = ceil(V/16) beats, and its last beat carries ``lg_last``. Lane i of beat b
of a row-pass carries token 16b + i, and lanes at or above V are padding,
which the block scales and sends east but otherwise ignores. Both passes of a
row must carry the same logits and the same ``lg_pmask``, and the block checks
this through the scaled values (see Second-pass check).

Beats belong to the oldest request whose rows have not all been received. A
request is present once its descriptor has ended (the beat with ``desc_last``
has been transferred), and ``lg_ready`` stays low while no request is present.
The next request's beats can follow its predecessor's last beat without a gap.

Every first-pass beat produces exactly one ``sl_`` beat, in order, with the 16
scaled values in lane order and ``sl_last`` equal to the beat's ``lg_last``.
Second-pass beats produce nothing east.

Stream error
------------

A row-pass whose ``lg_last`` is not on beat B-1 (early or late) sets
STREAM_ERR in the request's result. The row-pass ends at the beat that carries
``lg_last``, whatever its position, and the next beat starts the next
row-pass. Beats past B-1 carry no valid token, and a late first pass still
sends all its beats east.

Second-pass check
-----------------

The block forms a 32-bit signature of every row-pass from the scaled values
of its valid tokens in stream order, as the Alcor-SMP specification defines in
section Row-pass signature. It sets PASS_ERR in a request's result when, for
any row of the request, the signature of the second pass differs from that of
the first. The flag belongs to its own request, and it never stops the request
or changes another field of the result or the ``sl_`` stream. Release 1.1
added the check as an ECO, and release 1.0.1 has none and returns bit 31 as 0.

Between passes of equal length, differences that leave every valid scaled
value the same are never flagged. These include the padding lanes, tokens at
or above V, logit or ``lg_pmask`` changes that scale to the same code, and
finite logits under the zero factors of a descriptor that ends on beat 0. A
row-pass of another length than B beats is reported by STREAM_ERR. Every beat
takes a step of the signature, so such a row-pass normally sets PASS_ERR as
well. The Alcor-SMP specification, section Second-pass check, lists what is
detected and with what probability a difference can escape.

Timing and rate
---------------

A first-pass beat transferred on ``lg_`` at edge 0 is on ``sl_data`` with
``sl_valid`` after edge 5 when every earlier first-pass beat has transferred on
``sl_`` by edge 5, and later otherwise. It transfers at edge 6 at the
earliest. With ``sl_ready`` low, up
to 8 first-pass beats can be accepted beyond the last one transferred east,
and ``lg_ready`` then stays low for first-pass beats until ``sl_`` moves.
Second-pass beats do not depend on ``sl_ready``.

At 16 lanes ``lg_ready`` can stay high every cycle, so one beat a cycle is
sustained on the first pass when each beat's valid tokens fall in at most one
bin per bank (``sl_ready`` high). On the second pass the beats after the first
five wait until the row's scan has ended, and a beat with s kept tokens takes
max(1, ceil(s/2)) cycles. A beat whose valid tokens hit m distinct bins in one bank
holds the binning for m cycles, and after five such stalled beats ``lg_ready``
falls. The first beat of a row's first pass also waits while two earlier rows
are still waiting for their scan. At 8 lanes ``lg_ready`` takes at most one
beat every two cycles.

Descriptor stream
=================

Descriptor word
---------------

A descriptor is four 64-bit beats, with ``desc_last`` on beat 3. Its fields
are listed below.

====  =======  =============  ===============================================================
Beat  Bits     Field          Meaning
====  =======  =============  ===============================================================
0     7:0      tag            returned in the result
0     10:8     rows_m1        row count n = rows_m1 + 1 (1 to 8)
0     27:11    vocab_m1       vocabulary V = vocab_m1 + 1 (1 to 131,072)
0     37:28    top_k          0 selects CTRL.TOPK_DEFAULT
0     53:38    top_p          unsigned Q1.15, values above 0x8000 are taken as 0x8000
0     63:54    reserved       ignored
1     15:0     temperature    BF16 factor applied to lanes whose ``lg_pmask`` bit is 0
1     31:16    penalty        BF16 factor applied to lanes whose ``lg_pmask`` bit is 1
1     63:32    seed           32-bit seed of the request's random numbers
2, 3  127:0    drafts         {beat 3, beat 2}, draft of row r in bits 17r+16:17r
                              (r = 0 to 6), bits 127:119 ignored
====  =======  =============  ===============================================================

The factor is the multiplier (the reciprocal of the temperature). Rows 0 to
n-2 are draft rows, and the draft slots of rows n-1 and above are ignored. The
candidate cap follows from top_k and TOPK_DEFAULT as the Alcor-SMP
specification states in section Requests and rows. The TOPK_DEFAULT that
applies is the value that the core holds when the request becomes active (see
Queue).

Descriptor error
----------------

A descriptor ends at the first beat that carries ``desc_last``. It has a
descriptor error (DESC_ERR in its result) when ``desc_last`` comes on beat 0,
1 or 2, or when beat 3 does not carry it. In the second case every further beat
up to and including the one with ``desc_last`` is taken and ignored. Fields of
beats never received are zero, and the request is processed with the fields it
has, with its rows and vocabulary taken from beat 0.

Queue
-----

The block holds one active request, whose beats the logit stream is carrying,
and one queued descriptor. ``desc_ready`` is high when the queue slot is free,
the core is out of reset, the bank clear after reset has ended, a control word
has arrived from the APB side, and CTRL.ENABLE is 1 or a descriptor has been
partly received. It is low in the cycle after each descriptor's last beat. A
complete descriptor becomes the active request at once when no request is
active, or else in the cycle in which the active request's last beat is
transferred.

Result stream
=============

One result leaves per request, in request order, after the request's last row
has been processed. The result word is given below.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
16:0     token         the resampled token after a rejection, else the bonus token
19:17    accepted      number of draft tokens accepted (0 to 7)
27:20    tag           tag of the descriptor
28       BONUS         1 when every draft was accepted and token is the bonus sample
29       DESC_ERR      descriptor error in this request
30       STREAM_ERR    stream error in any row-pass of this request
31       PASS_ERR      the two passes of a row of this request have different
                       signatures
=======  ============  ==========================================================

The block holds one result at the port and one more in the sampler. While a
result waits on ``res_ready``, the following request runs up to the end of its
sampling, and the second pass of the request after that waits.

APB registers
=============

The APB slave has no wait states outside reset. Every access completes in its
access phase with ``apb_pready`` high. The registers are listed below, at byte
offsets.

======  ========  ======  ============  ==========================================================
Offset  Name      Access  Reset         Fields
======  ========  ======  ============  ==========================================================
0x000   ID        RO      0x534D1001    [31:16] 0x534D, [15:8] LANES (0x10 or 0x08), [7:0] 0x01
0x004   CTRL      RW      0x00000001    [0] ENABLE (1: descriptors are accepted),
                                        [25:16] TOPK_DEFAULT, other bits read 0
0x008   STATUS    RO      0x00000000    [0] BUSY, [15:8] ERRORS, [31:16] RESULTS
======  ========  ======  ============  ==========================================================

ID reads 0x534D0801 in an 8-lane build. BUSY is 1 while any part of a request
is in the core, from its first accepted descriptor beat until its last scaled
beat and its result have been transferred. ERRORS counts the results transferred with DESC_ERR
or STREAM_ERR set, modulo 256, and RESULTS counts all results transferred,
modulo 65,536. Both count from the last core reset. A result whose only error
flag is PASS_ERR is not counted in ERRORS.

An access gets ``apb_pslverr`` high, has no effect and returns ``apb_prdata``
of 0 in the following cases:

* an address other than 0x000, 0x004 and 0x008,
* ``apb_paddr[1:0]`` not zero,
* a write to ID or STATUS.

``apb_prdata`` is 0 for every write.

Crossing latency
----------------

The core uses a copy of ENABLE and TOPK_DEFAULT, and STATUS is a copy of the
core's state. Both copies are updated by a handshake that resends the whole word
in rounds of about six ``apb_pclk`` periods, so a copy never holds a mix of two
words. The bounds are given below.

=================================================  ==============================
Event                                              Visible within
=================================================  ==============================
CTRL write to the core's copy                      10 ``apb_pclk`` periods
result transfer or BUSY change to STATUS           12 ``apb_pclk`` periods
=================================================  ==============================

The bounds and the reset release times hold for any phase between the clocks
with ``apb_pclk`` at 1/20 to 1/5 of the ``clk`` frequency.

Resets
======

Each reset pin is asynchronous, passes a two-flop synchroniser on its own
clock, and must stay low for at least two periods of that clock while the
clock runs. The reset takes effect within three edges of its clock after the
pin falls, and the outputs of its domain are low from then on. An item transferred
in the cycles before that belongs to the aborted traffic and is dropped with
it. The table gives the state of the ports for each reset.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Reset
     - Outputs held low
     - First transfer after the pin rises
   * - ``rst_n`` alone
     - ``lg_ready``, ``desc_ready``, ``sl_valid`` and ``res_valid``, until the
       bank clear has ended and a control word has arrived
     - ``desc_ready`` rises 130 to 140 ``clk`` cycles after ``rst_n`` rises,
       and a descriptor beat offered then is taken in that cycle. ``lg_ready``
       can rise once a descriptor has ended.
   * - ``apb_presetn`` alone
     - ``apb_pready``. ``apb_prdata`` and ``apb_pslverr`` carry no meaning
       while ``apb_pready`` is low.
     - An access started in the first ``apb_pclk`` cycle after the pin rises is
       held with ``apb_pready`` low and completes at the second or third edge
       after the pin rises.
   * - both
     - all of the above
     - ``desc_ready`` rises at the later of the ``rst_n`` bound and 10
       ``apb_pclk`` periods after ``apb_presetn`` rises.

The data outputs ``sl_data``, ``sl_last`` and ``res_data`` carry no meaning
while their valid is low. ``scan_out`` is driven by the chains and carries no
meaning outside test.

A core reset alone aborts the request in flight and drops the queued
descriptor, any partly received descriptor and every beat or result not yet
transferred. The APB registers keep their values, and STATUS shows the
restarted counts once the next status word arrives. The core accepts nothing
until a control word has arrived, so it always runs with the programmed CTRL.

An APB reset alone returns CTRL to 0x00000001 and STATUS to 0. The core keeps
running, and the default control word (ENABLE = 1, TOPK_DEFAULT = 0) reaches it
within 10 ``apb_pclk`` periods after the pin rises. STATUS shows the core's
counts again after the next status word.

Software needs to do nothing after a core reset. After an APB reset it must
write CTRL again if it uses values other than the defaults.

Collisions
==========

Wherever two requests or events meet on one address or resource, the outcome
is as follows.

==================================================  ========================================================
Case                                                Outcome
==================================================  ========================================================
tokens of one beat in the same bin                  merged into one update, every token counted once
tokens of one beat in different bins of one bank    issued over several cycles, all counted, and
                                                    ``lg_ready`` falls once five beats wait
same bin updated in consecutive beats or cycles     forwarded inside the bank, all counted. Bin
                                                    contents do not depend on the order.
descriptor arriving while rows are in flight        queued, it does not affect the active request. Its
                                                    beats follow the active request's last beat.
a second descriptor while one is queued             ``desc_ready`` stays low until the queued one
                                                    becomes active
a row's second pass while the sampler still uses    the second-pass beats wait in the bin queue and
the candidate buffer                                ``lg_ready`` falls when it is full. Results unchanged.
a result waiting on ``res_ready``                   held on ``res_data``. The next result waits in the
                                                    sampler and the second pass after it waits.
                                                    Each result keeps the error flags of its own
                                                    request, PASS_ERR included.
first-pass beats while ``sl_ready`` is low          taken up to 8 beats ahead of ``sl_``, then
                                                    ``lg_ready`` falls for first-pass beats
CTRL write while a control word is in the           the word in transit is delivered whole, and the new
crossing                                            value follows with the next round. A value overwritten
                                                    before that round is never seen by the core.
request activated within 10 ``apb_pclk``            the order is free, it may use the old or the new
periods of a CTRL write                             TOPK_DEFAULT. A descriptor offered in that window
                                                    may still be accepted after ENABLE is cleared.
STATUS read while a status word is in transit       returns the last complete word
core reset during traffic                           see Resets. The sources must withdraw every pending
                                                    item and start again with a new descriptor.
core reset during a crossing                        the core's control copy is invalid until the next
                                                    complete word, and the APB side goes on
APB reset during traffic                            the streams go on. Requests that become active after
                                                    the default word arrives use TOPK_DEFAULT = 0.
APB reset during a crossing                         the round is abandoned on the APB side and restarts
                                                    after the reset. The core keeps its last complete
                                                    control word until the default arrives, and STATUS
                                                    reads 0 until the next status word.
APB access during APB reset                         held with ``apb_pready`` low, completed at the second
                                                    or third ``apb_pclk`` edge after the pin rises
==================================================  ========================================================
