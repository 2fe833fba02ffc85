Mitosis-EVP specification
=========================

Mitosis-EVP is the event processor of the imaging flow cytometer. It takes one
column of four 12-bit channels per cycle from the camera deserializer, corrects
every pixel for flat field, smooths and thresholds one selected channel, labels
8-connected objects run by run, folds each run into a feature entry, and sends
each finished object east to the sort classifier as an eight-beat record. It is
one flat block on IHP SG13G2 at 136 MHz with 13 SRAM macros.

Ports and registers are specified in the interface description (Mitosis-EVP
interface), and the findings of the plan reviews are kept in the design review
(Design review).

Normal operation
----------------

After reset the block initializes its labeler tables (256 cycles) and then
raises ``pix_tready`` once software sets ``CTRL.STREAM_EN``. A line is 256
beats on ``pix_*`` (column 0 to 255, ``pix_tlast`` on column 255) followed by at
least 16 idle cycles, so a line takes at least 272 cycles. Nothing in the block
ever stalls a legal stream.

Each line passes these steps, one column per cycle:

1. ``evp_pixel_in`` counts columns and lines, checks line length and blanking,
   and tags each column with the 30-bit line number.
2. ``evp_flat_field`` corrects all four channels with per-column offset and
   gain read one column ahead from ``u_ff_coef0`` and ``u_ff_coef1``.
3. ``evp_smooth`` keeps the two previous lines of the selected channel in
   ``u_line_buf``, forms the 3x3 sum for the previous line and compares it
   with the threshold. It also delays channels 0 to 2 by one line in
   ``u_pix_delay``, so that the mask of line y-1 leaves together with the
   corrected intensities of line y-1.
4. ``evp_run_detect`` drops runs of one pixel and marks run starts and ends.
5. ``evp_labeler`` gives each run a label (continue, new or merging) with one
   look-up of the previous line's label per column, and finds the objects that
   close at the end of each segmented line.
6. ``evp_run_sums`` sums area, x, x squared, the y moments and per channel the
   intensity sum, sum of squares and peak over each run.
7. ``evp_feature_store`` folds each run (and each absorbed entry) into the
   survivor's entry in seven 256x64 macros, and reads closing entries.
8. ``evp_record_out`` converts the y moments to moments about the first line
   and sends the eight-beat record, then frees the label.

Arithmetic
----------

The reference model (model/evp_model.py) is bit-exact to these rules.

Flat field
~~~~~~~~~~

For channel k at column x, with offset ``off`` (12 bits) and gain ``g``
(16 bits, 12 fraction bits, so 0x1000 is unity)::

    c = min(4095, (max(0, p - off) * g + 2048) >> 12)

Smoothing and threshold
~~~~~~~~~~~~~~~~~~~~~~~

Let s(x, y) be the corrected pixel of the selected channel (``CTRL.SEG_CHANNEL``).
The smoothed value of line y-1 is formed while line y arrives::

    S(x, y-1) = sum over dx, dy in {-1, 0, 1} of w(dx) * w(dy) * s(x+dx, y-1+dy)
    w(-1) = 1, w(0) = 2, w(1) = 1

Columns -1 and 256 read as zero. The mask is ``S >= THRESHOLD`` (16 bits, S is
at most 65,520). The first input line after the stream is enabled (after reset,
after BIST, or after ``STREAM_EN`` was 0 in any cycle between lines) produces no segmented
line, and the line before it reads as zero, so the first segmented line is that
first input line. Segmented line y-1 carries the line number of input line
y-1. A core reset clears the line counter, the pipeline and every open object,
so objects open at a core reset are never reported.

A segmented line is known only when the next input line arrives, so an object
on the last line of a burst closes only after two more lines. Software flushes
the pipeline with two blank lines (all pixels below threshold) before it
disables the stream. Objects still open at a disable are otherwise continued
on the first segmented line after the stream is enabled again.

Runs and objects
~~~~~~~~~~~~~~~~

A run is a maximal horizontal span of set mask bits in one segmented line. Runs
of one pixel are dropped as noise, and their pixels belong to no object. An
object is an 8-connected component of the pixels of kept runs. Two runs on
adjacent lines are connected when the column span of one, widened by one
column on both sides, overlaps the span of the other.

Features
~~~~~~~~

For an object with pixels (x, y), first line f (its top line, modulo 2^30) and
corrected intensities v0 to v2 of channels 0 to 2 at the same pixel:

=============== ===== ===============================================
field           bits  value
=============== ===== ===============================================
area            14    number of pixels
x_min, x_max    8, 8  column bounds
first_line      30    f modulo 2^30
height_m1       8     (last line - f) modulo 256
sum_x           22    sum of x
sum_x2          30    sum of x^2
sum_y           30    sum of (y - f)
sum_y2          30    sum of (y - f)^2
sum_xy          30    sum of x * (y - f)
sum_k           26    sum of v_k, k = 0, 1, 2
sumsq_k         38    sum of v_k^2
peak_k          12    largest v_k
=============== ===== ===============================================

The widths hold every object of at most 16,383 pixels and 256 lines. A larger
object sets the overflow flag, and its other fields are then undefined.

Only channels 0 to 2 carry intensity moments (``MOMENT_CHANNELS`` = 3, see
`Sizing`_). Channel 3 is corrected and can be segmented, but it has no
features.

Record
~~~~~~

A record is eight 64-bit beats, beat 0 first, ``rec_tlast`` on beat 7. No beat
of a normal record is all ones: beats 0 to 3 and 7 have zero top bits, and the
26-bit intensity sum of beats 4 to 6 is at most 16,383 x 4,095, below 2^26 - 1.
An all-ones beat is therefore a filler beat (`Resets`_).

==== =========================================================================
beat fields (bit ranges)
==== =========================================================================
0    area [13:0], x_min [21:14], x_max [29:22], height_m1 [37:30],
     flags [41:38]: lost [38], overflow [39], dropped [40], reserved [41] (0)
1    first_line [29:0], sum_x [51:30]
2    sum_x2 [29:0], sum_y [59:30]
3    sum_y2 [29:0], sum_xy [59:30]
4    sum_0 [25:0], sumsq_0 [63:26]
5    sum_1 [25:0], sumsq_1 [63:26]
6    sum_2 [25:0], sumsq_2 [63:26]
7    peak_0 [11:0], peak_1 [23:12], peak_2 [35:24]
==== =========================================================================

Unused bits are 0. Flags:

* lost: a run of the object had no label (label pool empty), or touched such a
  run. The record may lack part of the object.
* overflow: the object had more than 16,383 pixels or more than 256 lines.
* dropped: a feature operation of the object was dropped because the stream
  broke the legal-stream bound (`Feature port`_).

The order of records that close in the same segmented line is free. Records of
objects that close in different lines leave in line order, with one exception.
A closing that is alone in its line goes ahead of the closings of earlier lines
that have not been handed to the feature store, so that it meets the latency
target behind any backlog (`Records and latency`_). When the link falls
behind, the closings of a line wait while an earlier batch is pending, and the
closings of the lines that wait together leave in label order. Each record
carries its first line and height, so the classifier can still place it.

Labeling
--------

The labeler works column by column on the segmented line, one column per
cycle, with these tables:

* ``u_label_mem`` (two-port 256x16): word x holds the label of column x of
  the previous segmented line. Bits [7:0] label, [8] valid (a kept run covers
  the column), [9] lost (the run had no label). Port A reads, port B writes.
* ``u_equiv_mem`` (two-port 256x16): word L holds the root that label L had at
  the end of the line in which L was absorbed, or L itself. Port A reads,
  port B writes.
* The merge table (flops, 128 entries): pairs of absorbed label and current
  root, flattened on every merge.
* Label state (flops, three bits per label): free, live, absorbed (by age),
  closing and its write-back steps, plus the seen-in-current-line bit.

Look-ahead
~~~~~~~~~~

For each column c of the previous line, ``u_label_mem`` word c is read, its
label is read in ``u_equiv_mem``, and the result passes the merge table. The
resolved label Q(c) reaches the decision stage when the current column is
c - 1, so the decision sees Q(x-1), Q(x) and Q(x+1) for current column x. Every
merge decided after a label left the merge table is forwarded into that label
in each later stage (the absorbed label is replaced by the survivor), so every
label that the decision stage sees is a live root.

``u_equiv_mem`` can see a read and a write of one address in one cycle: a
write-back of an absorbed label A that coincides with the look-up of A. The
read data is then discarded and the merge-table entry of A, which is still held
(see `Merge table`_), gives the root. An assertion in the labeler checks that
colliding read data is never used.

On ``u_label_mem`` a read and a write of one address never meet: word c is read
when the current column is c - 2 or earlier, and written when the current
column is c plus the decision latency, so the read address always leads the
write address by at least three. An assertion in the labeler checks it.

Neighbouring words
~~~~~~~~~~~~~~~~~~

The window registers take the merge of ``merge_now`` through ``forward``,
which gives a valid word the ``survivor`` when its label equals the absorbed
label ``window_right.label``. In the window that compare never decides
anything. With the decision on column x, ``window_right`` holds Q(x+1), the
absorbed label, and ``ahead_merged`` holds Q(x+2). When both are valid they
carry the same label, by the two rules below, so a valid word that enters
``window_right`` in a merge cycle already carries the absorbed label. The same
holds for ``window_centre`` (Q(x)), which moves into ``window_left``. Only the
forwarding into ``ahead_merged`` needs the compare, because
``recent_absorbed`` comes from a column further left. This is a derivation
from the RTL, not a formal proof. No formal tool was run on it.

Rule 1. Two valid words of ``u_label_mem`` in adjacent columns hold the same
label.

* Every line reaches the labeler as 256 columns on consecutive cycles, short
  and long lines included, and ``evp_run_detect`` keeps only spans of at least
  two set columns. Two kept runs are therefore at least one column apart, and
  two valid words in adjacent columns belong to one run. ``evp_run_detect``
  starts a run at column 0 and ends one at column 255, so no run crosses a
  line end.
