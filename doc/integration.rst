Integration notes
=================

``demod_slice`` is delivered as a hardened block for the return-link chip,
which places four copies. This page tells you what the chip level must provide
and what the block's views contain. The ports and registers are described in the
interface description, and the arithmetic in the specification.

Views
-----

``make handoff`` builds the views from the routed database into
``build/demod_slice/handoff/``:

================ ==========================================================
View             Contents
================ ==========================================================
GDS              The block merged with the kit's cells and the SRAM layouts
LEF              Abstract with pins on met2 and met3, obstructions on met1
                 to met4, and the power pins on met5
Liberty          One timing model a corner (ss_100C_1v60, tt_025C_1v80,
                 ff_n40C_1v95), each written in a session of its own
Netlist          The routed netlist, with scan
SPEF             Parasitics at the slow and fast corners
SDC              The functional and shift constraints of the block
================ ==========================================================

The Liberty models are written from constraints without the driving-cell lines,
so that a chip-level timer does not count the port driver twice.

Clocks and resets
-----------------

``clk_core`` enters at the south centre of the block. Its insertion delay inside
the block is at most 3.5 ns at the slow corner, with the aging derate, so that the
chip's tree can balance the block with the channelizer and the frame assembler.
Give the block a clean clock with a transition of at most 0.40 ns at the pin.

``clk_fabric`` is the AHB clock. It has no phase relation to ``clk_core``.

``rst_core_n`` can be asserted at any time; keep ``clk_core`` running for at least
three cycles while it is low. ``rst_fabric_n`` must be released on a
``clk_fabric`` edge, as AHB requires.

Port budgets
------------

Each budget is the share of the clock period that the block takes at its ports,
counted from the mean clock arrival at the block's registers. The chip level
must fit the rest of each path into the remaining time.

=============================== ====================== ==================
Ports                           Clock                  Block's share
=============================== ====================== ==================
``smp_*`` (channelizer)         ``clk_core``           5.0 ns each way
``dec_*`` (frame assembler)     ``clk_core``           6.0 ns each way
AHB (``h*``)                    ``clk_fabric``         9.0 ns each way
Resets, scan and test           their clock            25% of the period
=============================== ====================== ==================

Inputs are budgeted with a ``sky130_fd_sc_hd__buf_4`` driver and outputs with a
10 fF load.

Power
-----

The block's power pins are its met5 straps (``vccd1`` and ``vssd1``). Join every
strap to the chip grid. The block's own static drop is held to 3% of the supply
with every strap fed, taking 3 mW for each SRAM; the chip's drop to the straps
comes on top of it, so share the chip's budget between the levels.

Test
----

The block has eight scan chains. Chains 0 to 6 hold the ``clk_core`` flops and are
balanced; chain 7 holds the ``clk_fabric`` flops. Hold ``test_mode`` high and
``scan_en`` high to shift at 25 MHz. ``test_mode`` also bypasses the core reset
synchronizer, so ``rst_core_n`` then drives the core reset directly. In
functional use, tie ``scan_en`` and ``test_mode`` low.
