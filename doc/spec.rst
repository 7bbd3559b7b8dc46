.. ===========================================================================
.. spec.rst : specification of the stateful ALU stage
.. ===========================================================================

=====================================
Stateful ALU Stage: Specification
=====================================

1 Design
========

The stage keeps sketch counters and meters for one match-action stage of a
switch pipe. A packet from the match unit is hashed in the top, each of eight
row slices reads and updates one 64-bit word of its own SRAM banks, and the
eight results return to the match unit eight cycles after the request. The core
clock ``clk`` runs at 1.0 GHz. The ingress thread (0) and the egress thread (1)
alternate cycles, so each thread issues at most one packet every two cycles and
the stage handles 1 Gpps. A packet's state update cannot be pipelined, because
the next packet of the thread must see it, so every row is a predicated
read-modify-write unit with a bypass (the reference *Packet Transactions:
High-Level Programming for Line-Rate Switches*, sections on atoms and the
pipeline).

The design has two levels. The row slice ``salu_row`` is hardened once and
placed eight times (``u_row0`` to ``u_row7``). The top ``salu`` holds the shared
logic around them. The ports, registers and ordering rules are given in the
*Interface Description*, which is part of this specification.

1.1 Units
---------

The units of the top are listed in the following table.

===================  ====================  ==================================================
Unit                 Module                Function
===================  ====================  ==================================================
Input stage          ``salu_ingress``      Input registers, slot owner, accept check
Hash unit            ``salu_hash``         Key mask, four CRC-32s, index select of each row
Cross-row network    ``salu_min4`` (2)     Minimum of the candidates of rows 0 to 3, 4 to 7
Result collector     ``salu_collect``      Output registers of results and flags
Pass-through bus     ``salu_passthru``     Two register stages on the 512-bit bus
Ring stop            ``salu_ring_stop``    Frame decode and response in ``ring_clk``
Configuration agent  ``salu_config``       Core side of the ring access, top registers
===================  ====================  ==================================================

The units of the slice are listed in the following table.

===================  ==================================================================
Unit                 Function
===================  ==================================================================
Request pipeline     Slice input registers, operand select, bank and word address
Profile table        ``PROFILES`` entries of committed and peak rates and limits
Cost multiplier      Two 16 x 12 products, length times rate, in two stages
Banks                Four ``salu_sram`` wrappers around ``fakeram_256x64``
Bypass               Forwards the last write of the thread to the next read
Predicated ALU       Two predicates and one of four (x, y) updates
Maintenance port     Sweep clears, ageing steps and bank reads in idle slots
===================  ==================================================================

Three wrappers hold every cell that is not plain logic: ``salu_sram`` (the SRAM
macro), ``salu_clock_gate`` (the integrated clock gate cell) and ``salu_sync``
(a two-flop synchronizer).

1.2 RTL freeze
--------------

The RTL of both levels is frozen at commit ``f5a215e``, whose RTL the first
routed runs of both levels were built from. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and is listed here with that
reason and its commit. The changes since the freeze are listed in the
following table. The first two touch only an assertion and registers that
have no load, which synthesis removes, but they shift Yosys's internal
numbering, so ABC maps the slice to a slightly different netlist (19,115 and
19,134 cells against 18,919). The last two change the function of the core reset
and of the maintenance lane.

==============  =========================================================================
Commit          Change and reason
==============  =========================================================================
c413e05         ``read_write_apart`` (bank read and write apart) waits for the slice's
                first low ``reset_n``. Every gate-level run of the top stopped at the
                first edge on it: from a random start the top's reset pipeline held
                the slices' ``reset_n`` high, and the valid bits were random.
d0f0253         It waits for four consecutive low cycles instead. At that commit the
                valid bits of stages 4 to 6 followed stage 3 without a reset of their
                own, so a single random low cycle at the start cleared only stage 3,
                and the runs from one of the three random starts still stopped on it.
d2c136a         The result collector clears its valid bits, ``out_valid`` and the result
                on the first tap of the core reset pipeline, which keeps two taps instead
                of seven, and each slice's port reset clears the valid bits of stages 3
                to 6 of both lanes as well as stage 2. A core reset had reached each
                stage only through a delay line that follows the data, so it never caught
                an operation already ahead of it. A request's update was lost across a
                reset of one or two edges, a sweep clear issued before a reset wrote a
                bank in the cycle in which a request read it, and results were returned
                while in reset. A packet now cancels only the maintenance operations on
                the bank that it reads that could meet it after a realignment (*Interface
                Description*, section 6.6). A realignment had cancelled every maintenance
                operation in flight, so requests that each realign (one every four
                cycles) stopped the sweep and failed bank reads. ``read_write_apart``
                waits only for the first reset of four cycles (power-up from a random
                start) and is then in force at every edge, in and after every later
                reset.
