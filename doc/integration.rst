.. =============================================================================
.. integration.rst  Integration datasheet of append_reorder
.. =============================================================================

=====================================================
append_reorder Integration Datasheet
=====================================================

1. Block
========

``append_reorder`` is a hard block with one instance on the host write path
of the controller. Its command, host read, data-in and completion pins face
the NVMe front end on the west edge, and its data-out pins face the NAND
write staging on the east edge. The translation port and trans_clk are on
the south edge, and core_clk, core_rst_n and the test pins on the north
edge. The block is built on ASAP7 with the restricted libraries of the
Design Specification, Section 7. Its main figures are listed below.

.. table:: Block figures

   ============== =================================================
   Figure         Value
   ============== =================================================
   Outline        228.258 x 295.920 um
   Core           223.938 x 291.600 um, 2.16 um inside the outline
   Clocks         core_clk 850 MHz, trans_clk 500 MHz, asynchronous
   Macros         18 SRAMs (fakeram), inside the core
   Standard cells 99,901 after synthesis, 26,830 of them flip-flops
   Supply         VDD and VSS, 0.7 V, pins on M9
   Metal layers   M1 to M9 over the whole outline
   ============== =================================================

The outline has its origin at the south-west corner. The cell count is
that of the synthesis judged in signoff-04, on the release database. The
RTL with the arrival-aware release lanes (Design Specification, Section
4.6) synthesizes to 127,465 cells, 30,984 of them flip-flops. Its final
database (route-13 with eco-14) was judged in signoff-07, whose figures
the README gives, and every layout figure below is still of the release
database. The design is not signed off (Section 10).

2. Pins
=======

Every signal pin lies on the outline, 0.2 um deep, on one of two layers per
edge (M4 and M6 on the west and east edges, M5 and M7 on the north and
south edges). Neighbouring pins alternate between the two layers. The
positions below are pin centres along the edge, measured from the south end
of the west and east edges and from the west end of the north and south
edges. They are taken from the hand-off abstract of the final database.
Bit 0 of every bus lies at the low end of its range.

.. table:: Signal pins

   =================== === ===== ====== ================== ====================
   Pins                Dir Side  Layer  Position (um)      Interface
   =================== === ===== ====== ================== ====================
   cmd_valid           in  West  M4     51.132             command
   cmd_ready           out West  M6     51.408             command
   cmd_data[127:0]     in  West  M4, M6 51.756 to 91.280   command
   hreq_valid          out West  M4     91.596             host read
   hreq_ready          in  West  M6     91.920             host read
   hreq_data[95:0]     out West  M4, M6 92.220 to 121.808  host read
   din_valid           in  West  M4     122.124            data in
   din_tag[7:0]        in  West  M4, M6 122.448 to 124.620 data in
   din_data[255:0]     in  West  M4, M6 124.944 to 204.300 data in
   cpl_valid           out West  M6     204.624            completion
   cpl_ready           in  West  M4     204.924            completion
   cpl_data[127:0]     out West  M4, M6 205.264 to 244.812 completion
   dout_valid          out East  M4     88.332             data out
   dout_ready          in  East  M6     88.720             data out
   dout_last           out East  M4     89.100             data out
   dout_poison         out East  M6     89.488             data out
   dout_beat[6:0]      out East  M4, M6 89.868 to 92.124   data out
   dout_zone[7:0]      out East  M4, M6 92.496 to 95.196   data out
   dout_lba[39:0]      out East  M4, M6 95.568 to 110.364  data out
   dout_data[255:0]    out East  M4, M6 110.736 to 207.564 data out
   xlat_req_valid      out South M5     37.644             translation request
   xlat_req_ready      in  South M7     38.096             translation request
   xlat_req_id[4:0]    out South M5, M7 38.508 to 40.284   translation request
   xlat_req_addr[51:0] out South M5, M7 40.720 to 63.468   translation request
   trans_clk           in  South M7     63.888             translation clock
   trans_rst_n         in  South M5     64.380             translation reset
   xlat_rsp_valid      in  South M7     64.784             translation response
   xlat_rsp_ready      out South M5     65.244             translation response
   xlat_rsp_fault      in  South M7     65.680             translation response
   xlat_rsp_id[4:0]    in  South M5, M7 66.156 to 67.932   translation response
   xlat_rsp_addr[51:0] in  South M5, M7 68.368 to 91.068   translation response
   scan_in[15:0]       in  North M5, M7 132.972 to 139.920 test
   scan_en             in  North M5     140.364            test
   test_mode           in  North M7     140.816            test
   core_rst_n          in  North M5     141.276            core reset
   core_clk            in  North M7     141.712            core clock
   scan_out[15:0]      out North M5, M7 142.188 to 149.136 test
   =================== === ===== ====== ================== ====================