* Every column writes ``column_word``. A run with a label sets ``run_label``
  at its first column (``start_label``, or ``pool_label`` with
  ``allocate_now``) and keeps it to its last column. Its merges absorb
  ``window_right.label``, which differs from ``run_label``, and only the run
  in progress can merge, so no run's own label is absorbed while it writes its
  words.
* A run that starts with an empty pool (``lost_now``) writes valid 0 and the
  lost bit at every column, also after ``adopt_now`` gives it a touching label,
  because ``run_words_lost`` holds for the whole run. Forwarding passes over
  such words, since it needs ``value.valid``.
* A later merge that absorbs a run's label, in the same line or in the next,
  changes the root of that label and thus of all its words alike.

Rule 2. In every cycle, a valid word in ``ahead_merged`` or in the window
carries the root of its stored label after every merge decided (``merge_now``)
before that cycle. The table gives the merges that each stage takes in, for a
word read from ``u_label_mem`` in cycle r.

===== =============================== =========================================
cycle stage                           merges taken in
===== =============================== =========================================
r+2   ``fetch_word``, read of         none (see the first item below)
      ``u_equiv_mem``
r+4   ``lookup_key`` against          up to r+2, whose entries are valid
      ``entry_key``
r+5   ``resolved``                    r+3, by ``select_key`` on a miss and by
                                      the flattened ``entry_root`` on a hit
r+6   ``ahead_merged``                r+4 or r+5, from ``recent_absorbed`` and
                                      ``recent_survivor``
r+7   ``window_right``                r+6, from ``merge_now``
===== =============================== =========================================

* ``u_equiv_mem`` word L is L while L is live, as initialization leaves it
  and the rewrite before an absorbed label is freed restores it. After the
  write-back of an absorbed L it holds ``writeback_root``, the entry's root in
  the cycle before the write, which can miss merges decided in the two cycles
  before the write. Write-backs of line k start after line k has ended, so a
  missed merge belongs to the current line, and its entry stays in the table
  until that line has ended.
* Merges are at least three cycles apart (see `Decision`_), and an assertion
  in the labeler checks two, so ``recent_valid`` needs to hold only one
  merge. Each step maps the root before a merge to the root after it, because
  the survivor is a live root. A chain, in which a survivor is absorbed later
  in the line, therefore passes through the steps in merge order, and the
  table keeps up by rewriting every ``entry_root`` equal to the absorbed label
  (``entry_match``).
* When the read of label A meets the write-back of A (``fetch_collided``),
  ``resolve_collided`` makes A the key. The entry of A is retired
  (``retire_valid``) three cycles after the write, so the look-up two cycles
  after the write still finds it and gives the root that an ordinary read
  gives. The neighbouring word, which also holds A, is read a cycle earlier or
  later and reaches the same root through the entry of A or through the
  written root. A rewrite never meets a read of its address, since no word of
  the previous line names a label that waits for its rewrite, and
  initialization ends before the first column.
* At the decisions on columns 254 and 255 ``ahead_merged`` holds the read slots
  after column 255, and at column 0 ``window_left`` holds the slot before
  column 0. No column is read in those cycles, because a line starts only after
  ``line_end`` of the line before (an assertion in the labeler), so
  ``fetch_word`` and what it becomes are invalid.

The window assertions in the labeler check in every bench run that window
labels are live roots. A temporary monitor in a copy of the labeler, run over
the 12 bench runs, found ``ahead_merged`` and ``window_right`` both valid in
54,097 cycles, never with different labels, and a valid ``ahead_merged`` with
the absorbed label in each of the 1,822 merge cycles.

Rule 1 needs the consecutive columns of a legal stream. A gap inside an input
line, which is outside the protocol, splits the runs of the segmented line
that leaves during it, so two runs can meet in adjacent columns with different
labels. We simulated a span of six columns cut into three runs of two, under a
run of two that starts on the middle one. The labeler then merged in two
consecutive cycles, which its merge-spacing assertion reports, and with the
compare in ``window_right`` removed it left the third run out of the object.

Decision
~~~~~~~~

The run label RL is a register (the left-neighbour loop). At the first column
s of a run, RL takes the first of Q(s-1), Q(s), Q(s+1) that is valid, and if a
second, different label is among them it is merged. At each later column x
of the run, a valid Q(x+1) different from RL is merged. A merge absorbs the
touching label into RL, so RL never changes inside a run once set. Kept runs
are at least two pixels long with at least one column between them, so merges
are at least three cycles apart.

If none of Q(s-1), Q(s), Q(s+1) is valid, RL takes a new label from the pool at
column s; a later touching label is then absorbed into the new label. If the
pool is empty, the run is lost: ``ERR_LOST`` counts it and its words get the
lost bit. If a later column x of the run finds a valid Q(x+1), RL takes that
label, the run's sums join that entry, and the entry carries the lost flag,
because the next line cannot connect through the lost words. Any run that
touches a lost word carries the lost flag into its own entry (or is lost
itself).

Each column of the run writes {lost, valid, RL} to ``u_label_mem``; columns
outside runs write 0.

Every merge sends an absorb operation (absorbed label, survivor) to the
feature store at once, and every run sends one run operation at its last
column: survivor label, whether the label is new, the lost flag, and whether
the run is lost. Run operations and the addends from ``evp_run_sums`` pair up
one to one, in run order.

Merge table
~~~~~~~~~~~

A merge of A into S adds the entry (A, S) and changes every entry whose root is
A to root S. A look-up of label L in the table gives the root of the entry whose
absorbed label is L, or L. Entries absorbed during line k are written back to
``u_equiv_mem`` (word A gets the entry's root at that moment) only after line k
has ended, one per free write cycle, and an entry leaves the table only after
its write-back and after every ``u_equiv_mem`` read issued before that write
has passed the table. So a label of line k's words resolves in line k+1 with
one memory read and one table look-up: the memory gives its root at the end of
line k (or the entry is still in the table), and the table gives any merge of
line k+1.

Entries of line k that are still waiting for write-back stay in the table
during line k+1 (the nested arches of design review case S2: 39 merges that all
move to one root at the end of the line). The bound: at most 84 merges a line
(each absorbs a different label of the previous line, which has at most 85), the
write port drains one entry a cycle with priority over the other writes, and
merges are three cycles apart, so at most 84 + (84 + 16) / 3 < 128 entries are
held at once. A full table would drop the merge and flag the survivor; the
bound says that never happens, and an assertion checks it.

Closure
~~~~~~~

At the end of each segmented line k (the decision stage has passed column 255
and the last operation of the line has been sent), one cycle computes for every
label::

    close[L] = live[L] and not seen_cur[L]

and seen_cur clears. seen_cur[L] is set when L is the survivor of a run, which
includes every label allocated in line k. A live label that is not seen in
line k was therefore seen in line k-1, so no seen-in-previous-line bit is
needed. The closing labels become pending, or waiting while an earlier batch
is pending, and a priority
encoder hands them one per cycle to the feature store as closing reads. A
closing label has no operation of its own in the feature queue: its last run
operation was sent during line k-1, at least 272 cycles before, and the queue
holds at most 48 cycles of work (`Feature port`_).

Pending labels are handed over in label order. When a batch is pending at a
line end, the line's closings wait, and they become pending once nothing is
pending. A line end with exactly one closing is the exception: the lone label
becomes pending at once and the pending batch is set aside (state code 110).
The set-aside batch becomes pending again before the waiting labels, so a
closing is overtaken by at most one lone closing per line. A label that was
offered to the feature store before it was set aside can still be taken.

Label pool
~~~~~~~~~~

Labels 0 to 255 are all usable. A free label is found by a pipelined priority
encoder over the free states. An absorbed label is freed at the end of the line
after the one in which it was absorbed (no word or table entry can name it
then), once its ``u_equiv_mem`` word has been rewritten to itself (a write of
the lowest priority). A closing label is freed when ``evp_record_out`` has sent
its last beat.

The pool holds the previous line's labels (85 at most), the current line's
(85), absorbed labels of the last two lines, and the closing backlog. With
two-pixel runs the first three shares add to at most 255 minus the absorbed
labels, since every absorbed label was a live label of one of the two lines.
A stalled record link backs up into the pending-close vector and then the
pool, and runs are then lost and flagged.

Feature port
------------

Entry layout
~~~~~~~~~~~~

The entry is seven 64-bit words, one in each of ``u_feat0`` to ``u_feat6``,
all at the label's address. No field crosses a word, so each
``evp_feature_slice`` works on its own word.

==== ========================================================================
word fields (bit ranges)
==== ========================================================================
0    first_line [29:0], sum_x [51:30], peak_2 [63:52]
1    sum_x2 [29:0], sum_y [59:30] (modulo 2^30, y absolute), flags [63:60]
2    sum_y2 [29:0], sum_xy [59:30] (modulo 2^30, y absolute)
3    area [13:0], x_min [21:14], x_max [29:22], last_line [37:30] (modulo
     256), peak_0 [49:38], peak_1 [61:50]
4    sum_0 [25:0], sumsq_0 [63:26]
5    sum_1 [25:0], sumsq_1 [63:26]
6    sum_2 [25:0], sumsq_2 [63:26]
==== ========================================================================

The entry keeps y moments about line 0 modulo 2^30. Every polynomial moment is
exact in modular arithmetic as long as its object-relative value fits in 30
bits, so the record output converts them at emission::

    sum_y(rel)  = sum_y - area * f
    sum_y2(rel) = sum_y2 - 2 * f * sum_y + area * f^2
    sum_xy(rel) = sum_xy - f * sum_x            (all modulo 2^30)

Merging two entries adds the sums (area saturates at 16,383 and sets
overflow), takes min and max of the x bounds, max of the peaks, OR of the
flags, the older first line by age ((current line - first line) modulo 2^30,
the larger age wins), and the newer last line by age modulo 256. A run update
is the merge with the run's own entry (first line and last line are the run's
line). Overflow is also set when the age of the first line exceeds 255.

Operations
~~~~~~~~~~

The feature store queues absorb and run operations in order, and serves
closing reads ahead of them.

=================== ============================== ================
operation           port cycles                    when
=================== ============================== ================
run, new label      write                          1
run, continue       read, write                    2
absorb              read of the absorbed entry     1
closing             read                           1
=================== ============================== ================

