Kingcup-CLU interface
=====================

Kingcup-CLU takes calorimeter hit words on its west link, assigns every hit to
one of the 16 cluster slots of its detector region, and returns an assignment
word for each hit on the east edge exactly 28 cycles later. It sums energy and
energy-weighted cell position per region and slot over an event, and streams
the touched clusters of each finished event on a second east port. This
document gives everything that is seen at the ports, at cycle level, so that a
testbench or a reference model can be written from it alone.

All numbers are decimal unless written as Verilog literals. Bit ``[n]`` of a
word is bit n counted from the least significant bit. "Cycle t" is the clock
cycle whose rising edge samples the value, so an input driven in cycle t is
taken at rising edge t, and an output in cycle t is the value that the receiver
samples at rising edge t.

Ports
-----

There is one clock, ``clk``, at 891 ps in functional mode. Every input is
sampled and every output is driven on its rising edge.

=============  =====  =====  ==================================================
port           dir    width  use
=============  =====  =====  ==================================================
``clk``        in     1      clock
``rst_n``      in     1      synchronous reset, active low
``hit_valid``  in     1      a word is on the link in this cycle
``hit_type``   in     2      word type, see below
``hit_data``   in     64     word payload
``asg_valid``  out    1      an assignment word is on ``asg_data``
``asg_data``   out    64     assignment word, zero when ``asg_valid`` is low
``clu_valid``  out    1      a cluster word is on ``clu_data``
``clu_data``   out    72     cluster word, zero when ``clu_valid`` is low
``scan_en``    in     1      scan shift enable, held low in functional mode
``scan_in``    in     8      scan chain inputs
``scan_out``   out    8      scan chain outputs
=============  =====  =====  ==================================================

The link has no backpressure. ``hit_type`` and ``hit_data`` are ignored in a
cycle where ``hit_valid`` is low. The outputs have no ready signal either.

Word types
----------

=======  ==================  ===============================================
type     name                meaning
=======  ==================  ===============================================
0        hit                 a hit of the current event
1        last hit            a hit, and the end of the current event
2        configuration       a configuration word
3        event end           the end of the current event, without a hit
=======  ==================  ===============================================

Hit word
~~~~~~~~

============  =========  ===============================================
bits          field      format
============  =========  ===============================================
``[7:0]``     f0         feature 0, signed 8 bits
``[15:8]``    f1         feature 1, signed 8 bits
``[23:16]``   f2         feature 2, signed 8 bits
``[31:24]``   f3         feature 3, signed 8 bits
``[47:32]``   energy     unsigned 16 bits
``[51:48]``   region     detector region 0 to 15
``[57:52]``   x          cell x, unsigned 6 bits
``[63:58]``   y          cell y, unsigned 6 bits
============  =========  ===============================================

Configuration word
~~~~~~~~~~~~~~~~~~

============  =========  ===============================================
bits          field      meaning
============  =========  ===============================================
``[31:0]``    data       32 data bits
``[37:32]``   address    memory word address, or region number in ``[35:32]``
``[40:38]``   lane       lane 0 to 7 of a 256-bit memory word
``[42:41]``   target     0 query memory, 1 weight memory, 2 region registers,
                         3 link-error clear (see "Link-error flag")
``[63:43]``   unused     ignored
============  =========  ===============================================

The payload of an event-end word (type 3) is ignored.

Link timing
-----------

At most one word may arrive every 4 cycles. A word is *accepted* when it is the
first word after reset or when it arrives at least 4 cycles after the previous
accepted word. A word that arrives sooner is *dropped*. A dropped word loses its
payload only:

* a dropped hit (type 0 or 1) gives no assignment word, is not accumulated and
  does not count as a hit of its event;
* a dropped type 1 or type 3 word still ends the current event;
* a dropped configuration word writes nothing, and it cancels the memory words
  that are being collected for both memories (see "Lane collection");
* every drop sets the link-error flag.

The spacing is always counted from the previous *accepted* word, so a word 4
cycles after a dropped word and 5 after the accepted word before it is
accepted.

Events
------

