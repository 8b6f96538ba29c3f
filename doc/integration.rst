Integration notes
=================

Zebulonite-RTR is delivered as one hard block, ``zrtr_top``, that contains four placements of the hardened link
partition ``zrtr_link``. The chip carries one. This page lists what the chip top must provide and what it receives.

Hand-off views
--------------

=====================  ==============================================================================
View                   Source
=====================  ==============================================================================
GDS                    ``make top-gds`` and ``make link-gds``, both levels streamed from their final databases
LEF                    abstract of ``zrtr_top``, and of ``zrtr_link`` as used inside it
Liberty                one file per corner (slow, typical, fast), each written in a session of its own
netlist                final Verilog of both levels
SPEF                   extracted at the slow and fast corners
SDC                    ``constraints/zrtr_top.func.sdc`` and ``constraints/zrtr_top.shift.sdc``
timing and skew        the sign-off timing reports and the per-ratio skew report of ``scripts/clock_report.py``
=====================  ==============================================================================

Clock
-----

``clk_core`` enters on the west edge. The block's own tree brings it to every flip-flop and SRAM clock pin between 4.2
and 5.1 ns after the port at the slow corner, the window to which the neighbours' trees are balanced. The divided
clocks are made inside the block and leave it only as data: ``core_phase`` gives the phase of the last core edge, so a
neighbour knows where link and bin cycles begin, and ``core_bin_zero`` marks the first core cycle of bin 0.

``clk_scan`` is used only in shift mode and is asynchronous to ``clk_core``.

Port timing
-----------

Every functional port is timed against ``clk_core``, from the mean arrival of ``clk_core`` at the block's registers.

===========================================  ====  =============  ===================================================
Ports                                        Edge  Budget         Neighbour's side
===========================================  ====  =============  ===================================================
``up_data``, ``up_marker``                   S     2.9 ns input   change only at link edges, hold for two core cycles
``down_data``                                W     3.6 ns input   change only at bin edges, hold for the whole bin
``frame_data``, ``frame_start``              N     3.2 ns output  sample at any core edge; words change at link edges
``core_phase``, ``core_bin_zero``            N     3.2 ns output  sample at every core edge
``scan_in``, ``scan_out``                    W     10 ns          against ``clk_scan``, shift mode only
===========================================  ====  =============  ===================================================

Resets
------

The three reset pins are asynchronous and active low, and each must stay low for at least 4 core cycles while
``clk_core`` runs. At power-up all three must be asserted together. The front ends must reset their bin count together
with ``rst_bin_n`` and should load it from ``core_bin_zero``, because the block releases its own count only at a bin
edge after its synchronizer, which can be one bin later than a front end that samples the pin itself.

Test
----

In shift mode ``test_mode`` and ``scan_enable`` are high and every flip-flop is clocked by ``clk_scan``. The internal
resets are held inactive, so the reset pins need not be driven during shift. The twenty chains are listed in the
interface page.

Power
-----

The block takes its supply on TopMetal2. Its static IR drop is held within 1.0% of the supply in the top's grid and
2.0% inside each partition. The two drops add, and together they use the specification's 3% per rail, measured from
the block's supply pins.
