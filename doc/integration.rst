.. ===========================================================================
.. integration.rst : notes for placing the stage in the pipe
.. ===========================================================================

=========================================
Stateful ALU Stage: Integration Notes
=========================================

1 Placement in the pipe
=======================

The stage sits between the match unit on its north edge and the next stage of
the pipe. The pass-through bus and the ring enter on the west edge and leave on
the east edge, so a row of stages abuts west to east with the ring and the bus
running straight through. The scan ports are on the south edge, at the foot of
the middle channel.

The hand-off views of both levels are to be built by ``make`` from this
repository. They are listed in the following table. So far the flow writes the
slice's abstract LEF and its Liberty at SS, TT and FF (``make views``) for the
top's own build, and the constraints of each mode stand in ``constraints/``.

==============  ==========================================================
View            Use
==============  ==========================================================
GDS             Layout of the top with the eight slices merged
LEF             Abstract of the top (and of the slice for the top's build)
Liberty         Timing of the top at SS, TT and FF, one file each
Netlist         Gate-level Verilog of each level
SPEF            Extracted parasitics of each level
SDC             The constraints of each mode, ``func`` and ``shift``
==============  ==========================================================

2 Clocks and resets
===================

``clk`` must reach the north-edge pin with the pipe's core clock. Its insertion
delay inside the stage is balanced between the top's registers and the slices'
registers, so the port budgets count from the mean arrival at the registers.
``ring_clk`` is asynchronous to ``clk`` and reaches only the ring stop.

Both resets are synchronous to their own clocks and are registered at the
ports, so they can be driven from the pipe's reset registers like data. A core
reset alone and a ring reset alone are both safe. Their outcomes are given in
the *Interface Description*, section 7.

3 Timing at the ports
=====================

The port budgets are those of the specification, section 8. The stage drives
every output from a register and registers every input at once, except the
accept check of ``in_valid`` and ``in_thread``, which passes two gates before
its register.

4 Power
=======

The grid is fed from the package on M9. The stage's own IR-drop share is 2.5%
in the top and 0.5% in each slice, so the package and the chip grid above the
stage must hold their drop within the rest of the 3% budget. Four SRAMs per
slice at 4 mW each make about 1.6 W/mm2 over the slices, which is the densest
part of the block.

5 Register ring
===============

The stage is one stop. The ring master addresses it with a hop count equal to
the number of stops before it. Every access is posted, so a master must send a
second frame (``POLL`` or a new command) to see the outcome of the first. A
register access completes a few ring cycles after its frame has passed, once
the request and the acknowledge have crossed both ways. A read of a bank word
completes within 70 core cycles, or fails if the bank is busy with packets in
every slot for 64 cycles.