e495db5         ``out_thread`` holds through a core reset. The collector's first reset
                tap had let it take the thread of a request that the reset cleared,
                with ``out_valid`` low.
==============  =========================================================================

2 Function
==========

2.1 Hash and index
------------------

The key is masked by ``KEY_MASK`` and four CRC-32 values are computed over it.
Each CRC starts from zero, shifts in key bit 255 first, and is neither reflected
nor inverted at the end. The polynomials are listed in the following table.

=====  ==============  ===================
CRC    Polynomial      Common name
=====  ==============  ===================
0      0x04C11DB7      CRC-32 (IEEE 802.3)
1      0x1EDC6F41      CRC-32C
2      0x741B8CD7      CRC-32K
3      0x814141AB      CRC-32Q
=====  ==============  ===================

One step of CRC k over the masked key m is, for i from 255 down to 0,
``f = c[31] ^ m[i]`` and ``c = (c << 1) ^ (f ? P_k : 0)``. Row r takes its
10-bit index from the CRC and field that ``INDEX_SEL`` names for it.

2.2 Instruction
---------------

The instruction of a row is 8 bits. Bits 7 to 5 hold the opcode and bits 4 to 0
the profile index. The opcodes are listed in the following table.

======  ==========  ===============  =============================================
Code    Opcode      Mode             Function
======  ==========  ===============  =============================================
0       ``NOP``     both             No access, zero result and flags
1       ``READ``    both             Reads the state
2       ``ADD``     counter          Saturating add of the operand
3       ``CMADD``   counter          Conservative count-min add in the row's group
4       ``METER``   meter            Two-rate three-color meter
5       ``WRITE``   both             Writes the operand
6       ``MAX``     counter          Keeps the larger of state and operand
7       reserved    \-               Executes as ``NOP``
======  ==========  ===============  =============================================

A row executes its instruction as ``NOP`` when the request was not accepted,
when the opcode is 0 or 7, when the profile index is at or above ``PROFILES``,
or when the opcode does not fit the mode of the thread's banks. A ``NOP`` makes
no bank access, and its slot is idle for maintenance.

2.3 Addressing and state
------------------------

Each row and thread is configured as counters or as meters by ``CONTROL``,
because hashed indices spread over every word of a thread and cannot keep the
two apart. Banks 0 and 1 belong to thread 0, banks 2 and 3 to thread 1. The
addressing of the 10-bit index is given in the following table.

=======  ============  ==============  ====================================  ==================================
Mode     Bank          Word            Half                                  State (x, y)
=======  ============  ==============  ====================================  ==================================
counter  2t + i[9]     i[8:1]          i[0] (0: bits 31:0, 1: bits 63:32)    x is the addressed half, y the other
meter    2t + i[8]     i[7:0]          \-                                    x is bits 31:0, y is bits 63:32
=======  ============  ==============  ====================================  ==================================

A row therefore holds 2,048 counters of 32 bits, or 1,024 meters, each stored as
a committed arrival time x and a peak arrival time y. In meter mode index bit 9
is ignored, so a thread addresses 512 meters. Every write replaces the whole
64-bit word, because the macro has no write mask, so a counter update writes the
other half back unchanged.

2.4 Predicated update
---------------------

Every operation reads the word as (x, y), evaluates two predicates, and writes
one of four (x, y) updates. The operand is v (operand ``CONTROL.operand`` of the
request), the profile entry is p, the timestamp is ts and the frame length is n.
The following quantities are used:

* the saturated sum ``a = min(x + v, 2^32 - 1)`` and its carry ``c``,
* the threshold ``T = {limit_p, limit_c}``,
* the costs ``cost_c`` and ``cost_p`` of section 2.5,
* the tolerances ``tol_c = limit_c * 1024`` and ``tol_p = limit_p * 1024``.

The counter operations are listed in the following table. Comparisons are
unsigned, and y is always written back unchanged.

==========  ==========================  ==========================  ========  ==============
Opcode      Predicate p0, update if     Update if not p0            Result    Flags [1:0]
==========  ==========================  ==========================  ========  ==============
``READ``    \-                          no write                    x         {0, x >= T}
``ADD``     c: x' = 2^32 - 1            x' = x + v                  x'        {c, x' >= T}
``CMADD``   m > x: x' = m               x' = x                      x'        {c, x' >= T}
``WRITE``   \-                          x' = v                      x'        {0, x' >= T}
``MAX``     v > x: x' = v               x' = x                      x'        {0, x' >= T}
==========  ==========================  ==========================  ========  ==============

