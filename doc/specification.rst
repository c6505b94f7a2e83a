=================================
Heilbronn-MRP Block Specification
=================================

1 Design
========

Heilbronn-MRP is the Morton-key radix partitioning engine of a GPU ray-tracing
treelet builder. The GPU carries eight of them, one per shader engine, and each
rebuilds bottom-level treelets for dynamic geometry. A job is started by a
descriptor written over AXI4-Lite. Its primitive centroids stream in twice on a
256-bit input link, two per beat. The block computes a 30-bit Morton key for
every primitive, partitions the records four key bits at a time between two
banked record buffers, sorts every bin of 16 records or fewer and sends the
sorted records out two per beat. A job of more than 2,048 primitives is split
on its first key digit into new jobs, which leave as spill runs with
descriptors.

The block is one flat level named ``mrp`` with top module ``mrp``, implemented
in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It holds 17 SRAMs and about 95,000
standard cells. The parameter ``LANES`` sets the number of partition lanes. It
was planned at 4 and is set to 3 after the first synthesis, as described in
section 8, which also lists the units. Ports,
registers and link formats are given in the interface specification.

1.1 Job flow
------------

A job passes through the steps below. The cycles are planned figures for a
uniformly spread job of 2,048 primitives at ``LANES`` = 4.

==========  ==============  ===========  ======================================
Step        Unit            Cycles       Work
==========  ==============  ===========  ======================================
Descriptor  ``mrp_regs``    hidden       Count and tag are written, and a write
                                         to START queues the job.
Pass 1      ``mrp_bounds``  1,024        Per-axis minimum and maximum, two
                                         centroids a cycle.
Scale       ``mrp_scale``   90           Extents and scales in one iterative
                                         divider.
Pass 2      ``mrp_quant``   1,024        Records are written into buffer 0, and
                                         digit 0 is counted.
Level 0     lanes           740          Prefix sum, then buffer 0 is scattered
                                         into buffer 1.
Level 1 on  scheduler       900          Each queued bin is counted on its next
                                         digit and scattered.
Leaves      ``mrp_sorter``  1,024-1,150  Bins of 1 to 16 records are sorted and
                                         sent, overlapped with level 1.
==========  ==============  ===========  ======================================

The front end takes the next job while the engine works on the current one, so
pass 1 and the scale step of the next job are hidden behind the current job's
levels. Pass 2 is not, because buffer 0 is filled only when the engine is idle
(section 4.1). A job therefore costs pass 2, level 0, and level 1 with its
leaves, which is about 1,024 + 740 + 1,150 = 2,900 cycles at four lanes and
about 3,400 at three. The workload run of the testbench measures 3,305
cycles a job at three lanes. The requirement is 6,000 cycles a job. The margin covers
bank conflicts, scheduler bubbles and non-uniform bins. It holds only if the
sorter sorts one leaf while it sends the previous one and takes two records a
cycle, and the sorter is sized for that.

2 Data formats
==============