The function of every port is given in the Interface Specification,
Section 2.

3. Clocks and resets
====================

The two clocks are asynchronous to each other and meet only at the two
Gray-pointer FIFOs of the translation bridge. Every path between them is
bounded to 1.176 ns and has no hold check. The clocks are given in the
following table.

.. table:: Clocks

   ========= ================== =============== =================
   Clock     Functional mode    Shift mode      Setup uncertainty
   ========= ================== =============== =================
   core_clk  1.176 ns (850 MHz) 10 ns (100 MHz) 35 ps
   trans_clk 2.0 ns (500 MHz)   10 ns (100 MHz) 60 ps
   ========= ================== =============== =================

Hold uncertainty is 8 ps on both clocks. trans_clk clocks only the
translation side of the bridge, 380 flip-flops in all.

Both resets are active low and asynchronous at the pin. Each passes a
two-stage synchronizer in its own clock, takes effect at the third rising
edge after the pin falls and is released at the third rising edge after it
rises. Each must be held low for at least 32 ns, which is 16 trans_clk or
28 core_clk cycles. The resets are listed below.

.. table:: Resets

   =========== ========= =========== ============================================
   Reset       Clock     Minimum low Outputs held low in reset
   =========== ========= =========== ============================================
   core_rst_n  core_clk  32 ns       cmd_ready, hreq_valid, cpl_valid, dout_valid
   trans_rst_n trans_clk 32 ns       xlat_req_valid, xlat_rsp_ready
   =========== ========= =========== ============================================

Either reset may be asserted alone or with the other, at any time. A core
reset alone discards every packet, append, read and completion in flight.
After its release the block clears the records of all 256 zones with
``cmd_ready`` low, so firmware must wait for ``cmd_ready`` rather than
count cycles. The NVMe front end must be reset with core_rst_n, because the
block expects no data beat for a read issued before a core reset. The
translation service is not reset, and its responses to requests made
before the core reset are dropped. A translation reset alone loses only
the translations in flight. The service must be reset with trans_rst_n,
and each walker whose translation was lost asks for it again after the
release. The full behaviour is given in the Design Specification,
Section 2.2, and the Interface Specification, Section 10.

4. Port timing
==============

Each port is timed against the clock of its interface, with its external
delay set against the mean clock arrival at the block's port registers. The
delay in the table is the maximum input or output delay, and the minimum
is 0. The constraints drive every input with a BUFx4 (BUFx4_ASAP7_75t_R),
load every output with 10 fF and limit every net to 32 loads. The budgets
by mode are as follows.

.. table:: Port budgets (external delay)

   ============================= ===== ========= =============== ==========
   Ports                         Side  Clock     Functional (ps) Shift (ps)
   ============================= ===== ========= =============== ==========
   cmd_*                         West  core_clk              530        530
   hreq_*                        West  core_clk              530        530
   din_*                         West  core_clk              470        470
   cpl_*                         West  core_clk              590        590
   dout_*                        East  core_clk              470        470
   xlat_req_*, xlat_rsp_*        South trans_clk           1,000      1,000
   scan_in[14:0], scan_out[14:0] North core_clk              530      2,000
   scan_in[15], scan_out[15]     North trans_clk             530      2,000
   ============================= ===== ========= =============== ==========