For ``CMADD`` each row of the group that executes ``CMADD`` in the slot offers
the candidate a, m is the minimum of those candidates, and the row writes
``max(x, m)``. A row that executes anything else offers all ones.

The meter operations are listed in the following table. Differences of times
are taken modulo 2^32. A stored time t lies ahead of the timestamp when
``d = t - ts`` modulo 2^32 is 1 to 2^28 - 1, and behind it otherwise.

==========  ==========================================================  ========  ========
Opcode      Update                                                      Result    Flags
==========  ==========================================================  ========  ========
``READ``    no write                                                    x         0
``WRITE``   x' = v, y' = v                                              x'        0
``METER``   by color, below                                             x'        color
==========  ==========================================================  ========  ========

``METER`` evaluates the predicate pc, which holds when x lies behind ts or
``d_x <= tol_c``, and pp from y and ``tol_p`` in the same way. It forms
``bc = x`` if x lies ahead, else ts, and ``bp`` from y in the same way. The four updates are listed in the following
table.

======  ======  ========  ==================  ==================
pp      pc      Color     x'                  y'
======  ======  ========  ==================  ==================
1       1       green 0   bc + cost_c         bp + cost_p
1       0       yellow 1  x                   bp + cost_p
0       1       red 2     x                   y
0       0       red 2     x                   y
======  ======  ========  ==================  ==================

Every tolerance is below 2^26 and every cost below 2^27, so an arrival time is
never 2^28 or more ahead of the timestamp, and every time that lies ahead is
read as ahead. A time read as behind by up to 2^32 - 2^28 units gives the
full bucket, as it should. A word that is left more than 2^32 - 2^28 units
behind would be read as ahead, and the ageing of section 4.3 keeps every meter
word well within that. A ``WRITE`` of a time 2^28 or more ahead of the
timestamp is read as behind, so it gives a full bucket rather than blocking the
meter.

2.5 Meter scale
---------------

Each rate field holds an exponent e in bits 15 to 12 and a mantissa m in bits
11 to 0, and gives ``m * 2^e / 2^16`` timestamp units per byte. The cost of a
frame of n bytes is ``floor(n * m * 2^e / 2^16)``, below 2^27. A limit field
gives a tolerance of 1,024 units per step. The scale is given in the following
table for a timestamp that counts nanoseconds, which is the intended use.

=======================  ====================================  ===============================
Quantity                 Setting                               Value at 1 ns
=======================  ====================================  ===============================
Highest rate, 0.4% step  e = 0, m = 256                        2.05 Tb/s
Line rate of a thread    e = 0, m = 655 (steps of 0.15%)       800 Gb/s
Lowest rate              e = 15, m = 4,095                     3.9 Mb/s
Rate step                m of 2,048 or more                    0.05%, 3.9 Mb/s to 256 Gb/s
Tolerance                limit = 1 to 65,535                   1.02 us to 67.1 ms
Burst at 800 Gb/s        tolerance times rate                  102 KB to 6.7 GB
Burst at 10 Mb/s         tolerance times rate                  1.3 B to 84 KB
=======================  ====================================  ===============================

Rounding down charges a frame less than one unit too little. That is small
against the cost of a long frame, but not against a short frame at a high rate:
at 1 ns a 200-byte frame at 400 Gb/s costs 4 units, and a rate setting that
gives 3.998 is charged 3, so such a meter passes a third more than its rate.
Rates for short frames above about 50 Gb/s should therefore be set so that
``n * m * 2^e / 2^16`` is whole for the expected frame length, or the
timestamp unit made finer. A mantissa of 0 gives a cost of 0, so the meter
never runs out (counter profiles leave the rate fields at 0).

3 Pipeline
==========

3.1 Stages
----------

The pipeline is given in the following table. Edge n ends cycle n, and a request
is sampled at edge 0.

=====  ======  ==================================================================
Edge   Level   Registered at this edge
=====  ======  ==================================================================
0      top     Input registers, slot owner and accept flag
1      top     Four CRC values, request fields
2      slice   Slice input registers (``req_*``), after index select and broadcast
3      slice   Profile entry, operand, bank and word address, maintenance choice
4      slice   SRAM read of the thread's bank, first multiplier stage
5      slice   Word X after the bypass, sum a and its carry, cost, ``cm_cand``
6      slice   Write word W of every operation but ``CMADD``, row result and flags,
               ``cm_min`` (m)