An absorb that comes before the run operation of the same survivor folds into
that run's update, so a run that absorbs k labels costs k + 2 cycles (k + 1 with
a new label). A read is issued at edge E1, DOUT is registered at E2, the merge
runs from E2 to E3 and the write is at E3. The port cycle between a read and its
write takes the next operation's read. If that read names the entry in flight,
its data comes from the merge result by bypass, not from DOUT.

Legal stream and queue
~~~~~~~~~~~~~~~~~~~~~~

Port demand is counted in port cycles as in the table above, at the time the
labeler sends each operation, plus one cycle per closing read at the end of
each segmented line. The stream is legal when the demand of every window of w
cycles is at most w + 48, and of every line at most 272. The backlog of a legal
stream is at most 48 port cycles, so no operation waits longer. Kept runs end
at most once every three cycles and merges come at most once every three
cycles, so 48 cycles of backlog hold at most 32 operations and 16 run addends.
The queue holds exactly that: 32 operations and 16 addends.

Beyond the bound an operation that finds the queue full is dropped, the
survivor's dropped flag is set in a 256-bit vector that travels with merges
and is ORed into the record, and ``ERR_DROP`` counts it. Other objects are not
affected.

Reach of the drop path
~~~~~~~~~~~~~~~~~~~~~~

The bound above counts each line's closings at the end of the line. The RTL
paces every source of port demand more tightly than that, and we derived from
the RTL that no stream which keeps the pixel protocol can fill either queue,
whatever its pixels, coefficients, threshold, register settings and
``rec_tready`` stalls. This is a derivation by hand, not a formal proof. It
rests on these limits:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - source
     - limit
     - RTL
   * - run operation
     - At most one every 3 cycles, since kept runs are at least two columns
       long with a column between them. It reaches the store 11 cycles after
       the run's last column leaves run detection, and its addend 9 cycles
       before it.
     - ``evp_run_detect`` kept, ``evp_labeler`` run_op_pending,
       ``evp_run_sums`` end_late and ad_valid
   * - absorb
     - At most one every 3 cycles, never in the cycle of a run operation. The
       absorbed label is the window's right neighbour, which is always the
       first column of a stretch of valid words of the previous line, and
       those stretches are also at least two wide and one apart (the words of
       a lost run are invalid).
     - ``evp_labeler`` merge_now, window_right, column_word
   * - lost run
     - No queued operation and no absorb. Its discarded addend is skipped in
       one cycle, which may hold up a run operation at the head.
     - ``evp_feature_store`` addend_skip, addend_ready
   * - line timing
     - A line's operations arrive during its 256 columns, and none in the
       16 or more idle cycles between lines. Short and long lines keep the
       columns on consecutive cycles, since the rest of a short line is filled
       and the excess of a long one discarded.
     - ``evp_pixel_in`` states FILL, DISCARD and BLANK
   * - closing read
     - Started only when the entry register is free, and the record output
       takes an entry only with its beat buffer empty, 8 cycles after the
       previous take. Closing reads are at least 8 cycles apart, except the
       first two after the record output was idle, which can be 6 apart, so
       at most (n + 10) / 8 fall in n cycles. ``rec_tready`` low only stops
       them. The pending-close vector hands labels over faster than that.
     - ``evp_feature_store`` entry_busy, take_close, ``evp_record_out`` move,
       primed, buffer_full

We cost a continuing run 2 port cycles, an absorb 1, a new run 1 (2 when its
absorb was served before the run operation arrived, which leaves a slot with
only the merge) and a lost run 1 (the skip). Operations then ask for at most
w + 1 port cycles in any w cycles. While an operation is queued, every port slot
carries queued work, the write that port_reserved keeps two edges after a read,
or a closing read, because an addend always arrives before its operation.

A busy stretch begins when an operation arrives at an empty queue. Closing
reads take at most (n + 10) / 8 of its first n slots, and the other slots go to
operations that arrived in it or to at most one write left from before it. An
operation that arrives c cycles after the first operation of its line, in a
stretch that began in that line, is therefore planned within c / 7 + 5 cycles.
That is at most 34 cycles for a run that ends by column 207, and 41 at the end
of a line. A stretch that began in the line before gives shorter waits,
because the idle cycles bring no operations and two consecutive lines cannot
both be dense over the same columns. Over columns that both cover they cost at
most 5/3 of a port cycle a column, and a few cycles at the ends, since every
absorb removes a root that was on the line before them or was made by a new
run, which costs a cycle less than a continuing run.

An addend is held from the cycle after it arrives until three cycles after its
run operation is planned (d2_pop, addend_used). For an arriving addend to find
16 held, the oldest of them must still be held when a run at least 48 columns
later ends. Its run then ended by column 207, and its operation must wait at
least 36 cycles against the 34 derived above. For an arriving operation to find
32 queued, the oldest must wait at least 47 cycles against 41. At most 15
addends are therefore held when one arrives (16 at once), and at most 24
operations are queued when one arrives (25 at once). With the present queue
sizes no stream that keeps the protocol reaches the drop path.

The argument needs a line's columns on consecutive cycles. A gap inside a line,
which is outside the protocol, spreads a line over more cycles at the same
density. We measured both cases in scratch simulations with a temporary monitor
in ``evp_feature_store``, which is not part of the repository:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stream
     - operations queued
     - addends held
     - longest wait
   * - stress phase of the stream_errors run (closings of a stalled record
       link read while a zipper joins 85 bars)
     - 22
     - 15, 14 when one arrived
     - 38 cycles, run ending at column 251
   * - two full-width lines split by one-cycle gaps into two-column pieces,
       the second (127 runs and 126 absorbs in about 384 cycles) merging the
       pieces of the first, with 85 closings released from a stalled record
       link
     - 27
     - 16 when one arrived, five run operations dropped
     - 46 cycles

The dropped flags are therefore reached only through a line whose content the
interface description leaves undefined (Mitosis-EVP interface, Pixel stream).
The stream_errors run sends two such pairs of lines while closings of a stalled
record link are read. It does not compare the records of the objects on them,
but every other record must be exact and carry no flag, among them a later new
object that takes the label of the second merged object, and the legal segment
after them must count no drop.

Records and latency
-------------------

Latency is counted from the cycle of the last beat of input line L+2, where L
is the object's last line, to the cycle of the record's last beat, when no
other object closes in that line and ``rec_tready`` is high.

==================================== ======
step                                 cycles
==================================== ======
flat field, smoothing, run detection 12
labeler to the closing hand-over     12
records handed over before it        24
wait at the feature port             2
entry read, conversion, first beat   12
eight beats                          8
total                                70
==================================== ======

A lone closing goes ahead of every closing of an earlier line that is still
pending, so only records already past the hand-over leave before it: at most
three (the record being sent, the entry waiting for the beat buffer and the
label already offered to the feature store), 8 cycles each. A closing read goes
ahead of queued operations and waits only for a write that the port has
already reserved. The budget of 96 leaves 26 cycles. The latency run measures
the figure with a merge burst beside the closing object and with 85 closings
still waiting from two lines earlier: 58 cycles, against 42 for the same object
with no backlog (bench of commit 719cccd).

Records leave at most one every 8 cycles. With ``rec_tready`` low the closing
labels wait in the pending-close vector, and when the pool runs out new runs
are lost (flagged, never silently wrong).

Clocks and resets
-----------------

``core_clk`` (136 MHz, 7.353 ns) enters on the south edge, passes the scan
clock mux ``evp_clock_mux`` (``test_mode`` selects ``scan_clk``) and drives one
tree. ``ctl_clk`` (68 MHz) is core_clk through ``evp_clock_gate``, enabled
directly by the port ``ctl_clk_en``. The chip's clock generator drives
``ctl_clk_en`` high in the core cycle before each ctl_clk rising edge, as for its
own gate for the AXI4-Lite master, so both ctl_clk edges rise on the same
core_clk edge. A register on the enable would put ctl_clk one core cycle behind
the master and leave 0.5 ns for a 6.6 ns input. Paths between the two clocks
are synchronous and timed in full. In shift mode every flop and macro runs on
``scan_clk`` and the gate's test enable is ``scan_en``.

Resets
~~~~~~

``core_rst_n`` and ``ctl_rst_n`` are asserted and released through
``evp_reset_sync`` in their own clock (two flops), so both edges of the
internal reset fall on a clock edge and every macro input changes cleanly.
``test_mode`` bypasses the synchronizers.

============ ========================== =====================================
reset        minimum length             effect
============ ========================== =====================================
core_rst_n   4 core_clk cycles, 8 at    Clears the core pipeline, labeler,
             power-up                   pool and feature queue, and starts
                                        the 256-cycle table initialization.
                                        ``pix_tready`` stays low until it
                                        ends. Coefficient and feature memory
                                        contents are kept.
ctl_rst_n    4 ctl_clk cycles           Clears the registers and counters of
                                        the control domain, so the stream is
                                        disabled at the next line boundary.
                                        AXI4-Lite ready and valid outputs
                                        are low while it lasts.
============ ========================== =====================================

The rules at the ports:

* No port accepts a transfer while the logic behind it is in reset. During a
  core reset ``pix_tready`` is low, and a coefficient access that starts then
  ends with SLVERR. A coefficient read ends with SLVERR when a core reset comes
  before the core has acknowledged it, and OKAY with the right word when the
  acknowledge came first. A coefficient write already under way is completed
  and answered OKAY, because the coefficient handshake runs on the control
  reset. During a control reset every AXI4-Lite ready is low.
* ``ctl_clk_en`` must keep pulsing while either reset is held. The control
  reset reaches its logic only on ctl_clk edges, and a coefficient read that
  waits through a core reset inside a pause of ``ctl_clk_en`` ends OKAY with 0
  in place of SLVERR.
* A core reset during a record does not leave a short packet. The record
  output stage finishes the open record with filler beats, each all ones,
  ``rec_tlast`` on the eighth beat, and is reset only after that.
  The classifier drops a record that has any filler beat. When both resets
  are asserted together (as at power-up, when the classifier is reset too), the
  record stage is reset at once, because its open-record state cannot be
  trusted then. That reset passes the control synchronizer, the release flop
  and the record synchronizer, so ``rec_tvalid`` and ``rec_tlast`` are known
  and low from the seventh core_clk edge. At power-up ``core_rst_n`` must
  therefore last 8 core_clk cycles, as long as the shortest ``ctl_rst_n``.
