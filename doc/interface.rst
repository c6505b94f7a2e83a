=====================================
Heilbronn-MRP Interface Specification
=====================================

1 Ports
=======

Heilbronn-MRP has a 256-bit input link on the west edge, a 128-bit output link
and a 64-bit descriptor link on the east edge, an AXI4-Lite register slave on
the north edge, and clock, resets and scan on the south edge. Every port is
registered. Each input is captured in a register before it reaches logic,
except ``out_ready``, ``desc_ready``, ``axil_bready`` and ``axil_rready``,
which enable the registers of the output that they acknowledge. Each output is
driven straight from a register, except ``scan_out``, which the scan chains
drive.

The budget of a port is the external delay at its clock, and it applies in both
directions. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.
In mode ``shift`` every port has 2.0 ns each way, which is 20% of the shift
period.

1.1 Clock, reset and scan
-------------------------

The south-edge ports are listed below.

==============  ===  =====  ========  ======  =================================
Port            Dir  Width  Clock     Budget  Meaning
==============  ===  =====  ========  ======  =================================
``clk``         in   1                        Core clock, 1.0 GHz. Also
                                              ``scan_clk`` in mode ``shift``.
``rst_core_n``  in   1      async             Core reset, active low,
                                              synchronized inside.
``rst_axil_n``  in   1      async             AXI4-Lite reset, active low,
                                              synchronized inside.
``scan_en``     in   1      scan_clk  2.0 ns  Shift enable. Held at 0 in mode
                                              ``func``.
``scan_in``     in   16     scan_clk  2.0 ns  Scan chain inputs.
``scan_out``    out  16     scan_clk  2.0 ns  Scan chain outputs. The chains
                                              are stitched in layout.
==============  ===  =====  ========  ======  =================================

1.2 Input link
--------------

The input link carries the centroids from the L2 load stream. Its ports are
listed below.

============  ===  =====  =====  ======  ======================================
Port          Dir  Width  Clock  Budget  Meaning
============  ===  =====  =====  ======  ======================================
``in_valid``  in   1      clk    550 ps  A beat is offered.
``in_ready``  out  1      clk    550 ps  The block accepts a beat.
``in_data``   in   256    clk    550 ps  Two centroid slots (section 3.1).
``in_keep``   in   2      clk    550 ps  Bit k set when slot k holds a
                                         centroid.
``in_last``   in   1      clk    550 ps  Last beat of a pass.
============  ===  =====  =====  ======  ======================================

1.3 Output link
---------------

The output link carries sorted records to the node writer. Its ports are listed
below.

=============  ===  =====  =====  ======  =====================================
Port           Dir  Width  Clock  Budget  Meaning
=============  ===  =====  =====  ======  =====================================
``out_valid``  out  1      clk    450 ps  A beat is offered.
``out_ready``  in   1      clk    450 ps  The node writer accepts a beat.
``out_data``   out  128    clk    450 ps  Two record slots (section 3.3).
``out_keep``   out  2      clk    450 ps  2'b11, or 2'b01 on the last beat of a
                                          run of odd length.
``out_last``   out  1      clk    450 ps  Last beat of a run.
``out_spill``  out  1      clk    450 ps  Every beat of a spill run.
=============  ===  =====  =====  ======  =====================================

1.4 Descriptor link
-------------------

The descriptor link carries completion and spill descriptors to the node
writer. Its ports are listed below.

==============  ===  =====  =====  ======  ===========================
Port            Dir  Width  Clock  Budget  Meaning
==============  ===  =====  =====  ======  ===========================
``desc_valid``  out  1      clk    400 ps  A descriptor is offered.
``desc_ready``  in   1      clk    400 ps  The node writer accepts it.
``desc_data``   out  64     clk    400 ps  Descriptor (section 3.4).
==============  ===  =====  =====  ======  ===========================

1.5 AXI4-Lite
-------------

