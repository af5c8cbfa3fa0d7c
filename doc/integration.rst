Integration notes
=================

The slice ``svx_slice`` is delivered as one hard macro of 524.016 x
209.520 um in ASAP7. It contains the walker partition, the four assembly
banks and the top's own logic, routed on M1 to M7, with its power grid on
M5 to M9 and its supply pins on M9. The accelerator places 64 slices, one
per HBM3E channel, with the NoC to the north, the channel controller to the
south and the register ring chained from west to east through every slice.

The figures on this page come from run R12 and from its sign-off runs S18
(bank), S19 (walker) and S20 (top), unless another run is named. R12 was
built on the RTL before the view match change of commit fb6dcbf. The
current build is R16's partitions with R17's top, whose sign-off figures
are in the README and in the run records. The figures below have not yet
been read again on R16 or R17.

Hand-off views
--------------

``make handoff`` writes the views of every level and revision into
``build/handoff/REV/LEVEL/``, once the levels are built (``make final
abstracts``, and ``make eco`` for the revisions). The revisions are ``base``
and, where their walker is built, ``eco1`` and ``eco2``. Every folder holds
the files below and a ``manifest.txt`` that gives each file's sha256 and
size in bytes. The target fails when an input or a view is missing or
empty, and writes a folder only as a whole.

=========================== ===================================================
File                        Contents
=========================== ===================================================
``LEVEL.gds``               final layout with fill
``LEVEL.lef``               abstract: outline, pins, obstructions on every
                            layer
``LEVEL_ss.lib``            timing model at SS (0.63 V, 100 C), library
                            ``LEVEL_slow``
``LEVEL_tt.lib``            timing model at TT, library ``LEVEL_typical``
``LEVEL_ff.lib``            timing model at FF, library ``LEVEL_fast``
``LEVEL.v``                 final netlist (the top's holds the partitions as
                            instances, whose netlists are in their own
                            folders)
``LEVEL_rc_nominal.spef``   parasitics of the final database
``LEVEL_func.sdc``          constraints of the functional mode
``LEVEL_shift.sdc``         constraints of the scan shift mode
=========================== ===================================================

The ASAP7 extraction rules hold a single RC corner, so each level has one
SPEF, which serves SS, TT and FF alike. The sign-off's own extraction agrees:
it reads the same wire capacitance at the three corners (153.9 pF at the
top in S20). Corner spread in the wires is therefore not modelled.

Each timing model is written in a session of its own corner, because a
model written with several corners loaded takes the slow corner's delays.
The models are written from the ``func`` constraints with the input driving
cells left out, since the model would count the clock port's driver into
every arc. They carry no derate, so the integrator's on-chip variation
applies once, and no power data. Every input pin has a slew limit of
320 ps, the kit's cell limit. The ``area`` of a model is its cells' area,
not its outline. The partitions' models are those that the top was built
and signed off on.

The SDC files are written by the timer from the project's constraints, in
ps and fF. Their port delays refer to the register nearest the mean clock
arrival (``-reference_pin``), which the project's constraints find in the
session, so they must be read with the netlist. They time the resets
through the clear pins of the reset synchronizers only with OpenSTA's
``sta_preset_clear_arcs_enabled`` set to 1, as the project's constraints
set it.

The memories (``fakeram7_64x256``, ``fakeram_32x46``) have abstracts only,
so their 14 cells in the GDS are empty and must be filled from the memory
views of the chip. A library cell of the top's GDS holds its shapes up to
three times, once from the kit's file and once from each partition's GDS
that uses it, because the stream adds each file's copy. The copies are
identical, and S20's DRC and LVS ran on this file.

Placement and pins
------------------

The slice is placed unmirrored (R0), so that its M9 straps meet the bumps
(see Power) and its ring runs from west to east. Inside, the four banks
and the walker stand in one row between a north and a south strip of top
logic, the walker between banks 1 and 2. Banks 1 and 3 are mirrored so
that each pair of banks faces its spine. Every signal pin is on M4 (east and west edges)
or M5 (north and south edges). The abstract blocks M1 to M9 over the whole
outline, so no chip wire may cross the slice.

