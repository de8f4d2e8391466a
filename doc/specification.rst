=========================
Alcor-SMP specification
=========================

.. sectnum::
   :suffix: .

Design
======

Alcor-SMP is the logit sampling unit of one inference cluster. It is one flat
ASAP7 block, ``alcor_smp``, clocked at 1.0 GHz at the SS corner (0.63 V,
100 C). A request brings one descriptor and up to eight rows of BF16 logits.
Rows 0 to n-2 carry the greedy draft tokens of the request and row n-1 is the
bonus row. Every row is streamed twice. On the first pass the scale lanes
convert each logit to signed Q8.8, the converted beat leaves east for the
logprob writer, and the binning unit builds a histogram of the row in 1,024
bins. Between the passes the scan unit reads the histogram from the top and
finds the boundary bin of the top-k and top-p set. On the second pass the
tokens above the boundary are written to the candidate buffer. The sampler then
accepts or rejects the row's draft token by rejection sampling, or samples the
bonus token, and one result per request leaves east.

The main figures of the block are listed below. Targets are those of the
Alcor-SMP requirements (sections Function and Physical targets), and figures
marked as estimates are derived in this document.

=====================================  =============================================
Item                                   Value
=====================================  =============================================
Core clock ``clk``                     1.0 GHz (SS, 0.63 V, 100 C)
APB clock ``apb_pclk``                 100 MHz, asynchronous to ``clk``
Scale lanes ``LANES``                  16 (8 is legal)
Rows per request                       1 to 8
Vocabulary V                           1 to 131,072 tokens
Logit beat                             16 BF16 logits (256 bits)
Bins                                   1,024 of 0.25, in 8 banks of 128 x 64 bits
Candidate buffer                       512 entries, in 2 macros of 256 x 34 bits
Conflict-free 131,072-token row        at most 24,000 cycles (target),
                                       16,935 cycles in the workload run
Cells and macros                       101,073 cells synthesised, 864 spare
                                       cells, 10 macros (run R25)
Core                                   212.22 x 141.48 um (run R25)
Timing, closed database                setup +2.93 ps at SS, hold +6.96 ps at FF
                                       (run R27)
Vt mix after leakage recovery          RVT 32.0 %, SLVT 6.0 % of 105,327 cells
                                       without spares (run R27)
=====================================  =============================================

The ports, the descriptor and result words, the stream framing, the APB
registers and the behaviour at the ports around each reset are given in the
Alcor-SMP interface specification. This document uses the descriptor field
names defined there.

Function
========

Requests and rows
-----------------

A request is described by its descriptor. Its fields give the row count n (1 to
8), the vocabulary size V (1 to 131,072), the top-k value, the top-p value, a
temperature factor and a penalty factor (both BF16), a 32-bit seed, the draft
tokens d_0 to d_(n-2) and an 8-bit tag that is returned in the result.

The logits of a request arrive in this order: row 0 pass 1, row 0 pass 2, row 1
pass 1, and so on up to row n-1 pass 2. A row-pass is B = ceil(V/16) beats long.
Lane i of beat b carries token t = 16b + i. A token is valid when t < V. The
lanes of the last beat at or above V are padding. They are scaled and sent east
like any other lane, but they are excluded from the row maximum, the bins and
the candidates. Each lane multiplies its logit by the penalty factor when its
bit of ``lg_pmask`` is set and by the temperature factor otherwise.

The candidate cap of a request is

   cap = min(k_eff, 512)

where k_eff is the descriptor's top-k when it is not zero, else the
``TOPK_DEFAULT`` field of the APB control register when that is not zero, else
512. The cap is therefore 1 to 512. The top-p value is unsigned Q1.15, and
values above 0x8000 are taken as 0x8000 (1.0). The moment at which
``TOPK_DEFAULT`` is taken for a request is given in the Alcor-SMP interface
specification, section Descriptor word.

First pass
----------

Each valid token's scaled logit q (signed Q8.8) is counted into its bin. A bin
holds the number of its tokens and their mass, which is the sum of
exp(q - edge) over the tokens, taken from a table. The row maximum M is the
largest q of the valid tokens. Every beat, valid or not, leaves east as 16
scaled logits in lane order, with ``sl_last`` copied from ``lg_last``.

Scan
----

After the first pass, two sweeps read the bins from the bin of M downward. Each
bin mass is scaled by exp(edge - M), so the scaled mass of a bin is the sum of
exp(q - M) over its tokens. The first sweep sums the scaled masses into the total
Z. The second sweep finds the boundary bin and the number of tokens kept from
it, from the cap and from the mass threshold p x Z. The banks are then cleared
for the next row.

Second pass
-----------

The second pass carries the same logits and mask as the first, which the
block checks through the scaled values (see Second-pass check). The kept tokens
are written to the candidate buffer in token order, each as its index and its
scaled logit, and their weights exp(q - M) are summed into Z_kept. The weight of
the row's draft token, w_d, is captured if that token is kept. The second pass
does not leave east.

Sampling
--------

The rows of a request are sampled in row order with one random number
generator, seeded at the first row from the descriptor's seed. For a draft row
the sampler accepts the draft with probability w_d / Z_kept. On an acceptance
the next row is sampled. On a rejection a token is drawn from the kept set
without the draft token, and the request is decided. If every draft is accepted
the bonus row is sampled from its whole kept set. Rows after a rejection are
still received, scaled and sent east, but they draw no number and do not change
the result. The result carries the token, the number of accepted drafts, the
tag and the status, and it is sent once per request after the last row has
been processed.

Errors
------

A descriptor error (a missing or misplaced ``desc_last``) and a stream error (a
row-pass whose ``lg_last`` is not on beat B-1) are defined in the Alcor-SMP
interface specification. Neither stops the request. A request with a descriptor
error is processed with the fields it received, and the fields of beats never
received are zero. A row-pass with a stream error ends at its ``lg_last`` beat.
The beat count saturates, so beats past the 8,192nd carry no valid token.
The result carries the error flags.

The block compares the two passes by their signatures and reports a
difference in the result (see Second-pass check), but it still processes the
second pass as received, so the rules of this paragraph hold whether or not
the passes agree. A second-pass token whose q exceeds M gets the weight
W(0). A second-pass token that the first pass did not count is kept when its bin is
above the boundary, but the candidate unit stops writing entries at the 512
entries of the buffer, so K can exceed the cap in this case but the address
never wraps. When the walk finds no
entry of non-zero weight, which needs a second pass that lacks tokens of the
first, it returns token 0. A result with an error flag carries the token,
accepted count and BONUS flag computed in this way from the fields and beats
received.

Second-pass check
-----------------

The block checks that the second pass of every row carries the scaled values
of the first. Each row-pass gets a 32-bit signature of the scaled values of its
valid tokens in stream order, which section Row-pass signature defines. When
the second pass of a row ends, its signature is compared with that of the
row's first pass, and PASS_ERR (result bit 31) is set in the request's result
when the two differ for any row of the request.

PASS_ERR is gathered for each request in the same way as STREAM_ERR. Every row
counts, the rows after a rejection included, and the flag belongs to its own
request only. Each of the results held behind a low ``res_ready`` therefore
carries its own flag, and the next request starts without it. PASS_ERR never
stops a request. The token, the accepted count and the BONUS flag are computed
from the beats received whatever the signatures, so a request whose signatures
are all equal gets exactly the result that it would get without the check. The
check does not change the ``sl_`` stream or its latency.

What the check detects depends on the kind of difference, as listed below. The
probabilities hold for scaled values that are uniformly random.

=================================================  ==================================
Difference between the two passes                  Outcome
=================================================  ==================================
scaled value of one valid token, any lane or beat  always flagged
two of beats 0 to B-2 exchanged                    flagged unless both beats have
                                                   the same F, probability 2^-32
several valid tokens changed                       flagged unless the changes
                                                   cancel, probability about 2^-32
row-pass of another length than B beats            STREAM_ERR, and PASS_ERR unless
                                                   the added steps leave S unchanged
no valid scaled value changed, equal lengths       never flagged
=================================================  ==================================

A change of one valid token changes F of its beat by the rotated difference of
the two codes, which is never zero. Every later step multiplies both
signatures by x and adds the same F to both, and the multiplication is
invertible modulo the generator polynomial, so the two signatures of the pass
differ. When beats j and k of a pass of n beats are exchanged, both of them
from beats 0 to B-2, the two signatures differ by the product of
x^(n-1-j) + x^(n-1-k) and F_j + F_k, taken modulo the generator polynomial.
The polynomial is primitive, so x has order 2^32 - 1, far above the 8,192
beats of a pass, the first factor is never zero, and the exchange escapes
exactly when F_j = F_k. The same holds for beat B-1 when V is a multiple of 16.

Otherwise beat B-1 has fewer valid lanes than the others, because validity
goes by position. An exchange with it moves tokens across the padding mask and
counts as several tokens changed, so the rule on F does not apply to it. As an
example, take V = 20 at a factor of 1.0 with every logit 0 except 3.0 at token
12 and 2^-7 at token 16 (codes 0x0300 and 0x0002). The two beats fold to
F = 0x00000003 and 0x00000002, and the pass and the same pass with its two
beats exchanged both have the signature 0x00000004. With 3/256 at token 16
(code 0x0003) both beats fold to 0x00000003, but the two signatures are
0x00000005 and 0x00000006.