The path from each reset pin is bounded to 1.176 ns in both modes, with no
input delay and no hold check. scan_en and test_mode are set to 0 by the
functional-mode constraints and to 1 by the shift-mode constraints, so
neither pin is timed in sign-off. Cell and net delays carry a 5% derate
early and late, and the SRAMs twice that (Section 8). The project's
constraints find the register nearest the mean clock arrival with a
procedure of the sign-off tool, so the hand-off folder carries each mode
written out with that register named instead (Section 9).

5. Power
========

The block has one supply pair, VDD and VSS, with its pins on M9. The pins
are vertical straps 1.6 um wide over the full height of the outline, 13 for
each net at a pitch of 17.28 um. The first VSS strap starts at x = 5.68 um
and the first VDD strap at x = 7.68 um. The parent grid must join every M9
strap. Inside the block, M8 straps run east to west at the same pitch, M5
to M7 straps join them to the cell rails on M1 and M2, and M5 straps join
the supply pins of the macros.

The static IR drop of signoff-04 is given in the next table, against the
limit of 3% per rail. It rests on the power of that run (124.5 mW), in
which the SRAMs draw the specification's estimates: 4 mW per 256x128, 2.5
mW per 256x64 or 64x256, and 1.5 mW per 128x64.

.. table:: Static IR drop (signoff-04)

   ==== =========== =====
   Rail Static drop Limit
   ==== =========== =====
   VDD        1.17%    3%
   VSS        0.70%    3%
   ==== =========== =====

6. Keep-outs and routing layers
===============================

The block uses every metal layer over its whole outline. Signals route on
M2 to M7. The clock trees' upper nets run mostly on M5 to M7, and their
leaf nets 90% on M2 to M4 in the release database. M8 and M9 carry the
power grid only. The parent must therefore route no signal across the outline on any
layer. The abstract obstructs the block's shapes on M1 to M7 and gives the
grid on M5 to M9 as shapes of the supply pins.

7. Test
=======

scan_en and test_mode must be 0 in functional use. With test_mode at 1 the
reset pins drive the internal resets directly, bypassing the synchronizers,
so scan capture controls reset. scan_en selects the scan input of every
scan flop and enables every clock gate. In shift mode both clocks run at
100 MHz.

The block has 16 scan chains, stitched by location after placement and
regrouped by clock leaf after the clock tree. Chain
n starts at scan_in[n], and its last flop drives scan_out[n]. Chains 0 to
14 shift on core_clk and chain 15 on trans_clk, so no chain crosses a clock
domain. The scan flop (SDFH) has only an inverted output, so data leaves a
chain inverted once for every flop in it. The chain lengths of the final
netlist traced by scan-sim in signoff-04 are listed below.

.. table:: Scan chains

   ======================== ========= ====================
   Chains                   Clock     Flip-flops per chain
   ======================== ========= ====================
   0, 10                    core_clk                 1,762
   1 to 4, 7 to 9, 11 to 14 core_clk                 1,763
   6                        core_clk                 1,764
   5                        core_clk                 1,769
   15                       trans_clk                  380
   ======================== ========= ====================

The chains hold 26,450 core_clk and 380 trans_clk flip-flops. At 100 MHz
the longest chain loads in 17.69 us.

8. Estimates
============

The SRAM macros have typical views only, with a clock-to-output delay of
218 ps and 50 ps of setup and hold. The constraints derate them by 10%
early and late at every corner. Every timing figure on a path through an
SRAM, including the timing models of Section 9, is therefore an estimate.
The SRAM power is an estimate as well, and so are the total power and the
IR drop of Section 5.

9. Hand-off views
=================

``make handoff`` writes the views from the final database into
build/handoff, with a MANIFEST that names each file and the step that made
it. The files are listed below.

