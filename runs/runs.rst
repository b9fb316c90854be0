Runs
====

Each row is one run of the flow that decided something. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and the setup
uncertainty. Placement timing uses ideal clocks and estimated wires, so it
has no hold figure yet. The records beside this table give the causes and
fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `Trial at 16 slots <trial_slots16.rst>`_
     - cfeb217
     - detailed placement
     - 0 (+61.5 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 56,474
     - 8,911
   * - `Trial at 8 slots <trial_slots8.rst>`_
     - f02373a
     - detailed placement
     - 0 (+75.3 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 43,288
     - 7,298