Changes with a structure can cancel. Bit 2 of lane 0 and bit 0 of lane 1 land
on the same bit of F, so a change of both in one beat escapes. A beat of 16
equal valid values folds to 0x00000000, 0x55555555, 0xAAAAAAAA or 0xFFFFFFFF,
by the parities of the value's even and odd bits, so such a beat replaced by 16
copies of another value with the same parities escapes.

Between two passes of equal length, a difference that leaves every valid
scaled value as it was gives equal signatures and is never flagged. The cases
are the following:

* tokens at or above V, which are the padding lanes of beat B-1 and every lane
  of the beats past B-1 that both passes carry,
* logit or ``lg_pmask`` changes that scale to the same Q8.8 code, such as values
  that saturate to the same code (200.0 and +infinity at a factor of 1.0, or two
  NaNs), values that round to the same code, zeros of either sign and
  subnormals, and mask bits under equal temperature and penalty factors,
* a descriptor error with ``desc_last`` on beat 0, which leaves both factors
  zero, so that every finite logit of both passes scales to 0. An infinity or
  a NaN under a zero factor scales to 0x8000, so a change between it and a
  finite logit is flagged.

A row-pass of another length than B beats is reported by STREAM_ERR. Its
signature is still formed from the beats it has, and every beat takes a step,
so the length enters the signature and PASS_ERR is normally set as well. When
one pass is the other with beats added at its end, the two signatures are
equal only if the added steps leave S unchanged. Added beats past B-1 carry no
valid token and only multiply S by a power of x, which leaves S unchanged only
when S is 0 before them, because x has order 2^32 - 1. A pass one beat late
against a pass of B beats therefore ends with mulx(S) against S and is flagged
unless S is 0 after beat B-1 (every valid value 0, for example). Added beats
that carry valid tokens, as when the other pass ends early, escape with
probability about 2^-32. Both passes of a row that are wrong in the same way
and carry the same beats give STREAM_ERR alone.

Arithmetic
==========

Every rule in this section is bit-exact, and the reference model and the RTL
give identical results. All divisions are floors of non-negative integers
unless stated otherwise.

Scale product
-------------

A BF16 operand has a sign s, an 8-bit exponent e with a bias of 127 and a 7-bit
fraction f. An exponent of 0 is a zero of either sign, and subnormal operands
are flushed to zero. An exponent of 255 is an infinity when f = 0 and a NaN
otherwise. The product of a logit x and its factor g is a 16-bit signed Q8.8
code, decided by the first row of the following table that applies.

==========================================  ================================
Operands                                    Q8.8 result
==========================================  ================================
either is NaN, or zero times infinity       0x8000 (-128.0)
either is infinity, the other non-zero      0x7FFF if s_x = s_g, else 0x8000
either is zero                              0x0000
both finite and non-zero                    rounded product, below
==========================================  ================================

For finite non-zero operands the mantissas m_x = {1, f_x} and m_g = {1, f_g}
are 8-bit integers and their product P = m_x m_g lies in 16,384 to 65,025. The
Q8.8 magnitude is P x 2^sh with

   sh = e_x + e_g - 260

because each mantissa carries 7 fraction bits, each exponent a bias of 127, and
Q8.8 has 8 fraction bits. When sh >= 0 the magnitude A is P shifted left by sh.
When sh < 0, A is P shifted right by -sh and rounded to the nearest integer,
with ties to even. A shift of 17 or more gives 0. The sign is s_x XOR s_g. A
positive magnitude above 32,767 saturates to 0x7FFF and a negative magnitude
above 32,768 saturates to 0x8000. A zero magnitude gives 0x0000 whatever the
sign. As examples, 1.0 x 1.0 gives 0x0100, 2^-8 x 1.0 gives 0x0001, 2^-9 x 1.0
gives 0x0000 (a tie, rounded to even), and 128.0 x 1.0 gives 0x7FFF.

Bins
----

The bin of a Q8.8 code q is the 10-bit value

   bin(q) = {~q[15], q[14:6]}

and its offset is o = q[5:0]. Bin b covers the values (b - 512)/4 to
(b - 512)/4 + 63/256, so the bins tile the whole Q8.8 range in steps of 0.25
and bin 1023 is the top. Bin b is held in bank b[2:0] at address b[9:3], so
neighbouring bins are in different banks.

A bin word is 64 bits, {count[17:0], mass[45:0]}. The count is the number of
tokens in the bin, and the mass is the sum of EXP_UP[o] over them, as unsigned
Q18.28. The widths follow from the largest row. At most 131,072 = 2^17 tokens
fall in one bin, which needs 18 bits of count. EXP_UP[o] is below 1.28 x 2^28,
so the mass stays below 131,072 x 343,334,176 < 2^46.

Exponential tables
------------------

Three tables are used, each rounded half up from the exact exponential (computed
once with at least 50 significant digits). They are given by rule and end
points below, and the full lists are generated by the reference model, which
checks them against the tables in the RTL.

========  =============================  ============  ============  ======================
Table     Definition                     Entries       First         Last
========  =============================  ============  ============  ======================
EXP_UP    round(exp(o/256) x 2^28)       o = 0..63     268,435,456   343,334,176 (29 bits)
EO        round(exp(-o/256) x 2^23)      o = 0..63     8,388,608     6,558,624
EQ        round(exp(-j/4) x 2^23)        j = 0..1023   8,388,608     EQ[66] = 1, then 0
========  =============================  ============  ============  ======================

EQ has exactly 67 non-zero entries (j = 0 to 66). Every entry from j = 67 on
is zero, so the hardware holds a 67-entry table and returns zero above it.

Weight function
---------------

The weight of a non-negative Q8.8 difference d (0 to 65,535) is

   W(d) = (EQ[d >> 6] x EO[d & 63] + 2^22) >> 23

an unsigned Q1.23 value of 0 to 2^23 (24 bits) that approximates exp(-d/256).
W(0) = 2^23, W(64) = 6,533,054 and W(4,287) = 1, and W(d) = 0 for every
d >= 4,288. One definition of W serves the scan, the candidate weights and the
sampler.

Scan sweeps
-----------

Let M be the row maximum, as a Q8.8 code, with an initial value of 0x8000 for a
row without a valid token. Its bin is b_max = bin(M) and its offset o_max =
M[5:0]. For each bin b at or below b_max, with j = b_max - b, the scaled mass is

   term_b = mass_b x W(64 j + o_max)

an unsigned Q19.51 product. The first sweep gives Z as the sum of term_b over
b = b_max down to 0. The second sweep computes the threshold

   T = (Z x p + 2^15 - 1) >> 15,   p = min(top_p, 0x8000)

which is p x Z rounded up, and then runs the boundary rule below. Because W is
zero for j >= 67, bins 67 or more below b_max add nothing. A sweep may stop
after j = 66 with an identical result.

No word is truncated in the scan. The widths are derived in the following table.

=============  ========  ==============================================================
Quantity       Bits      Derivation
=============  ========  ==============================================================
mass_b         46        below 2^46 (see Bins)
W              24        at most 2^23
term_b         70        46 + 24
Z, Mk, T       80        70 + 10 for a sum of up to 1,024 terms
Z x p          96        80 + 16
kept count C   10        stays below cap <= 512, compared as C + count_b in 18 bits
=============  ========  ==============================================================

The 80-bit width is the general growth of a 1,024-term sum. The total mass of a
row is in fact below 2^46 in Q18.28, so Z stays below 2^69 and the sum can
never overflow.

Boundary rule
-------------

The second sweep walks the bins from b_max down with a kept count C = 0 and a
kept mass Mk = 0. In pseudocode the sweep is

.. code-block:: text

   for b = b_max down to 0:
       n = count_b
       if n == 0:
           next b
       if C + n >= cap:
           boundary = b, fill = cap - C, stop
       C = C + n
       Mk = Mk + term_b
       if Mk >= T:
           boundary = b, fill = n, stop

The cases are listed below in the order in which they are tested for each bin.

=====================================  ========================================
Case at bin b                          Outcome
=====================================  ========================================
bin empty                              skipped, it never becomes the boundary
C + n >= cap                           boundary b, fill cap - C (1 to n)
top-p reached (Mk >= T after adding)   boundary b, fill n
neither                                next lower bin
=====================================  ========================================

The cap is tested before the mass, so a bin that reaches both the cap and the
threshold keeps cap - C tokens. A top bin with more tokens than the cap keeps
the first cap tokens in token order. A top-p of 0 gives T = 0, so the top bin
is the boundary. A top-p of 1.0 gives T = Z, which is reached at the lowest
bin with a non-zero term at the latest, and the cap stops the sweep before
that when more tokens lie above. The sweep always stops at a non-empty bin with
j <= 66, because the last bin with a non-zero term brings Mk up to Z. Token 0
is always valid, so the top bin is never empty.

Kept set and candidates
-----------------------