* A control reset alone stops the stream at the next line boundary and leaves
  the core running to that point. The enable is sampled in every cycle between
  lines, so a 0 there, however short, ends the burst, and the next line starts
  a new one. Core shadow copies of the threshold and channel select change
  only at line starts.
* The first transfer after a reset ends is accepted in the first cycle in which
  the ready is high. ``pix_tready`` rises after initialization and
  ``CTRL.STREAM_EN``. With ``ctl_rst_n`` first high at ctl_clk edge R+1, the
  AXI4-Lite readies are high from edge R+3, and a request that waited through
  the reset is taken at edge R+4.

Memory BIST
-----------

``evp_mbist`` runs March C- over all 13 macros (both ports of each two-port
macro) through their BIST ports. Each wrapper holds a collar that expands the
data background (all zeros or all ones, per element of the march), drives the
BIST pins, compares read data locally and keeps a sticky fail bit. The inject
bit of ``BIST_CTRL`` inverts the expected data of the macro that
``BIST_CTRL.INJECT_SEL`` names, so that a failing compare is seen.

A start is accepted only while ``CTRL.STREAM_EN`` is 0 and the pipeline has
drained (``STATUS.IDLE``), else the write ends with SLVERR. The collars hold
MEN and BIST_MEN low for one cycle around every change of BIST_EN, as the macro
datasheet requires. After BIST the labeler tables are initialized again before
``pix_tready`` can rise. BIST overwrites the coefficients, so software loads
them again afterwards. Objects still open at a BIST start are discarded and
never reported. A core reset stops BIST, and ``BIST_STATUS`` then reads 0. A
control reset alone does not stop it.

Registers and counters
----------------------

``evp_regs`` serves AXI4-Lite on ctl_clk with one access engine. A write is
taken at the ctl_clk edge at which the engine is idle and holds both the
address and the data of the write, with no write response waiting; a read is
taken likewise when no write is ready. Writes that act in the core (counter
clears, the ``LINE_COUNT`` load and the BIST start) pass as a request and a
4-bit command to flops on core_clk, which acknowledge it. The counters run on
core_clk, because core events can fall between ctl_clk edges, and keep the
control reset.

=============================== ======= =================================
command                         code    written by
=============================== ======= =================================
clear counter 0 to 5            0 to 5  ``ERR_SHORT`` to ``REC_COUNT``
``LINE_COUNT`` load             6       ``LINE_COUNT``
BIST start                      7       ``BIST_CTRL`` with START
clear ``ERR_GAP`` (counter 6)   14      ``ERR_GAP`` (release 1.2 on)
=============================== ======= =================================

Release 1.1 has a 3-bit command in which counter 6 would decode as the
``LINE_COUNT`` load, so a clear of ``ERR_GAP`` would reload the line counter
mid-stream and a ``LINE_COUNT`` write would clear ``ERR_GAP``. Release 1.2 adds
bit 3 in a register of its own beside the access engine, and every decode
compares all four bits. Every write that the engine takes in IDLE loads bit 3,
with 1 only for a write to ``ERR_GAP``. The core reads the command only while a
request is open, so the loads by other writes change nothing.

The timing of a counter, which the bench needs to make a clear and a count
meet:

* An event is registered in the unit that finds it and counts at the next
  core_clk edge. For ``ERR_GAP``, if ``pix_tvalid`` is low at core_clk edge T
  while a line is being taken (its first beat was taken before T, and column
  255 or an early ``pix_tlast`` was not), and no earlier edge of that line saw
  it low, the counter increases at edge T + 1.
* A clear acts at the second core_clk edge after the ctl_clk edge E at which
  the engine takes the write. When the write address and data are both
  accepted at ctl_clk edge H with the engine idle, E is the next ctl_clk edge,
  so the clear acts four core_clk cycles after H.
* A clear and a count at the same edge leave the counter at 0 (interface,
  Requests that meet).
* A read returns the value held just before the ctl_clk edge at which the
  engine takes it. The counter reaches 0xFFFF and stays there until cleared.

The gap detector is part of ``evp_pixel_in``: a flag set by the first cycle of
the line state with ``pix_tvalid`` low and cleared when the line state ends,
and one register for the event. A core reset clears both and ends the line
state once its synchronizer releases it into the core, at the second core_clk
edge after ``core_rst_n`` falls. A gap sampled before that edge still counts,
so a source that drops ``pix_tvalid`` in the cycle in which it asserts the
reset has that line counted. A line cut by a core reset otherwise does not
count.

Sizing
------

The plan counted four channels with full intensity moments in eight feature
macros. The segmented line is one line behind the input (the 3x3 window), so the
intensities of that line must be delayed by one line: 256 x 36 bits for three
channels. We take the accepted figure of three moment channels, which frees one
256x64 macro for the delay (``u_pix_delay``, two columns per word, read and
written on alternate cycles), and keep the last four bits of each column in
``u_line_buf`` (24 of its 32 bits hold the two previous lines of the selected
channel). The block keeps 13 macros: two coefficient macros, the line buffer,
the two labeler tables, seven feature macros and the pixel delay.

Four moment channels would need 48 bits of delay a column and an eighth feature
word, one macro over the 13, so ``MOMENT_CHANNELS`` is fixed at 3.

Cell counts
~~~~~~~~~~~

========================= ============ ============ ============
figure                    run 001      run 002      run 003
========================= ============ ============ ============
logic cells (no buffers)  90,674       69,113       59,437
flops                     18,284       16,958       16,664
cell area before scan     1.70 mm2     1.47 mm2     1.38 mm2
placed instances          not counted  100,108      88,805
========================= ============ ============ ============

The routed design of run 006 has 104,186 instances without filler cells
(22,535 buffers, 3,343 of them hold delays, 4,475 clock buffers, 119 antenna
diodes, 16,664 flops), 2.155 mm2 of standard cells and 1.143 mm2 of macros.
On the core of run 003 (2,688 x 2,067.66 um) that is 59.3% utilization. At
56% the same cells and macros need a core of 5.889 mm2, which at 1.3:1 is
2,766.7 x 2,128.1 um (5,764 sites by 563 rows) and, with the present margins,
a die of 2,786.9 x 2,150.8 um. That outline is the one to join the limits.

The plan estimated about 31,000 placed instances. Run 013 has 105,957
instances without filler cells (the 13 macros and 105 antenna diodes
included), about 3.4 times the estimate. ``MOMENT_CHANNELS`` is already at
the lower accepted figure, so the lever that the plan names is used up. Most
of the excess is flop storage that this specification sizes: the addend
queue of 16 runs (16 x 338 bits), the 128-entry merge table and the per-label
state of the labeler (about 4,400 flops together with their pickers), and the
pipeline of four flat-field multipliers. The cell count stays within the size
bar of the locked limits: run 013's sign-off run counts 76,131 logic cells,
buffers and ties aside, against at most 93,000 (1.5 x 62,000). We record the
figure as a miss against the estimate, not as a change of the estimate.

Peak workload
-------------

The peak workload (``+test=peak_workload``) is the densest legal stream that
has two-pixel runs, as many closings as the record link carries, merges on
every line and full-scale random pixels. It is the power workload, and it
measures ``pixel_stall_cycles`` and ``record_interval_cycles``.

The three aims pull against each other. A line full of two-pixel runs with
one-pixel gaps (85 runs) touches every run of the line above, so nothing closes
under it, and the 3x3 smoothing cannot separate objects that are only one blank
line apart. An object closes only under a gap of its own width plus the
8-connected margin. The densest pattern found by tools/gen_cases.py has 50
runs, 33 closings and one merge per line, about 100 port cycles a line and a
largest backlog of 32 port cycles. Intensity channels 0 to 2 carry full-scale
random pixels and channel 3 carries the designed segmentation pattern.

Floorplan
---------

The outline is 1.3:1, long side west to east, at 56% utilization, and it is
fixed since RTL freeze. The routed design of run 006 holds 2.155 mm2 of cells
and 1.143 mm2 of macros, so 56% needs 5.889 mm2 of core: 5,764 sites by 563
rows, 2,766.7 x 2,128.1 um. With margins of 21 sites and 3 rows the die is
2,786.9 x 2,150.8 um, 5.994 mm2, within the 6.0 mm2 goal of the limits. Run
013 has this outline, and its routed cells (2.208 mm2 in its sign-off run) and
macros fill the core to 56.9%. Before the clock tree the placed utilization is
lower (51.5% on the trial placement of run 009), since the tree, hold and
repair buffers grew the cell area by about a fifth in run 006. The floorplan
check allows 48% to 58% before the tree and 54% to 58% after it.

Data flows west to east. The pixel pins lie on the west edge within the
flat-field channel, the record pins within 100 um of mid-height on the east
edge, and the control, clock, reset and test pins on the south edge, with the
clocks and resets within 30 um of its middle, the AXI4-Lite pins west of them
and the test pins east of them. Pins are on Metal3 on the west and east edges
and on Metal2 on the south edge.

The seven feature macros and ``u_pix_delay`` form one column of four facing
pairs at the east side, 60 um in from the core's east edge (upper macro R0 with
pins down, lower MX with pins up, 20 um halos, a channel of 24 rows, 90.72 um,
between). A 256x64 macro is 118.78 um high, so a pair takes
2 x 118.78 + 2 x 20 + 90.72 = 368.3 um. The pairs stand at least one halo
apart, and each channel is aligned to the rows, so the column needs about
4 x 368.3 + 3 x 20 = 1,533 um against a core height of 2,128.1 um, and it
stands upright. In run 013 it spans 1,536.3 um (y = 602.1 to 2,138.4 um), with
21.1 um between pairs. The flow puts no region or fence on the
``evp_feature_slice`` instances, so the placer decides where they go. In run
013 only 8% to 18% of each slice's named cells lie in its own pair's channel.
Slices 0 to 4 sit mostly west of the column, and slices 5 and 6 mostly south
of it.

