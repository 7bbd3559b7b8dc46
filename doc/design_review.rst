.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

=====================================
Stateful ALU Stage: Design Review
=====================================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation at full load, limits, errors and mode changes,
and the budgets. Each finding below has its failing case, its severity, the
fix that the specification carries or the reason for none, and the test or run
that covers it. Findings 11 and 12 came up while the specification was written
from the plan, and were reviewed in the same way. Findings 13 to 15 came from a
second reading of the plan against the requirements. The same reading found the
case of finding 11 again (a request three cycles after its thread's last one),
which the accept rule already covers.

2 Findings
==========

The findings are listed in the following table.

====  ======================================================  ========  ======================================================  =================================
No.   Failing case                                            Severity  Fix or reason for none                                  Covered by
====  ======================================================  ========  ======================================================  =================================
1     One flow at line rate addresses one bank in every       Serious   Maintenance enters idle read slots and passes the       Bench run ``pinned``
      slot of its thread. The sweep never ends, a ring                  pipeline like a packet. The sweep reports completion
      read never completes, and a held handshake blocks                 in ``STATE``. Bank reads fail after 64 cycles and the
      every later ring access.                                          ring never waits. No per-word clear flag (15% area).
2     A meter cleared to zero, or idle for more than 2^31     Serious   Times compared modulo 2^32 within the window of         Bench run ``meter_time``
      units, reads as far in the future. Every packet is                finding 13. A cleared meter holds the current
      then red, and red never moves the arrival time.                   timestamp. Ageing keeps times within 2^29 plus one
                                                                        pass behind the timestamp.
3     Counters and meters share a row's words under hashing.  Serious   Mode per row and thread. An instruction that does not   Bench run ``ops``
      ADD adds a count to an arrival time, METER overwrites             fit the mode executes as NOP.
      two counters.
4     A core reset alone clears the sweep and configuration   Serious   Core-in-reset flag synchronized into the ring domain.   Bench run ``core_reset``
      unseen by the ring. A read held over the reset runs               Accesses fail while it is set, with a sticky status
      after it, and the next frame returns stale data.                  bit. The core takes a request only after seeing it
                                                                        low once since its reset.
5     A frame whose header beat arrives while the stop is     Serious   Start-of-frame bits on both ring ports. After a ring    Bench run ``ring_reset``
      in reset loses its header, and its address beat is                reset the stop discards beats until a start of frame.
      taken as a header.
6     Slot parity not tied to ``in_thread``. After a reset    Serious   Parity taken from ``in_thread`` of accepted requests.   Bench run ``slots``
      the first request can be thread 1 in an even cycle, or            A rejected request executes as NOP, returns zeros
      a thread repeats. A read meets a write on the port.               and sets a sticky error bit.
7     The conservative-update loop has three compare          Fatal     ``salu_min4`` uses one compare level, six compares in   Slice sign-off run (setup
      32-bit levels in series, 1,085 ps at SS against 1,000.            parallel and a one-hot select. After the clock tree     +16.5 ps), flat timing item
                                                                        the slice still missed by 38 ps, so m is registered     ``cm_loop``
                                                                        in each row and max(x, m) is formed in the next
                                                                        cycle, the plan's fallback.
8     About 1,130 top nets cross a slice unrepeated and       Serious   Drivers of the planned long nets are chosen for 75 ps   Cells added, resized and moved
      2,048 pass-through segments run about 100 um. Sized               in the floorplan. SRAM input hold keeps 10 ps of        in the B0 sign-off of each level
      for 100 ps, B0 needs over 1,100 changes in the top                margin in A0.
      against about 570 allowed.
9     Four SRAMs at 4 mW make about 1.6 W/mm2 over a slice.   Serious   0.5% in the slice and 2.5% in the top. Bumps every      IR drop in the sign-off run of
      With bumps as points the top alone read 2.7% of drop              50 um per rail as 16 um pads along the M9 straps.       each level
      against its 2% share.                                             Via stacks to the slices' M5 pins sized for the
                                                                        current.
10    About five hold buffers per SRAM input make 4.5% of     Minor     None needed. The limit of 8% holds.                     Hold-buffer area script at both
      the slice's cell area, and the 10 ps margin adds 1%.                                                                      levels
11    The rule of finding 6 looks only one cycle back. A      Serious   A request is accepted only when its thread equals the   Bench run ``slots``
      thread-0 request, two idle cycles and another thread-0            alternating slot owner, or after three idle cycles.
      request three cycles later put the first one's write              So a request of the thread of an accepted request one
      and the second one's read on one bank port at edge 7.             or three cycles earlier is never accepted.
12    After three idle cycles a request may start the other   Serious   A packet cancels the maintenance operations on the      Bench runs ``slots`` and
      parity. A sweep clear issued one or three cycles                  bank that it reads whose writes would meet its read     ``realign_maintenance``
      before then writes its bank at the edge at which the              after a realignment, and the slice issues them again.
      new request reads it.                                             None is issued on such a bank in that slot. Clears and
                                                                        ageing steps can repeat, so the repeat changes no
                                                                        outcome.
13    Ageing needs an idle bank slot and the stage knows      Serious   ``in_timestamp`` is current in every cycle and          Bench run ``meter_time``
      time only from accepted requests. After a 2.5 s link              maintenance takes it. A stored time is read as ahead
      outage, or on a bank that one flow holds in every                 only within 2^28 units, the most that a tolerance and
      slot, an idle meter lies over 2^31 units behind,                  a cost can add, and as behind otherwise. A word of a
      reads as ahead, and marks conforming traffic red.                 bank held in every slot for over 2^32 - 2^28 units
                                                                        (4.03 s at 1 ns) still reads as ahead. This limit of
                                                                        the single bank port is stated in the specification.
14    No timestamp unit or rate scale is given. With whole    Serious   Rates hold a 4-bit exponent and a 12-bit mantissa,      Bench run ``meter_scale``
      units per byte a 16-bit rate gives either 1% steps                the cost is ``floor(n * m * 2^e / 2^16)`` and a limit
      or a usable burst, and one 1,500-byte frame can cost              step is 1,024 units. At 1 ns this spans 3.9 Mb/s to
      more than any limit.                                              2 Tb/s, in steps of 0.05% up to 256 Gb/s, with bursts
                                                                        up to 67 ms of the rate.
15    A ring command that arrives while an earlier access     Serious   Every response carries ``accepted``. A command that     Bench run ``ring_busy``
      waits for its bank slot, or a second write right                  finds an access in progress is not started and has no
      behind a first, has no stated outcome. It can be lost             effect, and the held request never changes. Software
      or change the held request.                                       sends it again once ``done`` or ``failed`` is seen.
====  ======================================================  ========  ======================================================  =================================

3 Checked and closed
====================

The review also recomputed the following, and found them to close: the slice
outline at 54% utilization, the SRAMs across the slice width, the die at about
1.6 to 1, the pin counts on every edge, the M6 and M7 tracks over the slices,
the SRAM read cycle, the pass-through stages, the port budgets, the 8-cycle
latency and the exactly two-cycle pass-through.