An event is the sequence of words between two event ends. The event ends with
a type 1 or type 3 word, accepted or dropped. Events are numbered by an 8-bit
counter that starts at 0 after reset and counts event ends, wrapping at 256.
A hit belongs to the event whose number the counter holds when the hit
arrives. A type 1 hit belongs to the event that it ends.

The hit index counts the accepted hits of an event from 0 in arrival order. It
is 7 bits wide and wraps at 128, which a link that keeps to 504-cycle events
never reaches (126 hits at most).

Each event occupies a frame of 504 cycles, that is 126 slots of 4 cycles, and
its end word always takes the frame's last slot. The end word is a type 1 hit
when the frame has a hit in that slot, and a type 3 word otherwise. A hit in
an earlier slot is type 0, even when it is the last hit of a short event.
Event ends are then at least 504 cycles apart, and no stream is ever cut. For example, an event with a
single hit in the first slot of its frame sends that hit as type 0 and a
type 3 word 500 cycles later.

A sender that marks an earlier hit as type 1 ends the event early, and the
next event end can then come while the previous event's clusters are still
being streamed. That end cuts the stream (see "Cluster stream"), so clusters
are lost and the link-error flag is set.

Configuration
-------------

Region registers
~~~~~~~~~~~~~~~~

Each of the 16 regions has these fields, written together by one configuration
word with target 2. The region number is address bits ``[35:32]``, and the lane
and address bits ``[37:36]`` are ignored.

============  ================  ======================================
data bits     field             use
============  ================  ======================================
``[3:0]``     embed shift       s_e, 0 to 15
``[7:4]``     key shift         s_k, 0 to 15
``[11:8]``    score shift       s_s, 0 to 15
``[15:12]``   output shift      s_o, 0 to 15
``[23:16]``   threshold         unsigned 8 bits
``[31:24]``   unused            ignored
============  ================  ======================================

Every field of every region is zero after reset.

Memories
~~~~~~~~

Both memories have 64 words of 256 bits. Byte n of a word is bits
``[8n+7:8n]``, halfword n is bits ``[16n+15:16n]``. All entries are signed.

The weight memory holds four words per region, at address ``4 * region + k``:

===  ====================================================================
k    contents
===  ====================================================================
0    embedding weights: byte ``4i + j`` is W_e[i][j], i = 0..7, j = 0..3
1    key weights, rows 0 to 3: byte ``8i + j`` is W_k[i][j], j = 0..7
2    key weights, rows 4 to 7: byte ``8(i - 4) + j`` is W_k[i][j]
3    biases: halfword n is b_e[n] for n = 0..7, and b_k[n - 8] for n = 8..15
===  ====================================================================

The query memory holds four words per region, one for each dimension pair p,
at address ``4 * region + p``. Byte ``2q + r`` is Q[q][2p + r], the query of
slot q (0 to 15) in dimension 2p + r.

Memory contents are not defined after power-up and are kept through reset.

Lane collection
~~~~~~~~~~~~~~~

A 256-bit memory word is written by eight configuration words, one for each
lane. Lane L carries bits ``[32L+31:32L]``. Each memory collects its own lanes
and keeps a mask of the lanes 0 to 6 received since its last lane 7. A lane 7
word writes the collected word to the address that the lane 7 word carries,
but only when all of lanes 0 to 6 are in the mask. A lane 7 word clears the
mask whether it writes or not. A lane that arrives twice before lane 7 replaces
the earlier data. The addresses of lanes 0 to 6 are ignored.

A dropped configuration word clears the masks of both memories, so the memory
word that it belonged to is not written. Reset clears both masks.

Order
~~~~~

Words take effect in arrival order. A hit uses exactly the configuration
written by the accepted words that arrived before it, and none written by
words that arrive after it, whatever the target. Configuration words may be
mixed with hits at the normal spacing. The link-error flag is the one
exception: a clear word also removes the cut part from the assignment words
of earlier hits, as given under "Link-error flag".

The output shift of a region is applied when the clusters of an event are
streamed. An event's cluster words use the output shifts written by the words
that arrived before the word that ended the event, and none written after it.

Hit processing
--------------

