.. ===========================================================================
.. interface.rst : ports, registers, ring frames and ordering
.. ===========================================================================

=========================================
Stateful ALU Stage: Interface Description
=========================================

1 Overview
==========

The stage (``salu``) takes one request from the match unit per cycle, alternating
between the ingress thread (0) and the egress thread (1), and returns eight
32-bit results with eight 2-bit flags exactly eight cycles later. It also passes
the 512-bit packet-body bus through two register stages, and it holds a stop on
the 16-bit register ring. Every port is sampled or driven on the rising edge of
its clock. Transfers carry a valid bit and have no backpressure. Every other
input of a transfer is ignored while its valid bit is low, except
``in_timestamp``, which is used in every cycle.

In this document edge 0 is the rising edge of ``clk`` at which a request is
sampled at the ports, and edge n is the n-th edge after it.

2 Top-level ports
=================

2.1 Match-unit interface (north edge)
-------------------------------------

The match-unit ports are listed in the following table. They belong to ``clk``.

==================  =====  ====  ============================================================
Port                Dir    Bits  Function
==================  =====  ====  ============================================================
``clk``             in     1     Core clock, 1.0 GHz
``rst_n``           in     1     Core reset, active low, synchronous to ``clk``
``in_valid``        in     1     Request valid
``in_thread``       in     1     Thread of the request (0 ingress, 1 egress)
``in_key``          in     256   Hash key
``in_operand``      in     128   Four operands, operand k in bits 32k+31 to 32k
``in_timestamp``    in     32    Current time in timestamp units, driven in every cycle
``in_length``       in     16    Frame length in bytes
``in_instr``        in     64    Instruction of row r in bits 8r+7 to 8r
``out_valid``       out    1     Result valid
``out_thread``      out    1     Thread of the request that the result answers
``out_result``      out    256   Result of row r in bits 32r+31 to 32r
``out_flag``        out    16    Flags of row r in bits 2r+1 to 2r
==================  =====  ====  ============================================================

``in_timestamp`` advances modulo 2^32 and must never step back, because ageing
and the sweep take it in idle cycles too. Every valid request gives
``out_valid`` high exactly once, unless a core reset clears it (section 7.1). A
request sampled at edge 0 gives ``out_valid`` high after edge 7, so the next
stage samples the result at edge 8. The outputs hold their value until the next
result. ``out_result`` and ``out_flag`` are zero in a cycle with ``out_valid``
low.

2.2 Pass-through bus (west and east edges)
------------------------------------------

The pass-through ports are listed in the following table. They belong to ``clk``.

==================  =====  ====  ============================================================
Port                Dir    Bits  Function
==================  =====  ====  ============================================================
``pt_in_valid``     in     1     Beat valid
``pt_in_data``      in     512   Packet-body beat
``pt_out_valid``    out    1     ``pt_in_valid`` delayed by exactly two cycles
``pt_out_data``     out    512   ``pt_in_data`` delayed by exactly two cycles
==================  =====  ====  ============================================================

A beat sampled at edge 0 is driven after edge 1 and sampled downstream at edge 2.
The data registers load only with a valid beat, so ``pt_out_data`` holds the
last valid beat while ``pt_out_valid`` is low.

2.3 Register ring (west and east edges)
---------------------------------------

The ring ports are listed in the following table. They belong to ``ring_clk``.

====================  =====  ====  ==========================================================
Port                  Dir    Bits  Function
====================  =====  ====  ==========================================================
``ring_clk``          in     1     Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``        in     1     Ring reset, active low, synchronous to ``ring_clk``
``ring_in_valid``     in     1     Beat valid
``ring_in_sof``       in     1     First beat of a frame
``ring_in_data``      in     16    Beat
``ring_out_valid``    out    1     Beat valid
``ring_out_sof``      out    1     First beat of a frame
``ring_out_data``     out    16    Beat
====================  =====  ====  ==========================================================

Each beat passes the stop with a delay of exactly two ``ring_clk`` cycles. The
frame format and the commands are given in section 5.

2.4 Scan (south edge)
---------------------