The register slave has 8-bit byte addresses, 32-bit data and no PROT signals.
Its ports are listed below.

================  ===  =====  =======  ======  ================================
Port              Dir  Width  Clock    Budget  Meaning
================  ===  =====  =======  ======  ================================
``axil_awvalid``  in   1      axi_clk  800 ps  Write address valid.
``axil_awready``  out  1      axi_clk  800 ps  Write address ready.
``axil_awaddr``   in   8      axi_clk  800 ps  Write byte address.
``axil_wvalid``   in   1      axi_clk  800 ps  Write data valid.
``axil_wready``   out  1      axi_clk  800 ps  Write data ready.
``axil_wdata``    in   32     axi_clk  800 ps  Write data.
``axil_wstrb``    in   4      axi_clk  800 ps  Byte strobes.
``axil_bvalid``   out  1      axi_clk  800 ps  Write response valid.
``axil_bready``   in   1      axi_clk  800 ps  Write response ready.
``axil_bresp``    out  2      axi_clk  800 ps  OKAY (2'b00) or SLVERR (2'b10).
``axil_arvalid``  in   1      axi_clk  800 ps  Read address valid.
``axil_arready``  out  1      axi_clk  800 ps  Read address ready.
``axil_araddr``   in   8      axi_clk  800 ps  Read byte address.
``axil_rvalid``   out  1      axi_clk  800 ps  Read data valid.
``axil_rready``   in   1      axi_clk  800 ps  Read data ready.
``axil_rdata``    out  32     axi_clk  800 ps  Read data.
``axil_rresp``    out  2      axi_clk  800 ps  OKAY (2'b00) or SLVERR (2'b10).
``axil_phase``    out  1      clk      800 ps  High in the ``clk`` cycle that
                                               ends with an ``axi_clk`` rising
                                               edge. Low during an AXI4-Lite
                                               reset.
================  ===  =====  =======  ======  ================================

The AXI4-Lite signals are timed on ``axi_clk``, which is ``clk`` divided by two
inside the block (the block specification, section 10). The register fabric
runs on ``clk`` and uses ``axil_phase`` to find the ``clk`` edges that are
``axi_clk`` edges. A transfer on an AXI4-Lite channel completes only at such an
edge.

2 Link transfers
================

2.1 Handshake
-------------

The three links use one valid/ready rule. A transfer completes at a rising edge
of ``clk`` at which valid and ready are both high. Once valid is high, the
sender holds it and every payload signal unchanged until the transfer. Ready
can rise and fall in any cycle and can be high before valid. The block keeps
this rule on its outputs and requires it on ``in_valid``. Each link takes one
transfer a cycle at full rate.

2.2 Input link
--------------

A job is sent as two passes, pass 1 and then pass 2, each ending with a beat
that has ``in_last`` set. The passes of the jobs follow START order. Each beat
carries zero, one or two centroids, as ``in_keep`` marks them. Any value of
``in_keep`` is legal, and 2'b00 is an empty beat. ``in_data`` is ignored in a
slot whose ``in_keep`` bit is clear. Within a beat, slot 0 comes before slot 1.

``in_ready`` is high while the front end holds a job and its two-beat input
buffer has room, and low while it holds none. Up to two beats can therefore be
taken after the ``in_last`` beat of a pass, in the scale step, while pass 2
waits for the engine to become idle, which can take a whole job's levels, and
before the next job's START. They are kept in order for the next pass in START
order, so the upstream may offer a job's beats before its START. The rules for
a pass with the wrong number of centroids are given in the block
specification, section 5.

2.3 Output link
---------------

Records leave in runs of 1 to 16 records, or of 1 to 2,048 for a spill run. A
run starts in slot 0 of a new beat, and every beat but the last of a run holds
two records. ``out_last`` marks the last beat of each run, and ``out_spill`` is
set on every beat of a spill run. The order of runs and records is given in the
block specification, section 7.