All arithmetic is exact integer arithmetic. ``rne(v, s)`` is v divided by 2^s,
rounded to the nearest integer with ties to even: with ``q = floor(v / 2^s)``
and ``r = v - q * 2^s``, the result is q + 1 when ``r > 2^(s-1)``, or when
``r = 2^(s-1)`` and q is odd, and q otherwise. ``rne(v, 0)`` is v.
``sat(v, lo, hi)`` limits v to the range lo to hi.

For a hit with features f0 to f3 in region g, with the weights and queries of
region g and its shifts s_e, s_k, s_s and threshold T:

1. Embedding, for i = 0..7:
   ``a_i = b_e[i] + sum over j = 0..3 of W_e[i][j] * f_j``, and
   ``e_i = min(rne(max(a_i, 0), s_e), 127)``.
2. Key, for i = 0..7:
   ``c_i = b_k[i] + sum over j = 0..7 of W_k[i][j] * e_j``, and
   ``k_i = sat(rne(c_i, s_k), -128, 127)``.
3. Scores, for slot q = 0..15:
   ``u_q = sum over d = 0..7 of Q[q][d] * k_d``, and
   ``s_q = sat(rne(u_q, s_s), -128, 127)``.
4. Winner: ``m`` is the largest s_q, and the winning slot w is the lowest q with
   ``s_q = m``.
5. Confidence: ``d_q = min(m - s_q, 63)``, ``x_q = EXP[d_q]``,
   ``S = sum of x_q`` (at most 4080), and the confidence is ``RECIP[S >> 6]``.
6. The hit is *under threshold* when its confidence is less than T.

The two tables have 64 entries of 8 bits:

* ``EXP[d] = floor(255 * 2^(-d/8) + 0.5)``, so EXP[0] is 255 and EXP[63] is 1;
* ``RECIP[i] = min(255, floor(65280 / (64i + 32) + 0.5))``, which is the
  winner's share 255 / S in 8-bit fixed point, limited to 255.

Assignment word
---------------

Every accepted hit gives one assignment word exactly 28 cycles after the cycle
in which it arrived: a hit in cycle t gives ``asg_valid`` high in cycle t + 28.
No other word gives an assignment word.

============  ===============  ===========================================
bits          field            value
============  ===============  ===========================================
``[15:0]``    energy           from the hit
``[21:16]``   x                from the hit
``[27:22]``   y                from the hit
``[31:28]``   region           from the hit
``[35:32]``   slot             winning slot w
``[43:36]``   confidence       8 bits
``[51:44]``   event            event number
``[58:52]``   index            hit index within the event
``[59]``      under            1 when the hit is under threshold
``[60]``      last             1 for a type 1 hit
``[61]``      link error       the sticky link-error flag, see below
``[63:62]``   zero
============  ===============  ===========================================

Link-error flag
~~~~~~~~~~~~~~~

The link-error flag tells the run control that words or clusters were lost.
It is set by drops and by cut streams, and it is cleared by a reset or by a
*clear word*, which is an accepted configuration word with target 3. The clear
word's lane, address and data bits are ignored, and it changes no lane mask or
register, so the chip can clear the flag at the start of a run without a
reset and without reloading the region registers. Assignment words can still
show the flag after a clear word, as given below. A dropped word with target 3
is handled like every other dropped configuration word: it clears no flag, it
sets the flag, and it cancels the lane collection of both memories.

The flag of an assignment word is the OR of two parts, which are decided at
different times. Let the hit arrive in cycle h, so that its assignment word is
in cycle a = h + 28, and let the clear words arrive in cycles c.

* The drop part is decided when the hit arrives. It is 1 when a word was
  dropped in a cycle before h and after both the last reset and the last
  clear word that arrived before h. Drops and clear words count in arrival
  order.
* The cut part is decided in cycle a. It is 1 when a cut stream's closing word
  was on ``clu_data`` in a cycle w before a and after the last reset, and no
  clear word arrived in a cycle c with w <= c + 1 and c + 3 <= a.

Put the other way round, a clear word in cycle c removes the cut part from the
assignment words of cycle c + 3 and later, for every closing word up to cycle
c + 1. A closing word in cycle c + 2 or later sets the cut part again from the
cycle after it. The clear word itself is an accepted word for the spacing
rule, so the words in cycles c + 1 to c + 3 are dropped and set the flag again,
and the first word that can be accepted after it arrives in cycle c + 4.