West of the column are the flat-field pair at the north, one halo off the
core's west edge so that a 30 um corridor carries the nets that run south past
it, ``u_equiv_mem`` facing down and ``u_line_buf`` with ``u_label_mem`` facing
up around the middle region (smoothing, run detection, labeler, run sums), and
control, BIST and the clock root in a strip of about 150 um along the south.

The channel mouths on the column's west side are the crowded part of the
routing, because the slices' SRAM data crosses them on Metal3 and Metal5 to
logic west of the column. Global routing therefore keeps Metal5 free of
adjustment and Metal4 nearly so (run 005).

Each SRAM output bit drives its capture register, and a macro output may drive
64 fF. The placer pulled some of those registers up to 0.5 mm toward their
readers (``u_ff_coef1`` A_DOUT[60] drove 144 fF in run 006), so the flow puts
every capture register in the first rows in front of its pin, and the long
wire comes after the register, which has a whole cycle for it (768 registers).
Up to run 015 the registers were moved there after global placement, which
left their loads where the placer had pulled them: slice-2 ``mem_data[55]``
fed its BIST compare 1.3 mm away, the worst setup path of run 015. Since run
016 the registers are put at their pins before global placement and held there
while it runs, so that the logic they feed is placed toward them. A capture
register with a load more than 150 um away is then made sg13g2_sdfrbp_2 (600 fF
allowed instead of 300), because the routed Q nets of the coefficient and
pixel-delay registers reached 353 fF in run 015 and the ECO may not resize a
capture register.

The floorplan check holds every load of a DOUT pin within 50 um of the pin. On
run 013's final database that rule failed, because the routing session's ECO
resized three capture registers and legalization moved them 75 to 169 um away.
Since run 015 the ECO keeps capture registers and their DOUT nets out of load
and setup repair, and the rule passed on run 015's final database.

The SRAM inputs allow 0.595 ns of slew at the slow corner. Hold repair places
its delay cells near the driving register, and repair buffers sit along the
wire, so in run 015 a delay cell drove slice-5 ``A_DIN[11]`` from 226 um away
(0.864 ns). After each hold repair, a buffer or delay cell that drives an SRAM
input alone from more than 40 um away is put in front of the pin, and the long
wire moves to its input.

Power grid
----------

Signals use Metal1 to TopMetal1, and TopMetal2 carries power only. The grid
has Metal1 follow-pin rails (0.44 um), TopMetal1 straps north to south,
TopMetal2 straps west to east, Metal5 straps (3 um every 20 um) over every
macro joined to its VDD!, VDDARRAY! and VSS! pins on Metal4 and to the
TopMetal1 straps above, and TopMetal2 tap landings at five feed points per
rail (three north, two south). The static drop limit is 1.6% at the
peak-workload power (2% at 1.25 times that power), and strap and via current
density at most 70% of the technology LEF's limit at 1.25 times that power.

The straps were sized from a first estimate of 60 mW at 1.2 V (50 mA a rail),
which the comments of ``flow/pdn.tcl`` still give: with feeds from both edges
about 1 mV of drop in the grid itself, about 2 mV of spreading from five taps
and below 1 mV in the via stacks and rails, against 19.2 mV. What follows is
the derivation at the measured peak-workload power of release 1.1, 111.2 mW
(run 020), which is 92.7 mA a rail and 115.8 mA at 1.25 times. Figures marked
run 020 come from its sign-off IR run (``ir/`` of the sign-off folder) and its
current-density check; the others are hand estimates from those figures and
from ``flow/pdn.tcl``.

Each net has a TopMetal1 strap of 5 um and a TopMetal2 strap of 10 um every
50.4 um, with the other net's straps half a pitch away. Both nets together take
these shares of the two top layers over the core (run 020's database; a track
is lost where a signal wire of minimum width cannot keep the layer's spacing to
a strap):

========= =========== ====== ==============================================
layer     straps in   area   tracks lost
          50.4 um
========= =========== ====== ==============================================
TopMetal1 2 x 5 um    19.8%  480 of 1,214 (39.5%); over the feature-macro
                             column 134 of 344 (39.0%)
TopMetal2 2 x 10 um   39.7%  338 of 532 (64%) at its 2 um spacing, 465 (87%)
                             at the 5 um that TM2.bR asks beside a wide strap
========= =========== ====== ==============================================

A TopMetal1 signal wire keeps 1.64 um from a strap, so a 5 um strap closes every
track (2.28 um pitch) whose centre lies within 2.46 um of it, 4 or 5 of the 22.1
tracks in a pitch, and the tracks lost are twice the area. The global router of
run 020 counts the straps as about 20% of TopMetal1 (32.1% less capacity with
the 15% adjustment of ``flow/route.tcl``). TopMetal2 carries no signal of the
block and the chip routes none over it, so its share costs no routing.

Run 020 (111.2 mW on the peak workload) gives these static drops:

==== ================= ================== ===============
rail at peak power     at 1.25 x peak     limit at 1.25 x
==== ================= ================== ===============
VDD  4.60 mV (0.38%)   5.75 mV (0.48%)    24 mV (2%)
VSS  5.69 mV (0.47%)   7.12 mV (0.59%)    24 mV (2%)
==== ================= ================== ===============

The drop at 1.25 times uses 24% (VDD) and 30% (VSS) of its limit, and VSS would
reach 1.6% at about 3.4 times the measured peak power. At 1.25 times the worst
strap or via carries 32.0% of the technology LEF's limit (a VSS Metal1 rail)
against 70% allowed. The worst of each layer in run 020's current-density check
(``scripts/current_density.py``, which reads the via limits per cut), against
DCCURRENTDENSITY AVERAGE of ``sg13g2_tech.lef``:

=========== ============ ================== =====
layer       LEF limit    worst at 1.25 x    share
=========== ============ ================== =====
Metal1 rail 1 mA/um      0.320 mA/um        32.0%
Metal5      2 mA/um      0.316 mA/um        15.8%
TopMetal2   16 mA/um     2.30 mA/um         14.4%
Metal4      2 mA/um      0.251 mA/um        12.6%
TopMetal1   15 mA/um     1.60 mA/um         10.7%
TopVia2     10 mA a cut  0.833 mA a cut     8.3%
TopVia1     1.4 mA a cut 0.103 mA a cut     7.4%
Via1 to 4   0.4 mA a cut 0.0118 mA a cut    2.9%
=========== ============ ================== =====

Every worst figure is on VSS. Metal4 and Metal5 are the macros' pins and the
straps over them.

Each rail's 92.7 mA enters at its five landings (15.5 to 23.1 mA each at peak,
doc/integration.rst, Landing currents), goes down TopVia2 into the TopMetal1
straps and from them down about 11,600 via stacks (12 cuts on each of Via1 to
Via4, 5 TopVia1 cuts) to the Metal1 rails. The 13 macros draw 6.7 mW (5.6 mA a
rail) through the Metal5 straps. All of the current thus passes the TopMetal1
straps, while a rail segment carries at most 0.113 mA at peak. Splitting the IR
run's dissipation by layer (each segment's current squared times its
resistance, from ``VDD.current.csv`` and ``VSS.current.csv``; summed over the
cells, current times drop gives the same power) gives each layer's part of the
mean drop at peak, weighted by cell current:

=============================== ============= =============
part of the drop (run 020)      VDD           VSS
=============================== ============= =============
mean drop                       3.22 mV       4.84 mV
TopMetal1 straps                1.44 mV (45%) 1.93 mV (40%)
TopMetal2 straps and landings   1.26 mV (39%) 1.79 mV (37%)
Metal1 rails, Metal4, Metal5    0.08 mV (2%)  0.15 mV (3%)
vias and the rest               0.44 mV (14%) 0.97 mV (20%)
=============================== ============= =============

The drop is thus in the two top layers, not in the rails. The first estimate
(about 4 mV at 60 mW) comes to about 7.4 mV at 111.2 mW, on the safe side of
run 020's worst 5.69 mV.

At 1.25 times a landing carries 23.2 mA on average and 28.8 mA at the worst
(the VSS landing on the south edge at x = 726.96 um). As a hand estimate, this
is what that whole current would take of each path below a landing if it went
into that path alone, beside run 020's worst figure on the same path:

========================== ====== ============== ==============
path                       limit  28.8 mA alone  run 020 worst
========================== ====== ============== ==============
TopMetal2 landing, 20 um   320 mA 9.0%           8.5%
TopMetal2 strap, 10 um     160 mA 18.0%          14.4%
TopMetal1 strap, 5 um      75 mA  38.4%          10.7%
TopVia2 array, 10 cuts     100 mA 28.8%          8.3%
========================== ====== ============== ==============

Even a whole landing in one strap or one via array stays under 70%, and the grid
spreads it: run 020's worst TopMetal1 segment, on the strap under that landing,
carries 8.0 mA at 1.25 times. The Metal1 figure depends on the cells along a
rail and on the spacing of the stacks (the strap pitch), not on strap widths.

TopMetal1 is also the top signal layer, and the slice channels cross the
feature-macro column (x = 1,932.4 to 2,716.9 um, y = 602.1 to 2,138.4 um) on
Metal5 and TopMetal1. There 32 straps close 134 of 344 TopMetal1 tracks, and run
020 routes 41.7 mm of TopMetal1 on 140 of the 210 open tracks (55% of its
76.4 mm of TopMetal1 signal wire). A thinner strap closes fewer tracks. The
figures below for 3 um and 2.5 um are estimates scaled from run 020, not runs:
the strap keeps its current (a thinner strap would move some of it onto
TopMetal2, so this is on the safe side), TopMetal1 density and TopMetal1's part
of the drop scale by 5 um over the width, and the via part of the drop by the
cuts lost (TopVia2 from 10 to 5 cuts at either width, TopVia1 from 5 to 3 at
3 um and to 2 at 2.5 um, taken as 2 and 2.5 times).