2.4 Descriptor link
-------------------

Each job ends with exactly one completion descriptor. Each spill run is
followed by one spill descriptor. The descriptor link and the output link carry
one ordered stream. A descriptor is offered only after the last beat before it
has transferred, and no beat is offered while a descriptor before it waits.
``out_valid`` and ``desc_valid`` are therefore never high in the same cycle.

3 Formats
=========

3.1 Input beat
--------------

Centroid k (0 or 1) of a beat occupies ``in_data[128k+127:128k]`` as listed
below. The coordinates are IEEE 754 binary32.

==============  =====
Bits of slot k  Field
==============  =====
[31:0]          x
[63:32]         y
[95:64]         z
[127:96]        ID
==============  =====

3.2 Record
----------

A record is 64 bits, {2'b00, key[29:0], id[31:0]}. The key and its digits are
defined in the block specification, section 2, and the quantization in
section 3.

3.3 Output beat
---------------

Record k (0 or 1) of a beat occupies ``out_data[64k+63:64k]``. When
``out_keep`` is 2'b01, ``out_data[127:64]`` is not defined.

3.4 Descriptors
---------------

Bits 63 and 62 of ``desc_data`` give the kind of descriptor, 2'b01 for a
completion and 2'b10 for a spill. Bits not listed below are zero. The
completion descriptor is listed first.

=======  =======================================
Bits     Field
=======  =======================================
[63:62]  2'b01
[61:46]  Tag of the job
[45]     Pass 2 count error
[44]     Pass 1 count error
[43]     Unsplit job (all three axes degenerate)
[23:0]   Primitive count of the job descriptor
=======  =======================================

The spill descriptor is listed below.

=======  ===========================================
Bits     Field
=======  ===========================================
[63:62]  2'b10
[61:46]  Tag of the job
[44:32]  Chunk index, from 0
[19:16]  Bin, the digit-0 value of the run's records
[11:0]   Record count of the run, 1 to 2,048
=======  ===========================================

4 Registers
===========

The registers are listed below. Addresses are byte addresses, and
``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are ignored. Fields not listed
read as 0 and ignore writes.

============  ==========  ======  ===========  ================================
Address       Name        Access  Reset        Fields
============  ==========  ======  ===========  ================================
0x00          ID          RO      0x4D52_5001  [31:0] block identifier
0x04          JOB_COUNT   RW      0            [23:0] primitive count of the
                                               next job, 1 to 16,777,215
0x08          JOB_TAG     RW      0            [15:0] tag of the next job
0x0C          START       WO      0            [0] write 1 to queue {JOB_COUNT,
                                               JOB_TAG}. Reads return 0.
0x10          STATUS      RO      see below    Front end, engine, job queue and
                                               core reset state
0x14          ERROR       RW1C    0            Sticky error bits
0x18          DONE_COUNT  RO      0            [31:0] completion descriptors
                                               sent, wrapping
0x1C          LAST_TAG    RO      0            The last completion's tag and
                                               error bits
0x20 to 0xFC  none        none                 Unmapped, SLVERR
============  ==========  ======  ===========  ================================

The fields of STATUS are listed below. STATUS reads 0 when the block is idle
and the core is out of reset.

=====  ========================================================================
Bits   Field
=====  ========================================================================
[0]    Front end busy: the front end holds a job in pass 1, the scale step or
       pass 2.
[1]    Engine busy: a chunk of a job has entered the engine, and a run entry,
       record or descriptor of it has not yet transferred.
[2]    Job queue full: two jobs wait for the front end.
[4:3]  Jobs waiting in the job queue, 0 to 2.
[8]    Core in reset (the block specification, section 11.3).
=====  ========================================================================

A read accepted at a later edge than a START sees that job in bits 0 and 4:3.
With no later job, a read accepted 4 ``clk`` cycles or more after a job's
completion descriptor has transferred reads bit 1 as 0, and reads bit 0 as 0
once 12 ``clk`` cycles or more have also passed since the last beat of its
pass 2.

The fields of ERROR and LAST_TAG are listed below. A bit of ERROR is cleared by
writing 1 to it with its byte strobe set.

========  =======  ============================================================
Register  Bits     Field
========  =======  ============================================================
ERROR     [0]      Pass 1 count error, set when a completion descriptor with
                   bit 44 transfers
ERROR     [1]      Pass 2 count error, set when a completion descriptor with
                   bit 45 transfers
ERROR     [2]      START refused, set when a START completes with SLVERR
LAST_TAG  [15:0]   Tag of the last completion descriptor sent
LAST_TAG  [31:30]  Its bits 45 and 44, pass 2 and pass 1 count error
========  =======  ============================================================

DONE_COUNT, LAST_TAG and ERROR bits 0 and 1 change together when a completion
descriptor transfers. A read accepted at any later edge returns the new
values.

5 AXI4-Lite behaviour
=====================

5.1 Accept rules
----------------

One write and one read can be outstanding at a time, and the two are
independent.

* ``axil_awready`` and ``axil_wready`` are always equal, so AW and W transfer
  on the same edge. They are raised only in response to ``axil_awvalid`` and
  ``axil_wvalid`` both high while no write response is pending. A master that
  sends AW alone waits until it also sends W.
* ``axil_arready`` is raised only while no read response is pending.
* The write response follows the write's effect. ``axil_bvalid`` and
  ``axil_bresp`` hold until ``axil_bready`` is high at an ``axi_clk`` edge.
* ``axil_rvalid``, ``axil_rdata`` and ``axil_rresp`` hold until ``axil_rready``
  is high at an ``axi_clk`` edge.
* The delay from valid to ready is not fixed, and a testbench must not rely on
  it.

A write to JOB_COUNT, JOB_TAG or ERROR takes effect at the ``axi_clk`` edge at
which AW and W transfer. A read returns the register's value just before the
edge at which AR transfers, so when a read and a write to one register transfer
on the same edge, the read returns the old value. A START is judged, and enters
the job queue, at the second ``clk`` edge after its transfer. Outside an
AXI4-Lite reset that is the ``axi_clk`` edge that loads its write response, so
OKAY on a START always means that the job is queued. A read of ERROR accepted at
a later edge than a refused START's transfer sees bit 2.

5.2 Responses
-------------

The responses are listed below. A write or read not listed gets OKAY.

+------------------------------------+----------+-----------------------------+
| Access                             | Response | Effect                      |
+====================================+==========+=============================+
| START with bit 0 = 1 while two     | SLVERR   | No job is queued, and ERROR |
| jobs wait in the queue             |          | bit 2 is set.               |
+------------------------------------+----------+-----------------------------+
| START with bit 0 = 1 while the     | SLVERR   | No job is queued, and ERROR |
| core is in reset                   |          | bit 2 is set.               |
+------------------------------------+----------+-----------------------------+
| START with bit 0 = 1 while         | SLVERR   | No job is queued, and ERROR |
| JOB_COUNT is 0                     |          | bit 2 is set.               |
+------------------------------------+----------+-----------------------------+
| START with bit 0 = 0, or with      | OKAY     | None.                       |
| ``axil_wstrb[0]`` = 0              |          |                             |
+------------------------------------+----------+-----------------------------+
| Write to ID, STATUS, DONE_COUNT or | SLVERR   | None.                       |
| LAST_TAG                           |          |                             |
+------------------------------------+----------+-----------------------------+
| Write to an unmapped address       | SLVERR   | None.                       |
+------------------------------------+----------+-----------------------------+
| Read of an unmapped address        | SLVERR   | Data 0.                     |
+------------------------------------+----------+-----------------------------+
| Read of START                      | OKAY     | Data 0.                     |
+------------------------------------+----------+-----------------------------+

5.3 Write strobes
-----------------

A byte whose strobe is 0 keeps its value. A write with every strobe 0 to a RW
register completes with OKAY and changes nothing. A START acts only when
``axil_wstrb[0]`` is 1 and bit 0 of the data is 1. The other START bits and
strobes are ignored.

6 Resets at the ports
=====================

Each domain has its own reset. Every handshake output of a domain is low while
the logic behind it is in reset, so no port accepts a transfer then. A core
reset alone stops the three links and leaves the register interface up. An
AXI4-Lite reset alone stops the register interface and leaves the links
running. The edges at which each port stops and starts accepting transfers, the
window in which a START completes with SLVERR during a core reset, and the
power-on order are given in the block specification, section 11. ``out_ready``
and ``desc_ready`` are ignored while the core is in reset, and ``in_valid`` is
ignored while ``in_ready`` is low.

7 Contention and order
======================

The outcome wherever two requests can meet on one address or resource is listed
below. Where the order is free, a testbench must accept every order.

+------------------------------+----------------------------------------------+
| Requests that meet           | Outcome                                      |
+==============================+==============================================+
| Two lanes claim slots from   | The claims are ordered by lane number, and   |
| one bin pointer in one cycle | the lower lane gets the lower slot. This     |
|                              | shows only in the free orders below.         |
+------------------------------+----------------------------------------------+
| Two lanes offer records to   | Round-robin grant per bank. The losing lane  |
| one bank in one cycle        | offers again in the next cycle.              |
+------------------------------+----------------------------------------------+
| A read and a write for one   | A write that has spent one cycle in the      |
| bank in one cycle            | bank's write queue wins. Otherwise the read  |
|                              | wins.                                        |
+------------------------------+----------------------------------------------+
| Lane prefetch and sorter     | Free. The scheduler's read issue chooses,    |
| reads for one bank           | and neither waits longer than the scatter in |
|                              | progress.                                    |
+------------------------------+----------------------------------------------+
| An AXI4-Lite read and write  | The read returns the value before the write. |
| to one register on one edge  |                                              |
+------------------------------+----------------------------------------------+
| START while a job runs       | Queued. Up to two jobs wait, and a third     |
|                              | START completes with SLVERR.                 |
+------------------------------+----------------------------------------------+
| START judged at the edge at  | Refused with SLVERR. Fullness is judged      |
| which the front end takes a  | before the edge, which is the second ``clk`` |
| job from a full queue        | edge after the START's transfer.             |
+------------------------------+----------------------------------------------+
| START while the core is in   | SLVERR, and no job is queued.                |
| reset                        |                                              |
+------------------------------+----------------------------------------------+
| A completion and a write     | The bit is set.                              |
| clearing the same ERROR bit  |                                              |
| on one edge                  |                                              |
+------------------------------+----------------------------------------------+
| A completion and a read of   | The read returns the value before the        |
| DONE_COUNT or LAST_TAG on    | completion.                                  |
| one edge                     |                                              |
+------------------------------+----------------------------------------------+
| Records with equal keys in   | Ordered by ID. Records with equal key and ID |
| one run                      | are identical.                               |
+------------------------------+----------------------------------------------+
| Slices of an equal-key bin   | Which records form each slice is free. The   |
| after digit 7                | number and sizes of the slices are fixed.    |
+------------------------------+----------------------------------------------+
| Records within a spill run   | Free.                                        |
+------------------------------+----------------------------------------------+
| Runs of a job                | Fixed, in the order of the block             |
|                              | specification, section 7.1.                  |
+------------------------------+----------------------------------------------+
| Descriptors and records      | One stream in order. ``out_valid`` and       |
|                              | ``desc_valid`` are never high together.      |
+------------------------------+----------------------------------------------+
| Jobs                         | Output, completions and DONE_COUNT follow    |
|                              | START order.                                 |
+------------------------------+----------------------------------------------+