7      slice   SRAM write of W, with ``max(x, m)`` formed after edge 6 for ``CMADD``
7      top     Result collector (``out_*``)
=====  ======  ==================================================================

The next stage samples the result at edge 8. The pipe allows 12 cycles, so four
cycles are left for stages that timing may need.

3.2 Bank slots and bypass
-------------------------

A bank of thread t is read at t's edges and written at the other thread's edges,
so it takes one read and one write every two cycles on its single port. The next
packet of the same thread reads at edge 6 of the first, before the write at edge
7, so its read data is replaced by W when bank and word match. Packets four
cycles apart see the bank. The bypass works on whole words.

The conservative update makes a loop of two cycles: the candidate at edge 5
through ``salu_min4`` to m at edge 6 in one cycle, and ``max(x, m)`` through the
bypass and the sum to the next packet's candidate at edge 7 in the next.

3.3 Slot owner
--------------

The top keeps a slot owner that alternates every cycle and is set by every
accepted request. The accept rule and its outcome are given in the *Interface
Description*, section 6.6. The slice keeps its own copy of the owner from
``req_valid`` and ``req_thread``, and it issues maintenance for the owner's banks.
A request that is accepted against the alternation (after at least three idle
cycles) realigns both copies. A maintenance write issued one or three slots
before a packet can then fall on the packet's bank, where it would meet the
packet's read on the bank port or land between its read and its write. The
slice therefore compares each packet's bank with the banks that the operations
in stages 3 and 5 write. On a match it cancels the operations on that bank in
stages 3 to 5, except a bank read in stage 5, which has its word, and issues
them again. It issues no new operation on a bank that the operations in stages
3 and 5 write. With the slots alternating those operations belong to the other
thread, so neither rule takes effect. The outcome is given in the
*Interface Description*, section 6.6.

4 Maintenance
=============

4.1 Operations
--------------

A read slot of a bank is idle when the row's packet in that slot does not use the
bank. Each slot of thread t can carry one maintenance operation on one of the
thread's idle banks, beside the packet. The operation reads the word at edge 4,
passes the bypass, and writes at edge 7 like a packet. The operations are listed
in the following table, by priority.

========  ==============  ================================================================
Priority  Operation       Write
========  ==============  ================================================================
1         Bank read       None; the word after the bypass answers the configuration read
2         Sweep clear     Counters: 0. Meters: x = y = ts
3         Ageing step     Each of x and y that lies behind ts by more than 2^29 is set to ts - 2^29
========  ==============  ================================================================

Here ts is ``in_timestamp`` sampled at edge 0 of the operation's slot (the slot
of the packet beside it), which the match unit drives in every cycle, valid or
not. A sweep clear writes the value of the mode that ``CONTROL`` holds when the
clear is issued, so a ``CONTROL`` write that starts a pass and changes a mode
clears in the new mode.

4.2 Sweep
---------

A write of ``CONTROL.sweep`` clears ``STATE.done``, sets ``STATE.busy`` and
starts a pass over words 0 to 255 of each of the four banks. A start while busy
restarts the pass. The pass ends when every word has been cleared, which sets
``STATE.done`` and clears ``STATE.busy``. Without traffic the pass takes
1,028 cycles from the row's answer to the ``CONTROL`` write to
``STATE.done``. Under traffic each slot of a thread that no bank read takes
clears one word, on the lower of the thread's idle banks whose pass is not yet
done. Traffic that uses one bank in every slot stops the pass on that bank until
a slot frees. A per-word clear flag would bound the clear time, but at 1,024
scan flops per slice it would add about 15% to the slice's cell area, so it is
not provided.

4.3 Ageing
----------

With ``CONTROL.age`` set, each meter bank is visited word by word in a continuous
pass. A time lies behind ts by more than 2^29 when d is 2^28 to 2^32 - 2^29 - 1.
Each slot of a thread that no bank read or sweep clear takes carries one ageing
step on an idle meter bank of the thread. The steps take the thread's two banks
in turn when both are idle, because serving the lower one first would stop the
pass of the upper one whenever traffic is light. Without traffic each bank is
thus stepped once in four cycles, and a pass over its 256 words takes 1,024
cycles. The timestamp advances in every cycle, with traffic or without, so a
word never lies more than 2^29 plus the time of one pass behind the timestamp.
Without traffic that is far below the 2^32 - 2^28 units of section 2.4 as long
as the timestamp advances by at most 2^20 units in a cycle.