=============================== ========= ========== ==========
TopMetal1 strap                 5 um      3 um       2.5 um
=============================== ========= ========== ==========
source                          run 020   estimate   estimate
tracks closed over the column   134       111        103
tracks given back there         0         23         31
TopMetal1 area, both nets       19.8%     11.9%      9.9%
TopMetal1, share of LEF limit   10.7%     17.8%      21.3%
TopVia2, share of LEF limit     8.3%      16.7%      16.7%
TopVia1, share of LEF limit     7.4%      12.3%      18.4%
VDD drop at 1.25 x              5.75 mV   8.3 mV     9.5 mV
VSS drop at 1.25 x              7.12 mV   10.4 mV    12.1 mV
VSS drop at 1.25 x, of 24 mV    30%       43%        50%
=============================== ========= ========== ==========

Via1 to Via4 would reach at most 5.9% (6 or 7 cuts instead of 12). At either
width the worst density would stay the VSS Metal1 rail at 32.0%, and even if the
whole VSS drop grew 2.5 times it would be 17.8 mV (1.48%). A thinner strap
would give back 23 or 31 of the column's 344 tracks (7% or 9%). It would also
lower TopMetal1's part of the kit's 25% minimum density (TM1.c), which fill has
to make up; the density rules were not run.

Release 1.1 keeps the 5 um straps. Its layout is signed off with them (run
020), and ``flow/pdn.tcl`` is frozen with the release: a thinner strap changes
every TopVia1 and TopVia2 array and the routing over the whole core, and needs a
new layout, IR run and current-density check. Run 020 did not need the tracks:
global routing ended with no overflow, and 70 of the open TopMetal1 tracks over
the column carry no wire. A thinner TopMetal1 strap is a change for a later
release whose channels need those tracks. Run 013 (112.7 mW) gave nearly the
same drops (VSS 7.19 mV, 0.60%, at 1.25 times) and 39.9% on a VSS Metal1 rail.

Each landing is a TopMetal2 stub from its rail's outermost strap to the die
edge, and the block pin is that stub. In run 006 VDD had the outer strap at
the north edge and VSS at the south edge, so the inner rail's landings lay
behind the other rail and the chip ring could not reach them on TopMetal2; on
the present outline VSS has the outer strap at both edges.
The outer strap is now cut 10 um either side of each inner landing and loses
its TopVia2 cuts in the gap; it stays joined to the grid through its other
cuts. The floorplan check holds every landing to the die edge with no shape of
the other rail across it, and the sign-off IR run is fed at the landings.

Power
-----

Sign-off measures power on the final netlist at the typical corner, with
extracted parasitics and the gate-level activity of the peak workload
(``+test=peak_workload``). Up to release 1.2 the figure averaged the whole
run, but the stream only runs from 122,944 to 206,846 ns of it. The rest is
reset, table initialization and coefficient writes, with every pipeline
register clocked and idle. From release 1.3 the window is the stream
(``from_ns`` and ``to_ns`` of ``[power]``, from the run's ``stream_start_ns``
and ``stream_end_ns``), so that the figure is the peak, and IR drop and
current density are judged at 1.25 times it.

Streaming power
~~~~~~~~~~~~~~~

Release 1.2's layout (run 027) on both windows, as sign-off measures it
(runs/028_baseline.rst):

============== ============ ============
group (mW)     whole run    stream
============== ============ ============
clock          54.8         56.0
sequential     43.6         53.2
combinational  6.1          14.8
macro          6.7          35.6
total          111.5        159.6
============== ============ ============

The tree runs in every cycle of both windows, so the clock group hardly
changes, while the macros are read or written in 256 of 272 stream cycles and
draw five times more there. At 1.25 times 159.6 mW the static drop is
9.8 mV (0.82%) against 24 mV, and strap and via current density at most 46.8%
of the LEF limit against 70%, so the grid of release 1.1 holds the streaming
power as it is.

The baseline of release 1.3 is the folded RTL built by the release 1.2 flow.
Its own streaming power is not measured yet (run 028 stopped in the router
before sign-off). Until it is, release 1.2's 159.6 mW stands for it: the
function, bench, workload and scripts are the same, and only synthesis and
placement of the fold differ.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits sign-off's power run by group, unit, clock
cell and tree level, and reads each clock gate's and register group's share
of stream cycles from the run's own activity (runs/028_breakdown.rst,
release 1.2 on the stream):

- The clock group is 4,603 sg13g2_buf_16, 688 dummy loads and 448 gates. The
  buffers' internal power is 34.7 mW, and 19.6 mW switches the 262 pF of the
  clock nets: 83 pF of buffer inputs, 127 pF of wire and 50 pF of register
  clock pins.
- The registers' own clock pins are most of the sequential group. The 6,624
  ungated registers take 36.7 mW there, of which a gate on every group could
  save at most 33.6 mW, 11.4 mW of it in the labeler's per-label state.
- The run-sum accumulators could save about 1.5 mW and the BIST controller
  and collar registers about 1.6 mW.
- Combinational power is 14.8 mW, of which the run-sum unit's is 2.3 mW.

Levers and the target
~~~~~~~~~~~~~~~~~~~~~

The target is at most 85% of the baseline's streaming power. With release
1.2's figure standing for the baseline that is 135.7 mW, a saving of at least
23.9 mW, and the sign-off configuration holds ``power_mw`` to it as a goal.
The bound is written again once the baseline's own figure is measured.

- **Tree.** Each clock buffer is sized to its load (Clock tree, Buffer
  sizes), and the tree builder adds no dummy loads. An sg13g2_buf_16 draws
  about four times the internal energy of an sg13g2_buf_4 in a cycle and has
  4.6 times its input capacitance. On the baseline's placement the stage
  estimate of the sized tree is 127.6 mW against 159.3 mW for the baseline's
  tree, a saving of about 32 mW or 20% (runs/029_tree_trials.rst). This lever
  alone covers the target with about 8 mW to spare.
- **Gating.** The run-sum accumulators and the BIST registers together could
  save about 3 mW, 2% of the baseline. A gated version of both was written
  and simulated. The bench passes, but the default mutant draw then lands on
  the changed BIST collar lines and catches 24 of 30 against a bar of 26, and
  its three new survivors need bench runs that the locked bench does not
  have (an injected failure in ``u_label_mem`` and a check of the port-B BIST
  pass). The same three survive on the present RTL too. Gating therefore
  waits for a bench that can take those runs, and the tree carries the target
  alone. The labeler's per-label state is the larger prize, but it is written
  one label at a time from many places, and no change there was written.
- **Isolation.** Only the run-sum adders toggle without use, and the whole
  run-sum unit's combinational power is 2.3 mW, so isolation is not pursued.

Clock tree
----------

One tree carries ``core_clk`` from ``u_clock_mux`` to every register, clock
gate and SRAM. Liberty's fanout limit of 8 holds on clock nets too, so leaf
clusters and clock-gate clusters take at most eight sinks (100 um and 200 um
across), with buffers at most 200 um apart. The tree builder would put the 16
SRAM clock pins (ten single-port macros and both ports of three two-port
macros) on a macro tree balanced apart from the registers, so the flow
takes them off before the tree and then drives each SRAM from a buffer of its
own, fed by the net that feeds the nearest ungated leaf buffer. The SRAMs are
thus clocked like the registers around them, one level down.

``ctl_clk`` is the branch behind ``u_ctl_gate``. The tree builder counts its
registers' latency from the gate and strings about 3 ns of delay buffers in
front of the gate to balance them; the flow removes those. The tree builder
also gave the root buffers of two gated slice branches 16 loads; such a buffer
gets a copy on the same input, and the loads are shared between them. A gated
branch with few registers can also end on one leaf that spans the slice
channels: the slice-3 entry leaf's sg13g2_buf_16 drove two register pairs
355 um apart, at 213 ps of slew at typical against 150 ps (runs 013 and 015).
A leaf whose registers span more than 300 um (width plus height) is split the
same way into two halves along its longer side, each buffer at the middle of
its half.

A clock gate is placed with its enable logic, while the tree builder puts the
branch root behind it at the gate's registers. The sg13g2_slgcp_1 is a weak
driver, and in run 010 the slice-3 entry gate sat 318 um from its only load and
gave 1.07 ns with 0.95 ns of slew after routing. After the tree, every gate
whose loads lie more than 30 um away is therefore moved to the mean of its
loads before legalization, and once more to the mean of its legalized loads,
since legalization can push a gate and its branch root apart. The enable net
takes the longer wire, since it has a whole cycle.

The resets are not on the tree, but they reach every register. Their fanout
trees come from placement repair, built of sg13g2_buf_1, and after routing
single stages drove up to 285 fF with 1.8 ns of slew (run 010, a 1.67 ns
recovery miss). The tree step makes every buffer on the three reset trees at
least sg13g2_buf_4 (2,711 buffers in run 011).

Buffer sizes
~~~~~~~~~~~~

The tree builder makes every clock buffer an sg13g2_buf_16, whatever it
drives. From release 1.3 each buffer is sized to its load after the tree is
built, deepest first, so that a buffer sees the inputs of the sizes below it.
A leaf, which drives only registers and SRAMs, takes the smallest of
sg13g2_buf_2, buf_4, buf_8 and buf_16 whose load gives at most 0.18 ns of slew
at the slow corner. The sign-off limit is 150 ps at typical, and these
buffers' transitions at the slow corner are about 1.55 times those at typical,
so 0.18 ns leaves about 0.05 ns for the routed wire. A buffer that drives
buffers or gates is held to 0.10 ns and is at least an sg13g2_buf_8, so the 15
levels of the trunk keep about the delay of the original tree. The bounds are
read off the slow Liberty's transition tables at an input slew of 0.097 ns:

================ ================ ===================
size             leaf, 0.18 ns    branch, 0.10 ns
================ ================ ===================
sg13g2_buf_2     53 fF            not used
sg13g2_buf_4     103 fF           not used
sg13g2_buf_8     211 fF           103 fF
sg13g2_buf_16    419 fF           204 fF
================ ================ ===================

The load is the pin capacitance of the sizes already chosen below plus the
wire capacitance of the placement estimate, which is read for every net before
the first swap, since a swapped master drops the estimate of its nets. After
the sizing the slews are checked on a fresh estimate and a buffer still over
its limit moves up one size. The gate moves below add loads to nets that were
sized without them, so the sizing runs again after them. The tree builder's
dummy loads are left out, since the sized leaves no longer match the loads
they were to balance.

