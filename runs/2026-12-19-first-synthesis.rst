First synthesis and the tracker size
====================================

The first synthesis of the whole block (all 19 register files, every unit)
was run at the slow corner with LVT and SLVT cells, registers kept and clock
gates kept, and repeated with the tracker at 16 and 24 entries.

=========== ================== ===================================
``ENTRIES`` Synthesized cells  Notes
=========== ================== ===================================
16          17,598
24          21,124
32          24,519             4,845 registers, 51 clock gates,
                               SLVT 3.4% of cells
=========== ================== ===================================

Each entry costs about 430 synthesized cells, against the plan's 500 placed
cells. No size from 16 to 32 comes near the planned 48,000 placed cells, so
``ENTRIES`` stays at 32, which the throughput needs, and the specification's
planned size is corrected. The placed design has 26,796 cells (no taps or
fill), and the clock tree brings it to about 32,600. The outline was then
sized from this netlist at 42% utilization: 110.268 by 154.440 um in place of
the plan's 125 by 175 um.

The synthesized netlist was proved equal to the RTL in 11 s. The synthesis
tool's own estimate met 1.0 ns with 3 ps to spare, and its ideal-clock report
without buffering showed the tracker's phase decode into the staging read
address as the longest path.

Not run at this point: layout timing, the testbench on the netlist.