Positions run along the edge from the lower left corner: x on the north
and south edges, y on the east and west edges. The table was made by
``scripts/handoff_pins.py`` (``make handoff-pins``) from the top's abstract
of run R12.

===== ===== =================== ========= ==== ========= =======
Edge  Layer Port                Direction Pins From (um) To (um)
===== ===== =================== ========= ==== ========= =======
north M5    s_axi_rdata[511:0]  output    512  232.1     291.8
north M5    s_axi_bvalid        output    1    261.4     261.4
north M5    s_axi_bresp[1:0]    output    2    261.5     261.6
north M5    s_axi_bready        input     1    261.7     261.7
north M5    s_axi_bid[7:0]      output    8    261.8     262.6
north M5    core_clk            input     1    261.9     261.9
north M5    core_rst_n          input     1    262.0     262.0
north M5    s_axi_awvalid       input     1    262.7     262.7
north M5    s_axi_awready       output    1    262.8     262.8
north M5    s_axi_awid[7:0]     input     8    262.9     263.6
north M5    s_axi_arvalid       input     1    263.7     263.7
north M5    s_axi_arsize[2:0]   input     3    263.8     264.0
north M5    s_axi_arready       output    1    264.1     264.1
north M5    s_axi_arlen[7:0]    input     8    264.2     264.8
north M5    s_axi_arid[7:0]     input     8    264.9     265.6
north M5    s_axi_arburst[1:0]  input     2    265.7     265.8
north M5    s_axi_araddr[47:0]  input     48   265.9     270.4
north M5    s_axi_rid[7:0]      output    8    290.3     290.9
north M5    s_axi_rlast         output    1    291.0     291.0
north M5    s_axi_rready        input     1    291.1     291.1
north M5    s_axi_rresp[1:0]    output    2    291.2     291.3
north M5    s_axi_rvalid        output    1    291.4     291.4
north M5    s_axi_wlast         input     1    291.5     291.5
north M5    s_axi_wready        output    1    291.6     291.6
north M5    s_axi_wvalid        input     1    291.7     291.7
north M5    s_axi_wstrb[63:0]   input     64   455.9     461.9
north M5    s_axi_wdata[511:0]  input     512  462.0     511.1
north M5    s_axi_awsize[2:0]   input     3    511.2     511.4
north M5    s_axi_awregion[3:0] input     4    511.5     511.7
north M5    s_axi_awqos[3:0]    input     4    511.8     512.1
north M5    s_axi_awprot[2:0]   input     3    512.2     512.4
north M5    s_axi_awlock        input     1    512.5     512.5
north M5    s_axi_awlen[7:0]    input     8    512.6     513.3
north M5    s_axi_awcache[3:0]  input     4    513.4     513.7
north M5    s_axi_awburst[1:0]  input     2    513.8     513.9
north M5    s_axi_awaddr[47:0]  input     48   513.9     518.5
north M5    s_axi_arregion[3:0] input     4    518.6     518.8
north M5    s_axi_arqos[3:0]    input     4    518.9     519.2
north M5    s_axi_arprot[2:0]   input     3    519.3     519.5
north M5    s_axi_arlock        input     1    519.6     519.6
north M5    s_axi_arcache[3:0]  input     4    519.7     520.0
east  M4    ring_out_data[7:0]  output    8    104.4     105.2
east  M4    ring_out_valid      output    1    105.1     105.1
south M5    m_axi_rlast         input     1    4.1       4.1
south M5    m_axi_rdata[511:0]  input     512  234.5     290.2
south M5    m_axi_araddr[31:0]  output    32   253.7     256.7
south M5    m_axi_arburst[1:0]  output    2    256.8     256.9
south M5    m_axi_arid[8:0]     output    9    257.0     257.7
south M5    m_axi_arlen[7:0]    output    8    257.8     258.5
south M5    m_axi_arready       input     1    258.6     258.6
south M5    m_axi_arsize[2:0]   output    3    258.7     258.9
south M5    m_axi_arvalid       output    1    259.0     259.0
south M5    m_axi_rid[8:0]      input     9    274.1     286.5
south M5    m_axi_rresp[1:0]    input     2    275.9     281.4
south M5    m_axi_rready        output    1    286.6     286.6
south M5    m_axi_rvalid        input     1    287.1     287.1
west  M4    scan_in[15:0]       input     16   98.7      208.8
west  M4    ring_in_data[7:0]   input     8    103.7     105.5
west  M4    scan_out[15:0]      output    16   103.8     180.6
west  M4    ring_rst_n          input     1    104.6     104.6
west  M4    ring_in_valid       input     1    105.6     105.6
west  M4    ring_clk            input     1    105.9     105.9
west  M4    test_mode           input     1    179.8     179.8
west  M4    scan_en             input     1    179.9     179.9
===== ===== =================== ========= ==== ========= =======