Smaller branch buffers were tried and rejected (runs/029_tree_trials.rst).
With sg13g2_buf_2 and buf_4 allowed in the branches, each level took 0.21 to
0.25 ns at the slow corner against about 0.16 ns for an sg13g2_buf_8, the
insertion grew by 0.6 ns, and global routing ended 0.91 ns short, mostly on
paths that hold repair had filled with delay cells.

Skew and insertion targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets are at the slow corner with the placement estimate, since the tree
is built and judged there, and they cover every register clock pin (SRAMs and
clock-gate branches included):

- Skew at most 0.5 ns. Delays at the fast corner are about half those at the
  slow corner (1.75 against 3.42 ns of mean insertion on the trial tree of
  run 009), so 0.5 ns becomes about 0.25 ns at the fast corner. A register
  launches at least 0.2 ns after its clock there (sg13g2_sdfrbp_1 clock to Q),
  which covers 0.25 ns of skew less the 50 ps of hold uncertainty only on paths
  with some logic; a delay cell is then needed only where a capture register is
  in the late tail. At the slow corner 0.5 ns is 7% of the period.
- Insertion at most 4.0 ns. Port budgets count from the mean arrival, so
  insertion costs no port budget. It costs the 5% derate on the part of the
  tree that two registers do not share, about 0.2 ns on the longest pairs at
  4 ns, and clock power.

The tree builder alone gave 3.10 to 4.15 ns on the trial placement (spread
1.05 ns). Most registers lie within 0.3 ns (3.51 to 3.80 ns from the 1st to
the 95th percentile); the tails are branches behind clock gates, the control
registers behind ``u_ctl_gate`` the latest (0.44 ns after the mean). After the
tree the flow therefore moves each clock gate whose registers arrive more than
0.1 ns from the mean to another net of the ungated tree, within 500 um, that is
earlier or later by that difference and has a load to spare. On the trial tree
that moved 45 of the 448 gates and gave 3.14 to 4.02 ns (spread 0.88 ns, the
control registers within 0.06 ns of the mean). The remaining spread comes from
ungated leaf clusters, which this step does not move, and from one slice
branch with no tree net within reach; it misses the 0.5 ns target. In run 013
the step moved 35 of the 448 gates, ``u_ctl_gate`` among them.

``scripts/clock_tree_report.tcl`` writes the insertion delay and skew of each
clock at each corner. These are run 013's ``core_clk`` figures over its 16,680
register and clock-gate pins at the slow corner, as OpenSTA's latencies with
the 5% derates:

===================================== ============== ========================
database                              latency (ns)   skew (ns)
===================================== ============== ========================
after the tree, placement estimate    2.665 to 3.438 0.675 rising, 0.756 falling
final layout, extracted               2.559 to 3.976 1.333 rising, 1.371 falling
===================================== ============== ========================

Run 013 thus meets the insertion target and misses the skew target. Its
sign-off run holds the port registers of ``core_clk`` to 0.5 ns, and they
spread 0.508 ns at the slow corner (``u_record_out.out_tail``, 3.411 ns against
a mean of 2.903 ns).

Release 1.1 (run 020) gives 2.661 to 3.486 ns after the tree (skew 0.726 ns
rising and 0.792 ns falling) and 2.641 to 3.525 ns on the extracted layout
(0.793 and 0.839 ns). It meets the insertion target and misses the skew target,
while its sign-off run holds the ``core_clk`` port registers to 0.283 ns and the
``scan_clk`` ones to 0.318 ns, so the sign-off clocks check passes.

The target stays at 0.5 ns, and the miss is an open item of the project in
``signoff/pending`` (``mitosis_evp_clock_tree_skew``, a key that the sign-off
command leaves to the project). Re-derived from the same budgets, the routed
design does not show that 0.5 ns was more than needed. After run 020's tree the
fast corner spreads 0.401 ns rising and 0.423 ns falling, about 0.55 of the slow
figure, as the derivation assumed. A register whose capture clock is in the late
tail then needs 0.42 ns plus 50 ps of uncertainty against at least 0.2 ns of
clock to Q, so a path with less than about 0.27 ns of logic needs delay cells.
Without any logic the budgets would allow 0.15 ns at the fast corner, about
0.3 ns at the slow one, so they ask for less than 0.5 ns, not more. Hold is met
at every corner (+0.030 ns fast) only after about 1,500 hold buffers (959 after
the tree, 344 after global routing, 157 in the ECO and 55 in the fast-corner and
shift sessions), and setup (+0.068 ns) only after the ECO took 51 delay cells
back off setup misses. Neither margin has room to give.

The spread left has the causes found on the trial tree. Both rising extremes of
run 020 are registers of the ungated tree, which the gate moves do not touch
(``u_record_out.tail[20]`` at 2.661 ns and ``u_record_out.beat[188]`` at
3.387 ns, against a mean of 3.097 ns), and the falling one adds a register of
the slice-6 accumulator branch (2.694 ns). The gate step moved 59 gates and
found no tree net within reach for 19 labeler entry gates (+0.108 to +0.236 ns
from the mean), where the trial tree had one slice branch.

The derivation above does not depend on the buffer sizes, so the targets
stand for the sized tree of release 1.3. On run 028's placement the baseline's
own tree gives 2.66 to 3.26 ns (skew 0.60 ns) and the sized tree of run 030
2.73 to 3.50 ns (skew 0.77 ns at the slow corner and 0.33 ns at the fast one),
both after the gate moves, with the placement estimate. The sized tree meets
the insertion target and misses the skew target by more than the baseline's,
since a small leaf's delay follows its load more closely (an sg13g2_buf_2
from 10 to 53 fF spans about 0.12 ns at the slow corner). The pending row
stays until a routed run of release 1.3 gives its figures.

Repair with two corners
~~~~~~~~~~~~~~~~~~~~~~~

Repair after the tree and after global routing loads both corners, so that a
hold delay cell goes only where the slow corner's setup has room for it (five
on one slice-6 path cost 2 ns in run 006, when a fast-corner session repaired
hold alone). With both corners loaded, OpenSTA gives a generated clock the
earliest and the latest of the corners' source latencies at every corner
(run 008), so every path to or from ``ctl_clk`` reads up to 1.3 ns too
pessimistic. Those sessions therefore leave hold on ``ctl_clk`` paths to a
session with the fast corner alone, which repairs only those; both exceptions
are flow settings and are not in the sign-off constraints. A shift-mode session
then repairs hold at ``scan_clk``, where the resets reach their synchronizers
with a minimum input delay of 0.

The ECO runs in sessions of its own, one pass each (``flow/eco.tcl``). In the
session that routed the design the router keeps its pin access alive, and its
update for the ECO's cells stopped runs 028 and 031 with signal 11. Each pass
writes a copy of the routed database, extracts that copy as sign-off does in a
process of its own (``flow/extract.tcl``), and reads the SPEF at both corners.
Nets that the repair touches take the placement estimate.

The repair runs in this order:

- the next larger size for each clock buffer that drives a clock pin over
  0.2 ns of slew at the slow corner, since the tree sizes its buffers on the
  placement estimate and sign-off holds clock pins to 150 ps at the typical
  corner (run 035: 267 ps at typical and 419 ps at slow behind an sg13g2_buf_4
  leaf with 237 fF of routed wire);
- loads and slews by ``repair_design``, then the next larger size for each
  driver of a load or slew miss that the extraction still shows, since
  ``repair_design`` judges a routed net by the estimate, or an sg13g2_buf_4
  beside a driver that has no larger size;
- removal of hold delay cells from setup misses: a cell goes when the hold
  slack through it, less its delay at the fast corner, stays above 0.1 ns.
  Hold repair before routing works on estimates with margins, and on run 016's
  extraction every SRAM data input that missed setup kept 0.35 to 0.79 ns of
  hold. Cells behind ``ctl_clk`` registers stay, since the session does not
  time hold on their paths;
- setup by sizing only, in three rounds with the SPEF read again after each.
  Buffering fails on the routed layout (``RSZ-0075``), and a pin swap stopped
  run 033's second pass with signal 11 in the global router's callback, where
  run 034's passes had swapped only 1 to 4 pins;
- hold with a setup margin of 0.05 ns, with the capture registers released.

Cells that the repair left alone are locked while the changed ones are
legalized. The repair runs without an incremental global route, which a
delay-cell removal stopped with GRT-0703 in such a session, and one global
route of the repaired netlist follows it. A router in a session that did not
route the design routes every net that has a guide, and re-routes the whole
design when every net keeps one (runs 009 and 013). The pass's new nets, the
nets whose pins changed, moved or changed size, and the nets whose Metal1 or
Metal2 wires lie over a new or changed cell therefore lose their wires, and
every other net loses its guide. The wires go before the global route, which
skips every net that has one: run 035 took them off after it, and 115 nets
that had kept no guide from the routing session were left with no wire at all.
A pass stops when a net that it routes has no guide. The tree's non-default
rule doubles the spacing at the default width. A session that did not route a
clock net reads its wire without the TAPER segments at the pins, so its router
holds the double spacing up to every clock pin and reports markers there that
no iteration changes (about 4,000 in run 038's passes, where every iteration
then walked the whole die). Each wired net with the rule is therefore routed
around with the default rule, which keeps the width and the kit's spacing, and
takes its rule back after the router. The router stops after 8 iterations, and
the clock wires that it left on their paths are taken back from the pass's
start database with their RULE and TAPER codes. At most two antenna rounds
follow. Nets of the pass that keep a marker are routed once more, and every
signal net without a non-default rule on such a marker goes to the next pass,
which routes them again from its own global route. A net that the pass left
alone has no guide in its session, so only the next pass can move it (run 034:
a Metal2 short of a rerouted accumulator bit against an untouched net stayed
through two routes of the accumulator bit alone). The routed changes are
extracted again. A next pass repairs whatever that extraction still misses
(setup, hold, slew or load), since each pass judged its own new and changed
nets by the placement estimate. There are at most four passes, and a pass
with no miss and no carried net writes its start database unchanged. With both
corners loaded, OpenSTA finds no hold path at the fast corner from a
``ctl_clk`` register to an SRAM data input (run 035: ``coef_wdata[17]`` to
``u_ff_coef0``, -0.013 ns at sign-off), so the fourth pass loads the fast
corner alone and repairs hold only on paths to and from ``ctl_clk``, as the
fast session of the global route does. In run 015 the ECO took setup from -1.550 to -0.356 ns and hold from
-0.412 to -0.053 ns on its own extraction (91 cells resized for setup, 84 hold
buffers), and the sign-off run read the same figures. Its size-up of drivers
matched no pin name with a bracket in run 015, so bus bits kept their size
(runs/015_clean_run.rst). In run 019 the removal took 49 delay cells off the
setup misses in the first pass and 2 in the second, the worst path went from
-1.441 to -0.030 ns in the first pass, and the sign-off run read +0.068 ns of
setup and +0.030 ns of hold (runs/019_delay_trim.rst).