Traffic that uses one bank in every slot of its thread stops the pass on that
bank. A word of that bank that nothing touches for 2^32 - 2^28 units (4.03 s at
1 ns) or longer is read as ahead by the next packet, which is then red until
the timestamp passes the stored time. This is a known limit of the single bank
port, because a pass cannot take a slot from line-rate traffic.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed in the following table.

==========  ============  ================  ================  ===============================
Clock       Port          Period in func    Period in shift   Reaches
==========  ============  ================  ================  ===============================
Core        ``clk``       1.0 ns            10 ns             Slices, top core logic, SRAMs
Ring        ``ring_clk``  5.0 ns            10 ns             Ring stop only
==========  ============  ================  ================  ===============================

The clocks are asynchronous to each other in both modes. The mode ``func`` holds
``scan_en`` at 0. The mode ``shift`` holds ``scan_en`` at 1 and shifts every
chain at 100 MHz. Chains never cross clock domains.

5.2 Crossings
-------------

The ring stop crosses into the core domain with a four-phase request and
acknowledge, each through a ``salu_sync``. The address, write flag and write
data are held stable while the request is high, and the read data and outcome
are held stable while the acknowledge is high. A core-in-reset flag crosses into
the ring domain through a ``salu_sync`` as well. The bounds on these crossings
are given in section 8.

5.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own clocks.
``rst_n`` clears the input stage's valid bits and slot history directly. The
top registers it once for the rest of its core logic (the request valid bit of
edge 1, the result collector, the pass-through bus and the configuration agent)
and twice for the slices. A slice's port reset clears the valid bits of stages
2 to 6 of both lanes at every edge at which it is low, and its registered copy
resets the state that stage 3 reads one cycle later, when the first request
after the reset reaches stage 3. ``ring_rst_n`` clears the ring stop's input stage and
synchronizers directly and the rest of the stop through one register. What a
reset of each domain alone does is given in the *Interface Description*,
section 7.

The core side of the handshake takes a request only after it has seen the
request low once since its own reset, so a request that was raised before a core
reset is never executed after it. The ring side starts a request only while the
synchronized acknowledge is low, so an acknowledge that is still high after a
ring reset is never taken for the new access.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle of 435.02 x 265.68 um (1.64 to 1, 115,577 um2) on the
slice of the mended RTL, set by the slices and the strips and channels
between them (435.02 x 270.00 um on the taller slice of the RTL before). The slices stand in two
rows of four. The regions are listed in the following table.

==================  ===================  ===================================================
Region              Size                 Contents
==================  ===================  ===================================================
North strip         435 x 30.24 um       Input registers, hash unit, result collector,
                                         configuration agent, ring stop
Slice               95.904 x 110.16 um   Slice master, all pins on its channel side
Central channel     10.8 um high         Both ``salu_min4``, request repeaters
Vertical channels   11.66 um wide (3)    Clock branches, pass-through and request repeaters
West, east strips   8.21 um wide         Pass-through registers, ring pins
==================  ===================  ===================================================

Rows 0 to 3 form group A in columns 0 and 1, and rows 4 to 7 form group B in
columns 2 and 3. The north row holds rows 0, 1, 4 and 5, the south row rows 2, 3,
6 and 7. Column 0 and 2 slices are placed R0 in the north row and MX in the
south row, and column 1 and 3 slices MY and R180. The master keeps ``cm_*`` and
``clk`` at its south-east corner, so the four corners of a group meet where the
central channel crosses the vertical channel between the group's columns, and
``salu_min4`` sits there with wires of about 30 um. The slice is a whole number
of M3 pitches wide, so a mirrored slice would put its M3 pins half a pitch off
the top's tracks. Columns 1 and 3 therefore stand 18 nm (half an M3 pitch)
east of their nominal place.

The north strip was first 19.44 um high, as planned. Its registers, the hash
unit and the collector then filled it to 83% and spread 60 um down the middle
channel, so it was raised to 30.24 um.
The scan pins stand at the foot of the middle channel, with their port
buffers, so that the scan wires from the slices can be repeated in the
channel.

6.2 Slice
---------

