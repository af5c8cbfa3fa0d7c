Timing constraints
==================

Each level of the slice is timed in two modes, ``func`` and ``shift``, each
with its own SDC file in ``constraints/``. The walker and the bank share one
set of partition constraints, and every level shares the uncertainty and
derates. The implementation flow reads the ``func`` file of its level, and
sign-off reads both. Times are in ps and capacitances in fF, which the SDC
states itself before its first clock, so the order in which a session reads
Liberty files does not change them. The memories' views are in ns and pF,
and ``make check-sdc-units`` reads every file after them.

============ =========================== ===========================
Level        ``func``                    ``shift``
============ =========================== ===========================
Top          ``svx_slice_func.sdc``      ``svx_slice_shift.sdc``
Walker       ``svx_walker_func.sdc``     ``svx_walker_shift.sdc``
Bank         ``svx_bank_func.sdc``       ``svx_bank_shift.sdc``
============ =========================== ===========================

Clocks and modes
----------------

============ ============ ============ ==================================
Clock        ``func``     ``shift``    Levels
============ ============ ============ ==================================
``core_clk`` 943 ps       10 ns        every level
``ring_clk`` 5 ns         10 ns        top only
============ ============ ============ ==================================

The two clocks are asynchronous in both modes. In ``func``, ``scan_en`` and
``test_mode`` are held at 0 by case analysis, and in ``shift`` both are held
at 1. Clocks are propagated through the root and leaf clock gates, so no
generated clock is declared.

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of
8 ps. Cells and nets are derated by 5%, early and late. The
``fakeram7_64x256`` and ``fakeram_32x46`` macros have only a typical view,
which every corner reads, so their cell delays are derated by 10% instead.

Top ports
---------

The budgets are the delay outside the slice, counted from the mean clock
arrival at the slice's registers, with a minimum of 0. Every input is
driven by the cell given and every output sees 4 fF.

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
``core_rst_n``, ``ring_rst_n``            none         bounded   bounded   ``BUFx2_ASAP7_75t_R``
``core_clk``, ``ring_clk``                clock                            ``BUFx4_ASAP7_75t_R``
========================================= ============ ========= ========= =====================

In ``shift`` the tester drives and samples every port, and 30% of the
10 ns period is left outside the slice. Chain 15 is shifted by
``ring_clk``, so its ports are timed against that clock. In ``func`` the
scan inputs carry nothing, since ``scan_en`` holds the first flop of every
chain on its functional input, and the tester holds them steady: they take
5% of the period outside, the least that the sign-off accepts for a timed
input, so that each chain's first flop keeps a constraint. At 30% the inputs of the bank chains, which enter
on the west edge and run up to 450 um to the east banks, missed the banks'
setup by up to 254 ps in the top's tree run K5.

Partition ports
---------------

Every partition signal is registered on both sides of the boundary, so a
boundary path runs from a register at one level to a register at the other.
The cycle is shared by giving the top's side to the partition as its port
delay. Partition budgets are fractions of the period, so the same rule
serves both modes.

================== ========= ====== ==========================================
Ports              Direction Budget Far end at the top
================== ========= ====== ==========================================
every input        in        55%    AR, command, fill or reset register
``out_ready``      in        40%    the merge stage's ready register
``mem_ar_ready``   in        40%    the master AR skid's ready register
``reg_*``          in        40%    the ring access registers
``core_rst_n``     in        40%    the walker's reset register (walker only)
every output       out       55%    merge stage, master AR register, command
                                    register or ring access
``busy``           out       60%    enable of the partition's root clock gate
================== ========= ====== ==========================================

At the slow corner a top register's clock-to-output is about 136 ps into
15 fF, and a ``BUFx4_ASAP7_75t_R`` repeater every 80 um adds about 80 ps.
The longest boundary routes, the fill bus from the south strip up a spine
and the commands from the centre to an outer bank, are about 250 um long, so
the top's side of an input takes about 380 ps. The input budget of 55%
(519 ps) leaves the top about 140 ps for detours, and the partition 394 ps
after uncertainty for its pin buffer, any logic ahead of the input register
and the register's setup. The output budget is the same. The top then has
519 ps for the wire, the merge stage's select logic and the setup of its
register, and the partition 394 ps for clock-to-output and a buffer to the
pin, about 220 ps.