A last session follows the passes. An antenna round of a pass takes the wires
off the nets that its diodes join and off some nets beside them, which have no
guide in that session, so the router leaves them with no wire and no marker
(run 037: 23, 24 and 2 nets in the three passes with an antenna round, none in
the pass without one). In the global router's source (``updateDirtyNets`` in
``src/grt/src/GlobalRouter.cpp`` of the public OpenROAD repository, not the
installed build's own source), ``repair_antennas`` destroys the wire of every
net that the diode insertion and its legalization touch, and routes again only
the nets whose pins moved. The others keep the global route that the session
holds for them, and a pass clears the guides of every net outside its own, so
those nets are left with neither. The last session takes the wires off the nets
that kept a router marker in the fourth pass, gives every signal net with two or
more pins and no wire a global route and routes it, in up to five rounds, each
followed by an antenna check whose repair leaves its nets to the next round.
A marker on a net of a round takes the wires off every signal net on it, clock
nets with a non-default rule included, for the next round, and the session stops
with an error if a net stays without a wire or a marker stays on one. Every
round runs in an openroad session of its own, and so does the step that takes
the clock wires back and reports timing. The detailed router keeps its own copy
of the design from one ``detailed_route`` to the next in a session and only
updates it, and a round in the same session does not clear a short between two
of its nets: in run 040 three rounds in one session kept three two-net Metal2
shorts at the same places, and the two nets of one of them routed clean in 2
iterations in a new session. Its router reads the wired clock
nets with the default rule, as the passes do. Before that, a clock
buffer of the largest size (sg13g2_buf_16) that leaves clock pins over 0.2 ns
at the slow corner moves to the middle of its sinks, since its slew then comes
from the wire (run 037: 0.108 ns at the output, 0.218 ns at registers 230 um
away); its nets are routed with the others.

Metal4 is blocked for routing over every macro, 1 um inside its outline. The
SRAM LEF obstructs Metal4 only in part, and the detailed router filled the gaps
between the macro's Metal4 supply pins over ``u_pix_delay``, which 233 to 237
nets cross from south to north in runs 016 and 017. The global router
already treats the whole outline as blocked on Metal4.

Parasitic estimate
------------------

The flow's estimate is fitted to the sign-off extraction of run 006 over all
its routed nets (run 007). Resistance: 0.44 ohm/um on Metal2 to Metal5, 0.01 on
TopMetal1, 20 ohm a cut on Via1 to Via4, 4 on TopVia1 and 2.2 on TopVia2, as
the extraction has them. Capacitance per um, nominal: 0.151, 0.180, 0.164 and
0.193 fF on Metal2 to Metal5 and 0.140 on TopMetal1, times 1.12 at the slow
corner and 0.88 at the fast one, as sign-off scales the extraction. The
placement estimate uses 2.52 ohm/um and 0.172 fF/um for signals, the layer
values weighted by the lengths that run 006 routed on each layer, with the vias
spread over the length. For clocks it first used 2.19 ohm/um and 0.168 fF/um
in the same way, which put the clock pins of run 010 on average 0.33 ns (fast
corner) and 0.47 ns (slow) later than its extraction. Clock nets are long and
have few vias, so the clock values are fitted to the arrivals instead: 0.7
ohm/um and 0.143 fF/um bring the mean within 0.02 ns at both corners on 2,457
clock pins (run 011). The spread of the error, 0.07 ns at the fast corner and
0.12 ns at the slow one, is the same for every value tried. Metal1 keeps the
platform's values, since no signal is routed on it. With these values the
global-route estimate of the longest 100 nets is 0.95 of the extracted
capacitance (0.58 with the platform's values); the placement estimate stays at
0.3 on them, because those nets are routed three to five times their Steiner
length around the feature macros.

Sign-off levels
---------------

The block is one level, synthesized and laid out flat, so the sign-off
command's timing of the flat layout is also the flat timing of the block, and
no script of our own is needed for it. The chip times the block from the
hand-off Liberty views, written one corner a session.

RTL freeze
----------

The RTL is frozen at commit 4d524d1, the last change that the first routed
pass called for (the record stage's reset in test mode, found by the scan
shift simulation). Coverage over the 12 bench runs is 99.2% of lines and 98.5%
of branches in the sign-off run of run 013, with no exclusion, and coverage
runs in CI. From here on an RTL change needs a reason from a report, a review
row or a failing test, written in its commit and in runs/.

ECO of release 1.2
------------------

Release 1.3 folds this change into the RTL, model, bench and case generator,
and the ECO's make rules left main with the fold. Its files stay in the tree as
they were, outside the build. Commit 740dd00 is the last whose Makefile runs
them, and ``make signoff`` from its checkout rebuilds releases 1.1 and 1.2. The rest of this section describes the ECO as it was
built.

Release 1.2 adds ``ERR_GAP`` (Registers and counters) as an ECO on the routed
database of release 1.1, which stays as it was built: its RTL, constraints and
flow are not edited, and ``make`` still rebuilds it. The RTL, model, bench and
case-generator change is ``eco/err_gap.patch``, which ``make eco-src`` applies
to a copy in the ECO's build folder. ``flow/eco_gap.tcl`` makes the same change
on release 1.1's ``final.odb``:

* The added logic is written once, in ``eco/evp_gap_eco.sv``, between taps on
  release registers: the one-hot access engine of ``evp_regs`` as synthesis
  recoded it (bit 0 IDLE, 1 COEF_RELEASE, 2 CORE_RELEASE, 4 CORE_WAIT,
  5 WRITE_RESPONSE, 6 COEF_WAIT), the address, handshake and request
  registers, the D nets of the registers whose next state changes
  (``axil_rdata[15:0]``, ``axil_rresp[1]``, ``axil_bresp[1]``, ``core_req``,
  ``core_cmd[2:0]``, engine bits 4 and 5), the state of ``evp_pixel_in`` and
  ``pix_tvalid``. Every release decode of ``core_cmd`` passes through one gate
  on ``core_req_q``, so the ECO gates that input with bit 3 of the command.
  ``flow/eco_gap_synth.tcl`` maps the logic as the release's synthesis does.
* Equivalence compares each register's next state over every value of the
  registers, including values of the engine that are not one-hot and never
  occur. Each changed next state is therefore the one that synthesis gives the
  patched RTL for all of them, not only for the reachable states. Where
  another engine bit is set beside IDLE, synthesis lets that bit's branch
  decide ``core_req``, the read data and the read response, and the ECO's
  terms do the same. The patched RTL is written so that the release's
  registers keep their names and the engine's logic stays as it was: the
  ``ERR_GAP`` counter is a register of its own (``gap_count``) beside the
  array of counters 0 to 5, and command bit 3 (``core_cmd_gap``) is loaded
  outside the engine.
* ``make eco`` first builds the changed netlist alone and runs the sign-off
  equivalence check on it (``-D stage=eco_netlist``), and places nothing until
  that check passes.
* The 19 new registers (``core_cmd_gap``, the gap flag and event, the 16 bits
  of ``gap_count``) are scan flops named as synthesis of the patched RTL names
  them, so that equivalence pairs them by name. Each group takes the clock,
  reset and scan enable of a release register beside it; where that net has
  no room under Liberty's fanout limit of 8, a copy of its driver is fed from
  the driver's input, one level up for the clock so that the group keeps its
  neighbours' insertion delay. Each group is stitched into its neighbour's
  chain right after it.
* Each new cell goes to the mean of the cells it connects to. Filler cells
  give way in a window around it, and detailed placement places the new cells
  with every release cell fixed. Repair then works on the ECO's own cells and
  nets alone, with every release cell and net kept.
* The detailed router, in a session that did not route the design, routes every
  net with a route guide from scratch (runs 009 and 013 recorded the cost). The
  incremental global route gives guides to the new nets and to the release nets
  whose pins changed, and the guides of all other nets are removed, so those
  nets keep their wires. Release wires on Metal1 and Metal2 over a new cell
  block its pin access, and the router does not move a net without a guide, so
  those nets also lose their wires and are routed again in their own release
  guides. Changed release nets lose their wires and are routed again.
* Such a session reads the release's clock wires without their TAPER segments
  and writes some of them back wider at their pins (run 022). After routing,
  each release net with a non-default rule whose path the router left as it
  was takes its wire back from the start database. A net that the router moved
  keeps the router's wire, since taking it back puts it over the new routes
  (run 023).
* Antenna violations on the ECO's nets get diodes, placed by the repair with
  the filler taken out, and are routed in the same session.

The change's size sets the bounds of the ECO's own sign-off goals:

================ ===== =====================================================
figure           bound derived from
================ ===== =====================================================
cells_moved      0     placement is kept: no release cell moves
cells_added      300   228 mapped cells (19 registers), at most 20 buffers on
                       tapped nets, at most 9 clock, reset and scan-enable
                       branch buffers, repair and antenna diodes within 10%
                       of the logic (23): 280
nets_rerouted    700   the release nets whose pins change (24 next-state
                       nets, the decode input, about 60 tapped nets, three
                       scan links and the clock, reset and scan-enable nets
                       of three groups: about 100), and the release nets with
                       Metal1 or Metal2 wires over a new cell, which the
                       trials of run 022 found at about 1.6 a cell, taken at
                       2.5 a cell for about 240 cells
================ ===== =====================================================