The kept set of a row is every valid second-pass token whose bin is above the
boundary, plus the first fill valid tokens of the boundary bin in token order,
up to 512 entries in token order. When the second pass equals the first, its size
is K = C + fill, which is at most the cap. The kept tokens are written as entries e = 0 to K-1 in token order, and
entry e is held in candidate macro e mod 2 at address e >> 1. The entry word is
34 bits.

============  ===============  ======================================
Bits          Field            Value
============  ===============  ======================================
33            spare            0
32:16         index            token index t
15:0          q                scaled logit, signed Q8.8
============  ===============  ======================================

The weight of a kept token is w = W(d) with d = M - q, and d = 0 if q > M. The
kept mass Z_kept is the sum of w over the kept set. It fits in 33 bits because
512 weights of at most 2^23 sum to at most 2^32. The draft weight w_d is the
weight of the kept token whose index equals the row's draft token. It is 0 when
the draft token is not kept, which includes a draft token at or above V, and it
is 0 on the bonus row.

Random numbers
--------------

The generator is xoshiro128+ with four 32-bit state words s0 to s3. It is
seeded at the first row of every request from the 32-bit seed S, and every
word passes through the 32-bit MurmurHash3 finaliser mix32, all arithmetic
modulo 2^32.

.. code-block:: text

   s_i = mix32(S + (i + 1) * 0x9E3779B9)      for i = 0 to 3

   mix32(h):
       h ^= h >> 16
       h  = h * 0x85EBCA6B
       h ^= h >> 13
       h  = h * 0xC2B2AE35
       h ^= h >> 16

mix32 is a bijection and its four inputs differ, so at most one state word is
zero and the state is never all zero, also for S = 0. The mixer is needed
because xoshiro128+ has no warm-up. A seed placed linearly into the state
gives a first output with at most 2^16 values in four narrow clusters and a
second output that depends strongly on the first, and the first row of a
request uses exactly these two.

One draw returns (s0 + s3) mod 2^32 and then updates the state in this order:
t = s1 << 9, s2 ^= s0, s3 ^= s1, s1 ^= s2, s0 ^= s3, s2 ^= t,
s3 = rotl(s3, 11). The reference values below check the seeding and the first
draws.

====  ==============================================  ======================================
S     s0, s1, s2, s3 after seeding                    first three draws
====  ==============================================  ======================================
0     0x92CA2F0E, 0x3CD6E3F3, 0x1B147DCC, 0x4C081DBF  0xDED24CCD, 0xDA0734C8, 0x7783BE0C
1     0x96A0F96B, 0x12BC8390, 0x971E9964, 0x79ADC7E7  0x104EC152, 0x87D57874, 0x6F5722A4
====  ==============================================  ======================================

Accept test and walk
--------------------

The rows of a request are taken in order, and numbers are drawn only as follows.

* For a draft row r (r < n-1) of an undecided request, u is drawn. The draft
  is accepted if u x Z_kept < w_d x 2^32, and the accepted count goes up by
  one. Otherwise v is drawn, the token is walk(v, d_r) and the request is
  decided.
* For the bonus row (r = n-1) of an undecided request, v is drawn. The token
  is walk(v, none) and the BONUS flag is set.
* A row of a decided request draws nothing.

A request with a rejection therefore draws a + 2 numbers, and one without draws
a + 1, where a is the accepted count. A zero w_d always rejects, and w_d equal
to Z_kept always accepts.

The walk excludes at most one token. Z' is Z_kept minus the weight of the
excluded entry (nothing if it is not kept), and R = v x Z' is a 65-bit product.
The walk adds the weights of the entries in order, skipping the excluded one,
and returns the index of the first entry at which the running sum S satisfies
S > R >> 32. This is the same as S x 2^32 > R. An entry of zero weight is never
chosen. A rejection with Z_kept > 0 implies w_d < Z_kept, so Z' > 0 and the
walk ends at the last non-excluded entry of non-zero weight at the latest. The
accept product is 65 bits (32 x 33) and the walk compares 33-bit sums.

Row-pass signature
------------------

The signature S of a row-pass is a 32-bit value. It is 0 before
the first beat, it takes one step for every beat of the row-pass, beats
without a valid token included, and its value after the beat with
``lg_last`` is the signature of the pass. In beat b, q_i is the 16-bit Q8.8
code that the scale lanes produce for lane i, and v_i is 1 when the token
16b + i is valid, that is below V and in one of the first 8,192 beats. The
step is as follows.