The ring input and output pins lie at the same height (104 to 106 um), so
that the ring passes from one slice to the next in a short M4 connection
when the slices stand side by side. ``m_axi_rlast`` and the ignored AXI4 fields are never read,
but they are pins and must be tied or driven.

Clocks
------

``core_clk`` enters at the middle of the north edge and ``ring_clk`` on the
west edge. The slice's own tree starts at the pin, so the chip's tree ends
there. The port budgets count from the register nearest the mean clock
arrival at the slice's port registers. That mean arrival is the insertion
delay that the chip's tree must balance at the slice's clock pin, so that
the neighbours' registers are clocked with the slice's.

============ ====== ============== ================ ================
Clock        Corner Mean arrival   Model insertion  Port skew
                    (ps, S20)      (ps, R12 views)  (ps, S20)
============ ====== ============== ================ ================
``core_clk`` SS     494.7          144.3 to 512.5   49.6
``core_clk`` TT     363.8          85.2 to 415.2    67.1
``core_clk`` FF     290.8          69.8 to 358.8    76.5
``ring_clk`` SS     365.2          306.2 to 364.5   29.4
``ring_clk`` TT     279.0          244.9 to 286.8   18.9
``ring_clk`` FF     230.9          207.1 to 241.3   17.2
============ ====== ============== ================ ================

The port skew is the furthest that any port register lies from the mean,
which a neighbour sees on top of its budget. Its limit is 47.2 ps (5% of
the core period) for ``core_clk`` and 250 ps for ``ring_clk``. The latest
``core_clk`` register, ``fill_valid[3]``, misses it at every corner. The
model's insertion is the range of the rising edge's clock tree paths in the
top's timing model (``min_clock_tree_path`` and ``max_clock_tree_path``),
which includes the partitions' root clock gates. The models were written
on the flow's own extraction and the sign-off figures on the sign-off's.
The two differ by a few ps: with the hand-off SDC and the flow's SPEF the
worst setup slack at SS is +11.5 ps, where S20 reads +7.9 ps.

The two clocks are asynchronous. ``core_clk`` runs at 943 ps in
functional mode and ``ring_clk`` at 5 ns, and both run at 10 ns in scan
shift. No generated clock is declared, and the clock gates are propagated
through.

Port budgets
------------

Each budget is the delay outside the slice, counted from the reference
register above, with a least delay of 0. The slice was signed off with
every input driven by the cell given and every output loaded with 4 fF, so
a port must see that drive and no more load at its pin. The derivation is
in the Timing constraints document, section Top ports.

========================================= ============ ========= ========= =====================
Ports                                     Clock        ``func``  ``shift`` Driver
========================================= ============ ========= ========= =====================
``s_axi_*``                               ``core_clk`` 470 ps    3 ns      ``BUFx2_ASAP7_75t_R``
``m_axi_*``                               ``core_clk`` 380 ps    3 ns      ``BUFx2_ASAP7_75t_R``
``ring_in_*``, ``ring_out_*``             ``ring_clk`` 2.2 ns    3 ns      ``BUFx2_ASAP7_75t_R``
``scan_in[14:0]``                         ``core_clk`` 47 ps     3 ns      ``BUFx2_ASAP7_75t_R``
``scan_out[14:0]``                        ``core_clk`` not timed 3 ns      ``BUFx2_ASAP7_75t_R``
``scan_in[15]``                           ``ring_clk`` 250 ps    3 ns      ``BUFx2_ASAP7_75t_R``
``scan_out[15]``                          ``ring_clk`` not timed 3 ns      ``BUFx2_ASAP7_75t_R``
``core_rst_n``                            none         943 ps    943 ps    ``BUFx2_ASAP7_75t_R``
``ring_rst_n``                            none         5 ns      5 ns      ``BUFx2_ASAP7_75t_R``
``core_clk``, ``ring_clk``                clock                            ``BUFx4_ASAP7_75t_R``
========================================= ============ ========= ========= =====================