The scan ports are listed in the following table. In the RTL the scan outputs are
driven low. The chains are stitched in the layout.

==================  =====  ====  ============================================================
Port                Dir    Bits  Function
==================  =====  ====  ============================================================
``scan_en``         in     1     Shift enable, low in mission mode
``scan_in``         in     10    Chain inputs
``scan_out``        out    10    Chain outputs
==================  =====  ====  ============================================================

Chains 0 to 7 pass through the slices ``u_row0`` to ``u_row7``, and each slice
has one chain of its own registers. The top's registers on ``clk`` are shared
out so that chains 0 to 8 have equal lengths within one register: a few lead
into each slice's chain, and the rest form chain 8. Chain 9 holds the
registers on ``ring_clk``. The chains shift at 100 MHz in the ``shift`` mode,
and every clock gate is open while ``scan_en`` is high.

3 Slice ports
=============

Every port of ``salu_row`` lies on the south edge of the master, with ``cm_*``
and ``clk`` at its south-east corner. The slice has only ``clk``. The ports are
listed in the following table. The budget column gives the delay outside the
slice, from the mean clock arrival at the slice's registers, as derived in the
specification (section 8).

===================  =====  ====  ===========  ===================================================
Port                 Dir    Bits  Budget (ps)  Function
===================  =====  ====  ===========  ===================================================
``clk``              in     1     \-           Core clock
``rst_n``            in     1     600          Core reset from the top's reset pipeline
``req_valid``        in     1     600          Accepted request in this slot
``req_thread``       in     1     600          Thread of the request
``req_index``        in     10    600          Row index from the hash unit
``req_instr``        in     8     600          Instruction of this row
``req_operand``      in     128   600          The four operands
``req_timestamp``    in     32    600          Timestamp of the slot, in every cycle
``req_length``       in     16    600          Frame length
``rsp_result``       out    32    450          Row result, zero in a slot without one
``rsp_flag``         out    2     450          Row flags, zero in a slot without one
``cm_cand``          out    32    740          CMADD candidate, all ones when the row takes no part
``cm_min``           in     32    800          Minimum of the group's four candidates
``cfg_valid``        in     1     600          Configuration access to this row
``cfg_write``        in     1     600          Write (1) or read (0)
``cfg_addr``         in     12    600          Row address
``cfg_wdata``        in     64    600          Write data
``cfg_rvalid``       out    1     600          Access answered, one cycle per access
``cfg_rerror``       out    1     600          Access failed, with ``cfg_rvalid``
``cfg_rdata``        out    64    600          Read data, with ``cfg_rvalid``
``scan_en``          in     1     \-           Shift enable
``scan_in``          in     1     \-           Chain input
``scan_out``         out    1     \-           Chain output, low in the RTL
===================  =====  ====  ===========  ===================================================

3.1 Request timing
------------------

The top drives ``req_*`` from its edge-1 registers through the index select, and
the slice samples them at edge 2. ``req_valid`` is high only for a request that
the top has accepted (section 6.6). The slice drives ``rsp_result`` and
``rsp_flag`` from its edge-6 registers, through the CMADD select of section
3.2, and the top samples them at edge 7.

3.2 Conservative update
-----------------------

The slice drives ``cm_cand`` from an edge-5 register. ``salu_min4`` forms the
minimum of the four candidates of its group without a register, and the slice
registers ``cm_min`` at edge 6. It forms ``max(x, m)`` from that register in
the next cycle, straight into the SRAM write data, the bypass and, for a CMADD,
``rsp_result`` and ``rsp_flag``.
A row that does not execute CMADD in a slot drives all ones, which never lowers
the minimum.

3.3 Configuration bus
---------------------

The top drives one access for one cycle with ``cfg_valid`` high to the addressed
row (to every row for a broadcast write). The row answers every access with
exactly one cycle of ``cfg_rvalid``:

* a register write or read is answered two cycles after ``cfg_valid``,
* a read of a bank word is answered when its maintenance read has passed edge 5,
  at most 70 cycles after ``cfg_valid``; a read that cannot be issued within 64
  cycles is answered with ``cfg_rerror`` high,