.. code-block:: text

   w_i     = v_i ? q_i : 0                                  16 bits, i = 0 to 15
   F       = XOR over i of rotl32({16'b0, w_i}, 2i)
   S       = mulx(S) XOR F

   mulx(S) = (S << 1) XOR (S[31] ? 0x04C11DB7 : 0)          32 bits

mulx multiplies S by x modulo the CRC-32 generator polynomial
x^32 + 0x04C11DB7, which is primitive. The rotation places lane 0 on bits 15:0
and lane 8 on bits 31:16, and lane 15 wraps round into bits 31:30 and 13:0.

As an example, take V = 20 at a temperature factor of 1.0, with lanes 0, 8 and
15 of beat 0 at 1.0, -128.0 and -1.0 (codes 0x0100, 0x8000 and 0xFF00), lane 3
of beat 1 at 2.0 (code 0x0200) and every other valid lane at 0. Lanes 4 to 15
of beat 1 are padding and do not count, whatever they carry. The steps are
listed below.

====  ===========  ==========  ================
Beat  Valid lanes  F           S after the beat
====  ===========  ==========  ================
0     0 to 15      0x80003EC0  0x80003EC0
1     0 to 3       0x00008000  0x04C1E037
====  ===========  ==========  ================

In beat 0, lane 15 contributes 0xFF00 rotated left by 30, which is 0x00003FC0.
In beat 1, mulx shifts bit 31 out of 0x80003EC0 and gives
0x00007D80 XOR 0x04C11DB7 = 0x04C16037. Two more reference values are
mulx(0xFFFFFFFF) = 0xFB3EE249 and the signature 0xC93CD04B of a 48-token row
whose token t has the logit (t - 24)/8 at a factor of 1.0 (codes 0xFD00 to
0x02E0 in steps of 0x20).

Micro-architecture
==================

Units
-----

The block is split into the units below, one module per file. SRAMs, clock
gates and synchronisers sit behind wrappers.

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``smp_ingress``        ``lg_`` input register (E0), active request, beat and
                       row counting, framing check, credits, ``lg_ready``,
                       row-context FIFO
``smp_desc``           descriptor assembly and the queued request
``smp_scale_lane``     one per lane, BF16 product to Q8.8 in two stages
``smp_max``            running maximum of the row's valid tokens
``smp_egress``         egress FIFO, ``sl_`` and ``res_`` output registers,
                       result counters
``smp_bin_queue``      five-entry queue of scaled beats for the binning branch
``smp_pass_check``     row-pass signature of the beats leaving the bin queue,
                       first-pass signature held and compared with the second
                       pass's
``smp_bin_steer``      per-lane bin and EXP_UP lookup, 16-to-8 steering with
                       same-bin merging
``smp_bank``           one per bank, read-modify-write with forwarding, clear
``smp_scan``           the two sweeps and the boundary rule
``smp_cand``           second-pass filter, 16-to-2 compaction, candidate writes,
                       Z_kept and w_d
``smp_sampler``        xoshiro128+, accept test, walk and result
``smp_weight``         the W(d) function, one instance per use
``smp_ctrl``           bin-side row and pass sequencing, bank clear, gate enables
``smp_apb``            APB registers on ``apb_pclk``
``smp_cdc``            control and status crossings
``smp_sync``           two-flop bit synchroniser
``smp_reset_sync``     reset synchroniser with scan bypass
``smp_clock_gate``     clock gate wrapper (ICGx1 in the netlist)
``smp_bank_ram``       wrapper of one bank macro
``smp_cand_ram``       wrapper of one candidate macro
=====================  ==========================================================

Scaled-logit path
-----------------

A beat accepted on rising edge 0 passes six registers on its way east. The
edges below are counted from the acceptance, with ``sl_ready`` high and no
earlier beat waiting in the egress FIFO.

=====  =========  ==========================================================
Stage  Edge       Register
=====  =========  ==========================================================
E0     0          ingress register, west band
E1     1          scale stage 1 (mantissa product, special cases)
E2     2          scale stage 2 (shift, rounding, saturation)
E3     3          pipeline register in the centre channel
E4     4          register near the east edge
E5     5          ``sl_`` output register, the beat is on the port
=====  =========  ==========================================================

The 256-bit beat crosses the block in the two register-to-register hops
E2 to E3 and E3 to E4, so neither hop spans more than about half the core
width. The egress FIFO sits between E4 and E5 and is bypassed when it is empty.

At ``LANES`` = 8 each lane handles lanes i and i+8 of a beat in two
consecutive cycles, E3 is left out, and the beat still reaches E5 at edge 5.
``lg_ready`` then takes at most one beat every two cycles.

Split and credits
-----------------

After E2 the stream splits into an east branch and a binning branch, and
neither waits for the other. ``lg_ready`` is a register. It is high when the
core is ready (out of reset, bank clear done and control received), a request
is present, the bin branch has a credit and, for a first-pass beat, the east
branch has a credit. There is no combinational path from ``sl_ready`` to
``lg_ready``.

Each branch holds one credit per storage word behind it, and it needs as many
credits as there are cycles in its loop to take one beat every cycle. The east
loop is eight cycles. A beat accepted at edge 0 leaves on ``sl_`` at edge 6 at
the earliest, the transfer is registered as a credit return at that edge, the
credit count takes it at edge 7, and the registered ``lg_ready`` spends it at
edge 8. The east branch therefore has 8 credits (E5 plus a seven-entry FIFO).
Because the credits bound the beats between E0 and E5 to eight, a stop of
``sl_ready`` always leaves room in the FIFO for the beats already in E0 to
E4.

The bin loop is five cycles. A beat accepted at edge 0 is written into the bin
queue at edge 3, the steering takes it at edge 4 when it has finished the
previous beat, and the credit can be spent at edge 5. The bin queue therefore
has five entries and the bin branch 5 credits. Every accepted beat takes a bin
credit, and only first-pass beats take an east credit, so a stalled east port
does not stop the second pass.

A bank conflict keeps the steering on a beat for more than one cycle. The bin
queue then fills and ``lg_ready`` falls, but the beats already accepted still
leave east at edge 5, because the east branch never waits for the binning
branch.

Steering and merging
--------------------

Each lane looks up the bin, the bank and EXP_UP[o] of its token. The steering
holds one beat in stage S0 with a pending mask, initially the valid-token mask,
and the pairwise same-bank and same-bin matrices, registered when the beat is
loaded. In every cycle, in each bank the lowest pending lane is the leader,
and every pending lane with the leader's bin issues in the same cycle. Issued
lanes leave the pending mask. The beat is done when no lane is pending, and the
next beat loads in that cycle, so a beat without conflicts takes one cycle and
a beat without valid tokens also takes one cycle. The number of cycles of a
beat is the largest number of distinct bins that its valid tokens hit in one
bank.

Stage S1 registers the issued lanes with their banks, bins and EXP_UP values.
Eight merge trees, one per bank, form the masked count (0 to 16, 5 bits) and
reduce the masked masses of up to 16 29-bit terms through three levels of 4:2
compressors to a sum and a carry vector, which stage S2 registers. The 33-bit
add of the two vectors follows in the next stage, which registers one update
per bank (valid, address, count, mass) for the bank. A merged mass is always
below 2^33, so carries out of bit 32 are dropped.

Bank update
-----------

Each bank takes at most one update per cycle and never stalls. The update flows
through three stages, and a read in one cycle returns data at the next edge.

=====  ==================================================================
Stage  Action
=====  ==================================================================
R      the read address is presented to the macro and the update is
       registered into X. Its address is compared with the updates now in
       X and W, and the two forward selects are registered.
X      old word = W word if the X update hit, else W2 word if the W update
       hit, else the macro read data. The new word is old + {count, mass},
       as separate 18-bit and 46-bit adds, registered into W.
W      the macro writes the W word at the W address on the edge that ends
       the cycle, and W is copied into W2.
=====  ==================================================================

An update to the bin written in the previous cycle takes the W word, and one
to the bin written two cycles before takes the W2 word, because the macro read
was captured on the same edge as that write and is not valid. Reads three or
more cycles after a write come from the macro. Same-bin updates in
consecutive cycles are therefore all added, and the bin contents do not depend
on the order of arrival.

The X stage holds the timing-critical loop. The macro read data arrives 0.218
ns after the clock in the typical view, 0.240 ns with the 10% derate. With
30 ps of uncertainty and about 30 ps of setup, about 0.70 ns remain for the
3:1 select, whose selects are registered, and the 46-bit add. The select and
the add sit in a pocket at the macro's pin edge.

A clear writes zero to all 128 addresses of all banks through the write ports,
one address a cycle. It drives the write port through a multiplexer behind the
W register, so the add path ends at the W flops, and it leaves W and W2 alone.
No update reads a word within three edges of its clear write, so the clear
needs no forwarding. The sequence takes 130 cycles, two more than the
addresses, so that the last writes complete before the clock gate closes.

Scan unit
---------

The scan reads bin b from bank b mod 8 at address b >> 3 through the bank read
port, while the bank pipeline is idle. One sweep reads from b_max down to
b_max - 66 or bin 0, whichever is higher, one bin per cycle, and forms each
term with one W unit and a 46 x 24 product. The 24 partial-product rows of the
term are reduced by full adders only, to four rows and then to a sum and a
carry row, and the 80-bit mass sum is kept as four 20-bit chunks, each taking
the carry of the chunk below one stage later, so that no carry-propagate add in
the scan is wider than 22 bits. The first sweep accumulates Z. The threshold
product Z x p is then formed serially over the 16 bits of p as four 20-bit
words and a 15-bit top word, each one step behind the word below with a
registered carry, and the rounding constant is added in the last step (21
cycles). The second sweep recomputes the terms, compares the kept mass with T
chunk by chunk, applies the boundary rule and delivers the boundary and the
fill. The bank
clear starts when the second sweep ends.

Candidate unit
--------------

On the second pass the candidate unit marks each valid token as kept when its
bin is above the boundary, or equal to it while fewer than fill tokens of that
bin have been kept. A 16-to-2 compaction writes up to two entries per cycle,
one into each macro, so a beat with s kept tokens occupies the unit for
max(1, ceil(s/2)) cycles. Two W units form the weights of the two entries, and
the draft token's weight is captured when its index is written. At the end of
the second pass the row maximum, Z_kept, w_d, the draft index and flag, the
entry count K, the row flags, the seed, the tag and the error flags are copied
into the sampler's context, because the next row's first pass may move the
running maximum while the sampler works.

Sampler
-------

The sampler holds the generator state, one serial multiplier that forms the
accept product and the walk product in 32 cycles each, and one W unit that
recomputes each entry's weight from its q. The walk reads both macros at
address e >> 1 every second cycle and takes the two entries in order, one entry
per cycle, so a walk takes at most 512 cycles. At the first row of a request
the same multiplier expands the seed: two constant products for each of the
four state words, about 270 cycles in all. The result goes to the egress unit,
which owns the ``res_`` output register and counts the results and errors for
the status register one cycle after each transfer.

Sequencing and candidate-buffer hand-over
-----------------------------------------

The bin-side control takes the beats from the bin queue in stream order and
runs each row through the following steps.

#. Row context. When a row's first first-pass beat is accepted, the ingress
   pushes the row's context (draft, cap, p, seed, tag and flags) into a
   two-entry FIFO. It does not accept that beat while the FIFO is full, so the
   bin side never holds more than three rows that are not yet scanned.
#. First pass. Beats go to the steering. When the row's last beat has issued,
   the steering and banks have drained and the row maximum is final, the scan
   starts.
#. Scan. The first sweep, the second sweep and then the bank clear. The next
   row's first-pass beats wait in the bin queue until the clear has ended.
#. Second pass. Beats go to the candidate unit once the scan has delivered the
   boundary and the sampler has released the candidate buffer. Until then they
   wait in the bin queue.
#. Sampling. When the last second-pass write is done, the context is copied
   and the sampler starts.

The sampler releases the candidate buffer when it has finished its row and, for
the last row of a request, when the egress unit has taken the result into the
``res_`` output register. A second-pass write therefore never meets a walk
read on the single-port candidate macros, and a result that waits on
``res_ready`` is never overwritten. The cost is throughput only. While a result
waits at the port, the next request can run up to the end of its own sampling,
and its following second pass waits.

Registers and crossings
-----------------------

The APB registers (ID, CTRL and STATUS) sit on ``apb_pclk`` and have no wait
states. The core uses an 11-bit copy of the control fields (``ENABLE`` and
``TOPK_DEFAULT``) and sends back a 25-bit status word (busy flag, error count,
result count). Each word crosses in a four-phase handshake that runs
continuously and resends the whole word in every round.

On the sending side, when the request is low and the synchronised
acknowledge is low, the hold register is loaded with the current word and the
request is raised. When the request and the synchronised acknowledge are both
high, the request is dropped. The receiving side synchronises the request in
two flops, registers it as its acknowledge, and captures the hold register on
the cycle in which the synchronised request is high and the acknowledge is
still low. The hold register changes only while the request is low and the
acknowledge is seen low, so it is stable whenever it is captured, and it needs
no reset.

A reset of one side alone must not restart a round while the other side still
answers the old request. The request synchroniser on the receiving side is
reset with its domain, but the acknowledge synchroniser on the sending side is
never reset, so after its own reset a sender waits until the receiver's real
acknowledge has fallen. The core, whose reset can be far shorter than the APB
side's synchroniser delay, also waits 64 core cycles after its reset before it
loads its first status word, so that the APB side has seen the request fall.
The crossing check of the project (scripts/cdc_check.sh) resets either side 400
times at random phases and finds no capture within two receiving-clock periods
of a change of the held word; the first form of the crossing, with every
synchroniser reset, failed it 177 times.

A round takes about six ``apb_pclk`` periods, two synchroniser stages and one
register in each direction. A CTRL write waits at most one round for the next
load and is then captured a few core cycles after the request rises, and a
status change reaches STATUS in a similar time. The bounds that verification
uses are given in the Alcor-SMP interface specification, section Crossing
latency. After a core reset the core holds no control copy until the next word
arrives, and it accepts no descriptor and no beat before then. After an APB
reset the default control word is sent with the next round.

Memories
========

The ten macros are the PDK's own abstract views. Their Liberty is a
typical-only view, timed at every corner with a 10% derate, so every figure
that rests on it is an estimate. The derate widens the access delay both ways
and makes the setup and hold checks 10% larger.

============  ======================  ============  ======================================
Instance      Macro                   Size (um)     Use
============  ======================  ============  ======================================
u_bank[0..7]  ``fakeregfile_128x64``  8.36 x 33.60  bins, 128 words of 64 bits, 1R1W
u_cand[0..1]  ``fakeram7_256x34``     8.93 x 42.00  candidates, 256 words of 34 bits, 1RW
============  ======================  ============  ======================================

The banks are instantiated as ``g_bank[i].u_bank``, each holding a
``smp_bank_ram`` wrapper with the macro instance ``u_macro``. The candidate
macros sit in ``smp_cand`` as ``g_cand[i].u_cand``, also with ``u_macro``
inside. The flow finds the macros by master name and takes the index from the
generate scope.

Both clock pins of a bank macro (``rclk`` and ``wclk``) are driven by the
gated clock of the steering and banks, and every write is a full 64-bit word
with ``wmask_in`` all ones. A candidate macro writes or reads one word per cycle
through ``addr_in``, ``wd_in`` and ``we_in``, with ``ce_in`` as the cycle
enable.

The project keeps its own simulation model of each macro
(``rtl/macros/fakeregfile_128x64.v`` and ``rtl/macros/fakeram7_256x34.v``),
with the module names and pins of the macro's LEF and Liberty. The PDK's
Verilog model of the register file has other ports, and its RAM model ORs each
write into the old word, so neither can stand in the netlist simulation. In the
project's models a read of a word on the edge that writes it returns X, which
assumes that ``rclk`` and ``wclk`` are tied, as they are here. The RAM model
returns X on ``rd_out`` after a write cycle and holds ``rd_out`` while ``ce_in``
is low. The design never uses either the X read or the hold, and the sampler
captures each read pair in its own registers.

Clocks, resets and test
=======================

Clocks and clock gates
----------------------

``clk`` drives one tree with every core register, the clock gates and,
through the gates, the ten macros. ``apb_pclk`` drives a small tree with the
APB registers and the synchronisers on its side. The two clocks are
asynchronous, and every crossing between them goes through ``smp_cdc``.

Four architectural clock gates stop units that have no work. The three gates of
the bin side sit in ``smp_ctrl``.

===============  =========================================================
Gated clock      Units
===============  =========================================================
lane clock       scale lanes
``clk_bins``     steering, banks and both clock pins of every bank macro
``clk_scan``     scan unit
``clk_cand``     candidate unit, sampler and the candidate macros
===============  =========================================================

A gate is open while its units have work, which for ``clk_bins`` includes the
first passes, the scan reads of the banks and the bank clears. Every enable is
ORed with the reset of its units, so a gated unit receives clock edges and is
reset like the rest. The test enable of every gate is ``scan_en``. Synthesis
adds further ICGs for registers with enables. The RTL gate is a latch and an
AND, and synthesis maps it to ``ICGx1``.

Clock tree
----------

The tree is judged at SS with the registers' late arrivals. Its targets follow
from the budgets above: the skew between any two registers of one clock stays
within a tenth of the core period, and the insertion delay is held low because the
5% OCV derate acts on the whole of it.

======================================  ====================  ==============
Figure at SS                            ``clk``               ``apb_pclk``
======================================  ====================  ==============
insertion delay at the registers        at most 400 ps        at most 400 ps
skew between registers                  at most 100 ps        at most 100 ps
arrival at the macro clock pins         before the registers  no macros
======================================  ====================  ==============

The tree builder pads every branch to the latest unpadded one with chains of
delay buffers and overshoots where a branch is deep below its gate. The
clock-tree stage then times the tree in rounds. A register that the builder
leaves on a net driving other clock buffers moves to the nearest leaf net of
its root, since the long trunk wire would slow its clock edge beyond
sign-off's clock-pin slew limit. A late register with more than 10 ps of leaf
wire moves to the nearest leaf buffer below its own gate; a clock gate with
late registers moves up its own buffer chain while its earliest register
stays above the floor and the chain's driver lies within 20 um; and a delay
buffer above late registers is removed where no register below it falls
under the floor and its sinks stay within 20 um of the driver above. The
floor is 30 ps under the round's register mean, and a register is late 20 ps
over it, at most at 390 ps.

The macro clock pins are taken off the tree while it is built and then hung on
the input of the leaf buffer nearest to each macro. The macros are therefore
clocked about one buffer delay before the registers that drive them, which
gives their inputs the 50 ps of hold that the macro views ask for and gives the
read data the same time. The port budgets are counted from the mean arrival at
the registers, so the skew at the port registers is judged by the sign-off.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a two-flop
synchroniser on its own clock (``smp_reset_sync``) and then resets its domain
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
clocks must run during reset, and a reset must stay low for at least two
periods of its clock. With ``scan_mode`` high, the pin drives the reset
directly.

A core reset alone (``rst_n``) returns everything on ``clk`` to idle. The
request in flight and the queued descriptor are dropped, and any beat or result
not yet transferred is lost. ``lg_ready``, ``desc_ready``, ``sl_valid`` and
``res_valid`` are low from the reset until the bank clear of 130 cycles has
ended and a control word has arrived from the APB side. The APB registers keep
their values, and the result and error counts restart at zero.

An APB reset alone (``apb_presetn``) returns the APB registers to their
defaults and holds ``apb_pready`` low. The core keeps running and receives the
default control word with the next round of the crossing. STATUS reads zero
until the next status word arrives.

Scan
----

The design is fully scanned in 16 chains of equal length within one flop,
887 or 888 flops each for the 14,087 flops of the design and the 108 spare
flops in run R25. The chains are stitched after
placement in placement order, and the spare flops of section Spare cells are
stitched in with the others. Every scan flop is an ``SDFH`` cell, whose only
output is QN, so every flop of a chain inverts the shifted data, and the shift
simulation expects each pattern inverted once per flop. The rules for the
chains are as follows.

* A chain stays in one clock domain, or passes from one to the other through a
  lock-up latch (``DLLx1``, transparent while the launching clock is low).
* No chain ends on the first stage of a synchroniser.
* ``scan_en`` is the test enable of every clock gate.
* In ``shift`` mode the SDC holds ``scan_en`` and ``scan_mode`` at 1, and
  both clocks run at 10.000 ns. In ``func`` mode both are 0.

The scan ports carry no traffic in ``func`` mode, but the functional SDC still
times them, so they have a budget of their own there. It is half the core
period, as for the ``res_`` interface, which leaves the other half to the top
level. ``scan_in[0]`` feeds the APB flops at the head of chain 0 and takes the
APB budget instead. The budgets in ``func`` mode are as follows, each counted
from the mean clock arrival at the registers.

============================  ============  ==========================
Ports                         Clock         Input or output budget
============================  ============  ==========================
``scan_in[0]``                ``apb_pclk``  0 to 4.5 ns
``scan_in[1]`` to ``[15]``    ``clk``       0 to 0.5 ns
``scan_out[0]`` to ``[15]``   ``clk``       0 to 0.5 ns
``scan_en``, ``scan_mode``    ``clk``       static, held at 0
============================  ============  ==========================

In ``shift`` mode every port has 4.5 ns of its 10 ns period, and each scan port
is timed against the clock of the flop at its end of the chain.

Floorplan
=========

Core size
---------

The outline is a rectangle 1.5 times as wide as it is tall at 54% starting
utilisation, counted as the standard-cell area after synthesis plus the macro
area, over the core area. The estimate made before the first synthesis
follows.

================================  ===========================================
Item                              Estimate
================================  ===========================================
bank macros                       8 x 8.36 x 33.60 = 2,247 um2
candidate macros                  2 x 8.93 x 42.00 = 750 um2
standard cells                    about 7,300 um2, of which about 3,650 um2 are
                                  10,000 ``SDFHx1`` flops of 0.365 um2
core area                         (7,300 + 2,997) / 0.54 = about 19,070 um2
core height, width                sqrt(19,070 / 1.5) = 112.8 um, 169.1 um
================================  ===========================================

The synthesised design is about 1.8 times the estimate. The outline was set
from the netlist of release 1.0.1, whose 12,999.3 um2 of standard cells need a
core of (12,999.3 + 2,997.3) / 0.54 = 29,623 um2. The row count is rounded up
and held at 4 modulo 8, so that macros flush with both core edges keep their
pins on track, which gives 524 rows and a core of 212.22 x 141.48 um
(30,025 um2). The die adds a 2.16 um margin on every side (216.54 x 145.80 um,
31,572 um2 against the goal of at most 31,600 um2). The 524 rows hold up to
13,216 um2 of cells at 0.54. The next row step would give a die of 32,519 um2
and miss the goal, so the outline is kept in releases 2.0 and 2.0.1.

The netlist of release 2.0.1 has 101,073 cells of 13,107.8 um2 and fills the
core to (13,107.8 + 2,997.3) / 30,025 = 0.5364 without spare cells (run
R25). The room left up to 0.54 holds the spare cells of section Spare cells.
The floorplan script derives the band widths from the per-unit areas of the
synthesis report, scaled to the netlist's cell area, as listed below for run
R25. The spare cells are not counted in the bands.

================  ==================  ===================  ======================
Band              Synthesised area    Density              x range (um)
================  ==================  ===================  ======================
west              2,732.1 um2         0.502                2.16 to 40.66
centre            4,856.2 um2         0.501                40.66 to 129.76
east              5,519.5 um2         0.501                129.76 to 214.38
core (W x H)      13,107.8 um2        0.536                212.22 x 141.48
================  ==================  ===================  ======================

Bands
-----

The floorplan follows the data flow from west to east in three bands. Every
band is sized for the same density, the cell area over the core area that the
macros and their halos leave free: 13,103.4 / 26,151 = 0.501. A band's width is
its cells' area at that density, plus the macros it holds, over the core
height. The bands are therefore not thirds.

* West band. The ``lg_`` and ``desc_`` pins and input registers, the scale
  lanes in pin order with lane 0 at the south, the bin queue, the second-pass
  check beside it and each lane's bin and EXP_UP lookup.
* Centre band. Four banks along the north edge and four along the south edge,
  with the steering, the merge trees and the E3 register in the channel
  between the two rows.
* East band. The candidate macros against the north and south edges, the
  candidate unit, scan unit and sampler between them, the egress FIFO, and the
  E4 and E5 and ``res_`` output registers at the east edge.

Runs up to R11 held the centre band to a density of 0.36, on the expectation
that the steering and merge trees in the channel would be the most congested
logic, and capped the channel at 0.55 during global placement. The channel
then stayed sparse while the west and east bands packed, and those bands held
4,166 of the 5,289 violations that R10's router left, 1,792 of them in the
south-west corner where the ``lg_`` pins were bunched. One density for every
band, one target density for global placement and pins spread along their
whole edge remove both causes.

The channel between the bank rows is 141.48 - 2 x 33.6 = 74.3 um tall. Each
bank row needs 4 x (8 + 8.36 + 1.08) = 69.8 um of width including the pockets
and halos, so the rows fit in the centre band's 89.2 um.

The bands size the outline and place the macros. No region or fence holds a
unit inside its band, so the placer decides where each cell goes. The channel
holds most of the steering (3,717 um2), which at the common density needs more
area than the channel's 6,469 um2 of rows, so part of it runs into the
pockets, and the channel is the densest part of the core.

Macro placement
---------------

Every macro has its pins on its west edge, on M4, running over almost its whole
height. The banks of the north row are placed in MX and those of the south row
in R0, flush with the core edge, so that both rows mirror each other about the
channel. Each bank has a pocket about 8 um wide at
its pin edge that holds its read-modify-write stages and its hold buffers, and
no other macro or band logic. The pocket counts from the macro edge and
includes the 1.08 um halo, so the pockets of banks 0 and 4 have 6.92 um of
rows. Banks 0 to 3 form the north row and banks 4 to 7
the south row, ordered from west to east. The candidate macros stand at the west edge of
the east band, u_cand[0] in R180 against the north edge and u_cand[1] in MY
against the south edge, so that their pins face east towards the candidate
unit and the sampler. Every macro keeps a halo of
1.08 um (four placement rows) on its edges.

Pins
----

The pins are placed by edge as follows.

======  ========================================  ======  ====================
Edge    Ports                                     Count   Layers
======  ========================================  ======  ====================
west    ``lg_`` in lane order from the south,     342     M4
        then ``desc_``
east    ``sl_`` in lane order from the south,     293     M4
        then ``res_``
north   ``clk`` and ``rst_n`` at the centre,      119     M5
        ``apb_`` near the APB registers,
        ``scan_`` spread along the edge
======  ========================================  ======  ====================

The west and east pins are spread evenly from 2 um above the core's south edge
to 2 um below its north edge, about 0.40 um apart on the west edge and 0.47 um
on the east, each on the nearest M4 track. The architecture allows M6 on both
edges too, and it is left free.

Signals route on M2 to M7. The clock tree uses M5 and above, with double
spacing on its trunk, the nets that drive only clock buffers and gates.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, sparse M7
straps that reach M8, and wide M8 and M9 straps that carry only power. Each
macro gets M5 straps over its M4 supply bars. The limit is a static drop of 3%
per rail, 18.9 mV at 0.63 V. The macros are assumed to draw 3 mW for each bank
and 1.5 mW for each candidate macro, 27 mW in all, and the logic draws the
power of the workload run.

The supply enters at the chip's bumps, on a 40 um pitch for each rail. The
analysis places the pad centres, measured from the lower left corner of the
core, at x = 20 + 40i um for VDD and x = 40 + 40i um for VSS, both at
y = 16.8 + 40j um, for every i and j that put the centre inside the core. Each
pad is modelled as the points of its rail's M9 straps that lie within a 16 um
square around its centre. The row y = 16.8 um runs along the middle of the
south bank row, and in the core of 141.48 um the row y = 136.8 um lies over the
top of the north bank row. Every bank row therefore has at least one pad of
each rail over it. Feeding every M9 pin is not used for
sign-off.

Spare cells
===========

The block carries a pool of spare cells so that a later fix of the logic can
be made as a metal-only change, on new metal and via masks over unchanged base
layers. The spares stand in small clusters of one mix, centred on the points of
a regular grid over the core.

Cluster mix
-----------

The mix follows from the fixes that the pool is made for, which are listed
below with the cells that each uses.

==========================================  ===========================================
Fix                                         Spare cells used
==========================================  ===========================================
wrong or missing term in an enable or a     NAND2, NOR2, AOI21, OAI21, INV
compare
inverted condition                          INV, or XOR2 with one input on a tie as a
                                            controlled inverter
select between two signals                  AO22 with an INV on one select
extra compare bit                           XOR2
long new wire                               BUFx2
one more register stage on a control bit    SDFHx1, the scan flop of the design
==========================================  ===========================================

The ASAP7 7.5-track libraries hold no 2:1 multiplexer, so a select is built
from AO22 and an inverter. Every cluster holds the cells below, all of the LVT
flavour (``_ASAP7_75t_L``). The inverter, the buffer, NAND2, NOR2 and the scan
flop are held twice and the other gates once, and each cluster has its own low
and high tie.

===========  ===========  ==========  ======================================
Cell         Per cluster  Width (um)  Use
===========  ===========  ==========  ======================================
``SDFHx1``   2            1.350       register stage
``INVx1``    2            0.162       term, inversion, select
``BUFx2``    2            0.270       long wire
``NAND2x1``  2            0.324       term
``NOR2x1``   2            0.324       term
``AOI21x1``  1            0.432       term
``OAI21x1``  1            0.432       term
``AO22x1``   1            0.486       select
``XOR2x1``   1            0.648       compare bit, controlled inverter
``TIELOx1``  1            0.162       low tie of the cluster
``TIEHIx1``  1            0.162       high tie of the cluster
total        16           7.182       1.939 um2 at the row height of 0.27 um
===========  ===========  ==========  ======================================

A cluster is laid in two rows, the widest cells first and each to the shorter
row, with the two ties at the west end. It is 3.67 x 0.54 um.

Grid and pitch
--------------

The pool takes the room that the outline leaves up to the starting
utilisation of 0.54 (section Core size), which is
0.54 x 30,025 - 13,107.8 - 2,997.3 = 108.3 um2 in run R25. The spare cells are
counted in the starting utilisation. Every regular grid over the core with a
pitch of at most 25 um in both directions is considered, and a point whose
cluster would touch a macro's keep-out (its halo of 1.08 um) is left out. The
grid with the most clusters that fit the room is taken, and of two such grids
the one with the squarer pitch. The floorplan of run R25 gave the pool below.

======================  ================================================
Item                    Run R25
======================  ================================================
grid                    11 x 6 points, pitch 19.29 x 23.58 um
clusters                54
spare cells             864, of them 108 scan flops
spare area              104.7 um2
starting utilisation    0.5364 without spares, 0.5399 with spares
======================  ================================================

The centre channel, which holds the steering and merging, has 18 clusters on
six grid rows. The two middle rows cross the channel with five clusters each,
and each other row has two, between banks 1 and 2 and between banks 2 and 3 in
the north and between banks 5 and 6 and between banks 6 and 7 in the south.

Build rules
-----------

The clusters are inserted after the power grid and placed as fixed before
global placement. Every spare instance carries the prefix ``spare_``, and so
does every net that belongs to the spares: the two tie nets of each cluster
and the scan input and scan enable nets of the spare flops. A cell is named
``spare_c<column>_r<row>_<cell>_<index>`` after its grid point (for example
``spare_c03_r02_nand2_0``), and the ties are ``_tie_lo`` and ``_tie_hi``.

Every spare instance and net is dont-touch from insertion to hand-off. The tie
repair of global placement (``repair_tie_fanout``) passes over dont-touch
instances and nets, and buffering, resizing, the timing ECO on the routed
database and the leakage-recovery ECO leave them alone as well.

The inputs of every gate are tied to the cluster's own ties, and the outputs
are open. The low tie takes the inverters, the buffers, NAND2 and the data
inputs of the flops. The high tie takes NOR2, AOI21, OAI21, AO22 and XOR2.

The Vt share and the leakage are reported with and without the spare cells,
and the RVT floor and the SLVT cap of section Threshold voltage plan are
judged without them. The leakage-recovery ECO leaves every dont-touch cell out
of its swaps.

Spare flops in the chains
-------------------------

Each spare flop is clocked by ``clk`` itself at insertion, so the tree builder
puts it on a leaf of the ungated tree, nearest to it and balanced with the
other registers. The spare flops are stitched into the 16 chains by location,
with the other flops, and counted in the balance of the chains, so the block
keeps full scan when one of them is used.

odb refuses any connection to a dont-touch instance (ODB-0369). The dont-touch
of the spare flops is therefore lifted while the scan stage stitches them and
while the tree builder and its trimming run, and it is set again after each.

The resizer stops with an error (RSZ-3006) when a net that it buffers has a
dont-touch load, so no spare input sits on a net of the design. Each spare
flop's scan input is driven by a delay cell of its own (``HB2xp67``, named
``scan_spare_input_<flop>``), whose output net ``<flop>_si`` belongs to the
spare and is dont-touch. The delay cell also gives that input the hold margin
that the resizer cannot repair on a dont-touch net. The two scan enables of a
cluster are driven by a ``BUFx2`` of their own
(``scan_spare_enable_c<column>_r<row>``), whose output net is
``spare_c<column>_r<row>_se``. The scan output QN of each spare flop drives
the next link of its chain.

Use in a metal-only change
--------------------------

A spare is brought into use by changing only the metal and via layers. The
base layers, which hold the cells, their places and the implants, stay as they
are. The change lifts the dont-touch of each spare that it uses, because odb
refuses a connection to a dont-touch instance. The steps are as follows.

#. Gate. Each input that the fix needs is cut from its tie net and connected
   to the new signal, routed on the metal layers, and the output is connected
   to its loads. Inputs that the fix does not need stay on their tie.
#. Flop. The data input D is cut from the low tie and connected to the new
   logic, and QN feeds the new loads as well as the next link of its chain. The
   chain links (SI, SE and QN) stay, so the block keeps full scan in 16 chains.
#. Flop behind a clock gate. A spare flop that must stop with a gated unit is
   moved from its ``clk`` leaf to the nearest leaf net below that gate, and
   its hold is checked at the new leaf. The shift order does not change, and a
   gated leaf belongs to ``clk`` and is open in shift mode through ``scan_en``,
   so the chain still shifts as a chain of one domain.
#. Sign-off. The changed database is extracted again, and sign-off and the
   project's own checks are run again on it.

Cycle budget
============

The requirements bound a conflict-free 131,072-token row at 16 lanes to 24,000
cycles from the first accepted beat to ``res_valid``. Such a row is 8,192 beats
a pass, and the budget below assumes that the source sends each pass as fast as
``lg_ready`` allows and that ``sl_ready`` and ``res_ready`` stay high.

=========================================================  ====================
Step                                                       Cycles
=========================================================  ====================
first pass, one beat a cycle                               8,192
drain of bin queue, steering and banks                     about 12
two sweeps of at most 67 bins, with their pipelines        about 170
second pass, one beat a cycle                              8,192
compaction stalls, at most K/2                             at most 256
seed expansion at the first row of a request               about 270
context copy, product and walk of up to 512 entries        at most about 560
result to ``res_valid``                                    about 5
total                                                      at most about 17,700
=========================================================  ====================

Five second-pass beats wait in the bin queue during the scan, which does not
shorten the total. The row therefore takes at most about 17,700 cycles, a
margin of about 6,300 cycles, which also covers a source that needs some cycles
to restart the stream between the passes. The clear of 130 cycles overlaps the
second pass. At ``LANES`` = 8 the two passes take twice as long and the row
about 33,800 cycles, which the throughput goal scales by 8/16 to about
16,900.

An ordinary row is not conflict-free. With logits spread by a standard
deviation of 1 to 4, a beat needs about 2.15 to 3.5 bank cycles on average
(2.9 at a deviation of 2), the largest number of distinct bins in one bank
averaged over random beats. The five-entry bin queue loses almost nothing to
refills at these rates, so the first pass takes about 17,600 to 28,700 cycles
and the whole row about 27,000 to 38,000 cycles (estimate). Only the
conflict-free row meets 24,000.

Threshold voltage plan
======================

Synthesis and timing closure use LVT cells, with SLVT allowed on critical paths
up to 28% of the cells. RVT is not used before the leakage recovery. After
timing is closed at both corners on the routed database, the recovery ECO
swaps LVT and SLVT cells to RVT in place where slack allows, until RVT makes up
at least 30% of the cells, and it repairs hold only where a swap breaks it. The
three flavours share their footprints, so no wire moves. The share counts
logic cells, including flops, clock cells and buffers, and excludes taps, fill
and decap. The spare cells are counted apart, as section Spare cells states.

At SS an RVT cell is about 25% slower than its LVT twin (INVx1 rise delay, 9.9
ps against 8.0 ps at the smallest load and 23.9 ps against 19.1 ps at the third
load point). A path can therefore be swapped whole only if its slack is at
least a quarter of its cell delay. The centre channel paths, which the
recovery needs, should be closed with that margin at RTL freeze.

Timing margins
==============

The routed database is repaired in the flow's own timing view, and the
sign-off's timing judges it. The repairs therefore aim above the sign-off
limits by the difference between the two views, and hold aims at the margin
that the chip needs inside the block (Alcor-SMP integration notes, section Hold
margin at the chip). The targets of the timing ECO on the routed database and
the guards of the leakage-recovery ECO are listed below.

==========================  =============  ================  ====================
Check                       Sign-off       Timing ECO        Leakage ECO keeps
==========================  =============  ================  ====================
Hold at FF, both modes      0 ps           7 ps              7 ps, or no loss
Setup at SS, both modes     0 ps           0 ps              5 ps, or no loss
Slew, every pin             320 ps         288 ps            288 ps, or no rise
Capacitance, every driver   Liberty limit  90 % of it        90 % of it
==========================  =============  ================  ====================

The chip needs 6.0 ps of hold slack at FF inside the block. The two views were
compared endpoint by endpoint on R13's routed database. The flow's view reads
the extracted parasitics before the SDC and times SS and FF in one session, and
sign-off extracts afresh and times each corner and mode in a session of its
own. Over the 5,112 endpoints with less than 30 ps of hold slack at FF, the
flow read between 0.43 ps worse and 0.25 ps better than sign-off, and on the
455 endpoints under 10 ps the two agreed to 0.01 ps. The hold repair stops
just short of its margin (4.93 ps for a margin of 5 ps in R13), and routing
the new buffers moves the slack by about 0.1 ps. The margin is therefore
6.0 + 0.25 + 0.07 + 0.1 = 6.42 ps, rounded up to 7 ps. Hold at SS is above
20 ps and needs no repair. The flow's SDC leaves ``scan_en`` and
``scan_mode`` free, so the repair sees the scan-input paths of shift mode
together with the functional paths.

Routing the repair's new cells moves the slack of the nets it touches by
more than that 0.1 ps at times: the routes of R19 and R21 left the scan hop
into ``u_steer.s1_exp[290]`` at +4.82 and +4.97 ps at FF. The timing ECO
therefore runs in two rounds, each ending in an incremental route of only the
nets whose pins changed or moved. The second round times the extracted
result of the first and puts one delay cell (``HB1xp67``) in front of each
endpoint under 6.5 ps at either corner, and no other repair; more than 20
such endpoints stop it, as they would point to a fault in the first round.
A detailed route that stops on a pin without an access point (DRT-1231) runs
again in a fresh session, with the wires of the nets on that pin's cell and
on the cells within 0.5 um of it removed too. Each round writes its database
before the extraction of its parasitics, which drops the router's patches.

Slew and capacitance are repaired with 10 % of margin. In the leakage-recovery
ECO the same sessions give slews equal to sign-off's to 0.01 ps (319.76 ps at
the worst pin of R13's ECO database in both), so the 10 % needs no further
guard. Every pin on a net of a swapped cell, inputs included, must stay at or
under 288 ps at both corners, and the worst capacitance of the design must
stay 10 % inside its limit. A swap that breaks either is backed out, as one
that breaks a timing guard is. The setup guard of 5 ps covers the port
reference registers, which sign-off picks in each corner's session of its own.

Second-pass check ECO
=====================

Release 1.1 built the second-pass check as an all-layer ECO on the
leakage-recovery ECO database of release 1.0.1, because that block had no
spare cells, and it is rebuilt from its own commit, d1307c6. Release 1.0.1 is
rebuilt from commit aca9795, forms no signature and always returns bit 31 of
its results as 0. Release 2.0 is a new base-layer revision that has the check
in its RTL and the spare cells of section Spare cells, and the flow builds it
from synthesis on.

Verification
============

The bit-exact reference model (``model/alcor_smp_model.py``) computes the
scaled beats and results of any stream from this document. It generates the
test cases, and the self-checking testbench compares every ``sl_`` beat and
every result with them. The testbench runs are listed below.

================  ===============================================================
Run               Content
================  ===============================================================
workload          conflict-free 131,072-token bonus row, measures row_cycles
typical           131,072-token row with logits of standard deviation 2
multirow          requests of 1 to 8 rows, V not a multiple of 16, penalty mask,
                  PASS_ERR from the first of four rows
conflicts         heavy bank conflicts, five-cycle east latency asserted
caps              p = 1.0 without top-k, k above 512, equal tokens, overflow bin
reject            rejected draft followed by rows of very different maxima,
                  PASS_ERR after a rejection followed by a clean request
buffer_reuse      back-to-back requests with ``res_ready`` held low, zero seed,
                  PASS_ERR in the middle one of three held requests
backpressure      random ``sl_ready`` and ``res_ready``, a long east stall
errors            descriptor and stream errors, top_p above 1.0, padding lanes,
                  one changed token in every lane, PASS_ERR with the other
                  errors, differences that are never flagged
apb               register access, TOPK_DEFAULT, ENABLE, error responses, STATUS,
                  clean stops with ENABLE cleared after beat 0, 1, 2 or 3
core_reset        core reset in mid-traffic, transfers in the first ready cycle
apb_reset         APB reset in mid-traffic, access in the first cycle after it
================  ===============================================================

The cases of the second-pass check join these runs, because the bench has at
most twelve runs. Each is built as a clean request whose second passes are
then changed, and the model gives its expected result. They are listed below by run
and descriptor tag.

============  ============  ==================================================
Run           Tags          Case
============  ============  ==================================================
errors        0xA0 to 0xBF  one-row requests, one token changed in lane i of
                            the first beat (even tags) or the last beat (odd
                            tags), i = (tag - 0xA0) / 2, PASS_ERR
errors        0xC4 to 0xC7  padding lanes, ``lg_pmask`` under equal factors,
                            values that saturate or round to the same code,
                            and finite logits under the zero factors of
                            ``desc_last`` on beat 0, no PASS_ERR
errors        0xC0          both passes of row 1 one beat late with the same
                            beats, STREAM_ERR alone
errors        0xC1          a token of row 0 changed, both passes of row 1 one
                            beat early, PASS_ERR and STREAM_ERR
errors        0xC2, 0xC3    a token changed, with ``desc_last`` on beat 2 or on
                            beat 4, PASS_ERR and DESC_ERR with the factors
                            received
errors        0xC8          +infinity at token 20 of the second pass under the
                            zero factors of ``desc_last`` on beat 0, PASS_ERR
                            and DESC_ERR
errors        0xC9          the second pass alone one beat late on a beat of
                            +100.0, PASS_ERR and STREAM_ERR
errors        0xCA, 0xCB    the partial last beat exchanged with beat 0, no
                            PASS_ERR for 0xCA and PASS_ERR for 0xCB
multirow      0x17          four rows, a token of row 0 changed, PASS_ERR
reject        0x42, 0x43    rejection at row 0 and the last token of the last
                            row changed, PASS_ERR, then a clean request
buffer_reuse  0x51          the middle one of three requests held behind
                            ``res_ready``, one token moved up, PASS_ERR
============  ============  ==================================================

The existing cases of the errors run keep their stimulus. Three of them have
second passes of another length than their first, and with the check their
expected results gain PASS_ERR. They are listed below together with the four
cases at the limits of the check, each with the result that release 1.0.1
gives for the same stimulus. Every other expected result is that of release
1.0.1, except that of request 0x51 of the buffer_reuse run, whose second pass
now differs (0x1510006A becomes 0x9510006B).

====  ===============================  ====================================  ==========  ==========
Tag   Case                             Signature comparison                  1.0.1       1.1, 2.0
====  ===============================  ====================================  ==========  ==========
0xE2  first pass ends one beat early   the second pass has one more beat,    0x5E2000BD  0xDE2000BD
                                       with the valid tokens 496 to 499
0xE3  first pass ends one beat late    the extra beat has no valid token     0x4E300076  0xCE300076
      on a beat of +100.0              but takes a step, mulx(S) against S
0xEA  second pass of the bonus row     one beat of 16 values of -100.0,      0x5EA20000  0xDEA20000
      ends on its first beat           signature 0, against 32 beats
0xC8  +infinity at token 20 under the  0x8000 against 0x0000 in beat 1,      0x3C800003  0xBC800003
      zero factors                     signatures 0x00000000 and 0x01000000
0xC9  second pass alone one beat late  the extra beat has no valid token     0x5C900024  0xDC900024
      on a beat of +100.0              but takes a step, 0xE84FA28C against
                                       mulx of it, 0xD45E58AF
0xCA  beats 0 and 1 exchanged, 2^-7    token 12 moves into the padding, so   0x1CA00001  0x1CA00001
      at token 16                      both signatures are 0x00000004
0xCB  beats 0 and 1 exchanged, 3/256   equal F in both beats, but the        0x1CB00001  0x9CB00001
      at token 16                      signatures are 0x00000005 and
                                       0x00000006
====  ===============================  ====================================  ==========  ==========

Faults
------

Seven faults stand in ``tb/faults/``, six of the second-pass check and one of
the clean stop, each a patch against ``rtl/``. Sign-off's faults check plants each in a copy of the
project, where the bench run named below must fail, and each entry of the
sign-off configuration names the case files of ``tests/cases/`` that it
needs. The faults are listed below.

==================================  ==============================================  ==============
Patch                               Fault                                           Run that fails
==================================  ==============================================  ==============
``flag_last_row``                   PASS_ERR taken from the request's last row      multirow
                                    only
``lane_left_out``                   lane 15 left out of the signature               errors
``flag_cleared_early``              the row's flag cleared one cycle before the     errors
                                    sampler takes it
``first_signature_not_held``        the first pass's signature not held through     workload
                                    the second pass
``flag_leaks``                      the flag never cleared at a request's first     reject
                                    row, so it leaks into the next requests
``flag_cleared_while_held``         the flag cleared when the result is offered,    buffer_reuse
                                    so a result behind a held one loses it
``enable_every_beat``               ENABLE gating every descriptor beat, so a stop  apb
                                    inside a descriptor never ends
==================================  ==============================================  ==============

Mutants
-------

Sign-off's mutant check catches 28 of the 30 mutants of its draw and 18 of the
20 in control logic. The four survivors change nothing that the ports show
under the interface specification, for the reasons below.

==============================  ==========================================================
Mutant                          Why no port shows it
==============================  ==========================================================
``smp_cdc.sv:103``,             The core's wait after its reset falls from 64 to 48 cycles,
``status_wait`` reset to 16     so STATUS can show the restarted counts 16 cycles earlier,
                                which the interface specification allows. At the slowest
                                ``apb_pclk`` (1/20 of ``clk``) the APB side still captures
                                a request cut off by the reset within two ``apb_pclk``
                                periods, before the core loads its next word.
``smp_cand_ram.sv:16``, clock   Candidate macro 0 writes and reads at the falling edge with
of candidate macro 0 inverted   the address, data and enable registered on the rising edge.
                                The sampler reads every second cycle with ``ce_in`` low in
                                between and no write meets a walk, so every word written
                                and read is unchanged.
``smp_cand.sv:91``,             The draft flag follows the row context in every cycle but
``draft_enable`` loaded in      the start cycle. The context changes only when a row moves
every cycle but the start       to the candidate side, after the previous row has gone to
                                the sampler, and the flag is read only while the row's
                                entries are written, so it holds the start value.
``smp_bank.sv:96``,             One bank writes zero into one bin during each core reset
``clear_q`` of one bank         and the cycle after. The bank clear after every core reset
reset to 1                      writes zero into all 128 words before any update or scan
                                read, and the idle flag is read only after a first pass.
==============================  ==========================================================

A port monitor outside the repository logged every port of all twelve runs,
with six more stimulus seeds, and the traces were the same cycle for cycle
with each survivor planted by hand as without it. That monitor is not part of
the project's checks.

RTL comparison
--------------

``make logic-check`` runs sign-off's logic checks (design, bench, gate-level
simulation, equivalence, RTL comparison and structure) on the synthesised
netlist, in a database without layout, before the floorplan. Synthesis merges
the register ``u_scan.u_weight.eo_q[22]`` into ``eo_q[21]``, because bits 22
and 21 of the EO table are equal in all 64 entries, so the two registers have
the same next state. In run R19 the RTL comparison found ``eo_q[22]``
unpaired and failed the 25 registers whose next state reads it
(``part_q[142]`` to ``part_q[166]`` of the same unit). The register is listed
under ``[[retimed]]`` in the block's sign-off configuration, with that reason,
and the comparison then passed (7 of 7 items). It is not a full proof, because
857 of its 44,367 compare points rest on 20,000 random cycles.

The read of the written RTL by Yosys's own Verilog parser fails at line 185
of ``rtl/smp_weight.sv``, a function that returns a sum of concatenations, in
every run of the comparison, also in the passing run of release 1.0.1. That
read did not make the comparison fail.