The reset figures are bounds on the paths from the pin, without clock
latency and with no hold check, since both resets are released through
synchronizers. In ``func`` the 5% on the scan inputs is only there to keep
each chain's first flop timed. The tester must hold them steady.

Power
-----

The supply pins are the top's M9 straps, 2 um wide and vertical: 41 for
VDD and 40 for VSS, four of each rail in every 50 um. The slice takes its
supply from flip-chip bumps of 16 um on a 50 um pitch per rail, placed over
those straps, and no other connection is needed. The bumps of R12's
sign-off sit at these points of the slice:

==== ========================== ======================= =====
Rail x (um)                     y (um)                  Bumps
==== ========================== ======================= =====
VDD  25 and every 50 to 475     25, 75, 125, 175        40
VSS  50 and every 50 to 450     50, 100, 150            27
==== ========================== ======================= =====

The chip's bump grid must therefore have VDD 25 um from the slice's lower
left corner in both directions, with VSS offset by half a pitch in both.
Sign-off feeds each bump at three points 6 um apart along its strap and
takes the bumps as ideal supplies, so the package and bump drop is the
chip's. The slice drew 119.7 mW at TT on the workload test in S20, an
estimate because each memory is counted at 3 mW (64x256) or 1 mW (32x46).

The slice's static drop limit of 3% per rail is shared out between the
levels, since their drops add: 1% inside each partition and 2% at the top.

================= ====== ======= ======= ==================================
Level             Limit  VDD     VSS     Run
================= ====== ======= ======= ==================================
Bank              1%     0.20%   0.20%   S18
Walker            1%     0.39%   0.39%   S19
Top               2%     1.49%   1.57%   S20, worst at the walker
Top and a bank    3%     1.69%   1.77%   ``make measure-ir-share`` on S20's
                                         data
Top and walker    3%     1.87%   1.96%   ``make measure-ir-share`` on S20's
                                         data
================= ====== ======= ======= ==================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously
and released through two-flop synchronizers in their own domain. Both
clocks must run while either reset is asserted. ``core_rst_n`` is also
ARESETn of both AXI4 ports, so the NoC and the channel controller must be
reset with the slice.

============== ==================================================
Reset          Minimum length
============== ==================================================
``core_rst_n`` 40 ns, and at least 36 ``core_clk`` and 6
               ``ring_clk`` rising edges
``ring_rst_n`` 4 ``ring_clk`` rising edges (20 ns)
============== ==================================================

At power-up both resets are asserted with both clocks running. The two
resets are independent and may be released in either order, since the ring
node answers busy while the core is still in reset. Every READY and VALID output is low from
the assertion of ``core_rst_n``. After its release the slave port accepts
transfers within 8 core cycles, once every partition has left reset. After
the release of ``ring_rst_n`` the node forwards frames only after an idle
ring cycle and answers only after it has been enumerated again, so the
ring controller must enumerate after any ring reset. ``test_mode`` must be
0 in functional operation, because it holds the synchronized resets
inactive. What each reset clears, and what happens to accesses in flight,
is given in the Interface of the slice, section Clocks and resets.

Scan
----

The slice has 16 chains. ``scan_en`` and ``test_mode`` are 1 while
shifting, at up to 100 MHz. Every scan flop drives its chain from an
inverting output, so a chain of odd length returns its input inverted. The
lengths and inversions below were read by ``make scan-shift`` on R12's
final netlists, which shifted every chain through.