The slice is 95.904 x 110.16 um (10,565 um2): the two stacks and a logic
column of 62.3 um across, and the height that the cell area after the tree
needs at 54% utilization (112.32 um on the larger netlist of the RTL before
the reset mend). An earlier outline of 88.128 x 123.12 um, with a
54.6 um column, gave a top of 1.39 to 1. The four SRAMs (16.72 x 42 um each)
stand in two stacks flush with the north edge, banks 0 and 1 on the west edge and banks 2 and 3 on the east edge, with a
2.16 um gap between the two SRAMs of a stack. Each SRAM faces its pins into the
logic column between the stacks, which holds the bank logic, the ALU, the
request pipeline and the interface. The pins of an SRAM lie on M4 along one
42 um edge, so they leave straight into the column on M2 and M4. Pairs facing
each other across an 8 um gap were tried first and failed global routing,
because about 450 nets had to leave each gap on its few vertical tracks. The
slice routes on M1 to M5, and its supply pins are on M5. Its signal pins are
on M3 alone, because routed M5 shapes came within 12 nm of M5 pins on the
south edge, under the M5 spacing rule.

6.3 Top wiring and layers
-------------------------

The request broadcast runs along the north strip on M6 and drops on M7 over each
north-row column to the channel, where it serves both slices of the column.
Results rise the same way. The pass-through bus is registered once in the west
strip and once in the east strip and crosses the slices on M6. Each bit has
one BUFx4f in each of the three vertical channels, placed there before the
timing-driven global placement and kept from later repair, and its inverter
after the west register is an INVx4. The four segments are about 107 um long,
and each is estimated at 45 to 50 ps of transition on M6, so they also meet
the B0 limit. A bit's input and output pins stand at one height on the
west and east edges (the pin placer mirrors each pair), and its two
registers are fixed in the strips at that height before the repeaters are
planned, so that the four segments lie on one line; ordered independently,
a bit's registers stood up to 110 um apart in height, and its first segment
ran about 210 um. Repair, which estimates every wire at the layers' mean
resistance (32 Ohm/um against 12 on M6), had left 20 to 30 small buffers on
each bit and 900 ps on the cycle. The east gate's enable crosses the die the
same way.

The top routes signals on M1 to M7. The grid has M5 straps of 0.312 um at
4.32 um, M8 straps of 0.544 um at 3.2 um and M9 straps of 1.6 um at 8 um, and
reaches the slices' M5 pins through via stacks. An M5-to-M8 stack leaves M6
and M7 pads as tall as the M8 strap is wide, and M6 may be at most 640 nm
tall, so M8 has narrow straps at a third of the pitch of 1.6 um straps (the
same metal and the same number of cuts). The north and south pins are on M7,
because M5 pins on the track next to an M5 strap stood 12 nm from it.

7 Clock tree
============

The root of ``clk`` enters at the centre of the north edge. The junction for
the slices stands in the north strip just below the root. From it a branch
runs west and one east along the north strip on M6, then down the vertical
channel between its group's columns on M7, to the group's centre where the
central channel crosses that channel, and there feeds four slice clock pins.
No clock chain runs along the central channel, where the global route counts
most of its M6 overflow: a junction at the middle crossing of the channels,
with its branches along the central channel, was routed 346 um long for
108 um between its pins, and the slices' pins read 106 ps later on the route
than on the estimate. Each slice builds its own tree from its corner, so the
eight slice trees are equal and the conservative-update loop sees only the
branches' skew. The top's own registers hang on a separate branch balanced to
the slices' insertion delay. SRAM clock pins are joined to the register tree
after it is built. ``ring_clk`` enters on the west edge and reaches only the
ring stop.

The insertion delay at SS is held to about 450 ps at the registers of both
levels. The longest branch sets it: from the root to the far ends of the
side strips is about 460 um, six buffer steps of 80 um at 35 to 50 ps each
after the root and the register branch (about 80 ps), then a gate copy and a
leaf tree of two levels (about 90 ps). The slices' pins are about 250 um
from the root, and their own tree adds 211 ps (the mean of the view's
shortest and longest clock paths). Every other group is delayed to the
latest one. A lower insertion matters because the derates of 5% act on the
uncommon part of the launch and capture clocks. At 730 to 800 ps (the
first full pass) that cost the 390 um pass-through cycle about 80 ps; at
450 ps with a common part of about 80 ps it costs under 40 ps. The final
build of commit ``722f2ed`` reads 449.9 ps at SS at the top's registers in
its whole sign-off run, and 441.4 to 446.0 ps at the slices' registers in
flat timing (*Run record: twelfth pass*, sections 5 and 6).