* a write to the bank space, or to an address that the map does not hold, is
  answered with ``cfg_rerror`` high and changes nothing.

The top sends no new access to a row before it has answered the last one.

4 Registers
===========

4.1 Address map
---------------

The ring carries 16-bit addresses. Bits 15 to 12 select the target as listed in
the following table, and the rest is the target's own address. Every register is
64 bits wide. Unused bits read as zero and ignore writes.

==========  =============================================================
Bits 15:12  Target
==========  =============================================================
0 to 7      Row 0 to 7, row address in bits 11 to 0
8           Top registers
15          Every row, row address in bits 11 to 0 (writes only, a read fails)
others      None: the access fails
==========  =============================================================

4.2 Top registers
-----------------

The top registers are listed in the following table. Reset values hold after a
core reset.

=======  ==============  ======  ===================  =====================================================
Address  Name            Access  Reset                Contents
=======  ==============  ======  ===================  =====================================================
0x8000   ``KEY_MASK0``   RW      all ones             Key mask bits 63 to 0
0x8001   ``KEY_MASK1``   RW      all ones             Key mask bits 127 to 64
0x8002   ``KEY_MASK2``   RW      all ones             Key mask bits 191 to 128
0x8003   ``KEY_MASK3``   RW      all ones             Key mask bits 255 to 192
0x8004   ``INDEX_SEL``   RW      0x32103210           Row r in bits 4r+3 to 4r: CRC in bits 1:0, field in bits 3:2
0x8005   ``STATUS``      RW1C    0                    Bit 0: a request was rejected (sticky, write 1 to clear)
=======  ==============  ======  ===================  =====================================================

The field f of ``INDEX_SEL`` selects bits 10f+9 to 10f of the CRC for f from 0
to 2, and bits 31 to 22 for f = 3. The reset value gives row r CRC r mod 4 and
field 0.

4.3 Row registers
-----------------

The row registers are listed in the following table.

=========================  ==============  ======  ======  ===================================================
Row address                Name            Access  Reset   Contents
=========================  ==============  ======  ======  ===================================================
0x000 + e, e from 0 to 63  ``PROFILE[e]``  RW      0       Profile entry e
0x040                      ``CONTROL``     RW      0       Mode, operand, ageing and sweep command
0x041                      ``STATE``       RO      0       Sweep state
0x400 + a                  bank word       RO      \-      Bank a[9:8], word a[7:0] (read by a maintenance operation)
=========================  ==============  ======  ======  ===================================================

``PROFILES`` is 16. An entry at or above ``PROFILES`` reads as zero and ignores
writes, but is answered without error. The fields of a profile entry are listed in the
following table.

=======  =============  =============================================================
Bits     Field          Use
=======  =============  =============================================================
15:0     ``rate_c``     Committed rate, exponent in bits 15:12, mantissa in 11:0
31:16    ``limit_c``    Committed limit; counter threshold bits 15 to 0
47:32    ``rate_p``     Peak rate, exponent in bits 47:44, mantissa in 43:32
63:48    ``limit_p``    Peak limit; counter threshold bits 31 to 16
=======  =============  =============================================================

The rate format, the cost and the scale of the limits are given in the
*Specification*, section 2.5.

The fields of ``CONTROL`` are listed in the following table.

======  ===============  =============================================================
Bits    Field            Use
======  ===============  =============================================================
0       ``meter0``       Banks of thread 0 hold meters (1) or counters (0)
1       ``meter1``       Banks of thread 1 hold meters (1) or counters (0)
3:2     ``operand``      Operand k of ``in_operand`` used by this row
4       ``age``          Ageing of the meter banks enabled
8       ``sweep``        Write 1 to start a clear sweep; reads as 0
======  ===============  =============================================================

The fields of ``STATE`` are listed in the following table.

======  ===============  =============================================================
Bits    Field            Use
======  ===============  =============================================================
0       ``busy``         A clear sweep is running
1       ``done``         The last clear sweep has cleared every word of the four banks
======  ===============  =============================================================