.. table:: Hand-off files

   ========================= =========================================================
   File                      Content
   ========================= =========================================================
   append_reorder.lef        abstract with pins, obstructions and supply pins
   append_reorder_SS.lib     timing model at SS, functional mode
   append_reorder_TT.lib     timing model at TT, functional mode
   append_reorder_FF.lib     timing model at FF, functional mode
   append_reorder.spef       extracted parasitics, one RC corner for every corner
   append_reorder.v          routed netlist with tap and filler cells
   append_reorder_logical.v  routed netlist without physical-only cells
   append_reorder.gds        layout, with the fakeram macros as empty cells
   constraints/func.sdc      functional mode constraints, self-contained
   constraints/shift.sdc     scan shift mode constraints, self-contained
   restricted_libs.tcl       script that derives the restricted libraries from the kit
   ========================= =========================================================

The kit's extraction rules hold a single model, so one SPEF serves SS, TT
and FF, and no minimum or maximum RC corner exists. Each timing model is
written with the libraries of its own corner alone and with the extracted
parasitics, and without the constraints' driving cell, so the parent gives
the driver of the block's inputs in its own constraints. The constraint
files are each mode read on the final database and written out, with every
port budget counted from the clock pin of the register that lay nearest
the mean clock arrival, so they hold for this netlist only. The fakeram
cells in the GDS are empty, so the layout holds no SRAM geometry.

``make handoff-check`` reads each view back in a session of its own, and
``make test-handoff-check`` shows that each read-back refuses a damaged
copy of its view. The read-backs are listed below.

.. table:: Read-back of the hand-off views

   ====================== ========= ==============================================================
   Target                 Tool      Check
   ====================== ========= ==============================================================
   handoff-check-lef      OpenROAD  the LEF with the kit's views, and the netlist linked against it;
                                    every LEF pin is a port of the netlist with its direction
   handoff-check-liberty  OpenSTA   each model reads, and its pins are the netlist's ports
   handoff-check-timing   OpenSTA   the logical netlist, SPEF and functional constraints give the
                                    worst setup at SS and hold at FF of the final database, timed
                                    in OpenROAD with the project's constraints, within 1 ps
   handoff-check-sdc      OpenSTA   the shift mode constraints read on the netlist without warning
   handoff-check-model    OpenSTA   the SS model's slack at every constrained port against the
                                    flat netlist's, within 50 ps (output hold reported only)
   ====================== ========= ==============================================================

On the release database (dens-03 with eco-11), the hand-off timing
equalled the database's (SS setup +2.54 ps, FF hold +2.20 ps in
functional mode). The SS model read up to 42.6 ps more slack than the
flat netlist at an input (27.2 ps on average), up to 22.6 ps more at an
output for setup, and up to 84.0 ps more at an output for hold, because a
model holds one clock-to-output arc for early and late paths. The TT and
FF models differ less. The parent should therefore close the block's port
paths with the margin of the table below, or time them flat.

.. table:: Timing model against flat timing at the ports (model minus flat slack, worst, on the release database)

   ====== =========== ========== ============ ===========
   Corner Input setup Input hold Output setup Output hold
   ====== =========== ========== ============ ===========
   SS     42.62 ps    35.00 ps   22.55 ps     84.01 ps
   TT     29.26 ps    25.91 ps   18.39 ps     58.40 ps
   FF     22.30 ps    21.24 ps   16.92 ps     44.04 ps
   ====== =========== ========== ============ ===========

10. Open items
==============

The design is not signed off. The release's sign-off run, signoff-04 on
the final database of dens-03 with eco-11, met setup and hold at every
corner in both modes. It left routing, DRC and LVS open at the router's
markers, 9 pins over the slew limit at SS, and 238 clock pins over the
60 ps clock slew limit at TT on leaf nets of the zone pipeline's gated
clocks, which run on M2 to M4. Timing at those pins is part of the
extracted figures above. The current state of each item is kept in
signoff/pending, and the release notes list them.