The branches and the feeds are chains of BUFx16f in equal steps of at most
80 um of routed length, and their nets are marked as clock nets, so that they are
estimated on M6 and routed on M6 and M7 only (the router's clock layers
apply to clock nets above the leaves). They keep the default width and
spacing. Wider M6 and M7 must come from the layers' width table (0.16 um
next), and at these lengths the wire adds only a few ps a step. A rule of
double spacing was tried on the 120 trunk and feed nets of an earlier tree:
the global router dropped it from the junction, the west branch and the ring feeds, where the
channels run short of tracks, restarted its overflow rounds after each,
and had not ended after 35 minutes.

No gated tree spans more than about 60 um. A gate whose registers spread
further (the pass-through gates, the request gate, the configuration,
hash and ring hold gates) is copied once for each 50 um bin of its
registers (square bins, so that registers far apart across the gate's
longer side get copies of their own), each copy beside its bin, with the
gate's enable and test enable. Every copy and every zone of ungated registers is cut into bins
with a tap each, and each tap has a chain of its own from the root. A chain
to a tap in a side strip runs along the north strip and down the side
strip; other chains run on the straight line from the root, their buffers
legalized into the channels on the way. A row
of taps along one spine of buffers, as in the earlier tree, spread one
zone's taps over 150 ps. The tree builder makes only the trees below the
taps and the gates. The groups are then delayed to the latest by chains of
BUFx2, and the slices' pins to the registers less the slice's insertion, in
front of the junction. After the first global route the groups and the
trunk are measured again on the route's parasitics and delayed where the
route has moved them apart (flow/salu/balance.tcl). On the routed
database the A0 ECO takes delay buffers out of the chain in front of each
gate copy whose registers read more than 10 ps after the mean of the
``clk`` registers on the route's extraction, one for each step that the
chain's buffers measure (flow/salu/eco.tcl); B0 freezes the tree.

8 Budgets
=========

8.1 Top ports
-------------

The port budgets are given in the following table, at SS with 30 ps of setup
uncertainty and 5% OCV.

=================================================  ==========================
Path                                               Budget
=================================================  ==========================
Match-unit input to edge 0                         1000 - 400 - 30 = 570 ps
Edge 7 to result output                            1000 - 450 - 30 = 520 ps
Pass-through input to west register                1000 - 500 - 30 = 470 ps
East register to pass-through output               1000 - 500 - 30 = 470 ps
West register to east register, about 390 um       one cycle, 970 ps
Ring ports                                         40% of 5 ns each way
=================================================  ==========================

8.2 Slice ports
---------------

The slice's budgets follow from the top's distances. A request field leaves an
edge-1 register in the north strip, passes the index select and runs up to
about 250 um to a south-row slice, with repeaters. At about 0.8 ps per um for a
repeated M6 and M7 wire at SS, plus 100 ps of register and select, it arrives
within 600 ps. The slice registers it at once, so 370 ps inside the slice leave
room for the pin-to-register wire and hold buffers. Configuration read data
takes the same route back, so it gets the same 600 ps outside. Results get
450 ps outside, as given below.

The conservative-update loop is shared as in the following table. The first
cycle runs from the candidate register through ``salu_min4`` to the m register
of each row, and the second from the m register through ``max(x, m)``, the
bypass and the sum to the next candidate, inside the slice.

==================================================  ========
Part of the first cycle                             Budget
==================================================  ========
Clock to ``cm_cand`` pin, inside the slice          230 ps
``cm_cand`` through ``salu_min4`` to ``cm_min``     570 ps
``cm_min`` pin to the m register, with hold         170 ps
Setup uncertainty                                   30 ps
==================================================  ========

So the slice's SDC puts an output delay of 740 ps on ``cm_cand`` and an input
delay of 800 ps on ``cm_min``. The plan first formed ``max(x, m)`` in the same
cycle as the minimum and registered W at edge 6, with 320 ps for
``salu_min4`` and 420 ps from ``cm_min`` to W. After the clock tree that missed
by 38 ps in the slice, and ``salu_min4`` with its wires took about 417 ps at
the top, so m is registered in each row as the plan's fallback. The CMADD
result and flags leave the slice behind the m register, so ``rsp_*`` carry an
output delay of 450 ps, which leaves the slice 520 ps, and the top's path from
the slice pins to the result collector (about 250 um) 450 ps.

8.3 SRAM read
-------------

The SRAM's access time is 218 ps in its only (typical) model, derated by 10%.
The path from the read at edge 4 to X at edge 5 holds that access, the bypass
select and the 32-bit saturating add, against 970 ps.

8.4 Crossings
-------------

