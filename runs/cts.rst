.. =============================================================================
.. cts.rst  Scan stitching and clock tree runs
.. =============================================================================

=====================================================
Scan Stitching and Clock Tree Runs
=====================================================

1. Scan stitching
=================

The scan stage (scan-01, from the database of place-03's commit with the
same netlist) traced 25,800 flops from core_clk and 380 from trans_clk
through the clock gates and buffers, and cut the core_clk flops into 15
chains of 1,719 to 1,727 flops and the trans_clk flops into one chain of
380. Each chain runs down the western half of its stripe of the die and
back up the eastern half, so both ends lie near the north edge. The nine
synchronizers stand in the chains as pairs, first stage then second stage.

2. First tree: SRAM clock pins on the leaf nets
===============================================

In cts-01 each SRAM clock pin was taken off core_clk before the tree and
hung afterwards on the net that feeds the leaf buffer nearest its pin. The
probe at the tree, before any repair, showed the SRAM clocks late instead of
early:

.. code-block:: text

   Clock core_clk
    718.48 source latency u_staging.g_bank[3].u_high.u_macro/clk ^
   -277.14 target latency u_release.g_queue[3].data[129]$_DFF_P_/CLK ^
   u_staging.g_bank[3].u_high.u_macro/addr_in[4] (fakeram_256x128)  771.09  417.16 -353.93 (VIOLATED)
   SS setup: worst slack -527.9 ps, total negative slack -859130.4 ps

The nearest leaf buffers lay 50 to 117 um from the pins of the north-row
staging and reorder macros, and some of the nets chosen belonged to the
clock-gate tree, whose leaves carry the tree builder's delay buffers. The
long wire on a loaded leaf net made the SRAM clock 440 ps late at FF.

The same probe showed a second fault, of the flow's own constraints: the
flow leaves scan_en and test_mode free so that shift paths get hold repair,
and with their 530 ps input budget the repair spent its effort on paths
from those pins (test_mode to the crossing FIFO registers, -528 ps) that no
sign-off mode times, because both pins are constants in both modes.

3. Second tree: one buffer per SRAM
===================================

In cts-02 every SRAM gets a BUFx8 of its own, placed by the leaf buffer of
the register tree that lies nearest its clock pin and fed from the tree two
levels above that leaf. The flow's stages after the tree drop setup checks
from scan_en, test_mode and scan_in and to scan_out, which sign-off times
only at the shift period. Before repair:

.. code-block:: text

   SS setup: worst slack -292.9 ps, total negative slack -11748.3 ps   (probe)
   SS setup: worst slack -165.5 ps, total negative slack -11437.1 ps   (cts-02)

The worst remaining setup paths end at clock gate enables
(u_ingress.u_skid_gate.u_icg/ENA, -165.5 ps) and at the zone pipeline's
apply registers behind a gate (-102.9 ps). A clock gate stands at a sink
of the upper tree, so its clock arrives about 100 to 250 ps before the
registers that launch its enable.


4. Third tree: SRAM clock buffers by the pin
============================================

A probe of the clock pins of the route-04 database at TT, with placement
parasitics, found nine SRAM clock pins above the sign-off limit of 60 ps:

.. code-block:: text

   238.2 u_staging.g_bank[2].u_high.u_macro/clk <- sram_clock_buffer_10/Y (BUFx8_ASAP7_75t_L)
   190.4 u_staging.g_bank[3].u_high.u_macro/clk <- sram_clock_buffer_12/Y (BUFx8_ASAP7_75t_L)
   187.7 u_staging.g_bank[1].u_high.u_macro/clk <- sram_clock_buffer_8/Y (BUFx8_ASAP7_75t_L)
   175.0 u_reorder.g_bank[0].u_ram.u_macro/clk <- sram_clock_buffer_2/Y (BUFx8_ASAP7_75t_L)

The north-row SRAMs lie 60 to 117 um from the nearest register leaf buffer,
and the buffer at that leaf drove the whole wire into a 25 fF clock pin.
In cts-03 the SRAM's buffer stands in the channel beside its clock pin, and
where the leaf is more than 15 um away a second BUFx8 by the leaf drives the
long wire (14 of the 18 SRAMs in cts-03). On the scan database of route-04 every SRAM
clock pin then read 36 to 37 ps at SS.

