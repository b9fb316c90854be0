Trial at 16 slots
=================

The first synthesis and placement of the whole design (commit cfeb217), with the write
scheduler at its default of 16 slots, was run to count cells and to see
whether the pipelining holds 900 MHz once the cells are placed.

Synthesis gave 49,802 cells (49,791 standard cells, 12,102 registers, 98
clock gates, 5.1% SLVT) and 19,555 um2 with the SRAMs. The floorplan sized
the core at 274.8 x 137.2 um for 53% utilization. After the scan swap,
global placement, stitching into eight chains and repair, placement held
56,474 cells (8,911 um2, 56.7% utilization) and core_clk had 61.5 ps to spare.
ppi_clk and reg_clk had over 1 ns.

The clock tree and the hold buffers at the SRAM inputs are still to come.
The plan expects several thousand of the latter (about five for each of the
1,104 bank inputs), so this count would end far above the planned 50,000.
Synthesis puts each slot at about 1,200 cells. ``SLOTS`` was therefore set to
8, the run in `trial_slots8.rst <trial_slots8.rst>`_.

Link 1's logic was placed in the middle-west rather than in the east half
that its PPI pins face, because the scheduler and register file fill the
east end. Fencing each link into its half made wiring and slack worse
(-84 ps at global placement) and was dropped.
