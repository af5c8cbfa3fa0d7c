SDC units
=========

Each level's SDC files created their clocks before ``svx_derate.tcl`` set
the command units to ps and fF. A session takes its command units from
the first Liberty file that it reads, so one that read a memory's view (ns,
pF) ahead of the cells timed the partitions at 943 ns and the ring at 5 us.
The flow reads the cells first, so no recorded figure was affected. The
units are now set at the head of ``svx_partition.tcl`` and
``svx_slice.tcl``, before the first clock (commit 8151ef0).

Run N1 read every SDC with ``scripts/sdc_units.tcl``, which reads
``fakeram7_64x256`` and ``fakeram_32x46`` first, then the SS cells, links
the level's synthesized netlist (the top with its partitions as black
boxes) and reads back the clock periods in ps.

========== ====== ============================ ==========================
Level      Mode   Before (constraints of       After (commit 8151ef0)
                  commit 8151ef0's parent)
========== ====== ============================ ==========================
bank       func   core_clk 943,000 ps          core_clk 943 ps
bank       shift  core_clk 10,000,000 ps       core_clk 10,000 ps
walker     func   core_clk 943,000 ps          core_clk 943 ps
walker     shift  core_clk 10,000,000 ps       core_clk 10,000 ps
top        func   core_clk 943,000 ps          core_clk 943 ps,
                                               ring_clk 5,000 ps
top        shift  core_clk 10,000,000 ps       core_clk 10,000 ps,
                                               ring_clk 10,000 ps
========== ====== ============================ ==========================

The check stops at the first clock that is wrong, so the top's ring_clk
was not read before the change. ``make check-sdc-units`` runs the check
on every file, and ``make check-sdc-units-fails`` shows it failing on a
clock created ahead of the units (tests/cases/sdc_units), at 943,000 ps.
Both are part of ``make ci``.