5 Ring frames
=============

5.1 Format
----------

A frame has six beats. The first has ``ring_in_sof`` high. Cycles with
``ring_in_valid`` low may fall between the beats of a frame. The fields of a
frame are listed in the following table.

====  ==============  ===========================================================
Beat  Bits            Contents
====  ==============  ===========================================================
0     15:8            Hop count
0     7:4             Command
0     3:0             Status (response only, zero in a request)
1     15:0            Address
2     15:0            Data bits 15 to 0
3     15:0            Data bits 31 to 16
4     15:0            Data bits 47 to 32
5     15:0            Data bits 63 to 48
====  ==============  ===========================================================

The commands are listed in the following table. Bit 3 of the command marks a
response, which every stop passes unchanged.

=======  ==========  ===================================================================
Code     Command     Action at the addressed stop
=======  ==========  ===================================================================
0        ``POLL``    Returns the outcome of the last access, and starts nothing
1        ``WRITE``   Returns the outcome of the last access, and starts a write
2        ``READ``    Returns the outcome of the last access, and starts a read
3 to 7   reserved    Taken as ``POLL``
8 to 15  response    Passed unchanged by every stop
=======  ==========  ===================================================================

A stop that receives a request frame with a hop count above zero passes it with
the hop count decreased by one. A stop that receives a request frame with a hop
count of zero is addressed. It replaces the frame in flight by a response: the
command with bit 3 set, the hop count and address unchanged, the status of
section 5.2, and in the data beats the read data of the last access when
``done`` is set, and zero otherwise.

5.2 Status
----------

The status bits of a response are listed in the following table.

====  ==============  ==========================================================================
Bit   Name            Meaning
====  ==============  ==========================================================================
0     ``accepted``    The command of this frame was started
1     ``done``        The last access has completed without failing, and for a read the data
                      is valid
2     ``failed``      The last access has failed, and the data is zero
3     ``core_reset``  The core has been in reset since the last response, or since the ring
                      reset if none has been sent since
====  ==============  ==========================================================================

``done`` and ``failed`` describe the access that was started before this frame.
Both are low while that access is still in progress, and both are low when no
access has been started since the ring reset. A ``WRITE`` or ``READ`` is not
accepted while an access is in progress, or while the core is in reset. The
outcome of an access is reported in every response until the next access is
started.

An access fails when the core is in reset at its start or during it, when its
target does not exist or does not hold its address, when it writes the bank
space, or when its bank read cannot be issued within 64 core cycles.

5.3 Discard after reset
-----------------------

After a ring reset the stop discards beats, and drives ``ring_out_valid`` low,
until it receives a beat with ``ring_in_sof`` high. A beat with ``ring_in_sof``
high always starts a new frame. A frame cut short by a new start of frame is
not taken as an access. Its beats that have already left the stop are changed
as for a whole frame, so a response of fewer than six beats carries no outcome
and is ignored by the master.

6 Ordering and conflicts
========================

The following outcomes hold wherever requests and maintenance operations meet on
one word, bank or register. The stage has no other order than the one given here.

6.1 Packets on one word
-----------------------

Two accepted packets of one thread two cycles apart on one word: the second sees
the word as the first wrote it, through the bypass. Two such packets four or more
cycles apart see it through the bank.

A packet on the other half of a word that the thread's previous packet wrote
sees the whole word as that packet wrote it, so both updates are kept.

Packets of the two threads never share a bank.

6.2 Maintenance against packets
-------------------------------

A maintenance operation (a sweep clear, an ageing step or a ring read) runs in a
slot of a bank that no packet of the slot uses, and passes the pipeline like a
packet. A packet two cycles after it on the same word sees its write, and a
packet four or more cycles after it sees it in the bank. A clear of a word that
a packet two cycles earlier updated overwrites that update. A ring read returns
the word as it stands after every earlier packet and maintenance operation of
the slot order.

6.3 Configuration against packets in flight
-------------------------------------------