Four groups of inputs take 40% (377 ps). Each is driven from a top
register beside the partition's edge, so the top needs little more than a
clock-to-output and one repeater. Inside, ``out_ready`` and ``mem_ar_ready``
reach the enables of clock gates, which sit near the root of the partition's
tree and see the clock up to 180 ps before the registers do, and the
register block decodes ``reg_addr`` into the write enables of 400 flops.
After the clock tree, both kinds of path missed the 55% budget by 30 to
55 ps at the slow corner. The walker's ``core_rst_n`` comes from the top's
``walker_rst_n`` register beside its root clock gate, and reaches about
1,500 registers through a chain of slew buffers. At 55% it missed by
18.6 ps on the global routes. The banks' reset reaches fewer registers and
keeps 55%.

Every input's least delay outside is 0, except the banks' ``fill_*`` and
the walker's ``meta_*`` buses, which take 10% (94 ps). They are driven from
the R register in the south strip, at least 100 um from the partition, and
their hold is repaired at the top, where the wires are. With a least delay
of 0 the bank's tree needed 1,690 hold buffers, 522 of them in chains at the
fill pins, and global routing could not clear the pin edge.

``busy`` ends at a root clock gate, which is clocked ahead of the
partition's own tree by the partition's insertion delay. The top therefore
keeps 60% (566 ps), of which up to 200 ps may go to that insertion delay,
and the partition has 347 ps for a registered output that needs about
220 ps.

Every partition input is driven by ``BUFx4_ASAP7_75t_R``, the top's
repeater at the pin, and every output sees 10 fF, which is 50 um of top
wire at 0.17 fF/um up to the first repeater and that repeater's input.

A timing view written with a driving cell on the clock port counts that
cell into every arc, so the top would see hold about 25 ps better than
flat timing gives. The flow therefore sets ``svx_timing_view`` to 1 before
it reads a partition's SDC to write a view, which leaves the drivers out.

Exceptions
----------

Every exception carries its reason in the SDC, next to the command.

========================================================= ============ ====================================
Exception                                                 Levels       Reason
========================================================= ============ ====================================
case analysis on ``scan_en`` and ``test_mode``            all          Each mode times only the paths that
                                                                       it uses.
case analysis 0 on ``u_walker/mem_ar_addr[5:0]``          top          The walker ties these bits to 0, and
                                                                       its timing view has no arc to say
                                                                       so.
``set_max_delay 943`` from ``core_rst_n``, no hold        top          The reset is asynchronous. The bound
                                                                       covers its paths to the reset
                                                                       synchronizer and, through the
                                                                       cleared output, to the READY and
                                                                       VALID gating. Release is
                                                                       resynchronized, so hold is not
                                                                       checked.
``set_max_delay 5000`` from ``ring_rst_n``, no hold       top          The same for the ring reset, bounded
                                                                       to one ring period.
``set_max_delay 943`` between the clocks, no hold         top          The ring crossing, described below.
false paths to ``scan_out``                               top, func    The chains carry no data while
                                                                       ``scan_en`` is 0.
========================================================= ============ ====================================

Every ``set_max_delay`` ignores clock latency. OpenSTA leaves out the arcs
from a clear pin to a flop's output unless they are turned on, so the top's
SDC turns them on to time the resets through their synchronizers. No clock
groups are declared, because they would remove the bounds on the crossing.

Ring crossing
-------------

The ring node passes an access to the core with a request toggle and gets
it back with an acknowledge toggle. Each toggle crosses through a two-flop
synchronizer, and the address, write data and reply are held stable until
the toggle has crossed. The core reset state reaches the ring node through
a third synchronizer.

Every path between the two clocks is bounded to 943 ps, measured without
clock latency. A toggle and its held data then arrive within one core cycle
of each other. The receiving side loads the data two cycles of its own
clock after the toggle can first be captured, which is at least 1886 ps, so
the held data is always stable when it is loaded.

The sign-off configuration of the top lists the crossings by scheme.

============== ============================================================= ==================================
Scheme         From                                                          Into
============== ============================================================= ==================================
synchroniser   ``u_ring_node.request_toggle``                                ``u_ring_access.u_request_sync``
synchroniser   ``u_ring_access.acknowledge_toggle``                          ``u_ring_node.u_acknowledge_sync``
synchroniser   ``u_core_reset_sync.stage2_reg``                              ``u_ring_node.u_core_sync``
qualified      ``u_ring_node.request_write``, ``request_address``,           ``u_ring_access`` request registers
               ``request_data``
qualified      ``u_ring_access.reply_error``, ``reply_data``                 ``u_ring_node`` reply register
reset          ``core_rst_n``, ``ring_rst_n``                                the two reset synchronizers
============== ============================================================= ==================================