=== ============ ============== ===== ================ =========
Bit Clock        Level          Flops Lockup latches   Inverted
=== ============ ============== ===== ================ =========
0   ``core_clk`` ``u_bank0``    1793  67               yes
1   ``core_clk`` ``u_bank0``    1792  3                no
2   ``core_clk`` ``u_bank1``    1793  67               yes
3   ``core_clk`` ``u_bank1``    1792  3                no
4   ``core_clk`` ``u_bank2``    1793  67               yes
5   ``core_clk`` ``u_bank2``    1792  3                no
6   ``core_clk`` ``u_bank3``    1793  67               yes
7   ``core_clk`` ``u_bank3``    1792  3                no
8   ``core_clk`` ``u_walker``   1388  1                no
9   ``core_clk`` ``u_walker``   1388  4                no
10  ``core_clk`` ``u_walker``   1388  25               no
11  ``core_clk`` ``u_walker``   1387  31               yes
12  ``core_clk`` top            1712  5                no
13  ``core_clk`` top            1712  13               no
14  ``core_clk`` top            1712  3                no
15  ``ring_clk`` top            186   9                no
=== ============ ============== ===== ================ =========

Bits 0 to 11 pass straight through the top to the partitions' chains. The
order of the flops in each chain is in each level's scan chain report
(``reports/scan_chains.txt`` of its build folder), and the netlist is the
reference. The six flops of the ring crossing's synchronizers and the four
of the reset synchronizers are on no chain. The shift simulation has no
clock tree delays, so the lockup latches are checked by the floorplan check
and not by the shift.

Revisions
---------

Two functional revisions follow the frozen base. Each changes the walker
alone, by an ECO on the base's routed walker. The banks and the top's own
layout are the base's, and the top of a revision is streamed with its
walker. A revision's hand-off folders hold its own walker, its top's GDS
and the top's timing models and constraints written on that walker, and
copies of the base's bank views.

======== ===================================================================
Revision Change
======== ===================================================================
``base`` Frozen design (RTL freeze at commit 4267c1d, with the view match
         change of commit fb6dcbf).
``eco1`` ECO 1. A lookup that hits a metadata line whose fill is written in
         the same cycle proceeds, where the base replays it. No beat changes
         its data or response, and such a line returns sooner.
``eco2`` ECO 1 and ECO 2. A metadata fetch that returns SLVERR no longer
         installs its line. Its waiting lines return zero lines with OKAY
         instead of SLVERR and count in ``ZERO_LINES``, and a sticky status
         flag, readable and cleared through the ring, is set. The register
         and bit are given in the Interface of the slice, section Metadata
         read error flag. The added flop joins a walker scan chain, which
         becomes one flop longer and changes its inversion.
======== ===================================================================

The slice's pins, outline, grid and constraints are the same in every
revision. The flag's bit reads 0 in ``base`` and ``eco1``. How each
revision counts its lines in the registers, and the outcome wherever
requests meet, are given in the Interface of the slice, sections Registers
and Where requests meet.

Open items
----------

The design is not signed off. The items below stand in the sign-off's
pending list or in the project's own measurements.

* The top misses the port skew at ``fill_valid[3]``: 49.6 ps at SS,
  67.1 ps at TT and 76.5 ps at FF against 47.2 ps (S20). A neighbour's
  path to or from that register must allow for it.
* Across the partition boundaries the clock levels differ by up to
  106.4 ps at SS (the walker's ``u_issue.cmd_valid`` against the top's
  ``cmd_valid[2]``) against 47.2 ps, and flat timing across the levels
  misses hold at FF by 3.9 ps on 4 endpoints inside the banks
  (``make measure`` on S20's data). The bank of probe E4 passes flat hold
  at +5.0 ps but has not yet been built into a top. R13, which builds it,
  was running when this was written.
* The sign-off's check of the partition macros is open, because the top
  reads the partitions' views without their highest obstruction layer and
  restores it as a routing obstruction of its own.
* The memories' timing views are typical only and derated by 10%, so every
  figure through a memory, and power and drop, are estimates.
* No revision has been built through the flow yet, so the hand-off of R12
  holds ``base`` alone. The revision path of ``make handoff`` was run once
  with R12's walker and top GDS standing in for those of ``eco1``, and its
  views matched the base's byte for byte.
* The timing models give the functional mode alone. A chip-level scan
  shift analysis must use the netlists with the ``shift`` SDC.