The ring's held data is sampled in the core domain at least two core cycles after
the synchronized request rises, and the core's held answer in the ring domain at
least two ring cycles after the synchronized acknowledge rises. So every
crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one
period of the capturing clock, with its hold check removed.

8.5 Power and IR drop
---------------------

Four SRAMs at 4 mW make about 1.6 W/mm2 over a slice. The 3% drop limit per rail
is shared as 0.5% in the slice and 2.5% in the top, because the drops add and
the top's delivery from the bumps dominates. The package is modelled with a VDD
and a VSS bump every 50 um, interleaved, each a 16 um pad fed along the M9 strap
segments under it.

8.6 Implementation limits
-------------------------

The limits on the layout that the project checks itself are listed in the
following table.

=========================================  ==========================================
Quantity                                   Limit
=========================================  ==========================================
Slice utilization, placed                  54%, within 2 points
Channel between neighbouring slices        12 um at most
SLVT cells                                 28% of the cells of a level at most
Hold buffers                               8% of the standard-cell area of a level
Clock transition                           60 ps at every corner
Data transition                            100 ps in A0, 75 ps in B0
Mean clock arrival, top against a slice    30 ps apart at the port registers
=========================================  ==========================================

Each level's port budgets count from the mean clock arrival at its own port
registers, so only the setup uncertainty covers a difference between the two
levels' means.

9 Revision B0
=============

B0 is an ECO on the signed-off A0 databases, with at most 3% of a level's cells
added, resized or moved. It raises the hold uncertainty from 5 to 10 ps and
tightens the data transition limit from 100 to 75 ps. About 1,130 top nets cross
a north-row slice unrepeated for about 115 um, and 2,048 pass-through segments
run about 100 um. Sized only for 100 ps they would need over 1,100 changes in B0
against about 570 allowed, so their drivers are chosen in the floorplan for
75 ps. The 296 SRAM inputs of a slice are held with 10 ps of margin in A0 for the
same reason. The SDC takes the revision's hold uncertainty and transition limit
as variables.

The slice's B0 ECO changed 2.32% of its cells (90 transition buffers, 445
hold buffers, 4 resized cells), with 72.6 ps of worst data transition and
+1.3 ps of hold at FF after it (*Run record: fifth pass*, section 3). The
same ECO stage runs in the A0 chain of both levels, after detailed routing:
it repairs transition and hold on the extracted wires, and at the top setup
as well, and routes only the nets that it touched.

10 Equivalent mutants
=====================

The sign-off mutation check changes one bit of the RTL at a time and runs the
testbench against each change. A change that no sequence at the ports of the
stage can tell from the design, at the clock periods of section 5.1, cannot be
caught by a test. Such changes are listed in the following table with the reason.

=============================================  ==================================================
Change                                         Reason
=============================================  ==================================================
``salu_ring_stop``, line 218:                  The change drops an access only if it starts while
``~acknowledge_sync`` inverted, in the         the synchronized acknowledge of the last access is
logic of ``access_armed``                      still high. A frame is accepted only after the
                                               last request has fallen, and its access starts at
                                               beat 5, five ring cycles later. The core drops its
                                               acknowledge within four core cycles of the falling
                                               request, and the ring sees it low two ring cycles
                                               after that, so the acknowledge is always low
                                               when an access starts. This holds for any core
                                               period shorter than the ring period.
=============================================  ==================================================

Three mutants of ``read_open`` in ``salu_row_maintenance`` (stuck at 1) survived
the bench on the RTL before the last two changes of section 1.2. They differed from
the design only by a stale ``cfg_rvalid`` pulse after a core reset that met a
bank read in flight. The slice's port reset now clears the maintenance lane's
valid bits one edge before its registered copy clears ``read_open`` and the
pending read, so no bank read is in flight when ``read_open`` falls. They
survive the bench on the mended RTL as well. Their equivalence is argued here
and has not been proved.

One mutant of the slice alone survives for a reason outside the slice: bit 6 of
the stage-4 rollback word stuck at 1 in ``salu_row_maintenance``. That value
reaches an ageing pointer only when a packet cancels a maintenance operation in
stage 4 on its own bank. The operation was issued two slots before the packet,
in a slot of the packet's thread, so the bank had no write in stage 3 or 5 at
its issue, and a write of the packet's thread in stage 3 would need two
accepted requests of one thread on consecutive edges, which the top's slot
rule never passes to the slices. The slice's prover cannot assume that rule.
At the top a mutant of the same stage-4 branch (``kind_s4`` in the rollback
flag) was proved equivalent by the mutation check. The slice's case is argued here and has not been proved.