cts-03 ran from the placement of route-05, whose power grid has M5 straps at
5.4 um (Routing Runs, section 4):

.. table:: Clock tree runs

   ================================ ============== ==============
   Figure                           cts-02         cts-03
   ================================ ============== ==============
   SS setup before repair           -165.5 ps      -112.1 ps
   SS setup after repair            +2.6 ps        +3.4 ps
   Hold left, SS / FF               -52.9 / -48.4  -65.9 / -49.4
   Hold buffers                     16,422         11,483
   Design area                      38,250 um2     38,265 um2
   ================================ ============== ==============

cts-03 needed about 5,000 fewer hold buffers. Its SRAM clocks arrive later,
and its placement differs too, so the share of each cause is not known. The
hold left over is on scan_in to SI paths and is mended at global route.

A second probe, on the cts-03 database at TT, found one register clock pin
over 60 ps (dout_last, 64.6 ps) and 13 registers and clock gates that the
tree builder's clustering had left 45 to 102 um from their leaf buffer.
The eco stage moves each of them to the nearest leaf at the same depth below
the same gate, where that leaf is at most half as far. Port registers on
core_clk lay within 37 ps of the mean arrival at SS.

5. Scan chains regrouped by clock leaf
======================================

route-08 ended with 23,321 hold buffers, one cell in six of its routed
netlist. ``make hold-buffers`` (scripts/hold_buffers.tcl) follows each tree
of hold buffers from the net above it to the pins that it feeds, and sorts
the buffers by the kind of source and loads. On route-08's tree database:

.. code-block:: text

   hold buffers in build/route08/6_cts.odb: 17390 on 16901 nets
   Class (source to loads)                           Buffers   Share
   register to register SI                             14718   84.6%
   register to logic, register SI                        879    5.1%
   logic to register D                                   572    3.3%
   port to logic                                         527    3.0%
   register to logic                                     388    2.2%
   logic to logic                                        161    0.9%
   logic to SRAM input                                   136    0.8%
   scan hops: 14718 buffers between flops on different clock leaves, 0 on one leaf

Nearly all of them sit on scan hops, QN of one flop straight into SI of the
next, and every such hop joins two flops on different leaf buffers. The
chains are stitched by location before the tree, while the tree builder
clusters the sinks on its own, so only 4,225 of the 26,798 hops shared a
leaf. A hop has no logic to absorb the skew between two leaves.

The clock tree stage now regroups each chain after the tree is built
(flow/scripts/cts.tcl). A chain keeps its flops and its ports. Its flops
are grouped by leaf buffer, the groups follow the old chain order by their
mean position, and inside a group each next flop is the nearest one left.
The synchronizer pairs stay together. In cts-04, from route-08's scan
database, 23,223 of the 26,798 hops share a leaf.

.. table:: Clock tree stage before and after the regrouping

   ============================== =================== ===================
   Figure                         route-08 (cts)      cts-04
   ============================== =================== ===================
   Hops on one leaf               4,225 of 26,798     23,223 of 26,798
   SS setup before repair         -90.4 ps            -188.8 ps
   SS setup after repair          +2.7 ps             +1.7 ps
   Hold after repair, SS / FF     -42.2 / -36.1 ps    +10.5 / +7.5 ps
   Hold buffers (instances)       17,390              5,553
   of which on scan hops          15,597              2,618
   Design area                    38,881 um2          38,019 um2
   ============================== =================== ===================

The tree stage of route-08 stopped at its 20% buffer limit with hold still
failing, and the grt stage added 5,523 more. After cts-04 the grt stage
(grt-09) found hold met and added 2 buffers, and read +12.2 ps of SS setup
(route-08's grt stage: +12.1 ps) on 38,070 um2 (39,294 um2).

Setup before the repair is worse, because the regrouped hops are longer
than the hops between neighbours and load the flops' QN nets, which also
drive functional logic. The repair recovers it. The hop wires are longer
too, which the first detailed-route pass of route-09 judges.

The regrouped chains were traced and shifted on cts-04's netlist
(``make scan-sim NETLIST=...6_cts.v``, written from the tree stage's
database): all 16 chains pass, with the lengths of the scan stage (1,762
to 1,771 flops on core_clk, 380 on trans_clk), none crossing a clock
domain or ending on a synchronizer's first stage.