A centroid is three FP32 coordinates (x, y, z) and a 32-bit ID. A record is 64
bits, {2'b00, key[29:0], id[31:0]}. The key interleaves the three 10-bit
quantized coordinates with x lowest, so key[3i] = qx[i], key[3i+1] = qy[i] and
key[3i+2] = qz[i] for i = 0 to 9.

Digit d (0 to 7) is key bits 29 - 4d down to 26 - 4d. Digit 0 is therefore
{qz[9], qy[9], qx[9], qz[8]}, and digit 7 is key[1:0], with two bits and bins 0
to 3 only. Records are sorted by {key, id} ascending, which is an unsigned
compare of record bits 61 to 0. The layouts of the input beat, output beat and
descriptors are given in the interface specification, section 3.

3 Quantizer arithmetic
======================

The quantizer is exact, and the reference model follows it bit for bit. All
arithmetic is IEEE 754 binary32 with round to nearest even and the two flush
rules below.

* Every input coordinate that is subnormal is read as a zero of the same sign
  before any use.
* Every subtract, divide and multiply whose correctly rounded result is
  subnormal (0 < \|r\| < 2^-126) returns a zero of the same sign.

3.1 Bounds
----------

For each axis the bounds unit forms lo, the minimum, and hi, the maximum, over
every centroid of the job in the total order -inf < ... < -0 < +0 < ... < +inf.
NaN coordinates are ignored for the bounds. The start values are lo = +inf and
hi = -inf, so an axis whose coordinates are all NaN keeps them.

3.2 Extent and scale
--------------------

For each axis the scale unit computes the extent e = hi - lo and the scale s =
1024 / e, each rounded and flushed as above. The axis is degenerate unless e is
finite and greater than zero and s is finite and greater than zero. Every
centroid then gets q = 0 on a degenerate axis.

3.3 Quantization
----------------

On an axis that is not degenerate, a coordinate c gives d = c - lo and p = d x
s, each rounded and flushed, and then q as follows.

* q = 0 when p is NaN or p <= 0, which includes -0 and negative values.
* q = 1023 when p >= 1023, which includes +inf.
* q = floor(p) otherwise.

A coordinate outside [lo, hi] therefore clamps to 0 or 1023. This covers a pass
2 stream whose values differ from pass 1.

3.4 Special values
------------------

The results for the special cases follow from the rules above and are listed
below for reference.

======================================  =======================================
Case on one axis                        Result
======================================  =======================================
All coordinates equal, or -0 and +0     e = +0, degenerate
A coordinate of +inf or -inf            e = +inf or NaN, degenerate
All coordinates NaN                     lo = +inf, hi = -inf, e = -inf,
                                        degenerate
Some coordinates NaN                    Bounds from the others. Those centroids
                                        get p = NaN and q = 0.
Subnormal coordinate                    Read as a zero of the same sign
hi - lo above the largest finite value  e = +inf, degenerate
hi - lo rounds below 2^-126             e = +0, degenerate
e of 2^-118 (3.0e-36) or less           s = +inf, degenerate
Scale underflow                         Cannot occur, as 1024 over the largest
                                        finite value is about 2^-118
c - lo or d x s below 2^-126            Zero of the same sign, q = 0
c = lo, or c = hi                       q = 0, or q = 1023, on an axis that is
                                        not degenerate
======================================  =======================================

3.5 Unsplit jobs
----------------

A job is unsplit when all three axes are degenerate. Every key of an unsplit
job is 0, and its records leave as slices of 16 in arrival order (section 4.2).
When at least one axis is not degenerate, the centroid at lo on that axis gets
q = 0 and the centroid at hi gets q = 1023. Bit 9 of that axis lies in digit 0,
so at least two bins of digit 0 are non-empty. Every job that a split creates
is therefore strictly smaller than its parent, and a spilled job can never come
back as itself.

4 Partitioning
==============

4.1 Chunks and the fill
-----------------------

Pass 2 of a job is taken in chunks of 2,048 centroids, and the last chunk holds
the rest. A job of more than 2,048 primitives is a spill job. The engine
processes one chunk at a time. Buffer 0 is filled only when the engine is
completely idle, which means no queued bin, no scatter in progress, an empty
leaf queue and a sorter that has finished reading. Deeper levels scatter back
into buffer 0, so a weaker condition would let a new chunk overwrite records
that are still being partitioned.

The fill writes the records into buffer 0 at index 0, 1, 2 and so on in arrival
order, two a cycle, while the histogram counts digit 0.

4.2 Run entries
---------------

The scheduler hands work to the sorter as run entries through the leaf queue.
The four kinds are listed below.

+----------+----------------------------+-------------------------------------+
| Kind     | Created for                | Leaves as                           |
+==========+============================+=====================================+
| LEAF     | A bin of 1 to 16 records   | One run sorted by {key, id}         |
+----------+----------------------------+-------------------------------------+
| SLICE    | An unsplit chunk, or a bin | ceil(n/16) runs of 16 consecutive   |
|          | of more than 16 records    | buffer records, the last with the   |
|          | after digit 7              | rest, each sorted by {key, id}      |
+----------+----------------------------+-------------------------------------+
| SPILL    | A non-empty digit-0 bin of | One run with ``out_spill`` set,     |
|          | a spill chunk              | then one spill descriptor           |
+----------+----------------------------+-------------------------------------+
| DONE     | The end of a job           | One completion descriptor           |
+----------+----------------------------+-------------------------------------+

4.3 Levels
----------

After the fill, a chunk is handled by the first rule below that applies.

1. An unsplit chunk becomes one SLICE entry over buffer 0 from index 0.
2. A chunk of a job that is not a spill job and holds at most 16 records
   becomes one LEAF entry over buffer 0 from index 0. It is not scattered.
3. Otherwise level 0 scatters buffer 0 into buffer 1 on digit 0.

Level L partitions on digit L. It reads buffer L mod 2 and writes buffer (L+1)
mod 2. A child occupies its parent's range in the destination buffer, and child
d starts at the parent's start plus the counts of all digits below d. For each
parent the histogram counts the next digit, the prefix sum turns the counts
into 16 bin write pointers, and the lanes read the parent's records, claim a
slot from the pointers and write each record into its slot.

A parent's scatter has drained when every write of it has left the bank-port
arbiters. Its children are then pushed in digit order. Empty bins are dropped.
For a spill chunk each child becomes a SPILL entry and the chunk ends after
level 0. Otherwise each child is handled as follows.

* A child of 16 records or fewer becomes a LEAF entry.
* A child of more than 16 records is queued in the bin queue for level L + 1
  while L < 7.
* A child of more than 16 records after level 7 holds equal keys and becomes a
  SLICE entry.

Bins are taken from the bin queue in the order queued, so the levels run
breadth first. After the job's last chunk, a DONE entry follows its last run
entry.

4.4 Bin queue
-------------

The bin queue is a 128 x 64 SRAM used as a FIFO. A queued bin holds more than
16 records, and a record belongs to at most one queued bin, because children
are pushed only after their parent has been taken. At most 2,048 / 17 = 120
bins can therefore be queued at once, and the queue cannot overflow.

4.5 Leaf queue
--------------

The leaf queue holds 32 run entries in flip-flops and feeds the sorter. One
parent pushes at most 17 entries, its 16 children and the job's DONE entry. The
scheduler starts a new parent's scatter only when 17 entries are free, and it
reserves them until that parent's children have been pushed. A push therefore
always finds room.

This stall cannot deadlock. The stall only delays the start of a scatter, and a
scatter once started needs nothing from the leaf queue or the sorter. The
sorter empties the leaf queue using only bank reads and the output links. Its
reads wait at most for the writes of the scatter in progress, which drain on
their own (section 9.2). The sorter therefore frees entries as long as the
neighbour accepts output, and the stall always clears.

4.6 Sorter
----------

The sorter reads a run entry's records from either buffer as soon as the entry
reaches the head of the leaf queue. The children of a parent are complete in
the destination buffer by then, because an operation that leaves a bank-port
arbiter later also reaches its bank later (section 9.2). The sorter holds two
stores of 16 records. It inserts two records a cycle into one store while it
sends the other two records a beat.

5 Count checks and errors
=========================

Each pass ends at the beat with ``in_last``. A pass is correct when the number
of centroids in its beats, up to and including the ``in_last`` beat, equals the
primitive count of the job descriptor. Empty beats (``in_keep`` = 2'b00) are
legal anywhere in a pass, the ``in_last`` beat included, so a pass whose last
centroid is followed by an empty ``in_last`` beat is correct. Centroids beyond
the count are accepted and discarded, and the pass is then in error. The
outcome of each error is listed below.

+-----------------------+-----------------------------------------------------+
| Case                  | Result                                              |
+=======================+=====================================================+
| Pass 1 holds more or  | Pass 1 error. Pass 2 is still taken in full, up to  |
| fewer centroids than  | its ``in_last``, and discarded. The job sends no    |
| the count             | record and ends with a completion descriptor with   |
|                       | bit 44 set.                                         |
+-----------------------+-----------------------------------------------------+
| Pass 2 holds fewer    | Pass 2 error. The chunk still being filled when the |
| centroids than the    | ``in_last`` beat arrives is discarded. A chunk that |
| count                 | the ``in_last`` beat completes is kept, and the     |
|                       | next chunk is then discarded with no record.        |
+-----------------------+-----------------------------------------------------+
| Pass 2 holds more     | Pass 2 error. The chunk that holds the count-th     |
| centroids than the    | centroid is discarded, together with every later    |
| count                 | centroid of the pass. The completion descriptor can |
|                       | be sent before the pass's ``in_last`` beat is       |
|                       | taken.                                              |
+-----------------------+-----------------------------------------------------+

A discarded chunk sends none of its records. Chunks already sent stay sent. The
errored chunk is always the job's last processed chunk, and it pushes only the
DONE entry. The completion descriptor has bit 45 set, and bits 45 and 43 are
zero after a pass 1 error because pass 2 is not checked and the job is not
quantized. Both errors also set their sticky bits in the ERROR register when
the completion descriptor transfers.

6 Spill
=======

A spill job is partitioned on digit 0 only. Each chunk is filled into buffer 0,
scattered into buffer 1 and read out as one spill run per non-empty digit-0
bin, in digit order. Each spill run is followed by its spill descriptor, which
carries the tag, the chunk index, the bin and the run's record count. The next
chunk is filled only when the engine is idle again. At that point at most 64
records of the previous chunk are still unsent, held in the sorter's two stores
and return buffer and in the output registers. The node writer collects a
bin's runs from all chunks into a new job, which computes its own bounds.

An unsplit spill job does not spill. Each of its chunks leaves as slices of 16
in arrival order, and its completion descriptor has bit 43 set.

7 Output order
==============

7.1 Fixed order
---------------

The output is one stream of runs and descriptors in leaf-queue order. For a job
that is not a spill job this is breadth-first order: the level-0 children in
digit order, then the children of each queued bin in digit order, bin by bin in
the order queued. Within a run the records are sorted by {key, id}, so records
with equal keys are ordered by ID. The slices of an unsplit chunk follow
arrival order. A spill chunk's runs follow digit order. Every job ends with
exactly one completion descriptor, after its last record. Jobs leave in START
order.

7.2 Free order
--------------

The order in which records reach a destination buffer depends on bank conflicts
and stalls. Two orders are therefore free, and a testbench must compare them as
sets.

* Which records form each slice of an equal-key bin (a SLICE entry created
  after digit 7). The number and sizes of the slices are fixed.
* The order of the records within a spill run.

7.3 Order between the links
---------------------------

The output link and the descriptor link carry one ordered stream. A descriptor
is offered only after the last beat before it has transferred, and no beat is
offered while a descriptor before it waits. ``out_valid`` and ``desc_valid``
are therefore never high in the same cycle, and a completion descriptor is
never seen before the last record of its job.

8 Units and cell counts
=======================

The units, one module each, are listed below in data-flow order with their
cell counts from synthesis at ``LANES`` = 3. The counts include the buffers
that ABC inserts and the clock gates that synthesis infers, and exclude the
SRAM macros and the scan flip-flops, which are swapped in at placement.

================  ======  ======  =============================================
Unit              Cells   um2     Function
================  ======  ======  =============================================
``mrp_regs``      1,010   145     AXI4-Lite slave, job descriptor and status
                                  registers, job queue
``mrp_clocks``    11      1       AXI clock divider, reset synchronizers, unit
                                  clock gates
``mrp_in_link``   5,089   668     Input registers, pass control and count check
``mrp_bounds``    3,622   487     Per-axis FP32 minimum and maximum, two
                                  centroids a cycle
``mrp_scale``     3,036   416     Iterative FP32 divider for the three scales
``mrp_quant``     29,205  3,920   Two quantizer lanes of ten stages, Morton
                                  interleave
``mrp_hist``      3,921   465     16-bin histogram, prefix sum and bin write
                                  pointers
``mrp_lane``      4,719   788     Three partition lanes: record input queue,
                                  bin pointer claim, write offer
``mrp_xbar``      21,931  3,040   Per-bank grant, write queues, bank-port
                                  arbiters, write and read crossbars
``mrp_sched``     7,971   1,100   Bucket scheduler: bin queue, leaf queue,
                                  level and buffer control, read issue
``mrp_sorter``    13,807  2,070   Local sorter with two stores of 16 records
``mrp_out_link``  888     140     Output and descriptor link registers
Total             95,274  13,020  About 95,000 cells at three lanes
================  ======  ======  =============================================

The planned size of about 50,000 cells rested on unit estimates that the first
synthesis did not bear out. The quantizer's six FP32 subtractors and two
multipliers with their stage registers, the crossbar's 16:1 read selects and
two-entry write queues of 72 bits for each of 16 banks, and the sorter's 30
comparators of 62 bits account for most of the difference. A lane costs about
1,600 cells of its own and about 4,000 with its share of the crossbar, the
claim logic and the read issue, so no value of ``LANES`` from 3 to 6 comes
near 50,000. ``LANES`` is therefore 3, the value nearest 50,000, and the
planned size of this specification is corrected to about 95,000 cells and
13,000 um2 of standard cells before scan. The design is neither padded nor
cut. Hold buffers added in layout are counted separately.

9 Record memory and bank access
===============================

9.1 Bank organisation
---------------------

The 17 memories are listed below. A wrapper holds the macro and nothing else of
the datapath.

=================  ===================  ============  =====  =========
Instance           Macro                Size (um)     Count  Use
=================  ===================  ============  =====  =========
``u_bank[0..7]``   ``fakeram_256x64``   16.72 x 42.0  8      Buffer 0
``u_bank[8..15]``  ``fakeram_256x64``   16.72 x 42.0  8      Buffer 1
``u_bin_queue``    ``fakeram7_128x64``  16.72 x 21.6  1      Bin queue
=================  ===================  ============  =====  =========

Record r (0 to 2,047) of buffer b lies in bank 8b + (r mod 8) at row r / 8, so
eight consecutive records fall in eight different banks. Both macros have one
read-write port, with read data valid 218 ps after the clock, 50 ps setup and
50 ps hold. Read data of a macro is unknown after an edge at which it was not
enabled, so read data is captured only in the cycle after a read. The macro
Liberty files have a typical view only, so every timing figure that rests on a
macro is an estimate.

9.2 Access rules
----------------

Each bank has one port arbiter at the centre, which sends one operation a cycle
down that bank's pipeline. The operation is either a write from the bank's
write queue or a read granted by the scheduler. A write that has spent one
cycle in the queue wins. Otherwise the read wins, because the read prefetch
relies on a fixed latency. The scheduler grants a read only to a bank whose
arbiter has no such write in that cycle, so a granted read always proceeds.
Every write leaves the queue in the cycle in which it enters or in the next. A
read waits only while writes for its bank are queued, and those come from a
scatter already in progress. From the arbiter, reads and writes take the same
number of cycles to reach the bank, and every bank takes the same number, so
operations reach a bank in arbiter order and read returns never collide.

A lane claims its record's slot from the bin write pointers. When several lanes
claim from one pointer in a cycle, the claims are ordered by lane number. The
lane then offers the record to its destination bank. The per-bank grant picks
one lane per bank per cycle in round-robin order and sets the crossbar select
in the same cycle. A losing lane offers again in the next cycle. A granted
record has left the lane.

The bin pointer claim (up to ``LANES`` records a cycle into 16 pointers), the
histogram increment (up to ``LANES`` keys a cycle into 16 counters) and the
per-bank grant are single-cycle loops and must stay so.

9.3 Read path
-------------

The read path is given below. ``READ_LATENCY`` counts from the grant to the
data in the consumer's register. It is 4 without the spare stage and 5 with it.

=====  =======  ====================================================
Cycle  Place    Stage
=====  =======  ====================================================
0      Centre   Scheduler read grant and bank-port arbiter
1      Channel  Bank address and enable register
2      Bank     SRAM captures the address, data 218 ps later
3      Channel  Read-return register
4      Centre   Read crossbar, consumer record register
5      Path     Spare repeater stage, taken by every bank or by none
=====  =======  ====================================================

9.4 Write path
--------------

The write path is given below. ``WRITE_LATENCY`` counts from the lane output
register to the SRAM write edge and is at most 4.

=====  =======  ===============================================================
Cycle  Place    Stage
=====  =======  ===============================================================
0      Centre   Lane output register, per-bank grant and crossbar select
1      Centre   Per-bank write queue, then the bank-port arbiter
2      Channel  Bank address, write data and enable register
3      Bank     SRAM write edge
4      Centre   One cycle of wait behind a read, taken only after a lost
                arbitration
=====  =======  ===============================================================

9.5 Queue depths
----------------

The queue depths and the bounds that set them are listed below.

================  ================  ===================================
Queue             Depth             Bound
================  ================  ===================================
Lane input queue  READ_LATENCY + 2  Credit round trip of the prefetch
Bank write queue  2                 One write waits at most one cycle
Leaf queue        32                17 reserved per parent, section 4.5
Bin queue         128               At most 120 bins, section 4.4
Job queue         2                 Jobs waiting for the front end
================  ================  ===================================

The scheduler issues a read for a lane only against a free entry of that lane's
input queue, and it counts reads in flight as occupied. An entry freed by the
lane is seen by the scheduler one cycle later, because the count is registered,
and is used for a grant in the cycle after that. The credit loop is therefore
READ_LATENCY + 2 cycles long, and a lane needs that many entries to take one
record every cycle. That is 6 entries at a read latency of 4 and 7 at 5.

The grant passes at most one write to a bank each cycle, and a write leaves the
queue at the latest in the cycle after it enters (section 9.2). A bank's write
queue therefore never holds more than two records, and every write passes the
arbiter by cycle 2 of the write path. The grant needs no back-pressure from the
write queues.

10 Clocks and modes
===================

The clocks are listed below. Their names and the mode names are fixed, because
the sign-off limits use them.

============  =======  =========  =============================================
Clock         Period   Mode       Source
============  =======  =========  =============================================
``clk``       1.0 ns   ``func``   Port ``clk``
``axi_clk``   2.0 ns   ``func``   Generated at the output of the divider's
                                  clock gate ``u_axi_gate``, edges 1, 2 and 5
                                  of ``clk``
``scan_clk``  10.0 ns  ``shift``  Port ``clk``
============  =======  =========  =============================================

The AXI clock is the core clock passed through an integrated clock gate
(``ICGx2_ASAP7_75t_R``). Its enable is the toggle register ``axi_toggle`` on
``clk`` ORed with the AXI reset. The toggle is cleared during an AXI reset and
is inverted on every other cycle, so ``axi_clk`` pulses on every other ``clk``
edge and is high for the first half of that cycle. During an AXI reset it
pulses on every ``clk`` edge. The AXI clock shares the core tree and is
synchronous to ``clk``. No clock is asynchronous in mode ``func``. The port
``axil_phase`` carries ``axi_toggle``, which is high in the core cycle that
ends with an ``axi_clk`` rising edge, so that the register fabric can sample
the AXI4-Lite signals on the right core edges.

Mode ``func`` has ``scan_en`` at 0 by case analysis and runs on ``clk`` and
``axi_clk``. Mode ``shift`` has ``scan_en`` at 1. Every clock gate then passes
the clock through its test enable, and every register shifts on ``scan_clk``.

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, and 5% OCV
derates apply at every corner. The macro timing arcs come from a typical view
only and carry a further 10% derate. Scan uses 16 chains, stitched by
placement, with ``scan_en`` as the shift enable. The ASAP7 scan flip-flop
(``SDFHx*``) has only an inverted output, so the chains invert.

11 Resets
=========

11.1 Mechanism
--------------

Each clock domain has its own reset input, ``rst_core_n`` for the core and
``rst_axil_n`` for the AXI4-Lite registers. Both are asynchronous and active
low. Each is sampled on the free-running ``clk`` by a chain of three registers,
a two-register synchronizer and one more register. Assertion and release both
pass through the chain, and no register in the design has an asynchronous
clear, so every reset signal changes only on a ``clk`` edge. The chain drives
two active-high resets for its domain.

==========  ==================  ===============================================
Reset       Source              Clears
==========  ==================  ===============================================
Port reset  Stage 2 OR stage 3  The registers that drive port handshakes
                                (``in_ready``, ``out_valid``, ``desc_valid``
                                and the AXI4-Lite ready and valid outputs)
Reset       Stage 3             Every other control register of the domain
==========  ==================  ===============================================

The port reset asserts one cycle before the reset and releases with it. All
resets are synchronous. Only control state is reset, and data registers are
not. Every clock gate of a domain is open while the domain is in reset, so
every register sees the reset.

In this section edge n is the n-th rising edge of ``clk`` after the reset input
changes, where edge 1 samples the new value. A first stage that resolves late
moves every figure one edge later. A testbench changes the reset inputs away
from the clock edge. Every reset pulse lasts at least 5 ``clk`` cycles, in
operation as at power-on.

11.2 Assertion
--------------

The events after a reset input falls are listed below.

====  =========================================================================
Edge  Event
====  =========================================================================
1     Stage 1 samples the input.
2     The port reset is asserted, and every clock gate of the domain opens,
      after this edge.
3     The handshake outputs of the domain are cleared, and the reset is
      asserted after this edge. This is the last edge at which a core link
      transfer can complete. In the AXI domain ``axi_clk`` pulses at this edge
      in either phase, because its gate is open, and on every later ``clk``
      edge. The divider toggle is cleared and ``axil_phase`` goes low.
4     Every other control register of the domain is cleared, which in the AXI
      domain is the AXI4-Lite logic.
====  =========================================================================

An AXI4-Lite transfer completes only at an edge that ``axil_phase`` marks, so
the last one completes at the last such edge up to edge 3. The AXI4-Lite logic
is cleared at edge 4, a later edge than its handshake outputs, so that no
transfer completes at the edge that clears the logic behind it. Where
``axil_phase`` does not mark edge 3, the open clock gate can still let a valid
meet its ready there. That handshake is not a transfer and has no effect. The
master's request stays pending and completes after the reset, where a START is
judged on the cleared JOB_COUNT unless it is written again.

11.3 Release
------------

The events after a reset input rises are listed below.

====  =========================================================================
Edge  Event
====  =========================================================================
1     Stage 1 samples the input.
3     The port reset and the reset are released after this edge.
4     The core registers leave their reset state. There is no ``axi_clk`` edge,
      because the divider toggle is still low. ``axil_phase`` rises after this
      edge.
5     First ``axi_clk`` edge, at which the AXI4-Lite registers leave their
      reset state. Later ``axi_clk`` edges are 7, 9 and so on.
====  =========================================================================

The first edge at which each port can accept a transfer is given below.

==================  =========  ================================================
Port                Reset      First accepting edge after the reset input rises
==================  =========  ================================================
Input link          Core       Edge 7 at the earliest. ``in_ready`` rises after
                               the 4th ``clk`` edge after the START's accepting
                               edge when the front end is idle, so the first
                               beat can transfer at the 5th.
Output, descriptor  Core       No fixed edge. They offer only output of a job
                               started after the reset.
START               Core       The first ``axi_clk`` edge at or after edge 2.
AW, W, AR           AXI, both  Edge 9 at the earliest.
==================  =========  ================================================

A START is judged, and STATUS is sampled, one ``axi_clk`` cycle after the
accepting edge, at an edge that samples the core's port reset. A START is
therefore refused with SLVERR, and STATUS bit 8 reads 1, for requests accepted
from edge 1 after ``rst_core_n`` falls up to edge 1 after it rises. A START
accepted at edge 1 or 2 after the fall gets SLVERR rather than being queued and
cleared, and the first START with OKAY can be accepted at the first
``axi_clk`` edge at or after edge 2 after the rise. When both resets are
released together, the first START with OKAY can therefore be accepted at the
first AXI4-Lite accepting edge.

11.4 One domain alone
---------------------

A core reset alone aborts the running job, clears the job queue and drops the
core's link handshakes. Records and descriptors in flight are lost, a run cut
short ends without ``out_last``, and no completion descriptor is sent for an
aborted or queued job. The upstream must restart the stream of any job started
after the reset, and the node writer must discard a partial job. The register
interface stays up. STATUS bit 8 reads 1 and a START completes with SLVERR
during the window given in section 11.3. JOB_COUNT, JOB_TAG, ERROR, DONE_COUNT
and LAST_TAG keep their values.

An AXI reset alone clears the AXI4-Lite registers and any AXI4-Lite transfer in
flight, which then gets no response. The core is not affected. The running job
continues on the descriptor that it took at its start, queued jobs stay queued,
and the links keep running. A START whose AW and W transfer at an edge up to
the last transfer edge of section 11.2 is queued and runs, and only its write
response is lost. A completion or count error that occurs while the AXI domain
is in reset is not recorded in DONE_COUNT, LAST_TAG or ERROR. This holds for a
completion descriptor that transfers up to edge 2 after ``rst_axil_n`` rises.
One that transfers at edge 3 or later is recorded. The divider's toggle is
reset by the AXI reset alone, so ``axi_clk`` keeps running through a core
reset.

11.5 Both together and power-on order
-------------------------------------

The two chains are independent, so a reset of both domains behaves as the two
resets alone, each on its own edges. At power-on the following order applies.

1. Power up with ``rst_core_n`` and ``rst_axil_n`` low and ``scan_en`` low.
2. Run ``clk`` with both reset inputs low for at least 5 cycles. Four edges
   bring the reset to every control register (section 11.2), and one more
   covers a first stage that resolves late. Until then the registers are
   unknown.
3. Release the two resets in either order or together.
4. Access the registers from the first accepting edge in section 11.3. A job
   can be started once both resets have been released.

12 Clock gating and idle state
==============================

The clock is gated at two levels. Gates near the root serve each unit group and
bank row, and synthesis infers register-level gates from enables. The
root-level gates are listed below with the conditions that open them.

===============  =====================  =======================================
Clock            Open while             Loads
===============  =====================  =======================================
``axi_clk``      Toggle, AXI reset      AXI4-Lite registers
``clk_front``    Front end, core reset  ``mrp_in_link``, ``mrp_bounds``,
                                        ``mrp_scale``, ``mrp_quant``
``clk_engine``   Engine, core reset     ``mrp_hist``, lanes, ``mrp_xbar``,
                                        ``mrp_sched``, bank pipelines
``clk_sorter``   Sorter, core reset     ``mrp_sorter``, ``mrp_out_link``
``clk_bank[0]``  Engine, core reset     SRAM clock pins of buffer 0
``clk_bank[1]``  Engine, core reset     SRAM clock pins of buffer 1
``clk_queue``    Engine, core reset     Bin-queue SRAM clock pin
``clk``          Always                 Job queue, reset synchronizers,
                                        ``axi_toggle``
===============  =====================  =======================================

A group is active when it holds any state that is not idle or when an input
transfer is offered to it. Its clock stops only while it is not active. A unit
must then hold its outputs constant, and its idle state must need no clock to
make progress. An idle unit drives every handshake output low.

The root-level gates lie about 400 ps of clock tree ahead of the registers, so
a unit's busy term, which is deep logic, cannot reach its gate directly. It is
registered on the free clock, and the gate opens on the registered busy term
of the previous cycle or on a direct offer. The gate is therefore open in
every cycle in which the direct terms would open it, and in one more cycle
after a group goes idle. Busy cannot rise in a cycle after one with neither
busy nor an offer, because an idle group with no offer stays idle. Each gate
also holds its own copy of the reset's third stage, so that the reset term
does not pass the reset's fanout tree.

With no job, the unit gates are closed. Only the clock root and gates, the
divider, the AXI4-Lite registers, the job queue and the reset synchronizers are
clocked. Standard-cell power in that state is held to the idle limit of section
15.

13 Floorplan
============

13.1 Outline
------------

The outline is derived from the macro area and the standard-cell area with
scan at 52% utilization, where utilization counts macros, cells and taps over
the core area. The plan's first outline of about 215 um x 175 um rested on an
estimate of 8,000 um2 of cells. The first synthesis gave about 13,000 um2
before scan, so that outline would have started near 70%, and the outline is
derived from the synthesized area as shown below.

============  =================================================================
Area (um2)    Item
============  =================================================================
11,236        16 banks, 16 x 16.72 um x 42.0 um
361           Bin queue, 16.72 um x 21.6 um
11,597        Macros
about 13,000  Standard cells from synthesis at ``LANES`` = 3
about 1,400   Scan flip-flops in place of plain ones (19,400 at 0.073 um2)
about 230     Tap cells
about 50,500  Core area, (11,597 + 14,630) / 0.52
============  =================================================================

The die is 255.0 um x 209.0 um (53,295 um2, aspect 1.22) with a core margin of
2.16 um, which gives a core of 250.7 um x 203.0 um in whole rows. This outline
is fixed at RTL freeze, and the placed design fills 52.0% of the core. The width is set by
the bank rows. Four facing pairs take 4 x (2 x 16.72 + 10) = 174 um, which
leaves about 77 um for the gaps between the pairs and at the row ends, where
the band's routes cross the rows. The height is set by the band. Two rows of
42 um leave a band of about 120 um.

13.2 Bank rows
--------------

Buffer 0 forms the north row and buffer 1 the south row, each flush with its
core edge. Each row is four facing pairs of banks. The west bank of a pair is
mirrored (FN), so that both pin edges face one channel of about 10 um. Only the
bank address, write data, enable and read-return registers of the two banks
(about 290 flip-flops a pair) are placed in that channel, by region, and the
placer is kept from filling the rest of it. The bin-queue SRAM is placed
against the south row beside the scheduler.

13.3 Band
---------

The band between the rows holds the logic in data-flow order from west to east.

* West third: input registers, bounds, scale and quantizer.
* Centre: histogram, lanes, crossbar and scheduler, with the AXI4-Lite
  registers at the north side.
* East third: sorter and output registers.

The farthest bank pin lies about 165 um (Manhattan) from the crossbar centre.
The cycle from the arbiter to the channel register covers that distance with
repeaters.

13.4 Pins
---------

Pins are placed by script on the edges listed below. Pins on the north and
south edges use M5 and M7 and cross the bank rows above the macros, whose
obstructions stop at M4.

=============  ================================================================
Edge           Pins
=============  ================================================================
West           Input link (``in_*``)
East           Output link (``out_*``) and descriptor link (``desc_*``)
North, centre  AXI4-Lite (``axil_*``)
South, centre  ``clk``, ``rst_core_n``, ``rst_axil_n``, ``scan_en``,
               ``scan_in``, ``scan_out``
=============  ================================================================

13.5 Power grid and routing
---------------------------

The grid has M1 and M2 rails, M5 and M6 straps over the band and over the
banks, where they join the banks' M4 supply pins, and a mesh on M8 and M9. The
mesh carries power only and provides the block's supply pins. Signals route on
M2 to M7, and M1 carries cell pins only.

13.6 Clock tree
---------------

The clock root is at the centre of the south edge. The SRAM clock pins hang on
the register tree after the tree is built. Each bank row's clock arrives about
50 ps ahead of the channel registers, and the banks of a row are gated
together. The early clock covers the macros' 50 ps hold against a flip-flop
clock-to-output of about 30 ps at FF, and the read path's slack from the SRAM
output absorbs it. Without it about 1,250 macro inputs would each need several
hold buffers in the channels.

14 Power and IR budget
======================

Static IR drop must stay within 3% on each rail, VDD and VSS. The block is one
level, so the whole 3% applies from its supply pins on M8 and M9 to the cell
and macro pins. The analysis adds the macro power below to the standard-cell
power of the sustained workload. The macro figures are estimates.

===================  ====  =====  =====
Macro                Each  Count  Total
===================  ====  =====  =====
``fakeram_256x64``   4 mW  16     64 mW
``fakeram7_128x64``  2 mW  1      2 mW
===================  ====  =====  =====

15 Targets
==========

The targets and where each is measured are listed below. No target is relaxed,
and every timing exception has a written reason.

====================================  =========================================
Target                                Measured by
====================================  =========================================
Setup and hold met at SS with 5% OCV  Sign-off, modes ``func`` and ``shift``
Hold met at FF                        Sign-off
SLVT at most 25% of cells             Project script on the final netlist
Idle power at most 15% of full load   Sign-off power on bench runs
                                      ``test=idle`` and ``test=workload``,
                                      standard cells only
Static IR drop at most 3% per rail    Sign-off
Read latency at most 5 cycles         Latency monitor on ``test=workload``,
                                      farthest bank
Write latency at most 4 cycles        Latency monitor on ``test=workload``,
                                      farthest bank
At most 6,000 cycles a job            Bench run ``test=workload``, figure
                                      ``job_cycles``
Utilization 52% at the start          Floorplan check script
Aspect ratio at most 1.3              Floorplan check script, with the outline
                                      fixed at RTL freeze
About 50,000 cells (estimate)         First synthesis record in runs/
====================================  =========================================

Synthesis uses LVT as the base flavour, with SLVT allowed for repair and RVT
where slack allows. The worst logic paths are the bin pointer claim, the
per-bank grant, the histogram increment and the quantizer multiplier. Each must
meet 1 ns at SS after scan, clock gates, OCV and uncertainty, with about 5% to
spare at placement.