A packet uses ``KEY_MASK*`` and ``INDEX_SEL`` as they stand in its cycle 1, and
``PROFILE[e]`` and ``CONTROL`` as they stand in its cycle 3. A write that lands
in the same cycle is not seen by that packet.

6.4 Conservative update with rows that take no part
---------------------------------------------------

A row takes part in the group's update only if it executes CMADD in that slot.
The minimum is taken over the rows that take part. A row whose CMADD executes as
NOP (wrong mode, profile index at or above ``PROFILES``) takes no part. A lone
CMADD row performs a saturating add.

6.5 Sweep and ageing against one bank in every slot
---------------------------------------------------

Traffic that uses a bank in every one of its slots stops maintenance on that
bank. The sweep then waits, ``STATE.busy`` stays high, and a ring read of that
bank fails after 64 cycles. Ring writes are not delayed by it.

6.6 Repeated thread and realignment
-----------------------------------

The stage keeps a slot owner that alternates between the threads every cycle.
A valid request is accepted when its thread equals the slot owner, or when no
request has been accepted in the three cycles before it. An accepted request
sets the slot owner of its cycle to its thread. A request that is not accepted
executes as NOP in every row, still returns its result (zero results and flags),
and sets ``STATUS`` bit 0.

So a request with the thread of an accepted request one or three cycles earlier
is never accepted, because it would share a bank port or miss the bypass. The
first request after a reset is accepted whatever its thread.

After an accepted request has changed the slot parity, a maintenance operation
issued in one of the three slots before it can meet the packet of that request's
slot, or of one of the two slots after it, on a bank. Such a packet cancels only
the operations issued in those three slots on the bank that it reads (a bank
read that already has its word completes), and each cancelled operation is
issued again. No maintenance operation is issued in a slot on a bank that one of
those operations writes. So maintenance goes on in every slot in which one of
the slot thread's banks is idle, however often requests realign, and only the
traffic of section 6.5 stops it.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` low at an edge resets the core domain, and a reset of one edge is
enough. A core reset clears every register of section 4, the sweep, the ageing
pass and any pending bank read, and it leaves the bank contents. While the core
is in reset it accepts no request or beat.

The reset clears the requests in flight as given in the following table, for a
request sampled at edge S. A request whose update was made is seen by the
requests after the reset as given in section 6.1.

=======================================  ===========  ============
First edge after S with ``rst_n`` low    Bank update  Result
=======================================  ===========  ============
S+1 to S+4                               Not made     Not returned
S+5 or S+6                               Made         Not returned
S+7 or later                             Made         Returned
=======================================  ===========  ============

With R the first edge with ``rst_n`` low, the value driven after edge R still
carries the result of the request sampled at edge R-7 and the pass-through beat
sampled at edge R-1. ``out_valid`` and ``pt_out_valid`` are low in every value
driven after edge R+1 and later, up to the first result of a request, or the
first beat, sampled after the reset. Every maintenance operation issued before the reset has written its
bank, or has been cleared, before any request sampled after the reset reads a
bank. A request sampled at the first edge with ``rst_n`` high is accepted
whatever its thread and completes normally.

7.2 Ring reset
--------------

``ring_rst_n`` low at an edge resets the ring stop. It clears the ring registers
and the access in progress, and the core then drops that access if it has not
completed it. With K the first edge with ``ring_rst_n`` low, ``ring_out_valid``
is low in every value driven after edge K+1 and later while ``ring_rst_n`` stays
low; the value driven after edge K still carries the beat received at edge K-1.

7.3 One domain alone
--------------------

A core reset alone fails the access in progress and every access started while
it lasts, and sets ``core_reset`` in the next response. A ring access is
accepted once the end of the core reset has been seen in the ring domain, at
most three ``ring_clk`` cycles after it ends. A ``WRITE`` or ``READ`` addressed
to the stop before that is not accepted, and its response has ``core_reset``
set. A write that a core reset fails may still have landed after the reset. A
ring reset alone leaves the core domain and its traffic unchanged, and a frame
whose first beat is sampled at the first edge with ``ring_rst_n`` high is taken
as an access.