Some cases, each with one clear word in cycle c and no reset in between:

.. list-table::
   :header-rows: 1

   * - case
     - link-error flag
   * - a hit in cycle c + 4, with no drop and no cut after the clear word
     - 0
   * - a hit in cycle c + 4, after a word dropped in cycle c + 1, c + 2 or c + 3
     - 1
   * - a hit in cycle c - 4, after a word dropped in cycle c - 7 (its assignment word is in cycle c + 24)
     - 1
   * - a hit in cycle c + 4, after words dropped in cycles c - 3 to c - 1, with no cut
     - 0
   * - assignment words around the clear word when the only cause is a closing word in cycle c + 1 or earlier
     - 1 from the cycle after the closing word up to cycle c + 2, 0 from cycle c + 3
   * - assignment words around the clear word when the only cause is a closing word in cycle c + 2
     - 0 up to cycle c + 2, 1 from cycle c + 3
   * - a clear word while a stream is sent, and the stream is not cut
     - the cluster words are unchanged
   * - a clear word while a stream is sent, and a later event end cuts the stream with its closing word in cycle w
     - 1 from cycle w + 1
   * - a hit after a target-3 word that was dropped
     - 1, as after every drop
   * - a hit after a clear word that was the first word after a reset
     - 0, as without the clear word

The assignment words of hits that arrived before the clear word keep the drop
part that they found on arrival, while their cut part follows the clear from
cycle c + 3. A closing word comes 35 cycles after the event end that cuts its stream, so a
run control that wants a clean start sends the clear word at least 34 cycles
after the last event end of the previous run. A clear word removes every drop
and cut before it, so it goes before the run's configuration words. A loss
after the previous run's last hit is then shown by no assignment word. The
next word follows at least 4 cycles after the clear word.

Release 1.1 (the frozen design before the link-error clear) accepts a target-3
word and ignores it.

Accumulation
------------

Each cluster c = 16 * region + slot has three sums per event: energy SE,
``SX = sum of x * energy`` and ``SY = sum of y * energy``, each kept modulo
2^32. A hit that is not under threshold and whose energy field is not zero
adds to the sums of its region and winning slot in its event. Under-threshold
hits, hits with energy zero and dropped hits add nothing. A cluster is
*touched* in an event when at least one hit was added to it. Every event
starts with all clusters cleared.

The front end sends a hit from a masked calorimeter cell with energy zero, so
that its position still gets an assignment. Such a hit is handled like any
other hit in every other respect:

* its assignment word is unchanged, with its slot, confidence, under flag,
  event and index;
* it counts as an accepted hit of its event for the hit index of the hits
  after it;
* a type 1 hit with energy zero ends its event;
* an event whose only hits had energy zero touched no cluster, so it sends the
  empty word.

.. list-table::
   :header-rows: 1

   * - hits of one event to cluster c, in arrival order
     - cluster word of c
   * - energy 0, not under threshold
     - none
   * - energy 0, then energy 5, both not under threshold
     - SE = 5, sums of the second hit only
   * - energy 5, then energy 0, both not under threshold
     - SE = 5, sums of the first hit only
   * - energy with exactly one bit set (0x0001 to 0x8000), not under threshold
     - SE equals that energy, as for every nonzero energy
   * - energy 0, under threshold
     - none, as for every hit under threshold

Releases 1.1, 1.2 and 2.0 keep the earlier rule, in which a hit with energy
zero that is not under threshold touches its cluster, so its cluster word is
sent with zero sums. Release 2.1 has the rule above.

Cluster stream
--------------

When an event ends in cycle t_e, its touched clusters leave in ascending order
of c, one a cycle, starting in cycle t_e + 36. The k-th of them (k = 0, 1, ...)
is on ``clu_data`` in cycle t_e + 36 + k. The last one has the last bit set. An
event that touched no cluster sends one word in cycle t_e + 36 with the empty
and last bits set.

