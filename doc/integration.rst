.. =============================================================================
.. integration.rst  Notes for integrating append_reorder
.. =============================================================================

=====================================================
append_reorder Integration Notes
=====================================================

1. Placement at the top
=======================

The block is one flat level. Its command, host read, data-in and completion
pins sit on the west edge and face the NVMe front end. The data-out pins
sit on the east edge and face the NAND write staging. The translation port
and trans_clk sit on the south edge under the completion macros, and the
test pins, core_clk and core_rst_n on the north edge. The outline is a
rectangle 1.3 times taller than wide, sized at 52% starting utilization
from the synthesized area. Signals use M1 to M7. M8 and M9 carry only the
block's power straps, and the block's supply pins are on M9.

2. Clocks and resets
====================

core_clk (850 MHz) and trans_clk (500 MHz) are asynchronous to each other
and meet only inside the translation bridge. Both resets are asynchronous
inputs, each synchronized in its own clock, and each must be held low for
at least 32 ns. Their effect on the ports is given in the Interface
Specification, section 10. The front end must be reset with core_rst_n and
the translation service with trans_rst_n, because the block relies on no
beat returning for a read issued before a core reset and no response
returning for a request issued before a translation reset.

After core_rst_n is released, ``cmd_ready`` stays low for the 256-cycle
zone clear. Firmware should wait for ``cmd_ready`` rather than count cycles.

3. Port timing
==============

The external delays of the specification are set against the mean clock
arrival at the block's port registers, with a BUFx4 driver and a 10 fF load
on every port. The RTL registers its outputs and takes its inputs into
flip-flops close to the ports, and the constraints hold each port path to
its budget.

.. table:: Port budgets

   ================== ===== ========= ====================
   Interface          Edge  Clock     External delay (ns)
   ================== ===== ========= ====================
   Command in         West  core_clk  0.53
   Host read request  West  core_clk  0.53
   Data in            West  core_clk  0.47
   Completion out     West  core_clk  0.59
   Data out           East  core_clk  0.47
   Translation        South trans_clk 1.0
   Scan (shift mode)  North both      2.0
   ================== ===== ========= ====================

4. Test
=======

scan_en and test_mode must be 0 in functional use. In test_mode the reset
ports drive the internal resets directly, so scan capture controls reset.
Every clock gate has its test enable on scan_en. The 16 scan chains (0 to
14 on core_clk, 15 on trans_clk) are stitched after placement, so the
scan_out ports are tied low in the RTL and in the netlists up to placement.

5. Status of the views
======================

The hand-off views (GDS, routed netlist, SPEF, Liberty timing models, LEF
abstract) are not built yet, because the block has not been routed. The
synthesized and placed databases are built by ``make place``. Every figure
so far rests on typical-only SRAM timing with a 10% derate, so it is an
estimate. The open items are listed in signoff/pending, and the README
gives each target against its measured result.

6. Hand-off views
=================

The hand-off views are made from the final database by ``make handoff``,
which writes them to build/handoff together with a MANIFEST that names each
file and the step that made it. The target fails while the final database,
netlist or GDS is missing. Every view is written in an OpenROAD session of
its own. The files are listed in the following table.

.. table:: Hand-off files

   ========================== ============================================ ====================================
   File                       Content                                      Made by
   ========================== ============================================ ====================================
   append_reorder.lef         Abstract with pins, obstructions and supply  write_abstract_lef
   append_reorder_SS.lib      Timing model, SS corner                      write_timing_model
   append_reorder_TT.lib      Timing model, TT corner                      write_timing_model
   append_reorder_FF.lib      Timing model, FF corner                      write_timing_model
   append_reorder.spef        Extracted parasitics for every corner        extract_parasitics
   append_reorder.v           Routed netlist                               finish stage
   append_reorder.gds         Layout                                       finish stage
   constraints/\*.sdc         Functional and scan shift mode constraints   copied from constraints/
   restricted_libs.tcl        Script that derives the restricted libraries copied from scripts/
   ========================== ============================================ ====================================

Each timing model is written with the libraries of its own corner alone,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays. It times the functional mode with the clock tree
built, so the port budgets count from the mean clock arrival at the
registers, and it reads the extracted SPEF. ASAP7 has one RC set, so the
one SPEF serves every corner. The SRAMs inside the models carry the
typical-only timing with its 10% derate.

write_timing_model counts the clock port's driving cell into every arc. The
models are therefore written from a run-time copy of the constraints with
the set_driving_cell line removed, and the run fails if a driving cell is
still set after the constraints are read. The parent level must give the
driver of the block's inputs in its own constraints. On the clock tree
database at TT, with wires estimated from placement, the BUFx4 driving cell
added 12 to 23 ps to every clock-to-output arc. In the same database a FF
model written with the SS libraries also loaded took clock-to-output delays
94 to 304 ps longer than the FF model written alone, close to the SS values.

The routed netlist contains the tap, filler and decap cells as instances
without pins, and no supply pins. Before it is copied, its instances are
compared with those of the final database. The constraints source
/opt/signoff/sdc.tcl, which sets the port budgets against the mean clock
arrival, so that file must be present where they are read.