============  ===============  ===============================================
bits          field            value
============  ===============  ===============================================
``[7:0]``     cluster          c, that is region in ``[7:4]``, slot in ``[3:0]``
``[30:8]``    energy           ``min(SE, 2^23 - 1)``
``[48:31]``   x sum            ``sat(rne(SX, s_o), 0, 2^18 - 1)``
``[66:49]``   y sum            ``sat(rne(SY, s_o), 0, 2^18 - 1)``
``[69:67]``   event            event number bits ``[2:0]``
``[70]``      empty            1 in a word that carries no cluster
``[71]``      last             1 in the last word of the event
============  ===============  ===============================================

s_o is the output shift of the cluster's region, as given under "Order". A word
with empty set has zero in bits ``[66:0]``.

The energy field is exact for 126 hits of 16 bits. The x and y sums need
s_o of 11 or more to avoid saturation with full-scale events.

Cut stream
~~~~~~~~~~

Let the next event end come in cycle t_n, and ``g = t_n - t_e`` (at least 1).
An event with n touched clusters is streamed as follows (in release 2.1 a
cluster reached only by hits with energy zero is not touched and does not
count in n):

* n = 0: one word, empty and last, in cycle t_e + 36;
* n < g: all n words, the last with the last bit, as above;
* n >= g: the stream is cut. Clusters 0 to g - 2 are sent in cycles
  t_e + 36 to t_e + 34 + g without the last bit. Cycle t_e + 35 + g, which is
  t_n + 35, carries the closing word, with empty and last set and the cut
  event's number. The other
  clusters are discarded. The cut sets the link-error flag from the cycle
  after the closing word.

The next event's stream then starts in cycle t_n + 36 as usual. With events at
least 504 cycles apart, no stream is ever cut.

Because hits with energy zero no longer count in n, the rule can decide
whether an event ended early is cut. For example, an event with four clusters
reached by nonzero hits and two more reached only by hits with energy zero,
followed by the next event end at g = 5, has n = 4 in release 2.1 and is sent
whole, while releases 1.1 to 2.0 count n = 6, send the first four of its six
clusters in ascending order and then the closing word, and set the link-error
flag.

Reset
-----

``rst_n`` is synchronous and active low, and its minimum length is 2 cycles.
When ``rst_n`` is low in cycle r:

* the word on the link in cycle r, and in every cycle with ``rst_n`` low, is
  ignored;
* ``asg_valid`` and ``clu_valid`` are low from cycle r + 1 until new results
  arrive;
* an assignment or cluster word due in cycle r itself is still sent;
* apart from that, every word that arrived before cycle r is forgotten: it
  gives no assignment word, no accumulation and no cluster word, and a stream
  in progress sends nothing more;
* the event number, the hit index, the link-error flag, the lane masks, the
  touched state of every cluster and every region register return to zero.

The memories keep their contents. A lane 7 word writes its memory word within
20 cycles after it arrives, so a reset that starts less than 24 cycles after it
may or may not let that word be written. Which of the two happens is settled
before the first word after the reset. The run control
must leave 24 cycles between the last lane 7 word and a reset when it relies on
the memory contents afterwards.

A word in the first cycle with ``rst_n`` high
is accepted and processed normally, so the run control must reload the region
registers after a reset before it sends hits that depend on them.

Scan
----

With ``scan_en`` high the flip-flops form eight scan chains from ``scan_in`` to
``scan_out``. In the RTL ``scan_out`` is tied low, and the chains are stitched
during layout. In functional mode ``scan_out`` carries no information: the
netlist drives it from the last flip-flop of each chain, which is a register
with a reset, so it is never unknown after reset. ``scan_en`` also enables every clock gate. Scan has no function
in functional mode, where ``scan_en`` must be low.

``scan_en`` is not timed by either sign-off mode, since each holds it
constant. It may change only within 1 ns of a falling edge of the 10 ns shift
clock at the ``clk`` pin, so it settles at every scan enable and clock gate
well between two rising edges. The project's own scan enable timing check
times this window without case analysis on the routed design at the slow
and fast corners. A change right after a rising edge would reach the
flip-flops near the pin before the clock edge does, and they would capture
the wrong input.
